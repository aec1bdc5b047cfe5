# Placement picture

source [file join [file dirname [info script]] platform.tcl]
set def $::env(PICTURE_DEF)
set image $::env(PICTURE_FILE)
set groups [split [string trim $::env(PICTURE_GROUPS)]]
set width $::env(PICTURE_WIDTH)

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
  read_lef $lef
}
read_def $def

# Draw cells and macros without wires, each unit in its own colour
set script {}
lappend script "gui::set_display_controls {*} visible false"
lappend script "gui::set_display_controls {Instances/*} visible true"
lappend script "gui::set_display_controls {Layers/*} visible false"
lappend script "gui::set_display_controls {Nets/*} visible false"
lappend script "gui::set_display_controls {Shape Types/Routing/*} visible false"
lappend script "gui::set_display_controls {Misc/Scale bar} visible true"
foreach layer [split [string trim [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : ""}]]] {
  lappend script "gui::set_display_controls {Layers/$layer} visible true"
  lappend script "gui::set_display_controls {Nets/Signal} visible true"
  lappend script "gui::set_display_controls {Shape Types/Routing/*} visible true"
}
lappend script "gui::fit"
set colour 0
foreach pattern $groups {
  lappend script "select -type Inst -name {$pattern} -highlight $colour"
  incr colour
}
lappend script "save_image -width $width $image"
gui::show [join $script "; "] false
