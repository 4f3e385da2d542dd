========================
Koyukuk-TEX Verification
========================

Scan shift simulation
=====================

The flow replaces every flip-flop except the TAP's by a mux-D scan flip-flop
(``sg13g2_sdfrbpq_1`` or ``_2``) and stitches the chains by location. Each
``tex_stripe`` has four chains on ``clk``. ``tex_top`` has eight. Chains 0 to
3 run from ``scan_in[i]`` through chain ``i`` of ``u_stripe_0`` to
``u_stripe_3`` and on to ``scan_out[i]`` with no top-level flip-flop, chains 4
to 6 hold the top's own ``clk`` flip-flops and chain 7 its ``hclk``
flip-flops. The TAP's flip-flops on ``tck`` are not scanned.

``tests/scan_shift.py`` checks one level's netlist in two independent ways.
It first traces every chain in the netlist, from ``scan_in[i]`` through each
scan flip-flop's ``SCD`` to ``Q`` link, across buffers, delay cells,
inverters and assignments, to ``scan_out[i]``. A chain must reach its own
output without a fork or a loop. The chain lengths must add up to the number
of scan flip-flops in the netlist, which puts every scan flip-flop on exactly
one chain. Every ``SCE`` must come from ``scan_en``, every chain must be
clocked by its own clock (traced through buffers and clock gates), and the
only flip-flops left unscanned must be the TAP's. At the top, a partition's
chain counts with the length traced in the partition's netlist.

It then simulates the gate netlist in the ``shift`` mode and flushes a
pseudo-random bit stream through every chain. Verilator runs it with cell
models that yosys writes from the kit's typical Liberty file. The Liberty
file gives the clock-gate cell ``sg13g2_slgcp_1`` no function, so its model is
``tests/scan_shift_clock_gate.v``. The SRAMs use the models in
``tb/models``. At the top, each partition is simulated from its own netlist,
verilated once as a hierarchical block.

.. list-table:: Shift conditions
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Value
   * - ``scan_en``, ``scan_mode``
     - 1
   * - ``rst_n``, ``hresetn``
     - 1 (``scan_mode`` makes the raw resets drive every domain)
   * - ``trst_n``, ``tck``
     - 0 (the TAP is held in reset)
   * - ``clk``, ``hclk``
     - 40 ns period, in phase
   * - ``scan_in[i]``
     - a new bit 5 ns before each rising edge
   * - other inputs
     - 0

``scan_out`` is sampled 5 ns before each rising edge. The stream is as long
as the longest traced chain plus 300 cycles. A chain passes when its output
repeats its input with a delay that equals its traced length, over at least
256 compared bits, and all the netlist checks above hold. The script prints
one line per chain and exits with 1 on any failure, on a missing file or
tool, when a tool fails, and after 900 s in the build or the simulation.
Its files go to ``build/scan_sim/LEVEL`` unless ``-o`` names a folder.

.. code-block:: sh

   tests/scan_shift.py stripe STRIPE_NETLIST
   tests/scan_shift.py top TOP_NETLIST STRIPE_NETLIST

The final netlists do not exist yet. The figures below come from the
partition's placed and stitched netlist and from a top-level netlist that
was stitched by ``flow/scan_stitch.tcl`` on a copy of the placed top-level
database. The final netlists add the clock tree and hold buffers and will
take longer.

.. list-table:: Results on the placed netlists
   :header-rows: 1
   :widths: 15 15 15 25 30

   * - Level
     - Chain
     - Clock
     - Length (traced and simulated)
     - Result
   * - ``tex_stripe``
     - 0
     - ``clk``
     - 720
     - PASS
   * - ``tex_stripe``
     - 1 to 3
     - ``clk``
     - 721
     - PASS
   * - ``tex_top``
     - 0
     - ``clk``
     - 2,880
     - PASS
   * - ``tex_top``
     - 1 to 3
     - ``clk``
     - 2,884
     - PASS
   * - ``tex_top``
     - 4
     - ``clk``
     - 1,291
     - PASS
   * - ``tex_top``
     - 5, 6
     - ``clk``
     - 1,292
     - PASS
   * - ``tex_top``
     - 7
     - ``hclk``
     - 98
     - PASS

