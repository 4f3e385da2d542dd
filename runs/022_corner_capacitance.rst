Wire capacitance at the slow and fast corners
=============================================

Run 104's top missed setup in sign-off by 0.097 ns on one path, from ``u_trace_merge.turn[0]``
to ``u_trace_merge.write_data[30]``, while the top's repair stage had read it at +0.080 ns on
sign-off's extraction of the unrepaired route and found no setup violation at all on its own
extraction of its first round (worst +0.243 ns). This record finds the cause of the difference
and gives the fix.

Cause (run 117)
---------------

Run 117 timed the path in OpenROAD on run 104's final top database, with the same Liberty
views and ``constraints/tex_top/func.sdc``, in four ways:

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - Slack at the slow corner
   * - unrepaired route, sign-off's SPEF of it
     - -0.152 ns
   * - final route, sign-off's SPEF
     - -0.097 ns
   * - final route, the flow's extraction (kit rules, ``extract_parasitics``)
     - +0.312 ns
   * - final route, the same extraction with a capacitance unit of 1.12 pF
     - -0.097 ns

The flow's extraction and sign-off's use the same rules file and the same via resistances, and
their SPEFs differ only in the header. Sign-off's slow SPEF declares ``*C_UNIT 1.12 PF`` and its
fast SPEF ``*C_UNIT 0.88 PF``, so it times the slow corner with the maximum and the fast corner
with the minimum wire capacitance, as its timing notes say. The flow took the nominal values
at every corner: the platform's wire values for its estimates, the nominal extraction for the
repair stage's second round, and ``6_final.spef`` for both levels' timing views. On this path,
which runs through 21 cells, 15 of them buffers, from the south-west region to the south
centre, the 12% on the wires came to 0.41 ns. The first round of the repair stage reads sign-off's own SPEFs and was
right; its edits were then rerouted, and the second round judged the new wires on nominal
capacitance.

Fix
---

``flow/corner_rc.tcl`` holds the factors (1.12 at the slow corner, 0.88 at the fast, 1.0 at
the typical) and two procedures, each used where the flow times a corner:

- ``flow/top/layer_rc.tcl`` scales the estimator's layer and wire capacitance at every loaded
  corner, so every stage of the top's flow, from placement to the repair stage, estimates the
  slow corner with the maximum capacitance.
- The repair stage's second round reads its own extraction once for each corner, with the
  corner's capacitance unit.
- ``flow/abstract.tcl`` reads the flow's SPEF with the corner's unit before it writes a timing
  view, for the partition and for the top.

``corner_spef`` stops with FLW-0971 when a SPEF has no capacitance unit in its header; it did
so on a copy of run 104's SPEF cut before that line. The partition's flow keeps the nominal
values: it signs off with 0.285 ns of setup slack, and changing it would rebuild it. Its
views, which the top reads, now carry the corner capacitance.

On run 104's partition, the new slow view moves 6,635 of its 14,296 numbers. The largest
changes are on ``scan_en`` (setup +0.56 ns), ``scan_out[0]`` and ``scan_out[1]`` (up to +0.19 ns
of clock to output) and ``lkw_out_data[39]`` (+0.17 ns), all on long wires inside the
partition. The top's sign-off of run 104 read the partition's side of each boundary path that
much too early; the flat timing of run 104, which reads sign-off's SPEFs of both levels, had
already timed them correctly and found no other miss.

Run 118
-------

Run 118 built the top at ``9010bed`` with 4 threads, from synthesis on, on copies of run 104's
partition databases, whose views ``flow/abstract.tcl`` wrote again. Its folder held no sign-off
run of the partition. The repair stage read the route on sign-off's SPEFs at +0.224 ns of setup
slack and -0.311 ns of hold, and left it at +0.254 ns and +0.058 ns; its second round, now on
the corner capacitance, found nothing to repair. In the top's sign-off run::

   FAIL  slack        60 of 62 items passed
      fail nothing fails under the pending row tex_top:slack:setup/func/slow_1p08V_125C: remove the row
      fail nothing fails under the pending row tex_top:slack:setup/mbist/slow_1p08V_125C: remove the row

Setup is +0.265 ns, on ``u_trace_merge.read_pointer[11]`` to ``write_data[24]``, and hold
+0.085 ns. The other misses of that run come
from the missing partition run: without it, ``levels`` finds no run that judged the partition's
GDS, ``lvs`` has nothing to show the partition clean, ``drc`` checks the partition's SRAM cells
and marks 7,168 of their Metal1 pin shapes off the 5 nm grid, and the power and drop leave out the
partitions (67.0 mW). The flat timing on run 104's partition sign-off folder met setup (+0.265
ns) but not the clk skew::

   corner parasitics  flops srams      min      max     mean     skew flop_skew insertion  result
   slow  extracted   15507    48    2.684    3.403    3.105    0.719    0.651     3.403  FAIL

``u_stripe_3``'s clock pin arrived at 1.490 ns and the others at 1.549 to 1.570 ns. The balance
loop had added one buffer before ``u_stripe_3``, which brought it to 0.029 ns before the mean
that the loop started from, inside its window of 0.07 ns, while the other three stood up to
0.058 ns after it.

Partition balance (run 119)
---------------------------

