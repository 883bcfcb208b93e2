include = ["signoff/kaolin_smu.limits.toml", "signoff/kaolin_smu.sources.toml"]
design = "designs/kaolin_smu.json"
patience = 4

[files]
synth = "build/top/synth/kaolin_smu.v"
odb = "build/top/final/kaolin_smu.odb"
gds = "build/top/final/kaolin_smu.gds"

# ports that the specification's limits leave out: scan, clocks and resets, and every port in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["clk_core", "pclk", "rst_n", "presetn"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pipe*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/kaolin_smu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaolin_smu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "smu_bank"
lef = "build/bank/views/smu_bank.lef"
gds = "build/bank/final/smu_bank.gds"
lib = { slow = "build/bank/views/smu_bank_SS.lib", typical = "build/bank/views/smu_bank_TT.lib", fast = "build/bank/views/smu_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and the chains are stitched after global placement"
