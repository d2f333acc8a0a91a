# Athabasca-TMD

Athabasca-TMD is the task-to-mesh amplification dispatcher of one graphics
cluster of a mesh-shading GPU. Four shader cores hand task-shader payloads to
it on four 256-bit task ports; the block reserves payload space and a task
record, stores the payload in 16 SRAMs, spills it to L2 over AXI above a
programmed watermark, and streams payload and mesh-group descriptors to the
cores over four 256-bit launch ports. The 576-bit texture return bus of the
neighbouring cluster crosses it with two register stages. It is one flat
ASAP7 block, `athabasca`, with 22 SRAM macros, planned for sign-off at
850 MHz (revision A) and 880 MHz by timing ECO (revision B).

![Revision A's signed-off database (run 033's layout; the final stage's flavour swaps change no wire)](runs/routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 is **open**. The first `make signoff` from a clean clone (run
035, commit `f2a415b`, `SIGNOFF_JOBS=7 make -j2 signoff`, a flow that
routes once: RTL to GDS in 3 h 34 min) gave SIGNOFF FAIL for both
revisions: removal in shift mode from `rst_n` to the clk reset
synchronizer missed by 10.9 ps at TT and 14.5 ps at FF, and two long
`tex_out` wires driven by BUFx2 in SL read 0.3252 and 0.3206 ns of slew at
SS against 0.32. Everything else passed (setup +12.2 ps for A, +8.3 ps for
B); runs/signoff.csv holds that run's figures. The global-route stage now
times the reset ports' removal checks in its hold repair and bounds every
wire to 100 um before the first route (commit `dc8530e`). Run 036 built
both revisions with it (RTL to GDS in 3 h 06 min, not counting a first
global-route attempt that was stopped, so not a clean-clone release) and
sign-off's timing groups pass on both: slack (setup +11.3 ps for A,
+10.3 ps for B, shift-mode removal from `rst_n` +47.1 ps at FF),
electrical (worst slew 0.3034 ns at SS) and clocks; revision A's logic and
layout groups pass as well. The whole sign-off of run 036's databases was
not run (drc, lvs and the function group were not run on them), so the release waits for one `make signoff` from
a clean clone at this flow (about 5 h). The signed-off databases below
come from a kept build folder and are not rebuilt by the current flow.

Revision A is **signed off** at 850 MHz on the kept build folder's
database: the whole `signoff` run gives SIGNOFF PASS for `athabasca` (28
passed, run 034, `make signoff-a` at commit `c054641`, 7,230 s at `-j 6`),
and all six of the project's own checks pass on it (outline and floorplan,
SLVT share 0.23%, clock report, scan shift of 24 chains with 0 failures,
four-state). That database was built by run 032 (commit `f4b9023`, from
the RTL in an empty build folder to the first routed database), run 033's
ECO round and its detailed route (commits `869a4f3` and `0042082`), and the
final stage's flavour swaps (commits `c62b3b5` and `67cc66d`). Its RTL is
frozen at commit `c85a819` (specification, section 7.1). No release build
from a clean clone has been judged at this flow, so the release is open.

Revision B is **signed off** at 880 MHz on the same build folder: one
round of threshold swaps on revision A's final database (54 cells swapped
to a faster flavour of the same cell, 0.057% of its instances, no cell
added, moved or sized and no wire changed; made by make with the scripts of
commit `da04148`) gives SIGNOFF PASS for `athabasca-880` (29 passed, run
034, `scripts/signoff.sh b`, 7,150 s to its last check at `-j 6`), with the
frozen table, equivalence to revision A's synthesized netlist and the
share goal passing, and all six own checks pass on it (SLVT share 0.29%,
scan shift of 24 chains with 0 failures). An
earlier first round that added and sized cells and then routed every net
again read -15.4 ps after its route where its estimates had read +10.1 ps,
and is not used (run 034). The hand-off views of both revisions were built
from their final databases and pass `make check-views` and
`make check-views-880` (run 034).

