# Koyukuk-TEX

Koyukuk-TEX is the per-well trace extractor of a zero-mode-waveguide sequencing readout chip. It
turns raw pixels into four dye amplitudes per well per frame, for up to 480,000 wells at 100
frames/s, by applying a 4x16 pseudo-inverse block of 12-bit coefficients to the 4x4 pixel window of
each well. It is one hardened block in IHP SG13G2 at 135 MHz: the top level `tex_top` holds four
copies of the stripe partition `tex_stripe` (128 wells wide each) and 18 SRAMs in all. The
specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review
of the plan is `doc/design_review.rst`.

![Routed top level](runs/tex_top_routed_run120.png)

The picture shows the routed and repaired top level of release 1.2 (run 120, runs/022): the
west column with the AHB bridge, JTAG and configuration logic, the four partitions with their
38.88 um channels and the wide TopMetal1 straps in them, the north strip, and the south strip
with the two trace FIFO memories and the pass-through's pins in the gap between them. The routed
partition is `runs/tex_stripe_routed_run84.png`.

## Status

Release 1.2 (commit `3cbe127`) signs off both levels. Its flow, sources and constraints are
those of `d81b71e`, and `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8` from a clean clone
of that commit, in an empty environment apart from the tool paths, ended with status 0 after 2
hours 23 minutes (run 120, runs/022):

- `SIGNOFF PASS tex_stripe: 28 passed` and `SIGNOFF PASS tex_top: 30 passed`, `record` not
  applicable in both since the run recorded its figures. The partition is equal to run 104's.
- Every own check passes on the same databases: scan shift of every chain at both levels, the
  four-state simulation, the edge bank test, flat timing of every mode with the clk skew at
  0.655 ns against 0.7 ns, the top's floorplan check, and the stricter antenna deck with no gate
  marked at either level.
- `signoff run --release` passes on the same databases at both levels: 30 checks for the
  partition and 31 for the top (run 121).
- `signoff/pending` is empty.
- In the same folder brought to `3cbe127`, which adds the recorded figures and these notes,
  `make signoff` without `--record` ran no flow stage again and ended with status 0, both levels
  signing off with the `record` check passed (run 122).

The top's setup miss of run 104 (-0.097 ns) came from the flow timing the slow corner on
nominal wire capacitance, where sign-off takes 1.12 times nominal. The top's flow and both
levels' timing views now use the corner capacitance, and the repair stage balances the
partitions' clock pins to within 0.02 ns of their mean (runs/022).

