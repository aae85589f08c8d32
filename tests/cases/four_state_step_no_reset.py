#!/usr/bin/env python3
"""Writes a copy of sesia_fcp.sv whose core reset steps ignore the chip reset (bad input for four-state-gates)."""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
clear = "if (core_step_clear) begin"
if text.count(clear) != 2:
    sys.exit(f"expected the chip reset clear in both core reset steps, found {text.count(clear)}")
open(target, "w").write(text.replace(clear, "if (1'b0) begin"))
