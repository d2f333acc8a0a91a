Run 002: first placement, flops free to resize
===============================================

The netlist of an earlier RTL snapshot (79,710 standard cells) went through
the floorplan, timing-driven global placement and the resize stage with the
stock set of cells kept from repair, so the resizer could size and swap flops.

Tool lines
----------

Global placement ended after 17 minutes 30 seconds with::

    worst slack max -263.04
    tns max -235724.75

The setup repair in the resize stage then stayed at its first iteration for
ten minutes before the run was stopped::

    [INFO RSZ-0094] Found 1235 endpoints with setup violations.
       0* |  0 |  0 |  0 |  0 |  0 |  +0.0% | -263.038 | -81668.2 | -235724.8 | 1235 | launch3_data[108]

Cause
-----

A sampling profile of the stalled session showed nearly all the time in
``Sta::delaysInvalidFromFanin`` and ``visitConnectedPins``, reached from the
parasitics update after each repair move. Every flop that the resizer sizes
or swaps invalidates its clock net, and ``clk`` reaches 9,127 flops and 36
clock gates directly before the clock tree is built. Each move then re-timed
every sink of the ideal clock. The same run of ``repair_design`` alone took
214 s on a placed copy of this netlist.

Fix
---

Flops are kept at the synthesized RVT DFFHQNx1 by the flow's dont-use list
(DFFHQNx2, DFFHQNx3 and every LVT and SLVT flop). This also holds the plan's
rule that flops are RVT, and keeps a one-to-one swap to SDFHx1 for scan.
Drive at a flop output now comes from buffers.

The table below compares the two settings on the same non-timing-driven
placement of this netlist.

=========================  ===============  ===============
Step                       Flops resizable  Flops fixed
=========================  ===============  ===============
``repair_design``          214 s            31 s
``repair_timing -setup``   stopped          423 s
WNS after repair (ps)      not reached      -193.3
TNS after repair (ps)      not reached      -214,527
=========================  ===============  ===============

Worst paths with fixed flops
----------------------------

All of the 1,024 ``launchN_data`` outputs failed by up to 193 ps. Their worst
path started at ``u_clk_reset.stage2`` and crossed about 400 ps of buffer
tree before the AND-OR gates of the credit FIFO's output mux, because the
synchronized reset that also drives every synchronous reset in the clock
domain gated the 256-bit data fields combinationally. That RTL has since been
changed (run 003).

Not checked
-----------

Hold was not judged, since clocks are ideal before the tree. The resized
database of this run was not legalized.
