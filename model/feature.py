# =============================================================================
# feature.py
# Bit-exact model of the feature unit
# =============================================================================

from fractions import Fraction
import math
import random
import sys

# -----------------------------------------------------------------------------
# Binary32 helpers
# -----------------------------------------------------------------------------

FP32_ZERO     = 0x00000000
FP32_ONE      = 0x3F800000
FP32_MAX      = 0x7F7FFFFF
SIGN_BIT      = 0x80000000
FRAC_BITS     = 23
EXP_BIAS      = 127
EXP_MIN       = -126
EXP_LIMIT     = 128


def fp32_neg(bits):
    return bits ^ SIGN_BIT


def fp32_pack(negative, magnitude, exponent):
    """Round (-1)^negative * magnitude * 2^exponent to binary32.

    magnitude is an exact non-negative integer. Rounding is to nearest, ties to
    even, on an unbounded exponent; the result is then flushed to +0 below
    2^-126 and saturated to the largest finite value at or above 2^128.
    """
    if magnitude == 0:
        return FP32_ZERO
    length = magnitude.bit_length()
    if length > FRAC_BITS + 1:
        shift = length - (FRAC_BITS + 1)
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept >> (FRAC_BITS + 1):
            kept >>= 1
            shift += 1
        magnitude = kept
        exponent += shift
    else:
        magnitude <<= (FRAC_BITS + 1) - length
        exponent -= (FRAC_BITS + 1) - length
    unbiased = exponent + FRAC_BITS
    sign = SIGN_BIT if negative else 0
    if unbiased < EXP_MIN:
        return FP32_ZERO
    if unbiased >= EXP_LIMIT:
        return sign | FP32_MAX
    return sign | ((unbiased + EXP_BIAS) << FRAC_BITS) | (magnitude & 0x7FFFFF)


def fp32_unpack(bits):
    """Return (negative, significand, exponent) with value significand * 2^exponent.

    A zero exponent field reads as zero (operands are never subnormal).
    """
    negative = bool(bits & SIGN_BIT)
    field = (bits >> FRAC_BITS) & 0xFF
    if field == 0:
        return negative, 0, 0
    significand = (1 << FRAC_BITS) | (bits & 0x7FFFFF)
    return negative, significand, field - EXP_BIAS - FRAC_BITS


def fp32_to_fraction(bits):
    negative, significand, exponent = fp32_unpack(bits)
    value = Fraction(significand) * (Fraction(2) ** exponent)
    return -value if negative else value


def fp32_to_float(bits):
    return float(fp32_to_fraction(bits))


def fp32_from_int(n):
    return fp32_pack(n < 0, abs(n), 0)


def fp32_recip(n):
    """Correctly rounded 1/n for an integer n >= 1."""
    if n <= 0:
        raise ValueError("recip needs a positive integer")
    scale = n.bit_length() + FRAC_BITS + 2
    quotient, remainder = divmod(1 << scale, n)
    # A sticky bit below 26 quotient bits rounds exactly like the full quotient
    return fp32_pack(False, (quotient << 1) | (remainder != 0), -scale - 1)


def fp32_fma(a, b, c):
    """Correctly rounded a * b + c on binary32 bit patterns.

    Negated operands are passed with their sign bit flipped (fp32_neg).
    """
    neg_a, sig_a, exp_a = fp32_unpack(a)
    neg_b, sig_b, exp_b = fp32_unpack(b)
    neg_c, sig_c, exp_c = fp32_unpack(c)
    product = sig_a * sig_b
    if neg_a != neg_b:
        product = -product
    exp_p = exp_a + exp_b
    addend = -sig_c if neg_c else sig_c
    if product == 0:
        total, exponent = addend, exp_c
    elif addend == 0:
        total, exponent = product, exp_p
    else:
        exponent = min(exp_p, exp_c)
        total = (product << (exp_p - exponent)) + (addend << (exp_c - exponent))
    return fp32_pack(total < 0, abs(total), exponent)


# -----------------------------------------------------------------------------
# Central moments
# -----------------------------------------------------------------------------

