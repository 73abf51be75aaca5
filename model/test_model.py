#!/usr/bin/env python3
# Jayapura-EQ model checks

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jayapura_eq_model as model


# Build small element streams

def minislot_elements(cycle, channel, index, weight_set, values, pilots):
    elements = []
    for position, (i, q) in enumerate(values):
        elements.append((cycle + position, position == 0, position == len(values) - 1,
                         position in pilots, channel, index, weight_set, i & 0xFFF, q & 0xFFF))
    return elements


def one_tap_table(tap_i, tap_q):
    taps = [(0, 0)] * model.TAPS_PER_SET
    for position in range(model.POSITIONS):
        taps[model.PILOTS * position] = (tap_i, tap_q)
    return [list(taps) for _ in range(model.SETS)]


def noise_with(channel, index, sigma2, inv_sigma2):
    noise = [[0] * model.NOISE_ENTRIES for _ in range(model.CHANNELS)]
    noise[channel][index] = (inv_sigma2 << 16) | sigma2
    return noise


# Reciprocal

def test_seed_table():
    assert len(model.SEED) == 64
    assert model.SEED[0] == 65027
    assert model.SEED[32] == 43464
    assert model.SEED[63] == 32896
    assert all(1 << 15 < seed < 1 << 16 for seed in model.SEED)


def test_reciprocal_hand_cases():
    assert model.reciprocal(0) == (31, 65535)
    assert model.reciprocal(1 << 31) == (0, 65532)
    assert model.reciprocal(1) == (31, 65532)
    assert model.reciprocal(1 << 18) == (13, 65532)
    assert model.reciprocal(3 << 30) == (0, 43689)
    assert model.reciprocal(0xFFFFFFFF) == (0, 32768)


def test_reciprocal_accuracy():
    # The result depends only on the top 16 bits of the normalized denominator
    # dn = den << lz, so both ends of every such interval cover all dn.
    low = 0.0
    high = 0.0
    for mantissa in range(1 << 15, 1 << 16):
        lz, r = model.reciprocal(mantissa << 16)
        assert lz == 0
        assert model.reciprocal((mantissa << 16) | 0xFFFF) == (0, r)
        for normalized in (mantissa << 16, (mantissa << 16) | 0xFFFF):
            exact = 2.0 ** 47 / normalized
            error = (r - exact) / exact
            low = min(low, error)
            high = max(high, error)
    print(f"  relative error of r against 2^47/dn: {low:.3e} to {high:.3e}")
    assert -2.0 ** -13 < low and high < 2.0 ** -13


def test_reciprocal_shift_invariance():
    rng = random.Random(11)
    for _ in range(4000):
        den = rng.randrange(1, 1 << rng.randrange(1, 32))
        lz, r = model.reciprocal(den)
        assert model.reciprocal(den << 1) == (lz - 1, r)


# Equalizer arithmetic

def test_hand_case_zero_noise():
    model_run = model.JayapuraEqModel(tap_table=one_tap_table(256, 0),
                                      noise=noise_with(0, 9, 0, 65535), wset_enable=0x1)
    words = model_run.run(minislot_elements(0, 0, 9, 0, [(1024, 0), (1024, -512)], {0}))
    assert len(words) == 1
    result = words[0]
    assert (result["h_i"], result["h_q"], result["hh"]) == (512, 0, 262144)
    assert (result["den"], result["lz"], result["r"]) == (262144, 13, 65532)
    assert (result["out_i"], result["out_q"], result["out_scale"]) == (8192, -4096, 256)
    assert result["out_tag"] == 0b1100100
    assert result["word"] == (8192 << 35) | (0xF000 << 19) | (256 << 7) | 0x64


def test_hand_case_with_noise():
    result = model.equalize(512 * 512, 0, 1024, -512, 4096, 1024)
    assert (result["den"], result["lz"], result["r"]) == (524288, 12, 65532)
    assert (result["out_i"], result["out_q"], result["out_scale"]) == (4096, -2048, 4)


