Run 029: revision A built again with the new tree, shift repair and repair rounds
===============================================================================

The working build folder (build/athabasca, kept under /var/cache) was built
again from the floorplan at 8 threads, detailed routing at 14, with the
changes of this round:

- the die widened to exactly 1.25:1 (282.488 x 225.990 um) around the same
  core, which starts the build again from the floorplan;
- scan output buffers beside their pins;
- the clock tree of run 027 (LVT, gate copies) with the copies then sized
  against the free tree;
- a shift-mode hold and removal repair in a session of its own;
- repair rounds in the global-route stage, and more of M2 and M3 held back
  from global routing.

Excerpts are in ``runs/029_excerpts``.

Placement and tree
------------------

Placement took 28 minutes (global placement 21). check_floorplan passes:
core 275.89 x 220.59 um at 47.00%, die 282.49 x 225.99 um.

The first tree stage read setup -84.1 ps at SS after repair, on three
scan outputs: the buffer that the scan-stitch stage put beside a chain's
last flop drove the whole wire to the north edge (up to 450 um, 1430 ps of
slew), and the resizer does not buffer a port's net. With the buffers
beside their pins, the tree stage ends at setup +0.9 ps. The gate copies
then reached their registers 320.3 to 440.3 ps after the port against a
free-tree mean of 391.8 ps (excerpt ``clock_4_1_cts_before_gate_sizing``).

Sizing the copies along an ICG ladder (RVT x1, LVT x1 to x5) in rounds,
one step a round and back to the better size where a step overshoots, took
the worst copy from 74.4 to 22.0 ps off the free-tree mean in four rounds:

=========================  ==============  ===============
Tree stage, SS, ps         Run 019         Run 029
=========================  ==============  ===============
clk registers              472.3..588.0    366.3..429.4
clk registers, mean        543.7           392.3
input-port registers       488.4..574.2    372.3..429.4
output-port registers      472.3..588.0    366.3..420.8
SRAM clock pins            535.6..565.5    376.1..415.6
pclk registers             157.3..164.2    119.3..122.6
hold buffers of the stage  2,709           4,844
setup / hold after repair  +1.4 / +8.9     +2.9 / +9.7
=========================  ==============  ===============

The port registers lie within 38 ps of their mean at SS on placement
estimates (aimed at: 45 ps at each corner; TT and FF were not read at this
stage). The mean insertion delay, 392 ps, is above the 300 ps aimed at.

The tree stage places 2,135 more hold buffers than run 019's. Counted by
the pin they drive, the increase is on scan inputs (1,797 against 778) in
the payload slots and credit FIFOs: consecutive flops of a chain now sit
under different gate copies, whose arrivals differ by up to the copies'
remaining spread.

Shift mode
----------

Before repair the shift mode read -15.6 ps of removal at SS from rst_n to
the two stages of u_clk_reset (test_mode bypasses the synchronizer). A
first attempt with a 25 ps margin found 4,186 endpoints (the scan paths
that the tree stage had held to 15 ps) and stopped at the buffer limit
(RSZ-0060); with a 10 ps margin the stage found 5 endpoints, placed 3
buffers, and ended at +12.0 ps.

Global route
------------

The first global route had no overflow: usage 41.1% on M2, 44.7% on M3,
29.5% on M4, 28.9% on M5, 39.2% on M6 and 8.6% on M7, of the capacity
left after the adjustments, 1,510,123 um of wire, in 7 min 12 s after
18 minutes of the stage. The stage then crashed (signal 11) in OpenSTA's
fanout count, which its figures had called; fanout is now left to
repair_design and the stage was started again. The second start gave the
same route (excerpt ``global_route_congestion``).

Repair rounds
-------------

On the global route's estimates, before repair, the stage read setup
-97.4 ps, hold -92.5 ps, 531 slew misses and 1 capacitance miss. Three
rounds of repair, legalization and incremental route followed (excerpts
``global_route_rounds`` and ``global_route_repairs``):

