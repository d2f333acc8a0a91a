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

![Final database of run 033 (before the final stage's flavour swaps, which change no wire)](runs/routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
in [doc/integration.rst](doc/integration.rst).

## Status

Revision A is **not signed off**: no whole sign-off run has passed on its
current database, though every check has passed on it or on the database
before its last step (below). Its RTL is
frozen at commit `c85a819` (specification, section 7.1). The flow runs at
full size from the RTL through scan insertion, the clock trees, global and
detailed routing, an ECO round on the routed database, fill, a slew step
on the routed wires and the GDS, and `make signoff` follows it with the
whole `signoff` run and the project's own checks.

Run 032 rebuilt revision A from the RTL in an empty build folder (commit
`f4b9023`) in 3 h 06 min to the routed database. Run 033 rebuilt its ECO
round with the nets that the round changes timed from their new wires
(commits `869a4f3` and `0042082`; the first round of run 032 had kept a
changed net's extraction and left a hold miss of -11.1 ps into one SRAM),
then routed it again, clean, in 1 h 22 min. The whole sign-off run on that
final database (`make signoff` at `54f1e19`, in the same build folder,
6,518 s at `-j 12`) gave SIGNOFF FAIL with every check passed but one:

- slack: all 45 timing items pass in both modes at SS, TT and FF
  (functional setup +14.8 ps, output setup +9.3 ps, hold +3.6 ps at FF);
- clocks: all 16 items pass (port registers within 36.6 ps of the mean at
  SS, limit 58.8; clock-pin slew 50.6 ps at TT, limit 60);
- electrical: 4 pins over the 0.32 ns slew limit at SS (worst 0.336 ns),
  long wires of BUFx2 repair buffers and one scan link that the ECO's
  route laid anew;
- slack and clocks failed only on their pending rows, which covered
  nothing any more and are removed;
- DRC, LVS, routing, grid, IR drop (1.93% on VDD, 1.39% on VSS), power
  (156.61 mW), equivalence, gate-level simulation, crossings, coverage,
  mutants, constraints and goals pass; the own checks (outline, SLVT share
  0.23%, clock report, scan shift of 24 chains, four-state) pass.

The final stage now swaps the drivers of pins over 95% of the slew limit
to a faster threshold flavour of the same cell, on the routed wires, and
applies the swaps to the written database in a session of its own
(commits `c62b3b5` and `67cc66d`): on run 033's database 11 swaps brought
the worst slew to 0.312 ns at SS. Sign-off's groups that the swaps can
touch were run on that database (`signoff run --only
slack,electrical,equiv,drc,lvs,routing`): slack passes all 45 items (setup
+14.8 ps, hold +3.6 ps at FF), electrical all 13 of its own items (worst
slew 0.312 ns at SS) and failed only on its pending row, which is removed,
so signoff/pending is empty; equivalence, DRC, LVS and routing pass. The
run's verdict was SIGNOFF FAIL (5 passed; failed: electrical, on that row
alone). A whole run on this database, and a
release build from a clean clone, are still to come.

Revision B's first ECO round at 1136 ps was tried on revision A's final
database: the round's setup repair stopped in incremental global-route
mode (GRT-0703) and ran through with a full global route after the edits
(commit `e80096b`), from -25.2 ps (TNS -185.3 ps, 61 endpoints) to
+10.1 ps on its estimates with 38 cells added, 78 resized, 4 moved and 2
removed (a trial on the database before the swaps). Built again by make on
the database with the swaps (`make rev-b`'s first round, at `67cc66d`), the
round's repair added 34 cells, resized 75, moved 1 and removed 2, the same
-25.2 to +10.1 ps, and its full global route ended without overflow; its
detailed route was stopped after two minutes, before the session's end, and
no round has been judged by sign-off.

The table gives the targets against the measured results, with the run or
command behind each figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, revision A | 1176 ps at SS, 0.63 V, 100 C | met in both modes at SS, TT and FF: functional setup +14.8 ps at SS, output setup +9.3 ps (`launch2_data[135]`) | run 033, `make signoff` |
| Hold | no negative slack at any corner | +15.4 ps at SS, +11.4 ps at TT, +3.6 ps at FF, both modes; recovery and removal met | run 033, `make signoff` |
| Core clock, revision B | 1136 ps | first ECO round on revision A's final database: -25.2 ps (TNS -185.3 ps) to +10.1 ps on its estimates, 34 cells added, 75 resized, 1 moved, 2 removed (112 of about 93,900 instances, 0.12%); not routed to the end or judged | run 033 |
| Cycles per task, 128-byte payloads, eight groups | at most 5.0 | 5.000 | run 033, `make signoff` |
| Launch latency, resident task | at most 8 cycles | 6 | run 033, `make signoff` |
| Standard cells | planned 77,713 (first estimate about 50,000), ceiling 100,000 | 77,691 in the synthesized netlist that sign-off reads (77,713 at the RTL freeze, run 004); 93,939 in the final database besides fillers, 9,471 tap cells and the macros, 6,122 of them hold buffers | run 033 |
| Macros | 22 | 22 | run 033, `make signoff` |
| Outline | 1.25:1 at 47% starting utilization | core 275.886 x 220.590 um at 47.00%; die 282.488 x 225.990 um (1.25:1, 63,839 um2) | run 033, `check_floorplan.py` and `make signoff` |
| Scan | 23 chains on clk, 1 on pclk | 18,863 scan flops, chains of 815/816 and 106, every scan port buffered; every chain flushes on the final netlist (24 chains, 0 failures) | run 033, `scan_shift.sh` |
| Global routing | no overflow | 0 on M2 to M7 (1,523,794 um) | run 032 |
| Detailed routing | no violation | 0 after five passes: first route 1 h 25 min 40 s at 14 threads, peak 43.8 GB (run 032); the ECO's route 1 h 22 min 07 s, peak 43.9 GB (run 033); sign-off's router check passes (no marker, no open or short) | runs 032, 033 |
| Static IR drop | at most 3% per rail, each SRAM taken as 3 mW when active | VDD 1.93% (13.5 mV), VSS 1.39% (9.7 mV), at the workload's power (156.61 mW) | run 033, `make signoff` |
| SLVT share of cells | at most 35% | 0.23% (213 of 93,939 cells) | run 033, `slvt_share.py` |
| Four-state after reset | no unknown control output | pass | run 033, `four_state.sh` |
| Clock limits | clock-pin slew at most 60 ps at TT; port registers within 58.8 ps of the mean | clock-pin slew at most 50.6 ps at TT; port registers within 36.6 ps of the mean at SS, 33.2 ps at TT, 33.0 ps at FF; `clk` mean insertion 332.6 ps at SS, 248.9 ps at TT, 203.0 ps at FF | run 033, `make signoff` |
| Slew and capacitance | Liberty's limits (0.32 ns) | worst 0.312 ns at SS after the final stage's flavour swaps, TT, FF and capacitance met (before the swaps: 4 pins over, worst 0.336 ns) | run 033, `signoff --only slack,electrical,equiv,drc,lvs,routing` |
| Sign-off checks | `signoff` | whole run before the swaps: SIGNOFF FAIL, 25 passed, electrical open (4 slew pins), slack and clocks failed only on stale pending rows (removed); DRC clean (81,481 markers in the rules that stock blocks break too, not judged), LVS and routing clean. After the swaps: slack, electrical, equiv, DRC, LVS and routing pass (partial run, electrical failing only on its stale pending row); no whole run yet | run 033, `make signoff` at `54f1e19` and `signoff --only` at `67cc66d` |

## Open

- Sign-off of revision A: no whole run has passed. The database with the
  final stage's flavour swaps passed the groups that the swaps can touch
  (slack, electrical, equiv, DRC, LVS, routing) in a partial
  run, and has not had a whole run; clocks, IR drop, power and the rest
  were last judged before the swaps. No release build of a clean clone has
  been judged at this flow.
- A build from the RTL to GDS takes about 4 h 50 min (3 h 06 min to the
  first routed database, then the ECO round with its full detailed route
  of 1 h 22 min, the final stage and the GDS), and the whole sign-off run
  1 h 49 min more (run 033): a release build and its sign-off do not fit
  one working session.
- OpenROAD's detailed router routes every net again when it is started on
  a routed database (run 030), so an ECO round costs a full detailed route;
  the incremental global route also stops on larger setup repairs on a
  routed database (GRT-0703, revision B's first round), which the full
  global route after the edits avoids.
- The ECO stage's repairs do not see the new wires of the hold buffers that
  it moves, since the timer keeps their extraction (runs 032 and 033).
  Hold repair at the global-route stage still puts hold buffers beside
  input pins, in front of the ports' input buffers (18 of them drove 39 to
  64 um of wire in run 032); that stage does not move them yet.
- The ECO's repair reads the first route's extraction, and its own route
  lays every wire anew: 4 long nets that it read under 0.288 ns came out
  over 0.32 ns (run 033). The final stage's flavour swaps cannot lift a
  BUFx2 already at SLVT (three remain between 0.305 and 0.312 ns); a
  larger miss there would need a sized driver and a route.
- The tree's mean insertion delay, 332.6 ps at SS routed (run 033), is
  above the 300 ps aimed at, and the tree stage places 5,274 hold buffers
  (run 019: 2,709), most of the increase on scan inputs under different
  gate copies.
- Tree-stage gate sizing leaves copies up to 32.4 ps from the free-tree
  mean, since copies held at their slew floor are not sized down (run 032).
- `launch2_data`: the launch outputs leave the FIFO through a 5-to-1
  read multiplexer, not a register; they set the output setup margin
  (+9.3 ps, run 033). An output register would add a cycle of latency
  (6 to 7, within 8).
- Detailed routing peaked at 43.9 GB at 14 threads (run 033); the memory
  follows the routed wires, not the threads (run 028), so the route needs
  a swap file beside the 48 GB, and two routes cannot run side by side.
- The whole sign-off run takes 1 h 49 min at `-j 12` (run 033): its
  constraint audit (two single-threaded sessions at SS) takes most of it.
- OpenSTA's fanout count crashed the global-route stage (run 029), so the
  stage's rounds do not judge fanout; repair_design still repairs it.
- The fast-corner Liberty of the kit's SIMPLE RVT cells has arcs that the
  slow one lacks (STA-1111 on XOR2, XNOR2 and HAxp5), so the flow's two-corner
  sessions warn on them; sign-off reads the corners itself.
- Revision B: the round loop (`scripts/rev_b.sh`) and its comparison are
  written and the first round's repair has run once as a trial; no round
  has been routed or judged. The views of revision A were built once, on
  run 032's first ECO database, and pass `make check-views`; those of
  revision B have not been built. No release.
- The three-group build (`BANK_GROUPS` = 3) is not covered by the bench, which
  assumes 256 chunks (design review, I4).

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7
platform, Yosys with the slang front end, Verilator 5, Icarus Verilog,
KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off and is not part of this repository.

## Use

    make ci            # the integration checks, as CI runs them (.ci/run)
    make signoff       # revision A from the RTL to GDS, then signoff and own checks
    make gds           # the flow alone, to build/athabasca/6_final.gds
    make scan-shift    # shift through every scan chain of the gate-level netlist
    make clock-report  # insertion delay and skew by sink group after the tree
    bash scripts/run_bench.sh              # the testbench's twelve runs
    python3 -m pytest -q model             # the reference model's tests

Detailed routing runs at 14 threads and peaked at 43.9 GB (run 033): on a
48 GB machine, give it a swap file first. In run 032 the flow took 2
minutes for synthesis, 1 for the floorplan, 18 for placement, 12 for the
trees, 2 for the shift-mode repair, 54 for global routing with its two
repair rounds and 1 h 26 min for detailed routing; in run 033 the ECO's
repair took about 25 minutes (two reads of the extraction) and its
detailed route 1 h 22 min. The ECO stage always repairs and routes
again. The whole sign-off run took 1 h 49 min at `-j 12` (run 033).

    make build/athabasca/5_3_eco_place.odb   # the ECO's repair, before its route
    make views         # hand-off views of revision A (flow/views.mk)
    make check-views   # outline, corners, pins and clock-to-output order of the views
    make rev-b         # revision B's ECO rounds (flow/rev_b.mk, REVB_ROUNDS; not yet routed)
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
