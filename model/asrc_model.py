#!/usr/bin/env python3
# =============================================================================
# asrc_model.py  Reference model of the sample-rate converter
# =============================================================================

import collections
import math
import pathlib
import sys

import numpy as np

MODEL_DIRECTORY = pathlib.Path(__file__).resolve().parent
TABLE_PATH      = MODEL_DIRECTORY.parent / "tests" / "cases" / "prototype.hex"

if str(MODEL_DIRECTORY) not in sys.path:
    sys.path.insert(0, str(MODEL_DIRECTORY))
import make_prototype

# =============================================================================
# Formats
# =============================================================================

TAPS            = 64
BRANCHES        = 16
POINTS          = TAPS * BRANCHES
WORDS           = POINTS // 2
FRACTION_BITS   = 12
FRACTION_ONE    = 1 << FRACTION_BITS
COEFFICIENT_ONE = 1 << 15
TAP_ONE         = 1 << 17
HISTORY_DEPTH   = 128
BANKS           = 8
PORTS           = 4
CHANNELS        = 32
SAMPLE_MAX      = (1 << 23) - 1
SAMPLE_MIN      = -(1 << 23)
WEIGHT_ONE      = 1 << 16
FADE_MIN        = 16
FADE_MAX        = 256

CORE_HZ         = 115.0e6
MCLK_HZ         = 24.576e6
FRAME_HZ        = 96000.0
MCLK_PER_FRAME  = 256


# =============================================================================
# Integer arithmetic
# =============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=24):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# =============================================================================
# Coefficient table
# =============================================================================

def load_table(path=TABLE_PATH):
    """Read 512 coefficient words from a $readmemh file."""
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            words.append(int(text, 16))
    if len(words) != WORDS:
        raise ValueError(f"{path}: {len(words)} words, {WORDS} expected")
    return words


def table_points(table):
    """The full 1,024-point prototype that a table of words stands for."""
    lower = [signed(word >> 16, 16) for word in table]
    return lower + lower[::-1]


def tap_coefficient(table, point, fraction):
    """Interpolated coefficient of one tap, read as the lane reads it.

    The result is in units of 2^-17.  Point m of the upper half is read
    from the mirrored word and interpolated toward its own next point.
    """
    if point < WORDS:
        word, weight = point, fraction
    elif fraction == 0:
        word, weight = POINTS - 1 - point, 0
    elif point == POINTS - 1:
        return 0
    else:
        word, weight = POINTS - 2 - point, FRACTION_ONE - fraction

    coefficient = signed(table[word] >> 16, 16)
    slope = signed(table[word], 16)
    return (coefficient * FRACTION_ONE + slope * weight) >> 10


def direct_coefficient(points, point, fraction):
    """Linear interpolation of the full prototype, zero beyond point 1023."""
    if fraction == 0:
        return (points[point] * FRACTION_ONE) >> 10
    if point == POINTS - 1:
        return 0
    slope = points[point + 1] - points[point]
    return (points[point] * FRACTION_ONE + slope * fraction) >> 10


def coefficient_grid(table):
    """Every tap coefficient for every 16-bit phase, shape (65536, 64).

    Vector form of tap_coefficient, used for block conversion and figures.
    """
    words = np.asarray(table, dtype=np.int64)
    coefficient = ((words >> 16) ^ 0x8000) - 0x8000
    slope = ((words & 0xFFFF) ^ 0x8000) - 0x8000

    phase = np.arange(1 << 16, dtype=np.int64)[:, None]
    branch = phase >> FRACTION_BITS
    fraction = phase & (FRACTION_ONE - 1)
    point = BRANCHES * np.arange(TAPS, dtype=np.int64)[None, :] + branch

    upper = point >= WORDS
    word = np.where(upper, np.where(fraction == 0, POINTS - 1 - point, POINTS - 2 - point), point)
    weight = np.where(upper & (fraction != 0), FRACTION_ONE - fraction, fraction)
    beyond = (point == POINTS - 1) & (fraction != 0)
    word = np.where(beyond, 0, word)

    grid = (coefficient[word] * FRACTION_ONE + slope[word] * weight) >> 10
    grid[beyond] = 0
    return grid.astype(np.int32)


# =============================================================================
# History banks
# =============================================================================

def history_word(sample, frame):
    return ((sample & 0xFFFFFF) << 8) | (frame & 0xFF)


