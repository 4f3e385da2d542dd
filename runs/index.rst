Runs
====

Each row is one run of the flow or of sign-off that decided something.
Slack is at the slow corner with estimated parasitics and an ideal clock,
after the flow's repair at that stage. Hold, overflow and DRC stay empty
until a clock tree and routing have been run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - ``tex_stripe``
     - synthesis at 6, 7 and 8 lanes
     -
     -
     -
     -
     -
     - 289,792 at 8 lanes
     - 001_lanes
   * - 2
     - ``tex_stripe``
     - detailed placement
     - +0.58
     - 0
     - -0.65 (estimate, no tree)
     -
     -
     - 289,792 before repair
     - 002_stripe_place
   * - 3
     - ``tex_stripe``
     - detailed placement, capture registers gated
     - +0.37
     - 0
     -
     -
     -
     - 285,511 before repair
     - 002_stripe_place
   * - 4
     - ``tex_top``
     - detailed placement, stand-in partition view
     - +0.018
     - 0
     -
     -
     -
     - 406,640 placed
     - 003_top_place
   * - 5
     - ``tex_top``
     - detailed placement, placed partition view
     - -2.04
     - -235.2
     -
     -
     -
     -
     - 003_top_place
   * - 6
     - ``tex_top``
     - detailed placement, scan controls held
     - -0.527
     - -1.0
     -
     -
     -
     -
     - 003_top_place
   * - 7
     - ``tex_top``
     - detailed placement, partition resets
     - -0.195
     - -0.21
     -
     -
     -
     - 402,600 placed
     - 003_top_place
   * - 8
     - ``tex_top``
     - mutants
     -
     -
     -
     -
     -
     -
     - 004_mutants
