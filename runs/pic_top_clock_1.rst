======================================================
pic_top: clock trees on the lane's placed timing model
======================================================

These runs built the top's trees before the lane had a tree of its own. The
lane's views were those written from its placed database (64.80 x
184.14 um), whose timing model gives clk_core an insertion delay of zero
and an input capacitance of 1,735 fF, the whole unbuffered clock net of the
lane. Figures are at SS (WC) and FF (BC) with the placement estimate of the
wires, clock wires on M5 (``set_wire_rc -clock -layer M5``), read by
``clock_repair.tcl`` into the tree report of each run. They are estimates.

The flow
========

``clock.tcl`` takes the twelve SRAM clock pins off clk_core before the tree
is built, marks the four clock muxes dont_touch, and sets the clock trunks
to M6 and M7. The tree builder then balances the top's flops against the
lanes' clock pins, whose own insertion it takes from the lane's model.
``clock_repair.tcl`` follows, before any timing repair:

* The SRAMs get a tree of their own, fed by one buffer from the root of
  clk_core, so that no SRAM pin or wire loads the register tree.
* If even that tree reaches an SRAM later than the aim (the mean top flop
  at FF less 60 ps), delay buffers go between the root and the register
  tree. Delay buffers before an SRAM pin that is too early then bring it
  within 20 ps of the aim.
* clk_evt, whose tree is much shorter, gets delay buffers at its root
  until its mean flop is within 30 ps of clk_core's at SS.
* The functional constraints are read again, so that port budgets follow
  the tree, and setup and then hold are repaired at both corners. The cells
  added by hold repair are listed in ``hold_cells_cts.txt``, and every hold
  buffer of the flow keeps the name prefix ``hold``.

Runs
====

First tree
----------

With the lane's 1,735 fF clock input, the tree could not drive the lanes'
pins in a pulse:

::

  [INFO CTS-0901]  Latency 921.2 - 1037.2 ps, skew 116.0 ps, largest slew at a register 1633.4 ps
  [WARNING CTS-0915] 8 clock net(s) may not reach the rails within a pulse ...
  The worst is at clknet_leaf_5__06285_: slews of 1633 and 1339 ps, a pulse of 324 ps.

The lane's clock input will be one buffer once it has a tree, so these runs
used a copy of its model, outside the repository, with 1.5 fF on clk_core
and nothing else changed.

SRAMs on nets of the register tree
----------------------------------

The first hook hung each SRAM straight on the net of the register tree
whose driver arrived nearest the aim. Four SRAMs landed on one leaf net
across the die, and others on the nets that fed lanes 4 to 7. Those lanes'
pins moved from about 400 to 678 ps, flop arrivals spread over 332 ps, and
hold repair stopped at its limit:

::

  [INFO RSZ-0032] Inserted 5107 hold buffers.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 5107 buffers ...
  worst slack max -334.2
  worst slack min -355.4

A buffer beside each pin, fed from a nearby tree net, kept the SRAMs' wires
off the tree, but the nets that arrive early enough lie near the root: the
leads came out between -15 and 47 ps at FF, and where several taps shared a
trunk net the flops' mean rose from 310 to 516 ps. A tree of the SRAMs' own
from one root buffer gave every SRAM the same lead (13 to 23 ps at FF) and
left the register tree as it was.

The SRAM tree arrives about 175 ps after its root buffer at SS, and the
register tree, with lane insertion of zero, only some 140 ps later, so the
lead at FF stays under 60 ps unless the register tree waits. With five
delay buffers at its root, the leads reached 61 to 67 ps at FF for five
SRAMs. A single BUFx2 delay buffer moved a pin by about 30 ps at FF, which
overshot the 8 ps tolerance of that run and left the other seven at 28 to
33 ps. The tolerance is now 20 ps, so leads of 60 to 80 ps are kept.

Buffer cells
------------

With the tree builder's own choice of cells, the trunk to the far lanes
ran through BUFx4 stages with 70 ps slews, and clk_core took 447 to 462 ps.
A buffer list of the larger LVT cells (BUFx8, BUFx12f, BUFx16f, BUFx24)
took it to 288 to 320 ps.

Figures
=======

================================  =========  =========  =========  =========
item                              first      LVT list   SRAM tree  root delay
================================  =========  =========  =========  =========
clk_core flops, mean at SS (ps)   452.6      306.4      320.0      398.2
clk_core flops, spread at SS      68.4       59.5       18.6       18.6
lane pins at SS (ps)              447-499    289-335    302-322    380-401
clk_evt mean at SS (ps)           424.6      279.4      284.2      376.1
clk_fab mean at SS (ps)           257.5      234.0      234.6      234.6
pclk mean at SS (ps)              303.5      215.4      213.3      213.3
SRAM lead at FF (ps)              -1 to 57   -15 to 47  13 to 23   28 to 67
SRAM lead at SS (ps)              -1 to 102  -22 to 64  36 to 44   27 to 121
hold cells after the tree         255        202        254        292
hold cell area (um2)              21.0       15.5       20.6       24.1
================================  =========  =========  =========  =========

clk_fab stays under the specification's 380 ps, since the descriptor
stages stand at the quarter points. The lane pins of the last run, at up
to 401 ps at SS, touch the 400 ps that the top may spend on clk_core; that
run delayed the register tree to make up for a lane model without
insertion, and the lane's own tree now takes that place.

Not checked: the skew between the lanes' flops and the top's (the lane
model had no tree), and the tree on routed parasitics, which the routing
records give.
