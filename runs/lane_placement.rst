==============
Lane placement
==============

The lane (L = 2) was placed in the floorplan of record Lane floorplan, with
scan flops swapped in and four chains stitched, and timed at SS with the
functional constraints and ideal clocks. The target is a WNS no worse than
-42 ps on clk_core. The first three runs placed the working copy of the RTL,
lane-place-4 the lane as committed in 243c2ed, and lane-place-5 that of
d555aaf (19,537 cells from synthesis).

First placement
===============

Run lane-place-1 used the stock placement stage, which repairs slew,
capacitance and fanout but not setup. It missed by 309.5 ps on 2,562
endpoints:

::

  setup WNS -309.5 ps, TNS -293722.9 ps
  Startpoint: u_table.state[2]$_SDFFE_PP0P_
  Endpoint: g_bank[3].u_bank.u_buffer.codeword[18]$_DFFE_PP_
      22   29.7  160.4  106.5  895.2 ^ load_slew3371/Y (BUFx3_ASAP7_75t_R)
      24   30.5  162.9  142.8 1038.0 ^ load_slew3372/Y (BUFx3_ASAP7_75t_R)

=========================  =========  ==================  ========================================
from, to                   endpoints  worst slack (ps)    path
=========================  =========  ==================  ========================================
u_table, each bank buffer  567 each   -309.5 to -203.2    table state decode to the write buffer's
                                                          codeword load enables
u_table, u_dispatch        128        -200.9
pipeline 1, pipeline 1     32         -165.4
u_lookup, u_lookup         5          -161.2
=========================  =========  ==================  ========================================

The worst path is 14 gates of the table unit's state decode (pic_lane_table)
followed by the load enable of the codeword bits in each bank's write buffer
(pic_lane_write_buffer). The enable net was buffered for slew only, as two
BUFx3 in series with 160 ps slews, which costs about 250 ps. The logic
depth is that of the RTL, and the buffering is the placement's.

Fix
===

Setup repair now runs after legalization in the placement stage, followed by
another legalization. Run lane-place-2 met timing with it (+6.5 ps, TNS 0).

Run lane-place-3 then centred the SRAM stacks on the row grid, which leaves
6.48 um of rows south of them and 6.42 um north (before, 4.32 and 8.58 um).
Its placement came to the repair at -79.6 ps on 631 endpoints. The repair
removed 622 buffers, inserted 1,000, resized 22,142 cells (10,185 of them to
another threshold voltage) and swapped pins on 519, for 1.0% less area, and
ended at +30.2 ps. The repair log is kept with the tool notes, under
``tools/logs``.

Committed lane
==============

Run lane-place-4 placed the lane of 243c2ed in the first outline (64.80 x
183.06 um). It came to the repair at -15.3 ps on 3 endpoints and ended at
+40.8 ps. Run lane-place-5 placed the lane of d555aaf in the outline
resized for it (64.80 x 184.14 um). It came to the repair at -54.7 ps on 7
endpoints, all ``table_rsp_data`` outputs, and ended at +48.0 ps. Its repair removed 378
buffers, inserted 413 and resized 16,987 cells (8,282 of them to another
threshold voltage), for 1.4% less area.

==========================  ============  ============  ============  ============
figure                      lane-place-1  lane-place-3  lane-place-4  lane-place-5
==========================  ============  ============  ============  ============
setup WNS before repair     -309.5        -79.6         -15.3         -54.7
setup WNS (ps)              -309.5        +30.2         +40.8         +48.0
setup TNS (ps)              -293,722.9    0.0           0.0           0.0
hold WNS (ps)               +3.5          +1.1          +4.4          +0.4
cells, taps aside           21,385        21,596        21,818        21,350
standard-cell area (um2)    3,143         3,040         3,057         3,040
LVT / RVT cells             7,944 /       11,865 /      7,870 /       6,599 /
                            13,441        9,731         13,948        14,751
==========================  ============  ============  ============  ============

Run lane-place-1 had no setup repair, so its first figure is its last. No run
uses SLVT, against the specification's limit of 32% of the cells.

In lane-place-5 the worst path runs from ``g_bank[2].u_bank.u_buffer.valid[1]``
to ``g_pipeline[1].u_rewrite.read_index_q[9]`` (+48.0 ps).

SRAM inputs
===========

The SRAM input paths stay among the tightest after the repair. In
lane-place-5 the worst is ``g_bank[1].u_bank.u_sram.u_ram/wd_in[126]`` from
``g_pipeline[0].u_rewrite.match_data[109]``, at +48.5 ps. In bank 2,
``addr_in[2]`` has +90.4 ps, ``ce_in`` +85.3 ps and ``we_in`` +143.6 ps,
each from a write buffer valid bit through the arbiter's grants
(pic_lane_arbiter) and the bank's input select (pic_lane_bank, a
combinational choice of address, data and enable by grant) to the pin in one
cycle.

The specification (section Timing budgets, Clock insertion) clocks the SRAMs
about 100 ps ahead of their registers at SS to meet the SRAMs' 50 ps input
hold by the tree, and takes that from the SRAM input paths' setup margin. At
these margins the lead would leave the write data about 52 ps short and the
address about 10 ps short. Either the claim and the select move a cycle
earlier in the RTL, so that registers drive the SRAM pins, or the lead is
cut and the rest of the SRAM input hold is met by delay cells. This is open.

Run time
========

On 8 threads, ``make place`` from the synthesized netlist took 38.8 s of
wall time at a peak of 663 MB (lane-place-5); the flow's own steps took 15 s,
of which global placement 5 s and detailed placement with setup repair 5 s.
Synthesis took 3.9 s at a peak of 297 MB.

Not checked
===========

Nothing here is routed, and the clocks are ideal. The SRAM model has one
typical view for every corner, so every figure that includes an SRAM delay is
an estimate. The stock clock tree stage was tried once on lane-place-3: the
output ports then missed by 155 ps, because the port delays were taken before
the tree and not read again after it. The clock tree stage still needs the
constraints read again once the tree is built.
