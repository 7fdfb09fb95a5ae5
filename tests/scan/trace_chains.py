#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        body = name[1:].strip()
        return body if SIMPLE_NAME.match(body) else "\\" + body
    return re.sub(r"\s+", "", name)


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            statement.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
        index += 1


def read_expression(body, start):
    depth = 0
    index = start
    while index < len(body):
        char = body[index]
        if char == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            if depth == 0:
                return body[start:index], index + 1
            depth -= 1
        index += 1
    raise ValueError("unbalanced connection")


def parse(path):
    ports = {}
    cells = {}
    aliases = {}
    with open(path) as handle:
        text = handle.read()
    for statement in split_statements(text):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            names = [plain(name) for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[plain(left)] = plain(right)
            continue
        if keyword in ("module", "wire", "endmodule", "reg", "supply0", "supply1", "tri"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", body):
            expression, _ = read_expression(body, pin.end())
            if expression.strip() and "{" not in expression:
                pins[pin.group(1)] = plain(expression)
        cells[name] = (master, pins)
    return ports, cells, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mos")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("--order", help="flop order of every chain")
    args = parser.parse_args()

    ports, cells, aliases = parse(args.netlist)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    # Walk back from a net through buffers and inverters to a flop, a port or anything else.
    def source(net):
        parity = 0
        seen = set()
        while True:
            while net in aliases:
                net = aliases[net]
            if net in seen:
                return ("loop", net), parity
            seen.add(net)
            if net not in drivers:
                if ports.get(net) == "input":
                    return ("port", net), parity
                return ("undriven", net), parity
            name, pin = drivers[net]
            master, pins = cells[name]
            if BUFFER.search(master) and "A" in pins:
                net = pins["A"]
                continue
            if INVERTER.search(master) and "A" in pins:
                parity ^= 1
                net = pins["A"]
                continue
            if "SCD" in pins and pin in ("Q", "Q_N"):
                return ("flop", name), parity ^ (pin == "Q_N")
            return ("cell", f"{master} {name}.{pin}"), parity

    faults = []
    flops = []
    for name, (master, pins) in cells.items():
        if "CLK" not in pins or "GCLK" in pins:
            continue
        if "SCD" not in pins:
            faults.append(f"flop {name} ({master}) has no scan input")
            continue
        flops.append(name)
        enable, parity = source(pins.get("SCE", ""))
        if enable != ("port", "scan_en") or parity:
            faults.append(f"flop {name}: SCE from {enable[0]} {enable[1]}" + (" inverted" if parity else ""))

    owner = {}
    table = []
    orders = []
    for chain in range(args.chains):
        order = []
        kind, name = "undriven", f"scan_out[{chain}]"
        parity = 0
        if ports.get(f"scan_out[{chain}]") != "output":
            faults.append(f"chain {chain}: no port scan_out[{chain}]")
        else:
            (kind, name), parity = source(f"scan_out[{chain}]")
        while kind == "flop":
            if name in owner:
                faults.append(f"chain {chain}: flop {name} already on chain {owner[name]}")
                break
            owner[name] = chain
            order.append(name)
            (kind, name), step = source(cells[name][1]["SCD"])
            parity ^= step
        if kind == "port" and name == f"scan_in[{chain}]":
            head = chain
        else:
            head = -1
            if kind != "flop":
                faults.append(f"chain {chain}: reaches {kind} {name}, not scan_in[{chain}], after {len(order)} flops")
        if kind == "port" and name.startswith("scan_in["):
            head = int(name[len("scan_in["):-1])
        order.reverse()
        orders.append(order)
        table.append((len(order), parity, head))

    missing = [name for name in flops if name not in owner]
    for name in missing[:20]:
        faults.append(f"flop {name} is on no chain")
    if len(missing) > 20:
        faults.append(f"{len(missing) - 20} more flops on no chain")

    with open(args.out, "w") as handle:
        for length, parity, head in table:
            handle.write(f"{length} {parity} {head}\n")
    if args.order:
        with open(args.order, "w") as handle:
            for chain, order in enumerate(orders):
                handle.write(f"chain {chain} length {len(order)}\n")
                handle.writelines(f"  {name}\n" for name in order)

    lengths = " ".join(str(length) for length, _, _ in table)
    inverted = sum(parity for _, parity, _ in table)
    print(f"chains: {args.chains}, lengths {lengths}, inverted {inverted}")
    print(f"flops: {len(flops)}, on chains {len(owner)}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"trace: {len(faults)} faults")
        return 1
    print("trace: every flop on one chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
