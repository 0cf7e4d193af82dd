"""Illegal words and the diagonal assertion."""

import pytest

from model.engine import EXPSET, Engine, EngineError, a_address, empty_context, encode

LANES = 4


def _word(lanes=(), **control):
    return encode(list(lanes), control, LANES)


def _rom(write_lane, data_step=4):
    # EXPSET, one write-back into A[0][0], then ctx_wr
    rom = [_word() for _ in range(12)]
    rom[4] = _word(exp_op=EXPSET)
    rom[data_step] = _word([write_lane], exp_op=EXPSET) if data_step == 4 else _word([write_lane])
    rom[11] = _word(ctx_wr=1, out=1, done=1)
    return rom


def _snapshots(value):
    return [[value] * 4 for _ in range(4)]


def test_rejects_read_only_destination():
    for destination in (0, 1, 96, 111, 127):
        with pytest.raises(EngineError):
            Engine([_word([{"en": 1, "a": 1, "b": 1, "wb": 1, "dst": destination}], done=1)], LANES)


def test_rejects_two_writes_in_one_step():
    lane = {"en": 1, "a": 1, "b": 1, "wb": 1, "dst": 50}
    rom = [_word() for _ in range(8)]
    rom[0] = _word([lane, lane])
    rom[7] = _word(done=1)
    with pytest.raises(EngineError, match="two writes"):
        Engine(rom, LANES).run(_snapshots((0, 0)), 32767, empty_context())


def test_diagonal_real_passes():
    lane = {"en": 1, "a": 2, "b": 1, "wb": 1, "dst": a_address(0, 0)}
    result = Engine(_rom(lane), LANES).run(_snapshots((100, 0)), 16384, empty_context())
    assert result["context"]["r"][0][0] == (16384, 0)


def test_diagonal_complex_fails():
    lane = {"en": 1, "a": a_address(4, 0), "b": 1, "wb": 1, "dst": a_address(0, 0)}
    with pytest.raises(EngineError, match="not real and non-negative"):
        Engine(_rom(lane), LANES).run(_snapshots((100, 200)), 16384, empty_context())


def test_diagonal_negative_fails():
    lane = {"en": 1, "a": 2, "b": 1, "neg": 1, "wb": 1, "dst": a_address(0, 0)}
    with pytest.raises(EngineError, match="not real and non-negative"):
        Engine(_rom(lane), LANES).run(_snapshots((100, 0)), 16384, empty_context())


def test_stale_read_fails():
    lane = {"en": 1, "a": 60, "b": 1, "wb": 1, "dst": 61}
    rom = [_word() for _ in range(10)]
    rom[5] = _word([lane])
    rom[9] = _word(done=1)
    with pytest.raises(EngineError, match="before it was written"):
        Engine(rom, LANES).run(_snapshots((0, 0)), 32767, empty_context())
