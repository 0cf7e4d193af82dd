"""Update engine, cycle by cycle."""

from model.fixed import (ACCUMULATOR_BITS, ONE, WORD_BITS, bit_length, reciprocal_square_root,
                         round_shift, saturate, wrap)

LANE_FIELDS = (("en", 1), ("a", 7), ("b", 7), ("ca", 1), ("neg", 1), ("acc", 1), ("wb", 1),
               ("dst", 7), ("shsel", 4), ("shc", 5))
CONTROL_FIELDS = (("rsq_en", 1), ("rsq_lane", 3), ("rsq_slot", 2), ("exp_op", 2), ("exp_lane", 3),
                  ("ctx_wr", 1), ("out", 1), ("done", 1))
LANE_BITS = 35
CONTROL_BITS = 14

EXP_NONE, EXPR, EXPX, EXPSET = 0, 1, 2, 3
SHIFT_NONE, SHIFT_R, SHIFT_X = 0, 9, 10

ADDRESS_LAMBDA = 2
ADDRESS_A = 3
ADDRESS_V = 35
ADDRESS_SLOT = 96
GENERAL_FIRST = 43
WRITABLE_FIRST = 2
WRITABLE_LAST = 79

ACC_LATENCY = 3
WRITE_LATENCY = 4
RSQ_LATENCY = 11


def a_address(row, column):
    return ADDRESS_A + 4 * row + column


def v_address(row, column):
    return ADDRESS_V + 2 * row + column


def slot_address(slot, name):
    return ADDRESS_SLOT + 4 * slot + ("m_r", "m_q", "sqrt", "zf").index(name)


def slot_shift(slot, name):
    return 1 + 2 * slot + (0 if name == "s_r" else 1)


def word_width(lanes):
    return LANE_BITS * lanes + CONTROL_BITS


class EngineError(Exception):
    pass


def _pack_fields(fields, values):
    word = 0
    position = 0
    for name, bits in fields:
        value = values.get(name, 0)
        if name == "shc":
            if not -16 <= value <= 15:
                raise EngineError(f"constant shift {value} out of range")
            value &= 0x1F
        elif not 0 <= value < (1 << bits):
            raise EngineError(f"field {name} = {value} out of range")
        word |= value << position
        position += bits
    return word


def _unpack_fields(fields, word):
    values = {}
    position = 0
    for name, bits in fields:
        value = (word >> position) & ((1 << bits) - 1)
        if name == "shc":
            value = wrap(value, 5)
        values[name] = value
        position += bits
    return values


def encode(lane_words, control, lanes):
    """Pack one ROM word from per-lane field dicts and the control field dict."""
    word = 0
    for lane in range(lanes):
        fields = lane_words[lane] if lane < len(lane_words) else {}
        word |= _pack_fields(LANE_FIELDS, fields) << (LANE_BITS * lane)
    word |= _pack_fields(CONTROL_FIELDS, control) << (LANE_BITS * lanes)
    return word


def decode(word, lanes):
    lane_words = [_unpack_fields(LANE_FIELDS, (word >> (LANE_BITS * lane)) & ((1 << LANE_BITS) - 1))
                  for lane in range(lanes)]
    control = _unpack_fields(CONTROL_FIELDS, word >> (LANE_BITS * lanes))
    return lane_words, control


def written_entries(rom, lanes):
    """Entries that each lane writes back in the words of a ROM, lane 0 first."""
    entries = [set() for _ in range(lanes)]
    for word in rom:
        lane_words, _ = decode(word, lanes)
        for lane, fields in enumerate(lane_words):
            if fields["en"] and fields["wb"]:
                entries[lane].add(fields["dst"])
    return entries


def unset_bits(rom, lanes):
    """Word bits that no word of a ROM sets, as a mask."""
    used = 0
    for word in rom:
        used |= word
    return ((1 << word_width(lanes)) - 1) & ~used


def rsq_lanes(rom, lanes):
    """One more than the highest lane from which a ROM issues the reciprocal square root, at least 1."""
    issuing = [decode(word, lanes)[1] for word in rom]
    return max([control["rsq_lane"] + 1 for control in issuing if control["rsq_en"]], default=1)


def check_word(step, word, lanes):
    """Reject words that the machine does not allow on their own."""
    if word >> word_width(lanes):
        raise EngineError(f"step {step}: word wider than {word_width(lanes)} bits")
    lane_words, control = decode(word, lanes)
    destinations = []
    for lane, fields in enumerate(lane_words):
        if not fields["en"]:
            if any(fields[name] for name, _ in LANE_FIELDS):
                raise EngineError(f"step {step}: idle lane {lane} has fields set")
            continue
        if fields["wb"]:
            if not WRITABLE_FIRST <= fields["dst"] <= WRITABLE_LAST:
                raise EngineError(f"step {step}: lane {lane} writes read-only address {fields['dst']}")
            destinations.append(fields["dst"])
        if fields["shsel"] > SHIFT_X:
            raise EngineError(f"step {step}: lane {lane} shift source {fields['shsel']} undefined")
    if control["rsq_en"] and control["rsq_lane"] >= lanes:
        raise EngineError(f"step {step}: rsq from missing lane {control['rsq_lane']}")
    if control["exp_op"] in (EXPR, EXPX) and control["exp_lane"] >= lanes:
        raise EngineError(f"step {step}: exponent unit reads missing lane {control['exp_lane']}")
    return lane_words, control


