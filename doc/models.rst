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
``build/model/`` and fails unless the verifier of that copy stops with the
error named on the edit's ``# expect:`` line.
The target installs nothing. It needs ``rumur`` and a C compiler, and runs
outside CI.

Message model
-------------

The model holds the event FIFO and completion FIFO of the event interface,
the sequencer, one lane and both sides of the APB command crossing as the
RTL builds them. A rule fires for every message that can be sent or taken in
any order that the clocks allow, and every message that arrives in a state
that does not expect it is an error (a slice into a full queue, a slice of a
new event before lane_done, a slice after slice_last, lane_done outside the
wait for it, a second lane_done, a table request during an event, a table
response that nobody waits for).

Each event is sent as one or two slices, and each slice marks no group or one
group of the lane. Each group passes through the lane's group count into a
write buffer entry tagged with its event, and leaves it by its SRAM write. A
table command is a group write that enters the same buffer.

The clk_core and clk_evt registers are synchronous, so the model lets a core
reset first lower evt_ready, then reset the core, then release the core and
only then raise evt_ready again. The crossing follows the RTL rule for rule.
On the pclk side these are the four handshake states (idle, pending, request,
release), the request, the aborted flag of the release, COMMAND and DATA
without reset, and an APB transfer whose pslverr and write enable are decided
in its setup cycle and used at the end of its access cycle. On the core side
these are the busy, ack and wait levels, the command take with its priority
over a waiting event, and the copy of COMMAND and DATA at the take. Each of
the five levels that cross (request and live into clk_core, busy, ack and
wait into pclk) has its own synchronizer, which may take the new level at any
later time and has no reset.

Two timing facts bound the synchronizers, and the model assumes both.

* The core sees a level of the request before the next pclk edge can change
  the request, COMMAND or DATA, because a pclk cycle (10 ns) is far longer
  than two clk_core stages (1.7 ns).
* A reset lasts at least 40 ns, four pclk edges. A core reset is released only
  after pclk has seen wait and left its pending and request states. A pclk
  reset is released only after the core has seen the request low and the APB
  side in reset, and after pclk sees a busy level that a command taken at the
  start of the reset raised.

The following properties are checked.

* A command is run at most once, never after its end was reported, and only
  with the COMMAND and DATA values that were current when COMMAND was
  written.
* A command reported done was run, and the acknowledge that it took was its
  own.
* A command ends aborted only when a core reset overlapped it, and ends with
  error only if it never ran.
* A COMMAND write refused with pslverr starts nothing, and one completed
  without pslverr is stored.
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

Writing the models required the following rules of the events and the lane.

The APB command crossing is the RTL's, as the specification, section APB
command crossing, describes it.

Events:

1.  A command that the core can take goes ahead of a waiting event, which
    keeps a stream of events from starving APB.
2.  A clk_evt reset during an event marks that event's completion for
    discarding. The sequencer still collects every lane_done and then drops
    the completion.
3.  When the completion FIFO is full, the sequencer holds the completion and
    starts nothing new.
4.  A core reset leaves the completion FIFO as it is, so completions already
    queued are still delivered.

Lane, as modelled (the RTL's dispatch differs, section What the models leave
out):

5.  The marked groups of a slice are shared between the pipelines by the
    index bits above the bank bits. Pipeline k takes the groups with
    (index >> 2) mod L = k, so each pipeline has groups in every bank.
6.  Bank arbitration in each cycle runs in this order: the lookup, then each
    pipeline on its first-claim bank (k + t) mod 4 if it has work there, then
    each pipeline in index order on the lowest free bank where it has work,
    then buffered table writes in the banks still free.
7.  On its bank a pipeline writes back its own buffered group before it reads
    a new one.
8.  A re-encoded group enters the buffer at the edge it becomes ready. Free
    entries are counted at the start of the cycle, so an entry freed at that
    edge is not reused in it, and pipeline 0 wins the last free entry. A
    pipeline without an entry stalls whole and reads nothing, but its
    write-backs go on.
