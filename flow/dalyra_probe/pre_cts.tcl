set common_dir [file join [file dirname [info script]] .. common]
source [file join $common_dir clock_gate_clones.tcl]
source [file join $common_dir legalize.tcl]
