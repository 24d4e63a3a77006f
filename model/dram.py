# ---------------------------------------------------------------------------
# dram.py : channel, frame layout, target header and SEC-DED
# ---------------------------------------------------------------------------

import math
import random

import numpy as np

import qc_code as qc

# ---------------------------------------------------------------------------
# Frame layout
# ---------------------------------------------------------------------------

INFO_BITS = qc.INFO_COLUMNS * qc.Z
HEADER_BYTES = 192
HEADER_BITS = HEADER_BYTES * 8
IMAGE_WORDS = 256
BEATS = 1280
LLRS_PER_BEAT = 16

DEFAULT_ROW_COUNT = 65536

# The flash soft read delivers the received amplitude in steps of 1/4, so a
# clean bit reads +4 or -4 and the 4-bit range covers about twice that
LLR_STEP = 0.25
CODE_RATE = qc.INFO_COLUMNS / qc.COLUMNS


def info_bits(header, image):
    header = bytes(header)
    if len(header) != HEADER_BYTES or len(image) != IMAGE_WORDS:
        raise ValueError("header is 192 bytes and image 256 words")
    bits = np.zeros(INFO_BITS, dtype=np.uint8)
    for k, byte in enumerate(header):
        for b in range(8):
            bits[8 * k + b] = (byte >> b) & 1
    for w, word in enumerate(image):
        for b in range(64):
            bits[HEADER_BITS + 64 * w + b] = (word >> b) & 1
    return bits.reshape(qc.INFO_COLUMNS, qc.Z)


def split_info(bits):
    bits = np.asarray(bits, dtype=np.uint8).reshape(-1)[:INFO_BITS]
    header = bytes(int(sum(int(bits[8 * k + b]) << b for b in range(8))) for k in range(HEADER_BYTES))
    image = [int(sum(int(bits[HEADER_BITS + 64 * w + b]) << b for b in range(64)))
             for w in range(IMAGE_WORDS)]
    return header, image


# ---------------------------------------------------------------------------
# Header target
# ---------------------------------------------------------------------------

def make_target(rank=0, bank_group=0, bank=0, row=0, column=0):
    return ((column & 0x3FF) << 3) | ((bank & 3) << 13) | ((bank_group & 3) << 15) \
        | ((row & 0x1FFFF) << 17) | ((rank & 0xF) << 34)


def target_fields(target):
    return {"column": (target >> 3) & 0x3FF, "bank": (target >> 13) & 3,
            "bank_group": (target >> 15) & 3, "row": (target >> 17) & 0x1FFFF,
            "rank": (target >> 34) & 0xF, "high": target >> 38}


def target_ok(target, row_count=DEFAULT_ROW_COUNT):
    fields = target_fields(target)
    return (target & 0x7FF) == 0 and fields["rank"] < 2 and fields["row"] < row_count \
        and fields["high"] == 0


def bursts(target, image):
    # A BL8 write carries image words 8b to 8b + 7 at column target + 8b
    fields = target_fields(target)
    writes = []
    for b in range(IMAGE_WORDS // 8):
        beats = [secded_beat(word) for word in image[8 * b:8 * b + 8]]
        writes.append({"rank": fields["rank"], "bank_group": fields["bank_group"],
                       "bank": fields["bank"], "row": fields["row"],
                       "column": fields["column"] + 8 * b, "beats": beats})
    return writes


def header_with_target(target, filler):
    return target.to_bytes(8, "little") + bytes(filler[:HEADER_BYTES - 8])


def header_target(header):
    return int.from_bytes(header[:8], "little")


# ---------------------------------------------------------------------------
# Channel and quantization
# ---------------------------------------------------------------------------

def noise_sigma(ebn0_db):
    return math.sqrt(1.0 / (2.0 * CODE_RATE * 10 ** (ebn0_db / 10.0)))


def quantize(amplitude):
    return max(-8, min(7, int(math.floor(amplitude / LLR_STEP + 0.5))))


def awgn_llr(word, sigma, rng):
    flat = np.asarray(word, dtype=np.uint8).reshape(-1)
    llr = [quantize((1.0 - 2.0 * int(b)) + rng.gauss(0.0, sigma)) for b in flat]
    return np.array(llr, dtype=np.int32).reshape(qc.COLUMNS, qc.Z)


def clean_llr(word, magnitude=7):
    word = np.asarray(word, dtype=np.int32)
    return np.where(word == 1, -magnitude, magnitude)


def ingest_beats(llr):
    flat = np.asarray(llr, dtype=np.int64).reshape(-1)
    beats = []
    for w in range(BEATS):
        value = 0
        for m in range(LLRS_PER_BEAT):
            value |= (int(flat[LLRS_PER_BEAT * w + m]) & 0xF) << (4 * m)
        beats.append(value)
    return beats


def beats_to_llr(beats):
    nibbles = [(int(beat) >> (4 * m)) & 0xF for beat in beats[:BEATS] for m in range(LLRS_PER_BEAT)]
    llr = np.array(nibbles, dtype=np.int32)
    return np.where(llr > 7, llr - 16, llr).reshape(qc.COLUMNS, qc.Z)


def random_words(rng, count):
    return [rng.getrandbits(64) for _ in range(count)]


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


# ---------------------------------------------------------------------------
# Host (72,64) SEC-DED
# ---------------------------------------------------------------------------

def hsiao_columns():
    weight3 = [v for v in range(256) if bin(v).count("1") == 3]
    weight5 = [v for v in range(256) if bin(v).count("1") == 5][:8]
    return weight3 + weight5


HSIAO = hsiao_columns()


def secded_check(data):
    check = 0
    for i, column in enumerate(HSIAO):
        if (data >> i) & 1:
            check ^= column
    return check


def secded_beat(data):
    return (secded_check(data) << 64) | data


def secded_correct(beat):
    data = beat & ((1 << 64) - 1)
    check = beat >> 64
    syndrome = secded_check(data) ^ check
    if syndrome == 0:
        return data, "clean"
    if syndrome in HSIAO:
        return data ^ (1 << HSIAO.index(syndrome)), "corrected"
    if bin(syndrome).count("1") == 1:
        return data, "check bit"
    return data, "uncorrectable"


# ---------------------------------------------------------------------------
# Random source
# ---------------------------------------------------------------------------

def generator(seed):
    return random.Random(seed)
