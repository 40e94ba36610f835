#!/usr/bin/env python3
# =============================================================================
# test_model.py  Checks of the reference model and its table
# =============================================================================

import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import asrc_model as model
import make_prototype

LISTED_FRACTIONS = (0, 1, 2048, 4095)


# =============================================================================
# Test tables
# =============================================================================

def random_table(seed=7):
    """A symmetric table with nonzero end points, so that every read rule matters."""
    random = np.random.default_rng(seed)
    lower = random.integers(-16000, 16000, size=model.WORDS)
    return make_prototype.coefficient_words(np.concatenate([lower, lower[::-1]]))


def single_point_table(word, coefficient, slope=0):
    table = [0] * model.WORDS
    table[word] = ((coefficient & 0xFFFF) << 16) | (slope & 0xFFFF)
    return table


def full_history(samples, first_frame):
    """Ring words for consecutive frames starting at first_frame."""
    history = [0] * model.HISTORY_DEPTH
    for offset, sample in enumerate(samples):
        frame = first_frame + offset
        history[frame % model.HISTORY_DEPTH] = model.history_word(int(sample), frame)
    return history


def direct_grid(points):
    """Direct interpolation of the full table for every phase and tap."""
    extended = np.concatenate([np.asarray(points, dtype=np.int64), [0]])
    phase = np.arange(1 << 16, dtype=np.int64)[:, None]
    point = model.BRANCHES * np.arange(model.TAPS, dtype=np.int64)[None, :] + (phase >> 12)
    fraction = phase & 0xFFF
    value = (extended[point] * 4096 + (extended[point + 1] - extended[point]) * fraction) >> 10
    value[(point == model.POINTS - 1) & (fraction != 0)] = 0
    return value


# =============================================================================
# Coefficient table
# =============================================================================

def check_table_file():
    text = model.TABLE_PATH.read_text().splitlines()
    words = model.load_table()
    expected = make_prototype.coefficient_words(make_prototype.prototype_points())
    ok = text[0] == make_prototype.HEADER and len(text) == model.WORDS + 1 and words == expected
    return ok, f"{model.TABLE_PATH.name}: {len(words)} words, matches the generator: {words == expected}"


def check_table_shape():
    table = model.load_table()
    points = model.table_points(table)
    sums = {sum(points[branch::model.BRANCHES]) for branch in range(model.BRANCHES)}
    last_slope = model.signed(table[-1], 16)
    ok = (max(points) < model.COEFFICIENT_ONE and sums == {model.COEFFICIENT_ONE}
          and last_slope == 0 and points[0] == 0)
    return ok, (f"peak {max(points)}, branch sums {sorted(sums)}, word 511 slope {last_slope}, "
                f"end points {points[0]} {points[-1]}")


# =============================================================================
# Mirrored read of the upper half (Design Review, R1)
# =============================================================================
# For 512 <= m <= 1022 and f != 0 the lane reads word w = 1022 - m with
# fraction 4096 - f.  Symmetry h[k] = h[1023 - k] gives coef = h[w] = h[m + 1]
# and slope = h[w + 1] - h[w] = h[m] - h[m + 1], so
#   coef * 4096 + slope * (4096 - f)
#     = h[m + 1] * 4096 + (h[m] - h[m + 1]) * (4096 - f)
#     = h[m] * 4096 + (h[m + 1] - h[m]) * f,
# which is the direct interpolation before the shift.  Both sides are the same
# integer, so the floor shift leaves them equal.  For f = 0 word 1023 - m holds
# h[m] itself, and below point 512 the word and fraction are the direct ones.

def check_mirrored_read_listed():
    random = np.random.default_rng(11)
    fractions = list(LISTED_FRACTIONS) + [int(value) for value in random.integers(1, 4095, size=28)]
    failures = 0
    compared = 0
    for table in (model.load_table(), random_table()):
        points = model.table_points(table)
        for point in range(model.POINTS):
            for fraction in fractions:
                compared += 1
                if model.tap_coefficient(table, point, fraction) != \
                        model.direct_coefficient(points, point, fraction):
                    failures += 1
    return failures == 0, f"{compared} reads, {failures} differ from direct interpolation"


def check_mirrored_read_exhaustive():
    failures = 0
    for table in (model.load_table(), random_table()):
        grid = model.coefficient_grid(table).astype(np.int64)
        failures += int(np.count_nonzero(grid != direct_grid(model.table_points(table))))
    return failures == 0, f"2 tables x 1,024 points x 4,096 fractions, {failures} differ"


def check_beyond_last_point():
    table = random_table()
    points = model.table_points(table)
    nonzero = [fraction for fraction in range(1, 4096)
               if model.tap_coefficient(table, model.POINTS - 1, fraction) != 0]
    at_point = model.tap_coefficient(table, model.POINTS - 1, 0) == points[-1] * 4

    # Only tap 63 holds a sample, read at branch 15.
    history = full_history([1 << 20] + [0] * 63, 937)
    frame = 1000
    beyond = [model.lane_output(table, history, frame, (15 << 12) | fraction, 937, frame + 1)
              for fraction in (1, 2048, 4095)]
    ok = not nonzero and at_point and beyond == [0, 0, 0] and points[-1] != 0
    return ok, f"point 1023 with f != 0 gives 0 for all 4,095 fractions, lane outputs {beyond}"


def check_backward_read_detected():
    """Word 1023 - m with fraction f interpolates backwards and must be caught."""
    table = model.load_table()
    points = model.table_points(table)
    worst = 0
    for point in range(model.WORDS, model.POINTS):
        for fraction in range(0, 4096, 64):
            word = model.POINTS - 1 - point
            coefficient = model.signed(table[word] >> 16, 16)
            slope = model.signed(table[word], 16)
            backward = (coefficient * 4096 + slope * fraction) >> 10
            worst = max(worst, abs(backward - model.direct_coefficient(points, point, fraction)))
    relative = worst / (4 * max(points))
    return relative > 0.05, f"backward read error up to {relative:.3f} of the peak coefficient"


# =============================================================================
# Lane arithmetic
# =============================================================================

def check_lane_scalar_block():
    table = model.load_table()
    grid = model.coefficient_grid(table)
    random = np.random.default_rng(3)
    samples = random.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, size=400)
    frames = random.integers(200, 399, size=150)
    phases = random.integers(0, 1 << 16, size=150)
    phases[:4] = [0, 0xFFFF, 0xF000, 0x0FFF]
    block = model.convert_block(grid, samples, frames, phases)
    mismatches = 0
    for frame, phase, expected in zip(frames, phases, block):
        history = full_history(samples[frame - 127:frame + 1], int(frame) - 127)
        if model.lane_output(table, history, int(frame), int(phase),
                             int(frame) - 127, int(frame) + 1) != expected:
            mismatches += 1
    return mismatches == 0, f"{len(frames)} random outputs, {mismatches} differ between scalar and block"


