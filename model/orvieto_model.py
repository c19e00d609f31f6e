import math
import pathlib
import re
from dataclasses import dataclass, field

SLICES = 4

# The tap count is the RTL package's, so that the cases follow a change of EQ_TAPS.
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "orvieto_pkg.sv"
EQ_TAPS = int(re.search(r"parameter\s+int\s+EQ_TAPS\s*=\s*(\d+)", PACKAGE.read_text())[1])
FILL_SETPOINT = 32
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

# Combiner prototype: taps 0 to 15 of the 31, then the mirror image, then a zero that pads it to four
# branches of eight taps
PROTOTYPE_HALF = (0, 104, 182, 199, 135, 0, -167, -305, -350, -253, 0, 382, 825, 1239, 1532, 1638)
PROTOTYPE = PROTOTYPE_HALF + tuple(reversed(PROTOTYPE_HALF[:15])) + (0,)
BRANCH_TAPS = 8
EQ_REFERENCE = (EQ_TAPS - 1) // 2
COMBINER_DELAY = 4 * EQ_REFERENCE + 2 * BRANCH_TAPS - 1

# Twiddles at multiples of 36 degrees, scaled by 2^14
TWIDDLE_COS = tuple(round(16384 * math.cos(math.pi * a / 5)) for a in range(10))
TWIDDLE_SIN = tuple(round(16384 * math.sin(math.pi * a / 5)) for a in range(10))


# FIXED-POINT HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


# REGISTER MAP

ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_RATE_NOM = 0x00C
ADDRESS_TLOOP = 0x010
ADDRESS_PLOOP = 0x014
ADDRESS_PILOT_DELAY = 0x018
ADDRESS_FILL = 0x01C
ADDRESS_RATE = 0x020
ADDRESS_FREQ = 0x030
ADDRESS_DELAY = 0x040
ADDRESS_TAPSET = 0x050
ADDRESS_PCORR = 0x060
ADDRESS_SINE = 0x400
ADDRESS_TAP_MEMORY = (0x800, 0xC00, 0x1000)

CTRL_RUN = 1 << 0
CTRL_TLOOP_EN = 1 << 1
CTRL_PLOOP_EN = 1 << 2

READ_ONLY = (ADDRESS_ID, ADDRESS_FILL, ADDRESS_RATE) + tuple(ADDRESS_PCORR + 4 * s for s in range(SLICES))


class SlaveError(Exception):
    pass


def sine_table():
    words = []
    for index in range(256):
        angle = 2 * math.pi * index / 1024
        cosine = math.floor(32767 * math.cos(angle) + 0.5)
        sine = math.floor(32767 * math.sin(angle) + 0.5)
        words.append((cosine & 0xFFFF) << 16 | (sine & 0xFFFF))
    return words


def tap_words(taps):
    """Pack one tap set into its words of tap memories 0, 1 and 2."""
    padded = list(taps) + [0] * (6 - len(taps))
    return [(padded[2 * k + 1] & 0xFFFF) << 16 | (padded[2 * k] & 0xFFFF) for k in range(3)]


