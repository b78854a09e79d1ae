import numpy as np

from .fixed import cmul, round_shift, sat16, saturate

ECHO_TONES = 512


def echo_subtract(y_re, y_im, h_re, h_im, x_re, x_im):
    p_re, p_im = cmul(h_re, h_im, x_re, x_im)
    d_re = round_shift(y_re * (1 << 15) - p_re, 15)
    d_im = round_shift(y_im * (1 << 15) - p_im, 15)
    return d_re, d_im


def equalize(w_re, w_im, d_re, d_im):
    z_re, z_im = cmul(w_re, w_im, d_re, d_im)
    return z_re, z_im, sat16(round_shift(z_re, 13)), sat16(round_shift(z_im, 13))


def symbol(y_re, y_im, w_re, w_im, h_re, h_im, x_re, x_im, echo=True):
    """one symbol of bins for tones 0..len(y)-1; w, h, x indexed by tone"""
    y_re = np.asarray(y_re, dtype=np.int64)
    y_im = np.asarray(y_im, dtype=np.int64)
    tones = len(y_re)
    w_re = np.asarray(w_re[:tones], dtype=np.int64)
    w_im = np.asarray(w_im[:tones], dtype=np.int64)
    d_re = y_re.copy()
    d_im = y_im.copy()
    if echo:
        low = min(tones, ECHO_TONES)
        d_re[:low], d_im[:low] = echo_subtract(
            y_re[:low], y_im[:low],
            np.asarray(h_re[:low], dtype=np.int64), np.asarray(h_im[:low], dtype=np.int64),
            np.asarray(x_re[:low], dtype=np.int64), np.asarray(x_im[:low], dtype=np.int64))
    z_re, z_im, e_re, e_im = equalize(w_re, w_im, d_re, d_im)
    return {"d_re": d_re, "d_im": d_im, "z_re": z_re, "z_im": z_im, "e_re": e_re, "e_im": e_im}


def pilot_error(z_re, z_im, ref_i_negative, ref_q_negative):
    zs_re = int(z_re) >> 13
    zs_im = int(z_im) >> 13
    sign_re = -1 if ref_i_negative else 1
    sign_im = -1 if ref_q_negative else 1
    return saturate(sign_re * zs_im - sign_im * zs_re, 24)
