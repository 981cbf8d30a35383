======================
Continuous integration
======================

``make ci`` judges every landing from an empty build folder. It runs
sign-off on the sources of both levels, lays out the lane, makes the lane's
views, lays out the top on those views, and then checks each level's
layout: the floorplan and scan check, the layout check (macros, supplies,
routing once routed, and the flow's slack against signoff/pending), the
early sign-off run on the latest DEF, and the equivalence of the latest
netlist with the RTL. Each level's flow goes as
far as it reaches (``CI_STAGE_pic_lane`` and ``CI_STAGE_pic_top`` in the
Makefile): in the first run both stopped at the clock tree, in the second
the lane reached its GDS and the top detailed routing, and from the third
on both reach GDS.

First full run
==============

The run took the repository at 4ce5666 from an empty build folder, through
``.ci/run`` with an empty HOME. Flows ran with 8 threads, the top's sign-off
run with 8 jobs, the lane's with 3 and each early run with 4, at most five
parts at once. Other layouts were running on the machine at the same time
(load average 25 to 30 on 15 cores), so the times are upper bounds.

====================  ======  ========  =================================================
part                  result  time (s)  figures
====================  ======  ========  =================================================
signoff-pic_top       PASS    830       lock, design, bench, coverage, mutants; PARTIAL
signoff-pic_lane      PASS    107       lock, design, bench; PARTIAL
flow-pic_lane         PASS    314       cts: setup -191.8 ps, hold -250.3 ps
views                 PASS    6         from the lane's clock tree database
flow-pic_top          PASS    195       cts: setup -553.5 ps, hold -282.1 ps
floorplan-pic_lane    FAIL    0         utilization 95.8% against 62%
floorplan-pic_top     FAIL    1         3 of 26 clock gates not traced to scan_en
layout-pic_lane       PASS    0         4 macros, 68,348 supply pins, slack pending
layout-pic_top        PASS    0         20 macros, 65,728 supply pins, slack pending
early-pic_lane        PASS    164       on cts.def; PARTIAL
early-pic_top         FAIL    137       2 of 20 exceptions match no path
equiv-pic_lane        PASS    24        equivalent
equiv-pic_top         PASS    7         equivalent
====================  ======  ========  =================================================

The whole run took 830 s, 10 parts passed and 3 failed, and ``.ci/run``
exited 2. The top's sign-off run sets the length: its mutants took 827 s of
it, after a bench whose runs took 44 s together (the sign-off command warns
above 40 s). The flows and the checks of both levels finished within 10
minutes beside it.

The three failures are in the design's files, and CI is right to stop on
them:

* The lane's committed outline (64.80 x 184.14 um) was sized at L = 2, and
  the lane at L = 4 fills 95.8% of its rows at the floorplan. The Lane
  floorplan record derives an outline of about 70.42 x 206.82 um for L = 4.
* At the top, the check traced the scan enable to the test pins of only
  23 of the 26 clock gates::

    FAIL clock_gate_test_enable: 23 of 26 clock gates on scan_en
      {u_apb.g_data\[6\].u_gate.u_icg} {u_apb.g_data\[7\].u_gate.u_icg}
      {u_index.g_leaf\[4\].u_slice_gate.u_icg}

* The top's shift constraints bound paths from shift_core to shift_evt and
  shift_pclk that the stitched chains no longer have::

    fail paths: 2 of 20 exceptions match no path in any mode:
      set_max_delay at constraints/pic_top.shift.sdc:103,
      set_false_path at constraints/pic_top.shift.sdc:104

Both levels have negative slack at the clock tree. The layout check lets it
pass because signoff/pending lists the slack of both levels, and prints it.

Later runs
==========

The second run took aaab7ab, with the lane at L = 4 in its new outline and
clock tree, the lane flow to its GDS and the top flow through detailed
routing, on a machine at load average about 35. The third took 745f780, with
both flows to GDS (the top's merge now takes the lane's GDS), at load
average 3 to 16.

====================  =========  =========  =========  ===================================================
part                  first      second     third      figures of the third run
====================  =========  =========  =========  ===================================================
signoff-pic_top       PASS 830   PASS 1167  PASS 620   bench 61 s, coverage 94 s, mutants 616 s
signoff-pic_lane      PASS 107   PASS 70    PASS 79
flow-pic_lane         PASS 314   PASS 489   PASS 258   final: setup -18.8 ps, hold +9.7 ps
views                 PASS 6     PASS 11    PASS 7     from the finished lane
flow-pic_top          PASS 195   PASS 408   PASS 190   final: setup -216.0 ps, hold -5.6 ps
floorplan-pic_lane    FAIL 0     PASS 1     PASS 1
floorplan-pic_top     FAIL 1     FAIL 1     PASS 2
layout-pic_lane       PASS 0     PASS 1     PASS 1     35,816 nets routed, 0 router DRC, slack pending
layout-pic_top        PASS 0     PASS 1     PASS 2     30,429 nets routed, 0 router DRC, slack pending
early-pic_lane        PASS 164   PASS 322   PASS 106   on final.def
early-pic_top         FAIL 137   PASS 136   PASS 84    on final.def
equiv-pic_lane        PASS 24    PASS 36    PASS 20    final.v, equivalent
equiv-pic_top         PASS 7     PASS 8     PASS 5     final.v, equivalent
whole run (s)         830        1168       620
====================  =========  =========  =========  ===================================================

Times are in seconds. The third run passed all 13 parts, and ``.ci/run``
exited 0 after 620 s. The top's mutants still set its length, and the
layouts and their checks ended within 8 minutes beside them.

The second run failed only in the top's floorplan check, which follows the
scan enable through at most 16 repeaters: repair had left the test enables
of eleven clock gates 20 buffers from the port (``u_apb.g_data[0].u_gate.u_icg``:
net52 back to scan_en through rebuffer52, rebuffer10883 and 18 more). Its
top, routed but not finished, had two router DRC violations, metal spacing
on M4 at the pins of the summary SRAMs::

    violation type: Metal Spacing
        srcs: net:_06075_ inst:u_index.g_summary\[0\].u_summary.u_ram
        bbox = (224.4330, 65.1840) - (224.4570, 65.2320) on Layer M4

signoff/pending listed them under the top's routing. The third run's top has
none.

Between the runs, one run at 976e8d2 took the lane only to its clock tree,
where the layout check found 12 supply pins of the new SRAM clock cells
(``sram_clock_stage_0/VDD`` and others) on no supply net. The flow connects
them at routing, and the finished lane has none left.

Layouts of the runs
===================

==========  =======  =====  ========  ==========  =========  ======  ==========
run         RTL      stage  WNS (ps)  TNS (ps)    hold (ps)  cells   area (um2)
==========  =======  =====  ========  ==========  =========  ======  ==========
ci-1-lane   4ce5666  cts    -191.8    -35,600.1   -250.3     32,783  4,795
ci-1-top    4ce5666  cts    -553.5    -325,917.1  -282.1     24,760  3,247
ci-2-lane   aaab7ab  final  -18.8     -129.6      +9.7       35,077  4,958
ci-2-top    aaab7ab  route  -561.2    -303,364.8  -500.3     27,676  3,676
ci-3-lane   745f780  final  -18.8     -129.6      +9.7       35,077  4,958
ci-3-top    745f780  final  -216.0    -4,377.7    -5.6       25,324  3,169
==========  =======  =====  ========  ==========  =========  ======  ==========

Cells and areas are those of the standard cells, without taps, fill and
macros. The global router's final overflow was 82 gcell edges in the lane
(22.9% of the die above what detailed routing can fill), and 264 at the top
of the second run and 4 at the third.
The timing is the flow's own report at SS and FF with the placement estimate
of the wires.

Equivalence
===========

In the first run each level's latest netlist, written from the clock tree
database with its scan chains stitched, was proved equal to the RTL: for the lane against the
lane's RTL with the four SRAMs compared at their pins, for the top against
the top's RTL with the eight lanes and twelve SRAMs compared at their pins.
The settings are those of the Equivalence section of the tools' README
(mode replace, every clock of the design file, control rule off at the top,
scan_en held at 0, scan_out left out).

=========  ========  =====================  ========  ===============  ===========
level      netlist   clocks                 time (s)  peak memory      verdict
=========  ========  =====================  ========  ===============  ===========
pic_lane   4_cts     clk_core               21        0.9 GB           equivalent
pic_top    4_cts     clk_core, clk_evt,     5         0.4 GB           equivalent
                     clk_fab, pclk,
                     scan_clk
pic_lane   final     clk_core               33        0.9 GB           equivalent
pic_top    5_route   as above               6         0.5 GB           equivalent
pic_lane   final     clk_core               18        0.9 GB           equivalent
pic_top    final     as above               2         0.4 GB           equivalent
=========  ========  =====================  ========  ===============  ===========

The middle rows are the second run's, on the lane's final netlist and on the
top's netlist after detailed routing, and the last two the third run's, on
both final netlists.

The tap cells (1,387 in the lane, 8,084 at the top) are the only instances
that the check drops, as they have no function. With one AND2 cell of the
lane's netlist turned into an OR2, the same job ended ``NOT-EQUIVALENT
(exit 1)``, and the target failed. Before the layout, the lane's synthesized
netlist took 11 s to prove.

Checks seen to fail
===================

The layout check was run on a copy of the lane's clock tree DEF with one
SRAM moved onto another and the VDD pin of one tap cell disconnected, and
with a pending list without the lane's slack row::

    FAIL macros: 4 macros, 1 illegal {g_bank\[0\].u_bank.u_sram.u_ram overlaps g_bank\[1\].u_bank.u_sram.u_ram}
    FAIL supply: 68348 supply pins, 1 not on a wired supply net PHY_EDGE_ROW_0_Left_639/VDD
    FAIL slack: setup -191.8 ps, hold -250.3 ps
    0 passed, 3 failed

Given the same unrouted DEF as a routed stage, it failed on 33,522 unrouted
nets and on the missing router DRC report.

Trial runs before this one failed in the CI machinery itself, which the
following commits mended:

=========================================  =====================================================
fault                                      fix
=========================================  =====================================================
several parts of one level wrote the       each make run writes its own part file and moves it
flow's settings file at once, and all but  into place
one failed at once
the stock flow, started under make -j,     its steps run one at a time (``-j 1``) under any make
ran two floorplan steps together and lost  ``-j``
a file that one of them needed
=========================================  =====================================================

Not checked
===========

The slack that the layout check reads is the flow's estimate with the placement
model of the wires, not the extracted timing of a whole sign-off run, and
the early run has ideal clocks. ``make signoff`` has not been run: a whole
sign-off run of each level takes about 20 minutes and 36 GB, and was left to
a machine that runs nothing else.

Run of 11ee1f3
==============

A fresh clone at 11ee1f3, run through ``.ci/run`` with an empty HOME, passed
all 13 parts in 625 s, set by the top's mutants. Both levels were laid out to
GDS, proved equal to their RTL, and passed their early runs and floorplan
checks.

Run of 09f848f
==============

A fresh clone at 09f848f (run ci-4), run through ``.ci/run`` with an empty
HOME, passed all 13 parts in 555 s, set by the top's sign-off part with its
coverage and mutants. Both levels' final layouts came out byte for byte as
the ones that the whole runs lane-signoff-6 and top-signoff-3 judged, with
the flow's setup +5.3 ps and hold +10.2 ps in the lane and +15.2 ps and
+7.5 ps in the top, and no router violation.

=====================  =======  ========
part                   result   time (s)
=====================  =======  ========
flow-pic_lane          PASS     227
views                  PASS     5
flow-pic_top           PASS     244
signoff-pic_lane       PASS     57
signoff-pic_top        PASS     555
early-pic_lane         PASS     105
early-pic_top          PASS     78
equiv-pic_lane         PASS     12
equiv-pic_top          PASS     5
floorplan-pic_lane     PASS     0
floorplan-pic_top      PASS     2
layout-pic_lane        PASS     0
layout-pic_top         PASS     2
=====================  =======  ========

``make signoff`` itself ran once afterwards, outside continuous integration
(record Sign-off from make signoff).

Runs after the write-back change
================================

Each run took a fresh clone through ``.ci/run`` with ``env -i``, an empty
HOME and the machine's PATH.

ci-5, at e5213b5, passed 12 parts and failed ``layout-pic_top``::

  FAIL slack: setup -2.0 ps, hold -10.4 ps

The layout check reads the flow's own report of the final layout, which
then timed both corners in one session. Timed one corner a session
(1ec141b), the report reads the same figures: setup -2.0 ps at the slow
corner and hold -10.4 ps at the fast one, on the lookup outputs, whose
minimum budget the flow's constraints count from one reference flop.
Sign-off's slack check passes the same layout (+2.6 ps, +9.9 ps,
top-signoff-5), with its own extraction and port budgets from the mean
clock arrival. The miss is listed in ``signoff/pending`` under a row of its
own, which the layout check reads.

