Run 008: scan insertion and the first clock tree
================================================

The first pass through the new stages: scan flops swapped in before global
placement, chains stitched in location order after it, and the clock trees
built with the SRAM clock pins taken off the tree builder and hung on the
register tree afterwards. The run stopped after the tree, because three
faults showed there.

Scan
----

``scan_swap.tcl`` replaced 18,863 DFFHQNx1 with SDFHx1 and kept the 14
synchronizer stages and the four DFFASRHQNx1 of the reset synchronizers
plain. ``scan_stitch.tcl`` built 23 chains of 815 or 816 flops on clk and
one of 106 on pclk::

    Swapped 18863 flops for SDFHx1, kept 14 synchronizer stages plain
    Chain 0 on clk: 815 flops
    Chain 23 on pclk: 106 flops

Faults
------

1. The flow constraints first left both ``scan_en`` and ``test_mode`` free.
   With ``test_mode`` free, the reset bypass joins ``presetn`` to the APB read
   data, a path that exists only in shift mode. Placement reported a WNS of
   -4,005 ps on 297 such endpoints, against +3.4 ps on the clk group. The
   flow constraints now leave only ``scan_en`` free.
2. The tree builder put the 36 clock gates on a tree of their own and left
   one of them (``u_expand.g_port[2].u_fifo.g_entry[1].u_gate``) with an open
   clock pin, so its 277 flops had no clock. The tree step now reconnects
   such a gate to the nearest other gate's net and stops if any clock pin is
   still open.
3. The chains followed one serpentine over the core, so most shift paths
   joined flops behind different clock gates. Their subtrees differ by up to
   175 ps, and hold repair found 14,816 violating endpoints, inserted 14,209
   buffers and still left -68 ps at a FIFO entry's SI pin::

       [INFO RSZ-0046] Found 14816 endpoints with hold violations.
       [INFO RSZ-0032] Inserted 14209 hold buffers.
       worst slack min -69.04

   The stitch step now keeps the flops of each clock gate in one run of the
   chain (run 009).

Two SRAMs were also hung on leaves of the clock gates' tree rather than the
register tree. A leaf is now taken only if it drives flops.
