=============================
Integration notes' figures
=============================

``make integration-figures`` (``tests/integration.mk``) writes the tables
of the integration notes from the final layouts: clock insertion at SS, TT
and FF, the pins of each edge with their budgets, the scan chains with
their lane segments, the supplies and the worst slack at the SRAM pins. It
times the top's and the lane's final netlists together with sign-off's
parasitics of both levels, one session for each mode and corner
(``tests/integration_figures.tcl``), then ``tests/integration_figures.py``
reads the sessions, the top's DEF, both sign-off reports and the ir-spread
voltages, writes ``tables.rst`` and fails when a table is not found, word
for word, in the notes. ``make integration-tables`` repeats the comparison
on sessions already run.

Runs
====

==============  =======  ======================================================  ============
run             commit   what                                                    result
==============  =======  ======================================================  ============
integration-1   working  twelve sessions on the layouts of lane-signoff-9 and    fails
                         top-signoff-10, started while a whole run was
                         rewriting the top's sign-off folder
integration-2   working  the same layouts, compared with the first draft of the  fails on 3
                         notes                                                   stale tables
integration-3   e5885cf  in the release run make-signoff-7: twelve sessions,     fails on the
                         then the comparison with the notes at e5885cf           supplies table
integration-4   working  the comparison alone on integration-3's sessions and    pass
                         the release run's reports, with the new supplies
                         table in the notes
integration-5   working  integration-4's comparison with one figure of the       fails, as it
                         notes changed, and with one ir-spread voltage file      must, on each
                         moved away
==============  =======  ======================================================  ============

integration-3's twelve sessions all passed. Its one finding was real: the
supplies table of the notes had been written from top-signoff-10, whose
power took the lane's 43.2 mW of lane-signoff-8, and gave 672.5 mA for the
block and sign-off's 3.38% and 4.03%. The release run, with the lanes at
their own run's 52.4 mW, gives 778.2 mA, 4.10% and 4.89%. The clock
insertion, pin, scan chain and SRAM slack tables matched as they stood.

integration-5 gave the comparison two bad inputs. In a copy of the notes
the mean clk_core insertion at the top's flops at SS was changed from 541.0
to 541.1 ps, and the check reported::

  FAIL the clock insertion table of .../bad_notes.rst is not the one in .../tables.rst
  integration_figures: FAIL, 1 missed

With the VSS voltage file of ir-spread moved away, it reported::

  FAIL ir-spread voltages cannot be read (.../targets/pic_top/ir_spread/VSS.voltage.csv)
  integration_figures: FAIL, 1 missed

Not checked
===========

* The reset table, the orientation table, the hand-off views table and the
  timing views' exception table of the notes are written from the
  specification, the interface and the hand-off record, not by this
  command, and nothing compares them with the layouts.
* The scan table's chain order is that of the final netlist; this command
  shifts no pattern through the chains (the target checks' scan shift run
  does).
