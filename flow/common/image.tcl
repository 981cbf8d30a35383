foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Without a window, display settings are taken by save_image alone, and at
# 500 pixels across the top's cells and wires are not drawn at all. A routed
# picture shows the signal wires, a placed one only the cells.
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
set options {}
foreach control [list Instances/Physical/* Nets/Power Nets/Ground {*}[expr {$wires ? {} : {Nets/*}}]] {
  lappend options -display_option [list $control false]
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(IMAGE)
