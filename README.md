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

![Placed design, run 004](runs/placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
in [doc/integration.rst](doc/integration.rst).

## Status

Revision A is **not signed off**. The RTL, the testbench and the flow through
detailed placement exist at full size; scan insertion, the clock tree,
routing, GDS and the whole `signoff` run do not exist yet. Every open item is
listed in [signoff/pending](signoff/pending). RTL freeze has not been
declared. Revision B has not been started.

The table below gives the targets against the measured results. The RTL has not
changed since commit `c85a819`, whose netlist run 004 placed. Bench, coverage,
mutant and early sign-off figures come from a CI run (`make ci`, 19 min 32 s,
`ci: 4 passed, 0 failed`) on a fresh clone of commit `1437d7b`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, revision A | 1176 ps at SS, 0.63 V, 100 C | setup WNS +2.2 ps, TNS 0 after detailed placement, ideal clocks; no clock tree or routing yet | run 004 |
| Core clock, revision B | 1136 ps | not started | |
| Cycles per task, 128-byte payloads, eight groups | at most 5.0 | 5.000 | bench `test=workload` |
| Launch latency, resident task | at most 8 cycles | 6 | bench `test=workload` |
| Standard cells | about 50,000 (ceiling 100,000) | 77,713 | synthesis, run 004 |
| Macros | 22 | 22 | synthesis, run 004 |
| Outline | 1.25:1 at 47% starting utilization | 275.9 x 220.6 um core, 47.00% | floorplan, run 004 |
| SLVT share of cells | at most 35% | 0.01% after placement (12 cells) | run 007, `make slvt-share` |
| Static IR drop | at most 3% per rail (grid built for 2.8%) | about 1.7% on VDD, estimate on placement with typical-only SRAM views | run 004 |
| Bench runs | all pass | 12 of 12 | `signoff --only bench` |
| Coverage | 90% of lines and branches | pass | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | pass | `signoff --only mutants` |
| No control output unknown after reset | own script, Icarus | 0 of 6,000 samples unknown on the RTL | run 006, `make four-state` |
| Constraints, exceptions, taps | `signoff --early` | pass in both modes (PARTIAL, the best an early run gives) | global placement of the CI run |
| Hold, setup with parasitics, DRC, LVS, IR, equivalence | `signoff` | not run: no clock tree, routing or GDS | |

## Open

- Scan insertion and chain stitching, the clock trees, routing, antenna repair,
  fill, GDS and the whole `signoff` run of revision A.
- The project's own scan shift simulation; the four-state run covers the RTL
  only, and the SLVT share the placed design only.
- RTL freeze, and revision B with its ECO rounds.
- The placed setup margin is thin (2.2 ps on ideal clocks), so the clock tree
  and routing will likely need RTL or placement work on the paths listed in
  run 004.
- Stages are rebuilt by file dates, not by the content of their inputs.
- The three-group build (`BANK_GROUPS` = 3) is not covered by the bench, which
  assumes 256 chunks (see the design review, I4).

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7
platform, Yosys with the slang front end, Verilator 5, Icarus Verilog,
KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off and is not part of this repository.

## Use

    make ci            # the integration checks, as CI runs them (.ci/run)
    make place         # synthesis, floorplan, grid and placement in build/
    bash scripts/run_bench.sh              # the testbench's twelve runs
    python3 -m pytest -q model             # the reference model's tests

`build/` is a scratch folder and is never committed.
