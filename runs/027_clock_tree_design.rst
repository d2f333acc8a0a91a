Run 027: clock tree in LVT with the clock gates copied among their registers
===========================================================================

Run 024's clk registers were clocked 425 to 588 ps after the clock port at
SS, 43% of the period, and the payload slots' gated branches reached leaves
45 to 90 um from their parent. At the tree stage of run 019 the figures were
472.3 to 588.0 ps (mean 543.7, skew 115.7 ps). Three versions of
``cts.tcl`` were tried on run 019's placed database (``3_place.odb``) in
scratch folders at 4 threads. Excerpts are in ``runs/027_excerpts``.

Cause
-----

Each register path crossed 11 cells: the port, two delay buffers that the
builder's latency balancing added ahead of the register tree, the root, six
H-tree levels and the leaf, each 35 to 45 ps at SS in RVT. A gate's 256 or
277 registers share their rows with those of the other slots or entries of
the same port, so each gate's own subtree of two or three levels spanned the
whole port (up to 50 x 80 um). The builder balances the gates' tree against
the registers' coarsely, and the rounds that then moved late gates up a
level were the rest of the balancing.

Trials
------

A. LVT buffers (BUFx4, BUFx8, BUFx12, BUFx16f root) and each gate copied
   among its registers: its sinks are halved along the longer side of their
   box until a group holds at most 20, and every group gets an ICGx2 LVT
   copy at its centre with the gate's enable and scan enable (36 gates, 540
   copies). The builder still gave every copy a subtree of two buffers, and
   balanced the longer gated branches with 32 delay buffers ahead of the
   register tree. After the stage's repair: clk registers 350.8 to 472.5 ps
   (mean 418.9, skew 121.7 ps), 4,903 hold buffers.

B. As A, with ICGx3 copies that drive their group with no tree below them
   (``set_cts_config -skip_nets`` on every gate output), leaf clusters of up
   to 30 registers, and the old rounds that move late gates up a level. No
   delay buffer was needed. The rounds moved 12, 28, 94 and then 256
   copies, each move loading the upper net and making more copies late;
   before repair the stage read setup -482.1 ps and hold -695.0 ps. Stopped.

C. As B without the rounds (the committed version). The tree alone, on
   placement estimates: clk registers 328.5 to 424.9 ps (mean 375.6, skew
   96.4 ps), gated registers 366.4 ps on average against 385.3 ps for the
   free tree, SRAM clock pins 370.2 to 400.2 ps.

=========================  ===============  ===============  ==============
Tree stage, SS, ps         Run 019          Trial A          Trial C
=========================  ===============  ===============  ==============
clk registers, min..max    472.3..588.0     350.8..472.5     328.5..424.9
clk registers, mean        543.7            418.9            375.6
spread                     115.7            121.7            96.4
input-port registers       488.4..574.2     351.4..472.5     329.3..424.9
output-port registers      472.3..588.0     350.8..469.8     328.5..412.4
=========================  ===============  ===============  ==============

Run 019 and trial A are read after the stage's repair, trial C before it.

What is left
------------

The insertion delay is about 170 ps shorter but still above the 300 ps
aimed at: the register tree keeps six H-tree levels, which the builder
derives from the number of clusters. The spread of 96 ps is that of the
free tree's own leaves (63 ps) and of the copies' loads; the port registers
lie within 54 ps of their mean at SS on placement estimates, against the
specification's 58.8 ps and the 45 ps aimed at. Clock-pin slew at TT was
not read at this stage.
