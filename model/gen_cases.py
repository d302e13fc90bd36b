import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tpg_model as tm  # noqa: E402

CORE_PS = 891
FAST_RING_PS = 4158          # six ring cycles per crossing, so writes issued at one slot offset land alike
SLOW_RING_PS = 20000
EDGE_RING_PS = 3 * CORE_PS   # whole core cycles per ring cycle, so every write takes the same core edges
HANDSHAKE_RING_PS = 22 * CORE_PS   # an even count, so every ring edge has the same core phase and link parity
RING_LATENCY = 20            # ring cycles from the last request byte to the response, upper bound for planning
RING_GAP = 3                 # idle ring cycles after every response
HANDSHAKE_RESET = 2          # ring cycles from the last byte of a request to a core reset that meets its handshake
SHORT_CORE_RESET = 4         # core cycles, the shortest reset the interface allows
LONG_CORE_RESET = 225        # core cycles, about 200 ns
RESET_MARGIN = 8             # stim cycles from the edge at which the core works again to the next hold
MAX_REPEAT = 1 << 15
CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

KIND_BYTE = 1
KIND_IDLE = 2
KIND_RESPONSE = 3
KIND_WAIT = 4
KIND_SILENCE = 5
KIND_RING_RESET = 6
KIND_FORWARD = 7
KIND_SYNC = 8
KIND_CUT = 9
KIND_DEADLINE = 10
KIND_SCAN = 11
KIND_END = 15

# BENCH CLOCKS
# The bench starts clk_core and clk_ring with every case, the ring clock this far off the core grid.
BENCH_RING_LAG_PS = 137


def require(condition, message):
    if not condition:
        raise ValueError(message)


