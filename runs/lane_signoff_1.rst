===========================
Lane: whole sign-off runs
===========================

The routed lane at L = 4 (70.416 x 207.36 um) was judged by a whole
``signoff run signoff/pic_lane.toml`` twice, on 8 cores, each in about
18 minutes.

First run
=========

The first run took the layout of run lane-route-6 and ended with
``SIGNOFF FAIL``. Apart from rows of ``signoff/pending`` under which nothing
failed any more, two causes stopped it. The final netlist could not be read,
so equivalence, the RTL comparison, structure, crossings, power and the
drop did not run::

  final.v:174984: ERROR: Cannot add cell `\sram_clock_stage_0' because a
  signal with the same name was already created

The clock script had given the SRAM clock stage buffer and the net behind it
the same name. The nets now have names of their own. Second, every gate-level
run failed at time 0 on an assertion of the event interface
(``fifo_bounds``), because those runs start every register at random and the
check was live before any reset. Every assertion is now armed by a
check-only register that a reset sets and synthesis drops.

Second run
==========

The second run took the lane rebuilt at c49cc03 (same RTL logic, renamed
nets) and ended with ``SIGNOFF FAIL``, on pending rows alone::

  FAIL  structure    6 of 7 items passed   (row to remove)
  FAIL  equiv        6 of 7 items passed   (row to remove)
  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.020334 ns, lookup_req_index[0] to
        u_lookup.request_index[0]; 80 of 11670 endpoints miss
  OPEN  gatesim      0 of 24 items passed
        fail synth/test=workload: BENCH FAIL 0 ps [workload] lookup 0
        response with no request taken 5 cycles before
  OPEN  mutants      1 of 2 items passed   (22 of 30 caught)
  SIGNOFF FAIL pic_lane (not signed off): 17 passed

The rows of the checks that now pass were taken off the list. The testbench
judged outputs before the design's reset had acted, which the gate runs
start at random. It now arms each port only after its own reset (c307b62).
A run of the gate-level check alone on the same layout then passed all
twelve runs on the synthesized and the final netlist from three random
starts and from all ones.

=================================  ============  ===========
figure                             first run     second run
=================================  ============  ===========
setup, func, SS (ns)               -0.0203       -0.0203
setup, func, TT / FF (ns)          not read      +0.0394 / +0.0661
hold, func, SS / TT / FF (ns)      not read      +0.0308 / +0.0177 / +0.0101
hold, shift, FF (ns)               not read      +0.0101
clock latency / skew (ps)          not read      195.8 / 16.2
clock slew at TT (ps)              not read      32.8
power, workload (mW)               not run       42.6
static IR drop (% of supply)       not run       0.52 (limit 2.0)
router / DRC violations            0 / 0         0 / 0
lines / branches covered (%)       98.0 / 96.8   98.1 / 97.0
mutants, all / control (%)         73.3 / 80.0   73.3 / 80.0
=================================  ============  ===========

The SRAMs have one typical timing view, so the figures on their paths,
their power and the drop are estimates. The bench took 47 s of simulation
in all, over the 40 s that the sign-off command asks for, on a machine under
load.

The project's target checks on the second run's layout and parasitics
passed: clk_core insertion 221.5 ps and skew 17.9 ps at SS, SRAM clocks 38.1
to 46.0 ps behind their flops at SS, SLVT 0%, 1,803 hold cells at 2.75% of
cell area (ports 0.21%, macro pins 2.38%, scan shift 0.16%), and the scan
shift simulation of all four chains.
