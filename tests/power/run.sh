#!/usr/bin/env bash
# Read and write port use of every register file in the workload: tests/power/run.sh [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${1:-$root/rtl}
work=${POWER_WORK:-$root/build/power}
log=$work/workload.log

fail() {
    echo "MACRO USE FAIL: $*"
    exit 1
}

# Inputs
[ -f "$root/tests/rtl_sources.sh" ] || fail "no $root/tests/rtl_sources.sh"
source "$root/tests/rtl_sources.sh"
for file in sim/fakeregfile_128x64.sv tb/mmse_tb.sv tests/power/macro_use_probe.sv tests/cases/random.in.hex; do
    [ -f "$root/$file" ] || fail "no $root/$file"
done
mkdir -p "$work" || fail "cannot write $work"

list=$work/workload.f
{
    printf '%s\n' "${sources[@]}" "$root/sim/fakeregfile_128x64.sv" "$root/tb/mmse_tb.sv" \
        "$root/tests/power/macro_use_probe.sv"
    printf -- '-v %s\n' "$cell_models"
    printf '%s\n' +test=workload +period_ns=0.8138
} > "$list"

# The simulator's command line comes from the tools' make include.
(cd "$root" && timeout 600 make -s --no-print-directory -f tools/tools.mk \
    --eval 'macro_use: ; $(call simulate,$(MACRO_USE_LIST),macro_use_probe,1)' macro_use MACRO_USE_LIST="$list") \
    > "$log" 2>&1
status=$?
bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
[ "$status" -ne 124 ] || fail "time-out, see $log"
[ "$status" -eq 0 ] && [ "$bench" = "BENCH PASS" ] || fail "bench ${bench:-gave no verdict} (exit $status), see $log"
grep -q '^PROBE END' "$log" || fail "probe lines missing, see $log"
grep -q '^PROBE window first' "$log" || fail "no steady window of whole rotations, see $log"

# Fractions of the window, by port and role
python3 - "$log" <<'PYTHON' || fail "probe lines incomplete or inconsistent, see $log"
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
fields = lambda line: dict(zip(line.split()[2::2], line.split()[3::2]))

header = [line for line in lines if line.startswith("PROBE receives ")][0].split()
receives, unknown, role_faults = int(header[2]), int(header[4]), int(header[6])
window = [line for line in lines if line.startswith("PROBE window first ")][0].split()
window = dict(zip(window[2::2], window[3::2]))
cycles = int(window["cycles"])
macros = [line for line in lines if line.startswith("PROBE macro ")]
names = ["gram%d" % index for index in range(3)] + ["set%d_%d" % (index // 4, index % 4) for index in range(12)]
found = [line.split()[2] for line in macros]
if found != names:
    sys.exit("macro lines: expected %s, got %s" % (" ".join(names), " ".join(found)))
if unknown or role_faults:
    sys.exit("%d unknown enables and %d cycles without exactly one role" % (unknown, role_faults))
if cycles <= 0:
    sys.exit("empty window")

print("window: receives %s to %s of %d, %d cycles (%s rotations), %s ns to %s ns"
      % (window["first"], window["last"], receives, cycles, window["rotations"], window["from_ns"], window["to_ns"]))
print("%-8s %7s %7s %7s  %-44s %-44s %9s %9s" % ("macro", "read", "write", "both", "read by role", "write by role", "rclk", "wclk"))
total_edges = 0
for line in macros:
    name = line.split()[2]
    values = {key: int(value) for key, value in re.findall(r"(\w+) (\d+)", " ".join(line.split()[3:]))}
    roles = ("receive", "factor", "solve") if name.startswith("gram") else ("receive", "solve", "drain")
    for key in ("reads", "writes", "both", "read_edges", "write_edges"):
        if key not in values:
            sys.exit("%s: no %s" % (name, key))
    # the gate's edges must match the enabled cycles, since each enabled cycle passes one edge
    if values["read_edges"] != values["reads"] or values["write_edges"] != values["writes"]:
        sys.exit("%s: gated edges %d/%d differ from enabled cycles %d/%d"
                 % (name, values["read_edges"], values["write_edges"], values["reads"], values["writes"]))
    if sum(values["in_" + role] for role in roles + ("free",)) != cycles:
        sys.exit("%s: role cycles do not add up to the window" % name)
    share = lambda count: 100.0 * count / cycles
    by_role = lambda port: " ".join("%s %5.1f" % (role, share(values["%s_%s" % (port, role)])) for role in roles)
    print("%-8s %6.1f%% %6.1f%% %6.1f%%  %-44s %-44s %9d %9d"
          % (name, share(values["reads"]), share(values["writes"]), share(values["both"]),
             by_role("read"), by_role("write"), values["read_edges"], values["write_edges"]))
    total_edges += values["read_edges"] + values["write_edges"]
print("Macro use: %d cycles of whole rotations, gated rclk and wclk pass %d of %d edges (%.1f%%)"
      % (cycles, total_edges, 30 * cycles, 100.0 * total_edges / (30 * cycles)))
PYTHON
