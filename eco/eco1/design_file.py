#!/usr/bin/env python3
# ============================================================================
# design_file.py
# Design file of ECO 1, pointing at the patched copy
# ============================================================================

import json
import sys

source, copy_root, output = sys.argv[1:4]


def patched(path):
    if path.split("/", 1)[0] in ("rtl", "tb", "model", "tests"):
        return f"{copy_root}/{path}"
    return path


design = json.load(open(source))
design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [patched(path) for path in design["bench"].get("data", [])]
design["model"] = patched(design["model"])

with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
