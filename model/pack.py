import numpy as np

from model.nnp_model import DESCRIPTOR_COUNT, HIDDEN, Network

SUPPORTED_COLUMNS = (6, 8, 12, 16)
ELEMENT_WORDS = 346
IMAGE_WORDS = 1536
WEIGHT_BASE = 0x10000


# BF16

def float_to_bf16(values):
    bits = np.asarray(values, dtype=np.float32).view(np.uint32).astype(np.uint64)
    rounded = (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16
    rounded = rounded.astype(np.uint32) & 0xFFFF

    # Subnormals and their rounding results read as zero in the tile, so store them as zero.
    exponent = (rounded >> 7) & 0xFF
    rounded = np.where(exponent == 0, 0, rounded)
    return rounded


def bf16_array_to_float(words):
    words = np.asarray(words, dtype=np.uint32)
    return (words << 16).astype(np.uint32).view(np.float32).astype(np.float64)


def network_from_float(w1, b1, w2, b2, w3, b3):
    w1_bf = float_to_bf16(w1)
    w2_bf = float_to_bf16(w2)
    return Network(
        w1=[[int(v) for v in row] for row in w1_bf],
        b1=[int(v) for v in float_to_bf16(b1)],
        w2=[[int(v) for v in row] for row in w2_bf],
        b2=[int(v) for v in float_to_bf16(b2)],
        w3=[int(v) for v in float_to_bf16(w3)],
        b3=int(float_to_bf16([b3])[0]),
    )


def network_to_float(network):
    return {
        "w1": bf16_array_to_float(network.w1),
        "b1": bf16_array_to_float(network.b1),
        "w2": bf16_array_to_float(network.w2),
        "b2": bf16_array_to_float(network.b2),
        "w3": bf16_array_to_float(network.w3),
        "b3": float(bf16_array_to_float([network.b3])[0]),
    }


# LOGICAL WORDS

def check_columns(columns):
    if columns not in SUPPORTED_COLUMNS:
        raise ValueError(f"unsupported column count {columns}")
    return HIDDEN // columns


def logical_words(network, columns):
    passes = check_columns(columns)
    words = []

    def word(values):
        packed = 0
        for c, value in enumerate(values):
            packed |= (value & 0xFFFF) << (16 * c)
        return packed

    for p in range(passes):
        for i in range(DESCRIPTOR_COUNT):
            words.append(word(network.w1[i][columns * p:columns * p + columns]))
    for p in range(passes):
        for i in range(HIDDEN):
            words.append(word(network.w2[i][columns * p:columns * p + columns]))
    for q in range(passes):
        words.append(word(network.w3[columns * q:columns * q + columns]))
    for p in range(passes):
        words.append(word(network.b1[columns * p:columns * p + columns]))
    for p in range(passes):
        words.append(word(network.b2[columns * p:columns * p + columns]))
    words.append(word([network.b3]))
    assert len(words) == 115 * passes + 1
    return words


def network_from_logical(words, columns):
    passes = check_columns(columns)
    mask = (1 << 16) - 1

    def values(packed):
        return [(packed >> (16 * c)) & mask for c in range(columns)]

    w1 = [[0] * HIDDEN for _ in range(DESCRIPTOR_COUNT)]
    w2 = [[0] * HIDDEN for _ in range(HIDDEN)]
    w3 = [0] * HIDDEN
    b1 = [0] * HIDDEN
    b2 = [0] * HIDDEN
    for p in range(passes):
        for i in range(DESCRIPTOR_COUNT):
            w1[i][columns * p:columns * p + columns] = values(words[64 * p + i])
        for i in range(HIDDEN):
            w2[i][columns * p:columns * p + columns] = values(words[64 * passes + 48 * p + i])
        w3[columns * p:columns * p + columns] = values(words[112 * passes + p])
        b1[columns * p:columns * p + columns] = values(words[113 * passes + p])
        b2[columns * p:columns * p + columns] = values(words[114 * passes + p])
    b3 = words[115 * passes] & mask
    return Network(w1, b1, w2, b2, w3, b3)


# PHYSICAL WORDS

def pack(network, columns):
    stream = 0
    width = 16 * columns
    words = logical_words(network, columns)
    for n, word in enumerate(words):
        stream |= word << (width * n)
    physical_count = -(-width * len(words) // 256)
    if physical_count > ELEMENT_WORDS:
        raise ValueError(f"element needs {physical_count} words at {columns} columns")
    mask = (1 << 256) - 1
    return [(stream >> (256 * w)) & mask for w in range(ELEMENT_WORDS)]


def unpack(physical, columns):
    passes = check_columns(columns)
    stream = 0
    for w, word in enumerate(physical[:ELEMENT_WORDS]):
        stream |= word << (256 * w)
    width = 16 * columns
    mask = (1 << width) - 1
    words = [(stream >> (width * n)) & mask for n in range(115 * passes + 1)]
    return network_from_logical(words, columns)


def build_image(networks, columns):
    image = [0] * IMAGE_WORDS
    for element, network in networks.items():
        base = ELEMENT_WORDS * element
        image[base:base + ELEMENT_WORDS] = pack(network, columns)
    return image


def unpack_image(image, element, columns):
    base = ELEMENT_WORDS * element
    return unpack(image[base:base + ELEMENT_WORDS], columns)


def sram_location(word, bit):
    return 2 * (word // 256) + bit // 128, word % 256


# AXI WRITES

def weight_writes(image, elements):
    writes = []
    for element in elements:
        for w in range(ELEMENT_WORDS * element, ELEMENT_WORDS * (element + 1)):
            for half in range(2):
                for quarter in range(4):
                    address = WEIGHT_BASE + 32 * w + 16 * half + 4 * quarter
                    data = (image[w] >> (128 * half + 32 * quarter)) & 0xFFFFFFFF
                    writes.append((address, data))
    return writes


def load_writes(params, image, elements):
    return params.register_writes() + weight_writes(image, elements)


# REGISTER FILE VIEW OF A WRITE LIST

def apply_writes(writes, registers=None, image=None):
    registers = {} if registers is None else registers
    image = [0] * IMAGE_WORDS if image is None else image
    staging = [0, 0, 0]
    for address, data in writes:
        address &= ~3
        if 0x100 <= address <= 0x1FF:
            registers[address] = data
        elif WEIGHT_BASE <= address < WEIGHT_BASE + 32 * IMAGE_WORDS:
            offset = address - WEIGHT_BASE
            word, half, quarter = offset // 32, (offset // 16) % 2, (offset // 4) % 4
            if quarter < 3:
                staging[quarter] = data
                continue
            value = staging[0] | (staging[1] << 32) | (staging[2] << 64) | (data << 96)
            mask = ((1 << 128) - 1) << (128 * half)
            image[word] = (image[word] & ~mask) | (value << (128 * half))
            staging = [0, 0, 0]
    return registers, image


def params_from_registers(registers):
    from model.nnp_model import Params

    def read(address):
        return registers.get(address, 0)

    return Params(
        inv_rc2=read(0x100) & 0xFFFF,
        inv_rca2=read(0x104) & 0xFFFFF,
        rad_eta=[read(0x140 + 4 * k) & 0xFFFF for k in range(12)],
        rad_rs=[read(0x140 + 4 * k) >> 16 for k in range(12)],
        ang_eta=[read(0x180 + 4 * a) & 0xFFFF for a in range(2)],
    )
