#!/bin/sh
set -u

views=$1
work=$2
make=${MAKE:-make}
pin='axi_araddr[0]'
mkdir -p "$work"
status=0

# A copy of the views with one file replaced, judged by one make target of
# the view checks. The run must fail, and its report must hold the expected
# FAIL line.
judge() {
    name=$1
    report=$2
    pattern=$3
    target=$4
    shift 4
    out=$work/$name
    rm -rf "$out/checks"
    for file in "$views"/hms_tile*; do
        [ -e "$out/views/$(basename "$file")" ] || ln -s "$(realpath "$file")" "$out/views/"
    done
    if $make -s "$target" VIEWS="$out/views" VIEW_CHECKS="$out/checks" "$@" > "$out/run.log" 2>&1; then
        echo "FAIL view test $name: the checks passed"
        status=1
        return
    fi
    seen=$(grep -E "^FAIL .*$pattern" "$out/checks/$report" | head -1)
    if [ -n "$seen" ]; then
        echo "seen to fail ($name): $seen"
    else
        echo "FAIL view test $name: no line matching '$pattern' in $report"
        status=1
    fi
}

# Replace one view file by a changed copy, and make sure it changed
bad_copy() {
    name=$1
    file=$2
    shift 2
    rm -rf "${work:?}/$name"
    mkdir -p "$work/$name/views"
    "$@" < "$views/$file" > "$work/$name/views/$file"
    if cmp -s "$views/$file" "$work/$name/views/$file"; then
        echo "FAIL view test $name: $file not changed"
        status=1
    fi
}

# ABSTRACT
size=$(awk '$1 == "SIZE" { print $2, $4; exit }' "$views/hms_tile.lef")
width=${size% *}
height=${size#* }

bad_copy pin_moved hms_tile.lef awk -v pin="$pin" '
    $1 == "PIN" && $2 == pin { inside = 1 }
    inside && $1 == "RECT" { $2 += 0.128; $4 += 0.128; inside = 0; print "        " $0; next }
    { print }'
judge pin_moved abstract.rpt "pins with other shapes than in the DEF: axi_araddr\[0\]" view-checks-layout

bad_copy pin_edge hms_tile.lef awk -v pin="$pin" -v height="$height" '
    $1 == "PIN" && $2 == pin { inside = 1 }
    inside && $1 == "RECT" { depth = $5 - $3; $3 = height - depth; $5 = height; inside = 0; print "        " $0; next }
    { print }'
judge pin_edge abstract.rpt "pins on another edge than in the DEF: axi_araddr\[0\] \(N, DEF S\)" view-checks-layout

bad_copy pin_layer hms_tile.lef awk -v pin="$pin" '
    $1 == "PIN" && $2 == pin { inside = 1 }
    inside && $1 == "LAYER" { print "      LAYER M5 ;"; inside = 0; next }
    { print }'
judge pin_layer abstract.rpt "pins on other layers than in the DEF: axi_araddr\[0\]" view-checks-layout

bad_copy outline hms_tile.lef awk '$1 == "SIZE" { $2 += 0.054; print "  " $0; next } { print }'
judge outline abstract.rpt "abstract size" view-checks-layout

# A whole-layer M6 obstruction, as an abstract writer that bloats every
# occupied layer gives
bad_copy whole_m6 hms_tile.lef awk -v width="$width" -v height="$height" '
    { print }
    $1 == "OBS" { print "    LAYER M6 ;"; print "     RECT  0 0 " width " " height " ;" }'
judge whole_m6 abstract.rpt "M6: obstructions cover 100.0% of the layer" view-checks-layout

# An abstract without its M6 obstructions, which leaves the tile's own wires
# on that layer uncovered
bad_copy no_m6_obstructions hms_tile.lef awk '
    $1 == "OBS" { inside = 1 }
    inside && $1 == "LAYER" { skip = ($2 == "M6") }
    inside && $1 == "END" { inside = 0; skip = 0 }
    !skip { print }'
judge no_m6_obstructions abstract.rpt "M6: [0-9.]+ um2 of the tile's own shapes outside the abstract's obstructions and pins" view-checks-layout

# NETLIST
bad_copy gate hms_tile.v sed '0,/^ AND2x2_ASAP7_75t_\([A-Z]*\) /s// OR2x2_ASAP7_75t_\1 /'
judge gate netlist.rpt "1 cells of another master than in the database" view-checks-layout

# LIBERTY
# The late SS view's setup value of one input set to 1000 ps, which must
# stand out as the worst difference to flat timing. Only that corner is
# judged.
bad_copy setup_value hms_tile_SS_late.lib awk -v pin="$pin" '
    index($0, "pin(\"" pin "\")") { inside = 1 }
    inside && /timing_type : setup_rising/ { setup = 1 }
    setup && /values\(/ { sub(/values\("[^"]*"\)/, "values(\"1000.00000\")"); inside = 0; setup = 0 }
    { print }'
judge setup_value liberty_SS.rpt "worst [0-9.]+ ps at axi_araddr\[0\]/ctl_clk/setup_rising/rise_constraint in the late view" liberty-check VIEW_CORNERS=SS

# The early SS view's clock-to-output of one output 10 ps later at every
# load, which the chip's early derate makes 9.5 ps
bad_copy early_delay hms_tile_SS_early.lib awk -v pin="prs_data[79]" '
    index($0, "pin(\"" pin "\")") { inside = 1 }
    inside && /cell_rise/ { delay = 1 }
    delay && /values\(/ {
        match($0, /"[^"]*"/)
        count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
        text = ""
        for (i = 1; i <= count; i++) text = text (i > 1 ? ", " : "") sprintf("%.5f", numbers[i] + 10)
        sub(/"[^"]*"/, "\"" text "\"")
        inside = 0
        delay = 0
    }
    { print }'
judge early_delay liberty_SS.rpt "worst [0-9.]+ ps at prs_data\[79\]/clk/rising_edge/cell_rise in the early view" liberty-check VIEW_CORNERS=SS

if [ $status -eq 0 ]; then
    echo "PASS view test: every bad view fails its check"
fi
exit $status
