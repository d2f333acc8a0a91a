# Athabasca-TMD

Athabasca-TMD is the task-to-mesh amplification dispatcher of one graphics
cluster of a mesh-shading GPU. Four shader cores hand task-shader payloads to
it on four 256-bit task ports; the block reserves payload space and a task
record, stores the payload in 16 SRAMs, spills it to L2 over AXI above a
programmed watermark, and streams payload and mesh-group descriptors to the
cores over four 256-bit launch ports. The 576-bit texture return bus of the
neighbouring cluster crosses it with two register stages. It is one flat
ASAP7 block, `athabasca`, with 22 SRAM macros, signed off at 850 MHz
(revision A) and at 880 MHz by timing ECO on revision A's routed database
(revision B).

![Revision A of the current RTL, routed in runs 044 and 045 (SIGNOFF PASS)](runs/045_excerpts/routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
in [doc/integration.rst](doc/integration.rst).

## Status

**Both revisions of the current RTL give SIGNOFF PASS (run 045).** The
RTL is frozen at commit `0e46df2` (specification, section 7.1).

Run 044 (record runs/044_launch_copies_build.rst) was `make gds` in a
clean clone of commit `0e46df2` with an empty build folder. Run 045
(record runs/045_eco_clock_paths.rst) rebuilt that build folder from the
ECO stage at commit `1548a40` and ran `SIGNOFF_JOBS=7 make -j2 signoff`,
from 18:25 to 19:57 UTC. It gave SIGNOFF PASS for `athabasca` at 1176 ps
(28 passed) and for `athabasca-880` at 1136 ps (29 passed), with the
project's own checks passing 6 of 6 on each. runs/signoff.csv holds its
recorded figures. The commits after `1548a40` change run records and
documents only.

In run 044 the gates' tree leaf nets reached the gate copies about 30 ps
after the register mean. The ECO stage then swapped only the registers'
own clock drivers, which left the latest register at +66.3 ps in its own
timing (limit 58.8 ps), and revision B's round swapped two more gate
copies of the frozen clock tree, so revision B's sign-off failed `frozen`.
The ECO stage's clock step now swaps, round by round, the first cell up
each late register's clock path that is not yet SLVT, and works to
revision B's period, which changes no wire. Port skew is 43.1 ps at SS in
run 045 on both revisions.

The RTL of commit `799f3fe`, which runs 042 and 043 signed off, launched a
resident task 9 cycles after its last beat when a second resident task
entered the launch queue in the next cycle behind a staged task (bench
cases `latency_two_behind_staged` and `latency_three_behind_staged`). The
launch head now keeps copies of the two latest resident records, and both
cases meet 8 cycles with four and with three bank groups. Release 1.0, one
`make signoff` from a clean clone of commit `d48f5c1` (run 037), signed
off both revisions of the RTL of commit `c85a819`, with its figures in
runs/037_release.rst. That RTL also misses the release-timing and
launch-latency cases of the design review, F1 to F5.

The flow routes once: the global-route stage repairs in up to three rounds,
until its own estimates leave no slew, capacitance or hold miss and at
least +20 ps of setup in both modes (run 044 ended at +13.6 ps), the
detailed route runs once, and the ECO stage and revision B's round swap
threshold flavours on the routed database, which changes no wire. No ECO
script or patch belongs to one database alone: both revisions are rebuilt
by the same scripts.

Earlier builds are recorded in runs/: runs 042 and 043 (a clean clone of
commit `be2d309`) signed off both revisions of the RTL of `799f3fe`; runs
041 and 039 gave SIGNOFF FAIL on port skew (59.4 and 97.1 ps at SS), run
038 on port skew and clock-pin slew, and run 035 on a shift-mode removal
miss and two long `tex_out` wires. The flow now mends each of these
causes. Runs 032 to 034 signed off both revisions on a kept build folder
with an earlier flow that routed twice.

The table gives the targets against the measured results. The current RTL's column gives run 045 (run 044's clean clone of commit `0e46df2`, rebuilt from the ECO stage at `1548a40`, both revisions) and the bench at this commit; release 1.0's columns give run 037 at commit `d48f5c1` (RTL of `c85a819`) unless a row names another run.

