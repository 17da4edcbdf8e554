#!/usr/bin/env python3
"""Reference model of the level filter and the upsampler, writing unit bench vectors."""

import argparse
import math
import os
import random
import sys

TAPS = 25
CENTRE_TAP = 12
RESET_EXP = [int(math.floor(255 * 2 ** (-i / 8) + 0.5)) for i in range(64)]
RESET_SPATIAL = [255, 204, 164, 105, 84, 43]


def reset_tables():
    return {
        "exp_weight": list(RESET_EXP),
        "noise_scale": [[64] * 16 for _ in range(3)],
        "spatial_weight": list(RESET_SPATIAL),
        "up_scale": [64, 64],
        "blend_beta": [128, 128],
        "width_div8": 64,
        "height_div8": 4,
    }


def pack_tables(tables):
    """Bits of cnr_tables_t, exp_weight[0] in the least significant byte."""
    value = 0
    offset = 0

    def put(field, width):
        nonlocal value, offset
        assert 0 <= field < (1 << width)
        value |= field << offset
        offset += width

    for entry in tables["exp_weight"]:
        put(entry, 8)
    for level in range(3):
        for bin_index in range(16):
            put(tables["noise_scale"][level][bin_index], 8)
    for entry in tables["spatial_weight"]:
        put(entry, 8)
    for entry in tables["up_scale"]:
        put(entry, 8)
    for entry in tables["blend_beta"]:
        put(entry, 9)
    put(tables["width_div8"], 7)
    put(tables["height_div8"], 10)
    assert offset == 995
    return value


# Specification arithmetic

