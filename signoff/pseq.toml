include = ["signoff/pseq.limits.toml", "signoff/pseq_crossings.toml", "signoff/pseq_power.toml"]
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/pseq/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/pseq/$variant/6_final.odb"
gds = "build/flow/results/asap7/pseq/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pseq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pseq_shift.sdc"]

# SHIFT-MODE PORTS
# The specification gives budgets for the functional mode only. The shift
# mode keeps the same port delays, drivers and loads, so it is held to them.
[[timing.port]]
name = "dfi_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sch_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fence_*"
modes = ["shift"]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The resets are asynchronous. Their input delay of half a shift period
# only places the release, which set_max_delay bounds.
[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SCAN PORTS
# The specification gives the scan ports no budget. They are held to half a
# period of the fastest clock that shifts a chain in each mode, with the same
# driver and load as the interface ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CLOCK, RESET AND TEST PORTS
# The same driver and load as the interface ports.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=workload,seed=1"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "pseq_csr"
text = ["end else if (ack_sync == req_q) begin", "if (ack_sync == req_q) begin"]
reason = "every reset clears both toggles and the acknowledge only follows the request, so after a reset of the specified length the idle, hold and check states never see the two differ"

[[coverage.exclude]]
module = "pseq_fence"
text = ["default: candidate.state = Released;"]
reason = "the state register only takes the named codes"

[[coverage.exclude]]
module = "pseq_ownership"
text = ["if (tile_rd_req_ready && tile_rd_resp_valid) begin"]
reason = "the tile answers a host read two cycles after taking it, when this stage has already left the request state"

[[coverage.exclude]]
module = "pseq_reset_sync"
text = ["test_mode ? rst_n_in : sync_q"]
reason = "test_mode is 0 in functional operation, and the bypass is exercised by the scan shift simulation on the netlist"

# GATE-ENABLE RULES
# The rules of the seven regional gate enables look inside the design, which
# the design's own bench may not do, so they run as a second bench of the same
# top. It counts for coverage and mutants and not at a release.
[[extra_bench]]
top = "pseq_tb"
files = ["tb/pseq_tb_pkg.sv", "tb/pseq_scoreboard_pkg.sv", "tb/dfi_monitor.sv", "tb/sch_model.sv",
         "tb/phy_model.sv", "tb/axi_host.sv", "tb/apb_host.sv", "tb/pseq_tests_pkg.sv", "tb/pseq_tb.sv",
         "tb/gates/pseq_gate_rules.sv"]
plusargs = ["+test=workload +seed=1", "+test=reset_each +seed=9"]
timescale = "1ns/1ps"
