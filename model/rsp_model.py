"""Hawea-RSP reference model, bit-exact to the specification."""

import math

NUM_BASIS = 3
DWELLS = {0: 32, 1: 64, 2: 128}

LOG_TABLE = [round(1024 * math.log2(1 + i / 64)) for i in range(65)]
EXP_TABLE = [round(65536 * 2 ** (-i / 64)) for i in range(65)]
ATAN_TABLE = [round(math.atan(2.0 ** -i) / math.pi * 32768) for i in range(16)]

# CORDIC gain after 16 iterations, in log2 units of 1/1024
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))
LOG_GAIN = round(1024 * math.log2(CORDIC_GAIN))

# dB per log2 unit: 10 log10(2) * 256 / 1024 in 1/65536
DB_SCALE = round(65536 * 10 * math.log10(2) * 256 / 1024)

# width scale: (sqrt 2 / pi) * sqrt(ln 2 / 1024) * 65536 / 256, in 1/65536
WIDTH_SCALE = round(65536 * (math.sqrt(2) / math.pi) * math.sqrt(math.log(2) / 1024) * 65536 / 256)

# log2(N / (N - 1)) in 1/1024
LAG_CORRECTION = {n: round(1024 * math.log2(n / (n - 1))) for n in (32, 64, 128)}

MASK16 = (1 << 16) - 1


def shift_round(value, shift):
    """Round half up and shift right (floor of value / 2^shift + 1/2)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed16(value):
    value &= MASK16
    return value - 65536 if value & 0x8000 else value


def log2_fixed(value):
    """log2 of a positive integer in units of 1/1024; 0 for values below 1."""
    if value < 1:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= 16:
        fraction = (value >> (exponent - 16)) & MASK16
    else:
        fraction = (value << (16 - exponent)) & MASK16
    index = fraction >> 10
    step = fraction & 1023
    low = LOG_TABLE[index]
    high = LOG_TABLE[index + 1]
    return (exponent << 10) + low + (((high - low) * step) >> 10)


def exp2_fixed(value):
    """2^(value/1024) for value <= 0, in units of 1/65536, limited to 65535."""
    if value >= 0:
        return 65535
    amount = -value
    whole = amount >> 10
    fraction = amount & 1023
    index = fraction >> 4
    step = fraction & 15
    low = EXP_TABLE[index]
    high = EXP_TABLE[index + 1]
    mantissa = low - (((low - high) * step) >> 4)
    if whole >= 17:
        return 0
    return min(65535, mantissa >> whole)


def cordic(x, y):
    """Angle (2^15 = pi) and scaled magnitude of x + jy.

    Returns (angle, magnitude, shift): magnitude / 2^shift is CORDIC_GAIN
    times |x + jy|.
    """
    angle = 0
    if x < 0:
        x = -x
        y = -y
        angle = 32768
    largest = max(abs(x), abs(y))
    shift = 0
    if largest > 0:
        shift = max(0, 39 - (largest.bit_length() - 1))
    x <<= shift
    y <<= shift
    for i in range(16):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN_TABLE[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN_TABLE[i]
    return to_signed16(angle), x, shift


def log_magnitude(x, y):
    """log2 |x + jy| in 1/1024 through the CORDIC, and its angle."""
    angle, magnitude, shift = cordic(x, y)
    return log2_fixed(magnitude) - (shift << 10) - LOG_GAIN, angle


class Config:
    """Register and table contents that the processing depends on."""

    def __init__(self):
        self.dwell = 0
        self.full_passes = 0
        self.noise_h = 0
        self.noise_v = 0
        self.csr_shift = 12
        self.width_shift = 12
        self.z_cal = 0
        self.zdr_cal = 0
        self.range_start = 0
        self.range_step = 0
        self.table = [0] * 256
        self.clutter_map = [0] * 1024

    @property
    def pulses(self):
        return DWELLS[self.dwell]

    def basis(self, k, n):
        word = self.table[2 * n + (k >> 1)]
        half = (word >> (16 * (k & 1))) & MASK16
        return to_signed16(half)


def project(config, series):
    """Coefficients c[k] (complex pair) of one polarization's series."""
    coefs = []
    for k in range(NUM_BASIS):
        real = sum(config.basis(k, n) * s[0] for n, s in enumerate(series))
        imag = sum(config.basis(k, n) * s[1] for n, s in enumerate(series))
        coefs.append((saturate(shift_round(real, 15), 20),
                      saturate(shift_round(imag, 15), 20)))
    return coefs


