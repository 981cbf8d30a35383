===============================
pic_top: repair after routing
===============================

The top was rebuilt on the lane views of lane-route-9, whose output buffers
stand at their pins, and judged on slack, electrical and structure only
(run top-outbuf-1, 1.5 minutes). Every slew miss was gone, and setup at SS
missed on other paths::

  PASS  electrical   (the pending row pic_top:electrical had nothing under it)
  OPEN  slack        fail setup/func/SS: -0.018133 ns (at least 0),
                     u_event_if.completion_read_pointer[1]$_DFFE_PP_/QN to
                     u_sequencer.completion_data[5]$_DFFE_PP_/D; 11 of 9974
                     endpoints miss

These 11 endpoints run from clk_evt flops in the event interface to the
sequencer's state and completion registers, through up to eight hold cells
that the repairs after the tree and after global routing had added. At FF
alone (a timing session with that corner only and sign-off's parasitics)
the same paths keep 65 to 110 ps of hold slack, so their hold cells were
sized for shorter paths that share them. The flow's own extraction read the
top at setup -28.8 ps once routed, against +24.0 ps placed.

The top's detailed routing step now ends with a repair on the extracted
wires (``flow/pic_top/route_repair.tcl``): setup repair by sizing alone,
then hold repair, a legal placement, and the router on every net whose
cells changed. A trial on the routed database with sign-off's parasitics
had closed setup to -0.08 ps by resizing 13 cells. With a setup margin of
5 ps the flow read +3.6 ps and sign-off -0.7 ps on two endpoints (run
top-repair-1, u_sequencer.command_data[87] to u_lane0/table_req_data[87]).
With 10 ps, which covers that difference, sign-off passes (run
top-repair-2).

=============================  ==============  ==============  ==============
item                           top-outbuf-1    top-repair-1    top-repair-2
=============================  ==============  ==============  ==============
flow, routed, setup / hold     -28.8 / +7.0    +3.6 / +6.9     +6.9 / +6.9
sign-off setup at SS           -18.1 ps        -0.7 ps         +0.8 ps
endpoints that miss setup      11              2               0
sign-off hold, worst corner    +8.0 ps         +9.6 ps         +9.2 ps
pins over the slew limit       0               0               0
cells resized after routing                    33 + 54         43 + 54
hold cells after routing                       48              48
nets routed again                              271             305
router violations              0               0               0
=============================  ==============  ==============  ==============

Sign-off's setup margin on the top is under 1 ps. The other checks and the
IR drop were not run on these layouts. The whole run that followed is
top-signoff-2.