| Target | Limit | Current RTL, run 045 | Release 1.0, revision A | Release 1.0, revision B | Source |
|---|---|---|---|---|---|
| Sign-off | `signoff`, SIGNOFF PASS | SIGNOFF PASS for `athabasca`, 28 passed, 6 not applicable, and for `athabasca-880`, 29 passed, 5 not applicable; own checks 6 of 6 on each (run 045) | SIGNOFF PASS for `athabasca`, 28 passed, 6 not applicable; own checks 6 of 6 | SIGNOFF PASS for `athabasca-880`, 29 passed, 5 not applicable; own checks 6 of 6 | run 037, `make signoff` |
| Core clock | A 1176 ps, B 1136 ps at SS, 0.63 V, 100 C | met in both modes at SS, TT and FF: A setup +15.8 ps at SS (`task2_data[3]` to `u_spill.wcb_write_data[3]`), output +10.9 ps (`launch1_data[80]`); B +5.5 ps (`launch3_ready`), output +8.3 ps (`launch2_data[50]`) at 1136 ps | met in both modes at SS, TT and FF: setup +11.3 ps at SS (output `launch2_data[152]`), internal +14.9 ps | met: setup +10.3 ps at SS (output `launch2_data[179]` and input `launch1_ready`) | run 037 |
| Hold, recovery, removal | no negative slack at any corner, both modes | met: hold +19.2 ps at SS, +15.3 ps at TT, +3.6 ps at FF; shift-mode removal from `presetn` +31.7 ps at FF; the same on B | hold +12.7 ps at SS, +18.2 ps at TT, +7.4 ps at FF; shift-mode removal from `rst_n` +47.1 ps and from `presetn` +44.7 ps at FF | the same (flavour swaps on setup paths only) | run 037 |
| Share of instances touched | at most 4% over all rounds | B: 0.117% (117 threshold swaps in one round), goal `eco_touched_pct` passed | -- | 0.051% (50 threshold swaps in one round, none added, moved or sized) | run 037, goal `eco_touched_pct` |
| Cycles per task, 128-byte payloads, eight groups | at most 5.0 | 5.000 (bench; goal passed in run 045); 7.000 on a three-group build (bench) | 5.000 | 5.000 | run 037, bench |
| Launch latency, resident task | at most 8 cycles | 6 in `test=workload`; 8 behind a staged task, 8 for each of two and of three resident tasks entering the queue one after another behind a staged task (9 on the RTL of `799f3fe`), and 6 behind waiting first reads (`test=release_latency`, four and three groups); 8 with three bank groups behind a staged task and a full chunk (`test=three_group_latency`, 9 on the RTL of `d74bd28`) | 6 in `test=workload`; 9 behind a staged task and behind waiting first reads (the cases of `test=release_latency` on the RTL of `c85a819`) | the same RTL | run 037, bench; bench at this commit |
| Free-list allocate and release | take effect in the next cycle: a released chunk or record serves a first beat presented in the next cycle | met: L + 4 after one, two and four launched tasks released in cycle L, A + 4 after a resident task without groups, B + 4 after a spilled one, B' + 4 behind a task waiting for staging room (`test=release_latency`) | missed on the RTL of `c85a819`: L + 5 and L + 7 for two and four releases, B + 5, B' + 80 | the same RTL | bench at this commit; the RTL of `c85a819` in the same bench |
| Standard cells | planned 80,293 at the RTL freeze (first estimate about 50,000) | 80,293 in the synthesized netlist (10,853.6 um2; 80,315 with the 22 macros), 19,170 flops; 99,983 placed besides fillers, taps and macros, 14,898.5 um2 | 77,691 in the synthesized netlist; 97,180 placed besides fillers, taps and macros, 14,576 um2 | the same count; 50 cells in a faster flavour | run 037 |
| Macros | 22 | 22 | 22 | 22, frozen | run 037 |
| Outline | 1.25:1 at 47% starting utilization | the same core and die, 47.34% at the start (run 040) | core 275.886 x 220.590 um at 47.00%; die 282.488 x 225.990 um (1.25:1, 63,839 um2) | frozen | run 037, `check_floorplan.py` |
| Scan | 23 chains on clk, 1 on pclk | 24 chains, 19,152 scan flops; every chain flushes on both final netlists (0 failures) | 24 chains, 18,863 scan flops; every chain flushes on the final netlist (0 failures) | the same | run 037, `scan_shift.sh` |
| Global routing | no overflow | 0 on M2 to M7 (1,567,929 um, run 044) | 0 on M2 to M7 (1,534,559 um) | frozen wires | run 037 |
| Detailed routing | no violation | 0 after five passes, 39 min 8 s at 14 threads, peak 44.7 GB, 1,377,696 um (run 044); sign-off's router check clean | 0 after five passes, 1 h 23 min 32 s at 14 threads, peak 44.8 GB; sign-off's router check clean | no wire changed; router check clean | run 037 |
| Static IR drop | at most 3% per rail, each SRAM 3 mW when active | A: VDD 1.94% (13.6 mV), VSS 1.39% at 158.8 mW; B: VDD 1.98%, VSS 1.42% at 162.0 mW | VDD 2.12% (14.9 mV), VSS 1.39% (9.7 mV) at 158.10 mW | VDD 2.19% (15.3 mV), VSS 1.42% (9.9 mV) at 161.22 mW (the workload at 1136 ps) | run 037 |
| SLVT share of cells | at most 35% | A 0.93% (933 of 99,983), B 1.05% (1,050) | 0.59% (578 of 97,180) | 0.65% (628) | run 037, `slvt_share.py` |
| Four-state after reset | no unknown control output | pass on both (200 samples of 30 control outputs, 0 unknown) | pass (200 samples of 30 control outputs, 0 unknown) | pass | run 037, `four_state.sh` |
| Clock limits | clock-pin slew at most 60 ps at TT; port registers within 58.8 ps (B 56.8 ps) of the mean | met: port registers within 43.1 ps of the mean at SS, 41.2 ps at TT and 42.9 ps at FF on both (the ECO stage's clock step swapped 159 clock cells in five rounds); clock-pin slew at most 46.5 ps at TT | slew at most 58.6 ps at TT; port registers within 39.4 ps at SS, 34.3 ps at TT, 33.9 ps at FF; `clk` mean insertion 334.7 ps at SS | the same tree, frozen | run 037 |
| Slew and capacitance | Liberty's limits (0.32 ns) | met: worst 0.3023 ns at SS; capacitance 19.60 of 23.04 fF | worst 0.3034 ns at SS (a FIFO flop's scan input); capacitance 17.55 of 23.04 fF | the same | run 037 |
| DRC, LVS | `signoff` | DRC clean (83,276 markers in the 16 rules that stock blocks break too, not judged; 134 of 667 windows), LVS clean, router check clean, on both | DRC clean (82,631 markers in the 16 rules that stock blocks break too, not judged; 134 of 667 windows), LVS clean, router check clean | the same | run 037 |
| Hand-off views | built by make, never committed | built from run 045's databases for both revisions; `make check-views` and `make check-views-880` 0 findings | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both modes; `make check-views` 0 findings | the same files; `make check-views-880` 0 findings | run 037 |


