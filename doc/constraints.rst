=========================
Sheffield-PIC constraints
=========================

Sheffield-PIC is constrained by one SDC for each level and mode in
``constraints/``: ``pic_top.func.sdc``, ``pic_top.shift.sdc``,
``pic_lane.func.sdc`` and ``pic_lane.shift.sdc``. Times are in ps and loads in
fF, as the ASAP7 libraries give them. The same files serve synthesis, the
layout flow and sign-off. Sign-off reads the layout flat, so the files name
ports and leaf pins only. The 1.3 GHz grade has four SDCs of its own
(section The 1.3 GHz grade).

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks at the top
     - clock at the lane's ``clk_core`` pin
   * - func
     - 0
     - 0
     - ``clk_core``, ``clk_evt``, ``clk_fab``, ``pclk``
     - ``clk_core``
   * - shift
     - 1
     - 1
     - ``scan_clk`` and one shift clock for each clock tree
     - ``scan_clk``

``scan_mode`` and ``scan_en`` are set by case analysis in both modes. In
functional mode ``scan_clk`` is held low. In shift the four functional clock
ports are held low, since the clock muxes already keep them from every
register.

Clocks
======

Every clock has 25 ps of setup and 10 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - period (ps)
     - mode
   * - ``clk_core``
     - port ``clk_core`` (top and lane)
     - 833.3
     - func
   * - ``clk_evt``
     - port ``clk_evt``
     - 1666.6, waveform {0 833.3}
     - func
   * - ``clk_fab``
     - port ``clk_fab``
     - 714.2
     - func
   * - ``pclk``
     - port ``pclk``
     - 10000
     - func
   * - ``scan_clk``
     - port ``scan_clk`` (top), port ``clk_core`` (lane)
     - 5000
     - shift
   * - ``shift_core``, ``shift_evt``, ``shift_fab``, ``shift_pclk``
     - ``u_clk_core_mux.u_mux/Y``, ``u_clk_evt_mux.u_mux/Y``,
       ``u_clk_fab_mux.u_mux/Y``, ``u_pclk_mux.u_mux/Y``
     - 5000, generated from ``scan_clk``
     - shift

``clk_evt`` is divided from the core PLL and shares the rising edge of
``clk_core``. Both are defined on their own ports with the same waveform
origin, so the timer relates them and paths between them are ordinary
single-cycle paths. ``clk_fab`` and ``pclk`` are asynchronous. No clock groups
are declared.

Each clock mux instantiates an ``AO22x2_ASAP7_75t_R`` named ``u_mux``, whose
``Y`` pin carries the generated clock of its tree in shift. The generated
clocks keep the four trees apart, so that the paths between them can be
bounded without hold checks.

Drivers, loads and derates
==========================

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and every
output drives 10 fF, in both modes. Cells and nets are derated by 5% early
and late. The kit SRAMs (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeram7_256x256``) have one Liberty view for all corners, so their cell
delays are derated by 10% each way.

Port budgets of the top
=======================

