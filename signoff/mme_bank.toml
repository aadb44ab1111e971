# Bank partition sign-off
include = "signoff/mme_bank.limits.toml"
design = "designs/mme_bank.json"

[files]
synth = "build/flow/mme_bank/results/asap7/mme_bank/base/1_2_yosys.v"
odb = "build/flow/mme_bank/results/asap7/mme_bank/base/6_final.odb"
gds = "build/flow/mme_bank/results/asap7/mme_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mme_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mme_bank_shift.sdc"]

# Port drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Hops to the sequencer and the top
[[timing.port]]
name = ["in0_*", "in1_*", "ret*"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]

# Core reset from the top's reset register
[[timing.port]]
name = ["rst_n"]
input_ns = [0.1, 0.778]

# Scan ports from the top
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

# Descriptor SRAM of the sequencer, which the top bench builds around this block
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sram/fakeram7_64x28.sv"]

# Bank alone, with forward tags that no traffic at the top's ports can send
[[extra_bench]]
top = "mme_bank_tb"
files = ["tb/mme_bank_tb.sv"]
plusargs = ["+test=forward", "+test=random +seed=1"]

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
