# Layout picture

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set def_file [setting_from_env PICTURE_DEF [file join $layout_dir 7_placed.def]]
set image_file [setting_from_env PICTURE_FILE [file join $layout_dir ccm_placed.png]]
set image_width [setting_from_env PICTURE_WIDTH 800]

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def_file

# Show cell density, macros, pins, channel fences and the reserved M7 bands
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
set controls {
  Nets/* false
  Layers/* false
  Layers/M4 true
  Layers/M5 true
  Layers/M7 true
  Instances/StdCells/* false
  Instances/Physical/* false
  Misc/Instances/Names false
  Misc/Regions true
  Misc/Scale\ bar true
  Blockages/Routing true
  Heat\ Maps/Placement\ Density true
}

set options {}
foreach {control visible} $controls {
  lappend options -display_option [list $control $visible]
}
save_image -width $image_width {*}$options $image_file
puts "wrote $image_file"