The ECO round that signed off revision A added 106 cells and cost a second
full detailed route (1 h 22 min). OpenROAD's router routes every net again
in a new session on a routed database (run 030) and also when started a
second time in the session of its own route (run 034, a probe on a small
block), so any round that adds, moves or sizes a cell costs a full route.
A round of threshold swaps alone routes nothing; on revision A's first
routed database it mended setup (-2.0 to +12.4 ps, 4 swaps) but not the
hold miss of one scan input from `scan_in[1]` (-1.7 ps, both cells already
in the slowest flavour) nor one pin 1.5 ps over the slew limit (run 034).
A build that skips the second route therefore needs the global-route
stage to leave no such miss; that has not been tried.

The table gives the targets against the measured results, with the run or
command behind each figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, revision A | `signoff`, SIGNOFF PASS | SIGNOFF PASS for `athabasca`, 28 passed; own checks 6 of 6 | run 034, `make signoff-a` at `c054641` |
| Sign-off, revision B | `signoff`, SIGNOFF PASS | SIGNOFF PASS for `athabasca-880`, 29 passed; own checks 6 of 6 | run 034, `scripts/signoff.sh b` at `da04148` |
| Core clock, revision A | 1176 ps at SS, 0.63 V, 100 C | met in both modes at SS, TT and FF: functional setup +14.8 ps at SS, output setup +9.3 ps (`launch2_data[135]`) | run 034, `make signoff-a` |
| Core clock, revision B | 1136 ps | met in both modes at SS, TT and FF: functional setup +12.6 ps at SS, output setup +6.0 ps (`scan_out[18]`) | run 034, `scripts/signoff.sh b` |
| Hold | no negative slack at any corner | revision A: +15.4 ps at SS, +11.4 ps at TT, +3.6 ps at FF; revision B: the same; both modes; recovery and removal met | run 034 |
| Revision B's share of instances | at most 4% resized, added or moved, over all rounds | 0.057% (54 threshold swaps in one round, none added, moved or removed) | run 034, goal `eco_touched_pct` |
| Cycles per task, 128-byte payloads, eight groups | at most 5.0 | 5.000 | run 034, both runs |
| Launch latency, resident task | at most 8 cycles | 6 | run 034, both runs |
| Standard cells | planned 77,713 (first estimate about 50,000), ceiling 100,000 | 77,691 in the synthesized netlist that sign-off reads (77,713 at the RTL freeze, run 004); 93,939 in each final database besides fillers, 9,471 tap cells and the macros, 6,122 of them hold buffers | runs 033, 034 |
| Macros | 22 | 22 | run 034, both runs |
| Outline | 1.25:1 at 47% starting utilization | core 275.886 x 220.590 um at 47.00%; die 282.488 x 225.990 um (1.25:1, 63,839 um2) | run 034, `check_floorplan.py` and both runs |
| Scan | 23 chains on clk, 1 on pclk | 18,863 scan flops, chains of 815/816 and 106, every scan port buffered; every chain flushes on both revisions' final netlists (24 chains, 0 failures) | run 034, `scan_shift.sh` |
| Global routing | no overflow | 0 on M2 to M7 (1,523,794 um) | run 032 |
| Detailed routing | no violation | 0 after five passes: first route 1 h 25 min 40 s at 14 threads, peak 43.8 GB (run 032); the ECO's route 1 h 22 min 07 s, peak 43.9 GB (run 033); sign-off's router check passes on both revisions | runs 032 to 034 |
| Static IR drop | at most 3% per rail, each SRAM taken as 3 mW when active | revision A: VDD 1.93% (13.5 mV), VSS 1.39% (9.7 mV) at 156.61 mW; revision B: VDD 1.97% (13.8 mV), VSS 1.42% (9.9 mV) at 159.68 mW, the workload run at 1136 ps | run 034, both runs |
| SLVT share of cells | at most 35% | revision A 0.23% (217 of 93,939); revision B 0.29% (271) | run 034, `slvt_share.py` |
| Four-state after reset | no unknown control output | pass | run 034, `four_state.sh` |
| Clock limits | clock-pin slew at most 60 ps at TT; port registers within 58.8 ps (revision B 56.8 ps) of the mean | clock-pin slew at most 50.6 ps at TT; port registers within 36.6 ps of the mean at SS, 33.2 ps at TT, 33.0 ps at FF; `clk` mean insertion 332.6 ps at SS, 248.9 ps at TT, 203.0 ps at FF (both revisions: the tree is frozen) | run 034, both runs |
| Slew and capacitance | Liberty's limits (0.32 ns) | worst 0.3121 ns at SS on both revisions (`place21968/A`), TT, FF and capacitance met | run 034, both runs |
| DRC, LVS | `signoff` | DRC clean (81,481 markers in the rules that stock blocks break too, not judged), LVS and routing clean, both revisions | run 034, both runs |
| Hand-off views | built by make, never committed | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both modes for each revision; `make check-views` and `check-views-880` pass | run 034 |
| Release 1.0 | one `make signoff` from a clean clone | SIGNOFF FAIL on both revisions: shift-mode removal -14.5 ps at FF, slew 0.3252 ns on two pins (see Open) | run 035 at `f2a415b` |
| Release fixes, partial sign-off | sign-off's groups, run with `--only` | parasitics, slack, electrical and clocks pass on both revisions: setup +11.3 ps (A) and +10.3 ps (B) at SS, hold +7.4 ps at FF, shift-mode removal from `rst_n` +47.1 ps at FF, worst slew 0.3034 ns at SS; revision A's logic and layout groups pass too (power 158.10 mW, IR drop 2.12%, router clean); 97,180 cells, SLVT 0.59% (A) and 0.65% (B); scan shift of A 0 failures; no whole sign-off run | run 036 at `dc8530e` |

