# RELEASE TARGETS
# Release 1.1's power target at TT on the bench's workload, kept for the ECOs, and hold at FF of at least 5 ps in both
# modes for a chip that times the block flat. Neither is a limit of the specification.
[[goal]]
figure = "power_mw"
max = 115.0

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bm3d_ht_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bm3d_ht_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by location after placement; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has bits above 15, and the identity word 0x0B3D0101 has these bits at 0, so they always read 0 (interface document, register map)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so the byte offset is not decoded, and no writable register is wider than 12 bits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, each synchronized in its own domain and used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_acknowledge", "u_config_sync.config_request", "u_config_sync.core_asks", "u_config_sync.count_acknowledge", "u_config_sync.count_request"]
reason = "request and acknowledge levels of the configuration and counter handshakes, each through two synchronizer flops"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.count_snapshot"]
to = ["core_ready_copy", "frames_copy", "saturated_copy", "skipped_copy", "u_apb_registers.zero_weight_copy"]
reason = "counter words held by the core until the synchronized acknowledge; the APB side loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_snapshot"]
reason = "configuration words held by the APB side until the synchronized acknowledge; the core loads them on its synchronized request"

# PORT BUDGETS BEYOND THE LIMITS
# The limits budget the functional ports in func only and give scan none. Shift mode keeps
# the functional budgets, and the scan ports get half the cycle in func and 4 ns in shift.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "patch_*"
modes = ["shift"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
