import importlib.util
import math
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[3]

_spec = importlib.util.spec_from_file_location("gen_exp_table", ROOT / "scripts" / "gen_exp_table.py")
_gen = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(_gen)
EXP_TABLE = _gen.table()

STORED_MAX = 32
ANGULAR_MAX = 20


def clamp16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def exp_unit(a):
    assert a >= 0
    if a >= 65536:
        return 0
    i = a >> 8
    f = a & 255
    return EXP_TABLE[i] - (((EXP_TABLE[i] - EXP_TABLE[i + 1]) * f) >> 8)


class Params:
    def __init__(self, inv_rc2, rca2, rad_eta, rad_rs, ang_eta):
        self.inv_rc2 = inv_rc2
        self.rca2 = rca2
        self.rad_eta = list(rad_eta)
        self.rad_rs = list(rad_rs)
        self.ang_eta = list(ang_eta)

    def words(self):
        """Register words by word address, as written over par_wr_*."""
        words = {0: self.inv_rc2, 1: self.rca2}
        for k in range(12):
            words[16 + k] = self.rad_eta[k] | self.rad_rs[k] << 16
        for a in range(2):
            words[32 + a] = self.ang_eta[a]
        return words


def pair_record(dx, dy, dz, params):
    """Pair-stage values of one record, as in Numerics, section Pair stage."""
    r2 = dx * dx + dy * dy + dz * dz
    x = (r2 * params.inv_rc2) >> 28
    in_rad = r2 >= 1 << 22 and x < 65536
    in_ang = in_rad and (r2 >> 8) < params.rca2
    out = {"in_rad": in_rad, "in_ang": in_ang}
    if not in_rad:
        return out
    y = 65536 - x
    y2 = (y * y) >> 16
    fc = (y2 * y) >> 16
    r = math.isqrt(r2)
    inv_r = (1 << 28) // r
    u = [(d * inv_r) >> 14 for d in (dx, dy, dz)]
    ir = inv_r >> 4
    w = (y2 * r) >> 12
    fcp = -((6 * w * params.inv_rc2) >> 20)
    g = []
    dg = []
    for k in range(12):
        eta = params.rad_eta[k]
        t = r - params.rad_rs[k]
        e = exp_unit((eta * t * t) >> 24)
        g.append((e * fc) >> 16)
        h = fcp - ((2 * eta * t * fc) >> 24)
        dg.append(clamp16((e * h) >> 21))
    big_r = []
    big_rp = []
    for a in range(2):
        eta = params.ang_eta[a]
        ea = exp_unit((eta * r2) >> 24)
        big_r.append(min((ea * fc) >> 16, 65535))
        ha = fcp - ((2 * eta * r * fc) >> 24)
        big_rp.append(clamp16((ea * ha) >> 21))
    for value in u:
        assert -32768 <= value <= 32767
    out.update(u=u, ir=ir, g=g, dg=dg, R=big_r, Rp=big_rp)
    return out


def pair_atom(records, params):
    """Radial words by record, per-pair terms in index order, GR and the flag."""
    radial_words = []
    pair_terms = []
    radial_sums = [0] * 48
    overflow_angular = False
    for dx, dy, dz, element in records[:STORED_MAX]:
        value = pair_record(dx, dy, dz, params)
        word = element << 240
        member = False
        if value["in_rad"]:
            for k in range(12):
                word |= (value["dg"][k] & 0xFFFF) << (16 * k)
                radial_sums[12 * element + k] += value["g"][k]
            for c in range(3):
                word |= (value["u"][c] & 0xFFFF) << (192 + 16 * c)
            word |= 1 << 242
        if value["in_ang"]:
            if len(pair_terms) < ANGULAR_MAX:
                member = True
            else:
                overflow_angular = True
        if member:
            word |= 1 << 243
            word |= len(pair_terms) << 244
            fields = value["u"] + [value["ir"]] + value["R"] + value["Rp"]
            term = 0
            for n, field in enumerate(fields):
                term |= (field & 0xFFFF) << (16 * n)
            pair_terms.append(term)
        radial_words.append(word)
    for total in radial_sums:
        assert total < 1 << 22
    return radial_words, pair_terms, radial_sums, overflow_angular


def pack_record(dx, dy, dz, element, spare=0):
    return (dx & 0x3FFFF) | (dy & 0x3FFFF) << 18 | (dz & 0x3FFFF) << 36 | element << 54 | spare << 56


def unpack_record(word):
    return (signed(word, 18), signed(word >> 18, 18), signed(word >> 36, 18), (word >> 54) & 3)


class Framer:
    """Complete atoms from a beat stream, by the framing rules of Interface, section Atom input."""

    def __init__(self):
        self.current = None

    def feed(self, first, data):
        if first:
            count = (data >> 16) & 63
            self.current = {"tag": data & 0xFFFF, "count": count, "element": (data >> 22) & 3,
                            "beats": (count + 3) // 4, "records": []}
            if count == 0:
                return self._finish()
            return None
        if self.current is None:
            return None
        for slot in range(4):
            if len(self.current["records"]) < self.current["count"]:
                self.current["records"].append(unpack_record(data >> (64 * slot)))
        self.current["beats"] -= 1
        if self.current["beats"] == 0:
            return self._finish()
        return None

    def _finish(self):
        atom = self.current
        self.current = None
        atom["overflow_total"] = atom["count"] > STORED_MAX
        atom["records"] = atom["records"][:STORED_MAX]
        del atom["beats"]
        return atom
