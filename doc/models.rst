Protocol models
===============

The ordering rules of Sheffield-PIC are checked by two Murphi models in
``model/``, run by the explicit-state model checker Rumur. ``messages.m``
follows the messages between the event interface, the sequencer, a lane and
the APB command handshake, with resets of each clock domain at any time.
``lane.m`` follows one lane cycle by cycle: the lookup path, two rewrite
pipelines, two banks and the write buffer, with a core reset at any edge. Both
are built at the smallest sizes at which requests meet on one resource.

``make model`` (or ``make -C model``) builds both verifiers, runs them on four
threads with a five minute limit each, and fails when either reports an error,
runs out of time or does not print its result. It then applies each of the
deliberate faults in ``model/faults/`` to a copy of its model under
``build/model/`` and fails unless the verifier of that copy stops on an error.
The target installs nothing. It needs ``rumur`` and a C compiler, and runs
outside CI.

Message model
-------------

The model holds the event FIFO and completion FIFO of the event interface,
the sequencer, one lane and both sides of the APB command handshake. A rule
fires for every message that can be sent or taken in any order that the clocks
allow, and every message that arrives in a state that does not expect it is an
error (a slice into a full queue, a slice of a new event before lane_done, a
slice after slice_last, lane_done outside the wait for it, a second lane_done,
a table request during an event, a table response that nobody waits for).

Each event is sent as one or two slices, and each slice marks no group or one
group of the lane. Each group passes through the lane's group count into a
write buffer entry tagged with its event, and leaves it by its SRAM write. A
table command is a group write that enters the same buffer.

The clk_core and clk_evt registers are synchronous, so the model lets a core
reset first lower evt_ready, then reset the core, then release the core and
only then raise evt_ready again. pclk is asynchronous. Each side sees the
other's signals only through a synchronizer that may sample at any later time,
so pclk can miss a short ack pulse or a short core reset. The model relies on
one timing fact: pclk changes req, COMMAND or DATA only after clk_core has
sampled the last level of req. A pclk cycle (10 ns) is far longer than a
two-stage synchronizer in clk_core (833 ps a stage), so this holds by
construction once the crossing is bounded by its max delay.

The following properties are checked.

* A command is run at most once, and only with the COMMAND and DATA values
  that were current when COMMAND was written.
* A command reported done was run, and its result is its own.
* A command ends aborted only when a core reset overlapped it, and is never
  run after its end was reported, unless a pclk reset cut it off.
* Completions leave in event order, each event has at most one, and a
  completion is sent only when the lane holds none of the event's groups
  queued or in a pipeline.
* A core reset finds no buffer entry of an event whose completion was queued,
  and none of a table write whose response was sent.
* From every reachable state, all events and commands can be finished
  (delivered, or dropped by a reset rule) without a further reset. This is the
  deadlock check. Each domain has one reset in the run, and a reset may be
  spent before any traffic, so every configuration is also reached with no
  reset left, where the check cannot escape through one.

Lane model
----------

One rule firing is one clk_core edge, and the inputs of the edge (lookup
request, start of an event with its marked groups, table write, core reset)
are chosen freely. The lane has banks 0 and 1 and groups 0 to 3, with bank
index[0]. Pipeline k owns groups 2k and 2k+1, so each pipeline has work in both
banks. A codeword is represented by a version number, raised by one for every
rewrite or table write, and SRAM and buffer always hold whole codewords.

The lookup path follows the specification, section Lane: the request
register is loaded at edge 1, the bank latches the address at edge 2, the
buffer is searched during the next cycle, and the read register takes the
buffered codeword on a hit at edge 3. Later stages only delay the result. A
rewrite read uses the same bank access and buffer search, and the re-encoded
codeword is ready four edges after the read.

The following properties are checked.

* A lookup returns the newest codeword of its index as it stands in the cycle
  of its buffer search. Because that codeword never goes back (next item), a
  lookup never returns an entry older than one already returned, and it never
  returns a mixture of two codewords.
* The codeword visible for an index (buffer, else SRAM) is always the newest
  one that entered the buffer.
* A rewrite reads the newest codeword of its group, so no update is lost.
* Every marked group is rewritten exactly once in its event, and before
  lane_done.
* A core reset finds no buffer entry of an event after its lane_done, nor of a
  table write after its response, so rewritten values hold after the reset.
* No rewrite pipeline with work, and no buffered table write, waits more than
  five edges in a row without a bank access, for every lookup stream in which no bank is taken by
  lookups on more than two edges in a row. This bounded wait replaces a
  fairness assumption.

Rules of the specification
--------------------------

Writing the models required the following rules. Each must be carried into the
specification as stated.

APB command handshake:

1. pclk raises req only while it sees ack low. It takes the result while ack
   is high, lowers req, and reports the command done or aborted only once it
   sees ack low again.
