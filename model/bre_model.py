from collections import deque
from dataclasses import dataclass, field
from functools import lru_cache

INVALID = -32768
GOLD_ADVANCE = 1600
MEASURED_SYMBOLS = 14
MEASURED_BEATS = 1024
SUBCARRIERS = 4096
CAPTURE_DEPTH = 1024
CAPTURE_PACKET_RES = 31
REPORT_RANKS = 4
KEPT_ENTRIES = 2
USED_IMR_SAMPLES = 2
SAMPLE_COUNT_LIMIT = 65535
PANEL_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
MEAN_FACTORS = (65536, 32768, 21845, 16384)
RSRP_CODE_FACTOR = 3083
SINR_CODE_FACTOR = 6166
KIND_REPORT = 1
KIND_CAPTURE = 2

LOG2_TABLE = (
    0, 1, 3, 4, 6, 7, 8, 10, 11, 12, 13, 15, 16, 17, 18, 19,
    21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 34, 35, 35, 36,
    37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 47, 48, 49, 50, 51,
    52, 52, 53, 54, 55, 56, 56, 57, 58, 59, 60, 60, 61, 62, 63, 63,
)


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat12(value):
    return max(-2048, min(2047, value))


def clamp16(value):
    return max(-32767, min(32767, value))


def fits32(value):
    return -(1 << 31) <= value < (1 << 31)


def saturate32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def log2_fixed(value):
    point = value.bit_length() - 1
    fraction = ((value << 6) >> point) & 63
    return 64 * point + LOG2_TABLE[fraction]


def block_scale(values):
    shift = 0
    while not all(-32768 <= value >> shift <= 32767 for value in values):
        shift += 1
    return shift, [value >> shift for value in values]


def mean_of_valid(values):
    valid = [value for value in values if value != INVALID]
    if not valid:
        return INVALID
    return (sum(valid) * MEAN_FACTORS[len(valid) - 1] + 32768) >> 16


def report_code(value, factor):
    if value == INVALID:
        return 0
    return max(0, min(127, (value * factor + 32768) >> 16))


def chain_samples(word):
    return [signed(bits(word, 16 * n, 16), 16) for n in range(4)]


# gold sequence, state bit i holds x(n + i)

