import numpy as np

from . import rotation

DEPTH = 4
TAGS = 8
SPAN = 3


class TonePath:
    """coefficient memory, rotation count M, pass queue and the tag checks of the tone path"""

    def __init__(self, mode, words_re=None, words_im=None, rounding="half_up", twiddles=None):
        self.mode = mode
        self.rounding = rounding
        self.twiddles = twiddles
        self.words_re = np.zeros(rotation.POSITIONS, dtype=np.int64) if words_re is None else np.array(words_re)
        self.words_im = np.zeros(rotation.POSITIONS, dtype=np.int64) if words_im is None else np.array(words_im)
        self.count = 0
        self.queue = []
        self.in_progress = None
        self.slip_overflow = False
        self.tag_error = False
        self.passes = []

    def entry(self, tag, multiple):
        if len(self.queue) >= DEPTH:
            self.slip_overflow = True
            return False
        self.queue.append((tag % TAGS, multiple))
        return True

    def present(self, tag):
        """a bin presented between symbols: runs every head pass that it calls for; returns their multiples"""
        done = []
        while self.queue and (tag - self.queue[0][0]) % TAGS <= SPAN:
            head_tag, multiple = self.queue.pop(0)
            self.words_re, self.words_im = rotation.run_pass(self.words_re, self.words_im, self.mode, multiple,
                                                             self.rounding, self.twiddles)
            self.count = rotation.wrap_count(self.count + multiple)
            done.append(multiple)
            self.passes.append((head_tag, multiple))
        return done

    def accept(self, tag, first):
        """tag check of an accepted bin; first marks the first bin of a symbol"""
        if self.in_progress is not None:
            expected = (self.in_progress + 1) % TAGS if first else self.in_progress
            if tag % TAGS != expected:
                self.tag_error = True
        self.in_progress = tag % TAGS

    def reset(self):
        self.count = 0
        self.queue = []
        self.in_progress = None

    def bus_write(self, address, data, strobe=0xF):
        tone, echo, index = self._word(address)
        word = rotation.bus_write(self._stored(index), data, strobe, self.count, tone, self.mode, echo)
        self.words_re[index] = _signed(word >> 16)
        self.words_im[index] = _signed(word & 0xFFFF)

    def bus_read(self, address):
        tone, echo, index = self._word(address)
        return rotation.bus_read(self._stored(index), self.count, tone, self.mode, echo)

    def _stored(self, index):
        return ((int(self.words_re[index]) & 0xFFFF) << 16) | (int(self.words_im[index]) & 0xFFFF)

    @staticmethod
    def _word(address):
        if 0x4000 <= address < 0x6000:
            tone = (address - 0x4000) >> 2
            return tone, False, tone
        if 0x6000 <= address < 0x6800:
            tone = (address - 0x6000) >> 2
            return tone, True, rotation.FEQ_TONES + tone
        raise ValueError("not a coefficient address")


def _signed(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value
