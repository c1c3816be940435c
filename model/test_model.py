"""Self-checks of the model against numbers worked by hand: python3 -m unittest model.test_model"""

import unittest

from . import cases
from . import lineformat as lf
from . import receiver as rx


def ideal_pair(symbol):
    sample = max(-128, min(127, int(symbol) >> 1))
    return sample, sample


class PilotTest(unittest.TestCase):
    def test_first_forty_bits(self):
        bits = "".join(str(b) for b in lf.pilot_bits(40))
        self.assertEqual(bits, "1110011010111000100010100110100110111110")

    def test_s2_from_same_bits(self):
        # bits 11100110 give v_0 = 0xE6, so S2 symbol 0 is 2 * 230 - 255
        self.assertEqual(lf.S2_BYTES[0], 0xE6)
        self.assertEqual(lf.S2_VALUES[0], 205)
        self.assertEqual(lf.S1_VALUES[:4], [255, 255, 255, -255])


class SlicerTest(unittest.TestCase):
    def test_two_pam(self):
        self.assertEqual(rx.slice_payload(-1, 0, False), (0, 0xFF, -128))
        self.assertEqual(rx.slice_payload(0, 0, False), (1, 0x00, 128))

    def test_four_pam_clamp(self):
        # 32 s = 2048
        self.assertEqual(rx.slice_payload(-2049, 2, False)[0], 0)
        self.assertEqual(rx.slice_payload(-2048, 2, False)[0], 1)
        self.assertEqual(rx.slice_payload(5000, 2, False), (3, 127, 192))
        self.assertEqual(rx.slice_payload(-9000, 3, False), (0, 0x80, -192))

    def test_sixteen_pam(self):
        self.assertEqual(rx.slice_payload(0, 6, False), (8, 0, 16))
        self.assertEqual(rx.slice_payload(-33, 7, False), (7, 0xFE, -16))

    def test_fold(self):
        # 5000 + 4096 = 9096, mod 8192 is 904, so Yf = -3192, j = 0, soft = floor(-99.75)
        self.assertEqual(rx.slice_payload(5000, 4, True), (0, 0x9C, 0))
        # -4097 folds to 4095, the top of 16-PAM
        self.assertEqual(rx.slice_payload(-4097, 6, True), (15, 127, 0))


class TermTest(unittest.TestCase):
    def test_floor(self):
        self.assertEqual(rx.t_term(1, -1), -1)
        self.assertEqual(rx.t_term(100, 255), 398)
        self.assertEqual(rx.t_term(-100, 255), -399)
        self.assertEqual(rx.t_term(-2048, -255), 8160)


class SwapPointTest(unittest.TestCase):
    """Lock on a clean stream, arm a swap and check the flags around position 8."""

    def test_alignment(self):
        payload_len = 512
        receiver = rx.Receiver()
        receiver.write(rx.PAYLOAD_LEN, payload_len, 0)
        transmitter = lf.Transmitter(1, payload_len, lambda: (0, False, [0.0] * 8))
        lines = {}
        for t in range(lf.block_length(payload_len) + 40):
            symbol = transmitter.next_symbol()
            sample0, sample1 = ideal_pair(symbol)
            lines[t + 7] = receiver.step(t, 1, sample0, sample1)
            if t == 200:
                receiver.shadow = list(receiver.live)
                receiver.armed = True
                receiver.armed_source = "handover"

        # the pair of line 143 is S1 symbol 127 and locks; its decision is dec line 151
        self.assertEqual(lines[150], 0)
        self.assertEqual(lines[151] >> 20, 1)
        self.assertEqual((lines[151] >> 1) & 7, lf.S1_SEGMENT)

        block = lf.block_length(payload_len)
        position7 = lines[block + 7 + 8]
        position8 = lines[block + 8 + 8]
        self.assertEqual(position7 & 1 << 5, 1 << 5)
        self.assertEqual(position8 & 1 << 5, 0)
        self.assertEqual(lines[block + 8] & 0x3F, 0x21)
        self.assertFalse(receiver.untrained)
        self.assertEqual(receiver.block_number, 1)


