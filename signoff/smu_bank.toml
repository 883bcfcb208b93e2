include = "signoff/smu_bank.limits.toml"
design = "designs/smu_bank.json"

[files]
synth = "build/bank/synth/smu_bank.v"
odb = "build/bank/final/smu_bank.odb"
gds = "build/bank/final/smu_bank.gds"

# port budgets, derived from the top floorplan (Kaolin-SMU plan, Bank port budgets)
[[timing.port]]
name = ["cfg_rvalid", "cfg_rdata*"]
input_ns = [0.03, 0.3]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.03, 0.3]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/smu_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smu_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and the chains are stitched after global placement"
