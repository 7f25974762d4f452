# -----------------------------------------------------------------------------
# ffe_model.py    Reference model of the equalizer and training engine
# -----------------------------------------------------------------------------

from collections import namedtuple

TAPS           = 16
PRE_CURSORS    = 4
WORD_SYMBOLS   = 96
WORD_BITS      = 192
TILES          = 8
TILE_SYMBOLS   = 12
LEVELS         = (-3, -1, 1, 3)
GRAY           = (0, 1, 3, 2)
PRESET_MAIN    = 96
TERM_BITS      = 10
SUM_BITS       = 14
SWING_BITS     = 13
EYE_BITS       = 14
SWING_MAX_INIT = 0x1FFF
EYE_MIN_INIT   = -0x2000

SOURCE_PCS     = 0
SOURCE_PRBS13  = 1
SOURCE_PRBS31  = 2
SOURCE_PATTERN = 3


# -----------------------------------------------------------------------------
# Bit fields
# -----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def unpack_symbols(word, count=WORD_SYMBOLS):
    return [(word >> (2 * i)) & 3 for i in range(count)]


def pack_symbols(symbols):
    word = 0
    for i, symbol in enumerate(symbols):
        word |= (symbol & 3) << (2 * i)
    return word


def pack_fields(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= to_unsigned(value, width) << (width * i)
    return word


def unpack_fields(word, width, count, signed=False):
    values = [(word >> (width * i)) & ((1 << width) - 1) for i in range(count)]
    return [to_signed(v, width) for v in values] if signed else values


# -----------------------------------------------------------------------------
# Symbol sources
# -----------------------------------------------------------------------------

def gray_map(pcs_symbol):
    return GRAY[pcs_symbol]


def gray_word(pcs_word):
    return pack_symbols(gray_map(b) for b in unpack_symbols(pcs_word))


class Precoder:
    def __init__(self):
        self.memory = 0

    def word(self, pcs_word, enable=True):
        # Disabled precoder holds its memory at 0, so the first precoded
        # symbol after enabling uses y(-1) = 0.
        if not enable:
            self.memory = 0
            return gray_word(pcs_word)

        levels = []
        for symbol in unpack_symbols(pcs_word):
            self.memory = (gray_map(symbol) - self.memory) % 4
            levels.append(self.memory)
        return pack_symbols(levels)


class PrbsGenerator:
    FEEDBACK = {13: (1, 2, 12, 13), 31: (28, 31)}

    def __init__(self, order):
        self.order = order
        self.lags = self.FEEDBACK[order]
        self.restart()

    def restart(self):
        self.history = [1] * self.order

    def bit(self):
        value = 0
        for lag in self.lags:
            value ^= self.history[-lag]
        self.history.append(value)
        del self.history[0]
        return value

    def bits(self, count):
        return [self.bit() for _ in range(count)]

    def word(self):
        stream = self.bits(WORD_BITS)
        return pack_symbols(gray_map(2 * stream[2 * i] + stream[2 * i + 1])
                            for i in range(WORD_SYMBOLS))


def prbs_words(order, count):
    generator = PrbsGenerator(order)
    return [generator.word() for _ in range(count)]


def pattern_word(memory_words):
    # memory k holds symbols 32k to 32k+31 as 64 bits
    return sum(word << (64 * k) for k, word in enumerate(memory_words))


def pattern_memory_words(word):
    return [(word >> (64 * k)) & ((1 << 64) - 1) for k in range(3)]


class PatternSequencer:
    def __init__(self, words, last_index):
        self.words = list(words)
        self.last_index = last_index
        self.restart()

    def restart(self):
        self.address = 0

    def word(self):
        word = self.words[self.address]
        self.address = 0 if self.address == self.last_index else self.address + 1
        return word


class SymbolSource:
    """Word-by-word source select under CTRL.SOURCE and CTRL.PRECODE."""

    def __init__(self, pattern_words=None, pattern_last=0):
        self.precoder = Precoder()
        self.prbs = {SOURCE_PRBS13: PrbsGenerator(13), SOURCE_PRBS31: PrbsGenerator(31)}
        self.pattern = PatternSequencer(pattern_words or [0], pattern_last)
        self.source = SOURCE_PCS

    def word(self, pcs_word, source=SOURCE_PCS, precode=False):
        # Precoder runs on every PCS word, whichever source is selected.
        pcs_levels = self.precoder.word(pcs_word, precode)

        if source != self.source:
            if source in self.prbs:
                self.prbs[source].restart()
            elif source == SOURCE_PATTERN:
                self.pattern.restart()
            self.source = source

        if source in self.prbs:
            return self.prbs[source].word()
        if source == SOURCE_PATTERN:
            return self.pattern.word()
        return pcs_levels


# -----------------------------------------------------------------------------
# Filter
# -----------------------------------------------------------------------------

def preset_taps(count=TAPS):
    taps = [0] * count
    taps[PRE_CURSORS] = PRESET_MAIN
    return taps


def tap_terms(coefficient):
    return [level * coefficient for level in LEVELS]


def term_bus(taps):
    # tap j at bits 40j+39:40j, level index L at 10L+9 within it
    terms = [term for c in taps for term in tap_terms(c)]
    return pack_fields(terms, TERM_BITS)


def filter_window(previous_word, word, next_word, tap_count=TAPS):
    post_cursors = tap_count - 1 - PRE_CURSORS
    previous = unpack_symbols(previous_word)
    upcoming = unpack_symbols(next_word)
    return (previous[WORD_SYMBOLS - post_cursors:] + unpack_symbols(word)
            + upcoming[:PRE_CURSORS])


def filter_sums(previous_word, word, next_word, taps):
    window = filter_window(previous_word, word, next_word, len(taps))
    post_cursors = len(taps) - 1 - PRE_CURSORS
    sums = []
    for n in range(WORD_SYMBOLS):
        total = 0
        for j, c in enumerate(taps):
            k = j - PRE_CURSORS
            total += c * LEVELS[window[post_cursors + n - k]]
        assert -(1 << (SUM_BITS - 1)) <= total < (1 << (SUM_BITS - 1))
        sums.append(total)
    return sums


def quantize(total):
    q = (total + 8) >> 4
    q = max(-128, min(127, q))
    return q + 128


def filter_codes(previous_word, word, next_word, taps):
    return [quantize(s) for s in filter_sums(previous_word, word, next_word, taps)]


def filter_stream(words, taps):
    """Codes of output words 1 to len(words)-2."""
    return [filter_codes(words[j - 1], words[j], words[j + 1], taps)
            for j in range(1, len(words) - 1)]


# -----------------------------------------------------------------------------
# Slots and serializer order
# -----------------------------------------------------------------------------

def slot_symbol(slot):
    return TILE_SYMBOLS * (slot % TILES) + slot // TILES


def encode_slot(code):
    thermometer = 0
    for line in range(7):
        if (code >> 5) > line:
            thermometer |= 1 << line
    return (thermometer << 5) | (code & 0x1F)


def decode_slot(slot_value):
    thermometer = (slot_value >> 5) & 0x7F
    count = bin(thermometer).count("1")
    if thermometer != (1 << count) - 1:
        raise ValueError("slot 0x%03x is not a thermometer code" % slot_value)
    return (count << 5) | (slot_value & 0x1F)


def serializer_word(codes):
    return pack_fields([encode_slot(codes[slot_symbol(s)]) for s in range(WORD_SYMBOLS)], 12)


def serializer_codes(ser_data):
    codes = [0] * WORD_SYMBOLS
    for s, slot_value in enumerate(unpack_fields(ser_data, 12, WORD_SYMBOLS)):
        codes[slot_symbol(s)] = decode_slot(slot_value)
    return codes


def capture_lanes(codes):
    # lane l holds slots 4l to 4l+3, slot 4l in bits 7:0
    slot_codes = [codes[slot_symbol(s)] for s in range(WORD_SYMBOLS)]
    return [pack_fields(slot_codes[4 * lane:4 * lane + 4], 8) for lane in range(24)]


# -----------------------------------------------------------------------------
# Training engine
# -----------------------------------------------------------------------------

TRAINED_TAPS = 5
FIRST_TRAINED = 1

UPDATED, PRESET, RANGE, SWING, EYE, RESERVED = range(6)
RESULT_NAMES = ("UPDATED", "PRESET", "RANGE", "SWING", "EYE", "RESERVED")

HOLD, INCREMENT, DECREMENT, COMMAND_RESERVED = range(4)
STEP = {HOLD: 0, INCREMENT: 1, DECREMENT: -1}

Request = namedtuple("Request", "commands preset tag")
Status = namedtuple("Status", "result mask tag")


def make_request(commands=(HOLD,) * TRAINED_TAPS, preset=0, tag=0):
    word = 0
    for i, command in enumerate(commands):
        word |= (command & 3) << (2 * i)
    return word | (preset & 1) << 10 | (tag & 1) << 11


def parse_request(word):
    return Request([(word >> (2 * i)) & 3 for i in range(TRAINED_TAPS)],
                   (word >> 10) & 1, (word >> 11) & 1)


def make_status(result, mask=0, tag=0):
    return (result & 7) | (mask & 0x1F) << 3 | (tag & 1) << 11


def parse_status(word):
    return Status(word & 7, (word >> 3) & 0x1F, (word >> 11) & 1)


def swing(taps):
    return to_unsigned(sum(abs(c) for c in taps), SWING_BITS)


def eye(taps, bits=EYE_BITS):
    outer = sum(abs(c) for j, c in enumerate(taps) if j != PRE_CURSORS)
    return to_signed(taps[PRE_CURSORS] - 3 * outer, bits)


def swing_refused(current, candidate, limit):
    if current <= limit:
        return candidate > limit
    return candidate > current


def eye_refused(current, candidate, limit):
    if current >= limit:
        return candidate < limit
    return candidate < current


def train(request, pending, swing_max=SWING_MAX_INIT, eye_min=EYE_MIN_INIT,
          tap_count=TAPS, eye_bits=EYE_BITS):
    """Return (status word, pending set after the request)."""
    assert len(pending) == tap_count
    fields = parse_request(request)
    pending = list(pending)
    trained = range(FIRST_TRAINED, FIRST_TRAINED + TRAINED_TAPS)

    # Preset, with its commands ignored and the limits checked as for a step
    if fields.preset:
        candidate = ring_preset(pending)
        mask = sum(1 << i for i, j in enumerate(trained) if candidate[j] != pending[j])
        if swing_refused(swing(pending), swing(candidate), swing_max):
            return make_status(SWING, mask, fields.tag), pending
        if eye_refused(eye(pending, eye_bits), eye(candidate, eye_bits), eye_min):
            return make_status(EYE, mask, fields.tag), pending
        return make_status(PRESET, mask, fields.tag), candidate

    # Reserved command
    reserved = sum(1 << i for i, command in enumerate(fields.commands)
                   if command == COMMAND_RESERVED)
    if reserved:
        return make_status(RESERVED, reserved, fields.tag), pending

    # Candidate and range
    candidate = list(pending)
    changed = 0
    outside = 0
    for i, command in enumerate(fields.commands):
        j = FIRST_TRAINED + i
        candidate[j] += STEP[command]
        if command != HOLD:
            changed |= 1 << i
        if not -128 <= candidate[j] <= 127:
            outside |= 1 << i
    if outside:
        return make_status(RANGE, outside, fields.tag), pending

    # Limits
    if swing_refused(swing(pending), swing(candidate), swing_max):
        return make_status(SWING, changed, fields.tag), pending
    if eye_refused(eye(pending, eye_bits), eye(candidate, eye_bits), eye_min):
        return make_status(EYE, changed, fields.tag), pending

    return make_status(UPDATED, changed, fields.tag), candidate


def ring_apply(pending, shadow):
    """APPLY copies the ring taps c(-4) and c(+2) upward, never c(-3) to c(+1)."""
    trained = range(FIRST_TRAINED, FIRST_TRAINED + TRAINED_TAPS)
    return [pending[j] if j in trained else shadow[j] for j in range(len(pending))]


def ring_preset(pending):
    taps = list(pending)
    for j in range(FIRST_TRAINED, FIRST_TRAINED + TRAINED_TAPS):
        taps[j] = PRESET_MAIN if j == PRE_CURSORS else 0
    return taps


def limits_word(swing_max, eye_min):
    return to_unsigned(swing_max, SWING_BITS) | to_unsigned(eye_min, EYE_BITS) << 16


# -----------------------------------------------------------------------------
# Ring packets
# -----------------------------------------------------------------------------

OP_READ, OP_WRITE, OP_RESPONSE, OP_RESERVED = range(4)
STATUS_OK, STATUS_ERROR, STATUS_BUSY, STATUS_RESET = range(4)

RingHeader = namedtuple("RingHeader", "address tag status hop op")


def encode_header(address, tag=0, status=0, hop=0, op=OP_READ):
    return ((address & 0xFFFF) | (tag & 0xFF) << 16 | (status & 3) << 24
            | (hop & 0xF) << 26 | (op & 3) << 30)


def decode_header(word):
    return RingHeader(word & 0xFFFF, (word >> 16) & 0xFF, (word >> 24) & 3,
                      (word >> 26) & 0xF, (word >> 30) & 3)


def route_packet(header_word, data_word):
    """Return ('forward' or 'execute', header word, data word) for one node."""
    header = decode_header(header_word)
    if header.op == OP_RESPONSE:
        return "forward", header_word, data_word
    if header.hop != 0:
        return "forward", encode_header(header.address, header.tag, header.status,
                                        header.hop - 1, header.op), data_word
    return "execute", header_word, data_word


def response_packet(header_word, status, read_data=0):
    header = decode_header(header_word)
    if header.op == OP_RESERVED:
        status = STATUS_ERROR
    data = read_data if header.op == OP_READ and status == STATUS_OK else 0
    return encode_header(header.address, header.tag, status, 0, OP_RESPONSE), data & 0xFFFFFFFF
