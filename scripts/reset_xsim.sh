#!/bin/bash
# ----------------------------------------------------------------------------
# reset_xsim.sh - four-state reset simulation of zts under Icarus
# ----------------------------------------------------------------------------

# Usage: reset_xsim.sh BUILD_DIR DESIGN_FILES...
set -u

build=$1
shift
mkdir -p "$build"

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
    echo "reset_xsim: Icarus Verilog not found"
    exit 1
fi

# The clock gates are kit cells, simulated from the kit's own models.
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
    echo "reset_xsim: kit cell models not found at $cells"
    exit 1
fi

# Compile the bench with the design and the X-filled SRAM models
if ! iverilog -g2012 -o "$build/zts_reset_xsim" -s zts_reset_xsim_tb \
        tb/zts_reset_xsim_tb.v "$@" "$cells" > "$build/compile.log" 2>&1; then
    tail -20 "$build/compile.log"
    echo "reset_xsim: compile failed"
    exit 1
fi

timeout 300 vvp -n "$build/zts_reset_xsim" > "$build/run.log" 2>&1
status=$?
grep '^XSIM' "$build/run.log"

# Only a last line of XSIM PASS passes.
last=$(grep '^XSIM' "$build/run.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "XSIM PASS" ]; then
    echo "reset_xsim: FAIL"
    exit 1
fi
echo "reset_xsim: PASS"
