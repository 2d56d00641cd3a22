#!/usr/bin/env python3
# Netlist edit for the scan input cases
# Usage: edit_netlist.py SOURCE TARGET PATTERN REPLACEMENT [PATTERN REPLACEMENT ...]
# Each regular expression replaces its first match, and one that matches nothing stops the edit, so a
# case never runs on an unspoiled netlist.

import re
import sys

source, target, *edits = sys.argv[1:]
if not edits or len(edits) % 2:
    sys.exit("edit: give pairs of pattern and replacement")
text = open(source).read()
for pattern, replacement in zip(edits[::2], edits[1::2]):
    text, count = re.subn(pattern, replacement, text, count=1)
    if not count:
        sys.exit(f"edit: no match for {pattern} in {source}")
    print(f"edit: {pattern} -> {replacement}")
open(target, "w").write(text)
