Top level routed and through sign-off
=====================================

This record covers the first routed top level (runs 23 and 24), its first
whole sign-off run (run 25), the own checks on it, a repair trial on the
routed top that was not kept (run 26), and the edits that closed most of the
partition's misses (run 27).

Pass-through pins under the memories
------------------------------------

Detailed routing of run 21 (runs/008) held one short from round 45 to round
60, and every violation from the fifth round on lay at the north-east corner
of the west trace FIFO memory. The 128 ``fcb_out`` pins spanned 150 um round
the centre, so 35 um of them lay under each memory. Their wires ran round the
memory's corner, where the memory's read pins, the output buffers and the
rails of the rows in the gap between the memories already took the tracks::

   Short net:net1096 net:net600 (2910.6400, 165.5000) - (2910.8400, 165.5800) on Layer Metal5
   Short net:net1118 net:VSS (2911.5800, 166.2200) - (2911.7800, 166.4200) on Layer Metal3

The pins now lie in the gap itself, 68 um wide, on Metal2 and Metal4, and the
gap has no rows, so the output buffers sit north of the memories
(flow/top/pins.tcl, flow/top/rows.tcl). Detailed routing is capped at 30
rounds with one round of antenna repair after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Overflow after 10 rounds
     - Router violations by round
     - Detailed routing
   * - 23
     - run 21, routing capped at 30 rounds
     - 424
     - 12,075, 280 (4), 26 (13), 7 (30)
     - stopped in the second route after antenna repair
   * - 24
     - pass-through pins in the gap, no rows there
     - 118
     - 11,085, 98 (3), 0 (7); after 347 diodes 6,227, 0 (6)
     - 74 minutes, 0 violations

The overflow left in run 24 lies in channel 0 on the link nets, in gcells
that a partition touches, which the detailed router does not see.

.. figure:: tex_top_routed_run24.png

   Run 24 routed, from the flow's final report: the west column, the four
   partitions with the centre channel, and the south strip with the trace
   FIFO memories and the pass-through in the gap between them.

Names and power taps
--------------------

The first sign-off run on run 24 stopped in every check that reads the
netlist: the region roots of the clock tree were named like the nets they
drive, which a Verilog netlist cannot hold, and the same clash left the
three root nets without parasitics. The buffers now carry a ``_buffer``
suffix (flow/top/clock_regions.tcl, flow/top/clock_balance.tcl). The layout
of run 24 was given the new names by a rename of those three instances on
its database, with no other change, for run 25. The north power taps of the
top's sign-off configuration still stood on the ring of an older outline and
missed the VDD ring, so ``ir`` stopped; they now follow the current die.

Whole sign-off run
------------------

Run 25 is ``signoff run signoff/tex_top.toml --record`` on run 24, every
mode and corner, with the partition's routed layout of runs/005. It passed
lock, design, size, bench, structure, coverage, equiv, crossings, placement,
grid, parasitics, corners, power, routing, macros, exceptions, constrained,
sdc, rtl, mutants and LVS. The misses are the rows of ``signoff/pending``::

   fail setup/func/slow_1p08V_125C: -1.4311 ns, u_config_bus.address[2]$_DFFE_PN0P_/Q to u_config_bus.response_data[1]$_DFFE_PN0P_/D; 41 of 8990 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -2.8648 ns, u_stripe_3/scan_out[1] to scan_out[1]; 4 of 238 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.048738 ns, scan_in[3] to u_stripe_0/scan_in[3]; 1 of 8980 endpoints miss
   fail recovery/shift/slow_1p08V_125C: -0.19515 ns, rst_n to g_config_stage[2].u_config_stage/cfg_rdata[10]$_DFF_PN0_/RESET_B; 8 of 3800 endpoints miss
   fail slew/func/slow_1p08V_125C: 81 pins over; worst block_antenna_1476/A 6.262 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_trace_fifo.trc_data[16]$_DFFE_PN0P_/Q 476.6 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 156.21 ps (at most 150), u_jtag_tap.fail_seen[11]$_DFF_PN0_/CLK; 5 of 4056 pins over
   fail nets: 37 nets break an antenna rule: fcb_in[91] on Metal3 at hold15088/A (ratio 446.46, at most 200.00)

The global routing stage skips timing and electrical repair (runs/008), and
no repair runs after it, so the routed wires were never repaired. The long
nets across the row (the resets into the partitions, the partitions' scan
outputs to the west pins, the trace outputs) carry the slew, capacitance and
output misses. ``ir`` stopped on the old taps in this run. With the taps moved,
``signoff --only power,ir`` on the same layout passed: 177.19 mW for the
block, a static drop of 0.835% on VDD and 1.004% on VSS against 1.2%, the
worst in ``u_stripe_3``.

