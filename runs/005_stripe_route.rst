Partition to GDS
================

``tex_stripe`` was taken from placement through scan stitching, the clock
tree, global and detailed routing, fill and GDS (``make finish-stripe``, 8
threads). Figures are the flow's own reports at the slow corner, with
parasitics extracted by the platform's rules, unless a line says otherwise.

Scan chains and the SRAM clock branch
-------------------------------------

``flow/scan_stitch.tcl`` stitches the 2,883 scan flip-flops after global
placement into four chains of 720 and 721 by a serpentine over 30 um bands.
The SRAM clock pins leave the clock net while the register tree is built and
then join the nearest ungated tree buffer that reaches them 0.2 to 0.35 ns
before the mean register arrival (1.86 ns). The first version also took
buffers behind clock gates, which would have stopped the SRAM clock with the
capture registers' enable; candidates are now traced back to the clock port
through buffers only. Clock nets over the fanout limit of 8 (a compact gated
tree left 16 loads on its root) get a buffer for each group of eight.

Floorplan
---------

Every SRAM blocks Metal2 to Metal4, and Metal5 runs horizontally, so no
signal crosses one upright. The first routed floorplan had the north ports
above the upper coefficient memory, which spans 600 of the 906 um: global
routing ended with 374 overflows on nets from those ports into the band::

   violation type: Vertical congestion
       srcs: net:cfg_rdata[6]
       comment: capacity:0 usage:1 overflow:1
       bbox = (352.8000, 741.6000) - (360.0000, 748.8000) on Layer -

With the row buffer moved to the north-west corner and the north ports east
of it, global routing had no overflow and detailed routing no violation, but
setup missed by 1.26 ns. The placer had drawn part of the multipliers between
the row buffer and the upper memory, and their nets ran round the memory::

   2.13    9.20 v _16943_/Y (sg13g2_nand3_1)
   0.09    9.29 v u_lanes.product[131]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
          -1.26   slack (VIOLATED)

An inclusive region for the lanes kept the combinational cells, which flat
synthesis leaves unnamed, out of the band, and detailed placement failed
after the tree. The upper memory was then moved under the row buffer. With a
216 um channel left open or an 84 um channel without a keep-out, global
routing overflowed (1,267 and 32); with the 84 um channel keeping only four
rows for the row buffer's capture registers and hold buffers, it routed, but
its incremental update during hold repair stopped on local congestion
(GRT-0232). The flow now lets global routing end with overflow, which
detailed routing clears.

.. list-table:: Partition runs
   :header-rows: 1

   * - Floorplan
     - Overflow
     - Router violations
     - Setup WNS (ns)
     - Result
   * - ports above the upper memory
     - 374
     -
     -
     - stopped at global routing
   * - ports east, 216 um zone open
     - 0
     - 0
     - -1.26 (TNS -6.87)
     - routed, 14 slew misses
   * - band region for the lanes
     -
     -
     -
     - stopped at detailed placement after the tree
   * - 84 um channel, open
     - 32
     -
     -
     - stopped at global routing
   * - 216 um channel, eight rows
     - 1,267
     -
     -
     - stopped at global routing
   * - 84 um channel, four rows
     - 0
     - 0
     - +0.47 (TNS 0)
     - routed

A post-route repair on the extracted layout was also tried on the -1.26 ns
run. Repair then reached -1.01 ns only, since buffers cannot stand on the
memory that the wires go round, and the router refused the extracted
wiring (DRT-1010); that script is not part of the flow.

One more run placed every SRAM output's capture registers next to its pin
after global placement, with a hold margin of 0.1 ns and 20% slew and
capacitance margins in repair, to meet the SRAM pin limits that sign-off
found (runs/007). Its global routing had no overflow, but the incremental
update after repair had not ended after 10 minutes and the run was stopped;
the flow keeps the settings of the routed run below.

Result
------

The routed partition has 62% utilization of the core with the macros
(665,428 um2 of instances), no router violation, and at the flow's final
report setup +0.47 ns, TNS 0, two hold misses, five slew and three
capacitance misses. Sign-off's own figures are in the sign-off record.

.. image:: tex_stripe_routed_placement.png
