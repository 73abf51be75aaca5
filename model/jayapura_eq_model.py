# Jayapura-EQ reference model

import math

POSITIONS = 144
PILOTS = 12
TAPS_PER_SET = POSITIONS * PILOTS
SETS = 4
CHANNELS = 4
BANKS = 4
NOISE_ENTRIES = 256
MEMORY_WORDS = 256
TAPS_PER_WORD = 6
SET_STRIDE = 64
COUNTER_MAX = 0xFFFF

ID_BASE = 0x4A450000
REVISION = 0x20

STATUS_DONE = 0x01
STATUS_SET_BUSY = 0x02
STATUS_NOT_SERVED = 0x03
STATUS_BAD_COMMAND = 0x04

COUNTERS = {
    0x10: "MINISLOTS",
    0x11: "FRAMING_ERRORS",
    0x12: "OVERRUN_DROPS",
    0x13: "PILOT_OVERFLOWS",
    0x14: "DISABLED_SET",
    0x15: "REFUSED_WRITES",
}

EVENTS_ADDRESS = 0x17
LAST_REFUSED_ADDRESS = 0x16
FREEZE_ADDRESS = 0x18

# EVENTS bit of each counted event class
EVENT_BITS = {
    "FRAMING_ERRORS": 0,
    "OVERRUN_DROPS": 1,
    "PILOT_OVERFLOWS": 2,
    "DISABLED_SET": 3,
    "REFUSED_WRITES": 4,
}
EVENTS_MASK = 0x1F

