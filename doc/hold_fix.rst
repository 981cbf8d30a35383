===============
Hold-fix report
===============

Sheffield-PIC is built as one top (``pic_top``) and eight copies of one
hardened lane (``pic_lane``). The specification (section Hold) limits the
hold buffers of each level to 6% of that level's standard-cell area. This
report gives the hold buffers of the final layouts of both levels and of the
block as a whole, by cause, against that limit.

Repair and corners
==================

Timing repair names every hold buffer that it inserts ``holdN``, and the
names survive to the final layout. At both levels the flow repairs hold
with the slow and the fast corner loaded together (``CORNERS = WC BC`` in
each level's flow settings, with the SS and FF cell libraries), so every
buffer was inserted against the worse of SS and FF. TT is never seen by the
repair and is checked by sign-off alone. Hold is repaired in three steps:

=========================  ============================  ===========
step                       script                        margin (ps)
=========================  ============================  ===========
after the clock tree       the level's ``clock_repair``  10
after global routing       the stock flow                10
after detailed routing     the level's ``route_repair``  5
=========================  ============================  ===========

Only functional constraints are used in repair. Hold in shift mode rests on
sign-off's slack check of both modes.

Causes
======

``tests/hold_report.tcl`` takes every ``holdN`` cell of a level's final
layout and traces the start points that reach its input and the end points
that its output reaches. The buffer is charged to the first cause that
applies, in the order of the target checks (section Hold-fix report): ports,
macro pins, clock crossing, scan shift, other. Macro pins are the SRAMs'
pins at both levels and the lanes' pins at the top. A macro pin among the
end points is taken before one among the start points, so that a buffer in
front of an SRAM input is told apart from one on the SRAM's read data.

Every start and end point must be a port, a macro pin, or a pin of a
register or clock gate. The timer gives an undriven buffer input or an
unloaded buffer output as a start or end point of its own, so a chain of
buffers cut anywhere would otherwise be charged to another cause in
silence. Such a buffer fails the check.

Each level is read once at each repair corner, with that corner's
libraries and the flow's own extraction of the final layout at that corner.
The worst hold slack of the paths through each buffer is read at both
corners, and the buffer is counted under the corner where it is smaller.
That corner is the one that the buffer still serves. The causes must agree
at both corners, each cause must add up to the level's total, and that
total must equal the ``holdN`` components counted in the level's DEF, or no
table is written. The block's figures count the lane once for each lane
instance in the top's DEF.

Table
=====

The table and the breakdown below it are written by ``make
hold-fix-report``, which also writes the same figures as
``doc/hold_fix.csv``. Run hold-fix-3 wrote them from the layouts of
lane-signoff-9 and top-signoff-10 (record Hold-fix report and north pin
order). The first line of the CSV file names the generator and
the two layouts by the start of their MD5 sums. Shares are of the level's
own standard-cell area, taps, fillers, decaps and macros left out, and the
worst slack is that of the paths through the cause's buffers on the flow's
extraction.

.. hold-fix table begin, written by make hold-fix-report

Layouts: pic_lane final.def md5 0f2b4797, pic_top final.def md5 81acc600. The
block counts 8 lane copies and the top, with 46,484.8 um2 of standard cells
(lane 5,381.2 um2, top 3,435.3 um2).

=====  ==============  =======  ========  =====  =============  =============  =========================
level  cause           buffers  area um2  share  tighter at SS  tighter at FF  worst slack, SS / FF (ps)
=====  ==============  =======  ========  =====  =============  =============  =========================
lane   ports           107      9.2       0.17%  0              107            93.1 / 39.2
lane   macro pins      1,728    135.2     2.51%  0              1,728          127.4 / 34.6
lane   clock crossing  0        0.0       0.00%  0              0
lane   scan shift      144      9.8       0.18%  0              144            51.7 / 21.3
lane   other           1        0.1       0.00%  0              1              103.5 / 45.6
lane   all             1,980    154.3     2.87%  0              1,980          51.7 / 21.3
top    ports           112      10.4      0.30%  0              112            122.4 / 50.0
top    macro pins      591      46.8      1.36%  0              591            96.6 / 22.6
top    clock crossing  329      27.7      0.81%  0              329            149.8 / 66.1
top    scan shift      281      23.2      0.68%  0              281            58.2 / 22.1
top    other           46       3.9       0.11%  0              46             108.6 / 50.6
top    all             1,359    111.9     3.26%  0              1,359          58.2 / 22.1
block  ports           968      83.6      0.18%  0              968            93.1 / 39.2
block  macro pins      14,415   1,128.7   2.43%  0              14,415         96.6 / 22.6
block  clock crossing  329      27.7      0.06%  0              329            149.8 / 66.1
block  scan shift      1,433    101.9     0.22%  0              1,433          51.7 / 21.3
block  other           54       4.5       0.01%  0              54             103.5 / 45.6
block  all             17,199   1,346.3   2.90%  0              17,199         51.7 / 21.3
=====  ==============  =======  ========  =====  =============  =============  =========================

=====  ==============  ========================  =======  ========
level  cause           part                      buffers  area um2
=====  ==============  ========================  =======  ========
lane   ports           input                     107      9.2
lane   macro pins      fakeram_256x128 inputs    1,728    135.2
lane   scan shift      clk_core                  144      9.8
lane   other           clk_core                  1        0.1
top    ports           input                     112      10.4
top    macro pins      fakeram7_256x256 inputs   2        0.1
top    macro pins      fakeram7_256x256 outputs  435      34.2
top    macro pins      fakeram_256x64 inputs     4        0.3
top    macro pins      fakeram_256x64 outputs    115      9.3
top    macro pins      pic_lane outputs          35       2.8
top    clock crossing  clk_core and clk_evt      329      27.7
top    scan shift      clk_core                  199      17.1
top    scan shift      clk_evt                   26       1.9
top    scan shift      clk_fab                   23       1.7
top    scan shift      pclk                      33       2.5
top    other           clk_core                  46       3.9
=====  ==============  ========================  =======  ========

.. hold-fix table end

In hold-fix-3 both levels and the block are under the 6% limit, and every
buffer at both levels is tighter at FF than at SS.

What the buffers fix
====================

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - cause
     - lane
     - top
   * - ports
     - Inputs whose minimum input delay is 0 ps, driven by a top register
       (``slice_*``, ``table_req_*``, ``rst_n``, ``scan_in``), and the
       lookup index inputs at 25 ps. The budget counts from the lane's mean
       clock arrival, so flops clocked after the mean need the delay.
     - The event inputs (``evt_data``), the scan inputs and ``cpl_ready``,
       all with a minimum input delay of 0 ps.
   * - macro pins
     - The SRAM write data and address inputs. The lane's SRAM clocks lag
       the flops that drive them (design review, R12), so every input needs
       delay to meet the SRAM's input hold.
     - Mostly read data of the leaf and summary SRAMs, which the SRAMs'
       lead launches early, and outputs of the lanes into top registers. A
       few buffers stand in front of SRAM inputs.
   * - clock crossing
     - None. The lane has one functional clock.
     - Paths between clk_core and clk_evt, whose rising edges coincide at
       a 2:1 ratio. Most end on the sequencer's event registers, which read
       the clk_evt event FIFO, and the rest on the event interface's
       completion entries.
   * - scan shift
     - Scan inputs (``SI``) of the bank and pipeline flops, where a flop is
       clocked later than the flop of the link before it.
     - Scan inputs on every tree's chains (clk_core, clk_evt, clk_fab and
       pclk), each chain on one tree.
   * - other
     - One register input of a rewrite pipeline.
     - clk_core register inputs of the sequencer and index, many of them
       registers that feed back on themselves (state, counters and the walk
       mask).