def tap_valid(word, frame, first_frame, last_frame):
    """Tag and frame window rules of one history read.

    The newest stored frame is never read, because a port that stops within
    a frame leaves its later slots holding older words whose tags may match.
    """
    if first_frame is None or (word & 0xFF) != (frame & 0xFF):
        return False
    age = (last_frame - frame) & 0xFFFF
    span = (last_frame - first_frame) & 0xFFFF
    return 0 < age < HISTORY_DEPTH and ((frame - first_frame) & 0xFFFF) <= span


def tap_sample(history, frame, first_frame, last_frame):
    """Sample of one tap, or zero when the tag or frame window rules it out."""
    word = history[frame % HISTORY_DEPTH]
    return signed(word >> 8, 24) if tap_valid(word, frame, first_frame, last_frame) else 0


class HistoryBanks:
    """Eight 512-word banks, 128 frames for each of 32 channels, and the writer's window."""

    def __init__(self, contents=None):
        if contents is None:
            contents = [[0] * (PORTS * HISTORY_DEPTH) for _ in range(BANKS)]
        self.banks = contents
        self.last_frame = [0] * PORTS
        self.reset()

    def reset(self):
        """After rst_n or a converter soft reset no port has a frame that may be read."""
        self.first_frame = [None] * PORTS
        self.restart = [True] * PORTS
        self.next_slot = [0] * PORTS

    def gap(self, port):
        """Timeout, a break in slot order or the release of a port soft reset.

        The old window holds until the next slot 0 entry, so a stopped port
        keeps decaying through its own frames instead of being cut.  A soft
        reset takes effect at its release, because entries that the FIFO
        drains during the reset still belong to the old window.
        """
        self.restart[port] = True

    def write(self, port, slot, frame, sample):
        frame &= 0xFFFF
        if slot != self.next_slot[port]:
            self.gap(port)
        self.next_slot[port] = (slot + 1) % BANKS
        self.banks[slot][HISTORY_DEPTH * port + frame % HISTORY_DEPTH] = history_word(sample, frame)
        if slot != 0:
            return

        # window start
        if self.restart[port]:
            self.first_frame[port] = frame
            self.restart[port] = False
        elif ((frame - self.first_frame[port]) & 0xFFFF) >= HISTORY_DEPTH:
            # Without this the span would wrap after 65,536 frames and cut a running port.
            self.first_frame[port] = (frame - HISTORY_DEPTH + 1) & 0xFFFF
        self.last_frame[port] = frame

    def channel(self, channel):
        port, slot = divmod(channel, BANKS)
        start = HISTORY_DEPTH * port
        return self.banks[slot][start:start + HISTORY_DEPTH]


# =============================================================================
# MAC lane
# =============================================================================

def lane_accumulate(table, history, frame, phase, first_frame, last_frame):
    branch = phase >> FRACTION_BITS
    fraction = phase & (FRACTION_ONE - 1)
    accumulator = 0
    for tap in range(TAPS):
        tap_frame = (frame - tap) & 0xFFFF
        coefficient = tap_coefficient(table, BRANCHES * tap + branch, fraction)
        sample = tap_sample(history, tap_frame, first_frame, last_frame)
        accumulator = signed(accumulator + coefficient * sample, 48)
    return accumulator


def lane_round(accumulator):
    return saturate((accumulator + (1 << 16)) >> 17)


def lane_output(table, history, frame, phase, first_frame, last_frame):
    """One converted sample, bit-exact.

    history holds the 128 words of the channel's ring, indexed by frame
    modulo 128.  frame and phase are the 16-bit position that the scheduler
    hands to the lane.  first_frame and last_frame are the writer's window
    in force when the taps are read (first_frame None while the port has no
    frame stored since rst_n or a converter soft reset).  The chip checks
    each tap as it is read, so a slot 0 entry stored during a round applies
    from the next tap on.  A caller that models this passes the window of
    each tap to tap_sample instead.
    """
    return lane_round(lane_accumulate(table, history, frame, phase, first_frame, last_frame))


def convert_block(grid, samples, frames, phases):
    """Vector form of lane_output with every tap valid.

    samples is indexed by an unwrapped frame number, and frames must be at
    least 63 so that every tap lies inside it.
    """
    frames = np.asarray(frames, dtype=np.int64)
    taps = frames[:, None] - np.arange(TAPS, dtype=np.int64)[None, :]
    inputs = np.asarray(samples, dtype=np.int64)[taps]
    accumulator = np.sum(grid[np.asarray(phases)].astype(np.int64) * inputs, axis=1)
    return np.clip((accumulator + (1 << 16)) >> 17, SAMPLE_MIN, SAMPLE_MAX)


