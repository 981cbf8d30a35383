=============================
Sheffield-PIC specification
=============================

Sheffield-PIC is the bulk next-hop rebind engine of a service-provider router
ASIC. When the failure-detection block reports a failed adjacency, the engine
rewrites every next-hop group that uses it while lookups of those groups go
on. An event names the failed adjacency. The sequencer reads the adjacency's
summary, walks the leaf bitmaps that it points to, and sends each leaf to
eight lane partitions as 32-bit slices. Each lane reads every group that its
slice marks, corrects it, changes the matching members, re-encodes it and
writes it back. The completion is returned once every rewritten group is in
its SRAM. The chip carries four copies, one per packet-processing quadrant.

The block is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V,
100 C) as one top level and one hardened lane placed eight times, about
270,000 cells and 44 SRAMs in all. Ports, formats, registers and the outcome
wherever requests meet are defined in the interface.

Levels and names
================

=========  ==========  ====================  ===========================  ==================================================
level      module      instances             clocks                       size
=========  ==========  ====================  ===========================  ==================================================
top        pic_top     1                     clk_core, clk_evt, clk_fab,  30,000 own cells planned, about 11,500 after
                                             pclk, scan_clk               synthesis; 4 fakeram_256x64, 8 fakeram7_256x256
lane       pic_lane    u_lane0 to u_lane7    clk_core (scan_clk in        30,000 cells planned; 4 fakeram_256x128
                                             shift)
=========  ==========  ====================  ===========================  ==================================================

Both levels have two modes, func (``scan_mode`` and ``scan_en`` at 0) and
shift (both at 1). The sizing parameter L is ``REWRITE_PIPELINES`` in the
package ``pic_pkg``. Its range is 1 to 4 and its value is 4. It is set in the
package and never by an instance override, because the hardened lane must be
instantiated as written. It was chosen after the first synthesis as the value
that brings the lane nearest 30,000 cells.

=====  ===============================  ===============================
L      lane cells, synthesis of the     lane cells, flow sweep
       lane RTL                         (record Lane synthesis, d555aaf)
=====  ===============================  ===============================
1      13,366                           14,065
2      17,782                           19,537
3      23,269                           25,668
4      25,729                           29,878
=====  ===============================  ===============================

The two columns come from different runs of the same RTL and agree on the
choice. The top's own logic is about 11,500 cells after synthesis (record pic_top:
first placement), far below the estimate of 30,000. Nothing is added to reach
the estimate, and the top's outline is set by the lane row, not by its own
cells.

Function
========

The sequencer takes one event at a time from the event FIFO. The formats
and operations are those of the interface, sections Data formats, Events and
Completions.

#. An event with operation 3 is rejected at once, with no table read. After
   ECO 1 it is a scrub (section ECO 1: scrub events).
#. The summary of adjacency ``a`` is read from summary SRAM ``a[9:8]``, row
   ``a[7:0]``.
#. An invalid summary or an empty mask sends one all-zero slice, with
   ``slice_last``, to every lane. A valid summary whose leaf base plus the
   number of set mask bits exceeds 2048 is rejected, and nothing is sent.
#. Otherwise the mask is walked from bit 0. For the ``k``-th set bit ``b``,
   leaf ``n`` = base + ``k`` is read from the eight leaf SRAMs in one cycle,
   and slice ``p`` goes to lane ``p`` with ``slice_block`` = ``b``. One leaf
   is issued a cycle while every lane holds a credit. The last leaf carries
   ``slice_last``.
#. When all eight lanes have raised ``lane_done``, the completion is pushed
   with the OR of the lanes' ``lane_uncorrectable`` and the number of leaves
   walked, unless a reset of the event interface has dropped it.

The next event's first slice is issued only after the previous event's
``lane_done`` has come from all eight lanes, which means that every group of
that event is in its SRAM. A table command that the core has taken runs in
the gap between two events, before the next event is taken.

Data formats
============

The group, codeword, SEC-DED code, summary, leaf, event and completion
formats are seen at the ports and are defined once, in the interface, section
Data formats. Two changes from the first plan are part of them: bits 95:88 of
a group are the slot-enable mask, which only software writes, and the backup
pointer has 16 bits (111:96). The requirements do not fix the pointer's
width. An event matches only members whose enable bit is set, so an unused
slot (member 0 with its active bit clear) can never be activated by
operation 1 or 2.

The storage of each table follows from the data flow.

=======================  ======================================================
table                    storage
=======================  ======================================================
groups                   lane ``g[2:0]``, local index ``x = g[12:3]``; bank
                         ``x[1:0]``, row ``x[9:2]``; one 128-bit codeword a
                         row, half 0 in bits 63:0
summaries                SRAM ``a[9:8]`` of four fakeram_256x64, row
                         ``a[7:0]``
leaves                   leaf SRAM ``p`` holds slice ``p`` of every leaf; row
                         ``r`` holds the slices of leaves 8r to 8r+7 as eight
                         32-bit fields, leaf ``n`` at row ``n[10:3]``, field
                         ``n[2:0]``
=======================  ======================================================

Consecutive groups of a lane fall in different banks, so a sequential lookup
sweep spreads over all four. One read of row ``n[10:3]`` in all eight leaf
SRAMs gives every slice of leaf ``n``, and each slice goes straight north
into its own lane, so no 256-bit bus crosses the die. A leaf write permutes
the natural bitmap into slices and is a read-modify-write of one row in all
eight leaf SRAMs. A summary write replaces a whole 64-bit row.

