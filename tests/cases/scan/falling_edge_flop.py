#!/usr/bin/env python3
# Scan case: falling-edge flop
# Turns the middle scan flop into its falling-edge twin. It takes its bit in the same cycle as the flop
# before it, so the chain is one cycle short in the shift.
# expect: trace: FAIL chain [0-9]+ mixes clock edges without a lockup latch
# expect: scan: chain [0-9]+ first mismatch at cycle
# expect: scan: FAIL [0-9]+ mismatches
# expect: scan-shift: FAIL btb_bank

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r"SDFH(x\w+\s+(\\\S+|\S+)\s*\()", text))
flop = flops[len(flops) // 2]
print(f"case: made {flop.group(2)} a falling-edge flop")
open(target, "w").write(text[:flop.start()] + "SDFL" + text[flop.start() + 4:])
