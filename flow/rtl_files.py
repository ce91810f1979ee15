#!/usr/bin/env python3
"""Print the synthesis file list, from design.json where it names one."""
import glob
import json
import os

files = []
if os.path.exists("design.json"):
    with open("design.json") as handle:
        files = [name for name in json.load(handle)["files"] if name.startswith("rtl/")]
if not files:
    files = ["rtl/pms_pkg.sv"] + sorted(glob.glob("rtl/lib/*.sv"))
    files += sorted(name for name in glob.glob("rtl/*.sv") if name not in files)
print(" ".join(os.path.abspath(name) for name in files))