Units of the top
================

================  ==========  ===========================================================
unit              clock       role
================  ==========  ===========================================================
u_event_if        clk_evt     event input register and 4-entry event FIFO read by the
                              core; 4-entry completion FIFO and output register
u_sequencer       clk_core    summary read, mask walk, leaf issue under credits,
                              ``lane_done`` collection, completion, table commands
                              between events, counters 32 to 35
u_index           clk_core    the four summary and eight leaf SRAMs behind wrappers,
                              field select, per-lane slice registers, leaf
                              read-modify-write
u_apb             pclk        APB registers and the request side of the command crossing
u_desc_west,      clk_fab     one 552-bit register stage each (pic_desc_stage), no reset
u_desc_east
u_lane0 to 7      clk_core    the lanes
clock muxes                   u_clk_core_mux, u_clk_evt_mux, u_clk_fab_mux,
                              u_pclk_mux (pic_clock_mux): the functional clock, or
                              scan_clk when ``scan_mode`` is 1
================  ==========  ===========================================================

Every SRAM, clock gate, clock mux and synchronizer is behind a wrapper
(pic_sram_256x64, pic_sram_256x256, pic_sram_256x128, pic_clock_gate,
pic_clock_mux, pic_reset_sync, pic_sync). Each SRAM wrapper holds the kit
macro as ``u_ram``. The macros read first, write the whole word, and give read
data after the edge that latched the address.

Each lane's slice is registered next to its leaf SRAM, with the event's
control fields, so the slice leaves a top register within about 30 um of the
lane's south edge. The table request data is one bus to all eight lanes with
a valid for each, and the sequencer selects the addressed lane's response.

Lane
====

The lane holds 1,024 groups in four banks of fakeram_256x128. Each bank
makes one access a cycle, a read or a write. A lookup always wins its bank.

Lookup path
-----------

The path has a fixed latency of five cycles from request pin to response pin.
The top adds only port buffers.

======  ============================================================================
edge    action
======  ============================================================================
1       the request register at the lane's north edge takes valid and index
2       bank ``index[1:0]`` latches row ``index[9:2]``; the index is registered,
        and the write buffer is searched for it in the following cycle
3       the read register takes the SRAM data, or the buffered codeword on a hit,
        with the forwarded flag
4       the SEC-DED decoder's result and flags are registered
5       the output register at the north edge is loaded; the response is at the
        pins until edge 6
======  ============================================================================

Every result, forwarded or not, goes through the one decoder in the cycle
after the read register, which leaves the correction and the forwarding
choice a cycle each.

Rewrite pipelines
-----------------

Each of the L pipelines has the stages read, read register, correct, match
and replace, and re-encode. A group read at edge ``t`` is ready for write-back
at edge ``t+4``. A pipeline makes at most one bank access a cycle, either the
read of a pending group or the write-back of one of its own finished groups,
so it finishes a group every second cycle, and a lane finishes a full slice of
32 groups in 64/L cycles (16 at L = 4) with the lookups idle.

The match stage takes the failed adjacency, replacement and operation of the
current event from the dispatcher, which keeps one copy for the current event
and one for the next. Each copy is loaded from every slice of its event as
the slice arrives. Operation 3 matches like the others and changes nothing,
so its groups are only corrected and re-encoded. A group whose result is
uncorrectable leaves the pipeline at the match stage without a write-back.

Groups are not assigned to pipelines. The dispatcher keeps, for each bank, the
next pending group of the current event in that bank, taken from the lowest
queue entry that still has a marked group there. Whichever pipeline is granted
the bank for a read takes that group, and the next one is picked a cycle
ahead. A read starts only when the bank's buffer entries and its groups in
flight leave room for the group's write-back, and not while a table write
waits for that bank.

Bank arbitration
----------------

Pipeline ``k`` has first claim on bank ``(k + t) mod 4`` in cycle ``t``, so
at L = 4 every bank is claimed in every cycle. A pipeline has work in a bank
when it finishes a group of that bank in this cycle, when it owns a buffered
write-back there (in a bank that is not its first claim: when it owns the
bank's lowest write buffer entry), or when the bank has a pending group that
may be read. In
each bank and cycle the access goes to the first of:

#. a lookup of that bank;
#. the pipeline whose first claim it is, if it has work there;
#. a pipeline without an access in its own claimed bank (taken by a lookup,
   or no work there). Each such pipeline picks one free bank, the bank of its
   finished group first, else the first bank after its claim in rotation
   order where it has work. A bank picked by several goes to the one with a
   finished group, else to the lowest ``k``;
#. a table read, then the write-back of the bank's lowest buffered entry,
   table write or rewrite alike.

