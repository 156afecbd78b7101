#!/usr/bin/env bash
set -u
window=$1
scope=$2
folder=$3
mkdir -p "$folder"
rm -f "$folder"/bench.log "$folder"/trace.log "$folder"/trace.*.saif "$folder"/activity.txt

fail() {
  echo "FAIL power $window: $1"
  exit 1
}

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$2"
}

# the plain bench, which prints the window at its end
start=$(date +%s)
$BENCH_RUN > "$folder/bench.log" 2>&1
grep -q '^BENCH PASS' "$folder/bench.log" || fail "the bench failed on the netlist, see $folder/bench.log"
from=$(figure "${window}_from_ns" "$folder/bench.log")
to=$(figure "${window}_to_ns" "$folder/bench.log")
[ -n "$from" ] && [ -n "$to" ] || fail "no FIGURE ${window}_from_ns and ${window}_to_ns in $folder/bench.log"
echo "bench $(( $(date +%s) - start )) s, window $from to $to ns"

# the same run on the bench that traces, inside the window
start=$(date +%s)
$TRACED_RUN +power_from_ns="$from" +power_to_ns="$to" +power_saif="$folder/trace" > "$folder/trace.log" 2>&1 \
  || fail "the traced run failed, see $folder/trace.log"
grep -q '^BENCH PASS' "$folder/trace.log" || fail "the traced run failed, see $folder/trace.log"
cmp -s <(grep '^FIGURE' "$folder/bench.log") <(grep '^FIGURE' "$folder/trace.log") \
  || fail "the traced run printed other figures than $folder/bench.log"
echo "traced run $(( $(date +%s) - start )) s"

/usr/bin/python3 scripts/power_activity.py --start "$folder/trace.start.saif" --window "$folder/trace.window.saif" \
  --scope "$scope" --out "$folder/activity.txt"
