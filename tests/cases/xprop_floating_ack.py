#!/usr/bin/env python3
# Four-state check case: reg_ack driven from a floating net

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Find the cell that drives reg_ack and cut its input loose
match = re.search(r"(\w+ +\S+ *\(\s*\.A\()([^)]+)(\),\s*\.Y\(reg_ack\)\s*\);)", text)
if not match:
    sys.exit("xprop_floating_ack: no single-input cell drives reg_ack")
text = text[:match.start()] + match.group(1) + "case_floating" + match.group(3) + text[match.end():]
text = re.sub(r"(\n\s*wire )", r"\n  wire case_floating;\1", text, count=1)
with open(target, "w") as handle:
    handle.write(text)
print(f"xprop_floating_ack: reg_ack now driven from an undriven net, written to {target}")
