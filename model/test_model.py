import filecmp
import pathlib
import re

import numpy as np
import pytest

import dcv_model as model
import gen_cases

CASES_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "vectors"

# Layouts the block-level testbench relies on: (width, height, depth, new weight set) per job
CASE_LAYOUT = {
    "workload": [(16, 8, 8, 1)],
    "wide": [(64, 4, 4, 1)],
    "edge": [(16, 1, 1, 1), (64, 1, 1, 0)],
    "stall": [(32, 3, 2, 1)],
    "layers": [(16, 2, 2, 1), (16, 2, 2, 1)],
    "mask": [(16, 2, 2, 1), (16, 2, 2, 1)],
    "reset": [(16, 1, 2, 1), (16, 1, 2, 1), (16, 1, 2, 1)],
}


def random_layer(rng):
    weights = rng.integers(-128, 128, size=(16, 32, 3, 3, 3))
    mult = [int(m) for m in rng.integers(0, 1 << 16, size=16)]
    shift = [int(s) for s in rng.integers(12, 32, size=16)]
    return weights, mult, shift


def walk_volume(coarse, skip, weights, mult, shift, mask):
    depth, height, width, _ = coarse.shape
    taps = model.unpack_weight_stream(model.weight_stream(weights))
    return model.walk(width, height, depth, model.coarse_stream(coarse), taps, model.fine_stream(skip),
                      mult, shift, mask)


def walk_acc_volume(coarse, weights):
    depth, height, width, _ = coarse.shape
    taps = model.unpack_weight_stream(model.weight_stream(weights))
    acc = np.zeros((2 * depth, 2 * height, 2 * width, 16), dtype=np.int64)
    for y, z, strip, strip_acc in model.walk_accumulate(width, height, depth, model.coarse_stream(coarse), taps):
        acc[2 * z:2 * z + 2, 2 * y:2 * y + 2, 32 * strip:32 * strip + 32] = strip_acc
    return acc


# REQUANTIZATION

REQUANT_TABLE = [
    # acc, mult, shift, q
    (5, 3, 0, 15),
    (-50, 3, 0, -128),
    (127, 1, 0, 127),
    (128, 1, 0, 127),
    (-128, 1, 0, -128),
    (-129, 1, 0, -128),
    (3, 1, 1, 2),
    (-3, 1, 1, -1),
    (1, 1, 1, 1),
    (-1, 1, 1, 0),
    (-5, 1, 1, -2),
    (6, 1, 2, 2),
    (-6, 1, 2, -1),
    (-7, 1, 2, -2),
    (10000, 1, 7, 78),
    (100, 100, 7, 78),
    (-100, 100, 7, -78),
    (1 << 30, 1, 31, 1),
    ((1 << 30) - 1, 1, 31, 0),
    (-(1 << 30), 1, 31, 0),
    (-(1 << 30) - 1, 1, 31, -1),
    (1 << 22, 65535, 31, 127),
    (-(1 << 22), 65535, 31, -128),
    (-(1 << 22), 32768, 31, -64),
    (8388607, 65535, 31, 127),
    (-8388608, 65535, 31, -128),
    (8388607, 65535, 0, 127),
    (-8388608, 1, 0, -128),
    (0, 65535, 31, 0),
    (1000, 0, 5, 0),
]


@pytest.mark.parametrize("acc, mult, shift, q", REQUANT_TABLE)
def test_requantize_table(acc, mult, shift, q):
    assert model.requantize_scalar(acc, mult, shift) == q
    assert int(model.requantize(acc, mult, shift)) == q


def test_requantize_vector_matches_table():
    acc, mult, shift, q = (np.array(column) for column in zip(*REQUANT_TABLE))
    assert model.requantize(acc, mult, shift).tolist() == q.tolist()


@pytest.mark.parametrize("q, skip, y", [
    (100, 100, 127),
    (-100, -100, 0),
    (-5, 4, 0),
    (-5, 6, 1),
    (127, -128, 0),
    (127, 127, 127),
    (-128, 127, 0),
    (0, 0, 0),
    (50, -20, 30),
    (-128, -128, 0),
])
def test_activation_table(q, skip, y):
    assert model.activate_scalar(q, skip) == y
    assert int(model.activate(q, skip)) == y


def test_requantize_paths_agree_on_random_data():
    rng = np.random.default_rng(11)
    acc = rng.integers(-(1 << 23), 1 << 23, size=20000)
    mult = rng.integers(0, 1 << 16, size=20000)
    shift = rng.integers(0, 32, size=20000)
    vector = model.requantize(acc, mult, shift)
    scalar = [model.requantize_scalar(int(a), int(m), int(s)) for a, m, s in zip(acc, mult, shift)]
    assert vector.tolist() == scalar


