==============
Lane synthesis
==============

The lane was synthesized at each count of rewrite pipelines that the
architects accept, to find the one that brings it nearest the specification's
30,000 cells. Each run (``make sweep-pipelines``) copies the RTL and edits only
``REWRITE_PIPELINES`` in the copy of the package, so the lane is built as
written, with no override at its instance. Synthesis ran at SS, with LVT and
RVT cells, registers kept as written in their own polarity, and the lane's
functional constraints.

Counts
======

Logic cells are all cells but buffers, ties and the four SRAMs. Area is that
of the standard cells, before the scan swap. Gates are clock gates.

The committed lane (d555aaf):

==============  =====  ======  =======  =======  ====  =========  =====  ==========  =================
run             L      all     logic    buffers  ties  registers  gates  area (um2)  slack, estimate
==============  =====  ======  =======  =======  ====  =========  =====  ==========  =================
lane-synth2-L1  1      14,065  14,056   4        1     2,661      0      1,971       -46 ps
lane-synth2-L2  2      19,537  19,528   4        1     3,619      0      2,738       -63 ps
lane-synth2-L3  3      25,668  25,659   4        1     4,577      0      3,499       -69 ps
lane-synth2-L4  4      29,878  29,869   4        1     5,535      0      4,200       -64 ps
==============  =====  ======  =======  =======  ====  =========  =====  ==========  =================

At L = 2 the lane as first committed (243c2ed) had 20,157 cells (20,148
logic cells, 2,732 um2); storing the write buffer's codeword ahead of the
grant removed 620 of them.

The working copy before the commit:

=============  =====  ======  =======  =======  ====  =========  =====  ==========  =================
run            L      all     logic    buffers  ties  registers  gates  area (um2)  slack, estimate
=============  =====  ======  =======  =======  ====  =========  =====  ==========  =================
lane-synth-L1  1      13,245  13,236   4        1     2,540      0      1,856       -45 ps
lane-synth-L2  2      18,884  18,875   4        1     3,498      0      2,675       -63 ps
lane-synth-L3  3      23,419  23,246   168      1     4,456      0      3,484       -332 ps
lane-synth-L4  4      30,750  30,596   149      1     5,414      0      4,319       -242 ps
=============  =====  ======  =======  =======  ====  =========  =====  ==========  =================

The RTL instantiates no clock gate in the lane.

Finding
=======

L = 4 is nearest 30,000 cells (29,878, 122 under), and L = 2, the package's
value, is 10,463 under. The package is left at 2, and the lane is laid out at
L = 2. Record Lane floorplan gives the lane's size at L = 4 too.

In the committed lane every count has the same latest path by the estimate, a
lookup response register to its output port, whose budget of 610 ps leaves
about 200 ps before port buffers are sized. Placement closes it at L = 2
(record Lane placement). In the working copy, L = 3 and 4 missed the clock by
332 ps and 242 ps on a path from a pipeline's read index register
(``g_pipeline[0].u_rewrite.read_index_q[1]``) through the bank claim logic to
an SRAM address pin, which the committed lane no longer has. The synthesis
log lines behind these figures are kept with the tool notes, under
``tools/logs``.

Run time
========

Each synthesis of the committed lane took 2.4 s (L = 1) to 7.0 s (L = 4) on 8
threads, with a peak of 271 MB to 351 MB.
