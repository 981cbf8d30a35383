=========================
Sheffield-PIC interface
=========================

Sheffield-PIC rewrites the next-hop groups that use a failed adjacency while
lookups continue. Its ports are those of the top level ``pic_top``. The eight
lane partitions (``pic_lane``, instances ``u_lane0`` to ``u_lane7``) are
hardened blocks whose ports are given here as well, because their budgets are
part of the hand-off. Every signal is active high except the three resets.
Every port register samples on the rising edge of its clock.

A budget is the external delay of the port in functional mode, counted from
the mean clock arrival at the level's registers: the input delay (max and min)
or the output delay (max and min) that the level's constraints set. Every port
of ``pic_top`` is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF.

Ports of pic_top
================

Lookups
-------

There are eight lookup ports, ``p`` = 0 to 7, on the north edge, lookup 0 at
the west. Port ``p`` reaches the groups of lane ``p`` only.

.. list-table::
   :header-rows: 1
   :widths: 28 6 6 9 16 35

   * - port
     - width
     - dir
     - clock
     - budget (max / min)
     - meaning
   * - ``lookup{p}_req_valid``
     - 1
     - in
     - clk_core
     - 330 / 25 ps
     - request in this cycle
   * - ``lookup{p}_req_index``
     - 10
     - in
     - clk_core
     - 330 / 25 ps
     - local index of the group in lane ``p``
   * - ``lookup{p}_rsp_valid``
     - 1
     - out
     - clk_core
     - 360 / 0 ps
     - response in this cycle
   * - ``lookup{p}_rsp_entry``
     - 112
     - out
     - clk_core
     - 360 / 0 ps
     - the group's data bits, after correction
   * - ``lookup{p}_rsp_flags``
     - 3
     - out
     - clk_core
     - 360 / 0 ps
     - bit 0 corrected, bit 1 uncorrectable, bit 2 forwarded from the write
       buffer

Events, completions and APB
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 9 16 41

   * - port
     - width
     - dir
     - clock
     - budget (max / min)
     - meaning
   * - ``evt_valid``
     - 1
     - in
     - clk_evt
     - 800 / 0 ps
     - an event is offered
   * - ``evt_data``
     - 32
     - in
     - clk_evt
     - 800 / 0 ps
     - the event (section Events)
   * - ``evt_ready``
     - 1
     - out
     - clk_evt
     - 800 / 0 ps
     - the block takes the event at this edge; a register
   * - ``cpl_valid``
     - 1
     - out
     - clk_evt
     - 800 / 0 ps
     - a completion is offered; a register
   * - ``cpl_data``
     - 16
     - out
     - clk_evt
     - 800 / 0 ps
     - the completion (section Completions)
   * - ``cpl_ready``
     - 1
     - in
     - clk_evt
     - 800 / 0 ps
     - the receiver takes the completion at this edge
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - pclk
     - 5 / 0 ns
     - APB control
   * - ``paddr``
     - 12
     - in
     - pclk
     - 5 / 0 ns
     - byte address; bits 1:0 are ignored
   * - ``pwdata``
     - 32
     - in
     - pclk
     - 5 / 0 ns
     - write data
   * - ``prdata``
     - 32
     - out
     - pclk
     - 5 / 0 ns
     - read data, valid in the access phase of a read
   * - ``pready``
     - 1
     - out
     - pclk
     - 5 / 0 ns
     - a register, low while the APB logic is in reset and high otherwise
   * - ``pslverr``
     - 1
     - out
     - pclk
     - 5 / 0 ns
     - the transfer was refused (section APB errors)

Descriptor bus, clocks, resets and scan
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 9 16 41

   * - port
     - width
     - dir
     - clock
     - budget (max / min)
     - meaning
   * - ``desc_in``
     - 552
     - in
     - clk_fab
     - 320 / 0 ps
     - west edge; the ingress pipeline's descriptor bus
   * - ``desc_out``
     - 552
     - out
     - clk_fab
     - 320 / 0 ps
     - east edge; ``desc_in`` two clk_fab cycles later
   * - ``clk_core``
     - 1
     - in
     -
     - 833.3 ps
     - core PLL, 1.2 GHz
   * - ``clk_evt``
     - 1
     - in
     -
     - 1666.6 ps
     - clk_core divided by two, rising edges aligned with clk_core
   * - ``clk_fab``
     - 1
     - in
     -
     - 714.2 ps
     - fabric PLL, asynchronous to the others
   * - ``pclk``
     - 1
     - in
     -
     - 10 ns
     - management clock, asynchronous
   * - ``scan_clk``
     - 1
     - in
     -
     - 5 ns
     - shift clock, used in shift mode only
   * - ``rst_core_n``
     - 1
     - in
     - async
     - bounded to its synchronizer
     - core reset (lanes, sequencer, index, lookups)
   * - ``rst_evt_n``
     - 1
     - in
     - async
     - bounded to its synchronizer
     - event interface reset
   * - ``presetn``
     - 1
     - in
     - async
     - bounded to its synchronizer
     - APB reset
   * - ``scan_mode``
     - 1
     - in
     -
     - static in each mode
     - 1 in shift mode: every clock tree takes scan_clk and the resets are
       held released
   * - ``scan_en``
     - 1
     - in
     -
     - static in each mode
     - 1 in shift mode
   * - ``scan_in``
     - 20
     - in
     - scan_clk
     - 1.0 / 0 ns (shift)
     - chain inputs (section Scan)
   * - ``scan_out``
     - 20
     - out
     - scan_clk
     - 1.0 / 0 ns (shift)
     - chain outputs

The functional mode has ``scan_mode`` = 0 and ``scan_en`` = 0. The shift mode
has both at 1. No other combination is supported.

Ports of pic_lane
=================

