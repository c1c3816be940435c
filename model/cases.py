"""Test-case generator: python3 -m model.cases [--check] [NAME ...]"""

import argparse
import os
import sys
import time

from . import lineformat as lf
from . import receiver as rx
from .channel import Channel

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# The link is modelled as a fixed delay from an event's line to the cycle
# in which the sym_clk side acts on it. Cases are built so that any delay
# from 4 to 100 cycles gives the same files, which --check verifies.
WRITE_DELAY = 20
READ_DELAY = 20
READ_STABLE = 200

MODERATE = (0.1, 0.4, 1.0, 0.7, 0.3, 0.12, 0.05, 0.02)
STRONG_POST = (0.02, 0.25, 1.0, 0.8, 0.55, 0.38, 0.2, 0.12, 0.06, 0.03)
THIRD_POST = (0.05, 0.3, 1.0, 0.4, 0.1, 0.05, 0.0, 0.2, 0.6, 0.3, 0.1)
SHORT_P = 512
LEAD_IN = 200

# The host answers a rate report with a MODE_SET write this many lines after
# the report is sent, naming a block this many blocks after the judged one.
HOST_DELAY = 400
HOST_LEAD = 2

# Lines from an event to the sym_clk side taking the request, as measured in
# the testbench with its stalls and junk words, with margin.
TAKE_FIRST = 4
TAKE_LAST = 40

STAGING_SLOTS = (8, 9)

# The design makes a verdict this many lines after the model judges the last S2 symbol, since the
# last entries are captured and the run started first (specification, Run timing). reports.hex
# gives the design's line, against which the bench orders read responses and reports.
VERDICT_DELAY = 12

# A timed request is queued this many lines ahead of its cycle (TIMED_LEAD in the bench), and
# the link must be free of other requests from then on.
TIMED_LEAD = 200
TIMED_GAP = 14


class Case:
    def __init__(self, name, notes, payload_len=SHORT_P, response=MODERATE, gain=0.45,
                 noise=1.5, seed=1, blocks=4.0, lengths=None, slips=None, blank_s1=(),
                 disturbances=(), inversions=(), gaps=(), changes=(), write_length=True):
        self.name = name
        self.notes = notes
        self.payload_len = payload_len
        self.response = response
        self.gain = gain
        self.noise = noise
        self.seed = seed
        self.lengths = dict(lengths or {})
        self.slips = dict(slips or {})
        self.blank_s1 = tuple(blank_s1)
        self.disturbances = list(disturbances)
        self.inversions = list(inversions)
        self.gaps = list(gaps)
        self.changes = list(changes)
        self.events = []
        self.host = True
        self.host_mode = 0
        self.host_lead = HOST_LEAD
        self.checks = []
        self.keys = {}
        self.delay = max(range(len(response)), key=lambda i: abs(response[i])) // 2
        if write_length and payload_len != rx.RESET_VALUES[rx.PAYLOAD_LEN]:
            self.write(10, rx.PAYLOAD_LEN, payload_len)
        self.length = self.line(int(blocks), int((blocks % 1) * lf.block_length(self.block_p(int(blocks)))))

    def block_p(self, block):
        p = self.payload_len
        for b in sorted(self.lengths):
            if b <= block:
                p = self.lengths[b]
        return p

    def line(self, block, pos=0):
        """Line at which the pair carrying tx position pos of tx block block is newest."""
        t = LEAD_IN + self.delay + pos
        for b in range(block):
            t += lf.block_length(self.block_p(b)) + self.slips.get(b, 0)
        return t

    def write(self, t, address, data, effect=None):
        """Write queued at line t. effect is the cycle in which the register file takes it, when
        that is not t + WRITE_DELAY, or DROPPED for a write that a reset drops."""
        self.events.append((t, "W", address, data, effect))

    def read(self, t, address, at=None, cut=False):
        """Read queued at line t. at is the cycle in which the register file answers it, when that
        is not t + READ_DELAY, and a read that a reset cuts has no value to compare."""
        self.events.append((t, "R", address, None, (at, cut)))
        return t, address

    def timed_write(self, t, address, data):
        """Write that the register file takes in cycle t, so units see it from t + 1."""
        self.events.append((t, "TW", address, data, t))

    def timed_read(self, t, address):
        """Read that the register file answers in cycle t, with the state that cycle t - 1 left."""
        self.events.append((t, "TR", address, None, None))
        return t, address

    def busy(self, t, length):
        """The next request taken from line t on cannot be made before line t + length."""
        self.events.append((t, "BUSY", length, None, None))

    def symrst(self, t, length):
        self.events.append((t, "SYMRST", length, None, None))

    def sysrst(self, t, length):
        self.events.append((t, "SYSRST", length, None, None))

    def holdout(self, t, length):
        self.events.append((t, "HOLDOUT", length, None, None))

    def check(self, function):
        """function(result) raises CaseError when the case misses its aim."""
        self.checks.append(function)


# effect of a write that a reset drops
DROPPED = -1


class CaseError(Exception):
    """A generated case does not test what it was written for."""


class Host:
    """Link host that sets the block's mode from the rate reports.

    It writes MODE_SET when a report asks for a mode other than the one it
    last set, and then waits for the named block before it answers again.
    """

    def __init__(self, case):
        self.case = case
        self.reset()
        self.writes = []

    def reset(self):
        self.mode = self.case.host_mode
        self.pending = None
        self.last_block = -1

    def report(self, report):
        block = report.block_number & 0x3FF
        if block < self.last_block:
            self.pending = None
            self.mode = None
        self.last_block = block
        if self.pending is not None and block >= self.pending:
            self.pending = None
        if self.pending is not None or report.next_mode == self.mode:
            return
        self.mode = report.next_mode
        self.pending = block + self.case.host_lead
        line = report.seen + HOST_DELAY
        self.writes.append((line, rx.mode_set_word(report.next_mode, self.pending)))


def run(case, write_delay=WRITE_DELAY, read_delay=READ_DELAY, ffe_taps=rx.FFE_TAPS):
    holdouts = [(t, a) for t, kind, a, _, _ in case.events if kind == "HOLDOUT"]
    receiver = rx.Receiver(ffe_taps, holdouts)

    def payload_state():
        taps = [b / 1024 for b in receiver.live[receiver.ffe_taps:]]
        return receiver.blk_mode, receiver.precoding, taps

    transmitter = lf.Transmitter(case.seed, case.payload_len, payload_state, case.lengths,
                                 case.slips, case.blank_s1)
    channel = Channel(case.response, case.gain, case.noise, case.seed, case.disturbances,
                      case.inversions, case.changes)

    actions = {}
    reads = []
    resets = []

    host = Host(case)
    host_events = []

    def host_report(report):
        if not case.host:
            return
        host.report(report)
        for line, data in host.writes:
            host_events.append((line, "W", rx.MODE_SET, data, None))
            actions.setdefault(line + write_delay, []).append(("W", rx.MODE_SET, data))
        host.writes = []

    receiver.report_listener = host_report
    for t, kind, a, b, effect in sorted(case.events, key=lambda e: e[0]):
        if kind in ("W", "TW"):
            if effect == DROPPED:
                continue
            at = effect if effect is not None else t + write_delay
            actions.setdefault(at, []).append(("W", a, b))
        elif kind == "R":
            at, cut = effect
            if cut:
                reads.append([t, a, None, -1, 0, True])
            elif at is not None:
                reads.append([t, a, None, at, None, at])
            else:
                reads.append([t, a, None, t + read_delay, None, False])
        elif kind == "TR":
            reads.append([t, a, None, t - 1, None, True])
        elif kind == "SYMRST":
            actions.setdefault(t, []).append(("SYMRST", a, None))
            resets.append((t, t + a + 2))

    captures = {}
    capture_write = receiver.capture_write

    def logged_capture_write(cycle, entry):
        captures[cycle] = entry
        capture_write(cycle, entry)

    receiver.capture_write = logged_capture_write

    gap_lines = set()
    for first, count in case.gaps:
        gap_lines.update(range(first, first + count))

    length = case.length
    lines = []
    dec = [0] * (length + 8)
    resume = -1
    start = time.time()
    for t in range(length):
        if t >= LEAD_IN:
            symbol = transmitter.next_symbol()
            sample0, sample1 = channel.pair(t, symbol)
            valid = int(t not in gap_lines)
        else:
            valid = sample0 = sample1 = 0
        lines.append(valid << 16 | (sample0 & 0xFF) << 8 | (sample1 & 0xFF))

        # a write lands at the end of its cycle, so units see the old value in it
        writes = []
        for kind, a, b in actions.pop(t, ()):
            if kind == "SYMRST":
                resume = t + a + 2
                receiver.power_up(resume)
                host.reset()
                for line in range(t, t + 8):
                    dec[line] = 0
            elif t < resume:
                raise rx.RaceError("write lands in a sym_clk reset at %d" % t)
            else:
                writes.append((a, b))

        if t < resume:
            continue
        dec[t + 7] = receiver.step(t, valid, sample0, sample1)
        for address, data in writes:
            receiver.write(address, data, t)

        # A timed or cut read takes its value in one cycle, one answered at a given cycle is
        # stable from there, and any other from the line it is queued in.
        for entry in reads:
            first, address = entry[0], entry[1]
            if entry[5] is True:
                if t == entry[3]:
                    entry[4] = receiver.read(address, t)
                continue
            if entry[5] is not False:
                first = entry[5]
            if first <= t <= first + READ_STABLE:
                value = receiver.read(address, t)
                if entry[2] is None:
                    entry[2] = value
                elif entry[2] != value:
                    raise rx.RaceError("read of %04x at %d not stable (%04x then %04x at %d)"
                                       % (address, first, entry[2], value, t))
                if t == entry[3]:
                    entry[4] = value
    for entry in reads:
        if entry[4] is None:
            raise rx.RaceError("read of %04x at %d not made" % (entry[1], entry[0]))
        for reset_first, reset_end in resets:
            if entry[0] - 8 <= reset_end and reset_first <= entry[0] + READ_STABLE and entry[5] is False:
                raise rx.RaceError("read of %04x at %d meets a sym_clk reset" % (entry[1], entry[0]))

    check_holdouts(receiver, holdouts)
    result = {
        "lines": lines,
        "dec": dec[:length],
        "reads": {(e[0], e[1]): e[4] for e in reads},
        "events": sorted(case.events + [e for e in host_events if e[0] < length],
                         key=lambda e: e[0]),
        "reports": receiver.reports,
        "receiver": receiver,
        "transmitter": transmitter,
        "captures": captures,
        "seconds": time.time() - start,
    }
    result["failures"] = timed_spacing(result["events"])
    for check in case.checks:
        try:
            check(result)
        except CaseError as error:
            result["failures"].append(str(error))
    return result


