foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# a routed picture shows the signal wires, a placed one only the cells
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
gui::set_display_controls "Nets/*" visible [expr {$wires ? "true" : "false"}]
if {$wires} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 500 $::env(IMAGE)