SEED = [(1 << 23) // (129 + 2 * i) for i in range(64)]


# Fixed-point functions

def sat16(value):
    return max(-32768, min(32767, value))


def sat12u(value):
    return max(0, min(4095, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def count_leading_zeros(value):
    return 32 - value.bit_length()


# Reciprocal of the denominator
#
# r approximates 2^47 / (den << lz), so 1 / den is r * 2^lz / 2^47.

def reciprocal(den):
    assert 0 <= den < 1 << 32
    if den == 0:
        return 31, 65535
    lz = count_leading_zeros(den)
    normalized = (den << lz) & 0xFFFFFFFF
    index = (normalized >> 25) & 0x3F
    seed = SEED[index]
    mantissa = normalized >> 16
    product = mantissa * seed
    error = (1 << 32) - product
    error17 = error >> 15
    refined = (seed * error17) >> 16
    return lz, min(refined, 65535)


# Channel estimate at one position

def estimate(taps, pilots, position):
    sum_i = 0
    sum_q = 0
    for k in range(PILOTS):
        tap_i, tap_q = taps[PILOTS * position + k]
        pilot_i, pilot_q = pilots[k]
        sum_i += tap_i * pilot_i - tap_q * pilot_q
        sum_q += tap_i * pilot_q + tap_q * pilot_i
    return sum_i, sum_q


# MMSE equalizer and LLR scale for one data element

def equalize(sum_i, sum_q, y_i, y_q, sigma2, inv_sigma2):
    h_i = sat16((sum_i + 256) >> 9)
    h_q = sat16((sum_q + 256) >> 9)
    hh = h_i * h_i + h_q * h_q
    num_i = h_i * y_i + h_q * y_q
    num_q = h_i * y_q - h_q * y_i
    den = hh + (sigma2 << 6)
    lz, r = reciprocal(den)
    shift = 35 - lz
    out_i = sat16((num_i * r + (1 << (shift - 1))) >> shift)
    out_q = sat16((num_q * r + (1 << (shift - 1))) >> shift)
    scale = sat12u((hh * inv_sigma2 + (1 << 25)) >> 26)
    return {
        "h_i": h_i, "h_q": h_q, "hh": hh, "num_i": num_i, "num_q": num_q,
        "den": den, "lz": lz, "r": r,
        "out_i": out_i, "out_q": out_q, "out_scale": scale,
    }


def output_word(out_i, out_q, out_scale, out_tag):
    return ((out_i & 0xFFFF) << 35) | ((out_q & 0xFFFF) << 19) | (out_scale << 7) | out_tag


def output_tag(channel, minislot, last_data):
    return (int(last_data) << 6) | ((minislot & 0xF) << 2) | channel


# Weight memory image
#
# Tap t of set s sits in lane t mod LANES, estimation cycle m = t // LANES,
# word 64 s + m // 6, slot m mod 6 at bits [20 n + 19 : 20 n].

def set_words(lanes):
    cycles = -(-TAPS_PER_SET // lanes)
    return -(-cycles // TAPS_PER_WORD)


def tap_location(lanes, weight_set, tap):
    lane = tap % lanes
    cycle = tap // lanes
    address = SET_STRIDE * weight_set + cycle // TAPS_PER_WORD
    slot = cycle % TAPS_PER_WORD
    return lane, address, slot


def pack_tap(tap_i, tap_q):
    return ((tap_i & 0x3FF) << 10) | (tap_q & 0x3FF)


def unpack_tap(field):
    return signed(field >> 10, 10), signed(field, 10)


def weight_image(tap_table, lanes):
    """Memory words of every lane: image[lane][address], from tap_table[set][t] = (wi, wq)."""
    assert lanes in (6, 7, 8)
    image = [[0] * MEMORY_WORDS for _ in range(lanes)]
    for weight_set, taps in enumerate(tap_table):
        for tap, (tap_i, tap_q) in enumerate(taps):
            lane, address, slot = tap_location(lanes, weight_set, tap)
            image[lane][address] |= pack_tap(tap_i, tap_q) << (20 * slot)
    return image


def taps_from_image(image, lanes, weight_set):
    taps = []
    for tap in range(TAPS_PER_SET):
        lane, address, slot = tap_location(lanes, weight_set, tap)
        taps.append(unpack_tap(image[lane][address] >> (20 * slot)))
    return taps


# Overrun timing (framing rule F6)
#
# Only this class looks at cycle numbers. A first element at the input port in
# cycle f is judged in cycle f + 1, when it sits in the input register. It is
# dropped if no staging bank is free in that cycle, or if the last complete
# minislot has not started estimation by then. A complete minislot whose first
# and last elements are at the port in cycles f and c starts estimation in the
# latest of cycle c + 3, cycle f + 5 (its noise entry is read by then) and the
# cycle after the previous minislot's last estimation cycle, and is estimated
# for ceil(12 L / LANES) cycles. The block takes f + 6 instead of f + 5 when the
# noise read yields to a ring access that has waited a cycle, which only first
# elements in consecutive cycles cause; this model does not time ring
# accesses, so it always takes f + 5.

# plan timing, in core cycles
START_DELAY = 3
NOISE_DELAY = 5
DECISION_DELAY = 1
RELEASE_DELAY = 1
OUTPUT_DELAY = 15


class EstimatorTiming:

    def __init__(self, lanes):
        self.lanes = lanes
        self.bank_free_from = [None] * BANKS
        self.bank_busy = [False] * BANKS
        self.last_end = -1
        self.last_start = None
        self.set_busy_until = [[] for _ in range(SETS)]

    def estimation_cycles(self, length):
        return -(-PILOTS * length // self.lanes)

    def _bank_available(self, bank, cycle):
        if self.bank_busy[bank]:
            return False
        free_from = self.bank_free_from[bank]
        return free_from is None or cycle >= free_from

    def admit(self, cycle):
        """Return a bank for a first element at the port in this cycle, or None."""
        decision = cycle + DECISION_DELAY
        if self.last_start is not None and self.last_start > decision:
            return None
        for bank in range(BANKS):
            if self._bank_available(bank, decision):
                self.bank_busy[bank] = True
                return bank
        return None

    def discard(self, bank):
        self.bank_busy[bank] = False
        self.bank_free_from[bank] = None

    def complete(self, bank, length, first_cycle, last_cycle, weight_set, enabled):
        """Schedule a complete minislot; return its first and last estimation cycle."""
        start = max(last_cycle + START_DELAY, first_cycle + NOISE_DELAY, self.last_end + 1)
        end = start + self.estimation_cycles(length) - 1
        self.last_start = start
        self.last_end = end
        self.bank_busy[bank] = False
        self.bank_free_from[bank] = end + 1 + RELEASE_DELAY
        if enabled:
            self.set_busy_until[weight_set].append(end + RELEASE_DELAY)
        return start, end

    def last_tap_cycle(self, start, position):
        return start + (PILOTS * position + PILOTS - 1) // self.lanes

    def output_cycle(self, start, position):
        return self.last_tap_cycle(start, position) + OUTPUT_DELAY

    def set_in_use(self, weight_set, cycle, open_sets=()):
        if weight_set in open_sets:
            return True
        return any(cycle <= end for end in self.set_busy_until[weight_set])


# Block state and element stream

class Minislot:

    def __init__(self, bank, cycle, channel, index, weight_set, enabled, sigma2, inv_sigma2, taps):
        self.bank = bank
        self.first_cycle = cycle
        self.channel = channel
        self.index = index
        self.weight_set = weight_set
        self.enabled = enabled
        self.sigma2 = sigma2
        self.inv_sigma2 = inv_sigma2
        self.taps = taps
        self.elements = []
        self.pilots = []
        self.overflowed = False


class JayapuraEqModel:

    def __init__(self, lanes=6, tap_table=None, noise=None, wset_enable=0):
        assert lanes in (6, 7, 8)
        self.lanes = lanes
        self.weights = weight_image(tap_table, lanes) if tap_table else [[0] * MEMORY_WORDS for _ in range(lanes)]
        self.noise = [list(table) for table in noise] if noise else [[0] * NOISE_ENTRIES for _ in range(CHANNELS)]
        self.wset_enable = wset_enable & 0xF
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.last_refused = 0
        self.events = 0
        self.event_cycle = [None] * len(EVENT_BITS)
        self.freeze = 0
        self.timing = EstimatorTiming(lanes)
        self.open = None
        self.ignoring = False
        self.outputs = []
        self.minislot_log = []

    # Status counters and their event bits
    #
    # An event sets its EVENTS bit even when its counter is saturated or frozen,
    # and an event while FREEZE is set is never counted later. The cycle of the
    # latest event of each bit is kept for a clear in that same cycle.

    def count(self, name, cycle=None):
        if not self.freeze:
            self.counters[name] = min(COUNTER_MAX, self.counters[name] + 1)
        if name in EVENT_BITS:
            self.events |= 1 << EVENT_BITS[name]
            self.event_cycle[EVENT_BITS[name]] = cycle

    def note_refused(self, target, index, address, cycle=None):
        self.count("REFUSED_WRITES", cycle)
        self.last_refused = (target << 11) | (index << 8) | address

    # Core registers

    def register_read(self, address):
        if address == 0x00:
            return STATUS_DONE, ID_BASE | (REVISION << 8) | self.lanes
        if address == 0x01:
            return STATUS_DONE, self.wset_enable
        if address in COUNTERS:
            return STATUS_DONE, self.counters[COUNTERS[address]]
        if address == LAST_REFUSED_ADDRESS:
            return STATUS_DONE, self.last_refused
        if address == EVENTS_ADDRESS:
            return STATUS_DONE, self.events
        if address == FREEZE_ADDRESS:
            return STATUS_DONE, self.freeze
        return STATUS_BAD_COMMAND, 0

    def register_write(self, address, value, cycle=None):
        """Write a core register; a clear of EVENTS in the cycle of an event leaves that event's bit set."""
        if address == 0x01:
            self.wset_enable = value & 0xF
            return STATUS_DONE
        if address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
            return STATUS_DONE
        if address == EVENTS_ADDRESS:
            for bit in range(len(EVENT_BITS)):
                same_cycle = cycle is not None and self.event_cycle[bit] == cycle
                if (value >> bit) & 1 and not same_cycle:
                    self.events &= ~(1 << bit)
            return STATUS_DONE
        if address == FREEZE_ADDRESS:
            self.freeze = value & 1
            return STATUS_DONE
        return STATUS_BAD_COMMAND

    # Core reset
    #
    # The first edge that samples rst_n low is in cycle reset_cycle. Registers,
    # counters, framing and the estimator start again, words due from the third
    # such edge on are lost, and the memories keep their contents.

    def core_reset(self, reset_cycle):
        self.wset_enable = 0
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.last_refused = 0
        self.events = 0
        self.event_cycle = [None] * len(EVENT_BITS)
        self.freeze = 0
        self.timing = EstimatorTiming(self.lanes)
        self.open = None
        self.ignoring = False
        self.outputs = [word for word in self.outputs if word["cycle"] < reset_cycle + 2]

    def refuse_stale_write(self, target, index, address, cycle=None):
        """A write whose request was already high during a core reset, refused after it."""
        self.note_refused(target, index, address, cycle)
        return STATUS_NOT_SERVED

    # Memories over the ring

    def weight_write(self, lane, address, word, cycle=None):
        if lane >= self.lanes:
            return STATUS_BAD_COMMAND
        weight_set = address >> 6
        open_sets = (self.open.weight_set,) if self.open and self.open.enabled else ()
        busy = cycle is not None and self.timing.set_in_use(weight_set, cycle, open_sets)
        if (self.wset_enable >> weight_set) & 1 or busy:
            self.note_refused(0b01, lane, address, cycle)
            return STATUS_SET_BUSY
        self.weights[lane][address] = word & ((1 << 128) - 1)
        return STATUS_DONE

    def weight_read(self, lane, address):
        if lane >= self.lanes:
            return STATUS_BAD_COMMAND, 0
        return STATUS_DONE, self.weights[lane][address]

    def noise_write(self, channel, address, word):
        self.noise[channel][address] = word & 0xFFFFFFFF
        return STATUS_DONE

    def noise_read(self, channel, address):
        return STATUS_DONE, self.noise[channel][address]

    # Element input and framing

    def element(self, cycle, first, last, pilot, channel, index, weight_set, i, q):
        """Take one element; return the output words of a minislot that it completes."""
        if first:
            if self.open is not None:
                self.count("FRAMING_ERRORS", cycle)
                self.timing.discard(self.open.bank)
                self.open = None
            self.ignoring = False
            bank = self.timing.admit(cycle)
            if bank is None:
                self.count("OVERRUN_DROPS", cycle)
                self.ignoring = not last
                return []
            self.count("MINISLOTS", cycle)
            enabled = bool((self.wset_enable >> weight_set) & 1)
            if not enabled:
                self.count("DISABLED_SET", cycle)
            entry = self.noise[channel][index]
            taps = taps_from_image(self.weights, self.lanes, weight_set) if enabled else None
            self.open = Minislot(bank, cycle, channel, index, weight_set, enabled,
                                 entry & 0xFFFF, entry >> 16, taps)
        elif self.ignoring:
            if last:
                self.ignoring = False
            return []
        elif self.open is None:
            self.count("FRAMING_ERRORS", cycle)
            return []

        minislot = self.open
        if len(minislot.elements) == POSITIONS:
            self.count("FRAMING_ERRORS", cycle)
            self.timing.discard(minislot.bank)
            self.open = None
            self.ignoring = not last
            return []

        minislot.elements.append((bool(pilot), signed(i, 12), signed(q, 12)))
        if pilot:
            if len(minislot.pilots) < PILOTS:
                minislot.pilots.append((signed(i, 12), signed(q, 12)))
            elif not minislot.overflowed:
                minislot.overflowed = True
                self.count("PILOT_OVERFLOWS", cycle)
        if not last:
            return []
        self.open = None
        return self._finish(minislot, cycle)

    def _finish(self, minislot, cycle):
        length = len(minislot.elements)
        start, end = self.timing.complete(minislot.bank, length, minislot.first_cycle, cycle,
                                          minislot.weight_set, minislot.enabled)
        pilots = minislot.pilots + [(0, 0)] * (PILOTS - len(minislot.pilots))
        taps = minislot.taps or [(0, 0)] * TAPS_PER_SET
        data = [p for p, element in enumerate(minislot.elements) if not element[0]]
        words = []
        for position in data:
            _, y_i, y_q = minislot.elements[position]
            sum_i, sum_q = estimate(taps, pilots, position)
            result = equalize(sum_i, sum_q, y_i, y_q, minislot.sigma2, minislot.inv_sigma2)
            tag = output_tag(minislot.channel, minislot.index, position == data[-1])
            result.update(position=position, sum_i=sum_i, sum_q=sum_q, y_i=y_i, y_q=y_q,
                          pilots=len(minislot.pilots), out_tag=tag,
                          cycle=self.timing.output_cycle(start, position))
            result["word"] = output_word(result["out_i"], result["out_q"], result["out_scale"], tag)
            words.append(result)
        latency = words[-1]["cycle"] - cycle if words else None
        self.minislot_log.append({
            "first_cycle": minislot.first_cycle, "last_cycle": cycle, "length": length,
            "channel": minislot.channel, "index": minislot.index, "weight_set": minislot.weight_set,
            "enabled": minislot.enabled, "pilots": len(minislot.pilots), "outputs": len(words),
            "sigma2": minislot.sigma2,
            "start": start, "end": end, "latency": latency,
        })
        self.outputs.extend(words)
        return words

    def run(self, elements):
        """Feed (cycle, first, last, pilot, channel, index, wset, i, q) tuples; return every output."""
        produced = []
        for element in elements:
            produced.extend(self.element(*element))
        return produced


def latency_limit(lanes):
    return math.floor(TAPS_PER_SET / lanes) + 22
