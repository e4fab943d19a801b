#!/usr/bin/env bash
# ============================================================================
# run.sh
# Scan shift simulation of the stitched netlist and its bad case
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

flow_dir=${FLOW_DIR:-build/flow}
stitched_db=${STITCHED_DB:-$flow_dir/place/awasa_xip_stitched.odb}
chain_report=${CHAIN_REPORT:-$flow_dir/reports/scan_chains.rpt}
chain_order=${CHAIN_ORDER:-$flow_dir/reports/scan_chains_order.txt}
work_dir=${SHIFT_DIR:-$flow_dir/scan_shift}
cores=${CORES:-8,9}
threads=${THREADS:-2}
platform_dir=$FLOW_HOME/platforms/ihp-sg13g2

for input in "$stitched_db" "$chain_report" "$chain_order"; do
    [[ -f $input ]] || { echo "scan shift: missing $input"; exit 1; }
done
mkdir -p "$work_dir"

# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------
STITCHED_DB=$stitched_db SHIFT_NETLIST=$work_dir/awasa_xip_stitched.v \
    taskset -c "$cores" openroad -no_init -no_splash -threads "$threads" -exit tests/scan_shift/write_netlist.tcl \
    > "$work_dir/netlist.log" 2>&1 || { echo "scan shift: write_verilog failed, see $work_dir/netlist.log"; exit 1; }

# read_liberty models every cell that the netlist uses but the clock gate,
# whose model is written by hand. The SRAMs are empty black boxes.
taskset -c "$cores" yosys -q -l "$work_dir/models.log" -p "
    read_liberty -ignore_miss_func $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    write_verilog -noattr $work_dir/cells.v
    design -reset
    read_liberty -lib $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -lib $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
    write_verilog -noattr -blackboxes $work_dir/macros.v"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Cells that read_liberty left empty and the netlist still uses would shift
# nothing, so they stop the run.
used=$(grep -oE '^ *sg13g2_[a-z0-9_]+' "$work_dir/awasa_xip_stitched.v" | sort -u)
for cell in $used; do
    [[ $cell == sg13g2_slgcp_1 ]] && continue
    awk -v cell="$cell" '$1 == "module" && index($2, cell "(") == 1 { found = 1; next }
        found && /endmodule/ { exit } found && /assign|always/ { modelled = 1 }
        END { exit !modelled }' "$work_dir/cells.v" \
        || { echo "scan shift: no model of $cell"; exit 1; }
done

build() {
    local netlist=$1 model_dir=$2
    taskset -c "$cores" verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH \
        --timescale 1ns/1ps --x-assign unique --x-initial unique --Mdir "$model_dir" -o scan_shift \
        "$work_dir/cells.v" "$work_dir/macros.v" tests/scan_shift/sg13g2_slgcp_1.v "$netlist" \
        tests/scan_shift/scan_shift_tb.sv > "$model_dir.log" 2>&1 \
        || { echo "scan shift: verilator failed, see $model_dir.log"; exit 1; }
}

run() {
    local model_dir=$1 log=$2
    taskset -c "$cores" "$model_dir/scan_shift" +report="$chain_report" +verilator+rand+reset+2 > "$log" 2>&1
}

build "$work_dir/awasa_xip_stitched.v" "$work_dir/stitched"
status=0
run "$work_dir/stitched" "$work_dir/stitched_run.log" || status=$?
cat "$work_dir/stitched_run.log"
if (( status != 0 )) || ! grep -qE "^9 passed, 0 failed" "$work_dir/stitched_run.log"; then
    echo "scan shift: FAIL on the stitched netlist"
    exit 1
fi

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------
# Chain 0 with two neighbours' SCD nets exchanged must fail, alone.
python3 tests/cases/scan_shift_swapped_neighbours.py "$work_dir/awasa_xip_stitched.v" "$chain_order" \
    "$work_dir/swapped_neighbours.v"
build "$work_dir/swapped_neighbours.v" "$work_dir/swapped"
if run "$work_dir/swapped" "$work_dir/swapped_run.log"; then
    echo "scan shift: the bench passed the swapped neighbours"
    exit 1
fi
while read -r expected; do
    grep -qF -- "$expected" "$work_dir/swapped_run.log" \
        || { echo "scan shift: the bad case did not report '$expected'"; exit 1; }
done < tests/cases/scan_shift_swapped_neighbours.expect
echo "scan_shift_swapped_neighbours: failed as expected"
echo "scan shift: pass"
