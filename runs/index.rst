====
Runs
====

Every run of the lane flow that decided something is listed here, with its
own record. Timing is at SS with the functional constraints (5% derates,
25 ps setup uncertainty, 10% on the SRAMs' single view). Placement runs
have ideal clocks and the flow's placement estimate of the wires, and
clock tree runs that estimate with the tree. Hold is the worst of the SS
and FF corners. Synthesis runs give the synthesis tool's own estimate. No
run had been routed before lane-route-1. Routed runs give the router's own
extraction after the repairs, and lane-route-6 the sign-off command's.
Overflow is that of the global route after its repairs (gcell edges, or
tracks where the route stopped), and DRC the router's count.

The first runs took the lane's RTL from the working tree before it was
committed (SHA-256 ``a3168e7e069c67a6`` over ``pic_pkg.sv``, the
``pic_lane*.sv`` and ``pic_secded_*.sv`` units, ``pic_sram_256x128.sv`` and
``pic_clock_gate.sv``). The others took the lane as committed in 243c2ed,
or in d555aaf, which stores a write buffer entry's codeword before the bank
grant decides whether the entry stays.

==============  =======  ==========================  =========  ============  =========  ==========  =====  ======  ==========
run             RTL      stage reached               WNS (ps)   TNS (ps)      hold (ps)  overflow    DRC    cells   area (um2)
==============  =======  ==========================  =========  ============  =========  ==========  =====  ======  ==========
lane-synth-L1   working  synthesis, L = 1            -45 est.                                               13,245  1,856
lane-synth-L2   working  synthesis, L = 2            -63 est.                                               18,884  2,675
lane-synth-L3   working  synthesis, L = 3            -332 est.                                              23,419  3,484
lane-synth-L4   working  synthesis, L = 4            -242 est.                                              30,750  4,319
lane-place-1    working  placement, no setup repair  -309.5     -293,722.9    +3.5       not routed  none   21,385  3,143
lane-place-2    working  placement, setup repair     +6.5       0.0           +0.5       not routed  none   22,501  3,109
lane-place-3    working  placement, stacks centred   +30.2      0.0           +1.1       not routed  none   21,596  3,040
lane-place-4    243c2ed  placement, 183.06 um tall   +40.8      0.0           +4.4       not routed  none   21,818  3,057
lane-synth2-L1  d555aaf  synthesis, L = 1            -46 est.                                               14,065  1,971
lane-synth2-L2  d555aaf  synthesis, L = 2            -63 est.                                               19,537  2,738
lane-synth2-L3  d555aaf  synthesis, L = 3            -69 est.                                               25,668  3,499
lane-synth2-L4  d555aaf  synthesis, L = 4            -64 est.                                               29,878  4,200
lane-place-5    d555aaf  placement, 184.14 um tall   +48.0      0.0           +0.4       not routed  none   21,350  3,040
ci-1-lane       4ce5666  clock tree, CI              -191.8     -35,600.1     -250.3     not routed  none   32,783  4,795
ci-1-top        4ce5666  clock tree, CI              -553.5     -325,917.1    -282.1     not routed  none   24,760  3,247
ci-2-lane       aaab7ab  final, CI                   -18.8      -129.6        +9.7       82          0      35,077  4,958
ci-2-top        aaab7ab  detailed routing, CI        -561.2     -303,364.8    -500.3     264         2      27,676  3,676
ci-3-lane       745f780  final, CI                   -18.8      -129.6        +9.7       82          0      35,077  4,958
ci-3-top        745f780  final, CI                   -216.0     -4,377.7      -5.6       4           0      25,324  3,169
lane-synth3-L4  aabde78  synthesis, L = 4            -32 est.                                               29,821  4,226
lane-place-6    aabde78  placement, 70.416 x 207.36  +11.6      0.0           +1.3       not routed  none   33,168  4,712
lane-cts-2      aabde78  clock tree, no SRAM lead    -2.2       -2.6          +10.1      not routed  none
lane-route-1    aabde78  global route, no access                                         stopped     none
lane-route-2    aabde78  global route, congestion                                        3,521 tr.   none
lane-route-3    aabde78  detailed route              -87.0      -1,780.8      +9.8       83 edges    2
lane-route-5    aabde78  detailed route, SRAM lag    -67.2      -464.2        +10.0                  2
lane-route-6    aabde78  GDS and views               -20.3      -570.5        +10.1      9 edges     0      35,077  4,958
lane-route-7    aabde78  detailed route, port rows   -55.3      -4,403.0      +7.9       12 edges    0
lane-signoff-2  c49cc03  GDS, whole sign-off run     -20.3      -566.5        +10.1      9 edges     0      35,077  4,958
lane-route-8    a7e78fe  GDS, SLVT after routing     +5.1       0.0           +9.9       140 tr.     0      36,663  5,297
lane-signoff-3  a7e78fe  GDS, whole sign-off run     +10.3      0.0           +9.9       140 tr.     0      36,663  5,297
lane-signoff-4  3d696d4  rebuilt, whole sign-off     +10.3      0.0           +9.9       140 tr.     0      36,663  5,297
top-place-2     working  placement, 20 chains        -43.3      -97.3         -13.0      not routed  none
top-route-1     502e21f  GDS, placed lane model      -112.5     -731.5        -34.9      4 edges     2      23,466  3,009
top-route-2     502e21f  GDS, SRAM tree, pair gap    -24.2      -251.2        -28.6      3 edges     0      24,948  3,154
top-route-3     502e21f  GDS, routed L = 4 lane      -234.4     -5,589.0      -52.5      4 edges     0
top-route-4     502e21f  GDS, lanes balanced         -203.7     -3,793.3      -25.0                  0      24,969  3,181
top-route-5     502e21f  GDS, lanes trail by 25 ps   -156.7     -5,134.2      -4.4       3 edges     0      25,320  3,169
top-route-6     502e21f  GDS, port buffers           -151.1     -3,962.6      -12.1      4 edges     0      25,856  3,215
top-signoff-1   c49cc03  GDS, whole sign-off run     -161.5     -2,475.0      +3.4       4 edges     0      25,860  3,216
top-strip-1     fb82f77  GDS, north strip, partial   -18.8      -239.4        met                    0
lane-route-9    f82fcfd  GDS, outputs at their pins  +5.3       0.0           +10.2                  0      36,689  5,294
lane-signoff-5  f82fcfd  GDS, whole sign-off run     +4.3       0.0           +10.1                  0      36,689  5,294
lane-signoff-6  e0611b9  GDS, whole run, recorded    +4.3       0.0           +10.1                  0      36,689  5,294
top-outbuf-1    f82fcfd  GDS, lane outputs buffered  -18.1      -106.7        +8.0                   0
top-repair-1    working  GDS, sizing after routing   -0.7       -1.0          +9.6                   0
top-repair-2    31f48ae  GDS, 10 ps route margin     +0.8       0.0           +9.2                   0
top-signoff-2   31f48ae  GDS, whole sign-off run     +0.8       0.0           +9.2                   0      26,650  3,310
top-lag-1       working  GDS, lanes trail by 15 ps   +3.2 flow  0.0           -0.3 flow              0
top-ir-1        31f48ae  IR drop, lane pins spread
top-ir-2        31f48ae  IR drop, lanes lumped
top-hold-1      working  GDS, lookup input buffers   +23.0      0.0           +9.8                   0
top-grid-1      working  route, M6 at 5.4 um         +12.5      0.0           -10.4                  50
top-grid-2      1687c90  GDS, M6 pairs offset        +13.8      0.0           +9.1                   0
top-signoff-3   68f566b  GDS, whole run, recorded    +13.8      0.0           +9.1                   0      26,728  3,388
top-ir-3        68f566b  IR drop, lane pins spread
ci-4-lane       09f848f  final, CI                   +5.3       0.0           +10.2                  0
ci-4-top        09f848f  final, CI                   +15.2      0.0           +7.5                   0
make-signoff-1  595a20b  both levels, whole runs     +13.8      0.0           +9.1                   0
top-ir-4        f706ac8  IR drop, sign-off 1.6d
lane-route-10   working  GDS, claimant write-back    +4.7       0.0           +9.0                   0
top-route-7     working  GDS, on lane-route-10       -33.2      -417.2        -35.8                  0
lane-route-11   working  GDS, port nets closed       +1.8       0.0           +10.2                  0
top-route-8     working  GDS, on lane-route-11       -49.1      -2,137.9      -7.3                   0
lane-route-12   553302e  GDS, own entry, no age      +5.0       0.0           +9.7                   0
top-route-9     working  route, LVT clock delays
top-route-10    working  GDS, clk_evt fast balance   -3.5       -6.6          +10.0                  0
top-route-11    6f87bfd  GDS, 10 ps setup margin     +5.3       0.0           +9.9                   0
lane-signoff-7  6f87bfd  GDS, whole run, recorded    +7.1       0.0           +9.7                   0      37,915  5,381
top-signoff-4   6f87bfd  GDS, whole run, recorded    +5.3       0.0           +9.9                   0      26,587  3,431
top-route-12    359676b  GDS, scan enable re-repair  +2.6       0.0           +9.9                   0
top-signoff-5   359676b  GDS, whole run, recorded    +2.6       0.0           +9.9                   0      26,606  3,432
ci-7-lane       d08ac1d  final, CI                   +5.0       0.0           +9.7                   0
ci-7-top        d08ac1d  final, CI                   -2.0       -3.6          -10.4                  0
ci-8-lane       b3db54b  final, CI                   +5.0       0.0           +9.7                   0
ci-8-top        b3db54b  final, CI                   +11.9      0.0           +6.6                   0
make-signoff-2  30a5276  both levels, whole runs     +11.0      0.0           +9.9                   0
top-cts-1       working  tree, lanes' own trunk
top-cts-2       working  tree, scripted lane trunk
top-route-13    working  GDS, scripted lane trunk    -9.7       -32.0         -15.3                  0
top-route-14    working  GDS, 40 ps trunk allowance  -17.2      -83.5         -14.1
top-route-15    working  GDS, wide trunk wires       -65.7      -1,763.8      -44.8                  0
top-route-16    358dde4  GDS, lanes' own trunk       +6.5       0.0           +9.8                   0
top-route-17    working  GDS, 55 ps allowance        -13.7      -49.4         -0.9                   0
top-signoff-6   358dde4  GDS, whole run, recorded    +1.6       0.0           +9.0                   0      25,177  3,255
top-route-18    working  GDS, 10 ps lane lag         -6.0       -7.1          +9.7
top-route-19    77daf61  GDS, 25 ps setup margin     +11.9      0.0           +6.6                   0
top-signoff-7   77daf61  GDS, whole run, recorded    +11.0      0.0           +9.9                   0      24,821  3,324
top-route-20    working  GDS, 90 ps SRAM lead        -59.1      -1,258.9      +2.9                   0
top-route-21    working  GDS, SRAM lead by route     -32.8      -151.0        +9.9
top-ir-5        541c834  IR drop, sign-off 1.6d
views-1         18593b4  views ordered by corner
views-2         18593b4  views, two bad inputs
ci-9-lane       e50612f  final, CI                   +5.0       0.0           +9.7                   0
ci-9-top        e50612f  final, CI                   +11.9      0.0           +6.6                   0
lane-probe-1    e50612f  bench, buffer holder probe
make-signoff-3  105b2f1  both levels, whole runs     +11.0      0.0           +9.9                   0
ci-10-lane      06271c1  final, CI                   +5.0       0.0           +9.7                   0
ci-10-top       06271c1  final, CI                   +11.9      0.0           +6.6                   0
top-route-22    working  GDS, SRAM tree without NDR  +1.9       0.0           +6.4
top-route-23    working  GDS, SRAM aim 70, tol. 15   +7.5       0.0           +5.3
top-route-24    working  GDS, SRAM route trim        +1.9       0.0           +6.4
top-route-25    working  GDS, trim on aim 70         +6.4       0.0           +5.2
top-route-26    working  GDS, trim on late arrival
top-route-27    3c04304  GDS, 40 ps setup margin     +22.6      0.0           +9.7                   0
top-signoff-8   3c04304  GDS, whole run, recorded    +17.7      0.0           +9.6                   0
top-targets-8   3c04304  target checks, clock only
top-route-28    working  GDS, route lead aim 75
top-route-29    working  GDS, trim to -15 ps
top-route-30    working  GDS, SRAM tree aim 75       +16.1
top-route-31    8e57a60  GDS, SRAM tree aim 70       +24.7      0.0           +10.0                  0
lane-signoff-8  8e57a60  GDS, whole run, recorded    +7.1       0.0           +9.7                   0      37,915  5,381
top-signoff-9   8e57a60  GDS, whole run, recorded    +17.9      0.0           +9.6                   0      25,789  3,394
top-targets-9   8e57a60  target checks, flat timing
ci-11-lane      d8d1e50  final, CI                   +5.0       0.0           +9.7                   0
ci-11-top       d8d1e50  final, CI                   +24.7      0.0           +10.0                  0
make-signoff-4  d8f218c  both levels, stopped        +17.9      0.0           +9.6                   0
ci-12-lane      1bd003e  final, CI                   +5.0       0.0           +9.7                   0
ci-12-top       1bd003e  final, CI                   +24.7      0.0           +10.0                  0
make-signoff-5  1bd003e  both levels, whole runs     +17.9      0.0           +9.6                   0
top-ir-6        a229d15  IR drop, sign-off 1.6d
ci-13-lane      91d240c  final, CI                   +5.0       0.0           +9.7                   0
ci-13-top       91d240c  final, CI                   +24.7      0.0           +10.0                  0
top-timing-1    8e57a60  timing, lane responses      +17.7
top-flat-1      8e57a60  flat timing, worst path     +8.0
top-route-32    working  GDS, SRAM buffer resize     +17.9      0.0           +9.6
top-slack-4     working  sign-off slack, route-32    +17.9      0.0           +9.6
top-route-33    50a6317  GDS, resize floor -5 ps     +19.0      0.0           +9.6
top-slack-5     50a6317  sign-off slack, route-33    +19.0      0.0           +9.6
lane-ports-1    3df4e35  lane alone, port probe
hold-fix-1      working  hold-fix report
hold-fix-2      cd838eb  hold-fix report, faults
north-pins-1    cd838eb  north pin order check
hold-fix-3      36df19c  hold-fix report, release
top-power-1     ac9e2c7  power with lane-signoff-9
ci-14-lane      36df19c  final, CI                   +5.0       0.0           +9.7                   0
ci-14-top       36df19c  final, CI                   +15.0      0.0           +10.0                  0
lane-bench-1    3df4e35  lane bench, mutants
lane-bench-2    working  lane bench, mutants
lane-bench-3    working  lane bench, mutants
lane-bench-4    working  lane bench, power
lane-bench-5    working  lane bench, gate level
lane-bench-6    working  lane bench, bad inputs
lane-bench-7    e20f579  lane bench, as committed
top-signoff-10  50a6317  GDS, whole run, recorded    +19.0      0.0           +9.6                   0      26,288  3,435
top-targets-10  50a6317  target checks, flat timing
lane-signoff-9  a9e375d  GDS, whole run, recorded    +7.1       0.0           +9.7                   0      37,915  5,381
handoff-1       working  hand-off, top, stopped
handoff-2       d6b8af1  hand-off, lane
handoff-3       d6b8af1  hand-off read-back, lane
handoff-4       d6b8af1  read-back, bad SDCs, lane
handoff-5       d6b8af1  top views, exceptions
handoff-6       d6b8af1  hand-off, bad inputs
handoff-7       d6b8af1  hand-off, top
handoff-8       d6b8af1  hand-off read-back, top
handoff-9       d6b8af1  read-back, bad SDCs, top
handoff-10      d6b8af1  top views, exception arcs
integration-1   working  notes' figures, stopped
integration-2   working  notes' figures, draft
make-signoff-6  b9a72be  both levels, cut off        +19.0      0.0           +9.6                   0
make-signoff-7  e5885cf  release 1.0, whole runs     +19.0      0.0           +9.6                   0      26,288  3,435
handoff-11      e5885cf  hand-off, release, both
handoff-12      e5885cf  read-back, release
integration-3   e5885cf  notes' figures, release
integration-4   working  notes' tables, compared
integration-5   working  notes' tables, bad inputs
ci-15-lane      e5885cf  final, CI                   +5.0       0.0           +9.7                   0
ci-15-top       e5885cf  final, CI                   +15.0      0.0           +10.0                  0
lane-release-1  e5885cf  lane, release bars          +7.1       0.0           +9.7                   0      37,915  5,381
drc-lane-1      e5885cf  lane DRC, seed 1                                                            0
drc-lane-2      e5885cf  lane DRC, seed 2                                                            0
drc-lane-3      e5885cf  lane DRC, seed 3                                                            0
drc-lane-4      e5885cf  lane DRC, seed 4                                                            0
drc-lane-5      e5885cf  lane DRC, seed 5                                                            0
drc-lane-6      e5885cf  lane DRC, seed 6                                                            0
drc-top-1       e5885cf  top DRC, seed 1                                                             0
drc-top-2       e5885cf  top DRC, seed 2                                                             0
drc-top-4       e5885cf  top DRC, seed 4                                                             0
handoff-13      working  read-back, merged, grade
handoff-14      working  hand-off by corner, lane
handoff-15      working  hand-off by corner, grade
handoff-16      working  hand-off by corner, top
handoff-17      working  read-back by corner, grade
handoff-18      working  read-back, bad SDCs, top
handoff-19      working  top views, exception arcs
==============  =======  ==========================  =========  ============  =========  ==========  =====  ======  ==========

The 1.3 GHz grade's runs are in the record 1.3 GHz grade: closure, which
lists every one of them. Flow runs give the router's extraction and whole
runs sign-off's, as above:

====================  ========  ==========================  =========  =========  =========
run                   commit    stage reached               WNS (ps)   TNS (ps)   hold (ps)
====================  ========  ==========================  =========  =========  =========
lane-1300-2           26ef25a   GDS, SLVT freed             +4.9       0.0        +10.0
lane-1300-4           51347d0   GDS, few-cell repair        +4.0       0.0        +9.1
lane-1300-5           f541209   GDS, swap to 10 ps          -1.3       -1.9       +9.8
lane-1300-6           02ad2f5   GDS, swap to 30 ps          +9.0       0.0        +10.1
lane-1300-signoff-4   02ad2f5   whole sign-off run          +14.9      0.0        +9.2
top-1300-1            e45740e   tree, SLVT freed            -101.3     -535.9     +10.0
top-1300-4            1041275   tree, few-cell repair       -6.3       -10.9      +10.1
top-1300-6            02ad2f5   GDS, swap to 20 ps          +14.0      0.0        +7.5
top-1300-signoff-1    02ad2f5   whole sign-off run          +1.4       0.0        +7.5
top-1300-9            4e7297a   GDS, row ends kept free     +26.0      0.0        +2.6
top-1300-14           4b3e92a   GDS, clock sinks buffered   +26.0      0.0        +2.6
top-1300-signoff-5    4b3e92a   whole sign-off run          +21.6      0.0        +9.7
====================  ========  ==========================  =========  =========  =========

ECO 1's runs are in the records ECO 1: scrub events, build and Release
1.2; make-signoff-9 is release 1.2's release run, whose figures here are
1.0's ECO'd top's. The stage's runs give the router's extraction, the others sign-off's:

====================  ========  ==========================  =========  =========  =========
run                   commit    stage reached               WNS (ps)   TNS (ps)   hold (ps)
====================  ========  ==========================  =========  =========  =========
eco1-bench-1          working   patched bench
eco1-bench-2          working   released bench
eco1-bench-3          working   patched bench, 1.0 RTL
eco1-mutants-1        working   mutants, patched bench
eco1-mutants-2        working   mutants, patched bench
top-eco1-1            working   ECO stage, 1.0              +15.0      0.0        +10.0
top-1300-eco1-1       working   ECO stage, grade            +26.0      0.0        +2.6
eco1-checks-1         working   frozen, before exceptions
eco1-checks-2         working   layout checks, 1.0          +19.0      0.0        +9.6
eco1-1300-checks-2    working   layout checks, grade        +21.6      0.0        +9.7
eco1-frozen-1         working   frozen and targets
eco1-ir-1             working   IR, 1.0
eco1-1300-ir-1        working   IR, grade
eco1-record-1         working   figures recorded, 1.0       +19.0      0.0        +9.6
eco1-1300-record-1    working   figures recorded, grade     +21.6      0.0        +9.7
make-signoff-9        c45c4bd   release 1.2, whole runs     +19.0      0.0        +9.6
====================  ========  ==========================  =========  =========  =========

make-signoff-10 tried every IR ``tool:`` row again with sign-off 1.6d. In
a fresh clone at ff212b1 (release 1.2's records, with the same sources as
c45c4bd) on a new machine it ran ``make signoff`` for 1.0, for ECO 1, for
the grade and for ECO 1 at the grade, one at a time. Every final DEF came
out as released or as the ECO stage builds it (0f2b4797, 81acc600,
1f988d60, 96d20a9b, 4a294972, 1eb1c918). Both lanes gave ``SIGNOFF PASS``
(28 passed) and all four tops ``SIGNOFF OPEN`` on ``ir`` alone with the
figures unchanged (4.1021% and 4.8901% at 1.0 and with ECO 1, 4.4721% and
5.3314% at the grade and with ECO 1), each lane copy drawn at its 13
strap nodes as before. Every target check passed, ``ir-spread`` among
them. holdfix-eco1-1 and holdfix-eco1-1300-1 rebuilt the hold-fix tables
of both grades' released and ECO'd tops in the same clone, unchanged, and
traced the buffers that ECO 1 moved between causes (record ECO 1: scrub
events, build).

====================  ========  ==========================  =========  =========  =========
run                   commit    stage reached               WNS (ps)   TNS (ps)   hold (ps)
====================  ========  ==========================  =========  =========  =========
make-signoff-10       ff212b1   1.0, whole runs             +19.0      0.0        +9.6
make-signoff-10       ff212b1   ECO 1, whole run            +19.0      0.0        +9.6
make-signoff-10       ff212b1   grade, whole runs           +21.6      0.0        +9.7
make-signoff-10       ff212b1   grade with ECO 1            +21.6      0.0        +9.7
holdfix-eco1-1        ff212b1   hold-fix tables, 1.0
holdfix-eco1-1300-1   ff212b1   hold-fix tables, grade
====================  ========  ==========================  =========  =========  =========

Cell counts of synthesis runs include the four SRAMs, and areas are those of
the standard cells. Placement runs leave out the tap cells (1,375 in a lane
183.06 um tall, 1,387 in one 184.14 um tall); from lane-place-6 on they
also leave out the fillers. lane-signoff-2 was then the lane's current layout, the
layout of lane-route-6 rebuilt with renamed SRAM clock nets and judged by a
whole sign-off run (record Lane: whole sign-off runs). lane-route-8 places
the lookup request registers between their pins and loads and lets the
repair after routing take SLVT cells, and lane-signoff-3 judged it (record
Lane: setup closed after routing); its DRC and LVS failed on a GDS merged
with a stale LEF list, which the commit after a7e78fe mended.
lane-signoff-4 is the same layout rebuilt from the checkout on an empty
build folder and judged by a whole run: 26 checks pass, DRC and LVS among
them, and only the mutants (22 of 30) and the record row stay open.

Each of these runs has a record of its own: Lane synthesis (the cell counts
for each count of rewrite pipelines), Lane floorplan (the lane's size, its
check, and the check failing on a mirrored SRAM) and Lane placement (the
first placement, its worst paths, the repair that closed them, and the
margins at the SRAM inputs). The runs at L = 4 are in Lane floorplan (the
outline at L = 4, and the SRAM stacks put on their pin tracks) and Lane clock
tree and route (the tree and the SRAM clock offsets, congestion, the repair
after routing, sign-off timing and the hold cells).

The top-* runs are the top's own. top-place-2 took the top's RTL from the
working tree before 502e21f, and its timing has ideal clocks. top-route-1
and top-route-2 used the lane's views from its placed layout, with the
clock input of its model set to 1.5 fF; the others used the views and GDS
of the routed lane at L = 4. Their timing comes from the flow's SPEF of the
final layout, one corner a session (top-route-1 from the flow's own final
report). Setup misses at the SRAM inputs in top-route-2, and only at the
first links of scan chains 0 to 15 in the others. Cells and areas of the
routed top leave out macros, taps and fillers. Their records are "pic_top: scan chains and the top's
floorplan check", "pic_top: clock trees on the lane's placed timing
model", "pic_top: first routes to GDS on the lane's placed model" and
"pic_top: routed to GDS with the routed L = 4 lane".

From top-strip-1 on, the top's WNS and hold are sign-off's on its slack
group (top-lag-1 and top-grid-1 give the flow's own extraction), and the
cells and areas of whole runs are sign-off's placed_cells and cell_area_um2, which
count taps but no fillers. top-outbuf-1 used the lane views of
lane-route-9, whose output buffers stand at their pins (record Lane: output
buffers at their pins); top-repair-1 and top-repair-2 resize cells after
routing (record pic_top: repair after routing); top-signoff-2, top-lag-1
and top-hold-1 are in "pic_top: second whole sign-off run", and top-grid-1,
top-grid-2, top-signoff-3 and top-ir-3 in "pic_top: denser M6 grid, third
whole run". top-grid-2 was then the top's current layout. make-signoff-1 rebuilt
both levels and ran both whole runs and the target checks through ``make
signoff`` (record Sign-off from make signoff); its figures are the top's,
and the lane's repeat lane-signoff-6.

lane-route-10 to lane-route-12 and top-route-7 to top-route-12 rebuilt both
levels after the one RTL change since the freeze, the write-back order of
553302e; the lane-route runs and top-route-7 and top-route-8 give the
flow's own report after routing, which loads both corners in one session,
and top-route-9 stopped at the GDS merge, so only its trees were measured.
top-route-10 to top-route-12 give sign-off's slack check (top-slack-1 to
top-slack-3). lane-signoff-7, top-signoff-4 and top-signoff-5 are whole
runs with ``--record``: top-signoff-4 failed on the scan enable tree's slew,
and top-signoff-5 judged the layout after its repair. The target checks on
those layouts are lane-targets-7 and top-targets-5. Bench and mutant runs
on the changed RTL (top-rtl-1 to top-rtl-3, lane-rtl-1 and lane-rtl-3) are
in the same record, "Lane: write-back order, after the freeze". lane-route-12
is the lane's current layout.

top-cts-1 to top-route-20 take the lanes' clock pins off the top's register
tree and give them a trunk of their own (record pic_top: a clock trunk for
the lanes). Their WNS and hold are the flow's own report after routing, one
corner a session, and those of top-signoff-6 and top-signoff-7 sign-off's
slack check. top-cts-1 and top-cts-2 stopped after the tree. top-route-17
ran with 7 threads, and top-route-17, top-route-20 and top-route-21 in build
folders of their own. top-route-19 is the top's current layout, and top-targets-6 and
top-targets-7 are the target checks on the layouts of the two whole runs.
make-signoff-2 and make-signoff-3 repeated both levels' whole runs and every
target check on the current layouts through ``make signoff`` (record
Sign-off from make signoff); their figures are the top's. make-signoff-4 and
make-signoff-5 rebuilt both levels in fresh clones at d8f218c and 1bd003e
and repeated lane-signoff-8 and top-signoff-9; make-signoff-4 stopped at
the top's view check, since no step wrote the top's views.

top-ir-4 ran sign-off's IR check alone (``--only ir``) with sign-off 1.6d
on the layout of top-signoff-3, to try its 'tool:' row again: it read the
same 3.3859% on VDD and 4.0364% on VSS, with each lane's current still drawn
at its pin straps' centres. top-ir-5 tried the row again in the same way on
the layout of top-signoff-7, with sign-off 1.6d, and read 3.3786% on VDD and
4.0277% on VSS, with the current drawn as before. top-ir-6 tried it again
on the layout of top-signoff-9, still with sign-off 1.6d, and read the same
3.3786% and 4.0277% in 601 s. Its current file puts 59.67 of lane 0's
61.66 mA on VDD in 104 of the 1,482 M5 to M6 cut edges over the lane, at 13
strap positions and within 7 um of the lane's mid-height.

lane-probe-1 ran the bench with a monitor of the lanes' write buffers bound
in, to probe three of the lane's surviving mutants (record Lane: write-back
order, after the freeze).

