import math

import numpy as np

from . import farrow, framer, passes, rotation, tone
from .fixed import sat16
from .loop import LoopFilter

SETTINGS = {
    "vdsl": {"size": 4096, "symbol": 4416, "cycles": 4.5, "pilot": 480, "monitor": 1024,
             "far": (40, 1850, 44), "echo": (40, 500, 20), "kp": 5, "ki": 0},
    "adsl": {"size": 1024, "symbol": 1104, "cycles": 9.0, "pilot": 64, "monitor": 256,
             "far": (33, 470, 11), "echo": (8, 128, 8), "kp": 8, "ki": 2},
}
TAPS = 4
PATHS = ((0.0, 1.0), (1.7, 0.45), (3.9, -0.2))
ECHO_RESPONSE = (0.0, 0.5, 0.3, -0.12, 0.05)
FAR_AMPLITUDE = 400.0
ECHO_AMPLITUDE = 500.0
REFERENCE_AMPLITUDE = 8192
FFT_GAIN = 8.0
EQUALIZED = 2048
TRANSMIT_LAG = 16
PASS_CYCLES = 2700
NOMINAL_ERROR = 0.005
CHUNK = 1024


def qpsk(rng, count, amplitude=1):
    return amplitude * (rng.choice((-1, 1), count) + 1j * rng.choice((-1, 1), count))


def wrap_degrees(value):
    return (value + 180.0) % 360.0 - 180.0


def true_increment(ppm):
    """the increment that holds the delay still with the converter ppm fast"""
    return -ppm * 1e-6 / (1 + ppm * 1e-6) * 2 ** 32


