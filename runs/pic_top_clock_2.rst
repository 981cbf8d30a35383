=======================================
pic_top: a clock trunk for the lanes
=======================================

The top's clk_core insertion missed after the write-back change: the
latest top flop at 666.8 ps and the lanes' clock pins at up to 413.7 ps at
SS, against 650 and 400 ps (top-targets-5). These runs give the lanes a
tree of their own and close both targets. Tree figures are the flow's tree
report, the mean of early and late arrival at the placement estimate.
Routed figures are the late arrival at SS on the flow's extraction unless a
sign-off run is named.

Cause
=====

The tree builder balanced the top's 1,197 flops against the lanes' clock
pins, which carry the lanes' own insertion (238.1 ps in the slow model).
To reach the lanes' pins early enough it put them at the short end of an
18-level tree laid along the strip under the lanes. The route to lane 3 on
top-route-12 wanders 309, 212, 265, 341 and 283 um across the die at the
lanes' edge:

::

  clkbuf_2_0_0__06286_   BUFx16f  (309.2, 111.1)  165.8 ps
  clkbuf_3_0__f__06286_  BUFx16f  (212.1, 110.3)  217.0 ps
  clkbuf_4_0_0__06286_   BUFx12f  (265.6, 110.0)  269.0 ps
  clkbuf_5_1_0__06286_   BUFx12f  (341.3, 109.5)  313.1 ps
  clkbuf_6_1__f__06286_  BUFx8    (283.4, 111.1)  356.7 ps
  clkbuf_leaf_4__06286_  BUFx8    (283.7, 110.8)  380.7 ps
  lane_clock_delay14483  BUFx2    (284.0, 110.3)  408.1 ps

The top's flops then waited for the lanes, so the latest of them came at
660.8 ps in the same session.

Fix
===