def test_estimate_rounding_is_floor():
    assert model.equalize(256, 0, 0, 0, 1, 0)["h_i"] == 1
    assert model.equalize(255, 0, 0, 0, 1, 0)["h_i"] == 0
    assert model.equalize(-256, 0, 0, 0, 1, 0)["h_i"] == 0
    assert model.equalize(-257, 0, 0, 0, 1, 0)["h_i"] == -1
    assert model.equalize(0, -769, 0, 0, 1, 0)["h_q"] == -2


def test_output_rounding():
    # h = 1 and no noise: den = 1, r = 65532, shift 4
    assert model.equalize(512, 0, 1, 0, 0, 0)["out_i"] == 4096
    assert model.equalize(512, 0, -1, 0, 0, 0)["out_i"] == -4096
    assert model.equalize(512, 0, -2, 0, 0, 0)["out_i"] == -8191
    assert model.equalize(512, 0, 0, 3, 0, 0)["out_q"] == 12287
    assert model.equalize(512, 0, 0, -2, 0, 0)["out_q"] == -8191


def test_saturation_corners():
    taps = [[(-512, -512)] * model.TAPS_PER_SET for _ in range(model.SETS)]
    pilots = [(-2048, 2047)] * model.PILOTS
    sum_i, sum_q = model.estimate(taps[0], pilots, 0)
    assert (sum_i, sum_q) == (25159680, 6144)
    result = model.equalize(sum_i, sum_q, 0, 0, 0, 0)
    assert (result["h_i"], result["h_q"]) == (32767, 12)
    pilots = [(2047, -2048)] * model.PILOTS
    sum_i, sum_q = model.estimate(taps[0], pilots, 0)
    assert model.equalize(sum_i, sum_q, 0, 0, 0, 0)["h_i"] == -32768

    low = -(1 << 25) + 1
    result = model.equalize(low, low, -2048, -2048, 65535, 65535)
    assert result["hh"] == 1 << 31
    assert result["den"] == (1 << 31) + (65535 << 6)
    assert result["lz"] == 0
    assert result["out_scale"] == 4095

    assert model.equalize(512, 0, 2047, -2048, 0, 0)["out_i"] == 32767
    assert model.equalize(512, 0, 2047, -2048, 0, 0)["out_q"] == -32768
    assert model.equalize(-512, 0, 2047, 0, 0, 0)["out_i"] == -32768

    result = model.equalize(0, 0, 2047, 2047, 0, 65535)
    assert (result["den"], result["lz"], result["r"]) == (0, 31, 65535)
    assert (result["out_i"], result["out_q"], result["out_scale"]) == (0, 0, 0)

    assert model.equalize(512 * 512, 0, 0, 0, 1, 65535)["out_scale"] == 256
    assert model.equalize(512 * 1024, 0, 0, 0, 1, 65535)["out_scale"] == 1024
    assert model.equalize(512 * 2047, 0, 0, 0, 1, 65535)["out_scale"] == 4092
    assert model.equalize(512 * 2048, 0, 0, 0, 1, 65535)["out_scale"] == 4095


def test_word_widths():
    rng = random.Random(3)
    extremes = [-(1 << 25) + 1, (1 << 25) - 1, 0, 1, -1]
    for _ in range(20000):
        sum_i = rng.choice(extremes + [rng.randrange(-(1 << 25) + 1, 1 << 25)])
        sum_q = rng.choice(extremes + [rng.randrange(-(1 << 25) + 1, 1 << 25)])
        y_i = rng.choice([-2048, 2047, rng.randrange(-2048, 2048)])
        y_q = rng.choice([-2048, 2047, rng.randrange(-2048, 2048)])
        sigma2 = rng.choice([0, 65535, rng.randrange(65536)])
        result = model.equalize(sum_i, sum_q, y_i, y_q, sigma2, rng.randrange(65536))
        assert 0 <= result["hh"] <= 1 << 31
        assert 0 <= result["den"] < 1 << 32
        assert -(1 << 28) <= result["num_i"] < 1 << 28
        assert -(1 << 28) <= result["num_q"] < 1 << 28
        assert -(1 << 44) <= result["num_i"] * result["r"] < 1 << 44
        assert 4 <= 35 - result["lz"] <= 35