class Line:
    """
    far end and echo around the block: the office's multitone through three
    paths at the office rate, the local converter ppm fast, the receive front
    (NCO, steps, framer, resampler) and transmit resampler bit for bit, FFT in
    floating point rounded to 16 bits, tone path, passes and loop bit for bit
    """

    def __init__(self, mode, ppm, capacity, latency_cycles=0, far="full", echo=True, noise=0.0, bound=None,
                 margin=framer.MARGIN, phase=0x80000000, taps=TAPS, seed=15, rounding="half_up", twiddles=None):
        settings = SETTINGS[mode]
        self.mode = mode
        self.size = settings["size"]
        self.tones = self.size // 2
        self.length = settings["symbol"]
        self.extension = self.length - self.size
        self.cycles = settings["cycles"]
        self.pilot = settings["pilot"]
        self.monitor = settings["monitor"]
        self.epsilon = ppm * 1e-6
        self.latency = int(round(latency_cycles / self.cycles))
        self.pass_samples = int(math.ceil(PASS_CYCLES / self.cycles))
        self.noise = noise
        self.echo_on = echo
        self.taps = taps
        self.centre = farrow.centre(taps)
        if far == "full":
            self.far_tones = np.union1d(np.arange(*settings["far"]), [self.pilot, self.monitor])
        elif far == "pilot":
            self.far_tones = np.array(sorted({self.pilot, self.monitor}))
        else:
            self.far_tones = np.zeros(0, dtype=np.int64)
        self.echo_tones = np.union1d(np.arange(*settings["echo"]), [self.pilot])

        # trained window in the middle of the extension less the channel's spread
        spread = int(math.ceil(PATHS[-1][0])) + taps
        self.trained = (self.extension + spread) // 2
        self.front = framer.ReceiveFront(mode, taps, phase, extension=self.extension, bound=bound, margin=margin)
        mu0 = (phase >> 16) / 65536
        self.time_origin = self.trained - self.extension + (self.centre + mu0) / (1 + self.epsilon)
        echo_span = len(ECHO_RESPONSE) - 1
        self.transmit_origin = self.extension // 2 - 2 * self.centre - 1 - echo_span // 2

        self.rng = np.random.default_rng(seed)
        self.noise_rng = np.random.default_rng(seed + 1000)
        self.far_symbols = {}
        self.reference = {}
        self.ifft = np.zeros(capacity + 4 * self.length, dtype=np.int64)
        self.ifft_length = 0
        self.pulled = 0
        self.phase0 = phase
        self.capacity = capacity
        self.phases = np.zeros(capacity, dtype=np.int64)
        self.wraps = np.zeros(capacity, dtype=np.int64)
        self.mu = np.zeros(capacity, dtype=np.int64)
        self.dac = np.zeros(capacity, dtype=np.int64)
        self.rxs = np.zeros(2 * capacity, dtype=np.int64)
        self.source = np.zeros(2 * capacity, dtype=np.int64)
        self.position = 0
        self.sent = 0
        self.rounding = rounding
        self.twiddles = twiddles

    # signals

    def far_symbol(self, index):
        if index not in self.far_symbols:
            symbols = qpsk(self.rng, len(self.far_tones))
            symbols[self.far_tones == self.pilot] = 1 + 1j
            self.far_symbols[index] = symbols
        return self.far_symbols[index]

    def reference_symbol(self, index):
        if index not in self.reference:
            self.reference[index] = qpsk(self.rng, len(self.echo_tones), REFERENCE_AMPLITUDE)
        return self.reference[index]

    def multitone(self, times, tones, symbol, weight):
        index = np.floor(times / self.length).astype(np.int64)
        offset = times - index * self.length - self.extension
        total = np.zeros(len(times))
        for value in np.unique(index):
            member = index == value
            phases = np.exp(2j * np.pi * np.outer(offset[member], tones) / self.size)
            total[member] = np.real(phases @ (weight * symbol(int(value))))
        return total

    def grow_ifft(self, needed):
        """IFFT samples on the office's grid, one symbol at a time with its cyclic extension first"""
        while self.ifft_length < needed:
            start = self.ifft_length
            symbol = (start - self.transmit_origin) // self.length
            first = symbol * self.length + self.transmit_origin
            spectrum = np.zeros(self.size, dtype=complex)
            spectrum[self.echo_tones] = self.reference_symbol(int(symbol)) * ECHO_AMPLITUDE / REFERENCE_AMPLITUDE
            body = np.real(np.fft.ifft(spectrum)) * self.size
            samples = sat16(np.round(np.concatenate((body[-self.extension:], body))).astype(np.int64))[start - first:]
            self.ifft[start:start + len(samples)] = samples
            self.ifft_length += len(samples)

    def generate(self, stop, increment):
        start = self.position
        count = stop - start
        if count <= 0:
            return
        mu, phases, wraps, copies = self.front.plan(count, increment)
        self.mu[start:stop] = mu
        self.phases[start:stop] = phases
        self.wraps[start:stop] = wraps

        # transmit: output j takes the phase and wrap of receive sample j - lag
        lagged = np.arange(start, stop) - TRANSMIT_LAG
        early = lagged < 0
        tx_phase = np.where(early, self.phase0, self.phases[np.maximum(lagged, 0)])
        tx_wrap = np.where(early, 0, self.wraps[np.maximum(lagged, 0)])
        newest = self.pulled + int(np.sum(1 + tx_wrap))
        self.grow_ifft(newest + 1)
        self.dac[start:stop], self.pulled = framer.transmit(self.ifft, self.pulled, tx_wrap,
                                                             framer.mu_transmit(tx_phase), self.taps)

        samples = np.zeros(count)
        indices = np.arange(start, stop)
        if len(self.far_tones):
            times = self.time_origin + indices / (1 + self.epsilon)
            for delay, gain in PATHS:
                samples += gain * self.multitone(times - delay, self.far_tones, self.far_symbol, FAR_AMPLITUDE)
        if self.echo_on:
            for delay, gain in enumerate(ECHO_RESPONSE):
                if gain:
                    source = indices - delay
                    samples += gain * np.where(source >= 0, self.dac[np.maximum(source, 0)], 0)
        if self.noise:
            samples += self.noise_rng.normal(0.0, self.noise, count)
        adc = sat16(np.round(samples).astype(np.int64))
        rxs = self.front.resample(adc)
        self.rxs[self.sent:self.sent + len(rxs)] = rxs
        self.source[self.sent:self.sent + len(rxs)] = np.repeat(indices, copies)
        self.sent += len(rxs)
        self.position = stop

    def office_time(self, rxs_index):
        sample = self.source[rxs_index]
        return self.time_origin + (sample - self.centre - self.mu[sample] / 65536) / (1 + self.epsilon)

    def window(self, symbol):
        start = self.front.starts[symbol][0]
        return start + self.length - self.size, start + self.length

    def bins(self, symbol):
        low, high = self.window(symbol)
        spectrum = np.fft.fft(self.rxs[low:high])[:self.tones] * (2 * FFT_GAIN / self.size)
        return (sat16(np.round(spectrum.real).astype(np.int64)),
                sat16(np.round(spectrum.imag).astype(np.int64)))


def phase_of(value):
    return float(np.degrees(np.angle(value * (1 - 1j))))


