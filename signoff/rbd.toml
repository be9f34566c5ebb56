# Dervock-RBD sign-off: the implementation's part
include = "signoff/rbd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/rbd_func.sdc"]

# scan shift at the tester's 25 MHz
[[mode]]
name = "shift"
sdc = ["constraints/rbd_shift.sdc"]

# south: status flags, at the specification's status budget
[[timing.port]]
name = "err_flags*"
modes = ["func"]
output_ns = [0.0, 2.5]
load_ff = 10

# south: scan ports, idle in the functional mode and held to the status budget there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

# south: scan ports at the tester's budget in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# functional ports in shift keep their functional budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "dma_req_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "scr_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "err_flags*"
modes = ["shift"]
output_ns = [0.0, 2.5]
load_ff = 10

# south: resets and test controls, asynchronous or static
[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

# clock ports from the chip's clock buffers
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_8"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in and scan_en unread"

# ingress FIFO, fab_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress/write_gray"]
stages = 3
reason = "Gray write pointer of the ingress FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress/read_gray"]
stages = 3
reason = "Gray read pointer of the ingress FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_ingress/g_word*"]
reason = "ingress FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress/keep_error"]
stages = 3
reason = "sticky keep error, passed to the core as a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress/core_side_up"]
stages = 3
reason = "the core half's release, which holds s_axis_tready low until the read side is out of reset"

# request FIFO, core_clk to fab_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_request/write_gray"]
stages = 3
reason = "Gray write pointer of the request FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_request/read_gray"]
stages = 3
reason = "Gray read pointer of the request FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_request/g_word*"]
reason = "request FIFO words, read only behind the synchronized write pointer"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift"
