#!/usr/bin/env bash
# ============================================================================
# check_views.sh
# Hand-off views check and its bad cases
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

part=${1:-}
case $part in
    check|selftest) ;;
    *) echo "check views: unknown part '$part' (check or selftest)"; exit 1 ;;
esac
for name in VIEWS_LEVEL VIEWS_DIR VIEWS_CHECK VIEWS_DB VIEWS_MODEL_SDC VIEWS_CORNERS VIEWS_CHECK_LOAD \
            VIEWS_TOLERANCE_PS VIEWS_TECH_LEF VIEWS_CELL_LEF VIEWS_PLATFORM_DIR VIEWS_CHIP_RUN_UM \
            RUN_STAGE OPENROAD STA; do
    [[ -n ${!name:-} ]] || { echo "FAIL: $name is not set"; exit 1; }
done
for tool in openroad sta python3; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
mkdir -p "$VIEWS_CHECK"
slow=$(echo $VIEWS_CORNERS | cut -d' ' -f1)
slow_libs_name=VIEWS_LIBS_$slow

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------
# Clocks and case analysis of the mode, and the wrapper around the model
conditions() {
    $RUN_STAGE check_conditions --dir "$VIEWS_CHECK" \
        --outputs "$VIEWS_CHECK/conditions.sdc" "$VIEWS_CHECK/wrapper.v" \
        --inputs "$VIEWS_DB" "$VIEWS_MODEL_SDC" /opt/signoff/sdc.tcl ${!slow_libs_name} tests/check_views.tcl \
        -- env CHECK_VIEWS_PART=conditions CHECK_DB="$VIEWS_DB" CHECK_SDC="$VIEWS_MODEL_SDC" \
            CHECK_LIBS="${!slow_libs_name}" CHECK_WORK="$VIEWS_CHECK" $OPENROAD tests/check_views.tcl \
        > "$VIEWS_CHECK/conditions.out" 2>&1
}

# The block's own port timing at one corner
block_timing() {
    local corner=$1 libs_name=VIEWS_LIBS_$1
    local spef=$VIEWS_DIR/${VIEWS_LEVEL}_$corner.spef
    mkdir -p "$VIEWS_CHECK/$corner"
    $RUN_STAGE check_block --dir "$VIEWS_CHECK/$corner" --outputs "$VIEWS_CHECK/$corner/block.tsv" \
        --inputs "$VIEWS_DB" "$spef" ${!libs_name} "$VIEWS_CHECK/conditions.sdc" tests/check_views.tcl \
        -- env CHECK_VIEWS_PART=block CHECK_DB="$VIEWS_DB" CHECK_SPEF="$spef" CHECK_LIBS="${!libs_name}" \
            CHECK_WORK="$VIEWS_CHECK" CHECK_LOAD="$VIEWS_CHECK_LOAD" CHECK_TIMING="$VIEWS_CHECK/$corner/block.tsv" \
            $OPENROAD tests/check_views.tcl \
        > "$VIEWS_CHECK/$corner/block.out" 2>&1
}

# A model's port timing, and its comparison with the block's
compare_model() {
    local corner=$1 model=$2 out=$3
    CHECK_VIEWS_PART=model CHECK_MODEL="$model" CHECK_WORK="$VIEWS_CHECK" CHECK_LOAD="$VIEWS_CHECK_LOAD" \
        CHECK_TIMING="$out.tsv" $STA tests/check_views.tcl > "$out.log" 2>&1 \
        || { echo "FAIL: the model side did not run, see $out.log"; return 1; }
    python3 tests/check_views.py --corner "$corner" --block "$VIEWS_CHECK/$corner/block.tsv" \
        --model "$out.tsv" --tolerance-ps "$VIEWS_TOLERANCE_PS" > "$out.txt" 2>&1
}

# The abstract read back, its antenna figures against the database, and the
# chip top that routes into some of its pins
abstract() {
    local lef=$1 out=$2 work=$3 status=0
    mkdir -p "$work"
    CHECK_VIEWS_PART=lef CHECK_DB="$VIEWS_DB" CHECK_TECH_LEF="$VIEWS_TECH_LEF" CHECK_LEF="$lef" \
        $OPENROAD tests/check_views.tcl > "$out" 2>&1 || status=1
    $OPENROAD -python tests/check_views_antennas.py --db "$VIEWS_DB" --tech-lef "$VIEWS_TECH_LEF" --lef "$lef" \
        --pins "$work/chip_pins.tsv" >> "$out" 2>&1 || status=1
    if [[ -f $work/chip_pins.tsv ]]; then
        CHECK_VIEWS_PART=chip CHIP_TECH_LEF="$VIEWS_TECH_LEF" CHIP_CELL_LEF="$VIEWS_CELL_LEF" CHIP_ABSTRACT="$lef" \
            CHIP_PLATFORM_DIR="$VIEWS_PLATFORM_DIR" CHIP_PINS="$work/chip_pins.tsv" CHIP_WORK="$work" \
            CHIP_RUN_UM="$VIEWS_CHIP_RUN_UM" $OPENROAD tests/check_views.tcl >> "$out" 2>&1 || status=1
    else
        echo "FAIL: no pins for the chip top" >> "$out"
        status=1
    fi
    return $status
}

