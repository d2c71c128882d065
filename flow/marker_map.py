"""Map of the detailed router's violation markers over the die.

Reads the marker file that detailed_route writes (-output_drc) and prints
the counts by type and layer, a map of the die in square bins, and the
densest bins. It reads the router's own markers only; the sign-off decks
judge the GDS.

    python3 flow/marker_map.py REPORT [--bin UM] [--die W H]

A marker without a bounding box, or a line that is not understood, stops the
script with an error.
"""
import argparse
import collections
import math
import re
import sys

TYPE = re.compile(r"^violation type: (.+?)\s*$")
BBOX = re.compile(r"^\s*bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)\s*$")
KNOWN = re.compile(r"^\s*(srcs:|congestion information:|comment:|$)")

# Map characters by decade of markers in a bin.
SHADES = " .:-=+#"


def read_markers(path):
    markers = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if match := TYPE.match(line):
                if kind is not None:
                    sys.exit(f"{path}:{number}: marker '{kind}' has no bounding box")
                kind = match.group(1)
            elif match := BBOX.match(line):
                if kind is None:
                    sys.exit(f"{path}:{number}: bounding box outside a marker")
                x0, y0, x1, y1 = (float(v) for v in match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
            elif not KNOWN.match(line):
                sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"{path}: last marker '{kind}' has no bounding box")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size in um")
    parser.add_argument("--die", type=float, nargs=2, default=(320.76, 162.54), metavar=("W", "H"))
    parser.add_argument("--top", type=int, default=12, help="densest bins listed")
    args = parser.parse_args()

    markers = read_markers(args.report)
    print(f"{len(markers)} markers in {args.report}")
    if not markers:
        return

    by_layer = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
    layers = sorted({layer for _, layer in by_layer}, key=lambda name: (name[0] != "M", name))
    kinds = sorted({kind for kind, _ in by_layer})
    print("\n%-16s" % "type" + "".join("%8s" % layer for layer in layers))
    for kind in kinds:
        print("%-16s" % kind + "".join("%8d" % by_layer[(kind, layer)] for layer in layers))

    cols = math.ceil(args.die[0] / args.bin)
    rows = math.ceil(args.die[1] / args.bin)
    bins = collections.Counter()
    for _, _, x, y in markers:
        col = min(max(int(x / args.bin), 0), cols - 1)
        row = min(max(int(y / args.bin), 0), rows - 1)
        bins[(col, row)] += 1

    print(f"\nmap, {args.bin:g} um bins, north up; a bin's character is the decade of its count:")
    print("  " + ", ".join(f"'{c}' {10 ** (i - 1)}+" for i, c in enumerate(SHADES) if i) + ", ' ' none")
    print("+" + "-" * cols + "+")
    for row in reversed(range(rows)):
        line = ""
        for col in range(cols):
            count = bins[(col, row)]
            line += SHADES[min(len(SHADES) - 1, 1 + int(math.log10(count)))] if count else " "
        print("|" + line + f"| y {row * args.bin:6.1f}")
    print("+" + "-" * cols + "+")
    print("x from 0 at the left edge, " + f"{args.bin * 10:g} um per ten characters")

    print(f"\ndensest {args.top} bins:")
    for (col, row), count in bins.most_common(args.top):
        print(f"  x {col * args.bin:6.1f}-{(col + 1) * args.bin:6.1f}  y {row * args.bin:6.1f}-{(row + 1) * args.bin:6.1f}  {count} markers")

    # Share of markers in the densest tenth of the occupied bins.
    counts = sorted(bins.values(), reverse=True)
    tenth = max(1, len(counts) // 10)
    share = 100.0 * sum(counts[:tenth]) / len(markers)
    print(f"\n{len(counts)} of {cols * rows} bins hold markers; the densest {tenth} hold {share:.1f}% of them")


if __name__ == "__main__":
    main()
