=================================
Lane: setup closed after routing
=================================

The lane's whole run lane-signoff-2 missed setup at SS by 20.3 ps on 80
endpoints. The worst path came in at a lookup request pin and ended on its
register at the far end of the lane::

  0.6000    0.8119 ^ input external delay
  0.0238    0.8529 v rebuffer3478/Y (INVx3_ASAP7_75t_L)
  0.0297    0.8826 ^ rebuffer7815/Y (INVx5_ASAP7_75t_L)
  0.0333    0.9159 v rebuffer7816/Y (INVx3_ASAP7_75t_L)
  0.0388    0.9547 ^ rebuffer3477/Y (INVx5_ASAP7_75t_L)
  0.0187    0.9734 ^ u_lookup.request_index[0]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
           -0.0203   slack (VIOLATED)

The pin stands on the north edge at y = 207.1 um and the register was placed
at y = 13.8 um, next to the table logic that it also feeds, so 160 ps of the
233 ps that the input budget leaves were spent in the wire. The other
misses were bank claims into the SRAMs' enable and address pins (up to
-15.8 ps) and write buffer loads, where detailed routing detours the nets
of the crowded logic column.

Fixes
=====

* After global placement, each register that samples a lookup request pin
  through buffers alone is moved to the midpoint between its pin and the
  centre of its loads (``flow/pic_lane/port_registers.tcl``). Ten registers
  moved, to about y = 110 um.
* The repair after routing may now take SLVT cells, which no other step
  may use, and aims for 5 ps of setup slack. It took 84 SLVT logic cells.
* The placement repair ran in the detailed placement step, which sets no
  barred cells, so it had used 2,459 xp inverters and other barred cells.
  It now bars them as every other step does.
* The flow's reports after routing used the placement estimate of the wires.
  They now use the extractor's parasitics, read for each corner, and agree
  with sign-off to 5 ps.

The first layout with SLVT cells (run lane-signoff-3) failed DRC and LVS on
140 flipped SLVT cells that the GDS placed a row off: the stock flow had
kept the LEF list of its GDS merge from an earlier run that used no SLVT.
That list is now made afresh with every floorplan, and a run of DRC and LVS
alone on the GDS merged again passed both (no marker outside the 10 rules
that stock blocks break, on 36 of the die's 168 windows).

Results
=======

Run lane-route-8 is the layout at a7e78fe with the GDS merge of the next
commit. The flow figures are the flow's own reports, the sign-off figures
those of the whole run lane-signoff-3 on the same layout.

=================================  ==============  ==========================
figure                             before          lane-route-8, -signoff-3
=================================  ==============  ==========================
placement, setup (ps)              +11.6           -11.3
clock tree, setup / hold (ps)      -2.2 / +10.1    +0.5 / +10.2
routed, before repair (ps)         not recorded    -11.0
routed, after repair (ps)          -20.3           +5.2
setup, func, SS / TT / FF (ns)     -0.0203 /       +0.0103 / +0.0530 / +0.0721
                                   +0.0394 /
                                   +0.0661
hold, func, SS / TT / FF (ns)      +0.0308 /       +0.0304 / +0.0162 / +0.0099
                                   +0.0177 /
                                   +0.0101
hold, shift, FF (ns)               +0.0101         +0.0099
clock latency / skew (ps)          195.8 / 16.2    218.8 / 18.1
power (mW)                         42.6            43.3
static IR drop (%)                 0.52            0.60
router DRC violations              0               0
standard cells, no taps or fill    35,077          36,663
cell area (um2)                    4,958           5,296.7
=================================  ==============  ==========================

The first column gives the runs lane-place-6, lane-cts-2, lane-route-6 and
lane-signoff-2, which built the lane before these fixes.

Global routing ended with 140 tracks of overflow on 140 gcell edges, and
detailed routing with no violation. Every other check of lane-signoff-3
passed, gate-level runs included, except the mutants, the record row, and
DRC and LVS on the stale GDS.

Rebuilt from the checkout
=========================

The layout was rebuilt at commit 3d696d4 on an empty build folder, and the
flow gave the same slack as lane-route-8 (setup +5.1 ps, hold +9.9 ps). The
whole run lane-signoff-4 (43 minutes at 6 jobs) then passed 26 checks, with
setup +10.3 ps at SS and hold +9.9 ps at FF, DRC and LVS on the new GDS,
and gate-level runs. Open are the mutants (22 of 30 caught, the same eight
survivors) and the record row. The bench's runs took 59 s in all, against
45 s before, with another bench running beside it, and sign-off notes that
over 40 s slows its gate-level and mutant checks.
