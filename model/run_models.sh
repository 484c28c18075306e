#!/bin/sh
# Model checks of the link protocol and the reduction pipeline
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$build"

# Generate, compile and run one model, failing on any error
check() {
    name=$1
    source=$2
    expect=$3
    echo "model: $name: generating"
    rumur --threads "$threads" ${RUMUR_OPTIONS:-} --output "$build/$name.c" "$source"
    echo "model: $name: compiling"
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
    echo "model: $name: checking"
    status=0
    timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
    grep -A3 "^Status" "$build/$name.log" || true
    grep "states, .* rules fired" "$build/$name.log" || true
    if [ "$expect" = pass ]; then
        if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
            echo "model: $name: FAILED (status $status, see $build/$name.log)"
            exit 1
        fi
    else
        if [ "$status" -eq 0 ] || ! grep -q "error trace" "$build/$name.log"; then
            echo "model: $name: a broken variant passed (see $build/$name.log)"
            exit 1
        fi
    fi
    echo "model: $name: ok"
}

command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }

# Check the pipeline as specified
check reduce "$here/reduce.m" pass

# Show that each forwarding path and the stall are needed
sed 's/FORWARD_WRITE: 1;/FORWARD_WRITE: 0;/' "$here/reduce.m" > "$build/reduce_no_write_forward.m"
check reduce_no_write_forward "$build/reduce_no_write_forward.m" fail
sed 's/FORWARD_LAST: 1;/FORWARD_LAST: 0;/' "$here/reduce.m" > "$build/reduce_no_last_forward.m"
check reduce_no_last_forward "$build/reduce_no_last_forward.m" fail
sed 's/STALL_NEAR: 1;/STALL_NEAR: 0;/' "$here/reduce.m" > "$build/reduce_no_stall.m"
check reduce_no_stall "$build/reduce_no_stall.m" fail

# Check the link protocol
if [ ! -f "$here/link.m" ]; then
    echo "model: link: model/link.m is missing"
    exit 1
fi

# Write one run of the link model: name, fault kind, fault count, sweeps, drain check
link_run() {
    sed -e "s/FAULT: 0;/FAULT: $2;/" -e "s/FAULTS: 1;/FAULTS: $3;/" \
        -e "s/SWEEPS: 2;/SWEEPS: $4;/" -e "s/DRAIN_CHECK: 1;/DRAIN_CHECK: $5;/" \
        "$here/link.m" > "$build/link_$1.m"
}

# The finished state has no rule to fire but an idle one, so only a stuck
# state counts as a deadlock.
RUMUR_OPTIONS="--deadlock-detection stuck"

link_run clean 0 1 3 1
link_run crc 1 1 2 1
link_run lane 2 1 2 1
link_run device 3 1 2 1
link_run flush 4 1 2 1
link_run lane_device 5 2 2 0
for run in clean crc lane device flush lane_device; do
    check "link_$run" "$build/link_$run.m" pass
done

# Show that each link rule is needed, each with the run that exposes it
for pair in CREDIT_WHEN_BLOCKED:clean LOAD_FREED_WITH_FREE:crc USE_WIN_FLUSHED:device \
            FLUSH_EMPTIES_RX:flush REFLUSH_PEER_FLUSHED:flush HELD_DROPS:lane_device ECHO_CHECK:lane; do
    rule=${pair%%:*}
    run=${pair#*:}
    name=link_no_$(echo "$rule" | tr 'A-Z' 'a-z')
    sed "s/$rule: 1;/$rule: 0;/" "$build/link_$run.m" > "$build/$name.m"
    check "$name" "$build/$name.m" fail
done

echo "model: all checks passed"
