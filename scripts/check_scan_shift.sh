#!/usr/bin/env bash
# Scan shift simulation through every chain of the pmu gate netlist
# scripts/check_scan_shift.sh [--self-test]  (NETLIST and CHAIN_REPORT name other inputs, SIMULATOR=icarus)

set -u -o pipefail

netlist=${NETLIST:-build/pmu/6_final.v}
chain_report=${CHAIN_REPORT:-build/pmu/reports/4_1_scan_chains.rpt}
simulator=${SIMULATOR:-verilator}
out_dir=${OUT_DIR:-build/scan-shift}
limit=${TIME_LIMIT:-600}
margin=${MARGIN:-64}
broken_chain=${SELF_TEST_CHAIN:-3}
bench=tests/scan_shift/pmu_scan_shift_tb.sv
netlist_tool=tests/scan_shift/scan_netlist.py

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

# Self-test
# A copy of the netlist loses one flop from the middle of one chain. The check
# must then fail on that chain alone.
if [ "${1:-}" = "--self-test" ]; then
    test_dir=$out_dir/self-test
    mkdir -p "$test_dir"
    if [ ! -f "$netlist" ]; then
        fail "netlist $netlist not found"
        finish
    fi
    if ! python3 "$netlist_tool" break "$netlist" "$broken_chain" "$test_dir/pmu_broken.v"; then
        fail "broken netlist not written"
        finish
    fi
    NETLIST=$test_dir/pmu_broken.v OUT_DIR=$test_dir "$0" > "$test_dir/check.log" 2>&1
    status=$?
    sed 's/^/  /' "$test_dir/check.log"

    if [ "$status" -ne 0 ]; then
        pass "check exits with status $status on the broken netlist"
    else
        fail "check exits with status 0 on the broken netlist"
    fi
    if grep -q "^FAIL chain $broken_chain:" "$test_dir/check.log"; then
        pass "chain $broken_chain fails"
    else
        fail "chain $broken_chain does not fail"
    fi
    others=$(grep -c "^PASS chain " "$test_dir/check.log")
    chains=$(grep -c "^\(PASS\|FAIL\) chain [0-9]*:" "$test_dir/check.log")
    if [ "$chains" -eq 9 ] && [ "$others" -eq 8 ] && ! grep -q "^PASS chain $broken_chain:" "$test_dir/check.log"; then
        pass "the other $others chains pass"
    else
        fail "$others of $chains chains pass, 8 of 9 expected"
    fi
    finish
fi

# Tools
case $simulator in
    verilator) tools="verilator" ;;
    icarus) tools="iverilog vvp" ;;
    *)
        fail "simulator $simulator unknown (verilator or icarus)"
        finish
        ;;
esac
for tool in python3 yosys timeout $tools; do
    if ! command -v "$tool" > /dev/null; then
        fail "tool $tool not found"
        finish
    fi
done

# Inputs
if [ -z "${FLOW_HOME:-}" ]; then
    fail "FLOW_HOME not set"
    finish
fi
platform_dir=$FLOW_HOME/platforms/asap7
library_dir=$platform_dir/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
        libraries+=("$library_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)
    done
    libraries+=("$library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
models=(tests/models/icg_asap7.v rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_64x64.sv)
missing=0
for file in "$netlist" "$chain_report" "$bench" "$netlist_tool" "${models[@]}" "${libraries[@]}"; do
    if [ ! -f "$file" ]; then
        fail "file $file not found"
        missing=1
    fi
done
if [ "$missing" -ne 0 ]; then
    finish
fi
mkdir -p "$out_dir"

# Expected chains
# Lengths come from the tree stage's chain report and not from the netlist, so
# that a netlist which lost or gained a flop on a chain is held to the chain as
# last ordered. No later stage adds, removes or reorders a scan flop.
plusargs=("+margin=$margin")
chains=0
total=0
while read -r chain clock flops; do
    case $clock in
        core_clk) plusargs+=("+length_$chain=$flops") ;;
        ring_clk) plusargs+=("+length_$chain=$flops" "+ring_$chain=1") ;;
        *)
            fail "chain $chain in $chain_report is on clock $clock"
            finish
            ;;
    esac
    if [ "$chain" -ne "$chains" ]; then
        fail "chain report $chain_report lists chain $chain in place of $chains"
        finish
    fi
    chains=$((chains + 1))
    total=$((total + flops))
