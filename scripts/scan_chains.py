import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}


def strip(name):
    return name[1:] if name.startswith("\\") else name


def bits(module, tokens):
    if tokens[0] == "{":
        found = []
        for part in " ".join(tokens[1:-1]).split(","):
            found.extend(bits(module, part.split()))
        return found
    name = strip(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


# a connection lists the highest bit first
def bit_of_port(module, port, index):
    if port not in module.widths:
        return port
    high, low = module.widths[port]
    return f"{port}[{high - index if high >= low else high + index}]"


def connections(tokens, module):
    pins = {}
    depth = 0
    pin = None
    expression = []
    for token in tokens:
        if depth == 0 and token in (".", ","):
            continue
        if depth == 0 and pin is None:
            pin = token
        elif token == "(" and depth == 0:
            depth = 1
        elif token == ")" and depth == 1:
            pins[pin] = bits(module, expression) if expression else []
            depth = 0
            pin = None
            expression = []
        else:
            depth += {"(": 1, ")": -1}.get(token, 0)
            expression.append(token)
    return pins


def parse(paths):
    modules = {}
    module = None
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if tokens and tokens[0] == "endmodule":
                tokens = tokens[1:]
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "module":
                module = modules[tokens[1]] = Module()
            elif keyword in ("input", "output", "inout", "wire"):
                width = None
                names = tokens[1:]
                if names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in (strip(token) for token in names if token != ","):
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                equals = tokens.index("=")
                name = f"assign{len(module.instances)}"
                module.instances[name] = ("assign", {"A": bits(module, tokens[equals + 1:]), "X": bits(module, tokens[1:equals])})
            else:
                module.instances[strip(tokens[1])] = (keyword, connections(tokens[3:-1], module))
    for module in modules.values():
        for instance, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    module.loads.setdefault(net, []).append((cell, instance, pin, index))
    return modules


# scan flops and scan outputs that a net reaches through buffers, inverters
# and module ports, where a scope lists (instance, module) from the top down
def follow(modules, scope, net):
    found = []
    queue = [(scope, net, 0)]
    seen = set()
    while queue:
        scope, net, parity = queue.pop()
        module = scope[-1][1]
        key = (tuple(name for name, _ in scope), net)
        if key in seen:
            continue
        seen.add(key)
        for cell, instance, pin, index in module.loads.get(net, []):
            pins = module.instances[instance][1]
            if cell.startswith("sg13g2_sdf") and pin == "SCD":
                found.append(("flop", scope, instance, pins["Q"][0], parity))
            elif (re.match(r"sg13g2_(buf|dlygate)", cell) or cell == "assign") and pin == "A":
                queue.append((scope, pins["X"][index], parity))
            elif cell.startswith("sg13g2_inv") and pin == "A":
                queue.append((scope, pins["Y"][0], parity ^ 1))
            elif cell in modules and pin.startswith("scan_in"):
                inner = modules[cell]
                queue.append((scope + [(instance, inner)], bit_of_port(inner, pin, index), parity))
        port = re.sub(r"\[\d+\]$", "", net)
        if module.ports.get(port) != "output" or not port.startswith("scan_out"):
            continue
        if len(scope) == 1:
            found.append(("port", scope, net, net, parity))
            continue
        instance = scope[-1][0]
        parent = scope[-2][1]
        for pin, nets in parent.instances[instance][1].items():
            for index, outer in enumerate(nets):
                if pin == port and bit_of_port(module, pin, index) == net:
                    queue.append((scope[:-1], outer, parity))
    return found


def count_flops(modules, module):
    total = 0
    for cell, pins in module.instances.values():
        if re.match(r"sg13g2_s?df", cell):
            total += 1
        elif cell in modules:
            total += count_flops(modules, modules[cell])
    return total


def trace(modules, top, chain):
    scope = [("", top)]
    net = f"scan_in[{chain}]"
    last = net
    flops = set()
    inverted = 0
    while True:
        found = follow(modules, scope, net)
        if len(found) != 1:
            ends = ", ".join(item[2] for item in found)
            return 0, f"broken after {last}, which reaches " + (ends if found else "no scan flop and no scan_out")
        kind, scope, name, net, parity = found[0]
        inverted ^= parity
        if kind == "port":
            if net != f"scan_out[{chain}]":
                return 0, f"ends on {net}"
            if inverted:
                return 0, "inverts between scan_in and scan_out"
            return len(flops), f"ends at {last}"
        last = ".".join([item[0] for item in scope[1:]] + [name])
        if last in flops:
            return 0, f"loops at {last}"
        flops.add(last)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    modules = parse(arguments.netlists)
    top = modules[arguments.top]

    lengths = []
    faults = 0
    for chain in range(len(bits(top, ["scan_in"]))):
        length, detail = trace(modules, top, chain)
        print(f"chain {chain:2}: {length:5} flops, {detail}")
        faults += length == 0
        lengths.append(length)

    flops = count_flops(modules, top)
    print(f"{sum(lengths)} of {flops} flops on the chains")
    faults += sum(lengths) != flops
    with open(arguments.lengths, "w") as out:
        out.write("".join(f"{length:x}\n" for length in lengths))
    sys.exit(1 if faults else 0)


main()