views-1 and views-2 ran the check of the levels' timing views on the views
of lane-signoff-7 and top-signoff-7, and on two bad inputs (record Timing
views by corner).

top-ir-1 and top-ir-2 solved the supply grid of the top's whole sign-off
run on 31f48ae, with each lane's current drawn at the M4 to M5 cuts of the
lane's own whole run (top-ir-1) and, as the check's bad input, at one point
on each of its pin straps (top-ir-2). Their record is "pic_top: IR drop
with the lanes' current on their own pins".

top-route-22 to top-route-31 route the top's SRAM clock tree without its
non-default rule and take delay buffers from SRAMs short of their lead after
detailed routing (record pic_top: the SRAMs' lead after routing). Their WNS
and hold are the flow's own report after routing, and blank cells were not
read. All were built with four threads in build folders of their own.
top-signoff-8 and top-signoff-9 are whole runs of top-route-27 and
top-route-31, and top-targets-8 (clock checks alone) and top-targets-9 the
target checks on their extraction. top-route-31 is the top's current
layout. Both levels were rebuilt from the committed files at 8e57a60 on a
new machine before top-signoff-9, and lane-signoff-8 repeated the lane's
whole run on that build with the figures of lane-signoff-7.

The ci runs are the lane and the top of the full runs of continuous
integration, whose record, Continuous integration, also gives the time and
result of each of their parts and the equivalence of both levels' netlists
with their RTL. Their cells and areas leave out the macros and fill as well
as the taps, and their overflow is the global router's final total in
gcell edges.

top-timing-1 and top-flat-1 read the lane responses into the sequencer,
the SRAM clocks and flat setup on top-signoff-9's layout and extraction.
top-route-32 and top-route-33 make the buffer at an SRAM's clock pin
stronger where its lead is short after routing, and top-slack-4 and
top-slack-5 are sign-off's parasitics and slack checks on them (record
pic_top: lane responses, SRAM leads and flat margins); their WNS and hold
are sign-off's. top-route-33, built at 50a6317 with four threads in a build
folder of its own and again with eight in the committed one, gave the same
DEF (md5 81acc600). lane-ports-1 probed the lane alone at its ports (record
Lane: inputs at its own ports). hold-fix-1, hold-fix-2 and north-pins-1 are
in the record Hold-fix report and north pin order. lane-bench-1 to
lane-bench-7 are the lane's own testbench, its mutants, power and bad
inputs (record Lane: its own testbench), and lane-signoff-9 is the lane's
whole run with that bench, which gave SIGNOFF PASS. top-signoff-10 is the
whole run of the top built from 50a6317, and top-targets-10 the target
checks on its extraction (record pic_top: lane responses, SRAM leads and
flat margins). handoff-1 to handoff-10 gather the hand-off folders, read
their standalone constraints back and measure the exceptions that the
top's views leave out (record Hand-off folders and their checks).

