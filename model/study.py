import argparse
import json
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import mos_model as model
import scenes

PEAKS = {}
WIDTHS = {"accumulator": 32, "transform": 40, "load": 24, "vectoring": 27, "pair": 22,
          "cosine": 18, "array": 24}


# PEAK TRACKING
# The model's own width checks are wrapped so that the peaks are those of the exact values it
# carries, with no second copy of the arithmetic.
def tracking_wrap(value, width, name=None, events=None, plain=model.wrap):
    if name is not None:
        PEAKS[name] = max(PEAKS.get(name, 0), abs(value))
    return plain(value, width, name, events)


def tracking_sat24(value, events=None, plain=model.sat24):
    PEAKS["array"] = max(PEAKS.get("array", 0), abs(value))
    return plain(value, events)


model.wrap = tracking_wrap
model.sat24 = tracking_sat24


# SCENES
def random_scene(seed, criterion):
    generator = np.random.default_rng(seed)
    count = int(generator.integers(0, 5))
    snr = float(generator.uniform(-5.0, 60.0))
    if count == 0:
        return scenes.scene([], float(generator.uniform(-50.0, -10.0)), seed), {
            "sources": 0, "snr": None, "separation": None, "spread": None}
    angles = np.sort(generator.uniform(-60.0, 60.0, count))
    powers = generator.uniform(-30.0, -3.0, count)
    sources = [(float(a), float(p)) for a, p in zip(angles, powers)]
    separation = float(np.diff(angles).min()) if count > 1 else None
    spread = float(powers.max() - powers.min())
    return scenes.scene_snr(sources, snr, seed), {
        "sources": count, "snr": snr, "separation": separation, "spread": spread}


def evaluate(beats, chosen, scene=None):
    PEAKS.clear()
    details = model.detection_details(beats, 0, chosen)
    reference = model.float_reference(details["T"], details["e"], chosen)
    comparison = model.compare(details, reference)
    scores = sorted(reference["scores"])
    signal_errors = [error for gap, error in comparison["vector_errors"][:details["count"]]]
    separated = [error for gap, error in comparison["vector_errors"] if gap > 1e-2]
    values = np.array(details["eigenvalues"], dtype=np.float64)
    noise_values = values[reference["count"]:] if reference["count"] < model.SIZE else []
    noise_errors = np.abs(noise_values - reference["eigenvalues"][reference["count"]:])
    return {
        "scene": scene, "criterion": chosen["criterion"], "count": details["count"],
        "float_count": reference["count"], "t": details["t"], "e": details["e"],
        "clamp": details["clamp"], "value_error": comparison["value_error"],
        "orthogonality": comparison["orthogonality"],
        "signal_vector_error": max(signal_errors) if signal_errors else 0.0,
        "separated_vector_error": max(separated) if separated else 0.0,
        "float_margin": scores[1] - scores[0],
        "events": dict(details["events"]),
        "peaks": dict(PEAKS),
        "trace_loss": details["t"] - sum(details["eigenvalues"]),
        "noise_floor": float(np.abs(noise_values).max() / max(details["t"], 1))
        if len(noise_values) else 0.0,
        "noise_error": float(noise_errors.max() / max(reference["trace"], 1.0))
        if len(noise_values) else 0.0,
    }


def random_job(arguments):
    seed, criterion, floor_shift = arguments
    beats, scene = random_scene(seed, criterion)
    chosen = dict(model.DEFAULT_SETTINGS, criterion=criterion, floor_shift=floor_shift)
    return evaluate(beats, chosen, scene)


def case_jobs():
    return [dict(evaluate(beats, chosen), name=name)
            for name, beats, chosen, _ in gen_cases.case_list()]


# SUMMARY
def percentile(values, fraction):
    return float(np.quantile(np.array(values), fraction)) if values else 0.0


def summarise(rows, label):
    lines = [f"{label}: {len(rows)} detections"]
    for key in ("value_error", "orthogonality", "signal_vector_error", "separated_vector_error"):
        values = [row[key] for row in rows]
        lines.append(f"  {key}: median {percentile(values, 0.5):.2e} "
                     f"p99.9 {percentile(values, 0.999):.2e} max {max(values):.2e}")
    lines.append(f"  trace loss: max {max(row['trace_loss'] for row in rows)} LSB")
    peaks = {}
    for row in rows:
        for name, value in row["peaks"].items():
            peaks[name] = max(peaks.get(name, 0), value)
    for name, value in sorted(peaks.items()):
        lines.append(f"  peak {name}: {value} ({math.log2(max(value, 1)):.2f} bits of "
                     f"{WIDTHS[name] - 1} magnitude bits)")
    events = sum(1 for row in rows if row["events"])
    lines.append(f"  detections with a wrap or sat24 clip: {events}")
    differ = [row for row in rows if row["count"] != row["float_count"]]
    lines.append(f"  count differs from float: {len(differ)} "
                 f"({100.0 * len(differ) / len(rows):.2f}%)")
    return lines, differ


