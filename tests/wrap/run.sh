#!/usr/bin/env bash
# Own check of FIRST_FAULT in apb_regs: tests/wrap/run.sh [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${1:-$root/rtl}
work=${WRAP_WORK:-$root/build/wrap}

fail() {
    echo "FIRST_FAULT WRAP FAIL: $*"
    exit 1
}

# Inputs
for file in sync_2ff.sv reset_sync.sv apb_regs.sv; do
    [ -f "$rtl_dir/$file" ] || fail "no $rtl_dir/$file"
done
[ -f "$root/tests/wrap/wrap_tb.sv" ] || fail "no $root/tests/wrap/wrap_tb.sv"
mkdir -p "$work" || fail "cannot write $work"

list=$work/wrap.f
log=$work/wrap.log
printf '%s\n' "$rtl_dir/sync_2ff.sv" "$rtl_dir/reset_sync.sv" "$rtl_dir/apb_regs.sv" \
    "$root/tests/wrap/wrap_tb.sv" > "$list"

# The simulator's command line comes from the tools' make include.
(cd "$root" && timeout 300 make -s --no-print-directory -f tools/tools.mk \
    --eval 'wrap: ; $(call simulate,$(WRAP_LIST),first_fault_wrap_tb,1)' wrap WRAP_LIST="$list") > "$log" 2>&1
status=$?
verdict=$(grep -E '^FIRST_FAULT WRAP (PASS|FAIL)' "$log" | tail -n 1)

if [ "$status" -eq 124 ]; then
    fail "time-out, see $log"
fi
if [ "$status" -ne 0 ] || [ "$verdict" != "FIRST_FAULT WRAP PASS" ]; then
    grep -E '^ERROR' "$log" | head -n 20
    if [ -n "$verdict" ]; then
        fail "${verdict#FIRST_FAULT WRAP FAIL: }, simulator exit $status, see $log"
    fi
    fail "no verdict, simulator exit $status, see $log"
fi
grep -E '^(preset|clear) ' "$log"
echo "FIRST_FAULT WRAP PASS: wrapping SUBBAND_COUNT and a clear on the counting edge, log in $log"