def spatial_class(tap):
    dy = abs(tap // 5 - 2)
    dx = abs(tap % 5 - 2)
    near, far = min(dy, dx), max(dy, dx)
    return {(0, 0): 0, (0, 1): 1, (1, 1): 2, (0, 2): 3, (1, 2): 4, (2, 2): 5}[(near, far)]


def filter_sample(tables, level, window):
    """F_L(U) and F_L(V) of a 5x5 window of (Y, U, V) taps, and the weight sum."""
    yc, uc, vc = window[CENTRE_TAP]
    scale = tables["noise_scale"][level][yc >> 6]
    wsum = usum = vsum = 0
    for tap, (yt, ut, vt) in enumerate(window):
        distance = abs(yt - yc) + abs(ut - uc) + abs(vt - vc)
        index = min(63, (distance * scale) >> 6)
        weight = tables["spatial_weight"][spatial_class(tap)] * tables["exp_weight"][index]
        wsum += weight
        usum += weight * ut
        vsum += weight * vt
    assert wsum < (1 << 21) and usum < (1 << 31) and vsum < (1 << 31)
    if wsum == 0:
        return uc, vc, wsum
    u = min(1023, (2 * usum + wsum) // (2 * wsum))
    v = min(1023, (2 * vsum + wsum) // (2 * wsum))
    return u, v, wsum


def upsample_sample(tables, level, row_odd, col_odd, fine_luma, fine_u, fine_v,
                    support_luma, support_u, support_v):
    """R_L(U) and R_L(V) of one fine sample, and the weight sum."""
    row_weights = [0, 4] if row_odd else [1, 3]
    column_weights = [3, 1] if col_odd else [1, 3]
    spatial = [row_weights[i // 2] * column_weights[i % 2] for i in range(4)]
    wsum = usum = vsum = 0
    for i in range(4):
        index = min(63, (abs(fine_luma - support_luma[i]) * tables["up_scale"][level]) >> 6)
        weight = spatial[i] * tables["exp_weight"][index]
        wsum += weight
        usum += weight * support_u[i]
        vsum += weight * support_v[i]
    assert wsum < (1 << 12) and usum < (1 << 22) and vsum < (1 << 22)
    results = []
    beta = tables["blend_beta"][level]
    for fine, total in ((fine_u, usum), (fine_v, vsum)):
        upsampled = fine if wsum == 0 else (2 * total + wsum) // (2 * wsum)
        difference = upsampled - fine
        blended = fine + ((difference * beta + 128) >> 8)
        assert min(fine, upsampled) <= blended <= max(fine, upsampled)
        results.append(blended)
    return results[0], results[1], wsum


# Random tables and jobs

def random_tables(rng, kind):
    tables = reset_tables()
    if kind == "reset":
        return tables
    if kind == "random":
        start = rng.randint(1, 255)
        decay = rng.uniform(0.85, 1.0)
        tables["exp_weight"] = [int(start * decay ** i) for i in range(64)]
        tables["noise_scale"] = [[rng.randint(0, 255) for _ in range(16)] for _ in range(3)]
        tables["spatial_weight"] = [rng.randint(0, 255) for _ in range(6)]
        tables["up_scale"] = [rng.randint(0, 255) for _ in range(2)]
        tables["blend_beta"] = [rng.randint(0, 256) for _ in range(2)]
    elif kind == "cutoff":
        # Short exp table so that distant taps and supports weigh nothing
        cutoff = rng.randint(0, 12)
        tables["exp_weight"] = [rng.randint(1, 255) if i < cutoff else 0 for i in range(64)]
        tables["noise_scale"] = [[rng.choice([64, 128, 255]) for _ in range(16)] for _ in range(3)]
        tables["spatial_weight"] = [rng.choice([0, rng.randint(1, 255)]) for _ in range(6)]
        tables["up_scale"] = [rng.choice([8, 64, 255]) for _ in range(2)]
        tables["blend_beta"] = [rng.choice([0, 128, 256]) for _ in range(2)]
    elif kind == "tie":
        # Every tap and support at index 0 and no centre weight, so that
        # mirrored pairs of chroma can put the mean exactly halfway
        tables["exp_weight"] = [rng.randint(1, 255) for _ in range(64)]
        tables["noise_scale"] = [[0] * 16 for _ in range(3)]
        tables["spatial_weight"] = [0] + [rng.randint(1, 255) for _ in range(5)]
        tables["up_scale"] = [0, 0]
        tables["blend_beta"] = [rng.randint(0, 256) for _ in range(2)]
    elif kind == "extreme":
        tables["exp_weight"] = [255] * 64
        tables["noise_scale"] = [[rng.choice([0, 255]) for _ in range(16)] for _ in range(3)]
        tables["spatial_weight"] = [255] * 6
        tables["up_scale"] = [rng.choice([0, 255]) for _ in range(2)]
        tables["blend_beta"] = [rng.choice([0, 256]) for _ in range(2)]
    else:
        raise ValueError(kind)
    tables["width_div8"] = rng.randint(8, 64)
    tables["height_div8"] = rng.randint(4, 512)
    return tables


def random_pixel(rng, kind, base):
    if kind == "uniform":
        return rng.randint(0, 1023)
    if kind == "extreme":
        return rng.choice([0, 1023])
    if kind == "equal":
        return base
    if kind == "smooth":
        return max(0, min(1023, base + rng.randint(-12, 12)))
    raise ValueError(kind)


WINDOW_KINDS = ["uniform", "extreme", "equal", "smooth", "edge"]


def random_window(rng):
    kind = rng.choice(WINDOW_KINDS)
    bases = [rng.choice([0, 1023, rng.randint(0, 1023)]) for _ in range(3)]
    window = []
    if kind == "edge":
        other = [rng.randint(0, 1023) for _ in range(3)]
        vertical = rng.random() < 0.5
        for tap in range(TAPS):
            side = (tap % 5 if vertical else tap // 5) >= rng.randint(1, 4)
            values = other if side else bases
            window.append(tuple(random_pixel(rng, "smooth", value) for value in values))
        return window
    for _ in range(TAPS):
        window.append(tuple(random_pixel(rng, kind, base) for base in bases))
    return window


def tie_window(rng):
    """Window whose mirrored taps sum to the same odd U and V totals."""
    totals = [rng.randint(1, 2045) | 1 for _ in range(2)]
    window = [None] * TAPS
    for tap in range(TAPS // 2 + 1):
        mirror = TAPS - 1 - tap
        y = rng.randint(0, 1023)
        first = [rng.randint(max(0, total - 1023), min(1023, total)) for total in totals]
        window[tap] = (y, first[0], first[1])
        if mirror != tap:
            window[mirror] = (y, totals[0] - first[0], totals[1] - first[1])
    return window


def tie_support(rng, row_odd, col_odd):
    """Support chroma whose spatially weighted mean lies exactly halfway."""
    row_weights = [0, 4] if row_odd else [1, 3]
    column_weights = [3, 1] if col_odd else [1, 3]
    spatial = [row_weights[i // 2] * column_weights[i % 2] for i in range(4)]
    while True:
        values = [rng.randint(0, 1023) for _ in range(4)]
        if sum(w * value for w, value in zip(spatial, values)) % 16 == 8:
            return values


TABLE_KINDS = ["reset", "random", "cutoff", "extreme", "tie", "random", "cutoff", "tie"]


def is_tie(window, tables, level, wsum):
    """The U mean lies exactly halfway between two integers."""
    if wsum == 0:
        return False
    yc, uc, vc = window[CENTRE_TAP]
    scale = tables["noise_scale"][level][yc >> 6]
    usum = 0
    for tap, (yt, ut, vt) in enumerate(window):
        index = min(63, ((abs(yt - yc) + abs(ut - uc) + abs(vt - vc)) * scale) >> 6)
        usum += tables["spatial_weight"][spatial_class(tap)] * tables["exp_weight"][index] * ut
    return (2 * usum) % (2 * wsum) == wsum


def write_filter(rng, out, blocks, jobs_per_block):
    counts = {"zero_sum": 0, "clipped_index": 0, "tie": 0, "jobs": 0}
    levels_seen = set()
    with open(os.path.join(out, "filter_tables.hex"), "w") as tables_file, \
         open(os.path.join(out, "filter_jobs.hex"), "w") as jobs_file:
        tables_file.write("// Generated by tests/unit/gen_datapath_vectors.py\n")
        jobs_file.write("// Generated by tests/unit/gen_datapath_vectors.py\n")
        for block in range(blocks):
            kind = TABLE_KINDS[block % len(TABLE_KINDS)]
            pair = [random_tables(rng, kind), random_tables(rng, rng.choice(TABLE_KINDS))]
            for tables in pair:
                tables_file.write(f"{pack_tables(tables):0249x}\n")
            for _ in range(jobs_per_block):
                level = rng.randint(0, 2)
                parity = rng.randint(0, 1)
                if kind == "tie" and parity == 0:
                    window = tie_window(rng)
                else:
                    window = random_window(rng)
                u, v, wsum = filter_sample(pair[parity], level, window)
                counts["zero_sum"] += wsum == 0
                counts["tie"] += is_tie(window, pair[parity], level, wsum)
                yc = window[CENTRE_TAP][0]
                scale = pair[parity]["noise_scale"][level][yc >> 6]
                counts["clipped_index"] += any(
                    (abs(t[0] - yc) + abs(t[1] - window[CENTRE_TAP][1]) + abs(t[2] - window[CENTRE_TAP][2])) * scale >> 6 > 63
                    for t in window)
                levels_seen.add((level, parity))
                packed_window = 0
                for tap, (y, cu, cv) in enumerate(window):
                    packed_window |= (y | cu << 10 | cv << 20) << (30 * tap)
                line = 1
                line = line << 8 | block
                line = line << 2 | level
                line = line << 1 | parity
                line = line << 750 | packed_window
                line = line << 10 | u
                line = line << 10 | v
                jobs_file.write(f"{line:0196x}\n")
                counts["jobs"] += 1
    assert len(levels_seen) == 6
    return counts


def write_upsampler(rng, out, blocks, jobs_per_block):
    counts = {"zero_sum": 0, "tie": 0, "jobs": 0}
    with open(os.path.join(out, "upsampler_tables.hex"), "w") as tables_file, \
         open(os.path.join(out, "upsampler_jobs.hex"), "w") as jobs_file:
        tables_file.write("// Generated by tests/unit/gen_datapath_vectors.py\n")
        jobs_file.write("// Generated by tests/unit/gen_datapath_vectors.py\n")
        for block in range(blocks):
            kind = TABLE_KINDS[block % len(TABLE_KINDS)]
            pair = [random_tables(rng, kind), random_tables(rng, rng.choice(TABLE_KINDS))]
            for tables in pair:
                tables_file.write(f"{pack_tables(tables):0249x}\n")
            for _ in range(jobs_per_block):
                level = rng.randint(0, 1)
                parity = rng.randint(0, 1)
                row_odd = rng.randint(0, 1)
                col_odd = rng.randint(0, 1)
                kind = rng.choice(["uniform", "extreme", "equal", "smooth"])
                fine = [random_pixel(rng, kind, rng.randint(0, 1023)) for _ in range(3)]
                bases = [rng.randint(0, 1023) for _ in range(3)]
                if rng.random() < 0.5:
                    bases[0] = max(0, min(1023, fine[0] + rng.randint(-8, 8)))
                support = [[random_pixel(rng, kind, base) for _ in range(4)] for base in bases]
                tie = TABLE_KINDS[block % len(TABLE_KINDS)] == "tie" and parity == 0
                if tie:
                    support[1] = tie_support(rng, row_odd, col_odd)
                    support[2] = tie_support(rng, row_odd, col_odd)
                u, v, wsum = upsample_sample(pair[parity], level, row_odd, col_odd, fine[0], fine[1],
                                             fine[2], support[0], support[1], support[2])
                counts["zero_sum"] += wsum == 0
                counts["tie"] += tie and wsum != 0
                line = 1
                line = line << 8 | block
                line = line << 1 | level
                line = line << 1 | parity
                line = line << 1 | row_odd
                line = line << 1 | col_odd
                for value in fine:
                    line = line << 10 | value
                for values in support:
                    for i in reversed(range(4)):
                        line = line << 10 | values[i]
                line = line << 10 | u
                line = line << 10 | v
                jobs_file.write(f"{line:046x}\n")
                counts["jobs"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/datapath")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=400, help="jobs per block")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    filter_counts = write_filter(rng, args.out, args.blocks, args.jobs)
    upsampler_counts = write_upsampler(rng, args.out, args.blocks, args.jobs)
    print(f"filter {filter_counts}")
    print(f"upsampler {upsampler_counts}")
    for name, counts in (("filter", filter_counts), ("upsampler", upsampler_counts)):
        if counts["zero_sum"] == 0 or counts["tie"] == 0:
            print(f"{name}: no zero weight sum or no rounding tie among the jobs", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
