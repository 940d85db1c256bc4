#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.nnp_model import triplet_stage  # noqa: E402

MASK16 = (1 << 16) - 1

# Angular set sizes in atom order, every size from 0 to 20. The runs of 20 measure the steady state, the
# small ones the hand-over between atoms and the forwarding at the end of an atom.
PLAN = [0, 1, 2, 3, 4, 19, 20, 20, 20, 20, 20, 3, 20, 0, 1, 5, 20, 2, 7, 20, 20, 6, 19, 20,
        1, 1, 2, 2, 0, 4, 3, 20, 8, 20, 20, 12, 13, 20, 20, 20, 9, 10, 11, 14, 15, 16, 17, 18, 20, 20]
HARSH = {8, 16, 23, 33}


def unit_vector(rng, near=None, scale=16384):
    if near is None:
        while True:
            x, y, z = (rng.gauss(0, 1) for _ in range(3))
            norm = math.sqrt(x * x + y * y + z * z)
            if norm > 1e-3:
                break
    else:
        x, y, z = (v + rng.gauss(0, 0.01) for v in near)
        norm = math.sqrt(x * x + y * y + z * z)
    return [max(-32768, min(32767, round(v / norm * scale))) for v in (x, y, z)]


def make_member(rng, harsh, direction):
    # Vectors of norm 2 are out of range for the pair stage, but drive the cosine limit and the row
    # saturation, which unit vectors never reach.
    if harsh:
        u = unit_vector(rng, direction, 32767)
        return SimpleNamespace(ux=u[0], uy=u[1], uz=u[2], ir=rng.choice([8192, 8191, 1024]),
                               R=[rng.randint(60000, 65535) for _ in range(2)],
                               Rp=[rng.choice([-32768, 32767, rng.randint(-32768, 32767)]) for _ in range(2)])
    u = unit_vector(rng)
    return SimpleNamespace(ux=u[0], uy=u[1], uz=u[2], ir=rng.randint(1024, 8192),
                           R=[rng.randint(0, 65535) for _ in range(2)],
                           Rp=[rng.randint(-32768, 32767) for _ in range(2)])


def pack_member(member):
    fields = [member.ux, member.uy, member.uz, member.ir, member.R[0], member.R[1], member.Rp[0], member.Rp[1]]
    return sum((value & MASK16) << (16 * index) for index, value in enumerate(fields))


def pack_words(values, width):
    return sum((value & ((1 << width) - 1)) << (width * index) for index, value in enumerate(values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    headers, terms, radial, radial_index, rows, sums = [], [], [], [], [], []
    saturations = 0
    for number, count in enumerate(PLAN):
        direction = rng.choice([(1, 0, 0), (-1, 0, 0), (0, 1, 0)])
        members = [make_member(rng, number in HARSH, direction) for _ in range(count)]
        result = triplet_stage(SimpleNamespace(records=members, members=list(range(count))))
        saturations += result.saturations
        records = rng.randint(max(count, 1), 32)
        headers.append(count | (records << 8))
        terms.extend(pack_member(member) for member in members)
        for row in result.rows:
            rows.extend(pack_words(row[16 * w:16 * w + 16], 16) for w in range(3))
        order = list(range(records))
        rng.shuffle(order)
        for record in order:
            radial.append(rng.getrandbits(249))
            radial_index.append(record)
        sums.append(pack_words(result.GA, 27))

    def write(name, values, digits):
        (out / name).write_text("".join(f"{value:0{digits}x}\n" for value in values))

    write("headers.mem", headers, 4)
    write("terms.mem", terms, 32)
    write("radial.mem", radial, 64)
    write("radial_index.mem", radial_index, 2)
    write("rows.mem", rows, 64)
    write("sums.mem", sums, 108)
    (out / "counts.txt").write_text(f"{len(PLAN)} {len(terms)} {len(radial)} {saturations}\n")
    print(f"atoms {len(PLAN)} terms {len(terms)} radial {len(radial)} rows {len(rows)} saturations {saturations}")


if __name__ == "__main__":
    main()
