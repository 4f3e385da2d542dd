Clock balance and reset bypass in the repair stage
==================================================

This record covers runs 64 to 73. They take the two own checks that still missed after run 59,
the flat ``clk`` skew (0.929 ns against 0.7 ns) and flat timing of the shift mode (``rst_n``
-0.948 ns), into the top's post-route repair stage ``flow/top/eco.tcl``. Every trial ran that
stage on the route of run 56 with sign-off's extraction of it, as ``make top-eco`` does, on 6 to
8 threads, and was judged by sign-off's extraction of its result and ``scripts/flat_timing.sh``
with the partition of run 43. The flat skew now passes (0.656 ns, run 71), the shift-mode miss is
down to -0.184 ns, and its rest lies inside the partition. These changes came after the release
run 63 (runs/014) and are not part of release 1.0.

Causes
------

The tree stage matches the regions' mean arrivals on a global route (``flow/top/post_cts.tcl``).
On sign-off's extraction of run 56 the regions no longer matched. The mean arrivals at the slow
corner, with each partition's taken at its clock pin plus the midpoint of its view's clock tree
paths (1.706 ns), were::

   north_west 3.461  north_east 3.203  column 2.947  south_centre 3.124  south_west 2.777
   south_east 3.129  u_stripe_3 3.158  u_stripe_2 3.336  u_stripe_1 3.485  u_stripe_0 3.500

The south-west region, which holds part of the trace merge, came 0.72 ns before the latest
partition, and the partitions' clock pins arrived 0.34 ns apart. Inside a partition the sinks
spread over 0.587 ns, from its SRAMs 0.49 ns before the mean that its view gives to its latest
registers 0.09 ns after it. So the top's regions must sit within that spread once the
partitions are matched.

In shift mode each partition's reset synchronizer passes the clk reset through, so ``rst_n``
crosses two bypass multiplexers. The reset tree of ``flow/top/reset_tree.tcl`` treats the
second multiplexer's input like any other of its 3,719 loads, so it sat at the full depth of
the tree: seven buffers and 1.9 ns from ``u_resets.u_clk_reset``, 2.5 mm away for ``u_stripe_3``.
Inside the partition the same path runs through the bypass multiplexer and a chain of five
``sg13g2_buf_1`` cells built by the partition's placement repair, 3.8 ns in all.

Changes
-------

``flow/top/eco.tcl`` now, before its repairs,

#. measures each region's mean arrival on sign-off's extraction and brings the partitions to
   within 0.07 ns of their common mean, and every other region to between 0.47 ns before that
   mean and 0.07 ns after it, adding a balance buffer in front of a root or taking one away, one
   a round (``clock_balance.tcl`` gives the measure and the buffer);
#. gives each reset tree load that is a gate input more than three buffers deep a repeater chain
   of its own from the tree's source, a ``sg13g2_buf_8`` at the source and a ``sg13g2_buf_16``
   every 500 um, where that takes fewer buffers (the four partition synchronizers' bypass
   inputs);
#. starts the incremental global route before any edit, since a balance buffer's net made
   before it was left unrouted (run 64);
#. estimates every net from placement and reads sign-off's extraction over it again before
   timing repair, after the edits made in odb, so that nets changed by repair are no longer
   timed as bare pins (run 67).

``make top-eco`` now also follows ``flow/top/clock_balance.tcl``.

Trials
------

Run 64 matched every region to the latest mean with the tree stage's own procedure, 27 buffers
beside the roots. Sign-off's parasitics check failed on one net, ``clock_balance_109``, which had
no route. It was made before the incremental route started, and that route did not take it
up. With that net unextracted, flat timing read a skew of 1.000 ns. The south-centre and
trace FIFO regions came out 0.3 ns late, since their new buffers stood in the full rows at the
mouth of the centre channel, and their wires detoured: ``clock_balance_83`` drove 0.103 pF,
where it had driven 0.021 pF to the same root before.

