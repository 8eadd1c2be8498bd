"""Bit-exact reference model of the Chickadee-CFP color-flow processor."""

import math

FIRINGS = 12
GATES = 256
ACC_LIMIT = 1 << 41

# ESTIMATOR CONSTANTS
CORDIC_STEPS = 14
ANGLE_PI = 1 << 16
CORDIC_ATAN = [round(math.atan(2.0 ** -i) * ANGLE_PI / math.pi) for i in range(CORDIC_STEPS)]
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(CORDIC_STEPS))
CORDIC_INV_GAIN2 = round((1 << 17) / CORDIC_GAIN)
LOG_THRESHOLDS = [round(2.0 ** (15 + (2 * k + 1) / 16)) for k in range(8)]

# EIGEN CONSTANTS
ITERATIONS = 8
VECTOR_MSB = 12
DEFLATE_MSB = 18
RESIDUE_LIMIT = 1 << 5


class BoundError(AssertionError):
    pass


def check(value, bits, what):
    """Raise unless value fits a signed field of the given width."""
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise BoundError(f"{what}: {value} does not fit {bits} bits")
    return value


def check_acc(value, what):
    if not -ACC_LIMIT < value < ACC_LIMIT:
        raise BoundError(f"{what}: accumulation {value} reaches 2^41")
    return value


def rhe_div(numerator, denominator):
    """numerator / denominator rounded half to even, denominator > 0."""
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def rhe_shift(value, shift):
    """value / 2^shift rounded half to even; exact left shift for shift <= 0."""
    if shift <= 0:
        return value << -shift
    return rhe_div(value, 1 << shift)


def msb(value):
    return value.bit_length() - 1


def sat16(value):
    return max(-32768, min(32767, value))


def cmul(a, b, conj=False):
    """Exact complex product a * b or a * conj(b) on integer pairs."""
    ar, ai = a
    br, bi = b
    if conj:
        bi = -bi
    return (ar * br - ai * bi, ai * br + ar * bi)


class Accumulator:
    """One MAC lane sum: 24-bit by 16-bit complex products into 42 bits."""

    def __init__(self, what):
        self.what = what
        self.re = 0
        self.im = 0

    def add(self, a, b, conj=False):
        check(a[0], 24, self.what + " operand a")
        check(a[1], 24, self.what + " operand a")
        check(b[0], 16, self.what + " operand b")
        check(b[1], 16, self.what + " operand b")
        pr, pi = cmul(a, b, conj)
        self.re = check_acc(self.re + pr, self.what)
        self.im = check_acc(self.im + pi, self.what)

    def value(self):
        return (self.re, self.im)


def mac_sum(pairs, what, conj=False):
    acc = Accumulator(what)
    for a, b in pairs:
        acc.add(a, b, conj)
    return acc.value()


# COVARIANCE

def entry_order():
    diagonal = [(i, i) for i in range(FIRINGS)]
    upper = [(i, j) for i in range(FIRINGS) for j in range(i + 1, FIRINGS)]
    return diagonal + upper


def line_exponent(largest):
    exponent = 0
    while rhe_shift(largest, exponent) >= (1 << 23):
        exponent += 1
    return exponent


def covariance(ensemble):
    """ensemble[g][i] = (I, Q). Returns (mantissas, exponent)."""
    sums = {}
    for i, j in entry_order():
        pairs = [(ensemble[g][i], ensemble[g][j]) for g in range(GATES)]
        sums[(i, j)] = mac_sum(pairs, f"R[{i}][{j}]", conj=True)
    for i in range(FIRINGS):
        assert sums[(i, i)][1] == 0
    largest = max(sums[(i, i)][0] for i in range(FIRINGS))
    exponent = line_exponent(largest)
    mantissas = {}
    for key, (re, im) in sums.items():
        mre = check(rhe_shift(re, exponent), 24, f"mantissa {key}")
        mim = check(rhe_shift(im, exponent), 24, f"mantissa {key}")
        mantissas[key] = (mre, mim)
    return mantissas, exponent


def matrix_entry(mantissas, i, j):
    if i <= j:
        return mantissas[(i, j)]
    re, im = mantissas[(j, i)]
    return (re, -im)


# EIGEN

def largest_component(vector):
    return max(max(abs(re), abs(im)) for re, im in vector)


def scale_vector(vector, target_msb):
    """Power-of-two scaling so that the largest component has its leading one at target_msb."""
    largest = largest_component(vector)
    if largest == 0:
        return None
    shift = msb(largest) - target_msb
    return [(rhe_shift(re, shift), rhe_shift(im, shift)) for re, im in vector]