ci-6, at 27848a0, was stopped after the top's sign-off part ended with
``SIGNOFF ERROR``: sign-off takes a row ``LEVEL:CHECK`` only for one of its
own checks, and refused ``pic_top:flow_slack``. The row is now
``pic_top_flow_slack`` (d08ac1d).

ci-7, at d08ac1d, passed all 13 parts in 631 s. Both levels' final
layouts came out byte for byte as the ones that lane-signoff-7 and
top-signoff-5 judged. The top's sign-off part noted that the bench's runs
took 43 s together, over the 40 s that it advises, with the other parts
running beside it; the ``writeback_age`` run added about 6 s.

=====================  =======  ========
part                   result   time (s)
=====================  =======  ========
flow-pic_lane          PASS     271
views                  PASS     5
flow-pic_top           PASS     275
signoff-pic_lane       PASS     65
signoff-pic_top        PASS     624
early-pic_lane         PASS     118
early-pic_top          PASS     80
equiv-pic_lane         PASS     10
equiv-pic_top          PASS     4
floorplan-pic_lane     PASS     0
floorplan-pic_top      PASS     2
layout-pic_lane        PASS     0
layout-pic_top         PASS     2
=====================  =======  ========

ci-8, at b3db54b, after the top's lanes were given a clock trunk of their
own, passed all 13 parts in 570 s (9 min 31 s from a fresh clone with an
empty ``HOME``). Both levels' final layouts came out byte for byte as the
ones that lane-signoff-7 and top-signoff-7 judged. The layout check read
the top's own report at setup +11.9 ps and hold +6.6 ps, so the flow's
slack row is no longer listed, and the lane's at +5.0 ps and +9.7 ps; the
router left no violation at either level. The top's bench runs took 47 s
together, beside the other parts, and the sign-off log carries no note on
their time this once.

