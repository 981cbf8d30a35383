===================================
Hold-fix report and north pin order
===================================

The hold-fix report was made from the final layouts of both levels, the
lane's ``final.def`` (MD5 starting 0f2b4797, the layout of lane-signoff-8)
and the top's (870abf91, the layout of top-route-31 as ci-13 rebuilt it),
with the flow's own extraction of each at WC (SS) and BC (FF). The north
pin order was made from the same top layout. All runs used four threads
and wrote to ``build/holdfix``.

=============  =============  ==============================================  =================================
run            commit         what ran                                        result
=============  =============  ==============================================  =================================
hold-fix-1     working tree   report at SS and FF, cut chain as bad input     table written, bad input passed
hold-fix-2     cd838eb        ``make hold-fix-report``, ``hold-fix-faults``   table written, both bad inputs fail
north-pins-1   cd838eb        ``make north-pin-order``, floorplan check       pass, the fault case fails
hold-fix-3     36df19c        ``make hold-fix-report``                        table written, top 3.26%
=============  =============  ==============================================  =================================

Where the buffers came from
===========================

Both levels repair hold with the WC and BC corners loaded together, which
the stage logs show as each cell library read once for each corner. The
repair logs count the buffers inserted at each step:

=================================  ======  =====
step                               lane    top
=================================  ======  =====
floorplan (setup repair)           0       1
after the clock tree               678     292
after global routing               1,533   504
after detailed routing             17      65
inserted                           2,228   862
in the final layout                1,980   860
=================================  ======  =====

The difference is buffers that later repairs took out again.

hold-fix-1
==========

The target check ``tests/hold_report.tcl`` was given the flow's extraction
at each repair corner, and a second pass combined the levels. Its first
combination failed: the buffer lists carried each area to four decimals,
and their sums missed the tables' by up to 0.012 um2 (for example
``pic_top at SS: 327 buffers of 27.488 um2 listed for clock crossing, the
table says 327 and 27.483``). The lists now carry six decimals.

The bad input was a copy of the top's DEF with ``( hold14140 A )`` taken
off net ``net14106``, which cuts the chain of hold14139, hold14140 and
hold14141 between its first two buffers. The check passed it:

::

  hold_report: pic_top, cut_chain.def
  hold_report: PASS

The timer gave the unloaded output ``hold14139/Y`` and the undriven input
``hold14140/A`` as an end point and a start point of their own, so both
halves of the chain looked like single-clock paths, and the three buffers
went from clock crossing to other with no fault. The check now requires
every start and end point to be a port, a macro pin or a pin of a register
or clock gate, and fails on any buffer that has another. A clock gate's
enable counts as an end point, with the gate's own clock. With these rules
the classification of both good layouts is the same as before, buffer for
buffer.

hold-fix-2
==========

``make hold-fix-report THREADS=4``, with ``tests/hold_fix.mk`` included
after the Makefile, ran the four sessions and the summary in 11.7 s and
wrote the table of the reference, Hold-fix report. The sessions ran the lane
at SS and FF, then the top:

::

  repair corners WC:SS BC:FF
  hold_report: PASS
  hold_report: PASS
  hold_report: PASS
  hold_report: PASS
  table /work/main/doc/hold_fix.csv
  document /work/main/doc/hold_fix.rst
  hold_summary: PASS

=====  ==============  =======  ========  =====  ======================
level  cause           buffers  area um2  share  worst slack, SS / FF
=====  ==============  =======  ========  =====  ======================
lane   macro pins      1,728    135.2     2.51%  127.4 / 34.6 ps
lane   all             1,980    154.3     2.87%  51.7 / 21.3 ps
top    clock crossing  327      27.5      0.81%  125.7 / 55.8 ps
top    scan shift      281      23.2      0.68%  58.2 / 22.1 ps
top    all             860      72.0      2.12%  58.2 / 22.1 ps
block  all             16,700   1,306.4   2.81%  51.7 / 21.3 ps
=====  ==============  =======  ========  =====  ======================

