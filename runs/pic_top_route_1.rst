=======================================================
pic_top: first routes to GDS on the lane's placed model
=======================================================

The top was taken from synthesis to GDS with ``make final LEVEL=pic_top``
on the lane's views from its placed database (64.80 x 184.14 um, die
604.584 x 302.400 um), with the clock input of the lane's model set to
1.5 fF as the clock record explains. The lane's cell is empty in the GDS,
since the lane had no GDS yet. Signals route on M2 to M7, clock trunks on
M6 and M7.

Global routing
==============

With the flow's usual reserve of 25% on every layer, the global route of
the first run ended over capacity at 989 gcell edges:

::

  [INFO GRT-9010] 989 gcell edges exceed the adjusted capacity by 993 tracks; all have free tracks.
  Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Congestion
  M4     1609353   255272  15.86%     2 /  0 / 124
  M6     2957153   830914  28.10%     2 /  0 / 346

The congestion report put every edge over capacity in the 10 um channel
between the tops of the leaf SRAMs (y = 108.29 um) and the lanes' south
edges (118.26 um), most of them between x = 250 and 330 um. That channel
carries the slices, table data and done signals from the sequencer in the
centre gap east and west to every lane's south pins, on M2, M4 and M6. M5
to M7 hold no cell pins, and their straps are already blockages, so
``route.tcl`` keeps the usual 25% on M2 to M4 and takes 10% on M5 to M7.
The next run ended with 8 edges one track over their adjusted capacity and
free tracks on all of them, and the runs after it with 3 to 6.

Detailed routing
================

The router converged to 2 violations and stopped there (``DRT-9910``):

::

  violation type: Metal Spacing
    srcs: net:_06075_ inst:u_index.g_summary\[0\].u_summary.u_ram
    bbox = (224.4330, 65.1840) - (224.4570, 65.2320) on Layer M4

Net ``_06075_`` is rd_out[0] of summary SRAM 1, whose pins start at its
bottom edge, where it abutted summary SRAM 0; the other violation was the
same place of the east pair. ``macro_place.tcl`` now stands the two SRAMs
of a pair 1.08 um apart, and the next route ended with no violation.

The first GDS merge stopped on the lane's cell, and the second on the
kit's SRAMs, which have abstracts and no layout:

::

  [ERROR] LEF Cell 'pic_lane' has no matching GDS/OAS cell. Cell will be empty.
  [ERROR] LEF Cell 'fakeram_256x64' has no matching GDS/OAS cell. Cell will be empty.

The configuration now merges the lane's ``final.gds`` where it exists and
lets the SRAMs' cells (and, until then, the lane's) stay empty.

Descriptor bus
==============

One run kept every net of the descriptor bus on M6 and M7 by a per-net
layer setting (6,434 nets with the repeaters). The router could not hold
911 to 1,740 of them to it near pins, and the setting is a tool option
that the flow's scripts do not use, so it was dropped. The leaf SRAMs
block M1 to M4, so the bus crosses them on M6 in any case.

Results
=======

Timing below is the run with the SRAM tree and root delay of the clock
record, from ``6_final.odb`` and its SPEF, one corner a session, with the
functional constraints read after the tree.

=====================================  ============  ===========
item                                   first route   summary gap
=====================================  ============  ===========
global route, edges over capacity      989           3
detailed route violations              2             0
setup WNS at SS (ps)                   not run       -24.2
setup TNS at SS (ps)                   not run       -251.2
hold WNS at SS (ps)                    not run       -28.6
setup WNS at FF (ps)                   not run       +117.8
hold WNS at FF (ps)                    not run       -19.1
hold buffers                           443           1,053
hold buffer area (um2)                 35.9          86.6
share of standard-cell area            1.19%         2.75%
slew, capacitance, fanout violators    not run       none
=====================================  ============  ===========

::

  u_index.g_leaf[7].u_leaf.u_ram/addr_in[6] (fakeram7_256x256) 1041.07 1065.29  -24.22 (VIOLATED)
  u_index.g_leaf[6].u_leaf.u_ram/wd_in[70] (fakeram7_256x256)  1121.93 1145.71  -23.78 (VIOLATED)
  u_lane7/lookup_req_index[5] (pic_lane)                         416.57  388.00  -28.56 (VIOLATED)

The setup misses are SRAM inputs, which pay for the SRAMs' lead of up to
121 ps at SS in that run. The hold misses are the lookup inputs of the
lanes, whose 1 um wires carry no repair by design: the port's 25 ps minimum
delay counts from the top's mean flop, and the lane's clock pin is reached
later than that reference with 5% derate on the tree. The hold buffers of
the second run are by cause (``hold_report.tcl``): register inputs 669
(55.0 um2), scan shift 235 (19.3 um2), SRAM and lane pins 148 (12.2 um2),
ports 1.

Run time and memory of that run on 8 threads: floorplan 6 s, placement
36 s, clock tree 21 s, global route 42 s, detailed route 3 min 36 s
(peak 3.0 GB), finishing 15 s, about 5.5 minutes in all.

The floorplan check passed all 29 rules on the routed DEF, including no
wire above M7. Not run: sign-off, antenna check beyond the router's own
(0 violations), IR drop.
