import numpy as np


def round_shift(value, shift):
    """floor((value + 2^(shift-1)) / 2^shift), for ints and int64 arrays"""
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def sat16(value):
    return saturate(value, 16)


def sat32(value):
    return saturate(value, 32)


def wrap(value, bits):
    """two's complement wrap to a signed value of the given width"""
    modulus = 1 << bits
    half = 1 << (bits - 1)
    return ((value + half) % modulus) - half


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def cmul(a_re, a_im, b_re, b_im):
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


def pack(re, im):
    """complex word, I in bits 31:16 and Q in bits 15:0"""
    if isinstance(re, np.ndarray):
        return ((re.astype(np.int64) & 0xFFFF) << 16) | (im.astype(np.int64) & 0xFFFF)
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack(word):
    if isinstance(word, np.ndarray):
        word = word.astype(np.int64)
        return wrap(word >> 16, 16), wrap(word & 0xFFFF, 16)
    return wrap(word >> 16, 16), wrap(word & 0xFFFF, 16)
