============================
Sheffield-PIC target checks
============================

Sheffield-PIC is built as one top (``pic_top``) and eight copies of one
hardened lane (``pic_lane``, instances ``u_lane0`` to ``u_lane7``) in ASAP7 at
1.2 GHz. The sign-off command judges slack, electrical rules, the layout and
the decks at each level. The targets of the specification that it does not
measure are judged by the project's own checks in ``tests/``. Each
one reads the layout, netlist and constraints that the flow and sign-off
write, prints its figures, gives one ``FAIL`` line for each miss, and ends
with ``NAME: PASS`` or ``NAME: FAIL``. The exit status is nonzero on a miss,
and also on any input that cannot be read, so a check that cannot run
fails.

The timing checks are Tcl for an OpenSTA session. They run in ``openroad``,
in the place-and-route tool, or (given a netlist in place of a DEF) in
``sta``, and they name no tool: ``tests/targets.mk`` runs them with the
command that ``tools/flow.mk`` gives as ``CHECK_CMD``, or with
``TARGETS_CMD`` when that is set.

Limits
======

Times are in ps. Insertion delay is judged at SS, skew at every corner that
a check is run at, and hold at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - check
   * - ``clk_core`` insertion, lane port to lane flops
     - 250
     - ``clock_targets.tcl`` at the lane
   * - ``clk_core`` insertion, top port to each lane's clock pin
     - 400
     - ``clock_targets.tcl`` at the top
   * - ``clk_core`` and ``clk_evt`` insertion to the top's flops
     - 650
     - ``clock_targets.tcl`` at the top
   * - ``clk_fab`` insertion
     - 380
     - ``clock_targets.tcl`` at the top
   * - ``clk_core`` insertion through both levels
     - 650
     - ``flat_timing.tcl``
   * - skew among the flops of one clock at one level
     - 60
     - ``clock_targets.tcl``
   * - skew between lane and top flops of ``clk_core``
     - 120
     - ``flat_timing.tcl``
   * - skew between ``clk_core`` and ``clk_evt`` flops
     - 120
     - ``flat_timing.tcl``
   * - setup and hold slack across the hierarchy
     - 0
     - ``flat_timing.tcl``
   * - SLVT cells, share of all cells at each level
     - 32%
     - ``vt_share.tcl``
   * - hold buffers, share of standard-cell area at each level
     - 6%
     - ``hold_report.tcl``
   * - static IR drop in the top, each lane's current at its own pin cuts
     - 1.0%
     - ``ir_spread.tcl``
   * - every chain shifts with its length and inversion
     - no mismatch
     - ``scan_shift``
   * - every clock-to-output arc and clock tree path of a level's timing
       views faster at FF than at TT, and at TT than at SS
     - strictly ordered
     - ``view_corners.py``