In its granted bank a pipeline writes its finished group straight to the
SRAM, else writes back its own buffered entry (in the bank of its first
claim; in any other bank only the bank's lowest entry), else reads the
pending group. A finished group that gets no access enters the write buffer.
A bank in which a group finishes in this cycle takes no other buffered
write-back.

A pipeline holds at most one buffered entry of a bank, which is therefore its
oldest there. At L = 4 every bank is claimed in every cycle and a pending
group is work for the claimant, so a pipeline reads a bank only as its
claimant, and then only while it holds no entry there; the group finishes at
its next claim of the bank. The entry to write back is chosen from registers,
ahead of the grant, so that the grant does not reach the write data: a
claimant that owns an entry in its bank has work there and takes the bank
whenever no lookup does, so only the claimant's entry or the bank's lowest
entry can be written back in a cycle, and the claimant is known a cycle
ahead. An assertion in the write buffer checks that no pipeline holds two
entries of a bank.

A bank's rewrites stop only while lookups take every one of its cycles, and
the event's completion then waits. A sequential lookup sweep takes each bank
a quarter of the time and cannot starve a pipeline, because the pipeline
falls back to another bank.

Write buffer and ordering
-------------------------

Every re-encoded group and every table write enters the write buffer, which
holds the local index, the 128-bit codeword and the owner (a pipeline or the
table path). It has L + 1 entries for each bank (5 at L = 4). Reads are held
back so that a bank's entries can never run out, as above: the entries and
groups in flight of a bank never exceed L + 1. A pipeline holds at most one
entry of a bank and does not read a bank where it holds one, so the rewrites
can take at most L entries and the last one is left for a table write. While
lookups take every cycle of a bank, its groups in flight finish into the
buffer and no further group of it is read. An entry for an
index already in the buffer replaces that entry's codeword, and a
write-through of an index retires its older entry. Lookups, rewrite reads and table
reads search the buffer and take its codeword on a hit. An entry leaves only
after its SRAM write.

These rules keep a lookup consistent with the rewrites.

* A group's new codeword is in the buffer from the cycle it is re-encoded
  until its SRAM write, and in the SRAM from then on, so a lookup never sees
  the old entry after it has seen the new one.
* A codeword is written to the SRAM in one access, so no lookup sees half of
  it.
* A group with an uncorrectable result is not written and sets the lane's
  uncorrectable flag for the event. A group is written back whether or not a
  member matched, which repairs a corrected error.
* A table write waits until no group of its bank is in a pipeline, and new
  reads of that bank are held back meanwhile (``bank_idle`` and the read
  guard in the RTL). No group then finishes in that bank in the cycle, so
  the buffer takes one new entry at a time, and no group read before the
  write can be written back after it. The write answers once no entry of its
  group is left in the buffer.

The top sends table commands only between events, so a table write and a
rewrite do not meet in the buffer. At the lane's own ports a write can arrive
during an event. It then takes over a buffered rewrite entry of its group,
and a later rewrite read of the group takes its codeword, which keeps one
order for lookups. The entry taken over no longer counts as the event's, so
``lane_done`` does not wait for it, and a reset before the write's SRAM
write loses the rewrite too. The interface does not allow such a write
(section Where requests meet).

Slice queue and lane_done
-------------------------

Each slice is registered at the lane's south edge and enters the first free
entry of the slice queue, which has four, in the next cycle. A slice that
finds no free entry is lost, which the credits prevent. Every entry of the
current event feeds the per-bank picks, so a bank's groups are read from
later slices while an earlier slice still waits for a busy bank. A marked bit
is cleared when the bank takes its group's read. An entry with no marked bit
left frees, with a ``slice_credit`` pulse a cycle later. One entry frees in a
cycle at most, the lowest first, and an all-zero slice frees at once.

Each entry carries the parity of its event. The parity of arrivals flips with
every ``slice_last`` that arrives, and that of the current event with every
``lane_done``. Entries of the next event are therefore queued, and freed when
all-zero, but not picked from until the cycle after ``lane_done`` of the
current one. A slice of the event after the next would carry the current
event's parity and join it. ``lane_done`` is a one-cycle pulse raised once
the slice with ``slice_last`` has entered the queue, no entry of the event
has a marked bit left, no pipeline holds a group, and the write buffer holds
no rewrite entry. A completed event therefore survives a later reset, which
clears the buffer. ``lane_uncorrectable`` is registered with ``lane_done``
and holds until the next one. No group of a new event is started until then.

The lane's four counters (interface, section Counters) sit beside the
decoders and the buffer and are read through ``table_req_op`` 3.

Lane reset
----------

The lane's ``rst_n`` comes from a register of the top and is used
synchronously. It clears the valid bits of the lookup path, the slice
register and queue, the event parities, the pipelines, the write buffer, the
bank claims, the table request's state and the counters. Data registers have
no reset, and the SRAMs are never cleared. The macros have no reset either,
so a write-back granted in the cycle before the first reset edge is still
made. The outcomes at the ports are given in the interface, section Resets.

Clocks
======

==========  ===========  =======================  ================================  ==================
clock       period       source                   registers                         insertion at SS
==========  ===========  =======================  ================================  ==================
clk_core    833.3 ps     core PLL                 lanes, sequencer, index, lookups  650 ps at most
clk_evt     1666.6 ps    chip divider from the    event interface                   650 ps at most
                         core PLL, phase aligned
clk_fab     714.2 ps     fabric PLL,              descriptor stages only            380 ps at most
                         asynchronous
pclk        10 ns        management clock,        APB registers                     not limited
                         asynchronous
scan_clk    5 ns         tester, shift only       every flip-flop through the four  not limited
                                                  clock muxes
==========  ===========  =======================  ================================  ==================

clk_core and clk_evt are timed together, as related clocks, with every
clk_evt rising edge on a clk_core rising edge. Paths between them need no
synchronizer, and their hold is met by balancing the two trees. The event
FIFO is written on clk_evt and read on clk_core as ordinary timed paths.

pclk crosses to clk_core only through the command handshake on pic_sync. The
command and data registers are held stable while they are copied, which makes
them a qualified crossing. Those paths are bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``. No clock groups are
declared. clk_fab has no path to another functional clock.

Skew is held to 60 ps among the flip-flops of one clock at one level, and to
120 ps between lane and top flip-flops of clk_core and between clk_core and
clk_evt flip-flops.

Resets
======

``rst_core_n``, ``rst_evt_n`` and ``presetn`` are asynchronous. Each is
synchronized by a two-stage pic_reset_sync, and registers use the
synchronized reset synchronously, since no ASAP7 scan flip-flop has an
asynchronous reset. The clocks run during reset. In shift mode the
synchronized resets are held released. The descriptor stages have no reset.
The SRAMs are never cleared.

Core reset alone
----------------

``rst_core_n`` is synchronized on clk_evt, so that ``evt_ready`` can fall
before the core enters reset. A gate in the same cycle would not meet the
output budget of ``evt_ready``. The order, in clk_evt edges after the
synchronizer's output falls at edge E, is:

======  =====================================================================
edge    action
======  =====================================================================
E+1     ``evt_ready`` (a register) cleared, with the first clk_evt stage of
        the core reset
E+2     ``core_run``, the second clk_evt stage, cleared
E+2.5   the clk_core core reset register cleared
E+3     sequencer, index, counters 32 to 35 and the core side of the command
        crossing take their reset values, and the event FIFO is emptied; each
        lane's reset register is cleared
E+3.5   the lanes clear their queue, pipelines, buffer, lookup path and
        counters
======  =====================================================================

Release runs the same chain, with the lanes a clk_core cycle behind the core.
After the synchronizer's output rises at edge R, ``core_run`` is set at R+2,
the core reset register at R+2.5, and the core runs from R+3. ``evt_ready``
is set at R+3, and the lanes' reset registers at R+3.5, so the lanes leave
reset after ``evt_ready`` has risen and before any event can reach them. A
lookup sampled before the first clk_core edge after R+3.5 gets no answer.

The event in progress is dropped without a completion. Completions already in
the completion FIFO or output register are kept and delivered, because their
events' groups are all in the SRAMs. A table command in progress ends with
STATUS.aborted. After its reset, the core takes a command only after it has
seen the request low, so a request raised before the reset is never run.

Event interface reset alone
---------------------------

``rst_evt_n`` clears ``evt_ready``, ``cpl_valid``, the event input register
and both FIFOs at the first clk_evt edge at which its synchronized form is
active. It does not touch the core-reset chain. The sequencer sees the event
interface's reset state. It finishes the event in progress, but marks its
completion to be dropped if that state is active at any time before the push,
and never pushes a completion while it is active.

APB reset alone
---------------

``presetn`` clears ``pready``, STATUS and the request side of the handshake.
COMMAND and DATA are not reset, so a command already being copied by the core
keeps its data. A command that the core has taken runs to its end. One that
it has not taken never runs, because the core takes a request only while the
APB side is seen out of reset. After the release, busy reads 1 until the
core's busy level, seen through its synchronizer, is low.

APB command crossing
====================

The crossing is a four-phase request with three core levels (busy, ack and
wait), each on its own pic_sync into pclk. The request and the APB side's
reset state (live) each cross into clk_core on a pic_sync.

#. A COMMAND write that is accepted stores COMMAND and, unless the index is
   out of range, opens the command.
#. The APB side raises the request once it sees busy and ack low.
#. The core takes the command in its idle state, between events, when it sees
   the request high and the APB side live, and busy and wait are low. It
   copies COMMAND and the DATA registers into its own registers in that cycle
   and raises busy. A command that can be taken goes ahead of a waiting event.
#. When the command has finished, the core raises ack and holds a read's
   result stable.
#. The APB side sees ack, loads a read's result into DATA and lowers the
   request.
#. The core lowers ack when it sees the request low, and busy one cycle later.
   The APB side sees both low and sets done.

A core reset clears busy and ack and sets wait. Wait falls once the core sees
the request low, so the core takes a command only after it has seen the
request low since its own reset, and a request raised before the reset is
never run again. An open request that sees wait drops and ends aborted, and
a command that is accepted but not yet requested ends with error. A COMMAND
write is refused while wait is seen.

A pclk reset lowers the request and clears STATUS but not COMMAND and DATA,
which the core may be copying. The core takes no request while it sees the
APB side in reset. After the release, busy reads 1 until a command that the
core took before the reset has ended, and COMMAND writes are refused in that
time. DATA writes are refused only while this side's own command is open.

pslverr, prdata and the write enables are decided in the setup cycle (and in
each wait cycle) and driven from registers in the access cycle, because the
5 ns budgets leave no time for a path from ``paddr`` to ``prdata``.

The crossing relies on two timing facts. Each pic_sync stage of clk_core is
833 ps, so the core sees a level of the request within a pclk cycle, before
pclk can change it again. A reset lasts at least 40 ns, four pclk cycles, so
each side sees the other's reset and acts on it. The message model checks
this crossing under both facts (Protocol models).

Scan
====

Flip-flops are swapped for SDFH cells after the floorplan and stitched by
location after the first global placement, in the order of the clock tree's
leaf clusters, so that consecutive flip-flops share a clock net. Each lane has
four chains. The top has 20 (interface, section Scan). Sixteen join chain
``c`` of lanes ``2m`` and ``2m+1`` with a segment of the top's clk_core
flip-flops, and clk_fab has two chains, clk_evt one and pclk one. No chain
crosses from one functional clock's tree to another, and none ends on a
synchronizer's first stage. Clock gates take ``scan_en`` as their test enable.

In shift mode the four clock muxes pass scan_clk to every tree, and the shift
constraints create a generated clock on each mux output so that each tree
keeps its own clock. Paths between trees in shift mode end only on
functional D inputs, which shift never captures. They carry ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, because otherwise
about 270 pclk-to-clk_core bits would need 150 to 230 ps of hold delay each
at FF.

Floorplan
=========

The die is about 2:1, long east-west. At L = 4 the lane is 70.416 x
207.36 um and fills 62.0% of its rows at the start, and the top's die is
649.512 x 325.080 um with 10 um channels between the lanes. Both levels are
routed to GDS in these outlines.

The lane is sized from its synthesis at L = 4 (run lane-synth3-L4, record
Lane floorplan). Its 4,630.9 um2 of standard cells after the scan swap need
7,469.2 um2 of rows at 62% utilization, and the two SRAM stacks with their
halos add 6,624.0 um2, for a core of 14,093.2 um2. The width is the one at
which eight lanes, seven 10 um channels, 8 um end margins and a band of
116 um under the lanes make a 2:1 die. That is 70.38 um, rounded up to
70.416 um, a multiple of 0.432 um that keeps to the placement site and the M5
pitch. The core area then sets the height, 207.36 um on a grid of two rows.
The top's die is 8 x 70.416 + 7 x 10 + 2 x 8 = 649.328 um wide, rounded up to
649.512 um on the placement grid, and half as tall, rounded up to two rows.
Positions are given in the floorplan document.

The outline was fixed at RTL freeze (commit f7f766c), at the sizes above.
The subsections below are the plan's estimates, made before the first
synthesis.

Lane size
---------

===============================================  ===============
item                                             um2
===============================================  ===============
4 fakeram_256x128 (16.72 x 84 um)                5,618
standard cells: 30,000 at about 0.15 um2         4,500
standard cells at 62% utilization                7,260
halos and the north and south port rows          about 1,100
lane                                             about 14,000
===============================================  ===============

The average cell area counts about 3,500 scan flip-flops (SDFHx1, 0.36 um2)
and a logic mix near 0.12 um2. The lane is 68 x 204 um (13,872 um2). The
four SRAMs form two stacks of two, 168 um tall, at the west and east edges,
with their pins facing a central logic column about 30 um wide. The west
stack (banks 0 and 1, north to south) is mirrored so that its pins face east.
The lookup port registers stand at the north edge. The slice, table, reset,
clock and scan pins are on the south edge, with the clock pin at its middle.

Die
---

Eight lanes and seven 10 um channels (12 um at most) are 8 x 68 + 7 x 10 =
614 um wide. With 8 um at each end, the die is about 630 um wide and, at
2:1, 315 um tall. The lanes stand in one row along the north edge, lane 0 at
the west, under a strip of about 5 um for the top's lookup port buffers. A
10 um channel separates them from the top band, which is about 96 um tall.
At the lane's final size of 70.416 x 207.36 um, lane ``p`` spans about
x = 8 + 80.416p to 78.416 + 80.416p um (the Floorplan document gives the
placed positions).

Each lane's lookup pins lie on its own north edge, directly under the top's
lookup pins for port ``p``, so the lookup path crosses no other lane. The
top band holds everything else.

* Leaf SRAM ``p`` (33.25 x 84 um) is centred under lane ``p``, and its slice
  runs straight north into the lane's south edge. Neighbouring leaf SRAMs
  leave gaps of 44.75 um.
* The sequencer, event interface and APB logic stand in the centre gap,
  between leaf SRAMs 3 and 4, next to the event, APB, clock and scan pins on
  the south edge.
* The summary SRAMs stand as two stacked pairs (16.72 x 84 um) in the gaps
  beside the centre gap, against leaf SRAMs 2 and 5, with their pins facing
  the centre.
* Leaf SRAMs 0 to 2 have their pins to the west, 3 to the east, 4 to the west
  and 5 to 7 to the east. Every top SRAM's pins then face a logic channel
  that no other SRAM's pins share, except the centre gap.
* u_desc_west stands in the gap between leaf SRAMs 1 and 2, about a quarter
  of the die's width (158 um) from the west edge, and u_desc_east in the gap
  between leaf SRAMs 5 and 6, a quarter from the east edge. The three legs
  of the descriptor path share the cycle, and the clk_fab tree spans only the
  middle half of the die.
* The descriptor bus runs east-west on M6 over the leaf SRAMs, whose
  obstructions cover M1 to M4, with repeaters in the gaps. Its pins are on
  M6 on the west and east edges within the band. The slices and the lane
  connections use the vertical layers.

Power
=====

Lanes route on M1 to M5 and the top on M1 to M7. The lane grid has M1 and M2
rails and M5 straps, which are its supply pins and reach the SRAMs' M4 pins.
The top grid has rails in its own rows, M5 straps over its own area and
SRAMs, M6 straps over the whole die, which join the lanes' M5 pins, and M7
straps, which are the block's supply pins and are fed from the chip grid.

The static IR-drop limit of 3% is shared out as 2.0% inside a lane and 1.0%
in the top, since the drops add. The lanes are fed through the top's M6 and
M7 straps, so the top's 1.0% must carry the lanes' current too. The sign-off
command counts each hardened block at the top with the power of the block's
own run, so the top's IR run includes the eight lanes. Both grids are built
as the floorplan document gives them. The lane's whole sign-off run in the
release run make-signoff-7 measures a static drop of 0.77% of the supply
inside the lane. At the top, sign-off's IR check draws each lane copy's
whole current at 13 points on the lane's mid-height and reads 4.10% on VDD
and 4.89% on VSS (make-signoff-7). That figure is listed as a fault of the
sign-off command. The project's ``ir-spread`` check, which draws each
lane's current at its own pin cuts, stands in for it and reads 0.75% on VDD
and 0.90% on VSS against the top's 1.0% (make-signoff-7).

The SRAMs are counted as always active: 4 mW per fakeram_256x128, 3 mW per
fakeram_256x64 and 6 mW per fakeram7_256x256. That is 16 mW in each lane and
60 mW in the top, 188 mW in all. Logic power comes from the workload run.
The lane's whole sign-off run reads 52.4 mW for one lane under the lane's
own testbench, its SRAMs included, and the top's whole run reads 544.7 mW
for the block, its eight lanes included, each lane at its own run's figure
(make-signoff-7, as recorded in ``runs/signoff.csv``). Under the top's
workload a lane drew 43.2 mW (lane-signoff-8).

Timing budgets
==============

Setup is judged at SS with 5% OCV derates and 25 ps uncertainty, hold at SS,
TT and FF in both modes with 10 ps. A port budget counts from the mean clock
arrival at the level's own registers, so each level's insertion cancels out
of its budgets. Sign-off does not check that the levels' budgets match. The
project's own flat timing check across the hierarchy does.

Clock insertion
---------------

The 650 ps limit on clk_core is split as 250 ps inside a lane and 400 ps in
the top. The top's trunk runs on M6 and M7 from the south-centre clock pin to
each lane's clock pin at the middle of its south edge (about 380 um to the
end lanes). The lanes' clock pins hang on a tree of their own from the
clock mux, apart from the top's registers. Delay buffers between the mux
and the register tree then hold the top's mean clk_core register 10 ps
ahead of the lanes' latest registers at SS, so the top's own clk_core and
clk_evt registers are balanced to the lanes' registers well within 120 ps.
The clk_fab tree serves only the two descriptor stages and is held to
380 ps.

