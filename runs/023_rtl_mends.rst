Four RTL defects of release 1.2
===============================

Four defects of release 1.2's RTL broke rules of Koyukuk-TEX Interface and Integration. Commit
``97d6f1b`` mends each at its cause, one bench test per defect fails on the RTL before the mend
and passes after it, and runs 123 to 130 lay out and sign off the mended block from the partition's
synthesis on. This record gives each cause, its mend and its test, then the runs.

Well 127's map word
-------------------

A pass reads the region map once a segment, up to four segments ahead of the lanes, and well 127
has two segments: its column-255 part at the start of the pass and its columns 0 and 1 at the
end. Both read tile column 3's word, so a MAP write answered between the two reads gave the well
window column 2 from the old block and columns 0 and 1 from the new. The lane control now keeps
the block read for segment 1 in ``well_block`` and uses it for segment 130, whose own read is
dropped from the queue.

The test ``map_write`` loads tile row 0 of stripes 0 and 1 with word 3 on own block 1, runs a
frame of three well rows with pixels 0 to 3 and rewrites word 3 to block 2 once well 40 of row 1
has left; every well of row 1 must equal the reference of the old or of the new word. Before the
mend, at 8 and at 6 lanes::

   BENCH FAIL map_write: frame 0 well row 1 column 127 stripe 0: (-2272 -10924 585 9867),
     old map word gives (4972 2633 4308 3609), new map word gives (-4066 -4384 11178 4632)
   BENCH FAIL map_write: frame 0 well row 1 column 127 stripe 1: (271 1522 -3080 1046), ...

Reads cut by rst_n
------------------

``rst_n`` cleared the configuration bus's acknowledge, response data and error at once, while
the bridge still saw the acknowledge for two ``hclk`` edges through its synchronizer. A read
that the clk side had performed was then answered OKAY with zero, and a refused write cut in the
same cycle OKAY. runs/019 states that an access cut by ``rst_n`` ends with ERROR; that was false
in this window. The response data and error now have no reset: they are written on the edge that
raises the acknowledge and read only while the acknowledge can be seen.

The test ``reset_cut`` cuts a read of ID with a 100 ns ``rst_n`` pulse at every ns from 0 to 330
ns after the address phase, and then a write to ID. After the mend 80 of the 331 reads end with
ERROR and 251 with OKAY and ``54455801``, and every write with ERROR. Before it, 20 reads, at 80
to 99 ns, ended OKAY with ``00000000``, and the writes at the same offsets OKAY.

Resets against data that another side samples
---------------------------------------------

``hresetn`` cleared the bridge's request fields at once, while the clk side could still take
them at two clk edges through its synchronizers, and ``rst_n`` cleared the partition's
configuration request and access registers, which drive the coefficient and map SRAMs' enables,
address and data, inside the setup and hold window of a write. With a reset tree's skew either
could write a partly cleared word to another address. The request fields, the partition's
request fields and its memory access registers now have no reset; under ``rst_n`` the access ends
at the next clk edge because ``valid_q`` is cleared.

A zero-delay simulation clears every register of a reset at once and shows neither case at the
ports, and the sign-off bench may not look inside the block. The test ``reset_hold`` therefore
sweeps ``hresetn`` alone in eighths of a clk cycle across COEF, MAP and OUT_SHIFT writes and
``rst_n`` in sixths across COEF and MAP writes, and checks at the ports that the cut word reads
old or new and nothing else changed. Two monitors in ``tests/bench_monitors.sv``, bound by
``tests/bench.sh`` and so run by the landing checks, check the cause: the configuration bus must
take the fields present when the request rose, and a pending write's enable, address and data may
change only at a clock edge. Before the mend, in the run ``reset_min,reset_hold``::

   BENCH FAIL monitors: the configuration bus took request fields other than those at the rise
     of the request 52 times
   BENCH FAIL monitors: a pending write's enable, address or data changed between clock edges
     34 times

After it both pass, with 52 requests taken while ``hresetn`` was low and 13 falls of ``rst_n``
with a write at the pins.

MBIST_STATUS
------------

The TAP loaded its copy of the report only at a ``tck`` edge at which the synchronized done was
already 1 and captured the old copy at that edge, so the first capture that read done held report
0. ``rst_n`` also cleared the report at once while done stayed visible for two ``tck`` edges, and
busy and done crossed as independent bits. The BIST controller now keeps the report, without a
reset, until the next run finishes; the TAP takes busy and done only when two successive
synchronized samples agree, and captures the report directly while the accepted done is 1.

The test ``bist_status`` runs with every memory failing and places one capture per BIST run at
eighths of a ``tck`` cycle from 1.56 to 5.56 cycles after done rises, and in 21 of the runs
asserts ``rst_n`` 0.56 to 3.06 cycles before a capture. Before the mend it failed 16 times, at
every eighth from 2.06 to 2.94 cycles after done rose and from 1.06 to 1.94 after ``rst_n``
fell::

   BENCH FAIL bist_status: MBIST_STATUS 00002 captured 2.0625 tck cycles after done rose,
     expected busy with report 0 or done with report 3ffff
   BENCH FAIL bist_status: MBIST_STATUS 00002 captured 1.0625 tck cycles after rst_n fell,
     expected done with report 3ffff or idle with report 0

