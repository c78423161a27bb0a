# ============================================================================
# test_model.py   checks of the reference model against hand values
# ============================================================================

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import loure_tical_model as reference
from gen_cases import TAPS as CASE_TAPS

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                     "tests", "cases")


def constant(code):
    return reference.pack_samples([code] * 4, 12)


def load_set(model, taps, offsets):
    for p in range(4):
        for j, value in enumerate(taps):
            model.write(reference.ADDR_SHADOW + 8 * p + j, value)
        model.write(reference.ADDR_SHADOW_OFF + p, offsets[p])
    model.write(reference.ADDR_CTRL, reference.CTRL_SWAP)


# ----------------------------------------------------------------------------
# Offset subtraction at the clip codes
# ----------------------------------------------------------------------------

def test_clip_codes_saturate():
    assert reference.correct_sample(-2048, 2) == -8192
    assert reference.correct_sample(2047, -6) == 8191
    assert reference.correct_sample(2047, -2) == 8190

    model = reference.Model()
    load_set(model, [0, 0, 256, 0, 0, 0], [2, -6, -2, 2])
    codes = reference.pack_samples([-2048, 2047, 2047, -2048], 12)
    model.step(codes, frame=1)
    output = model.step(codes)
    assert reference.unpack_samples(output, 14) == [-8192, 8191, 8190, -8192]


