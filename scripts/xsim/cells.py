#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kit_dir", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--suffixes", default="R L SL")
parser.add_argument("--clock-to-q", default="0.01")
args = parser.parse_args()

# The kit's dff.v redefines the DFFHQN cells without UDPs, so it is left out
sources = sorted(args.kit_dir.glob("asap7sc7p5t_*.v")) + [args.kit_dir / "empty.v"]
missing = [str(path) for path in sources if not path.is_file()]
if missing or len(sources) < 6:
    sys.exit(f"cell models missing in {args.kit_dir}: {missing or 'no asap7sc7p5t_*.v'}")

block_pattern = re.compile(r"^(module|primitive)\s+(\w+)(.*?)^(endmodule|endprimitive)\b", re.S | re.M)
output_buffer = re.compile(r"^(\s*)buf \((QN?\d?), (int_fwire_IQN?\d?)\);", re.M)

primitives = {}
modules = {}
for path in sources:
    text = path.read_text()
    for match in block_pattern.finditer(text):
        kind, name = match.group(1), match.group(2)
        if kind == "primitive":
            primitives.setdefault(name, match.group(0))
        else:
            modules.setdefault(name, match.group(0))

# FLOP OUTPUT DELAY
# The models have zero delay, and the clock tree and the clock gates add delta cycles
# that the data paths do not. A small clock-to-output delay on every flop keeps a flop
# behind a deeper clock branch from capturing the new value of its neighbour.
sequential = 0
for name, body in modules.items():
    if re.search(r"\baltos_dff\w*\s*\(", body):
        body, count = output_buffer.subn(rf"\1buf #({args.clock_to_q}) (\2, \3);", body)
        if count == 0:
            sys.exit(f"no output buffer found in flop {name}")
        modules[name] = body
        sequential += 1

# THRESHOLD VARIANTS
lines = ["`timescale 1ns/10ps", ""]
lines += [body + "\n" for body in primitives.values()]
count = 0
for name, body in modules.items():
    if not name.endswith("_ASAP7_75t_R"):
        continue
    base = name[: -len("R")]
    for suffix in args.suffixes.split():
        lines.append(re.sub(rf"\b{name}\b", base + suffix, body, count=1) + "\n")
        count += 1

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text("\n".join(lines))
print(f"{len(modules)} cells ({sequential} flops with clock-to-output delay), {len(primitives)} primitives, "
      f"{count} modules written to {args.output}")
