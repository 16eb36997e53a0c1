# Tridymite-PCC reference model

import math
import pathlib
import re

FRAME_CYCLES = 12
LANES = 4
WINDOW_WORDS = 512
SNAP_WORDS = 512
POWER_WINDOW = 128
POWER_HISTORY = 64
MASK16 = 0xFFFF
MASK32 = 0xFFFF_FFFF

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "pcc_pkg.sv"
TAPS_RANGE = (16, 32)

# Window depth of each product and the package that sets it
PACKAGES = {
    512: PACKAGE,
    1024: PACKAGE.with_name("pcc_pkg_long.sv"),
}

# Crossings from clk_ref into clk_dsp. The top samples the crossed slot count
# and lock state in this frame phase, for the state of the next frame.
SYNC_STAGES = 2
SAMPLE_PHASE = 8
CROSSING_MARGIN = 4

# Register file
REGISTERS = {
    "ID": 0x000,
    "LOOP_CTRL": 0x004,
    "LOOP_LAG": 0x008,
    "LOOP_DRIFT0": 0x00C,
    "LOOP_FREQ0": 0x010,
    "LOOP_GAIN_T": 0x014,
    "LOOP_GAIN_P": 0x018,
    "LOOP_SEED": 0x01C,
    "LOOP_SEED_FRAME": 0x020,
    "LOOP_STATUS": 0x024,
    "FRAME_COUNT": 0x028,
    "LOOP_POSITION": 0x02C,
    "LOOP_PHASE": 0x030,
    "LATE_STATUS": 0x034,
    "POWER_ADDR": 0x400,
    "POWER_DATA": 0x404,
}
LANE_REGISTERS = {
    "LANE_CFG": 0x100,
    "LANE_CMD": 0x104,
    "LANE_STAMP": 0x108,
    "LANE_STATE": 0x10C,
    "LANE_DISCARD": 0x110,
    "SNAP_CTRL": 0x114,
    "SNAP_ADDR": 0x118,
    "SNAP_DATA": 0x11C,
}
LANE_STRIDE = 0x40

COMMAND_STOP = 1
COMMAND_RESTART = 2
COMMAND_RESET = 3

STATE_RUNNING = 0
STATE_STOPPING = 1
STATE_STOPPED = 2
STATE_RESET = 3


def address(name, lane=None):
    if lane is None:
        return REGISTERS[name]
    return LANE_REGISTERS[name] + LANE_STRIDE * lane


class ModelError(Exception):
    pass


