#!/usr/bin/env bash
# Four-state reset check of pmu in Icarus Verilog

set -u -o pipefail

rtl_dir=${RTL_DIR:-rtl}
design_json=${DESIGN_JSON:-design.json}
out_dir=${OUT_DIR:-build/reset_x}
limit=${TIME_LIMIT:-600}

passed=0
failed=0

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

finish() {
    echo "$passed passed, $failed failed"
    if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
        exit 0
    fi
    exit 1
}

# tools
for tool in iverilog vvp python3 timeout; do
    if ! command -v "$tool" >/dev/null; then
        fail "tool $tool not found"
        finish
    fi
done

# The run was qualified with Icarus 13, and older releases treat parts of the RTL differently.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
    fail "iverilog 13 or later required (found ${version:-none} at $(command -v iverilog))"
    finish
fi

# sources
mkdir -p "$out_dir"
if ! rtl_files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[2]))["files"]:
    print(sys.argv[1] + name[len("rtl"):])
' "$rtl_dir" "$design_json"); then
    fail "file list from $design_json"
    finish
fi
# Defines of the design file select the revision
if ! defines=$(python3 -c '
import json, sys
print(" ".join("-D" + name for name in json.load(open(sys.argv[1])).get("defines", [])))
' "$design_json"); then
    fail "defines from $design_json"
    finish
fi

# The bench goes first so that its timescale also covers the RTL.
sources=(tests/reset_x/pmu_reset_x_tb.sv tests/models/icg_asap7.v
         "$rtl_dir/models/fakeram_256x64.sv" "$rtl_dir/models/fakeregfile_64x64.sv")
mapfile -t -O ${#sources[@]} sources <<< "$rtl_files"

# build
# shellcheck disable=SC2086
if iverilog -g2012 $defines -s pmu_reset_x_tb -o "$out_dir/pmu_reset_x.vvp" "${sources[@]}" \
        > "$out_dir/build.log" 2>&1; then
    pass "build of $design_json ($(grep -ci warning "$out_dir/build.log") warnings${defines:+, $defines})"
else
    cat "$out_dir/build.log"
    fail "build"
    finish
fi

# run
start=$(date +%s)
timeout "$limit" vvp -n "$out_dir/pmu_reset_x.vvp" > "$out_dir/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -v '^\(PASS\|FAIL\) ' "$out_dir/run.log" | grep -v 'finished\|\$finish called\|^VCD' | head -n 20
grep '^\(PASS\|FAIL\) ' "$out_dir/run.log"
passed=$((passed + $(grep -c '^PASS ' "$out_dir/run.log")))
failed=$((failed + $(grep -c '^FAIL ' "$out_dir/run.log")))

# assertions inside the RTL
assertions=$(grep -c '^\(ERROR\|FATAL\)' "$out_dir/run.log")
if [ "$assertions" -eq 0 ]; then
    pass "no RTL assertion fired"
else
    fail "$assertions RTL assertion messages, see $out_dir/run.log"
fi

if [ "$status" -eq 0 ] && grep -q '^reset_x bench finished' "$out_dir/run.log"; then
    pass "simulation finished in ${seconds} s"
else
    fail "simulation did not finish (status $status after ${seconds} s)"
fi

finish
