=================================
Sheffield-PIC integration notes
=================================

The chip carries four instances of ``pic_top``, one for each packet-processing
quadrant. Each is a hard macro of 649.512 x 325.080 um, long east-west,
routed on M1 to M7, with eight lane partitions inside. The instances share nothing:
each has its own clocks, resets, APB slave, event and completion interface,
lookup ports and descriptor pass-through. The ports, formats and registers
are those of the interface. The outline and the pin positions were fixed
at RTL freeze (commit f7f766c).

The figures below are those of the final layouts of release 1.0 (commit
e5885cf), judged by the whole sign-off runs of the release run
make-signoff-7, which rebuilt the layouts of lane-signoff-9 and
top-signoff-10 byte for byte. The tables of clock insertion, ports, scan
chains, supplies and SRAM slack are written by ``make integration-figures``
from those layouts with sign-off's parasitics, and it fails when a table
here is not the one that it writes. In the release run (integration-3) it
found the supplies table stale, written before the lanes' power was taken
from their own bench; with that table replaced, every table matched
(integration-4).

Placement on the chip
=====================

The chip places four copies of the block, one in each quadrant. Neither the
specification nor the floorplan fixes their orientation, so each copy may
take any orientation that keeps the standard-cell rows horizontal.

===========  ===============================================  ==========================
orientation  lookup pins                                      descriptor bus
===========  ===============================================  ==========================
R0           north edge, lookup 0 at the west (signed off)    enters west, leaves east
MY           north edge, lookup 0 at the east                 enters east, leaves west
MX           south edge, lookup 0 at the west                 enters west, leaves east
R180         south edge, lookup 0 at the east                 enters east, leaves west
R90, R270    not allowed                                      not allowed
===========  ===============================================  ==========================

Only R0 keeps the north pin order of section North lookup pins. A mirrored
copy carries the lanes and the top's clock trunk with it, so each lane's
clock pin stays at the middle of its south edge, the trunk keeps its wire
lengths, and the clock figures below hold in every allowed orientation. R90
and R270 would turn the rows and the preferred directions of M1 to M7.
Whatever the orientation, the chip's lookup pipeline connects its slice
``p`` to port ``p``.

Clocks
======

=========  =========  ==============================================  ==================
pin        frequency  source and relationship                          insertion in the
                                                                       block, at SS
=========  =========  ==============================================  ==================
clk_core   1.2 GHz    core PLL                                        650 ps at most
clk_evt    600 MHz    the chip divider on the core PLL, divide by     650 ps at most
                      two; every rising edge on a clk_core rising
                      edge
clk_fab    1.4 GHz    fabric PLL, asynchronous to the others          380 ps at most
pclk       100 MHz    management clock, asynchronous                  not limited
scan_clk   200 MHz    tester, used in shift mode only                 not limited
=========  =========  ==============================================  ==================

clk_core and clk_evt are timed as one synchronous pair inside the block, with
no synchronizer between them. The block's 120 ps skew allowance between their
flip-flops is spent on its own trees, which are balanced from its two pins.
The chip must therefore deliver clk_evt at the block's boundary with its
phase: both clocks arriving at their pins at the same time at every corner.
Any offset between the two pins adds to the block's internal skew and must be
agreed before it is allowed. The clk_core and clk_evt pins stand together at
the middle of the south edge.

The block expects no relationship between clk_fab, pclk and the other clocks.
scan_clk reaches every flip-flop through the block's clock muxes when
``scan_mode`` is 1.

Insertion delay and latency
---------------------------

Each figure is the arrival of the rising edge at a flop's clock pin, counted
from the block's clock pin, on the final layouts with sign-off's parasitics
at each corner (run integration-3). A flop's arrival is taken midway between
its early and late arrival, which leaves out the constraints' 5% derates.
Each cell gives the mean over the flops and, in parentheses, the earliest
and the latest. The last column is the latest late arrival at SS, derates
included, which the limits of the table above judge. SRAMs and clock gates
are not counted as sinks, and scan_clk is timed in shift mode on each of the
four trees that its muxes feed.

