"""Self-checks of the model against numbers worked by hand: python3 -m unittest model.test_model"""

import unittest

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


if __name__ == "__main__":
    unittest.main()