Each partition's sinks spread over 0.632 ns after its pin, so the four pins must arrive within
about 0.05 ns of each other for the 0.7 ns limit. The repair stage now takes the partitions'
mean after the balance loop and resizes the balance buffers of any partition more than 0.02 ns
from it (``c188611``). Run 119 ran that stage on run 118's route::

   clk balance resize: u_stripe_3 clock_balance_74_buffer sg13g2_buf_2 to sg13g2_buf_1, 3.237 ns to 3.290 ns
   clk balance resize: u_stripe_1 clock_balance_43_buffer sg13g2_buf_4 to sg13g2_buf_8, 3.319 ns to 3.286 ns
   clk balance resize: u_stripe_0 clock_balance_79_buffer sg13g2_buf_4 to sg13g2_buf_8, 3.322 ns to 3.282 ns

The partitions' means then lay between 3.282 and 3.302 ns, and the flat timing passed::

   corner parasitics  flops srams      min      max     mean     skew flop_skew insertion  result
   slow  extracted   15507    48    2.721    3.375    3.100    0.655    0.623     3.375  PASS
   fast  extracted   15507    48    1.148    1.588    1.367    0.440    0.394     1.588  PASS

The top's sign-off of run 119 gave the same slack items as run 118, with setup +0.265 ns and
hold +0.085 ns, and the same misses from the missing partition run. The record check also
marked ``excepted_endpoints``, 8,534 against run 104's 8,514. In ``func`` the bound on
``rst_n`` and ``trst_n`` now reaches 13 endpoints in place of 11, and the two new ones are the
inputs of the antenna diodes ``ANTENNA_36`` and ``ANTENNA_37`` on those nets; in ``shift`` the
same bound reaches 3,925 in place of 3,919. The other new endpoints were not traced.

Release build (runs 120 and 121)
--------------------------------

Run 120 was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8 HANDOFF_RUN="run 120"`` from a
clean clone of ``d81b71e``, in an empty environment apart from the tool paths, with the default
8 threads for the partition's flow and 4 for the top's. It ended with status 0 after 2 hours 23
minutes::

   SIGNOFF PASS tex_stripe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tex_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT PASS
   scan shift stripe: PASS
   scan shift top: PASS
   four-state PASS
   edge bank PASS in 1 s
   floorplan targets of tex_top met
   strict_antenna: 0 gates marked, 0 over a ratio of 200     (partition, then top)

The partition's repaired database is equal to run 104's, and the top's to run 119's. The
partition's sign-off ran before a copy of the locked limits stood beside the clone, so its
``lock`` check had nothing to compare; the top's ran after and passed it. ``--record`` changed
only the top's rows of ``runs/signoff.csv``, which were then committed as ``7604468``. Run 121
ran ``signoff run --release`` in the same folder on the same databases, each in its own output
folder::

   SIGNOFF PASS tex_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tex_top: 31 passed; not applicable: frozen, rebuilt, faults

The same folder was then brought to ``3cbe127``, which adds the recorded figures and the notes
and changes no flow input, and run 122 ran ``make signoff SIGNOFF_CORES=8 HANDOFF_RUN="run 122"``
without ``--record``. No flow stage ran again. The sign-off runs and the own checks ran, and
the hand-off views were copied again because sign-off's new SPEFs carry a new date line. It
ended with status 0 after 49 minutes, every own check passing again::

   SIGNOFF PASS tex_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tex_top: 31 passed; not applicable: frozen, rebuilt, faults

Its ``build/handoff/MANIFEST`` reads ``commit 3cbe127..., clean`` and ``run 122``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 104
     - Run 120
   * - top setup, slow corner
     - -0.097 ns
     - +0.265 ns
   * - top hold
     - +0.038 ns
     - +0.085 ns
   * - top cell area
     - 499,620 um\ :sup:`2`
     - 506,682 um\ :sup:`2`
   * - top power virus, windowed
     - 255.67 mW
     - 256.32 mW
   * - top static drop, VSS and VDD
     - 0.856% and 0.847%
     - 0.857% and 0.848%
   * - flat clk skew, slow and fast
     - 0.682 and 0.422 ns
     - 0.655 and 0.440 ns
   * - flat clk insertion delay, slow
     - 3.323 ns
     - 3.375 ns
   * - partition clock pins, spread at the slow corner
     - 0.057 ns
     - 0.029 ns
   * - stricter antenna deck, partition and top
     - 0 and 0 gates
     - 0 and 0 gates

Not done or not known
---------------------

- The partition's flow and repair stage still estimate and extract at nominal capacitance. Its
  sign-off reads the corner capacitance and passes with 0.285 ns of setup slack; the flow was
  left alone so as not to rebuild it.
- The views that ``flow/abstract.tcl`` writes from placement, for the landing checks and the top's
  synthesis outside ``make signoff``, are still estimated at nominal capacitance.
- The cost of the corner capacitance alone, without the new balance, was not measured at the
  top: run 118 changed the partition's views, the top's flow and the repair stage together.
- ``excepted_endpoints`` counts the diodes that antenna repair puts on the reset inputs' nets,
  so it moves with any rebuild of the top. Of its 20 new endpoints in run 119, only the two in
  ``func`` were traced.
