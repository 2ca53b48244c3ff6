"""Bit-exact reference model of the Sorrel-SRSC channel compressor.

A matrix goes through the spatial DFT, the corner turn (transparent here), the delay
IDFT, power and noise floor, top-K and threshold, exactly as the specification's
integer arithmetic does. The stream driver takes the input lines of a test cycle by
cycle, applies framing and reset, and schedules each report at the fixed latency.
"""

import math

# Fixed latency of the specification, from a matrix's last input beat to its header
LATENCY = 1084

BEATS_PER_MATRIX = 1024
FREQUENCIES = 64
PORTS = 32
BEAMS = 64
TAPS = 64
CANDIDATE_TAPS = 32
LIST_DEPTH = 16

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767


# Rounding and widths

def rs(value, shift):
    return (value + ((1 << shift) >> 1)) >> shift


def sat16(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def check_width(value, bits, what):
    limit = 1 << (bits - 1)
    assert -limit <= value < limit, "%s = %d exceeds %d signed bits" % (what, value, bits)


class RoundingStats:
    """Counts exact ties and saturations of the final rounding, per transform and sign."""

    def __init__(self):
        self.counts = {}

    def add(self, key):
        self.counts[key] = self.counts.get(key, 0) + 1

    def get(self, key):
        return self.counts.get(key, 0)


def round_sat(value, shift, stats=None, stage=""):
    rounded = rs(value, shift)
    result = sat16(rounded)
    if stats is not None:
        if shift > 0 and (value & ((1 << shift) - 1)) == (1 << (shift - 1)):
            stats.add(stage + "_tie_" + ("pos" if value > 0 else "neg"))
        if rounded > SAMPLE_MAX:
            stats.add(stage + "_sat_pos")
        if rounded < SAMPLE_MIN:
            stats.add(stage + "_sat_neg")
    return result


# Twiddles, Q1.14

COS = [math.floor(16384 * math.cos(2 * math.pi * n / 64) + 0.5) for n in range(64)]
SIN = [math.floor(16384 * math.sin(2 * math.pi * n / 64) + 0.5) for n in range(64)]

# Inverse twiddle e^(+j 2 pi n / 64) and forward 16-point twiddle e^(-j 2 pi n / 16)
WI = [(COS[n], SIN[n]) for n in range(64)]
WF = [(COS[4 * n], -SIN[4 * n]) for n in range(16)]


def cmul_exact(z, w):
    return (z[0] * w[0] - z[1] * w[1], z[0] * w[1] + z[1] * w[0])


def cmul14(z, w):
    product = cmul_exact(z, w)
    return (rs(product[0], 14), rs(product[1], 14))


def jpow(z, power):
    power %= 4
    if power == 0:
        return z
    if power == 1:
        return (-z[1], z[0])
    if power == 2:
        return (-z[0], -z[1])
    return (z[1], -z[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def check_tables():
    assert COS[0] == 16384 and SIN[0] == 0
    assert COS[8] == 11585 and SIN[8] == 11585
    assert COS[4] == 15137 and SIN[4] == 6270
    assert COS[16] == 0 and SIN[16] == 16384
    for n in range(12):
        assert WF[n + 4] == jpow(WF[n], 3)
    for n in range(48):
        assert WI[n + 16] == jpow(WI[n], 1)


check_tables()


# Settings

class Settings:
    FIELDS = ("topk", "window_start", "window_log2", "factor",
              "spatial_shift", "delay_shift", "discarded", "missing_tlast")

    def __init__(self, topk=16, window_start=48, window_log2=4, factor=0x10,
                 spatial_shift=4, delay_shift=6, discarded=False, missing_tlast=False):
        self.topk = topk
        self.window_start = window_start
        self.window_log2 = window_log2
        self.factor = factor
        self.spatial_shift = spatial_shift
        self.delay_shift = delay_shift
        self.discarded = discarded
        self.missing_tlast = missing_tlast

    def copy(self, **changes):
        values = {name: getattr(self, name) for name in self.FIELDS}
        values.update(changes)
        return Settings(**values)

    def __eq__(self, other):
        return all(getattr(self, name) == getattr(other, name) for name in self.FIELDS)

    def __repr__(self):
        return "Settings(%s)" % ", ".join("%s=%s" % (name, getattr(self, name)) for name in self.FIELDS)


RESET_SETTINGS = Settings()


def decode_settings(word):
    topk = word & 0x1F
    window_start = (word >> 8) & 0x3F
    window_log2 = (word >> 16) & 0x7
    factor = (word >> 24) & 0xFF
    spatial_shift = (word >> 32) & 0x7
    delay_shift = (word >> 36) & 0x7
    return Settings(topk=min(topk, 16),
                    window_start=window_start,
                    window_log2=min(window_log2, 5),
                    factor=factor,
                    spatial_shift=min(spatial_shift, 4),
                    delay_shift=min(delay_shift, 6))


def encode_settings(topk, window_start, window_log2, factor, spatial_shift, delay_shift, ignored=0):
    """Raw field values, out-of-range ones included; ignored holds the unused bits."""
    unused = 0xFFFFFF80_000000E0 | (0x3 << 14) | (0x1F << 19) | (1 << 35)
    word = ignored & unused
    word |= topk & 0x1F
    word |= (window_start & 0x3F) << 8
    word |= (window_log2 & 0x7) << 16
    word |= (factor & 0xFF) << 24
    word |= (spatial_shift & 0x7) << 32
    word |= (delay_shift & 0x7) << 36
    return word


# Samples and beats

def pack_sample(sample):
    return (sample[0] & 0xFFFF) | ((sample[1] & 0xFFFF) << 16)


def unpack_sample(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)


def matrix_to_beats(matrix):
    """matrix[f][p] = (I, Q) -> 1,024 beat words, two ports per beat."""
    beats = []
    for f in range(FREQUENCIES):
        for i in range(PORTS // 2):
            low = pack_sample(matrix[f][2 * i])
            high = pack_sample(matrix[f][2 * i + 1])
            beats.append(low | (high << 32))
    return beats


def beats_to_matrix(beats):
    matrix = []
    for f in range(FREQUENCIES):
        row = []
        for i in range(PORTS // 2):
            word = beats[16 * f + i]
            row.append(unpack_sample(word & 0xFFFFFFFF))
            row.append(unpack_sample(word >> 32))
        matrix.append(row)
    return matrix


# Spatial DFT, direct formula

def spatial_dft(ports, shift, stats=None):
    """One frequency point: 32 port samples -> 64 beams."""
    beams = [None] * BEAMS
    for pol in range(2):
        for kv in range(2):
            for kh in range(16):
                acc_re = 0
                acc_im = 0
                for v in range(2):
                    sign = -1 if (v * kv) % 2 else 1
                    for h in range(8):
                        x = ports[h + 8 * v + 16 * pol]
                        w = WF[(h * kh) % 16]
                        acc_re += sign * (x[0] * w[0] - x[1] * w[1])
                        acc_im += sign * (x[0] * w[1] + x[1] * w[0])
                        check_width(acc_re, 36, "spatial acc")
                        check_width(acc_im, 36, "spatial acc")
                total_shift = 14 + shift
                beams[kh + 16 * kv + 32 * pol] = (round_sat(acc_re, total_shift, stats, "spatial"),
                                                  round_sat(acc_im, total_shift, stats, "spatial"))
    return beams


# Delay IDFT, staged formula

def probed_cmul14(z, w, probe, stage, lane, exponent):
    """cmul14 that shows each exact sum to probe(stage, lane, exponent, part, value) before rounding.

    probe returns the value to round, which lets a search check that one LSB there reaches the output."""
    product = cmul_exact(z, w)
    if probe is not None:
        product = tuple(probe(stage, lane, exponent, part, product[part]) for part in range(2))
    return (rs(product[0], 14), rs(product[1], 14))


def delay_idft(column, shift, stats=None, probe=None):
    """One beam: 64 frequency samples -> 64 taps, indexed by tap.

    probe, when given, sees the exact sums of the W64 twiddles (stage "w64", exponent k*q of
    W64) and of the W16 rotations (stage "w16", exponent k3*(m1 + 2*m2) of W16)."""
    taps = [None] * TAPS
    for q in range(4):
        a = []
        for k in range(16):
            total = (0, 0)
            for j in range(4):
                total = cadd(total, jpow(column[k + 16 * j], j * q))
            check_width(total[0], 19, "a")
            check_width(total[1], 19, "a")
            a.append(total)

        b = []
        for k in range(16):
            value = probed_cmul14(a[k], WI[k * q], probe, "w64", q, k * q)
            check_width(value[0], 19, "b")
            check_width(value[1], 19, "b")
            b.append(value)

        for m1 in range(2):
            c = []
            for k in range(8):
                value = cadd(b[k], jpow(b[k + 8], 2 * m1))
                check_width(value[0], 20, "c")
                check_width(value[1], 20, "c")
                c.append(value)

            for m2 in range(2):
                e = []
                for k3 in range(4):
                    d = cadd(c[k3], jpow(c[4 + k3], 2 * m2 + m1))
                    check_width(d[0], 21, "d")
                    check_width(d[1], 21, "d")
                    value = probed_cmul14(d, WI[4 * k3 * (m1 + 2 * m2)], probe, "w16", q, k3 * (m1 + 2 * m2))
                    check_width(value[0], 21, "e")
                    check_width(value[1], 21, "e")
                    e.append(value)

                for m3a in range(2):
                    f = []
                    for k3b in range(2):
                        value = cadd(e[k3b], jpow(e[2 + k3b], 2 * m3a))
                        check_width(value[0], 22, "f")
                        check_width(value[1], 22, "f")
                        f.append(value)

                    for m3b in range(2):
                        x = cadd(f[0], jpow(f[1], 2 * m3b + m3a))
                        check_width(x[0], 23, "X")
                        check_width(x[1], 23, "X")
                        m = m1 + 2 * m2 + 4 * m3a + 8 * m3b
                        taps[4 * m + q] = (round_sat(x[0], shift, stats, "delay"),
                                           round_sat(x[1], shift, stats, "delay"))
    return taps


# Power, noise floor, selection

def bin_power(sample):
    return sample[0] * sample[0] + sample[1] * sample[1]


def window_taps(start, log2):
    return [(start + i) % TAPS for i in range(1 << log2)]


def noise_floor(window_power, log2, mutation=None):
    shift = 6 + log2
    if mutation == "floor_shift":
        shift -= 1
    return window_power >> shift


def keeps(power, floor, factor):
    return 16 * power >= floor * factor


def rank_candidates(powers):
    """powers[b][t]; returns the 16 largest keys {P, 2047 - bin} as (power, bin), best first."""
    keys = []
    for b in range(BEAMS):
        for t in range(CANDIDATE_TAPS):
            bin_index = 32 * b + t
            keys.append(((powers[b][t] << 11) | (2047 - bin_index), powers[b][t], bin_index))
    keys.sort(reverse=True)
    return [(power, bin_index) for _, power, bin_index in keys[:LIST_DEPTH]]


class MatrixResult:
    def __init__(self):
        self.beams = None
        self.powers = None
        self.total_power = 0
        self.window_power = 0
        self.floor = 0
        self.ranked = []
        self.survivors = []
        self.passing = 0
        self.beats = []
        self.stats = RoundingStats()


def header_word(total_power, count, discarded, missing_tlast):
    assert 0 <= total_power < (1 << 44)
    assert 0 <= count <= 16
    return total_power | (count << 44) | (int(discarded) << 49) | (int(missing_tlast) << 50)


def tap_word(sample, tap, beam):
    return pack_sample(sample) | (tap << 32) | (beam << 37)


def process_matrix(beats, settings, mutation=None):
    """Report of one matrix: header and tap beats as (tuser, tlast, tdata)."""
    result = MatrixResult()
    stats = result.stats
    matrix = beats_to_matrix(beats)
    spatial = [spatial_dft(matrix[f], settings.spatial_shift, stats) for f in range(FREQUENCIES)]

    result.beams = []
    for b in range(BEAMS):
        column = [spatial[f][b] for f in range(FREQUENCIES)]
        result.beams.append(delay_idft(column, settings.delay_shift, stats))

    result.powers = [[bin_power(result.beams[b][t]) for t in range(TAPS)] for b in range(BEAMS)]
    result.total_power = sum(sum(row) for row in result.powers)
    window = window_taps(settings.window_start, settings.window_log2)
    result.window_power = sum(result.powers[b][t] for b in range(BEAMS) for t in window)
    if mutation == "window_last_group":
        # The last tap group of a matrix (beam 63, taps 60 to 63) left out of the window sum
        result.window_power -= sum(result.powers[BEAMS - 1][t] for t in window if t >= TAPS - 4)
    assert result.total_power < (1 << 44) and result.window_power < (1 << 44)
    result.floor = noise_floor(result.window_power, settings.window_log2, mutation)

    result.ranked = rank_candidates(result.powers)
    result.passing = sum(1 for power, _ in result.ranked if keeps(power, result.floor, settings.factor))
    for rank, (power, bin_index) in enumerate(result.ranked):
        if rank < settings.topk and keeps(power, result.floor, settings.factor):
            result.survivors.append(bin_index)
        else:
            break

    count = len(result.survivors)
    result.beats.append((1, int(count == 0),
                         header_word(result.total_power, count, settings.discarded, settings.missing_tlast)))
    for rank, bin_index in enumerate(result.survivors):
        beam = bin_index // 32
        tap = bin_index % 32
        result.beats.append((0, int(rank == count - 1), tap_word(result.beams[beam][tap], tap, beam)))
    return result


# Cycle-level stream driver

class OutputBeat:
    def __init__(self, cycle, tuser, tlast, tdata, back_to_back=False, last_input=None):
        self.cycle = cycle
        self.tuser = tuser
        self.tlast = tlast
        self.tdata = tdata
        self.back_to_back = back_to_back
        self.last_input = last_input


class Report:
    """A processed matrix with where its beats went, for the generator's checks."""

    def __init__(self, start, last_input, settings, result, back_to_back):
        self.start = start
        self.last_input = last_input
        self.settings = settings
        self.result = result
        self.back_to_back = back_to_back
        self.beats_sent = 0
        self.clean = False


class StreamModel:
    """Feed one input line per cycle with step(); finish() gives the expected output."""

    def __init__(self, latency=LATENCY):
        self.latency = latency
        self.line = 0
        self.scheduled = []
        self.reports = []
        self.events = []
        self.reset_low = False
        self.ignore_through = -1
        self.clear()

    def clear(self):
        self.pending = RESET_SETTINGS.copy()
        self.pending_discarded = False
        self.dropping = False
        self.index = 0
        self.current = []
        self.snapshot = None
        self.matrix_start = None
        self.settings_inside = False
        self.previous_kept = None

    def cut(self, first_lost_cycle):
        kept = [beat for beat in self.scheduled if beat.cycle < first_lost_cycle]
        for report in self.reports:
            report.beats_sent = sum(1 for beat in kept if beat.last_input == report.last_input)
        self.scheduled = kept

    def step(self, rst_n, tvalid, tuser, tlast, tdata):
        line = self.line
        self.line += 1

        # Reset entry and exit
        if not rst_n:
            if not self.reset_low:
                self.reset_low = True
                self.cut(line)
                self.clear()
                self.events.append((line, "reset"))
            return
        if self.reset_low:
            self.reset_low = False
            self.ignore_through = line + 3
            self.events.append((line, "release"))
        if line <= self.ignore_through or not tvalid:
            return

        if tuser:
            self.pending = decode_settings(tdata)
            if self.index > 0:
                self.settings_inside = True
            self.events.append((line, "settings"))
            return

        if self.dropping:
            self.events.append((line, "drop"))
            if tlast:
                self.dropping = False
            return

        if self.index == 0:
            self.snapshot = self.pending.copy(discarded=self.pending_discarded)
            self.pending_discarded = False
            self.matrix_start = line
            self.settings_inside = False
            self.current = []
            self.events.append((line, "first"))
        self.current.append(tdata)

        if self.index < BEATS_PER_MATRIX - 1:
            if tlast:
                self.pending_discarded = True
                self.index = 0
                self.events.append((line, "discard"))
            else:
                self.index += 1
            return

        self.index = 0
        settings = self.snapshot.copy(missing_tlast=not tlast)
        if not tlast:
            self.dropping = True
        self.complete(line, settings)

    def complete(self, line, settings):
        result = process_matrix(self.current, settings)
        clean = (not settings.discarded and not settings.missing_tlast and not self.settings_inside)
        previous = self.previous_kept
        back_to_back = (clean and previous is not None and previous.clean
                        and self.matrix_start == previous.last_input + 1
                        and line == self.matrix_start + BEATS_PER_MATRIX - 1)
        report = Report(self.matrix_start, line, settings, result, back_to_back)
        report.clean = clean
        report.beats_sent = len(result.beats)
        self.reports.append(report)
        self.previous_kept = report
        self.events.append((line, "complete"))

        header_cycle = line + self.latency
        for offset, (tuser, tlast, tdata) in enumerate(result.beats):
            self.scheduled.append(OutputBeat(header_cycle + offset, tuser, tlast, tdata,
                                             back_to_back and offset == 0, line))

    def finish(self):
        beats = sorted(self.scheduled, key=lambda beat: beat.cycle)
        cycles = [beat.cycle for beat in beats]
        assert len(set(cycles)) == len(cycles), "two output beats in one cycle"
        return beats


def run_lines(lines, latency=LATENCY):
    """lines: (rst_n, tvalid, tuser, tlast, tdata) per cycle from cycle 0."""
    model = StreamModel(latency)
    for line in lines:
        model.step(*line)
    return model, model.finish()
