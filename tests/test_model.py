import json
import os
import random
import sys
import zlib

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_cases  # noqa: E402
import tpg_model as tm  # noqa: E402


# CRC-32

def crc_bitwise(bits, count):
    """Shift register over `count` bits of an integer, highest bit first."""
    crc = 0xFFFFFFFF
    for position in range(count - 1, -1, -1):
        feedback = ((crc >> 31) ^ (bits >> position)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= 0x04C11DB7
    return crc


def reflect(value, width):
    return int(f"{value:0{width}b}"[::-1], 2)


def crc_through_zlib(data):
    """The same CRC from zlib, which reflects input and output and inverts the result."""
    mirrored = bytes(reflect(byte, 8) for byte in data)
    return reflect(zlib.crc32(mirrored) ^ 0xFFFFFFFF, 32)


def test_crc_check_value():
    assert tm.crc32_bytes(b"123456789") == 0x0376E6E7


@pytest.mark.parametrize("seed", range(5))
def test_crc_matches_bitwise_and_zlib(seed):
    rng = random.Random(seed)
    data = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 300)))
    expected = crc_bitwise(int.from_bytes(data, "big"), 8 * len(data))
    assert tm.crc32_bytes(data) == expected
    assert crc_through_zlib(data) == expected


def test_frame_crc_covers_words_0_to_12_and_low_96_bits_of_word_13():
    rng = random.Random(7)
    words = [rng.getrandbits(160) for _ in range(14)]
    stream = 0
    for word in words[:13]:
        stream = (stream << 160) | word
    stream = (stream << 96) | (words[13] & ((1 << 96) - 1))
    assert tm.frame_crc(words) == crc_bitwise(stream, 13 * 160 + 96)
    changed = list(words)
    changed[13] ^= 1 << 130
    assert tm.frame_crc(changed) == tm.frame_crc(words)


def test_frame_layout():
    towers = [(i * 37) & 0xFFFF for i in range(tm.TOWERS)]
    entries = [(i + 1) * 0x1001 & 0x7FFFFF for i in range(tm.LIST_LENGTH)]
    header = tm.header_word(5, True, False, 1, False, True)
    words = tm.frame_words(towers, header, entries)
    assert header == 0xBC | (5 << 8) | (1 << 20) | (1 << 22) | (1 << 24)
    assert tm.header_word(5, True, False, 1, False, True, True, 1) == header | (1 << 25) | (1 << 26)
    assert (words[0] >> 96) & 0xFFFFFFFF == header
    assert words[0] & 0xFFFF == towers[0]
    assert (words[0] >> 48) & 0xFFFF == towers[3]
    assert (words[2] >> 80) & 0xFFFF == towers[3 * 5 + 2]
    assert (words[1] >> 96) & 0x7FFFFF == entries[0]
    assert (words[1] >> 119) & 0x7FFFFF == entries[1]
    assert (words[12] >> 119) & 0x7FFFFF == entries[23]
    assert words[13] >> 96 == tm.frame_crc(words)
    for word in words[1:13]:
        assert word >> 142 == 0
    assert words[0] >> 128 == 0


# LINEARIZATION AND GEOMETRY

def test_capacitor_selects_curve_and_windows_are_inclusive():
    lut_word = 0x4444_3333_2222_1111
    window = 3 | (7 << 8) | (7 << 16) | (9 << 24)
    for capacitor, energy in enumerate((0x1111, 0x2222, 0x3333, 0x4444)):
        assert tm.linearize(tm.make_reading(5, 0, capacitor), lut_word, window) & 0xFFFF == energy
    flags = {tdc: tm.linearize(tm.make_reading(5, tdc, 0), lut_word, window) >> 16 for tdc in range(12)}
    assert [flags[t] for t in range(12)] == [0, 0, 0, 1, 1, 1, 1, 3, 2, 2, 0, 0]


def test_previous_slot_reads_zero_at_slot_0_and_high_codes_read_zero():
    current = [100 + l for l in range(12)]
    previous = [200 + l for l in range(12)]
    selects = [0, 11, 12, 23, 24, 31] + [30] * 18
    assert tm.route_positions(selects, current, previous, 5)[:6] == [100, 111, 200, 211, 0, 0]
    assert tm.route_positions(selects, current, previous, 0)[:6] == [100, 111, 0, 0, 0, 0]


