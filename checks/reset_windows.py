#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys
from collections import defaultdict

import json

import simulation

SWEEP = os.path.join(simulation.ROOT, "tb", "reset_sweep.sv")
PROBE = os.path.join(simulation.ROOT, "checks", "reset_windows_probe.sv")
DESIGN = os.path.join(simulation.ROOT, "design.json")

# bench domains and reset combinations, in the order of their numbers in the sweep; the pairs are optional
DOMAINS = ["FABRIC", "CORE", "DFE"]
COMBOS = DOMAINS + ["ALL", "FABRIC_CORE", "CORE_DFE"]
REQUIRED_COMBOS = 4
CLOCK_NAMES = {"FABRIC": "fabric", "CORE": "core", "DFE": "dfe", "CORE_B": "core_b"}

# flush handshakes that a reset of each side requests
FLUSHES = {
    "FLUSH_FROM_CORE": ["ingress_read_flush", "prefetch_write_flush"],
    "FLUSH_FROM_FABRIC": ["ingress_write_flush"],
    "FLUSH_FROM_DFE": ["prefetch_read_flush"],
}
CROSSINGS = ["TIMER_EVENT", "CONFIG", "COUNTERS_CROSSING", "INGRESS_POINTERS", "PREFETCH_POINTERS", "MUX_SWITCH"] + list(FLUSHES)

# resets of the two domains of each transfer
FABRIC_CORE = ("rst_fab_n", "rst_core_n")
CORE_DFE = ("rst_core_n", "rst_dfe_n")
TRANSFER_RESETS = {
    "event": CORE_DFE,
    "core_config": FABRIC_CORE,
    "dfe_config": ("rst_fab_n", "rst_dfe_n"),
    "counter": FABRIC_CORE,
    "ingress_pointers": FABRIC_CORE,
    "prefetch_pointers": CORE_DFE,
    "ingress_read_flush": FABRIC_CORE,
    "ingress_write_flush": FABRIC_CORE,
    "prefetch_read_flush": CORE_DFE,
    "prefetch_write_flush": CORE_DFE,
    "mux_switch": ("rst_fab_n", "rst_core_n", "rst_dfe_n"),
}

# the two sides of each FIFO's flush handshakes, whose joint reset flags the probes show
JOINT_SIDES = {"ingress": ("ingress_write_flush_joint", "ingress_read_flush_joint"),
               "prefetch": ("prefetch_write_flush_joint", "prefetch_read_flush_joint")}
JOINT_PAIR_NS = 100.0

# the log has 1 ps steps
TIME_STEP = 0.0005


class CheckError(Exception):
    pass


