=====================================================
pic_top: lane responses, SRAM leads and flat margins
=====================================================

Three margins of top-signoff-9 met their limits with little to spare: the
setup of the lanes' table responses into the sequencer, the SRAM clock
lead at FF of leaf SRAM 7 (60.3 ps against 60 ps) and flat setup inside
lane 0 (+8.0 ps). Each was read on top-signoff-9's layout and extraction
in timing sessions of the project's target session (top-timing-1 for the
lane responses and the SRAM clocks, top-flat-1 for flat setup at SS).

Lane responses into the sequencer
=================================

The worst setup path of the top at SS runs from lane 7's
``table_rsp_data[83]`` to the sequencer's ``command_data[83]``. By lane,
the worst path from a lane into the sequencer at SS (top-timing-1)::

  lane   endpoint                       slack
  0      u_sequencer.command_data[29]   +35.1 ps
  1      u_sequencer.state[3]           +32.1 ps
  2      u_sequencer.state[3]           +98.3 ps
  3      u_sequencer.state[3]           +202.7 ps
  4      u_sequencer.state[3]           +161.1 ps
  5      u_sequencer.state[3]           +96.5 ps
  6      u_sequencer.state[3]           +31.4 ps
  7      u_sequencer.command_data[83]   +17.7 ps

The lane 7 path spends its time as follows.