# =============================================================================
# Crossfade
# =============================================================================

NORMAL, TO_BACKUP, BACKUP, TO_PRIMARY = "NORMAL", "TO_BACKUP", "BACKUP", "TO_PRIMARY"


def fade_length(value):
    return max(FADE_MIN, min(FADE_MAX, value))


def weight_step(length):
    return -(-WEIGHT_ONE // length)


def crossfade(primary, backup, count, length):
    weight = min(WEIGHT_ONE, count * weight_step(length))
    mixed = primary * (WEIGHT_ONE - weight) + backup * weight
    return saturate((mixed + (1 << 15)) >> 16)


class SlotFade:
    """Crossfade state of one output slot, stepped once per output frame.

    The frame that first sees the primary lost already carries count 1, so
    the L-th frame of a fade is exactly the backup.  A fade never reverses
    midway: the state at its end decides the next one.  The primary sample
    is used whatever the state of its port, since a stopped port decays
    through the tap rules, and a fade therefore never starts with a step.
    """

    def __init__(self, length=FADE_MAX):
        self.length = fade_length(length)
        self.reset()

    def reset(self):
        self.state = NORMAL
        self.count = 0

    def set_length(self, value):
        self.length = fade_length(value)
        self.count = min(self.count, self.length)

    def step(self, primary_valid, backup_valid, primary, backup):
        backup = backup if backup_valid else 0

        # end of a fade
        if self.state == TO_BACKUP and self.count == self.length:
            self.state = BACKUP
        elif self.state == TO_PRIMARY and self.count == 0:
            self.state = NORMAL

        # start of a fade
        if self.state == NORMAL and not primary_valid:
            self.state = TO_BACKUP
        elif self.state == BACKUP and primary_valid:
            self.state = TO_PRIMARY

        if self.state == TO_BACKUP:
            self.count += 1
        elif self.state == TO_PRIMARY:
            self.count -= 1

        return crossfade(primary, backup, self.count, self.length)


class Router:
    """Primary, backup and crossfade of every output slot."""

    def __init__(self):
        self.primary = list(range(CHANNELS))
        self.backup = list(range(CHANNELS))
        self.fades = [SlotFade() for _ in range(CHANNELS)]

    def configure(self, slot, primary, backup, length):
        self.primary[slot] = primary
        self.backup[slot] = backup
        self.fades[slot].set_length(length)

    def reset(self):
        for fade in self.fades:
            fade.reset()

    def output_frame(self, converted, port_valid):
        outputs = []
        for slot, fade in enumerate(self.fades):
            primary, backup = self.primary[slot], self.backup[slot]
            outputs.append(fade.step(port_valid[primary // BANKS], port_valid[backup // BANKS],
                                     converted[primary], converted[backup]))
        return outputs


def mark_gaps(estimator, banks, stamp):
    """The writer restarts a port after a frame event timeout.

    A port in soft reset is left alone, because the writer restarts it
    at the release.
    """
    for port in range(estimator.ports):
        if estimator.stopped(port, stamp) and not estimator.soft_reset[port]:
            banks.gap(port)


def convert_frame(table, banks, positions):
    """All 32 converted channels of one output frame."""
    converted = []
    for channel in range(CHANNELS):
        port = channel // BANKS
        converted.append(lane_output(table, banks.channel(channel), positions[port].frame,
                                     positions[port].phase, banks.first_frame[port],
                                     banks.last_frame[port]))
    return converted


# =============================================================================
# Output buffer
# =============================================================================

RING_BASE   = 0x80
RING_FRAMES = 4


def store_word(frame, channel):
    return CHANNELS * (frame % 2) + channel


def ring_word(frame, slot):
    return RING_BASE + CHANNELS * (frame % RING_FRAMES) + slot


def round_store(index):
    """Converted store written by the rounds started at this frame index."""
    return index % 2


def routing_frames(index):
    """Store read and ring frame written while the core's frame index is index.

    The ring frame is two ahead of the one that the transmit ports read, so
    that port B can run into the next frame before the index change reaches
    the core.
    """
    return (index - 1) % 2, (index + 2) % RING_FRAMES


# =============================================================================
# Rate estimator (behavioural)
# =============================================================================

Position = collections.namedtuple("Position", "frame phase valid")


class RateEstimator:
    """Frame periods, ratios and input positions from core-cycle timestamps.

    Periods are filtered in 2^-16 core cycles (registers show 1/256), and
    positions are kept in 2^-32 frames.  A period more than outlier_cycles
    from the filtered one is not taken and restarts the filter's count.
    The position follows a target position_delay frames and
    2^-margin_shift frame behind the latest frame event, plus the frame
    fraction elapsed since it, held below one frame.  A running position
    never moves back and is held at least position_delay frames behind the
    newest frame, so the newest tap of a round is a frame whose eight slots
    are stored.  A port is valid for conversion
    only after valid_events frame events since it last started, so that
    every tap of a valid port reads a frame stored since then, and after
    settle_periods periods of its filter.  A port without frame events
    coasts by its last ratio until it is hold_frames ahead of its newest
    frame, and is placed afresh from its timestamps when it starts again.
    Stale history is kept out by the tap rules, not here.
    """

    def __init__(self, ports=PORTS, tolerance=322, timeout=1800,
                 period_shift=8, outlier_cycles=64, position_shift=6, position_delay=2,
                 margin_shift=6, valid_events=66, settle_periods=16, clear_cycles=512,
                 hold_frames=1 << 14):
        self.ports = ports
        self.tolerance = tolerance
        self.timeout = timeout
        self.period_shift = period_shift
        self.outlier_cycles = outlier_cycles
        self.position_shift = position_shift
        self.position_delay = position_delay
        self.margin_shift = margin_shift
        self.valid_events = valid_events
        self.settle_periods = settle_periods
        self.clear_cycles = clear_cycles
        self.hold_frames = hold_frames

        self.input_stamp = [None] * ports
        self.input_events = [0] * ports
        self.previous_events = [0] * ports
        self.input_period = [None] * ports
        self.run_length = [0] * ports
        self.events = [0] * ports
        self.soft_reset = [False] * ports
        self.position = [0] * ports
        self.tracking = [False] * ports
        self.qualified = [False] * ports
        self.valid = [False] * ports

        # The writer clears its banks after rst_n, taken as stamp 0.
        self.converter_held = False
        self.clear_until = clear_cycles

        self.output_stamp = None
        self.output_run = 0
        self.output_period = None

    def _filter(self, period, run, measured):
        """Filtered period and count of periods taken after one more period.

        The first period after a restart loads the filter, then a running
        mean, then a fixed first-order filter.  An outlier leaves the
        filtered period as it is and restarts the count, so the next period
        loads the filter.
        """
        target = measured << 16
        if period is None or run == 0:
            return target, 1
        if abs(target - period) > self.outlier_cycles << 16:
            return period, 0
        shift = min(self.period_shift, run.bit_length())
        return period + ((target - period + (1 << (shift - 1))) >> shift), run + 1

    def _elapsed(self, port, stamp):
        return (stamp - self.input_stamp[port]) & 0xFFFFFFFF

    def period_register(self, port):
        period = self.input_period[port]
        return None if period is None else period >> 8

    def set_soft_reset(self, port, active):
        self.soft_reset[port] = active
        if active:
            self._lose(port)
            self.input_stamp[port] = None
            self.run_length[port] = 0

    def _lose(self, port):
        self.valid[port] = False
        self.qualified[port] = False
        self.events[port] = 0

    def stopped(self, port, stamp):
        """True in soft reset or after a frame event timeout.

        The writer takes a timeout as a gap, and a soft reset as a gap at
        its release.
        """
        return (self.soft_reset[port] or self.input_stamp[port] is None
                or self._elapsed(port, stamp) >= self.timeout)

    def converter_reset(self, active, stamp=0):
        """Position state and validity start afresh, while the period filters go on.

        Frame events are counted again once the writer has cleared its
        banks after the release, since it drops the frames of that time.
        """
        self.converter_held = active
        for port in range(self.ports):
            self.tracking[port] = False
            self._lose(port)
        if not active:
            self.clear_until = stamp + self.clear_cycles

    def _counting(self, stamp):
        return not self.converter_held and stamp - self.clear_until >= 0

    def input_event(self, port, stamp):
        if self.soft_reset[port]:
            return
        restart = self.stopped(port, stamp)
        self.input_events[port] += 1
        if restart:
            self.events[port] = 0
            self.run_length[port] = 0
        else:
            self.input_period[port], self.run_length[port] = self._filter(
                self.input_period[port], self.run_length[port], self._elapsed(port, stamp))
        self.input_stamp[port] = stamp
        if self._counting(stamp):
            self.events[port] = min(self.valid_events, self.events[port] + 1)
        else:
            self.events[port] = 0

    def output_event(self, stamp):
        """Advance every port to this output frame and return its positions."""
        if self.output_stamp is not None:
            self.output_period, self.output_run = self._filter(
                self.output_period, self.output_run, (stamp - self.output_stamp) & 0xFFFFFFFF)
        self.output_stamp = stamp
        positions = [self._advance(port, stamp) for port in range(self.ports)]
        self.previous_events = list(self.input_events)
        return positions

    def _advance(self, port, stamp):
        period = self.input_period[port]
        running = not self.stopped(port, stamp)
        if not running:
            self._lose(port)
            self.tracking[port] = False

        # Validity for conversion, judged at one output frame and applied
        # from the next, while a loss applies at once
        self.valid[port] = running and self.qualified[port]
        self.qualified[port] = running and self.output_period is not None and period is not None \
            and abs(period - self.output_period) <= self.tolerance << 8 \
            and self.events[port] >= self.valid_events and self.run_length[port] >= self.settle_periods \
            and self.output_run >= self.settle_periods

        # position
        if period is None or self.output_period is None:
            ratio = 1 << 32
        else:
            ratio = (self.output_period << 32) // period
        newest = (self.input_events[port] - self.position_delay) << 32
        if not running or period is None:
            if self.position[port] - newest < self.hold_frames << 32:
                self.position[port] += ratio
        else:
            self.position[port] = self._track(port, stamp, newest, period, ratio)

        value = self.position[port]
        return Position((value >> 32) & 0xFFFF, (value >> 16) & 0xFFFF, self.valid[port])

    def _track(self, port, stamp, newest, period, ratio):
        """Position of a running port at this output frame.

        The limit counts the frame events at the previous output frame
        event, because the chip forms each position just after that event.
        A position in the last frame that the limit allows needs one more
        frame event since then, or the previous position stands.
        """
        fraction = min((self._elapsed(port, stamp) << 48) // period, (1 << 32) - 1)
        target = newest - (1 << (32 - self.margin_shift)) + fraction
        position = self.position[port]
        if not self.tracking[port]:
            self.tracking[port] = True
            candidate = target
        else:
            # A port ahead of its target is only slowed, never stepped back.
            error = target - position - ratio
            if error >= 1 << 31:
                candidate = target
            else:
                candidate = position + max(0, ratio + (error >> self.position_shift))

        # limit and publication hold
        limit = self.previous_events[port] - 1
        if candidate >> 32 > limit:
            candidate = ((limit + 1) << 32) - 1
        if candidate >> 32 == limit and self.input_events[port] == self.previous_events[port]:
            return position
        return candidate

    def ratio_ppm(self, port):
        if self.input_period[port] is None or self.output_period is None:
            return None
        return (self.output_period / self.input_period[port] - 1.0) * 1e6


# =============================================================================
# Digital PLL and DCO (behavioural)
# =============================================================================

WORD_CLOCK = 4
SHIFT_MAX  = 24


def reference_valid(period, nominal=306667, tolerance=583):
    """PLL validity of a reference period, all in 1/256 core cycles."""
    return period is not None and abs(period - nominal) <= tolerance


class Dco:
    """MCLK phase in periods, steered by a 24-bit tuning word."""

    def __init__(self, offset_ppm=0.0):
        self.offset = offset_ppm * 1e-6
        self.phase = 0.0
        self.tune = 1 << 23

    def frequency(self):
        return MCLK_HZ * (1.0 + self.offset + (self.tune - (1 << 23)) * 2.0 ** -32)

    def advance(self, seconds):
        self.phase += self.frequency() * seconds

    def count(self):
        return int(math.floor(self.phase)) & 0xFFFF


class Dpll:
    """Reference selection, phase detector, PI loop and holdover.

    The phase error is expected minus sampled count, so a positive error
    means MCLK lags and raises the tuning word.  The alarm is set while no
    reference is valid, from reset until the first one qualifies.
    """

    def __init__(self, priority=(WORD_CLOCK, 0, 1, 2, 3), proportional_shift=20,
                 integral_shift=15, divider=1, lock_threshold=2, lock_events=32):
        self.priority = tuple(priority)
        self.proportional_shift = min(proportional_shift, SHIFT_MAX)
        self.integral_shift = min(integral_shift, SHIFT_MAX)
        self.divider = divider
        self.lock_threshold = lock_threshold
        self.lock_events = lock_events
        self.reset()

    def reset(self):
        self.integrator = 1 << 23
        self.tune = 1 << 23
        self.strobes = 1
        self.selected = None
        self.expected = None
        self.error = 0
        self.quiet_events = 0
        self.lock = False
        self.holdover = False
        self.alarm = True

    def _set_tune(self, value):
        self.tune = max(0, min((1 << 24) - 1, value))
        self.strobes += 1

    def update_validity(self, valid):
        """Reselect after a change in the validity of the five references."""
        best = next((reference for reference in self.priority if valid[reference]), None)
        self.alarm = best is None
        if best == self.selected:
            return
        if self.selected is not None:
            self.holdover = True
            self.lock = False
            self.quiet_events = 0
            self._set_tune(self.integrator)
        self.selected = best
        self.expected = None

    def reference_event(self, reference, count):
        if reference != self.selected:
            return

        # rebase on the first event of a reference
        if self.expected is None:
            self.expected = count
            self.error = 0
            self.holdover = False
        else:
            self.expected = (self.expected + MCLK_PER_FRAME * self.divider) & 0xFFFF
            self.error = signed(self.expected - count, 16)

        # The tuning word takes the integrator from before this event.
        self._set_tune(self.integrator + (self.error << self.proportional_shift))
        self.integrator = max(0, min((1 << 24) - 1,
                                     self.integrator + (self.error << self.integral_shift)))

        if abs(self.error) <= self.lock_threshold:
            self.quiet_events += 1
        else:
            self.quiet_events = 0
        self.lock = self.quiet_events >= self.lock_events


PllRecord = collections.namedtuple(
    "PllRecord", "time reference error tune_before tune lock holdover frequency")


def run_pll(dpll, dco, offsets_ppm, present, frames, latency=3):
    """Step the PLL and DCO through the frame events of every reference.

    offsets_ppm maps a reference number to its frame rate offset from
    96 kHz, and present(reference, time) tells whether it is plugged in.
    Returns one record for every event of the selected reference.
    """
    core = 1.0 / CORE_HZ
    period = {reference: 1.0 / (FRAME_HZ * (1.0 + offset * 1e-6))
              for reference, offset in offsets_ppm.items()}
    period_register = {reference: int(round(CORE_HZ * 256 * value))
                       for reference, value in period.items()}
    start = {reference: 0.7e-6 * (reference + 1) for reference in offsets_ppm}
    index = {reference: 0 for reference in offsets_ppm}
    end = frames / FRAME_HZ
    now = 0.0
    records = []

    while True:
        reference = min(index, key=lambda item: start[item] + index[item] * period[item])
        time = start[reference] + index[reference] * period[reference]
        if time > end:
            return records
        index[reference] += 1

        # The event is seen a few core cycles after it lands.
        sample_time = max(now, (math.floor(time / core) + latency) * core)
        dco.advance(sample_time - now)
        now = sample_time

        valid = [number in offsets_ppm and present(number, time)
                 and reference_valid(period_register[number]) for number in range(5)]
        dpll.update_validity(valid)
        dco.tune = dpll.tune
        if not present(reference, time) or reference != dpll.selected:
            continue

        tune_before = dpll.tune
        dpll.reference_event(reference, dco.count())
        dco.tune = dpll.tune
        records.append(PllRecord(time=time, reference=reference, error=dpll.error,
                                 tune_before=tune_before, tune=dpll.tune, lock=dpll.lock,
                                 holdover=dpll.holdover, frequency=dco.frequency()))


# =============================================================================
# Simulation for figures
# =============================================================================

def fit_sine(signal, angle):
    """Least-squares sine at a known angle sequence, with offset.

    Returns the fitted signal power and the residual power.
    """
    basis = np.column_stack([np.sin(angle), np.cos(angle), np.ones_like(angle)])
    solution, *_ = np.linalg.lstsq(basis, signal, rcond=None)
    fitted = basis[:, :2] @ solution[:2]
    residual = signal - basis @ solution
    return float(np.mean(fitted ** 2)), float(np.mean(residual ** 2))


def sine_samples(amplitude, step, frames, start=0.37):
    angle = start + step * np.arange(frames)
    return np.round(amplitude * np.sin(angle)).astype(np.int64)


def convert_sine_fixed_ratio(grid, tone_hz, ratio, amplitude=SAMPLE_MAX, outputs=16384, seed=1):
    """THD+N of a sine converted at exact positions, in dB."""
    step = 2.0 * math.pi * tone_hz / FRAME_HZ
    advance = int(round(ratio * (1 << 32)))
    random = np.random.default_rng(seed)
    start = ((TAPS + 4) << 32) + int(random.integers(0, 1 << 32))
    exact = start + advance * np.arange(outputs, dtype=object)

    frames = np.array([value >> 32 for value in exact], dtype=np.int64)
    phases = np.array([(value >> 16) & 0xFFFF for value in exact], dtype=np.int64)
    position = np.array([value / (1 << 32) for value in exact], dtype=float)

    samples = sine_samples(amplitude, step, int(frames.max()) + 2)
    output = convert_block(grid, samples, frames, phases).astype(float)
    signal, noise = fit_sine(output, 0.37 + step * position)
    return 10.0 * math.log10(noise / signal), int(np.abs(output).max())


def convert_sine_estimated(grid, tone_hz, offset_ppm, amplitude=SAMPLE_MAX, outputs=8192, seed=2):
    """THD+N of a sine converted at positions from the behavioural estimator.

    Frame events are stamped on the core clock with one cycle of random
    synchronizer delay.
    """
    random = np.random.default_rng(seed)
    core = 1.0 / CORE_HZ
    input_period = 1.0 / (FRAME_HZ * (1.0 + offset_ppm * 1e-6))
    output_period = 1.0 / FRAME_HZ
    input_start = random.uniform(0.0, input_period)
    settle = 1200

    estimator = RateEstimator(ports=1)
    step = 2.0 * math.pi * tone_hz * input_period
    total = outputs + settle
    samples = sine_samples(amplitude, step, int(total * (1 + 2e-3)) + 200)

    def stamp(time):
        return int(math.floor(time / core + random.uniform(0.0, 1.0))) + 3

    frames, phases, times = [], [], []
    next_input = 0
    for index in range(total):
        time = index * output_period + 0.5e-6
        while input_start + next_input * input_period <= time:
            estimator.input_event(0, stamp(input_start + next_input * input_period))
            next_input += 1
        position = estimator.output_event(stamp(time))[0]
        if index >= settle:
            if not position.valid:
                raise RuntimeError("estimator lost the port")
            frames.append(estimator.position[0] >> 32)
            phases.append(position.phase)
            times.append(time)

    # event k stamps frame number k + 1, whose sample is samples[k]
    output = convert_block(grid, np.concatenate([[0], samples]), np.array(frames), np.array(phases))
    angle = 2.0 * math.pi * tone_hz * np.array(times)
    signal, noise = fit_sine(output.astype(float), angle)
    return 10.0 * math.log10(noise / signal)


def dc_error(grid, level):
    """Largest output error, in LSB, for a constant input over all phases."""
    sums = grid.astype(np.int64).sum(axis=1)
    output = np.clip((sums * level + (1 << 16)) >> 17, SAMPLE_MIN, SAMPLE_MAX)
    return int(np.abs(output - level).max())


def gain_error(grid):
    """Tap sums against unity over all phases, as ratios."""
    sums = grid.astype(np.int64).sum(axis=1)
    error = sums / TAP_ONE - 1.0
    return float(error.min()), float(error.max()), float(error.mean())


def prototype_spectrum(points, size=1 << 18):
    """Magnitude of the interpolated prototype as a continuous kernel.

    With both end points zero the kernel is the linear interpolation of the
    table, whose spectrum is the table's transform times sinc squared.
    Returns frequencies in Hz up to half the prototype rate.
    """
    values = np.asarray(points, dtype=float) / COEFFICIENT_ONE
    transform = np.abs(np.fft.rfft(values, size))
    normalised = np.arange(transform.size) / size
    return normalised * FRAME_HZ * BRANCHES, transform / BRANCHES * np.sinc(normalised) ** 2


def tap_error(grid):
    """Largest difference from the ideal curve, in Q1.15 LSB.

    Returns the worst over all phases and the worst at the table points.
    """
    phase = np.arange(1 << 16)
    position = (BRANCHES * np.arange(TAPS)[None, :] + (phase[:, None] >> FRACTION_BITS)
                + (phase[:, None] & (FRACTION_ONE - 1)) / FRACTION_ONE)
    ideal = make_prototype.ideal_prototype(position.ravel()).reshape(position.shape)
    difference = np.abs(grid / 4.0 - ideal * COEFFICIENT_ONE)
    return float(difference.max()), float(difference[::FRACTION_ONE].max())


def figures(table):
    """Expected performance, returned as (name, value, unit) rows."""
    grid = coefficient_grid(table)
    points = table_points(table)
    rows = []

    # prototype
    peak = max(points)
    sums = [sum(points[branch::BRANCHES]) for branch in range(BRANCHES)]
    rows.append(("peak coefficient", peak / COEFFICIENT_ONE, "of 1.0"))
    rows.append(("branch sum error at fraction 0", max(abs(s - COEFFICIENT_ONE) for s in sums), "LSB"))
    low, high, mean = gain_error(grid)
    rows.append(("tap sum error, lowest", low * 1e6, "ppm"))
    rows.append(("tap sum error, highest", high * 1e6, "ppm"))
    rows.append(("tap sum error, mean", mean * 1e6, "ppm"))
    anywhere, at_points = tap_error(grid)
    rows.append(("tap error against ideal curve", anywhere, "LSB Q1.15"))
    rows.append(("tap error at table points", at_points, "LSB Q1.15"))

    frequency, response = prototype_spectrum(points)
    bands = (
        ("passband droop to 20 kHz",     0.0,     20000.0, np.min),
        ("passband droop to 40 kHz",     0.0,     40000.0, np.min),
        ("passband peak to 20 kHz",      0.0,     20000.0, np.max),
        ("stopband from 52.8 kHz",       52800.0, 8 * FRAME_HZ, np.max),
        ("stopband from 76 kHz",         76000.0, 8 * FRAME_HZ, np.max),
    )
    for name, low, high, reduce in bands:
        band = response[(frequency >= low) & (frequency <= high)]
        rows.append((name, 20 * math.log10(reduce(band)), "dB"))

    # sine, exact positions
    largest = 0
    for ratio_ppm in (1000.0, -1000.0, 0.0):
        ratio = 1.0 + ratio_ppm * 1e-6
        thdn, peak_output = convert_sine_fixed_ratio(grid, 1000.0, ratio)
        largest = max(largest, peak_output)
        rows.append((f"THD+N 1 kHz 0 dBFS, ratio {ratio_ppm:+.0f} ppm", thdn, "dB"))
    rows.append(("largest output, 1 kHz 0 dBFS", largest, "LSB"))
    thdn, _ = convert_sine_fixed_ratio(grid, 20000.0, 1.001, amplitude=SAMPLE_MAX // 2)
    rows.append(("THD+N 20 kHz -6 dBFS, ratio +1000 ppm", thdn, "dB"))

    # sine, estimated positions
    for offset_ppm in (1000.0, -1000.0):
        thdn = convert_sine_estimated(grid, 1000.0, offset_ppm)
        rows.append((f"THD+N 1 kHz 0 dBFS, estimator {offset_ppm:+.0f} ppm", thdn, "dB"))

    # constant input
    rows.append(("DC error at +full scale", dc_error(grid, SAMPLE_MAX), "LSB"))
    rows.append(("DC error at -full scale", dc_error(grid, SAMPLE_MIN), "LSB"))
    rows.append(("DC error at 1/256 full scale", dc_error(grid, 1 << 15), "LSB"))
    return rows


# =============================================================================
# Command line
# =============================================================================

def print_figures(rows):
    for name, value, unit in rows:
        text = f"{value:.3f}" if isinstance(value, float) else str(value)
        print(f"  {name:<44s} {text:>12s} {unit}")


def main(argv):
    command = argv[0] if argv else "selftest"
    if command == "selftest":
        import test_model
        return test_model.run()
    if command == "figures":
        print_figures(figures(load_table()))
        return 0
    print("usage: asrc_model.py [selftest | figures]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
