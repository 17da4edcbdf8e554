"""Generates every test case in tests/cases/ from the reference model.

The .hex files there are written by this script alone, so they carry no header
line. Regenerate them from the repository root with python3 model/gen_cases.py.
Names on the command line write those cases alone (see NAMED_CASES), and
--out DIR writes into another folder.
"""

import argparse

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

def full_writes(tables):
    """Ring writes of every table entry, in address order."""
    return sorted(model.table_registers(tables).items())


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


def build_case(name, frames, writes_by_frame, corrupt=None, statistics_frames=(), events=()):
    """Writes one case from the source's frames, a list of (y, u, v).

    writes_by_frame maps a frame that the block starts to the ring writes
    committed for it. corrupt changes the beat stream and returns it with the
    mismatch count it plans. events are (kind, phase, beat, planned count) for
    the bench: 1 reads the mismatch count, 2 is a pixel reset, 3 turns the
    full-rate check on (phase 1) or off (phase 0), and 4 is a ring reset that
    clears the commit of the frame starting at the beat, whose first beat moves
    phase - 8 clk edges after the ring_clk edge at which the node takes the
    reset. output_kept.hex then gives the output with
    each such frame on the set of the frame before. 5 is a pixel reset pulse
    across a single clk edge, with the source stopped before the beat and
    the pulse 100 * phase + 10 cycles after the last beat moved.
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
    resets = [beat for kind, _, beat, _ in events if kind in (2, 5)]
    block_frames, mismatches = model.frame_stream(beats, commits, resets)
    if mismatches != planned_mismatches:
        raise ValueError(f"{name}: {mismatches} framing mismatches, {planned_mismatches} planned")
    if corrupt is None and not resets:
        for frame, (y, _, _) in enumerate(frames):
            tables = block_frames[frame][2]
            if y.shape != (tables["height"], tables["width"]):
                raise ValueError(f"{name}: frame {frame} does not match its geometry")

    # A reset must cut a frame with the three beats that still move after it falls
    for reset in (beat for kind, _, beat, _ in events if kind == 2):
        inside = [first < reset and reset + 3 < end for first, end, _, _ in block_frames]
        if not any(inside):
            raise ValueError(f"{name}: the pixel reset at beat {reset} does not fall inside a frame")

    event_lines = []
    for kind, phase, beat, planned in events:
        count = 0
        if kind == 1:
            _, count = model.frame_stream(beats[:beat], commits, [r for r in resets if r < beat], whole=False)
            if count != planned:
                raise ValueError(f"{name}: {count} mismatches at beat {beat}, {planned} planned")
        event_lines.append(f"{kind:02x}{phase:02x}{count % 256:02x}{beat:08x}")

    output, _ = model.process_stream(beats, commits, resets)
    starts = [first for first, _, _, _ in block_frames]

    directory = os.path.join(CASES_DIRECTORY, name)
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "input.hex"), (f"{beat:09x}" for beat in beats))
    write_lines(os.path.join(directory, "output.hex"), (f"{beat:09x}" for beat in output))
    # an empty file upsets $readmemh, so a case without writes gets one unused zero line
    write_lines(os.path.join(directory, "ring.hex"), (f"{beat:010x}" for beat in (ring or [0])))
    counts = [len(beats), len(output), len(ring), len(block_frames), mismatches % 256] + starts
    write_lines(os.path.join(directory, "count.hex"), (f"{count:08x}" for count in counts))
    if event_lines:
        write_lines(os.path.join(directory, "events.hex"), event_lines)
    ring_resets = [beat for kind, _, beat, _ in events if kind == 4]
    kept_frames = [frame for frame, (first, _, _, _) in enumerate(block_frames) if first in ring_resets]
    if len(kept_frames) != len(ring_resets):
        raise ValueError(f"{name}: a ring reset event is not at a frame start")
    if kept_frames:
        kept = {frame: tables for frame, tables in commits.items() if frame not in kept_frames}
        output_kept, _ = model.process_stream(beats, kept, resets)
        write_lines(os.path.join(directory, "output_kept.hex"), (f"{beat:09x}" for beat in output_kept))

    geometry = " ".join(f"{tables['width']}x{tables['height']}" for _, _, tables, _ in block_frames)
    writes = " ".join(f"f{frame}:{len(writes_by_frame[frame])}" for frame in sorted(writes_by_frame))
    extra = ""
    for frame in statistics_frames:
        statistics = {}
        model.process_frame(*frames[frame], block_frames[frame][2], statistics)
        extra += f" zero sums f{frame}: " + " ".join(
            f"{key.replace('_zero_sums_', ' L')}={value}" for key, value in sorted(statistics.items()))
    if event_lines:
        extra += " events " + " ".join(f"{kind}@{beat}" for kind, _, beat, _ in events)
    print(f"{name}: {len(frames)} source frames, {len(block_frames)} frames {geometry}, {len(beats)} beats, "
          f"ring writes {writes or 'none'}, mismatches {mismatches}{extra}")
    return block_frames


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

    # A wide frame, then narrow frames on other tables, of which the third
    # parity-mate of the wide frame loads its copy while that one drains
    rng = np.random.default_rng(20240109)
    wide = random_tables(512, 32, rng)
    narrow = [smooth_tables(64, 32)] + [random_tables(64, 32, rng) for _ in range(5)]
    writes = {0: changed_writes(model.default_tables(), wide), 1: changed_writes(wide, narrow[0])}
    for frame in range(3, 8):
        writes[frame] = changed_writes(narrow[frame - 3], narrow[frame - 2])
    build_case("table_copies", [synthetic_frame(512, 32, rng)] + [synthetic_frame(64, 32, rng) for _ in range(7)],
               writes)

    build_resync_case()

    # Frame 0 and each even frame after it have a commit that a ring reset
    # clears, so they run on either their own set or the set of the frame
    # before, the reset values for frame 0. Full sets are written because the
    # ring reset returns the shadow to reset values.
    rng = np.random.default_rng(20240111)
    offsets = [0, -3, -1, 0, 1, 2, 3, 4]
    sets = [random_tables(512, 32, rng)] + [random_tables(64, 32, rng) for _ in range(14)]
    frames = [synthetic_frame(512, 32, rng)] + [synthetic_frame(64, 32, rng) for _ in range(14)]
    starts = [0] + [16384 + 2048 * frame for frame in range(14)]
    events = [(4, offset + 8, starts[2 * trial], None) for trial, offset in enumerate(offsets)]
    build_case("ring_commit", frames, {frame: full_writes(tables) for frame, tables in enumerate(sets)},
               events=events)


def build_resync_case():
    """Lost beats, then pixel resets in the middle of frames while the source streams on.

    Frame 1 loses its last beat and frame 4 a beat in row 10, so each ends on
    the first beat of the next frame, which the block then skips. Frames 7 on
    are 512 x 32, the reset geometry, and three pixel resets cut frames 8, 10
    and 12 at 5%, 50% and 95% of the clk period after an edge.
    """
    rng = np.random.default_rng(20240110)
    narrow = random_tables(64, 32, rng)
    wide = [random_tables(512, 32, rng) for _ in range(2)]
    frames = [synthetic_frame(64, 32, rng) for _ in range(7)] + [synthetic_frame(512, 32, rng) for _ in range(7)]
    lost = [2 * 2048 - 1, 4 * 2048 + 10 * 64 + 20]

    def lose_beats(beats):
        # the count shifts by one in rows 10 to 31 of frame 4, two mismatches a row
        return np.delete(beats, lost), 0

    sizes = [2048] * 7 + [16384] * 7
    original = np.concatenate([[0], np.cumsum(sizes)])
    source = [int(start) - sum(1 for beat in lost if beat < start) for start in original]
    events = [(3, 1, 0, None),
              (1, 0, source[3] + 200, 1),
              (3, 0, source[7], None),
              (3, 1, source[8], None),
              (1, 0, source[8] + 6000, 1 + 2 * 21 + 2),
              (2, 5, source[8] + 13000, None),
              (1, 0, source[9] + 6000, 0),
              (2, 50, source[10] + 13000, None),
              (2, 95, source[12] + 13000, None)]
    # frames 2 and 5 are skipped, so the block's frames 5 and 8 are frames 7 and 10
    writes = {0: changed_writes(model.default_tables(), narrow),
              5: changed_writes(narrow, wide[0]),
              8: changed_writes(wide[0], wide[1])}
    block_frames = build_case("resync", frames, writes, corrupt=lose_beats, events=events)
    firsts = [first for first, _, _, _ in block_frames]
    expected = [source[frame] for frame in (0, 1, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13)]
    if firsts != expected:
        raise ValueError(f"resync: frames start at {firsts}, planned {expected}")


# Port fault cases. The width sweep of the output rate run is 21 MB of hex,
# and the falls of the width 7 MB, so they are written into a build folder
# when a run needs them, not kept.

def build_rate_64():
    """Twenty frames of 64 x 32 back to back on a committed geometry."""
    rng = np.random.default_rng(20240113)
    build_case("rate_64", [synthetic_frame(64, 32, rng) for _ in range(20)],
               {0: changed_writes(model.default_tables(), geometry_tables(64, 32))})


def build_rate_widths():
    """Two frames of W x 32 for every width from 64 to 512, each width committed."""
    rng = np.random.default_rng(20240114)
    frames = []
    writes = {}
    shadow = model.default_tables()
    for width in range(64, 513, 8):
        tables = geometry_tables(width, 32)
        writes[len(frames)] = changed_writes(shadow, tables)
        shadow = tables
        frames += [synthetic_frame(width, 32, rng) for _ in range(2)]
    build_case("rate_widths", frames, writes)


def build_falls():
    """Falls of the width back to back: 512 x 32 on the reset tables,
    504 x 128 and four frames of 488 x 128, then 512 x 32 and two frames of
    88 x 128. The 88-wide frames start with the lag of the 512-wide one,
    more than the chroma buffer holds in their rows."""
    rng = np.random.default_rng(20240117)
    middle = geometry_tables(504, 128)
    narrow = geometry_tables(488, 128)
    wide = geometry_tables(512, 32)
    narrowest = geometry_tables(88, 128)
    frames = [synthetic_frame(512, 32, rng), synthetic_frame(504, 128, rng)]
    frames += [synthetic_frame(488, 128, rng) for _ in range(4)]
    frames += [synthetic_frame(512, 32, rng)] + [synthetic_frame(88, 128, rng) for _ in range(2)]
    build_case("falls", frames,
               {1: changed_writes(model.default_tables(), middle), 2: changed_writes(middle, narrow),
                6: changed_writes(narrow, wide), 7: changed_writes(wide, narrowest)})


def build_idle_flush_cases():
    """Pairs of frames of one geometry, which the bench chains with idle gaps.

    idle_64_discard has 1,216 beats without TUSER between its frames, and in
    idle_136 the second frame brings a new set.
    """
    rng = np.random.default_rng(20240115)
    build_case("idle_512", [synthetic_frame(512, 32, rng) for _ in range(2)], {})
    build_case("idle_280", [synthetic_frame(280, 32, rng) for _ in range(2)],
               {0: changed_writes(model.default_tables(), geometry_tables(280, 32))})
    writes = {0: changed_writes(model.default_tables(), geometry_tables(64, 32))}
    build_case("idle_64", [synthetic_frame(64, 32, rng) for _ in range(2)], writes)

    discarded = rng.integers(0, 1 << 30, 1216) | (rng.integers(0, 2, 1216) << 32)

    def discard_between(beats):
        return np.concatenate([beats[:2048], discarded, beats[2048:]]), 0

    build_case("idle_64_discard", [synthetic_frame(64, 32, rng) for _ in range(2)], writes,
               corrupt=discard_between)

    first = random_tables(136, 32, rng)
    second = random_tables(136, 32, rng)
    build_case("idle_136", [synthetic_frame(136, 32, rng) for _ in range(2)],
               {0: changed_writes(model.default_tables(), first), 1: changed_writes(first, second)})


def build_short_reset():
    """Frame 0 stops after 1,000 beats for a pixel reset of one clk edge, and
    a second such reset falls after frame 1, while its output is still leaving."""
    rng = np.random.default_rng(20240116)

    def cut_frame(beats):
        return np.delete(beats, np.arange(1000, 16384)), 0

    build_case("short_reset", [synthetic_frame(512, 32, rng) for _ in range(3)], {}, corrupt=cut_frame,
               events=[(5, 0, 1000, None), (5, 30, 1000 + 16384, None)])


NAMED_CASES = {
    "rate_64": build_rate_64,
    "rate_widths": build_rate_widths,
    "falls": build_falls,
    "idle_flush": build_idle_flush_cases,
    "short_reset": build_short_reset,
}

# Named cases that the default run leaves out
ON_REQUEST = ("rate_64", "rate_widths", "falls")


def run(arguments):
    global CASES_DIRECTORY
    parser = argparse.ArgumentParser(description="Writes the testbench cases from the reference model.")
    parser.add_argument("--out", help="folder to write into in place of tests/cases")
    parser.add_argument("names", nargs="*", metavar="name",
                        help="cases to write alone: " + ", ".join(sorted(NAMED_CASES)))
    options = parser.parse_args(arguments)
    unknown = [name for name in options.names if name not in NAMED_CASES]
    if unknown:
        parser.error("no such case: " + ", ".join(unknown))
    if options.out:
        CASES_DIRECTORY = options.out
    if options.names:
        for name in options.names:
            NAMED_CASES[name]()
        return
    main()
    for name, builder in NAMED_CASES.items():
        if name not in ON_REQUEST:
            builder()


if __name__ == "__main__":
    run(sys.argv[1:])
