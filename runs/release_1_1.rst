===========
Release 1.1
===========

Release 1.1 adds the 1.3 GHz grade to release 1.0 and is commit 5db2b6f.
Its release run, make-signoff-8, cloned the repository at 457c9f3 into a
fresh folder with an empty build folder and ran, one after the other:

#. ``make signoff``: 1.0's two levels to GDS with their views, a whole
   sign-off run of each level and every target check;
#. ``make signoff GRADE=1300``: the same for the grade;
#. ``make handoff``, ``make handoff-readback`` and
   ``make integration-figures``, each with ``GRADE=1300``.

The grade's ``make signoff`` built both levels and then started no
sign-off run: the recipe named each configuration as
``signoff/$level_1300.toml`` in the shell, a variable that does not exist,
so sign-off stopped with ``SIGNOFF ERROR: signoff/.toml``, and the target
checks and hand-off steps after it failed for lack of the runs. 5db2b6f
puts the variable in braces. With no grade the command is the same as
before. The same clone was then moved to 5db2b6f and the grade's steps were
run again (second part below). Between the two commits only the Makefile's
``signoff`` recipe and documents changed, and no file that a build or
sign-off reads, so the grade's layouts of the first part stood and every
stage reported its inputs unchanged. 1.0's ``make signoff`` was not run
again at 5db2b6f.

Every command ran with the committed settings (eight threads for the
flow). The script that ran them and the logs of each step stayed outside
the repository.

First part, at 457c9f3
======================

All times are UTC on 2026-12-24, on a 15-core machine with 47 GB.

===========================  ========  ========  ========  ======  ==========================================
step                         start     end       time (s)  exit    result
===========================  ========  ========  ========  ======  ==========================================
clone at 457c9f3             09:26:19                              build folder empty
make signoff                 09:26:19  10:11:40  2,721     0       1.0: lane ``SIGNOFF PASS``, 28 passed;
                                                                   top ``SIGNOFF OPEN``, 28 passed, open: ir;
                                                                   every target check PASS
make signoff GRADE=1300      10:11:40  10:21:01  561       2       both levels built; no sign-off run started
hand-off, read-back, tables  10:21:01  10:21:27            2       failed: no sign-off runs of the grade
===========================  ========  ========  ========  ======  ==========================================

1.0's final DEFs are byte for byte those of release 1.0, and the grade's
those of lane-1300-6 and top-1300-14:

==============  ==============  ==============================================
layout          DEF md5         GDS sha256
==============  ==============  ==============================================
1.0 lane        0f2b4797        ea97a572c075...4ee4c3
1.0 top         81acc600        a8207f015151...b466a91c
grade lane      1f988d60        7cc8cadec74a...6eff69a4
grade top       96d20a9b        dbe8e62aced6...740b354
==============  ==============  ==============================================

The GDS carries its writing time, so its checksum differs from release
1.0's. 1.0's top reads 4.10% and 4.89% in sign-off's IR check, as in
make-signoff-7, on its ``tool:`` row.

Second part, at 5db2b6f
=======================

The clone moved to 5db2b6f at 10:33:55. Every build stage of the grade
reported its inputs unchanged, and its DEFs and GDS are those of the first
part.

===========================  ========  ========  ========  ======  ==========================================
step                         start     end       time (s)  exit    result
===========================  ========  ========  ========  ======  ==========================================
make signoff GRADE=1300      10:33:55  11:13:18  2,363     0       lane ``SIGNOFF PASS``, 28 passed; top
                                                                   ``SIGNOFF OPEN``, 28 passed, open: ir;
                                                                   every target check PASS
handoff, lane                11:13:18  11:15:45  147       0       12 files and manifest, judged PASS
handoff, top                 11:13:18  11:15:06  108       0       13 files and manifest, judged OPEN
handoff-readback, lane       11:15:45  11:17:04  79        0       6 of 6 sessions pass
handoff-readback, top        11:15:45  11:16:54  69        2       0 of 6 sessions pass, see below
integration-figures          11:17:04  11:18:40  96        0       tables written, none compared
===========================  ========  ========  ========  ======  ==========================================

Both whole runs repeat the figures of lane-1300-signoff-4 and
top-1300-signoff-5, and their record checks pass against them. The top's
IR row reads 4.47% and 5.33%, on its ``tool:`` row, and ``ir-spread``
0.68% and 0.70%. Flat timing gives setup +14.9 ps and hold +9.3 ps.

The top's hand-off constraints do not read back within the project's 1 ps.
Each clock's port delays count from one reference register for all
corners, and for ``clk_core`` the best register misses each corner's mean
arrival by up to 1.23 ps (``resolve_sdc``: clk_core 1.23 ps, clk_evt
0.06 ps, clk_fab 0.05 ps, pclk 0.23 ps; 1.0's top stayed within 0.85 ps).
Every session then finds 2,096 items off by up to 1.234 ps, the lookup and
scan ports on clk_core among them, with 1,048 of 4,535 over 1 ps at SS.
The lane's read-back, at 0.34 ps, passes. The top's folder is gathered,
but its SDC carries offsets of up to 1.23 ps from sign-off's on clk_core
ports, and this stays open.

The integration figures of the grade were written (clock insertion at each
corner, SRAM slack, north pins, supplies), and compared with no table,
since the integration notes have no section on the grade. Their main
figures:

=========================================  ==================================
figure                                     grade, make-signoff-8
=========================================  ==================================
clk_core insertion, top flops SS/TT/FF     525.5 / 393.3 / 319.2 ps (mean)
clk_core insertion, lane flops SS/TT/FF    490.7 / 376.2 / 311.5 ps (mean)
lane clock pins SS/TT/FF                   297.5 / 228.6 / 189.1 ps (mean)
clk_evt, clk_fab top flops at SS           543.7 ps, 267.4 ps (mean)
SRAM input setup at SS, lane and top       +18.6 ps, +33.0 ps
SRAM input hold at FF, lane and top        +20.8 ps, +38.9 ps
current per rail, a lane and the block     81.6 mA, 844.0 mA
drop, lane and top                         0.72% / 0.77%, 0.68% / 0.70%
=========================================  ==================================
