# ============================================================================
# flim_fitter_common.toml : modes, ports, crossings and scan of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/flim_fitter_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/flim_fitter_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[timing]
max_fanout = 8

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name      = "rx_t*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "res_t*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Synthesis names each Gray pointer register after the synchronizer input it drives.
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.g_wr_sync*.u_sync.d", "u_rx_fifo.g_rd_sync*.u_sync.d"]
reason = "FIFO pointers cross in Gray code through three-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.rd_alive"]
reason = "read side release flag, a level into a two-stage synchronizer"

[[crossing]]
scheme   = "qualified"
from     = ["u_rx_fifo.storage*"]
reason   = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rx_rst_n"]
modes  = ["func"]
reason = "raw resets, asserted asynchronously and released through reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rx_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that ATPG drives every reset pin from the port"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flip-flops replace the plain ones and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["res_tdata[50]"]
reason = "bit 50 of the result word is zero in pixel and register results alike (interface specification, section 5.1)"