@dataclass
class Registers:
    ctrl: int = 0
    rate_nom: int = 0xEEEEEF
    tloop: int = 0x0000030A
    ploop: int = 0x00000A0F
    pilot_delay: int = 0
    freq: list = field(default_factory=lambda: [0] * SLICES)
    delay: list = field(default_factory=lambda: [1] * SLICES)
    tapset: list = field(default_factory=lambda: [0] * SLICES)
    sine: list = field(default_factory=lambda: [None] * 256)
    tap_memory: list = field(default_factory=lambda: [[None] * 256 for _ in range(3)])

    def write(self, address, data):
        address &= 0x3FFC
        data &= MASK32
        if ADDRESS_SINE <= address < ADDRESS_SINE + 0x400:
            if self.ctrl & CTRL_RUN:
                raise SlaveError("sine table written while running")
            self.sine[(address - ADDRESS_SINE) >> 2] = data
        elif ADDRESS_TAP_MEMORY[0] <= address < ADDRESS_TAP_MEMORY[2] + 0x400:
            memory = (address - ADDRESS_TAP_MEMORY[0]) >> 10
            self.tap_memory[memory][(address >> 2) & 0xFF] = data
        elif address == ADDRESS_CTRL:
            self.ctrl = data & 0x7
        elif address == ADDRESS_STATUS:
            pass
        elif address == ADDRESS_RATE_NOM:
            self.rate_nom = data & MASK24
        elif address == ADDRESS_TLOOP:
            self.tloop = data & 0x1F1F
        elif address == ADDRESS_PLOOP:
            self.ploop = data & 0x1F1F
        elif address == ADDRESS_PILOT_DELAY:
            self.pilot_delay = data & 0x3F
        elif ADDRESS_FREQ <= address < ADDRESS_FREQ + 16:
            self.freq[(address - ADDRESS_FREQ) >> 2] = data
        elif ADDRESS_DELAY <= address < ADDRESS_DELAY + 16:
            if data & 0xFF == 0:
                raise SlaveError("DELAY written with 0")
            self.delay[(address - ADDRESS_DELAY) >> 2] = data & 0xFF
        elif ADDRESS_TAPSET <= address < ADDRESS_TAPSET + 16:
            self.tapset[(address - ADDRESS_TAPSET) >> 2] = data & 0x3F
        elif address in READ_ONLY:
            raise SlaveError("read-only register 0x%03X written" % address)
        else:
            raise SlaveError("address 0x%04X not in the map" % address)

    @property
    def tloop_en(self):
        return bool(self.ctrl & CTRL_TLOOP_EN)

    @property
    def ploop_en(self):
        return bool(self.ctrl & CTRL_PLOOP_EN)

    @property
    def tloop_gains(self):
        return self.tloop & 0x1F, (self.tloop >> 8) & 0x1F

    @property
    def ploop_gains(self):
        return self.ploop & 0x1F, (self.ploop >> 8) & 0x1F

    def table(self):
        if None in self.sine:
            raise ValueError("sine table not loaded")
        return list(self.sine)

    def taps(self, slice_index, count=EQ_TAPS):
        word_index = 64 * slice_index + self.tapset[slice_index]
        taps = []
        for j in range(count):
            word = self.tap_memory[j // 2][word_index]
            if word is None:
                raise ValueError("tap set %d of slice %d not loaded" % (self.tapset[slice_index], slice_index))
            taps.append(signed(word >> (16 * (j % 2)), 16))
        return taps


def registers_from_writes(writes):
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)
    return registers


# DATAPATH UNITS

def timing_loop(acc, error, rate_nom, kp, ki):
    acc = (acc + (error << ki)) & MASK24
    rate = (rate_nom + (error << kp) + acc) & MASK24
    return acc, rate


def read_position(position, rate):
    total = position + rate
    consume = (total >> 24) & 1
    position = total & MASK24
    mu = position >> 8
    return position, consume, mu


def farrow(history, mu):
    h0, h1, h2, h3 = history
    c1 = -2 * h0 - 3 * h1 + 6 * h2 - h3
    c2 = 3 * h0 - 6 * h1 + 3 * h2
    c3 = -h0 + 3 * h1 - 3 * h2 + h3
    t2 = c2 + ((mu * c3) >> 16)
    t1 = c1 + ((mu * t2) >> 16)
    t0 = (mu * t1) >> 16
    return sat16((h1 << 4) + ((t0 * 21845 + 4096) >> 13))


def resample(history, consume, word, mu):
    """Shift one 12-bit (I, Q) word into a slice history when consumed, then interpolate."""
    if consume:
        history = history[1:] + [word]
    result = (farrow([h[0] for h in history], mu), farrow([h[1] for h in history], mu))
    return history, result


