======================
1.3 GHz grade: closure
======================

The 1.3 GHz grade is built from release 1.0's RTL (frozen at 553302e) with
``GRADE=1300``, which selects the grade's settings
(``flow/pic_lane/grade_1300.mk`` and ``flow/pic_top/grade_1300.mk``, each
over the level's own), its constraints and its sign-off configurations, and
builds each level in a folder of its own (``build/pic_lane_1300``,
``build/pic_top_1300``). The grade keeps 1.0's outline, SRAMs, macro
places, pins and north pin order. Its budgets are derived in the
constraints reference, section The 1.3 GHz grade, and its SRAM clocks and
Vt plan in the floorplan reference, section of the same name.

Timing in the tables is the flow's own, at SS with the grade's
constraints: placement with ideal clocks, the tree on the placement
estimate, routed runs on the router's extraction after its repairs. Hold
is the worse of SS and FF. SLVT is the count of SLVT cells in the stage's
DEF. Every run used eight threads.

SLVT by the cone
================

The plan puts SLVT only where the paths show it. Three ways of doing that
were tried before one held:

#. SLVT freed for the stages' own setup repairs from placement on
   (lane-1300-1, lane-1300-2, top-1300-1). Before detailed routing the
   router's repair sizes every cell together, for slack and area, so it
   took SLVT far off the failing paths: 5,817 lane cells after placement
   (16%) and 8,483 top cells after the tree, 38.7% of the top's cells and
   over the 32% limit. Freed at the top only after the tree, it still took
   6,310 cells (28.7%, top-1300-2), and a second pass with SLVT to a 20 ps
   margin after one without it took 6,668 (top-1300-3).
#. A second repair after each stage's own, limited to moves that change
   few cells at a time (lane-1300-3, top-1300-4). The lane kept 2,094 SLVT
   cells, but at the top the repair made no move at all on the 40 ends
   under its margin: the first links of scan chains 0 to 15 into lane 0
   stayed at -6.3 ps after the tree.
#. A swap cell for cell (``flow/common/setup_cells.tcl``): after each
   stage's own repair, every cell that drives a pin on a path still short
   of the stage's margin takes the SLVT flavour of the same cell, for a
   few rounds while any is left. On top-1300-4's tree database (run
   swap-1) it swapped 80 cells and took setup from -6.3 to +20.1 ps, where
   the repair with SLVT and vt_swap moves allowed resized 17,807 cells and
   left 6,542 in SLVT for +30.2 ps. This is the grade's Vt plan.

The lane's margins are 0 ps after placement and 30 ps after the tree, and
its route repair keeps SLVT as in 1.0. The top swaps after the tree to
20 ps and after routing to its route margin of 15 ps.

Lane
====

=============  ========  ==========================  ========  =========  =========  ======
run            commit    stage                       setup     TNS (ps)   hold (ps)  SLVT
=============  ========  ==========================  ========  =========  =========  ======
lane-1300-1    26ef25a   placement, SLVT freed       +38.7     0.0        -1.1       5,817
lane-1300-1    26ef25a   tree                        +2.7      0.0        +10.0      5,281
lane-1300-2    26ef25a   GDS                         +4.9      0.0        +10.0      5,428
lane-1300-3    51347d0   tree, few-cell repair       +0.8      0.0        +10.1      1,110
lane-1300-4    51347d0   GDS                         +4.0      0.0        +9.1       2,094
lane-1300-5    f541209   tree, swap to 10 ps         +0.3      0.0        +10.0
lane-1300-5    f541209   GDS                         -1.3      -1.9       +9.8       1,552
lane-1300-6    02ad2f5   tree, swap to 30 ps         +4.4      0.0        +10.1
lane-1300-6    02ad2f5   GDS                         +9.0      0.0        +10.1       1,582
=============  ========  ==========================  ========  =========  =========  ======

The routed wires took the tree's estimate down by 55 to 62 ps
(lane-1300-4: -62.2 ps routed, lane-1300-5: -55.0 ps), where 1.0 lost
about 20, and the route repair took four rounds to win it back. In
lane-1300-5 the fourth round lost what the third had gained and the lane
ended at -1.3 ps on the router's extraction. Sign-off passed its setup
(+8.0 ps, lane-1300-signoff-3), but the lane's timing view carries the
router's extraction to the top as the lane's least period, 770.5 ps, and
the top's run failed on it (top-1300-signoff-t1, below). With the tree's
swap at 30 ps (1,535 cells, against 181 at 10 ps) the routed lane started
at -13.5 ps and ended at +9.0 ps after four rounds (lane-1300-6).

The lane's first sign-off runs found two faults that 1.0 did not have.
lane-1300-signoff-1 (on lane-1300-2, cut short) read 16 pins of repair
buffers at 0.331 ns against the 0.32 ns slew limit. lane-1300-signoff-2
(on lane-1300-4, cut short once its timing had passed) found four lookup
request pins on their registers with no buffer between: the repairs had
taken the port buffers out. Since lane-1300-5 the grade closes each input
port's own net to the repairs (``KEEP_INPUT_PORT_NETS``), and neither
fault came back.

