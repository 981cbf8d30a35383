===========================
Sheffield-PIC design review
===========================

The plan was reviewed before design work, from the requirements and the plan
alone, by reviewers who had no part in it. Each fault was shown with a
concrete failing case and fixed in the plan. Rows R1 to R17 come from the
first review and rows S1 to S4 from a second review of the fixed plan.
Rows G1 to G4 come from a review of the 1.3 GHz grade's plan, which
recomputed the budgets at 769.2 ps from release 1.0's reports without
running a flow, and whose figures on SRAM paths rest on the SRAMs'
typical-only timing view. Rows E1 to E4 come from a review of ECO 1's plan
(scrub events), which read the requirements, the plan, the released
interface, sequencer RTL, reference model and sign-off configuration,
worked cases through the change, and found the RTL change sound; its four
faults lay in how the change goes into the routed database. The specification and the interface state every
fix as it now stands.

The last column names the testbench runs and the protocol model checks that
cover each case. For a layout case it gives the run that showed it, with its
figures, and for a case still open the row of ``tb/pending`` that holds
it. Runs are those of ``runs/index.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``lane_done`` rose when the last slice's groups were buffered. A lane
       whose last slice is empty reported done at once, so the completion left
       while 24 of 32 groups of an earlier slice were still unwritten, and a
       one-bank lookup stream made it worse.
     - serious
     - Each lane counts the event's groups that are queued or in a pipeline,
       and raises ``lane_done`` only once ``slice_last`` is taken and the count
       is zero (tightened further by S1).
     - +test=races (an empty last slice in most lanes), +test=random; message
       model
   * - R2
     - The rotating bank slots were fixed. A sequential lookup sweep at L = 1
       took every slot of the only pipeline, so the lane never finished; at
       L = 2 it halved the rate and a buffered write-back could wait forever.
     - serious
     - The rotation is only a first claim. A pipeline without an access in its
       claimed bank takes another free bank where it has work, and table
       writes drain in unused bank cycles.
     - +test=races (sequential sweep, full-rate stream on one bank); lane
       model, bounded wait and the no-fallback fault
   * - R3
     - Operation 0 then operation 1 left the replacement inactive, and no
       later event could reach it because the replacement's summary does not
       mark the group.
     - serious
     - Operation 1 sets the active bit of each member it overwrites. Software
       adds rebound groups to the replacement's summary and leaves.
     - +test=operations (operation 0 then 1, operation 2 after 0)
   * - R4
     - A codeword forwarded from the write buffer bypassed SEC-DED, so a raw
       write with one flipped bit returned a wrong member, and a double-bit
       error was never flagged.
     - serious
     - A buffer hit loads the codeword into the read register in place of the
       SRAM data, so one decoder serves both.
     - +test=errors (raw writes held in the buffer by lookups, then events);
       lane model, the no-forwarding fault
   * - R5
     - The APB toggle handshake ran the last command again after a core reset
       following an odd number of commands, and ran a command from reset
       registers after an APB reset.
     - serious
     - A four-phase request and acknowledge, idle after either reset. The core
       copies the command when it takes it, and each side's reset state is
       synchronized into the other, so a cut-off command ends aborted.
     - +test=reset_core (reset during a group write after an odd number of
       commands), +test=reset_apb (presetn after a COMMAND write); message
       model
   * - R6
     - With ``pready`` tied high, an APB transfer in the first cycle after
       ``presetn`` rose completed while the registers were still in reset.
     - serious
     - ``pready`` is a register held low by the synchronized APB reset.
     - +test=reset_apb (a transfer in the first cycle waits for pready)
   * - R7
     - A scan chain from a lane into clk_fab flip-flops made a clk_core to
       clk_fab path to an SI pin that failed functional setup by about 300 ps
       at SS.
     - serious
     - No chain crosses between functional clock trees. clk_fab, clk_evt and
       pclk flip-flops have chains of their own.
     - top-place-2: 20 chains, each on one tree, and the floorplan check
       passes (also on the routed top-route-5). top-signoff-9: setup met in
       both modes, crossings pass, and the scan shift simulation flushes all
       20 chains (47,362 flops, top-targets-9). Closed
   * - R8
     - In shift mode the 270 bits crossing from pclk to clk_core became
       single-clock paths needing 200 to 310 um2 of hold buffers, above the
       top's hold budget.
     - serious
     - A generated clock on each clock mux output in shift mode, and paths
       between trees bounded by a max delay and excluded from hold, because
       shift never captures a D input.
     - top-signoff-9: hold met in both modes at every corner (+9.6 ps);
       hold buffers 72.0 um2, 2.12%, of which scan shift 23.2 um2
       (top-targets-9). Closed
   * - R9
     - Leaf base 2,040 with nine mask bits wrapped to leaf 0 and completed
       without a flag.
     - lesser
     - Such an event is rejected with an error completion.
     - +test=operations (leaf ranges at the end of the leaf store)
   * - R10
     - A registered ``evt_ready`` fell one clk_evt edge late at a core reset,
       so an event could be taken and then dropped.
     - lesser
     - Gating ``evt_ready`` with the core reset in the same cycle, replaced by
       the fix of S4.
     - +test=reset_core (no event taken and then dropped)
   * - R11
     - Descriptor stages at the die's ends put about 420 ps of clk_fab
       insertion against 380 ps.
     - lesser
     - The stages stand a quarter of the die's width from each end.
     - top-signoff-9: clk_fab 287.1 ps at most at SS (top-targets-9), and
       sign-off's clock check passes. Closed
   * - R12
     - An SRAM clock lead of 60 ps at SS shrank to 30 to 36 ps at FF, below
       the SRAM's 50 ps input hold.
     - lesser
     - At the top the lead is sized at FF, on an SRAM clock tree of its own.
       The lane's SRAMs lag instead, since their inputs have no setup to
       give, and hold repair meets their input hold.
     - The lane's SRAMs lag by 17.2 to 24.8 ps at FF (lane-targets-7), and
       1,728 hold buffers (135.2 um2) serve their pins; setup and hold met at
       every corner (lane-signoff-7). The top led by 93.5 to 104.2 ps at FF
       (top-targets-5), and with the lanes on a clock trunk of their own only
       23.8 to 40.6 ps (top-targets-7), because the SRAM tree's first net
       was routed twice its length. Routed without the double-spaced rule
       and with delay buffers taken or made stronger after routing, the
       SRAMs lead by 76.2 to 83.3 ps at FF (top-targets-10), 6 hold buffers
       stand at SRAM inputs and 550 on SRAM read data, and hold is met at
       every corner (top-signoff-10). Closed
   * - R13
     - The descriptor bus could not use M4 over the leaf SRAMs, whose
       obstructions cover M1 to M4.
     - lesser
     - The bus runs on M6.
     - top-route-2: 3 gcell edges over, no DRC; top-signoff-9: no router
       violation, and sign-off's DRC of the GDS passes. Closed
   * - R14
     - The summary SRAMs did not fit in the centre gap together with a pin
       channel.
     - lesser
     - They stand as stacked pairs in the gaps beside the centre, pins facing
       it.
     - top-place-2: the floorplan check passes its 29 rules, the routed
       top-route-5 too; the pairs 1.08 um apart route with no DRC
       (top-route-2). Closed
   * - R15
     - The kit's SRAM model ORs each write into the old word, so operation 0
       could never clear an active bit in simulation.
     - lesser
     - A simulation model that writes the data as given, named to sign-off.
     - +test=operations (operation 0 clears an active bit)
   * - R16
     - ``leaf_cycles`` counted at the clk_evt ports read 16 at L = 2 instead
       of 32.
     - lesser
     - The figure is counted in clk_core cycles.
     - +test=workload (leaf_cycles in clk_core cycles)
   * - R17
     - clk_core insertion at the end lanes was estimated at 615 to 665 ps
       against 650 ps.
     - lesser
     - 250 ps inside a lane and 400 ps in the top, with the top's trunk on M6
       and M7 to each lane's south-edge clock pin.
     - 224.7 ps in the lane at SS (lane-targets-7). After the write-back
       change the top's tree reached lanes 3 and 4 at 413.7 and 410.5 ps and
       its latest flop at 666.8 ps (top-targets-5); with the lanes on a
       clock trunk of their own the lanes' pins are reached at 345.5 ps at
       most, clk_core's latest flop at 600.4 ps and clk_evt's at 591.2 ps,
       and flat timing reads lane-to-top skew 55.2 ps against 120 ps
       (top-targets-9). Closed
   * - S1
     - A core reset undid rewrites whose completion had been sent: a new
       codeword waited in the write buffer while lookups kept its bank busy,
       the completion left, and the reset cleared the buffer.
     - serious
     - ``lane_done`` also waits until every buffer entry written by the event
       is in its SRAM, and a table write is reported done only after its SRAM
       write. A completed event and a finished table write survive a core
       reset.
     - +test=reset_core (reset after cpl_valid with the write-back held, and
       after STATUS.done with the table write held), +test=races; message
       model, the drain and table-done faults; lane model
   * - S2
     - Operations 1 and 2 could activate unused member slots, which hold
       adjacency 0 with the active bit clear, in an event for adjacency 0.
     - serious
     - Data bits 95:88 are a slot-enable mask that only software writes, and
       an event matches only enabled members. The backup pointer shrinks to
       16 bits (111:96), which the requirements allow.
     - +test=operations (disabled slots, unused slots at zero)
   * - S3
     - The top's 1.0% IR-drop share did not account for the lanes' current,
       which flows through the top's M6 and M7 straps. Sign-off counts each
       lane at the top with its own run's power.
     - serious
     - The top's M6 and M7 straps are sized to carry all eight lanes' current
       within the top's 1.0%.
     - lane-signoff-7: 0.71% inside the lane against 2.0%. top-targets-9:
       0.75% on VDD and 0.90% on VSS in the top with M6 at 5.4 um, by the
       project's ir-spread check; sign-off's own figure, with each lane's
       current at 13 points, stays listed as a fault of the command
       (``pic_top:ir``). Release run make-signoff-7, with each lane at its
       own bench's 52.4 mW: 0.77% in the lane, 0.75% and 0.90% in the top
   * - S4
     - Gating ``evt_ready`` by the core reset in the same cycle could not meet
       the port's output budget.
     - lesser
     - ``evt_ready`` is a clk_evt register cleared by the core reset
       synchronized into clk_evt. The core enters reset only after
       ``evt_ready`` has been low for one clk_evt edge, and on release the
       core leaves reset before ``evt_ready`` rises.
     - +test=reset_core (evt_ready low before the core reset, lookups
       unanswered); top-signoff-9 meets the evt_ready budget
   * - G1
     - Setup into the lane's SRAMs, on the bank-claim cones into their
       enable and address, reads about -52 ps at 769.2 ps (+12.4 ps at SS
       at 1.2 GHz, integration-3). The plan's rule of a leading SRAM clock
       is wrong for the lane. Its SRAMs lag their registers by 38.1 to
       46.0 ps at SS (lane-route-6), and a lead would cost their inputs
       about 145 ps more.
     - serious
     - The lane's SRAMs keep their lag. Setup repair may put SLVT cells on
       the bank-claim cones into enable and address. Input hold at FF
       (+21.1 ps in 1.0) is checked again once the faster cells are in.
     - lane-1300-signoff-4's extraction (run g-rows-1): SRAM input setup
       at SS +19.2 ps, input hold at FF +21.2 ps, read paths +52.1 ps; the
       SRAMs lag their registers by 38.6 to 42.4 ps at SS
       (lane-1300-targets-1)
   * - G2
     - Setup into the top's SRAMs reads about -33 ps (+31.2 ps at SS at
       1.2 GHz, integration-3). The released lead, 76.2 to 83.3 ps at FF
       and 137.3 to 168.6 ps at SS (top-targets-10), was sized at FF and
       had no bound at SS, where each ps above 60 ps at FF costs about
       2.7 ps of input setup.
     - serious
     - The lead is aimed at 60 ps at FF on sign-off's extraction and is
       bounded at SS as well.
     - top-1300-signoff-5's extraction (runs top-1300-targets-1 and
       g-rows-1): leaf SRAMs 0 and 7 at +34.3 and +43.7 ps of input setup
       at SS. The leads are 69.1 to 81.6 ps at FF and 93.1 to 123.5 ps at
       SS, so the aim of 60 ps at FF was not reached (see the note below)
   * - G3
     - Lane 7's table response into the sequencer reads about -44 ps
       (+20.3 ps at 1.2 GHz, top-targets-10). On the legs that
       top-timing-1 read, it arrives at 1283.7 ps against a capture at
       1270.4 ps less setup and uncertainty. The top times it through the
       lane's timing view, so no new split of the budgets can recover it.
     - serious
     - SLVT cells on the top's repeaters along the response wires and on
       the lane's register-to-pin path, and the sequencer's capture clock,
       now 40 ps ahead of the top's mean, moved later within the 60 ps skew
       target. The lane's output budget toward the sequencer is at most
       about 493 ps, and 461.5 ps is chosen. As built, the SLVT swap after
       routing was enough, and the capture clock was not moved.
     - top-1300-signoff-5's extraction (run g-rows-1): the eight lanes'
       responses into the sequencer at +26.0 ps (lane 7) to +146.4 ps
       (lane 3); the lane's port budgets pass in lane-1300-signoff-4
   * - G4
     - The lookup paths through both levels lose 39 ps in and 36 ps out,
       and the lane's absolute budgets of 600 and 610 ps would leave it
       144 ps, at which ``lookup_req_index[3]`` (+33.6 ps at 1.2 GHz,
       handoff-4) reads about -31 ps.
     - lesser
     - The split is derived again so that the lane keeps its own share:
       536 ps in and 546 ps out (constraints, section The 1.3 GHz grade).
     - lane-1300-signoff-4 (slack 36 of 36), and flat timing through both
       levels in top-1300-targets-1: setup +14.9 ps, hold +9.3 ps
   * - E1
     - The frozen layers could not stay unchanged. The top's followpin
       rails are on M1 and M2, every new gate connects on M1 and M2, and the
       frozen check compares every wire, via and fill shape of a frozen
       layer, while an incremental detailed route also moves neighbouring
       nets and the clk_core trunks on M6 and M7.
     - serious
     - M5 to M7 are frozen (with V4 to V6). The changed nets are routed on
       M1 to M4 in a scratch session in which every other net is held as
       special wiring, and their wiring is spliced into the patched DEF.
     - frozen check of both ECO configurations, 12 of 12 items, in
       eco1-checks-2 and eco1-1300-checks-2 and in the release run
       make-signoff-9's whole runs. At the grade the
       term's own net, which ran on M5 to M7 between the term gate and the
       rejection gate, goes with the term and is listed under the table's
       exceptions
   * - E2
     - Copying whole next-state cones from a new synthesis rebuilds the
       sequencer's critical logic: ``reject_now`` feeds state,
       ``summary_read``, ``event_rejected`` and counter 33, whose cones hold
       the leaf-range adder, the last-leaf test, the credit test and the
       ``lane_done`` gather, hundreds of cells, among them the grade's
       repaired and SLVT cells on state[3], the endpoint of lanes 1 and 6.
     - serious
     - The routed netlist is edited at the point of change: the
       operation-3 term is found by query, held at its value, its readers
       narrowed in place, and dead gates are swept. The patched RTL's
       synthesis serves only as the reference for equivalence.
     - equiv and rtl of both ECO configurations in eco1-checks-2,
       eco1-1300-checks-2 and make-signoff-9's whole runs; the ECO's targets: 4 cells
       removed and 1 resized at 1.0, 7 and 3 at the grade, none added or
       moved, 11 and 21 nets rerouted. Setup +19.0 and +21.6 ps, as
       released
   * - E3
     - A resized cell is a start cell, so it cannot be both locked and
       legalized, and a move fails the frozen placement check unless
       listed.
     - lesser
     - Only unchanged cells are locked, and a resized cell that moves is
       listed under the frozen table's exceptions with its reason.
     - frozen check in eco1-checks-2 and eco1-1300-checks-2: every
       resized cell fits its old footprint and none moved
       (``cells_moved`` 0), so the exceptions list only removed cells
   * - E4
     - The bench has no room for new runs: all twelve are in use and take
       43 to 47 s together against sign-off's 40 s, and mutants and gate
       simulation repeat them.
     - lesser
     - The scrub cases go into existing runs (errors, operations, random
       and the three resets), and the patched bench's time is recorded.
     - eco1-bench-1: 12 of 12 runs in 42.5 s (released bench 42.9 s);
       eco1-mutants-2: 27 of 30 and 19 of 20 caught, coverage 98.4% of
       lines and 97.6% of branches; gate simulation in make-signoff-9's
       whole runs

The grade's runs are in the record 1.3 GHz grade: closure. The top's SRAM
leads on sign-off's extraction stay above the 60 ps aimed at. The route
stage aimed at 74 ps on the router's extraction and stopped padding them
with stronger buffers there; how far the two extractions differ on these
clocks in the grade was not measured. Input setup at SS passes with over
34 ps, so no further attempt was made. Their fixes are stated in the
constraints and the floorplan, each in its section The 1.3 GHz grade. The
grade's review did not reach the items below; the grade's runs have since
judged each of them (hold buffers 3.73% of the lane and 4.50% of the top,
``doc/hold_fix_1300.csv``; the scan chains' first links at 200 ps):

* hold at FF with SLVT cells in place, against the 6% limit on hold
  buffers;
* the ``clk_core`` to ``clk_evt`` paths at 769.2 ps;
* the first links of the scan chains, which at 320 ps outside the top
  missed by 101.3 ps and now take 200 ps;
* the bounds that were written from the 1.2 GHz periods, which now follow
  the grade's period (1538.4 ps on the reset inputs, 769.2 ps on the
  ``pclk`` crossing).
