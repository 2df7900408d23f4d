#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Stimulus and expected beats for the top-level testbench
# ============================================================================

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from vbf_model import (  # noqa: E402
    ANTENNAS, BEAMS, SUBBANDS, TILES, REG_CONTROL, REG_END, REG_SELECT, REG_SHIFT,
    REG_STATUS, VbfModel, pack_sample, pack_weight, rank_beams, weight_address)

COMMAND = "python3 model/gen_cases.py"
OUTPUT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# ----------------------------------------------------------------------------
# Record codes, shared with tb/vieste_bf_tb.sv
# ----------------------------------------------------------------------------

OP_END = 0x00
OP_BARRIER = 0x01
OP_MODE = 0x02
OP_COMMAND_REPEAT = 0x03

OP_BEAT = 0x10
OP_SAMPLE_IDLE = 0x11
OP_SAMPLE_RELEASE = 0x12
OP_SAMPLE_REPEAT = 0x13

OP_WORD = 0x20
OP_WEIGHT_IDLE = 0x21
OP_WEIGHT_RELEASE = 0x22

OP_WRITE = 0x30
OP_READ = 0x31
OP_POLL = 0x32
OP_CFG_IDLE = 0x33
OP_CFG_RELEASE = 0x34
OP_CFG_SWEEP = 0x35
OP_CORE_SWEEP = 0x36

OP_RESET_ASSERT = 0x40
OP_RESET_RELEASE = 0x41

EXP_BEAT = 0x10
EXP_RESET = 0x11
EXP_ALTERNATIVE = 0x12
EXP_REPEAT = 0x13

RESET_CORE = 1
RESET_CFG = 2
RESET_BOTH = 3

SAMPLE_FILE_DEPTH = 32768
COMMAND_FILE_DEPTH = 16384
EXPECT_FILE_DEPTH = 16384
SAMPLE_DEPTH = 65536
COMMAND_DEPTH = 32768
EXPECT_DEPTH = 32768

NO_DRAIN = 0xFFFFFFFF
MIN_RESET_PS = 40000

MASK64 = (1 << 64) - 1


# ----------------------------------------------------------------------------
# Data helpers
# ----------------------------------------------------------------------------

def clip(value, low, high):
    return max(low, min(high, value))


def subcarrier_bits(samples):
    bits = 0
    for antenna, (i_part, q_part) in enumerate(samples):
        bits |= pack_sample(i_part, q_part) << (24 * antenna)
    return bits


def weight_word(weights):
    word = 0
    for i, (i_part, q_part) in enumerate(weights):
        word |= pack_weight(i_part, q_part) << (16 * i)
    return word


def build_set(function):
    """function(beam, subband, antenna) -> (I, Q); returns {address: word}."""
    words = {}
    for tile in range(TILES):
        for subband in range(SUBBANDS):
            for local in range(4):
                beam = 4 * tile + local
                for group in range(4):
                    weights = [function(beam, subband, 8 * group + i) for i in range(8)]
                    words[weight_address(tile, subband, local, group)] = weight_word(weights)
    return words


def random_set(rng, sigma, limit=127):
    def weight(beam, subband, antenna):
        return (clip(round(rng.gauss(0, sigma)), -limit, limit),
                clip(round(rng.gauss(0, sigma)), -limit, limit))
    return build_set(weight)


def negated_set(words):
    result = {}
    for address, word in words.items():
        negated = 0
        for byte in range(16):
            value = (word >> (8 * byte)) & 0xFF
            value = value - 256 if value & 0x80 else value
            if value == -128:
                raise ValueError("-128 has no negation in 8 bits")
            negated |= (-value & 0xFF) << (8 * byte)
        result[address] = negated
    return result


def random_samples(rng, sigma):
    return [(clip(round(rng.gauss(0, sigma)), -2048, 2047),
             clip(round(rng.gauss(0, sigma)), -2048, 2047)) for _ in range(ANTENNAS)]


def uniform_samples(rng, limit):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(ANTENNAS)]


def feed_symbol(model, rows):
    for index, samples in enumerate(rows):
        bits = subcarrier_bits(samples)
        for j in range(12):
            model.beat((bits >> (64 * j)) & MASK64, j == 11, index == 0 and j == 0)


