Run 005: the floorplan check on a bad input
===========================================

``scripts/check_floorplan.py`` was run on a copy of the run 004 placement in
which the ``task0_valid`` pin had been moved from the west edge to the east
edge by a short odb script. The same check passes on the unchanged database.

Tool lines
----------

The check printed, and exited with status 1::

    FAIL  4173 pins on their group's edge, third and layers (task0_valid on east M4)
    1 failures

Figures
-------

===========================  ==============  ==============
Input                        Failures        Exit status
===========================  ==============  ==============
run 004, unchanged           0               0
run 004, pin moved east      1               1
===========================  ==============  ==============

Not checked
-----------

The chain checks were not exercised, since no scan chain exists yet.
