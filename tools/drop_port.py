"""Turns an output port of a netlist's top module into a plain wire: drop_port.py NAME < IN > OUT."""
import re
import sys

name = sys.argv[1]
text = sys.stdin.read()
open_at = text.index("(", re.search(r"^\s*module\s", text, re.M).start())
header_end = text.index(");", open_at) + 2
ports = [port.strip() for port in text[open_at + 1:header_end - 2].split(",")]
ports = [port for port in ports if port.lstrip("\\") != name]
header = text[:open_at + 1] + ",\n    ".join(ports) + ");"
body = text[header_end:]
declared = re.search(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(name) + r"\s*;", body, re.M)
output = r"^\s*output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;\n"
if declared:
    body = re.sub(output, "", body, count=1, flags=re.M)
else:
    body = re.sub(output, lambda m: "  wire" + m.group(1) + name + ";\n", body, count=1, flags=re.M)
sys.stdout.write(header + body)
