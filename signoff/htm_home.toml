include = ["signoff/htm_home.limits.toml", "signoff/htm_home.sources.toml"]
design = "designs/htm_home.json"
# eight banks under one top: every tool gets three times its time-out
patience = 3

# the flow's results; a run kept elsewhere is judged with -D results=FOLDER
[vars]
results = "build/htm_home"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/htm_home/func.sdc", "constraints/htm_home/func_bank_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htm_home/shift.sdc"]

# scan pins are idle in functional mode and get the mesh-stop budget there
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# scan shift at 10 ns: the tester's pins keep 40% of the cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan flops, chains and clock-gate test enables are added by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_bank*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by odb after synthesis; the head flop that the stitch puts ahead of each bank chain holds the bank's scan_in pin at 0 outside shift"

# clock-domain crossings between clk and reg_clk, and the asynchronous resets (specification,
# Clocks and port budgets; interface specification, register port)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ack", "u_reg_port.core_req"]
reason = "the register port's request and acknowledge, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.sync_stage1", "u_reg_reset.sync_stage2"]
reason = "register-port reset, asserted asynchronously and released through its synchronizer on reg_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage1", "u_core_reset.sync_stage2", "u_core_reset_reg.sync_stage1", "u_core_reset_reg.sync_stage2"]
reason = "core reset, asserted asynchronously and released through its synchronizer on clk, and through a second one on reg_clk for the register side"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr_q", "u_reg_port.hold_wdata"]
to = ["u_reg_core.write_q", "u_reg_core.addr_q", "u_reg_core.wdata_q", "u_reg_core.read_select_q"]
reason = "the request's write bit, address and data are held stable while core_req is high; the core side loads them on start_access, which follows from the core_req synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data are held stable while core_ack is high; the register side loads them after the core_ack synchronizer"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "htm_bank"
lef = "build/htm_bank/htm_bank.lef"
gds = "build/htm_bank/6_final.gds"
lib = { slow = "build/htm_bank/htm_bank_slow.lib", typical = "build/htm_bank/htm_bank_typical.lib", fast = "build/htm_bank/htm_bank_fast.lib" }

# activity of the workload run over its steady window
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
