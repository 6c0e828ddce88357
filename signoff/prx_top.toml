# ============================================================================
# prx_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/prx_top.limits.toml", "signoff/prx_top_bumps.toml"]
design  = "designs/prx_top.json"
patience = 4

[files]
synth = "build/flow/results/asap7/prx_top/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/prx_top/eco/6_final.odb"
gds   = "build/flow/results/asap7/prx_top/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/prx_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prx_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/prx_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/prx_top_mbist.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

# Hardened partition, with its views from the routed partition
[[macro]]
name = "prx_part"
lef  = "build/flow/results/asap7/prx_part/eco/prx_part.lef"
gds  = "build/flow/results/asap7/prx_part/eco/6_final.gds"
lib  = { slow = "build/flow/results/asap7/prx_part/eco/prx_part_slow.lib", fast = "build/flow/results/asap7/prx_part/eco/prx_part_fast.lib", typical = "build/flow/results/asap7/prx_part/eco/prx_part_typ.lib" }

# Reserved and unused interface bits
[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[3]"]
reason = "s_axis_tuser[3] is reserved and must be 0 (interface specification, section 2)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ transfers alike on htrans[1] and ignores IDLE and BUSY, so htrans[0] carries nothing it needs"

[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[60]", "m_axis_tdata[61]"]
reason = "m_axis_tdata[61:60] are reserved and driven 0 (interface specification, section 3)"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_test.u_reset_sync.stage"]
reason = "rst_n is asynchronous and synchronized on clk by two stages for assertion and release"

[[crossing]]
scheme = "reset"
from   = ["ahb_hresetn"]
to     = ["u_core_regs.u_fabric_reset_sync.stage"]
reason = "the fabric reset reaches the core's shadow logic through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["u_test.reset_stage3_q"]
to     = ["u_regs.u_core_reset_sync.stage"]
reason = "the core reset, synchronized into hclk, clears the fabric's request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_req", "u_core_regs.core_ack", "u_core_regs.core_loaded"]
reason = "request, acknowledge and loaded flag of the four-phase level handshake between hclk and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_addr", "u_regs.core_wdata", "u_regs.core_write", "u_regs.core_config"]
to     = ["u_core_regs.addr_q", "u_core_regs.wdata_q", "u_core_regs.write_q", "u_core_regs.config_q", "u_core_regs.state_q"]
reason = "address, data and configuration are held by the fabric while its request is up, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.core_rdata"]
to     = ["u_regs.read_data_q"]
reason = "read data are held by the core while its acknowledge is up, and taken on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["ahb_hresetn", "rst_n"]
modes  = ["capture"]
reason = "in scan test both reset pins reach the registers directly, and the tester holds them steady through capture"

[[crossing]]
scheme = "other"
from   = ["u_regs.*"]
to     = ["u_part*.scan_in"]
modes  = ["func", "mbist"]
reason = "a top chain segment, whose flip-flops are stitched in groups of one clock net, can end on a register of u_regs, the hclk domain, whose output then drives a partition's scan_in pin; that pin reaches only the SI of the partition's first scan flip-flop, and scan_en is low in functional and mbist modes, so SE is low and SI is not taken"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "SDFH*/SE" = 0, "u_part*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after floorplan and stitched after global placement; their SE pins come from the retimed scan enable register, held 0 in functional mode; the partitions' scan_in pins, which the top's chain segments drive once stitched, are read only in shift"
