Run 015: delay cells for hold repair
====================================

The hold buffers of run 014 were counted by what they drive, on the
clock-tree database of the release build of commit ``a0e0e39`` (run 016),
whose tree stage is the same as run 014's. The tree stage was then run again
on the same placement with the kit's delay cells (HB1xp67 to HB4xp67, RVT)
freed for repair. The platform's own list of cells kept from use bars them
with every other fractional drive.

Where the hold buffers go
-------------------------

The loads of the 6,691 hold buffers, by pin:

=====================================  =======
Load                                    Pins
=====================================  =======
Another hold buffer                     4,070
Scan flop D                             3,510
Combinational input                     4,382
Scan flop SI                              776
SRAM write data and address               470
=====================================  =======

Of the buffers on a flop's D pin, 2,717 feed the payload store's slot
registers, which sit behind clock gates whose trees arrive 547 to 586 ps
at SS against a free-tree mean of 539 ps (placement parasitics). Their
write data comes straight from free-tree registers, with no logic between.
Chains of two or more buffers on one endpoint are common, since a BUFx2
gives only a few picoseconds at the fast corner.

Tool lines
----------

::

    [INFO RSZ-0046] Found 6382 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4884 hold buffers.
    worst slack max -0.76
    worst slack min 8.94

Before and after
----------------

================================  ===========  ===========
Figure after the tree              Run 014      Run 015
================================  ===========  ===========
Hold endpoints before repair       6,382        6,382
Hold buffers inserted              6,691        4,884
Worst setup after repair           -0.8 ps      -0.8 ps
Worst hold after repair            +7.8 ps      +8.9 ps
================================  ===========  ===========

The delay cells took 1,807 cells off the tree stage, with setup unchanged.
They are freed from the tree stage on (tree, global route and ECO). The
global-route stage of this run was stopped during its hold repair, to leave
memory to the release build's detailed routing, so its figures are not
known. The gated subtrees' spread is left as it is. The payload store's
slots are the place to balance first.
