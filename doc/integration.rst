=====================================
Athabasca-TMD integration notes
=====================================

1 Block
=======

``athabasca`` is one flat ASAP7 block, one per graphics cluster. It is
delivered as two revisions of one netlist: revision A closed at 850 MHz and
revision B at 880 MHz. Both have the same pins, outline, macro placement,
power grid and clock tree, so the chip floorplan does not change between
them.

2 Clocks and resets
===================

The block has two clocks and two resets. They are listed in the following
table.

======== ========= ========================================================
Port     Frequency Use
======== ========= ========================================================
clk      850 MHz   core clock, 880 MHz for revision B
pclk     100 MHz   APB clock, asynchronous to ``clk``
rst_n    n/a       core reset, active low, asserted asynchronously
presetn  n/a       APB reset, active low, asserted asynchronously
======== ========= ========================================================

Both resets are synchronized inside the block, so they may be driven from
any source. ``rst_n`` must also reset the interconnect port that serves the
block's AXI masters. A core reset abandons outstanding AXI transactions, and
an interconnect port that kept them would later deliver responses that the
block no longer expects.

The pass-through bus ``tex_in`` to ``tex_out`` has no reset and no enable.
It keeps its two-cycle latency through either reset.

3 Timing budgets at the boundary
================================

Port delays are budgets as shares of the port's clock period, counted from
the mean clock arrival at the port registers. The chip must meet the other
share outside the block.

============== ======== ============ =============
Port group     Clock    Inside block Outside block
============== ======== ============ =============
task ports     clk      55%          45% (input)
launch ports   clk      50%          50% (output)
l2 AXI         clk      60%          40%
tex bus        clk      60%          40%
apb            pclk     50%          50%
============== ======== ============ =============

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 4 fF load. Every ready and valid output comes from a register, so no
combinational path runs from an input port to an output port.

4 Scan
======

In mode ``shift`` both clocks run at 100 MHz on their own ports,
``scan_en`` and ``test_mode`` are 1, the reset synchronizers are bypassed
and every clock gate is open. The block has 24 chains: 23 on ``clk`` and one
on ``pclk``. ``scan_in[23]`` and ``scan_out[23]`` carry the ``pclk`` chain.
The scan flops have only an inverted output, so a chain may invert the data
that it carries. The test program must take the inversion of each chain
from the chain file that the flow writes.

5 Power
=======

The block's supplies ``VDD`` and ``VSS`` are reached on M9 straps, which are
its supply pins. Static drop inside the block is held to 2.8% of the supply
for revision A, which leaves margin for the faster revision B on the same
grid.
