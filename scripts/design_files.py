#!/usr/bin/env python3
"""Print the RTL file list of design.json, one path a line."""
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
print("\n".join(design["files"]))
