Channel straps, clock regions on a global route, make signoff from a clean checkout
=================================================================================

This record covers runs 49 to 53: ``make signoff`` run once as one target from a clean checkout
(run 49, commit ``c5da5b9``), a drop trial on run 48's layout with wide TopMetal1 straps in the
channels (run 50), the top rebuilt with those straps, a second clock balance on a global route,
buffered scan ports and a flow slew limit (run 51, commit ``c5f6d5f``), its whole sign-off run
(run 52), and a second clean-checkout build of ``c5f6d5f`` that was stopped (run 53). The top is
not signed off.

make signoff from a clean checkout
----------------------------------

Run 49 cloned commit ``c5da5b9`` into an empty folder and ran ``make signoff STRIPE_CORES=6
TOP_CORES=6 SIGNOFF_CORES=6``. It took 96 minutes on 15 cores, beside other runs. The partition's
flow, its edit stage and its views were made once and shared by every later step. Its results
equal those of the runs that they replace, to the last digit::

   SIGNOFF PASS tex_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN tex_top (not signed off): 27 passed; open: antenna, ir, slack, electrical
   scan shift stripe: PASS    scan shift top: PASS    four-state PASS    edge bank PASS
   func   slow  extracted     -0.805      -1.220      4    -0.063      -0.240      9    0  FAIL

The partition's verdict is run 43's and the top's is run 48's. Flat timing failed as on run 47,
so ``make checks`` and the target failed, and the hand-off views were built. The partition's
sign-off bars of this record all come from this run.

Static drop: straps in the channels
-----------------------------------

On run 48 the worst drop was the node of each partition, worst at ``u_stripe_3`` (15.06 mV on
VSS). The partitions block TopMetal1, so across the row only the TopMetal2 straps carried current,
fed from the west column, the ring's east side and the 2.5 um core straps that fell in a channel
by the 36 um pitch. Channel 0 held only a VDD strap over its full height. pdngen cannot put
straps in given x ranges, so ``flow/top/channel_straps.tcl`` now runs after it
(``POST_PDN_TCL``). It removes the core straps in each channel with their via stacks, patches
and pin shapes, draws one VDD and one VSS strap of 16.42 um in each channel from ring to ring,
joins them to every TopMetal2 strap and ring side of their net and to the rails below them, and
draws a VSS strap in the east margin. Run 50 applied it to run 48's layout and solved the drop
with sign-off's own script and power:

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 48
     - Run 50 (run 48 with the straps)
     - Run 52 (rebuilt)
   * - VSS
     - 15.06 mV, 1.2552%
     - 11.44 mV, 0.954%
     - 11.47 mV, 0.956%, at ``u_stripe_3``
   * - VDD
     - 13.13 mV, 1.094%
     - 10.1 mV, 0.85%
     - 10.2 mV, 0.848%, at ``u_stripe_3``

The limit is 1.2%. At 1.25 times the power, the top's 0.956% and the partition's 0.160% (run
43) sum to 1.40% on VSS, and 0.848% and 0.070% to 1.15% on VDD, against 2%. The map is
``runs/tex_top_drop_run52.png``. The taps carry 20.8 to 46.3 mA (``scripts/tap_currents.py`` on
run 52, 213.6 mA a rail at 256.34 mW).

The east margin strap overlapped the ring's inner side so that the two joined, and its
TopVia2 arrays then came within 1.06 um of the ring's own: the kit's deck found TV2.b 296 times
on run 52. The strap now stops 1.64 um short of the side and joins it through the TopMetal2
straps. That version was solved on run 48's layout (10.2 mV on VSS, 10.1 mV on VDD, every shape
connected), but no layout has been built with it, and it is not in run 52.

Clock regions on a global route
-------------------------------

The regions were matched on placement estimates. After routing, the partitions' clock pins
arrived 0.45 ns apart (run 47). The balance is now one procedure that takes its estimate as an
argument, and the regions' roots carry a ``clock_region`` property, so a later stage finds them
by query. After the placement balance, the tree stage legalizes the tree's buffers, routes the
top globally, and balances again on the global route, routing each round's buffers
incrementally. Slow-corner mean arrivals of run 51 at that step (ns):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Earliest
     - Latest
     - Spread
   * - placement, after its balance
     - 2.980 (column)
     - 3.064 (memories)
     - 0.084
   * - global route, before
     - 2.993 (``u_stripe_0``)
     - 3.471 (south west)
     - 0.478
   * - global route, after 24 buffers
     - 3.422 (south east)
     - 3.554 (``u_stripe_0``)
     - 0.132

Two trials were not kept. In the routing stage itself, the resizer stopped with EST-0104 after
cells made in odb on global-route parasitics (it does not after a placement estimate), so the
second balance runs in the tree stage. A target taken again each round chased its own
overshoot up to 6.4 ns of insertion. Flat timing was not run on run 51, so its flat skew is not
known.

Other changes
-------------

- The chains that the top stitches after global placement got no port buffer, since the flow
  buffers ports before it. Their scan ports are buffered after stitching, and the electrical
  check passes on run 52.
- The flow holds the top's nets to 1.0 ns of slew. The trace FIFO's BIST compare, which missed
  by 0.805 ns on 1.5 ns edges, now meets.
- Antennas are repaired three times after detailed routing.

Run 52
------

Run 52 is the whole sign-off run on run 51: ``SIGNOFF FAIL``, 23 passed. Drop, the electrical
check (scan port buffers) and the BIST compare now pass, and the rows for them were stale.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 48
     - Run 52
   * - drop, VSS
     - 1.2552%
     - 0.956%
   * - setup, slow
     - -0.805 ns, BIST compare
     - -0.105 ns, trace merge, 1 endpoint
   * - hold
     - -0.061 ns slow, pixel inputs
     - -0.248 ns slow, pixel inputs; -0.156 ns typical and -0.139 ns fast, configuration bus
       scan path
   * - scan ports without buffer
     - 4
     - 0
   * - antenna nets
     - 4
     - 14
   * - clock slew, typical
     - met
     - 163.06 ps against 150 ps at 5 JTAG pins
   * - DRC (main rules)
     - clean
     - M2.b 1, TV2.b 296
   * - router's check
     - clean
     - 1 Metal2 spacing

Hold became worse at the pixel inputs, and the configuration bus's scan path now misses at the
typical and fast corners. Their paths were not read, so the cause is not known. Eleven of the 14
antenna nets are pass-through inputs whose first cell is a hold delay cell that hold repair put
far from the port; the other three are wire buffers. The Metal2 spacing violation is one that
detailed routing left after the third antenna round. Flat timing and the floorplan check were
not run on run 51. The scan shift of every chain passed on its netlist (15,605 flip-flops).

Run 53 cloned ``c5f6d5f`` and ran ``make signoff`` like run 49. The partition ended ``SIGNOFF
PASS`` again, and the top's flow gave the same routed netlist as run 51. It was stopped during the
top's sign-off for lack of time, so ``make signoff`` has not been run whole on that commit.
