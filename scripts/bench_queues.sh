#!/usr/bin/env bash
# Stop runs at another queue count
set -euo pipefail
cd "$(dirname "$0")/.."

design_json=${DESIGN_JSON:-design.json}
common_toml=${COMMON_TOML:-signoff/symi_de_common.toml}
queues=${QUEUES:-512}
periods=${PERIODS:-1.149 1.111}
out=${OUT:-build/bench512}
jobs=${BENCH_JOBS:-4}
build_limit=${BUILD_SECONDS:-900}
run_limit=${RUN_SECONDS:-300}

fail() {
    echo "bench_queues: FAIL, $*"
    exit 1
}

# Check tools and inputs
for tool in verilator python3 make sed timeout; do
    command -v "$tool" >/dev/null || fail "no $tool on the path"
done
for file in "$design_json" "$common_toml" rtl/symi_de.sv; do
    [ -f "$file" ] || fail "no file $file"
done
[ -n "$out" ] || fail "OUT is empty"
[ -n "$periods" ] || fail "PERIODS is empty"

# Read the bench from the design description
read_design() {
    python3 - "$design_json" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
field = sys.argv[2]
if field == "top":
    print(bench["top"])
elif field == "rtl":
    print(" ".join(design["files"]))
elif field == "bench":
    print(" ".join(bench["files"]))
elif field == "models":
    print(" ".join("models/%s.sv" % macro for macro in design.get("macros") or []))
elif field == "timescale":
    print(bench.get("timescale") or "1ns/1ps")
EOF
}

bench_top=$(read_design top) || fail "can't read the bench top from $design_json"
rtl=$(read_design rtl) || fail "can't read the RTL files from $design_json"
bench_files=$(read_design bench) || fail "can't read the bench files from $design_json"
models=$(read_design models) || fail "can't read the macros from $design_json"
timescale=$(read_design timescale) || fail "can't read the timescale from $design_json"
for file in $rtl $bench_files $models; do
    [ -f "$file" ] || fail "no file $file"
done

# Take the stop runs from the extra bench of the sign-off settings
tests=$(python3 - "$common_toml" <<'EOF'
import sys, tomllib
settings = tomllib.load(open(sys.argv[1], "rb"))
names = []
for bench in settings.get("extra_bench", []):
    for entry in bench.get("plusargs", []):
        for word in entry.split():
            if word.startswith("+test=stop_") and word[6:] not in names:
                names.append(word[6:])
print(" ".join(names))
EOF
) || fail "can't read the extra bench from $common_toml"
[ -n "$tests" ] || fail "no +test=stop_ runs in the extra bench of $common_toml"
echo "bench_queues: $queues queues, runs $tests, core clock $periods ns, out $out"

# Copy the RTL with the design's queue count changed
rm -rf "$out"
mkdir -p "$out/rtl"
for file in $rtl; do
    [[ $file =~ ^rtl/ ]] || fail "$file lies outside rtl/, which is the folder copied"
    cp "$file" "$out/$file"
done
sed -i -E "s/^( *parameter int NUM_QUEUES = )256\$/\1$queues/" "$out/rtl/symi_de.sv"
grep -q "^ *parameter int NUM_QUEUES = $queues\$" "$out/rtl/symi_de.sv" \
    || fail "rtl/symi_de.sv has no line 'parameter int NUM_QUEUES = 256' to change"

# Model the clock gate cell as a latch open while the clock is low and an AND
cat >"$out/clock_gate_cell.sv" <<'EOF'
// Clock gate cell model
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = ENA || SE;
  assign GCLK = CLK && enabled;
endmodule
EOF

# Build the bench with its own queue count set at the top. C++ is compiled at
# -O0 with the large functions split, as for the bench checks on bad RTL.
start=$SECONDS
echo "bench_queues: building"
files=("$out/clock_gate_cell.sv")
for file in $models; do
    files+=("$file")
done
for file in $rtl; do
    files+=("$out/$file")
done
for file in $bench_files; do
    files+=("$file")
done
timeout "$build_limit" verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
    --Mdir "$out/obj" --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
    "-GNUM_QUEUES=$queues" -Itb "-I$out/rtl" "${files[@]}" >"$out/build.log" 2>&1 \
    || fail "verilator failed, see $out/build.log"
timeout "$build_limit" make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
    >>"$out/build.log" 2>&1 || fail "C++ build failed, see $out/build.log"
[ -x "$out/obj/bench" ] || fail "no bench program in $out/obj"
echo "bench_queues: built in $((SECONDS - start)) s"

# Run each stop run at each period from the project root, where the bench
# finds its data, in lanes beside each other
run() {
    local test=$1 period=$2
    local log=$out/run.$test.$period.log status=0
    timeout "$run_limit" "$out/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period" >"$log" 2>&1 || status=$?
    echo "$status" >"$log.status"
}

start=$SECONDS
running=0
for period in $periods; do
    for test in $tests; do
        run "$test" "$period" &
        running=$((running + 1))
        if [ "$running" -ge "$jobs" ]; then
            wait -n || true
            running=$((running - 1))
        fi
    done
done
wait
echo "bench_queues: runs done in $((SECONDS - start)) s"

# Name the outcome of each run: pass, fail, error, timeout or crash
failed=0
total=0
for period in $periods; do
    for test in $tests; do
        log=$out/run.$test.$period.log
        total=$((total + 1))
        status=$(cat "$log.status" 2>/dev/null || echo missing)
        if [ "$status" = 124 ]; then
            result="timeout after $run_limit s"
        elif grep -q '^BENCH FAIL' "$log"; then
            result="fail: $(grep -m 1 '^BENCH FAIL' "$log")"
        elif grep -qE '^%Error|Assertion failed|\$error' "$log"; then
            result="error: $(grep -m 1 -E '^%Error|Assertion failed|\$error' "$log")"
        elif ! grep -q "^symi_de_tb: test $test, .*, $queues queues\$" "$log"; then
            result="the bench did not run with $queues queues"
        elif [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log"; then
            result=pass
        else
            result="crash (exit $status)"
        fi
        grep -h '^stop window: ' "$log" | sed "s/^/bench_queues:   test=$test at $period ns: /" || true
        echo "bench_queues: test=$test at $period ns: $result"
        [ "$result" = pass ] || failed=$((failed + 1))
    done
done

# Summarize
if [ "$failed" -ne 0 ]; then
    fail "$failed of $total runs at $queues queues did not pass, logs in $out"
fi
echo "bench_queues: PASS, all $total stop runs at $queues queues"
