#!/bin/sh
# Protocol model checks
set -u

models=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$models/../build/models}
mkdir -p "$work"
selected=" $* "
failures=0

# Run one model: name, source, expected result (pass, or the errors it may
# fail with, separated by |), then sed edits of its constants. Names given
# on the command line restrict the run to those models.
check() {
    name=$1
    source=$2
    expect=$3
    edits=$4
    if [ "$selected" != "  " ]; then
        case "$selected" in
        *" $name "*) ;;
        *) return ;;
        esac
    fi
    echo "model $name: generating"
    sed "$edits" "$models/$source" > "$work/$name.m"

    # check that every edit changed its line
    wanted=$(printf '%s\n' "$edits" | grep -o '\(^\|;\)s/' | wc -l)
    changed=$(diff "$models/$source" "$work/$name.m" | grep -c '^>')
    if [ "$changed" -ne "$wanted" ]; then
        echo "model $name: FAIL ($changed of $wanted constant edits applied)"
        failures=$((failures + 1))
        return
    fi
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
        # match the error against each expected one
        rest=$expect
        matched=no
        while [ -n "$found" ]; do
            alternative=${rest%%|*}
            case "$found" in
            *"$alternative"*) matched=yes ;;
            esac
            [ "$rest" = "$alternative" ] && break
            rest=${rest#*|}
        done
        if [ "$matched" = yes ]; then
            echo "model $name: PASS, fails as expected ($found, $states states, $seconds s)"
        else
            echo "model $name: FAIL (expected \"$expect\", got \"${found:-no error}\")"
            failures=$((failures + 1))
        fi
    fi
}

# Message model on one set of one way, with one feature group per run
small='s/LINE_COUNT: 3;/LINE_COUNT: 2;/;s/WAY_COUNT: 2;/WAY_COUNT: 1;/;s/INV_DEPTH: 2;/INV_DEPTH: 1;/;s/ACK_DEPTH: 2;/ACK_DEPTH: 1;/'
one_slot='s/SNOOP_SLOTS: 2;/SNOOP_SLOTS: 1;/'
no_retry='s/VICTIM_FULL_RETRY: true;/VICTIM_FULL_RETRY: false;/'
no_block_reset='s/BLOCK_RESETS: true;/BLOCK_RESETS: false;/'
no_core_reset='s/CORE_RESETS: true;/CORE_RESETS: false;/'
no_parity='s/PARITY_ERRORS: 1;/PARITY_ERRORS: 0;/'
reset="$small;$no_core_reset;$no_parity;$no_retry"
reset_retry="$small;$no_core_reset;$no_parity;$one_slot"
active="$small;$no_block_reset;$no_parity;$one_slot"
parity="$small;$no_block_reset;$no_core_reset;$one_slot;$no_retry"
reset_parity="$small;$no_core_reset;$one_slot;$no_retry"

check messages_reset tsf_messages.m pass "$reset"
check messages_reset_retry tsf_messages.m pass "$reset_retry"
check messages_active tsf_messages.m pass "$active"
check messages_parity tsf_messages.m pass "$parity"
check messages_reset_parity tsf_messages.m pass "$reset_parity"

# Each flush-all, walker and fill port rule taken out must fail. An early
# flush-all acknowledge shows as either of two errors, depending on threads.
early_ack='core keeps a line after the completion of a write to it|fill response for a walk that sent no CACHE'
check messages_no_delivery_rule tsf_messages.m "$early_ack" \
    "$reset_parity;s/FLUSH_ACK_AFTER_DELIVERY: true;/FLUSH_ACK_AFTER_DELIVERY: false;/;s/FLUSH_ACK_WITHIN_SWEEP: true;/FLUSH_ACK_WITHIN_SWEEP: false;/"
check messages_late_flush_ack tsf_messages.m "$early_ack" \
    "$reset_parity;s/FLUSH_ACK_WITHIN_SWEEP: true;/FLUSH_ACK_WITHIN_SWEEP: false;/"
check messages_lost_cache tsf_messages.m deadlock \
    "$reset;s/WALKER_DROPS_LOST_CACHE: true;/WALKER_DROPS_LOST_CACHE: false;/"
check messages_inactive_fill_port tsf_messages.m 'fill response for a walk that sent no CACHE' \
    "$active;s/FILL_PORT_DROPS_INACTIVE: true;/FILL_PORT_DROPS_INACTIVE: false;/"

# Bank pipeline, with and without forwarding and the victim retry
check pipeline tsf_pipeline.m pass ''
check pipeline_unforwarded tsf_pipeline.m 'filter covers every holder' \
    's/FORWARD: true;/FORWARD: false;/'
check pipeline_no_victim_retry tsf_pipeline.m 'filter covers every holder' \
    's/VICTIM_RETRY: true;/VICTIM_RETRY: false;/'

if [ "$failures" -ne 0 ]; then
    echo "models: $failures FAILED"
    exit 1
fi
echo "models: all PASS"