Arrival times are the latest arrival of the rising edge at each clock pin,
with propagated clocks and the derates of the constraints. The skew of a set
of flops is the latest arrival less the earliest. Between two sets, it is the
larger of the two cross differences, so that every pair of a lane flop and a
top flop lies within it. Macros (the SRAMs, and the lanes when the top is read
with the lane's timing view) and clock gates are no sinks. The ``clk_core``
to ``clk_evt`` figure takes the ``clk_core`` flops of both levels.

Physical-only cells (taps, fillers and decaps) and macros take no part in
cell counts or areas.

Checks
======

Clock targets
-------------

``clock_targets.tcl`` reads one level after the clock tree, in functional
mode at one corner, and reports insertion and skew of each clock against the
limits above. At the top it also gives the arrival at each lane's
``clk_core`` pin. Beside these it gives the clock lead of every SRAM: the
mean arrival at the flops of the SRAM's own clock that drive its inputs, less
the arrival at its ``clk`` pin. A positive lead means that the SRAM is
clocked first. The lead has no limit of its own, since hold at the SRAM pins
is judged by sign-off's slack. It is run at SS and at FF. The parasitics are
those of ``SPEF_FILE`` when it is set, and otherwise the placement estimate.

Threshold voltage share
-----------------------

``vt_share.tcl`` counts the cells of each flavour by the suffix of the cell
name (``_SL``, ``_L`` and ``_R``) and fails when SLVT cells are more than 32%
of all cells, or when a cell has no known flavour. The top counts only its own
cells.

Hold-fix report
---------------

Timing repair names every hold buffer that it inserts ``holdN``, and the flow
keeps those names through routing. ``hold_report.tcl`` takes the cells so
named, or the cells listed one a line in ``HOLD_LIST`` when that is set, and
charges each to one cause. It traces the start points that reach the buffer's
input and the end points that its output reaches, and takes the first of
these causes that applies:

.. list-table::
   :header-rows: 1

   * - cause
     - the buffer serves
   * - ports
     - a path from an input port or to an output port
   * - macro pins
     - a path from or to an SRAM pin, or at the top a lane pin
   * - clock crossing
     - paths whose launching and capturing registers have different
       functional clocks (``clk_core`` and ``clk_evt``, for example)
   * - scan shift
     - a path that ends on the scan input (``SI``) of a scan flop
   * - other
     - none of these, such as a path between flops of one clock

Clocks are those of functional mode, and the trace follows the netlist, not
the exceptions, so a buffer that serves a crossing without a hold check and
a path with one is charged to the crossing. The script writes a table
(``REPORT``, default ``build/targets/LEVEL/hold_fix.csv``) with one row for
each cause and one for all, in buffers, square microns and percent of the
level's standard-cell area, and beside it ``hold_fix_buffers.csv`` with the
cause and one traced pin of each buffer. A run record can include the table
with the ``csv-table`` directive. The check fails when the buffers take more
than 6% of the standard-cell area, and when a start or end point of a buffer
is neither a port, a macro pin nor the clock pin of a register or clock
gate: the timer gives the open end of a cut buffer chain as a point of its
own, and such a buffer cannot be charged to a cause.

``make hold-fix-report`` runs the same script on both final layouts once at
each repair corner (SS and FF), with the flow's extraction at that corner,
and writes the hold-fix report (``doc/hold_fix.rst`` and
``doc/hold_fix.csv``): each buffer under the corner where its slack is the
smaller, the worst slack of each cause at both corners, and the block's
figures with the lane counted once for each copy. It fails, and writes no
table, when the two corners charge a buffer to different causes or when the
buffers that it counts differ from the ``holdN`` cells in the DEF.

Flat timing
-----------

``flat_timing.tcl`` reads the final netlist of both levels, links the top,
reads the top's parasitics and the lane's once for each of ``u_lane0`` to
``u_lane7``, and times the whole block in one mode at one corner. The lane's
SRAM keeps the 10% derate of its single timing view. Setup slack is judged at
SS and hold slack at every corner, in both modes. In functional mode the
check also measures the skew between lane and top flops of ``clk_core``, the
skew between ``clk_core`` and ``clk_evt`` flops, and the ``clk_core``
insertion through both levels. Sign-off times the top with the lane's timing
view, which leaves out the paths inside the lanes, so this check is the one
that sees the lanes' flops against the top's.

The check links the hierarchy from netlists alone. The place-and-route tool
does that in about 20 s and 1.5 GB for one session. ``sta`` needs more than
11 GB at this size, and ``openroad`` links only with a technology LEF and
then flattens the lanes, so that their parasitics cannot be read by
instance.

IR drop with the lanes' own current
-----------------------------------

``ir_spread.tcl`` solves the top's supply grid on the layout and instance
powers of sign-off's whole run of the top. Each lane's pins are taken as
plain wires of the top, and the lane's current is drawn wherever the lane's
own whole run has an M4 to M5 cut, in proportion to that cut's current. The
worst drop of each net, lane pins and top cells together, is judged against
the top's share. The check stands in for sign-off's own IR figure at the
top, which draws each lane copy's whole current at 13 points on the lane's
mid-height. It runs in the solver of sign-off's IR check (``IR_CMD``).

Scan shift
----------

``scan_shift`` traces every chain of a level in the stitched netlist, from
``scan_in[c]`` through scan flops, buffers and inverters (and at the top
through the lane chains) to ``scan_out[c]``, and counts its flops and
inversions. Each SDFH flop has only an inverting output, so a chain inverts
when it has an odd number of flops. The trace fails when a chain is open,
branches, loops or ends on another output, when any scan flop is on no whole
chain, or when the level has a flop that is not a scan flop. A testbench is
then written for the whole chains. It holds shift mode (``scan_en`` at 1 in
the lane, and ``scan_mode`` and ``scan_en`` at 1 with the functional clocks
low and the resets inactive at the top), shifts a random pattern of the
chain's length and 64 bits more into every chain on the shift clock, and
compares each bit that leaves ``scan_out[c]`` with the bit that entered, the
chain's length earlier, inverted where the chain inverts. An unknown bit is a
mismatch.

The simulation runs in four states from X with the platform's cell models,
read where they are installed, and the project's SRAM models. The platform
models only RVT cells, so the simulated copy of each netlist names the RVT
cell for every LVT and SLVT cell, which has the same function. The
simulator command is ``tools/netlist_sim.sh`` (``NETLIST_SIM`` replaces it).

Timing views by corner
----------------------

``view_corners.py`` reads a level's three Liberty views
(``build/LEVEL/out/LEVEL_CORNER.lib``), finds each clock-to-output arc and
the clock tree paths, and compares their ``cell_rise`` and ``cell_fall``
tables. It takes the first entry of each table where the corners share the
first index points, and otherwise the table's mean. The check fails when an
arc is missing at some corner or is not strictly faster at FF than at TT and
at TT than at SS. A view written in a session with several corners loaded
carries the slow corner's clock-to-output, which hides hold misses at the
level above. ``make views`` runs the check after writing the views.

Running
=======

From the root, for one level:

.. code-block:: sh

   make -f tests/targets.mk targets LEVEL=pic_lane
   make -f tests/targets.mk targets LEVEL=pic_top

``targets`` runs ``clock-targets`` (SS and FF), ``vt-share``,
``hold-report``, ``scan-shift`` and ``view-corners``, and at the top also
``flat-timing`` (both modes at SS, TT and FF, one session each),
``ir-spread`` and ``xprop``, a four-state simulation of the top's RTL
that checks the control outputs after reset. Each may be run alone. Once
sign-off has run, the layout is the one it extracted
(``build/signoff/LEVEL/layout/final.def``) with its parasitics
(``build/signoff/LEVEL/parasitics/CORNER.spef``), since the flow may have
written another layout since. Before that it is the level's newest export
(``final.def``, ``route.def``, ``cts.def`` or ``placed.def``) with the
placement estimate. ``TARGET_DEF`` names another layout. Flat timing reads
the flow's ``final.v`` of each level (``LANE_FINAL`` and ``TOP_FINAL`` name
others) with sign-off's parasitics.
``scan-shift`` reads each level's ``final.v``, or else writes a netlist from
the placed layout with ``tests/write_netlist.tcl``.

