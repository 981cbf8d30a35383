=============================
Lane: inputs at its own ports
=============================

The lane's interface was written for what the top's sequencer sends. To
settle what the lane does with every input its own ports allow (interface,
sections Ports of pic_lane and Where requests meet), the lane was run
alone in the project's simulator with a probe (run lane-ports-1, at
3df4e35, ``tests/probes/lane_ports.sv`` with the lane's RTL and SRAM
model). The probe prints the outputs cycle by cycle and checks nothing
itself. Fourteen of its cases ran (``+test=basic``, ``slices``, ``held``,
``during``, ``reset``, ``overrun``, ``table_overlap``, ``ahead``,
``mixed``, ``dup``, ``hazard``, ``phase``, ``visible``, ``twoahead``); the
case ``first`` was not run. Their logs were read against the lane's RTL, and the outcomes went into the
interface. The lane's own testbench checks them.

Figures
=======

Edges count from the edge n that samples the input.

==================================  ==================  ================
input                               ``slice_credit``    ``lane_done``
==================================  ==================  ================
one all-zero slice, ``slice_last``  n+3                 n+3
one marked group                    n+4                 n+8
one full slice (32 groups)          n+15                n+19
four full slices back to back                           n+67
==================================  ==================  ================

These were the same at each of the four phases of the bank claims
(``phase``). The cases ``overrun`` (a slice without a credit) and
``table_overlap`` (a second table request while one is outstanding) feed
inputs that the interface forbids, and end with the lane's assertions
``a_slot_free`` and ``a_one_request`` failing, as intended.

A hazard
========

``hazard`` writes a group through the table port while an event's rewrite
of the same group waits in the write buffer. The write merges into the
rewrite's entry, which then no longer counts as the event's, so
``lane_done`` comes at edge 66 without waiting for it. A lane reset at
edge 78, before the write reaches the SRAM, clears the buffer, and a read
at edge 111 returns the group as it was before the event
(``e9beef03...2407``), older than the result that the event completed.
The top never sends a table write during an event, so the interface
forbids group writes during an event at the lane's ports. The RTL is
frozen and was not changed.

Not checked
===========

The response bounds of table commands that meet an event were worked out
from the RTL and seen in a few cases only. The outcomes of differing slice
fields and of slices two events ahead come from one case each.
