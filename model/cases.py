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
SHORT_P = 512
LEAD_IN = 200


class Case:
    def __init__(self, name, notes, payload_len=SHORT_P, response=MODERATE, gain=0.45,
                 noise=1.5, seed=1, blocks=4.0, lengths=None, slips=None, blank_s1=(),
                 disturbances=(), inversions=(), write_length=True):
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
        self.events = []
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
        self.events.append((t, "W", address, data, effect))

    def read(self, t, address):
        self.events.append((t, "R", address, None, None))

    def symrst(self, t, length):
        self.events.append((t, "SYMRST", length, None, None))

    def sysrst(self, t, length):
        self.events.append((t, "SYSRST", length, None, None))

    def holdout(self, t, length):
        self.events.append((t, "HOLDOUT", length, None, None))


def run(case, write_delay=WRITE_DELAY, read_delay=READ_DELAY, ffe_taps=rx.FFE_TAPS):
    holdouts = [(t, a) for t, kind, a, _, _ in case.events if kind == "HOLDOUT"]
    receiver = rx.Receiver(ffe_taps, holdouts)

    def payload_state():
        taps = [b / 1024 for b in receiver.live[receiver.ffe_taps:]]
        return receiver.blk_mode, receiver.precoding, taps

    transmitter = lf.Transmitter(case.seed, case.payload_len, payload_state, case.lengths,
                                 case.slips, case.blank_s1)
    channel = Channel(case.response, case.gain, case.noise, case.seed, case.disturbances,
                      case.inversions)

    actions = {}
    reads = []
    resets = []
    for t, kind, a, b, effect in sorted(case.events, key=lambda e: e[0]):
        if kind == "W":
            at = effect if effect is not None else t + write_delay
            actions.setdefault(at, []).append(("W", a, b))
        elif kind == "R":
            reads.append([t, a, None, t + read_delay, None])
        elif kind == "SYMRST":
            actions.setdefault(t, []).append(("SYMRST", a, None))
            resets.append((t, t + a + 2))

    length = case.length
    lines = []
    dec = [0] * (length + 8)
    resume = -1
    start = time.time()
    for t in range(length):
        if t >= LEAD_IN:
            symbol = transmitter.next_symbol()
            sample0, sample1 = channel.pair(t, symbol)
            valid = 1
        else:
            valid = sample0 = sample1 = 0
        lines.append(valid << 16 | (sample0 & 0xFF) << 8 | (sample1 & 0xFF))

        # a write lands at the end of its cycle, so units see the old value in it
        writes = []
        for kind, a, b in actions.pop(t, ()):
            if kind == "SYMRST":
                resume = t + a + 2
                receiver.power_up(resume)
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

        for entry in reads:
            first, address = entry[0], entry[1]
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
            if entry[0] - 8 <= reset_end and reset_first <= entry[0] + READ_STABLE:
                raise rx.RaceError("read of %04x at %d meets a sym_clk reset" % (entry[1], entry[0]))

    check_holdouts(receiver, holdouts)
    return {
        "lines": lines,
        "dec": dec[:length],
        "reads": {(e[0], e[1]): e[4] for e in reads},
        "reports": receiver.reports,
        "receiver": receiver,
        "transmitter": transmitter,
        "seconds": time.time() - start,
    }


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
        for t, kind, a, b, _ in sorted(case.events, key=lambda e: e[0]):
            if kind == "W":
                handle.write("%d W %04x %04x\n" % (t, a, b))
            elif kind == "R":
                handle.write("%d R %04x %04x\n" % (t, a, result["reads"][(t, a)]))
            else:
                handle.write("%d %s %d\n" % (t, kind, a))
    with open(os.path.join(folder, "reports.hex"), "w") as handle:
        for _, word0, word1 in result["reports"]:
            handle.write("%04x %04x\n" % (word0, word1))
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("length=%d\n" % case.length)
        handle.write("payload_len=%d\n" % case.payload_len)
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


def s2_lines(case, block):
    unit = 160 + case.block_p(block)
    return case.line(block, 2 * unit), case.line(block, 26 * unit + 160)


@case
def workload():
    current = Case("workload", "reference format P=7904 for three blocks, forced mode 6, always locked",
                   payload_len=7904, noise=1.0, seed=11, blocks=3.0)
    current.length += 200
    current.write(10, rx.CONTROL, 0x0067)
    return current


@case
def dfe_isi():
    current = Case("dfe_isi", "strong post-cursor ISI without precoding, mode 1 then forced 8-PAM mode 5",
                   response=STRONG_POST, gain=0.3, noise=1.0, seed=12, blocks=5.0)
    current.length += 400
    at_start(current, (rx.TRAIN_EPOCHS, 1), (rx.HYSTERESIS, 1))
    current.write(current.line(2, 9000), rx.CONTROL, 0x0057)
    current.read(current.line(4, 9000), rx.COEF + rx.FFE_TAPS)
    current.read(current.line(4, 9300), rx.ERROR_POWER)
    return current


