Run 007: SLVT share of the placed design
========================================

``scripts/slvt_share.py`` counts the standard cells of a database by
threshold flavour (macros aside) and fails above the specification's 35%
SLVT. It ran on the run 004 placement, and on a copy of it in which four in
five RVT cells other than flops, taps and clock gates had been swapped to
their SLVT twins, which must fail.

Tool lines
----------

Run 004 placement::

    slvt_share: 82755 cells, RVT 70387, LVT 12356, SLVT 12 (0.01%), limit 35.0%
    slvt_share: PASS

The swapped copy (exit status 1)::

    slvt_share: 82755 cells, RVT 29217, LVT 12356, SLVT 41182 (49.76%), limit 35.0%
    slvt_share: FAIL

Not checked
-----------

Tap cells are counted with the RVT cells. The routed design does not exist
yet, so this is the placed share only.
