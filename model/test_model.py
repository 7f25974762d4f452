# -----------------------------------------------------------------------------
# test_model.py    Unit tests of the reference model
# -----------------------------------------------------------------------------

import filecmp
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ffe_model as m
import gen_vectors

H, I, D, R = m.HOLD, m.INCREMENT, m.DECREMENT, m.COMMAND_RESERVED
INVERSE_GRAY = {g: b for b, g in enumerate(m.GRAY)}


def taps_with(values, count=m.TAPS):
    """Preset set with c(k) replaced from a {k: value} map."""
    taps = m.preset_taps(count)
    for k, value in values.items():
        taps[k + m.PRE_CURSORS] = value
    return taps


def request(**values):
    names = ("m3", "m2", "m1", "c0", "p1")
    return m.make_request([values.get(name, H) for name in names])


def serial_prbs(order, count):
    lags = m.PrbsGenerator.FEEDBACK[order]
    state = (1 << order) - 1
    bits = []
    for _ in range(count):
        value = 0
        for lag in lags:
            value ^= (state >> (lag - 1)) & 1
        state = ((state << 1) | value) & ((1 << order) - 1)
        bits.append(value)
    return bits


def word_bits(words):
    bits = []
    for word in words:
        for level in m.unpack_symbols(word):
            pair = INVERSE_GRAY[level]
            bits += [pair >> 1, pair & 1]
    return bits


# -----------------------------------------------------------------------------
# Symbol sources
# -----------------------------------------------------------------------------

class SymbolSourceTest(unittest.TestCase):
    def test_gray_map(self):
        self.assertEqual([m.gray_map(b) for b in range(4)], [0, 1, 3, 2])

    def test_precoder_hand_case(self):
        precoder = m.Precoder()
        levels = m.unpack_symbols(precoder.word(m.pack_symbols([0, 1, 2, 3] + [0] * 92)))
        self.assertEqual(levels[:4], [0, 1, 2, 0])

    def test_precoder_memory_across_words(self):
        rng = random.Random(11)
        words = [rng.getrandbits(m.WORD_BITS) for _ in range(4)]
        precoder = m.Precoder()
        levels = [s for w in words for s in m.unpack_symbols(precoder.word(w))]
        gray = [m.gray_map(b) for w in words for b in m.unpack_symbols(w)]
        previous = 0
        for n, y in enumerate(levels):
            self.assertEqual((y + previous) % 4, gray[n], n)
            previous = y

    def test_precoder_disabled_holds_zero(self):
        precoder = m.Precoder()
        precoder.word(m.pack_symbols([0] * 95 + [1]))
        self.assertEqual(precoder.memory, 1)
        plain = precoder.word(m.pack_symbols([2] * 96), enable=False)
        self.assertEqual(plain, m.pack_symbols([3] * 96))
        self.assertEqual(precoder.memory, 0)
        first = m.unpack_symbols(precoder.word(m.pack_symbols([1] * 96)))[0]
        self.assertEqual(first, 1)

    def test_prbs_against_serial_register(self):
        for order in (13, 31):
            words = m.prbs_words(order, 64)
            self.assertEqual(word_bits(words), serial_prbs(order, 64 * m.WORD_BITS), order)

    def test_prbs_recurrences_bit_by_bit(self):
        for order, lags in ((13, (1, 2, 12, 13)), (31, (28, 31))):
            bits = [1] * order + word_bits(m.prbs_words(order, 64))
            for n in range(order, len(bits)):
                expected = 0
                for lag in lags:
                    expected ^= bits[n - lag]
                self.assertEqual(bits[n], expected, (order, n))

    def test_prbs13_first_bits_and_period(self):
        bits = serial_prbs(13, 3 * 8191)
        self.assertEqual(bits[:2], [0, 1])
        self.assertEqual(bits[:8191], bits[8191:16382])
        self.assertEqual(sum(bits[:8191]), 4096)

    def test_source_switch_restarts(self):
        source = m.SymbolSource([11, 22, 33], pattern_last=1)
        expected = m.prbs_words(13, 2)
        self.assertEqual(source.word(0, m.SOURCE_PRBS13), expected[0])
        self.assertEqual(source.word(0, m.SOURCE_PRBS13), expected[1])
        sent = [source.word(0, m.SOURCE_PATTERN) for _ in range(5)]
        self.assertEqual(sent, [11, 22, 11, 22, 11])
        source.word(0, m.SOURCE_PCS)
        self.assertEqual(source.word(0, m.SOURCE_PRBS13), expected[0])
        self.assertEqual(source.word(0, m.SOURCE_PATTERN), 11)

    def test_pattern_memory_split(self):
        word = random.Random(3).getrandbits(m.WORD_BITS)
        parts = m.pattern_memory_words(word)
        self.assertEqual(m.pattern_word(parts), word)
        self.assertEqual(parts[1] & 3, m.unpack_symbols(word)[32])