The plan clocked every SRAM ahead of the registers that drive it, with the
lead sized at FF to cover the SRAMs' 50 ps input hold there, about 100 ps at
SS, and paid for from the setup margin of the SRAM input paths. The top is
built that way. Its twelve SRAMs hang on a clock tree of their own, fed by
one buffer from the root of clk_core, and delay buffers on that tree set
each pin's lead, aimed at 70 ps at FF on the placement estimate. The tree's
nets are routed without the double-spaced rule of the other trees, which
made the router staircase its first net to twice its length. After detailed
routing the route stage measures each lead again on the routed wires and
takes delay buffers from an SRAM that leads by less than 75 ps at FF, while
setup at its inputs allows, because the router's extraction reads the leads
7 to 14 ps above sign-off's. Where the lead is still under 86 ps, the
buffer at the SRAM's clock pin is made stronger, in steps of 6 to 22 ps.
In run top-targets-10 (record pic_top: lane responses, SRAM leads and flat
margins), on sign-off's extraction, the leads are 76.2 to 83.3 ps at FF and
137.3 to 168.6 ps at SS. The earlier clock launches the SRAMs' read data
early, and 550 hold buffers stand on those paths.

The lane's SRAMs lag the flops that drive them instead. At L = 4 their input
paths have no setup margin to give, while their read paths keep more than
160 ps, so each SRAM is hung back on the lane's tree late, by a tap buffer
of its own beside its clock pin. In run lane-route-6 (record Lane clock tree
and route), with the sign-off command's parasitics, the lags are 38.1 to
46.0 ps at SS and 18.9 to 25.1 ps at FF. Hold repair, which may use the HB
delay cells, meets the SRAMs' input hold, and 1,551 hold buffers of
118.2 um2 serve the SRAM pins. On the current lane the lags at FF are 17.2
to 24.8 ps (run lane-targets-7, record Lane: write-back order, after the
freeze), and its whole sign-off run lane-signoff-7 meets hold at every
corner.