Captures at the start of a run cannot reach the fall of done at 50 ns of ``tck``, since the
instruction must change after the MBIST_START update, and busy and done never arrive one edge
apart in a zero-delay simulation. The test checks every capture from 14 cycles after the start,
and that part of the mend is otherwise taken on the RTL alone.

Bench runs and mutants
----------------------

Sign-off's bench allows twelve runs, and the bench had twelve, so ``+test`` now takes a list:
``map_write`` runs with ``config``, ``reset_cut`` with ``reset_ahb``, ``reset_hold`` with
``reset_min`` and ``bist_status`` with ``bist_fault``.

With the mended RTL the partition's mutant draw changed. ``well_block is never reset`` took the
place of a caught mutant and survives, since the block is loaded at segment 1 of every pass
before segment 130 uses it and no input reaches its reset value; the prover did not decide it.
The top's bench then caught 25 of the 30 drawn mutants, one short of the bar. The partition's
other survivors sit where the top's bench cannot look: its ``cfg_rdata`` is used by the top only
after a read has loaded it again, the ``function_enable`` gate of a configuration access acts
only when an access meets ``bist_enable``, which the top never allows, and the edge bank's holding
queue fills only when a link beat meets a lane deposit. ``tests/stripe_tb.sv`` drives the
partition at its own ports and is an extra bench of its sign-off: with it the check catches 28 of
30 and 19 of 20 in control logic. Sign-off does not count an extra bench at a release, so the
release bars still see 25 of 30.

Frame time (run 124)
--------------------

Run 124 timed frames on the bench at ``5679744`` with a probe that is not kept: it noted the
cycle of the first accepted beat, of each frame's last trace and of each pass end in stripe 0,
for frames of 3 and 9 well rows, alone after idle input and four back to back, at 8 and 6 lanes.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Pass (cycles)
     - Frames back to back, last trace to last trace
     - Single frame, first beat to last trace
   * - 8
     - 1,024
     - 1,024 x ``K`` + 487
     - 1,024 x ``K`` + 544
   * - 6
     - 1,366
     - 1,366 x ``K`` + 476
     - 1,366 x ``K`` + 545

Layout and sign-off (runs 123 and 125 to 130)
---------------------------------------------

Run 123 built the partition at ``97d6f1b`` in a clean clone, in an empty environment apart from
the tool paths, with 8 threads, and went on to the top with 4. The partition's early sign-off
of its repaired database passed every check but the mutant bar and the record (setup +0.004 ns
against the recorded +0.285). The top's repair stage then stopped::

   [INFO RSZ-0094] Found 18 endpoints with setup violations.
   0* | ... |   -4.982 | ... | u_jtag_tap.dr_shift\[18\]$_DFFE_PN0P_/D
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_mbist.report\[1\]$_DFFE_PP_/Q'

The report's maximum delay and hold exception still named the removed ``fail_seen``, so the
report's paths into the shift register were timed as a ``clk`` to ``tck`` path of one ``clk``
period. ``01a2c0a`` moves the exception's end to ``u_jtag_tap.dr_shift``; the top's early
sign-off then passed ``sdc`` and ``exceptions``, and the crossings check passed on run 123's
routed top.

Run 125 brought the same folder to ``01a2c0a``. The partition's flow depends on
``designs/tex_stripe.json`` by date, and the file's bench list had changed, so its date was set
back; the partition was not built again, and the top was built from placement on (its synthesis
was equal). The repair stage brought the partitions' mean register arrivals to 3.291 to 3.322 ns
on its first extraction and left
the route at +0.207 ns of setup and +0.057 ns of hold on its own extraction.

Run 126 was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8 HANDOFF_RUN="run 126"`` in that
folder. It ran no flow stage. Both levels signed off and every own check passed but one, so it
ended with status 2 after 55 minutes::

   SIGNOFF PASS tex_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tex_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT PASS
   strict_antenna: 0 gates marked, 0 over a ratio of 200     (partition)
     1258.92      1512.69    200.1  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
     2727.98       170.91    202.1  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   strict_antenna: 4 gates marked, 4 over a ratio of 200     (top)

The four marks are two gates, each marked twice: ``fanout18442/A``, an ``sg13g2_buf_2`` in the
north strip, and ``hold18829/A``, a hold delay cell in the south strip, both made by the route
before the repair stage. ``check_antennas`` counts their drivers' diffusion, which only a higher
metal joins, and found no violation on either net. The repair stage now gives the two named pins
the mend that it gives a reported antenna: the buffer becomes an ``sg13g2_buf_4``, and the delay
cell gets an ``sg13g2_buf_1`` in front of it. Run 127 stopped at that buffer with EST-0104
(inconsistent parasitics state), and so did run 128 with the two pins mended first:
``insert_buffer`` cannot run on the parasitics that the stage reads from sign-off. ``babca67``
makes the buffer and its net in odb, as the stage's other edits before its estimate are made.
The hand-off step of run 126 was still writing its manifest when run 127 began in the same
folder; it read only files that run 127 rewrote later, and run 129 wrote the views again.