| Target | Limit | Measured (release 1.2) | Run |
|---|---|---|---|
| clk period, partition | 7.407 ns | setup +0.285 ns, hold +0.034 ns | sign-off, run 120 |
| clk period, top | 7.407 ns | setup +0.265 ns, hold +0.085 ns | sign-off, run 120 |
| throughput (`bench_wells_per_kcycle`) | at least 356 | 501 | bench workload, 8 lanes |
| lanes | 6 to 8 | 8 | runs/001 |
| partition cells (planned 17,000, ceiling 34,000) | 51,000 at synthesis | 19,473 at synthesis | sign-off, run 120 |
| power virus, windowed to the busy frames | | partition 47.33 mW, top 256.32 mW | sign-off, run 120 |
| partition static drop | 0.4% | VSS 0.068% (0.81 mV), VDD 0.064% (0.77 mV) | sign-off, run 120; map of run 85 in `runs/tex_stripe_drop_run85.png` |
| top static drop | 1.2% | VSS 0.857% (10.28 mV), VDD 0.848% (10.18 mV) | sign-off, run 120; map of run 93 in `runs/tex_top_drop_run93.png` |
| drop summed at 1.25 times the power | 2% | VSS 1.16%, VDD 1.14% | run 120 |
| supply taps | | 28.8 to 42.9 mA each, 213.6 mA a rail | `scripts/tap_currents.py`, run 120 |
| channels between partitions | 40 um | 38.88 um each | `scripts/check_floorplan_top.tcl`, run 120 |
| outline | die area at most 8,100,000 um2, aspect 2.8 to 3.2 (top), 1.2 to 1.4 (partition) | 8,074,508 um2 and 3.000; 1,113,000 um2 and 1.298 | sign-off goals, run 120 |
| partition DRC, LVS, antennas | clean | clean | sign-off, run 120 |
| top DRC, LVS, antennas | clean | clean (the kit's main rules) | sign-off, run 120 |
| antennas, stricter deck | | no gate over a ratio of 200 at either level | `scripts/strict_antenna.py`, run 120 |
| coverage, lines and branches | 90% | top 100% and 100%, partition 97.8% and 94.6% (after exclusions) | sign-off, run 120 |
| mutants, each level | 26 of 30, 14 of 20 | top 26 of 30, 18 of 20; partition 26 of 30, 16 of 20 | sign-off, run 120 |
| flat clk skew and insertion delay | 0.7 ns, 5.1 ns | 0.655 ns and 3.375 ns at the slow corner, 0.440 ns and 1.588 ns at the fast | `scripts/flat_timing.sh`, run 120 |
| flat timing, every mode | met | worst setup +0.265 ns (func and mbist, slow), shift +1.476 ns, worst hold +0.034 ns | `scripts/flat_timing.sh`, run 120 |
| scan shift, routed netlists | every chain | top 8 chains, 15,605 flip-flops; partition 4 chains, 2,883 | `tests/scan_shift.py`, run 120 |
| edge bank arbitration | every offset, 4-cycle bound | 352 sums, 48 collisions, bound held | `tests/edge_bank.sh`, CI and run 120 |

RTL freeze: the RTL was frozen at commit `7c5f3e7`. One change followed, for a sign-off report:
the configuration return is registered in the west column (commit `1386db7`, run 33's path
report).

## Open items

`signoff/pending` is empty. Beyond sign-off:

- The flat clk skew has 0.045 ns of margin (0.655 ns at the slow corner, run 120). Inside a
  partition the sinks spread over 0.63 ns, since its SRAM clocks come 0.3 to 0.45 ns early, so
  the partitions' clock pins must arrive within about 0.05 ns of each other; the repair stage
  brings them to within 0.03 ns (runs/022).
- The partition's own flow and repair stage still time the slow corner on nominal wire
  capacitance; it signs off with 0.285 ns of setup slack, and its timing views, which the top
  reads, carry the corner capacitance (runs/022).
- The hold cells of the pixel inputs stand outside any fence in the north strip. They come from
  the tree stage's hold repair, and their registers in `u_pixel_distributor` belong to no fence.
  A probe that fenced those registers took 35 of 36 cells in but left 7 overflows and 0.09 ns
  less setup slack at global routing (run 107, runs/021), so the flow keeps them unfenced.
- The top's DRC runs the kit's main rules only. The extra rules are left out at the top, as at a
  release, since two of their parts ran for almost three hours there without ending (runs/010).
- Sign-off's antenna check cannot see a gate whose driver or diode only a higher metal joins.
  The kit's deck with protection counted only from the etched layer down
  (`scripts/strict_antenna.py`) marks no gate in release 1.2 at either level (run 120), against
  4 and 20 in release 1.1 (run 97). East of `u_stripe_3` the core has no rows, so the tied link
  inputs there keep a tie cell 600 um away and rely on the partition's pin diodes.
- `hresetn` must rise within 3 ns after a rising `hclk` edge (Koyukuk-TEX Interface, section
  Resets); the AHB bridge's registers take it directly, as AHB-Lite allows, and the crossing
  check passes with it timed against `hclk`.
- The edge bank's link holding queue is never filled by the top's bench, because the stripes run
  in lockstep; its branches are the partition's uncovered code. The collision is exercised by the
  unit test `tests/edge_bank.sh` alone.
- The general mutant bar is met with no margin at both levels (26 of 30). Two of run 95's
  survivors have bench tests in release 1.2, and runs/019 explains each other survivor from the RTL; one of
  them, the `hclk` copy of `rst_n` never asserted, shows at a port only in a cycle that the
  interface leaves open.
- The grid's current density is an estimate and sign-off does not check it (the plan's section
  IR drop, run 109, on release 1.1's currents). The worst place is a Metal1 cell rail at 41.9% of its limit, against the
  process specification's limits for 105 C, which gives none for 125 C. The via figures are
  means over each array's cuts.
- The bench's guarded assertions in the partition can fire on random start values before reset
  has acted; the bench gives every reset an edge at power-up, which another bench must also do.

## Release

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
  `signoff/tex_stripe.toml` (the partition is tested inside the top's bench as `dut.u_stripe_1`);
- `tests/four_state.sh`, a four-state simulation of both levels' RTL that fails on any unknown
  control output after reset;
- `tests/edge_bank.sh`, a unit test of the edge bank's arbitration between lanes and links;
- `tests/current_density.sh`, which checks `scripts/current_density.py` on hand-worked cases;
- the partition flow through placement (`make place-stripe`), which stops on an unmatched
  constraint, an unconstrained endpoint, an illegal macro or an unconnected supply;
- `scripts/check_floorplan.tcl` on the placed partition (utilization, keep-outs, pin sides, macro
  orientation, routing layers, scan flops);
- `signoff run --early` on the placed partition and on the top's synthesized netlist.

From a clean clone on 15 cores, beside a `make signoff` run, it took under 11 minutes on commit
`d81b71e` and printed `ci: 10 passed, 0 failed`.

`make signoff` builds every level from the sources to GDS and runs `signoff` whole on the
partition and then on the top, the own checks (`make checks`: the scan shift simulation of every
chain at both levels, the four-state simulation, the edge bank test, flat timing and the clock
tree across the hierarchy, the top's floorplan check and the stricter antenna deck on both
levels' GDS) and the hand-off views of the block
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