2. The core takes a command only in its idle state with req high, and copies
   COMMAND and DATA into its own registers in that cycle.
3. The core lowers ack once it sees req low.
4. After its own reset the core samples req once. If req is high it raises ack
   with the result aborted without running the command, because it cannot tell
   whether it ran that command before the reset. If req is low it goes idle.
5. If the core sees req fall while a command is running, it finishes the
   command and returns to idle without raising ack.
6. The pclk side does not abort a busy command on its own view of the core
   reset. The abort always comes from the core (rule 4). The synchronized core
   reset is used only to refuse a COMMAND write with pslverr.
7. Writes to DATA0 to DATA7 while STATUS.busy is set complete with pslverr and
   change nothing, like a COMMAND write while busy.
8. COMMAND and DATA0 to DATA7 have no reset. The core can take a request in
   the cycles in which presetn clears req, and must then copy the complete
   command.
9. pclk changes req, COMMAND or DATA only after clk_core has sampled the last
   level of req (the max-delay bound of the crossing must stay well below one
   pclk cycle). pclk leaves reset only after clk_core has seen req low.
10. STATUS reads 0 after a pclk reset. A command cut off by a pclk reset has no
    status. The core finishes it if it had taken it.
11. STATUS.aborted means that the command may or may not have taken effect. A
    group write may have reached SRAM. An aborted command never takes effect
    after STATUS shows the abort.
12. A command whose request is pending when the core leaves reset ends
    aborted.

Events:

13. The order between a waiting event and a waiting table command is free.
    The model explores both orders. Taking the command first keeps a stream of
    events from starving APB.
14. A clk_evt reset during an event marks that event's completion for
    discarding. The sequencer still collects every lane_done and then drops
    the completion.
15. When the completion FIFO is full, the sequencer holds the completion and
    starts nothing new.
16. A core reset leaves the completion FIFO as it is, so completions already
    queued are still delivered.

Lane:

17. The marked groups of a slice are shared between the pipelines by the
    index bits above the bank bits. Pipeline k takes the groups with
    (index >> 2) mod L = k, so each pipeline has groups in every bank.
18. Bank arbitration in each cycle runs in this order: the lookup, then each
    pipeline on its first-claim bank (k + t) mod 4 if it has work there, then
    each pipeline in index order on the lowest free bank where it has work,
    then buffered table writes in the banks still free.
19. On its bank a pipeline writes back its own buffered group before it reads
    a new one.
20. A re-encoded group enters the buffer at the edge it becomes ready. Free
    entries are counted at the start of the cycle, so an entry freed at that
    edge is not reused in it, and pipeline 0 wins the last free entry. A
    pipeline without an entry stalls whole and reads nothing, but its
    write-backs go on.
21. A codeword for an index already buffered replaces that entry's codeword and
    takes over its write-back. If the old codeword is written to SRAM at the
    same edge, the entry stays with the new codeword.
22. lookups and rewrite reads search the buffer as it stands after the edge of
    their bank access.
23. lane_done requires slice_last taken, no group queued or in a pipeline, and
    no buffer entry written by the event.
24. A table write enters the buffer only while no event is in progress and an
    entry is free, and responds once its entry has left.

Results
-------

Both models pass. The runs below used four threads on the project machine.

.. list-table::
   :header-rows: 1

   * - model
     - sizes
     - states
     - rules fired
     - time
   * - messages
     - 1 lane, 2 events of up to 2 slices, queue depth 2, write buffer 2, event FIFO 2, completion FIFO 1, 2 commands, 1 reset per domain
     - 8,185,430
     - 36,710,050
     - 96 s
   * - lane
     - 2 banks, 4 groups, 2 pipelines, write buffer 2, pipeline depth 4, 2 events, 1 table write, 1 core reset, lookup run at most 2
     - 4,939,644
     - 25,477,316
     - 99 s

A whole ``make model``, with the five kept faults, takes 3 min 20 s. Each
fault is caught in under a second. The message model with two lanes and one
command was stopped at the five
minute limit with more than 31 million states, so it runs with one lane.

Under rules 23 and 24 the write buffer is empty whenever an event or a table
write starts. Replacement of a buffered codeword (rule 21) and forwarding to a
rewrite read are then never used, which a run of the lane model with an error
on either confirmed over the full state space. Only the lookup path uses the
buffer's codewords. Both mechanisms stay in the model and the design because
they are cheap and keep the lane correct if the drain condition is ever
relaxed.

What the models leave out
-------------------------

* The message model has one lane, so lane_done collection from several lanes
  is not explored. The sequencer's wait for all lanes is the same test
  repeated, and each lane's messages are independent.
* The queue depth is 2 and the event FIFO 2, against 4 in the design. The
  completion FIFO has one entry.