def central_moments(moments):
    """Scaled central moments and the derived integers of the feature unit."""
    m00, m10, m01, m20, m11, m02, m30, m21, m12, m03 = moments
    n, x, y = m00, m10, m01
    m_20 = n * m20 - x * x
    m_11 = n * m11 - x * y
    m_02 = n * m02 - y * y
    d30 = n * n * m30 - 3 * n * x * m20 + 2 * x ** 3
    d21 = n * n * m21 - 2 * n * x * m11 - n * y * m20 + 2 * x * x * y
    d12 = n * n * m12 - 2 * n * y * m11 - n * x * m02 + 2 * y * y * x
    d03 = n * n * m03 - 3 * n * y * m02 + 2 * y ** 3
    return {
        "M20": m_20, "M11": m_11, "M02": m_02,
        "D30": d30, "D21": d21, "D12": d12, "D03": d03,
        "P":  m_20 + m_02,
        "Q":  m_20 - m_02,
        "C2": 2 * m_11,
        "T1": d30 - 3 * d12,
        "T2": 3 * d21 - d03,
        "T3": d30 + d12,
        "T4": d21 + d03,
    }


# -----------------------------------------------------------------------------
# Hu invariants
# -----------------------------------------------------------------------------

# Step program: (destination, a, negate a, b, c, negate c); None as c means +0.
# Constants are written as "#value".
HU_PROGRAM = [
    ("r2", "r",  False, "r",   None, False),
    ("r3", "r2", False, "r",   None, False),
    ("r4", "r2", False, "r2",  None, False),
    ("H1", "P",  False, "r3",  None, False),
    ("q",  "Q",  False, "r3",  None, False),
    ("c",  "C2", False, "r3",  None, False),
    ("t",  "q",  False, "q",   None, False),
    ("H2", "c",  False, "c",   "t",  False),
    ("u1", "T1", False, "r4",  None, False),
    ("u2", "T2", False, "r4",  None, False),
    ("u3", "T3", False, "r4",  None, False),
    ("u4", "T4", False, "r4",  None, False),
    ("t",  "u1", False, "u1",  None, False),
    ("t",  "u2", False, "u2",  "t",  False),
    ("H3", "t",  False, "r",   None, False),
    ("s3", "u3", False, "u3",  None, False),
    ("t",  "u4", False, "u4",  "s3", False),
    ("H4", "t",  False, "r",   None, False),
    ("s4", "u4", False, "u4",  None, False),
    ("w1", "s4", False, "#-3", "s3", False),
    ("w2", "s3", False, "#3",  "s4", True),
    ("p1", "u1", False, "u3",  None, False),
    ("p2", "u2", False, "u4",  None, False),
    ("t",  "p1", False, "w1",  None, False),
    ("t",  "p2", False, "w2",  "t",  False),
    ("H5", "t",  False, "r2",  None, False),
    ("d",  "s4", True,  "#1",  "s3", False),
    ("e",  "u3", False, "u4",  None, False),
    ("t",  "q",  False, "d",   None, False),
    ("e2", "e",  False, "#2",  None, False),
    ("t",  "c",  False, "e2",  "t",  False),
    ("H6", "t",  False, "r",   None, False),
    ("p3", "u2", False, "u3",  None, False),
    ("p4", "u1", False, "u4",  None, False),
    ("t",  "p3", False, "w1",  None, False),
    ("t",  "p4", True,  "w2",  "t",  False),
    ("H7", "t",  False, "r2",  None, False),
]


def _operand(registers, name):
    if name.startswith("#"):
        return fp32_from_int(int(name[1:]))
    return registers[name]


def hu_trace(moments):
    """Run the 37 steps; return the list of (destination, bits) per step and the registers."""
    central = central_moments(moments)
    registers = {"r": fp32_recip(moments[0])}
    for name in ("P", "Q", "C2", "T1", "T2", "T3", "T4"):
        registers[name] = fp32_from_int(central[name])
    trace = []
    for destination, a, negate_a, b, c, negate_c in HU_PROGRAM:
        op_a = _operand(registers, a)
        op_b = _operand(registers, b)
        op_c = FP32_ZERO if c is None else _operand(registers, c)
        if negate_a:
            op_a = fp32_neg(op_a)
        if negate_c:
            op_c = fp32_neg(op_c)
        result = fp32_fma(op_a, op_b, op_c)
        registers[destination] = result
        trace.append((destination, result))
    return trace, registers


