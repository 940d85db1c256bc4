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
        row = rows[(radial_word >> 244) & 31]
        for m in range(16):
            s += product(grads[48 + m], signed(row[0] >> (16 * m), 16), 8)
            for c in range(3):
                v[c] += product(grads[48 + m], signed(row[1 + c] >> (16 * m), 16), 8)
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
