==========================
ECO 1: scrub events, build
==========================

ECO 1 makes event operation 3 a scrub on the released top of 1.0 and of
the 1.3 GHz grade (specification, section ECO 1: scrub events). This
record covers the patches, the patched bench, the ECO stage on both
grades' routed tops and the sign-off checks run on them before the release
run of release 1.2 (record Release 1.2).

Patches
=======

``eco/eco1/rtl.patch`` removes operation 3's term from the sequencer's
``reject_now`` (one line for two). The idle state's branch on
``reject_now`` stays and can no longer be taken; coverage lists it as not
reached. ``eco/eco1/tb.patch`` makes the reference model predict a scrub
for operation 3 and adds the scrub cases to existing runs; its header
names each earlier expected outcome for operation 3 that changes, by test
and line, and why. ``make eco-sources ECO=1`` applies both to copies of
``rtl/`` and ``tb/`` in ``build/eco1``, which the ECO's design files name.

==============  =======  ===========================================  ====================================
run             commit   what                                         result
==============  =======  ===========================================  ====================================
eco1-bench-1    working  patched bench on the patched RTL, sign-off   12 of 12 runs, 42.5 s together
                         design and bench
eco1-bench-2    working  released bench on the released RTL           12 of 12 runs, 42.9 s together
eco1-bench-3    working  patched bench on the released RTL            6 of 12 runs fail on scrub
                                                                      completions (random, errors,
                                                                      operations and the three resets)
eco1-mutants-1  working  coverage and mutants, patched bench          26 of 30: counter 33's bit 3 stuck
                                                                      at 0 survived
eco1-mutants-2  working  the same after a rejection test for every    27 of 30 and 19 of 20 caught;
                         operation (counter 33 reaches 9)             lines 98.4%, branches 97.6%
==============  =======  ===========================================  ====================================

eco1-mutants-1's survivor came from the ECO itself: with operation 3 no
longer rejected, no run took counter 33 past 7. The operations run now
sends an event of each operation past leaf 2047, and counter 33 reaches 9.
The patched bench's survivors are the released bench's four. Five further
variants of the change, each built in the simulator alone (rejecting at
the check state, counting scrubs in counter 33, dropping every rejection,
setting bit 8 on a walked scrub, sending the scrub to the lanes as
operation 1), were each caught by the operations run at least. Both
benches take over sign-off's 40 s; sign-off notes it and passes the check.

The stage
=========

``make eco LEVEL=pic_top ECO=1`` (and ``GRADE=1300``) writes the patched
copies, synthesizes the patched RTL with the frozen script as the
reference netlist for equivalence, and edits the released routed database
(``flow/eco``):

#. The term is found by query: the load muxes of the registers
   ``u_sequencer.event_op[1:0]`` give take_event and the two operation bits
   of the event FIFO's head, and the one gate whose cone over those three
   nets is their AND (or its complement) is the term. The stage stops if
   the structure differs or if a changed gate reaches any register other
   than ``event_rejected``, ``events_rejected``, ``state`` and
   ``summary_read``.
#. The term is held at its value, each gate that reads it is narrowed in
   place where a cell of the new function fits its footprint, or has the
   dead input joined to a sibling input, and gates that then drive nothing
   are swept.
#. Every start cell is locked around legalization, and only the freed sites
   get filler, under names of their own.
#. Each changed net keeps the released wiring that still reaches a pin.
   A scratch session read from DEF holds every other net as special wiring
   and routes the nets with unconnected pins, new wire on M2 to M4 only.
   The result is spliced into the patched DEF, and each changed net's M5
   to M7 shapes are checked against the release.
#. Final database, netlist, parasitics, the GDS merge, timing at both
   corners, and the run record ``reports/eco_changes.txt``: every cell and
   net changed, and the slack through each changed gate before and after.

The targets were derived from the analysis before the stage first ran and
stand in the sign-off configurations. No repair was needed.

