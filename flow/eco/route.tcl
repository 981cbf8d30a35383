# A scratch session from the trimmed DEF. Every other net is held: it is
# made special and its wiring becomes special wiring, which the router
# neither moves nor reroutes, where it would move neighbours and clock
# trunks of ordinary nets. Only the changed nets' wiring is kept.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set routed {}
set list [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $list

# hold every other net
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        # the shape is the via's outline, which need not be centred on it
        set outline [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$outline xMin]}] \
          [expr {[$shape yMin] - [$outline yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info ECO 20 "$held nets held with $shapes shapes, [dict size $routed] nets to route"

# The layer range covers the frozen layers, so that a net's kept wiring
# there is taken as sound and not routed anew; the new wiring of each net
# keeps to the lower layers.
set_routing_layers -signal $::env(ECO_ALL_LAYERS)
set_net_routing -layers $::env(ECO_LAYERS) [dict keys $routed]
global_route -allow_congestion
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC)
write_def $::env(ECO_DEF_OUT)

set report [open $::env(ECO_DRC)]
set violations [regexp -all {violation type:} [read $report]]
close $report
if {$violations > 0} {
  utl::error ECO 21 "$violations violations left after routing, listed in $::env(ECO_DRC)"
}
