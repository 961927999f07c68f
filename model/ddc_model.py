# Tarija-DDC reference model

from bisect import bisect_left
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1

BLOCK_SAMPLES = 256
WINDOW_SAMPLES = 1024
CHANNELS_PER_LANE = 6
STATE_WORDS = 64
FIRST_BLOCK = 4
DELAY_MIN = 2 << 22
DELAY_MAX = 500 << 22

# Lane schedule, in core cycles
VISIT_CYCLES = 280
LEAD_IN_CYCLES = 24
READ_CYCLE = 256
DUMP_CYCLE = 268
UPDATE_CYCLE = 281
CYCLES_PER_SAMPLE = 137.5 / 16.368
VISIT_SPAN = (VISIT_CYCLES - READ_CYCLE + UPDATE_CYCLE) / CYCLES_PER_SAMPLE

# Host timing, in sample times
#
# A write takes effect 92 sample times after its frame starts (56 bits of 100 ns
# and the crossing). Its order against a visit, dump or tick a few core cycles
# away is not fixed, so a write within GUARD_SAMPLES of one that it races with
# raises TimingError instead of being modeled.
FRAME_SAMPLES = 92
FRAME_SPACING = 99
GUARD_SAMPLES = 12

# The capture restarts this long after its release unless the caller gives the
# index, because the release passes a synchronizer on smp_clk.
CAPTURE_RELEASE_SAMPLES = 3

# Registers
REG_CTRL = 0x0001
REG_LOOP = 0x0002
REG_COMMIT = 0x000B
REG_IRQ_STATUS = 0x0013
REG_CH_RANGE = 0x0015
REG_MODEL = 0x1000
REG_MODEL_END = 0x2000
LOOP_RESET = 0x62
REFUSED_LIMIT = 0xFFFF
IRQ_BITS = 0x1F
IRQ_RANGE = 0x10


def delay_in_range(delay):
    return DELAY_MIN <= delay & MASK32 <= DELAY_MAX


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Sample decode

SAMPLE_VALUE = (1, 3, -1, -3)


def decode_sample(word, front_end):
    i_bits = (word >> (2 * front_end)) & 3
    q_bits = (word >> (8 + 2 * front_end)) & 3
    return SAMPLE_VALUE[i_bits], SAMPLE_VALUE[q_bits]


def encode_sample(values):
    # values holds one (i, q) pair per front end, each +-1 or +-3
    word = 0
    for front_end, (i, q) in enumerate(values):
        word |= SAMPLE_VALUE.index(i) << (2 * front_end)
        word |= SAMPLE_VALUE.index(q) << (8 + 2 * front_end)
    return word


# Farrow interpolator

def farrow_terms(xm1, x0, x1, x2, mu):
    c0 = 6 * x0
    c1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
    c2 = 3 * xm1 - 6 * x0 + 3 * x1
    c3 = -xm1 + 3 * x0 - 3 * x1 + x2
    h3 = 256 * c3
    h2 = ((h3 * mu) >> 8) + 256 * c2
    h1 = ((h2 * mu) >> 8) + 256 * c1
    h0 = ((h1 * mu) >> 8) + 256 * c0
    return h3, h2, h1, h0, h0 >> 5


def farrow(xm1, x0, x1, x2, mu):
    return farrow_terms(xm1, x0, x1, x2, mu)[4]


# Carrier table and rotator

def _carrier_table():
    cos = [15, 15, 14, 12, 11, 8, 6, 3]
    sin = [0, 3, 6, 8, 11, 12, 14, 15]
    for k in range(8, 32):
        cos.append(-sin[k - 8])
        sin.append(cos[k - 8])
    return tuple(cos), tuple(sin)


CARRIER_COS, CARRIER_SIN = _carrier_table()


def rotate(yi, yq, k):
    c = CARRIER_COS[k]
    s = CARRIER_SIN[k]
    return (yi * c + yq * s) >> 6, (yq * c - yi * s) >> 6


# C/A code generator