## Open

- The gates' tree is late against the register tree after routing: its
  leaf nets reached the gate copies about 30 ps after the register mean in
  run 044. Only the ECO stage's SLVT swaps mend it (159 clock cells in run
  045, port skew 43.1 ps at SS against revision B's 56.8 ps); the tree
  stage does not balance the two trees on routed wires.
- The global-route stage's rounds ended at +13.6 ps on their estimates
  (run 044) against the +20 ps aim; revision B's setup at SS is +5.5 ps at
  sign-off, and hold at FF +3.6 ps on both revisions (run 045).
- Run 045 rebuilt run 044's clean-clone build from the ECO stage; no
  clean clone of commit `1548a40` has been built from synthesis. Its
  stages before the ECO stage have the same inputs as at `0e46df2`.
- The launch-latency bound needs a free release entry for the task: with
  two launch ports held off, tasks for them fill all eight entries and a
  task for an idle core waits at the head (208 cycles in a review
  simulation, design review L1). No bench run covers this case.
- The global-route stage's repair rounds run on global-route parasitics,
  where every buffer that the resizer inserts sets off an incremental
  global route of the whole design: round 1's slew repair takes most of
  the stage's 1 h 13 min (run 037), and a wire-length bound there did not
  get through a tenth of the nets in 30 minutes (run 036).