## Open

- Release 1.0: run 035's two misses (shift-mode removal from `rst_n`,
  -14.5 ps at FF; slew 0.3252 ns on two long `tex_out` wires) pass
  sign-off's timing groups after the global-route stage's fixes (run 036:
  +47.1 ps, 0.3034 ns), but no whole sign-off run and no clean-clone
  `make signoff` has been made at this flow. The build to GDS takes about
  3 h 06 min and both revisions' sign-off side by side about 1 h 53 min.
- The global-route stage's repair rounds run on global-route parasitics,
  where every buffer that the resizer inserts sets off an incremental
  global route of the whole design: a wire-length bound there did not get
  through a tenth of the nets in 30 minutes (run 036), and round 1's slew
  repair takes most of the stage's hour.
- CI passed in 27 min 56 s at nice 19 beside the 14-thread detailed route
  of run 035, over its 20-minute budget; CI's own run on commit `20123b8`
  passed in 11 min 45 s.
- OpenROAD's detailed router has no incremental mode (runs 030 and 034),
  and the incremental global route stopped on larger setup repairs on a
  routed database (GRT-0703, run 033).
- The ECO stage swaps threshold flavours only. The earlier ECO stage that
  added and moved cells did not see the new wires of the hold buffers that
  it moved, since the timer kept their extraction (runs 032 and 033), and
  each such round cost a full detailed route.
- The final stage's flavour swaps cannot lift a driver already in SL: on
  revision A's signed-off database the worst slew is 0.3121 ns at SS
  against 0.32 (`place21968/A`, run 034), and the pins over 95% of the
  limit on the flow's extraction are all driven by such cells.
- The tree's mean insertion delay, 332.6 ps at SS routed (run 033), is
  above the 300 ps aimed at, and the tree stage places 5,274 hold buffers
  (run 019: 2,709), most of the increase on scan inputs under different
  gate copies.
- Tree-stage gate sizing leaves copies up to 32.4 ps from the free-tree
  mean, since copies held at their slew floor are not sized down (run 032).
- `launch2_data`: the launch outputs leave the FIFO through a 5-to-1
  read multiplexer, not a register; they set revision A's output setup
  margin (+9.3 ps, run 034). An output register would add a cycle of
  latency (6 to 7, within 8).
- Detailed routing peaked at 44.4 GB at 14 threads (run 034); the memory
  follows the routed wires, not the threads (run 028), so the route needs
  a swap file beside the 48 GB, and two routes cannot run side by side.
- OpenSTA's fanout count crashed the global-route stage (run 029), so the
  stage's rounds do not judge fanout; repair_design still repairs it.
- The fast-corner Liberty of the kit's SIMPLE RVT cells has arcs that the
  slow one lacks (STA-1111 on XOR2, XNOR2 and HAxp5), so the flow's two-corner
  sessions warn on them; sign-off reads the corners itself.
- The resizer's threshold move took a hold buffer (HB4xp67, R) to BUFx4 in
  SL, another cell, as its faster twin (run 034): the round keeps hold
  buffers out of it, and stops on any change that is not a flavour swap.
