#!/usr/bin/env python3
import argparse
import math
import random
import sys

import pair_model as model

RC = 6.0
RCA = 4.5
REGISTER_MASKS = {0: 0xFFFF, 1: 0xFFFFF, **{16 + k: 0xFFFFFFFF for k in range(12)}, 32: 0xFFFF, 33: 0xFFFF}


def realistic_params():
    return model.Params(
        inv_rc2=round(2**20 / RC**2),
        inv_rca2=round(2**20 / RCA**2),
        rad_eta=[round(eta * 4096) for eta in (0.5, 0.8, 1.2, 2.0, 3.0, 4.0, 0.5, 0.8, 1.2, 2.0, 3.0, 4.0)],
        rad_rs=[round(rs * 4096) for rs in (0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 4.5, 5.0, 5.5, 6.0)],
        ang_eta=[round(0.01 * 4096), round(0.1 * 4096)],
    )


def extreme_params(rng):
    def pick(bits):
        return rng.choice([0, 1, (1 << bits) - 1, rng.getrandbits(bits), rng.getrandbits(bits), rng.getrandbits(bits >> 1)])

    return model.Params(
        inv_rc2=rng.choice([1, 255, 4096, 29127, 65535, rng.getrandbits(16)]),
        inv_rca2=rng.choice([1, 65535, 65536, (1 << 20) - 1, pick(20), pick(20)]),
        rad_eta=[pick(16) for _ in range(12)],
        rad_rs=[pick(16) for _ in range(12)],
        ang_eta=[pick(16) for _ in range(2)],
    )


def at_distance(rng, distance):
    while True:
        v = [rng.gauss(0, 1) for _ in range(3)]
        norm = math.sqrt(sum(c * c for c in v))
        if norm > 1e-3:
            break
    scale = distance * 4096 / norm
    return [max(-(1 << 17), min((1 << 17) - 1, round(c * scale))) for c in v]


