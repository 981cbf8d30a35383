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
of the standard cells, before the scan swap.

=============  =====  ======  =======  ====  =========  =====  ==============  ===================
run            L      all     logic    ties  registers  gates  area (um2)      slack by estimate
=============  =====  ======  =======  ====  =========  =====  ==============  ===================
lane-synth-L1  1      13,245  13,236   1     2,540      0      1,856           -45 ps
lane-synth-L2  2      18,884  18,875   1     3,498      0      2,675           -63 ps
lane-synth-L3  3      23,419  23,246   1     4,456      0      3,484           -332 ps
lane-synth-L4  4      30,750  30,596   1     5,414      0      4,319           -242 ps
=============  =====  ======  =======  ====  =========  =====  ==============  ===================

Buffers are 4 at L = 1 and 2, 168 at L = 3 and 149 at L = 4. The RTL
instantiates no clock gate in the lane.

Finding
=======

L = 4 is nearest 30,000 cells (750 over), and L = 2, the package's value, is
11,116 under. The package is left at 2.

L = 3 and 4 come with a timing risk that L = 2 does not have. Their latest
path by the estimate runs from a pipeline's read index register
(``g_pipeline[0].u_rewrite.read_index_q[1]``) through the bank claim logic to
an SRAM address pin (``g_bank[0].u_bank.u_sram.u_ram/addr_in[7]`` at L = 4),
and misses the clock by 332 ps (L = 3) and 242 ps (L = 4). The synthesis
log lines behind these figures are kept with the tool notes, under
``tools/logs``.

At L = 1 and 2 the latest path is a lookup response register to its output
port, which the output budget of 610 ps leaves short before port buffers are
sized. Placement closed that path at L = 2 (record Lane placement).

Run time
========

Each synthesis took 3.4 s (L = 1) to 12.3 s (L = 4) on 8 threads, with a
peak of 264 MB to 386 MB.
