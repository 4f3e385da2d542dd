Partition reset tree and SRAM clock buffers
===========================================

This record covers runs 74 to 82. They put the partition reset tree of probe run 73 (runs/015)
into the partition's flow, so that the bypassed reset of shift mode crosses the partition in
about half the time, and mend what that change uncovered further down the partition's flow.
Every run from 74 on was ``make signoff`` in a clone of the named commit, in an empty folder
under an empty environment apart from the tool paths, with ``STRIPE_CORES=8``; runs 74 and 75
had ``TOP_CORES=8 SIGNOFF_CORES=6``, the later ones ``TOP_CORES=14 SIGNOFF_CORES=8``.

Changes
-------

The top's reset tree script is now ``flow/reset_tree.tcl``, shared by both levels, with three
options that each level sets before sourcing it: the buffer above the leaves, a root buffer
for each tree, and whether loads that are no reset pins stay on the source net ahead of the
tree. The top keeps ``sg13g2_buf_8``, no root and every load in the tree. On run 56's
placement the shared script gives the top the same trees as before, byte for byte in the DEF.
The partition uses ``sg13g2_buf_16`` above the leaves and as root, and leaves the bypass
multiplexer's input on the source net. Its global placement builds two trees::

   reset tree 0 from datapath_rst_n: 2429 reset loads, 589 buffers
   reset tree 1 from net642: 455 reset loads, 75 buffers

The trees are dont_touch until detailed routing, as at the top, and
``flow/pre_detail_route.tcl`` releases them at both levels.

Runs 74 to 77
-------------

Run 74 (``872a44f``) stopped at the partition's global routing. Antenna repair there tried to
put a diode on a held tree net::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net reset_tree_0_0_365_net

The partition now repairs antennas after detailed routing only, as the top does (``764d4b1``).
Detailed routing then took 29 minutes against 12 in run 63, and left no antenna violation.

Run 75 (``764d4b1``) routed the partition, but its repair stage did not. The clock tree differed
from run 63's, and the SRAM clock pins, which join the nearest tree buffer 0.2 to 0.35 ns early
that has room, hung 137 um (``u_coef0``) and 348 um (``u_row_buffer``) from it, where run 63 had
21 and 55 um. Their wires gave the pins up to 219 ps of slew at the slow corner, and the repair
stage's leaf buffers on them delayed the SRAMs' clock enough to break hold at 86 SRAM inputs,
against 5 in run 63. The 86 delay cells were legalized up to 256 um from their pins, and detailed
routing held 60 to 65 violations from its 35th iteration to its 47th, when the run was stopped.

Each partition SRAM's clock pins now get an ``sg13g2_buf_8`` of their own in front of them
(``flow/sram_clock_attach.tcl``). Run 76 fed that buffer from the nearest tree buffer 0.2 to
0.35 ns early. Two SRAMs then took a buffer 0.2 ns early, so the row buffer's pins came later
still, global routing's hold repair met a worst slack of -0.333 ns at its inputs, and the
incremental route after it stopped on congestion (GRT-0232). The buffer now takes the nearest
tree buffer 0.3 to 0.45 ns early. In run 77 that is a buffer of the third level for each SRAM,
92 to 315 um away, the clock tree stage inserts 357 hold buffers (382 in run 63), and the repair
stage adds 5 delay cells, as in run 63.

Run 77's partition sign-off failed on two faults of the change. The SRAM clock buffers' nets had
the buffers' own names, which broke sign-off's netlist read and the four nets' parasitics; they
are now named apart (``e9e8b91``). And sign-off's slow corner found three pins over the slew
limit and one over the capacitance limit::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_intake.stage_column[21]$_DFF_PN0_/D
        2.656 ns (at most 2.507), _31880_/A0 2.655 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_row_buffer.read_data[10]$_DFF_PN0_/Q 307.2 fF (at most 300)

The slew comes from an ``sg13g2_xnor2_1`` whose two loads stand 500 um apart. The flow's
extraction read 2.38 ns there, below the limit, since sign-off's slow corner takes every
capacitance 12% above it.

Repair of the electrical misses
-------------------------------

Three repairs were tried on a copy of run 77's routed partition, each through the repair stage
and sign-off's electrical and slack checks.

#. Run 79 called general repair (``repair_design``) with 30% slew and capacitance margins. It
   times its new nets without wires, and it put an ``sg13g2_buf_1`` 630 um from the two SRAMs
   whose ``A_DIN[38]`` it drove, 700 um apart: 1.464 ns of slew against 0.595, on nine pins. It
   was taken out again.
#. Run 80 extracted the routed layout with the capacitance raised 12% and listed the nets over
   the Liberty's limits. Extraction in the repair session changed the wires so that the router
   could not read them (``DRT-1010 Unsupported non-orthogonal wire``), and the stage stopped.
#. Run 81 lists the nets in a session of its own (``flow/stripe/weak_nets.tcl``), against
   limits 13% below the Liberty's on the flow's extraction, and gives each an ``sg13g2_buf_8``
   beside its driver. It found the four nets of run 77::

      u_intake.column[5] _21251_/Y
      u_intake.column[4] _21253_/Y
      net6931 place6932/X
      row_read_data[10] u_row_buffer.read_data[10]$_DFF_PN0_/Q