def apply_matrix(mantissas, vector):
    result = []
    for i in range(FIRINGS):
        pairs = [(matrix_entry(mantissas, i, j), vector[j]) for j in range(FIRINGS)]
        result.append(mac_sum(pairs, f"z[{i}]"))
    return result


def scaled_inverse(vector):
    """W with w_true = W * 2^-(n+1) ~ V / (V^H V). Returns (W, n)."""
    if largest_component(vector) == 0:
        return [(0, 0)] * FIRINGS, 0
    norm, _ = mac_sum([(v, v) for v in vector], "norm", conj=True)
    n = msb(norm)
    reciprocal = rhe_div(1 << (n + 16), norm)
    assert (1 << 15) < reciprocal <= (1 << 16)
    weights = []
    for v in vector:
        product = mac_sum([((reciprocal, 0), v)], "weight")
        weights.append((check(rhe_shift(product[0], 15), 16, "W"), check(rhe_shift(product[1], 15), 16, "W")))
    return weights, n


def zero_vector():
    return [(0, 0)] * FIRINGS


def first_vector(mantissas):
    vector = [(1 << VECTOR_MSB, 0)] * FIRINGS
    for _ in range(ITERATIONS):
        z = apply_matrix(mantissas, vector)
        scaled = scale_vector(z, VECTOR_MSB)
        if scaled is None:
            return zero_vector()
        vector = [(check(re, 16, "V1"), check(im, 16, "V1")) for re, im in scaled]
    return vector


def deflate(z, v1, w1, n1):
    """One pass of z - v1 (w1^H z), in the 24-bit iterate format."""
    s_sum = mac_sum(list(zip(z, w1)), "deflate S", conj=True)
    s = (check(rhe_shift(s_sum[0], n1 - 12), 24, "s"), check(rhe_shift(s_sum[1], n1 - 12), 24, "s"))
    result = []
    for zi, vi in zip(z, v1):
        product = mac_sum([(s, vi)], "deflate P")
        re = check(zi[0] - rhe_shift(product[0], 13), 24, "deflated z")
        im = check(zi[1] - rhe_shift(product[1], 13), 24, "deflated z")
        result.append((re, im))
    return result


def orthogonalize(vector, v1, w1, n1):
    """The 16-bit iterate with its v1 component removed, rescaled; None if nothing is left."""
    widened = [(re << (DEFLATE_MSB - VECTOR_MSB), im << (DEFLATE_MSB - VECTOR_MSB)) for re, im in vector]
    deflated = deflate(widened, v1, w1, n1)
    if largest_component(deflated) < RESIDUE_LIMIT:
        return None
    return [(check(re, 16, "V2"), check(im, 16, "V2")) for re, im in scale_vector(deflated, VECTOR_MSB)]


def second_vector(mantissas, v1, w1, n1):
    vector = [((1 << VECTOR_MSB) * (1 - 2 * (i & 1)), 0) for i in range(FIRINGS)]
    for _ in range(ITERATIONS):
        vector = orthogonalize(vector, v1, w1, n1)
        if vector is None:
            return zero_vector()
        z = apply_matrix(mantissas, vector)
        narrowed = scale_vector(z, DEFLATE_MSB)
        if narrowed is None:
            return zero_vector()
        narrowed = [(check(re, 24, "Z"), check(im, 24, "Z")) for re, im in narrowed]
        for _ in range(2):
            narrowed = deflate(narrowed, v1, w1, n1)
        if largest_component(narrowed) < RESIDUE_LIMIT:
            return zero_vector()
        vector = [(check(re, 16, "V2"), check(im, 16, "V2")) for re, im in scale_vector(narrowed, VECTOR_MSB)]
    vector = orthogonalize(vector, v1, w1, n1)
    if vector is None:
        return zero_vector()
    return vector


def clutter_basis(mantissas, rank):
    """Returns [(V, W, n)] for both vectors; zero vectors for the unused ones."""
    rank = min(rank, 2)
    empty = (zero_vector(), zero_vector(), 0)
    if rank == 0:
        return [empty, empty]
    v1 = first_vector(mantissas)
    w1, n1 = scaled_inverse(v1)
    if rank == 1:
        return [(v1, w1, n1), empty]
    v2 = second_vector(mantissas, v1, w1, n1)
    w2, n2 = scaled_inverse(v2)
    return [(v1, w1, n1), (v2, w2, n2)]


# PROJECTION

def project(samples, basis):
    coefficients = []
    for v, w, n in basis:
        c_sum = mac_sum(list(zip(samples, w)), "C", conj=True)
        coefficients.append((check(rhe_shift(c_sum[0], n - 15), 24, "c"), check(rhe_shift(c_sum[1], n - 15), 24, "c")))
    filtered = []
    for i, x in enumerate(samples):
        pairs = [(coefficients[k], basis[k][0][i]) for k in range(2)]
        removed = mac_sum(pairs, "y")
        filtered.append((sat16(x[0] - rhe_shift(removed[0], 16)), sat16(x[1] - rhe_shift(removed[1], 16))))
    return filtered


