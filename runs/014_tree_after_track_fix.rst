Run 014: placement and clock tree with the macros on track
==========================================================

A second clean clone (commit ``d2fc5d2``) ran ``make cts``: the macros on
the M4 track grid of run 013, and a tree stage that reads its constraints
after estimating parasitics. It was stopped after the tree, since detailed
routing could not have finished within the session.

Tool lines
----------

::

    Swapped 18863 flops for SDFHx1, kept 14 synchronizer stages plain
    worst slack max 5.01                        (detailed placement)
    worst slack max -57.04                      (after the tree, before repair)
    worst slack min -109.87
    [INFO RSZ-0046] Found 6382 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6691 hold buffers.
    worst slack max -0.77                       (after repair)
    worst slack min 7.76

``make ci-flow`` on this build ended with ``0 failures`` (every macro pin on
a track, every chain from its input to its output), and
``signoff run --early`` on its stitched database passed placement,
exceptions, constrained and sdc in both modes.

Before and after
----------------

================================  ===========  ===========
Figure after the tree              Run 012      Run 014
================================  ===========  ===========
Setup WNS after placement          -7.5 ps      +5.0 ps
Hold endpoints before repair       6,171        6,382
Hold buffers inserted              6,060        6,691
Worst setup after repair           -0.8 ps      -0.8 ps
Worst hold after repair            +10.5 ps     +7.8 ps
Standard cells                     94,963       95,977
================================  ===========  ===========

Reading the constraints after the parasitics did not reduce the hold
buffers, so run 011's guess that the early port budgets caused most of them
was wrong. Their cause is still open: the gated subtrees spread over about
160 ps (run 009), and the hold repair margin is 15 ps at both corners.