# G2 output stages of PRN 1 to 32
PRN_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9),
    5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6),
    13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10),
    17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7),
    21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10),
    29: (1, 6), 30: (2, 7), 31: (3, 8), 32: (4, 9),
}

CODE_LENGTH = 1023


def prn_taps(prn, table=PRN_TAPS):
    stage_a, stage_b = table[prn]
    return stage_a - 1, stage_b - 1


def ca_step(g1, g2):
    f1 = ((g1 >> 2) ^ (g1 >> 9)) & 1
    f2 = ((g2 >> 1) ^ (g2 >> 2) ^ (g2 >> 5) ^ (g2 >> 7) ^ (g2 >> 8) ^ (g2 >> 9)) & 1
    return ((g1 << 1) | f1) & 0x3FF, ((g2 << 1) | f2) & 0x3FF


def ca_chip(g1, g2, tap_a, tap_b):
    return ((g1 >> 9) ^ (g2 >> tap_a) ^ (g2 >> tap_b)) & 1


def _ca_states():
    states = []
    g1 = g2 = 0x3FF
    for _ in range(CODE_LENGTH):
        states.append((g1, g2))
        g1, g2 = ca_step(g1, g2)
    return tuple(states)


CA_STATES = _ca_states()


def ca_state(chip_index):
    return CA_STATES[chip_index % CODE_LENGTH]


def ca_state_before(chip_index):
    return CA_STATES[(chip_index - 1) % CODE_LENGTH]


def ca_code(prn, table=PRN_TAPS):
    tap_a, tap_b = prn_taps(prn, table)
    return [ca_chip(g1, g2, tap_a, tap_b) for g1, g2 in CA_STATES]


def ca_first_chips_octal(prn, table=PRN_TAPS):
    value = 0
    for chip in ca_code(prn, table)[:10]:
        value = (value << 1) | chip
    return value


# Model words

@dataclass(frozen=True)
class ChannelModel:
    carrier_freq: int
    delay_rate: int
    code_rate: int
    delay: int
    front_end: int
    tap_a: int
    tap_b: int
    g2: int
    g1: int
    code_phase: int
    carrier_phase: int

    def words(self):
        word0 = (self.carrier_freq & MASK32) << 32 | (self.delay_rate & MASK32)
        word1 = (self.code_rate & MASK32) << 32 | (self.delay & MASK32)
        word2 = (self.front_end << 60 | self.tap_a << 56 | self.tap_b << 52
                 | self.g2 << 42 | self.g1 << 32
                 | self.code_phase << 16 | self.carrier_phase)
        return word0, word1, word2

    @classmethod
    def from_words(cls, word0, word1, word2):
        return cls(
            carrier_freq=word0 >> 32,
            delay_rate=word0 & MASK32,
            code_rate=word1 >> 32,
            delay=word1 & MASK32,
            front_end=(word2 >> 60) & 3,
            tap_a=(word2 >> 56) & 15,
            tap_b=(word2 >> 52) & 15,
            g2=(word2 >> 42) & 0x3FF,
            g1=(word2 >> 32) & 0x3FF,
            code_phase=(word2 >> 16) & 0xFFFF,
            carrier_phase=word2 & 0xFFFF,
        )


def model_writes(channel, model):
    # Return the six (address, data) MODEL writes that load a model into the shadow bank
    writes = []
    for word_index, word in enumerate(model.words()):
        for half in (0, 1):
            address = REG_MODEL + 8 * channel + 2 * word_index + half
            writes.append((address, (word >> (32 * half)) & MASK32))
    return writes


# Channel state between visits

@dataclass(frozen=True)
class ChannelState:
    delay: int
    code_rate: int
    carrier_phase: int
    code_phase: int
    g1: int
    g2: int
    sums: tuple = (0, 0, 0, 0, 0, 0)


SUM_NAMES = ("early_i", "early_q", "prompt_i", "prompt_q", "late_i", "late_q")


