import math
from dataclasses import dataclass, field

RADIAL_COUNT = 12
ANGULAR_COUNT = 16
DESCRIPTOR_COUNT = 64
HIDDEN = 48
STORED_LIMIT = 32
ANGULAR_LIMIT = 20
ONE_BF16 = 0x3F80

EXP_TABLE = [math.floor(65536 * math.exp(-i / 16) + 0.5) for i in range(257)]


# INTEGER HELPERS

def clamp16(value):
    return max(-32768, min(32767, value))


def clamp32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def wrap48(value):
    value &= (1 << 48) - 1
    return value - (1 << 48) if value >> 47 else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# PARAMETERS

@dataclass
class Params:
    inv_rc2: int
    inv_rca2: int
    rad_eta: list
    rad_rs: list
    ang_eta: list

    def register_writes(self):
        writes = [(0x100, self.inv_rc2 & 0xFFFF), (0x104, self.inv_rca2 & 0xFFFFF)]
        for k in range(RADIAL_COUNT):
            writes.append((0x140 + 4 * k, (self.rad_eta[k] & 0xFFFF) | ((self.rad_rs[k] & 0xFFFF) << 16)))
        for a in range(2):
            writes.append((0x180 + 4 * a, self.ang_eta[a] & 0xFFFF))
        return writes


# ATOMS

@dataclass
class Atom:
    tag: int
    element: int
    records: list                                   # (dx, dy, dz, element), LSB 2^-12 A

    @property
    def count(self):
        return len(self.records)


# EXP AND FIX2BF

def exp_neg(a):
    if a >= 65536:
        return 0
    i = a >> 8
    f = a & 255
    return EXP_TABLE[i] - (((EXP_TABLE[i] - EXP_TABLE[i + 1]) * f) >> 8)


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

    # Neither limit is reached at the widths used in the tile.
    if exponent <= 0:
        return 0
    if exponent >= 255:
        exponent = 254
        frac = 127
    sign = 1 if value < 0 else 0
    return (sign << 15) | (exponent << 7) | frac


def bf16_to_float(word):
    exponent = (word >> 7) & 0xFF
    if exponent == 0:
        return 0.0
    value = (128 | (word & 127)) * 2.0 ** (exponent - 134)
    return -value if word >> 15 else value


# PAIR STAGE

@dataclass
class PairRecord:
    index: int
    dx: int
    dy: int
    dz: int
    element: int
    r2: int
    x: int
    xa: int
    in_rad: bool
    in_ang: bool
    member: bool = False                           # in the angular set
    ang_index: int = 0
    y2: int = 0
    fc: int = 0
    r: int = 0
    inv_r: int = 0
    ux: int = 0
    uy: int = 0
    uz: int = 0
    ir: int = 0
    w: int = 0
    fcp: int = 0
    fca: int = 0
    wa: int = 0
    fcap: int = 0
    g: list = field(default_factory=lambda: [0] * RADIAL_COUNT)
    dg: list = field(default_factory=lambda: [0] * RADIAL_COUNT)
    R: list = field(default_factory=lambda: [0, 0])
    Rp: list = field(default_factory=lambda: [0, 0])

    def radial_word(self):
        word = 0
        for k in range(RADIAL_COUNT):
            word |= to_unsigned(self.dg[k], 16) << (16 * k)
        word |= to_unsigned(self.ux, 16) << 192
        word |= to_unsigned(self.uy, 16) << 208
        word |= to_unsigned(self.uz, 16) << 224
        word |= (self.element & 3) << 240
        word |= int(self.in_rad) << 242
        word |= int(self.member) << 243
        word |= (self.ang_index & 31) << 244
        return word


@dataclass
class PairResult:
    records: list
    members: list                                   # record indices of the angular set, in order
    overflow_angular: bool
    GR: list


