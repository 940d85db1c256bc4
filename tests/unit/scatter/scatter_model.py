from math import comb

ANGULAR_FUNCTIONS = 16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def fix2bf(value, lsb_bits):
    if value == 0:
        return 0
    magnitude = abs(value)
    p = magnitude.bit_length() - 1
    if p >= 7:
        frac = (magnitude >> (p - 7)) & 127
    else:
        frac = (magnitude << (7 - p)) & 127
    exponent = p - lsb_bits + 127
    if exponent <= 0:
        return 0
    if exponent >= 255:
        exponent = 254
        frac = 127
    return ((1 if value < 0 else 0) << 15) | (exponent << 7) | frac


def gm(grad, value, lsb_bits):
    exponent = (grad >> 7) & 255
    if exponent == 0 or value == 0:
        return 0
    product = abs(value) * (128 | (grad & 127))
    shift = exponent - 134 - lsb_bits + 16
    if shift >= 0:
        product <<= min(shift, 16)
    else:
        product >>= -shift
    negative = (grad >> 15) & 1 != (1 if value < 0 else 0)
    return -product if negative else product


def row_values(words):
    """The 48 values of an angular row from its three words, as stored (unsigned 16-bit)."""
    return [(words[w] >> (16 * n)) & 0xFFFF for w in range(3) for n in range(16)]


def row_fields(words):
    values = row_values(words)
    X = [[signed(values[5 * a + n], 16) for n in range(5)] for a in range(2)]
    Y = [[[signed(values[10 + 12 * a + 3 * n + c], 16) for c in range(3)] for n in range(4)]
         for a in range(2)]
    Rp = [signed(values[34 + a], 16) for a in range(2)]
    R = [values[36 + a] for a in range(2)]
    ir = values[38]
    return X, Y, Rp, R, ir


def angular_force(words, grads, product=gm, stats=None):
    """Angular part of s and V of one member, by the scatter arithmetic of the numerics."""
    X, Y, Rp, R, ir = row_fields(words)
    s = 0
    v = [0, 0, 0]
    for a in range(2):
        SP = 0
        SQ = 0
        VD = [0, 0, 0]
        for l in range(2):
            lam = 1 if l == 0 else -1
            for z in range(4):
                zeta = z + 1
                g = grads[48 + 8 * a + 4 * l + z]
                PX = sum(lam ** n * comb(zeta, n) * X[a][n] for n in range(zeta + 1))
                QX = sum(lam ** n * zeta * comb(zeta - 1, n - 1) * X[a][n] for n in range(1, zeta + 1))
                SP += product(g, PX, 10 + z)
                SQ += product(g, QX, 10 + z)
                for c in range(3):
                    DY = sum(lam ** (n + 1) * zeta * comb(zeta - 1, n) * Y[a][n][c] for n in range(zeta))
                    VD[c] += product(g, DY, 10 + z)
        Rr = min((R[a] * ir) >> 13, 65535)
        if stats is not None:
            stats["rr_limited"] += Rr == 65535
        s += ((SP * Rp[a]) >> 11) - ((SQ * Rr) >> 15)
        for c in range(3):
            v[c] += (VD[c] * Rr) >> 15
    return s, v


def descriptor_word(radial_sums, angular_sums):
    word = 0
    for i, value in enumerate(list(radial_sums) + list(angular_sums)):
        word |= fix2bf(value, 16) << (16 * i)
    return word


def record_force(radial_word, rows, grads, stats=None, product=gm):
    if not (radial_word >> 242) & 1:
        return (0, 0, 0)
    element = (radial_word >> 240) & 3
    s = 0
    for k in range(12):
        s += product(grads[12 * element + k], signed(radial_word >> (16 * k), 16), 11)
    unit = [signed(radial_word >> (192 + 16 * c), 16) for c in range(3)]
    v = [0, 0, 0]
    if (radial_word >> 243) & 1:
        s_angular, v = angular_force(rows[(radial_word >> 244) & 31], grads, product, stats)
        s += s_angular
    sc = clamp32(s)
    force = tuple(clamp32(-(((sc * unit[c]) >> 14) + v[c])) for c in range(3))
    if stats is not None:
        stats["records"] += 1
        stats["s_clamped"] += sc != s
        stats["f_clamped"] += any(f in (-(1 << 31), (1 << 31) - 1) for f in force)
    return force


def energy_beat(energy, tag, count, overflow_total, overflow_angular, element):
    return ((energy & 0xFFFFFFFF) | (tag << 32) | (count << 48) | (overflow_total << 54)
            | (overflow_angular << 55) | (element << 56))


def force_beat(index, force):
    beat = index << 96
    for c in range(3):
        beat |= (force[c] & 0xFFFFFFFF) << (32 * c)
    return beat
