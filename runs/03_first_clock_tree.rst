=====================================
Run 03 First Clock Tree
=====================================

1 Purpose
=========

The first clock-tree stage builds the ``core_clk`` trunk that the plan draws
and lets CTS build the trees below its first-level buffers, followed by a
global-route trial. It shows how far the tree is from the clock limits
before the tree is designed in detail.

2 Run
=====

The stage ran on the placed database of run 02 (``make check-trunk
check-clocks THREADS=5``, flow scripts of commit a37c4d8). Four tree
variants were tried in scratch folders, and the kept one places buffers
every 100 um. All clock figures rest on placement estimates and typical-only
SRAM views, so they are estimates.

The trunk is a ``clkbuf_16`` beside the ``clk`` pin driving about 1.1 mm of
met5 and met4 at twice the default width (0.60 and 3.20 um) to five branch
drivers at the L's centroid (1391, 931). ``check-trunk`` listed 16 nets and 48
segments, all on met4 or met5 at double width, and passed.

The clock figures are given below against their limits.

=====================================  =======  =======  =======  =======
Figure                                 Limit    ss       tt       ff
=====================================  =======  =======  =======  =======
core_clk insertion, ns                 3.5      5.23     3.04     2.11
skew, core_clk and axi_clk, ns         0.6      2.39     1.44     1.03
worst clock slew, ns                   0.45     0.76     0.52     0.42
clock pins over 0.45 ns                0        109      14       0
core_clk port registers from mean, ns  0.25     1.20     0.68     0.46
=====================================  =======  =======  =======  =======

Setup and hold after the tree and after global route are given below.

=================  ===========  ==========  ========
Stage              Setup, ss    Hold, ff    Overflow
=================  ===========  ==========  ========
after the tree     -0.223 ns    -0.056 ns   -
global route       -1.666 ns    -0.066 ns   0
=================  ===========  ==========  ========

3 Diagnosis
===========

The trunk alone takes about 2.0 ns at ss, and the tree builder adds a root
buffer under each first-level buffer and balances regions whose centres
drift toward the hub, which brings the insertion delay to 5.23 ns. The slew
misses sit at the SRAM clock pins and far leaves. The worst setup path after
global route is a derotator CORDIC stage (``x_5`` to ``y_6``, 12.2 ns of
logic), which the clock does not cause, followed by the one-period bound of
``rst_n`` into the sequencer's equalizer registers.

4 Next Run
==========

The next run roots each region's tree at its first-level buffer, fixes the
regions instead of letting them drift, shortens the trunk segments to about
800 um, drives the SRAM clock pins from dedicated buffers, feeds the shift
inputs of the two clock multiplexers from the trunk root, and repairs setup
and hold with global-route parasitics. The derotator stage is a case for the
RTL. Detailed routing, extraction and sign-off timing were not run.