def shift_word(shifts):
    value = 0
    for i, shift in enumerate(shifts):
        value |= (shift & 0xF) << (4 * i)
    return value


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = VbfModel()
        self.samples = []
        self.commands = []
        self.expect = []
        self.flushed = 0
        self.barriers = 0
        self.sample_count = 0
        self.command_extra = 0
        self.expect_count = 0
        self.last_group = None

    # ------------------------------------------------------------------------
    # Output list
    # ------------------------------------------------------------------------

    def expect_record(self, op, item, expanded=1):
        self.expect.append((op, item))
        self.expect_count += expanded

    # A subcarrier whose beats equal the previous one's, one source later,
    # becomes a repeat record.
    def flush(self):
        beats = self.model.beats
        for start in range(self.flushed, len(beats), 4):
            group = beats[start:start + 4]
            keys = [beat.key() for beat in group]
            source = group[0].source
            last = self.last_group
            if last and last[0] == keys and last[1] + 1 == source and last[2] == len(self.expect):
                if self.expect[-1][0] == EXP_REPEAT:
                    self.expect[-1] = (EXP_REPEAT, (4, self.expect[-1][1][1] + 1))
                    self.expect_count += 4
                else:
                    self.expect_record(EXP_REPEAT, (4, 1), 4)
            else:
                for beat in group:
                    self.expect_record(EXP_BEAT, beat)
            self.last_group = (keys, source, len(self.expect))
        self.flushed = len(beats)

    # ------------------------------------------------------------------------
    # Sample stream
    # ------------------------------------------------------------------------

    # A beat 0 that the block keeps is marked, because beats dropped before
    # a start of symbol are accepted at full rate.
    def beat(self, data, last=False, user=False, gap=0, mark=0):
        if gap > 0xFFFF:
            raise ValueError(f"a gap of {gap} cycles does not fit a beat record")
        first = self.model.beat_count == 0
        self.model.beat(data, last, user)
        kept = first and self.model.running
        argument = (int(last) | (int(user) << 1) | (int(first) << 2) | (mark << 3)
                    | (int(kept) << 5) | (gap << 8))
        self.sample_record(OP_BEAT, argument, data)

    def sample_record(self, op, argument, data, expanded=1):
        self.samples.append((op, argument, data))
        self.sample_count += expanded

    def subcarrier(self, samples, sos=False, gap=0, last_beat=11, tlast=True, sos_beat=0, mark=0,
                   pause=None):
        """pause: (beat, cycles), the source idles for cycles after that beat."""
        bits = subcarrier_bits(samples)
        gaps = {0: gap}
        if pause is not None:
            gaps[pause[0] + 1] = pause[1]
        for j in range(last_beat + 1):
            self.beat((bits >> (64 * j)) & MASK64,
                      last=tlast and j == last_beat,
                      user=sos and j == sos_beat,
                      gap=gaps.get(j, 0),
                      mark=mark if j == 0 else 0)

    def symbol(self, rows, **options):
        for index, samples in enumerate(rows):
            self.subcarrier(samples, sos=index == 0, **options)

    def repeated_subcarrier(self, samples, count):
        """count subcarriers with the same samples, none a start of symbol."""
        start = len(self.samples)
        self.subcarrier(samples)
        block = self.samples[start:]
        if count > 1:
            bits = subcarrier_bits(samples)
            for _ in range(count - 1):
                for j in range(12):
                    self.model.beat((bits >> (64 * j)) & MASK64, j == 11, False)
            self.sample_record(OP_SAMPLE_REPEAT, len(block), count - 1, len(block) * (count - 1))

    def sample_idle(self, cycles):
        self.sample_record(OP_SAMPLE_IDLE, 0, cycles)

    def sample_after_release(self):
        self.sample_record(OP_SAMPLE_RELEASE, 0, 0)

    # ------------------------------------------------------------------------
    # Weight port
    # ------------------------------------------------------------------------

    def word(self, address, data, commit=False, gap=0):
        self.model.weight(address, data, commit)
        self.commands.append((OP_WORD, address | (int(commit) << 10), gap, data))

    def repeated_word(self, address, data, count):
        """count words of one address and value, without a commit."""
        self.word(address, data)
        for _ in range(count - 1):
            self.model.weight(address, data, False)
        if count > 1:
            self.commands.append((OP_COMMAND_REPEAT, 1, count - 1, 0))
            self.command_extra += count - 1

    def weight_set(self, words, order=None, commit=True):
        order = list(order) if order is not None else sorted(words)
        for position, address in enumerate(order):
            self.word(address, words[address], commit=commit and position == len(order) - 1)

    def weight_idle(self, cycles):
        self.commands.append((OP_WEIGHT_IDLE, 0, cycles, 0))

    def weight_after_release(self):
        self.commands.append((OP_WEIGHT_RELEASE, 0, 0, 0))

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def write(self, address, value):
        self.model.write(address, value)
        self.commands.append((OP_WRITE, address, value & 0xFFFFFFFF, 0))

    def read(self, address):
        value, mask = self.model.read(address)
        self.commands.append((OP_READ, address, value, mask))

    def poll(self, address, tries=60):
        value, mask = self.model.read(address)
        self.commands.append((OP_POLL, address, value, mask | (tries << 32)))

    def cfg_idle(self, cycles):
        self.commands.append((OP_CFG_IDLE, 0, cycles, 0))

    def cfg_after_release(self, domain):
        self.commands.append((OP_CFG_RELEASE, domain, 0, 0))

    def write_ends(self, ends):
        for j in range(4):
            self.write(REG_END + j, ends[2 * j] | (ends[2 * j + 1] << 16))

    def write_shifts(self, shifts):
        for j in range(4):
            self.write(REG_SHIFT + j, shift_word(shifts[8 * j:8 * j + 8]))

    def read_all(self):
        for address in [REG_CONTROL, REG_STATUS, *range(REG_SHIFT, REG_SHIFT + 8),
                        *range(REG_SELECT, REG_SELECT + 16)]:
            self.read(address)

    def cfg_sweep(self, address, old, new, probe, iterations, canary, read_sweep=False):
        value, _ = self.model.read(canary)
        self.commands.append((OP_CFG_SWEEP, address | (int(read_sweep) << 8) | (canary << 16),
                              new, old | (probe << 32) | (iterations << 64) | (value << 96)))
        self.model.write(address, new if read_sweep else probe)

    def core_sweep(self, address, value, iterations):
        reset_value, _ = VbfModel().read(address)
        self.commands.append((OP_CORE_SWEEP, address, value, reset_value | (iterations << 32)))
        self.flush()
        for _ in range(iterations):
            self.expect_record(EXP_RESET, None)
        self.model.core_reset()
        self.flushed = len(self.model.beats)

    # ------------------------------------------------------------------------
    # Barriers, modes and resets
    # ------------------------------------------------------------------------

    def barrier(self, drain=False):
        self.barriers += 1
        self.flush()
        drain_index = self.expect_count if drain else NO_DRAIN
        self.sample_record(OP_BARRIER, self.barriers, drain_index)
        self.commands.append((OP_BARRIER, self.barriers, drain_index, 0))

    def mode(self, ready_on=0, ready_off=0, sample_gaps=False, weight_gaps=False, measure=False):
        flags = (int(ready_off > 0)) | (int(sample_gaps) << 2) | (int(weight_gaps) << 3) | (int(measure) << 4)
        self.commands.append((OP_MODE, flags, ready_on | (ready_off << 16), 0))

    def reset_assert(self, kind, earliest, latest):
        """Starts a reset at a random cycle after the last barrier; the records up to reset_cut may be cut."""
        self.pending_reset = (kind, self.barriers + 1)
        self.commands.append((OP_RESET_ASSERT, kind, earliest, latest | ((self.barriers + 1) << 32)))

    def reset_cut(self, hold_ps=MIN_RESET_PS):
        kind, cut = self.pending_reset
        if cut != self.barriers + 1:
            raise RuntimeError("a barrier inside a cut segment")
        if kind & RESET_CORE:
            self.flush()
            self.expect_record(EXP_RESET, None)
            self.model.core_reset()
            self.flushed = len(self.model.beats)
        if kind & RESET_CFG:
            self.model.cfg_reset()
        self.barrier()
        self.commands.append((OP_RESET_RELEASE, 0, hold_ps, 0))

    # ------------------------------------------------------------------------
    # Swap that races a start of symbol
    # ------------------------------------------------------------------------

    def racing_swap(self, words, order, first_rows, second_rows):
        """The commit word and beat 0 of first_rows meet within a few cycles.

        The swap may land on either symbol, so both outcomes are written as alternatives.
        The sets must give equal energies, so that both outcomes leave one state.
        """
        self.flush()
        late = self.model.clone()
        for position, address in enumerate(order):
            self.word(address, words[address], commit=position == len(order) - 1)
        self.barrier()
        start = len(self.model.beats)
        self.symbol(first_rows)
        early_beats = self.model.beats[start:]

        late_start = len(late.beats)
        feed_symbol(late, first_rows)
        for position, address in enumerate(order):
            late.weight(address, words[address], position == len(order) - 1)
        late_beats = late.beats[late_start:]

        self.expect_record(EXP_ALTERNATIVE, (len(late_beats), len(early_beats)))
        for beat in late_beats + early_beats:
            self.expect_record(EXP_BEAT, beat)
        self.flushed = len(self.model.beats)

        start = len(self.model.beats)
        late_start = len(late.beats)
        self.symbol(second_rows)
        feed_symbol(late, second_rows)
        mine = [beat.key() for beat in self.model.beats[start:]]
        theirs = [beat.key() for beat in late.beats[late_start:]]
        if mine != theirs:
            raise RuntimeError("the two swap outcomes do not converge")
        ours = self.model.state()
        other = late.state()
        for name in ours:
            if ours[name] != other[name]:
                raise RuntimeError(f"the two swap outcomes differ in {name}")

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------

    def finish(self):
        self.flush()
        self.sample_record(OP_END, 0, 0)
        self.commands.append((OP_END, 0, 0, 0))
        self.expect_record(0, None)
        for label, count, depth in (("sample records", len(self.samples), SAMPLE_FILE_DEPTH),
                                    ("samples", self.sample_count, SAMPLE_DEPTH),
                                    ("command records", len(self.commands), COMMAND_FILE_DEPTH),
                                    ("commands", len(self.commands) + self.command_extra, COMMAND_DEPTH),
                                    ("expected records", len(self.expect), EXPECT_FILE_DEPTH),
                                    ("expected beats", self.expect_count, EXPECT_DEPTH)):
            if count > depth:
                raise RuntimeError(f"{self.name}: {count} {label}, the bench holds {depth}")

    def lines(self):
        header = f"// Generated by {COMMAND}, do not edit: case {self.name}"
        samples = [header] + [f"{op:02x}{argument:06x}{data:016x}" for op, argument, data in self.samples]
        commands = [header] + [f"{op:02x}{a:06x}{b:08x}{data:032x}" for op, a, b, data in self.commands]
        expect = [header]
        for op, item in self.expect:
            if op == EXP_BEAT:
                head = (int(item.last) << 31) | (item.user << 20) | (item.source & 0xFFFFF)
                expect.append(f"{op:02x}{head:08x}000000{item.data:016x}")
            elif op in (EXP_ALTERNATIVE, EXP_REPEAT):
                expect.append(f"{op:02x}{0:08x}000000{item[0]:08x}{item[1]:08x}")
            else:
                expect.append(f"{op:02x}{0:030x}")
        return {"smp": samples, "cmd": commands, "exp": expect}

    def write_files(self, folder):
        for suffix, lines in self.lines().items():
            (folder / f"{self.name}.{suffix}.hex").write_text("\n".join(lines) + "\n")

    def summary(self):
        beats = sum(1 for op, _ in self.expect if op == EXP_BEAT)
        beats += sum(4 * item[1] for op, item in self.expect if op == EXP_REPEAT)
        return f"{self.name:12s} {len(self.samples):6d} sample records {len(self.commands):6d} commands {beats:6d} beats"


