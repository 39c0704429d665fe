read_db $::env(DB_FILE)
set block [ord::get_db_block]

# PORTS LEFT OUT
# Their drivers stay in the netlist and drive nothing.
foreach bterm [$block getBTerms] {
  foreach pattern $::env(REMOVED_PORTS) {
    if { [string match $pattern [$bterm getName]] } {
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}

# PHYSICAL CELLS
# Taps, fill and decaps have supply pins only and no timing view.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST_FILE)