# HAND-WORKED VOLUME

def hand_volume():
    coarse = np.zeros((1, 1, 16, 32), dtype=np.int64)
    coarse[0, 0, 0, 0] = 3
    coarse[0, 0, 1, 0] = -2
    coarse[0, 0, 15, 0] = 1
    coarse[0, 0, 2, 31] = 6

    weights = np.zeros((16, 32, 3, 3, 3), dtype=np.int64)
    weights[0, 0, 1, 1] = [5, 7, 11]
    weights[0, 0, 1, 2, 1] = 4
    weights[0, 0, 2, 1, 1] = -1
    weights[9, 31, 1, 1, 1] = -3
    return coarse, weights


def hand_acc():
    acc = np.zeros((2, 2, 32, 16), dtype=np.int64)
    acc[0, 0, [0, 1, 2, 3, 29, 30, 31], 0] = [21, 23, -14, -22, 5, 7, 11]
    acc[0, 1, [0, 2, 30], 0] = [12, -8, 4]
    acc[1, 0, [0, 2, 30], 0] = [-3, 2, -1]
    acc[0, 0, 4, 9] = -18
    return acc


def test_hand_case_scatter():
    coarse, weights = hand_volume()
    assert np.array_equal(model.scatter_accumulate(coarse, weights), hand_acc())


def test_hand_case_walk():
    coarse, weights = hand_volume()
    assert np.array_equal(walk_acc_volume(coarse, weights), hand_acc())


def test_hand_case_output():
    coarse, weights = hand_volume()
    skip = np.zeros((2, 2, 32, 16), dtype=np.int64)
    skip[0, 0, 0, 0] = 120
    skip[0, 0, 1, 0] = -30
    skip[1, 1, 5, 3] = 9
    expected = np.zeros((2, 2, 32, 16), dtype=np.int64)
    expected[0, 0, [0, 29, 30, 31], 0] = [127, 5, 7, 11]
    expected[0, 1, [0, 30], 0] = [12, 4]
    expected[1, 0, 2, 0] = 2
    expected[1, 1, 5, 3] = 9

    mult, shift = [1] * 16, [0] * 16
    assert np.array_equal(model.reference_output(coarse, skip, weights, mult, shift, 0), expected)
    assert walk_volume(coarse, skip, weights, mult, shift, 0) == model.fine_stream(expected)

    expected[..., 3] = 0
    assert np.array_equal(model.reference_output(coarse, skip, weights, mult, shift, 1 << 3), expected)
    assert walk_volume(coarse, skip, weights, mult, shift, 1 << 3) == model.fine_stream(expected)


def test_accumulator_extremes():
    coarse = np.full((2, 2, 16, 32), -128)
    weights = np.full((16, 32, 3, 3, 3), -128)
    acc = model.scatter_accumulate(coarse, weights)
    assert acc[1, 1, 1, 0] == 8 * 32 * 16384
    assert acc.max() == 1 << 22
    assert np.array_equal(walk_acc_volume(coarse, weights), acc)

    coarse = np.full((2, 2, 16, 32), 127)
    acc = model.scatter_accumulate(coarse, weights)
    assert acc.min() == -8 * 32 * 127 * 128
    assert np.array_equal(walk_acc_volume(coarse, weights), acc)


def test_tap_count_per_phase():
    assert [len(model.phase_taps(phase)) for phase in range(8)] == [1, 2, 2, 4, 2, 4, 4, 8]
    assert sorted(tap for phase in range(8) for tap, _, _ in model.phase_taps(phase)) == list(range(27))


# TWO MODELS ON RANDOM DATA

@pytest.mark.parametrize("width, height, depth, seed", [
    (16, 1, 1, 1),
    (16, 2, 3, 2),
    (32, 3, 1, 3),
    (48, 1, 4, 4),
    (64, 2, 2, 5),
    (16, 4, 4, 6),
])
def test_scatter_matches_walk(width, height, depth, seed):
    rng = np.random.default_rng(seed)
    coarse = rng.integers(-128, 128, size=(depth, height, width, 32))
    skip = rng.integers(-128, 128, size=(2 * depth, 2 * height, 2 * width, 16))
    weights, mult, shift = random_layer(rng)
    mask = int(rng.integers(0, 1 << 16))

    assert np.array_equal(model.scatter_accumulate(coarse, weights), walk_acc_volume(coarse, weights))
    fine = model.reference_output(coarse, skip, weights, mult, shift, mask)
    assert walk_volume(coarse, skip, weights, mult, shift, mask) == model.fine_stream(fine)


# STREAM ORDER

