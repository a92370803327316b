#!/usr/bin/env bash
# FP32 adder lane unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/fp_add}
seed=${SEED:-1}
random=${RANDOM_PAIRS:-200000}

# Find the simulator wrapper
simulate=${SIMULATOR:-$root/tools/simulate}
if [ ! -x "$simulate" ]; then
    echo "fp_add: FAIL, no simulator wrapper at $simulate (see tools/README.rst)"
    exit 2
fi

# Find the kit cell model of the clock gate
: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts with the asap7 platform}"
cells=$(grep -l "^module ICGx1_ASAP7_75t_R " "$FLOW_HOME"/platforms/asap7/verilog/stdcell/*.v | head -n 1 || true)
if [ -z "$cells" ]; then
    echo "fp_add: FAIL, no kit model of ICGx1_ASAP7_75t_R under $FLOW_HOME/platforms/asap7"
    exit 2
fi

# Write the file list
mkdir -p "$build"
cat > "$build/files.f" <<LIST
$cells
$root/rtl/kva_clock_gate.sv
$root/rtl/kva_fp_add.sv
$root/rtl/kva_fp_round.sv
$here/tb_fp_add.sv
LIST

# Build and run
echo "fp_add: seed $seed, $random random pairs, log in $build/sim.log"
status=0
"$simulate" "$build/files.f" tb_fp_add "$build" "$seed" \
    "+cases=$root/tests/cases/fp_add_corners.txt" "+random=$random" "+seed=$seed" \
    2>&1 | tee "$build/sim.log" || status=$?

# Judge the log as well as the exit code
if [ "$status" -ne 0 ] || ! grep -q "^PASS$" "$build/sim.log"; then
    echo "fp_add: FAIL (exit $status)"
    exit 1
fi
echo "fp_add: PASS"