========  ====================  ======  ======================  ======================  ======================  =======
pin       sinks                 count   SS (ps)                 TT (ps)                 FF (ps)                 SS late
========  ====================  ======  ======================  ======================  ======================  =======
clk_core  top flops             1,197   541.0 (532.3 to 558.9)  401.5 (392.7 to 421.3)  323.5 (311.9 to 343.5)  600.5
clk_core  lane flops            44,472  515.6 (506.7 to 523.2)  393.3 (384.3 to 400.2)  323.7 (314.8 to 331.2)  563.5
clk_core  lane clock pins       8       318.1 (316.9 to 318.8)  242.3 (240.5 to 243.7)  198.6 (196.5 to 200.5)  342.5
clk_evt   top flops             249     548.3 (544.8 to 550.3)  395.2 (392.0 to 399.2)  305.9 (302.9 to 310.9)  591.2
clk_fab   top flops             1,104   264.7 (262.8 to 266.5)  199.5 (197.1 to 201.7)  162.7 (159.9 to 165.3)  287.1
pclk      top flops             340     247.7 (239.1 to 256.9)  182.9 (174.9 to 191.2)  146.4 (138.6 to 154.5)  279.6
scan_clk  clk_core tree, top    1,197   556.7 (547.9 to 574.6)  411.1 (402.3 to 430.9)  329.6 (318.1 to 349.6)  616.6
scan_clk  clk_core tree, lanes  44,472  531.3 (522.4 to 538.9)  402.8 (393.9 to 409.8)  329.9 (321.0 to 337.4)  579.6
scan_clk  clk_evt tree          249     565.0 (561.5 to 566.9)  405.4 (402.2 to 409.3)  312.5 (309.4 to 317.4)  608.3
scan_clk  clk_fab tree          1,104   279.7 (277.7 to 281.4)  208.5 (206.1 to 210.7)  168.3 (165.4 to 170.9)  302.4
scan_clk  pclk tree             340     264.4 (255.9 to 273.7)  193.2 (185.2 to 201.5)  153.0 (145.3 to 161.2)  296.9
========  ====================  ======  ======================  ======================  ======================  =======

The port budgets count from the mean arrival at the top's own flops of the
port's clock, the rows marked top, which sign-off takes in the same way
(the check allows 1 ps between the two). That mean is the latency that the
chip's tree must match: the chip delivers the edge to the block's clock pin
earlier than to its own flops at the block's ports by that latency, at each
corner. The lanes' flops, which register the lookup ports, arrive within the
120 ps that the block allows between lane and top flops. The block's timing
views carry the same trees as minimum and maximum clock tree paths on
clk_core, clk_evt, clk_fab and pclk, for a chip flow that balances on the
views. They hold no shift mode, so scan_clk is balanced on this table.

Resets
======

``rst_core_n``, ``rst_evt_n`` and ``presetn`` are asynchronous, active low,
and synchronized inside the block. Each must be held low for at least 40 ns
with every clock running, since the block's resets act synchronously.

At power-up all three are held low together. They can then be released in
any order, because the block takes no event until both the core and the
event interface are out of reset, and it refuses table commands while the
core is in reset. Resets that overlap each act as they would alone. The core
is out of reset once a COMMAND no longer ends with STATUS.error. Software
then writes every group, summary and leaf that it will use before the first
event, because no reset clears the tables, and no reset stops the descriptor
pass-through.

==========  ==============  ===========================================================
reset       synchronized    alone
==========  ==============  ===========================================================
rst_core_n  on clk_evt      ``evt_ready`` falls first, then the core and the lanes are
                            reset; the event in progress and lookups in flight are lost,
                            and queued completions are still delivered
rst_evt_n   on clk_evt      both FIFOs empty and the running event's completion is
                            dropped; the core, lookups and table commands go on
presetn     on pclk         STATUS and a command not yet taken are lost; a command that
                            the core has taken runs to its end
==========  ==============  ===========================================================

The edges of each reset are those of the specification, section Resets, and
what each drops and keeps at the ports is given in the interface, section
Resets.

Pins
====

