import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import nnp_model  # noqa: E402

STORED_MAX = nnp_model.STORED_LIMIT
ANGULAR_MAX = nnp_model.ANGULAR_LIMIT
Params = nnp_model.Params


def signed(value, bits):
    return nnp_model.to_signed(value, bits)


def register_words(params):
    """Register words by word address, as written over par_wr_*."""
    return {(address - 0x100) >> 2: word for address, word in params.register_writes()}


def pair_term(pair):
    fields = [pair.ux, pair.uy, pair.uz, pair.ir] + pair.R + pair.Rp
    term = 0
    for n, value in enumerate(fields):
        term |= nnp_model.to_unsigned(value, 16) << (16 * n)
    return term


def pair_atom(records, params):
    """Radial words by record, per-pair terms in index order, GR and the flag."""
    result = nnp_model.pair_stage([tuple(record) for record in records], params)
    radial_words = [pair.radial_word() for pair in result.records]
    pair_terms = [pair_term(result.records[index]) for index in result.members]
    for total in result.GR:
        assert total < 1 << 22
    edges = [(pair.xa, pair.member) for pair in result.records if pair.in_rad and pair.xa in (65535, 65536)]
    return radial_words, pair_terms, result.GR, result.overflow_angular, edges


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
