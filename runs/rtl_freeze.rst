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

One finding does concern the RTL and is left open: the lane writes a
buffered group back only when its pipeline owns the lowest write buffer
entry, where the specification has it write back its own oldest, so a group
can stay forwarded 40 cycles longer than it should. The bench's
``writeback_age`` run fails on it and stands in ``signoff/pending``. It is
the reason that any later change to the lane's write-back arbitration would
cite. Later RTL changes need such a reason from a report, a review or a
failing test, and each one reruns both levels from synthesis.
