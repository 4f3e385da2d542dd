Top on the current partition
============================

This record covers runs 86 to 93, the first tops built on the partition of runs/016. Run 84's
``make signoff`` had gone on from the partition into the top and was cut off in the top's
detailed routing. That routing did not converge, and the cause lay in the top's own flow: the
pass-through's input buffers and hold delay cells stood outside its fence. Moved into the
fence, they let the top route cleanly, and ``make signoff`` from a clean clone signs off both
levels (run 89). The flat clk skew then missed by 0.061 ns. Resizing the balance buffers before
a partition's clock pin met it, and the top's sign-off passed again on that layout (runs 92 and
93).

Runs 86 and 87
--------------

Run 86 resumed run 84's folder at the top's detailed routing, on ``027ce13`` (whose changes
after ``81e2992`` are documents only), with ``TOP_CORES=7``. The router stalled::

   [INFO DRT-0199]   Number of violations = 2733.
   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4 Metal5
   Metal Spacing      203      0     65      0    115     46
   Short              724      1    675      1    584    319

That was after its eighth round, against 2,849 after the fifth. In run 63, which repeats run
56's route, the same stage had fallen to 61 violations in its fourth round. The run was stopped
there. Run 87, ``make signoff`` in a clean clone of ``027ce13`` with 8 cores for each step,
signed off the partition again (``SIGNOFF PASS tex_stripe: 30 passed``) and was stopped in the
top's detailed routing. Its top's global route ended with the same 194 overflows as run 86's.

Cause
-----

At least 2,800 of run 86's 2,802 violations after its fifth round lay in the north strip
between x = 2,650 and 2,850 um, over the east end of partition 1 and just west of the
pass-through's fence (``pass_north``, 320 um wide round the centre). Global routing had ended with 194 overflows there, against 111 in run 63, the
most on Metal5 and Metal3. That corner held 164 hold delay cells in run 86, against 83 in
run 63. Nearly all sat between an ``fcb_in`` or ``pix_data`` port and its port buffer, and 72
of the ``fcb_in`` bits now had two.

The cells belong to the pass-through's first stage, but the fence is exclusive and resizing puts
new cells in no group, so legalization pushed them out beside it. Until now only the top's
post-route repair stage moved them into the fence, to mend their antennas (runs/013). There
were more of them because the ports' hold budgets count from the register nearest the mean clock
arrival, which the constraints pick once the tree is built. On the new partition's views that
register is ``u_trace_fifo.prefetch[5]``, whose clock arrives at 1.56 ns at the fast corner on
the clock tree stage's estimate, where run 63 had ``u_trace_merge.entry[0]`` at 1.76 ns. The
pass-through's registers clock at about 1.85 ns, so each input needs 0.2 ns more delay.

Fix
---

``flow/top/fence_inputs.tcl`` now holds the procedure that the repair stage used: it walks each
fenced register's input back through buffers and delay cells to a port within 60 um and moves
the cells it finds to the fence's point nearest that port. It goes on through cells already in
the fence, so the cells of a later stage join them. The placement stage calls it after its setup
repair, the clock tree stage after its timing repair, and the global routing stage before each
legalization, and the repair stage after routing as before (``501a3c4``).

Run 88 tried the change in run 86's folder from detailed placement, with ``TOP_CORES=8`` up to
global routing and 7 after it. The procedure moved the 128 ``fcb_in`` port buffers at placement
and 128 hold delay cells after the tree's repair, and nothing at global routing. Global routing
ended with no overflow on any layer, at setup +0.200 ns and hold +0.099 ns on the flow's
estimate. Detailed routing reached 0 violations in its seventh round, and after three rounds of
antenna repair the flow's final report had 2 antenna nets, against 14 in run 63.

