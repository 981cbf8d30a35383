=========
Floorplan
=========

Sheffield-PIC is laid out as one top level, pic_top, that holds eight copies
of the hardened lane partition pic_lane in a row along its north edge. The
band south of the lanes holds the top's SRAMs and logic. The top's sizes
below come from the abstract of the routed lane at L = 4 and the top's
synthesis, and the lane's from its synthesis at L = 4.

The outline was fixed at RTL freeze (commit f7f766c). The lane is 70.416 x
207.36 um and the top's die 649.512 x 325.080 um, an aspect of 1.998. The
lane's size comes from its cell area at 62% utilization and its two SRAM
stacks (section Lane), and the die's width from eight lanes, seven channels
of 10 um and two edge margins of 8 um (section Die). The height is half the
width, rounded up to two rows. The top's floorplan check holds the die to
an aspect of 2.0 within 0.1 and every channel to 12 um at most, and the
lane's check its starting utilization to 62% within two points.

The scripts find every object by query: lanes and SRAMs by their master and
the number in their instance name, units by their hierarchy prefix, pins by
port name. They are in ``flow/pic_top`` and run as hooks of the stock flow.

Top level
=========

Die
---

The die follows from the lane's abstract when the floorplan is built
(``outline.tcl``), so a new lane size gives a new die without any edit.

=====================================================  ======================
item                                                   value
=====================================================  ======================
lane, from its LEF abstract                            70.416 x 207.36 um
channel between lanes (specification: 12 um at most)   10 um
margin from the outer lanes to the die edge            8 um
width: 8 x 70.416 + 7 x 10 + 2 x 8                     649.328 um
width, up to four placement sites (0.216 um)           649.512 um
height: half the width, up to two rows (0.54 um)       325.080 um
least height: 4.32 + 207.36 + 10 + 84 + 12             317.68 um
aspect                                                 1.998
core                                                   die less 1.08 um all round
=====================================================  ======================

The least height adds the north strip (derived below), a lane, the channel
under the lanes, a leaf SRAM and a south strip of 12 um. It is below half
the width, so the aspect sets the height. With the specification's estimated lane of 68 x 204
um the same rule gives a die of about 630 x 315 um.

Lanes
-----

Lane ``p`` stands with its lower left corner at x = 8 + 80.416p um, on
the placement grid, and its north edge 4.32 um below the die's north edge
(y = 113.40 to 320.76 um).
The lanes are all in orientation R0. Standard-cell rows exist in the band
under the lanes, up to 2 um below their south edges, and in the north strip
above them. Rows in the 10 um channels would be too short to hold tap cells,
and the channels are kept for the grid and for the wires into the lanes.

Each top lookup pin stands straight above the matching pin on its lane's
north edge, on the same layer, so the lookup path crosses only the north
strip and no other lane. The order of the pins, west to east, is written in
``flow/pic_top/north_pins.tcl`` and is the one that integration receives.
The pin script stops with an error if the lane's pins do not run in that
order. Each run writes the pins' coordinates to ``north_pins.csv`` in the
top's report folder.

North strip
-----------

Every lookup port has a buffer (BUFx4_ASAP7_75t_R) in the strip, between
the top pin and the lane pin under it, as sign-off asks of every port that
switches. The strip holds those buffers, with room left for a hold buffer
on every port.

============================================================  ==========
item                                                          value
============================================================  ==========
lookup ports of one lane (11 in, 116 out)                     127
row length of their buffers, 127 x 0.378 um                   48.0 um
with one BUFx2 (0.27 um) for hold on every port               82.3 um
row length over one lane and its channel                      80.416 um
rows, so that both fill at most a third of them               4 (1.08 um)
halo above the lanes, 2 um up to two rows (0.54 um)           2.16 um
core margin at the die's edge                                 1.08 um
north strip, 2.16 + 1.08 + 1.08                               4.32 um
============================================================  ==========

Four rows give 321.7 um of row to each lane, which the port buffers fill to
15% and a hold buffer on every port to 26%, so each buffer can stand near
its pins. The halo is rounded to two rows to keep the lanes on the grid of
row pairs. The strip takes 3.24 um from the band under the lanes, and the
die stays as it was.

Global placement is kept out of the strip by a placement blockage, which
the port buffering removes once the placement is done. Without it the
placer spreads logic of the band into the strip's empty rows, 200 um from
the cells that it joins. The nets on both sides of each lookup buffer are
closed to every later repair, because the global router's estimate of the
top's tree put four or five hold buffers on every lookup output, and the
lanes' clock lag is meant to meet hold at these ports.

