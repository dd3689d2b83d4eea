# Layout picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the grid, and the signal wires unless asked for, so that cells and macros show
set show_wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -resolution 0.25 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option [list {Nets/Signal} $show_wires] $::env(PICTURE_PNG)
