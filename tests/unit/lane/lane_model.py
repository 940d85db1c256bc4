#!/usr/bin/env python3
import argparse
import os
import random

ONE = 0x3F80
MASK48 = (1 << 48) - 1


def wrap48(value):
    value &= MASK48
    return value - (1 << 48) if value >> 47 else value


def clamp(value, low, high):
    return max(low, min(high, value))


def mul_align(a, b):
    exponent_a = (a >> 7) & 0xFF
    exponent_b = (b >> 7) & 0xFF
    if exponent_a == 0 or exponent_b == 0:
        return 0
    magnitude = (128 | (a & 0x7F)) * (128 | (b & 0x7F))
    shift = exponent_a + exponent_b - 244
    if shift >= 0:
        value = magnitude << min(shift, 24)
    elif -shift >= 16:
        value = 0
    else:
        value = magnitude >> -shift
    return -value if (a ^ b) & 0x8000 else value


def fix2bf(value, lsb):
    if value == 0:
        return 0
    magnitude = abs(value)
    position = magnitude.bit_length() - 1
    if position >= 7:
        fraction = (magnitude >> (position - 7)) & 0x7F
    else:
        fraction = (magnitude << (7 - position)) & 0x7F
    exponent = position - lsb + 127
    if exponent <= 0:
        return 0
    if exponent >= 255:
        exponent, fraction = 254, 0x7F
    return (0x8000 if value < 0 else 0) | (exponent << 7) | fraction


def activation(accumulator):
    z = clamp(wrap48(accumulator) >> 11, -32768, 32767)
    if z >= 16384:
        f, fp = 8192, 0
    elif z <= -16384:
        f, fp = -8192, 0
    else:
        f = z - ((z * abs(z)) >> 15)
        fp = 8192 - (abs(z) >> 1)
    return fix2bf(f, 13), fix2bf(fp, 13)


def layer(weights, biases, inputs):
    values, derivatives = [], []
    for n in range(len(biases)):
        accumulator = mul_align(biases[n], ONE)
        for i, x in enumerate(inputs):
            accumulator += mul_align(weights[i][n], x)
        value, derivative = activation(accumulator)
        values.append(value)
        derivatives.append(derivative)
    return values, derivatives


def network(net, x):
    """Energy and the 64 descriptor gradients of one atom."""
    h1, fp1 = layer(net["w1"], net["b1"], x)
    h2, fp2 = layer(net["w2"], net["b2"], h1)
    accumulator = mul_align(net["b3"], ONE)
    for j in range(48):
        accumulator += mul_align(net["w3"][j], h2[j])
    energy = clamp(wrap48(accumulator) >> 8, -(1 << 31), (1 << 31) - 1)
    d2 = [fix2bf(mul_align(net["w3"][j], fp2[j]), 24) for j in range(48)]
    d1 = []
    for i in range(48):
        g1 = fix2bf(wrap48(sum(mul_align(net["w2"][i][n], d2[n]) for n in range(48))), 24)
        d1.append(fix2bf(mul_align(g1, fp1[i]), 24))
    gradients = []
    for i in range(64):
        gradients.append(fix2bf(wrap48(sum(mul_align(net["w1"][i][n], d1[n]) for n in range(48))), 24))
    return energy, gradients


def logical_words(net, columns):
    """Logical weight words of one element, each a list of `columns` BF16 values."""
    passes = 48 // columns
    words = []
    for p in range(passes):
        for i in range(64):
            words.append([net["w1"][i][columns * p + c] for c in range(columns)])
    for p in range(passes):
        for i in range(48):
            words.append([net["w2"][i][columns * p + c] for c in range(columns)])
    for q in range(passes):
        words.append([net["w3"][columns * q + c] for c in range(columns)])
    for p in range(passes):
        words.append([net["b1"][columns * p + c] for c in range(columns)])
    for p in range(passes):
        words.append([net["b2"][columns * p + c] for c in range(columns)])
    words.append([net["b3"]] + [0] * (columns - 1))
    return words


def pack(nets, columns):
    """SRAM writes (address, 128-bit data) that load every element's words."""
    physical = {}
    for element, net in enumerate(nets):
        bit = 256 * 346 * element
        for word in logical_words(net, columns):
            for value in word:
                index, offset = divmod(bit, 256)
                physical[index] = physical.get(index, 0) | (value << offset)
                bit += 16
        assert bit <= 256 * 346 * (element + 1)
    writes = []
    for index in sorted(physical):
        for half in range(2):
            sram = 2 * (index // 256) + half
            address = (sram << 8) | (index % 256)
            writes.append((address, (physical[index] >> (128 * half)) & ((1 << 128) - 1)))
    return writes


def random_bf16(rng, low, high, zero_share=0.04):
    """Random BF16 with exponent mostly in low..high, and a few zeros and outliers."""
    draw = rng.random()
    if draw < zero_share:
        return rng.choice([0, 0x8000, rng.randrange(0x80)])
    if draw < zero_share + 0.02:
        exponent = rng.randrange(1, low)
    elif draw < zero_share + 0.03:
        exponent = rng.randrange(high, min(high + 20, 255))
    else:
        exponent = rng.randrange(low, high + 1)
    return (rng.randrange(2) << 15) | (exponent << 7) | rng.randrange(128)


def random_network(rng, scale, output_low=118, output_high=126):
    return {
        "w1": [[random_bf16(rng, 117 + scale, 124 + scale) for _ in range(48)] for _ in range(64)],
        "b1": [random_bf16(rng, 118, 126) for _ in range(48)],
        "w2": [[random_bf16(rng, 118 + scale, 125 + scale) for _ in range(48)] for _ in range(48)],
        "b2": [random_bf16(rng, 118, 126) for _ in range(48)],
        "w3": [random_bf16(rng, output_low, output_high) for _ in range(48)],
        "b3": random_bf16(rng, 118, 128),
    }


def random_descriptor(rng):
    return [random_bf16(rng, 112, 128, zero_share=0.1) for _ in range(64)]


def beats(energy, gradients):
    result = []
    for b in range(4):
        value = 0
        for k in range(16):
            value |= gradients[16 * b + k] << (16 * k)
        result.append(value)
    result.append(energy & 0xFFFFFFFF)
    return result


def main():
    parser = argparse.ArgumentParser(
        description="Test vectors for the lane testbench, from the network arithmetic "
                    "of the Numerics document (sections Network and Weight packing).")
    parser.add_argument("--columns", type=int, default=16, choices=[6, 8, 12, 16])
    parser.add_argument("--atoms", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    # Element 3 has large output weights, so its energy reaches the 32-bit clamp
    nets = [random_network(rng, 0), random_network(rng, 1), random_network(rng, -1),
            random_network(rng, 2, 134, 142)]
    writes = pack(nets, args.columns)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "weights.mem"), "w") as stream:
        for address, data in writes:
            stream.write(f"{address:03x}{data:032x}\n")

    elements = [a % 4 for a in range(args.atoms)]
    rng.shuffle(elements)
    with open(os.path.join(args.out, "atoms.mem"), "w") as atoms, \
         open(os.path.join(args.out, "expect.mem"), "w") as expect:
        for element in elements:
            x = random_descriptor(rng)
            word = sum(value << (16 * i) for i, value in enumerate(x))
            atoms.write(f"{element:x}{word:0256x}\n")
            energy, gradients = network(nets[element], x)
            for beat in beats(energy, gradients):
                expect.write(f"{beat:064x}\n")
    with open(os.path.join(args.out, "counts.txt"), "w") as stream:
        stream.write(f"+writes={len(writes)} +atoms={args.atoms}\n")


if __name__ == "__main__":
    main()