- The three-group build (`BANK_GROUPS` = 3) is not covered by the bench, which
  assumes 256 chunks (design review, I4).

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7
platform, Yosys with the slang front end, Verilator 5, Icarus Verilog,
KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off and is not part of this repository.

## Use

    make ci            # the integration checks, as CI runs them (.ci/run)
    make signoff       # both revisions from the RTL: signoff-a, then signoff-b
    make signoff-a     # revision A to GDS, then its whole signoff run and own checks
    make signoff-b     # after signoff-a: revision B's rounds (scripts/rev_b.sh), then its whole run and own checks
    make gds           # the flow alone, to build/athabasca/6_final.gds
    make scan-shift    # shift through every scan chain of the gate-level netlist
    make clock-report  # insertion delay and skew by sink group after the tree
    bash scripts/run_bench.sh              # the testbench's twelve runs
    python3 -m pytest -q model             # the reference model's tests

Detailed routing runs at 14 threads and peaked at 44.0 GB (run 035): on a
48 GB machine, give it a swap file first (the repository does not set one
up). In run 035, a clean clone on a new machine, the flow took 3 minutes
for synthesis and the floorplan, 16 for placement, 10 for the trees, 2 for
the shift-mode repair, 1 h 12 min for global routing with its two repair
rounds, 1 h 37 min for the detailed-route stage (1 h 28 min of routing), 5 for the ECO stage's threshold
swaps and 7 for the final stage and the GDS: 3 h 34 min from the RTL to
GDS. The ECO stage swaps threshold flavours on the routed database and
routes nothing again. Both revisions' sign-off, run side by side with
`SIGNOFF_JOBS=7 make -j2 signoff`, took about 1 h 53 min more.
`SIGNOFF_JOBS` sets the cores of `scripts/signoff.sh`, so that both
revisions can be judged side by side.

    make build/athabasca/5_3_eco_swaps.txt   # the ECO round's list of threshold swaps on the first route
    make views         # hand-off views of revision A (flow/views.mk)
    make views-880     # hand-off views of revision B
    make check-views   # outline, corners, pins and clock-to-output order of the views (check-views-880 for B)
    make rev-b         # revision B's threshold rounds (flow/rev_b.mk, REVB_ROUNDS) and its GDS
    bash scripts/rev_b.sh   # revision B round by round, judged and compared, stopping on a regression

`build/` is a scratch folder and is never committed. A stage is built again
when the content of its scripts and constraints changes, not their dates.
`make signoff` renews runs/signoff.csv (`signoff run --record`), which a
release build commits; `SIGNOFF_ARGS=` runs it without recording.

## CI

`make ci` runs on every landing (`.ci/run`, then `scripts/ci.sh`) and took
17 min 39 s from a fresh build folder on a 15-core machine that other jobs
shared. It builds in build/ci/athabasca, so a local run leaves the release
build in build/athabasca as it is. It places with `PLACE_TIMING_DRIVEN=0`,
which turns off the timing-driven mode of global placement and the setup
repair of the resize stage. CI judges no slack, and the timing-driven mode
alone had taken 19 minutes of global placement. The following table gives
the steps and their times in that run.

| Step | Checks | Time |
|---|---|---|
| `model` | the reference model's tests | 2 s |
| `flow` | `make place`: synthesis to the legally placed database, 3_place.odb (global placement 3 min 30 s, resize 2 min) | 12 min 48 s |
| `flow-checks` | `make ci-flow`: the constraints of both modes match, the macros and supplies are legal, the floorplan and pin targets hold, and every scan chain runs from its input to its output | 1 min 22 s |
| `signoff-function` | `signoff run --only lock,design,coverage,mutants -j 6`, beside the flow | 12 min 25 s |
| `signoff-goals` | `--only bench,placement,goals -j 6` on CI's placed database: cycles per task, launch latency and die area | 2 min 20 s |
| `signoff-early` | `--early -j 8` on the same database: constraints and taps in both modes | 4 min 41 s |

The goals and early runs start when the flow ends, beside the flow's own
checks. A goal is judged only in a run that measures its figure, so the
bench and the placement check run with the goals, and
`-D database=build/ci/athabasca/3_place.odb` points the placement check at
CI's database instead of the final one. Each run writes to its own folder
under build/signoff, since a run empties its folder first.