# ----------------------------------------------------------------------------
# Common set-up
# ----------------------------------------------------------------------------

def even_ends(width, count=SUBBANDS):
    return [width * (k + 1) for k in range(count)]


def configure(case, ends, shifts):
    case.write_ends(ends)
    case.write_shifts(shifts)
    case.write(REG_CONTROL, 1)


def load_first_set(case, words, order=None):
    case.weight_set(words, order)
    case.barrier()
    case.poll(REG_STATUS)
    case.barrier()


def load_and_swap(case, words, order=None, settle=100):
    case.weight_set(words, order)
    case.barrier()
    case.poll(REG_STATUS)
    case.barrier()
    case.sample_idle(settle)


def rows(case, count, sigma):
    return [random_samples(case.rng, sigma) for _ in range(count)]


# ----------------------------------------------------------------------------
# Run 1: sustained workload
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", 101)
    length = 96
    ends = even_ends(11)
    case.mode(measure=True)
    configure(case, ends, [case.rng.randint(3, 6) for _ in range(BEAMS)])
    load_first_set(case, random_set(case.rng, 40))

    # steady window
    for number in range(2):
        for index in range(length):
            mark = 0
            if number == 0 and index == 16:
                mark = 1
            if number == 1 and index == length - 1:
                mark = 2
            case.subcarrier(random_samples(case.rng, 350), sos=index == 0, mark=mark)

    # next set during traffic, after the measured window
    case.barrier()
    second = random_set(case.rng, 40)
    order = sorted(second)
    case.weight_set(second, order[:-1], commit=False)
    case.symbol(rows(case, length, 350))
    case.barrier()
    case.word(order[-1], second[order[-1]], commit=True)
    case.barrier()
    case.sample_idle(100)
    case.symbol(rows(case, length, 350))

    # one subband and two tail subcarriers, so that every start of symbol
    # follows a close by two subcarriers
    case.barrier()
    case.write_ends([38] * SUBBANDS)
    case.write(REG_CONTROL, 1)
    case.barrier()
    for _ in range(3):
        case.symbol(rows(case, 40, 350))

    # the same with the next set loading
    case.barrier()
    third = random_set(case.rng, 40)
    order = sorted(third)
    case.weight_set(third, order[:-1], commit=False)
    for _ in range(3):
        case.symbol(rows(case, 40, 350))
    case.barrier()
    case.word(order[-1], third[order[-1]], commit=True)
    case.barrier()

    # every subcarrier closes a subband
    case.write_ends([1] * SUBBANDS)
    case.write(REG_CONTROL, 1)
    case.barrier()
    case.sample_idle(100)
    for _ in range(16):
        case.symbol(rows(case, 2, 350))
    return case


# ----------------------------------------------------------------------------
# Run 2: backpressure on both streams
# ----------------------------------------------------------------------------