=====================  =======  ========
part                   result   time (s)
=====================  =======  ========
flow-pic_lane          PASS     210
views                  PASS     4
flow-pic_top           PASS     207
signoff-pic_lane       PASS     49
signoff-pic_top        PASS     570
early-pic_lane         PASS     85
early-pic_top          PASS     77
equiv-pic_lane         PASS     8
equiv-pic_top          PASS     5
floorplan-pic_lane     PASS     0
floorplan-pic_top      PASS     2
layout-pic_lane        PASS     0
layout-pic_top         PASS     2
=====================  =======  ========

ci-9, at e50612f, added the check of the timing views by corner to the
views part, which passed (1,014 lane tables, highest FF/SS ratio 0.765).
All 13 parts passed in 623 s (10 min 23 s from a fresh clone with an empty
``HOME``). Both levels' final DEFs came out byte for byte as the ones that
lane-signoff-7 and top-signoff-7 judged, with the top's own report at setup
+11.9 ps and hold +6.6 ps. The top's bench runs took 44 s together, and
sign-off noted that over 40 s its gate-level and mutant runs are slow.

=====================  =======  ========
part                   result   time (s)
=====================  =======  ========
flow-pic_lane          PASS     299
views                  PASS     4
flow-pic_top           PASS     235
signoff-pic_lane       PASS     70
signoff-pic_top        PASS     615
early-pic_lane         PASS     96
early-pic_top          PASS     84
equiv-pic_lane         PASS     8
equiv-pic_top          PASS     5
floorplan-pic_lane     PASS     0
floorplan-pic_top      PASS     2
layout-pic_lane        PASS     0
layout-pic_top         PASS     2
=====================  =======  ========