def pair_record(index, record, params):
    dx, dy, dz, element = record
    r2 = dx * dx + dy * dy + dz * dz
    x = (r2 * params.inv_rc2) >> 28
    in_rad = r2 >= (1 << 22) and x < 65536
    xa = (r2 * params.inv_rca2) >> 28
    in_ang = in_rad and xa < 65536
    pair = PairRecord(index, dx, dy, dz, element, r2, x, xa, in_rad, in_ang)
    if not in_rad:
        return pair

    # cutoff and geometry
    y = 65536 - x
    pair.y2 = (y * y) >> 16
    pair.fc = (pair.y2 * y) >> 16
    pair.r = math.isqrt(r2)
    pair.inv_r = (1 << 28) // pair.r
    pair.ux = (dx * pair.inv_r) >> 14
    pair.uy = (dy * pair.inv_r) >> 14
    pair.uz = (dz * pair.inv_r) >> 14
    pair.ir = pair.inv_r >> 4
    pair.w = (pair.y2 * pair.r) >> 12
    pair.fcp = -((6 * pair.w * params.inv_rc2) >> 20)

    # radial functions
    for k in range(RADIAL_COUNT):
        eta = params.rad_eta[k]
        t = pair.r - params.rad_rs[k]
        e = exp_neg((eta * t * t) >> 24)
        pair.g[k] = (e * pair.fc) >> 16
        h = pair.fcp - ((2 * eta * t * pair.fc) >> 24)
        pair.dg[k] = clamp16((e * h) >> 21)
    return pair


def angular_radial(pair, params):
    # angular cutoff
    ya = 65536 - pair.xa
    ya2 = (ya * ya) >> 16
    pair.fca = (ya2 * ya) >> 16
    pair.wa = (ya2 * pair.r) >> 12
    pair.fcap = -((6 * pair.wa * params.inv_rca2) >> 20)

    for a in range(2):
        eta = params.ang_eta[a]
        ea = exp_neg((eta * pair.r2) >> 24)
        pair.R[a] = min((ea * pair.fca) >> 16, 65535)
        ha = pair.fcap - ((2 * eta * pair.r * pair.fca) >> 24)
        pair.Rp[a] = clamp16((ea * ha) >> 21)


def pair_stage(records, params):
    stored = records[:STORED_LIMIT]
    pairs = [pair_record(index, record, params) for index, record in enumerate(stored)]

    # angular set
    members = []
    overflow_angular = False
    for pair in pairs:
        if not pair.in_ang:
            continue
        if len(members) == ANGULAR_LIMIT:
            overflow_angular = True
            continue
        pair.member = True
        pair.ang_index = len(members)
        members.append(pair.index)
        angular_radial(pair, params)

    # radial sums
    GR = [0] * (4 * RADIAL_COUNT)
    for pair in pairs:
        if pair.in_rad:
            for k in range(RADIAL_COUNT):
                GR[RADIAL_COUNT * pair.element + k] += pair.g[k]
    return PairResult(pairs, members, overflow_angular, GR)


# TRIPLET STAGE

def angular_function(m):
    a, l, z = m >> 3, (m >> 2) & 1, m & 3
    zeta = z + 1
    sign = 1 if l == 0 else -1
    p = [sign ** n * math.comb(zeta, n) for n in range(zeta + 1)]
    q = [0] + [sign ** n * zeta * math.comb(zeta - 1, n - 1) for n in range(1, zeta + 1)]
    d = [sign ** (n + 1) * zeta * math.comb(zeta - 1, n) for n in range(zeta)]
    return a, z, p, q, d                            # coefficients of P, c P' and P', scaled by 2^z


def cosine_powers(pj, pk):
    c = (pj.ux * pk.ux + pj.uy * pk.uy + pj.uz * pk.uz) >> 14
    c = max(-16384, min(16384, c))
    c2 = (c * c) >> 14
    return [16384, c, c2, (c2 * c) >> 14, (c2 * c2) >> 14]


@dataclass
class TripletResult:
    Z: list                                         # Z[a][n]
    GA: list
    rows: list                                      # 48 values of each member's row
    saturations: int

    def X(self, i, a, n):
        return self.rows[i][5 * a + n]

    def Y(self, i, a, n, axis):
        return self.rows[i][10 + 12 * a + 3 * n + axis]


