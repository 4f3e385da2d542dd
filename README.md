# Koyukuk-TEX

Koyukuk-TEX is the per-well trace extractor of a zero-mode-waveguide sequencing readout chip. It
turns raw pixels into four dye amplitudes per well per frame, for up to 480,000 wells at 100
frames/s, by applying a 4x16 pseudo-inverse block of 12-bit coefficients to the 4x4 pixel window of
each well. It is one hardened block in IHP SG13G2 at 135 MHz: the top level `tex_top` holds four
copies of the stripe partition `tex_stripe` (128 wells wide each) and 18 SRAMs in all. The
specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review
of the plan is `doc/design_review.rst`.

![Routed top level](runs/tex_top_routed_run51.png)

The picture shows the routed top level (run 51, runs/012): the west column with the AHB bridge,
JTAG and configuration logic, the four partitions with their 38.88 um channels and the wide
TopMetal1 straps in them, the north strip, and the south strip with the two trace FIFO memories
and the pass-through's pins in the gap between them. The routed partition is
`runs/tex_stripe_routed_run35.png`.

## Status

The block is not signed off, and release 1.0 has not been made. The partition is signed off:
its whole sign-off run 43 ends `SIGNOFF PASS` with the windowed power virus, and `make signoff`
from a clean checkout gave the same verdict twice (runs 49 and 53). The top's last whole run,
run 52 on the route of run 51, ends `SIGNOFF FAIL` with 23 checks passed, LVS and the level
check among them. Its static drop now meets the limit (0.956% on VSS against 1.2%), and its
scan ports all have port buffers. Its misses, all in `signoff/pending`, are setup -0.105 ns in
the trace merge, hold -0.248 ns at the pixel inputs and -0.156 ns on the configuration bus's scan
path, 14 antenna nets, a typical-corner clock slew of 163 ps at five JTAG registers, one Metal2
spacing violation, and 296 TopVia2 spacing violations at the east ring side. The last has a fix
in `flow/top/channel_straps.tcl` (commit `4a7c38f`) that no layout has been built with.
Flat clk skew was last measured on run 47 (1.043 ns against 0.7 ns) and not on run 51. Figures
come from commit `c5f6d5f`, whose scripts built runs 51 to 53, and from the runs named in the last
column (records in `runs/`, table in `runs/index.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk period, partition | 7.407 ns | setup +0.182 ns, hold +0.030 ns | sign-off, run 43 (runs/011), again in runs 49 and 53 |
| clk period, top | 7.407 ns | setup -0.105 ns (trace merge), hold -0.248 ns at the slow corner (pixel inputs), -0.156 ns at the typical (configuration bus scan path) | sign-off, run 52 (runs/012) |
| throughput (`bench_wells_per_kcycle`) | at least 356 | 501 | bench workload, 8 lanes |
| lanes | 6 to 8 | 8 | runs/001 |
| partition cells (planned 17,000, ceiling 34,000) | 51,000 at synthesis | 19,473 at synthesis | sign-off, run 43 |
| power virus, windowed to the busy frames | | partition 47.32 mW, top 256.34 mW | sign-off, runs 43 and 52 |
| partition static drop | 0.4% | 0.160% (1.92 mV) on VSS, 0.070% on VDD | sign-off, run 43; map `runs/tex_stripe_drop_run43.png` |
| top static drop | 1.2% | VSS 0.956% (11.5 mV), VDD 0.848% (10.2 mV) | sign-off, run 52; map `runs/tex_top_drop_run52.png` |
| drop summed at 1.25 times the power | 2% | VSS 1.40%, VDD 1.15% | runs 43 and 52 |
| supply taps | | 20.8 to 46.3 mA each, 213.6 mA a rail | `scripts/tap_currents.py`, run 52 |
| channels between partitions | 40 um | 38.88 um each | `scripts/check_floorplan_top.tcl`, run 47 |
| outline | die area at most 8,100,000 um2, aspect 2.8 to 3.2 (top), 1.2 to 1.4 (partition) | 8,074,508 um2 and 3.000; 1,113,000 um2 and 1.298 | sign-off goals, runs 43 and 52 |
| partition DRC, LVS, antennas | clean | clean | sign-off, run 43 |
| top DRC, LVS, antennas | clean | DRC (the kit's main rules) M2.b 1 and TV2.b 296, LVS clean, 14 antenna nets | sign-off, run 52 |
| coverage, lines and branches | 90% | top 100% and 100% (CI), partition 97.8% and 94.6% (after exclusions, run 43) | CI and run 43 |
| mutants, top | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | CI |
| mutants, partition | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | sign-off, run 43 |
| flat clk skew and insertion delay | 0.7 ns, 5.1 ns | 1.043 ns and 3.351 ns at the slow corner, 0.386 ns and 1.460 ns at the fast; not measured on run 51 | `scripts/flat_timing.sh`, run 47 |
| scan shift, routed netlists | every chain | top 8 chains, 15,605 flip-flops; partition 4 chains, 2,883 | `tests/scan_shift.py`, runs 51 and 35 |
| edge bank arbitration | every offset, 4-cycle bound | 352 sums, 48 collisions, bound held | `tests/edge_bank.sh`, CI |

RTL freeze: the RTL was frozen at commit `7c5f3e7`. One change followed, for a sign-off report:
the configuration return is registered in the west column (commit `1386db7`, run 33's path
report).

## Open items

The items that sign-off reports and that are not met yet are the rows of `signoff/pending`, each
with its figure. Beyond them:

- The east margin strap's fix (it stops short of the ring side) was solved for drop on run 48's
  layout only. The top has to be built again with it, and then judged by the kit's deck.
- Hold at the pixel inputs and on the configuration bus's scan path became worse on run 51,
  after the clock regions were matched on a global route; the paths were not read.
- Flat timing and the flat clk skew were not run on run 51. On run 47 the skew was 1.043 ns at
  the slow corner against 0.7 ns, and shift-mode setup from `rst_n` missed by 1.278 ns. Run 51's
  regions met within 0.132 ns on the global route (runs/012), against 0.478 ns before.
- Hold repair puts delay cells on the pass-through inputs far from their ports, and those wires
  break the antenna rule (11 of the 14 nets).
- `make signoff` ran whole from a clean checkout on `c5da5b9` (run 49). On `c5f6d5f` it was
  stopped during the top's sign-off (run 53), after the partition's `SIGNOFF PASS`.
- The post-route repair stage (`flow/top/eco.tcl`) reads sign-off's parasitics, but the resizer
  estimates the nets it changes from wire load models, and with many buffers the antenna
  repair's guides were congested and detailed routing stopped (DRT-0352). Its runs are recorded
  in runs/011; it is not part of the top's build.
- The top's DRC runs the kit's main rules only. The extra rules are left out at the top, as at a
  release, since two of their parts ran for almost three hours there without ending (runs/010).
- The antennas that the flow places beside the partitions' inputs are not seen by sign-off, and
  the stricter antenna deck was not run on the top's GDS. Links between partitions get no diode.
- `hresetn` must rise within 3 ns after a rising `hclk` edge (`doc/interface.rst`); the AHB
  bridge's registers take it directly, as AHB-Lite allows, and the crossing check passes with it
  timed against `hclk`.
- The edge bank's link holding queue is never filled by the top's bench, because the stripes run
  in lockstep; its branches are the partition's uncovered code. The collision is exercised by the
  unit test `tests/edge_bank.sh` alone.
- The top's general mutant bar is met with no margin (26 of 30).
- The bench's guarded assertions in the partition can fire on random start values before reset
  has acted; the bench gives every reset an edge at power-up, which another bench must also do.
- `make image-stripe-routed` uses `pngquant`, which this machine lacks; the pictures of runs/011
  and runs/012 were reduced with ImageMagick alone.

## Release

Release 1.0 has not been made: the top is not signed off, so `signoff run --release` was not run
at either level, and no commit is named as the release.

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
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make ci` (what `.ci/run` calls). It runs, partly side by side:

- `signoff run signoff/tex_top.toml --only lock,design,bench,coverage,mutants` and the same for
  `signoff/tex_stripe.toml` (the partition is tested inside the top's bench as `dut.u_stripe_1`);
- `tests/four_state.sh`, a four-state simulation of both levels' RTL that fails on any unknown
  control output after reset;
- `tests/edge_bank.sh`, a unit test of the edge bank's arbitration between lanes and links;
- the partition flow through placement (`make place-stripe`), which stops on an unmatched
  constraint, an unconstrained endpoint, an illegal macro or an unconnected supply;
- `scripts/check_floorplan.tcl` on the placed partition (utilization, keep-outs, pin sides, macro
  orientation, routing layers, scan flops);
- `signoff run --early` on the placed partition and on the top's synthesized netlist.

From a clean clone on 15 cores, with a sign-off run beside it, it took 12 minutes on commit
`df03731` and printed `ci: 9 passed, 0 failed`.

`make signoff` builds every level from the sources to GDS and runs `signoff` whole on the
partition and then on the top, the own checks (`make checks`: the scan shift simulation of every
chain at both levels, the four-state simulation, the edge bank test, flat timing and the clock
tree across the hierarchy, and the top's floorplan check) and the hand-off views of the block
(`make handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and one SDC for each mode,
with the partition's views, in `build/handoff/`; the integration notes are
`doc/integration.rst`). Each step runs even when an earlier one fails. `SIGNOFF_CORES` (12 by
default) sets each sign-off run's cores and `SIGNOFF_ARGS` adds arguments such as `--record`.
From a clean checkout on 15 cores at 6 cores a step, it took 96 minutes (run 49). The drop maps
in `runs/` are drawn by `scripts/drop_map.py` from a sign-off folder, and
`scripts/tap_currents.py` gives each supply tap's current from one. Other targets: `make finish-stripe`,
`make eco-stripe` (the edits on the routed partition, which its sign-off reads), `make
abstract-stripe` (partition views for the top, one corner a session;
`STRIPE_ABSTRACT_SOURCE=6_final` takes them from the edited routed partition), `make top-place`,
`make top-finish`, `make top-floorplan-check`, `make image-stripe-routed`, `make top-image`, and
`tests/bench.sh` and `tests/lanes.sh` for the bench outside sign-off (the latter at 6 and 7
lanes).
`build/` holds every generated file and is not part of the repository.