def describe(differ):
    lines = []
    if not differ:
        return lines
    margins = [row["float_margin"] for row in differ]
    lines.append(f"  float score margin of those: median {percentile(margins, 0.5):.0f}, "
                 f"max {max(margins):.0f} (units of 2^-10)")
    higher = sum(1 for row in differ if row["count"] > row["float_count"])
    lines.append(f"  fixed count higher in {higher}, lower in {len(differ) - higher}")
    close = sum(1 for row in differ
                if row["scene"]["separation"] is not None and row["scene"]["separation"] < 5.0)
    narrow = sum(1 for row in differ if row["float_margin"] < 2048)
    lines.append(f"  of those, sources closer than 5 deg: {close}; float margin below 2048: {narrow}")
    return lines


def bands(rows):
    lines = []
    for low, high in ((-10, 10), (10, 20), (20, 30), (30, 40), (40, 50), (50, 61)):
        band = [row for row in rows
                if row["scene"]["snr"] is not None and low <= row["scene"]["snr"] < high]
        differ = sum(1 for row in band if row["count"] != row["float_count"])
        right = sum(1 for row in band if row["count"] == row["scene"]["sources"])
        float_right = sum(1 for row in band if row["float_count"] == row["scene"]["sources"])
        lines.append(f"    SNR {low} to {high} dB: {len(band)} detections, counts differ in "
                     f"{differ} ({100.0 * differ / max(len(band), 1):.2f}%), true count found "
                     f"fixed {right} float {float_right}")
    noise = [row for row in rows if row["scene"]["snr"] is None]
    differ = sum(1 for row in noise if row["count"] != row["float_count"])
    lines.append(f"    noise only: {len(noise)} detections, counts differ in {differ}")
    single = [row["noise_floor"] for row in rows
              if row["scene"]["sources"] == 1 and row["scene"]["snr"] >= 45.0]
    if single:
        lines.append(f"    one source above 45 dB: largest noise eigenvalue over t median "
                     f"{percentile(single, 0.5):.1e}, max {max(single):.1e}")
        errors = [row["noise_error"] for row in rows
                  if row["scene"]["sources"] == 1 and row["scene"]["snr"] >= 45.0]
        lines.append(f"    one source above 45 dB: noise eigenvalue error over the trace median "
                     f"{percentile(errors, 0.5):.1e}, max {max(errors):.1e}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--detections", type=int, default=8000)
    parser.add_argument("--aic", type=int, default=2000)
    parser.add_argument("--floor-shift", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default=os.path.join(gen_cases.REPOSITORY, "build", "model"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    case_rows = case_jobs()
    shift = arguments.floor_shift
    work = [(10000 + n, 0, shift) for n in range(arguments.detections)]
    work += [(50000 + n, 1, shift) for n in range(arguments.aic)]
    with Pool(arguments.jobs) as pool:
        random_rows = pool.map(random_job, work, chunksize=50)

    lines, differ = summarise(case_rows, "cases")
    for row in differ:
        lines.append(f"    {row['name']}: count {row['count']} float {row['float_count']}")
    for criterion, label in ((0, "random MDL"), (1, "random AIC")):
        rows = [row for row in random_rows if row["criterion"] == criterion]
        if rows:
            part, differ = summarise(rows, label)
            lines += part + describe(differ) + bands(rows)
            truth = [row for row in rows if row["scene"]["sources"] == row["count"]]
            float_truth = [row for row in rows if row["scene"]["sources"] == row["float_count"]]
            lines.append(f"  count equals the number of sources: fixed {len(truth)}, "
                         f"float {len(float_truth)}")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(arguments.out, "study.txt"), "w") as handle:
        handle.write(text + "\n")
    with open(os.path.join(arguments.out, "study.json"), "w") as handle:
        json.dump({"cases": case_rows, "random": random_rows}, handle)


if __name__ == "__main__":
    main()
