====
Runs
====

Every run of the lane flow that decided something is listed here, with its
own record. Timing is at SS with the functional constraints (5% derates,
25 ps setup uncertainty, 10% on the SRAMs' single view) and ideal clocks,
with the flow's placement estimate of the wires. Hold is the worst of the SS
and FF corners. Synthesis runs give the synthesis tool's own estimate. No
run has been routed yet, so overflow and router DRC counts do not exist.

The lane's RTL was taken from the working tree, before it was committed,
with a SHA-256 of ``a3168e7e069c67a6`` over ``pic_pkg.sv``, the
``pic_lane*.sv`` and ``pic_secded_*.sv`` units, ``pic_sram_256x128.sv`` and
``pic_clock_gate.sv``, in that order.

==============  ==============================  =========  ============  =========  ==========  =====  =========  =========================
run             stage reached                   WNS (ps)   TNS (ps)      hold (ps)  overflow    DRC    cells      standard-cell area (um2)
==============  ==============================  =========  ============  =========  ==========  =====  =========  =========================
lane-synth-L1   synthesis, L = 1                -45 est.                                               13,245     1,856
lane-synth-L2   synthesis, L = 2                -63 est.                                               18,884     2,675
lane-synth-L3   synthesis, L = 3                -332 est.                                              23,419     3,484
lane-synth-L4   synthesis, L = 4                -242 est.                                              30,750     4,319
lane-place-1    placement, no setup repair      -309.5     -293,722.9    +3.5       not routed  none   21,385     3,143
lane-place-2    placement with setup repair     +6.5       0.0           +0.5       not routed  none   22,501     3,109
lane-place-3    placement, stacks centred       +30.2      0.0           +1.1       not routed  none   21,596     3,040
==============  ==============================  =========  ============  =========  ==========  =====  =========  =========================

Cell counts of synthesis runs include the four SRAMs. Those of placement
runs leave out the 1,375 tap cells.

Each of these runs has a record of its own: Lane synthesis (the cell counts
for each count of rewrite pipelines), Lane floorplan (the lane's size, its
check, and the check failing on a mirrored SRAM) and Lane placement (the
first placement, its worst paths and the repair that closed them).
