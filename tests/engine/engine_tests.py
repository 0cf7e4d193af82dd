#!/usr/bin/env python3
"""Engine unit tests"""

import argparse
import pathlib
import random
import re
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY))

from model import schedule  # noqa: E402
from model.engine import (EXPR, EXPSET, EXPX, WRITABLE_LAST, Engine, decode, empty_context, encode,  # noqa: E402
                          written_entries)
from model.fixed import pack, reciprocal_square_root, round_shift, saturate, wrap  # noqa: E402

TESTS = REPOSITORY / "tests" / "engine"
BUILD = REPOSITORY / "build" / "engine" / "tests"
RTL = REPOSITORY / "rtl"
ARITHMETIC = [RTL / f"huambo_engine_{name}.sv" for name in ("booth_encode", "partial_products", "compressor")]
ENGINE = [RTL / f"huambo_{name}.sv" for name in ("engine", "lane", "rsqrt", "working_file", "exponent_unit",
                                                  "sequencer", "context_memory", "sram_256x64", "sram_256x32",
                                                  "clock_gate")] + ARITHMETIC
KIT_MODELS = sorted((REPOSITORY / "models").glob("*.v"))
ROM = RTL / "huambo_schedule_rom.sv"
PACKAGE = RTL / "huambo_schedule_pkg.sv"
LANES = int(re.search(r"ROM_LANES\s*=\s*(\d+)", ROM.read_text()).group(1))


class TestFailure(Exception):
    pass


def build(name, top, sources, parameters=(), refused=None):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-o", "simulation", "--Mdir", str(folder / "objects"), *parameters]
    command += [str(source) for source in sources]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    if refused is not None:
        # The build must stop with the given message
        if result.returncode == 0 or refused not in result.stdout + result.stderr:
            raise TestFailure(f"{name}: the build was not refused with '{refused}'\n{result.stderr[-2000:]}")
        return folder
    if result.returncode != 0:
        raise TestFailure(f"{name}: Verilator build failed\n{result.stderr[-2000:]}")
    return folder


