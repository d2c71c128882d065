import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--tracks", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--top", default="hms_tile")
parser.add_argument("--report", required=True)
args = parser.parse_args()

report = open(args.report, "w")
failures = 0

# GDS layer numbers of the kit's map, drawn and pin purpose
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_PURPOSE = 251
DIE_LAYER = (235, 0)


def line(text):
    print(text)
    report.write(text + "\n")


def result(ok, what):
    global failures
    line(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures += 1


def examples(names, count=5):
    names = list(names)
    return ": " + ", ".join(names[:count]) if names else ""


def listing(label, names):
    if names:
        report.write(f"    {label}: {' '.join(names)}\n")


def finish():
    if failures:
        line(f"abstract views: {failures} failed")
    else:
        line("abstract views: all items passed")
    report.close()
    sys.exit(1 if failures else 0)


def fail_unread(what):
    result(False, what)
    finish()


# ABSTRACT
# Read strictly: a statement that this reader does not know fails the check.
lef = {"size": None, "pins": {}, "obs": {}, "units": None}
unread = []
macro = None
pin = None
in_obs = False
layer = None
with open(args.lef) as lef_file:
    for number, text in enumerate(lef_file, 1):
        words = text.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "END") and macro is None:
            if key == "END" and words[1:] == ["LIBRARY"]:
                continue
            if key == "END" and words[1:] != ["UNITS"]:
                unread.append(f"{number}: {text.strip()}")
            continue
        if key == "DATABASE" and macro is None:
            lef["units"] = int(words[2])
        elif key == "MACRO":
            macro = words[1]
            if macro != args.top:
                unread.append(f"{number}: macro {macro}")
        elif key in ("FOREIGN", "ORIGIN"):
            if [float(value) for value in words[2 if key == "FOREIGN" else 1:]] != [0.0, 0.0]:
                unread.append(f"{number}: {text.strip()}")
        elif key in ("CLASS", "SYMMETRY", "SITE"):
            pass
        elif key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "rects": [], "direction": None}
            lef["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif key in ("USE", "SHAPE") and pin:
            pass
        elif key == "PORT" and pin:
            layer = None
        elif key == "OBS":
            in_obs = True
            layer = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and layer and (pin or in_obs):
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                lef["obs"].setdefault(layer, []).append(box)
            else:
                pin["rects"].append((layer, box))
        elif key == "END":
            if in_obs and len(words) == 1:
                in_obs = False
            elif pin and len(words) == 2 and words[1] == pin["name"]:
                pin = None
            elif len(words) == 1 and pin:
                layer = None
            elif len(words) == 2 and words[1] == macro:
                macro = None
            else:
                unread.append(f"{number}: {text.strip()}")
        else:
            unread.append(f"{number}: {text.strip()}")
if unread or lef["size"] is None or lef["units"] is None:
    listing("unread abstract lines", unread)
    fail_unread(f"abstract {args.lef} read, {len(unread)} lines not understood{examples(unread, 3)}")
line(f"abstract {args.lef}: {len(lef['pins'])} pins, obstructions on {' '.join(sorted(lef['obs']))}")

# FINAL DEF
# The die and the PINS section only. Pin shapes are placed by their
# orientation, as the DEF standard gives it.
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
die = None
def_units = None
def_pins = {}
unread = []
with open(args.def_file) as def_file:
    section = []
    in_pins = False
    for text in def_file:
        if text.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            points = [int(value) for value in re.findall(r"-?\d+", text)]
            if len(points) != 4:
                unread.append(text.strip())
            else:
                die = tuple(points)
        elif text.startswith("PINS "):
            in_pins = True
        elif text.startswith("END PINS"):
            break
        elif in_pins:
            section.append(text)
tokens = " ".join(section).split()
index = 0
pin = None
port = []


def take(count):
    global index
    values = tokens[index:index + count]
    index += count
    return values


while index < len(tokens):
    token = take(1)[0]
    if token == "-":
        pin = {"name": take(1)[0], "rects": [], "direction": None}
        def_pins[pin["name"]] = pin
        port = []
    elif token == ";":
        if port:
            unread.append(f"{pin['name']}: shapes without a placement")
        pin = None
    elif token == "+" and pin:
        keyword = take(1)[0]
        if keyword in ("NET", "USE"):
            take(1)
        elif keyword == "DIRECTION":
            pin["direction"] = take(1)[0]
        elif keyword in ("SPECIAL", "PORT"):
            pass
        elif keyword == "LAYER":
            name = take(1)[0]
            values = take(8)
            if values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                unread.append(f"{pin['name']}: LAYER {name} {' '.join(values)}")
                continue
            port.append((name, int(values[1]), int(values[2]), int(values[5]), int(values[6])))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            values = take(5)
            orient = ORIENT.get(values[4])
            if values[0] != "(" or values[3] != ")" or orient is None:
                unread.append(f"{pin['name']}: {keyword} {' '.join(values)}")
                continue
            x, y = int(values[1]), int(values[2])
            for name, x0, y0, x1, y1 in port:
                ax, ay = orient(x0, y0)
                bx, by = orient(x1, y1)
                pin["rects"].append((name, (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)))
            port = []
        else:
            unread.append(f"{pin['name']}: + {keyword}")
    else:
        unread.append(token)
if unread or die is None or def_units is None:
    listing("unread DEF pin statements", unread)
    fail_unread(f"DEF {args.def_file} read, {len(unread)} pin statements not understood{examples(unread, 3)}")
line(f"DEF {args.def_file}: {len(def_pins)} pins, die ({die[0]} {die[1]}) ({die[2]} {die[3]})")


def to_dbu(value):
    return int(round(value * def_units))


# LEF pin shapes in DEF units, from the die's lower left corner
lef_shapes = {}
for name, pin in lef["pins"].items():
    lef_shapes[name] = sorted((layer, tuple(to_dbu(value) for value in box)) for layer, box in pin["rects"])
def_shapes = {}
for name, pin in def_pins.items():
    def_shapes[name] = sorted((layer, (x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]))
                              for layer, (x0, y0, x1, y1) in pin["rects"])
