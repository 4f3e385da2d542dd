# Koyukuk-TEX

Koyukuk-TEX is the per-well trace extractor of a zero-mode-waveguide sequencing readout chip. It
turns raw pixels into four dye amplitudes per well per frame, for up to 480,000 wells at 100
frames/s, by applying a 4x16 pseudo-inverse block of 12-bit coefficients to the 4x4 pixel window of
each well. It is one hardened block in IHP SG13G2 at 135 MHz: the top level `tex_top` holds four
copies of the stripe partition `tex_stripe` (128 wells wide each) and 18 SRAMs in all. The
specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review
of the plan is `doc/design_review.rst`.

![Routed top level](runs/tex_top_routed_run133.png)

The picture shows the routed and repaired top level of release 1.4 (run 133, runs/024): the
west column with the AHB bridge, JTAG and configuration logic, the four partitions with their
38.88 um channels and the wide TopMetal1 straps in them, the north strip, and the south strip
with the two trace FIFO memories and the pass-through's pins in the gap between them. The routed
partition is `runs/tex_stripe_routed_run123.png`.

## Status

Release 1.4 (commit `133afd8`) signs off both levels. It spaces the top's core ring wires 5 um
apart for the kit's TopMetal2 rule TM2.bR, which release 1.3's ring broke at two places that
sign-off's DRC does not show, and adds an own check of the kit's wide-line spacing rules
(runs/024). Its RTL, constraints and partition are release 1.3's. In one folder, in an empty
environment apart from the tool paths, the partition was built at `2513e84` (run 131) and the
top at `60cd51a` (run 133), and `make signoff SIGNOFF_ARGS=--record HANDOFF_RUN=134` at
`536b16c` (run 134) ended with status 0 after 70 minutes:

- `SIGNOFF PASS tex_stripe: 29 passed` and `SIGNOFF PASS tex_top: 30 passed`, `record` not
  applicable in both since the run recorded its figures.
- Every own check passes on the same databases: scan shift of every chain at both levels, the
  four-state simulation, the edge bank test, flat timing of every mode with the clk skew at
  0.697 ns against 0.7 ns, the top's floorplan check, the stricter antenna deck with no gate
  marked at either level, and the wide-line spacing check with no place at either level.
- `signoff/pending` is empty.

