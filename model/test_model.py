import math
import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

from model import accuracy
from model.nnp_model import (Atom, EXP_TABLE, ONE_BF16, angular_function, angular_row_words, atom_beats,
                             exp_neg, fix2bf, gm, mul_align, pair_stage, parse_atom_beats, run_atom, run_tile,
                             to_signed, triplet_stage)
from model.dump import read_axi, read_stream
from model.pack import (ELEMENT_WORDS, SUPPORTED_COLUMNS, apply_writes, build_image, logical_words, pack,
                        params_from_registers, sram_location, unpack, unpack_image, weight_writes)
from model.stimulus import alternate_params, random_atom, random_network, standard_networks, standard_params

ROOT = Path(__file__).resolve().parents[1]


@pytest.fixture(scope="module")
def measured():
    return accuracy.measure()


# ARITHMETIC PRIMITIVES

def test_exp_table():
    assert len(EXP_TABLE) == 257
    assert EXP_TABLE[0] == 65536
    assert EXP_TABLE[16] == 24109
    assert EXP_TABLE[256] == 0
    assert exp_neg(0) == 65536
    assert exp_neg(65535) == 0
    assert exp_neg(65536) == 0
    assert exp_neg(128) == 65536 - ((65536 - EXP_TABLE[1]) * 128 >> 8)

    # linear interpolation over steps of 1/16 is within h^2/8 of the function
    for a in range(0, 65536, 97):
        exact = 65536 * math.exp(-a / 4096)
        assert abs(exp_neg(a) - exact) <= exact / 2048 + 2


def test_fix2bf():
    assert fix2bf(0, 16) == 0
    assert fix2bf(65536, 16) == 0x3F80
    assert fix2bf(-65536, 16) == 0xBF80
    assert fix2bf(255, 16) == 0x3B7F
    assert fix2bf(3, 0) == 0x4040
    assert fix2bf(0x1FF, 8) == 0x3FFF                # truncates, never rounds up
    assert fix2bf(8192, 13) == 0x3F80
    assert fix2bf(1, 24) == 0x3380
    assert fix2bf(1, 126) == 0x0080
    assert fix2bf(-1, 127) == 0                      # no sign bit left on an underflow
    assert fix2bf(1 << 200, 0) == 0x7F7F


def test_mul_align():
    assert mul_align(ONE_BF16, ONE_BF16) == 1 << 24
    assert mul_align(0xBF80, ONE_BF16) == -(1 << 24)
    assert mul_align(0x0040, ONE_BF16) == 0          # exponent field 0 reads as zero
    assert mul_align(0x4300, 0x4300) == 128 * 128 << 24   # 2^14 at full scale
    assert mul_align(0x4380, 0x4300) == 128 * 128 << 24   # 2^15 read as 2^14, shift limited to 24
    assert mul_align(0x3380, 0x3F80) == 1
    assert mul_align(0x3300, 0x3F80) == 0
    assert mul_align(0xBFC0, 0x3FC0) == -(9 << 22)


def test_gm():
    assert gm(ONE_BF16, 1 << 11, 11) == 65536
    assert gm(0xBF80, 1 << 8, 8) == -65536
    assert gm(ONE_BF16, -256, 8) == -65536
    assert gm(0, 1000, 8) == 0
    assert gm(0x3F00, 3, 8) == 384


# PARAMETER REGISTERS

def test_parameter_registers():
    params = standard_params()
    assert params.inv_rca2 == 65536
    assert alternate_params().inv_rca2 == 41943
    writes = params.register_writes()
    assert (0x104, 65536) in writes
    registers, _ = apply_writes(writes)
    assert params_from_registers(registers) == params
    registers[0x104] = 0xFFFFFFFF
    registers[0x100] = 0xFFFFFFFF
    read_back = params_from_registers(registers)
    assert (read_back.inv_rc2, read_back.inv_rca2) == (0xFFFF, 0xFFFFF)


# WEIGHT PACKING

@pytest.mark.parametrize("columns", SUPPORTED_COLUMNS)
def test_pack_round_trip(columns):
    network = random_network(7)
    assert unpack(pack(network, columns), columns) == network


@pytest.mark.parametrize("columns", SUPPORTED_COLUMNS)
def test_element_fits(columns):
    words = logical_words(random_network(8), columns)
    bits = 16 * columns * len(words)
    assert bits <= 256 * ELEMENT_WORDS
    physical = pack(random_network(8), columns)
    assert len(physical) == ELEMENT_WORDS
    assert sum(word >> (bits - 256 * w) for w, word in enumerate(physical) if 256 * (w + 1) > bits) == 0