def triplet_stage(pair_result):
    members = [pair_result.records[index] for index in pair_result.members]
    count = len(members)
    Z = [[0] * 5 for _ in range(2)]
    X = [[[0] * 5 for _ in range(2)] for _ in range(count)]
    Y = [[[[0, 0, 0] for _ in range(4)] for _ in range(2)] for _ in range(count)]
    saturations = 0

    def store(row, addend):
        nonlocal saturations
        total = row + addend
        if clamp16(total) != total:
            saturations += 1
        return clamp16(total)

    for j in range(count):
        pj = members[j]
        uj = (pj.ux, pj.uy, pj.uz)
        sum_x = [[0] * 5 for _ in range(2)]
        sum_y = [[[0, 0, 0] for _ in range(4)] for _ in range(2)]
        for k in range(j + 1, count):
            pk = members[k]
            uk = (pk.ux, pk.uy, pk.uz)
            cp = cosine_powers(pj, pk)
            for a in range(2):
                RR = (pj.R[a] * pk.R[a]) >> 16
                for n in range(5):
                    Z[a][n] += (cp[n] * RR) >> 14
                    xk = (cp[n] * pk.R[a]) >> 14
                    xj = (cp[n] * pj.R[a]) >> 14
                    sum_x[a][n] += xk >> 6
                    X[k][a][n] = store(X[k][a][n], xj >> 6)
                    if n == 4:
                        continue
                    for axis in range(3):
                        sum_y[a][n][axis] += (xk * uk[axis]) >> 20
                        Y[k][a][n][axis] = store(Y[k][a][n][axis], (xj * uj[axis]) >> 20)

        # row j once per loop
        for a in range(2):
            for n in range(5):
                X[j][a][n] = store(X[j][a][n], sum_x[a][n])
            for n in range(4):
                for axis in range(3):
                    Y[j][a][n][axis] = store(Y[j][a][n][axis], sum_y[a][n][axis])

    # angular sums from the moments
    GA = []
    for m in range(ANGULAR_COUNT):
        a, z, p, _, _ = angular_function(m)
        GA.append(sum(p[n] * Z[a][n] for n in range(len(p))) >> z)

    rows = []
    for i, pair in enumerate(members):
        row = [X[i][a][n] for a in range(2) for n in range(5)]
        row += [Y[i][a][n][axis] for a in range(2) for n in range(4) for axis in range(3)]
        row += [pair.Rp[0], pair.Rp[1], pair.R[0], pair.R[1], pair.ir]
        row += [0] * 9
        rows.append(row)
    return TripletResult(Z, GA, rows, saturations)


def angular_row_words(triplet_result, member):
    words = [0, 0, 0]
    for v, value in enumerate(triplet_result.rows[member]):
        words[v >> 4] |= to_unsigned(value, 16) << (16 * (v & 15))
    return words


# DESCRIPTOR WORD

def descriptors(pair_result, triplet_result):
    values = [fix2bf(v, 16) for v in pair_result.GR]
    values += [fix2bf(v, 16) for v in triplet_result.GA]
    return values


def descriptor_word(values):
    word = 0
    for i, value in enumerate(values):
        word |= value << (16 * i)
    return word


# NETWORK

def mul_align(a, b):
    exp_a = (a >> 7) & 0xFF
    exp_b = (b >> 7) & 0xFF
    if exp_a == 0 or exp_b == 0:
        return 0
    magnitude = (128 | (a & 127)) * (128 | (b & 127))
    sh = exp_a + exp_b - 244
    if sh >= 0:
        magnitude <<= min(sh, 24)
    elif -sh >= 16:
        magnitude = 0
    else:
        magnitude >>= -sh
    return -magnitude if (a ^ b) >> 15 else magnitude


def activation(acc):
    z = clamp16(acc >> 11)
    if z >= 16384:
        f, fp = 8192, 0
    elif z <= -16384:
        f, fp = -8192, 0
    else:
        f = z - ((z * abs(z)) >> 15)
        fp = 8192 - (abs(z) >> 1)
    return fix2bf(f, 13), fix2bf(fp, 13), z