=====  ============================  ==================  ==================
Round  Repairs                       Estimates after it  Minutes (cumulated)
=====  ============================  ==================  ==================
1      1,102 slew buffers, 8 setup   setup -119.6,       54
       buffers and 88 resizes, 189   hold +0.5, 85 slew
       hold buffers                  misses, 1 cap miss
2      70 slew buffers, 15 resizes,  setup +0.6, hold    60
       7 hold buffers                +4.2, 18 slew
3      3 slew buffers, 5 resizes,    setup +1.0, hold    66
       10 hold buffers               +9.5, 16 slew
=====  ============================  ==================  ==================

The rounds did what the single repair of run 019 could not: the setup
lost in the first incremental route (-119.6 ps) was won back in the next
round, and hold is met on the stage's own estimates. They did not reach
their aim of +20 ps of setup and no slew miss. Each repair ends at +20.2 ps
on the estimates it works on, and each incremental route then takes about
19 ps of it away. Sixteen pins stay over the 320 ps slew limit (worst 392
ps, excerpt ``global_route_electrical``) that repair_design, with a 20%
margin on the same estimates, does not count as misses; why the two counts
differ was not found. The worst setup path (+1.0 ps) is an input,
``task1_data[27]``, through two HB4xp67 hold buffers (347 ps) to a
write-combining register clocked 50 ps before the mean.

Detailed route
--------------

The detailed route ran at 14 threads from 10:25 and ended clean in
1 h 23 min 44 s, against run 019's 3 h 04 min, with a peak of 43.9 GB
(run 019: 46.9 GB). Excerpts ``route_first_pass`` and
``route_second_pass_places``.

=====================  =================  =================
Pass                   Run 019            Run 029
=====================  =================  =================
pin access             5 min              5 min
1 (first)              35,539 in 41 min   31,137 in 28 min
2                      6,305 in 42 min    4,744 in 33 min
3                      4,603 in 23 min    3,349 in 14 min
4                      236 in 13 min      120 in 7 min
5                      17 in 7 min        3 in 1 min
guide and stubborn     8, 8, 0 in 57 min  0 in the first
tiles passes
=====================  =================  =================

The first pass's violations are still 58% on M2 (11,991 end-of-line
keep-outs), so the reserve on M2 and M3 changed the count less than the
time. What saved most of the time is the tail: run 019 spent 57 minutes,
nearly single-threaded, on eight stubborn violations, and this route had
three left after its fifth pass, which the first pass over the guide tiles
cleared. After the second pass 31% of the 4,744 violations lay in the 40 um
east of x = 200 um (the credit FIFOs, their read multiplexers and the launch
port buffers), and about 10% in the north strip over the central macro pair
(x 100 to 160 um, y 180 to 220 um). The per-pass report is written from the
second pass on; the first pass's places were not read.

Final stage
-----------

The ECO stage passed the routed database on. The final stage placed 868,402
fillers (design area 31,963 um2, 53%) and read, on its own extraction for
each corner and the flow's constraints, setup -12.3 ps at SS (TNS -25.0 ps)
and hold -1.2 ps (excerpt ``final_stage``). The worst setup path is the one
the global-route stage ended on: ``task1_data[27]`` through two HB4xp67 hold
buffers to a write-combining register, now clocked 53 ps before the
reference register. The GDS was streamed (12:05). No sign-off run was made
on this database in this session.

On the final stage's extraction (excerpt ``clock_6_final``) the clk
registers arrive 329.3 to 490.0 ps after the port at SS (mean 363.5), the
free tree 329.3 to 398.0 ps, but the gated registers reach 490.0 ps: some
gated groups came out far later once routed than on the tree stage's
estimates (366.3 to 429.4 ps). Which copies, and whether they are among the
36 original gate outputs that stayed signal nets while the 540 copies'
outputs are clock nets, was not read. The port registers' spread (input
ports 329.3 to 490.0 ps) would fail the clock check.