Design review
=============

The report shows three cases of the design review closed as far as hold
buffers go. Figures are those of hold-fix-3.

R8, cross-tree shift hold
   No hold buffer of the top is charged to a crossing between pclk and
   clk_core, and its scan shift buffers are 281 (23.2 um2, 0.68% of the
   top), against the 200 to 310 um2 that the review foresaw for the 270
   shift bits alone. The whole top carries 111.9 um2 (3.26%). Shift-mode
   hold itself is judged by sign-off, which met hold in both modes at every
   corner (top-signoff-10).

R12, SRAM inputs at FF
   In the lane, 1,728 buffers (135.2 um2, 2.51% of the lane) serve the SRAM
   inputs, every one of them tighter at FF, with at least 34.6 ps of hold
   slack there. At the top only 6 buffers (0.4 um2) stand in front of SRAM
   inputs, and 550 (43.5 um2) on SRAM read data, all tighter at FF. The
   SRAMs' clocks lead their flops by 76.2 ps or more at FF
   (top-targets-10), and that lead launches the read data early. In
   hold-fix-2, on the layout of top-signoff-9 with leads from 60.3 ps, the
   read data took 55 buffers (4.1 um2).

2:1 clock crossings
   The clk_core and clk_evt paths take 329 buffers (27.7 um2, 0.81% of the
   top), all tighter at FF, with at least 66.1 ps of hold slack there. The
   design review has no row of its own for them. The specification
   (section Clocks) meets their hold by balancing the two trees, and the
   buffers are what repair added on top of that balance.

Regenerating
============

With the report's make include in the Makefile:

.. code-block:: sh

   make hold-fix-report THREADS=4
   make hold-fix-faults THREADS=4

The same targets run alone as ``make -f tests/hold_fix.mk``. The report
reads ``build/LEVEL/out/final.def`` and the flow's extraction
``build/LEVEL/reports/final_timing_WC.spef`` and ``_BC.spef`` of both
levels, so it follows whichever layouts are there. It writes each level's
reports at each corner, with one line for every buffer, under
``build/holdfix/report``, then ``doc/hold_fix.csv`` and the table above.
The repair corners come from the levels' flow settings, and the target
fails if the two levels differ in them. A level's check that fails stops
the target before the table is written.

``hold-fix-faults`` runs two bad inputs and succeeds only if both fail: a
copy of the top whose first chain of two hold buffers is cut between them,
and the reports with one cause row of the top raised by a buffer, so that
the table does not add up.

Limits of the report
====================

* Causes follow the netlist under functional constraints, not the timing
  exceptions, as the target checks describe.
* The slacks are the flow's extraction, not sign-off's, and the corner
  under which a buffer is counted is the one that binds on the final
  layout, not necessarily the one that was worse when it was inserted.
* Cells that the repair only resized are not counted.
* In hold-fix-3 the worst slack through the buffers of every cause lies
  11 ps or more above the repair's margins at FF, so some buffers are no
  longer needed at their full delay. The report does not say which.
