# ----------------------------------------------------------------
# ici_model.py  Bit-exact reference model of the ICI canceller
# ----------------------------------------------------------------

from dataclasses import dataclass, field

CARRIERS         = 2809
SEGMENT_CARRIERS = 216
SEGMENTS         = 13
DECISION_WORDS   = 352
SHIFT            = 4
SYMBOL_LIMIT     = 2047
WEIGHT_LIMIT     = 1023

DATA             = 0
PILOT_POSITIVE   = 1
PILOT_NEGATIVE   = 2
CONTROL          = 3

QPSK             = 0
QAM16            = 1
QAM64            = 2

ZERO             = (0, 0)


# -- Integer helpers -----------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def floor_shift(value, bits):
    return value >> bits


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def multiply_conjugate(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def subtract(a, b):
    return (a[0] - b[0], a[1] - b[1])


def shift_pair(a, bits):
    return (floor_shift(a[0], bits), floor_shift(a[1], bits))


def magnitude_squared(a):
    return a[0] * a[0] + a[1] * a[1]


# -- Word formats --------------------------------------------------

@dataclass
class Carrier:
    bin:     tuple
    channel: tuple
    slope:   tuple
    kind:    int


def unpack_bin(word):
    return Carrier(
        bin     = (to_signed(word, 12), to_signed(word >> 12, 12)),
        channel = (to_signed(word >> 24, 10), to_signed(word >> 34, 10)),
        slope   = (to_signed(word >> 44, 9), to_signed(word >> 53, 9)),
        kind    = (word >> 62) & 3,
    )


def pack_bin(carrier):
    return (to_field(carrier.bin[0], 12)
            | to_field(carrier.bin[1], 12) << 12
            | to_field(carrier.channel[0], 10) << 24
            | to_field(carrier.channel[1], 10) << 34
            | to_field(carrier.slope[0], 9) << 44
            | to_field(carrier.slope[1], 9) << 53
            | (carrier.kind & 3) << 62)


@dataclass
class SoftSymbol:
    symbol: tuple
    weight: int
    layer:  int
    first:  bool
    last:   bool


def pack_soft_symbol(soft):
    return (to_field(soft.symbol[0], 12)
            | to_field(soft.symbol[1], 12) << 12
            | (soft.weight & 0x3FF) << 24
            | (soft.layer & 3) << 34
            | int(soft.first) << 36
            | int(soft.last) << 37)


def unpack_soft_symbol(word):
    return SoftSymbol(
        symbol = (to_signed(word, 12), to_signed(word >> 12, 12)),
        weight = (word >> 24) & 0x3FF,
        layer  = (word >> 34) & 3,
        first  = bool((word >> 36) & 1),
        last   = bool((word >> 37) & 1),
    )


# -- Configuration -------------------------------------------------

def kernel_taps(q):
    return [m for m in range(-q, q + 1) if m != 0]


@dataclass
class Configuration:
    layer_mod: int
    layer_map: int
    kernel:    dict = field(default_factory=dict)

    @classmethod
    def from_registers(cls, values, q=2):
        kernel = {}
        for i, m in enumerate(kernel_taps(q)):
            kernel[m] = (to_signed(values[2 + i], 10), to_signed(values[2 + i] >> 16, 10))
        return cls(values[0] & 0x3F, values[1] & 0x3FFFFFF, kernel)

    def registers(self, q=2):
        words = [self.layer_mod, self.layer_map]
        for m in kernel_taps(q):
            tap = self.kernel[m]
            words.append(to_field(tap[0], 10) | to_field(tap[1], 10) << 16)
        return words


def segment(k):
    return min(k // SEGMENT_CARRIERS, SEGMENTS - 1)


def layer(k, config):
    return (config.layer_map >> (2 * segment(k))) & 3


def modulation(k, config):
    layer_index = min(layer(k, config), 2)
    field_value = (config.layer_mod >> (2 * layer_index)) & 3
    return min(field_value, QAM64)


# -- Leakage coefficients ------------------------------------------

def leakage_coefficients(carrier, config, q):
    coefficients = {0: carrier.channel}
    for m in kernel_taps(q):
        product = shift_pair(multiply(carrier.slope, config.kernel[m]), 8)
        coefficients[m] = (saturate(product[0], 10), saturate(product[1], 10))
    return coefficients


def coefficient(table, j, m):
    if not 0 <= j < CARRIERS or not 0 <= j + m < CARRIERS:
        return ZERO
    return table[j][m]


# -- Decision bytes and memory -------------------------------------

def known_level(kind):
    return (9, 0) if kind == PILOT_POSITIVE else (-9, 0)


def encode_decision(decision, kind):
    if kind in (PILOT_POSITIVE, PILOT_NEGATIVE):
        return 0
    if kind == CONTROL:
        real = 1 if decision[0] > 0 else -1 if decision[0] < 0 else 0
        return real & 0xF
    return (decision[0] & 0xF) | (decision[1] & 0xF) << 4


def decode_decision(byte, kind):
    if kind in (PILOT_POSITIVE, PILOT_NEGATIVE):
        return known_level(kind)
    real = to_signed(byte, 4)
    imaginary = to_signed(byte >> 4, 4)
    if kind == CONTROL:
        return (9, 0) if real > 0 else (-9, 0) if real < 0 else ZERO
    return (real, imaginary)


class DecisionMemory:
    def __init__(self):
        self.words = [0] * DECISION_WORDS

    def write(self, j, byte):
        lane = 8 * (j % 8)
        mask = 0xFF << lane
        self.words[j // 8] = (self.words[j // 8] & ~mask) | (byte & 0xFF) << lane

    def read(self, j):
        return (self.words[j // 8] >> (8 * (j % 8))) & 0xFF


# -- Feedback levels -----------------------------------------------

# One memory serves both rows of the feedback table. Carriers below k hold
# this pass's decision, carriers above k still hold the previous pass's.
def feedback_level(j, carriers, memory, pass_number):
    if not 0 <= j < CARRIERS:
        return ZERO
    kind = carriers[j].kind
    if kind in (PILOT_POSITIVE, PILOT_NEGATIVE):
        return known_level(kind)
    if pass_number == 1:
        return ZERO
    return decode_decision(memory.read(j), kind)


# -- Combining -----------------------------------------------------

def interference(n, k, table, levels, q):
    total = ZERO
    for j in range(n - q, n + q + 1):
        if j in (k, k - 1, k - 2):
            continue
        total = add(total, multiply(coefficient(table, j, n - j), levels(j)))
    return total


def residual(n, k, carriers, table, levels, q):
    bin_value = carriers[n].bin if 0 <= n < CARRIERS else ZERO
    rebuilt = interference(n, k, table, levels, q)
    return subtract((2 * bin_value[0], 2 * bin_value[1]), rebuilt)


def combined_z(k, carriers, table, levels, q):
    total = ZERO
    for m in range(-q, q + 1):
        r = residual(k + m, k, carriers, table, levels, q)
        total = add(total, multiply_conjugate(coefficient(table, k, m), r))
    return total


def coupling(k, lag, table, q):
    total = ZERO
    for m in range(-q, q + 1):
        if abs(m + lag) > q:
            continue
        total = add(total, multiply_conjugate(coefficient(table, k, m),
                                              coefficient(table, k - lag, m + lag)))
    return total


def coupling_c1(k, table, q):
    return coupling(k, 1, table, q)


def coupling_c2(k, table, q):
    return coupling(k, 2, table, q)


def gain_g(k, table, q):
    return sum(magnitude_squared(coefficient(table, k, m)) for m in range(-q, q + 1))


# -- Widths --------------------------------------------------------

def value_bounds(q):
    a_bound = 512
    interference_bound = 2 * q * 2 * a_bound * 9
    residual_bound = 2 * 2048 + interference_bound
    z_bound = (2 * q + 1) * 2 * a_bound * residual_bound
    coupling_bound = 2 * q * 2 * a_bound * a_bound
    gain_bound = (2 * q + 1) * 2 * a_bound * a_bound
    loop_bound = (z_bound >> SHIFT) + 2 * (coupling_bound >> SHIFT) * 2 * 9
    return {
        "Z":  z_bound,
        "C1": coupling_bound,
        "C2": coupling_bound,
        "G":  gain_bound,
        "W":  loop_bound,
        "u":  loop_bound,
    }


def check_bound(name, value, bounds):
    parts = value if isinstance(value, tuple) else (value,)
    if any(abs(part) > bounds[name] for part in parts):
        raise OverflowError(f"{name} = {value} exceeds its bound {bounds[name]}")


# -- Slicing -------------------------------------------------------

def count_at_or_above(v, thresholds):
    return sum(1 for t in thresholds if v >= t)


def slice_part(v, gs, mod):
    if mod == QAM64:
        return 2 * count_at_or_above(v, [t * gs for t in (-6, -4, -2, 0, 2, 4, 6)]) - 7
    if mod == QAM16:
        return 4 * count_at_or_above(v, [t * gs for t in (-4, 0, 4)]) - 6
    return 10 * count_at_or_above(v, [0]) - 5


def decide(u, gs, kind, mod):
    if kind in (PILOT_POSITIVE, PILOT_NEGATIVE):
        return known_level(kind)
    if kind == CONTROL:
        return (9 if u[0] >= 0 else -9, 0)
    return (slice_part(u[0], gs, mod), slice_part(u[1], gs, mod))


# -- Soft symbol ---------------------------------------------------

def soft_part(v, gs):
    if gs == 0:
        return 0
    magnitude = min(abs(v) * 128 // gs, SYMBOL_LIMIT)
    return -magnitude if v < 0 else magnitude


def soft_symbol(u, gs):
    return (soft_part(u[0], gs), soft_part(u[1], gs))


def channel_state_weight(g):
    return min(g >> 10, WEIGHT_LIMIT)


def is_clamped(u, gs):
    return gs != 0 and any(abs(v) * 128 // gs > SYMBOL_LIMIT for v in u)


# -- Passes --------------------------------------------------------

@dataclass
class CarrierRecord:
    pass_number: int
    k:           int
    zs:          tuple
    c1s:         tuple
    c2s:         tuple
    gs:          int
    g:           int
    w:           tuple
    u:           tuple
    decision:    tuple
    fed_back:    tuple


def process_symbol(bin_words, config, q=2, trace=None):
    if len(bin_words) != CARRIERS:
        raise ValueError(f"a symbol has {CARRIERS} bins, not {len(bin_words)}")
    bounds = value_bounds(q)
    carriers = [unpack_bin(word) for word in bin_words]
    table = [leakage_coefficients(carrier, config, q) for carrier in carriers]

    # Pass-independent terms
    c1 = [coupling_c1(k, table, q) for k in range(CARRIERS)]
    c2 = [coupling_c2(k, table, q) for k in range(CARRIERS)]
    g = [gain_g(k, table, q) for k in range(CARRIERS)]
    for k in range(CARRIERS):
        check_bound("C1", c1[k], bounds)
        check_bound("C2", c2[k], bounds)
        check_bound("G", g[k], bounds)

    data_carriers = [k for k in range(CARRIERS) if carriers[k].kind == DATA]
    memory = DecisionMemory()
    outputs = []

    for pass_number in (1, 2, 3):
        def levels(j):
            return feedback_level(j, carriers, memory, pass_number)

        for k in range(CARRIERS):
            kind = carriers[k].kind
            z = combined_z(k, carriers, table, levels, q)
            check_bound("Z", z, bounds)

            # Loop scaling
            zs = shift_pair(z, SHIFT)
            c1s = shift_pair(c1[k], SHIFT)
            c2s = shift_pair(c2[k], SHIFT)
            gs = g[k] >> SHIFT

            w = subtract(zs, multiply(c2s, levels(k - 2)))
            u = subtract(w, multiply(c1s, levels(k - 1)))
            check_bound("W", w, bounds)
            check_bound("u", u, bounds)

            decision = decide(u, gs, kind, modulation(k, config))
            memory.write(k, encode_decision(decision, kind))

            if trace is not None:
                trace.append(CarrierRecord(pass_number, k, zs, c1s, c2s, gs, g[k],
                                           w, u, decision, levels(k)))

            if pass_number == 3 and kind == DATA:
                outputs.append(pack_soft_symbol(SoftSymbol(
                    symbol = soft_symbol(u, gs),
                    weight = channel_state_weight(g[k]),
                    layer  = layer(k, config),
                    first  = k == data_carriers[0],
                    last   = k == data_carriers[-1],
                )))

    return outputs
