#!/usr/bin/env python3
# Scan shift case: one flop of a chain with its scan enable tied low

import re
import sys

source, chains, target = sys.argv[1], sys.argv[2], sys.argv[3]
chain, position = 5, 100

# Pick a flop in the middle of a chain from the definition
flops = []
current = None
with open(chains) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["chain"]:
            current = int(words[1])
        elif words[:1] == ["flop"] and current == chain:
            flops.append(words[1].replace("\\", ""))
if len(flops) <= position:
    sys.exit(f"scan_stuck_enable: chain {chain} has fewer than {position + 1} flops")
name = flops[position]

# Tie its SE pin low, which makes it capture D instead of the chain data
with open(source) as handle:
    text = handle.read()
start = re.search(rf"(\\{re.escape(name)} |\b{re.escape(name)}\b)\s*\(", text)
if not start:
    sys.exit(f"scan_stuck_enable: {name} is not in {source}")
end = text.index(";", start.end())
body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start.end():end], count=1)
text = text[:start.end()] + body + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"scan_stuck_enable: SE of {name}, flop {position} of chain {chain}, tied low in {target}")