| Target | Limit | Measured (release 1.4) | Run |
|---|---|---|---|
| clk period, partition | 7.407 ns | setup +0.004 ns, hold +0.040 ns | sign-off, run 134 |
| clk period, top | 7.407 ns | setup +0.216 ns, hold +0.057 ns | sign-off, run 134 |
| throughput (`bench_wells_per_kcycle`) | at least 356 | 501 | bench workload, 8 lanes |
| lanes | 6 to 8 | 8 | runs/001 |
| partition cells (planned 17,000, ceiling 34,000) | 51,000 at synthesis | 19,248 at synthesis | sign-off, run 134 |
| power virus, windowed to the busy frames | | partition 47.04 mW, top 254.78 mW | sign-off, run 134 |
| partition static drop | 0.4% | VSS 0.073% (0.88 mV), VDD 0.075% (0.90 mV) | sign-off, run 134; map of run 85 in `runs/tex_stripe_drop_run85.png` |
| top static drop | 1.2% | VSS 0.886% (10.6 mV), VDD 0.896% (10.7 mV) | sign-off, run 134; map of run 93 in `runs/tex_top_drop_run93.png` |
| drop summed at 1.25 times the power | 2% | VSS 1.20%, VDD 1.21% | run 134 |
| supply taps | | 28.9 to 42.3 mA each, 212.3 mA a rail | `scripts/tap_currents.py`, run 134 |
| channels between partitions | 40 um | 38.88 um each | `scripts/check_floorplan_top.tcl`, run 134 |
| outline | die area at most 8,100,000 um2, aspect 2.8 to 3.2 (top), 1.2 to 1.4 (partition) | 8,074,508 um2 and 3.000; 1,112,993 um2 and 1.298 | sign-off goals, run 134 |
| partition DRC, LVS, antennas | clean | clean | sign-off, run 134 |
| top DRC, LVS, antennas | clean | clean (the kit's main rules) | sign-off, run 134 |
| wide-line spacing, M1.e, M1.f, Mn.e, Mn.f, TM2.bR | the kit's rules | no place at either level | `scripts/wide_spacing.py`, run 134 |
| antennas, stricter deck | | no gate over a ratio of 200 at either level | `scripts/strict_antenna.py`, run 134 |
| coverage, lines and branches | 90% | top 100% and 100%; partition 100% and 99.3% with its own bench, 97.8% and 94.6% with the top's alone (after exclusions) | sign-off, run 134; the top's bench alone, runs/019 |
| mutants, each level | 26 of 30, 14 of 20 | top 26 of 30, 18 of 20; partition 28 of 30, 19 of 20 with its own bench, 25 of 30 with the top's alone | sign-off, run 134; the top's bench alone, runs/023 |
| flat clk skew and insertion delay | 0.7 ns, 5.1 ns | 0.697 ns and 3.462 ns at the slow corner, 0.351 ns and 1.598 ns at the fast | `scripts/flat_timing.sh`, run 134 |
| flat timing, every mode | met | worst setup +0.004 ns (func and mbist, slow), shift +0.123 ns, worst hold +0.043 ns | `scripts/flat_timing.sh`, run 134 |
| scan shift, routed netlists | every chain | top 8 chains, 15,625 flip-flops; partition 4 chains, 2,888 | `tests/scan_shift.py`, run 134 |
| edge bank arbitration | every offset, 4-cycle bound | 352 sums, 48 collisions, bound held | `tests/edge_bank.sh`, CI and run 134 |

RTL freeze: the RTL was frozen at commit `7c5f3e7`. Two changes followed: the configuration
return is registered in the west column, for a sign-off report (commit `1386db7`, run 33's path
report), and commit `97d6f1b` mends the four defects that release 1.3 names (runs/023).

## Open items

`signoff/pending` is empty. Beyond sign-off:

- Two margins are only a few picoseconds, in release 1.4 as in release 1.3. The flat clk skew is
  0.697 ns against 0.7 ns at the slow corner (0.655 ns in release 1.2), from `u_stripe_2`'s
  coefficient SRAM clock at 2.765 ns to a trace FIFO capture register at 3.462 ns. A partition's
  SRAM clocks come 0.3 to 0.45 ns before its registers, the top's own registers spread over
  0.540 ns, and the partitions' clock pins arrive 0.079 ns apart (1.559 to 1.638 ns,
  `u_stripe_1` last). The partition's setup slack is +0.004 ns (+0.285 ns in release 1.2), on a
  path of 20 logic levels from `u_lane_control.ring_released[1]` to `u_intake.pair[8]`, and flat
  timing shows the same path at +0.004 ns. The RTL behind that path did not change; the new
  placement lengthened it (runs/023).
- The partition's own flow and repair stage still time the slow corner on nominal wire
  capacitance: the flow's final report read that path at +0.36 ns, where sign-off reads +0.004
  ns. Its timing views, which the top reads, carry the corner capacitance (runs/022).
- The hold cells of the pixel inputs stand outside any fence in the north strip. They come from
  the tree stage's hold repair, and their registers in `u_pixel_distributor` belong to no fence.
  A probe that fenced those registers took 35 of 36 cells in but left 7 overflows and 0.09 ns
  less setup slack at global routing (run 107, runs/021), so the flow keeps them unfenced.
- The top's DRC runs the kit's main rules only. The extra rules are left out at the top, as at a
  release, since two of their parts ran for almost three hours there without ending (runs/010).
- Sign-off's DRC cannot show a miss of the kit's wide-line spacing rules (M1.e, M1.f, Mn.e, Mn.f
  and the recommended TM2.bR): the kit's deck measures each metal against its own wide part with
  shielding on, so the rules never fire. `scripts/wide_spacing.py` measures them without
  shielding and stands in for that part of the DRC at both levels, in `make checks`. It finds no
  place in release 1.4 (run 134); release 1.3's core ring broke TM2.bR at (2460.96, 14.24) and
  (2460.96, 1626.28) (runs/024).
- Sign-off's antenna check cannot see a gate whose driver or diode only a higher metal joins.
  The kit's deck with protection counted only from the etched layer down
  (`scripts/strict_antenna.py`) marks no gate in release 1.4 at either level (run 134), nor in
  releases 1.3 and 1.2, against 4 and 20 in release 1.1 (run 97). East of `u_stripe_3` the core
  has no rows, so the tied link inputs there keep a tie cell 600 um away and rely on the
  partition's pin diodes.
- `hresetn` must rise within 3 ns after a rising `hclk` edge (Koyukuk-TEX Interface, section
  Resets); the AHB bridge's response registers take it directly, as AHB-Lite allows, and the
  crossing check passes with it timed against `hclk`.
