# MODES
[[mode]]
name = "func"
sdc = ["constraints/carmel_lmm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carmel_lmm_shift.sdc"]

# PORTS
# Clock and reset pins are driven like every other board signal
[[timing.port]]
name = "ck_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

# Shift mode times every port against ck_scan, with half its period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL holds the scan outputs low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address whose two low bits the register port ignores (interface, register port)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fill_evict.u_desc_fifo.read_gray", "u_fill_evict.u_desc_fifo.write_gray",
        "u_fill_evict.u_rx_fifo.read_gray", "u_fill_evict.u_rx_fifo.write_gray",
        "u_fill_evict.u_tx_fifo.read_gray", "u_fill_evict.u_tx_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, two-flop synchronizers in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill_evict.u_handshake.core_state[0]", "u_fill_evict.u_handshake.link_up",
        "u_fill_evict.u_handshake.core_reset_pending", "u_fill_evict.u_link_rx.drop_toggle",
        "u_reg_port.request_level", "u_reg_port.done_level", "u_reg_port.core_up"]
reason = "levels and toggles of the link and register-port handshakes, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_addr", "u_reg_port.held_write", "u_reg_port.held_wdata"]
to = ["u_reg_port.bus_addr", "u_reg_port.bus_write", "u_reg_port.bus_wdata"]
reason = "register request held in ck_reg from before request_level rises until the core's done_level is seen; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_rdata"]
to = ["u_reg_port.read_data"]
reason = "read data held in ck_core from before done_level rises until the next request; ck_reg loads it on the synchronized done level"

[[crossing]]
scheme = "qualified"
from = ["u_fill_evict.u_desc_fifo.slot"]
to = ["u_fill_evict.u_link_tx.frame_evict", "u_fill_evict.u_link_tx.out_data"]
reason = "descriptor FIFO words, read in ck_link only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "raw core reset, asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
modes = ["func"]
reason = "raw link reset, asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "raw register-port reset, asserted asynchronously and released through its own two-flop synchronizer"
