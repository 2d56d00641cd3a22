#!/usr/bin/env python3
# Scan case: cut link
# Leaves the scan input of the middle scan flop unconnected, so its chain stops one flop earlier.
# expect: trace: FAIL chain [0-9]+ ends after .* without reaching scan_out
# expect: trace: FAIL [0-9]+ scan flops are not on a chain
# expect: scan-shift: FAIL btb_bank: chains could not be traced

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r"SDF[HL]x\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S))
flop = flops[len(flops) // 2]
body = flop.group(2)
cut = re.sub(r"\.SI\(([^()]*)\)", ".SI()", body)
if cut == body:
    sys.exit(f"case: {flop.group(1)} has no SI connection")
print(f"case: cut the scan input of {flop.group(1)}")
open(target, "w").write(text[:flop.start(2)] + cut + text[flop.end(2):])
