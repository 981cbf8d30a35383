=================================================
pic_top: routed to GDS with the routed L = 4 lane
=================================================

These runs took the top from synthesis to GDS (``make final LEVEL=pic_top``)
on the views of the routed lane at L = 4: a LEF abstract of 70.416 x
207.36 um, its GDS, and timing models whose clk_core input is one buffer
(2.9 fF) with an insertion delay of 232 to 264 ps at SS and 143 to 156 ps
at FF (max_clock_tree_path, by clock slew). The die followed from the
abstract at 649.512 x 325.080 um (aspect 1.998). Timing is from
``6_final.odb`` and the flow's SPEF, one corner a session, with the
functional constraints read after the tree.

First route
===========

The tree builder balanced the top's flops against the lanes' flops through
the lanes' insertion delays, so the top's flops moved from about 400 to
538 ps at SS while the lanes' pins stayed at 253 to 351 ps. Every SRAM got
its lead from its own tree without delaying the register tree. Hold then
failed on the lookup outputs of lanes 0 and 6:

::

  lookup0_rsp_entry[24] (output)        567.24  514.77  -52.47 (VIOLATED)
  lookup6_rsp_entry[24] (output)        365.24  315.76  -49.47 (VIOLATED)   (FF)

Their pins were reached about 80 ps before the other lanes', which put
their flops some 45 ps ahead of the top's mean flop, from which the
outputs' 0 ps minimum delay counts. Those wires are 1 um long and take no
repair, so ``clock_repair.tcl`` now adds delay buffers before a lane's
clock pin until the pin plus the lane's insertion delay trails the top's
mean flop. With no lag the worst output hold went to -25.0 ps at SS (lane
2, left 5 ps ahead), and with a lag of 25 ps to the figures below. The
lookup inputs, whose minimum delay is 25 ps, kept at least 21 ps of hold
slack in the run before the lag.

Results
=======

=======================================  ==========  ==========  ==========
item                                     first       no lag      lag 25 ps
=======================================  ==========  ==========  ==========
lane delay buffers (lanes 0 to 7)        none        2 0 0 0     4 0 1 1
                                                     0 0 2 0     0 0 3 0
lane pins at SS (ps)                     253-351     301-350     332-360
setup WNS at SS (ps)                     -234.4      -203.7      -156.7
setup TNS at SS (ps)                     -5,589.0    -3,793.3    -5,134.2
hold WNS at SS (ps)                      -52.5       -25.0       +6.7
setup WNS at FF (ps)                     +4.0        +24.6       +47.2
hold WNS at FF (ps)                      -49.5       -18.8       -4.4
hold buffers                             not run     1,772       1,998
=======================================  ==========  ==========  ==========

The clock figures of the run with the 25 ps lag, from its tree report (estimated wires,
before timing repair):

=====================================  =================  =================
item                                   SS                 FF
=====================================  =================  =================
clk_core, top flops (ps)               530.5 to 560.5     314.3 to 339.8
clk_core, lane pins (ps)               331.8 to 360.4     193.0 to 211.8
clk_core, lane flops (pin + model)     564 to 592         336 to 355
clk_evt flops (ps)                     524.6 to 539.6     273.9 to 280.3
clk_fab flops (ps)                     258.8 to 263.1     157.2 to 161.8
pclk flops (ps)                        237.8 to 254.2     136.7 to 150.0
SRAM lead on the mean top flop (ps)    86.8 to 112.3      70.1 to 80.0
=====================================  =================  =================

The top spends at most 360 ps on clk_core up to a lane's pin (400 allowed),
and lane and top flops lie within 62 ps of each other at SS by the model's
first insertion entry (94 ps by its last). The top's own
clk_core flops spread over 30 ps. clk_evt got 15 delay buffers at its root
and lies within 36 ps of clk_core. clk_fab stays at 263 ps. The SRAMs got 3
or 4 delay buffers each on their own tree. report_clock_skew gives 223 ps
for clk_core, since it counts the SRAM pins and the clock gates, which the
tree reaches early on purpose.

Hold buffers (``hold_report.tcl``, by what their chain ends on): 1,998 of
165.9 um2, 5.24% of the 3,168.8 um2 of standard cells, against the
specification's 6%. Register inputs took 1,613 (134.4 um2) and scan shift
385 (31.5 um2). By register, 499 end on u_index and 339 on u_sequencer
data inputs, most of them behind SRAM read data, which the SRAMs' lead
launches early, and 89 on u_event_if between clk_core and clk_evt. The
tree step alone added 423 (34.6 um2, ``hold_cells_cts.txt``) and global
routing the rest.

