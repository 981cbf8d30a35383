==========================================
pic_top: the SRAMs' lead after routing
==========================================

The top's SRAMs led the flops that drive them by 23.8 to 40.6 ps at FF on
top-signoff-7, against the 60 ps of design review R12, although the tree
report had put them 70 to 81 ps ahead. These runs find where the lead was
lost, route the SRAMs' tree without its non-default rule, and set the lead
again on the routed wires. Leads are the SRAM's clock pin against the
mean late arrival of the flops whose outputs reach its inputs, at FF.
Unless a run says otherwise, they come from an extraction made as sign-off
makes it (OpenROAD's extractor with sign-off's pattern rules and cut
resistances), which reproduced sign-off's leads on top-signoff-8 within
0.1 ps. Setup and hold are the flow's own report after routing.

Cause
=====

top-route-19 was built again from 77daf61 with four threads and gave the
same layout, setup +11.9 ps and hold +6.6 ps, so the thread count plays no
part. Its register tree arrived within a few picoseconds of its estimate.
The SRAMs' tree did not. Its first net, from the root buffer to the two
buffers of the left and right halves 211 um apart, was routed 432 um long
in a staircase of M6 and M7 between the M6 straps, because the tree's root
nets carry the double-spaced rule that the tree builder gives them:

::

  pin                       estimate   routed, SS
  clkbuf_1_0_0/A            193.4 ps   231.9 ps
  clknet_0 wire length      231 um     432 um (global route 315 um guides)

Every SRAM on that branch then switched 38.5 ps later at SS than the
tree was built for, and the lead at FF fell by about 20 ps on the left and
right halves alike. A global route of the same net without the rule gave
231 um of guides.

The router's extraction also reads the SRAMs' tree faster than sign-off's.
On top-signoff-8 the leads it gave were 7.4 to 13.9 ps larger at FF than
sign-off's, and the SRAM inputs' setup at SS 10 to 23 ps smaller. A lead
set on the router's extraction alone therefore ends short at sign-off.

Fix
===

``clock_repair.tcl`` takes the double-spaced rule off the SRAMs' tree
nets once that tree is built (``*sram_clock_trunk``), and the register and
lane trees keep theirs. The tree is aimed at a 70 ps lead with a 15 ps
tolerance (``SRAM_CLOCK_LEAD``, ``SRAM_CLOCK_TOLERANCE``).

``route_repair.tcl`` measures each SRAM's lead on the routed wires after
detailed routing, at FF, as the mean late arrival at the clock pins of the
flops that drive it less the SRAM's own late arrival. For an SRAM short of
``SRAM_ROUTE_LEAD`` (75 ps, the sign-off aim of 60 ps plus the extraction
difference above) it removes the first buffer of the SRAM's delay chain
(``sram_clock_delay*``), one buffer at a time, while the predicted setup
at the SRAM's inputs at SS stays above ``-ROUTE_SETUP_MARGIN`` (-15 ps),
priced by that buffer's own delay at each corner. The last buffer of a
chain may go. The stage's incremental repair and routing follow as before,
and the log gives each removal (FLW-0965) and each SRAM's lead (FLW-0966).
``SETUP_SLACK_MARGIN`` rises from 25 to 40 ps, since every buffer taken
costs setup at the SRAM's inputs.

Runs
====

All runs are top layouts in build folders of their own with four threads,
from the lane of lane-signoff-7. "flow" marks leads read on the router's
extraction, "s/o" on sign-off's or the same extraction made as sign-off
makes it.

============  =========================================  =================  ========  =============
run           change                                     SRAM lead at FF    removed   flow setup /
                                                                                      hold (ps)
============  =========================================  =================  ========  =============
top-route-19  repeated from 77daf61                      22.6 to 41.8 flow  0         +11.9 / +6.6
top-route-22  no rule on the SRAM tree                   44.5 to 63.9 flow  0         +1.9 / +6.4
top-route-23  as -22, aim 70 ps with 15 ps tolerance     43.0 to 64.7 flow  0         +7.5 / +5.3
top-route-24  -22 with the route trim, mean flop         56.6 to 76.0 flow  13        +1.9 / +6.4
top-route-25  -23 with the route trim                    55.1 to 89.2 flow  21        +6.4 / +5.2
top-route-26  trim on the flops' late arrival            56.6 to 71.0 flow  6
top-route-27  as -26, 40 ps setup margin (3c04304)       60.9 to 71.3 flow  14        +22.6 / +9.7
top-route-28  route aim 75 ps, floor 0 ps                52.3 to 70.9 s/o   19
top-route-29  as -28, last buffer may go, floor -15 ps   52.3 to 99.6 s/o
top-route-30  as -29, tree aim 75 ps                     42.2 to 84.2 s/o             +16.1 /
top-route-31  as -29, tree aim 70 ps (8e57a60)           60.3 to 74.8 s/o   11        +24.7 / +10.0
============  =========================================  =================  ========  =============

Blank cells were not read. top-route-23 showed that the right half can come
out 37 ps late at leaf SRAM 7 where top-route-22 had 16 ps, with 41.7 fF of
coupling on the right branch's net against 30.9 fF, so the aim of the tree
alone does not settle the lead and the trim after routing is needed. On
top-route-26, leaf SRAM 0 stopped short because setup at its inputs
allowed no further buffer. The tree of top-route-30 could not reach a
75 ps aim within its tolerance, and its leads spread further. top-route-31
was built again at 8e57a60 with eight threads in the committed build folder
and gave a byte-identical DEF. Rebuilt on a new machine at the same commit,
it gave the same flow report (+24.7 ps, +10.0 ps) and, on sign-off's
extraction, the same leads, and ci-11 gave that rebuild's DEF byte for
byte.

