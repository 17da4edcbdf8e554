#!/usr/bin/env python3
"""Stream sweeps of the RTL: lag growth, holds after a width fall, and drain times."""

import argparse
import json
import math
import os
import random
import re
import subprocess
import sys
import tempfile
from multiprocessing import Pool

WIDTHS = list(range(64, 513, 8))

# Figures that the interface specification gives (section Pixel stream)
GROWTH_WIDTHS = (272, 480)
GROWTH_LIMIT = 400
GROWTH_ROWS = 1024
LATE_HOLD_LIMIT = 97
DRAIN_ROWS = (15.2, 18.8)

FRAME_LINE = re.compile(
    r"FRAME (\d+) width (\d+) height (\d+) gap (\d+) held (\d+) late (\d+) first (-?\d+) last (-?\d+) "
    r"luma (\d+) chroma (\d+) table (\d+) waiting (\d+) lag (-?\d+) (-?\d+) (-?\d+) gaps (\d+) "
    r"input (-?\d+) (-?\d+) output (-?\d+) (-?\d+)")
FRAME_FIELDS = ["index", "width", "height", "gap", "held", "late", "late_first", "late_last",
                "luma", "chroma", "table", "waiting", "lag_first", "lag_min", "lag_max", "gaps",
                "input_start", "input_end", "output_start", "output_end"]
PAUSE_LINE = re.compile(r"PAUSE end (-?\d+) output (-?\d+) frame (\d+) beats (-?\d+)")
DONE_LINE = re.compile(r"DONE output (\d+) of (\d+)")

BENCH = None
SCRATCH = None


def simulate(frames, pause_beat=None, pause_cycles=0):
    with tempfile.NamedTemporaryFile("w", dir=SCRATCH, suffix=".txt", delete=False) as file:
        for width, height, gap in frames:
            file.write(f"{width} {height} {gap}\n")
    command = [BENCH, f"+frames={file.name}"]
    if pause_beat is not None:
        command += [f"+pause_beat={pause_beat}", f"+pause_cycles={pause_cycles}"]
    text = subprocess.run(command, capture_output=True, text=True, timeout=3600).stdout
    os.unlink(file.name)

    result = {"frames": [dict(zip(FRAME_FIELDS, map(int, m.groups()))) for m in FRAME_LINE.finditer(text)]}
    pause = PAUSE_LINE.search(text)
    result["pause"] = dict(zip(["end", "output", "frame", "beats"], map(int, pause.groups()))) if pause else None
    done = DONE_LINE.search(text)
    result["complete"] = bool(done) and done.group(1) == done.group(2) and len(result["frames"]) == len(frames)
    return result


# Lag growth on frames of one geometry after an idle input

def lag_case(key):
    width, height = key
    count = max(4, math.ceil(2560 / height))
    result = simulate([(width, height, 0)] * count)
    frames = result["frames"]
    if not result["complete"]:
        return dict(width=width, height=height, error="did not complete")
    waits = [f["index"] for f in frames if f["gaps"] > 0]
    return dict(width=width, height=height, frames=count, held=sum(f["held"] for f in frames),
                first=frames[0]["lag_first"], settled=frames[-1]["lag_max"],
                growth=frames[-1]["lag_max"] - frames[0]["lag_first"],
                last_wait_row=(max(waits) + 1) * height if waits else 0,
                tail=[f["lag_max"] for f in frames[-3:]], tail_gaps=sum(f["gaps"] for f in frames[-3:]))


