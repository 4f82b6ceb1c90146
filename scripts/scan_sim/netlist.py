import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}        # bit name -> input, output or inout
        self.port_order = []   # port names as declared, with their width
        self.cells = {}        # instance name -> (cell type, {pin: [bits]})
        self.aliases = {}      # net bit -> representative bit

    def net(self, bit):
        root = bit
        while root in self.aliases:
            root = self.aliases[root]
        return root


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
            if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token) is None:
                token = "\\" + token
        yield token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("module", "endmodule") and not statement:
            if token == "endmodule":
                yield [token]
            else:
                statement.append(token)
        else:
            statement.append(token)
    if statement:
        raise ValueError("netlist ends inside a statement: " + " ".join(statement[:8]))


def parse_range(items, start):
    if start < len(items) and items[start] == "[":
        msb, lsb = int(items[start + 1]), int(items[start + 3])
        if items[start + 2] != ":" or items[start + 4] != "]":
            raise ValueError("bad range near " + " ".join(items[start:start + 5]))
        return list(range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)), start + 5
    return None, start


def expression_bits(items, widths):
    """Bits of a connection, msb first: a net, a bit or part select, a constant or a concatenation."""
    bits = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in ("{", "}", ","):
            index += 1
            continue
        if "'" in item:
            size, value = item.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise ValueError("unknown constant " + item)
            number = int(digits, base)
            bits += ["1'b%d" % ((number >> position) & 1) for position in range(int(size) - 1, -1, -1)]
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1] == "[":
            if index + 3 < len(items) and items[index + 3] == ":":
                msb, lsb = int(items[index + 2]), int(items[index + 4])
                step = -1 if msb >= lsb else 1
                bits += ["%s[%d]" % (item, position) for position in range(msb, lsb + step, step)]
                index += 6
            else:
                bits.append("%s[%s]" % (item, items[index + 2]))
                index += 4
            continue
        if item in widths:
            bits += ["%s[%d]" % (item, position) for position in widths[item]]
        else:
            bits.append(item)
        index += 1
    return bits


def read(path):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    widths = {}
    modules = 0
    for statement in statements(text):
        keyword = statement[0]
        if keyword == "endmodule":
            continue
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise ValueError("more than one module in the netlist")
            netlist.name = statement[1]
            continue
        if keyword in ("input", "output", "inout", "wire"):
            bit_range, start = parse_range(statement, 1)
            names = [item for item in statement[start:] if item != ","]
            for name in names:
                if bit_range is not None:
                    widths[name] = bit_range
                if keyword == "wire":
                    continue
                netlist.port_order.append((name, keyword, bit_range))
                for bit in (["%s[%d]" % (name, position) for position in bit_range] if bit_range else [name]):
                    netlist.ports[bit] = keyword
            continue
        if keyword == "assign":
            equal = statement.index("=")
            left = expression_bits(statement[1:equal], widths)
            right = expression_bits(statement[equal + 1:], widths)
            if len(left) != len(right):
                raise ValueError("assign of unequal widths: " + " ".join(statement))
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        if len(statement) < 3 or statement[2] != "(":
            raise ValueError("unparsed statement: " + " ".join(statement[:8]))
        cell_type, instance = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != ".":
                raise ValueError("positional connection on " + instance)
            pin = statement[index + 1]
            depth = 0
            end = index + 2
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = expression_bits(statement[index + 3:end], widths)
            index = end + 1
        netlist.cells[instance] = (cell_type, pins)
    if netlist.name is None:
        raise ValueError("no module in the netlist")
    return netlist