top-signoff-8 was the whole run of top-route-27 (``signoff run
signoff/pic_top.toml -j 8 --record`` at 3c04304, 36.5 minutes). It ended
OPEN on the IR row and the levels row alone, with setup +17.7 ps and hold
+9.6 ps, but its extraction gave leaf SRAMs 0 and 7 leads of 52.3 and
54.8 ps at FF (52.3 to 62.2 ps in all, top-targets-8). That difference is
what ``SRAM_ROUTE_LEAD`` now allows for.

Whole run
=========

The layout of top-route-31 was judged by a whole run (top-signoff-9,
``signoff run signoff/pic_top.toml -j 8 --record`` at 8e57a60, 78 minutes,
with DRC the last check to end, at 4,654 s, while the target checks ran
beside it).
A first attempt at the same commit was cut off when its machine was
replaced, so both levels were rebuilt from the committed files on a new
machine. The lane's whole run was repeated first (lane-signoff-8, 39
minutes) to give the levels check its report, and gave the figures of
lane-signoff-7 again: OPEN on the mutants alone, setup +7.1 ps, hold
+9.7 ps, 37,915 placed cells. The top's run ended::

  OPEN  ir      fail drop/VDD: 3.3786 % (at most 1), 23.6 mV at u_lane0 (44.172, 217.08)
                fail drop/VSS: 4.0277 % (at most 1), 28.2 mV at u_lane1 (124.38, 217.08)
  OPEN  levels  fail pic_lane: build/signoff/pic_lane/report.json says OPEN
  SIGNOFF OPEN pic_top (not signed off): 27 passed; open: ir, levels

The IR row, a fault of the sign-off command, was tried again in this run
and read the same figures as on every layout since top-signoff-3. DRC,
LVS, both modes' slack, gate-level runs and mutants passed. The target
checks and flat timing on its extraction (top-targets-9, ``make -f
tests/targets.mk targets LEVEL=pic_top THREADS=4``) all passed:

==================================  ==================  ===================  ===================
figure                              limit               top-signoff-7        top-signoff-9
==================================  ==================  ===================  ===================
sign-off setup at SS                slack >= 0          +11.0 ps             +17.9 ps
sign-off hold, worst corner         slack >= 0          +9.9 ps              +9.6 ps
mutants caught (all, control)       26 of 30, 14 of 20  27, 19               27, 19
placed cells, cell area (um2)                           24,821, 3,324        25,789, 3,394
SRAM clock lead at FF               60 ps (R12)         **23.8** to 40.6 ps  60.3 to 74.8 ps
SRAM clock lead at SS                                   23.9 to 54.4 ps      105.4 to 125.8 ps
hold buffers at macro pins                              281, 22.7 um2        97, 7.4 um2
hold buffers, all                   6% of cell area     2.80%                2.12%
clk_core, clk_evt insertion at SS   650 ps              617.4, 630.4 ps      600.4, 591.2 ps
clk_fab insertion at SS             380 ps              286.0 ps             287.1 ps
lane clock pins at SS               400 ps              356.0 ps             345.5 ps
skew within the top at SS           60 ps               27.2 ps              28.8 ps
flat setup at SS / hold at FF       slack >= 0          +1.0 / +9.7 ps       +8.0 / +9.6 ps
flat skew lane to top, core to evt  120 ps              64.3, 77.3 ps        55.2, 46.0 ps
``ir-spread`` VDD / VSS             1.0%                0.69% / 0.78%        0.75% / 0.90%
==================================  ==================  ===================  ===================

The leads at FF by SRAM, on sign-off's extraction::

  SRAM                                   clock pin  flops  count   lead
  u_index.g_leaf[0].u_leaf.u_ram           280.8    344.5     64   63.8
  u_index.g_leaf[1].u_leaf.u_ram           269.7    344.5     64   74.8
  u_index.g_leaf[4].u_leaf.u_ram           270.0    342.0     64   72.0
  u_index.g_leaf[7].u_leaf.u_ram           281.6    341.9     64   60.3
  u_index.g_summary[0].u_summary.u_ram     274.3    339.9     88   65.7

With the lead restored, hold repair needs 97 buffers at macro pins in place
of 281. The ``sram_clock_lead`` row leaves ``signoff/pending``, and design
review R12 is closed again at the top. ``ir-spread`` now peaks at 0.90% on
VSS, at the SRAM tree's buffer at (264.95, 88.02), closer to the top's 1.0%
share than before.

Not done
========

The SRAMs' tree was not moved to other layers, and no run shielded its
nets. The lead of leaf SRAM 7 (60.3 ps) is the thinnest, 0.3 ps over the
limit, and one more or one fewer delay buffer moves it by about 12 ps at
FF. The extraction made as sign-off makes it, used for the leads of
top-route-28 to top-route-31, was a script outside the repository and is not
kept; top-targets-9 reads sign-off's own extraction. Only top-route-27 and
top-route-31 were judged by whole runs. Flat timing in shift mode was run
on top-signoff-9's layout alone and passed (hold +9.6 ps at FF).
