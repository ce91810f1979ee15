#!/usr/bin/env python3
"""Print the synthesis file list, from design.json where it names one.

With a folder as argument, the files are taken from the copy of rtl/ under it.
"""
import glob
import json
import os
import sys

root = sys.argv[1] if len(sys.argv) > 1 else "."
files = []
if os.path.exists("design.json"):
    with open("design.json") as handle:
        files = [name for name in json.load(handle)["files"] if name.startswith("rtl/")]
if not files:
    files = ["rtl/pms_pkg.sv"] + sorted(glob.glob("rtl/lib/*.sv"))
    files += sorted(name for name in glob.glob("rtl/*.sv") if name not in files)
print(" ".join(os.path.abspath(os.path.join(root, name)) for name in files))