def fresh_state(model):
    return ChannelState(
        delay=model.delay,
        code_rate=model.code_rate,
        carrier_phase=model.carrier_phase << 16,
        code_phase=model.code_phase << 16,
        g1=model.g1,
        g2=model.g2,
    )


def state_words(state):
    early_i, early_q, prompt_i, prompt_q, late_i, late_q = (s & 0x3FFFF for s in state.sums)
    track = state.code_rate << 32 | state.delay
    phases = state.carrier_phase << 32 | state.code_phase
    word8 = state.g1 << 54 | prompt_i << 36 | early_q << 18 | early_i
    word9 = state.g2 << 54 | late_q << 36 | late_i << 18 | prompt_q
    return track, phases, word8, word9


def state_from_words(track, phases, word8, word9):
    sums = (
        signed(word8, 18),
        signed(word8 >> 18, 18),
        signed(word8 >> 36, 18),
        signed(word9, 18),
        signed(word9 >> 18, 18),
        signed(word9 >> 36, 18),
    )
    return ChannelState(
        delay=track & MASK32,
        code_rate=track >> 32,
        carrier_phase=phases >> 32,
        code_phase=phases & MASK32,
        g1=(word8 >> 54) & 0x3FF,
        g2=(word9 >> 54) & 0x3FF,
        sums=sums,
    )


# Visit of one channel

def start_position(block, delay):
    return (((block & 3) << 30) - delay) & MASK32


def visit(window, block, state, model):
    # The window holds 1,024 sample words indexed by sample time modulo 1,024
    front_end = model.front_end
    xi = []
    xq = []
    for word in window:
        i, q = decode_sample(word, front_end)
        xi.append(i)
        xq.append(q)

    position = start_position(block, state.delay)
    position_step = ((1 << 22) - model.delay_rate) & MASK32
    carrier = state.carrier_phase
    carrier_freq = model.carrier_freq
    code_phase = state.code_phase
    code_rate = state.code_rate
    tap_a = model.tap_a
    tap_b = model.tap_b

    if block & 3 == 0:
        early_i = early_q = prompt_i = prompt_q = late_i = late_q = 0
    else:
        early_i, early_q, prompt_i, prompt_q, late_i, late_q = state.sums

    # Hold s0, s1 and s2 and their chips
    g1, g2 = state.g1, state.g2
    next1 = ca_step(g1, g2)
    next2 = ca_step(*next1)
    chip0 = ca_chip(g1, g2, tap_a, tap_b)
    chip1 = ca_chip(next1[0], next1[1], tap_a, tap_b)
    chip2 = ca_chip(next2[0], next2[1], tap_a, tap_b)

    for _ in range(BLOCK_SAMPLES):
        n = position >> 22
        mu = (position >> 14) & 0xFF
        m1 = (n - 1) & 1023
        p1 = (n + 1) & 1023
        p2 = (n + 2) & 1023

        # Interpolate I and Q
        a, b, c, d = xi[m1], xi[n], xi[p1], xi[p2]
        h = 256 * (-a + 3 * b - 3 * c + d)
        h = ((h * mu) >> 8) + 256 * (3 * a - 6 * b + 3 * c)
        h = ((h * mu) >> 8) + 256 * (-2 * a - 3 * b + 6 * c - d)
        h = ((h * mu) >> 8) + 256 * (6 * b)
        yi = h >> 5
        a, b, c, d = xq[m1], xq[n], xq[p1], xq[p2]
        h = 256 * (-a + 3 * b - 3 * c + d)
        h = ((h * mu) >> 8) + 256 * (3 * a - 6 * b + 3 * c)
        h = ((h * mu) >> 8) + 256 * (-2 * a - 3 * b + 6 * c - d)
        h = ((h * mu) >> 8) + 256 * (6 * b)
        yq = h >> 5

        # Remove the carrier
        k = carrier >> 27
        cos = CARRIER_COS[k]
        sin = CARRIER_SIN[k]
        ui = (yi * cos + yq * sin) >> 6
        uq = (yq * cos - yi * sin) >> 6

        # Correlate with early, prompt and late
        if code_phase >> 31:
            early, late = chip2, chip1
        else:
            early, late = chip1, chip0
        if early:
            early_i -= ui
            early_q -= uq
        else:
            early_i += ui
            early_q += uq
        if chip1:
            prompt_i -= ui
            prompt_q -= uq
        else:
            prompt_i += ui
            prompt_q += uq
        if late:
            late_i -= ui
            late_q -= uq
        else:
            late_i += ui
            late_q += uq

        # Advance the code, carrier and position
        code_phase += code_rate
        if code_phase > MASK32:
            code_phase &= MASK32
            g1, g2 = next1
            next1 = next2
            next2 = ca_step(*next2)
            chip0, chip1 = chip1, chip2
            chip2 = ca_chip(next2[0], next2[1], tap_a, tap_b)
        carrier = (carrier + carrier_freq) & MASK32
        position = (position + position_step) & MASK32

    sums = tuple(signed(s, 18) for s in (early_i, early_q, prompt_i, prompt_q, late_i, late_q))
    return ChannelState(
        delay=(state.delay + 256 * model.delay_rate) & MASK32,
        code_rate=code_rate,
        carrier_phase=carrier,
        code_phase=code_phase,
        g1=g1,
        g2=g2,
        sums=sums,
    )


