# Global placement

source [file join [file dirname [file normalize [info script]]] common.tcl]
open_stage 6_scan

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $place_density

save_stage 7_1_global