def case_backpressure():
    case = Case("backpressure", 202)
    length = 48
    ends = [6, 12, 18, 24, 30, 36, 42, 45]
    case.mode(ready_on=24, ready_off=24, sample_gaps=True, weight_gaps=True)
    configure(case, ends, [case.rng.randint(0, 10) for _ in range(BEAMS)])
    load_first_set(case, random_set(case.rng, 40))
    case.symbol(rows(case, length, 350))

    # weight words between beats
    second = random_set(case.rng, 40)
    order = list(second)
    case.rng.shuffle(order)
    case.weight_set(second, order[:-1], commit=False)
    case.symbol(rows(case, length, 350))
    case.barrier()
    case.word(order[-1], second[order[-1]], commit=True)
    case.barrier()
    case.sample_idle(100)
    case.symbol(rows(case, length, 350))
    return case


# ----------------------------------------------------------------------------
# Run 3: weight load, commit and swap
# ----------------------------------------------------------------------------

def small_set(rng):
    """Beams 28 to 31 lead in subband 0, so that tile 7 words show in the beams."""
    def weight(beam, subband, antenna):
        limit = 8 if subband == 0 and beam >= 28 else 3
        return rng.randint(-limit, limit), rng.randint(-limit, limit)
    return build_set(weight)


def tile7_last_order(words, rng, subband=0, local=0, group=0):
    order = list(words)
    rng.shuffle(order)
    tile7 = weight_address(7, subband, local, group)
    tile0 = weight_address(0, subband, local, group)
    order.remove(tile7)
    order.remove(tile0)
    return order + [tile7, tile0]


def case_weights():
    case = Case("weights", 303)
    length = 16
    case.write_ends([4, 8, 12, 16, 16, 16, 16, 16])
    case.write(REG_CONTROL, 1)
    case.barrier()

    def symbol():
        case.symbol([uniform_samples(case.rng, 60) for _ in range(length)])

    first = small_set(case.rng)
    load_first_set(case, first)
    symbol()
    symbol()

    # negated set, clean swap
    case.barrier()
    second = negated_set(first)
    load_and_swap(case, second, tile7_last_order(second, case.rng))
    rows_next = [uniform_samples(case.rng, 60) for _ in range(length)]
    case.subcarrier(rows_next[0], sos=True)

    # The third set waits on wt_ready from the swap on. Its first words overwrite
    # what the last subcarrier before the swap reads last (subband 3, group 3).
    third = small_set(case.rng)
    early = [weight_address(t, 3, b, 3) for t in range(TILES) for b in range(4)]
    order = early + [address for address in sorted(third) if address not in early]
    case.weight_set(third, order[:-1], commit=False)
    for samples in rows_next[1:]:
        case.subcarrier(samples)
    symbol()
    case.barrier()
    case.word(order[-1], third[order[-1]], commit=True)
    case.barrier()
    case.poll(REG_STATUS)
    case.barrier()
    case.sample_idle(100)
    symbol()
    symbol()

    # short set rejected
    case.barrier()
    short = small_set(case.rng)
    addresses = case.rng.sample(sorted(short), 1023)
    case.weight_set(short, addresses)
    case.barrier()
    case.poll(REG_STATUS)
    case.write(REG_STATUS, 0x10)
    case.poll(REG_STATUS)
    case.barrier()
    symbol()

    # The next set is committed just before a start of symbol, so the swap may
    # land on either symbol. Both outcomes are listed.
    case.barrier()
    fourth = negated_set(third)
    case.racing_swap(fourth, tile7_last_order(fourth, case.rng, local=1, group=2),
                     [uniform_samples(case.rng, 60) for _ in range(length)],
                     [uniform_samples(case.rng, 60) for _ in range(length)])
    case.barrier()
    case.poll(REG_STATUS)
    return case


# ----------------------------------------------------------------------------
# Run 4: shadow configuration and APPLY
# ----------------------------------------------------------------------------

def case_apply():
    case = Case("apply", 404)
    length = 24
    old_ends = [4, 8, 12, 16, 20, 20, 20, 20]
    new_ends = [5, 10, 15, 19, 19, 19, 23, 23]
    old_shifts = [case.rng.randint(2, 5) for _ in range(BEAMS)]
    new_shifts = [case.rng.randint(3, 7) for _ in range(BEAMS)]

    def symbol():
        case.symbol(rows(case, length, 300))

    configure(case, old_ends, old_shifts)
    case.read(REG_CONTROL)
    load_first_set(case, random_set(case.rng, 30))
    symbol()
    case.barrier()
    case.poll(REG_CONTROL)

    # one access per symbol
    for j in range(4):
        case.barrier()
        case.write(REG_END + j, new_ends[2 * j] | (new_ends[2 * j + 1] << 16))
        case.barrier()
        symbol()
    for j in range(0, 4, 2):
        case.barrier()
        case.write(REG_SHIFT + j, shift_word(new_shifts[8 * j:8 * j + 8]))
        case.write(REG_SHIFT + j + 1, shift_word(new_shifts[8 * j + 8:8 * j + 16]))
        case.barrier()
        symbol()
    case.barrier()
    for address in range(REG_SHIFT, REG_SHIFT + 8):
        case.read(address)
    case.write(REG_CONTROL, 1)
    case.barrier()
    symbol()
    symbol()

    # APPLY mid-symbol
    case.barrier()
    case.cfg_idle(2)
    symbol()
    case.write_ends(old_ends)
    case.write(REG_CONTROL, 1)
    case.barrier()
    symbol()

    # copy at the swap
    case.barrier()
    case.write_ends(new_ends)
    case.write(REG_CONTROL, 3)
    case.poll(REG_CONTROL)
    case.barrier()
    symbol()
    case.barrier()
    case.poll(REG_CONTROL)
    case.poll(REG_STATUS)
    case.barrier()
    load_and_swap(case, random_set(case.rng, 30))
    symbol()
    case.barrier()
    case.poll(REG_CONTROL)
    case.poll(REG_STATUS)
    case.barrier()
    symbol()

    # second request replaces the mode
    case.barrier()
    case.write_ends(old_ends)
    case.write(REG_CONTROL, 3)
    case.write(REG_CONTROL, 1)
    case.poll(REG_CONTROL)
    case.barrier()
    symbol()

    # writes without APPLY
    case.barrier()
    case.write_ends(new_ends)
    case.write_shifts(old_shifts)
    case.write(REG_CONTROL, 2)
    case.poll(REG_CONTROL)
    case.write(REG_CONTROL, 0)
    case.poll(REG_STATUS)
    case.barrier()
    symbol()
    return case


# ----------------------------------------------------------------------------
# Run 5: subband layouts and ranking
# ----------------------------------------------------------------------------