# -----------------------------------------------------------------------------
# Filter, quantizer and slots
# -----------------------------------------------------------------------------

class FilterTest(unittest.TestCase):
    def test_preset_codes(self):
        taps = m.preset_taps()
        for level, code in zip(range(4), (110, 122, 134, 146)):
            word = m.pack_symbols([level] * 96)
            self.assertEqual(m.filter_codes(word, word, word, taps), [code] * 96)

    def test_terms(self):
        self.assertEqual(m.tap_terms(96), [-288, -96, 96, 288])
        self.assertEqual(m.tap_terms(-128), [384, 128, -128, -384])
        bus = m.term_bus(m.preset_taps())
        main = m.unpack_fields(bus >> (40 * 4), 10, 4, signed=True)
        self.assertEqual(main, [-288, -96, 96, 288])
        self.assertEqual(bus & ((1 << 160) - 1), 0)

    def test_quantizer(self):
        cases = {0: 128, 7: 128, 8: 129, -8: 128, -9: 127, -24: 127, -25: 126,
                 2022: 254, 2024: 255, 2040: 255, 4000: 255,
                 -2040: 1, -2042: 0, -2056: 0, -2058: 0, -4000: 0}
        for total, code in cases.items():
            self.assertEqual(m.quantize(total), code, total)

    def test_stream_against_direct_sum(self):
        rng = random.Random(5)
        taps = [rng.randrange(-128, 128) for _ in range(m.TAPS)]
        words = [rng.getrandbits(m.WORD_BITS) for _ in range(6)]
        flat = [m.LEVELS[s] for w in words for s in m.unpack_symbols(w)]
        codes = m.filter_stream(words, taps)
        shifts = range(-m.PRE_CURSORS, m.TAPS - m.PRE_CURSORS)
        for j in range(1, 5):
            for n in range(96):
                position = 96 * j + n
                total = sum(taps[k + m.PRE_CURSORS] * flat[position - k] for k in shifts)
                self.assertEqual(codes[j - 1][n], m.quantize(total), (j, n))

    def test_window_edges(self):
        taps = [1] * m.TAPS
        base = [0, 0, 0]

        def changed(word_index, symbol):
            words = list(base)
            words[word_index] = m.pack_symbols([3 if i == symbol else 0 for i in range(96)])
            before = m.filter_sums(*base, taps)
            after = m.filter_sums(*words, taps)
            return [n for n in range(96) if before[n] != after[n]]

        post_cursors = m.TAPS - 1 - m.PRE_CURSORS
        self.assertEqual(changed(0, 95 - post_cursors), [])
        self.assertEqual(changed(0, 96 - post_cursors), [0])
        self.assertEqual(changed(0, 95), list(range(post_cursors)))
        self.assertEqual(changed(2, 0), list(range(96 - m.PRE_CURSORS, 96)))
        self.assertEqual(changed(2, m.PRE_CURSORS - 1), [95])
        self.assertEqual(changed(2, m.PRE_CURSORS), [])

    def test_slot_codes(self):
        for code in range(256):
            slot = m.encode_slot(code)
            self.assertEqual(m.decode_slot(slot), code)
            self.assertEqual(bin(slot >> 5).count("1"), code >> 5)
        self.assertEqual(m.encode_slot(0x20), 0x020)
        self.assertEqual(m.encode_slot(0xFF), 0xFFF)
        with self.assertRaises(ValueError):
            m.decode_slot(0x040)

    def test_slot_order(self):
        self.assertEqual([m.slot_symbol(s) for s in (0, 1, 7, 8, 9, 95)], [0, 12, 84, 1, 13, 95])
        self.assertEqual(sorted(m.slot_symbol(s) for s in range(96)), list(range(96)))
        codes = list(range(96))
        ser = m.serializer_word(codes)
        self.assertEqual(m.serializer_codes(ser), codes)
        self.assertEqual(m.decode_slot((ser >> 12) & 0xFFF), 12)
        self.assertEqual(m.capture_lanes(codes)[0], 0x2418_0C00)


# -----------------------------------------------------------------------------
# Training engine
# -----------------------------------------------------------------------------

