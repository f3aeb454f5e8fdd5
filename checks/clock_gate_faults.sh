#!/usr/bin/env bash
# ==============================================================================
# clock_gate_faults.sh - revision F's datapath gates tied open
# ==============================================================================

# Each clock gate of the lane's datapath is tied open in its own copy of F's
# sources, and one bench run must then end in that group's hold assertion.
# The read register and stages 2 and 3 only ever load a value that they
# already hold while their valid is low, because their inputs change only
# at the edge that sets it. Their runs must pass, and a failure there
# means that the reasoning no longer holds.

set -u

source_dir=${1:-build/f/src}
out_dir=${2:-build/f/gate_faults}
bench_run=cases=tests/cases/round,test=workload
threads=${VERIFY_THREADS:-4}

# Gate instance, its file, and the assertion that must fire or "passes"
faults='
read      mpc_lane.sv    passes
operand   mpc_lane.sv    a_operand_held
partial   mpc_lane.sv    passes
product   mpc_lane.sv    passes
acc       mpc_lane.sv    a_acc_held
addend    mpc_update.sv  a_addend_held
value     mpc_update.sv  a_value_held
clamp     mpc_update.sv  a_clamp_held
multiply  mpc_update.sv  a_multiply_held
result    mpc_update.sv  a_result_held
'

test -f "$source_dir/done" || { echo "clock gate faults: $source_dir is not built (make f-src)"; exit 1; }
rm -rf "$out_dir"
mkdir -p "$out_dir"
results=$out_dir/faults.txt
: > "$results"

while read -r gate file expected; do
    test -n "$gate" || continue
    copy=$out_dir/$gate

    # Copy with the gate's enable tied high
    mkdir -p "$copy"
    tar -c -C "$source_dir" --exclude=./build --exclude=./done --exclude=./inputs.stamp . | tar -x -C "$copy"
    sed -i "/u_gate_$gate (/,/);/ s/^\(\s*\.enable\s*\)(.*)/\1(1'b1)/" "$copy/rtl/$file"
    if test "$(sed -n "/u_gate_$gate (/,/);/p" "$copy/rtl/$file" | grep -c "\.enable *(1'b1)")" != 1; then
        echo "broken $gate: no enable of u_gate_$gate in rtl/$file" | tee -a "$results"
        continue
    fi

    # One bench run
    make -C "$copy" --no-print-directory bench-event BENCH_RUNS="$bench_run" VERIFY_THREADS="$threads" \
        > "$copy/bench.log" 2>&1
    runs=$copy/build/verify/bench_event/runs.txt
    log=$copy/build/verify/bench_event/$(echo "$bench_run" | tr / _).log
    if ! test -f "$runs" -a -f "$log"; then
        echo "broken $gate: the bench did not run, see $copy/bench.log" | tee -a "$results"
        continue
    fi
    fired=$(grep -o 'a_[a-z_]*_held' "$log" | sort -u | tr '\n' ' ')

    # Judgement
    if test "$expected" = passes; then
        if grep -qx 'bench-event: 1 passed, 0 failed' "$runs" && test -z "$fired"; then
            echo "equivalent $gate: the run passed and no hold assertion fired" | tee -a "$results"
        else
            echo "unexpected $gate: expected a pass, fired ${fired:-none}: $(head -n 1 "$runs")" | tee -a "$results"
        fi
    elif grep -qx 'bench-event: 0 passed, 1 failed' "$runs" && grep -qw "$expected" "$log"; then
        echo "caught $gate by $expected, fired $fired" | tee -a "$results"
    else
        echo "missed $gate: $expected did not fail the run, fired ${fired:-none}" | tee -a "$results"
    fi
done <<< "$faults"

caught=$(grep -c '^caught' "$results")
equivalent=$(grep -c '^equivalent' "$results")
failed=$(grep -vc '^caught\|^equivalent' "$results")
echo "clock gate faults: $caught caught, $equivalent equivalent, $failed failed" | tee -a "$results"
test "$failed" = 0