def residual(config, series, coefs, order):
    out = []
    for n, (real, imag) in enumerate(series):
        fit_real = sum(coefs[k][0] * config.basis(k, n) for k in range(order))
        fit_imag = sum(coefs[k][1] * config.basis(k, n) for k in range(order))
        out.append((saturate(real - shift_round(fit_real, 15), 16),
                    saturate(imag - shift_round(fit_imag, 15), 16)))
    return out


def accumulate(res_h, res_v):
    sums = {}
    sums["r0_h"] = sum(a * a + b * b for a, b in res_h)
    sums["r0_v"] = sum(a * a + b * b for a, b in res_v)
    for name, res in (("h", res_h), ("v", res_v)):
        real = 0
        imag = 0
        for n in range(1, len(res)):
            a, b = res[n]
            c, d = res[n - 1]
            real += a * c + b * d
            imag += b * c - a * d
        sums["r1_%s_re" % name] = real
        sums["r1_%s_im" % name] = imag
    sums["cx_re"] = sum(a * c + b * d for (a, b), (c, d) in zip(res_h, res_v))
    sums["cx_im"] = sum(b * c - a * d for (a, b), (c, d) in zip(res_h, res_v))
    return sums


def energies(coefs_h, coefs_v):
    return [coefs_h[k][0] ** 2 + coefs_h[k][1] ** 2 + coefs_v[k][0] ** 2 + coefs_v[k][1] ** 2
            for k in range(NUM_BASIS)]


def order_rule(config, energy, power):
    order = 0
    for k in range(NUM_BASIS):
        threshold = config.csr_shift if k == 0 else config.width_shift
        if (energy[k] << 16) > (power << threshold):
            order = k + 1
        else:
            break
    return order


def filter_gate(config, series_h, series_v, map_entry):
    """Projection, passes and order selection of one gate."""
    coefs_h = project(config, series_h)
    coefs_v = project(config, series_v)
    energy = energies(coefs_h, coefs_v)
    order = min(map_entry & 7, NUM_BASIS)
    hold = (map_entry >> 3) & 1
    passes = 0
    orders = []
    while True:
        res_h = residual(config, series_h, coefs_h, order)
        res_v = residual(config, series_v, coefs_v, order)
        sums = accumulate(res_h, res_v)
        passes += 1
        orders.append(order)
        if passes == 4:
            break
        new_order = order if hold else order_rule(config, energy, sums["r0_h"] + sums["r0_v"])
        if not config.full_passes and (hold or new_order == order):
            break
        order = new_order
    return sums, order, passes - 1, {"coefs_h": coefs_h, "coefs_v": coefs_v,
                                      "energy": energy, "orders": orders}


