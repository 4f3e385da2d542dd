include = "signoff/tex_top.limits.toml"
design = "design.json"
patience = 4

# folder of the partition's views; -D stripe=... points elsewhere
[vars]
stripe = "build/tex_stripe/results/ihp-sg13g2/tex_stripe/base"

[files]
synth = "build/tex_top/tex_top.synth.v"
odb = "build/tex_top/tex_top.final.odb"
gds = "build/tex_top/tex_top.final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "tb/models/tex_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv", "tb/models/tex_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv", "tb/models/tex_sram_model.sv"]

[[macro]]
name = "tex_stripe"
lef = "$stripe/tex_stripe.lef"
gds = "$stripe/6_final.gds"
lib = { slow = "$stripe/tex_stripe_slow.lib", typical = "$stripe/tex_stripe_typ.lib", fast = "$stripe/tex_stripe_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tex_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tex_top/mbist.sdc"]

# AHB bridge, four-phase handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["request"]
reason = "access request from the hclk side, taken on clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["access_write", "access_address", "access_wdata"]
reason = "held by the hclk side while the request is up, and taken on clk only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "link_up"]
reason = "acknowledge and link state from the clk side, taken on hclk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_error"]
reason = "held by the clk side while the acknowledge is up, and taken on hclk only after the synchronized acknowledge"

# memory BIST, started and read through the TAP
[[crossing]]
scheme = "synchroniser"
from = ["bist_request"]
reason = "BIST start request from the TAP, taken on clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_busy", "bist_done"]
reason = "BIST status, taken on tck through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["bist_report"]
reason = "fail flags are loaded once before done rises and then held; the TAP takes them only while the synchronized done is high"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["func", "mbist"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["shift"]
reason = "in scan mode the synchronizers are bypassed, so the tester drives every asynchronous reset directly"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the top's flip-flops by scan flip-flops and stitches chains 4 to 7 after synthesis"

# Six TopMetal2 taps a rail on the core ring: x at 1/6, 1/2 and 5/6 of the die width, y on the
# middle of the rail's ring wire, 7.24 um (VDD, outer) and 21.24 um (VSS, inner) inside the south
# and north die edges. The die is 4831.20 x 1610.28 um; the taps move with the outline.
[power]
sources.VDD = [["TopMetal2", 805.2, 7.24], ["TopMetal2", 2415.6, 7.24], ["TopMetal2", 4026.0, 7.24],
               ["TopMetal2", 805.2, 1603.04], ["TopMetal2", 2415.6, 1603.04], ["TopMetal2", 4026.0, 1603.04]]
sources.VSS = [["TopMetal2", 805.2, 21.24], ["TopMetal2", 2415.6, 21.24], ["TopMetal2", 4026.0, 21.24],
               ["TopMetal2", 805.2, 1589.04], ["TopMetal2", 2415.6, 1589.04], ["TopMetal2", 4026.0, 1589.04]]
