"""Self-checks of the reference and cycle models; run as python3 model/test_model.py [model file [cycle model file]]."""

import importlib.util
import os
import sys
import traceback

import numpy as np

MODEL_PATH = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "cnr_model.py")
specification = importlib.util.spec_from_file_location("cnr_model", MODEL_PATH)
model = importlib.util.module_from_spec(specification)
specification.loader.exec_module(model)

CYCLE_MODEL_PATH = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(__file__), "cycle_model.py")
specification = importlib.util.spec_from_file_location("cycle_model", CYCLE_MODEL_PATH)
cycle_model = importlib.util.module_from_spec(specification)
specification.loader.exec_module(cycle_model)

SPECIFICATION_EXP_WEIGHT = [
    255, 234, 214, 197, 180, 165, 152, 139, 128, 117, 107, 98, 90, 83, 76, 70,
    64, 58, 54, 49, 45, 41, 38, 35, 32, 29, 27, 25, 23, 21, 19, 17,
    16, 15, 13, 12, 11, 10, 9, 9, 8, 7, 7, 6, 6, 5, 5, 4,
    4, 4, 3, 3, 3, 3, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1,
]


def flat_tables(spatial_weight):
    tables = model.default_tables()
    tables["exp_weight"] = [1] * 64
    tables["spatial_weight"] = list(spatial_weight)
    return tables


def level_planes(rows, columns, guide=100, u=512, v=512):
    return (np.full((rows, columns), guide, dtype=np.int64),
            np.full((rows, columns), u, dtype=np.int64),
            np.full((rows, columns), v, dtype=np.int64))


# reset tables

def test_reset_exp_weight():
    assert model.default_tables()["exp_weight"] == SPECIFICATION_EXP_WEIGHT


# decimation

def test_decimation_rounds_half_up():
    blocks = np.array([[0, 0, 0, 0, 0, 1, 1, 1],
                       [0, 1, 1, 1, 1, 1, 1, 2]])
    # sums 1, 2, 3, 5 give 0.25, 0.5, 0.75, 1.25
    assert model.decimate(blocks).tolist() == [[0, 1, 1, 1]]


# filter rounding

def test_filter_ties_round_up():
    # only the four (0, 1) taps count, each with weight 1, so F is their mean
    tables = flat_tables([0, 1, 0, 0, 0, 0])
    guide, u, v = level_planes(5, 5)
    u[1, 2], u[3, 2], u[2, 1], u[2, 3] = 10, 11, 10, 11
    v[1, 2], v[3, 2], v[2, 1], v[2, 3] = 10, 10, 10, 11
    filtered_u, filtered_v = model.filter_level(guide, u, v, 0, tables)
    assert filtered_u[2, 2] == 11, filtered_u[2, 2]
    assert filtered_v[2, 2] == 10, filtered_v[2, 2]


def test_filter_mirror_edges():
    assert [model.mirror_index(p, 6) for p in (-2, -1, 0, 5, 6, 7)] == [2, 1, 0, 5, 4, 3]
    # only the four taps two away count, so row 0 sees rows 2 and 2 (mirrored)
    tables = flat_tables([0, 0, 0, 1, 0, 0])
    guide, u, v = level_planes(6, 6, u=0)
    u[2, :] = 100
    u[:, 3] = 40
    filtered_u, _ = model.filter_level(guide, u, v, 0, tables)
    assert filtered_u[0, 0] == 50, filtered_u[0, 0]
    # (5, 5) sees column 3 twice (40) and row 3 twice (0)
    assert filtered_u[5, 5] == 20, filtered_u[5, 5]


def test_filter_zero_weight_sum_gives_centre():
    tables = flat_tables([0, 0, 0, 0, 0, 0])
    rng = np.random.default_rng(3)
    guide, u, v = (rng.integers(0, 1024, (8, 8)) for _ in range(3))
    filtered_u, filtered_v = model.filter_level(guide, u, v, 1, tables)
    assert np.array_equal(filtered_u, u) and np.array_equal(filtered_v, v)