The tables give pin centres on the routed top of release 1.0 and the
budgets (max / min) that the constraints set in each mode, as the timing
sessions of integration-3 read them. An input budget is the external delay
before the pin and an output budget the external delay after it, both
counted from the mean arrival of the port's clock at the top's flops
(section Insertion delay and latency). In shift mode each port is timed
against the shift clock of its own clock's tree (constraints, section Port
budgets of the top). Bus bits are listed as ranges.

North lookup pins
-----------------

The lookup ports lie on the north edge in slice order, lookup 0 at the west.
Port ``p`` serves the groups whose global number ``g`` has ``g[2:0] = p``,
with ``lookup{p}_req_index = g[12:3]``, so the chip's lookup pipeline must
connect its slice ``p`` to port ``p``. The pins of port ``p`` lie directly
over lane ``p``, within the span given below.

=========  ============  =====  =====  ==================  ========  ========================  ========================
pins       dir           count  layer  x (um)              clock     func (ps)                 shift (ps)
=========  ============  =====  =====  ==================  ========  ========================  ========================
lookup0_*  input/output  127    M5     9.036 to 76.908     clk_core  in 330 / 25, out 360 / 0  in 330 / 25, out 360 / 0
lookup1_*  input/output  127    M5     89.436 to 157.308   clk_core  in 330 / 25, out 360 / 0  in 330 / 25, out 360 / 0
lookup2_*  input/output  127    M5     169.884 to 237.756  clk_core  in 330 / 25, out 360 / 0  in 330 / 25, out 360 / 0
lookup3_*  input/output  127    M5     250.284 to 318.156  clk_core  in 330 / 25, out 360 / 0  in 330 / 25, out 360 / 0
lookup4_*  input/output  127    M5     330.684 to 398.556  clk_core  in 330 / 25, out 360 / 0  in 330 / 25, out 360 / 0
lookup5_*  input/output  127    M5     411.132 to 479.004  clk_core  in 330 / 25, out 360 / 0  in 330 / 25, out 360 / 0
lookup6_*  input/output  127    M5     491.532 to 559.404  clk_core  in 330 / 25, out 360 / 0  in 330 / 25, out 360 / 0
lookup7_*  input/output  127    M5     571.932 to 639.804  clk_core  in 330 / 25, out 360 / 0  in 330 / 25, out 360 / 0
=========  ============  =====  =====  ==================  ========  ========================  ========================

Each port has 127 pins over its own lane: 11 inputs (``req_valid`` and
``req_index[9:0]``) and 116 outputs (``rsp_valid``, ``rsp_flags[2:0]`` and
``rsp_entry[111:0]``). Their exact positions and order are written by each
run of the top's floorplan to ``north_pins.csv``.

Descriptor pass-through
-----------------------

The ingress pipeline's 552-bit descriptor bus enters at ``desc_in`` on the
west edge and leaves at ``desc_out`` on the east edge, on M4, inside the
leaf SRAMs' band (y = 19.44 to 103.44 um). The pins are in bit order at a
pitch of 0.096 um, from bit 0 at y = 19.500 um to bit 551 at 72.396 um on
the routed top of release 1.0. Bit ``k`` of
both buses stands at the same height, so the bus runs straight through.

==============  =====  =====  =====  ================  =======  =========  ==========
pins            dir    count  layer  y (um)            clock    func (ps)  shift (ps)
==============  =====  =====  =====  ================  =======  =========  ==========
desc_in[551:0]  input  552    M4     19.500 to 72.396  clk_fab  320 / 0    320 / 0
==============  =====  =====  =====  ================  =======  =========  ==========

===============  ======  =====  =====  ================  =======  =========  ==========
pins             dir     count  layer  y (um)            clock    func (ps)  shift (ps)
===============  ======  =====  =====  ================  =======  =========  ==========
desc_out[551:0]  output  552    M4     19.500 to 72.396  clk_fab  320 / 0    320 / 0
===============  ======  =====  =====  ================  =======  =========  ==========

Inside, two register stages on clk_fab give exactly two clk_fab cycles from
pin to pin. The stages have no
reset and no enable, so the bus passes during every reset of the block.

The budgets are 320 ps on each side. Data may reach ``desc_in`` up to 320 ps
after the clock edge, and the path outside from ``desc_out`` to its next
register may take up to 320 ps. Both count from the mean clk_fab arrival at
the block's two stages.

