#!/usr/bin/env python3
# Synthesis sources from design.json

import json
import os
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("files", "inc", "defines"):
    sys.exit("usage: design_files.py DESIGN_JSON files|inc|defines")
path, key = sys.argv[1], sys.argv[2]

# Read the design description
if not os.path.isfile(path):
    sys.exit(f"design_files: ERROR: missing {path}")
try:
    with open(path) as handle:
        design = json.load(handle)
except json.JSONDecodeError as error:
    sys.exit(f"design_files: ERROR: {path}: {error}")
if design.get("top") != "lamoni_encap":
    sys.exit(f"design_files: ERROR: {path} names top {design.get('top')!r}, not lamoni_encap")

# Print absolute paths or defines
values = design.get(key) or []
if key == "files" and not values:
    sys.exit(f"design_files: ERROR: {path} lists no files")
root = os.path.dirname(os.path.abspath(path))
if key == "defines":
    print(" ".join(values))
else:
    paths = [os.path.join(root, value) for value in values]
    missing = [value for value in paths if not os.path.exists(value)]
    if missing:
        sys.exit(f"design_files: ERROR: missing {' '.join(missing)}")
    print(" ".join(paths))
