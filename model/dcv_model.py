import numpy as np

INPUT_CHANNELS = 32
OUTPUT_CHANNELS = 16
POSITIONS = 16
TAPS = 27
WEIGHT_BEATS = TAPS * (INPUT_CHANNELS // 4) * (OUTPUT_CHANNELS // 2)
STRIP_VOXELS = 8 * POSITIONS
STRIP_BEATS = 2 * STRIP_VOXELS
ACC_BITS = 24
LAST = 1 << 64

# (kernel tap, coarse offset) for an even and an odd fine index
AXIS_TAPS = (((1, 0),), ((0, 1), (2, 0)))


# JOB LIMITS

def check_size(width, height, depth):
    if width % POSITIONS or not POSITIONS <= width <= 64:
        raise ValueError(f"width {width} is not a multiple of 16 in 16..64")
    if not 1 <= height <= 64 or not 1 <= depth <= 64:
        raise ValueError(f"height {height} or depth {depth} outside 1..64")


def check_layer(weights, mult, shift, mask):
    weights = np.asarray(weights)
    if weights.shape != (OUTPUT_CHANNELS, INPUT_CHANNELS, 3, 3, 3):
        raise ValueError(f"weights have shape {weights.shape}")
    if weights.min() < -128 or weights.max() > 127:
        raise ValueError("weight outside INT8")
    if len(mult) != OUTPUT_CHANNELS or len(shift) != OUTPUT_CHANNELS:
        raise ValueError("mult and shift need one entry per output channel")
    if min(mult) < 0 or max(mult) > 0xFFFF:
        raise ValueError("mult outside 0..65535")
    if min(shift) < 0 or max(shift) > 31:
        raise ValueError("shift outside 0..31")
    if not 0 <= mask <= 0xFFFF:
        raise ValueError("mask wider than 16 bits")


def masked_channels(mask):
    return np.array([(mask >> channel) & 1 == 1 for channel in range(OUTPUT_CHANNELS)])


# REGISTERS

def size_register(width, height, depth):
    check_size(width, height, depth)
    return (width // POSITIONS - 1) | (height - 1) << 8 | (depth - 1) << 16


def decode_size(value):
    return POSITIONS * ((value & 0x3) + 1), ((value >> 8) & 0x3F) + 1, ((value >> 16) & 0x3F) + 1


def quant_register(mult, shift):
    return mult | shift << 16


# REQUANTIZATION

def sat8(value):
    return np.clip(value, -128, 127)


def requantize(acc, mult, shift):
    acc = np.asarray(acc, dtype=np.int64)
    mult = np.asarray(mult, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    half = np.where(shift > 0, np.left_shift(np.int64(1), np.maximum(shift - 1, 0)), 0)
    return sat8(np.right_shift(acc * mult + half, shift))


def activate(q, skip):
    return np.maximum(0, sat8(np.asarray(q, dtype=np.int64) + np.asarray(skip, dtype=np.int64)))


def requantize_scalar(acc, mult, shift):
    product = acc * mult
    if shift > 0:
        product += 1 << (shift - 1)
    return min(127, max(-128, product >> shift))


def activate_scalar(q, skip):
    return max(0, min(127, q + skip))


# SCATTER DEFINITION

def scatter_accumulate(coarse, weights):
    depth, height, width, _ = coarse.shape
    activations = coarse.astype(np.int64)

    # Every fine index is stored one higher, so the o = -1 contributions land in row 0 and are cut off.
    padded = np.zeros((2 * depth + 1, 2 * height + 1, 2 * width + 1, OUTPUT_CHANNELS), dtype=np.int64)
    for kz in range(3):
        for ky in range(3):
            for kx in range(3):
                kernel = np.asarray(weights)[:, :, kz, ky, kx].astype(np.int64)
                padded[kz:kz + 2 * depth:2, ky:ky + 2 * height:2, kx:kx + 2 * width:2] += activations @ kernel.T
    return padded[1:, 1:, 1:]


def reference_output(coarse, skip, weights, mult, shift, mask):
    check_layer(weights, mult, shift, mask)
    fine = activate(requantize(scatter_accumulate(coarse, weights), mult, shift), skip)
    fine[..., masked_channels(mask)] = 0
    return fine.astype(np.int8)


# STREAM ORDER

def strips(width, height, depth):
    for z in range(depth):
        for y in range(height):
            for strip in range(width // POSITIONS):
                yield y, z, strip


def window_rows(y, z, height, depth):
    return [row for row in range(4) if y + (row & 1) < height and z + (row >> 1) < depth]


def strip_columns(strip, width):
    first = POSITIONS * strip
    return range(first, min(first + POSITIONS, width - 1) + 1)


def coarse_beat_count(width, height, depth):
    return sum(4 * len(strip_columns(strip, width)) * len(window_rows(y, z, height, depth))
               for y, z, strip in strips(width, height, depth))


def fine_beat_count(width, height, depth):
    return STRIP_BEATS * (width // POSITIONS) * height * depth


def pack_beat(values):
    return int.from_bytes(np.asarray(values, dtype=np.int64).astype(np.int8).tobytes(), "little")


def unpack_beat(beat):
    return np.frombuffer((beat & (LAST - 1)).to_bytes(8, "little"), dtype=np.int8).astype(np.int64)


def check_last(beats, ends, name):
    flagged = [index for index, beat in enumerate(beats) if beat & LAST]
    if flagged != list(ends):
        raise ValueError(f"{name} stream has tlast on beats {flagged[:8]}, expected {list(ends)[:8]}")
    if any(beat >> 65 for beat in beats):
        raise ValueError(f"{name} stream has a beat wider than 65 bits")


# STREAM PACKING

def coarse_stream(coarse):
    depth, height, width, _ = coarse.shape
    beats = []
    for y, z, strip in strips(width, height, depth):
        for x in strip_columns(strip, width):
            for row in window_rows(y, z, height, depth):
                voxel = coarse[z + (row >> 1), y + (row & 1), x]
                beats += [pack_beat(voxel[8 * beat:8 * beat + 8]) for beat in range(4)]
    beats[-1] |= LAST
    return beats


def weight_stream(weights):
    taps = np.asarray(weights).reshape(OUTPUT_CHANNELS, INPUT_CHANNELS, TAPS)
    beats = []
    for tap in range(TAPS):
        for group in range(INPUT_CHANNELS // 4):
            lanes = slice(4 * group, 4 * group + 4)
            for pair in range(OUTPUT_CHANNELS // 2):
                beats.append(pack_beat(np.concatenate((taps[2 * pair, lanes, tap], taps[2 * pair + 1, lanes, tap]))))
    beats[-1] |= LAST
    return beats


def fine_stream(volume):
    depth, height, width = volume.shape[0] // 2, volume.shape[1] // 2, volume.shape[2] // 2
    beats = []
    for y, z, strip in strips(width, height, depth):
        first = 2 * POSITIONS * strip
        for pz in range(2):
            for py in range(2):
                for x in range(first, first + 2 * POSITIONS):
                    voxel = volume[2 * z + pz, 2 * y + py, x]
                    beats += [pack_beat(voxel[:8]), pack_beat(voxel[8:])]
        beats[-1] |= LAST
    return beats


# HARDWARE WALK

def phase_taps(phase):
    px, py, pz = phase & 1, (phase >> 1) & 1, phase >> 2
    taps = []
    for kz, dz in AXIS_TAPS[pz]:
        for ky, dy in AXIS_TAPS[py]:
            for kx, dx in AXIS_TAPS[px]:
                taps.append((9 * kz + 3 * ky + kx, dx, dy + 2 * dz))
    return taps


def unpack_weight_stream(beats):
    if len(beats) != WEIGHT_BEATS:
        raise ValueError(f"weight set has {len(beats)} beats, expected {WEIGHT_BEATS}")
    check_last(beats, [WEIGHT_BEATS - 1], "weight")
    taps = np.zeros((TAPS, OUTPUT_CHANNELS, INPUT_CHANNELS), dtype=np.int64)
    for index, beat in enumerate(beats):
        tap, group, pair = index // 64, (index // 8) % 8, index % 8
        values = unpack_beat(beat)
        taps[tap, 2 * pair, 4 * group:4 * group + 4] = values[:4]
        taps[tap, 2 * pair + 1, 4 * group:4 * group + 4] = values[4:]
    return taps


def walk_accumulate(width, height, depth, coarse_beats, weight_taps):
    check_size(width, height, depth)
    count = coarse_beat_count(width, height, depth)
    if len(coarse_beats) != count:
        raise ValueError(f"coarse stream has {len(coarse_beats)} beats, expected {count}")
    check_last(coarse_beats, [count - 1], "coarse")
    beats = iter(coarse_beats)

    for y, z, strip in strips(width, height, depth):
        first = POSITIONS * strip

        # Window fill
        # Column W and rows outside the volume are never sent and stay zero.
        window = np.zeros((POSITIONS + 1, 4, INPUT_CHANNELS), dtype=np.int64)
        for x in strip_columns(strip, width):
            for row in window_rows(y, z, height, depth):
                for beat in range(4):
                    window[x - first, row, 8 * beat:8 * beat + 8] = unpack_beat(next(beats))

        # Phases and taps
        acc = np.zeros((2, 2, 2 * POSITIONS, OUTPUT_CHANNELS), dtype=np.int64)
        for phase in range(8):
            px, py, pz = phase & 1, (phase >> 1) & 1, phase >> 2
            for tap, dx, row in phase_taps(phase):
                for position in range(POSITIONS):
                    acc[pz, py, 2 * position + px] += weight_taps[tap] @ window[position + dx, row]

        if acc.min() < -(1 << (ACC_BITS - 1)) or acc.max() >= 1 << (ACC_BITS - 1):
            raise OverflowError(f"accumulator leaves {ACC_BITS} bits in window ({y}, {z}) strip {strip}")
        yield y, z, strip, acc


def walk(width, height, depth, coarse_beats, weight_taps, skip_beats, mult, shift, mask):
    check_size(width, height, depth)
    count = fine_beat_count(width, height, depth)
    if len(skip_beats) != count:
        raise ValueError(f"skip stream has {len(skip_beats)} beats, expected {count}")
    check_last(skip_beats, range(STRIP_BEATS - 1, count, STRIP_BEATS), "skip")
    skips = iter(skip_beats)

    fine = []
    for _, _, _, acc in walk_accumulate(width, height, depth, coarse_beats, weight_taps):
        for voxel in acc.reshape(STRIP_VOXELS, OUTPUT_CHANNELS):
            skip = np.concatenate((unpack_beat(next(skips)), unpack_beat(next(skips))))
            result = []
            for channel in range(OUTPUT_CHANNELS):
                if (mask >> channel) & 1:
                    result.append(0)
                    continue
                q = requantize_scalar(int(voxel[channel]), int(mult[channel]), int(shift[channel]))
                result.append(activate_scalar(q, int(skip[channel])))
            fine += [pack_beat(result[:8]), pack_beat(result[8:])]
        fine[-1] |= LAST
    return fine
