# Dervock-RBD low-power build sign-off: the implementation's part
include = "signoff/rbd_lp.limits.toml"
design = "lowpower/design.json"

[vars]
synth_dir = "build/rbd_lp/flow"
back_dir = "build/rbd_lp/back"
start_dir = "build/back"

[files]
synth = "$synth_dir/1_synth.v"
odb = "$back_dir/6_final.odb"
gds = "$back_dir/6_final.gds"

# the block's final database, whose outline and pins the build keeps as a drop-in
[frozen]
start = "$start_dir/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power build is built afresh through the whole flow with bank clock gates, so only what the chip sees is kept from the block: the ports, their pins and order, and the outline"

# functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/rbd_func.sdc"]

# scan shift at the tester's 25 MHz
[[mode]]
name = "shift"
sdc = ["constraints/rbd_shift.sdc"]

# the build's own target, 15% below release 1.3's 103.65 mW on the workload
[[goal]]
figure = "power_mw"
max = 88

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

# Synthesis merges the top bit of each Gray pointer with the equal top bit of its binary count,
# so the synchronizer's first stage takes the binary register's name.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress/write_binary[3]", "u_ingress/read_binary[3]"]
stages = 3
reason = "top bits of the ingress FIFO pointers, equal in Gray and binary code"

[[crossing]]
scheme = "synchroniser"
from = ["u_request/write_binary[2]", "u_request/read_binary[2]"]
stages = 3
reason = "top bits of the request FIFO pointers, equal in Gray and binary code"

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

