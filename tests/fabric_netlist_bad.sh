#!/bin/sh
set -u

netlist=$1
work=$2
mkdir -p "$work"
status=0

# A copy of the netlist with one fault, judged by the fabric check. The check
# must fail, and the bits of fab_out that differ must be those of the fault.
judge() {
    name=$1
    expected=$2
    out=$work/$name
    if cmp -s "$netlist" "$out/hms_tile.v"; then
        echo "FAIL fabric test $name: the netlist was not changed"
        status=1
        return
    fi
    if bash scripts/fabric_netlist.sh "$out/hms_tile.v" "$out" > "$out/check.log" 2>&1; then
        echo "FAIL fabric test $name: the check passed"
        status=1
        return
    fi
    seen=$(python3 - "$out/run.log" << 'EOF'
import re
import sys

bits = set()
pattern = re.compile(r"^BENCH FAIL .*: fab_out ([0-9a-fx]+), expected ([0-9a-fx]+)$")
for line in open(sys.argv[1]):
    match = pattern.match(line)
    if match:
        got, wanted = (int(word, 16) for word in match.groups())
        bits.update(bit for bit in range(256) if (got ^ wanted) >> bit & 1)
print(" ".join(str(bit) for bit in sorted(bits)))
EOF
)
    if [ "$seen" = "$expected" ]; then
        echo "seen to fail ($name): fab_out bits $seen, $(grep -m1 '^FAIL fab_out' "$out/check.log")"
    else
        grep '^FAIL' "$out/check.log" | head -5
        echo "FAIL fabric test $name: bits '$seen' differ, expected '$expected'"
        status=1
    fi
}

[ -s "$netlist" ] || { echo "FAIL fabric test: $netlist is missing"; exit 1; }

# SWAPPED INPUT BITS
rm -rf "${work:?}/swap"
mkdir -p "$work/swap"
sed -e 's/\([^A-Za-z0-9_$.\\]\)fab_in\[17\]/\1@@/g' \
    -e 's/\([^A-Za-z0-9_$.\\]\)fab_in\[200\]/\1fab_in[17]/g' \
    -e 's/@@/fab_in[200]/g' "$netlist" > "$work/swap/hms_tile.v"
judge swap "17 200"

# SECOND STAGE BYPASSED
# The stage 2 flop of bit 100 becomes an inverter from its D to its QN, so
# that bit crosses in one cycle.
rm -rf "${work:?}/bypass"
mkdir -p "$work/bypass"
if awk -v flop='\\u_fab_stage2.q[100]$' '
    !inside && index($2, flop) == 1 {
        inside = 1
        master = $1
        name = $2
        text = ""
    }
    inside {
        text = text $0
        if (index($0, ";") == 0) next
        inside = 0
        if (master !~ /^(DFFHQN|SDFH)x/ || !match(text, /\.D\([^)]*\)/)) exit 1
        d = substr(text, RSTART + 3, RLENGTH - 4)
        if (!match(text, /\.QN\([^)]*\)/)) exit 1
        qn = substr(text, RSTART + 4, RLENGTH - 5)
        flavour = master
        sub(/^.*_ASAP7_75t_/, "", flavour)
        print "  INVx1_ASAP7_75t_" flavour " " name " (.A(" d "), .Y(" qn "));"
        replaced = 1
        next
    }
    { print }
    END { exit !replaced }' "$netlist" > "$work/bypass/hms_tile.v"; then
    judge bypass "100"
else
    echo "FAIL fabric test bypass: no stage 2 flop of bit 100 found"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "PASS fabric test: every bad netlist fails the check"
fi
exit $status