conditions || { echo "FAIL: the mode's clocks were not read, see $VIEWS_CHECK/conditions.out"; exit 1; }

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
if [[ $part == check ]]; then
    status=0
    rm -f "$VIEWS_CHECK/chip/chip_pins.tsv"
    if abstract "$VIEWS_DIR/$VIEWS_LEVEL.lef" "$VIEWS_CHECK/abstract.log" "$VIEWS_CHECK/chip"; then
        grep -E '^(abstract|chip):' "$VIEWS_CHECK/abstract.log"
    else
        grep '^FAIL' "$VIEWS_CHECK/abstract.log" || echo "FAIL: the abstract check did not run, see $VIEWS_CHECK/abstract.log"
        status=1
    fi
    for corner in $VIEWS_CORNERS; do
        if ! block_timing "$corner"; then
            echo "FAIL: the block's port timing at $corner did not run, see $VIEWS_CHECK/$corner/block.out"
            status=1
            continue
        fi
        compare_model "$corner" "$VIEWS_DIR/${VIEWS_LEVEL}_$corner.lib" "$VIEWS_CHECK/$corner/model" || status=1
        [[ -f $VIEWS_CHECK/$corner/model.txt ]] && cat "$VIEWS_CHECK/$corner/model.txt"
    done
    (( status )) && echo "views check: FAIL" || echo "views check: pass"
    exit $status
fi

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# A model case writes a spoiled copy of the slow model, an abstract case a
# spoiled copy of the abstract.
mkdir -p "$VIEWS_CHECK/cases"
block_timing "$slow" || { echo "FAIL: the block's port timing at $slow did not run"; exit 1; }
cases=$(ls tests/cases/views_*.expect 2> /dev/null)
[[ -n $cases ]] || { echo "FAIL: no bad case in tests/cases"; exit 1; }
for expect in $cases; do
    case=$(basename "$expect" .expect)
    out=$VIEWS_CHECK/cases/$case
    good_model=$VIEWS_DIR/${VIEWS_LEVEL}_$slow.lib
    case $case in
        views_model_*) good=$good_model; bad=$out.lib ;;
        views_lef_*)   good=$VIEWS_DIR/$VIEWS_LEVEL.lef; bad=$out.lef ;;
        *) echo "$case: neither a model nor an abstract case"; exit 1 ;;
    esac
    rm -f "$bad"
    built=1
    if [[ -f tests/cases/$case.py ]]; then
        python3 "tests/cases/$case.py" "$good" "$bad" > "$out.build.log" 2>&1 || built=0
    elif [[ -f tests/cases/$case.tcl ]]; then
        VIEWS_LEVEL=$VIEWS_LEVEL VIEWS_CORNER=$slow VIEWS_DB=$VIEWS_DB VIEWS_LIBS="${!slow_libs_name}" \
            VIEWS_MODEL_SDC_SOURCE=$VIEWS_MODEL_SDC VIEWS_SPEF=$VIEWS_DIR/${VIEWS_LEVEL}_$slow.spef CASE_OUT=$bad \
            $OPENROAD "tests/cases/$case.tcl" > "$out.build.log" 2>&1 || built=0
    else
        echo "$case: no script"; exit 1
    fi
    (( built )) && [[ -f $bad ]] || { echo "$case: the bad view was not built, see $out.build.log"; exit 1; }

    if [[ $case == views_model_* ]]; then
        compare_model "$slow" "$bad" "$out" && { echo "$case: the check passed a bad model"; exit 1; }
        report=$out.txt
    else
        rm -f "$out.chip/chip_pins.tsv"
        abstract "$bad" "$out.log" "$out.chip" && { echo "$case: the check passed a bad abstract"; exit 1; }
        report=$out.log
    fi
    while read -r expected; do
        grep -qF -- "FAIL: $expected" "$report" || { echo "$case: the check did not report '$expected'"; exit 1; }
    done < "$expect"
    echo "$case: failed as expected"
done