def timed_spacing(events):
    """A timed request needs the link to itself from TIMED_LEAD lines ahead of its cycle, and
    TIMED_GAP lines after another timed request."""
    failures = []
    timed = [e[0] for e in events if e[1] in ("TW", "TR")]
    plain = [e[0] for e in events if e[1] in ("W", "R")]
    for t in timed:
        for other in plain:
            if t - TIMED_LEAD - 20 <= other <= t + 2:
                failures.append("request at %d too close to the timed request at %d" % (other, t))
        for other in timed:
            if t - TIMED_GAP < other < t:
                failures.append("timed request at %d too close to the one at %d" % (other, t))
    return failures


def check_holdouts(receiver, holdouts):
    verdicts = [cycle for cycle, kind, _ in receiver.log if kind == "verdict"]
    for first, length in holdouts:
        for edge in (first, first + length):
            for cycle in verdicts:
                if abs(cycle - edge) < 300:
                    raise rx.RaceError("verdict at %d next to a holdout edge at %d" % (cycle, edge))


def block_errors(case, result):
    """Payload and header symbol errors of each block."""
    sent = result["transmitter"].sent
    starts = [case.line(b) for b in range(40)]
    errors = {}
    for line, word in enumerate(result["dec"]):
        if not word >> 20:
            continue
        index = line - 8 - case.delay - LEAD_IN
        segment = (word >> 1) & 7
        if not 0 <= index < len(sent) or segment not in (lf.HEADER_SEGMENT, lf.PAYLOAD_SEGMENT):
            continue
        block = max(b for b in range(40) if starts[b] <= line - 8)
        key = (block, segment)
        errors.setdefault(key, 0)
        if sent[index] != (segment, (word >> 8) & 15):
            errors[key] += 1
    return errors


def decision_errors(case, result):
    """Symbol errors of locked decisions by segment, against what was sent."""
    sent = result["transmitter"].sent
    errors = {}
    counts = {}
    for line, word in enumerate(result["dec"]):
        if not word >> 20:
            continue
        index = line - 8 - case.delay - LEAD_IN
        if not 0 <= index < len(sent):
            continue
        segment = (word >> 1) & 7
        if segment not in (lf.S1_SEGMENT, lf.HEADER_SEGMENT, lf.PAYLOAD_SEGMENT):
            continue
        counts[segment] = counts.get(segment, 0) + 1
        if sent[index] != (segment, (word >> 8) & 15):
            errors[segment] = errors.get(segment, 0) + 1
    return counts, errors


def write_case(case, result):
    folder = os.path.join(CASE_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "rx.hex"), "w") as handle:
        handle.write("".join("%05x\n" % word for word in result["lines"]))
    with open(os.path.join(folder, "dec.hex"), "w") as handle:
        handle.write("".join("%06x\n" % word for word in result["dec"]))
    with open(os.path.join(folder, "events.txt"), "w") as handle:
        for t, kind, a, b, _ in result["events"]:
            if kind in ("W", "TW"):
                handle.write("%d %s %04x %04x\n" % (t, kind, a, b))
            elif kind in ("R", "TR"):
                handle.write("%d %s %04x %04x\n" % (t, kind, a, result["reads"][(t, a)]))
            else:
                handle.write("%d %s %d\n" % (t, kind, a))
    with open(os.path.join(folder, "reports.hex"), "w") as handle:
        for cycle, word0, word1 in result["reports"]:
            handle.write("%04x %04x %d\n" % (word0, word1, cycle + VERDICT_DELAY))
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("length=%d\n" % case.length)
        handle.write("payload_len=%d\n" % case.payload_len)
        for key, value in sorted(case.keys.items()):
            handle.write("%s=%s\n" % (key, value))
        handle.write("notes=%s\n" % case.notes)


def summary(case, result):
    receiver = result["receiver"]
    counts, errors = decision_errors(case, result)
    names = {lf.S1_SEGMENT: "s1", lf.HEADER_SEGMENT: "header", lf.PAYLOAD_SEGMENT: "payload"}
    text = " ".join("%s %d/%d" % (names[s], errors.get(s, 0), counts[s]) for s in sorted(counts))
    verdicts = [v for _, kind, v in receiver.log if kind == "verdict"]
    modes = " ".join("%d:%d%s" % (v[0], v[5], "f" if v[2] else "") for v in verdicts)
    return "%-13s %7d lines %5.1fs  errors %s  EP:next %s" % (
        case.name, case.length, result["seconds"], text, modes)


CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


def at_start(case, *writes):
    """Writes before the first S1, 30 lines apart after the PAYLOAD_LEN write."""
    for number, (address, data) in enumerate(writes):
        case.write(40 + 30 * number, address, data)


def capture_lines(result, first, last, half):
    """Raise unless the model writes capture entries of one RAM half on every line first..last."""
    for line in range(first, last + 1):
        entry = result["captures"].get(line)
        if entry is None or entry >> 10 != half:
            raise CaseError("line %d is no capture write of half %d (entry %s)" % (line, half, entry))


def expect(result, key, value, mask=0xFFFF, text=""):
    got = result["reads"][key] & mask
    if got != value:
        raise CaseError("read of %04x at %d gives %04x, expected %04x %s"
                        % (key[1], key[0], got, value, text))


def coefficient_reads(case, block, first):
    """COEF reads of every live coefficient, 300 lines apart."""
    return [case.read(case.line(block, first + 300 * k), rx.COEF + k) for k in range(rx.FFE_TAPS + 8)]


