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

![Final database of the release build, runs 019 and 024](runs/routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
in [doc/integration.rst](doc/integration.rst).

## Status

Revision A is **not signed off**. Its RTL is frozen at commit `c85a819`
(specification, section 7.1). The flow runs at full size from the RTL
through scan insertion, the clock trees, global and detailed routing, an
ECO stage, fill and the GDS, and `make signoff` follows it with the whole
`signoff` run and the project's own checks.

The last whole sign-off run is run 024, on the release build of run 019
(a clean clone at commit `84b76dd`): SIGNOFF OPEN after 7,893 s at `-j 12`,
with 24 checks passed, among them DRC, LVS, routing, IR drop, equivalence,
gate-level simulation, crossings, power, coverage, mutants and goals, and
slack, electrical and clocks open. The table below gives its figures. Every
open item is in [signoff/pending](signoff/pending).

The flow has since been changed at the causes of those misses, and the
changed flow has been built to GDS in the working build folder (run 029,
commit `094b917` with the fixes of `ddf5b65`); that database has not been
signed off:

- The die is exactly 1.25:1 (282.488 x 225.990 um) around the same core.
- Clock trees in LVT, with each of the 36 clock gates copied among its
  registers (540 copies, at most 20 registers each) and the copies sized
  against the free tree (run 027). At the tree stage, on placement
  estimates at SS, the clk registers are clocked 366.3 to 429.4 ps after
  the port (mean 392.3), against 472.3 to 588.0 ps (mean 543.7) in run 019.
- Scan output buffers beside their pins, and a shift-mode session after
  the tree that repairs the removal checks that only test mode shows
  (-15.6 ps to +12.0 ps).
- Repair rounds in the global-route stage, each followed by legalization
  and an incremental route: setup +1.0 ps and hold +9.5 ps on the stage's
  own estimates after three rounds, 16 pins over the slew limit, no
  overflow (run 029; run 019's single repair ended at -175.7 ps).
- Detailed routing ended clean in 1 h 24 min at 14 threads, peak 43.9 GB
  (run 019: 3 h 04 min, 46.9 GB). The final stage's own extraction reads
  setup -12.3 ps at SS and hold -1.2 ps on the flow's constraints, but
  some gated groups arrive up to 490 ps after the port once routed (mean
  363.5 ps), which the clock check would fail.

An ECO routed in a stage of its own costs a full detailed route, because
the router started in a new session routes every net again (runs 025 and
030); the ECO stage passes the routed database on unless `ECO_REROUTE=1`.
Revision B's constraints and sign-off configuration (`athabasca-880`,
1136 ps) are written and pass `signoff validate` and the early run; its
ECO rounds are not.

The table gives the targets against the measured results, with the run or
command behind each figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, revision A | 1176 ps at SS, 0.63 V, 100 C | functional setup -168.0 ps on 12 endpoints, all behind one HB4xp67 hold buffer on `task2_data[53]` that drives 28 fF; output setup -19.3 ps on 9 outputs; no shift-mode setup miss | run 024, `signoff` |
| Hold | no negative slack at either corner | -6.6 ps at SS, -4.0 ps at TT (1 endpoint), -15.6 ps at FF (26 endpoints); shift removal -17.8 ps from `presetn` (4 endpoints) | run 024, `signoff` |
| Core clock, revision B | 1136 ps | constraints and `athabasca-880` configuration written (`signoff validate` and early run pass); ECO rounds not started | |
| Cycles per task, 128-byte payloads, eight groups | at most 5.0 | 5.000 | `signoff`, run 024 |
| Launch latency, resident task | at most 8 cycles | 6 | `signoff`, run 024 |
| Standard cells | planned 77,713 (first estimate about 50,000), ceiling 100,000 | 77,713 synthesized; 90,668 in the final database besides fillers, 9,471 tap cells and the macros, 4,929 of them hold buffers | run 019 |
| Macros | 22 | 22 | run 024, `signoff` |
| Outline | 1.25:1 at 47% starting utilization | core 275.886 x 220.590 um at 47.00%; die 282.488 x 225.990 um (1.25:1) from run 029 on, 281.286 x 225.990 um in runs 019 and 024 | `check_floorplan.py`, runs 024 and 029 |
| Scan | 23 chains on clk, 1 on pclk | 18,863 scan flops, chains of 815/816 and 106, every scan port buffered; every chain flushes on the final netlist (24 chains, 0 failures) | `scan_shift.sh`, run 024 |
| Global routing | no overflow | 0 on M2 to M7 | run 019 |
| Detailed routing | no violation | 0 after eight passes, 3 h 04 min at 14 threads, peak 46.9 GB; sign-off's router check: no marker, no open or short (runs 019 and 024). Run 029: 0 after six passes, 1 h 24 min, peak 43.9 GB, not yet judged by sign-off | runs 019, 024, 029 |
| Static IR drop | at most 3% per rail, each SRAM taken as 3 mW when active | VDD 1.93% (13.5 mV), VSS 1.39% (9.7 mV), at the workload's power (153.75 mW) | run 024, `signoff` |
| SLVT share of cells | at most 35% | 0.37% (339 of 90,668 cells) | `slvt_share.py`, run 024 |
| Four-state after reset | no unknown control output | pass | `four_state.sh`, run 024 |
| Clock limits | clock-pin slew at most 60 ps at TT; port registers within 58.8 ps of the mean | port-register skew 80.2 ps at SS (118 of 13,321 over), 72.2 ps at TT, 64.7 ps at FF; clock-pin slew 80.2 ps at TT on 62 of 18,881 pins | run 024, `signoff` |
| Sign-off checks | `signoff` | run 024 at `84b76dd`: SIGNOFF OPEN; 24 checks pass, DRC clean (81,126 markers in 16 rules that stock blocks break too, not judged), LVS and routing clean; slack, electrical (578 pins over the slew limit at SS) and clocks open | run 024 |

## Open

- Sign-off of revision A: slack, electrical and clocks (above and in
  signoff/pending). Run 029's final database and GDS wait for a whole
  sign-off run (about two and a quarter hours), and a release build of a
  clean clone for the record.
- The global-route stage's rounds end at +1.0 ps of setup, not the +20 ps
  aimed at: each incremental route takes about 19 ps of the repair's
  margin. Sixteen pins stay over the slew limit on its estimates that
  repair_design does not count as misses (run 029).
- The tree's mean insertion delay, 392 ps at SS, is above the 300 ps
  aimed at, and the tree stage places 4,844 hold buffers (run 019: 2,709),
  most of the increase on scan inputs under different gate copies.
- An ECO round that keeps the routed wires has to run in the detailed
  route's own session (run 030); the ECO stage does not do that yet.
- `launch2_data`: the launch outputs leave the FIFO through a 5-to-1
  read multiplexer, not a register, and port 2's FIFO lies 9 to 15 um
  further from the east edge than the others (run 024's database). The
  repair margin is the fix tried so far; an output register would add a
  cycle of latency (6 to 7, within 8).
- Detailed routing peaked at 43.9 GB at 14 threads (run 029); the memory
  follows the routed wires, not the threads (run 028), so the route needs
  a swap file beside the 48 GB. Its first pass still has 58% of its
  violations on M2, and a third of the second pass's lie beside the
  credit FIFOs east of x = 200 um.
- The whole sign-off run takes about two and a quarter hours at `-j 12`:
  its timing audit (two single-threaded sessions) takes about 90 minutes,
  and the routing and IR drop checks start only after it.
- OpenSTA's fanout count crashed the global-route stage (run 029), so the
  stage's rounds do not judge fanout; repair_design still repairs it.
- The fast-corner Liberty of the kit's SIMPLE RVT cells has arcs that the
  slow one lacks (STA-1111 on XOR2, XNOR2 and HAxp5), so the flow's two-corner
  sessions warn on them; sign-off reads the corners itself.
- Revision B's ECO rounds, its views and the release.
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

Detailed routing runs at 14 threads and peaked at 46.9 GB (run 019): on a
48 GB machine, give it a swap file first. In run 019 the flow took about
21 minutes to placement, 8 for the trees, 47 for global routing and
repair, 3 h 13 min for detailed routing and 13 for the ECO, fill and the
GDS, before the sign-off run, which took 2 h 12 min at `-j 12` in run 024
(its timing audit, then the routing and IR drop checks, set the time). In
run 029 placement took 28 minutes, the trees 11, the shift-mode repair 4,
global routing with its three repair rounds 66, detailed routing 1 h 24 min
and the ECO pass-through, fill and GDS 8.
`ECO_REROUTE=1` makes the ECO stage repair and route again; its routing
costs about as much as the detailed route (run 025).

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