The partition holds 2,883 scan flip-flops. The top holds 15,505, of which
3,973 are its own and 2,883 are in each partition, and it leaves the TAP's 83
flip-flops unscanned. With two threads the partition took 49 to 61 s and the
top 102 to 133 s, depending on the machine's load. Building the simulation
takes nearly all of it, and shifting the top's 3,184 cycles 4 s.

To show that the script fails, one link was cut in a copy of the partition's
netlist. The ``SCD`` pin of the flip-flop ``u_bist.addr_q[10]``, which takes
``u_bist.write_q[1]``, was tied to ``1'b0``:

.. code-block:: sh

   sed 's/\.SCD(\\u_bist.write_q\[1\] )/.SCD(1'"'"'b0)/' \
     build/dev/tex_stripe_stitched.v > build/scan_sim/cut/tex_stripe_cut.v
   tests/scan_shift.py stripe build/scan_sim/cut/tex_stripe_cut.v -o build/scan_sim/cut/stripe

The script reported that chain 3 ends at
``u_bist.write_q[1]`` after 647 flip-flops, that ``scan_out[3]`` stays at 0,
and that 74 scan flip-flops lie on no chain, and exited with 1.

Icarus with the kit's Verilog models was tried first. A flip-flop whose
clock passes through more buffers or a clock gate than its neighbour's takes
the neighbour's new value in a zero-delay simulation, so Icarus needs a delay
on every ``Q``, and even then it took 6.6 minutes on the top.

Four-state reset simulation
===========================

``tests/four_state.sh`` simulates the RTL in Icarus Verilog (``-g2012``,
four-state), once with ``tex_top`` and once with ``tex_stripe`` alone. It
takes the RTL files of the design description, the SRAM models in
``tb/models`` and the kit's Verilog model of the clock-gate cell. Every
register starts unknown and every input is driven to a defined value.

The testbenches run three ``clk`` cycles with the registers unknown, then
assert every reset together for 200 ns. The checks start 100 ns into the
reset, after the minimum length of each reset, and run to the end of the
simulation. After the release the top's testbench makes an AHB read in the
first cycles (it gets an ERROR response) and, 50 ``hclk`` cycles later, reads
``ID``. It then writes ``FRAME_ROWS`` (K = 1), ``OUT_SHIFT``, ``COEF_HIGH``,
words 0 to 7 of both coefficient memories and words 0 to 3 of every region
map, and sets ``RUN``. Meanwhile the TAP shifts out ``IDCODE`` and goes
through an IR and a DR scan of BYPASS. One frame of 512 beats of random
pixels follows, with ``trc_ready`` low in about one cycle of eight, and the
testbench waits for the 512 traces and 300 cycles more. The partition's
testbench does the same through its ``cfg_*`` port, reads one coefficient
word back, sends the beats against the credits and holds ``res_hold`` high
in about one cycle of eight, with both edge straps set. The coefficients and
map words in use are written because a trace computed from an unwritten SRAM
word is unknown in a four-state simulation whatever the reset does.

.. list-table:: Outputs checked for X and Z
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Output
     - Checked
   * - ``tex_top``
     - ``pix_ready``, ``trc_valid``, ``scan_out``
     - every ``clk`` edge
   * - ``tex_top``
     - ``trc_data``
     - while ``trc_valid`` is 1
   * - ``tex_top``
     - ``hreadyout``, ``hresp``
     - every ``hclk`` edge
   * - ``tex_top``
     - ``hrdata``
     - at each read with an OKAY response
   * - ``tex_top``
     - ``tdo``, ``tdo_en``
     - every ``tck`` edge
   * - ``tex_stripe``
     - ``pix_credit``, ``res_valid``, ``lkw_out_valid``, ``lke_out_valid``,
       ``cfg_done``, ``bist_fail``, ``scan_out``
     - every ``clk`` edge
   * - ``tex_stripe``
     - ``res_data``, ``lkw_out_beat`` and ``lkw_out_data``, ``lke_out_beat``
       and ``lke_out_data``, ``cfg_rdata``
     - while the matching valid is 1, at a read's ``cfg_done``

``fcb_out`` is not checked. Its two stages have no reset by design and carry
``fcb_in`` two cycles later.

