#!/usr/bin/env python3
# Scan case: floating scan enable
# Leaves the scan enable of the middle scan flop unconnected. The flop then loads an unknown value in
# the shift, and that value reaches scan_out after the chain has filled.
# expect: trace: FAIL 1 scan flops have SE off scan_en
# expect: scan: chain [0-9]+ first mismatch at cycle [0-9]+, bit [0-9]+ of walking one, expected [01], got x
# expect: scan: FAIL [0-9]+ mismatches
# expect: scan-shift: FAIL btb_bank

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r"SDF[HL]x\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S))
flop = flops[len(flops) // 2]
body = flop.group(2)
floating = re.sub(r"\.SE\(([^()]*)\)", ".SE()", body)
if floating == body:
    sys.exit(f"case: {flop.group(1)} has no SE connection")
print(f"case: left the scan enable of {flop.group(1)} unconnected")
open(target, "w").write(text[:flop.start(2)] + floating + text[flop.end(2):])