def correlations(state):
    return tuple(s >> 2 for s in state.sums)


# Loop unit

@dataclass(frozen=True)
class Dump:
    channel: int
    bank: int
    first: bool
    block: int
    delay: int
    code_rate: int
    correlations: tuple


def powers(values):
    early_i, early_q, prompt_i, prompt_q, late_i, late_q = values
    early = early_i * early_i + early_q * early_q
    prompt = prompt_i * prompt_i + prompt_q * prompt_q
    late = late_i * late_i + late_q * late_q
    return early, prompt, late


def discriminator(early, late):
    total = early + late
    if total == 0:
        return 0
    difference = early - late
    magnitude = (128 * abs(difference)) // total
    value = -magnitude if difference < 0 else magnitude

    # Only the upper end is limited, so E = 0 with L > 0 gives -128
    return min(value, 127)


def loop_corrections(value, loop_word):
    kp = loop_word & 15
    ki = (loop_word >> 4) & 15
    return ((value << 18) >> kp) & MASK32, ((value << 10) >> ki) & MASK32


def loop_update(dump, loop_word):
    # Return the corrected delay and code rate, and the discriminator
    early, _, late = powers(dump.correlations)
    value = discriminator(early, late)
    delay_correction, rate_correction = loop_corrections(value, loop_word)
    return ((dump.delay + delay_correction) & MASK32,
            (dump.code_rate + rate_correction) & MASK32,
            value)


@dataclass
class LockIndicator:
    count: int = 0
    first_made: bool = False

    def restart(self):
        self.count = 0
        self.first_made = False

    def dump(self, values, first):
        early, prompt, late = powers(values)
        good = prompt > early + late
        if first:
            self.first_made = True
            self.count = 1 if good else 0
        elif good:
            self.count = min(3, self.count + 1)
        else:
            self.count = 0

    @property
    def locked(self):
        return self.count == 3 and self.first_made


# Record words

def record_words(dump, sequence):
    early_i, early_q, prompt_i, prompt_q, late_i, late_q = (v & 0xFFFF for v in dump.correlations)
    word0 = (dump.channel << 27 | dump.bank << 26 | int(dump.first) << 25
             | (sequence & 0xFF) << 16 | (dump.block & 0xFFFF))
    return (word0, dump.delay & MASK32,
            early_q << 16 | early_i,
            prompt_q << 16 | prompt_i,
            late_q << 16 | late_i)


