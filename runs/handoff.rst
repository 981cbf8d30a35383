=================================
Hand-off folders and their checks
=================================

``make handoff LEVEL=...`` gathers a level's hand-off folder in
``build/handoff/LEVEL`` from the layout that the level's latest whole
sign-off run judged: GDS, LEF, Liberty at SS, TT and FF, the final netlist,
SPEF at each corner, one standalone SDC for each mode and corner (one for
each mode until handoff-13), the hold-fix report,
the north pin order at the top, and a ``MANIFEST``. It stops with a message
when a document is missing, when the run's report is missing, when it is not
a whole run with verdict PASS or OPEN, or when the final DEF, the final GDS,
the level's constraints or a view of the lane that the run read no longer
have the checksum that the run recorded. ``make handoff-readback`` reads the
folder back in a fresh timing session for each mode and corner, and ``make
handoff-faults`` gives it two faulty constraint files. ``make handoff-arcs``
measures what the top's timing views leave out.

The SPEF files are those that the judged run extracted and timed with
(``build/signoff/LEVEL/parasitics``), and the read-back reads the same
files. ASAP7 has one RC set, so the three files of a level are identical.

Standalone constraints
======================

The level's constraints take their port budgets from sign-off's helper,
which names, at each corner, the register nearest the mean clock arrival as
the delays' reference pin. ``flow/handoff/write_sdc.tcl`` reads the final
DEF, one corner's libraries and the judged SPEF, sources the constraints as
sign-off does after the clock tree and writes them with ``write_sdc``,
together with the early and late clock arrival at every register.
``resolve_sdc.py`` then joins the three corners into one file. Everything
but the reference pins must agree between corners, and it does.

Three faults were met and mended on the way.

* With all three corners loaded in one session, generated clocks got the
  wrong arrival: shift_fab read 261.4 ps at SS at the register where one
  corner alone gives 279.7 ps, as sign-off does. Each corner now has its own
  session.
* The kit's ICG cells make their CLK to GCLK arc conditional on
  ``(ENA) + (!ENA * SE)``. With scan_en held at 1, the timer then left the
  gated trees of the top unclocked in shift: 3,000 unconstrained endpoints
  and 4,325 judged endpoints not timed. Sign-off's timing reads copies
  without that condition. ``clock_gate_liberty.py`` makes the same copies,
  byte for byte equal to the judged run's six SEQ files, and both the writer
  and the read-back read them.
* The timer keeps one reference pin for a port's minimum and maximum delay
  (the later statement sets both), and sign-off's register differs by
  corner. At the top no single register comes within 1 ps of all three for
  clk_core: the best misses by 1.08 ps, which the first read-back of the top
  showed as 2,096 findings of 1.01 to 1.08 ps. Each clock's delays now count
  from the register whose early and late arrival, moved by one offset, come
  nearest to those of each corner's own register, and the offset is added to
  the clock's input delays and taken from its output delays. The SDC's
  header gives the register, offset and arrivals.

=========  ==========  =============================================  ===========  ==========
level      clock       reference register                             offset (ps)  miss (ps)
=========  ==========  =============================================  ===========  ==========
pic_lane   clk_core    g_pipeline[0].u_rewrite.fetch_codeword[0]      +0.13        0.15
pic_top    clk_core    u_index.summary_data[59]                       +0.23        0.85
pic_top    clk_evt     u_event_if.g_completion_entry[3].entry[11]     +2.75        0.31
pic_top    clk_fab     u_desc_west.desc_out[183]                      +1.00        0.11
pic_top    pclk        u_apb.g_data[3].word[1]                        +3.11        0.33
=========  ==========  =============================================  ===========  ==========

The lane's shift clock and the top's shift clocks take the same registers
and offsets as their functional clocks.

Read-back
=========

``tests/sdc_readback.tcl`` reads the folder's netlist, the libraries of the
corner (cells, SRAMs and, at the top, the lane's view), the folder's SPEF and
SDC. Any warning or error while reading, any finding of ``check_setup
-verbose`` (unconstrained endpoints, inputs without a delay, clocks, loops)
fails it. It then takes the worst setup and hold slack at every endpoint,
compares each with the judged run's (``timing/MODE/CORNER/sta.tsv``) within
1 ps, and compares each port: an output by its own endpoint, an input by the
worst slack at the endpoints whose judged worst path starts at it. Last, it
writes its constraints back and finds every statement of the judged run's
``effective.sdc`` among them, the reference pins aside, with each clock's
referenced delays moved by one offset.

The top's rebuild at 50a6317 was judged OPEN during this work (report
written 22:11 UTC), and the runs on the top below are on that layout.

=========  ======  =======  =================  ==========================  =====================
level      mode    corner   endpoints          ports, outputs / inputs     largest difference
                            setup / hold       setup, then hold            setup / hold (ps)
