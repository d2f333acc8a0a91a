Run 012: release build from a clean clone with make signoff
===========================================================

A clean clone of the repository, with its own empty build folder, ran
``make signoff`` from synthesis on. Fixes found on the way (runs 010 and 011)
were committed, pulled into the clone and the make restarted: the stages
whose inputs had not changed were kept by their input sums, and only the
changed stages were built again. Synthesis to the clock tree come from commit
``ac00a80``, global routing and the later stages from ``004afeb``; the
scripts that those stages run are the same in both.

Stages
------

The table gives setup and hold at the end of each stage, slow corner for
setup and both corners for hold, on the parasitics that the stage estimates.

=====================  ========  ========  =========  ==========================
Stage                  Setup     Hold      Std cells  Note
=====================  ========  ========  =========  ==========================
Detailed placement     -7.5 ps   n/a       about 83k  ideal clocks, 51% of core
Clock tree             -0.8 ps   +10.5 ps  94,963     6,060 hold buffers
Global route           -13.9 ps  -11.9 ps  97,070     no overflow, 1,865 hold
                                                      buffers, 233 for slew
=====================  ========  ========  =========  ==========================

Global route
------------

With the layer reserve of run 010, routing converged after nine extra rounds
with no overflow::

    M2   37.6%   0     M5   24.1%   0
    M3   41.9%   0     M6   36.7%   0
    M4   26.1%   0     M7    5.0%   0
    [INFO GRT-0303] Global routing runtime = 00:07:13

On its own parasitics, with the budgets measured after them (run 011),
setup read -145.8 ps before repair and +0.4 ps after it; hold repair then
found 1,490 endpoints and inserted 1,865 buffers, in 32 minutes, since the
router re-routes the nets around each buffer it inserts. After the
incremental route and legalization the stage ended at -13.9 ps of setup on
the single-cycle allocation loop (``u_store.take`` to ``u_alloc.next_chunk``)
and -11.9 ps of hold on task data inputs into the write-combining path.

The standard-cell count after global routing, 97,070, is near the
specification's ceiling of 100,000. Hold buffers are about 8,000 of it.

Detailed routing
----------------

Detailed routing (14 threads) completed pin access in 8 min 56 s and
stopped in its first iteration::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_spill.u_wcb_even.u_macro/wd_in[5]
    Failed to find a path between pin u_spill.u_wcb_even.u_macro/rd_out[1] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_spill.u_wcb_even.read_data\[1\] in worker of routeBox ( 55860 0 ) ( 59850 3990 ).
    Error: detail_route.tcl, 24 DRT-0255

All 20 errors were on pins of ``u_wcb_even``, ``u_stage_even`` and the two
task records, and the 5,000 DRT-0419 warnings printed before the message
limit named only those macros. Run 013 gives the cause and the fix. No
routed database, GDS or whole ``signoff`` run came from this build.

Sign-off checks that ran
------------------------

``signoff run --only lock,design,bench,coverage,mutants,goals,size`` on the
release clone (``lock`` is judged by CI, since the clone has no copy of the
locked files beside it)::

    PASS  size         2 of 2 items passed, 25 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  bench        16 of 16 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_cycles_per_task=5 bench_launch_latency_cycles=6 bench_launch_latency_queued_cycles=10 synth_cells=77691

The mutants check passed in the same run. The picture
``runs/global_routed.png`` shows this build after global routing.
