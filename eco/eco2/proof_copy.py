#!/usr/bin/env python3
# ============================================================================
# proof_copy.py
# Netlist copy with the spare register under its RTL name
# ============================================================================

"""The layout keeps the spare flop's name. For the proof against the
patched RTL, a copy of the netlist gives that flop the name that synthesis
gives the new register, as the edit list's header states it."""

import re
import sys

edits, source, target = sys.argv[1:4]
header = open(edits).read()
register = re.search(r"^# new register (\S+);", header, re.M)
spare = re.search(r"^# register from (\S+) ", header, re.M)
if not register or not spare:
    sys.exit(f"FAIL  {edits} names no new register and spare flop")

text = open(source).read()
pattern = re.compile(r"(\n\s*\S+\s+)" + re.escape(spare.group(1)) + r"(\s*\()")
text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register.group(1)} {match.group(2)}", text)
if count != 1:
    sys.exit(f"FAIL  {spare.group(1)} found {count} times in {source}")
open(target, "w").write(text)
print(f"{spare.group(1)} named {register.group(1)} in {target}")
