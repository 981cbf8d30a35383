===========
Release 1.0
===========

Release 1.0 is commit e5885cf. Its release run, make-signoff-7, cloned the
repository at that commit into a fresh folder with an empty build folder and
ran, one after the other:

#. ``make signoff``: both levels from synthesis to GDS with their views, a
   whole sign-off run of each level, and every target check of each level;
#. ``make handoff LEVEL=pic_lane`` and ``make handoff LEVEL=pic_top``, side
   by side;
#. ``make handoff-readback LEVEL=pic_lane THREADS=4`` and the same for
   ``pic_top``, side by side;
#. ``make integration-figures THREADS=4`` (run integration-3).

Every command ran with the committed settings (eight threads for the
flow), and no other command ran in the clone between them. The script
that ran them and the logs of each step stayed outside the repository.

Steps and times
===============

All times are UTC on 2026-12-24, on a 15-core machine with 47 GB.

========================  ========  ========  ========  ======  ===========================================
step                      start     end       time (s)  exit    result
========================  ========  ========  ========  ======  ===========================================
clone at e5885cf          00:58:13                              build folder empty
make signoff              00:58:13  01:39:06  2,453     0       see below
  lane to GDS and views             01:01:50                    final.gds at 01:01:42
  top to GDS and views              01:04:56                    final.gds at 01:04:43
  lane's whole run                  01:12:22                    ``SIGNOFF PASS``, 28 passed
  top's whole run                   01:35:10                    ``SIGNOFF OPEN``, 28 passed, open: ir
  target checks                     01:39:06                    every check PASS at both levels
handoff, lane             01:39:06  01:41:00  114       0       13 files and manifest, judged PASS
handoff, top              01:39:06  01:40:19  73        0       14 files and manifest, judged OPEN
handoff-readback, lane    01:41:00  01:41:59  59        0       6 of 6 sessions pass
handoff-readback, top     01:41:00  01:41:47  47        0       6 of 6 sessions pass
integration-figures       01:41:59  01:43:14  75        2       12 sessions pass; supplies table stale
========================  ========  ========  ========  ======  ===========================================

The lines under ``make signoff`` give the time at which each part's last
file was written. The flow took three minutes a level on this machine, where
make-signoff-5 took 90 minutes for the whole command; the tools and their
versions are those listed in ``tools/README.rst``, and both DEFs came out byte for
byte as before.

Verdicts
========

::

  SIGNOFF PASS pic_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN pic_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Both runs were sign-off 1.6d. The lock check had nothing to compare in the
clone and gave N/A, and the record checks passed (17 of 17 and 20 of 20),
so both levels' figures lie within their bounds of ``runs/signoff.csv``.
The top's one open item is its IR row, a ``tool:`` row of
``signoff/pending``, which the release run tried again with the lanes at
their own run's 52.4 mW::

  fail drop/VDD: 4.1021 % (at most 1), 28.7 mV at u_lane0 (44.172, 217.08)
  fail drop/VSS: 4.8901 % (at most 1), 34.2 mV at u_lane1 (124.38, 217.08)

Its current file (``ir/VDD.current.csv``) was read again: of the 1,659 M5
to M6 cut edges over lane 0, 104 carry 72.44 of the 75.26 mA that cross
them, at the 13 x positions of the lane's M5 pin straps (11.74 to
76.54 um) and at heights of 210.39 to 221.45 um, within 7 um of the lane's
mid-height, as in top-ir-6. The row stays open for that reason, and
``ir-spread`` stands in with 0.75% on VDD and 0.90% on VSS against the
top's 1.0% share.

Figures
=======

=======================================  ===================  =====================
figure                                   pic_lane             pic_top
=======================================  ===================  =====================
setup slack, SS                          +7.1 ps              +19.0 ps
hold slack, worst corner and mode        +9.7 ps (FF)         +9.6 ps (FF)
placed cells, cell area                  37,915, 5,381.2 um2  26,288, 3,435.3 um2
mutants, control mutants                 26 of 30, 18 of 20   27 of 30, 19 of 20
power at TT, workload                    52.4 mW              544.7 mW, block
static IR drop, sign-off                 0.77%                4.89% (open, tool)
DRC markers, router violations           0, 0                 0, 0
=======================================  ===================  =====================

The target checks of ``make signoff`` gave the figures of top-targets-10:
SRAM leads at FF of 76.2 to 83.3 ps and at SS of 137.3 to 168.6 ps, lane
clock pins at 343.0 to 345.4 ps at SS, clk_core insertion 600.5 ps and skew
28.9 ps, hold buffers 2.87% of the lane's cell area and 3.26% of the top's,
flat setup +8.0 ps at SS and flat hold +9.6 ps at FF, flat skew lane to top
55.2 ps and clk_core to clk_evt 45.9 ps, and ``ir-spread`` 0.75% and
0.90%. The scan shift, view order, SLVT share and four-state reset checks
passed at both levels.

Checksums
=========

=================  ================================================================
file               checksum
=================  ================================================================
pic_lane DEF       md5 0f2b47977bd549ba4084d9484eb78ab0
pic_top DEF        md5 81acc600c1f26f9b0452d66e901381ac
pic_lane GDS       sha256 d0dddb9bb51bd317e4a6a16886967ac8a3ef4bc34190e8d089ce63e2fc00ec3b
pic_top GDS        sha256 91a6352adf55717478ac1d2864656e5146e5baa73672f37016995a44f7ab92ef
=================  ================================================================

Both DEFs are those of lane-signoff-9 and top-signoff-10, of ci-14 and of
make-signoff-6. The GDS files carry the time at which they were written, so
their checksums are this run's alone; each hand-off folder's ``MANIFEST``
gives the same GDS checksum as the judged run's report.

