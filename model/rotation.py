import numpy as np

from . import cordic
from .fixed import round_shift, sat16

FEQ_TONES = 2048
ECHO_TONES = 512
POSITIONS = FEQ_TONES + ECHO_TONES
SYMBOL_SIZE = {"vdsl": 4096, "adsl": 1024}

_COSINE, _SINE = cordic.table()


def angle(multiple, tone, mode):
    return (multiple * tone * 4096 // SYMBOL_SIZE[mode]) % 4096


def rotate(w_re, w_im, multiple, tone, mode):
    """W' = W * T((m*k*4096/N) mod 4096), for ints or int64 arrays of tones"""
    angles = angle(multiple, np.asarray(tone, dtype=np.int64), mode)
    t_re = _COSINE[angles]
    t_im = -_SINE[angles]
    w_re = np.asarray(w_re, dtype=np.int64)
    w_im = np.asarray(w_im, dtype=np.int64)
    out_re = sat16(round_shift(w_re * t_re - w_im * t_im, 18))
    out_im = sat16(round_shift(w_re * t_im + w_im * t_re, 18))
    return out_re, out_im


def pass_order():
    """(bank, tone) for each pass position: 'feq' or 'echo'"""
    order = []
    for tone in range(ECHO_TONES):
        order.append(("feq", tone))
        order.append(("echo", tone))
    for tone in range(ECHO_TONES, FEQ_TONES):
        order.append(("feq", tone))
    return order


def position_index():
    """address-order index (feq tones 0..2047, then echo tones 0..511) of each pass position"""
    return np.array([tone if bank == "feq" else FEQ_TONES + tone for bank, tone in pass_order()],
                    dtype=np.int64)


def run_pass(words_re, words_im, mode, slips):
    """
    words in address order (2048 feq, then 512 echo); slips is a list of
    (arrival step, multiple) with the first at step 0. Each slip covers the
    2560 steps from its arrival, and a step turns its position by the sum of
    the slips covering it, so a joined slip rounds once where it overlaps.
    """
    words_re = np.array(words_re, dtype=np.int64)
    words_im = np.array(words_im, dtype=np.int64)
    index = position_index()
    tones = np.where(index < FEQ_TONES, index, index - FEQ_TONES)
    feq = index < FEQ_TONES
    end = max(step for step, _ in slips) + POSITIONS
    multiples = np.zeros(end, dtype=np.int64)
    for step, multiple in slips:
        multiples[step:step + POSITIONS] += multiple
    start = 0
    while start < end:
        stop = min(start + POSITIONS, end)
        steps = np.arange(start, stop)
        positions = steps % POSITIONS
        turn = feq[positions]
        targets = index[positions][turn]
        new_re, new_im = rotate(words_re[targets], words_im[targets],
                                multiples[steps][turn], tones[positions][turn], mode)
        words_re[targets] = new_re
        words_im[targets] = new_im
        start = stop
    return words_re, words_im
