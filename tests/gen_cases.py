#!/usr/bin/env python3
"""Testbench cases from the reference model, as files for $readmemh."""

import argparse
import importlib.util
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FRAME_CYCLES = 80000
# long enough for the second half subframe's closes, NR symbol 15 and LTE symbol 7
LONG_FRAME_CYCLES = 540000
CLOSE_LEAD = 6144
NR_PRBS = 273
LTE_PRBS = 100
NR_PRBS_MODE_B = 106

# send directives
SEND_WINDOW = 0
SEND_AT = 1
SEND_AFTER_RESET = 2
SEND_BEFORE_RESET = 3
SEND_WINDOW_MEASURED = 4

# section kinds, for the counters
KIND_OK = 0
KIND_MALFORMED = 1
KIND_RANGE = 2
KIND_TRUNCATED = 3
KIND_NOT_OPEN = 4
KIND_STRADDLE = 5
KIND_FLUSHED = 6

# symbol checks
CHECK_EXACT = 0
CHECK_PREFIX = 1
CHECK_LOST = 2

COUNTER_NAMES = ["accepted", "malformed", "range", "truncated", "not_open", "late", "out_of_carrier",
                 "symbols_nr", "symbols_lte", "zero_filled", "mode_switch", "ingress_full"]
UNBOUNDED = 0xFFFFFFFF