ci-10, at 06271c1, the landing of the views check, the probe of the lane's
survivors and make-signoff-3, passed all 13 parts in 603 s (10 min 3 s from
a fresh clone with an empty ``HOME``), with both final DEFs again byte for
byte as judged and the flows' own reports as in ci-9.

=====================  =======  ========
part                   result   time (s)
=====================  =======  ========
flow-pic_lane          PASS     250
views                  PASS     4
flow-pic_top           PASS     229
signoff-pic_lane       PASS     59
signoff-pic_top        PASS     602
early-pic_lane         PASS     94
early-pic_top          PASS     83
equiv-pic_lane         PASS     8
equiv-pic_top          PASS     5
floorplan-pic_lane     PASS     0
floorplan-pic_top      PASS     2
layout-pic_lane        PASS     0
layout-pic_top         PASS     2
=====================  =======  ========

ci-11, at d8d1e50, the first run on a new machine after the top's SRAM
lead was set again after routing, passed all 13 parts in 1,062 s (17 min
42 s from a fresh clone with an empty ``HOME``). Both final DEFs came out
byte for byte as the ones that lane-signoff-8 and top-signoff-9 judged.
The layout check read the top's own report at setup +24.7 ps and hold
+10.0 ps and the lane's at +5.0 ps and +9.7 ps, with no router violation
at either level. Every part took longer than in ci-10 on the same steps
(the lane's flow 485 s against 250 s), and the top's bench runs took 43 s
together, over the 40 s that sign-off advises for its gate-level and
mutant runs. The cause of the slower parts was not looked into.

=====================  =======  ========
part                   result   time (s)
=====================  =======  ========
flow-pic_lane          PASS     485
views                  PASS     7
flow-pic_top           PASS     412
signoff-pic_lane       PASS     104
signoff-pic_top        PASS     756
early-pic_lane         PASS     224
early-pic_top          PASS     158
equiv-pic_lane         PASS     19
equiv-pic_top          PASS     9
floorplan-pic_lane     PASS     0
floorplan-pic_top      PASS     4
layout-pic_lane        PASS     0
layout-pic_top         PASS     4
=====================  =======  ========

ci-12, at 1bd003e, the first run with a part for the top's views
(``views-pic_top``, which writes the top's LEF and its Liberty for each
corner and checks that they are ordered by corner), passed all 14 parts in
1,061 s from a fresh clone with an empty ``HOME``. Both final DEFs came out
byte for byte as the ones that lane-signoff-8 and top-signoff-9 judged. The
part was added after make-signoff-4, from a fresh clone, stopped at the
top's view check because nothing had written the top's views (record
Sign-off from make signoff). The parts took as long as in ci-11 (the lane's
flow 490 s against 485 s). The lane's flow stages took the same time in
make-signoff-4, where nothing ran beside them, as in ci-12 (clock tree 102
and 103 s, global route 89 and 82 s, detailed route 115 and 119 s), so the
parts that run beside them in CI do not slow them, and the slower runs
since ci-11 follow the machine. The machine of ci-10 was not measured in
the same way.

=====================  =======  ========
part                   result   time (s)
=====================  =======  ========
signoff-pic_lane       PASS     106
flow-pic_lane          PASS     490
views-pic_lane         PASS     7
signoff-pic_top        PASS     744
flow-pic_top           PASS     413
views-pic_top          PASS     14
floorplan-pic_lane     PASS     1
layout-pic_lane        PASS     1
early-pic_lane         PASS     189
equiv-pic_lane         PASS     15
floorplan-pic_top      PASS     4
layout-pic_top         PASS     4
early-pic_top          PASS     149
equiv-pic_top          PASS     9
=====================  =======  ========

ci-13, at 91d240c, ran after a comment in the top's clock repair script
changed, so that the top's clock tree stage and every stage after it ran
again. It passed all 14 parts in 1,132 s from a fresh clone with an empty
``HOME``, and both final DEFs again came out byte for byte as the ones that
lane-signoff-8 and top-signoff-9 judged.

=====================  =======  ========
part                   result   time (s)
=====================  =======  ========
signoff-pic_lane       PASS     116
flow-pic_lane          PASS     499
views-pic_lane         PASS     7
signoff-pic_top        PASS     750
flow-pic_top           PASS     429
views-pic_top          PASS     12
floorplan-pic_lane     PASS     1
layout-pic_lane        PASS     1
early-pic_lane         PASS     207
equiv-pic_lane         PASS     16
floorplan-pic_top      PASS     3
layout-pic_top         PASS     3
early-pic_top          PASS     197
equiv-pic_top          PASS     9
=====================  =======  ========

ci-14, at 36df19c, ran after the top's route stage learned to make SRAM
clock buffers stronger and the lane gained its own testbench, whose runs
the lane's sign-off part now takes. It passed all 14 parts in 1,048 s from
a fresh clone with an empty ``HOME``, and both final DEFs came out byte for
byte as the ones that lane-signoff-9 and top-signoff-10 judged (md5
0f2b4797 and 81acc600).

=====================  =======  ========
part                   result   time (s)
=====================  =======  ========
signoff-pic_lane       PASS     37
flow-pic_lane          PASS     485
views-pic_lane         PASS     7
flow-pic_top           PASS     393
views-pic_top          PASS     14
signoff-pic_top        PASS     762
floorplan-pic_lane     PASS     1
layout-pic_lane        PASS     0
early-pic_lane         PASS     201
equiv-pic_lane         PASS     17
floorplan-pic_top      PASS     6
layout-pic_top         PASS     4
early-pic_top          PASS     162
equiv-pic_top          PASS     9
=====================  =======  ========

ci-15, at the release commit e5885cf, ran on a new machine with 15 cores,
from a fresh clone with an empty ``HOME``, beside the hand-off steps of the
release run. It passed all 14 parts in 588 s, and both final DEFs came out
byte for byte as before (md5 0f2b4797 and 81acc600).

=====================  =======  ========
part                   result   time (s)
=====================  =======  ========
signoff-pic_lane       PASS     14
flow-pic_lane          PASS     238
views-pic_lane         PASS     4
flow-pic_top           PASS     201
views-pic_top          PASS     9
signoff-pic_top        PASS     588
floorplan-pic_lane     PASS     0
layout-pic_lane        PASS     0
early-pic_lane         PASS     87
equiv-pic_lane         PASS     8
floorplan-pic_top      PASS     3
layout-pic_top         PASS     2
early-pic_top          PASS     79
equiv-pic_top          PASS     3
=====================  =======  ========

ci-16, at 127d1c5, is the first run with the 1.3 GHz grade laid out beside
1.0: both grade levels to GDS with their views, and the floorplan and
layout checks of each. It ran from a fresh clone with an empty ``HOME``,
beside a whole sign-off run of the grade's top (eight jobs), and passed all
22 parts in 846 s. 1.0's final DEFs came out byte for byte as released
(md5 0f2b4797 and 81acc600), and the grade's as the working builds of that
commit (lane 1f988d60, top fdf010a1). The grade's top has changed since, so
its DEF in CI follows the later commits.

=======================  =======  ========
part                     result   time (s)
=======================  =======  ========
signoff-pic_lane         PASS     18
flow-pic_lane            PASS     459
views-pic_lane           PASS     5
signoff-pic_top          PASS     691
flow-pic_top             PASS     298
views-pic_top            PASS     10
flow-pic_lane_1300       PASS     448
views-pic_lane_1300      PASS     4
flow-pic_top_1300        PASS     330
views-pic_top_1300       PASS     10
floorplan-pic_lane       PASS     0
layout-pic_lane          PASS     0
early-pic_lane           PASS     113
equiv-pic_lane           PASS     13
floorplan-pic_top        PASS     3
layout-pic_top           PASS     2
early-pic_top            PASS     83
equiv-pic_top            PASS     4
floorplan-pic_lane_1300  PASS     0
layout-pic_lane_1300     PASS     0
floorplan-pic_top_1300   PASS     4
layout-pic_top_1300      PASS     3
=======================  =======  ========

ci-18, at 6d65ab0, is the first run with ECO 1: the ECO stage on both
grades' routed tops after their routing, the layout check of each ECO'd top
against ``tb/pending``, the equivalence of each ECO'd netlist with the
patched RTL, and the sign-off command's lock, design, bench, coverage and
mutants on the patched sources. It ran from a fresh clone with an empty
``HOME``, at the lowest priority beside the release run make-signoff-9 and
its whole sign-off runs, and took 3,182 s. 28 of 29 parts passed. The one
failure, signoff-pic_lane, was not the project's: its sign-off run was
ended after 11 s by a kill that this session aimed at the release run's
sign-off processes, whose pattern also matched CI's. The same part, run
again alone in the same clone, passed (design and bench). Every DEF came
out as released or as the ECO stage's working builds (1.0 0f2b4797 and
81acc600, the grade 1f988d60 and 96d20a9b, the ECO'd tops 4a294972 and
1eb1c918). Its time is not the CI's own: the release run shared the
machine, and CI's parts took 1.2 to 4 times ci-16's.

