#!/bin/sh
# Protocol model checks
set -u

models=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$models/../build/models}
mkdir -p "$work"
failures=0

# Run one model: name, source, expected result (pass or the failing
# invariant), then sed edits of its constants.
check() {
    name=$1
    source=$2
    expect=$3
    edits=$4
    echo "model $name: generating"
    sed "$edits" "$models/$source" > "$work/$name.m"
    if ! rumur --threads 4 --deadlock-detection stuck --pack-state off \
            --set-capacity 4294967296 --output "$work/$name.c" "$work/$name.m" \
            > "$work/$name.gen.log" 2>&1; then
        echo "model $name: FAIL (generation, see $work/$name.gen.log)"
        failures=$((failures + 1))
        return
    fi
    echo "model $name: compiling"
    if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
            > "$work/$name.cc.log" 2>&1; then
        echo "model $name: FAIL (compile, see $work/$name.cc.log)"
        failures=$((failures + 1))
        return
    fi
    echo "model $name: checking (4 threads, 300 s limit)"
    start=$(date +%s)
    timeout 300 "$work/$name" > "$work/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/$name.log" | tail -1)
    found=$(grep -A2 'error trace for the error' "$work/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')

    # Classify the result
    if [ "$status" -eq 124 ]; then
        echo "model $name: FAIL (time-out after $seconds s)"
        failures=$((failures + 1))
    elif [ -z "$states" ]; then
        echo "model $name: FAIL (no summary, exit $status, see $work/$name.log)"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
            echo "model $name: PASS ($states states, $seconds s)"
        else
            echo "model $name: FAIL ($found, $states states, $seconds s)"
            failures=$((failures + 1))
        fi
    else
        case "$found" in
        *"$expect"*)
            echo "model $name: PASS, fails as expected ($found, $states states, $seconds s)"
            ;;
        *)
            echo "model $name: FAIL (expected \"$expect\", got \"${found:-no error}\")"
            failures=$((failures + 1))
            ;;
        esac
    fi
}

# Message model, in three configurations of one set of one way
small='s/LINE_COUNT: 3;/LINE_COUNT: 2;/;s/WAY_COUNT: 2;/WAY_COUNT: 1;/;s/INV_DEPTH: 2;/INV_DEPTH: 1;/;s/ACK_DEPTH: 2;/ACK_DEPTH: 1;/'
check messages_reset tsf_messages.m pass \
    "$small;s/CORE_RESETS: true;/CORE_RESETS: false;/;s/PARITY_ERRORS: 1;/PARITY_ERRORS: 0;/"
check messages_active tsf_messages.m pass \
    "$small;s/BLOCK_RESETS: true;/BLOCK_RESETS: false;/;s/PARITY_ERRORS: 1;/PARITY_ERRORS: 0;/;s/SNOOP_SLOTS: 2;/SNOOP_SLOTS: 1;/"
check messages_parity tsf_messages.m pass \
    "$small;s/BLOCK_RESETS: true;/BLOCK_RESETS: false;/;s/CORE_RESETS: true;/CORE_RESETS: false;/;s/SNOOP_SLOTS: 2;/SNOOP_SLOTS: 1;/"

# Bank pipeline, with and without forwarding
check pipeline tsf_pipeline.m pass ''
check pipeline_unforwarded tsf_pipeline.m 'filter covers every holder' \
    's/FORWARD: true;/FORWARD: false;/'

if [ "$failures" -ne 0 ]; then
    echo "models: $failures FAILED"
    exit 1
fi
echo "models: all PASS"
