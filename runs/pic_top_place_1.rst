==========================================
pic_top: first placement, from -128 ps met
==========================================

The top was taken through synthesis, floorplan, grid and placement with the
root Makefile (``make place LEVEL=pic_top``), on the top RTL of commit
9ef68fc. The lanes were black boxes described by their views, written from
the lane's first placed database (``lane_lef.tcl`` and ``lane_lib.tcl``, one
session a corner). The lane's abstract is 64.80 x 183.06 um, so the die came
out at 604.584 x 302.400 um. The top's own constraints did not exist yet. The
run used a stand-in with the specification's clocks, 25 ps setup and 10 ps
hold uncertainty, 5% early and late derates, every port budget, BUFx4 drivers
and 10 fF loads, scan_mode and scan_en held at 0, and clk_fab and pclk
asynchronous to clk_core and clk_evt. Timing below is at SS with estimated
wires and ideal clocks, read from ``3_place.odb`` in a session with the SS
libraries alone. No scan flops were swapped or stitched.

First run
=========

clk_core missed by 128 ps at 226 endpoints. The worst paths ran from the
field register of the leaf store to the slice registers of leaf SRAM 0:

::

  u_index.field[2]$_DFF_P_/QN      55.1
  ... 13 buffers, fanout up to 30, slew up to 142 ps ...
  rebuffer7512/Y (BUFx3)          818.4
  u_index.g_leaf[0].slice[25]/D   908.5   required 780.3   slack -128.2

The 3-bit field register is decoded once and selects the 32-bit field of all
eight leaf SRAMs, so its decode fans out to 256 multiplexers spread over
560 um. The
stock flow repairs only slew and capacitance before the clock tree, and left
that net as a chain of small buffers. A repair in a separate session ahead of
the fix took the miss to 109 ps. The worst path was then lane 7's
table_rsp_valid into the sequencer's state register, which began 100 um south
of the lanes' pins, at the bottom of the centre gap where its fence had
confined it.

Fix
===

Two changes, both needed:

* The sequencer's fence now spans the centre gap from the south edge up to
  the lanes, 10 um clear of the SRAM pins on either side, so the placer puts
  the sequencer between the south pins and the lanes' table and done pins.
* ``place_repair.tcl`` runs setup repair and legalisation once the cells are
  legal (after detailed placement), since the placed timing is judged before
  the tree.

===========================================  =========  ==========  =========
run                                          WNS (ps)   TNS (ps)    failing
===========================================  =========  ==========  =========
fence at the south edge, no repair           -128.2     -11,389     226
fence at the south edge, repaired            -109.1     -3,533      111
fence over the gap's height, no repair       -118.5     -13,834     251
fence over the gap's height, repaired        +59.0      0           0
===========================================  =========  ==========  =========

Result
======

=========  =========  ============================================================
clock      WNS (ps)   worst path
=========  =========  ============================================================
clk_core   +59.0      u_index.summary_data[4] to u_sequencer.mask_count[3]
clk_evt    +458.2     u_sequencer.completion_toggle to u_event_if.completion_write_pointer[2]
clk_fab    +89.8      u_desc_east.desc_out[497] to the port desc_out[497]
pclk       -329.1     penable to the port prdata[15]
=========  =========  ============================================================

The worst clk_core path is logic: the count of set mask bits, through seven
full adders (485 ps of its 726 ps), with the summary data register 26 um
from the adders in the centre gap. The pclk miss is in the RTL and the budgets.
prdata is a combinational function of paddr and penable, and with 5 ns in and
5 ns out of a 10 ns pclk such a path has no time at all. It needs a register
on prdata (loaded in the APB setup cycle) or an exception with a reason.

Figures of the placed top:

==========================================  =======================
item                                        value
==========================================  =======================
cells after synthesis                       11,515 (1,683 um2)
cells after placement and repair            19,237 (2,354 um2)
use of the band's rows                      5.9%
hold at placement, both corners             -5.4 ps (no clock tree)
global route, M2 to M7 (trial)              102 gcell edges over by
                                            one track, 0.1% of the die
run time, synthesis to placement            about 1 minute
peak memory                                 0.86 GB (global placement)
==========================================  =======================

The trial global route put 19% of M6 in use and 24% of M4. Its tightest
spot, at 107% of capacity, is at x = 284 um, y = 63 um, beside the pins of
leaf SRAM 3 in the centre gap, where two SRAMs' pins and the sequencer meet.

Not run or not checked: the clock tree, routing, scan insertion (the chain
script handles the lane's four chains only), the top's own constraints, the
floorplan check (its rules are the lane's), the grid and IR checks of
sign-off. The grid's supply nets passed check_power_grid. pdngen left one M5
strap without vias to leaf SRAM 1's supply bars, since it runs over the
SRAM's west edge, where the bars stop.
