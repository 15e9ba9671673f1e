#!/usr/bin/env bash
# Scan shift simulation through every chain of the pmu gate netlist
# scripts/check_scan_shift.sh [--self-test]  (NETLIST, CHAIN_REPORT and TREE_DEF name other inputs, SIMULATOR=icarus)

set -u -o pipefail

netlist=${NETLIST:-build/pmu/6_final.v}
chain_report=${CHAIN_REPORT:-build/pmu/reports/4_1_scan_chains.rpt}
tree_def=${TREE_DEF:-$(dirname "$(dirname "$chain_report")")/4_cts.def}
simulator=${SIMULATOR:-verilator}
out_dir=${OUT_DIR:-build/scan-shift}
limit=${TIME_LIMIT:-600}
margin=${MARGIN:-64}
broken_chain=${SELF_TEST_CHAIN:-3}
swapped_chain=${SELF_TEST_SWAP_CHAIN:-5}
spare_chain=${SELF_TEST_SPARE_CHAIN:-0}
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
# Each copy of the netlist differs on one chain. The broken copy loses a flop
# from the middle of its chain, and the swapped copy has two neighbours trade
# places, so that its chain keeps the reported length and shifts the pattern
# out unchanged. Both must fail on that chain alone. The spare copy puts a
# spare flop to functional use beside its chain and must pass.
if [ "${1:-}" = "--self-test" ]; then
    if [ ! -f "$netlist" ]; then
        fail "netlist $netlist not found"
        finish
    fi
    for case in broken:break:$broken_chain swapped:swap:$swapped_chain spare:spare:$spare_chain; do
        IFS=: read -r name command chain <<< "$case"
        test_dir=$out_dir/self-test/$name
        mkdir -p "$test_dir"
        if ! python3 "$netlist_tool" "$command" "$netlist" "$chain" "$test_dir/pmu_$name.v" \
                --names "$test_dir/flops.txt"; then
            fail "$name netlist not written"
            continue
        fi

        start=$(date +%s)
        NETLIST=$test_dir/pmu_$name.v OUT_DIR=$test_dir TREE_DEF=$tree_def "$0" > "$test_dir/check.log" 2>&1
        status=$?
        seconds=$(( $(date +%s) - start ))
        sed 's/^/  /' "$test_dir/check.log"
        chains=$(grep -c "^\(PASS\|FAIL\) chain [0-9]*:" "$test_dir/check.log")
        others=$(grep -c "^PASS chain [0-9]*:" "$test_dir/check.log")
        line=$(grep "^FAIL chain $chain:" "$test_dir/check.log")
        stray=$(grep "^FAIL " "$test_dir/check.log" | grep -v "^FAIL chain $chain:" | head -n 3)

        if [ "$name" = spare ]; then
            if [ "$status" -eq 0 ] && [ "$chains" -eq 9 ] && [ "$others" -eq 9 ] &&
               grep -q "^PASS scan flops: .* spare flops apart" "$test_dir/check.log"; then
                pass "$name: check passes after $seconds s with $(cat "$test_dir/flops.txt") in use off the chains"
            else
                fail "$name: status $status after $seconds s, $others of $chains chains pass, 9 of 9 expected"
            fi
            continue
        fi

        if [ "$status" -ne 0 ] && [ -n "$line" ]; then
            pass "$name: check exits with status $status after $seconds s, chain $chain fails"
        else
            fail "$name: check exits with status $status after $seconds s, chain $chain does not fail"
        fi
        if [ "$chains" -eq 9 ] && [ "$others" -eq 8 ] && [ -z "$stray" ]; then
            pass "$name: the other $others chains pass and nothing else fails"
        else
            fail "$name: $others of $chains chains pass, 8 of 9 expected ${stray:+, also $stray}"
        fi
        if [ "$name" = swapped ]; then
            unnamed=()
            while read -r flop; do
                [[ $line == *"$flop holds the bits of position"* ]] || unnamed+=("$flop")
            done < "$test_dir/flops.txt"
            if [ "$(wc -l < "$test_dir/flops.txt")" -eq 2 ] && [ ${#unnamed[@]} -eq 0 ] &&
               [[ $line == *", 2 flops out of place,"* && $line == *"scan_out "*" bits compared"* ]]; then
                pass "$name: both flops named out of place while scan_out shifts as expected"
            else
                fail "$name: swapped flops not both named (${unnamed[*]:-}), or scan_out wrong"
            fi
        fi
    done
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
for file in "$netlist" "$chain_report" "$tree_def" "$bench" "$netlist_tool" "${models[@]}" "${libraries[@]}"; do
    if [ ! -f "$file" ]; then
        fail "file $file not found"
        missing=1
    fi
done
if [ "$missing" -ne 0 ]; then
    finish
fi
mkdir -p "$out_dir"

# Chains and flop probes
# The chain report gives each chain's length and its first and last flop. The
# order between them is traced from scan_in to scan_out in the tree stage's
# DEF, which the same step wrote, and must agree with the report at both ends.
# No later stage adds, removes or reorders a scan flop, so the final netlist
# is held to this order.
timeout "$limit" python3 "$netlist_tool" prepare "$netlist" "$chain_report" "$tree_def" "$out_dir" \
    > "$out_dir/netlist.txt" 2>&1
status=$?
grep '^\(PASS\|FAIL\) ' "$out_dir/netlist.txt"
passed=$((passed + $(grep -c '^PASS ' "$out_dir/netlist.txt")))
failed=$((failed + $(grep -c '^FAIL ' "$out_dir/netlist.txt")))
if [ "$status" -ne 0 ] || [ ! -s "$out_dir/scan_chains.svh" ] || [ ! -s "$out_dir/order.txt" ]; then
    grep -v '^\(PASS\|FAIL\) ' "$out_dir/netlist.txt" | tail -n 5
    fail "chain order and probes not written (status $status), see $out_dir/netlist.txt"
    finish
fi
chains=$(wc -l < "$out_dir/chains.txt")
plusargs=("+margin=$margin" "+order=$out_dir/order.txt")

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
        # The C++ is compiled without optimization, since the shift runs for
        # under two thousand cycles and the compiler would take longer than the run.
        timeout "$limit" verilator --binary --timing -O3 -j 2 -Wno-fatal -Wno-lint -Wno-style \
            -MAKEFLAGS OPT_FAST=-O0 --top-module pmu_scan_shift_tb --Mdir "$out_dir/verilator" \
            -o pmu_scan_shift -I"$out_dir" "${sources[@]}" > "$out_dir/build.log" 2>&1
        ;;
    icarus)
        timeout "$limit" iverilog -g2012 -s pmu_scan_shift_tb -o "$out_dir/pmu_scan_shift.vvp" -I "$out_dir" \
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