Top band
--------

The band is 112.3 um tall under the lanes. The leaf SRAMs stand one
channel below the lanes, and a south strip of 18.4 um runs under them over
the whole width.

=================  =====================  ===========  =================================
instance           x (um)                 orientation  pins face
=================  =====================  ===========  =================================
leaf SRAM 0        26.60 to 59.85         R0           west, the strip at the west edge
leaf SRAM 1        107.00 to 140.25       R0           west, gap 0-1
leaf SRAM 2        187.45 to 220.70       R0           west, gap 1-2
leaf SRAM 3        267.85 to 301.10       MY           east, centre gap
leaf SRAM 4        348.25 to 381.50       R0           west, centre gap
leaf SRAM 5        428.69 to 461.94       MY           east, gap 5-6
leaf SRAM 6        509.10 to 542.35       MY           east, gap 6-7
leaf SRAM 7        589.50 to 622.75       MY           east, the strip at the east edge
summary SRAMs 0-1  221.78 to 238.50       MY           east, towards the centre gap
summary SRAMs 2-3  410.89 to 427.62       R0           west, towards the centre gap
=================  =====================  ===========  =================================

The leaf SRAMs span y = 19.44 to 103.44 um. The summary SRAMs stand as
stacked pairs, 42 um each with 1.1 um between the two (y = 19.44 to 61.44
and 62.54 to 104.54 um). The router left a spacing fault on M4 at the
lowest read pin of the upper SRAM when the two abutted. Leaf SRAM ``p`` is centred under lane ``p``, so its slice runs
straight north into the lane's south edge. The kit's SRAMs have every pin on
one edge (west in R0). The two leaf SRAMs next to the centre gap face it,
and the others face away from the centre. Every channel then holds the pins
of one SRAM, except the centre gap, which holds those of leaf SRAMs 3 and 4
and the sequencer. The gaps between leaf SRAMs are 47.15 um. Each summary
pair stands 1.08 um from the back of the outer leaf SRAM of its gap, and its
pins face a free channel of 29.35 um towards the centre.

Three units are fenced (exclusive regions). A fence takes the cells whose
names begin with the unit's instance name, which in the flat netlist are its
registers and instantiated cells. The logic between them keeps no unit name
and is placed freely, next to the registers that it joins. The fences of the descriptor
stages are sized from their cells' area at 50% density, at least 4 um wide,
and span the band's height up to the top of the SRAMs. The sequencer's fence
spans the centre gap from the south edge to the lanes, 10 um clear of the
SRAM pins on either side, so that it can sit near both the south pins and
the lanes' table and done pins.

===========  ======================  ========================================
unit         fence x (um)            position
===========  ======================  ========================================
u_desc_west  160.38 to 164.38        centred on a quarter of the die's width
u_desc_east  485.13 to 489.13        centred on three quarters of the width
u_sequencer  311.10 to 338.25        centre gap, y = 1.08 to 111.40
===========  ======================  ========================================

The stages at the quarter points let the clk_fab tree span only the middle
half of the die (design review, R11), and split the descriptor path into
legs of about 160, 325 and 160 um. The script stops with an error if a
descriptor fence would overlap a leaf SRAM.

Pins
----

===========  =======================================  =====  =================================================
edge         ports                                    layer  place
===========  =======================================  =====  =================================================
north        lookup0 to lookup7 (1,016 pins)          M5     straight above the lane's own pin, lane 0 west
west         desc_in[551:0]                           M4     y = 19.44 to 103.44 um, in bit order, bit 0 south
east         desc_out[551:0]                          M4     as desc_in
south        events, completions, APB, clocks,        M3     within 20 um of the die's centre line
             resets and scan (183 pins)
===========  =======================================  =====  =================================================

The west, east and south pins are on layers that carry no supply straps in
the top, so no pin can meet a strap.

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7. The lanes' abstracts block
M1 to M5 over their area, so the top crosses a lane on M6 and M7 only. The
SRAMs block M1 to M4, so the descriptor bus crosses them east to west on M6
(design review, R13), with its repeaters in the gaps between them. The
slices and the wires into the lanes use the vertical layers.

Power grid
----------