def check_lane_rounding():
    # One coefficient of 1 at point 0 gives h = 4, so acc = 4 x.
    table = single_point_table(0, 1)
    cases = {16384: 1, 16383: 0, -16384: 0, -16385: -1, 49152: 2, -49152: -1}
    results = {}
    for sample, expected in cases.items():
        history = full_history([sample], 500)
        results[sample] = model.lane_output(table, history, 500, 0, 500, 501)
    ok = all(results[sample] == expected for sample, expected in cases.items())
    return ok, f"half rounds toward +infinity: {results}"


def check_lane_saturation():
    table = model.load_table()
    grid = model.coefficient_grid(table).astype(np.int64)
    phase = int(np.argmax(np.abs(grid).sum(axis=1)))
    signs = np.where(grid[phase] >= 0, 1, -1)
    frame = 300
    outputs = []
    for level in (model.SAMPLE_MAX, model.SAMPLE_MIN):
        samples = (signs * level)[::-1]
        history = full_history(samples, frame - 63)
        outputs.append(model.lane_output(table, history, frame, phase, frame - 63, frame + 1))
    gain = np.abs(grid[phase]).sum() / model.TAP_ONE
    ok = outputs == [model.SAMPLE_MAX, model.SAMPLE_MIN]
    return ok, f"phase 0x{phase:04x} absolute sum {gain:.3f}, outputs {outputs}"


def check_tap_validity():
    history = full_history(range(1, 129), 1000)
    reads = {
        "oldest":        model.tap_sample(history, 1000, 1000, 1127),
        "newest - 1":    model.tap_sample(history, 1126, 1000, 1127),
        "beyond window": model.tap_sample(history, 1000, 1000, 1128),
        "newest":        model.tap_sample(history, 1127, 1000, 1127),
        "before first":  model.tap_sample(history, 1000, 1001, 1127),
        "none stored":   model.tap_sample(history, 1050, None, 1127),
    }
    history[1000 % 128] = model.history_word(55, 1000 - 128)
    reads["wrong tag"] = model.tap_sample(history, 1000, 1000, 1127)

    # frame numbers that wrap past 65535
    wrapped = full_history(range(1, 129), 65500)
    reads["across 65535"] = model.tap_sample(wrapped, 65530 & 0xFFFF, 65500, (65500 + 127) & 0xFFFF)
    reads["first after 65535"] = model.tap_sample(wrapped, 10, 65500, (65500 + 127) & 0xFFFF)

    expected = {"oldest": 1, "newest - 1": 127, "beyond window": 0, "newest": 0, "before first": 0,
                "none stored": 0, "wrong tag": 0, "across 65535": 31, "first after 65535": 47}
    return reads == expected, ", ".join(f"{name} {value}" for name, value in reads.items())


# =============================================================================
# Stopped port and the 256-frame tag wrap
# =============================================================================

def check_stopped_port():
    """Taps of a stopped port are its own frames or zero, across the 16-bit wrap too."""
    table = model.load_table()
    stale = 0
    tag_only_stale = 0
    nonzero_late = 0

    def sample_of(frame, slot):
        return ((frame * 8 + slot) % 4000 + 1) * 1000

    for last in (700, 65500):
        banks = model.HistoryBanks()
        port = 1
        for frame in range(max(1, last - 400), last + 1):
            for slot in range(model.BANKS):
                banks.write(port, slot, frame & 0xFFFF, sample_of(frame, slot))

        for stop in range(0, 700):
            newest = last - 1 + stop
            for slot in range(model.BANKS):
                history = banks.channel(8 * port + slot)
                for tap in range(model.TAPS):
                    frame = newest - tap
                    value = model.tap_sample(history, frame & 0xFFFF, banks.first_frame[port],
                                             banks.last_frame[port])
                    if value and not (frame <= last and value == sample_of(frame, slot)):
                        stale += 1
                    word = history[frame % model.HISTORY_DEPTH]
                    if (word & 0xFF) == (frame & 0xFF) and frame > last:
                        tag_only_stale += 1
                if stop > model.TAPS and model.lane_output(table, history, newest & 0xFFFF, 0x8000,
                                                           banks.first_frame[port],
                                                           banks.last_frame[port]):
                    nonzero_late += 1

    ok = stale == 0 and nonzero_late == 0 and tag_only_stale > 0
    return ok, (f"stops of 0 to 699 frames, also across frame 65535: {stale} stale taps, "
                f"{nonzero_late} nonzero outputs after 64 frames; the tag alone would pass "
                f"{tag_only_stale} stale taps")


def check_window_wrap():
    """A port that runs past 65,536 frames keeps its whole window."""
    banks = model.HistoryBanks()
    port = 2
    cut = 0
    checked = 0
    for frame in range(1, (1 << 16) + 300):
        for slot in range(model.BANKS):
            banks.write(port, slot, frame & 0xFFFF, frame)
        if frame % 1024 and frame < (1 << 16) - 200:
            continue
        newest = (frame - 2) & 0xFFFF
        history = banks.channel(8 * port)
        for tap in range(model.TAPS):
            if frame - 2 - tap < 1:
                break
            checked += 1
            if not model.tap_sample(history, (newest - tap) & 0xFFFF, banks.first_frame[port],
                                    banks.last_frame[port]):
                cut += 1
    return cut == 0, f"{checked} taps of a port running for 65,835 frames, {cut} read as zero"


# =============================================================================
# Stale history: power-up contents, gaps and restarts
# =============================================================================