def package_taps(path=PACKAGE):
    """TAPS as the RTL package sets it, from its 'parameter int TAPS = N;' line."""
    text = pathlib.Path(path).read_text()
    found = re.findall(r"^\s*parameter\s+int\s+TAPS\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        raise ModelError(f"{path}: {len(found)} lines set TAPS, expected one")
    return check_taps(int(found[0]))


def package_window(path):
    """WINDOW_WORDS as a package sets it, from its 'parameter int WINDOW_WORDS = N;' line."""
    text = pathlib.Path(path).read_text()
    found = re.findall(r"^\s*parameter\s+int\s+WINDOW_WORDS\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        raise ModelError(f"{path}: {len(found)} lines set WINDOW_WORDS, expected one")
    return int(found[0])


def set_window(words):
    """Model the reference window of the product with this many words; returns its package."""
    global WINDOW_WORDS
    if words not in PACKAGES:
        raise ModelError(f"no product has a window of {words} words ({', '.join(map(str, PACKAGES))})")
    package = PACKAGES[words]
    if package_window(package) != words:
        raise ModelError(f"{package} sets WINDOW_WORDS to {package_window(package)}, not {words}")
    WINDOW_WORDS = words
    return package


def check_taps(taps):
    if not TAPS_RANGE[0] <= taps <= TAPS_RANGE[1]:
        raise ModelError(f"TAPS = {taps} is outside {TAPS_RANGE[0]} to {TAPS_RANGE[1]}")
    return taps


# Fixed-point helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def pack24(sample):
    return ((sample[0] & 0xFFF) << 12) | (sample[1] & 0xFFF)


def unpack24(word):
    return signed(word >> 12, 12), signed(word, 12)


def make_sine_table():
    return [math.floor(2047 * math.sin(2 * math.pi * index / 1024) + 0.5) for index in range(1024)]


SINE = make_sine_table()


def farrow_component(xm1, x0, x1, x2, mu):
    c1 = x1 - xm1
    c2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2
    c3 = -xm1 + 3 * x0 - 3 * x1 + x2
    t = c3
    t = ((t * mu) >> 10) + c2
    t = ((t * mu) >> 10) + c1
    t = (t * mu) >> 10
    return saturate(x0 + (t >> 1), 12)


def farrow(words, mu):
    return (farrow_component(words[0][0], words[1][0], words[2][0], words[3][0], mu),
            farrow_component(words[0][1], words[1][1], words[2][1], words[3][1], mu))


def rotate(sample, theta):
    cosine = SINE[(theta + 256) & 1023]
    sine = SINE[theta & 1023]
    return (saturate((sample[0] * cosine - sample[1] * sine) >> 11, 12),
            saturate((sample[0] * sine + sample[1] * cosine) >> 11, 12))


class Faults:
    """Deliberate errors, used by the self-tests to see each test fail. The
    generator's --fault writes runs with them, on which the bench must fail,
    and settings_at_release times the runs for release 1.7's RTL."""

    def __init__(self, **flags):
        self.no_conjugate = False
        self.no_coefficient = False
        self.hold_paused = False
        self.refill_without_drift = False
        self.refill_one_per_frame = False
        self.unsigned_stamps = False
        self.update_from_line = False
        self.window_error_level = False
        self.ref_lost_clear_wins = False
        self.lane_state_at_arrival = False
        self.sat_after_clip = False
        self.reset_frame_open_late = False
        self.read_in_flight_kept = False
        self.base_window_bound = False
        self.lock_fall_missed = False
        self.settings_at_release = False
        for name, value in flags.items():
            if not hasattr(self, name):
                raise ValueError(f"unknown fault {name}")
            setattr(self, name, value)


class Settings:
    """The clk_dsp side copy of the register file's settings."""

    def __init__(self):
        self.enable = 0
        self.lag = 0x0008_0000
        self.drift0 = 0
        self.freq0 = 0
        self.gain_t = 0
        self.gain_p = 0
        self.lane_cfg = [0x0000_0C00] * LANES
        self.snap_addr = [0] * LANES
        self.power_addr = 0

    def copy(self):
        other = Settings()
        other.__dict__.update(self.__dict__)
        other.lane_cfg = list(self.lane_cfg)
        other.snap_addr = list(self.snap_addr)
        return other

    def write(self, register, value):
        value &= MASK32
        fields = {
            "LOOP_CTRL": ("enable", value & 1),
            "LOOP_LAG": ("lag", value),
            "LOOP_DRIFT0": ("drift0", value),
            "LOOP_FREQ0": ("freq0", value),
            "LOOP_GAIN_T": ("gain_t", value),
            "LOOP_GAIN_P": ("gain_p", value),
            "POWER_ADDR": ("power_addr", value & 0x1FF),
        }
        if register in fields:
            name, field_value = fields[register]
            setattr(self, name, field_value)
            return True
        return False

    def write_lane(self, register, lane, value):
        if register == "LANE_CFG":
            self.lane_cfg[lane] = value & 0x1F1F
            return True
        if register == "SNAP_ADDR":
            self.snap_addr[lane] = value & 0x1FF
            return True
        return False

    def read(self, addr):
        for name, value in (("LOOP_CTRL", self.enable), ("LOOP_LAG", self.lag),
                            ("LOOP_DRIFT0", self.drift0), ("LOOP_FREQ0", self.freq0),
                            ("LOOP_GAIN_T", self.gain_t), ("LOOP_GAIN_P", self.gain_p),
                            ("POWER_ADDR", self.power_addr)):
            if addr == REGISTERS[name]:
                return value
        for lane in range(LANES):
            if addr == address("LANE_CFG", lane):
                return self.lane_cfg[lane]
            if addr == address("SNAP_ADDR", lane):
                return self.snap_addr[lane]
        return None

    def mu(self, lane):
        return self.lane_cfg[lane] & 0x1F

    def main_tap(self, lane, taps):
        return min(max((self.lane_cfg[lane] >> 8) & 0x1F, 1), taps - 1)


class Epoch:
    """Window contents written between one lock of the reference input and the next reset."""

    def __init__(self, number, lock_cycle, carrier):
        self.number = number
        self.lock_cycle = lock_cycle
        self.carrier = carrier
        self.first_full = 0 if carrier == 0 else 1
        self.words = [[] for _ in range(LANES)]
        self.end_time = math.inf

    def write_cycle(self, lane, slot):
        return self.lock_cycle + 4 * slot + lane - self.carrier


class RefInput:
    """Reference input and window write side, cycle by cycle on clk_ref.

    Times are in clk_dsp periods from time 0: clk_dsp edge i is at i + 0.5 and
    clk_ref edge j at 3j + 1.
    """

    WRITE_STAGES = 3

    def __init__(self, words, resets, cycles, faults=None):
        self.faults = faults or Faults()
        self.words = words
        self.cycles = cycles
        self.resets = []
        for assert_time, release_time in resets:
            first_edge = math.floor((release_time - 1) / 3) + 1
            self.resets.append((assert_time, release_time, first_edge + 2))
        self.epochs = []
        self.order_errors = []
        self.locked = bytearray(cycles)
        self.slot = [0] * cycles
        self.epoch_of = [-1] * cycles
        self.simulate()
        self.lock_falls = self.find_lock_falls()

    def reset_at_edge(self, cycle):
        """Assertion time of the reset that holds the registers at an edge, or None."""
        edge = 3 * cycle + 1
        for assert_time, _, active_edge in self.resets:
            if edge > assert_time and cycle < active_edge:
                return assert_time
        return None

    def simulate(self):
        epoch = None
        for cycle in range(self.cycles):
            assert_time = self.reset_at_edge(cycle)
            if assert_time is not None:
                if epoch is not None:
                    epoch.end_time = assert_time
                    epoch = None
                continue
            word = self.words[cycle - 1] if 0 < cycle <= len(self.words) else 0
            valid = (word >> 26) & 1
            carrier = (word >> 24) & 3
            data = unpack24(word & 0xFFFFFF)
            if epoch is None:
                if not valid:
                    continue
                epoch = Epoch(len(self.epochs), cycle, carrier)
                self.epochs.append(epoch)
                for lane in range(carrier):
                    epoch.words[lane].append(None)
            step = epoch.carrier + cycle - epoch.lock_cycle
            turn = step % 4
            slot = step // 4
            if valid and carrier != turn:
                self.order_errors.append(3 * cycle + 1)
            if valid and carrier == turn:
                value = data
            elif self.faults.hold_paused and epoch.words[turn]:
                value = epoch.words[turn][-1]
            else:
                value = (0, 0)
            epoch.words[turn].append(value)
            self.slot[cycle] = slot
            self.locked[cycle] = cycle > epoch.lock_cycle
            self.epoch_of[cycle] = epoch.number

    def state_at(self, time):
        """Registers (locked, slot, first full slot, epoch) as they stand at a time."""
        cycle = math.floor((time - 1) / 3)
        if cycle < 0:
            return 0, 0, 0, -1
        if cycle >= self.cycles:
            raise ModelError(f"reference input asked beyond cycle {self.cycles}")
        for assert_time, _, active_edge in self.resets:
            if assert_time <= time < 3 * active_edge + 1:
                return 0, 0, 0, -1
        number = self.epoch_of[cycle]
        if number < 0 or not self.locked[cycle]:
            return 0, 0, 0, number
        return 1, self.slot[cycle], self.epochs[number].first_full, number

    def crossed(self, dsp_cycle):
        """Registers as seen through the synchronizer during a clk_dsp cycle."""
        return self.state_at(dsp_cycle + 0.5 - (SYNC_STAGES - 1))

    def order_errors_between(self, start, end):
        return any(start < time <= end for time in self.order_errors)

    def find_lock_falls(self):
        """clk_dsp cycles in which the crossed lock reads 0 after 1 in the cycle before."""
        falls = []
        for assert_time, _, _ in self.resets:
            cycle = math.ceil(assert_time - 0.5 + SYNC_STAGES - 1)
            if cycle > 0 and self.crossed(cycle - 1)[0] and not self.crossed(cycle)[0]:
                falls.append(cycle)
        return falls

    def read(self, number, lane, slot, start, end):
        """Window word of an absolute slot, or None if the SRAM may not hold it."""
        epoch = self.epochs[number]
        words = epoch.words[lane]
        if slot < 0 or slot >= len(words) or words[slot] is None:
            return None
        cycle = epoch.write_cycle(lane, slot)
        written = 3 * (cycle + self.WRITE_STAGES) + 1
        if written >= start or written >= epoch.end_time:
            return None
        overwritten = 3 * (cycle + 4 * WINDOW_WORDS + 1) + 1
        if overwritten <= end or self.overwritten_later(number, lane, slot) <= end:
            return None
        return words[slot]

    def overwritten_later(self, number, lane, slot):
        """Time at which a later lock first writes the address of a slot in a lane's
        window. Each lock writes from address 0, so a short rst_ref_n leaves the
        words at other addresses as they were."""
        times = [math.inf]
        for later in self.epochs[number + 1:]:
            words = later.words[lane]
            for other in range(slot % WINDOW_WORDS, len(words), WINDOW_WORDS):
                if words[other] is not None:
                    times.append(3 * (later.write_cycle(lane, other) + 1) + 1)
                    break
        return min(times)


class LaneResult:
    """What a lane drives in phase 4 of a frame for one valid sample, with the
    differences before sat12 and the snapshot's SAT flag."""

    __slots__ = ("sample", "residual", "early", "prompt", "late", "coefficient", "difference", "clipped")

    def __init__(self, sample, residual, early, prompt, late, coefficient, difference=None, clipped=False):
        self.sample = sample
        self.residual = residual
        self.early = early
        self.prompt = prompt
        self.late = late
        self.coefficient = coefficient
        self.difference = residual if difference is None else difference
        self.clipped = clipped


def snapshot_word(result):
    """Snapshot word of a residual: {7'h00, SAT, e_I, e_Q}."""
    return int(result.clipped) << 24 | pack24(result.residual)


class Lane:
    def __init__(self, index, taps):
        self.index = index
        self.taps = taps
        self.snapshot = [None] * SNAP_WORDS
        self.clear()

    def clear(self):
        self.weights = [(0, 0)] * self.taps
        self.rotated = {}
        self.history = 0
        self.refill = None
        self.held = {}
        self.received = {}
        self.valid = set()
        self.pending = {}
        self.errors = {}
        self.snap_index = None
        self.snap_done = 0

    def busy(self):
        return bool(self.pending or self.errors)


class PccModel:
    """Tridymite-PCC, one step per clk_dsp frame, with explicit state.

    The caller steps the frames of the current grid in order and applies
    register writes, lane commands and resets at frame boundaries.
    """

    def __init__(self, ref, taps=None, faults=None, observer=None, tap_observer=None):
        self.ref = ref
        self.taps = package_taps() if taps is None else check_taps(taps)
        self.faults = faults or Faults()
        self.observer = observer
        self.tap_observer = tap_observer
        self.lanes = [Lane(index, self.taps) for index in range(LANES)]
        self.refills = []
        self.reset_dsp(0, 0, Settings())

    # Resets

    def reset_dsp(self, frame, cycle, settings):
        """rst_dsp_n released: frame is the bench frame that is frame 0, phase 0 at cycle."""
        self.grid_frame = frame
        self.grid_cycle = cycle
        self.settings = settings.copy()
        self.count_origin = (frame, 0)
        self.pending_command = [None] * LANES
        self.stamp = [0] * LANES
        self.late = 0
        self.run = {lane: {frame: True} for lane in range(LANES)}
        self.reset_frame = [None] * LANES
        self.discard_frame = [None] * LANES
        self.discards = [0] * LANES
        for lane in self.lanes:
            lane.clear()

        # Loop and estimator
        self.running = False
        self.position = 0
        self.drift = 0
        self.phase = 0
        self.frequency = 0
        self.seed_frame = None
        self.seed_position = 0
        self.seed_count = 0
        self.loop_valid = False
        self.window_ok = False
        self.window_error = False
        self.order_clear_time = cycle + 0.5
        self.lost_clear_cycle = cycle
        self.last_reset_frame = [None] * LANES
        self.locked = 0
        self.slot16 = 0
        self.slot_abs = 0
        self.epoch = -1
        self.errors = {}
        self.power = [[0] * 256, [0] * 256]
        self.power_sum = [[0, 0] for _ in range(LANES)]
        self.power_count = [0] * LANES
        self.history_sum = [[0, 0] for _ in range(LANES)]
        self.pointer = [0] * LANES
        self.fill = [0] * LANES
        self.weight = [0] * LANES
        self.weight_next = [None] * LANES
        self.frame = frame - 1
        self.close_crossings = []

        # The crossed lock reads 0 until the frame phase has settled, so a fall in
        # the first frame may not set ref_lost
        for fall in self.ref.lock_falls:
            if cycle <= fall < cycle + FRAME_CYCLES:
                raise ModelError(f"the reference lock falls in cycle {fall}, in the first frame "
                                 f"after rst_dsp_n, where ref_lost is left open")

    # Frame timing

    def cycle_of(self, frame, phase=0):
        return self.grid_cycle + FRAME_CYCLES * (frame - self.grid_frame) + phase

    def frame_count(self, frame):
        origin_frame, origin_value = self.count_origin
        return (origin_value + frame - origin_frame) & MASK32

    # Register and command actions

    def load_frame_count(self, frame, value):
        self.count_origin = (frame, value & MASK32)

    def write_stamp(self, lane, value):
        self.stamp[lane] = value & MASK32

    def write_command(self, lane, command):
        command &= 3
        self.pending_command[lane] = (command, self.stamp[lane]) if command else None

    def clear_status(self, bits, cycle=None):
        """W1C write to LOOP_STATUS at the next frame start, or in a known clk_dsp cycle."""
        if bits & 4:
            self.window_error = False
        if bits & 8:
            self.order_clear_time = self.cycle_of(self.frame + 1) + 0.5
        if bits & 0x20:
            self.lost_clear_cycle = self.cycle_of(self.frame + 1) if cycle is None else cycle

    def ref_lost(self, cycle):
        """ref_lost as an access executed in a clk_dsp cycle reads it. A fall of the crossed
        lock in the cycle of the clear wins over the clear."""
        first = self.lost_clear_cycle
        if self.faults.ref_lost_clear_wins:
            first += 1
        return any(first <= fall < cycle for fall in self.ref.lock_falls)

    def clear_late(self, bits):
        self.late &= ~bits & 0xF

    def arm_snapshot(self, lane):
        self.lanes[lane].snap_index = 0
        self.lanes[lane].snap_done = 0

    # One frame

    def step(self, frame, inputs):
        """Process one frame; inputs holds, per lane, the sample presented in it or None."""
        if frame != self.frame + 1:
            raise ModelError(f"frame {frame} after {self.frame}")
        self.frame = frame
        self.schedule_commands(frame)
        self.advance_loop(frame)
        results = [self.step_lane(lane, frame) for lane in self.lanes]
        self.fuse(frame, results)
        for lane in range(LANES):
            sample = inputs[lane]
            if sample is None:
                continue
            if self.run[lane][frame + 1] and self.discard_frame[lane] != frame + 1:
                self.lanes[lane].held[frame + 1] = sample
            else:
                self.discards[lane] = (self.discards[lane] + 1) & MASK32
        for lane in range(LANES):
            self.run[lane].pop(frame - 3, None)
        return results

    def schedule_commands(self, frame):
        count_next = (self.frame_count(frame) + 1) & MASK32
        for lane in range(LANES):
            running = self.run[lane][frame]
            pending = self.pending_command[lane]
            if pending is not None:
                command, stamp = pending
                lead = signed(stamp - count_next, 32)
                if self.faults.unsigned_stamps:
                    lead = stamp - count_next
                if lead <= 0:
                    if lead < 0:
                        self.late |= 1 << lane
                    self.pending_command[lane] = None
                    if command == COMMAND_STOP:
                        running = False
                    elif command == COMMAND_RESTART:
                        running = True
                    else:
                        self.reset_frame[lane] = frame
                        self.discard_frame[lane] = frame + 1
            self.run[lane][frame + 1] = running

    def advance_loop(self, frame):
        if frame == self.grid_frame:
            self.running = False
            self.loop_valid = False
            return
        sample_cycle = self.cycle_of(frame - 1, SAMPLE_PHASE)
        locked, slot, first_full, epoch = self.ref.crossed(sample_cycle)
        self.locked = locked

        # A fall of the crossed lock since the last sample stops the loop here,
        # even when the input has locked again since, because S restarted at 0
        falls = [fall for fall in self.ref.lock_falls
                 if max(sample_cycle - FRAME_CYCLES, self.grid_cycle) < fall < sample_cycle]
        stop = bool(falls) and not self.faults.lock_fall_missed

        # Flag a crossed change that shows up to a few cycles before the sample,
        # because a slower synchronizer would then give another frame. After a
        # fall clear of the sample the loop stops whatever the sample reads. A
        # fall of the lock in the cycle after the sample is not flagged, since
        # the lock crosses in exactly two flip-flops and cannot show earlier.
        settled_fall = any(fall < sample_cycle - CROSSING_MARGIN for fall in falls)
        if (self.running or (self.settings.enable and locked)) and not settled_fall:
            before = self.ref.crossed(sample_cycle - CROSSING_MARGIN)[:2]
            at = self.ref.crossed(sample_cycle)[:2]
            after = self.ref.crossed(sample_cycle + 1)[:2]
            if before != at or (at != after and sample_cycle + 1 not in self.ref.lock_falls):
                self.close_crossings.append(frame)
        runs = bool(self.settings.enable and locked and not stop)
        if runs and not self.running:
            self.position = (((slot & MASK16) << 16) - self.settings.lag) & MASK32
            self.drift = signed(self.settings.drift0, 32)
            self.phase = 0
            self.frequency = signed(self.settings.freq0, 32)
            self.seed_frame = frame
            self.seed_position = self.position
            self.seed_count = self.frame_count(frame)
        elif runs:
            error_t, error_p = (0, 0)
            if frame - 4 >= self.seed_frame:
                error_t, error_p = self.errors.get(frame - 4, (0, 0))
            gain_t = self.settings.gain_t
            gain_p = self.settings.gain_p
            kp_t, ki_t = signed(gain_t, 16), signed(gain_t >> 16, 16)
            kp_p, ki_p = signed(gain_p, 16), signed(gain_p >> 16, 16)
            self.drift = signed(self.drift + ((ki_t * error_t) >> 16), 32)
            self.position = (self.position + 0x1_0000 + self.drift + ((kp_t * error_t) >> 16)) & MASK32
            self.frequency = signed(self.frequency + ((ki_p * error_p) >> 16), 32)
            self.phase = (self.phase + self.frequency + ((kp_p * error_p) >> 16)) & MASK32
        self.running = runs
        self.errors.pop(frame - 5, None)

        # Window check on the crossed count
        slot16 = slot & MASK16
        integer = self.position >> 16
        ahead = signed(slot16 - (integer + 2), 16)
        oldest = (integer - self.taps - 3) & MASK16
        behind = signed(slot16 - oldest, 16)
        bound = 509 if self.faults.base_window_bound else WINDOW_WORDS - 3
        ok = ahead >= 2 and behind <= bound
        full = locked and slot >= first_full + WINDOW_WORDS
        if not full:
            ok = ok and signed(oldest - first_full, 16) >= 0
        if runs and not ok and (self.window_ok or self.faults.window_error_level):
            self.window_error = True
        self.window_ok = runs and ok
        self.loop_valid = runs and ok
        self.slot16 = slot16
        self.slot_abs = slot
        self.epoch = epoch

    # Lane

    def sample_at(self, lane, position, phase, slot_abs, slot16, epoch, frame, sample=None):
        integer = position >> 16
        mu = (position >> 6) & 0x3FF
        base = slot_abs + signed(integer - slot16, 16)
        start = self.cycle_of(frame) + 0.5
        end = start + FRAME_CYCLES
        words = []
        for offset in (-1, 0, 1, 2):
            word = self.ref.read(epoch, lane.index, base + offset, start, end)
            if word is None:
                raise ModelError(f"lane {lane.index} frame {frame}: window slot {base + offset} "
                                 f"of epoch {epoch} is not written or already overwritten")
            words.append(word)
        value = rotate(farrow(words, mu), phase >> 22)
        if self.observer is not None:
            self.observer(lane.index, frame, frame if sample is None else sample, position, phase, value)
        return value

    def compute_lane(self, lane, frame):
        if lane.history == 0:
            self.refills.append((lane.index, frame, self.drift))
            lane.rotated.clear()
            lane.refill = (frame, self.position, self.drift, self.phase, self.frequency,
                           self.slot_abs, self.slot16, self.epoch, 1)
        lane.rotated[frame] = self.sample_at(lane, self.position, self.phase, self.slot_abs,
                                             self.slot16, self.epoch, frame)
        older = 0
        if lane.refill is not None:
            start, position, drift, phase, frequency, slot_abs, slot16, epoch, back = lane.refill
            rate = 1 if self.faults.refill_one_per_frame else 2
            wanted = min(rate, self.taps + 1 - lane.history - 1)
            step = 0x1_0000 if self.faults.refill_without_drift else 0x1_0000 + drift
            for _ in range(max(wanted, 0)):
                back_position = (position - back * step) & MASK32
                back_phase = (phase - back * frequency) & MASK32
                lane.rotated[start - back] = self.sample_at(lane, back_position, back_phase,
                                                            slot_abs, slot16, epoch, frame,
                                                            start - back)
                back += 1
                older += 1
            lane.refill = (start, position, drift, phase, frequency, slot_abs, slot16, epoch, back)
        lane.history = min(self.taps + 1, lane.history + 1 + older)
        if lane.history >= self.taps + 1:
            lane.refill = None

    def step_lane(self, lane, frame):
        index = lane.index
        run = self.run[index][frame]

        # Drop everything in flight in a reset frame
        if self.reset_frame[index] == frame:
            self.reset_frame[index] = None
            self.last_reset_frame[index] = frame
            snapshot = lane.snapshot
            lane.clear()
            lane.snapshot = snapshot
            return None

        result = lane.pending.pop(frame, None)
        if result is not None and lane.snap_index is not None:
            lane.snapshot[lane.snap_index] = snapshot_word(result)
            lane.snap_index += 1
            if lane.snap_index == SNAP_WORDS:
                lane.snap_index = None
                lane.snap_done = 1

        # Rotated reference for this frame
        if run and self.loop_valid:
            self.compute_lane(lane, frame)
        else:
            lane.history = 0
            lane.refill = None

        # Sample of this frame
        held = lane.held.pop(frame, None)
        if held is not None and run and self.loop_valid and lane.history >= self.taps + 1:
            lane.valid.add(frame)
            lane.received[frame] = held

        # Replica and residual of the previous sample
        sample = frame - 1
        if sample in lane.valid:
            lane.valid.discard(sample)
            received = lane.received.pop(sample)
            replica_i = 0
            replica_q = 0
            used = [lane.rotated[sample - tap] for tap in range(self.taps)]
            if self.tap_observer is not None:
                self.tap_observer(index, frame, sample, "replica", used)
            for tap in range(self.taps):
                weight_i, weight_q = lane.weights[tap]
                value_i, value_q = used[tap]
                replica_i += weight_i * value_i - weight_q * value_q
                replica_q += weight_i * value_q + weight_q * value_i
            difference = (received[0] - (replica_i >> 15), received[1] - (replica_q >> 15))
            residual = (saturate(difference[0], 12), saturate(difference[1], 12))

            # SAT marks a difference that sat12 clipped, on I or Q
            clipped = residual != difference
            if self.faults.sat_after_clip:
                clipped = any(saturate(value, 12) != value for value in residual)
            main = self.settings.main_tap(index, self.taps)
            lane.pending[frame + 1] = LaneResult(
                sample, residual, lane.rotated[sample - main + 1], lane.rotated[sample - main],
                lane.rotated[sample - main - 1], lane.weights[main], difference, clipped)
            lane.errors[sample] = (residual, used)

        # Delayed coefficient update, with the samples that the replica used even
        # if a refill has replaced them in the delay line since
        pending = lane.errors.pop(frame - 2, None)
        shift = self.settings.mu(index)
        if pending is not None and shift:
            (error_i, error_q), used = pending
            if self.faults.update_from_line:
                used = [lane.rotated.get(frame - 2 - tap, (0, 0)) for tap in range(self.taps)]
            if self.tap_observer is not None:
                self.tap_observer(index, frame, frame - 2, "update", used)
            weights = lane.weights
            updated = []
            for tap in range(self.taps):
                value_i, value_q = used[tap]
                gradient_i = error_i * value_i + error_q * value_q
                gradient_q = error_q * value_i - error_i * value_q
                weight_i, weight_q = weights[tap]
                updated.append((saturate(weight_i + (gradient_i >> shift), 18),
                                saturate(weight_q + (gradient_q >> shift), 18)))
            lane.weights = updated

        for old in [key for key in lane.rotated if key < frame - self.taps - 3]:
            del lane.rotated[old]
        return result

    # Fusion estimator

    def fuse(self, frame, results):
        sample = frame - 2
        sum_t = 0
        sum_p = 0
        for index, result in enumerate(results):
            if result is None or not self.run[index][frame]:
                continue
            error_i, error_q = result.residual
            delta_i = result.early[0] - result.late[0]
            delta_q = result.early[1] - result.late[1]
            timing_i = (error_i * delta_i + error_q * delta_q) >> 12
            timing_q = (error_q * delta_i - error_i * delta_q) >> 12
            prompt_i, prompt_q = result.prompt
            phase_i = (error_i * prompt_i + error_q * prompt_q) >> 11
            phase_q = (error_q * prompt_i - error_i * prompt_q) >> 11
            coefficient_i, coefficient_q = result.coefficient
            if self.faults.no_coefficient:
                timing = timing_i >> 3
                phase = phase_q >> 3
            elif self.faults.no_conjugate:
                timing = (timing_i * coefficient_i - timing_q * coefficient_q) >> 16
                phase = (phase_q * coefficient_i + phase_i * coefficient_q) >> 16
            else:
                timing = (timing_i * coefficient_i + timing_q * coefficient_q) >> 16
                phase = (phase_q * coefficient_i - phase_i * coefficient_q) >> 16

            # Weight in force for this sample
            pending = self.weight_next[index]
            if pending is not None and sample >= pending[0]:
                self.weight[index] = pending[1]
                self.weight_next[index] = None
            sum_t += self.weight[index] * timing
            sum_p += self.weight[index] * phase

            # Power windows
            sums = self.power_sum[index]
            sums[0] += error_i * error_i + error_q * error_q
            sums[1] += prompt_i * prompt_i + prompt_q * prompt_q
            self.power_count[index] += 1
            if self.power_count[index] == POWER_WINDOW:
                self.close_window(index, sample)
        self.errors[sample] = (saturate(sum_t >> 4, 18), saturate(sum_p >> 4, 18))

    def close_window(self, index, sample):
        window_e, window_x = self.power_sum[index]
        word = POWER_HISTORY * index + self.pointer[index]
        old_e = old_x = 0
        if self.fill[index] == POWER_HISTORY:
            old_e = self.power[0][word]
            old_x = self.power[1][word]
        self.power[0][word] = window_e
        self.power[1][word] = window_x
        history = self.history_sum[index]
        history[0] += window_e - old_e
        history[1] += window_x - old_x
        self.pointer[index] = (self.pointer[index] + 1) % POWER_HISTORY
        self.fill[index] = min(self.fill[index] + 1, POWER_HISTORY)
        if history[0] == 0:
            weight = 255
        else:
            weight = min(255, (8 * history[1]) // history[0])
        self.weight_next[index] = (sample + 4, weight)
        self.power_sum[index] = [0, 0]
        self.power_count[index] = 0

    # Lane state as the bridge sees it

    def lane_state(self, index, frame=None):
        frame = self.frame if frame is None else frame
        if self.last_reset_frame[index] == frame:
            return STATE_RESET
        if self.run[index].get(frame, True):
            return STATE_RUNNING
        return STATE_STOPPING if self.lanes[index].busy() else STATE_STOPPED

    # Register reads at the end of the current frame

    def read_register(self, addr, cycle=None):
        """Value at the end of the current frame. A read that gives its clk_dsp cycle
        also gets the crossed lock and ref_lost of that cycle."""
        lane_index = None
        offset = addr
        if 0x100 <= addr < 0x100 + LANES * LANE_STRIDE:
            lane_index = (addr - 0x100) // LANE_STRIDE
            offset = 0x100 + (addr - 0x100) % LANE_STRIDE
        if addr == REGISTERS["ID"]:
            return 0x5043_0000 | self.taps
        if addr == REGISTERS["LOOP_SEED"]:
            return self.seed_position
        if addr == REGISTERS["LOOP_SEED_FRAME"]:
            return self.seed_count
        if addr == REGISTERS["LOOP_STATUS"]:
            end = self.cycle_of(self.frame + 1) + 0.5
            order = self.ref.order_errors_between(self.order_clear_time, end)
            locked = self.locked if cycle is None else self.ref.crossed(cycle)[0]
            lost = self.ref_lost(self.cycle_of(self.frame + 1) if cycle is None else cycle)
            return (int(self.running) | int(self.window_ok) << 1 | int(self.window_error) << 2 |
                    int(order) << 3 | int(locked) << 4 | int(lost) << 5)
        if addr == REGISTERS["FRAME_COUNT"]:
            return self.frame_count(self.frame)
        if addr == REGISTERS["LOOP_POSITION"]:
            return self.position
        if addr == REGISTERS["LOOP_PHASE"]:
            return self.phase
        if addr == REGISTERS["LATE_STATUS"]:
            return self.late
        if addr == REGISTERS["POWER_DATA"]:
            select = self.settings.power_addr
            return self.power[(select >> 8) & 1][select & 0xFF]
        if lane_index is not None:
            lane = self.lanes[lane_index]
            if offset == LANE_REGISTERS["LANE_CMD"]:
                pending = self.pending_command[lane_index]
                return pending[0] if pending else 0
            if offset == LANE_REGISTERS["LANE_STAMP"]:
                return self.stamp[lane_index]
            if offset == LANE_REGISTERS["LANE_STATE"]:
                busy = lane.snap_index is not None
                return self.lane_state(lane_index) | int(busy) << 2 | lane.snap_done << 3
            if offset == LANE_REGISTERS["LANE_DISCARD"]:
                return self.discards[lane_index]
            if offset == LANE_REGISTERS["SNAP_DATA"]:
                word = lane.snapshot[self.settings.snap_addr[lane_index]]
                if word is None:
                    raise ModelError(f"lane {lane_index}: snapshot word read before it is written")
                return word
        raise ModelError(f"register 0x{addr:03x} has no clk_dsp side value")