.. list-table:: The top's routing before and after the move
   :header-rows: 1

   * - Figure
     - Run 63 (release 1.0, run 56's route)
     - Run 86
     - Run 88
   * - hold delay cells beside the fence, north strip, x 2,650 to 2,800 um
     - 83
     - 164
     - 23, all on ``pix_data`` and the pixel distributor
   * - overflow after global routing
     - 111
     - 194
     - 0
   * - detailed routing violations, fourth round
     - 61
     - 2,907
     - 194
   * - antenna nets after routing (flow's check)
     - 14
     - not reached
     - 2
   * - setup and hold, flow's final report
     - +0.328 and -0.393 ns
     - not reached
     - +0.256 and -0.373 ns

Runs 89 and 90
--------------

Run 89 was ``make signoff`` in a clean clone of ``501a3c4`` under an empty environment apart
from the tool paths, with ``STRIPE_CORES=8 TOP_CORES=8 SIGNOFF_CORES=8``. Its routed top database is
the same as run 88's byte for byte. Its verdicts were::

   SIGNOFF PASS tex_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 8512, recorded as 8508 (within 0.02)
   SIGNOFF FAIL tex_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The top's figures had moved from release 1.0's, so run 90 ran the top's sign-off again on run
89's layout with ``--record`` and its own output folder. It ends ``SIGNOFF PASS tex_top: 30
passed`` and renews the top's rows of ``runs/signoff.csv``. In run 89 the partition's verdict
came 52 minutes after the start, the top's after 2 hours 10 minutes and the flat timing after
2 hours 16 minutes.

Run 89's own checks ran on the same layouts. The scan shift simulation passed every chain at both
levels (top 8 chains, 15,605 flip-flops), and the four-state simulation, the edge bank test and
the top's floorplan check passed. Flat timing met setup and hold in every mode at both corners,
and in shift mode the reset path that missed by 0.184 ns after release 1.0 now has 1.465 ns of
slack. The flat clock tree missed its skew limit at the slow corner::

   corner parasitics  flops srams      min      max     mean     skew flop_skew insertion  result
   slow  extracted   15507    48    2.575    3.337    3.031    0.761    0.651     3.337  FAIL
   fast  extracted   15507    48    1.159    1.539    1.363    0.380    0.348     1.539  PASS

The earliest sink is an SRAM clock pin in ``u_stripe_1`` and the latest a register of the
configuration bus in the west column. The partitions' clock pins arrive at 1.58, 1.42, 1.57
and 1.59 ns. The repair stage's balance loop had taken one buffer from before ``u_stripe_1``,
which moved it by 0.28 ns, from 0.12 ns late to 0.16 ns early against the partitions' common
mean, and the loop lets no region turn back. Inside a partition the sinks spread over 0.56 ns,
0.07 ns more than in release 1.0, since its SRAM clocks now come 0.3 to 0.45 ns early (runs/016).
That leaves 0.14 ns of the limit for the partitions' pins and the top's own registers together.

.. list-table:: Figures of the top, release 1.0 and run 89
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 58)
     - After release 1.0 (runs 69 to 71)
     - Runs 89 and 90
   * - sign-off setup and hold
     - +0.123 and +0.049 ns
     - +0.111 and +0.050 ns
     - +0.184 and +0.055 ns
   * - power virus, windowed
     - 256.07 mW
     -
     - 255.25 mW
   * - static drop, VDD and VSS
     - 0.848% and 0.856%
     -
     - 0.845% and 0.853%
   * - flat setup, shift, slow
     - -0.948 ns
     - -0.184 ns
     - +1.465 ns
   * - flat clk skew and insertion, slow
     - 0.929 and 3.621 ns
     - 0.656 and 3.525 ns
     - 0.761 and 3.337 ns

Run 89's worst drop is 10.24 mV on VSS in ``u_stripe_2`` and 10.14 mV on VDD in
``u_stripe_3``.

``make signoff`` did not end by itself. Its hand-off step merged the partition's GDS again, as
ORFS does at each call of its finishing stage, and the new file's header dates changed the
content stamp of the top's route. The step therefore started the top's extraction and repair
stage again, as in run 63. It was stopped, so that the rewritten top could not reach run 90,
which was reading it.

Run 91, a step back for a partition
-----------------------------------

Probe run 91 let a partition that is still outside its window after the balance loop take one
step back, where the repair stage's estimate put it nearer the partitions' common mean. It ran
on a copy of run 89's folder, from the top's repair stage. The stage moved ``u_stripe_1`` back
by one buffer, from 3.056 to 3.206 ns against a common mean of 3.215 ns. After the stage's
incremental routing the same partition measured 3.268 ns, against 3.123 to 3.141 ns for the
other three, so the buffer moved it by 0.29 ns on the route where the estimate had said 0.15 ns.
The flat clock tree on the probe's extraction::

   registers and SRAMs     15555    2.708    3.450    3.092    0.743
   earliest u_stripe_2/u_coef1.u_macro/A_CLK
   latest   u_stripe_1/u_intake.fifo[140]$_DFF_PN0_/CLK

The partitions' pins came at 1.53, 1.69, 1.52 and 1.54 ns: ``u_stripe_1`` was now late by
about as much as it had been early. Flat timing met setup and hold in every mode. Its first
attempt read the repair stage's netlist with the parasitics of a sign-off run with ``--only
parasitics``, whose 7,008 nets of antenna diodes and others that netlist lacks stopped each mode
with an error; the second read that sign-off run's own netlist and ran cleanly. The change was
not kept.

Run 92, balance buffers resized
-------------------------------

A whole buffer is too coarse a step for a window of 0.14 ns. Probe run 92 (``701d7c2``) resizes
instead the balance buffers before the root of a partition that the loop leaves outside its
window, one at a time, first to ``sg13g2_buf_2`` and then to ``sg13g2_buf_1`` for a partition
that is early, and to ``sg13g2_buf_8`` and ``sg13g2_buf_16`` for one that is late. A change is
kept while it brings the partition nearer the centre. Resizing keeps the buffers' wires, and so
the extracted parasitics that the stage measures on. On a copy of run 89's folder, from the
repair stage::

   clk balance resize: u_stripe_1 clock_balance_49_buffer sg13g2_buf_4 to sg13g2_buf_2, 3.056 ns to 3.094 ns
   clk balance resize: u_stripe_1 clock_balance_50_buffer sg13g2_buf_4 to sg13g2_buf_2, 3.094 ns to 3.138 ns
   clk balance resize: u_stripe_1 clock_balance_49_buffer sg13g2_buf_2 to sg13g2_buf_1, 3.138 ns to 3.245 ns

After the stage's incremental routing ``u_stripe_1`` measured 3.071 ns on the stage's own
figures, against 3.123 to 3.141 ns for the others. On the sign-off extraction the partitions'
pins came at 1.52, 1.48, 1.52 and 1.54 ns, and the flat clock tree met its limits::

   corner parasitics  flops srams      min      max     mean     skew flop_skew insertion  result
   slow  extracted   15507    48    2.681    3.337    3.051    0.656    0.573     3.337  PASS
   fast  extracted   15507    48    1.191    1.539    1.369    0.348    0.348     1.539  PASS

Flat timing met setup and hold in every mode, with worst setup +0.032 ns (func, slow) and worst
hold +0.012 ns (fast). The stage's estimate of the three resizes, +0.189 ns, was about twice
what its measure on the repaired route gave against run 89, +0.097 ns. The partition therefore
ended inside its window although the estimate had put it past the centre. The cause of the
estimate's error was not looked into.

.. list-table:: Flat clk tree at the slow corner
   :header-rows: 1

   * - Figure
     - Run 89
     - Run 91
     - Run 92
   * - ``u_stripe_1`` clock pin, against the other three
     - 1.42 against 1.52 to 1.59 ns
     - 1.69 against 1.52 to 1.54 ns
     - 1.48 against 1.52 to 1.54 ns
   * - skew (limit 0.7 ns)
     - 0.761 ns
     - 0.743 ns
     - 0.656 ns
   * - insertion delay (limit 5.1 ns)
     - 3.337 ns
     - 3.450 ns
     - 3.337 ns

Run 93, the top's sign-off on run 92
------------------------------------

Run 93 ran the top's whole sign-off with ``--record`` on run 92's layout, with the partition's
views of run 89, in the same folder and on the same commit. It ends::

   SIGNOFF PASS tex_top: 30 passed; not applicable: frozen, rebuilt, faults, record

and renews the top's rows of ``runs/signoff.csv``. The figures differ from run 90's in the fourth
digit or less: setup +0.184 ns, hold +0.055 ns, 255.24 mW, and static drop 0.853% on VSS and
0.845% on VDD. On the same databases the scan shift simulation passed every chain at both
levels, and the four-state simulation, the edge bank test and flat timing passed, with the flat
clock tree as in run 92 (skew 0.656 ns, insertion delay 3.337 ns at the slow corner). The top's
floorplan check passed on its placed database, which the repair stage does not change. The
partition's sign-off of run 89 stands for its databases, which this folder holds unchanged.

The drop map ``runs/tex_top_drop_run93.png`` is drawn by ``scripts/drop_map.py`` from run 93's
sign-off folder. The layout picture ``runs/tex_top_routed_run92.png`` is the flow's final routing
picture of run 92's repair stage, reduced with ``convert -resize 640x -colors 128``.

Not done or not known
---------------------

* ``make signoff`` has not run whole from a clean checkout of ``701d7c2``. Run 89 ran it from
  ``501a3c4``, and runs 92 and 93 remade the top from its repair stage in a copy of run 89's
  folder.
* The steps of ``make signoff`` still do not share every product: each merges the partition's
  GDS again, and the top's repair stage then runs again (run 89).
* No hand-off views were made from runs 89 to 93. Run 89's hand-off step was stopped (see
  above), and a later ``make handoff`` on its folder was stopped too, in its repeat of the top's
  repair stage, to free its cores for run 92.
* The resizing met the partitions' window on the route although its own estimate had put
  ``u_stripe_1`` past the centre (run 92).
* The pixel inputs still have their hold delay cells beside the north strip's other logic,
  since the pixel distributor has no fence.