def hu_invariants(moments):
    _, registers = hu_trace(moments)
    return [registers["H%d" % i] for i in range(1, 8)]


# -----------------------------------------------------------------------------
# Orientation and box
# -----------------------------------------------------------------------------

CORDIC_ANGLES = [25736, 15193, 8027, 4075, 2045, 1024, 512, 256,
                 128, 64, 32, 16, 8, 4, 2, 1]
HALF_PI       = 51472
PI            = 102944


def cordic_theta(x0, y0):
    """theta = atan2(y0, x0) / 2 in units of 2^-14 rad, by integer CORDIC."""
    if x0 == 0 and y0 == 0:
        return 0
    length = max(abs(x0).bit_length(), abs(y0).bit_length())
    shift = length - 20
    if shift >= 0:
        x = x0 >> shift
        y = y0 >> shift
    else:
        x = x0 << -shift
        y = y0 << -shift
    z = 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, HALF_PI
        else:
            x, y, z = -y, x, -HALF_PI
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z >> 2


def box_direction(theta, ext_dirs=8):
    return ((2 * theta * ext_dirs + HALF_PI) // PI) % ext_dirs


# -----------------------------------------------------------------------------
# Projection constants
# -----------------------------------------------------------------------------

PROJECTIONS = {
    6:  [(4096, 0, 0), (3547, 2048, 0), (2048, 3547, 0), (0, 4096, 0),
         (-2048, 3547, 1279), (-3547, 2048, 2216)],
    8:  [(4096, 0, 0), (3784, 1567, 0), (2896, 2896, 0), (1567, 3784, 0),
         (0, 4096, 0), (-1567, 3784, 979), (-2896, 2896, 1809),
         (-3784, 1567, 2364)],
    10: [(4096, 0, 0), (3896, 1266, 0), (3314, 2408, 0), (2408, 3314, 0),
         (1266, 3896, 0), (0, 4096, 0), (-1266, 3896, 791),
         (-2408, 3314, 1504), (-3314, 2408, 2070), (-3896, 1266, 2434)],
}


def projection(ext_dirs, k, x, y):
    cos_k, sin_k, offset = PROJECTIONS[ext_dirs][k]
    return (x * cos_k + y * sin_k) // 2048 + offset


# -----------------------------------------------------------------------------
# Descriptor
# -----------------------------------------------------------------------------

def descriptor(moments, extents, row, frame, last, ext_dirs=8):
    """The 32 16-bit descriptor words of one blob, word 0 first."""
    if len(moments) != 10 or len(extents) != 2 * ext_dirs:
        raise ValueError("need 10 moments and 2 * ext_dirs extents")
    central = central_moments(moments)
    theta = cordic_theta(central["Q"], central["C2"])
    k = box_direction(theta, ext_dirs)
    k_perp = (k + ext_dirs // 2) % ext_dirs
    half = ext_dirs // 2
    m00, m10, m01 = moments[0], moments[1], moments[2]

    words = [
        0xB000 | ((1 if last else 0) << 11) | (frame & 0xFF),
        row & 0x3FF,
        m00 & 0xFFFF, (m00 >> 16) & 0x1F,
        m10 & 0xFFFF, (m10 >> 16) & 0x3FFF,
        m01 & 0xFFFF, (m01 >> 16) & 0x3FFF,
        theta & 0xFFFF,
        k,
        extents[2 * k], extents[2 * k + 1],
        extents[2 * k_perp], extents[2 * k_perp + 1],
        extents[0], extents[1],
        extents[2 * half], extents[2 * half + 1],
    ]
    for value in hu_invariants(moments):
        words.append(value & 0xFFFF)
        words.append(value >> 16)
    return words


def descriptor_bits(words):
    """Pack 32 words into the 512-bit integer of the internal descriptor bus."""
    value = 0
    for index, word in enumerate(words):
        value |= (word & 0xFFFF) << (16 * index)
    return value


# -----------------------------------------------------------------------------
# Record from pixels (reference for tests)
# -----------------------------------------------------------------------------

def record_from_pixels(pixels, ext_dirs=8):
    """Raw moments and extents of a set of (x, y) pixels, by direct summation."""
    moments = [0] * 10
    powers = [(0, 0), (1, 0), (0, 1), (2, 0), (1, 1), (0, 2),
              (3, 0), (2, 1), (1, 2), (0, 3)]
    for x, y in pixels:
        for index, (p, q) in enumerate(powers):
            moments[index] += x ** p * y ** q
    extents = []
    for k in range(ext_dirs):
        values = [projection(ext_dirs, k, x, y) for x, y in pixels]
        extents += [min(values), max(values)]
    return moments, extents


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

def _reference_hu(pixels):
    """Hu invariants in double precision from exact central moments."""
    n = len(pixels)
    xbar = Fraction(sum(x for x, _ in pixels), n)
    ybar = Fraction(sum(y for _, y in pixels), n)
    mu = {}
    for p in range(4):
        for q in range(4 - p):
            mu[p, q] = sum((x - xbar) ** p * (y - ybar) ** q for x, y in pixels)
    eta = {key: float(value) / n ** (1 + (key[0] + key[1]) / 2)
           for key, value in mu.items()}
    n20, n11, n02 = eta[2, 0], eta[1, 1], eta[0, 2]
    n30, n21, n12, n03 = eta[3, 0], eta[2, 1], eta[1, 2], eta[0, 3]
    a, b = n30 + n12, n21 + n03
    h1 = n20 + n02
    h2 = (n20 - n02) ** 2 + 4 * n11 ** 2
    h3 = (n30 - 3 * n12) ** 2 + (3 * n21 - n03) ** 2
    h4 = a ** 2 + b ** 2
    h5 = ((n30 - 3 * n12) * a * (a ** 2 - 3 * b ** 2)
          + (3 * n21 - n03) * b * (3 * a ** 2 - b ** 2))
    h6 = (n20 - n02) * (a ** 2 - b ** 2) + 4 * n11 * a * b
    h7 = ((3 * n21 - n03) * a * (a ** 2 - 3 * b ** 2)
          - (n30 - 3 * n12) * b * (3 * a ** 2 - b ** 2))
    theta = 0.5 * math.atan2(float(2 * mu[1, 1]), float(mu[2, 0] - mu[0, 2]))
    return [h1, h2, h3, h4, h5, h6, h7], theta, mu


def _close(value, expected, scale):
    return abs(value - expected) <= 1e-5 * scale + 1e-30


def _check_rounding():
    failures = []
    cases = [
        (fp32_from_int(1), FP32_ONE),
        (fp32_from_int(-2), 0xC0000000),
        (fp32_from_int(0), FP32_ZERO),
        (fp32_from_int((1 << 24) + 1), 0x4B800000),
        (fp32_from_int((1 << 24) + 3), 0x4B800002),
        (fp32_from_int((1 << 25) + 2), 0x4C000000),
        (fp32_from_int((1 << 25) + 6), 0x4C000002),
        (fp32_recip(1), FP32_ONE),
        (fp32_recip(3), 0x3EAAAAAB),
        (fp32_recip(7), 0x3E124925),
        (fp32_recip(1310720), 0x354CCCCD),
        (fp32_fma(FP32_ONE, FP32_ONE, fp32_neg(FP32_ONE)), FP32_ZERO),
        (fp32_fma(0x00800000, 0x3F000000, FP32_ZERO), FP32_ZERO),
        (fp32_fma(0x3F7FFFFF, 0x00800001, FP32_ZERO), 0x00800000),
        (fp32_fma(0x7F000000, 0x40000000, FP32_ZERO), FP32_MAX),
        (fp32_fma(0xFF000000, 0x40800000, FP32_ZERO), 0xFF7FFFFF),
        (fp32_fma(0x3F800001, 0x3F800001, fp32_neg(0x3F800002)), 0x28800000),
    ]
    for index, (got, expected) in enumerate(cases):
        if got != expected:
            failures.append("rounding case %d: %08x, expected %08x" % (index, got, expected))

    # Random products against Fraction rounding on the same rule
    seed = 12345
    for _ in range(2000):
        seed = (seed * 6364136223846793005 + 1442695040888963407) & ((1 << 64) - 1)
        a = ((seed >> 8) & 0x3FFFFFFF) + 0x20000000
        seed = (seed * 6364136223846793005 + 1442695040888963407) & ((1 << 64) - 1)
        b = ((seed >> 8) & 0x3FFFFFFF) + 0x20000000 | ((seed >> 60) & 1) << 31
        seed = (seed * 6364136223846793005 + 1442695040888963407) & ((1 << 64) - 1)
        c = ((seed >> 8) & 0x3FFFFFFF) + 0x20000000 | ((seed >> 61) & 1) << 31
        exact = fp32_to_fraction(a) * fp32_to_fraction(b) + fp32_to_fraction(c)
        got = fp32_fma(a, b, c)
        expected = _fraction_to_fp32(exact)
        if got != expected:
            failures.append("fma %08x %08x %08x: %08x, expected %08x"
                            % (a, b, c, got, expected))
            break
    return failures


def _fraction_to_fp32(value):
    """Independent rounding of a Fraction, for the self-check only."""
    if value == 0:
        return FP32_ZERO
    negative = value < 0
    value = abs(value)
    exponent = math.floor(math.log2(value))
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    scaled = value / Fraction(2) ** (exponent - FRAC_BITS)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept & 1):
        kept += 1
    if kept == 1 << (FRAC_BITS + 1):
        kept >>= 1
        exponent += 1
    sign = SIGN_BIT if negative else 0
    if exponent < EXP_MIN:
        return FP32_ZERO
    if exponent >= EXP_LIMIT:
        return sign | FP32_MAX
    return sign | ((exponent + EXP_BIAS) << FRAC_BITS) | (kept & 0x7FFFFF)


def _check_blob(name, pixels, ext_dirs=8, theta_exact=None, k_exact=None):
    failures = []
    moments, extents = record_from_pixels(pixels, ext_dirs)
    words = descriptor(moments, extents, 17, 0x5A, True, ext_dirs)
    if len(words) != 32 or any(not 0 <= w <= 0xFFFF for w in words):
        return ["%s: malformed descriptor" % name]

    n = len(pixels)
    if words[0] != 0xB85A or words[1] != 17:
        failures.append("%s: header words" % name)
    if words[2] | words[3] << 16 != n:
        failures.append("%s: area" % name)
    if words[4] | words[5] << 16 != sum(x for x, _ in pixels):
        failures.append("%s: sum of x" % name)
    if words[6] | words[7] << 16 != sum(y for _, y in pixels):
        failures.append("%s: sum of y" % name)
    xs = [x for x, _ in pixels]
    ys = [y for _, y in pixels]
    if words[14:16] != [2 * min(xs), 2 * max(xs)]:
        failures.append("%s: x extent" % name)
    if words[16:18] != [2 * min(ys), 2 * max(ys)]:
        failures.append("%s: y extent" % name)

    expected_hu, expected_theta, mu = _reference_hu(pixels)
    hu = [fp32_to_float(words[18 + 2 * i] | words[19 + 2 * i] << 16) for i in range(7)]
    # Odd-order terms cancel, so compare against the size of their parts
    scales = [abs(expected_hu[0]), expected_hu[0] ** 2, expected_hu[0] ** 3,
              expected_hu[0] ** 3, expected_hu[0] ** 6, expected_hu[0] ** 4,
              expected_hu[0] ** 6]
    for i in range(7):
        if not _close(hu[i], expected_hu[i], max(scales[i], abs(expected_hu[i]))):
            failures.append("%s: H%d = %r, expected %r" % (name, i + 1, hu[i], expected_hu[i]))

    theta = words[8] - 0x10000 if words[8] & 0x8000 else words[8]
    if theta_exact is not None:
        if theta != theta_exact:
            failures.append("%s: theta %d, expected %d" % (name, theta, theta_exact))
    else:
        # Inputs below 2^15 are not scaled up and lose accuracy, so only the
        # larger ones are held to the CORDIC's own error
        central = central_moments(moments)
        length = max(abs(central["Q"]).bit_length(), abs(central["C2"]).bit_length())
        error = (theta - expected_theta * 2 ** 14) % (PI / 2)
        error = min(error, PI / 2 - error)
        if length >= 16 and error > 2:
            failures.append("%s: theta %d, expected %.1f" % (name, theta, expected_theta * 2 ** 14))
    if k_exact is not None and words[9] != k_exact:
        failures.append("%s: box direction %d, expected %d" % (name, words[9], k_exact))
    k = words[9]
    k_perp = (k + ext_dirs // 2) % ext_dirs
    if words[10:14] != [extents[2 * k], extents[2 * k + 1],
                        extents[2 * k_perp], extents[2 * k_perp + 1]]:
        failures.append("%s: box extents" % name)
    return failures


def _self_check():
    failures = _check_rounding()

    # Single pixel: every invariant is +0 and the box lies along x
    failures += _check_blob("pixel", [(100, 200)], theta_exact=0, k_exact=0)
    moments, extents = record_from_pixels([(100, 200)])
    words = descriptor(moments, extents, 0, 0, False)
    if words[18:] != [0] * 14:
        failures.append("pixel: Hu words not +0")

    # Horizontal 2x1 bar: H1 = 1/8, H2 = 1/64, the rest 0. The CORDIC input
    # (1, 0) is scaled up to 20 bits, so theta lands one unit below zero by floor.
    failures += _check_blob("bar 2x1", [(10, 5), (11, 5)], theta_exact=-1, k_exact=0)
    moments, extents = record_from_pixels([(10, 5), (11, 5)])
    hu = hu_invariants(moments)
    if hu[0] != 0x3E000000 or hu[1] != 0x3C800000 or any(hu[2:]):
        failures.append("bar 2x1: exact invariants %s" % [hex(h) for h in hu])

    # Filled square of side 5: H1 = (a^2 - 1) / (6 a^2) = 4/25 = 0.16
    square = [(x, y) for x in range(40, 45) for y in range(60, 65)]
    failures += _check_blob("square 5", square, theta_exact=0, k_exact=0)
    moments, _ = record_from_pixels(square)
    if abs(fp32_to_float(hu_invariants(moments)[0]) - 0.16) > 1e-7:
        failures.append("square 5: H1")

    # Vertical bar, diagonal line, L shape and a triangle far from the origin
    failures += _check_blob("column", [(7, y) for y in range(30)], k_exact=4)
    failures += _check_blob("diagonal", [(x, x) for x in range(50)], k_exact=2)
    failures += _check_blob("anti-diagonal", [(1200 - x, 900 + x) for x in range(60)],
                            k_exact=6)
    failures += _check_blob("L shape", [(x, 3) for x in range(20)] + [(0, y) for y in range(4, 12)])
    triangle = [(1000 + x, 800 + y) for y in range(40) for x in range(y + 1)]
    failures += _check_blob("triangle", triangle)
    failures += _check_blob("triangle 6", triangle, ext_dirs=6)
    failures += _check_blob("triangle 10", triangle, ext_dirs=10)

    # Random clusters of pixels
    generator = random.Random(7)
    for index in range(30):
        cx = generator.randint(0, 1279)
        cy = generator.randint(0, 1023)
        spread = generator.choice([2, 5, 20, 80])
        pixels = {(min(1279, max(0, cx + generator.randint(-spread, spread))),
                   min(1023, max(0, cy + generator.randint(-spread // 2, spread))))
                  for _ in range(generator.randint(3, 60))}
        failures += _check_blob("cluster %d" % index, sorted(pixels))

    # Whole frame: widths at their limits, theta along x
    full = record_moments_of_rectangle(0, 1279, 0, 1023)
    words = descriptor(full, [0] * 16, 1023, 255, True)
    if words[2] | words[3] << 16 != 1280 * 1024:
        failures.append("frame: area")
    if words[9] != 0 or fp32_to_float(words[18] | words[19] << 16) <= 0:
        failures.append("frame: box or H1")

    for line in failures:
        print("FAIL", line)
    print("%s: %d failures" % ("feature model self-check", len(failures)))
    return 1 if failures else 0


def record_moments_of_rectangle(x0, x1, y0, y1):
    """Raw moments of a filled rectangle, by closed-form sums."""
    def powers(low, high):
        return [sum(v ** p for v in range(low, high + 1)) for p in range(4)]
    sx = powers(x0, x1)
    sy = powers(y0, y1)
    return [sx[0] * sy[0], sx[1] * sy[0], sx[0] * sy[1], sx[2] * sy[0], sx[1] * sy[1],
            sx[0] * sy[2], sx[3] * sy[0], sx[2] * sy[1], sx[1] * sy[2], sx[0] * sy[3]]


if __name__ == "__main__":
    sys.exit(_self_check())
