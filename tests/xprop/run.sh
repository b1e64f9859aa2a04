#!/usr/bin/env bash
# Four-state reset check of mmse in both release orders: tests/xprop/run.sh [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${1:-$root/rtl}
work=$root/build/xprop
cell_models=${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "XPROP FAIL: $*"
    exit 1
}

# Inputs
[ -f "$cell_models" ] || fail "no clock-gate cell model at $cell_models (is FLOW_HOME set?)"
rtl_files=("$rtl_dir"/*.sv)
[ -f "${rtl_files[0]}" ] || fail "no RTL in $rtl_dir"
mkdir -p "$work" || fail "cannot write $work"

# The simulator gets at most four CPUs.
cpus=$(python3 -c 'import os; print(",".join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))[:4]))') ||
    fail "cannot read the CPU set"

# One run per release order
summary=()
for order in rst_n apb_rst_n; do
    list=$work/$order.f
    log=$work/$order.log
    {
        printf '%s\n' "${rtl_files[@]}" "$root/sim/fakeregfile_128x64.sv" "$root/tests/xprop/xprop_tb.sv"
        printf -- '-v %s\n' "$cell_models"
        if [ "$order" = apb_rst_n ]; then
            echo +apb_first
        fi
    } > "$list"

    # The simulator's command line comes from the tools' make include.
    (cd "$root" && timeout 600 taskset -c "$cpus" make -s --no-print-directory -f tools/tools.mk \
        --eval 'xprop: ; $(call simulate,$(XPROP_LIST),xprop_tb,1)' xprop XPROP_LIST="$list") > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^XPROP (PASS|FAIL)' "$log" | tail -n 1)

    if [ "$status" -ne 0 ] || [[ "$verdict" != "XPROP PASS"* ]]; then
        grep -iE 'error|unknown|not found|no such' "$log" | head -n 20 >&2
        if [ "$status" -eq 124 ]; then
            fail "$order released first: time-out, see $log"
        fi
        if [ -n "$verdict" ]; then
            fail "${verdict#XPROP FAIL: }, see $log"
        fi
        fail "$order released first: simulator exit $status with no verdict, see $log"
    fi
    summary+=("${verdict#XPROP PASS: }")
done

echo "XPROP PASS: no unknown control output after reset (${summary[0]}; ${summary[1]})"