A run fails on an unknown sample, on a frame that does not deliver all its
traces or results, on an RTL assertion, on a compile error or a missing tool
or file, at the testbench's watchdog after 100 µs of simulated time, and when
the simulator runs for more than 120 s. Icarus 12 leaves the delayed nets of
the kit model's timing checks undriven, so the clock-gate cell gives X there,
and the script refuses a version older than 13.

.. code-block:: sh

   tests/four_state.sh [-o FOLDER] [-r FILE]

``-r FILE`` takes ``FILE`` in place of the RTL file of the same name. The
reports go to ``build/scan_sim/four_state`` by default.

.. list-table:: Results
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Outcome
     - Time
   * - ``tex_top``
     - PASS, 512 traces, no unknown sample
     - 5 s
   * - ``tex_stripe``
     - PASS, 128 results and 4 link beats, no unknown sample
     - 1 s

To show that the script fails, a copy of ``tex_stripe_bist.sv`` without the
reset of ``bist_fail`` was given with ``-r``:

.. code-block:: sh

   sed "0,/bist_fail <= '0;/{/bist_fail <= '0;/d}" rtl/tex_stripe_bist.sv \
     > build/scan_sim/four_state_bad/tex_stripe_bist.sv
   tests/four_state.sh -o build/scan_sim/four_state_bad -r build/scan_sim/four_state_bad/tex_stripe_bist.sv

The partition failed from 122.2 ns on with ``bist_fail`` at ``xxxx``, and the
top failed when the ``STATUS`` read returned bit 3 (BIST fail) unknown. The
script exited with 1.

Edge bank test
==============

``tests/edge_bank_tb.sv`` simulates ``tex_stripe_edge_bank`` alone in Icarus
Verilog (``-g2012``), with ``tex_pkg`` and the clock-gate wrapper from the
design description and the kit's Verilog model of the clock-gate cell. The
testbench plays the well accumulator's beat bus and both neighbours' links.
In the top the stripes run in lockstep and the holding queue is never used
(Koyukuk-TEX Specification, section Edge bank and links), so this test is
where the arbitration between lane deposits and link beats is exercised.

The testbench runs passes shortened to 40 cycles. Each keeps the beats of
the start of a pass at 8 lanes in their order and spacing: the partial sum
for the east neighbour in cycles 0 and 1, well 127's column-2 part in 2 and
3, the partial sum for the west neighbour in 4 and 5 and well 0's own part in
10 and 11. The rest of well 127 takes the last two cycles, and beats for the
result path fill the gaps. Well 127 goes to the two east entries in turn.
Only the neighbours' partial sums move. Beat 0 of each is on the link ``k``
cycles after beat 0 of the lanes' deposit on the same side (well 0's part on
the west, the column-2 part on the east), for ``k`` from -7 to 3, four passes
each. A link beat meets a deposit at ``k`` = -2 to 0 on both sides, and on
the east also at -6 to -4, where it meets the previous pass's deposit into
the other east entry. At ``k`` = -1, and at -5 on the east, both beats of a
partial sum wait and the queue holds two. After a second reset four passes
follow with both straps set, and the link beats that they carry must be
ignored. The dye values are random, from the seed given by ``+seed`` (``-s``
of the script, 1 by default), up to the largest magnitude that their number
of products allows, and one value in four is an extreme.

Cycle 0 of a link beat is the cycle in which it is in the sender's output
register, which is the cycle in which the edge bank sees it on ``lkw_in_*``
or ``lke_in_*``. The beat has reached its entry in the first cycle in which
the entry register holds its sum. Without a wait that is cycle 2, and the
bound is cycle 4. The testbench keeps its own reference from the values it
drives: the own parts deposited into each entry since its last read-out, the
link beat due in it and the four expected sums of each well. It compares the
six entry registers, read by hierarchical name, with that reference in every
cycle.

.. list-table:: Checks of the edge bank test
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Pass condition
   * - Lane deposit
     - In its entry in the next cycle in every case, so the lanes never wait
       and back-to-back updates of one entry both count
   * - Link beat
     - In its entry by cycle 4. Until then the entry holds the deposits so
       far, with or without the beat, and nothing else
   * - Holding queue
     - At most two beats of one side past the input register and not yet
       added
   * - Read-out
     - Every well once, well 0 and then well 127 of each pass, in two beats
       in consecutive cycles, each of the four sums equal to the reference
   * - ``west_ready``, ``east_ready``
     - Low up to cycle 1 of the partial sum's second beat, high from its
       cycle 4 until ``west_used`` or the read-out of the entry, and high
       throughout with the straps set
   * - ``lke_out``, ``lkw_out``
     - Each beat that the lanes send toward a neighbour, one cycle later,
       with both dyes cut to 26 bits
   * - Straps
     - Link inputs ignored, every sum is the own parts alone
   * - Reach of the sweep
     - A link beat met a deposit on every entry, two beats waited together
       on each side, and every entry took two updates of one beat in
       consecutive cycles