=========  ======  =======  =================  ==========================  =====================
pic_lane   func    SS       11,922 / 11,922    252 / 216, 252 / 215        -0.106 / -0.151
pic_lane   func    TT       11,922 / 11,922    252 / 216, 252 / 200        -0.130 / +0.151
pic_lane   func    FF       11,922 / 11,922    252 / 216, 252 / 180        -0.130 / -0.069
pic_lane   shift   SS       11,922 / 11,922    252 / 216, 252 / 215        +0.106 / -0.151
pic_lane   shift   TT       11,922 / 11,922    252 / 216, 252 / 200        +0.130 / +0.151
pic_lane   shift   FF       11,922 / 11,922    252 / 216, 252 / 180        -0.130 / -0.069
pic_top    func    SS       11,526 / 11,518    1,552 / 700, 1,552 / 725    +0.779 / -0.846
pic_top    func    TT       11,526 / 11,518    1,552 / 700, 1,552 / 726    +0.408 / +0.833
pic_top    func    FF       11,526 / 11,518    1,552 / 700, 1,552 / 729    +0.250 / +0.846
pic_top    shift   SS       11,523 / 11,518    1,552 / 700, 1,552 / 725    -0.779 / -0.846
pic_top    shift   TT       11,523 / 11,518    1,552 / 700, 1,552 / 726    +0.408 / +0.833
pic_top    shift   FF       11,523 / 11,518    1,552 / 700, 1,552 / 729    -0.250 / +0.846
=========  ======  =======  =================  ==========================  =====================

Every session passed, with no warning, a clean ``check_setup`` and every
judged statement held. The largest differences are those of the reference
registers, and the top's 0.85 ps at clk_core leaves 0.15 ps of the 1 ps.

Runs
====

===========  =======  ========  ===========================================================  ===========
run          commit   level     what                                                         result
===========  =======  ========  ===========================================================  ===========
handoff-1    fba907f  pic_top   ``make handoff`` while the top's new sign-off run was        fails, as
                                running: ``report.json is missing``                          it must
handoff-2    fba907f  pic_lane  ``make handoff``, 13 files, judged by the report of 09:22    pass
handoff-3    fba907f  pic_lane  ``make handoff-readback``, six sessions                      6 of 6 pass
handoff-4    fba907f  pic_lane  ``make handoff-faults`` on ``lookup_req_index[3]``           both fail,
                                                                                             as they must
handoff-5    fba907f  pic_top   views at SS written with and without the exceptions          see below
handoff-6    fba907f  both      the stops: a report whose GDS checksum differs in one        both fail,
                                digit, and a document that is not there                      as they must
handoff-7    a9e375d  pic_top   ``make handoff``, 14 files, judged OPEN at 22:11 UTC         pass
handoff-8    a9e375d  pic_top   ``make handoff-readback``, six sessions                      6 of 6 pass
handoff-9    a9e375d  pic_top   ``make handoff-faults`` on ``desc_in[7]``                    both fail,
                                                                                             as they must
handoff-10   a9e375d  pic_top   ``make handoff-arcs`` at SS, TT and FF                       3 ports move
===========  =======  ========  ===========================================================  ===========

The faulty copies of handoff-4 and handoff-9 move one port's maximum input
delay 5 ps later (``shifted``) or remove both of its input delays
(``removed``). The lane's read-back of them (func, SS) reported::

    FAIL setup at port lookup_req_index[3]: 28.668 ps, judged 33.563 ps
    FAIL delay moved apart from its clock's offset: ... 600.0000 ps moved by +5.1260 ps, not +0.1260
    FAIL check_setup: Warning: There is 1 input port missing set_input_delay.
    FAIL check_setup: Warning: There is 1 unconstrained endpoint.

and the top's the same for ``desc_in[7]`` (166.600 ps against 171.713 ps).
handoff-6 stopped with::

    handoff: the layout of pic_lane is not the one that build/handoff-work/guard/report.json judged:
    build/pic_lane/out/final.gds (sha256 7ad1850029e07ed2109100e4f001fd334138cc40313de9288e29cbe1737719ad,
    judged 7ad1850029e07ed2109100e4f001fd334138cc40313de9288e29cbe1737719a0). Run sign-off again on
    this layout before handing it off
    handoff: doc/north_pin_order_v2.csv missing; the hand-off of pic_top stops here until it is written

Timing views and path exceptions
================================

The views are written from the functional constraints alone. handoff-5
wrote the top's SS view with ``flow/views/liberty.tcl`` from the constraints
as they stand, without the reset bounds and without the APB crossing's
bounds. The first gave the view of ``make views`` byte for byte. Without the
crossing's bounds the view did not change. Without the reset bounds it
gained hold arcs at ``rst_core_n``, ``rst_evt_n`` and ``presetn``, and its
setup arcs stayed as they were. The views thus keep a false path that names
no end and leave out the maximum delays and every exception with ``-to``.

