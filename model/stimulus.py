import numpy as np

from model.nnp_model import Atom, Params, RADIAL_COUNT
from model.pack import network_from_float

LSB = 4096.0                                        # position and parameter LSB 2^-12


# PARAMETER SETS

def make_params(rc=6.0, rca=4.0, rad_eta=None, rad_rs=None, ang_eta=(0.01, 0.05)):
    if rad_rs is None:
        rad_rs = np.linspace(0.5, 5.5, RADIAL_COUNT)
    if rad_eta is None:
        rad_eta = np.linspace(6.0, 2.0, RADIAL_COUNT)
    return Params(
        inv_rc2=round(2 ** 20 / rc ** 2),
        inv_rca2=round(2 ** 20 / rca ** 2),
        rad_eta=[round(v * LSB) for v in rad_eta],
        rad_rs=[round(v * LSB) for v in rad_rs],
        ang_eta=[round(v * LSB) for v in ang_eta],
    )


def standard_params():
    return make_params()


def alternate_params():
    # Narrower radial functions, wider angular ones and a 5 A angular cutoff.
    return make_params(rca=5.0, rad_eta=np.full(RADIAL_COUNT, 8.0),
                       rad_rs=np.linspace(0.75, 5.75, RADIAL_COUNT), ang_eta=(0.02, 0.10))


# NETWORKS

# Descriptor scales seen on the workload atoms. Layer 1 is scaled by them so that
# its neurons sit in the active range of the activation instead of all saturating.
RADIAL_SCALE = 3.0
ANGULAR_SCALE = 40.0


def random_network(seed):
    rng = np.random.default_rng(seed)
    scale = np.array([RADIAL_SCALE] * 48 + [ANGULAR_SCALE] * 16)
    w1 = rng.normal(0.0, 1.0, (64, 48)) * (1.5 / np.sqrt(64)) / scale[:, None]
    b1 = rng.normal(0.0, 0.1, 48)
    w2 = rng.normal(0.0, 1.5 / np.sqrt(48), (48, 48))
    b2 = rng.normal(0.0, 0.1, 48)
    w3 = rng.normal(0.0, 4.0 / np.sqrt(48), 48)
    b3 = rng.normal(0.0, 0.5)
    return network_from_float(w1, b1, w2, b2, w3, b3)


def standard_networks():
    return {element: random_network(100 + element) for element in range(4)}


# NEIGHBOR RECORDS

def record_at(rng, distance, element):
    direction = rng.normal(size=3)
    direction /= np.linalg.norm(direction)
    dx, dy, dz = (int(round(v)) for v in direction * distance * LSB)
    return (dx, dy, dz, element)


def random_records(rng, count, angular, elements=(0,), rca=4.0, near=0.9, far=5.9, margin=0.02):
    distances = list(rng.uniform(near, rca - margin, angular))
    distances += list(rng.uniform(rca + margin, far, count - angular))
    rng.shuffle(distances)
    return [record_at(rng, d, int(rng.choice(elements))) for d in distances]


def random_atom(rng, tag, element, count, angular, elements=(0,), **options):
    return Atom(tag, element, random_records(rng, count, angular, elements, **options))
