make signoff from a clean checkout, release 1.1
===============================================

This record covers runs 94 to 99. Run 94 was ``make signoff`` on a clean clone of ``f403126``.
It was stopped with the machine's session in the partition's floorplan and gave no result.
Commit ``75ca299`` then stopped the flow from merging each level's GDS again in every step of
``make signoff``. Run 95 is ``make signoff`` on a clean clone of that commit: it signs off both
levels, passes every own check and writes the hand-off views, and none of its steps remade what
an earlier step had made. Its databases equal those of runs 89 and 92 byte for byte, and the
release bars pass on them (run 96). ``75ca299`` is release 1.1. Run 97 ran a stricter antenna
deck on both levels' GDS, which sign-off does not run, and it marks gates at both levels. Probe
run 98 gave the partition's inputs diodes, which cleared most of the top's marks.

Products shared between steps
-----------------------------

``make signoff`` runs four steps, each a make of its own: the partition's sign-off, the top's,
the own checks and the hand-off views. In run 89 the hand-off step merged the top's GDS again
and then started the top's sign-off extraction over::

   cp .../tex_top/base/6_1_merged.gds .../tex_top/base/6_final.gds
   cp -p build/tex_top/results/ihp-sg13g2/tex_top/base/6_final.gds build/tex_top/route/tex_top.final.gds
   signoff run -j 8 signoff/tex_top.toml -D top=build/tex_top/route ... --only parasitics

The cause is ORFS's rule for the merged GDS, which lists the phony target ``check-klayout`` among
its prerequisites::

   $(GDS_MERGED_FILE): check-klayout $(RESULTS_DIR)/6_final.def $(OBJECTS_DIR)/klayout.lyt ...

Every call of ``finish`` therefore merges both levels' GDS again, even with nothing changed.
KLayout writes the time into the GDS header, so the new file's content differs, and the top's
route stamp, which lists its GDS, sends the extraction and the repair stage round again. That
cost about 13 minutes in run 63 and took the rest of run 89's hand-off step.

The Makefile now calls ORFS up to the final report and its netlist and SDC, and merges the GDS
in a step of its own. That step has a content stamp of the final DEF, and at the top also of the
partition's views and GDS. A second ``make top-route`` on run 92's folder ran no merge.

Run 95
------

The commit was cloned into an empty folder and built with an empty environment apart from the
tool paths::

   env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... \
     make signoff STRIPE_CORES=8 TOP_CORES=8 SIGNOFF_CORES=8 HANDOFF_RUN="run 95"

.. list-table::
   :header-rows: 1

   * - Step
     - Ended after
     - Result
   * - partition flow, edits and sign-off
     - 45 minutes
     - ``SIGNOFF PASS tex_stripe: 30 passed``
   * - top flow to the routed database
     - 1 hour 22 minutes
     - detailed routing 21 minutes
   * - top repair stage and its sign-off
     - 1 hour 54 minutes
     - ``SIGNOFF PASS tex_top: 31 passed``, the record check among them
   * - own checks
     - 2 hours 0 minutes
     - scan shift, four-state, edge bank, floorplan and flat timing pass
   * - hand-off views
     - 2 hours 2 minutes
     - 18 views in ``build/handoff``, with their ``MANIFEST``

``make`` ended with status 0. No step ran a flow stage or a merge that an earlier step had run.
The top's sign-off step made the partition's views for the first time, the checks step ran the
checks alone, and the hand-off step wrote the top's timing views, one corner a session, copied
the views and wrote one SDC a mode. The manifest names commit ``75ca299``, clean, and reads
``run run 95``, since the command line gave ``HANDOFF_RUN`` with the word.

The partition's edited database (DEF, netlist, ``.odb``) and its views are equal byte for byte to
run 89's, and the top's route and its repaired database to run 92's. The figures therefore agree
to the last digit::

   tex_stripe: setup_slack_ns=0.031962 hold_slack_ns=0.012135 power_mw=47.147 synth_cells=19473
   tex_top:    setup_slack_ns=0.18446 hold_slack_ns=0.055356 power_mw=255.24 cell_area_um2=5.0036e+05

The top's record check compares run 93's recorded figures and passes. The own checks gave run
93's results: every chain shifts at both levels (top 8 chains, 15,605 flip-flops; partition 4
chains, 2,883), and flat timing is met in every mode, with the flat clk tree at the slow corner::

   corner parasitics  flops srams      min      max     mean     skew flop_skew insertion  result
   slow  extracted   15507    48    2.681    3.337    3.051    0.656    0.573     3.337  PASS
   fast  extracted   15507    48    1.191    1.539    1.369    0.348    0.348     1.539  PASS

The layout picture ``runs/tex_top_routed_run92.png`` and the drop map
``runs/tex_top_drop_run93.png`` show this top database.

Release bars (run 96)
---------------------

``signoff run --release`` was run on run 92's folder at commit ``75ca299``, whose databases run 95
equals, each level with its own output folder and 6 cores::

   SIGNOFF PASS tex_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tex_top: 31 passed; not applicable: frozen, rebuilt, faults

The runs took 8 and 18 minutes. At both levels the release leaves out the kit's extra DRC rules,
as it does above 10,000 cells.

Stricter antenna deck (run 97)
------------------------------

