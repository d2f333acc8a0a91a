Run 035: release build from a clean clone, one detailed route
================================================================

``SIGNOFF_JOBS=7 make -j2 signoff`` in a fresh clone of commit ``f2a415b``,
with an empty build folder, on a new machine: revision A from the RTL to
GDS, then revision A's whole sign-off side by side with revision B's round
and its whole sign-off. It is the first build at a flow that routes once:
the ECO stage is a threshold-flavour round on the first routed database
(``eco_swap.tcl``, applied by ``final_swaps.tcl``), and the global-route
stage was changed to leave margin for what the detailed route moved in run
034's trial. Excerpts are in ``runs/035_excerpts``.

What changed in the flow since run 034
--------------------------------------

Run 034's trial of threshold swaps on run 033's first routed database left
three classes that swaps alone cannot mend, each of which the global-route
stage had read with margin (run 034, "Trial on revision A's first routed
database"):

=====================================  ==================================  =====================================================
Class on the first route (run 034)     Cause read from the paths            Change in the global-route stage
=====================================  ==================================  =====================================================
hold -1.7 ps, ``scan_in[1]`` to a      a port's path shares no clock path   the hold repair sees every input's minimum delay
FIFO flop's scan input (+15 ps at      with its launch; the route moved     12 ps earlier than the constraints give (proc
the global route)                      the capture clock 30.4 ps after      ``port_hold_pessimism``), and the rounds stop only
                                       the mean                             when hold with that margin is met too
slew 321.5 ps (``place21908``), 44     BUFx2 repair buffers on wires of     ``repair_design -slew_margin 30`` (224 ps bound, was
drivers over 304 ps                    about 150 um grew on the route       20%, 256 ps)
clock-pin slew 73.5 ps at SS on a      leaf driver sized on estimates       clock drivers sized in this stage
BUFx8 leaf of 30 registers                                                  (``clock_eco.tcl``), bound 58 ps at SS
=====================================  ==================================  =====================================================

The clock-driver sizing runs inside ``global_route -start_incremental`` and
``-end_incremental`` with a legalization, followed by a placement estimate
and then the global-route estimate. Without the placement estimate the
next repair stopped with EST-0104 (inconsistent parasitics state): the
estimator keeps the nets that the sizing changed on its list of invalid
parasitics, and only the placement estimate empties it. Two attempts of
this run's stage in a kept build folder stopped that way on the previous
machine, and a probe on the platform's ``gcd`` stopped the same way
without the placement estimate and repaired with it.

Stages
------

============================  ==========  ================================
Stage                         Time        Note
============================  ==========  ================================
synthesis, floorplan, macros  3 min
placement                     16 min      scan swap, global placement,
                                          stitch, resize, legalization
trees                         10 min
shift-mode repair             2 min
global route with repairs     1 h 12 min  two rounds
detailed route                1 h 37 min
ECO round (swaps)             5 min
final stage and GDS           7 min
RTL to GDS                    3 h 34 min
============================  ==========  ================================

Global-route stage
------------------

Global route without overflow on M2 to M7 (1,523,794 um, 95,887 nets, 666 s
to the first route); the stage's own estimates (excerpt ``grt_rounds.txt``):

=====================================  ==========  ==========  =========  ===========
Global-route stage                     Setup, SS   Hold        Slew miss  Port hold
=====================================  ==========  ==========  =========  ===========
before repair                          -45.6 ps    -28.2 ps    447        --
after the clock drivers (8 sized)      -45.7 ps    -28.5 ps    447        --
round 1, before hold repair            +20.2 ps    --          0          -40.5 ps
round 1, after legalization and route  -27.1 ps    +5.3 ps     11         +5.3 ps
round 2, before hold repair            +20.3 ps    --          0          -3.3 ps
round 2, after legalization and route  +20.3 ps    +15.0 ps    0          +6.1 ps
=====================================  ==========  ==========  =========  ===========

The clock drivers' sizing took the ``clk`` registers from 355.6 to 428.7 ps
(mean 384.0, worst driver slew 74.5 ps) to 348.9 to 422.6 ps (mean 381.1,
worst 56.6 ps) on global-route estimates at SS. Round 1 inserted 1,810
buffers in 782 nets and resized 45 cells for slew, then 7 buffers and 57
resizes (52 of them flavour swaps) for setup, then 1,059 hold buffers;
legalization moved cells by up to 19.2 um and round 1 ended 47 ps short
of its setup aim with 11 slew misses. Round 2 inserted 84 buffers and
resized 94 cells for slew, found no setup miss, and added 24 hold buffers;
it met every aim and ended the loop. Round 1 took 3,711 s from the stage's
start and round 2 489 s.

Detailed route, ECO round and final stage
-----------------------------------------

The detailed route ended clean after five passes (31,415, 4,820, 3,509,
145 and 0 violations) in 1 h 27 min 57 s of routing at 14 threads, peak
44.0 GB (excerpt ``detailed_route.txt``); the new machine had no swap, and
a 16 GB swap file was added during the first pass. The ECO round read
setup -3.7 ps and hold +4.6 ps on the first route's extraction and
swapped 6 cells to a faster flavour (setup +12.1 ps, 6
``launch2_data`` paths). The final stage swapped 16 slow-edge drivers;
4 drivers stayed over its 304 ps bound, all BUFx2 already in SL
(``place21985``, ``place21909``, ``place20693``, ``place20479``).

Sign-off
--------

Both revisions: SIGNOFF FAIL (``athabasca`` 25 passed, ``athabasca-880``
26 passed; failed slack and electrical on both; 6,822 s and 6,349 s to
the last check at ``-j 7`` side by side). runs/signoff.csv was written by
this run. Revision B's round met setup (+8.1 ps) and hold on its own
extraction and was judged by the whole run only. The own checks passed on
both databases except the sign-off verdict (5 of 6 each; SLVT share 0.51%
and 0.57%).

======================  ===========================  ===========================
Item                    Revision A                   Revision B
======================  ===========================  ===========================
setup, SS               +12.2 ps                     +8.3 ps
removal, shift mode     -10.9 ps TT, -14.5 ps FF     the same
                        (``rst_n`` to
                        ``u_clk_reset.stage1``)
slew, SS                0.3252 ns ``place21984/A``,  the same
                        0.3206 ns ``place21908/A``
                        (limit 0.32)
power at the workload   156.86 mW                    159.94 mW
======================  ===========================  ===========================

Causes, read from the reports
-----------------------------

Removal: the functional constraints hold no removal check from
``rst_n`` and ``presetn`` (false path for hold), so only the shift-mode
repair after the tree judged it (-15.6 ps at SS, repaired to at least
+12.0 ps on placement estimates). The global-route stage and the ECO round
never look at it again, and the routed capture clock of the synchronizer
(``clkbuf_leaf_86``, 73.8 ps on the leaf at FF) lies 64.7 ps after the
reference register's. Run 034's build mended it in the second routed ECO
round, which this flow no longer has. Next: the global-route rounds lift
the false path for hold from the two reset ports during their hold repair,
with the ports' hold margin, and judge it in their stop criterion. Not
tried in this run.

Slew: two ``tex_out`` bits run from their registers at the south edge
through a BUFx2 over about 150 um (36 and 38 fF of wire) to a BUFx3. On
the same routed database the placement estimate reads 225.3 and 247.6 ps
at the far pin, the extraction 325.2 and 320.6 ps, 44% and 29% more; a
30% slew margin therefore does not cover such wires. Next: a wire-length
bound in the global-route stage's electrical repair, so that these long
two-pin nets get a repeater whatever the estimate. Not tried in this run.
