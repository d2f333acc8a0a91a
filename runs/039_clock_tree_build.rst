Run 039: clock-tree and four-state fixes, release build
========================================================

Run 038's database was first judged by the sign-off groups that run 038
had not run. That found two misses, both of which the release build from
commit ``14bccb4`` would have reproduced: sign-off's clocks group failed,
and the project's four-state check could not compile the RTL. That build
was stopped in its global-route stage, the causes were mended in commit
``d74bd28``, and ``make gds`` then ``SIGNOFF_JOBS=7 make -j2 signoff`` ran in
a fresh clone of ``d74bd28`` beside the working copy with an empty build
folder (a link to a folder under /var/cache), started at 22:27:38 UTC.
Excerpts are in ``runs/039_excerpts``; the probe scripts that made some of
them are in ``runs/039_excerpts/probes``, with the paths they were run on.

Sign-off's other groups on run 038's database
---------------------------------------------

``signoff run signoff/athabasca.toml --only
size,rtl,structure,crossings,clocks,corners,sdc,constrained,exceptions,equiv,gatesim,drc,lvs
-j 5`` on run 038's revision A database (excerpt
``run038_signoff_rest.txt``) passed twelve groups and failed clocks:

- port skew at SS: 73.5 ps against 58.8 ps, at
  ``u_store.g_port[2].u_port.g_slot[2].slot_data[35]``, 280.9 ps against a
  mean of 354.3 ps; 46 of 13,337 port registers over. TT (56.6 ps) and FF
  (53.9 ps) passed.
- clock-pin slew at TT: 142.3 ps against 60 ps, at
  ``u_expand.u_queue.read_pointer[1]``; 41 of 19,117 pins over.

The project's own checks on the same database (excerpt
``run038_own_checks.txt``) passed the outline and chains, the SLVT share
(1.00%) and the scan flush (24 chains, 19,099 flops, 0 failures), and
four_state.sh failed: Icarus stopped at ``release_table.sv`` line 291,
"Overriding the default variable lifetime is not yet supported", on the
``automatic`` variable that an assertion of the release change summed
into.

Causes
------

Both clock items come from three drivers and one gate copy (excerpts
``run038_clock_probe.txt`` and ``run038_grt_vs_routed.txt``):

- The gate copy ``u_store.g_port[2].u_port.g_slot[2].u_gate.u_cell_copy19``
  hung on ``clknet_4_2_0_clk``, a level-4 net of the gates' tree that
  drives 11 of its buffers, so its four registers skipped the last buffer
  levels and came 80 ps before the mean of the routed extraction. It was
  the only gate not on a leaf net. Sizing it down, all the clock ECO can
  do, moves it about 15 ps.
- The leaves ``clkbuf_leaf_112``, ``_96`` and ``_199`` of the register tree
  each drove 30 registers in two clumps 25 to 30 um apart (37 to 50 um of
  half perimeter), with 60 to 125 um of routed wire, and were already at
  BUFx16f: 143.6, 108.6 and 113.9 ps of slew at SS on the routed
  extraction.
- The global-route stage's clock ECO read the payload slots' gate copies
  70 ps late (``u_store.g_port[0].u_port.g_slot[0].u_gate.u_cell``: 478.1
  ps against a mean of 405.3 ps) and sized 95 copies up, where the tree
  stage had them within 10 ps of the free-tree mean and the routed
  extraction 2 ps after the mean. Free-tree leaves read within 8 ps of
  their routed figures there (``clkbuf_leaf_74``: +60.4 ps against
  +52.8 ps at its earliest register). Once routed, the gated registers came 18 ps before the mean
  of all clk registers and the free-tree registers 18 ps after it.

Changes (commit ``d74bd28``)
----------------------------

- Tree stage: a gate on a net of the gates' tree that also drives buffers
  joins the nearest leaf net of that tree.
- Tree stage: a leaf of the register tree whose registers span more than
  35 um of half perimeter gets a second buffer of its size from the same
  input net; the registers are cut at the widest gap along the longer side
  of their box, and each buffer goes to the centre of its half.
- Global-route clock ECO: gate copies are sized up for slew only, and
  down when early; late copies are counted but not sized.
- ``release_table.sv``: the assertion's sum of released chunks is an
  ``always_comb`` variable. four_state.sh then passed on the working copy
  (200 samples of 30 control outputs, 0 unknown), and ``signoff run
  --only lock,design,bench,coverage,mutants`` passed design, bench,
  coverage and mutants (lock was not applicable in that scratch clone,
  which does not stand beside the limits).

