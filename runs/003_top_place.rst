Top-level placement
===================

``tex_top`` was placed with the four partitions as hard macros, the two
trace-FIFO SRAMs, scan flip-flops in place of the top's own registers and
both corners loaded. Slack is read at the slow corner with estimated
parasitics and an ideal clock, after the flow's setup repair at detailed
placement.

Stand-in partition view
-----------------------

The first runs used a stand-in LEF and Liberty of the partition (900 x
1,168 um, arcs of a registered port) while the partition was not yet placed.
They met +0.018 ns after repair (-0.266 ns before it). Two RTL paths needed
repair: the trace merge's 8:1 queue select followed by the 4:1 stripe select
(``u_trace_merge.read_pointer`` to ``u_trace_merge.write_data``) and the
4-way read-data select of the configuration bus. Both met after repair.

Partition view from placement
-----------------------------

With the views that ``make abstract-stripe`` writes from the placed
partition, the die grew to 4,831.2 x 1,610.3 um and the first run missed by
2.04 ns on 521 endpoints after repair::

   u_stripe_3/scan_en (tex_stripe)         2.08    4.15   -2.06 (VIOLATED)
   u_trace_merge.entry[1763]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)    6.75    8.08   -1.32 (VIOLATED)
   u_trace_fifo.prefetch[154]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)    6.75    7.87   -1.11 (VIOLATED)

Every failing path started at ``scan_en`` or ``scan_mode``. The flow's own
SDC left both free, so they were timed at the 7.407 ns functional period
across the whole row, although ``scan_mode`` is constant in every mode and
``scan_en`` changes only in the shift mode, where every scan clock runs at
40 ns. The flow now holds ``scan_mode`` at 0 and gives paths from ``scan_en``
five clk periods (37 ns); the sign-off modes are unchanged.

The second run then missed by 0.53 ns on three endpoints, all recovery at
the partitions' reset pins::

   u_stripe_3/rst_n (tex_stripe)           2.14    2.69   -0.54 (VIOLATED)
   u_stripe_2/rst_n (tex_stripe)           2.14    2.55   -0.41 (VIOLATED)
   u_stripe_1/rst_n (tex_stripe)           2.14    2.26   -0.12 (VIOLATED)

The one synchronized clk reset in the west column had to cross the row and
still leave each partition 5.3 ns for its own reset tree. Each partition's
reset is now synchronized again beside it (``g_stripe_reset[s].u_reset``,
equal depth for all four), so the long wire ends at a single flop's reset
pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition view
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - 1
     - stand-in
     - +0.018
     - 0
     - 0
   * - 2
     - placed partition
     - -2.04
     - -235.2
     - 521
   * - 3
     - placed partition, scan controls
     - -0.527
     - -1.0
     - 3
   * - 4
     - placed partition, partition resets
     - -0.195
     - -0.21
     - 2

After the change the recovery paths meet, and the last two misses are the
two selects that needed repair before::

   u_trace_merge.write_data[23]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.81    7.00   -0.19 (VIOLATED)
   u_config_bus.response_data[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.82    6.84   -0.02 (VIOLATED)

Both are inside the 0.37 ns (5% of the period) allowed at placement. The
trace merge's select would be shortened by registering each queue's head
beside its queue; that change has not been made. The placed top holds
about 402,600 um2 of cells besides the partitions and SRAMs (5,047,022 um2
with them, 68% of the core).

.. image:: tex_top_placed.png

Not checked: hold (no clock tree), routability (no global route was run;
the routability-driven placement diverged twice, GPL-0305 and GPL-0307, and
is off), the grid's drop, and the partition's views from a routed layout.
The west column is wider than its logic needs (968 um in the first runs),
because it brings the outline to 3:1.
