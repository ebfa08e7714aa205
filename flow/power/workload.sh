#!/bin/bash
# workload.sh NAME TEST SETTLE CYCLES MINIMUM
set -u -o pipefail

name=$1
test=$2
settle=$3
cycles=$4
minimum=$5
build=${POWER_BUILD:-build/power}
out=${POWER_RESULTS:-$build/$name}

rm -rf "$out"
mkdir -p "$out"

# gate-level run, dumping only inside the windows
echo "$name: +test=$test, windows after $settle cycles, at most $cycles cycles"
TIMEFORMAT="$name simulation: %R s"
time timeout 3600 "$build/sim/obj/power_sim" +test="$test" +power_workload="$name" +power_settle="$settle" \
  +power_cycles="$cycles" +power_windows="$out/windows.txt" +power_vcd="$out/activity.vcd" \
  > "$out/simulation.log" 2>&1
status=$?
grep -E "^(ERROR|BENCH|power window)" "$out/simulation.log" | head -30
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/simulation.log"; then
  echo "$name: the gate-level bench did not pass (exit $status), log $out/simulation.log"
  exit 1
fi

TIMEFORMAT="$name activity: %R s"
time flow/power/activity.py --vcd "$out/activity.vcd" --windows "$out/windows.txt" \
  --saif "$out/activity.saif" --min-cycles "$minimum" || exit 1

TIMEFORMAT="$name power analysis: %R s"
time env POWER_RESULTS="$out/result.txt" POWER_WORKLOAD="$name" POWER_SAIF="$out/activity.saif" \
  sta -no_init -no_splash -threads 4 -exit flow/power/power.tcl > "$out/power.log" 2>&1
status=$?
grep -v "^Warning 1212" "$out/power.log" | grep -E "^(Error|FAIL|pins with|top parasitics|power at|standard|  tiles|  top|SRAM)"
if [ $status -ne 0 ] || [ ! -f "$out/result.txt" ]; then
  echo "$name: power analysis failed (exit $status), log $out/power.log"
  exit 1
fi
