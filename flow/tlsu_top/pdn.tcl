# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps wherever the top has rows (the strip, the channels and the
# margins); the slices block M1 to M5 and are skipped. M6 and M7 straps cover
# the whole die, and the supply pins are on M7.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 puts its cuts closer than the V6
# spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SLICE GRID
# Each slice's M5 supply pins are taken up to the M6 straps above them.
define_pdn_grid -name slice -macro -cells tlsu_slice -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid slice -layers {M5 M6}