- The edge bank's link holding queue is never filled by the top's bench, because the stripes run
  in lockstep. The partition's own bench (`tests/stripe_tb.sv`) fills it, and the unit test
  `tests/edge_bank.sh` sweeps every offset.
- The top meets the general mutant bar with no margin (26 of 30); runs/019 explains its
  survivors from the RTL. The partition's draw has a new survivor with the mended RTL,
  `well_block` never reset, which no input can reach and the prover did not decide. The top's
  bench then catches 25 of the partition's 30, one short of the bar, and the partition signs off
  with its own bench as an extra bench of its sign-off, which catches 28 (runs/023). Sign-off does
  not count an extra bench at a release, so `signoff run --release` would fail the partition's
  mutant check; it was not run on releases 1.3 and 1.4.
- The partition's configuration request and memory access registers, the bridge's request and
  response fields and the BIST report have no reset, so that a reset cannot change them while the
  other side samples them. Zero-delay simulation cannot show the wrong writes that they prevent:
  the bench checks the ports, and two monitors that `tests/bench.sh` binds into the block check the
  cause, outside sign-off's bench, which may not look inside the block (runs/023).
- The grid's current density is an estimate and sign-off does not check it (the plan's section
  IR drop, run 134). The worst place is a Metal1 cell rail at 46.6% of its limit, against the
  process specification's limits for 105 C, which gives none for 125 C. The via figures are
  means over each array's cuts.
- The bench's guarded assertions in the partition can fire on random start values before reset
  has acted; the bench gives every reset an edge at power-up, which another bench must also do.

## Release

Release 1.4 is commit `133afd8`. Its flow, sources and constraints are those of `536b16c`, and
it adds the recorded figures, the run record and these notes. In one folder the partition was
built at `2513e84` (run 131) and the top at `60cd51a` (run 133), and run 134's `make signoff` at
`536b16c` signed off both levels, ran every own check and wrote the hand-off views. The views'
`MANIFEST` names `536b16c`, with uncommitted changes (the recorded figures and these notes), and
run 134. `signoff run --release` was not run on release 1.4; its partition would fail the mutant
bar there (Open items).

Release 1.3 is commit `2ca8f0e`. Its flow, sources and constraints are those of `d2e4663`; the
commits after it add the recorded figures, the run records and these notes. In one folder the
partition was built at `97d6f1b` (run 123) and signed off in run 129, and the top was built at
`01a2c0a` (run 125) and repaired, signed off, checked and handed off at `d2e4663` (run 130).
The views' `MANIFEST` names `d2e4663`, with the recorded figures not yet committed, and run 130
(runs/023). The figures that the sign-off runs recorded in `runs/signoff.csv` were committed
after them. `signoff run --release` was not run on release 1.3; its partition would fail the
mutant bar there (Open items).