Run 129 ran the repair stage again on run 125's route at ``babca67`` and then ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=8 HANDOFF_RUN="run 129"`` in the same folder. The partition
signed off as in run 126 (29 passed), and the stricter deck was not reached. The top's netlist
held an instance and a wire both named ``eco_antenna_hold18829_A``, which Verilator rejects::

   SIGNOFF FAIL tex_top (not signed off): 23 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir
   scan shift FAIL: verilator failed: %Error: .../6_final.v:70580:15: Unsupported in C: Instance
     has the same name as variable: 'eco_antenna_hold18829_A'

The run was stopped there. ``d2e4663`` names the net with the suffix ``_net``.

Run 130 ran the repair stage again at ``d2e4663``. It put an ``sg13g2_buf_4`` in place of
``fanout18442`` and an ``sg13g2_buf_1`` in front of ``hold18829``, routed 48 nets again and left
the route at +0.219 ns of setup and +0.057 ns of hold on its own extraction. In the same folder,
with run 129's sign-off of the partition standing, ``make signoff-top checks handoff`` with
``SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` and ``HANDOFF_RUN="run 130"`` ran the rest of
``make signoff`` and ended with status 0::

   SIGNOFF PASS tex_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan shift stripe: PASS
   scan shift top: PASS
   four-state PASS
   edge bank PASS in 1 s
   FLAT PASS
   floorplan targets of tex_top met
   strict_antenna: 0 gates marked, 0 over a ratio of 200     (partition, then top)
   STRICT ANTENNA PASS
   handoff_manifest: 18 views listed in build/handoff/MANIFEST

It took 39 minutes. The manifest reads ``commit d2e4663..., with uncommitted changes`` and
``run 130``; the change is the recorded ``runs/signoff.csv``, committed after the run.

The flat timing::

   mode   corner parasitics setup_wns   setup_tns   ends  hold_wns    hold_tns   ends warn  result
   func   slow  extracted      0.004       0.000      0     0.081       0.000      0    0  PASS
   shift  slow  extracted      0.123       0.000      0     0.081       0.000      0    0  PASS
   corner parasitics  flops srams      min      max     mean     skew flop_skew insertion  result
   slow  extracted   15527    48    2.765    3.462    3.157    0.697    0.568     3.462  PASS
   fast  extracted   15527    48    1.246    1.598    1.410    0.351    0.334     1.598  PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 120)
     - Runs 129 and 130
   * - partition setup and hold
     - +0.285 and +0.034 ns
     - +0.004 and +0.040 ns
   * - top setup and hold
     - +0.265 and +0.085 ns
     - +0.216 and +0.057 ns
   * - flat setup, func and shift, slow
     - +0.265 and +1.476 ns
     - +0.004 and +0.123 ns
   * - flat clk skew, slow
     - 0.655 ns
     - 0.697 ns
   * - power, partition and top
     - 47.33 and 256.32 mW
     - 47.04 and 254.78 mW
   * - worst static drop, partition and top
     - 0.068% and 0.857%
     - 0.075% and 0.851%
   * - gates over the stricter deck's ratio, partition and top
     - none
     - none
   * - partition cells at synthesis
     - 19,473
     - 19,248


What is left thin or unchecked
------------------------------

The partition's worst setup path, from ``u_lane_control.ring_released[1]`` through 20 logic
levels to ``u_intake.pair[8]``, is the same in every partition and in flat timing at +0.004 ns.
Its RTL did not change; the new placement lengthened it, and the partition's flow, which still
times the slow corner on nominal capacitance, read it at +0.36 ns in its final report. The flat
clk skew is 3 ps inside its limit, between ``u_stripe_2``'s coefficient SRAM clock at 2.765 ns and
a capture register of the trace FIFO at 3.462 ns. The top's own registers spread over 0.540 ns,
and the partitions' clock pins arrive at 1.559 to 1.638 ns, ``u_stripe_1`` last: the repair
stage's last resize, to ``sg13g2_buf_1``, put that partition's mean register arrival 0.022 ns
after the partitions' mean, outside its 0.02 ns window. The worst flat shift-mode path is
now the raw ``rst_n`` into ``u_stripe_3``'s result registers under its 7.0 ns bound (+0.123
ns); why it lengthened from release 1.2 was not traced. Neither margin was widened, since either
would have meant building both levels again.

The partition's mutant bar holds only with its own bench, which sign-off does not count at a
release, and ``signoff run --release`` was not run. The frame-time probe of run 124 is not kept
in the repository, and the start of a BIST run and the one-edge split of busy and done are not
reached by any test.