def test_map_word_round_trip():
    rng = random.Random(3)
    selects = [rng.randrange(32) for _ in range(24)]
    word = tm.make_map_word(selects, [1, 7, 0], [1, 0, 1], unused=rng.getrandbits(124))
    assert tm.decode_map_word(word) == (selects, [1, 7, 0], [1, 0, 1])


# TOWER BUILDER

def word(energy, prompt=False, delayed=False):
    return energy | (int(prompt) << 16) | (int(delayed) << 17)


def test_tower_sums_and_fine_grain_bits():
    settings = tm.Settings(et_shift=2, thr_min=100, thr_prompt=50, thr_delayed=60,
                           f_deep=128, f_low=200, f_delayed=64)
    words = [word(40, prompt=True), word(60), word(100, delayed=True), word(0)] + [0] * 4
    tower = tm.build_tower(words, 2, 1, settings)
    # shallow 100, deep 100, total 200, prompt 40, delayed 100
    assert tower & 0x3FF == 50
    fg = tower >> 10
    assert fg & 1                         # 200 > 100
    assert fg >> 1 & 1                    # 256 * 100 >= 128 * 200
    assert fg >> 2 & 1                    # 256 * 100 <= 200 * 200
    assert not fg >> 3 & 1                # prompt 40 is not above 50
    assert fg >> 4 & 1                    # delayed 100 > 60
    assert fg >> 5 & 1                    # 256 * 100 >= 64 * 200


def test_fine_grain_bits_need_fg0_and_compares_are_exact():
    settings = tm.Settings(thr_min=200, f_deep=128)
    words = [word(100), word(100)] + [0] * 6
    assert tm.build_tower(words, 1, 1, settings) >> 10 == 0      # total 200 is not above 200
    settings = tm.Settings(thr_min=199, f_deep=128)
    assert tm.build_tower(words, 1, 1, settings) >> 10 & 0b11 == 0b11   # 256 * 100 == 128 * 200


def test_saturation_and_enable():
    settings = tm.Settings(et_shift=0)
    words = [word(0xFFFF)] * 8
    assert tm.build_tower(words, 0, 1, settings) & 0x3FF == 1023
    assert tm.compress(8 * 0xFFFF, 7) == 1023
    assert tm.compress(1023 << 3, 3) == 1023
    assert tm.compress(1024 << 3, 3) == 1023
    assert tm.compress(7, 3) == 0
    assert tm.build_tower(words, 0, 0, settings) == 0


# SORTER

def test_sort_tie_rule_and_et_zero():
    towers = [0] * tm.TOWERS
    towers[10] = 5 | (3 << 10)
    towers[4] = 5
    towers[50] = 9
    towers[60] = 0 | (0x3F << 10)         # ET 0 with fine-grain bits never enters
    entries = tm.sort_towers(towers)
    assert entries[0] == 50 | (9 << 7)
    assert entries[1] == 4 | (5 << 7)
    assert entries[2] == 10 | (5 << 7) | (3 << 17)
    assert entries[3:] == [0] * 21


def test_sort_keeps_24_highest():
    towers = [((i * 7) % 50) + 1 for i in range(tm.TOWERS)]
    entries = tm.sort_towers(towers)
    ranked = sorted(range(tm.TOWERS), key=lambda i: (-towers[i], i))[:24]
    assert [e & 0x7F for e in entries] == ranked
    assert all((entries[i] >> 7) & 0x3FF >= (entries[i + 1] >> 7) & 0x3FF for i in range(23))


# RING

def test_request_encoding():
    assert tm.register_write(0x02, 0x00000ABC) == [0, 0x00, 0x02, 0, 0, 0x0A, 0xBC]
    assert tm.register_read(0x03, hop=2) == [2, 0x10, 0x03]
    packet = tm.lut_write(11, 0x80, 0x0102030405060708)
    assert packet[:3] == [0, 0x2B, 0x80] and packet[3:] == [1, 2, 3, 4, 5, 6, 7, 8]
    assert len(tm.map_write(63, 1)) == 35 and tm.map_write(63, 1)[-1] == 1
    assert tm.lut_read(4, 9) == [0, 0x34, 9]
    assert tm.map_read(40) == [0, 0x50, 40]
    for opcode, length in tm.REQUEST_LENGTH.items():
        assert len(tm.request(0, opcode, 0, 0, bytes(length - 3))) == length