South pins
----------

The event and completion interface, the APB slave, the clocks, the resets and
the scan ports are on the south edge, within 20 um of its middle, in the
order of the table.

===============  ======  =====  =====  ==================  ========  ============================  ==========================
pins             dir     count  layer  x (um)              clock     func (ps)                     shift (ps)
===============  ======  =====  =====  ==================  ========  ============================  ==========================
prdata[31:0]     output  32     M5     304.812 to 344.748  pclk      5000 / 0                      1000 / 0
evt_data[31:0]   input   32     M5     305.388 to 335.724  clk_evt   800 / 0                       800 / 0
cpl_data[15:0]   output  16     M5     306.540 to 310.764  clk_evt   800 / 0                       800 / 0
paddr[11:0]      input   12     M5     307.692 to 337.260  pclk      5000 / 0                      1000 / 0
cpl_valid        output  1      M5     310.188             clk_evt   800 / 0                       800 / 0
cpl_ready        input   1      M5     310.284             clk_evt   800 / 0                       800 / 0
evt_valid        input   1      M5     311.052             clk_evt   800 / 0                       800 / 0
evt_ready        output  1      M5     311.148             clk_evt   800 / 0                       800 / 0
clk_evt          input   1      M5     311.244             -         clock, period 1666.6          held at 0
penable          input   1      M5     311.436             pclk      5000 / 0                      1000 / 0
pclk             input   1      M5     311.628             -         clock, period 10000           held at 0
clk_core         input   1      M5     311.820             -         clock, period 833.3           held at 0
pready           output  1      M5     312.108             pclk      5000 / 0                      1000 / 0
clk_fab          input   1      M5     312.204             -         clock, period 714.2           held at 0
presetn          input   1      M5     312.300             -         asynchronous, 10000 at most   asynchronous, 5000 at most
psel             input   1      M5     312.396             pclk      5000 / 0                      1000 / 0
pslverr          output  1      M5     312.492             pclk      5000 / 0                      1000 / 0
pwdata[31:0]     input   32     M5     312.588 to 343.116  pclk      5000 / 0                      1000 / 0
pwrite           input   1      M5     314.508             pclk      5000 / 0                      1000 / 0
rst_core_n       input   1      M5     314.604             -         asynchronous, 1666.6 at most  asynchronous, 5000 at most
rst_evt_n        input   1      M5     314.700             -         asynchronous, 1666.6 at most  asynchronous, 5000 at most
scan_clk         input   1      M5     314.796             -         held at 0                     clock, period 5000
scan_in[15:0]    input   16     M5     314.892 to 344.364  clk_core  320 / 0                       1000 / 0
scan_in[17:16]   input   2      M5     314.988 to 343.212  clk_fab   320 / 0                       1000 / 0
scan_in[18]      input   1      M5     315.084             clk_evt   800 / 0                       1000 / 0
scan_in[19]      input   1      M5     315.180             pclk      5000 / 0                      1000 / 0
scan_mode        input   1      M5     315.948             -         held at 0                     held at 1
scan_out[15:0]   output  16     M5     316.044 to 341.580  clk_core  320 / 0                       1000 / 0
scan_out[18]     output  1      M5     316.140             clk_evt   800 / 0                       1000 / 0
scan_out[19]     output  1      M5     316.236             pclk      5000 / 0                      1000 / 0
scan_out[17:16]  output  2      M5     318.828 to 341.676  clk_fab   320 / 0                       1000 / 0
scan_en          input   1      M5     321.996             -         held at 0                     held at 1
===============  ======  =====  =====  ==================  ========  ============================  ==========================

The resets have no budget of their own. Each is bounded to one period of
its synchronizing clock and has no hold check (constraints, section
Exceptions). ``scan_mode`` and ``scan_en`` are static in each mode, and a
clock that a mode does not use is held low.

Scan
====

