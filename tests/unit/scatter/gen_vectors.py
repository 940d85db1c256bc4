import argparse
import os
import random
import sys
from types import SimpleNamespace

from scatter_model import descriptor_word, energy_beat, fix2bf, force_beat, record_force, row_values, signed

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import nnp_model  # noqa: E402

MAX_RECORDS = 32
MAX_ROWS = 20


def random_sum(rng, bits):
    kind = rng.random()
    if kind < 0.1:
        return 0
    if kind < 0.2:
        return rng.randrange(1, 256)
    return rng.randrange(0, 1 << rng.randrange(1, bits + 1))


def random_angular_sum(rng):
    kind = rng.random()
    if kind < 0.15:
        return -rng.randrange(1, 64)
    if kind < 0.2:
        return rng.choice([-(1 << 26), (1 << 26) - 1, -1])
    if kind < 0.3:
        return -rng.randrange(0, 1 << rng.randrange(1, 27))
    return random_sum(rng, 26)


def random_row(rng):
    values = [random_int16(rng) for _ in range(36)]
    for _ in range(3):
        kind = rng.random()
        if kind < 0.1:
            values.append(rng.choice([0, 0xFFFF]))
        elif kind < 0.4:
            values.append(rng.randrange(1 << rng.randrange(1, 17)))
        else:
            values.append(rng.randrange(1 << 16))
    values += [0] * 9
    return [sum(values[16 * w + n] << (16 * n) for n in range(16)) for w in range(3)]


def random_grad(rng, style):
    if style == "wild":
        return rng.randrange(0, 1 << 16)
    if rng.random() < 0.05:
        return rng.choice([0x0000, 0x8000, 0x0001, 0x807F])
    exponent = rng.randrange(95, 125) if style == "normal" else rng.randrange(110, 136)
    return (rng.randrange(2) << 15) | (exponent << 7) | rng.randrange(128)


def random_int16(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice([0, 0x8000, 0x7FFF, 0xFFFF])
    if kind < 0.3:
        return rng.randrange(-256, 256) & 0xFFFF
    return rng.randrange(0, 1 << 16)


def reference_forces(radial_words, rows, grads):
    """Forces of the reference model, from the words as the scatter reads them."""
    records = []
    for word in radial_words:
        records.append(SimpleNamespace(
            in_rad=bool((word >> 242) & 1), element=(word >> 240) & 3,
            dg=[signed(word >> (16 * k), 16) for k in range(12)],
            ux=signed(word >> 192, 16), uy=signed(word >> 208, 16), uz=signed(word >> 224, 16),
            member=bool((word >> 243) & 1), ang_index=(word >> 244) & 31))
    values = []
    for row in rows:
        unsigned = row_values(row)
        values.append([signed(v, 16) for v in unsigned[:36]] + unsigned[36:])
    triplets = nnp_model.TripletResult(Z=None, GA=None, rows=values, saturations=0)
    return nnp_model.force_scatter(SimpleNamespace(records=records), triplets, grads)


def make_atom(rng, full, stats):
    count = MAX_RECORDS if full else rng.choice([0, 1, 2, 5, 13, 20, 21, 31, 32, rng.randrange(33)])
    style = rng.choice(["normal", "normal", "normal", "large", "wild"])
    element = rng.randrange(4)
    tag = rng.randrange(1 << 16)
    radial_words = []
    rows = []
    for r in range(count):
        in_rad = full or rng.random() < 0.8
        neighbor = rng.randrange(4)
        word = (neighbor << 240)
        if in_rad:
            word |= 1 << 242
            for k in range(12):
                word |= random_int16(rng) << (16 * k)
            for c in range(3):
                word |= random_int16(rng) << (192 + 16 * c)
            in_ang = (r < MAX_ROWS) if full else rng.random() < 0.7
            if in_ang and len(rows) < MAX_ROWS:
                word |= (1 << 243) | (len(rows) << 244)
                rows.append(random_row(rng))
        radial_words.append(word)
    overflow_total = 0 if full else rng.randrange(2)
    overflow_angular = 0 if full else rng.randrange(2)
    radial_sums = [random_sum(rng, 22) for _ in range(48)]
    angular_sums = [random_angular_sum(rng) for _ in range(16)]
    grads = [random_grad(rng, style) for _ in range(64)]
    energy = rng.randrange(1 << 32)
    beats = [energy_beat(energy, tag, count, overflow_total, overflow_angular, element)]
    forces = reference_forces(radial_words, rows, grads)
    if forces != [record_force(word, rows, grads, stats) for word in radial_words]:
        raise SystemExit("forces of the reference model differ from the scatter model")
    beats += [force_beat(r, force) for r, force in enumerate(forces)]
    for value in radial_sums + angular_sums:
        if fix2bf(value, 16) != nnp_model.fix2bf(value, 16):
            raise SystemExit(f"FIX2BF of {value} differs from the reference model")
    header = (tag | (count << 16) | (element << 22) | (overflow_total << 24)
              | (overflow_angular << 25) | (len(rows) << 26))
    return {
        "header": header,
        "radial_sums": radial_sums,
        "angular_sums": angular_sums,
        "descriptor": descriptor_word(radial_sums, angular_sums),
        "radial_words": radial_words + [0] * (MAX_RECORDS - count),
        "rows": rows + [[0] * 3] * (MAX_ROWS - len(rows)),
        "grads": grads,
        "energy": energy,
        "beats": beats + [0] * (MAX_RECORDS + 1 - len(beats)),
    }


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--atoms", type=int, default=160)
    parser.add_argument("--full", type=int, default=12)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stats = {"records": 0, "s_clamped": 0, "f_clamped": 0, "rr_limited": 0}
    atoms = [make_atom(rng, a >= args.atoms, stats) for a in range(args.atoms + args.full)]
    print(f"records in cutoff {stats['records']}, s clamped {stats['s_clamped']}, "
          f"force clamped {stats['f_clamped']}, Rr limited {stats['rr_limited']}")
    os.makedirs(args.out, exist_ok=True)

    write_hex(os.path.join(args.out, "header.hex"), [a["header"] for a in atoms], 32)
    write_hex(os.path.join(args.out, "radial_sums.hex"),
              [sum(v << (22 * i) for i, v in enumerate(a["radial_sums"])) for a in atoms], 1056)
    write_hex(os.path.join(args.out, "tri_sums.hex"),
              [sum((v & ((1 << 27) - 1)) << (27 * i) for i, v in enumerate(a["angular_sums"])) for a in atoms], 432)
    write_hex(os.path.join(args.out, "descriptor.hex"), [a["descriptor"] for a in atoms], 1024)
    write_hex(os.path.join(args.out, "radial_words.hex"),
              [w for a in atoms for w in a["radial_words"]], 256)
    write_hex(os.path.join(args.out, "rows.hex"),
              [w for a in atoms for row in a["rows"] for w in row], 256)
    grad_beats = []
    for a in atoms:
        for b in range(4):
            grad_beats.append(sum(g << (16 * i) for i, g in enumerate(a["grads"][16 * b:16 * b + 16])))
        grad_beats.append(a["energy"])
    write_hex(os.path.join(args.out, "grad_beats.hex"), grad_beats, 256)
    write_hex(os.path.join(args.out, "beats.hex"), [b for a in atoms for b in a["beats"]], 128)
    with open(os.path.join(args.out, "atoms.txt"), "w") as handle:
        handle.write(f"{len(atoms)} {args.atoms}\n")


if __name__ == "__main__":
    main()