def history_scenario(contents, offset_ppm=300.0):
    """Port 1 through stops, soft resets and restarts, checked at every tap.

    A tap is good when its word was stored for exactly that frame since the
    port's last gap, or before the gap while the port has not yet restarted.
    Times are in output frames.  Returns (valid taps, bad taps, stale words
    that the tag alone would pass).
    """
    port = 1
    core = 1.0 / model.CORE_HZ
    frame_seconds = 1.0 / model.FRAME_HZ
    input_frame = 1.0 / (1.0 + offset_ppm * 1e-6)
    slot_time = input_frame / model.BANKS
    end = 330.0

    # Bit clock stops (time, length, far end restarts its frame, gap).
    stops = [(40.37, 6.0, False, True), (70.6, 0.0, True, False),
             (118.7, 0.4, False, False), (200.45, 10.0, True, True)]
    port_reset = (90.2, 93.7)
    converter_reset = (150.5, 155.5)

    # receive entries
    entries = []
    frame_start, slot = 3.3, 0
    pending = list(stops)
    while True:
        time = frame_start + (slot + 1) * slot_time
        if time >= end:
            break
        if pending and pending[0][0] <= time:
            start, length, new_frame, gap = pending.pop(0)
            if new_frame:
                frame_start, slot = start + length, 0
            else:
                frame_start += length
            entries.append((start, "stop", gap))
            continue
        entries.append((time, "entry", slot))
        slot += 1
        if slot == model.BANKS:
            slot, frame_start = 0, frame_start + input_frame

    timeline = entries + [(index + 4e-5, "output", None) for index in range(int(end))]
    timeline += [(port_reset[0], "port_reset", True), (port_reset[1], "port_reset", False),
                 (converter_reset[0], "converter_reset", True),
                 (converter_reset[1], "converter_reset", False)]
    timeline.sort(key=lambda item: item[0])

    banks = model.HistoryBanks(contents)
    estimator = model.RateEstimator()
    origin = {}
    written = 0
    epoch = 0
    epoch_pending = False
    in_port_reset = in_converter_reset = waiting_for_sync = False
    valid = bad = tag_only = 0

    for time, kind, value in timeline:
        stamp = int(time * frame_seconds / core) + 3
        if kind == "stop":
            epoch_pending = epoch_pending or value
        elif kind == "port_reset":
            in_port_reset = value
            estimator.set_soft_reset(port, value)
            if not value:
                banks.gap(port)
            epoch_pending = True
            waiting_for_sync = not value
        elif kind == "converter_reset":
            in_converter_reset = value
            estimator.converter_reset(value, stamp)
            if value:
                banks.reset()
                epoch += 1
        elif kind == "entry":
            slot = value
            if in_port_reset or waiting_for_sync and (slot != 0 or time - slot_time < port_reset[1]):
                continue
            waiting_for_sync = False
            if slot == 0:
                written += 1
                estimator.input_event(port, stamp)
            if in_converter_reset:
                continue
            if slot == 0 and epoch_pending:
                epoch += 1
                epoch_pending = False
            banks.write(port, slot, written, written * 8 + slot + 1)
            origin[slot, model.HISTORY_DEPTH * port + written % model.HISTORY_DEPTH] = (epoch, written)
        else:
            position = estimator.output_event(stamp)[port]
            model.mark_gaps(estimator, banks, stamp)
            if in_converter_reset:
                continue
            first, last = banks.first_frame[port], banks.last_frame[port]
            for slot in range(model.BANKS):
                for tap in range(model.TAPS):
                    frame = (position.frame - tap) & 0xFFFF
                    address = model.HISTORY_DEPTH * port + frame % model.HISTORY_DEPTH
                    word = banks.banks[slot][address]
                    good = origin.get((slot, address)) == (epoch, written - ((written - frame) & 0xFFFF))
                    if model.tap_valid(word, frame, first, last):
                        valid += 1
                        bad += not good
                    elif (word & 0xFF) == (frame & 0xFF) and not good:
                        tag_only += 1
    return valid, bad, tag_only


def power_up_contents(kind, seed):
    """Bank contents after power-up: random words, or tags set to match frames 0 to 255."""
    random = np.random.default_rng(seed)
    contents = []
    for bank in range(model.BANKS):
        words = [int(word) for word in random.integers(0, 1 << 32, size=model.PORTS * model.HISTORY_DEPTH)]
        if kind == "matching":
            words = [(word & ~0xFF) | (address % model.HISTORY_DEPTH + 128 * (bank % 2))
                     for address, word in enumerate(words)]
        contents.append(words)
    return contents


def check_stale_history():
    results = []
    for kind, seed in (("random", 21), ("random", 22), ("matching", 23)):
        results.append(history_scenario(power_up_contents(kind, seed)))
    valid = sum(result[0] for result in results)
    bad = sum(result[1] for result in results)
    tag_only = sum(result[2] for result in results)
    ok = bad == 0 and valid > 100000 and tag_only > 0
    return ok, (f"power-up contents, stops with and without restart, port and converter soft resets: "
                f"{valid} valid taps, {bad} stale or power-up; the tag alone would pass {tag_only}")


def check_soft_reset_window():
    """Entries drained during a port soft reset extend the old window.

    Port 1 runs for 100 frames.  RESET[1] lands just after the frame event
    of frame 101, whose slot 0 entry the writer stores only after the next
    output frame event, and drains slots 1 and 2 too.  The window restarts
    with the first slot 0 entry written into the FIFO after the release.
    """
    port = 1
    period = 1198
    estimator = model.RateEstimator()
    banks = model.HistoryBanks()
    stamp = 2000

    def store(frame, slots):
        for slot in slots:
            banks.write(port, slot, frame, 1000 * frame + slot + 1)

    def output_frame(offset):
        estimator.output_event(stamp + offset)
        model.mark_gaps(estimator, banks, stamp + offset)

    def readable(frame):
        return model.tap_sample(banks.channel(8 * port), frame, banks.first_frame[port],
                                banks.last_frame[port]) != 0

    for _ in range(100):
        stamp += period
        estimator.input_event(port, stamp)
        store(estimator.input_events[port], range(model.BANKS))
        output_frame(300)
    window = banks.first_frame[port]

    # reset with frame 101 in flight
    stamp += period
    estimator.input_event(port, stamp)
    drained = estimator.input_events[port]
    estimator.set_soft_reset(port, True)
    output_frame(20)
    store(drained, range(3))
    during = (banks.first_frame[port], banks.last_frame[port], readable(drained - 1), readable(drained - 99))
    for count in range(1, 6):
        output_frame(20 + count * period)

    # release, then the next frame sync
    stamp += 6 * period
    estimator.set_soft_reset(port, False)
    banks.gap(port)
    stamp += period
    estimator.input_event(port, stamp)
    restart = estimator.input_events[port]
    store(restart, range(model.BANKS))
    after = (banks.first_frame[port], banks.last_frame[port], readable(drained - 1), readable(drained))

    ok = during == (window, drained, True, True) and after == (restart, restart, False, False)
    return ok, (f"window {window} to 100; during the reset {during[0]} to {during[1]}, frames 100 and 2 "
                f"readable {during[2]} {during[3]}; after the release {after[0]} to {after[1]}, frames 100 "
                f"and 101 readable {after[2]} {after[3]}")


# =============================================================================
# Crossfade
# =============================================================================

