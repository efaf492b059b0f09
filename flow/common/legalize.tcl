# Repair buffers join no supply net until something connects them, so every
# legalization first ties the cells added since the grid was built.
global_connect

source [file join [file dirname [info script]] tie_padding.tcl]