In shift mode (``scan_mode`` and ``scan_en`` at 1) the block has 20 chains
on scan_clk at 200 MHz, which reaches each chain through the clock mux of
its functional clock's tree. Chain ``4m + c`` runs through chain ``c`` of
lanes ``2m`` and ``2m+1`` and ends in a segment of the top's clk_core
flops. Chains 16 to 19 hold the top's clk_fab, clk_evt and pclk flops
(interface, section Scan). The chains are stitched by location after the
first global placement. The order of the flops in each chain is that of the
final netlist, since the DEF has no scan chain section. The scan_out column
tells whether a chain delivers its data inverted, counting the inverting
output of every scan flop and any inverter on the chain.

=====  ==============  ===============  ========  =====  ========  ==========================================================
chain  scan_in x (um)  scan_out x (um)  tree      flops  scan_out  segments, scan_in first
=====  ==============  ===============  ========  =====  ========  ==========================================================
0      314.892         316.044          clk_core  2,852  true      u_lane0 chain 0 (1,389), u_lane1 chain 0 (1,389), top (74)
1      315.276         316.332          clk_core  2,855  inverted  u_lane0 chain 1 (1,390), u_lane1 chain 1 (1,390), top (75)
2      315.372         316.428          clk_core  2,855  inverted  u_lane0 chain 2 (1,390), u_lane1 chain 2 (1,390), top (75)
3      315.468         316.524          clk_core  2,855  inverted  u_lane0 chain 3 (1,390), u_lane1 chain 3 (1,390), top (75)
4      315.564         316.620          clk_core  2,852  true      u_lane2 chain 0 (1,389), u_lane3 chain 0 (1,389), top (74)
5      315.660         316.716          clk_core  2,855  inverted  u_lane2 chain 1 (1,390), u_lane3 chain 1 (1,390), top (75)
6      315.756         316.812          clk_core  2,855  inverted  u_lane2 chain 2 (1,390), u_lane3 chain 2 (1,390), top (75)
7      315.852         318.732          clk_core  2,855  inverted  u_lane2 chain 3 (1,390), u_lane3 chain 3 (1,390), top (75)
8      341.100         321.708          clk_core  2,852  true      u_lane4 chain 0 (1,389), u_lane5 chain 0 (1,389), top (74)
9      341.196         339.660          clk_core  2,855  inverted  u_lane4 chain 1 (1,390), u_lane5 chain 1 (1,390), top (75)
10     344.364         338.604          clk_core  2,855  inverted  u_lane4 chain 2 (1,390), u_lane5 chain 2 (1,390), top (75)
11     344.268         338.412          clk_core  2,855  inverted  u_lane4 chain 3 (1,390), u_lane5 chain 3 (1,390), top (75)
12     344.172         341.292          clk_core  2,853  inverted  u_lane6 chain 0 (1,389), u_lane7 chain 0 (1,389), top (75)
13     344.076         341.388          clk_core  2,855  inverted  u_lane6 chain 1 (1,390), u_lane7 chain 1 (1,390), top (75)
14     343.980         341.484          clk_core  2,855  inverted  u_lane6 chain 2 (1,390), u_lane7 chain 2 (1,390), top (75)
15     343.404         341.580          clk_core  2,855  inverted  u_lane6 chain 3 (1,390), u_lane7 chain 3 (1,390), top (75)
16     314.988         318.828          clk_fab   552    true      top (552)
17     343.212         341.676          clk_fab   552    true      top (552)
18     315.084         316.140          clk_evt   249    inverted  top (249)
19     315.180         316.236          pclk      340    true      top (340)
=====  ==============  ===============  ========  =====  ========  ==========================================================

The table is traced through the final netlists of release 1.0 (run
integration-3). The trace fails when a chain is open or
branches, or when a chain holds a flop of another tree than the one whose
shift clock times its ``scan_in`` port. The scan ports' budgets are in the
table of the south pins.

Power
=====

The block has one supply, VDD and VSS. Its supply pins are M7 straps running
north-south over the whole block, to be fed from the chip grid above M7.

