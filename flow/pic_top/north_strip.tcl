# keep global placement out of the north strip
# The placer otherwise spreads logic of the band into the strip's empty rows,
# 200 um from the cells that it joins. A soft blockage is not enough, since
# the placer's own repair buffers still go there. port_buffers.tcl removes
# the blockage once global placement is done.
set block [ord::get_db_block]
set lanes_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pic_lane"} {
    set lanes_top [expr {max($lanes_top, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
if {$lanes_top == 0 || $lanes_top >= [$core yMax]} {
  utl::error FLW 979 "no north strip above the lanes"
}
odb::dbBlockage_create $block [$core xMin] $lanes_top [$core xMax] [$core yMax]

if {[info exists ::env(ROW_END_REACH)] && $::env(ROW_END_REACH) ne ""} {
  source [file join [file dirname [info script]] row_ends.tcl]
}