def test_filter_hand_worked_5x5():
    # Y 100 and V 512 everywhere, U 500 except 510 at the centre. With unit
    # noise scale every off-centre tap has distance 10, index 10, exp 107.
    # Off-centre spatial sum 4*204 + 4*164 + 4*105 + 8*84 + 4*43 = 2736.
    # wsum = 255*255 + 2736*107 = 65025 + 292752 = 357777
    # usum = 65025*510 + 292752*500 = 179538750
    # F = (2*179538750 + 357777) / (2*357777) = 359435277 / 715554 = 502 (502.32)
    # V stays 512 since every tap holds 512.
    tables = model.default_tables()
    guide, u, v = level_planes(5, 5, u=500)
    u[2, 2] = 510
    filtered_u, filtered_v = model.filter_level(guide, u, v, 0, tables)
    assert filtered_u[2, 2] == 502, filtered_u[2, 2]
    assert filtered_v[2, 2] == 512, filtered_v[2, 2]


def test_filter_noise_scale_by_centre_luma():
    # centre luma 200 selects bin 3; scale 0 there makes every tap index 0
    tables = model.default_tables()
    tables["noise_scale"][0][3] = 0
    guide, u, v = level_planes(5, 5, guide=200, u=500)
    u[2, 2] = 510
    filtered_u, _ = model.filter_level(guide, u, v, 0, tables)
    # all weights then equal spatial * 255, so F is the spatial mean
    weight_sum = 255 + 2736
    u_sum = 255 * 510 + 2736 * 500
    assert filtered_u[2, 2] == (2 * u_sum + weight_sum) // (2 * weight_sum)


