#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
work=$build/xcheck
netlist=${NETLIST:-$build/flow/1_synth.v}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=tb/xcheck/hms_tile_xcheck_tb.sv
views=${*:-rtl synth}
plusargs=${XCHECK_PLUSARGS:-}
failures=0

fail() {
    echo "FAIL reset_xcheck $1"
    failures=$((failures + 1))
}

# TOOLS
for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || { echo "FAIL reset_xcheck: $tool not found"; exit 1; }
done
mkdir -p "$work"

run_view() {
    local view=$1
    shift
    local log=$work/$view.log

    if ! iverilog -g2012 -gsupported-assertions -o "$work/$view.vvp" -s hms_tile_xcheck_tb "$@" "$bench" \
            > "$work/$view.build.log" 2>&1; then
        grep -v "sorry: constant selects\|sorry: ifnone" "$work/$view.build.log" | tail -20
        fail "$view: the bench did not build"
        return
    fi

    # The bench stops itself at 20 us simulated; the limit catches a hang.
    # shellcheck disable=SC2086
    timeout 900 vvp -n "$work/$view.vvp" $plusargs > "$log" 2>&1
    local status=$?
    grep "^FAIL\|^XCHECK\|^resets\|^read\|^write" "$log" | head -30
    if [ $status -ne 0 ]; then
        fail "$view: vvp ended with status $status"
    elif grep -q "^FAIL\|^XCHECK FAIL" "$log" || ! grep -q "^XCHECK PASS$" "$log"; then
        fail "$view: an output was unknown after reset, or the run did not finish"
    else
        echo "PASS reset_xcheck $view"
    fi
}

for view in $views; do
    case $view in
    rtl)
        # RTL with the project's macro models and the ICG models of tb/cells
        mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
        if [ ${#sources[@]} -eq 0 ]; then
            fail "rtl: no sources in design.json"
            continue
        fi
        run_view rtl "${sources[@]}" macros/*.sv tb/cells/*.sv
        ;;
    synth)
        # Kit cell models, one copy per threshold flavour
        # The kit ships Verilog for the RVT cells only. The LVT and SLVT
        # cells have the same function, so their models are made at run time
        # by renaming the RVT modules.
        if [ ! -s "$netlist" ]; then
            fail "synth: $netlist is missing"
            continue
        fi
        models=()
        mkdir -p "$work/cells"
        for group in AO INVBUF OA SIMPLE SEQ; do
            source_model=$(ls "$kit_models"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
            if [ -z "$source_model" ]; then
                fail "synth: no kit model for the $group cells in $kit_models"
                continue 2
            fi
            for flavour in R L SL; do
                sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source_model" > "$work/cells/${group}_$flavour.v"
                models+=("$work/cells/${group}_$flavour.v")
            done
        done
        run_view synth "$netlist" macros/*.sv "${models[@]}"
        ;;
    *)
        fail "$view: unknown view, expected rtl or synth"
        ;;
    esac
done

if [ $failures -ne 0 ]; then
    echo "reset_xcheck: $failures failed"
    exit 1
fi
echo "reset_xcheck: all passed"
