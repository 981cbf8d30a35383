======================================
Lane: output buffers at their pins
======================================

The top's partial run top-strip-1 found 32 pins over the 0.32 ns slew limit
at SS, all on the lanes' ``table_rsp_data`` outputs and the first repair
buffers after them. The lane's slow timing view gave those outputs a
transition of 282.7 ps with no load at all, and a pin capacitance of
38.3 fF for ``table_rsp_data[96]``. In the routed lane the port buffer of
that output (``output469``, BUFx4) stood at y = 139.05 um, beside the
inverter that drives it, while its pin is on the south edge at y = 0. The
global placement had pulled every output buffer towards its driver, so the
pin was driven through up to 140 um of wire inside the lane.

After the global placement the lane flow now also moves each output port
buffer next to its pin (``flow/pic_lane/port_placement.tcl``, which also
places the lookup request registers), and the repair after placement
buffers the leg behind it. 252 buffers moved. The layout was rebuilt at
f82fcfd as run lane-route-9 and judged by a whole sign-off run,
lane-signoff-5 (``signoff run signoff/pic_lane.toml -j 6``, 23 minutes).

===============================================  ==============  ==============
item                                             lane-signoff-4  lane-signoff-5
===============================================  ==============  ==============
worst output transition in the SS view, no load  282.7 ps        24.4 ps
``table_rsp_data[96]`` pin capacitance           38.3 fF         1.4 fF
``table_rsp_data[96]`` clock to output, SS       420.6 ps        399.5 ps
flow setup / hold after routing                  +5.1 / +9.9 ps  +5.3 / +10.2 ps
sign-off setup at SS                             +10.3 ps        +4.3 ps
sign-off hold (worst, FF)                        +9.9 ps         +10.1 ps
static IR drop                                   0.60%           0.63%
cells, standard-cell area                        36,663, 5,297   36,689, 5,294
router violations                                0               0
===============================================  ==============  ==============

lane-signoff-5 ended ``SIGNOFF OPEN``: 26 checks pass, DRC and LVS among
them, and two stay open, as before::

  OPEN  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught
  OPEN  record       error run: runs/signoff.csv has no row for pic_lane

The bench runs took 49 s together, over the 40 s that sign-off advises.
Setup at SS lost 6 ps against lane-signoff-4 on paths inside the lane and
still passes. The top's slack and electrical groups on the new views are in
the record pic_top: repair after routing.

The bench then gained a check of the order of reads and write-backs in a
bank held by lookups and of a table read held by lookups, and lost its
second random seed, which left the same lines and branches uncovered and
caught no further mutant. The same layout was judged again by a whole run
with ``--record`` (lane-signoff-6, commit e0611b9, 35 minutes on 8 cores)::

  PASS  mutants      90 % (at least 85), 27 of 30 caught
                     80 % (at least 70), 16 of 20 caught
  SIGNOFF PASS pic_lane: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

The run wrote the lane's 16 main figures to ``runs/signoff.csv``, which
the sign-off command generates and later runs compare against. Three
mutants survive: the match of operation 3 in pipeline 3, which the
interface never sends, and ``bank_idle`` inverted or stuck, which only
table writes read and which run only between events.