def moments(config, sums, gate, last, order, refine):
    """The 128-bit record of one gate."""
    pulses = config.pulses
    log_pulses = pulses.bit_length() - 1

    power_h = sums["r0_h"] - (config.noise_h << log_pulses)
    power_v = sums["r0_v"] - (config.noise_v << log_pulses)
    floor_h = power_h < 1
    floor_v = power_v < 1
    power_h = max(power_h, 1)
    power_v = max(power_v, 1)
    log_h = log2_fixed(power_h)
    log_v = log2_fixed(power_v)

    # reflectivity with range correction
    distance = config.range_start + gate * config.range_step
    log_range = log2_fixed(max(distance, 1))
    level = log_h - (log_pulses << 10) + 2 * log_range
    z = saturate(shift_round(level * DB_SCALE, 16) + to_signed16(config.z_cal), 16)

    # velocity and width from the summed lag-one terms
    log_r1, velocity = log_magnitude(sums["r1_h_re"] + sums["r1_v_re"],
                                     sums["r1_h_im"] + sums["r1_v_im"])
    spread = log2_fixed(power_h + power_v) - log_r1 - LAG_CORRECTION[pulses]
    spread = max(spread, 0)
    root = math.isqrt(spread << 16)
    width = min(65535, shift_round(root * WIDTH_SCALE, 16))

    # polarimetric moments
    zdr = saturate(shift_round((log_h - log_v) * DB_SCALE, 16) + to_signed16(config.zdr_cal), 16)
    log_cx, phidp = log_magnitude(sums["cx_re"], sums["cx_im"])
    rhohv = exp2_fixed(log_cx - ((log_h + log_v) >> 1))

    record = 0
    record |= (z & MASK16) << 0
    record |= (velocity & MASK16) << 16
    record |= width << 32
    record |= (zdr & MASK16) << 48
    record |= rhohv << 64
    record |= (phidp & MASK16) << 80
    record |= (gate & 1023) << 96
    record |= order << 106
    record |= refine << 109
    record |= int(bool(last)) << 111
    record |= int(floor_h) << 112
    record |= int(floor_v) << 113
    return record


def decode_sample(word):
    return (to_signed16(word >> 16), to_signed16(word))


def process_gate(config, gate, last, series_h, series_v):
    entry = config.clutter_map[gate & 1023]
    sums, order, refine, detail = filter_gate(config, series_h, series_v, entry)
    record = moments(config, sums, gate & 1023, last, order, refine)
    detail["sums"] = sums
    return record, detail


class Stream:
    """Ingest rules: samples with markers in, complete gates out."""

    def __init__(self, config):
        self.config = config
        self.open = False
        self.count = 0
        self.next_gate = 0
        self.gate = 0
        self.samples = []
        self.format_error = False
        self.dropped = 0

    def reset(self):
        self.open = False
        self.count = 0
        self.next_gate = 0
        self.samples = []

    def _drop(self):
        self.format_error = True
        self.dropped = min(self.dropped + 1, 0xFFFF)

    def sample(self, word, first, last, drain=False):
        """Take one accepted sample; returns (gate, last, h, v) when a gate completes."""
        pulses = self.config.pulses
        if first and drain:
            if self.open:
                self._drop()
            self.open = False
            return None
        if first:
            if self.open:
                self._drop()
            self.open = True
            self.gate = self.next_gate
            self.next_gate = (self.next_gate + 1) & 1023
            self.count = 0
            self.samples = []
        elif not self.open:
            self.format_error = True
            return None
        self.samples.append(word)
        self.count += 1
        if self.count == 2 * pulses:
            self.open = False
            if last:
                self.next_gate = 0
            series = [decode_sample(w) for w in self.samples]
            return (self.gate, bool(last), series[0::2], series[1::2])
        if last:
            self._drop()
            self.open = False
            self.next_gate = 0
        return None


def basis_table(pulses, scale=32767):
    """Orthonormal polynomial basis for a dwell, packed as table words."""
    vectors = []
    for k in range(NUM_BASIS):
        v = [((2.0 * n - (pulses - 1)) / (pulses - 1)) ** k for n in range(pulses)]
        for u in vectors:
            dot = sum(a * b for a, b in zip(u, v))
            v = [a - dot * b for a, b in zip(v, u)]
        norm = math.sqrt(sum(a * a for a in v))
        vectors.append([a / norm for a in v])
    table = [0] * 256
    for n in range(pulses):
        for k in range(NUM_BASIS):
            value = round(vectors[k][n] * scale) & MASK16
            table[2 * n + (k >> 1)] |= value << (16 * (k & 1))
    return table