===  ============================================================  =============  ==========  ==============  ===============  =====================
net  pins                                                          one lane (mA)  block (mA)  drop in a lane  drop in the top  sign-off's top figure
===  ============================================================  =============  ==========  ==============  ===============  =====================
VDD  60 M7 straps, 0.544 um wide at 10.8 um, x = 3.720 to 640.920  74.9           778.2       0.63% of 2.0%   0.75% of 1.0%    4.10%
VSS  60 M7 straps, 0.544 um wide at 10.8 um, x = 3.080 to 640.280  74.9           778.2       0.77% of 2.0%   0.90% of 1.0%    4.89%
===  ============================================================  =============  ==========  ==============  ===============  =====================

Each current is the power of the workload run at TT over the 0.70 V supply:
52.4 mW for one lane under its own testbench (lane-signoff-9), and
544.7 mW for the block with its eight lanes (make-signoff-7).
The SRAMs are counted as always active. The 3% static IR-drop limit is
shared inside the block as 2.0% in each lane and 1.0% in the top, measured
from the M7 pins. The lane's drops are those of lane-signoff-9, and the
top's those of the project's ir-spread check (make-signoff-7), which draws
each lane's current at its own pin cuts. Sign-off's own figure for the top,
in the last column, is a fault of the sign-off command (section Not signed
off). The chip grid's drop down to the M7 pins is outside the 3% and adds
to it, so the chip must budget it as its own. On the released layouts a
lane and the top together drop at most 1.67% (0.77% and 0.90%, both on
VSS), which leaves the chip grid 1.33% of the supply.

SRAM timing model
=================

The kit's SRAMs (fakeram_256x128 in the lanes, fakeram_256x64 and
fakeram7_256x256 in the top) have one typical timing view, which every
corner reads with a 10% derate each way (constraints, section Drivers, loads
and derates). Every figure on a path into or out of an SRAM is therefore an
estimate:

* setup and hold slack at the SRAM pins, below;
* the SRAMs' clock lead at the top and lag in the lanes (specification,
  section Clock insertion), on which the hold margins at their pins rest;
* the SRAMs' power, counted as always active, and so a share of the supply
  current and the IR drop.

Worst slack in ps at the SRAM pins, on the final layouts with sign-off's
parasitics (run integration-3), is:

==================================  =======  ========  ========  ========  =======  =======  =======
SRAMs                               pins     setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================================  =======  ========  ========  ========  =======  =======  =======
lane, 32 fakeram_256x128            inputs   12.4      208.5     309.6     92.8     49.1     21.1
lane, 32 fakeram_256x128            outputs  76.4      165.2     213.9     270.8    244.6    228.5
top, 12 fakeram_256x64 and 256x256  inputs   31.2      221.4     320.0     125.2    80.0     55.8
top, 12 fakeram_256x64 and 256x256  outputs  191.7     312.3     369.7     86.8     109.1    115.5
==================================  =======  ========  ========  ========  =======  =======  =======

The thinnest margin is setup into the lanes' SRAMs at SS. No port budget or
clock insertion figure rests on the SRAM view, because a register stands
between every port and every SRAM and SRAMs are not counted as clock sinks.

Not signed off
==============

The lane is signed off: its whole run gives ``SIGNOFF PASS``. The top is
not. Its whole run ends ``SIGNOFF OPEN`` on one row alone, which is listed
among the open sign-off items.

======  =======  ==========================================  ===========================================
level   row      state                                       stand-in
======  =======  ==========================================  ===========================================
top     ir       tool: sign-off draws each lane's current    ir-spread, 0.75% on VDD and 0.90% on VSS
                 at 13 points on its mid-height and reads    against the top's 1.0% (make-signoff-7)
                 4.10% on VDD and 4.89% on VSS (release
                 run make-signoff-7)
======  =======  ==========================================  ===========================================

Every other check of both runs passes, DRC, LVS, slack in both modes at SS,
TT and FF, and the gate-level runs among them. The antenna check did not
run at either level, because the kit has no antenna rules. Figures on SRAM
paths stay estimates (section SRAM timing model).

Hand-off views
==============

``make handoff LEVEL=pic_lane`` and ``LEVEL=pic_top`` gather each level's
views into ``build/handoff/LEVEL`` from the layout that the level's whole
sign-off run judged, and stop when a layout, view or constraint differs by
checksum from what that run recorded. ``make handoff-readback`` then times
the folder in a fresh session and holds every port and endpoint to the
sign-off run within 1 ps (record Hand-off folders and their checks).