@dataclass
class Network:
    w1: list                                        # w1[i][n], BF16 words
    b1: list
    w2: list
    b2: list
    w3: list
    b3: int


@dataclass
class LaneResult:
    energy: int
    grad: list
    z1: list
    h1: list
    fp1: list
    z2: list
    h2: list
    fp2: list
    d2: list
    g1: list
    d1: list


def lane(x, network):
    # layer 1
    z1, h1, fp1 = [], [], []
    for n in range(HIDDEN):
        acc = mul_align(network.b1[n], ONE_BF16)
        for i in range(DESCRIPTOR_COUNT):
            acc += mul_align(network.w1[i][n], x[i])
        h, fp, z = activation(wrap48(acc))
        z1.append(z)
        h1.append(h)
        fp1.append(fp)

    # layer 2
    z2, h2, fp2 = [], [], []
    for n in range(HIDDEN):
        acc = mul_align(network.b2[n], ONE_BF16)
        for i in range(HIDDEN):
            acc += mul_align(network.w2[i][n], h1[i])
        h, fp, z = activation(wrap48(acc))
        z2.append(z)
        h2.append(h)
        fp2.append(fp)

    # layer 3
    acc = mul_align(network.b3, ONE_BF16)
    for j in range(HIDDEN):
        acc += mul_align(network.w3[j], h2[j])
    energy = clamp32(wrap48(acc) >> 8)

    # reverse
    d2 = [fix2bf(mul_align(network.w3[j], fp2[j]), 24) for j in range(HIDDEN)]
    g1, d1 = [], []
    for i in range(HIDDEN):
        acc = sum(mul_align(network.w2[i][n], d2[n]) for n in range(HIDDEN))
        g1.append(fix2bf(wrap48(acc), 24))
        d1.append(fix2bf(mul_align(g1[i], fp1[i]), 24))
    grad = []
    for i in range(DESCRIPTOR_COUNT):
        acc = sum(mul_align(network.w1[i][n], d1[n]) for n in range(HIDDEN))
        grad.append(fix2bf(wrap48(acc), 24))
    return LaneResult(energy, grad, z1, h1, fp1, z2, h2, fp2, d2, g1, d1)


def grad_beats(lane_result):
    beats = []
    for b in range(4):
        beats.append(descriptor_word(lane_result.grad[16 * b:16 * b + 16]))
    beats.append(to_unsigned(lane_result.energy, 32))
    return beats


# FORCE SCATTER

def gm(g, v, lsb_bits):
    exp_g = (g >> 7) & 0xFF
    if exp_g == 0 or v == 0:
        return 0
    p = abs(v) * (128 | (g & 127))
    sh = exp_g - 134 - lsb_bits + 16
    if sh >= 0:
        p <<= min(sh, 16)
    else:
        p >>= -sh
    return -p if (g >> 15) ^ (v < 0) else p


def angular_scatter(grad, triplet_result, i):
    row = triplet_result.rows[i]
    SP = [0, 0]
    SQ = [0, 0]
    VD = [[0, 0, 0], [0, 0, 0]]
    for m in range(ANGULAR_COUNT):
        a, z, p, q, d = angular_function(m)
        g = grad[48 + m]
        PX = sum(p[n] * triplet_result.X(i, a, n) for n in range(len(p)))
        QX = sum(q[n] * triplet_result.X(i, a, n) for n in range(1, len(q)))
        SP[a] += gm(g, PX, 10 + z)
        SQ[a] += gm(g, QX, 10 + z)
        for axis in range(3):
            DY = sum(d[n] * triplet_result.Y(i, a, n, axis) for n in range(len(d)))
            VD[a][axis] += gm(g, DY, 10 + z)

    s = 0
    V = [0, 0, 0]
    ir = row[38]
    for a in range(2):
        Rr = min((row[36 + a] * ir) >> 13, 65535)
        s += ((SP[a] * row[34 + a]) >> 11) - ((SQ[a] * Rr) >> 15)
        for axis in range(3):
            V[axis] += (VD[a][axis] * Rr) >> 15
    return s, V


