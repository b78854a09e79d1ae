import numpy as np

from . import farrow
from .fixed import wrap

PHASE_MODULUS = 1 << 32
SYMBOL = {"vdsl": 4416, "adsl": 1104}
EXTENSION = {"vdsl": 320, "adsl": 80}
BOUND = {"vdsl": 32, "adsl": 8}
MARGIN = 0x199A
WHOLE_LOW = -2
WHOLE_HIGH = 1
ONE = 1 << 16
TAGS = 8
SHIFT_BITS = 13


class ReceiveFront:
    """
    NCO with the delay's integer part, step rule, framer, displacement and
    realignment, and the receive resampler, one call per run of receive samples
    at one increment. Logs every receive sample (phase, wrap, mu, copies sent)
    and every midpoint.
    """

    def __init__(self, mode, taps=4, phase=0, extension=None, bound=None, margin=MARGIN):
        self.mode = mode
        self.size = SYMBOL[mode]
        self.extension = EXTENSION[mode] if extension is None else extension
        self.bound = BOUND[mode] if bound is None else bound
        self.margin = margin
        self.taps = taps
        self.resampler = farrow.Resampler(taps)
        self.phase = phase % PHASE_MODULUS
        self.whole = 0
        self.pending = 0
        self.commanded = 0
        self.displacement = 0
        self.realign = False
        self.count = 0
        self.rotation = 0

        # framer
        self.index = 0
        self.length = self.size
        self.next_length = None
        self.symbol = 0
        self.midpoint_done = False
        self.extension_taken = self.extension
        self.skip = 0
        self.taken = 0
        self.sent = 0
        self.starts = [(0, 0)]

        # logs
        self.midpoints = []
        self.log_phase = []
        self.log_wrap = []
        self.log_mu = []
        self.log_copies = []
        self.rxs = []

    # register writes

    def command(self, plus, minus):
        self.commanded = min(1, max(-1, self.commanded + int(plus) - int(minus)))

    def frame_shift(self, value):
        shift = wrap(value, SHIFT_BITS)
        if abs(shift) >= self.size:
            return False
        if self.length + shift > self.index:
            self.length += shift
        else:
            self.next_length = self.size + shift
        self.displacement = 0
        self.realign = False
        return True

    def write_phase(self, value):
        self.phase = value % PHASE_MODULUS
        self.whole = 0

    # sample processing

    def _advance(self, count, increment, mu, phases, wraps, offset):
        """count samples with no midpoint among them"""
        steps = np.arange(1, count + 1, dtype=np.int64)
        total = self.phase + wrap(increment, 32) * steps
        turns = np.floor_divide(total, PHASE_MODULUS)
        whole = self.whole + turns
        if whole.min() < WHOLE_LOW or whole.max() > WHOLE_HIGH:
            for index in range(count):
                self._advance_one(increment, mu, phases, wraps, offset + index)
                self._test(mu[offset + index])
            return
        phase = total - turns * PHASE_MODULUS
        values = whole * ONE + (phase >> 16)
        mu[offset:offset + count] = values
        phases[offset:offset + count] = phase
        wraps[offset:offset + count] = np.diff(np.concatenate(([0], turns)))
        self.phase = int(phase[-1])
        self.whole = int(whole[-1])
        if self.pending == 0:
            crossing = np.nonzero((values >= ONE + self.margin) | (values < -self.margin))[0]
            if len(crossing):
                self.pending = 1 if values[crossing[0]] >= ONE + self.margin else -1

    def _advance_one(self, increment, mu, phases, wraps, index):
        total = self.phase + wrap(increment, 32)
        turn = 1 if total >= PHASE_MODULUS else (-1 if total < 0 else 0)
        self.phase = total % PHASE_MODULUS
        self.whole = min(WHOLE_HIGH, max(WHOLE_LOW, self.whole + turn))
        phases[index] = self.phase
        wraps[index] = turn
        mu[index] = self.whole * ONE + (self.phase >> 16)

    def _test(self, value):
        if self.pending == 0:
            if value >= ONE + self.margin:
                self.pending = 1
            elif value < -self.margin:
                self.pending = -1

    def _new_symbol(self):
        self.symbol += 1
        self.index = 0
        self.length = self.next_length if self.next_length is not None else self.size
        self.next_length = None
        self.midpoint_done = False
        self.extension_taken = self.extension
        self.starts.append((self.sent, self.symbol % TAGS))

    def _midpoint(self, increment, mu, phases, wraps, copies, index):
        self._advance_one(increment, mu, phases, wraps, index)
        step = self.pending
        commanded = self.commanded
        self.whole -= step
        realigned = self.realign
        move = -(self.displacement + step) if realigned else commanded
        net = step + move
        self.displacement += net
        self.count += step + commanded
        self.pending = 0
        self.commanded = 0
        self.realign = abs(self.displacement) >= max(self.bound, 1)
        mu[index] = self.whole * ONE + (self.phase >> 16)
        self._test(mu[index])
        self.midpoint_done = True
        self.midpoints.append({
            "sample": self.taken + index, "rxs": self.sent, "symbol": self.symbol, "tag": self.symbol % TAGS,
            "step": step, "commanded": commanded, "move": move, "multiple": net, "realigned": realigned,
            "displacement": self.displacement,
        })
        if move > 0:
            copies[index] = 0
            self.skip = move - 1
        else:
            copies[index] = 1 - move
            self.index += 1 - move
            self.sent += 1 - move
            if self.index > self.length:
                raise ValueError("repeats run past the end of the symbol: bound too large for the extension")
            if self.index == self.length:
                self._new_symbol()

    def plan(self, count, increment):
        """delay, phase, wrap and copies of the next count receive samples at one increment"""
        mu = np.zeros(count, dtype=np.int64)
        phases = np.zeros(count, dtype=np.int64)
        wraps = np.zeros(count, dtype=np.int64)
        copies = np.ones(count, dtype=np.int64)
        position = 0
        while position < count:
            if self.skip:
                take = min(self.skip, count - position)
                self._advance(take, increment, mu, phases, wraps, position)
                copies[position:position + take] = 0
                self.skip -= take
                position += take
                continue
            middle = self.extension_taken // 2
            if not self.midpoint_done and self.index <= middle < self.length:
                ahead = middle - self.index
            else:
                ahead = self.length - self.index
            take = min(ahead, count - position)
            if take > 0:
                self._advance(take, increment, mu, phases, wraps, position)
                self.index += take
                self.sent += take
                position += take
                if self.index == self.length:
                    self._new_symbol()
                continue
            self._midpoint(increment, mu, phases, wraps, copies, position)
            position += 1
        self.taken += count
        self.log_phase.append(phases)
        self.log_wrap.append(wraps)
        self.log_mu.append(mu)
        self.log_copies.append(copies)
        return mu, phases, wraps, copies

    def resample(self, adc):
        """the rxs samples of the receive samples planned last, in order"""
        adc = np.asarray(adc, dtype=np.int64)
        mu = self.log_mu[len(self.rxs)]
        copies = self.log_copies[len(self.rxs)]
        if len(adc) != len(mu):
            raise ValueError("resample takes exactly the samples of one plan")
        rxs = np.repeat(self.resampler.run(adc, mu), copies)
        self.rxs.append(rxs)
        return rxs

    def run(self, adc, increment):
        self.plan(len(adc), increment)
        return self.resample(adc)

    def logs(self):
        """phase, wrap, mu and copies of every receive sample so far, and the rxs samples"""
        def join(parts):
            return np.concatenate(parts) if parts else np.zeros(0, dtype=np.int64)
        return (join(self.log_phase), join(self.log_wrap), join(self.log_mu), join(self.log_copies),
                join(self.rxs))

    def source(self):
        """receive sample index of every rxs sample"""
        copies = np.concatenate(self.log_copies)
        return np.repeat(np.arange(len(copies)), copies)

    def framing(self):
        """rxs_first and rxs_tag of every rxs sample sent so far"""
        first = np.zeros(self.sent, dtype=np.int64)
        tags = np.zeros(self.sent, dtype=np.int64)
        starts = [start for start, _ in self.starts if start < self.sent]
        first[starts] = 1
        symbol = np.cumsum(first) - 1
        tags[:] = symbol % TAGS
        return first, tags