def test_words_at_sixteen_columns():
    networks = {e: random_network(9 + e) for e in range(4)}
    image = build_image(networks, 16)
    for e in range(4):
        net = networks[e]
        base = 346 * e

        def value(word, c):
            return (image[base + word] >> (16 * c)) & 0xFFFF

        for c in range(16):
            for p in range(3):
                for i in range(64):
                    assert value(64 * p + i, c) == net.w1[i][16 * p + c]
                for i in range(48):
                    assert value(192 + 48 * p + i, c) == net.w2[i][16 * p + c]
                assert value(336 + p, c) == net.w3[16 * p + c]
                assert value(339 + p, c) == net.b1[16 * p + c]
                assert value(342 + p, c) == net.b2[16 * p + c]
        assert image[base + 345] == net.b3
    assert all(word == 0 for word in image[4 * 346:])


def test_sram_location():
    assert sram_location(0, 0) == (0, 0)
    assert sram_location(0, 128) == (1, 0)
    assert sram_location(255, 255) == (1, 255)
    assert sram_location(256, 5) == (2, 0)
    assert sram_location(1535, 200) == (11, 255)


@pytest.mark.parametrize("columns", SUPPORTED_COLUMNS)
def test_axi_writes_rebuild_image(columns):
    networks = standard_networks()
    image = build_image(networks, columns)
    writes = weight_writes(image, [0, 2])
    assert len(writes) == 2 * 2768
    assert all(0x10000 <= address <= 0x1BFFF for address, _ in writes)
    _, rebuilt = apply_writes(writes)
    for element in (0, 2):
        assert unpack_image(rebuilt, element, columns) == networks[element]
    assert unpack_image(rebuilt, 1, columns) != networks[1]


def test_columns_give_same_beats():
    params = standard_params()
    networks = standard_networks()
    rng = np.random.default_rng(11)
    atoms = [random_atom(rng, n, n % 4, 12, 8, elements=(0, 1, 2, 3)) for n in range(4)]
    beats = {c: run_tile(atoms, params, build_image(networks, c), c) for c in SUPPORTED_COLUMNS}
    assert all(beats[c] == beats[16] for c in SUPPORTED_COLUMNS)


# STREAMS AND FRAMING

def test_atom_beats_round_trip():
    rng = np.random.default_rng(12)
    atoms = [random_atom(rng, n, n % 4, count, 0) for n, count in enumerate((0, 1, 4, 5, 32, 63))]
    atoms.append(Atom(99, 2, [(-131072, 131071, 0, 3)]))
    beats = [beat for atom in atoms for beat in atom_beats(atom)]
    assert len(atom_beats(atoms[4])) == 9
    assert parse_atom_beats(beats) == atoms


def test_framing_rules():
    rng = np.random.default_rng(13)
    first, second = random_atom(rng, 1, 0, 8, 4), random_atom(rng, 2, 1, 6, 3)
    stray = (0, 12345)
    cut = atom_beats(first)[:2]
    beats = [stray, stray] + cut + atom_beats(second) + [stray] + atom_beats(first)
    assert parse_atom_beats(beats) == [second, first]


def test_radial_word_layout():
    params = standard_params()
    result = pair_stage([(4096, 0, 0, 3), (0, 8192, 0, 2), (30000, 0, 0, 1)], params)
    word = result.records[1].radial_word()
    assert [to_signed(word >> (16 * k), 16) for k in range(12)] == result.records[1].dg
    assert (to_signed(word >> 192, 16), to_signed(word >> 208, 16), to_signed(word >> 224, 16)) == (0, 16384, 0)
    assert (word >> 240) & 3 == 2
    assert (word >> 242) & 1 == 1
    assert (word >> 243) & 1 == 1
    assert (word >> 244) & 31 == 1
    assert result.records[2].radial_word() == 1 << 240


# ANGULAR MOMENTS

def rational_unit(rng):
    # Euler's parametrization of the Pythagorean quadruples gives exact unit vectors.
    while True:
        m, n, p, q = (rng.randint(-4, 4) for _ in range(4))
        norm = m * m + n * n + p * p + q * q
        if norm:
            return (Fraction(m * m + n * n - p * p - q * q, norm), Fraction(2 * (m * q + n * p), norm),
                    Fraction(2 * (n * q - m * p), norm))


