Top level through global routing
================================

``tex_top`` was placed again against the routed partition's LEF (runs/005),
since the earlier top had been floorplanned with the LEF of an older band
height. Four runs followed, each judged at global routing. Figures are the
flow's own at the slow corner, with parasitics estimated from placement.

Clock tree over the whole core
------------------------------

With the floorplan of runs/006 and the outer channels stripped of rows, the
stock tree again spanned the whole core. Its branch points fell on both sides
of the row, so 68 tree nets ran between the north and south strips, each
1.2 mm through a channel. The mean register arrival was 5.56 ns, above the
flat insertion limit of 5.1 ns, and hold repair after the tree inserted
2,632 buffers for 2,653 endpoints. The first global routing pass overflowed
by 17,434 tracks.

The clk sinks are now split at the row (flow/top/clock_regions.tcl). A root
buffer at the port drives a north root for the north strip, the west column
and the four partition pins, and a single trunk down the centre channel to a
south root for the south strip. The tree builder gets the two roots, hclk,
tck and the two clock gates' outputs, so the trunk stays one net. After the
trees, buffers go before the earlier region's root until both regions' mean
register arrivals meet (flow/top/clock_balance.tcl)::

   clk sinks: 1159 north of the row, 2658 south of it
   clk mean arrival, slow: north 2.308 south 2.316 ns; fast: north 1.197 south 1.346 ns; 3 buffers before clock_north

Centre channel
--------------

With regional trees and the 40 um centre channel, the overflow after ten
rounds was 13,651, almost all vertical, in a band some 400 um wide around
the centre channel over the whole row. About 170 nets cross the row there:
the 128 pass-through bits, the clock trunk and about 40 others. Two probes on
that database, each a single global routing pass, showed why the channel
could not hold them:

* Without the power grid's shapes the overflow fell from 16,518 to 10,720.
  Each TopMetal1 strap joins the Metal1 rails through via stacks that take
  Metal2 to Metal5 tracks, and the straps stood 12 um apart.
* With stripes 1 to 3 moved 40 um east, channel 0 showed no overflow, while
  at 20 um every gcell in it had a capacity of 0. The router takes no track
  from a gcell that a partition touches, so a narrow channel keeps one full
  gcell or none.

Setting the grid origin (``-grid_origin``) changed no figure, so the gcells
could not be aligned to the partition edges.

The centre channel is now 80 um, the outer channels 28.8 um without rows,
and the TopMetal1 pitch 36 um. The overflow after ten rounds was then 5,934,
of which about 3,700 lay in the outer channels on the link nets and about
1,500 at the centre channel's north mouth, where the placer had spread 161
strip cells into the channel's rows. The centre channel now has rows only
away from both strips.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Mean clk arrival (ns)
     - Hold buffers after the tree
     - Overflow after 10 rounds
   * - 18
     - floorplan of runs/006, rowless outer channels
     - 5.56
     - 2,632
     - 17,434 (first pass)
   * - 19
     - regional clock trees
     - 3.00 north, 3.05 south
     - 608
     - 13,651
   * - 20
     - 80 um centre channel, TopMetal1 at 36 um
     - 3.15 north, 3.12 south
     - 807
     - 5,934
   * - 21
     - 28.8 um outer channels, centre rows away from the strips, balance both ways
     - 2.31 north, 2.32 south
     - 822
     - 424

Of the 424 tracks of overflow left in run 21, about 210 lie in gcells that a
partition touches, most of them on link nets in channel 0, and about 210 in
the gap between the trace FIFO memories, where the pass-through runs down to
its south pins. The global routing stage is run with congestion allowed. Its
incremental routes do not take that flag: the one after power recovery
stopped on the overflow (GRT-0116), and those of timing repair and antenna
repair had not ended after 14 and 9 minutes. The stage therefore skips both
repairs, a wrapper in flow/top/pre_global_route.tcl gives every incremental
route the flag, and antennas are repaired after detailed routing.

.. figure:: tex_top_placed_run21.png

   Run 21 after placement, drawn by flow/top/layout_image.tcl: the trace FIFO
   memories on the south edge, the 80 um centre channel with repeaters only in
   its middle, and the rowless outer channels.

Detailed routing
----------------

Detailed routing of run 21 started from 12,075 violations and came down as
follows; every violation from the fifth round on lay in the 80 by 137 um gap
between the trace FIFO memories, where the 128 ``fcb_out`` wires, the south
clock tree's leaves, the memories' read data and the rails of the rows in
that gap meet::

   round      0      1     3    5    8   11   17   25   33   41   49
   left  12,075  2,811   465  263  178   86   21   12    5    5    1

Rounds took up to 5 minutes each, and the router had not ended when this
record was written, so no routed database, GDS or extracted timing of the
top exists yet. The next floorplan change is to leave that gap without rows,
so that only the pass-through's wires use it.

Not checked
-----------

The fast corner leaves the regions 0.15 ns apart after balancing at the slow
corner. The 20 um gap east of the last partition keeps no rows and was not
looked at further.
