==========================
Timing views by corner
==========================

Each level hands the level above a Liberty view for SS, TT and FF, written
from its final layout and parasitics by ``flow/views/liberty.tcl``. Every
view is written in a session of its own, with only that corner's libraries
loaded, from the level's constraints without ``set_driving_cell``. A view
written with several corners loaded can carry the slow corner's figures at
the fast corner, and the top would then read hold at the lanes' outputs as
better than it is.

Check
=====

``tests/view_corners.py`` (target ``view-corners``, and the last step of
``make views``) compares the three views of a level. Every clock-to-output
arc, both clock tree paths and the minimum period must be strictly shorter
at FF than at TT, and at TT than at SS. On the views of the layouts that
lane-signoff-7 and top-signoff-7 judged (run views-1):

==========  ======  =======================================================
level       tables  highest FF/SS ratio
==========  ======  =======================================================
pic_lane    1,014   0.765, minimum period (633.26 against 828.14 ps)
pic_top     6,232   0.663, minimum period (552.84 against 833.30 ps)
==========  ======  =======================================================

Both pass. The lane's shortest clock-to-output, at the first entry of its
tables, is 162.1 ps at FF, 202.4 ps at TT and 271.1 ps at SS.

Bad inputs
==========

Two bad inputs were given to the check (run views-2):

* the lane's SS view in place of its FF view, which failed on all 1,014
  tables;
* a lane FF view written in one session with the SS and FF libraries loaded
  (``define_corners SS FF``, each library read with ``-corner``, then
  ``write_timing_model -corner FF``). Its clock-to-output arcs and clock
  tree paths matched the single-corner view, but its minimum period was the
  SS one, 828.14 ps against 633.26 ps, and the check failed on those two
  tables.

Not done
========

The check compares delays only. Setup and hold constraints, which need not
be ordered by corner, pin capacitances and the views' LEF are not compared.