def align(resampled, frame, delay):
    if frame < delay:
        return (0, 0)
    return resampled[frame - delay]


def nco(phase, freq, correction):
    return (phase + freq + correction) & MASK32


def rotate(sample, phase, table):
    x_i, x_q = sample
    word = table[(phase >> 22) & 0xFF]
    cosine = signed(word >> 16, 16)
    sine = signed(word, 16)
    p_ic = x_i * cosine
    p_is = x_i * sine
    p_qc = x_q * cosine
    p_qs = x_q * sine
    quadrant = phase >> 30
    if quadrant == 0:
        sum_i, sum_q = p_ic + p_qs, p_qc - p_is
    elif quadrant == 1:
        sum_i, sum_q = p_qc - p_is, -p_qs - p_ic
    elif quadrant == 2:
        sum_i, sum_q = -p_ic - p_qs, p_is - p_qc
    else:
        sum_i, sum_q = p_is - p_qc, p_qs + p_ic
    return sat16((sum_i + 16384) >> 15), sat16((sum_q + 16384) >> 15)


def pilot_loop(acc, sample, reference, pilot, kp, ki, enabled):
    """One frame of the phase detector and PI filter of slices 1 to 3; returns (acc, LF, e)."""
    if not enabled:
        return 0, 0, 0
    detector = sample[1] * reference[0] - sample[0] * reference[1]
    error = detector >> 16 if pilot else 0
    acc = (acc + (error << ki)) & MASK32
    correction = ((error << kp) + acc) & MASK32
    return acc, correction, error


def equalize(history, taps):
    """history[j] is y[g - j]."""
    result = []
    for component in (0, 1):
        total = sum(tap * sample[component] for tap, sample in zip(taps, history))
        result.append(sat16((total + 8192) >> 14))
    return tuple(result)


def inverse_dft(z):
    """5-point inverse DFT of the slices of one frame, bin 4 empty, with the -36 MHz shift folded in."""
    v = []
    for r in range(5):
        total_i = 0
        total_q = 0
        for s, (z_i, z_q) in enumerate(z):
            angle = ((2 * s - 3) * r) % 10
            total_i += z_i * TWIDDLE_COS[angle] - z_q * TWIDDLE_SIN[angle]
            total_q += z_i * TWIDDLE_SIN[angle] + z_q * TWIDDLE_COS[angle]
        v.append(((total_i + 8192) >> 14, (total_q + 8192) >> 14))
    return v


def combiner_sums(transforms, n):
    """transforms[i] is v[g - i], the transform of frame g - i; n = 4 g + m is the output index.

    Returns the rounded sums of output sample n ahead of the saturation.
    """
    m = n % 4
    k = n - COMBINER_DELAY
    sign = -1 if k % 10 >= 5 else 1
    result = []
    for component in (0, 1):
        total = sum(PROTOTYPE[m + 4 * i] * v[k % 5][component] for i, v in enumerate(transforms))
        result.append((sign * total + 1024) >> 11)
    return tuple(result)


def combine(transforms, n):
    return tuple(sat16(total) for total in combiner_sums(transforms, n))


def saturated(sums):
    """True if either sum lies outside -32768 to 32767, the case in which STATUS.SAT is set."""
    return any(total != sat16(total) for total in sums)


# FRAME LOOP

@dataclass
class Trace:
    rate: list = field(default_factory=list)
    consume: list = field(default_factory=list)
    mu: list = field(default_factory=list)
    resampled: list = field(default_factory=lambda: [[] for _ in range(SLICES)])
    aligned: list = field(default_factory=lambda: [[] for _ in range(SLICES)])
    phase: list = field(default_factory=lambda: [[] for _ in range(SLICES)])
    rotated: list = field(default_factory=lambda: [[] for _ in range(SLICES)])
    error: list = field(default_factory=lambda: [[] for _ in range(SLICES)])
    correction: list = field(default_factory=lambda: [[] for _ in range(SLICES)])
    integrator: list = field(default_factory=lambda: [[] for _ in range(SLICES)])
    equalized: list = field(default_factory=lambda: [[] for _ in range(SLICES)])
    output: list = field(default_factory=list)
    saturated: list = field(default_factory=list)