class Link:
    """Transmitter, channel and receiver, with the far end following the receiver.

    The channel is ideal but for an optional echo of the previous symbol.
    """

    def __init__(self, payload_len, epochs, echo=0.0):
        self.receiver = rx.Receiver()
        self.echo = echo
        self.previous = 0
        self.transmitter = lf.Transmitter(1, payload_len, self.far_end)
        self.block = lf.block_length(payload_len)
        self.cycle = 0
        self.decisions = {}
        self.write(rx.PAYLOAD_LEN, payload_len)
        self.write(rx.TRAIN_EPOCHS, epochs)

    def far_end(self):
        receiver = self.receiver
        taps = [b / 1024 for b in receiver.live[receiver.ffe_taps:]]
        return receiver.blk_mode, receiver.precoding, taps

    def write(self, address, data):
        self.receiver.write(address, data, self.cycle - 1)

    def read(self, address):
        return self.receiver.read(address, self.cycle)

    def run(self, cycles, each=None):
        for _ in range(cycles):
            symbol = self.transmitter.next_symbol()
            sample0, sample1 = ideal_pair(symbol + self.echo * self.previous)
            self.previous = symbol
            self.decisions[self.cycle - 1] = self.receiver.step(self.cycle, 1, sample0, sample1)
            self.cycle += 1
            if each is not None:
                each(self.cycle - 1)

    def run_through(self, cycle):
        self.run(cycle + 1 - self.cycle)

    def run_to(self, kind, count=1):
        """Run until count more entries of kind are logged, and return the cycle of the last."""
        log = self.receiver.log
        seen = len(log)
        while count:
            self.run(1)
            for entry in log[seen:]:
                if entry[1] == kind:
                    count -= 1
                    cycle = entry[0]
            seen = len(log)
        return cycle

    def events(self, kind, after=0):
        return [entry for entry in self.receiver.log if entry[1] == kind and entry[0] >= after]

    def coefficients(self):
        return [rx.sign12(self.read(rx.COEF + k)) for k in range(self.receiver.ncoef)]

    def slot(self, slot):
        values = []
        for k in range(self.receiver.ncoef):
            half = self.read(rx.SNAPSHOT_WINDOW + 2 * (16 * slot + k // 2) + (k & 1))
            values.append(rx.sign12(half))
        return values


class StagingTest(unittest.TestCase):
    """P = 512: every hand-over lands in the block after its capture, before that block's verdict."""

    def test_set_kept_across_next_handover(self):
        link = Link(512, 1)
        receiver = link.receiver

        # the first hand-over goes to slot 9 and is swapped in at block 2
        link.run_to("swap point", 2)
        self.assertEqual(link.events("swap")[-1][2], "handover")
        first = link.coefficients()
        self.assertEqual(link.slot(9), first)

        # the next one goes to slot 8 before block 2's verdict, which stores slot 9
        link.run_to("verdict")
        self.assertEqual(link.read(rx.HANDOVERS), 2)
        self.assertEqual(link.read(rx.SLOT_VALID), 0x0001)
        self.assertEqual(link.slot(0), first)
        second = [w >> 12 for w in receiver.acc]
        self.assertEqual(link.slot(8), second)
        self.assertNotEqual(second, first)

        # block 3 keeps the live set's slot in turn
        link.run_to("swap point")
        self.assertEqual(link.coefficients(), second)
        link.run_to("verdict")
        self.assertEqual(link.slot(9), [w >> 12 for w in receiver.acc])
        self.assertEqual(link.slot(0), second)


class ModeSetTest(unittest.TestCase):
    """The next mode is only requested, and MODE_SET sets the block's mode at its swap point."""

    def test_block_mode_from_mode_set(self):
        link = Link(512, 0)
        receiver = link.receiver
        reports = []
        receiver.report_listener = reports.append
        link.write(rx.HYSTERESIS, 1)

        link.run_to("verdict")
        link.run_to("swap point")
        status = link.read(rx.STATUS)
        self.assertEqual((status >> 10) & 7, 1)
        self.assertEqual((status >> 4) & 7, 0)
        self.assertEqual(reports[-1].next_mode, 1)
        self.assertEqual(reports[-1].block_number, 0)

        link.write(rx.MODE_SET, rx.mode_set_word(5, 2))
        self.assertEqual(link.read(rx.MODE_SET), 0xD002)

        # a write in the cycle that clears the arm bit stands
        def rewrite(cycle):
            if link.events("mode set", cycle):
                link.write(rx.MODE_SET, rx.mode_set_word(3, 3))

        link.run(link.block, rewrite)
        start = link.events("mode set")[0][0]
        self.assertEqual(len(link.events("mode set")), 1)
        self.assertEqual(link.read(rx.MODE_SET), 0xB003)
        self.assertEqual((link.read(rx.STATUS) >> 4) & 7, 5)

        # block 2 is 8-PAM at the slicer, judged and reported against mode 5
        link.run_to("verdict")
        verdict = link.events("verdict")[-1][2]
        self.assertEqual(verdict[4], 5)
        self.assertEqual(verdict[5], 6)
        self.assertEqual(reports[-1].block_number, 2)
        levels = set()
        sent = link.transmitter.sent
        for cycle in range(start, link.cycle - 16):
            word = link.decisions.get(cycle, 0)
            if word >> 20 and (word >> 1) & 7 == lf.PAYLOAD_SEGMENT:
                levels.add((word >> 8) & 15)
                self.assertEqual(sent[cycle], (lf.PAYLOAD_SEGMENT, (word >> 8) & 15))
        self.assertEqual(levels, set(range(8)))

        # a forced mode is only requested
        link.write(rx.CONTROL, 0x0077)
        link.run_to("verdict")
        status = link.read(rx.STATUS)
        self.assertEqual((status >> 10) & 7, 7)
        self.assertEqual((status >> 4) & 7, 3)
        self.assertEqual(link.read(rx.MODE_SET), 0x3003)


class RollbackTest(unittest.TestCase):
    """A rollback verdict lets a hand-over under way finish and drops one that waits."""

    def test_handover_under_way(self):
        link = Link(1024, 1)
        receiver = link.receiver
        link.run_to("copy")
        self.assertEqual(link.read(rx.SLOT_VALID), 0x0001)
        saved = link.slot(0)
        link.run_to("swap", 1)
        self.assertNotEqual(link.coefficients(), saved)
        handovers = link.read(rx.HANDOVERS)

        # Block timing alone never leaves a hand-over near a verdict, so the test asks for one to
        # start six cycles before block 2's verdict and another two cycles before it.
        verdict = link.events("verdict")[-1][0] + link.block
        link.write(rx.FADE_THRESH, 0)
        link.run_through(verdict - 7)
        receiver.request_handover(verdict - 6)
        link.run_through(verdict - 3)
        receiver.request_handover(verdict - 2)
        link.run_through(verdict - 1)
        self.assertEqual(receiver.stream_source, "handover")
        self.assertTrue(receiver.handover_wait)

        link.run_through(verdict)
        self.assertEqual(link.events("verdict")[-1][0], verdict)
        self.assertEqual(link.events("rollback")[-1][:1], (verdict,))
        self.assertFalse(receiver.handover_wait)
        link.write(rx.FADE_THRESH, 40000)

        link.run(60)
        self.assertEqual(link.read(rx.HANDOVERS), handovers + 1)
        self.assertEqual(link.read(rx.ROLLBACKS), 1)
        self.assertEqual([w >> 12 for w in receiver.acc], saved)
        self.assertEqual(receiver.shadow, saved)
        self.assertEqual(link.read(rx.STATUS) & 0x180, 0x100)

        # no run from the faded block's capture, the restored set at block 3, training again after it
        link.run_to("swap point")
        self.assertEqual(link.events("swap")[-1][2], "rollback")
        self.assertEqual(link.coefficients(), saved)
        self.assertEqual(link.events("run", verdict), [])
        link.run_to("run")
        self.assertEqual(link.read(rx.HANDOVERS), handovers + 1)


class HoldTest(unittest.TestCase):
    """PRECODE armed with state 1 holds the DFE taps until precoding is off again."""

    def test_hold(self):
        link = Link(1024, 1, 0.25)
        receiver = link.receiver
        ffe = receiver.ffe_taps
        link.run_to("copy")
        start = link.run_to("run")
        self.assertEqual(link.read(rx.SLOT_VALID), 0x0001)
        handovers = link.read(rx.HANDOVERS)

        # the hold starts in block 1's run, which ends without a hand-over
        link.run(500)
        link.write(rx.PRECODE, rx.precode_word(1, 3))
        self.assertEqual([entry[2] for entry in link.events("abandon", start)], [("hold", 0, 0)])
        link.run(8)
        self.assertEqual(link.read(rx.STATUS) & rx.STATUS_HELD, 0)
        link.run(1)
        self.assertEqual(link.read(rx.STATUS) & rx.STATUS_HELD, rx.STATUS_HELD)
        held = link.coefficients()[ffe:]
        self.assertEqual(receiver.shadow[ffe:], held)
        self.assertEqual([w >> 12 for w in receiver.acc[ffe:]], held)
        self.assertEqual(link.read(rx.SLOT_VALID), 0x0001)
        self.assertEqual(link.read(rx.STATUS) & 0x80, 0)

        # block 2 fades, but slot 0 was stored before the hold
        link.write(rx.FADE_THRESH, 0)
        link.run_to("verdict")
        link.write(rx.FADE_THRESH, 40000)
        self.assertEqual(link.read(rx.ROLLBACKS), 0)
        self.assertEqual(link.events("fade kept")[-1][2], 0)
        self.assertEqual(link.read(rx.HANDOVERS), handovers)

        # block 2's run adapts the FFE only, and block 3's verdict stores its set as held
        link.run_to("run")
        before = list(receiver.acc)
        link.run_to("epoch kept")
        self.assertNotEqual(receiver.acc[:ffe], before[:ffe])
        self.assertEqual(receiver.acc[ffe:], [b << 12 for b in held])
        link.run_to("swap")
        trained = link.coefficients()
        self.assertEqual(trained[ffe:], held)
        self.assertTrue(receiver.precoding)
        link.run_to("verdict")
        self.assertEqual(link.read(rx.SLOT_VALID), 0x0101)
        self.assertEqual(link.slot(0), trained)

        # arming state 0 keeps the hold until the swap point turns precoding off
        link.write(rx.PRECODE, rx.precode_word(0, 4))
        link.run(100)
        self.assertEqual(link.read(rx.STATUS) & rx.STATUS_HELD, rx.STATUS_HELD)
        link.run_to("swap point")
        self.assertFalse(receiver.precoding)
        self.assertEqual(link.read(rx.STATUS) & rx.STATUS_HELD, 0)
        self.assertEqual(link.read(rx.SLOT_VALID), 0x0101)

    def test_armed_handover_keeps_live_taps(self):
        link = Link(1024, 1)
        receiver = link.receiver
        ffe = receiver.ffe_taps
        link.run_to("handover")
        link.run(receiver.ncoef + 10)
        self.assertTrue(receiver.armed)
        trained = list(receiver.shadow)

        # held taps are the reset set's, and a write that leaves precoding off ends the hold
        link.write(rx.PRECODE, rx.precode_word(1, 5))
        link.run(10)
        self.assertEqual(link.read(rx.STATUS) & (rx.STATUS_HELD | 0x100), rx.STATUS_HELD | 0x100)
        link.run_to("swap")
        self.assertEqual(link.coefficients(), trained[:ffe] + [0] * 8)
        link.run_to("verdict")
        self.assertEqual(link.read(rx.SLOT_VALID), 0)
        link.write(rx.PRECODE, 0x0005)
        self.assertEqual(link.read(rx.STATUS) & rx.STATUS_HELD, 0)


class ReloadAcrossSwapTest(unittest.TestCase):
    """A hold armed k clocks before a swap point sends b_(k-1) in the swap cycle."""

    LIVE = [10, 11, 12, 13, 14, 15, 16, 17]
    ARMED = [50, -25, 12, -5, 6, -2, 0, 1]

    def hold_before_swap(self, k):
        link = Link(512, 0)
        receiver = link.receiver
        ffe = receiver.ffe_taps
        swap = link.block + 9
        link.run_through(swap - 20)
        receiver.live[ffe:] = list(self.LIVE)
        receiver.shadow = receiver.live[:ffe] + list(self.ARMED)
        receiver.armed = True
        receiver.armed_source = "handover"
        receiver.armed_slot = 9

        write = swap - k
        link.run_through(write)
        link.write(rx.PRECODE, rx.precode_word(1, 30))
        link.run_through(write + 8)
        self.assertEqual(link.read(rx.STATUS) & rx.STATUS_HELD, 0)
        link.run_through(write + 9)
        self.assertEqual(link.read(rx.STATUS) & rx.STATUS_HELD, rx.STATUS_HELD)
        link.run_through(swap)
        self.assertIn((swap, "swap", "handover"), receiver.log)
        return link

    def test_every_distance(self):
        for k in range(1, 11):
            with self.subTest(k=k):
                link = self.hold_before_swap(k)
                receiver = link.receiver
                ffe = receiver.ffe_taps

                # taps sent before the swap cycle keep the old live value, the rest the shadow's
                held = self.LIVE[:max(0, k - 2)] + self.ARMED[max(0, k - 2):]
                self.assertEqual(link.coefficients()[ffe:], held)
                self.assertEqual(receiver.shadow[ffe:], held)
                self.assertEqual([w >> 12 for w in receiver.acc[ffe:]], held)
                self.assertFalse(receiver.staging_live)

    def test_example(self):
        # b_1 is sent in the swap cycle and reads 50 from then on
        link = self.hold_before_swap(2)
        ffe = link.receiver.ffe_taps
        self.assertEqual(link.coefficients()[ffe:], self.ARMED)


class GainTest(unittest.TestCase):
    """GAIN takes the mean of exactly 128 S1 samples, never a partial sum."""

    def run_blocks(self, slips, blocks, miss_limit=3):
        payload_len = 512
        receiver = rx.Receiver()
        receiver.write(rx.PAYLOAD_LEN, payload_len, 0)
        receiver.write(rx.TRAIN_EPOCHS, 0, 0)
        receiver.write(rx.MISS_LIMIT, miss_limit, 0)
        transmitter = lf.Transmitter(1, payload_len, lambda: (0, False, [0.0] * 8), slips=slips)
        block = lf.block_length(payload_len)
        gains = []
        cycle = 0
        for number in range(blocks):
            # read in the middle of each transmitted block, clear of its S1
            end = number * block + block // 2 + sum(slips.get(b, 0) for b in range(number))
            while cycle <= end:
                sample = int(transmitter.next_symbol() * 0.4)
                receiver.step(cycle, 1, sample, sample)
                cycle += 1
            gains.append(receiver.read(rx.GAIN, cycle))
        return receiver, gains

    def test_late_and_early_slips(self):
        # S1 samples are +/-102. A late slip of n leaves n guard samples in the counted S1, and
        # an early one resyncs before the count ends, which keeps the last value.
        slips = {1: 1, 2: 2, 3: 3, 4: 4, 5: -1, 6: -2, 8: -3, 10: -4}
        receiver, gains = self.run_blocks(slips, 12)
        self.assertEqual(gains, [0, 102, 101, 100, 99, 98, 98, 98, 102, 102, 102, 102])
        self.assertEqual(receiver.read(rx.S1_MISSES, 0), 0)
        matches = [value for _, kind, value in receiver.log if kind == "window match"]
        self.assertEqual(matches[:9], [143, 144, 145, 146, 147, 142, 141, 143, 140])

    def test_relock_keeps_value(self):
        # A late slip of 8 misses the window. With MISS_LIMIT 1 the search finds the same S1 four
        # pairs later, and GAIN keeps the counted sum of 8 guard and 120 S1 samples.
        receiver, gains = self.run_blocks({2: 8}, 5, miss_limit=1)
        self.assertEqual(gains, [0, 102, 102, 95, 102])
        locks = [cycle for cycle, kind, _ in receiver.log if kind == "lock"]
        self.assertEqual(len(locks), 2)


class SysResetTest(unittest.TestCase):
    """A sys_clk reset against a write whose data word was just taken."""

    def test_dropped_before_first_edge(self):
        # word 1.85 ns after a sym_clk edge, reset at the next sys_clk falling edge
        take = cases.line_end(100) + 1850
        self.assertEqual(cases.reset_outcome(take, take + 10000), cases.DROPPED)

    def test_timed_word_made(self):
        # A timed word goes 3.15 ns ahead of a sym_clk edge, and the falling edge after it comes
        # 6.85 ns past that edge, so the register file still makes the write in its own line.
        take = cases.timed_take(103)
        self.assertEqual(take, cases.line_end(100) - 3150)
        self.assertEqual(cases.reset_outcome(take, take + 10000), 103)
        self.assertEqual(cases.reset_outcome(take, take + 3000), cases.DROPPED)


if __name__ == "__main__":
    unittest.main()