Release 1.2 is commit `3cbe127`. `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
`d81b71e`, whose flow, sources and constraints it shares, signs off both levels, passes every
own check and writes the hand-off views (run 120, runs/022), and `signoff run --release` passes
at both levels on the same databases (run 121). The figures that the run recorded in
`runs/signoff.csv` were committed after it (`7604468`). On that folder brought to `3cbe127`,
`make signoff` ran no flow stage again, signed off both levels with the `record` check passed and wrote
the views' `MANIFEST` for `3cbe127` and run 122. The hand-off views are described in
`doc/integration.rst`.

Release 1.1 is commit `75ca299`. `make signoff` from a clean checkout of it signs off both
levels, passes every own check and writes the hand-off views (run 95, runs/018), and `signoff run
--release` passes at both levels on the same databases (run 96). The stricter antenna deck marks
4 gates in its partition and 20 in its top (run 97).

Release 1.0 is commit `eb33791`, signed off at both levels (runs 43, 58 and 60) and rebuilt from a
clean checkout (run 63, runs/014). Two of the block's own checks miss in it, the flat clk skew
(0.929 ns) and flat shift-mode timing from `rst_n` (-0.948 ns).

## Changes since release 1.3

- The top's core ring is 10.5 um wires 5 um apart, 3 um off the core, in place of 12 um wires
  2 um apart, so that its TopMetal2 sides meet TM2.bR (`flow/top/pdn.tcl`, runs/024). The supply
  taps of `signoff/tex_top.toml` lie on the middle of the new wires, and the channel straps take
  their TopVia2 arrays from a core strap's crossing (`flow/top/channel_straps.tcl`).
- `scripts/wide_spacing.py` checks the kit's wide-line spacing rules without shielding on both
  levels' GDS in `make checks`, and `tests/wide_spacing.sh` tests it on drawn line pairs in the
  landing checks.
- The plan's current density figures come from run 134.

| Figure | Release 1.3 (runs 129 and 130) | Release 1.4 (run 134) |
|---|---|---|
| TM2.bR places at the top | 2 | 0 |
| top static drop, VSS and VDD | 0.851% and 0.843% | 0.886% and 0.896% |
| drop summed at 1.25 times the power, VSS and VDD | 1.16% and 1.15% | 1.20% and 1.21% |
| worst supply tap current | 42.6 mA | 42.3 mA |
| top sign-off setup and hold | +0.216 and +0.057 ns | +0.216 and +0.057 ns |
| partition setup and hold | +0.004 and +0.040 ns | +0.004 and +0.040 ns |

## Changes since release 1.2

- The RTL mends four defects (`97d6f1b`, runs/023). Well 127's last segment uses the map word read
  for its first, so a map write during a pass gives each well one word. The configuration bus's
  response data and error, the bridge's request fields, the partition's configuration request
  and memory access registers and the BIST report have no reset, so a reset cannot change them
  while the other clock or an SRAM samples them; an access cut by `rst_n` that the clk side had
  performed is answered with its data. The TAP takes busy and done only when two successive
  samples agree and captures the report directly while done is seen, so MBIST_STATUS shows one
  state at a time.
- Four bench tests fail on the RTL before the mend and pass after it: `map_write`, `reset_cut`,
  `reset_hold` and `bist_status`. The partition has a bench of its own at its ports
  (`tests/stripe_tb.sv`), and `tests/bench.sh` binds two monitors into the block.
- The BIST report's crossing exception ends at the MBIST_STATUS shift register
  (`constraints/tex_top/crossings.sdc`), and the crossing reasons of `signoff/tex_top.toml`
  describe the mended logic.
- The top's repair stage mends two gates by name that the stricter antenna deck marked in run
  126, and makes a buffer in front of a gate in odb, since `insert_buffer` stops on sign-off's
  parasitics there (`flow/top/eco.tcl`).
- The Interface and the Specification give the bounds of a map or coefficient write during a
  frame, of the bridge's refusals after a reset and of its wait states, the end of an access cut
  by either reset, the frame time and the TAP's two Test-Logic-Reset edges after `trst_n`.

| Figure | Release 1.2 (run 120) | Release 1.3 (runs 129 and 130) |
|---|---|---|
| partition setup and hold | +0.285 and +0.034 ns | +0.004 and +0.040 ns |
| top sign-off setup and hold | +0.265 and +0.085 ns | +0.216 and +0.057 ns |
| flat setup, func and shift, slow | +0.265 and +1.476 ns | +0.004 and +0.123 ns |
| flat clk skew, slow (limit 0.7 ns) | 0.655 ns | 0.697 ns |
| flat clk insertion delay, slow (limit 5.1 ns) | 3.375 ns | 3.462 ns |
| top power virus, windowed | 256.32 mW | 254.78 mW |
| top static drop, worst rail | 0.857% (VSS) | 0.851% (VSS) |
| top cell area | 506,682 um2 | 503,696 um2 |
| partition cells at synthesis | 19,473 | 19,248 |
| partition mutants caught, general | 26 of 30 | 28 of 30 with its own bench, 25 with the top's alone |

## Changes since release 1.1

- Antenna protection that sign-off's check cannot see (runs/020): run-time SRAM LEFs whose gate
  areas carry each pin's internal antenna ratio (`make sram-lefs`), a diode fixed beside every
  input pin but the clocks at both levels (`flow/pin_diodes.tcl`), a tie cell beside each tied
  partition pin with rows near it, and a 10% margin on the partition's last antenna repair. The
  stricter deck is part of `make checks`.
- The top's flow, its repair stage's second round and both levels' timing views use sign-off's
  wire capacitance at the slow and fast corners, 1.12 and 0.88 times nominal
  (`flow/corner_rc.tcl`), and the repair stage balances the partitions' clock pins to within
  0.02 ns of their mean (runs/022).
- The top's hand-off LEF gives each signal pin its antenna values (`flow/top/lef_antenna.py`,
  checked by `tests/lef_antenna.py`); the manifest's run line names the run once.
- The partition's repair stage gives register inputs short of hold a delay cell, and the top's
  repair stage estimates the balance nets it reconnects and repairs setup again on its second
  extraction.
- Shared Tcl procedures live once in `flow/netlist.tcl` and `clock_balance.tcl` (runs/021).
- Two new bench tests catch two of release 1.1's mutant survivors (runs/019), and the plan gives
  the grid's current density as an estimate (`scripts/current_density.py`).

| Figure | Release 1.1 (runs 89 to 97) | Release 1.2 (run 120) |
|---|---|---|
| partition setup and hold | +0.032 and +0.012 ns | +0.285 and +0.034 ns |
| top sign-off setup and hold | +0.184 and +0.055 ns | +0.265 and +0.085 ns |
| flat setup, func and shift, slow | +0.032 and +1.467 ns | +0.265 and +1.476 ns |
| flat clk skew, slow (limit 0.7 ns) | 0.656 ns | 0.655 ns |
| flat clk insertion delay, slow (limit 5.1 ns) | 3.337 ns | 3.375 ns |
| top power virus, windowed | 255.24 mW | 256.32 mW |
| top static drop, worst rail | 0.853% (VSS) | 0.857% (VSS) |
| top cell area | 500,361 um2 | 506,682 um2 |
| gates over the stricter antenna deck's ratio, partition and top | 4 and 20 | none |

## Changes since release 1.0

Commit `67ff48f` extends the top's post-route repair stage (runs/015). On sign-off's extraction
it brings the partitions' clock pins to their common mean arrival and the top's clock regions
into the partitions' spread, and gives the partitions' reset synchronizers repeater chains of
their own. On release 1.0's route the top's whole sign-off run 70 ends `SIGNOFF PASS` with 31
checks passed.

Later commits change the partition's flow (runs/016). It builds its reset trees after global
placement like the top, from `sg13g2_buf_16` cells above the leaves and behind a
`sg13g2_buf_16` root, with the bypass multiplexer's input on the source net. Each SRAM's clock
pins get a buffer of their own, fed from a tree buffer 0.3 to 0.45 ns early. The repair stage
buffers the long nets of weak drivers that sign-off's slow corner would put over a slew or
capacitance limit, and puts a diode beside each of their loads.

The top built on that partition did not route at first: the pass-through's port buffers and hold
delay cells stood outside its exclusive fence and crowded the north strip, and detailed routing
held 2,733 violations (run 86). Commit `501a3c4` moves them into the fence at placement, after
the tree's repair and in global routing, and the top's global route then ends with no overflow
(runs/017). Runs 89 and 90 sign off both levels on that commit, and the flat clk skew misses at
0.761 ns. Commit `701d7c2` resizes the balance buffers before a partition's clock pin in the
top's repair stage, and the top's sign-off on that layout passes with the skew met (runs 92 and
93). Commit `75ca299` merges each level's GDS only when its inputs change, so that the steps of
`make signoff` share their products (runs/018).

| Figure | Release 1.0 | After (runs 69 to 71) | Release 1.1 (runs 89 to 96) |
|---|---|---|---|
| partition setup and hold | +0.182 and +0.030 ns | as release 1.0 | +0.032 and +0.012 ns |
| top sign-off setup and hold | +0.123 and +0.049 ns | +0.111 and +0.050 ns | +0.184 and +0.055 ns |
| flat setup, shift, slow | -0.948 ns, 4,404 endpoints | -0.184 ns, 160 endpoints | +1.467 ns |
| flat setup, func, slow | +0.120 ns | +0.040 ns | +0.032 ns |
| flat clk skew, slow (limit 0.7 ns) | 0.929 ns | 0.656 ns | 0.656 ns (0.761 ns in run 89) |
| flat clk insertion delay, slow (limit 5.1 ns) | 3.621 ns | 3.525 ns | 3.337 ns |
| top power virus, windowed | 256.07 mW | | 255.24 mW |
| top static drop, worst rail | 0.856% (VSS) | | 0.853% (VSS) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tex_pkg.sv` holds `LANES` and shared sizes |
| `tb/` | the self-checking top-level testbench and behavioural SRAM models with fault injection |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) and the flow's own SDC |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks for `tex_stripe` and `tex_top` |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `doc/` | specification, interface, review table, verification and timing scripts |
| `runs/` | run table and records, layout pictures |

