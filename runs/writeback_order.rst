==========================================
Lane: write-back order, after the freeze
==========================================

The RTL freeze left one finding open: the lane gave write-back work in a
bank only to the pipeline that owned the bank's lowest write buffer entry,
where the specification (Bank arbitration) has the claimant write back its
own buffered entry. ``tests/writeback_age`` failed on it in all four banks
of lane 0::

  BENCH FAIL [writeback_age] bank 3 of lane 0: the claimant of the event's free
  cycle 5 (cycle 11507) owned buffered group 4152 but not the lowest entry and
  read group 4248 instead of writing it back; group 4152 was returned forwarded
  until cycle 11547, 40 cycles after its write-back was due

That failing test is the reason for the change (553302e). This record gives
the change, the runs that judged it and the layout changes that the new
lane called for at both levels.

The change
==========

The arbiter tells each bank its claimant, from the rotation registers, and
each bank's write buffer picks the claimant's entry if it owns one, else its
lowest entry (``rtl/pic_lane_write_buffer.sv``). Work for the arbiter is the
claimant's entry in its claimed bank, and in any other bank, as before, the
ownership of the lowest entry. The entry is chosen from registers before the
grant, so the grant reaches only the address and write-enable multiplexers,
as before, and not the 128-bit write data: the grant already arrived 11.9
ps before the SRAM's address setup at SS in lane-signoff-6, and a scratch
version that chose the entry after the grant made a path from the grant to
the write data.

A first version kept an age matrix in each bank's buffer, so that a
claimant would write back its oldest entry. The mutant runs below showed
that it never acted: at L = 4 every bank is claimed in every cycle, and a
pending group is work for the claimant, so a pipeline reads a bank only as
its claimant and only while it holds no entry there (a held entry is work
that it writes back first), and its group finishes at its next claim of the
bank. A pipeline therefore holds at most one entry of a bank, which is its
oldest. The age matrix was taken out before any layout was judged, and an
assertion in the buffer checks the bound. All twelve bench runs passed with
the simulator's assertions on (``--assert``), on the first version and on
553302e; a build of the first version with the assertion changed to require
exactly one entry failed at once, in lane 0.

The bench's ``writeback_age`` run now holds the same bank of all eight
lanes at once, each from its own port, and judges every lane; its model of
the order has every write-back but the claimant's take the lowest entry, as
the specification now says. It joins the bench lists of both levels
(``design.json``, ``designs/pic_lane.json``) and leaves the target checks.
On the new RTL it passes in all 32 banks; on the RTL of f706ac8 it fails in
all 32 (``BENCH FAIL 32 checks failed in writeback_age``). It takes about 6 s
of the bench's 33 s on one core.

Mutant runs
===========

Each run is ``signoff run SIGNOFF --only lock,design,bench,coverage,mutants``
with its own ``--out``. The draw follows the RTL, so it changed with it.

============  =========================================  ===============  ==============
run           RTL, bench                                 all (85%)        control (70%)
============  =========================================  ===============  ==============
top-rtl-1     age matrix, writeback_age in lane 0         25 of 30         passed
lane-rtl-1    age matrix, writeback_age in lane 0         24 of 30         passed
top-rtl-2     age matrix, writeback_age in every lane     25 of 30         passed
lane-rtl-3    553302e, writeback_age in every lane        24 of 30         passed
top-rtl-3     553302e, writeback_age in every lane        27 of 30         19 of 20
============  =========================================  ===============  ==============

In top-rtl-2 two of the five survivors were in the age matrix of lane 6
(its update stuck in two ways) and a control survivor in its allocation
term; with the bench judging every lane they still survived, which is how
the matrix was found to be dead. top-rtl-3 leaves the three survivors of
top-signoff-3: ``~bank_finish_valid`` stuck in lane 6's ``drain_ready``,
a bit of lane 5's table data register, and a lane 4 SRAM's enable held on.

The lane's draw from the new RTL has six survivors (lane-rtl-3, and the
whole run below), none in the write-back choice:

======  =====================================================================
mutant  where, and why no run reaches it
======  =====================================================================
4       operation 3's match in pipeline 3: the sequencer rejects operation 3,
        so it never reaches a lane
1, 18   the count of a bank's buffer holders that holds reads back: at L = 4
        a pipeline has at most one group in flight or one entry in a bank,
        and table writes come one at a time, so a bank never has more
        holders than its five entries and the count never binds
24, 28  ``bank_idle``, which delays a table write while a group of its bank
        is in flight: table commands run between events, when none is
17      entry 2 of bank 0 skipped as the first free entry: the insert then
        takes the next free entry, so a write is lost only with entries 0, 1,
        3 and 4 held and a fifth group finishing, and a bank never has more
        than four holders at L = 4
======  =====================================================================

