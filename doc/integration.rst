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

Resets
======

``rst_core_n``, ``rst_evt_n`` and ``presetn`` are asynchronous, active low,
and synchronized inside the block. Each must be held low for at least 40 ns
with every clock running, since the block's resets act synchronously.

The resets are independent and can be released in any order. At power-up all
three are held low together. The block takes no event until both the core and
the event interface are out of reset, and it refuses table commands while the
core is in reset, so software needs no fixed order. The core is out of reset once a COMMAND
no longer ends with STATUS.error. Software then writes every group, summary
and leaf that it will use before the first event, because no reset clears the
tables. What each reset alone drops and keeps is
given in the interface, section Resets.

Pins
====

North lookup pins
-----------------

The lookup ports lie on the north edge in slice order, lookup 0 at the west.
Port ``p`` serves the groups whose global number ``g`` has ``g[2:0] = p``,
with ``lookup{p}_req_index = g[12:3]``, so the chip's lookup pipeline must
connect its slice ``p`` to port ``p``. The pins of port ``p`` lie directly
over lane ``p``, whose span is given below.

====  ==================  ================================================
port  x (um)              pins
====  ==================  ================================================
0     8.016 to 78.432     ``lookup0_req_valid``, ``lookup0_req_index[9:0]``,
                          ``lookup0_rsp_valid``, ``lookup0_rsp_flags[2:0]``,
                          ``lookup0_rsp_entry[111:0]``
1     88.416 to 158.832   the same for lookup 1
2     168.864 to 239.280  the same for lookup 2
3     249.264 to 319.680  the same for lookup 3
4     329.664 to 400.080  the same for lookup 4
5     410.112 to 480.528  the same for lookup 5
6     490.512 to 560.928  the same for lookup 6
7     570.912 to 641.328  the same for lookup 7
====  ==================  ================================================

Each port has 127 pins in its 70.416 um span. Their exact positions and order
are written by each run of the top's floorplan to ``north_pins.csv``.

Descriptor pass-through
-----------------------

The ingress pipeline's 552-bit descriptor bus enters at ``desc_in`` on the
west edge and leaves at ``desc_out`` on the east edge, on M4, inside the
leaf SRAMs' band (y = 19.44 to 103.44 um). The pins are in bit order at a
pitch of 0.096 um, from bit 0 at y = 19.500 um to bit 551 at 72.396 um on
the routed top of top-signoff-9. Bit ``k`` of
both buses stands at the same height, so the bus runs straight through.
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
the scan ports are on the south edge, near its middle. Their budgets are 800
ps in and out for events and completions and 5 ns for APB. The 20 scan chains
enter at ``scan_in[19:0]`` and leave at ``scan_out[19:0]``.

Power
=====

The block has one supply, VDD and VSS. Its supply pins are M7 straps running
north-south over the whole block, to be fed from the chip grid above M7. The
3% static IR-drop limit is shared inside the block as 2.0% in each lane and
1.0% in the top, measured from the M7 pins, so the chip grid's own drop to
those pins is outside the block's budget and adds to it. The SRAMs alone
draw 188 mW at their stated activity. The block's total power comes from
the workload run, and the top's whole sign-off run top-signoff-9 reads
470.8 mW, the eight lanes included.

Hand-off views
==============

The Makefile builds the views below from the final layout of each level.
``make final`` writes the GDS and netlist, ``make views LEVEL=pic_lane``
the lane's abstract and timing models, which the top's layout reads, and
the sign-off command writes the parasitics of the layout that it extracts.
No view has been delivered, because the design is not signed off.

=================  ======  =========================================  ==================================================
view               level   content                                    file
=================  ======  =========================================  ==================================================
GDS                both    the level's layout, the top with the       ``build/LEVEL/out/final.gds``
                           lane's GDS merged; the kit's SRAMs have
                           abstracts only, so their cells are empty
netlist            both    final Verilog, the top with the lanes as   ``build/LEVEL/out/final.v``
                           instances
LEF                both    outline, pins, and every layer that the    ``build/LEVEL/out/LEVEL.lef``
                           level uses blocked over its area
Liberty            both    one per corner, SS 0.63 V 100 C, TT 0.70   ``build/LEVEL/out/LEVEL_CORNER.lib``
                           V 25 C, FF 0.77 V 0 C
SDC                both    one per mode, func and shift               ``constraints/LEVEL.MODE.sdc``
SPEF               both    one per corner, from the sign-off          ``build/signoff/LEVEL/parasitics/CORNER.spef``
                           command's extraction
north pin order    top     the lookup pins' coordinates in slice      ``north_pins.csv`` in the top's report folder
                           order
hold-fix report    both    hold buffers' count and area by cause      ``build/targets/LEVEL/hold_fix.csv``
=================  ======  =========================================  ==================================================

Each Liberty view is written in a timing session with its own corner alone,
so that every corner keeps its own clock-to-output delays. The lane's views
take the parasitics of the flow's own extraction, not the sign-off
command's. The top's views take the lanes' views of the same corner, so
paths inside a lane are timed by its model. Both are written by ``make
views LEVEL=pic_lane`` and ``LEVEL=pic_top``. The top's model leaves out
the path exceptions that end inside it (the APB crossing's maximum delays),
and may be too tight there.

The lane's whole sign-off run lane-signoff-8, which repeats the figures of
lane-signoff-7, gives ``SIGNOFF OPEN`` on its mutants alone, and the top's
top-signoff-9 on the IR row and the lane's open row. Their figures stand in
``runs/signoff.csv``, and every open item is listed in the README and in
``signoff/pending``. The outline was fixed at RTL freeze (commit f7f766c)
and is unchanged by the one RTL change after it (553302e). The north strip
of port buffers, added after the freeze (fb82f77), moved the lanes 3.24 um
and the leaf SRAMs' band and the descriptor pins 3.22 um south. The pins on
the north and south edges keep their x positions.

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
