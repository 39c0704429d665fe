include = "signoff/tlsu_top_final.limits.toml"
design = "designs/tlsu_top.json"
patience = 3

# Run from the root of the drop tree (make final-tree), whose own build folder
# holds the drop's layout. The base's build folder lies two levels up from the
# default tree, or is given with -D base=FOLDER.
[vars]
base = "../.."

# The top's synthesized netlist is the 7-row netlist with the staging depth ECO,
# the same edits that the routed top carries.
[files]
synth = "build/tlsu_top/synth_eco.v"
def = "build/tlsu_top/final.def"
gds = "build/tlsu_top/final.gds"

[frozen]
start = "$base/tlsu_top/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the drop goes into the outline and pins fixed at RTL freeze"

[[mode]]
name = "func"
sdc = ["constraints/tlsu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlsu_top.shift.sdc"]

# MORE RUNS
# The drop's design bench takes its three signature runs in place of three
# stall seeds, because a design bench holds twelve runs and only that bench
# counts at a release. The seeds and the slow write response run here.
[[extra_bench]]
top = "tlsu_tb"
files = ["tb/tlsu_tb_model.sv", "tb/tlsu_tb_l2.sv", "tb/tlsu_tb_command.sv", "tb/tlsu_tb_blend.sv",
         "tb/tlsu_tb_regs.sv", "tb/tlsu_tb.sv"]
plusargs = ["+test=stalls +seed=2", "+test=stalls +seed=3", "+test=stalls +seed=4",
            "+test=workload +skip +write_delay=24"]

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

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "every burst and every signature entry starts on a 32-byte beat (interface, AXI4 master and Signature skip)"

[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_awburst", "m_axi_arsize", "m_axi_awsize", "m_axi_arlock", "m_axi_awlock", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "INCR bursts of 32-byte beats, at most 8 beats, never locked (interface, AXI4 master)"

[[allow]]
what = "constant_output"
names = ["m_axi_arid[2]", "m_axi_arid[3]", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]"]
reason = "reads use IDs 0 to 2 (tile data, compression header, signature entry), writes IDs 0 and 1 (tile data, signature entry) (interface, AXI4 master)"

[[allow]]
what = "constant_output"
names = ["m_axi_wstrb"]
reason = "every write beat is whole, the signature entries too (interface, AXI4 master)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of each response is always 0 (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["m_axi_bid[1]", "m_axi_bid[2]", "m_axi_bid[3]", "m_axi_bresp[0]", "m_axi_rresp[0]", "m_axi_rlast"]
reason = "write IDs 0 and 1 differ in bit 0; SLVERR and DECERR share bit 1 of the response; burst ends are counted from the burst length (interface, AXI4 master)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_arprot", "s_axil_awprot"]
reason = "registers are 32-bit words, and protection is not checked (interface, Registers)"

[[crossing]]
scheme = "static"
from = ["m_axi_rdata"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "scan data only: with scan_en held at 0 every scan flop of a slice takes its data input, so scan_in reaches no register in this mode, as the slice's equivalence proof at scan_en 0 shows; the SDC cuts its setup for that reason"

[power]
workload = "test=workload"
# Each slice at the drop slice's own logic power (4.12 mW of 28.11 in its
# sign-off run signoff-39) plus four SRAMs at the 3 mW that the static IR
# budget assumes, in place of the 24.00 mW that the SRAM model's internal
# power gives.
macro_mw.tlsu_slice = 16.12