width = die[2] - die[0]
height = die[3] - die[1]


def edges(shapes):
    found = set()
    for layer, (x0, y0, x1, y1) in shapes:
        for edge, touches in (("W", x0 <= 0), ("E", x1 >= width), ("S", y0 <= 0), ("N", y1 >= height)):
            if touches:
                found.add(edge)
    return "".join(sorted(found)) or "inside"


# OUTLINE
size = (to_dbu(lef["size"][0]), to_dbu(lef["size"][1]))
result(size == (width, height),
       f"abstract size {lef['size'][0]:.3f} by {lef['size'][1]:.3f} um, die {width / def_units:.3f} by {height / def_units:.3f} um")

# PINS AGAINST THE DEF
missing = sorted(set(def_shapes) - set(lef_shapes))
extra = sorted(set(lef_shapes) - set(def_shapes))
layer_differs = []
edge_differs = []
place_differs = []
direction_differs = []
for name in sorted(set(def_shapes) & set(lef_shapes)):
    ours = lef_shapes[name]
    theirs = def_shapes[name]
    if sorted({layer for layer, box in ours}) != sorted({layer for layer, box in theirs}):
        layer_differs.append(name)
    elif edges(ours) != edges(theirs):
        edge_differs.append(f"{name} ({edges(ours)}, DEF {edges(theirs)})")
    elif ours != theirs:
        place_differs.append(name)
    if lef["pins"][name]["direction"] != def_pins[name]["direction"]:
        direction_differs.append(name)
