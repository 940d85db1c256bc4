import math
from pathlib import Path

import numpy as np

from model.dump import read_axi, read_stream
from model.nnp_float import FloatParams, atom_geometry, evaluate, evaluate_atom, finite_difference_forces
from model.nnp_model import Atom, bf16_to_float, parse_atom_beats, run_atom
from model.pack import apply_writes, network_to_float, params_from_registers, unpack_image

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
CASE_NAMES = ("workload", "mixed", "overflow", "reset", "param_change", "edge")

# The lane_edge network cancels the BF16 descriptors of its atom exactly, which the float
# descriptors do not, so that case is checked bit for bit but not against the float reference.
VECTOR_CASE_NAMES = CASE_NAMES + ("lane_edge",)

# Limits enforced by the tests, in eV and eV/A.
DESCRIPTOR_RELATIVE = 2.0 ** -7 + 2.0 ** -10
DESCRIPTOR_ABSOLUTE = 5e-4
DESCRIPTOR_COSINE = 2.0 ** -12
ENERGY_LIMIT = 0.05
FORCE_ABSOLUTE = 0.02
FORCE_RELATIVE = 0.03
FINITE_DIFFERENCE_LIMIT = 1e-6
FLOAT_RCA_STEP_LIMIT = 1e-6
INTEGER_RCA_STEP_LIMIT = 0.005


def case_atoms(name):
    folder = CASES / name
    registers, image = apply_writes(read_axi(folder / "axi.hex"))
    params = params_from_registers(registers)
    atoms = parse_atom_beats(read_stream(folder / "atoms.hex", 256))
    networks = {e: unpack_image(image, e, 16) for e in sorted({a.element for a in atoms})}
    return atoms, params, networks


def descriptor_allowance(descriptors):
    # The cosine of a triplet is known to a few LSB of 2^-14, which matters when 1 - c is
    # small. An angular descriptor is allowed 2^-12 of its sum of R_j R_k, which is the mean
    # of its lambda = +1 and -1 functions at zeta = 1.
    allowance = DESCRIPTOR_RELATIVE * np.abs(descriptors)
    for a in range(2):
        pair_sum = (descriptors[48 + 8 * a] + descriptors[52 + 8 * a]) / 2
        allowance[48 + 8 * a:56 + 8 * a] += DESCRIPTOR_COSINE * pair_sum
    return allowance


def compare_atom(atom, params, networks, finite_differences=True):
    result = run_atom(atom, params, networks)
    reference = evaluate_atom(atom, params, networks[atom.element])
    x = np.array([bf16_to_float(v) for v in result.x])
    descriptor_error = np.abs(x - reference.descriptors)
    allowance = descriptor_allowance(reference.descriptors)
    forces = np.array(result.forces, dtype=float).reshape(-1, 3) / 65536
    force_scale = np.abs(reference.forces).max() if len(forces) else 0.0
    figures = {
        "saturations": result.triplets.saturations,
        "descriptor_excess": float(np.max(descriptor_error - allowance)),
        "descriptor_relative": float(np.max(descriptor_error / np.maximum(np.abs(reference.descriptors), 0.25))),
        "energy": abs(result.lane.energy / 65536 - reference.energy),
        "force": float(np.abs(forces - reference.forces).max()) if len(forces) else 0.0,
        "force_scale": float(force_scale),
        "finite_difference": 0.0,
    }
    if finite_differences and len(forces):
        numeric = finite_difference_forces(atom, params, networks[atom.element])
        figures["finite_difference"] = float(np.abs(numeric - reference.forces).max())
    return figures


def last_inside_rca(params):
    return math.isqrt(((1 << 44) - 1) // params.inv_rca2)


def rca_step(atom, params, networks):
    # Moves the first angular member onto the x axis, just inside and just outside Rca.
    member = run_atom(atom, params, networks).pairs.members[0]
    element = atom.records[member][3]

    # integer model, one LSB either side of the xa limit
    results = []
    for dx in (last_inside_rca(params), last_inside_rca(params) + 1):
        records = list(atom.records)
        records[member] = (dx, 0, 0, element)
        results.append(run_atom(Atom(atom.tag, atom.element, records), params, networks))
    inside, outside = results
    assert inside.pairs.records[member].member and not outside.pairs.records[member].in_ang

    # float reference, 1e-9 of Rca either side
    fp = FloatParams.from_params(params)
    weights = network_to_float(networks[atom.element])
    positions, elements = atom_geometry(atom)
    energies = []
    for scale in (1 - 1e-9, 1 + 1e-9):
        positions[member] = (scale / math.sqrt(fp.inv_rca2), 0.0, 0.0)
        energies.append(evaluate(positions, elements, fp, weights).energy)
    return {
        "integer": (outside.lane.energy - inside.lane.energy) / 65536,
        "angular_sums_equal": inside.triplets.GA == outside.triplets.GA,
        "float": energies[1] - energies[0],
    }


def measure(names=CASE_NAMES, finite_differences=True):
    rows = []
    for name in names:
        atoms, params, networks = case_atoms(name)
        for atom in atoms:
            rows.append((name, atom.tag, compare_atom(atom, params, networks, finite_differences)))
    return rows


def main():
    rows = measure()
    clean = [f for _, _, f in rows if f["saturations"] == 0]
    print(f"atoms {len(rows)}, without row saturation {len(clean)}")
    for key in ("descriptor_relative", "descriptor_excess", "energy", "force", "finite_difference"):
        values = [f[key] for f in clean]
        print(f"{key:20s} max {max(values):.3e} mean {np.mean(values):.3e}")
    ratio = [f["force"] / (FORCE_ABSOLUTE + FORCE_RELATIVE * f["force_scale"]) for f in clean]
    print(f"force error over its limit, worst {max(ratio):.3f}")
    print(f"largest force {max(f['force_scale'] for f in clean):.3f} eV/A")
    atoms, params, networks = case_atoms("workload")
    steps = [rca_step(atom, params, networks) for atom in atoms]
    print(f"energy step at Rca, float {max(abs(s['float']) for s in steps):.3e}, integer "
          f"{max(abs(s['integer']) for s in steps):.3e} eV, angular sums equal "
          f"{all(s['angular_sums_equal'] for s in steps)}")
    for name, tag, f in rows:
        if f["saturations"]:
            print(f"{name} 0x{tag:04X}: {f['saturations']} row saturations, descriptor excess "
                  f"{f['descriptor_excess']:.4f}, energy error {f['energy']:.4f}, "
                  f"force error {f['force']:.4f} of {f['force_scale']:.4f}")


if __name__ == "__main__":
    main()
