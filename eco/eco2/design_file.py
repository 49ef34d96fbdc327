#!/usr/bin/env python3
# ============================================================================
# design_file.py
# Design file of ECO 2 on the patched copy
# ============================================================================

import json
import sys

source, copy_root, output = sys.argv[1:4]
PATCHED = ("rtl", "tb", "model", "tests")


def patched(path):
    if path.split("/", 1)[0] in PATCHED:
        return f"{copy_root}/{path}"
    return path


design = json.load(open(source))
design["files"] = [patched(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [patched(path) for path in bench["files"]]
bench["data"] = [patched(path) for path in bench.get("data", [])]
design["model"] = patched(design["model"])

with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