def three_squares(rng, total):
    """A random (dx, dy, dz) with dx^2 + dy^2 + dz^2 == total, or None."""
    for _ in range(200):
        dx = rng.randrange(math.isqrt(total) + 1)
        rest = total - dx * dx
        for dy in range(math.isqrt(rest // 2), -1, -1):
            dz = math.isqrt(rest - dy * dy)
            if dz * dz == rest - dy * dy:
                signs = [rng.choice([-1, 1]) for _ in range(3)]
                values = [sign * value for sign, value in zip(signs, (dx, dy, dz))]
                rng.shuffle(values)
                return values
    return None


def at_xa(rng, inv_rca2, xa):
    """A record whose (r2 * INV_RCA2) >> 28 is exactly xa."""
    low = -(-(xa << 28) // inv_rca2)
    high = (((xa + 1) << 28) - 1) // inv_rca2
    for total in [low, high] + [rng.randrange(low, high + 1) for _ in range(20)]:
        values = three_squares(rng, total)
        if values is not None:
            assert (total * inv_rca2) >> 28 == xa
            return values
    raise SystemExit(f"no record at xa {xa} for INV_RCA2 {inv_rca2}")


def record_at(rng, distance):
    return at_distance(rng, distance) + [rng.randrange(4)]


def wide_record(rng):
    choice = rng.randrange(4)
    if choice == 0:
        return [rng.randrange(-(1 << 17), 1 << 17) for _ in range(3)] + [rng.randrange(4)]
    if choice == 1:
        return [rng.choice([-(1 << 17), (1 << 17) - 1, 0, 2048, -2048]) for _ in range(3)] + [rng.randrange(4)]
    return record_at(rng, rng.uniform(0.3, 56.0))


class Script:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []

    def beat(self, first, data, gap=0):
        self.lines.append(f"B {int(first)} {data:064x} {gap}")

    def header(self, tag, count, element, gap=0):
        junk = self.rng.getrandbits(232) << 24
        self.beat(True, tag | count << 16 | element << 22 | junk, gap)

    def atom(self, tag, element, records, count=None, beats=None, gap=0):
        count = len(records) if count is None else count
        self.header(tag, count, element, gap)
        total = (count + 3) // 4 if beats is None else beats
        for b in range(total):
            data = 0
            for slot in range(4):
                index = 4 * b + slot
                if index < len(records):
                    dx, dy, dz, element_n = records[index]
                    word = model.pack_record(dx, dy, dz, element_n, self.rng.getrandbits(8))
                else:
                    word = self.rng.getrandbits(64)
                data |= word << (64 * slot)
            self.beat(False, data, gap)

    def params(self, params):
        for addr, word in model.register_words(params).items():
            self.lines.append(f"P {addr} {word:x}")

    def write_word(self, addr, word):
        self.lines.append(f"P {addr} {word:x}")

    def read_all(self):
        for addr in range(64):
            self.lines.append(f"R {addr}")

    def stress(self, level):
        self.lines.append(f"S {level}")

    def wait(self):
        self.lines.append("W")


def generate(seed):
    rng = random.Random(seed)
    script = Script(rng)
    tag = iter(range(1, 1 << 16))

    # DIRECTED CASES
    script.stress(0)
    script.beat(False, rng.getrandbits(256))
    script.beat(False, rng.getrandbits(256), 3)
    script.write_word(5, 0x12345678)
    script.write_word(0, 0xABCD0000 | 29127)
    script.params(realistic_params())
    script.read_all()

    inside = lambda: record_at(rng, rng.uniform(0.6, 5.9))
    script.atom(next(tag), 0, [])
    script.atom(next(tag), 1, [inside()])
    script.atom(next(tag), 2, [inside() for _ in range(4)])
    script.atom(next(tag), 3, [inside() for _ in range(20)])
    full = [record_at(rng, rng.uniform(0.8, 4.4)) for _ in range(20)]
    full += [record_at(rng, rng.uniform(4.6, 5.9)) for _ in range(12)]
    rng.shuffle(full)
    script.atom(next(tag), 0, full)
    script.atom(next(tag), 1, [inside() for _ in range(33)])
    crowded = [record_at(rng, rng.uniform(0.8, 4.4)) for _ in range(23)]
    crowded += [record_at(rng, rng.uniform(4.6, 7.0)) for _ in range(5)]
    rng.shuffle(crowded)
    script.atom(next(tag), 2, crowded)
    edges = [
        [0, 0, 0, 1], [100, -200, 300, 2], [2047, 0, 0, 3], [2048, 0, 0, 0], [0, -2048, 0, 1],
        [1448, 1448, 0, 2], [1449, 1448, 0, 3], [24576, 0, 0, 0], [24575, 0, 0, 1], [0, 0, -24576, 2],
        [30000, 20000, 1000, 3], [-(1 << 17), -(1 << 17), -(1 << 17), 0], [(1 << 17) - 1, 0, 0, 1],
        [18432, 0, 0, 2], [18431, 0, 0, 3], [0, 18433, 0, 0],
    ]
    edges += [record_at(rng, rng.uniform(0.0, 0.5)) for _ in range(4)]
    edges += [record_at(rng, rng.uniform(6.0, 30.0)) for _ in range(4)]
    script.atom(next(tag), 3, edges)
    script.atom(next(tag), 0, [inside() for _ in range(12)], beats=2)
    script.atom(next(tag), 1, [inside() for _ in range(5)])
    script.atom(next(tag), 2, [inside() for _ in range(40)], beats=3)
    script.atom(next(tag), 3, [inside() for _ in range(63)])
    script.wait()

    # ANGULAR CUTOFF BOUNDARY
    # Records with xa of exactly 65535 (inside) and 65536 (outside), for a
    # realistic Rca, a large INV_RCA2 and one above 16 bits.
    for inv_rca2 in (round(2**20 / RCA**2), 70001, (1 << 20) - 1):
        params = realistic_params()
        params.inv_rca2 = inv_rca2
        script.params(params)
        records = []
        for xa in (65535, 65536, 65535, 65536, 65535, 65536):
            records.append(at_xa(rng, inv_rca2, xa) + [rng.randrange(4)])
        records += [inside() for _ in range(6)]
        rng.shuffle(records)
        script.atom(next(tag), rng.randrange(4), records)
        script.wait()
    script.params(realistic_params())
    for _ in range(4):
        full = [record_at(rng, rng.uniform(0.8, 4.4)) for _ in range(20)]
        full += [record_at(rng, rng.uniform(4.6, 5.9)) for _ in range(12)]
        script.atom(next(tag), rng.randrange(4), full)
    script.wait()

    # RANDOM ATOMS UNDER BACK-PRESSURE
    for level, count in ((1, 40), (2, 15)):
        script.stress(level)
        for _ in range(count):
            random_atom(script, rng, next(tag))
        # A cut atom is only dropped by the next header, so each run ends whole.
        script.atom(next(tag), rng.randrange(4), [record_at(rng, rng.uniform(0.6, 5.9)) for _ in range(9)])
        script.wait()

    # LIMITS
    # With every ETA at 0 and no cutoff, each g is 65536 and R saturates, and
    # 32 records of one element bring GR to its largest value, 2^21.
    script.params(model.Params(inv_rc2=0, inv_rca2=0, rad_eta=[0] * 12, rad_rs=[0] * 12, ang_eta=[0, 0]))
    script.atom(next(tag), 1, [record_at(rng, rng.uniform(0.6, 30.0))[:3] + [2] for _ in range(32)])
    script.atom(next(tag), 2, [wide_record(rng) for _ in range(32)])
    script.wait()
    script.params(model.Params(inv_rc2=1, inv_rca2=0, rad_eta=[0, 65535] * 6, rad_rs=[65535, 0] * 6,
                               ang_eta=[0, 65535]))
    script.atom(next(tag), 3, [wide_record(rng) for _ in range(32)])
    script.wait()

    # EXTREME PARAMETERS
    for _ in range(6):
        script.params(extreme_params(rng))
        script.read_all()
        for _ in range(8):
            count = rng.choice([1, 7, 20, 32, 33, rng.randrange(64)])
            script.atom(next(tag), rng.randrange(4), [wide_record(rng) for _ in range(count)])
        script.wait()
    return script.lines


def random_atom(script, rng, tag):
    if rng.random() < 0.1:
        script.beat(False, rng.getrandbits(256), rng.randrange(3))
    count = rng.choice([0, 1, 2, 3, 5, 8, 16, 31, 32, 33, 47, 63, rng.randrange(64)])
    records = [record_at(rng, rng.uniform(0.2, 7.0)) for _ in range(count)]
    beats = None
    if count > 4 and rng.random() < 0.1:
        beats = rng.randrange((count + 3) // 4)
    script.atom(tag, rng.randrange(4), records, beats=beats, gap=rng.choice([0, 0, 0, 1, 5]))


def expected_events(lines):
    """Atoms with their expected results, and the parameter read-back values."""
    words = {}
    stress = 0
    framer = model.Framer()
    atoms = []
    reads = []
    for line in lines:
        fields = line.split()
        if fields[0] == "P":
            addr = int(fields[1])
            if addr in REGISTER_MASKS:
                words[addr] = int(fields[2], 16) & REGISTER_MASKS[addr]
        elif fields[0] == "S":
            stress = int(fields[1])
        elif fields[0] == "R":
            addr = int(fields[1])
            reads.append((addr, words.get(addr, 0)))
        elif fields[0] == "B":
            atom = framer.feed(fields[1] == "1", int(fields[2], 16))
            if atom is not None:
                params = model.Params(
                    inv_rc2=words.get(0, 0), inv_rca2=words.get(1, 0),
                    rad_eta=[words.get(16 + k, 0) & 0xFFFF for k in range(12)],
                    rad_rs=[words.get(16 + k, 0) >> 16 for k in range(12)],
                    ang_eta=[words.get(32 + a, 0) for a in range(2)])
                atom["result"] = model.pair_atom(atom["records"], params)
                atom["stress"] = stress
                atoms.append(atom)
    return atoms, reads


def parse_log(path):
    blocks = []
    infos = []
    reads = []
    done = None
    stats = {}
    current = None
    with open(path) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "BEGIN":
                current = {"slot": int(fields[1]), "rad": {}, "ang": [], "duplicate": []}
            elif fields[0] == "RAD":
                record = int(fields[1])
                if record in current["rad"]:
                    current["duplicate"].append(record)
                current["rad"][record] = int(fields[2], 16)
            elif fields[0] == "ANG":
                current["ang"].append((int(fields[1]), int(fields[2], 16)))
            elif fields[0] == "END":
                current["ang_count"] = int(fields[1])
                current["cycles"] = int(fields[2])
                blocks.append(current)
                current = None
            elif fields[0] == "INFO":
                infos.append([int(f) for f in fields[1:7]] + [int(fields[7], 16)])
            elif fields[0] == "PARAM":
                reads.append((int(fields[1]), int(fields[2], 16)))
            elif fields[0] == "STAT":
                stats[fields[1]] = int(fields[2])
            elif fields[0] == "DONE":
                done = int(fields[1])
    return blocks, infos, reads, done, stats


def check(script_path, log_path):
    with open(script_path) as script:
        lines = script.read().splitlines()
    atoms, expected_reads = expected_events(lines)
    blocks, infos, reads, done, stats = parse_log(log_path)
    failures = []
    for name in ("header_waits", "writes_deferred", "pair_stalls", "info_waits"):
        if stats.get(name, 0) == 0:
            failures.append(f"the run never reached {name}")
    if done != 0:
        failures.append(f"bench finished with {done} protocol errors" if done else "bench did not finish")
    if reads != expected_reads:
        failures.append(f"parameter read-back differs: {sum(a != b for a, b in zip(reads, expected_reads))} words, "
                        f"{len(reads)} reads for {len(expected_reads)}")
    if len(blocks) != len(atoms) or len(infos) != len(atoms):
        failures.append(f"{len(atoms)} atoms expected, {len(blocks)} pair blocks and {len(infos)} atom infos seen")
    words_checked = 0
    for n, (atom, block, info) in enumerate(zip(atoms, blocks, infos)):
        radial_words, pair_terms, radial_sums, overflow_angular, _ = atom["result"]
        where = f"atom {n} (tag {atom['tag']})"
        if block["duplicate"]:
            failures.append(f"{where}: records sent twice {block['duplicate']}")
        if sorted(block["rad"]) != list(range(len(radial_words))):
            failures.append(f"{where}: radial words for records {sorted(block['rad'])}, {len(radial_words)} expected")
        for record, word in enumerate(radial_words):
            seen = block["rad"].get(record)
            if seen is not None and seen != word:
                failures.append(f"{where} record {record}: radial word\n  got      {seen:064x}\n  expected {word:064x}")
            words_checked += 1
        if [i for i, _ in block["ang"]] != list(range(len(pair_terms))):
            failures.append(f"{where}: per-pair indices {[i for i, _ in block['ang']]}, {len(pair_terms)} expected")
        for (index, seen), term in zip(block["ang"], pair_terms):
            if seen != term:
                failures.append(f"{where} member {index}: per-pair term\n  got      {seen:032x}\n  expected {term:032x}")
            words_checked += 1
        if block["ang_count"] != len(pair_terms):
            failures.append(f"{where}: pair_ang_count {block['ang_count']}, expected {len(pair_terms)}")
        slot, tag, count, element, overflow_total, overflow_flag, radial = info
        expected_radial = 0
        for i, total in enumerate(radial_sums):
            expected_radial |= total << (22 * i)
        expected_info = [block["slot"], atom["tag"], len(atom["records"]), atom["element"],
                         int(atom["overflow_total"]), int(overflow_angular), expected_radial]
        if info != expected_info:
            failures.append(f"{where}: atom info {info[:6]} expected {expected_info[:6]}"
                            + ("" if radial == expected_radial else ", radial sums differ"))
    stored = sum(len(atom["records"]) for atom in atoms)
    full_cycles = [block["cycles"] for atom, block in zip(atoms, blocks)
                   if len(atom["records"]) == 32 and atom["stress"] == 0]
    print(f"atoms {len(atoms)}, stored records {stored}, words compared {words_checked}, "
          f"parameter reads {len(reads)}")
    print(f"overflow_total atoms {sum(a['overflow_total'] for a in atoms)}, "
          f"overflow_angular atoms {sum(a['result'][3] for a in atoms)}")
    edges = [edge for atom in atoms for edge in atom["result"][4]]
    print(f"records at xa 65535: {sum(xa == 65535 for xa, _ in edges)} "
          f"({sum(xa == 65535 and member for xa, member in edges)} angular members), "
          f"at xa 65536: {sum(xa == 65536 for xa, _ in edges)} "
          f"({sum(xa == 65536 and member for xa, member in edges)} angular members)")
    if not any(xa == 65535 and member for xa, member in edges) or not any(xa == 65536 for xa, _ in edges):
        failures.append("the run has no angular member at xa 65535 or no record at xa 65536")
    print("events " + ", ".join(f"{name} {value}" for name, value in stats.items()))
    if full_cycles:
        print(f"FIGURE pair_cycles_32_records {max(full_cycles)} (pair_begin to pair_end, no back-pressure)")
    for failure in failures[:20]:
        print("FAIL", failure)
    if failures:
        print(f"FAILED: {len(failures)} mismatches")
        return 1
    print("PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Stimulus and checker of the pair-stage testbench.")
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("generate")
    make.add_argument("script")
    make.add_argument("--seed", type=int, default=1)
    verify = sub.add_parser("check")
    verify.add_argument("script")
    verify.add_argument("log")
    args = parser.parse_args()
    if args.command == "generate":
        with open(args.script, "w") as out:
            out.write("\n".join(generate(args.seed)) + "\n")
        return 0
    return check(args.script, args.log)


if __name__ == "__main__":
    sys.exit(main())