Hand-off folders
================

``build/handoff/pic_lane`` holds 13 files and ``build/handoff/pic_top`` 14,
each with its ``MANIFEST``:
GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, the standalone SDC
of each mode, the hold-fix report as CSV and text, the top's north pin
order. The ``MANIFEST`` gives each file's SHA-256 and names commit e5885cf with a clean tree,
sign-off 1.6d, the judged report and its verdict. Each read-back session
read its folder with no warning and a clean ``check_setup``, and every
endpoint and port came within 1 ps of the whole run:

=========  ======  ========================================  ========================================
level      mode    largest difference, setup (ps)            largest difference, hold (ps)
                   SS / TT / FF                              SS / TT / FF
=========  ======  ========================================  ========================================
pic_lane   func    -0.106 / -0.130 / -0.130                  -0.151 / +0.151 / -0.069
pic_lane   shift   +0.106 / +0.130 / -0.130                  -0.151 / +0.151 / -0.069
pic_top    func    +0.779 / +0.408 / +0.250                  -0.846 / +0.833 / +0.846
pic_top    shift   -0.779 / +0.408 / -0.250                  -0.846 / +0.833 / +0.846
=========  ======  ========================================  ========================================

These are the figures of handoff-3 and handoff-8 (record Hand-off folders
and their checks). The two hand-off commands ran side by side and both
wrote the shared copies of the clock-gate libraries; the read-back then
reads them, and passes only on copies equal to those the judged runs read.

Integration figures
===================

integration-3 timed both final netlists in twelve sessions, both modes at
SS, TT and FF, and all passed. It then compared its tables with the
integration notes at e5885cf and failed on one::

  FAIL the supplies table of .../doc/integration.rst is not the one in .../tables.rst

The notes' supplies table had been written from top-signoff-10, whose
power took the lane's 43.2 mW of lane-signoff-8: 672.5 mA for the block and
sign-off's 3.38% and 4.03%. The release run gives 778.2 mA and 4.10% and
4.89%. The notes now hold the new table, and the comparison alone, run
again on the release run's sessions and reports (integration-4), passed
with every table matching (record Integration notes' figures).

The lane's run at the release bars
==================================

After the release run, the lane's whole run was repeated in the same clone
with ``--release`` (run lane-release-1, ``-j 4``, 865 s), which fails on any
open item. It ended::

  SIGNOFF PASS pic_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the figures of the release run: 26 of 30 mutants and 18 of 20 control
mutants caught, setup +7.1 ps, hold +9.7 ps, 52.4 mW and 0.77% drop. At the
release bars the bench check judged 14 items and the gate-level check 22,
against 19 and 24 in the release run. The surviving mutants are 1, 18, 24
and 28, as in lane-bench-7 and the release run (two in the reservation
levels of ``g_reserve[1]`` and ``g_reserve[3]``, two in ``bank_idle``). The top was
not run at the release bars: its IR row is open, so it would fail.

What the runs leave out
=======================

* Sign-off's DRC draws windows of the die: the lane's runs checked 36 of
  its 168 windows and the top's 429 of its 2,145, each with no marker
  outside the rules that stock blocks break too. Other windows were not
  checked in these runs; further draws are in section DRC draws.
* The antenna check does not run, since the kit has no antenna rules, and
  LVS traces metal and vias to the cells' pins without extracting devices.
* The SRAMs are black boxes taken as their LEF pins in DRC and LVS.

DRC draws
=========

Each whole run's DRC checks a draw of windows, which ``--seed`` changes.
On the release layouts, sign-off's DRC alone (``--only drc --seed N -j 4``,
each with its own ``--out``) drew other windows:

==========  ==========  =================  ========  =====================
run         level       seed               time (s)  result
==========  ==========  =================  ========  =====================
drc-lane-1  pic_lane    1                  290       PASS, 36 of 168
drc-lane-2  pic_lane    2                  280       PASS, 36 of 168
drc-lane-3  pic_lane    3                  287       PASS, 36 of 168
drc-lane-4  pic_lane    4                  289       PASS, 36 of 168
drc-lane-5  pic_lane    5                  300       PASS, 36 of 168
drc-lane-6  pic_lane    6                  313       PASS, 36 of 168
drc-top-1   pic_top     1                  3,001     PASS, 429 of 2,145
drc-top-2   pic_top     2                  3,304     PASS, 429 of 2,145
drc-top-4   pic_top     4                  2,961     PASS, 429 of 2,145
==========  ==========  =================  ========  =====================

Every draw passed with no marker outside the rules that stock blocks
break too. The windows of different draws may overlap, and how many of
each level's windows the draws covered together (seven of the lane's,
with the whole run's, and four of the top's) was not counted. The top's
draws ran three side by side; seeds 3 and 5 were queued after them and
stopped before they started, to leave the session time for the records.

make-signoff-6, cut off
=======================

The first release run, make-signoff-6, ran the same steps at b9a72be in a
fresh clone on the machine before this one. ``make signoff`` ended with
exit 0 after 5,185 s: the lane's run gave ``SIGNOFF PASS`` with 28 checks
passed, and the top's ``SIGNOFF OPEN`` with 28 passed and the IR row alone
open, at 4.1021% on VDD and 4.8901% on VSS; both DEFs had the checksums
above, and every target check passed. The machine was shut down while the
hand-off steps ran, and its build folder, GDS checksums and hand-off
folders were lost with it. make-signoff-6 is therefore no release run; its
figures are the ones that make-signoff-7 repeated.
