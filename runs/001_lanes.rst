Lane count from the first synthesis
===================================

The stripe was synthesized with the flow's own script (flat, area script,
``ABC_CLOCK_PERIOD_IN_PS`` 7407) at each legal lane count, with
``VERILOG_DEFINES=-DTEX_LANES=N`` for 6 and 7. The counts below are standard
cells of one partition without the ABC buffers that the floorplan removes,
read from ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells without buffers
     - Cell area (um2)
     - Pass (cycles)
   * - 6
     - 19,597
     - 308,692
     - 1,366
   * - 7
     - 23,063
     - 342,464
     - 1,171
   * - 8
     - 18,532
     - 289,792
     - 1,024

Eight lanes give the fewest cells and the shortest pass. At 6 and 7 lanes a
four-product unit can be split across two cycles, so the lanes need general
operand selection and masked column sums, which costs more than the two
multipliers saved. ``LANES`` therefore stays at 8, 9% above the 17,000-cell
estimate. The top level's own logic synthesized to 16,639 cells without
buffers and ties (the trace-merge queues hold 2,048 of its 4,144 flip-flops),
against the 13,000-cell estimate.

The bench's workload run measured 501 wells per 1,000 cycles at 8 lanes,
438.2 at 7 and 375.6 at 6 (``tests/lanes.sh``), each against a pass of the
length above with no idle cycle between passes.

Not checked: the areas at 6 and 7 lanes were not placed.
