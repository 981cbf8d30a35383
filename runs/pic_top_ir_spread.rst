=============================================================
pic_top: IR drop with the lanes' current on their own pins
=============================================================

The top's supply grid feeds the eight lanes through their M5 pins: 13 VDD
and 13 VSS straps in each lane, 0.12 um wide and 205.2 um long, joined by
cuts to the top's M6 straps (10.8 um pitch) where these cross them. The M6
straps hand the current to the M7 straps, which are the block's supply pins.
The top's share of the drop is 1.0% (7.0 mV at 0.70 V), the lane's own 2.0%.
The lane's whole sign-off run of 16:12 UTC reads 43.25 mW and a drop of
0.57% on VDD and 0.63% on VSS. The top's whole run of 16:18 UTC, on the
layout of 31f48ae, reads 469.7 mW in all and::

  drop/VDD fail 5.0809 % (at most 1), 35.6 mV at u_lane0 (44.172, 217.08)
  drop/VSS fail 4.0181 % (at most 1), 28.1 mV at u_lane1 (124.38, 217.08)

How sign-off counts a lane
==========================

Sign-off gives each lane copy its run's 43.25 mW as one instance power, and
the solver draws that current at one node on the centre of each pin strap,
all 13 of them at the lane's mid-height (y = 217.08 um). The voltage file
(``ir/VDD.voltage.csv`` of the top's run) holds one row for each lane::

  u_lane0,VDD,M1,44.1720,217.0800,0.664434
  u_lane1,VDD,M1,124.5720,217.0800,0.664690

The current file (``ir/VDD.current.csv``) shows the current leaving these
nodes along the straps, here the westmost strap of lane 0::

  M5,11.7430,207.9530,M5,11.7720,217.0800,9.428e-04
  M5,11.7430,218.7530,M5,11.7720,217.0800,3.940e-03
  M5,11.7430,315.9530,M5,11.7720,217.0800,9.261e-05

On both nets and in every lane, the M5 rows that end at y = 217.08 carry
61.79 mA from exactly 13 nodes, which is the lane's whole current. Of the
779 cut nodes between M5 and M6 over lane 0, the 78 within 10 um of its
mid-height carry 59.88 mA of the 61.82 mA. In the lane's own run the same
current enters the pins at 3,696 (VDD) and 3,721 (VSS) M4 to M5 cuts over
the whole height, at most 71 uA each, and the second strap from the west
edge, by the lane's SRAMs, takes 15.9 mA of it.

The check
=========

``make -f tests/targets.mk ir-spread LEVEL=pic_top`` solves the grid of the
top's run (its ``layout/final.def``, the instance powers of
``power/instances.tsv``, the SRAM powers of the limits file and the kit's
sheet and cut resistances, as sign-off takes them). Each lane's pins are
made plain wires of the top, and its current is drawn at a load point on
them wherever the lane's run has an M4 to M5 cut, in proportion to that
cut's current, so the distribution is the lane's own and not uniform. The
worst drop of each net, lane pins and top cells together, is judged against
the limit file's ``ir_drop_pct``. The lanes' cuts must carry the power of
the lane's report within 2%, and a missing file, an unreadable line or a
solver error fails the check.

The bad input is a lane run whose current files hold one row at the centre
of each pin strap with a 13th of the current each, which is sign-off's case.
It was run through the same target (run top-ir-2)::

  VDD: 13 cuts a lane, 61.79 mA
  FAIL VDD drop 5.21% (36.5 mV) at u_lane2_VDD7 (205.0200, 217.0800), limit 1.0%
  FAIL VSS drop 4.18% (29.2 mV) at u_lane3_VSS8 (279.8280, 217.0800), limit 1.0%
  ir_spread: FAIL, 2 missed

A missing layout, a lane current line that does not parse and a run at
``LEVEL=pic_lane`` each failed the target with one miss, before any solve.
The lane's own currents (run top-ir-1) give::

  VDD: 3696 cuts a lane, 61.79 mA
  VSS: 3721 cuts a lane, 61.79 mA
  power 469.7 mW, lanes 43.25 mW each
  FAIL VDD drop 1.16% (8.1 mV) at u_lane3_VDD330 (258.4200, 148.6320), limit 1.0%
  FAIL VSS drop 1.13% (7.9 mV) at u_lane7_VSS475 (579.8760, 256.2000), limit 1.0%
  ir_spread: FAIL, 2 missed

===============================  ===============  ===============  ================
lane current drawn               VDD drop         VSS drop         worst at
===============================  ===============  ===============  ================
sign-off, whole top run          5.08%, 35.6 mV   4.02%, 28.1 mV   lane centres
check, one point a strap         5.21%, 36.5 mV   4.18%, 29.2 mV   strap centres
check, lane run's cuts           1.16%, 8.1 mV    1.13%, 7.9 mV    lanes 3 and 7
top cells alone, both models     0.82%, 5.8 mV    0.83%, 5.8 mV    port buffers
===============================  ===============  ===============  ================

With the lumped input the check reads 2.6% (VDD) and 4.0% (VSS) more than
sign-off, because it splits a lane's current evenly between the straps
where sign-off's node lets the solver share it. Outside the lanes the check
repeats sign-off's voltage at every instance (port_buffer10040 0.694236 V,
u_index.g_summary[1].u_summary.u_ram 0.694551 V in both). The place and
route tool's own solver read other voltages on the same input, so the check
runs in the solver that sign-off runs (see the tool notes).

Cause and fix
=============

Sign-off's figure is a modelling fault: it puts 97% of each lane's current
through a tenth of the cuts beneath it. The own check stands in for it, and
still misses the share by 0.16% on VDD and 0.13% on VSS. The worst point
lies on the lane's second strap, whose 15.9 mA runs up to 5.4 um along the
0.12 um strap to the nearest M6 crossing. In a trial of the same check with
a second M6 strap of each net 5.4 um above every existing one across the
die, with the cuts copied to it, the drop fell to 0.63% on VDD and 0.62% on
VSS, both at top cells, so the M6 pitch of ``flow/pic_top/pdn.tcl`` must be
halved to 5.4 um (open). That trial was not routed or checked for spacing.

Not checked: the lane's inner grid, which joins its straps and would share
current between them, is left out, so the spread figure is pessimistic; the
lane's cut currents come from its run with ideal pins; the SRAM copies are
still counted by sign-off's model; only the typical corner at 0.70 V was
solved; current density was not judged.
