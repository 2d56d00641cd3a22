#!/usr/bin/env python3
# Scan case: swapped scan inputs
# Swaps the scan inputs of two scan flops a quarter and three quarters into the netlist. In one chain
# this skips the flops between them, and across chains each chain ends on the other's output.
# expect: trace: FAIL .*(scan flops are not on a chain|without reaching scan_out)
# expect: scan-shift: FAIL btb_bank

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r"SDF[HL]x\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S))
first, second = flops[len(flops) // 4], flops[3 * len(flops) // 4]
nets = []
for flop in (first, second):
    match = re.search(r"\.SI\(([^()]*)\)", flop.group(2))
    if not match:
        sys.exit(f"case: {flop.group(1)} has no SI connection")
    nets.append(match.group(1))


def with_scan_input(flop, net):
    return re.sub(r"\.SI\(([^()]*)\)", lambda match: f".SI({net})", flop.group(2))


print(f"case: swapped the scan inputs of {first.group(1)} ({nets[0].strip()}) and {second.group(1)} ({nets[1].strip()})")
open(target, "w").write(text[:first.start(2)] + with_scan_input(first, nets[1]) + text[first.end(2):second.start(2)]
                        + with_scan_input(second, nets[0]) + text[second.end(2):])