# ESTIMATOR

def lag_sums(y):
    edge, _ = mac_sum([(y[0], y[0]), (y[11], y[11])], "E", conj=True)
    middle, _ = mac_sum([(y[i], y[i]) for i in range(1, 11)], "Q", conj=True)
    lag_one = mac_sum([(y[i + 1], y[i]) for i in range(11)], "R1", conj=True)
    return edge, middle, lag_one


def cordic(re, im):
    """Vectoring CORDIC: (angle in units of pi / 2^16, gain-scaled magnitude)."""
    angle = 0
    if re < 0:
        angle = ANGLE_PI if im >= 0 else -ANGLE_PI
        re, im = -re, -im
    for i in range(CORDIC_STEPS):
        if im > 0:
            re, im = re + (im >> i), im - (re >> i)
            angle += CORDIC_ATAN[i]
        else:
            re, im = re - (im >> i), im + (re >> i)
            angle -= CORDIC_ATAN[i]
    return angle, re


def wrap8(value):
    return ((value + 128) & 0xFF) - 128


def velocity_code(angle):
    return wrap8(rhe_shift(angle, 9))


def power_code(r0):
    lead = msb(r0)
    mantissa = r0 >> (lead - 15) if lead >= 15 else r0 << (15 - lead)
    fraction = sum(1 for threshold in LOG_THRESHOLDS if mantissa >= threshold)
    return min(8 * lead + fraction, 255)


def variance_code(magnitude2, denominator):
    if magnitude2 >= denominator:
        return 0
    return min(255, rhe_div(256 * (denominator - magnitude2), denominator))


def estimate(y):
    """Returns (velocity, power, variance) as 8-bit codes (velocity signed)."""
    edge, middle, (r1_re, r1_im) = lag_sums(y)
    r0 = edge + middle
    if r0 == 0:
        return 0, 0, 0
    angle, gained = cordic(r1_re, r1_im)
    magnitude2 = rhe_shift(gained * CORDIC_INV_GAIN2, 16)
    denominator = 2 * middle + edge
    # A zero lag-one sum has no phase; the CORDIC would report its end angle.
    velocity = 0 if (r1_re, r1_im) == (0, 0) else velocity_code(angle)
    return velocity, power_code(r0), variance_code(magnitude2, denominator)


def result_word(gate, codes):
    velocity, power, variance = codes
    return (gate << 24) | (variance << 16) | (power << 8) | (velocity & 0xFF)


# LINE

def process_line(ensemble, rank):
    """Returns (result words, trace) for one line of 256 gates by 12 firings."""
    mantissas, exponent = covariance(ensemble)
    basis = clutter_basis(mantissas, rank)
    words = []
    for gate in range(GATES):
        y = project(ensemble[gate], basis)
        words.append(result_word(gate, estimate(y)))
    trace = {"exponent": exponent, "mantissas": mantissas, "basis": basis}
    return words, trace


def sample_word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def line_words(ensemble):
    return [sample_word(ensemble[g][i]) for g in range(GATES) for i in range(FIRINGS)]


# SCHEDULE

PROJECTION_SLOTS = 71


def schedule(lanes, rank):
    """Cycle counts of one line's phases at full iteration counts, as the RTL issues them."""
    covariance_cycles = -(-len(entry_order()) // lanes) * GATES + 11 + 3 * lanes
    groups = FIRINGS // min(lanes, 2)
    eigen_cycles = 1
    if rank == 1:
        eigen_cycles = 1269 + groups
    if rank >= 2:
        eigen_cycles = 3173 + 27 * groups
    periods = -(-GATES // lanes)
    projection_cycles = periods * PROJECTION_SLOTS + 37 + 2 * lanes
    changes = 4
    total = covariance_cycles + eigen_cycles + projection_cycles + changes
    return {"covariance": covariance_cycles, "eigen": eigen_cycles,
            "projection": projection_cycles, "changes": changes, "total": total}


# REGISTERS

ID_VERSION = 0x02


def id_word(lanes):
    return (0xCFD0 << 16) | (lanes << 8) | ID_VERSION


def line_rank(rank):
    """The rank a line runs at, and that STATUS reports, for a CTRL rank field of 0 to 3."""
    return min(rank, 2)


def status_word(busy, rank, exponent, frame_errors, lines_done):
    return (busy << 31) | (line_rank(rank) << 29) | (exponent << 24) | (frame_errors << 16) | lines_done
