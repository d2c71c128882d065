import argparse
import hashlib
import os
import re

SHARED_SECTIONS = {"PATHS", "CELLS", "SESSIONS"}


def digest(data):
    return hashlib.sha256(data).hexdigest()


# Comment and blank lines of a Tcl file change no result. A comment that ends
# in a backslash runs on into the next line, so it is kept.
def tcl_lines(path):
    kept = []
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not text:
                continue
            if text.startswith("#") and not text.endswith("\\"):
                continue
            kept.append(line)
    return kept


# SETTINGS
# One entry per top-level command, under the capitalised comment above it.
def settings_commands(path):
    commands = []
    section = ""
    lines = []
    depth = 0
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not lines and re.fullmatch(r"#\s*[A-Z][A-Z ]*", text):
                section = text.lstrip("#").strip()
                continue
            if not lines and (not text or text.startswith("#")):
                continue
            lines.append(line)
            depth += len(re.findall(r"(?<!\\){", line)) - len(re.findall(r"(?<!\\)}", line))
            if depth == 0 and not text.endswith("\\"):
                body = "".join(kept for kept in lines if kept.strip() and not kept.strip().startswith("#"))
                words = body.split()
                name = words[1] if len(words) > 1 and words[0] in ("set", "proc") else " ".join(words[:2])
                commands.append((section, name, body))
                lines = []
    return commands


def used_settings(path, script_text):
    commands = settings_commands(path)
    used = {name for section, name, body in commands if section in SHARED_SECTIONS}
    words = set(re.findall(r"\w+", script_text))
    while True:
        for section, name, body in commands:
            if name in used:
                words.update(re.findall(r"\w+", body))
        more = {name for section, name, body in commands if name in words} - used
        if not more:
            break
        used |= more
    entries = {}
    for section, name, body in commands:
        if name in used:
            entries[name] = entries.get(name, "") + body
    return [f"setting {name} {digest(body.encode())}" for name, body in sorted(entries.items())]


# KEY
parser = argparse.ArgumentParser()
parser.add_argument("--settings")
parser.add_argument("--threads")
parser.add_argument("key")
parser.add_argument("inputs", nargs="*")
args = parser.parse_args()

key_dir = os.path.dirname(os.path.abspath(args.key))
lines = []
if args.threads:
    lines.append(f"threads {args.threads}")
script_text = ""
for path in args.inputs:
    name = os.path.basename(path) if os.path.dirname(os.path.abspath(path)) == key_dir else path
    if path.endswith((".tcl", ".sdc")):
        text = "".join(tcl_lines(path))
        script_text += text
        lines.append(f"file {name} {digest(text.encode())}")
    else:
        with open(path, "rb") as source:
            lines.append(f"file {name} {digest(source.read())}")
if args.settings:
    lines += used_settings(args.settings, script_text)
new = "\n".join(lines) + "\n"

old = ""
if os.path.exists(args.key):
    with open(args.key) as source:
        old = source.read()

# The key is written only on a change, so that its date marks the last change
# of the stage's inputs. Inputs that return to those of the checkpoint get
# back the date of its key, so that they rerun nothing.
made = os.path.splitext(args.key)[0] + ".made"
made_key = ""
if os.path.exists(made):
    with open(made) as source:
        made_key = source.read()
if new != old:
    stage = os.path.splitext(os.path.basename(args.key))[0]
    if new == made_key:
        print(f"{stage}: back to the key of its checkpoint")
    elif old:
        changed = sorted({line.rsplit(" ", 1)[0] for line in set(old.splitlines()) ^ set(new.splitlines())})
        print(f"{stage}: changed {', '.join(changed)}")
    else:
        print(f"{stage}: no key yet")
    with open(args.key + ".part", "w") as part:
        part.write(new)
    if new == made_key:
        made_time = os.stat(made).st_mtime_ns
        os.utime(args.key + ".part", ns=(made_time, made_time))
    os.replace(args.key + ".part", args.key)