def _multiply(a, b, conjugate):
    ar, ai = a
    if conjugate:
        ai = -ai
    br, bi = b
    return ar * br - ai * bi, ar * bi + ai * br


def _sign_extend(value):
    return wrap(value & 0xFFFF, 16)


def _saturate16(value):
    return saturate(value[0], 16), saturate(value[1], 16)


def empty_context():
    return {"r": [[(0, 0)] * 4 for _ in range(4)], "v": [[(0, 0)] * 2 for _ in range(4)],
            "exponent": 0, "valid": False, "count": 0}


class Engine:
    """Executes schedule ROM words with the latencies of the machine.

    In strict mode every working entry, slot, accumulator and shift register that the
    update has not yet written reads as poison, so a schedule that uses a stale value fails
    here instead of silently matching the previous update.
    """

    def __init__(self, rom, lanes, strict=True):
        self.lanes = lanes
        self.strict = strict
        self.words = [check_word(step, word, lanes) for step, word in enumerate(rom)]
        if not self.words or not self.words[-1][1]["done"]:
            raise EngineError("the last ROM word must carry done")
        if any(control["done"] for _, control in self.words[:-1]):
            raise EngineError("done before the last ROM word")
        self.working = [(0, 0)] * 96
        self.working[1] = (ONE, 0)
        self.accumulators = [(0, 0)] * lanes
        self.slots = [{"m_r": 0, "m_q": 0, "sqrt": 0, "zf": 0, "s_r": 0, "s_q": 0} for _ in range(4)]
        self.shift_r = 0
        self.shift_x = 0
        self.exponent_old = 0
        self.exponent_new = 0

    # Reads in the current step
    def read(self, address):
        if address == 0:
            value = (0, 0)
        elif address == 1:
            value = (ONE, 0)
        elif address <= WRITABLE_LAST:
            value = self.working[address]
        elif address < 96:
            value = (0, 0)
        elif address < 112:
            slot = self.slots[(address - 96) // 4]
            value = (slot[("m_r", "m_q", "sqrt", "zf")[(address - 96) % 4]], 0)
            if value[0] is None:
                value = None
        else:
            value = (0, 0)
        if value is None:
            raise EngineError(f"step {self.step}: read of address {address} before it was written")
        return value

    def shift(self, select):
        if select == SHIFT_NONE:
            value = 0
        elif select == SHIFT_R:
            value = self.shift_r
        elif select == SHIFT_X:
            value = self.shift_x
        else:
            slot = self.slots[(select - 1) // 2]
            value = slot["s_r" if select % 2 else "s_q"]
        if value is None:
            raise EngineError(f"step {self.step}: shift source {select} used before it was set")
        return value

    def accumulator(self, lane):
        value = self.accumulators[lane]
        if value is None:
            raise EngineError(f"step {self.step}: lane {lane} accumulator read before a result")
        return value

    def _poison(self):
        for address in range(WRITABLE_FIRST, WRITABLE_LAST + 1):
            self.working[address] = None
        self.accumulators = [None] * self.lanes
        for slot in self.slots:
            for name in slot:
                slot[name] = None
        self.shift_r = self.shift_x = None
        self.exponent_old = self.exponent_new = None

    def run(self, snapshots, sqrt_lambda, context):
        """Run one update.

        snapshots[n][c] is chain c of beat n, corrected, as (I, Q) Q1.15. Returns the new
        context, the V columns handed to the output stage and the steps of out and ctx_wr.
        """
        if self.strict:
            self._poison()
        pending_acc = {}
        pending_write = {}
        pending_slot = {}
        bound_r = bound_x = 0
        result = {"context": None, "v_out": None, "out_step": None, "ctx_step": None}

        for step, (lane_words, control) in enumerate(self.words):
            self.step = step
            writes = {}

            def write(address, value, origin):
                if address in writes:
                    raise EngineError(f"step {step}: two writes to address {address} ({writes[address][1]}, {origin})")
                writes[address] = (value, origin)

            # Issue lane operations
            for lane, fields in enumerate(lane_words):
                if not fields["en"]:
                    continue
                product = _multiply(self.read(fields["a"]), self.read(fields["b"]), fields["ca"])
                if fields["neg"]:
                    product = (-product[0], -product[1])
                pending_acc.setdefault(step + ACC_LATENCY, []).append((lane, fields, product))

            # Issue rsq and exponent operations
            if control["rsq_en"]:
                argument = self.accumulator(control["rsq_lane"])[0]
                pending_slot.setdefault(step + RSQ_LATENCY, []).append(
                    (control["rsq_slot"], reciprocal_square_root(argument)))
            exponent_update = None
            if control["exp_op"] == EXPR:
                bound_r = max(bound_r, bit_length(self.accumulator(control["exp_lane"])[0]))
            elif control["exp_op"] == EXPX:
                bound_x = max(bound_x, bit_length(self.accumulator(control["exp_lane"])[0]))
            elif control["exp_op"] == EXPSET:
                exponent_update = self._exponent(bound_r, bound_x)

            # Read context and output
            if control["ctx_wr"]:
                result["context"] = self._context_write(context)
                result["ctx_step"] = step
            if control["out"]:
                result["v_out"] = [[_saturate16(self.read(v_address(i, j))) for i in range(4)] for j in range(2)]
                result["out_step"] = step

            # Write back results due in this step
            for lane, fields, value in pending_write.pop(step, []):
                n = 15 + fields["shc"] + self.shift(fields["shsel"])
                rounded = (saturate(round_shift(value[0], n), WORD_BITS),
                           saturate(round_shift(value[1], n), WORD_BITS))
                write(fields["dst"], rounded, f"lane {lane}")

            # Update accumulators due in this step
            updates = {}
            for lane, fields, product in pending_acc.pop(step, []):
                base = self.accumulator(lane) if fields["acc"] else (0, 0)
                value = (wrap(base[0] + product[0], ACCUMULATOR_BITS), wrap(base[1] + product[1], ACCUMULATOR_BITS))
                updates[lane] = value
                if fields["wb"]:
                    pending_write.setdefault(step + 1, []).append((lane, fields, value))

            # Load paths
            if step == 0:
                for n in range(4):
                    for c in range(4):
                        real, imag = snapshots[n][c]
                        write(a_address(4 + n, c), (_sign_extend(real), -_sign_extend(imag)), "block load")
                write(ADDRESS_LAMBDA, (_sign_extend(sqrt_lambda), 0), "block load")
                bound_r = bound_x = 0
            if step == 3:
                self._context_load(context, write)

            # Commit the step
            for address, (value, _) in writes.items():
                self.working[address] = value
            for lane, value in updates.items():
                self.accumulators[lane] = value
            for slot, values in pending_slot.pop(step, []):
                self.slots[slot] = dict(values)
            if exponent_update is not None:
                self.exponent_new, self.shift_r, self.shift_x = exponent_update
            if step == 3:
                self.exponent_old = context["exponent"] if context["valid"] else 0

        if self.strict and (pending_acc or pending_write or pending_slot):
            raise EngineError("results still in flight after done")
        return result

    def _exponent(self, bound_r, bound_x):
        if self.exponent_old is None:
            raise EngineError(f"step {self.step}: EXPSET before the context load")
        candidates = []
        if bound_r > 0:
            candidates.append(self.exponent_old + ((bound_r - 29 + 1) >> 1))
        if bound_x > 0:
            candidates.append((bound_x - 29 + 1) >> 1)
        exponent = max(candidates) if candidates else self.exponent_old
        exponent = max(-32, min(31, exponent))
        return exponent, exponent - self.exponent_old, exponent

    def _context_load(self, context, write):
        valid = context["valid"]
        for i in range(4):
            for j in range(4):
                if not valid or i > j:
                    value = (0, 0)
                elif i == j:
                    value = (_sign_extend(context["r"][i][i][0]), 0)
                else:
                    value = tuple(_sign_extend(part) for part in context["r"][i][j])
                write(a_address(i, j), value, "context load")
        for i in range(4):
            for j in range(2):
                if valid:
                    value = tuple(_sign_extend(part) for part in context["v"][i][j])
                else:
                    value = (ONE if i == j else 0, 0)
                write(v_address(i, j), value, "context load")

    def _context_write(self, context):
        if self.exponent_new is None:
            raise EngineError(f"step {self.step}: ctx_wr before EXPSET")
        r = [[(0, 0)] * 4 for _ in range(4)]
        for i in range(4):
            for j in range(i, 4):
                r[i][j] = _saturate16(self.read(a_address(i, j)))
            diagonal = self.read(a_address(i, i))
            if self.strict and (diagonal[1] != 0 or diagonal[0] < 0):
                raise EngineError(f"step {self.step}: diagonal r{i}{i} = {diagonal} is not real and non-negative")
            r[i][i] = (r[i][i][0], 0)
        v = [[_saturate16(self.read(v_address(i, j))) for j in range(2)] for i in range(4)]
        count = (context["count"] + 1) & 0xFF if context["valid"] else 1
        return {"r": r, "v": v, "exponent": self.exponent_new, "valid": True, "count": count}
