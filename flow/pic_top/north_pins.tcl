# lookup pins of one lane, west to east along its north edge
set lane_lookup_pins [list lookup_req_valid]
for {set bit 0} {$bit < 10} {incr bit} {
  lappend lane_lookup_pins "lookup_req_index\[$bit\]"
}
lappend lane_lookup_pins lookup_rsp_valid
for {set bit 0} {$bit < 112} {incr bit} {
  lappend lane_lookup_pins "lookup_rsp_entry\[$bit\]"
}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend lane_lookup_pins "lookup_rsp_flags\[$bit\]"
}

# the top's north edge, west to east, lane 0 first: lane, lane pin, top pin
set north_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach pin $lane_lookup_pins {
    lappend north_pins [list $lane $pin [regsub {^lookup_} $pin "lookup${lane}_"]]
  }
}
