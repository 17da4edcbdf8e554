"""Bit-exact reference model of Sydney-CNR, written from the specification."""

import copy

import numpy as np

RESET_EXP_WEIGHT = [int(np.floor(255 * 2.0 ** (-i / 8) + 0.5)) for i in range(64)]

# register map
ADDRESS_EXP_WEIGHT = 0x000
ADDRESS_NOISE_SCALE = 0x040
ADDRESS_SPATIAL_WEIGHT = 0x070
ADDRESS_UP_SCALE = 0x078
ADDRESS_BLEND_BETA = 0x07A
ADDRESS_WIDTH = 0x07C
ADDRESS_HEIGHT = 0x07D
ADDRESS_COMMIT = 0x080

# spatial weight index by (min(|dy|,|dx|), max(|dy|,|dx|))
SPATIAL_INDEX = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (0, 2): 3, (1, 2): 4, (2, 2): 5}

TAP_OFFSETS = [(dy, dx) for dy in range(-2, 3) for dx in range(-2, 3)]


def default_tables():
    return {
        "exp_weight": list(RESET_EXP_WEIGHT),
        "noise_scale": [[64] * 16 for _ in range(3)],
        "spatial_weight": [255, 204, 164, 105, 84, 43],
        "up_scale": [64, 64],
        "blend_beta": [128, 128],
        "width": 512,
        "height": 32,
    }


def check_tables(tables):
    if len(tables["exp_weight"]) != 64 or len(tables["spatial_weight"]) != 6:
        raise ValueError("table length")
    if len(tables["noise_scale"]) != 3 or any(len(row) != 16 for row in tables["noise_scale"]):
        raise ValueError("noise_scale shape")
    eight_bit = (tables["exp_weight"] + tables["spatial_weight"] + tables["up_scale"]
                 + [value for row in tables["noise_scale"] for value in row])
    if any(not 0 <= value <= 255 for value in eight_bit):
        raise ValueError("8-bit table entry out of range")
    if any(not 0 <= beta <= 256 for beta in tables["blend_beta"]):
        raise ValueError("blend_beta outside 0..256")
    check_geometry(tables["width"], tables["height"])


def check_geometry(width, height):
    if not (64 <= width <= 512 and 32 <= height <= 4096 and width % 8 == 0 and height % 8 == 0):
        raise ValueError(f"geometry {width} x {height} outside the specification's range")


# register map view of a table set

def table_registers(tables):
    registers = {}
    for i, value in enumerate(tables["exp_weight"]):
        registers[ADDRESS_EXP_WEIGHT + i] = value
    for level in range(3):
        for bin_index, value in enumerate(tables["noise_scale"][level]):
            registers[ADDRESS_NOISE_SCALE + 16 * level + bin_index] = value
    for k, value in enumerate(tables["spatial_weight"]):
        registers[ADDRESS_SPATIAL_WEIGHT + k] = value
    for level in range(2):
        registers[ADDRESS_UP_SCALE + level] = tables["up_scale"][level]
        registers[ADDRESS_BLEND_BETA + level] = tables["blend_beta"][level]
    registers[ADDRESS_WIDTH] = tables["width"]
    registers[ADDRESS_HEIGHT] = tables["height"]
    return registers


