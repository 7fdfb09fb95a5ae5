#!/usr/bin/env python3
import argparse
import re
import sys


def read_orders(path):
    orders = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                orders.append([])
            elif line.strip():
                orders[-1].append(line.strip())
    return orders


def scan_pin(text, instance):
    if instance.startswith("\\"):
        start = text.find(instance + " ")
    else:
        match = re.search(rf"\s{re.escape(instance)}\s*\(", text)
        start = match.start() if match else -1
    if start < 0:
        raise SystemExit(f"break chain: no instance {instance}")
    pin = text.find(".SCD(", start)
    if pin < 0 or pin > text.find(";", start):
        raise SystemExit(f"break chain: {instance} has no SCD pin")
    begin = pin + len(".SCD(")
    end = text.find(")", begin)
    return begin, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("order", help="flop order written by trace_chains.py for this netlist")
    parser.add_argument("out")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--swap", nargs=2, type=int, metavar="CHAIN", help="swap the SCD nets of two chains' middle flops")
    mode.add_argument("--tie", type=int, metavar="CHAIN", help="tie the SCD of a chain's middle flop low")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    orders = read_orders(args.order)

    if args.swap:
        first, second = (orders[chain][len(orders[chain]) // 2] for chain in args.swap)
        first_span = scan_pin(text, first)
        second_span = scan_pin(text, second)
        first_net = text[slice(*first_span)]
        second_net = text[slice(*second_span)]
        edits = sorted([(first_span, second_net), (second_span, first_net)], reverse=True)
        print(f"break chain: SCD of {first} ({first_net.strip()}) and {second} ({second_net.strip()}) swapped")
    else:
        flop = orders[args.tie][len(orders[args.tie]) // 2]
        span = scan_pin(text, flop)
        edits = [(span, "1'b0")]
        print(f"break chain: SCD of {flop} ({text[slice(*span)].strip()}) tied low")

    for (begin, end), net in edits:
        text = text[:begin] + net + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
