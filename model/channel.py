# ============================================================================
# channel.py  Three-beam optical channel for the test cases
# ============================================================================

import numpy as np

TARGET = (1.0, 2.0, 2.0, 2.0, 1.0)
RUN_LENGTHS = (2, 3, 4, 5, 6, 7, 8)
RUN_WEIGHTS = (0.33, 0.25, 0.17, 0.11, 0.07, 0.04, 0.03)
MAX_2T_REPEAT = 6


# ----------------------------------------------------------------------------
# Channel bits
# ----------------------------------------------------------------------------

def channel_bits(rng, count):
    """Bits of +1 and -1 with runs of 2 to 8 and at most 6 repeated 2T runs."""
    weights = np.array(RUN_WEIGHTS) / sum(RUN_WEIGHTS)
    lengths = rng.choice(RUN_LENGTHS, size=count // 2 + 16, p=weights)
    bits = []
    level = 1 if rng.integers(2) else -1
    repeat = 0
    for length in lengths:
        if length == 2:
            repeat += 1
            if repeat > MAX_2T_REPEAT:
                length = 3
                repeat = 0
        else:
            repeat = 0
        bits.extend([level] * int(length))
        level = -level
        if len(bits) >= count:
            break
    return np.array(bits[:count], dtype=np.int64)


# ----------------------------------------------------------------------------
# Pulse shapes
# ----------------------------------------------------------------------------

def shape(taps, extra):
    """Target taps convolved with a short extra response, origin kept."""
    return np.convolve(np.array(taps, dtype=float), np.array(extra, dtype=float))


def keys_weights(frac):
    """Cubic convolution weights (a = -0.5) for offsets -1, 0, 1, 2."""
    t = frac
    w_m1 = ((-0.5 * t + 1.0) * t - 0.5) * t
    w_0 = (1.5 * t - 2.5) * t * t + 1.0
    w_1 = ((-1.5 * t + 2.0) * t + 0.5) * t
    w_2 = (0.5 * t - 0.5) * t * t
    return w_m1, w_0, w_1, w_2


# ----------------------------------------------------------------------------
# Beams
# ----------------------------------------------------------------------------

class Beam:
    """Continuous signal of one beam along the track position."""

    def __init__(self, signal, origin):
        self.signal = np.asarray(signal, dtype=float)
        self.origin = origin

    def at(self, position):
        """Cubic interpolation of the signal at a track position."""
        base = int(np.floor(position))
        frac = position - base
        index = base + self.origin
        s = self.signal
        if index < 1 or index + 2 >= len(s):
            return 0.0
        w_m1, w_0, w_1, w_2 = keys_weights(frac)
        return (w_m1 * s[index - 1] + w_0 * s[index] + w_1 * s[index + 1]
                + w_2 * s[index + 2])

    def at_integer(self, positions):
        index = np.asarray(positions, dtype=np.int64) + self.origin
        out = np.zeros(len(index))
        ok = (index >= 0) & (index < len(self.signal))
        out[ok] = self.signal[index[ok]]
        return out


class ThreeTrackChannel:
    """Center track with crosstalk from neighbor tracks a and b.

    Position p of a track carries bit p.  Beam x at sample time t reads
    position t + offset[x], so the beam with the largest offset reads the
    data first and needs the largest delay.
    """

    def __init__(self, rng, length, offsets, center_extra, crosstalk_a,
                 crosstalk_b, neighbor_extra=(1.0,), scale=8.0,
                 neighbor_scale=(8.0, 8.0), noise=1.0, envelope=None):
        margin = 64
        total = length + margin * 2
        self.margin = margin
        self.offsets = dict(offsets)
        self.noise = noise
        self.bits_c = channel_bits(rng, total)
        self.bits_a = channel_bits(rng, total)
        self.bits_b = channel_bits(rng, total)
        if envelope is None:
            envelope = np.ones(total)
        else:
            envelope = np.concatenate([np.ones(margin), envelope,
                                       np.ones(total)])[:total]
        self.envelope = envelope

        h_c = scale * shape(TARGET, center_extra)
        h_na = neighbor_scale[0] * shape(TARGET, neighbor_extra)
        h_nb = neighbor_scale[1] * shape(TARGET, neighbor_extra)
        h_xa = np.convolve(h_na, np.array(crosstalk_a, dtype=float))
        h_xb = np.convolve(h_nb, np.array(crosstalk_b, dtype=float))
        lead_c = int(np.argmax(np.abs(center_extra)))
        lead_xa = int(np.argmax(np.abs(crosstalk_a)))
        lead_xb = int(np.argmax(np.abs(crosstalk_b)))
        lead_n = int(np.argmax(np.abs(neighbor_extra)))

        def track(bits, pulse, lead):
            full = np.convolve(bits, pulse)[lead:lead + total]
            return full * envelope

        center = (track(self.bits_c, h_c, lead_c)
                  + track(self.bits_a, h_xa, lead_xa + lead_n)
                  + track(self.bits_b, h_xb, lead_xb + lead_n))
        self.beams = {
            "c": Beam(center, margin),
            "a": Beam(track(self.bits_a, h_na, lead_n), margin),
            "b": Beam(track(self.bits_b, h_nb, lead_n), margin),
        }

    def center_bit(self, position):
        index = int(np.floor(position + 0.5)) + self.margin
        if 0 <= index < len(self.bits_c):
            return int(self.bits_c[index])
        return 0

    def read(self, rng, beam, time):
        """One 8-bit sample of a beam at sample time t, with noise."""
        value = self.beams[beam].at(time + self.offsets[beam])
        value += self.noise * rng.standard_normal()
        return int(min(max(np.floor(value + 0.5), -128), 127))

    def read_integer(self, rng, beam, times):
        value = self.beams[beam].at_integer(np.asarray(times)
                                            + self.offsets[beam])
        value = value + self.noise * rng.standard_normal(len(value))
        return np.clip(np.floor(value + 0.5), -128, 127).astype(np.int64)