Every buffer is tighter at FF. The counts, areas and shares are those of
the target checks on sign-off's copy of the same layouts (lane-targets-7
and top-targets-9), which read no parasitics.

``make hold-fix-faults`` then failed both bad inputs, as it must. The cut
chain, as in hold-fix-1, now fails:

::

  FAIL hold14139 is on a cut chain (1 start and 1 end points; loose hold14139/Y), so it is charged to other
  FAIL hold14140 is on a cut chain (1 start and 1 end points; loose hold14140/A), so it is charged to other
  FAIL hold14141 is on a cut chain (1 start and 1 end points; loose hold14140/A), so it is charged to other
  ...
  hold_report: FAIL, 7 missed

The four further buffers are those whose paths run through the cut nets.
The reports with the top's ports row at FF raised from 109 to 110 buffers,
a table that does not add up, failed before any table was written:

::

  FAIL pic_top at FF: the causes add up to 861 buffers and 71.996 um2, the level's row says 860 and 71.996
  FAIL pic_top at FF: 109 buffers of 10.075 um2 listed for ports, the table says 110 and 10.075
  hold_summary: FAIL, 2 faults

=====================  ==========================  ===================================
bad input              hold-fix-1                  hold-fix-2
=====================  ==========================  ===================================
cut chain              PASS, 3 buffers to other    FAIL, 7 buffers on a cut chain
table off by a buffer  not run                     FAIL, 2 faults, no table written
=====================  ==========================  ===================================

north-pins-1
============

``make north-pin-order`` sourced the pin script's list in an interpreter of
its own and wrote the 1,016 lookup pins of the top's final layout:

::

  north_pin_order: 1016 pins in north_pins.tcl, final.def
  north_pin_order: 1016 pins west to east, 9.036 to 639.804 um; written to doc/north_pin_order.csv

Every x equals the one in the pin script's own report of the floorplan run
(``north_pins.csv``). The pin script was not changed. The top's floorplan
check then passed its new rule on the floorplan, placed and final DEFs (8,
30 and 30 rules):

::

  PASS north_pin_order: 0 faults , 1016 lookup pins against north_pin_order.csv

The fault case ``tests/cases/top_floorplan_faults.tcl``, run on the final
DEF, now also trades ``lookup2_req_index[3]`` and ``[4]``. The pin moved
east snapped to the next track, 48 nm off the other's place. The check
failed it with 8 rules, as before plus the new one:

::

  FAIL north_pin_order: 4 faults {lookup2_req_index[3] at 172.812 um, listed at 172.044} {lookup2_req_index[4] at 172.044 um, listed at 172.764} {lookup2_req_index[4] is pin 259 from the west, the list has lookup2_req_index[3]} ...
  22 passed, 8 failed

The generator itself refused the same DEF and wrote nothing:

::

  FAIL lookup2_req_index[4] at x = 172.044 um is not east of the pin before it
  north_pin_order: FAIL, 1 missed

A missing order file and one with a short line also failed the check.

Not checked
===========

* In hold-fix-1 and hold-fix-2, ``make check-floorplan`` read the
  floorplan and placed DEFs only, and the final DEF was checked by running
  the same check on it. It now checks the final DEF as well.
* Hold in shift mode, and at TT, is not part of the report. The repair
  never sees either, and sign-off's slack check is the one that judges
  them.
* The report's slacks are the flow's extraction. They were not compared
  with sign-off's.
* The report does not find which buffers could be taken out, although every
  cause keeps 11 ps or more of hold slack above the repair's margins at FF.

Report on the released layouts
==============================

hold-fix-3 (``make hold-fix-report THREADS=4`` at 36df19c) wrote the table
again from the layouts of lane-signoff-9 and top-signoff-10 (top final.def
md5 81acc600). The lane is unchanged at 2.87%. The top rose from 860
buffers (2.12%) to 1,359 (3.26%) and the block from 2.81% to 2.90%,
because the SRAMs' clocks now lead by 76.2 ps or more at FF and launch
their read data earlier: 550 buffers stand on SRAM read data, against 55
(record pic_top: lane responses, SRAM leads and flat margins).

