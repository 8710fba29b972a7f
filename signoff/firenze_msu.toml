include = "signoff/firenze_msu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/firenze_msu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/firenze_msu/base/6_final.odb"
gds = "build/flow/results/asap7/firenze_msu/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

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

# APB request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from = ["apb_req"]
reason = "request from msu_apb, two-flop msu_sync in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["apb_ack", "core_ready"]
reason = "acknowledge and core-ready flag from msu_regs, two-flop msu_sync in the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["apb_addr", "apb_write", "apb_wdata"]
gated_by = ["apb_req"]
reason = "request words held by msu_apb from before req rises until ack is seen"

[[crossing]]
scheme = "qualified"
from = ["apb_rdata", "apb_err"]
gated_by = ["apb_ack"]
reason = "response words held by msu_regs from before ack rises until req falls"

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

# own checks, each seen to fail on a planted fault
[[fault]]
name = "keyport_priority"
patch = "tests/faults/keyport_priority.patch"
command = "bash scripts/check_identity.sh e397ec6b91e9516bc26221b227dd46f69e216021"
says = "IDENTITY FAIL"