Lookup path
-----------

==================  ==========================================  ===========
leg                 derivation                                  time
==================  ==========================================  ===========
input, in all       833 - 330 (outside) - 25 = 478 ps, less     about 440 ps
                    setup and derates
input, top          pin buffer and the short wire into the      270 ps
                    lane, with room for 120 ps of skew
input, lane         833 - 600 - 25: pin to the north-edge       208 ps
                    register
output, in all      833 - 360 (outside) - 25 = 448 ps, less     about 420 ps
                    derates
output, lane        833 - 610 - 25: north-edge register to pin  198 ps
output, top         the rest, with room for 120 ps of skew      250 ps
==================  ==========================================  ===========

Slices, tables and lane status
------------------------------

These paths run between a top register and a lane register of clk_core, with
833 - 25 = 808 ps in all. The lane takes 308 ps (833 - 500 - 25) on its side
and leaves 500 ps to the top. That covers clock-to-output, up to about 350 um
of repeated wire between the centre and an end lane, and 120 ps of skew.

Descriptor legs
---------------

=======================  =================================================  ===========
leg                      derivation                                         time
=======================  =================================================  ===========
west pin to u_desc_west  714 - 320 - 25, less setup and derates, for        about 330 ps
                         about 160 um
u_desc_west to           714 - 25, less setup, for about 315 um             about 670 ps
u_desc_east
u_desc_east to east pin  714 - 320 - 25, less derates, for about 160 um     about 350 ps
=======================  =================================================  ===========