==============================================  ========  =========================================
leg                                             time      where
==============================================  ========  =========================================
clock to lane 7's clock pin                     343.0 ps  the lanes' own trunk
lane's clock-to-output arc                      448.8 ps  lane tree, response register, wire to its
                                                          south-edge pin (lane 0's bit 29: 380.1 ps)
buffered wire to the response merge             147.9 ps  three buffers over about 300 um
AO332 merge of the lanes                        95.4 ps   input slew 92.5 ps, 15.5 fF load
buffered wire on to the sequencer               159.4 ps  three buffers
OR3 and AO21 into the register                  89.2 ps 
capture clock at the sequencer's register       501.2 ps  data clock gate with its balance chain
==============================================  ========  =========================================

The response spends over half the cycle inside the lane and most of the
rest on one long wire to the centre, and the capture clock comes 158 ps after the lane's
pin. On the present layouts the top's setup does not rest on the repair
after routing: the route stage read +24.8 ps on the router's extraction
before any repair (``routed: setup`` in the route log), above the 7 to
14 ps by which that extraction reads over sign-off's, and the same
+24.8 ps in top-route-32 and top-route-33 below. The -32.8 ps of
top-route-21 came with an SRAM tree that was later replaced (record
pic_top: the SRAMs' lead after routing). No register stage, placement
bound or planned buffer route was added, since no report on the present
layout asks for one.

SRAM clock lead
===============

Every SRAM clock ends in a delay buffer (BUFx2_ASAP7_75t_R) that drives
the SRAM's clock pin in 43 ps at FF. The route stage could only take whole
delay buffers away, 25 to 45 ps a step at FF, and leaf SRAM 7 had one
buffer whose removal would have cost its inputs more than 60 ps of setup
at SS. Swapping that buffer alone on top-signoff-9's extraction
(top-timing-1) gave::

  cell                  clock pin at FF   inputs' setup at SS
  BUFx2_ASAP7_75t_R     281.6 ps          +59.5 ps
  BUFx2_ASAP7_75t_L     275.2 ps          +38.8 ps
  BUFx4_ASAP7_75t_R     270.7 ps          +31.2 ps
  BUFx3_ASAP7_75t_R     269.6 ps          +32.9 ps
  BUFx4_ASAP7_75t_L     265.7 ps          +16.2 ps
  BUFx3_ASAP7_75t_L     264.8 ps          +17.8 ps
  BUFx4f_ASAP7_75t_L    259.8 ps          +7.5 ps
  BUFx6f_ASAP7_75t_L    254.7 ps          -2.9 ps

The route stage now takes these as finer steps. After its removals, an
SRAM whose lead on the router's extraction is below ``SRAM_RESIZE_LEAD``
(86 ps, one 12 ps step above the 60 ps plus the router's 14 ps) gets the
first cell of ``SRAM_RESIZE_CELLS`` that reaches it, or else the one with
the largest lead, while the inputs' setup at SS stays above
``SRAM_RESIZE_SETUP_FLOOR``. Each size is tried on the extracted wires and
taken back, and the chosen ones are made with the other repairs, whose
nets are routed again.

Both runs were built from the floorplan in a build folder of their own
with four threads, and judged by sign-off's ``parasitics`` and ``slack``
checks (top-slack-4 and top-slack-5, four jobs) and the project's clock
check on that extraction.

============  ============================  ================  ==========  ========  =========
run           change                        SRAM lead at FF   resized     setup     hold
                                            (sign-off)                    (s/o)     (s/o)
============  ============================  ================  ==========  ========  =========
top-route-31  as judged (top-signoff-9)     60.3 to 74.8 ps   0           +17.9 ps  +9.6 ps
top-route-32  resize, setup floor +15 ps    64.3 to 83.4 ps   8           +17.9 ps  +9.6 ps
top-route-33  resize, setup floor -5 ps     76.2 to 83.3 ps   12          +19.0 ps  +9.6 ps
============  ============================  ================  ==========  ========  =========

In top-route-32 leaf SRAMs 0, 2 and 6 (64.3, 71.1 and 71.5 ps) had no
size within the floor, because the router read their inputs' setup at SS
26.5 to 30.9 ps where sign-off reads 48 ps or more. With the floor at
-5 ps on the router's extraction, every SRAM leads by 76.2 ps or more and
the sizing repair after it takes the few ps back. The route log of
top-route-33 shows the leads that the stage aimed at::

  [INFO FLW-0968] u_index.g_leaf\[7\].u_leaf.u_ram: sram_clock_delay13473 to BUFx4_ASAP7_75t_L, lead 89.5 ps at BC, input setup -2.9 ps
  route repair: 11 SRAM delay buffers removed
  repaired: setup 15.3 ps, TNS 0.0 ps, hold 10.0 ps

The leads by SRAM on sign-off's extraction of top-route-33::

  SRAM                                     clock pin  flops  lead
  u_index.g_leaf[0].u_leaf.u_ram           268.3      344.5  76.2
  u_index.g_leaf[6].u_leaf.u_ram           264.3      341.8  77.4
  u_index.g_leaf[7].u_leaf.u_ram           265.4      341.9  76.6
  u_index.g_summary[1].u_summary.u_ram     261.9      339.9  78.0
  (the other eight: 77.7 to 83.3)

Flat setup inside lane 0
========================

Flat timing's worst setup path at SS (top-flat-1, on top-signoff-9's
layout) runs from ``u_lane0/u_dispatch.slot_valid[1]`` to
``u_lane0/u_dispatch.pending_row[6]``, both in lane 0. Launch and capture
share the clock path down to ``u_lane0/clkbuf_1_0_0_clk_core``, inside the
lane, and the reconvergence credit (70.7 ps) takes back the derate on that
common part. The top's clock arrival at lane 0 therefore cancels, and the
margin is the lane's own: its sign-off run reads +7.1 ps at SS on its own
worst path (lane-signoff-8). The lane's layout is unchanged.

Whole run
=========

The committed flow at 50a6317 rebuilt the top in the committed build folder
with eight threads, and gave top-route-33's DEF (md5 81acc600). Its whole
run (top-signoff-10, ``signoff run signoff/pic_top.toml -j 8 --record``,
77 minutes) ended OPEN on the IR row, a fault of the command, and on the
levels row, which then still read the lane's OPEN report of
lane-signoff-8. The target checks on its extraction (top-targets-10,
every check but ``ir-spread``, which waited for the lane's whole run, and
then ``ir-spread`` on lane-signoff-9's currents at 52.4 mW a lane) all
passed. ``ir-spread`` read 0.75% on VDD and 0.90% on VSS, as before, at the
SRAM tree's buffer at (264.92, 87.75).

==================================  ==================  ===================  ===================
figure                              limit               top-signoff-9        top-signoff-10
==================================  ==================  ===================  ===================
sign-off setup at SS                slack >= 0          +17.9 ps             +19.0 ps
lane 7 response into the sequencer                      +17.7 ps             +20.3 ps
sign-off hold, worst corner         slack >= 0          +9.6 ps              +9.6 ps
mutants caught (all, control)       26 of 30, 14 of 20  27, 19               27, 19
placed cells, cell area (um2)                           25,789, 3,394        26,288, 3,435
SRAM clock lead at FF               60 ps (R12)         60.3 to 74.8 ps      76.2 to 83.3 ps
SRAM clock lead at SS                                   105.4 to 125.8 ps    137.3 to 168.6 ps
hold buffers at macro pins                              97, 7.4 um2          591, 46.8 um2
hold buffers, all                   6% of cell area     2.12%                3.26%
clk_core, clk_evt insertion at SS   650 ps              600.4, 591.2 ps      600.5, 591.2 ps
lane clock pins at SS               400 ps              345.5 ps             345.4 ps
skew within the top at SS           60 ps               28.8 ps              28.9 ps
flat setup at SS / hold at FF       slack >= 0          +8.0 / +9.6 ps       +8.0 / +9.6 ps
flat skew lane to top, core to evt  120 ps              55.2, 46.0 ps        55.2, 45.9 ps
==================================  ==================  ===================  ===================

The earlier SRAM clocks cost hold on the SRAMs' read paths. The repair
after routing added 499 hold buffers (39.9 um2). Of the 591 at macro pins,
550 are on paths launched by an SRAM's clock (137 from leaf SRAM 7, 114
from summary SRAM 0), 35 on paths from the lanes and 6 at SRAM inputs
(``hold_fix_buffers.csv`` of top-targets-10), and the top's hold buffers rose
from 2.12% to 3.26% of its standard-cell area, against the 6% limit.
Setup at the SRAMs' inputs, which the stronger buffers take, stays above
the top's worst path.

The top's power counts each lane copy at its own run's power. In
top-signoff-10 that was still lane-signoff-8's 43.2 mW, and after
lane-signoff-9 the lane draws 52.4 mW under its own bench. The top's power
check was run again alone with ``--record`` (top-power-1, ``signoff run
signoff/pic_top.toml --only power --record``), which read 544.7 mW for the
whole block and wrote that figure alone to ``runs/signoff.csv``, so that
the release run's record check compares against it.

Not done
========

top-route-32 and top-route-33 ran neither DRC, LVS nor the electrical
checks; top-signoff-10 judged the layout that the committed flow builds.
The lane response paths were not changed. No run looked for a lead that
clears 72 ps with fewer hold buffers on the read paths.