# ----------------------------------------------------------------------------
# Identity taps at every TAPS
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("taps", [4, 5, 6, 7, 8])
def test_identity_taps(taps):
    model = reference.Model(taps)
    assert model.active_taps[0][(taps + 1) // 2 - 1] == 256
    codes = [[(37 * t + 501 * p) % 4096 - 2048 for p in range(4)] for t in range(20)]
    outputs = [model.step(reference.pack_samples(c, 12)) for c in codes]
    for t in range(19):
        assert reference.unpack_samples(outputs[t + 1], 14) == [4 * x for x in codes[t]]


# ----------------------------------------------------------------------------
# Swap boundary at TAPS = 6
# ----------------------------------------------------------------------------

def test_swap_boundary():
    # old taps read y[n+3], new taps read y[n-2], and the new offset is 2 LSB
    model = reference.Model()
    load_set(model, [0, 0, 0, 0, 0, 256], [0, 0, 0, 0])
    model.step(constant(10), frame=1)
    load_set(model, [256, 0, 0, 0, 0, 0], [8, 8, 8, 8])
    for _ in range(4):
        model.step(constant(10))

    outputs = [model.step(constant(10), frame=int(t == 0)) for t in range(-1, 3)]
    cycles = [reference.unpack_samples(value, 14) for value in outputs[1:]]
    assert cycles[0] == [40, 32, 32, 32]
    assert cycles[1] == [40, 40, 32, 32]
    assert cycles[2] == [32, 32, 32, 32]


# ----------------------------------------------------------------------------
# One estimator update
# ----------------------------------------------------------------------------

def test_estimator_update():
    model = reference.Model()
    for p in range(4):
        for i in range(reference.ENTRIES):
            model.write(reference.ADDR_TEMPLATE + reference.ENTRIES * p + i, 16 | (100 << 16))
    model.write(reference.ADDR_POLY + 4 * 3 + 1, 8192)
    model.write(reference.ADDR_POLY + 4 * 3 + 2, 4096)
    model.write(reference.ADDR_AVG_CFG, 0)
    model.write(reference.ADDR_STEP, 9 | (10 << 8) | (6 << 16))
    model.write(reference.ADDR_CTRL, reference.CTRL_LOOP)

    # corrected samples are 20, so every residual is 20 - 16 = 4
    for t in range(600):
        model.step(constant(5), mark=int(t == 10))
    model.poll(reference.ADDR_STATUS, reference.WAIT | 0x10, 0x1F)

    # S0 = 2048, S1 = 32768, S2 = 204800, q = 312, v[3] = -800 + 39
    assert model.read(reference.ADDR_SHADOW_OFF) == 4
    assert model.read(reference.ADDR_SHADOW + 2) == 256
    assert model.read(reference.ADDR_SHADOW + 3) == reference.word(-12)
    assert model.read(reference.ADDR_SHADOW + 4) == 0
    assert model.read(reference.ADDR_HISTORY + 16) == 1
    assert model.read(reference.ADDR_HISTORY + 17) == (16352 << 16) | 4
    assert model.read(reference.ADDR_HISTORY + 21) == reference.word(-3200)
    assert model.read(reference.ADDR_HISTORY + 25) == 2048
    assert model.read(reference.ADDR_GAIN) == 0x4000

    model.step(frame=1)
    assert model.read(reference.ADDR_GAIN) == 16352
    assert model.read(reference.ADDR_SKEW) == reference.word(-3200)


# ----------------------------------------------------------------------------
# Swap count
# ----------------------------------------------------------------------------

def test_swap_count():
    model = reference.Model()
    assert model.read(reference.ADDR_SWAP_COUNT) == 0

    # a frame with no swap pending counts nothing
    model.step(frame=1)
    assert model.read(reference.ADDR_SWAP_COUNT) == 0

    load_set(model, [0, 0, 256, 0, 0, 0], [1, 2, 3, 4])
    model.step(frame=1)
    model.step(frame=1)
    assert model.read(reference.ADDR_SWAP_COUNT) == 1

    # cancelled, then refused outside IDLE
    model.write(reference.ADDR_CTRL, reference.CTRL_SWAP)
    model.write(reference.ADDR_CTRL, reference.CTRL_CANCEL)
    model.step(frame=1)
    assert model.read(reference.ADDR_SWAP_COUNT) == 1
    model.write(reference.ADDR_SWAP_COUNT, 0xFFFFFFFF)
    assert model.read(reference.ADDR_SWAP_COUNT) == 1
    assert model.read(reference.ADDR_ERROR) == 0

    # wraps from 65535 to 0, upper half 0
    model.swap_count = 0xFFFF
    model.write(reference.ADDR_CTRL, reference.CTRL_SWAP)
    model.step(frame=1)
    assert model.read(reference.ADDR_SWAP_COUNT) == 0

    model.write(reference.ADDR_CTRL, reference.CTRL_SWAP)
    model.step(frame=1)
    assert model.read(reference.ADDR_SWAP_COUNT) == 1
    model.reset()
    assert model.read(reference.ADDR_SWAP_COUNT) == 0
    assert model.read(reference.ADDR_ID) == 0x4C540101


def test_swap_count_estimator():
    model = reference.Model()
    for p in range(4):
        for i in range(reference.ENTRIES):
            model.write(reference.ADDR_TEMPLATE + reference.ENTRIES * p + i, 0)
    model.write(reference.ADDR_CTRL, reference.CTRL_LOOP)
    for t in range(600):
        model.step(mark=int(t == 10))
    model.poll(reference.ADDR_STATUS, reference.WAIT | 0x10, 0x1F)
    assert model.read(reference.ADDR_SWAP_COUNT) == 0

    model.write(reference.ADDR_CTRL, 0)
    model.step(frame=1)
    assert model.read(reference.ADDR_STATUS) & 0x17 == reference.IDLE
    assert model.read(reference.ADDR_SWAP_COUNT) == 1


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

def test_fir_random_formula():
    # Recompute fir_random from the formulas alone, without the model's pipeline.
    folder = os.path.join(CASES, "fir_random")
    centre = reference.centre_tap(CASE_TAPS)
    identity = [256 if j == centre else 0 for j in range(CASE_TAPS)]
    taps = [list(identity) for _ in range(4)]
    offsets = [0] * 4
    for value in reference.read_hex(os.path.join(folder, "pre.hex")):
        op, address, data, _ = reference.split_access(value)
        if op == reference.OP_WRITE and 0x40 <= address < 0x60:
            taps[(address - 0x40) // 8][(address - 0x40) % 8] = reference.sign_extend(data, 10)
        if op == reference.OP_WRITE and 0x60 <= address < 0x64:
            offsets[address - 0x60] = reference.sign_extend(data, 14)

    stream = reference.read_hex(os.path.join(folder, "stream.hex"))
    expect = reference.read_hex(os.path.join(folder, "expect.hex"))
    count, lines = stream[0], stream[2:]
    swap = next(t for t in range(count) if (lines[t] >> 48) & 1)

    samples = {}
    for t in range(-2, count + 1):
        codes = reference.unpack_samples(lines[t], 12) if 0 <= t < count else [0] * 4
        for p in range(4):
            offset = offsets[p] if t >= swap else 0
            samples[4 * t + p] = reference.correct_sample(codes[p], offset)

    for t in range(count):
        check = expect[2 + t]
        assert check >> 56
        for p in range(4):
            n = 4 * t + p
            c = taps[p] if t >= swap else identity
            total = sum(c[j] * samples[n - centre + j] for j in range(CASE_TAPS))
            value = reference.saturate((total + 128) >> 8, 14)
            assert reference.sign_extend(check >> (14 * p), 14) == value, (t, p)


@pytest.mark.parametrize("case", ["fir_random", "cancel"])
def test_case_replay(case):
    assert reference.run_case(os.path.join(CASES, case), taps=CASE_TAPS, timing=reference.FAST_TIMING) == []
