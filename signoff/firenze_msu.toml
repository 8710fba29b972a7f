include = "signoff/firenze_msu.limits.toml"
design = "design.json"

# 65,000 placed cells, flat: every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/results/asap7/firenze_msu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/firenze_msu/base/6_final.odb"
gds = "build/flow/results/asap7/firenze_msu/base/6_final.gds"

# probe bench: clock activity of every gate group, for the mutant check
[[extra_bench]]
top = "firenze_msu_probe_tb"
files = ["tb/msu_tb_pkg.sv", "tb/firenze_msu_tb.sv", "tb/firenze_msu_probe_tb.sv"]
plusargs = ["+test=clocks"]
timescale = "1ns/1ps"

# The slow and fast views are the typical one scaled like the kit's flop (make macro_views).
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lib = { slow = "build/macros/fakeregfile_128x64_ss.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "build/macros/fakeregfile_128x64_ff.lib" }

# sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through its own msu_reset_sync (two flops with asynchronous reset)"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode routes each reset around its synchronizer, and the tester drives both resets as inputs timed against their own shift clock"

# APB request and acknowledge handshake, by register names in the netlist
[[crossing]]
scheme = "synchroniser"
from = ["apb_req_reg"]
reason = "request from msu_apb, two-flop msu_sync in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["apb_ack_reg", "core_ready_reg"]
reason = "acknowledge and core-ready flag from msu_regs, two-flop msu_sync in the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["apb_addr[*]_reg", "apb_write_reg", "apb_wdata[*]_reg"]
gated_by = ["apb_req_reg"]
reason = "request words held by msu_apb from before req rises until ack is seen"

[[crossing]]
scheme = "qualified"
from = ["apb_rdata[*]_reg", "apb_err_reg"]
gated_by = ["apb_ack_reg"]
reason = "response words held by msu_regs from before ack rises until req falls"

# ports that the interface leaves unused
[[allow]]
what = "constant_output"
names = [
  "m_axis_tdata[356]", "m_axis_tdata[357]", "m_axis_tdata[358]", "m_axis_tdata[359]",
  "m_axis_tdata[360]", "m_axis_tdata[361]", "m_axis_tdata[362]", "m_axis_tdata[363]",
  "m_axis_tdata[364]", "m_axis_tdata[365]", "m_axis_tdata[366]", "m_axis_tdata[367]",
  "m_axis_tdata[368]", "m_axis_tdata[369]", "m_axis_tdata[370]", "m_axis_tdata[371]",
  "m_axis_tdata[372]", "m_axis_tdata[373]", "m_axis_tdata[374]", "m_axis_tdata[375]",
  "m_axis_tdata[376]", "m_axis_tdata[377]", "m_axis_tdata[378]", "m_axis_tdata[379]",
  "m_axis_tdata[380]", "m_axis_tdata[381]", "m_axis_tdata[382]", "m_axis_tdata[383]"
]
reason = "m_axis_tdata[383:356] is reserved and driven 0 (Firenze-MSU interface, record layout)"

[[allow]]
what = "unread_input"
names = [
  "s_axis_tdata[356]", "s_axis_tdata[357]", "s_axis_tdata[358]", "s_axis_tdata[359]",
  "s_axis_tdata[360]", "s_axis_tdata[361]", "s_axis_tdata[362]", "s_axis_tdata[363]",
  "s_axis_tdata[364]", "s_axis_tdata[365]", "s_axis_tdata[366]", "s_axis_tdata[367]",
  "s_axis_tdata[368]", "s_axis_tdata[369]", "s_axis_tdata[370]", "s_axis_tdata[371]",
  "s_axis_tdata[372]", "s_axis_tdata[373]", "s_axis_tdata[374]", "s_axis_tdata[375]",
  "s_axis_tdata[376]", "s_axis_tdata[377]", "s_axis_tdata[378]", "s_axis_tdata[379]",
  "s_axis_tdata[380]", "s_axis_tdata[381]", "s_axis_tdata[382]", "s_axis_tdata[383]"
]
reason = "s_axis_tdata[383:356] is reserved and ignored on input (Firenze-MSU interface, record layout)"

[[allow]]
what = "unread_input"
names = [
  "paddr[0]", "paddr[1]",
  "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]",
  "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]",
  "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]",
  "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]",
  "pwdata[29]", "pwdata[30]", "pwdata[31]"
]
reason = "registers sit at word addresses and every field lies in pwdata[4:0], so paddr[1:0] and the upper write bits are ignored (Firenze-MSU interface, Registers)"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "msu_apb starts an access on psel in the setup phase and holds pready low until the core acknowledges, so the access phase needs no penable"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout, and the RTL ties scan_out low"

# power from the workload run's full-load window
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
# The chip feeds each rail from 16 um bump pads every 50 um in x and y, with the VSS pads
# offset by 25 um in both. The sources are points along the M9 straps under each pad, and the
# array is centred on the die. Rerun the script whenever the grid changes.
# bump sources, written by scripts/bump_sources.py from the M9 straps of files.odb
sources.VDD = [
  ["M9", 40.26, 14.36], ["M9", 40.26, 16.36], ["M9", 40.26, 18.36], ["M9", 40.26, 20.36],
  ["M9", 40.26, 22.36], ["M9", 40.26, 24.36], ["M9", 40.26, 26.36], ["M9", 40.26, 28.36],
  ["M9", 40.26, 30.36], ["M9", 40.26, 64.36], ["M9", 40.26, 66.36], ["M9", 40.26, 68.36],
  ["M9", 40.26, 70.36], ["M9", 40.26, 72.36], ["M9", 40.26, 74.36], ["M9", 40.26, 76.36],
  ["M9", 40.26, 78.36], ["M9", 40.26, 80.36], ["M9", 40.26, 114.36], ["M9", 40.26, 116.138],
  ["M9", 40.26, 117.916], ["M9", 40.26, 119.693], ["M9", 40.26, 121.471], ["M9", 40.26, 123.249],
  ["M9", 40.26, 125.027], ["M9", 40.26, 126.804], ["M9", 40.26, 128.582], ["M9", 40.26, 130.36],
  ["M9", 83.46, 14.36], ["M9", 83.46, 16.36], ["M9", 83.46, 18.36], ["M9", 83.46, 20.36],
  ["M9", 83.46, 22.36], ["M9", 83.46, 24.36], ["M9", 83.46, 26.36], ["M9", 83.46, 28.36],
  ["M9", 83.46, 30.36], ["M9", 83.46, 64.36], ["M9", 83.46, 66.36], ["M9", 83.46, 68.36],
  ["M9", 83.46, 70.36], ["M9", 83.46, 72.36], ["M9", 83.46, 74.36], ["M9", 83.46, 76.36],
  ["M9", 83.46, 78.36], ["M9", 83.46, 80.36], ["M9", 83.46, 114.36], ["M9", 83.46, 116.138],
  ["M9", 83.46, 117.916], ["M9", 83.46, 119.693], ["M9", 83.46, 121.471], ["M9", 83.46, 123.249],
  ["M9", 83.46, 125.027], ["M9", 83.46, 126.804], ["M9", 83.46, 128.582], ["M9", 83.46, 130.36],
  ["M9", 94.26, 14.36], ["M9", 94.26, 16.36], ["M9", 94.26, 18.36], ["M9", 94.26, 20.36],
  ["M9", 94.26, 22.36], ["M9", 94.26, 24.36], ["M9", 94.26, 26.36], ["M9", 94.26, 28.36],
  ["M9", 94.26, 30.36], ["M9", 94.26, 64.36], ["M9", 94.26, 66.36], ["M9", 94.26, 68.36],
  ["M9", 94.26, 70.36], ["M9", 94.26, 72.36], ["M9", 94.26, 74.36], ["M9", 94.26, 76.36],
  ["M9", 94.26, 78.36], ["M9", 94.26, 80.36], ["M9", 94.26, 114.36], ["M9", 94.26, 116.138],
  ["M9", 94.26, 117.916], ["M9", 94.26, 119.693], ["M9", 94.26, 121.471], ["M9", 94.26, 123.249],
  ["M9", 94.26, 125.027], ["M9", 94.26, 126.804], ["M9", 94.26, 128.582], ["M9", 94.26, 130.36],
  ["M9", 137.46, 14.36], ["M9", 137.46, 16.36], ["M9", 137.46, 18.36], ["M9", 137.46, 20.36],
  ["M9", 137.46, 22.36], ["M9", 137.46, 24.36], ["M9", 137.46, 26.36], ["M9", 137.46, 28.36],
  ["M9", 137.46, 30.36], ["M9", 137.46, 64.36], ["M9", 137.46, 66.36], ["M9", 137.46, 68.36],
  ["M9", 137.46, 70.36], ["M9", 137.46, 72.36], ["M9", 137.46, 74.36], ["M9", 137.46, 76.36],
  ["M9", 137.46, 78.36], ["M9", 137.46, 80.36], ["M9", 137.46, 114.36], ["M9", 137.46, 116.138],
  ["M9", 137.46, 117.916], ["M9", 137.46, 119.693], ["M9", 137.46, 121.471], ["M9", 137.46, 123.249],
  ["M9", 137.46, 125.027], ["M9", 137.46, 126.804], ["M9", 137.46, 128.582], ["M9", 137.46, 130.36],
]
sources.VSS = [
  ["M9", 15.66, 2.151], ["M9", 15.66, 3.755], ["M9", 15.66, 5.36], ["M9", 15.66, 39.36],
  ["M9", 15.66, 41.36], ["M9", 15.66, 43.36], ["M9", 15.66, 45.36], ["M9", 15.66, 47.36],
  ["M9", 15.66, 49.36], ["M9", 15.66, 51.36], ["M9", 15.66, 53.36], ["M9", 15.66, 55.36],
  ["M9", 15.66, 89.36], ["M9", 15.66, 91.36], ["M9", 15.66, 93.36], ["M9", 15.66, 95.36],
  ["M9", 15.66, 97.36], ["M9", 15.66, 99.36], ["M9", 15.66, 101.36], ["M9", 15.66, 103.36],
  ["M9", 15.66, 105.36], ["M9", 15.66, 139.36], ["M9", 15.66, 140.964], ["M9", 15.66, 142.569],
  ["M9", 58.86, 2.151], ["M9", 58.86, 3.755], ["M9", 58.86, 5.36], ["M9", 58.86, 39.36],
  ["M9", 58.86, 41.36], ["M9", 58.86, 43.36], ["M9", 58.86, 45.36], ["M9", 58.86, 47.36],
  ["M9", 58.86, 49.36], ["M9", 58.86, 51.36], ["M9", 58.86, 53.36], ["M9", 58.86, 55.36],
  ["M9", 58.86, 89.36], ["M9", 58.86, 91.36], ["M9", 58.86, 93.36], ["M9", 58.86, 95.36],
  ["M9", 58.86, 97.36], ["M9", 58.86, 99.36], ["M9", 58.86, 101.36], ["M9", 58.86, 103.36],
  ["M9", 58.86, 105.36], ["M9", 58.86, 139.36], ["M9", 58.86, 140.964], ["M9", 58.86, 142.569],
  ["M9", 69.66, 2.151], ["M9", 69.66, 3.755], ["M9", 69.66, 5.36], ["M9", 69.66, 39.36],
  ["M9", 69.66, 41.36], ["M9", 69.66, 43.36], ["M9", 69.66, 45.36], ["M9", 69.66, 47.36],
  ["M9", 69.66, 49.36], ["M9", 69.66, 51.36], ["M9", 69.66, 53.36], ["M9", 69.66, 55.36],
  ["M9", 69.66, 89.36], ["M9", 69.66, 91.36], ["M9", 69.66, 93.36], ["M9", 69.66, 95.36],
  ["M9", 69.66, 97.36], ["M9", 69.66, 99.36], ["M9", 69.66, 101.36], ["M9", 69.66, 103.36],
  ["M9", 69.66, 105.36], ["M9", 69.66, 139.36], ["M9", 69.66, 140.964], ["M9", 69.66, 142.569],
  ["M9", 112.86, 2.151], ["M9", 112.86, 3.755], ["M9", 112.86, 5.36], ["M9", 112.86, 39.36],
  ["M9", 112.86, 41.36], ["M9", 112.86, 43.36], ["M9", 112.86, 45.36], ["M9", 112.86, 47.36],
  ["M9", 112.86, 49.36], ["M9", 112.86, 51.36], ["M9", 112.86, 53.36], ["M9", 112.86, 55.36],
  ["M9", 112.86, 89.36], ["M9", 112.86, 91.36], ["M9", 112.86, 93.36], ["M9", 112.86, 95.36],
  ["M9", 112.86, 97.36], ["M9", 112.86, 99.36], ["M9", 112.86, 101.36], ["M9", 112.86, 103.36],
  ["M9", 112.86, 105.36], ["M9", 112.86, 139.36], ["M9", 112.86, 140.964], ["M9", 112.86, 142.569],
  ["M9", 166.86, 2.151], ["M9", 166.86, 3.755], ["M9", 166.86, 5.36], ["M9", 166.86, 39.36],
  ["M9", 166.86, 41.36], ["M9", 166.86, 43.36], ["M9", 166.86, 45.36], ["M9", 166.86, 47.36],
  ["M9", 166.86, 49.36], ["M9", 166.86, 51.36], ["M9", 166.86, 53.36], ["M9", 166.86, 55.36],
  ["M9", 166.86, 89.36], ["M9", 166.86, 91.36], ["M9", 166.86, 93.36], ["M9", 166.86, 95.36],
  ["M9", 166.86, 97.36], ["M9", 166.86, 99.36], ["M9", 166.86, 101.36], ["M9", 166.86, 103.36],
  ["M9", 166.86, 105.36], ["M9", 166.86, 139.36], ["M9", 166.86, 140.964], ["M9", 166.86, 142.569],
]
# end of bump sources

# own checks, each seen to fail on a planted fault
[[fault]]
name = "keyport_priority"
patch = "tests/faults/keyport_priority.patch"
command = "bash scripts/check_identity.sh c22d2061457731bb676a788c2dbbd1673060ea76"
says = "IDENTITY FAIL"
