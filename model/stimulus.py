# Stimulus signals

from pcc_model import MASK32, SINE, farrow, rotate, saturate

MASK64 = (1 << 64) - 1


class Random:
    """xorshift64*, so that the stimulus does not depend on the Python version."""

    def __init__(self, seed):
        self.state = ((seed + 1) * 0x9E37_79B9_7F4A_7C15) & MASK64 or 1

    def next(self):
        value = self.state
        value ^= value >> 12
        value ^= (value << 25) & MASK64
        value ^= value >> 27
        self.state = value
        return (value * 0x2545_F491_4F6C_DD1D) & MASK64

    def below(self, count):
        return (self.next() >> 11) % count

    def uniform(self, low, high):
        return low + self.below(high - low + 1)


class Transmit:
    """One carrier's transmit samples, low-pass random, zero where the carrier is silent."""

    AMPLITUDE = 1300

    def __init__(self, seed, length):
        random = Random(seed)
        white = [(random.uniform(-self.AMPLITUDE, self.AMPLITUDE),
                  random.uniform(-self.AMPLITUDE, self.AMPLITUDE)) for _ in range(length + 3)]
        self.samples = []
        for index in range(length):
            a, b, c, d = white[index:index + 4]
            self.samples.append((saturate((a[0] + 2 * b[0] + 2 * c[0] + d[0]) >> 2, 12),
                                 saturate((a[1] + 2 * b[1] + 2 * c[1] + d[1]) >> 2, 12)))
        self.silent = []

    def silence(self, first, count):
        self.silent.append((first, first + count))

    def tone(self, first, count, seed, step=7):
        """Replace samples by a tone near full scale, step/1024 turn a sample,
        with a random amplitude of 2010 to 2080 so that the Farrow and the
        rotator reach and just miss their saturation in both signs."""
        random = Random(seed)
        angle = random.below(1024)
        for index in range(first, min(first + count, len(self.samples))):
            amplitude = random.uniform(2010, 2080)
            cosine = SINE[(angle + 256) & 1023]
            sine = SINE[angle & 1023]
            self.samples[index] = (saturate((amplitude * cosine) // 2047, 12),
                                   saturate((amplitude * sine) // 2047, 12))
            angle += step

    def active(self, index):
        if index < 0 or index >= len(self.samples):
            return False
        return not any(first <= index < end for first, end in self.silent)

    def sample(self, index):
        return self.samples[index] if self.active(index) else (0, 0)


def gain(magnitude, angle):
    """Complex gain in Q15 from a magnitude and an angle in 1/1024 turns."""
    return ((magnitude * SINE[(angle + 256) & 1023]) >> 11, (magnitude * SINE[angle & 1023]) >> 11)


class Echo:
    """Received samples of one lane: the carrier's own transmit echo and noise.

    The echo is taken from the transmit signal at the physical time of the
    sample, delayed by a fixed 16.16 number of transmit samples, rotated by a
    steady Doppler and scaled by a complex gain. With a rate, the delay grows by
    that many 16.16 samples a frame from the origin cycle on.
    """

    def __init__(self, transmit, carrier, coefficient, delay, doppler, noise, seed, rate=0, origin=0):
        self.transmit = transmit
        self.carrier = carrier
        self.coefficient = coefficient
        self.delay = delay
        self.doppler = doppler
        self.noise = noise
        self.random = Random(seed)
        self.offset = 0
        self.impulse = False
        self.rate = rate
        self.origin = origin

    def transmit_position(self, cycle):
        """16.16 transmit index of this carrier at the start of a clk_dsp cycle."""
        return ((2 * cycle - 1 - 6 * self.carrier) << 16) // 24

    def sample(self, cycle):
        delay = self.delay + (self.rate * (cycle - self.origin)) // 12
        position = self.transmit_position(cycle) - delay
        integer = position >> 16
        words = [self.transmit.sample(integer + offset) for offset in (-1, 0, 1, 2)]
        value = farrow(words, (position >> 6) & 0x3FF)
        theta = (((self.doppler * cycle) // 12) & MASK32) >> 22
        value = rotate(value, theta)
        coefficient_i, coefficient_q = self.coefficient
        echo_i = (coefficient_i * value[0] - coefficient_q * value[1]) >> 15
        echo_q = (coefficient_i * value[1] + coefficient_q * value[0]) >> 15
        noise_i = self.random.uniform(-self.noise, self.noise)
        noise_q = self.random.uniform(-self.noise, self.noise)
        if self.impulse:
            # Drive the sample to full scale against the echo, so that the
            # residual saturates once the replica follows the echo
            return (-2048 if echo_i > 0 else 2047, -2048 if echo_q > 0 else 2047)
        return (saturate(echo_i + noise_i + self.offset, 12), saturate(echo_q + noise_q, 12))