def test_quotient_form_and_widths():
    # (q + 1) >> 1 with q = 2 * usum // wsum equals the rounded mean
    rng = np.random.default_rng(4)
    weight_sum = rng.integers(1, 25 * 255 * 255 + 1, 20000)
    u_sum = weight_sum * rng.integers(0, 1023, 20000) + rng.integers(0, weight_sum)
    quotient = (2 * u_sum) // weight_sum
    assert np.all(quotient < 2 ** 11)
    assert np.array_equal((quotient + 1) >> 1, (2 * u_sum + weight_sum) // (2 * weight_sum))
    # largest filter sums against the stated widths
    assert 25 * 255 * 255 < 2 ** 21 and 25 * 255 * 255 * 1023 < 2 ** 31
    assert 12 * 255 < 2 ** 12 and 16 * 255 < 2 ** 12 and 16 * 255 * 1023 < 2 ** 22


# upsampler

def test_upsample_support_weights():
    support = model.upsample_support(4, 4, 2, 2)
    spatial = sum(weight for _, _, weight in support)
    assert np.all(spatial == 16)
    # fine (0, 0): above row is row 0, left column is column 0, weights 1 3 3 9
    assert [int(weight[0, 0]) for _, _, weight in support] == [1, 3, 3, 9]
    assert [int(weight[1, 1]) for _, _, weight in support] == [0, 0, 12, 4]
    assert [(int(rows[0]), int(columns[0])) for rows, columns, _ in support] == [(0, 0), (0, 0), (0, 0), (0, 0)]
    assert [(int(rows[3]), int(columns[3])) for rows, columns, _ in support] == [(0, 1), (0, 1), (1, 1), (1, 1)]


def test_upsample_ties_round_up():
    # odd fine row and even fine column: weights 4 on (i, j-1) and 12 on (i, j)
    tables = flat_tables([255] * 6)
    fine_luma = np.full((4, 4), 100)
    coarse_luma = np.full((2, 2), 100)
    coarse_u = np.array([[0, 0], [2, 0]])
    coarse_v = np.array([[0, 0], [1, 0]])
    zeros = np.zeros((4, 4), dtype=np.int64)
    up_u, up_v = model.upsample(fine_luma, zeros, zeros, coarse_luma, coarse_u, coarse_v, 0, tables)
    # fine (3, 2): left column 0 weight 4, right column 1 weight 12; mean 8/16 = 0.5
    assert up_u[3, 2] == 1, up_u[3, 2]
    # 4/16 = 0.25 rounds down
    assert up_v[3, 2] == 0, up_v[3, 2]


def test_upsample_zero_weight_sum_gives_filtered():
    tables = model.default_tables()
    tables["exp_weight"] = SPECIFICATION_EXP_WEIGHT[:36] + [0] * 28
    fine_luma = np.full((4, 4), 800)
    coarse_luma = np.full((2, 2), 100)
    filtered = np.arange(16).reshape(4, 4) + 300
    coarse = np.full((2, 2), 900)
    up_u, up_v = model.upsample(fine_luma, filtered, filtered, coarse_luma, coarse, coarse, 0, tables)
    assert np.array_equal(up_u, filtered) and np.array_equal(up_v, filtered)


def test_blend_ties_round_up():
    filtered = np.array([100, 100, 100, 100, 100])
    upsampled = np.array([101, 99, 103, 97, 100])
    # 0.5, -0.5, 1.5, -1.5, 0
    assert model.blend(filtered, upsampled, 128).tolist() == [101, 100, 102, 99, 100]
    assert model.blend(filtered, upsampled, 256).tolist() == upsampled.tolist()
    assert model.blend(filtered, upsampled, 0).tolist() == filtered.tolist()


# whole frames

def test_flat_image_passes_unchanged():
    tables = model.default_tables()
    tables["width"] = 64
    y = np.full((32, 64), 321)
    u = np.full((32, 64), 700)
    v = np.full((32, 64), 100)
    y_out, u_out, v_out = model.process_frame(y, u, v, tables)
    assert np.array_equal(y_out, y)
    assert np.all(u_out[0::2, 0::2] == 700) and np.all(v_out[0::2, 0::2] == 100)
    assert np.all(u_out[1::2, :] == 0) and np.all(u_out[:, 1::2] == 0)
    assert np.all(v_out[1::2, :] == 0) and np.all(v_out[:, 1::2] == 0)


def test_non_chroma_sites_ignored():
    rng = np.random.default_rng(5)
    tables = model.default_tables()
    y, u, v = (rng.integers(0, 1024, (32, 64)) for _ in range(3))
    reference = model.process_frame(y, u, v, tables)
    u2, v2 = u.copy(), v.copy()
    u2[1::2, :] = rng.integers(0, 1024, u2[1::2, :].shape)
    v2[:, 1::2] = 0
    changed = model.process_frame(y, u2, v2, tables)
    assert all(np.array_equal(a, b) for a, b in zip(reference, changed))


def two_frames():
    tables = model.default_tables()
    tables["width"], tables["height"] = 64, 32
    rng = np.random.default_rng(6)
    frames = [tuple(rng.integers(0, 1024, (32, 64)) for _ in range(3)) for _ in range(3)]
    return tables, frames, np.concatenate([model.pack_beats(*frame) for frame in frames])


def test_stream_framing_follows_geometry():
    tables, _, beats = two_frames()
    clean, mismatches = model.process_stream(beats, [tables])
    assert mismatches == 0
    assert len(clean) == 3 * 64 * 32
    corrupted = beats.copy()
    corrupted[100] |= 1 << 33                     # extra TUSER
    corrupted[63] &= ~(1 << 32)                   # missing TLAST
    corrupted[70] |= (1 << 32) | (1 << 33)        # both flags wrong, one beat
    corrupted[2048 + 5] |= 1 << 32                # extra TLAST
    output, mismatches = model.process_stream(corrupted, [tables])
    assert mismatches == 4, mismatches
    assert np.array_equal(output, clean)
    assert model.frame_starts(beats, [tables]) == [0, 2048, 4096]


def test_frame_without_tuser_is_discarded():
    tables, _, beats = two_frames()
    clean, _ = model.process_stream(beats, [tables])
    corrupted = beats.copy()
    corrupted[2048] &= ~(1 << 33)
    corrupted[2048 + 9] |= 1 << 32                # not counted, the frame is discarded
    output, mismatches = model.process_stream(corrupted, [tables])
    assert mismatches == 0
    assert model.frame_starts(corrupted, [tables]) == [0, 4096]
    assert np.array_equal(output, np.concatenate([clean[:2048], clean[4096:]]))
    # beats before the first TUSER are discarded too
    output, mismatches = model.process_stream(beats[5:], [tables])
    assert mismatches == 0 and np.array_equal(output, clean[2048:])


def test_lost_beat_ends_frame_on_next_first_beat():
    tables, frames, beats = two_frames()
    clean, _ = model.process_stream(beats, [tables])
    damaged = np.delete(beats, 2047)
    output, mismatches = model.process_stream(damaged, [tables])
    assert mismatches == 1, mismatches
    assert model.frame_starts(damaged, [tables]) == [0, 4095]
    assert len(output) == 2 * 2048
    # the damaged frame ends on the first beat of frame 1, and frame 2 is in step
    y = frames[0][0].copy()
    y[31, 63] = frames[1][0][0, 0]
    assert np.array_equal(output[:2048] & 0x3FF, y.reshape(-1))
    assert np.array_equal(output[2048:], clean[4096:])
    # a beat lost inside a row shifts every later row end, two mismatches a row
    damaged = np.delete(beats, 10 * 64 + 20)
    _, mismatches = model.process_stream(damaged, [tables])
    assert mismatches == 2 * 21 + 2, mismatches


def test_pixel_reset_cuts_frame():
    tables, _, beats = two_frames()
    committed = {0: tables}
    clean, _ = model.process_stream(beats, committed)
    frames, _ = model.frame_stream(beats, committed, resets=[2048 + 1000], whole=False)
    assert [(first, complete) for first, _, _, complete in frames] == [(0, True), (2048, False), (4096, True)]
    # after the reset the frame runs on reset values, 512 x 32, until a commit
    assert frames[1][2] is tables and frames[2][2] == model.default_tables()
    with_commit = {0: tables, 2: tables}
    corrupted = beats.copy()
    corrupted[300] |= 1 << 33
    frames, mismatches = model.frame_stream(corrupted, with_commit, resets=[2048 + 1000])
    assert frames[2][2] is tables
    assert mismatches == 0, mismatches
    _, mismatches = model.frame_stream(corrupted[:2048 + 1000], with_commit, whole=False)
    assert mismatches == 1, mismatches
    output, _ = model.process_stream(beats, with_commit, resets=[2048 + 1000])
    assert np.array_equal(output, clean)


# committed case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def test_case_files_match_model():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    # Bench cases are the folders with a count file; the flow keeps its own
    # bad inputs beside them
    names = sorted(name for name in os.listdir(cases) if os.path.isfile(os.path.join(cases, name, "count.hex")))
    assert names == ["commits", "framing", "idle_136", "idle_280", "idle_512", "idle_64", "idle_64_discard",
                     "max_height", "min_geometry", "random", "reset_pixel", "resync", "ring_commit", "short_reset",
                     "table_copies", "workload", "zero_weight"], names
    for name in names:
        directory = os.path.join(cases, name)
        counts = read_hex(os.path.join(directory, "count.hex"))
        beats = read_hex(os.path.join(directory, "input.hex"))
        expected = read_hex(os.path.join(directory, "output.hex"))
        ring = read_hex(os.path.join(directory, "ring.hex"))[:counts[2]]
        events = []
        if os.path.isfile(os.path.join(directory, "events.hex")):
            events = read_hex(os.path.join(directory, "events.hex"))
        resets = [event & 0xFFFFFFFF for event in events if event >> 48 in (2, 5)]
        assert counts[0] == len(beats) and counts[1] == len(expected), name
        assert all(beat >> 34 == 0 and (beat >> 30) & 3 == 0 for beat in beats + expected), name

        shadow = model.default_tables()
        commits = {}
        for word in ring:
            request = word & 0xFFFFFFFF
            assert request >> 26 == 0b010000, f"{name}: {request:08x} is not a write request"
            shadow = model.apply_write(shadow, (request >> 16) & 0x3FF, request & 0xFFFF)
            commits[word >> 32] = shadow
        output, mismatches = model.process_stream(beats, commits, resets)
        assert output.tolist() == expected, f"{name}: output differs"
        assert mismatches % 256 == counts[4], name
        assert model.frame_starts(beats, commits, resets) == counts[5:], name
        assert counts[3] == len(counts) - 5, name
        for event in events:
            beat = event & 0xFFFFFFFF
            if event >> 48 == 1:
                _, count = model.frame_stream(beats[:beat], commits, [r for r in resets if r < beat], whole=False)
                assert count % 256 == (event >> 32) & 0xFF, f"{name}: mismatch count at beat {beat}"

        kept_path = os.path.join(directory, "output_kept.hex")
        ring_resets = [event & 0xFFFFFFFF for event in events if event >> 48 == 4]
        assert os.path.isfile(kept_path) == bool(ring_resets), name
        if ring_resets:
            # frames whose commit a ring reset clears keep the set of the frame before
            starts = counts[5:]
            kept = {frame: tables for frame, tables in commits.items() if starts[frame] not in ring_resets}
            output, _ = model.process_stream(beats, kept, resets)
            assert output.tolist() == read_hex(kept_path), f"{name}: kept output differs"


# independent scalar reading of the specification

def naive_process_frame(y, u, v, tables):
    height = len(y)
    width = len(y[0])
    exp_weight = tables["exp_weight"]

    def plane(rows, columns):
        return [[0] * columns for _ in range(rows)]

    guide = [plane(height // 2, width // 2)]
    chroma_u = [plane(height // 2, width // 2)]
    chroma_v = [plane(height // 2, width // 2)]
    for r in range(height // 2):
        for c in range(width // 2):
            guide[0][r][c] = int(y[2 * r][2 * c])
            chroma_u[0][r][c] = int(u[2 * r][2 * c])
            chroma_v[0][r][c] = int(v[2 * r][2 * c])

    for level in (1, 2):
        for planes in (guide, chroma_u, chroma_v):
            source = planes[level - 1]
            rows = len(source) // 2
            columns = len(source[0]) // 2
            target = plane(rows, columns)
            for r in range(rows):
                for c in range(columns):
                    total = (source[2 * r][2 * c] + source[2 * r][2 * c + 1]
                             + source[2 * r + 1][2 * c] + source[2 * r + 1][2 * c + 1])
                    target[r][c] = (total + 2) >> 2
            planes.append(target)

    def mirror(p, n):
        if p == -1:
            return 1
        if p == -2:
            return 2
        if p == n:
            return n - 2
        if p == n + 1:
            return n - 3
        return p

    spatial_by_offset = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (0, 2): 3, (1, 2): 4, (2, 2): 5}
    filtered_u = []
    filtered_v = []
    for level in range(3):
        g, cu, cv = guide[level], chroma_u[level], chroma_v[level]
        rows, columns = len(g), len(g[0])
        out_u, out_v = plane(rows, columns), plane(rows, columns)
        for r in range(rows):
            for c in range(columns):
                yc, uc, vc = g[r][c], cu[r][c], cv[r][c]
                scale = tables["noise_scale"][level][yc >> 6]
                wsum = usum = vsum = 0
                for dy in range(-2, 3):
                    for dx in range(-2, 3):
                        tr, tc = mirror(r + dy, rows), mirror(c + dx, columns)
                        yt, ut, vt = g[tr][tc], cu[tr][tc], cv[tr][tc]
                        distance = abs(yt - yc) + abs(ut - uc) + abs(vt - vc)
                        index = min(63, (distance * scale) >> 6)
                        k = spatial_by_offset[(min(abs(dy), abs(dx)), max(abs(dy), abs(dx)))]
                        weight = tables["spatial_weight"][k] * exp_weight[index]
                        wsum += weight
                        usum += weight * ut
                        vsum += weight * vt
                if wsum == 0:
                    out_u[r][c], out_v[r][c] = uc, vc
                else:
                    out_u[r][c] = min(1023, (2 * usum + wsum) // (2 * wsum))
                    out_v[r][c] = min(1023, (2 * vsum + wsum) // (2 * wsum))
        filtered_u.append(out_u)
        filtered_v.append(out_v)

    def luma_of(level, r, c):
        if level == 0:
            return int(y[2 * r][2 * c])
        if level == 1:
            return int(y[4 * r + 2][4 * c])
        return int(y[8 * r + 6][8 * c])

    result_u = [None, None, filtered_u[2]]
    result_v = [None, None, filtered_v[2]]
    for level in (1, 0):
        coarse_u, coarse_v = result_u[level + 1], result_v[level + 1]
        coarse_rows, coarse_columns = len(coarse_u), len(coarse_u[0])
        rows, columns = len(filtered_u[level]), len(filtered_u[level][0])
        out_u, out_v = plane(rows, columns), plane(rows, columns)
        beta = tables["blend_beta"][level]
        for r in range(rows):
            for c in range(columns):
                j = c // 2
                if c % 2 == 0:
                    column_support = [(j - 1, 1), (j, 3)]
                else:
                    column_support = [(j, 3), (j + 1, 1)]
                i = r >> 1
                if r % 2 == 0:
                    row_support = [(i - 1, 1), (i, 3)]
                else:
                    row_support = [(i - 1, 0), (i, 4)]
                fine_luma = luma_of(level, r, c)
                wsum = usum = vsum = 0
                for coarse_row, row_weight in row_support:
                    for coarse_column, column_weight in column_support:
                        coarse_row = max(0, coarse_row)
                        coarse_column = min(max(0, coarse_column), coarse_columns - 1)
                        support_luma = luma_of(level + 1, coarse_row, coarse_column)
                        index = min(63, (abs(fine_luma - support_luma) * tables["up_scale"][level]) >> 6)
                        weight = row_weight * column_weight * exp_weight[index]
                        wsum += weight
                        usum += weight * coarse_u[coarse_row][coarse_column]
                        vsum += weight * coarse_v[coarse_row][coarse_column]
                f_u, f_v = filtered_u[level][r][c], filtered_v[level][r][c]
                if wsum == 0:
                    up_u, up_v = f_u, f_v
                else:
                    up_u = (2 * usum + wsum) // (2 * wsum)
                    up_v = (2 * vsum + wsum) // (2 * wsum)
                # Python's >> on negative integers is an arithmetic shift
                out_u[r][c] = f_u + (((up_u - f_u) * beta + 128) >> 8)
                out_v[r][c] = f_v + (((up_v - f_v) * beta + 128) >> 8)
        result_u[level], result_v[level] = out_u, out_v

    y_out = [[int(value) for value in row] for row in y]
    u_out, v_out = plane(height, width), plane(height, width)
    for r in range(height // 2):
        for c in range(width // 2):
            u_out[2 * r][2 * c] = result_u[0][r][c]
            v_out[2 * r][2 * c] = result_v[0][r][c]
    return y_out, u_out, v_out


def compare_with_naive(tables, y, u, v):
    expected = naive_process_frame(y.tolist(), u.tolist(), v.tolist(), tables)
    actual = model.process_frame(y, u, v, tables)
    for name, a, b in zip("YUV", actual, expected):
        assert a.tolist() == b, f"{name} differs from the scalar reading"


def test_matches_scalar_reading_smooth():
    tables = model.default_tables()
    tables["width"] = 64
    tables["noise_scale"][0] = [40 + 9 * b for b in range(16)]
    tables["blend_beta"] = [200, 77]
    tables["up_scale"] = [90, 30]
    rows, columns = np.mgrid[0:32, 0:64]
    rng = np.random.default_rng(7)
    y = np.clip(200 + 8 * columns + 3 * rows + 300 * ((rows // 9 + columns // 13) % 2), 0, 1023)
    u = np.clip(512 + 4 * rows - 2 * columns + rng.integers(-40, 41, (32, 64)), 0, 1023)
    v = np.clip(480 + 3 * columns + rng.integers(-40, 41, (32, 64)), 0, 1023)
    compare_with_naive(tables, y, u, v)


def test_matches_scalar_reading_random():
    rng = np.random.default_rng(8)
    tables = model.default_tables()
    tables["width"] = 64
    tables["exp_weight"] = rng.integers(0, 256, 64).tolist()
    tables["noise_scale"] = rng.integers(0, 256, (3, 16)).tolist()
    tables["spatial_weight"] = rng.integers(0, 256, 6).tolist()
    tables["up_scale"] = rng.integers(0, 256, 2).tolist()
    tables["blend_beta"] = rng.integers(0, 257, 2).tolist()
    y, u, v = (rng.integers(0, 1024, (32, 64)) for _ in range(3))
    compare_with_naive(tables, y, u, v)


def test_matches_scalar_reading_zero_sums():
    tables = model.default_tables()
    tables["width"] = 64
    tables["exp_weight"] = SPECIFICATION_EXP_WEIGHT[:36] + [0] * 28
    tables["spatial_weight"] = [0, 204, 164, 105, 84, 43]
    rng = np.random.default_rng(9)
    y = 100 + rng.integers(-8, 9, (32, 64))
    y[8, :] = 800
    y[18, :] = 800
    u = np.clip(512 + rng.integers(-150, 151, (32, 64)), 0, 1023)
    v = np.clip(512 + rng.integers(-150, 151, (32, 64)), 0, 1023)
    statistics = {}
    model.process_frame(y, u, v, tables, statistics)
    assert statistics["filter_zero_sums_0"] > 0 and statistics["upsample_zero_sums_0"] > 0
    assert statistics["upsample_zero_sums_1"] > 0
    compare_with_naive(tables, y, u, v)


# cycle model

def run_cycle_model(frames, lanes=9):
    latency = cycle_model.FILTER_LATENCY_BASE + cycle_model.ceil_div(25, lanes)
    simulation = cycle_model.Model(frames, lanes, latency, cycle_model.UPSAMPLER_LATENCY, 128)
    first_input = {}
    output_done = {}
    limit = 4 * simulation.total_pixels + 200000

    # One cycle a call, watching the frames at both ends
    while simulation.cycle < limit and simulation.output_done_cycle is None:
        cycle = simulation.cycle
        simulation.run(cycle + 1)
        for index, frame in enumerate(simulation.frames):
            if index not in first_input and simulation.input_count > frame.base:
                first_input[index] = cycle
        for index in range(simulation.output_frame):
            output_done.setdefault(index, cycle)
    assert simulation.output_done_cycle is not None, "the output did not drain"
    return simulation, first_input, output_done


def test_cycle_model_one_geometry_unheld():
    for frames in ([(512, 32)] * 3, [(64, 32)] * 6):
        simulation, _, _ = run_cycle_model(frames)
        assert simulation.stall_cycles["total"] == 0, (frames[0], simulation.stall_cycles)
        assert not simulation.late and not simulation.errors, (simulation.late, simulation.errors)


def test_cycle_model_table_copy_hold():
    # The 512 x 32 frame leaves the output over 12,000 cycles after its last
    # beat and a 64 x 32 frame takes 2,048 cycles, so the second 64 x 32 frame
    # must wait for it.
    simulation, first_input, output_done = run_cycle_model([(512, 32), (64, 32), (64, 32)])
    for index in range(2, len(simulation.frames)):
        assert first_input[index] > output_done[index - 2], \
            f"frame {index} started at cycle {first_input[index]}, frame {index - 2} left the output at {output_done[index - 2]}"
    assert simulation.stall_cycles["table copy in use"] > 0, simulation.stall_cycles
    assert not simulation.errors, simulation.errors


def main():
    passed = failed = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except Exception:
                failed += 1
                print(f"FAIL {name}")
                traceback.print_exc(limit=1)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