The lane runs on one clock. Its budgets are those of the lane's sign-off
configuration, derived in the specification, section Timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 9 16 39

   * - port
     - width
     - dir
     - clock
     - budget (max / min)
     - meaning
   * - ``clk_core``
     - 1
     - in
     -
     - 833.3 ps
     - the top's clk_core tree (scan_clk in shift mode)
   * - ``rst_n``
     - 1
     - in
     - clk_core
     - 500 / 0 ps
     - synchronous reset from a top register
   * - ``lookup_req_valid``
     - 1
     - in
     - clk_core
     - 600 / 25 ps
     - as ``lookup{p}_req_valid``
   * - ``lookup_req_index``
     - 10
     - in
     - clk_core
     - 600 / 25 ps
     - as ``lookup{p}_req_index``
   * - ``lookup_rsp_valid``
     - 1
     - out
     - clk_core
     - 610 / 0 ps
     - as ``lookup{p}_rsp_valid``
   * - ``lookup_rsp_entry``
     - 112
     - out
     - clk_core
     - 610 / 0 ps
     - as ``lookup{p}_rsp_entry``
   * - ``lookup_rsp_flags``
     - 3
     - out
     - clk_core
     - 610 / 0 ps
     - as ``lookup{p}_rsp_flags``
   * - ``slice_valid``
     - 1
     - in
     - clk_core
     - 500 / 0 ps
     - a slice in this cycle
   * - ``slice_bits``
     - 32
     - in
     - clk_core
     - 500 / 0 ps
     - bit ``j`` marks local group ``32 * slice_block + j``
   * - ``slice_block``
     - 5
     - in
     - clk_core
     - 500 / 0 ps
     - the 256-group block of the leaf
   * - ``slice_adjacency``
     - 10
     - in
     - clk_core
     - 500 / 0 ps
     - failed adjacency of the event
   * - ``slice_replacement``
     - 10
     - in
     - clk_core
     - 500 / 0 ps
     - replacement adjacency of the event
   * - ``slice_op``
     - 2
     - in
     - clk_core
     - 500 / 0 ps
     - operation of the event, 0 to 3 (section Slices and credits)
   * - ``slice_last``
     - 1
     - in
     - clk_core
     - 500 / 0 ps
     - last slice of the event
   * - ``slice_credit``
     - 1
     - out
     - clk_core
     - 500 / 0 ps
     - one-cycle pulse: a slice queue entry has been freed
   * - ``lane_done``
     - 1
     - out
     - clk_core
     - 500 / 0 ps
     - one-cycle pulse: the event is finished in this lane
   * - ``lane_uncorrectable``
     - 1
     - out
     - clk_core
     - 500 / 0 ps
     - valid with ``lane_done``: a group of the event was uncorrectable;
       held until the next ``lane_done``
   * - ``table_req_valid``
     - 1
     - in
     - clk_core
     - 500 / 0 ps
     - one-cycle pulse: a table request
   * - ``table_req_op``
     - 2
     - in
     - clk_core
     - 500 / 0 ps
     - 0 read group, 1 write group encoded, 2 write group raw, 3 read counter
   * - ``table_req_index``
     - 10
     - in
     - clk_core
     - 500 / 0 ps
     - local index, or the counter number in bits 1:0
   * - ``table_req_data``
     - 128
     - in
     - clk_core
     - 500 / 0 ps
     - bits 111:0 for an encoded write, bits 127:0 for a raw write
   * - ``table_rsp_valid``
     - 1
     - out
     - clk_core
     - 500 / 0 ps
     - one-cycle pulse: the request is finished
   * - ``table_rsp_data``
     - 128
     - out
     - clk_core
     - 500 / 0 ps
     - result of a read, valid with ``table_rsp_valid``; no meaning after
       a write
   * - ``scan_en``
     - 1
     - in
     -
     - static in each mode
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``
     - 4
     - in
     - scan_clk
     - 1.0 / 0 ns (shift)
     - chain inputs
   * - ``scan_out``
     - 4
     - out
     - scan_clk
     - 1.0 / 0 ns (shift)
     - chain outputs, tied low until scan insertion

The lane is a hardened block, so its rules are given for every input that
its ports allow, not only for the inputs that the top sends. In the lane's
rules, edge ``n`` is the clk_core edge that samples an input, and an outcome
is given by the edge that samples it.

