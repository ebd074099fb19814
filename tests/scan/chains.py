#!/usr/bin/env python3
# traces every scan chain of a structural netlist from scan_in to scan_out
# usage: chains.py TOP NETLIST...; prints one line a chain, exits 1 on a broken chain
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\]:;,.=]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$|sg13g2_dlygate")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
FLOP = re.compile(r"sg13g2_s?df\w*$")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = set()
        self.ranges = {}
        self.parent = {}
        self.instances = []
        self.loads = {}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bits(name, declared):
    if name not in declared:
        return [name]
    msb, lsb = declared[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse(text, modules):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\S+)(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(name_of(match.group(1)))
        body = match.group(2).split(";", 1)[1]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if tokens:
                read_statement(module, tokens)
        modules[module.name] = module


def read_statement(module, tokens):
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire"):
        span = None
        rest = tokens[1:]
        if rest and rest[0] == "[":
            span = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = name_of(token)
            if span:
                module.ranges[name] = span
            if keyword == "input":
                module.inputs.extend(bits(name, module.ranges))
            elif keyword == "output":
                module.outputs.update(bits(name, module.ranges))
        return
    if keyword == "assign":
        left, right = name_of(tokens[1]), name_of(tokens[3])
        if "'" not in right:
            module.join(left, right)
        return
    cell, instance = name_of(tokens[0]), name_of(tokens[1])
    pins = {}
    position = 3
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = tokens[position + 1]
        depth = 0
        expression = []
        position += 2
        while True:
            token = tokens[position]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            elif token not in "{},":
                expression.append(name_of(token))
            position += 1
        pins[pin] = expression
    module.instances.append((cell, instance, pins))


def connect(modules):
    for module in modules.values():
        for cell, instance, pins in module.instances:
            for pin, expression in pins.items():
                child = modules.get(cell)
                names = bits(pin, child.ranges) if child and len(expression) > 1 else [pin]
                for bit, net in zip(names, expression):
                    if "'" in net or (child and bit not in child.inputs):
                        continue
                    module.loads.setdefault(module.find(net), []).append((cell, instance, bit, pins))
        # a chain ends only at a scan output, since a chain flop may also drive a functional output
        module.output_nets = {module.find(net): net for net in module.outputs if net.startswith("scan_out")}


def output(instance, pins, pin):
    if not pins.get(pin):
        raise ChainError(f"{instance} has no {pin} connection")
    return pins[pin][0]


def successors(module, net, modules, inverted=False, seen=None):
    # chain steps that a net reaches, through buffers and inverters
    seen = seen if seen is not None else set()
    net = module.find(net)
    if net in seen:
        return []
    seen.add(net)
    found = []
    if net in module.output_nets:
        found.append(("port", module.output_nets[net], None, inverted))
    for cell, instance, pin, pins in module.loads.get(net, []):
        if cell in modules:
            if pin.startswith("scan_in"):
                found.append(("block", (cell, instance, pin), pins, inverted))
        elif FLOP.match(cell) and pin == "SCD":
            found.append(("flop", instance, output(instance, pins, "Q"), inverted))
        elif LATCH.match(cell) and pin == "D":
            found.append(("latch", instance, output(instance, pins, "Q"), inverted))
        elif cell.startswith("sg13g2_IOPadIn") and pin == "pad":
            found += successors(module, output(instance, pins, "p2c"), modules, inverted, seen)
        elif cell.startswith("sg13g2_IOPadOut") and pin == "c2p":
            found += successors(module, output(instance, pins, "pad"), modules, inverted, seen)
        elif BUFFER.match(cell) and pin == "A":
            found += successors(module, output(instance, pins, "X"), modules, inverted, seen)
        elif INVERTER.match(cell) and pin == "A":
            found += successors(module, output(instance, pins, "Y"), modules, not inverted, seen)
    return found


def trace(module, port, modules, cache):
    # returns flops, lockup latches, inversion and the output port reached
    key = (module.name, port)
    if key in cache:
        return cache[key]
    flops = latches = 0
    inverted = False
    net = port
    visited = set()
    while True:
        if module.find(net) in visited:
            raise ChainError(f"{module.name}: loop at net {net}")
        visited.add(module.find(net))
        steps = successors(module, net, modules)
        if len(steps) != 1:
            where = ", ".join(str(step[1]) for step in steps) or "nothing"
            raise ChainError(f"{module.name}: net {net} after {flops} flops reaches {where}")
        kind, target, after, parity = steps[0]
        inverted ^= parity
        if kind == "port":
            result = (flops, latches, inverted, target)
            cache[key] = result
            return result
        if kind == "block":
            cell, instance, pin = target
            inner = trace(modules[cell], pin, modules, cache)
            flops += inner[0]
            latches += inner[1]
            inverted ^= inner[2]
            out_pin = inner[3]
            base = out_pin.split("[")[0]
            connection = after.get(out_pin) or after.get(base)
            if connection is None:
                raise ChainError(f"{instance}: {out_pin} is not connected")
            if base != out_pin and len(connection) > 1:
                names = bits(base, modules[cell].ranges)
                connection = [connection[names.index(out_pin)]]
            net = connection[0]
            continue
        if kind == "flop":
            flops += 1
        elif kind == "latch":
            latches += 1
        net = after


def count_flops(module, modules, memo):
    if module.name in memo:
        return memo[module.name]
    total = 0
    for cell, instance, pins in module.instances:
        if cell in modules:
            total += count_flops(modules[cell], modules, memo)
        elif FLOP.match(cell):
            total += 1
    memo[module.name] = total
    return total


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: chains.py TOP NETLIST...")
    modules = {}
    for path in sys.argv[2:]:
        with open(path) as handle:
            parse(handle.read(), modules)
    if sys.argv[1] not in modules:
        print(f"CHAINS FAIL: no module {sys.argv[1]}")
        sys.exit(1)
    connect(modules)
    top = modules[sys.argv[1]]
    starts = [port for port in top.inputs if re.fullmatch(r"scan_in(\[\d+\])?", port)]
    starts.sort(key=lambda port: int(re.sub(r"\D", "", port) or 0))
    if not starts:
        print("CHAINS FAIL: no scan_in port")
        sys.exit(1)
    failures = 0
    total = 0
    cache = {}
    for port in starts:
        try:
            flops, latches, inverted, end = trace(top, port, modules, cache)
        except ChainError as error:
            print(f"CHAINS FAIL: {port}: {error}")
            failures += 1
            continue
        expected = port.replace("scan_in", "scan_out")
        if end != expected:
            print(f"CHAINS FAIL: {port} ends at {end}")
            failures += 1
        total += flops
        print(f"chain {port} {end} flops {flops} latches {latches} inverted {int(inverted)}")
    flops = count_flops(top, modules, {})
    if failures == 0 and total != flops:
        print(f"CHAINS FAIL: chains hold {total} of {flops} flops")
        failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
