patience = 4

# MODES
[[mode]]
name = "func"
sdc = ["flow/bte_func.sdc", "flow/bte_interface.sdc"]

[[mode]]
name = "sleep"
sdc = ["flow/bte_sleep.sdc", "flow/bte_interface.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bte_shift.sdc", "flow/bte_interface.sdc"]

# PORTS OUTSIDE THEIR MODES
[[timing.port]]
name = "scan_*"
modes = ["func", "sleep"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "pwr_*"
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "the board's power-good, asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_host.request", "u_aon.u_host.acknowledge"]
reason = "four-phase request and acknowledge levels between clk_host and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_aon.u_host.held_we", "u_aon.u_host.held_addr", "u_aon.u_host.held_wdata", "u_aon.u_host.held_rdata"]
reason = "held while an access is in flight and taken only after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n"]
modes = ["func", "sleep"]
reason = "asserted asynchronously, released through reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_host_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that shifting resets nothing"

# POWER
# The source lines below are generated: flow/pdn.tcl writes them to build/flow/power_sources.toml (five taps per
# rail, each feeding about a fifth of the rail's TopMetal1 strap length), and they are copied here unchanged.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal1", 81.640, 303.920], ["TopMetal1", 232.840, 303.920], ["TopMetal1", 535.240, 45.600], ["TopMetal1", 1366.840, 45.600], ["TopMetal1", 2274.040, 45.600]]
sources.VDD_SW = [["TopMetal1", 384.040, 704.360], ["TopMetal1", 913.240, 704.360], ["TopMetal1", 1442.440, 704.360], ["TopMetal1", 1896.040, 704.360], ["TopMetal1", 2425.240, 704.360]]
sources.VSS = [["TopMetal1", 270.640, 931.160], ["TopMetal1", 799.840, 704.360], ["TopMetal1", 1329.040, 704.565], ["TopMetal1", 1858.240, 704.360], ["TopMetal1", 2387.440, 704.360]]