def diagonal_set(gain):
    return build_set(lambda beam, subband, antenna: (gain, 0) if beam == antenna else (0, 0))


def profile_samples(rng, amplitudes):
    row = []
    for amplitude in amplitudes:
        row.append(rng.choice([(amplitude, 0), (0, amplitude), (-amplitude, 0), (0, -amplitude)]))
    return row


def loud_profile(rng, loud, level, quiet=12):
    amplitudes = [quiet] * ANTENNAS
    for antenna, value in zip(loud, level):
        amplitudes[antenna] = value
    return amplitudes


def layout_symbol(case, ends, length, profiles):
    """profiles[k] gives the amplitudes in subband k, profiles[8] in the tail."""
    rows_out = []
    for index in range(length):
        subband = next((k for k in range(SUBBANDS) if index < ends[7] and
                        (ends[k - 1] if k else 0) <= index < ends[k]), 8)
        rows_out.append(profile_samples(case.rng, profiles[subband]))
    case.symbol(rows_out)


def random_profiles(rng, count=9):
    profiles = []
    for _ in range(count):
        loud = rng.sample(range(ANTENNAS), 12)
        level = [rng.choice([120, 200, 200, 320, 450]) for _ in loud]
        profiles.append(loud_profile(rng, loud, level))
    return profiles


