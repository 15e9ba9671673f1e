#!/usr/bin/env bash
# The project's own checks on good and broken copies of the design and its views
set -u -o pipefail

groups=("$@")
if [[ ${#groups[@]} -eq 0 ]]; then
    groups=(final floorplan views)
fi
wanted() {
    [[ " ${groups[*]} " == *" $1 "* ]]
}

final_db=${FINAL_DB:-build/pmu/6_final.odb}
placed_db=${PLACED_DB:-build/pmu/3_place.odb}
floorplan_db=${FLOORPLAN_DB:-build/pmu/2_floorplan.odb}
work=build/own-checks
openroad="openroad -no_splash -threads ${THREADS:-2} -exit"

mkdir -p "$work"
rm -f "$work"/*.odb "$work"/*.log
failures=0

# Broken copies
# Each copy differs from its source in one respect only, so that a check that
# fails on it fails for that reason.
if wanted final || wanted floorplan; then
cat > "$work/break.tcl" <<'EOF'
proc open_copy {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return $db
}

proc save_copy {db file} {
    odb::write_db $db $file
    odb::dbDatabase_destroy $db
}

proc move_pin {block name x0 y0 x1 y1} {
    set port [$block findBTerm $name]
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $port]
    $pin setPlacementStatus PLACED
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
}

proc pin_box {block name} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SLVT: swap LVT and RVT cells to their SLVT twins until 40% of the cells are SLVT
set db [open_copy $env(FINAL_DB)]
set block [[$db getChip] getBlock]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set wanted [expr {int(0.40 * [llength $cells]) + 1}]
# Spare cells are dont_touch, and odb refuses to swap their masters.
foreach inst $cells {
    if {$slvt >= $wanted} break
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr slvt }
}
puts "slvt_share: $slvt of [llength $cells] cells are SLVT"
save_copy $db $env(WORK)/slvt_share.odb

# Clock: the ring_clk port drives nothing, so no register has its arrival
set db [open_copy $env(FINAL_DB)]
set block [[$db getChip] getBlock]
# The tree stage holds the clock nets from repair, and odb refuses to
# disconnect a held net's port.
[[$block findBTerm ring_clk] getNet] setDoNotTouch 0
[$block findBTerm ring_clk] disconnect
puts "clock_open: ring_clk port disconnected"
save_copy $db $env(WORK)/clock_open.odb

# Macro clock: six buffers between the first SRAM's clock gate and its clk pin
set db [open_copy $env(FINAL_DB)]
set block [[$db getChip] getBlock]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend srams [$inst getName] }
}
set sram [$block findInst [lindex [lsort $srams] 0]]
set sink [$sram findITerm clk]
set net [$sink getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
}
lassign [$gate getLocation] x y
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
$sink disconnect
for {set index 0} {$index < 6} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master macro_late_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block macro_late_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
$sink connect $net
# odb escapes the brackets in a flat name, and the timer's name has none.
puts "macro_late: 6 buffers after [string map {\\ {}} [$gate getName]] into [string map {\\ {}} [$sram getName]]/clk"
save_copy $db $env(WORK)/macro_late.odb

# Pin side: the first south pin goes to the north edge
set db [open_copy $env(PLACED_DB)]
set block [[$db getChip] getBlock]
set die [$block getDieArea]
lassign [pin_box $block {l2_req_data[0]}] x0 y0 x1 y1
move_pin $block {l2_req_data[0]} $x0 [expr {[$die yMax] - ($y1 - $y0)}] $x1 [$die yMax]
puts "pin_north: l2_req_data\[0\] moved from y $y0 to the north edge"
save_copy $db $env(WORK)/pin_north.odb

# Pin order: the first two south pins trade places
set db [open_copy $env(PLACED_DB)]
set block [[$db getChip] getBlock]
set first [pin_box $block {l2_req_data[0]}]
set second [pin_box $block {l2_rsp_data[0]}]
move_pin $block {l2_req_data[0]} {*}$second
move_pin $block {l2_rsp_data[0]} {*}$first
puts "pin_order: l2_req_data\[0\] and l2_rsp_data\[0\] swapped"
save_copy $db $env(WORK)/pin_order.odb

# Core size: die and core 20 um narrower at both stages
foreach {source copy} [list $env(FLOORPLAN_DB) core_floorplan.odb $env(PLACED_DB) core_placed.odb] {
    set db [open_copy $source]
    set block [[$db getChip] getBlock]
    set narrower [expr {20 * [$block getDbUnitsPerMicron]}]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - $narrower}] [$die yMax]]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - $narrower}] [$core yMax]]
    save_copy $db $env(WORK)/$copy
}
puts "core_size: die and core 20 um narrower"
EOF

if [[ ! -f $final_db || ! -f $placed_db || ! -f $floorplan_db ]]; then
    echo "missing database: need $final_db, $placed_db and $floorplan_db"
    exit 1
fi
if ! FINAL_DB=$final_db PLACED_DB=$placed_db FLOORPLAN_DB=$floorplan_db WORK=$work \
    $openroad "$work/break.tcl" > "$work/break.log" 2>&1; then
    echo "could not write the broken copies, see $work/break.log"
    exit 1
fi
grep -E '^(slvt_share|clock_open|macro_late|pin_north|pin_order|core_size):' "$work/break.log"
fi

# expect good|bad CASE [ITEM...] -- COMMAND...
# A bad case must exit nonzero with a FAIL line for every item named.
expect() {
    local kind=$1 name=$2 log=$work/$2.log
    shift 2
    local items=()
    while [[ $1 != -- ]]; do
        items+=("$1")
        shift
    done
    shift
    local start=$SECONDS status
    "$@" > "$log" 2>&1
    status=$?
    local seconds=$((SECONDS - start))
    if [[ $kind == good ]]; then
        if [[ $status -eq 0 ]] && ! grep -q '^FAIL' "$log"; then
            echo "PASSES AS EXPECTED $name (${seconds} s)"
        else
            echo "FAILED ON GOOD INPUT $name (exit $status, ${seconds} s, see $log)"
            failures=$((failures + 1))
        fi
        return
    fi
    local unseen=()
    for item in "${items[@]}"; do
        grep -qE "^FAIL +$item " "$log" || unseen+=("$item")
    done
    if [[ $status -ne 0 && ${#unseen[@]} -eq 0 ]]; then
        echo "FAILS AS EXPECTED $name (${items[*]}, ${seconds} s)"
    else
        echo "DID NOT FAIL $name (exit $status, no FAIL on ${unseen[*]:-}, ${seconds} s, see $log)"
        failures=$((failures + 1))
    fi
}

# Final database
if wanted final; then
expect good final_good -- \
    env FINAL_DB="$final_db" $openroad scripts/check_final.tcl
expect bad final_slvt_share slvt_share -- \
    env FINAL_DB="$work/slvt_share.odb" $openroad scripts/check_final.tcl
expect bad final_clock_open clock_figures -- \
    env FINAL_DB="$work/clock_open.odb" $openroad scripts/check_final.tcl
expect bad final_macro_late macro_clock -- \
    env FINAL_DB="$work/macro_late.odb" $openroad scripts/check_final.tcl

# The late macro must be the worst pin at both corners, so that the case
# does not pass on some other macro's miss.
late_pin=$(sed -n 's/^macro_late: .* into //p' "$work/break.log")
late_named=$(grep -E '^FAIL +macro_clock ' "$work/final_macro_late.log" | grep -oF "worst $late_pin " | wc -l)
if [[ -n $late_pin && $late_named -eq 2 ]]; then
    echo "NAMES THE LATE PIN final_macro_late ($late_pin)"
else
    echo "DOES NOT NAME THE LATE PIN final_macro_late (${late_pin:-no pin}, named at $late_named of 2 corners)"
    failures=$((failures + 1))
fi
expect bad final_missing_database inputs -- \
    env FINAL_DB="$work/absent.odb" $openroad scripts/check_final.tcl
expect bad final_missing_spef inputs -- \
    env FINAL_DB="$final_db" SPEF_SLOW="$work/absent_slow.spef" SPEF_FAST="$work/absent_fast.spef" \
    $openroad scripts/check_final.tcl
fi

# Floorplan and placement
if wanted floorplan; then
expect good floorplan_good -- \
    env PLACED_DB="$placed_db" FLOORPLAN_DB="$floorplan_db" $openroad scripts/check_floorplan.tcl
expect bad floorplan_pin_north pins_south pins_elsewhere -- \
    env PLACED_DB="$work/pin_north.odb" FLOORPLAN_DB="$floorplan_db" $openroad scripts/check_floorplan.tcl
expect bad floorplan_pin_order pins_south -- \
    env PLACED_DB="$work/pin_order.odb" FLOORPLAN_DB="$floorplan_db" $openroad scripts/check_floorplan.tcl
expect bad floorplan_core_size start_utilization outline -- \
    env PLACED_DB="$work/core_placed.odb" FLOORPLAN_DB="$work/core_floorplan.odb" $openroad scripts/check_floorplan.tcl
fi

# Hand-off views
# Each broken set is the built views of the three revisions with one file
# of one revision changed, and must fail for that change and that revision
# alone.
# Unchanged files are links to the built ones.
only_reason() {
    local name=$1 item=$2 others
    others=$(grep -E '^FAIL ' "$work/$name.log" | grep -vE "^FAIL +$item " | head -3)
    if [[ -n $others ]]; then
        echo "FAILS FOR ANOTHER REASON TOO $name: $others"
        failures=$((failures + 1))
    fi
}

if wanted views; then
    views_base=${VIEWS_BASE:-build/pmu/views/base}
    views_eco=${VIEWS_ECO:-build/pmu/views/eco}
    views_work=$work/views
    rm -rf "$views_work"
    if python3 - "$views_base" "$views_eco" "$views_work" > "$work/break_views.log" 2>&1 <<'EOF'
import os
import re
import sys
from pathlib import Path

sources = {"base": Path(sys.argv[1]), "eco": Path(sys.argv[2])}
work = Path(sys.argv[3])


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f"no end of the group at {start}")


def scale_output(text, port, factor):
    start = text.index(f'pin("{port}")')
    end = group_end(text, start)
    body = re.sub(r'(cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*?values\(")([^"]+)',
                  lambda found: found.group(1) + ",".join(f"{factor * float(value):.5f}"
                                                          for value in found.group(2).split(",")),
                  text[start:end])
    return text[:start] + body + text[end:]


def without_port(text, port):
    start = text.index(f'pin("{port}")')
    return text[:start] + text[group_end(text, start):]


def without_hold(text):
    while True:
        found = re.search(r"timing\(\)\s*\{[^{}]*timing_type\s*:\s*hold_rising", text)
        if not found:
            return text
        text = text[:found.start()] + text[group_end(text, found.start()):]


def core_period(period):
    return lambda text: re.sub(r"(create_clock -name core_clk -period )[0-9.]+", rf"\g<1>{period}", text)


def without_input(port):
    return lambda text: re.sub(rf"^\s*input {re.escape(port)};\n", "", text, count=1, flags=re.M)


def without_drivers(text):
    return re.sub(r"^set_driving_cell(?:[^\n]*\\\n)*[^\n]*\n", "", text, flags=re.M)


def library_named(name):
    return lambda text: re.sub(r"^library\s*\([^)]*\)", f"library ({name})", text, count=1, flags=re.M)


def clock_tree_scaled(factor):
    def change(text):
        for found in reversed(list(re.finditer(r"timing_type\s*:\s*(?:min|max)_clock_tree_path", text))):
            start = text.rindex("timing()", 0, found.start())
            end = group_end(text, start)
            body = re.sub(r'(values\(")([^"]+)',
                          lambda value: value.group(1) + f"{factor * float(value.group(2)):.5f}",
                          text[start:end])
            text = text[:start] + body + text[end:]
        return text
    return change


# Each SDC case puts the other revision's core period in the functional SDC.
cases = {
    "base_port_missing": ("base", "pmu_SS_late.lib", lambda text: without_port(text, "l2_req_valid"),
                          "l2_req_valid taken out of SS late"),
    "base_early_later": ("base", "pmu_SS_early.lib", lambda text: scale_output(text, "l2_rsp_valid", 2.0),
                         "SS early clock to output of l2_rsp_valid times 2"),
    "base_no_hold": ("base", "pmu_TT_early.lib", without_hold, "every hold arc taken out of TT early"),
    "base_spef_empty": ("base", "pmu_TT.spef", lambda text: "", "TT SPEF emptied"),
    "base_period": ("base", "pmu_func.sdc", core_period("1176.5000"), "func SDC at the eco period"),
    "eco_fast_slower": ("eco", "pmu_FF_late.lib", lambda text: scale_output(text, "l2_rsp_valid", 3.0),
                        "FF late clock to output of l2_rsp_valid times 3"),
    "eco_truncated": ("eco", "pmu_FF_early.lib", lambda text: text[:len(text) // 2],
                      "FF early cut at half its length"),
    "eco_netlist_port": ("eco", "pmu.v", without_input("l2_req_valid"),
                         "input l2_req_valid taken out of the netlist"),
    "eco_shift_missing": ("eco", "pmu_shift.sdc", None, "shift SDC removed"),
    "eco_period": ("eco", "pmu_func_eco.sdc", core_period("1219.5000"), "func_eco SDC at the base period"),
    "base_no_drivers": ("base", "pmu_func.sdc", without_drivers, "input drivers taken out of the func SDC"),
    "eco_library_name": ("eco", "pmu_SS_late.lib", library_named("pmu_base_SS_late"),
                         "SS late library named as the base revision's"),
    "eco_latency_early": ("eco", "pmu_FF_late.lib", clock_tree_scaled(0.95 / 1.05),
                          "FF late clock tree paths at the early derate"),
}
for case, (revision, name, change, says) in cases.items():
    for other, source in sources.items():
        folder = work / case / other
        folder.mkdir(parents=True)
        for file in sorted(source.iterdir()):
            os.symlink(file.resolve(), folder / file.name)
    target = work / case / revision / name
    before = target.read_text() if target.suffix in (".lib", ".sdc", ".v") else ""
    target.unlink()
    if change is not None:
        after = change(before)
        if after == before and target.suffix != ".spef":
            raise SystemExit(f"{case}: {name} unchanged")
        target.write_text(after)
    print(f"views_{case}: {revision} {says}")
EOF
    then
        cat "$work/break_views.log"
        expect good views_good -- \
            python3 scripts/check_views.py base="$views_base" eco="$views_eco"
        for case in base_port_missing:ports base_early_later:early_late base_no_hold:hold_arcs \
                base_spef_empty:files base_period:sdc eco_fast_slower:corner_order eco_truncated:unreadable \
                eco_netlist_port:ports eco_shift_missing:files eco_period:sdc base_no_drivers:sdc \
                eco_library_name:library eco_latency_early:clock_latency; do
            name=${case%%:*}
            item="${case##*:} ${name%%_*}"
            expect bad "views_$name" "$item" -- \
                python3 scripts/check_views.py base="$views_work/$name/base" eco="$views_work/$name/eco"
            only_reason "views_$name" "$item"
        done
    else
        echo "could not write the broken views, see $work/break_views.log"
        failures=$((failures + 1))
    fi
fi

if [[ $failures -ne 0 ]]; then
    echo "$failures cases wrong"
    exit 1
fi
echo "every case as expected"
