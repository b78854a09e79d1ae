import numpy as np

from .fixed import sat32, wrap

PHASE_MODULUS = 1 << 32


class LoopFilter:
    def __init__(self, kp=0, ki=0, nominal=0, enable=True):
        self.kp = kp
        self.ki = ki
        self.nominal = wrap(nominal, 32)
        self.enable = enable
        self.integral = 0
        self.increment = self.nominal

    def update(self, error):
        if not self.enable:
            self.increment = self.nominal
            return self.increment
        self.integral = sat32(self.integral + (error << self.ki))
        self.increment = wrap(self.nominal + sat32((error << self.kp) + self.integral), 32)
        return self.increment


def mu_transmit(mu):
    return 65535 - mu


class Nco:
    def __init__(self, phase=0):
        self.phase = phase % PHASE_MODULUS

    def advance(self, increment):
        """one receive sample: returns (slip, mu, mu_tx)"""
        total = self.phase + wrap(increment, 32)
        slip = 1 if total >= PHASE_MODULUS else (-1 if total < 0 else 0)
        self.phase = total % PHASE_MODULUS
        mu = self.phase >> 16
        return slip, mu, mu_transmit(mu)

    def advance_block(self, increment, count):
        """count samples at one increment: arrays of slip, mu and mu_tx"""
        steps = np.arange(1, count + 1, dtype=np.int64)
        total = self.phase + wrap(increment, 32) * steps
        wraps = np.floor_divide(total, PHASE_MODULUS)
        slips = np.diff(np.concatenate(([0], wraps)))
        phases = total - wraps * PHASE_MODULUS
        self.phase = int(phases[-1]) if count else self.phase
        mu = phases >> 16
        return slips, mu, 65535 - mu
