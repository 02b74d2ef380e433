include = "signoff/pseq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pseq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pseq/base/6_final.odb"
gds = "build/flow/results/asap7/pseq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pseq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pseq_shift.sdc"]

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
workload = "test=workload"