``clock.tcl`` now takes the lanes' clock pins off clk_core before the tree
is built, as it does the SRAMs'. ``clock_repair.tcl`` hangs them on a
buffer at the clock mux and builds that trunk with the tree builder, after
the SRAMs' tree. Root delays ahead of the register tree, which until now
served only the SRAMs' lead, also hold the top's mean flop at the lanes'
flops (clock pin plus the lane's insertion) less the lag. The lanes need no
delay buffers of their own.

Runs
====

============  ==========================================  ===============  =============  ==============
run           tree                                        lanes' pins      flow setup /   root delays
                                                                           hold (ps)
============  ==========================================  ===============  =============  ==============
top-route-12  lanes in the register tree, 18 levels       413.7 ps s/o     -2.0 / -10.4   0, 13 at lanes
top-cts-1     lanes' trunk by the tree builder            311 ps est.      tree only      9
top-cts-2     lanes' trunk by hand, 4 buffers deep        300 to 311 est.  tree only      8
top-route-13  as top-cts-2, routed                        351 to 372 ps    -9.7 / -15.3   8
top-route-14  as top-route-13, 40 ps trunk allowance      361 to 401 ps    -17.2 / -14.1  11
top-route-15  as top-route-14, wide wires on the trunk    356 to 400 ps    -65.7 / -44.8  8
top-route-16  lanes' trunk by the tree builder (358dde4)  349.2 ps s/o     +6.5 / +9.8    9
top-route-17  hand trunk, 55 ps allowance, 7 threads                       -13.7 / -0.9   12
top-route-18  top-route-16 with a 10 ps lag                                -6.0 / +9.7    10
top-route-19  top-route-18, 25 ps setup margin (77daf61)                   +11.9 / +6.6   12
============  ==========================================  ===============  =============  ==============

The register tree falls from 18 levels to 10 in every run. top-cts-1 and
top-cts-2 stopped after the tree. "s/o" marks the latest lane pin by the
clock check on sign-off's extraction (top-targets-5 and top-targets-6).
The pins of top-route-13 to top-route-15 are the late arrivals of all eight
on the flow's extraction; those of top-route-17 to top-route-19 were not
measured there (top-route-19's are in its whole run).

The hand-built trunk has one buffer at the mux and one for each half,
quarter and pair of lanes, on the row below the lanes' pins, so its runs
between buffers reach 175 um. Routed, these runs came out 25 to 40 ps later
than their estimate, and differently from one run to the next: the 175 um
run from the middle to the left half took 51 ps in top-route-13 and 69 ps
in top-route-14, while the top's mean flop kept to its estimate within
1 ps. The lanes then trailed the top's flops by about 65 ps at both corners
in place of the 31 ps aimed for, the lookup inputs missed hold at FF and
the lanes' table responses missed setup into the sequencer. An allowance
for the trunk's error (top-route-14 and top-route-17) moved the register
tree later but not the trunk's routes. Wide wires (0.128 um at 0.096 um
spacing on M6 and M7, top-route-15) did worse: the router took the left
branch of the trunk down to M4 for 133 um.

The tree builder's trunk has 18 buffers in five levels, and its routed
pins arrive within 10 ps of its estimate (top-route-16). It was kept.

Whole run and flat timing
=========================

The whole run of top-route-16 (top-signoff-6, ``signoff run
signoff/pic_top.toml -j 8 --record`` at 358dde4) ended OPEN on the IR row
and the lane's row alone, as before, with setup +1.6 ps and hold +9.0 ps,
25,177 placed cells and 3,254.7 um2 of cells, three of the 30 mutants
surviving. Its target checks (top-targets-6) met every clock target
(clk_core 602.1 ps, clk_evt 583.7 ps, lanes' pins at most 349.2 ps) and
took hold buffers down to 2.27% of the cell area, but flat timing missed
hold by 0.2 ps at FF in functional mode:

::

  worst hold path: u_index.summary_data[12]$_DFF_P_/QN to scan_out[13]
   290.9  290.9   clock network delay (propagated)
   349.0  349.0   clock network delay (propagated)
    -7.1  351.9   clock reconvergence pessimism
          -0.2   slack (VIOLATED)

Flat timing counts the top's port budgets from the register nearest the
mean of every level's flops, here a flop in lane 2. The lanes' trunk and
the register tree now share only the clock mux, so the derates apply to
both whole branches and the pessimism removal gives back 7.1 ps. The top's
own timing read the same port at +28 ps. top-route-18 lets the lanes trail
the top's mean flop by 10 ps in place of 25 ps, which puts one more root
delay ahead of the register tree. It lost 28 ps on lane 7's table response
into the sequencer's state between the tree's estimate and the routed
wires (+20.2 ps after the tree, -8.2 ps routed), so top-route-19 also
raises the setup margin of the repairs before routing from 10 ps to 25 ps.

On sign-off's extraction of top-route-19 (``signoff run --only
parasitics`` in a folder of its own), flat timing in functional mode passes
at SS (setup +1.0 ps at ``scan_out[8]``), TT and FF (hold +9.7 ps).

The whole run of top-route-19 (top-signoff-7, ``signoff run
signoff/pic_top.toml -j 8 --record`` at 77daf61, 38 minutes) ended::

  OPEN  ir      fail drop/VDD: 3.3786 % (at most 1), 23.6 mV at u_lane0 (44.172, 217.08)
                fail drop/VSS: 4.0277 % (at most 1), 28.2 mV at u_lane1 (124.38, 217.08)
  OPEN  levels  fail pic_lane: build/signoff/pic_lane/report.json says OPEN
  SIGNOFF OPEN pic_top (not signed off): 27 passed; open: ir, levels

Every other check passed, DRC, LVS, both modes' slack, gate-level runs and
mutants among them. The target checks on its layout (top-targets-7, ``make
-f tests/targets.mk targets LEVEL=pic_top``) all passed:

==================================  ==================  ===================  ==================  ===================
figure                              limit               top-signoff-5        top-signoff-6       top-signoff-7
==================================  ==================  ===================  ==================  ===================
sign-off setup at SS                slack >= 0          +2.6 ps              +1.6 ps             +11.0 ps
sign-off hold, worst corner         slack >= 0          +9.9 ps              +9.0 ps             +9.9 ps
mutants caught (all, control)       26 of 30, 14 of 20  27, 19               27                  27, 19
placed cells, cell area (um2)                           26,606, 3,432        25,177, 3,255       24,821, 3,324
clk_core insertion at SS            650 ps              **666.8 ps**         602.1 ps            617.4 ps
clk_evt, clk_fab insertion at SS    650, 380 ps         **652.2**, 279.9 ps  583.7, 280.3 ps     630.4, 286.0 ps
lane clock pins at SS               400 ps              **413.7 ps**         349.2 ps            356.0 ps
skew within the top at SS           60 ps               37.5 ps              49.8 ps             27.2 ps
SRAM clock lead at FF               60 ps (R12)         93.5 to 104.2 ps     50.9 to 61.7 ps     **23.8** to 40.6 ps
hold buffers                        6% of cell area     4.06%                2.27%               2.80%
flat setup at SS / worst hold       slack >= 0          +4.3 / +9.7 ps       +3.0 / **-0.2** ps  +1.0 / +9.7 ps
flat skew lane to top, core to evt  120 ps              74.1, 62.0 ps        56.1, 37.6 ps       64.3, 77.3 ps
``ir-spread`` VDD / VSS             1.0%                0.73% / 0.66%        0.73% / 0.68%       0.69% / 0.78%
==================================  ==================  ===================  ==================  ===================

top-signoff-6's mutant draw gave three survivors of the 30; its control
count was not read before the next run emptied the folder.

The SRAMs' lead
===============

The lead of the top's SRAMs over the flops that drive them shrank with each
of these layouts, to 23.8 to 40.6 ps at FF on top-signoff-7, where the tree
report had put them 70.0 to 81.0 ps ahead of the mean flop. On the routed
top, the first net of the SRAMs' tree, from its buffer at (340, 106) to two
buffers 116 and 95 um to either side, is 432 um long, and the buffer on
its left branch switches 50 ps later at SS than on the estimate. Hold repair meets the SRAMs' input
hold with 281 buffers (22.7 um2) at macro pins, and sign-off's hold passes.
A trial with a 90 ps aim (top-route-20, ``SRAM_CLOCK_LEAD=90``, in a build
folder of its own) put the leads at 142 to 163 ps at SS on the estimate and
missed setup by 59.1 ps at a lane's table request input, 44.4 ps at a leaf
register and 40.6 ps at an SRAM input, and was not taken.

On top-route-19 with the flow's extraction, each SRAM delay buffer moves
its pin by 24.8 ps at SS and 12.3 ps at FF, and the SRAM inputs keep
+33.6 ps of setup at SS and +37.6 ps of hold at FF. For the worst SRAM to
lead by 60 ps at FF it would lose three buffers, 74 ps of setup at SS, so
the lead cannot be bought from the input paths' setup on this tree. The
lead stands in ``signoff/pending`` (``sram_clock_lead``), and design review
R12 is open again at the top.

A third trial (top-route-21, in a build folder of its own) sized the SRAMs'
delay buffers again on a first global route, ahead of the route stage's own
routing and repair. Each SRAM that arrived after the aim at FF lost the
delay buffer nearest its pin while setup at its inputs kept the 25 ps repair
margin at SS. The global route saw the leads of the routed layout (31.6 ps
at FF for leaf SRAM 0, 24.8 ps for summary SRAM 1), so the tree's late
branch is visible at that stage. Before the route stage's repair, though,
the outer leaf SRAMs' inputs already missed setup at SS (-53.5 ps at leaf
SRAM 7, -20.4 ps at 6, -19.7 ps at 0), and only leaf SRAM 3 lost a buffer
(34.2 to 47.3 ps at FF). The estimate of the next buffer's delay took the
last buffer's drive of the SRAM pin (about 106 ps at SS) in place of the
24.8 ps that one buffer moves the pin, so the centre SRAMs, with 45 to 127 ps
of input setup, kept theirs. The run ended at -32.8 ps of setup on lane 7's
``table_rsp_valid`` to the sequencer's state, a path that the SRAMs' clock
does not reach, after the route stage's repair had taken another course.
Since the outer SRAMs cannot lead by more on this tree whatever the
estimate, the change was not taken, and its script is not kept.

Not done
========

Flat timing of top-route-16 in shift mode passed. No run moved the trunk's
buffers or its layers beyond the ones listed, the SRAMs' tree was not
rebuilt, and the lane's own insertion (224.7 ps) was not touched.
