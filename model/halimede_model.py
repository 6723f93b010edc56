"""Bit-exact reference model of halimede-prc: ZF engine, partition math, beats and feedback packets."""

import numpy as np

STREAMS = 4
CHAINS = 4
PARTITIONS = 4
GROUPS = 256
BIN_BITS = 24
BEAT_BITS = 96
COEF_BITS = 384
SLICE_BITS = 128
SLICES = 3

PACKET_CSI = 0x1
PACKET_CONFIG = 0x2
PACKET_COMPUTE = 0x3

REG_ALPHA = 0x00
REG_OUT_SHIFT = 0x01
REG_SPATIAL_MAP = 0x02
REG_STATUS_CLEAR = 0x03
REG_CHAIN_MUTE = 0x04

ALPHA_RESET = 0x000100
OUT_SHIFT_RESET = 1
SPATIAL_MAP_IDENTITY = 0xE4
CHAIN_MUTE_RESET = 0x0

KIND_DATA = 0
KIND_TRAINING = 1
KIND_GUARD = 2
KIND_RESERVED = 3


# Integer helpers

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sat12(value):
    return sat(value, 12)


def sat24(value):
    return sat(value, 24)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def per_component(function, a, *args):
    return (function(a[0], *args), function(a[1], *args))


# ZF engine

def gram(h, alpha):
    # ALPHA is unsigned, and the diagonal sum is formed wide and saturated once, so ALPHA above
    # 0x7F8000 can clamp the diagonal at 2^23 - 1.
    alpha_floor = max(alpha, 1)
    g = [[None] * 4 for _ in range(4)]
    for i in range(4):
        power = sum(h[i][c][0] ** 2 + h[i][c][1] ** 2 for c in range(4))
        g[i][i] = (sat24(rnd(power, 18) + alpha_floor), 0)
        for j in range(i + 1, 4):
            re = sum(cmul(h[i][c], conj(h[j][c]))[0] for c in range(4))
            im = sum(cmul(h[i][c], conj(h[j][c]))[1] for c in range(4))
            g[i][j] = (sat24(rnd(re, 18)), sat24(rnd(im, 18)))
            g[j][i] = (g[i][j][0], sat24(-g[i][j][1]))
    return g


def augment(g, h):
    return [[g[i][j] for j in range(4)] + [per_component(rnd, h[i][c], 3) for c in range(4)]
            for i in range(4)]


def normalize_pivot(pivot):
    # q spans 2^15 (m = 65535) to 2^16 (m = 32768), so it needs 17 bits.
    p = pivot if pivot >= 1 else 1
    n = p.bit_length()
    e = n - 16
    m = p >> e if e >= 0 else p << -e
    q = (1 << 31) // m
    return p, n, e, m, q


def gauss_jordan_step(a, k):
    # The pivot's imaginary part is ignored, and columns 0..k are never rewritten, so the pivot is
    # not set to one and column k is not cleared. Rows other than k read only row k and their own
    # column k, so they can be eliminated in any order.
    pivot = a[k][k][0]
    p, n, e, m, q = normalize_pivot(pivot)
    a = [row[:] for row in a]

    # scale pivot row
    for j in range(k + 1, 8):
        a[k][j] = (sat24(rnd(a[k][j][0] * q, 19 + e)), sat24(rnd(a[k][j][1] * q, 19 + e)))

    # eliminate column k from the other rows
    for i in range(4):
        if i == k:
            continue
        factor = a[i][k]
        for j in range(k + 1, 8):
            product = cmul(factor, a[k][j])
            a[i][j] = (sat24(a[i][j][0] - rnd(product[0], 12)),
                       sat24(a[i][j][1] - rnd(product[1], 12)))

    return a, dict(k=k, pivot=pivot, p=p, n=n, e=e, m=m, q=q)


def zf_precoder(h, alpha, out_shift, trace=False):
    """Coefficients W[m][k] (chain m, stream k) of one group from its channel h[r][c] (stream r, chain c)."""
    assert 0 <= alpha < 1 << 24 and 0 <= out_shift < 16
    assert all(-32768 <= v < 32768 for row in h for z in row for v in z)
    g = gram(h, alpha)
    a = augment(g, h)
    a_initial = a
    steps = []
    for k in range(4):
        a, step = gauss_jordan_step(a, k)
        step["a"] = a
        steps.append(step)

    y = [[a[i][4 + c] for c in range(4)] for i in range(4)]
    w = [[(y[k][m][0], sat24(-y[k][m][1])) for k in range(4)] for m in range(4)]
    coef = [[per_component(lambda v: sat12(rnd(v, out_shift)), w[m][k]) for k in range(4)]
            for m in range(4)]

    if not trace:
        return coef
    return coef, dict(h=h, alpha=alpha, out_shift=out_shift, g=g, a=a_initial, steps=steps,
                      y=y, w=w, coef=coef)


