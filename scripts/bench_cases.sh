#!/usr/bin/env bash
# Bench checks on their bad RTL
set -euo pipefail
cd "$(dirname "$0")/.."

design_json=${DESIGN_JSON:-design.json}
cases_dir=${CASES_DIR:-tests/cases/bench}
out=${CASES_OUT:-build/benchcases}
jobs=${BENCH_JOBS:-2}
build_limit=${BUILD_SECONDS:-900}
run_limit=${RUN_SECONDS:-300}

fail() {
    echo "bench_cases: FAIL, $*"
    exit 1
}

# Check tools and inputs
for tool in verilator patch python3 make timeout; do
    command -v "$tool" >/dev/null || fail "no $tool on the path"
done
[ -f "$design_json" ] || fail "no file $design_json"
[ -n "$out" ] || fail "CASES_OUT is empty"
shopt -s nullglob
patches=("$cases_dir"/*.patch)
shopt -u nullglob
[ ${#patches[@]} -gt 0 ] || fail "no patches in $cases_dir"

# Read the bench from the design description
read_design() {
    python3 - "$design_json" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
field = sys.argv[2]
if field == "top":
    print(bench["top"])
elif field == "files":
    print(" ".join(design["files"] + bench["files"]))
elif field == "models":
    print(" ".join("models/%s.sv" % macro for macro in design.get("macros") or []))
elif field == "data":
    print(" ".join(bench.get("data") or []))
elif field == "includes":
    print(" ".join("-I" + path for path in design.get("inc", []) + bench.get("inc", [])))
elif field == "defines":
    print(" ".join("-D" + name for name in design.get("defines", []) + bench.get("defines", [])))
elif field == "timescale":
    print(bench.get("timescale") or "1ns/1ps")
elif field == "tests":
    print(" ".join(arg.split("=", 1)[1] for arg in bench["plusargs"] if arg.startswith("+test=")))
elif field == "period":
    print(design["clocks"][0]["period_ns"])
EOF
}

bench_top=$(read_design top) || fail "can't read the bench top from $design_json"
sources=$(read_design files) || fail "can't read the source files from $design_json"
models=$(read_design models) || fail "can't read the macros from $design_json"
data=$(read_design data) || fail "can't read the bench data from $design_json"
includes=$(read_design includes) || fail "can't read the include paths from $design_json"
defines=$(read_design defines) || fail "can't read the defines from $design_json"
timescale=$(read_design timescale) || fail "can't read the timescale from $design_json"
tests=$(read_design tests) || fail "can't read the bench runs from $design_json"

# Add the runs of the sign-off's extra bench, so that a case may name a stop run
common_toml=${COMMON_TOML:-signoff/symi_de_common.toml}
extra_tests=$(python3 - "$common_toml" <<'EOF'
import sys, tomllib
settings = tomllib.load(open(sys.argv[1], "rb"))
names = []
for bench in settings.get("extra_bench", []):
    for entry in bench.get("plusargs", []):
        for word in entry.split():
            if word.startswith("+test=") and word[6:] not in names:
                names.append(word[6:])
print(" ".join(names))
EOF
) || fail "can't read the extra bench from $common_toml"
tests="$tests $extra_tests"
period=$(read_design period) || fail "can't read the core clock period from $design_json"
for file in $sources $models; do
    [ -f "$file" ] || fail "no file $file"
    [[ $file =~ ^(rtl|models|tb)/ ]] || fail "$file lies outside rtl/, models/ and tb/, which are the folders copied"
done

# Read the run and the expected message from each patch's first line
declare -A case_test case_message
for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    first=$(head -n 1 "$patch_file")
    [[ $first =~ ^#\ test=([a-z_0-9]+)\ must\ fail\ with\ \"([^\"]+)\" ]] \
        || fail "$patch_file does not begin with: # test=<run> must fail with \"<message>\""
    case_test[$name]=${BASH_REMATCH[1]}
    case_message[$name]=${BASH_REMATCH[2]}
    [[ " $tests " == *" ${case_test[$name]} "* ]] || fail "$patch_file names run ${case_test[$name]}, which neither $design_json nor $common_toml lists"
done
echo "bench_cases: ${#patches[@]} patches in $cases_dir, bench $bench_top, core clock $period ns, out $out"

# Copy the sources and the bench data into a scratch folder, then apply a patch
prepare() {
    local folder=$1 patch_file=$2
    rm -rf "$folder"
    mkdir -p "$folder/src"
    cp -r rtl models tb "$folder/src/"
    for path in $data; do
        mkdir -p "$folder/src/$(dirname "$path")"
        cp -r "$path" "$folder/src/$path"
    done

    # Model the clock gate cell as a latch open while the clock is low and an AND
    cat >"$folder/src/clock_gate_cell.sv" <<'EOF'
// Clock gate cell model
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = ENA || SE;
  assign GCLK = CLK && enabled;
endmodule
EOF
    [ -n "$patch_file" ] || return 0

    # Refuse a patch that needs fuzz or leaves a reject
    if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d "$folder/src" -i "$(pwd)/$patch_file" \
        >"$folder/patch.log" 2>&1; then
        sed 's/^/    /' "$folder/patch.log"
        return 1
    fi
    if grep -q 'offset' "$folder/patch.log"; then
        echo "bench_cases:   applied with an offset: $(grep offset "$folder/patch.log")"
    fi
}

# Build the bench with Verilator. Flags follow the sign-off's bench build, except
# that C++ is compiled at -O0 with the large functions split, which halves the
# build time and costs little in these short runs. The runtime objects do not
# depend on the design, so a build may take them from an earlier one.
build() {
    local folder=$1 make_jobs=$2 runtime_from=${3:-}
    local files=("$folder/src/clock_gate_cell.sv")
    local file
    for file in $models $sources; do
        files+=("$folder/src/$file")
    done
    # shellcheck disable=SC2086
    timeout "$build_limit" verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $defines $includes \
        --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench --Mdir "$folder/obj" \
        --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
        "-I$folder/src/tb" "-I$folder/src/rtl" "${files[@]}" >"$folder/build.log" 2>&1 || return 1
    if [ -n "$runtime_from" ]; then
        cp "$runtime_from"/obj/verilated*.o "$folder/obj/" || return 1
    fi
    timeout "$build_limit" make -s -C "$folder/obj" -f Vbench.mk -j "$make_jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
        OBJCACHE= >>"$folder/build.log" 2>&1 || return 1
    [ -x "$folder/obj/bench" ]
}

# Run one bench run from the scratch folder, where the bench finds its data
run() {
    local folder=$1 test=$2
    local status=0
    (cd "$folder/src" && timeout "$run_limit" ../obj/bench +verilator+seed+1 "+test=$test" "+period_ns=$period") \
        >"$folder/run.$test.log" 2>&1 || status=$?
    echo "$status" >"$folder/run.$test.status"
}

# Name the outcome of a finished run: pass, fail, timeout or crash
outcome() {
    local log=$1.log status
    status=$(cat "$1.status")
    if [ "$status" = 124 ]; then
        echo timeout
    elif grep -q '^BENCH FAIL' "$log"; then
        echo fail
    elif [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log"; then
        echo pass
    else
        echo "crash (exit $status)"
    fi
}

runs_needed=$(for name in "${!case_test[@]}"; do echo "${case_test[$name]}"; done | sort -u)
base=$out/unpatched

# Build the unpatched RTL and pass every run that a patch names, so that the
# build is known to judge the patches. Results go to files, since the work
# runs in lanes beside each other.
check_unpatched() {
    local runtime_from=$1
    local start=$SECONDS failed=0 test result
    echo "bench_cases: unpatched: building"
    if ! prepare "$base" "" || ! build "$base" 1 "$runtime_from"; then
        mkdir -p "$base"
        echo "UNMET unpatched: build failed, see $base/build.log" >"$base/result"
        echo "bench_cases: unpatched: build failed, log in $base/build.log"
        return 0
    fi
    echo "bench_cases: unpatched: built in $((SECONDS - start)) s, running $(wc -w <<<"$runs_needed") runs"
    for test in $runs_needed; do
        run "$base" "$test"
        result=$(outcome "$base/run.$test")
        echo "bench_cases: unpatched: test=$test $result"
        [ "$result" = pass ] || failed=$((failed + 1))
    done
    if [ "$failed" -eq 0 ]; then
        echo "MET unpatched RTL passes test=$(echo $runs_needed | sed 's/ /, test=/g') ($((SECONDS - start)) s)" >"$base/result"
    else
        echo "UNMET unpatched RTL fails $failed of its runs, so the build can't judge the patches" >"$base/result"
    fi
}

# Build one patched copy and see its named run fail with its message
judge() {
    local patch_file=$1 runtime_from=$2
    local name test message folder start result seen
    name=$(basename "$patch_file" .patch)
    test=${case_test[$name]}
    message=${case_message[$name]}
    folder=$out/$name
    start=$SECONDS
    echo "bench_cases: $name: patching $(grep -m 1 '^+++ ' "$patch_file" | sed 's|^+++ b/||'), building"
    if ! prepare "$folder" "$patch_file"; then
        echo "UNMET $name: the patch does not apply cleanly" >"$folder/result"
        echo "bench_cases: $name: UNMET, the patch does not apply cleanly"
        return 0
    fi
    if ! build "$folder" 1 "$runtime_from"; then
        echo "UNMET $name: build failed, see $folder/build.log" >"$folder/result"
        echo "bench_cases: $name: UNMET, build failed, log in $folder/build.log"
        return 0
    fi
    echo "bench_cases: $name: built in $((SECONDS - start)) s, running test=$test"
    run "$folder" "$test"
    result=$(outcome "$folder/run.$test")
    seen=$(grep -m 1 '^BENCH FAIL' "$folder/run.$test.log" || true)
    echo "bench_cases: $name: test=$test $result after $((SECONDS - start)) s${seen:+: $seen}"
    if [ "$result" = fail ] && grep -qF -- "$message" <<<"$seen"; then
        echo "MET $name: test=$test failed with \"$message\" ($((SECONDS - start)) s)" >"$folder/result"
    elif [ "$result" = fail ]; then
        echo "UNMET $name: test=$test failed with another message, expected \"$message\"" >"$folder/result"
        echo "bench_cases: $name: UNMET, log in $folder/run.$test.log"
    else
        echo "UNMET $name: test=$test $result, expected a failure with \"$message\"" >"$folder/result"
        echo "bench_cases: $name: UNMET, log in $folder/run.$test.log"
    fi
}

# Share the work among one lane per thread by its cost, the unpatched build
# with its runs counting one and a half patches
declare -a lane_load lane_work
for ((lane = 0; lane < jobs; lane++)); do
    lane_load[lane]=0
    lane_work[lane]=""
done

assign() {
    local work=$1 cost=$2 lane best=0
    for ((lane = 1; lane < jobs; lane++)); do
        if [ "${lane_load[lane]}" -lt "${lane_load[best]}" ]; then
            best=$lane
        fi
    done
    lane_work[best]+=" $work"
    lane_load[best]=$((lane_load[best] + cost))
}

assign unpatched 15
for patch_file in "${patches[@]}"; do
    assign "$patch_file" 10
done

# Run the lanes, each building with one job. A lane takes the runtime objects
# from its own last build.
rm -rf "$base"
echo "bench_cases: unpatched RTL and ${#patches[@]} patches in $jobs lanes"
for ((lane = 0; lane < jobs; lane++)); do
    (
        previous=""
        for work in ${lane_work[lane]}; do
            if [ "$work" = unpatched ]; then
                check_unpatched "$previous"
                folder=$base
            else
                judge "$work" "$previous"
                folder=$out/$(basename "$work" .patch)
            fi
            if [ -x "$folder/obj/bench" ]; then
                previous=$folder
            fi
        done
    ) &
done
wait

# Summarize
echo "bench_cases: summary"
unmet=0
for folder in "$base" "${patches[@]}"; do
    if [ "$folder" != "$base" ]; then
        folder=$out/$(basename "$folder" .patch)
    fi
    if [ ! -f "$folder/result" ]; then
        echo "bench_cases:   UNMET $(basename "$folder"): no result"
        unmet=$((unmet + 1))
        continue
    fi
    echo "bench_cases:   $(cat "$folder/result")"
    grep -q '^MET ' "$folder/result" || unmet=$((unmet + 1))
done
grep -q '^MET ' "$base/result" 2>/dev/null || fail "the unpatched RTL does not pass its runs, so no patch is judged"
if [ "$unmet" -ne 0 ]; then
    fail "$unmet of ${#patches[@]} patches unmet"
fi
echo "bench_cases: PASS, the unpatched RTL passes and all ${#patches[@]} patches fail their run with the expected message"