=====================  ========  =========================================================
run                    layout    result
=====================  ========  =========================================================
lane-1300-signoff-1    1300-2    cut short; electrical: slew 0.331 ns on 16 pins, two
                                 lookup pins with no port buffer
lane-1300-signoff-2    1300-4    cut short after 396 s; slack 36 of 36, four lookup pins
                                 with no port buffer
lane-1300-signoff-3    1300-5    28 passed, failed record alone (no recorded figures
                                 yet); setup +8.0 ps, hold +9.4 ps
lane-1300-signoff-4    1300-6    ``SIGNOFF PASS``, 28 passed, with --record; setup
                                 +14.9 ps, hold +9.2 ps, 57.1 mW
=====================  ========  =========================================================

The target checks on lane-1300-signoff-4's extraction (lane-1300-targets-1)
all pass:

=====================================  ==========================
check                                  lane, 1.3 GHz grade
=====================================  ==========================
clk_core insertion at SS, skew         219.3 ps (limit 250), 17.2 ps
SRAM clock lag at SS, at FF            38.6 to 42.4 ps, 23.4 to 24.7 ps
SLVT share                             1,582 of 38,107 cells, 4.2%
hold buffers                           3.73% of cell area (macro pins 3.38%)
scan shift, view corners               pass
=====================================  ==========================

Top
===

Each top run took the views of the lane run before it. top-1300-7 and
top-1300-8 ran from the working tree after 17cf934 with
``row_ends.tcl`` as 4e7297a committed it and the reach at 2.5 and 3.5 um,
in a build folder of their own while top-1300-signoff-1 read the usual
one.

=============  ========  ==================================  ========  =========  =========  ======
run            commit    stage                               setup     TNS (ps)   hold (ps)  SLVT
=============  ========  ==================================  ========  =========  =========  ======
top-1300-1     e45740e   tree, SLVT freed from placement     -101.3    -535.9     +10.0      8,483
top-1300-2     715a359   tree, scan at 200 ps, SLVT freed    +42.1     0.0        +10.0      6,310
top-1300-3     753dce6   tree, second pass with SLVT         +28.5     0.0        +10.0      6,668
top-1300-4     1041275   tree, few-cell repair               -6.3      -10.9      +10.1      41
top-1300-5     f541209   GDS, swap to 20 ps                  +14.8     0.0        -0.0
top-1300-6     02ad2f5   GDS, lane-1300-6's views            +14.0     0.0        +7.5
top-1300-7     working   placement, row ends at 2.5 um       stopped
top-1300-8     working   GDS, row ends at 3.5 um             +13.0     0.0        +2.5
top-1300-9     4e7297a   GDS, swap after routing to 25 ps    +26.0     0.0        +2.6       505
top-1300-11    6a4593d   GDS, row ends filled                +26.0     0.0        +2.6
top-1300-13    3ecdfbb   GDS, clock sinks over 55 ps         +26.1     0.0        +2.7
top-1300-14    4b3e92a   GDS, clock sinks over 62 ps         +26.0     0.0        +2.6       176
=============  ========  ==================================  ========  =========  =========  ======

top-1300-1 missed by 101.3 ps on the first links of scan chains 0 to 15,
from the south pins to lane 0 through six buffers (223 ps of wire and
cells), with 320 ps outside the top. The chains shift only in shift mode,
and the grade gives them 200 ps outside in functional mode (constraints
reference, section The 1.3 GHz grade); with 1.0's figure the 420 um to
lane 0 no longer fits in 769.2 ps.

top-1300-5's hold at FF on the router's extraction was -0.0 ps at
``lookup0_rsp_entry[64]``, where sign-off read +40.3 ps on the same port
(top-1300-signoff-t1, sign-off's parasitics, slack, electrical, IR and
clock checks alone). That run failed on the lane's least period instead:
the lane's view gave 770.5 ps, from lane-1300-5's -1.3 ps on the router's
extraction, which lane-1300-6 cured.

top-1300-signoff-1 judged top-1300-6 and failed on sign-off's IR check
alone (below), with setup at +1.4 ps on lane 7's table response into the
sequencer (``u_lane7/table_rsp_data[46]`` to
``u_sequencer.command_data[46]``), which the router's extraction had at
+14.0 ps. The project's ``ir-spread`` check on that run read 1.18% on VDD
against the top's 1.0% share, at one spot: the west ends of rows 387 to
390, beside summary SRAM 3, start at x = 429.624 um, 3.76 um from the
first M5 strap, and a BUFx3 there drew its current over the rows' thin M1
and M2 rails (8.3 mV, where the rest of the top read 5.5 mV at most). The
top now keeps row ends that no M5 strap crosses within 3.5 um free of
cells (``flow/pic_top/row_ends.tcl``). At 2.5 um the blockages covered
3,196 fixed tap and end cells and detailed placement stopped
(top-1300-7); at 3.5 um, in pieces between the fixed cells, 2,219
stretches were kept free, and ``ir-spread`` on top-1300-8 read 0.68% on
VDD and 0.70% on VSS (run top-1300-irb, sign-off's power and IR checks
alone on that layout). top-1300-9 adds a swap after routing to 25 ps, 10 ps
above the route repair's margin, for the 12.6 ps that sign-off read below
the router on lane 7's response: it swapped 145 cells.

