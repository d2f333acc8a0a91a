Run 017: fill, GDS and sign-off on the routed database
======================================================

The ECO stage of run 016 was still repairing hold when it became clear that
it, the final stage and the sign-off run after it could not finish within
the session. So the routed database of run 016 (``5_2_route.odb``, before
any ECO) was taken through the final stage and the GDS in a second clone,
at commit ``7d711d6``, and the whole ``signoff`` run and the project's own
checks were run on it. The commands were those of ``make signoff``, given
by hand: ``final.tcl`` read the routed database in place of the ECO's, the
GDS came from the Makefile's ``def2stream`` command, and ``signoff run
signoff/athabasca.toml -j 4`` followed. It is therefore a sign-off of
revision A without its ECO, and not the output of ``make signoff``.

Final stage
-----------

The first try of the final stage stopped in fill::

    [ERROR DPL-0050] No fillers found for SLVTN.

The fill had offered RVT fillers only, and repair places SLVT cells. With
fillers of all three flavours the stage passed (commit ``7d711d6``)::

    worst slack max 136.46
    worst slack min -46.78
    tns max 0.00
    Design area 32115 um^2 53% utilization.

The GDS streamed in 11 s with the SRAM cells left empty, as the platform
ships no layout for them.

Own checks
----------

======================  ==========================================================
Check                   Result on the final database
======================  ==========================================================
Outline and chains      pass once the chain tracer was fixed (below): 24 chains
                        from input to output, 815/816 and 106 flops
SLVT share              0.18% (176 of 97,412 cells), limit 35%
Scan shift (Icarus)     24 chains, 18,863 flops, 0 failures, 138 s
Four-state after reset  pass
Clock report            below
======================  ==========================================================

The chain tracer first failed nine chains on this database. It took the
first output port that a chain flop reached through buffers, and a flop
that also drives a functional output (``u_tex.tex_out[482]`` on chain 6)
ended its chain there. It now stops only at scan outputs. A copy of the
database with the first link of chain 3 cut fails it (chain 3 empty, 816
flops left over).

Clock arrivals at SS on extracted parasitics (``clock_report.tcl``)::

    group                               sinks      min     mean      max     skew
    clk SRAM clock pins                    24    529.0    543.7    575.9     46.9
    clk free-tree registers              9129    452.3    502.5    550.1     97.8
    clk gated registers                  9636    418.6    497.3    586.6    168.0
    pclk registers                        116    138.0    140.9    144.2      6.2

The SRAMs are clocked 44 ps after the mean register, which is where the
hold misses at their write-data pins come from.

Sign-off
--------

``signoff run signoff/athabasca.toml -j 4`` started at 14:25 and had not
ended when the session landed, about 80 minutes later, with DRC at 122 of its 134
windows. The checks that had ended:

=============  =======  ===================================================
Check          Result   Figures and cause
=============  =======  ===================================================
size           pass
structure      open     the only miss: two allowances for the scan ports
                        matched nothing, since the chains are stitched;
                        they are removed
design         pass
antenna        pass     the kit has no antenna rules
equiv          pass     compared with scan_en and test_mode at 0
bench          pass     16 of 16
coverage       pass
grid           pass
placement      pass
gatesim        pass     24 of 25 items; the miss was the stale pending row
crossings      pass
rtl            pass
power          pass     SRAM power is the Liberty's, so an estimate
lvs            pass     metal and vias traced to the cells' pins; the kit
                        has no LVS deck
parasitics     pass
corners        pass
macros         pass
electrical     open     slew over the limit on 542 pins at SS, worst
                        13.49 ns at the reset synchronizers' SETN pins;
                        six scan ports meet logic with no buffer
slack          open     see below
=============  =======  ===================================================

Every check marked pass above failed in the run itself on one item only:
its pending row, written before any routed database existed, had nothing
left under it. Those rows are removed.

Slack, in ns, as ``signoff`` printed it::

    fail setup/func/SS: -0.004267 ns (at least 0), launch3_ready to u_expand.u_release.release_select[7]$_SDFF_PN0_/D; 1 of 40121 endpoints miss
    fail output_setup/func/SS: -0.012654 ns (at least 0), u_expand.g_port[2].u_fifo.data_select[1]$_SDFF_PN0_/QN to launch2_data[86]; 6 of 2116 endpoints miss
    fail hold/func/SS: -0.0018 ns (at least 0), task0_data[58] to u_store.g_port[0].u_port.g_slot[3].slot_data[58]$_DFF_P_/D; 2 of 40115 endpoints miss
    fail hold/func/FF: -0.020727 ns (at least 0), u_store.g_bank[3].address_q[5]$_DFF_P_/QN to u_store.g_bank[3].g_sram[2].u_sram.u_macro/addr_in[5]; 103 of 40115 endpoints miss
    fail setup/shift/SS: -4.1557 ns (at least 0), presetn to u_sync_apb_reset.stage1$_SDFF_PN0_/D; 1 of 40119 endpoints miss
    fail output_setup/shift/SS: -0.98759 ns (at least 0), rst_n to launch2_valid; 45 of 2116 endpoints miss
    fail removal/shift/SS: -0.012572 ns (at least 0), presetn to u_pclk_reset.stage2$_DFF_PN0_/RESETN; 4 of 4 endpoints miss

and the same shift-mode misses at TT and FF, with three more items that
only the report's file, not yet written, names. In functional mode the
design misses setup by 4.3 ps on one input-port path and hold by 20.7 ps
at the fast corner on 103 SRAM input pins, before any ECO. The shift-mode
misses all start at the reset ports (``presetn``, ``rst_n``). The worst one
is a constraint fault: in shift, ``presetn`` carries half the 10 ns shift
period as its input delay against ``pclk``, and its path into the core
domain's synchronizer of the APB reset (``u_sync_apb_reset.stage1``) then
falls under the shift SDC's bound of one core period between the two
clocks, 1.176 ns, which the input delay alone exceeds::

                              5.0000    5.1409 v input external delay
                    0.0426    0.0003    5.3309 v u_sync_apb_reset.stage1$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_R)
                              1.1760    1.1760   max_delay
                                       -4.1557   slack (VIOLATED)

The output misses, from ``rst_n`` to the launch valid outputs, spend half
the period on each side, so they leave no time for the logic between; they
have not been read further. The slews of 13 ns are at the reset
synchronizers' SETN pins. The final database has two tie cells in all: one
TIEHIx1 drives 142 pins, SETN among them, and one TIELOx1 drives 97. The
resize stage now gives each tie load a cell of its own
(``repair_tie_fanout``, 239 cells on the stitched database); no routed
build has it yet, and the other slew misses have not been read.

Not checked
-----------

DRC, routing, IR drop, clocks, sdc, constrained, exceptions and mutants
had not reported when the session ended, and the sign-off run was lost
with it. They stay in signoff/pending.
