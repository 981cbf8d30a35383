==============
Lane placement
==============

The lane (L = 2, run lane-synth-L2) was placed in the floorplan of record
Lane floorplan, with scan flops swapped in and four chains stitched, and
timed at SS with the functional constraints and ideal clocks. The target is
a WNS no worse than -42 ps on clk_core.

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

==========================  ============  ============  ============
figure                      lane-place-1  lane-place-2  lane-place-3
==========================  ============  ============  ============
setup WNS (ps)              -309.5        +6.5          +30.2
setup TNS (ps)              -293,722.9    0.0           0.0
hold WNS (ps)               +3.5          +0.5          +1.1
cells, taps aside           21,385        22,501        21,596
standard-cell area (um2)    3,143         3,109         3,040
LVT / RVT / SLVT cells      7,944 /       11,704 /      11,865 /
                            13,441 / 0    10,797 / 0    9,731 / 0
==========================  ============  ============  ============

In lane-place-3 the worst path runs from
``g_pipeline[1].u_rewrite.match_valid`` to ``g_bank[1].u_bank.access_read``
(+30.2 ps). SLVT is not used, against the specification's limit of 32% of
the cells.

SRAM inputs
===========

The SRAM input paths are the tightest group after the repair. The worst is
``g_bank[2].u_bank.u_sram.u_ram/addr_in[2]`` from
``g_pipeline[0].u_rewrite.match_index[0]``, at +33.4 ps, with ``ce_in`` at
+47.7 ps, ``we_in`` at +54.3 ps and ``wd_in[0]`` at +72.7 ps. Each runs from a
pipeline's match register through the bank claim and the bank's input select
(pic_lane_arbiter and pic_lane_bank) to the SRAM pin in one cycle.

The specification (section Timing budgets, Clock insertion) clocks the SRAMs
about 100 ps ahead of their registers at SS to meet the SRAMs' 50 ps input
hold by the tree, and takes that from the SRAM input paths' setup margin. At
these margins the lead would leave the address paths about 67 ps short. Either
the claim and the select must move a cycle earlier in the RTL, so that SRAM
pins are driven from registers, or the SRAM input hold must be met by delay
cells in place of the lead. This is open.

Run time
========

On 8 threads, synthesis took 5 s (peak 300 MB), and the flow from the
netlist to the placed database 20 s of step time (peak 723 MB, at the repair).
``make place`` from a clean build took about 45 s.

Not checked
===========

Nothing here is routed, and the clocks are ideal. The SRAM model has one
typical view for every corner, so every figure that includes an SRAM delay is
an estimate. The RTL was an uncommitted working copy (see Runs).
