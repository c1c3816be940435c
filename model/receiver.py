"""Cycle-level model of bluetail_eq in the sym_clk domain."""

from collections import namedtuple

from . import lineformat as lf

FFE_TAPS = 12

# register addresses
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
PAYLOAD_LEN = 0x03
CORR_THRESH = 0x04
MISS_LIMIT = 0x05
TRAIN_EPOCHS = 0x06
MU_FFE = 0x07
MU_DFE = 0x08
FREEZE_LO = 0x09
FREEZE_HI = 0x0A
PRECODE = 0x0B
HYSTERESIS = 0x0C
FADE_THRESH = 0x0D
MODE_SET = 0x0E
MODE_THRESH = 0x10
GAIN = 0x20
ERROR_POWER = 0x21
BLOCK_NUMBER = 0x22
S1_MISSES = 0x23
ABANDONED = 0x24
REPORTS_LOST = 0x25
SLOT_VALID = 0x26
ROLLBACKS = 0x27
HANDOVERS = 0x28
COEF = 0x40

ID_VALUE = 0x4551

WRITABLE = {
    CONTROL: 0x0077,
    PAYLOAD_LEN: 0x3FFF,
    CORR_THRESH: 0x00FF,
    MISS_LIMIT: 0x000F,
    TRAIN_EPOCHS: 0x000F,
    MU_FFE: 0x000F,
    MU_DFE: 0x000F,
    FREEZE_LO: 0xFFFF,
    FREEZE_HI: 0xFFFF,
    PRECODE: 0xCFFF,
    HYSTERESIS: 0x000F,
    FADE_THRESH: 0xFFFF,
    MODE_SET: 0xFFFF,
}
for _mode in range(8):
    WRITABLE[MODE_THRESH + _mode] = 0xFFFF

RESET_VALUES = {
    CONTROL: 0x0003,
    PAYLOAD_LEN: 7904,
    CORR_THRESH: 96,
    MISS_LIMIT: 3,
    TRAIN_EPOCHS: 8,
    MU_FFE: 3,
    MU_DFE: 3,
    FREEZE_LO: 0,
    FREEZE_HI: 0,
    PRECODE: 0,
    HYSTERESIS: 2,
    FADE_THRESH: 40000,
    MODE_SET: 0,
}
for _mode, _value in enumerate((40000, 26000, 9000, 6600, 2400, 1650, 600, 400)):
    RESET_VALUES[MODE_THRESH + _mode] = _value

CAPTURE_WINDOW = 0x1000
REFERENCE_WINDOW = 0x2000
SNAPSHOT_WINDOW = 0x2400

ACC_MIN = -(1 << 23)
ACC_MAX = (1 << 23) - 1
COUNTER_MAX = 65535
EPOCH_CYCLES = 1924
CAPTURE_ENTRIES = 1872
REFERENCE_WORDS = 416
STAGING_SLOT = 8
DFE_TAPS = 8
S1_WINDOW_OPEN = 139
S1_POSITION = 143
S1_WINDOW_CLOSE = 147
SWAP_POSITION = 8
STATUS_HELD = 1 << 13

# stage-5 values beyond which the DFE saturates its candidates
STAGE5_MIN = -(1 << 15)
STAGE5_MAX = (1 << 15) - 1

S1_PATTERN = 0
for _i in range(128):
    S1_PATTERN |= lf.S1_BITS[127 - _i] << _i
HISTORY_MASK = (1 << 128) - 1

# tag fields
LOCKED, POS, SEGMENT, INDEX, PERIOD, OFFSET, BLOCK_START, LOCK_START, RESYNC = range(9)
UNLOCKED_TAG = (False, 0, 0, -1, 0, 0, False, False, False)


RateReport = namedtuple("RateReport", "cycle seen fade next_mode block_number ep")


def mode_set_word(mode, block):
    """MODE_SET value that sets mode from block number block on."""
    return 0x8000 | (mode & 7) << 12 | (block & 0xFFF)


def precode_word(state, block):
    """PRECODE value that sets the precoding state from block number block on."""
    return 0x8000 | int(bool(state)) << 14 | (block & 0xFFF)


def other_staging(slot):
    return 9 if slot == STAGING_SLOT else STAGING_SLOT


def reset_set(ffe_taps):
    coefficients = [0] * (ffe_taps + 8)
    coefficients[2] = 128
    coefficients[3] = 128
    return coefficients


