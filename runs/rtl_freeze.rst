==========
RTL freeze
==========

The RTL is frozen at commit f7f766c, the last commit that changed
``rtl/``. The outline is fixed with it: the lane is 70.416 x 207.36 um and
the top's die 649.512 x 325.080 um, an aspect of 1.998, as the floorplan
reference derives them from the lane's 62% starting utilization, its SRAM
stacks, the 10 um channels and the 8 um edge margins.

The whole runs at both levels since f7f766c called for no RTL change. Every
fix that they asked for lay in the layout or the bench:

=====================================  ========================================
finding, run                           fix
=====================================  ========================================
slew at the lanes' table responses,    lane output buffers placed at their
top-strip-1                            pins (lane-route-9)
setup on clk_evt to clk_core paths,    sizing after routing at the top
top-outbuf-1                           (top-repair-2)
22 of 30 lane mutants caught,          two new bench checks (27 of 30,
lane-signoff-5                         lane-signoff-6)
top IR drop, top-signoff-2             M6 straps at half the pitch
=====================================  ========================================

One finding did concern the RTL: the lane wrote a buffered group back only
when its pipeline owned the lowest write buffer entry, where the
specification has the claimant write back its own, so a group could stay
forwarded 40 cycles longer than it should. The bench's ``writeback_age``
run failed on it.

Change after the freeze
=======================

That failing test is the reason for the one RTL change after f7f766c:
commit 553302e, in which the bank's claimant writes back its own buffered
entry (record Lane: write-back order, after the freeze). It touches the
lane's arbiter, bank and write buffer only, and both levels were rebuilt
from synthesis and judged by whole runs after it. The RTL is frozen again
at 553302e, the last commit that changed ``rtl/``; the outline is
unchanged. Later RTL changes need a reason from a report, a review or a
failing test, and each one reruns both levels from synthesis.
