#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-${BUILD:-build}/views/hms_tile.v}
work=${2:-${BUILD:-build}/fabric_netlist}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=tb/fabric/hms_tile_fabric_tb.sv
reset_checks=300                        # fabric cycles checked with both resets asserted
run_checks=1000                         # and after their release

fail() {
    echo "FAIL fabric_netlist $netlist: $*"
    exit 1
}

# TOOLS AND INPUTS
for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -s "$netlist" ] || fail "the netlist is missing or empty"
for file in "$bench" tb/fabric_check.sv macros/*.sv; do
    [ -s "$file" ] || fail "$file is missing"
done
mkdir -p "$work"
rm -rf "$work/cells" "$work/fabric.vvp" "$work/build.log" "$work/run.log"
mkdir -p "$work/cells"

# CELL MODELS
# The kit ships Verilog for its RVT cells only, so each flavour gets a copy
# with the modules renamed. Flop and latch outputs get 50 ps of delay,
# because with a zero-delay clock tree a flop deeper in the tree would
# otherwise take its neighbour's new value in the same cycle.
models=("$kit_models"/asap7sc7p5t_*_RVT_TT_*.v)
[ -s "${models[0]}" ] || fail "no cell models in $kit_models"
for flavour in R L SL; do
    for model in "${models[@]}"; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' \
            -e 's/buf (Q, int_fwire_IQ);/buf #0.05 (Q, int_fwire_IQ);/' \
            "$model" > "$work/cells/$(basename "$model" .v)_$flavour.v"
    done
done
grep -q 'buf #0.05 (QN, int_fwire_IQN)' "$work"/cells/asap7sc7p5t_SEQ_*_L.v \
    || fail "no output delay added to the flop models"

# BUILD
# The delay paths of the kit's set-reset flop use ifnone, which Icarus does
# not support. That message does not touch a zero-delay run and is the only
# one allowed.
if ! iverilog -g2012 -o "$work/fabric.vvp" -s hms_tile_fabric_tb "$bench" tb/fabric_check.sv "$netlist" \
        "$work"/cells/*.v macros/*.sv > "$work/build.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/build.log" | head -20
    fail "the bench did not build"
fi
unexpected=$(grep -v "^$work/cells/[^:]*:[0-9]*: sorry: ifnone with an edge-sensitive path is not supported\.$" \
    "$work/build.log")
if [ -n "$unexpected" ]; then
    echo "$unexpected" | head -20
    fail "unexpected messages from iverilog"
fi

# RUN
# The run takes under a minute on the synthesized netlist, and the limit
# catches a hang.
timeout 1800 vvp -n "$work/fabric.vvp" +reset_checks=$reset_checks +run_checks=$run_checks > "$work/run.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "vvp timed out"
[ $status -eq 0 ] || fail "vvp ended with status $status"

# LOG
# Every line must be one that the bench or fabric_check writes.
awk -v reset_checks=$reset_checks -v run_checks=$run_checks '
    /^FABRIC resets released at / { print; next }
    /^FABRIC checked [0-9]+ cycles in reset and [0-9]+ out of reset, [0-9]+ ID reads, [0-9]+ failures$/ {
        print
        in_reset = $3
        running = $8
        failures += $15
        summary = 1
        next
    }
    /^BENCH FAIL / {
        mismatches++
        if (mismatches <= 5) print
        next
    }
    /^ERROR: tb\/fabric_check\.sv:[0-9]+: fabric output differs/ { error_lines++; next }
    /^       Time: [0-9]+ +Scope: / && error_lines > 0 { next }
    /^FAIL / { failures++; print; next }
    /^tb\/fabric\/hms_tile_fabric_tb\.sv:[0-9]+: \$finish called at [0-9]+ \(1ps\)$/ { finished = 1; next }
    {
        unexpected++
        if (unexpected <= 5) print "unexpected: " $0
    }
    END {
        if (mismatches > 0) print "FAIL fab_out differs from the input two cycles earlier in " mismatches " cycles"
        if (error_lines != mismatches) print "FAIL " error_lines " errors from fabric_check against " mismatches " mismatches"
        if (failures > 0) print "FAIL " failures " failures reported by the bench"
        if (unexpected > 0) print "FAIL " unexpected " lines that the check does not expect"
        if (!summary || !finished) print "FAIL the bench did not finish"
        if (summary && in_reset < reset_checks) print "FAIL " in_reset " cycles checked in reset, at least " reset_checks " needed"
        if (summary && running < run_checks) print "FAIL " running " cycles checked out of reset, at least " run_checks " needed"
        exit !(summary && finished && failures == 0 && mismatches == 0 && error_lines == 0 && unexpected == 0 \
               && in_reset >= reset_checks && running >= run_checks)
    }' "$work/run.log" || fail "see $work/run.log"
echo "PASS fabric_netlist $netlist"
