# Engine top sign-off
include = "signoff/mme_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/mme_top/results/asap7/mme_top/base/1_2_yosys.v"
odb = "build/flow/mme_top/results/asap7/mme_top/base/6_final.odb"
gds = "build/flow/mme_top/results/asap7/mme_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mme_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mme_top_shift.sdc"]

# Port drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock phase from the chip's clock controller
[[timing.port]]
name = ["axi_phase"]
input_ns = [0.0, 0.5]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = ["op_*", "rd_*", "trc_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports from the tester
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

# Hardened partitions
[[macro]]
name = "mme_seq"
lef = "build/flow/mme_seq/views/mme_seq.lef"
gds = "build/flow/mme_seq/results/asap7/mme_seq/base/6_final.gds"
lib = { slow = "build/flow/mme_seq/views/mme_seq_slow.lib", typical = "build/flow/mme_seq/views/mme_seq_typical.lib", fast = "build/flow/mme_seq/views/mme_seq_fast.lib" }

[[macro]]
name = "mme_bank"
lef = "build/flow/mme_bank/views/mme_bank.lef"
gds = "build/flow/mme_bank/results/asap7/mme_bank/base/6_final.gds"
lib = { slow = "build/flow/mme_bank/views/mme_bank_slow.lib", typical = "build/flow/mme_bank/views/mme_bank_typical.lib", fast = "build/flow/mme_bank/views/mme_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from outside the engine, synchronized on core_clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI reset from outside the engine, synchronized on axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets off, so the raw resets reach no register that shifts"

# Bump pads, 16 um on M9, 50 um apart for each rail
# Source points lie on the three M9 straps of the pad's rail under each pad, 6 um apart.
[power]
sources.VDD = [
  ["M9", 5.5, 6.5], ["M9", 5.5, 12.5], ["M9", 5.5, 18.5], ["M9", 11.5, 6.5], ["M9", 11.5, 12.5], ["M9", 11.5, 18.5], ["M9", 17.5, 6.5], ["M9", 17.5, 12.5], ["M9", 17.5, 18.5],
  ["M9", 5.5, 56.5], ["M9", 5.5, 62.5], ["M9", 5.5, 68.5], ["M9", 11.5, 56.5], ["M9", 11.5, 62.5], ["M9", 11.5, 68.5], ["M9", 17.5, 56.5], ["M9", 17.5, 62.5], ["M9", 17.5, 68.5],
  ["M9", 5.5, 106.5], ["M9", 5.5, 112.5], ["M9", 5.5, 118.5], ["M9", 11.5, 106.5], ["M9", 11.5, 112.5], ["M9", 11.5, 118.5], ["M9", 17.5, 106.5], ["M9", 17.5, 112.5], ["M9", 17.5, 118.5],
  ["M9", 5.5, 156.5], ["M9", 5.5, 162.5], ["M9", 5.5, 168.5], ["M9", 11.5, 156.5], ["M9", 11.5, 162.5], ["M9", 11.5, 168.5], ["M9", 17.5, 156.5], ["M9", 17.5, 162.5], ["M9", 17.5, 168.5],
  ["M9", 55.5, 6.5], ["M9", 55.5, 12.5], ["M9", 55.5, 18.5], ["M9", 61.5, 6.5], ["M9", 61.5, 12.5], ["M9", 61.5, 18.5], ["M9", 67.5, 6.5], ["M9", 67.5, 12.5], ["M9", 67.5, 18.5],
  ["M9", 55.5, 56.5], ["M9", 55.5, 62.5], ["M9", 55.5, 68.5], ["M9", 61.5, 56.5], ["M9", 61.5, 62.5], ["M9", 61.5, 68.5], ["M9", 67.5, 56.5], ["M9", 67.5, 62.5], ["M9", 67.5, 68.5],
  ["M9", 55.5, 106.5], ["M9", 55.5, 112.5], ["M9", 55.5, 118.5], ["M9", 61.5, 106.5], ["M9", 61.5, 112.5], ["M9", 61.5, 118.5], ["M9", 67.5, 106.5], ["M9", 67.5, 112.5], ["M9", 67.5, 118.5],
  ["M9", 55.5, 156.5], ["M9", 55.5, 162.5], ["M9", 55.5, 168.5], ["M9", 61.5, 156.5], ["M9", 61.5, 162.5], ["M9", 61.5, 168.5], ["M9", 67.5, 156.5], ["M9", 67.5, 162.5], ["M9", 67.5, 168.5],
  ["M9", 105.5, 6.5], ["M9", 105.5, 12.5], ["M9", 105.5, 18.5], ["M9", 111.5, 6.5], ["M9", 111.5, 12.5], ["M9", 111.5, 18.5], ["M9", 117.5, 6.5], ["M9", 117.5, 12.5], ["M9", 117.5, 18.5],
  ["M9", 105.5, 56.5], ["M9", 105.5, 62.5], ["M9", 105.5, 68.5], ["M9", 111.5, 56.5], ["M9", 111.5, 62.5], ["M9", 111.5, 68.5], ["M9", 117.5, 56.5], ["M9", 117.5, 62.5], ["M9", 117.5, 68.5],
  ["M9", 105.5, 106.5], ["M9", 105.5, 112.5], ["M9", 105.5, 118.5], ["M9", 111.5, 106.5], ["M9", 111.5, 112.5], ["M9", 111.5, 118.5], ["M9", 117.5, 106.5], ["M9", 117.5, 112.5], ["M9", 117.5, 118.5],
  ["M9", 105.5, 156.5], ["M9", 105.5, 162.5], ["M9", 105.5, 168.5], ["M9", 111.5, 156.5], ["M9", 111.5, 162.5], ["M9", 111.5, 168.5], ["M9", 117.5, 156.5], ["M9", 117.5, 162.5], ["M9", 117.5, 168.5],
  ["M9", 155.5, 6.5], ["M9", 155.5, 12.5], ["M9", 155.5, 18.5], ["M9", 161.5, 6.5], ["M9", 161.5, 12.5], ["M9", 161.5, 18.5], ["M9", 167.5, 6.5], ["M9", 167.5, 12.5], ["M9", 167.5, 18.5],
  ["M9", 155.5, 56.5], ["M9", 155.5, 62.5], ["M9", 155.5, 68.5], ["M9", 161.5, 56.5], ["M9", 161.5, 62.5], ["M9", 161.5, 68.5], ["M9", 167.5, 56.5], ["M9", 167.5, 62.5], ["M9", 167.5, 68.5],
  ["M9", 155.5, 106.5], ["M9", 155.5, 112.5], ["M9", 155.5, 118.5], ["M9", 161.5, 106.5], ["M9", 161.5, 112.5], ["M9", 161.5, 118.5], ["M9", 167.5, 106.5], ["M9", 167.5, 112.5], ["M9", 167.5, 118.5],
  ["M9", 155.5, 156.5], ["M9", 155.5, 162.5], ["M9", 155.5, 168.5], ["M9", 161.5, 156.5], ["M9", 161.5, 162.5], ["M9", 161.5, 168.5], ["M9", 167.5, 156.5], ["M9", 167.5, 162.5], ["M9", 167.5, 168.5],
  ["M9", 205.5, 6.5], ["M9", 205.5, 12.5], ["M9", 205.5, 18.5], ["M9", 211.5, 6.5], ["M9", 211.5, 12.5], ["M9", 211.5, 18.5], ["M9", 217.5, 6.5], ["M9", 217.5, 12.5], ["M9", 217.5, 18.5],
  ["M9", 205.5, 56.5], ["M9", 205.5, 62.5], ["M9", 205.5, 68.5], ["M9", 211.5, 56.5], ["M9", 211.5, 62.5], ["M9", 211.5, 68.5], ["M9", 217.5, 56.5], ["M9", 217.5, 62.5], ["M9", 217.5, 68.5],
  ["M9", 205.5, 106.5], ["M9", 205.5, 112.5], ["M9", 205.5, 118.5], ["M9", 211.5, 106.5], ["M9", 211.5, 112.5], ["M9", 211.5, 118.5], ["M9", 217.5, 106.5], ["M9", 217.5, 112.5], ["M9", 217.5, 118.5],
  ["M9", 205.5, 156.5], ["M9", 205.5, 162.5], ["M9", 205.5, 168.5], ["M9", 211.5, 156.5], ["M9", 211.5, 162.5], ["M9", 211.5, 168.5], ["M9", 217.5, 156.5], ["M9", 217.5, 162.5], ["M9", 217.5, 168.5],
  ["M9", 255.5, 6.5], ["M9", 255.5, 12.5], ["M9", 255.5, 18.5], ["M9", 261.5, 6.5], ["M9", 261.5, 12.5], ["M9", 261.5, 18.5], ["M9", 267.5, 6.5], ["M9", 267.5, 12.5], ["M9", 267.5, 18.5],
  ["M9", 255.5, 56.5], ["M9", 255.5, 62.5], ["M9", 255.5, 68.5], ["M9", 261.5, 56.5], ["M9", 261.5, 62.5], ["M9", 261.5, 68.5], ["M9", 267.5, 56.5], ["M9", 267.5, 62.5], ["M9", 267.5, 68.5],
  ["M9", 255.5, 106.5], ["M9", 255.5, 112.5], ["M9", 255.5, 118.5], ["M9", 261.5, 106.5], ["M9", 261.5, 112.5], ["M9", 261.5, 118.5], ["M9", 267.5, 106.5], ["M9", 267.5, 112.5], ["M9", 267.5, 118.5],
  ["M9", 255.5, 156.5], ["M9", 255.5, 162.5], ["M9", 255.5, 168.5], ["M9", 261.5, 156.5], ["M9", 261.5, 162.5], ["M9", 261.5, 168.5], ["M9", 267.5, 156.5], ["M9", 267.5, 162.5], ["M9", 267.5, 168.5],
  ["M9", 305.5, 6.5], ["M9", 305.5, 12.5], ["M9", 305.5, 18.5], ["M9", 311.5, 6.5], ["M9", 311.5, 12.5], ["M9", 311.5, 18.5], ["M9", 317.5, 6.5], ["M9", 317.5, 12.5], ["M9", 317.5, 18.5],
  ["M9", 305.5, 56.5], ["M9", 305.5, 62.5], ["M9", 305.5, 68.5], ["M9", 311.5, 56.5], ["M9", 311.5, 62.5], ["M9", 311.5, 68.5], ["M9", 317.5, 56.5], ["M9", 317.5, 62.5], ["M9", 317.5, 68.5],
  ["M9", 305.5, 106.5], ["M9", 305.5, 112.5], ["M9", 305.5, 118.5], ["M9", 311.5, 106.5], ["M9", 311.5, 112.5], ["M9", 311.5, 118.5], ["M9", 317.5, 106.5], ["M9", 317.5, 112.5], ["M9", 317.5, 118.5],
  ["M9", 305.5, 156.5], ["M9", 305.5, 162.5], ["M9", 305.5, 168.5], ["M9", 311.5, 156.5], ["M9", 311.5, 162.5], ["M9", 311.5, 168.5], ["M9", 317.5, 156.5], ["M9", 317.5, 162.5], ["M9", 317.5, 168.5],
  ["M9", 355.5, 6.5], ["M9", 355.5, 12.5], ["M9", 355.5, 18.5], ["M9", 361.5, 6.5], ["M9", 361.5, 12.5], ["M9", 361.5, 18.5], ["M9", 367.5, 6.5], ["M9", 367.5, 12.5], ["M9", 367.5, 18.5],
  ["M9", 355.5, 56.5], ["M9", 355.5, 62.5], ["M9", 355.5, 68.5], ["M9", 361.5, 56.5], ["M9", 361.5, 62.5], ["M9", 361.5, 68.5], ["M9", 367.5, 56.5], ["M9", 367.5, 62.5], ["M9", 367.5, 68.5],
  ["M9", 355.5, 106.5], ["M9", 355.5, 112.5], ["M9", 355.5, 118.5], ["M9", 361.5, 106.5], ["M9", 361.5, 112.5], ["M9", 361.5, 118.5], ["M9", 367.5, 106.5], ["M9", 367.5, 112.5], ["M9", 367.5, 118.5],
  ["M9", 355.5, 156.5], ["M9", 355.5, 162.5], ["M9", 355.5, 168.5], ["M9", 361.5, 156.5], ["M9", 361.5, 162.5], ["M9", 361.5, 168.5], ["M9", 367.5, 156.5], ["M9", 367.5, 162.5], ["M9", 367.5, 168.5],
]
sources.VSS = [
  ["M9", 30.5, 31.5], ["M9", 30.5, 37.5], ["M9", 30.5, 43.5], ["M9", 36.5, 31.5], ["M9", 36.5, 37.5], ["M9", 36.5, 43.5], ["M9", 42.5, 31.5], ["M9", 42.5, 37.5], ["M9", 42.5, 43.5],
  ["M9", 30.5, 81.5], ["M9", 30.5, 87.5], ["M9", 30.5, 93.5], ["M9", 36.5, 81.5], ["M9", 36.5, 87.5], ["M9", 36.5, 93.5], ["M9", 42.5, 81.5], ["M9", 42.5, 87.5], ["M9", 42.5, 93.5],
  ["M9", 30.5, 131.5], ["M9", 30.5, 137.5], ["M9", 30.5, 143.5], ["M9", 36.5, 131.5], ["M9", 36.5, 137.5], ["M9", 36.5, 143.5], ["M9", 42.5, 131.5], ["M9", 42.5, 137.5], ["M9", 42.5, 143.5],
  ["M9", 30.5, 181.5], ["M9", 30.5, 187.5], ["M9", 30.5, 193.5], ["M9", 36.5, 181.5], ["M9", 36.5, 187.5], ["M9", 36.5, 193.5], ["M9", 42.5, 181.5], ["M9", 42.5, 187.5], ["M9", 42.5, 193.5],
  ["M9", 80.5, 31.5], ["M9", 80.5, 37.5], ["M9", 80.5, 43.5], ["M9", 86.5, 31.5], ["M9", 86.5, 37.5], ["M9", 86.5, 43.5], ["M9", 92.5, 31.5], ["M9", 92.5, 37.5], ["M9", 92.5, 43.5],
  ["M9", 80.5, 81.5], ["M9", 80.5, 87.5], ["M9", 80.5, 93.5], ["M9", 86.5, 81.5], ["M9", 86.5, 87.5], ["M9", 86.5, 93.5], ["M9", 92.5, 81.5], ["M9", 92.5, 87.5], ["M9", 92.5, 93.5],
  ["M9", 80.5, 131.5], ["M9", 80.5, 137.5], ["M9", 80.5, 143.5], ["M9", 86.5, 131.5], ["M9", 86.5, 137.5], ["M9", 86.5, 143.5], ["M9", 92.5, 131.5], ["M9", 92.5, 137.5], ["M9", 92.5, 143.5],
  ["M9", 80.5, 181.5], ["M9", 80.5, 187.5], ["M9", 80.5, 193.5], ["M9", 86.5, 181.5], ["M9", 86.5, 187.5], ["M9", 86.5, 193.5], ["M9", 92.5, 181.5], ["M9", 92.5, 187.5], ["M9", 92.5, 193.5],
  ["M9", 130.5, 31.5], ["M9", 130.5, 37.5], ["M9", 130.5, 43.5], ["M9", 136.5, 31.5], ["M9", 136.5, 37.5], ["M9", 136.5, 43.5], ["M9", 142.5, 31.5], ["M9", 142.5, 37.5], ["M9", 142.5, 43.5],
  ["M9", 130.5, 81.5], ["M9", 130.5, 87.5], ["M9", 130.5, 93.5], ["M9", 136.5, 81.5], ["M9", 136.5, 87.5], ["M9", 136.5, 93.5], ["M9", 142.5, 81.5], ["M9", 142.5, 87.5], ["M9", 142.5, 93.5],
  ["M9", 130.5, 131.5], ["M9", 130.5, 137.5], ["M9", 130.5, 143.5], ["M9", 136.5, 131.5], ["M9", 136.5, 137.5], ["M9", 136.5, 143.5], ["M9", 142.5, 131.5], ["M9", 142.5, 137.5], ["M9", 142.5, 143.5],
  ["M9", 130.5, 181.5], ["M9", 130.5, 187.5], ["M9", 130.5, 193.5], ["M9", 136.5, 181.5], ["M9", 136.5, 187.5], ["M9", 136.5, 193.5], ["M9", 142.5, 181.5], ["M9", 142.5, 187.5], ["M9", 142.5, 193.5],
  ["M9", 180.5, 31.5], ["M9", 180.5, 37.5], ["M9", 180.5, 43.5], ["M9", 186.5, 31.5], ["M9", 186.5, 37.5], ["M9", 186.5, 43.5], ["M9", 192.5, 31.5], ["M9", 192.5, 37.5], ["M9", 192.5, 43.5],
  ["M9", 180.5, 81.5], ["M9", 180.5, 87.5], ["M9", 180.5, 93.5], ["M9", 186.5, 81.5], ["M9", 186.5, 87.5], ["M9", 186.5, 93.5], ["M9", 192.5, 81.5], ["M9", 192.5, 87.5], ["M9", 192.5, 93.5],
  ["M9", 180.5, 131.5], ["M9", 180.5, 137.5], ["M9", 180.5, 143.5], ["M9", 186.5, 131.5], ["M9", 186.5, 137.5], ["M9", 186.5, 143.5], ["M9", 192.5, 131.5], ["M9", 192.5, 137.5], ["M9", 192.5, 143.5],
  ["M9", 180.5, 181.5], ["M9", 180.5, 187.5], ["M9", 180.5, 193.5], ["M9", 186.5, 181.5], ["M9", 186.5, 187.5], ["M9", 186.5, 193.5], ["M9", 192.5, 181.5], ["M9", 192.5, 187.5], ["M9", 192.5, 193.5],
  ["M9", 230.5, 31.5], ["M9", 230.5, 37.5], ["M9", 230.5, 43.5], ["M9", 236.5, 31.5], ["M9", 236.5, 37.5], ["M9", 236.5, 43.5], ["M9", 242.5, 31.5], ["M9", 242.5, 37.5], ["M9", 242.5, 43.5],
  ["M9", 230.5, 81.5], ["M9", 230.5, 87.5], ["M9", 230.5, 93.5], ["M9", 236.5, 81.5], ["M9", 236.5, 87.5], ["M9", 236.5, 93.5], ["M9", 242.5, 81.5], ["M9", 242.5, 87.5], ["M9", 242.5, 93.5],
  ["M9", 230.5, 131.5], ["M9", 230.5, 137.5], ["M9", 230.5, 143.5], ["M9", 236.5, 131.5], ["M9", 236.5, 137.5], ["M9", 236.5, 143.5], ["M9", 242.5, 131.5], ["M9", 242.5, 137.5], ["M9", 242.5, 143.5],
  ["M9", 230.5, 181.5], ["M9", 230.5, 187.5], ["M9", 230.5, 193.5], ["M9", 236.5, 181.5], ["M9", 236.5, 187.5], ["M9", 236.5, 193.5], ["M9", 242.5, 181.5], ["M9", 242.5, 187.5], ["M9", 242.5, 193.5],
  ["M9", 280.5, 31.5], ["M9", 280.5, 37.5], ["M9", 280.5, 43.5], ["M9", 286.5, 31.5], ["M9", 286.5, 37.5], ["M9", 286.5, 43.5], ["M9", 292.5, 31.5], ["M9", 292.5, 37.5], ["M9", 292.5, 43.5],
  ["M9", 280.5, 81.5], ["M9", 280.5, 87.5], ["M9", 280.5, 93.5], ["M9", 286.5, 81.5], ["M9", 286.5, 87.5], ["M9", 286.5, 93.5], ["M9", 292.5, 81.5], ["M9", 292.5, 87.5], ["M9", 292.5, 93.5],
  ["M9", 280.5, 131.5], ["M9", 280.5, 137.5], ["M9", 280.5, 143.5], ["M9", 286.5, 131.5], ["M9", 286.5, 137.5], ["M9", 286.5, 143.5], ["M9", 292.5, 131.5], ["M9", 292.5, 137.5], ["M9", 292.5, 143.5],
  ["M9", 280.5, 181.5], ["M9", 280.5, 187.5], ["M9", 280.5, 193.5], ["M9", 286.5, 181.5], ["M9", 286.5, 187.5], ["M9", 286.5, 193.5], ["M9", 292.5, 181.5], ["M9", 292.5, 187.5], ["M9", 292.5, 193.5],
  ["M9", 330.5, 31.5], ["M9", 330.5, 37.5], ["M9", 330.5, 43.5], ["M9", 336.5, 31.5], ["M9", 336.5, 37.5], ["M9", 336.5, 43.5], ["M9", 342.5, 31.5], ["M9", 342.5, 37.5], ["M9", 342.5, 43.5],
  ["M9", 330.5, 81.5], ["M9", 330.5, 87.5], ["M9", 330.5, 93.5], ["M9", 336.5, 81.5], ["M9", 336.5, 87.5], ["M9", 336.5, 93.5], ["M9", 342.5, 81.5], ["M9", 342.5, 87.5], ["M9", 342.5, 93.5],
  ["M9", 330.5, 131.5], ["M9", 330.5, 137.5], ["M9", 330.5, 143.5], ["M9", 336.5, 131.5], ["M9", 336.5, 137.5], ["M9", 336.5, 143.5], ["M9", 342.5, 131.5], ["M9", 342.5, 137.5], ["M9", 342.5, 143.5],
  ["M9", 330.5, 181.5], ["M9", 330.5, 187.5], ["M9", 330.5, 193.5], ["M9", 336.5, 181.5], ["M9", 336.5, 187.5], ["M9", 336.5, 193.5], ["M9", 342.5, 181.5], ["M9", 342.5, 187.5], ["M9", 342.5, 193.5],
  ["M9", 380.5, 31.5], ["M9", 380.5, 37.5], ["M9", 380.5, 43.5], ["M9", 386.5, 31.5], ["M9", 386.5, 37.5], ["M9", 386.5, 43.5], ["M9", 392.5, 31.5], ["M9", 392.5, 37.5], ["M9", 392.5, 43.5],
  ["M9", 380.5, 81.5], ["M9", 380.5, 87.5], ["M9", 380.5, 93.5], ["M9", 386.5, 81.5], ["M9", 386.5, 87.5], ["M9", 386.5, 93.5], ["M9", 392.5, 81.5], ["M9", 392.5, 87.5], ["M9", 392.5, 93.5],
  ["M9", 380.5, 131.5], ["M9", 380.5, 137.5], ["M9", 380.5, 143.5], ["M9", 386.5, 131.5], ["M9", 386.5, 137.5], ["M9", 386.5, 143.5], ["M9", 392.5, 131.5], ["M9", 392.5, 137.5], ["M9", 392.5, 143.5],
  ["M9", 380.5, 181.5], ["M9", 380.5, 187.5], ["M9", 380.5, 193.5], ["M9", 386.5, 181.5], ["M9", 386.5, 187.5], ["M9", 386.5, 193.5], ["M9", 392.5, 181.5], ["M9", 392.5, 187.5], ["M9", 392.5, 193.5],
]
