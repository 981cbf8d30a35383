==============
Lane floorplan
==============

The lane's outline follows from its synthesis at L = 2 (run lane-synth2-L2,
the lane as committed in d555aaf), as the specification, section Floorplan, asks: the four
SRAMs with their halos, plus the standard cells at 62% utilization, in an
aspect that gives a 2:1 die for eight lanes, seven 10 um channels and a band
tall enough for the leaf SRAMs.

Size
====

============================================================  ==============
item                                                          value
============================================================  ==============
standard cells after the scan swap, at the floorplan          3,001.9 um2
rows at 62% utilization (3,001.9 / 0.62)                      4,841.8 um2
one SRAM stack with halos, (16.72 + 2.5) x (168 + 2 x 2.16)   3,312.0 um2
two stacks                                                    6,624.0 um2
core                                                          11,465.8 um2
============================================================  ==============

Each stack stands flush against the core's west or east edge, so its halo of
2.5 um is kept only on the side facing the logic column, and 2.16 um (eight
rows) above and below. The die keeps 0.864 um (two sites) east and west of
the core and 1.08 um (four rows) north and south, so the core is
``(w - 1.728) x (h - 2.16)``.

The top's die is ``8 w + 7 x 10 + 2 x 8`` um wide, with 8 um end margins,
and ``1.08 + h + b`` um tall, with the 1.08 um north strip and a band ``b``
under the lanes. The least band is 106 um (the 10 um channel, an 84 um leaf
SRAM and a 12 um south strip). The lane was sized for a band of 116 um, which
leaves 10 um for the summary SRAM pairs' halos and the repeaters of the
slices. A 2:1 die then gives ``h = 4 w - 74.1``, and with the core above
``4 w^2 - 83.17 w - 11,334 = 0``, so ``w = 64.63`` um. Rounded up to a
multiple of 0.432 um (the site and the M5 pitch), the width is 64.80 um; the
core area then needs ``h = 11,465.8 / 63.072 + 2.16 = 183.95`` um, rounded up
to two rows (0.54 um): 184.14 um. The lane is 64.80 x 184.14 um (11,932 um2),
and the top's die 604.4 um wide and about 302 um tall, with a band of 117 um.
The specification's estimate was 68 x 204 um, for 30,000 cells at 0.15 um2.

The first floorplan took 183.06 um, from the working copy of the RTL
(2,931 um2 after the swap). The lane of 243c2ed filled 62.8% of its rows
(2,995.5 um2), and that of d555aaf fills 62.1% at 184.14 um.

The core is 181.98 um tall, so the stacks (168 um) leave 6.48 um of rows
south of them and 7.50 um north, each less the 2.16 um halo. The logic column
between the stacks is 29.6 um wide, 24.6 um inside the halos.

At L = 4 (run lane-synth2-L4, 4,200 um2 before the scan swap, about
4,600 um2 after it) the same steps give rows of about 7,430 um2, a core of
about 14,050 um2 and a lane of about 70.42 x 206.82 um.

Lane at L = 4
=============

The lane as committed in aabde78 (L = 4, run lane-synth3-L4) has 4,630.9 um2
of standard cells after the scan swap. The same steps give:

============================================================  ==============
item                                                          value
============================================================  ==============
rows at 62% utilization (4,630.9 / 0.62)                      7,469.2 um2
core (rows and two stacks)                                    14,093.2 um2
width from ``4 w^2 - 83.15 w + 131.74 = 14,093.2``            70.38 um
width rounded up to 0.432 um                                  70.416 um
height, ``14,093.2 / 68.688 + 2.16`` rounded up to 0.54 um    207.36 um
============================================================  ==============

The lane is 70.416 x 207.36 um and fills 62.0% of its rows at the start. The
top's die is then 649.3 um wide and 324.7 um tall, with a band of 116.2 um.

The stack origins were multiples of 2.16 um from the core's south edge, which
is 1.08 um from the die's, so every SRAM pin lay half an M4 pitch off its
track. No run had been routed, and the first global route stopped on it:

::

  [ERROR DRT-0073] No access point for g_bank\[0\].u_bank.u_sram.u_ram/rd_out[0] (fakeram_256x128).
  1068 pins have none

The lower bank of each stack now stands on a multiple of 2.16 um from the
die's origin (y = 19.44 um), and the upper bank 84.144 um above it. The gap
of three M4 pitches keeps the upper bank's lowest pin, 0.048 um above its
edge, clear of the lower bank's M4 obstruction, which is wide metal and
wants 0.072 um. Abutted, the two banks left two spacing faults on M4 at
y = 103.44 um, one in each stack, that the router could not remove.

Layout
======

============  ============================================================
object        place
============  ============================================================
banks 0, 1    west stack, north to south, mirrored (MY) so that the pins
              face east; origin x = 0.864 um, y = 103.584 and 19.44 um
              (at L = 2, 91.56 and 7.56 um)
banks 2, 3    east stack, north to south, R0; origin x = 52.8 um (at
              L = 2, 47.184 um)
pins          M5, on free tracks between the supply straps; lookups spread
              over the north edge, west to east lookup_req_valid,
              lookup_req_index[0] to [9], lookup_rsp_valid,
              lookup_rsp_entry[0] to [111], lookup_rsp_flags[0] to [2]; the
              clock at the middle of the south edge (x = 34.72 um; 31.93 um at L = 2), the rest
              south in two halves on either side of it
grid          M1 and M2 rails in every row; M5 straps 0.12 um wide, 0.072 um
              apart, 5.4 um pitch, which are the supply pins; the straps
              cross the SRAMs' M4 bars and are joined to them
layers        signals on M2 to M5
============  ============================================================

The stack origins are multiples of 2.16 um from the core's south edge, so the
SRAM pins lie on M4 tracks and the rails stay in step.

Check
=====

``make check-floorplan`` runs the floorplan check on the floorplan DEF and on
the placed DEF. For run lane-place-5 both passed (12 and 16 checks), with a
starting utilization of 62.1% of the rows against 62%, and the four chains
of 904 and 905 flops holding all 3,619 scan flops.

The check was run once on a copy of the placed DEF in which bank 0 was turned
from ``FN`` (MY) to ``N``, so that its pins face the die's west edge:

::

  FAIL orientation: g_bank\[0\].u_bank.u_sram.u_ram R0, pins at x 0.88 um, macro centre 9.22 um
  15 passed, 1 failed

It exited with 1. A missing DEF also fails (``FAIL inputs: /nonexistent
cannot be read``, exit 1).

The first check of a placed lane failed on a chain that was whole: setup
repair had hung the next flop's SI at the end of a chain of six functional
repeaters, and the check followed only five. It now follows sixteen.
