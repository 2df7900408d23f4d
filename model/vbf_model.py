# ============================================================================
# vbf_model.py  Bit-exact transaction model of vieste_bf
# ============================================================================

import copy

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ANTENNAS = 32
BEAMS = 32
TILES = 8
SUBBANDS = 8
RANKS = 8
BEATS = 12
SET_WORDS = 1024

TLAST_MISSING = 1 << 0
TLAST_EARLY = 1 << 1
SOS_MISPLACED = 1 << 2
WT_SHORT = 1 << 4
STICKY_BITS = TLAST_MISSING | TLAST_EARLY | SOS_MISPLACED | WT_SHORT

REG_CONTROL = 0x00
REG_STATUS = 0x01
REG_SHIFT = 0x04
REG_END = 0x08
REG_SELECT = 0x20

RESET_END = 4095
HISTORY_MAX = (1 << 32) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def round_shift(total, shift):
    bias = 1 << (shift - 1) if shift else 0
    return saturate16((total + bias) >> shift)


def pack_beam(i_part, q_part):
    return (i_part & 0xFFFF) | ((q_part & 0xFFFF) << 16)


def pack_sample(i_part, q_part):
    return (i_part & 0xFFF) | ((q_part & 0xFFF) << 12)


def pack_weight(i_part, q_part):
    return (i_part & 0xFF) | ((q_part & 0xFF) << 8)


def weight_address(tile, subband, beam, group):
    return (tile << 7) | (subband << 4) | (beam << 2) | group


def unpack_antennas(bits):
    return [(signed(bits >> (24 * a), 12), signed(bits >> (24 * a + 12), 12))
            for a in range(ANTENNAS)]


def unpack_weights(word):
    return [(signed(word >> (16 * i), 8), signed(word >> (16 * i + 8), 8))
            for i in range(8)]


# ----------------------------------------------------------------------------
# Beam arithmetic
# ----------------------------------------------------------------------------

def beam_sums(samples, weights):
    """Exact complex sum of 32 (I, Q) samples times 32 (I, Q) weights, without conjugation."""
    total_i = 0
    total_q = 0
    for (x_i, x_q), (w_i, w_q) in zip(samples, weights):
        total_i += w_i * x_i - w_q * x_q
        total_q += w_i * x_q + w_q * x_i
    return total_i, total_q


def rank_beams(values):
    return sorted(range(BEAMS), key=lambda n: (-values[n], n))[:RANKS]


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class Beat:
    __slots__ = ("data", "user", "last", "source")

    def __init__(self, data, user, last, source):
        self.data = data
        self.user = user
        self.last = last
        self.source = source

    def key(self):
        return (self.data, self.user, self.last)