def slot_reads(case, block, first, slot):
    """Snapshot RAM reads of the coefficients of one slot, 300 lines apart."""
    keys = []
    for k in range(rx.FFE_TAPS + 8):
        address = rx.SNAPSHOT_WINDOW + 2 * (16 * slot + k // 2) + (k & 1)
        keys.append(case.read(case.line(block, first + 300 * k), address))
    return keys


def expect_same_set(result, coefficients, slot_keys, text):
    for k, (coefficient, stored) in enumerate(zip(coefficients, slot_keys)):
        live = result["reads"][coefficient] & 0xFFF
        if result["reads"][stored] != live:
            raise CaseError("%s: coefficient %d is %03x live, %04x stored" % (text, k, live,
                                                                         result["reads"][stored]))


def s2_lines(case, block):
    unit = 160 + case.block_p(block)
    return case.line(block, 2 * unit), case.line(block, 26 * unit + 160)


def swap_cycle(case, block):
    """Cycle of the swap point of a block, in which its pair at position 8 enters the cursor."""
    return case.line(block, rx.SWAP_POSITION) + 1


def expect_log(result, cycle, kind, value):
    if (cycle, kind, value) not in result["receiver"].log:
        raise CaseError("no %s %s at %d in the model" % (kind, value, cycle))


def verdict_line(case, block):
    """Line in which the design makes a block's verdict."""
    return case.line(block, 26 * (160 + case.block_p(block)) + 143) + 1 + VERDICT_DELAY


def handover_cycle(case, block):
    """Cycle in which the hand-over of a one-epoch run on a block's capture starts."""
    return case.line(block, 26 * (160 + case.block_p(block)) + 151) + 1 + 1 + rx.EPOCH_CYCLES


def hold_across_swap(case, block, k, later, first, read_block=None, carried=None, later_first=None):
    """Hold armed k cycles before a block's swap point, so that the reload sends b_(k-1) in the
    cycle in which an armed hand-over set is swapped in.

    STATUS and COEF b_1 to b_8 are read from line first of the block (or of read_block) on, after
    bit 13, and COEF again from line first (or later_first) of block later on, after the next
    hand-over's swap, unless carried gives the keys of such reads. Returns the keys of both.
    """
    swap = swap_cycle(case, block)
    case.timed_write(swap - k, rx.PRECODE, rx.precode_word(1, 100))
    read_block = block if read_block is None else read_block
    status = case.read(case.line(read_block, first - 300), rx.STATUS)
    taps = [rx.COEF + rx.FFE_TAPS + i for i in range(8)]
    held = [case.read(case.line(read_block, first + 300 * i), address) for i, address in enumerate(taps)]
    later_first = first if later_first is None else later_first
    if carried is None:
        carried = [case.read(case.line(later, later_first + 300 * i), address)
                   for i, address in enumerate(taps)]

    def aim(result):
        entries = [value for cycle, kind, value in result["receiver"].log
                   if kind == "swap in reload" and cycle == swap]
        if not entries:
            raise CaseError("no swap during the reload at %d" % swap)
        tap, live, shadow = entries[0]
        if tap != k - 1:
            raise CaseError("b_%d sent in the swap cycle at %d, not b_%d" % (tap, swap, k - 1))
        if live[tap - 1] == shadow[tap - 1]:
            raise CaseError("b_%d is %d in the live and the armed set at %d" % (tap, live[tap - 1], swap))
        expect(result, status, rx.STATUS_HELD, rx.STATUS_HELD, "(taps held)")
        for i, (now, then) in enumerate(zip(held, carried)):
            expect(result, now, shadow[i] & 0xFFFF, text="(b_%d held)" % (i + 1))
            expect(result, then, shadow[i] & 0xFFFF, text="(b_%d carried by the next hand-over)" % (i + 1))
        expect_log(result, swap_cycle(case, later), "swap", "handover")

    case.check(aim)
    return held, carried


def gain_reads(case, blocks, at=600):
    """GAIN read in each block after its S1.

    Every block whose S1 was found by a resync or a later search must show whether GAIN took the
    sum that it dropped there, and a block after a slip must resync at 143 plus the slip.
    """
    reads = {block: case.read(case.line(block, at), rx.GAIN) for block in blocks}

    def aim(result):
        log = result["receiver"].log
        for block, key in reads.items():
            window = [(kind, value) for cycle, kind, value in log
                      if case.line(block) <= cycle <= case.line(block, 200)]
            slip = case.slips.get(block - 1, 0)
            if slip and ("window match", rx.S1_POSITION + slip) not in window:
                raise CaseError("block %d after a slip of %d: %s" % (block, slip, window))
            if any(kind == "miss" for kind, _ in window):
                raise CaseError("S1 window of block %d missed" % block)
            # after a reset GAIN is 0, as a locking pair's own sum is unless it is -128
            taken = any(kind == "gain" and cycle < case.line(block) for cycle, kind, _ in log)
            for kind, value in window:
                if kind == "gain kept" and value[0] == value[1] and taken:
                    raise CaseError("GAIN in block %d reads %d taken or kept" % (block, value[0]))

    case.check(aim)
    return reads


# The bench's clocks in ps. The edge that ends stream line t comes at (t + 25.5) sym_clk periods.
# sys_clk rises 3.1 ns after a sym_clk falling edge, and a timed request stretches one high phase
# so that an edge falls on its take, after which the edges keep that grid until the next one.
SYM_PS = 12500
SYS_PS = 20000
SYS_FIRST_PS = 3100
STREAM_START = 25.5
TIMED_EDGES = 4


def line_end(line):
    return int((line + STREAM_START) * SYM_PS)


def sym_fall(line):
    """sym_clk falling edge at which the bench applies line line and dispatches earlier events."""
    return line_end(line) - SYM_PS // 2


def timed_take(line):
    """sys_clk rising edge at which the bench hands over the last word of a timed request."""
    return sym_fall(line - TIMED_EDGES + 1) + SYS_FIRST_PS


def sys_grid(case, time):
    """A sys_clk rising edge at or before time and its index from the first edge on."""
    edge, index = SYS_FIRST_PS, 0
    for line in sorted(e[0] for e in case.events if e[1] in ("TW", "TR")):
        take = timed_take(line)
        if take > time:
            if sym_fall(line - TIMED_LEAD) < time:
                raise CaseError("sys_clk edges at %d ps move with the timed request of line %d"
                                % (time, line))
            break
        index += (take - edge) // SYS_PS
        edge = take
    index += (time - edge) // SYS_PS
    return edge + (time - edge) // SYS_PS * SYS_PS, index


def stalls(count):
    """cfg_out_ready stalls of the bench at its first count sys_clk falling edges."""
    lfsr = 0xACE1
    left = 0
    stalled = []
    for _ in range(count):
        lfsr = ((lfsr << 1) | ((lfsr >> 15) ^ (lfsr >> 13) ^ (lfsr >> 12) ^ (lfsr >> 10)) & 1) & 0xFFFF
        if left:
            left -= 1
        elif lfsr & 7 == 0:
            left = 1 + ((lfsr >> 3) & 3)
        stalled.append(left != 0)
    return stalled


def sym_rise_after(time):
    """First sym_clk rising edge after time."""
    return line_end((time - line_end(0)) // SYM_PS + 1)


def sys_fall_after(case, time):
    edge, _ = sys_grid(case, time)
    fall = edge + SYS_PS // 2
    return fall if fall > time else fall + SYS_PS


def reset_fall(case, line, side):
    """Time at which the bench pulls the reset of an event of line line low."""
    if side == "sym":
        return sym_fall(line)
    return sys_fall_after(case, sym_fall(line + 1))


def release_edges(case, line, length, count=8):
    """sys_clk rising edges 1 to count after the rise of the sys_clk reset of line line."""
    rise = reset_fall(case, line, "sys") + length * SYS_PS
    return [None] + [rise + SYS_PS // 2 + k * SYS_PS for k in range(count)]


def plain_write_take(case, line):
    """Edge at which the bench hands over the data word of a write of line line to an idle link.

    The write is popped at the first sys_clk falling edge after its dispatch, and its address and
    data words go at the next two rising edges. Only the workload bench sends words without junk
    words and gaps.
    """
    if case.name != "workload":
        raise CaseError("the bench puts junk words and gaps into %s, so no plain word has a known edge"
                        % case.name)
    return sys_fall_after(case, sym_fall(line + 1)) + SYS_PS // 2 + SYS_PS


def reset_outcome(take, fall):
    """Cycle in which the register file makes a write whose data word sys_clk took at take, or
    DROPPED when the sys_clk reset that falls at fall gets there first.

    The request toggle and the live level each cross through two sym_clk flops, so the sym_clk side
    sees either at the second rising edge after it changes and would take the request one edge
    after that. While it sees the link down it takes no request and acknowledges one not yet
    taken without making it.
    """
    request_seen = sym_rise_after(take) + SYM_PS
    if sym_rise_after(fall) + SYM_PS <= request_seen:
        return DROPPED
    return (request_seen + 2 * SYM_PS - line_end(0)) // SYM_PS


def half_answered(case, read, first):
    """sys_clk reset against a read response with its first word taken and its second not.

    The timed read of line read is answered while cfg_out_ready is held low from line read on.
    The hold ends at a line from first on at which the next sys_clk falling edge comes within
    half a sym_clk period, with no stall of the bench there, so that edge raises cfg_out_ready,
    the next rising edge takes the first word, and the reset, dispatched a line later, comes at
    the following falling edge.
    """
    for end in range(first, first + 200):
        clear = sym_fall(end)
        edge, index = sys_grid(case, clear)
        fall = edge + SYS_PS // 2
        if fall < clear:
            fall += SYS_PS
            index += 1
        if fall - clear < SYM_PS // 2 and not stalls(index + 1)[index]:
            break
    else:
        raise CaseError("no line near %d ends the hold of cfg_out_ready as the reset needs" % first)
    case.timed_read(read, rx.ID)
    case.holdout(read, end - read - 1)
    case.sysrst(end, 5)

    def aim(result):
        if reset_fall(case, end, "sys") != fall + SYS_PS:
            raise CaseError("reset of line %d not one sys_clk period after the first word" % end)

    case.check(aim)


def after_access(case, timed, line, side):
    """Aim that a reset of line line falls after the register file made the access of the timed
    request of line timed, and before sys_clk can see its acknowledge or response."""

    def aim(result):
        fall = reset_fall(case, line, side)
        first_sample = timed_take(timed) + 3 * SYS_PS
        if not line_end(timed) < fall < first_sample:
            raise CaseError("%s reset at %d ps, the access of line %d ends at %d ps and sys_clk first "
                            "samples it at %d ps" % (side, fall, timed, line_end(timed), first_sample))

    case.check(aim)


def waits_then_reset(case, waiting, presented, reset, access):
    """Aim that a reset of line reset meets the request of line waiting taken and waiting for its
    access in cycle access, with the request of line presented queued behind it."""

    def aim(result):
        if not waiting + TAKE_LAST < reset < access - 20:
            raise CaseError("reset at %d, request of line %d taken by %d and made at %d"
                            % (reset, waiting, waiting + TAKE_LAST, access))
        if not waiting < presented < reset - TAKE_LAST:
            raise CaseError("request of line %d not presented at the reset of line %d" % (presented, reset))

    case.check(aim)


def ready_after_release(case, timed, reset, length):
    """cfg_in_ready held low from the data word of the timed request of line timed, over the
    sys_clk reset of line reset that follows it, to the sixth sys_clk edge after the pin's rise.

    The parser's flops first load at the third edge after the rise and live at the fourth. Its echo
    then passes two sym_clk and two sys_clk flops, so the seventh edge is the first that can take a
    word. A reset synchronizer that lets go one edge early has cfg_in_ready high at the sixth when
    the second sym_clk edge after the third sys_clk edge comes before the fourth.
    """
    edges = release_edges(case, reset, length)
    end = (edges[6] - line_end(0)) // SYM_PS + 1
    start = timed - TIMED_LEAD - 1
    case.busy(start, end - start)

    def aim(result):
        if not line_end(timed) < reset_fall(case, reset, "sys") < timed_take(timed) + 3 * SYS_PS:
            raise CaseError("reset of line %d does not meet the request of line %d before its "
                            "acknowledge" % (reset, timed))
        if not edges[6] < line_end(end) <= edges[7]:
            raise CaseError("busy window to line %d does not end between the sixth and seventh edge "
                            "after the reset of line %d" % (end, reset))
        if sym_rise_after(edges[3]) + SYM_PS >= edges[4]:
            raise CaseError("an early release of the reset of line %d would not show by the sixth edge"
                            % reset)
        for t, kind, _, _, _ in result["events"]:
            if kind in ("W", "R") and start - TAKE_LAST <= t <= timed:
                raise CaseError("request of line %d may take the busy window meant for line %d" % (t, timed))

    case.check(aim)


def drop_untaken(case, verdict, address, data):
    """Write dropped whole by a sys_clk reset that falls after sys_clk took its data word and before
    the sym_clk side takes it, before the verdict of line verdict.

    Both the toggle and the live level cross through two sym_clk flops, so the reset has to fall
    before the first sym_clk edge after the data word. The bench pulls sys_rst_n low only at a
    sys_clk falling edge, and only a word taken 1.85 ns after a sym_clk edge leaves that falling
    edge inside, 0.65 ns ahead of the next one. A timed word goes 3.15 ns ahead of a sym_clk edge,
    so this write is a plain one, placed by the bench's own edges.

    A timed write of FADE_THRESH with its present value is queued while the reset is on, so its
    address word is the first word after the reset and its data word waits for its edge past the
    verdict. A design that made the old request late, with the held words it then finds, would
    write the old data to FADE_THRESH, and the verdict would fade.
    """
    for line in range(verdict - 150, verdict - 100):
        take = plain_write_take(case, line)
        fall = take + SYS_PS // 2
        if fall < sym_rise_after(take):
            break
    else:
        raise CaseError("no write near line %d has its data word just after a sym_clk edge" % verdict)
    reset = next((r for r in range(line, line + 8) if reset_fall(case, r, "sys") == fall), None)
    if reset is None:
        raise CaseError("no reset line falls at %d ps" % fall)
    length = 16
    case.write(line, address, data, effect=reset_outcome(take, fall))
    case.sysrst(reset, length)
    timed = line + TIMED_LEAD + 21
    case.timed_write(timed, rx.FADE_THRESH, rx.RESET_VALUES[rx.FADE_THRESH])
    kept = case.read(timed + 300, address)

    def aim(result):
        if reset_outcome(take, fall) != DROPPED:
            raise CaseError("write of line %d taken at %d ps is not dropped by the reset at %d ps"
                            % (line, take, fall))
        queued = sym_fall(timed - TIMED_LEAD + 1)
        rise = fall + length * SYS_PS
        if not fall < queued < rise:
            raise CaseError("timed write of line %d queued at %d ps, outside the reset" % (timed, queued))
        if not rise + 40 * SYM_PS < line_end(verdict) < timed_take(timed):
            raise CaseError("verdict of line %d not between the reset and the timed write" % verdict)
        entries = [value for cycle, kind, value in result["receiver"].log
                   if kind == "verdict" and cycle == verdict - VERDICT_DELAY]
        if not entries or entries[0][2] or entries[0][0] <= data:
            raise CaseError("verdict of line %d would not fade with FADE_THRESH at %d: %s"
                            % (verdict, data, entries))
        expect(result, kept, rx.RESET_VALUES[address], text="(write dropped by the reset)")

    case.check(aim)


@case
def workload():
    current = Case("workload", "reference format P=7904 for three blocks, forced mode 6, always locked, "
                   "DFE taps held from seven cycles before block 2's swap point, a write dropped by a "
                   "sys_clk reset before the sym_clk side takes it",
                   payload_len=7904, noise=1.0, seed=11, blocks=3.0)
    current.length += 200
    current.write(10, rx.CONTROL, 0x0067)

    # DFE taps held from seven cycles before block 2's swap point, b_6 sent in the swap cycle
    current.length += 3000
    hold_across_swap(current, 2, 7, 3, 600)

    # a write dropped by a sys_clk reset before the sym_clk side takes it, FREEZE_HI bit 4 freezes nothing
    drop_untaken(current, verdict_line(current, 1), rx.FREEZE_HI, 0x0010)
    return current


@case
def dfe_isi():
    current = Case("dfe_isi", "strong post-cursor ISI without precoding, mode 1 then forced 8-PAM mode 5, "
                   "then a weak line (gain 0.07) with a strong third post-cursor whose loud periods take "
                   "the stage-5 value beyond +/-32768 with and without the tap-3 term, DFE taps held "
                   "from three and eight cycles before swap points", response=STRONG_POST, gain=0.3,
                   noise=1.0, seed=12, blocks=9.0)
    current.length += 400
    at_start(current, (rx.TRAIN_EPOCHS, 1), (rx.HYSTERESIS, 1))
    current.write(current.line(2, 9000), rx.CONTROL, 0x0057)
    current.read(current.line(4, 9000), rx.COEF + rx.FFE_TAPS)
    current.read(current.line(4, 9300), rx.ERROR_POWER)

    # DFE taps held from three cycles before block 3's swap point (b_2 sent in the swap cycle) to
    # a PRECODE write in block 5, ahead of block 5's run
    hold_across_swap(current, 3, 3, 5, 3000)
    current.write(current.line(5, 6000), rx.PRECODE, 0)

    # and from eight cycles before block 8's swap point (b_7) on, on the weak line
    current.length += 22000
    hold_across_swap(current, 8, 8, 10, 3000, later_first=600)

    # From block 5 the trainer follows a weak line with MU_FFE=0, and rollback is off, since it
    # would restore the strong line's set. By block 8 the FFE taps add up to about 24, so a
    # period received 11 to 60 times louder takes the stage-5 value far beyond its bounds. Each
    # burst runs from the header to the guard of the next chunk and stops before its capture, so
    # the S2 chunks, training and verdicts stay those of the weak line.
    current.changes.append((current.line(5), THIRD_POST, 0.07))
    current.write(current.line(5, 9000), rx.CONTROL, 0x0055)
    current.write(current.line(5, 9300), rx.MU_FFE, 0)
    unit = 160 + SHORT_P
    scales = (11, 12, 13, 26, 27, 28, 29, 30, 31, 32, 33, 34, 60)
    for period, scale in zip(range(1, 27, 2), scales):
        current.disturbances.append((current.line(8, period * unit + 16),
                                     current.line(8, (period + 1) * unit + 3), scale, 1.0))

    def aim(result):
        values = [value for cycle, kind, value in result["receiver"].log if kind == "stage 5"]
        if any(segment == lf.S2_SEGMENT for segment, _, _, _ in values):
            raise CaseError("stage-5 value out of bounds on an S2 symbol")

        def inside(value):
            return rx.STAGE5_MIN <= value <= rx.STAGE5_MAX

        # Beyond +/-65536 the 17 bits that a DFE candidate keeps give the wrong sign.
        aims = {
            "a stage-5 value above the bound": lambda s, f, y: f > rx.STAGE5_MAX,
            "a stage-5 value below the bound": lambda s, f, y: f < rx.STAGE5_MIN,
            "Y above 65535": lambda s, f, y: y > 65535,
            "Y below -65536": lambda s, f, y: y < -65536,
            "tap 3 carrying the value above": lambda s, f, y: inside(s) and f > rx.STAGE5_MAX,
            "tap 3 carrying the value below": lambda s, f, y: inside(s) and f < rx.STAGE5_MIN,
            "tap 3 bringing the value back from above": lambda s, f, y: s > rx.STAGE5_MAX and inside(f),
            "tap 3 bringing the value back from below": lambda s, f, y: s < rx.STAGE5_MIN and inside(f),
        }
        for text, test in aims.items():
            count = sum(1 for _, stage5, full, y in values if test(stage5, full, y))
            if count < 10:
                raise CaseError("%d symbols with %s" % (count, text))
        for segment, name in ((lf.PAYLOAD_SEGMENT, "payload"), (lf.HEADER_SEGMENT, "header"),
                              (lf.GUARD_SEGMENT, "guard")):
            if not any(value[0] == segment and not inside(value[2]) for value in values):
                raise CaseError("no %s symbol with a stage-5 value out of bounds" % name)

    current.check(aim)
    return current


@case
def precode():
    current = Case("precode", "DFE taps held from a PRECODE write in block 2, precoding on from "
                   "block 4, hand-over and fade with rollback during the hold, mode forced to 2, "
                   "a request to turn precoding off replaced one cycle before its swap point, and "
                   "a new hold armed in and one cycle after it", response=STRONG_POST, gain=0.3,
                   noise=0.6, seed=13, blocks=11.96)
    at_start(current, (rx.TRAIN_EPOCHS, 1), (rx.HYSTERESIS, 1), (rx.FADE_THRESH, 9000),
             (rx.CONTROL, 0x0027))

    # The write comes while block 1's run is in its epoch, so the hold abandons that run.
    current.write(current.line(2, 300), rx.PRECODE, 0xC004)
    held = current.read(current.line(2, 1500), rx.STATUS)
    count_held = current.read(current.line(2, 1800), rx.HANDOVERS)
    taps = [rx.FFE_TAPS + i for i in range(8)]
    first = [current.read(current.line(2, 2100 + 300 * i), rx.COEF + k) for i, k in enumerate(taps)]
    current.read(current.line(2, 4800), rx.PRECODE)
    count_next = current.read(current.line(3, 3000), rx.HANDOVERS)
    valid = current.read(current.line(3, 3300), rx.SLOT_VALID)

    precoding = current.read(current.line(4, 1500), rx.STATUS)
    second = [current.read(current.line(4, 2100 + 300 * i), rx.COEF + k) for i, k in enumerate(taps)]
    current.read(current.line(4, 4800), rx.PRECODE)
    current.read(current.line(4, 5100), rx.COEF + 2)
    first_s2, last_s2 = s2_lines(current, 4)
    current.disturbances.append((first_s2, last_s2, 1.0, 20.0))

    rollbacks = current.read(current.line(5, 1500), rx.ROLLBACKS)
    third = [current.read(current.line(5, 2100 + 300 * i), rx.COEF + k) for i, k in enumerate(taps)]
    current.read(current.line(5, 4800), rx.SLOT_VALID)
    count_last = current.read(current.line(5, 5100), rx.HANDOVERS)

    # Precoding is to go off at blocks 6, 8 and 10. An arming write taken a cycle before the swap
    # point replaces the request. One taken a cycle after it or in the swap point itself lands
    # with precoding off, so the hold that the swap point ends must start again.
    edges = []
    for block, offset in ((6, -1), (8, 1), (10, 0)):
        current.write(current.line(block - 1, 6000), rx.PRECODE, rx.precode_word(0, block))
        current.timed_write(swap_cycle(current, block) + offset, rx.PRECODE, rx.precode_word(1, block + 1))
        status = current.read(current.line(block, 3000), rx.STATUS)
        armed = current.read(current.line(block, 3300), rx.PRECODE)
        later = current.read(current.line(block + 1, 3000), rx.STATUS)
        edges.append((block, offset, status, armed, later))

    # taps once precoding is back on after the swap point's write
    fourth = [current.read(current.line(11, 3300 + 300 * i), rx.COEF + k) for i, k in enumerate(taps)]

    def aim(result):
        reads = result["reads"]
        for block, offset, status, armed, later in edges:
            if offset < 0:
                expect(result, status, 0x2008, 0x2008, "(precoding and hold go on)")
            else:
                expect(result, status, 0x2000, 0x2008, "(precoding off, taps held again)")
            expect(result, armed, rx.precode_word(1, block + 1), text="(arming write stands)")
            expect(result, later, 0x2008, 0x2008, "(precoding on, taps held)")
        expect_log(result, swap_cycle(current, 10), "hold end", None)
        expect_log(result, swap_cycle(current, 10), "hold", None)
        expect(result, held, 0x2000, 0x2008, "(taps held, precoding still off)")
        expect(result, precoding, 0x2028, 0x2078, "(held, precoding on, mode 2)")
        expect(result, count_next, reads[count_held] + 1, text="(hand-over during the hold)")
        expect(result, count_last, reads[count_held] + 2, text="(none from the faded capture)")
        expect(result, valid, 0x0404, 0x0404, "(slot 2 stored during the hold)")
        expect(result, rollbacks, 1, text="(rollback during the hold)")
        for name, keys in (("block 4", second), ("block 5", third), ("block 11", fourth)):
            for tap, (was, now) in enumerate(zip(first, keys)):
                if reads[was] != reads[now]:
                    raise CaseError("b_%d is %04x in %s, %04x when the hold started"
                                    % (tap + 1, reads[now], name, reads[was]))

    current.check(aim)
    return current


@case
def fade():
    current = Case("fade", "good blocks, snapshots, fade with rollback over an armed hand-over to "
                   "the next lower mode's slot, repeated fades, FADE_THRESH=9000, S1 one, three and "
                   "four symbols late and then early, GAIN read in every block", noise=1.5, seed=14,
                   blocks=6.96, slips={0: 1, 1: 3, 2: 4, 3: -1, 4: -3, 5: -4})
    at_start(current, (rx.TRAIN_EPOCHS, 1), (rx.HYSTERESIS, 1), (rx.FADE_THRESH, 9000))

    # the host names the next block, so each block runs in the mode its predecessor asked for
    current.host_lead = 1
    current.write(current.line(2, 10000), rx.CONTROL, 0x0002)
    current.write(current.line(3, 10000), rx.CONTROL, 0x0003)
    current.read(current.line(4, 9000), rx.SLOT_VALID)
    current.read(current.line(4, 9300), rx.SNAPSHOT_WINDOW + 2 * 16 + 1)
    first, last = s2_lines(current, 4)
    current.disturbances.append((first, last, 1.0, 6.0))
    first, last = s2_lines(current, 5)
    current.disturbances.append((first, last, 1.0, 9.0))
    first, last = s2_lines(current, 6)
    current.disturbances.append((first, last, 1.0, 20.0))
    current.read(current.line(5, 12000), rx.ROLLBACKS)
    current.read(current.line(6, 12000), rx.COEF + 3)
    gain_reads(current, range(7))
    return current


@case
def rollback():
    current = Case("rollback", "mode set to 3, set A saved after a good block, set B live, fade "
                   "rolls back to A, no run on the faded capture, precoding hold started while the "
                   "rollback streams, P=1024", payload_len=1024, noise=1.5, seed=16, blocks=4.96)
    at_start(current, (rx.TRAIN_EPOCHS, 1), (rx.FADE_THRESH, 9000), (rx.CONTROL, 0x0037),
             (rx.MODE_THRESH + 3, 7000), (rx.MODE_SET, 0xB001))
    current.host_mode = 3
    current.read(current.line(0, 2000), rx.MODE_THRESH + 3)
    current.read(current.line(2, 1000), rx.SLOT_VALID)
    current.read(current.line(2, 1300), rx.COEF + 2)
    before = current.read(current.line(2, 1600), rx.HANDOVERS)
    first, last = s2_lines(current, 2)
    current.disturbances.append((first, last, 1.0, 9.0))
    # The hold starts five cycles into the rollback, which keeps the slot chosen at the verdict.
    # Its reload waits for the rollback's swap and then holds the restored taps.
    current.timed_write(verdict_line(current, 2) + 5, rx.PRECODE, rx.precode_word(1, 100))
    rollbacks = current.read(current.line(3, 1000), rx.ROLLBACKS)
    current.read(current.line(3, 1300), rx.COEF + 2)
    held = current.read(current.line(3, 1600), rx.STATUS)
    after = current.read(current.line(3, 1900), rx.HANDOVERS)

    # the restored set stays live for the whole block
    live = coefficient_reads(current, 3, 2200)
    stored = slot_reads(current, 3, 8500, 3)
    late = current.read(current.line(3, 29000), rx.COEF + 2)
    current.read(current.line(4, 1000), rx.HANDOVERS)

    def aim(result):
        expect(result, rollbacks, 1, text="(rollbacks)")
        expect(result, after, result["reads"][before], text="(no hand-over from the faded capture)")
        expect_same_set(result, live, stored, "restored set in block 3")
        expect(result, late, result["reads"][live[2]], text="(restored set still live)")
        expect(result, held, 0x2000, 0x2000, "(restored taps held)")
        rollback_at = [cycle for cycle, kind, _ in result["receiver"].log if kind == "rollback"]
        hold_at = [cycle for cycle, kind, _ in result["receiver"].log if kind == "hold"]
        if len(rollback_at) != 1 or hold_at != [rollback_at[0] + VERDICT_DELAY + 5]:
            raise CaseError("hold at %s, rollback at %s" % (hold_at, rollback_at))

    current.check(aim)
    return current


@case
def s1_threshold():
    current = Case("s1_threshold", "S1 metrics 2 below and exactly at CORR_THRESH=66 in blocks 0 and 1, "
                   "then clean S1, DFE taps held from nine cycles before block 4's swap point",
                   noise=1.0, seed=18, blocks=6.2)
    at_start(current, (rx.TRAIN_EPOCHS, 1), (rx.CORR_THRESH, 66))

    # block 0: phase 1 wrong on 32 S1 symbols (metric 64), phase 0 on 40 (metric 48)
    for i in range(128):
        if i % 4 == 2:
            current.inversions.append((current.line(0, 16 + i), 1))
        if i % 4 == 0 or i % 16 == 1:
            current.inversions.append((current.line(0, 16 + i), 0))

    # block 1: phase 1 wrong on 31 S1 symbols (metric 66, a match), phase 0 on 48
    for i in range(128):
        if i % 4 == 0 and i != 64:
            current.inversions.append((current.line(1, 16 + i), 1))
        if i % 4 == 1 or i % 8 == 2:
            current.inversions.append((current.line(1, 16 + i), 0))
    current.read(current.line(1, 2000), rx.STATUS)
    current.read(current.line(2, 2000), rx.S1_MISSES)

    # b_8 is sent in the swap cycle
    hold_across_swap(current, 4, 9, 6, 1000, later_first=600)
    return current


@case
def sym_reset():
    current = Case("sym_reset", "sym_clk reset in mid-payload, PAYLOAD_LEN written and read after it, "
                   "relock, resets against a read and a write presented, waiting for the builder "
                   "and made",
                   noise=1.5, seed=15, blocks=4.96)
    at_start(current, (rx.TRAIN_EPOCHS, 1))

    # A write made and one cycle later the reset, which clears it again
    first = current.line(1, 2000)
    current.timed_write(first, rx.FREEZE_HI, 0x0340)
    current.symrst(first + 1, 20)
    after_access(current, first, first + 1, "sym")

    # a read made and cut
    current.timed_read(first + 500, rx.CONTROL)
    current.symrst(first + 501, 20)
    after_access(current, first + 500, first + 501, "sym")
    made_write = current.read(first + 1300, rx.FREEZE_HI)

    # This read also moves the bench's junk words off the words presented at the resets below.
    current.read(first + 1340, rx.ID)

    # A reference RAM write queued during a reset waits for the builder, with a read of the same
    # word presented behind it. The next reset drops the write, and the read is sent again and
    # waits for the builder in turn, with a write presented behind it, until a third reset cuts
    # it. That write is sent again and lands.
    scratch = 300
    resets = (first + 1600, first + 1850, first + 2100)
    current.symrst(resets[0], 20)
    current.write(resets[0] + 1, rx.REFERENCE_WINDOW + 2 * scratch, 0x9669, effect=DROPPED)
    current.busy(resets[0] + 1, resets[1] - resets[0] - 20)
    current.read(resets[0] + 2, rx.REFERENCE_WINDOW + 2 * scratch, cut=True)
    current.symrst(resets[1], 20)
    current.write(resets[1] + 150, rx.FREEZE_HI, 0x0560, effect=resets[2] + 100)
    current.symrst(resets[2], 20)
    current.write(resets[2] + 200, rx.PAYLOAD_LEN, SHORT_P)
    presented_write = current.read(resets[2] + 400, rx.FREEZE_HI)
    dropped_write = current.read(resets[2] + 700, rx.REFERENCE_WINDOW + 2 * scratch)
    current.keys["cut_reads"] = 2

    def phases(result):
        resume = [line + 22 for line in resets]
        built = [line + rx.REFERENCE_WORDS for line in resume]
        if not resume[0] + TAKE_LAST < resets[1] < built[0] - 20:
            raise CaseError("second reset not within the write's wait for the builder")
        if not resume[1] + 2 * TAKE_LAST < resets[2] < built[1] - 20:
            raise CaseError("third reset not within the read's wait for the builder")
        if not resume[1] + 2 * TAKE_LAST < resets[1] + 150 < resets[2] - TAKE_LAST:
            raise CaseError("write not presented at the third reset")
        expect(result, made_write, 0, text="(register reset after the write)")
        expect(result, presented_write, 0x0560, text="(write presented at the reset)")
        default = lf.S2_BYTES[4 * scratch] | lf.S2_BYTES[4 * scratch + 1] << 8
        expect(result, dropped_write, default, text="(reference word rebuilt)")

    current.check(phases)
    current.write(current.line(2, 5000), rx.REFERENCE_WINDOW + 2 * 50, 0x1234)
    current.read(current.line(2, 5300), rx.REFERENCE_WINDOW + 2 * 50)
    reset = current.line(2, 9000)
    current.symrst(reset, 20)

    # A reference word written while the builder still fills the RAM must stand. The write
    # is queued during the reset, so it is the first request that the link takes.
    word = 400
    custom = 0xC35A
    resume = reset + 20 + 2
    built = resume + rx.REFERENCE_WORDS
    current.write(reset + 1, rx.REFERENCE_WINDOW + 2 * word, custom, effect=built + 8)
    current.busy(reset + 1, built - reset - 1)
    current.write(reset + 25, rx.PAYLOAD_LEN, SHORT_P)
    current.read(reset + 135, rx.PAYLOAD_LEN)
    readback = current.read(reset + 650, rx.REFERENCE_WINDOW + 2 * word)
    status = current.read(reset + 950, rx.STATUS)

    # RAM contents kept, reference rebuilt
    current.read(reset + 500, rx.REFERENCE_WINDOW + 2 * 50)
    current.read(reset + 800, rx.CAPTURE_WINDOW + 100)
    current.read(reset + 1100, rx.SNAPSHOT_WINDOW + 2 * 16 * STAGING_SLOTS[1])
    current.read(reset + 1400, rx.STATUS)

    # status and counters back at their reset values until the relock
    after_reset = [rx.BLOCK_NUMBER, rx.ERROR_POWER, rx.SLOT_VALID, rx.GAIN, rx.S1_MISSES,
                   rx.HANDOVERS, rx.CONTROL, rx.TRAIN_EPOCHS, rx.COEF + 2, rx.COEF + rx.FFE_TAPS]
    for number, address in enumerate(after_reset):
        current.read(reset + 1700 + 300 * number, address)
    current.read(current.line(4, 9000), rx.BLOCK_NUMBER)

    # first set trained after the reset, on the custom reference
    for number, word_offset in enumerate((1, 6)):
        for half in range(2):
            address = rx.SNAPSHOT_WINDOW + 2 * (16 * STAGING_SLOTS[1] + word_offset) + half
            current.read(current.line(4, 9300 + 600 * number + 300 * half), address)

    def aim(result):
        receiver = result["receiver"]
        if receiver.reference_built_at != built:
            raise CaseError("builder ends at %d, not %d" % (receiver.reference_built_at, built))
        if resume + TAKE_LAST + 100 > built:
            raise CaseError("reference write may reach the sym_clk side after the builder")
        runs = [cycle for cycle, kind, _ in receiver.log if kind == "run" and cycle > reset]
        if not runs or runs[0] < built:
            raise CaseError("no run after the reset, or one before the builder ends")
        expect(result, readback, custom, text="(custom reference word)")
        expect(result, status, 1 << 9, 1 << 9, "(reference built)")

    current.check(aim)
    return current


@case
def sys_reset():
    current = Case("sys_reset", "sys_clk reset during a write in mid-traffic, registers read back, "
                   "resets against a read and a write presented, waiting for the reference RAM, "
                   "made and, for a read, half answered, cfg_in_ready low to the sixth sys_clk edge "
                   "after a release", noise=1.5, seed=16, blocks=2.96)
    at_start(current, (rx.TRAIN_EPOCHS, 1))
    word = 200
    original = (lf.S2_BYTES[4 * word + 1] << 8) | lf.S2_BYTES[4 * word]

    # A reference RAM read made during block 0's run waits for the run and its hand-over. The
    # reset meets it there, with a write presented behind it. The read is cut, and the write is
    # sent again after the reset and lands once the read is done.
    run = current.line(0, 26 * (160 + SHORT_P) + 151) + 2
    handover = handover_cycle(current, 0)
    current.read(run + 300, rx.REFERENCE_WINDOW + 2 * word, cut=True)
    current.busy(run + 300, 250)
    current.write(run + 310, rx.FREEZE_HI, 0x1230, effect=handover + 60)
    current.sysrst(run + 600, 5)
    waits_then_reset(current, run + 300, run + 310, run + 600, handover)
    presented_write = current.read(handover + 400, rx.FREEZE_HI)

    # A write made and one cycle later the reset, before sys_clk sees the acknowledge
    made = current.line(1, 3000)
    current.timed_write(made, rx.FREEZE_HI, 0x0340)
    current.sysrst(made, 5)
    after_access(current, made, made, "sys")
    ready_after_release(current, made, made, 5)
    made_write = current.read(made + 300, rx.FREEZE_HI)

    # a read made, then one whose response is half sent, both cut
    current.timed_read(current.line(1, 4000), rx.CONTROL)
    current.sysrst(current.line(1, 4000), 5)
    after_access(current, current.line(1, 4000), current.line(1, 4000), "sys")
    half_answered(current, current.line(1, 5000), current.line(1, 5100))
    current.read(current.line(1, 5600), rx.ID)

    base = current.line(1, 9000)
    current.write(base, rx.CORR_THRESH, 0x0050)
    # same value as held, so the outcome does not depend on how far the write got
    current.write(base + 300, rx.PAYLOAD_LEN, SHORT_P)
    current.sysrst(base + 301, 16)
    current.read(base + 400, rx.CORR_THRESH)
    current.read(base + 450, rx.PAYLOAD_LEN)
    current.write(base + 500, rx.FADE_THRESH, 0x1388)
    current.read(base + 610, rx.FADE_THRESH)

    # A capture RAM read taken by the sym_clk side waits while S2_2 is written to the same
    # half. The sys_clk reset comes during that wait, and the write queued with it is the
    # first request after the reset. The write's bits above FFE_TAPS + 8 freeze nothing.
    address = rx.CAPTURE_WINDOW + 100
    chunk = current.line(2, 6 * (160 + SHORT_P) + 8)
    read_line = chunk + 10
    reset_line = read_line + 45
    reset_cycles = 5
    current.read(read_line, address)
    current.sysrst(reset_line, reset_cycles)
    current.write(reset_line, rx.FREEZE_HI, 0x5A50)
    current.busy(reset_line, chunk + 143 - reset_line)
    freeze = current.read(reset_line + 400, rx.FREEZE_HI)
    current.read(reset_line + 700, address)

    # A reference RAM write made during block 1's run waits for it. The reset meets it there,
    # and it lands with its own data. The read presented behind it is sent again and returns it.
    run = current.line(1, 26 * (160 + SHORT_P) + 151) + 2
    handover = handover_cycle(current, 1)
    current.write(run + 300, rx.REFERENCE_WINDOW + 2 * word, original ^ 0x5A5A, effect=handover + 40)
    current.busy(run + 300, 250)
    seen_write = current.read(run + 310, rx.REFERENCE_WINDOW + 2 * word, at=handover + 100)
    current.sysrst(run + 600, 5)
    waits_then_reset(current, run + 300, run + 310, run + 600, handover)
    current.keys["cut_reads"] = 4

    def aim(result):
        capture_lines(result, read_line + TAKE_FIRST, reset_line + 2 * reset_cycles + 20, 0)
        expect(result, freeze, 0x5A50, text="(write after the sys_clk reset)")
        expect(result, presented_write, 0x1230, text="(write presented at the reset)")
        expect(result, made_write, 0x0340, text="(write made before the reset)")
        expect(result, seen_write, original ^ 0x5A5A, text="(write waiting at the reset)")
        for block in (0, 1):
            expect_log(result, handover_cycle(current, block), "handover", STAGING_SLOTS[1 - block])

    current.check(aim)
    return current


@case
def slip():
    current = Case("slip", "S1 two symbols early then two late, two blanked S1 with MISS_LIMIT=2, relock, "
                   "rx_valid low for one pair in the payload and for several at the swap point and "
                   "in the S1 window, GAIN read in every block", noise=1.5, seed=17, blocks=5.96,
                   slips={0: -2, 1: 2},
                   blank_s1=(3, 4))
    at_start(current, (rx.TRAIN_EPOCHS, 1), (rx.MISS_LIMIT, 2))

    # A pair taken with rx_valid low is zero and does nothing else: block 2 keeps its lock, its
    # positions and the latency of every decision, which the dec lines compare.
    current.gaps += [(current.line(2, 5), 5), (current.line(2, 5000), 1), (current.line(2, 140), 6)]
    misses = current.read(current.line(2, 9000), rx.S1_MISSES)
    locked = current.read(current.line(2, 9300), rx.STATUS)
    current.read(current.line(4, 9000), rx.S1_MISSES)
    current.read(current.line(4, 9300), rx.STATUS)
    current.read(current.line(5, 9000), rx.STATUS)

    # GAIN after the first lock, after each slip and after the relock, which keeps block 4's value
    gains = gain_reads(current, (0, 1, 2, 5))
    current.read(current.line(3, 600), rx.GAIN)
    current.read(current.line(4, 600), rx.GAIN)

    def aim(result):
        expect(result, misses, 0, text="(no S1 window missed)")
        if result["reads"][gains[5]] == 0:
            raise CaseError("GAIN reads 0 after the relock")
        expect(result, locked, 1, 1, "(still locked)")
        matches = [cycle for cycle, kind, _ in result["receiver"].log if kind == "window match"
                   and current.line(2) < cycle < current.line(2, 200)]
        if len(matches) != 1:
            raise CaseError("S1 window of block 2 matched at %s" % matches)

    current.check(aim)
    return current


@case
def backpressure():
    current = Case("backpressure", "cfg_out_ready low over two verdicts (REPORTS_LOST), "
                   "PAYLOAD_LEN=600 written mid-block, DFE taps held from two cycles before "
                   "a swap point", noise=1.5, seed=18, blocks=4.25, lengths={3: 600})
    at_start(current, (rx.TRAIN_EPOCHS, 1))
    first = current.line(1, 15000)
    current.holdout(first, 22000)
    current.write(current.line(2, 9000), rx.PAYLOAD_LEN, 600)
    current.read(current.line(3, 9000), rx.REPORTS_LOST)
    current.read(current.line(3, 9300), rx.PAYLOAD_LEN)

    # b_1 is sent in the swap cycle of block 2. The held taps are read once cfg_out_ready is up.
    hold_across_swap(current, 2, 2, 4, 1500, read_block=3)
    return current


@case
def abandon():
    current = Case("abandon", "TRAIN_EPOCHS=8 does not fit P=512, each run keeps one epoch and hands "
                   "over in the next block before its verdict, staging slots in turn, mode forced "
                   "to 1, step sizes and freezes, DFE taps held from six cycles before block 4's "
                   "swap point", noise=1.5, seed=19, blocks=6.2)
    at_start(current, (rx.MU_FFE, 4), (rx.MU_DFE, 5), (rx.FREEZE_LO, 0x8000), (rx.FREEZE_HI, 0x0080),
             (rx.CONTROL, 0x0017))
    current.read(current.line(3, 9000), rx.ABANDONED)
    current.read(current.line(3, 9300), rx.HANDOVERS)
    current.read(current.line(3, 9600), rx.COEF + 15)
    current.read(current.line(3, 9900), rx.COEF + rx.FFE_TAPS + 7)
    current.read(current.line(3, 10200), rx.COEF + 2)

    # The set live in block 3 is judged at its verdict, while the next set already waits in
    # the other staging slot. Slot 1 must then hold the judged set.
    live = coefficient_reads(current, 3, 1000)
    status = current.read(current.line(3, 7000), rx.STATUS)
    valid = current.read(current.line(4, 600), rx.SLOT_VALID)
    stored = slot_reads(current, 4, 1000, 1)

    def aim(result):
        receiver = result["receiver"]
        verdict = [cycle for cycle, kind, _ in receiver.log if kind == "verdict"
                   and current.line(3) < cycle < current.line(4)]
        handovers = [cycle for cycle, kind, _ in receiver.log if kind == "handover"
                     and current.line(3) < cycle < verdict[0]]
        if not handovers:
            raise CaseError("no hand-over in block 3 before its verdict")
        expect(result, status, 0x0010, 0x0070, "(block's mode 1)")
        expect(result, valid, 0x0002, 0x0002, "(slot 1 valid)")
        expect_same_set(result, live, stored, "slot 1 after the verdict of block 3")

    current.check(aim)

    # b_5 is sent in the swap cycle, and block 4's run hands the held taps over for block 6
    hold_across_swap(current, 4, 6, 6, 7200, later_first=600)
    return current


@case
def registers():
    current = Case("registers", "register and RAM window access, reset values, a forced mode set "
                   "two blocks after its report, precoding hold started and ended by writes, "
                   "MODE_SET taken one cycle before, in and one cycle after the swap point, a hold "
                   "started during a hand-over, a reference write that waits for a run, reads "
                   "answered next to verdicts, DFE taps held from four and five cycles before swap "
                   "points", noise=1.5, seed=20, blocks=10.96)
    current.host = False
    thresholds = [(rx.MODE_THRESH + m, rx.RESET_VALUES[rx.MODE_THRESH + m]) for m in range(8)]
    at_start(current, (rx.TRAIN_EPOCHS, 1), *thresholds)
    reset_reads = [rx.ID, rx.CONTROL, rx.STATUS, rx.CORR_THRESH, rx.MISS_LIMIT, rx.MU_FFE,
                   rx.MU_DFE, rx.HYSTERESIS, rx.FADE_THRESH, rx.PRECODE, rx.GAIN, rx.MODE_SET]
    reset_reads += [rx.MODE_THRESH + m for m in range(8)]
    for number, address in enumerate(reset_reads):
        current.read(current.line(0, 1000 + 300 * number), address)
    current.read(current.line(0, 7000), rx.TRAIN_EPOCHS)
    current.read(current.line(0, 7300), rx.COEF + 2)
    current.read(current.line(0, 7600), 0x0F)
    current.read(current.line(0, 7900), rx.STATUS)

    # The forced mode 5 is only requested at the verdict of block 1. The host names block 4,
    # so blocks 2 and 3 stay in the old mode.
    current.write(current.line(1, 9000), rx.CONTROL, 0x0057)
    current.read(current.line(1, 9300), rx.CONTROL)
    current.write(current.line(2, 1500), rx.MODE_SET, 0xD004)
    current.write(current.line(2, 9000), rx.CONTROL, 0x0003)
    requested = current.read(current.line(2, 2000), rx.STATUS)
    waiting = current.read(current.line(3, 12000), rx.STATUS)
    armed = current.read(current.line(3, 12300), rx.MODE_SET)
    applied = current.read(current.line(4, 1000), rx.STATUS)
    done = current.read(current.line(4, 1300), rx.MODE_SET)

    # a hold that precoding never follows ends with the PRECODE write that disarms it
    current.write(current.line(4, 2000), rx.PRECODE, 0xC064)
    held = current.read(current.line(4, 2400), rx.STATUS)
    current.write(current.line(4, 2800), rx.PRECODE, 0x0064)
    released = current.read(current.line(4, 3200), rx.STATUS)
    current.read(current.line(4, 3500), rx.PRECODE)

    def aim(result):
        expect(result, requested, 0x1400, 0x1C70, "(next mode 5 requested, block's mode 0)")
        expect(result, waiting, 0x0000, 0x0070, "(block 3 still in mode 0)")
        expect(result, armed, 0xD004, text="(MODE_SET armed)")
        expect(result, applied, 0x0050, 0x0070, "(block 4 in mode 5)")
        expect(result, done, 0x5004, text="(arm bit cleared)")
        expect(result, held, 0x2000, 0x2008, "(taps held)")
        expect(result, released, 0x0000, 0x2008, "(hold ended)")

    current.check(aim)

    # after the first swap
    current.read(current.line(2, 2300), rx.COEF + 2)
    current.read(current.line(2, 2600), rx.COEF + 3)
    current.read(current.line(2, 2900), rx.COEF + rx.FFE_TAPS)
    current.read(current.line(2, 3200), rx.COEF + rx.FFE_TAPS + 8)
    current.read(current.line(2, 3500), rx.GAIN)
    current.read(current.line(2, 3800), rx.BLOCK_NUMBER)
    current.read(current.line(2, 4100), rx.ERROR_POWER)

    # reference RAM half-word write, read back and restore
    word = 100
    original = (lf.S2_BYTES[4 * word + 3] << 8) | lf.S2_BYTES[4 * word + 2]
    current.read(current.line(2, 5000), rx.REFERENCE_WINDOW + 2 * word + 1)
    current.write(current.line(2, 5300), rx.REFERENCE_WINDOW + 2 * word + 1, 0xA55A)
    current.read(current.line(2, 5600), rx.REFERENCE_WINDOW + 2 * word + 1)
    current.read(current.line(2, 5900), rx.REFERENCE_WINDOW + 2 * word)
    current.write(current.line(2, 6200), rx.REFERENCE_WINDOW + 2 * word + 1, original)
    current.read(current.line(2, 6500), rx.REFERENCE_WINDOW + 2 * word + 1)

    # unused addresses that differ from used ones in one bit read 0
    for number, address in enumerate([0x061, 0x0A1, 0x121, 0x221, 0x421, 0x821, 0x062, 0x0C2]):
        current.read(current.line(2, 6800 + 300 * number), address)

    # capture and snapshot RAM
    current.read(current.line(2, 12000), rx.CAPTURE_WINDOW + 1000)
    current.read(current.line(2, 12300), rx.CAPTURE_WINDOW + 3 * 1024 + 100)
    current.read(current.line(2, 12600), rx.SNAPSHOT_WINDOW + 2 * 16 * STAGING_SLOTS[0])
    current.read(current.line(2, 12900), rx.SNAPSHOT_WINDOW + 2 * 16 * STAGING_SLOTS[0] + 5)
    current.read(current.line(3, 12000), rx.STATUS)

    # The bench's cycle, seen from outside: BLOCK_NUMBER steps at the edge that ends a swap point.
    before_step = current.timed_read(swap_cycle(current, 2), rx.BLOCK_NUMBER)
    after_step = current.timed_read(swap_cycle(current, 4) + 1, rx.BLOCK_NUMBER)

    # MODE_SET for block b + 1 taken a cycle before, in and a cycle after the swap point of block
    # b, against a request pending for block b. Before the swap point it replaces that request. In
    # its cycle or after it, the swap point applies the old request and the written value stands.
    edges = []
    for block, offset, first, second, write_at in ((5, -1, 2, 4, 5000), (7, 0, 2, 6, 9000),
                                                   (9, 1, 1, 3, 5000)):
        current.write(current.line(block - 1, write_at), rx.MODE_SET, rx.mode_set_word(first, block))
        current.timed_write(swap_cycle(current, block) + offset, rx.MODE_SET,
                            rx.mode_set_word(second, block + 1))
        standing = current.read(current.line(block, 3000), rx.MODE_SET)
        during = current.read(current.line(block, 3300), rx.STATUS)
        following = current.read(current.line(block + 1, 3000), rx.STATUS)
        edges.append((block, offset, first, second, standing, during, following))

    # A hold started four cycles into the hand-over of block 4's run: 14 cycles on, the reload
    # still waits. The armed set then gets the held taps, and its swap stores nothing.
    handover = handover_cycle(current, 4)
    hold = handover + 4
    current.timed_write(hold, rx.PRECODE, rx.precode_word(1, 100))
    reload_waits = current.timed_read(hold + 14, rx.STATUS)
    reload_done = current.timed_read(hold + 40, rx.STATUS)
    taps = [rx.FFE_TAPS + i for i in range(8)]
    held_taps = [current.read(current.line(5, 4000 + 300 * i), rx.COEF + k) for i, k in enumerate(taps)]
    swapped_taps = [current.read(current.line(6, 3600 + 300 * i), rx.COEF + k) for i, k in enumerate(taps)]

    # DFE taps held from four cycles before block 3's swap point (b_3 sent in the swap cycle) to
    # the PRECODE write in block 4 that ends the hold. Block 3's run hands them over for block 5.
    hold_across_swap(current, 3, 4, 5, 2000, carried=held_taps)
    slots_before = current.read(current.line(6, 1000), rx.SLOT_VALID)
    slots_after = current.read(current.line(7, 1000), rx.SLOT_VALID)
    current.write(current.line(6, 7000), rx.PRECODE, 0)

    # A reference write made during block 5's run waits for the run and its hand-over. It writes
    # the word that is there, so the training is the same whenever it lands.
    run_start = current.line(5, 26 * (160 + SHORT_P) + 151) + 2
    waits_from = run_start + 300
    current.write(waits_from, rx.REFERENCE_WINDOW + 2 * word + 1, original,
                  effect=handover_cycle(current, 5) + 40)
    current.busy(waits_from, handover_cycle(current, 5) - 2 - waits_from)
    current.read(current.line(6, 1300), rx.REFERENCE_WINDOW + 2 * word + 1)

    # DFE taps held from five cycles before block 8's swap point, b_4 sent in the swap cycle
    hold_across_swap(current, 8, 5, 10, 6000)

    # reads answered 12 cycles before, around and 12 cycles after a verdict
    for block, offset in ((6, -12), (7, -1), (8, 0), (9, 1), (10, 12)):
        current.timed_read(verdict_line(current, block) + offset, rx.ID)

    def aim(result):
        reads = result["reads"]
        log = result["receiver"].log
        expect(result, before_step, 1, text="(BLOCK_NUMBER in the swap point cycle)")
        expect(result, after_step, 4, text="(BLOCK_NUMBER a cycle after the swap point)")
        mode = 5
        for block, offset, first, second, standing, during, following in edges:
            expect(result, standing, rx.mode_set_word(second, block + 1), text="(request for the next block)")
            expect(result, during, (mode if offset < 0 else first) << 4, 0x0070, "(block's mode)")
            expect(result, following, second << 4, 0x0070, "(next block's mode)")
            mode = second
        expect_log(result, handover, "handover", 9)
        expect(result, reload_waits, 0x0080, 0x2180, "(hand-over streaming, reload waiting)")
        expect(result, reload_done, 0x2000, 0x2000, "(taps held after the hand-over)")
        for tap, (was, now) in enumerate(zip(held_taps, swapped_taps)):
            if reads[was] != reads[now]:
                raise CaseError("b_%d changed at the swap of the reloaded hand-over" % (tap + 1))
        expect_log(result, swap_cycle(current, 6), "swap", "handover")
        good = [value[3] for cycle, kind, value in log if kind == "verdict"
                and cycle == verdict_line(current, 6) - VERDICT_DELAY]
        if good != [True]:
            raise CaseError("block 6 has no good verdict to store the reloaded set at")
        if reads[slots_before] & 0xFF != reads[slots_after] & 0xFF:
            raise CaseError("reloaded hand-over set stored")
        for block in range(6, 11):
            if not any(kind == "verdict" and cycle == verdict_line(current, block) - VERDICT_DELAY
                       for cycle, kind, _ in log):
                raise CaseError("no verdict of block %d at its line" % block)

    current.check(aim)
    return current


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--check", action="store_true",
                        help="also rerun with link delays of 4 and 100 cycles and compare")
    parser.add_argument("--dry", action="store_true", help="do not write files")
    parser.add_argument("--lax", action="store_true",
                        help="write a case even when it misses its aim")
    parser.add_argument("--log", action="store_true")
    options = parser.parse_args()
    names = options.names or list(CASES)
    total = 0
    missed = []
    for name in names:
        current = CASES[name]()
        result = run(current)
        print(summary(current, result))
        if options.log:
            for entry in result["receiver"].log:
                print("   ", entry)
            print("    block errors", block_errors(current, result))
        for failure in result["failures"]:
            print("    MISSED: %s" % failure)
        if result["failures"]:
            missed.append(name)
        if options.check:
            for delay in (4, 100):
                other = run(current, delay, delay)
                same = (other["dec"] == result["dec"] and other["reads"] == result["reads"]
                        and other["events"] == result["events"]
                        and [r[1:] for r in other["reports"]] == [r[1:] for r in result["reports"]])
                print("    link delay %d: %s" % (delay, "same" if same else "DIFFERENT"))
                if not same:
                    sys.exit(1)
        if not options.dry and (options.lax or not result["failures"]):
            write_case(current, result)
        total += current.length
    print("total %d lines" % total)
    if missed:
        print("cases that miss their aim%s: %s" % ("" if options.lax else ", not written",
                                                 " ".join(missed)))
        sys.exit(1)


if __name__ == "__main__":
    main()
