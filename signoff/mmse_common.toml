# Boundary, scan and crossings of mmse, shared by every configuration

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# In functional mode the scan ports take the budgets of their neighbours on
# the west edge: APB's for chain 7 on apb_clk, the input link's for the rest.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]

# The resets' assertion budgets: apb_rst_n's here, rst_n's in each
# configuration, since it follows the period.
[[timing.port]]
name = "apb_rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

# Boundary model of every port.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In scan shift the tester drives and samples every port at 100 MHz, with 4 ns outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain flops after the floorplan and are stitched by location after global placement"

# Unused APB bits
[[allow]]
what = "unread_input"
names = [
    "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]",
    "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
    "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
    "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
    "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
    "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
    "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
    "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "the registers are word-addressed, so the two byte-offset address bits are not decoded, and no register field lies above bit 2 of the write data"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan_mode holds both synchronized resets inactive while shifting, so the reset ports reach only the synchronizer flops, whose outputs are forced"

# Event handshake between clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request$*"]
reason = "four-phase request from the core to the APB side, through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge$*"]
reason = "acknowledge from the APB side back to the core, through u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.payload*"]
reason = "the 4-bit event payload loads only with a new request and is held while the request is high; after a core reset no request is raised for 48 clk cycles, by when the APB side can no longer take a request that the reset dropped, so the payload never changes while the APB side may take it"

# Static levels between clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.accept_apb*"]
reason = "CONTROL.accept crosses to the core as a static level through u_accept_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.*"]
to = ["u_apb_regs.u_busy_sync.first_stage*"]
reason = "the core's busy level crosses to the APB side as a static level through u_busy_sync"
