"""T/2-spaced channel, gain, noise and the 8-bit ADC."""

import math

import numpy


class Channel:
    """response holds the T/2-spaced impulse response, response[0] first.

    Samples are gain * response * symbol / 2 plus Gaussian noise of standard
    deviation noise (in LSB), rounded and saturated to 8 bits. disturbances
    is a list of (first_line, last_line, gain_scale, noise) that replace the
    gain scale and noise on those lines. inversions holds (line, phase) pairs
    whose sample has its sign turned after the ADC. changes holds
    (first_line, response, gain) triples that replace the response and gain
    from that line on, as for another line plugged in.
    """

    def __init__(self, response, gain, noise, seed, disturbances=(), inversions=(), changes=()):
        self.even, self.odd = self.phases(response)
        self.gain = gain
        self.changes = [(first, self.phases(other), other_gain) for first, other, other_gain in sorted(changes)]
        self.length = max([len(self.even)] + [len(even) for _, (even, _), _ in self.changes])
        self.noise = noise
        self.disturbances = list(disturbances)
        self.inversions = set(inversions)
        self.rng = numpy.random.default_rng(seed)
        self.normal = []
        self.history = [0.0] * self.length

    @staticmethod
    def phases(response):
        even = list(response[0::2])
        odd = list(response[1::2])
        length = max(len(even), len(odd))
        return even + [0.0] * (length - len(even)), odd + [0.0] * (length - len(odd))

    def _gauss(self):
        if not self.normal:
            self.normal = self.rng.standard_normal(65536).tolist()
            self.normal.reverse()
        return self.normal.pop()

    @staticmethod
    def quantize(value):
        level = math.floor(value + 0.5)
        return max(-128, min(127, level))

    def pair(self, line, symbol):
        self.history = [symbol] + self.history[:-1]
        while self.changes and self.changes[0][0] <= line:
            _, (self.even, self.odd), self.gain = self.changes.pop(0)
        gain = self.gain
        noise = self.noise
        for first, last, scale, level in self.disturbances:
            if first <= line <= last:
                gain = self.gain * scale
                noise = level
        early = sum(h * x for h, x in zip(self.even, self.history))
        late = sum(h * x for h, x in zip(self.odd, self.history))
        sample0 = self.quantize(gain * early / 2 + noise * self._gauss())
        sample1 = self.quantize(gain * late / 2 + noise * self._gauss())
        if (line, 0) in self.inversions:
            sample0 = self.invert(sample0)
        if (line, 1) in self.inversions:
            sample1 = self.invert(sample1)
        return sample0, sample1

    @staticmethod
    def invert(sample):
        return -1 if sample == 0 else max(-128, min(127, -sample))
