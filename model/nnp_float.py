from dataclasses import dataclass

import numpy as np

from model.nnp_model import ANGULAR_LIMIT, STORED_LIMIT
from model.pack import network_to_float

LSB = 4096.0


@dataclass
class FloatParams:
    inv_rc2: float
    inv_rca2: float
    rad_eta: np.ndarray
    rad_rs: np.ndarray
    ang_eta: np.ndarray

    @classmethod
    def from_params(cls, params):
        return cls(params.inv_rc2 / 2 ** 20, params.inv_rca2 / 2 ** 20,
                   np.array(params.rad_eta) / LSB, np.array(params.rad_rs) / LSB,
                   np.array(params.ang_eta) / LSB)


@dataclass
class FloatResult:
    descriptors: np.ndarray
    energy: float
    grad: np.ndarray
    forces: np.ndarray
    in_rad: np.ndarray
    members: np.ndarray


def atom_geometry(atom):
    records = atom.records[:STORED_LIMIT]
    positions = np.array([[r[0], r[1], r[2]] for r in records], dtype=float).reshape(-1, 3) / LSB
    elements = np.array([r[3] for r in records], dtype=int)
    return positions, elements


def select(positions, fp):
    r2 = np.sum(positions ** 2, axis=1)
    in_rad = (r2 >= 0.25) & (r2 * fp.inv_rc2 < 1.0)
    in_ang = in_rad & (r2 * fp.inv_rca2 < 1.0)
    members = np.flatnonzero(in_ang)[:ANGULAR_LIMIT]
    return in_rad, members


# SYMMETRY FUNCTIONS

def cutoff(r, inverse_square):
    y = 1.0 - r * r * inverse_square
    return y ** 3, -6.0 * r * inverse_square * y ** 2


def cosine_terms(c):
    P, Pd = [], []
    for lam in (1.0, -1.0):
        for zeta in (1, 2, 3, 4):
            base = 1.0 + lam * c
            P.append(2.0 ** (1 - zeta) * base ** zeta)
            Pd.append(lam * zeta * 2.0 ** (1 - zeta) * base ** (zeta - 1))
    return np.array(P), np.array(Pd)                # [l z, pair]


def symmetry(positions, elements, fp, in_rad, members):
    count = len(positions)
    r = np.sqrt(np.sum(positions ** 2, axis=1))
    safe_r = np.where(r > 0, r, 1.0)
    unit = positions / safe_r[:, None]
    fc, fcp = cutoff(r, fp.inv_rc2)

    # radial
    t = r[:, None] - fp.rad_rs[None, :]
    e = np.exp(-fp.rad_eta[None, :] * t * t)
    g = e * fc[:, None]
    dg = e * (fcp[:, None] - 2.0 * fp.rad_eta[None, :] * t * fc[:, None])
    g[~in_rad] = 0.0
    dg[~in_rad] = 0.0
    G = np.zeros(64)
    for element in range(4):
        G[12 * element:12 * element + 12] = g[elements == element].sum(axis=0)

    # angular
    rm = r[members]
    um = unit[members]
    fca, fcap = cutoff(rm, fp.inv_rca2)
    ea = np.exp(-fp.ang_eta[None, :] * rm[:, None] ** 2)
    R = ea * fca[:, None]
    Rp = ea * (fcap[:, None] - 2.0 * fp.ang_eta[None, :] * rm[:, None] * fca[:, None])
    j, k = np.triu_indices(len(members), 1)
    c = np.clip(np.sum(um[j] * um[k], axis=1), -1.0, 1.0)
    P, Pd = cosine_terms(c)
    angular = {"j": j, "k": k, "c": c, "P": P, "Pd": Pd, "R": R, "Rp": Rp, "r": rm, "u": um}
    for a in range(2):
        RR = R[j, a] * R[k, a]
        G[48 + 8 * a:56 + 8 * a] = (P * RR[None, :]).sum(axis=1)
    return G, unit, dg, angular, count


# NETWORK

def activation(z):
    f = np.where(np.abs(z) >= 2.0, np.sign(z), z - z * np.abs(z) / 4.0)
    fp = np.where(np.abs(z) >= 2.0, 0.0, 1.0 - np.abs(z) / 2.0)
    return f, fp


def network_pass(x, weights):
    a1 = weights["b1"] + x @ weights["w1"]
    h1, fp1 = activation(a1)
    a2 = weights["b2"] + h1 @ weights["w2"]
    h2, fp2 = activation(a2)
    energy = weights["b3"] + h2 @ weights["w3"]
    d2 = weights["w3"] * fp2
    d1 = (weights["w2"] @ d2) * fp1
    grad = weights["w1"] @ d1
    return energy, grad


# WHOLE ATOM

def evaluate(positions, elements, fp, weights, selection=None):
    in_rad, members = selection if selection is not None else select(positions, fp)
    G, unit, dg, angular, count = symmetry(positions, elements, fp, in_rad, members)
    energy, grad = network_pass(G, weights)

    # radial forces
    dE_dr = np.zeros(count)
    for element in range(4):
        rows = elements == element
        dE_dr[rows] = dg[rows] @ grad[12 * element:12 * element + 12]
    gradient = dE_dr[:, None] * unit

    # angular forces
    j, k, c = angular["j"], angular["k"], angular["c"]
    r, u, R, Rp = angular["r"], angular["u"], angular["R"], angular["Rp"]
    member_gradient = np.zeros((len(members), 3))
    for a in range(2):
        weight = grad[48 + 8 * a:56 + 8 * a]
        P = weight @ angular["P"]
        Pd = weight @ angular["Pd"]
        RR = R[j, a] * R[k, a]
        scalar_j = P * R[k, a] * Rp[j, a] - Pd * RR * c / r[j]
        scalar_k = P * R[j, a] * Rp[k, a] - Pd * RR * c / r[k]
        term_j = scalar_j[:, None] * u[j] + (Pd * RR / r[j])[:, None] * u[k]
        term_k = scalar_k[:, None] * u[k] + (Pd * RR / r[k])[:, None] * u[j]
        np.add.at(member_gradient, j, term_j)
        np.add.at(member_gradient, k, term_k)
    gradient[members] += member_gradient
    return FloatResult(G, float(energy), grad, -gradient, in_rad, members)


def evaluate_atom(atom, params, network):
    positions, elements = atom_geometry(atom)
    return evaluate(positions, elements, FloatParams.from_params(params), network_to_float(network))


def finite_difference_forces(atom, params, network, step=1e-5):
    positions, elements = atom_geometry(atom)
    fp = FloatParams.from_params(params)
    weights = network_to_float(network)
    selection = select(positions, fp)
    forces = np.zeros_like(positions)
    for index in range(len(positions)):
        for axis in range(3):
            plus = positions.copy()
            minus = positions.copy()
            plus[index, axis] += step
            minus[index, axis] -= step
            e_plus = evaluate(plus, elements, fp, weights, selection).energy
            e_minus = evaluate(minus, elements, fp, weights, selection).energy
            forces[index, axis] = -(e_plus - e_minus) / (2 * step)
    return forces
