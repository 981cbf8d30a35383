=========================
Lane clock tree and route
=========================

The lane at L = 4, as committed in aabde78, was taken from its placement
through the clock tree, global and detailed routing, fill and GDS, and its
views were written for the top. Run lane-route-6 is the lane's current
layout. Timing is at SS with the functional constraints, and the last
figures are those of the sign-off command on the routed layout (``--only
slack,electrical,clocks``), with its own extraction.

Clock tree
==========

The tree is built of BUFx12f cells from the clock pin at the middle of the
south edge, with clock wires estimated as M5. The four SRAM clock pins leave
the net before the tree is built, so that it balances the 5,559 flops alone.
Each SRAM is then hung back on the tree by a tap buffer of its own beside its
clock pin, fed from the tree net and sized (one buffer, or two for a late
clock) that bring the pin nearest the wanted offset from the mean flop.
The constraints are read again once the tree stands, so the port budgets
count from the mean clock arrival.

The specification asks for an SRAM lead sized at FF to cover the SRAMs' 50 ps
input hold. The hook measures each SRAM with no lead, after a setup repair,
and sizes the lead from its input hold at FF, the setup of its inputs less a
reserve of 40 ps for routing, and the setup of the paths that it launches.
At L = 4 the SRAM inputs have no setup to give, while the read paths have
over 160 ps, so every SRAM came out with a lag instead of a lead, and its
input hold is met by hold cells:

=======  ===========  ============  ===========  ============  ===========
bank     input setup  launch setup  input hold   hold needs    offset (SS)
         (SS)         (SS)          (FF)         (FF)
=======  ===========  ============  ===========  ============  ===========
0        -2.9 ps      167.4 ps      17.1 ps      0             -42.9 ps
1        +0.1 ps      177.1 ps      -1.2 ps      11.2 ps       -39.9 ps
2        +2.4 ps      237.0 ps      -0.8 ps      10.8 ps       -37.6 ps
3        +17.3 ps     189.5 ps      +0.5 ps      9.5 ps        -22.7 ps
=======  ===========  ============  ===========  ============  ===========

A negative offset is a lag. The first attempts show why. A fixed lead of
20 ps (run lane-cts-1) left the SRAM inputs at -18.7 ps after repair. With
the lead sized against the placed setup alone (lane-cts-2) it came to zero,
and the routed layout then missed by 25 to 39 ps at the SRAM addresses,
while the SRAMs' read paths kept 111 to 211 ps:

::

  bank 0: rd_out paths setup 174.9 ps; inputs setup -39.0 ps, hold 28.1 ps
  bank 1: rd_out paths setup 111.6 ps; inputs setup -27.6 ps, hold 23.1 ps

On the routed layout, with the sign-off command's parasitics:

=======================  ==========================  ==========================
figure                   SS                          FF
=======================  ==========================  ==========================
insertion, latest flop   221.5 ps                    138.0 ps
skew                     17.9 ps                     13.6 ps
SRAM lead, bank 0 to 3   -46.0, -38.1, -40.8, -43.0  -23.2, -18.9, -24.6, -25.1
=======================  ==========================  ==========================

The limits are 250 ps of insertion inside a lane at SS and 60 ps of skew.

Global route
============

The stock reserve of 25% on every layer overflowed the logic column between
the stacks (run lane-route-2):

::

  [INFO GRT-9011] Tightest area (18.2, 93.5) (20.5, 95.8) um: 119% of what detailed routing can fill; 19.6% of the die is above 100%.
  [INFO GRT-1286] Routing has little room in the area from (16.5, 82.7) to (53.0, 166.4) um: 2289 nets must cross its edge

The congestion lay on M3 and M5 in a band 55 to 105 um from the south edge,
across the whole column, where the cells stood at 55 to 57% of the rows. It
is the lane's north-south traffic: 1,333 nets cross the middle of the lane,
and they can use only M3 and M5 in the column, since M4 is blocked over the
SRAMs and no horizontal layer above M5 reaches M5 over them. The reserve is
now 5% on M3 and 10% on M5. Turning the south banks over, so that the read
data of all four banks meet in the middle (lane-route-4), made it worse (129%)
and was taken back.

In lane-route-6 the first global route left 82 gcell edges over, the worst
at 127% near (31.9, 91.2) um, and after the repairs 9 edges exceed the
adjusted capacity by one track each, all with free tracks. Setup repair on
the global routes took the miss from -201.5 ps to -45.5 ps (248 endpoints).

Detailed route
==============

The router leaves no violation on M2 to M5 (two M4 spacing faults at the
stacks' middle were cured by the gap between the banks, record Lane
floorplan). ASAP7 has no antenna rules, and check_antennas finds none.
Filler cells close the rows (29,585), and the platform has no metal fill
rules, so the fill step only copies the layout.

Detailed routing detours nets in the column that the global routes did not
foresee, so setup is repaired once more on the extracted wires, in rounds
that route again the nets each one touches, while setup fails and a round
gains. Without it the routed lane missed by 87 ps (lane-route-3). In
lane-route-6:

