#!/usr/bin/env python3
"""Copy a flat netlist from stdin to stdout with the named outputs made wires."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port.split("[")[0].strip("\\ ") not in names]
if len(kept) == len(ports):
    sys.exit(f"none of {sorted(names)} is a port of the netlist")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for name in names:
    pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
    text, count = pattern.subn(r"\1wire\2" + name + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {name}")

sys.stdout.write(text)
