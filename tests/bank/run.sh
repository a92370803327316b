#!/usr/bin/env bash
# Bank testbench run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/bank_tb}
seeds=${SEEDS:-"1 2 3"}

# The clock gate instantiates a kit cell, whose model comes from the installed platform.
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_model" ]; then
    echo "run.sh: cell model not found: $cell_model" >&2
    exit 1
fi

sources=(
    "$rtl/kva_bank.sv"
    "$rtl/kva_bank_input.sv"
    "$rtl/kva_bank_issue.sv"
    "$rtl/kva_bank_tag.sv"
    "$rtl/kva_bank_update.sv"
    "$rtl/kva_bank_result.sv"
    "$rtl/kva_bank_sweep.sv"
    "$rtl/kva_fp_add.sv"
    "$rtl/kva_fp_round.sv"
    "$rtl/kva_sram_1p.sv"
    "$rtl/kva_clock_gate.sv"
    "$rtl/kva_reset_sync.sv"
    "$root/models/fakeram_256x128.sv"
    "$root/models/fakeram_256x64.sv"
    "$cell_model"
    "$root/tests/bank/kva_bank_tb.sv"
)

# Build the derivative when its define is given
defines=(-DBANK_PROBES)
for define in ${BANK_DEFINES:-}; do
    defines+=("-D$define")
done
if [[ " ${BANK_DEFINES:-} " == *" KVA_WIDE_ACCUMULATORS "* ]]; then
    sources+=("$root/models/fakeram7_256x256.sv")
fi

echo "run.sh: building in $build${BANK_DEFINES:+ with $BANK_DEFINES}"
mkdir -p "$build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    "${defines[@]}" --top-module kva_bank_tb -Mdir "$build" -o kva_bank_tb \
    "${sources[@]}" > "$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    echo "run.sh: build failed"
    exit 1
}

status=0
for seed in $seeds; do
    echo "run.sh: seed $seed"
    log="$build/seed_$seed.log"
    # Start every register and memory from a random state.
    if ! "$build/kva_bank_tb" "+seed=$seed" "+verilator+rand+reset+2" "+verilator+seed+$seed" > "$log" 2>&1; then
        status=1
    fi
    grep -v '^- ' "$log" | grep -v '^$' || true
    if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" != "BENCH PASS" ]; then
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "run.sh: FAIL"
else
    echo "run.sh: PASS"
fi
exit $status