def t_term(b, a):
    return (b * a) >> 6


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def sign12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def sign8(value):
    return value - 0x100 if value & 0x80 else value


def soft_value(v):
    return clamp(v >> 5, -128, 127) & 0xFF


def slice_payload(y, mode, precode):
    """Level code, soft value and feedback level of a payload symbol."""
    levels = lf.MODE_LEVELS[mode]
    step = 256 // levels
    if precode:
        folded = ((y + 4096) % 8192) - 4096
        code = (folded + 4096) // (32 * step)
        return code, soft_value(folded), 0
    code = clamp((y + 4096) // (32 * step), 0, levels - 1)
    return code, soft_value(y), (2 * code - levels + 1) * step


def train_epoch(acc, phase0, phase1, reference, mu_ffe, mu_dfe, freeze, ffe_taps):
    """One epoch of the trainer over the 13 captured S2 chunks.

    acc is the list of 24-bit accumulators, phase0/phase1 the 1872 captured
    entries of each phase, reference the 1664 S2 bytes as read from the
    reference RAM. Returns the new accumulators.
    """
    ncoef = ffe_taps + 8
    pairs = ffe_taps // 2
    work = list(acc)
    free = [not (freeze >> k) & 1 for k in range(ncoef)]

    def apply(update):
        for k in range(ncoef):
            if free[k]:
                value = work[k] + update[k]
                work[k] = ACC_MIN if value < ACC_MIN else ACC_MAX if value > ACC_MAX else value

    for chunk in range(13):
        base = 144 * chunk
        pilots = [2 * v - 255 for v in reference[128 * chunk:128 * chunk + 128]]
        pending = []
        for i in range(128):
            if i >= 4:
                apply(pending[i - 4])
            coefficients = [w >> 12 for w in work]

            x = []
            for p in range(pairs):
                entry = 9 + i - p
                if 0 <= entry < 144:
                    x.append(phase0[base + entry])
                    x.append(phase1[base + entry])
                else:
                    x.append(0)
                    x.append(0)
            feedback = [pilots[i - j] if i - j >= 0 else 0 for j in range(1, 9)]

            f = sum(c * s for c, s in zip(coefficients, x)) >> 3
            y = f - sum(t_term(b, a) for b, a in zip(coefficients[ffe_taps:], feedback))
            error = clamp(y - 16 * pilots[i], -2048, 2047)

            update = [-((error * s) >> mu_ffe) for s in x]
            update += [(error * a) >> mu_dfe for a in feedback]
            pending.append(update)

        # drain
        for update in pending[-4:]:
            apply(update)
    return work


class RaceError(Exception):
    """Two events met closer than the model can order them."""


class Receiver:
    def __init__(self, ffe_taps=FFE_TAPS, holdouts=()):
        assert ffe_taps in (12, 16, 20)
        self.ffe_taps = ffe_taps
        self.ncoef = ffe_taps + 8
        self.holdouts = sorted(holdouts)

        # RAM contents survive a sym_clk reset
        self.capture = [[None] * 1024 for _ in range(4)]
        self.reference = [None] * 512
        self.snapshot = [None] * 256

        # called with a RateReport for every report sent, for a host that answers with MODE_SET
        self.report_listener = None

        self.reports = []
        self.log = []
        self.power_up(0)

    # reset

    def power_up(self, cycle):
        self.regs = dict(RESET_VALUES)
        self.live = reset_set(self.ffe_taps)
        self.shadow = reset_set(self.ffe_taps)
        self.armed = False
        self.armed_source = None
        self.armed_slot = None
        self.untrained = True
        self.blk_mode = 0
        self.next_mode = 0
        self.rise_count = 0
        self.precoding = False
        self.block_number = 0

        self.delay = [0] * self.ffe_taps
        self.feedback = [0] * 8
        self.history0 = HISTORY_MASK
        self.history1 = HISTORY_MASK
        self.locked = False
        self.pos = 0
        self.unit = 160 + self.regs[PAYLOAD_LEN]
        self.phase = 0
        self.miss = 0
        self.window = False
        self.cursor_tag = UNLOCKED_TAG

        self.gain_sum = 0
        self.gain = 0
        self.error_sum = 0
        self.error_power = 0

        self.capture_ok = False
        self.acc = [c << 12 for c in reset_set(self.ffe_taps)]
        self.run = None
        self.run_start_at = None
        self.run_block_rollback = False
        self.last_epoch_end = None
        self.handover_wait = False
        self.handover_from = None
        self.handover_set = None
        self.handover_slot = None

        # coefficient streams on the narrow path
        self.stream_end = None
        self.stream_source = None
        self.rollback_owns = False
        self.rollback_values = None

        # precoding hold
        self.hold = False
        self.reload = None
        self.reload_start = None

        self.slot_valid = 0
        self.slot_held = 0
        self.staging_live = False
        self.live_slot = STAGING_SLOT
        self.counters = {S1_MISSES: 0, ABANDONED: 0, REPORTS_LOST: 0, ROLLBACKS: 0, HANDOVERS: 0}
        self.report_sent_at = None

        # the builder fills the reference RAM, one word a clock
        for word in range(REFERENCE_WORDS):
            data = 0
            for byte in range(4):
                data |= lf.S2_BYTES[4 * word + byte] << (8 * byte)
            self.reference[word] = data
        self.reference_built_at = cycle + REFERENCE_WORDS

    # registers and RAM windows

    def read(self, address, cycle):
        if address == ID:
            return ID_VALUE
        if address in WRITABLE:
            return self.regs[address]
        if address == STATUS:
            return (int(self.locked) | self.phase << 1 | int(self.untrained) << 2
                    | int(self.precoding) << 3 | self.blk_mode << 4
                    | int(self.training()) << 7 | int(self.armed) << 8
                    | int(cycle >= self.reference_built_at) << 9 | self.next_mode << 10
                    | (STATUS_HELD if self.taps_held() else 0))
        if address == GAIN:
            return self.gain
        if address == ERROR_POWER:
            return self.error_power
        if address == BLOCK_NUMBER:
            return self.block_number
        if address in self.counters:
            return self.counters[address]
        if address == SLOT_VALID:
            return self.slot_valid | self.slot_held << 8
        if COEF <= address < COEF + self.ncoef:
            return self.live[address - COEF] & 0xFFFF
        if CAPTURE_WINDOW <= address < CAPTURE_WINDOW + 4096:
            value = self.capture[(address >> 10) & 3][address & 1023]
            assert value is not None, "read of an unwritten capture entry"
            return value & 0xFF
        if REFERENCE_WINDOW <= address < REFERENCE_WINDOW + 1024:
            if cycle < self.reference_built_at:
                raise RaceError("reference read while the builder runs at %d" % cycle)
            value = self.reference[(address - REFERENCE_WINDOW) >> 1]
            assert value is not None, "read of an unwritten reference word"
            return (value >> (16 * (address & 1))) & 0xFFFF
        if SNAPSHOT_WINDOW <= address < SNAPSHOT_WINDOW + 512:
            value = self.snapshot[(address - SNAPSHOT_WINDOW) >> 1]
            assert value is not None, "read of an unwritten snapshot word"
            return (value >> (16 * (address & 1))) & 0xFFFF
        return 0

    def write(self, address, data, cycle):
        if address in WRITABLE:
            self.regs[address] = data & WRITABLE[address]
            if address == PRECODE:
                self.precode_written(cycle)
        elif REFERENCE_WINDOW <= address < REFERENCE_WINDOW + 1024:
            if self.run is not None or cycle < self.reference_built_at:
                raise RaceError("reference write during a trainer run at %d" % cycle)
            word = (address - REFERENCE_WINDOW) >> 1
            shift = 16 * (address & 1)
            old = self.reference[word] or 0
            self.reference[word] = (old & ~(0xFFFF << shift)) | ((data & 0xFFFF) << shift)

    def training(self):
        return self.run is not None or self.handover_wait or self.stream_source == "handover"

    def taps_held(self):
        return self.hold and self.reload == "done"

    def far_end_state(self):
        """Mode, precoding state and precoder taps b_1..b_8 that the far end uses for a sub-block."""
        taps = [b / 1024 for b in self.live[self.ffe_taps:]]
        return self.blk_mode, self.precoding, taps

    def bump(self, counter):
        self.counters[counter] = min(self.counters[counter] + 1, COUNTER_MAX)

    # one sym_clk cycle: the pair of this line becomes the newest

    def step(self, cycle, valid, sample0, sample1):
        if not valid:
            sample0 = sample1 = 0
        self.delay = [sample0, sample1] + self.delay[:-2]

        cursor = self.cursor_tag
        self.cursor_tag = self.block_timing(cycle, sample0, sample1)

        self.background(cycle)
        word = self.equalize(cycle, cursor)
        self.reload_tap(cycle)
        return word

    def block_timing(self, cycle, sample0, sample1):
        self.history0 = ((self.history0 << 1) | (sample0 >= 0)) & HISTORY_MASK
        self.history1 = ((self.history1 << 1) | (sample1 >= 0)) & HISTORY_MASK
        metric0 = 2 * (128 - (self.history0 ^ S1_PATTERN).bit_count()) - 128
        metric1 = 2 * (128 - (self.history1 ^ S1_PATTERN).bit_count()) - 128
        match = max(metric0, metric1) >= self.regs[CORR_THRESH]

        lock_start = False
        resync = False
        if not self.locked:
            if not match:
                return UNLOCKED_TAG
            self.locked = True
            self.pos = S1_POSITION
            self.phase = 0 if metric0 >= metric1 else 1
            self.unit = 160 + self.regs[PAYLOAD_LEN]
            self.miss = 0
            self.block_number = 0
            self.window = False
            lock_start = True
            self.log.append((cycle, "lock", self.phase))
        else:
            pos = self.pos + 1
            if pos >= lf.PERIODS * self.unit:
                pos = 0
                self.unit = 160 + self.regs[PAYLOAD_LEN]
            if pos == S1_WINDOW_OPEN:
                self.window = True
            if self.window:
                if match:
                    self.log.append((cycle, "window match", pos))
                    resync = pos != S1_POSITION
                    pos = S1_POSITION
                    self.window = False
                    self.miss = 0
                elif pos == S1_WINDOW_CLOSE:
                    self.window = False
                    self.miss += 1
                    self.bump(S1_MISSES)
                    self.log.append((cycle, "miss", self.miss))
                    if self.miss >= max(1, self.regs[MISS_LIMIT]):
                        self.locked = False
                        self.log.append((cycle, "unlock", None))
                        self.lose_lock(cycle)
            self.pos = pos

        segment, period, index = lf.locate(self.pos, self.unit - 160)
        offset = self.pos % self.unit
        return (True, self.pos, segment, index, period, offset, self.pos == 0, lock_start, resync)

    # datapath for the cursor symbol

    def equalize(self, cycle, tag):
        if tag[LOCKED] and tag[POS] == SWAP_POSITION:
            self.swap_point(cycle)

        ffe = self.ffe_taps
        live = self.live
        total = 0
        for c, x in zip(live, self.delay):
            total += c * x
        feedback = self.feedback
        terms = [t_term(live[ffe + i], feedback[i]) for i in range(8)]
        y = (total >> 3) - sum(terms)
        assert -(1 << 21) <= y < (1 << 21)

        if not tag[LOCKED]:
            self.feedback = [0] + feedback[:7]
            return 0

        segment = tag[SEGMENT]

        # stage-5 values out of bounds, without and with the tap-3 term
        stage5 = (total >> 3) - sum(terms[3:])
        stage5_full = stage5 - terms[2]
        if not (STAGE5_MIN <= stage5 <= STAGE5_MAX and STAGE5_MIN <= stage5_full <= STAGE5_MAX):
            self.log.append((cycle, "stage 5", (segment, stage5, stage5_full, y)))

        flags = int(tag[BLOCK_START]) | segment << 1 | int(self.untrained) << 5
        if segment == lf.PAYLOAD_SEGMENT:
            level, soft, a = slice_payload(y, self.blk_mode, self.precoding)
            if self.precoding:
                flags |= 1 << 4
        elif segment == lf.HEADER_SEGMENT:
            level = 1 if y >= 0 else 0
            soft = soft_value(y)
            a = 255 if level else -255
        elif segment == lf.S1_SEGMENT:
            level = 1 if y >= 0 else 0
            soft = soft_value(y)
            a = lf.S1_VALUES[tag[INDEX]]
        else:
            level = 0
            soft = soft_value(y)
            a = lf.S2_VALUES[tag[INDEX]] if segment == lf.S2_SEGMENT else 0
        self.feedback = [a] + feedback[:7]

        # Gain. Only a position 143 that the counter reached through positions 16 to 143 takes the
        # sum, so that it always holds 128 samples. A resync or a search hit only clears it.
        pos = tag[POS]
        if 16 <= pos <= S1_POSITION:
            self.gain_sum += abs(self.delay[2 + self.phase])
            if pos == S1_POSITION:
                if tag[LOCK_START] or tag[RESYNC]:
                    self.log.append((cycle, "gain kept", (self.gain, self.gain_sum >> 7)))
                else:
                    self.gain = self.gain_sum >> 7
                    self.log.append((cycle, "gain", self.gain))
                self.gain_sum = 0

        # capture
        period = tag[PERIOD]
        offset = tag[OFFSET]
        if period % 2 == 0 and 2 <= period <= 26 and 8 <= offset <= 151:
            self.capture_write(cycle, 144 * (period // 2 - 1) + offset - 8)

        # error power
        if tag[BLOCK_START] or tag[LOCK_START]:
            self.error_sum = 0
        if segment == lf.S2_SEGMENT:
            error = clamp(y - 16 * a, -2048, 2047)
            self.error_sum += error * error
            if tag[INDEX] == lf.S2_LENGTH - 1:
                self.verdict(cycle)

        return 1 << 20 | soft << 12 | level << 8 | flags

    def swap_point(self, cycle):
        self.block_number = (self.block_number + 1) & 0xFFF

        precode = self.regs[PRECODE]
        if precode & 0x8000 and (precode & 0xFFF) == self.block_number:
            self.precoding = bool(precode & 0x4000)
            self.regs[PRECODE] = precode & 0x7FFF
            if self.hold and not self.precoding:
                self.end_hold(cycle)

        mode_set = self.regs[MODE_SET]
        if mode_set & 0x8000 and (mode_set & 0xFFF) == self.block_number:
            self.blk_mode = (mode_set >> 12) & 7
            self.regs[MODE_SET] = mode_set & 0x7FFF
            self.log.append((cycle, "mode set", self.blk_mode))

        if self.stream_end is not None and self.stream_source != "reload":
            raise RaceError("swap point during a coefficient stream at %d" % cycle)
        if self.rollback_values is not None:
            raise RaceError("swap point while a rollback waits for the narrow path at %d" % cycle)

        # a rollback owns the shadows until its own set is swapped
        if self.armed and (not self.rollback_owns or self.armed_source == "rollback"):
            if self.reload_start is not None:
                ffe = self.ffe_taps
                self.log.append((cycle, "swap in reload", (cycle - self.reload_start, self.live[ffe:],
                                                           self.shadow[ffe:])))
            self.live = list(self.shadow)
            self.untrained = False
            if self.armed_source == "rollback":
                self.rollback_owns = False
                self.staging_live = False
            elif self.armed_slot is None:
                self.staging_live = False
            else:
                self.staging_live = True
                self.live_slot = self.armed_slot
            self.armed = False
            self.log.append((cycle, "swap", self.armed_source))
        self.log.append((cycle, "swap point", self.block_number))

    def capture_write(self, cycle, entry):
        if entry == 0:
            self.capture_ok = True
            self.run_block_rollback = False
        if self.last_epoch_end is not None and abs(cycle - self.last_epoch_end) <= 4:
            raise RaceError("capture write next to an epoch end at %d" % cycle)
        if self.run is not None and abs(cycle - self.run["end"]) <= 4:
            raise RaceError("capture write next to an epoch end at %d" % cycle)
        for phase in range(2):
            ram = 2 * phase + (entry >> 10)
            self.capture[ram][entry & 1023] = self.delay[2 + phase] & 0xFF
        if self.run is not None:
            self.abandon(cycle, "capture")
        if entry == CAPTURE_ENTRIES - 1:
            self.log.append((cycle, "t0", None))
            if self.capture_ok:
                self.run_start_at = cycle + 1

    # verdict, snapshots and rate reports

    def verdict(self, cycle):
        ep = min(self.error_sum >> 14, 0xFFFF)
        self.error_power = ep
        thresholds = [self.regs[MODE_THRESH + m] for m in range(8)]
        candidate = 0
        for mode in range(1, 8):
            if ep <= thresholds[mode]:
                candidate = mode
        fade = ep > self.regs[FADE_THRESH]
        current = self.blk_mode
        good = not fade and ep <= thresholds[current]

        # the next mode is only a request to the far end
        control = self.regs[CONTROL]
        if control & 4:
            self.next_mode = (control >> 4) & 7
            self.rise_count = 0
        elif candidate < current:
            self.next_mode = candidate
            self.rise_count = 0
        elif candidate == current:
            self.next_mode = current
            self.rise_count = 0
        else:
            self.rise_count += 1
            if self.rise_count >= max(1, self.regs[HYSTERESIS]):
                self.next_mode = current + 1
                self.rise_count = 0
            else:
                self.next_mode = current

        self.log.append((cycle, "verdict", (ep, candidate, fade, good, current, self.next_mode)))
        self.rate_report(cycle, fade, ep)

        if good and self.staging_live:
            for word in range(16):
                self.snapshot[16 * current + word] = self.snapshot[16 * self.live_slot + word]
            self.slot_valid |= 1 << current
            if self.hold:
                self.slot_held |= 1 << current
            self.staging_live = False
            self.log.append((cycle, "copy", (self.live_slot, current)))

        if fade and control & 2:
            # during the hold only sets stored with the held taps count
            usable = self.slot_valid & self.slot_held if self.hold else self.slot_valid
            for slot in (current, current - 1):
                if slot >= 0 and usable >> slot & 1:
                    self.rollback(cycle, slot)
                    break
            else:
                self.log.append((cycle, "fade kept", current))

    def rate_report(self, cycle, fade, ep):
        if self.report_sent_at is not None and cycle < self.report_sent_at:
            self.bump(REPORTS_LOST)
            self.log.append((cycle, "report lost", None))
            return
        word0 = 0xC000 | int(fade) << 13 | self.next_mode << 10 | (self.block_number & 0x3FF)
        self.reports.append((cycle, word0, ep))
        sent = cycle
        for first, length in self.holdouts:
            if first <= sent < first + length:
                sent = first + length
        self.report_sent_at = sent + 24
        if self.report_listener is not None:
            self.report_listener(RateReport(cycle, self.report_sent_at, fade, self.next_mode,
                                            self.block_number, ep))

    def rollback(self, cycle, slot):
        values = []
        for k in range(self.ncoef):
            word = self.snapshot[16 * slot + k // 2]
            values.append(sign12(word >> (16 * (k & 1))))
        if self.run is not None:
            self.abandon(cycle, "rollback")
        if self.handover_wait:
            self.handover_wait = False
            self.log.append((cycle, "handover dropped", "rollback"))
        self.run_block_rollback = True
        self.rollback_owns = True
        self.armed = False
        self.rollback_values = values
        self.bump(ROLLBACKS)
        self.log.append((cycle, "rollback", slot))

        # a hand-over or reload under way finishes first
        if self.stream_source is None and self.reload_start is None:
            self.start_rollback_stream(cycle)

    def start_rollback_stream(self, cycle):
        values = self.rollback_values
        self.rollback_values = None
        self.armed = False
        self.shadow = list(values)
        self.acc = [v << 12 for v in values]
        self.stream_source = "rollback"
        self.stream_end = cycle + self.ncoef + 2
        self.log.append((cycle, "rollback stream", None))

    # precoding hold

    def precode_written(self, cycle):
        if self.precoding:
            return
        precode = self.regs[PRECODE]
        arms_on = precode & 0x8000 and precode & 0x4000
        if arms_on and not self.hold:
            self.start_hold(cycle)
        elif not arms_on and self.hold:
            self.end_hold(cycle)

    def start_hold(self, cycle):
        self.hold = True
        self.reload = "waiting"
        self.slot_held = 0
        if self.run is not None:
            self.abandon(cycle, "hold")
        if self.handover_wait:
            self.handover_wait = False
            self.log.append((cycle, "handover dropped", "hold"))
        self.log.append((cycle, "hold", None))

    def end_hold(self, cycle):
        self.hold = False
        if self.reload == "waiting":
            self.reload = None
        self.log.append((cycle, "hold end", None))

    def start_reload(self, cycle):
        # An armed hand-over set now differs from its staging slot, so its swap must not mark the
        # staging slot as the live set, or a verdict would store taps other than the held ones.
        if self.armed and self.armed_source == "handover":
            self.armed_slot = None
        self.reload = "streaming"
        self.reload_start = cycle
        self.stream_source = "reload"
        self.stream_end = cycle + DFE_TAPS
        self.log.append((cycle, "reload", None))

    def reload_tap(self, cycle):
        """Send b_i to its shadow and accumulator in cycle reload_start + i.

        This runs after the swap point of the cycle, so a tap sent while a swap copies the
        shadows in carries the value that the live tap takes at that edge, the shadow's.
        """
        if self.reload_start is None:
            return
        tap = cycle - self.reload_start
        if tap < 1:
            return
        index = self.ffe_taps + tap - 1
        self.shadow[index] = self.live[index]
        self.acc[index] = self.live[index] << 12
        if tap == DFE_TAPS:
            self.reload_start = None

    # trainer

    def lose_lock(self, cycle):
        self.capture_ok = False
        if self.run is not None:
            self.abandon(cycle, "lock")

    def abandon(self, cycle, reason):
        run = self.run
        self.run = None
        if reason == "capture":
            self.bump(ABANDONED)
        self.log.append((cycle, "abandon", (reason, run["epoch"], run["kept"])))
        if reason == "capture" and run["kept"]:
            self.request_handover(cycle + 1)

    def start_epoch(self, cycle):
        run = self.run
        phase0 = [sign8(v) for v in self.capture[0] + self.capture[1][:CAPTURE_ENTRIES - 1024]]
        phase1 = [sign8(v) for v in self.capture[2] + self.capture[3][:CAPTURE_ENTRIES - 1024]]
        reference = []
        for word in self.reference[:REFERENCE_WORDS]:
            reference += [(word >> (8 * b)) & 0xFF for b in range(4)]
        freeze = self.regs[FREEZE_LO] | self.regs[FREEZE_HI] << 16
        if self.hold:
            freeze |= ((1 << DFE_TAPS) - 1) << self.ffe_taps
        run["result"] = train_epoch(self.acc, phase0, phase1, reference, self.regs[MU_FFE],
                                    self.regs[MU_DFE], freeze, self.ffe_taps)
        run["end"] = run["t0"] + EPOCH_CYCLES * (run["epoch"] + 1)

    def request_handover(self, cycle):
        self.handover_wait = True
        self.handover_from = cycle

    def start_handover(self, cycle):
        self.handover_wait = False
        self.armed = False
        slot = other_staging(self.live_slot)
        self.handover_set = [w >> 12 for w in self.acc]
        self.shadow = list(self.handover_set)
        for word in range(16):
            data = 0
            for half in range(2):
                k = 2 * word + half
                if k < self.ncoef:
                    data |= (self.handover_set[k] & 0xFFF) << (16 * half)
            self.snapshot[16 * slot + word] = data
        self.handover_slot = slot
        self.stream_source = "handover"
        self.stream_end = cycle + self.ncoef
        self.log.append((cycle, "handover", slot))

    def background(self, cycle):
        if self.stream_end is not None and cycle >= self.stream_end:
            source = self.stream_source
            if source == "handover":
                self.armed = True
                self.armed_source = "handover"
                self.armed_slot = self.handover_slot
                self.bump(HANDOVERS)
            elif source == "rollback":
                self.armed = True
                self.armed_source = "rollback"
                self.armed_slot = None
            elif self.reload == "streaming":
                self.reload = "done" if self.hold else None
            self.log.append((cycle, "stream done", source))
            self.stream_end = None
            self.stream_source = None

        # the reload's last tap still uses the narrow path in the cycle its stream ends
        if self.rollback_values is not None and self.stream_source is None and self.reload_start is None:
            self.start_rollback_stream(cycle)

        if self.run_start_at == cycle:
            self.run_start_at = None
            blocked = self.run_block_rollback
            self.run_block_rollback = False
            epochs = self.regs[TRAIN_EPOCHS]
            if self.regs[CONTROL] & 1 and epochs and cycle >= self.reference_built_at and not blocked:
                if self.reload in ("waiting", "streaming"):
                    raise RaceError("run start before the reload of the held taps at %d" % cycle)
                self.run = {"t0": cycle - 1, "epoch": 0, "kept": 0, "epochs": epochs}
                self.start_epoch(cycle)
                self.log.append((cycle, "run", epochs))

        run = self.run
        if run is not None and cycle == run["end"]:
            self.last_epoch_end = cycle
            self.acc = run["result"]
            run["kept"] += 1
            run["epoch"] += 1
            self.log.append((cycle, "epoch kept", run["kept"]))
            if run["epoch"] >= run["epochs"]:
                self.run = None
                self.request_handover(cycle + 1)
            else:
                self.start_epoch(cycle + 1)

        free = self.stream_source is None and not self.rollback_owns and self.reload_start is None
        if free and self.hold and self.reload == "waiting":
            self.start_reload(cycle)
            free = False
        if free and self.handover_wait and cycle >= self.handover_from:
            self.start_handover(cycle)