def simulate(registers, inputs, frames, pilot=None, fill=None, taps=EQ_TAPS):
    """Run the datapath for a number of frames from frame 0.

    inputs[s] is the sequence of 12-bit (I, Q) words of slice s. pilot[g] is the delayed strobe of
    frame g. fill[g] is the fill of region 0 at slot 0 of frame g and is needed only with TLOOP_EN.
    Returns a Trace whose output holds out[0] onward and whose saturated holds, for each of those
    samples, whether it was clamped on I or Q.
    """
    if pilot is None:
        pilot = [0] * frames
    if registers.tloop_en and fill is None:
        raise ValueError("TLOOP_EN needs the fill of region 0 in every frame")
    table = registers.table()
    tap_sets = [registers.taps(s, taps) for s in range(SLICES)]
    tloop_kp, tloop_ki = registers.tloop_gains
    ploop_kp, ploop_ki = registers.ploop_gains
    trace = Trace()

    # The read position holds 0 entering frame 0, so frame 0 never consumes and r_s[0] is 0. The timing
    # loop has no fill sample before frame 0 and holds in that frame.
    position = 0
    rate_acc = 0
    histories = [[(0, 0)] * 4 for _ in range(SLICES)]
    read_index = [0] * SLICES
    phases = [0] * SLICES
    loop_acc = [0] * SLICES
    transforms = [[(0, 0)] * 5 for _ in range(BRANCH_TAPS)]

    for g in range(frames):
        # read position and resampler
        rate = registers.rate_nom
        if registers.tloop_en and g > 0:
            rate_acc, rate = timing_loop(rate_acc, fill[g - 1] - FILL_SETPOINT, registers.rate_nom,
                                         tloop_kp, tloop_ki)
        position, consume, mu = read_position(position, rate)
        trace.rate.append(rate)
        trace.consume.append(consume)
        trace.mu.append(mu)
        for s in range(SLICES):
            word = None
            if consume:
                if read_index[s] < len(inputs[s]):
                    word = inputs[s][read_index[s]]
                    read_index[s] += 1
                else:
                    word = histories[s][3]
            histories[s], sample = resample(histories[s], consume, word, mu)
            trace.resampled[s].append(sample)

        # alignment, NCO and rotator
        for s in range(SLICES):
            trace.aligned[s].append(align(trace.resampled[s], g, registers.delay[s]))
            delayed = trace.correction[s][g - 2] if g >= 2 else 0
            phases[s] = nco(phases[s], registers.freq[s], delayed)
            trace.phase[s].append(phases[s])
            trace.rotated[s].append(rotate(trace.aligned[s][g], phases[s], table))

        # pilot loops
        reference = trace.rotated[0][g]
        for s in range(SLICES):
            enabled = registers.ploop_en and s > 0
            loop_acc[s], correction, error = pilot_loop(loop_acc[s], trace.rotated[s][g], reference,
                                                        pilot[g], ploop_kp, ploop_ki, enabled)
            trace.correction[s].append(correction)
            trace.error[s].append(error)
            trace.integrator[s].append(loop_acc[s])

        # equalizer
        z = []
        for s in range(SLICES):
            history = [trace.rotated[s][g - j] if g >= j else (0, 0) for j in range(taps)]
            z.append(equalize(history, tap_sets[s]))
            trace.equalized[s].append(z[s])

        # combiner
        transforms = [inverse_dft(z)] + transforms[:-1]
        for m in range(4):
            sums = combiner_sums(transforms, 4 * g + m)
            trace.output.append(tuple(sat16(total) for total in sums))
            trace.saturated.append(saturated(sums))

    return trace