def test_responses_and_forwarding():
    packet = tm.register_read(tm.REG_ID)
    assert tm.response(packet, 0, tm.ID_VALUE) == [0, 0x90, 0, 0, 0x54, 0x50, 0x47, 0x51]
    assert tm.forwarded(tm.register_read(1, hop=3)) == [2, 0x10, 1]
    assert tm.forwarded(tm.register_read(1)) is None
    reply = tm.response(tm.lut_write(3, 1, 0), tm.STATUS_PENDING)
    assert reply == [0, 0xA3, 1, 1]
    assert tm.forwarded(reply) == reply
    assert tm.forwarded([4] + reply[1:]) == [4] + reply[1:]


def test_config_target_statuses():
    target = tm.ConfigTarget()
    assert target.access(tm.register_write(tm.REG_ET_SHIFT, 0xFFFFFFFF))[0][3] == tm.STATUS_DONE
    assert target.access(tm.register_read(tm.REG_ET_SHIFT))[0][4:] == [0, 0, 0, 7]
    assert target.access(tm.request(0, 6, 0, 0))[0][3] == tm.STATUS_ERROR
    assert target.access(tm.lut_write(12, 0, 0))[0] == [0, 0xAC, 0, tm.STATUS_ERROR]
    assert target.access(tm.map_write(64, 0))[0][3] == tm.STATUS_ERROR
    assert target.access(tm.register_write(0x0A, 1))[0][3] == tm.STATUS_ERROR
    assert target.access(tm.register_write(0x09, 3563))[0][3] == tm.STATUS_DONE
    assert target.access(tm.register_write(0x09, 3564))[0][3] == tm.STATUS_ERROR
    assert target.access(tm.register_read(0x09))[0][4:] == [0, 0, 0x0D, 0xEB]
    assert target.access(tm.register_write(tm.REG_LANE_MASK, 1), core_in_reset=True)[0][3] == tm.STATUS_ERROR
    assert target.access(tm.lut_write(1, 2, 0xAB))[0][3] == tm.STATUS_PENDING
    assert target.access(tm.map_read(3))[0][3] == tm.STATUS_BUSY
    assert target.access(tm.register_write(tm.REG_LANE_MASK, 2))[0][3] == tm.STATUS_DONE
    target.perform()
    assert target.access(tm.lut_read(1, 2))[0][3] == tm.STATUS_PENDING
    target.perform()
    assert target.register_value(tm.REG_READBACK) == 0xAB


def test_core_reset_after_the_take_keeps_the_access_and_its_response():
    target = tm.ConfigTarget()
    target.access(tm.register_write(tm.REG_LANE_MASK, 0xABC))
    reply, _ = target.access_reset_after_take(tm.register_read(tm.REG_LANE_MASK))
    assert reply == [0, 0x90, 2, tm.STATUS_DONE, 0, 0, 0x0A, 0xBC]
    reply, _ = target.access_reset_after_take(tm.lut_write(0, 9, 0x66))
    assert reply[3] == tm.STATUS_PENDING and target.lut[0][9] == 0x66 and target.pending is None
    target.access(tm.map_write(5, 0x77))
    target.perform()
    reply, _ = target.access_reset_after_take(tm.map_read(5))
    assert reply[3] == tm.STATUS_PENDING and target.register_value(tm.REG_READBACK) == 0
    reply, effect = target.access_reset_after_take(tm.register_write(0x0A, 1))
    assert reply == [0, 0x80, 0x0A, tm.STATUS_ERROR] and effect is None


def test_core_reset_drops_an_sram_access_still_pending():
    target = tm.ConfigTarget()
    reply, _ = target.access_reset_after_take(tm.lut_write(1, 3, 0x99), sram_idle=False)
    assert reply[3] == tm.STATUS_PENDING and 3 not in target.lut[1] and target.pending is None
    target.access(tm.map_write(6, 0x88))
    reply, _ = target.access_reset_after_take(tm.lut_write(1, 3, 0x99))
    assert reply[3] == tm.STATUS_BUSY and 6 not in target.map and 3 not in target.lut[1]


def test_core_reset_after_the_take_with_the_error_reading(monkeypatch):
    monkeypatch.setattr(tm, "RESET_AFTER_PERFORM_KEEPS_RESPONSE", False)
    target = tm.ConfigTarget()
    target.access(tm.register_write(tm.REG_LANE_MASK, 0xABC))
    reply, _ = target.access_reset_after_take(tm.register_read(tm.REG_LANE_MASK))
    assert reply == [0, 0x90, 2, tm.STATUS_ERROR, 0, 0, 0, 0]
    reply, _ = target.access_reset_after_take(tm.register_write(tm.REG_LANE_MASK, 0x123))
    assert reply[3] == tm.STATUS_ERROR and target.register_value(tm.REG_LANE_MASK) == 0x123