The assertion's form changes the synthesized netlist, since the stock
synthesis removes assertions only after its coarse passes: 79,868 cells
and 10,805.3 um2 against 79,597 and 10,784.7 um2 for ``84adea6``, with the
same 19,117 flops. A static variable in a named block gave 79,752 cells
and a function 79,824 (the function's unpacked port also stops Icarus);
``84adea6``'s own text gives 79,597 again from another folder. The RTL's
function is unchanged; the bench passes on it.

The global-route clock ECO change of ``d74bd28`` was taken back in commit
``6d974b2`` after this build (section "After the build").

Stages
------

Times are read from the stage logs' modification times (excerpt
``route_eco_final.txt``).

============================  ==========  ==========================================
Stage                         Time        Note
============================  ==========  ==========================================
synthesis, floorplan, macros  2 min       79,868 cells, 47.37% at the start
placement                     12 min
trees                         7 min       no gate moved, 31 leaves split
shift-mode repair             1 min
global route with repairs     1 h 7 min   three rounds, ended at +3.3 ps
detailed route                43 min      38 min 59 s of routing, 6 passes
extraction, ECO round         3 min       17 threshold swaps
final stage and GDS           4 min       2 slow-edge drivers swapped
RTL to GDS                    2 h 18 min
============================  ==========  ==========================================

Clock tree
----------

On this netlist's placement no gate hung on an inner net of the gates'
tree, so the first tree change did nothing here; 31 leaves of the register
tree were split (excerpt ``tree_stage.txt``). On placement estimates the
tree stage read 72.7 ps of skew over the ``clk`` registers (363.4 to 436.1
ps; run 038: 115.9 ps), and at the start of the global-route stage the
worst clock-pin slew was 64.9 ps at SS (run 038: 191.1 ps).

The global-route estimates, though, put the registers 367.9 to 499.8 ps
after the port (mean 399.2 ps), with 110 drivers late: 87 copies of the
payload slots' gates, already at ICGx5, and the twelve leaves of one branch
of the register tree, ``clknet_5_24__leaf_clk_regs`` (a BUFx16f driving 13
leaf buffers; excerpt ``grt_late_branch.txt``). Along that branch's path
the net from ``clkbuf_5_24__f_clk_regs`` to the leaf buffers took 14.3 ps on
placement estimates and 65.9 ps on global-route estimates; its routed wire
is 206 um, 146 um of it on M5 (excerpt ``routed_clock_probe.txt``).

The routed extraction confirmed the global-route figures (excerpt
``routed_clock_probe.txt``): mean 368.8 ps over the 19,001 ``clk`` registers,
the branch's leaves 91 to 104 ps after the mean, the payload slots' copies
up to 79 ps after it, and 723 registers more than 58.8 ps after it. No
register is more than 58.8 ps early and no clock pin has more than 60 ps
of slew at SS. The tree stage balances on placement estimates, which put
this branch and these copies within 50 ps of the free-tree mean; that is
the cause still to be mended.

Global-route stage
------------------

Excerpt ``grt_rounds.txt``. The wire-length repair took 47 s, the first
route left no overflow on M2 to M7 (1,573,758 um), and before repair the
stage read setup -211.9 ps, hold -71.6 ps and 550 slew misses. Round 1 took
the setup to -14.5 ps after legalization and route, round 2 to +6.1 ps
and round 3 to +3.3 ps, with hold +15.0 ps and no slew or capacitance miss
at the end, short of the +20 ps aim.

Detailed route, ECO round and final stage
-----------------------------------------

The detailed route ended clean after six passes (32,543, 5,263, 3,727,
150, 8 and 0 violations) in 38 min 59 s at 14 threads, peak 45.5 GB. The
ECO round read setup -51.2 ps and hold +4.6 ps on the route's extraction
and swapped 17 cells to a faster flavour (setup +10.5 ps); the final stage
swapped two slow-edge drivers and left one over its 304 ps bound.

Revision B's round (excerpt ``signoff_release.txt``) read setup -29.5 ps at
1136 ps on revision A's final extraction and swapped 149 cells to a faster
flavour (setup +9.8 ps, hold +4.6 ps); its final stage found one driver
over 304 ps and swapped none.

Sign-off
--------

``SIGNOFF_JOBS=7 make -j2 signoff`` started at 00:46:07 and ended at 01:56:43
(1 h 11 min for both revisions side by side). Excerpt
``signoff_release.txt`` has every verdict line and the main item texts;
``signoff_figures.csv`` has the figures that ``--record`` wrote in the
clone, which are not copied to runs/signoff.csv.

