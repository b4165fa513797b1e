# ===========================================================================
# stage_hash.py : content stamp of one flow stage
# ===========================================================================
import argparse
import hashlib
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("--settings", required=True)
parser.add_argument("--section", required=True)
parser.add_argument("--extra", default="")
parser.add_argument("files", nargs="*")
arguments = parser.parse_intermixed_args()

# ---------------------------------------------------------------------------
# settings section
# ---------------------------------------------------------------------------
# Only the stage's own section counts, so that a placement setting does not
# send synthesis round again.
rule = re.compile(r"^# -+$")
with open(arguments.settings) as file:
    lines = [line.rstrip("\n") for line in file]
section = []
inside = False
for index, line in enumerate(lines):
    ruled = 0 < index < len(lines) - 1 and rule.match(lines[index - 1]) and rule.match(lines[index + 1])
    if ruled and line.startswith("# "):
        inside = line[2:] == arguments.section
    elif inside and not rule.match(line):
        section.append(line)
if not section:
    raise SystemExit(f"stage_hash: no section '{arguments.section}' in {arguments.settings}")

# ---------------------------------------------------------------------------
# stamp
# ---------------------------------------------------------------------------
digest = hashlib.sha256()
digest.update("\n".join(section).encode())
digest.update(arguments.extra.encode())
for name in arguments.files:
    with open(name, "rb") as file:
        digest.update(name.encode())
        digest.update(file.read())
stamp = digest.hexdigest() + "\n"

old = None
if os.path.exists(arguments.stamp):
    with open(arguments.stamp) as file:
        old = file.read()
if old != stamp:
    os.makedirs(os.path.dirname(arguments.stamp), exist_ok=True)
    with open(arguments.stamp, "w") as file:
        file.write(stamp)
