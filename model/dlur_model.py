from dataclasses import dataclass, field

NR = 0
LTE = 1
MODE_A = 0
MODE_B = 1

GRID_PRBS = {NR: 273, LTE: 100}
ACTIVE_PRBS = {(NR, MODE_A): 273, (NR, MODE_B): 106, (LTE, MODE_A): 100, (LTE, MODE_B): 100}
SYMBOLS_PER_SLOT = {NR: 14, LTE: 7}
SYMBOLS_PER_FRAME = {NR: 280, LTE: 140}
BINS = {NR: 4096, LTE: 2048}
BEATS = {NR: 2048, LTE: 1024}
BANKS = {NR: 7, LTE: 3}
ROWS_PER_SLOT = {NR: 117, LTE: 100}

SYMBOL_CYCLES = {NR: 35072, LTE: 70144}
FIRST_SYMBOL_CYCLES = {NR: 35584, LTE: 70656}
HALF_SUBFRAME_CYCLES = 491520
FRAME_CYCLES = 9830400
CLOSE_LEAD_DEFAULT = 6144

GAIN_ONE = 0x4000

HEADER_FIELDS = (
    ("direction_version", 0, 4),
    ("frame_id", 4, 8),
    ("subframe", 12, 4),
    ("slot", 16, 6),
    ("symbol", 22, 6),
    ("section_id", 28, 12),
    ("start_prbu", 40, 9),
    ("num_prbu", 49, 9),
    ("re_mask", 58, 12),
    ("carrier", 70, 1),
    ("ud_iq_width", 71, 4),
    ("ud_comp_meth", 75, 4),
)

REGISTERS = {
    "ID": 0x000,
    "CTRL": 0x004,
    "STATUS": 0x008,
    "CLOSE_LEAD": 0x00C,
    "GAIN_NR": 0x010,
    "GAIN_LTE": 0x014,
    "CNT_SECTION_ACCEPTED": 0x020,
    "CNT_MALFORMED": 0x024,
    "CNT_RANGE_ERROR": 0x028,
    "CNT_TRUNCATED": 0x02C,
    "CNT_NOT_OPEN": 0x030,
    "CNT_PRB_LATE": 0x034,
    "CNT_PRB_OUT_OF_CARRIER": 0x038,
    "CNT_SYMBOL_NR": 0x03C,
    "CNT_SYMBOL_LTE": 0x040,
    "CNT_ZERO_FILLED": 0x044,
    "CNT_MODE_SWITCH": 0x048,
    "CNT_INGRESS_FULL": 0x04C,
}
ID_VALUE = 0x444C5552


def sat16(value):
    return max(-32768, min(32767, value))