The kit's antenna deck lets a diode or a driver protect a gate whichever metal joins them.
``scripts/strict_antenna.py`` runs a copy of that deck, made at run time, that counts the
protection only where the layer being etched or one below joins it. It passed on a standard
cell (``sg13g2_inv_1``) and marks gates on both levels' GDS of run 95; the top took 22 minutes. Each marked place holds two gate shapes. The partition's two places appear in its
own cell coordinates, once for all four copies, and the others in the top's.

.. list-table::
   :header-rows: 1

   * - Place
     - Net and gate
     - Ratio
   * - partition (19.4, 529.9)
     - ``beat_data[24]`` into ``u_edge_bank.lkw_out_data[24]``, 1,012 um on Metal2 to Metal5
     - 200.1
   * - partition (802.2, 211.3)
     - a gate inside ``u_map``'s SRAM under its address pins, not matched to one pin; the
       address nets there with long routes, ``A_ADDR[5]`` and ``A_BIST_ADDR[2]``, carry 616
       and 813 um of Metal4
     - 246.3
   * - ``u_stripe_0`` to ``u_stripe_2``, east edge
     - hold cell on ``lke_in_data[0]``, on the link from the east neighbour, which has no diode
     - 208.5
   * - ``u_stripe_3``, east edge
     - hold cell on ``lke_in_data[36]``, tied low at the top by a ``sg13g2_tielo`` 607 um of
       Metal4 away; the diode beside the pin joins above Metal4
     - 1,170.6
   * - ``u_stripe_1``, north edge
     - hold cells on ``cfg_wdata[25]``, ``[7]`` and ``[15]``
     - 225.0, 244.3, 235.3
   * - north strip
     - hold cell on the port ``pix_data[9]``, 110 um of Metal2 and Metal3
     - 201.5

Each layer's ratio is counted until the driver or a diode joins the net, and the later layers'
rules repeat the sum reached by then. The marked gates therefore have in common a long route on
Metal3 or Metal4 that reaches its driver or diode only through a higher layer, or no diode at all
on a link between partitions. For ``lke_in_data[36]`` the Metal4 ratio alone is 1,102, and the
Metal5 ratio is 0 once the diode has joined. No fix is in the flow. The likely ones are a diode
beside each hold cell at a partition input, a tie cell beside each tied partition pin, and diodes
on the SRAM inputs with long routes.

Diodes at the partition's inputs (probe run 98)
-----------------------------------------------

Run 98 tried the first of those fixes on a copy of run 95's partition. Its repair stage put an
``sg13g2_antennanp`` beside each load of every input port but ``clk``, 220 diodes, after the
weak nets' edits, and the stage routed cleanly. The change was not committed. The partition's
whole sign-off on it ends ``SIGNOFF PASS tex_stripe: 30 passed``, and its record check passes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 95
     - Run 98
   * - setup slack
     - +0.032 ns
     - +0.024 ns
   * - hold slack
     - +0.012 ns
     - +0.012 ns
   * - power virus
     - 47.147 mW
     - 47.153 mW
   * - cell area
     - 408,200 um2
     - 409,410 um2
   * - gates marked by the strict deck, partition
     - 4
     - 4
   * - gates marked by the strict deck, top
     - 20
     - 8

The top's count is an estimate: the new partition's GDS was merged with run 95's top DEF, which
a top built on the new partition's views would not repeat exactly. The links between partitions,
the tied input and two of the three ``cfg_wdata`` gates are no longer marked. Still marked are
the partition's two internal places, ``pix_data[9]`` and ``cfg_wdata[15]``, whose ratio falls
from 235.3 to 223.0.

Repair stage after release 1.1 (run 99)
---------------------------------------

Commit ``87b75b7`` finds the balance buffer before a root or another balance buffer in one
procedure of the top's repair stage, in place of two loops of their own. Run 99 ran that stage
again with 8 threads on a copy of run 95's folder. Its ``6_1_fill.odb`` is equal byte for byte to
run 95's, and its balance and resize lines are the same::

   clk balance resize: u_stripe_1 clock_balance_49_buffer sg13g2_buf_4 to sg13g2_buf_2, 3.056 ns to 3.094 ns
   clk balance resize: u_stripe_1 clock_balance_50_buffer sg13g2_buf_4 to sg13g2_buf_2, 3.094 ns to 3.138 ns
   clk balance resize: u_stripe_1 clock_balance_49_buffer sg13g2_buf_2 to sg13g2_buf_1, 3.138 ns to 3.245 ns

``make signoff`` has not run from a clean checkout of that commit. Release 1.1 stays ``75ca299``.

Not done or not known
---------------------

* The strict antenna deck fails at both levels, and ``scripts/strict_antenna.py`` is not in
  ``make checks``. Sign-off's antenna check, which runs the kit's deck, passes. Probe run 98
  shows diodes at the partition's inputs clearing most of the top's marks, but the change is not
  in the flow, and the partition's internal gates and the top's pixel input need fixes of their
  own.
* Run 96 ran the release bars on run 92's folder, not on run 95's, which holds the same
  databases.
* The flat clk skew keeps 0.044 ns of margin, and the cause of the repair stage's estimate for
  the resized balance buffers being twice the route's change was not looked into.
* The pixel inputs' hold cells still stand outside any fence.