class TrainingTest(unittest.TestCase):
    def check(self, taps, req, result, mask=None, swing_max=m.SWING_MAX_INIT,
              eye_min=m.EYE_MIN_INIT, **options):
        status, after = m.train(req, taps, swing_max, eye_min, **options)
        fields = m.parse_status(status)
        self.assertEqual(m.RESULT_NAMES[fields.result], result)
        if mask is not None:
            self.assertEqual(fields.mask, mask)
        self.assertEqual(status & 0x700, 0)
        return after

    def test_review_eye_case(self):
        taps = taps_with({0: 90, -1: -15, 1: -15})
        self.assertEqual(m.eye(taps), 0)
        self.assertEqual(m.swing(taps), 120)
        self.check(taps, request(m1=D), "EYE", 0b00100, eye_min=0)
        self.check(taps, request(m1=I), "UPDATED", 0b00100, eye_min=0)

    def test_range_case(self):
        taps = taps_with({0: 127})
        after = self.check(taps, request(c0=I), "RANGE", 0b01000)
        self.assertEqual(after, taps)

    def test_swing_recovery(self):
        taps = taps_with({-4: 10, -1: -40, 1: -60, 2: 54})
        self.assertEqual(m.swing(taps), 260)
        after = self.check(taps, request(p1=I), "UPDATED", swing_max=250)
        self.assertEqual(m.swing(after), 259)
        self.check(taps, request(m1=D), "SWING", 0b00100, swing_max=250)
        self.check(taps, request(m1=I, p1=D), "UPDATED", swing_max=250)

    def test_eye_recovery(self):
        taps = taps_with({0: 90, -1: -15, 1: -15})
        self.check(taps, request(m1=I), "UPDATED", eye_min=10)
        self.check(taps, request(p1=D), "EYE", eye_min=10)
        self.check(taps, request(m1=I, p1=D), "UPDATED", eye_min=10)

    def test_sixteen_tap_eye_extreme(self):
        values = {k: -128 for k in (-4, -3, -2, -1, 2, 3, 4, 5, 6, 7)}
        values.update({0: 0, 1: 85})
        taps = taps_with(values, count=16)
        self.assertEqual(m.eye(taps), -4095)
        self.check(taps, request(p1=I), "EYE", eye_min=-4095, tap_count=16)

        # a 13-bit eye wraps to +4094 and lets the step through
        self.check(taps, request(p1=I), "UPDATED", eye_min=-4095, tap_count=16, eye_bits=13)

    def test_sixteen_tap_eye_floor(self):
        taps = [-128] * 16
        self.assertEqual(m.eye(taps), -5888)
        self.assertEqual(m.swing(taps), 2048)

    def test_preset_ignores_commands(self):
        taps = taps_with({-4: 3, -3: 5, 0: 40, 1: -2, 3: 7})
        for req in (m.make_request(preset=1), 0x7FF, 0x400 | 0x3FF):
            after = self.check(taps, req, "PRESET", 0b11001)
            self.assertEqual(after, taps_with({-4: 3, 3: 7}))

    def test_preset_limits(self):
        taps = taps_with({0: 80, 2: 40})
        self.assertEqual(m.swing(taps), 120)
        after = self.check(taps, m.make_request(preset=1), "SWING", 0b01000, swing_max=120)
        self.assertEqual(after, taps)
        self.check(taps, m.make_request(preset=1), "PRESET", 0b01000, swing_max=136)

        taps = taps_with({0: 110, 2: 40})
        self.assertEqual(m.eye(taps), -10)
        after = self.check(taps, m.make_request(preset=1), "EYE", 0b01000, eye_min=-10)
        self.assertEqual(after, taps)

        taps = taps_with({-4: 3, -3: 5, 0: 40, 1: -2, 3: 7})
        self.check(taps, m.make_request(preset=1), "SWING", 0b11001, swing_max=0)
        self.check(taps, m.make_request(preset=1), "PRESET", 0b11001, swing_max=106)

    def test_check_order(self):
        taps = taps_with({0: 90, -1: -15, 1: -15, -3: 127})
        self.check(taps, request(m3=I, m2=R), "RESERVED", 0b00010)
        self.check(taps, request(m3=I, m1=D), "RANGE", 0b00001, swing_max=0, eye_min=8191)
        self.check(taps, request(m1=D), "SWING", swing_max=m.swing(taps), eye_min=m.eye(taps))

    def test_hold_is_updated(self):
        taps = [-128] * m.TAPS
        self.check(taps, request(), "UPDATED", 0, swing_max=0, eye_min=8191)

    def test_status_tag(self):
        status, _ = m.train(m.make_request([D, H, H, H, H], tag=1), taps_with({-3: -128}))
        self.assertEqual(status, 0x80A)

    def test_ring_apply_and_preset(self):
        pending = taps_with({-3: 9, 0: 50, 2: 4})
        shadow = [j + 1 for j in range(m.TAPS)]
        applied = m.ring_apply(pending, shadow)
        self.assertEqual(applied[1:6], pending[1:6])
        self.assertEqual(applied[0], 1)
        self.assertEqual(applied[6:], shadow[6:])
        self.assertEqual(m.ring_preset(applied)[1:6], [0, 0, 0, 96, 0])

    def test_limits_word(self):
        self.assertEqual(m.limits_word(m.SWING_MAX_INIT, m.EYE_MIN_INIT), 0x2000_1FFF)
        self.assertEqual(m.limits_word(250, -1), 0x3FFF_00FA)


