# Parasitic extraction

source [file join [file dirname [file normalize [info script]]] common.tcl]
set def_file [setting_from_env EXTRACT_DEF [file join $layout_dir ccm_final.def]]
set spef_file [setting_from_env EXTRACT_SPEF [file rootname $def_file].spef]

# Read the routed layout
read_layout_def $def_file

# Extract with the platform's rules and via resistance, as sign-off does
set_cut_resistance
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef_file
puts "wrote $spef_file"
