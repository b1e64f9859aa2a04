#!/usr/bin/env bash
# White-box check of the rotation, the macros and the lane and macro clock gates: tests/rotation/run.sh [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${1:-$root/rtl}
work=${ROTATION_WORK:-$root/build/rotation}
lanes=8

fail() {
    echo "ROTATION FAIL: $*"
    exit 1
}

# Inputs
[ -f "$root/tests/rtl_sources.sh" ] || fail "no $root/tests/rtl_sources.sh"
source "$root/tests/rtl_sources.sh"
for file in sim/fakeregfile_128x64.sv tb/mmse_tb.sv tests/rotation/rotation_probe.sv tests/cases/random.in.hex; do
    [ -f "$root/$file" ] || fail "no $root/$file"
done
mkdir -p "$work" || fail "cannot write $work"

# Each run gets one CPU of the set, two at most.
mapfile -t cpus < <(python3 -c 'import os; print("\n".join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))[:2]))') ||
    fail "cannot read the CPU set"
[ "${#cpus[@]}" -gt 0 ] || fail "no CPU in the set"

# Both runs at once
runs=(workload core_reset)
declare -A plusargs=([workload]="+test=workload" [core_reset]="+test=core_reset +seed=1")
declare -A pids
slot=0
for run in "${runs[@]}"; do
    list=$work/$run.f
    {
        printf '%s\n' "${sources[@]}" "$root/sim/fakeregfile_128x64.sv" "$root/tb/mmse_tb.sv" \
            "$root/tests/rotation/rotation_probe.sv"
        printf -- '-v %s\n' "$cell_models"
        printf '%s\n' ${plusargs[$run]} +period_ns=0.8138
    } > "$list"

    # The simulator's command line comes from the tools' make include.
    cpu=${cpus[$((slot % ${#cpus[@]}))]}
    (cd "$root" && exec timeout 300 taskset -c "$cpu" make -s --no-print-directory -f tools/tools.mk \
        --eval 'rotation: ; $(call simulate,$(ROTATION_LIST),rotation_probe,1)' rotation ROTATION_LIST="$list") \
        > "$work/$run.log" 2>&1 &
    pids[$run]=$!
    slot=$((slot + 1))
done

declare -A status
for run in "${runs[@]}"; do
    wait "${pids[$run]}"
    status[$run]=$?
done

# Verdicts
failures=0

report() {
    local verdict=$1
    shift
    if [ "$verdict" = pass ]; then
        printf 'pass  %s\n' "$*"
    else
        printf 'FAIL  %s\n' "$*"
        failures=$((failures + 1))
    fi
}

# probe FIELD of the first line PROBE KEY ... in a run, or empty
probe() {
    awk -v key="$2" -v field="$3" '$1 == "PROBE" && $2 == key { print $field; exit }' "$work/$1.log"
}

# the fields of PROBE lane N or PROBE macro NAME as NAME VALUE pairs
probe_item() {
    awk -v kind="$2" -v name="$3" '$1 == "PROBE" && $2 == kind && $3 == name {
        for (field = 4; field < NF; field += 2) print $field, $(field + 1); exit }' "$work/$1.log"
}

is_count() {
    [[ "$1" =~ ^[0-9]+$ ]]
}

for run in "${runs[@]}"; do
    log=$work/$run.log
    bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    if [ "${status[$run]}" -eq 124 ]; then
        report fail "$run: time-out, see $log"
    elif [ "${status[$run]}" -ne 0 ] || [ "$bench" != "BENCH PASS" ]; then
        report fail "$run: bench ${bench:-gave no verdict} (exit ${status[$run]}), see $log"
    else
        report pass "$run: BENCH PASS"
    fi
    if ! grep -q '^PROBE END' "$log"; then
        report fail "$run: probe lines missing, see $log"
    fi
done

# Rotation in the sustained workload
busy_max=$(probe workload gram_busy_max 3)
all_busy=$(probe workload gram_busy_max 5)
received=$(probe workload gram_received_cycles 3)
mismatches=$(probe workload state_mismatches 3)
if is_count "$busy_max" && is_count "$all_busy" && is_count "$mismatches" && [ "$all_busy" -gt 0 ] && [ "$mismatches" -eq 0 ]; then
    report pass "rotation: all three Gram buffers busy in $all_busy cycles (at most $busy_max)"
else
    report fail "rotation: all three Gram buffers busy in ${all_busy:-?} cycles (at most ${busy_max:-?}, ${mismatches:-?} state decode mismatches)"
fi
if is_count "$received" && [ "$received" -gt 0 ]; then
    report pass "rotation: a Gram buffer in GRAM_RECEIVED in $received cycles"
else
    report fail "rotation: a Gram buffer in GRAM_RECEIVED in ${received:-?} cycles"
fi

macros=(gram0 gram1 gram2)
for set in 0 1 2; do
    for macro in 0 1 2 3; do
        macros+=("set${set}_${macro}")
    done
done
unused=()
table=()
for macro in "${macros[@]}"; do
    declare -A counts=()
    while read -r name value; do
        counts[$name]=$value
    done < <(probe_item workload macro "$macro")
    writes=${counts[writes]:-}
    reads=${counts[reads]:-}
    table+=("$(printf '      %-8s writes %6s  reads %6s' "$macro" "${writes:-?}" "${reads:-?}")")
    if ! is_count "$writes" || ! is_count "$reads" || [ "$writes" -eq 0 ] || [ "$reads" -eq 0 ]; then
        unused+=("$macro")
    fi
    unset counts
done
if [ "${#unused[@]}" -eq 0 ]; then
    report pass "macros: all ${#macros[@]} written and read"
else
    report fail "macros: not both written and read: ${unused[*]}"
fi
printf '%s\n' "${table[@]}"

# Lane clock gates in both runs
for run in "${runs[@]}"; do
    cycles=$(probe "$run" cycles 7)
    noisy=()
    starved=()
    modelled=()
    table=()
    for ((lane = 0; lane < lanes; lane++)); do
        declare -A counts=()
        while read -r name value; do
            counts[$name]=$value
        done < <(probe_item "$run" lane "$lane")
        values=("${counts[ran]:-}" "${counts[work]:-}" "${counts[idle]:-}" "${counts[idle_edges]:-}"
                "${counts[missed]:-}" "${counts[double]:-}" "${counts[unknown]:-}" "${counts[model]:-}")
        complete=1
        for value in "${values[@]}" "$cycles"; do
            is_count "$value" || complete=0
        done
        if [ "$complete" -eq 0 ] || [ "$cycles" -eq 0 ]; then
            noisy+=("$lane")
            starved+=("$lane")
            table+=("$(printf '      lane %d  probe line incomplete' "$lane")")
            unset counts
            continue
        fi
        ran=${counts[ran]} busy=${counts[work]} idle=${counts[idle]}
        # a lane that never idled or never worked proves nothing about its gate
        if [ "${counts[idle_edges]}" -gt 0 ] || [ "${counts[unknown]}" -gt 0 ] || [ "$idle" -eq 0 ]; then
            noisy+=("$lane")
        fi
        if [ "${counts[missed]}" -gt 0 ] || [ "${counts[double]}" -gt 0 ] || [ "$busy" -eq 0 ]; then
            starved+=("$lane")
        fi
        if [ "${counts[model]}" -gt 0 ]; then
            modelled+=("$lane")
        fi
        table+=("$(printf '      lane %d  ran %5.1f%%  work %6d  idle %6d  edges when idle %d  missed %d  double %d  unknown %d' \
            "$lane" "$(awk -v ran="$ran" -v cycles="$cycles" 'BEGIN { print 100 * ran / cycles }')" \
            "$busy" "$idle" "${counts[idle_edges]}" "${counts[missed]}" "${counts[double]}" "${counts[unknown]}")")
        unset counts
    done
    if [ "${#noisy[@]}" -eq 0 ]; then
        report pass "gating $run: no lane clock edge in an idle cycle (of ${cycles} cycles out of reset)"
    else
        report fail "gating $run: lane clock ran while idle, or no idle cycle, on lanes ${noisy[*]}"
    fi
    if [ "${#starved[@]}" -eq 0 ]; then
        report pass "gating $run: one lane clock edge in every cycle with work"
    else
        report fail "gating $run: a cycle with work had no single edge, or no work at all, on lanes ${starved[*]}"
    fi
    if [ "${#modelled[@]}" -ne 0 ]; then
        report fail "gating $run: lane valid bits differ from the free-running model on lanes ${modelled[*]}"
    fi
    printf '%s\n' "${table[@]}"
done

# Macro port clock gates in both runs
for run in "${runs[@]}"; do
    cycles=$(probe "$run" cycles 7)
    noisy=()
    starved=()
    unused=()
    differing=()
    table=()
    for macro in "${macros[@]}"; do
        line=$(printf '      %-8s' "$macro")
        for port in read write; do
            declare -A counts=()
            while read -r name value; do
                counts[$name]=$value
            done < <(probe_item "$run" port "$macro.$port")
            complete=1
            for name in ran access idle idle_edges missed double unknown enable; do
                is_count "${counts[$name]:-}" || complete=0
            done
            if [ "$complete" -eq 0 ] || ! is_count "$cycles" || [ "$cycles" -eq 0 ]; then
                noisy+=("$macro.$port")
                starved+=("$macro.$port")
                line+="  $port: probe line incomplete"
                unset counts
                continue
            fi
            if [ "${counts[idle_edges]}" -gt 0 ] || [ "${counts[unknown]}" -gt 0 ] || [ "${counts[idle]}" -eq 0 ]; then
                noisy+=("$macro.$port")
            fi
            if [ "${counts[missed]}" -gt 0 ] || [ "${counts[double]}" -gt 0 ]; then
                starved+=("$macro.$port")
            fi
            # every port is used in the workload, see the macros line
            if [ "$run" = workload ] && [ "${counts[access]}" -eq 0 ]; then
                unused+=("$macro.$port")
            fi
            if [ "${counts[enable]}" -gt 0 ]; then
                differing+=("$macro.$port")
            fi
            line+=$(printf '  %-5s ran %5.1f%% access %6d idle %6d idle edges %d missed %d double %d' "$port" \
                "$(awk -v ran="${counts[ran]}" -v cycles="$cycles" 'BEGIN { print 100 * ran / cycles }')" \
                "${counts[access]}" "${counts[idle]}" "${counts[idle_edges]}" "${counts[missed]}" "${counts[double]}")
            unset counts
        done
        table+=("$line")
    done
    if [ "${#noisy[@]}" -eq 0 ]; then
        report pass "macro gating $run: macro clock quiet, no edge on a port without an access (of $cycles cycles out of reset)"
    else
        report fail "macro gating $run: macro clock ran while idle, or no idle cycle, on ${noisy[*]}"
    fi
    if [ "${#starved[@]}" -eq 0 ] && [ "${#unused[@]}" -eq 0 ]; then
        report pass "macro gating $run: macro clock running, one edge in every cycle with an access"
    else
        report fail "macro gating $run: macro clock missed an access, no single edge in a cycle with an access on ${starved[*]:-no port}, or no access at all on ${unused[*]:-no port}"
    fi
    if [ "${#differing[@]}" -ne 0 ]; then
        report fail "macro gating $run: wrapper enables differ from the rebuilt accesses on ${differing[*]}"
    fi
    printf '%s\n' "${table[@]}"
done

# Core resets during a full rotation
resets=$(probe core_reset resets 3)
reset_busy=$(probe core_reset resets 5)
reset_full=$(probe core_reset resets 7)
if is_count "$resets" && is_count "$reset_busy" && [ "$reset_busy" -eq 3 ]; then
    report pass "resets: at most $reset_busy busy Gram buffers when rst_n was asserted ($reset_full of $resets resets with all three)"
else
    report fail "resets: at most ${reset_busy:-?} busy Gram buffers when rst_n was asserted (of ${resets:-?} resets), never in a full rotation"
fi

if [ "$failures" -ne 0 ]; then
    echo "ROTATION FAIL: $failures of the lines above failed, logs in $work"
    exit 1
fi
echo "ROTATION PASS: full rotation, every macro used, lane and macro clocks gated exactly to their work"