def load_model(path):
    spec = importlib.util.spec_from_file_location("dlur_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


MODEL = None


def close_time(carrier, n, lead):
    return MODEL.close_cycle(carrier, n, lead)


def frame_symbols(carrier, frame_cycles, lead):
    """Symbols closed in a frame cut at frame_cycles: the timer's closes from symbol 1, then the two open slots."""
    closed = []
    last = 0
    while close_time(carrier, last + 1, lead) < frame_cycles:
        last += 1
        closed.append(last)
    cut = sorted({MODEL.next_assignment(carrier, parity, last) for parity in (0, 1)})
    return closed + cut


class Section:
    def __init__(self, carrier, n, start, count, mask, prbs, kind=KIND_OK, send=SEND_WINDOW, time=0,
                 header=None, beats_sent=None):
        self.carrier = carrier
        self.n = n
        self.start = start
        self.count = count
        self.mask = mask
        self.prbs = prbs
        self.kind = kind
        self.send = send
        self.time = time
        self.header = header
        self.beats_sent = beats_sent
        self.frame = 0


class Run:
    def __init__(self, name, frames, modes, seed, gain_nr=0x4000, gain_lte=0x4000, lead=CLOSE_LEAD,
                 frame_cycles=FRAME_CYCLES):
        self.name = name
        self.frames = frames
        self.modes = modes
        self.random = random.Random(seed)
        self.gain_nr = gain_nr
        self.gain_lte = gain_lte
        # one close lead per frame, written in the frame before it
        self.leads = list(lead) if isinstance(lead, (list, tuple)) else [lead] * frames
        self.lead = self.leads[0]
        self.frame_cycles = frame_cycles
        # the DFE may hold tready high in at most three cycles of four in mode B
        self.tready_three_in_four = any(modes)
        self.sections = []
        self.symbol_checks = {}
        self.counter_min = {name: 0 for name in COUNTER_NAMES}
        self.counter_max = {name: 0 for name in COUNTER_NAMES}
        self.flags = 0
        # symbols of a frame where a reset changes which ones are closed, and the first cycle of any ingress
        self.symbol_lists = {}
        self.traffic_start = 0
        # a frame whose mode a fabric reset at its switch point leaves free, and the modes if it takes the other one
        self.free_frame = None
        self.alternate_modes = list(modes)
        # frame and NR symbol of a fabric reset over a close in mode B
        self.mode_b_reset = None
        self.stream_frames = []

    def symbols(self, frame, carrier):
        if (frame, carrier) in self.symbol_lists:
            return self.symbol_lists[(frame, carrier)]
        return frame_symbols(carrier, self.frame_cycles, self.leads[frame])

    def close(self, carrier, n, frame=0):
        return close_time(carrier, n, self.leads[frame])

    # data
    def prb(self, exponent=None):
        draw = self.random
        i_values = [draw.randrange(-256, 256) for _ in range(12)]
        q_values = [draw.randrange(-256, 256) for _ in range(12)]
        for k in range(12):
            if i_values[k] == 0 and q_values[k] == 0:
                i_values[k] = 1
        if exponent is None:
            exponent = draw.choice([0, 1, 2, 3, 4, 5, 6, 7, 7, 7, 8, 11, 15]) if draw.random() < 0.3 \
                else draw.randrange(0, 8)
        return (i_values, q_values, exponent)

    def add(self, frame, section):
        section.frame = frame
        if not section.prbs and section.count and section.kind in (KIND_OK, KIND_STRADDLE, KIND_NOT_OPEN,
                                                                   KIND_TRUNCATED, KIND_FLUSHED):
            section.prbs = [self.prb() for _ in range(section.count)]
        self.sections.append(section)
        return section

    def cover(self, frame, carrier, n, first=0, last=None, pieces=3, mask=0xFFF, send=SEND_WINDOW, time=0,
              residue=None):
        """Sections that together cover PRBs first..last of a symbol, split at random points.

        residue makes the second section start at a PRB of that residue modulo 7 (NR) or 3 (LTE)."""
        if last is None:
            last = (LTE_PRBS if carrier else NR_PRBS) - 1
        total = last - first + 1
        cuts = sorted(self.random.sample(range(1, total), pieces - 1)) if pieces > 1 else []
        if residue is not None and cuts:
            modulus = 3 if carrier else 7
            cuts[0] = next(cut for cut in range(max(1, cuts[0] - modulus), total)
                           if (first + cut) % modulus == residue and cut not in cuts[1:])
            cuts.sort()
        bounds = [0] + cuts + [total]
        made = []
        for index in range(pieces):
            start = first + bounds[index]
            count = bounds[index + 1] - bounds[index]
            made.append(self.add(frame, Section(carrier, n, start, count, mask, None, send=send, time=time)))
        return made


# flags: 1 the ingress FIFO fills, 2 bubbles in the first frame, 4 the request after an uncontended close is
# timed, 8 a fabric reset around the first NR close of the free frame, 16 frames that stream through the switch
TIMED_CLOSES = 4
FABRIC_RESET_AT_CLOSE = 8
STREAM_SWITCHES = 16
SWITCH_TRAFFIC_AHEAD = 150
# Streams out of mode A start 1,000 clk_dfe cycles before the close. Out of mode B the expander is slower than
# the line, so the stream starts 700 cycles before it to keep the ingress FIFO from filling before the mux stops.
STREAM_AHEAD = (1000, 700)
# config word of the counter bounds that hold when the free frame takes its alternate mode, and of the
# streaming frames
ALTERNATE_BOUNDS = 56
STREAM_FRAMES = 60


def build_runs():
    runs = []

    # workload: mode A, full-mask sections filling every symbol of both carriers. Between them the three leads
    # set and clear every bit of CLOSE_LEAD from bit 2 on.
    run = Run("workload", 3, [0, 0, 0], seed=11, gain_nr=0x4000, gain_lte=0x4000, lead=[0x1800, 0x47FC, 0x2003])
    residue = 0
    for frame in range(run.frames):
        for carrier in (0, 1):
            for n in run.symbols(frame, carrier):
                pieces = run.random.choice([2, 3, 4, 5])
                run.cover(frame, carrier, n, pieces=pieces, residue=residue % 7 % (3 if carrier else 7))
                residue += 1
    runs.append(run)

    # mode_b: request B in frame 0, tready three in four, NR sections over the full grid
    run = Run("mode_b", 3, [0, 1, 1], seed=23, gain_nr=0x2D41, gain_lte=0x5A82)
    for frame in range(run.frames):
        for carrier in (0, 1):
            for n in run.symbols(frame, carrier):
                if carrier == 0 and frame > 0 and n % 2:
                    run.cover(frame, carrier, n, 0, NR_PRBS_MODE_B - 1, pieces=3)
                else:
                    run.cover(frame, carrier, n, pieces=run.random.choice([2, 3]))
    runs.append(run)

    # masked: complementary masks, overlapping sections, and masked LTE during an LTE merge, in mode A and then in
    # mode B, where the expander's 368.64 M PRB/s against the line rate of 500 M beats/s fills the ingress FIFO
    run = Run("masked", 2, [0, 1], seed=37)
    run.flags |= 1
    for frame in range(run.frames):
        for carrier in (0, 1):
            symbols = run.symbols(frame, carrier)
            for n in symbols:
                last = (LTE_PRBS if carrier else NR_PRBS) - 1
                if n == 2 and carrier == 1:
                    # sent from the NR merge through the LTE merge, both symbols closing at the same time
                    at = run.close(1, 1) + 1500
                    for mask in (0xAAA, 0x555, 0x0F0, 0xF0F, 0x924, 0x249, 0x492, 0xAAA):
                        run.cover(frame, carrier, n, 0, last, pieces=2, mask=mask, send=SEND_AT, time=at)
                    continue
                # the first symbols of the first frame arrive while the merger is idle, and their rate is measured
                send = SEND_WINDOW_MEASURED if frame == 0 and n <= (2 if carrier else 3) else SEND_WINDOW
                run.cover(frame, carrier, n, 0, last, pieces=2, mask=0xAAA, send=send)
                run.cover(frame, carrier, n, 0, last, pieces=3, mask=0x555, send=send)
                if n % 2:
                    first = run.random.randrange(0, last - 40)
                    run.cover(frame, carrier, n, first, first + 30, pieces=2,
                              mask=run.random.randrange(1, 0xFFF))
    runs.append(run)

    # close_sweep: the close falls at many offsets across a 273-PRB or 100-PRB section. NR symbol 2 and LTE
    # symbol 1 close together, so a frame cuts one or the other, never both.
    run = Run("close_sweep", 6, [0] * 6, seed=41)
    offsets_nr = iter([-40, 30, 100, 170, 240, 310, 380, 460, 640])
    offsets_lte = iter([30, 90, 250])
    for frame in range(run.frames):
        for carrier in (0, 1):
            for n in run.symbols(frame, carrier):
                cut = (carrier == 0 and (n == 1 or (n == 2 and frame % 2 == 0))) or \
                      (carrier == 1 and n == 1 and frame % 2 == 1)
                if cut:
                    offset = next(offsets_lte if carrier else offsets_nr)
                    count = LTE_PRBS if carrier else NR_PRBS
                    run.add(frame, Section(carrier, n, 0, count, 0xFFF, None, kind=KIND_STRADDLE,
                                           send=SEND_AT, time=run.close(carrier, n) - offset))
                    run.symbol_checks[(frame, carrier, n)] = (CHECK_PREFIX, 0, count)
                else:
                    # a few PRBs of its own in every other symbol, so stale REs in a reopened slot show
                    first = run.random.randrange(0, (LTE_PRBS if carrier else NR_PRBS) - 12)
                    run.cover(frame, carrier, n, first, first + 10, pieces=1)
    runs.append(run)

    # mux_switch: A to B and B to A under traffic, a fabric reset over the close of NR symbol 2 in mode B, then a
    # fabric reset at the switch point of a frame that asks for B. The last reset asks for A, so that frame is
    # merged in A or B.
    # Frames 4 to 6 then stream two full NR sections of symbol 2 at the line rate through the switch point and the
    # mux's stop. Frame 4 switches from B to A only if frame 3 took B, frames 5 and 6 switch whichever it took.
    # Frame 5's close lead moves its stop to a phase of clk_fab at which four beats are written during the stop
    # at the base grade.
    modes = [0, 1, 0, 1, 0, 1, 0]
    run = Run("mux_switch", len(modes), modes, seed=53, lead=[CLOSE_LEAD] * 5 + [6156, CLOSE_LEAD])
    run.flags |= FABRIC_RESET_AT_CLOSE | STREAM_SWITCHES
    run.mode_b_reset = (1, 2)
    run.free_frame = 3
    run.alternate_modes = [0, 1, 0, 0, 0, 1, 0]
    run.stream_frames = [4, 5, 6]
    for frame in range(run.frames):
        for carrier in (0, 1):
            for n in run.symbols(frame, carrier):
                if frame in (1, 2) and carrier == 0 and n == 2:
                    # sent from just before the close of the frame's first symbol, where the switch is decided
                    run.cover(frame, carrier, n, pieces=3, send=SEND_AT, time=run.close(0, 1) - SWITCH_TRAFFIC_AHEAD)
                elif frame in run.stream_frames and carrier == 0 and n == 2:
                    at = run.close(0, 1, frame) - STREAM_AHEAD[run.modes[frame - 1]]
                    for mask in (0xFFF, 0x5A5):
                        run.add(frame, Section(0, 2, 0, NR_PRBS, mask, None, send=SEND_AT, time=at))
                else:
                    run.cover(frame, carrier, n, pieces=run.random.choice([1, 2, 3]))
    runs.append(run)

    # errors: every drop rule with bubbles in the stream, then a full ingress FIFO in mode B
    run = Run("errors", 2, [0, 1], seed=67)
    run.flags |= 2
    error_runs(run)
    runs.append(run)

    # resets in mode B: a fabric reset (frame 1), a core reset (frame 2), a DFE reset (frame 3) and a chip
    # reset (frame 4), each while a section is in flight, then a clean frame in mode A
    run = Run("resets", 6, [0, 1, 1, 1, 1, 0], seed=79)
    resets_run(run)
    runs.append(run)

    # ahb_uplink: one frame at extreme gains after the register and uplink checks
    run = Run("ahb_uplink", 1, [0], seed=83, gain_nr=0x7FFF, gain_lte=0x0001)
    for carrier in (0, 1):
        for n in run.symbols(0, carrier):
            run.cover(0, carrier, n, pieces=1)
    runs.append(run)

    # long_frame: the second half subframe (slotId 1), and a core reset before the first close, so that the close
    # finds no open slot and symbol 1 of each carrier is not served. NR symbol 2 closes before the ingress starts.
    run = Run("long_frame", 1, [0], seed=97, gain_nr=0x6A09, gain_lte=0x2000, frame_cycles=LONG_FRAME_CYCLES)
    run.traffic_start = run.close(1, 1) + 1500
    for carrier in (0, 1):
        run.symbol_lists[(0, carrier)] = frame_symbols(carrier, run.frame_cycles, run.lead)[1:]
        for n in run.symbols(0, carrier):
            if run.close(carrier, n) < run.traffic_start:
                continue
            size = run.random.randrange(8, 40)
            first = run.random.randrange(0, (LTE_PRBS if carrier else NR_PRBS) - size)
            run.cover(0, carrier, n, first, first + size - 1, pieces=run.random.choice([1, 2]))
    runs.append(run)

    # the resets run's symbols wait on the resets, so its closes are not timed
    for run in runs:
        if run.name != "resets":
            run.flags |= TIMED_CLOSES
    return runs


def error_runs(run):
    def bad(frame, carrier, n, kind, time, count=4, start=0, **fields):
        section = Section(carrier, n, start, count, 0xFFF, [run.prb() for _ in range(min(count, 4))], kind=kind,
                          send=SEND_AT, time=time, header=fields)
        run.add(frame, section)

    for frame in range(run.frames):
        base = 3000 if frame == 0 else 12000
        # malformed headers, one per rule
        rules = [dict(direction_version=0b0001), dict(direction_version=0b1011), dict(subframe=10), dict(slot=2),
                 dict(symbol=14), dict(num_prbu=0), dict(ud_iq_width=8), dict(ud_comp_meth=0),
                 dict(ud_comp_meth=2)]
        for index, rule in enumerate(rules):
            bad(frame, 0, 1, KIND_MALFORMED, base + 40 * index, **rule)
        bad(frame, 1, 1, KIND_MALFORMED, base + 400, symbol=7)
        # range errors
        bad(frame, 0, 2, KIND_RANGE, base + 500, count=2, start=272)
        bad(frame, 0, 2, KIND_RANGE, base + 520, count=273, start=1)
        bad(frame, 1, 2, KIND_RANGE, base + 560, count=5, start=96)
        bad(frame, 1, 2, KIND_RANGE, base + 600, count=3, start=300)
        # truncated: tlast two PRBs early, and on the header
        for carrier in (0, 1):
            symbols = run.symbols(frame, carrier)
            run.cover(frame, carrier, symbols[0], 40, 60, pieces=1)
            run.add(frame, Section(carrier, symbols[0], 70, 12, 0xFFF, None, kind=KIND_TRUNCATED,
                                   send=SEND_WINDOW, beats_sent=10))
            run.add(frame, Section(carrier, symbols[0], 5, 3, 0xFFF, None, kind=KIND_TRUNCATED,
                                   send=SEND_WINDOW, beats_sent=0))
        # early: symbol 3 of NR while its slot still holds symbol 1; late: symbol 1 after its close
        run.add(frame, Section(0, 3, 10, 6, 0xFFF, None, kind=KIND_NOT_OPEN, send=SEND_AT, time=base + 700))
        run.add(frame, Section(1, 3, 10, 6, 0xFFF, None, kind=KIND_NOT_OPEN, send=SEND_AT, time=base + 760))
        run.add(frame, Section(0, 1, 10, 6, 0xFFF, None, kind=KIND_NOT_OPEN, send=SEND_AT,
                               time=run.close(0, 1) + 9000))
        run.add(frame, Section(1, 1, 10, 6, 0xFFF, None, kind=KIND_NOT_OPEN, send=SEND_AT,
                               time=run.close(1, 1) + 9000))
        # a symbol of the frame after a cut that never closes in this frame
        run.add(frame, Section(0, 9, 0, 3, 0xFFF, None, kind=KIND_NOT_OPEN, send=SEND_AT, time=base + 800))
        # traffic in the open symbols
        for carrier in (0, 1):
            for n in run.symbols(frame, carrier)[1:]:
                run.cover(frame, carrier, n, pieces=2)
        # in mode B masked LTE PRBs go at one every two core cycles, slower than the fabric, so the FIFO fills
        if run.modes[frame]:
            symbols = run.symbols(frame, 1)
            n = symbols[-1]
            for mask in (0xAAA, 0x555, 0x0F0, 0xF0F, 0x3C3, 0xC3C, 0x001, 0x800, 0x7FE, 0xAAA):
                run.cover(frame, 1, n, 0, LTE_PRBS - 1, pieces=1, mask=mask, send=SEND_AT,
                          time=run.close(1, 1) + 6000)
            run.flags |= 1


def resets_run(run):
    for frame in range(run.frames):
        for carrier in (0, 1):
            for n in run.symbols(frame, carrier):
                # slots 1 and 2 open once the cut symbols are out, later ones once symbol n - 2 is out
                at = 12000 if n <= 2 else run.close(carrier, n - 2) + 5500
                run.cover(frame, carrier, n, pieces=2, send=SEND_AT, time=at)
                lost = frame == 3 or (frame == 2 and (carrier == 1 or n >= 3)) or \
                    (frame == 4 and (carrier == 1 or n >= 2))
                if lost:
                    run.symbol_checks[(frame, carrier, n)] = (CHECK_LOST, 0, 0)
        # in flight when the reset comes, and one sent in the first cycle after it; full sections of the
        # symbol follow later, so neither decides the symbol's content
        run.add(frame, Section(0, 4, 0, NR_PRBS, 0xFFF, None, kind=KIND_FLUSHED, send=SEND_BEFORE_RESET))
        run.add(frame, Section(0, 4, 200, 8, 0xFFF, None, kind=KIND_FLUSHED, send=SEND_AFTER_RESET))
        # a malformed header before each reset shows which resets clear the fabric counters
        run.add(frame, Section(1, 1, 0, 2, 0xFFF, [run.prb(), run.prb()], kind=KIND_MALFORMED, send=SEND_AT,
                               time=40000, header=dict(ud_iq_width=7)))


def header_value(model, run, section):
    fields = dict(section.header or {})
    half, symbol_id = divmod(section.n, 7 if section.carrier else 14)
    fields.setdefault("subframe", half // 2)
    fields.setdefault("slot", half % 2)
    fields.setdefault("symbol", symbol_id)
    fields.setdefault("num_prbu", section.count)
    return model.encode_header(start_prbu=section.start, re_mask=section.mask, carrier=section.carrier,
                               frame_id=section.frame, section_id=len(run.beats) & 0xFFF, **fields)


def prb_value(model, prb):
    i_values, q_values, exponent = prb
    return model.encode_prb(list(zip(i_values, q_values)), exponent)


def generate(model, run, folder):
    run.beats = []
    section_lines = []

    # expected sections per symbol: those accepted whole, in stream order
    for section in run.sections:
        section.first_beat = len(run.beats)
        header = header_value(model, run, section)
        sent = section.count if section.beats_sent is None else section.beats_sent
        if section.kind in (KIND_MALFORMED, KIND_RANGE):
            sent = len(section.prbs)
        run.beats.append(((1 if sent == 0 else 0), header))
        for index in range(sent):
            run.beats.append(((1 if index == sent - 1 else 0), prb_value(model, section.prbs[index])))
        section.beat_count = len(run.beats) - section.first_beat
        section_lines.append("%02x%01x%03x%01x%01x%08x%06x%03x%03x" % (
            section.frame, section.carrier, section.n, section.send, section.kind, section.time & 0xFFFFFFFF,
            section.first_beat, section.beat_count, sent if section.kind not in (KIND_MALFORMED, KIND_RANGE) else 0))

    # symbols in close order per carrier
    symbol_lines = []
    expect_lines = []
    for frame in range(run.frames):
        mode = run.modes[frame]
        order = []
        for carrier in (0, 1):
            for n in run.symbols(frame, carrier):
                order.append((run.close(carrier, n, frame), carrier, n))
        order.sort(key=lambda item: (item[0], item[1]))
        for _, carrier, n in order:
            kept = []
            for section in run.sections:
                if section.frame != frame or section.carrier != carrier or section.n != n:
                    continue
                if section.kind in (KIND_OK, KIND_STRADDLE):
                    kept.append(section)
                elif section.kind == KIND_TRUNCATED and section.beats_sent:
                    kept.append(section)
            check, prefix_start, prefix_count = run.symbol_checks.get((frame, carrier, n), (CHECK_EXACT, 0, 0))
            alternate = frame == run.free_frame and run.alternate_modes[frame] != mode
            offset = 0xFFFFFFFF
            alternate_offset = 0xFFFFFFFF
            if kept:
                model_sections = []
                for section in kept:
                    sent = section.count if section.beats_sent is None else section.beats_sent
                    prbs = [prb_value(model, prb) for prb in section.prbs[:sent]]
                    model_sections.append(model.make_section(carrier, n, section.start, prbs, re_mask=section.mask))
                gain = run.gain_lte if carrier else run.gain_nr
                beats = model.expected_symbol(carrier, mode, gain, model_sections, symbol=n)
                beats = [data for data, _, _ in beats]
                offset = len(expect_lines)
                expect_lines.extend("%016x" % beat for beat in beats)
                if alternate:
                    beats = model.expected_symbol(carrier, 1 - mode, gain, model_sections, symbol=n)
                    alternate_offset = len(expect_lines)
                    expect_lines.extend("%016x" % data for data, _, _ in beats)
            line = "%02x%01x%03x%01x%01x%01x%03x%03x%08x" % (
                frame, carrier, n, mode, check, 2 if alternate else 0, prefix_start, prefix_count, offset)
            # the symbols of a run with a free frame carry the expectation of the other mode in front
            if run.free_frame is not None:
                line = "%08x" % alternate_offset + line
            symbol_lines.append(line)

    counters(run)
    coverage(run, symbol_lines, expect_lines)

    os.makedirs(folder, exist_ok=True)
    comment = "// generated by tests/gen_cases.py from the reference model; do not edit\n"
    config = [run.frames, run.frame_cycles, run.lead, run.gain_nr, run.gain_lte,
              sum(mode << frame for frame, mode in enumerate(run.modes)), len(symbol_lines), len(section_lines),
              len(run.beats), int(run.tready_three_in_four), run.flags, len(expect_lines), run.traffic_start,
              0 if run.free_frame is None else run.free_frame + 1,
              0 if run.free_frame is None else sum(mode << frame for frame, mode in enumerate(run.alternate_modes)),
              0 if run.mode_b_reset is None else (run.mode_b_reset[0] + 1) | (run.mode_b_reset[1] << 8)]
    config += [run.counter_min[name] for name in COUNTER_NAMES]
    config += [run.counter_max[name] for name in COUNTER_NAMES]
    config += run.leads
    if run.free_frame is not None:
        config += [0] * (ALTERNATE_BOUNDS - len(config))
        config += [run.alternate_bounds[name][end] for name in ("out_of_carrier", "mode_switch") for end in (0, 1)]
    if run.stream_frames:
        config += [0] * (STREAM_FRAMES - len(config))
        config.append(sum(1 << frame for frame in run.stream_frames))
    write(os.path.join(folder, "config.hex"), comment, ["%08x" % value for value in config])
    write(os.path.join(folder, "sections.hex"), comment, section_lines)
    write(os.path.join(folder, "beats.hex"), comment, ["%01x%064x" % beat for beat in run.beats])
    write(os.path.join(folder, "symbols.hex"), comment, symbol_lines)
    write(os.path.join(folder, "expect.hex"), comment, expect_lines or ["0000000000000000"])


def coverage(run, symbol_lines, expect_lines):
    """Refuses a workload that misses a start residue or leaves the wrapped bins 4094 and 4095 empty."""
    if run.name != "workload":
        return
    starts = {(section.carrier, section.start % (3 if section.carrier else 7)) for section in run.sections}
    missing = [(carrier, residue) for carrier in (0, 1) for residue in range(3 if carrier else 7)
               if (carrier, residue) not in starts]
    if missing:
        raise SystemExit("workload: no section starts at (carrier, residue) %s" % missing)
    for line in symbol_lines:
        line = line[-23:]
        carrier = int(line[2], 16)
        offset = int(line[15:], 16)
        if carrier == 0 and offset != 0xFFFFFFFF:
            last = int(expect_lines[offset + 2047], 16)
            if last & 0xFFFFFFFF == 0 or last >> 32 == 0:
                raise SystemExit("workload: bins 4094 and 4095 of an NR symbol carry no data")


def mode_bounds(run, modes):
    """Bounds of the counters that follow the applied modes: out-of-carrier PRBs and mode switches."""
    least = 0
    most = 0
    # out-of-carrier PRBs: certain when written after the switch to B, possible just before or after it
    for section in run.sections:
        if section.carrier or section.kind not in (KIND_OK, KIND_TRUNCATED):
            continue
        sent = section.count if section.beats_sent is None else section.beats_sent
        above = sum(1 for index in range(sent) if section.start + index >= NR_PRBS_MODE_B)
        if not above:
            continue
        mode = modes[section.frame]
        previous = modes[section.frame - 1] if section.frame else 0
        early_slot = section.send in (SEND_WINDOW, SEND_WINDOW_MEASURED) and section.n <= 2
        # a timed section sent before the first close of its frame may be written on either side of the switch
        early_slot = early_slot or (section.send == SEND_AT and section.time <= run.close(0, 1, section.frame))
        if mode and not (early_slot and not previous):
            least += above
            most += above
        elif mode or (early_slot and previous):
            most += above
    switches = sum(1 for frame in range(1, run.frames) if modes[frame] != modes[frame - 1])
    return {"out_of_carrier": (least, most), "mode_switch": (switches, switches)}


def counters(run):
    low = run.counter_min
    high = run.counter_max
    for section in run.sections:
        if section.kind == KIND_MALFORMED:
            low["malformed"] += 1
        elif section.kind == KIND_RANGE:
            low["range"] += 1
        elif section.kind == KIND_TRUNCATED:
            low["truncated"] += 1
            if section.beats_sent:
                low["accepted"] += 1
        elif section.kind == KIND_NOT_OPEN:
            low["not_open"] += 1
        elif section.kind == KIND_STRADDLE:
            low["accepted"] += 1
        elif section.kind == KIND_OK:
            low["accepted"] += 1
        elif section.kind == KIND_FLUSHED:
            high["accepted"] += 1
    for name in COUNTER_NAMES:
        high[name] = max(high[name], low[name])

    # a straddled section is accepted or not open, and its late PRBs are counted by the bench
    straddles = sum(1 for section in run.sections if section.kind == KIND_STRADDLE)
    low["accepted"] -= straddles
    high["not_open"] += straddles
    high["late"] = sum(section.count for section in run.sections if section.kind == KIND_STRADDLE)

    symbols_nr = sum(len(run.symbols(frame, 0)) for frame in range(run.frames))
    symbols_lte = sum(len(run.symbols(frame, 1)) for frame in range(run.frames))
    low["symbols_nr"] = high["symbols_nr"] = symbols_nr
    low["symbols_lte"] = high["symbols_lte"] = symbols_lte
    run.alternate_bounds = {}
    for modes, bounds in ((run.modes, None), (run.alternate_modes, run.alternate_bounds)):
        for name, (least, most) in mode_bounds(run, modes).items():
            if bounds is None:
                low[name] += least
                high[name] += most
            else:
                bounds[name] = (least, most)
    if run.flags & 1:
        low["ingress_full"] = 1
        high["ingress_full"] = UNBOUNDED
    # Out of mode B the stream still runs after the first merge in mode A has started. The merger's priority on the
    # grid banks can then hold the writer below the line rate, so the ingress FIFO may fill after the request.
    if run.stream_frames:
        high["ingress_full"] = UNBOUNDED

    # the resets run clears counters on the way, so the bench checks only what it can follow
    if run.name == "resets":
        for name in COUNTER_NAMES:
            low[name] = 0
            high[name] = UNBOUNDED


def write(path, comment, lines):
    with open(path, "w") as handle:
        handle.write(comment)
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "dlur_model.py"))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--run", action="append")
    arguments = parser.parse_args()

    global MODEL
    model = load_model(arguments.model)
    MODEL = model
    for run in build_runs():
        if arguments.run and run.name not in arguments.run:
            continue
        generate(model, run, os.path.join(arguments.out, run.name))
        print("%-12s %5d sections %6d beats" % (run.name, len(run.sections), len(run.beats)))


if __name__ == "__main__":
    sys.exit(main())