Inputs the lane accepts
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - input
     - allowed
     - outcome
   * - ``rst_n`` low at one edge or more, at any time
     - yes
     - Section Resets, Lane reset. After power-up every register of the lane
       is unknown until the first edge that samples ``rst_n`` low.
   * - a lookup at any edge, with any index, also at every edge and on one
       bank
     - yes
     - Answered at edge ``n+5`` (section Lookups) and never held back.
   * - a lookup of a group that no table write has written since power-up
     - yes
     - The SRAM word is unknown, so the entry and flags are unknown, and
       counters 1 and 2 count whatever the decoder makes of it.
   * - a slice while the sender holds a credit, with any ``slice_bits``
       (zero included) and any ``slice_block``
     - yes
     - Section Slices and credits.
   * - ``slice_op`` 3
     - yes
     - Each marked group is written back unchanged (section Slices and
       credits). The top never sends it. After ECO 1 the top sends it for a
       scrub (section ECO 1: scrub events).
   * - a group marked by two slices of one event (the same ``slice_block``
       twice)
     - yes
     - The group is rewritten once for each mark. Applying an operation to
       its own result changes nothing, so the final codeword is that of one
       mark. Counter 0 counts each write-back, and counters 1 and 2 count
       each read by its own result, which for the second read may be the
       first's. The top never sends it.
   * - ``slice_last`` or slice fields with ``slice_valid`` low
     - yes
     - Ignored.
   * - a slice without a credit
     - no
     - The slice finds no free queue entry and is lost. Its groups are not
       rewritten and it returns no credit, but its ``slice_last`` still ends
       the event. The simulation assertion ``a_slot_free`` reports it.
   * - slices of one event with different ``slice_adjacency``,
       ``slice_replacement`` or ``slice_op``
     - no
     - The lane keeps one copy of these fields for each event and loads it
       from every slice of that event as the slice arrives. A group that
       reaches the match stage after a differing slice has arrived is
       matched and changed with that slice's fields.
   * - a slice of the event after the next, sampled before the edge that
       samples ``lane_done`` of the current event
     - no
     - The lane tells events apart by the parity of their count, so the
       slice joins the current event. Its groups are rewritten in it, and
       its fields replace the current event's for every group still to be
       matched. The assertion ``a_one_event_ahead`` reports it only when the
       slice carries ``slice_last``.
   * - a slice that marks a group that no table write has written since
       power-up
     - no
     - The group's result is unknown. In four-state simulation the unknown
       flags reach the lane's control, and ``lane_done`` becomes unknown.
   * - a group read or a counter read at any time, during an event too
     - yes
     - Section Lane table requests.
   * - a group write outstanding when an event's first slice arrives
     - yes
     - The write comes before the event (section Where requests meet, At
       the lane's ports).
   * - a group write sampled after the edge that samples an event's first
       slice and before the edge that samples that event's ``lane_done``
     - no
     - Section Where requests meet, At the lane's ports.
   * - a table request while the previous one is outstanding
     - no
     - The request is ignored and gets no response. The assertion
       ``a_one_request`` reports it. The next request may be sampled at the
       edge that samples ``table_rsp_valid``, or later.
   * - ``scan_en`` high in functional mode
     - no
     - The RTL leaves ``scan_en`` and ``scan_in`` unconnected and ties
       ``scan_out`` low. After scan insertion every flip-flop takes its chain
       input while ``scan_en`` is high, so the lane's registers take
       arbitrary values, which can also write the SRAMs, and a reset is
       needed before functional use. ``scan_in`` may take any value while
       ``scan_en`` is 0.

Slices and credits
------------------

An event reaches the lane as one or more slices, the last with
``slice_last`` set. Bit ``j`` of ``slice_bits`` marks local group
32 ``slice_block`` + ``j``. Every slice of an event carries the same failed
adjacency, replacement and operation, those of the event. Member ``m`` of a marked group
matches when enable bit ``m`` is set and member ``m`` equals
``slice_adjacency``.

==========  ==========================================================
slice_op    effect on each matching member
==========  ==========================================================
0           active bit cleared
1           member set to ``slice_replacement`` and active bit set
2           active bit set
3           none
==========  ==========================================================

Whatever the operation, every marked group is read, corrected, re-encoded
and written back. A group whose result is uncorrectable is left as stored and
sets ``lane_uncorrectable`` for its event. Operation 3 therefore writes each
marked group back with its data unchanged, which repairs a single-bit error,
and it is counted like any other rewrite. The top rejects events with
operation 3 (section Events) and never sends it to a lane. After ECO 1 the
top sends it for a scrub (section ECO 1: scrub events).

The sender holds four credits after the lane's reset and spends one on each
slice. Each ``slice_credit`` pulse returns one, and a credit returned by a
pulse sampled at edge ``m`` may be spent on a slice sampled at edge ``m`` or
later. Every slice sent with a credit returns exactly one pulse, an all-zero
slice included, and at most one pulse comes in a cycle. A slice may
therefore be sent at every edge while credits last, and at most four are
outstanding.

The lane runs events in the order of their ``slice_last``. The current event
is the oldest one whose ``lane_done`` has not yet been raised. Once its
``slice_last`` has been sent, slices of the next event may follow at once.
They are queued and use credits, an all-zero one returns its credit as
usual, and their groups are read from the edge after the one that samples
the current event's ``lane_done``. A slice of any later event must not be
sampled before the edge that samples the current event's ``lane_done``. An all-zero slice may stand anywhere in an event, and an event of
one all-zero slice changes nothing and raises ``lane_done``.

``lane_done`` is raised for one cycle once the event's ``slice_last`` slice
has entered the queue, every marked group of the event has been read, no
group of it is in a pipeline, and every group that it rewrote has been
written to its SRAM. Every lookup sampled at or after the edge that samples
``lane_done`` returns the event's result or a later one. ``lane_uncorrectable``
is set with ``lane_done`` when a group of the event was uncorrectable, and
keeps its value until the next ``lane_done``.

Lane timing
-----------

A bank is free after edge ``c`` when no lookup sampled at edge ``c`` names
it and no rewrite of the current event takes it in that cycle. Between
events only lookups can take a bank. Figures marked as measured come from
run lane-ports-1, in which they were the same at each of the four phases of
the bank claims.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - input at edge ``n``
     - outcome
     - sampled at
   * - lookup
     - ``lookup_rsp_valid`` with entry and flags
     - ``n+5``, always
   * - counter read
     - ``table_rsp_valid`` with the counter
     - ``n+2``, always
   * - group read
     - ``table_rsp_valid`` with the codeword
     - ``c+3``, where ``c`` is the first edge from ``n`` on after which the
       bank is free; ``n+3`` when it is free at once
   * - group write
     - ``table_rsp_valid``
     - ``c+3``, where ``c`` is the first edge from ``n+1`` on after which the
       bank is free; ``n+4`` when it is free at once and no group of the bank
       is in a pipeline
   * - slice
     - enters the queue
     - edge ``n+1`` (not seen at the ports)
   * - all-zero slice
     - ``slice_credit``
     - ``n+3``, one edge later for each other queue entry that frees first
   * - slice with marked groups
     - ``slice_credit``
     - two edges after the bank takes the read of its last marked group; with
       the lookups idle and the lane otherwise empty, ``n+4`` for one marked
       group and ``n+15`` for 32 (measured)
   * - slice with ``slice_last``
     - ``lane_done``
     - two edges after the last of the conditions in section Slices and
       credits is met, which for a rewritten group is its SRAM write; with
       the lookups idle and the lane otherwise empty, ``n+3`` for an event of
       one all-zero slice, ``n+8`` for one marked group, and ``n+16k+3``,
       counted from the first slice, for ``k`` slices with every bit set on
       consecutive edges (measured for ``k`` = 1 and 4)

Data formats
============

Group
-----

A group has 112 data bits ``d[111:0]``.

=============  ===========  ===================================================
field          bits         meaning
=============  ===========  ===================================================
member ``m``   10m+9:10m    member adjacency, ``m`` = 0 to 7
active         87:80        bit ``m``: member ``m`` is active
enable         95:88        bit ``m``: slot ``m`` is used; written by software
                            only
backup         111:96       backup pointer; stored and returned, never changed
=============  ===========  ===================================================

The engine changes only members and active bits, and only of slots whose
enable bit is set.

Codeword and SEC-DED code
-------------------------

The 128-bit codeword ``c[127:0]`` is stored in the lane. It has two halves.
Half ``h`` (``h`` = 0, 1) is ``c[64h+63:64h]``. Its data bits are
``c[64h+55:64h] = d[56h+55:56h]`` and its check bits are
``c[64h+63:64h+56]``. Note that member 5 (``d[59:50]``) spans both halves.

Each half uses the same shortened (64,56) Hsiao code.

* The column of data bit ``j`` (``j`` = 0 to 55) is the ``j``-th 8-bit value,
  in increasing numerical order, that has exactly three bits set: 0x07, 0x0B,
  0x0D, 0x0E, 0x13, 0x15 and so on up to 0xE0. There are exactly 56 such
  values.
* The column of check bit ``k`` (``k`` = 0 to 7) is ``1 << k``.
* Check bit ``k`` is the XOR of the data bits whose column has bit ``k`` set.
  An all-zero half is therefore a valid codeword.
* The syndrome is the stored check byte XOR the check byte recomputed from
  the stored data bits.

=======================================  =========================================
syndrome                                 result for the half
=======================================  =========================================
zero                                     clean
equal to the column of data bit ``j``    corrected: data bit ``j`` is inverted
one bit set                              corrected: a check bit was wrong, data
                                         unchanged
any other value (two, four, five, six,   uncorrectable: data bits as stored
seven or eight bits set)
=======================================  =========================================

The result of a group is corrected when either half is corrected and neither
is uncorrectable, and uncorrectable when either half is uncorrectable. A
lookup returns the data of both halves as decoded, so an uncorrectable half
comes back with its data bits as stored.

Summary
-------

Each adjacency ``a`` (0 to 1023) has a 64-bit summary.

===========  ============================================================
bits         meaning
===========  ============================================================
31:0         block mask: bit ``b`` marks block ``b``, groups 256b to 256b+255
42:32        leaf base
43           valid
63:44        stored and ignored
===========  ============================================================

The leaf of the ``k``-th set bit of the mask, counted from bit 0, is leaf
base + ``k``.

Leaf
----

A leaf is a 256-bit bitmap for one block. Bit ``i`` marks global group
``256b + i`` of the block ``b`` that the summary's mask bit names. The same
leaf can serve different blocks for different adjacencies. Software always
sees this natural order (section Leaf permutation).

Group numbers
-------------

A global group number ``g`` has 13 bits. Lane ``g[2:0]`` holds the group at
local index ``g[12:3]``, and lookup port ``g[2:0]`` reaches it with
``lookup{p}_req_index = g[12:3]``.

Lookups
=======

A request is taken at every clk_core edge at which ``lookup{p}_req_valid`` is
high; there is no back-pressure. A request sampled at edge ``n`` is answered
by ``lookup{p}_rsp_valid`` high, with the entry and flags, between edges
``n+4`` and ``n+5``, so the consumer samples it at edge ``n+5``. Every
request gets exactly one response, in request order, except around a core
reset (section Resets). When ``rsp_valid`` is low, ``rsp_entry`` and
``rsp_flags`` carry no meaning.

The entry is the decoded data of the group (section Codeword and SEC-DED
code). The forwarded flag is set when the codeword was taken from the lane's
write buffer instead of the SRAM. Forwarded codewords are decoded like any
other, so a forwarded entry with a single-bit error has flags 101.

Events
======

An event is taken at every clk_evt edge at which ``evt_valid`` and
``evt_ready`` are both high. The sender may change or drop ``evt_valid`` at
any time; only transfers count.

==========  ======================
bits        field
==========  ======================
9:0         failed adjacency ``A``
19:10       replacement ``R``
21:20       operation
23:22       ignored
31:24       tag
==========  ======================

The event rewrites every group that the summary of ``A`` marks. Member ``m``
of such a group matches when enable bit ``m`` is set and member ``m`` equals
``A``.

=========  ====================================================================
operation  effect on each matching member
=========  ====================================================================
0          active bit cleared
1          member set to ``R`` and active bit set
2          active bit set
3          none: the event is rejected (a scrub after ECO 1)
=========  ====================================================================

Every marked group is read, corrected, changed and written back, whether or
not a member matched, so a corrected error is repaired. A group whose result
is uncorrectable is left as stored, and the event's completion has the
uncorrectable flag set. An event is rejected, and changes nothing, when its
operation is 3, or when the summary is valid, the mask is not zero and leaf
base + the number of set mask bits exceeds 2048. After ECO 1, operation 3 is a
scrub and only the leaf range rejects an event (section ECO 1: scrub events).
An event whose summary is invalid or whose mask is zero changes nothing and
completes normally with no leaves walked. The engine never changes a summary
or a leaf: software adds a rebound group to the summary and leaves of ``R``
before it names ``R`` in an event.

Events are executed one at a time in the order taken. A table command runs
only between two events (section Where requests meet).

Completions
===========

Each event taken gets exactly one completion, in the order the events were
taken, unless a reset drops it (section Resets). ``cpl_valid`` and
``cpl_data`` stay stable until a clk_evt edge at which ``cpl_ready`` is high.

=======  ====================================================================
bits     field
=======  ====================================================================
7:0      tag of the event
8        rejected
9        uncorrectable: a marked group was uncorrectable and was not written
15:10    leaves walked: the number of set mask bits, 0 when rejected, invalid
         or empty
=======  ====================================================================

A completion is sent only after every rewritten group of the event has been
written to its SRAM, so every lookup sampled after ``cpl_valid`` has risen for
it returns the event's result or a later one. With the lookups idle, a leaf whose 256 bits
are all set is rewritten in 64/L clk_core cycles (16 at L = 4).

The block holds at most ten events that it has taken and whose completions
have not been taken: four on the event side, one in the sequencer, four in the
completion FIFO and one in the completion output register. With ``cpl_ready``
held low, ``evt_ready`` stays low after at most ten events have been taken,
and rises again only after a completion is taken. No event or completion is
lost or reordered by back-pressure.

Descriptor bus
==============

``desc_out`` is ``desc_in`` delayed by exactly two clk_fab cycles: the value
sampled on ``desc_in`` at clk_fab edge ``n`` is driven on ``desc_out`` from
edge ``n+1`` and sampled downstream at edge ``n+2``. The two register stages
have no reset and no enable, so the delay holds during and after every reset
in functional mode. Bits are passed unchanged and in the same positions.

APB registers
=============

The APB port is APB3 with zero wait states: a transfer is a setup phase and
one access phase, with ``pready`` high. Addresses are decoded on
``paddr[11:2]``.

======  ===========  ======  ================================  ==============
offset  name         access  content                           reset value
======  ===========  ======  ================================  ==============
0x000   ID           RO      0x50494301                        0x50494301
0x004   COMMAND      RW      section COMMAND                   none (kept)
0x008   STATUS       RO      section STATUS                    0x00000000
0x020   DATA0        RW      entry bits 31:0                   none (kept)
0x024   DATA1        RW      entry bits 63:32                  none (kept)
0x028   DATA2        RW      entry bits 95:64                  none (kept)
0x02C   DATA3        RW      entry bits 127:96                 none (kept)
0x030   DATA4        RW      entry bits 159:128                none (kept)
0x034   DATA5        RW      entry bits 191:160                none (kept)
0x038   DATA6        RW      entry bits 223:192                none (kept)
0x03C   DATA7        RW      entry bits 255:224                none (kept)
======  ===========  ======  ================================  ==============

Every other offset is unmapped. COMMAND and DATA0 to DATA7 are not reset by
``presetn``, and hold unknown values after power-up. They are copied by the
core without synchronization when it takes a command, so a reset of the APB
logic must not change them under a command that the core is taking.

COMMAND
-------

A write to COMMAND starts a command. A read returns the value of the last
COMMAND write that completed without ``pslverr``.

=======  ========  ==========================================================
bits     field     meaning
=======  ========  ==========================================================
1:0      table     0 group, 1 summary, 2 leaf, 3 counter
2        write     1 write, 0 read
3        raw       group writes only: store DATA0 to DATA3 as the codeword;
                   ignored otherwise
15:4     ignored   stored and read back
28:16    index     entry number (section Table commands)
31:29    ignored   stored and read back
=======  ========  ==========================================================

STATUS
------

=====  ========  ============================================================
bit    name      meaning
=====  ========  ============================================================
0      busy      a command is in progress
1      done      the last command finished; a read's result is in DATA
2      aborted   the last command was cut off by a core or APB reset
3      error     the last command was refused and did nothing
31:4             zero
=====  ========  ============================================================

An accepted COMMAND write clears done, aborted and error, and sets busy.
Exactly one of done, aborted and error is then set when busy clears. A
command ends with error, and is not sent to the core, when its index is out
of range, when it writes the counter table, or when the core is in reset
(section APB errors).

Software writes DATA first, then COMMAND, and polls STATUS until busy is 0. A
command can wait for any length of time, because it runs only between events
and a group command waits while lookups take every cycle of its bank.

APB errors
----------

``pslverr`` is set in the access phase, and the transfer then changes nothing
except where the table says so.

=============================================  ===========  =================
transfer                                       pslverr      effect
=============================================  ===========  =================
read or write of an unmapped offset            1            none; ``prdata``
                                                            is 0
write of ID or STATUS                          1            none
write of COMMAND while busy                    1            none
write of DATA0 to DATA7, own command open      1            none
write of COMMAND while the core is in reset    1            STATUS shows
                                                            error alone
write of COMMAND, index out of range, or a     0            STATUS shows
counter write                                               error alone
any other transfer                             0            as above
=============================================  ===========  =================

The first row that applies decides.

An own command is one written since the last APB reset. Reads of STATUS, COMMAND and DATA are allowed at any time. DATA read while
busy returns the registers' current content, not a result. The outcome of a
transfer is decided in its setup cycle.

Table commands
==============

=======  ======  ============  =====================  =======================
table    read    index range   DATA used              write
=======  ======  ============  =====================  =======================
group    yes     0 to 8191     DATA0 to DATA3         encoded or raw
summary  yes     0 to 1023     DATA0, DATA1           yes
leaf     yes     0 to 2047     DATA0 to DATA7         yes
counter  yes     0 to 35       DATA0                  no (error)
=======  ======  ============  =====================  =======================

A read loads the DATA registers that its table uses and leaves the others as
they are.

* Group. The index is the global group number. A read returns the stored
  128-bit codeword as it is, without correction. An encoded write takes data
  bits 111:0 from DATA0 to DATA3 (DATA3 bits 31:16 are ignored) and stores
  their codeword. A raw write stores DATA0 to DATA3 as the codeword
  unchanged, for error injection.
* Summary. The index is the adjacency. DATA0 holds bits 31:0 and DATA1 bits
  63:32.
* Leaf. The index is the leaf number. DATA0 to DATA7 hold the natural bitmap:
  bit ``i`` of the leaf is bit ``i mod 32`` of DATA ``i / 32``.
* Counter. DATA0 holds the 32-bit value (section Counters).

A write is reported done only after the entry has been written to its SRAM.
A write changes the whole entry at once, so a reader never sees part of it.

Leaf permutation
----------------

The leaf store is bit-sliced, and the write and read paths convert between
the natural bitmap and the slices. Slice ``p`` of leaf ``n`` holds the bits
``i`` with ``i mod 8 = p``: its bit ``j`` is leaf bit ``8j + p``, which marks
local group ``32b + j`` of lane ``p``. Leaf SRAM ``p`` holds slice ``p`` of
leaf ``n`` at row ``n[10:3]``, bits ``32 n[2:0] + 31`` to ``32 n[2:0]``. A
leaf write is a read-modify-write of one row in all eight leaf SRAMs. The
permutation is not visible to software, but a testbench that compares slices
needs it.

Lane table requests
-------------------

A group command goes to lane ``g[2:0]`` with local index ``g[12:3]``, and a
counter command to lane ``index[2:0]`` with counter ``index[4:3]``. At the
lane's port each is one request.

============  ============  ======================  =====================================
table_req_op  request       ``table_req_index``     effect and response
============  ============  ======================  =====================================
0             group read    local index             ``table_rsp_data`` holds the stored
                                                    codeword as it is, without
                                                    correction, taken from the write
                                                    buffer when the group has an entry
                                                    there
1             encoded       local index             stores the codeword of
              write                                 ``table_req_data`` bits 111:0; bits
                                                    127:112 are ignored
2             raw write     local index             stores ``table_req_data`` bits
                                                    127:0 as the codeword
3             counter read  counter in bits 1:0;    ``table_rsp_data`` bits 31:0 hold the
                            bits 9:2 are ignored    counter, bits 127:32 are zero
============  ============  ======================  =====================================

The lane takes one request at a time and answers each with one
``table_rsp_valid`` pulse, unless ``rst_n`` falls first. A write enters the
write buffer once no group of its bank is in a rewrite pipeline and a buffer
entry is free or its group already has one, and answers once no buffer entry of its group is left, so the
SRAM holds it. A group read returns the codeword as it stands in the cycle
after its bank access. The response times are in section Lane timing.

Counters
========

Every counter is 32 bits, wraps, and is cleared by a core reset.

=========  ==================================================================
index      counts
=========  ==================================================================
0 to 31    lane ``index[2:0]``, counter ``index[4:3]`` of that lane
32         events taken by the sequencer, rejected ones included
33         events rejected
34         completions pushed by the sequencer; one dropped by a reset of
           the event interface is counted only if it had been pushed
35         leaves walked, summed over the events
=========  ==================================================================

=======  ====================================================================
lane     counts, in that lane
counter
=======  ====================================================================
0        groups written back by rewrites
1        lookups and rewrite reads whose result was corrected
2        lookups and rewrite reads whose result was uncorrectable
3        lookups answered from the write buffer
=======  ====================================================================

A lookup or rewrite read adds one to a counter however many bits it
corrected. Table reads count nowhere.

A lane's counters are cleared by its own ``rst_n``. A counter read sampled at
edge ``n`` returns the count after that edge. It takes in exactly the lookups
whose responses are sampled before the counter's response, and every rewrite
of an event whose ``lane_done`` was sampled at or before edge ``n``. Counter 0
counts a group when it is re-encoded, so it counts the groups of operation 3
and each mark of a group marked twice.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a lookup and a rewrite of the same group
     - The lookup returns either the entry before the event or the entry after
       it, never a mix of the two. A later lookup of the group never returns an
       entry older than one returned before. Every lookup sampled after the
       event's ``cpl_valid`` has risen returns the new entry. Whether a
       particular lookup during the event sees the old or the new entry, and
       whether it is forwarded, is free.
   * - a lookup and a rewrite of different groups in one bank
     - The lookup is answered on time; the rewrite waits. A stream of lookups
       that takes every cycle of a bank delays the event's completion, and
       the events and table commands behind it, for as long as it lasts.
       Nothing is lost.
   * - a lookup and a table write of the same group
     - As for a rewrite: old or new entry, never a mix, never older than one
       returned before, and only the new once STATUS shows done.
   * - a table write and a rewrite
     - They cannot meet. A command runs only between two events, and the
       next event is taken only after the command has finished.
   * - a table command written during an event
     - It waits (busy stays 1) until an event has ended, and runs before the
       next event starts. Which two events it falls between is free.
   * - two events naming the same group
     - They run in the order taken. The second reads the group after the
       first has written it, so it sees the first's result.
   * - an event and a summary or leaf write
     - An event uses the tables as they are when the sequencer starts it. A
       command that the core can take goes ahead of events waiting in the
       event FIFO, so a write made while events are queued can apply to
       them. Software that needs an order waits for the completion, or for
       STATUS.done, before the other.
   * - an uncorrectable group in an event
     - The group is not written; lookups keep returning it with the
       uncorrectable flag; the completion has bit 9 set; the other groups are
       rewritten normally.
   * - lookups on different ports
     - Independent; each port reaches only its own lane.

At the lane's ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a lookup and a group write of the same group, with no event in
       progress
     - A lookup sampled at or after the edge that samples the write returns
       the new entry, with the forwarded flag until the write-back, and one
       sampled earlier returns the old entry.
   * - a lookup and a rewrite of the same group
     - As at the top: the old or the new entry, never a mix, never older than
       one returned before, and the new one from the edge that samples
       ``lane_done`` on.
   * - lookups at every edge on one bank during an event
     - Every lookup is answered at ``n+5``. While the stream lasts no rewrite
       and no table request reaches that bank. Groups of the bank already in
       a pipeline finish into the write buffer, at most one for each
       pipeline, and lookups of them return the new entry with the forwarded
       flag. No further group of the bank is read, and the other banks go
       on. No write is lost, and ``lane_done`` and any table request for the
       bank wait until the stream leaves the bank free.
   * - a group read or a counter read during an event
     - A group read returns the codeword as it stands after its bank access,
       the old or the new one for a group of the event, never a mix and never
       older than one returned before. It waits while the event's rewrites
       or lookups take its bank. With no lookup of its bank and no slice of
       a later event queued, it is answered at the latest at the edge after
       the one that samples ``lane_done``.
   * - a group write outstanding when an event's first slice arrives
     - The write comes first: a rewrite of its group reads the written
       codeword. The write's response may come before or after the group's
       rewrite.
   * - a group write sampled after the edge that samples an event's first
       slice and before the edge that samples its ``lane_done`` (not allowed)
     - The write waits until no group of its bank is in a pipeline and holds
       back new reads of that bank meanwhile, so that no group read before it
       is written back after it. It then enters the write buffer, in place of
       a buffered rewrite entry of its group if there is one, and a later
       rewrite read of the group finds the written codeword. Lookups
       therefore see the write and the rewrite in one order. The replaced
       rewrite entry no longer holds back ``lane_done``, however. If
       ``rst_n`` falls after ``lane_done`` and before the write's response,
       the group returns to its codeword from before the event, and a lookup
       after the reset can return an entry older than one returned before it
       (run lane-ports-1). The top sends table commands only between events.

Resets
======

The three resets are asynchronous inputs, each synchronized in its own
domain. Each must be held low for at least four periods of pclk (40 ns), with
every clock running, so that both sides of the APB command crossing see it.
The tables (groups, summaries and leaves) are never cleared by a reset. The
descriptor bus is not affected by any reset.

While a reset is active, no port behind it takes a transfer: ``evt_ready`` is
low during a core or event interface reset, lookups are not answered during a
core reset, and ``pready`` is low during an APB reset.

Core reset alone
----------------

``evt_ready`` falls at most four clk_evt edges after ``rst_core_n`` falls. The
core enters reset only after ``evt_ready`` has been low for one clk_evt edge.
On release the core leaves reset first, and ``evt_ready`` rises within six
clk_evt edges of ``rst_core_n`` rising.

.. list-table::
   :header-rows: 0
   :widths: 25 75

   * - lost
     - Events waiting on the event side, and the event in progress, which gets
       no completion. Each group that the lost event marks holds either its
       old or its new entry, never a mix. Lookups in flight. A table command in
       progress, which ends with STATUS.aborted; its entry is old or new. A
       lookup before the reset may return the new entry forwarded from the
       write buffer, and a lookup after it the old entry from the SRAM, when
       the reset drops the write; this is allowed, because the command ends
       aborted. The same holds for a group of the lost event. Every counter.
   * - kept
     - Every completed event (its completion has been issued, and every group
       it rewrote is in the SRAM) and every table write that STATUS has shown
       done. Completions already in the completion FIFO or output register,
       which are still delivered. COMMAND and DATA.
   * - ports
     - ``evt_ready`` low. ``lookup{p}_rsp_valid`` low for every request sampled
       from the third clk_evt edge after ``evt_ready`` falls (the sixth after
       ``rst_core_n`` falls where ``evt_ready`` is already low) until
       ``evt_ready`` rises again (the sixth clk_evt edge after ``rst_core_n``
       rises where another cause holds ``evt_ready`` low); requests sampled
       earlier may or may not be answered, and an answer follows section
       `Where requests meet`_. ``cpl_valid`` can still present waiting
       completions. A COMMAND write whose access phase ends five or more pclk
       edges after ``rst_core_n`` falls is refused with ``pslverr`` and
       STATUS.error. One that ends earlier may be accepted, and then ends with
       STATUS.error or STATUS.aborted.
   * - first access after release
     - A lookup sampled before the first clk_evt edge that samples
       ``evt_ready`` high again (the seventh after ``rst_core_n`` rises where
       another cause holds ``evt_ready`` low) may go unanswered. Every lookup
       sampled at or after it is answered. An event offered in the first
       cycle waits for ``evt_ready`` and is then taken and run normally. A
       COMMAND write whose access phase ends at the first or second pclk edge
       after ``rst_core_n`` rises is refused with ``pslverr`` and
       STATUS.error. One whose access phase ends four or more pclk edges
       after ``evt_ready`` has risen is accepted; in between, either outcome
       is allowed.

Event interface reset alone
---------------------------

.. list-table::
   :header-rows: 0
   :widths: 25 75

   * - lost
     - Events waiting on the event side, which never run. Completions waiting
       in the completion FIFO and output register. The completion of the event
       in progress: that event runs to its end, so every group it marks is
       rewritten, but its completion is discarded even when the reset ends
       first.
   * - kept
     - The core, lookups, table commands and counters (counters 32 to 35
       are clk_core registers).
   * - ports
     - ``evt_ready`` and ``cpl_valid`` low from at most four clk_evt edges after
       ``rst_evt_n`` falls until after the release. Lookups are answered as
       usual.
   * - first access after release
     - An event offered in the first cycle waits for ``evt_ready``, which rises
       within four clk_evt edges, and is then taken and run normally with its
       own completion.

APB reset alone
---------------

.. list-table::
   :header-rows: 0
   :widths: 25 75

   * - lost
     - STATUS. A command not yet taken by the core, which never runs.
   * - kept
     - COMMAND and DATA. A command already taken by the core, which runs to its
       end exactly once, although STATUS does not report it and a read's
       result is not loaded into DATA. Events, lookups and counters.
   * - ports
     - ``pready`` is sampled low from the fifth pclk edge after ``presetn``
       falls at the latest.
       A transfer in progress when it falls either completes before the reset
       acts or waits with ``pready`` low and completes after the release.
   * - first access after release
     - A transfer started in the first cycle waits with ``pready`` low until
       the APB logic leaves reset (``pready`` is sampled high from the fifth
       pclk edge after ``presetn`` rises at the latest) and then completes
       normally. STATUS reads 0, except that busy reads 1 until a command
       that the core took before the reset has ended; a COMMAND write in that
       time is refused as a write while busy, and DATA writes are accepted.

A command in progress at any reset therefore runs once or not at all, and
never from registers that changed after it was written. Resets that overlap
each act as they would alone; the order of their effects is free.

Lane reset
----------

A lane's ``rst_n`` is synchronous and acts at every edge that samples it low,
so one such edge is a full reset. Edge ``r`` is the first edge that samples
it low and edge ``R`` the first that samples it high again. Every input
sampled from ``r`` to ``R-1`` is ignored.

.. list-table::
   :header-rows: 0
   :widths: 25 75

   * - lost
     - Every queued slice, of the current event and of the next, and the
       event in progress, which raises no ``lane_done``. Groups in the
       pipelines and write buffer entries, rewrites and table writes alike,
       not written to the SRAM by edge ``r``; a write-back in the cycle
       before ``r`` is still made. An outstanding table request, which gets
       no response. Lookups sampled from ``r-4`` on. The counters and
       ``lane_uncorrectable``.
   * - kept
     - The SRAMs. Each group that the interrupted event marks holds its old
       or its new codeword, never a mix, and so does the group of an
       unanswered table write. Every event whose ``lane_done`` was sampled at
       or before ``r``, and every write whose ``table_rsp_valid`` was sampled
       at or before ``r``, except after a group write that the lane does not
       allow (section Where requests meet, At the lane's ports). Lookups
       sampled at or before ``r-5``, which are answered as usual.
   * - ports
     - ``lookup_rsp_valid``, ``lookup_rsp_flags``, ``slice_credit``,
       ``lane_done``, ``lane_uncorrectable`` and ``table_rsp_valid`` are
       sampled low from ``r+1`` until they answer an input sampled from ``R``
       on, and at ``r`` they still show the cycle before. ``lookup_rsp_entry``
       and ``table_rsp_data`` are not reset and carry no meaning then. A
       lookup before the reset may return a group's new entry forwarded from
       the write buffer, and a lookup after it the old entry, for a group of
       the interrupted event or of an unanswered table write.
   * - first access after release
     - Every input sampled at ``R`` is taken. A lookup is answered at
       ``R+5`` from the SRAM. A slice starts an event in an empty queue, and
       the sender's credits return to four. A table request is taken, and a
       counter read then returns 0.

Scan
====

In shift mode every flip-flop is on a chain clocked by scan_clk. Chain
``4m + c`` (``m`` = 0 to 3, ``c`` = 0 to 3) enters at ``scan_in[4m+c]``,
runs through chain ``c`` of lane ``2m``, then chain ``c`` of lane ``2m+1``
and a segment of the top's clk_core flip-flops, and leaves at
``scan_out[4m+c]``. Chains 16 and 17 hold the clk_fab flip-flops, chain 18
the clk_evt flip-flops and chain 19 the pclk flip-flops. Chain lengths and
the order within each chain come from scan insertion and are delivered with
it. Before insertion ``scan_out`` is tied low.

ECO 1: scrub events
===================

ECO 1 makes an event of operation 3 a scrub, which rewrites every group that
the summary of ``A`` marks with its data unchanged. Each marked group is read,
corrected, re-encoded and written back, so a single-bit error is repaired,
and its members and active bits are left as they were. ``R`` (bits 19:10) is
ignored. The lanes are unchanged and take the scrub as ``slice_op`` 3 (section
Slices and credits). Every other port, format and register is as in the
sections above.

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

An event of any operation is rejected, and changes nothing, when its summary
is valid, its mask is not zero and leaf base + the number of set mask bits
exceeds 2048. A scrub of an invalid summary or an empty mask changes nothing
and completes with bits 8 and 9 clear and no leaves walked. Counter 32 counts
every scrub taken, counter 35 adds the leaves it walks, and in each lane
counter 0 counts its write-backs and counters 1 and 2 its corrected and
uncorrectable reads.

Where a scrub meets other requests
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a lookup and a scrub of the same group
     - The entry is the same before, during and after the scrub. A group
       with a single-bit error returns flags 001 until it is rewritten, then
       000, or 100 while its new codeword waits in the write buffer. A lookup
       never returns flags 001 after one that returned the new codeword, and
       every lookup sampled after the scrub's ``cpl_valid`` has risen returns
       flags 000.
   * - a lookup and a scrub of an uncorrectable group
     - The group is not written. Lookups return its data bits as stored with
       flags 010, before and after the scrub, and the completion has bit 9
       set.
   * - a lookup and a scrub of different groups in one bank
     - As for any event: the lookup is answered on time and the scrub waits
       while lookups take every cycle of the bank.
   * - a table command written during a scrub
     - It waits (busy stays 1) until an event has ended, and runs before the
       next event starts. A group write or raw write after a scrub of its
       group stores its own codeword, which the scrub does not undo.
   * - a scrub and a summary or leaf write
     - The scrub uses the tables as they are when the sequencer starts it.
   * - a scrub and another event
     - Events run one at a time in the order taken. A scrub after a rebind
       writes back the rebind's result, and a rebind after a scrub reads the
       scrubbed codeword.
   * - a core reset during a scrub
     - The scrub and the events waiting on the event side are lost without a
       completion, and every counter is cleared. Each group that the scrub
       marks holds its old or its new codeword, never a mix, so lookups
       return the same entry with flags 001 or 000. A scrub offered in the
       first cycle after the release waits for ``evt_ready`` and then runs
       normally.
   * - an event interface reset during a scrub
     - The scrub runs to its end, so every group that it marks is repaired,
       but its completion is discarded even when the reset ends first.
       Events waiting on the event side never run. The counters are kept, and
       counter 32 has counted the scrub. A scrub offered in the first cycle
       after the release is taken within four clk_evt edges and gets its own
       completion.
   * - an APB reset during a scrub
     - The scrub, lookups and the completion are not affected. A command
       written during the scrub has not been taken by the core, so it is lost
       and never runs, and STATUS reads 0 after the release. A transfer
       started in the first cycle after the release waits for ``pready`` and
       then completes normally.

The descriptor bus has no reset and never meets a scrub. Resets that overlap
each act as they would alone (section Resets).