def simulate(folder, *plusargs):
    result = subprocess.run([str(folder / "objects" / "simulation"), *plusargs], cwd=folder,
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise TestFailure(f"{folder.name}: simulation failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    for line in result.stdout.splitlines():
        if not line.startswith("-"):
            print(f"  {line}")


# Reciprocal square root

def rsqrt_arguments(quick):
    rng = random.Random(7)
    values = [0, 1, 2, 3, -1, -(1 << 39), (1 << 39) - 1, 1 << 38, (1 << 38) - 1]
    for position in range(39):
        values += [1 << position, (2 << position) - 1]
    for index in range(16, 64):
        for position in range(30, 39):
            values += [index << (position - 5), ((index + 1) << (position - 5)) - 1]
    # every normalized t at stride, with j = 5 so that sqrt equals the unshifted square root
    stride = 509 if quick else 61
    values += [t << 6 for t in range(1 << 22, 1 << 24, stride)]
    while len(values) < (60000 if quick else 400000):
        if rng.random() < 0.05:
            values.append(-rng.randrange(1, 1 << 39))
        else:
            position = rng.randrange(39)
            values.append(rng.randrange(1 << position, 2 << position))
    return values


def test_rsqrt(quick):
    values = rsqrt_arguments(quick)
    folder = build("rsqrt", "rsqrt_tb", [TESTS / "rsqrt_tb.sv", RTL / "huambo_rsqrt.sv"] + ARITHMETIC)
    (folder / "arguments.hex").write_text("".join(f"{value & ((1 << 40) - 1):010x}\n" for value in values))
    print(f"rsqrt: {len(values)} arguments")
    simulate(folder, f"+count={len(values)}")
    checked = 0
    for line in (folder / "results.txt").read_text().splitlines():
        fields = line.split()
        index = int(fields[0])
        expected = reciprocal_square_root(values[index])
        if fields[1] == "E":
            got = (int(fields[2]), int(fields[3], 16), int(fields[4], 16), wrap(int(fields[5], 16), 8),
                   wrap(int(fields[6], 16), 8))
            want = (1, expected["m_r"], expected["m_q"], expected["s_r"], expected["s_q"])
        else:
            got = (int(fields[2], 16), int(fields[3], 16), int(fields[4], 16), int(fields[5], 16),
                   wrap(int(fields[6], 16), 8), wrap(int(fields[7], 16), 8))
            want = (expected["m_r"], expected["m_q"], expected["sqrt"], 1 if expected["zf"] else 0,
                    expected["s_r"], expected["s_q"])
        if got != want:
            raise TestFailure(f"rsqrt: argument {values[index]}: got {got}, expected {want}")
        checked += 1
    if checked < len(values) * 6 // 7:
        raise TestFailure(f"rsqrt: only {checked} of {len(values)} results seen")
    print(f"rsqrt: {checked} results match the specification's algorithm")


# Lane

def lane_operand(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([-(1 << 17), (1 << 17) - 1, 0, 1, -1, 32768, -32768])
    if choice < 0.3:
        return rng.randrange(-(1 << 17), 1 << 17) >> rng.randrange(17)
    return rng.randrange(-(1 << 17), 1 << 17)


def test_lane(quick):
    folder = build("lane", "lane_tb", [TESTS / "lane_tb.sv", RTL / "huambo_lane.sv"] + ARITHMETIC)
    count = 30000 if quick else 200000
    for mode, shifts in enumerate((
            [0] + [random.Random(1).randrange(-128, 128) for _ in range(15)],
            [0, 2, 5, -63, 63, -19, 40, 9, 11, 3, -3, -1, 1, 7, 24, 27],
            [0] + [random.Random(3).randrange(2, 12) for _ in range(15)])):
        rng = random.Random(100 + mode)
        stimulus = []
        expected = []
        accumulator = (0, 0)
        for cycle in range(count):
            if rng.random() < 0.3:
                stimulus.append(rng.getrandbits(72))
                continue
            a = (lane_operand(rng), lane_operand(rng))
            b = (lane_operand(rng), lane_operand(rng))
            conjugate, negate, accumulate = rng.randrange(2), rng.randrange(2), rng.randrange(2)
            write_back = int(rng.random() < 0.8)
            destination = rng.randrange(2, WRITABLE_LAST + 1)
            select = rng.randrange(16)
            constant = rng.randrange(-16, 16)
            imag_a = -a[1] if conjugate else a[1]
            product = (a[0] * b[0] - imag_a * b[1], a[0] * b[1] + imag_a * b[0])
            if negate:
                product = (-product[0], -product[1])
            base = accumulator if accumulate else (0, 0)
            accumulator = (wrap(base[0] + product[0], 40), wrap(base[1] + product[1], 40))
            shift = 15 + constant + shifts[select]
            rounded = [saturate(round_shift(part, shift), 18) & 0x3FFFF for part in accumulator]
            if write_back:
                expected.append(f"{cycle + 4} {destination:02x} {rounded[1] << 18 | rounded[0]:09x}")
            control = (1 | conjugate << 1 | negate << 2 | accumulate << 3 | write_back << 4 | destination << 5
                       | select << 12 | (constant & 31) << 16)
            operand_a = (a[1] & 0x3FFFF) << 18 | (a[0] & 0x3FFFF)
            operand_b = (b[1] & 0x3FFFF) << 18 | (b[0] & 0x3FFFF)
            stimulus.append(control << 72 | operand_a << 36 | operand_b)
        (folder / "stimulus.hex").write_text("".join(f"{word:024x}\n" for word in stimulus))
        (folder / "shifts.hex").write_text("".join(f"{value & 0xFF:02x}\n" for value in shifts))
        print(f"lane: shift set {mode}, {count} cycles")
        simulate(folder, f"+count={count}")
        results = (folder / "results.txt").read_text().splitlines()
        if results != expected:
            for got, want in zip(results, expected):
                if got != want:
                    raise TestFailure(f"lane: write-back {got}, expected {want}")
            raise TestFailure(f"lane: {len(results)} write-backs, expected {len(expected)}")
        print(f"lane: {len(results)} write-backs match")


# Engine against the cycle model

class TracedEngine(Engine):
    """Records the working file as it stands at the start of every step."""

    def __init__(self, rom, lanes, strict):
        super().__init__(rom, lanes, strict)
        self.states = []

    @property
    def step(self):
        return self._step

    @step.setter
    def step(self, value):
        self._step = value
        self.states.append([None if entry is None else tuple(entry) for entry in self.working])


def random_block(rng):
    amplitude = rng.choice([0.02, 0.1, 0.3, 0.7, 1.0])
    block = []
    for _ in range(4):
        row = []
        for _ in range(4):
            if amplitude >= 1.0 and rng.random() < 0.5:
                row.append((rng.choice([-32768, 32767]), rng.choice([-32768, 32767])))
            else:
                row.append(tuple(max(-32768, min(32767, int(rng.gauss(0, amplitude) * 32768))) for _ in range(2)))
        block.append(row)
    return block


def strong_chain_blocks(rng):
    """A block with only chain 3, then a block of the same subband with small samples on chains 0 to 2.

    The stored R then holds column 3 near full scale, so the exponent of the second update must come
    from column 3's norm and not from the new samples alone.
    """
    strong = [[(0, 0)] * 3 + [(rng.randrange(-(1 << 14) + 1, 1 << 14), rng.randrange(-(1 << 14) + 1, 1 << 14))]
              for _ in range(4)]
    small = [[(rng.randrange(-4, 4), rng.randrange(-4, 4)) for _ in range(3)] + [(0, 0)] for _ in range(4)]
    return [(5, strong, 0x7D6A), (5, small, 0x7D6A)]


def write_updates(folder, engine, rng, count, tags, fixed=()):
    contexts = [empty_context() for _ in range(256)]
    expected = []
    lines = []
    for number in range(count):
        tag = rng.choice(tags) if rng.random() < 0.7 else rng.randrange(256)
        block = random_block(rng)
        sqrt_lambda = rng.choice([31130, 32767, 23170, rng.randrange(32768)])
        if number < len(fixed):
            tag, block, sqrt_lambda = fixed[number]
        engine.states = []
        result = engine.run(block, sqrt_lambda, contexts[tag])
        if len(engine.states) != len(engine.words):
            raise TestFailure("engine: the model trace does not cover every step")
        contexts[tag] = result["context"]
        data = 0
        for beat in range(4):
            for chain in range(4):
                data |= pack(block[beat][chain], 16) << (128 * beat + 32 * chain)
        lines.append(f"{rng.choice([0, 0, 1, 3, 17]):04x}{sqrt_lambda:04x}{tag:02x}\n{data:0128x}\n")
        out = 0
        for column in range(2):
            for row in range(4):
                out |= pack(result["v_out"][column][row], 16) << (128 * column + 32 * row)
        expected.append({"tag": tag, "out": out, "out_step": result["out_step"], "ctx_step": result["ctx_step"],
                         "states": engine.states})
    (folder / "updates.hex").write_text("".join(lines))
    return expected


def check_trace(folder, expected):
    errors = []
    entries = 0
    estimator = 0
    outputs = {}
    finished = False
    for line in (folder / "trace.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "W":
            update, step = int(fields[1]), int(fields[2])
            states = expected[update]["states"]
            if step >= len(states):
                errors.append(f"update {update} runs past step {len(states) - 1}")
                continue
            for address, text in enumerate(fields[3:], start=2):
                want = states[step][address]
                if want is None:
                    continue
                value = int(text, 16)
                got = (wrap(value & 0x3FFFF, 18), wrap(value >> 18, 18))
                entries += 1
                if got != want:
                    errors.append(f"update {update} step {step} W[{address}] = {got}, model {want}")
        elif fields[0] in "ODP":
            outputs[(fields[0], int(fields[1]))] = fields[2:]
        elif fields[0] == "E":
            argument = wrap(int(fields[1], 16), 40)
            want = reciprocal_square_root(argument)
            got = (int(fields[2], 16), int(fields[3], 16), wrap(int(fields[4], 16), 8), wrap(int(fields[5], 16), 8))
            estimator += 1
            if got != (want["m_r"], want["m_q"], want["s_r"], want["s_q"]):
                errors.append(f"estimator argument {argument}: {got}")
        elif fields[0] == "ERROR":
            errors.append(line)
        elif fields[0] == "END":
            finished = True
    for update, record in enumerate(expected):
        out = outputs.get(("O", update))
        if out != [str(record["out_step"]), f"{record['tag']:02x}", f"{record['out']:064x}"]:
            errors.append(f"update {update}: out {out}")
        # The context memory writes in the step after ctx_wr, and update_done marks that write.
        if outputs.get(("D", update)) != [str(record["ctx_step"] + 1)]:
            errors.append(f"update {update}: update_done {outputs.get(('D', update))}")
        if outputs.get(("P", update)) != [str(record["out_step"] - 1)]:
            errors.append(f"update {update}: out_pending {outputs.get(('P', update))}")
    if not finished or entries == 0:
        errors.append("the trace is incomplete")
    if errors:
        raise TestFailure(f"{folder.name}: {len(errors)} errors, first: {errors[0]}")
    return entries, estimator


def test_engine_rom(quick):
    folder = build("engine", "engine_tb", [TESTS / "engine_tb.sv", PACKAGE, ROM] + ENGINE + KIT_MODELS,
                   [f"-GLANES={LANES}"])
    _, rom = schedule.build(LANES)
    engine = TracedEngine(rom, LANES, strict=True)
    count = 8 if quick else 40
    rng = random.Random(11)
    expected = write_updates(folder, engine, rng, count, [rng.randrange(256) for _ in range(4)])
    print(f"engine: schedule ROM of {len(rom)} words for {LANES} lanes, {count} updates")
    simulate(folder, f"+updates={count}", "+seed=11")
    entries, estimator = check_trace(folder, expected)
    print(f"engine: {entries} working entries, {count} outputs and {estimator} estimator results match")


def random_rom(rng, kept=True):
    """A ROM that uses every field, with write-backs whose shift source changes in the step before.

    With kept set, the ROM uses only what the machine keeps: slots 0 and 1 and no shift source from 4 to
    7. Without it, slots 2 and 3 and the sources from 4 to 7 are drawn too, which the sequencer refuses.
    """
    slots = 2 if kept else 4
    length = rng.randrange(90, 200)
    ready = {address: None for address in range(128)}
    for address in (0, 1, *range(WRITABLE_LAST + 1, 96), *range(112, 128)):
        ready[address] = 0
    for address in (2, *range(19, 35)):
        ready[address] = 1
    for address in (*range(3, 19), *range(35, 43)):
        ready[address] = 4
    expset_steps = sorted(rng.sample(range(5, length - 6), 3))
    rsq_steps = sorted(rng.sample(range(3, length - 13), rng.randrange(6, 14)))
    context_step = rng.randrange(expset_steps[0] + 1, length)
    out_step = rng.randrange(5, length)
    accumulator_ready = [None] * LANES
    slot_ready = [None] * 4
    writes = {}
    rom = []
    for step in range(length):
        lanes = []
        for lane in range(LANES):
            if step > length - 5 or rng.random() > 0.65:
                lanes.append({})
                continue
            readable = [address for address in range(128) if ready[address] is not None and ready[address] <= step]
            fields = {"en": 1, "a": rng.choice(readable), "b": rng.choice(readable), "ca": rng.randrange(2),
                      "neg": rng.randrange(2), "acc": rng.randrange(2) if accumulator_ready[lane] is not None else 0}
            if rng.random() < 0.4:
                fields.update({"b": fields["a"], "ca": 1, "neg": 0})
            if rng.random() < 0.55:
                used = writes.setdefault(step + 4, set())
                destination = rng.choice([address for address in range(2, WRITABLE_LAST + 1) if address not in used])
                used.add(destination)
                sources = [0]
                sources += [1 + 2 * slot + half for slot in range(slots)
                            if slot_ready[slot] is not None and slot_ready[slot] <= step + 4 for half in (0, 1)
                            if not (kept and 4 <= 1 + 2 * slot + half <= 7)]
                if any(expset + 1 <= step + 4 for expset in expset_steps):
                    sources += [9, 10]
                fresh = [source for source in (9, 10) if (step + 3) in expset_steps]
                fresh += [1 + 2 * slot + half for slot in range(slots) if slot_ready[slot] == step + 4
                          for half in (0, 1) if not (kept and 4 <= 1 + 2 * slot + half <= 7)]
                if fresh and rng.random() < 0.7:
                    select = rng.choice(fresh)
                    fields.update({"a": 1, "b": 2, "acc": 0, "ca": 0})
                    constant = rng.randrange(-4, 5)
                else:
                    select = rng.choice(sources)
                    constant = rng.randrange(-16, 16)
                fields.update({"wb": 1, "dst": destination, "shsel": select, "shc": constant})
                if ready[destination] is None:
                    ready[destination] = step + 5
            if accumulator_ready[lane] is None:
                accumulator_ready[lane] = step + 4
            lanes.append(fields)
        control = {}
        with_result = [lane for lane in range(LANES)
                       if accumulator_ready[lane] is not None and accumulator_ready[lane] <= step]
        if step in rsq_steps and with_result:
            slot = rng.randrange(slots)
            control.update({"rsq_en": 1, "rsq_lane": rng.choice(with_result), "rsq_slot": slot})
            if slot_ready[slot] is None:
                slot_ready[slot] = step + 12
                for field in range(4):
                    ready[96 + 4 * slot + field] = step + 12
        if step in expset_steps:
            control["exp_op"] = EXPSET
        elif with_result and (rng.random() < 0.5 or (step + 1) in expset_steps):
            control.update({"exp_op": rng.choice([EXPR, EXPX]), "exp_lane": rng.choice(with_result)})
        if step == context_step:
            control["ctx_wr"] = 1
        if step == out_step:
            control["out"] = 1
        if step == length - 1:
            control["done"] = 1
        rom.append(encode(lanes, control, LANES))
    return rom


def write_schedule(folder, rom, lanes):
    """The ROM and its package, as the generator writes them for a lane count."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "huambo_schedule_rom.sv").write_text(schedule.rom_text(rom, lanes))
    (folder / "huambo_schedule_pkg.sv").write_text(schedule.package_text(written_entries(rom, lanes), lanes, rom))
    return [folder / "huambo_schedule_pkg.sv", folder / "huambo_schedule_rom.sv"]


def test_engine_random(quick):
    for seed in range(2 if quick else 8):
        rng = random.Random(1000 + seed)
        rom = random_rom(rng)
        # The package gives the working file a decoded flop for every entry that the random ROM writes,
        # and the sequencer and the engine the word bits and selects that it uses.
        schedule_files = write_schedule(BUILD / f"random_{seed}", rom, LANES)
        folder = build(f"random_{seed}", "engine_tb", [TESTS / "engine_tb.sv", *schedule_files]
                       + ENGINE + KIT_MODELS, [f"-GLANES={LANES}"])
        engine = TracedEngine(rom, LANES, strict=False)
        expected = write_updates(folder, engine, rng, 5, [rng.randrange(256) for _ in range(3)])
        print(f"random ROM {seed}: {len(rom)} words, 5 updates")
        simulate(folder, "+updates=5", f"+seed={seed}")
        entries, estimator = check_trace(folder, expected)
        print(f"random ROM {seed}: {entries} working entries and {estimator} estimator results match")


def test_engine_refused(quick):
    """The schedule with a slot over 1 or a shift source from 4 to 7 set in one word is refused."""
    _, rom = schedule.build(LANES)
    control = 35 * LANES
    issuing = next(step for step, word in enumerate(rom) if decode(word, LANES)[1]["rsq_en"])
    writing = next(step for step, word in enumerate(rom) if decode(word, LANES)[0][1].get("wb"))
    cases = {"slot 2 or 3": (issuing, control + 5), "shift source from 4 to 7 in lane 1": (writing, 35 + 28)}
    for number, (message, (step, bit)) in enumerate(cases.items()):
        bad = list(rom)
        bad[step] |= 1 << bit
        schedule_files = write_schedule(BUILD / f"refused_{number}", bad, LANES)
        build(f"refused_{number}", "engine_tb", [TESTS / "engine_tb.sv", *schedule_files] + ENGINE + KIT_MODELS,
              [f"-GLANES={LANES}", "-Werror-USERFATAL"], refused=message)
        print(f"refused: a ROM with a {message} is refused at elaboration")


def test_engine_lanes(quick):
    """The schedules of 4 and 5 lanes, run by the engine at those lane counts, against the cycle model."""
    failures = []
    for lanes in (4, 5):
        _, rom = schedule.build(lanes)
        schedule_files = write_schedule(BUILD / f"lanes_{lanes}", rom, lanes)
        folder = build(f"lanes_{lanes}", "engine_tb", [TESTS / "engine_tb.sv", *schedule_files] + ENGINE + KIT_MODELS,
                       [f"-GLANES={lanes}"])
        engine = TracedEngine(rom, lanes, strict=True)
        count = 8 if quick else 40
        rng = random.Random(11 + lanes)
        expected = write_updates(folder, engine, rng, count, [rng.randrange(256) for _ in range(4)],
                                 strong_chain_blocks(rng))
        print(f"lanes: schedule ROM of {len(rom)} words for {lanes} lanes, {count} updates, the first two "
              f"with one strong chain")
        try:
            simulate(folder, f"+updates={count}", f"+seed={11 + lanes}")
            entries, estimator = check_trace(folder, expected)
        except TestFailure as failure:
            print(f"FAIL {failure}")
            failures.append(str(lanes))
            continue
        print(f"lanes: {lanes} lanes, {entries} working entries, {count} outputs and {estimator} estimator "
              f"results match")
    if failures:
        raise TestFailure(f"lanes: the engine and the model differ at {' and '.join(failures)} lanes")


def main():
    parser = argparse.ArgumentParser(description="Run the engine unit tests against the specification's "
                                                 "algorithm and the cycle model, from the repository root.")
    parser.add_argument("--quick", action="store_true", help="fewer cases")
    parser.add_argument("--only", choices=("rsqrt", "lane", "engine", "random", "refused", "lanes"), action="append")
    options = parser.parse_args()
    tests = {"rsqrt": test_rsqrt, "lane": test_lane, "engine": test_engine_rom, "random": test_engine_random,
             "refused": test_engine_refused, "lanes": test_engine_lanes}
    failed = []
    for name, test in tests.items():
        if options.only and name not in options.only:
            continue
        try:
            test(options.quick)
        except (TestFailure, subprocess.TimeoutExpired) as failure:
            print(f"FAIL {failure}")
            failed.append(name)
    print("ENGINE TESTS " + ("FAIL: " + ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