- Detailed routing peaked at 44.8 GB at 14 threads (run 037); the memory
  follows the routed wires, not the threads (run 028), so the route needs
  a swap file beside the 48 GB, which the repository does not set up, and
  two routes cannot run side by side.
- `make signoff` from a clean clone takes about 3 h 30 min on this
  machine (run 039: 2 h 18 min to GDS and 1 h 11 min for both revisions'
  sign-off side by side; run 037, on slower cores, 5 h 23 min).
- OpenROAD's detailed router has no incremental mode (runs 030 and 034),
  and the incremental global route stopped on larger setup repairs on a
  routed database (GRT-0703, run 033). The ECO stage and revision B's
  round therefore swap threshold flavours only, which changes no wire.
- The mean `clk` insertion delay at the port registers is 345.5 ps at SS (run 045), above the
  tree's aim of about 300 ps.
- Tree-stage gate sizing leaves copies up to 32.4 ps from the free-tree
  mean, since copies held at their slew floor are not sized down (run 037,
  as in run 032).
- `launch2_data`: the launch outputs leave the FIFO through a 5-to-1
  read multiplexer, not a register; their output setup at SS is +10.9 ps
  on revision A and +8.3 ps on revision B (run 045). An output register would add a cycle
  of latency (6 to 7, within 8).
- Input hold rests on the environment's driver: with an ideal edge, as the
  timing models see an input, the SS model's session reads a least hold
  slack of -3.41 ps on run 045's databases, against at least +19.2 ps on
  every input at SS at sign-off with the `BUFx4_ASAP7_75t_R` driver. The chip
  must time input hold against the models with its own drivers.
- OpenSTA's fanout count crashed the global-route stage (run 029), so the
  stage's rounds do not judge fanout; repair_design still repairs it.
- The fast-corner Liberty of the kit's SIMPLE RVT cells has arcs that the
  slow one lacks (STA-1111 on XOR2, XNOR2 and HAxp5), so the flow's
  two-corner sessions warn on them; sign-off reads the corners itself.
- The resizer's threshold move took a hold buffer (HB4xp67, R) to BUFx4 in
  SL, another cell, as its faster twin (run 034): the round keeps hold
  buffers out of it, and stops on any change that is not a flavour swap.
- The bench on a three-group build (`BENCH_BANK_GROUPS=3
  scripts/run_bench.sh`, in CI) leaves out `test=fairness`, which fills
  exactly 256 chunks with two-chunk tasks (design review, I4).
- CI passed in 27 min 56 s at nice 19 beside the 14-thread detailed route
  of run 035, over its 20-minute budget; CI's own runs on landings pass in
  about 12 minutes (747 s on the last landing before run 037).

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
    BENCH_BANK_GROUPS=3 bash scripts/run_bench.sh   # the same on a three-group build, fairness aside
    python3 -m pytest -q model             # the reference model's tests

Detailed routing runs at 14 threads and peaked at 45.5 GB (run 039): on a
48 GB machine, give it a swap file first (the repository does not set one
up). In run 039, from a clean clone, the flow took 2 h 18 min to GDS and
both revisions' sign-off 1 h 11 min more. In run 037, on slower cores, the flow took 3
minutes for synthesis and the floorplan, 16 for placement, 10 for the
trees, 3 for the shift-mode repair, 1 h 13 min for global routing with its
two repair rounds, 1 h 32 min for the detailed-route stage (1 h 24 min of
routing), 6 for the extraction and the ECO stage's threshold swaps and 7
for the final stage and the GDS: 3 h 30 min from the RTL to GDS. The ECO
stage swaps threshold flavours on the routed database and routes nothing
again. Both revisions' sign-off, run side by side with
`SIGNOFF_JOBS=7 make -j2 signoff`, took 1 h 53 min more.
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
| `bench-three-groups` | `BENCH_BANK_GROUPS=3 scripts/run_bench.sh`: the bench on a three-group build | 63 s (`.ci/run` in a clean clone of `9d9b480`, 8 min 32 s in all, beside the release build) |

The goals and early runs start when the flow ends, beside the flow's own
checks. A goal is judged only in a run that measures its figure, so the
bench and the placement check run with the goals, and
`-D database=build/ci/athabasca/3_place.odb` points the placement check at
CI's database instead of the final one. Each run writes to its own folder
under build/signoff, since a run empties its folder first.
