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

![Global-routed design, run 012](runs/global_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
in [doc/integration.rst](doc/integration.rst).

## Status

Revision A is **not signed off**. Its RTL is frozen at commit `c85a819`
(specification, section 7.1). The flow now runs at full size from the RTL
through scan insertion, the clock trees, global and detailed routing, a
scripted ECO stage, fill and the GDS, and `make signoff` follows it with the
whole `signoff` run and the project's own checks. The release build of this
pass (run 012, a clean clone built with `make signoff`) routed globally
without overflow, and detailed routing then stopped on SRAM pins that no M4
track passed through (DRT-0255). The macros now stand on the M4 track grid
(run 013, checked on the floorplan), but no build has been routed in detail
with that fix. So there is no routed database, no GDS and no whole `signoff`
run yet, hence no sign-off verdict and no runs/signoff.csv; the checks that
did run are in the table. Every open item is in [signoff/pending](signoff/pending).
Revision B has not been started.

The table gives the targets against the measured results, with the run or
command behind each figure. Run 012 is the release build of commits
`ac00a80` (to the clock tree) and `004afeb` (from global routing on).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, revision A | 1176 ps at SS, 0.63 V, 100 C | setup WNS -13.9 ps, TNS -97.6 ps after global routing, on its estimated parasitics; not extracted | run 012 |
| Hold | no negative slack at either corner | -11.9 ps after global routing, on its estimated parasitics | run 012 |
| Core clock, revision B | 1136 ps | not started | |
| Cycles per task, 128-byte payloads, eight groups | at most 5.0 | 5.000 | `signoff --only goals`, run 012 |
| Launch latency, resident task | at most 8 cycles | 6 | `signoff --only goals`, run 012 |
| Standard cells | about 50,000 (ceiling 100,000) | 77,691 synthesized; 97,070 after global routing, with 8,000 hold buffers (run 012); 95,977 after the tree in run 014 | runs 012 and 014 |
| Macros | 22 | 22 | run 012 |
| Outline | 1.25:1 at 47% starting utilization | core 275.886 x 220.590 um, die 281.286 x 225.990 um, 47.00% | floorplan, run 012 |
| Scan | 23 chains on clk, 1 on pclk | 18,863 scan flops, chains of 815/816 and 106; every chain flushes on the clock-tree netlist (24 chains, 0 failures) | `make scan-shift` on the database of run 009 |
| Global routing | no overflow | 0 on M2 to M7 | run 012 |
| SLVT share of cells | at most 35% | 0.0% after placement (15 cells) | run 012 |
| Static IR drop | at most 3% per rail | not measured on the routed design | |
| Bench, coverage, mutants, design, size | `signoff` | pass | `signoff --only` on the release clone, run 012 |
| Constraints, exceptions, taps | `signoff --early` | pass in both modes (PARTIAL, the best an early run gives) on the stitched database of run 009 | `signoff --early`; CI runs it on every landing |
| Equivalence, structure, crossings, DRC, LVS, power, IR, extracted timing | `signoff` | not run in this pass | |

## Open

- The whole `signoff` run on the routed database, with runs/signoff.csv, and
  with it equivalence, structure, crossings, gate-level simulation, DRC, LVS,
  power, IR drop and extracted timing at both corners in both modes.
- Timing after global routing misses by 13.9 ps of setup on the single-cycle
  allocation loop and by 11.9 ps of hold on task data inputs (run 012); the
  ECO stage, which repairs on extracted parasitics after detailed routing,
  has not run yet.
- Detailed routing with the macros on the M4 track grid (run 013), and the
  layout picture of a routed design; runs/global_routed.png shows run 012
  after global routing.
- The standard-cell count after global routing (97,070 in run 012) is near
  the ceiling of 100,000, with about 8,000 hold buffers. Reading the
  constraints after the parasitics at the tree left the count where it was
  (6,691 hold buffers in run 014), so their cause, most likely the spread of
  the gated subtrees, is still open.
- Clock-gated subtrees spread over 163 ps at the tree, and the SRAMs are
  clocked about 40 ps after the mean register (run 009).
- Hold repair after global routing re-routes around each buffer and took
  32 minutes for 1,865 buffers.
- The fast-corner Liberty of the kit's SIMPLE RVT cells has arcs that the
  slow one lacks (STA-1111 on XOR2, XNOR2 and HAxp5), so the flow's two-corner
  sessions warn on them; sign-off reads the corners itself.
- Revision B and its ECO rounds.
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

`build/` is a scratch folder and is never committed. A stage is built again
when the content of its scripts and constraints changes, not their dates.
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv.
