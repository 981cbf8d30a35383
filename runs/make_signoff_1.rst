==========================
Sign-off from make signoff
==========================

``make signoff`` was run once at commit 595a20b (run make-signoff-1, 45
minutes). It rebuilt the lane from synthesis, its views and the top, ran a
whole ``signoff run`` of each level, then every target check of both
levels. The layouts came out byte for byte as those of ci-4, lane-signoff-6
and top-signoff-3, and every figure repeated::

  SIGNOFF PASS pic_lane: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults
  SIGNOFF OPEN pic_top (not signed off): 29 passed; open: ir

Both levels' record checks now compare with ``runs/signoff.csv`` and pass.
The top's IR check reads 3.39% on VDD and 4.04% on VSS, the fault of the
command that ``signoff/pending`` lists, and the project's ``ir-spread``
check 0.68% and 0.75%. Every target check passed except ``writeback_age``,
the listed miss of the lane's write-back order, so the command exits 1:

=====================  ==============================================
check                  result
=====================  ==============================================
clock targets          PASS at both levels, SS and FF
SLVT share             PASS, lane 0.3%, top 0%
hold-fix report        PASS, lane 3.26%, top 4.13%
scan shift             PASS, 4 chains in the lane, 20 at the top
flat timing            PASS, both modes at SS, TT and FF
ir-spread              PASS, 0.68% VDD, 0.75% VSS
four-state reset       PASS
writeback_age          FAIL in all four banks of lane 0 (listed)
=====================  ==============================================

Second run
==========

``make signoff`` was run again at commit 30a5276 (run make-signoff-2, 36
minutes), on the build folder of top-route-19 and lane-route-12. Every
stage of both flows found its inputs unchanged, so the run went straight to
the views, a whole ``signoff run`` of each level and every target check of
both levels::

  SIGNOFF OPEN pic_lane (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN pic_top (not signed off): 28 passed; open: ir, levels

Both levels' record checks compared their figures with ``runs/signoff.csv``
(written by lane-signoff-7 and top-signoff-7) and passed, 18 of 18 and 20
of 20. The open rows are the ones that ``signoff/pending`` lists: the lane's
mutants, the top's IR figure (3.38% on VDD, 4.03% on VSS) and the lane's
row carried to the top. Every target check passed, and make ended without
an error:

=====================  ==============================================
check                  result
=====================  ==============================================
clock targets          PASS at both levels, SS and FF
SLVT share             PASS, lane 0.7%, top 0%
hold-fix report        PASS, lane 2.87%, top 2.80%
scan shift             PASS, 4 chains in the lane, 20 at the top
flat timing            PASS, both modes at SS, TT and FF
ir-spread              PASS, 0.69% VDD, 0.78% VSS
four-state reset       PASS
=====================  ==============================================

Third run
=========

``make signoff`` was run again at commit 105b2f1 (run make-signoff-3, 35
minutes), with the check of the timing views by corner now part of ``make
views`` and of the target checks. Every stage of both flows again found its
inputs unchanged, and the two whole runs ended as before::

  SIGNOFF OPEN pic_lane (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN pic_top (not signed off): 28 passed; open: ir, levels

The record checks passed (18 of 18 and 20 of 20), and the top's IR figure
was 3.3786% on VDD and 4.0277% on VSS. Every target check passed with the
figures of make-signoff-2, and make ended without an error:

=====================  ==============================================
check                  result
=====================  ==============================================
clock targets          PASS at both levels, SS and FF
SLVT share             PASS, lane 0.7%, top 0%
hold-fix report        PASS, lane 2.87%, top 2.80%
scan shift             PASS, 4 chains in the lane, 20 at the top
timing views           PASS, 1,014 lane and 6,232 top tables in order
flat timing            PASS, both modes at SS, TT and FF (func SS setup
                       +1.0 ps, FF hold +9.7 ps)
ir-spread              PASS, 0.69% VDD, 0.78% VSS
four-state reset       PASS
=====================  ==============================================

Fourth run, from a fresh clone
==============================

``make signoff`` was run at commit d8f218c in a fresh clone with an empty
build folder (run make-signoff-4, 84 minutes to the stop). It rebuilt the
lane, its views and the top from synthesis, and both final DEFs came out
byte for byte as the ones that lane-signoff-8 and top-signoff-9 judged.
Both whole runs repeated those runs' figures, and their record checks
passed (18 of 18 and 20 of 20)::

  SIGNOFF OPEN pic_lane (not signed off): 26 passed; open: mutants
  SIGNOFF OPEN pic_top (not signed off): 27 passed; open: ir, levels

The lane's whole run took 19 minutes and the top's 49, with DRC the last
check to end at 2,948 s. The lock check had nothing to compare in the
clone, whose folder has no lock beside it, and gave N/A. Every target check
of the lane passed, but the top's stopped at the check of its timing views::

  FAIL .../build/pic_top/out/pic_top_FF.lib: [Errno 2] No such file or directory
  view-corners: FAIL
  make: *** [Makefile:376: signoff] Error 1

Nothing in ``make signoff`` wrote the top's views, so the earlier runs,
all made on build folders where a separate ``make views LEVEL=pic_top`` had
run, had read views left from before. Because the target checks stopped at
the first failure, flat timing, ``ir-spread`` and the four-state run of the
top did not run either.

``make signoff`` now writes the top's views after its layout, and runs
every target check of a level even after one fails (commit 1bd003e). CI
has the same part (``views-pic_top``, 14 s in ci-12). In the clone of
make-signoff-4, ``make views LEVEL=pic_top`` (20 s) and then the top's
target checks (7 minutes) were run as separate commands, and all passed with the
figures of top-targets-9: SRAM leads at FF 60.3 to 74.8 ps, hold buffers
2.12% of cell area, flat setup +8.0 ps at SS and hold +9.6 ps at FF, and
``ir-spread`` 0.75% on VDD and 0.90% on VSS.

Fifth run, from a fresh clone
=============================

``make signoff`` was run again at commit 1bd003e in a fresh clone with an
empty build folder (run make-signoff-5, 90 minutes). It rebuilt both
levels from synthesis and wrote the views of each. Both final DEFs were
again byte for byte those of lane-signoff-8 and top-signoff-9, and both
whole runs ended as in make-signoff-4, with their record checks passing
(18 of 18 and 20 of 20) and the lock check N/A in the clone::

  SIGNOFF OPEN pic_lane (not signed off): 26 passed; open: mutants
  SIGNOFF OPEN pic_top (not signed off): 27 passed; open: ir, levels

The open rows are those that ``signoff/pending`` lists. Every target check
of both levels passed with the figures of top-targets-9, and make ended
without an error (exit 0):

=====================  ==============================================
check                  result
=====================  ==============================================
clock targets          PASS at both levels, SS and FF (top SRAM leads
                       at FF 60.3 to 74.8 ps)
SLVT share             PASS, lane 0.7%, top 0%
hold-fix report        PASS, lane 2.87%, top 2.12%
scan shift             PASS, 4 chains in the lane, 20 at the top
timing views           PASS at both levels
flat timing            PASS, both modes at SS, TT and FF (func SS setup
                       +8.0 ps, FF hold +9.6 ps)
ir-spread              PASS, 0.75% VDD, 0.90% VSS
four-state reset       PASS
=====================  ==============================================