top-1300-10 and top-1300-12 tried the fill and the clock sink buffers
first in the separate build folder (top-1300-10 was stopped once its route
repair had run); top-1300-11 and top-1300-13 repeat them in the usual one,
and top-1300-13's DEF equals top-1300-12's (md5 6a0fce3d).

top-1300-signoff-2 (on top-1300-9) found 127 n-wells with no tap in its
LVS check: the row-end blockages had kept filler out as well. They are now
taken out after the route repair and before the fill step (top-1300-11).
top-1300-signoff-3 (on top-1300-11) read two APB data registers' clock
pins at 69.6 ps of slew at TT against 60 ps, at the end of a pclk leaf net
that the router took 45 um round to them (72.2 ps at SS). After routing,
clock pins over a given slew at SS now take a buffer of their own at their
centre, with one more hold repair and an incremental route of the nets
that changed. At 55 ps (top-1300-13) this also buffered the clock gates of
leaf SRAMs 5 and 7, and top-1300-signoff-4 found the last register of scan
chain 15 46.4 ps after the mean clock arrival, against the 38.5 ps that
sign-off allows port registers (5% of the period); at 62 ps only the APB
leaf net is buffered (top-1300-14).

=====================  ========  =========================================================
run                    layout    result
=====================  ========  =========================================================
top-1300-signoff-t1    1300-5    parasitics, slack, electrical, IR and clocks alone;
                                 slack failed on the lane's least period (770.5 ps)
top-1300-signoff-1     1300-6    28 passed, failed ir; setup +1.4 ps, hold +7.5 ps
top-1300-signoff-2     1300-9    cut short; LVS: 127 n-wells with no tap
top-1300-signoff-3     1300-11   27 passed, failed ir and clocks (slew at TT)
top-1300-signoff-4     1300-13   cut short; clocks: port skew 46.4 ps against 38.5 ps
top-1300-signoff-5     1300-14   28 passed, failed ir alone; setup +21.6 ps, hold
                                 +9.7 ps, 590.8 mW
=====================  ========  =========================================================

Sign-off's IR check reads 4.47% on VDD and 5.33% on VSS on every top layout
of the grade, with 78.98 of lane 0's 81.67 mA drawn at 104 of the 1,533
M5 to M6 cut edges over it, at the 13 strap positions of the lane's
mid-height (top-1300-signoff-1). That is the fault of the command listed
at 1.0, and the row ``pic_top_1300:ir`` in ``tb/pending`` carries it.
top-1300-signoff-rec renewed the recorded figures of the placement,
routing, power, parasitics, slack, size and macros checks on top-1300-14
with ``--record``. Its figures are those of top-1300-signoff-5.

The target checks on top-1300-signoff-5's extraction (top-1300-targets-1)
all pass, and OpenSTA on the same parasitics (run g-rows-1) gives the
figures of the design review's rows G1 to G4:

=====================================  ==========================================
check                                  top, 1.3 GHz grade
=====================================  ==========================================
insertion at SS                        clk_core 592.1 ps, clk_evt 586.8 ps,
                                       clk_fab 290.5 ps
skew in the top, lane to top           43.5 ps, 81.4 ps (clk_core to clk_evt 76.1)
lane clock pins at SS                  321.9 ps at most (limit 400)
SRAM clock lead at FF, at SS           69.1 to 81.6 ps, 93.1 to 123.5 ps
leaf SRAMs 0 and 7, input setup at SS  +34.3 ps, +43.7 ps
lanes' responses into the sequencer    +26.0 ps (lane 7) to +146.4 ps (lane 3)
flat setup, hold                       +14.9 ps (lane 3's own path), +9.3 ps
SLVT share                             176 of 26,659 cells, 0.7%
hold buffers                           4.50% of cell area, block 3.79%
ir-spread                              0.68% VDD, 0.70% VSS (limit 1.0%)
scan shift, four-state reset check     pass
=====================================  ==========================================

Against 1.0, the grade's lane draws 57.1 mW against 52.4 mW and leaks
0.561 mW against 0.545 mW at TT; the top draws 590.8 mW against 544.7 mW
and leaks 1.582 mW against 1.575 mW.

Not checked or not met
======================

* The top's SRAM leads at FF stay at 69.1 to 81.6 ps on sign-off's
  extraction, above the 60 ps that the plan aims at; their inputs' setup
  passes with 34.3 ps or more. How far the router's and sign-off's
  extractions differ on these clocks in the grade was not measured.
* The sequencer's capture clock was not moved later (design review, row
  G3); the SLVT swap after routing left lane 7's response at +26.0 ps.
* The clock sink buffer and the row-end blockages are steps of the top's
  route repair, not a separate ECO stage on the routed database.
* The row-end reach of 3.5 um was set from the one spot that ir-spread
  showed; the rows that it keeps free were not counted by area.
