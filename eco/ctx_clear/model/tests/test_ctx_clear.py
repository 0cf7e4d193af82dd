"""Context clear in the block model and its vectors."""

import filecmp
import random

import pytest

from model import ctx_clear_vectors
from model.huambo import Huambo, unpack_coefficients
from model.vectors import beat_word

SQRT_LAMBDA = ctx_clear_vectors.SQRT_LAMBDA
COEFFICIENTS = unpack_coefficients([ctx_clear_vectors.COEFFICIENT] * 3)


@pytest.fixture(scope="module")
def model():
    return Huambo()


def _block(rng, scale=6000):
    beats = []
    for _ in range(4):
        samples = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)]
        beats.append(beat_word(samples))
    return beats


def _update(model, tag, block):
    result = None
    for word in block:
        result = model.beat(tag, word, COEFFICIENTS, SQRT_LAMBDA)
    return result[1]


def test_cleared_context_acts_as_never_written(model):
    rng = random.Random(1)
    blocks = [_block(rng) for _ in range(3)]
    model.reset_core()
    _update(model, 7, blocks[0])
    _update(model, 7, blocks[1])
    model.clear(7)
    after_clear = _update(model, 7, blocks[2])
    model.reset_core()
    assert _update(model, 7, blocks[2]) == after_clear


def test_clear_changes_the_next_update(model):
    rng = random.Random(2)
    blocks = [_block(rng) for _ in range(2)]
    model.reset_core()
    _update(model, 7, blocks[0])
    kept = _update(model, 7, blocks[1])
    model.reset_core()
    _update(model, 7, blocks[0])
    model.clear(7)
    assert _update(model, 7, blocks[1]) != kept


def test_other_subbands_keep_their_contexts(model):
    rng = random.Random(3)
    blocks = [_block(rng) for _ in range(4)]
    model.reset_core()
    _update(model, 7, blocks[0])
    _update(model, 9, blocks[1])
    model.clear(7)
    model.clear(8)
    with_clears = _update(model, 9, blocks[2]), _update(model, 6, blocks[3])
    model.reset_core()
    _update(model, 7, blocks[0])
    _update(model, 9, blocks[1])
    assert (_update(model, 9, blocks[2]), _update(model, 6, blocks[3])) == with_clears


def test_two_clears_act_as_one(model):
    rng = random.Random(4)
    blocks = [_block(rng) for _ in range(2)]
    model.reset_core()
    _update(model, 200, blocks[0])
    model.clear(200)
    once = _update(model, 200, blocks[1])
    model.reset_core()
    _update(model, 200, blocks[0])
    model.clear(200)
    model.clear(200)
    assert _update(model, 200, blocks[1]) == once


def test_clear_of_a_subband_never_written(model):
    rng = random.Random(5)
    blocks = [_block(rng) for _ in range(2)]
    model.reset_core()
    model.clear(0)
    model.clear(255)
    cleared = _update(model, 0, blocks[0]), _update(model, 0, blocks[1])
    model.reset_core()
    assert (_update(model, 0, blocks[0]), _update(model, 0, blocks[1])) == cleared


def test_clear_keeps_the_open_block_and_dropped(model):
    rng = random.Random(6)
    blocks = [_block(rng) for _ in range(2)]
    model.reset_core()
    _update(model, 12, blocks[0])
    for word in blocks[1][:3]:
        assert model.beat(12, word, COEFFICIENTS, SQRT_LAMBDA) is None
    model.clear(12)
    tag, columns = model.beat(12, blocks[1][3], COEFFICIENTS, SQRT_LAMBDA)
    assert tag == 12 and model.dropped == 0
    model.reset_core()
    assert _update(model, 12, blocks[1]) == columns


def test_update_during_a_clear_completes_from_the_old_context(model):
    rng = random.Random(7)
    blocks = [_block(rng) for _ in range(3)]
    model.reset_core()
    _update(model, 30, blocks[0])
    old = _update(model, 30, blocks[1])

    # A clear between the context read and write of update k: k as usual, k + 1 cleared
    model.reset_core()
    _update(model, 30, blocks[0])
    assert _update(model, 30, blocks[1]) == old
    model.clear(30)
    following = _update(model, 30, blocks[2])
    model.reset_core()
    assert _update(model, 30, blocks[2]) == following


def test_clear_rejects_subbands_out_of_range(model):
    for subband in (-1, 256):
        with pytest.raises(ValueError):
            model.clear(subband)


def test_vectors_up_to_date(tmp_path):
    ctx_clear_vectors.main(["--output", str(tmp_path)])
    for name in ctx_clear_vectors.RUNS:
        for file in ("params.hex", "records.hex"):
            generated = tmp_path / name / file
            committed = ctx_clear_vectors.OUTPUT / name / file
            assert committed.exists(), f"{committed} is missing"
            assert filecmp.cmp(generated, committed, shallow=False), f"{committed} is out of date"


def test_record_layout(tmp_path):
    ctx_clear_vectors.main(["--output", str(tmp_path), "repeat", "reset_ring"])
    for name in ("repeat", "reset_ring"):
        folder = tmp_path / name
        params = [int(line, 16) for line in (folder / "params.hex").read_text().split()]
        lines = [int(line, 16) for line in (folder / "records.hex").read_text().split()]
        assert params[0] == SQRT_LAMBDA and len(lines) == 9 * params[4]
        for index in range(params[4]):
            header, *rest = lines[9 * index:9 * index + 9]
            role = (header >> 8) & 0xFF
            differ = (header >> 20) & 1
            assert role in (1, 2, 3, 4, 5) and (header >> 16) & 0xF == 4
            first, second = rest[4:6], rest[6:8]
            assert differ == int(first != second)
            if differ:
                assert role in (2, 3) and first[0] != second[0]


def test_sweep_targets_have_two_histories():
    script = ctx_clear_vectors.RUNS["repeat"]()
    targets = [record for record in script.records if record["role"] == ctx_clear_vectors.TARGET]
    assert len(targets) == len(ctx_clear_vectors.READ_OFFSETS) + len(ctx_clear_vectors.WRITE_OFFSETS)
    assert all(record["branches"][0] != record["branches"][1] for record in targets)


def test_status_clear_rounds_cover_every_subband():
    script = ctx_clear_vectors.RUNS["reset_core"]()
    rounds = ctx_clear_vectors.PRIMED_RESETS
    records = script.records[-256 * (rounds + 1):]
    for number in range(rounds + 1):
        chunk = records[256 * number:256 * (number + 1)]
        assert sorted(record["tag"] for record in chunk) == list(range(256))
        role = ctx_clear_vectors.PRIME if number == 0 else ctx_clear_vectors.TARGET
        assert all(record["role"] == role for record in chunk)
        if number > 0:
            assert all(record["branches"][0][0] != record["branches"][1][0] for record in chunk)