def test_ring_reset_in_scan_mode_keeps_the_configuration():
    target = tm.ConfigTarget()
    target.access(tm.register_write(tm.REG_THR_MIN, 1234))
    target.ring_reset(scan_mode=True)
    assert target.access(tm.register_read(tm.REG_THR_MIN))[0][4:] == [0, 0, 0x04, 0xD2]
    target.ring_reset()
    assert target.access(tm.register_read(tm.REG_THR_MIN))[0][4:] == [0, 0, 0, 0]


def test_deadline_line_stands_between_request_and_response():
    run = gen_cases.Run("deadline", 1)
    packet = tm.register_read(tm.REG_ID)
    first = run.transact(packet, tm.response(packet, tm.STATUS_DONE, tm.ID_VALUE),
                         deadline=tm.RESET_RESPONSE_DEADLINE)
    kinds = [kind for kind, _, _ in run.ring]
    assert kinds == [1] * 3 + [10] + [3] * 8 + [2]
    assert first == 4 and run.ring[3][1] == tm.RESET_RESPONSE_DEADLINE


def test_ring_edges_follow_the_bench_clocks():
    edges = gen_cases.RingEdges(gen_cases.HANDSHAKE_RING_PS)
    assert edges.time(1) == 309 and edges.ratio == 22
    assert [edges.last_before(ring) for ring in (2, 3, 4)] == [44, 66, 88]
    assert edges.release(24, 0) == 4 and edges.release(25, 0) == 3 and edges.release(24, 1) == 3
    for period in (gen_cases.SLOW_RING_PS, 21 * gen_cases.CORE_PS):
        with pytest.raises(ValueError):
            gen_cases.RingEdges(period)


def handshake_run():
    run = gen_cases.Run("handshake", 1, ring_period=gen_cases.HANDSHAKE_RING_PS)
    run.start()
    run.hold()
    return run


def test_handshake_reset_frees_the_stim_at_the_last_byte():
    run = handshake_run()
    packet = tm.register_write(tm.REG_LANE_MASK, 0xABC)
    placed, reply = run.handshake_reset(packet, "request", 43, gen_cases.SHORT_CORE_RESET)
    kinds = [kind for kind, _, _ in run.ring]
    assert kinds == [1] * 7 + [8, 10] + [3] * 4 + [2]
    assert reply[3] == tm.STATUS_ERROR and run.ring[8][1] == tm.RESPONSE_DEADLINE
    assert placed["start"] == 4 and placed["clear"] == 46 and placed["work"] == 52
    low = [cycle for cycle, pins in enumerate(run.pins) if cycle > 8 and not pins.core_n]
    assert low == [24 + 43 - 4 + k for k in range(4)]
    assert run.hold_cycle == 24 + 52 - 4 + gen_cases.RESET_MARGIN


@pytest.mark.parametrize("meets, fall, cycles", [
    ("request", 41, 4),          # cleared ahead of r + 2
    ("request", 45, 4),          # cleared at the earliest completion
    ("request", 43, 20),         # still in reset at r + 3
    ("response", 46, 4),         # cleared at the latest completion
    ("response", 60, 4),         # still in reset at r + 3
    ("acknowledge", 66, 225),    # falls ahead of r + 3
    ("acknowledge", 86, 225),    # cleared after r + 4
])
def test_handshake_reset_refuses_a_misplaced_reset(meets, fall, cycles):
    run = handshake_run()
    with pytest.raises(ValueError):
        run.handshake_reset(tm.register_write(tm.REG_LANE_MASK, 1), meets, fall, cycles)


def test_scan_mode_case_resets_the_ring_only_in_scan_mode():
    run = gen_cases.case_scan_mode()
    kinds = [kind for kind, _, _ in run.ring]
    scan = kinds.index(11)
    assert run.ring[scan][1] > 0
    assert kinds.count(6) == 1 and kinds.index(6) > scan


# CYCLE MODEL

LANE_CODE = 7


def setup_events():
    events = [tm.Event(0, "lut", (lane, LANE_CODE, 0x0004_0003_0002_0001 * (lane + 1)))
              for lane in range(tm.LANES)]
    selects = list(range(12)) + list(range(12, 24))
    events += [tm.Event(0, "map", (slot, tm.make_map_word(selects, [4, 4, 4], [1, 1, 1])))
               for slot in range(tm.SLOTS)]
    return events


