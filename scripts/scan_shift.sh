#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

database=${1:?usage: scan_shift.sh DATABASE [WORK_DIR]}
work=${2:-${BUILD:-build}/scan_shift}
: "${FLOW_HOME:?FLOW_HOME is not set}"
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -s "$database" ] || fail "$database is missing"
rm -rf "$work"
mkdir -p "$work/cells"

# NETLIST
# Taps, fill and other cells without signal pins are left out
cat > "$work/netlist.tcl" << EOF
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        set signals [lmap mterm [\$master getMTerms] {expr {[\$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
        if {![llength \$signals]} {
            lappend physical [\$master getName]
        }
    }
}
write_verilog -remove_cells \$physical $work/netlist.v
EOF
openroad -threads 2 -exit -no_init "$work/netlist.tcl" > "$work/netlist.log" 2>&1 || {
  tail -20 "$work/netlist.log"
  fail "write_verilog"
}
flops=$(grep -cE '^ *SDFH[a-z0-9]+_ASAP7_75t_[A-Z]+ ' "$work/netlist.v" || true)
[ "$flops" -gt 0 ] || fail "no scan flops in the netlist"

# CELL MODELS
# The kit ships models for the RVT cells only, so each threshold flavour
# gets a renamed copy. Flop and latch outputs get 50 ps of delay, because
# with a zero-delay clock tree a flop deeper in the tree would otherwise
# take its neighbour's new value in the same cycle.
for flavour in R L SL; do
  for model in "$cell_models"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" \
        -e 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' \
        -e 's/buf (Q, int_fwire_IQ);/buf #0.05 (Q, int_fwire_IQ);/' \
        "$model" > "$work/cells/$(basename "$model" .v)_$flavour.v"
  done
done
grep -q 'buf #0.05 (QN, int_fwire_IQN)' "$work/cells/asap7sc7p5t_SEQ_RVT_TT_220101_L.v" \
  || fail "no output delay added to the flop models"

# The netlist must find a model for every cell it uses
grep -ohE '^module [A-Za-z0-9_]+' "$work"/cells/*.v macros/*.sv | cut -d' ' -f2 | sort -u > "$work/defined.txt"
grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$work/netlist.v" | tr -d ' ' | sort -u > "$work/used.txt"
missing=$(comm -23 "$work/used.txt" "$work/defined.txt")
[ -z "$missing" ] || fail "no model for $missing"

# SIMULATION
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  tb/scan/scan_shift_tb.sv "$work/netlist.v" "$work"/cells/*.v macros/*.sv \
  > "$work/compile.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -20
  fail "iverilog"
}
status=0
timeout 3600 vvp -n "$work/scan_shift.vvp" +flops="$flops" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^SCAN SHIFT PASS' "$work/run.log" || fail "see $work/run.log"
! grep -q '^FAIL' "$work/run.log" || fail "see $work/run.log"