def lag_sweep(pool, failures):
    heights = [32, 40, 48, 56, 64, 96, 128, 256, 512]
    cases = pool.map(lag_case, [(w, h) for h in heights for w in WIDTHS], chunksize=1)
    growing = []
    for case in cases:
        name = f"{case['width']} x {case['height']}"
        if "error" in case:
            failures.append(f"lag {name}: {case['error']}")
            continue
        if case["held"]:
            failures.append(f"lag {name}: input held for {case['held']} cycles")
        if len(set(case["tail"])) > 1 or case["tail_gaps"]:
            failures.append(f"lag {name}: not constant over the last three frames ({case['tail']})")
        if case["growth"] > 1:
            growing.append(case)
            if not GROWTH_WIDTHS[0] <= case["width"] <= GROWTH_WIDTHS[1]:
                failures.append(f"lag {name}: grows by {case['growth']} cycles outside the widths of the specification")
            if case["growth"] > GROWTH_LIMIT:
                failures.append(f"lag {name}: grows by {case['growth']} cycles, over {GROWTH_LIMIT}")
            if case["last_wait_row"] > GROWTH_ROWS:
                failures.append(f"lag {name}: still grows in the frame ending at row {case['last_wait_row']}")
    if growing:
        top = max(growing, key=lambda c: c["growth"])
        low = min(growing, key=lambda c: c["growth"])
        late = max(growing, key=lambda c: c["last_wait_row"])
        print(f"FIGURE lag_growth widths {min(c['width'] for c in growing)} to {max(c['width'] for c in growing)}, "
              f"{low['growth']} to {top['growth']} cycles (largest at {top['width']} x {top['height']}, "
              f"{top['first']} to {top['settled']}), last growth in the frame ending at row "
              f"{late['last_wait_row']} ({late['width']} x {late['height']})")
    print(f"FIGURE lag_cases {len(cases)} geometries, {len(growing)} with growth over one cycle")
    for case in cases:
        if case.get("height") == 32 and "error" not in case:
            print(f"lag {case['width']} x 32: first {case['first']}, settled {case['settled']}, "
                  f"growth {case['growth']}, last frame with a wait ends at row {case['last_wait_row']}")
    return cases


# Holds after a width fall

def stream_case(item):
    kind, frames = item
    result = simulate(frames)
    if not result["complete"]:
        return dict(kind=kind, frames=frames, error="did not complete")
    late = []
    for f in result["frames"]:
        if f["late"]:
            i = f["index"]
            late.append(dict(index=i, width=f["width"], previous=frames[i - 1][0], late=f["late"],
                             held=f["held"], last=f["late_last"], luma=f["luma"], chroma=f["chroma"],
                             table=f["table"], waiting=f["waiting"], first_after_fall=frames[i][0] < frames[i - 1][0]))
    tail = result["frames"][-1]
    return dict(kind=kind, frames=frames, late=late, tail_held=tail["held"], tail_gaps=tail["gaps"])


def one_fall_streams():
    pairs = [(w1, w2) for w1 in WIDTHS for w2 in WIDTHS if w2 < w1]
    streams = []
    for h1, h2 in [(32, 32), (32, 128), (32, 512), (128, 128), (512, 40), (64, 256)]:
        streams += [[(w1, h1, 0), (w2, h2, 0), (w2, h2, 0)] for w1, w2 in pairs]
    streams += [[(w1, 32, 0)] * 30 + [(w2, 128, 0)] * 2 for w1, w2 in pairs]
    return streams


