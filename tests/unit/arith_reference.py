"""Arithmetic reference for the array and flush unit tests"""

from fractions import Fraction

import numpy

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
MASK64 = (1 << 64) - 1


def decode_e4m3(code):
    """Return (sign, significand, exponent, nan) with value significand * 2^(exponent-10)."""
    sign = code >> 7
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    nan = (code & 0x7F) == 0x7F
    if exponent == 0:
        return sign, mantissa, 1, nan
    return sign, 8 + mantissa, exponent, nan


def decode_e5m2(code):
    """Return (sign, significand, exponent, inf, nan) with value significand * 2^(exponent-17)."""
    sign = code >> 7
    exponent = (code >> 2) & 0x1F
    mantissa = code & 0x3
    infinite = exponent == 31 and mantissa == 0
    nan = exponent == 31 and mantissa != 0
    if exponent == 0:
        return sign, mantissa, 1, infinite, nan
    return sign, 4 + mantissa, exponent, infinite, nan


def product(feature, gradient):
    """Return (term in units of 2^-25, nan, pos_inf, neg_inf) for one pair of codes."""
    f_sign, f_sig, f_exp, f_nan = decode_e4m3(feature)
    g_sign, g_sig, g_exp, g_inf, g_nan = decode_e5m2(gradient)
    negative = f_sign ^ g_sign
    if f_nan or g_nan:
        return 0, True, False, False
    if g_inf:
        if f_sig == 0:
            return 0, True, False, False
        return 0, False, not negative, bool(negative)
    term = (f_sig * g_sig) << (f_exp + g_exp - 2)
    return (-term if negative else term), False, False, False


def wrap64(value):
    """Two's-complement wrap to a signed 64-bit integer."""
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


def round_binary32(value):
    """Round a non-negative Fraction once to binary32, nearest even; return the magnitude bits."""
    if value == 0:
        return 0
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    if exponent < -126:
        quantum = Fraction(2) ** -149
    else:
        quantum = Fraction(2) ** (exponent - 23)
    scaled = value / quantum
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if exponent < -126:
        return whole
    if whole == 1 << 24:
        exponent += 1
        whole = 1 << 23
    if exponent + 127 >= 255:
        return POSITIVE_INFINITY
    return ((exponent + 127) << 23) | (whole - (1 << 23))


def fix2fp(accumulator, scale, flags):
    """Convert one element: accumulator (signed 64-bit), scale (signed 8-bit), flags (nan, pos_inf, neg_inf)."""
    nan, pos_inf, neg_inf = flags
    if nan or (pos_inf and neg_inf):
        return CANONICAL_NAN
    if pos_inf:
        return POSITIVE_INFINITY
    if neg_inf:
        return NEGATIVE_INFINITY
    if accumulator == 0:
        return 0
    magnitude = round_binary32(Fraction(abs(accumulator)) * Fraction(2) ** (scale - 25))
    return magnitude | (0x80000000 if accumulator < 0 else 0)


def fix2fp_by_float(accumulator, scale):
    """Second opinion for |accumulator| < 2^53, where a double holds the value exactly."""
    exact = float(accumulator) * 2.0 ** (scale - 25)
    with numpy.errstate(over="ignore", under="ignore"):
        return int(numpy.float32(exact).view(numpy.uint32))


def bits_to_fraction(bits):
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0:
        value = Fraction(mantissa) * Fraction(2) ** -149
    else:
        value = Fraction(mantissa | 0x800000) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


def fp32_add(a_bits, b_bits):
    """IEEE 754 binary32 addition, nearest even, with the canonical NaN."""
    with numpy.errstate(over="ignore", invalid="ignore"):
        total = numpy.array([a_bits], dtype=numpy.uint32).view(numpy.float32) + \
            numpy.array([b_bits], dtype=numpy.uint32).view(numpy.float32)
    if numpy.isnan(total[0]):
        return CANONICAL_NAN
    return int(total.view(numpy.uint32)[0])


def fp32_add_exact(a_bits, b_bits):
    """Second opinion on finite operands: exact sum, one rounding, IEEE zero signs."""
    total = bits_to_fraction(a_bits) + bits_to_fraction(b_bits)
    if total == 0:
        return 0x80000000 if (a_bits >> 31) and (b_bits >> 31) else 0
    magnitude = round_binary32(abs(total))
    return magnitude | (0x80000000 if total < 0 else 0)


def is_finite(bits):
    return (bits >> 23) & 0xFF != 0xFF