def test_equalizer_accuracy():
    # Error against the exact conj(h) y / (|h|^2 + sigma2) in Q3.12, unsaturated results
    rng = random.Random(5)
    worst = 0.0
    for _ in range(50000):
        h_i = rng.randrange(-32768, 32768) >> rng.randrange(16)
        h_q = rng.randrange(-32768, 32768) >> rng.randrange(16)
        y_i = rng.randrange(-2048, 2048)
        y_q = rng.randrange(-2048, 2048)
        sigma2 = rng.randrange(65536) >> rng.randrange(17)
        result = model.equalize(h_i * 512, h_q * 512, y_i, y_q, sigma2, 0)
        if result["den"] == 0:
            continue
        exact = (h_i * y_i + h_q * y_q) / result["den"] * 4096
        if -32768 <= exact <= 32767:
            worst = max(worst, abs(result["out_i"] - exact) / (0.5 + abs(exact) * 2.0 ** -13))
    print(f"  output error over (0.5 LSB + 2^-13 relative): worst {worst:.4f}")
    assert worst <= 1.0


# Weight memory image

def test_word_image_layout():
    taps = [[(0, 0)] * model.TAPS_PER_SET for _ in range(model.SETS)]
    for slot, value in enumerate([(1, -1), (2, -2), (3, -3), (4, -4), (-512, 511), (511, -512)]):
        taps[0][6 * slot] = value
    image = model.weight_image(taps, 6)
    assert image[0][0] == 0x7FE00_801FF_013FC_00FFD_00BFE_007FF
    assert sum(1 for lane in image for word in lane if word) == 1

    taps = [[(0, 0)] * model.TAPS_PER_SET for _ in range(model.SETS)]
    taps[2][37] = (-1, 0)
    for lanes, lane, address, slot in ((6, 1, 128 + 1, 0), (7, 2, 128 + 0, 5), (8, 5, 128 + 0, 4)):
        image = model.weight_image(taps, lanes)
        assert image[lane][address] == 0x3FF << (20 * slot + 10)