def x1_step(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def x2_step(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


@lru_cache(maxsize=None)
def gold_start(seed):
    x1 = 1
    x2 = seed & 0x7FFFFFFF
    for _ in range(GOLD_ADVANCE):
        x1 = x1_step(x1)
        x2 = x2_step(x2)
    return x1, x2


class GoldSequence:
    def __init__(self, seed):
        self.x1, self.x2 = gold_start(seed)

    def next_bit(self):
        bit = (self.x1 ^ self.x2) & 1
        self.x1 = x1_step(self.x1)
        self.x2 = x2_step(self.x2)
        return bit

    def next_pilot(self):
        a = 1 - 2 * self.next_bit()
        b = 1 - 2 * self.next_bit()
        return a, b


# pair arithmetic

def derotate(word, pilot, estimate_shift):
    a, b = pilot
    i0, q0, i1, q1 = chain_samples(word)
    values = (a * i0 + b * q0, a * q0 - b * i0, a * i1 + b * q1, a * q1 - b * i1)
    return tuple(sat12(rnd(value, estimate_shift)) for value in values)


def lag_products(estimate, previous):
    i0, q0, i1, q1 = estimate
    p_i0, p_q0, p_i1, p_q1 = previous
    return (
        i0 * p_i0 + q0 * p_q0,
        i1 * p_i1 + q1 * p_q1,
        i0 * p_i1 + q0 * p_q1,
        q0 * p_i1 - i0 * p_q1,
    )


def outer_product(word, sample_shift):
    i0, q0, i1, q1 = (sat12(rnd(value, sample_shift)) for value in chain_samples(word))
    return (
        i0 * i0 + q0 * q0,
        i1 * i1 + q1 * q1,
        i0 * i1 + q0 * q1,
        q0 * i1 - i0 * q1,
    )


def rsrp_value(sums, product_shift, estimate_shift, rsrp_offset):
    total = sums[0] + sums[1]
    if total <= 0:
        return INVALID
    return clamp16(log2_fixed(total) + 64 * product_shift + 128 * estimate_shift + rsrp_offset)


def sinr_value(sums, covariance, samples, shifts, sinr_offset):
    product_shift, estimate_shift, imr_product_shift, imr_sample_shift = shifts
    covariance_shift, (r00, r11, r01r, r01i) = block_scale(covariance)
    pair_shift, (a0, a1, xr, xi) = block_scale(sums)
    quadratic = r11 * a0 + r00 * a1 - 2 * (r01r * xr + r01i * xi)
    determinant = r00 * r11 - r01r * r01r - r01i * r01i
    if quadratic <= 0 or determinant <= 0 or samples <= 0:
        return INVALID
    return clamp16(
        log2_fixed(quadratic)
        - log2_fixed(determinant)
        + 64 * (pair_shift - covariance_shift)
        + 64 * (product_shift - imr_product_shift)
        + 128 * (estimate_shift - imr_sample_shift)
        + log2_fixed(samples)
        + sinr_offset
    )


# state

@dataclass
class CarrierControl:
    sort_mode: int = 0
    group_mode: int = 0
    filter: int = 0
    imr_sample_shift: int = 0
    imr_product_shift: int = 0
    imr_first: int = 0
    imr_count: int = 0
    imr_symbols: int = 0
    pairing: int = 0


@dataclass
class Carrier:
    control: CarrierControl = field(default_factory=CarrierControl)
    occasion_open: bool = False
    symbol: int = 0
    covariance: list = field(default_factory=lambda: [0, 0, 0, 0])
    samples: int = 0
    covariance_saturated: bool = False
    configuration_rejected: bool = False
    entry_conflict: bool = False
    cmr_excess: bool = False
    occasion_number: int = 0


@dataclass
class Entry:
    owner: int = None
    first: int = 0
    step: int = 4
    count: int = 0
    symbols: int = 0
    estimate_shift: int = 0
    product_shift: int = 0
    panel: int = 0
    seed: int = 0
    pair_id: int = 0
    rsrp_offset: int = 0
    sinr_offset: int = 0
    sums: list = field(default_factory=lambda: [0, 0, 0, 0])
    saturated: bool = False
    previous: tuple = None
    sequence: GoldSequence = None

    def pilots(self):
        positions = range(self.first, self.first + self.step * self.count, self.step)
        return [k for k in positions if k < SUBCARRIERS]


@dataclass
class Packet:
    configuration: bool
    carrier: int
    last_symbol: bool = False
    beat: int = 0
    rejected: bool = False
    measured: bool = False
    pilot_owners: dict = field(default_factory=dict)
    imr: range = range(0)


@dataclass
class Capture:
    state: str = "idle"
    carrier: int = 0
    words: list = field(default_factory=list)
    overflow: bool = False
    missed: bool = False
    missed_since_arm: bool = False


@dataclass
class PairResult:
    entry: int
    pair_id: int
    panel: int
    rsrp: int
    sinr: int
    saturated: bool
    rsrp_code: int = 0
    sinr_code: int = 0


class BeamReportEngine:
    def __init__(self, entries=24):
        self.entry_count = entries
        self.output = []
        self.events = []
        self.output_ready = True
        self.reset()

    def reset(self):
        self.carriers = [Carrier() for _ in range(8)]
        self.entries = [Entry() for _ in range(self.entry_count)]
        self.history = {}
        self.capture = Capture()
        self.packet = None
        self.head = None
        self.reports_waiting = deque()
        self.capture_waiting = deque()

    # ports

    def beat(self, tdata, tuser, tlast):
        if bits(tuser, 1, 1):
            self.end_packet()
            self.start_packet(tuser)
        if self.packet is None:
            return
        if self.packet.configuration:
            self.configuration_beat(tdata)
        else:
            self.symbol_beat(tdata)
        self.packet.beat += 1
        if tlast:
            self.end_packet()

    def set_output_ready(self, ready):
        self.output_ready = ready
        self.advance_stream()

    def settle(self):
        self.advance_stream()
        if self.head is None and not self.capture_waiting and self.capture.state == "draining":
            self.capture.state = "idle"

    def take_output(self):
        beats = self.output
        self.output = []
        return beats

    # packets

    def start_packet(self, tuser):
        carrier = bits(tuser, 3, 3)
        if bits(tuser, 0, 1):
            rejected = self.carriers[carrier].occasion_open
            if rejected:
                self.carriers[carrier].configuration_rejected = True
            self.packet = Packet(configuration=True, carrier=carrier, rejected=rejected)
        else:
            self.start_symbol(carrier, bool(bits(tuser, 2, 1)), bool(bits(tuser, 6, 1)))

    def end_packet(self):
        packet = self.packet
        self.packet = None
        if packet is None or packet.configuration:
            return
        if self.capture.state == "capturing":
            self.drain_capture()
        if packet.last_symbol:
            self.close_occasion(packet.carrier)

    # configuration

    def configuration_beat(self, tdata):
        if self.packet.rejected:
            return
        for j in range(4):
            self.apply_record(self.packet.carrier, bits(tdata, 64 * j, 64))

    def apply_record(self, carrier, record):
        kind = bits(record, 60, 4)
        if kind == 1:
            self.apply_control(carrier, record)
            return
        if kind not in (2, 3, 4):
            return
        number = bits(record, 0, 6)
        entry = self.entries[number] if number < self.entry_count else None
        if kind == 2 and entry is not None and entry.owner in (None, carrier):
            self.apply_map(carrier, entry, record)
        elif kind == 3 and entry is not None and entry.owner == carrier:
            entry.seed = bits(record, 6, 31)
            entry.pair_id = bits(record, 37, 6)
        elif kind == 4 and entry is not None and entry.owner == carrier:
            entry.rsrp_offset = signed(bits(record, 6, 16), 16)
            entry.sinr_offset = signed(bits(record, 22, 16), 16)
        else:
            self.carriers[carrier].entry_conflict = True

    def apply_control(self, carrier, record):
        self.carriers[carrier].control = CarrierControl(
            sort_mode=bits(record, 0, 1),
            group_mode=bits(record, 1, 1),
            filter=bits(record, 2, 1),
            imr_sample_shift=bits(record, 3, 3),
            imr_product_shift=bits(record, 6, 4),
            imr_first=bits(record, 10, 12),
            imr_count=bits(record, 22, 12),
            imr_symbols=bits(record, 34, 14),
            pairing=bits(record, 48, 6),
        )

    def apply_map(self, carrier, entry, record):
        if not bits(record, 6, 1):
            entry.owner = None
            return
        entry.owner = carrier
        entry.first = bits(record, 7, 12)
        entry.step = max(4, bits(record, 19, 4))
        entry.count = bits(record, 23, 10)
        entry.symbols = bits(record, 33, 14)
        entry.estimate_shift = bits(record, 47, 3)
        entry.product_shift = bits(record, 50, 4)
        entry.panel = bits(record, 54, 2)

    # occasions and symbols

    def owned_entries(self, carrier):
        return [entry for entry in self.entries if entry.owner == carrier]

    def open_occasion(self, carrier):
        state = self.carriers[carrier]
        state.occasion_open = True
        state.symbol = 0
        state.covariance = [0, 0, 0, 0]
        state.samples = 0
        state.covariance_saturated = False
        state.cmr_excess = False
        for entry in self.owned_entries(carrier):
            entry.sums = [0, 0, 0, 0]
            entry.saturated = False
            entry.sequence = GoldSequence(entry.seed)

    def start_symbol(self, carrier, last_symbol, arm):
        state = self.carriers[carrier]
        if state.occasion_open:
            state.symbol += 1
        else:
            self.open_occasion(carrier)
        for entry in self.owned_entries(carrier):
            entry.previous = None

        packet = Packet(configuration=False, carrier=carrier, last_symbol=last_symbol)
        packet.measured = state.symbol < MEASURED_SYMBOLS
        if packet.measured:
            packet.pilot_owners = self.pilot_owners(carrier, state.symbol)
            control = state.control
            if bits(control.imr_symbols, state.symbol, 1):
                packet.imr = range(control.imr_first, control.imr_first + control.imr_count)
        self.packet = packet

        if arm:
            self.arm_capture(carrier)

    def pilot_owners(self, carrier, symbol):
        owners = {}
        for number, entry in enumerate(self.entries):
            if entry.owner == carrier and bits(entry.symbols, symbol, 1):
                for k in entry.pilots():
                    owners.setdefault(k, []).append(number)
        return owners

    def symbol_beat(self, tdata):
        packet = self.packet
        if not packet.measured or packet.beat >= MEASURED_BEATS:
            return
        state = self.carriers[packet.carrier]
        words = [bits(tdata, 64 * j, 64) for j in range(4)]
        claims = [packet.pilot_owners.get(4 * packet.beat + j, []) for j in range(4)]

        owners = [claim[0] for claim in claims if claim]
        kept = sorted(owners)[:KEPT_ENTRIES]
        pilots = {}
        for claim in claims:
            for number in claim:
                pilots[number] = self.entries[number].sequence.next_pilot()
        if len(pilots) > len(kept):
            state.cmr_excess = True

        measured = []
        imr_words = []
        for j, claim in enumerate(claims):
            if claim and claim[0] in kept:
                self.update_entry(self.entries[claim[0]], words[j], pilots[claim[0]])
                measured.append(words[j])
            elif not claim and 4 * packet.beat + j in packet.imr and len(imr_words) < USED_IMR_SAMPLES:
                imr_words.append(words[j])
                measured.append(words[j])
        if imr_words:
            self.update_covariance(state, imr_words)
        self.capture_words(measured)

    def update_entry(self, entry, word, pilot):
        estimate = derotate(word, pilot, entry.estimate_shift)
        if entry.previous is not None:
            products = lag_products(estimate, entry.previous)
            for n, product in enumerate(products):
                total = entry.sums[n] + (product >> entry.product_shift)
                if not fits32(total):
                    entry.saturated = True
                entry.sums[n] = saturate32(total)
        entry.previous = estimate

    def update_covariance(self, state, words):
        if state.covariance_saturated:
            return
        control = state.control
        totals = [0, 0, 0, 0]
        for word in words:
            totals = [total + term for total, term in zip(totals, outer_product(word, control.imr_sample_shift))]
        results = [value + (total >> control.imr_product_shift) for value, total in zip(state.covariance, totals)]
        if not all(fits32(value) for value in results):
            state.covariance_saturated = True
            return
        state.covariance = results
        state.samples = min(SAMPLE_COUNT_LIMIT, state.samples + len(words))

    def close_occasion(self, carrier):
        self.carriers[carrier].occasion_open = False
        self.reports_waiting.append(self.report(carrier))
        self.events.append(("report", carrier))
        self.advance_stream()

    # report

    def report(self, carrier):
        state = self.carriers[carrier]
        control = state.control
        pairs = [
            self.pair_result(number, state)
            for number, entry in enumerate(self.entries)
            if entry.owner == carrier
        ]
        self.apply_history(pairs, control.filter)
        ranked, no_partner = self.rank(pairs, control)

        header = (
            carrier
            | state.occasion_number << 3
            | len(pairs) << 11
            | control.sort_mode << 17
            | control.group_mode << 18
            | control.filter << 19
            | state.configuration_rejected << 20
            | state.entry_conflict << 21
            | state.cmr_excess << 22
            | state.covariance_saturated << 23
            | any(pair.saturated for pair in pairs) << 24
            | any(pair.sinr == INVALID for pair in pairs) << 25
            | no_partner << 26
        )
        words = [header]
        for rank in range(REPORT_RANKS):
            words.append(self.pair_word(ranked, rank))

        state.configuration_rejected = False
        state.entry_conflict = False
        state.occasion_number = (state.occasion_number + 1) % 256
        return [(KIND_REPORT, n == len(words) - 1, word) for n, word in enumerate(words)]

    def pair_result(self, number, state):
        entry = self.entries[number]
        control = state.control
        shifts = (entry.product_shift, entry.estimate_shift, control.imr_product_shift, control.imr_sample_shift)
        return PairResult(
            entry=number,
            pair_id=entry.pair_id,
            panel=entry.panel,
            rsrp=rsrp_value(entry.sums, entry.product_shift, entry.estimate_shift, entry.rsrp_offset),
            sinr=sinr_value(entry.sums, state.covariance, state.samples, shifts, entry.sinr_offset),
            saturated=entry.saturated,
        )

    def apply_history(self, pairs, filtered):
        for pair in pairs:
            older = self.history.get(pair.pair_id, [])[-3:]
            rsrp = pair.rsrp
            sinr = pair.sinr
            if filtered:
                rsrp = mean_of_valid([pair.rsrp] + [record[0] for record in older])
                sinr = mean_of_valid([pair.sinr] + [record[1] for record in older])
            pair.rsrp_code = report_code(rsrp, RSRP_CODE_FACTOR)
            pair.sinr_code = report_code(sinr, SINR_CODE_FACTOR)
        for pair in pairs:
            records = self.history.get(pair.pair_id, [])
            self.history[pair.pair_id] = (records + [(pair.rsrp, pair.sinr)])[-4:]

    @staticmethod
    def sort_key(pair, sort_mode):
        if sort_mode:
            return (-pair.sinr_code, -pair.rsrp_code, pair.entry)
        return (-pair.rsrp_code, -pair.sinr_code, pair.entry)

    def rank(self, pairs, control):
        ordered = sorted(pairs, key=lambda pair: self.sort_key(pair, control.sort_mode))
        if not control.group_mode:
            return ordered[:REPORT_RANKS], False

        best = {}
        for pair in ordered:
            best.setdefault(pair.panel, pair)
        candidates = []
        for order, (first, second) in enumerate(PANEL_PAIRS):
            if bits(control.pairing, order, 1) and first in best and second in best:
                members = [best[first], best[second]]
                primary = sum(-self.sort_key(pair, control.sort_mode)[0] for pair in members)
                secondary = sum(-self.sort_key(pair, control.sort_mode)[1] for pair in members)
                candidates.append(((primary, secondary, -order), members))
        if not candidates:
            return ordered[:1], True
        members = max(candidates, key=lambda candidate: candidate[0])[1]
        return sorted(members, key=lambda pair: self.sort_key(pair, control.sort_mode)), False

    @staticmethod
    def pair_word(ranked, rank):
        if rank >= len(ranked):
            return 0
        pair = ranked[rank]
        word = 1 | pair.pair_id << 1 | pair.panel << 7 | pair.saturated << 31 | (pair.sinr == INVALID) << 32
        if rank == 0:
            return word | pair.rsrp_code << 9 | pair.sinr_code << 16
        leader = ranked[0]
        rsrp_step = max(0, min(15, (leader.rsrp_code - pair.rsrp_code) >> 1))
        sinr_step = max(0, min(15, (leader.sinr_code - pair.sinr_code) >> 1))
        return word | rsrp_step << 23 | sinr_step << 27

    # capture

    def arm_capture(self, carrier):
        capture = self.capture
        if capture.state != "idle":
            capture.missed_since_arm = True
            return
        capture.state = "capturing"
        capture.carrier = carrier
        capture.words = []
        capture.overflow = False
        capture.missed = capture.missed_since_arm
        capture.missed_since_arm = False

    def capture_words(self, words):
        capture = self.capture
        if capture.state != "capturing":
            return
        room = CAPTURE_DEPTH - len(capture.words)
        if len(words) > room:
            capture.overflow = True
        capture.words.extend(words[:room])

    def drain_capture(self):
        capture = self.capture
        capture.state = "draining"
        common = capture.carrier | len(capture.words) << 3 | capture.overflow << 14 | capture.missed << 15
        starts = range(0, len(capture.words), CAPTURE_PACKET_RES) or [0]
        beats = 0
        for start in starts:
            chunk = capture.words[start:start + CAPTURE_PACKET_RES]
            words = [common | start << 16 | len(chunk) << 26] + chunk
            packet = [(KIND_CAPTURE, n == len(words) - 1, word) for n, word in enumerate(words)]
            self.capture_waiting.append(packet)
            beats += len(packet)
        self.events.append(("capture", beats))
        self.advance_stream()

    # report stream

    def next_packet(self):
        if self.reports_waiting:
            return self.reports_waiting.popleft()
        if self.capture_waiting:
            return self.capture_waiting.popleft()
        return None

    def advance_stream(self):
        while True:
            if self.head is None:
                self.head = self.next_packet()
            if self.head is None or not self.output_ready:
                return
            self.output.extend(self.head)
            self.head = None
