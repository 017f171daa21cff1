import math

ACC_BITS = 40


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parts(entry):
    return signed(entry >> 16, 16), signed(entry, 16)


def entry(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def dot(init, init_use, init_conj, init_negate, init_shift, terms):
    acc_re = 0
    acc_im = 0
    if init_use:
        c_re, c_im = parts(init)
        if init_conj:
            c_im = -c_im
        sign = -1 if init_negate else 1
        acc_re = sign * (c_re << init_shift)
        acc_im = sign * (c_im << init_shift)
    for a, b, b_conj, negate, skip in terms:
        if skip:
            continue
        a_re, a_im = parts(a)
        b_re, b_im = parts(b)
        if b_conj:
            b_im = -b_im
        sign = -1 if negate else 1
        acc_re += sign * (a_re * b_re - a_im * b_im)
        acc_im += sign * (a_re * b_im + a_im * b_re)
    return signed(acc_re, ACC_BITS), signed(acc_im, ACC_BITS)


def round_part(value, shift):
    half = 1 << (shift - 1) if shift > 0 else 0
    quotient = (value + half) >> shift
    return max(-32768, min(32767, quotient))


def scale_part(value, y, n, k0):
    return round_part(value * y, k0 - n)


def seed(index):
    if index < 16:
        return 0
    return math.floor(2 ** 14 / math.sqrt((index + 0.5) / 64) + 0.5)


SEED = [seed(index) for index in range(64)]


def rsqrt(pivot, floor):
    floor = floor if floor else 1
    clamped = pivot <= floor
    p = floor if clamped else pivot
    n = max(k for k in range(8) if p * 4 ** k < 1 << 16)
    m = p * 4 ** n
    y0 = SEED[m >> 10]
    s = (y0 * y0) >> 14
    t = (m * s) >> 16
    w = max(3 * 2 ** 14 - t, 0)
    y = min((y0 * w + 2 ** 14) >> 15, 65535)
    return y, n, int(clamped)
