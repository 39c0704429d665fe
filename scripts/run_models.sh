#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
models="$root/model/murphi"
work=${1:-$root/build/murphi}
threads=4
limit_s=300

for tool in rumur gcc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "MODEL FAIL: $tool not found (Debian package rumur for the checker)"
        exit 1
    fi
done
mkdir -p "$work"

# BUILD AND RUN ONE MODEL
# check NAME SOURCE DEADLOCK_MODE, leaves the checker's output in $work/NAME.log
check() {
    local name=$1 source=$2 deadlock=$3
    rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
        --output "$work/$name.c" "$source"
    gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
    local status=0
    timeout "$limit_s" "$work/$name" > "$work/$name.log" 2>&1 || status=$?
    if [ "$status" -eq 124 ]; then
        echo "MODEL FAIL: $name ran past $limit_s s"
        return 2
    fi
    return "$status"
}

states() {
    grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$work/$1.log" || echo "no state count"
}

failed=0

# MODELS AS WRITTEN
# The bank runs again at the queue depth of the RTL package. The signature
# model runs again without the forced mismatch of rule c, to show that the
# entry stays correct without it.
written=(
    "ordering|stuck||"
    "bank|off||"
    "bank|off|DEPTH : 2|DEPTH : 4"
    "signature|stuck||"
    "signature|stuck|HIT_FORCES_MISMATCH : true|HIT_FORCES_MISMATCH : false"
)
for entry in "${written[@]}"; do
    IFS="|" read -r model deadlock from to <<< "$entry"
    name=$model
    source="$models/$model.m"
    if [ -n "$from" ]; then
        name="${model}_${to//[^A-Za-z0-9]/}"
        name=${name,,}
        sed "s/^  $from;/  $to;/" "$models/$model.m" > "$work/$name.m"
        source="$work/$name.m"
        if ! grep -q "^  $to;" "$source"; then
            echo "MODEL FAIL: $model.m has no line '$from;'"
            failed=1
            continue
        fi
    fi
    status=0
    check "$name" "$source" "$deadlock" || status=$?
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
        echo "MODEL PASS: $name, $(states "$name")"
    else
        echo "MODEL FAIL: $name, see $work/$name.log"
        grep -A2 'error trace for' "$work/$name.log" | tail -1 || true
        failed=1
    fi
done

# VARIANTS
# Each flips one constant and must give a counterexample, which shows that the
# rule or mechanism behind the constant is needed.
variants=(
    "ordering|stuck|LOAD_WAITS_FOR_STORE_READ : true|LOAD_WAITS_FOR_STORE_READ : false"
    "ordering|stuck|STORE_WAITS_FOR_LOAD_DONE : true|STORE_WAITS_FOR_LOAD_DONE : false"
    "ordering|stuck|LOAD_WAITS_FOR_STORE_RESP : true|LOAD_WAITS_FOR_STORE_RESP : false"
    "ordering|stuck|STORE_WAITS_FOR_LOAD_READ : true|STORE_WAITS_FOR_LOAD_READ : false"
    "bank|off|FORWARD_FROM_QUEUE : true|FORWARD_FROM_QUEUE : false"
    "bank|off|FORWARD_YOUNGEST : true|FORWARD_YOUNGEST : false"
    "bank|off|MATCH_INPUT_REGISTER : false|MATCH_INPUT_REGISTER : true"
    "bank|off|QUIET_CYCLES : DEPTH + 2|QUIET_CYCLES : DEPTH + 1"
    "signature|stuck|RULE_A : true|RULE_A : false"
    "signature|stuck|RULE_B : true|RULE_B : false"
    "signature|stuck|RULE_C : true|RULE_C : false"
    "signature|stuck|INVALID_WAITS_FOR_RESPONSE : true|INVALID_WAITS_FOR_RESPONSE : false"
    "signature|stuck|FINAL_WAITS_FOR_DATA : true|FINAL_WAITS_FOR_DATA : false"
    "signature|stuck|CRC_AFTER_EARLIER_BLEND : true|CRC_AFTER_EARLIER_BLEND : false"
    "signature|stuck|LAST_READ_AFTER_WRITE_PASS : true|LAST_READ_AFTER_WRITE_PASS : false"
    "signature|stuck|STALE_WRITES_KEEP_ORDER : true|STALE_WRITES_KEEP_ORDER : false"
    "signature|stuck|ONE_ENTRY_PER_TILE : true|ONE_ENTRY_PER_TILE : false"
    "signature|stuck|SKIP_STAYS_ENABLED : true|SKIP_STAYS_ENABLED : false"
)
for entry in "${variants[@]}"; do
    IFS="|" read -r model deadlock from to <<< "$entry"
    constant=${from%% *}
    name="${model}_${constant,,}_off"
    sed "s/^  $from;/  $to;/" "$models/$model.m" > "$work/$name.m"
    if ! grep -q "^  $to;" "$work/$name.m"; then
        echo "MODEL FAIL: $model.m has no line '$from;'"
        failed=1
        continue
    fi
    status=0
    check "$name" "$work/$name.m" "$deadlock" || status=$?
    message=$(grep -A2 'error trace for' "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
    if [ "$status" -eq 1 ] && [ -n "$message" ]; then
        echo "VARIANT PASS: $model with $to: $message"
    else
        echo "VARIANT FAIL: $model with $to found no counterexample, see $work/$name.log"
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "MODELS FAIL"
    exit 1
fi
echo "MODELS PASS"
