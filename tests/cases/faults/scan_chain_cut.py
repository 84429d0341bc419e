#!/usr/bin/env python3
# Scan chain with one SI cut

import re
import sys

# Open the SI pin of the scan flop in the middle of the netlist, which
# breaks the chain there whatever order the stitching chose
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
if not flops:
    sys.exit(f"scan_chain_cut: no scan flop in {source}")
flop = flops[len(flops) // 2]
body = flop.group(2)
cut = re.sub(r"\.SI\([^)]*\)", ".SI()", body)
if cut == body:
    sys.exit(f"scan_chain_cut: {flop.group(1)} has no SI connection")
with open(target, "w") as handle:
    handle.write(text[:flop.start(2)] + cut + text[flop.end(2):])
print(f"scan_chain_cut: SI of {flop.group(1)} left open in {target}")
