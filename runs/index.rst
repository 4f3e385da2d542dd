Runs
====

Each row is one run of the flow or of sign-off that decided something.
Up to run 8, slack is at the slow corner with estimated parasitics and an
ideal clock, after the flow's repair at that stage. From run 9 on, routed
runs give the flow's final report (extracted parasitics, propagated clock)
and sign-off runs the sign-off tool's figures; hold is the worst over the
corners. DRC is the router's count, or the kit's deck in a sign-off run.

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
   * - 9
     - ``tex_stripe``
     - global routing, ports above the upper coefficient memory
     -
     -
     -
     - 374
     -
     -
     - 005_stripe_route
   * - 10
     - ``tex_stripe``
     - routed, 216 um zone above the upper memory
     - -1.26
     - -6.87
     - 2 misses
     - 0
     - 0
     - 665,359 with macros
     - 005_stripe_route
   * - 11
     - ``tex_stripe``
     - band region for the lanes, stopped after the tree
     -
     -
     -
     -
     -
     -
     - 005_stripe_route
   * - 12
     - ``tex_stripe``
     - global routing, 84 um channel open
     -
     -
     -
     - 32
     -
     -
     - 005_stripe_route
   * - 13
     - ``tex_stripe``
     - global routing, 216 um channel, eight rows
     -
     -
     -
     - 1,267
     -
     -
     - 005_stripe_route
   * - 14
     - ``tex_stripe``
     - routed, 84 um channel, four rows
     - +0.47
     - 0
     - 2 misses
     - 0
     - 0
     - 665,428 with macros
     - 005_stripe_route
   * - 15
     - ``tex_stripe``
     - sign-off, whole, on run 14
     - +0.389
     - 0
     - -0.011
     -
     - 0
     - 399,335 cells
     - 007_signoff
   * - 16
     - ``tex_top``
     - global routing against the routed partition's views
     - -0.062 (after the tree)
     - -0.1
     - -0.456 (after the tree)
     - 27,487 after 20 rounds
     -
     -
     - 006_top_route
   * - 17
     - ``tex_top``
     - sign-off, whole, layout without signal wiring
     -
     -
     -
     -
     -
     -
     - 007_signoff
   * - 18
     - ``tex_top``
     - tree over the whole core, first global routing pass
     -
     -
     -
     - 17,434 (first pass)
     -
     -
     - 008_top_global_route
   * - 19
     - ``tex_top``
     - regional clock trees, 40 um centre channel
     - 0.000 (after the tree)
     -
     - +0.051 (after the tree)
     - 13,651 after 10 rounds
     -
     -
     - 008_top_global_route
   * - 20
     - ``tex_top``
     - 80 um centre channel, TopMetal1 at 36 um
     -
     -
     -
     - 5,934 after 10 rounds
     -
     -
     - 008_top_global_route
   * - 21
     - ``tex_top``
     - global routing, 28.8 um outer channels, clock regions balanced
     - 0.000 (after the tree)
     -
     - +0.050 (after the tree)
     - 424 after 10 rounds
     -
     -
     - 008_top_global_route
   * - 22
     - ``tex_top``
     - detailed routing of run 21, not ended at round 49
     -
     -
     -
     -
     - 1 (router, round 49)
     -
     - 008_top_global_route
   * - 23
     - ``tex_top``
     - detailed routing of run 21, capped at 30 rounds
     -
     -
     -
     - 424
     - 7 (router, round 30)
     -
     - 009_top_detailed_route
   * - 24
     - ``tex_top``
     - GDS, pass-through pins in the gap between the memories
     - -0.76
     - -4.78
     -
     - 118
     - 0 (router)
     -
     - 009_top_detailed_route
   * - 25
     - ``tex_top``
     - whole sign-off run on run 24
     - -2.865
     -
     - -0.049
     -
     - not ended (4 M4.d so far)
     -
     - 009_top_detailed_route
   * - 26
     - ``tex_top``
     - repair on the routed run 24, not kept
     - -2.809
     -
     - +0.027
     -
     - 0 (router)
     -
     - 009_top_detailed_route
   * - 27
     - ``tex_stripe``
     - edits on the routed partition, whole sign-off run
     - +0.384
     -
     - +0.006
     -
     - clean
     -
     - 009_top_detailed_route
   * - 28
     - ``tex_top``
     - whole sign-off run on run 24 with the edited partition
     - -2.048
     -
     - -0.021
     -
     - clean (main rules)
     -
     - 010_top_signoff_views
   * - 29
     - ``tex_top``
     - repair and antenna repair in global routing on run 24's tree
     -
     -
     -
     -
     -
     -
     - 010_top_signoff_views
   * - 30
     - ``tex_top``
     - placement to detailed routing with the Metal5 estimate and the balanced tree
     - -0.251 (global route)
     - -2.24 (global route)
     - +0.051 (global route)
     - 384
     - 15 (router)
     -
     - 010_top_signoff_views
   * - 31
     - ``tex_top``
     - global routing again without diodes on the links, detailed routing stopped
     - -0.237 (global route)
     - -2.15 (global route)
     - +0.051 (global route)
     - 4
     -
     -
     - 010_top_signoff_views
   * - 32
     - ``tex_top``
     - GDS, south region delayed as a whole
     - -0.775
     - -1.15
     - -0.185
     - 2
     - 0 (router)
     - 457,615
     - 010_top_signoff_views
   * - 33
     - ``tex_top``
     - whole sign-off run on run 32
     - -1.516
     - -4.475
     - -0.151
     -
     - clean (main rules)
     -
     - 010_top_signoff_views
   * - 34
     - ``tex_stripe``
     - placement to GDS, capture registers at the SRAM pins
     - +0.025 (flow); -0.165 recovery (sign-off)
     -
     - -0.036
     - 0
     - 0 (router)
     -
     - 011_closure_windowed_power
   * - 35
     - ``tex_stripe``
     - edit stage by query on run 34, three rounds
     - +0.182
     - 0
     - +0.030
     -
     - 0 (router)
     -
     - 011_closure_windowed_power
   * - 36
     - ``tex_stripe``
     - power and IR on run 27, windowed
     -
     -
     -
     -
     -
     -
     - 011_closure_windowed_power
   * - 37
     - ``tex_top``
     - global routing, 38.88 um channels, placed partition views
     -
     -
     -
     - 97
     -
     -
     - 011_closure_windowed_power
   * - 38
     - ``tex_top``
     - global routing, reset trees and regional clock roots
     - +0.082 (global route)
     - 0
     - +0.053
     - 64
     -
     -
     - 011_closure_windowed_power
   * - 39
     - ``tex_top``
     - global routing, scan_mode tree, south strip in thirds
     - -0.242 (global route)
     - -0.34
     - -0.015
     - 76
     -
     -
     - 011_closure_windowed_power
   * - 40
     - ``tex_stripe``
     - whole sign-off run on run 27, windowed power
     - +0.384
     - 0
     - +0.006
     -
     - clean
     -
     - 011_closure_windowed_power
   * - 41
     - ``tex_top``
     - GDS, run 27's views, config return registered, 16 um TopMetal2
     - -1.060 (sign-off)
     - -21.81
     - -0.094
     - 38
     - 0 (router)
     -
     - 011_closure_windowed_power
   * - 42
     - ``tex_top``
     - post-route repair of run 41
     - -1.045 (sign-off)
     - -19.37
     -
     -
     - 0 (router)
     -
     - 011_closure_windowed_power
   * - 43
     - ``tex_stripe``
     - whole sign-off run on run 35, SIGNOFF PASS
     - +0.182
     - 0
     - +0.030
     -
     - clean
     - 399,790
     - 011_closure_windowed_power
   * - 44
     - ``tex_top``
     - GDS on run 35's views
     - -0.945 (sign-off)
     - -1.911
     - -0.055
     - 46
     - 0 (router)
     -
     - 011_closure_windowed_power
   * - 45
     - ``tex_top``
     - post-route repair of run 44, stopped (DRT-0352)
     -
     -
     -
     -
     -
     -
     - 011_closure_windowed_power
   * - 46
     - ``tex_top``
     - whole sign-off run on run 44
     - -0.945
     - -1.911
     - -0.055
     -
     - clean (main rules)
     - 470,330
     - 011_closure_windowed_power
   * - 47
     - ``tex_top``
     - GDS, repair margins on slew, capacitance and hold, two antenna rounds
     - -0.805 (sign-off)
     - -1.245
     - -0.061
     - 39
     - 0 (router)
     -
     - 011_closure_windowed_power
   * - 48
     - ``tex_top``
     - whole sign-off run on run 47
     - -0.805
     - -1.245
     - -0.061
     -
     - clean (main rules)
     - 479,220
     - 011_closure_windowed_power
   * - 49
     - both
     - ``make signoff`` from a clean checkout of ``c5da5b9``
     - +0.182 / -0.805 (sign-off)
     -
     - +0.030 / -0.061
     -
     - clean / clean (main rules)
     -
     - 012_channel_straps_clock_regions
   * - 50
     - ``tex_top``
     - drop trial on run 48 with channel straps
     -
     -
     -
     -
     -
     -
     - 012_channel_straps_clock_regions
   * - 51
     - ``tex_top``
     - GDS, channel straps, regions balanced on a global route, 1.0 ns slew limit
     - 0.00 (flow)
     -
     -
     -
     - 2 (router)
     -
     - 012_channel_straps_clock_regions
   * - 52
     - ``tex_top``
     - whole sign-off run on run 51
     - -0.105
     -
     - -0.248
     -
     - M2.b 1, TV2.b 296 (main rules)
     - 500,613
     - 012_channel_straps_clock_regions
   * - 53
     - both
     - ``make signoff`` from a clean checkout of ``c5f6d5f``, stopped at the top's sign-off
     -
     -
     -
     -
     -
     -
     - 012_channel_straps_clock_regions
   * - 54
     - both
     - flat timing on run 52 with the partition of run 43
     - -0.105 (flat func), -0.985 (flat shift)
     -
     - -0.215
     -
     -
     -
     - 013_post_route_repair
   * - 55
     - ``tex_top``
     - five trials of the post-route repair stage on run 51
     - +0.112 (sign-off checks, trial 5)
     -
     - +0.037
     -
     - 0 antenna nets (trial 5)
     -
     - 013_post_route_repair
   * - 56
     - ``tex_top``
     - GDS, east margin strap kept off the ring side
     - +0.33 (flow)
     -
     - -0.39 (flow)
     -
     - 1 (router)
     - 500,564
     - 013_post_route_repair
   * - 57
     - ``tex_top``
     - post-route repair on run 56 (``flow/top/eco.tcl``)
     - +0.126 (stage, sign-off parasitics)
     -
     - +0.063 (stage)
     -
     - 0 (router)
     -
     - 013_post_route_repair
   * - 58
     - ``tex_top``
     - whole sign-off run on run 57: ``SIGNOFF PASS``
     - +0.123
     - 0
     - +0.049
     -
     - clean (main rules)
     - 501,030
     - 013_post_route_repair
   * - 59
     - both
     - flat timing on run 58 with the partition of run 43, scan shift, floorplan check
     - +0.120 (flat func), -0.948 (flat shift)
     -
     - +0.030
     -
     -
     -
     - 013_post_route_repair
   * - 60
     - both
     - ``signoff run --release``: ``SIGNOFF PASS`` at both levels
     - +0.123 (top), +0.182 (partition)
     -
     - +0.049, +0.030
     -
     - clean
     -
     - 013_post_route_repair
   * - 61
     - both
     - ``make signoff`` from a clean checkout of ``a4b12ec``: partition ``SIGNOFF PASS``, stopped in the top's placement
     - +0.182 (partition)
     -
     - +0.030
     -
     -
     -
     - 013_post_route_repair
   * - 62
     - both
     - ``make signoff`` from a clean checkout of ``e42932a``, stopped with the machine's session in the partition's detailed routing
     -
     -
     -
     -
     -
     -
     - 014_release
   * - 63
     - both
     - ``make signoff`` from a clean checkout of ``eb33791``: ``SIGNOFF PASS`` at both levels with runs 43 and 58's figures, top equal to run 57's; flat timing fails as in run 59
     - +0.123 (top), +0.182 (partition)
     -
     - +0.049, +0.030
     -
     - clean
     -
     - 014_release
   * - 64
     - ``tex_top``
     - repair stage trial, every region matched to the latest: one net unrouted, flat skew 1.000
     -
     -
     -
     -
     -
     -
     - 015_clock_balance_reset_bypass
   * - 65
     - ``tex_top``
     - trial with the reset bypass: flat skew 0.994, flat shift -0.194
     - +0.093 (flat func)
     -
     - -0.058 (flat, slow)
     -
     -
     -
     - 015_clock_balance_reset_bypass
   * - 66
     - ``tex_top``
     - trial, early regions raised to 0.4 ns before the latest partition: flat skew 0.630
     - -0.043 (flat func)
     -
     - +0.030
     -
     -
     -
     - 015_clock_balance_reset_bypass
   * - 67
     - ``tex_top``
     - trial, 0.47 ns: flat skew 0.656
     - -0.017 (flat func)
     -
     - +0.030
     -
     -
     -
     - 015_clock_balance_reset_bypass
   * - 68
     - ``tex_top``
     - trial with changed nets estimated before repair: flat skew 0.656
     - -0.073 (flat func, ``trc_ready``)
     -
     - +0.030
     -
     -
     -
     - 015_clock_balance_reset_bypass
   * - 69
     - ``tex_top``
     - repair stage as committed: partitions to their common mean, regions within -0.47 and +0.07 ns of it
     - +0.171 (stage's estimate)
     -
     - +0.052 (stage's estimate)
     -
     -
     -
     - 015_clock_balance_reset_bypass
   * - 70
     - ``tex_top``
     - whole sign-off on run 69: ``SIGNOFF PASS``, 31 passed
     - +0.111
     -
     - +0.050
     -
     - clean
     -
     - 015_clock_balance_reset_bypass
   * - 71
     - both
     - flat timing on run 69 with the partition of run 43 (skew 0.656, shift -0.184), scan shift of every chain
     - +0.040 (flat func), -0.184 (flat shift)
     -
     - +0.030
     -
     -
     -
     - 015_clock_balance_reset_bypass
   * - 72
     - ``tex_stripe``
     - probe: placement with the top's reset tree script, not kept; bypassed reset 3.93 ns from the pin against 3.89
     -
     -
     -
     -
     -
     -
     - 015_clock_balance_reset_bypass
   * - 73
     - ``tex_stripe``
     - probe: placement with a shallower reset tree of ``sg13g2_buf_16``, not kept; bypassed reset 1.86 ns from the pin against 3.89
     - +0.244 (global placement)
     -
     -
     -
     -
     -
     - 015_clock_balance_reset_bypass
   * - 74
     - ``tex_stripe``
     - ``make signoff`` from a clean checkout of ``872a44f``: global routing stopped on ODB-0373, antenna repair on a held reset tree net
     - +0.244 (global placement)
     -
     -
     -
     -
     -
     - 016_partition_reset_tree
   * - 75
     - ``tex_stripe``
     - ``make signoff`` from a clean checkout of ``764d4b1``: repair stage put 86 delay cells at SRAM inputs after leaf buffers on the SRAM clock pins, and its detailed routing held 60 violations; stopped
     -
     -
     -
     -
     -
     -
     - 016_partition_reset_tree
   * - 76
     - ``tex_stripe``
     - run 75's folder on ``abc04c8``, from the clock tree: SRAM clock buffers fed 0.2 ns early, global routing stopped on GRT-0232 after hold repair at the row buffer
     -
     -
     - -0.333 (row buffer, before repair)
     -
     -
     -
     - 016_partition_reset_tree
   * - 77
     - ``tex_stripe``
     - run 75's folder on ``49799a7``, from the clock tree: routed, sign-off fails on the SRAM clock buffers' net names and on 3 slew and 1 capacitance pins
     - +0.033
     -
     - +0.012
     -
     - clean
     - 408,040
     - 016_partition_reset_tree
   * - 78
     - ``tex_stripe``
     - run 77's folder on ``e9e8b91`` while run 77's ``make`` still ran: void
     -
     -
     -
     -
     -
     -
     - 016_partition_reset_tree
   * - 79
     - ``tex_stripe``
     - probe on run 77's layout: general repair in the repair stage, not kept; 9 SRAM input pins over the slew limit
     -
     -
     -
     -
     -
     -
     - 016_partition_reset_tree
   * - 80
     - ``tex_stripe``
     - probe on run 77's layout: extraction in the repair stage, not kept; stopped on DRT-1010
     -
     -
     -
     -
     -
     -
     - 016_partition_reset_tree
   * - 81
     - ``tex_stripe``
     - probe on run 77's layout: ``weak_nets.tcl`` buffers 4 nets; electrical and slack checks pass
     - +0.031
     -
     - +0.013
     -
     -
     -
     - 016_partition_reset_tree
   * - 82
     - ``tex_stripe``
     - ``make signoff`` from a clean checkout of ``5e781be``: sign-off fails on one antenna net of the buffered long nets, ratio 201.22; stopped
     -
     -
     -
     -
     -
     -
     - 016_partition_reset_tree
   * - 83
     - ``tex_stripe``
     - run 82's folder on ``38db8e6``, from the repair stage: antenna repair at a 10% margin, same net fails; every other check that ended passes; stopped
     -
     -
     -
     -
     -
     -
     - 016_partition_reset_tree
   * - 84
     - ``tex_stripe``
     - run 82's folder on ``81e2992``, from the repair stage: diodes beside the buffered nets' loads; every check passes but the record, whose figures moved
     - +0.032
     -
     - +0.012
     -
     - clean
     - 408,198
     - 016_partition_reset_tree
   * - 85
     - ``tex_stripe``
     - ``signoff run --record`` on run 84's layout: ``SIGNOFF PASS``, 29 checks, figures renewed in ``runs/signoff.csv``
     - +0.032
     -
     - +0.012
     -
     - clean
     - 408,198
     - 016_partition_reset_tree
   * - 86
     - ``tex_top``
     - run 84's folder on ``027ce13``, resumed at detailed routing: 2,733 violations after eight rounds, stopped
     -
     -
     -
     - 194
     - 2,733
     -
     - 017_top_fence_inputs
   * - 87
     - both
     - ``make signoff`` in a clean clone of ``027ce13``: partition ``SIGNOFF PASS``, 30 checks; top stopped in detailed routing
     - +0.032 (partition)
     -
     - +0.012 (partition)
     - 194 (top)
     -
     -
     - 017_top_fence_inputs
   * - 88
     - ``tex_top``
     - run 86's folder with ``501a3c4``'s flow from detailed placement: input cells in the pass-through's fence, routed; flow's final report
     - +0.256
     -
     - -0.373
     - 0
     - 0
     - 499,593
     - 017_top_fence_inputs
   * - 89
     - both
     - ``make signoff`` in a clean clone of ``501a3c4``: partition ``SIGNOFF PASS``, 30 checks; top fails the record check alone, 30 checks; flat skew 0.761 ns
     - +0.184 (top), +0.032 (partition)
     -
     - +0.055 (top), +0.012 (partition)
     - 0 (top)
     - clean
     - 500,373 (top)
     - 017_top_fence_inputs
   * - 90
     - ``tex_top``
     - ``signoff run --record`` on run 89's layout: ``SIGNOFF PASS``, 30 checks, figures renewed in ``runs/signoff.csv``
     - +0.184
     -
     - +0.055
     -
     - clean
     - 500,373
     - 017_top_fence_inputs
   * - 91
     - ``tex_top``
     - probe on a copy of run 89's folder from the repair stage: a partition steps back one balance buffer; flat skew 0.743 ns, not kept
     -
     -
     -
     -
     -
     -
     - 017_top_fence_inputs
   * - 92
     - ``tex_top``
     - probe on a copy of run 89's folder from the repair stage, ``701d7c2``: balance buffers before ``u_stripe_1`` resized; flat skew 0.656 ns, flat timing met
     -
     -
     -
     -
     -
     -
     - 017_top_fence_inputs
   * - 93
     - ``tex_top``
     - ``signoff run --record`` on run 92's layout: ``SIGNOFF PASS``, 30 checks, figures renewed; scan shift, four-state, edge bank and flat timing pass
     - +0.184
     -
     - +0.055
     -
     - clean
     - 500,361
     - 017_top_fence_inputs
   * - 94
     - both
     - ``make signoff`` on a clean clone of ``f403126``: stopped with the session in the partition's floorplan, no result
     -
     -
     -
     -
     -
     -
     - 018_make_signoff_release
   * - 95
     - both
     - ``make signoff`` on a clean clone of ``75ca299``: ``SIGNOFF PASS`` at both levels (30 and 31 checks), own checks pass, hand-off views written; databases equal to runs 89 and 92
     - +0.184 (top), +0.032 (partition)
     -
     - +0.055, +0.012
     -
     - clean
     - 500,361
     - 018_make_signoff_release
   * - 96
     - both
     - ``signoff run --release`` on run 92's folder at ``75ca299``: ``SIGNOFF PASS`` at both levels
     - +0.184 (top), +0.032 (partition)
     -
     - +0.055, +0.012
     -
     - clean
     -
     - 018_make_signoff_release
   * - 97
     - both
     - ``scripts/strict_antenna.py`` on run 95's GDS: 4 gates marked in the partition, 20 in the top with the partitions
     -
     -
     -
     -
     - 20 gates over a ratio of 200
     -
     - 018_make_signoff_release
   * - 98
     - ``tex_stripe``
     - probe on a copy of run 95's partition: a diode beside each input port's loads in the repair stage, not committed; ``SIGNOFF PASS``, strict deck marks 4 gates in the partition and 8 in the top (estimate)
     - +0.024
     -
     - +0.012
     -
     - clean
     - 409,410
     - 018_make_signoff_release
   * - 99
     - ``tex_top``
     - repair stage of ``87b75b7`` on a copy of run 95's folder: ``6_1_fill.odb`` equal byte for byte to run 95's
     -
     -
     -
     -
     -
     -
     - 018_make_signoff_release
   * - 100
     - ``tex_stripe``
     - flow to detailed routing with a diode beside each input port's load: 86 of 220 diodes join their load only on Metal4 or Metal5; stopped
     -
     -
     -
     -
     -
     -
     - 020_antenna_closure
   * - 101
     - ``tex_top``
     - global routing of run 95's tree database with the tie cells and port diodes: 62 tie cells, farthest 122 um from its pin
     -
     -
     -
     - 0
     -
     -
     - 020_antenna_closure
   * - 102
     - ``tex_top``
     - placement to global routing of run 95's floorplan with the pin diodes: 249 diodes, at most 36.4 um from their pins
     - +0.19
     -
     -
     - 0
     -
     -
     - 020_antenna_closure
   * - 103
     - ``tex_stripe``
     - ``make signoff`` from a clean clone of ``0a0d981``, stopped after the partition's sign-off: scan input of ``u_intake.ring[161]`` 2.6 ps short of hold
     - +0.280
     - 0
     - -0.003
     -
     -
     - 409,680
     - 020_antenna_closure
   * - 104
     - ``tex_stripe``
     - ``make signoff`` from a clean clone of ``d1cdd5e`` with ``--record``: ``SIGNOFF PASS``, 29 checks; release bars pass (30); stricter deck 0 gates
     - +0.285
     - 0
     - +0.034
     -
     - clean
     - 409,791
     - 020_antenna_closure
   * - 104
     - ``tex_top``
     - the same folder at ``26f3ff4``, top from global routing and repair stage again: ``SIGNOFF FAIL``, slack only; flat skew 0.682 ns; stricter deck 0 gates
     - -0.097
     - -0.097
     - +0.038
     -
     - clean
     - 499,620
     - 020_antenna_closure
   * - 105
     - both
     - restructured Tcl, each changed stage on a copy of run 95: products equal
     -
     -
     -
     -
     -
     -
     - 021_repair_stage_and_probes
   * - 106
     - ``tex_top``
     - repair stage with the reconnected balance nets estimated, on run 95's route: estimate within 0.012 ns, flat clk skew 0.645 ns
     -
     -
     -
     -
     -
     -
     - 021_repair_stage_and_probes
   * - 107
     - ``tex_top``
     - probe, a fence for the pixel registers, macro placement to global routing
     - +0.110
     -
     - +0.101
     - 7
     -
     -
     - 021_repair_stage_and_probes
   * - 108
     - ``tex_top``
     - antenna values written into run 95's abstract: 490 signal pins match the routed DEF; six planted errors reported
     -
     -
     -
     -
     -
     -
     - 020_antenna_closure
   * - 109
     - ``tex_top``
     - current density at 1.25 times the power virus on run 95's sign-off folder: worst 41.9% of the limit
     -
     -
     -
     -
     -
     -
     - 021_repair_stage_and_probes
   * - 110
     - ``tex_top``
     - ``signoff run --only lock,design,bench`` on the new bench: 17 of 17 items passed
     -
     -
     -
     -
     -
     -
     - 019_mutant_survivors
   * - 111
     - ``tex_stripe``
     - the same: 14 of 14 items passed
     -
     -
     -
     -
     -
     -
     - 019_mutant_survivors
   * - 112
     - ``tex_top``
     - mutants on the new bench: 26 of 30 and 18 of 20 caught (run 95: 26 and 16), same draw
     -
     -
     -
     -
     -
     -
     - 019_mutant_survivors
   * - 113
     - ``tex_stripe``
     - mutants on the new bench: 26 of 30 and 16 of 20 caught, same draw as run 95
     -
     -
     -
     -
     -
     -
     - 019_mutant_survivors
   * - 114
     - both
     - ``tests/bench.sh``, ``lanes.sh``, ``four_state.sh``, ``scan_shift.py`` pass; hand-made top mutants 98 and 104 and intake queue entry 2 caught, 16 and 19 not
     -
     -
     -
     -
     -
     -
     - 019_mutant_survivors
   * - 115
     - ``tex_stripe``
     - coverage and gate simulation with the new bench on run 95's netlists: 97.8% lines, 94.6% branches, 22 of 22
     -
     -
     -
     -
     -
     -
     - 019_mutant_survivors
   * - 116
     - ``tex_top``
     - the same: 100% lines and branches, 24 of 24
     -
     -
     -
     -
     -
     -
     - 019_mutant_survivors
   * - 117
     - ``tex_top``
     - the trace merge path of run 104 on its final database: -0.097 ns on sign-off's SPEF, +0.312 ns on the flow's extraction, -0.097 ns on that extraction at 1.12 pF
     - -0.097
     -
     -
     -
     -
     -
     - 022_corner_capacitance
   * - 118
     - ``tex_top``
     - ``9010bed``, the top from synthesis on run 104's partition with corner capacitance: slack met but for the two pending rows; flat clk skew 0.719 ns
     - +0.265
     - 0
     - +0.085
     -
     -
     - 506,670
     - 022_corner_capacitance
   * - 119
     - ``tex_top``
     - repair stage at ``c188611`` on run 118's route, partitions balanced to 0.02 ns: flat timing passes, clk skew 0.655 ns
     - +0.265
     - 0
     - +0.085
     -
     -
     - 506,682
     - 022_corner_capacitance
   * - 120
     - ``tex_stripe``
     - ``make signoff`` from a clean clone of ``d81b71e`` with ``--record``: ``SIGNOFF PASS``, 28 checks; equal to run 104
     - +0.285
     - 0
     - +0.034
     -
     - clean
     - 409,791
     - 022_corner_capacitance
   * - 120
     - ``tex_top``
     - the same run: ``SIGNOFF PASS``, 30 checks; every own check passes, flat clk skew 0.655 ns, stricter deck 0 gates; equal to run 119
     - +0.265
     - 0
     - +0.085
     -
     - clean
     - 506,682
     - 022_corner_capacitance
   * - 121
     - both
     - ``signoff run --release`` on run 120's databases: partition 30 passed, top 31 passed
     - +0.285, +0.265
     - 0
     - +0.034, +0.085
     -
     - clean
     -
     - 022_corner_capacitance
   * - 122
     - both
     - run 120's folder at ``3cbe127``, ``make signoff`` without ``--record``: nothing rebuilt, partition 30 and top 31 passed, every own check passes
     - +0.285, +0.265
     - 0
     - +0.034, +0.085
     -
     - clean
     -
     - 022_corner_capacitance
   * - 123
     - ``tex_stripe``
     - flow and repair at ``97d6f1b`` from a clean clone, then sign-off of that database in a folder of its own: every check but mutants (25 of 30) and record passes
     - +0.004
     - 0
     - +0.040
     -
     - clean
     - 407,355
     - 023_rtl_mends
   * - 123
     - ``tex_top``
     - the same run's top: routed, repair stage stopped on the BIST report's stale exception (RSZ-0074)
     - -4.982 (repair stage)
     -
     -
     -
     -
     -
     - 023_rtl_mends
   * - 124
     - bench
     - frame time on the bench at ``5679744``: 1,024 x K + 487 cycles back to back at 8 lanes, 1,366 x K + 476 at 6
     -
     -
     -
     -
     -
     -
     - 023_rtl_mends
   * - 125
     - ``tex_top``
     - run 123's folder at ``01a2c0a``: top from placement to repair stage, partition not rebuilt
     - +0.207
     - 0
     - +0.057
     -
     -
     -
     - 023_rtl_mends
   * - 126
     - both
     - ``make signoff`` with ``--record`` in that folder: no flow stage, partition 29 and top 30 passed, every own check but the top's stricter antenna deck (2 gates at 200.1 and 202.1)
     - +0.004, +0.207
     - 0
     - +0.040, +0.057
     -
     - clean
     - 407,355; 503,683
     - 023_rtl_mends
   * - 127
     - ``tex_top``
     - repair stage at ``d24ed74`` with the two gates named: stopped with EST-0104 at ``insert_buffer``
     -
     -
     -
     -
     -
     -
     - 023_rtl_mends
   * - 128
     - ``tex_top``
     - the same with the two gates mended first (``5b61c9a``): stopped with EST-0104 again
     -
     -
     -
     -
     -
     -
     - 023_rtl_mends
   * - 129
     - both
     - repair stage at ``babca67`` (buffer made in odb), then ``make signoff``: partition 29 passed; top failed every netlist check on a wire and instance of one name
     - +0.004
     - 0
     - +0.040
     -
     - clean
     -
     - 023_rtl_mends
   * - 130
     - ``tex_top``
     - repair stage at ``d2e4663``, then ``make signoff-top checks handoff`` with ``--record``: ``SIGNOFF PASS``, 30 checks; every own check passes, flat clk skew 0.697 ns, stricter deck 0 gates at both levels
     - +0.216
     - 0
     - +0.057
     -
     - clean
     - 503,696
     - 023_rtl_mends
   * - 131
     - ``tex_stripe``
     - synthesis to repair stage at ``2513e84``, release 1.3's partition sources and flow; a sign-off outside the record gave run 129's figures
     - +0.004
     - 0
     - +0.040
     -
     - clean
     - 407,355
     - 024_ring_spacing
   * - 132
     - ``tex_top``
     - ring of 11 um wires 5 um apart, 2 um off the core (``656f675``): stopped in the grid step, the channel straps' TopVia2 array not found
     -
     -
     -
     -
     -
     -
     - 024_ring_spacing
   * - 133
     - ``tex_top``
     - ring of 10.5 um wires 5 um apart, 3 um off the core (``60cd51a``): synthesis to repair stage
     - +0.219
     - 0
     - +0.057
     - 2
     - 0
     - 503,696
     - 024_ring_spacing
   * - 134
     - both
     - ``make signoff`` with ``--record`` at ``536b16c``: ``SIGNOFF PASS``, 29 and 30 checks; every own check passes, wide-line spacing 0 places at both levels
     - +0.216
     - 0
     - +0.057
     -
     - clean
     - 503,696
     - 024_ring_spacing
