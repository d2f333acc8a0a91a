Run 006: four-state simulation after reset
==========================================

``scripts/four_state.sh`` builds the RTL with Icarus Verilog and the macro
models, holds both resets low for 40 ns with every input idle, releases them,
and samples 30 control outputs (ready and valid of every port, the launch
flags, ``l2_wlast``, ``apb_pready`` and ``apb_pslverr``) at 200 falling edges
of ``clk`` from 200 ns after the release. It ran on the RTL of commit
``1437d7b``, once as written and once with ``+no_reset``, which never asserts
either reset and so must fail.

Tool lines
----------

As written::

    four_state: 200 samples of 30 control outputs, 0 unknown
    four_state: PASS

With ``+no_reset`` (exit status 1)::

    four_state: 200 samples of 30 control outputs, 1800 unknown
    FATAL: tests/four_state_tb.sv:93: four_state: FAIL

Not checked
-----------

The run is on the RTL, not on the synthesized or final netlist. Data and
address outputs are not sampled.
