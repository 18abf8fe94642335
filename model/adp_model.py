#!/usr/bin/env python3
"""Bit-exact reference model of the Nahanni-ADP adaptation engine.

The model walks the pairs in order of pair time, as their decisions reach
the det register, and applies the events (selects, restarts, register and coefficient
writes, resets) between pairs. It records every coefficient set sent on
eq_coef and the coefficient memory, as the interface specification defines
them.
"""

import argparse
import re
import sys
from pathlib import Path

WINDOW = 2048
L_DRAIN = 48
PERIOD = WINDOW + L_DRAIN
CONTEXTS = 32
TARGET_TAPS = 5
ZONES = 64
COEFS_PER_WORD = 25
TAPS_RANGE = (8, 20)

SUM_BITS = 23
GRAD_BITS = 28
COEF_BITS = 10

REGISTERS = {
    "ID": (0x000, 0x4E410001),
    "ZONE": (0x004, 0),
    "STATUS": (0x008, 0),
    "EQ_LAG": (0x00C, 10),
    "STEP": (0x010, 0x00000C10),
    "TARGET": (0x014, 0x00020100),
    "COEF_SETTLE": (0x018, 8),
    "TRIM": (0x01C, 0),
    "CTX_WEIGHT_LO": (0x020, 0x55555555),
    "CTX_WEIGHT_HI": (0x024, 0x55555555),
    "WINDOWS": (0x028, 0),
    "LOST_PAIRS": (0x02C, 0),
    "WEIGHT0": (0x040, 0xCFDFEFFF),
    "WEIGHT1": (0x044, 0x8F9FAFBF),
    "WEIGHT2": (0x048, 0x4F5F6F7F),
    "WEIGHT3": (0x04C, 0x0F1F2F3F),
    "COEF_ADDR": (0x080, 0),
    "COEF_DATA": (0x084, 0),
}
OFFSET_NAMES = {offset: name for name, (offset, _) in REGISTERS.items()}
READ_ONLY = {"ID", "WINDOWS", "LOST_PAIRS"}


# arithmetic

def rsr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def weight_index(llr):
    return min(abs(llr), 31) >> 1


def ideal_sample(decisions, target):
    """decisions[j] is d(m-j) for j = 0..4."""
    return sum((target[j] if decisions[j] else -target[j]) for j in range(TARGET_TAPS))


def weighted_error(y, decisions, llr, target, table):
    error = 8 * y - ideal_sample(decisions, target)
    return error, sat(rsr(error * table[weight_index(llr)], 7), 10)


def context(decisions):
    code = 0
    for j in range(TARGET_TAPS):
        code |= (decisions[j] & 1) << (4 - j)
    return code


def product(error_w, sample):
    return sat(rsr(error_w * sample, 4), 12)


def context_weight(code):
    return (0, 1, 2, 4)[code]


def drain(sums, codes, taps):
    """sums[lane][c] is a list of 2*TAPS context sums, reader-major."""
    gradient = [0] * (2 * taps)
    for lane in range(2):
        for c in range(CONTEXTS):
            weight = context_weight(codes[c])
            if weight == 0:
                continue
            row = sums[lane][c]
            for i in range(2 * taps):
                gradient[i] += weight * row[i]
    return [wrap(g, GRAD_BITS) for g in gradient]


def update_set(coefs, gradient, target_gradient, params, taps):
    """Return (new set, floor hit). coefs is the full list of 2*TAPS+5."""
    new = [sat(coefs[i] - rsr(gradient[i], params["mu_e"]), COEF_BITS) for i in range(2 * taps)]
    target = coefs[2 * taps:]
    stepped = [sat(target[j] + rsr(target_gradient[j], params["mu_t"]), COEF_BITS)
               for j in range(TARGET_TAPS)]
    main = stepped[params["main"]]
    reference = params["ref"]
    if 4 * main < reference:
        return new + list(target), True
    quotient = (reference * 4096) // main
    return new + [sat(rsr(g * quotient, 12), COEF_BITS) for g in stepped], False


def beats(entry, coefs):
    """64-bit eq_coef beats of one set."""
    count = (len(coefs) + 4) // 5
    words = []
    for b in range(count):
        word = 0
        for s in range(5):
            i = 5 * b + s
            if i < len(coefs):
                word |= (coefs[i] & 0x3FF) << (10 * s)
        word |= (entry & 0x3F) << 50
        word |= b << 56
        word |= int(b == count - 1) << 60
        words.append(word)
    return words