handoff-10 (``flow/handoff/exception_arcs.tcl``) times every port with the
hand-off constraints and again without the exceptions that the views leave
out. The crossing's bounds hold 275 paths from pclk to clk_core and 259
back, none from or to a port, and no port's slack moves with them. Only the
three reset inputs move, at every corner, all on setup:

============  =======  ===============================  ===========================
pin           clock    latest arrival at SS (ps),       arc looser by (ps),
                       bound / arc                      SS / TT / FF
============  =======  ===============================  ===========================
rst_core_n    clk_evt  1,602.4 / 2,088.2                485.8 / 346.3 / 264.7
rst_evt_n     clk_evt  1,595.9 / 2,081.7                485.8 / 346.3 / 264.7
presetn       pclk     9,935.7 / 10,139.3               203.7 / 147.3 / 115.2
============  =======  ===============================  ===========================

The view's arcs agree with the second column: ``rst_core_n`` has a setup
constraint of -450.28 ps at SS at its first entry, so it allows
1,666.6 + 450.3 - 25 = 2,091.9 ps at the smallest slews. None of the top's
arcs is pessimistic, and the three reset arcs are looser than their bounds
by the clock's insertion delay to each synchronizer less its uncertainty.
The subsection Timing views and path exceptions of the integration notes
takes these figures.

Constraints for each corner
===========================

The merged SDC of each mode counted every clock's port delays from one
reference register at all corners, moved by an offset. Sign-off counts them
at each corner from the register nearest that corner's mean arrival, which
is another register at each corner. At the grade's top no one clk_core
register comes within 1 ps of every corner's own, and its read-back in the
release run make-signoff-8 found 2,096 items off by up to 1.234 ps in each
of its six sessions. The hand-off folder now holds one SDC for each mode
and corner (``LEVEL_CORNER.MODE.sdc``), each exactly as the writer produced
it at that corner, with the corner's reference registers in its header; the
read-back, ``handoff-faults`` and ``handoff-arcs`` read the corner's own
file. The 1 ps bound and the comparison are as before. Each level was
gathered from the released layouts and their whole sign-off runs (1.0 from
make-signoff-8, the grade from its working sign-off folder), with three jobs.

==========  =======  ==============  ==================================  ==============  ==========
run         commit   level           what                                sessions        worst (ps)
==========  =======  ==============  ==================================  ==============  ==========
handoff-13  working  pic_top_1300    read-back of the merged SDC again   0 of 6          1.235
handoff-14  working  pic_lane        hand-off 136 s, read-back 83 s      6 of 6          0.003
handoff-15  working  pic_lane_1300   hand-off 128 s, read-back 80 s      6 of 6          0.004
handoff-16  working  pic_top         hand-off 92 s, read-back 63 s       6 of 6          0.000
handoff-17  working  pic_top_1300    SDCs 98 s, read-back 74 s           6 of 6          0.004
handoff-18  working  pic_top         ``make handoff-faults``, 81 s       both caught
handoff-19  working  pic_top         ``make handoff-arcs``, 189 s        3 ports move
==========  =======  ==============  ==================================  ==============  ==========

Every session reads the judged run's reference registers, with an offset of
+0.000 ps for every clock, and none reported a warning or a missing or
added statement. handoff-17 was read from a folder gathered into a test
place with the grade's working sign-off report accepted as it stood, since
that report predates the grade's IR row in ``tb/pending`` and reads FAIL,
which the gathering refuses; that folder is not a hand-off, and the
grade's top is gathered again in the release run. In handoff-18 the shifted
copy fails on ``desc_in[7]`` (setup 166.713 ps against 171.713 ps judged,
moved by +5.0 ps) and the copy with the delay removed fails on the missing
input delay. handoff-19 leaves out 6 exceptions at each corner and moves
3 port slacks, as handoff-10 did. The work was committed as d62e415.

Not checked, and weaknesses
===========================

* An input that starts no judged worst path is compared through the
  constraints alone: 4 of the lane's inputs for setup and up to 40 for hold,
  and 51 and up to 26 of the top's. A 5 ps change there shows as a delay
  moved apart from its clock's offset, not as slack.
* The final netlist has no checksum in the judged run's report. It is tied
  to the run by the read-back, whose every endpoint matches.
* The GDS carries its writing time, so every rebuild of a level changes its
  checksum, and the hand-off then stops until sign-off has judged the new
  GDS (handoff-1 was that case at the top).
* The standalone SDCs name registers of the netlist, so it serves timing of
  the netlist, not of the Liberty views alone. The header gives the
  reference arrivals at each corner for a reader without the netlist.
* The views' currency is judged by file date: a view older than the final
  DEF stops the hand-off. The lane's judged GDS, LEF and Liberty are checked
  by checksum at the top.
* The clock gates' Liberty copies follow sign-off's, and anyone timing the
  top's netlist in shift with the kit's own files will see the 3,000
  unconstrained endpoints described above.
* The MANIFEST records the tree as the other engineers' uncommitted edits
  left it (two tracked files changed in handoff-2 and handoff-7, none of
  them an input of the hand-off).
