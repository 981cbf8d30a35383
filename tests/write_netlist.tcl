set check write_netlist
source [file dirname [info script]]/target_session.tcl

read_libraries $level $corner
read_layout $level
set netlist [setting NETLIST_OUT ""]
if {$netlist eq ""} {
  miss "NETLIST_OUT is not set"
  finish $check
}
file mkdir [file dirname $netlist]
write_verilog $netlist
finish $check