9.  A codeword for an index already buffered replaces that entry's codeword and
    takes over its write-back. If the old codeword is written to SRAM at the
    same edge, the entry stays with the new codeword.
10. lookups and rewrite reads search the buffer as it stands after the edge of
    their bank access.
11. lane_done requires slice_last taken, no group queued or in a pipeline, and
    no buffer entry written by the event.
12. A table write enters the buffer only while no event is in progress and an
    entry is free, and responds once its entry has left.

Results
-------

Both models pass. The message model first stopped on two pslverr faults of
the RTL (section Faults found in the RTL). pic_apb now stores or refuses a
COMMAND write by the wait level that its pslverr was decided on, and the
message model then holds over its full state space: the RTL's crossing runs no
command twice, none from stale registers, ends every cut-off command aborted,
and does not deadlock, under the two timing facts. The runs used four threads.

.. list-table::
   :header-rows: 1

   * - model
     - sizes
     - states
     - rules fired
     - time
     - result
   * - messages, before the pslverr fix
     - 1 lane, 1 event of up to 2 slices, queue depth 2, write buffer 2, event FIFO 1, completion FIFO 1, 2 commands, 1 reset per domain
     - 2,566
     - 6,199
     - under 1 s
     - error: COMMAND write completed without pslverr was not stored
   * - messages, after the pslverr fix
     - as above
     - 16,154,037
     - 82,666,110
     - 242 s
     - no error
   * - lane
     - 2 banks, 4 groups, 2 pipelines, write buffer 2, pipeline depth 4, 2 events, 1 table write, 1 core reset, lookup run at most 2
     - 4,939,644
     - 25,477,316
     - 115 s
     - no error

The message model with two events and an event FIFO of two was stopped at the
five minute limit after more than 62 million states, so it runs with one
event. The message model's 242 s was measured on a loaded machine and is
close to the five minute limit.

Each kept fault must stop its verifier with the message named in its edit,
and all six do: "core reset loses groups of a completed event", "core reset
loses a table write reported done", "command run after its end was reported"
(a core that takes a request while wait is high), "COMMAND write completed
without pslverr was not stored" (the pslverr fault below, storing by the wait
level of the access cycle), "rewrite pipeline starved" and "lookup returned an
old entry". A whole ``make model`` took 6 minutes 25 seconds.

What the models leave out
-------------------------

* The message model has one lane and one event, so lane_done collection from
  several lanes and completion order between events are not explored. The
  sequencer's wait for all lanes is the same test repeated, and each lane's
  messages are independent.
* The queue depth is 2, the event and completion FIFOs 1, against 4 in the
  design.
* Table reads and counter reads, index range errors, rejected events,
  lane_uncorrectable, the contents of slices and groups, and lookups in the
  message model are left out. STATUS is represented by the outcome of each
  command.
* The lane model assigns groups to pipelines by index and claims the lowest
  free bank as fallback (rules 5 and 6 above). The RTL instead shares each
  bank's next group among all pipelines, picks the fallback bank in rotation
  order after the claim, drains rewrite entries in unused bank cycles, and
  has the claimant write back its own buffered entry and any other
  pipeline only the lowest entry (specification, section Lane). The RTL's
  dispatch and write-back order are covered by the testbench only, until the
  lane model is brought to it.
* The lane model has 2 banks and 2 rows instead of 4 banks and 256 rows, and
  each event is one slice (slices, queue and credits are in the message
  model).
* SEC-DED, uncorrectable groups (which are not written) and flags are left
  out. The codeword is a version number.
* Each domain is reset once per run.
* The two timing facts are assumed, not checked. Static timing of the
  crossing (its max-delay bound) and the reset width of the interface must
  hold them.

Counterexamples
---------------

Each fault below was made in a copy of a model under ``build/model/``. The
faults marked as kept are run again by ``make model``. Each entry ends with
the testbench case that covers it.

