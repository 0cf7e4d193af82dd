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


ENGINE_RTL = schedule.REPOSITORY / "rtl" / "huambo_engine.sv"
OLD_UNSET = ("(WIDTH'(1) << 28) | (WIDTH'(1) << 63) | (WIDTH'(1) << 98) | (WIDTH'(1) << (CONTROL + 2)) "
             "| (WIDTH'(1) << (CONTROL + 3)) | (WIDTH'(1) << (CONTROL + 5)) | (WIDTH'(1) << (CONTROL + 10))")


@pytest.fixture(scope="module", params=[3, 4, 5])
def configured(request):
    """ROM and package text of one lane count, as the generator writes them for it."""
    lanes = request.param
    program, rom = schedule.build(lanes)
    return lanes, rom, schedule.package_text(schedule.written_entries(program, lanes), lanes, rom)


def _package_value(package, name):
    match = re.search(rf"localparam [^=]*\b{name} = (\d+)'h([0-9a-f]+);|localparam int {name} = (\d+);", package)
    assert match, f"the package has no {name}"
    return int(match.group(2), 16) if match.group(2) else int(match.group(3))


def _unset_bits(source, lanes, package):
    """Word bits that the sequencer leaves unstored at a lane count, from its UNSET list."""
    block = re.search(r"localparam logic \[WIDTH-1:0\] UNSET = (.*?);", source, re.S)
    assert block, "the sequencer has no UNSET list"
    expression = " ".join(block.group(1).split())
    if expression == "huambo_schedule_pkg::UNSET_BITS":
        mask = _package_value(package, "UNSET_BITS")
        return [bit for bit in range(engine.word_width(lanes)) if mask >> bit & 1]
    terms = re.findall(r"WIDTH'\(1\) << \(?(CONTROL \+ \d+|\d+)\)?\)", expression)
    assert terms, f"the UNSET list is neither the package's nor a list of bits: {expression}"
    control = 35 * lanes
    return [int(term.replace("CONTROL +", "")) + (control if "CONTROL" in term else 0) for term in terms]


def _rsq_lanes(source, package):
    """Lanes below this number keep a stored select for the reciprocal square root, from the engine."""
    match = re.search(r"localparam int RSQ_LANES = ([^;]+);", source)
    assert match, "the engine has no RSQ_LANES"
    value = match.group(1).strip()
    return _package_value(package, "RSQ_LANES") if value == "huambo_schedule_pkg::RSQ_LANES" else int(value)


def _set_unstored_bits(rom, bits):
    return sorted({bit for bit in bits for word in rom if word >> bit & 1})


def _rsq_lanes_without_select(rom, lanes, rsq_lanes):
    issued = {engine.decode(word, lanes)[1]["rsq_lane"] for word in rom if engine.decode(word, lanes)[1]["rsq_en"]}
    return sorted(lane for lane in issued if lane >= rsq_lanes)


def test_unstored_word_bits_never_set(configured):
    lanes, rom, package = configured
    bits = _unset_bits(SEQUENCER.read_text(), lanes, package)
    assert not _set_unstored_bits(rom, bits), f"at {lanes} lanes the schedule sets bits that the sequencer does not store"


def test_every_issuing_lane_has_a_select(configured):
    lanes, rom, package = configured
    rsq_lanes = _rsq_lanes(ENGINE_RTL.read_text(), package)
    missing = _rsq_lanes_without_select(rom, lanes, rsq_lanes)
    assert not missing, f"at {lanes} lanes the schedule issues the reciprocal square root from lanes {missing}, " \
                        f"which have no stored select"


def test_schedule_uses_only_kept_fields(configured):
    """The lanes keep no shift source from 4 to 7 and the reciprocal square root no slot over 1."""
    lanes, rom, _ = configured
    refused = [35 * lane + 28 for lane in range(lanes)] + [35 * lanes + 5]
    assert not _set_unstored_bits(rom, refused)


def test_package_is_the_configured_one(placed):
    program, rom = placed
    package = schedule.package_text(schedule.written_entries(program, schedule.LANES), schedule.LANES, rom)
    assert schedule.PACKAGE_PATH.read_text() == package


@pytest.mark.parametrize("lanes", [4, 5])
def test_fixed_lists_fail_at_other_lane_counts(lanes):
    """The three-lane lists, written into the RTL in place of the package's, are caught."""
    program, rom = schedule.build(lanes)
    package = schedule.package_text(schedule.written_entries(program, lanes), lanes, rom)
    sequencer = SEQUENCER.read_text().replace("huambo_schedule_pkg::UNSET_BITS;", OLD_UNSET + ";")
    engine_source = ENGINE_RTL.read_text().replace("huambo_schedule_pkg::RSQ_LANES;", "2;")
    unstored = _set_unstored_bits(rom, _unset_bits(sequencer, lanes, package))
    missing = _rsq_lanes_without_select(rom, lanes, _rsq_lanes(engine_source, package))
    assert unstored or missing
    assert unstored == ([35 * lanes + 2] if lanes == 4 else [35 * lanes + 10])
    assert missing == ([2] if lanes == 4 else [])


def test_lane_counts_give_the_same_updates():
    """The schedules of 4 and 5 lanes give the three-lane schedule's updates bit for bit."""
    roms = {lanes: schedule.build(lanes)[1] for lanes in (3, 4, 5)}
    rng = random.Random(17)
    updates = [_random_update(rng) for _ in range(24)]

    # One strong chain, then small samples on the others, on the context that it leaves
    strong = [[(0, 0)] * 3 + [(rng.randint(-16383, 16383), rng.randint(-16383, 16383))] for _ in range(4)]
    small = [[(rng.randint(-4, 3), rng.randint(-4, 3)) for _ in range(3)] + [(0, 0)] for _ in range(4)]
    first = Engine(roms[3], 3).run(strong, 0x7D6A, empty_context())["context"]
    updates += [(strong, 0x7D6A, empty_context()), (small, 0x7D6A, first)]

    for snapshots, sqrt_lambda, context in updates:
        expected = Engine(roms[3], 3).run(snapshots, sqrt_lambda, context)
        for lanes in (4, 5):
            result = Engine(roms[lanes], lanes).run(snapshots, sqrt_lambda, context)
            assert result["context"] == expected["context"] and result["v_out"] == expected["v_out"]


def test_lane_counts_check_fails_on_a_wrong_exponent_lane():
    """Taking the five-lane exponent from lane 0, as the three-lane list did, changes the strong-chain update."""
    rom = schedule.build(5)[1]
    bad = []
    for word in rom:
        lane_words, control = engine.decode(word, 5)
        if control["exp_op"] == engine.EXPR and control["exp_lane"] == 4:
            control = dict(control, exp_lane=0)
        bad.append(engine.encode(lane_words, control, 5))
    assert bad != rom
    rng = random.Random(17)
    strong = [[(0, 0)] * 3 + [(rng.randint(-16383, 16383), rng.randint(-16383, 16383))] for _ in range(4)]
    small = [[(rng.randint(-4, 3), rng.randint(-4, 3)) for _ in range(3)] + [(0, 0)] for _ in range(4)]
    first = Engine(rom, 5).run(strong, 0x7D6A, empty_context())["context"]
    result = Engine(bad, 5, strict=False).run(small, 0x7D6A, first)
    expected = Engine(rom, 5).run(small, 0x7D6A, first)
    assert expected["v_out"][0] == [(32767, 0), (0, 0), (0, 0), (0, 0)]
    assert result["v_out"] != expected["v_out"]
