include = "signoff/tex_stripe.limits.toml"
design = "designs/tex_stripe.json"

[vars]
results = "build/tex_stripe/results/ihp-sg13g2/tex_stripe/eco2"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "tb/models/tex_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv", "tb/models/tex_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv", "tb/models/tex_sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tex_stripe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_stripe/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tex_stripe/mbist.sdc"]

[timing]
max_fanout = 8

# Every port is registered next to its pin, so the partition keeps 40% of the period
# for its side of a port path and leaves 60% to the top.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flip-flop by a mux-D scan flip-flop and stitches four chains after synthesis"

# The workload run makes only the accesses that the function needs; the power virus accesses
# every port of every SRAM in every cycle. The difference is added per instance, from the typical
# Liberty energies (the derivation is in the specification, section SRAM duty and power virus).
[power]
mode = "func"
workload = "test=workload"
# measured over the frames in which every lane is busy, from the first to the last trace of
# the workload's measured rows; before them the run loads coefficients with the lanes idle
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 6.16
macro_mw.RM_IHPSG13_1P_256x16_c2_bm_bist = 1.68

# the partition at its own ports: configuration around bist_enable, reset values, link beats
# that meet the lanes' deposits
[[extra_bench]]
top = "tex_stripe_tb"
files = ["tests/stripe_tb.sv"]
plusargs = ["+test=config", "+test=links"]

# code that no input reaches
[[coverage.exclude]]
module = "tex_stripe_lane_control"
text = ["offset == 3'd0 ? new_", "if (reads) begin", "if (!(offset == 3'd0 && completes)) begin"]
reason = "With LANES = 8 the offset is constant 0, so every lane cycle reads a new coefficient pair and completes it. These arms serve 6 and 7 lanes."

[[coverage.exclude]]
module = "tex_stripe_well_accumulator"
text = ["end else if (opens[d]) begin"]
reason = "A well opens in mid-step only at a nonzero lane offset, which LANES = 8 never has."
