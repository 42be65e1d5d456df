import random

import pytest

import dlur_model as m


def distinct_words(count, seed=1):
    generator = random.Random(seed)
    return [generator.getrandbits(128) for _ in range(count)]


def full_prb(seed, exponent=0):
    generator = random.Random(seed)
    mantissas = [(generator.randint(-256, 255), generator.randint(-256, 255)) for _ in range(12)]
    return m.encode_prb(mantissas, exponent)


# hand-worked bins

def test_nr_mode_a_bin0_is_word_409_re2():
    subcarrier = m.bin_subcarrier(m.NR, m.MODE_A, 0)
    assert subcarrier == 1638
    assert divmod(subcarrier, 4) == (409, 2)


def test_nr_mode_a_last_bins_are_word_409_re0_re1():
    assert [divmod(m.bin_subcarrier(m.NR, m.MODE_A, b), 4) for b in (4094, 4095)] == [(409, 0), (409, 1)]


def test_lte_bin1_is_word_150_re0():
    assert m.bin_subcarrier(m.LTE, m.MODE_A, 0) is None
    assert divmod(m.bin_subcarrier(m.LTE, m.MODE_A, 1), 4) == (150, 0)


def test_guard_and_edges():
    assert m.bin_subcarrier(m.NR, m.MODE_A, 1637) == 3275
    assert m.bin_subcarrier(m.NR, m.MODE_A, 1638) is None
    assert m.bin_subcarrier(m.NR, m.MODE_A, 2457) is None
    assert m.bin_subcarrier(m.NR, m.MODE_A, 2458) == 0
    assert m.bin_subcarrier(m.NR, m.MODE_B, 0) == 636
    assert m.bin_subcarrier(m.NR, m.MODE_B, 636) is None
    assert m.bin_subcarrier(m.NR, m.MODE_B, 3459) is None
    assert m.bin_subcarrier(m.NR, m.MODE_B, 3460) == 0
    assert m.bin_subcarrier(m.LTE, m.MODE_A, 600) == 1199
    assert m.bin_subcarrier(m.LTE, m.MODE_A, 601) is None
    assert m.bin_subcarrier(m.LTE, m.MODE_A, 1447) is None
    assert m.bin_subcarrier(m.LTE, m.MODE_A, 1448) == 0


@pytest.mark.parametrize("carrier,mode,active", [(m.NR, m.MODE_A, 3276), (m.NR, m.MODE_B, 1272),
                                                 (m.LTE, m.MODE_A, 1200)])
def test_every_active_subcarrier_sent_once(carrier, mode, active):
    sent = [m.bin_subcarrier(carrier, mode, b) for b in range(m.BINS[carrier])]
    sent = [k for k in sent if k is not None]
    assert sorted(sent) == list(range(active))


@pytest.mark.parametrize("carrier,mode", [(m.NR, m.MODE_A), (m.NR, m.MODE_B), (m.LTE, m.MODE_A)])
def test_realignment_table_matches_bin_order(carrier, mode):
    words = distinct_words(m.GRID_PRBS[carrier] * 3)
    res = []
    for word in words:
        res.extend((word >> (32 * position)) & 0xFFFFFFFF for position in range(4))
    entries = m.merger_entries(carrier, mode, words)
    for entry, values in enumerate(entries):
        for position, value in enumerate(values):
            subcarrier = m.bin_subcarrier(carrier, mode, 4 * entry + position)
            assert value == (0 if subcarrier is None else res[subcarrier]), (entry, position)


def test_realignment_first_entries():
    words = distinct_words(819)
    entries = m.merger_entries(m.NR, m.MODE_A, words)
    re = lambda word, position: (words[word] >> (32 * position)) & 0xFFFFFFFF
    assert entries[0] == [re(409, 2), re(409, 3), re(410, 0), re(410, 1)]
    assert entries[409] == [re(818, 2), re(818, 3), 0, 0]
    assert entries[614] == [0, 0, re(0, 0), re(0, 1)]
    assert entries[1023] == [re(408, 2), re(408, 3), re(409, 0), re(409, 1)]
    words = distinct_words(300)
    entries = m.merger_entries(m.LTE, m.MODE_A, words)
    re = lambda word, position: (words[word] >> (32 * position)) & 0xFFFFFFFF
    assert entries[0] == [0, re(150, 0), re(150, 1), re(150, 2)]
    assert entries[150] == [re(299, 3), 0, 0, 0]
    assert entries[362] == [re(0, position) for position in range(4)]


# grid arithmetic

def test_multiply_shift_is_div7_up_to_818():
    for x in range(819):
        assert m.div7(x) == x // 7, x


