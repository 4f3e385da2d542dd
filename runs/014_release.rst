make signoff from a clean checkout, release 1.0
===============================================

This record covers runs 62 and 63. Run 62 was ``make signoff`` on a clean clone of ``e42932a``;
it was stopped with the machine's session at 19:59, in the partition's detailed routing, and
gave no result. Run 63 is the same command on a clean clone of ``eb33791``, whose flow and
sign-off files are those of ``e42932a``. It reproduced both levels' signed-off results, and
``eb33791`` is therefore named release 1.0 in the README.

The run
-------

The commit was cloned into an empty folder and built with an empty environment apart from the
tool paths::

   env -i PATH=/usr/local/bin:/usr/bin:/bin HOME= PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... \
     make signoff STRIPE_CORES=6 TOP_CORES=8 SIGNOFF_CORES=6

.. list-table::
   :header-rows: 1

   * - Step
     - Ended after
     - Result
   * - partition flow, edits, views and sign-off
     - 49 minutes
     - ``SIGNOFF PASS tex_stripe: 30 passed``
   * - top flow to the routed database
     - 2 hours 55 minutes
     - detailed routing 1 hour 51 minutes
   * - top repair stage and its sign-off
     - 3 hours 34 minutes
     - ``SIGNOFF PASS tex_top: 31 passed``
   * - own checks
     - 3 hours 45 minutes
     - scan shift, four-state, edge bank and floorplan pass; flat timing fails
   * - hand-off views
     - 3 hours 55 minutes
     - 18 views in ``build/handoff``

Results against the signed-off runs
-----------------------------------

``make`` ended with status 1, since the flat timing check failed; every step ran. The manifest
of the views (``build/handoff/MANIFEST``: commit ``eb33791``, run 63 and each file's SHA-256) was
written afterwards by ``scripts/handoff_manifest.sh`` of the next commit, which ``make handoff``
now runs.

Both sign-off runs passed their record check, which compares the figures recorded in
``runs/signoff.csv`` by runs 43 and 58. The figures agree to the last digit::

   tex_stripe: setup_slack_ns=0.18195 hold_slack_ns=0.029702 power_mw=47.323 synth_cells=19473
   tex_top:    setup_slack_ns=0.12305 hold_slack_ns=0.049036 power_mw=256.07 cell_area_um2=5.0103e+05

The top's routed and repaired database is the same as run 57's: its DEF and netlist are equal
byte for byte to those of run 57, although the repair stage ran there on 12 threads and here on
8. The drop is 0.856% on VSS and 0.848% on VDD, the typical clock slew 97 ps and the port skew of
``clk`` 0.429 ns against 0.5 ns, as in run 58. The own checks gave run 59's figures: flat timing
fails on the ``clk`` skew (0.929 ns) and on ``rst_n`` in the shift mode (-0.948 ns, 4,404
endpoints), and the scan shift passes every chain at both levels (2,883 and 15,605 flip-flops).

Not checked or not met
----------------------

- Flat timing fails, as in run 59; runs/015 takes both misses further after the release.
- ``make signoff`` does not share every product between its steps. The partition's GDS is merged
  again by ORFS in each of the four steps, and in the hand-off step the new merge changed the
  content stamp of the partition's views, so the top's sign-off extraction and repair stage ran
  a second time. The second repair gave a DEF and netlist equal byte for byte to the
  first, so the views come from the signed-off database; the repeat cost about 13 minutes.
- ``signoff run --release`` was not run again on run 63's databases. Its verdicts are run 60's,
  on the partition of run 43 and on the top of run 57, which run 63's equals.
