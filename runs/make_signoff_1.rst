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