The reasons for all six are reasoning about the arbitration and the
sequencer, not a proof by a tool. The probe below supports those for 1, 17
and 18. The draw of lane-signoff-6 had three survivors of the kinds of 4, 24
and 28; this one has six, so the lane's mutants check misses (80%) and
stands in ``signoff/pending``. The design is not changed to remove them.

Survivors probed
----------------

A monitor of the write buffers' hold-back count
(``tests/probes/lane_holders.sv``, bound into every lane) was compiled
into sign-off's own build of the bench, with sign-off's command line and
the probe's file added, and run with each of the bench's twelve plusargs
entries (run lane-probe-1). Every run passed, and over 3,611,432 lane cycles
in all eight lanes the probe counted:

=========================================================  ==========
event, in any bank of any lane                             count
=========================================================  ==========
entry 4 of a bank's buffer valid                           0
entries 0, 1, 3 and 4 valid and entry 2 free               0
five holders counted, or four with a read granted          0
reads held back by the count, after the first cycle        0
four holders counted, or three with a read granted         15,642
a read granted in the cycle after one of those             0
=========================================================  ==========

Four holders means that every pipeline holds an entry or a group of the
bank, so no read can start there in the next cycle anyway, and the count
never holds a read back. Mutants 1 and 18 change the
count by one and mutant 17 moves an insert to the next free entry, and on
sign-off's mutant build of the bench each of the three gave exactly the
output of the run without a mutant in all twelve runs, apart from the
simulator's time lines. A bench that keeps to the lane's protocol (no
operation 3, no table request during an event) cannot catch them, so the
lane's mutants check stays open at 24 of 30 in ``signoff/pending``.

Layout
======

The lane was rebuilt from synthesis for each RTL version, its views one
corner a session, and the top on them. Timing in this table is the flow's
own report after routing and repair, which loads both corners in one
session; the last two rows also give sign-off's slack check (``--only
parasitics,slack``), one corner a session.

===============  =========================================  ===========================  ===============
run              change                                     setup / hold (ps)            top hold cells
===============  =========================================  ===========================  ===============
lane-route-10    age matrix                                 +4.7 / +9.0
top-route-7      on lane-route-10                           -33.2 / -35.8
lane-route-11    port nets closed                           +1.8 / +10.2
top-route-8      on lane-route-11                           -49.1 / -7.3                 2,890
lane-route-12    553302e, port nets closed                  +5.0 / +9.7
top-route-9      LVT delay buffers, slow-corner balance     merge stopped, trees only
top-route-10     fast-corner clk_evt balance                -10.9 / -13.4;               2,314
                                                            sign-off -3.5 / +10.0
top-route-11     10 ps setup margin after place and tree    +3.2 / -10.5;                1,660
                                                            sign-off +5.3 / +9.9
===============  =========================================  ===========================  ===============

**Port buffers.** In lane-route-10 the setup repair after placement had
taken out the port buffers of ``lookup_req_valid`` and
``lookup_req_index[4]``, ``[8]`` and ``[9]``, which left those pins on an
inverter or a register. The lane's slow view then asked 30 ps more hold at
``lookup_req_valid`` than before. The lane flow now closes every port's own
net to repairs once the ports are buffered (465 nets,
``flow/pic_lane/port_placement.tcl``); in lane-route-11 and lane-route-12
every port but ``scan_en`` drives a single buffer, as in lane-signoff-6.

**clk_evt balance.** The top's trees came out about 50 ps later than on the
previous lane views (clk_core flops 570 ps at the slow corner against 517
ps). The clk_evt tree is balanced to clk_core by buffers at its root; 16
RVT buffers met clk_core within 22 ps at the slow corner (547.1 against
569.7 ps) but left clk_evt 67 ps early at the fast one (287.5 against
354.9 ps), and hold repair put up to 17 buffers on each clk_evt to clk_core
path into the sequencer, which then missed setup by up to 49 ps. With the
tree's own LVT buffer (top-route-9) clk_evt was still 47 ps early at the
fast corner, since the clk_core tree carries the long trunks to the lanes,
whose wire delay changes less between corners than a buffer's. From
top-route-10 on, clk_evt is balanced at the fast corner, within 45 ps late
at the slow one (24 buffers in top-route-11: 10.5 ps early at the fast
corner, 27.8 ps late at the slow). The lane clock delays take the LVT
buffer too.

**Setup margin.** top-route-10 missed sign-off's setup by 3.5 ps on three
func-mode paths from ``scan_in[1]`` at the south edge to lane 0's
``scan_in[1]``, 420 um away, which the repair after the tree had left at
+6.4 ps and the repair after routing only sizes. Setup repair after
placement and after the tree now keeps 10 ps (``SETUP_SLACK_MARGIN``), and
sign-off's slack check passes (+5.3 ps setup, +9.9 ps hold).

