===================================
pic_top: second whole sign-off run
===================================

The top of top-repair-2 (commit 31f48ae, on the lane of lane-route-9) was
judged by a whole ``signoff run signoff/pic_top.toml -j 8`` in 42 minutes,
run top-signoff-2. The verdict was ``SIGNOFF OPEN``: 27 checks pass, DRC,
LVS, gate-level runs, mutants (27 of 30) and both modes' slack among them,
and three stay open on their pending rows::

  OPEN  ir      fail drop/VDD: 5.0809 % (at most 1), 35.6 mV at u_lane0 (44.172, 217.08)
                fail drop/VSS: 4.0181 % (at most 1), 28.1 mV at u_lane1 (124.38, 217.08)
  OPEN  levels  fail pic_lane: build/signoff/pic_lane/report.json says OPEN
  OPEN  record  error run: runs/signoff.csv has no row for pic_top

=====================================  ==============  ==============
item                                   top-signoff-1   top-signoff-2
=====================================  ==============  ==============
setup at SS, worst of both modes       -161.5 ps       +0.8 ps
hold, worst corner and mode            +3.4 ps         +9.2 ps
ports with no buffer                   1,034           0
nets with two drivers                  16              0
static drop VDD / VSS                  4.78% / 5.68%   5.08% / 4.02%
placed cells, cell area                25,860, 3,216   26,650, 3,310
=====================================  ==============  ==============

The lane's run was lane-signoff-5, whose mutants had not yet passed, so the
levels check stays open until the lane's next whole run. The drop is the
subject of its own record.

Flat timing and target checks
=============================

The project's flat timing (both final netlists, each lane copy with the
lane's sign-off parasitics and the top with the top's, one mode and corner
a session) passed at TT and FF in both modes and missed at SS:

=====================  ====================  ====================
mode, corner           setup WNS             hold WNS
=====================  ====================  ====================
func, SS               -0.5 ps               -0.5 ps
func, TT / FF          +129.8 / +186.1 ps    +3.5 / +0.4 ps
shift, SS              +2,825.4 ps           -1.2 ps
shift, TT / FF         +3,184.3 / +3,384.9   +3.0 / +0.1 ps
=====================  ====================  ====================

The setup miss is lane 7's ``table_rsp_data[66]`` into the sequencer's
command register, which sign-off, reading the lane's timing view, passes.
The hold misses lie at lane 0's lookup request register
(``lookup0_req_index[7]`` to ``u_lane0/u_lookup.request_index[7]``). The
lane's views fold its own clock tree into the checks at its pins, where flat
timing puts the 5% derate on that tree, so flat timing reads these paths a
few picoseconds worse. The check first named the APB crossing as the worst
setup path. It took the first path group's path, and now sorts by slack.

A trial top in which the lanes trail the top's flops by 15 ps in place of
25 ps (run top-lag-1, flat timing on the flow's own parasitics) passed flat
timing at SS and FF (setup +5.6 ps, hold +10.0 ps), but lane 0 lost one of
its clock delay buffers and the lane's timing view then missed hold at its
lookup outputs by 0.3 ps. It was not taken. The next layout instead gives
every lookup input a second buffer in the north strip, and raises the setup
margin of the repair after routing from 10 ps to 15 ps.

The target checks passed at the top: clk_core insertion 628.7 ps at SS
(650 ps), clk_evt 578.8 ps, clk_fab 278.0 ps (380 ps), skew within the
top 36.5 ps, lanes' clock pins at most 391.8 ps (400 ps), SRAM clock lead
77.5 to 106.3 ps at SS and 74.8 to 90.1 ps at FF, clk_core lane to top
71.2 ps and clk_core to clk_evt 97.4 ps at worst (120 ps), no SLVT cell,
hold cells 5.08% of the standard-cell area (6%), and scan shift through
all 20 chains.
