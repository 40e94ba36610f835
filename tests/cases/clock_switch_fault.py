#!/usr/bin/env python3
# ============================================================================
# clock_switch_fault.py  Transmit clocking with MCLK switched on its own edge
# ============================================================================

import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The enables launch on the rising MCLK edge, and MCLK passes an AND gate
# rather than its latch gate, as a select launched from the clock's own edge
faults = [
    ("always_ff @(negedge mclk or negedge rst_n) begin\n    if (!rst_n) begin\n      mclk_enable_q",
     "always_ff @(posedge mclk or negedge rst_n) begin\n    if (!rst_n) begin\n      mclk_enable_q"),
    (".clk0 (mclk_gated),", ".clk0 (mclk && mclk_enable_q),"),
]
for old, new in faults:
    if text.count(old) != 1:
        sys.exit(f"clock_switch_fault.py: {old!r} not found once in {source}")
    text = text.replace(old, new)

open(target, "w").write(text)
print(f"clock_switch_fault.py: {target} switches MCLK by an AND gate on its own edge")