=================  ======  =========================================  ==========================================
view               level   content                                    file in the folder
=================  ======  =========================================  ==========================================
GDS                both    the level's layout, the top with the       ``LEVEL.gds``
                           lane's GDS merged; the kit's SRAMs have
                           abstracts only, so their cells are empty
netlist            both    final Verilog, the top with the lanes as   ``LEVEL.v``
                           instances
LEF                both    outline, pins, and every layer that the    ``LEVEL.lef``
                           level uses blocked over its area
Liberty            both    one per corner, SS 0.63 V 100 C, TT 0.70   ``LEVEL_CORNER.lib``
                           V 25 C, FF 0.77 V 0 C
SDC                both    one per mode and corner, func and shift    ``LEVEL_CORNER.MODE.sdc``
                           at SS, TT and FF, standing alone with
                           every delay resolved
SPEF               both    one per corner, the sign-off run's         ``LEVEL_CORNER.spef``
                           extraction
north pin order    top     every lookup pin west to east, with its    ``north_pin_order.csv``
                           lane, signal, bit and x position
hold-fix report    both    hold buffers by cause against the 6%       ``hold_fix.rst``, ``hold_fix.csv``
                           limit, for each level and the block
manifest           both    each file's SHA-256, the commit and the    ``MANIFEST``
                           sign-off run that judged the layout
=================  ======  =========================================  ==========================================

The hand-off SDCs are written from the final database, one timing session
for each mode and corner, and name the netlist's registers. Each clock's
port delays are the budgets of section Pins, counted from the
register nearest the clock's mean arrival at that corner, as in the
sign-off run. The register differs by corner, so each SDC must be read with
the Liberty and SPEF of its own corner (``pic_top_SS.func.sdc`` with
``pic_top_SS.lib`` and ``pic_top_SS.spef``). The file's header names each
clock's register with its early and late arrival and the mean. The
constraints in ``constraints/`` read a file of the sign-off install for
the mean clock arrival and are not a view.

Each Liberty view is written in a timing session with its own corner alone,
so that every corner keeps its own clock-to-output delays. The lane's views
take the parasitics of the flow's own extraction, not the sign-off
command's. The top's views take the lanes' views of the same corner, so
paths inside a lane are timed by its model. Both are written by ``make
views LEVEL=pic_lane`` and ``LEVEL=pic_top``. The top's model leaves out
the path exceptions that end inside it, as the next section gives.

The whole runs' figures stand in ``runs/signoff.csv``. The outline was
fixed at RTL freeze (commit f7f766c) and is unchanged by the one RTL change
after it (553302e). The north strip of port buffers, added after the
freeze (fb82f77), moved the lanes 3.24 um and the leaf SRAMs' band and the
descriptor pins 3.22 um south. The pins on the north and south edges keep
their x positions.

Timing views and path exceptions
--------------------------------

The top's timing views are written from its functional constraints, so
shift mode has no view. The views keep a false path that names no end, and
``rst_core_n``, ``rst_evt_n`` and ``presetn`` have no hold arc for that
reason. They leave out every maximum delay and every exception with an end,
as views written with and without each exception showed (run handoff-5).

The APB crossing's bounds between pclk and clk_core hold 275 paths from
pclk to clk_core and 259 back, all from register to register inside the
top. No path from or to a pin crosses, and no pin's worst slack changes
without them at SS, TT or FF (run handoff-10). The minimum-period arcs count
paths within one clock. No arc of the views is pessimistic for want of
these bounds.

Each reset pin reaches one register alone, the first flip-flop of its
synchronizer, and its bound holds that path to one period of the
synchronizing clock with clock latency left out. The views time the same
path as a setup check against the clock at the pin, which credits the
clock's insertion delay to the synchronizer, so these three setup arcs are
looser than the bounds, not tighter. Arrivals count from the related
clock's edge at the pin, with the hand-off constraints and parasitics (run
handoff-10).

============  =======  ==========  ============================  ======================
pin           clock    bound (ps)  latest arrival that the       arc looser by (ps),
                                   bound allows (ps),            SS / TT / FF
                                   SS / TT / FF