- ``athabasca`` at 1176 ps: SIGNOFF FAIL, 27 passed, clocks failed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record.
- ``athabasca-880`` at 1136 ps: SIGNOFF FAIL, 28 passed, clocks failed; not
  applicable: antenna, rebuilt, levels, faults, record.

Both fail only port skew in the functional mode, at every corner:

=========  =====================  =====================  ==================
Corner     Worst, both revisions  Registers over, A      Registers over, B
=========  =====================  =====================  ==================
SS         97.1 ps                301 (limit 58.8 ps)    341 (limit 56.8 ps)
TT         92.5 ps                275                    295
FF         89.7 ps                169                    252
=========  =====================  =====================  ==================

The worst is ``u_tex.tex_out[573]`` at 440.3 ps against a port-register
mean of 343.2 ps at SS, a register of the late branch. The clock-pin slew
now passes (48.1 ps at TT against 60; run 038: 142.3 ps).

Everything else passed on both revisions, among it:

=====================================  =======================  =======================
Item                                   Revision A               Revision B
=====================================  =======================  =======================
setup to registers, SS                 +10.5 ps                 +9.8 ps
output setup, SS                       +23.5 ps                 +9.1 ps
hold, SS / TT / FF                     +21.3 / +18.8 / +4.6 ps  the same
shift-mode removal, FF                 +51.9 ps (``presetn``)   the same
worst slew, FF (limit 0.32 ns)         0.3125 ns                0.3125 ns
static drop VDD / VSS                  2.32% / 1.40%            2.40% / 1.43%
power at the workload                  158.8 mW                 161.9 mW
placed cells, standard-cell area       100,100, 14,915.6 um2    the same
share of instances touched             --                       0.149% (149 swaps)
=====================================  =======================  =======================

The least setup margin into registers ends at ``u_alloc.next_record`` on
both revisions, from the release table's ``rel_record``; revision B's least
output margin is at ``launch0_data[137]``.

DRC (258 rules, 82,741 markers in the 16 rules that stock blocks break too),
LVS and the router check were clean on both; the bench gave 5.000 cycles
per task and a launch latency of 6.

The project's own checks passed on both revisions except the sign-off step:
outline and chains (0 failures), SLVT share (0.75% on A, 0.89% on B), the
clock report, the scan flush (24 chains, 19,099 flops, 0 failures) and
four-state (200 samples of 30 control outputs, 0 unknown).

What is still open
------------------

- Port skew: the tree stage balances gates and leaves on placement
  estimates, which do not see the long routes of some branches. On this
  build one register-tree branch and the payload slots' gates' tree came
  60 to 104 ps after the mean once routed; the global-route estimates
  had them late too, but the clock ECO there sizes only gates and leaves,
  and the late gates were already at their largest size. A fix has to
  balance on routed-like estimates of the clock nets and act on the
  branch (its driver and its net), not on the leaves.
- The two tree changes of ``d74bd28`` stay: with the leaf split the worst
  clock-pin slew at TT was 48.1 ps (run 038, without it and on another
  placement: 142.3 ps); the gate move did not act on this build's tree.
- runs/signoff.csv stays release 1.0's.

Where the late branches lose their time
---------------------------------------

On the routed extraction (excerpt ``routed_branch_paths.txt``) both late
groups lose it on one net each, from a level-4 or level-5 buffer to 12 or
13 leaf buffers:

- ``clknet_5_24__leaf_clk_regs`` (BUFx16f to 13 leaves): 89.2 ps from the
  driver's output (305.1 ps) to ``clkbuf_leaf_204``'s input (394.3 ps). Its
  206 um of routed wire is 2.77 times the half perimeter of its pins, the
  largest ratio of the trees' inner nets (1.4 to 2.0 for the others).
  The same net of an on-time branch, ``clknet_5_15__leaf_clk_regs``, takes
  22.9 ps.
- ``clknet_4_0_0_clk`` of the gates' tree (BUFx12 to 12 leaves): 67.7 ps
  from 257.8 to 325.5 ps, 148.9 um of wire, and the leaf buffer then takes
  75.9 ps on the slow edge that this net gives it.

The tree stage's placement estimates give these nets far less delay
(14.3 ps for the first). Splitting such nets, as the leaves now are, or
sizing their drivers on the global-route estimates, is the next step.

After the build
---------------

On this build the global-route estimates put
``u_store.g_port[0].u_port.g_slot[0].u_gate.u_cell`` 56.5 ps after the mean
and the routed extraction 78.1 ps after it, so they were not biased late
as run 038's comparison had suggested. The copies were already at ICGx5,
so the clock ECO change made no difference here, but its reason does not
hold, and commit ``6d974b2`` takes it back: gate copies are again sized up
when late on the global-route estimates.
