import argparse
from pathlib import Path

from model.nnp_model import (angular_row_words, bf16_to_float, descriptor_word, grad_beats,
                             parse_atom_beats, run_atom, to_signed)
from model.pack import apply_writes, params_from_registers, unpack_image


def read_axi(path):
    writes = []
    for line in path.read_text().split():
        value = int(line, 16)
        address, data = value >> 32, value & 0xFFFFFFFF
        if address == 0xFFFFF:
            break
        writes.append((address, data))
    return writes


def read_stream(path, data_bits):
    beats = []
    for line in path.read_text().split():
        value = int(line, 16)
        if value >> (data_bits + 3):
            break
        beats.append(((value >> data_bits) & 1, value & ((1 << data_bits) - 1)))
    return beats


def fixed(value, lsb_bits):
    return f"{value / (1 << lsb_bits):.6f}"


def show_atom(result, expected):
    atom = result.atom
    print(f"=== atom tag 0x{atom.tag:04X} element {atom.element} records {atom.count}")

    # pair stage
    for pair in result.pairs.records:
        print(f"record {pair.index:2d} d=({pair.dx},{pair.dy},{pair.dz}) element {pair.element} "
              f"r2={pair.r2} x={pair.x} xa={pair.xa} in_rad={int(pair.in_rad)} in_ang={int(pair.in_ang)} "
              f"member={int(pair.member)} index={pair.ang_index}")
        if not pair.in_rad:
            continue
        print(f"  fc={pair.fc} r={pair.r} ({fixed(pair.r, 12)} A) inv_r={pair.inv_r} "
              f"u=({pair.ux},{pair.uy},{pair.uz}) ir={pair.ir} w={pair.w} fcp={pair.fcp}")
        print(f"  g={pair.g}")
        print(f"  dg={pair.dg}")
        if pair.member:
            print(f"  fca={pair.fca} wa={pair.wa} fcap={pair.fcap} R={pair.R} Rp={pair.Rp}")
        print(f"  radial word {pair.radial_word():064X}")

    # triplet stage
    triplets = result.triplets
    for i, index in enumerate(result.pairs.members):
        row = triplets.rows[i]
        print(f"member {i:2d} record {index:2d} X={row[0:10]}")
        print(f"  Y={row[10:34]}")
        print(f"  Rp={row[34:36]} R={row[36:38]} ir={row[38]}")
        for w, word in enumerate(angular_row_words(triplets, i)):
            print(f"  row word {w} {word:064X}")
    print(f"row saturations {triplets.saturations}")
    print(f"Z={triplets.Z}")
    print(f"GR={result.pairs.GR}")
    print(f"GA={triplets.GA}")
    print(f"descriptors {[round(bf16_to_float(v), 5) for v in result.x]}")
    print(f"descriptor word {descriptor_word(result.x):0256X}")

    # lane
    lane = result.lane
    print(f"z1={lane.z1}")
    print(f"z2={lane.z2}")
    print(f"h1={[f'{v:04X}' for v in lane.h1]}")
    print(f"h2={[f'{v:04X}' for v in lane.h2]}")
    print(f"d2={[f'{v:04X}' for v in lane.d2]}")
    print(f"d1={[f'{v:04X}' for v in lane.d1]}")
    for b, beat in enumerate(grad_beats(lane)):
        print(f"grad beat {b} {beat:064X}")
    print(f"energy {lane.energy} ({fixed(lane.energy, 16)} eV) flags total={int(result.overflow_total)} "
          f"angular={int(result.pairs.overflow_angular)}")

    # output beats
    for first, data in result.beats():
        line = f"beat first={first} {data:032X}"
        if not first:
            force = [to_signed(data >> (32 * axis), 32) for axis in range(3)]
            line += f"  F=({', '.join(fixed(f, 16) for f in force)})"
        if expected:
            want = expected.pop(0)
            line += "  ok" if want == (first, data) else f"  MISMATCH expected {want[1]:032X}"
        print(line)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.dump")
    parser.add_argument("case", type=Path)
    parser.add_argument("--columns", type=int, default=16)
    parser.add_argument("--params", type=Path, help="extra write list applied after the load, e.g. axi_b.hex")
    parser.add_argument("--forces", type=Path, help="expected beats, forces.hex by default")
    parser.add_argument("--tag", type=lambda text: int(text, 0), help="only the atom with this tag")
    arguments = parser.parse_args()

    suffix = "" if arguments.columns == 16 else f"_c{arguments.columns}"
    registers, image = apply_writes(read_axi(arguments.case / f"axi{suffix}.hex"))
    if arguments.params:
        apply_writes(read_axi(arguments.params), registers, image)
    params = params_from_registers(registers)
    print(f"parameters {params}")

    forces_path = arguments.forces or arguments.case / "forces.hex"
    expected = read_stream(forces_path, 128) if forces_path.exists() else []
    networks = {}
    for atom in parse_atom_beats(read_stream(arguments.case / "atoms.hex", 256)):
        if atom.element not in networks:
            networks[atom.element] = unpack_image(image, atom.element, arguments.columns)
        result = run_atom(atom, params, networks)
        beats_expected = [expected.pop(0) for _ in range(min(len(expected), len(result.beats())))]
        if arguments.tag is None or arguments.tag == atom.tag:
            show_atom(result, beats_expected)


if __name__ == "__main__":
    main()