def test_word_image_all_lanes():
    rng = random.Random(7)
    taps = [[(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(model.TAPS_PER_SET)]
            for _ in range(model.SETS)]
    # At seven lanes the last word of lane 6 is unused, because tap 1728 does not exist
    for lanes, words in ((6, 48), (7, 42), (8, 36)):
        assert model.set_words(lanes) == words
        assert (model.TAPS_PER_SET - 1) // lanes // 6 + 1 == words
        image = model.weight_image(taps, lanes)
        assert len(image) == lanes
        for weight_set in range(model.SETS):
            assert model.taps_from_image(image, lanes, weight_set) == taps[weight_set]
        places = {model.tap_location(lanes, s, t) for s in range(model.SETS) for t in range(model.TAPS_PER_SET)}
        assert len(places) == model.SETS * model.TAPS_PER_SET
        used = {(lane, address) for lane, address, _ in places}
        for lane in range(lanes):
            lane_words = (model.TAPS_PER_SET - 1 - lane) // lanes // 6 + 1
            for address in range(model.MEMORY_WORDS):
                assert ((lane, address) in used) == (address % 64 < lane_words)
                assert image[lane][address] >> 120 == 0
        print(f"  {lanes} lanes: {words} words per set")


def test_lanes_do_not_change_outputs():
    rng = random.Random(9)
    taps = [[(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(model.TAPS_PER_SET)]
            for _ in range(model.SETS)]
    noise = [[rng.randrange(1 << 32) for _ in range(256)] for _ in range(4)]
    values = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(144)]
    words = []
    for lanes in (6, 7, 8):
        run = model.JayapuraEqModel(lanes, taps, noise, 0xF)
        words.append([w["word"] for w in run.run(minislot_elements(0, 1, 17, 2, values, set(range(0, 144, 12))))])
    assert words[0] == words[1] == words[2] and len(words[0]) == 132


# Framing and status

def test_framing_rules():
    taps = one_tap_table(256, 0)
    run = model.JayapuraEqModel(tap_table=taps, noise=noise_with(1, 3, 64, 4096), wset_enable=0xF)
    stream = []

    # stray element: F1
    stream.append((0, False, False, False, 0, 0, 0, 5, 5))

    # open minislot cut by a new first: F2
    stream += minislot_elements(10, 1, 3, 0, [(100, 0)] * 4, {0})[:3]
    stream += minislot_elements(20, 1, 3, 0, [(1000, 0), (50, 60)], {0})

    # 145 elements: F3, then the rest up to last ignored
    stream += minislot_elements(400, 1, 3, 0, [(7, 7)] * 150, {0})
    stream += minislot_elements(700, 1, 3, 0, [(7, 7)] * 145, {0})

    # 13 pilots: F4, one output
    stream += minislot_elements(1000, 1, 3, 0, [(9, 9)] * 14, set(range(13)))

    # no pilot: F5
    stream += minislot_elements(1400, 1, 3, 0, [(9, 9)] * 2, set())

    # all pilots: no output
    stream += minislot_elements(1800, 1, 3, 0, [(9, 9)] * 3, {0, 1, 2})

    words = run.run(stream)
    assert run.counters["FRAMING_ERRORS"] == 4
    assert run.counters["MINISLOTS"] == 7
    assert run.counters["PILOT_OVERFLOWS"] == 1
    assert run.counters["OVERRUN_DROPS"] == 0
    assert len(words) == 1 + 1 + 2
    assert words[0]["h_i"] == 1000 * 256 // 512 and words[0]["out_tag"] == 0b1001101
    assert words[1]["position"] == 13
    assert all(w["out_i"] == 0 and w["out_scale"] == 0 for w in words[2:])
    assert [w["out_tag"] >> 6 for w in words[2:]] == [0, 1]


def test_later_fields_ignored_and_disabled_set():
    taps = one_tap_table(256, 0)
    run = model.JayapuraEqModel(tap_table=taps, noise=noise_with(2, 0x5A, 0, 65535), wset_enable=0x7)
    stream = minislot_elements(0, 2, 0x5A, 1, [(1024, 0), (1024, -512)], {0})
    stream[1] = stream[1][:4] + (3, 0x11, 3) + stream[1][7:]
    words = run.run(stream)
    assert (words[0]["out_i"], words[0]["out_q"], words[0]["out_tag"]) == (8192, -4096, 0b1101010)

    stream = minislot_elements(300, 2, 0x5A, 3, [(1024, 0), (1024, -512)], {0})
    words = run.run(stream)
    assert (words[0]["out_i"], words[0]["out_q"], words[0]["out_scale"]) == (0, 0, 0)
    assert run.counters["DISABLED_SET"] == 1


def test_overrun():
    # Full minislots with no gap: every second one finds the previous one still
    # waiting for its copy to the lanes, at every lane count.
    for lanes in (6, 7, 8):
        run = model.JayapuraEqModel(lanes, one_tap_table(256, 0), None, 0xF)
        stream = []
        for n in range(4):
            stream += minislot_elements(144 * n, 0, n, 0, [(5, 5)] * 144, {0})
        words = run.run(stream)
        assert run.counters["MINISLOTS"] == 2
        assert run.counters["OVERRUN_DROPS"] == 2
        assert [entry["index"] for entry in run.minislot_log] == [0, 2]
        assert len(words) == 2 * 143

    run = model.JayapuraEqModel(6, one_tap_table(256, 0), None, 0xF)
    stream = []
    for n in range(20):
        stream += minislot_elements(288 * n, n % 4, n, 0, [(5, 5)] * 144, {0})
    run.run(stream)
    assert run.counters["OVERRUN_DROPS"] == 0
    latencies = {entry["latency"] for entry in run.minislot_log}
    assert latencies == {305}
    assert model.latency_limit(6) == 310 and model.latency_limit(7) == 268 and model.latency_limit(8) == 238


def test_overrun_boundary():
    # A first element is judged one cycle after it is at the port, and is taken
    # only if the waiting minislot has started estimation by then.
    for second, dropped in ((144, 1), (145, 0)):
        run = model.JayapuraEqModel(6, one_tap_table(256, 0), None, 0xF)
        stream = minislot_elements(0, 0, 0, 0, [(5, 5)] * 144, {0})
        stream += minislot_elements(second, 0, 1, 0, [(5, 5)] * 2, {0})
        run.run(stream)
        assert run.minislot_log[0]["start"] == 146
        assert run.counters["OVERRUN_DROPS"] == dropped

    # A one-element minislot waits for its noise entry and starts 5 cycles after it arrives
    for second, dropped in ((3, 1), (4, 0)):
        run = model.JayapuraEqModel(6, one_tap_table(256, 0), None, 0xF)
        stream = minislot_elements(0, 0, 0, 0, [(5, 5)], set())
        stream += minislot_elements(second, 0, 1, 0, [(5, 5)] * 2, {0})
        run.run(stream)
        assert run.minislot_log[0]["start"] == 5
        assert run.counters["OVERRUN_DROPS"] == dropped

    for third, dropped in ((432, 1), (433, 0)):
        run = model.JayapuraEqModel(6, one_tap_table(256, 0), None, 0xF)
        stream = minislot_elements(0, 0, 0, 0, [(5, 5)] * 144, {0})
        stream += minislot_elements(145, 0, 1, 0, [(5, 5)] * 144, {0})
        stream += minislot_elements(third, 0, 2, 0, [(5, 5)] * 3, {0})
        run.run(stream)
        assert run.minislot_log[1]["start"] == 434
        assert run.counters["OVERRUN_DROPS"] == dropped


def test_registers_and_refusal():
    run = model.JayapuraEqModel(7)
    assert run.register_read(0x00) == (model.STATUS_DONE, 0x4A452007)
    assert run.register_write(0x00, 1) == model.STATUS_BAD_COMMAND
    assert run.register_write(0x16, 1) == model.STATUS_BAD_COMMAND
    assert run.register_read(0x02) == (model.STATUS_BAD_COMMAND, 0)
    assert run.register_write(0x01, 0xFFFFFFF5) == model.STATUS_DONE
    assert run.register_read(0x01) == (model.STATUS_DONE, 0x5)
    assert run.weight_write(3, 0x05, 1) == model.STATUS_SET_BUSY
    assert run.weight_write(3, 0x45, 1) == model.STATUS_DONE
    assert run.weight_write(7, 0x45, 1) == model.STATUS_BAD_COMMAND
    assert run.register_read(0x15) == (model.STATUS_DONE, 1)
    assert run.register_read(0x16) == (model.STATUS_DONE, (1 << 11) | (3 << 8) | 0x05)
    assert run.register_write(0x15, 0) == model.STATUS_DONE
    assert run.register_read(0x15) == (model.STATUS_DONE, 0)
    for _ in range(70000):
        run.count("MINISLOTS")
    assert run.register_read(0x10) == (model.STATUS_DONE, 0xFFFF)


# Revision and event register

def test_id_revision():
    for lanes in (6, 7, 8):
        run = model.JayapuraEqModel(lanes)
        assert run.register_read(0x00) == (model.STATUS_DONE, 0x4A452000 | lanes)
    # stepping C0: base C (high nibble 2), revision 0 on that base
    assert model.REVISION == 0x20


def event_stream(cycle):
    # stray element: F1, bit 0
    stream = [(cycle, False, False, False, 0, 0, 0, 5, 5)]

    # one-element minislot, then a first element 3 cycles later: F6, bit 1
    stream += minislot_elements(cycle + 10, 0, 1, 0, [(5, 5)], set())
    stream += minislot_elements(cycle + 13, 0, 2, 0, [(5, 5)], set())

    # 13 pilots: bit 2
    stream += minislot_elements(cycle + 300, 1, 3, 0, [(9, 9)] * 14, set(range(13)))

    # disabled set: bit 3
    stream += minislot_elements(cycle + 600, 2, 4, 3, [(9, 9)], {0})
    return stream


def test_events_register():
    run = model.JayapuraEqModel(6, one_tap_table(256, 0), None, 0x1)
    assert run.register_read(0x17) == (model.STATUS_DONE, 0)
    run.run(event_stream(0))
    assert run.register_read(0x17) == (model.STATUS_DONE, 0x0F)
    assert run.weight_write(2, 0x07, 1, 900) == model.STATUS_SET_BUSY
    assert run.register_read(0x17) == (model.STATUS_DONE, 0x1F)
    assert [run.counters[name] for name in model.EVENT_BITS] == [1, 1, 1, 1, 1]

    # bits 31:5 are neither written nor read
    assert run.register_write(0x17, 0xFFFFFFE0) == model.STATUS_DONE
    assert run.register_read(0x17) == (model.STATUS_DONE, 0x1F)

    # one bit cleared while the others stay, counters untouched
    assert run.register_write(0x17, 0x04) == model.STATUS_DONE
    assert run.register_read(0x17) == (model.STATUS_DONE, 0x1B)
    assert run.register_write(0x17, 0x11) == model.STATUS_DONE
    assert run.register_read(0x17) == (model.STATUS_DONE, 0x0A)
    assert run.counters["PILOT_OVERFLOWS"] == 1 and run.counters["REFUSED_WRITES"] == 1
    assert run.register_write(0x17, 0x1F) == model.STATUS_DONE
    assert run.register_read(0x17) == (model.STATUS_DONE, 0)

    # a counter clear leaves the event bits alone
    run.run(event_stream(2000))
    assert run.register_write(0x11, 0) == model.STATUS_DONE
    assert run.register_read(0x17) == (model.STATUS_DONE, 0x0F)

    # 0x19 stays unmapped
    assert run.register_read(0x19) == (model.STATUS_BAD_COMMAND, 0)
    assert run.register_write(0x19, 1) == model.STATUS_BAD_COMMAND


def test_events_same_cycle():
    # A clear in the cycle of an event keeps the bit, a clear one cycle later removes it
    for clear_offset, kept in ((0, 0x0F), (1, 0)):
        run = model.JayapuraEqModel(6, one_tap_table(256, 0), None, 0x1)
        stream = event_stream(0)
        event_cycles = [stream[0][0], stream[2][0], stream[3 + 12][0], stream[-1][0]]
        run.run(stream)
        assert run.register_read(0x17) == (model.STATUS_DONE, 0x0F)
        for bit, cycle in enumerate(event_cycles):
            assert run.event_cycle[bit] == cycle
            assert run.register_write(0x17, 1 << bit, cycle + clear_offset) == model.STATUS_DONE
        assert run.register_read(0x17) == (model.STATUS_DONE, kept)

    # refused writes are bridge accesses, so the clear comes in a later cycle
    run = model.JayapuraEqModel(6, None, None, 0x1)
    run.weight_write(0, 0x00, 1, 100)
    run.register_write(0x17, 0x10, 101)
    assert run.register_read(0x17) == (model.STATUS_DONE, 0)
    run.register_write(0x17, 0x10, 200)
    run.weight_write(0, 0x00, 1, 201)
    assert run.register_read(0x17) == (model.STATUS_DONE, 0x10)


def test_events_while_saturated():
    run = model.JayapuraEqModel(6)
    for cycle in range(70000):
        run.count("FRAMING_ERRORS", cycle)
    assert run.counters["FRAMING_ERRORS"] == model.COUNTER_MAX
    run.register_write(0x17, 0x01, 70000)
    assert run.register_read(0x17) == (model.STATUS_DONE, 0)
    run.run([(70001, False, False, False, 0, 0, 0, 1, 1)])
    assert run.register_read(0x11) == (model.STATUS_DONE, model.COUNTER_MAX)
    assert run.register_read(0x17) == (model.STATUS_DONE, 0x01)


# Counter freeze

def counter_values(run):
    return [run.register_read(address)[1] for address in sorted(model.COUNTERS)]


def test_freeze_register():
    run = model.JayapuraEqModel(6)
    assert run.register_read(0x18) == (model.STATUS_DONE, 0)
    assert run.register_write(0x18, 0xFFFFFFFE) == model.STATUS_DONE
    assert run.register_read(0x18) == (model.STATUS_DONE, 0)
    assert run.register_write(0x18, 0xFFFFFFFF) == model.STATUS_DONE
    assert run.register_read(0x18) == (model.STATUS_DONE, 1)
    assert run.register_write(0x18, 0x2) == model.STATUS_DONE
    assert run.register_read(0x18) == (model.STATUS_DONE, 0)

    # the next address stays unmapped
    assert run.register_read(0x19) == (model.STATUS_BAD_COMMAND, 0)
    assert run.register_write(0x19, 1) == model.STATUS_BAD_COMMAND

    # a core reset clears it
    run.register_write(0x18, 1)
    run.core_reset(0)
    assert run.register_read(0x18) == (model.STATUS_DONE, 0)


def test_freeze_snapshot():
    # Counters hold while frozen, EVENTS and LAST_REFUSED follow, and counting resumes after
    run = model.JayapuraEqModel(6, one_tap_table(256, 0), None, 0x1)
    run.run(event_stream(0))
    run.weight_write(2, 0x07, 1, 900)
    snapshot = counter_values(run)
    assert snapshot == [3, 1, 1, 1, 1, 1]
    run.register_write(0x17, 0x1F, 950)
    assert run.register_write(0x18, 1, 960) == model.STATUS_DONE

    run.run(event_stream(1000))
    assert run.weight_write(3, 0x09, 1, 1900) == model.STATUS_SET_BUSY
    assert counter_values(run) == snapshot
    assert run.register_read(0x17) == (model.STATUS_DONE, 0x1F)
    assert run.register_read(0x16) == (model.STATUS_DONE, (0b01 << 11) | (3 << 8) | 0x09)

    # the events of the freeze are not counted once it ends
    assert run.register_write(0x18, 0, 2000) == model.STATUS_DONE
    assert counter_values(run) == snapshot
    run.run(event_stream(3000))
    run.weight_write(2, 0x07, 1, 3900)
    assert counter_values(run) == [count + add for count, add in zip(snapshot, [3, 1, 1, 1, 1, 1])]


def test_freeze_clear():
    # A clear while frozen leaves 0 whether the event of its cycle comes first or second
    for clear_first in (True, False):
        run = model.JayapuraEqModel(6)
        for cycle in range(10):
            run.count("FRAMING_ERRORS", cycle)
        run.register_write(0x17, 0x01, 20)
        run.register_write(0x18, 1, 30)
        if clear_first:
            run.register_write(0x11, 0, 40)
        run.run([(40, False, False, False, 0, 0, 0, 1, 1)])
        if not clear_first:
            run.register_write(0x11, 0, 40)
        assert run.register_read(0x11) == (model.STATUS_DONE, 0)
        assert run.register_read(0x17) == (model.STATUS_DONE, 0x01)

        # it stays 0 through more events and after the freeze ends
        run.run([(cycle, False, False, False, 0, 0, 0, 1, 1) for cycle in range(50, 60)])
        run.register_write(0x18, 0, 70)
        assert run.register_read(0x11) == (model.STATUS_DONE, 0)
        run.run([(80, False, False, False, 0, 0, 0, 1, 1)])
        assert run.register_read(0x11) == (model.STATUS_DONE, 1)


def test_freeze_saturated_and_outputs():
    # A saturated counter stays saturated, and the freeze changes no output word
    run = model.JayapuraEqModel(6)
    for cycle in range(70000):
        run.count("MINISLOTS", cycle)
    run.register_write(0x18, 1)
    run.count("MINISLOTS", 70001)
    assert run.register_read(0x10) == (model.STATUS_DONE, model.COUNTER_MAX)

    rng = random.Random(13)
    taps = [[(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(model.TAPS_PER_SET)]
            for _ in range(model.SETS)]
    noise = [[rng.randrange(1 << 32) for _ in range(256)] for _ in range(4)]
    values = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(60)]
    words = []
    for freeze in (0, 1):
        run = model.JayapuraEqModel(6, taps, noise, 0x3)
        run.register_write(0x18, freeze)
        stream = minislot_elements(0, 1, 17, 1, values, set(range(0, 60, 5)))
        stream += minislot_elements(300, 2, 18, 2, values[:8], {0})
        words.append([w["word"] for w in run.run(stream)])
        assert run.counters["MINISLOTS"] == 2 * (1 - freeze)
        assert run.counters["DISABLED_SET"] == 1 - freeze
        assert run.events == 0x08
    assert words[0] == words[1] and len(words[0]) == 48 + 7


def test_core_reset():
    # A core reset in mid-traffic clears every register, and the minislot cut by it gives nothing
    run = model.JayapuraEqModel(6, one_tap_table(256, 0), None, 0x1)
    run.run(event_stream(0))
    run.weight_write(2, 0x07, 1, 900)
    stream = minislot_elements(1000, 0, 5, 0, [(7, 7)] * 40, {0})
    words = run.run(stream)
    assert len(words) == 39
    assert run.register_read(0x17) == (model.STATUS_DONE, 0x1F)
    before = len(run.outputs)
    run.core_reset(words[10]["cycle"])
    assert len(run.outputs) == before - 28
    assert run.outputs[-1] is words[10]
    assert run.register_read(0x17) == (model.STATUS_DONE, 0)
    assert run.register_read(0x01) == (model.STATUS_DONE, 0)
    assert all(run.register_read(address) == (model.STATUS_DONE, 0) for address in model.COUNTERS)
    assert run.register_read(0x16) == (model.STATUS_DONE, 0)

    # a write held through the reset is refused after it, and already shows in 0x15, 0x16 and bit 4
    assert run.refuse_stale_write(0b10, 1, 92) == model.STATUS_NOT_SERVED
    assert run.register_read(0x15) == (model.STATUS_DONE, 1)
    assert run.register_read(0x16) == (model.STATUS_DONE, (0b10 << 11) | (1 << 8) | 92)
    assert run.register_read(0x17) == (model.STATUS_DONE, 0x10)

    # the input waits for a first element, and traffic is served again
    words = run.run([(5000, False, True, False, 0, 0, 0, 1, 1)])
    assert words == [] and run.counters["FRAMING_ERRORS"] == 1
    run.register_write(0x01, 1)
    words = run.run(minislot_elements(5300, 0, 6, 0, [(7, 7)] * 4, {0}))
    assert len(words) == 3


# Run without pytest

def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        print(f"running {name}", flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}", flush=True)
    print(f"{len(tests) - failed} of {len(tests)} checks passed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