The kit's DRC deck had not ended when this record was written, two hours
and forty minutes into the run, so run 25 has no DRC verdict and is not yet a
complete whole run. Of the deck's parts that had ended, one reported four
items of the Metal4 density rule ``M4.d``, the others none. The cause was not looked
at.

Own checks
----------

``tests/scan_shift.py top`` on the netlist of run 25 shifted all eight chains
(15,505 flip-flops, 3,184 cycles) and passed. ``scripts/flat_timing.sh`` on
the sign-off netlists and parasitics of run 25 and of the partition's run in
runs/007 failed::

   mode   corner setup_wns  setup_tns  ends  hold_wns  hold_tns  ends  result
   func   slow     -2.048    -38.981    92     0.059     0.000     0  FAIL
   func   fast      2.239      0.000     0    -0.087    -0.135     6  FAIL
   shift  slow     -2.978 -15279.924  9871     0.059     0.000     0  FAIL
   corner  flops  min    max    mean   skew   insertion  result
   slow    15407  1.850  3.374  2.736  1.523  3.374      FAIL
   fast    15407  0.896  1.529  1.271  0.633  1.529      PASS

The shift-mode figure comes from ``rst_n`` into the partitions' registers,
which flat timing times as a data path in that mode. The clock skew is the
partitions' registers against the top's: the tree reaches the partitions'
clk pins at 1.25 to 1.36 ns, as early as the top's own registers' leaves,
and inside each partition the registers sit another 1.3 to 2.0 ns down. The
top's tree takes no account of that latency, so the partitions' registers
trail the top's by about 0.7 ns at the slow corner.

Repair on the routed top, not kept
----------------------------------

Run 26 repaired run 24 on its routed database, timed with the parasitics of
run 25: ``repair_design``, ``repair_timing`` for setup and hold, legalisation
of the changed cells around the locked rest, then the flow's detailed
routing, antenna repair and fill. It changed 244 cells and rerouted 1,481
nets, and detailed routing ended clean. ``signoff --only`` on it gave:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Run 25
     - Run 26
   * - setup, func
     - -1.431 ns, 41 endpoints
     - -0.379 ns, 4 endpoints
   * - output setup
     - -2.865 ns
     - -2.809 ns
   * - recovery, func
     - met
     - -1.130 ns, 56 endpoints
   * - recovery, shift
     - -0.195 ns, 8 endpoints
     - -2.135 ns, 2,089 endpoints
   * - hold, worst corner
     - -0.049 ns
     - +0.027 ns
   * - worst slew
     - 6.26 ns
     - 6.05 ns
   * - antenna nets
     - 37
     - 25

The repair buffered the reset nets for slew and made the recovery checks,
which it does not repair, far worse, while the slew on the reset net into
``u_stripe_3`` stayed. Run 26 was therefore not kept. The reset distribution
needs its own buffering, planned with the recovery budgets, before such a
repair runs.

Partition edits
---------------

Run 27 edits the routed partition of runs/005 as a flow stage of its own
(flow/stripe/eco.tcl, ``make eco-stripe``): a delay cell on the one scan hold
path's SCD pin and on the row buffer's read enable, the row buffer's capture
registers moved into the row under the memory in front of their pins with
their wire buffers removed, stronger drivers on the memory enables, a buffer
on two memory address bits, and a port buffer on each scan port. A Metal4
obstruction over ``u_coef0`` holds the rerouted nets off the memory's supply
pins during routing and goes afterwards. A whole sign-off run on the edited
layout with ``--record`` passed 27 checks, DRC, LVS, antennas, equivalence,
gate simulation, crossings and drop among them, and left ``electrical`` open
on one pin; ``tests/scan_shift.py stripe`` passed on its netlist (2,883
flip-flops)::

   SIGNOFF OPEN tex_stripe (not signed off): 27 passed; open: electrical
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_row_buffer.u_macro/A_ADDR[7] 0.6519 ns (at most 0.5952)

.. list-table::
   :header-rows: 1

   * - Partition miss
     - Runs/007
     - Run 27
   * - hold, fast corner
     - -0.011 ns
     - +0.006 ns
   * - setup, slow corner
     - +0.389 ns
     - +0.384 ns
   * - clock-pin slew, typical corner
     - 180.8 ps, 7 pins
     - met
   * - SRAM enable pin slew
     - 0.954 ns, 5 pins
     - met
   * - SRAM output load
     - 85.7 fF, 3 pins
     - met
   * - SRAM address pin slew
     - met
     - 0.652 ns, ``u_row_buffer`` A_ADDR[7]
   * - scan ports without a buffer
     - 6
     - 0

The top still carries the partition of runs/005: its GDS, views and run 25
predate run 27.

Not checked
-----------

The antennas that the flow places beside the partitions' inputs are not seen
by sign-off, and the stricter antenna deck was not run on the top's GDS. The
partition's wire buffers on row buffer bits 9, 11 and 14 stay. The
fast-corner gap between the clock regions was not balanced.
