#!/usr/bin/env bash
# ============================================================================
# four_state.sh : Icarus four-state run after reset
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

build=${FOUR_STATE_BUILD:-build/four_state}
mkdir -p "$build"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv tb/models/icg_cell.sv"

# shellcheck disable=SC2086
iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb $models $rtl tests/four_state_tb.sv
vvp -n "$build/four_state.vvp" "$@" | tee "$build/four_state.log"
grep -q "^four_state: PASS" "$build/four_state.log"
