import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--view", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

report = open(args.report, "w")
failures = 0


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


# Escaped names, plain names, sized constants and punctuation
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\S")


def plain(token):
    return token[1:] if token.startswith("\\") else token


# A structural netlist as written by OpenROAD: one module, its ports, wires,
# cell instances with named connections, and assigns
def read_netlist(path):
    with open(path) as netlist_file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist_file.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = {"module": None, "ports": {}, "wires": set(), "cells": {}, "assigns": set()}
    unread = []
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                unread.append(" ".join(statement[:6]))
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        words = statement[:-1]
        statement = []
        key = words[0]
        if key == "module":
            netlist["module"] = plain(words[1])
        elif key in ("input", "output", "inout", "wire"):
            width = ""
            rest = words[1:]
            if words[1] == "[":
                close = words.index("]")
                width = "".join(words[1:close + 1])
                rest = words[close + 1:]
            for name in (plain(word) for word in rest if word != ","):
                if key == "wire":
                    netlist["wires"].add(f"{name}{width}")
                else:
                    netlist["ports"][name] = f"{key} {width}".strip()
        elif key == "assign":
            equal = words.index("=")
            netlist["assigns"].add((" ".join(plain(word) for word in words[1:equal]),
                                    " ".join(plain(word) for word in words[equal + 1:])))
        elif len(words) >= 3 and words[2] == "(" and words[-1] == ")":
            pins = {}
            body = words[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    unread.append(" ".join(words[:6]))
                    break
                depth = 0
                end = index + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[body[index + 1]] = " ".join(plain(word) for word in body[index + 3:end])
                index = end + 1
            netlist["cells"][plain(words[1])] = (words[0], pins)
        else:
            unread.append(" ".join(words[:6]))
    if statement:
        unread.append(" ".join(statement[:6]))
    return netlist, unread


view, view_unread = read_netlist(args.view)
database, database_unread = read_netlist(args.database)
result(not view_unread and view["module"] is not None,
       f"view netlist {args.view} read, {len(view_unread)} statements not understood{examples(view_unread, 3)}")
result(not database_unread and database["module"] is not None,
       f"database netlist {args.database} read, {len(database_unread)} statements not understood{examples(database_unread, 3)}")
line(f"view: module {view['module']}, {len(view['ports'])} ports, {len(view['cells'])} cells, {len(view['assigns'])} assigns")
line(f"database: module {database['module']}, {len(database['ports'])} ports, {len(database['cells'])} cells, "
     f"{len(database['assigns'])} assigns")

result(view["module"] == database["module"], f"module {view['module']}, database {database['module']}")

ports = sorted(name for name in set(view["ports"]) | set(database["ports"])
               if view["ports"].get(name) != database["ports"].get(name))
result(not ports, f"{len(ports)} ports differ in name, direction or width{examples(ports)}")

missing = sorted(set(database["cells"]) - set(view["cells"]))
extra = sorted(set(view["cells"]) - set(database["cells"]))
result(not missing, f"{len(missing)} of {len(database['cells'])} database cells missing from the view{examples(missing)}")
result(not extra, f"{len(extra)} view cells not in the database{examples(extra)}")

masters = []
connections = []
for name in sorted(set(view["cells"]) & set(database["cells"])):
    view_master, view_pins = view["cells"][name]
    database_master, database_pins = database["cells"][name]
    if view_master != database_master:
        masters.append(f"{name} ({view_master}, database {database_master})")
    if view_pins != database_pins:
        connections.append(name)
result(not masters, f"{len(masters)} cells of another master than in the database{examples(masters)}")
result(not connections, f"{len(connections)} cells with other pin connections than in the database{examples(connections)}")

assigns = sorted(f"{left} = {right}" for left, right in view["assigns"] ^ database["assigns"])
result(not assigns, f"{len(assigns)} assigns differ{examples(assigns)}")
wires = sorted(view["wires"] ^ database["wires"])
result(not wires, f"{len(wires)} wire declarations differ{examples(wires)}")

for label, names in (("ports", ports), ("missing", missing), ("extra", extra), ("master", masters),
                     ("connections", connections), ("assigns", assigns), ("wires", wires)):
    listing(label, names)

if failures:
    line(f"netlist view: {failures} failed")
else:
    line("netlist view: all items passed")
report.close()
sys.exit(1 if failures else 0)
