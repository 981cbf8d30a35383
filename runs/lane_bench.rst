===========================
Lane: its own testbench
===========================

Until now the lane was tested only where it stands, by the top's
testbench, and sign-off drew its mutants from the lane's RTL and judged
them with that bench. The top's sequencer never sends operation 3, never
queues a table write ahead of an event and never holds one bank of a lane
while its pipelines finish groups into it, so six of the 30 mutants
survived (lane-signoff-8). The lane now has a testbench of its own
(``tb/lane``), which ``designs/pic_lane.json`` names for the lane's bench
and power. The top's bench is unchanged and still tests every lane where it
stands.

The bench
=========

The bench drives the lane's ports alone and was written from the
specification (section Lane) and the interface (sections Ports of
pic_lane, Data formats, Lane table requests, Counters, Where requests meet
and Lane reset), with no reference to the lane's internals. Its reference
model (``tb/lane/pic_lane_ref_model.sv``) is the top's, cut down to one
lane: the SEC-DED code and the operations are the same, each group keeps
the list of values that a lookup may still return, events are taken slice
by slice and committed at ``lane_done``, and counters carry a slack where
the interface leaves a count open (a group marked twice). Every output is
judged at every edge after the first reset edge:

=======================  ======================================================
output                   check
=======================  ======================================================
lookup response          at ``n+5`` always, entry and flags among the values
                         allowed from the request's edge on, forwarded only
                         with a write of the group pending, forwarded while a
                         lookup stream holds its write between events, not
                         forwarded in the first cycle after a reset
