#!/usr/bin/env python3
import argparse
import csv
import datetime
import os
import signal
import subprocess
import sys
import time

# GB of 2^30 bytes, as df -h and free -g count them
GB = 2 ** 30


class SampleError(Exception):
    pass


def folder_bytes(folder):
    # A running build removes files while du walks the tree, and du then exits 1. Such a count is taken
    # again; after three tries that only lost vanished files the last one is kept and marked.
    for attempt in range(3):
        result = subprocess.run(["du", "-sb", "--", folder], capture_output=True, text=True,
                                env=dict(os.environ, LC_ALL="C"))
        fields = result.stdout.split()
        counted = bool(fields) and fields[0].isdigit()
        if result.returncode == 0 and counted:
            return int(fields[0]), ""
        complaints = [line for line in result.stderr.splitlines() if line.strip()]
        vanished = complaints and all(line.endswith("No such file or directory") for line in complaints)
        if not (counted and vanished and os.path.isdir(folder)):
            message = result.stderr.strip().splitlines()[:3] or [f"no size in {result.stdout!r}"]
            raise SampleError(f"du -sb {folder} exited {result.returncode}: {' '.join(message)}")
    return int(fields[0]), "files vanished during the count"


def free_bytes(folder):
    try:
        stats = os.statvfs(folder)
    except OSError as error:
        raise SampleError(f"cannot read the file system of {folder}: {error}")
    return stats.f_bavail * stats.f_frsize


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def gb(value):
    return f"{value / GB:.2f} GB"


def summary(samples, folder, log, interval):
    if not samples:
        print(f"disk peak: no sample of {folder} was taken")
        return
    first = samples[0]
    largest = max(samples, key=lambda sample: sample["build_bytes"])
    lowest = min(samples, key=lambda sample: sample["free_bytes"])
    print(f"disk peak: {folder} peaked at {gb(largest['build_bytes'])} at {largest['time']} "
          f"(first sample {gb(first['build_bytes'])}, growth {gb(largest['build_bytes'] - first['build_bytes'])})")
    print(f"disk peak: free space was lowest at {gb(lowest['free_bytes'])} at {lowest['time']} "
          f"(first sample {gb(first['free_bytes'])}, drop {gb(first['free_bytes'] - lowest['free_bytes'])})")
    count = f"{len(samples)} sample" + ("s" if len(samples) != 1 else "")
    print(f"disk peak: {count}, every {interval:g} s, in {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", default="build")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--interval", type=float, default=30)
    parser.add_argument("--watch", type=int, help="stop once this process has ended")
    args = parser.parse_args()

    # STOP ON A SIGNAL
    stop = []
    for number in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(number, lambda signum, frame: stop.append(signum))

    folder = os.path.realpath(args.folder)
    if not os.path.isdir(folder):
        sys.exit(f"disk peak: no folder {args.folder} ({folder})")
    if args.interval <= 0:
        sys.exit(f"disk peak: the interval must be positive, not {args.interval}")

    # SAMPLES
    samples = []
    start = time.monotonic()
    status = 0
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["time", "elapsed_s", "build_bytes", "free_bytes", "note"])
        while True:
            try:
                size, note = folder_bytes(folder)
                free = free_bytes(folder)
            except SampleError as error:
                print(f"disk peak: {error}", file=sys.stderr)
                status = 1
                break
            sample = {"time": datetime.datetime.now().isoformat(timespec="seconds"),
                      "elapsed_s": round(time.monotonic() - start), "build_bytes": size, "free_bytes": free,
                      "note": note}
            samples.append(sample)
            writer.writerow(sample.values())
            handle.flush()
            if stop or (args.watch and not alive(args.watch)):
                break
            # Wait in short steps, so that a signal or the end of the watched process is seen at once
            deadline = time.monotonic() + args.interval
            while not stop and time.monotonic() < deadline and not (args.watch and not alive(args.watch)):
                time.sleep(min(1.0, max(0.0, deadline - time.monotonic())))

    summary(samples, folder, args.csv, args.interval)
    return status


if __name__ == "__main__":
    sys.exit(main())
