===========
Release 1.2
===========

Release 1.2 adds ECO 1 (scrub events) on the released tops of 1.0 and of
the 1.3 GHz grade to release 1.1, and is commit c45c4bd. Its release run,
make-signoff-9, cloned the repository at c45c4bd into a fresh folder with
an empty build folder, built every released level and both ECO'd tops,
and then ran ``make signoff`` for 1.0, for ECO 1, for the grade and for
ECO 1 at the grade, one whole sign-off run at a time, with each level's
hand-off folder and its read-back beside the next run. Every command ran
with the committed settings (eight threads for the flow). The script and
the logs of each step stayed outside the repository. Commits after c45c4bd
are records and documents only.

The run did not go straight through. At 18:40 the machine's disk filled
(this session's older clones and build copies with the release run and a
CI run beside it), and every step from the first sign-off run on stopped
at once with no space left; the build folder, whose layouts were complete,
was kept, and the older clones were removed. The run was resumed in the
same clone at the same commit, first with ECO 1's sign-off runs ahead of
the released levels'. That order was wrong: sign-off's levels check on an
ECO'd top reads the released lane's own whole run, and its power and IR
count each lane at that run's power, so the first ECO run (below) failed
levels and record and read no lane current. It was stopped, and the run
was started again with each grade's released levels first. No file of the
clone was edited between the attempts.

All times are UTC on 2026-12-24, on a 15-core machine with 47 GB. The
first hour shared the machine with the CI run ci-18.

Builds
======

===========================  ========  ========  ========  ======  ==========================================
step                         start     end       time (s)  exit    result
===========================  ========  ========  ========  ======  ==========================================
clone at c45c4bd             18:18:37                              build folder empty
lanes, 1.0 and grade         18:18:37  18:25:04  387       0       side by side, with their views
tops, 1.0 and grade          18:25:04  18:31:09  365       0       side by side, with their views
ECO stage, both grades       18:31:09  18:32:29  80        0       side by side
===========================  ========  ========  ========  ======  ==========================================

Every released DEF is byte for byte release 1.1's, and the ECO'd tops'
those of the ECO stage's working runs (top-eco1-1, top-1300-eco1-1):

==============  ==============  ==============================================
layout          DEF md5         GDS sha256
==============  ==============  ==============================================
1.0 lane        0f2b4797        5f7a8f3d95cf...1343051f
1.0 top         81acc600        6671a575b7e2...bc8db4bc
grade lane      1f988d60        7d61fbfbbc2d...2d871cf0
grade top       96d20a9b        25c3912f8db4...e53c3811
1.0 ECO 1       4a294972        e5a8bca4dc17...0476803d
grade ECO 1     1eb1c918        e02274bfb07e...1939c793
==============  ==============  ==============================================

The GDS carries its writing time, so its checksum differs from every
earlier build's.

Sign-off
========

===========================  ========  ========  ========  ======  ==========================================
step                         start     end       time (s)  exit    result
===========================  ========  ========  ========  ======  ==========================================
make signoff (first try)     18:32:29  18:40:09  460       2       disk full: the lane's run ended in errors
                                                                   (sdc, exceptions, clocks, constrained);
                                                                   every later step failed at once
make signoff ECO=1 (out of   18:59:22  19:30:34  1,872     2       ``SIGNOFF FAIL``, 28 passed, failed:
order)                                                             levels (no run of the lane's own) and
                                                                   record (power 125.5 mW without the
                                                                   lanes); ir passed, with no lane current
make signoff GRADE=1300      19:30:48  19:48:41                    stopped, out of order as above
ECO=1 (out of order)
make signoff                 19:48:41  20:31:54  2,593     0       1.0: lane ``SIGNOFF PASS``, 28 passed;
                                                                   top ``SIGNOFF OPEN``, 28 passed, open: ir;
                                                                   every target check PASS
hand-off, 1.0                20:31:54  20:39:01  427       0       lane and top gathered; read-back 6 of 6
                                                                   sessions each
make signoff ECO=1           20:31:54  21:05:55  2,041     0       ``SIGNOFF OPEN``, 29 passed, open: ir;
                                                                   eco-views and every target check PASS
hold-fix report, ECO 1       21:05:55  21:06:05  10        0       ``doc/hold_fix_eco1.csv`` as committed
hand-off, ECO 1              21:06:05  21:09:07  182       0       17 files; read-back 6 of 6 sessions
make signoff GRADE=1300      21:06:05  21:49:09  2,584     0       grade: lane ``SIGNOFF PASS``, 28 passed;
                                                                   top ``SIGNOFF OPEN``, 28 passed, open: ir;
                                                                   every target check PASS
hand-off, grade              21:49:10  21:57:11  481       0       lane and top gathered; read-back 6 of 6
                                                                   sessions each
make signoff GRADE=1300      21:49:10  22:25:04  2,154     0       ``SIGNOFF OPEN``, 29 passed, open: ir;
ECO=1                                                              eco-views and every target check PASS
hold-fix report, grade ECO   22:25:04  22:25:19  15        0       ``doc/hold_fix_1300_eco1.csv`` as
                                                                   committed
hand-off, grade ECO 1        22:25:19  22:28:13  174       0       17 files; read-back 6 of 6 sessions
===========================  ========  ========  ========  ======  ==========================================

``signoff lock`` reads ``N/A`` in these runs, since the clone has no
locked copy beside it; it passes in the working tree. ECO 1 at 1.0
(``pic_top_eco1``), on sign-off's extraction: frozen 12 of 12, the ECO's
targets met (cells added 0, removed 4, resized 1, moved 0, nets rerouted
11), equiv, rtl, bench, coverage, mutants, gate simulation, levels and
record pass; setup +18.97 ps and hold +9.60 ps (at FF), as released;
544.7 mW; IR 4.10% on VDD and 4.89% on VSS on its ``tool:`` row, with
``ir-spread`` at 0.75% and 0.90%. ``make eco-views``: LEF equal, Liberty
equal but for numbers, no arc moved by more than 0.01 ps, the cell's area
0.306 um2 smaller.

ECO 1 at the grade (``pic_top_1300_eco1``): frozen 12 of 12, the ECO's
targets met (cells added 0, removed 7, resized 3, moved 0, nets rerouted
21), equiv, rtl, bench, coverage, mutants, gate simulation, levels and
record pass; setup +21.56 ps and hold +9.73 ps, as released; 590.8 mW; IR
4.47% on VDD and 5.33% on VSS on its ``tool:`` row. ``make eco-views``:
LEF equal, Liberty equal but for numbers, the largest arc change 0.86 ps
(``pready`` from pclk at SS, 0.48 and 0.32 ps at TT and FF), the cell's
area 0.626 um2 smaller.

The grade's top hand-off, which failed its read-back in release 1.1 by up
to 0.23 ps over the 1 ps bound, reads back in all six sessions with one SDC
for each mode and corner.

After the last step the clone's tracked files were unchanged (``git
status`` empty): both hold-fix tables came out as committed.

What this release run did not do: ``signoff lock`` is N/A in a clone
without the locked copy beside it; the integration notes' figures were
not written again (their ECO section's figures come from ``make
eco-views`` and the ECO stage's records); the ECO'd tops' views were
compared with the released tops' but not timed flat against a chip.
