Run 037: release build from a clean clone
=========================================

``SIGNOFF_JOBS=7 make -j2 signoff`` in a fresh clone of commit ``d48f5c1``
beside the repository's working copy, with an empty build folder (a link
to a folder under /var/cache, as for every build): revision A from the
RTL to GDS, then revision A's whole sign-off side by side with revision
B's round and its whole sign-off, and the project's own checks on both
databases. Nothing was kept from an earlier build and no stage was
started again by hand. The flow is run 036's (commit ``dc8530e``; the
commits after it change the run records and documents only). Excerpts are
in ``runs/037_excerpts``.

Stages
------

Times are read from the stage logs' modification times (excerpt
``route_eco_final.txt``); make started at 23:45:46 UTC.

============================  ==========  ==========================================
Stage                         Time        Note
============================  ==========  ==========================================
synthesis, floorplan, macros  3 min
placement                     16 min      scan swap, global placement, stitch,
                                          resize, legalization
trees                         10 min
shift-mode repair             3 min
global route with repairs     1 h 13 min  two rounds
detailed route                1 h 32 min  1 h 23 min 32 s of routing, 5 passes
extraction, ECO round         6 min       15 threshold swaps
final stage and GDS           7 min       5 slow-edge drivers swapped
RTL to GDS                    3 h 30 min
============================  ==========  ==========================================

The stages ran 15 to 20% slower than in run 036 on the same inputs (the
first global route 1,021 s against 681 s; the detailed route's first pass
26 min 25 s against 22 min 14 s with 5 h 38 min of processor time against
4 h 43 min), so the machine's cores were slower in this session; the
figures that the stages report are the same.

Global-route stage
------------------

Every figure of the stage equals run 036's (excerpt ``grt_rounds.txt``):
the wire-length bound inserted 2,728 buffers in 2,307 nets, the first route
left no overflow on M2 to M7 (1,534,559 um, 98,615 nets), and the rounds
read the following on the stage's own estimates.

=====================================  ==========  ==========  =========  ===========
Global-route stage                     Setup, SS   Hold        Slew miss  Port hold
=====================================  ==========  ==========  =========  ===========
before repair                          -29.5 ps    -15.4 ps    366        --
after the clock drivers (5 sized)      -29.5 ps    -15.6 ps    366        --
round 1, before hold repair            +20.3 ps    --          0          -27.6 ps
round 1, after legalization and route  -63.1 ps    +9.7 ps     9          +8.6 ps
round 2, before hold repair            +20.3 ps    --          0          +8.6 ps
round 2, after legalization and route  +20.3 ps    +15.0 ps    0          +15.0 ps
=====================================  ==========  ==========  =========  ===========

The stage ran 4,258 s (run 036: 3,593 s).

Detailed route, ECO round and final stage
-----------------------------------------

The detailed route ended clean after five passes (32,753, 5,448, 3,924, 156
and 0 violations, as in run 036) in 1 h 23 min 32 s of routing at 14
threads, peak 44.8 GB, with a 16 GB swap file on the machine (excerpt
``route_eco_final.txt``). The ECO round read setup -11.1 ps and hold
+7.4 ps on the route's extraction and swapped 15 cells to a faster flavour
(setup +11.3 ps). The final stage swapped 5 slow-edge drivers and left no
pin over its 304 ps bound. The final database ``6_final.odb`` is
byte-for-byte the one of run 036 (the same sha256, 0575d85a...), so the
sign-off groups that run 036 ran with ``--only`` judged this database's
content too; only the GDS differs (its header carries the time of
writing).

Revision B's round 1 (excerpt ``rev_b_round.txt``) read setup -25.1 ps at
1136 ps on revision A's final extraction, swapped 50 cells to a faster
flavour (setup +10.2 ps, hold +7.4 ps), and its final stage found no pin
over 304 ps. Its extraction read setup +10.24 ps and hold +7.41 ps, so the
round was kept and judged by the whole run.