checked = len(set(def_shapes) & set(lef_shapes))
result(not missing, f"{len(missing)} of {len(def_shapes)} DEF pins missing from the abstract{examples(missing)}")
result(not extra, f"{len(extra)} abstract pins not in the DEF{examples(extra)}")
result(not layer_differs, f"{len(layer_differs)} of {checked} pins on other layers than in the DEF{examples(layer_differs)}")
result(not edge_differs, f"{len(edge_differs)} of {checked} pins on another edge than in the DEF{examples(edge_differs)}")
result(not place_differs, f"{len(place_differs)} of {checked} pins with other shapes than in the DEF{examples(place_differs)}")
result(not direction_differs, f"{len(direction_differs)} of {checked} pins with another direction than in the DEF{examples(direction_differs)}")
for label, names in (("missing", missing), ("extra", extra), ("layer", layer_differs), ("edge", edge_differs),
                     ("shapes", place_differs), ("direction", direction_differs)):
    listing(f"DEF {label}", names)

# GDS
# Pin shapes carry their name as property 1, and each pin has a label.
layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail_unread(f"cell {args.top} in {args.gds}")


def gds_box(box):
    return tuple(int(round(value * layout.dbu * def_units)) for value in (box.left, box.bottom, box.right, box.top))


die_shapes = []
die_index = layout.find_layer(*DIE_LAYER)
if die_index is not None:
    die_shapes = [gds_box(shape.bbox()) for shape in top.shapes(die_index).each()]
result(die_shapes == [(0, 0, width, height)] and die[:2] == (0, 0),
       f"GDS outline {die_shapes} equal to the die (0 0 {width} {height})")

gds_pins = {}
labels = {}
unnamed = 0
for layer, number in GDS_LAYERS.items():
    pin_index = layout.find_layer(number, PIN_PURPOSE)
    if pin_index is not None:
        for shape in top.shapes(pin_index).each():
            name = shape.property(1)
            if name is None:
                unnamed += 1
                continue
            gds_pins.setdefault(str(name), []).append((layer, gds_box(shape.bbox())))
    label_index = layout.find_layer(number, 2)
    if label_index is not None:
        for shape in top.shapes(label_index).each():
            if shape.is_text():
                point = shape.text_trans.disp
                labels.setdefault(shape.text_string, []).append(
                    (layer, int(round(point.x * layout.dbu * def_units)), int(round(point.y * layout.dbu * def_units))))
result(unnamed == 0, f"{unnamed} GDS pin shapes without a name")
missing = sorted(set(lef_shapes) - set(gds_pins))
extra = sorted(set(gds_pins) - set(lef_shapes))
layer_differs = []
edge_differs = []
place_differs = []
unlabelled = []
for name in sorted(set(gds_pins) & set(lef_shapes)):
    ours = lef_shapes[name]
    theirs = sorted(gds_pins[name])
    if sorted({layer for layer, box in ours}) != sorted({layer for layer, box in theirs}):
        layer_differs.append(name)
    elif edges(ours) != edges(theirs):
        edge_differs.append(f"{name} ({edges(ours)}, GDS {edges(theirs)})")
    elif ours != theirs:
        place_differs.append(name)
    inside = [1 for layer, x, y in labels.get(name, [])
              for pin_layer, (x0, y0, x1, y1) in ours if layer == pin_layer and x0 <= x <= x1 and y0 <= y <= y1]
    if not inside:
        unlabelled.append(name)
checked = len(set(gds_pins) & set(lef_shapes))
result(not missing, f"{len(missing)} of {len(lef_shapes)} abstract pins missing from the GDS{examples(missing)}")
result(not extra, f"{len(extra)} GDS pins not in the abstract{examples(extra)}")
result(not layer_differs, f"{len(layer_differs)} of {checked} pins on other layers than in the GDS{examples(layer_differs)}")
result(not edge_differs, f"{len(edge_differs)} of {checked} pins on another edge than in the GDS{examples(edge_differs)}")
result(not place_differs, f"{len(place_differs)} of {checked} pins with other shapes than in the GDS{examples(place_differs)}")
result(not unlabelled, f"{len(unlabelled)} of {checked} pins without their label on a pin shape in the GDS{examples(unlabelled)}")
for label, names in (("missing", missing), ("extra", extra), ("layer", layer_differs), ("edge", edge_differs),
                     ("shapes", place_differs), ("label", unlabelled)):
    listing(f"GDS {label}", names)

