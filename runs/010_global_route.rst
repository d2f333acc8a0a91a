Run 010: global routing, its overflow and its repair
====================================================

The first global routes of the clock-tree database, judged before any
detailed routing. Two faults showed and were fixed in the stage script.

Overflow
--------

With a quarter of every layer held in reserve (the platform's setting, with
0.40 on M2), the first pass overflowed on the horizontal layers only::

    Layer   Resource   Demand   Usage (%)   Total Overflow
    M2        905301   340729      37.64%               95
    M4       1208957   374119      30.95%              413
    M6       1037068   464862      44.82%              796
    M7       1047515    79113       7.55%                0
    Total    7118312  2308197      32.43%             1306

Binned by 20 um, the overflow sat beside the east column of bank SRAMs
(x 180 to 200 um), over the west line buffers and the task ports of
task2 and task3 (x 20 to 60 um, y 20 to 100 um), and in two rows across
the middle of the macro field. These are the places where the pass-through
bus and the crossbars leave the SRAM pin edges eastward, over macros that
block M2 to M4, so M6 carries most of them. The layers were a third used,
so the reserve, not the demand, was short. The extra iterations cleared it
only after 12 rounds and 17 minutes in one build and had not cleared it
after 30 minutes in another.

With 0.10 held on M4 to M7, 0.25 on M3 and 0.40 on M2, the same database
routed with no overflow after eight extra rounds, in 4 min 35 s::

    M2   37.31%   0     M5   23.80%   0
    M3   42.28%   0     M6   36.13%   0
    M4   26.25%   0     M7    4.93%   0

Repair on global-route parasitics
---------------------------------

Without repair, setup read -366.9 ps on global-route parasitics (TNS
-45.2 ns) in the build whose routing had needed 17 minutes, on paths from
``u_expand.u_queue.read_pointer`` into the launch records, with slews of
500 ps on weakly driven long nets. The other build read -59.0 ps and 293
slew, capacitance or fanout violations, among them the reset synchronizers'
set pins at 5.9 ns of slew. repair_design had run over 20 minutes without
finishing while the routing still overflowed; without overflow it took
2.5 minutes::

    [INFO RSZ-0034] Found 82 slew violations.
    [INFO RSZ-0038] Inserted 165 buffers in 82 nets.
    worst slack max -58.99                        (before setup repair)
    [INFO RSZ-0094] Found 181 endpoints with setup violations.
    worst slack max 0.24                          (after, one minute)
    worst slack min -42.95
    tns max 0.00

The stage now repairs design rules, setup and hold on its own parasitics
and routes the changes incrementally. Hold was not repaired in this probe.
