Stripe placement
================

The first placement of ``tex_stripe`` used the full RTL at 8 lanes, scan
flip-flops in place of every register, both corners loaded, and the
floorplan derived from the synthesis at 52% utilization. Slack is read at
the slow corner (1.08 V, 125 C) with estimated parasitics and an ideal clock.

Flat against hierarchical synthesis
-----------------------------------

One RTL snapshot was synthesized both ways and placed. Keeping the modules
gave 21,917 cells and +0.06 ns at global placement. Flattening let the
optimizer merge logic across the unit boundaries and gave 20,087 cells and
+0.54 ns, so the flow synthesizes flat. Register names keep their module
path, so the units can still be found by query.

An earlier RTL missed by 0.57 ns from ``u_well_accumulator.phase[1]`` to the
edge-bank entries, in front of the one-cycle read-add-write. The RTL was
changed to shorten that path before the run below, and it no longer appears
among the worst paths.

Result
------

::

   ok   core 905.8 x 1179.4 um, 1:1.302
   ok   starting utilization 51.7% (cells and macros over the core)
        placed utilization 57.7%
   ok   coefficient memories R0 over MX, pin edges facing across a band of 461.2 um
   ok   each link output at the height of the matching input on the other edge
   ok   2883 flip-flops, all mux-D scan flops
   detailed place report_wns
   worst slack max 0.37

The second run followed the change that loads every SRAM capture register
through a clock gate instead of an enable multiplexer (seven more gates in
the partition, 250 fewer cells).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells without buffers
     - WNS global placement (ns)
     - WNS detailed placement (ns)
     - TNS (ns)
     - Starting utilization
   * - first
     - 18,532
     - +0.576
     - +0.58
     - 0
     - 52.0%
   * - capture registers gated
     - 18,282
     - +0.36
     - +0.37
     - 0
     - 51.7%

Wall times of the first run: synthesis 1:03, floorplan 0:27, global
placement 2:04, resizing 0:38, detailed placement 0:39.

In the first run the worst setup paths ran from the ``scan_en`` port into the
clock gates' test enables (+0.58 ns), and the worst register paths were
``u_edge_bank.readout_entry[0]`` to ``u_result.shifted[32]`` (+0.67 ns) and
``u_well_accumulator.beat_destination[3]`` to the edge-bank entries
(+0.68 ns). In the second run the worst path is a multiplier, from
``u_lanes.current_column[33]`` to ``u_lanes.product[108]`` (+0.37 ns).

.. image:: tex_stripe_placed.png

Open
----

Hold, estimated without a clock tree, misses by up to 0.65 ns on 109 SRAM
data and address inputs of the row buffer and the coefficient memories, as
design review row R8 predicts. It is left to the clock tree (the SRAM branch
taken early) and hold repair, which have not run. The grid's Metal5 straps
lie only over the SRAMs, because Metal5 straps across the rows stopped the
grid generator (PDN-0179: both run horizontally with the Metal1 rails); the
rows take their vias from the TopMetal1 straps. The static drop of that grid
has not been analysed. Scan chains are not stitched.
