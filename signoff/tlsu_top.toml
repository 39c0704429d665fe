include = "signoff/tlsu_top.limits.toml"
design = "designs/tlsu_top.json"
patience = 3

[files]
synth = "build/tlsu_top/synth.v"
def = "build/tlsu_top/final.def"
gds = "build/tlsu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlsu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlsu_top.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "tlsu_slice"
lef = "build/tlsu_slice/views/tlsu_slice.lef"
gds = "build/tlsu_slice/views/tlsu_slice.gds"
lib = { slow = "build/tlsu_slice/views/tlsu_slice_slow.lib", fast = "build/tlsu_slice/views/tlsu_slice_fast.lib", typical = "build/tlsu_slice/views/tlsu_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, and their chains reach the pins through the test mux"

[power]
workload = "test=workload"