def parse_record(words):
    word0 = words[0]
    values = []
    for word in words[2:]:
        values.append(signed(word, 16))
        values.append(signed(word >> 16, 16))
    return {
        "channel": word0 >> 27,
        "bank": (word0 >> 26) & 1,
        "first": (word0 >> 25) & 1,
        "sequence": (word0 >> 16) & 0xFF,
        "block": word0 & 0xFFFF,
        "delay": words[1],
        "correlations": tuple(values),
    }


# Chip-level scenario

class TimingError(ValueError):
    pass


@dataclass(frozen=True)
class HostWrite:
    time: int
    address: int
    data: int


@dataclass
class Record:
    words: tuple
    time: float
    sequence: int
    dump: Dump
    update: tuple
    specified: bool = True


@dataclass
class VisitEvent:
    time: float
    end: float
    lane: int
    channel: int
    block: int
    origin: int
    swapped: bool = False
    active: bool = False


@dataclass
class ScenarioResult:
    lanes: int
    records: list
    ch_enabled: int
    ch_pending: int
    ch_bank: int
    ch_lock: int
    refused_commits: int
    refused_writes: int
    dumps: int
    drops: int
    irq_status: int
    swaps: list = field(default_factory=list)
    states: dict = field(default_factory=dict)
    sram: list = field(default_factory=list)
    ch_range: int = 0
    range_unknown: int = 0
    irq_unknown: bool = False
    unspecified: int = 0

    @property
    def refused(self):
        return self.refused_commits << 16 | self.refused_writes


