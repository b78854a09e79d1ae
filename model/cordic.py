import numpy as np

ATAN = (8388608, 4952084, 2616545, 1328199, 666677, 333664, 166872, 83441,
        41721, 20861, 10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20)
X_START = 2547003
ITERATIONS = 20
STATE_BITS = 28
ONE = 1 << 18


def twiddle_parts(angles, start=X_START):
    """cosine and sine of 2*pi*a/4096 in Q1.18 for an array of 12-bit angles"""
    angles = np.asarray(angles, dtype=np.int64)
    quadrant = (angles >> 10) & 3
    residue = angles & 1023
    x = np.full(angles.shape, start, dtype=np.int64)
    y = np.zeros(angles.shape, dtype=np.int64)
    z = residue << 14
    limit = 1 << (STATE_BITS - 1)
    for i in range(ITERATIONS):
        positive = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y, z = (np.where(positive, x - y_shift, x + y_shift),
                   np.where(positive, y + x_shift, y - x_shift),
                   np.where(positive, z - ATAN[i], z + ATAN[i]))
        for state in (x, y, z):
            if np.any(state >= limit) or np.any(state < -limit):
                raise OverflowError("cordic state leaves 28 bits")
    c0 = (x + 8) >> 4
    s0 = (y + 8) >> 4
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c0, -s0, -c0], s0)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s0, c0, -s0], -c0)
    return cosine, sine


_COSINE, _SINE = twiddle_parts(np.arange(4096))


def twiddle(angle):
    """T(a) = (c, -s), the twiddle for the angle -2*pi*a/4096"""
    return int(_COSINE[angle]), -int(_SINE[angle])


def table(gain=1.0):
    """the twiddle table; a gain other than 1 scales the start value and is a fault"""
    if gain == 1.0:
        return _COSINE.copy(), _SINE.copy()
    return twiddle_parts(np.arange(4096), int(round(X_START * gain)))


def error_against_rounding():
    angles = np.arange(4096)
    exact_cosine = np.round(ONE * np.cos(2 * np.pi * angles / 4096)).astype(np.int64)
    exact_sine = np.round(ONE * np.sin(2 * np.pi * angles / 4096)).astype(np.int64)
    return _COSINE - exact_cosine, _SINE - exact_sine
