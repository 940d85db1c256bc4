#!/usr/bin/env python3
import argparse
import math
import random
from pathlib import Path

MASK16 = (1 << 16) - 1


def clamp16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= MASK16
    return value - (1 << 16) if value & 0x8000 else value


def triplet(pair_j, pair_k):
    """Return T[16], sj[16], sk[16], vj[16][3], vk[16][3] of one triplet."""
    uj, uk = pair_j["u"], pair_k["u"]
    c = (uj[0] * uk[0] + uj[1] * uk[1] + uj[2] * uk[2]) >> 14
    c = max(-16384, min(16384, c))
    powers = []
    for lam in range(2):
        b = (16384 + c) >> 1 if lam == 0 else (16384 - c) >> 1
        b2 = (b * b) >> 14
        b3 = (b2 * b) >> 14
        b4 = (b2 * b2) >> 14
        b7 = (b4 * b3) >> 14
        b8 = (b4 * b4) >> 14
        s = 1 if lam == 0 else -1
        powers.append(([2 * b, 2 * b2, 2 * b4, 2 * b8],
                       [s * 16384, s * 2 * b, s * 4 * b3, s * 8 * b7]))
    term = [0] * 16
    sj = [0] * 16
    sk = [0] * 16
    vj = [[0] * 3 for _ in range(16)]
    vk = [[0] * 3 for _ in range(16)]
    for a in range(2):
        rr = (pair_j["R"][a] * pair_k["R"][a]) >> 16
        qj = (rr * pair_j["ir"]) >> 12
        qk = (rr * pair_k["ir"]) >> 12
        bj = (pair_k["R"][a] * pair_j["Rp"][a]) >> 16
        bk = (pair_j["R"][a] * pair_k["Rp"][a]) >> 16
        for lam in range(2):
            p_list, pd_list = powers[lam]
            for z in range(4):
                m = 8 * a + 4 * lam + z
                p, pd = p_list[z], pd_list[z]
                term[m] = (p * rr) >> 14
                aj = (pd * qj) >> 14
                ak = (pd * qk) >> 14
                bj_m = (p * bj) >> 14
                bk_m = (p * bk) >> 14
                sj[m] = (bj_m - ((aj * c) >> 19)) >> 3
                sk[m] = (bk_m - ((ak * c) >> 19)) >> 3
                for axis in range(3):
                    vj[m][axis] = (aj * uk[axis]) >> 22
                    vk[m][axis] = (ak * uj[axis]) >> 22
    return term, sj, sk, vj, vk


def row_values(scalar, vector):
    """Order of a row: S[0..15], then V.x, V.y, V.z."""
    return list(scalar) + [vector[m][axis] for axis in range(3) for m in range(16)]


def atom_rows(pairs):
    n = len(pairs)
    rows = [[0] * 64 for _ in range(n)]
    sums = [0] * 16
    for j in range(n - 1):
        loop = [0] * 64
        for k in range(j + 1, n):
            term, sj, sk, vj, vk = triplet(pairs[j], pairs[k])
            for m in range(16):
                sums[m] += term[m]
            k_terms = row_values(sk, vk)
            rows[k] = [clamp16(old + add) for old, add in zip(rows[k], k_terms)]
            loop = [total + add for total, add in zip(loop, row_values(sj, vj))]
        rows[j] = [clamp16(old + add) for old, add in zip(rows[j], loop)]
    return rows, sums


def unit_vector(rng, near=None):
    if near is None:
        while True:
            x, y, z = (rng.gauss(0, 1) for _ in range(3))
            norm = math.sqrt(x * x + y * y + z * z)
            if norm > 1e-3:
                break
        x, y, z = x / norm, y / norm, z / norm
    else:
        x, y, z = near
        x, y, z = x + rng.gauss(0, 0.01), y + rng.gauss(0, 0.01), z + rng.gauss(0, 0.01)
        norm = math.sqrt(x * x + y * y + z * z)
        x, y, z = x / norm, y / norm, z / norm
    return [max(-32768, min(32767, round(v * 16384))) for v in (x, y, z)]


def make_pair(rng, harsh):
    if harsh:
        axis = rng.choice([(1, 0, 0), (-1, 0, 0), (0, 1, 0)])
        u = unit_vector(rng, axis)
        return {"u": u, "ir": rng.choice([8192, 8191, 8000]),
                "R": [rng.randint(60000, 65535) for _ in range(2)],
                "Rp": [rng.choice([-32768, 32767, rng.randint(-32768, 32767)]) for _ in range(2)]}
    return {"u": unit_vector(rng), "ir": rng.randint(1024, 8192),
            "R": [rng.randint(0, 65535) for _ in range(2)],
            "Rp": [rng.randint(-32768, 32767) for _ in range(2)]}


def pack_pair(pair):
    fields = [pair["u"][0], pair["u"][1], pair["u"][2], pair["ir"],
              pair["R"][0], pair["R"][1], pair["Rp"][0], pair["Rp"][1]]
    word = 0
    for index, value in enumerate(fields):
        word |= (value & MASK16) << (16 * index)
    return word


def pack_row_word(row, word):
    value = 0
    for m in range(16):
        value |= (row[16 * word + m] & MASK16) << (16 * m)
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    plan = [0, 1, 2, 4, 19, 20, 20, 20, 20, 20, 3, 20, 0, 1, 5, 20, 2, 7, 20, 20, 6, 20, 20, 20]
    harsh = {7, 15, 21}

    headers, terms, radial, radial_index, expected_rows, expected_sums = [], [], [], [], [], []
    saturated = 0
    for number, n in enumerate(plan):
        pairs = [make_pair(rng, number in harsh) for _ in range(n)]
        rows, sums = atom_rows(pairs)
        records = rng.randint(max(n, 1), 32)
        headers.append(n | (records << 8))
        terms.extend(pack_pair(p) for p in pairs)
        for row in rows:
            saturated += sum(1 for v in row if v in (32767, -32768))
            for word in range(4):
                expected_rows.append(pack_row_word(row, word))
        order = list(range(records))
        rng.shuffle(order)
        for record in order:
            radial.append(rng.getrandbits(243))
            radial_index.append(record)
        expected_sums.append(sum(s << (25 * m) for m, s in enumerate(sums)))

    def write(name, values, digits):
        (out / name).write_text("".join(f"{v:0{digits}x}\n" for v in values))

    write("headers.mem", headers, 4)
    write("terms.mem", terms, 32)
    write("radial.mem", radial, 64)
    write("radial_index.mem", radial_index, 2)
    write("rows.mem", expected_rows, 64)
    write("sums.mem", expected_sums, 100)
    (out / "counts.txt").write_text(f"{len(plan)} {len(terms)} {len(radial)} {saturated}\n")
    print(f"atoms {len(plan)} terms {len(terms)} radial {len(radial)} saturated values {saturated}")


if __name__ == "__main__":
    main()