::

  routed: setup -47.1 ps, TNS -3051.6 ps, hold 4.3 ps
  round 1: setup -28.7 ps, TNS -2517.3 ps, hold 10.1 ps
  round 2: setup -29.1 ps, TNS -2359.3 ps, hold 10.1 ps

Sign-off timing
===============

::

  FAIL  electrical   13 of 14 items passed   (only the pending row, which no longer fails)
  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.020334 ns, lookup_req_index[0] to u_lookup.request_index[0]$_DFF_P_/D;
             81 of 11670 endpoints miss, by 0.5705 ns in all
  FAIL  clocks       10 of 11 items passed   (only the pending row, which no longer fails)
  figures: period_ns=0.8333 setup_slack_ns=-0.020334 hold_slack_ns=0.010064

Hold is met in both modes at every corner, and slew, capacitance and the
clock checks pass. Setup misses at SS in the functional mode: the lookup
request inputs, whose registers' clocks come 34 ps before the mean arrival
that the budget counts from, the SRAM address and enable inputs, and
write-buffer codeword loads. These are logic depth of the RTL between the
write buffers' valid bits, the bank claims and the SRAM pins, lengthened by
the detours of the crowded column.

Of the 115 endpoints under zero at SS with the same parasitics in the
flow's own timer, 45 are write-buffer codeword loads, 29 SRAM inputs, 14
``table_rsp_data`` outputs, 9 lookup responses and 6 lookup request
registers. The placer draws the lookup request registers to the banks that
they address (y = 14 to 134 um, median 38 um, with their pins at the north
edge) and spreads the table response registers over the lane (median
114 um, pins at the south edge). Run lane-route-7 held both groups in the
rows beyond the stacks next to their pins. Placement then met timing by
+29.1 ps instead of +11.6 ps, but the routed lane missed by 55.3 ps (TNS
-4,403 ps) at the SRAM addresses, worse than lane-route-6, so the regions
were not kept.

Hold cells
==========

Timing repair names each hold cell ``holdN``. The project's hold report on
the final layout, with the FF parasitics:

===============  =======  ========  ======
cause            buffers  area um2  share
===============  =======  ========  ======
ports            133      10.2      0.21%
macro pins       1,551    118.2     2.38%
clock crossing   0        0         0
scan shift       118      7.7       0.16%
other            1        0.1       0.00%
all              1,803    136.2     2.75%
===============  =======  ========  ======

The share is of 4,957.5 um2 of standard cells, against the specification's
6%. The SRAM lag costs most of it. With the SRAMs at no offset
(lane-route-3) the lane had 680 hold cells (49.4 um2).

Runs
====

==============  ================================================  =========  ==========  ===========
run             change                                            setup      TNS         hold cells
==============  ================================================  =========  ==========  ===========
lane-cts-1      SRAM taps at a fixed lead of 20 ps                -18.7 est  -262 est    165
lane-cts-2      lead sized from placed setup and FF hold: none    -2.2 est   -2.6 est    333
lane-route-1    stacks half an M4 pitch off their tracks          no route   DRT-0073
lane-route-2    stock 25% global-route reserves                   no route   GRT-0116
lane-route-3    5% on M3 and 10% on M5                            -87.0      -1,780.8    680
lane-route-4    south banks turned over                           no route   GRT-0116
lane-route-5    SRAM lag from routed reserve, one repair round    -67.2      -464.2      1,798
lane-route-6    banks three M4 pitches apart, repair in rounds    -20.3      -570.5      1,803
lane-route-7    port registers held beside their pins             -55.3      -4,403.0
==============  ================================================  =========  ==========  ===========

Figures marked est are the placement estimate at the clock tree stage. The
routed figures of lane-route-3, lane-route-5 and lane-route-7 are the
router's own extraction; those of lane-route-6 are the sign-off command's. lane-route-5
gained a further repair round, run outside the flow, to -13.8 ps (TNS -112.8 ps), before the
rounds were built into the flow; lane-route-6 moved the banks and came to a
different layout, whose second round gained nothing.

Run time
========

On 8 threads, with peak memory of each step:

=====================================  ========  ========
step                                   time      memory
=====================================  ========  ========
synthesis                              8.5 s     368 MB
floorplan with scan swap               4.3 s     491 MB
placement with stitching and repair    20 s      827 MB
clock tree and repair                  67 s      971 MB
global route and repair                13 s      862 MB
detailed route and two repair rounds   17 s      1.28 GB
fill, GDS and report                   10 s      700 MB
views (LEF and three Liberty files)    9 s       426 MB
sign-off, slack, electrical, clocks    437 s     1.21 GB
=====================================  ========  ========

Not checked
===========

The SRAM has one typical view for every corner, so every figure on an SRAM
path is an estimate. DRC and LVS of the GDS, the power grid, IR drop and the
netlist checks were not run here. The views were written from the final
layout and its own extraction and were not compared with flat timing.
