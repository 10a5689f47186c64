include = "signoff/prd.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"
kit = "build/kit_update"

[files]
synth = "$flow/results/ihp-sg13g2/prd/eco/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/prd/eco/6_final.odb"
gds = "$flow/results/ihp-sg13g2/prd/eco/6_final.gds"

# the updated kit (Patchouli-PRD ECO, Kit update)

[[corner]]
name = "slow_1p08V_125C"
lib = ["$kit/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "$kit/pdk/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["$kit/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "$kit/pdk/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$kit/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "$kit/pdk/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"

[platform]
lef = ["$kit/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$kit/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
gds = ["$kit/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds"]
netlist = ["$kit/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl"]

# The start is the base's final database with the withdrawn cells swapped
# in place, which the ECO's first pass writes before any repair. Sign-off
# reads a netlist with the updated Liberty, which has no model of the
# withdrawn cells, so against the base itself every delay gate and
# sg13g2_mux2_1 read as a changed cell (3,620 logic changes on run 16's
# database). equiv proves the final netlist against synthesis. The ECO
# adds buffers and resizes and moves cells, so placement and the netlist may
# differ from the start; the function, the clock tree, the ports and the
# floorplan may not.
[frozen]
start = "$flow/results/ihp-sg13g2/prd/eco/5_eco_swap.odb"
keep = ["outline", "pins", "pin_order", "ports", "logic", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into chains after global placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]"]
reason = "bits 62 to 57 of every report beat are 0 (Patchouli-PRD interface, entry and status beats); bit 63 marks the status beat"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "bits 63 to 60 of a tone beat are ignored, and configuration beats carry nothing above bit 39 (Patchouli-PRD interface, tone and configuration packets)"

# Clock-domain crossings (Patchouli-PRD specification, clocks and resets)

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through two-flop reset synchronizers: core_rst_n into u_core_reset_sync (core_clk), fe_rst_n into u_fe_reset_sync (fe_clk), and u_fe_reset_sync's output with core_rst_n into u_enable_reset_sync (fe_clk), which gives the ingress enable, so fe_rst_n is sampled by one synchronizer only"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.wr_gray", "u_ingress.rd_gray", "u_ingress.rd_bin[3]"]
reason = "FIFO pointers in Gray code, each bit through a two-flop synchronizer into the other clock (rd_bin[3] is rd_gray[3], which synthesis merges); the write pointer also passes four flops against the ingress enable's two"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_enable_reset_sync.stage[1]"]
reason = "ingress enable (fe_clk reset synchronizer output) into core_clk through the two-flop u_enable_sync; the core side holds the ingress clear until it sees the enable"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.g_entry[*].word"]
to = ["u_ingress.beat_data", "u_ingress.beat_last", "u_ingress.beat_user"]
reason = "FIFO words: written on fe_clk and read on core_clk only once the synchronized write pointer shows them written; a word is not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fe_rst_n", "s_axis_tdata", "s_axis_tlast", "s_axis_tuser", "s_axis_tvalid", "m_axis_tready"]
modes = ["shift"]
reason = "shift mode: test_mode bypasses the reset synchronizers so that the tester drives every register's reset from the port, and the tester holds the resets inactive and the stream inputs constant while it shifts and captures; scan data moves only through the chains"

# Release 1.1 takes the block's power 10% below release 1.0 (108.1 mW on the
# ECO database in run 41), because the payload's baseband chip carries
# eight blocks.
[[goal]]
figure = "power_mw"
max = 97.3
