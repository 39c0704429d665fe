rtl/tlsu_pkg.sv
tb/models/fakeram7_128x64.sv
