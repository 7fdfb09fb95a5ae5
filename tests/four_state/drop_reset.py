#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--file", required=True, help="RTL file that holds the register")
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True, help="folder for the copy and its file list")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    assignment = re.compile(rf"^\s*{re.escape(args.register)}\s*<=\s*[^;]+;\s*$")

    listed = []
    removed = None
    for name in design["files"]:
        source = pathlib.Path(name)
        lines = source.read_text().splitlines(keepends=True)
        if source == pathlib.Path(args.file):
            in_reset = False
            for number, line in enumerate(lines):
                if re.match(r"^\s*if \(!\w*rst\w*\) begin", line):
                    in_reset = True
                elif in_reset and re.match(r"^\s*end else begin", line):
                    in_reset = False
                elif in_reset and assignment.match(line):
                    removed = (number + 1, line.strip())
                    del lines[number]
                    break
        target = out / source.name
        target.write_text("".join(lines))
        listed.append(str(target.resolve()))

    if removed is None:
        print(f"drop reset: no reset value of {args.register} in {args.file}")
        return 1
    (out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"drop reset: {args.file} line {removed[0]} taken out: {removed[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
