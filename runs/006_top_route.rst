Top level to global routing
===========================

``tex_top`` was built again from synthesis with the partition's views from
its routed layout (runs/005): scan chains 4 to 7 stitched by location, the
trace FIFO clocks taken early, the tree, and global routing. It did not
route. Figures are the flow's own, at the slow corner.

Clock tree
----------

The partitions' views give their clock pins an insertion delay of 1.44 to
2.07 ns at the slow corner and 0.66 to 0.96 ns at the fast one, so the tree
builder drives the partition pins early. The mean register arrival at the
top is 4.43 ns. The trace FIFO memories take their clock from tree buffers
0.21 and 0.29 ns ahead of it. After the tree, repair left setup at -0.062 ns
(``u_config_bus.response_data``) and hold at -0.456 ns, TNS -3.2 ns, from
1,930 failing endpoints before repair::

   final |  0 |  37 |  2 | 0 | 16 | +0.0% | -0.062 | -103.1 | -0.1 | 1 | u_config_bus.response_data[8]/D
   final |  0 |   4 |  0 | +0.6% | -0.456 | -3.210 | g_config_stage[2].u_config_stage/cfg_done/D

The earlier trial against the placed partition's views had taken the tree
to a mean arrival of 16.6 ns and stopped hold repair at its buffer limit
(RSZ-0060): those views carried an unbuffered clock net's 6.2 ns as the
partition's insertion delay. The top's tree is therefore built only against
views from the routed partition.

Global routing
--------------

Global routing did not converge. After 20 rounds 16,799 gcells still
overflowed, by 27,487 tracks in all, and 11,498 of them lie over the
partitions, whose abstracts block every signal layer:

.. list-table:: Overflow after 20 rounds, by zone
   :header-rows: 1

   * - Zone
     - Gcells
     - Overflow
   * - over a partition (no capacity)
     - 11,498
     - 16,520
   * - south strip
     - 3,831
     - 7,286
   * - north strip
     - 629
     - 2,288
   * - channels
     - 840
     - 1,392

A first run with the stock tree (double-width clock wires) had overflowed
as badly, with 44,000 tracks of it on clock nets. Building the tree with
``-obstruction_aware`` and no wide-wire rule and lowering the layers'
reserve (0.3 on Metal2 and Metal3, 0.1 above) did not change the picture.

Cause
-----

The four partitions form a wall from y = 287 to 1,489 um across 3,784 um
of the 4,831 um row, and the top's nets cross it only through the channels
(20, 40, 20 and 20 um) and the west column. The placer treats the channels
as ordinary rows and the partitions as plain obstacles, so it put top-level
logic and repair buffers in the channels and spread cones across them, and
three kinds of nets then need the missing vertical tracks:

* the scan chains 4 to 6, stitched by a serpentine over 30 um bands of the
  whole die, hop from channel to channel across a partition in every band;
* repair buffers placed in the channels join the north and south strips;
* the clock tree runs from the root at the north centre to the south strip
  and the west column.

Next run
--------

* Stitch the top's chains region by region (north strip, south strip, west
  column), so that no chain link crosses a partition.
* Keep cells out of the channels except the link and pass-through stages,
  and reserve the centre channel's Metal2 and Metal4 for the pass-through.
* Lead the tree's trunk along the strips and the west column with the
  partition pins as its leaves.
* Judge the result at global routing before any detailed routing.

To give sign-off a layout to read, the top was finished once with global
routing only (three rounds, congestion allowed, no repair at global
routing, no detailed routing): its GDS has no signal wiring, and the
sign-off run on it is a first, dirty one (runs/007).
