#!/bin/sh
set -u

database=$1
work=$2
openroad="openroad -threads 1 -exit -no_init"
mkdir -p "$work"
rm -f "$work"/final_bad.odb "$work"/conformance/*.rpt

# BAD DATABASE
DB=$database BAD_DB=$work/final_bad.odb EXPECTED=$work/expected.txt \
    $openroad tests/conformance_bad.tcl > "$work/inject.log" 2>&1
if [ ! -s "$work/final_bad.odb" ]; then
    tail -20 "$work/inject.log"
    echo "FAIL conformance test: no bad database made"
    exit 1
fi
grep -E '^(trunk|padding|reserved track|slvt|supply):' "$work/inject.log"

# BOTH REPORTS
# The clean database is judged beside the bad one, since its trunk item
# may fail already.
BUILD=$work DB=$database STAGE=routed $openroad scripts/conformance.tcl > "$work/clean.log" 2>&1 &
clean_job=$!
BUILD=$work DB=$work/final_bad.odb STAGE=routed $openroad scripts/conformance.tcl > "$work/bad.log" 2>&1
bad_status=$?
wait $clean_job
clean=$work/conformance/$(basename "$database" .odb).rpt
bad=$work/conformance/final_bad.rpt
if [ ! -s "$clean" ] || ! grep -q '^conformance routed:' "$bad"; then
    tail -5 "$work/clean.log" "$work/bad.log"
    echo "FAIL conformance test: a report is missing"
    exit 1
fi

# EACH ITEM FAILS ON ITS OWN FAULT
status=0
if [ $bad_status -eq 0 ]; then
    echo "FAIL conformance test: the bad database passed"
    status=1
fi
while read -r item name rest; do
    case $item in
        trunk) pattern='clock trunk nets with .* beyond pin access'; label='trunk nets below M5:' ;;
        padding) pattern='lack a free site on a side'; label='cells without padding:' ;;
        reserved) pattern='signal nets with wires on reserved tracks'; label='nets on reserved tracks:' ;;
        slvt) pattern='^FAIL SLVT'; label='' ;;
        supply) pattern='supply straps on M8 and M9'; label='no straps:' ;;
        *) echo "FAIL conformance test: unknown item $item"; status=1; continue ;;
    esac
    seen=$(grep -E "^FAIL .*$pattern|^FAIL SLVT" "$bad" | grep -E "$pattern" | head -1)
    listed=yes
    if [ -n "$label" ] && ! grep -F "    $label" "$bad" | grep -qF " $name"; then
        listed=no
    fi
    if [ -n "$seen" ] && [ $listed = yes ]; then
        echo "seen to fail ($item, $name): $seen"
    else
        echo "FAIL conformance test: $item not seen to fail on $name"
        status=1
    fi
    if [ "$item" = trunk ]; then
        before=$(sed -n 's/.*clock trunk nets with \([0-9.]*\) um of wire.*/\1/p' "$clean")
        after=$(sed -n 's/.*clock trunk nets with \([0-9.]*\) um of wire.*/\1/p' "$bad")
        echo "    trunk wire beyond pin access: $before um clean, $after um bad, segment of $rest um moved"
        if ! awk -v before="$before" -v after="$after" -v moved="$rest" \
            'BEGIN { exit !(before != "" && after - before >= moved) }'; then
            echo "FAIL conformance test: the moved segment is not counted"
            status=1
        fi
    fi
done < "$work/expected.txt"

if [ $status -eq 0 ]; then
    echo "PASS conformance test: every injected fault fails its item"
fi
exit $status