**lane_done without the drain condition** (message model, kept). The lane
raised lane_done with the event's only group still in the write buffer, the
completion was queued, and a core reset followed. The verifier reported "core
reset loses groups of a completed event". Testbench: +test=reset_core, an
event whose only write-back is held by lookups on its bank, reset in the cycle
after cpl_valid, then a table read of the group returns the rewritten
codeword.

**Table write done before its SRAM write** (message model, kept). The lane
responded when the table write entered the buffer, and a core reset followed
while the entry was still buffered. The verifier reported "core reset loses a
table write reported done". Testbench: +test=reset_core, a table write held
in the write buffer, reset in the cycle after STATUS shows done, then a group
read returns the written codeword.

**Request taken while wait is high** (message model, kept). Without the wait
level in its take condition, the core took a request still high from before
its reset, after pclk had seen wait and reported the command aborted. The
verifier reported "command run after its end was reported". Testbench:
+test=reset_core, rst_core_n asserted while a group write is running after an
odd number of commands. STATUS ends aborted, the lane's group counter counts
the write at most once, and the next command runs with its own DATA.

**No fallback bank** (lane model, kept). With the rotating first claim only,
an event marking group 0 met lookups to bank 0 on every edge at which pipeline
0 claimed it, and the verifier reported "rewrite pipeline starved" after six
edges. This is the design review's case R2. Testbench: +test=races, a
full-rate stream on one bank of lane 0 holds the event and a half-rate one
lets it finish.

**Lookup without buffer forwarding** (lane model, kept). A lookup latched its
address at the edge at which a table write entered the buffer and returned
the SRAM word. The verifier reported "lookup returned an old entry".
Testbench: +test=errors, raw writes held in the write buffer by a lookup
stream on their bank, with lookups of the group in every cycle.

**Core reset shorter than the pclk synchronizer** (message model, timing
fact). Without the reset width, a core reset came and went before pclk saw
wait. pclk raised the request, the core lowered wait before it saw the
request, and pclk then saw the old wait level, reported the command aborted
and went idle while the core took and ran it. The verifier reported "command
run after its end was reported". Every reset must therefore be held for the
interface's 40 ns. Testbench: none, since the testbench holds every reset for
at least 60 ns.

**Busy hidden by a short pclk reset** (message model, timing fact). The core
took a command as presetn fell. Without the reset width, pclk left reset
before it saw busy, accepted a second command, and took the first command's
ack as the second's. The verifier reported done with another command's
result. Testbench: +test=reset_apb, presetn in the pclk cycle after a
COMMAND write, then a COMMAND write as soon as the reset ends, which must be
refused while busy reads 1.

Faults found in the RTL
-----------------------

pic_apb decides pslverr for a COMMAND write in the setup cycle from the
synchronized wait level, but stores the command and opens it at the end of
the access cycle from the wait level seen then. When wait changes between the
two pclk edges, the outcome splits.

#. Wait falls between setup and access (the first edge at which pclk sees the
   core out of reset). The write ends with pslverr = 1, yet COMMAND is stored
   and the command runs. The verifier, with the first check alone, reported
   "COMMAND write refused with pslverr started a command" after a core reset,
   pclk seeing wait, the setup, the core leaving reset and lowering wait, pclk
   seeing wait low, and the access. A simulation of pic_apb alone showed
   pslverr = 1 in the access cycle and the request raised after it.
#. Wait rises between setup and access. The write ends with pslverr = 0, but
   COMMAND keeps its old value and STATUS shows error. The verifier reported
   "COMMAND write completed without pslverr was not stored" (2,566 states).

Testbench case for both: release rst_core_n so that the synchronized wait
level falls in the pclk cycle between the setup and access edges of a COMMAND
write, and assert rst_core_n so that it rises there, in each case checking
that pslverr = 1 goes with STATUS.error alone and an unchanged COMMAND, and
pslverr = 0 with a started command. Deciding the command's acceptance in the
setup cycle from the same wait level, as pslverr is, removes both, and pic_apb
now does so. The old behaviour is kept as the fault
``command_stored_on_access_wait``, which the message model catches.