@case
def precode():
    current = Case("precode", "precoding off for blocks 0 to 2, on from block 3 through PRECODE, "
                   "16-PAM forced in block 4", response=STRONG_POST, gain=0.3, noise=0.6, seed=13,
                   blocks=5.0)
    current.length += 400
    at_start(current, (rx.TRAIN_EPOCHS, 1), (rx.HYSTERESIS, 1))
    current.write(current.line(3, 8500), rx.CONTROL, 0x0067)
    current.write(current.line(1, 9000), rx.PRECODE, 0xC003)
    current.read(current.line(1, 9300), rx.PRECODE)
    current.read(current.line(3, 9000), rx.PRECODE)
    current.read(current.line(3, 9300), rx.STATUS)
    return current


@case
def fade():
    current = Case("fade", "good blocks, snapshot, fade with rollback over an armed hand-over, "
                   "fade without a valid slot, FADE_THRESH=9000", noise=1.5, seed=14, blocks=6.96)
    at_start(current, (rx.TRAIN_EPOCHS, 1), (rx.HYSTERESIS, 1), (rx.FADE_THRESH, 9000))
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
    return current


@case
def rollback():
    current = Case("rollback", "mode forced to 3, set A saved after a good block, set B live, "
                   "fade rolls back to A, P=1024", payload_len=1024, noise=1.5, seed=16, blocks=4.96)
    at_start(current, (rx.TRAIN_EPOCHS, 1), (rx.FADE_THRESH, 9000), (rx.CONTROL, 0x0037),
             (rx.MODE_THRESH + 3, 7000))
    current.read(current.line(0, 2000), rx.MODE_THRESH + 3)
    current.read(current.line(2, 1000), rx.SLOT_VALID)
    current.read(current.line(2, 1300), rx.COEF + 2)
    first, last = s2_lines(current, 2)
    current.disturbances.append((first, last, 1.0, 9.0))
    current.read(current.line(3, 1000), rx.ROLLBACKS)
    current.read(current.line(3, 1300), rx.COEF + 2)
    current.read(current.line(3, 1600), rx.STATUS)
    return current


@case
def s1_threshold():
    current = Case("s1_threshold", "S1 metrics 2 below and exactly at CORR_THRESH=66 in blocks 0 and 1, "
                   "then clean S1", noise=1.0, seed=18, blocks=3.96)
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
    return current


@case
def sym_reset():
    current = Case("sym_reset", "sym_clk reset in mid-payload, PAYLOAD_LEN written and read after it, relock",
                   noise=1.5, seed=15, blocks=4.96)
    at_start(current, (rx.TRAIN_EPOCHS, 1))
    current.write(current.line(2, 5000), rx.REFERENCE_WINDOW + 2 * 50, 0x1234)
    current.read(current.line(2, 5300), rx.REFERENCE_WINDOW + 2 * 50)
    reset = current.line(2, 9000)
    current.symrst(reset, 20)
    current.write(reset + 25, rx.PAYLOAD_LEN, SHORT_P)
    current.read(reset + 135, rx.PAYLOAD_LEN)

    # RAM contents kept, reference rebuilt
    current.read(reset + 500, rx.REFERENCE_WINDOW + 2 * 50)
    current.read(reset + 800, rx.CAPTURE_WINDOW + 100)
    current.read(reset + 1100, rx.SNAPSHOT_WINDOW + 2 * 16 * rx.STAGING_SLOT)
    current.read(reset + 1400, rx.STATUS)

    # status and counters back at their reset values until the relock
    after_reset = [rx.BLOCK_NUMBER, rx.ERROR_POWER, rx.SLOT_VALID, rx.GAIN, rx.S1_MISSES,
                   rx.HANDOVERS, rx.CONTROL, rx.TRAIN_EPOCHS, rx.COEF + 2, rx.COEF + rx.FFE_TAPS]
    for number, address in enumerate(after_reset):
        current.read(reset + 1700 + 300 * number, address)
    current.read(current.line(4, 9000), rx.BLOCK_NUMBER)
    return current


@case
def sys_reset():
    current = Case("sys_reset", "sys_clk reset during a write in mid-traffic, registers read back",
                   noise=1.5, seed=16, blocks=2.96)
    at_start(current, (rx.TRAIN_EPOCHS, 1))
    base = current.line(1, 9000)
    current.write(base, rx.CORR_THRESH, 0x0050)
    # same value as held, so the outcome does not depend on how far the write got
    current.write(base + 300, rx.PAYLOAD_LEN, SHORT_P)
    current.sysrst(base + 301, 16)
    current.read(base + 400, rx.CORR_THRESH)
    current.read(base + 450, rx.PAYLOAD_LEN)
    current.write(base + 500, rx.FADE_THRESH, 0x1388)
    current.read(base + 610, rx.FADE_THRESH)
    return current