make-signoff-6 and make-signoff-7 are the release runs of Release 1.0
(record Release 1.0). make-signoff-6, at b9a72be, rebuilt both levels in a
fresh clone and ran both whole runs and the target checks, and was cut off
with its machine before the hand-off steps; its figures are those of its
``make signoff`` log. make-signoff-7, at e5885cf, repeated it on a new
machine and gathered both hand-off folders (handoff-11) and read them back
(handoff-12). Its figures are the top's; the lane's repeat lane-signoff-9,
and its integration figures are integration-3. lane-release-1 repeated the
lane's whole run in the same clone with sign-off's release bars, and the
drc-lane and drc-top runs are further draws of each level's DRC windows
on the release layouts (record Release 1.0, section DRC draws).
integration-1 to integration-5 write and compare the tables of the
integration notes (record Integration notes' figures).

make-signoff-8 is the release run of release 1.1 (record Release 1.1): 1.0
and the grade rebuilt in a fresh clone at 457c9f3, the grade's sign-off
runs and hand-off at 5db2b6f in the same clone. check10 rebuilt 1.0 at
26ef25a to its released DEFs, and ci-16, ci-18 (the first with ECO 1) and ci-19 are
in the CI record. handoff-13 to
handoff-19 moved the hand-off constraints to one file for each mode and
corner and read back every released folder within 1 ps (record Hand-off
folders and their checks, section Constraints for each corner).