The remaining setup misses at SS are the first links of chains 0 to 15
into lanes 0, 2 and 6, which the functional constraints give a 500 ps
input delay on clk_core, so 300 um of wire and the lane's own scan input
path do not fit:

::

  u_lane0/scan_in[0] (pic_lane)        1118.94 1275.60 -156.67 (VIOLATED)

The remaining hold misses, at FF only, are lookup outputs of lanes 2 and 6
(-4.4 ps, 456.8 ps in all). A lag of 30 ps gave lanes 1, 4 and 5 one more
delay buffer each and turned their inputs to -9.4 ps at SS, while lane 6's
outputs stayed at -9.9 ps at FF:

::

  u_lane5/lookup_req_index[8] (pic_lane)  568.53  559.14   -9.39 (VIOLATED)
  lookup6_rsp_entry[24] (output)        363.22  353.35   -9.87 (VIOLATED)

The lookup ports leave the lanes' clocks a window of about 20 ps between
input and output hold, under the 25 ps that one delay buffer moves a pin at
SS, so the lag stays at 25 ps. Closing the rest needs finer delay steps at
the lanes' clock pins or some hold margin on the lane's own lookup outputs.

Global routing ended with 3 gcell edges one track over their adjusted
capacity, all with free tracks, and detailed routing with no violation and
no antenna violation. The GDS merged the lane's own layout (127 MB). The
floorplan check passed its 29 rules on the routed DEF. Run time on 8
threads, from synthesis to GDS: about 3 minutes (clock tree 40 s, global
route 31 s, detailed route 39 s, peak 2.3 GB in detailed routing).


Port buffers
============

Sign-off's electrical check on that layout (``signoff run ... --only
slack,electrical``, 101 s, 1.26 GB) failed one item:

::

  fail port_buffers: 1063 ports meet logic with no buffer or pad between: evt_data[0], ...

The configuration had left every port unbuffered, for the lookup ports'
sake. ``port_buffers.tcl`` now puts a BUFx4 on every port but the 1,016
lookup ports and the five clocks after global placement (1,282 buffers),
and the lane's delay buffers are counted to the nearest multiple of the
step instead of the first count past the lag.

=======================================  ==============  ==============
item                                     lag 25 ps       port buffers
=======================================  ==============  ==============
clk_core top flops at SS (ps)            530.5-560.5     550.1-574.2
lane pins at SS (ps)                     331.8-360.4     336.6-363.1
SRAM lead at FF (ps)                     70.1-80.0       73.3-79.8
setup WNS at SS (ps)                     -156.7          -151.1
setup TNS at SS (ps)                     -5,134.2        -3,962.6
hold WNS at SS (ps)                      +6.7            -1.0
setup WNS at FF (ps)                     +47.2           +38.4
hold WNS at FF (ps)                      -4.4            -12.1
global route, edges over capacity        3               4
detailed route violations                0               0
hold buffers                             1,998           2,137
hold buffer area (um2), share            165.9, 5.24%    176.2, 5.48%
standard cells (um2)                     25,320 (3,169)  25,856 (3,215)
=======================================  ==============  ==============

The lanes got the same delay buffers (4, 0, 1, 1, 0, 0, 3, 0), and the
lookup hold moved by the placement alone, to -1.0 ps at a lane 3 input at
SS and -12.1 ps at lane 2's outputs at FF. Sign-off on this layout:

::

  fail port_buffers: 1034 ports meet logic with no buffer or pad between: lookup0_req_index[0], ...
  fail setup/func/SS: -0.16153 ns (at least 0), scan_in[0] to u_lane0/scan_in[0]; 79 of 9974 endpoints miss
  fail min_period/func/SS: -0.02944 ns (at least 0), u_lane0/clk_core; 8 of 8 endpoints miss
  fail setup/func/TT: -0.033922 ns (at least 0), scan_in[0] to u_lane0/scan_in[0]; 8 of 9974 endpoints miss
  figures: period_ns=0.8333 setup_slack_ns=-0.16153 hold_slack_ns=0.003357

Hold is met in both modes at every corner by sign-off's extraction. Setup
misses only at the scan chains' first links. The minimum period is the
lane's own (its model's clk_core pulse and period at SS), and 1,016 of the
unbuffered ports are the lookup ports, which need rows at the north edge or
a different rule. This is the top's current layout: to GDS in about 2.5
minutes on 8 threads (clock tree 22 s, global route 21 s, detailed route
26 s, peak 1.8 GB).

Not run: the rest of sign-off, IR drop, flat timing through the lanes, and
a shift simulation through the chains.
