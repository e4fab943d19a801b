#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the unit tests of the crossing, PHY and configuration units
# ============================================================================

set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${root}/build/units"
cells="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
rtl="${root}/rtl"
tests="${root}/tests/units"
mkdir -p "${build}"

total_passed=0
total_failed=0

# ----------------------------------------------------------------------------
# Build: name, top, extra Verilator options, then the sources
# ----------------------------------------------------------------------------
build_bench() {
    local name="$1" top="$2" options="$3"
    shift 3
    mkdir -p "${build}/${name}"
    # shellcheck disable=SC2086
    if ! verilator --binary --timing -j 1 -CFLAGS -O0 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
            ${options} --top-module "${top}" --Mdir "${build}/${name}/obj" -o bench \
            "$@" > "${build}/${name}/build.log" 2>&1; then
        tail -20 "${build}/${name}/build.log"
        echo "FAIL ${name}: build"
        total_failed=$((total_failed + 1))
        return 1
    fi
    return 0
}

# ----------------------------------------------------------------------------
# Run: name, expected result (pass or fail), then plusargs
# ----------------------------------------------------------------------------
run_bench() {
    local name="$1" expect="$2" label="$3"
    shift 3
    local log="${build}/${name}/${label}.log"
    local summary passed failed
    (cd "${root}" && "${build}/${name}/obj/bench" +verilator+quiet "$@") > "${log}" 2>&1
    summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "${log}" | tail -1)"
    if [[ ! "${summary}" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        echo "FAIL ${name} ${label}: no summary line"
        total_failed=$((total_failed + 1))
        return
    fi
    passed="${BASH_REMATCH[1]}"
    failed="${BASH_REMATCH[2]}"

    # A run on a bad input must be seen to fail, and then counts as one pass
    if [[ "${expect}" == "fail" ]]; then
        if [[ "${failed}" != "0" ]] && grep -q '^BENCH FAIL$' "${log}"; then
            echo "pass ${name} ${label}: fails as it must (${failed} checks)"
            total_passed=$((total_passed + 1))
        else
            echo "FAIL ${name} ${label}: passed on a bad input"
            total_failed=$((total_failed + 1))
        fi
        return
    fi

    grep -E '^FAIL' "${log}" | head -20
    if [[ "${failed}" == "0" ]] && grep -q '^BENCH PASS$' "${log}"; then
        echo "pass ${name} ${label}: ${passed} checks"
    else
        echo "FAIL ${name} ${label}: ${failed} of $((passed + failed)) checks"
    fi
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
    if ! grep -qE '^BENCH (PASS|FAIL)$' "${log}"; then
        total_failed=$((total_failed + 1))
    fi
}

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

if build_bench async_fifo async_fifo_tb "" "${tests}/async_fifo_tb.sv" \
        "${rtl}/xip_async_fifo.sv" "${rtl}/xip_sync.sv" "${rtl}/xip_reset_sync.sv" \
        "${rtl}/xip_clock_gate.sv" "${cells}/sg13g2_stdcell.v" "${cells}/sg13g2_udp.v"; then
    run_bench async_fifo pass seed1 +seed=1
    run_bench async_fifo pass seed2 +seed=2
    run_bench async_fifo pass seed3 +seed=3
    # Resets of 30 ns are far below the specification's minimum and must lose data
    run_bench async_fifo fail short_resets +seed=3 +core_reset_ns=30 +phy_reset_ns=30
fi

if build_bench flash_seq flash_seq_tb "" "${tests}/flash_seq_tb.sv" \
        "${rtl}/xip_flash_seq.sv" "${rtl}/xip_sync.sv" "${rtl}/xip_reset_sync.sv" \
        "${rtl}/xip_clock_gate.sv" "${cells}/sg13g2_stdcell.v" "${cells}/sg13g2_udp.v"; then
    run_bench flash_seq pass seed1 +seed=1
    run_bench flash_seq pass seed2 +seed=2
fi

if build_bench cfg_parser cfg_parser_tb "" "${tests}/cfg_parser_tb.sv" \
        "${rtl}/xip_cfg_parser.sv" "${rtl}/xip_clock_gate.sv" \
        "${cells}/sg13g2_stdcell.v" "${cells}/sg13g2_udp.v"; then
    run_bench cfg_parser pass seed1 +seed=1
    run_bench cfg_parser pass seed2 +seed=2
fi

for windows in 4 8 12; do
    if build_bench "window_map_${windows}" window_map_tb "-GNUM_WINDOWS=${windows}" \
            "${tests}/window_map_tb.sv" "${rtl}/xip_window_map.sv"; then
        run_bench "window_map_${windows}" pass seed1 +seed=1
    fi
done

echo "${total_passed} passed, ${total_failed} failed"
if [[ "${total_failed}" != "0" || "${total_passed}" == "0" ]]; then
    exit 1
fi
