# The flow's synthesis script, with the inner stages written to EQUIV_STAGES as
# hints for the proof. Stages do not change the netlist.
rename synthesize synthesize_without_stages

proc synthesize { args } {
  synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