* Table reads and counter reads, rejected events, lane_uncorrectable, the
  contents of slices and groups, and lookups in the message model are left
  out.
* The lane model has 2 banks and 2 rows instead of 4 banks and 256 rows, and
  each event is one slice (slices, queue and credits are in the message
  model).
* SEC-DED, uncorrectable groups (which are not written) and flags are left
  out. The codeword is a version number.
* Each domain is reset once per run. Longer reset sequences are covered only
  through the states they share with the checked ones.
* The timing fact of rule 9 is assumed, not checked. Static timing of the
  crossing must show it.

Counterexamples
---------------

Each fault below was made in a copy of a model under ``build/model/``. The
faults marked as kept are run again by ``make model``. The last two entries
were found in the plan itself, before rules 6 and 9 were written. Each entry
ends with the bench test that covers it.

**lane_done without the drain condition** (message model, kept). The lane raised
lane_done with the event's only group still in the write buffer, the
completion was queued, and a core reset followed. The verifier reported
"core reset loses groups of a completed event". Bench test: an event that
marks one group of lane 0, with a lookup stream on that group's bank holding
its write-back, then rst_core_n asserted in the first cycle after cpl_valid.
After the reset a table read of the group must return the rewritten
codeword.

**Table write done before its SRAM write** (message model, kept). The lane
responded when the table write entered the buffer, and a core reset followed
while the entry was still buffered. The verifier reported "core reset loses a
table write reported done". Bench test: a group write by APB to a bank held by
a lookup stream, rst_core_n asserted in the first cycle after STATUS.done is
read, then a group read must return the written codeword.

**Request pending at reset exit taken as new** (message model, kept). This is the
core-reset half of the toggle handshake. The core took a command, issued it to
the lane, was reset, and on leaving reset took the still-high req as a new
command. The verifier reported "command run twice". Bench test: rst_core_n
asserted for a few clk_core cycles while a group write is running, after an
odd number of earlier commands. STATUS must end with aborted set and busy
clear, the group counter of the lane must count the write at most once, and
the next command must run with its own DATA.

**Command registers cleared by presetn** (message model, scratch copy). With
COMMAND and DATA reset by presetn, the core sampled req high just before a
pclk reset and copied the cleared registers. The verifier reported "command
taken from reset registers". This led to rule 8. Bench test: presetn asserted
in the cycle after a COMMAND write, then no table changes other than the
command's own, and an APB access in the first cycle after presetn rises.

**No fallback bank** (lane model, kept). With the rotating first claim only, an
event marking group 0 met lookups to bank 0 on every edge at which pipeline 0
claimed it. Bank 0 was free every other edge, yet pipeline 0 never read its
group. The verifier reported "rewrite pipeline starved" after six edges. This
is the design review's case R2. Bench test: during a one-group event, lookups
every cycle to bank (k + t) mod 4 of the group's pipeline k, and the
completion must arrive within the specification's bound.

**Lookup without buffer forwarding** (lane model, kept). A lookup of group 1 latched
its address at the edge at which a table write of group 1 entered the buffer,
and returned the SRAM word. The verifier reported "lookup returned an old
entry". Bench test: a group write by APB to a bank held by a lookup stream,
with a lookup to that group in every cycle. Each lookup after the write's
entry enters the buffer must return the new entry with flag bit 2 (forwarded)
set, and no later lookup may return the old one.

**pclk aborts on its view of the core reset** (message model, plan). The plan
has each side's reset state synchronized into the other, and a pclk side that
ends a busy command aborted when it sees the core reset. A core reset shorter
than the synchronizer delay ended before pclk saw it. The core left reset with
req still low, pclk then raised req, the core took the command, and pclk,
seeing the core reset late, reported the command aborted and went idle. The
core then ran the command after software had seen the abort. The verifier
reported "command run after its end was reported". With a second command the
old run's ack could also be taken as the new command's done. Rule 6 removes
the pclk-side abort and leaves it to the core. Bench test: rst_core_n pulsed
for three clk_core cycles in the same pclk cycle as a COMMAND write, then a
second command as soon as busy clears. Both must end with a status, the first
must take effect before the second or not at all, and the second must report
its own result.

**Stale request after an abort** (message model, plan). In the same variant,
the core took a command on a req level it had sampled before pclk lowered it,
after DATA had been written again, and ran it with the new DATA. The verifier
reported "command run from stale registers". This led to the timing rule 9.
Bench test: a DATA write in the first pclk cycle after a command ends aborted.
The group that the aborted command names must afterwards hold either its old
codeword or the DATA written before that command, never the new DATA.

Open points
-----------

The register map lists "core in reset" as a cause of STATUS.error, while the
specification, section Ports of pic_top, has a COMMAND write during a core
reset end with pslverr and do nothing. The model follows the latter and sets
no status for such a write. One of the two must be changed so that they
agree.