done < <(awk 'NR > 1 && $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $1, $2, $3 }' "$chain_report")
if [ "$chains" -ne 9 ]; then
    fail "chain report $chain_report lists $chains chains, the unit has 9"
    finish
fi

# Netlist summary and clock gate models
if ! python3 "$netlist_tool" prepare "$netlist" "$out_dir/clock_gates.v" > "$out_dir/netlist.txt"; then
    fail "netlist $netlist not read"
    finish
fi
flops=$(awk '$1 == "scan_flops" { print $2 }' "$out_dir/netlist.txt")
if [ -n "$flops" ] && [ "$flops" -eq "$total" ]; then
    pass "scan flops: $flops in the netlist, $total on the reported chains"
else
    fail "scan flops: $flops in the netlist, $total on the reported chains"
fi

# Cell models from Liberty
# Yosys models every cell that has a function. It leaves out the clock gates,
# which have only a state table, so they take the behavioural model.
{
    for file in "${libraries[@]}"; do
        echo "read_liberty -ignore_miss_func $file"
    done
    echo "write_verilog -noattr $out_dir/cells.v"
} > "$out_dir/cells.ys"
if ! yosys -q -l "$out_dir/cells.log" "$out_dir/cells.ys" > /dev/null 2>&1; then
    fail "cell models from Liberty, see $out_dir/cells.log"
    finish
fi
sources=("$bench" "$netlist" "$out_dir/cells.v" "$out_dir/clock_gates.v" "${models[@]}")

# Build
start=$(date +%s)
case $simulator in
    verilator)
        timeout "$limit" verilator --binary --timing -O3 -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --top-module pmu_scan_shift_tb --Mdir "$out_dir/verilator" -o pmu_scan_shift \
            "${sources[@]}" > "$out_dir/build.log" 2>&1
        ;;
    icarus)
        timeout "$limit" iverilog -g2012 -s pmu_scan_shift_tb -o "$out_dir/pmu_scan_shift.vvp" \
            "${sources[@]}" > "$out_dir/build.log" 2>&1
        ;;
esac
status=$?
build_seconds=$(( $(date +%s) - start ))
if [ "$status" -ne 0 ]; then
    grep -m 20 -i 'error' "$out_dir/build.log"
    fail "$simulator build (status $status after $build_seconds s), see $out_dir/build.log"
    finish
fi

# A net with two drivers resolves to X in four-state logic, while Verilator
# quietly picks one driver and would hide it.
if [ "$simulator" = verilator ]; then
    doubled=$(sed -n "s/^%Warning-MULTIDRIVEN:.*Bit \[\([0-9]*\)\] of signal '\([^']*\)'.*/\2[\1]/p; t
                      s/^%Warning-MULTIDRIVEN:.*[Ss]ignal[^']*'\([^']*\)'.*/\1/p" "$out_dir/build.log" |
              grep -v '^pmu_scan_shift_tb\.' | sort -u | tr '\n' ' ')
    if [ -z "$doubled" ]; then
        pass "every net has one driver"
    else
        fail "nets with more than one driver: $doubled(SIMULATOR=icarus resolves them)"
    fi
fi

# Run
start=$(date +%s)
case $simulator in
    verilator) timeout "$limit" "$out_dir/verilator/pmu_scan_shift" "${plusargs[@]}" > "$out_dir/run.log" 2>&1 ;;
    icarus) timeout "$limit" vvp -n "$out_dir/pmu_scan_shift.vvp" "${plusargs[@]}" > "$out_dir/run.log" 2>&1 ;;
esac
status=$?
run_seconds=$(( $(date +%s) - start ))
grep '^\(PASS\|FAIL\) ' "$out_dir/run.log"
passed=$((passed + $(grep -c '^PASS ' "$out_dir/run.log")))
failed=$((failed + $(grep -c '^FAIL ' "$out_dir/run.log")))

reported=$(grep -c '^\(PASS\|FAIL\) chain [0-9]*:' "$out_dir/run.log")
if [ "$status" -eq 0 ] && [ "$reported" -eq "$chains" ] && grep -q '^scan shift finished' "$out_dir/run.log"; then
    pass "$simulator: built in $build_seconds s, $(sed -n 's/^scan shift finished after //p' "$out_dir/run.log") in $run_seconds s"
else
    tail -n 5 "$out_dir/run.log"
    fail "$simulator run stopped (status $status after $run_seconds s, $reported of $chains chains reported)"
fi

finish