# -----------------------------------------------------------------------------
# Ring packets
# -----------------------------------------------------------------------------

class RingTest(unittest.TestCase):
    def test_header_fields(self):
        word = m.encode_header(0x0025, tag=0xA5, status=3, hop=9, op=m.OP_WRITE)
        self.assertEqual(word, 0x0025 | 0xA5 << 16 | 3 << 24 | 9 << 26 | 1 << 30)
        self.assertEqual(m.decode_header(word), m.RingHeader(0x25, 0xA5, 3, 9, 1))

    def test_routing(self):
        write = m.encode_header(0x10, tag=7, hop=2, op=m.OP_WRITE)
        action, header, data = m.route_packet(write, 0x55)
        self.assertEqual((action, m.decode_header(header).hop, data), ("forward", 1, 0x55))
        response = m.encode_header(0x10, tag=7, hop=5, op=m.OP_RESPONSE)
        self.assertEqual(m.route_packet(response, 1), ("forward", response, 1))
        read = m.encode_header(0x0, tag=3, op=m.OP_READ)
        self.assertEqual(m.route_packet(read, 0)[0], "execute")

    def test_responses(self):
        read = m.encode_header(0x0, tag=3, hop=0, op=m.OP_READ)
        header, data = m.response_packet(read, m.STATUS_OK, 0xFFE0_010C)
        self.assertEqual(m.decode_header(header), m.RingHeader(0, 3, 0, 0, m.OP_RESPONSE))
        self.assertEqual(data, 0xFFE0_010C)
        write = m.encode_header(0x1, tag=4, op=m.OP_WRITE)
        self.assertEqual(m.response_packet(write, m.STATUS_OK, 99)[1], 0)
        reserved = m.encode_header(0x1, tag=5, op=m.OP_RESERVED)
        header, data = m.response_packet(reserved, m.STATUS_OK, 99)
        self.assertEqual((m.decode_header(header).status, data), (m.STATUS_ERROR, 0))
        header, data = m.response_packet(read, m.STATUS_BUSY, 99)
        self.assertEqual((m.decode_header(header).status, data), (m.STATUS_BUSY, 0))


# -----------------------------------------------------------------------------
# Golden vectors
# -----------------------------------------------------------------------------

class VectorTest(unittest.TestCase):
    def test_vectors_current(self):
        with tempfile.TemporaryDirectory() as directory:
            gen_vectors.generate(directory)
            names = sorted(os.listdir(directory))
            match, mismatch, errors = filecmp.cmpfiles(
                directory, gen_vectors.DEFAULT_OUTPUT, names, shallow=False)
            self.assertEqual(mismatch + errors, [])

    def test_vector_shapes(self):
        cases = len(gen_vectors.training_cases())
        expected = {"prbs13q.hex": (64, 48), "prbs31q.hex": (64, 48),
                    "precode_in.hex": (32, 48), "precode_out.hex": (32, 48),
                    "fir_taps.hex": (m.TAPS, 2), "fir_levels.hex": (34, 48),
                    "fir_codes.hex": (32, 192), "training.hex": (cases, 16),
                    "training_sets.hex": (2 * cases, 2 * m.TAPS),
                    "training_after.hex": (cases, 2 * m.TAPS)}
        for name, (lines, digits) in expected.items():
            with open(os.path.join(gen_vectors.DEFAULT_OUTPUT, name)) as handle:
                values = [line.strip() for line in handle if not line.startswith("//")]
            self.assertEqual(len(values), lines, name)
            self.assertTrue(all(len(v) == digits for v in values), name)

    def test_training_files_agree(self):
        def read(name):
            with open(os.path.join(gen_vectors.DEFAULT_OUTPUT, name)) as handle:
                return [int(line, 16) for line in handle if not line.startswith("//")]

        cases, sets, afters = read("training.hex"), read("training_sets.hex"), read("training_after.hex")
        self.assertEqual(len(sets), 2 * len(cases))
        for index, line in enumerate(cases):
            taps = m.unpack_fields(sets[2 * index], 8, m.TAPS, signed=True)
            limits = sets[2 * index + 1]
            status, after = m.train(line & 0xFFF, taps, limits & 0x1FFF,
                                    m.to_signed(limits >> 16, 14))
            self.assertEqual(status, (line >> 12) & 0xFFF, index)
            self.assertEqual(m.pack_fields(after, 8), afters[index], index)
            self.assertEqual(line >> 24, 0)


if __name__ == "__main__":
    unittest.main()