def test_multiply_shift_bound_from_spec():
    assert all(m.div7(x) == x // 7 for x in range(5462))
    assert 7 * 2341 == (1 << 14) + 3


def test_start_bank_row():
    for start in range(273):
        assert m.start_bank_row(m.NR, start) == ((3 * start) % 7, (3 * start) // 7)
    for start in range(100):
        assert m.start_bank_row(m.LTE, start) == (0, start)


@pytest.mark.parametrize("carrier", [m.NR, m.LTE])
def test_prb_words_in_three_banks(carrier):
    for prb in range(m.GRID_PRBS[carrier]):
        for slot in (0, 1):
            locations = [m.word_location(carrier, 3 * prb + j, slot) for j in range(3)]
            assert len({bank for bank, _ in locations}) == 3
            assert all(row < 2 * m.ROWS_PER_SLOT[carrier] <= 256 for _, row in locations)


# expansion and gain

@pytest.mark.parametrize("mantissa,exponent,value", [
    (255, 7, 32640), (-256, 7, -32768), (255, 8, 32767), (-256, 8, -32768), (-255, 8, -32768),
    (1, 14, 16384), (1, 15, 32767), (-1, 15, -32768), (0, 15, 0), (-1, 0, -1), (128, 8, 32767),
    (-128, 8, -32768), (127, 8, 32512),
])
def test_expand(mantissa, exponent, value):
    assert m.expand(mantissa, exponent) == value


def test_expand_never_saturates_up_to_exponent_7():
    for exponent in range(8):
        for mantissa in range(-256, 256):
            assert m.expand(mantissa, exponent) == mantissa << exponent


@pytest.mark.parametrize("value,gain,result", [
    (1, 0x2000, 1), (-1, 0x2000, 0), (3, 0x2000, 2), (-3, 0x2000, -1), (2, 0x2000, 1),
    (32767, 0x4000, 32767), (-32768, 0x4000, -32768), (32767, 0xFFFF, 32767), (-32768, 0xFFFF, -32768),
    (16384, 0x8000, 32767), (16383, 0x8000, 32766), (-16384, 0x8000, -32768), (-16385, 0x8000, -32768),
    (100, 0, 0), (1, 0x0001, 0), (1, 0x1FFF, 0), (-1, 0x2001, -1), (-1, 0x1FFF, 0), (-1, 0x6000, -1),
])
def test_gain_rounding_and_saturation(value, gain, result):
    assert m.apply_gain(value, gain) == result


def test_unity_gain_is_identity():
    for value in range(-32768, 32768, 97):
        assert m.apply_gain(value, m.GAIN_ONE) == value


# beats

def test_header_bit_positions():
    beat = m.encode_header(subframe=9, slot=1, symbol=13, start_prbu=0x1FF, num_prbu=1, re_mask=0x800,
                           carrier=m.LTE, section_id=0xABC)
    assert beat & 0xF == 0b1001
    assert (beat >> 12) & 0xF == 9
    assert (beat >> 16) & 0x3F == 1
    assert (beat >> 22) & 0x3F == 13
    assert (beat >> 28) & 0xFFF == 0xABC
    assert (beat >> 40) & 0x1FF == 0x1FF
    assert (beat >> 49) & 0x1FF == 1
    assert (beat >> 69) & 1 == 1
    assert (beat >> 70) & 1 == 1
    assert (beat >> 71) & 0xF == 9
    assert (beat >> 75) & 0xF == 1
    assert beat >> 79 == 0


def test_prb_round_trip_and_positions():
    mantissas = [(k - 6, -k) for k in range(12)]
    beat = m.encode_prb(mantissas, 5)
    assert m.decode_prb(beat) == (mantissas, 5)
    assert beat & 0x1FF == (-6) & 0x1FF
    assert (beat >> (18 * 11 + 9)) & 0x1FF == (-11) & 0x1FF
    assert (beat >> 216) & 0xF == 5


def test_symbol_numbers():
    assert m.symbol_number(m.NR, 9, 1, 13) == 279
    assert m.symbol_number(m.LTE, 9, 1, 6) == 139
    assert m.symbol_number(m.NR, 3, 0, 2) == 86


def test_nr_mode_a_symbol_single_re():
    mantissas = [(0, 0)] * 12
    mantissas[0] = (5, -7)
    section = m.make_section(m.NR, 17, 0, [m.encode_prb(mantissas, 2)], re_mask=0x001)
    beats = m.expected_symbol(m.NR, m.MODE_A, m.GAIN_ONE, [section], symbol=17)
    assert len(beats) == 2048
    nonzero = [index for index, (data, _, _) in enumerate(beats) if data]
    assert nonzero == [1229]
    assert beats[1229][0] == m.pack_re(20, -28)
    assert beats[0][1] == (17 % 14) << 4 | 1 << 1
    assert beats[5][1] == (17 % 14) << 4
    assert [index for index, beat in enumerate(beats) if beat[2]] == [2047]


def test_lte_symbol_dc_and_first_bin():
    mantissas = [(1, 2)] * 12
    section = m.make_section(m.LTE, 3, 50, [m.encode_prb(mantissas, 0)])
    beats = m.expected_symbol(m.LTE, m.MODE_A, 0x8000, [section], symbol=3)
    assert len(beats) == 1024
    assert beats[0][0] & 0xFFFFFFFF == 0
    assert beats[0][0] >> 32 == m.pack_re(2, 4)
    assert beats[0][1] == 1 | 1 << 1 | 3 << 4
    assert beats[6][0] == m.pack_re(2, 4)
    assert not any(data for data, _, _ in beats[7:])


def test_mode_b_drops_out_of_carrier_prbs():
    prbs = [full_prb(seed) for seed in range(3)]
    counters = m.Counters()
    section = m.make_section(m.NR, 0, 105, prbs)
    m.symbol_res(m.NR, [section], m.MODE_B, counters)
    assert counters.prb_out_of_carrier == 2
    beats = m.expected_symbol(m.NR, m.MODE_B, m.GAIN_ONE, [section])
    expanded = m.expand_prb(prbs[0])
    assert beats[312][0] == expanded[0] | expanded[1] << 32
    assert all(data == 0 for data, _, _ in beats[318:1730])
    assert all(beat[1] >> 3 & 1 for beat in beats)


def test_masked_sections_merge_and_later_wins():
    first = full_prb(1)
    second = full_prb(2)
    even = m.make_section(m.NR, 4, 10, [first], re_mask=0x555)
    odd = m.make_section(m.NR, 4, 10, [second], re_mask=0xAAA)
    res = m.symbol_res(m.NR, [even, odd])
    a, b = m.expand_prb(first), m.expand_prb(second)
    assert res[120:132] == [a[k] if k % 2 == 0 else b[k] for k in range(12)]
    over = m.make_section(m.NR, 4, 10, [first], re_mask=0xFFF)
    res = m.symbol_res(m.NR, [odd, over])
    assert res[120:132] == a


def test_close_split_counts_late():
    prbs = [full_prb(seed) for seed in range(10)]
    section = m.make_section(m.LTE, 9, 0, prbs)
    counters = m.Counters()
    res = m.symbol_res(m.LTE, [(section, 4)], counters=counters)
    assert counters.prb_late == 6
    assert any(res[:48]) and not any(res[48:120])


def test_zero_fill_flag():
    beats = m.expected_symbol(m.LTE, m.MODE_B, m.GAIN_ONE, [], symbol=6, zero_filled_from=0)
    assert all(beat[1] & 0b100 and beat[1] & 0b1000 and beat[0] == 0 for beat in beats)


# stream rules

def test_parse_rules():
    good = m.make_section(m.NR, 2, 0, [full_prb(3), full_prb(4)])
    counters = m.Counters()
    beats = []
    beats += [(m.encode_header(0, 0, 0, 0, 1, direction_version=0b0001), 0), (full_prb(5), 0), (full_prb(6), 1)]
    beats += [(m.encode_header(0, 0, 0, 272, 2), 0), (full_prb(7), 0), (full_prb(8), 1)]
    beats += [(m.encode_header(0, 0, 1, 0, 3), 0), (full_prb(9), 1)]
    beats += [(m.encode_header(0, 0, 1, 0, 3), 1)]
    beats += [(m.encode_header(0, 0, 2, 0, 2), 0), (good.prbs[0], 0), (good.prbs[1], 0)]
    beats += [(m.encode_header(0, 0, 3, 0, 1, carrier=m.LTE), 0), (full_prb(10), 1)]
    beats += [(m.encode_header(0, 0, 7, 0, 1, carrier=m.LTE), 0), (full_prb(11), 1)]
    beats += [(m.encode_header(0, 0, 3, 0, 1, ud_iq_width=8), 1)]
    sections = m.parse_stream(beats, counters)
    assert counters.malformed == 3
    assert counters.range_error == 1
    assert counters.truncated == 2
    assert [(s.carrier, s.symbol, len(s.prbs), s.truncated) for s in sections] == [
        (m.NR, 1, 1, True), (m.NR, 2, 2, False), (m.LTE, 3, 1, False)]
    assert sections[1].prbs == good.prbs


def test_receive_not_open():
    first = m.make_section(m.NR, 5, 0, [full_prb(1)])
    second = m.make_section(m.NR, 6, 0, [full_prb(2)])
    beats = m.section_beats(first) + m.section_beats(second)
    accepted, counters = m.receive(beats, {(m.NR, 5)})
    assert list(accepted) == [(m.NR, 5)]
    assert counters.section_accepted == 1 and counters.not_open == 1


def test_range_limits():
    assert m.header_error(m.decode_header(m.encode_header(0, 0, 0, 0, 273))) is None
    assert m.header_error(m.decode_header(m.encode_header(0, 0, 0, 1, 273))) == "range_error"
    assert m.header_error(m.decode_header(m.encode_header(0, 0, 0, 99, 1, carrier=m.LTE))) is None
    assert m.header_error(m.decode_header(m.encode_header(0, 0, 0, 99, 2, carrier=m.LTE))) == "range_error"
    assert m.header_error(m.decode_header(m.encode_header(0, 0, 0, 0, 0))) == "malformed"
    assert m.header_error(m.decode_header(m.encode_header(10, 0, 0, 0, 1))) == "malformed"
    assert m.header_error(m.decode_header(m.encode_header(0, 2, 0, 0, 1))) == "malformed"
    assert m.header_error(m.decode_header(m.encode_header(0, 0, 14, 0, 1))) == "malformed"
    assert m.header_error(m.decode_header(m.encode_header(0, 0, 7, 0, 1, carrier=m.LTE))) == "malformed"
    assert m.header_error(m.decode_header(m.encode_header(0, 0, 0, 0, 1, ud_comp_meth=0))) == "malformed"


# timing and slots

def test_symbol_starts():
    assert m.symbol_start(m.NR, 1) == 35584
    assert m.symbol_start(m.NR, 2) == 35584 + 35072
    assert m.symbol_start(m.NR, 14) == m.HALF_SUBFRAME_CYCLES
    assert m.symbol_start(m.LTE, 7) == m.HALF_SUBFRAME_CYCLES
    assert m.symbol_start(m.NR, 279) + 35072 == m.FRAME_CYCLES
    assert m.symbol_start(m.LTE, 139) + 70144 == m.FRAME_CYCLES
    assert m.symbol_start(m.NR, 13) + 35072 == m.symbol_start(m.NR, 14)
    assert m.close_cycle(m.NR, 0) == m.FRAME_CYCLES - 6144
    assert m.close_cycle(m.LTE, 1) == 70656 - 6144


def test_close_lead_stays_inside_a_symbol():
    assert m.CLOSE_LEAD_DEFAULT < 1 << 15 < m.SYMBOL_CYCLES[m.NR]
    for symbol in range(1, 280):
        assert m.close_cycle(m.NR, symbol, (1 << 15) - 1) > m.symbol_start(m.NR, symbol - 1)


def test_slot_assignment():
    assert m.next_assignment(m.NR, 1, 0) == 1
    assert m.next_assignment(m.NR, 0, 0) == 2
    assert m.next_assignment(m.NR, 0, 10) == 12
    assert m.next_assignment(m.NR, 1, 10) == 11
    assert m.next_assignment(m.NR, 0, 279) == 0
    assert m.next_assignment(m.NR, 1, 279) == 1
    assert m.next_assignment(m.LTE, 0, 139) == 0
    assert m.next_assignment(m.LTE, 1, 138) == 139


# banks against the direct model

@pytest.mark.parametrize("carrier,mode", [(m.NR, m.MODE_A), (m.NR, m.MODE_B), (m.LTE, m.MODE_A),
                                          (m.LTE, m.MODE_B)])
def test_grid_merge_matches_expected_symbol(carrier, mode):
    generator = random.Random(carrier * 2 + mode)
    grid = m.Grid()
    for slot in (0, 1):
        sections = []
        for _ in range(12):
            start = generator.randrange(m.GRID_PRBS[carrier])
            count = generator.randint(1, min(9, m.GRID_PRBS[carrier] - start))
            prbs = [full_prb(generator.random(), generator.randint(0, 9)) for _ in range(count)]
            mask = generator.choice([0xFFF, 0xAAA, 0x555, 0x0F0, generator.getrandbits(12)])
            sections.append(m.make_section(carrier, slot, start, prbs, re_mask=mask))
        for section in sections:
            grid.write_section(section, slot)
        gain = generator.choice([m.GAIN_ONE, 0x2000, 0x5A5A, 0xFFFF])
        words = grid.merge(carrier, slot, mode)
        assert m.symbol_from_words(carrier, mode, gain, words, slot) == m.expected_symbol(
            carrier, mode, gain, sections, slot)
    assert grid.empty()


def test_grid_slots_are_separate():
    grid = m.Grid()
    section = m.make_section(m.NR, 0, 0, [full_prb(1)])
    grid.write_section(section, 1)
    assert not any(grid.merge(m.NR, 0, m.MODE_A))
    assert any(grid.merge(m.NR, 1, m.MODE_A))
