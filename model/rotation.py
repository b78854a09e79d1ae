import numpy as np

from . import cordic
from .fixed import sat16

FEQ_TONES = 2048
ECHO_TONES = 512
POSITIONS = FEQ_TONES + ECHO_TONES
SYMBOL_SIZE = {"vdsl": 4096, "adsl": 1024}
ANGLES = 4096
COUNT_BITS = 12

_COSINE, _SINE = cordic.table()


def angle(multiple, tone, mode):
    return (multiple * tone * (ANGLES // SYMBOL_SIZE[mode])) % ANGLES


def round_product(value, rounding="half_up"):
    """value / 2^18 to an integer: half_up is floor(x + 2^17) >> 18, half_even sends ties to the even result"""
    if rounding == "half_up":
        return (value + (1 << 17)) >> 18
    quotient = value >> 18
    remainder = value & ((1 << 18) - 1)
    up = (remainder > (1 << 17)) | ((remainder == (1 << 17)) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64) if isinstance(up, np.ndarray) else quotient + int(up)


def turn(w_re, w_im, multiple, tone, mode, echo=False, rounding="half_up", twiddles=None):
    """FEQ words times T(a), echo words times conj(T(a)), a = (m*k*4096/N) mod 4096"""
    angles = angle(np.asarray(multiple, dtype=np.int64), np.asarray(tone, dtype=np.int64), mode)
    cosine, sine = (_COSINE, _SINE) if twiddles is None else twiddles
    c = cosine[angles]
    s = sine[angles]
    if echo:
        s = -s
    w_re = np.asarray(w_re, dtype=np.int64)
    w_im = np.asarray(w_im, dtype=np.int64)
    out_re = sat16(round_product(w_re * c + w_im * s, rounding))
    out_im = sat16(round_product(w_im * c - w_re * s, rounding))
    return out_re, out_im


def rotate(w_re, w_im, multiple, tone, mode):
    """an FEQ word turned by a multiple"""
    return turn(w_re, w_im, multiple, tone, mode)


def address_tones():
    """tone and echo flag of each word in address order: FEQ tones 0..2047, then echo tones 0..511"""
    tones = np.concatenate((np.arange(FEQ_TONES), np.arange(ECHO_TONES))).astype(np.int64)
    echo = np.arange(POSITIONS) >= FEQ_TONES
    return tones, echo


def run_pass(words_re, words_im, mode, multiple, rounding="half_up", twiddles=None):
    """one pass over the 2,560 words in address order, every word turned by the same multiple"""
    words_re = np.array(words_re, dtype=np.int64)
    words_im = np.array(words_im, dtype=np.int64)
    tones, echo = address_tones()
    for flag in (False, True):
        chosen = echo == flag
        words_re[chosen], words_im[chosen] = turn(words_re[chosen], words_im[chosen], multiple, tones[chosen],
                                                  mode, echo=flag, rounding=rounding, twiddles=twiddles)
    return words_re, words_im


def merge(old, data, strobe):
    result = 0
    for byte in range(4):
        source = data if (strobe >> byte) & 1 else old
        result |= source & (0xFF << (8 * byte))
    return result


def _word_turn(word, multiple, tone, mode, echo):
    re = (word >> 16) & 0xFFFF
    im = word & 0xFFFF
    re = re - 0x10000 if re & 0x8000 else re
    im = im - 0x10000 if im & 0x8000 else im
    out_re, out_im = turn(re, im, multiple, tone, mode, echo=echo)
    return ((int(out_re) & 0xFFFF) << 16) | (int(out_im) & 0xFFFF)


def bus_write(stored, data, strobe, count, tone, mode, echo):
    """stored word after a bus write with rotation count M; a partial write merges in the trained frame"""
    if strobe == 0xF:
        return _word_turn(data, count, tone, mode, echo)
    trained = _word_turn(stored, -count, tone, mode, echo)
    return _word_turn(merge(trained, data, strobe), count, tone, mode, echo)


def bus_read(stored, count, tone, mode, echo):
    return _word_turn(stored, -count, tone, mode, echo)


def wrap_count(count):
    return count % (1 << COUNT_BITS)
