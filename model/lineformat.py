"""Transmit side of the line format: pilots, header, payload and block layout."""

import random

PILOT_SEED = 0x0AC2B4B
PERIODS = 28
CHUNK = 160
GUARD = 16
CHUNK_SYMBOLS = 128
S2_LENGTH = 1664

GUARD_SEGMENT = 0
S1_SEGMENT = 1
S2_SEGMENT = 2
HEADER_SEGMENT = 3
PAYLOAD_SEGMENT = 4

MODE_LEVELS = (2, 2, 4, 4, 8, 8, 16, 16)


def pilot_bits(count):
    state = PILOT_SEED
    bits = []
    for _ in range(count):
        bit = ((state >> 24) ^ (state >> 21)) & 1
        state = ((state << 1) | bit) & 0x1FFFFFF
        bits.append(bit)
    return bits


def _s2_bytes():
    bits = pilot_bits(8 * S2_LENGTH)
    values = []
    for i in range(S2_LENGTH):
        byte = 0
        for bit in bits[8 * i:8 * i + 8]:
            byte = (byte << 1) | bit
        values.append(byte)
    return values


S1_BITS = pilot_bits(CHUNK_SYMBOLS)
S1_VALUES = [255 if bit else -255 for bit in S1_BITS]
S2_BYTES = _s2_bytes()
S2_VALUES = [2 * v - 255 for v in S2_BYTES]


def block_length(payload_len):
    return PERIODS * (CHUNK + payload_len)


def locate(pos, payload_len):
    """Segment and index of block position pos.

    The index is the S1 or S2 symbol number, the header symbol within its
    chunk, the payload symbol within its sub-block, or -1 for guard.
    """
    period, offset = divmod(pos, CHUNK + payload_len)
    if offset >= CHUNK:
        return PAYLOAD_SEGMENT, period, offset - CHUNK
    if offset < GUARD or offset >= GUARD + CHUNK_SYMBOLS:
        return GUARD_SEGMENT, period, -1
    index = offset - GUARD
    if period == 0:
        return S1_SEGMENT, period, index
    if period % 2:
        return HEADER_SEGMENT, period, index
    return S2_SEGMENT, period, CHUNK_SYMBOLS * (period // 2 - 1) + index


def pam_value(code, levels):
    step = 256 // levels
    return (2 * code - levels + 1) * step


def fold(value):
    return ((value + 256) % 512) - 256


class Transmitter:
    """Symbol source that builds blocks as the receiver asks for them.

    payload_state() is called at the start of every payload sub-block and
    returns (mode, precode, taps), where taps are the post-cursor weights
    b_1..b_8 of the precoder as floats.
    """

    def __init__(self, seed, payload_len, payload_state, lengths=None,
                 slips=None, blank_s1=()):
        self.rng = random.Random(seed)
        self.payload_state = payload_state
        self.lengths = dict(lengths or {})
        self.slips = dict(slips or {})
        self.blank_s1 = set(blank_s1)
        self.block = 0
        self.pos = 0
        self.payload_len = self.lengths.get(0, payload_len)
        self.header_bits = []
        self.mode = 0
        self.precode = False
        self.taps = [0.0] * 8
        self.history = [0.0] * 8
        self.code = 0
        self.extra = 0
        self.sent = []

    def _new_block(self):
        self.block += 1
        self.pos = 0
        self.payload_len = self.lengths.get(self.block, self.payload_len)

    def _payload_symbol(self):
        levels = MODE_LEVELS[self.mode]
        self.code = self.rng.randrange(levels)
        data = pam_value(self.code, levels)
        if not self.precode:
            return float(data)
        value = data - sum(tap * past for tap, past in zip(self.taps, self.history))
        value = fold(value)
        self.history = [value] + self.history[:7]
        return value

    def next_symbol(self):
        if self.extra:
            self.extra -= 1
            value = self._payload_symbol()
            self.sent.append((PAYLOAD_SEGMENT, self.code))
            return value

        unit = CHUNK + self.payload_len
        period, offset = divmod(self.pos, unit)

        # slip in the middle of the last sub-block
        if period == PERIODS - 1 and offset == CHUNK + self.payload_len // 2:
            slip = self.slips.pop(self.block, 0)
            if slip < 0:
                self.pos -= slip
                period, offset = divmod(self.pos, unit)
            elif slip > 0:
                self.extra = slip

        if offset == CHUNK:
            self.mode, self.precode, taps = self.payload_state()
            self.taps = list(taps)
            self.history = [0.0] * 8

        segment, _, index = locate(self.pos, self.payload_len)
        self.code = 0
        if segment == GUARD_SEGMENT:
            value = 0.0
        elif segment == S1_SEGMENT:
            if self.block in self.blank_s1:
                value = float(self.rng.choice((-255, 255)))
            else:
                value = float(S1_VALUES[index])
        elif segment == S2_SEGMENT:
            value = float(S2_VALUES[index])
        elif segment == HEADER_SEGMENT:
            if index % 2 == 0:
                bit = self.rng.randrange(2)
                self.header_bits.append(bit)
                value = -255.0 if bit else 255.0
            else:
                value = 255.0 if self.header_bits[-1] else -255.0
        else:
            value = self._payload_symbol()
        if segment in (S1_SEGMENT, HEADER_SEGMENT):
            self.code = int(value > 0)

        self.sent.append((segment, self.code))
        self.pos += 1
        if self.pos >= PERIODS * unit:
            self._new_block()
        return value
