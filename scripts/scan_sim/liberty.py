import gzip
import re

ITEM = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
CELL = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
EXPRESSION = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']|\s+")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction
        self.functions = {}     # output pin -> Liberty function
        self.flop = None        # (state, inverted state, clocked_on, next_state)
        self.clock_gate = None  # clock_gating_integrated_cell value
        self.unsupported = []   # groups that this model cannot express

    def is_buffer(self):
        return self.single_input_function() == "buffer"

    def is_inverter(self):
        return self.single_input_function() == "inverter"

    def single_input_function(self):
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if self.flop or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return None

    def output(self):
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def is_scan_flop(self):
        return self.flop is not None and "SI" in self.pins and "SE" in self.pins


def wanted_cells(text, wanted):
    """The cell groups of a library that the netlist uses, each closed at the next cell."""
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    pieces = []
    for index, (start, name) in enumerate(starts):
        if name in wanted:
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            piece = text[start:end]
            depth = piece.count("{") - piece.count("}")
            pieces.append(piece + "}" * max(depth, 0))
    return "\n".join(pieces)


def read(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        text = wanted_cells(text, wanted)
        stack = []
        cell = None
        for match in ITEM.finditer(text):
            group, argument, attribute, value = match.groups()
            if group is not None:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell":
                    cell = Cell(argument) if argument in wanted else None
                elif cell is not None and group in ("latch", "statetable") and len(stack) == 2:
                    cell.unsupported.append(group)
                elif cell is not None and group == "ff" and len(stack) == 2:
                    state, inverted = [name.strip() for name in argument.split(",")]
                    cell.flop = [state, inverted, None, None]
                continue
            if attribute is None:
                if stack:
                    closed, argument = stack.pop()
                    if closed == "cell" and cell is not None:
                        cells[cell.name] = cell
                        cell = None
                continue
            if cell is None or not stack:
                continue
            value = value.strip().strip('"')
            group, argument = stack[-1]
            if len(stack) == 1 and attribute == "clock_gating_integrated_cell":
                cell.clock_gate = value
            elif group == "pin" and len(stack) == 2:
                if attribute == "direction":
                    cell.pins[argument] = value
                elif attribute == "function":
                    cell.functions[argument] = value
            elif group == "ff" and len(stack) == 2:
                if attribute == "clocked_on":
                    cell.flop[2] = value
                elif attribute == "next_state":
                    cell.flop[3] = value
                elif attribute in ("clear", "preset"):
                    cell.unsupported.append("ff " + attribute)
    return cells


def verilog_expression(function, cell):
    pieces = []
    for match in EXPRESSION.finditer(function):
        token = match.group(0)
        if token.isspace():
            continue
        if token == "'":
            raise ValueError("%s: postfix negation in %r" % (cell, function))
        pieces.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    if "".join(match.group(0) for match in EXPRESSION.finditer(function)) != function:
        raise ValueError("%s: cannot read function %r" % (cell, function))
    return " ".join(pieces)


def verilog_module(cell):
    """A zero-delay Verilog model of one cell from its Liberty functions."""
    if cell.unsupported and not cell.clock_gate:
        raise ValueError("%s: no model for %s" % (cell.name, ", ".join(cell.unsupported)))
    ports = ["%s %s" % (direction, pin) for pin, direction in cell.pins.items() if direction in ("input", "output")]
    lines = ["module %s (%s);" % (cell.name, ", ".join(ports))]

    if cell.clock_gate:
        # The enable is held in a latch that is open while CLK is low, so a
        # change of ENA or SE while CLK is high can never clip a pulse.
        signals = {pin for pin, direction in cell.pins.items() if direction in ("input", "output")}
        if cell.clock_gate != "latch_posedge_precontrol" or signals != {"CLK", "ENA", "SE", "GCLK"}:
            raise ValueError("%s: clock gate %s is not modelled" % (cell.name, cell.clock_gate))
        lines += [
            "  reg enable_latch;",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK)",
            "      enable_latch = ENA | SE;",
            "  assign GCLK = CLK & enable_latch;",
        ]
    elif cell.flop:
        state, inverted, clocked_on, next_state = cell.flop
        if clocked_on is None or next_state is None:
            raise ValueError("%s: flop without clock or next state" % cell.name)
        clock = clocked_on.replace(" ", "")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append("  reg %s;" % state)
        if any(re.search(r"\b%s\b" % inverted, function) for function in cell.functions.values()):
            lines.append("  wire %s = ~%s;" % (inverted, state))
        lines += [
            "  always @(%s %s)" % (edge, clock.lstrip("!")),
            "    %s <= %s;" % (state, verilog_expression(next_state, cell.name)),
        ]
    for pin, direction in cell.pins.items():
        if direction != "output":
            continue
        if pin == "GCLK" and cell.clock_gate:
            continue
        if pin not in cell.functions:
            raise ValueError("%s: output %s has no function" % (cell.name, pin))
        lines.append("  assign %s = %s;" % (pin, verilog_expression(cell.functions[pin], cell.name)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