Run 65 added the reset bypass and started the incremental route first. Every net was extracted,
but the detours remained (skew 0.994 ns). The shift-mode miss went from -0.948 ns on 4,404
endpoints to -0.194 ns on 175.

Runs 66 and 67 raised only the regions that were early against the partitions' spread, to 0.4
and then 0.47 ns before the latest partition, with nine and seven buffers and none in the centre
channel. The flat skew passed (0.630 and 0.656 ns), but the trace merge path from
``u_trace_merge.turn[0]`` in the south-west region to ``write_data[27]`` in the south-centre
region lost the 0.35 ns that the early south-west region had given it, and missed by 0.043 and
0.017 ns. The stage had repaired it to +0.18 ns on its own figures, because the resized cells'
nets lost sign-off's parasitics and were timed without wires (EST-0027).

Run 68 estimated those nets from placement first. The stage's figures then matched sign-off's
extraction on the trace merge, but flat timing missed by 0.073 ns from ``trc_ready``: its budget
counts from the mean register arrival, and raising two partitions moved that mean 0.14 ns later
across the hierarchy than at the top alone. Run 69 therefore took the partitions to their common
mean rather than the latest one, which took a balance buffer away from ``u_stripe_0``,
``u_stripe_1`` and the north-west region, and added two to ``u_stripe_3`` and the south-west
region::

   clk balance round 0: north_west -1 south_west 1 u_stripe_3 1 u_stripe_1 -1 u_stripe_0 -1
   clk balance round 1: south_west 1 u_stripe_3 1

Results
-------

Run 69 ran ``flow/top/eco.tcl`` as committed, but for its comments and one line split in two,
on 6 threads. Flat timing on
sign-off's extraction of it (run 71)::

   mode   corner parasitics setup_wns   setup_tns   ends  hold_wns    hold_tns   ends warn  result
   func   slow  extracted      0.040       0.000      0     0.082       0.000      0    0  PASS
   func   fast  extracted      2.459       0.000      0     0.030       0.000      0    0  PASS
   shift  slow  extracted     -0.184     -10.956    160     0.082       0.000      0    0  FAIL
   shift  fast  extracted      3.226       0.000      0     0.030       0.000      0    0  PASS
   mbist  slow  extracted      0.040       0.000      0     0.082       0.000      0    0  PASS
   mbist  fast  extracted      2.459       0.000      0     0.030       0.000      0    0  PASS

   corner parasitics  flops srams      min      max     mean     skew flop_skew insertion  result
   slow  extracted   15507    48    2.870    3.525    3.201    0.656    0.600     3.525  PASS
   fast  extracted   15507    48    1.262    1.638    1.439    0.377    0.377     1.638  PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 59 (on run 58)
     - Run 71 (on run 69)
   * - ``clk`` skew, slow
     - 0.929 ns
     - 0.656 ns (limit 0.7)
   * - ``clk`` insertion, slow
     - 3.621 ns
     - 3.525 ns (limit 5.1)
   * - ``clk`` skew, fast
     - 0.385 ns
     - 0.377 ns
   * - partition clock pins, slow
     - 1.479 to 1.821 ns
     - 1.657 to 1.725 ns
   * - top's own registers, slow
     - 0.814 ns apart
     - 0.517 ns apart
   * - flat setup, func, slow
     - +0.120 ns
     - +0.040 ns
   * - flat setup, shift, slow
     - -0.948 ns, 4,404 endpoints
     - -0.184 ns, 160 endpoints
   * - flat hold, slow and fast
     - +0.082 and +0.030 ns
     - +0.082 and +0.030 ns

The whole sign-off run on run 69 (run 70, 6 threads, 21 minutes) ends ``SIGNOFF PASS`` with
31 checks passed, its record check among them, which compares run 58's recorded figures::

   SIGNOFF PASS tex_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup is +0.111 ns against +0.123 ns in run 58, hold +0.050 ns against +0.049 ns, the power
