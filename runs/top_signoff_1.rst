====================================
Top: first whole sign-off run
====================================

The routed top (run top-route-6, rebuilt at c49cc03 on the views of the
routed lane of lane-signoff-2, die 649.512 x 325.080 um) was judged by a
whole ``signoff run signoff/pic_top.toml`` on 8 cores, in 38 minutes, most of
them in the DRC deck on the 127 MB GDS and in the mutants. It is run
top-signoff-1. The verdict was ``SIGNOFF FAIL``: 17 checks failed only
because their pending rows, written before the top was routed, no longer had
anything under them, and seven stayed open::

  OPEN  structure   fail drivers: 16 nets with drivers that can fight:
                    scan_out[0], scan_out[10], ...
  OPEN  crossings   fail other/rst_core_n: matches no crossing
  OPEN  electrical  fail port_buffers: 1034 ports meet logic with no buffer
  OPEN  slack       fail setup/func/SS: -0.16153 ns, scan_in[0] to
                    u_lane0/scan_in[0]; 79 of 9974 endpoints miss
                    fail min_period/func/SS: -0.02944 ns, u_lane0/clk_core
  OPEN  ir          fail drop/VDD: 4.782 % (at most 1), 33.5 mV at u_lane0
                    fail drop/VSS: 5.6821 % (at most 1), 39.8 mV at u_lane1
  PASS  mutants     27 of 30 all, 19 of 20 control

Causes and fixes
================

* The four inputs that the interface ignores (``evt_data[23:22]``,
  ``paddr[1:0]``) are now allowed as unread, and the reset crossing entry of
  the shift mode, which the crossing search does not visit, was dropped. A
  run of structure and crossings alone then left only the scan_out nets
  open.
* The stitch script reconnects each top ``scan_out`` port but leaves the
  lane's output on a net of the same name, so the netlist that sign-off
  exports joins two drivers. The net must be renamed (open).
* The lookup ports have no buffer because no rows stand in the 1.08 um
  north strip (open, a floorplan change).
* The scan inputs carry the functional 500 ps input budget and cross up to
  300 um to lanes 0, 2 and 6 (open).
* The drop shows the second review's case S3: the M6 and M7 straps carry the
  lanes' current, which sign-off counts at each lane copy's own run power
  (463 mW in all against the lane's 42.6 mW alone). The top's grid must be
  widened (open).

=================================  ==============
figure                             top-signoff-1
=================================  ==============
setup, func, SS / TT / FF (ns)     -0.1615 / -0.0339 / +0.0375
hold, func, SS / TT / FF (ns)      +0.0053 / +0.0096 / +0.0034
hold, shift, SS / TT / FF (ns)     +0.0183 / +0.0160 / +0.0084
clock latency / skew (ps)          564.4 / 27.0
power with eight lanes (mW)        463.0
static IR drop (% of supply)       5.68 (limit 1.0)
router / DRC violations            0 / 0
lines / branches covered (%)       98.5 / 97.6
mutants, all / control (%)         90.0 / 95.0
synthesized cells, own             11,491
cells of all levels                249,982
=================================  ==============

The project's target checks on the same layouts (``make -f tests/targets.mk
targets``) passed the clock targets (clk_core 626.9 ps, clk_evt 597.8 ps,
clk_fab 276.9 ps at SS, skew 29.8, 6.5 and 8.1 ps, lane clock pins by
385.4 ps), the SLVT share (0%), the hold-fix report (2,137 cells, 5.48% of
cell area: ports 0.28%, macro pins 1.15%, clock crossing 2.53%, scan shift
0.70%, other 0.82%) and the scan shift simulation of all 20 chains. Flat
timing failed, as ``signoff/pending`` gives. The SRAM figures are estimates
from their single typical view.