Revision B's rounds (one round; round 0 is revision A's final database
timed at 1136 ps by the round's own session on the flow's extraction,
round 1's timing figures are sign-off's; touched counts cells resized,
added or moved over all rounds, here 50 threshold swaps and nothing added
or moved):

=====  =========  =========  ========  ========  ================  =================  =====  =====  ============
Round  Setup, SS  Setup TNS  Hold, SS  Hold, FF  Slew, cap misses  Touched (share)    SLVT   Route  Verdict
=====  =========  =========  ========  ========  ================  =================  =====  =====  ============
0      -25.1 ps   -185.3 ps  --        +7.4 ps   0, 0              --                 0.59%  --     --
1      +10.3 ps   0          +12.7 ps  +7.4 ps   0, 0              50 swaps (0.051%)  0.65%  none   SIGNOFF PASS
=====  =========  =========  ========  ========  ================  =================  =====  =====  ============

Sign-off
--------

Both whole runs ended in SIGNOFF PASS (excerpt ``signoff_release.txt``):
``athabasca`` with 28 checks passed and frozen, antenna, rebuilt, levels,
faults and record not applicable (1 h 53 min at ``-j 7``, 03:15:47 to
05:08:35), and ``athabasca-880`` with 29 passed and antenna, rebuilt,
levels, faults and record not applicable (1 h 48 min, 03:28:04 to
05:16:28). runs/signoff.csv was written by these runs (``--record``). The
project's own checks passed on both databases, 6 of 6 each (sign-off
verdict, outline and floorplan with the chains, SLVT share, clock report,
scan shift, four-state). ``make signoff`` took 5 h 40 min in all.

=====================================  ===========================  ===========================
Item                                   Revision A, 1176 ps          Revision B, 1136 ps
=====================================  ===========================  ===========================
setup, SS                              +11.3 ps (``launch2_data``   +10.3 ps (``launch2_data``
                                       ``[152]``), +14.9 ps inside  ``[179]``, ``launch1_ready``)
hold, FF (both modes)                  +7.4 ps                      +7.4 ps
removal, shift mode, FF                ``presetn`` +44.7 ps         the same
worst slew, SS                         0.3034 ns (limit 0.32)       the same
clock-pin slew, TT                     58.6 ps (limit 60)           the same
port registers from the mean, SS       39.4 ps (limit 58.8)         the same (limit 56.8)
power at the workload                  158.10 mW                    161.22 mW
IR drop, VDD and VSS                   2.12%, 1.39%                 2.19%, 1.42%
DRC, LVS, router                       clean; 82,631 markers in     the same
                                       16 rules not judged
bench: cycles per task, latency        5.000, 6 cycles              5.000, 6 cycles
cells besides fillers, taps, macros    97,180 (SLVT 0.59%)          97,180 (SLVT 0.65%)
share of instances touched             --                           0.051% (limit 4%)
scan shift, 24 chains                  0 failures                   0 failures
four-state, 30 control outputs         0 unknown                    0 unknown
=====================================  ===========================  ===========================

The timing figures equal those that run 036's ``--only`` groups read on the
same database.

Views
-----

In the release clone, after its GDS and while the sign-off ran, ``make
views`` and ``make check-views`` and then ``make views-880`` and ``make
check-views-880`` built and checked both revisions' views: 0 findings each
(excerpt ``views.txt``). The SS model's session, which reads the
constraints without driving cells, printed a least hold slack of -4.05 ps;
a report of that session's paths shows it is the input ``task0_data[92]``
into its payload slots with an ideal input edge, where sign-off with the
constraints' ``BUFx4_ASAP7_75t_R`` driver reads +12.7 ps. This is written
into the integration notes' known limitations.

Not done
--------

- The swap file was set up by hand on the machine, not by the repository.
- The clock tree's aims of the closure plan (mean insertion about 300 ps,
  clock-pin slew 50 ps at TT) are not met: 334.7 ps and 58.6 ps, within
  sign-off's limits.
