===============================================
pic_top: routed to GDS with the routed L = 4 lane
===============================================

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

The clock figures of the last run, from its tree report (estimated wires,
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

Not run: sign-off, extraction by the sign-off rules, IR drop, flat timing
through the lanes, and a shift simulation through the chains.
