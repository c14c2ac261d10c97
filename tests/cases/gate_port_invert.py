#!/usr/bin/env python3
"""Plant a fault for scripts/gate_bench.sh: the buffer that drives
hreq_data[5] becomes an inverter, so every line that the proxy sends to the
core carries one wrong bit.

usage: tests/cases/gate_port_invert.py NETLIST.v OUTPUT.v
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(\n\s*)BUFx\w+_ASAP7_75t_[A-Z]+(\s+\S+\s*\(\s*\.A\([^)]*\),\s*\.Y\(hreq_data\[5\]\)\);)")
text, count = pattern.subn(r"\1INVx2_ASAP7_75t_R\2", text)
if count != 1:
    sys.exit(f"gate_port_invert: found {count} buffers on hreq_data[5], expected 1")
open(target, "w").write(text)
print("gate_port_invert: the buffer on hreq_data[5] is now an inverter")
