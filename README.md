# Koyukuk-TEX

Koyukuk-TEX is the per-well trace extractor of a zero-mode-waveguide sequencing readout chip. It
turns raw pixels into four dye amplitudes per well per frame, for up to 480,000 wells at 100
frames/s, by applying a 4x16 pseudo-inverse block of 12-bit coefficients to the 4x4 pixel window of
each well. It is one hardened block in IHP SG13G2 at 135 MHz: the top level `tex_top` holds four
copies of the stripe partition `tex_stripe` (128 wells wide each) and 18 SRAMs in all. The
specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review
of the plan is `doc/design_review.rst`.

![Placed top level](runs/tex_top_placed.png)

The picture shows the placed top level (runs/003): the four partitions in one row, the north strip
with the pixel distributor and the first pass-through stage, the south strip with the trace FIFO
memories on both sides of the centre channel, and the west column. The partition's own picture is
in runs/002.

## Status

The design is not signed off. The RTL of both levels, the testbench and the flow through
placement are in place; clock trees, routing, GDS, IR drop and whole sign-off runs have not been
made yet. RTL freeze has not been declared. Figures below come from commit
`7c5f3e7` (RTL and flow unchanged since) and the runs named in the last column (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk period | 7.407 ns | placed slow-corner WNS: partition +0.37 ns, top -0.195 ns (target at placement: -0.37) | runs/002, runs/003 |
| throughput (`bench_wells_per_kcycle`) | at least 356 | 501 | bench workload, 8 lanes |
| wells per lane per 1,000 cycles | at least 61.9 | 62.6 | bench workload |
| lanes | 6 to 8 | 8 | runs/001 |
| partition cells (planned 17,000, ceiling 34,000) | 51,000 at synthesis | 18,282 without buffers | runs/001, runs/002 |
| top's own cells (planned 13,000, ceiling 26,000) | 39,000 at synthesis | 16,507 without buffers and ties | runs/001, runs/003 |
| partition starting utilization | 52% | 51.7% | runs/002 |
| top outline | about 3:1 | 4,831.2 x 1,610.3 um (3.0:1) | runs/003 |
| mutants, top | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | runs/004 |
| mutants, partition | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | runs/004 |
| hold, clk skew, insertion delay, IR drop, DRC, LVS | see the limits files | not run | |

## Open items

- Everything after placement: scan stitching, clock trees with the SRAM branch taken early (hold at
  the SRAM inputs misses by up to 0.65 ns before the tree, an estimate), routing, GDS and hand-off
  views, extraction, the power-virus power and IR runs at both levels, flat timing across the
  hierarchy, the skew and scan-shift scripts and whole sign-off runs. `signoff/pending` does not
  exist yet because no whole sign-off run has been made; the checks that CI runs pass.
- The top is placed against the partition's views written from its placed, unrouted database.
- Two top-level select paths miss by 0.19 and 0.02 ns at placement (runs/003).
- The edge bank's link holding queue is never filled by the bench, because the stripes run in
  lockstep; its latency and overflow assertions hold in every run, but the collision is not
  exercised.
- The top's general mutant bar is met with no margin (26 of 30).
- `hresetn` resets the AHB response logic directly, relying on AHB's release synchronous to `hclk`;
  the constraints bound it by `set_max_delay` only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tex_pkg.sv` holds `LANES` and shared sizes |
| `tb/` | the self-checking top-level testbench and behavioural SRAM models with fault injection |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) and the flow's own SDC |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks for `tex_stripe` and `tex_top` |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `doc/` | specification, interface, review table |
| `runs/` | run table and records, layout pictures |

## Building and testing

Required tools, all installed on the build machine: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make ci` (what `.ci/run` calls). It runs, partly side by side:

- `signoff run signoff/tex_top.toml --only lock,design,bench,mutants` and the same for
  `signoff/tex_stripe.toml` (the partition is tested inside the top's bench as `dut.u_stripe_1`);
- the partition flow through placement (`make place-stripe`), which stops on an unmatched
  constraint, an unconstrained endpoint, an illegal macro or an unconnected supply;
- `scripts/check_floorplan.tcl` on the placed partition (utilization, keep-outs, pin sides, macro
  orientation, routing layers, scan flops);
- `signoff run --early` on the placed partition and on the top's synthesized netlist.

From a clean clone on 15 cores it took 17 minutes and printed `ci: 7 passed, 0 failed`.

Other targets: `make place-stripe`, `make abstract-stripe` (partition views for the top, one corner
a session), `make top-place`, `make image-stripe`, `make top-image`, and `tests/bench.sh` and
`tests/lanes.sh` for the bench outside sign-off (the latter at 6 and 7 lanes). `build/` holds every
generated file and is not part of the repository.