class VbfModel:

    def __init__(self):
        # SRAM contents survive a core reset and start unknown
        self.memory = [[[None] * 256 for _ in range(TILES)] for _ in range(2)]
        self.beats = []
        self.core_reset()

    def clone(self):
        return copy.deepcopy(self)

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset(self):
        self.shadow_shift = [0] * BEAMS
        self.shadow_end = [RESET_END] * SUBBANDS
        self.active_shift = [0] * BEAMS
        self.active_end = [RESET_END] * SUBBANDS
        self.apply_pending = False
        self.apply_at_swap = False
        self.sticky = 0

        self.active_half = 0
        self.weights_valid = False
        self.swap_pending = False
        self.word_count = 0

        self.beat_count = 0
        self.buffer = 0
        self.buffer_sos = False
        self.received = 0

        self.running = False
        self.index = 0
        self.open_subband = None
        self.open_sums = [0] * BEAMS
        self.history = [[0] * BEAMS for _ in range(SUBBANDS)]
        self.history_valid = [False] * SUBBANDS
        self.selection = [list(range(RANKS)) for _ in range(SUBBANDS)]
        self.taken = [None] * SUBBANDS
        self.weight_cache = {}

    def cfg_reset(self):
        pass

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == REG_CONTROL:
            if value & 1:
                self.apply_pending = True
                self.apply_at_swap = bool(value & 2)
        elif address == REG_STATUS:
            self.sticky &= ~(value & STICKY_BITS)
        elif REG_SHIFT <= address < REG_SHIFT + 4:
            base = 8 * (address - REG_SHIFT)
            for i in range(8):
                self.shadow_shift[base + i] = min((value >> (4 * i)) & 0xF, 10)
        elif REG_END <= address < REG_END + 4:
            base = 2 * (address - REG_END)
            self.shadow_end[base] = value & 0xFFF
            self.shadow_end[base + 1] = (value >> 16) & 0xFFF

    def status(self):
        return (self.sticky
                | (self.apply_pending << 8)
                | (self.swap_pending << 9)
                | (self.active_half << 10)
                | (self.weights_valid << 11))

    def read(self, address):
        """The value and a mask of the bits that the datasheet defines."""
        if address == REG_CONTROL:
            if self.apply_pending:
                return 1 | (self.apply_at_swap << 1), 0xFFFFFFFF
            # AT_SWAP is not defined while no copy is pending
            return 0, 0xFFFFFFFD
        if address == REG_STATUS:
            return self.status(), 0xFFFFFFFF
        if REG_SHIFT <= address < REG_SHIFT + 4:
            base = 8 * (address - REG_SHIFT)
            value = 0
            for i in range(8):
                value |= self.shadow_shift[base + i] << (4 * i)
            return value, 0xFFFFFFFF
        if REG_END <= address < REG_END + 4:
            base = 2 * (address - REG_END)
            return self.shadow_end[base] | (self.shadow_end[base + 1] << 16), 0xFFFFFFFF
        if REG_SELECT <= address < REG_SELECT + 2 * SUBBANDS:
            subband = (address - REG_SELECT) >> 1
            ranks = self.selection[subband][4 * (address & 1):4 * (address & 1) + 4]
            value = 0
            for r, beam in enumerate(ranks):
                value |= beam << (8 * r)
            return value, 0xFFFFFFFF
        return 0, 0xFFFFFFFF

    # ------------------------------------------------------------------------
    # Weight port
    # ------------------------------------------------------------------------

    def weight(self, address, data, commit):
        if self.swap_pending:
            raise RuntimeError("weight word while a swap is pending")
        tile = (address >> 7) & 7
        self.memory[1 - self.active_half][tile][address & 0x7F] = data
        self.word_count += 1
        if not commit:
            return
        if self.word_count < SET_WORDS:
            self.sticky |= WT_SHORT
        elif not self.weights_valid:
            self.active_half ^= 1
            self.weights_valid = True
            self.weight_cache = {}
        else:
            self.swap_pending = True
        self.word_count = 0

    def beam_weights(self, subband):
        if subband in self.weight_cache:
            return self.weight_cache[subband]
        table = []
        for beam in range(BEAMS):
            tile, local = divmod(beam, 4)
            weights = []
            for group in range(4):
                word = self.memory[self.active_half][tile][(subband << 4) | (local << 2) | group]
                if word is None:
                    raise RuntimeError("weight read from an unwritten SRAM word")
                weights += unpack_weights(word)
            table.append(weights)
        self.weight_cache[subband] = table
        return table

    # ------------------------------------------------------------------------
    # Sample port
    # ------------------------------------------------------------------------

    def beat(self, data, last, user):
        position = self.beat_count
        if position == 0:
            self.buffer = 0
            self.buffer_sos = bool(user)
            if user:
                self.start_of_symbol()
        elif user:
            self.sticky |= SOS_MISPLACED
        self.buffer |= (data & ((1 << 64) - 1)) << (64 * position)
        done = False
        if position == BEATS - 1:
            if not last:
                self.sticky |= TLAST_MISSING
            done = True
        elif last:
            self.sticky |= TLAST_EARLY
            done = True
        if done:
            self.beat_count = 0
            self.subcarrier(self.buffer, self.buffer_sos)
        else:
            self.beat_count = position + 1

    def copy_shadow(self):
        self.active_shift = list(self.shadow_shift)
        self.active_end = list(self.shadow_end)
        self.apply_pending = False

    def start_of_symbol(self):
        if self.swap_pending:
            self.swap_pending = False
            self.active_half ^= 1
            self.weight_cache = {}
            if self.apply_pending and self.apply_at_swap:
                self.copy_shadow()
        if self.apply_pending and not self.apply_at_swap:
            self.copy_shadow()
        if self.weights_valid:
            self.running = True

    def subband_of(self, index):
        ends = self.active_end
        if index >= ends[7]:
            return None
        lower = 0
        for k in range(SUBBANDS):
            if lower <= index < ends[k]:
                return k
            lower = ends[k]
        return None

    def subcarrier(self, bits, sos):
        source = self.received
        self.received += 1
        if not self.running:
            return
        if sos:
            self.index = 0
            self.taken = [None] * SUBBANDS
        else:
            self.index += 1

        subband = self.subband_of(self.index)
        in_band = subband is not None
        weight_subband = subband if in_band else 7

        # close of the open subband, ahead of this subcarrier's take
        if self.open_subband is not None and (sos or not in_band or subband != self.open_subband):
            self.close(self.open_subband)

        if self.taken[weight_subband] is None:
            self.taken[weight_subband] = list(self.selection[weight_subband])
        ranks = self.taken[weight_subband]

        samples = unpack_antennas(bits)
        table = self.beam_weights(weight_subband)
        parts = []
        energy = []
        for beam in range(BEAMS):
            total_i, total_q = beam_sums(samples, table[beam])
            shift = self.active_shift[beam]
            i_part = round_shift(total_i, shift)
            q_part = round_shift(total_q, shift)
            parts.append((i_part, q_part))
            energy.append(i_part * i_part + q_part * q_part)

        if in_band:
            if self.open_subband is None:
                self.open_subband = subband
                self.open_sums = list(energy)
            else:
                self.open_sums = [a + b for a, b in zip(self.open_sums, energy)]

        for k in range(4):
            low = ranks[2 * k]
            high = ranks[2 * k + 1]
            data = pack_beam(*parts[low]) | (pack_beam(*parts[high]) << 32)
            user = low | (high << 5) | ((1 << 10) if sos and k == 0 else 0)
            self.beats.append(Beat(data, user, k == 3, source))

    def close(self, subband):
        self.open_subband = None
        start = self.history[subband] if self.history_valid[subband] else [0] * BEAMS
        updated = []
        for beam in range(BEAMS):
            e_value = start[beam]
            e_next = e_value - (e_value >> 3) + (self.open_sums[beam] >> 11)
            updated.append(min(e_next, HISTORY_MAX))
        self.history[subband] = updated
        self.history_valid[subband] = True
        self.selection[subband] = rank_beams(updated)

    # ------------------------------------------------------------------------
    # Comparison of two model states
    # ------------------------------------------------------------------------

    def state(self):
        skip = {"beats", "weight_cache", "received"}
        return {name: value for name, value in vars(self).items() if name not in skip}