def dot(u, v):
    return sum(a * b for a, b in zip(u, v))


def direct_function(m, u, r, R, Rp):
    zeta = (m & 3) + 1
    lam = 1 if (m >> 2) & 1 == 0 else -1
    count = len(u)
    value = Fraction(0)
    gradient = [[Fraction(0)] * 3 for _ in range(count)]
    for j in range(count):
        for k in range(j + 1, count):
            c = dot(u[j], u[k])
            P = Fraction(2) ** (1 - zeta) * (1 + lam * c) ** zeta
            Pd = lam * zeta * Fraction(2) ** (1 - zeta) * (1 + lam * c) ** (zeta - 1)
            value += P * R[j] * R[k]
            for i, o in ((j, k), (k, j)):
                for axis in range(3):
                    gradient[i][axis] += (P * Rp[i] * R[o] * u[i][axis]
                                          + Pd * R[i] * R[o] * (u[o][axis] - c * u[i][axis]) / r[i])
    return value, gradient


def moment_function(m, u, r, R, Rp):
    _, z, p, q, d = angular_function(m)
    scale = Fraction(1, 2 ** z)
    count = len(u)
    Z = [sum(dot(u[j], u[k]) ** n * R[j] * R[k] for j in range(count) for k in range(j + 1, count))
         for n in range(5)]
    value = scale * sum(p[n] * Z[n] for n in range(len(p)))
    gradient = []
    for i in range(count):
        others = [o for o in range(count) if o != i]
        X = [sum(dot(u[i], u[o]) ** n * R[o] for o in others) for n in range(5)]
        Y = [[sum(dot(u[i], u[o]) ** n * R[o] * u[o][axis] for o in others) for axis in range(3)]
             for n in range(4)]
        PX = sum(p[n] * X[n] for n in range(len(p)))
        QX = sum(q[n] * X[n] for n in range(len(q)))
        DY = [sum(d[n] * Y[n][axis] for n in range(len(d))) for axis in range(3)]
        gradient.append([scale * (u[i][axis] * (Rp[i] * PX - R[i] / r[i] * QX) + R[i] / r[i] * DY[axis])
                         for axis in range(3)])
    return value, gradient


def test_moments_equal_direct_evaluation():
    rng = random.Random(16)
    for _ in range(30):
        count = rng.randint(1, 6)
        u = [rational_unit(rng) for _ in range(count)]
        r = [Fraction(rng.randint(2, 24), 4) for _ in range(count)]
        R = [Fraction(rng.randint(0, 64), 64) for _ in range(count)]
        Rp = [Fraction(rng.randint(-64, 64), 64) for _ in range(count)]
        for m in range(16):
            assert moment_function(m, u, r, R, Rp) == direct_function(m, u, r, R, Rp), m


def test_angular_rows():
    params = standard_params()

    # one member, no triplet
    pairs = pair_stage([(8192, 0, 0, 1)], params)
    member = pairs.records[0]
    rows = triplet_stage(pairs).rows
    assert rows == [[0] * 34 + member.Rp + member.R + [member.ir] + [0] * 9]

    pairs = pair_stage([(8192, 0, 0, 1), (0, 6000, 0, 2), (-5000, 3000, 1000, 0), (30000, 0, 0, 3)], params)
    triplets = triplet_stage(pairs)
    assert len(triplets.rows) == 3
    for i, index in enumerate(pairs.members):
        words = angular_row_words(triplets, i)
        assert len(words) == 3 and max(words) < 1 << 256
        values = [to_signed(words[v >> 4] >> (16 * (v & 15)), 16) for v in range(48)]
        assert values[:36] == triplets.rows[i][:36]
        assert [v & 0xFFFF for v in values[36:39]] == pairs.records[index].R + [pairs.records[index].ir]
        assert values[39:] == [0] * 9

    # perpendicular members see c = 0, so only the n = 0 moments are set
    pairs = pair_stage([(8192, 0, 0, 1), (0, 6000, 0, 2)], params)
    first, second = triplet_stage(pairs).rows
    other = pairs.records[1].R[0]
    assert first[0:5] == [other >> 6, 0, 0, 0, 0]
    assert first[10:22] == [0, other >> 6, 0] + [0] * 9
    assert second[0:5] == [pairs.records[0].R[0] >> 6, 0, 0, 0, 0]