A script can also be run alone with its inputs in the environment. In
``sta``, which reads no DEF and estimates no parasitics, a timing check needs
``NETLIST_FILE`` and ``SPEF_FILE``.

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
     - default
   * - ``LEVEL``
     - ``pic_lane`` or ``pic_top``
     - none (``pic_top`` for flat timing)
   * - ``CORNER``
     - ``SS``, ``TT`` or ``FF``
     - ``SS``
   * - ``MODE``
     - ``func`` or ``shift`` (flat timing)
     - ``func``
   * - ``DEF_FILE``, or ``NETLIST_FILE``
     - the layout, or a netlist for a session without LEFs
     - none
   * - ``SDC_FILE``
     - constraints
     - ``constraints/LEVEL.MODE.sdc``
   * - ``SPEF_FILE``
     - parasitics of the layout
     - the placement estimate
   * - ``LANE_OUT``
     - the lane's LEF and timing views, for the top
     - ``build/pic_lane/out``
   * - ``LANE_NETLIST``, ``TOP_NETLIST``
     - netlists for flat timing and scan shift
     - ``build/LEVEL/out/final.v``
   * - ``LANE_SPEF``, ``TOP_SPEF``
     - parasitics for flat timing
     - ``build/signoff/LEVEL/parasitics/CORNER.spef``
   * - ``HOLD_LIST``, ``REPORT``
     - hold buffers by name, and the hold-fix table
     - ``holdN`` names, ``build/targets/LEVEL/hold_fix.csv``
   * - ``PLATFORM_DIR``
     - the ASAP7 platform
     - ``$FLOW_HOME/platforms/asap7``

For example:

.. code-block:: sh

   LEVEL=pic_lane CORNER=FF DEF_FILE=build/pic_lane/out/cts.def \
       openroad -no_init -exit tests/clock_targets.tcl
