include = "signoff/tex_top.limits.toml"
design = "design.json"
patience = 4

# folders of the top's layout and of the partition's views, by default those of the edited and
# routed partition; -D top=... and -D stripe=... point elsewhere
[vars]
top = "build/tex_top"
stripe = "build/tex_stripe/results/ihp-sg13g2/tex_stripe/eco2"

[files]
synth = "$top/tex_top.synth.v"
odb = "$top/tex_top.final.odb"
gds = "$top/tex_top.final.gds"

# The extra rules are left out here, as the release bars leave them out above 10,000 cells. Two of
# their parts ran for almost three hours on the top and had not ended (runs/010). The partition's
# runs keep them.
[decks]
extra_rules = false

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

# release of the AHB reset, at most 3 ns after a rising hclk edge (Koyukuk-TEX Interface,
# section Resets); the AHB-Lite budgets of the specification name the bus signals only
[[timing.port]]
name = ["hresetn"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]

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
reason = "loaded by the hclk side in the address and data phases and not reset, so they hold from before the request rises until the next access, through hresetn too; taken on clk only when an access starts, after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "link_up"]
reason = "acknowledge and link state from the clk side, taken on hclk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_error"]
reason = "written by the clk side on the edge that raises the acknowledge and not reset, so they hold while the synchronized acknowledge can still be seen, through rst_n too; taken on hclk only after the synchronized acknowledge"

# memory BIST, started and read through the TAP
[[crossing]]
scheme = "synchroniser"
from = ["bist_request"]
reason = "BIST start request from the TAP, taken on clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_busy", "bist_done"]
reason = "BIST status, busy and done changing on one clk edge, taken on tck through a two-flop synchronizer and accepted only when two successive samples agree, so one state is seen at a time"

[[crossing]]
scheme = "qualified"
from = ["bist_report"]
reason = "the report is loaded on the edge that raises done and not reset, so it holds until the next run finishes, through rst_n too; the TAP takes it only while its accepted done is high, two or more tck edges after done rose"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer in every domain that it clears"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_resets.u_clk_ahb_reset.*"]
modes = ["func", "mbist"]
reason = "the AHB reset is released in step with hclk and reaches the clk side only through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["shift"]
reason = "in scan mode the synchronizers are bypassed, so the tester drives every asynchronous reset directly"

# The AHB-Lite subordinate answers every transfer alike: it needs no burst, protection or lock
# information, and HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY).
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "an AHB-Lite subordinate that treats every transfer alike reads only HTRANS[1] of the transfer attributes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the top's flip-flops by scan flip-flops and stitches chains 4 to 7 after synthesis"

[power]
# measured over the frames in which every lane is busy, from the first to the last trace of
# the workload's measured rows; before them the run loads coefficients with the lanes idle
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# The trace FIFO memories get the power of the accesses that the workload does not make and the
# power virus does (specification, section SRAM duty and power virus).
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 4.11
# Six TopMetal2 taps a rail on the core ring: x at 1/6, 1/2 and 5/6 of the die width, y on the
# middle of the rail's ring wire, 6.49 um (VDD, outer) and 21.99 um (VSS, inner) inside the south
# and north die edges. The die is 4921.92 x 1640.52 um; the taps move with the outline.
sources.VDD = [["TopMetal2", 820.32, 6.49], ["TopMetal2", 2460.96, 6.49], ["TopMetal2", 4101.6, 6.49],
               ["TopMetal2", 820.32, 1634.03], ["TopMetal2", 2460.96, 1634.03], ["TopMetal2", 4101.6, 1634.03]]
sources.VSS = [["TopMetal2", 820.32, 21.99], ["TopMetal2", 2460.96, 21.99], ["TopMetal2", 4101.6, 21.99],
               ["TopMetal2", 820.32, 1618.53], ["TopMetal2", 2460.96, 1618.53], ["TopMetal2", 4101.6, 1618.53]]

# code that no input reaches
[[coverage.exclude]]
module = "tex_stripe_lane_control"
text = ["offset == 3'd0 ? new_", "if (reads) begin", "if (!(offset == 3'd0 && completes)) begin"]
reason = "With LANES = 8 the offset is constant 0, so every lane cycle reads a new coefficient pair and completes it. These arms serve 6 and 7 lanes."

[[coverage.exclude]]
module = "tex_stripe_well_accumulator"
text = ["end else if (opens[d]) begin"]
reason = "A well opens in mid-step only at a nonzero lane offset, which LANES = 8 never has."

[[coverage.exclude]]
module = "tex_stripe_edge_bank"
text = ["queue_valid[l][0] ? queue_", "if (pop[l]) begin", "queue_valid[l][1] ? queue_", "if (!queue_valid[l][0]) begin", "if (!queue_valid[l][1]) begin"]
reason = "The four stripes run in lockstep, and a link beat reaches its side at least three cycles away from any deposit of the lanes on that side. It never waits, and the holding queue stays empty."

[[coverage.exclude]]
module = "tex_top_ahb_bridge"
text = ["default: begin"]
reason = "The state register holds only the five encoded states, each with its own arm."

[[coverage.exclude]]
module = "tex_top_mbist"
text = ["default: begin"]
reason = "The state register holds only the six encoded states, each with its own arm."

[[coverage.exclude]]
module = "tex_top_config_bus"
text = ["default: begin"]
reason = "A write to ID, STATUS, BIST_FAIL or an unassigned register word is refused with ERROR, so no register write reaches this arm."