Whole runs
==========

lane-signoff-7 (``signoff run signoff/pic_lane.toml -j 8 --record`` at
6f87bfd with the lane's mutants row in ``signoff/pending``, 18 minutes)
judged lane-route-12::

  OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
  SIGNOFF OPEN pic_lane (not signed off): 26 passed; open: mutants

Every other check passed, DRC, LVS, equivalence, gate-level runs, both
modes' slack and the bench with ``writeback_age`` among them.

top-signoff-4 (``signoff run signoff/pic_top.toml -j 8 --record`` at
6f87bfd, 39 minutes) judged top-route-11 and failed one check::

  FAIL  electrical   fail slew/func/SS: 12 pins over; worst rebuffer8285/A
                     0.419 ns (at most 0.32), rebuffer13/A 0.4112 ns
  OPEN  ir           drop/VDD 3.3786 %, drop/VSS 4.0277 % (listed, tool:)
  OPEN  levels       pic_lane: build/signoff/pic_lane/report.json says OPEN
  SIGNOFF FAIL pic_top (not signed off): 26 passed; failed: electrical;
  open: ir, levels

The twelve pins are on the scan enable tree, which the flow repairs with
scan_en switching on the placement estimate and then closes to repairs: a
BUFx2 (``load_slew14543``) drove two branches 120 um apart, and nine scan
enable pins of flops and clock gates read up to 0.331 ns. The repair after
routing now opens the tree, repairs its slew with scan_en switching on the
extracted wires and closes it again (359676b). In top-route-12 it found 14
misses and left none, and routed 487 nets again; sign-off's electrical,
parasitics and slack checks then passed (top-slack-3: +2.6 ps setup, +9.9
ps hold).

top-signoff-5 (the same command at 359676b, 38 minutes) judged
top-route-12::

  OPEN  ir           drop/VDD 3.3786 %, drop/VSS 4.0277 % (listed, tool:)
  OPEN  levels       pic_lane: build/signoff/pic_lane/report.json says OPEN
  SIGNOFF OPEN pic_top (not signed off): 27 passed; open: ir, levels

Every other check passed, DRC, LVS, electrical, both modes' slack at every
corner, equivalence, gate-level runs and mutants among them.

=====================================  ==============  ==============  ==============
item                                   top-signoff-3   top-signoff-4   top-signoff-5
=====================================  ==============  ==============  ==============
layout                                 top-grid-2      top-route-11    top-route-12
sign-off setup at SS                   +13.8 ps        +5.3 ps         +2.6 ps
sign-off hold, worst corner            +9.1 ps         +9.9 ps         +9.9 ps
slew over the limit                    none            12 pins         none
mutants (all, control)                 27, 19          27, 19          27, 19
sign-off's IR check VDD / VSS          3.39% / 4.04%   3.38% / 4.03%   3.38% / 4.03%
placed cells, cell area (um2)          26,728, 3,388   26,587, 3,431   26,606, 3,432
=====================================  ==============  ==============  ==============

Target checks
=============

``make -f tests/targets.mk targets`` on the layouts of the whole runs
(lane-targets-7 on lane-signoff-7, top-targets-5 on top-signoff-5; the top's
with ``-k`` after its clock check failed):

=====================================  =====================  =====================  =====================
check                                  limit                  lane-targets-7         top-targets-5
=====================================  =====================  =====================  =====================
clk_core insertion at SS               250 lane, 650 through  224.7 ps               **666.8 ps**
clk_evt, clk_fab insertion at SS       650, 380 ps                                   **652.2**, 279.9 ps
lane clock pins at SS                  400 ps                                        **413.7 ps** (lane 3)
skew within the level at SS            60 ps                  15.6 ps                37.5 ps
SRAM clock lag at FF (lane)                                   17.2 to 24.8 ps
SLVT share                             32%                    0.7%                   0%
hold buffers                           6% of cell area        2.87%                  4.06%
flat timing, func SS setup / worst     slack >= 0                                    +4.3 / +9.7 ps
hold, all corners and modes
lane to top, clk_core to clk_evt       120 ps                                        74.1, 62.0 ps
skew, flat
``ir-spread`` VDD / VSS                1.0%                                          0.73% / 0.66%
scan shift, four-state reset           pass                   pass                   pass, pass
=====================================  =====================  =====================  =====================

The three clock insertion misses are new. The top's tree, rebuilt on the
lane views of lane-route-12, has 157 buffers in 18 levels, against 137 in
17 in top-signoff-3, and its latest flop is reached about 70 ps later
(596.3 ps then). The lanes' clock pins are set to trail the flops' mean, so
they follow, and clk_evt, now balanced at the fast corner, trails clk_core
by up to 45 ps at the slow one. The misses stand in ``signoff/pending``
(``clock_insertion``); no fix was tried in this round.