def read_constants(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    found = {}
    for match in re.finditer(r"localparam\s+(\w+)\s+(\w+)\s*(\[\s*\w+\s*\])?\s*=\s*(.*?);", text, re.S):
        found[match.group(2)] = (match.group(1), bool(match.group(3)), " ".join(match.group(4).split()))
    where = os.path.relpath(path, simulation.ROOT)

    def integer(word):
        if re.fullmatch(r"\d+", word):
            return int(word)
        if re.fullmatch(r"1'b[01]", word):
            return int(word[-1])
        if word in found and found[word][0] == "int" and not found[word][1]:
            return integer(found[word][2])
        raise CheckError(f"cannot read '{word}' in {where}")

    def listed(name, count):
        if name not in found or not found[name][1]:
            raise CheckError(f"no array {name} in {where}")
        body = re.fullmatch(r"'\{(.*)\}", found[name][2])
        if not body:
            raise CheckError(f"{name} in {where} is not a list of values")
        words = [word.strip() for word in body.group(1).split(",")]
        if len(words) != count:
            raise CheckError(f"{name} in {where} has {len(words)} values for {count} windows")
        return words

    if "WINDOWS" not in found:
        raise CheckError(f"no localparam WINDOWS in {where}")
    count = integer(found["WINDOWS"][2])
    for number, symbol in enumerate(COMBOS):
        if number >= REQUIRED_COMBOS and symbol not in found:
            continue
        if symbol not in found or integer(symbol) != number:
            raise CheckError(f"{symbol} in {where} is not {number}")
    names = re.findall(r'"([^"]+)"', found["CROSSING_NAMES"][2]) if "CROSSING_NAMES" in found else []

    windows = []
    modes = listed("WINDOW_MODE_B", count) if "WINDOW_MODE_B" in found else ["1'b0"] * count
    spreads = listed("WINDOW_SPREAD", count) if "WINDOW_SPREAD" in found else ["0"] * count
    columns = zip(listed("WINDOW_CROSSINGS", count), listed("WINDOW_SECOND_HALF", count),
                  listed("WINDOW_CLOCK", count), listed("WINDOW_EDGES", count), listed("WINDOW_SPAN", count), modes,
                  spreads)
    for index, (crossing, second_half, clock, edges, span, mode_b, spread) in enumerate(columns):
        if crossing not in CROSSINGS:
            raise CheckError(f"window {index}: no transfer is known for crossing '{crossing}'")
        if integer(crossing) >= len(names):
            raise CheckError(f"window {index}: {crossing} has no entry in CROSSING_NAMES")
        if clock not in DOMAINS:
            raise CheckError(f"window {index}: '{clock}' is not a bench clock")
        if not re.fullmatch(r"\d+(\.\d+)?", span):
            raise CheckError(f"window {index}: cannot read the span '{span}'")
        second_half = bool(integer(second_half))
        mode_b = bool(integer(mode_b))
        windows.append({
            "index": index,
            "crossing": crossing,
            "name": names[integer(crossing)] + (" release" if second_half else "") + (" in mode B" if mode_b else ""),
            "mode_b": mode_b,
            "second_half": second_half,
            "clock": clock,
            "edges": integer(edges),
            "spread": integer(spread),
            "span": float(span),
        })
    return windows


def read_request_path(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    found = dict(re.findall(r"localparam\s+int\s+(REQUEST_\w+)\s*=\s*(\d+)\s*;", text))
    names = ("REQUEST_DFE_CYCLES", "REQUEST_CORE_CYCLES", "REQUEST_CORE_CYCLES_B")
    missing = [name for name in names if name not in found]
    if missing:
        raise CheckError(f"no {', '.join(missing)} in {os.path.relpath(path, simulation.ROOT)}")
    return {"dfe": int(found[names[0]]), "core": int(found[names[1]]), "core_b": int(found[names[2]])}


class Signal:
    def __init__(self):
        self.times = []
        self.values = []

    def add(self, time, text):
        self.times.append(time)
        self.values.append(None if re.search(r"[xXzZ]", text) else int(text, 16))

    def changes_after(self, time):
        for index in range(bisect.bisect_right(self.times, time + TIME_STEP), len(self.times)):
            yield self.times[index], self.values[index], self.values[index - 1] if index else None

    def first_change_after(self, time):
        return next(self.changes_after(time), (None,))[0]

    def first_value_after(self, time, value):
        for when, now, _ in self.changes_after(time):
            if now == value:
                return when
        return None

    def value_at(self, time):
        index = bisect.bisect_right(self.times, time + TIME_STEP)
        return self.values[index - 1] if index else None

    def changed_at(self, time):
        index = bisect.bisect_left(self.times, time - TIME_STEP)
        return index < len(self.times) and self.times[index] <= time + TIME_STEP

    def last_change_before(self, time):
        index = bisect.bisect_left(self.times, time - TIME_STEP)
        return self.times[index - 1] if index else None


def probe_names(joint):
    with open(PROBE) as handle:
        text = handle.read()
    if not joint:
        text = re.sub(r"`ifdef JOINT_RESET_PROBES.*?`endif", "", text, flags=re.S)
    return re.findall(r'^\s*`PROBE\("(\w+)"', text, re.M)


def read_log(path, joint=False):
    signals = defaultdict(Signal)
    clocks = defaultdict(dict)
    episodes = {}
    starts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "P":
                signals[words[1]].add(float(words[3]), words[2])
            elif len(words) == 4 and words[0] == "C":
                clocks[words[1]][int(words[2])] = float(words[3])
            elif len(words) == 8 and words[0] == "R":
                episodes[int(words[1])] = {"window": int(words[2]), "combo": COMBOS[int(words[3])],
                                           "cycle": int(words[4]), "anchor": float(words[5]),
                                           "request": float(words[6]), "placed": float(words[7])}
            elif len(words) == 3 and words[0] == "S":
                starts[int(words[1])] = float(words[2])

    probes = probe_names(joint)
    missing = [name for name in probes if name not in signals]
    if len(missing) == len(probes):
        raise CheckError("the log holds no probe output")
    if missing:
        raise CheckError(f"no probe output for {', '.join(missing)}")
    grid = {}
    for clock, name in CLOCK_NAMES.items():
        if 0 not in clocks[name] or 1000 not in clocks[name]:
            raise CheckError(f"no edges of the {name} clock in the log")
        grid[clock] = (clocks[name][0], round((clocks[name][1000] - clocks[name][0]) / 1000.0, 6))
    if not episodes:
        raise CheckError("no sweep episode in the log")
    unstarted = sorted(set(episodes) - set(starts))
    if unstarted:
        raise CheckError(f"episodes {unstarted[:5]} placed a request but started no reset")
    for number, episode in episodes.items():
        episode["start"] = starts[number]
    return signals, grid, episodes


def acknowledged(signals, prefix, request):
    # a toggle handshake is acknowledged once the synchronised acknowledge equals the request
    value = signals[prefix + "_request"].value_at(request) if request is not None else None
    if value is None:
        return None
    return signals[prefix + "_acknowledge_seen"].first_value_after(request, value)


def transfers(window, episode, signals, grid):
    anchor = episode["anchor"]
    crossing = window["crossing"]
    found = []
    if crossing == "TIMER_EVENT":
        request = signals["event_request"].first_change_after(anchor)
        found.append(("event", request, acknowledged(signals, "event", request)))

    elif crossing == "CONFIG":
        # The handshakes restart at the anchor with a toggle that carries the reset values, and the next one,
        # which loads the values written after the reset, is the transfer under test.
        for prefix in ("core_config", "dfe_config"):
            request = signals[prefix + "_held"].first_change_after(anchor)
            if request is not None and not signals[prefix + "_request"].changed_at(request):
                request = None
            found.append((prefix, request, acknowledged(signals, prefix, request)))

    elif crossing == "COUNTERS_CROSSING":
        # the request toggle whose snapshot first carries the new count
        snapshot = signals["counter_not_open"].first_change_after(anchor)
        request = signals["counter_request"].last_change_before(snapshot) if snapshot is not None else None
        found.append(("counter", request, acknowledged(signals, "counter", request)))

    elif crossing == "INGRESS_POINTERS":
        request = signals["ingress_write_gray"].first_change_after(anchor)
        seen = signals["ingress_read_gray_seen"].first_change_after(request) if request is not None else None
        found.append(("ingress_pointers", request, seen))

    elif crossing == "MUX_SWITCH":
        # from the close event to the first clk_core edge of the new source, once its gate has opened
        request = signals["event_request"].first_change_after(anchor)
        source = "CORE" if window["mode_b"] else "CORE_B"
        gate = "mux_enable_a" if window["mode_b"] else "mux_enable_b"
        opened = signals[gate].first_value_after(request, 1) if request is not None else None
        first_edge = None
        if opened is not None:
            first, period = grid[source]
            first_edge = first + (math.floor((opened - first) / period + 1.0e-3) + 1) * period
        found.append(("mux_switch", request, first_edge))

    elif crossing == "PREFETCH_POINTERS":
        # the pop is seen by the core, which refills the entry, and the refill is seen back on the DFE side
        request = signals["prefetch_read_gray"].first_change_after(anchor)
        step = request
        for name in ("prefetch_read_gray_seen", "prefetch_write_gray", "prefetch_write_gray_seen"):
            step = signals[name].first_change_after(step) if step is not None else None
        found.append(("prefetch_pointers", request, step))

    else:
        # the request is bit 0 of the handshake's state, raised by the reset and dropped after its release
        level = 0 if window["second_half"] else 1
        for prefix in FLUSHES[crossing]:
            request = None
            for when, now, before in signals[prefix + "_state"].changes_after(anchor):
                if now is not None and now & 1 == level and (before is None or before & 1 != level):
                    request = when
                    break
            seen = None
            if request is not None:
                seen = signals[prefix + "_acknowledge_seen"].first_value_after(request, level)
            found.append((prefix, request, seen))
    return found


def undisturbed(episode, transfer, acknowledge, signals):
    # A transfer counts when neither of its two domains saw a reset edge from the placing of the request to the
    # acknowledge, apart from the release of the reset that triggered a flush, which the anchor marks. A swept reset
    # whose cycle lies before the placing starts in that time step, so its edge counts there too.
    for port in TRANSFER_RESETS[transfer]:
        for when, _, _ in signals[port].changes_after(episode["placed"] - 2 * TIME_STEP):
            if when > acknowledge + TIME_STEP:
                break
            if when <= episode["placed"] + TIME_STEP and abs(when - episode["start"]) > TIME_STEP:
                continue
            if not transfer.endswith("_flush") or abs(when - episode["anchor"]) > TIME_STEP:
                return False
    return True


def edge_index(grid, clock, time):
    first, period = grid[clock]
    return math.floor((time - first) / period + 1.0e-3)


def on_edge(grid, clock, time):
    first, period = grid[clock]
    position = (time - first) / period
    return abs(position - round(position)) * period < 2 * TIME_STEP


def next_half_ns(span):
    # Spans are kept on a 0.5 ns grid, one step above the longest transfer, so the last start in the request's
    # own clock comes after the acknowledge.
    return (math.floor(round(span, 3) * 2.0 + 1.0e-6) + 1) / 2.0


def last_cycle(grid, clock, span):
    return math.ceil(span / grid[clock][1] - 1.0e-9)


def core_clock(clock, mode_b):
    return "CORE_B" if clock == "CORE" and mode_b else clock


def swept_clock(combo, mode_b=False):
    return combo if combo in ("FABRIC", "DFE") else core_clock("CORE", mode_b)


def derive(window, episodes, signals, grid):
    label = f"window {window['index']} ({window['name']})"
    if not episodes:
        raise CheckError(f"{label}: the sweep ran no episode")
    # the bench's own placing, against the clocks of the log
    bench_clock = core_clock(window["clock"], window["mode_b"])
    for episode in episodes:
        placed = edge_index(grid, bench_clock, episode["request"]) - edge_index(grid, bench_clock, episode["anchor"])
        if placed != window["edges"] or not on_edge(grid, bench_clock, episode["request"]):
            raise CheckError(f"{label}: the bench placed a request at {episode['request']:.3f} ns, off the clock edges "
                             f"that the log gives")

    measured = {}
    for episode in episodes:
        for transfer, request, acknowledge in transfers(window, episode, signals, grid):
            measured.setdefault(transfer, [])
            if request is not None and acknowledge is not None and undisturbed(episode, transfer, acknowledge,
                                                                              signals):
                measured[transfer].append((episode, request, acknowledge))
    idle = [name.replace("_", " ") for name, rows in measured.items() if not rows]
    if idle:
        raise CheckError(f"{label}: no {' or '.join(idle)} transfer ended before a reset of its domains in "
                         f"{len(episodes)} episodes")

    # request edge
    requests = [(episode, request) for rows in measured.values() for episode, request, _ in rows]
    candidates = [core_clock(clock, window["mode_b"]) for clock in DOMAINS]
    clocks = [clock for clock in candidates if all(on_edge(grid, clock, request) for _, request in requests)]
    if len(clocks) != 1:
        raise CheckError(f"{label}: the requests lie on the edges of {len(clocks)} clocks")
    clock = clocks[0]
    edges = sorted({edge_index(grid, clock, request) - edge_index(grid, clock, episode["anchor"])
                    for episode, request in requests})
    if len(edges) != 1 and not window["spread"]:
        raise CheckError(f"{label}: the request leaves at {CLOCK_NAMES[clock]} edges {edges} after the anchor")

    # span from the window's first edge, where the bench placed the request, to the latest acknowledge, and the
    # last cycle of each swept clock as the RTL needs it and as the bench swept it
    def later(episode, request):
        offset = edge_index(grid, clock, request) - edge_index(grid, clock, episode["anchor"]) - window["edges"]
        return offset * grid[clock][1]

    spans = {name: max(acknowledge - request + later(episode, request) for episode, request, acknowledge in rows)
             for name, rows in measured.items()}
    span = next_half_ns(max(spans.values()))
    bench_span = window["span"] + window["spread"] * grid[bench_clock][1]
    swept = {}
    for episode in episodes:
        own = swept_clock(episode["combo"], window["mode_b"])
        swept[own] = max(swept.get(own, episode["cycle"]), episode["cycle"])
    cycles = {}
    for own in [core_clock(clock, window["mode_b"]) for clock in DOMAINS]:
        if own not in swept:
            continue
        committed = last_cycle(grid, own, bench_span)
        if swept[own] != committed:
            raise CheckError(f"{label}: the bench swept {CLOCK_NAMES[own]} cycles to {swept[own]}, where "
                             f"{bench_span:.3f} ns gives {committed}")
        cycles[own] = (last_cycle(grid, own, span), committed)
    return {"clock": clock, "edges": edges, "spans": spans, "span": span, "bench_span": bench_span,
            "cycles": cycles, "transfers": len(requests)}


def compare(window, derived):
    # A window that sweeps more cycles than the transfer takes only adds starts, so it passes with a note; one
    # that stops before the acknowledge, or a request on another edge, fails.
    label = f"window {window['index']} ({window['name']})"
    differences = []
    first, last = window["edges"], window["edges"] + window["spread"]
    edges = ", ".join(str(edge) for edge in derived["edges"])
    bench_edges = f"edge {first}" if first == last else f"edges {first} to {last}"
    if (derived["clock"] != core_clock(window["clock"], window["mode_b"]) or derived["edges"][0] < first
            or derived["edges"][-1] > last or (not window["spread"] and derived["edges"] != [first])):
        differences.append(f"request at {CLOCK_NAMES[derived['clock']]} edge {edges}, the bench places it at "
                           f"{CLOCK_NAMES[window['clock']]} {bench_edges}")
    short = [f"{CLOCK_NAMES[own]} {rtl} against {bench}" for own, (rtl, bench) in derived["cycles"].items()
             if rtl > bench]
    wide = [f"{CLOCK_NAMES[own]} {rtl} against {bench}" for own, (rtl, bench) in derived["cycles"].items()
            if rtl < bench]
    if short:
        differences.append(f"span {derived['span']:.1f} ns against the bench's {derived['bench_span']:.1f} ns, last "
                           f"swept cycle {', '.join(short)}")
    if differences:
        print(f"MISMATCH {label}: " + "; ".join(differences))
    elif wide:
        print(f"note: {label} sweeps past the acknowledge, span {derived['span']:.1f} ns against the bench's "
              f"{derived['bench_span']:.1f} ns, last swept cycle {', '.join(wide)}")
    longest = ", ".join(f"{name.replace('_', ' ')} {span:.3f} ns" for name, span in derived["spans"].items())
    print(f"{label}: request at {CLOCK_NAMES[derived['clock']]} edge {edges} (bench {bench_edges}); longest of "
          f"{derived['transfers']} transfers: {longest}; span {derived['span']:.1f} ns (bench "
          f"{derived['bench_span']:.1f} ns); last swept cycle "
          + ", ".join(f"{CLOCK_NAMES[own]} {rtl}" for own, (rtl, _) in derived["cycles"].items()))
    return (not differences, bool(wide) and not differences)


def request_window(path, mode_b, grid):
    # the first stage of the event synchroniser takes the toggle within one clk_core cycle, and the write pointer's
    # first stage takes it at the next clk_dfe edge
    core = path["core_b" if mode_b else "core"]
    ratio = grid["CORE_B" if mode_b else "CORE"][1] / grid["DFE"][1]
    return (path["dfe"] + math.ceil(core * ratio - 1.0e-6), path["dfe"] + math.floor((core + 1) * ratio + 1.0e-6) + 1)


def next_edge(grid, clock, time):
    # an edge in the same time step as the change samples the old value
    first, period = grid[clock]
    return first + (math.floor((time - first + TIME_STEP) / period) + 1) * period


def measure_requests(windows, episodes, signals, grid):
    # The configuration episodes that reach the request check, from the first pulse after the resets to the first
    # request, and the close of NR symbol 1 before it.
    rows = {False: [], True: []}
    for number in sorted(episodes):
        episode = episodes[number]
        window = windows[episode["window"]] if episode["window"] < len(windows) else None
        if window is None or window["crossing"] != "CONFIG" or episode["combo"] == "CORE":
            continue
        if window["mode_b"] and episode["combo"] == "ALL":
            continue
        label = f"episode {number} ({window['name']}, {episode['combo'].lower()} reset)"
        pulse = signals["frame_pulse"].first_value_after(episode["placed"], 1)
        rise = signals["symbol_request"].first_value_after(pulse, 1) if pulse is not None else None
        if rise is None:
            raise CheckError(f"{label}: no symbol request after the frame pulse")
        close = None
        for when, now, before in signals["close_due"].changes_after(pulse):
            if when > rise + TIME_STEP:
                break
            if now == 1 and before == 0:
                close = when
        toggle = signals["event_request"].first_change_after(close) if close is not None else None
        written = signals["prefetch_write_gray"].first_change_after(toggle) if toggle is not None else None
        if written is None or written > rise:
            raise CheckError(f"{label}: no close, event and prefetch push before the request at {rise:.3f} ns")
        core = "CORE_B" if window["mode_b"] else "CORE"
        taken = next_edge(grid, core, toggle)
        seen = next_edge(grid, "DFE", written)
        delay = edge_index(grid, "DFE", rise) + 1 - edge_index(grid, "DFE", close)
        crossing = edge_index(grid, "DFE", seen) - edge_index(grid, "DFE", toggle)
        rows[window["mode_b"]].append({
            "label": label,
            "delay": delay,
            "core": edge_index(grid, core, written) - edge_index(grid, core, taken),
            "dfe": delay - crossing,
            "crossing": crossing,
            "elapsed": written - toggle,
        })
    return rows


def bench_windows(log_path):
    found = {}
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"reset sweep: requests (\d+) to (\d+) clk_dfe cycles .* in mode ([AB]), window (\d+) to "
                             r"(\d+)", line)
            if match:
                found[match.group(3) == "B"] = (int(match.group(4)), int(match.group(5)))
    return found


def compare_requests(path, rows, grid, period_ns, bench):
    # A shift of the core part of the path by some nanoseconds moves the first stage in clk_dfe, and so the request,
    # once it passes the next edge. The smallest shift that takes one request out of the window is reported.
    problems = []
    for mode_b, requests in rows.items():
        if not requests:
            continue
        mode = "B" if mode_b else "A"
        label = f"requests in mode {mode} at clk_a {period_ns} ns"
        core = "CORE_B" if mode_b else "CORE"
        core_period = grid[core][1]
        dfe_period = grid["DFE"][1]
        low, high = request_window(path, mode_b, grid)
        outside = [row for row in requests if not low <= row["delay"] <= high]
        for row in outside[:5]:
            print(f"MISMATCH request of {row['label']} at clk_a {period_ns} ns: {row['delay']} clk_dfe cycles after "
                  f"the close, window {low} to {high}")
        if outside:
            problems.append(f"{label}: {len(outside)} of {len(requests)} outside the window {low} to {high}")
        stages = sorted({(row["dfe"], row["core"]) for row in requests})
        expected = (path["dfe"], path["core_b" if mode_b else "core"])
        if stages != [expected]:
            text = ", ".join(f"{dfe} clk_dfe and {core_cycles} clk_core" for dfe, core_cycles in stages)
            print(f"MISMATCH request path in mode {mode} at clk_a {period_ns} ns: {text} cycles, the bench's table "
                  f"{expected[0]} and {expected[1]}")
            problems.append(f"{label}: path of {text} cycles against {expected[0]} and {expected[1]}")
        if mode_b in bench and bench[mode_b] != (low, high):
            problems.append(f"{label}: the bench's window {bench[mode_b][0]} to {bench[mode_b][1]}, derived {low} "
                            f"to {high}")
        elif mode_b not in bench:
            problems.append(f"{label}: the bench printed no window")

        delays = [row["delay"] for row in requests]
        summary = (f"{label}: {len(requests)} requests {min(delays)} to {max(delays)} clk_dfe cycles after the close, "
                   f"window {low} to {high} (clk_core {core_period:.4f} ns, clk_dfe {dfe_period:.4f} ns)")
        if not outside:
            first_low, first_high = low - path["dfe"], high - path["dfe"]
            late = min(first_high * dfe_period - row["elapsed"] for row in requests)
            early = min(row["elapsed"] - (first_low - 1) * dfe_period for row in requests)
            late_cycles = math.ceil(late / core_period - 1.0e-9)
            early_cycles = math.floor(early / core_period + 1.0e-9) + 1
            later = "later" if high in delays else "not later"
            earlier = "earlier" if low in delays else "not earlier"
            summary += (f"; caught from {late:.3f} ns or {late_cycles} clk_core cycles later and {early:.3f} ns or "
                        f"{early_cycles} clk_core cycles earlier, one clk_dfe cycle {later} and {earlier}")
        print(summary)
    return problems


def bench_outcome(log_path, status):
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if "MISMATCH" in line:
            print(f"bench: {line.strip()}")
    if status == 0 and any(line.startswith("BENCH PASS") for line in lines):
        return None
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "the reset sweep failed its own checks"
    if lines:
        print("\n".join(lines[-10:]))
    return f"the simulation did not finish the reset sweep (exit {status})"


def sweep_runs(design_path):
    # the bench files, every reset sweep run of a design description and the first clock's period, which the bench
    # runs get last
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    runs = []
    for line in bench["plusargs"]:
        words = line.split()
        if words and words[0] == "+test=reset_sweep":
            runs.append([word for word in words if not word.startswith("+verilator+")])
    if not runs:
        raise CheckError(f"{os.path.relpath(design_path, simulation.ROOT)} has no reset sweep run")
    return [os.path.join(simulation.ROOT, path) for path in bench["files"]], runs, design["clocks"][0]["period_ns"]


def joint_coverage(signals):
    # Each joint reset flag that rises is paired with the other side's within a short time, so a joint reset seen
    # by both sides, by the write side alone and by the read side alone are counted apart.
    counts = {}
    for fifo, (write_side, read_side) in JOINT_SIDES.items():
        rises = {}
        for side in (write_side, read_side):
            rises[side] = [when for when, now, before in signals[side].changes_after(-1.0)
                           if now == 1 and before == 0]
        both = sum(1 for when in rises[write_side]
                   if any(abs(when - other) < JOINT_PAIR_NS for other in rises[read_side]))
        counts[fifo] = (both, len(rises[write_side]) - both,
                        sum(1 for when in rises[read_side]
                            if not any(abs(when - other) < JOINT_PAIR_NS for other in rises[write_side])))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the RTL, with its models/ folder")
    parser.add_argument("--design", action="append",
                        help="design description whose bench runs the reset sweep, once for each speed grade")
    parser.add_argument("--period-ns", action="append", type=float, default=[],
                        help="a further clk_a period for the first design's sweep runs")
    parser.add_argument("--sweep", default=SWEEP, help="bench file that holds the windows")
    parser.add_argument("--joint", action="store_true",
                        help="probe the joint reset flags and require each FIFO to see them on both sides and on each "
                             "side alone")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {work}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    name = "reset sweep windows"
    problems = []
    grades = []
    seconds = 0.0
    try:
        windows = read_constants(os.path.abspath(args.sweep))
        path = read_request_path(os.path.abspath(args.sweep))
        for design in args.design or [DESIGN]:
            bench, runs, period_ns = sweep_runs(os.path.abspath(design))
            grades.append((bench, runs, period_ns))
        grades += [(grades[0][0], grades[0][1], period_ns) for period_ns in args.period_ns]
        logs = []
        for bench, runs, period_ns in grades:
            files = simulation.rtl_files(args.rtl, args.kit_models) + bench + [PROBE]
            if args.joint:
                files = ["+define+JOINT_RESET_PROBES"] + files
            for number, plusargs in enumerate(runs):
                plusargs = plusargs + [f"+period_ns={period_ns}"]
                work = os.path.join(args.work, f"clk_a_{period_ns}", f"run{number}")
                _, status, run_seconds = simulation.run(args.simulator, files, "dlur_tb", work, extra=plusargs,
                                                        log_name="probe.log")
                seconds += run_seconds
                log_path = os.path.join(os.path.abspath(work), "probe.log")
                failure = bench_outcome(log_path, status)
                if failure:
                    problems.append(f"{' '.join(plusargs)}: {failure}")
                logs.append((period_ns, read_log(log_path, args.joint), bench_windows(log_path)))
    except (CheckError, OSError) as error:
        problems.append(str(error))
        return simulation.report(name, False, "; ".join(problems))

    # each window is swept in one run of each grade, whose log gives its transfers
    matching = 0
    wider = 0
    starts = 0
    requests = 0
    for period_ns in dict.fromkeys(period for period, _, _ in logs):
        grade_logs = [log for period, log, _ in logs if period == period_ns]
        print(f"clk_a {period_ns} ns")
        by_window = defaultdict(list)
        for run, (_, _, episodes) in enumerate(grade_logs):
            for number in sorted(episodes):
                by_window[episodes[number]["window"]].append((run, episodes[number]))
        unknown = sorted(set(by_window) - {window["index"] for window in windows})
        if unknown:
            problems.append(f"clk_a {period_ns} ns: episodes of windows {unknown}, which the constants do not list")
        starts += sum(len(episodes) for _, _, episodes in grade_logs)
        for window in windows:
            rows = by_window[window["index"]]
            try:
                if len({run for run, _ in rows}) > 1:
                    raise CheckError(f"window {window['index']} ({window['name']}) is swept in more than one run")
                signals, grid, _ = grade_logs[rows[0][0]] if rows else grade_logs[0]
                covered, extra = compare(window, derive(window, [episode for _, episode in rows], signals, grid))
                matching += covered
                wider += extra
            except CheckError as error:
                print(f"MISMATCH {error}")

        # requests after the configuration episodes' closes, against the window of this grade's clocks
        for (period, (signals, grid, episodes), bench) in [item for item in logs if item[0] == period_ns]:
            try:
                rows = measure_requests(windows, episodes, signals, grid)
                requests += sum(len(found) for found in rows.values())
                problems += compare_requests(path, rows, grid, period, bench)
            except CheckError as error:
                print(f"MISMATCH {error}")
                problems.append(f"clk_a {period_ns} ns: {error}")

    if args.joint:
        totals = defaultdict(lambda: [0, 0, 0])
        for _, (signals, _, _), _ in logs:
            for fifo, counts in joint_coverage(signals).items():
                totals[fifo] = [total + count for total, count in zip(totals[fifo], counts)]
        for fifo, (both, write_alone, read_alone) in totals.items():
            print(f"joint resets of the {fifo} FIFO: {both} seen by both sides, {write_alone} by the write side alone, "
                  f"{read_alone} by the read side alone")
            if not (both and write_alone and read_alone):
                problems.append(f"the {fifo} FIFO's joint resets miss a case ({both} both, {write_alone} write side "
                                f"alone, {read_alone} read side alone)")

    if not requests:
        problems.append("no configuration episode reached its symbol request")
    total = len(windows) * len(grades)
    periods = ", ".join(f"{period_ns} ns" for _, _, period_ns in grades)
    figure = "; ".join([f"{matching} of {total} windows cover the RTL's transfers ({wider} of them sweep past the "
                        f"acknowledge) and {requests} requests checked against their windows, in {starts} reset "
                        f"starts at clk_a {periods}, {seconds:.0f} s"] + problems)
    return simulation.report(name, matching == total and not problems, figure)


if __name__ == "__main__":
    sys.exit(main())