======  ==========================  ===========  ==========  ===================================
layer   use                         width (um)   pitch (um)  extent
======  ==========================  ===========  ==========  ===================================
M1, M2  rails                       0.018        rows        the top's rows
M5      straps, VDD and VSS paired  0.12         5.4         band and SRAMs, cut at the lanes
M6      straps, VDD and VSS paired  0.544        5.4         whole die, over the lanes' M5 pins
M7      straps, the block's pins    0.544        10.8        whole die
======  ==========================  ===========  ==========  ===================================

The straps of a pair are 0.072 um apart on M5 and 0.096 um on M6 and M7.
Vias join M1 to M2, M2 to M5, M5 to M6 and M6 to M7 in the top's grid, the
lanes' M5 supply pins to the M6 straps, and the SRAMs' M4 supply bars to the
M5 straps that cross them. The M6 to M7 vias use a cut pitch of 0.078 um,
since the default leaves cuts 34 nm apart and the kit's rules ask for 45 nm.
The grid is fed over the M7 straps from the chip grid above. M6 gives 20%
of its tracks to the grid and M7 10%, which leaves M6 room for the
descriptor bus.

Static IR drop is limited to 3% of the supply, shared as 2.0% inside a lane
and 1.0% in the top. The top's share carries the lanes' current too, since
each lane draws its supply through the top's M7 and M6 straps. The estimate
below takes 50 mW a lane, of which its SRAMs count 16 mW and the rest
is an allowance for logic, at the typical corner (0.70 V, so 1.0% is
7 mV).

================================================================  ============
step, for one lane and one net                                    drop
================================================================  ============
M7 to M6: 6 x 35 = 210 joints of 36 cuts, 71 mA in all            about 0.1 mV
M6 along 5.4 um to the nearest M7 strap, 0.35 mA a span           about 0.35 mV
M6 to the lane's M5 pins: 12 x 35 = 420 joints, 0.17 mA each      about 0.4 mV
total in the top                                                  about 0.85 mV
================================================================  ============

