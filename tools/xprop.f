rtl/tlsu_pkg.sv
-y rtl
+libext+.sv
tb/models/fakeram7_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tests/xprop_tb.sv