def check_crossfade_endpoints():
    random = np.random.default_rng(5)
    values = [model.SAMPLE_MAX, model.SAMPLE_MIN, 0, 1, -1] + \
        [int(value) for value in random.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, size=40)]
    failures = 0
    for length in (16, 100, 256):
        for primary in values:
            for backup in values:
                if model.crossfade(primary, backup, 0, length) != primary:
                    failures += 1
                if model.crossfade(primary, backup, length, length) != backup:
                    failures += 1
    early = [length for length in range(model.FADE_MIN, model.FADE_MAX + 1)
             if (length - 1) * model.weight_step(length) >= model.WEIGHT_ONE]

    # Midway values, worked by hand: L = 16 gives w = 32768 at k = 8, and
    # L = 100 gives R = 656 and w = 32800 at k = 50.
    midway = [model.crossfade(1, 2, 8, 16), model.crossfade(-1, -2, 8, 16),
              model.crossfade(0, 1000000, 50, 100), model.crossfade(1000000, 0, 50, 100)]
    ok = failures == 0 and not early and midway == [2, -1, 500488, 499512]
    return ok, (f"L = 16, 100, 256 with {len(values)}^2 pairs: {failures} failures; "
                f"lengths whose weight is full before k = L: {len(early)}; midway {midway}")


def fade_trace(length, primary_valid, backup_valid=None):
    slot = model.SlotFade(length)
    trace = []
    for frame in range(len(primary_valid)):
        backup_ok = True if backup_valid is None else backup_valid[frame]
        output = slot.step(primary_valid[frame], backup_ok, 1000000, -2000000)
        trace.append((slot.state, slot.count, output))
    return trace


def check_crossfade_sequence():
    problems = []
    for length in (16, 100, 256):
        loss = [True] * 5 + [False] * (3 * length)
        trace = fade_trace(length, loss)
        counts = [count for _, count, _ in trace[5:5 + length]]
        if counts != list(range(1, length + 1)) or trace[4 + length][2] != -2000000:
            problems.append(f"L={length} fade to backup")
        if trace[5 + length][0] != model.BACKUP:
            problems.append(f"L={length} not BACKUP after the fade")

        # primary back after 3 frames: the fade completes, then fades back
        back = [True] * 5 + [False] * 3 + [True] * (3 * length)
        trace = fade_trace(length, back)
        counts = [count for _, count, _ in trace]
        peak = counts.index(length)
        if peak != 4 + length or counts[peak + length] != 0 or trace[peak + length][2] != 1000000:
            problems.append(f"L={length} return during fade")
        if trace[peak + length + 1][0] != model.NORMAL:
            problems.append(f"L={length} not NORMAL after the return")

        # lost again while fading back: that fade completes first
        again = [True] * 5 + [False] * length + [True] * 4 + [False] * (3 * length)
        trace = fade_trace(length, again)
        counts = [count for _, count, _ in trace]
        down = counts[4 + length:4 + 2 * length + 1]
        if down != list(range(length, -1, -1)) or counts[5 + 2 * length] != 1:
            problems.append(f"L={length} loss during the return")

        # backup lost too: the primary fades to silence
        trace = fade_trace(length, [False] * (2 * length), [False] * (2 * length))
        outputs = [output for _, _, output in trace]
        if outputs[0] != model.crossfade(1000000, 0, 1, length) or outputs[length - 1:] != [0] * (length + 1):
            problems.append(f"L={length} both lost")

    slot = model.SlotFade(16)
    for _ in range(8):
        slot.step(False, True, 5, 7)
    slot.reset()
    if slot.step(True, True, 5, 7) != 5:
        problems.append("reset")
    return not problems, "; ".join(problems) or "fade lengths, returns during a fade, double loss and reset"


def check_router_frame():
    """Port 1 stops: slot 9 fades from channel 9 to channel 17 over 16 frames."""
    table = model.load_table()
    banks = model.HistoryBanks()
    router = model.Router()
    router.configure(9, 9, 17, 16)
    for frame in range(1, 200):
        for channel in range(model.CHANNELS):
            port, slot = divmod(channel, model.BANKS)
            banks.write(port, slot, frame, 100000 * (channel + 1))
    positions = [model.Position(190, 0x8000, True)] * model.PORTS
    converted = model.convert_frame(table, banks, positions)

    valid = [True, False, True, True]
    outputs = [router.output_frame(converted, valid) for _ in range(300)]
    expected_start = model.crossfade(converted[9], converted[17], 1, 16)
    ok = (outputs[0][9] == expected_start and outputs[15][9] == converted[17]
          and outputs[19][9] == converted[17] and outputs[0][8] == model.crossfade(converted[8], 0, 1, 256)
          and outputs[255][8] == 0 and outputs[0][0] == converted[0] and converted[0] != 0)
    return ok, (f"converted channels 9 and 17 {converted[9]}, {converted[17]}, slot 9 at frames 1, 16: "
                f"{outputs[0][9]}, {outputs[15][9]}; slot 8 without backup at frames 1, 256: "
                f"{outputs[0][8]}, {outputs[255][8]}")


