# Sequencer partition sign-off, read-sharing revision
include = "signoff/mme_seq_eco.limits.toml"
design = "build/eco/designs/mme_seq_eco.json"

[vars]
variant = "share"

[files]
synth = "build/flow/mme_seq/results/asap7/mme_seq/$variant/1_2_yosys.v"
odb = "build/flow/mme_seq/results/asap7/mme_seq/$variant/6_final.odb"
gds = "build/flow/mme_seq/results/asap7/mme_seq/$variant/6_final.gds"

# Base revision's routed layout
# The change order keeps the sequencer's ports, pins, outline, macro
# placement, power grid and clock tree. The ECO's edit moves and removes no
# base cell, because the gates that it frees stay in place as tied spares;
# its slow repair rounds resized thirteen cells that their legalization
# then moved (under except).
# The change adds no register, so the clock tree keeps its cells, places
# and sinks. The grid is not compared by layer, for the reason given; the
# project's own check (make eco-grid-frozen) compares the supply nets' special
# wires, vias and ports with the base's instead.
[frozen]
start = "build/flow/mme_seq/results/asap7/mme_seq/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_decode._1001_", "u_decode._1007_", "u_decode._1028_", "u_decode._1198_", "u_decode._1201_", "u_decode._1554_", "spare_u_issue_gate_9", "spare_u_issue_gate_10", "spare_u_issue_gate_15", "u_issue._3741_", "u_decode.place5211", "u_decode.place5210", "u_decode.place4421"]
reason = "the thirteen cells under except are cells that the slow rounds' setup repair upsized or gave a faster Vt, and that their legalization, with every unchanged cell held, then moved; they count in cells_moved against the change order's 1% of the sequencer's cells, and every other cell and macro keeps its place. The power grid is left out: [frozen] layers compares every wire, via and fill shape on a layer, and the grid's layers M1, M2, M5 and M6, and the vias from M1 to M6, also carry the signal wires of the nets that the ECO routes again; the ECO edits no supply net, and the grid and ir checks judge the grid"

[[mode]]
name = "func"
sdc = ["constraints/mme_seq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mme_seq_shift.sdc"]

# Port drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Hops to the top and the banks
[[timing.port]]
name = ["hold", "run", "busy", "ld_*", "bc_*", "ret_*"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]

# Core reset from the top's reset register
[[timing.port]]
name = ["rst_n"]
input_ns = [0.1, 0.778]

# Streams and trace, passed straight to the top ports
[[timing.port]]
name = ["op_*", "rd_*", "trc_*"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

# Scan ports from the top
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Unregistered read ready and scan inputs, held 20 ps beyond the budget
# for timing across the hierarchy
[[timing.port]]
name = ["rd_ready"]
input_ns = [-0.02, 0.54]

[[timing.port]]
name = ["scan_in*"]
input_ns = [-0.02, 0.5]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/rtl/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/rtl/sram/fakeram7_64x28.sv"]

# Sequencer alone, with LENGTH written while running, which the top refuses
[[extra_bench]]
top = "mme_seq_tb"
files = ["build/eco/tb/mme_seq_tb.sv", "build/eco/model/mme_ref.sv", "build/eco/rtl/mme_bank.sv", "build/eco/rtl/mme_bank_lane.sv"]
plusargs = ["+test=length", "+test=random +seed=1"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and the chains are stitched after global placement"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches hold the shifted bit for half a cycle where a scan chain changes clock branch or level; each feeds only a scan input"

# Offset bits above the word address
[[allow]]
what = "unread_input"
names = ["op_data[13]", "op_data[14]", "op_data[15]", "op_data[16]", "op_data[17]", "op_data[18]", "op_data[19]", "op_data[20]", "op_data[21]", "op_data[22]", "op_data[23]", "op_data[24]", "op_data[25]", "op_data[26]", "op_data[27]", "op_data[28]", "op_data[29]", "op_data[30]", "op_data[31]", "op_data[109]", "op_data[110]", "op_data[111]", "op_data[112]", "op_data[113]", "op_data[114]", "op_data[115]", "op_data[116]", "op_data[117]", "op_data[118]", "op_data[119]", "op_data[120]", "op_data[121]", "op_data[122]", "op_data[123]", "op_data[124]", "op_data[125]", "op_data[126]", "op_data[127]"]
reason = "an operand's offset is 32 bits wide and only bits 12:0 reach the 13-bit word address, so bits 31:13 of both operands are not read"
