=========================================
pic_top: denser M6 grid, third whole run
=========================================

The project's ``ir-spread`` check (record pic_top: IR drop with each lane's
current at its own pins) read 1.16% on VDD and 1.13% on VSS on the layout
of top-signoff-2, against the top's 1.0% share, and a trial with a second
M6 pair between every two read 0.63%. The M6 straps went from a pitch of
10.8 um to 5.4 um (``flow/pic_top/pdn.tcl``), and the setup margin of the
repair after routing from 10 ps to 15 ps, for flat timing's reading of the
lanes' table responses.

The first layout (run top-grid-1) ended detailed routing with 50 shorts on
M5, all at lane 0's lookup pins::

  violation type: Short
    srcs: net:port_net10016 inst:u_lane0
    bbox = (12.2400, 320.2450) - (12.2640, 320.7600) on Layer M5

A pair of straps now stood at y = 319.6 to 320.8 um, over the lanes' north
pin row at 320.2 to 320.76 um, and the router could not reach the pins from
above. With an offset of 3.7 um in place of 1.0 um the pairs stand at
316.9 and 322.3 um, 2 um clear of the row, and the second layout (run
top-grid-2) routed with no violation.

=====================================  ==============  ==============  ==============
item                                   top-signoff-2   top-grid-1      top-signoff-3
=====================================  ==============  ==============  ==============
M6 pitch, offset                       10.8, 1.0 um    5.4, 1.0 um     5.4, 3.7 um
router violations                      0               50              0
flow setup / hold, routed, repaired    +6.9 / +6.9     +12.5 / -10.4   +15.2 / +7.5
sign-off setup at SS                   +0.8 ps                         +13.8 ps
sign-off hold, worst corner            +9.2 ps                         +9.1 ps
``ir-spread`` VDD / VSS                1.16% / 1.13%                   0.68% / 0.75%
sign-off's IR check VDD / VSS          5.08% / 4.02%                   3.39% / 4.04%
placed cells, cell area (um2)          26,650, 3,310                   26,728, 3,388
=====================================  ==============  ==============  ==============

The whole run of the second layout (top-signoff-3, ``signoff run
signoff/pic_top.toml -j 8 --record`` at commit 68f566b, 39 minutes) ended::

  OPEN  ir      fail drop/VDD: 3.3859 % (at most 1), 23.7 mV at u_lane0 (44.172, 217.08)
                fail drop/VSS: 4.0364 % (at most 1), 28.3 mV at u_lane1 (124.38, 217.08)
  PASS  levels  1 of 1 items passed
  SIGNOFF OPEN pic_top (not signed off): 28 passed; open: ir

Every other check passed, DRC, LVS, both modes' slack, gate-level runs,
mutants and levels among them, and the run wrote the top's 18 main figures
to ``runs/signoff.csv``. Sign-off's IR figure still draws each lane's whole
current at 13 points, and stands in ``signoff/pending`` as a fault of the
command. The project's check on the same run's outputs (top-ir-3) reads
0.68% on VDD at a port buffer and 0.75% on VSS.

Flat timing and target checks
=============================

Flat timing now reads every level's parasitics before the constraints, so
that the port budgets count from the mean clock arrival with wire delays
(record pic_top: second whole sign-off run). On this layout it passes both
modes at every corner:

=====================  ================================  ===========================
mode, corner           setup WNS (ps)                    hold WNS (ps)
=====================  ================================  ===========================
func, SS / TT / FF     +9.3 / +128.4 / +179.1            +15.7 / +14.9 / +9.1
shift, SS / TT / FF    +2,685.5 / +3,084.2 / +3,313.3    +15.3 / +14.6 / +9.1
=====================  ================================  ===========================

clk_core lane to top skew reads 63.8 ps at SS and clk_core to clk_evt 94.5
ps at FF at worst (120 ps). The other checks passed: clk_core insertion
596.3 ps at SS (650 ps), clk_evt 548.8 ps, clk_fab 288.1 ps (380 ps), skew
within the top 39.8 ps (60 ps), no SLVT cell, hold cells 4.13% of the
standard-cell area (6%, of which clock crossings 1.85%, scan shift 1.00%,
SRAM pins 0.63% and ports 0.25%), and a scan shift through all 20 chains.

A trial layout that gave each lookup input a second buffer in the north
strip (run top-hold-1) was built on the earlier flat timing, whose port
budgets were wrong. With the script mended it was not needed, and was not
taken.
