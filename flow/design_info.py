#!/usr/bin/env python3
"""Print one field of design.json for make."""
import json
import sys

design = json.load(open(sys.argv[1]))
field = sys.argv[2]
if field == "files":
    print(" ".join(design["files"]))
elif field == "defines":
    defines = design.get("defines") or {}
    print(" ".join(f"-D{name}={value}" for name, value in sorted(defines.items())))
elif field == "period_ns":
    print(design["clocks"][0]["period_ns"])
else:
    sys.exit(f"unknown field {field}")