class RingEdges:
    """Rising clk_core edges of the bench counted from a ring edge r, for a ring period of an even number
    of core periods. Edge n is the nth core edge after r, and every ring edge sees the same numbers."""

    def __init__(self, ring_period):
        self.ratio, rest = divmod(ring_period, CORE_PS)
        require(rest == 0 and self.ratio % 2 == 0,
                f"ring period {ring_period} ps is not an even number of core periods")
        self.ring_period = ring_period
        core_first = CORE_PS - CORE_PS // 2
        ring_first = ring_period - ring_period // 2 + BENCH_RING_LAG_PS
        self.before = (ring_first - core_first) // CORE_PS
        self.lead = core_first + (self.before + 1) * CORE_PS - ring_first

    def time(self, edge):
        return self.lead + (edge - 1) * CORE_PS

    def last_before(self, ring_edges):
        """The last core edge ahead of ring edge r + ring_edges."""
        return (ring_edges * self.ring_period - self.lead) // CORE_PS + 1

    def link_rises(self, edge):
        return (self.before + edge) % 2 == 0

    def release(self, hold_cycle, link_phase):
        """Core edge that starts the cycle of a hold line freed by a sync line that runs at r. The bench
        takes the sync at the first core edge after the script's drive time that suits the cycle's link
        phase."""
        sync = self.ring_period // 10
        even = (hold_cycle + link_phase) % 2 == 0
        edge = 1
        while self.time(edge) + CORE_PS // 10 <= sync or self.link_rises(edge) != even:
            require(self.time(edge) + CORE_PS // 10 != sync, "sync and stim drive at the same time")
            edge += 1
        return edge


class Run:
    """Stim stream, ring script and timed configuration of one bench run."""

    def __init__(self, name, seed, link_phase=0, ring_period=FAST_RING_PS):
        self.name = name
        self.rng = random.Random(seed)
        self.link_phase = link_phase
        self.ring_period = ring_period
        self.ratio = ring_period / CORE_PS
        self.pins = []
        self.holds = set()
        self.ring = []
        self.ring_time = 8 * self.ratio
        self.events = []
        self.alternative_events = []     # functions of the alternative index
        self.alternatives = 1
        self.phase_detects = ["alignment"]
        self.target = tm.ConfigTarget()
        self.status_reads = []           # (ring line index, first cycle, last cycle, pending)
        self.window = (0, 0)
        self.codes = [[] for _ in range(tm.LANES)]
        self.hold_cycle = None
        self.scan = False
        self.alignments = []             # t0 that every alternative must align on
        self.spans = []                  # (event, earliest time, latest time) of loosely timed writes

    # STIM

    def ensure(self, length):
        while len(self.pins) < length:
            self.pins.append(tm.Pins(1, 1, 0, (0,) * tm.LANES))

    def idle(self, count):
        self.ensure(len(self.pins) + count)

    def hold(self):
        self.idle(1)
        self.hold_cycle = len(self.pins) - 1
        self.holds.add(self.hold_cycle)
        return self.hold_cycle

    def set_pins(self, cycle, **changes):
        self.ensure(cycle + 1)
        if cycle in self.holds:
            raise ValueError(f"cycle {cycle} is a hold line")
        pins = self.pins[cycle]
        self.pins[cycle] = tm.Pins(changes.get("core_n", pins.core_n), changes.get("link_n", pins.link_n),
                                   changes.get("mark", pins.mark), changes.get("data", pins.data))

    def add_mark(self, cycle, lanes):
        self.ensure(cycle + 1)
        self.set_pins(cycle, mark=self.pins[cycle].mark | lanes)

    def set_reading(self, cycle, lane, value):
        self.ensure(cycle + 1)
        data = list(self.pins[cycle].data)
        data[lane] = value
        self.set_pins(cycle, data=tuple(data))

    def core_reset(self, first, count):
        for cycle in range(first, first + count):
            self.set_pins(cycle, core_n=0)

    def link_reset(self, first, count):
        for cycle in range(first, first + count):
            self.set_pins(cycle, link_n=0)

    def start(self):
        self.ensure(24)
        for cycle in range(8):
            self.set_pins(cycle, core_n=0, link_n=0)

    def reading(self, lane):
        return tm.make_reading(self.rng.choice(self.codes[lane]), self.rng.randrange(64), self.rng.randrange(4))

    def junk(self):
        return self.rng.randrange(1 << 16)

    def crossing(self, c0, lanes, marks=None):
        """Markers at c0 - 1 and readings at c0 to c0 + 27; lanes without data get junk."""
        self.add_mark(c0 - 1, lanes if marks is None else marks)
        for slot in range(tm.SLOTS):
            data = tuple(self.reading(l) if lanes >> l & 1 else self.junk() for l in range(tm.LANES))
            self.set_pins(c0 + slot, data=data)

    def traffic(self, first_marker, pattern):
        """Crossings on the grid whose first marker is at first_marker; pattern holds the lanes with
        markers for each crossing, starting with the one that aligns the counter."""
        c0s = []
        for index, lanes in enumerate(pattern):
            c0 = first_marker + 1 + tm.SLOTS * index
            self.crossing(c0, lanes)
            c0s.append(c0)
        return c0s

    # RING SCRIPT

    def ring_line(self, kind, argument=0, byte=0):
        self.ring.append((kind, argument, byte))

    def ring_idle(self, count):
        self.ring_line(KIND_IDLE, count)
        self.ring_time += count * self.ratio

    def wait_until(self, cycle):
        if self.ring_time > cycle:
            raise ValueError(f"{self.name}: ring script reaches cycle {cycle} only at {self.ring_time:.0f}")
        self.ring_line(KIND_WAIT, cycle)
        self.ring_time = cycle + self.ratio

    def sync(self):
        self.ring_line(KIND_SYNC)
        self.ring_time = self.hold_cycle + 1

    def transact(self, packet, reply, any_bytes=(), deadline=None):
        for byte in packet:
            self.ring_line(KIND_BYTE, 0, byte)
        if deadline is not None:
            self.ring_line(KIND_DEADLINE, deadline)
        first = len(self.ring)
        for index, byte in enumerate(reply):
            self.ring_line(KIND_RESPONSE, int(index in any_bytes), byte)
        self.ring_idle(RING_GAP)
        self.ring_time += (len(packet) + RING_LATENCY + len(reply)) * self.ratio
        return first

    def access(self, packet, core_in_reset=False, deadline=None):
        reply, effect = self.target.access(packet, core_in_reset)
        self.transact(packet, reply, deadline=deadline)
        return reply, effect

    def handshake_reset(self, packet, meets, fall, cycles, sram_idle=True):
        """A request whose handshake meets a core reset of `cycles` core cycles. A sync line right after
        the last byte frees the held stim stream at ring edge r, which takes that byte, and the pin falls
        in the stim cycle that starts at core edge `fall` after r. `meets` names the step of the
        handshake that the reset clears: the raised request, the earliest completion edge itself, the
        performed access before the node has sampled the acknowledge, or the acknowledge once sampled.
        Returns the edges and the reply."""
        edges = RingEdges(self.ring_period)
        raised = edges.last_before(tm.REQUEST_RING_EDGES)
        earliest = raised + tm.WRITE_CORE_EDGES[0]
        latest = raised + tm.WRITE_CORE_EDGES[1]
        sampled = edges.last_before(tm.REQUEST_RING_EDGES + 1)
        start = edges.release(self.hold_cycle, self.link_phase)
        clear = fall + tm.CLEAR_EDGE
        work = fall + cycles + tm.WORK_EDGE
        require(cycles >= SHORT_CORE_RESET and fall > start, f"{self.name}: core reset out of the stim stream")

        # The core's reset runs from the clear edge to the edge before it works again.
        if meets == "request":
            require(raised < clear < earliest and work <= sampled,
                    f"{self.name}: reset clears at edge {clear} and works from {work}, not after {raised} "
                    f"and before {earliest} with the reset ahead of {sampled}")
            reply, _ = self.target.access(packet, core_in_reset=True)
        elif meets == "completion":
            require(raised < clear == earliest and work <= sampled,
                    f"{self.name}: reset clears at edge {clear} and works from {work}, not at {earliest} "
                    f"with the reset ahead of {sampled}")
            reply, _ = self.target.access(packet, core_in_reset=True)
        elif meets == "response":
            require(latest < clear and work <= sampled,
                    f"{self.name}: reset clears at edge {clear} and works from {work}, not after {latest} "
                    f"with the reset ahead of {sampled}")
            reply, _ = self.target.access_reset_after_take(packet, sram_idle)
        elif meets == "acknowledge":
            require(latest + 1 <= sampled < fall and clear <= edges.last_before(tm.REQUEST_RING_EDGES + 2),
                    f"{self.name}: reset falls at edge {fall} and clears at {clear}, not between ring edges "
                    f"r + 3 and r + 4")
            require(not sram_idle or latest + 1 + tm.SRAM_GRANT_EDGES < clear,
                    f"{self.name}: SRAM access not performed before the reset")
            reply, _ = self.target.access_reset_after_take(packet, sram_idle)
        else:
            raise ValueError(f"unknown handshake step {meets}")

        # The stim stream holds again before the next request can reach the node.
        hold = self.hold_cycle
        self.core_reset(hold + fall - start, cycles)
        self.idle(hold + work - start + RESET_MARGIN - len(self.pins))
        self.hold()
        gap = RING_GAP + max(0, -(-(work + RESET_MARGIN) // edges.ratio) - len(reply))

        for byte in packet:
            self.ring_line(KIND_BYTE, 0, byte)
        self.ring_line(KIND_SYNC)
        self.ring_line(KIND_DEADLINE, tm.RESPONSE_DEADLINE)
        for byte in reply:
            self.ring_line(KIND_RESPONSE, 0, byte)
        self.ring_line(KIND_IDLE, gap)
        self.ring_time = hold + 1 + (RING_LATENCY + len(reply) + gap) * self.ratio
        return {"start": start, "raised": raised, "completion": (earliest, latest), "sampled": sampled,
                "fall": fall, "clear": clear, "rise": fall + cycles, "work": work,
                "next_ring": edges.last_before(tm.REQUEST_RING_EDGES + 2)}, reply

    def forward(self, packet):
        out = tm.forwarded(packet)
        for byte in packet:
            self.ring_line(KIND_BYTE, 0, byte)
        for byte in out:
            self.ring_line(KIND_FORWARD, 0, byte)
        self.ring_line(KIND_SILENCE, 12)
        self.ring_idle(RING_GAP)
        self.ring_time += (2 * len(packet) + 14) * self.ratio

    def forward_during_access(self, request, passing):
        """An own request with a packet for another node right behind it. The forwarded bytes take
        the output first, and the response follows once the output has been idle for a cycle."""
        reply, _ = self.target.access(request)
        for byte in request:
            self.ring_line(KIND_BYTE, 0, byte)
        self.ring_idle(1)
        for byte in passing:
            self.ring_line(KIND_BYTE, 0, byte)
        for byte in tm.forwarded(passing):
            self.ring_line(KIND_FORWARD, 0, byte)
        for byte in reply:
            self.ring_line(KIND_RESPONSE, 0, byte)
        self.ring_idle(RING_GAP)
        self.ring_time += (len(request) + len(passing) + RING_LATENCY + len(reply)) * self.ratio

    def silent(self, packet, cut=None, cycles=30):
        """A packet that the node must discard with no response."""
        if cut is not None:
            self.ring_line(KIND_CUT, cut)
        for byte in packet:
            self.ring_line(KIND_BYTE, 0, byte)
        self.ring_line(KIND_SILENCE, cycles)
        self.ring_idle(RING_GAP)
        self.ring_time += (len(packet) + cycles) * self.ratio

    def ring_reset(self, cycles):
        self.ring_line(KIND_RING_RESET, cycles)
        self.ring_time += cycles * self.ratio
        self.target.ring_reset(self.scan)

    def enter_scan(self, reset_cycles=0):
        """Scan mode once the stim stream has ended; the ring script then runs on clk_scan."""
        self.ring_line(KIND_SCAN, reset_cycles)
        self.scan = True

    def status_read(self, first, pending=0, last=None):
        """Read STATUS; the value is taken from the model over the cycles the read may sample."""
        packet = tm.register_read(tm.REG_STATUS)
        line = self.transact(packet, tm.response(packet, tm.STATUS_DONE, 0))
        last = int(self.ring_time) + 4 if last is None else last
        self.status_reads.append((line, first, last, pending))

    # CONFIGURATION

    def setup_write(self, address, value, deadline=None):
        """Register write while the stim holds, complete before the next stim cycle."""
        self.access(tm.register_write(address, value), deadline=deadline)
        self.events.append(tm.Event(self.hold_cycle + 1, "register", (address, value)))

    def setup_sram(self, packet, deadline=None):
        reply, effect = self.access(packet, deadline=deadline)
        if reply[3] != tm.STATUS_PENDING:
            raise ValueError(f"{self.name}: setup access refused")
        self.target.perform()
        if effect[0] in ("lut", "map"):
            self.events.append(tm.Event(self.hold_cycle + 1, effect[0], effect[1:]))

    def setup_lut(self, lane, code, word):
        self.setup_sram(tm.lut_write(lane, code, word))
        if code not in self.codes[lane]:
            self.codes[lane].append(code)

    def setup_map(self, address, word, deadline=None):
        self.setup_sram(tm.map_write(address, word), deadline)

    def offset_write(self, value, setup=False, deadline=None):
        """CROSSING_OFFSET write; in setup it lands before the next stim cycle if accepted."""
        reply, effect = self.access(tm.register_write(tm.REG_CROSSING_OFFSET, value), deadline=deadline)
        if setup and effect is not None:
            self.events.append(tm.Event(self.hold_cycle + 1, "register", effect[1:]))
        return reply[3]

    def readback(self, words, deadline=None):
        for k in range(words):
            address = tm.REG_READBACK + k
            packet = tm.register_read(address)
            self.transact(packet, tm.response(packet, tm.STATUS_DONE, self.target.register_value(address)),
                          deadline=deadline)

    def read_register(self, address, deadline=None):
        packet = tm.register_read(address)
        self.transact(packet, tm.response(packet, tm.STATUS_DONE, self.target.register_value(address)),
                      deadline=deadline)

    def loose_write(self, wait, address, value, status=tm.STATUS_DONE):
        """Register write in traffic on the fast ring, taken as complete anywhere in its span."""
        self.wait_until(wait)
        reply, effect = self.access(tm.register_write(address, value))
        assert reply[3] == status
        if effect is None:
            return None
        earliest, latest = loose_span(wait, self.ratio)
        event = tm.Event((earliest + latest) // 2, "register", effect[1:])
        self.events.append(event)
        self.spans.append((event, earliest, latest))
        return event

    def first_crossing_after(self, c0s, cycle):
        return next(i for i, c0 in enumerate(c0s) if c0 >= cycle)

    # OUTPUT

    def event_list(self, alternative):
        events = list(self.events)
        for make in self.alternative_events:
            events += make(alternative)
        return events

    def simulate(self):
        results = []
        for detect in self.phase_detects:
            for alternative in range(self.alternatives):
                results.append(tm.simulate(self.pins, self.link_phase, self.event_list(alternative), detect))
        streams = []
        for result in results:
            if result.link_data not in streams:
                streams.append(result.link_data)
        for line, first, last, pending in self.status_reads:
            values = {result.status_over(first, last) | (pending << 1) for result in results}
            if len(values) != 1:
                raise tm.AmbiguousTiming(f"{self.name}: STATUS differs between alternatives")
            value = values.pop()
            for index, byte in enumerate(value.to_bytes(4, "big")):
                kind, argument, _ = self.ring[line + 4 + index]
                self.ring[line + 4 + index] = (kind, argument, byte)
        for bound in (1, 2):
            moved = {id(span[0]): tm.Event(span[bound], span[0].kind, span[0].args) for span in self.spans}
            events = [moved.get(id(event), event) for event in self.event_list(0)]
            if tm.simulate(self.pins, self.link_phase, events, self.phase_detects[0]).link_data != \
                    results[0].link_data:
                raise tm.AmbiguousTiming(f"{self.name}: a write lands differently within its span")
        for result in results:
            found = {(epoch.t0, epoch.decision) for epoch in result.epochs}
            for t0 in self.alignments:
                if (t0, t0 + tm.ALIGN_DELAY) not in found:
                    raise ValueError(f"{self.name}: the model does not align on cycle {t0}")
        return results, streams

    def write(self):
        if not self.scan and self.ring_time + 40 > len(self.pins):
            self.idle(int(self.ring_time) + 40 - len(self.pins))
        results, streams = self.simulate()
        folder = os.path.join(CASES_DIR, self.name)
        os.makedirs(folder, exist_ok=True)
        stim_lines = self.stim_lines()
        ring_lines = [f"{(kind << 44) | ((argument & 0xFFFFFFFF) << 12) | byte:012x}"
                      for kind, argument, byte in self.ring + [(KIND_END, 0, 0)]]
        expect_lines = []
        for stream in streams:
            expect_lines += expect_stream(stream)
        meta = [len(stim_lines), len(streams), self.link_phase, self.ring_period, len(ring_lines),
                len(self.pins), self.window[0], self.window[1]]
        write_lines(os.path.join(folder, "meta.hex"), [f"{value:08x}" for value in meta])
        write_lines(os.path.join(folder, "stim.hex"), stim_lines)
        write_lines(os.path.join(folder, "expect.hex"), expect_lines)
        write_lines(os.path.join(folder, "ring.hex"), ring_lines)
        return results, streams

    def stim_lines(self):
        lines = []
        cycle = 0
        while cycle < len(self.pins):
            pins = self.pins[cycle]
            hold = cycle in self.holds
            repeat = 1
            while (not hold and cycle + repeat < len(self.pins) and repeat < MAX_REPEAT
                   and cycle + repeat not in self.holds and self.pins[cycle + repeat] == pins):
                repeat += 1
            data = sum(value << (16 * lane) for lane, value in enumerate(pins.data))
            value = ((int(hold) << 223) | ((repeat - 1) << 208) | (pins.core_n << 207)
                     | (pins.link_n << 206) | (pins.mark << 192) | data)
            lines.append(f"{value:056x}")
            cycle += repeat
        return lines


def expect_stream(stream):
    lines = []
    cycle = 0
    while cycle < len(stream):
        value = stream[cycle]
        repeat = 1
        while cycle + repeat < len(stream) and stream[cycle + repeat] == value and repeat < MAX_REPEAT:
            repeat += 1
        count = f"{repeat - 1:04x}"
        data = "x" * 40 if value is None else f"{value:040x}"
        lines.append(count + data)
        cycle += repeat
    return lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# RANDOM CONTENT

def lut_word(rng, scale):
    curves = []
    for _ in range(4):
        pick = rng.random()
        if pick < 0.1:
            curves.append(0)
        elif pick < 0.15:
            curves.append(0xFFFF)
        else:
            curves.append(rng.randrange(scale))
    return sum(value << (16 * c) for c, value in enumerate(curves))


def window_word(rng):
    prompt_lo = rng.randrange(40)
    delayed_lo = rng.randrange(40)
    return (prompt_lo | ((prompt_lo + rng.randrange(24)) << 8) | (delayed_lo << 16)
            | ((delayed_lo + rng.randrange(24)) << 24))


def map_word(rng, avoid=(), all_enabled=False, previous=True):
    lanes = [l for l in range(tm.LANES) if l not in avoid]
    selects = []
    for _ in range(tm.POSITIONS):
        pick = rng.random()
        if pick < 0.45:
            selects.append(rng.choice(lanes))
        elif pick < 0.8:
            selects.append(tm.LANES + rng.choice(lanes))
        else:
            selects.append(rng.randrange(24, 32))
    if previous:
        for k in range(tm.TOWERS_PER_CYCLE):
            selects[8 * k + rng.randrange(8)] = tm.LANES + rng.choice(lanes)
    first_deep = [rng.randrange(8) for _ in range(3)]
    enables = [1 if all_enabled or rng.random() < 0.9 else 0 for _ in range(3)]
    return tm.make_map_word(selects, first_deep, enables, rng.getrandbits(124))


def thresholds(rng, run, scale):
    run.setup_write(tm.REG_ET_SHIFT, rng.randrange(8))
    run.setup_write(tm.REG_THR_MIN, rng.randrange(scale))
    run.setup_write(tm.REG_THR_PROMPT, rng.randrange(scale // 2))
    run.setup_write(tm.REG_THR_DELAYED, rng.randrange(scale // 2))
    run.setup_write(tm.REG_FRACTIONS, rng.getrandbits(24))


def standard_setup(run, codes, scale=3000, mask=0, pages=(0,), windows=True, avoid=(), all_enabled=False):
    """Resets, then a hold in which the ring loads registers, LUT words and map words."""
    rng = run.rng
    run.start()
    run.hold()
    run.ring_idle(16)
    if mask:
        run.setup_write(tm.REG_LANE_MASK, mask)
    thresholds(rng, run, scale * 6)
    if windows:
        for lane in range(tm.LANES):
            run.setup_write(tm.REG_WINDOW + lane, window_word(rng))
    for lane in range(tm.LANES):
        for code in rng.sample(range(256), codes):
            run.setup_lut(lane, code, lut_word(rng, scale))
    for page in pages:
        for slot in range(tm.SLOTS):
            run.setup_map(32 * page + slot, map_word(rng, avoid, all_enabled))


ALL = (1 << tm.LANES) - 1


def grid_marker(run, after, phase_ok=True):
    """First marker cycle at or after `after` that puts c0 in the wanted link phase."""
    cycle = after
    while ((cycle + 1 - run.link_phase) % 2 == 0) != phase_ok:
        cycle += 1
    return cycle


# CASES

def case_workload():
    run = Run("workload", 101, ring_period=SLOW_RING_PS)
    standard_setup(run, codes=8, all_enabled=True)
    run.sync()
    first = grid_marker(run, len(run.pins) + 16)
    c0s = run.traffic(first, [ALL] * 29)
    run.idle(c0s[-1] + 60 - len(run.pins))
    run.window = (c0s[3], 24)
    return run


def case_phase_other():
    run = Run("phase_other", 202, link_phase=1)
    standard_setup(run, codes=4)
    run.sync()
    first = grid_marker(run, len(run.pins) + 16, phase_ok=False)
    rng = run.rng
    pattern = [ALL] * 3 + [ALL & ~rng.getrandbits(12) for _ in range(4)] + [0] + [ALL] * 20
    c0s = run.traffic(first, pattern)
    run.idle(c0s[-1] + 60 - len(run.pins))
    run.wait_until(c0s[5])
    run.status_read(c0s[5])
    run.phase_detects = ["alignment", "first_frame"]

    # realign in mid-traffic, then a new alignment on the same markers
    # In this phase word 13 of the last frame loads one edge after slot 27 has left TWR, with no crossing
    # behind it. The markers go on, so each alternative completes the write in mid-crossing.
    issue = c0s[16] + 20
    run.wait_until(issue)
    run.access(tm.register_write(tm.REG_CONTROL, 2))
    applies = run.first_crossing_after(c0s, issue + int(7 * run.ratio))
    run.alternatives = 5
    run.alternative_events.append(lambda alternative: [
        tm.Event(c0s[applies + alternative] - tm.SLOTS // 2, "register", (tm.REG_CONTROL, 2))])
    return run


def case_empty_masked():
    run = Run("empty_masked", 303)
    masked = (1 << 2) | (1 << 9)
    standard_setup(run, codes=5, mask=masked)
    run.sync()
    first = grid_marker(run, len(run.pins) + 16)
    some = ALL & ~((1 << 0) | (1 << 5) | (1 << 11))
    pattern = [ALL, ALL, 0, ALL, ALL, 0, ALL, some, 0, 0, 1 << 4, ALL, masked, ALL, ALL,
               ALL & ~(1 << 7), 0, ALL]
    c0s = run.traffic(first, pattern)
    # slot 0 after an empty crossing differs from slot 27 of the last data crossing on every lane
    for index in (3, 6, 11, 13, 17):
        last = max(i for i in range(index) if pattern[i] & ~masked)
        for lane in range(tm.LANES):
            while run.pins[c0s[index]].data[lane] == run.pins[c0s[last] + 27].data[lane]:
                run.set_reading(c0s[index], lane, run.reading(lane))
    run.idle(c0s[-1] + 60 - len(run.pins))
    return run


def case_config_change():
    run = Run("config_change", 404)
    standard_setup(run, codes=4, mask=1 << 3, pages=(0, 1))
    run.sync()
    first = grid_marker(run, len(run.pins) + 16)
    spacing = 6
    rng = run.rng
    writes = [(tm.REG_LANE_MASK, 1 << 8), (tm.REG_CONTROL, 1), (tm.REG_THR_MIN, rng.randrange(6000)),
              (tm.REG_FRACTIONS, rng.getrandbits(24)), (tm.REG_ET_SHIFT, 1), (tm.REG_LANE_MASK, 0)]
    count = 4 + spacing * len(writes) + 8
    c0s = run.traffic(first, [ALL] * count)
    run.idle(c0s[-1] + 60 - len(run.pins))
    run.alternatives = 5
    offset = 20
    minimum = int(7 * run.ratio)
    for number, (address, value) in enumerate(writes):
        issue = c0s[4 + spacing * number] + offset
        run.wait_until(issue)
        run.access(tm.register_write(address, value))
        applies = run.first_crossing_after(c0s, issue + minimum)

        def events(alternative, applies=applies, address=address, value=value):
            return [tm.Event(c0s[applies + alternative], "register", (address, value))]
        run.alternative_events.append(events)
    return run


def case_ring_access():
    run = Run("ring_access", 505)
    rng = run.rng
    run.start()
    run.hold()
    run.ring_idle(16)
    run.setup_write(tm.REG_LANE_MASK, ALL)
    thresholds(rng, run, 18000)
    run.setup_write(tm.REG_ET_SHIFT, 0xFFFFFFFF)
    for lane in range(tm.LANES):
        run.setup_write(tm.REG_WINDOW + lane, window_word(rng))
    for lane in range(tm.LANES):
        for code in rng.sample(range(256), 4):
            run.setup_lut(lane, code, lut_word(rng, 3000))
    for slot in range(tm.SLOTS):
        run.setup_map(slot, map_word(rng, avoid=(5,)))
    run.setup_map(28, map_word(rng))
    run.setup_map(63, rng.getrandbits(256))

    # readback with every lane masked
    for address in (5, 28, 63):
        run.setup_sram(tm.map_read(address))
        run.readback(8)
    for lane in (0, 7, 11):
        run.setup_sram(tm.lut_read(lane, run.codes[lane][1]))
        run.readback(2)
    for address in (tm.REG_ID, tm.REG_CONTROL, tm.REG_LANE_MASK, tm.REG_ET_SHIFT, tm.REG_THR_MIN,
                    tm.REG_THR_PROMPT, tm.REG_THR_DELAYED, tm.REG_FRACTIONS, tm.REG_WINDOW + 4,
                    tm.REG_WINDOW + 11):
        run.read_register(address)
    run.status_read(run.hold_cycle, last=run.hold_cycle)

    # refused requests
    for packet in (tm.request(0, 6, 0, 0), tm.request(0, 7, 0, 0x12), tm.lut_write(12, 3, 0x1234),
                   tm.lut_read(15, 0), tm.map_write(64, rng.getrandbits(256)), tm.map_read(0xFF),
                   tm.register_write(0x09, 5), tm.register_write(0x1C, 5), tm.register_write(0x30, 5)):
        reply, effect = run.access(packet)
        if packet[2] == tm.REG_CROSSING_OFFSET:
            # CROSSING_OFFSET is assigned from release 1.2, so this write lands and every frame carries it
            assert reply[3] == tm.STATUS_DONE
            run.events.append(tm.Event(run.hold_cycle + 1, effect[0], effect[1:]))
            continue
        assert reply[3] == tm.STATUS_ERROR

    # packets for other nodes and responses pass through
    run.forward(tm.register_write(tm.REG_LANE_MASK, 0, hop=2))
    run.forward(tm.lut_read(3, 7, hop=1))
    run.forward(tm.map_write(9, rng.getrandbits(256), hop=7))
    run.forward(tm.response(tm.register_read(tm.REG_ID), tm.STATUS_DONE, tm.ID_VALUE))
    run.forward([5] + tm.response(tm.lut_write(2, 0, 0), tm.STATUS_PENDING)[1:])
    passing = tm.map_write(9, int.from_bytes(bytes(range(32)), "big"), hop=3)
    run.forward_during_access(tm.register_read(tm.REG_ID), passing)
    run.read_register(tm.REG_LANE_MASK)

    run.setup_write(tm.REG_LANE_MASK, 0)
    run.sync()

    # traffic on every lane, with one empty crossing for the map write
    first = grid_marker(run, len(run.pins) + 16)
    count = 140
    empty = 100
    c0s = run.traffic(first, [0 if i == empty else ALL for i in range(count)])
    run.idle(c0s[-1] + 60 - len(run.pins))

    start = c0s[3]
    run.wait_until(start)
    lane = 5
    code = run.codes[lane][0]
    new_word = lut_word(rng, 3000)
    reply, _ = run.access(tm.lut_write(lane, code, new_word))
    assert reply[3] == tm.STATUS_PENDING
    for packet in (tm.lut_read(0, run.codes[0][0]), tm.map_write(7, 0)):
        reply, _ = run.access(packet)
        assert reply[3] == tm.STATUS_BUSY
    run.status_read(start, pending=1)
    run.access(tm.register_write(tm.REG_LANE_MASK, 1 << lane))

    # lane 5 feeds no tower, so the crossing from which it is masked does not show on the link
    masked = run.first_crossing_after(c0s, int(run.ring_time))
    run.events.append(tm.Event(c0s[masked], "register", (tm.REG_LANE_MASK, 1 << lane)))
    later = c0s[masked + 6]
    run.wait_until(later)
    run.target.perform()
    run.events.append(tm.Event(later, "lut", (lane, code, new_word)))
    run.status_read(later)
    run.access(tm.lut_read(lane, code))
    run.target.perform()
    run.readback(2)
    run.read_register(tm.REG_LANE_MASK)

    issue = c0s[run.first_crossing_after(c0s, int(run.ring_time)) + 1]
    run.wait_until(issue)
    word = map_word(rng)
    reply, _ = run.access(tm.map_write(7, word))
    assert reply[3] == tm.STATUS_PENDING
    run.status_read(issue, pending=1)
    if run.ring_time + 100 > c0s[empty]:
        raise ValueError("map write too close to the empty crossing")
    run.target.perform()
    run.events.append(tm.Event(c0s[empty] + 8, "map", (7, word)))

    after = c0s[empty + 3]
    run.wait_until(after)
    run.status_read(after)
    window = window_word(rng)
    run.access(tm.register_write(tm.REG_WINDOW + lane, window))
    run.events.append(tm.Event(int(run.ring_time), "register", (tm.REG_WINDOW + lane, window)))
    run.read_register(tm.REG_WINDOW + lane)
    run.access(tm.request(0, 6, 0, 0))
    run.access(tm.map_write(70, 0))
    run.read_register(tm.REG_ID)
    return run


def case_align():
    run = Run("align", 606)
    standard_setup(run, codes=4, mask=ALL)
    run.sync()

    # markers of masked lanes never align
    first = grid_marker(run, len(run.pins) + 16)
    c0s = run.traffic(first, [ALL] * 4)
    run.idle(c0s[-1] + 40 - len(run.pins))
    unmask = run.hold()
    run.wait_until(unmask - 4)
    run.setup_write(tm.REG_LANE_MASK, 0)
    run.sync()

    # five lanes of data align
    five = sum(1 << l for l in (0, 3, 6, 9, 11))
    first = grid_marker(run, len(run.pins) + 20)
    pattern = [five] * 16
    pattern[6] = five & ~(1 << 6)
    c0s = run.traffic(first, pattern)
    run.add_mark(c0s[3] + 4, 1 << 3)          # extra marker of lane 3 at slot 4
    run.add_mark(c0s[6] - 2, 1 << 6)          # lane 6 one slot early once
    run.wait_until(c0s[8])
    run.status_read(c0s[8])

    # core reset, then lane 7 one slot early while the others agree
    reset_at = c0s[15] + 20
    if run.ring_time + 10 > reset_at:
        raise ValueError("STATUS read meets the core reset")
    run.core_reset(reset_at, 40)
    first = grid_marker(run, reset_at + 40 + 30)
    others = ALL & ~(1 << 7)
    c0s = run.traffic(first, [others] * 10)
    for c0 in c0s:
        run.add_mark(c0 - 2, 1 << 7)
        for slot in range(tm.SLOTS):
            run.set_reading(c0 - 1 + slot, 7, run.reading(7))

    # quiet crossings, realign, clear errors, then a new grid
    quiet = c0s[-1] + tm.SLOTS
    grid = [quiet + tm.SLOTS * i for i in range(24)]
    for c0 in grid:
        for slot in range(tm.SLOTS):
            run.set_pins(c0 + slot, data=tuple(run.junk() for _ in range(tm.LANES)))
    issue = grid[1] + 20
    run.wait_until(issue)
    run.access(tm.register_write(tm.REG_CONTROL, 2))
    applies = run.first_crossing_after(grid, issue + int(7 * run.ratio))
    run.alternatives = 5
    run.alternative_events.append(
        lambda alternative: [tm.Event(grid[applies + alternative], "register", (tm.REG_CONTROL, 2))])
    clear_at = grid[applies + 5] + 3
    run.wait_until(clear_at)
    run.access(tm.register_write(tm.REG_CONTROL, 4))
    run.alternative_events.append(
        lambda alternative: [tm.Event(clear_at + 60, "register", (tm.REG_CONTROL, 4))])
    status_at = clear_at + 7 * tm.SLOTS
    run.wait_until(status_at)
    run.status_read(status_at)
    first = grid_marker(run, grid[-1] + tm.SLOTS + 11)
    if run.ring_time + 40 > first:
        raise ValueError("new grid too early")
    c0s = run.traffic(first, [ALL] * 8)
    run.idle(c0s[-1] + 60 - len(run.pins))

    # tie votes after core resets: five lanes one cycle ahead of five others, two lanes silent
    phases = [((2 * pair, 2 * pair + 1), ()) for pair in range(6)] + [((0, 6), None)]
    # then lone markers ahead of the tie, three lanes at a time, until every lane has sent one
    phases += [((lane, lane + 4), (lane, lane + 4, lane + 8)) for lane in range(4)]
    for phase, (silent, lone) in enumerate(phases):
        lanes = [l for l in range(tm.LANES) if l not in silent]
        run.rng.shuffle(lanes)
        fall = len(run.pins) + 4
        length = 8 + 2 * phase
        run.core_reset(fall, length)
        first = fall + length + tm.WORK_EDGE - 1
        mark = first + 2 + phase
        if lone is None:
            lone = (silent[0], lanes[0], lanes[1])
        if lone:
            # three lone markers on three cycles cannot align (agree 1, recent 3), and they have
            # left the span when the tie is voted on
            for offset, lane in enumerate(lone):
                run.add_mark(first + 2 + offset, 1 << lane)
            mark = first + 4 + tm.ALIGN_WINDOW - tm.ALIGN_DELAY + 2
        run.add_mark(mark, sum(1 << l for l in lanes[:5]))
        run.add_mark(mark + 1, sum(1 << l for l in lanes[5:]))
        run.alignments.append(mark)
        c0s = run.traffic(mark + tm.SLOTS, [ALL, sum(1 << l for l in lanes)])
        run.idle(c0s[-1] + 60 - len(run.pins))
    return run


def case_reset_core():
    run = Run("reset_core", 707)
    rng = run.rng
    standard_setup(run, codes=4, mask=1 << 10)
    run.sync()
    first = grid_marker(run, len(run.pins) + 16)
    c0s = run.traffic(first, [ALL] * 20)

    # a LUT write that waits, dropped by the core reset
    run.wait_until(c0s[2])
    lane = 4
    reply, _ = run.access(tm.lut_write(lane, run.codes[lane][0], lut_word(rng, 3000)))
    assert reply[3] == tm.STATUS_PENDING
    run.status_read(c0s[2], pending=1)
    run.target.pending = None

    # the core is cleared on a link edge in the middle of frame 17
    clear = c0s[17] + tm.WORD0_DELAY + 10
    fall = clear - tm.CLEAR_EDGE
    length = 400
    if run.ring_time + 20 > fall:
        raise ValueError("reset too early for the ring")
    run.core_reset(fall, length)
    run.wait_until(fall + 40)
    for packet in (tm.register_write(tm.REG_THR_MIN, 5), tm.register_read(tm.REG_LANE_MASK)):
        reply, _ = run.access(packet, core_in_reset=True, deadline=tm.RESET_RESPONSE_DEADLINE)
        assert reply[3] == tm.STATUS_ERROR
    if run.ring_time + 20 > fall + length:
        raise ValueError("reset too short for the ring access")

    # markers in the first cycle after release are ignored
    rise = fall + length
    run.add_mark(rise, ALL)
    for slot in range(tm.SLOTS):
        run.set_pins(rise + slot, data=tuple(run.junk() for _ in range(tm.LANES)))
    first = grid_marker(run, rise + 41)
    c0s = run.traffic(first, [ALL] * 7)
    run.idle(c0s[-1] + 60 - len(run.pins))
    run.wait_until(c0s[4])
    run.status_read(c0s[4])
    run.read_register(tm.REG_THR_MIN, deadline=tm.RESPONSE_DEADLINE)
    run.read_register(tm.REG_LANE_MASK, deadline=tm.RESPONSE_DEADLINE)

    # a core reset that meets the handshake of a write: error status, and nothing written
    issue = int(run.ring_time) + 8
    run.wait_until(issue)
    packet = tm.register_write(tm.REG_THR_MIN, 0x1234)
    fall = issue + int((len(packet) - 1 + HANDSHAKE_RESET) * run.ratio)
    run.core_reset(fall, 60)
    reply, _ = run.access(packet, core_in_reset=True, deadline=tm.RESPONSE_DEADLINE)
    assert reply[3] == tm.STATUS_ERROR
    if run.ring_time < fall + 60 + 20:
        raise ValueError("read of THR_MIN inside the core reset")
    run.read_register(tm.REG_THR_MIN, deadline=tm.RESPONSE_DEADLINE)

    # the same with the shortest core reset, over before the ring node has dropped its request: the
    # core must see the request low once before it takes a new one
    issue = int(run.ring_time) + 8
    run.wait_until(issue)
    packet = tm.register_write(tm.REG_THR_MIN, 0x2345)
    fall = issue + int((len(packet) - 1 + HANDSHAKE_RESET) * run.ratio)
    run.core_reset(fall, SHORT_CORE_RESET)
    reply, _ = run.access(packet, core_in_reset=True, deadline=tm.RESPONSE_DEADLINE)
    assert reply[3] == tm.STATUS_ERROR
    run.read_register(tm.REG_THR_MIN, deadline=tm.RESPONSE_DEADLINE)
    return run


# CORE RESET IN THE RING HANDSHAKE
# Both cases run without traffic, so link_data stays zero whatever the core resets do. The ring period is
# a whole number of core periods, and each reset is placed in the stim stream against the core edge at
# which a sync line right after the request frees the held stream.

def report_handshake(run, access, edges):
    print(f"{run.name}: {access}: core edges after r: request raised after {edges['raised']}, completion "
          f"{edges['completion'][0]} or {edges['completion'][1]}, acknowledge sampled after {edges['sampled']}, "
          f"r + 4 after {edges['next_ring']}; stim freed at {edges['start']}, pin low {edges['fall']} to "
          f"{edges['rise']}, core cleared at {edges['clear']}, works from {edges['work']}")


def case_short_reset():
    run = Run("short_reset", 2323, ring_period=HANDSHAKE_RING_PS)
    edges = RingEdges(run.ring_period)
    raised = edges.last_before(tm.REQUEST_RING_EDGES)
    run.start()
    run.hold()
    run.ring_idle(16)
    run.setup_write(tm.REG_LANE_MASK, 0x5A5, deadline=tm.RESPONSE_DEADLINE)
    packet = tm.register_write(tm.REG_LANE_MASK, 0xABC)

    # cleared two edges ahead of the earliest completion
    fall = raised + tm.WRITE_CORE_EDGES[0] - 2 - tm.CLEAR_EDGE
    placed, reply = run.handshake_reset(packet, "request", fall, SHORT_CORE_RESET)
    assert reply[3] == tm.STATUS_ERROR
    report_handshake(run, "write refused", placed)
    run.read_register(tm.REG_LANE_MASK, deadline=tm.RESPONSE_DEADLINE)

    # cleared at the earliest completion edge, which the write then misses
    fall = raised + tm.WRITE_CORE_EDGES[0] - tm.CLEAR_EDGE
    placed, reply = run.handshake_reset(packet, "completion", fall, SHORT_CORE_RESET)
    assert reply[3] == tm.STATUS_ERROR
    report_handshake(run, "write refused at its completion edge", placed)
    run.read_register(tm.REG_LANE_MASK, deadline=tm.RESPONSE_DEADLINE)

    # pin falls in the cycle that the latest completion edge starts
    fall = raised + tm.WRITE_CORE_EDGES[1]
    hold = run.hold_cycle
    placed, reply = run.handshake_reset(packet, "response", fall, SHORT_CORE_RESET)
    assert reply[3] == tm.STATUS_DONE
    run.events.append(tm.Event(hold + fall - placed["start"] + 1, "register", (tm.REG_LANE_MASK, 0xABC)))
    report_handshake(run, "write performed", placed)
    run.read_register(tm.REG_LANE_MASK, deadline=tm.RESPONSE_DEADLINE)
    run.sync()
    run.idle(40)
    return run


def case_reset_at_ack():
    run = Run("reset_at_ack", 2424, ring_period=HANDSHAKE_RING_PS)
    edges = RingEdges(run.ring_period)
    rng = run.rng
    run.start()
    run.hold()
    run.ring_idle(16)
    run.setup_write(tm.REG_LANE_MASK, 0xABC, deadline=tm.RESPONSE_DEADLINE)
    run.setup_map(5, map_word(rng), deadline=tm.RESPONSE_DEADLINE)

    # pin falls at the first core edge after ring edge r + 3
    fall = edges.last_before(tm.REQUEST_RING_EDGES + 1) + 1
    lut = tm.lut_write(0, 0x5A, lut_word(rng, 3000))
    for name, packet in (("register read", tm.register_read(tm.REG_LANE_MASK)), ("LUT write", lut),
                         ("map read", tm.map_read(5))):
        placed, _ = run.handshake_reset(packet, "acknowledge", fall, LONG_CORE_RESET)
        report_handshake(run, name, placed)
    run.read_register(tm.REG_LANE_MASK, deadline=tm.RESPONSE_DEADLINE)
    run.read_register(tm.REG_READBACK, deadline=tm.RESPONSE_DEADLINE)

    # the LUT write was performed before its reset
    reply, _ = run.access(tm.lut_read(0, 0x5A), deadline=tm.RESPONSE_DEADLINE)
    assert reply[3] == tm.STATUS_PENDING
    run.target.perform()
    run.readback(2, deadline=tm.RESPONSE_DEADLINE)
    run.sync()
    run.idle(40)
    return run


def link_release(run, target):
    """Latest rise cycle for which the link domain works from the link edge `target`."""
    for rise in range(target, target - 20, -1):
        edge = rise + 1
        while (edge - run.link_phase) % 2:
            edge += 1
        if edge + 2 * (tm.WORK_EDGE - 1) == target:
            return rise
    raise ValueError("no release cycle")


def case_reset_link():
    run = Run("reset_link", 808)
    standard_setup(run, codes=4)
    run.sync()
    first = grid_marker(run, len(run.pins) + 16)
    c0s = run.traffic(first, [ALL] * 20)
    word0 = [c0 + tm.WORD0_DELAY for c0 in c0s]

    # short reset in frame 3, released so that the link works exactly at word 0 of frame 5
    fall = word0[3] + 7
    rise = link_release(run, word0[5])
    run.link_reset(fall, rise - fall)

    # long reset in frame 8, released one link edge too late for word 0 of frame 16
    fall = word0[8] + 12
    rise = link_release(run, word0[16] + 2)
    run.link_reset(fall, rise - fall)
    run.wait_until(fall + 30)
    run.status_read(fall + 30)
    run.idle(c0s[-1] + 60 - len(run.pins))
    return run


def case_reset_ring():
    run = Run("reset_ring", 909)
    rng = run.rng
    standard_setup(run, codes=4, mask=(1 << 1) | (1 << 10), pages=(0, 1))
    run.setup_write(tm.REG_CONTROL, 1)
    run.sync()
    first = grid_marker(run, len(run.pins) + 16)
    lane = 6
    gap = 18
    pattern = [ALL] * 50
    pattern[gap] = ALL & ~(1 << lane)
    c0s = run.traffic(first, pattern)
    run.idle(c0s[-1] + 60 - len(run.pins))

    # a LUT write that waits on lane 6
    run.wait_until(c0s[2])
    reply, _ = run.access(tm.lut_write(lane, run.codes[lane][0], lut_word(rng, 3000)))
    assert reply[3] == tm.STATUS_PENDING
    run.status_read(c0s[2], pending=1)

    # ring reset in mid-crossing clears the configuration and drops the waiting access; it is
    # issued after the tower settings of this crossing are taken, so all of it keeps the old ones
    issue = c0s[gap - 3] + 12
    run.wait_until(issue)
    run.ring_reset(6)
    run.events.append(tm.Event(issue + 9, "ring_reset"))
    run.silent(tm.register_write(tm.REG_LANE_MASK, ALL))
    run.ring_idle(2)
    run.read_register(tm.REG_LANE_MASK)
    run.read_register(tm.REG_CONTROL)
    run.status_read(issue + 40)

    # ring reset released in mid-packet of a 12-byte packet bound downstream
    issue = c0s[run.first_crossing_after(c0s, int(run.ring_time)) + 1]
    run.wait_until(issue)
    packet = tm.lut_write(2, 9, rng.getrandbits(64), hop=1) + [0x00]
    packet[8:12] = [0x01, 0x00, 0x10, 0x00]
    for byte in packet[:4]:
        run.ring_line(KIND_BYTE, 0, byte)
    run.ring_reset(4)
    run.silent(packet[4:], cycles=40)
    run.events.append(tm.Event(issue + 30, "ring_reset"))
    run.ring_idle(2)
    run.read_register(tm.REG_ID)

    # cut and overlong packets are discarded
    run.silent(tm.register_write(tm.REG_LANE_MASK, 0x0F0), cut=4)
    run.silent(tm.lut_write(3, run.codes[3][0], 0), cut=8)
    run.silent(tm.register_write(tm.REG_LANE_MASK, 0x00F) + [0x55])
    run.silent(tm.register_read(tm.REG_ID) + [0x00])
    run.read_register(tm.REG_LANE_MASK)
    run.status_read(issue + 60)

    # response cut by a ring reset
    # The response waits behind a forwarded packet and starts one cycle after its last byte, in the
    # cycle in which the reset line pulls rst_ring_n low. The node is cleared at the third ring edge
    # after that, so three response bytes leave and ring_out_valid is low in the next cycle.
    issue = int(run.ring_time) + 8
    run.wait_until(issue)
    request = tm.register_read(tm.REG_ID)
    passing = tm.map_write(12, rng.getrandbits(256), hop=2)
    reply, _ = run.target.access(request)
    for byte in request:
        run.ring_line(KIND_BYTE, 0, byte)
    run.ring_idle(1)
    for byte in passing:
        run.ring_line(KIND_BYTE, 0, byte)
    for byte in tm.forwarded(passing):
        run.ring_line(KIND_FORWARD, 0, byte)
    run.ring_time += (len(request) + len(passing) + 3) * run.ratio
    run.ring_reset(4)
    run.events.append(tm.Event(int(run.ring_time), "ring_reset"))
    for byte in reply[:tm.CLEAR_EDGE]:
        run.ring_line(KIND_RESPONSE, 0, byte)
    run.ring_idle(RING_GAP)
    run.ring_time += tm.CLEAR_EDGE * run.ratio
    run.ring_idle(tm.WORK_EDGE + 2)
    run.read_register(tm.REG_ID)
    return run


def random_case(name, seed, link_phase, segments, crossings):
    run = Run(name, seed, link_phase=link_phase)
    rng = run.rng
    standard_setup(run, codes=5, scale=rng.choice((2000, 12000)), mask=rng.getrandbits(12) & rng.getrandbits(12),
                   pages=(0, 1))
    for segment in range(segments):
        if segment:
            fall = len(run.pins) + 5
            length = 12 + rng.randrange(20)
            run.core_reset(fall, length)
            run.idle(30)
            run.hold()
            run.wait_until(fall + length + 10)
            run.setup_write(tm.REG_LANE_MASK, rng.getrandbits(12) & rng.getrandbits(12))
            run.setup_write(tm.REG_CONTROL, rng.randrange(2))
            thresholds(rng, run, rng.choice((6000, 40000)))
            for lane in rng.sample(range(tm.LANES), 4):
                run.setup_write(tm.REG_WINDOW + lane, window_word(rng))
                code = rng.choice([c for c in range(256) if c not in run.codes[lane]])
                run.setup_lut(lane, code, lut_word(rng, 8000))
        else:
            run.setup_write(tm.REG_CONTROL, 1)
        run.sync()
        first = grid_marker(run, len(run.pins) + 16 + rng.randrange(28))
        pattern = [ALL]
        for _ in range(crossings):
            if rng.random() < 0.15:
                pattern.append(0)
            else:
                pattern.append(sum(1 << l for l in range(tm.LANES) if rng.random() < 0.85))
        c0s = run.traffic(first, pattern)
        run.idle(c0s[-1] + 60 - len(run.pins))
    return run


# ET SATURATION
SATURATION_SLOTS = (5, 14, 23)
SATURATION_CURVES = ((0, 0xFFFF, 100, 1 << 10), (1 << 11, 1 << 12, 1 << 13, 1 << 14), (1 << 15, 1, 2, 4))


def saturation_energies(bit):
    """Current and previous lane energies of a tower whose total is 2 ** bit + 100."""
    previous = [0] * 4
    if bit <= 15:
        current = [1 << bit, 100, 0, 0]
    elif bit == 16:
        current = [0xFFFF, 100, 1, 0]
    elif bit == 17:
        current = [0xFFFF, 0xFFFF, 100, 2]
    else:
        current = [0xFFFF] * 4
        previous = [100, 4, 0, 0]
    return current, previous


def saturation_segment(run):
    """Towers whose total has a single bit from 10 to 18 above the ten ET bits, with ET_SHIFT 0."""
    rng = run.rng
    fall = len(run.pins) + 5
    run.core_reset(fall, 20)
    run.idle(30)
    run.hold()
    run.wait_until(fall + 30)
    run.setup_write(tm.REG_LANE_MASK, 0)
    run.setup_write(tm.REG_CONTROL, 0)
    run.setup_write(tm.REG_ET_SHIFT, 0)
    codes = []
    for lane in range(tm.LANES):
        picked = rng.sample([c for c in range(256) if c not in run.codes[lane]], len(SATURATION_CURVES))
        for code, curves in zip(picked, SATURATION_CURVES):
            run.setup_lut(lane, code, sum(value << (16 * c) for c, value in enumerate(curves)))
        codes.append(picked)

    # tower k takes the current and the previous words of lanes 4k to 4k + 3
    selects = []
    for k in range(tm.TOWERS_PER_CYCLE):
        selects += [4 * k + d for d in range(4)] + [tm.LANES + 4 * k + d for d in range(4)]
    for slot in SATURATION_SLOTS:
        run.setup_map(slot, tm.make_map_word(selects, [rng.randrange(8) for _ in range(3)], [1, 1, 1],
                                             rng.getrandbits(124)))
    run.sync()

    # every tower k meets every bit in the three data crossings
    first = grid_marker(run, len(run.pins) + 16)
    c0s = run.traffic(first, [ALL] * 5)
    energies = {value: (index, capacitor) for index, curves in enumerate(SATURATION_CURVES)
                for capacitor, value in enumerate(curves)}
    for crossing in range(3):
        for order, slot in enumerate(SATURATION_SLOTS):
            for k in range(tm.TOWERS_PER_CYCLE):
                current, previous = saturation_energies(10 + (k + 3 * crossing + order) % 9)
                for d in range(4):
                    lane = 4 * k + d
                    for cycle, energy in ((c0s[1 + crossing] + slot, current[d]),
                                          (c0s[1 + crossing] + slot - 1, previous[d])):
                        index, capacitor = energies[energy]
                        run.set_reading(cycle, lane, tm.make_reading(codes[lane][index], rng.randrange(64), capacitor))
    run.idle(c0s[-1] + 60 - len(run.pins))


def case_scan_mode():
    run = Run("scan_mode", 1313)
    rng = run.rng
    run.start()
    run.hold()
    run.ring_idle(16)
    settings = [(tm.REG_LANE_MASK, rng.getrandbits(12)), (tm.REG_CONTROL, 1), (tm.REG_ET_SHIFT, 5),
                (tm.REG_THR_MIN, rng.getrandbits(19)), (tm.REG_FRACTIONS, rng.getrandbits(24)),
                (tm.REG_WINDOW + 2, window_word(rng)), (tm.REG_WINDOW + 9, window_word(rng))]
    for address, value in settings:
        run.setup_write(address, value)
    for address, _ in settings:
        run.read_register(address, deadline=tm.RESPONSE_DEADLINE)
    run.sync()
    run.idle(40)

    # the ring reset pin is low across the switch and for a while after it
    run.enter_scan(reset_cycles=6)
    run.ring_idle(4)
    for address, _ in settings:
        run.read_register(address, deadline=tm.RESPONSE_DEADLINE)
    run.forward(tm.register_write(tm.REG_LANE_MASK, 0, hop=1))
    run.forward(tm.register_read(tm.REG_ID, hop=4))
    run.forward(tm.map_write(3, rng.getrandbits(256), hop=2))
    run.forward(tm.response(tm.register_read(tm.REG_ID), tm.STATUS_DONE, tm.ID_VALUE))
    changes = [(tm.REG_LANE_MASK, rng.getrandbits(12)), (tm.REG_THR_PROMPT, rng.getrandbits(19)),
               (tm.REG_WINDOW + 11, window_word(rng)), (tm.REG_CONTROL, 0)]
    for address, value in changes:
        run.access(tm.register_write(address, value), deadline=tm.RESPONSE_DEADLINE)
        run.read_register(address, deadline=tm.RESPONSE_DEADLINE)
    run.read_register(tm.REG_ID, deadline=tm.RESPONSE_DEADLINE)

    # a ring reset in scan mode clears nothing
    run.ring_reset(8)
    run.ring_idle(2)
    for address in (tm.REG_LANE_MASK, tm.REG_ET_SHIFT, tm.REG_THR_MIN, tm.REG_THR_PROMPT,
                    tm.REG_WINDOW + 9, tm.REG_WINDOW + 11):
        run.read_register(address, deadline=tm.RESPONSE_DEADLINE)
    return run


def case_random_1():
    run = random_case("random_1", 1111, 0, 2, 80)
    saturation_segment(run)
    return run


def case_random_2():
    return random_case("random_2", 2222, 1, 3, 60)


# CROSSING NUMBER AND OFFSET

def empty_run(run, first_marker, crossings, data_at):
    """Crossings on one grid, with data only in the indices of data_at; the others send no marker."""
    c0s = [first_marker + 1 + tm.SLOTS * index for index in range(crossings)]
    for index in data_at:
        run.crossing(c0s[index], ALL)
    run.ensure(c0s[-1] + tm.SLOTS)
    return c0s


def case_crossing_wrap():
    run = Run("crossing_wrap", 1414)
    standard_setup(run, codes=4)
    run.sync()

    # offset 0: the number is the count, through its own wrap from 3563 to 0
    first = grid_marker(run, len(run.pins) + 16)
    wrap = tm.ORBIT_CROSSINGS + 1
    data = list(range(4)) + list(range(wrap - 7, wrap + 7))
    c0s = empty_run(run, first, wrap + 8, data)

    # core reset, then the writes to 0x09 while the counter is not aligned
    fall = c0s[-1] + 40
    run.core_reset(fall, 40)
    run.idle(30)
    run.hold()
    run.wait_until(fall + 50)
    for value, status, kept in ((3563, tm.STATUS_DONE, 3563), (3564, tm.STATUS_ERROR, 3563),
                                (4095, tm.STATUS_ERROR, 3563), (0x00001005, tm.STATUS_DONE, 5),
                                (0xFFFFFDEC, tm.STATUS_ERROR, 5), (0xABCDE000 | 3558, tm.STATUS_DONE, 3558)):
        assert run.offset_write(value, setup=True) == status
        assert run.target.register_value(tm.REG_CROSSING_OFFSET) == kept
        run.read_register(tm.REG_CROSSING_OFFSET)
    run.sync()

    # offset 3558: the number wraps after six frames, all of them data frames
    first = grid_marker(run, len(run.pins) + 16)
    c0s = run.traffic(first, [ALL] * 15)
    run.idle(c0s[-1] + 60 - len(run.pins))
    return run


EDGE_PAIRS = 28
EDGE_PAIR_SPACING = 249      # core cycles, a multiple of 3 that is 25 mod 28, so the pairs meet every slot
EDGE_OFFSET_DELAY = 123      # core cycles from a page write to its offset write, 11 mod 28


def edge_completions(packet):
    """Cycles d after a wait line for W whose starting edge W + d may complete the register write."""
    ratio = EDGE_RING_PS // CORE_PS
    completions = set()
    # The first byte goes out at the first ring edge after the core edge that starts W - 1, which
    # follows one of the next three core edges. The generator does not know which.
    for phase in range(ratio):
        request = phase - 1 + ratio * (len(packet) + tm.REQUEST_RING_EDGES)
        completions.update(request + edges for edges in tm.WRITE_CORE_EDGES)
    return sorted(completions)


def case_offset_edge():
    run = Run("offset_edge", 1515, ring_period=EDGE_RING_PS)
    standard_setup(run, codes=4, pages=(0, 1))
    run.sync()
    first = grid_marker(run, len(run.pins) + 16)
    start = first + 200
    start += (-start) % 3
    waits = [start + EDGE_PAIR_SPACING * pair for pair in range(EDGE_PAIRS)]
    crossings = (waits[-1] + EDGE_PAIR_SPACING - first) // tm.SLOTS + 2
    c0s = empty_run(run, first, crossings, [i for i in range(crossings) if i < 3 or i % 8 == 0])
    run.idle(c0s[-1] + 60 - len(run.pins))

    # A page write and an offset write 123 cycles later complete 11 edges apart relative to their
    # crossings, so the page shows the edge on which each pair completes. Over the 28 pairs the page
    # write meets every slot, so one pair completes at c0 - 1 and c0 + 10 and one at c0 and c0 + 11.
    writes = []
    for pair, wait in enumerate(waits):
        page = (pair + 1) % 2
        offset = 100 * (pair + 1)
        run.wait_until(wait)
        run.access(tm.register_write(tm.REG_CONTROL, page))
        run.wait_until(wait + EDGE_OFFSET_DELAY)
        assert run.offset_write(offset) == tm.STATUS_DONE
        writes += [(wait, tm.REG_CONTROL, page), (wait + EDGE_OFFSET_DELAY, tm.REG_CROSSING_OFFSET, offset)]
    run.read_register(tm.REG_CROSSING_OFFSET)

    # every wait is a multiple of 3, so all writes share one ring phase and one completion
    completions = edge_completions(tm.register_write(tm.REG_CROSSING_OFFSET, 0))
    run.alternatives = len(completions)
    run.alternative_events.append(lambda alternative: [
        tm.Event(wait + completions[alternative] + 1, "register", (address, value))
        for wait, address, value in writes])
    return run


def case_offset_resets():
    run = Run("offset_resets", 1616)
    standard_setup(run, codes=4)
    assert run.offset_write(1000, setup=True) == tm.STATUS_DONE
    run.sync()
    first = grid_marker(run, len(run.pins) + 16)
    c0s = run.traffic(first, [ALL] * 6)

    # realign by CONTROL[1] in quiet crossings: the count restarts and the offset stays
    quiet = c0s[-1] + tm.SLOTS
    grid = [quiet + tm.SLOTS * i for i in range(14)]
    run.ensure(grid[-1] + tm.SLOTS)
    issue = grid[1] + 20
    run.wait_until(issue)
    run.access(tm.register_write(tm.REG_CONTROL, 2))
    applies = run.first_crossing_after(grid, issue + int(7 * run.ratio))
    run.alternatives = 5
    run.alternative_events.append(
        lambda alternative: [tm.Event(grid[applies + alternative], "register", (tm.REG_CONTROL, 2))])
    first = grid_marker(run, grid[-1] + 11)
    if run.ring_time + 40 > first:
        raise ValueError("new grid too early")
    c0s = run.traffic(first, [ALL] * 8)

    # core reset alone: an offset write in the first ring cycle after it ends lands before the new
    # alignment, and the count restarts from it
    fall = c0s[5] + 33
    length = 60
    run.core_reset(fall, length)
    rise = fall + length
    run.wait_until(rise + 1)
    assert run.offset_write(2000, deadline=tm.RESPONSE_DEADLINE) == tm.STATUS_DONE
    run.events.append(tm.Event(int(run.ring_time), "register", (tm.REG_CROSSING_OFFSET, 2000)))
    run.read_register(tm.REG_CROSSING_OFFSET, deadline=tm.RESPONSE_DEADLINE)
    first = grid_marker(run, int(run.ring_time) + 40)
    c0s = run.traffic(first, [ALL] * 12)
    word0 = [c0 + tm.WORD0_DELAY for c0 in c0s]

    # link reset alone: the frames it stops are still counted
    fall = word0[3] + 9
    rise = link_release(run, word0[6])
    run.link_reset(fall, rise - fall)
    run.wait_until(rise + 1)
    run.read_register(tm.REG_CROSSING_OFFSET)

    # link reset across a core reset, released after the new alignment
    fall = word0[9] + 5
    core_fall = fall + 40
    run.core_reset(core_fall, 30)
    first = grid_marker(run, core_fall + 30 + 20)
    c0s = run.traffic(first, [ALL] * 18)
    word0 = [c0 + tm.WORD0_DELAY for c0 in c0s]
    rise = link_release(run, word0[5])
    run.link_reset(fall, rise - fall)
    run.wait_until(rise + 1)
    run.read_register(tm.REG_CROSSING_OFFSET)

    # ring reset alone after the TWR stage has taken slot 0: the offset is 0 from the next frame,
    # and the count runs on
    issue = c0s[12] + 12
    run.wait_until(issue)
    run.ring_reset(6)
    run.events.append(tm.Event(issue + 9, "ring_reset"))
    run.silent(tm.register_write(tm.REG_CROSSING_OFFSET, 3000))
    run.ring_idle(2)
    run.read_register(tm.REG_CROSSING_OFFSET)
    run.idle(c0s[-1] + 60 - len(run.pins))
    return run


def case_offset_capture():
    run = Run("offset_capture", 1717)
    run.start()
    run.hold()
    run.ring_idle(16)
    assert run.offset_write(2345, setup=True) == tm.STATUS_DONE
    run.setup_write(tm.REG_LANE_MASK, 0x5A5)
    for address in (tm.REG_CROSSING_OFFSET, tm.REG_LANE_MASK):
        run.read_register(address, deadline=tm.RESPONSE_DEADLINE)
    run.sync()
    run.idle(40)

    # capture mode with rst_ring_n low across the switch keeps the offset
    run.enter_scan(reset_cycles=6)
    run.ring_idle(4)
    run.read_register(tm.REG_CROSSING_OFFSET, deadline=tm.RESPONSE_DEADLINE)
    for value, status in ((4095, tm.STATUS_ERROR), (0x00001005, tm.STATUS_DONE), (3564, tm.STATUS_ERROR)):
        assert run.offset_write(value, deadline=tm.RESPONSE_DEADLINE) == status
        run.read_register(tm.REG_CROSSING_OFFSET, deadline=tm.RESPONSE_DEADLINE)

    # a ring reset in capture mode clears nothing
    run.ring_reset(8)
    run.ring_idle(2)
    for address in (tm.REG_CROSSING_OFFSET, tm.REG_LANE_MASK):
        run.read_register(address, deadline=tm.RESPONSE_DEADLINE)
    return run


# CROSSING-NUMBER-SET FLAG AND ALIGNMENT PARITY

LOOSE_WAIT = 30              # core cycles from the wait line to slot 0 of the crossing whose middle the write meets
FLAG_PAIR_SPACING = 417      # core cycles, a multiple of 3 that is 25 mod 28, so the timed writes meet every slot
RING_RESET_DELAY = 6         # core cycles from the wait line of a ring reset to the edge after its clear, edge ring


def loose_span(wait, ratio):
    """Earliest and latest event time of a 7-byte register write whose wait line is at `wait`."""
    earliest = wait - 1 + ratio * (7 + tm.REQUEST_RING_EDGES) + tm.WRITE_CORE_EDGES[0]
    latest = earliest + ratio + tm.WRITE_CORE_EDGES[1] - tm.WRITE_CORE_EDGES[0]
    return int(earliest) - 1, int(latest) + 3


def offset_value(offset, parity):
    return offset | (parity << tm.OFFSET_PARITY_BIT)


def case_flag_edge():
    run = Run("flag_edge", 1818, ring_period=EDGE_RING_PS)
    standard_setup(run, codes=4)
    run.sync()
    first = grid_marker(run, len(run.pins) + 16)
    start = first + 300
    start += (-start) % 3
    waits = [start + FLAG_PAIR_SPACING * pair for pair in range(EDGE_PAIRS)]
    crossings = (waits[-1] + FLAG_PAIR_SPACING - first) // tm.SLOTS + 2
    c0s = empty_run(run, first, crossings, [i for i in range(crossings) if i < 3 or i % 8 == 0])
    run.idle(c0s[-1] + 60 - len(run.pins))

    # Each pair starts with a ring reset in the middle of a crossing, which clears offset, flag and
    # parity. The generator knows the clear only within a few edges, and every edge of that span must
    # give the same stream. A write with bit 12 at 0 then sets the flag and the offset in one frame. Over the 28 pairs
    # the write meets every slot, so one pair completes at c0 + 10 and one at c0 + 11.
    writes = []
    for pair, wait in enumerate(waits):
        budget = 3 * (4 + tm.WORK_EDGE + 2 + 2 * 40)
        reset = max(c0 + 14 for c0 in c0s if c0 + 14 <= wait - budget)
        run.wait_until(reset)
        run.ring_reset(4)
        event = tm.Event(reset + RING_RESET_DELAY, "ring_reset")
        run.events.append(event)
        run.spans.append((event, reset + 3, reset + 9))
        run.ring_idle(tm.WORK_EDGE + 2)
        probe = int(run.ring_time) + 3
        probe += (-probe) % 3
        if pair % 3 == 1:
            # refused with the parity in force, then a read: neither sets the flag
            run.wait_until(probe)
            assert run.offset_write(offset_value(3564, 0)) == tm.STATUS_ERROR
            run.read_register(tm.REG_CROSSING_OFFSET)
        elif pair % 3 == 2:
            # bit 12 against the parity: the offset applies and the flag stays clear
            run.wait_until(probe)
            value = offset_value(50 * pair, 1)
            assert run.offset_write(value) == tm.STATUS_DONE
            writes.append((probe, tm.REG_CROSSING_OFFSET, value))
        run.wait_until(wait)
        value = offset_value(100 * (pair + 1), 0)
        assert run.offset_write(value) == tm.STATUS_DONE
        writes.append((wait, tm.REG_CROSSING_OFFSET, value))
    run.read_register(tm.REG_CROSSING_OFFSET)

    completions = edge_completions(tm.register_write(tm.REG_CROSSING_OFFSET, 0))
    run.alternatives = len(completions)
    run.alternative_events.append(lambda alternative: [
        tm.Event(wait + completions[alternative] + 1, "register", (address, value))
        for wait, address, value in writes])
    return run


def case_flag_alignment():
    run = Run("flag_alignment", 1919)
    standard_setup(run, codes=4)

    # bit 12 equals the parity before the first alignment, so the flag is set, and the first framed
    # crossing clears it
    assert run.offset_write(offset_value(700, 0), setup=True) == tm.STATUS_DONE
    run.sync()
    first = grid_marker(run, len(run.pins) + 16)
    c0s = run.traffic(first, [ALL] * 56)

    def next_crossing():
        return next(c0 for c0 in c0s if c0 - LOOSE_WAIT >= run.ring_time + 3)

    # parity 1 from here: bit 12 at 0 sets the offset only, a refused write and a read change nothing
    run.loose_write(next_crossing() - LOOSE_WAIT, tm.REG_CROSSING_OFFSET, offset_value(1000, 0))
    run.loose_write(next_crossing() - LOOSE_WAIT, tm.REG_CROSSING_OFFSET, offset_value(3600, 1),
                    status=tm.STATUS_ERROR)
    run.read_register(tm.REG_CROSSING_OFFSET)

    # every lane masked, so the crossings are empty and the gated regions stay closed, then the write
    # with the parity sets the flag
    run.loose_write(next_crossing() - LOOSE_WAIT, tm.REG_LANE_MASK, ALL)
    run.loose_write(next_crossing() - LOOSE_WAIT, tm.REG_CROSSING_OFFSET, offset_value(1200, 1))
    run.loose_write(next_crossing() - LOOSE_WAIT, tm.REG_LANE_MASK, 0)

    # a ring reset in mid-crossing clears flag, parity and offset, and the number is the bare count; a
    # write with bit 12 at 0 then sets the flag
    reset = next_crossing() + 14
    run.wait_until(reset)
    run.ring_reset(6)
    event = tm.Event(reset + 9, "ring_reset")
    run.events.append(event)
    run.spans.append((event, reset + 3, reset + 12))
    run.ring_idle(tm.WORK_EDGE + 2)
    run.loose_write(next_crossing() - LOOSE_WAIT, tm.REG_CROSSING_OFFSET, offset_value(1300, 0))
    if next_crossing() > c0s[-3]:
        raise ValueError("first segment too short")

    # a core reset in the last crossings, and a realign on a new grid after it; the offset measured
    # before the reset carries the old parity 0 and completes after the new first frame, so the flag
    # stays clear, and the new parity sets it
    fall = c0s[-2] + 33
    run.core_reset(fall, 40)
    first = grid_marker(run, fall + 40 + 10)
    c0s = run.traffic(first, [ALL] * 20)
    run.loose_write(c0s[2] - LOOSE_WAIT, tm.REG_CROSSING_OFFSET, offset_value(1400, 0))
    run.loose_write(next_crossing() - LOOSE_WAIT, tm.REG_CROSSING_OFFSET, offset_value(1500, 1))
    if next_crossing() > c0s[-3]:
        raise ValueError("second segment too short")

    # a second core reset inside a link reset: a write right after the release sets the flag with the
    # parity still in force, and the first framed crossing clears it again. The link is released after
    # the new alignment, when that crossing has gone by unsent.
    link_fall = c0s[-3] + 20
    fall = c0s[-2] + 33
    run.core_reset(fall, 40)
    rise = fall + 40
    run.wait_until(rise + 1)
    assert run.offset_write(offset_value(1600, 1), deadline=tm.RESPONSE_DEADLINE) == tm.STATUS_DONE
    run.events.append(tm.Event(int(run.ring_time), "register", (tm.REG_CROSSING_OFFSET, offset_value(1600, 1))))
    first = grid_marker(run, int(run.ring_time) + 40)
    c0s = run.traffic(first, [ALL] * 12)
    word0 = [c0 + tm.WORD0_DELAY for c0 in c0s]
    release = link_release(run, word0[3])
    run.link_reset(link_fall, release - link_fall)
    run.loose_write(max(next_crossing(), c0s[3]) - LOOSE_WAIT, tm.REG_CROSSING_OFFSET, offset_value(1700, 0))
    run.idle(c0s[-1] + 60 - len(run.pins))
    return run


def case_flag_realign():
    run = Run("flag_realign", 2020, ring_period=EDGE_RING_PS)
    standard_setup(run, codes=4)
    run.sync()
    first = grid_marker(run, len(run.pins) + 16)
    c0s = run.traffic(first, [ALL] * 220)
    run.idle(c0s[-1] + 60 - len(run.pins))

    # Realign writes that complete k + a cycles after slot 0 of a crossing, for k from -3 to 8, where a (0
    # to 3) is the ring phase that the generator does not know, so every offset from 0 to 8 is met. A
    # crossing that has started keeps its frame with flag and parity, and the first frame of the new
    # alignment has flag 0 and the other parity. The two crossings after each realign send no marker, so
    # that a write with the old parity can be timed to complete k + a cycles after the TWR slot-0 edge of
    # the first framed crossing; the one that completes at that edge must leave the flag clear. Between
    # realigns a write with the parity in force sets the flag again.
    completions = edge_completions(tm.register_write(tm.REG_CONTROL, 2))
    writes = []
    parity = 1
    index = 1

    def timed(address, value, wait):
        run.wait_until(wait)
        run.access(tm.register_write(address, value))
        writes.append((wait, address, value))

    for k in range(-3, 9):
        index += 1
        while c0s[index] + 15 - completions[0] < run.ring_time + 3:
            index += 1
        wait = c0s[index] + 15 - completions[0]
        timed(tm.REG_CROSSING_OFFSET, offset_value(100 * (k + 4), parity), wait + (-wait) % 3)

        index += 3
        while (c0s[index] + k - completions[0]) % 3 or c0s[index] + k - completions[0] < run.ring_time + 3:
            index += 1
        timed(tm.REG_CONTROL, 2, c0s[index] + k - completions[0])
        for silent in (index + 1, index + 2):
            run.set_pins(c0s[silent] - 1, mark=0)

        edge = c0s[index + 4] + tm.TWR_STAGE
        wait = edge + k - completions[0]
        if wait % 3:
            raise ValueError("the alignment edge lies off the ring phase")
        timed(tm.REG_CROSSING_OFFSET, offset_value(100 * (k + 4) + 50, parity), wait)
        parity ^= 1
        index += 5
    run.read_register(tm.REG_CROSSING_OFFSET)

    run.alternatives = len(completions)
    run.alternative_events.append(lambda alternative: [
        tm.Event(wait + completions[alternative] + 1, "register", (address, value))
        for wait, address, value in writes])
    return run

REALIGN_GAP_OFFSETS = (0, -1, -2, -3)   # edges from c0 to the realign, before the unknown ring phase is added
REALIGN_GAP_CROSSINGS = 5               # data crossings on each grid up to the one that the realign meets


def link_gaps(result):
    """Frames whose word 0 follows the last word of the frame before after one empty link cycle."""
    firsts = sorted(first for _, _, _, first in result.frames)
    return [(before, after) for before, after in zip(firsts, firsts[1:])
            if after - (before + 2 * tm.FRAME_WORDS) == 2]


def case_realign_gap():
    run = Run("realign_gap", 2323, link_phase=1, ring_period=EDGE_RING_PS)
    standard_setup(run, codes=4)
    run.sync()
    first = grid_marker(run, len(run.pins) + 16, phase_ok=False)

    # Each realign write completes k + a edges after c0 of a data crossing, a (0 to 3) being the unknown
    # ring phase, so one write per alternative completes at c0. The lanes then mark at c0 + 1, which the
    # new alignment takes as t0, and its first frame follows frame c0 after one empty link cycle. A write
    # two or more edges before c0 aligns on the marker of c0, off the moved lanes, so k runs from 0 down
    # and each alternative meets c0 before that.
    completions = edge_completions(tm.register_write(tm.REG_CONTROL, 2))
    writes = []
    c0 = first + 1
    for k in REALIGN_GAP_OFFSETS:
        crossings = 0
        while True:
            run.crossing(c0, ALL)
            crossings += 1
            wait = c0 + k - completions[0]
            if crossings >= REALIGN_GAP_CROSSINGS and wait % 3 == 0 and wait >= run.ring_time + 3:
                break
            c0 += tm.SLOTS
        run.wait_until(wait)
        run.access(tm.register_write(tm.REG_CONTROL, 2))
        writes.append(wait)
        run.add_mark(c0 + 1, ALL)
        c0 += tm.SLOTS + 2
    for _ in range(REALIGN_GAP_CROSSINGS):
        run.crossing(c0, ALL)
        c0 += tm.SLOTS
    run.read_register(tm.REG_ID)
    run.idle(c0 + 60 - len(run.pins))
    run.phase_detects = ["alignment", "first_frame"]

    run.alternatives = len(completions)
    run.alternative_events.append(lambda alternative: [
        tm.Event(wait + completions[alternative] + 1, "register", (tm.REG_CONTROL, 2)) for wait in writes])
    for alternative in range(run.alternatives):
        result = tm.simulate(run.pins, run.link_phase, run.event_list(alternative))
        gaps = link_gaps(result)
        if not gaps:
            raise ValueError(f"{run.name}: alternative {alternative} has no gap of one link cycle")
        for before, after in gaps:
            print(f"{run.name}: alternative {alternative}, link_data zero in cycles {after - 2} and "
                  f"{after - 1} between the frames from {before} and {after}")
    return run


LUT_EDGE_RESETS = (0, 40, 41)    # core cycles of the reset ahead of each group of writes
LUT_EDGE_ORDER = 2               # seed of the order of the writes in each group


def case_lut_edge():
    run = Run("lut_edge", 2222, ring_period=EDGE_RING_PS)
    rng = run.rng
    standard_setup(run, codes=4, all_enabled=True)
    run.sync()
    lane = 5
    first = grid_marker(run, len(run.pins) + 16)
    pattern = [ALL if index % 2 == 0 else ALL & ~(1 << lane) for index in range(260)]
    c0s = run.traffic(first, pattern)
    run.idle(c0s[-1] + 60 - len(run.pins))

    # LUT writes on lane 5, which carries data only in every second crossing, so that its LUT is idle up
    # to the edge that starts c0 + 1 of each such crossing. The k-th write of a group is taken k + a - 1
    # edges after c0 of a crossing with data on the lane, k from -5 to 2 and a (0 to 3) the unknown ring
    # phase, so one of them is taken at c0 - 1 and must be performed at c0 + 1, the last idle edge ahead
    # of the reads, and the crossing must read the new word. Every reading of the lane in that crossing
    # uses the written code. Every slot 0 of the grid falls on cycles of one parity, so the second and
    # third groups follow core resets of 40 and 41 cycles, after which the counter aligns again on the
    # same grid, so that the arbiter starts from a reset released on either parity. The writes of a group
    # come in a shuffled order, since the state that an access leaves behind depends on those before.
    completions = edge_completions(tm.lut_write(lane, 0, 0))
    writes = []
    index = 2
    for group, reset in enumerate(LUT_EDGE_RESETS):
        if reset:
            index += 2
            fall = c0s[index] + 33
            run.core_reset(fall, reset)
            index += 6
        order = list(range(-5, 3))
        random.Random(LUT_EDGE_ORDER + group).shuffle(order)
        for k in order:
            index += 2
            while (c0s[index] - 1 + k - completions[0] < run.ring_time + 3
                   or (c0s[index] - 1 + k - completions[0]) % 3):
                index += 2
            code = run.codes[lane][(group + k) % len(run.codes[lane])]
            for slot in range(tm.SLOTS):
                run.set_reading(c0s[index] + slot, lane, tm.make_reading(code, rng.randrange(64), rng.randrange(4)))
            word = lut_word(rng, 12000)
            wait = c0s[index] - 1 + k - completions[0]
            run.wait_until(wait)
            reply, _ = run.access(tm.lut_write(lane, code, word))
            assert reply[3] == tm.STATUS_PENDING
            run.target.perform()
            writes.append((wait, (lane, code, word)))
    run.read_register(tm.REG_ID)

    run.alternatives = len(completions)
    run.alternative_events.append(lambda alternative: [
        tm.Event(wait + completions[alternative] + 1, "lut_taken", args) for wait, args in writes])
    return run

CASES = [case_workload, case_phase_other, case_empty_masked, case_config_change, case_ring_access,
         case_align, case_reset_core, case_reset_link, case_reset_ring, case_random_1, case_random_2,
         case_scan_mode, case_crossing_wrap, case_offset_edge, case_offset_resets, case_offset_capture,
         case_flag_edge, case_flag_alignment, case_flag_realign, case_lut_edge, case_realign_gap,
         case_short_reset, case_reset_at_ack]


def main():
    names = sys.argv[1:]
    for make in CASES:
        if names and make.__name__[len("case_"):] not in names:
            continue
        run = make()
        results, streams = run.write()
        frames = sum(len(r.frames) for r in results[:1])
        print(f"{run.name:13s} cycles {len(run.pins):6d}  ring lines {len(run.ring) + 1:5d}  "
              f"alternatives {len(streams)}  frames {frames}")


if __name__ == "__main__":
    main()