def labelled_coarse(width, height, depth):
    coarse = np.zeros((depth, height, width, 32), dtype=np.int64)
    for z in range(depth):
        for y in range(height):
            for x in range(width):
                for beat in range(4):
                    coarse[z, y, x, 8 * beat:8 * beat + 4] = [x, y, z, beat]
    return coarse


def test_coarse_stream_order():
    beats = model.coarse_stream(labelled_coarse(32, 2, 1))
    assert len(beats) == 396 == model.coarse_beat_count(32, 2, 1)
    label = {index: tuple(model.unpack_beat(beats[index])[:4]) for index in range(len(beats))}
    assert label[0] == (0, 0, 0, 0)
    assert label[3] == (0, 0, 0, 3)
    assert label[4] == (0, 1, 0, 0)
    assert label[8] == (1, 0, 0, 0)
    assert label[128] == (16, 0, 0, 0)
    assert label[132] == (16, 1, 0, 0)
    assert label[136] == (16, 0, 0, 0)
    assert label[263] == (31, 1, 0, 3)
    assert label[264] == (0, 1, 0, 0)
    assert label[268] == (1, 1, 0, 0)
    assert label[328] == (16, 1, 0, 0)
    assert label[332] == (16, 1, 0, 0)
    assert label[336] == (17, 1, 0, 0)
    assert label[395] == (31, 1, 0, 3)
    assert [index for index, beat in enumerate(beats) if beat & model.LAST] == [395]


def test_coarse_stream_rows_in_depth():
    beats = model.coarse_stream(labelled_coarse(16, 2, 2))
    assert len(beats) == 16 * 4 * (4 + 2 + 2 + 1)
    assert [tuple(model.unpack_beat(beats[4 * row])[:3]) for row in range(4)] == [
        (0, 0, 0), (0, 1, 0), (0, 0, 1), (0, 1, 1)]
    assert tuple(model.unpack_beat(beats[256])[:3]) == (0, 1, 0)
    assert tuple(model.unpack_beat(beats[264])[:3]) == (1, 1, 0)


def test_weight_stream_order():
    weights = np.zeros((16, 32, 3, 3, 3), dtype=np.int64)
    weights[0, 0, 0, 0, 0] = -1
    weights[3, 13, 1, 2, 0] = 77
    weights[15, 31, 2, 2, 2] = 127
    weights[4, 2, 0, 0, 1] = -128
    beats = model.weight_stream(weights)
    nonzero = {index: beat for index, beat in enumerate(beats) if beat}
    assert nonzero == {
        0: 0xFF,
        64 + 2: 0x80 << 16,
        985: 0x4D << 40,
        1727: 0x7F << 56 | model.LAST,
    }
    assert np.array_equal(model.unpack_weight_stream(beats),
                          weights.reshape(16, 32, 27).transpose(2, 0, 1))


def test_fine_stream_order():
    volume = np.zeros((2, 2, 64, 16), dtype=np.int64)
    for z in range(2):
        for y in range(2):
            for x in range(64):
                volume[z, y, x, 0:3] = [x, y, z]
                volume[z, y, x, 8:11] = [x, y, z + 100]
    beats = model.fine_stream(volume)
    assert len(beats) == 512 == model.fine_beat_count(32, 1, 1)
    label = {index: tuple(model.unpack_beat(beats[index])[:3]) for index in range(len(beats))}
    assert label[0] == (0, 0, 0)
    assert label[1] == (0, 0, 100)
    assert label[2] == (1, 0, 0)
    assert label[62] == (31, 0, 0)
    assert label[64] == (0, 1, 0)
    assert label[128] == (0, 0, 1)
    assert label[255] == (31, 1, 101)
    assert label[256] == (32, 0, 0)
    assert label[511] == (63, 1, 101)
    assert [index for index, beat in enumerate(beats) if beat & model.LAST] == [255, 511]


def test_registers():
    assert model.size_register(64, 4, 4) == 0x030303
    assert model.size_register(16, 1, 1) == 0
    assert model.size_register(48, 64, 2) == 0x013F02
    assert model.decode_size(0x013F02) == (48, 64, 2)
    assert model.decode_size(0xFFC0C0FC) == (16, 1, 1)
    assert model.decode_size(0xFFFFFFFF) == (64, 64, 64)
    assert model.quant_register(0xFFFF, 31) == 0x1FFFFF
    assert model.quant_register(1, 0) == 1


@pytest.mark.parametrize("width, height, depth", [(8, 1, 1), (80, 1, 1), (16, 0, 1), (16, 1, 65), (24, 2, 2)])
def test_illegal_sizes_are_refused(width, height, depth):
    with pytest.raises(ValueError):
        model.size_register(width, height, depth)