Lane port budgets
-----------------

The lane's sign-off configuration uses these budgets (interface, section Ports
of pic_lane). The minimum input delay is 25 ps on the lookup inputs, which
pass through the top with no register, and 0 on the others, which a top
register drives. The top's own hold check covers any skew beyond that, and
its fixes are counted under ports.

========================================  ==========  ==========  =========
ports                                     input max   input min   output max
========================================  ==========  ==========  =========
lookup_req_*                              600 ps      25 ps
lookup_rsp_*                                                      610 ps
slice_*, table_req_*, rst_n               500 ps      0 ps
slice_credit, lane_done,                                          500 ps
lane_uncorrectable, table_rsp_*
scan_in (shift)                           1000 ps     0 ps
scan_out (shift)                                                  1000 ps
========================================  ==========  ==========  =========

The scan ports of both levels take 1000 ps in and out on the 5 ns shift
clock, as the shift constraints of each level set them. The event interface (800 ps of 1666.6 ps) and APB (5 ns of 10 ns) stay
inside the top and are not split.

Hold
====

Hold buffers must stay under 6% of the standard-cell area at each level,
about 270 um2 for a lane and for the top's own cells (estimate, from 4,500
um2 each). The expected users are scan shift paths at the boundaries of leaf
clusters, the shift joints between lanes, the clk_core to clk_evt paths, the
ports with small minimum delays, and the SRAMs' paths: in the lane their
inputs, which the late SRAM clocks leave short, and at the top their read
data, which the early SRAM clocks launch early. Hold repair may use the HB
delay cells, the smallest cells that add delay.