def case_subbands():
    case = Case("subbands", 505)
    load_first_set(case, diagonal_set(60))

    def phase(ends, length, symbols, profiles=None, select=False):
        case.barrier()
        case.write_ends(ends)
        case.write(REG_CONTROL, 1)
        case.barrier()
        for _ in range(symbols):
            layout_symbol(case, ends, length, profiles or random_profiles(case.rng))
        if select:
            case.barrier()
            for address in range(REG_SELECT, REG_SELECT + 16):
                case.poll(address)
            case.poll(REG_STATUS)
            case.write(REG_STATUS, 0x1F)

    # decay and exact ties from a fresh history
    decay_first = loud_profile(case.rng, range(8), [400] * 8)
    decay_second = loud_profile(case.rng, range(8, 16), [358] * 8)
    tie = loud_profile(case.rng, [3, 9, 14, 17, 21, 26, 30, 31, 1, 5], [300] * 8 + [200] * 2)
    flat = [100] * ANTENNAS
    phase([6, 12, 18, 24, 30, 36, 42, 48], 48, 1, [decay_first] * 4 + [tie] * 4 + [flat])
    phase([6, 12, 18, 24, 30, 36, 42, 48], 48, 1, [decay_second] * 4 + [flat] * 4 + [flat])
    phase([6, 12, 18, 24, 30, 36, 42, 48], 48, 1, [flat] * 9, select=True)

    # tail after END_7
    phase([4, 8, 12, 16, 20, 24, 28, 32], 36, 2, select=True)

    # END_0 past the symbol end
    phase([40, 48, 56, 64, 72, 80, 88, 96], 20, 3)

    # closes one subcarrier apart
    phase([4, 8, 9, 11, 16, 20, 24, 28], 30, 2, select=True)

    # ends not increasing
    phase([4, 4, 10, 6, 14, 14, 14, 18], 20, 1)

    # close just before the next start
    phase([3] * 8, 5, 4)

    # single subband
    phase([4095] * 8, 8, 3)


    # empty subband 7 with tail
    phase([4, 8, 12, 16, 20, 24, 28, 28], 32, 1)

    # END_7 below END_0
    phase([16, 16, 16, 16, 16, 16, 16, 10], 20, 1)
    case.barrier()
    case.poll(REG_STATUS)

    # last beam of every tile at every rank, buffer full
    last_beams = [4 * tile + 3 for tile in range(TILES)]
    orders = [case.rng.sample(last_beams, len(last_beams)) for _ in range(SUBBANDS + 1)]

    def held_row(order):
        row = [(case.rng.randint(-12, 12), case.rng.randint(-12, 12)) for _ in range(ANTENNAS)]
        for rank, beam in enumerate(order):
            amplitude = 540 - 20 * rank - case.rng.randint(0, 15)
            row[beam] = case.rng.choice([(amplitude, 0), (0, amplitude), (-amplitude, 0), (0, -amplitude)])
        return row

    def held_symbol():
        case.symbol([held_row(orders[min(index // 4, SUBBANDS)]) for index in range(36)])

    def last_beams_lead():
        return all(beam % 4 == 3 for selection in case.model.selection for beam in selection)

    case.barrier()
    case.write_ends(even_ends(4))
    case.write(REG_CONTROL, 1)
    case.barrier()
    for _ in range(8):
        held_symbol()
        if last_beams_lead():
            break

    # Off periods of up to 150 cycles fill the output buffer and stop the
    # sample stream many times in each symbol.
    case.barrier()
    case.mode(ready_on=6, ready_off=150, sample_gaps=True)
    for _ in range(2):
        if not last_beams_lead():
            raise RuntimeError(f"the selections hold other beams: {case.model.selection}")
        held_symbol()
    case.barrier()
    case.mode()
    return case


# ----------------------------------------------------------------------------
# Run 6: framing errors
# ----------------------------------------------------------------------------

def case_framing():
    case = Case("framing", 606)
    length = 24
    ends = [4, 8, 12, 16, 20, 20, 20, 20]
    shifts = [case.rng.randint(0, 10) for _ in range(BEAMS)]
    words = random_set(case.rng, 60, limit=128)
    configure(case, ends, shifts)
    load_first_set(case, words)

    def status_check():
        case.barrier()
        case.poll(REG_STATUS)
        case.write(REG_STATUS, 0x1F)
        case.poll(REG_STATUS)
        case.barrier()

    def framed(errors):
        """errors: {subcarrier index: keyword options of Case.subcarrier}."""
        for index in range(length):
            options = dict(errors.get(index, {}))
            options.setdefault("sos", index == 0)
            case.subcarrier(random_samples(case.rng, 300), **options)

    # one-beat start of symbol after power-up
    framed({0: {"sos": True, "last_beat": 0}})
    status_check()
    framed({})

    # TLAST missing at symbol end
    framed({length - 1: {"tlast": False}})
    framed({})
    status_check()

    # early TLAST
    framed({3: {"last_beat": 5}, 11: {"last_beat": 3}, 17: {"last_beat": 0}, 7: {"tlast": False}})
    status_check()

    # misplaced start of symbol
    framed({10: {"sos": True, "sos_beat": 4}, 12: {"sos": True, "sos_beat": 11}})
    status_check()

    # early TLAST at symbol end
    framed({length - 1: {"last_beat": 7}})
    framed({})
    status_check()

    # thirteen beats
    for index in range(length):
        case.subcarrier(random_samples(case.rng, 300), sos=index == 0,
                        tlast=index != 9)
        if index == 9:
            case.beat(case.rng.getrandbits(64), last=True)
    framed({})
    status_check()

    # one-beat start of symbol
    framed({0: {"sos": True, "last_beat": 0}})
    status_check()
    framed({})

    # Short start of symbol after a core reset
    # The first start of symbol that the block keeps ends on beat 0, 1 or 2,
    # and the next beat 0 waits at the port behind it.
    for last_beat in (0, 1, 2):
        quiet_core_reset(case)
        configure(case, ends, shifts)
        load_first_set(case, words)
        framed({0: {"sos": True, "last_beat": last_beat}})
        status_check()

    # the same behind dropped subcarriers
    quiet_core_reset(case)
    configure(case, ends, shifts)
    load_first_set(case, words)
    for last_beat in (11, 0, 11):
        case.subcarrier(random_samples(case.rng, 300), last_beat=last_beat)
    framed({0: {"sos": True, "last_beat": 0}})
    status_check()

    # a symbol of one beat
    quiet_core_reset(case)
    configure(case, ends, shifts)
    load_first_set(case, words)
    case.subcarrier(random_samples(case.rng, 300), sos=True, last_beat=0)
    framed({})
    status_check()
    return case


# ----------------------------------------------------------------------------
# Run 7: arithmetic corners and register rules
# ----------------------------------------------------------------------------

CORNER_SHIFTS = [0, 0, 8, 8, 10, 10, 11, 15]


def corner_set(patterns):
    """Subbands 0 to 3 and 5 to 7: beams of group k mod 4 carry pattern k, the rest are zero.

    Even beams use antenna (beam) alone, odd beams all 32 antennas. Subband 4 holds the
    beams that take the history to its limit: beam 5 at full scale, beam 4 just below it
    with a shift of 6, and beam 6 further below.
    """
    def weight(beam, subband, antenna):
        if subband == 4:
            if beam == 5:
                return (127, 0)
            if beam == 4 and antenna < 8:
                return (127, 0)
            if beam == 4 and antenna == 8:
                return (5, 0)
            if beam == 6 and antenna == 0:
                return (15, 0)
            if beam in (1, 2, 3) and antenna == beam:
                return (1, 0)
            return (0, 0)
        if beam // 8 != subband % 4:
            return (0, 0)
        if beam % 2 == 0 and antenna != beam:
            return (0, 0)
        return patterns[subband]
    return build_set(weight)


def case_arith():
    case = Case("arith", 707)

    # register rules
    for address in [0x02, 0x03, 0x0C, 0x1F, 0x30, 0x80, 0xFF]:
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.write(REG_SELECT + 3, 0x12345678)
    case.read(REG_SELECT + 3)
    case.write(REG_STATUS, 0xFFFFFFFF)
    case.read(REG_STATUS)
    case.write(REG_END + 1, 0xFFFFFFFF)
    case.read(REG_END + 1)
    case.write(REG_SHIFT + 2, 0xFFFFFFFF)
    case.read(REG_SHIFT + 2)
    case.write(REG_SHIFT + 3, 0xFEDCBA98)
    case.read(REG_SHIFT + 3)
    case.barrier()

    # product and sum corners
    shifts = [CORNER_SHIFTS[beam % 8] for beam in range(BEAMS)]
    configure(case, even_ends(4), shifts)
    for address in range(REG_SHIFT, REG_SHIFT + 4):
        case.read(address)
    patterns = [(-128, -128), (-128, -128), (127, 127), (-128, 127),
                None, (0, -128), (-1, 1), (1, -1)]
    load_first_set(case, corner_set(patterns))
    corner = [(-2048, -2048)] * ANTENNAS
    positive = [(2047, 2047)] * ANTENNAS
    mixed = [(-2048, 2047)] * ANTENNAS
    odd = [(3, -5)] * ANTENNAS
    for _ in range(2):
        case.symbol([corner, positive, mixed, odd] * 8)

    # History at its limit
    # After the second close beams 4 and 5 are both above 2^32 - 1, beam 5
    # the higher, so the limit turns their order into a tie won by beam 4.
    case.barrier()
    case.write_ends([0, 0, 0, 0, 2200, 2200, 2200, 2200])
    case.write_shifts([6 if beam == 4 else 0 for beam in range(BEAMS)])
    case.write(REG_CONTROL, 1)
    case.barrier()
    case.subcarrier(corner, sos=True)
    case.repeated_subcarrier(corner, 2199)
    case.subcarrier(corner, sos=True)
    if case.model.selection[4][:3] != [5, 4, 6]:
        raise RuntimeError(f"the first close leaves subband 4 at {case.model.selection[4]}")
    case.repeated_subcarrier(corner, 2199)
    case.symbol([corner] * 4)
    if case.model.selection[4][:3] != [4, 5, 6]:
        raise RuntimeError(f"the limit leaves subband 4 at {case.model.selection[4]}")
    case.barrier()
    case.poll(REG_SELECT + 8)
    case.poll(REG_SELECT + 9)
    return case


# ----------------------------------------------------------------------------
# Run 8: core reset alone
# ----------------------------------------------------------------------------

def leaked(old, new):
    return [e - (e >> 3) + s for e, s in zip(old, new)]


def case_core_reset():
    case = Case("core_reset", 808)
    length = 24
    ends = even_ends(4)
    shifts = [case.rng.randint(3, 6) for _ in range(BEAMS)]
    configure(case, ends, shifts)
    load_first_set(case, random_set(case.rng, 30))
    case.symbol(rows(case, 36, 300))
    case.barrier(drain=True)

    # reset across a read
    kept = [list(values) for values in case.model.history]
    case.write(REG_END + 2, 0x01230456)
    case.core_sweep(REG_END + 2, 0x01230456, 34)
    case.read_all()
    case.barrier()

    # first updates after the reset
    # Subband 7 is updated alone first, so that the first update of every other
    # subband follows an update of another one. The history SRAM still holds
    # the values from before the reset.
    configure(case, [0] * 7 + [4], shifts)
    load_first_set(case, random_set(case.rng, 30))
    case.symbol(rows(case, 6, 300))
    case.barrier()
    tail_first = list(case.model.history[7])
    case.write_ends(ends)
    case.write(REG_CONTROL, 1)
    case.barrier()
    case.symbol(rows(case, 36, 300))
    case.barrier()
    for address in range(REG_SELECT, REG_SELECT + 2 * SUBBANDS):
        case.poll(address)

    # rankings if the old history leaked in
    stale = [leaked(kept[subband], case.model.history[subband]) for subband in range(7)]
    tail_second = [h - (e - (e >> 3)) for h, e in zip(case.model.history[7], tail_first)]
    stale.append(leaked(leaked(kept[7], tail_first), tail_second))
    for subband in range(SUBBANDS):
        if rank_beams(stale[subband]) == case.model.selection[subband]:
            raise RuntimeError(f"subband {subband} ranks alike with and without the old history")
    case.barrier()

    # reset during traffic and load
    # The symbols are too short to reach subbands 6 and 7, whose history stays
    # as it is now.
    kept = [list(values) for values in case.model.history]
    case.reset_assert(RESET_CORE, 200, 1600)
    loading = random_set(case.rng, 30)
    case.weight_set(loading, commit=False)
    for _ in range(5):
        case.symbol(rows(case, length, 300))
    case.reset_cut()

    # accesses right after release
    case.cfg_after_release(RESET_CORE)
    case.read(REG_STATUS)
    case.read_all()
    case.sample_after_release()
    case.symbol(rows(case, 6, 300))
    case.weight_after_release()
    case.weight_set(random_set(case.rng, 4))
    case.barrier()
    case.poll(REG_STATUS)
    configure(case, ends, shifts)
    case.barrier()
    for _ in range(5):
        case.subcarrier(random_samples(case.rng, 300))
    case.symbol(rows(case, 36, 300))
    case.barrier()
    for subband in (6, 7):
        case.poll(REG_SELECT + 2 * subband)
        case.poll(REG_SELECT + 2 * subband + 1)
        if rank_beams(leaked(kept[subband], case.model.history[subband])) == case.model.selection[subband]:
            raise RuntimeError(f"subband {subband} ranks alike with and without the old history")
    case.barrier()
    case.symbol(rows(case, length, 300))
    case.barrier(drain=True)

    # write raised during reset
    case.reset_assert(RESET_CORE, 40, 200)
    case.symbol(rows(case, 20, 300))
    case.reset_cut()
    case.write(REG_SHIFT + 1, 0x3C5A96F1)
    case.read(REG_SHIFT + 1)
    case.read(REG_STATUS)
    case.barrier()

    # Eight resets under full traffic
    # Weight words are offered in every cycle, and every other round holds
    # the beam stream off at random.
    for round_number in range(8):
        if round_number % 2:
            case.mode(ready_on=6, ready_off=10)
        else:
            case.mode()
        configure(case, ends, shifts)
        load_first_set(case, random_set(case.rng, 30))
        case.reset_assert(RESET_CORE, 100, 1200)
        case.repeated_word(case.rng.randrange(1024), case.rng.getrandbits(128), 1400)
        for _ in range(4):
            case.symbol(rows(case, length, 300))
        case.reset_cut(hold_ps=case.rng.randint(40000, 80000))
        case.cfg_after_release(RESET_CORE)
        case.sample_after_release()
        case.weight_after_release()
        case.barrier()
    case.mode()
    return case


# ----------------------------------------------------------------------------
# Run 9: cfg reset alone
# ----------------------------------------------------------------------------

def case_cfg_reset():
    case = Case("cfg_reset", 909)
    length = 24
    ends = [4, 8, 12, 16, 20, 20, 20, 20]
    configure(case, ends, [case.rng.randint(3, 6) for _ in range(BEAMS)])
    load_first_set(case, random_set(case.rng, 30))
    case.symbol(rows(case, length, 300))
    case.barrier()

    # shadow values only
    case.write(REG_END + 0, 0x00660033)
    case.write(REG_END + 1, 0x0A5A05A5)
    case.write(REG_SHIFT + 2, 0x76543210)
    case.barrier()

    # cfg reset sweeps under traffic
    for _ in range(2):
        case.symbol(rows(case, length, 300))
    case.cfg_sweep(REG_END + 1, 0x0A5A05A5, 0x05A50A5A, 0x01230456, 12, REG_END + 0)
    case.cfg_sweep(REG_SHIFT + 2, 0x76543210, 0x21436587, 0, 12, REG_END + 0, read_sweep=True)
    case.barrier()
    case.read_all()
    case.barrier()
    case.symbol(rows(case, length, 300))
    return case


# ----------------------------------------------------------------------------
# Run 10: both resets together
# ----------------------------------------------------------------------------

def case_both_resets():
    case = Case("both_resets", 1010)
    length = 24
    ends = [4, 8, 12, 16, 20, 20, 20, 22]

    def start():
        configure(case, ends, [case.rng.randint(3, 6) for _ in range(BEAMS)])
        case.barrier()
        case.symbol(rows(case, length, 300))
        case.barrier()

    load_first_set(case, random_set(case.rng, 30))
    start()
    for round_number in range(2):
        case.reset_assert(RESET_BOTH, 100, 900)
        case.weight_set(random_set(case.rng, 30), commit=False)
        for _ in range(3):
            case.symbol(rows(case, length, 300))
        for _ in range(16):
            case.read(REG_END + 3)
        case.reset_cut()

        case.cfg_after_release(RESET_CFG)
        case.read(REG_STATUS)
        for address in (REG_CONTROL, REG_SHIFT + round_number, REG_END + 3, REG_SELECT + 5 * round_number):
            case.read(address)
        case.sample_after_release()
        case.symbol(rows(case, 4, 300))
        case.weight_after_release()
        if round_number == 0:
            case.weight_set(random_set(case.rng, 30))
            case.barrier()
            case.poll(REG_STATUS)
            case.barrier()
            start()
        else:
            case.weight_set(random_set(case.rng, 30), order=list(range(64)), commit=False)
            case.barrier()
            case.poll(REG_STATUS)
    return case


# ----------------------------------------------------------------------------
# Run 11: selection updates
# ----------------------------------------------------------------------------

def ramp_set():
    """Beam n takes antenna n alone, with an I weight of 96 + n."""
    return build_set(lambda beam, subband, antenna: (96 + beam, 0) if antenna == beam else (0, 0))


def strong_row(rng, loud):
    row = [(rng.randint(-20, 20), rng.randint(-20, 20)) for _ in range(ANTENNAS)]
    for antenna in loud:
        row[antenna] = rng.choice([(1500, 0), (0, 1500), (-1500, 0), (0, -1500)])
    return row


def quiet_core_reset(case):
    case.barrier(drain=True)
    case.reset_assert(RESET_CORE, 20, 40)
    case.reset_cut()
    case.cfg_after_release(RESET_CORE)
    case.sample_after_release()
    case.weight_after_release()
    case.barrier()


def case_selection():
    case = Case("selection", 1111)
    strongest = list(range(31, 23, -1))

    # History of sums above 2^40
    # Beam n >= 16 gives I = Q = 250 (40 + n) on every subcarrier, so its sum
    # over 3,000 subcarriers lies between 2^40.1 and 2^40.8 and rises with n.
    def wide(beam, subband, antenna):
        if beam >= 16:
            return (40 + beam, 0)
        return (20, 0) if antenna == beam else (0, 0)

    configure(case, [4095] * SUBBANDS, [7] * BEAMS)
    load_first_set(case, build_set(wide))
    flat = [(1000, 1000)] * ANTENNAS
    case.subcarrier(flat, sos=True)
    case.repeated_subcarrier(flat, 2999)
    case.subcarrier(flat, sos=True)
    if case.model.selection[0] != strongest:
        raise RuntimeError(f"3,000 subcarriers select {case.model.selection[0]}")
    case.barrier()
    case.poll(REG_SELECT)
    case.poll(REG_SELECT + 1)

    # One subband, where each start of symbol closes the subband it opens
    # Symbol m has antennas 8 (m + 1) to 8 (m + 1) + 7 strong, and the next
    # symbol carries those beams. The second pass pauses before each start.
    for idle in (False, True):
        quiet_core_reset(case)
        configure(case, [4095] * SUBBANDS, [6] * BEAMS)
        load_first_set(case, ramp_set())
        for m in range(4):
            if idle:
                case.sample_idle(case.rng.randint(100, 300))
            loud = range(8 * (m + 1), min(8 * (m + 2), ANTENNAS))
            case.symbol([strong_row(case.rng, loud) for _ in range(24)])
            if m > 0 and case.model.taken[0] != list(range(8 * m + 7, 8 * m - 1, -1)):
                raise RuntimeError(f"symbol {m} carries {case.model.taken[0]}")

    # Subbands of one subcarrier after a subband of eight
    case.barrier()
    configure(case, list(range(8, 16)), [6] * BEAMS)
    case.barrier()
    for _ in range(8):
        case.symbol([strong_row(case.rng, range(24, 32)) for _ in range(15)])
    if any(selection != strongest for selection in case.model.selection):
        raise RuntimeError(f"one-subcarrier subbands select {case.model.selection}")
    case.barrier()
    for address in range(REG_SELECT, REG_SELECT + 2 * SUBBANDS):
        case.poll(address)
    case.poll(REG_STATUS)
    return case


# ----------------------------------------------------------------------------
# Run 12: pauses inside closing subcarriers
# ----------------------------------------------------------------------------

def subband_at(ends, index):
    if index >= ends[7]:
        return None
    return next(k for k in range(SUBBANDS) if index < ends[k])


def closes(ends, index):
    """The subcarrier at index closes a subband of its own symbol."""
    return index > 0 and subband_at(ends, index - 1) is not None and \
        subband_at(ends, index) != subband_at(ends, index - 1)


def case_pauses():
    case = Case("pauses", 1212)
    load_first_set(case, ramp_set())

    def phase(ends, length, pauses):
        """pauses: one {subcarrier index: (beat, cycles)} for each symbol."""
        case.barrier()
        configure(case, ends, [6] * BEAMS)
        case.barrier()
        for count, symbol_pauses in enumerate(pauses):
            for index in range(length):
                loud = case.rng.sample(range(ANTENNAS), 8)
                case.subcarrier(strong_row(case.rng, loud), sos=index == 0,
                                pause=symbol_pauses.get(index))
            if count % 8 == 7 or count == len(pauses) - 1:
                case.barrier()
                for address in range(REG_SELECT, REG_SELECT + 2 * SUBBANDS):
                    case.poll(address)
                case.barrier()

    def lengths(count):
        return [100, 600] + [case.rng.randint(100, 600) for _ in range(count - 2)]

    # Long pauses in the closing subcarrier
    # The paused subcarrier closes subband 0, and the next subcarrier closes
    # subband 1 right behind it, by a flush ahead of the next start of symbol
    # or as the following subcarrier.
    pauses = []
    for beat, cycles in zip(range(3, 11), lengths(8)):
        pauses += [{2: (beat, cycles)}, {}]
    phase([2] + [3] * 7, 3, pauses)

    pauses = []
    for beat, cycles in zip(range(3, 11), lengths(8)):
        pauses += [{2: (beat, cycles)}, {}]
    for index in (3, 4):
        pauses.append({index: (case.rng.randint(3, 10), case.rng.randint(100, 600))})
    pauses.append({2: (10, 600), 3: (3, 100)})
    phase([2, 3, 4, 4, 4, 4, 4, 4], 5, pauses)

    # Random traffic with short pauses
    # Subbands of one or two subcarriers keep the closes at their spacing, and
    # most closing subcarriers pause after one of beats 3 to 10.
    layouts = [[1, 2, 3, 4, 5, 6, 7, 8], [1, 3, 4, 6, 7, 9, 10, 11]]
    for _ in range(2):
        ends = []
        for _ in range(SUBBANDS):
            ends.append((ends[-1] if ends else 0) + case.rng.randint(1, 2))
        layouts.append(ends)
    for ends in layouts:
        length = ends[7] + case.rng.randint(0, 2)
        pauses = []
        for _ in range(10):
            symbol_pauses = {}
            for index in range(length):
                share = 0.6 if closes(ends, index) else 0.1
                if case.rng.random() < share:
                    symbol_pauses[index] = (case.rng.randint(3, 10), case.rng.randint(1, 50))
            pauses.append(symbol_pauses)
        phase(ends, length, pauses)
    case.poll(REG_STATUS)
    return case


CASES = [case_workload, case_backpressure, case_weights, case_apply, case_subbands,
         case_framing, case_arith, case_core_reset, case_cfg_reset, case_both_resets,
         case_selection, case_pauses]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write, all when none is named")
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        name = build.__name__[len("case_"):]
        if arguments.names and name not in arguments.names:
            continue
        case = build()
        case.finish()
        case.write_files(arguments.output)
        print(case.summary())


if __name__ == "__main__":
    main()