def apply_write(tables, address, data):
    result = copy.deepcopy(tables)
    if ADDRESS_EXP_WEIGHT <= address < ADDRESS_EXP_WEIGHT + 64:
        result["exp_weight"][address - ADDRESS_EXP_WEIGHT] = data & 0xFF
    elif ADDRESS_NOISE_SCALE <= address < ADDRESS_NOISE_SCALE + 48:
        offset = address - ADDRESS_NOISE_SCALE
        result["noise_scale"][offset // 16][offset % 16] = data & 0xFF
    elif ADDRESS_SPATIAL_WEIGHT <= address < ADDRESS_SPATIAL_WEIGHT + 6:
        result["spatial_weight"][address - ADDRESS_SPATIAL_WEIGHT] = data & 0xFF
    elif ADDRESS_UP_SCALE <= address < ADDRESS_UP_SCALE + 2:
        result["up_scale"][address - ADDRESS_UP_SCALE] = data & 0xFF
    elif ADDRESS_BLEND_BETA <= address < ADDRESS_BLEND_BETA + 2:
        result["blend_beta"][address - ADDRESS_BLEND_BETA] = data & 0x1FF
    elif address == ADDRESS_WIDTH:
        result["width"] = data & 0xFFFF
    elif address == ADDRESS_HEIGHT:
        result["height"] = data & 0xFFFF
    else:
        raise ValueError(f"address {address:#x} is not a table entry")
    return result


def ring_write_beat(address, data):
    return (1 << 30) | ((address & 0x3FF) << 16) | (data & 0xFFFF)


# level arithmetic

def decimate(plane):
    plane = plane.astype(np.int64)
    total = plane[0::2, 0::2] + plane[0::2, 1::2] + plane[1::2, 0::2] + plane[1::2, 1::2]
    return (total + 2) >> 2


def mirror_index(position, size):
    if position < 0:
        return -position
    if position >= size:
        return 2 * (size - 1) - position
    return position


def filter_level(guide, u, v, level, tables, statistics=None):
    """Edge-stopping 5x5 filter of one level; returns (F(U), F(V))."""
    guide = np.asarray(guide, dtype=np.int64)
    u = np.asarray(u, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    rows, columns = guide.shape

    # numpy's reflect mode mirrors without repeating the edge sample
    guide_padded = np.pad(guide, 2, mode="reflect")
    u_padded = np.pad(u, 2, mode="reflect")
    v_padded = np.pad(v, 2, mode="reflect")

    exp_weight = np.array(tables["exp_weight"], dtype=np.int64)
    noise_scale = np.array(tables["noise_scale"][level], dtype=np.int64)
    scale = noise_scale[guide >> 6]

    weight_sum = np.zeros_like(guide)
    u_sum = np.zeros_like(guide)
    v_sum = np.zeros_like(guide)
    for dy, dx in TAP_OFFSETS:
        tap_guide = guide_padded[2 + dy:2 + dy + rows, 2 + dx:2 + dx + columns]
        tap_u = u_padded[2 + dy:2 + dy + rows, 2 + dx:2 + dx + columns]
        tap_v = v_padded[2 + dy:2 + dy + rows, 2 + dx:2 + dx + columns]
        distance = np.abs(tap_guide - guide) + np.abs(tap_u - u) + np.abs(tap_v - v)
        index = np.minimum(63, (distance * scale) >> 6)
        k = SPATIAL_INDEX[(min(abs(dy), abs(dx)), max(abs(dy), abs(dx)))]
        weight = tables["spatial_weight"][k] * exp_weight[index]
        weight_sum += weight
        u_sum += weight * tap_u
        v_sum += weight * tap_v

    zero = weight_sum == 0
    divisor = np.where(zero, 1, 2 * weight_sum)
    filtered_u = np.where(zero, u, np.minimum(1023, (2 * u_sum + weight_sum) // divisor))
    filtered_v = np.where(zero, v, np.minimum(1023, (2 * v_sum + weight_sum) // divisor))
    if statistics is not None:
        statistics[f"filter_zero_sums_{level}"] = int(zero.sum())
    return filtered_u, filtered_v


def upsample_support(fine_rows, fine_columns, coarse_rows, coarse_columns):
    """Row and column indices and spatial weights of the 2x2 support.

    Order of the four samples: above-left, above-right, own-left, own-right.
    """
    r = np.arange(fine_rows)
    c = np.arange(fine_columns)
    own_row = r >> 1
    above_row = np.maximum(own_row - 1, 0)
    row_odd = (r & 1) == 1
    above_weight = np.where(row_odd, 0, 1)
    own_weight = np.where(row_odd, 4, 3)

    j = c >> 1
    column_odd = (c & 1) == 1
    left_column = np.where(column_odd, j, np.maximum(j - 1, 0))
    right_column = np.where(column_odd, np.minimum(j + 1, coarse_columns - 1), j)
    left_weight = np.where(column_odd, 3, 1)
    right_weight = np.where(column_odd, 1, 3)

    support = []
    for row_index, row_weight in ((above_row, above_weight), (own_row, own_weight)):
        for column_index, column_weight in ((left_column, left_weight), (right_column, right_weight)):
            spatial = row_weight[:, None] * column_weight[None, :]
            support.append((row_index, column_index, spatial))
    return support


def upsample(fine_luma, filtered_u, filtered_v, coarse_luma, coarse_u, coarse_v, level, tables,
             statistics=None):
    """Joint bilateral upsampling of a coarse result into fine level L; returns Up_L (U, V)."""
    fine_luma = np.asarray(fine_luma, dtype=np.int64)
    fine_rows, fine_columns = fine_luma.shape
    coarse_rows, coarse_columns = coarse_luma.shape
    exp_weight = np.array(tables["exp_weight"], dtype=np.int64)
    up_scale = tables["up_scale"][level]

    weight_sum = np.zeros_like(fine_luma)
    u_sum = np.zeros_like(fine_luma)
    v_sum = np.zeros_like(fine_luma)
    for row_index, column_index, spatial in upsample_support(fine_rows, fine_columns,
                                                             coarse_rows, coarse_columns):
        support_luma = coarse_luma[np.ix_(row_index, column_index)]
        index = np.minimum(63, (np.abs(fine_luma - support_luma) * up_scale) >> 6)
        weight = spatial * exp_weight[index]
        weight_sum += weight
        u_sum += weight * coarse_u[np.ix_(row_index, column_index)]
        v_sum += weight * coarse_v[np.ix_(row_index, column_index)]

    zero = weight_sum == 0
    divisor = np.where(zero, 1, 2 * weight_sum)
    up_u = np.where(zero, filtered_u, (2 * u_sum + weight_sum) // divisor)
    up_v = np.where(zero, filtered_v, (2 * v_sum + weight_sum) // divisor)
    if statistics is not None:
        statistics[f"upsample_zero_sums_{level}"] = int(zero.sum())
    return up_u, up_v


def blend(filtered, upsampled, beta):
    difference = np.asarray(upsampled, dtype=np.int64) - np.asarray(filtered, dtype=np.int64)
    return filtered + ((difference * beta + 128) >> 8)


def process_levels(y, u, v, tables, statistics=None):
    """Every level's intermediate planes, keyed by name."""
    y = np.asarray(y, dtype=np.int64)
    levels = {}
    levels["guide0"] = y[0::2, 0::2]
    levels["u0"] = np.asarray(u, dtype=np.int64)[0::2, 0::2]
    levels["v0"] = np.asarray(v, dtype=np.int64)[0::2, 0::2]
    for level in (1, 2):
        for name in ("guide", "u", "v"):
            levels[f"{name}{level}"] = decimate(levels[f"{name}{level - 1}"])

    for level in range(3):
        levels[f"filtered_u{level}"], levels[f"filtered_v{level}"] = filter_level(
            levels[f"guide{level}"], levels[f"u{level}"], levels[f"v{level}"], level, tables,
            statistics)

    # anchors: full-resolution luma at the bottom-left level-0 site of each block
    guide0 = levels["guide0"]
    levels["anchor0"] = guide0
    levels["anchor1"] = guide0[1::2, 0::2]
    levels["anchor2"] = guide0[3::4, 0::4]

    levels["result_u2"] = levels["filtered_u2"]
    levels["result_v2"] = levels["filtered_v2"]
    for level in (1, 0):
        up_u, up_v = upsample(levels[f"anchor{level}"],
                              levels[f"filtered_u{level}"], levels[f"filtered_v{level}"],
                              levels[f"anchor{level + 1}"],
                              levels[f"result_u{level + 1}"], levels[f"result_v{level + 1}"],
                              level, tables, statistics)
        levels[f"up_u{level}"] = up_u
        levels[f"up_v{level}"] = up_v
        beta = tables["blend_beta"][level]
        levels[f"result_u{level}"] = blend(levels[f"filtered_u{level}"], up_u, beta)
        levels[f"result_v{level}"] = blend(levels[f"filtered_v{level}"], up_v, beta)
    return levels


def process_frame(y, u, v, tables, statistics=None):
    """One frame in, one frame out: full-resolution Y, U, V planes (U, V zero off chroma sites)."""
    check_tables(tables)
    y = np.asarray(y, dtype=np.int64)
    height, width = y.shape
    check_geometry(width, height)
    levels = process_levels(y, u, v, tables, statistics)
    u_out = np.zeros_like(y)
    v_out = np.zeros_like(y)
    u_out[0::2, 0::2] = levels["result_u0"]
    v_out[0::2, 0::2] = levels["result_v0"]
    return y.copy(), u_out, v_out


# stream framing

def pack_beats(y, u, v, first_user=True):
    """Beats of one frame with the flags that its geometry gives."""
    height, width = np.asarray(y).shape
    data = (np.asarray(y, dtype=np.int64) | (np.asarray(u, dtype=np.int64) << 10)
            | (np.asarray(v, dtype=np.int64) << 20)).reshape(-1)
    user = np.zeros(height * width, dtype=np.int64)
    user[0] = 1 if first_user else 0
    last = np.zeros((height, width), dtype=np.int64)
    last[:, width - 1] = 1
    return data | (last.reshape(-1) << 32) | (user << 33)


def unpack_beats(beats, width, height):
    beats = np.asarray(beats, dtype=np.int64).reshape(height, width)
    return beats & 0x3FF, (beats >> 10) & 0x3FF, (beats >> 20) & 0x3FF


TUSER = 1 << 33
TLAST = 1 << 32


def table_set_of_frame(table_sets_by_frame, frame):
    if isinstance(table_sets_by_frame, dict):
        in_force = max(f for f in table_sets_by_frame if f <= frame)
        return table_sets_by_frame[in_force]
    return table_sets_by_frame[min(frame, len(table_sets_by_frame) - 1)]


def frame_stream(beats, table_sets_by_frame, resets=(), whole=True):
    """The frames that the block makes of a beat stream, as the geometry section gives them.

    A frame starts only at a beat with TUSER, and between frames every other
    beat is discarded. Inside a frame the block takes width * height beats
    whatever their flags, and counts each beat whose flags differ from the
    count once.

    table_sets_by_frame is a list with the set of each frame (the last one
    stays in force), or a dict from the frame at which a commit is taken to
    the committed set. resets holds, for each pixel reset, the index of the
    beat offered when it falls. The frame in progress is then lost with the
    pipeline, the mismatch count clears, and with a dict the frames after the
    reset run on reset values until the next commit.

    Returns a list of (first beat, end beat, tables, complete) for each frame
    started, and the mismatch count since the last reset. Unless whole is
    cleared, the stream must not end inside a frame.
    """
    beats = np.asarray(beats, dtype=np.int64)
    pending_resets = sorted(resets)
    frames = []
    mismatches = 0
    in_force = default_tables()
    after_reset = False
    frame_end = None
    index = 0
    while index < len(beats):
        if pending_resets and index >= pending_resets[0]:
            pending_resets.pop(0)
            if frame_end is not None:
                frames[-1][3] = False
                frame_end = None
            mismatches = 0
            after_reset = True
        beat = int(beats[index])
        if frame_end is None:
            if not beat & TUSER:
                index += 1
                continue
            frame = len(frames)
            if isinstance(table_sets_by_frame, dict):
                if frame in table_sets_by_frame:
                    in_force = table_sets_by_frame[frame]
                elif after_reset:
                    in_force = default_tables()
            else:
                in_force = table_set_of_frame(table_sets_by_frame, frame)
            after_reset = False
            frame_end = index + in_force["width"] * in_force["height"]
            frames.append([index, frame_end, in_force, True])

        # flags against the count
        position = index - frames[-1][0]
        width = frames[-1][2]["width"]
        user = position == 0
        last = position % width == width - 1
        if bool(beat & TUSER) != user or bool(beat & TLAST) != last:
            mismatches += 1
        index += 1
        if index == frame_end:
            frame_end = None
    if frame_end is not None and whole:
        raise ValueError(f"stream ends inside frame {len(frames) - 1}")
    return [tuple(frame) for frame in frames], mismatches


def frame_starts(beats, table_sets_by_frame, resets=()):
    """First beat index of each frame that the block starts."""
    frames, _ = frame_stream(beats, table_sets_by_frame, resets)
    return [first for first, _, _, _ in frames]


def process_stream(beats, table_sets_by_frame, resets=()):
    """Frames a beat stream as the block does and processes each frame.

    beats holds integers with TUSER in bit 33, TLAST in bit 32 and TDATA below,
    and the other arguments are those of frame_stream. A frame that a pixel
    reset cuts is processed from the beats that the source sends for it, so
    that the part of its output that leaves before the reset can be compared.
    Returns the output beats and the framing mismatch count since the last
    reset.
    """
    beats = np.asarray(beats, dtype=np.int64)
    frames, mismatches = frame_stream(beats, table_sets_by_frame, resets)
    output = []
    for first, end, tables, _ in frames:
        width = tables["width"]
        height = tables["height"]
        if end > len(beats):
            raise ValueError(f"the source sends too few beats for the frame at beat {first}")
        y, u, v = unpack_beats(beats[first:end], width, height)
        y_out, u_out, v_out = process_frame(y, u, v, tables)
        output.append(pack_beats(y_out, u_out, v_out))
    output_beats = np.concatenate(output) if output else np.zeros(0, dtype=np.int64)
    return output_beats, mismatches