def force_scatter(pair_result, triplet_result, grad):
    forces = []
    for pair in pair_result.records:
        if not pair.in_rad:
            forces.append((0, 0, 0))
            continue
        e = pair.element
        s = sum(gm(grad[RADIAL_COUNT * e + k], pair.dg[k], 11) for k in range(RADIAL_COUNT))
        V = [0, 0, 0]
        if pair.member:
            angular_s, V = angular_scatter(grad, triplet_result, pair.ang_index)
            s += angular_s
        s = clamp32(s)
        unit = (pair.ux, pair.uy, pair.uz)
        forces.append(tuple(clamp32(-(((s * unit[axis]) >> 14) + V[axis])) for axis in range(3)))
    return forces


# WHOLE ATOM AND TILE

@dataclass
class AtomResult:
    atom: Atom
    pairs: PairResult
    triplets: TripletResult
    x: list
    lane: LaneResult
    forces: list
    overflow_total: bool

    def energy_beat(self):
        stored = min(self.atom.count, STORED_LIMIT)
        beat = to_unsigned(self.lane.energy, 32)
        beat |= (self.atom.tag & 0xFFFF) << 32
        beat |= stored << 48
        beat |= int(self.overflow_total) << 54
        beat |= int(self.pairs.overflow_angular) << 55
        beat |= (self.atom.element & 3) << 56
        return beat

    def force_beats(self):
        beats = []
        for index, force in enumerate(self.forces):
            beat = 0
            for axis in range(3):
                beat |= to_unsigned(force[axis], 32) << (32 * axis)
            beat |= index << 96
            beats.append(beat)
        return beats

    def beats(self):
        return [(1, self.energy_beat())] + [(0, beat) for beat in self.force_beats()]


def run_atom(atom, params, networks):
    pairs = pair_stage(atom.records, params)
    triplets = triplet_stage(pairs)
    x = descriptors(pairs, triplets)
    lane_result = lane(x, networks[atom.element])
    forces = force_scatter(pairs, triplets, lane_result.grad)
    return AtomResult(atom, pairs, triplets, x, lane_result, forces, atom.count > STORED_LIMIT)


def run_tile(atoms, params, image, columns=16):
    from model.pack import unpack_image

    networks = {}
    for atom in atoms:
        if atom.element not in networks:
            networks[atom.element] = unpack_image(image, atom.element, columns)
    beats = []
    for atom in atoms:
        beats += run_atom(atom, params, networks).beats()
    return beats


# ATOM STREAM

def record_field(record):
    dx, dy, dz, element = record
    return to_unsigned(dx, 18) | (to_unsigned(dy, 18) << 18) | (to_unsigned(dz, 18) << 36) | ((element & 3) << 54)


def atom_beats(atom):
    header = (atom.tag & 0xFFFF) | (atom.count << 16) | ((atom.element & 3) << 22)
    beats = [(1, header)]
    for start in range(0, atom.count, 4):
        data = 0
        for slot, record in enumerate(atom.records[start:start + 4]):
            data |= record_field(record) << (64 * slot)
        beats.append((0, data))
    return beats


def parse_atom_beats(beats):
    atoms = []
    current = None
    expected = 0
    for first, data in beats:
        if first:
            tag = data & 0xFFFF
            count = (data >> 16) & 63
            current = Atom(tag, (data >> 22) & 3, [])
            expected = (count + 3) // 4
            remaining = count
            if expected == 0:
                atoms.append(current)
                current = None
            continue
        if current is None:
            continue
        for slot in range(min(4, remaining)):
            field_bits = (data >> (64 * slot)) & ((1 << 64) - 1)
            current.records.append((to_signed(field_bits, 18), to_signed(field_bits >> 18, 18),
                                    to_signed(field_bits >> 36, 18), (field_bits >> 54) & 3))
        remaining -= min(4, remaining)
        expected -= 1
        if expected == 0:
            atoms.append(current)
            current = None
    return atoms
