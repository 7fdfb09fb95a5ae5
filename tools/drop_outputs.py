import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with some outputs of its top made wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[], help="master whose instances are left out")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"\bmodule\s+\\?" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"no module {arguments.top} in {arguments.netlist}")

    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name not in arguments.port]
    missing = set(arguments.port) - set(ports)
    if missing:
        sys.exit(f"{arguments.top} has no port {', '.join(sorted(missing))}")

    body = text[header.end():]
    for name in arguments.port:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire \2" + name + ";", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {name} in {arguments.netlist}")

    # Antenna diodes have no output, and the revisions place them differently.
    for master in arguments.drop_cell:
        body, count = re.subn(r"^\s*" + re.escape(master) + r"\s+\S+\s*\([^;]*\);\n", "", body, flags=re.M)
        print(f"{count} instances of {master} left out")

    with open(arguments.output, "w") as stream:
        stream.write(text[:header.start(1)] + ", ".join(kept) + text[header.end(1):header.end()] + body)


if __name__ == "__main__":
    main()
