# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows and M5 straps over the whole slice; the parent
# reaches the slice on its M5 pins. Core straps on M4 were dropped: M4 runs
# east-west like the rails, and each strap pair cut the rail vias of the five
# rows beneath it (PDN-0179).
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The macros' supply pins are M4 bars across their width; the M5 straps drop onto them.
define_pdn_grid -name sram -macro -cells fakeram7_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