def transmit(ifft, start, wraps, mu_tx, taps):
    """
    transmit resampler outputs: output j takes 1 + wraps[j] new IFFT samples
    (two after a carry, none after a borrow) and interpolates at its newest
    one with mu_tx[j]; ifft holds every IFFT sample from the core reset on,
    and start is the number taken before. Returns the outputs and the new count.
    """
    wraps = np.asarray(wraps, dtype=np.int64)
    newest = start + np.cumsum(1 + wraps) - 1
    if len(newest) == 0:
        return np.zeros(0, dtype=np.int64), start
    low = max(0, int(newest.min()))
    high = int(newest.max()) + 1
    ifft = np.asarray(ifft, dtype=np.int64)
    if high > len(ifft):
        raise ValueError("not enough IFFT samples")
    history = np.zeros(taps - 1, dtype=np.int64)
    before = ifft[max(0, low - taps + 1):low]
    if len(before):
        history[taps - 1 - len(before):] = before
    values = farrow.subfilters(ifft[low:high], taps, history)
    chosen = newest - low
    mu_tx = np.asarray(mu_tx, dtype=np.int64)
    empty = chosen < 0
    chosen = np.maximum(chosen, 0)
    accumulator = values[taps - 1][chosen].copy()
    for m in range(taps - 2, -1, -1):
        accumulator = ((accumulator * mu_tx + (1 << 15)) >> 16) + values[m][chosen]
    accumulator[empty] = 0
    return np.clip(accumulator, -32768, 32767), int(newest[-1]) + 1


def mu_transmit(phases):
    return 65535 - (np.asarray(phases, dtype=np.int64) >> 16)
