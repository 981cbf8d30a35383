==================================================
pic_top: scan chains and the top's floorplan check
==================================================

The top's flops are swapped for SDFH cells in the floorplan step, ahead of
the fences, because the swap makes new instances that no fence group would
hold. They are stitched by location after the first global placement
(``flow/pic_top/scan_stitch.tcl``). Each flop is assigned to the tree of
the clock mux at the root of its clock net, through clock gates and
buffers, and no chain takes flops of two trees.

=======  =====================================================  =========
chains   contents                                               top flops
=======  =====================================================  =========
0 to 15  scan_in[4m+c], lane 2m, lane 2m+1 (chain c of each),   74 or 75
         then clk_core flops of the top, scan_out[4m+c]
16, 17   clk_fab flops, the west and the east descriptor stage  552 each
18       clk_evt flops                                          249
19       pclk flops                                             339
=======  =====================================================  =========

The 1,197 clk_core flops are cut into four equal groups by x, one for each
lane pair, and each group into four strips. A segment starts at the north
end of its strip, next to the lanes' south edge where the lane's scan
output leaves, and runs down in bands of ten rows towards the south pins.
Within a band the flops are taken by clock net, so that flops of one leaf
cluster follow each other. The other chains climb the west half of their
strip and come back down the east half, starting and ending beside the
scan pins. The first stages of pic_sync and pic_reset_sync
(``*_sync.meta*``) are never last in a chain. The 26 clock gates already
had scan_en as their test enable in the RTL.

Stitched lengths between the top flops ran from 109 um (chain 4) to
2,626 um (chain 19, whose APB flops are spread over the band).

Check
=====

``make check-floorplan LEVEL=pic_top`` runs the top's rules in
``tests/check_top_floorplan.tcl`` on the floorplan and the placed DEF:
die aspect within 0.1 of 2.0, the eight lanes level in R0 along the north
edge with channels of at most 12 um, leaf SRAM p centred under lane p,
every SRAM's pins facing a free channel of at least 10 um that no other
SRAM faces (except the centre gap), the pin sides (lookup pins over their
own lane), MAX_ROUTING_LAYER of M7 with no shape above it, the 20 chains
traced from port to port through the lanes and through up to 16
repeaters, each flop's tree, and the clock gates' test enable.

On the placed top all 29 checks passed:

::

  PASS lane_row: 0 faults , channels 9.98 to 10.03 um (12 um at most)
  PASS sram_orientation: 0 faults , 12 SRAMs
  PASS scan_chain_0: 74 clk_core flops after u_lane0/0, u_lane1/0, scan_in[0] to scan_out[0]
  PASS scan_chain_19: 339 pclk flops, scan_in[19] to scan_out[19]
  PASS scan_chains: 20 whole chains of 20, 2889 of 2889 scan flops on them
  PASS clock_gate_test_enable: 26 of 26 clock gates on scan_en
  29 passed, 0 failed

``tests/cases/top_floorplan_faults.tcl`` writes a copy of the placed DEF
with leaf SRAM 1 mirrored, lane 3 moved 5 um east and the scan inputs of
a sequencer flop and an APB flop exchanged. The check failed on it with
exit status 1:

::

  FAIL lane_row: 1 faults {channel 2-3 is 14.98 um}, channels 4.98 to 14.98 um (12 um at most)
  FAIL leaf_srams: 2 faults {leaf SRAM 1 -33.25 um off lane 1's centre, top at 107.18 um} ...
  FAIL sram_orientation: 1 faults {u_index.g_leaf\[1\].u_leaf.u_ram and u_index.g_leaf\[2\].u_leaf.u_ram face one channel ...
  FAIL pin_sides: 9 pins on the wrong edge {lookup3_req_index[0]:north outside lane 3} ...
  FAIL scan_chain_5: 358 clk_core flops after u_lane2/1, u_lane3/1, scan_in[5] to scan_out[5], ends on scan_out[19]
  FAIL scan_chain_19: 56 pclk flops, scan_in[19] to scan_out[19], ends on scan_out[5]
  FAIL scan_chains: 18 whole chains of 20, 2889 of 2889 scan flops on them
  22 passed, 7 failed

Timing
======

Placed timing at SS with ideal clocks, before and after stitching:

======================  =========  ========  =================================
run                     WNS (ps)   TNS (ps)  worst endpoint
======================  =========  ========  =================================
no chains at the top    -106.7     -892.1    port scan_out[13] from lane 7
chains stitched         -43.3      -97.3     u_lane0/scan_in[0] from its port
======================  =========  ========  =================================

Before stitching, scan_out[4m+c] was driven straight from lane 2m+1 and
carried the lane's clock-to-output. It is now driven by a top flop beside
the south pins. The remaining misses are the first links of chains 0 to 3,
about 290 um from the south pins to lane 0's south edge, against the 500 ps
input delay that the functional constraints give scan_in[0] to [15].

Not checked here: a shift simulation through the chains, and the fences,
which the check does not read.
