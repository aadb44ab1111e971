# Sequencer partition sign-off
include = "signoff/mme_seq.limits.toml"
design = "designs/mme_seq.json"

[files]
synth = "build/flow/mme_seq/results/asap7/mme_seq/base/1_2_yosys.v"
odb = "build/flow/mme_seq/results/asap7/mme_seq/base/6_final.odb"
gds = "build/flow/mme_seq/results/asap7/mme_seq/base/6_final.gds"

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
name = ["rst_n", "hold", "run", "busy", "ld_*", "bc_*", "ret_*"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]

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

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sram/fakeram7_64x28.sv"]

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