That is 0.12% of the supply against the top's 1.0%.
A leaf SRAM (6 mW) drops a similar amount through its M5 straps. These are
first-order estimates from the grid's dimensions, and they assume the lane's
current spread evenly over its pins. The lane's whole sign-off run
lane-signoff-6 measured 43.3 mW for the lane's workload and a static drop
of 0.63% inside the lane against its 2.0% (0.77% on the released lane with
its own bench's 52.4 mW, release run make-signoff-7). Its current is far from even: one M5 strap over the west
SRAMs takes 15.9 mA. With each lane's current drawn at its own pin
cuts as its run gives them, the project's check ``ir-spread`` read 1.16% on
VDD and 1.13% on VSS with M6 at a pitch of 10.8 um (run top-ir-1), and a
trial with M6 at 5.4 um read 0.63%, so the pitch was halved. On the current
layout the check reads 0.75% on VDD and 0.90% on VSS (release run
make-signoff-7). Sign-off's own IR check draws each lane's current at 13
points at the lane's mid-height and reads 4.10% on VDD and 4.89% on VSS,
with each lane at its own run's 52.4 mW (make-signoff-7). That figure is listed as a fault of the sign-off command in
``tb/pending``, and the project's check stands in for it.

Lane
====

The lane is 70.416 x 207.36 um (14,601 um2), against the specification's
estimate of 68 x 204 um, and fills 62.0% of its rows at the start. Its size
follows from its synthesis at L = 4 (run lane-synth3-L4, record Lane
floorplan):

============================================================  ==============
item                                                          value
============================================================  ==============
standard cells after the scan swap                            4,630.9 um2
rows at 62% utilization (4,630.9 / 0.62)                      7,469.2 um2
one SRAM stack with halos, (16.72 + 2.5) x (168 + 2 x 2.16)   3,312.0 um2
core, the rows and two stacks                                 14,093.2 um2
width for a 2:1 top die (see below)                           70.38 um
width, up to a multiple of 0.432 um                           70.416 um
height, ``14,093.2 / 68.688 + 2.16`` up to two rows (0.54)    207.36 um
============================================================  ==============

The core is the die less 0.864 um at the west and east and 1.08 um (four
rows) at the north and south, so it is
``(w - 1.728) x (h - 2.16)``. The width is the one at which the top's die is
2:1. The top is ``8 w + 7 x 10 + 2 x 8`` um wide and ``1.08 + h + 116`` um
tall, with a band of 116 um under the lanes, which gives ``h = 4 w - 74.1``.
Together with the core area that fixes ``w``. That sum took a north strip of
1.08 um. The strip is now 4.32 um, and the band under the lanes gives up the
difference, so the lane and the die are unchanged. The 0.432 um step keeps to the
placement site and the M5 pitch.

The four SRAMs stand as two stacks of two at the west and east edges of the
core, with the central logic column between them. The west stack (banks 0
and 1, north to south) is mirrored, so that both stacks face the column.
The halos are 2.5 um on the side facing the column and 2.16 um (eight rows)
above and below. The lower bank of each stack stands at y = 19.44 um, a
multiple of 2.16 um from the die's origin, and the upper bank 84.144 um
above it (y = 103.584 um), so the pins of both lie on M4 tracks. The
0.144 um between the two banks, three M4 pitches, keeps the upper bank's
lowest pin clear of the lower bank's M4 obstruction. The router left a spacing fault there in each
stack when the banks abutted.

=======  ==========  ===========  ====================
banks    x (um)      orientation  pins face
=======  ==========  ===========  ====================
0, 1     0.864       MY           east, the column
2, 3     52.8        R0           west, the column
=======  ==========  ===========  ====================

The lookup pins lie on the north edge in the order of ``north_pins.tcl``,
under the top's lookup pins. The table, slice, reset and scan pins are on
the south edge in two halves, with clk_core between them near the middle
(x = 34.72 um),
where the top's clock trunk reaches it. All lane pins are on M5, on free
tracks between the supply straps.

The lane routes on M2 to M5. Its grid has M1 and M2 rails and M5 straps of
0.12 um at a pitch of 5.4 um, which reach the SRAMs' M4 supply bars and are
the lane's supply pins, joined by the top's M6 straps.

The 1.3 GHz grade
=================

The 1.3 GHz grade (``GRADE=1300``, built in ``build/pic_lane_1300`` and
``build/pic_top_1300``) is laid out on release 1.0's floorplan. It keeps
the outline and die areas (70.416 x 207.36 um for the lane and
649.512 x 325.080 um for the top), the SRAMs and their places, the lanes'
places, the pin positions and the north pin order. That order is listed in
``doc/north_pin_order.csv``, and the floorplan check holds the grade's
final DEF to it. The routing layers (M1 to M5 in the lane, M1 to M7 in the
top), the power grid and the IR shares are also 1.0's, and so are the
clock targets: insertion at most 650 ps on clk_core and clk_evt and 380 ps
on clk_fab, skew at most 60 ps within a level and 120 ps between lane and
top flops. Hold buffers must stay under 6% of the cell area at each level.

The figures below are expected ones, worked out from release 1.0's reports
at the grade's 769.2 ps. The measured figures are given by the grade's runs
in the run records.

SRAM clocks
-----------

The lane's SRAMs keep lagging the registers that drive them, and the top's
SRAMs keep leading theirs. Each is bounded at FF and at SS.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - level
     - release 1.0
     - grade, at FF
     - grade, at SS
   * - lane, lag
     - 38.1 to 46.0 ps at SS (lane-route-6), 17.2 to 24.8 ps at FF
       (lane-targets-7)
     - Input hold on the SRAM pins is met (+21.1 ps in 1.0,
       integration-3), and is checked again once SLVT cells are in.
     - At most 60 ps (``SRAM_CLOCK_LEAD``), and no more than the read
       paths' setup allows.
   * - top, lead
     - 76.2 to 83.3 ps at FF, 137.3 to 168.6 ps at SS (top-targets-10)
     - Aimed at 60 ps on sign-off's extraction, which covers the SRAM's
       50 ps input hold and 10 ps of hold uncertainty.
     - No more than the SRAM inputs' setup allows.

In the lane, the SRAM clock is hung back on the lane's tree as in 1.0,
with ``SRAM_CLOCK_LEAD`` (60 ps, the largest lead or lag at SS) and
``SRAM_SETUP_RESERVE`` (40 ps) in the lane's settings. A lead would cost
the SRAMs' inputs about 145 ps more, and the inputs are already short
(design review, G1). The lag cannot grow much either, because the read
paths, +76.4 ps at SS at 1.2 GHz (integration-3), keep only about +12 ps
at the grade.

At the top, release 1.0 padded the lead to 76.2 ps or more at FF, and
every ps above 60 ps at FF costs about 2.7 ps of input setup at SS. With
one buffer swapped, leaf SRAM 7 read +59.5 ps of setup at a 60.3 ps lead
and +16.2 ps at 76.2 ps (top-timing-1). Brought down from 76.2 ps to
60 ps, the lead gives back about 44 ps of input setup at SS, which is
expected to cover the -33 ps that the grade's period leaves on the SRAM
inputs with 1.0's lead (design review, G2). On 1.0's layout, leads of
60.3 to 74.8 ps at FF read 105.4 to 125.8 ps at SS (top-targets-9). Leaf
SRAMs 0 and 7, about 300 um from the sequencer, are the tightest.

Measured on the grade's sign-off extraction (lane-1300-targets-1,
top-1300-targets-1), the lane's SRAMs lag their registers by 38.6 to
42.4 ps at SS and 23.4 to 24.7 ps at FF, with input setup at +19.2 ps and
input hold at +21.2 ps. The top's SRAMs lead by 69.1 to 81.6 ps at FF and
93.1 to 123.5 ps at SS, above the 60 ps aimed at, and leaf SRAMs 0 and 7
keep +34.3 and +43.7 ps of input setup at SS.

