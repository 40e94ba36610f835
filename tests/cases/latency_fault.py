#!/usr/bin/env python3
# ============================================================================
# latency_fault.py  Faulty copy of dco_port for the loop-latency selftest
# ============================================================================
#
# Writes a copy of rtl/dco_port.sv with two more register stages ahead of
# the launch registers, so that the count-to-word latency becomes 7 core
# cycles. Stops if the text that it changes is not found.

import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

replacements = [
    ("  logic [23:0] tune_launch_q;\n",
     "  logic [23:0] tune_late1_q, tune_late2_q;\n"
     "  logic        strobe_late1_q, strobe_late2_q;\n\n"
     "  always_ff @(posedge clk) begin\n"
     "    tune_late1_q   <= tune;\n"
     "    tune_late2_q   <= tune_late1_q;\n"
     "    strobe_late1_q <= tune_strobe;\n"
     "    strobe_late2_q <= strobe_late1_q;\n"
     "  end\n\n"
     "  logic [23:0] tune_launch_q;\n"),
    ("      tune_launch_q   <= tune;\n"
     "      strobe_launch_q <= tune_strobe & ~test_mode;\n",
     "      tune_launch_q   <= tune_late2_q;\n"
     "      strobe_launch_q <= strobe_late2_q & ~test_mode;\n"),
    ("($past(tune_strobe) && !$past(test_mode) && dco_tune == $past(tune))",
     "($past(strobe_late2_q) && !$past(test_mode) && dco_tune == $past(tune_late2_q))"),
]
for old, new in replacements:
    if text.count(old) != 1:
        sys.exit(f"latency_fault.py: expected text not found once in {source}: {old.strip()[:60]}")
    text = text.replace(old, new)

open(target, "w").write(text)
print(f"latency_fault.py: {target} launches the tuning word two cycles late")
