#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("port", help="output bit, for example tx_grant[0]")
args = parser.parse_args()

text = args.netlist.read_text()

# NETLIST INSTANCES
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)")

driver = {}
instances = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = (cell, pins, match.span())
    for pin in ("Y", "QN", "Q"):
        if pin in pins:
            driver[pins[pin]] = name

alias = {}
for target, source in re.findall(r"^\s*assign\s+(\\\S+ |[^=\s]+)\s*=\s*(\\\S+ |[^;\s]+)\s*;", text, re.M):
    alias[target.strip()] = source.strip()

# BACK THROUGH BUFFERS TO THE FLOP
net = args.port
path = []
while True:
    while net in alias:
        path.append(f"assign {net}")
        net = alias[net]
    name = driver.get(net) or driver.get("\\" + net)
    if name is None:
        sys.exit(f"no driver found for {net}")
    cell, pins, span = instances[name]
    path.append(f"{name} ({cell})")
    if cell.startswith(("BUF", "INV")):
        net = pins["A"]
        continue
    if "QN" in pins and "D" in pins:
        break
    sys.exit(f"{args.port} is driven through {cell}, not a buffer or a flop: {' <- '.join(path)}")

# The flop takes its own output back, so no reset or load ever gives it a value
cell, pins, span = instances[name]
old = text[span[0]:span[1]]
new = re.sub(r"\.D\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", ".D(xsim_cut_d)", old, count=1)
hold = f"\n INVx1_ASAP7_75t_L xsim_cut_hold (.A({pins['QN']}), .Y(xsim_cut_d));"
text = text[:span[0]] + new + hold + text[span[1]:]

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text)
print(f"{args.port}: flop {name} now holds its own value ({' <- '.join(path)})")