def stim(length, markers, reset_release=8, core_resets=(), link_resets=()):
    pins = []
    for cycle in range(length):
        core = int(cycle >= reset_release and not any(a <= cycle < b for a, b in core_resets))
        link = int(cycle >= reset_release and not any(a <= cycle < b for a, b in link_resets))
        data = tuple(tm.make_reading(LANE_CODE, cycle % 64, cycle % 4) for _ in range(tm.LANES))
        pins.append(tm.Pins(core, link, markers.get(cycle, 0), data))
    return pins


def aligned_t0(result):
    return [epoch.t0 for epoch in result.epochs]


def test_alignment_lane_one_slot_early_loses_the_vote():
    markers = {99: 1 << 7, 100: 0xFFF & ~(1 << 7)}
    result = tm.simulate(stim(300, markers), 0, setup_events())
    assert aligned_t0(result) == [100]
    assert result.epochs[0].decision == 114


def test_alignment_with_five_lanes():
    markers = {101: 0b000000011111}
    assert aligned_t0(tm.simulate(stim(300, markers), 0, setup_events())) == [101]


def test_tie_vote_aligns_on_the_earlier_group():
    early = 0b000000011111
    late = 0b001111100000
    result = tm.simulate(stim(300, {101: early, 102: late}), 0, setup_events())
    assert aligned_t0(result) == [101]
    assert result.epochs[0].decision == 115


def test_one_more_recent_lane_moves_the_vote_to_the_larger_group():
    early = 0b000000011111
    late = 0b011111100000
    assert aligned_t0(tm.simulate(stim(300, {101: early, 102: late}), 0, setup_events())) == [102]


def test_markers_before_a_core_reset_do_not_count_after_it():
    # lanes 10 and 11 mark just before a short reset, inside the span of the tie vote after it
    markers = {121: 0b110000000000, 131: 0b000000011111, 132: 0b001111100000}
    result = tm.simulate(stim(400, markers, core_resets=((122, 126),)), 0, setup_events())
    assert result.core_windows[1].work - 1 == 130
    assert aligned_t0(result) == [131]


def test_markers_older_than_the_span_leave_the_vote():
    # lone markers on three cycles never align; 28 cycles on they no longer count
    markers = {101: 1 << 0, 102: 1 << 1, 103: 1 << 2, 120: 0b000011111000, 121: 0b111100000010}
    result = tm.simulate(stim(300, markers), 0, setup_events())
    assert aligned_t0(result) == [120]
    assert result.epochs[0].decision == 134


def test_masked_lanes_never_align():
    markers = {c: 0xFFF for c in range(41, 300, 28)}
    events = setup_events() + [tm.Event(0, "register", (tm.REG_LANE_MASK, 0xFFF))]
    result = tm.simulate(stim(400, markers), 0, events)
    assert result.epochs == []
    assert all(value in (None, 0) for value in result.link_data)


def test_markers_during_reset_are_ignored():
    markers = {c: 0xFFF for c in range(9, 400, 28)}
    result = tm.simulate(stim(400, markers, reset_release=20), 0, setup_events())
    assert aligned_t0(result)[0] == 37


def frame_marks(first_marker, count):
    return {first_marker + 28 * k: 0xFFF for k in range(count)}


def test_word_timing_in_both_phases():
    for phase, shift in ((0, 0), (1, 1)):
        result = tm.simulate(stim(400, frame_marks(41, 8)), phase, setup_events())
        c0, number, words, first = result.frames[0]
        assert (c0, number) == (70, 0)
        assert first == c0 + 14 + shift
        for w in range(14):
            assert result.link_data[first + 2 * w] == words[w]
            assert result.link_data[first + 2 * w + 1] == words[w]
        assert result.link_data[first - 1] == 0
        header = words[0] >> 96
        assert header >> 23 & 1 == shift
        assert header >> 20 & 1 == 1 and header >> 21 & 1 == 0


def test_link_reset_sends_frames_whole_or_not_at_all():
    # frames start at 84, 112, 140, 168 and 196
    result = tm.simulate(stim(600, frame_marks(41, 14), link_resets=((120, 159),)), 0, setup_events())
    window = result.link_windows[1]
    assert (window.clear, window.work) == (126, 168)
    starts = {first: words for _, _, words, first in result.frames}
    assert result.link_data[125] == starts[112][6]
    assert all(result.link_data[c] == 0 for c in range(126, 168))
    assert [result.link_data[168 + 2 * w] for w in range(14)] == starts[168]

    # one link edge later the frame at 168 is not started
    result = tm.simulate(stim(600, frame_marks(41, 14), link_resets=((120, 161),)), 0, setup_events())
    assert result.link_windows[1].work == 170
    assert all(result.link_data[c] == 0 for c in range(126, 196))
    assert result.link_data[196] == starts[196][0]


