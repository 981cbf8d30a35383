======================================
pic_top: port buffers in a north strip
======================================

The whole run top-signoff-1 left 1,034 lookup ports with no buffer, since
no rows stood above the lanes, and missed setup by 161.5 ps on the scan
inputs of chains 0 to 15 into the far lanes. Three changes went into one
layout, built at fb82f77 on the lane of lane-signoff-4:

* Four rows above the lanes (the north strip of the floorplan reference)
  hold a buffer for every lookup port, 2,299 port buffers in all. A
  placement blockage keeps global placement out of the strip until the
  port buffering. The nets on both sides of each lookup buffer take no
  later repair.
* The scan inputs of chains 0 to 15 take the 320 ps input budget of the
  sign-off configuration in the functional constraints, in place of 500 ps.
* The scan enable tree is repaired with scan_en switching and then kept,
  and the stitching renames a lane's scan_out net when the top port moves
  to the chain's last flop, so the exported netlist no longer gives
  scan_out[0] to [15] two drivers.

The layout routed with no router violation. Sign-off was run on the slack,
electrical and structure groups only (``--only``, 2.5 minutes):

=======================================  ===============  ===============
item                                     top-signoff-1    top-strip-1
=======================================  ===============  ===============
setup, func, SS                          -161.5 ps        -18.8 ps
endpoints that miss setup                79               54
hold, both modes, SS / TT / FF           met              met
ports with no buffer                     1,034            0
pins over the slew limit at SS           0                32
nets with two drivers                    16               0
=======================================  ===============  ===============

The setup misses now end at the sequencer's command register in the
centre gap and start at the table responses of the lanes::

  fail setup/func/SS: -0.018761 ns (at least 0), u_lane0/table_rsp_data[77]
  to u_sequencer.command_data[77]$_DFF_P_/D; 54 of 9974 endpoints miss

The slew misses lie on the same nets, at the lanes' table_rsp_data outputs
(worst u_lane3/table_rsp_data[96], 0.3518 ns against 0.32 ns) and at the
first repair buffer on each. These nets run from every lane to the centre
gap, up to 300 um. Not yet run on this layout: the other sign-off groups,
flat timing, the target checks and the IR drop.