The flow keeps hold buffers identifiable by name. A script reports their count
and area at each level by cause, charging each buffer to the first cause that
applies to the path it was inserted on:

#. ports: the path starts at an input port or ends at an output port;
#. macro pins: the path ends at an SRAM pin;
#. clock crossing: launch and capture clocks differ;
#. scan shift: the path ends at a scan input in shift mode.

The first routed layouts carried these hold buffers, within the 6%:

=====  ============  =======  ========  ==============================
level  run           buffers  area um2  share of standard-cell area
=====  ============  =======  ========  ==============================
lane   lane-route-6  1,803    136.2     2.75%
top    top-route-6   2,137    176.2     5.48%
=====  ============  =======  ========  ==============================

In the lane, 1,551 of them serve the SRAM pins (record Lane clock tree and
route), and at the top the figures are those of record pic_top: routed to GDS
with the routed L = 4 lane. On the current layouts hold buffers take 2.87%
of the lane's standard-cell area and 3.26% of the top's (make-signoff-7),
2.90% of the block's (hold-fix report, hold-fix-3).

Verification
============

The reference model is written in SystemVerilog from this document and the
interface, before the RTL. It keeps the tables, applies events and table
commands at transaction level, and gives the set of entries that a lookup may
return at each moment. The self-checking top-level testbench is written from
the interface by an author other than the RTL's. It runs in Verilator and in
the four-state simulator, and stays under 40 seconds over its runs. It tests
every lane where it stands. The lane also has a self-checking testbench of
its own, written from the lane's section and the interface's lane sections
by an author other than the RTL's, with a reference model cut down from the
top's. It drives the lane's ports over every input that the interface
allows, in eleven runs (workload, random with two seeds, timing, operations,
errors, banks, order, credits, table and reset), and its workload run gives
the lane's power to sign-off and to the top. The SRAM simulation
model writes the data as given and is the one named to sign-off, because the
kit's model ORs each write into the old word.

=========================  ====================================================
run                        content
=========================  ====================================================
+test=workload             a 4-leaf and a 32-leaf all-ones event with lookups
                           idle, then lookups at full rate on every port during
                           rewrites for the power activity
+test=random               random events, table writes and lookups
+test=races                lookups racing rewrites: a sequential sweep, a
                           stream on one bank, and an empty last slice in most
                           lanes
+test=errors               raw writes with one and two flipped bits, held in
                           the write buffer by a lookup stream, then events
+test=operations           operation 0 then 1 on one adjacency, operation 2,
                           operation 3, a leaf range past 2,047, disabled slots,
                           an invalid summary and an empty mask
+test=backpressure         ``cpl_ready`` held low and released
+test=apb                  every register, table and ``pslverr`` case
+test=reset_core           core reset alone in mid-traffic after an odd number
                           of commands, then an access in the first cycle