def test_core_reset_clears_from_the_next_link_edge():
    result = tm.simulate(stim(600, frame_marks(41, 14), core_resets=((150, 200),)), 0, setup_events())
    clear = result.core_windows[1].clear
    assert clear == 153
    starts = {first: words for _, _, words, first in result.frames}
    assert result.link_data[153] == starts[140][6]
    assert result.link_data[154] == 0
    assert result.epochs[0].drop == 153


def test_configuration_applies_per_crossing():
    markers = frame_marks(41, 8)
    base = setup_events()
    change = [tm.Event(126, "register", (tm.REG_ET_SHIFT, 3))]
    before = tm.simulate(stim(400, markers), 0, base)
    after = tm.simulate(stim(400, markers), 0, base + change)
    crossings_before = before.epochs[0].crossings
    crossings_after = after.epochs[0].crossings
    assert crossings_after[2].towers == crossings_before[2].towers
    assert crossings_after[3].settings.et_shift == 3
    assert crossings_after[3].towers != crossings_before[3].towers


def test_wrong_slot_marker_sets_the_error_and_keeps_the_lane():
    markers = frame_marks(41, 8)
    markers[41 + 28 * 3 + 5] = 1 << 2
    result = tm.simulate(stim(400, markers), 0, setup_events())
    lanes = [c.lanes for c in result.epochs[0].crossings]
    assert lanes[3] == 0xFFF and lanes[4] == 0xFFF and lanes[5] == 0xFFF
    assert [(e.edge, e.lane) for e in result.errors] == [(41 + 28 * 3 + 5 + 2, 2)]


# CROSSING-NUMBER-SET FLAG AND ALIGNMENT PARITY

def header_flags(result):
    """(c0, number, flag, parity) of every frame."""
    return [(c0, number, words[0] >> 121 & 1, words[0] >> 122 & 1) for c0, number, words, _ in result.frames]


def offset_write(time, offset, parity):
    return tm.Event(time, "register", (tm.REG_CROSSING_OFFSET, offset | parity << 12))


def test_first_frame_after_alignment_has_flag_0_and_parity_1():
    # a write before alignment matches the parity 0 and sets the flag, which the first framed crossing clears
    events = setup_events() + [offset_write(20, 300, 0)]
    frames = header_flags(tm.simulate(stim(400, frame_marks(41, 8)), 0, events))
    assert frames[0] == (70, 300, 0, 1)
    assert all(flag == 0 and parity == 1 for _, _, flag, parity in frames)


def test_write_sets_the_flag_only_with_the_parity_in_force():
    # frames at 70, 98, 126, ...; TWR takes slot 0 of the crossing at 126 at edge 137
    markers = frame_marks(41, 10)
    for parity, expected in ((1, 1), (0, 0)):
        events = setup_events() + [offset_write(110, 500, parity)]
        frames = header_flags(tm.simulate(stim(500, markers), 0, events))
        assert frames[1] == (98, 1, 0, 1)
        assert frames[2] == (126, 502, expected, 1)


def test_flag_and_number_change_at_the_same_edge():
    # loaded at edge 136 the write applies to the crossing at 126, at edge 137 only to the next one
    markers = frame_marks(41, 10)
    frames = header_flags(tm.simulate(stim(500, markers), 0, setup_events() + [offset_write(137, 500, 1)]))
    assert frames[2] == (126, 502, 1, 1)
    frames = header_flags(tm.simulate(stim(500, markers), 0, setup_events() + [offset_write(138, 500, 1)]))
    assert frames[2] == (126, 2, 0, 1) and frames[3] == (154, 503, 1, 1)


def test_refused_write_and_bits_above_12_leave_the_flag():
    markers = frame_marks(41, 10)
    events = setup_events() + [offset_write(110, 3564, 1)]
    assert header_flags(tm.simulate(stim(500, markers), 0, events))[2] == (126, 2, 0, 1)
    events = setup_events() + [tm.Event(110, "register", (tm.REG_CROSSING_OFFSET, 0xFFFFE000 | 1 << 12 | 7))]
    assert header_flags(tm.simulate(stim(500, markers), 0, events))[2] == (126, 9, 1, 1)


