#!/usr/bin/env bash
# Symi-DE four-state reset check
set -uo pipefail

design_json=${DESIGN_JSON:-design.json}
models_dir=${MODELS_DIR:-models}
out=${OUT:-build/checks/reset_x}
bench=tb/reset_x_tb.sv
kit_seq=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
outputs="db_ready dma_req_valid dma_rsp_ready ctx_req_valid ctx_rsp_ready tx_desc_valid tx_cpl_ready scan_out"

fail() {
    echo "reset_x: FAIL, $*"
    exit 1
}

# Check tools and inputs
for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "no $tool on the path"
done
for file in "$design_json" "$bench" "$kit_seq"; do
    [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$out"

# List the RTL and the macros' models from the design description
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
    || fail "can't read the RTL files from $design_json"
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("macros") or []))' "$design_json") \
    || fail "can't read the macros from $design_json"
[ -n "$rtl" ] || fail "$design_json lists no RTL"
models=()
for macro in $macros; do
    [ -f "$models_dir/$macro.sv" ] || fail "no model $models_dir/$macro.sv for macro $macro"
    models+=("$models_dir/$macro.sv")
done
echo "reset_x: $(wc -w <<<"$rtl") RTL files from $design_json, ${#models[@]} macro models"

# Copy the kit's flop and clock gate models, renamed to the LVT cells
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit_seq" >"$out/kit_seq_L.v" || fail "can't copy $kit_seq"

# Compile
echo "reset_x: compiling with $(iverilog -V 2>&1 | head -1)"
# shellcheck disable=SC2086
iverilog -g2012 -s reset_x_tb -o "$out/reset_x.vvp" "$bench" "$out/kit_seq_L.v" "${models[@]}" $rtl \
    >"$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    echo "reset_x: Icarus does not accept the RTL, as follows (count, message):"
    grep -E 'error|sorry' "$out/compile.log" | grep -v 'ifnone with an edge-sensitive path' | sort | uniq -c | sort -k2
    fail "iverilog -g2012 stopped with $status, log in $out/compile.log"
fi

# Simulate
echo "reset_x: simulating"
timeout 600 vvp -n "$out/reset_x.vvp" >"$out/sim.log" 2>&1
status=$?
grep '^reset_x:' "$out/sim.log"
[ $status -eq 0 ] || fail "vvp stopped with $status, log in $out/sim.log"
grep -q '^reset_x: done$' "$out/sim.log" || fail "the simulation did not finish, log in $out/sim.log"

# Judge every control output
known=0
for name in $outputs; do
    line=$(grep -E "^reset_x: output $name " "$out/sim.log") || fail "no report line for $name"
    [[ $line =~ unknown\ in\ ([0-9]+)\ of\ ([0-9]+)\ samples ]] || fail "can't read the line for $name: $line"
    [ "${BASH_REMATCH[2]}" -gt 0 ] || fail "$name was never sampled"
    if [ "${BASH_REMATCH[1]}" -eq 0 ]; then
        known=$((known + 1))
    fi
done
total=$(wc -w <<<"$outputs")
if [ $known -ne "$total" ]; then
    fail "$((total - known)) of $total control outputs are X or Z after reset"
fi
echo "reset_x: PASS $known of $total control outputs known after reset"
