include = ["signoff/saltbush_fcm.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Our own models: the kit's fakeram model ORs a write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and the chains are stitched by location after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "rst_n and presetn are asserted and released asynchronously. Each enters only the two-flop reset synchroniser of its own domain (u_core_reset on clk, u_apb_reset on pclk), whose output is that domain's synchronous reset."

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["dllp_data[12]", "dllp_data[13]", "dllp_data[22]", "dllp_data[23]", "dllp_data[26]"]
reason = "Bits [23:22] and [13:12] are the HdrScale and DataScale fields, which the block sends as 00 because it does not use scaled flow control, and bit 26 is type bit 2, which is 0 in every DLLP that the block sends: the VC field holds 0 to 3, and the shared pool's code sets bit 3 with bits [2:0] at zero (interface note, Received DLLPs)."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "Registers are 32-bit words, so the byte address bits are not decoded. The register block starts an access when apb_psel is high and apb_pready low, which covers the setup phase, and apb_pready is a register, so it rises no earlier than the access phase and apb_penable adds nothing."

# HANDSHAKE LEVELS
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.reg_ack_reg", "u_core_regs.core_in_reset_reg", "u_core_regs.cfg_req_reg"]
reason = "clk levels of the four-phase register handshake (reg_ack), the core reset status (core_in_reset) and the configuration request (cfg_req). Each is a register output that enters one bit of the two-flop fcm_sync u_apb_regs.u_core_sync on pclk, which has no reset, so an APB reset alone still sees what the core holds."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.reg_req_reg", "u_apb_regs.cfg_ack_reg"]
reason = "pclk levels of the four-phase register handshake (reg_req) and the configuration acknowledge (cfg_ack). Each is a register output that enters one bit of the two-flop fcm_sync u_core_regs.u_apb_sync on clk, which has no reset, so after a core reset a handshake starts only from a level seen low."

# HELD WORDS
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_tc_map*", "u_apb_regs.cfg_ded_*", "u_apb_regs.cfg_shared_*", "u_apb_regs.cfg_update_*"]
to = ["u_core_regs.cfg_tc_map*", "u_core_regs.cfg_ded_*", "u_core_regs.cfg_shared_*", "u_core_regs.cfg_update_*"]
reason = "Configuration snapshot. The core loads its copy only in the cycle in which cfg_req is high and the synchronised cfg_ack (u_core_regs.u_apb_sync) is high. The APB side holds the words unchanged from cfg_ack rising until it has seen cfg_req fall, and an APB reset in that time defers its restore until cfg_ack has fallen."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.reg_write_reg", "u_apb_regs.reg_addr*", "u_apb_regs.reg_wdata*"]
reason = "Register request word. The core reads it only when it serves a request, which needs the synchronised reg_req (u_core_regs.u_apb_sync) high. The APB side loads it in the cycle in which it raises reg_req and holds it until the next request, through an APB reset too."

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.reg_rdata*", "u_core_regs.reg_err_reg"]
reason = "Register answer. The APB side takes it into apb_prdata and apb_pslverr only when the synchronised reg_ack (u_apb_regs.u_core_sync) is high. The core loads it in the cycle in which it raises reg_ack and holds it until it serves the next request, through a core reset too."

# PORT BUDGETS IN SHIFT MODE
# The locked limits give the functional ports budgets in func only, and the sdc
# check fails a port delay that no entry of its mode covers ("no [[timing.port]]
# gives input_ns"). shift.sdc keeps the functional budgets at the 10 ns shift
# period (check_setup needs a delay on every port), so these entries, which only
# add bars, state them for shift as well. Interface note, Resets: nothing is
# specified at the functional ports in scan shift.
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "dllp_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SCAN PORTS
# The tester's scan pins share the receive beat's budget in both modes; the
# locked limits give them drivers and loads only.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.470]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "fcm_reset_sync"
text = ["test_mode ?"]
reason = "The pin bypass of the reset synchroniser is selected only by test_mode, which the interface note holds at 0 in functional operation. It serves scan capture, which the scan simulation drives, and no functional input reaches it."