table response           one for each request, counter reads at ``n+2``, group
                         reads and writes at ``c+3`` between events (``c`` the
                         bank's first free edge), lower bounds during an event,
                         a read answered by the edge after ``lane_done``, read
                         data against the model, counter bits 127:32 zero and
                         exact counts between events
``slice_credit``         never more pulses than slices sampled three edges
                         before, every slice of an event credited five edges
                         after ``lane_done``, all-zero slices exactly at
                         ``n+3`` or one edge later for each entry ahead
``lane_done``            only after the last slice, at least three edges
                         after it, never while lookups took every cycle of a
                         bank with groups of the event, exact times with the
                         lane otherwise empty
``lane_uncorrectable``   with ``lane_done`` against the model, unchanged
                         until the next one, low after a reset
all control outputs      never unknown, and low from the edge after a reset
                         edge until they answer an input taken after it
=======================  ======================================================

A mismatch prints a ``BENCH FAIL`` line and calls ``$error``, at which a
Verilator run stops. A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a
watchdog ends a run that is still going after 200 us of simulated time.

The eleven runs are ``workload``, which gives the lane's power to sign-off
and to the top, ``random`` with seeds 1 and 2, ``timing`` (every response
time of the interface's Lane timing table at four phases of the bank
claims, requests at the edge of the previous response, all-zero slices at
every edge on returned credits), ``operations`` (operations 0 to 3 on every
slot, disabled slots, a block marked twice, all-zero slices anywhere,
events one ahead), ``errors`` (single and double errors at every bit, both
halves and member 5, planted by raw writes, repaired or left by rewrites,
forwarded with flags 101 and 110), ``banks`` (a bank held by lookups at
full rate while four pipelines finish groups into it, a table write queued
ahead of an event so that four rewrites fill the last free entries, holds
with openings, reads during a hold), ``order`` (the write-back order in
openings of a held bank, judged against the bank arbitration rules as the
top's ``writeback_age`` and ``drain_order`` do), ``credits`` (a full slice
queue, all-zero slices behind a stuck slice, the next event one ahead),
``table`` (every request in every bank, idle, held, during an event and
outstanding at an event's first slice) and ``reset`` (``rst_n`` alone in
mid-traffic for 1 to 17 edges, junk offered while it is low, a lookup, a
slice and a counter read at the first edge after it, a reset at the edge of
``lane_done``).

``make -f tests/lane_bench.mk lane-bench`` runs the same runs in the
four-state simulator.

Runs
====

Each mutant run is ``signoff run signoff/pic_lane.toml --only
bench,coverage,mutants`` with its own ``--out``. The draw depends on the
RTL alone, so it is the draw of lane-signoff-8.

============  ===========================================  =========  =============  ====================
run           bench                                        all (85%)  control (70%)  survivors
============  ===========================================  =========  =============  ====================
lane-bench-1  ten runs                                     23 of 30   18 of 20       1 3 17 18 21 24 28
lane-bench-2  hold resumed without waiting for lookups     24 of 30   18 of 20       1 3 18 21 24 28
lane-bench-3  ``order`` added                              26 of 30   18 of 20       1 18 24 28
lane-bench-7  as committed                                 26 of 30   18 of 20       1 18 24 28
============  ===========================================  =========  =============  ====================

In lane-bench-1 the last-free-entry case never filled the fifth entry: the
hold on the bank was resumed only after the lookups in flight had been
answered, so the four groups finished straight into the SRAM. A monitor of
the buffers (``tests/probes/lane_holders.sv``, compiled with the bench and
not part of it) read ``entry_four 0`` on ``banks``; with the hold resumed
at once it read ``entry_four 132`` and ``hole_at_two 1``, and mutant 17
(entry 2 of bank 0 never chosen as free) was caught by ``banks``. Mutants 3
and 21 (an entry's owner in bank 0) change only which entry an opening
writes back, which the ``order`` run judges.

The workload run draws 52.40 mW (``--only power``, runs lane-bench-4 and
lane-bench-7 on the lane of lane-signoff-8), against 43.16 mW under the
top's workload in lane-signoff-8, so the top's IR check, which takes each
lane's power from this run, is not lowered. Macros draw 29.80 mW of it
against 29.42 mW, and the rest rises because the lane is busy for most of
its 12,984 ns, where the top's workload left it idle through its APB
set-up.

==============================  ==============  ==============
figure                          lane-signoff-8  lane-bench-7
==============================  ==============  ==============
power, workload                 43.16 mW        52.40 mW
workload time                   22,763 ns       12,984 ns
bench, all runs in Verilator    42.67 s         1.17 s
lines covered                   98.15%          98.36%
branches covered                97.02%          97.62%
mutants, all                    24 of 30        26 of 30
mutants, control                16 of 20        18 of 20
==============================  ==============  ==============

``--only gatesim`` passed all 22 items on the synthesized and final
netlists (lane-bench-5 before the last edits, lane-bench-7 as committed).
The figures ``leaf_cycles`` (16), ``lookup_cycles`` (5) and
``rewrite_pipelines`` (4) are measured by the workload run as before.

Bad inputs
==========

``lane-bench`` was run on a copy of the sources (``LANE_ROOT``) whose SRAM
model ORs each write into the old word, as the kit's model does: all eleven
runs failed, first at cycle 658 of each with a lookup answered with unknown
bits (lane-bench-6). With ``tb/lane/pic_lane_tests.sv`` removed from the
copy the target stopped before any run, naming the missing file.

Survivors
=========

* 24 and 28 (``bank_idle``) change only how long a group write waits to
  enter the buffer while a group of its bank is in a pipeline. The
  interface allows a group write only between events or outstanding at an
  event's first slice, when no group is in a pipeline, and the branch in
  which a write waits (``rtl/pic_lane_table.sv:102``) is the one branch of
  the table path that no run reaches.
* 1 and 18 change the count of a bank's entries and groups in flight that
  holds reads back. With a table write and one holding for each pipeline a
  bank reaches its L + 1 entries but never needs more, as the
  specification says (Write buffer and ordering), and no run failed with
  either, the exact response times with the lane otherwise empty
  included.
* 101 and 108 (control) load the owner (101) or the table flag (108) of
  every entry of bank 0 except the one being inserted, in every cycle. No
  run failed with either.

Not checked
===========

* Inputs that the interface does not allow are not driven: a group write
  during an event, a slice without a credit or two events ahead, slices of
  one event with different fields, a table request while one is
  outstanding, ``scan_en`` high, and lookups or slices of groups that no
  table write has written.
* Response times are checked exactly only where the interface gives them:
  with the lookups idle and the lane otherwise empty, and for table
  requests between events. During an event only bounds are checked, and
  which lookup is forwarded is free.
* Credits carry no slice number, so a credit is tied to its slice only by
  counts, except for all-zero slices and single slices with the lane
  empty. That the next event's groups are read only from the edge after
  ``lane_done`` is not checked.

Whole run
=========

With the row ``pic_lane:mutants`` taken out of ``signoff/pending``, the
lane's whole run (lane-signoff-9, ``signoff run signoff/pic_lane.toml -j 8
--record`` at a9e375d, 18 minutes) ended::

  SIGNOFF PASS pic_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

on the lane of lane-signoff-8, whose layout did not change. It caught 26
of the 30 mutants (86.7%) and 18 of 20 in control logic, with setup
+7.1 ps, hold +9.7 ps, 37,915 placed cells and 52.4 mW. Its record wrote
the lane's figures to ``runs/signoff.csv``, which no longer holds
``bench_desc_cycles``, since this bench has no descriptor bus.
