import bisect
from dataclasses import dataclass, field

# SIZES
LANES = 12
SLOTS = 28
TOWERS_PER_CYCLE = 3
TOWERS = SLOTS * TOWERS_PER_CYCLE
POSITIONS = 8 * TOWERS_PER_CYCLE
LIST_LENGTH = 24
FRAME_WORDS = 14
LINK_BITS = 160
MAP_WORDS = 64
SYNC_PATTERN = 0xBC
ID_VALUE = 0x54504751
CRC_POLYNOMIAL = 0x04C11DB7

# REGISTER ADDRESSES
REG_ID = 0x00
REG_CONTROL = 0x01
REG_LANE_MASK = 0x02
REG_STATUS = 0x03
REG_ET_SHIFT = 0x04
REG_THR_MIN = 0x05
REG_THR_PROMPT = 0x06
REG_THR_DELAYED = 0x07
REG_FRACTIONS = 0x08
REG_CROSSING_OFFSET = 0x09
REG_WINDOW = 0x10
REG_READBACK = 0x20

WRITE_MASKS = {
    REG_CONTROL: 0x1,
    REG_LANE_MASK: 0xFFF,
    REG_ET_SHIFT: 0x7,
    REG_THR_MIN: 0x7FFFF,
    REG_THR_PROMPT: 0x7FFFF,
    REG_THR_DELAYED: 0x7FFFF,
    REG_FRACTIONS: 0xFFFFFF,
    REG_CROSSING_OFFSET: 0xFFF,
}
WRITE_MASKS.update({REG_WINDOW + lane: 0x3F3F3F3F for lane in range(LANES)})
READ_ONLY = {REG_ID, REG_STATUS} | {REG_READBACK + k for k in range(8)}

# CROSSING NUMBER
ORBIT_CROSSINGS = 3564
TWR_STAGE = 11              # the TWR stage takes slot 0 of crossing N at the edge that starts c0 + 11
OFFSET_PARITY_BIT = 12      # write-only qualifier of CROSSING_OFFSET
HEADER_SET_BIT = 25         # crossing number set
HEADER_PARITY_BIT = 26      # alignment parity

# RING
OP_REG_WRITE = 0
OP_REG_READ = 1
OP_LUT_WRITE = 2
OP_LUT_READ = 3
OP_MAP_WRITE = 4
OP_MAP_READ = 5
REQUEST_LENGTH = {0: 7, 1: 3, 2: 11, 3: 3, 4: 35, 5: 3, 6: 3, 7: 3}
STATUS_DONE = 0
STATUS_PENDING = 1
STATUS_BUSY = 2
STATUS_ERROR = 3
RESPONSE_DEADLINE = 32          # ring cycles from the last request byte to the response
RESET_RESPONSE_DEADLINE = 16    # the same while the core is in reset
REQUEST_RING_EDGES = 2          # from the ring edge that takes the last byte to the one that raises the request
WRITE_CORE_EDGES = (4, 5)       # core edges after that ring edge at which CONTROL, LANE_MASK and CROSSING_OFFSET load

# SRAM ACCESS
LUT_FIRST_READ = 2          # LUT l reads slot 0 of crossing N at the edge that starts c0 + 2
MAP_FIRST_READ = 3          # the map reads the word of slot 0 at the edge that starts c0 + 3
SRAM_GRANT_EDGES = 2        # a ring access is performed no earlier than two edges after it is taken

# RESETS
CLEAR_EDGE = 3              # rising edge after the pin falls at which the domain is cleared
WORK_EDGE = 5               # rising edge after the pin rises from which the domain works

# READINGS OF OPEN POINTS
ALIGN_DELAY = 14            # t0 = t - 14
ALIGN_WINDOW = 28           # recent counts cycles t - 27 to t
WORD0_DELAY = 14            # word w on the pins from c0 + 2w + 14 in the specified phase
HEADER_LOAD = 13            # FRM loads word 0 on the edge that starts c0 + 13 (+1 in the other phase)
ERROR_SET_DELAY = 2         # sticky error set at the edge two after the marker's own cycle
REGISTER_READ_ERROR_DATA = True   # a refused register read still carries four data bytes
REALIGN_KEEPS_STARTED = True      # a realign write completes the frames of crossings already started
WRONG_SLOT_EMPTIES_NEXT = False   # a wrong-slot marker only sets the sticky error
CLEAR_KEEPS_SAME_CROSSING = False  # a CONTROL[2] write clears every error set by its completion edge
REALIGN_CYCLE_IGNORED = True      # a marker in the cycle that a realign write's edge starts is not judged
RESET_AFTER_PERFORM_KEEPS_RESPONSE = True   # an access performed before a core reset clears the core keeps its response