def test_core_reset_keeps_the_parity_and_the_realign_toggles_it():
    markers = frame_marks(41, 6)
    markers.update({m: 0xFFF for m in range(301, 600, 28)})
    events = setup_events() + [offset_write(110, 500, 1)]
    result = tm.simulate(stim(700, markers, core_resets=((250, 270),)), 0, events)
    frames = header_flags(result)
    assert [epoch.t0 for epoch in result.epochs] == [41, 301]
    first = next(f for f in frames if f[0] == 330)
    assert first == (330, 500, 0, 0)
    assert all(parity == 0 and flag == 0 for c0, _, flag, parity in frames if c0 >= 330)


def test_stale_parity_after_a_realign_leaves_the_flag_clear():
    markers = frame_marks(41, 6)
    markers.update({m: 0xFFF for m in range(301, 600, 28)})
    for parity, expected in ((1, 0), (0, 1)):
        events = setup_events() + [offset_write(400, 700, parity)]
        frames = header_flags(tm.simulate(stim(700, markers, core_resets=((250, 270),)), 0, events))
        assert next(f for f in frames if f[0] == 414)[2:] == (expected, 0)


def test_alignment_edge_wins_over_a_write_at_the_same_edge():
    # the first framed crossing at 70 reaches TWR at edge 81; a write loaded there is cleared, one loaded
    # at the next edge sets the flag
    markers = frame_marks(41, 8)
    frames = header_flags(tm.simulate(stim(400, markers), 0, setup_events() + [offset_write(82, 100, 0)]))
    assert [f[2] for f in frames[:4]] == [0, 0, 0, 0]
    frames = header_flags(tm.simulate(stim(400, markers), 0, setup_events() + [offset_write(83, 100, 1)]))
    assert [f[2] for f in frames[:4]] == [0, 1, 1, 1]


def test_ring_reset_clears_flag_and_parity_but_is_no_write():
    markers = frame_marks(41, 10)
    events = setup_events() + [offset_write(110, 500, 1), tm.Event(190, "ring_reset")]
    frames = header_flags(tm.simulate(stim(500, markers), 0, events))
    assert frames[3] == (154, 503, 1, 1)
    assert frames[4] == (182, 4, 0, 0)
    events += [offset_write(200, 0, 0)]
    frames = header_flags(tm.simulate(stim(500, markers), 0, events))
    assert frames[4] == (182, 4, 0, 0) and frames[5] == (210, 5, 1, 0)
    with pytest.raises(tm.AmbiguousTiming):
        tm.simulate(stim(500, markers), 0, setup_events() + [tm.Event(167, "ring_reset")])


def test_realign_keeps_the_flag_of_started_frames():
    markers = frame_marks(41, 12)
    events = setup_events() + [offset_write(110, 500, 1),
                               tm.Event(185, "register", (tm.REG_CONTROL, 2))]
    result = tm.simulate(stim(600, markers), 0, events)
    frames = header_flags(result)
    assert [epoch.t0 for epoch in result.epochs] == [41, 209]
    assert next(f for f in frames if f[0] == 182) == (182, 504, 1, 1)
    assert next(f for f in frames if f[0] == 238) == (238, 500, 0, 0)


def test_realign_in_the_other_phase_leaves_one_link_cycle_empty():
    # frame 154 is on the pins from 169 to 196; the realign loaded at edge 154 searches from 155, where the
    # moved markers start, and the first frame of the new alignment follows at 199
    markers = frame_marks(41, 5)
    markers.update(frame_marks(155, 6))
    events = setup_events() + [tm.Event(155, "register", (tm.REG_CONTROL, 2))]
    result = tm.simulate(stim(500, markers), 1, events)
    assert aligned_t0(result) == [41, 155]
    starts = {c0: (words, first) for c0, _, words, first in result.frames}
    words, first = starts[154]
    assert first == 169 and result.link_data[195:197] == [words[13]] * 2
    assert result.link_data[197:199] == [0, 0]
    words, first = starts[184]
    assert first == 199 and result.link_data[199] == words[0]
    assert result.errors == []


