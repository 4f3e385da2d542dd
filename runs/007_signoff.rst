First whole sign-off runs
=========================

``signoff run`` was run whole on both levels, every mode and corner: on the
routed partition (runs/005) and on the top level finished from global
routing without detailed routing (runs/006). The misses are the rows of
``signoff/pending``.

Partition
---------

The partition ended with 25 checks passed and four failed::

   FAIL  electrical   12 of 28 items passed
         fail slew/func/slow_1p08V_125C: 5 pins over; worst u_coef0.u_macro/A_BIST_REN 0.9543 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_coef0.u_macro/A_DOUT[0] 85.71 fF (at most 64)
   FAIL  slack        60 of 63 items passed
         fail hold/func/fast_1p32V_m40C: -0.011398 ns (at least 0), u_coef1.config_read_data[29]$_DFF_PN0_/Q to u_coef0.read_data[29]$_DFF_PN0_/SCD
   FAIL  clocks       12 of 15 items passed
         fail slew/func/typ_1p20V_25C: 180.83 ps (at most 150), u_row_buffer.read_data[2]$_DFF_PN0_/CLK; 7 of 2883 pins over
   ERROR record       runs/signoff.csv has no row for tex_stripe

DRC, LVS, antennas, routing, grid, equivalence, the RTL comparison, gate
simulation on both netlists, coverage, mutants, crossings, power and drop
passed. A second whole run on the same layout with ``--record`` gave the
same figures and wrote ``runs/signoff.csv``, which later runs compare
against; it still ended FAIL, since ``signoff/pending`` did not exist when
it started. With the list in place, ``--only slack,clocks,electrical`` on the
same layout reports the three checks as open.

.. list-table:: Partition figures (sign-off)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, func
     - +0.389 ns
   * - hold slack, fast corner
     - -0.011 ns
   * - clock latency, skew (partition alone)
     - 1.78 ns, 0.556 ns
   * - clock-pin slew, typical corner
     - 180.8 ps
   * - power with the virus' SRAM power
     - 29.5 mW (SRAMs 9.46 mW)
   * - static drop
     - 0.76 mV, 0.064% (limit 0.4%)
   * - logic cells, registers
     - 18,280, 2,883
   * - DRC, router violations
     - 0, 0
   * - lines, branches covered
     - 97.8%, 94.6%
   * - mutants caught
     - 86.7% general, 80% control

The hold miss is one scan path between the two coefficient memories'
capture registers. The slew and load misses are at SRAM pins: the BIST
enables run round the memories, and a capture register placed away from its
SRAM output lengthens that output's wire. The clock-slew miss is on the row
buffer's capture registers, spread along a gated branch. A run that placed
every capture register beside its SRAM pin and raised the repair margins
did not finish its global routing (runs/005).

Top level
---------

The top's layout has no signal wiring, so the checks that need extracted
parasitics or routes stopped with an error (parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, corners, antenna, power, ir) and
routing found 25,894 open nets. Those are not judged here. Of the rest, the
bench, coverage, gate simulation on both netlists, equivalence, the RTL
comparison, placement and grid passed, and three checks found design or
flow faults::

   FAIL  structure   9 unread inputs not listed under [[allow]] what = "unread_input": hburst[0], hburst[1], hburst[2], hmastlock, hprot[0] and 4 more
   FAIL  crossings   reset/rst_n: hresetn to u_ahb_bridge.access_address[0]: stage 1 of 2 (u_ahb_bridge.access_address[0]) must feed one flip-flop of its own clock and nothing else
   FAIL  macros      lef/tex_stripe: 216 differences from the LEF that the layout was made with: pin lke_in_beat, ...

* The AHB bridge ignores the burst, protection and lock inputs and
  ``htrans[0]``, as an AHB-Lite subordinate that answers every transfer
  alike may. They are now listed under ``[[allow]]`` with that reason, and
  ``--only structure`` on the same netlist passes (7 of 7).
* ``hresetn`` clears the bridge's ``hclk`` registers directly. The crossing
  check wants each asynchronous reset released through a synchronizer in
  the domain it clears; the bridge relies on AHB's release synchronous to
  ``hclk`` instead. This is an RTL change for the next pass.
* The top was floorplanned and placed with the partition's views from an
  earlier band height, whose link pins sit 130 um lower; the views were
  renewed from the routed partition only before the clock tree.

Not run or not checked
----------------------

The top's run was stopped after 77 minutes, with the kit's DRC deck still at
four of its six extra rule sets on the 4.8 x 1.6 mm GDS. LVS, mutants,
levels, goals and record were not reached in that run; the top's mutants
pass in CI (26 of 30, 15 of 20).

The scan shift simulation passed on the routed partition's netlist (four
chains of 720 and 721 flip-flops, 2,883 in all, 56 s) and on the placed top
only. Flat timing, the flat clock-tree figures and the scan shift simulation
of the routed top need a routed top and were not run. The hand-off views
were not built.