class AmbiguousTiming(Exception):
    """Raised when a vector would depend on a timing that the specification leaves open."""


# CRC-32

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLYNOMIAL) if crc & 0x80000000 else (crc << 1)
            crc &= 0xFFFFFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32_bytes(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    return crc


def frame_crc(words):
    """CRC of words 0 to 12 whole and bits [95:0] of word 13, highest bit first."""
    stream = 0
    for word in words[:13]:
        stream = (stream << LINK_BITS) | word
    stream = (stream << 96) | (words[13] & ((1 << 96) - 1))
    length = (13 * LINK_BITS + 96) // 8
    return crc32_bytes(stream.to_bytes(length, "big"))


# LINEARIZATION

def reading_fields(reading):
    return reading & 0xFF, (reading >> 8) & 0x3F, (reading >> 14) & 0x3


def make_reading(adc, tdc, capacitor):
    return (adc & 0xFF) | ((tdc & 0x3F) << 8) | ((capacitor & 0x3) << 14)


def window_flags(tdc, window):
    prompt_lo = window & 0x3F
    prompt_hi = (window >> 8) & 0x3F
    delayed_lo = (window >> 16) & 0x3F
    delayed_hi = (window >> 24) & 0x3F
    prompt = prompt_lo <= tdc <= prompt_hi
    delayed = delayed_lo <= tdc <= delayed_hi
    return prompt, delayed


def linearize(reading, lut_word, window):
    """18-bit lane word: [15:0] energy, [16] prompt, [17] delayed."""
    _, tdc, capacitor = reading_fields(reading)
    energy = (lut_word >> (16 * capacitor)) & 0xFFFF
    prompt, delayed = window_flags(tdc, window)
    return energy | (int(prompt) << 16) | (int(delayed) << 17)


# GEOMETRY

def make_map_word(selects, first_deep, enables, unused=0):
    word = 0
    for position, select in enumerate(selects):
        word |= (select & 0x1F) << (5 * position)
    for k in range(TOWERS_PER_CYCLE):
        word |= (first_deep[k] & 0x7) << (120 + 4 * k)
        word |= (enables[k] & 0x1) << (123 + 4 * k)
    return word | ((unused & ((1 << 124) - 1)) << 132)


def decode_map_word(word):
    selects = [(word >> (5 * p)) & 0x1F for p in range(POSITIONS)]
    first_deep = [(word >> (120 + 4 * k)) & 0x7 for k in range(TOWERS_PER_CYCLE)]
    enables = [(word >> (123 + 4 * k)) & 0x1 for k in range(TOWERS_PER_CYCLE)]
    return selects, first_deep, enables


def route_positions(selects, current, previous, slot):
    """Lane words at the 24 depth positions of one slot."""
    positions = []
    for select in selects:
        if select < LANES:
            positions.append(current[select])
        elif select < 2 * LANES and slot != 0:
            positions.append(previous[select - LANES])
        else:
            positions.append(0)
    return positions


# TOWER BUILDER

@dataclass(frozen=True)
class Settings:
    mask: int = 0
    page: int = 0
    et_shift: int = 0
    thr_min: int = 0
    thr_prompt: int = 0
    thr_delayed: int = 0
    f_deep: int = 0
    f_low: int = 0
    f_delayed: int = 0
    windows: tuple = (0,) * LANES


def settings_from_registers(registers):
    fractions = registers.get(REG_FRACTIONS, 0)
    return Settings(
        mask=registers.get(REG_LANE_MASK, 0) & 0xFFF,
        page=registers.get(REG_CONTROL, 0) & 1,
        et_shift=registers.get(REG_ET_SHIFT, 0) & 7,
        thr_min=registers.get(REG_THR_MIN, 0),
        thr_prompt=registers.get(REG_THR_PROMPT, 0),
        thr_delayed=registers.get(REG_THR_DELAYED, 0),
        f_deep=fractions & 0xFF,
        f_low=(fractions >> 8) & 0xFF,
        f_delayed=(fractions >> 16) & 0xFF,
        windows=tuple(registers.get(REG_WINDOW + l, 0) for l in range(LANES)),
    )


def tower_sums(words, first_deep):
    shallow = deep = prompt = delayed = 0
    for depth, word in enumerate(words):
        energy = word & 0xFFFF
        if depth < first_deep:
            shallow += energy
        else:
            deep += energy
        if word & (1 << 16):
            prompt += energy
        if word & (1 << 17):
            delayed += energy
    return shallow, deep, prompt, delayed


def fine_grain(total, deep, prompt, delayed, settings):
    fg0 = total > settings.thr_min
    bits = [
        fg0,
        fg0 and 256 * deep >= settings.f_deep * total,
        fg0 and 256 * deep <= settings.f_low * total,
        fg0 and prompt > settings.thr_prompt,
        fg0 and delayed > settings.thr_delayed,
        fg0 and 256 * delayed >= settings.f_delayed * total,
    ]
    return sum(int(bit) << i for i, bit in enumerate(bits))


def compress(total, et_shift):
    return min(total >> et_shift, 1023)


def build_tower(words, first_deep, enable, settings):
    """16-bit tower word: [9:0] ET, [15:10] fine-grain bits."""
    if not enable:
        return 0
    shallow, deep, prompt, delayed = tower_sums(words, first_deep)
    total = shallow + deep
    return compress(total, settings.et_shift) | (fine_grain(total, deep, prompt, delayed, settings) << 10)


def slot_towers(map_word, current, previous, slot, settings):
    selects, first_deep, enables = decode_map_word(map_word)
    positions = route_positions(selects, current, previous, slot)
    return [build_tower(positions[8 * k:8 * k + 8], first_deep[k], enables[k], settings)
            for k in range(TOWERS_PER_CYCLE)]


# SORTER

def sort_towers(towers):
    """The 24 highest towers as 23-bit entries: [6:0] index, [16:7] ET, [22:17] fg."""
    ranked = sorted(((tower & 0x3FF, index, tower >> 10) for index, tower in enumerate(towers)
                     if tower & 0x3FF), key=lambda item: (-item[0], item[1]))
    entries = [index | (et << 7) | (fg << 17) for et, index, fg in ranked[:LIST_LENGTH]]
    return entries + [0] * (LIST_LENGTH - len(entries))


# FRAME

def offset_accepted(address, value):
    """A CROSSING_OFFSET write over 3563 in bits [11:0] is refused and changes nothing."""
    return address != REG_CROSSING_OFFSET or (value & 0xFFF) < ORBIT_CROSSINGS


def crossing_number(count, offset):
    return (count + offset) % ORBIT_CROSSINGS


def header_word(crossing_number, data, list_valid, page, phase_error, alignment_error,
                number_set=False, parity=0):
    return (SYNC_PATTERN | ((crossing_number & 0xFFF) << 8) | (int(data) << 20)
            | (int(list_valid) << 21) | ((page & 1) << 22) | (int(phase_error) << 23)
            | (int(alignment_error) << 24) | (int(number_set) << HEADER_SET_BIT)
            | ((parity & 1) << HEADER_PARITY_BIT))


class NumberFlag:
    """Alignment parity and the crossing-number-set flag, as edges of the core clock.

    toggles are the TWR slot-0 edges of the first framed crossing of each alignment, clears the edges at
    which a ring reset clears the configuration, and writes the load edges of CROSSING_OFFSET writes
    with their data. At one edge a clear wins over a toggle or a set."""

    def __init__(self, toggles, clears, writes):
        self.toggles = sorted(toggles)
        self.clears = sorted(clears)
        changes = [(edge, 0) for edge in self.toggles + self.clears]
        for edge, value in writes:
            if offset_accepted(REG_CROSSING_OFFSET, value) and \
                    (value >> OFFSET_PARITY_BIT & 1) == self.parity_after(edge - 1):
                changes.append((edge, 1))
        self.changes = {}
        for edge, value in changes:
            self.changes[edge] = min(self.changes.get(edge, 1), value)
        self.edges = sorted(self.changes)

    def parity_after(self, edge):
        index = bisect.bisect_right(self.clears, edge)
        last_clear = self.clears[index - 1] if index else -1
        first = bisect.bisect_right(self.toggles, last_clear)
        return (bisect.bisect_right(self.toggles, edge) - first) % 2

    def flag_after(self, edge):
        index = bisect.bisect_right(self.edges, edge)
        return bool(index and self.changes[self.edges[index - 1]])


def frame_words(towers, header, entries):
    words = []
    for w in range(FRAME_WORDS):
        word = 0
        for k in range(TOWERS_PER_CYCLE):
            word |= towers[3 * (2 * w) + k] << (16 * k)
            word |= towers[3 * (2 * w + 1) + k] << (48 + 16 * k)
        if w == 0:
            word |= header << 96
        elif w <= 12:
            word |= entries[2 * (w - 1)] << 96
            word |= entries[2 * (w - 1) + 1] << 119
        words.append(word)
    words[13] |= frame_crc(words) << 96
    return words


# RING PACKETS

def request(hop, opcode, lane=0, address=0, data=b""):
    return [hop & 0xFF, ((opcode & 7) << 4) | (lane & 0xF), address & 0xFF] + list(data)


def register_write(address, value, hop=0):
    return request(hop, OP_REG_WRITE, 0, address, value.to_bytes(4, "big"))


def register_read(address, hop=0):
    return request(hop, OP_REG_READ, 0, address)


def lut_write(lane, code, word, hop=0):
    return request(hop, OP_LUT_WRITE, lane, code, word.to_bytes(8, "big"))


def lut_read(lane, code, hop=0):
    return request(hop, OP_LUT_READ, lane, code)


def map_write(address, word, hop=0):
    return request(hop, OP_MAP_WRITE, 0, address, word.to_bytes(32, "big"))


def map_read(address, hop=0):
    return request(hop, OP_MAP_READ, 0, address)


def response(packet, status, data=None):
    reply = [0, 0x80 | (packet[1] & 0x7F), packet[2], status]
    if data is not None:
        reply += list(data.to_bytes(4, "big"))
    return reply


def error_response(packet):
    data = 0 if (packet[1] >> 4) & 7 == OP_REG_READ and REGISTER_READ_ERROR_DATA else None
    return response(packet, STATUS_ERROR, data)


def forwarded(packet):
    """Bytes that leave the node for a packet that is not its own, or None if it is its own."""
    if len(packet) >= 2 and packet[1] & 0x80:
        return list(packet)
    if packet[0] != 0:
        return [packet[0] - 1] + list(packet[1:])
    return None


class ConfigTarget:
    """Registers and SRAMs as seen through the ring, for the expected responses."""

    def __init__(self):
        self.registers = {}
        self.lut = [dict() for _ in range(LANES)]
        self.map = {}
        self.readback = [0] * 8
        self.pending = None

    def reset(self):
        self.registers = {}
        self.readback = [0] * 8
        self.pending = None

    def ring_reset(self, scan_mode=False):
        """rst_ring_n pulled low; scan mode holds the reset synchronizers released."""
        if not scan_mode:
            self.reset()

    def register_value(self, address, status_word=0):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return status_word
        if REG_READBACK <= address < REG_READBACK + 8:
            return self.readback[address - REG_READBACK]
        return self.registers.get(address, 0)

    def access(self, packet, core_in_reset=False, status_word=0):
        """Decode an own, complete request: (response bytes, effect), effect None or a tuple."""
        opcode = (packet[1] >> 4) & 7
        lane = packet[1] & 0xF
        address = packet[2]
        payload = int.from_bytes(bytes(packet[3:]), "big") if len(packet) > 3 else 0
        assigned = address in WRITE_MASKS or address in READ_ONLY
        if (core_in_reset or opcode >= 6
                or (opcode in (OP_LUT_WRITE, OP_LUT_READ) and lane >= LANES)
                or (opcode in (OP_MAP_WRITE, OP_MAP_READ) and address >= MAP_WORDS)
                or (opcode in (OP_REG_WRITE, OP_REG_READ) and not assigned)
                or (opcode == OP_REG_WRITE and not offset_accepted(address, payload))):
            return error_response(packet), None
        if opcode == OP_REG_WRITE:
            if address in WRITE_MASKS:
                self.registers[address] = payload & WRITE_MASKS[address]
            if address == REG_CONTROL and payload & 4:
                self.readback = [0] * 8
            return response(packet, STATUS_DONE), ("register", address, payload)
        if opcode == OP_REG_READ:
            return response(packet, STATUS_DONE, self.register_value(address, status_word)), None
        if self.pending is not None:
            return response(packet, STATUS_BUSY), None
        if opcode == OP_LUT_WRITE:
            effect = ("lut", lane, address, payload)
        elif opcode == OP_LUT_READ:
            effect = ("lut_read", lane, address)
        elif opcode == OP_MAP_WRITE:
            effect = ("map", address, payload)
        else:
            effect = ("map_read", address)
        self.pending = effect
        return response(packet, STATUS_PENDING), effect

    def core_reset(self):
        """rst_core_n pulled low: READBACK and a pending SRAM access are cleared."""
        self.readback = [0] * 8
        self.pending = None

    def access_reset_after_take(self, packet, sram_idle=True):
        """A core reset that clears the core after it has performed the access and before the ring node
        has taken the response: (response, effect). The access stands. A taken SRAM access is carried
        out first when its SRAM is idle, and otherwise the reset drops it with nothing written."""
        reply, effect = self.access(packet)
        if sram_idle and effect is not None and effect[0] != "register":
            self.perform()
        self.core_reset()
        if not RESET_AFTER_PERFORM_KEEPS_RESPONSE:
            reply = error_response(packet)
        return reply, effect

    def perform(self):
        """Carry out the pending SRAM access."""
        effect, self.pending = self.pending, None
        if effect[0] == "lut":
            self.lut[effect[1]][effect[2]] = effect[3]
        elif effect[0] == "map":
            self.map[effect[1]] = effect[2]
        elif effect[0] == "lut_read":
            word = self.lut[effect[1]][effect[2]]
            self.readback[0] = word & 0xFFFFFFFF
            self.readback[1] = word >> 32
        else:
            word = self.map[effect[1]]
            self.readback = [(word >> (32 * k)) & 0xFFFFFFFF for k in range(8)]
        return effect


# CONFIGURATION TIMELINE

@dataclass(order=True)
class Event:
    """A change complete in the core before the edge that starts stim cycle `time`."""
    time: int
    kind: str = field(compare=False)          # register, lut, map, ring_reset
    args: tuple = field(default=(), compare=False)


@dataclass
class Configuration:
    registers: dict
    lut: list
    map: dict

    @property
    def settings(self):
        return settings_from_registers(self.registers)


def sram_access_edge(epochs, kind, lane, taken):
    """Edge at which an SRAM access taken at edge `taken` is performed: the first one, two or more edges
    later, at which the datapath does not read that SRAM."""
    first_read = LUT_FIRST_READ if kind == "lut_taken" else MAP_FIRST_READ
    busy = set()
    for epoch in epochs:
        for crossing in epoch.crossings:
            if crossing.lanes >> lane & 1 if kind == "lut_taken" else crossing.lanes:
                busy.update(range(crossing.c0 + first_read, crossing.c0 + first_read + SLOTS))
    edge = taken + SRAM_GRANT_EDGES
    while edge in busy:
        edge += 1
    return edge


class ConfigTimeline:
    def __init__(self, events):
        self.events = sorted(events)
        self.times = []
        self.states = [Configuration({}, [dict() for _ in range(LANES)], {})]
        for event in self.events:
            last = self.states[-1]
            state = Configuration(dict(last.registers), last.lut, last.map)
            if event.kind == "register":
                address, value = event.args
                if address in WRITE_MASKS and offset_accepted(address, value):
                    state.registers[address] = value & WRITE_MASKS[address]
            elif event.kind == "lut":
                lane, code, word = event.args
                state.lut = list(last.lut)
                state.lut[lane] = dict(last.lut[lane])
                state.lut[lane][code] = word
            elif event.kind == "map":
                address, word = event.args
                state.map = dict(last.map)
                state.map[address] = word
            elif event.kind == "ring_reset":
                state.registers = {}
            self.times.append(event.time)
            self.states.append(state)

    def at(self, edge):
        """Configuration in effect at the core edge that starts cycle `edge`."""
        return self.states[bisect.bisect_right(self.times, edge)]


# CYCLE MODEL

@dataclass
class Pins:
    core_n: int
    link_n: int
    mark: int
    data: tuple


@dataclass
class ResetWindow:
    fall: int
    clear: int
    rise: int
    work: int


def reset_windows(levels, period, phase):
    """Low runs of a reset pin, with the domain's clear and work edges."""
    def next_edge(cycle):
        edge = cycle + 1
        while (edge - phase) % period:
            edge += 1
        return edge

    windows = []
    cycle = 0
    while cycle < len(levels):
        if levels[cycle]:
            cycle += 1
            continue
        fall = cycle
        while cycle < len(levels) and not levels[cycle]:
            cycle += 1
        rise = cycle
        clear = next_edge(fall) + period * (CLEAR_EDGE - 1)
        work = next_edge(rise) + period * (WORK_EDGE - 1) if rise < len(levels) else 1 << 40
        windows.append(ResetWindow(fall, clear, rise, work))
    return windows


@dataclass
class Crossing:
    index: int
    c0: int
    lanes: int = 0
    settings: Settings = None
    towers: list = None
    entries: list = None


@dataclass
class Epoch:
    t0: int
    decision: int
    drop: int
    drop_kind: str
    crossings: list = field(default_factory=list)


@dataclass
class StickyError:
    edge: int                 # edge at which the sticky bit is set
    lane: int
    crossing: tuple           # (epoch, crossing index) of the marker


@dataclass
class Clear:
    edge: int
    kind: str                 # core_reset, ring_reset or control
    crossing: tuple


def crossing_key(epochs, edge):
    for number, epoch in enumerate(epochs):
        if epoch.t0 < edge < epoch.drop:
            return number, (edge - epoch.t0 - 1) // SLOTS
    return None


def error_cleared(error, clears, edge):
    """A clear between the set and this edge removes the error, unless a CONTROL[2] write falls in
    the crossing of the marker itself."""
    for clear in clears:
        if error.edge <= clear.edge < edge:
            if CLEAR_KEEPS_SAME_CROSSING and clear.kind == "control" and clear.crossing == error.crossing:
                continue
            return True
    return False


@dataclass
class Result:
    link_data: list           # per stim cycle, an int or None (unknown)
    epochs: list
    frames: list              # (c0, crossing number, words, first link edge)
    errors: list              # StickyError
    clears: list              # Clear
    phase_set: list           # (start edge, end edge) of an active phase error
    core_windows: list
    link_windows: list
    link_phase: int

    def status(self, cycle):
        """STATUS without bit 1, or None where the value changes near this cycle."""
        value = 0
        for epoch in self.epochs:
            if abs(cycle - epoch.decision) <= 3 or abs(cycle - epoch.drop) <= 3:
                return None
            if epoch.decision < cycle < epoch.drop:
                value |= 1
        if any(abs(cycle - c.edge) <= 3 for c in self.clears):
            return None
        for error in self.errors:
            if abs(cycle - error.edge) <= 3:
                return None
            if error.edge <= cycle and not error_cleared(error, self.clears, cycle + 1):
                value |= 1 << (16 + error.lane)
        for start, end in self.phase_set:
            if abs(cycle - start) <= 3 or abs(cycle - end) <= 3:
                return None
            if start <= cycle < end:
                value |= 4
        for window in self.link_windows:
            if window.fall - 2 <= cycle <= window.clear + 4 or window.rise - 2 <= cycle <= window.work + 4:
                return None
            if window.clear < cycle < window.rise:
                value |= 8
        return value

    def status_over(self, first, last):
        values = {self.status(cycle) for cycle in range(first, last + 1)}
        if len(values) != 1 or None in values:
            raise AmbiguousTiming(f"STATUS changes between cycles {first} and {last}")
        return values.pop()


def popcount(value):
    return bin(value).count("1")


def simulate(pins, link_phase, events, phase_detect="alignment"):
    """link_data in every stim cycle for the pins, the link phase and the timed configuration."""
    count = len(pins)
    timeline = ConfigTimeline(events)
    core_windows = reset_windows([p.core_n for p in pins], 1, 0)
    link_windows = reset_windows([p.link_n for p in pins], 2, link_phase)
    if not core_windows or core_windows[0].fall != 0 or not link_windows or link_windows[0].fall != 0:
        raise ValueError("both core and link resets must be asserted in stim cycle 0")

    def working(edge):
        return edge >= core_windows[0].work and not any(w.clear <= edge < w.work for w in core_windows[1:])

    valid = [0] * (count + 1)
    for m in range(count):
        if working(m + 1):
            valid[m] = pins[m].mark & ~timeline.at(m + 1).settings.mask & 0xFFF

    # alignment epochs, ended by a core reset or a realign write
    interrupts = [(w.clear, "reset", w.work - 1) for w in core_windows[1:]]
    realigns = [e.time for e in timeline.events
                if e.kind == "register" and e.args[0] == REG_CONTROL and e.args[1] & 2]
    interrupts += [(x, "realign", x) for x in realigns]
    interrupts.sort()
    if REALIGN_CYCLE_IGNORED:
        for x in realigns:
            if 0 < x <= count:
                valid[x - 1] = 0
    epochs = []
    search = core_windows[0].work - 1
    while search < count:
        limit = next((i for i in interrupts if i[0] > search), (1 << 40, "end", 1 << 40))
        decision = None
        for t in range(search + ALIGN_DELAY, min(count, limit[0] - 1)):
            agree = popcount(valid[t - ALIGN_DELAY])
            recent = 0
            for m in range(max(t - ALIGN_WINDOW + 1, search), t + 1):
                recent |= valid[m]
            if agree >= 1 and 2 * agree >= popcount(recent):
                decision = t
                break
        if decision is None:
            search = limit[2]
            continue
        drop = next((i for i in interrupts if i[0] > decision + 1), (1 << 40, "end", 1 << 40))
        epochs.append(Epoch(decision - ALIGN_DELAY, decision, drop[0], drop[1]))
        search = drop[2]

    # crossings, alignment errors and towers
    errors = []
    for number, epoch in enumerate(epochs):
        first_c0 = epoch.t0 + 1
        killed = set()
        for m in range(epoch.decision + 1, min(epoch.drop, count)):
            if valid[m] and (m - first_c0) % SLOTS != SLOTS - 1:
                index = (m - first_c0) // SLOTS
                for lane in range(LANES):
                    if valid[m] >> lane & 1:
                        killed.add((lane, index + 1))
                        errors.append(StickyError(m + ERROR_SET_DELAY, lane, (number, index)))
        index = 0
        while first_c0 + SLOTS * index < min(epoch.drop, count):
            c0 = first_c0 + SLOTS * index
            crossing = Crossing(index, c0)
            crossing.settings = timeline.at(c0).settings
            if index > 0:
                for lane in range(LANES):
                    emptied = WRONG_SLOT_EMPTIES_NEXT and (lane, index) in killed
                    if valid[c0 - 1] >> lane & 1 and not emptied:
                        crossing.lanes |= 1 << lane
            epoch.crossings.append(crossing)
            index += 1
    check_sram_events(timeline, epochs)

    # SRAM accesses given by the edge that took them are placed at the edge that performs them
    if any(e.kind in ("lut_taken", "map_taken") for e in timeline.events):
        placed = []
        for event in timeline.events:
            if event.kind == "lut_taken":
                edge = sram_access_edge(epochs, event.kind, event.args[0], event.time - 1)
                event = Event(edge + 1, "lut", event.args)
            elif event.kind == "map_taken":
                edge = sram_access_edge(epochs, event.kind, 0, event.time - 1)
                event = Event(edge + 1, "map", event.args)
            placed.append(event)
        timeline = ConfigTimeline(placed)

    for epoch in epochs:
        for crossing in epoch.crossings:
            config = Configuration(timeline.at(crossing.c0).registers, timeline.at(crossing.c0 + LUT_FIRST_READ).lut,
                                   timeline.at(crossing.c0 + MAP_FIRST_READ).map)
            crossing.towers = crossing_towers(pins, crossing, config)
            crossing.entries = sort_towers(crossing.towers) if crossing.lanes else [0] * LIST_LENGTH

    # sticky bits
    clears = [Clear(w.clear, "core_reset", None) for w in core_windows[1:]]
    clears += [Clear(e.time, "ring_reset", None) for e in timeline.events if e.kind == "ring_reset"]
    clears += [Clear(e.time, "control", crossing_key(epochs, e.time)) for e in timeline.events
               if e.kind == "register" and e.args[0] == REG_CONTROL and e.args[1] & 4]
    clears.sort(key=lambda c: c.edge)
    phase_set = []
    for epoch in epochs:
        if (epoch.t0 + 1 - link_phase) % 2 == 0:
            continue
        if phase_detect == "alignment":
            start = epoch.decision + 2
        else:
            start = epoch.t0 + 1 + SLOTS + HEADER_LOAD + 1 + 3
        end = epoch.drop
        if epoch.drop_kind != "reset":
            end = next((c.edge for c in clears if c.edge >= epoch.drop), 1 << 40)
        phase_set.append((start, end))

    def sticky_error(edge):
        """Any lane alignment error as seen by a load at this edge."""
        for error in errors:
            if abs(error.edge - edge) <= 3:
                raise AmbiguousTiming(f"alignment error set near the header load at {edge}")
            if error.edge < edge and not error_cleared(error, clears, edge):
                return True
        return False

    def sticky_phase(edge):
        for start, end in phase_set:
            if abs(start - edge) <= 1:
                raise AmbiguousTiming(f"phase error set near the header load at {edge}")
            if start < edge < end:
                return True
        return False

    for clear in clears:
        if clear.kind == "core_reset":
            continue
        if not any(e.edge < clear.edge for e in errors) and not any(p[0] < clear.edge for p in phase_set):
            continue
        for epoch in epochs:
            for crossing in epoch.crossings:
                for shift in (0, 1):
                    if abs(clear.edge - (crossing.c0 + HEADER_LOAD + shift)) <= 3:
                        raise AmbiguousTiming(f"sticky bits cleared near the header load of the "
                                              f"crossing at {crossing.c0}")

    number_flag = flag_timing(epochs, timeline)

    # frames on the link edges
    lnk = {}
    frames = []
    for epoch in epochs:
        for crossing in epoch.crossings[1:]:
            previous = epoch.crossings[crossing.index - 1]
            shift = 0 if (crossing.c0 - link_phase) % 2 == 0 else 1
            load = crossing.c0 + HEADER_LOAD + shift
            count_value = (crossing.index - 1) % ORBIT_CROSSINGS
            offset = timeline.at(crossing.c0 + TWR_STAGE).registers.get(REG_CROSSING_OFFSET, 0)
            number = crossing_number(count_value, offset)
            twr_edge = crossing.c0 + TWR_STAGE
            number_set = crossing.index > 1 and number_flag.flag_after(twr_edge - 1)
            parity = number_flag.parity_after(twr_edge + shift)
            header = header_word(number, crossing.lanes != 0, previous.lanes != 0,
                                 crossing.settings.page, sticky_phase(load), sticky_error(load),
                                 number_set, parity)
            words = frame_words(crossing.towers, header, previous.entries)
            first = crossing.c0 + WORD0_DELAY + shift
            frames.append((crossing.c0, number, words, first))
            for w, word in enumerate(words):
                edge = first + 2 * w
                if epoch.drop_kind == "reset" and edge > epoch.drop:
                    continue
                if epoch.drop_kind == "realign" and not REALIGN_KEEPS_STARTED and first >= epoch.drop:
                    continue
                if link_blocked(link_windows, first, edge):
                    continue
                lnk[edge] = word

    link_data = []
    value = None
    for cycle in range(count):
        if (cycle - link_phase) % 2 == 0:
            if cycle >= link_windows[0].clear:
                value = lnk.get(cycle, 0)
        link_data.append(value)
    return Result(link_data, epochs, frames, errors, clears, phase_set,
                  core_windows, link_windows, link_phase)


def flag_timing(epochs, timeline):
    """Edges of the parity toggles, the ring reset clears and the offset writes.

    An event of the timeline at time t is loaded at the core edge t - 1. A core reset keeps parity and
    flag, but when it clears the core before the first framed crossing of an alignment reaches TWR, that
    crossing neither toggles the parity nor clears the flag."""
    toggles = []
    for epoch in epochs:
        if len(epoch.crossings) < 2:
            continue
        edge = epoch.crossings[1].c0 + TWR_STAGE
        if epoch.drop_kind == "reset":
            if abs(edge - epoch.drop) <= 2:
                raise AmbiguousTiming(f"core reset cleared near the TWR edge {edge} of a first framed crossing")
            if edge > epoch.drop:
                continue
        toggles.append(edge)
    clears = [e.time - 1 for e in timeline.events if e.kind == "ring_reset"]
    writes = [(e.time - 1, e.args[1]) for e in timeline.events
              if e.kind == "register" and e.args[0] == REG_CROSSING_OFFSET]
    number_flag = NumberFlag(toggles, clears, writes)
    for clear in clears:
        before = number_flag.parity_after(clear - 1) or number_flag.flag_after(clear - 1)
        for epoch in epochs:
            for crossing in epoch.crossings[1:]:
                if before and -3 <= clear - (crossing.c0 + TWR_STAGE) <= 4:
                    raise AmbiguousTiming(f"ring reset clears parity or flag near the TWR edge of the "
                                          f"crossing at {crossing.c0}")
        for edge in toggles:
            if abs(clear - edge) <= 3:
                raise AmbiguousTiming(f"ring reset clears the parity near its toggle at {edge}")
    return number_flag


def link_blocked(link_windows, first, edge):
    """A frame starts only if the link domain works at its word 0, and a reset cuts it."""
    for window in link_windows:
        if window.clear <= edge < window.work:
            return True
        if first < window.work <= edge:
            return True
    return False


def crossing_towers(pins, crossing, config):
    if not crossing.lanes:
        return [0] * TOWERS
    settings = crossing.settings
    towers = []
    previous = [0] * LANES
    for slot in range(SLOTS):
        cycle = crossing.c0 + slot
        current = []
        for lane in range(LANES):
            if crossing.lanes >> lane & 1 and cycle < len(pins):
                reading = pins[cycle].data[lane]
                code = reading & 0xFF
                if code not in config.lut[lane]:
                    raise KeyError(f"LUT of lane {lane} has no word for code {code} (cycle {cycle})")
                current.append(linearize(reading, config.lut[lane][code], settings.windows[lane]))
            else:
                current.append(0)
        address = 32 * settings.page + slot
        if address not in config.map:
            raise KeyError(f"map word {address} is not loaded (crossing at {crossing.c0})")
        towers += slot_towers(config.map[address], current, previous, slot, settings)
        previous = current
    return towers


def check_sram_events(timeline, epochs):
    """An SRAM write lands only where the datapath does not read that SRAM."""
    for event in timeline.events:
        if event.kind not in ("lut", "map"):
            continue
        for epoch in epochs:
            for crossing in epoch.crossings:
                if not crossing.lanes:
                    continue
                if event.kind == "lut" and not crossing.lanes >> event.args[0] & 1:
                    continue
                if crossing.c0 - 2 <= event.time <= crossing.c0 + SLOTS + 3:
                    raise AmbiguousTiming(f"{event.kind} write at {event.time} meets the reads of "
                                          f"the crossing at {crossing.c0}")