.. code-block:: sh

   tests/edge_bank.sh [-o FOLDER] [-r FILE] [-s SEED]

The script fails on a missing tool or file, on an Icarus Verilog older than
13 (for the reason given above), on a compile error, after 60 s in the
simulator, on any line that starts with ``FAIL`` or ``ERROR`` (the edge
bank's own assertions included) and without the line ``EDGE BANK PASS``.
``-r FILE`` takes ``FILE`` in place of the RTL file of the same name. The
files go to ``build/edge_bank`` by default. The script prints, for each
offset and side, the sums checked, the link beats, the collisions (link
beats that waited in a cycle in which the lanes deposited on their side), the
cycles with two beats queued and the range of latencies.

.. list-table:: Results with seed 1
   :header-rows: 1
   :widths: 15 20 20 25 20

   * - ``k``
     - Side
     - Collisions
     - Cycles with two beats queued
     - Latency (cycles)
   * - -6
     - east
     - 4
     - 0
     - 2 to 4
   * - -5
     - east
     - 8
     - 4
     - 4
   * - -4
     - east
     - 4
     - 0
     - 3
   * - -2
     - west, east
     - 4 each
     - 0
     - 2 to 4
   * - -1
     - west, east
     - 8 each
     - 4 each
     - 4
   * - 0
     - west, east
     - 4 each
     - 0
     - 3
   * - other
     - west, east
     - 0
     - 0
     - 2

Every offset and side checked 16 sums (four wells) and 8 link beats, so the
sweep checked 352 sums with 48 collisions, and the passes with straps 32
sums. The run takes about 2 s, and seeds 2, 3 and 77 gave the same counts.

To show that the test fails, a copy of ``tex_stripe_edge_bank.sv`` whose
holding queue drops a beat that arrives while it already holds one was given
with ``-r``: at ``k`` = -5 the second beat of an east partial sum never
reached its entry, the wells after it read out wrong sums, and the script
exited with 1. Copies in which a link beat wins a collision over the lanes,
or every entry is written one cycle late, failed as well, and a copy
of the testbench that allows only 3 cycles failed on the unmodified RTL,
whose worst case is exactly 4.

Top floorplan check
===================

``scripts/check_floorplan_top.tcl`` holds the placed ``tex_top`` to the
targets of its floorplan (Koyukuk-TEX Specification, section Floorplan) and to
the locked outline goals ``die_area_um2`` and ``die_aspect``. It runs in the
flow's session, on ``3_place.odb`` of the top's flow results, or without
building anything on the database that ``CHECK_ODB`` names. ``make checks``
runs it as well.

.. code-block:: sh

   make top-floorplan-check [CHECK_ODB=DATABASE]

The script finds the four ``tex_stripe`` instances, the two trace FIFO
memories ``RM_IHPSG13_2P_256x32_c2_bm_bist``, the rows and every port by
query, and measures the channels between the partitions from west to east.
It prints one ``ok`` or ``FAIL`` line for each target and fails on any
``FAIL``, on a missing database and when a partition or memory is missing.

.. list-table:: Limits of the top floorplan check
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Limit
   * - Die aspect, width to height
     - 2.8 to 3.2
   * - Die area
     - at most 8,100,000 um2
   * - Partitions
     - four, fixed, R0, in one row, ``u_stripe_0`` to ``u_stripe_3`` from
       west to east
   * - Each channel between two partitions
     - wider than 0 and at most 40 um
   * - Rows in the channels
     - none
   * - Trace FIFO memories
     - two, fixed, MX on the core's south edge with every signal pin on
       their north edge, one west and one east of the centre channel
   * - ``pix_*``
     - north, west of the centre channel's midline
   * - ``clk``, ``rst_n``, ``fcb_in``
     - north, within 150 um of the centre channel's midline
   * - ``fcb_out``
     - south, between the two trace FIFO memories
   * - ``trc_*``
     - south, east of the east trace FIFO memory
   * - AHB-Lite, JTAG and ``scan_*``
     - west
   * - Signal layers
     - the flow's ``MIN_ROUTING_LAYER`` Metal2 and ``MAX_ROUTING_LAYER``
       Metal5, every pin on Metal2 to Metal5, and on a routed database no
       signal wire above Metal5

The 150 um is the check's own reading of "at the centre channel". The top's
pin script keeps those ports within 110 um of the midline. On a database
without signal wires the script says that the wire layers were not checked.

On the placed top with three channels of 38.88 um every line passed, and
the wire layers were not checked, since the database is placed only. On the
floorplan of commit ``6681e11``, whose centre channel is 80.16 um wide, the
check failed on that channel, on 251 rows in the channels and on 490 ports
that the floorplan stage leaves unplaced. Copies of the placed database
failed on a signal wire added on TopMetal1, on ``pix_data[0]`` moved east of
the midline, on a trace FIFO memory turned R0 and on ``u_stripe_3`` turned
MY, and a copy with one signal wire on Metal3 passed. The check takes about
1 s.

Wide-line spacing check
=======================

The kit asks more space beside a wide line than beside a narrow one. Its
DRC deck measures each metal against the wide part of the same metal with
shielding on, so the line's own shape hides its neighbour and these rules
never fire. Sign-off's DRC therefore does not show them.
``scripts/wide_spacing.drc`` measures the same rules with the kit's values
from its rule table, without shielding, and ``scripts/wide_spacing.py``
runs it on a level's GDS, lists each place it finds and fails on any place,
on a missing GDS or rule table, on a layout with no Metal1, on a rule that
KLayout did not report and on a marker that it cannot read. ``make checks``
runs it on both levels' GDS.

.. code-block:: sh

   python3 scripts/wide_spacing.py GDS TOPCELL [--rules M1.e,TM2.bR] [--report FILE.lyrdb]

.. list-table:: Wide-line spacing rules
   :header-rows: 1

   * - Rule
     - Layers
     - Line wider than
     - Parallel run over
     - Space at least
   * - M1.e
     - Metal1
     - 0.3 um
     - 1.0 um
     - 0.22 um
   * - M1.f
     - Metal1
     - 10.0 um
     - 10.0 um
     - 0.6 um
   * - Mn.e
     - Metal2 to Metal5
     - 0.39 um
     - 1.0 um
     - 0.24 um
   * - Mn.f
     - Metal2 to Metal5
     - 10.0 um
     - 10.0 um
     - 0.6 um
   * - TM2.bR
     - TopMetal2
     - 5.0 um
     - 50.0 um
     - 5.0 um

``tests/wide_spacing.sh``, part of the landing checks, draws a pair of
lines over each family's width and run on Metal1, Metal3, Metal5 and
TopMetal2 (``tests/cases/wide_spacing``). Under each rule's space it expects
one place for each pair and nothing else, and at the space none. It also
expects a missing GDS, a layout with no Metal1 and an unknown rule to be
refused. The kit's deck, run on the close pairs with its Metal1, Metal2 to
Metal5 and TopMetal2 tables, reported no marker. A copy of the check with
shielding on found no place either, and the test failed on it.

On a copy of run 133's top GDS with the TopMetal2 ring drawn as in release
1.3, 12 um wires 2 um apart, the check found the two places of that ring,
at (2460.96, 14.24) and (2460.96, 1626.28). On run 134's GDS it found no
place in ``tex_top`` or ``tex_stripe``.

Static drop map
===============

``scripts/drop_map.py FOLDER --supply 1.2 --out FILE.png`` reads
``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv`` and the die area of
``layout/final.def`` in a sign-off output folder, draws the VDD drop and the
VSS rise of the level as two panels on one colour scale in mV with the worst
pin ringed, and prints for each rail the worst drop in mV and in percent of
the supply with its location and instance, the mean drop and the number of
pins read. On the partition's power and IR run it gave 0.803 mV (0.0669%) on
VDD at ``clkload22``, as sign-off reported, and it exited with 1 and a
one-line reason, without writing a map, on copies of ``VDD.voltage.csv`` with
a broken line and cut off mid-line and on a missing folder.