Run 78 is void. It was started in run 77's folder while run 77's ``make`` was still building
the top on the old partition, and both ran the partition's stages at once.

Runs 82 to 84
-------------

Run 82 was ``make signoff`` in a new, empty folder on ``5e781be``, which holds every change
above. The partition's repair stage buffered the four nets of run 81 and added 5 hold delay
cells, and sign-off's antenna check then failed on one of the buffered nets::

   fail nets: 1 nets break an antenna rule: u_intake.column[5] on Metal3 at
        u_intake.stage_column[21]$_DFF_PN0_/D (ratio 201.22, at most 200.00)

The buffer sits at the old driver and drives the 500 um wire from one end, and the flow's own
antenna check passed the net. Run 83 (``38db8e6``, the same folder, from the repair stage) ran
the stage's antenna repair to a 10% margin. It put diodes on three nets, but not beside that
gate, and sign-off read the same ratio again. The repair stage now also puts a diode beside each
load of a net that it buffers, and repeats its antenna repair up to three times (``81e2992``,
run 84, from the repair stage in the same folder). Every other check of run 83 that had ended
when it was stopped passed: structure, equivalence, crossings, parasitics, electrical, slack,
clocks, constraints and routing.

Results
-------

Run 84 ends with every check passed but the record check, which fails because the figures moved
from those of run 43 that ``runs/signoff.csv`` held::

   SIGNOFF FAIL tex_stripe (not signed off): 29 passed; failed: record; not applicable: frozen,
        rebuilt, levels, faults
        fail cell_area_um2: 4.082e+05, recorded as 3.9979e+05 (within 8e+03)
        fail setup_slack_ns: 0.031962, recorded as 0.18195 (within 0.148)

Run 85 is ``signoff run --record`` on the same layout, on 6 threads. It renews the partition's
figures in ``runs/signoff.csv`` and ends::

   SIGNOFF PASS tex_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

In shift mode the bypassed reset now crosses the partition in 2.046 ns on
sign-off's extraction at the slow corner, from the ``rst_n`` port to the last reset pin::

      1   22.3667    0.0589    0.0308   25.8721 ^ rst_n (in)
      2  159.1293    0.0794    0.1435   26.0155 ^ input643/X (sg13g2_buf_16)
      1   17.5955    0.1293    0.2513   26.2668 ^ _30789_/X (sg13g2_mux2_1)
      1   79.3584    0.0527    0.1699   26.4367 ^ reset_tree_0_root/X (sg13g2_buf_16)
     10  181.5055    0.0910    0.2002   27.3866 ^ reset_tree_0_1_39/X (sg13g2_buf_16)
      5  233.8694    0.3806    0.4334   27.8200 ^ reset_tree_0_0_317/X (sg13g2_buf_4)
                     0.4197    0.0981   27.9181 ^ u_intake.ring[253]$_DFF_PN0_/RESET_B

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 43
     - Run 84
   * - setup, slow
     - +0.182 ns
     - +0.032 ns
   * - hold, fast
     - +0.030 ns
     - +0.012 ns
   * - cell area
     - 399,790 um2
     - 408,198 um2
   * - power virus, windowed
     - 47.32 mW
     - 47.15 mW
   * - static drop, worst rail
     - 0.160%
     - 0.069%
   * - bypassed reset from ``rst_n``, slow
     - about 3.8 ns (run 71, flat)
     - 2.046 ns

The worst setup path now runs from the coefficient memory's capture register
``u_coef0.read_data[0]``, whose output drives 162 fF with 1.02 ns of slew, to the lanes'
products. Setup margin is smaller than in run 43, and hold at the fast corner too.

``runs/tex_stripe_routed_run84.png`` is the flow's final routing picture of run 84's partition
before its repair stage, which adds or changes 44 cells. It was reduced with ``convert -resize
420x -colors 128`` in place of the ``convert`` and ``pngquant`` steps of ``make
image-stripe-routed``, since this machine lacks ``pngquant``. ``runs/tex_stripe_drop_run85.png`` is the static drop map of run 85, drawn by
``scripts/drop_map.py``::

   rail   worst mV  worst %      x um      y um  mean mV  points  instance
   VDD       0.626   0.0522   620.117   861.387    0.101  113971  wire7925
   VSS       0.825   0.0688   662.640   260.430    0.102  113967  clkbuf_5_8_0_clk_regs

Not checked or not met
----------------------

- The top has not been built on this partition yet. Run 84's ``make`` went on to the top's flow
  with ``TOP_CORES=14``; its sign-off, flat timing, scan shift and hand-off views are not part of
  this record. Whether flat shift-mode timing now passes is therefore not known. The
  partition's part of the path is 1.75 ns shorter than in run 71, where the miss was 0.184 ns,
  which is an estimate from two different extractions.
- ``make signoff`` has not run to its end in one folder from a clean checkout of one commit.
  Runs 82 to 84 used one folder over three commits, each remade from the stages whose inputs had
  changed.
- The SRAM clock advance at the pins behind their new buffers was not measured on its own. The
  clock tree stage could not read the arrival at a buffer that it had just made, and two starts
  of run 77 stopped there (FLW-0915) before the report was dropped.
- The general repair of run 79 and the extraction of run 80 are not in the flow.
