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
