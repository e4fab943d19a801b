#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the AES engine unit test
# ============================================================================

set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${root}/build/aes/unit"
cells="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "${build}"

# Vectors must match their generator
if ! python3 "${root}/tests/aes/make_vectors.py" --check; then
    echo "0 passed, 1 failed"
    exit 1
fi

if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
        --top-module aes_tb --Mdir "${build}/obj" -o aes_tb \
        "${root}/tests/aes/aes_tb.sv" \
        "${root}/rtl/xip_aes_ctr.sv" \
        "${root}/rtl/xip_aes_sbox.sv" \
        "${root}/rtl/xip_clock_gate.sv" \
        "${cells}/sg13g2_stdcell.v" \
        "${cells}/sg13g2_udp.v" > "${build}/build.log" 2>&1; then
    tail -20 "${build}/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

cd "${root}"
"${build}/obj/aes_tb" +verilator+quiet "+vectors=${root}/tests/cases/aes_vectors.txt" > "${build}/run.log" 2>&1
status=$?
grep -vE '^(- |[0-9]+ passed, [0-9]+ failed$)' "${build}/run.log"

# The bench's own count, or one failure when the run ended without it
summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "${build}/run.log" | tail -1)"
if [[ ${status} -ne 0 || ! "${summary}" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    echo "0 passed, 1 failed"
    exit 1
fi
echo "${summary}"
if [[ "${BASH_REMATCH[2]}" != "0" || "${BASH_REMATCH[1]}" == "0" ]]; then
    exit 1
fi
