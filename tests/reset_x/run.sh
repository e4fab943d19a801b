#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state reset simulation of the netlist and its bad case
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

part=${1:-all}
flow_dir=${FLOW_DIR:-build/flow}
check_db=${CHECK_DB:-$flow_dir/final/awasa_xip.odb}
work_dir=${RESET_X_DIR:-$flow_dir/reset_x}
cores=${CORES:-8,9}
threads=${THREADS:-2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_dir=$kit/sg13g2_sram/verilog

case $part in
    check|selftest|all) ;;
    *) echo "reset x: unknown part '$part' (check, selftest or all)"; exit 1 ;;
esac
for tool in openroad iverilog vvp python3; do
    command -v "$tool" > /dev/null || { echo "reset x: $tool not found"; exit 1; }
done
for input in "$check_db" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
             "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
             "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [[ -f $input ]] || { echo "reset x: missing $input"; exit 1; }
done
mkdir -p "$work_dir"

# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------
CHECK_DB=$check_db RESET_NETLIST=$work_dir/awasa_xip.v \
    taskset -c "$cores" openroad -no_init -no_splash -threads "$threads" -exit tests/reset_x/write_netlist.tcl \
    > "$work_dir/netlist.log" 2>&1 || { echo "reset x: write_verilog failed, see $work_dir/netlist.log"; exit 1; }

# The kit's flops and latches switch Q in zero time, so in Icarus a flop
# behind a deeper clock branch can take the value that its driver has just
# clocked in. A run-time copy of the models gives every Q and Q_N 0.1 ns.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work_dir/sg13g2_stdcell_delayed.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$work_dir/sg13g2_stdcell_delayed.v" || true)
left=$(grep -cE 'buf \((Q|Q_N), ' "$work_dir/sg13g2_stdcell_delayed.v" || true)
if (( delayed == 0 || left != 0 )); then
    echo "reset x: the Q delay edit matched $delayed outputs and left $left, the kit's models have changed"
    exit 1
fi

# The SRAMs use the kit's functional models, without timing checks.
build() {
    local netlist=$1 image=$2
    taskset -c "$cores" iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$image" \
        "$work_dir/sg13g2_stdcell_delayed.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
        "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$netlist" tests/reset_x/reset_x_tb.sv > "$image.log" 2>&1 \
        || { echo "reset x: iverilog failed, see $image.log"; exit 1; }
}

run() {
    local image=$1 log=$2
    taskset -c "${cores%%[,-]*}" vvp -n "$image" > "$log" 2>&1
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
status=0
if [[ $part != selftest ]]; then
    build "$work_dir/awasa_xip.v" "$work_dir/netlist.vvp"
    result=0
    run "$work_dir/netlist.vvp" "$work_dir/netlist_run.log" || result=$?
    cat "$work_dir/netlist_run.log"
    if (( result != 0 )) || ! grep -q "^reset_x: pass" "$work_dir/netlist_run.log"; then
        echo "reset x: FAIL on $check_db"
        status=1
    fi
fi

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------
# A code port state flop without reset must leave ahbc_hreadyout unknown.
if [[ $part != check ]]; then
    python3 tests/cases/reset_x_resetless_state.py "$work_dir/awasa_xip.v" "$work_dir/resetless_state.v"
    build "$work_dir/resetless_state.v" "$work_dir/resetless_state.vvp"
    if run "$work_dir/resetless_state.vvp" "$work_dir/resetless_state_run.log"; then
        echo "reset x: the bench passed the reset-less state flop"
        exit 1
    fi
    while read -r expected; do
        grep -qF -- "$expected" "$work_dir/resetless_state_run.log" \
            || { echo "reset x: the bad case did not report '$expected'"; exit 1; }
    done < tests/cases/reset_x_resetless_state.expect
    echo "reset_x_resetless_state: failed as expected"
fi

if [[ $part != selftest ]] && (( status == 0 )); then
    echo "reset x: pass"
fi
exit $status
