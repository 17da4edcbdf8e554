"""Generates every test case in tests/cases/ from the reference model.

The .hex files there are written by this script alone, so they carry no header
line. Regenerate them from the repository root with python3 model/gen_cases.py.
"""

import copy
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cnr_model as model

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
TUSER = 1 << 33
TLAST = 1 << 32


# images

def synthetic_frame(width, height, rng):
    """Smooth gradients and a few sharp-edged regions, with chroma noise."""
    rows, columns = np.mgrid[0:height, 0:width].astype(np.float64)
    phase = rng.uniform(0, 2 * np.pi, 3)
    y = 120 + 600 * columns / width + 150 * np.sin(2 * np.pi * rows / 23 + phase[0])
    u = 512 + 120 * np.sin(2 * np.pi * columns / 97 + phase[1]) + 60 * rows / height
    v = 512 + 100 * np.cos(2 * np.pi * (columns + rows) / 71 + phase[2])

    for _ in range(4 + height // 16):
        top = rng.integers(0, height - 4)
        left = rng.integers(0, width - 4)
        bottom = top + rng.integers(3, max(4, min(height - top, 40)))
        right = left + rng.integers(3, max(4, min(width - left, 160)))
        y[top:bottom, left:right] += rng.choice([-1, 1]) * rng.uniform(150, 300)
        u[top:bottom, left:right] += rng.uniform(-150, 150)
        v[top:bottom, left:right] += rng.uniform(-150, 150)

    centre_row = rng.uniform(0, height)
    centre_column = rng.uniform(0, width)
    radius = rng.uniform(6, 14)
    disk = (rows - centre_row) ** 2 + (columns - centre_column) ** 2 < radius ** 2
    y[disk] = 900
    u[disk] = 300

    y += rng.normal(0, 3, y.shape)
    u += rng.normal(0, 24, u.shape)
    v += rng.normal(0, 24, v.shape)
    return tuple(np.clip(np.rint(plane), 0, 1023).astype(np.int64) for plane in (y, u, v))


def random_frame(width, height, rng):
    return tuple(rng.integers(0, 1024, (height, width)) for _ in range(3))


def line_frame(width, height, rng):
    """Dark luma near 100 with bright one-pixel lines and strong chroma noise.

    Row 8 is a level-0 fine row whose level-1 anchors lie in rows 6 and 10,
    and row 18 is the anchor row of a level-1 fine row whose level-2 anchors
    lie in rows 14 and 22, so both upsamplers see four zero weights there.
    """
    y = 100 + rng.integers(-8, 9, (height, width))
    y[8, :] = 800
    y[18, :] = 800
    u = np.clip(512 + rng.integers(-150, 151, (height, width)), 0, 1023)
    v = np.clip(512 + rng.integers(-150, 151, (height, width)), 0, 1023)
    return y, u, v


# table sets

def changed_writes(shadow, tables, geometry=True):
    """Ring writes that turn the shadow into the given set, in address order.

    With geometry set, width and height are written even when unchanged.
    """
    old = model.table_registers(shadow)
    new = model.table_registers(tables)
    forced = (model.ADDRESS_WIDTH, model.ADDRESS_HEIGHT) if geometry else ()
    return [(address, new[address]) for address in sorted(new)
            if new[address] != old[address] or address in forced]


def geometry_tables(width, height, base=None):
    tables = model.default_tables() if base is None else copy.deepcopy(base)
    tables["width"] = width
    tables["height"] = height
    return tables


def random_tables(width, height, rng):
    tables = geometry_tables(width, height)
    tables["exp_weight"] = rng.integers(0, 256, 64).tolist()
    tables["noise_scale"] = rng.integers(0, 256, (3, 16)).tolist()
    tables["spatial_weight"] = rng.integers(0, 256, 6).tolist()
    tables["up_scale"] = rng.integers(0, 256, 2).tolist()
    tables["blend_beta"] = rng.integers(0, 257, 2).tolist()
    return tables


def smooth_tables(width, height):
    """A slower exponential, a luma-dependent noise model and the blend extremes."""
    tables = geometry_tables(width, height)
    tables["exp_weight"] = [int(np.floor(240 * 2.0 ** (-i / 12) + 0.5)) for i in range(64)]
    tables["noise_scale"] = [[24 + 8 * b for b in range(16)],
                             [48 + 4 * b for b in range(16)],
                             [200 - 6 * b for b in range(16)]]
    tables["spatial_weight"] = [255, 230, 190, 150, 110, 70]
    tables["up_scale"] = [128, 32]
    tables["blend_beta"] = [256, 0]
    return tables


# case assembly

def corrupt_framing(beats):
    """Five beats with wrong flags inside frames, and a frame without TUSER.

    Frame 3 has no TUSER, so the block discards it whole with its extra
    TLAST, which is not counted. The beat with both flags wrong counts once.
    """
    beats = beats.copy()
    beats[1000] |= TUSER                  # extra TUSER inside frame 0
    beats[2048 + 700] |= TLAST            # extra TLAST inside a row of frame 1
    beats[4096 + 5 * 64 + 63] &= ~TLAST   # frame 2, row 5 ends without TLAST
    beats[4096 + 1500] |= TUSER | TLAST   # both flags wrong, counted once
    beats[6144] &= ~TUSER                 # frame 3 starts without TUSER
    beats[6144 + 300] |= TLAST            # inside the discarded frame 3
    beats[8192 + 63] &= ~TLAST            # frame 4, row 0 ends without TLAST
    return beats, 5


def build_case(name, frames, writes_by_frame, corrupt=None, statistics_frames=()):
    """Writes one case from the source's frames, a list of (y, u, v).

    writes_by_frame maps a frame that the block starts to the ring writes
    committed for it. corrupt changes the beat stream and returns it with the
    mismatch count it plans.
    """
    shadow = model.default_tables()
    commits = {}
    ring = []
    for frame in sorted(writes_by_frame):
        for address, data in writes_by_frame[frame]:
            shadow = model.apply_write(shadow, address, data)
            ring.append((frame << 32) | model.ring_write_beat(address, data))
        commits[frame] = shadow

    beats = np.concatenate([model.pack_beats(*frame) for frame in frames])
    planned_mismatches = 0
    if corrupt is not None:
        beats, planned_mismatches = corrupt(beats)
    block_frames, mismatches = model.frame_stream(beats, commits)
    if mismatches != planned_mismatches:
        raise ValueError(f"{name}: {mismatches} framing mismatches, {planned_mismatches} planned")
    if corrupt is None:
        for frame, (y, _, _) in enumerate(frames):
            tables = block_frames[frame][2]
            if y.shape != (tables["height"], tables["width"]):
                raise ValueError(f"{name}: frame {frame} does not match its geometry")

    output, _ = model.process_stream(beats, commits)
    starts = [first for first, _, _, _ in block_frames]

    directory = os.path.join(CASES_DIRECTORY, name)
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "input.hex"), (f"{beat:09x}" for beat in beats))
    write_lines(os.path.join(directory, "output.hex"), (f"{beat:09x}" for beat in output))
    # an empty file upsets $readmemh, so a case without writes gets one unused zero line
    write_lines(os.path.join(directory, "ring.hex"), (f"{beat:010x}" for beat in (ring or [0])))
    counts = [len(beats), len(output), len(ring), len(block_frames), mismatches % 256] + starts
    write_lines(os.path.join(directory, "count.hex"), (f"{count:08x}" for count in counts))

    geometry = " ".join(f"{tables['width']}x{tables['height']}" for _, _, tables, _ in block_frames)
    writes = " ".join(f"f{frame}:{len(writes_by_frame[frame])}" for frame in sorted(writes_by_frame))
    extra = ""
    for frame in statistics_frames:
        statistics = {}
        model.process_frame(*frames[frame], block_frames[frame][2], statistics)
        extra += f" zero sums f{frame}: " + " ".join(
            f"{key.replace('_zero_sums_', ' L')}={value}" for key, value in sorted(statistics.items()))
    print(f"{name}: {len(frames)} source frames, {len(block_frames)} frames {geometry}, {len(beats)} beats, "
          f"ring writes {writes or 'none'}, mismatches {mismatches}{extra}")


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    rng = np.random.default_rng(20240101)
    build_case("workload", [synthetic_frame(512, 32, rng) for _ in range(3)], {})

    rng = np.random.default_rng(20240102)
    tables = random_tables(64, 32, rng)
    build_case("random", [random_frame(64, 32, rng) for _ in range(2)],
               {0: changed_writes(model.default_tables(), tables)})

    rng = np.random.default_rng(20240103)
    build_case("reset_pixel", [synthetic_frame(512, 32, rng) for _ in range(2)], {})

    rng = np.random.default_rng(20240104)
    frame1 = smooth_tables(64, 40)
    frame2 = geometry_tables(128, 48, frame1)
    frame2["spatial_weight"] = [255, 160, 100, 60, 30, 10]
    frame2["exp_weight"][0:8] = [255, 250, 245, 240, 235, 230, 225, 220]
    frame2["noise_scale"][0][0:4] = [160, 140, 120, 100]
    frame2["up_scale"] = [97, 45]
    frame3 = geometry_tables(128, 48, frame2)
    frame3["up_scale"] = [20, 200]
    frame3["blend_beta"] = [200, 37]
    build_case("commits",
               [synthetic_frame(512, 32, rng), synthetic_frame(64, 40, rng),
                synthetic_frame(128, 48, rng), synthetic_frame(128, 48, rng)],
               {1: changed_writes(model.default_tables(), frame1),
                2: changed_writes(frame1, frame2),
                3: changed_writes(frame2, frame3, geometry=False)})

    rng = np.random.default_rng(20240105)
    build_case("min_geometry", [synthetic_frame(64, 32, rng) for _ in range(2)],
               {0: changed_writes(model.default_tables(), smooth_tables(64, 32))})

    rng = np.random.default_rng(20240106)
    build_case("max_height", [synthetic_frame(64, 4096, rng)],
               {0: changed_writes(model.default_tables(), geometry_tables(64, 4096))})

    rng = np.random.default_rng(20240107)
    build_case("framing", [synthetic_frame(64, 32, rng) for _ in range(5)],
               {0: changed_writes(model.default_tables(), geometry_tables(64, 32))},
               corrupt=corrupt_framing)

    rng = np.random.default_rng(20240108)
    frame0 = geometry_tables(64, 32)
    frame0["spatial_weight"] = [0] * 6
    frame1 = geometry_tables(64, 32, frame0)
    frame1["spatial_weight"] = [0, 204, 164, 105, 84, 43]
    frame1["exp_weight"][36:] = [0] * 28
    build_case("zero_weight", [synthetic_frame(64, 32, rng), line_frame(64, 32, rng)],
               {0: changed_writes(model.default_tables(), frame0),
                1: changed_writes(frame0, frame1, geometry=False)},
               statistics_frames=(0, 1))


if __name__ == "__main__":
    main()
