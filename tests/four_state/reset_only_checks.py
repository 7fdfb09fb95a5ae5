#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--file", required=True, help="RTL file whose checks lose their known-operand term")
    parser.add_argument("--out", required=True, help="folder for the copy and its file list")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    known_operands = re.compile(r"(assert \()\$isunknown\(\{[^}]*\}\) \|\| ")

    listed = []
    changed = []
    for name in design["files"]:
        source = pathlib.Path(name)
        lines = source.read_text().splitlines(keepends=True)
        if source == pathlib.Path(args.file):
            for number, line in enumerate(lines):
                if known_operands.search(line):
                    lines[number] = known_operands.sub(r"\1", line)
                    changed.append(str(number + 1))
        target = out / source.name
        target.write_text("".join(lines))
        listed.append(str(target.resolve()))

    if not changed:
        print(f"reset-only checks: no check with a known-operand term in {args.file}")
        return 1
    (out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"reset-only checks: {args.file} lines {', '.join(changed)} checked on unknown operands too")
    return 0


if __name__ == "__main__":
    sys.exit(main())