def test_flags_and_zero_forces():
    params = standard_params()
    networks = standard_networks()
    rng = np.random.default_rng(14)
    atom = random_atom(rng, 5, 0, 40, 25)
    atom.records[0] = (0, 0, 0, 1)
    atom.records[1] = (30000, 0, 0, 2)
    result = run_atom(atom, params, networks)
    assert result.overflow_total
    assert result.pairs.overflow_angular == (sum(p.in_ang for p in result.pairs.records) > 20)
    assert len(result.pairs.members) == min(20, sum(p.in_ang for p in result.pairs.records))
    assert result.forces[0] == (0, 0, 0)
    assert result.forces[1] == (0, 0, 0)
    beats = result.beats()
    assert len(beats) == 33
    assert (beats[0][1] >> 48) & 63 == 32
    assert (beats[-1][1] >> 96) == 31


# ACCURACY AGAINST THE FLOAT REFERENCE

def test_descriptors(measured):
    for name, tag, figures in measured:
        if figures["saturations"]:
            continue
        assert figures["descriptor_excess"] <= accuracy.DESCRIPTOR_ABSOLUTE, (name, tag)


def test_energy(measured):
    for name, tag, figures in measured:
        assert figures["energy"] <= accuracy.ENERGY_LIMIT, (name, tag)


def test_forces(measured):
    for name, tag, figures in measured:
        if figures["saturations"]:
            continue
        limit = accuracy.FORCE_ABSOLUTE + accuracy.FORCE_RELATIVE * figures["force_scale"]
        assert figures["force"] <= limit, (name, tag)


def test_float_forces_against_finite_differences(measured):
    for name, tag, figures in measured:
        assert figures["finite_difference"] <= accuracy.FINITE_DIFFERENCE_LIMIT, (name, tag)


@pytest.mark.parametrize("parameter_set", ("standard", "alternate"))
def test_energy_continuous_at_angular_cutoff(parameter_set):
    atoms, params, networks = accuracy.case_atoms("workload")
    atoms = atoms[:8]

    # Atoms are drawn with fewer than 20 members at Rca = 5 A, because a member that leaves a full
    # angular set lets the next candidate in, and that step is not the one under test.
    if parameter_set == "alternate":
        params = alternate_params()
        rng = np.random.default_rng(15)
        atoms = [random_atom(rng, n, 0, 24, 14, elements=(0, 1, 2, 3), rca=5.0) for n in range(8)]
    for atom in atoms:
        step = accuracy.rca_step(atom, params, networks)
        assert step["angular_sums_equal"], atom.tag
        assert abs(step["float"]) <= accuracy.FLOAT_RCA_STEP_LIMIT, atom.tag
        assert abs(step["integer"]) <= accuracy.INTEGER_RCA_STEP_LIMIT, atom.tag


def test_rows_never_saturate(measured):
    assert all(figures["saturations"] == 0 for _, _, figures in measured)


# VECTORS

def test_vectors_match_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "tests" / "cases" / "gen_cases.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True)
    generated = sorted(p.relative_to(tmp_path) for p in tmp_path.rglob("*") if p.is_file())
    cases = ROOT / "tests" / "cases"
    committed = sorted(p.relative_to(cases) for name in accuracy.VECTOR_CASE_NAMES
                       for p in (cases / name).rglob("*") if p.is_file())
    assert generated == committed
    for path in generated:
        assert (tmp_path / path).read_bytes() == (ROOT / "tests" / "cases" / path).read_bytes(), path


def expected_beats(path):
    lines = path.read_text().split()
    assert int(lines[-1], 16) == 1 << 131
    return [(int(line, 16) >> 128, int(line, 16) & ((1 << 128) - 1)) for line in lines[:-1]]


@pytest.mark.parametrize("name", accuracy.VECTOR_CASE_NAMES)
def test_vectors_replay_at_every_column_count(name):
    folder = ROOT / "tests" / "cases" / name
    atoms = parse_atom_beats(read_stream(folder / "atoms.hex", 256))
    expected = expected_beats(folder / "forces.hex")
    for columns in SUPPORTED_COLUMNS:
        suffix = "" if columns == 16 else f"_c{columns}"
        registers, image = apply_writes(read_axi(folder / f"axi{suffix}.hex"))
        assert run_tile(atoms, params_from_registers(registers), image, columns) == expected, columns
    if (folder / "axi_b.hex").exists():
        apply_writes(read_axi(folder / "axi_b.hex"), registers, image)
        second = run_tile(atoms, params_from_registers(registers), image, 16)
        assert second == expected_beats(folder / "forces_b.hex")
        assert second != expected
