# RESETS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dfi_n", "rst_noc_n", "rst_apb_n"]
reason = "each reset port is asserted asynchronously and released through the two-stage synchronizer of its own domain (u_rst_dfi, u_rst_noc, u_rst_apb)"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_dfi_n", "rst_noc_n", "rst_apb_n"]
reason = "test_mode bypasses the reset synchronizers in shift, so the raw resets reach every register as tester inputs and no synchronizer scheme applies"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_dfi.sync_q", "u_rst_noc.sync_q", "u_rst_apb.sync_q"]
to = ["u_sync_*_rst_*.meta_q"]
reason = "each synchronized reset passes into its peer domains as a level through a pseq_sync of its own"

# FIFO POINTERS
# Synthesis keeps one register where two pointers share a bit. The top Gray bit
# is then named after the lap flag or the binary index, and low write-pointer
# bits after the full-compare copy, so those names are listed too.
[[crossing]]
scheme = "synchroniser"
from = [
  "u_intake.u_*_fifo.wgray_q",
  "u_intake.u_*_fifo.wfull_gray_q",
  "u_intake.u_*_fifo.wlap_q",
  "u_intake.u_*_fifo.rgray_q",
  "u_intake.u_*_fifo.rlap_q",
]
to = ["u_intake.u_*_fifo.u_sync_wgray.meta_q", "u_intake.u_*_fifo.u_sync_rgray.meta_q"]
reason = "Gray pointers of the four crossing FIFOs, each sampled by a pseq_sync on the other clock"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_intake.u_queue_ctl*.wgray_q",
  "u_intake.u_queue_ctl*.windex_q",
  "u_intake.u_queue_ctl*.rgray_q",
  "u_intake.u_queue_ctl*.rindex_q",
]
to = ["u_intake.u_queue_ctl*.u_sync_wgray.meta_q", "u_intake.u_queue_ctl*.u_sync_rgray.meta_q"]
reason = "Gray pointers of the two descriptor queue macros, each sampled by a pseq_sync on the other clock"

# APB HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.req_q", "u_csr.ack_q"]
to = ["u_csr.u_sync_req.meta_q", "u_csr.u_sync_ack.meta_q"]
reason = "request and acknowledge toggles of the register access, each through a pseq_sync"

# QUALIFIED DATA
[[crossing]]
scheme = "qualified"
from = ["u_intake.u_fill_fifo.g_entry[*].data_q", "u_intake.u_request_fifo.g_entry[*].data_q"]
reason = "clk_noc FIFO entries are read on clk_dfi only once the write pointer through their u_sync_wgray shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_intake.u_verdict_fifo.g_entry[*].data_q", "u_intake.u_response_fifo.g_entry[*].data_q"]
reason = "clk_dfi FIFO entries are read on clk_noc only once the write pointer through their u_sync_wgray shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_csr.hold_addr_q", "u_csr.hold_wdata_q", "u_csr.hold_write_q"]
reason = "the APB address, data and direction are held on pclk from the request toggle until the acknowledge returns, and clk_dfi reads them only after u_csr.u_sync_req shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_csr.resp_data_q", "u_csr.resp_error_q"]
reason = "the response is loaded on clk_dfi with the acknowledge toggle and read on pclk only after u_csr.u_sync_ack shows that toggle"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "every write and read response is OKAY or SLVERR, and both codes have bit 0 clear"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "the write burst length comes from AWLEN and WLAST is not checked"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field on these bits, and bits outside the fields are ignored on write"
