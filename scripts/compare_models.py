#!/usr/bin/env python3
import argparse
import csv
import sys

COLUMNS = ["port", "direction", "check", "slack", "crpr", "launch", "capture", "block_delay", "startpoint", "endpoint"]


class Unreadable(Exception):
    pass


def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != COLUMNS:
        raise Unreadable(f"{path}: header is not {' '.join(COLUMNS)}")
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            raise Unreadable(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
        entry = dict(zip(COLUMNS, row))
        if entry["check"] not in ("setup", "hold"):
            raise Unreadable(f"{path}:{number}: check {entry['check']!r}")
        try:
            for field in ("slack", "crpr", "block_delay"):
                entry[field] = None if entry[field] == "-" else float(entry[field])
        except ValueError:
            raise Unreadable(f"{path}:{number}: {field} {entry[field]!r} is no number")
        key = (entry["port"], entry["check"])
        if key in table:
            raise Unreadable(f"{path}:{number}: {entry['port']} {entry['check']} twice")
        table[key] = entry
    if not table:
        raise Unreadable(f"{path}: no ports")
    return table


def compare(block, model, floor_ns, fraction, optimism_ns):
    faults = []
    results = []
    for key in sorted(set(block) | set(model)):
        port, check = key
        if key not in model or key not in block:
            faults.append(f"{port} {check}: only in the {'block' if key in block else 'model'} table")
            continue
        flat, abstract = block[key], model[key]
        if flat["slack"] is None and abstract["slack"] is None:
            continue
        if flat["slack"] is None or abstract["slack"] is None:
            timed = "block" if flat["slack"] is not None else "model"
            faults.append(f"{port} {check}: timed in the {timed} only")
            continue
        if (flat["launch"], flat["capture"]) != (abstract["launch"], abstract["capture"]):
            faults.append(f"{port} {check}: block times it {flat['launch']} to {flat['capture']}, "
                          f"model {abstract['launch']} to {abstract['capture']}")
            continue
        difference = abstract["slack"] - flat["slack"]

        # The model cannot credit the clock path that an input's reference register shares with the
        # register that captures it, so an exact model reads that credit below the block. The error
        # of the model's own arcs is the difference with the credit added back, and optimism is
        # judged on it, so that the credit never hides an optimistic arc.
        credit = flat["crpr"] if flat["direction"] == "input" else 0.0
        error = difference + credit
        pessimism = max(floor_ns, fraction * flat["block_delay"])
        results.append({"port": port, "check": check, "block": flat["slack"], "model": abstract["slack"],
                        "difference": difference, "credit": credit, "error": error,
                        "allowed": pessimism + credit, "block_delay": flat["block_delay"],
                        "clock": flat["capture"]})
        if error > optimism_ns:
            faults.append(f"{port} {check}: block {flat['slack']:+.4f} ns, model {abstract['slack']:+.4f} ns, "
                          f"credit {credit:.4f} ns, model optimistic by {error:+.4f} ns beyond {optimism_ns:.4f} ns")
        elif error < -pessimism:
            faults.append(f"{port} {check}: block {flat['slack']:+.4f} ns, model {abstract['slack']:+.4f} ns, "
                          f"credit {credit:.4f} ns, model pessimistic by {-error:.4f} ns beyond {pessimism:.4f} ns")
    return results, faults


def summary(label, results, faults, optimism_ns):
    lines = []
    for check in ("setup", "hold"):
        chosen = [result for result in results if result["check"] == check]
        if not chosen:
            faults.append(f"no {check} path compared")
            continue
        optimistic = max(chosen, key=lambda result: result["error"])
        pessimistic = min(chosen, key=lambda result: result["difference"])
        closest = max(chosen, key=lambda result: -result["difference"] / result["allowed"])
        worst_block = min(chosen, key=lambda result: result["block"])
        worst_model = min(chosen, key=lambda result: result["model"])
        lines.append(f"{check}: {len(chosen)} ports, "
                     f"most optimistic {optimistic['error']:+.4f} ns at {optimistic['port']} "
                     f"(difference {optimistic['difference']:+.4f}, credit {optimistic['credit']:.4f}, "
                     f"bound {optimism_ns:.4f}), "
                     f"most pessimistic {pessimistic['difference']:+.4f} ns at {pessimistic['port']} "
                     f"(allowed {pessimistic['allowed']:.4f}, credit {pessimistic['credit']:.4f}), "
                     f"nearest the pessimism limit {closest['port']} at "
                     f"{max(0.0, -closest['difference']) / closest['allowed']:.0%}, "
                     f"worst block {worst_block['block']:+.4f} ns at {worst_block['port']}, "
                     f"worst model {worst_model['model']:+.4f} ns at {worst_model['port']}")
    verdict = "PASS" if not faults else "FAIL"
    lines.append(f"compare_models: {verdict} {label}, {len(results)} checks compared, {len(faults)} faults")
    lines.extend(f"FAULT {fault}" for fault in faults[:40])
    if len(faults) > 40:
        lines.append(f"FAULT and {len(faults) - 40} more")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare each port's worst setup and hold slack of the block "
                                                 "with that of its timing model in a wrapper.")
    parser.add_argument("block", help="port table of the block timed flat")
    parser.add_argument("model", help="port table of the wrapper around the model")
    parser.add_argument("--label", default="", help="revision and corner, for the report")
    parser.add_argument("--floor-ns", type=float, default=0.050)
    parser.add_argument("--fraction", type=float, default=0.05, help="of the block's share of the path")
    parser.add_argument("--optimism-ns", type=float, default=0.020,
                        help="how far the model's slack may lie above the block's, credit added back")
    parser.add_argument("--table", help="write every compared check here")
    arguments = parser.parse_args()

    try:
        block = read_table(arguments.block)
        model = read_table(arguments.model)
    except Unreadable as error:
        print(f"compare_models: FAIL {arguments.label}, {error}")
        return 2

    results, faults = compare(block, model, arguments.floor_ns, arguments.fraction, arguments.optimism_ns)
    for line in summary(arguments.label, results, faults, arguments.optimism_ns):
        print(line)

    if arguments.table:
        with open(arguments.table, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t")
            fields = ["port", "check", "clock", "block", "model", "difference", "credit", "error", "allowed",
                      "block_delay"]
            writer.writerow(fields)
            for result in sorted(results, key=lambda result: -result["error"]):
                writer.writerow([f"{result[field]:.4f}" if isinstance(result[field], float) else result[field]
                                 for field in fields])
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