## Building and testing

Required tools, all installed on the build machine: `signoff` (the project's sign-off command;
only its verdict SIGNOFF PASS signs a level off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`; `make
image-stripe-routed` also needs ImageMagick and `pngquant`.

The test command is `make ci` (what `.ci/run` calls). It runs, partly side by side:

- `signoff run signoff/tex_top.toml --only lock,design,bench,coverage,mutants` and the same for
  `signoff/tex_stripe.toml` (the partition is tested inside the top's bench as `dut.u_stripe_1`,
  and by its own bench `tests/stripe_tb.sv` at its ports);
- `tests/bench.sh`, the whole bench at 8 lanes with the monitors of `tests/bench_monitors.sv`
  bound into the block, which check the configuration bus's request fields and the SRAMs' write
  pins while resets cut accesses;
- `tests/four_state.sh`, a four-state simulation of both levels' RTL that fails on any unknown
  control output after reset;
- `tests/edge_bank.sh`, a unit test of the edge bank's arbitration between lanes and links;
- `tests/current_density.sh`, which checks `scripts/current_density.py` on hand-worked cases;
- `tests/wide_spacing.sh`, which checks `scripts/wide_spacing.py` on drawn line pairs, each under
  or at its rule's space;
- the partition flow through placement (`make place-stripe`), which stops on an unmatched
  constraint, an unconstrained endpoint, an illegal macro or an unconnected supply;
- `scripts/check_floorplan.tcl` on the placed partition (utilization, keep-outs, pin sides, macro
  orientation, routing layers, scan flops);
- `signoff run --early` on the placed partition and on the top's synthesized netlist.

From a clean clone on 15 cores it took 10 minutes on commit `133afd8` and printed `ci: 12
passed, 0 failed`. A bench run can take several tests, as `+test=a,b`, since
sign-off's bench allows twelve runs.

`make signoff` builds every level from the sources to GDS and runs `signoff` whole on the
partition and then on the top, the own checks (`make checks`: the scan shift simulation of every
chain at both levels, the four-state simulation, the edge bank test, flat timing and the clock
tree across the hierarchy, the top's floorplan check, and the stricter antenna deck and the
wide-line spacing check on both levels' GDS) and the hand-off views of the block
(`make handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and one SDC for each mode,
with the partition's views, in `build/handoff/`, listed in its `MANIFEST` with the commit,
the run given as `HANDOFF_RUN` and each file's SHA-256; the integration notes are
`doc/integration.rst`). Each step runs even when an earlier one fails. `SIGNOFF_CORES` (12 by
default) sets each sign-off run's cores and `SIGNOFF_ARGS` adds arguments such as `--record`.
From a clean clone of `d81b71e`, with the default 8 cores for the partition's flow, 4 for the
top's and `SIGNOFF_CORES=8`, it took 2 hours 23 minutes, the partition's verdict coming after 54
minutes and the top's after 2 hours 3 minutes (run 120). The flow merges each level's GDS only
when the final DEF, or at the top the partition's views, have changed, so that no step remakes an
earlier step's products. The drop maps
in `runs/` are drawn by `scripts/drop_map.py` from a sign-off folder, and
`scripts/tap_currents.py` gives each supply tap's current from one.
`scripts/wide_spacing.py GDS TOPCELL` measures the kit's wide-line spacing rules without
shielding and fails on any place it finds (Koyukuk-TEX Verification, section Wide-line spacing
check). This own check stands in for the part of the DRC that sign-off's run of the kit's deck
cannot show.
`scripts/strict_antenna.py GDS TOPCELL` runs the kit's antenna deck with protection counted only
from the etched layer down. This own check stands in for the part of the antenna rule that
sign-off does not see: sign-off's antenna check runs the kit's deck, which counts a driver or a
diode that only a higher metal joins, and the partition's abstract carries no antenna values
across its edge. While it marks a gate, `signoff/pending` lists it as `strict_antenna`, with a
reason that starts with `tool:`; it passed on run 104 and the row was removed. Other targets: `make finish-stripe`,
`make eco-stripe` (the edits on the routed partition, which its sign-off reads), `make
abstract-stripe` (partition views for the top, one corner a session;
`STRIPE_ABSTRACT_SOURCE=6_final` takes them from the edited routed partition), `make top-place`,
`make top-route` (the routed top before repair), `make top-eco` (the post-route repair on
sign-off's extraction of that route, which the top's sign-off, views and hand-off read), `make
top-finish`, `make top-floorplan-check`, `make image-stripe-routed`, `make top-image`, and
`tests/bench.sh` and `tests/lanes.sh` for the bench outside sign-off (the latter at 6 and 7
lanes).
`build/` holds every generated file and is not part of the repository.