@case
def slip():
    current = Case("slip", "S1 two symbols early then two late, two blanked S1 with MISS_LIMIT=2, relock",
                   noise=1.5, seed=17, blocks=5.96, slips={0: -2, 1: 2}, blank_s1=(3, 4))
    at_start(current, (rx.TRAIN_EPOCHS, 1), (rx.MISS_LIMIT, 2))
    current.read(current.line(4, 9000), rx.S1_MISSES)
    current.read(current.line(4, 9300), rx.STATUS)
    current.read(current.line(5, 9000), rx.STATUS)
    return current


@case
def backpressure():
    current = Case("backpressure", "cfg_out_ready low over two verdicts (REPORTS_LOST), "
                   "PAYLOAD_LEN=600 written mid-block", noise=1.5, seed=18, blocks=3.95,
                   lengths={3: 600})
    at_start(current, (rx.TRAIN_EPOCHS, 1))
    first = current.line(1, 15000)
    current.holdout(first, 22000)
    current.write(current.line(2, 9000), rx.PAYLOAD_LEN, 600)
    current.read(current.line(3, 9000), rx.REPORTS_LOST)
    current.read(current.line(3, 9300), rx.PAYLOAD_LEN)
    return current


@case
def abandon():
    current = Case("abandon", "TRAIN_EPOCHS=4 does not fit P=512, each run loses its second epoch, "
                   "step sizes and freezes", noise=1.5, seed=19, blocks=3.96)
    at_start(current, (rx.TRAIN_EPOCHS, 4), (rx.MU_FFE, 4), (rx.MU_DFE, 5),
             (rx.FREEZE_LO, 0x8000), (rx.FREEZE_HI, 0x0080))
    current.read(current.line(3, 9000), rx.ABANDONED)
    current.read(current.line(3, 9300), rx.HANDOVERS)
    current.read(current.line(3, 9600), rx.COEF + 15)
    current.read(current.line(3, 9900), rx.COEF + rx.FFE_TAPS + 7)
    current.read(current.line(3, 10200), rx.COEF + 2)
    return current


@case
def registers():
    current = Case("registers", "register and RAM window access, reset values, mode forcing",
                   noise=1.5, seed=20, blocks=3.96)
    at_start(current, (rx.TRAIN_EPOCHS, 1))
    reset_reads = [rx.ID, rx.CONTROL, rx.STATUS, rx.CORR_THRESH, rx.MISS_LIMIT, rx.MU_FFE,
                   rx.MU_DFE, rx.HYSTERESIS, rx.FADE_THRESH, rx.PRECODE, rx.GAIN]
    reset_reads += [rx.MODE_THRESH + m for m in range(8)]
    for number, address in enumerate(reset_reads):
        current.read(current.line(0, 1000 + 300 * number), address)
    current.read(current.line(0, 7000), rx.TRAIN_EPOCHS)
    current.read(current.line(0, 7300), rx.COEF + 2)
    current.read(current.line(0, 7600), 0x0F)
    current.read(current.line(0, 7900), rx.STATUS)

    # forced mode
    current.write(current.line(1, 9000), rx.CONTROL, 0x0057)
    current.read(current.line(1, 9300), rx.CONTROL)
    current.write(current.line(2, 9000), rx.CONTROL, 0x0003)

    # after the first swap
    current.read(current.line(2, 2000), rx.STATUS)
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
    current.read(current.line(2, 12600), rx.SNAPSHOT_WINDOW + 2 * 16 * rx.STAGING_SLOT)
    current.read(current.line(2, 12900), rx.SNAPSHOT_WINDOW + 2 * 16 * rx.STAGING_SLOT + 5)
    current.read(current.line(3, 12000), rx.STATUS)
    return current


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--check", action="store_true",
                        help="also rerun with link delays of 4 and 100 cycles and compare")
    parser.add_argument("--dry", action="store_true", help="do not write files")
    parser.add_argument("--log", action="store_true")
    options = parser.parse_args()
    names = options.names or list(CASES)
    total = 0
    for name in names:
        current = CASES[name]()
        result = run(current)
        print(summary(current, result))
        if options.log:
            for entry in result["receiver"].log:
                print("   ", entry)
            print("    block errors", block_errors(current, result))
        if options.check:
            for delay in (4, 100):
                other = run(current, delay, delay)
                same = (other["dec"] == result["dec"] and other["reads"] == result["reads"]
                        and [r[1:] for r in other["reports"]] == [r[1:] for r in result["reports"]])
                print("    link delay %d: %s" % (delay, "same" if same else "DIFFERENT"))
                if not same:
                    sys.exit(1)
        if not options.dry:
            write_case(current, result)
        total += current.length
    print("total %d lines" % total)


if __name__ == "__main__":
    main()