def calibrate(mode, taps=TAPS, symbols=12):
    """FEQ and echo words measured at 0 ppm with the delay still, far end and echo apart, on the trained window"""
    settings = SETTINGS[mode]
    estimates = {}
    for part in ("far", "echo"):
        line = Line(mode, 0.0, (symbols + 3) * settings["symbol"], far="full" if part == "far" else None,
                    echo=part == "echo", taps=taps)
        line.generate((symbols + 2) * settings["symbol"], 0)
        tones = line.far_tones if part == "far" else line.echo_tones
        total = np.zeros(len(tones), dtype=complex)
        for symbol in range(2, symbols):
            y_re, y_im = line.bins(symbol)
            sent = line.far_symbol(symbol) if part == "far" else line.reference_symbol(symbol)
            total += (y_re[tones] + 1j * y_im[tones]) / sent
        estimates[part] = (tones, total / (symbols - 2))
    tones_total = settings["size"] // 2
    feq = np.full(tones_total, 8192 + 0j)
    far_tones, gain = estimates["far"]
    feq[far_tones] = 8192 * EQUALIZED / gain
    echo = np.zeros(rotation.ECHO_TONES, dtype=complex)
    echo_tones, response = estimates["echo"]
    echo[echo_tones] = response * 32768
    if np.abs(feq).max() > 32767 or np.abs(echo).max() > 32767:
        raise ValueError("calibrated words out of range")
    words_re = np.full(rotation.POSITIONS, 8192, dtype=np.int64)
    words_im = np.zeros(rotation.POSITIONS, dtype=np.int64)
    words_re[:tones_total] = np.round(feq.real)
    words_im[:tones_total] = np.round(feq.imag)
    words_re[rotation.FEQ_TONES:] = np.round(echo.real)
    words_im[rotation.FEQ_TONES:] = np.round(echo.imag)
    return words_re, words_im


def run(line, words, symbols, loop_enable=True, nominal=None, turn_echo=True, follow_tags=True):
    """symbol by symbol: generate to the first bin, queue the midpoints, pass, equalize, update the loop"""
    mode = line.mode
    settings = SETTINGS[mode]
    loop = LoopFilter(settings["kp"], settings["ki"], 0 if nominal is None else nominal, enable=loop_enable)
    increment = loop.nominal
    update = None
    pilot_delay = int(math.ceil((line.pilot + 11) / line.cycles))
    path = passes.TonePath(mode, words[0], words[1], rounding=line.rounding, twiddles=line.twiddles)
    queued = 0
    records = []
    for symbol in range(symbols):
        # generate until the symbol's last sample has left the framer
        while len(line.front.starts) <= symbol + 1:
            stop = line.position + CHUNK
            if update is not None and update[0] <= stop:
                line.generate(update[0], increment)
                increment = update[1]
                update = None
            line.generate(stop, increment)
        low, high = line.window(symbol)
        first_bin = int(line.source[high - 1]) + line.latency
        if update is not None and update[0] <= first_bin:
            line.generate(update[0], increment)
            increment = update[1]
            update = None
        line.generate(max(first_bin, line.position), increment)

        midpoints = line.front.midpoints
        while queued < len(midpoints) and midpoints[queued]["sample"] <= first_bin:
            if midpoints[queued]["multiple"]:
                path.entry(midpoints[queued]["tag"], midpoints[queued]["multiple"])
            queued += 1
        tag = symbol % framer.TAGS
        if follow_tags:
            done = path.present(tag)
        else:
            done = []
            while path.queue:
                done += path.present(path.queue[0][0])
        path.accept(tag, True)
        if not turn_echo and done:
            path.words_re[rotation.FEQ_TONES:] = words[0][rotation.FEQ_TONES:]
            path.words_im[rotation.FEQ_TONES:] = words[1][rotation.FEQ_TONES:]
        first_bin += len(done) * line.pass_samples

        y_re, y_im = line.bins(symbol)
        x = np.zeros(rotation.ECHO_TONES, dtype=complex)
        x[line.echo_tones] = line.reference_symbol(symbol)
        h_re, h_im = path.words_re[rotation.FEQ_TONES:], path.words_im[rotation.FEQ_TONES:]
        out = tone.symbol(y_re, y_im, path.words_re, path.words_im, h_re, h_im,
                          x.real.astype(np.int64), x.imag.astype(np.int64), echo=line.echo_on)
        error = tone.pilot_error(out["z_re"][line.pilot], out["z_im"][line.pilot], 0, 0)
        update = (first_bin + pilot_delay, loop.update(error))

        displacement = sum(m["multiple"] for m in midpoints if m["symbol"] <= symbol)
        record = {
            "symbol": symbol, "tag": tag, "passes": done, "count": path.count,
            "displacement": displacement,
            "offset": float(line.office_time(low)) - (symbol * line.length + line.trained),
            "samples": line.front.starts[symbol + 1][0] - line.front.starts[symbol][0],
            "pilot": phase_of(out["e_re"][line.pilot] + 1j * out["e_im"][line.pilot]),
            "error": error, "increment": increment, "end": int(line.source[high - 1]),
        }
        if len(line.far_tones):
            sent = line.far_symbol(symbol)[line.far_tones == line.monitor][0]
            record["monitor"] = phase_of((out["e_re"][line.monitor] + 1j * out["e_im"][line.monitor]) / sent
                                         * (1 + 1j))
        if line.echo_on:
            echo = line.echo_tones
            power = np.sum(y_re[echo].astype(float) ** 2 + y_im[echo].astype(float) ** 2)
            residual = np.sum(out["d_re"][echo].astype(float) ** 2 + out["d_im"][echo].astype(float) ** 2)
            record["echo_db"] = 10 * math.log10(max(residual, 1e-12) / max(power, 1e-12))
        records.append(record)
    return records, path, loop
