rtl/tlsu_pkg.sv
-y rtl
+libext+.sv
tb/models/fakeram7_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tb/tlsu_tb_model.sv
tb/tlsu_tb_l2.sv
tb/tlsu_tb_command.sv
tb/tlsu_tb_blend.sv
tb/tlsu_tb_regs.sv
tb/tlsu_tb.sv
