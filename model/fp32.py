import math
import struct

MASK = 0xFFFFFFFF
QNAN = 0x7FC00000
POS_ZERO = 0x00000000
POS_INF = 0x7F800000
ONE = 0x3F800000
HALF = 0x3F000000

_NORMAL = 0
_ZERO = 1
_INF = 2
_NAN = 3


def _unpack(x):
    sign = x >> 31
    field = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if field == 0xFF:
        return sign, (_NAN if fraction else _INF), 0, 0
    if field == 0:
        return sign, _ZERO, 0, 0
    return sign, _NORMAL, fraction | 0x800000, field - 150


def pack(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0) to binary32."""
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        mantissa = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and mantissa & 1):
            mantissa += 1
            if mantissa == 1 << 24:
                mantissa >>= 1
                shift += 1
        exponent += shift
    else:
        mantissa = magnitude << (24 - width)
        exponent -= 24 - width
    field = exponent + 150

    # flush below the smallest normal, after rounding
    if field < 1:
        return sign << 31
    if field > 254:
        return (sign << 31) | POS_INF
    return (sign << 31) | (field << 23) | (mantissa & 0x7FFFFF)


def fma(a, b, c, neg_prod=0, neg_add=0):
    sign_a, kind_a, mant_a, exp_a = _unpack(a)
    sign_b, kind_b, mant_b, exp_b = _unpack(b)
    sign_c, kind_c, mant_c, exp_c = _unpack(c)
    sign_p = sign_a ^ sign_b ^ neg_prod
    sign_c ^= neg_add

    # SPECIAL OPERANDS
    if kind_a == _NAN or kind_b == _NAN or kind_c == _NAN:
        return QNAN
    product_zero = kind_a == _ZERO or kind_b == _ZERO
    product_inf = kind_a == _INF or kind_b == _INF
    if product_inf:
        if product_zero:
            return QNAN
        if kind_c == _INF and sign_c != sign_p:
            return QNAN
        return (sign_p << 31) | POS_INF
    if kind_c == _INF:
        return (sign_c << 31) | POS_INF
    if product_zero:
        if kind_c == _ZERO:
            return (sign_p & sign_c) << 31
        return (sign_c << 31) | (c & 0x7FFFFFFF)

    # EXACT SUM
    product = mant_a * mant_b
    exp_p = exp_a + exp_b
    if kind_c == _ZERO:
        return pack(sign_p, product, exp_p)
    low = min(exp_p, exp_c)
    term_p = product << (exp_p - low)
    term_c = mant_c << (exp_c - low)
    total = (-term_p if sign_p else term_p) + (-term_c if sign_c else term_c)
    if total == 0:
        return POS_ZERO
    if total < 0:
        return pack(1, -total, low)
    return pack(0, total, low)


def mul(a, b):
    return fma(a, b, POS_ZERO, 0, 1)


def add(a, b):
    return fma(a, ONE, b, 0, 0)


def sub(a, b):
    return fma(a, ONE, b, 0, 1)


def rcp(x):
    sign, kind, mant, exp = _unpack(x)
    if kind == _NAN:
        return QNAN
    if kind == _ZERO:
        return (sign << 31) | POS_INF
    if kind == _INF:
        return sign << 31
    quotient, remainder = divmod(1 << 62, mant)
    return pack(sign, (quotient << 1) | (remainder != 0), -exp - 63)


# RSQRT SEED TABLE
def _seed(index):
    q = index >> 6
    j = index & 0x3F

    # x_mid = (129 + 2j) / 128 * (1 + q); seed = round half up of 65536 / sqrt(x_mid)
    numerator = 4 * (65536 ** 2) * 128
    denominator = (129 + 2 * j) * (1 + q)
    t = math.isqrt(numerator // denominator) // 2 + 2
    while (2 * t - 1) ** 2 * denominator > numerator:
        t -= 1
    return t


RSQRT_SEED = tuple(_seed(i) for i in range(128))


def rsqrt(s):
    _, kind, _, _ = _unpack(s)
    if kind == _NAN:
        return QNAN
    if kind == _ZERO:
        return POS_INF
    if kind == _INF:
        return POS_ZERO
    field = (s >> 23) & 0xFF
    fraction = s & 0x7FFFFF
    exponent = field - 127
    q = exponent & 1
    if q:
        x = (1 << 24) | (fraction << 1)
    else:
        x = (1 << 23) | fraction
    y0 = RSQRT_SEED[(q << 6) | (fraction >> 17)]
    a = (y0 * y0) >> 16
    b = (x * a) >> 23
    c = 3 * 65536 - b
    y1 = (y0 * c) >> 17
    return pack(0, y1, -16 - (exponent - q) // 2)


# COMPARE AND CONVERT
def key(x):
    if x >> 31:
        return ~x & MASK
    return x | 0x80000000


def is_nan(x):
    return (x & 0x7FFFFFFF) > POS_INF


def is_nan_or_inf(x):
    return (x & 0x7F800000) == 0x7F800000


def is_positive(x):
    """Sign 0, not zero and not NaN; a subnormal counts as zero."""
    return (x >> 31) == 0 and (x & 0x7F800000) != 0 and not is_nan(x)


def from_int(value):
    if value == 0:
        return POS_ZERO
    if value < 0:
        return pack(1, -value, 0)
    return pack(0, value, 0)


def from_float(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def to_float(x):
    return struct.unpack('<f', struct.pack('<I', x & MASK))[0]