def sext(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ingress beats

def encode_header(subframe, slot, symbol, start_prbu, num_prbu, re_mask=0xFFF, carrier=NR, frame_id=0,
                  section_id=0, direction_version=0b1001, ud_iq_width=9, ud_comp_meth=1):
    values = dict(direction_version=direction_version, frame_id=frame_id, subframe=subframe, slot=slot,
                  symbol=symbol, section_id=section_id, start_prbu=start_prbu, num_prbu=num_prbu,
                  re_mask=re_mask, carrier=carrier, ud_iq_width=ud_iq_width, ud_comp_meth=ud_comp_meth)
    beat = 0
    for name, low, width in HEADER_FIELDS:
        value = values[name]
        if value < 0 or value >= 1 << width:
            raise ValueError(f"{name}={value} does not fit {width} bits")
        beat |= value << low
    return beat


def decode_header(beat):
    return {name: (beat >> low) & ((1 << width) - 1) for name, low, width in HEADER_FIELDS}


def encode_prb(mantissas, exponent):
    """mantissas: twelve (i, q) pairs of 9-bit two's complement values."""
    if len(mantissas) != 12:
        raise ValueError("a PRB has twelve REs")
    if not 0 <= exponent < 16:
        raise ValueError("exponent is 4 bits")
    beat = 0
    for k, (i_value, q_value) in enumerate(mantissas):
        for value in (i_value, q_value):
            if not -256 <= value <= 255:
                raise ValueError(f"mantissa {value} does not fit 9 bits")
        beat |= (i_value & 0x1FF) << (18 * k)
        beat |= (q_value & 0x1FF) << (18 * k + 9)
    beat |= exponent << 216
    return beat


def decode_prb(beat):
    mantissas = []
    for k in range(12):
        mantissas.append((sext(beat >> (18 * k), 9), sext(beat >> (18 * k + 9), 9)))
    return mantissas, (beat >> 216) & 0xF


def expand(mantissa, exponent):
    return sat16(sext(mantissa, 9) << exponent)


def pack_re(i_value, q_value):
    return ((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF)


def unpack_re(re_value):
    return sext(re_value, 16), sext(re_value >> 16, 16)


def expand_prb(beat):
    mantissas, exponent = decode_prb(beat)
    return [pack_re(expand(i_value, exponent), expand(q_value, exponent)) for i_value, q_value in mantissas]


# header checks

def symbol_number(carrier, subframe, slot, symbol):
    return (2 * subframe + slot) * SYMBOLS_PER_SLOT[carrier] + symbol


def header_error(header):
    """None for a good header, else 'malformed' or 'range_error'."""
    carrier = header["carrier"]
    if header["direction_version"] != 0b1001:
        return "malformed"
    if header["subframe"] > 9 or header["slot"] > 1:
        return "malformed"
    if header["symbol"] >= SYMBOLS_PER_SLOT[carrier]:
        return "malformed"
    if header["num_prbu"] == 0:
        return "malformed"
    if header["ud_iq_width"] != 9 or header["ud_comp_meth"] != 1:
        return "malformed"
    if header["start_prbu"] + header["num_prbu"] > GRID_PRBS[carrier]:
        return "range_error"
    return None


# grid mapping

def div7(x):
    return (x * 2341) >> 14


def start_bank_row(carrier, start_prbu):
    x = 3 * start_prbu
    if carrier == LTE:
        return 0, start_prbu
    quotient = div7(x)
    return x - 7 * quotient, quotient


def word_location(carrier, word, slot):
    banks = BANKS[carrier]
    return word % banks, ROWS_PER_SLOT[carrier] * slot + word // banks


# bin order

def bin_subcarrier(carrier, mode, bin_index):
    """Subcarrier k carried by an IFFT bin, or None for a guard or DC bin."""
    if carrier == LTE:
        if 1 <= bin_index <= 600:
            return 599 + bin_index
        if 1448 <= bin_index <= 2047:
            return bin_index - 1448
        return None
    half = 6 * ACTIVE_PRBS[(NR, mode)]
    if bin_index < half:
        return half + bin_index
    if bin_index >= 4096 - half:
        return bin_index - (4096 - half)
    return None


REALIGNMENT = {
    (NR, MODE_A): ((0, 1637, 2, 409), (2458, 4095, 2, -615)),
    (NR, MODE_B): ((0, 635, 0, 159), (3460, 4095, 0, -865)),
    (LTE, MODE_A): ((1, 600, 3, 149), (1448, 2047, 0, -362)),
    (LTE, MODE_B): ((1, 600, 3, 149), (1448, 2047, 0, -362)),
}


def merger_entries(carrier, mode, words):
    """Entries of four bins built the way the merger walks the grid, from the realignment table."""
    entries = []
    for entry in range(BINS[carrier] // 4):
        values = []
        for position in range(4):
            bin_index = 4 * entry + position
            value = 0
            for first, last, shift, base in REALIGNMENT[(carrier, mode)]:
                if first <= bin_index <= last:
                    word = base + (bin_index + shift) // 4
                    value = (words[word] >> (32 * ((bin_index + shift) % 4))) & 0xFFFFFFFF
            values.append(value)
        entries.append(values)
    return entries


def grid_words(res):
    words = []
    for word in range(len(res) // 4):
        value = 0
        for position in range(4):
            value |= (res[4 * word + position] & 0xFFFFFFFF) << (32 * position)
        words.append(value)
    return words


# gain

def apply_gain(value, gain):
    return sat16((value * gain + (1 << 13)) >> 14)


def gain_re(re_value, gain):
    i_value, q_value = unpack_re(re_value)
    return pack_re(apply_gain(i_value, gain), apply_gain(q_value, gain))


# sections and symbols

@dataclass
class Section:
    header: dict
    prbs: list = field(default_factory=list)
    truncated: bool = False

    @property
    def carrier(self):
        return self.header["carrier"]

    @property
    def symbol(self):
        header = self.header
        return symbol_number(header["carrier"], header["subframe"], header["slot"], header["symbol"])


def make_section(carrier, symbol, start_prbu, prbs, re_mask=0xFFF, section_id=0):
    per_slot = SYMBOLS_PER_SLOT[carrier]
    slot_number = symbol // per_slot
    header = decode_header(encode_header(subframe=slot_number // 2, slot=slot_number % 2, symbol=symbol % per_slot,
                                         start_prbu=start_prbu, num_prbu=len(prbs), re_mask=re_mask,
                                         carrier=carrier, section_id=section_id))
    return Section(header, list(prbs))


def section_beats(section):
    beats = [(encode_header(**{name: section.header[name] for name, _, _ in HEADER_FIELDS}), 0)]
    for index, prb in enumerate(section.prbs):
        beats.append((prb, int(index == len(section.prbs) - 1)))
    return beats


def place_section(res, section, placed_prbs=None, mode=MODE_A, counters=None):
    """Writes a section's PRBs into the REs of one symbol. placed_prbs cuts it at a close."""
    header = section.header
    carrier = header["carrier"]
    count = len(section.prbs) if placed_prbs is None else min(placed_prbs, len(section.prbs))
    for index in range(count):
        prb = header["start_prbu"] + index
        expanded = expand_prb(section.prbs[index])
        for k in range(12):
            if header["re_mask"] >> k & 1:
                res[12 * prb + k] = expanded[k]
        if counters is not None and prb >= ACTIVE_PRBS[(carrier, mode)]:
            counters.prb_out_of_carrier += 1
    if counters is not None:
        counters.prb_late += len(section.prbs) - count


def symbol_res(carrier, sections, mode=MODE_A, counters=None):
    res = [0] * (12 * GRID_PRBS[carrier])
    for section in sections:
        if isinstance(section, tuple):
            section, placed = section
        else:
            placed = None
        place_section(res, section, placed, mode, counters)
    return res


def tuser(carrier, mode, symbol, first, zero_filled=False):
    return (carrier | int(first) << 1 | int(zero_filled) << 2 | mode << 3
            | (symbol % SYMBOLS_PER_SLOT[carrier]) << 4)


def expected_symbol(carrier, mode, gain, sections, symbol=0, zero_filled_from=None):
    """Output beats (tdata, tuser, tlast) of one symbol.

    sections are Section objects, or (Section, placed_prbs) for one cut by a close.
    zero_filled_from is the first beat replaced by zeros after a core reset."""
    res = symbol_res(carrier, sections, mode)
    bins = []
    for bin_index in range(BINS[carrier]):
        subcarrier = bin_subcarrier(carrier, mode, bin_index)
        bins.append(0 if subcarrier is None else gain_re(res[subcarrier], gain))
    beats = []
    for beat in range(BEATS[carrier]):
        zero = zero_filled_from is not None and beat >= zero_filled_from
        data = 0 if zero else bins[2 * beat] | bins[2 * beat + 1] << 32
        beats.append((data, tuser(carrier, mode, symbol, beat == 0, zero), int(beat == BEATS[carrier] - 1)))
    return beats


# banks

class Grid:
    """The ten banks, two slots per carrier, 128-bit words of four REs."""

    def __init__(self):
        self.banks = {carrier: [[0] * 256 for _ in range(BANKS[carrier])] for carrier in (NR, LTE)}

    def write_section(self, section, slot, placed_prbs=None):
        header = section.header
        carrier = header["carrier"]
        banks = BANKS[carrier]
        bank, row = start_bank_row(carrier, header["start_prbu"])
        row += ROWS_PER_SLOT[carrier] * slot
        count = len(section.prbs) if placed_prbs is None else min(placed_prbs, len(section.prbs))
        for index in range(count):
            expanded = expand_prb(section.prbs[index])
            for j in range(3):
                mask = (header["re_mask"] >> (4 * j)) & 0xF
                if mask:
                    word = self.banks[carrier][bank][row]
                    for position in range(4):
                        if mask >> position & 1:
                            word &= ~(0xFFFFFFFF << (32 * position))
                            word |= expanded[4 * j + position] << (32 * position)
                    self.banks[carrier][bank][row] = word
                bank += 1
                if bank == banks:
                    bank = 0
                    row += 1

    def merge(self, carrier, slot, mode):
        """Reads a symbol's words in merge order, clears them, and returns them by word index."""
        words = [0] * (3 * GRID_PRBS[carrier])
        read = 3 * ACTIVE_PRBS[(carrier, mode)]
        for word in range(len(words)):
            bank, row = word_location(carrier, word, slot)
            if word < read:
                words[word] = self.banks[carrier][bank][row]
            self.banks[carrier][bank][row] = 0
        return words

    def empty(self):
        return not any(any(bank) for carrier in self.banks.values() for bank in carrier)


def symbol_from_words(carrier, mode, gain, words, symbol=0):
    beats = []
    for index, values in enumerate(merger_entries(carrier, mode, words)):
        values = [gain_re(value, gain) for value in values]
        for half in range(2):
            beat = 2 * index + half
            data = values[2 * half] | values[2 * half + 1] << 32
            beats.append((data, tuser(carrier, mode, symbol, beat == 0), int(beat == BEATS[carrier] - 1)))
    return beats


# stream parsing and counters

@dataclass
class Counters:
    section_accepted: int = 0
    malformed: int = 0
    range_error: int = 0
    truncated: int = 0
    not_open: int = 0
    prb_late: int = 0
    prb_out_of_carrier: int = 0
    symbol_nr: int = 0
    symbol_lte: int = 0
    zero_filled: int = 0
    mode_switch: int = 0


def parse_stream(beats, counters):
    """Splits (tdata, tlast) beats into the sections passed to the core, by the section boundary rules."""
    sections = []
    index = 0
    while index < len(beats):
        data, last = beats[index]
        index += 1
        header = decode_header(data)
        error = header_error(header)
        if error is not None:
            if error == "malformed":
                counters.malformed += 1
            else:
                counters.range_error += 1
            while not last and index < len(beats):
                last = beats[index][1]
                index += 1
            continue
        if last:
            counters.truncated += 1
            continue
        section = Section(header)
        while len(section.prbs) < header["num_prbu"] and index < len(beats):
            data, last = beats[index]
            index += 1
            section.prbs.append(data)
            if last:
                break
        if len(section.prbs) < header["num_prbu"]:
            counters.truncated += 1
            section.truncated = True
        sections.append(section)
    return sections


def receive(beats, open_symbols, mode=MODE_A, counters=None):
    """Sections of a stream grouped by (carrier, symbol), for slots open to them.

    open_symbols is a set of (carrier, symbol). Returns the dict and the counters."""
    if counters is None:
        counters = Counters()
    accepted = {}
    for section in parse_stream(beats, counters):
        key = (section.carrier, section.symbol)
        if key not in open_symbols:
            counters.not_open += 1
            continue
        counters.section_accepted += 1
        accepted.setdefault(key, []).append(section)
    for (carrier, symbol), sections in accepted.items():
        symbol_res(carrier, sections, mode, counters)
    return accepted, counters


# timing and slots

def symbol_start(carrier, symbol):
    per_half = SYMBOLS_PER_SLOT[carrier]
    half, position = divmod(symbol, per_half)
    offset = 0 if position == 0 else FIRST_SYMBOL_CYCLES[carrier] + (position - 1) * SYMBOL_CYCLES[carrier]
    return half * HALF_SUBFRAME_CYCLES + offset


def close_cycle(carrier, symbol, close_lead=CLOSE_LEAD_DEFAULT):
    """Cycle of the frame at which a symbol closes; symbol 0 closes in the frame before."""
    if symbol == 0:
        return FRAME_CYCLES - close_lead
    return symbol_start(carrier, symbol) - close_lead


def next_assignment(carrier, parity, last_closed):
    """Symbol a free slot of this parity gets after last_closed (frame-relative, may exceed the frame)."""
    symbol = last_closed + 1
    if symbol % 2 != parity:
        symbol += 1
    return symbol % SYMBOLS_PER_FRAME[carrier]