============  =======  ==========  ============================  ======================
rst_core_n    clk_evt  1,666.6     1,602.4 / 1,624.5 / 1,634.8   485.8 / 346.3 / 264.7
rst_evt_n     clk_evt  1,666.6     1,595.9 / 1,620.4 / 1,631.9   485.8 / 346.3 / 264.7
presetn       pclk     10,000      9,935.7 / 9,957.9 / 9,968.5   203.7 / 147.3 / 115.2
============  =======  ==========  ============================  ======================

Chip timing may use these arcs as they are. A reset that meets its arc but
not its bound reaches the synchronizer after the edge that the bound aims
at, and is taken one edge later, as any asynchronous input is. Each reset is
held low for at least 40 ns with every clock running, 24 periods of clk_evt
and 4 of pclk, and the resets may be released in any order (section
Resets), so one edge more changes neither. A chip flow that times the
resets as asynchronous does not use the arcs at all. One that holds the
block's own bound instead limits each reset's arrival at the pin to the
bound's figure in the table, at each corner.

ECO 1: scrub events
===================

ECO 1 makes event operation 3 a scrub (specification, section ECO 1: scrub
events) on the released top of 1.0 and of the 1.3 GHz grade. It is a
functional ECO on each routed top: the operation-3 term of the sequencer's
rejection is taken out at its gate and the gates that then drive nothing
are removed. ``make ... ECO=1`` builds it (``pic_top_eco1``,
``pic_top_1300_eco1``); the lanes are the released ones.

What changed, by the ECO stage's run record and the frozen check against
the released DEF (runs eco1-frozen-1 and make-signoff-9):

=========================  ====================================  ====================================
item                       1.0                                   1.3 GHz grade
=========================  ====================================  ====================================
cells removed              4: the term gate (AND3x1), its        7: the term gate (OR3x2, SLVT), its
                           inverter and two hold buffers         inverter and five hold buffers
cells resized in place     1: the rejection gate, OA21x2 to      3: the rejection gate AO221x2 to
                           OR2x2                                 OR3x2 (SLVT), AO221x1 to OR3x1,
                                                                 AND3x1 to AND2x2
pins rejoined              1 (an AO32 input to its sibling's     1 (an AO32 input to its sibling's
                           net)                                  net)
logic cells added, moved   none                                  none
fillers added              7, in the freed sites only            16, in the freed sites only
nets rerouted              7, on M1 to M4, and 4 removed         14, on M1 to M4, and 7 removed
hold buffers (table)       1,357 in the top, 2 fewer             1,901 in the top, 5 fewer
=========================  ====================================  ====================================

What did not change: the pins, their shapes and order, the outline, the
placement of every other cell, the clock tree, the power grid, and every
wire, via and fill shape on V4 to M7, with one exception at the grade: the
term's own net ran on M5 to M7 between the term gate and the rejection
gate, and goes with them. The constraints, port budgets, clocks and
SRAM timing are the released top's, and so are the hand-off views' form
and names.

Views and port timing before and after, by ``make eco-views`` (LEF equal
line for line; Liberty equal but for numbers):

=====================  ==========================================  ==========================================
view                   1.0                                         1.3 GHz grade
=====================  ==========================================  ==========================================
``pic_top.lef``        equal                                       equal
Liberty, SS            area 0.306 um2 smaller; no arc moves by     area 0.626 um2 smaller; ``pready`` from
                       more than 0.01 ps                           pclk 0.86 ps, others 0.18 ps or less
Liberty, TT and FF     as at SS                                    ``pready`` 0.48 and 0.32 ps, others
                                                                   0.10 ps or less
=====================  ==========================================  ==========================================

The top's setup and hold on sign-off's extraction are as released at both
grades (1.0 +19.0 ps and +9.6 ps, the grade +21.6 ps and +9.7 ps), and the
slack through each changed gate is +43.7 ps or more at 1.0 and +69 ps or
more at the grade. A chip that takes ECO 1 replaces the top's GDS, netlist,
Liberty, SPEF and hold-fix table; its LEF, pin order and constraints stay.
