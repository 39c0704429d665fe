include = "signoff/tlsu_slice.limits.toml"
design = "designs/tlsu_slice.json"

[files]
synth = "build/tlsu_slice/synth.v"
def = "build/tlsu_slice/final.def"
gds = "build/tlsu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlsu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlsu_slice.shift.sdc"]

# Port budgets of the partition, derived in doc/constraints.rst
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

[power]
workload = "test=workload"
