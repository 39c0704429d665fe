include = "signoff/tlsu_slice_final.limits.toml"
design = "designs/tlsu_slice.json"

# Run from the root of the drop tree (make final-tree), whose own build folder
# holds the drop's layout. The base's build folder lies two levels up from the
# default tree, or is given with -D base=FOLDER.
[vars]
base = "../.."

[files]
synth = "build/tlsu_slice/synth.v"
def = "build/tlsu_slice/final.def"
gds = "build/tlsu_slice/final.gds"

[frozen]
start = "$base/tlsu_slice/final.def"
keep = ["outline"]
reason = "the slice outline is fixed at RTL freeze; its pins may change in the drop"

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

# DROP RUNS
# The design's bench lists the base's runs only.
[[extra_bench]]
top = "tlsu_tb"
files = ["rtl/tlsu_blend_router.sv", "rtl/tlsu_clock_divider.sv", "rtl/tlsu_command_queue.sv",
         "rtl/tlsu_beat_map.sv", "rtl/tlsu_load_engine.sv", "rtl/tlsu_register_file.sv",
         "rtl/tlsu_skid_buffer.sv", "rtl/tlsu_sequencer.sv", "rtl/tlsu_status_counters.sv",
         "rtl/tlsu_store_engine.sv", "rtl/tlsu_signature_word.sv", "rtl/tlsu_signature.sv",
         "rtl/tlsu_top.sv",
         "tb/tlsu_tb_model.sv", "tb/tlsu_tb_l2.sv", "tb/tlsu_tb_command.sv", "tb/tlsu_tb_blend.sv",
         "tb/tlsu_tb_regs.sv", "tb/tlsu_tb.sv"]
plusargs = ["+test=signature", "+test=signature_resets", "+test=workload +skip",
            "+test=workload +skip +write_delay=24"]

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