Vt plan
-------

Synthesis maps the flops and clock buffers to LVT and the rest to RVT,
with SLVT barred, as in 1.0. In the grade each stage's own setup repair
still runs without SLVT. After it, every cell that drives a pin on a path
still short of the stage's margin takes the SLVT flavour of the same cell
(``flow/common/setup_cells.tcl``), for a few rounds while any is left, and
nothing else changes flavour. Hold repair and every other step keep SLVT
barred. The margins are set by stage:

=====================  =============================  ==============================
stage                  lane                           top
=====================  =============================  ==============================
after placement        0 ps (``PLACE_SWAP_MARGIN``)   none
after the clock tree   30 ps (``CTS_SWAP_MARGIN``)    20 ps (``CTS_SWAP_MARGIN``)
after routing          the route repair, as in 1.0    25 ps (``ROUTE_SWAP_MARGIN``)
=====================  =============================  ==============================

The lane's repair after routing could already use SLVT in 1.0, and keeps
doing so. Setup repair with SLVT freed was tried first and set aside: the
router's repair before detailed routing sizes every cell together, so it
put SLVT on 14% of the lane's cells and on 28.7% to 38.7% of the top's
(record 1.3 GHz grade: closure).

=======================================  ===============  ===============  ===============
figure                                   release 1.0      grade, expected  grade, measured
=======================================  ===============  ===============  ===============
SLVT share, lane                         0.7%             above 0.7%       4.2%
SLVT share, top                          0%               above 0%         0.7%
leakage at TT, lane                      0.545 mW         a little more    0.561 mW
leakage at TT, top                       1.575 mW         a little more    1.582 mW
lane IR, against its 2.0%                0.77%            about 0.83%      0.77%
top ``ir-spread``, against its 1.0%      0.90%            about 0.98%      0.70%
top, sign-off's own figure (tool row)    4.89%            about 5.3%       5.33%
=======================================  ===============  ===============  ===============

Measured figures come from lane-1300-signoff-4, top-1300-signoff-5 and
the target checks on them. SLVT leakage adds little at TT, which is
sign-off's power corner, but leakage at SS is about 7 times that at TT.
The SRAMs' power for IR is scaled with the clock to 4.33 mW
(fakeram_256x128), 3.25 mW (fakeram_256x64) and 6.5 mW (fakeram7_256x256).

The top's grid was not changed. ``ir-spread`` on the first judged top
layout read 1.18% on VDD at one spot, the west ends of four rows beside
summary SRAM 3 that lie 3.76 um from the first M5 strap, where a repair
buffer drew its current over the thin M1 and M2 rails. The grade keeps row
ends that no M5 strap crosses within 3.5 um free of cells until the fill
step (``flow/pic_top/row_ends.tcl``), and the figure fell to 0.70%.

Notes
=====

* When the lane's size changes, the top's die, lane row and SRAM positions
  follow on the next floorplan run.
* In the release run make-signoff-7 the top has 11,508 cells of its own
  after synthesis and 26,288 placed cells of 3,435 um2, taps included, well
  under the 30,000 planned. The band's rows are lightly filled, so the
  outline is set by the lane row and the aspect, not by the top's logic.
* The top's IR figures in the estimate above are first-order, and the
  measured figures follow them under Power grid. The top's grid has been
  through sign-off in make-signoff-7, where every check passed but the IR
  row, a fault of the sign-off command.
* Sign-off times the top on the lane's timing models. Flat timing through
  the lanes with sign-off's parasitics passes with thin margins, setup
  +8.0 ps at SS inside lane 0 and hold +9.6 ps at FF (make-signoff-7).