def test_walk_refuses_bad_streams():
    rng = np.random.default_rng(21)
    coarse = rng.integers(-128, 128, size=(1, 1, 16, 32))
    skip = rng.integers(-128, 128, size=(2, 2, 32, 16))
    weights, mult, shift = random_layer(rng)
    taps = model.unpack_weight_stream(model.weight_stream(weights))
    coarse_beats = model.coarse_stream(coarse)
    skip_beats = model.fine_stream(skip)

    with pytest.raises(ValueError):
        model.walk(16, 1, 1, coarse_beats[:-1], taps, skip_beats, mult, shift, 0)
    with pytest.raises(ValueError):
        model.walk(16, 1, 1, [beat & ~model.LAST for beat in coarse_beats], taps, skip_beats, mult, shift, 0)
    with pytest.raises(ValueError):
        model.walk(16, 1, 1, coarse_beats, taps, skip_beats[:-1] + [skip_beats[-1] & ~model.LAST],
                   mult, shift, 0)
    with pytest.raises(ValueError):
        model.unpack_weight_stream(model.weight_stream(weights)[1:])


# COMMITTED VECTORS

def read_hex(path, digits):
    lines = path.read_text().splitlines()
    assert lines[0].startswith(f"// Generated by {gen_cases.GENERATOR}"), f"{path} lacks the generator line"
    for line in lines[1:]:
        assert re.fullmatch(f"[0-9a-f]{{{digits}}}", line), f"{path}: bad line {line!r}"
    return [int(line, 16) for line in lines[1:]]


def committed_cases():
    if not CASES_FOLDER.is_dir():
        pytest.fail(f"{CASES_FOLDER} is missing")
    return sorted(entry.name for entry in CASES_FOLDER.iterdir())


def test_committed_case_list():
    assert committed_cases() == sorted(gen_cases.CASES)


def test_committed_size():
    total = sum(path.stat().st_size for path in CASES_FOLDER.rglob("*") if path.is_file())
    assert 0 < total < 6_000_000


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_replays(name):
    folder = CASES_FOLDER / name
    if not folder.is_dir():
        pytest.fail(f"{folder} is missing")
    counts = read_hex(folder / "jobs.hex", 8)
    jobs = counts[0]
    assert len(counts) == 1 + 3 * jobs
    expected_files = {"jobs.hex"}

    taps = None
    layout = []
    for job in range(jobs):
        config = read_hex(folder / f"job{job}_config.hex", 8)
        assert len(config) == 19
        width, height, depth = model.decode_size(config[0])
        assert model.size_register(width, height, depth) == config[0]
        mask = config[1]
        mult = [value & 0xFFFF for value in config[2:18]]
        shift = [value >> 16 for value in config[2:18]]
        assert all(value >> 21 == 0 for value in config[2:18])
        assert config[18] in (0, 1)
        expected_files |= {f"job{job}_{kind}.hex" for kind in ("config", "coarse", "skip", "fine")}
        if config[18]:
            expected_files.add(f"job{job}_weights.hex")
            taps = model.unpack_weight_stream(read_hex(folder / f"job{job}_weights.hex", 17))
        assert taps is not None, "first job sends no weight set"

        coarse = read_hex(folder / f"job{job}_coarse.hex", 17)
        skip = read_hex(folder / f"job{job}_skip.hex", 17)
        fine = read_hex(folder / f"job{job}_fine.hex", 17)
        assert counts[1 + 3 * job:4 + 3 * job] == [len(coarse), len(skip), len(fine)]
        assert model.walk(width, height, depth, coarse, taps, skip, mult, shift, mask) == fine
        layout.append((width, height, depth, config[18], mask))

    assert {entry.name for entry in folder.iterdir()} == expected_files
    if name in CASE_LAYOUT:
        assert [entry[:4] for entry in layout] == CASE_LAYOUT[name]
    else:
        assert len(layout) == 3
        assert all(width <= 48 and height <= 4 and depth <= 4 and new for width, height, depth, new, _ in layout)
    if name == "mask":
        assert [entry[4] for entry in layout] == [0, 0xFF00]
    if name == "workload":
        assert layout[0][4] == 0


def test_committed_cases_are_current(tmp_path):
    committed_cases()
    gen_cases.generate(tmp_path / "cases")
    comparison = filecmp.dircmp(CASES_FOLDER, tmp_path / "cases")
    stale = []
    for name in sorted(gen_cases.CASES):
        files = sorted(path.name for path in (tmp_path / "cases" / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(CASES_FOLDER / name, tmp_path / "cases" / name, files,
                                                   shallow=False)
        stale += [f"{name}/{file}" for file in mismatch + errors]
    assert not comparison.left_only and not comparison.right_only
    assert not stale, f"stale vectors, rerun {gen_cases.GENERATOR}: {stale[:6]}"
