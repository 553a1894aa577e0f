#!/usr/bin/env python3
# Kit cell models for every flavour

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Write simulation models of the ASAP7 cells for the L, R and SL flavours.")
parser.add_argument("output", help="Verilog file to write")
parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
parser.add_argument("--clock-to-output", type=float, default=0.0,
                    help="delay in ns on the output of every flip-flop and latch")
parser.add_argument("--no-timing", action="store_true", help="leave out specify blocks and timing-check gates")
arguments = parser.parse_args()

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
model_dir = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
sources = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
           "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]

# Read the kit's RVT models
text = ""
for name in sources:
    path = os.path.join(model_dir, name)
    if not os.path.exists(path):
        sys.exit(f"kit_models: {path} is missing")
    with open(path) as handle:
        text += handle.read() + "\n"
modules = re.findall(r"^module\s+(\w+_ASAP7_75t_R)\b", text, re.M)
if not modules:
    sys.exit("kit_models: no RVT cell model found in the kit")

# Leave out timing checks and the gates that only feed them, and tie each
# delayed signal of a timing check straight to its pin instead.
if arguments.no_timing:
    def strip_timing(match):
        body = match.group(0)
        header = re.match(r"module\s+\w+\s*\((.*?)\)", body, re.S)
        if not header:
            return body
        ports = re.findall(r"\w+", header.group(1))
        delayed = [pin for pin in ports if re.search(rf"\bdelayed_{pin}\b", body)]
        body = re.sub(r"\n\s*// Timing\n.*?endspecify\n", "\n", body, flags=re.S)
        ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
        return body.replace("endmodule", ties + "endmodule")

    text = re.sub(r"^module\s.*?^endmodule", strip_timing, text, flags=re.S | re.M)

# Delay the storage output of sequential cells, leaving clock gates at zero delay
# because a delayed gated clock would race the data that its own flops launch.
if arguments.clock_to_output > 0:
    delay = f"#({arguments.clock_to_output})"
    count = 0

    def delay_output(match):
        global count
        count += 1
        return f"buf {delay} ({match.group(1)}, {match.group(2)});"

    text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", delay_output, text)
    print(f"kit_models: {count} sequential outputs delayed by {arguments.clock_to_output} ns")

# Rename the cells for each flavour; the UDPs are guarded, so later copies skip them
with open(arguments.output, "w") as out:
    for flavour in arguments.flavours:
        out.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text))
print(f"kit_models: {len(modules)} cells in flavours {' '.join(arguments.flavours)} written to {arguments.output}")
