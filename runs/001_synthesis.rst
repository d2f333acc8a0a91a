Run 001: first synthesis of the full RTL
=========================================

The full RTL was synthesized with ORFS (slang front end, RTL files in design
order, macros as black boxes from their LEF and Liberty views) at the slow
corner, with the ABC script that maps for delay, no adder map and RVT as the
first threshold voltage. SLVT, LVT flops and DFFHQx4 were kept out of
synthesis, so that every flop is an RVT DFFHQNx1 with a scan twin and SLVT is
left to timing repair.

Tool lines
----------

The Yosys statistics end with these lines::

       78104 2.82E+04 cells
           4    1.516   DFFASRHQNx1_ASAP7_75t_R
       18857  5.5E+03   DFFHQNx1_ASAP7_75t_R
          36    9.448   ICGx1_ASAP7_75t_R
           4 6.07E+03   fakeram7_64x256
          16  1.1E+04   fakeram_256x64
           2  550.376   fakeregfile_128x64
     Chip area for module '\athabasca': 28216.237260

Figures
-------

The netlist is compared with the plan's estimates in the table below.

===========================  ==========  ==========
Figure                       Plan        Run 001
===========================  ==========  ==========
Standard cells               50,000      78,082
Flops                        13,200      18,861
Standard-cell area (um2)     8,500       10,592
Macro area (um2)             18,022      18,022
LVT share of cells           none set    11.6%
SLVT share of cells          under 35%   0%
Synthesis time               none set    2 min 13 s
===========================  ==========  ==========

The four asynchronous-reset flops are the two reset synchronizers, which stay
out of the scan chains. The 36 clock gates are the RTL's own ``clock_gate``
instances. About 11,800 inverters and 5,600 buffers come from the mapping;
most inverters turn the DFFHQNx1 QN output into Q.

Cause and consequence
---------------------

The cell count is 1.56 times the estimate and within the specification's
ceiling of 100,000 (150,000 allowed in the synthesized netlist). The flop
count is 43% above the plan, which the RTL's credit FIFOs, launch queue and
per-stream state account for. The floorplan script derives the outline from
this netlist: a core of 275.94 x 220.59 um at 47.00% utilization.

Number of bank groups
---------------------

``BANK_GROUPS`` is kept at 4. A generic Yosys synthesis of the same RTL with
three bank groups gave 78,038 generic cells against 65,312 with four, since
the beat address then needs a division and a remainder by three, and it has
18 macros instead of 22. Four groups are therefore nearer both the 50,000
cells and the 22 macros of the plan. With four groups the count stays 1.56
times the estimate; the estimate is not a limit, and the design is neither
padded nor cut to reach it.

Not checked
-----------

Equivalence of the netlist with the RTL and the gate-level bench were not run
here.