def visit_offset(lanes, lane, channel):
    # Return the first sample of a visit, in core cycles after the block tick
    return lane * (VISIT_CYCLES // lanes) + LEAD_IN_CYCLES + VISIT_CYCLES * channel


class Chip:
    def __init__(self, lanes, samples):
        if not 3 <= lanes <= 5:
            raise ValueError(f"LANES {lanes} outside 3 to 5")
        self.lanes = lanes
        self.channels = lanes * CHANNELS_PER_LANE
        self.samples = samples
        self.sram = [[[None, None] for _ in range(STATE_WORDS)] for _ in range(lanes)]
        self.enabled = [False] * self.channels
        self.pending = [None] * self.channels
        self.bank = [0] * self.channels
        self.first_next = [False] * self.channels
        self.locks = [LockIndicator() for _ in range(self.channels)]
        self.loop_word = LOOP_RESET
        self.ctrl = 0
        self.capture_origin = 0
        self.refused_commits = 0
        self.refused_writes = 0
        self.dumps = 0
        self.drops = 0
        self.irq_status = 0
        self.ch_range = 0
        self.range_unknown = 0
        self.irq_unknown = False
        self.unspecified = [False] * self.channels
        self.records = []
        self.swaps = []
        self.visits = []
        self.visit_times = []
        self.states = {}

    # State SRAM access

    def _read_word(self, lane, address, what):
        low, high = self.sram[lane][address]
        if low is None or high is None:
            raise ValueError(f"lane {lane} reads {what} at state word {address} before it was written")
        return high << 32 | low

    def _write_word(self, lane, address, word):
        self.sram[lane][address] = [word & MASK32, word >> 32]

    # Timeline

    def _epochs(self, writes, restart_indices):
        # Return (origin, end) of every capture run
        epochs = []
        origin = 0
        held = False
        restarts = list(restart_indices)
        for write in writes:
            if write.address != REG_CTRL:
                continue
            effect = write.time + FRAME_SAMPLES
            hold = bool(write.data & 1)
            if hold and not held:
                epochs.append((origin, effect))
                held = True
            elif held and not hold:
                origin = restarts.pop(0) if restarts else effect + CAPTURE_RELEASE_SAMPLES
                if origin < effect:
                    raise TimingError(f"capture restart at {origin} before its release at {effect}")
                held = False
        if not held:
            epochs.append((origin, len(self.samples)))
        return epochs

    def _build_visits(self, epochs):
        for origin, end in epochs:
            if end < len(self.samples):
                offset = (end - origin) % BLOCK_SAMPLES
                if min(offset, BLOCK_SAMPLES - offset) < GUARD_SAMPLES:
                    raise TimingError(f"capture reset at {end} too close to a block tick")
            block = FIRST_BLOCK
            while origin + BLOCK_SAMPLES * (block + 1) <= end:
                tick = origin + BLOCK_SAMPLES * (block + 1)
                for lane in range(self.lanes):
                    for channel in range(CHANNELS_PER_LANE):
                        start = tick + visit_offset(self.lanes, lane, channel) / CYCLES_PER_SAMPLE
                        self.visits.append(VisitEvent(
                            time=start - (VISIT_CYCLES - READ_CYCLE) / CYCLES_PER_SAMPLE,
                            end=start + UPDATE_CYCLE / CYCLES_PER_SAMPLE,
                            lane=lane,
                            channel=lane * CHANNELS_PER_LANE + channel,
                            block=block,
                            origin=origin,
                        ))
                block += 1
        self.visits.sort(key=lambda event: event.time)
        self.visit_times = [event.time for event in self.visits]

    def _near(self, time):
        low = bisect_left(self.visit_times, time - GUARD_SAMPLES - VISIT_SPAN)
        high = bisect_left(self.visit_times, time + GUARD_SAMPLES)
        return [event for event in self.visits[low:high]
                if event.time - GUARD_SAMPLES <= time <= event.end + GUARD_SAMPLES]

    def _swap_visit(self, event):
        pending = self.pending[event.channel]
        return event.swapped or (pending is not None and pending[0] == event.block & 0xFFFF)

    def _busy_visit(self, event):
        channel = event.channel
        return event.active or event.swapped or self.enabled[channel] or self.pending[channel] is not None

    def _check_clear(self, time, what, relevant):
        for event in self._near(time):
            if relevant(event):
                raise TimingError(f"{what} at sample time {time} meets the visit of channel "
                                  f"{event.channel} in block {event.block}")

    def _block_register(self, time):
        if self.ctrl & 1:
            return 0
        elapsed = time - self.capture_origin
        offset = elapsed % BLOCK_SAMPLES
        if elapsed >= BLOCK_SAMPLES and (offset < GUARD_SAMPLES or offset > BLOCK_SAMPLES - GUARD_SAMPLES):
            raise TimingError(f"write at sample time {time} too close to a block tick")
        return max(0, elapsed // BLOCK_SAMPLES - 1) & 0xFFFF

    # Host writes

    def _lane_in_reset(self, lane):
        return bool(self.ctrl >> (8 + lane) & 1)

    def _host_write(self, time, address, data):
        if REG_MODEL <= address < REG_MODEL_END:
            self._model_write(time, address, data)
        elif address == REG_COMMIT:
            self._commit(time, data)
        elif address == REG_LOOP:
            self._check_clear(time, "LOOP write", lambda e: e.block % 4 == 3 and self._busy_visit(e))
            self.loop_word = data & 0xFF
        elif address == REG_CTRL:
            self._ctrl(time, data)
        elif address == REG_IRQ_STATUS:
            if data & IRQ_RANGE:
                self._range_clear(time, "IRQ_STATUS write", (1 << self.channels) - 1)
            self.irq_status &= ~data & IRQ_BITS
        elif address == REG_CH_RANGE:
            self._range_clear(time, "CH_RANGE write", data)
            self.ch_range &= ~data

    def _range_clear(self, time, what, channels):
        # A clear races with the range check of a busy visit of a cleared channel
        self._check_clear(time, what, lambda e: channels >> e.channel & 1 and self._busy_visit(e))

    def _model_write(self, time, address, data):
        offset = address - REG_MODEL
        channel = offset // 8
        word_index = (offset % 8) // 2
        half = offset % 2
        if channel >= self.channels or word_index > 2:
            return
        lane = channel // CHANNELS_PER_LANE
        self._check_clear(time, "MODEL write", lambda e: e.channel == channel and self._swap_visit(e))
        if self._lane_in_reset(lane) or self.pending[channel] is not None:
            self.refused_writes = min(self.refused_writes + 1, REFUSED_LIMIT)
            self.irq_status |= 2
            return
        shadow = 1 - self.bank[channel]
        sram_address = 10 * (channel % CHANNELS_PER_LANE) + 3 * shadow + word_index
        self.sram[lane][sram_address][half] = data & MASK32

    def _commit(self, time, data):
        enable = bool(data >> 31 & 1)
        channel = (data >> 24) & 31
        target = data & 0xFFFF
        if channel >= self.channels:
            raise ValueError(f"commit to channel {channel}, which LANES {self.lanes} does not have")
        lane = channel // CHANNELS_PER_LANE
        block = self._block_register(time)
        self._check_clear(time, "COMMIT", lambda e: e.channel == channel and self._swap_visit(e))
        distance = (target - block) & 0xFFFF
        if (target % 4 or not 2 <= distance <= 32767 or self.pending[channel] is not None
                or self._lane_in_reset(lane)):
            self.refused_commits = min(self.refused_commits + 1, REFUSED_LIMIT)
            self.irq_status |= 4
            return
        self.pending[channel] = (target, enable)

    def _ctrl(self, time, data):
        changed = (self.ctrl ^ data) & 0x1F03
        if changed & 2:
            self._check_clear(time, "results reset", lambda e: e.block % 4 == 3 and self._busy_visit(e))
        for lane in range(self.lanes):
            if not changed >> (8 + lane) & 1:
                continue
            # A visit cut short by the reset is invisible unless it dumps or swaps banks, because
            # the lane's channels can only start afresh afterwards
            self._check_clear(time, f"lane {lane} reset",
                              lambda e: e.lane == lane and (self._swap_visit(e)
                                                            or e.block % 4 == 3 and self._busy_visit(e)))
            if data >> (8 + lane) & 1:
                for channel in range(lane * CHANNELS_PER_LANE, (lane + 1) * CHANNELS_PER_LANE):
                    self.enabled[channel] = False
                    self.pending[channel] = None
                    self.bank[channel] = 0
        self.ctrl = data & 0x1F03

    # Visits

    def _window(self, origin, block):
        base = origin + BLOCK_SAMPLES * block - 3 * BLOCK_SAMPLES
        if base < 0 or base + WINDOW_SAMPLES > len(self.samples):
            raise ValueError(f"window of block {block} lies outside the sample stream")
        window = [0] * WINDOW_SAMPLES
        for index in range(base, base + WINDOW_SAMPLES):
            window[(index - origin) % WINDOW_SAMPLES] = self.samples[index]
        return window

    def _visit(self, event):
        channel = event.channel
        lane = event.lane
        slot = channel % CHANNELS_PER_LANE
        if self._lane_in_reset(lane):
            return

        # Swap banks at the target block
        fresh = False
        pending = self.pending[channel]
        if pending is not None and pending[0] == event.block & 0xFFFF:
            self.bank[channel] ^= 1
            self.enabled[channel] = pending[1]
            self.pending[channel] = None
            self.locks[channel].restart()
            self.first_next[channel] = True
            event.swapped = True
            self.swaps.append((channel, event.origin, event.block))
            fresh = True
        if not self.enabled[channel]:
            return
        event.active = True

        # Read the active model and the running state
        base = 10 * slot
        bank_base = base + 3 * self.bank[channel]
        model = ChannelModel.from_words(
            self._read_word(lane, bank_base, "model word 0"),
            self._read_word(lane, bank_base + 1, "model word 1") if fresh else 0,
            self._read_word(lane, bank_base + 2, "model word 2"))
        if fresh:
            state = fresh_state(model)
            self.unspecified[channel] = False
        else:
            state = state_from_words(*(self._read_word(lane, base + 6 + i, f"state word {6 + i}")
                                       for i in range(4)))

        # Check the delay that the visit starts from. Once a visit starts out of range the
        # channel's results are not specified until its next fresh start, so a later check of
        # it is known only while its bits are still set.
        if self.unspecified[channel]:
            if not self.ch_range >> channel & 1:
                self.range_unknown |= 1 << channel
            if not self.irq_status & IRQ_RANGE:
                self.irq_unknown = True
        elif not delay_in_range(state.delay):
            self.ch_range |= 1 << channel
            self.irq_status |= IRQ_RANGE
            self.unspecified[channel] = True

        # Run the visit and write back
        window = self._window(event.origin, event.block)
        state = visit(window, event.block, state, model)
        for i, word in enumerate(state_words(state)):
            self._write_word(lane, base + 6 + i, word)
        self.states[(channel, event.origin, event.block)] = state
        if event.block % 4 != 3:
            return

        # Dump, record and loop update
        dump = Dump(channel=channel, bank=self.bank[channel], first=self.first_next[channel],
                    block=event.block & 0xFFFF, delay=state.delay, code_rate=state.code_rate,
                    correlations=correlations(state))
        self.first_next[channel] = False

        # Number each record by the dumps before it, so the first one after reset is 0
        sequence = self.dumps & 0xFF
        self.dumps = (self.dumps + 1) & MASK32
        delay, code_rate, value = loop_update(dump, self.loop_word)
        self.locks[channel].dump(dump.correlations, dump.first)
        self._write_word(lane, base + 6, code_rate << 32 | delay)
        dump_time = event.time + (VISIT_CYCLES - READ_CYCLE + DUMP_CYCLE) / CYCLES_PER_SAMPLE
        if self.ctrl & 2:
            self.drops = (self.drops + 1) & MASK32
            self.irq_status |= 1
            return
        self.records.append(Record(words=record_words(dump, sequence), time=dump_time,
                                   sequence=sequence, dump=dump, update=(delay, code_rate, value),
                                   specified=not self.unspecified[channel]))

    # Run

    def run(self, writes, restart_indices=()):
        for earlier, later in zip(writes, writes[1:]):
            if later.time - earlier.time < FRAME_SPACING:
                raise TimingError(f"frames at {earlier.time} and {later.time} are less than "
                                  f"{FRAME_SPACING} sample times apart")
        epochs = self._epochs(writes, restart_indices)
        self._build_visits(epochs)

        # Merge host writes and visits in time order
        events = [(write.time + FRAME_SAMPLES, 0, index) for index, write in enumerate(writes)]
        events += [(event.time, 1, index) for index, event in enumerate(self.visits)]
        events.sort()
        origins = iter(epoch[0] for epoch in epochs[1:])
        for time, kind, index in events:
            if kind == 0:
                write = writes[index]
                captured = self.ctrl & 1
                self._host_write(time, write.address, write.data)
                if captured and not self.ctrl & 1:
                    self.capture_origin = next(origins)
            else:
                self._visit(self.visits[index])
        return self.result()

    def result(self):
        def mask(flags):
            return sum(1 << c for c, flag in enumerate(flags) if flag)
        return ScenarioResult(
            lanes=self.lanes,
            records=self.records,
            ch_enabled=mask(self.enabled),
            ch_pending=mask(p is not None for p in self.pending),
            ch_bank=mask(self.bank),
            ch_lock=mask(lock.locked for lock in self.locks),
            refused_commits=self.refused_commits,
            refused_writes=self.refused_writes,
            dumps=self.dumps,
            drops=self.drops,
            irq_status=self.irq_status,
            swaps=self.swaps,
            states=self.states,
            sram=self.sram,
            ch_range=self.ch_range,
            range_unknown=self.range_unknown,
            irq_unknown=self.irq_unknown,
            unspecified=mask(self.unspecified),
        )


def simulate(lanes, samples, writes, restart_indices=()):
    # writes: HostWrite or (time, address, data), time being the sample time at which the frame starts
    writes = [w if isinstance(w, HostWrite) else HostWrite(*w) for w in writes]
    return Chip(lanes, samples).run(writes, restart_indices)