def memory_words(coefs):
    """The two 256-bit words that hold one set."""
    words = [0, 0]
    for i, value in enumerate(coefs):
        words[i // COEFS_PER_WORD] |= (value & 0x3FF) << (10 * (i % COEFS_PER_WORD))
    return words


def package_taps(path):
    # The ADP_TAPS branch of the package gives no number, so this finds the
    # value without the define.
    text = Path(path).read_text()
    found = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError(f"no TAPS constant in {path}")
    return int(found.group(1))


class ModelError(Exception):
    pass


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.value = {name: reset for name, (_, reset) in REGISTERS.items()}

    def field(self, name, low, width):
        return (self.value[name] >> low) & ((1 << width) - 1)

    def weight_table(self):
        table = []
        for r in range(4):
            word = self.value[f"WEIGHT{r}"]
            table += [(word >> (8 * i)) & 0xFF for i in range(4)]
        return table

    def context_codes(self):
        low = self.value["CTX_WEIGHT_LO"]
        high = self.value["CTX_WEIGHT_HI"]
        return [(low >> (2 * c)) & 3 for c in range(16)] + [(high >> (2 * c)) & 3 for c in range(16)]

    def step_params(self):
        return {
            "mu_e": self.field("STEP", 0, 5),
            "mu_t": self.field("STEP", 8, 5),
            "ref": self.field("TARGET", 0, 9),
            "main": self.field("TARGET", 16, 3),
        }

    def window_params(self):
        params = {"table": self.weight_table(), "codes": self.context_codes()}
        params.update(self.step_params())
        return params


class AdpModel:
    def __init__(self, taps):
        if not TAPS_RANGE[0] <= taps <= TAPS_RANGE[1]:
            raise ModelError(f"TAPS {taps} outside {TAPS_RANGE}")
        self.taps = taps
        self.set_size = 2 * taps + TARGET_TAPS
        self.memory = [[None] * self.set_size for _ in range(ZONES)]
        self.registers = Registers()
        self.sent = []
        self.trace = None
        self.windows = 0
        self.lost_pairs = 0
        self.norm_floor = False
        self.history = {}
        self.last_write_through = None
        self.loaded = None
        self.produced = []
        self.clk_reset(0)

    # state

    def clk_reset(self, pair):
        self.registers.reset()
        self.history_floor = pair
        self.active = None
        self.active_zone = 0
        self.valid = False
        self.windows = 0
        self.lost_pairs = 0
        self.norm_floor = False
        self.drain_end = None
        self.stop_windows()

    def stop_windows(self):
        self.restart = None
        self.window_start = None
        self.window_index = None
        self.params = None
        self.window_target = None
        self.clear_sums()

    def clear_sums(self):
        self.sums = [[[0] * (2 * self.taps) for _ in range(CONTEXTS)] for _ in range(2)]
        self.target_gradient = [0] * TARGET_TAPS

    # stimulus access

    def sample(self, index, reader):
        pair = index >> 1
        if index < 0 or pair < self.history_floor or pair not in self.history:
            return 0
        return self.history[pair]["x"][reader][index & 1]

    def decision(self, index):
        pair = index >> 1
        if index < 0 or pair < self.history_floor or pair not in self.history:
            return 0
        return self.history[pair]["d"][index & 1]

    # sets and memory

    def send(self, coefs, cause):
        self.sent.append({"entry": self.active_zone, "cause": cause, "coefs": list(coefs)})

    def write_through(self, coefs):
        old = list(self.memory[self.active_zone])
        self.memory[self.active_zone] = list(coefs)
        self.last_write_through = (self.active_zone, old, len(self.sent) - 1)

    def select(self, zone):
        self.stop_windows()
        self.active_zone = zone
        self.active = list(self.memory[zone])
        self.valid = True
        self.loaded = list(self.active)
        self.produced = []
        self.send(self.active, "load")
        self.registers.value["ZONE"] = zone

    def start_fresh(self, pair):
        if not self.valid:
            raise ModelError(f"restart at pair {pair} with no valid active set")
        self.restart = pair
        self.produced = []

    def coefficient_write(self, entry, index, value):
        if index >= self.set_size:
            raise ModelError(f"coefficient index {index} beyond the set")
        self.memory[entry][index] = wrap(value, COEF_BITS)
        if self.valid and entry == self.active_zone:
            self.valid = False
            self.active = None
            self.stop_windows()

    # window sequence

    def start_window(self, pair, index):
        self.window_start = pair
        self.window_index = index
        self.params = self.registers.window_params()
        source = self.produced[index - 2] if index >= 2 else self.loaded
        self.window_target = source[2 * self.taps:]
        if any(g is None for g in self.window_target):
            raise ModelError(f"window at pair {pair} uses an unknown target tap")

    def complete_window(self):
        gradient = drain(self.sums, self.params["codes"], self.taps)
        if any(c is None for c in self.active):
            raise ModelError("update from an unknown coefficient")
        new, floor = update_set(self.active, gradient, self.target_gradient, self.params, self.taps)
        self.norm_floor |= floor
        self.windows = (self.windows + 1) & 0xFFFFFFFF
        self.active = new
        self.produced.append(new)
        self.send(new, f"update {self.window_index}")
        self.write_through(new)
        self.drain_end = self.window_start + PERIOD
        self.clear_sums()

    def accumulate(self, pair):
        table = self.params["table"]
        target = self.window_target
        taps = self.taps
        record = self.history[pair]
        for lane in range(2):
            index = 2 * pair + lane
            decisions = [self.decision(index - j) for j in range(TARGET_TAPS)]
            error, error_w = weighted_error(record["y"][lane], decisions, record["llr"][lane], target, table)
            code = context(decisions)
            row = self.sums[lane][code]
            for reader in range(2):
                base = reader * taps
                for k in range(taps):
                    p = product(error_w, self.sample(index - k, reader))
                    row[base + k] = wrap(row[base + k] + p, SUM_BITS)
            for j in range(TARGET_TAPS):
                step = error_w if decisions[j] else -error_w
                self.target_gradient[j] = wrap(self.target_gradient[j] + step, GRAD_BITS)
            if self.trace:
                self.trace.write(f"{pair} {lane} {error} {error_w} {code}\n")

    # events

    def register_write(self, offset, value, strobe=0xF):
        """Apply an APB write. Returns False where the interface refuses it."""
        name = OFFSET_NAMES.get(offset & 0xFFC)
        if name is None or name in READ_ONLY:
            return False
        mask = sum(0xFF << (8 * b) for b in range(4) if strobe >> b & 1)
        merged = (self.registers.value[name] & ~mask) | (value & mask)
        if name == "ZONE":
            if strobe & 1:
                self.select(merged & 0x3F)
            return True
        if name == "STATUS":
            if value & mask & 1:
                self.norm_floor = False
            return True
        if name == "EQ_LAG":
            if self.valid or (merged & 0xF) < 4:
                return False
            merged &= 0xF
        if name == "TARGET":
            if (merged & 0x1FF) == 0 or ((merged >> 16) & 7) > 4:
                return False
            merged &= 0x000701FF
        if name == "COEF_SETTLE":
            if (merged & 0xF) == 0:
                return False
            merged &= 0xF
        if name == "STEP":
            merged &= 0x00001F1F
        if name == "TRIM":
            merged &= 0xFFFF
        if name == "COEF_ADDR":
            merged &= 0x3F3F
        if name == "COEF_DATA":
            address = self.registers.value["COEF_ADDR"]
            index = address & 0x3F
            entry = (address >> 8) & 0x3F
            if index >= self.set_size:
                return False
            old = self.memory[entry][index]
            coef_mask = (0xFF if strobe & 1 else 0) | (0x300 if strobe & 2 else 0)
            if coef_mask != 0x3FF and old is None:
                raise ModelError(f"partial write to unknown coefficient {entry}/{index}")
            base = (old or 0) & 0x3FF
            self.coefficient_write(entry, index, (base & ~coef_mask) | (value & coef_mask))
            self.registers.value["COEF_ADDR"] = (address & 0x3F00) | ((index + 1) & 0x3F)
            return True
        self.registers.value[name] = merged
        return True

    def apply(self, event, pair):
        kind = event[0]
        if kind == "zone":
            self.select(event[1] & 0x3F)
        elif kind == "restart":
            self.start_fresh(pair)
        elif kind == "coef":
            self.coefficient_write(event[1], event[2], event[3])
        elif kind == "write":
            self.register_write(event[1], event[2], event[3] if len(event) > 3 else 0xF)
        elif kind == "reset":
            if event[1] == "drop" and self.last_write_through:
                entry, old, set_number = self.last_write_through
                self.memory[entry] = old
                self.sent[set_number]["cause"] += " cut"
            self.clk_reset(pair)
        else:
            raise ModelError(f"unknown event {kind}")

    # main loop

    def run(self, pairs, events):
        """pairs: {n: record}; events: {n: [event, ...]} in pair time."""
        self.history = pairs
        last = max(list(pairs) + list(events) + [0])
        first = min(list(pairs) + list(events) + [0])
        for n in range(first, last + 1):
            if self.window_start is not None and n == self.window_start + WINDOW:
                self.complete_window()
                self.window_start = None

            for event in events.get(n, []):
                self.apply(event, n)

            # The step and target settings are copied one pair after the others.
            if self.window_start is not None and n == self.window_start + 1:
                self.params.update(self.registers.step_params())

            if self.valid and self.restart is not None and n >= self.restart:
                offset = n - self.restart
                if offset % PERIOD == 0:
                    self.start_window(n, offset // PERIOD)

            record = pairs.get(n)
            valid = bool(record and record["yv"] and record["dv"])
            in_window = self.window_start is not None and n < self.window_start + WINDOW
            if in_window and valid:
                self.accumulate(n)
            elif valid and self.drain_end is not None and self.drain_end - L_DRAIN <= n < self.drain_end:
                self.lost_pairs = (self.lost_pairs + 1) & 0xFFFFFFFF
        return self

    def status(self):
        return {
            "windows": self.windows,
            "lost_pairs": self.lost_pairs,
            "norm_floor": int(self.norm_floor),
            "zone": self.active_zone,
            "valid": int(self.valid),
        }


# stimulus file

def parse_number(text):
    return int(text, 0)


def read_stimulus(path, taps_override=None):
    pairs = {}
    events = {}
    memory = {}
    taps = taps_override
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        try:
            values = [parse_number(w) for w in words[1:]] if kind != "reset" else None
        except ValueError as exc:
            raise ModelError(f"{path}:{number}: {exc}") from None
        if kind == "taps":
            taps = taps or values[0]
        elif kind == "mem":
            memory[values[0]] = values[1:]
        elif kind == "pair":
            if len(values) != 13:
                raise ModelError(f"{path}:{number}: a pair line has 13 numbers")
            n, x00, x01, x10, x11, y0, y1, yv, d0, d1, l0, l1, dv = values
            pairs[n] = {"x": ((x00, x01), (x10, x11)), "y": (y0, y1), "yv": yv,
                        "d": (d0 & 1, d1 & 1), "llr": (l0, l1), "dv": dv}
        elif kind in ("zone", "restart", "coef", "write"):
            events.setdefault(values[0], []).append((kind, *values[1:]))
        elif kind == "reset":
            t = parse_number(words[1])
            events.setdefault(t, []).append(("reset", words[2] if len(words) > 2 else "keep"))
        else:
            raise ModelError(f"{path}:{number}: unknown line '{kind}'")
    return taps, pairs, events, memory


def format_set(number, record):
    values = " ".join("x" if v is None else str(v) for v in record["coefs"])
    cause = record["cause"].replace(" ", "_")
    return f"set {number} {record['entry']} {cause} {values}"


def write_results(model, out, with_beats=False):
    for number, record in enumerate(model.sent):
        out.write(format_set(number, record) + "\n")
        if with_beats and None not in record["coefs"]:
            for b, word in enumerate(beats(record["entry"], record["coefs"])):
                out.write(f"beat {number} {b} {word:016x}\n")
    for entry, coefs in enumerate(model.memory):
        if any(v is not None for v in coefs):
            values = " ".join("x" if v is None else str(v) for v in coefs)
            out.write(f"mem {entry} {values}\n")
    status = model.status()
    out.write("status " + " ".join(f"{k} {v}" for k, v in status.items()) + "\n")


def run_file(path, taps_override=None, trace_path=None):
    taps, pairs, events, memory = read_stimulus(path, taps_override)
    if taps is None:
        taps = package_taps(Path(__file__).resolve().parents[1] / "rtl" / "adp_pkg.sv")
    model = AdpModel(taps)
    for entry, coefs in memory.items():
        if len(coefs) != model.set_size:
            raise ModelError(f"mem {entry}: {len(coefs)} values, the set has {model.set_size}")
        model.memory[entry] = [wrap(v, COEF_BITS) for v in coefs]
    if trace_path:
        model.trace = open(trace_path, "w")
    model.run(pairs, events)
    if model.trace:
        model.trace.close()
    return model


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stimulus", nargs="?")
    parser.add_argument("-o", "--output", help="expected results (default: standard output)")
    parser.add_argument("--taps", type=int, help="taps per reader (default: the design package)")
    parser.add_argument("--beats", action="store_true", help="also write each set's eq_coef beats")
    parser.add_argument("--trace", help="write e, e_w and the context of every accumulated sample")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args(argv)

    if args.selftest:
        import adp_selftest
        return adp_selftest.main()
    if not args.stimulus:
        parser.error("a stimulus file or --selftest is needed")
    try:
        model = run_file(args.stimulus, args.taps, args.trace)
    except ModelError as exc:
        print(f"error: {exc}", file=sys.stderr)
        return 1
    if args.output:
        with open(args.output, "w") as out:
            write_results(model, out, args.beats)
    else:
        write_results(model, sys.stdout, args.beats)
    return 0


if __name__ == "__main__":
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    sys.exit(main())
