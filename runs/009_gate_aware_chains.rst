Run 009: chains by clock gate and the repaired tree step
========================================================

The stages from scan stitching to the clock tree were run again with the
three fixes of run 008. Placement and everything before it were kept.

Tool lines
----------

::

    Chain 0 on clk: 815 flops                    (scan stitching)
    worst slack max 0.03                         (repair after stitching)
    worst slack max 3.40                         (detailed placement)
    Design area 30908 um^2 51% utilization.
    [INFO CTS-0099]  Sinks 36                    (every clock gate on its tree)
    worst slack max -41.92                       (after the tree, before repair)
    worst slack min -116.78
    [INFO RSZ-0046] Found 6792 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6425 hold buffers.
    worst slack max 1.92                         (after repair)
    worst slack min 9.61

Before and after
----------------

==================================  ==========  ==========
Figure after the tree                Run 008     Run 009
==================================  ==========  ==========
Clock gates on the tree              35 of 36    36 of 36
Hold endpoints before repair         14,816      6,792
Hold buffers inserted                14,209      6,425
Worst hold after repair              -69.0 ps    +9.6 ps
Worst setup after repair             +3.7 ps     +1.9 ps
==================================  ==========  ==========

Clock trees
-----------

``make clock-report`` gave the late arrival of the rising edge at SS on
placement parasitics, with the 5% late derate:

=================================  ======  ======  ======  ======  ======
Sink group                          Sinks   Min     Mean    Max     Skew
=================================  ======  ======  ======  ======  ======
clk, SRAM clock pins                   24   595.2   614.8   634.1    39.0
clk, registers on the free tree     9,129   553.3   574.3   606.2    52.8
clk, registers behind clock gates   9,636   467.1   566.1   630.6   163.4
clk, input-port registers           6,493   533.2   587.1   630.6    97.4
clk, output-port registers          6,964   467.1   551.3   614.4   147.3
pclk, all registers                   116   152.3   157.3   160.8     8.5
=================================  ======  ======  ======  ======  ======

The SRAMs are clocked about 40 ps after the mean register, which costs
their read paths and helps their write paths. The gated subtrees are the
weak part of the tree: their registers spread over 163 ps, and the
remaining hold buffers mostly serve paths between them.