# static drop fed from the chip's TopMetal2 lines, assumed 75.6 um apart for each net and
# crossing every TopMetal1 strap; the points below are written by scripts/power_sources.tcl
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 24.94],
  ["TopMetal1", 61.48, 100.54],
  ["TopMetal1", 61.48, 176.14],
  ["TopMetal1", 61.48, 251.74],
  ["TopMetal1", 61.48, 327.34],
  ["TopMetal1", 61.48, 402.94],
  ["TopMetal1", 61.48, 478.54],
  ["TopMetal1", 61.48, 554.14],
  ["TopMetal1", 61.48, 629.74],
  ["TopMetal1", 61.48, 705.34],
  ["TopMetal1", 61.48, 780.94],
  ["TopMetal1", 61.48, 856.54],
  ["TopMetal1", 61.48, 932.14],
  ["TopMetal1", 61.48, 1007.74],
  ["TopMetal1", 61.48, 1083.34],
  ["TopMetal1", 61.48, 1158.94],
  ["TopMetal1", 61.48, 1234.54],
  ["TopMetal1", 137.08, 24.94],
  ["TopMetal1", 137.08, 100.54],
  ["TopMetal1", 137.08, 176.14],
  ["TopMetal1", 137.08, 251.74],
  ["TopMetal1", 137.08, 327.34],
  ["TopMetal1", 137.08, 402.94],
  ["TopMetal1", 137.08, 478.54],
  ["TopMetal1", 137.08, 554.14],
  ["TopMetal1", 137.08, 629.74],
  ["TopMetal1", 137.08, 705.34],
  ["TopMetal1", 137.08, 780.94],
  ["TopMetal1", 137.08, 856.54],
  ["TopMetal1", 137.08, 932.14],
  ["TopMetal1", 137.08, 1007.74],
  ["TopMetal1", 137.08, 1083.34],
  ["TopMetal1", 137.08, 1158.94],
  ["TopMetal1", 137.08, 1234.54],
  ["TopMetal1", 212.68, 24.94],
  ["TopMetal1", 212.68, 100.54],
  ["TopMetal1", 212.68, 176.14],
  ["TopMetal1", 212.68, 251.74],
  ["TopMetal1", 212.68, 327.34],
  ["TopMetal1", 212.68, 402.94],
  ["TopMetal1", 212.68, 478.54],
  ["TopMetal1", 212.68, 554.14],
  ["TopMetal1", 212.68, 629.74],
  ["TopMetal1", 212.68, 705.34],
  ["TopMetal1", 212.68, 780.94],
  ["TopMetal1", 212.68, 856.54],
  ["TopMetal1", 212.68, 932.14],
  ["TopMetal1", 212.68, 1007.74],
  ["TopMetal1", 212.68, 1083.34],
  ["TopMetal1", 212.68, 1158.94],
  ["TopMetal1", 212.68, 1234.54],
  ["TopMetal1", 288.28, 24.94],
  ["TopMetal1", 288.28, 100.54],
  ["TopMetal1", 288.28, 176.14],
  ["TopMetal1", 288.28, 251.74],
  ["TopMetal1", 288.28, 327.34],
  ["TopMetal1", 288.28, 402.94],
  ["TopMetal1", 288.28, 478.54],
  ["TopMetal1", 288.28, 554.14],
  ["TopMetal1", 288.28, 629.74],
  ["TopMetal1", 288.28, 705.34],
  ["TopMetal1", 288.28, 780.94],
  ["TopMetal1", 288.28, 856.54],
  ["TopMetal1", 288.28, 932.14],
  ["TopMetal1", 288.28, 1007.74],
  ["TopMetal1", 288.28, 1083.34],
  ["TopMetal1", 288.28, 1158.94],
  ["TopMetal1", 288.28, 1234.54],
  ["TopMetal1", 363.88, 24.94],
  ["TopMetal1", 363.88, 100.54],
  ["TopMetal1", 363.88, 176.14],
  ["TopMetal1", 363.88, 251.74],
  ["TopMetal1", 363.88, 327.34],
  ["TopMetal1", 363.88, 402.94],
  ["TopMetal1", 363.88, 478.54],
  ["TopMetal1", 363.88, 554.14],
  ["TopMetal1", 363.88, 629.74],
  ["TopMetal1", 363.88, 705.34],
  ["TopMetal1", 363.88, 780.94],
  ["TopMetal1", 363.88, 856.54],
  ["TopMetal1", 363.88, 932.14],
  ["TopMetal1", 363.88, 1007.74],
  ["TopMetal1", 363.88, 1083.34],
  ["TopMetal1", 363.88, 1158.94],
  ["TopMetal1", 363.88, 1234.54],
  ["TopMetal1", 439.48, 24.94],
  ["TopMetal1", 439.48, 100.54],
  ["TopMetal1", 439.48, 176.14],
  ["TopMetal1", 439.48, 251.74],
  ["TopMetal1", 439.48, 327.34],
  ["TopMetal1", 439.48, 402.94],
  ["TopMetal1", 439.48, 478.54],
  ["TopMetal1", 439.48, 554.14],
  ["TopMetal1", 439.48, 629.74],
  ["TopMetal1", 439.48, 705.34],
  ["TopMetal1", 439.48, 780.94],
  ["TopMetal1", 439.48, 856.54],
  ["TopMetal1", 439.48, 932.14],
  ["TopMetal1", 439.48, 1007.74],
  ["TopMetal1", 439.48, 1083.34],
  ["TopMetal1", 439.48, 1158.94],
  ["TopMetal1", 439.48, 1234.54],
  ["TopMetal1", 515.08, 24.94],
  ["TopMetal1", 515.08, 100.54],
  ["TopMetal1", 515.08, 176.14],
  ["TopMetal1", 515.08, 251.74],
  ["TopMetal1", 515.08, 327.34],
  ["TopMetal1", 515.08, 402.94],
  ["TopMetal1", 515.08, 478.54],
  ["TopMetal1", 515.08, 554.14],
  ["TopMetal1", 515.08, 629.74],
  ["TopMetal1", 515.08, 705.34],
  ["TopMetal1", 515.08, 780.94],
  ["TopMetal1", 515.08, 856.54],
  ["TopMetal1", 515.08, 932.14],
  ["TopMetal1", 515.08, 1007.74],
  ["TopMetal1", 515.08, 1083.34],
  ["TopMetal1", 515.08, 1158.94],
  ["TopMetal1", 515.08, 1234.54],
  ["TopMetal1", 590.68, 24.94],
  ["TopMetal1", 590.68, 100.54],
  ["TopMetal1", 590.68, 176.14],
  ["TopMetal1", 590.68, 251.74],
  ["TopMetal1", 590.68, 327.34],
  ["TopMetal1", 590.68, 402.94],
  ["TopMetal1", 590.68, 478.54],
  ["TopMetal1", 590.68, 554.14],
  ["TopMetal1", 590.68, 629.74],
  ["TopMetal1", 590.68, 705.34],
  ["TopMetal1", 590.68, 780.94],
  ["TopMetal1", 590.68, 856.54],
  ["TopMetal1", 590.68, 932.14],
  ["TopMetal1", 590.68, 1007.74],
  ["TopMetal1", 590.68, 1083.34],
  ["TopMetal1", 590.68, 1158.94],
  ["TopMetal1", 590.68, 1234.54],
  ["TopMetal1", 666.28, 24.94],
  ["TopMetal1", 666.28, 100.54],
  ["TopMetal1", 666.28, 176.14],
  ["TopMetal1", 666.28, 251.74],
  ["TopMetal1", 666.28, 327.34],
  ["TopMetal1", 666.28, 402.94],
  ["TopMetal1", 666.28, 478.54],
  ["TopMetal1", 666.28, 554.14],
  ["TopMetal1", 666.28, 629.74],
  ["TopMetal1", 666.28, 705.34],
  ["TopMetal1", 666.28, 780.94],
  ["TopMetal1", 666.28, 856.54],
  ["TopMetal1", 666.28, 932.14],
  ["TopMetal1", 666.28, 1007.74],
  ["TopMetal1", 666.28, 1083.34],
  ["TopMetal1", 666.28, 1158.94],
  ["TopMetal1", 666.28, 1234.54],
  ["TopMetal1", 741.88, 24.94],
  ["TopMetal1", 741.88, 100.54],
  ["TopMetal1", 741.88, 176.14],
  ["TopMetal1", 741.88, 251.74],
  ["TopMetal1", 741.88, 327.34],
  ["TopMetal1", 741.88, 402.94],
  ["TopMetal1", 741.88, 478.54],
  ["TopMetal1", 741.88, 554.14],
  ["TopMetal1", 741.88, 629.74],
  ["TopMetal1", 741.88, 705.34],
  ["TopMetal1", 741.88, 780.94],
  ["TopMetal1", 741.88, 856.54],
  ["TopMetal1", 741.88, 932.14],
  ["TopMetal1", 741.88, 1007.74],
  ["TopMetal1", 741.88, 1083.34],
  ["TopMetal1", 741.88, 1158.94],
  ["TopMetal1", 741.88, 1234.54],
  ["TopMetal1", 817.48, 24.94],
  ["TopMetal1", 817.48, 100.54],
  ["TopMetal1", 817.48, 176.14],
  ["TopMetal1", 817.48, 251.74],
  ["TopMetal1", 817.48, 327.34],
  ["TopMetal1", 817.48, 402.94],
  ["TopMetal1", 817.48, 478.54],
  ["TopMetal1", 817.48, 554.14],
  ["TopMetal1", 817.48, 629.74],
  ["TopMetal1", 817.48, 705.34],
  ["TopMetal1", 817.48, 780.94],
  ["TopMetal1", 817.48, 856.54],
  ["TopMetal1", 817.48, 932.14],
  ["TopMetal1", 817.48, 1007.74],
  ["TopMetal1", 817.48, 1083.34],
  ["TopMetal1", 817.48, 1158.94],
  ["TopMetal1", 817.48, 1234.54],
  ["TopMetal1", 893.08, 24.94],
  ["TopMetal1", 893.08, 100.54],
  ["TopMetal1", 893.08, 176.14],
  ["TopMetal1", 893.08, 251.74],
  ["TopMetal1", 893.08, 327.34],
  ["TopMetal1", 893.08, 402.94],
  ["TopMetal1", 893.08, 478.54],
  ["TopMetal1", 893.08, 554.14],
  ["TopMetal1", 893.08, 629.74],
  ["TopMetal1", 893.08, 705.34],
  ["TopMetal1", 893.08, 780.94],
  ["TopMetal1", 893.08, 856.54],
  ["TopMetal1", 893.08, 932.14],
  ["TopMetal1", 893.08, 1007.74],
  ["TopMetal1", 893.08, 1083.34],
  ["TopMetal1", 893.08, 1158.94],
  ["TopMetal1", 893.08, 1234.54],
  ["TopMetal1", 968.68, 24.94],
  ["TopMetal1", 968.68, 100.54],
  ["TopMetal1", 968.68, 176.14],
  ["TopMetal1", 968.68, 251.74],
  ["TopMetal1", 968.68, 327.34],
  ["TopMetal1", 968.68, 402.94],
  ["TopMetal1", 968.68, 478.54],
  ["TopMetal1", 968.68, 554.14],
  ["TopMetal1", 968.68, 629.74],
  ["TopMetal1", 968.68, 705.34],
  ["TopMetal1", 968.68, 780.94],
  ["TopMetal1", 968.68, 856.54],
  ["TopMetal1", 968.68, 932.14],
  ["TopMetal1", 968.68, 1007.74],
  ["TopMetal1", 968.68, 1083.34],
  ["TopMetal1", 968.68, 1158.94],
  ["TopMetal1", 968.68, 1234.54],
  ["TopMetal1", 1044.28, 24.94],
  ["TopMetal1", 1044.28, 100.54],
  ["TopMetal1", 1044.28, 176.14],
  ["TopMetal1", 1044.28, 251.74],
  ["TopMetal1", 1044.28, 327.34],
  ["TopMetal1", 1044.28, 402.94],
  ["TopMetal1", 1044.28, 478.54],
  ["TopMetal1", 1044.28, 554.14],
  ["TopMetal1", 1044.28, 629.74],
  ["TopMetal1", 1044.28, 705.34],
  ["TopMetal1", 1044.28, 780.94],
  ["TopMetal1", 1044.28, 856.54],
  ["TopMetal1", 1044.28, 932.14],
  ["TopMetal1", 1044.28, 1007.74],
  ["TopMetal1", 1044.28, 1083.34],
  ["TopMetal1", 1044.28, 1158.94],
  ["TopMetal1", 1044.28, 1234.54],
  ["TopMetal1", 1119.88, 24.94],
  ["TopMetal1", 1119.88, 100.54],
  ["TopMetal1", 1119.88, 176.14],
  ["TopMetal1", 1119.88, 251.74],
  ["TopMetal1", 1119.88, 327.34],
  ["TopMetal1", 1119.88, 402.94],
  ["TopMetal1", 1119.88, 478.54],
  ["TopMetal1", 1119.88, 554.14],
  ["TopMetal1", 1119.88, 629.74],
  ["TopMetal1", 1119.88, 705.34],
  ["TopMetal1", 1119.88, 780.94],
  ["TopMetal1", 1119.88, 856.54],
  ["TopMetal1", 1119.88, 932.14],
  ["TopMetal1", 1119.88, 1007.74],
  ["TopMetal1", 1119.88, 1083.34],
  ["TopMetal1", 1119.88, 1158.94],
  ["TopMetal1", 1119.88, 1234.54],
  ["TopMetal1", 1195.48, 24.94],
  ["TopMetal1", 1195.48, 100.54],
  ["TopMetal1", 1195.48, 176.14],
  ["TopMetal1", 1195.48, 251.74],
  ["TopMetal1", 1195.48, 327.34],
  ["TopMetal1", 1195.48, 402.94],
  ["TopMetal1", 1195.48, 478.54],
  ["TopMetal1", 1195.48, 554.14],
  ["TopMetal1", 1195.48, 629.74],
  ["TopMetal1", 1195.48, 705.34],
  ["TopMetal1", 1195.48, 780.94],
  ["TopMetal1", 1195.48, 856.54],
  ["TopMetal1", 1195.48, 932.14],
  ["TopMetal1", 1195.48, 1007.74],
  ["TopMetal1", 1195.48, 1083.34],
  ["TopMetal1", 1195.48, 1158.94],
  ["TopMetal1", 1195.48, 1234.54],
  ["TopMetal1", 1271.08, 24.94],
  ["TopMetal1", 1271.08, 100.54],
  ["TopMetal1", 1271.08, 176.14],
  ["TopMetal1", 1271.08, 251.74],
  ["TopMetal1", 1271.08, 327.34],
  ["TopMetal1", 1271.08, 402.94],
  ["TopMetal1", 1271.08, 478.54],
  ["TopMetal1", 1271.08, 554.14],
  ["TopMetal1", 1271.08, 629.74],
  ["TopMetal1", 1271.08, 705.34],
  ["TopMetal1", 1271.08, 780.94],
  ["TopMetal1", 1271.08, 856.54],
  ["TopMetal1", 1271.08, 932.14],
  ["TopMetal1", 1271.08, 1007.74],
  ["TopMetal1", 1271.08, 1083.34],
  ["TopMetal1", 1271.08, 1158.94],
  ["TopMetal1", 1271.08, 1234.54],
  ["TopMetal1", 1346.68, 24.94],
  ["TopMetal1", 1346.68, 100.54],
  ["TopMetal1", 1346.68, 176.14],
  ["TopMetal1", 1346.68, 251.74],
  ["TopMetal1", 1346.68, 327.34],
  ["TopMetal1", 1346.68, 402.94],
  ["TopMetal1", 1346.68, 478.54],
  ["TopMetal1", 1346.68, 554.14],
  ["TopMetal1", 1346.68, 629.74],
  ["TopMetal1", 1346.68, 705.34],
  ["TopMetal1", 1346.68, 780.94],
  ["TopMetal1", 1346.68, 856.54],
  ["TopMetal1", 1346.68, 932.14],
  ["TopMetal1", 1346.68, 1007.74],
  ["TopMetal1", 1346.68, 1083.34],
  ["TopMetal1", 1346.68, 1158.94],
  ["TopMetal1", 1346.68, 1234.54],
  ["TopMetal1", 1422.28, 24.94],
  ["TopMetal1", 1422.28, 100.54],
  ["TopMetal1", 1422.28, 176.14],
  ["TopMetal1", 1422.28, 251.74],
  ["TopMetal1", 1422.28, 327.34],
  ["TopMetal1", 1422.28, 402.94],
  ["TopMetal1", 1422.28, 478.54],
  ["TopMetal1", 1422.28, 554.14],
  ["TopMetal1", 1422.28, 629.74],
  ["TopMetal1", 1422.28, 705.34],
  ["TopMetal1", 1422.28, 780.94],
  ["TopMetal1", 1422.28, 856.54],
  ["TopMetal1", 1422.28, 932.14],
  ["TopMetal1", 1422.28, 1007.74],
  ["TopMetal1", 1422.28, 1083.34],
  ["TopMetal1", 1422.28, 1158.94],
  ["TopMetal1", 1422.28, 1234.54],
  ["TopMetal1", 1497.88, 24.94],
  ["TopMetal1", 1497.88, 100.54],
  ["TopMetal1", 1497.88, 176.14],
  ["TopMetal1", 1497.88, 251.74],
  ["TopMetal1", 1497.88, 327.34],
  ["TopMetal1", 1497.88, 402.94],
  ["TopMetal1", 1497.88, 478.54],
  ["TopMetal1", 1497.88, 554.14],
  ["TopMetal1", 1497.88, 629.74],
  ["TopMetal1", 1497.88, 705.34],
  ["TopMetal1", 1497.88, 780.94],
  ["TopMetal1", 1497.88, 856.54],
  ["TopMetal1", 1497.88, 932.14],
  ["TopMetal1", 1497.88, 1007.74],
  ["TopMetal1", 1497.88, 1083.34],
  ["TopMetal1", 1497.88, 1158.94],
  ["TopMetal1", 1497.88, 1234.54],
  ["TopMetal1", 1573.48, 24.94],
  ["TopMetal1", 1573.48, 100.54],
  ["TopMetal1", 1573.48, 176.14],
  ["TopMetal1", 1573.48, 251.74],
  ["TopMetal1", 1573.48, 327.34],
  ["TopMetal1", 1573.48, 402.94],
  ["TopMetal1", 1573.48, 478.54],
  ["TopMetal1", 1573.48, 554.14],
  ["TopMetal1", 1573.48, 629.74],
  ["TopMetal1", 1573.48, 705.34],
  ["TopMetal1", 1573.48, 780.94],
  ["TopMetal1", 1573.48, 856.54],
  ["TopMetal1", 1573.48, 932.14],
  ["TopMetal1", 1573.48, 1007.74],
  ["TopMetal1", 1573.48, 1083.34],
  ["TopMetal1", 1573.48, 1158.94],
  ["TopMetal1", 1573.48, 1234.54],
  ["TopMetal1", 1636.22, 24.94],
  ["TopMetal1", 1636.22, 100.54],
  ["TopMetal1", 1636.22, 554.14],
  ["TopMetal1", 1636.22, 629.74],
  ["TopMetal1", 1636.22, 705.34],
  ["TopMetal1", 1636.22, 780.94],
  ["TopMetal1", 1636.22, 1158.94],
  ["TopMetal1", 1636.22, 1234.54],
  ["TopMetal1", 1649.08, 24.94],
  ["TopMetal1", 1649.08, 100.54],
  ["TopMetal1", 1649.08, 176.14],
  ["TopMetal1", 1649.08, 251.74],
  ["TopMetal1", 1649.08, 327.34],
  ["TopMetal1", 1649.08, 402.94],
  ["TopMetal1", 1649.08, 478.54],
  ["TopMetal1", 1649.08, 554.14],
  ["TopMetal1", 1649.08, 629.74],
  ["TopMetal1", 1649.08, 705.34],
  ["TopMetal1", 1649.08, 780.94],
  ["TopMetal1", 1649.08, 856.54],
  ["TopMetal1", 1649.08, 932.14],
  ["TopMetal1", 1649.08, 1007.74],
  ["TopMetal1", 1649.08, 1083.34],
  ["TopMetal1", 1649.08, 1158.94],
  ["TopMetal1", 1649.08, 1234.54],
  ["TopMetal1", 1724.68, 24.94],
  ["TopMetal1", 1724.68, 100.54],
  ["TopMetal1", 1724.68, 176.14],
  ["TopMetal1", 1724.68, 251.74],
  ["TopMetal1", 1724.68, 327.34],
  ["TopMetal1", 1724.68, 402.94],
  ["TopMetal1", 1724.68, 478.54],
  ["TopMetal1", 1724.68, 554.14],
  ["TopMetal1", 1724.68, 629.74],
  ["TopMetal1", 1724.68, 705.34],
  ["TopMetal1", 1724.68, 780.94],
  ["TopMetal1", 1724.68, 856.54],
  ["TopMetal1", 1724.68, 932.14],
  ["TopMetal1", 1724.68, 1007.74],
  ["TopMetal1", 1724.68, 1083.34],
  ["TopMetal1", 1724.68, 1158.94],
  ["TopMetal1", 1724.68, 1234.54],
  ["TopMetal1", 1800.28, 24.94],
  ["TopMetal1", 1800.28, 100.54],
  ["TopMetal1", 1800.28, 176.14],
  ["TopMetal1", 1800.28, 251.74],
  ["TopMetal1", 1800.28, 327.34],
  ["TopMetal1", 1800.28, 402.94],
  ["TopMetal1", 1800.28, 478.54],
  ["TopMetal1", 1800.28, 554.14],
  ["TopMetal1", 1800.28, 629.74],
  ["TopMetal1", 1800.28, 705.34],
  ["TopMetal1", 1800.28, 780.94],
  ["TopMetal1", 1800.28, 856.54],
  ["TopMetal1", 1800.28, 932.14],
  ["TopMetal1", 1800.28, 1007.74],
  ["TopMetal1", 1800.28, 1083.34],
  ["TopMetal1", 1800.28, 1158.94],
  ["TopMetal1", 1800.28, 1234.54],
  ["TopMetal1", 1875.88, 24.94],
  ["TopMetal1", 1875.88, 100.54],
  ["TopMetal1", 1875.88, 176.14],
  ["TopMetal1", 1875.88, 251.74],
  ["TopMetal1", 1875.88, 327.34],
  ["TopMetal1", 1875.88, 402.94],
  ["TopMetal1", 1875.88, 478.54],
  ["TopMetal1", 1875.88, 554.14],
  ["TopMetal1", 1875.88, 629.74],
  ["TopMetal1", 1875.88, 705.34],
  ["TopMetal1", 1875.88, 780.94],
  ["TopMetal1", 1875.88, 856.54],
  ["TopMetal1", 1875.88, 932.14],
  ["TopMetal1", 1875.88, 1007.74],
  ["TopMetal1", 1875.88, 1083.34],
  ["TopMetal1", 1875.88, 1158.94],
  ["TopMetal1", 1875.88, 1234.54],
  ["TopMetal1", 1951.48, 24.94],
  ["TopMetal1", 1951.48, 100.54],
  ["TopMetal1", 1951.48, 176.14],
  ["TopMetal1", 1951.48, 251.74],
  ["TopMetal1", 1951.48, 327.34],
  ["TopMetal1", 1951.48, 402.94],
  ["TopMetal1", 1951.48, 478.54],
  ["TopMetal1", 1951.48, 554.14],
  ["TopMetal1", 1951.48, 629.74],
  ["TopMetal1", 1951.48, 705.34],
  ["TopMetal1", 1951.48, 780.94],
  ["TopMetal1", 1951.48, 856.54],
  ["TopMetal1", 1951.48, 932.14],
  ["TopMetal1", 1951.48, 1007.74],
  ["TopMetal1", 1951.48, 1083.34],
  ["TopMetal1", 1951.48, 1158.94],
  ["TopMetal1", 1951.48, 1234.54],
  ["TopMetal1", 2027.08, 24.94],
  ["TopMetal1", 2027.08, 100.54],
  ["TopMetal1", 2027.08, 176.14],
  ["TopMetal1", 2027.08, 251.74],
  ["TopMetal1", 2027.08, 327.34],
  ["TopMetal1", 2027.08, 402.94],
  ["TopMetal1", 2027.08, 478.54],
  ["TopMetal1", 2027.08, 554.14],
  ["TopMetal1", 2027.08, 629.74],
  ["TopMetal1", 2027.08, 705.34],
  ["TopMetal1", 2027.08, 780.94],
  ["TopMetal1", 2027.08, 856.54],
  ["TopMetal1", 2027.08, 932.14],
  ["TopMetal1", 2027.08, 1007.74],
  ["TopMetal1", 2027.08, 1083.34],
  ["TopMetal1", 2027.08, 1158.94],
  ["TopMetal1", 2027.08, 1234.54],
  ["TopMetal1", 2102.68, 24.94],
  ["TopMetal1", 2102.68, 100.54],
  ["TopMetal1", 2102.68, 176.14],
  ["TopMetal1", 2102.68, 251.74],
  ["TopMetal1", 2102.68, 327.34],
  ["TopMetal1", 2102.68, 402.94],
  ["TopMetal1", 2102.68, 478.54],
  ["TopMetal1", 2102.68, 554.14],
  ["TopMetal1", 2102.68, 629.74],
  ["TopMetal1", 2102.68, 705.34],
  ["TopMetal1", 2102.68, 780.94],
  ["TopMetal1", 2102.68, 856.54],
  ["TopMetal1", 2102.68, 932.14],
  ["TopMetal1", 2102.68, 1007.74],
  ["TopMetal1", 2102.68, 1083.34],
  ["TopMetal1", 2102.68, 1158.94],
  ["TopMetal1", 2102.68, 1234.54],
  ["TopMetal1", 2178.28, 24.94],
  ["TopMetal1", 2178.28, 100.54],
  ["TopMetal1", 2178.28, 176.14],
  ["TopMetal1", 2178.28, 251.74],
  ["TopMetal1", 2178.28, 327.34],
  ["TopMetal1", 2178.28, 402.94],
  ["TopMetal1", 2178.28, 478.54],
  ["TopMetal1", 2178.28, 554.14],
  ["TopMetal1", 2178.28, 629.74],
  ["TopMetal1", 2178.28, 705.34],
  ["TopMetal1", 2178.28, 780.94],
  ["TopMetal1", 2178.28, 856.54],
  ["TopMetal1", 2178.28, 932.14],
  ["TopMetal1", 2178.28, 1007.74],
  ["TopMetal1", 2178.28, 1083.34],
  ["TopMetal1", 2178.28, 1158.94],
  ["TopMetal1", 2178.28, 1234.54],
  ["TopMetal1", 2253.88, 24.94],
  ["TopMetal1", 2253.88, 100.54],
  ["TopMetal1", 2253.88, 176.14],
  ["TopMetal1", 2253.88, 251.74],
  ["TopMetal1", 2253.88, 327.34],
  ["TopMetal1", 2253.88, 402.94],
  ["TopMetal1", 2253.88, 478.54],
  ["TopMetal1", 2253.88, 554.14],
  ["TopMetal1", 2253.88, 629.74],
  ["TopMetal1", 2253.88, 705.34],
  ["TopMetal1", 2253.88, 780.94],
  ["TopMetal1", 2253.88, 856.54],
  ["TopMetal1", 2253.88, 932.14],
  ["TopMetal1", 2253.88, 1007.74],
  ["TopMetal1", 2253.88, 1083.34],
  ["TopMetal1", 2253.88, 1158.94],
  ["TopMetal1", 2253.88, 1234.54],
  ["TopMetal1", 2329.48, 24.94],
  ["TopMetal1", 2329.48, 100.54],
  ["TopMetal1", 2329.48, 176.14],
  ["TopMetal1", 2329.48, 251.74],
  ["TopMetal1", 2329.48, 327.34],
  ["TopMetal1", 2329.48, 402.94],
  ["TopMetal1", 2329.48, 478.54],
  ["TopMetal1", 2329.48, 554.14],
  ["TopMetal1", 2329.48, 629.74],
  ["TopMetal1", 2329.48, 705.34],
  ["TopMetal1", 2329.48, 780.94],
  ["TopMetal1", 2329.48, 856.54],
  ["TopMetal1", 2329.48, 932.14],
  ["TopMetal1", 2329.48, 1007.74],
  ["TopMetal1", 2329.48, 1083.34],
  ["TopMetal1", 2329.48, 1158.94],
  ["TopMetal1", 2329.48, 1234.54],
  ["TopMetal1", 2405.08, 24.94],
  ["TopMetal1", 2405.08, 100.54],
  ["TopMetal1", 2405.08, 176.14],
  ["TopMetal1", 2405.08, 251.74],
  ["TopMetal1", 2405.08, 327.34],
  ["TopMetal1", 2405.08, 402.94],
  ["TopMetal1", 2405.08, 478.54],
  ["TopMetal1", 2405.08, 554.14],
  ["TopMetal1", 2405.08, 629.74],
  ["TopMetal1", 2405.08, 705.34],
  ["TopMetal1", 2405.08, 780.94],
  ["TopMetal1", 2405.08, 856.54],
  ["TopMetal1", 2405.08, 932.14],
  ["TopMetal1", 2405.08, 1007.74],
  ["TopMetal1", 2405.08, 1083.34],
  ["TopMetal1", 2405.08, 1158.94],
  ["TopMetal1", 2405.08, 1234.54],
  ["TopMetal1", 2480.68, 24.94],
  ["TopMetal1", 2480.68, 100.54],
  ["TopMetal1", 2480.68, 176.14],
  ["TopMetal1", 2480.68, 251.74],
  ["TopMetal1", 2480.68, 327.34],
  ["TopMetal1", 2480.68, 402.94],
  ["TopMetal1", 2480.68, 478.54],
  ["TopMetal1", 2480.68, 554.14],
  ["TopMetal1", 2480.68, 629.74],
  ["TopMetal1", 2480.68, 705.34],
  ["TopMetal1", 2480.68, 780.94],
  ["TopMetal1", 2480.68, 856.54],
  ["TopMetal1", 2480.68, 932.14],
  ["TopMetal1", 2480.68, 1007.74],
  ["TopMetal1", 2480.68, 1083.34],
  ["TopMetal1", 2480.68, 1158.94],
  ["TopMetal1", 2480.68, 1234.54],
]
sources.VSS = [
  ["TopMetal1", 23.68, 62.74],
  ["TopMetal1", 23.68, 138.34],
  ["TopMetal1", 23.68, 213.94],
  ["TopMetal1", 23.68, 289.54],
  ["TopMetal1", 23.68, 365.14],
  ["TopMetal1", 23.68, 440.74],
  ["TopMetal1", 23.68, 516.34],
  ["TopMetal1", 23.68, 591.94],
  ["TopMetal1", 23.68, 667.54],
  ["TopMetal1", 23.68, 743.14],
  ["TopMetal1", 23.68, 818.74],
  ["TopMetal1", 23.68, 894.34],
  ["TopMetal1", 23.68, 969.94],
  ["TopMetal1", 23.68, 1045.54],
  ["TopMetal1", 23.68, 1121.14],
  ["TopMetal1", 23.68, 1196.74],
  ["TopMetal1", 99.28, 62.74],
  ["TopMetal1", 99.28, 138.34],
  ["TopMetal1", 99.28, 213.94],
  ["TopMetal1", 99.28, 289.54],
  ["TopMetal1", 99.28, 365.14],
  ["TopMetal1", 99.28, 440.74],
  ["TopMetal1", 99.28, 516.34],
  ["TopMetal1", 99.28, 591.94],
  ["TopMetal1", 99.28, 667.54],
  ["TopMetal1", 99.28, 743.14],
  ["TopMetal1", 99.28, 818.74],
  ["TopMetal1", 99.28, 894.34],
  ["TopMetal1", 99.28, 969.94],
  ["TopMetal1", 99.28, 1045.54],
  ["TopMetal1", 99.28, 1121.14],
  ["TopMetal1", 99.28, 1196.74],
  ["TopMetal1", 174.88, 62.74],
  ["TopMetal1", 174.88, 138.34],
  ["TopMetal1", 174.88, 213.94],
  ["TopMetal1", 174.88, 289.54],
  ["TopMetal1", 174.88, 365.14],
  ["TopMetal1", 174.88, 440.74],
  ["TopMetal1", 174.88, 516.34],
  ["TopMetal1", 174.88, 591.94],
  ["TopMetal1", 174.88, 667.54],
  ["TopMetal1", 174.88, 743.14],
  ["TopMetal1", 174.88, 818.74],
  ["TopMetal1", 174.88, 894.34],
  ["TopMetal1", 174.88, 969.94],
  ["TopMetal1", 174.88, 1045.54],
  ["TopMetal1", 174.88, 1121.14],
  ["TopMetal1", 174.88, 1196.74],
  ["TopMetal1", 250.48, 62.74],
  ["TopMetal1", 250.48, 138.34],
  ["TopMetal1", 250.48, 213.94],
  ["TopMetal1", 250.48, 289.54],
  ["TopMetal1", 250.48, 365.14],
  ["TopMetal1", 250.48, 440.74],
  ["TopMetal1", 250.48, 516.34],
  ["TopMetal1", 250.48, 591.94],
  ["TopMetal1", 250.48, 667.54],
  ["TopMetal1", 250.48, 743.14],
  ["TopMetal1", 250.48, 818.74],
  ["TopMetal1", 250.48, 894.34],
  ["TopMetal1", 250.48, 969.94],
  ["TopMetal1", 250.48, 1045.54],
  ["TopMetal1", 250.48, 1121.14],
  ["TopMetal1", 250.48, 1196.74],
  ["TopMetal1", 326.08, 62.74],
  ["TopMetal1", 326.08, 138.34],
  ["TopMetal1", 326.08, 213.94],
  ["TopMetal1", 326.08, 289.54],
  ["TopMetal1", 326.08, 365.14],
  ["TopMetal1", 326.08, 440.74],
  ["TopMetal1", 326.08, 516.34],
  ["TopMetal1", 326.08, 591.94],
  ["TopMetal1", 326.08, 667.54],
  ["TopMetal1", 326.08, 743.14],
  ["TopMetal1", 326.08, 818.74],
  ["TopMetal1", 326.08, 894.34],
  ["TopMetal1", 326.08, 969.94],
  ["TopMetal1", 326.08, 1045.54],
  ["TopMetal1", 326.08, 1121.14],
  ["TopMetal1", 326.08, 1196.74],
  ["TopMetal1", 401.68, 62.74],
  ["TopMetal1", 401.68, 138.34],
  ["TopMetal1", 401.68, 213.94],
  ["TopMetal1", 401.68, 289.54],
  ["TopMetal1", 401.68, 365.14],
  ["TopMetal1", 401.68, 440.74],
  ["TopMetal1", 401.68, 516.34],
  ["TopMetal1", 401.68, 591.94],
  ["TopMetal1", 401.68, 667.54],
  ["TopMetal1", 401.68, 743.14],
  ["TopMetal1", 401.68, 818.74],
  ["TopMetal1", 401.68, 894.34],
  ["TopMetal1", 401.68, 969.94],
  ["TopMetal1", 401.68, 1045.54],
  ["TopMetal1", 401.68, 1121.14],
  ["TopMetal1", 401.68, 1196.74],
  ["TopMetal1", 477.28, 62.74],
  ["TopMetal1", 477.28, 138.34],
  ["TopMetal1", 477.28, 213.94],
  ["TopMetal1", 477.28, 289.54],
  ["TopMetal1", 477.28, 365.14],
  ["TopMetal1", 477.28, 440.74],
  ["TopMetal1", 477.28, 516.34],
  ["TopMetal1", 477.28, 591.94],
  ["TopMetal1", 477.28, 667.54],
  ["TopMetal1", 477.28, 743.14],
  ["TopMetal1", 477.28, 818.74],
  ["TopMetal1", 477.28, 894.34],
  ["TopMetal1", 477.28, 969.94],
  ["TopMetal1", 477.28, 1045.54],
  ["TopMetal1", 477.28, 1121.14],
  ["TopMetal1", 477.28, 1196.74],
  ["TopMetal1", 552.88, 62.74],
  ["TopMetal1", 552.88, 138.34],
  ["TopMetal1", 552.88, 213.94],
  ["TopMetal1", 552.88, 289.54],
  ["TopMetal1", 552.88, 365.14],
  ["TopMetal1", 552.88, 440.74],
  ["TopMetal1", 552.88, 516.34],
  ["TopMetal1", 552.88, 591.94],
  ["TopMetal1", 552.88, 667.54],
  ["TopMetal1", 552.88, 743.14],
  ["TopMetal1", 552.88, 818.74],
  ["TopMetal1", 552.88, 894.34],
  ["TopMetal1", 552.88, 969.94],
  ["TopMetal1", 552.88, 1045.54],
  ["TopMetal1", 552.88, 1121.14],
  ["TopMetal1", 552.88, 1196.74],
  ["TopMetal1", 628.48, 62.74],
  ["TopMetal1", 628.48, 138.34],
  ["TopMetal1", 628.48, 213.94],
  ["TopMetal1", 628.48, 289.54],
  ["TopMetal1", 628.48, 365.14],
  ["TopMetal1", 628.48, 440.74],
  ["TopMetal1", 628.48, 516.34],
  ["TopMetal1", 628.48, 591.94],
  ["TopMetal1", 628.48, 667.54],
  ["TopMetal1", 628.48, 743.14],
  ["TopMetal1", 628.48, 818.74],
  ["TopMetal1", 628.48, 894.34],
  ["TopMetal1", 628.48, 969.94],
  ["TopMetal1", 628.48, 1045.54],
  ["TopMetal1", 628.48, 1121.14],
  ["TopMetal1", 628.48, 1196.74],
  ["TopMetal1", 704.08, 62.74],
  ["TopMetal1", 704.08, 138.34],
  ["TopMetal1", 704.08, 213.94],
  ["TopMetal1", 704.08, 289.54],
  ["TopMetal1", 704.08, 365.14],
  ["TopMetal1", 704.08, 440.74],
  ["TopMetal1", 704.08, 516.34],
  ["TopMetal1", 704.08, 591.94],
  ["TopMetal1", 704.08, 667.54],
  ["TopMetal1", 704.08, 743.14],
  ["TopMetal1", 704.08, 818.74],
  ["TopMetal1", 704.08, 894.34],
  ["TopMetal1", 704.08, 969.94],
  ["TopMetal1", 704.08, 1045.54],
  ["TopMetal1", 704.08, 1121.14],
  ["TopMetal1", 704.08, 1196.74],
  ["TopMetal1", 779.68, 62.74],
  ["TopMetal1", 779.68, 138.34],
  ["TopMetal1", 779.68, 213.94],
  ["TopMetal1", 779.68, 289.54],
  ["TopMetal1", 779.68, 365.14],
  ["TopMetal1", 779.68, 440.74],
  ["TopMetal1", 779.68, 516.34],
  ["TopMetal1", 779.68, 591.94],
  ["TopMetal1", 779.68, 667.54],
  ["TopMetal1", 779.68, 743.14],
  ["TopMetal1", 779.68, 818.74],
  ["TopMetal1", 779.68, 894.34],
  ["TopMetal1", 779.68, 969.94],
  ["TopMetal1", 779.68, 1045.54],
  ["TopMetal1", 779.68, 1121.14],
  ["TopMetal1", 779.68, 1196.74],
  ["TopMetal1", 855.28, 62.74],
  ["TopMetal1", 855.28, 138.34],
  ["TopMetal1", 855.28, 213.94],
  ["TopMetal1", 855.28, 289.54],
  ["TopMetal1", 855.28, 365.14],
  ["TopMetal1", 855.28, 440.74],
  ["TopMetal1", 855.28, 516.34],
  ["TopMetal1", 855.28, 591.94],
  ["TopMetal1", 855.28, 667.54],
  ["TopMetal1", 855.28, 743.14],
  ["TopMetal1", 855.28, 818.74],
  ["TopMetal1", 855.28, 894.34],
  ["TopMetal1", 855.28, 969.94],
  ["TopMetal1", 855.28, 1045.54],
  ["TopMetal1", 855.28, 1121.14],
  ["TopMetal1", 855.28, 1196.74],
  ["TopMetal1", 930.88, 62.74],
  ["TopMetal1", 930.88, 138.34],
  ["TopMetal1", 930.88, 213.94],
  ["TopMetal1", 930.88, 289.54],
  ["TopMetal1", 930.88, 365.14],
  ["TopMetal1", 930.88, 440.74],
  ["TopMetal1", 930.88, 516.34],
  ["TopMetal1", 930.88, 591.94],
  ["TopMetal1", 930.88, 667.54],
  ["TopMetal1", 930.88, 743.14],
  ["TopMetal1", 930.88, 818.74],
  ["TopMetal1", 930.88, 894.34],
  ["TopMetal1", 930.88, 969.94],
  ["TopMetal1", 930.88, 1045.54],
  ["TopMetal1", 930.88, 1121.14],
  ["TopMetal1", 930.88, 1196.74],
  ["TopMetal1", 1006.48, 62.74],
  ["TopMetal1", 1006.48, 138.34],
  ["TopMetal1", 1006.48, 213.94],
  ["TopMetal1", 1006.48, 289.54],
  ["TopMetal1", 1006.48, 365.14],
  ["TopMetal1", 1006.48, 440.74],
  ["TopMetal1", 1006.48, 516.34],
  ["TopMetal1", 1006.48, 591.94],
  ["TopMetal1", 1006.48, 667.54],
  ["TopMetal1", 1006.48, 743.14],
  ["TopMetal1", 1006.48, 818.74],
  ["TopMetal1", 1006.48, 894.34],
  ["TopMetal1", 1006.48, 969.94],
  ["TopMetal1", 1006.48, 1045.54],
  ["TopMetal1", 1006.48, 1121.14],
  ["TopMetal1", 1006.48, 1196.74],
  ["TopMetal1", 1082.08, 62.74],
  ["TopMetal1", 1082.08, 138.34],
  ["TopMetal1", 1082.08, 213.94],
  ["TopMetal1", 1082.08, 289.54],
  ["TopMetal1", 1082.08, 365.14],
  ["TopMetal1", 1082.08, 440.74],
  ["TopMetal1", 1082.08, 516.34],
  ["TopMetal1", 1082.08, 591.94],
  ["TopMetal1", 1082.08, 667.54],
  ["TopMetal1", 1082.08, 743.14],
  ["TopMetal1", 1082.08, 818.74],
  ["TopMetal1", 1082.08, 894.34],
  ["TopMetal1", 1082.08, 969.94],
  ["TopMetal1", 1082.08, 1045.54],
  ["TopMetal1", 1082.08, 1121.14],
  ["TopMetal1", 1082.08, 1196.74],
  ["TopMetal1", 1157.68, 62.74],
  ["TopMetal1", 1157.68, 138.34],
  ["TopMetal1", 1157.68, 213.94],
  ["TopMetal1", 1157.68, 289.54],
  ["TopMetal1", 1157.68, 365.14],
  ["TopMetal1", 1157.68, 440.74],
  ["TopMetal1", 1157.68, 516.34],
  ["TopMetal1", 1157.68, 591.94],
  ["TopMetal1", 1157.68, 667.54],
  ["TopMetal1", 1157.68, 743.14],
  ["TopMetal1", 1157.68, 818.74],
  ["TopMetal1", 1157.68, 894.34],
  ["TopMetal1", 1157.68, 969.94],
  ["TopMetal1", 1157.68, 1045.54],
  ["TopMetal1", 1157.68, 1121.14],
  ["TopMetal1", 1157.68, 1196.74],
  ["TopMetal1", 1233.28, 62.74],
  ["TopMetal1", 1233.28, 138.34],
  ["TopMetal1", 1233.28, 213.94],
  ["TopMetal1", 1233.28, 289.54],
  ["TopMetal1", 1233.28, 365.14],
  ["TopMetal1", 1233.28, 440.74],
  ["TopMetal1", 1233.28, 516.34],
  ["TopMetal1", 1233.28, 591.94],
  ["TopMetal1", 1233.28, 667.54],
  ["TopMetal1", 1233.28, 743.14],
  ["TopMetal1", 1233.28, 818.74],
  ["TopMetal1", 1233.28, 894.34],
  ["TopMetal1", 1233.28, 969.94],
  ["TopMetal1", 1233.28, 1045.54],
  ["TopMetal1", 1233.28, 1121.14],
  ["TopMetal1", 1233.28, 1196.74],
  ["TopMetal1", 1308.88, 62.74],
  ["TopMetal1", 1308.88, 138.34],
  ["TopMetal1", 1308.88, 213.94],
  ["TopMetal1", 1308.88, 289.54],
  ["TopMetal1", 1308.88, 365.14],
  ["TopMetal1", 1308.88, 440.74],
  ["TopMetal1", 1308.88, 516.34],
  ["TopMetal1", 1308.88, 591.94],
  ["TopMetal1", 1308.88, 667.54],
  ["TopMetal1", 1308.88, 743.14],
  ["TopMetal1", 1308.88, 818.74],
  ["TopMetal1", 1308.88, 894.34],
  ["TopMetal1", 1308.88, 969.94],
  ["TopMetal1", 1308.88, 1045.54],
  ["TopMetal1", 1308.88, 1121.14],
  ["TopMetal1", 1308.88, 1196.74],
  ["TopMetal1", 1384.48, 62.74],
  ["TopMetal1", 1384.48, 138.34],
  ["TopMetal1", 1384.48, 213.94],
  ["TopMetal1", 1384.48, 289.54],
  ["TopMetal1", 1384.48, 365.14],
  ["TopMetal1", 1384.48, 440.74],
  ["TopMetal1", 1384.48, 516.34],
  ["TopMetal1", 1384.48, 591.94],
  ["TopMetal1", 1384.48, 667.54],
  ["TopMetal1", 1384.48, 743.14],
  ["TopMetal1", 1384.48, 818.74],
  ["TopMetal1", 1384.48, 894.34],
  ["TopMetal1", 1384.48, 969.94],
  ["TopMetal1", 1384.48, 1045.54],
  ["TopMetal1", 1384.48, 1121.14],
  ["TopMetal1", 1384.48, 1196.74],
  ["TopMetal1", 1460.08, 62.74],
  ["TopMetal1", 1460.08, 138.34],
  ["TopMetal1", 1460.08, 213.94],
  ["TopMetal1", 1460.08, 289.54],
  ["TopMetal1", 1460.08, 365.14],
  ["TopMetal1", 1460.08, 440.74],
  ["TopMetal1", 1460.08, 516.34],
  ["TopMetal1", 1460.08, 591.94],
  ["TopMetal1", 1460.08, 667.54],
  ["TopMetal1", 1460.08, 743.14],
  ["TopMetal1", 1460.08, 818.74],
  ["TopMetal1", 1460.08, 894.34],
  ["TopMetal1", 1460.08, 969.94],
  ["TopMetal1", 1460.08, 1045.54],
  ["TopMetal1", 1460.08, 1121.14],
  ["TopMetal1", 1460.08, 1196.74],
  ["TopMetal1", 1535.68, 62.74],
  ["TopMetal1", 1535.68, 138.34],
  ["TopMetal1", 1535.68, 213.94],
  ["TopMetal1", 1535.68, 289.54],
  ["TopMetal1", 1535.68, 365.14],
  ["TopMetal1", 1535.68, 440.74],
  ["TopMetal1", 1535.68, 516.34],
  ["TopMetal1", 1535.68, 591.94],
  ["TopMetal1", 1535.68, 667.54],
  ["TopMetal1", 1535.68, 743.14],
  ["TopMetal1", 1535.68, 818.74],
  ["TopMetal1", 1535.68, 894.34],
  ["TopMetal1", 1535.68, 969.94],
  ["TopMetal1", 1535.68, 1045.54],
  ["TopMetal1", 1535.68, 1121.14],
  ["TopMetal1", 1535.68, 1196.74],
  ["TopMetal1", 1611.28, 62.74],
  ["TopMetal1", 1611.28, 138.34],
  ["TopMetal1", 1611.28, 213.94],
  ["TopMetal1", 1611.28, 289.54],
  ["TopMetal1", 1611.28, 365.14],
  ["TopMetal1", 1611.28, 440.74],
  ["TopMetal1", 1611.28, 516.34],
  ["TopMetal1", 1611.28, 591.94],
  ["TopMetal1", 1611.28, 667.54],
  ["TopMetal1", 1611.28, 743.14],
  ["TopMetal1", 1611.28, 818.74],
  ["TopMetal1", 1611.28, 894.34],
  ["TopMetal1", 1611.28, 969.94],
  ["TopMetal1", 1611.28, 1045.54],
  ["TopMetal1", 1611.28, 1121.14],
  ["TopMetal1", 1611.28, 1196.74],
  ["TopMetal1", 1640.78, 62.74],
  ["TopMetal1", 1640.78, 138.34],
  ["TopMetal1", 1640.78, 516.34],
  ["TopMetal1", 1640.78, 591.94],
  ["TopMetal1", 1640.78, 667.54],
  ["TopMetal1", 1640.78, 743.14],
  ["TopMetal1", 1640.78, 1121.14],
  ["TopMetal1", 1640.78, 1196.74],
  ["TopMetal1", 1686.88, 62.74],
  ["TopMetal1", 1686.88, 138.34],
  ["TopMetal1", 1686.88, 213.94],
  ["TopMetal1", 1686.88, 289.54],
  ["TopMetal1", 1686.88, 365.14],
  ["TopMetal1", 1686.88, 440.74],
  ["TopMetal1", 1686.88, 516.34],
  ["TopMetal1", 1686.88, 591.94],
  ["TopMetal1", 1686.88, 667.54],
  ["TopMetal1", 1686.88, 743.14],
  ["TopMetal1", 1686.88, 818.74],
  ["TopMetal1", 1686.88, 894.34],
  ["TopMetal1", 1686.88, 969.94],
  ["TopMetal1", 1686.88, 1045.54],
  ["TopMetal1", 1686.88, 1121.14],
  ["TopMetal1", 1686.88, 1196.74],
  ["TopMetal1", 1762.48, 62.74],
  ["TopMetal1", 1762.48, 138.34],
  ["TopMetal1", 1762.48, 213.94],
  ["TopMetal1", 1762.48, 289.54],
  ["TopMetal1", 1762.48, 365.14],
  ["TopMetal1", 1762.48, 440.74],
  ["TopMetal1", 1762.48, 516.34],
  ["TopMetal1", 1762.48, 591.94],
  ["TopMetal1", 1762.48, 667.54],
  ["TopMetal1", 1762.48, 743.14],
  ["TopMetal1", 1762.48, 818.74],
  ["TopMetal1", 1762.48, 894.34],
  ["TopMetal1", 1762.48, 969.94],
  ["TopMetal1", 1762.48, 1045.54],
  ["TopMetal1", 1762.48, 1121.14],
  ["TopMetal1", 1762.48, 1196.74],
  ["TopMetal1", 1838.08, 62.74],
  ["TopMetal1", 1838.08, 138.34],
  ["TopMetal1", 1838.08, 213.94],
  ["TopMetal1", 1838.08, 289.54],
  ["TopMetal1", 1838.08, 365.14],
  ["TopMetal1", 1838.08, 440.74],
  ["TopMetal1", 1838.08, 516.34],
  ["TopMetal1", 1838.08, 591.94],
  ["TopMetal1", 1838.08, 667.54],
  ["TopMetal1", 1838.08, 743.14],
  ["TopMetal1", 1838.08, 818.74],
  ["TopMetal1", 1838.08, 894.34],
  ["TopMetal1", 1838.08, 969.94],
  ["TopMetal1", 1838.08, 1045.54],
  ["TopMetal1", 1838.08, 1121.14],
  ["TopMetal1", 1838.08, 1196.74],
  ["TopMetal1", 1913.68, 62.74],
  ["TopMetal1", 1913.68, 138.34],
  ["TopMetal1", 1913.68, 213.94],
  ["TopMetal1", 1913.68, 289.54],
  ["TopMetal1", 1913.68, 365.14],
  ["TopMetal1", 1913.68, 440.74],
  ["TopMetal1", 1913.68, 516.34],
  ["TopMetal1", 1913.68, 591.94],
  ["TopMetal1", 1913.68, 667.54],
  ["TopMetal1", 1913.68, 743.14],
  ["TopMetal1", 1913.68, 818.74],
  ["TopMetal1", 1913.68, 894.34],
  ["TopMetal1", 1913.68, 969.94],
  ["TopMetal1", 1913.68, 1045.54],
  ["TopMetal1", 1913.68, 1121.14],
  ["TopMetal1", 1913.68, 1196.74],
  ["TopMetal1", 1989.28, 62.74],
  ["TopMetal1", 1989.28, 138.34],
  ["TopMetal1", 1989.28, 213.94],
  ["TopMetal1", 1989.28, 289.54],
  ["TopMetal1", 1989.28, 365.14],
  ["TopMetal1", 1989.28, 440.74],
  ["TopMetal1", 1989.28, 516.34],
  ["TopMetal1", 1989.28, 591.94],
  ["TopMetal1", 1989.28, 667.54],
  ["TopMetal1", 1989.28, 743.14],
  ["TopMetal1", 1989.28, 818.74],
  ["TopMetal1", 1989.28, 894.34],
  ["TopMetal1", 1989.28, 969.94],
  ["TopMetal1", 1989.28, 1045.54],
  ["TopMetal1", 1989.28, 1121.14],
  ["TopMetal1", 1989.28, 1196.74],
  ["TopMetal1", 2064.88, 62.74],
  ["TopMetal1", 2064.88, 138.34],
  ["TopMetal1", 2064.88, 213.94],
  ["TopMetal1", 2064.88, 289.54],
  ["TopMetal1", 2064.88, 365.14],
  ["TopMetal1", 2064.88, 440.74],
  ["TopMetal1", 2064.88, 516.34],
  ["TopMetal1", 2064.88, 591.94],
  ["TopMetal1", 2064.88, 667.54],
  ["TopMetal1", 2064.88, 743.14],
  ["TopMetal1", 2064.88, 818.74],
  ["TopMetal1", 2064.88, 894.34],
  ["TopMetal1", 2064.88, 969.94],
  ["TopMetal1", 2064.88, 1045.54],
  ["TopMetal1", 2064.88, 1121.14],
  ["TopMetal1", 2064.88, 1196.74],
  ["TopMetal1", 2140.48, 62.74],
  ["TopMetal1", 2140.48, 138.34],
  ["TopMetal1", 2140.48, 213.94],
  ["TopMetal1", 2140.48, 289.54],
  ["TopMetal1", 2140.48, 365.14],
  ["TopMetal1", 2140.48, 440.74],
  ["TopMetal1", 2140.48, 516.34],
  ["TopMetal1", 2140.48, 591.94],
  ["TopMetal1", 2140.48, 667.54],
  ["TopMetal1", 2140.48, 743.14],
  ["TopMetal1", 2140.48, 818.74],
  ["TopMetal1", 2140.48, 894.34],
  ["TopMetal1", 2140.48, 969.94],
  ["TopMetal1", 2140.48, 1045.54],
  ["TopMetal1", 2140.48, 1121.14],
  ["TopMetal1", 2140.48, 1196.74],
  ["TopMetal1", 2216.08, 62.74],
  ["TopMetal1", 2216.08, 138.34],
  ["TopMetal1", 2216.08, 213.94],
  ["TopMetal1", 2216.08, 289.54],
  ["TopMetal1", 2216.08, 365.14],
  ["TopMetal1", 2216.08, 440.74],
  ["TopMetal1", 2216.08, 516.34],
  ["TopMetal1", 2216.08, 591.94],
  ["TopMetal1", 2216.08, 667.54],
  ["TopMetal1", 2216.08, 743.14],
  ["TopMetal1", 2216.08, 818.74],
  ["TopMetal1", 2216.08, 894.34],
  ["TopMetal1", 2216.08, 969.94],
  ["TopMetal1", 2216.08, 1045.54],
  ["TopMetal1", 2216.08, 1121.14],
  ["TopMetal1", 2216.08, 1196.74],
  ["TopMetal1", 2291.68, 62.74],
  ["TopMetal1", 2291.68, 138.34],
  ["TopMetal1", 2291.68, 213.94],
  ["TopMetal1", 2291.68, 289.54],
  ["TopMetal1", 2291.68, 365.14],
  ["TopMetal1", 2291.68, 440.74],
  ["TopMetal1", 2291.68, 516.34],
  ["TopMetal1", 2291.68, 591.94],
  ["TopMetal1", 2291.68, 667.54],
  ["TopMetal1", 2291.68, 743.14],
  ["TopMetal1", 2291.68, 818.74],
  ["TopMetal1", 2291.68, 894.34],
  ["TopMetal1", 2291.68, 969.94],
  ["TopMetal1", 2291.68, 1045.54],
  ["TopMetal1", 2291.68, 1121.14],
  ["TopMetal1", 2291.68, 1196.74],
  ["TopMetal1", 2367.28, 62.74],
  ["TopMetal1", 2367.28, 138.34],
  ["TopMetal1", 2367.28, 213.94],
  ["TopMetal1", 2367.28, 289.54],
  ["TopMetal1", 2367.28, 365.14],
  ["TopMetal1", 2367.28, 440.74],
  ["TopMetal1", 2367.28, 516.34],
  ["TopMetal1", 2367.28, 591.94],
  ["TopMetal1", 2367.28, 667.54],
  ["TopMetal1", 2367.28, 743.14],
  ["TopMetal1", 2367.28, 818.74],
  ["TopMetal1", 2367.28, 894.34],
  ["TopMetal1", 2367.28, 969.94],
  ["TopMetal1", 2367.28, 1045.54],
  ["TopMetal1", 2367.28, 1121.14],
  ["TopMetal1", 2367.28, 1196.74],
  ["TopMetal1", 2442.88, 62.74],
  ["TopMetal1", 2442.88, 138.34],
  ["TopMetal1", 2442.88, 213.94],
  ["TopMetal1", 2442.88, 289.54],
  ["TopMetal1", 2442.88, 365.14],
  ["TopMetal1", 2442.88, 440.74],
  ["TopMetal1", 2442.88, 516.34],
  ["TopMetal1", 2442.88, 591.94],
  ["TopMetal1", 2442.88, 667.54],
  ["TopMetal1", 2442.88, 743.14],
  ["TopMetal1", 2442.88, 818.74],
  ["TopMetal1", 2442.88, 894.34],
  ["TopMetal1", 2442.88, 969.94],
  ["TopMetal1", 2442.88, 1045.54],
  ["TopMetal1", 2442.88, 1121.14],
  ["TopMetal1", 2442.88, 1196.74],
]