256.07 mW as before, the drop 0.856% on VSS and 0.848% on VDD, the typical clock slew 97 ps,
and the port skew of ``clk`` at the slow corner 0.250 ns against the top's mean register arrival
of 3.134 ns. DRC, LVS, the router's checks and antennas are clean. The scan shift simulation of
the repaired netlist with the partition of run 43 passes every chain (8 chains, 15,605
flip-flops, 3,184 cycles, run 71).

The worst shift-mode path now reaches the partition's ``rst_n`` pin at 2.841 ns, against 3.605
ns before, and spends 3.8 ns inside ``u_stripe_3``::

     6  161.825    0.519    0.419    1.141 ^ u_resets.u_clk_reset/_7_/Y (sg13g2_nand2_2)
     1  108.907    0.122    0.325    1.466 ^ reset_tree_bypass_0_0/X (sg13g2_buf_8)
     2   73.163    0.139    0.285    2.841 ^ reset_tree_7_0_0/X (sg13g2_buf_4)
     1   23.576    0.065    0.227    3.069 ^ u_stripe_3/input643/X (sg13g2_buf_4)
     7   45.252    0.294    0.422    6.874 ^ u_stripe_3/place6220/X (sg13g2_buf_1)

Not checked or not met
----------------------

- Flat shift-mode timing still misses by 0.184 ns. The rest of the path lies in the partition's
  reset distribution. Run 72 placed the partition with the top's reset tree script applied
  unchanged, as a probe that was not kept: at the placement's estimates the bypassed reset took
  3.93 ns from the pin to the last register, against 3.89 ns without it, since the tree built
  six levels of buffers for 2,429 loads and the pin's own ``sg13g2_buf_1`` then drove 114 fF.
  Run 73, a second probe that was not kept either, changed that script for the partition: a
  reach of 600 um with ``sg13g2_buf_16`` above the leaves, the bypass multiplexer's input taken
  from the source net instead of a leaf, the pin's buffer widened to ``sg13g2_buf_16`` and a
  ``sg13g2_buf_16`` after the multiplexer. The same path then took 1.86 ns at the placement's
  estimates, and setup at global placement read +0.244 ns, as without it::

     2    0.127    0.053    0.136   24.168 ^ input643/X (sg13g2_buf_16)
     1    0.017    0.122    0.232   24.400 ^ _30789_/X (sg13g2_mux2_1)
     1    0.084    0.050    0.164   24.564 ^ reset_tree_0_root/X (sg13g2_buf_16)
     5    0.096    0.167    0.283   25.857 ^ reset_tree_0_0_317/X (sg13g2_buf_4)

  Put into the partition's flow, it would rebuild both levels, about four hours on this machine,
  and it was not made.
- No layout picture of run 69 is committed. Its layout differs from run 58's
  (``runs/tex_top_routed_run58.png``) only by the repair stage's cells and wires, which a picture
  of the whole die does not show.
- ``flow/top/eco.tcl`` keeps its own ``is_buffer`` and ``is_diode``, as ``flow/stripe/eco.tcl``
  does, and its ``net_driver`` repeats ``driver_of`` of ``flow/top/reset_tree.tcl``. The
  band loop and ``remove_before`` belong beside ``balance_regions`` and ``delay_before`` in
  ``flow/top/clock_balance.tcl``. Moving them there, or into a file shared with the partition,
  changes the inputs of the tree stage or of the partition's edits, so ``make`` would rebuild
  the top from its tree or both levels; they were left until the next such rebuild.
- ``make signoff`` has not run from a clean checkout with these changes, so they are not in
  release 1.0, and the hand-off views are not built from run 69.
- The flat check counts port budgets from the mean register arrival across the hierarchy, and
  the top's sign-off from the top's own registers. On run 69 all registers average 3.201 ns and
  the top's own 3.134 ns; the interface notes give the top's.
- The stage's own figures after routing come from the flow's extraction, which read the trace
  merge 0.2 to 0.3 ns better than sign-off's extraction on runs 66 to 68. Its second round
  therefore repairs hold only.