==========================  =======  ========
part                        result   time (s)
==========================  =======  ========
signoff-pic_lane            FAIL     11
flow-pic_lane               PASS     1898
views-pic_lane              PASS     11
signoff-pic_top             PASS     2473
flow-pic_top                PASS     823
views-pic_top               PASS     98
flow-pic_lane_1300          PASS     1875
views-pic_lane_1300         PASS     12
flow-pic_top_1300           PASS     1008
views-pic_top_1300          PASS     77
floorplan-pic_lane          PASS     0
layout-pic_lane             PASS     0
early-pic_lane              PASS     275
equiv-pic_lane              PASS     23
floorplan-pic_top           PASS     24
layout-pic_top              PASS     17
early-pic_top               PASS     448
equiv-pic_top               PASS     29
floorplan-pic_lane_1300     PASS     1
layout-pic_lane_1300        PASS     1
floorplan-pic_top_1300      PASS     21
layout-pic_top_1300         PASS     17
eco-pic_top_eco1            PASS     257
layout-pic_top_eco1         PASS     10
equiv-pic_top_eco1          PASS     22
eco-pic_top_1300_eco1       PASS     231
layout-pic_top_1300_eco1    PASS     13
equiv-pic_top_1300_eco1     PASS     35
signoff-pic_top_eco1        PASS     2450
==========================  =======  ========