def test_marker_in_the_cycle_of_the_realign_edge_is_ignored():
    # loaded at edge 155 the realign drops alignment there, so the marker of cycle 155 is neither a
    # wrong-slot error nor searched; loaded one edge later it is still judged by the old alignment
    markers = frame_marks(41, 5)
    markers.update(frame_marks(155, 6))
    events = setup_events() + [tm.Event(156, "register", (tm.REG_CONTROL, 2))]
    result = tm.simulate(stim(500, markers), 1, events)
    assert aligned_t0(result) == [41, 183]
    assert result.errors == []
    events = setup_events() + [tm.Event(157, "register", (tm.REG_CONTROL, 2))]
    result = tm.simulate(stim(500, markers), 1, events)
    assert aligned_t0(result) == [41, 183]
    assert sorted((e.edge, e.lane) for e in result.errors) == [(157, lane) for lane in range(tm.LANES)]


# SRAM ACCESS EDGES

def test_lut_write_is_performed_at_the_first_idle_edge_two_after_it_is_taken():
    # lane 0 has data in the crossings at 70 and 126 only, so its LUT is read at edges 72 to 99 and
    # 128 to 155; the word for code 7 changes only the crossings that read after the write
    markers = {41: 0xFFF, 69: 0xFFF, 97: 0xFFE, 125: 0xFFF}
    word = 0x1000_1000_1000_1000
    for taken, performed in ((97, 100), (123, 125), (125, 127), (126, 156)):
        events = setup_events() + [tm.Event(taken + 1, "lut_taken", (0, LANE_CODE, word))]
        result = tm.simulate(stim(400, markers), 0, events)
        crossing = result.epochs[0].crossings[3]
        assert crossing.c0 == 126
        assert tm.sram_access_edge(result.epochs, "lut_taken", 0, taken) == performed
        base = tm.simulate(stim(400, markers), 0, setup_events()).epochs[0].crossings[3]
        assert (crossing.towers != base.towers) == (performed <= 127)


# CASE FILES

CASES = os.path.join(ROOT, "tests", "cases")
RUNS = ["workload", "phase_other", "empty_masked", "config_change", "ring_access", "align",
        "reset_core", "reset_link", "reset_ring", "random_1", "random_2", "scan_mode",
        "crossing_wrap", "offset_edge", "offset_resets", "offset_capture", "flag_edge", "flag_alignment",
        "flag_realign", "lut_edge", "realign_gap", "short_reset", "reset_at_ack"]
RING_KINDS = {1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 15}


@pytest.mark.parametrize("run", RUNS)
def test_case_files_follow_the_vector_format(run):
    folder = os.path.join(CASES, run)
    if not os.path.isdir(folder):
        pytest.fail(f"{folder} is missing: run python3 model/gen_cases.py")

    def lines(name, digits):
        with open(os.path.join(folder, name)) as handle:
            text = handle.read().split("\n")
        assert text[-1] == ""
        for line in text[:-1]:
            assert len(line) == digits and all(ch in "0123456789abcdefx" for ch in line)
        return text[:-1]

    meta = [int(line, 16) for line in lines("meta.hex", 8)]
    stim_lines = lines("stim.hex", 56)
    expect = lines("expect.hex", 44)
    ring = lines("ring.hex", 12)
    assert len(meta) == 8 and meta[0] == len(stim_lines) and meta[4] == len(ring)
    cycles = sum((int(line, 16) >> 208 & 0x7FFF) + 1 for line in stim_lines)
    assert meta[5] == cycles
    assert meta[3] >= 2000 and meta[2] in (0, 1)
    total = 0
    blocks = 0
    for line in expect:
        assert line[0] in "01234567"
        total += int(line[:4], 16) + 1
        if total == cycles:
            blocks += 1
            total = 0
    assert total == 0 and blocks == meta[1]
    kinds = [int(line, 16) >> 44 for line in ring]
    assert kinds[-1] == 15 and set(kinds) <= RING_KINDS
    for index, kind in enumerate(kinds):
        if kind == 10:
            before = index - 2 if kinds[index - 1] == 8 else index - 1
            assert kinds[before] == 1 and kinds[index + 1] == 3
    if 11 in kinds:
        after = kinds[kinds.index(11):]
        assert after.count(11) == 1 and not {4, 8} & set(after)


def test_design_lists_every_run():
    with open(os.path.join(ROOT, "design.json")) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    listed = []
    for entry in plusargs:
        tests = [word[len("+test="):] for word in entry.split() if word.startswith("+test=")]
        assert len(tests) == 1
        listed += tests[0].split(",")
    assert sorted(listed) == sorted(RUNS)
    assert len(plusargs) <= 12