def several_fall_streams(count):
    pairs = [(w1, w2) for w1 in WIDTHS for w2 in WIDTHS if w2 < w1 < 512]
    streams = [[(512, 32, 0)] * 2 + [(w1, 128, 0)] * 2 + [(w2, 128, 0)] * 4 for w1, w2 in pairs]
    for seed in range(count):
        rng = random.Random(seed)
        sizes = sorted(rng.sample(WIDTHS, 3), reverse=True)
        frames = []
        for width in sizes:
            height = rng.choice([32, 64, 128, 256])
            frames += [(width, height, 0)] * rng.choice([1, 2, 3])
        frames += [frames[-1]] * max(1, 1024 // frames[-1][1])
        streams.append(frames)
    return streams


def random_streams(count):
    streams = []
    for seed in range(count):
        rng = random.Random(seed)
        frames = []
        for i in range(16):
            width = rng.choice(WIDTHS)
            height = rng.choice([32, 40, 48, 64, 96, 128, 200, 256])
            gap = rng.randrange(1, 20000) if i and rng.random() < 0.1 else 0
            frames.append((width, height, gap))
            if rng.random() < 0.4:
                frames.append((width, height, 0))
        streams.append(frames)
    return streams


def describe(frames, count):
    return ", ".join(f"{w} x {h}" + (f" after {g} idle cycles" if g else "") for w, h, g in frames[:count])


def fall_sweep(pool, failures, random_count):
    items = ([("one fall", frames) for frames in one_fall_streams()]
             + [("several falls", frames) for frames in several_fall_streams(random_count)]
             + [("random", frames) for frames in random_streams(random_count)])
    cases = pool.map(stream_case, items, chunksize=1)
    worst = None
    later = []
    held_streams = 0
    causes = {"luma": 0, "chroma": 0, "table": 0, "waiting": 0}
    for case in cases:
        if "error" in case:
            failures.append(f"fall {describe(case['frames'], 3)}: {case['error']}")
            continue
        held_streams += bool(case["late"])
        for late in case["late"]:
            for cause in causes:
                causes[cause] += late[cause] > 0
            where = f"frame {late['index']} ({late['previous']} to {late['width']}) of {describe(case['frames'], late['index'] + 1)}"
            if late["late"] > LATE_HOLD_LIMIT:
                failures.append(f"fall: held {late['late']} cycles after the earlier frames left, over {LATE_HOLD_LIMIT}, in {where}")
            if late["first_after_fall"]:
                if worst is None or late["late"] > worst[0]["late"]:
                    worst = (late, case["frames"])
            else:
                failures.append(f"fall: held {late['late']} cycles after the earlier frames left in {where}, "
                                f"not the first frame after the fall")
                later.append((late, case))
    print(f"FIGURE fall_cases {len(cases)} streams, {held_streams} held later than 8 cycles after the earlier frames left")
    if worst:
        late, frames = worst
        print(f"FIGURE fall_late_holds at most {late['late']} cycles in the first frame after a fall, the last "
              f"{late['last']} cycles after the wider frame left (frame {late['index']} of {describe(frames, late['index'] + 1)})")
    print(f"FIGURE fall_later_frames {len(later)} later frames held after the earlier frames left")
    for late, case in later:
        still = f", last frame held {case['tail_held']} cycles with {case['tail_gaps']} output waits" if case["tail_held"] else ""
        print(f"fall: frame {late['index']} held {late['late']} cycles after the earlier frames left "
              f"({late['held']} in all){still}, in {describe(case['frames'], len(case['frames']))}")
    print("FIGURE fall_causes frames held late with each hold flag raised after the earlier frames left: "
          + ", ".join(f"{cause} {count}" for cause, count in causes.items()))
    return cases


# Drain of a frame after an idle gap

def drain_beats(width, height, gap):
    result = simulate([(width, height, 0), (width, height, gap)], pause_beat=width * height, pause_cycles=30000)
    pause = result["pause"]
    if not result["complete"] or pause is None:
        return None
    return width * height if pause["frame"] == 1 else pause["beats"]


def drain_grid_case(key):
    width, height, step = key
    return (width, height, step, drain_beats(width, height, step * width // 2))


def drain_edge_case(key):
    width, height, low, high, target = key
    while high - low > 1:
        middle = (low + high) // 2
        beats = drain_beats(width, height, middle)
        if beats is None:
            return (width, height, target, None)
        if beats >= target:
            high = middle
        else:
            low = middle
    return (width, height, target, high)


def drain_sweep(pool, failures):
    heights = [32, 64, 128]
    grid = pool.map(drain_grid_case, [(w, h, s) for h in heights for w in WIDTHS for s in range(45)], chunksize=1)
    points = {}
    for width, height, step, beats in grid:
        if beats is None:
            failures.append(f"drain {width} x {height}: gap of {step} half rows did not complete")
            continue
        points.setdefault((width, height), []).append((step, beats))
    edges = []
    for (width, height), series in sorted(points.items()):
        series.sort()
        values = [beats for _, beats in series]
        if values != sorted(values):
            failures.append(f"drain {width} x {height}: output at the pause end does not rise with the gap ({values})")
        if values[-1] != width * height:
            failures.append(f"drain {width} x {height}: not drained after a gap of 22 rows")
        for target in sorted(set(values)):
            first = next(step for step, beats in series if beats >= target)
            if first > 0:
                edges.append((width, height, (first - 1) * width // 2, first * width // 2, target))
    found = pool.map(drain_edge_case, edges, chunksize=1)
    whole = []
    for width, height, target, gap in found:
        if gap is None:
            failures.append(f"drain {width} x {height}: a bisection run did not complete")
            continue
        rows = gap / width
        if target == width * height:
            whole.append((rows, width, height, gap))
            if not DRAIN_ROWS[0] <= rows <= DRAIN_ROWS[1]:
                failures.append(f"drain {width} x {height}: drains after {gap} idle cycles ({rows:.2f} rows), "
                                f"outside {DRAIN_ROWS[0]} to {DRAIN_ROWS[1]} rows")
        if (width, height) in [(512, 32), (512, 64), (64, 32), (64, 64)]:
            print(f"drain {width} x {height}: {target} of {width * height} beats out by the pause end "
                  f"from {gap} idle cycles ({rows:.2f} rows)")
    if whole:
        low, high = min(whole), max(whole)
        print(f"FIGURE drain_rows {low[0]:.2f} ({low[1]} x {low[2]}, {low[3]} cycles) to {high[0]:.2f} "
              f"({high[1]} x {high[2]}, {high[3]} cycles) after the last beat")
    return dict(grid=grid, edges=found)


def main():
    global BENCH, SCRATCH, LATE_HOLD_LIMIT
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/stream_sweeps")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--only", default="lag,fall,drain")
    parser.add_argument("--random-streams", type=int, default=400)
    parser.add_argument("--late-hold-limit", type=int, default=LATE_HOLD_LIMIT)
    parser.add_argument("--widths", help="comma-separated widths instead of all 57")
    args = parser.parse_args()

    LATE_HOLD_LIMIT = args.late_hold_limit
    if args.widths:
        WIDTHS[:] = sorted(int(width) for width in args.widths.split(","))
    os.makedirs(args.build, exist_ok=True)
    SCRATCH = os.path.join(args.build, "frames")
    os.makedirs(SCRATCH, exist_ok=True)
    BENCH = os.path.join(args.build, "bench", "stream_tb")

    files = json.load(open("design.json"))["files"]
    build = subprocess.run(["verilator", "--binary", "--timing", "-O3", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "--top-module", "stream_tb", "-Irtl", "--Mdir", os.path.join(args.build, "bench"),
                            "-o", "stream_tb", "tests/unit/pipeline_kit_models.sv", *files, "tests/unit/stream_tb.sv"],
                           capture_output=True, text=True)
    if build.returncode != 0 or not os.path.exists(BENCH):
        print(build.stdout[-2000:] + build.stderr[-2000:])
        print("STREAM SWEEPS FAIL: the bench did not build")
        return 1

    failures = []
    results = {}
    with Pool(args.jobs) as pool:
        for sweep in args.only.split(","):
            if sweep == "lag":
                results["lag"] = lag_sweep(pool, failures)
            elif sweep == "fall":
                results["fall"] = fall_sweep(pool, failures, args.random_streams)
            elif sweep == "drain":
                results["drain"] = drain_sweep(pool, failures)
            else:
                failures.append(f"unknown sweep {sweep}")
    json.dump(results, open(os.path.join(args.build, "results.json"), "w"))

    for failure in failures[:50]:
        print("FAIL " + failure)
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more")
    print(f"STREAM SWEEPS {'FAIL' if failures else 'PASS'}: {args.only}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
