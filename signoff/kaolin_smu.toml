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

# clock-domain crossings between the APB slave (pclk) and the configuration core (clk_core)
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg", "core_ready_reg", "request_reg"]
reason = "four-phase request and acknowledge, and the core's out-of-reset status, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_reset_sync.stage1_reg"]
reason = "core reset asserted asynchronously at the pin, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_slave.u_reset_sync.stage1_reg"]
reason = "APB reset asserted asynchronously at the pin, released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["read_lo[*]_reg", "read_hi[*]_reg"]
to = ["u_apb_slave.entry_lo[*]_reg", "u_apb_slave.entry_hi[*]_reg"]
reason = "read data held by the core from its acknowledge until the request falls, captured on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["request_wdata[*]_reg", "request_bank[*]_reg", "request_addr[*]_reg", "request_op[*]_reg"]
reason = "command held by the APB side from its request until the acknowledge falls, read by the core on the synchronized request"
