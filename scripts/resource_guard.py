#!/usr/bin/env python3
import argparse
import os
import sys

# GB of 2^30 bytes, as df -h and free -g count them
GB = 2 ** 30


def amount(text):
    try:
        value = float(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a number of GB: {text!r}")
    if value < 0:
        raise argparse.ArgumentTypeError(f"a negative number of GB: {text!r}")
    return value


def nearest_folder(path):
    # A clean checkout has no build folder yet: its file system is that of the nearest folder above it
    path = os.path.realpath(path)
    while not os.path.isdir(path):
        parent = os.path.dirname(path)
        if parent == path:
            break
        path = parent
    return path


def free_bytes(folder):
    stats = os.statvfs(folder)
    return stats.f_bavail * stats.f_frsize


def available_memory(meminfo):
    with open(meminfo) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "MemAvailable:":
                if len(fields) != 3 or fields[2] != "kB" or not fields[1].isdigit():
                    raise ValueError(f"{meminfo}: cannot read {line.strip()!r}")
                return int(fields[1]) * 1024
    raise ValueError(f"{meminfo}: no MemAvailable line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", default="build")
    parser.add_argument("--disk-gb", type=amount, required=True)
    parser.add_argument("--memory-gb", type=amount, required=True)
    parser.add_argument("--meminfo", default="/proc/meminfo")
    args = parser.parse_args()

    folder = nearest_folder(args.folder)
    try:
        free = free_bytes(folder)
        memory = available_memory(args.meminfo)
    except (OSError, ValueError) as error:
        print(f"resource guard: {error}")
        return 1

    faults = []
    if free < args.disk_gb * GB:
        faults.append(f"only {free / GB:.1f} GB free on the file system of {folder}, and SIGNOFF_DISK_GB asks for "
                      f"{args.disk_gb:g} GB; free some space or move the build folder")
    if memory < args.memory_gb * GB:
        faults.append(f"only {memory / GB:.1f} GB of memory available, and SIGNOFF_MEMORY_GB asks for "
                      f"{args.memory_gb:g} GB; end other large jobs first")
    for fault in faults:
        print(f"resource guard: {fault}")
    if faults:
        print("resource guard: the whole sign-off does not start")
        return 1
    print(f"resource guard: {free / GB:.1f} GB free on the file system of {folder} (at least {args.disk_gb:g} GB), "
          f"{memory / GB:.1f} GB of memory available (at least {args.memory_gb:g} GB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
