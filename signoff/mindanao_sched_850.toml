include = "signoff/mindanao_sched.limits.toml"
design = "design_850.json"

[files]
synth = "build/flow/results/asap7/mindanao_sched/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mindanao_sched/eco850/6_final.odb"
gds = "build/flow/results/asap7/mindanao_sched/eco850/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mindanao_sched_func_850.sdc"]

# Scan shift runs at 100 MHz in both grades, so the base's shift constraints
# serve here unchanged.
[[mode]]
name = "shift"
sdc = ["constraints/mindanao_sched_shift.sdc"]

# The core reset is asynchronous. Both its edges pass the two-flop reset
# synchronizer, which test_mode bypasses.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "outside pin; the reset synchronizer takes assertion and release on core_clk"

# CSR bridge: request and fabric reset copy into the core, acknowledge and
# core reset copy into the fabric
[[crossing]]
scheme = "synchroniser"
from = ["*u_csr*request*", "*u_csr*fabric_reset*", "*u_csr*acknowledge*", "*u_core_reset_sync*stage2*"]
to = ["*u_csr*u_request_sync*stage1*", "*u_csr*u_fabric_reset_sync*stage1*", "*u_csr*u_acknowledge_sync*stage1*", "*u_csr*u_core_reset_sync*stage1*"]
reason = "four-phase request and acknowledge, each level through a two-flop sched_sync"

# held bridge fields and read data, captured only after the other side's
# synchronizer has seen the handshake
[[crossing]]
scheme = "qualified"
from = ["*u_csr*held_select*", "*u_csr*held_write*", "*u_csr*held_data*", "*u_csr*read_data_core*"]
reason = "held in flops from the request to the acknowledge; the copy and the read are enabled by the synchronized handshake"

# AHB-Lite inputs that the slave does not use: bursts are taken as single
# transfers, protection is ignored, and htrans[1] alone starts a transfer
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the specification's AHB-Lite slave takes bursts as single transfers and ignores hprot; only htrans[1] tells an active transfer from idle or busy"

# scan, swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops to scan flops and stitches the nine chains; the RTL leaves the scan ports open"

# AHB releases the fabric reset synchronously to hclk and the release acts on
# the slave's front end at once, so it is timed as an hclk input with the
# bus's own budget. Its assertion reaches the front end through a two-flop
# synchronizer only.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 2.0]

# Supply bumps: each rail's on a 40 um grid, rows at y 20 and 60 um, VDD from
# x 20 um and VSS from x 40 um. A bump is 10 um wide and feeds the M9 straps
# of its rail under it, here at three points 4 um apart along each strap.
[power]
sources.VDD = [
  ["M9", 20.36, 16.0], ["M9", 20.36, 20.0], ["M9", 20.36, 24.0],
  ["M9", 63.56, 16.0], ["M9", 63.56, 20.0], ["M9", 63.56, 24.0],
  ["M9", 95.96, 16.0], ["M9", 95.96, 20.0], ["M9", 95.96, 24.0],
  ["M9", 139.16, 16.0], ["M9", 139.16, 20.0], ["M9", 139.16, 24.0],
  ["M9", 182.36, 16.0], ["M9", 182.36, 20.0], ["M9", 182.36, 24.0],
  ["M9", 214.76, 16.0], ["M9", 214.76, 20.0], ["M9", 214.76, 24.0],
  ["M9", 225.56, 16.0], ["M9", 225.56, 20.0], ["M9", 225.56, 24.0],
  ["M9", 257.96, 16.0], ["M9", 257.96, 20.0], ["M9", 257.96, 24.0],
  ["M9", 301.16, 16.0], ["M9", 301.16, 20.0], ["M9", 301.16, 24.0],
  ["M9", 20.36, 56.0], ["M9", 20.36, 60.0], ["M9", 20.36, 64.0],
  ["M9", 63.56, 56.0], ["M9", 63.56, 60.0], ["M9", 63.56, 64.0],
  ["M9", 95.96, 56.0], ["M9", 95.96, 60.0], ["M9", 95.96, 64.0],
  ["M9", 139.16, 56.0], ["M9", 139.16, 60.0], ["M9", 139.16, 64.0],
  ["M9", 182.36, 56.0], ["M9", 182.36, 60.0], ["M9", 182.36, 64.0],
  ["M9", 214.76, 56.0], ["M9", 214.76, 60.0], ["M9", 214.76, 64.0],
  ["M9", 225.56, 56.0], ["M9", 225.56, 60.0], ["M9", 225.56, 64.0],
  ["M9", 257.96, 56.0], ["M9", 257.96, 60.0], ["M9", 257.96, 64.0],
  ["M9", 301.16, 56.0], ["M9", 301.16, 60.0], ["M9", 301.16, 64.0],
]
sources.VSS = [
  ["M9", 39.96, 16.0], ["M9", 39.96, 20.0], ["M9", 39.96, 24.0],
  ["M9", 83.16, 16.0], ["M9", 83.16, 20.0], ["M9", 83.16, 24.0],
  ["M9", 115.56, 16.0], ["M9", 115.56, 20.0], ["M9", 115.56, 24.0],
  ["M9", 158.76, 16.0], ["M9", 158.76, 20.0], ["M9", 158.76, 24.0],
  ["M9", 201.96, 16.0], ["M9", 201.96, 20.0], ["M9", 201.96, 24.0],
  ["M9", 234.36, 16.0], ["M9", 234.36, 20.0], ["M9", 234.36, 24.0],
  ["M9", 245.16, 16.0], ["M9", 245.16, 20.0], ["M9", 245.16, 24.0],
  ["M9", 277.56, 16.0], ["M9", 277.56, 20.0], ["M9", 277.56, 24.0],
  ["M9", 39.96, 56.0], ["M9", 39.96, 60.0], ["M9", 39.96, 64.0],
  ["M9", 83.16, 56.0], ["M9", 83.16, 60.0], ["M9", 83.16, 64.0],
  ["M9", 115.56, 56.0], ["M9", 115.56, 60.0], ["M9", 115.56, 64.0],
  ["M9", 158.76, 56.0], ["M9", 158.76, 60.0], ["M9", 158.76, 64.0],
  ["M9", 201.96, 56.0], ["M9", 201.96, 60.0], ["M9", 201.96, 64.0],
  ["M9", 234.36, 56.0], ["M9", 234.36, 60.0], ["M9", 234.36, 64.0],
  ["M9", 245.16, 56.0], ["M9", 245.16, 60.0], ["M9", 245.16, 64.0],
  ["M9", 277.56, 56.0], ["M9", 277.56, 60.0], ["M9", 277.56, 64.0],
]

# The 850 MHz grade is a timing ECO on the routed base. Cells may be resized,
# swapped in Vt, buffered and moved, while the netlist function, scan chains,
# macros, pins and the M8 and M9 power grid stay as they are.
[frozen]
start = "build/flow/results/asap7/mindanao_sched/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# 850 MHz core clock
[[goal]]
figure = "period_ns"
max = 1.1765

# Cells added, removed, resized and moved, as a share of the base's placed
# cells, stay within 5%. The base's count is this run's placed cells less the
# cells that the rounds added, plus those that they removed, so the goal
# follows the frozen base without a number written in.
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5.0