=========================  ============================================  ============================================
item                       1.0 (top-eco1-1)                              1.3 GHz grade (top-1300-eco1-1)
=========================  ============================================  ============================================
term gate                  AND3x1, with its inverter                     OR3x2 SLVT (the term's complement)
cells removed              4 (2 hold buffers)                            7 (5 hold buffers)
cells resized              1, OA21x2 to OR2x2                            3, AO221x2 to OR3x2, AO221x1 to OR3x1,
                                                                         AND3x1 to AND2x2
moved, logic added         0, 0                                          0, 0
fillers added              7                                             16
nets                       7 rerouted, 4 removed                         14 rerouted, 7 removed
setup / hold, slow         15.0 / 25.5 ps, as released                   26.0 / 2.6 ps, as released
setup / hold, fast         182.7 / 10.0 ps, as released                  191.9 / 3.3 ps, as released
through changed gates      setup +43.7 ps or more                        setup +69 ps or more
time                       about 70 s                                    about 70 s
final DEF md5              4a294972                                      1eb1c918
=========================  ============================================  ============================================

The stage's slacks are the router's extraction. The DEF and netlist come
out byte for byte the same at 4 and 8 threads. Three behaviours of the
router shaped the scripts: with the routing layers cut to M4, nets whose
kept wiring reaches M5 to M7 are routed anew, so the range is M2 to M7 and
the changed nets alone are held to M2 to M4; a routed net's dead branch on
a frozen layer is deleted, so such nets are held and only their M1 access
is trimmed; and an incremental DEF read ignores net wiring, so the spliced
wiring is written into the edited database directly.

At the grade the term's own net ran on M5 to M7 between the term gate and
the rejection gate. It goes with them and is listed under the frozen
table's exceptions. The dead branches of three nets at the grade keep
their released metal on M2 to M7, which keeps the frozen layers whole;
trimming them further left an M4 minimum-area violation.

Checks
======

Partial sign-off runs on the stage's outputs, each with its own folder:

===================  =======  ============================================  ==========================================
run                  commit   checks                                        result
===================  =======  ============================================  ==========================================
eco1-checks-1        working  frozen before the exceptions, 1.0 and grade   failed on the removed cells and, at the
                                                                            grade, the term's net on V4 to M7
eco1-checks-2        working  1.0: frozen, structure, placement,            all pass; antenna N/A (the kit has no
                              electrical, routing, equiv, rtl, slack,       antenna rules); DRC 3,822 s
                              LVS, DRC
eco1-1300-checks-2   working  grade: the same                               all pass; DRC 3,764 s
eco1-frozen-1        working  frozen and the ECO's targets, both grades     frozen 12 of 12; targets met:
                                                                            1.0 4/1/0/0/11, grade 7/3/0/0/21
eco1-ir-1            working  sign-off's IR, 1.0, and ir-spread on it       4.10% / 4.89% (tool row);
                                                                            ir-spread 0.75% / 0.90%
eco1-1300-ir-1       working  the same at the grade                         4.47% / 5.33% (tool row);
                                                                            ir-spread 0.68% / 0.70%
eco1-record-1        working  bench to power, with --record, 1.0            18 figures recorded
eco1-1300-record-1   working  the same at the grade                         18 figures recorded
===================  =======  ============================================  ==========================================

The targets are given as removed, resized, moved, added and nets
rerouted; sign-off counts removed nets among the rerouted ones and does
not count fillers as added cells. Sign-off's setup and hold on its own
extraction are +18.97 and +9.60 ps at 1.0 and +21.56 and +9.73 ps at the
grade, as released (+18.97 / +9.60 and +21.56 / +9.73 ps). The DRC
windows that sign-off drew include the edited area at both grades.
``make check-layout`` and ``make equiv`` pass on both ECO'd tops. The
hold-fix tables were written from the stage's DEFs (``doc/hold_fix_eco1.csv``,
``doc/hold_fix_1300_eco1.csv``): 2 and 5 hold buffers fewer, all of them
counted under clock crossing at the released top, and 7 and 27 buffers
that counted under clock crossing there now count under other.

The buffers that changed cause were found by comparing the per-buffer
tables of the released and the ECO'd tops (``pic_top_SS_buffers.csv`` and
``pic_top_FF_buffers.csv`` beside each table) in runs holdfix-eco1-1 and
holdfix-eco1-1300-1, which rebuilt all four tables unchanged in
make-signoff-10's clone. Every one of them ends at the D pin of
``u_sequencer.events_rejected`` (at 1.0 also ``u_sequencer.state[0]``).
At the released top the report found start points on clk_evt as well as
on clk_core behind each of them, and at the ECO'd top on clk_core alone.
The start points themselves were not listed. In the RTL, the clk_evt
registers that reach these registers are the event FIFO's entries, and
only through the operation-3 term (``event_head`` in ``reject_now``),
which the ECO removes, so the report now charges the buffers to other.
The same buffers are counted at both corners.

=====================  =======  =====  ============================================
top                    removed  moved  moved buffers end at (D pins), at SS and FF
=====================  =======  =====  ============================================
``pic_top_eco1``       2        7      ``events_rejected[21,26,27,28]``, ``state[0]``
``pic_top_1300_eco1``  5        27     ``events_rejected``
=====================  =======  =====  ============================================

Sign-off's IR check on the ECO'd tops reads the released tops' figures to
the hundredth and draws the lanes' current at the same 13 nodes, so each
ECO configuration has its own ``tool:`` row in ``tb/pending``.
