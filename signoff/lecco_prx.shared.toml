# ------------------------------------------------------------------------------
# lecco_prx.shared.toml : sign-off settings of both blocks
# ------------------------------------------------------------------------------

# lecco_prx and lecco_prx_q512 have the same ports, clocks, resets,
# synchronizers and scan ports. Each block's own file names its files,
# macros, hand-off views and planted faults.

# ------------------------------------------------------------------------------
# Port budgets of the design's own choice
# ------------------------------------------------------------------------------

# Functional mode: scan ports at the chain's own clock, unused there.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Functional mode: hresetn is released on hclk, with the AHB budget.
[[timing.port]]
name     = ["hresetn"]
modes    = ["func"]
input_ns = [0.0, 10.0]

# Shift mode: the tester's budget on scan_clk, functional ports held or ignored.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "rx_data*", "rx_pval", "rx_par", "pkt_*", "cmt_*", "key_*",
             "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# A transfer starts on htrans[1] alone, and no writable field is wider than
# 16 bits, so these AHB inputs are read by nothing.
[[allow]]
what   = "unread_input"
names  = ["htrans[0]",
          "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
          "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave treats NONSEQ and SEQ alike and BUSY like IDLE, and every writable field lies in hwdata[15:0]"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rx_rst_n", "core_rst_n", "hresetn"]
reason = "in shift mode test_mode bypasses every reset synchronizer, and the resets stay inactive while the chains shift"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rx_rst_n", "core_rst_n"]
reason = "outside pins, asserted asynchronously and released through the two-flop synchronizer of their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_reset_sync.stage2", "u_core_reset_sync.stage2", "u_host_reset_sync.stage2",
          "u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray",
          "u_registers.u_config_sync.request", "u_registers.u_config_sync.acknowledge",
          "u_registers.u_counter_read.request", "u_registers.u_counter_read.acknowledge"]
reason = "a domain's released reset is a level; Gray FIFO pointers change one bit a step; request and acknowledge are levels of four-phase handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.entry"]
to     = ["u_rx_fifo.fifo_data", "u_rx_fifo.fifo_overflow", "u_rx_fifo.fifo_parity_error"]
reason = "FIFO words are read only once the synchronized write pointer has passed them, and stay still until the read pointer frees them"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_config_sync.snapshot"]
to     = ["u_registers.u_config_sync.staging"]
reason = "the configuration snapshot holds still from the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_counter_read.index"]
to     = ["u_registers.u_counter_read.holding"]
reason = "the counter index holds still while the read request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_counter_read.holding"]
to     = ["u_registers.u_counter_read.count_data"]
reason = "the holding register is loaded before the acknowledge rises and holds still until the request falls"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out low"