+test=reset_evt            event interface reset alone, the same way
+test=reset_apb            APB reset alone, the same way
+test=protocol             bank claims, forwarding, held writes and reads,
                           every bank's write buffer filled while reads of
                           that bank are still pending, the order of reads
                           and write-backs in openings of a held bank,
                           command resets
+test=writeback_age        a claimant with a buffered group that is not in
                           the lowest write buffer entry, in each bank in
                           turn of every lane at once; also run alone by
                           ``tests/writeback_age``
=========================  ====================================================

=====================  ===============================================  =================
figure                 definition                                       target
=====================  ===============================================  =================
leaf_cycles            (event-to-completion time of the 32-leaf event   64/L at most,
                       minus that of the 4-leaf event) / 28, in         16 at L = 4
                       clk_core cycles
rewrite_pipelines      L                                                4
lookup_cycles          clk_core edges from the edge that samples a      5
                       request to the edge that samples its response
desc_cycles            clk_fab edges from ``desc_in`` to ``desc_out``   2
=====================  ===============================================  =================

Every figure is measured by the workload run. The lane's own workload run
measures leaf_cycles, rewrite_pipelines and lookup_cycles at its ports.

Protocol models
---------------

The ordering between lookups, rewrites, table writes and the write buffer,
and the APB command crossing, are model-checked in Murphi. One model works at
message level (event, slice, credit, ``lane_done``, completion, table
command, and the command crossing as built, with a reset of each domain). The
other is one lane cycle by cycle. Their rules, results and counterexamples
are in the protocol models document, and each counterexample is a testbench
case.

ECO 1: scrub events
===================

Lookups correct a single-bit error on the fly but never write the group back,
so errors build up in groups that no event touches until a second bit fails
in one half and the group is lost. A scrub is an event that rewrites every
group that an adjacency's summary marks with its data unchanged, which stores
the corrected codeword again. The lanes already treat a slice of operation 3
in this way (section Rewrite pipelines), and only the sequencer refused the
operation. ECO 1 makes operation 3 a scrub on the released top of both grades
and leaves the lanes as released.

======================  ====================================  ====================================
item                    releases 1.0 and 1.1                  after ECO 1
======================  ====================================  ====================================
event with operation 3  rejected at once, with completion     walked like any event, every marked
                        bit 8 set, no leaves walked and       group rewritten with its data
                        counter 33 counting it                unchanged, ``R`` ignored
completion of a scrub                                         bit 8 clear, bit 9 set when a marked
                                                              group stayed uncorrectable, bits
                                                              15:10 the leaves walked
rejection               operation 3, or a valid summary       the leaf range alone, for every
                        whose leaves run past leaf 2047       operation
counter 33              events rejected                       events rejected, so scrubs are not
                                                              counted
lanes, pins, outline,   as released                           unchanged
clocks, budgets
======================  ====================================  ====================================

The change is the operation-3 term of the sequencer's take decision
(``reject_now``), which is removed. An event of operation 3 then goes on to
the summary read, and its operation reaches the lanes as ``slice_op`` 3 with
the event's failed adjacency and replacement. Nothing else in the top reads
the operation. An invalid summary or an empty mask sends one all-zero slice,
and a valid summary whose leaves run past leaf 2047 is rejected in the check
state, as for any event. A scrub walks its leaves and completes in the same
time as any other event of the same leaves. The idle state's branch for a
rejection at the take stays in the RTL, so that the change is one term, and
is no longer reached.

A scrub meets lookups, table commands, other events and resets by the rules
of any event. A lookup of a scrubbed group returns the same entry throughout,
with the corrected flag until the scrub has written the group and clean
flags once its completion has been issued. A group that stays uncorrectable
is left as stored. The outcome at the ports for each case is given in the
interface, section ECO 1: scrub events.

The ECO's RTL and testbench changes are kept as patches in ``eco/eco1``
(``rtl.patch`` and ``tb.patch``), which make applies to copies of ``rtl/``
and ``tb/`` in ``build/eco1`` (``make eco-sources ECO=1``), so the released
sources stay as they are. The reference model predicts a scrub like any
other event. The patched testbench keeps its twelve runs and adds scrubs to
six of them.

=================  ==============================================================
run                scrub cases added
=================  ==============================================================
+test=errors       single-bit errors in data and check bits of either half, in
                   every lane, repaired by a scrub (lookups report corrected
                   before it and clean after it, with the same entry), and two
                   errors in one half left as stored, with completion bit 9
+test=operations   scrubs that ignore ``R``, an event of each operation whose
                   leaves run past leaf 2047 (rejected and counted in counter
                   33), a scrub that ends at leaf 2047, and scrubs of an invalid
                   summary and an empty mask that walk nothing
+test=random       operation 3 in one event of twelve, then a scrub and a rebind
                   of each of four adjacencies, in both orders, with every
                   lookup port at full rate
+test=reset_core   a core reset in the middle of a scrub, with a scrub, lookups
                   and a COMMAND write in the first cycle after it
+test=reset_evt    an event interface reset in the middle of a scrub, which runs
                   to its end without a completion, and a scrub offered in the
                   first cycle after it
+test=reset_apb    an APB reset in the middle of a scrub, with a group write
                   waiting behind it that never runs, and a DATA write in the
                   first cycle after it
=================  ==============================================================

Earlier expected outcomes change only for operation 3, in runs operations and
random, and the header of ``tb.patch`` lists them by line.