ci-19, at c5a434d, is the first run with ECO 1's parts on a quiet machine:
a fresh clone with an empty ``HOME`` and nothing else running on the
15-core machine. It passed all 29 parts in 872 s (14.5 minutes), against
ci-18's 3,182 s beside the release run. Every final DEF came out as
released or as the ECO stage builds them (1.0 0f2b4797 and 81acc600, the
grade 1f988d60 and 96d20a9b, the ECO'd tops 4a294972 and 1eb1c918). The
landing at ff212b1 (release 1.2's records) passed CI in 956 s.

==========================  =======  ========
part                        result   time (s)
==========================  =======  ========
signoff-pic_lane            PASS     22
flow-pic_lane               PASS     503
views-pic_lane              PASS     6
signoff-pic_top             PASS     734
flow-pic_top                PASS     250
views-pic_top               PASS     10
flow-pic_lane_1300          PASS     494
views-pic_lane_1300         PASS     8
flow-pic_top_1300           PASS     286
views-pic_top_1300          PASS     11
floorplan-pic_lane          PASS     1
layout-pic_lane             PASS     0
early-pic_lane              PASS     115
equiv-pic_lane              PASS     10
floorplan-pic_top           PASS     3
layout-pic_top              PASS     2
early-pic_top               PASS     109
equiv-pic_top               PASS     4
floorplan-pic_lane_1300     PASS     2
layout-pic_lane_1300        PASS     1
floorplan-pic_top_1300      PASS     3
layout-pic_top_1300         PASS     2
eco-pic_top_eco1            PASS     66
layout-pic_top_eco1         PASS     3
equiv-pic_top_eco1          PASS     6
eco-pic_top_1300_eco1       PASS     75
layout-pic_top_1300_eco1    PASS     2
equiv-pic_top_1300_eco1     PASS     6
signoff-pic_top_eco1        PASS     719
==========================  =======  ========

ci-20, at 681968f (records and documents since ci-19), ran the same way on
a quiet machine and passed all 29 parts in 788 s, with the same final DEFs.