def zf_float(h, alpha):
    """Floating-point W = H^H (H H^H + alpha I)^-1 in real units (h as Q1.15, alpha as G format)."""
    channel = np.array([[complex(re, im) for re, im in row] for row in h]) / 2.0 ** 15
    regularization = max(alpha, 1) / 2.0 ** 12
    return channel.conj().T @ np.linalg.inv(channel @ channel.conj().T + regularization * np.eye(4))


def coef_to_float(coef, out_shift):
    """Coefficients back to real units of W (for comparison with zf_float)."""
    scale = 2.0 ** (12 - out_shift)
    return np.array([[complex(re, im) for re, im in row] for row in coef]) / scale


# Coefficient word

def pack_bin(value):
    return (to_unsigned(value[0], 12) << 12) | to_unsigned(value[1], 12)


def unpack_bin(field):
    return (to_signed(field >> 12, 12), to_signed(field, 12))


def pack_coef(coef):
    word = 0
    for m in range(4):
        for k in range(4):
            word |= pack_bin(coef[m][k]) << (BIN_BITS * (4 * m + k))
    return word


def unpack_coef(word):
    return [[unpack_bin(word >> (BIN_BITS * (4 * m + k))) for k in range(4)] for m in range(4)]


def coef_slices(word):
    return [(word >> (SLICE_BITS * s)) & ((1 << SLICE_BITS) - 1) for s in range(SLICES)]


# Partition math

def precode_bin(coef, x):
    """Chain values y[m] of one bin from the stream values x[k] and the group's coefficients."""
    y = []
    for m in range(CHAINS):
        re = sum(cmul(coef[m][k], x[k])[0] for k in range(STREAMS))
        im = sum(cmul(coef[m][k], x[k])[1] for k in range(STREAMS))
        y.append((sat12(rnd(re, 11)), sat12(rnd(im, 11))))
    return y


# Beats

def pack_beat(bins):
    beat = 0
    for i, value in enumerate(bins):
        beat |= pack_bin(value) << (BIN_BITS * i)
    return beat


def unpack_beat(beat):
    return [unpack_bin(beat >> (BIN_BITS * i)) for i in range(4)]


def corner_turn(stream_beats):
    """Beat n of the four streams -> in_data of each partition (x[k] of bin 4n+p at bits 24k)."""
    bins = [unpack_beat(beat) for beat in stream_beats]
    return [pack_beat([bins[k][p] for k in range(STREAMS)]) for p in range(PARTITIONS)]


def gather(partition_out):
    """out_data of each partition (y[m] at bits 24m) -> beat n of the four chains."""
    bins = [unpack_beat(word) for word in partition_out]
    return [pack_beat([bins[p][m] for p in range(PARTITIONS)]) for m in range(CHAINS)]


def partition_compute(coef_word, in_data):
    return pack_beat(precode_bin(unpack_coef(coef_word), unpack_beat(in_data)))


def precode_beat(coef_word, stream_beats):
    """Chain beats of one data group: corner turn, the four partitions, gather."""
    return gather([partition_compute(coef_word, word) for word in corner_turn(stream_beats)])


def spatial_map(stream_beats, map_value):
    """Training and guard beats: chain m takes stream MAP[2m+1:2m]."""
    return [stream_beats[(map_value >> (2 * m)) & 3] for m in range(CHAINS)]


def bypass(stream_beats):
    return list(stream_beats)


def mute(chain_beats, mute_value):
    """CHAIN_MUTE: chain m carries zeros while bit m is set, on every path."""
    return [0 if (mute_value >> m) & 1 else beat for m, beat in enumerate(chain_beats)]


def chain_beats(kind, coef_word, stream_beats, map_value, bypassed=False, mute_value=CHAIN_MUTE_RESET):
    """Chain beats of one group. The block's CHAIN_MUTE is the value at its first beat, held to its last."""
    if bypassed:
        beats = bypass(stream_beats)
    elif kind == KIND_DATA:
        beats = precode_beat(coef_word, stream_beats)
    else:
        beats = spatial_map(stream_beats, map_value)
    return mute(beats, mute_value)


# Feedback packets (lists of (word, last))

def csi_words(h):
    return [(to_unsigned(h[r][c][0], 16) << 16) | to_unsigned(h[r][c][1], 16)
            for r in range(4) for c in range(4)]


def csi_record(group, h):
    words = [(PACKET_CSI << 28) | (group & 0xFF)] + csi_words(h)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def config_write(address, data):
    return [((PACKET_CONFIG << 28) | ((address & 0xFF) << 8), False), (data & 0xFFFFFFFF, True)]


def compute_command():
    return [(PACKET_COMPUTE << 28, True)]


def decode_csi_words(words):
    return [[(to_signed(words[4 * r + c] >> 16, 16), to_signed(words[4 * r + c], 16))
             for c in range(4)] for r in range(4)]