Port delays count from the mean clock arrival at the registers of the port's
clock (``at_mean_arrival`` of the sign-off command's SDC helpers). Before the
clock tree is built they count from the ideal clock edge. Each port is timed
against the clock of the registers it meets, and an event or completion port
gets ``clk_evt`` at the boundary.

.. list-table::
   :header-rows: 1

   * - ports
     - clock (func)
     - input max / min
     - output max / min
   * - ``lookup*_req_*``, ``lookup*_rsp_*``
     - ``clk_core``
     - 330 / 25
     - 360 / 0
   * - ``evt_valid``, ``evt_data``, ``cpl_ready``, ``evt_ready``,
       ``cpl_valid``, ``cpl_data``
     - ``clk_evt``
     - 800 / 0
     - 800 / 0
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``
     - ``pclk``
     - 5000 / 0
     - 5000 / 0
   * - ``desc_in``, ``desc_out``
     - ``clk_fab``
     - 320 / 0
     - 320 / 0
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 320 / 0
     - 320 / 0
   * - ``scan_in[17:16]``, ``scan_out[17:16]``
     - ``clk_fab``
     - 320 / 0
     - 320 / 0
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``clk_evt``
     - 800 / 0
     - 800 / 0
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``pclk``
     - 5000 / 0
     - 5000 / 0

The scan ports are timed in functional mode too, because a scan flop's SI pin
is timed whatever ``scan_en`` is. Each takes the clock of its chain: chains 0
to 15 run through the lanes on ``clk_core``, chains 16 and 17 hold the
``clk_fab`` flops, chain 18 the ``clk_evt`` flops and chain 19 the ``pclk``
flops. Scan stitching at the top must keep to this order. The specification
sets no functional budget for scan ports, so chains 0 to 15 take the 320 ps
that the top's sign-off configuration sets for scan ports in functional mode.
Their first links run from the south pins to lanes 0, 2, 4 and 6, up to
420 um to lane 0 (run top-route-10), which did not fit in the cycle with
500 ps outside.

In shift every scan port has 1000 ps in and out against the shift clock of its
chain's tree. The functional ports keep their functional budgets against their
own tree's shift clock, except APB, which has 1000 ps because 5 ns would fill
the whole scan clock period.

Port budgets of the lane
========================

The lane's budgets are split from the top's and count from the mean arrival
of ``clk_core`` at the lane's own registers. The same figures apply against
``scan_clk`` in shift, so that the boundary has one hold budget in both modes.

.. list-table::
   :header-rows: 1

   * - ports
     - input max / min
     - output max / min
     - derivation
   * - ``lookup_req_*``
     - 600 / 25
     -
     - 330 ps outside the top, and up to 270 ps for the top's port buffer and
       the wire into the lane's north edge. The 25 ps minimum passes through
       unchanged, since the top adds no register.
   * - ``lookup_rsp_*``
     -
     - 610 / 0
     - 360 ps outside the top, and up to 250 ps for the wire from the lane's
       north edge and the top's port buffer.
   * - ``slice_*``, ``table_req_*``, ``rst_n``
     - 500 / 0
     -
     - Driven by a top register on ``clk_core``. 500 ps covers its
       clock-to-output and the route to the lane's south edge, and leaves
       about 300 ps inside the lane after uncertainty.
   * - ``slice_credit``, ``lane_done``, ``lane_uncorrectable``,
       ``table_rsp_*``
     -
     - 500 / 0
     - Captured by a top register on ``clk_core``, with the same split.
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 500 / 0 (func), 1000 / 0 (shift)
     - 500 / 0 (func), 1000 / 0 (shift)
     - South-edge figures in functional mode, and the top's scan budget in
       shift.

The figures are repeated as the lane's ``[[timing.port]]`` entries in
``signoff/pic_lane.toml``.

Exceptions
==========

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - exception
     - mode
     - reason
   * - ``set_max_delay 1666.6 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_core_n`` and ``rst_evt_n``;
       ``set_max_delay 10000`` and ``set_false_path -hold`` from ``presetn``
     - func
     - Each reset is asynchronous and is synchronized by two flops in its
       own domain (``clk_evt`` for both core and event resets, ``pclk`` for
       the APB reset). The input needs a bound of one synchronizing period
       and no hold check.
   * - ``set_max_delay 833.3 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``pclk`` to ``clk_core`` and back
     - func
     - The APB command crosses by a four-phase request and acknowledge
       through two-flop synchronizers, with the command and data held while
       the request is high and the read result held while the acknowledge is
       high. One ``clk_core`` period keeps the held bits settled before the
       synchronized request or acknowledge is seen.
   * - ``set_max_delay 5000 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_core_n``, ``rst_evt_n`` and
       ``presetn``
     - shift
     - The synchronized resets are held inactive by ``scan_mode``, and the
       raw resets are bounded as in functional mode.
   * - ``set_max_delay 5000 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``shift_evt`` and ``shift_pclk`` to
       ``shift_core``
     - shift
     - No chain crosses from one tree to another, and with ``scan_en`` high
       the scan flops take SI, so the paths left between the trees end on
       clk_core endpoints that are not scan flops, which shift never
       captures. The tree offsets would otherwise need hold buffers on every
       such bit. Once the chains are stitched no path runs from the clk_core
       tree into the others, so that direction has no exception.
   * - case analysis on ``scan_mode``, ``scan_en``, ``scan_clk`` and the
       functional clock ports
     - both
     - Static in each mode, as listed under Modes.

``clk_fab`` has no path to or from another clock in either mode. None was
found in the synthesized netlist, and any that appears is a design fault,
not a case for an exception. The same holds between ``clk_evt`` and ``pclk``.

Asynchronous crossings
======================

The sign-off configuration lists each crossing with its scheme.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``rst_core_n``, ``rst_evt_n``, ``presetn``
     - ``u_core_reset_sync``, ``u_evt_reset_sync``, ``u_apb_reset_sync``
     - synchronizer (func); not verified in shift
   * - ``u_apb.request``, ``u_apb_reset_sync.sync_n``
     - ``u_sequencer.u_request_sync``, ``u_sequencer.u_live_sync``
     - synchronizer
   * - ``u_sequencer.core_ack``, ``core_busy``, ``core_wait``
     - ``u_apb.u_ack_sync``, ``u_busy_sync``, ``u_wait_sync``
     - synchronizer
   * - ``u_apb.command_register``, ``u_apb.g_data``
     - ``u_sequencer.command_*``, ``u_sequencer.command_data``
     - qualified by the synchronized request
   * - ``u_sequencer.command_data``
     - ``u_apb.g_data``
     - qualified by the synchronized acknowledge

Clock gates in shift
====================

Clock gates take ``scan_en`` as their test enable, so in shift the
``ICGx1_ASAP7_75t_R`` test pin is held at 1. With the kit's Liberty, OpenSTA
then passes no rising edge through the gate, because the condition on the
falling ``CLK`` to ``GCLK`` arc disables the default arc, and every register
behind a gate is left unclocked. Sign-off times these registers with a
mended copy of the library. A layout session that times the shift mode must
do the same, or leave ``scan_en`` free, or it will not repair those
registers.

The 1.3 GHz grade
=================

The 1.3 GHz grade is built from the same RTL, outline and pins as release
1.0 with ``GRADE=1300``. Its four SDCs (``pic_lane_1300.func.sdc``,
``pic_lane_1300.shift.sdc``, ``pic_top_1300.func.sdc`` and
``pic_top_1300.shift.sdc``) are those of 1.0, except that every period and
every budget that follows the period is read from
``constraints/grade_1300.tcl``, which each of them sources. The rest of
this document holds for the grade as written: the modes, drivers, loads and
derates, 25 ps of setup and 10 ps of hold uncertainty, the asynchronous
crossings and the clock gates in shift. The lane's budgets are repeated in
``signoff/pic_lane_1300.toml`` and the top's in
``signoff/pic_top_1300.toml``.

Clocks of the grade
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - release 1.0 (ps)
   * - ``clk_core``
     - 769.2
     - 833.3
   * - ``clk_evt``
     - 1538.4, waveform {0 769.2}
     - 1666.6, waveform {0 833.3}
   * - ``clk_fab``
     - 714.2
     - 714.2
   * - ``pclk``
     - 10000
     - 10000
   * - ``scan_clk`` and the four shift clocks
     - 5000
     - 5000

``clk_evt`` stays twice ``clk_core`` and shares its rising edge, so paths
between the two are still single-cycle paths, now of 769.2 ps.

Top budgets of the grade
------------------------

Budgets on ``clk_core`` and ``clk_evt`` keep 1.0's share of the period,
which is 1.0's figure scaled by 769.2 / 833.3. The descriptor bus, APB and
the scan ports of every chain but chain 18 keep 1.0's figures.

.. list-table::
   :header-rows: 1

   * - ports
     - clock (func)
     - input max / min
     - output max / min
     - release 1.0
   * - ``lookup*_req_*``, ``lookup*_rsp_*``
     - ``clk_core``
     - 304.6 / 25
     - 332.3 / 0
     - 330 / 25, 360 / 0
   * - ``evt_valid``, ``evt_data``, ``cpl_ready``, ``evt_ready``,
       ``cpl_valid``, ``cpl_data``
     - ``clk_evt``
     - 738.5 / 0
     - 738.5 / 0
     - 800 / 0
   * - APB ports
     - ``pclk``
     - 5000 / 0
     - 5000 / 0
     - unchanged
   * - ``desc_in``, ``desc_out``
     - ``clk_fab``
     - 320 / 0
     - 320 / 0
     - unchanged
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 200 / 0
     - 200 / 0
     - 320 / 0
   * - ``scan_in[17:16]``, ``scan_out[17:16]``
     - ``clk_fab``
     - 320 / 0
     - 320 / 0
     - unchanged
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``clk_evt``
     - 738.5 / 0
     - 738.5 / 0
     - 800 / 0
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``pclk``
     - 5000 / 0
     - 5000 / 0
     - unchanged

Chains 0 to 15 take 200 ps outside the top in functional mode, where 1.0
gave them 320 ps, and the grade's sign-off configuration says the same.
Their first links run from the south pins to lanes 0, 2, 4 and 6, up to
420 um to lane 0. With 320 ps outside they would have had 424.2 ps
(769.2 - 320 - 25), and the link to lane 0 missed by 101.3 ps after the
tree through six buffers (run top-1300-1). The chains shift only in shift
mode, so a functional budget on them bounds only the time that the chip
may take to bring ``scan_in`` to the block's pins. In shift every
scan port and the APB ports have 1000 ps, as in 1.0, and the other
functional ports keep the figures above against their own tree's shift
clock.

Lane budgets of the grade
-------------------------

The lane keeps 1.0's time inside it on the lookup ports, and 1.0's share of
the period on the south ports. As in 1.0 the figures count from the mean
arrival of ``clk_core`` at the lane's registers and apply against
``scan_clk`` in shift as well.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - ports
     - input max / min
     - output max / min
     - derivation
   * - ``lookup_req_*``
     - 536 / 25
     -
     - 1.0 left 833.3 - 600 - 25 = 208.3 ps from the pin to the lane's
       north-edge register. Kept at the grade, 769.2 - 25 - 208.3 =
       535.9 ps, rounded to 536 ps. The top keeps about 231 ps for its
       port buffer and wire (1.0: 270 ps).
   * - ``lookup_rsp_*``
     -
     - 546 / 0
     - 1.0 left 833.3 - 610 - 25 = 198.3 ps from the register to the pin.
       Kept, 769.2 - 25 - 198.3 = 545.9 ps, rounded to 546 ps. The top
       keeps about 214 ps (1.0: 250 ps).
   * - ``slice_*``, ``table_req_*``, ``rst_n``
     - 461.5 / 0
     -
     - 1.0's 500 ps at the same share of the period, 500 x 769.2 / 833.3.
       The lane has 282.7 ps inside it after uncertainty (1.0: 308.3 ps).
   * - ``slice_credit``, ``lane_done``, ``lane_uncorrectable``,
       ``table_rsp_*``
     -
     - 461.5 / 0
     - As the inputs. The top times lane 7's response into the sequencer
       through the lane's timing view, so this figure sets only the lane's
       own check. That check would miss by about 7 ps at 500 ps, and it
       passes up to about 493 ps.
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 461.5 / 0 (func), 1000 / 0 (shift)
     - 461.5 / 0 (func), 1000 / 0 (shift)
     - South-edge figures in functional mode, and the top's scan budget in
       shift.

Kept at 600 and 610 ps, the lookup budgets would leave the lane 144 ps,
and ``lookup_req_index[3]``, +33.6 ps on the 1.2 GHz lane (handoff-4),
would read about -31 ps. Through both levels the lookup paths lose 38.7 ps
in (833.3 - 330 against 769.2 - 304.6) and 36.4 ps out (833.3 - 360
against 769.2 - 332.3). With the lane's time kept, that loss falls on the
top's port buffers and wires, and flat timing judges it.

Exceptions of the grade
-----------------------

Two bounds of section Exceptions are written from a clock period and follow
the grade. The bound on ``presetn`` (10000 ps) and every bound of shift
mode (5000 ps) are unchanged.

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - bound (ps)
     - release 1.0 (ps)
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_core_n`` and
       ``rst_evt_n``
     - func
     - 1538.4, one ``clk_evt`` period
     - 1666.6
   * - ``set_max_delay -ignore_clock_latency`` from ``pclk`` to
       ``clk_core`` and back
     - func
     - 769.2, one ``clk_core`` period
     - 833.3