# RESERVED TRACKS
# Chip routing crosses the tile on the reserved M6 and M7 tracks, so the
# abstract must leave them open. Its obstructions and pins on those layers
# must cover the tile's own shapes there and touch a reserved track only
# where the tile itself has a shape on it.
with open(args.tracks) as tracks_file:
    kit_tracks = tracks_file.read()
with open(args.settings) as settings_file:
    match = re.search(r"^set reserved_every (\d+)", settings_file.read(), re.M)
if match is None:
    fail_unread(f"reserved_every in {args.settings}")
reserved_every = int(match.group(1))
with open(args.tech_lef) as tech_file:
    tech_text = tech_file.read()
for layer, axis in (("M6", "y"), ("M7", "x")):
    match = re.search(rf"make_tracks {layer} [^\n]*-{axis}_offset ([0-9.]+) -{axis}_pitch ([0-9.]+)", kit_tracks)
    layer_match = re.search(rf"\nLAYER {layer}\b.*?\n\s*WIDTH ([0-9.]+) ;", tech_text, re.S)
    if match is None or layer_match is None:
        result(False, f"{layer} tracks and width read from the kit")
        continue
    offset, pitch = (to_dbu(float(value)) for value in match.groups())
    half_width = to_dbu(float(layer_match.group(1))) // 2
    first = offset + (reserved_every - 1) * pitch
    group = reserved_every * pitch

    # Regions in DEF units
    gds_scale = kdb.ICplxTrans(layout.dbu * def_units)
    drawn = kdb.Region(top.begin_shapes_rec(layout.layer(GDS_LAYERS[layer], 0))).transformed(gds_scale)
    drawn.merge()
    abstract = kdb.Region()
    for box in lef["obs"].get(layer, []):
        abstract.insert(kdb.Box(*(to_dbu(value) for value in box)))
    for name, shapes in lef_shapes.items():
        for pin_layer, box in shapes:
            if pin_layer == layer:
                abstract.insert(kdb.Box(*box))
    abstract.merge()
    tracks = kdb.Region()
    span = height if axis == "y" else width
    centre = first
    while centre < span:
        if axis == "y":
            tracks.insert(kdb.Box(0, centre - half_width, width, centre + half_width))
        else:
            tracks.insert(kdb.Box(centre - half_width, 0, centre + half_width, height))
        centre += group

    uncovered = drawn - abstract
    area = uncovered.area() / def_units ** 2
    result(uncovered.is_empty(),
           f"{layer}: {area:.3f} um2 of the tile's own shapes outside the abstract's obstructions and pins")
    listing(f"{layer} uncovered", [f"({box.left / def_units:.3f} {box.bottom / def_units:.3f}) "
                                   f"({box.right / def_units:.3f} {box.top / def_units:.3f})"
                                   for box in (polygon.bbox() for polygon in list(uncovered.each())[:20])])

    coverage = 100.0 * abstract.area() / (width * height)
    blocked = (abstract & tracks) - drawn.sized(half_width)
    blocked_length = blocked.area() / (2 * half_width) / def_units
    track_length = tracks.area() / (2 * half_width) / def_units
    result(blocked.is_empty(),
           f"{layer}: obstructions cover {coverage:.1f}% of the layer and {blocked_length:.2f} of {track_length:.0f} um "
           f"of reserved track where the tile has no shape")
    listing(f"{layer} blocked", [f"({box.left / def_units:.3f} {box.bottom / def_units:.3f}) "
                                 f"({box.right / def_units:.3f} {box.top / def_units:.3f})"
                                 for box in (polygon.bbox() for polygon in list(blocked.each())[:20])])

finish()
