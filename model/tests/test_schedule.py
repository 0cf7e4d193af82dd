"""Schedule hazard check and ROM execution."""

import random
import re

import pytest

from model import engine, schedule
from model.engine import Engine, EngineError, a_address, empty_context, v_address

SEQUENCER = schedule.REPOSITORY / "rtl" / "huambo_sequencer.sv"


@pytest.fixture(scope="module")
def placed():
    return schedule.build(schedule.LANES)


def _random_update(rng):
    amplitude = rng.choice([32767, 9000, 300, 2, 0])
    snapshots = [[(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(4)]
                 for _ in range(4)]
    context = empty_context()
    if rng.random() < 0.7:
        size = rng.choice([32767, 12000, 40])
        for i in range(4):
            context["r"][i][i] = (rng.randint(0, size), 0)
            for j in range(i + 1, 4):
                context["r"][i][j] = (rng.randint(-size // 2, size // 2), rng.randint(-size // 2, size // 2))
            for m in range(2):
                context["v"][i][m] = (rng.randint(-23000, 23000), rng.randint(-23000, 23000))
        context.update(valid=True, exponent=rng.randint(-32, 8), count=rng.randint(0, 255))
    return snapshots, rng.randint(1, 32767), context


@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_schedule_verifies(lanes):
    program, rom = schedule.build(lanes)
    assert len(rom) == program.control_step + 1
    assert all(word < (1 << engine.word_width(lanes)) for word in rom)


def test_verify_rejects_early_operation(placed):
    program, _ = placed
    chain = next(c for c in program.chains if c.name == "xh00")
    chain.start -= 1
    try:
        with pytest.raises(schedule.ScheduleError, match="xh00 reads"):
            schedule.verify(program)
    finally:
        chain.start += 1
    schedule.verify(program)


def test_verify_rejects_lost_accumulator(placed):
    program, _ = placed
    chain = next(c for c in program.chains if c.name == "n0")
    step = chain.consumer_step
    chain.consumer_step = chain.last() + 3
    try:
        with pytest.raises(schedule.ScheduleError, match="too early"):
            schedule.verify(program)
    finally:
        chain.consumer_step = step


def test_verify_rejects_reused_slot(placed):
    program, _ = placed
    first = next(rsq for rsq in program.rsqs if rsq.name == "alpha0")
    second = next(rsq for rsq in program.rsqs if rsq.name == "znorm0")
    slot = second.slot
    second.slot = first.slot
    try:
        with pytest.raises(schedule.ScheduleError, match="slot"):
            schedule.verify(program)
    finally:
        second.slot = slot


def test_rom_matches_dataflow(placed):
    program, rom = placed
    machine = Engine(rom, schedule.LANES)
    rng = random.Random(11)
    for _ in range(60):
        snapshots, sqrt_lambda, context = _random_update(rng)
        result = machine.run(snapshots, sqrt_lambda, context)
        finals, exponent, _ = schedule.evaluate(program, snapshots, sqrt_lambda, context)
        new = result["context"]
        assert new["exponent"] == exponent
        for i in range(4):
            for j in range(i, 4):
                value = tuple(max(-32768, min(32767, part)) for part in finals[a_address(i, j)])
                assert new["r"][i][j] == value
            for m in range(2):
                value = tuple(max(-32768, min(32767, part)) for part in finals[v_address(i, m)])
                assert new["v"][i][m] == value
                assert result["v_out"][m][i] == value


def test_shifted_rom_fails(placed):
    _, rom = placed
    rng = random.Random(3)
    snapshots, sqrt_lambda, context = _random_update(rng)
    reference = Engine(rom, schedule.LANES).run(snapshots, sqrt_lambda, context)["context"]

    # Issue the first use of a norm a step before the rsq result
    program, _ = placed
    step = next(c for c in program.chains if c.name == "xh00").start
    bad = list(rom)
    bad[step - 1], bad[step] = bad[step], bad[step - 1]
    try:
        result = Engine(bad, schedule.LANES).run(snapshots, sqrt_lambda, context)["context"]
    except EngineError:
        return
    assert result != reference


def _unset_bits(source):
    """Bit positions that the sequencer leaves unstored, from its UNSET list."""
    block = re.search(r"localparam logic \[WIDTH-1:0\] UNSET = (.*?);", source, re.S)
    assert block, "the sequencer has no UNSET list"
    terms = re.findall(r"WIDTH'\(1\) << \(?(CONTROL \+ \d+|\d+)\)?\)", block.group(1))
    assert terms, "the UNSET list has no bits"
    control = 35 * schedule.LANES
    return [int(term.replace("CONTROL +", "")) + (control if "CONTROL" in term else 0) for term in terms]


def test_unstored_word_bits_never_set(placed):
    _, rom = placed
    bits = _unset_bits(SEQUENCER.read_text())
    for bit in bits:
        assert not any(word >> bit & 1 for word in rom), f"a schedule word sets bit {bit}, which the sequencer does not store"


def test_unstored_word_bits_check_fails_on_a_used_bit(placed):
    _, rom = placed
    source = SEQUENCER.read_text().replace("(CONTROL + 2)", "(CONTROL + 1)", 1)
    bits = _unset_bits(source)
    assert any(word >> bit & 1 for bit in bits for word in rom)