def check_fade_start():
    """A lost primary fades out from its own decaying output, never from a step.

    Port 1 stops after frame 300 and is lost two frames later.  Slot 9 fades
    to channel 17, slot 10 to channel 12 on the same port, so to silence.
    Between frames the output may move only as far as its inputs and one
    weight step allow.
    """
    table = model.load_table()
    levels = {9: 3000000, 10: -2500000, 12: 1500000, 17: -1000000}
    stop = 300
    problems = []
    first_step = {}
    for length in (16, 100, 256):
        banks = model.HistoryBanks()
        fades = {9: model.SlotFade(length), 10: model.SlotFade(length)}
        backups = {9: 17, 10: 12}
        previous = None
        for frame in range(1, stop + length + 12):
            for channel in range(8, 24):
                port, slot = divmod(channel, model.BANKS)
                if port != 1 or frame <= stop:
                    banks.write(port, slot, frame, levels.get(channel, 0))
            port_valid = [True, frame <= stop + 2, True, True]

            converted = {}
            for channel in levels:
                port = channel // model.BANKS
                converted[channel] = model.lane_output(table, banks.channel(channel), frame - 2, 0x8000,
                                                       banks.first_frame[port], banks.last_frame[port])
            outputs = {}
            for slot, fade in fades.items():
                backup = backups[slot]
                outputs[slot] = (fade.step(port_valid[1], port_valid[backup // model.BANKS],
                                           converted[slot], converted[backup]),
                                 converted[slot],
                                 converted[backup] if port_valid[backup // model.BANKS] else 0)

            if previous is not None and frame > model.TAPS + 2:
                for slot, (output, primary, backup) in outputs.items():
                    last_output, last_primary, last_backup = previous[slot]
                    bound = (abs(primary - last_primary) + abs(backup - last_backup)
                             + abs(primary - backup) * model.weight_step(length) // model.WEIGHT_ONE + 2)
                    step = abs(output - last_output)
                    if frame == stop + 3:
                        first_step[slot, length] = step
                    if step > bound:
                        problems.append(f"L={length} slot {slot} frame {frame} step {step} > {bound}")
            previous = outputs
            if frame == stop:
                before = outputs[9][0]
        if fades[9].state != model.BACKUP or outputs[10][0] != 0 or outputs[9][0] != outputs[9][2] \
                or abs(before - levels[9]) > 4096:
            problems.append(f"L={length} end state")
    steps = ", ".join(f"{first_step[9, length]}" for length in (16, 100, 256))
    return not problems, "; ".join(problems[:3]) or (
        f"slot 9 at {before} before the loss, first step of the fade at L = 16, 100, 256: {steps}")


# =============================================================================
# Output buffer
# =============================================================================

def check_output_ring():
    """Port A and port B never meet in the ring, and a round's samples leave three frames later.

    Transmit frame k starts at k x period.  The core sees the index change
    2 to 4 core cycles later, and the routing stage may write at any cycle
    until it sees the next one.  Port B may read ahead into the next frame
    by up to half a frame.
    """
    random = np.random.default_rng(9)
    meetings = 0
    latencies = set()
    for mclk in (model.MCLK_HZ, 25.0e6):
        period = model.CORE_HZ * model.MCLK_PER_FRAME / mclk
        seen = [index * period + random.uniform(2.0, 4.0) for index in range(80)]
        for lead in (0.0, period / 8, period / 2):
            for index in range(1, 70):
                write_start, write_end = seen[index], seen[index + 1]
                store, ring = model.routing_frames(index)
                rounds = {model.store_word(model.round_store(index), channel) for channel in range(32)}
                routing = {model.store_word(store, channel) for channel in range(32)}
                meetings += len(rounds & routing)

                written = {model.ring_word(ring, slot) for slot in range(32)}
                for frame in range(index - 2, index + 4):
                    read_start, read_end = frame * period - lead, (frame + 1) * period - lead
                    if read_start < write_end and write_start < read_end:
                        meetings += len(written & {model.ring_word(frame, slot) for slot in range(32)})

                # first transmit frame to read this ring frame after it is written
                sent = next(frame for frame in range(index, index + 8)
                            if frame % model.RING_FRAMES == ring and frame * period - lead >= write_end)
                latencies.add(sent - (index - 1))
    ok = meetings == 0 and latencies == {3}
    return ok, (f"2 MCLK rates x 3 read-ahead x 69 frames: {meetings} meetings; a round started at "
                f"index G leaves in frame G + {sorted(latencies)}")


# =============================================================================
# Rate estimator
# =============================================================================

def estimator_run(offset_ppm, frames=3000, stop_after=None, soft_reset_at=None, seed=4):
    random = np.random.default_rng(seed)
    core = 1.0 / model.CORE_HZ
    estimator = model.RateEstimator(ports=1)
    input_period = 1.0 / (model.FRAME_HZ * (1.0 + offset_ppm * 1e-6))
    start = random.uniform(0.0, input_period)
    next_input = 0
    history = []
    for index in range(frames):
        time = index / model.FRAME_HZ + 0.3e-6
        while start + next_input * input_period <= time:
            if stop_after is None or next_input < stop_after:
                stamp = int(math.floor((start + next_input * input_period) / core + random.uniform(0, 1)))
                estimator.input_event(0, stamp + 3)
            next_input += 1
        if soft_reset_at is not None and index == soft_reset_at:
            estimator.set_soft_reset(0, True)
        stamp = int(math.floor(time / core + random.uniform(0, 1))) + 3
        position = estimator.output_event(stamp)[0]
        newest_complete = min(next_input, stop_after or next_input) - 1
        history.append((position.valid, estimator.ratio_ppm(0), estimator.position[0] >> 32,
                        newest_complete))
    return history, estimator.period_register(0)


def check_estimator_ratio():
    problems = []
    errors = []
    for offset in (-1000.0, 0.0, 37.0, 1000.0):
        run, period = estimator_run(offset)
        expected = ((1.0 + offset * 1e-6) - 1.0) * 1e6
        if abs(period - 256 * model.CORE_HZ / (model.FRAME_HZ * (1.0 + offset * 1e-6))) > 8:
            problems.append(f"{offset:+.0f} ppm period register {period}")
        steady = run[1000:]
        if not all(valid for valid, _, _, _ in steady):
            problems.append(f"{offset:+.0f} ppm not valid")
        worst = max(abs(ratio - expected) for _, ratio, _, _ in steady)
        errors.append(worst)
        if worst > 10.0:
            problems.append(f"{offset:+.0f} ppm ratio error {worst:.1f} ppm")
        if max(frame - newest for _, _, frame, newest in steady) > -1:
            problems.append(f"{offset:+.0f} ppm newest tap not complete")
    detail = ", ".join(f"{error:.1f}" for error in errors)
    return not problems, "; ".join(problems) or f"ratio error at -1000, 0, +37, +1000 ppm: {detail} ppm"


def check_estimator_loss():
    outside = {offset: not any(valid for valid, _, _, _ in estimator_run(offset, frames=2000)[0][20:])
               for offset in (1500.0, 1100.0, -1100.0)}
    stopped, _ = estimator_run(300.0, frames=1500, stop_after=1000)
    reset, _ = estimator_run(300.0, frames=1500, soft_reset_at=1200)
    lost_frame = next(index for index in range(1000, 1500) if not stopped[index][0])
    ok = all(outside.values()) and stopped[998][0] and lost_frame <= 1003 \
        and not reset[1200][0] and reset[1199][0]
    never = ", ".join(f"{offset:+.0f}" for offset, never_valid in outside.items() if never_valid)
    return ok, (f"never valid at {never} ppm (window {model.RateEstimator().tolerance}); stopped at input "
                f"frame 1000, lost at output frame {lost_frame}; soft reset lost in its own frame: "
                f"{not reset[1200][0]}")


def estimator_trace(offset_ppm, frames, stops=(), soft_resets=(), converter_resets=(), seed=6):
    """One port through stops and resets, with the writer's banks beside it.

    stops holds (output frame, length in input frames) of a stopped bit
    clock, soft_resets and converter_resets hold (first, last) output frames
    of a reset.  Each slot 0 entry stores frame numbers as samples.  Returns
    one row per output frame: estimator, banks, the unwrapped position and
    the periods that the port's filter has taken since it last restarted.
    """
    random = np.random.default_rng(seed)
    core = 1.0 / model.CORE_HZ
    estimator = model.RateEstimator(ports=1)
    banks = model.HistoryBanks()
    input_period = 1.0 / (model.FRAME_HZ * (1.0 + offset_ppm * 1e-6))
    start = random.uniform(0.0, input_period) + 2e-6
    pending = sorted(stops)
    input_time = start
    rows = []

    def stamp_of(time):
        return int(math.floor(time / core + random.uniform(0.0, 1.0))) + 3

    for index in range(frames):
        time = index / model.FRAME_HZ + 0.3e-6
        soft = any(first <= index <= last for first, last in soft_resets)
        converter = any(first <= index <= last for first, last in converter_resets)
        if soft != estimator.soft_reset[0]:
            estimator.set_soft_reset(0, soft)
            if not soft:
                banks.gap(0)
        if converter != estimator.converter_held:
            estimator.converter_reset(converter, stamp_of(time - 1e-6))
            if converter:
                banks.reset()
        while input_time <= time:
            if pending and pending[0][0] <= index:
                input_time += pending.pop(0)[1] * input_period
                continue
            if not soft:
                stamp = stamp_of(input_time)
                estimator.input_event(0, stamp)
                if not converter and stamp - estimator.clear_until >= 0:
                    frame = estimator.input_events[0] & 0xFFFF
                    for slot in range(model.BANKS):
                        banks.write(0, slot, frame, frame + 1)
            input_time += input_period
        stamp = stamp_of(time)
        position = estimator.output_event(stamp)[0]
        model.mark_gaps(estimator, banks, stamp)
        rows.append((position, estimator.position[0], estimator.input_events[0], estimator.events[0],
                     banks.first_frame[0], banks.last_frame[0], estimator.stopped(0, stamp),
                     estimator.run_length[0]))
    return rows


def check_estimator_validity():
    """A port is valid only once its taps all read frames stored since it last started.

    After rst_n, a stop past EST_TIMEOUT, a port soft reset and a converter
    soft reset, the first valid frame is checked against the writer's
    window: the oldest tap of the position must not reach before
    first_frame, and validity must follow within two output frames of the
    66th stored frame.  A stop shorter than EST_TIMEOUT gives one period
    more than 64 cycles off, which restarts the count of 16 periods.
    """
    rows = estimator_trace(300.0, 1200, stops=[(200, 5.3), (420, 0.3)], soft_resets=[(600, 610)],
                           converter_resets=[(800, 830)])
    problems = []
    onsets = []
    previous = False
    settle = model.RateEstimator().settle_periods
    for index, (position, _, _, events, first, last, stopped, periods) in enumerate(rows):
        if position.valid:
            oldest = (position.frame - (model.TAPS - 1)) & 0xFFFF
            if first is None or ((oldest - first) & 0xFFFF) > ((last - first) & 0xFFFF):
                problems.append(f"frame {index} valid with its oldest tap {oldest} outside {first} to {last}")
            if not previous:
                onsets.append((index, (last - first) & 0xFFFF, events))
        stored = None if first is None else ((last - first) & 0xFFFF) + 1
        if not position.valid and stored is not None and stored >= model.RateEstimator().valid_events + 2 \
                and not stopped and periods >= settle + 2:
            problems.append(f"frame {index} not valid with {stored} frames stored")
        previous = position.valid
    expected = [0, 200, 420, 610, 830]
    if len(onsets) != len(expected) or any(not (start < onset < start + 80) for (onset, _, _), start
                                          in zip(onsets, expected)):
        problems.append(f"onsets {onsets}")
    detail = ", ".join(f"frame {onset} ({span + 1} frames stored, {events} events)" for onset, span, events in onsets)
    return not problems, "; ".join(problems[:3]) or (
        f"valid after rst_n, a 5-frame stop, a 0.3-frame stop, a port soft reset and a converter soft reset "
        f"at {detail}")


def check_stopped_position():
    """A stopped port coasts by its last ratio, never moves back, and its taps all read zero.

    Port at -700 ppm stopped for 200 output frames, past the wrap of a
    16-bit age, then restarted; and a stop of 70,000 frames, past the wrap
    of the 16-bit frame index, in which the position must hold before it
    reaches the stored frames again.
    """
    problems = []
    ratio = 1.0 - 700e-6
    for length, restart_check in ((200, True), (70000, False)):
        stop = 300
        rows = estimator_trace(-700.0, stop + length + 120, stops=[(stop, length * ratio + 0.4)])
        stopped = [index for index, row in enumerate(rows) if row[6] and index >= stop]
        first_stopped, last_stopped = stopped[0], stopped[-1]
        advances = [(rows[index][1] - rows[index - 1][1]) / 2.0 ** 32
                    for index in range(first_stopped + 1, last_stopped + 1)]
        if min(advances) < 0:
            problems.append(f"stop of {length}: moves back")
        coasting = [advance for advance in advances if advance > 0]
        if max(abs(advance - ratio) for advance in coasting[:length - 10]) > 2e-5:
            problems.append(f"stop of {length}: advance {min(coasting):.6f} to {max(coasting):.6f}")

        # taps against the writer's window, every frame of the stop
        frames = np.array([rows[index][0].frame for index in range(first_stopped, last_stopped + 1)])
        first, last = rows[last_stopped][4], rows[last_stopped][5]
        distance = (last - (frames[:, None] - np.arange(model.TAPS)[None, :])) & 0xFFFF
        readable = (distance >= 1) & (distance < model.HISTORY_DEPTH) \
            & (distance <= ((last - first) & 0xFFFF))
        open_frames = np.nonzero(readable.any(axis=1))[0]
        silent_from = int(open_frames[-1]) + 1 if open_frames.size else 0
        if silent_from > model.TAPS + 2 or (open_frames.size and open_frames[-1] != open_frames.size - 1):
            problems.append(f"stop of {length}: taps read stored frames until frame {silent_from}")
        held = len(advances) - len(coasting)
        if length > 20000 and held < length - 20000:
            problems.append(f"stop of {length}: held for only {held} frames")

        if restart_check:
            after = rows[last_stopped + 1][0].frame
            newest = rows[last_stopped + 1][2]
            if not (newest - 3 <= after <= newest - 1) or after >= rows[last_stopped][0].frame:
                problems.append(f"restart: position {after} with newest frame {newest}")
            short_stop = (silent_from + first_stopped - stop, max(advances), min(coasting), newest - after)
        else:
            long_stop = (held, (rows[last_stopped][1] >> 32) - rows[last_stopped][2])
    return not problems, "; ".join(problems) or (
        f"200-frame stop: advance {short_stop[2]:.6f} to {short_stop[1]:.6f} frames a frame, every tap zero from output "
        f"frame {short_stop[0]} after the stop, restarted {short_stop[3]} frames behind the newest; 70,000-frame stop: "
        f"holds {long_stop[1]} frames ahead for {long_stop[0]} frames, never back into the stored frames")


# =============================================================================
# Running positions: late and early frame events, output period change
# =============================================================================

def frame_stamps(period, count, random, start=2000.0, shifts=()):
    """Core-cycle stamps of frame events every period cycles.

    shifts holds (event index, cycles) pairs that move that event and all
    later ones, as a far end that stops its bit clock or cuts a frame does.
    """
    times = start + period * np.arange(count)
    for index, cycles in shifts:
        times[index:] += cycles
    return [int(math.floor(time + random.uniform(0.0, 1.0))) + 3 for time in times]


def position_rows(estimator, input_stamps, output_stamps, periods=None):
    """Port 0 at every output frame event.

    Returns one row per output frame: unwrapped position, newest frame,
    whether the port runs, and the ratio in 2^-32.  A list passed as
    periods gets the filtered period after each frame event.
    """
    timeline = sorted([(stamp, 0) for stamp in input_stamps] + [(stamp, 1) for stamp in output_stamps])
    rows = []
    for stamp, kind in timeline:
        if kind == 0:
            estimator.input_event(0, stamp)
            if periods is not None:
                periods.append(estimator.input_period[0])
            continue
        estimator.output_event(stamp)
        period = estimator.input_period[0]
        ratio = None if period is None else (estimator.output_period << 32) // period
        rows.append((estimator.position[0], estimator.input_events[0],
                     not estimator.stopped(0, stamp), ratio))
    return rows


def position_faults(rows, first):
    """Lag violations and backward steps of the running port from row first on.

    Returns the counts, the highest frame relative to the newest and the
    largest backward step in frames.
    """
    lag = back = 0
    highest = -(1 << 16)
    largest_back = 0.0
    for index in range(first, len(rows)):
        position, newest, running = rows[index][:3]
        if not running:
            continue
        highest = max(highest, (position >> 32) - newest)
        lag += (position >> 32) > newest - 2
        previous = rows[index - 1]
        if previous[2] and position < previous[0]:
            back += 1
            largest_back = max(largest_back, (previous[0] - position) / 2.0 ** 32)
    return lag, back, highest, largest_back


def check_late_frame_event():
    """A frame event 0.2 to 0.5 frame overdue, below EST_TIMEOUT, keeps the lag and never steps back.

    The far end stops its bit clock within a frame and starts it again, so
    every later frame event moves by the delay.  Also a delay of 1.24 frames
    with EST_TIMEOUT at 2,692 cycles.
    """
    random = np.random.default_rng(31)
    output_period = model.CORE_HZ / model.FRAME_HZ
    cases = [(1800, late) for late in (0.2, 0.3, 0.4, 0.5)] + [(2692, 1.24)]
    problems = []
    highest = -(1 << 16)
    for timeout, late in cases:
        for offset_ppm in (-300.0, 0.0, 300.0):
            for phase in (0.1, 0.45, 0.8):
                period = output_period / (1.0 + offset_ppm * 1e-6)
                inputs = frame_stamps(period, 640, random, shifts=[(400, late * period)])
                outputs = frame_stamps(output_period, 600, random, start=2000.0 + phase * period)
                rows = position_rows(model.RateEstimator(ports=1, timeout=timeout), inputs, outputs)
                lag, back, top, step = position_faults(rows, 100)
                highest = max(highest, top)
                if lag or back:
                    problems.append(f"{late} frame late at {offset_ppm:+.0f} ppm, phase {phase}: "
                                    f"{lag} lag violations (frame newest {top:+d}), {back} backward steps "
                                    f"(up to {step:.3f} frame)")
    runs = len(cases) * 9
    return not problems, f"{len(problems)} of {runs} runs: " + "; ".join(problems[:2]) if problems else (
        f"{runs} runs, 0.2 to 0.5 frame late below EST_TIMEOUT 1,800 and 1.24 frame late below "
        f"2,692: the position is at least {-highest} frames behind the newest and never moves back")


def check_early_frame_sync():
    """A frame cut short, its slot 0 entry 155 cycles after the one before, leaves the ratio alone.

    The filtered period must stand until the next frame event, and the
    ratio move by at most two core cycles of the period.  The position
    keeps its lag and never moves back.
    """
    random = np.random.default_rng(32)
    output_period = model.CORE_HZ / model.FRAME_HZ
    problems = []
    largest = 0.0
    for offset_ppm in (-300.0, 0.0, 300.0):
        for phase in (0.1, 0.45, 0.8):
            period = output_period / (1.0 + offset_ppm * 1e-6)
            cut = 400
            inputs = frame_stamps(period, 640, random, shifts=[(cut, 155.0 - period)])
            outputs = frame_stamps(output_period, 600, random, start=2000.0 + phase * period)
            periods = []
            rows = position_rows(model.RateEstimator(ports=1), inputs, outputs, periods)
            before = max(index for index, row in enumerate(rows) if row[1] <= cut)
            reference = rows[before][3]
            held = periods[cut] == periods[cut - 1]
            change = max(abs(row[3] / reference - 1.0) * 1e6 for row in rows[before + 1:])
            largest = max(largest, change)
            lag, back, top, step = position_faults(rows, 100)
            if not held or change > 2e6 / period or lag or back:
                problems.append(f"{offset_ppm:+.0f} ppm, phase {phase}: ratio moves {change:.0f} ppm, "
                                f"period {'held' if held else 'changed'} before the next event, "
                                f"{lag} lag violations, {back} backward steps")
    return not problems, f"{len(problems)} of 9 runs: " + "; ".join(problems[:2]) if problems else (
        f"9 runs: period held until the next frame event, ratio within {largest:.0f} ppm of its value before; "
        f"lag kept, no backward step")


def check_output_period_change():
    """The output frame period halves while converting: no backward step and no lag violation.

    Ports at 48 and 96 kHz within +/-400 ppm, output frames from 48 to
    96 kHz as the divider goes from 1 to 0, EST_TIMEOUT 3,594 and
    EST_TOLERANCE 644.  The first positions after the change run ahead of
    their targets, by a whole frame for the 96 kHz ports.
    """
    random = np.random.default_rng(33)
    slow = 2.0 * model.CORE_HZ / model.FRAME_HZ
    change = 300
    problems = []
    worst = 0.0
    for frames_per_output in (1, 2):
        for offset_ppm in (-400.0, 0.0, 400.0):
            for phase in (0.1, 0.45, 0.8):
                period = slow / frames_per_output / (1.0 + offset_ppm * 1e-6)
                inputs = frame_stamps(period, 420 * frames_per_output, random)
                outputs = frame_stamps(slow, change, random, start=2000.0 + phase * period)
                outputs += frame_stamps(slow / 2, 220, random, start=2000.0 + phase * period + change * slow)
                rows = position_rows(model.RateEstimator(ports=1, timeout=3594, tolerance=644), inputs, outputs)
                lag, back, top, step = position_faults(rows, 100)
                expected = frames_per_output / 2.0 * (1.0 + offset_ppm * 1e-6)
                worst = max(worst, abs(rows[change + 20][3] / 2.0 ** 32 / expected - 1.0) * 1e6)
                if lag or back:
                    problems.append(f"{48 * frames_per_output} kHz at {offset_ppm:+.0f} ppm, phase {phase}: "
                                    f"{lag} lag violations (frame newest {top:+d}), {back} backward steps "
                                    f"(up to {step:.3f} frame)")
    return not problems, f"{len(problems)} of 18 runs: " + "; ".join(problems[:2]) if problems else (
        f"18 runs: lag kept and no backward step, ratio within {worst:.0f} ppm of its new value "
        f"20 frames after the change")


# =============================================================================
# Digital PLL
# =============================================================================

def check_pll_reset():
    dpll = model.Dpll()
    after_reset = (dpll.tune, dpll.integrator, dpll.strobes, dpll.alarm)
    dpll.update_validity([False] * 5)
    alarms = [dpll.alarm]
    dpll.update_validity([False, True, False, False, False])
    alarms.append(dpll.alarm)
    dpll.update_validity([False] * 5)
    alarms.append(dpll.alarm and dpll.holdover)
    ok = after_reset == (1 << 23, 1 << 23, 1, True) and alarms == [True, False, True]
    return ok, (f"tune and integrator {dpll.tune:#x}, strobes {after_reset[2]}, alarm at reset, "
                f"with port 1 valid and in holdover with none: {alarms}")


def check_pll_validity():
    nominal = 306667
    cases = {+900: True, -200: True, +1850: True, -1850: True, +2000: False, -2000: False}
    results = {ppm: model.reference_valid(int(round(nominal / (1 + ppm * 1e-6))))
               for ppm in cases}
    return results == cases, f"validity against nominal by ppm: {results}"


def check_pll_lock_and_switch():
    """Lock from reset, holdover, switch to port 0 and return, with the register defaults.

    One count of phase error moves the integrator by 2^I, 7.6 ppm at the
    default shift, so the tuning word settles into a cycle between two
    integrator steps.  Frequencies are therefore taken as means over the
    settled events, and holdover may be one integrator step off.
    """
    dpll = model.Dpll()
    dco = model.Dco(offset_ppm=300.0)
    offsets = {model.WORD_CLOCK: 900.0, 0: -200.0}
    step_ppm = (1 << dpll.integral_shift) * 2.0 ** -32 * 1e6

    def present(reference, time):
        if reference == model.WORD_CLOCK:
            return time < 0.25 or time >= 0.6
        return time >= 0.3

    def mean_offset(window, expected):
        return abs(sum(record.frequency for record in window) / len(window) / model.MCLK_HZ - expected) * 1e6

    records = model.run_pll(dpll, dco, offsets, present, int(0.9 * model.FRAME_HZ))
    problems = []

    # lock from reset
    first_lock = next(record.time for record in records if record.lock)
    settled = [record for record in records if 0.15 < record.time < 0.25]
    phase_bound = max(abs(record.error) for record in settled)
    frequency_error = mean_offset(settled, 1.0009)
    if first_lock > 0.1 or phase_bound > dpll.lock_threshold or frequency_error > 1.0 \
            or not all(record.lock for record in settled):
        problems.append("lock")

    # holdover, then port 0 with no phase step
    switch = next(record for record in records if record.reference == 0)
    held = records[records.index(switch) - 1]
    hold_error = abs(switch.frequency / model.MCLK_HZ - 1.0009) * 1e6
    # The last tracked event launched the integrator from before it, which
    # then took the integral term, and holdover launches that integrator.
    integrator = held.tune - (held.error << dpll.proportional_shift) + (held.error << dpll.integral_shift)
    if switch.error != 0 or switch.tune_before != integrator \
            or switch.tune != switch.tune_before or hold_error > step_ppm + 0.5:
        problems.append("switch to port 0")
    relocked = [record for record in records if 0.5 < record.time < 0.6]
    port_error = mean_offset(relocked, 0.9998)
    if not relocked[-1].lock or port_error > 1.0:
        problems.append("lock to port 0")

    # return to the word clock, same rule
    back = next(record for record in records if record.time >= 0.6 and record.reference == model.WORD_CLOCK)
    if back.error != 0 or back.tune != back.tune_before:
        problems.append("return to word clock")

    return not problems, "; ".join(problems) or (
        f"locked after {first_lock * 1e3:.2f} ms, phase error within {phase_bound} counts, mean frequency "
        f"error {frequency_error:.2f} ppm, holdover error {hold_error:.2f} ppm (integrator step {step_ppm:.2f} ppm), "
        f"first error after each switch 0")


# =============================================================================
# Figures
# =============================================================================

FIGURE_ROWS = []


def check_figures():
    FIGURE_ROWS[:] = model.figures(model.load_table())
    rows = {name: value for name, value, _ in FIGURE_ROWS}
    limits = {
        "THD+N 1 kHz 0 dBFS, ratio +1000 ppm": -84.0,
        "THD+N 1 kHz 0 dBFS, ratio -1000 ppm": -84.0,
        "THD+N 1 kHz 0 dBFS, estimator +1000 ppm": -84.0,
        "THD+N 1 kHz 0 dBFS, estimator -1000 ppm": -84.0,
    }
    problems = [name for name, limit in limits.items() if rows[name] > limit]
    if rows["DC error at +full scale"] > 2300 or rows["branch sum error at fraction 0"] != 0:
        problems.append("DC error")
    thdn = max(rows[name] for name in limits)
    return not problems, ", ".join(problems) or \
        f"1 kHz THD+N at most {thdn:.1f} dB, DC error {rows['DC error at +full scale']} LSB"


# =============================================================================
# Runner
# =============================================================================

CHECKS = [
    check_table_file,
    check_table_shape,
    check_mirrored_read_listed,
    check_mirrored_read_exhaustive,
    check_beyond_last_point,
    check_backward_read_detected,
    check_lane_scalar_block,
    check_lane_rounding,
    check_lane_saturation,
    check_tap_validity,
    check_stopped_port,
    check_window_wrap,
    check_stale_history,
    check_soft_reset_window,
    check_crossfade_endpoints,
    check_crossfade_sequence,
    check_router_frame,
    check_fade_start,
    check_output_ring,
    check_estimator_ratio,
    check_estimator_loss,
    check_estimator_validity,
    check_stopped_position,
    check_late_frame_event,
    check_early_frame_sync,
    check_output_period_change,
    check_pll_reset,
    check_pll_validity,
    check_pll_lock_and_switch,
    check_figures,
]


def run():
    failures = 0
    for check in CHECKS:
        name = check.__name__.removeprefix("check_")
        try:
            ok, detail = check()
        except Exception as error:
            ok, detail = False, f"{type(error).__name__}: {error}"
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28s} {detail}")
    if FIGURE_ROWS:
        print("figures")
        model.print_figures(FIGURE_ROWS)
    print("PASS" if failures == 0 else f"FAIL ({failures} of {len(CHECKS)} checks)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(run())
