# Timeline, register accesses and files of one testbench run

import math
import pathlib

import pcc_model
from pcc_model import (FRAME_CYCLES, LANES, MASK32, SAMPLE_PHASE, SYNC_STAGES, Faults, PccModel, RefInput,
                       Settings, address, check_taps, pack24, package_taps)
from stimulus import Echo, Transmit, gain

PERIOD_NS = 8.6805
# The base grade's period, which the runs in tests/cases itself are timed at
BASE_PERIOD_NS = 8.6805
# The base product's window, which the runs in tests/cases itself are written for
BASE_WINDOW_WORDS = 512
PCLK_NS = 20.0
PCLK_OFFSET_NS = 3.1
EDGE_TOLERANCE_NS = 0.0005

# An access that needs the clk_dsp side reaches it between these times after
# the pclk edge that starts its setup phase, and holds the bus at most this
# many pclk cycles.
ARRIVAL_NS = (25.0, 100.0)
ACCESS_CYCLES = 18

# An access that needs the clk_dsp side toggles its request at the pclk edge
# that ends its setup phase. The toggle crosses SYNC_STAGES flip-flops, the
# engine holds it pending for one cycle and starts it, and the access executes
# in the next cycle. An exact access keeps its toggle this far from any
# clk_dsp edge.
EXECUTE_EDGES = SYNC_STAGES + 1
EXACT_MARGIN_NS = 1.0

# presetn that cuts a read comes this many ns after its request toggles
CUT_NS = (10.0, 30.0)

# After presetn or rst_dsp_n an access waits for the link for up to this many
# pclk cycles before it is answered
LINK_WAIT_CYCLES = 10

# An access that starts while rst_dsp_n is asserted is answered when the link
# is up by the end of the ninth pclk cycle of its access phase, and every
# access that needs the clk_dsp side completes within 16 (specification,
# section Register file and bridge)
LINK_HOLD_CYCLES = 9
ACCESS_BOUND_CYCLES = 16

# After rst_dsp_n the clk_dsp side holds the reset settings until it takes the
# register file's by a settings request. Its link comes up at the start of
# phase 6 of frame 0, the request toggles at the third pclk edge after that,
# and the copy is made at the fourth clk_dsp edge after the toggle. The model
# applies the copy at the start of frame 2, so the loop first sees it in
# phase 8 of frame 1.
LINK_READY_PHASE = 6
COPY_REQUEST_EDGES = 3
COPY_EDGES = 4
COPY_FRAMES = 2

# A snapshot read that a running lane takes is acknowledged this many cycles
# after the lane's SRAM takes it
LANE_ACK_CYCLES = 2

# LOOP_POSITION gives the next frame's state from phase 7 on, LOOP_PHASE from
# phase 5, since the loop takes the phase at the end of phase 4 and the
# position at the end of phase 6
POSITION_NEXT_PHASE = 7
PHASE_NEXT_PHASE = 5

# The model applies a snapshot arm at a frame, not a cycle, so the generator
# refuses an arm that executes this many cycles or fewer before its lane's
# reset frame
ARM_RESET_CYCLES = 6

# A snapshot read reaches the lane's SRAM this many cycles after the cycle in
# which it executes, unless a capture write takes that cycle. The capture
# writes in the output phase, so a read that reaches the SRAM in that phase or
# later returns the word written in the frame.
LANE_READ_CYCLES = 2
OUTPUT_PHASE = 4

# The bridge executes a LANE_CMD or FRAME_COUNT write only in phases 0 to 7, so
# that the stamp comparisons of phases 8 and 9 see a settled command and frame
# number. A write that would execute later waits for phase 0 of the next frame.
COMMAND_PHASES = 8

GENERATOR = "model/generate.py"
COMMAND_NAMES = {1: "stop", 2: "restart", 3: "reset"}

SETTINGS = ("LOOP_CTRL", "LOOP_LAG", "LOOP_DRIFT0", "LOOP_FREQ0", "LOOP_GAIN_T", "LOOP_GAIN_P",
            "POWER_ADDR")
LANE_SETTINGS = ("LANE_CFG", "SNAP_ADDR")
READ_ONLY = ("ID", "LOOP_SEED", "LOOP_SEED_FRAME", "LOOP_POSITION", "LOOP_PHASE", "POWER_DATA")
LANE_READ_ONLY = ("LANE_STATE", "LANE_DISCARD", "SNAP_DATA")


class ScenarioError(Exception):
    pass


class Action:
    """A clk_dsp side effect of an access, at a frame between first and last."""

    def __init__(self, kind, arguments, first, last, group):
        self.kind = kind
        self.arguments = arguments
        self.first = first
        self.last = last
        self.group = group


class Read:
    """A read whose expected value the model gives over frames first to last."""

    def __init__(self, time_ns, addr, mask, first, last, fixed=None, cycle=None):
        self.time_ns = time_ns
        self.addr = addr
        self.mask = mask
        self.first = first
        self.last = last
        self.fixed = fixed
        self.cycle = cycle
        self.expect = None


class LaneAccess:
    def __init__(self, time_ns, lane, window, expect_error, critical, read):
        self.time_ns = time_ns
        self.lane = lane
        self.window = window
        self.expect_error = expect_error
        self.critical = critical
        self.read = read


class Grid:
    def __init__(self, frame, cycle, release_ns):
        self.frame = frame
        self.cycle = cycle
        self.release_ns = release_ns


class Run:
    def __init__(self, name, frames, taps=None, seed=1, description="", faults=None, observer=None,
                 tap_observer=None):
        self.name = name
        self.faults = faults
        self.observer = observer
        self.tap_observer = tap_observer
        self.frames = frames
        self.taps = package_taps() if taps is None else check_taps(taps)
        self.seed = seed
        self.description = description
        self.events = []
        self.grids = []
        self.dsp_resets = []
        self.test_mode_spans = []
        self.ref_resets = []
        self.apb_resets = []
        self.unchecked = set()
        self.register_file = Settings()
        self.apb_free_ns = 0.0
        self.actions = []
        self.reads = []
        self.lane_accesses = []
        self.count_loads = []
        self.file_history = [(0.0, Settings())]
        self.reset_regions = []
        self.echo_lag = 0x0008_0000
        self.transmit = [Transmit(seed * 16 + carrier, frames + 600) for carrier in range(LANES)]
        self.ref_cycles = FRAME_CYCLES * frames // 3 + 64
        self.ref_on = []
        self.ref_quiet = []
        self.ref_wrong = {}
        self.present = [[False] * LANES for _ in range(frames)]
        self.echoes = [None] * LANES
        self.echo_segments = []
        self.echo_changes = []
        self.refill_events = False
        self.before_write = None
        self.case_checks = []
        self.case_notes = []
        self.trim_idle = False
        self.impulses = set()
        self.received = {}
        self.close_crossings = []
        self.checked_groups = []
        self.executed_accesses = []
        self.expected_falls = []
        self.first_valid_checks = []

    # Timeline

    def event(self, time_ns, text):
        self.events.append((time_ns, len(self.events), text))

    def comment(self, time_ns, text):
        self.event(time_ns, "# " + text)

    def mark(self, time_ns, name):
        self.event(time_ns, f"mark {name}")

    def grid_of(self, frame):
        grid = None
        for candidate in self.grids:
            if candidate.frame <= frame:
                grid = candidate
        if grid is None:
            raise ScenarioError(f"frame {frame} before the first grid")
        return grid

    def cycle(self, frame, phase=0):
        grid = self.grid_of(frame)
        return grid.cycle + FRAME_CYCLES * (frame - grid.frame) + phase

    def time(self, frame, phase=0, fraction=0.0):
        """Time of the clk_dsp edge that begins a frame phase, plus a fraction of a cycle."""
        return (self.cycle(frame, phase) + 0.5 + fraction) * PERIOD_NS

    def frame_at(self, time_ns):
        cycle = math.floor(time_ns / PERIOD_NS - 0.5)
        grid = None
        for candidate in self.grids:
            if candidate.cycle <= cycle:
                grid = candidate
        if grid is None:
            return None, None
        offset = cycle - grid.cycle
        return grid.frame + offset // FRAME_CYCLES, offset % FRAME_CYCLES

    def first_edge_after(self, time_ns):
        return math.floor(time_ns / PERIOD_NS - 0.5) + 1

    def frame_of_cycle(self, cycle):
        return self.frame_at((cycle + 1) * PERIOD_NS)

    def execute_cycle(self, time_ns):
        """clk_dsp cycle in which an access requested at a time executes, when it
        waits for no earlier access and the link is up."""
        setup = PCLK_OFFSET_NS + PCLK_NS * math.ceil((time_ns - PCLK_OFFSET_NS - EDGE_TOLERANCE_NS)
                                                     / PCLK_NS)
        toggle = setup + PCLK_NS
        edge = self.first_edge_after(toggle)
        margin = min(toggle - (edge - 0.5) * PERIOD_NS, (edge + 0.5) * PERIOD_NS - toggle)
        if margin < EXACT_MARGIN_NS:
            raise ScenarioError(f"{self.name}: the request of the access at {time_ns:.1f} ns toggles "
                                f"{margin:.2f} ns from a clk_dsp edge")
        return edge + EXECUTE_EDGES

    def expect_fall(self, cycle):
        """Require the crossed reference lock to fall in a clk_dsp cycle."""
        self.expected_falls.append(cycle)

    def count(self, frame):
        """Frame counter value in a frame, as the generator placed the loads."""
        grid = self.grid_of(frame)
        origin = (grid.frame, 0)
        for load_frame, value in self.count_loads:
            if grid.frame <= load_frame <= frame:
                origin = (load_frame, value)
        return (origin[1] + frame - origin[0]) & MASK32

    # Resets

    def release_resets(self, presetn_ns=60.3, dsp_ns=100.7, ref_ns=140.9):
        self.comment(0.0, "every reset starts asserted")
        self.event(0.0, "rst_dsp 0")
        self.event(0.0, "rst_ref 0")
        self.event(0.0, "presetn 0")
        self.event(presetn_ns, "presetn 1")
        self.release_dsp(dsp_ns)
        self.event(ref_ns, "rst_ref 1")
        self.ref_resets.append((0.0, ref_ns))
        self.dsp_resets.append((0.0, dsp_ns))
        self.apb_resets.append((0.0, presetn_ns))
        self.apb_free_ns = presetn_ns + 2 * PCLK_NS

    def release_dsp(self, release_ns, test_mode=False):
        first_edge = self.first_edge_after(release_ns)

        # In test mode the release skips the reset synchronizer, and frame 0 is
        # the cycle in which rst_dsp_n rises
        cycle = first_edge - 1 if test_mode else first_edge + 1
        if self.grids:
            previous = self.grids[-1]
            frame = previous.frame + (cycle - previous.cycle) // FRAME_CYCLES + 1
            for unchecked in range(frame - 2, frame):
                self.unchecked.add(unchecked)
        else:
            frame = 0
        self.event(release_ns, "rst_dsp 1")
        self.event(release_ns, f"grid {frame} {cycle}")
        self.grids.append(Grid(frame, cycle, release_ns))
        return frame

    def release_time(self, start, length_ns, test_mode=False):
        """Release of a rst_dsp_n asserted at a time, at least length_ns later, that
        keeps the new grid in the same phase to clk_ref as the first one."""
        release = start + length_ns
        offset = -1 if test_mode else 1
        while (self.first_edge_after(release) + offset - self.grids[0].cycle) % FRAME_CYCLES:
            release += PERIOD_NS
        return release

    def reset_dsp(self, frame, length_ns, phase=6, fraction=0.3, test_mode=False):
        """Assert rst_dsp_n after the outputs of a frame; returns the new grid's first frame.
        With test_mode, test_mode is 1 from a frame before the assertion until a frame
        after the release."""
        start = self.time(frame, phase, fraction)
        release = self.release_time(start, length_ns, test_mode)
        mode = " in test mode" if test_mode else ""
        self.comment(start, f"rst_dsp_n alone{mode}, asserted in phase {phase} of frame {frame}")
        if test_mode:
            if self.apb_free_ns >= start - FRAME_CYCLES * PERIOD_NS:
                raise ScenarioError(f"{self.name}: an access may still run when test mode begins")
            self.event(start - FRAME_CYCLES * PERIOD_NS, "test_mode 1")
            self.test_mode_spans.append((start - FRAME_CYCLES * PERIOD_NS,
                                         release + FRAME_CYCLES * PERIOD_NS))
        self.event(start, "rst_dsp 0")
        self.dsp_resets.append((start, release))
        new_frame = self.release_dsp(release, test_mode)
        if test_mode:
            self.event(release + FRAME_CYCLES * PERIOD_NS, "test_mode 0")
        self.reset_regions.append((self.frame_at(start)[0], new_frame))
        self.comment(release, f"frames {new_frame - 2} and {new_frame - 1} are cut by the new grid "
                              "and not checked")
        return new_frame

    def test_reset_pulse(self, frame, fall_ns, width_ns):
        """Pulse rst_dsp_n with test_mode 1, falling fall_ns after the clk_dsp edge that
        begins a frame (negative for before it); returns the new grid's first frame.
        Frame 0 of the new grid is the cycle in which rst_dsp_n rises."""
        start = self.time(frame) + fall_ns
        release = start + width_ns
        edge = self.first_edge_after(release)
        margin = min(release - (edge - 0.5) * PERIOD_NS, (edge + 0.5) * PERIOD_NS - release,
                     start - (self.first_edge_after(start) - 0.5) * PERIOD_NS,
                     (self.first_edge_after(start) + 0.5) * PERIOD_NS - start)
        if margin < EXACT_MARGIN_NS:
            raise ScenarioError(f"{self.name}: the test-mode pulse at {start:.3f} ns lies "
                                f"{margin:.2f} ns from a clk_dsp edge")
        if (edge - 1 - self.grids[0].cycle) % FRAME_CYCLES:
            raise ScenarioError(f"{self.name}: the test-mode pulse at {start:.3f} ns moves the "
                                "frame grid against clk_ref")
        if self.apb_free_ns >= start - FRAME_CYCLES * PERIOD_NS:
            raise ScenarioError(f"{self.name}: an access may still run when test mode begins")
        self.comment(start, f"rst_dsp_n pulse of {width_ns} ns in test mode, "
                            f"{'no' if edge == self.first_edge_after(start) else 'one'} "
                            "clk_dsp edge while low")
        self.event(start - FRAME_CYCLES * PERIOD_NS, "test_mode 1")
        self.test_mode_spans.append((start - FRAME_CYCLES * PERIOD_NS,
                                     release + FRAME_CYCLES * PERIOD_NS))
        self.event(start, "rst_dsp 0")
        self.dsp_resets.append((start, release))
        new_frame = self.release_dsp(release, test_mode=True)
        self.event(release + FRAME_CYCLES * PERIOD_NS, "test_mode 0")
        self.reset_regions.append((self.frame_at(start)[0], new_frame))
        return new_frame

    def first_valid(self, lane, grid_frame):
        """Check the frame of a lane's first out_valid from a grid's first frame on."""
        self.first_valid_checks.append((lane, grid_frame))

    def reset_ref(self, start_ns, release_ns):
        self.event(start_ns, "rst_ref 0")
        self.event(release_ns, "rst_ref 1")
        self.ref_resets.append((start_ns, release_ns))

    def reset_apb(self, start_ns, release_ns):
        self.event(start_ns, "presetn 0")
        self.event(release_ns, "presetn 1")
        self.apb_resets.append((start_ns, release_ns))
        self.register_file = Settings()
        self.file_history.append((start_ns, Settings()))
        self.apb_free_ns = max(self.apb_free_ns, release_ns)

    def settings_cycles_after(self, release_ns, time_ns):
        """Emit the exact pclk cycles of a settings access that starts right after a
        presetn release. PREADY is low through the third pclk edge at which presetn is
        high, and an access whose access phase has begun by then completes at the next
        edge."""
        first = math.ceil((release_ns - PCLK_OFFSET_NS + EDGE_TOLERANCE_NS) / PCLK_NS)
        completion = PCLK_OFFSET_NS + PCLK_NS * (first + 3)
        setup = PCLK_OFFSET_NS + PCLK_NS * math.ceil((time_ns - PCLK_OFFSET_NS - EDGE_TOLERANCE_NS)
                                                     / PCLK_NS)
        cycles = max(1, round((completion - setup - PCLK_NS) / PCLK_NS))
        self.event(time_ns, f"cycles {cycles}")
        return cycles

    # Register accesses

    def schedule(self, time_ns, critical):
        earliest = math.ceil((time_ns - PCLK_OFFSET_NS - EDGE_TOLERANCE_NS) / PCLK_NS)
        latest = math.ceil((max(time_ns, self.apb_free_ns) - PCLK_OFFSET_NS - EDGE_TOLERANCE_NS)
                           / PCLK_NS)
        if critical and latest != earliest:
            raise ScenarioError(f"{self.name}: access at {time_ns:.1f} ns may wait for an earlier one")
        start = PCLK_OFFSET_NS + PCLK_NS * earliest
        last_start = PCLK_OFFSET_NS + PCLK_NS * latest
        self.apb_free_ns = last_start + ACCESS_CYCLES * PCLK_NS
        for first, last in self.test_mode_spans:
            if start <= last and self.apb_free_ns >= first:
                raise ScenarioError(f"{self.name}: access at {time_ns:.1f} ns meets test mode")
        return start + ARRIVAL_NS[0], last_start + ARRIVAL_NS[1]

    def window_frames(self, window, lead=0, lag=2):
        first, _ = self.frame_at(window[0])
        last, _ = self.frame_at(window[1])
        return first + lead, last + lag

    def add_action(self, kind, arguments, window, group, lead=0, lag=2, frames=None):
        first, last = frames or self.window_frames(window, lead, lag)
        for start, end in self.dsp_resets:
            if window[1] >= start and window[0] < end:
                raise ScenarioError(f"{self.name}: {kind} access meets rst_dsp_n")
        self.actions.append(Action(kind, arguments, first, last, group))

    def write(self, time_ns, name, value, lane=None, group=None, critical=False, exact=False, link_wait=False):
        """An APB write. With exact, a LANE_CFG write whose whole arrival window lies in
        one frame, which the lane takes at the start of the next frame, a LOOP_STATUS
        write that clears ref_lost in the cycle that execute_cycle gives, or a LANE_CMD
        or FRAME_COUNT write that executes in that cycle or waits for the next frame.
        With link_wait, a write that may wait for the link after a reset."""
        addr = address(name, lane)
        value &= MASK32
        window = self.schedule(time_ns, critical)
        if link_wait:
            window = (window[0], window[1] + LINK_WAIT_CYCLES * PCLK_NS)
        text = f"wr {addr:03x} {value:08x}"
        error = False
        if name in SETTINGS:
            self.register_file.write(name, value)
        elif name in LANE_SETTINGS:
            self.register_file.write_lane(name, lane, value)
        elif name in READ_ONLY or name in LANE_READ_ONLY:
            error = True
        own = f"{name}@{time_ns:.1f}"
        if name in SETTINGS or name in LANE_SETTINGS:
            landed = window[0] - ARRIVAL_NS[0] + 2 * PCLK_NS
            self.file_history.append((landed, self.register_file.copy()))
            if exact:
                arrival, _ = self.frame_at(window[0])
                if name != "LANE_CFG" or not critical or self.frame_at(window[1])[0] != arrival:
                    raise ScenarioError(f"{self.name}: LANE_CFG write at {time_ns:.1f} ns may reach "
                                        "the lane in two frames")
                self.add_action("settings", (self.register_file.copy(), landed), window, group or own,
                                lead=1, lag=1)
            else:
                self.add_action("settings", (self.register_file.copy(), landed), window,
                                group or "settings")
        elif name == "LANE_STAMP":
            self.add_action("stamp", (lane, value), window, group or "commands", lead=1, lag=1)
        elif name == "LANE_CMD":
            frames = self.command_frames(time_ns, window, critical, exact)
            self.add_action("command", (lane, value & 3), window, group or "commands", frames=frames)
        elif name == "FRAME_COUNT":
            first, last = self.command_frames(time_ns, window, critical, exact)
            if first != last:
                raise ScenarioError(f"{self.name}: FRAME_COUNT write at {time_ns:.1f} ns may load "
                                    f"in frame {first} or {last}")
            self.count_loads.append((first, value))
            self.add_action("count", (value,), window, own, frames=(first, last))
        elif name == "LOOP_STATUS" and exact:
            if not critical:
                raise ScenarioError(f"{self.name}: exact LOOP_STATUS write at {time_ns:.1f} ns "
                                    "may wait for an earlier access")
            cycle = self.execute_cycle(time_ns)
            frame, _ = self.frame_of_cycle(cycle)
            self.add_action("clear_status", (value, cycle), window, own)
            self.actions[-1].first = self.actions[-1].last = frame
        elif name == "LOOP_STATUS":
            self.add_action("clear_status", (value,), window, group or own)
        elif name == "LATE_STATUS":
            self.add_action("clear_late", (value,), window, group or own)
        elif name == "SNAP_CTRL":
            self.lane_accesses.append(LaneAccess(time_ns, lane, window, None, critical, False))
            if value & 1:
                self.add_action("arm", (lane, time_ns), window, group or own)
        if error:
            text = f"wr_err {addr:03x} {value:08x}"
        self.event(time_ns, text)
        return window

    def command_frame(self, frame, phase):
        """Frame before which the model applies a LANE_CMD or FRAME_COUNT write that
        would execute in a phase of a frame."""
        return frame + 1 if phase < COMMAND_PHASES else frame + 2

    def command_frames(self, time_ns, window, critical, exact):
        """First and last frame before which a LANE_CMD or FRAME_COUNT write can act.
        With exact, the write executes in the cycle that execute_cycle gives."""
        # Windowed writes keep the frame after each end of their window. A window
        # that reaches phase 8 can act a frame later by the rule above, which the
        # variants of the committed runs do not cover yet.
        if not exact:
            return self.window_frames(window, 1, 1)
        if not critical:
            raise ScenarioError(f"{self.name}: exact write at {time_ns:.1f} ns may wait for an "
                                "earlier access")
        link_ns = LINK_WAIT_CYCLES * PCLK_NS
        for start, end in self.dsp_resets + self.apb_resets:
            if window[1] >= start and time_ns < end + link_ns:
                raise ScenarioError(f"{self.name}: exact write at {time_ns:.1f} ns may wait for "
                                    "the link after a reset")
        frame = self.command_frame(*self.frame_of_cycle(self.execute_cycle(time_ns)))
        return frame, frame

    def write_address(self, time_ns, addr, value):
        """A write to an address that is not in the map."""
        self.schedule(time_ns, False)
        self.event(time_ns, f"wr_err {addr:03x} {value:08x}")

    def read(self, time_ns, name, lane=None, mask=MASK32, critical=False, exact=False, link_wait=False):
        """An APB read. With exact, a read of the crossed lock and ref_lost in LOOP_STATUS,
        or of LOOP_POSITION or LOOP_PHASE, in the cycle that execute_cycle gives. With link_wait, a read that may wait for
        the link after a reset."""
        addr = address(name, lane)
        window = self.schedule(time_ns, critical)
        if link_wait:
            window = (window[0], window[1] + LINK_WAIT_CYCLES * PCLK_NS)
        if exact and name == "SNAP_DATA":
            if not critical:
                raise ScenarioError(f"{self.name}: exact read at {time_ns:.1f} ns may wait for an "
                                    "earlier access")
            cycle = self.execute_cycle(time_ns)
            frame, phase = self.frame_of_cycle(cycle + LANE_READ_CYCLES)
            if phase < OUTPUT_PHASE:
                frame -= 1
            read = Read(time_ns, addr, mask, frame, frame, cycle=cycle)
        elif exact and name in ("LOOP_POSITION", "LOOP_PHASE"):
            if not critical:
                raise ScenarioError(f"{self.name}: exact read at {time_ns:.1f} ns may wait for an "
                                    "earlier access")
            cycle = self.execute_cycle(time_ns)
            frame, phase = self.frame_of_cycle(cycle)
            if phase >= (POSITION_NEXT_PHASE if name == "LOOP_POSITION" else PHASE_NEXT_PHASE):
                frame += 1
            read = Read(time_ns, addr, mask, frame, frame, cycle=cycle)
        elif exact and name == "LANE_STATE":
            if not critical:
                raise ScenarioError(f"{self.name}: exact read at {time_ns:.1f} ns may wait for an "
                                    "earlier access")
            cycle = self.execute_cycle(time_ns)
            frame, _ = self.frame_of_cycle(cycle)
            read = Read(time_ns, addr, mask, frame, frame, cycle=cycle)
        elif exact:
            if name != "LOOP_STATUS" or mask & ~0x30 or not critical:
                raise ScenarioError(f"{self.name}: exact read at {time_ns:.1f} ns is not a critical "
                                    "read of LOOP_STATUS bits 4 and 5 or of SNAP_DATA")
            cycle = self.execute_cycle(time_ns)
            frame, _ = self.frame_of_cycle(cycle)
            read = Read(time_ns, addr, mask, frame, frame, cycle=cycle)
        elif name in SETTINGS or name in LANE_SETTINGS:
            read = Read(time_ns, addr, mask, 0, 0, fixed=self.register_file.read(addr))
        else:
            first, last = self.window_frames(window, -1, 1)
            read = Read(time_ns, addr, mask, first, last)
        if read.fixed is None:
            for start, end in self.dsp_resets:
                if window[1] >= start and window[0] < end:
                    raise ScenarioError(f"{self.name}: read of {name} meets rst_dsp_n")
        if name == "SNAP_DATA":
            self.lane_accesses.append(LaneAccess(time_ns, lane, window, None, critical, True))
        self.reads.append(read)
        self.event(time_ns, read)
        return window

    def read_at_release(self, time_ns, name, lane=None, mask=MASK32):
        """A read whose setup phase starts while rst_dsp_n is asserted and that waits
        for the link after the release. Its request can leave from the third pclk edge
        after the start of phase 6 of frame 0, and it executes before the end of the
        16th pclk cycle of its access phase, so the model gives its value over the
        frames between. The run stops unless the link is up within nine cycles, so
        that the read is answered. Returns the pclk edge that ends its setup phase."""
        addr = address(name, lane)
        if name in SETTINGS or name in LANE_SETTINGS:
            raise ScenarioError(f"{self.name}: a read of {name} never waits for the link")
        self.schedule(time_ns, True)
        setup = PCLK_OFFSET_NS + PCLK_NS * math.ceil((time_ns - PCLK_OFFSET_NS - EDGE_TOLERANCE_NS) / PCLK_NS)
        access = setup + PCLK_NS
        held = [(start, end) for start, end in self.dsp_resets if start < setup < end]
        if not held:
            raise ScenarioError(f"{self.name}: the read at {time_ns:.1f} ns does not start while "
                                "rst_dsp_n is asserted")
        release = held[0][1]
        grid = next(grid for grid in self.grids if grid.release_ns == release)

        # Count the third pclk edge after the start of phase 6 either way when an
        # edge lies close to it
        ready = self.time(grid.frame, LINK_READY_PHASE)
        after = PCLK_OFFSET_NS + PCLK_NS * (math.floor((ready - PCLK_OFFSET_NS) / PCLK_NS) + 1)
        earliest = after + (COPY_REQUEST_EDGES - 1) * PCLK_NS
        latest = earliest
        if after - ready < EXACT_MARGIN_NS:
            latest += PCLK_NS
        if ready - (after - PCLK_NS) < EXACT_MARGIN_NS:
            earliest -= PCLK_NS
        if latest > access + LINK_HOLD_CYCLES * PCLK_NS:
            raise ScenarioError(f"{self.name}: the read at {time_ns:.1f} ns can find the link down "
                                f"after {LINK_HOLD_CYCLES} cycles and end with PSLVERR")

        # Take the crossed lock and ref_lost from the earliest cycle in which the
        # read can execute, since only rst_ref_n makes the lock fall
        window = (earliest, access + ACCESS_BOUND_CYCLES * PCLK_NS)
        first, last = self.window_frames(window, 0, 0)
        read = Read(time_ns, addr, mask, first, last, cycle=self.first_edge_after(earliest) + EXECUTE_EDGES)
        self.reads.append(read)
        self.event(time_ns, read)
        return access

    def read_cut(self, time_ns, name, length_ns):
        """A read that presetn cuts. presetn is asserted in the middle of the clk_dsp
        cycle that follows the second clk_dsp edge after the pclk edge that ends the
        read's setup phase, once the request toggle has crossed and before the
        clk_dsp side takes it, and held for length_ns. The read has no answer to
        check. Returns the time from that pclk edge to presetn."""
        if name in SETTINGS or name in LANE_SETTINGS or name == "ID":
            raise ScenarioError(f"{self.name}: a cut read of {name} never crosses to clk_dsp")
        window = self.schedule(time_ns, True)
        self.execute_cycle(time_ns)
        toggle = window[0] - ARRIVAL_NS[0] + PCLK_NS
        start = (self.first_edge_after(toggle) + SYNC_STAGES) * PERIOD_NS
        if not CUT_NS[0] <= start - toggle <= CUT_NS[1]:
            raise ScenarioError(f"{self.name}: presetn comes {start - toggle:.2f} ns after the request of the "
                                f"read at {time_ns:.1f} ns toggles")
        self.event(time_ns, f"rd_cut {address(name):03x}")
        self.reset_apb(start, start + length_ns)
        self.apb_free_ns = start + length_ns
        return start - toggle

    def read_error(self, time_ns, addr, lane=None, critical=False):
        """A read that must end with PSLVERR, of an unmapped address or a lane that is not running."""
        window = self.schedule(time_ns, critical)
        if lane is not None:
            self.lane_accesses.append(LaneAccess(time_ns, lane, window, True, critical, True))
        self.event(time_ns, f"rd_err {addr:03x}")
        return window

    def write_error(self, time_ns, addr, value, lane=None, critical=False):
        window = self.schedule(time_ns, critical)
        if lane is not None:
            self.lane_accesses.append(LaneAccess(time_ns, lane, window, True, critical, False))
        self.event(time_ns, f"wr_err {addr:03x} {value:08x}")
        return window

    def settings(self, time_ns, values, group="settings"):
        """Write a list of (register, lane, value) settings in order."""
        for name, lane, value in values:
            self.write(time_ns, name, value, lane, group=group)
            time_ns += 0.1

    def command(self, time_ns, lane, command, frame, note=None):
        """Issue a lane command that acts at a bench frame of the current grid."""
        stamp = self.count(frame)
        self.comment(time_ns, note or f"lane {lane}: {COMMAND_NAMES[command]} at frame {frame} "
                                      f"(stamp {stamp:08x})")
        self.write(time_ns, "LANE_STAMP", stamp, lane)
        self.write(time_ns + 0.1, "LANE_CMD", command, lane)
        return stamp

    # Stimulus

    def reference(self, first_frame, carrier=3):
        """The modulator starts sending in a frame, with a sample of one carrier first."""
        first = self.cycle(first_frame) // 3
        first += (carrier - first) % 4
        self.ref_on.append((first, self.ref_cycles))
        for index, transmit in enumerate(self.transmit):
            transmit.silence(0, first // 4 + (1 if index < carrier else 0))

    def quiet(self, first_cycle, last_cycle):
        """ref_valid low in these clk_ref cycles, whatever is transmitted."""
        self.ref_quiet.append((first_cycle, last_cycle))

    def carrier_gap(self, carrier, first_index, count):
        self.transmit[carrier].silence(first_index, count)

    def wrong_carrier(self, cycle):
        self.ref_wrong[cycle] = True

    def tone(self, carrier, first_index, count):
        """A full-scale tone on one carrier's transmit samples from an index on."""
        self.transmit[carrier].tone(first_index, count, self.seed * 256 + carrier)

    def impulse(self, lane, frame):
        """A received sample at full scale against the echo."""
        self.impulses.add((frame, lane))

    def inputs(self, lane, first_frame, last_frame, present=True):
        for frame in range(max(first_frame, 0), min(last_frame + 1, self.frames)):
            self.present[frame][lane] = present

    def receive(self, lane, frame, value):
        """A received sample that replaces the echo in a frame, for a set difference."""
        self.received[(frame, lane)] = value

    def echo(self, lane, magnitude, angle, delay, doppler=0, noise=24):
        self.echoes[lane] = (magnitude, angle, delay, doppler, noise)

    def echo_from(self, frame, lane, magnitude, angle, delay, doppler=0, noise=24, rate=0, lag=None):
        """A new echo of a lane from a frame on, whose delay grows by rate 16.16
        samples a frame from that frame, with noise of its own. With a lag, the
        delay follows that 16.16 LOOP_LAG instead of the run's own."""
        self.echo_segments.append((frame, lane, (magnitude, angle, delay, doppler, noise), rate, lag))

    def ref_word(self, cycle):
        if not any(first <= cycle < last for first, last in self.ref_on):
            return 0
        if any(first <= cycle < last for first, last in self.ref_quiet):
            return 0
        carrier = cycle % 4
        index = cycle // 4
        if not self.transmit[carrier].active(index):
            return 0
        if cycle in self.ref_wrong:
            carrier = (carrier + 1) % 4
        return 1 << 26 | carrier << 24 | pack24(self.transmit[cycle % 4].sample(index))

    # Model

    def build_reference(self):
        self.ref_words = [self.ref_word(cycle) for cycle in range(self.ref_cycles)]
        resets = [(start / PERIOD_NS, end / PERIOD_NS) for start, end in self.ref_resets]
        self.ref = RefInput(self.ref_words, resets, self.ref_cycles + 8, self.faults)

    def nominal_delay(self, lane, frame):
        """16.16 echo delay that puts the echo at the lane's read position in a frame,
        for the lag and seed of the first lock."""
        epoch = self.ref.epochs[0]
        _, slot, _, _ = self.ref.crossed(self.cycle(frame - 1, 8))
        index_offset = (epoch.lock_cycle - 1 - epoch.carrier) // 4
        cycle = self.cycle(frame - 1, 7)
        position = ((2 * cycle - 1 - 6 * lane) << 16) // 24
        return position - ((slot + index_offset) << 16) + self.echo_lag

    def build_inputs(self, delay_frame):
        echoes = []
        for lane in range(LANES):
            if self.echoes[lane] is None:
                echoes.append(None)
                continue
            magnitude, angle, slots, doppler, noise = self.echoes[lane]
            delay = self.nominal_delay(lane, delay_frame) + int(slots * 65536)
            echoes.append(Echo(self.transmit[lane], lane, gain(magnitude, angle), delay, doppler,
                               noise, self.seed * 64 + lane))
        segments = []
        for index, (first, lane, (magnitude, angle, slots, doppler, noise), rate, lag) in \
                enumerate(sorted(self.echo_segments, key=lambda segment: segment[0])):
            delay = self.nominal_delay(lane, delay_frame) + int(slots * 65536)
            if lag is not None:
                delay += lag - self.echo_lag
            segments.append((first, lane, Echo(self.transmit[lane], lane, gain(magnitude, angle), delay,
                                               doppler, noise, self.seed * 64 + 32 * (index + 1) + lane,
                                               rate, self.cycle(first, 7))))
        self.inputs_data = []
        for frame in range(self.frames):
            row = []
            for lane in range(LANES):
                echo = echoes[lane]
                for first, segment_lane, segment_echo in segments:
                    if segment_lane == lane and first <= frame:
                        echo = segment_echo
                value = None
                in_reset = any(first <= frame < end for first, end in self.reset_regions)
                if self.present[frame][lane] and echo is not None and not in_reset:
                    echo.offset = 0
                    for first, last, change_lane, offset in self.echo_changes:
                        if change_lane == lane and first <= frame <= last:
                            echo.offset = offset
                    echo.impulse = (frame, lane) in self.impulses
                    value = echo.sample(self.cycle(frame, 7))
                    value = self.received.get((frame, lane), value)
                row.append(value)
            self.inputs_data.append(row)

    def settings_copy(self, grid):
        """Frame from which the model holds the settings that the clk_dsp side takes
        after the rst_dsp_n release of a grid, the settings it holds before, the
        copy, and the time by which a write is in the copy. The copy holds the
        register file as it stands when the request toggles, so a write that
        lands after the release and before that is in it too. The snapshot and
        power addresses travel with each read, so they are the register file's
        from the release on."""
        ready = self.time(grid.frame, LINK_READY_PHASE)
        request = ready + (COPY_REQUEST_EDGES - 1) * PCLK_NS
        earliest = request + (COPY_EDGES - 1) * PERIOD_NS
        latest = ready + COPY_REQUEST_EDGES * PCLK_NS + COPY_EDGES * PERIOD_NS
        if earliest <= self.time(grid.frame, SAMPLE_PHASE):
            raise ScenarioError(f"{self.name}: the settings copy after the release at {grid.release_ns:.1f} ns "
                                f"can come by phase 8 of frame {grid.frame}")
        if latest >= self.time(grid.frame + COPY_FRAMES - 1, SAMPLE_PHASE):
            raise ScenarioError(f"{self.name}: the settings copy after the release at {grid.release_ns:.1f} ns "
                                f"can come at or after phase 8 of frame {grid.frame + COPY_FRAMES - 1}")
        for start, end in self.apb_resets:
            if start < latest and end > grid.release_ns:
                raise ScenarioError(f"{self.name}: presetn meets the settings copy after the release "
                                    f"at {grid.release_ns:.1f} ns")
        for changed, _ in self.file_history:
            if request < changed <= request + 2 * PCLK_NS:
                raise ScenarioError(f"{self.name}: a settings write at {changed:.1f} ns may or may not be "
                                    f"in the settings copy after the release at {grid.release_ns:.1f} ns")
        held = Settings()
        copy = self.settings_at(request)
        held.snap_addr = list(copy.snap_addr)
        held.power_addr = copy.power_addr
        if self.faults is not None and self.faults.settings_at_release:
            copy = self.settings_at(grid.release_ns)
            return grid.frame, copy, copy, request
        return grid.frame + COPY_FRAMES, held, copy, request

    def simulate(self, choice):
        """Run the model once; choice maps an action group to 'first' or 'last'."""
        model = PccModel(self.ref, self.taps, self.faults, self.observer, self.tap_observer)
        grid = self.grids[0]
        copy_frame, held, copy, request = self.settings_copy(grid)
        model.reset_dsp(grid.frame, grid.cycle, held)
        by_frame = {}
        for action in self.actions:
            frame = action.last if choice.get(action.group) == "last" else action.first
            by_frame.setdefault(frame, []).append(action)
        outputs = []
        run_flags = []
        reset_frames = []
        read_values = [dict() for _ in self.reads]
        reads_by_frame = {}
        for index, read in enumerate(self.reads):
            if read.fixed is None:
                for frame in range(read.first, read.last + 1):
                    reads_by_frame.setdefault(frame, []).append(index)
        armed = {}
        reset_regions = [(first + 1, end) for first, end in self.reset_regions]
        close = []
        for frame in range(self.frames):
            grid = [g for g in self.grids if g.frame == frame]
            if grid:
                close += model.close_crossings
                copy_frame, held, copy, request = self.settings_copy(grid[0])
                model.reset_dsp(frame, grid[0].cycle, held)
            if any(first <= frame < end for first, end in reset_regions):
                outputs.append([None] * LANES)
                run_flags.append([True] * LANES)
                reset_frames.append([False] * LANES)
                continue
            if frame == copy_frame:
                model.settings = copy.copy()
            for action in by_frame.get(frame, []):
                if action.kind == "settings" and frame < copy_frame:
                    # A write that the copy holds acts with the copy
                    if action.arguments[1] <= request:
                        continue
                    raise ScenarioError(f"{self.name}: a settings write acts in frame {frame}, before the "
                                        f"clk_dsp side takes the settings in frame {copy_frame}")
                self.apply(model, action, frame, armed)
            results = model.step(frame, self.inputs_data[frame])
            outputs.append(results)
            run_flags.append([model.run[lane][frame] for lane in range(LANES)])
            reset_frames.append([model.last_reset_frame[lane] == frame for lane in range(LANES)])
            for index in reads_by_frame.get(frame, []):
                read_values[index][frame] = model.read_register(self.reads[index].addr,
                                                                self.reads[index].cycle)
        self.close_crossings = close + model.close_crossings
        return outputs, run_flags, reset_frames, read_values, armed, model

    def apply(self, model, action, frame, armed):
        kind = action.kind
        arguments = action.arguments
        if kind == "settings":
            model.settings = arguments[0].copy()
        elif kind == "stamp":
            model.write_stamp(*arguments)
        elif kind == "command":
            model.write_command(*arguments)
        elif kind == "count":
            model.load_frame_count(frame, arguments[0])
        elif kind == "clear_status":
            model.clear_status(*arguments)
        elif kind == "clear_late":
            model.clear_late(arguments[0])
        elif kind == "arm":
            lane, time_ns = arguments
            running = model.run[lane][frame] and model.last_reset_frame[lane] != frame - 1
            armed[time_ns] = running
            if running:
                model.arm_snapshot(lane)

    def settings_at(self, time_ns):
        """Register file contents at a time, for the copy taken after rst_dsp_n."""
        settings = self.file_history[0][1]
        for changed, contents in self.file_history:
            if changed <= time_ns:
                settings = contents
        return settings

    # Files

    def lane_status(self, lane, time_ns, run_flags, reset_frames):
        frame, phase = self.frame_at(time_ns)
        if frame is None or frame >= self.frames:
            raise ScenarioError(f"{self.name}: lane access at {time_ns:.1f} ns outside the run")
        return self.frame_status(lane, frame, phase, run_flags, reset_frames)

    def cycle_status(self, lane, cycle, run_flags, reset_frames, where):
        frame, phase = self.frame_of_cycle(cycle)
        if frame is None or frame >= self.frames:
            raise ScenarioError(f"{where} executes in cycle {cycle}, outside the run")
        return self.frame_status(lane, frame, phase, run_flags, reset_frames)

    def frame_status(self, lane, frame, phase, run_flags, reset_frames):
        """Lane state for the bridge in one phase of a frame. A lane reset at frame F
        closes the lane for the whole of frame F - 1, phases 10 and 11 included,
        although rst_lane_n is low only in phases 0 to 7."""
        if reset_frames[frame][lane]:
            # The fault opens the lane in phase 10, when its own reset has ended
            if self.faults is None or not self.faults.reset_frame_open_late or phase < 10:
                return "reset"
        return "running" if run_flags[frame][lane] else "stopped"

    def acknowledge_cycles(self, cycle):
        """Cycles in which the lane can acknowledge a snapshot read that executes in a
        cycle: one more when a capture write may take the SRAM's cycle first."""
        taken = cycle + LANE_READ_CYCLES
        cycles = [taken + LANE_ACK_CYCLES]
        if self.frame_of_cycle(taken)[1] == OUTPUT_PHASE:
            cycles.append(taken + LANE_ACK_CYCLES + 1)
        return cycles

    def executed_status(self, access, run_flags, reset_frames, where):
        """Lane state in the clk_dsp cycle in which a lane access executes. The bridge
        takes the access in that cycle, so this state decides its outcome."""
        if self.faults is not None and self.faults.lane_state_at_arrival:
            return self.lane_status(access.lane, access.window[0], run_flags, reset_frames)
        if not access.critical:
            raise ScenarioError(f"{where} meets the lane in transition and may wait for an "
                                "earlier access")
        link_ns = LINK_WAIT_CYCLES * PCLK_NS
        for start, end in self.dsp_resets + self.apb_resets:
            if access.window[1] >= start and access.time_ns < end + link_ns:
                raise ScenarioError(f"{where} meets the lane in transition and may wait for the "
                                    "link after a reset")
        cycle = self.execute_cycle(access.time_ns)
        state = self.cycle_status(access.lane, cycle, run_flags, reset_frames, where)
        if state != "running":
            return state

        # End a read that still waits for its acknowledge when the reset frame begins
        if access.read:
            if self.faults is not None and self.faults.read_in_flight_kept:
                return state
            ended = {self.cycle_status(access.lane, ack, run_flags, reset_frames, where) == "reset"
                     for ack in self.acknowledge_cycles(cycle)}
            if len(ended) != 1:
                raise ScenarioError(f"{where} executes in cycle {cycle}, and a capture write "
                                    "decides whether the lane's reset frame comes before its "
                                    "acknowledge")
            return "reset" if ended.pop() else state

        # Refuse an arm that reaches the lane just before its reset frame
        for later in range(cycle + 1, cycle + ARM_RESET_CYCLES + 1):
            if self.cycle_status(access.lane, later, run_flags, reset_frames, where) == "reset":
                raise ScenarioError(f"{where} executes in cycle {cycle}, and the lane's reset "
                                    "frame follows before the model can place the arm")
        return state

    def finish(self, out_root, variants=True, delay_frame=None, extra=None, write=True):
        self.build_reference()
        for cycle in self.expected_falls:
            if cycle not in self.ref.lock_falls:
                raise ScenarioError(f"{self.name}: the crossed lock does not fall in cycle {cycle} "
                                    f"(falls in {self.ref.lock_falls})")
        self.build_inputs(delay_frame)
        outputs, run_flags, reset_frames, read_values, armed, model = self.simulate({})
        expected = self.expected_words(outputs)
        if self.close_crossings:
            raise ScenarioError(f"{self.name}: the crossed reference count or lock changes close "
                                f"to the sampling phase for frames {self.close_crossings[:8]}")

        # Every uncertain access at its latest frame gives the same results
        checked_groups = []
        if variants:
            for group in sorted({action.group for action in self.actions
                                 if action.first != action.last}):
                other = self.simulate({group: "last"})
                if self.expected_words(other[0]) != expected:
                    frame = next(index for index, (a, b) in
                                 enumerate(zip(self.expected_words(other[0]), expected)) if a != b)
                    raise ScenarioError(f"{self.name}: outputs depend on when group {group} "
                                        f"arrives (first difference in frame {frame})")
                for index, read in enumerate(self.reads):
                    if other[3][index] != read_values[index]:
                        raise ScenarioError(f"{self.name}: read at {read.time_ns:.1f} ns depends "
                                            f"on when group {group} arrives")
                checked_groups.append(group)
        self.checked_groups = checked_groups

        # Reads must give one value over their whole window
        for index, read in enumerate(self.reads):
            if read.fixed is not None:
                read.expect = read.fixed & read.mask
                continue
            values = {value & read.mask for value in read_values[index].values()}
            if len(values) != 1:
                raise ScenarioError(f"{self.name}: read of 0x{read.addr:03x} at {read.time_ns:.1f} ns "
                                    f"sees {sorted(values)} over frames {read.first} to {read.last}")
            read.expect = values.pop()

        # Lane accesses see one lane state over their whole window, or else the
        # state of the cycle in which they execute
        executed = []
        for access in self.lane_accesses:
            states = {self.lane_status(access.lane, time, run_flags, reset_frames)
                      for time in self.sample_times(access.window)}
            where = f"{self.name}: lane {access.lane} access at {access.time_ns:.1f} ns"
            if len({state == "running" for state in states}) != 1:
                state = self.executed_status(access, run_flags, reset_frames, where)
                executed.append((access, state))
                states = {state}
            running = "running" in states
            if access.expect_error and running:
                raise ScenarioError(f"{where} expects PSLVERR but the lane runs")
            if not access.expect_error and not running:
                raise ScenarioError(f"{where} would end with PSLVERR ({sorted(states)})")
        for time_ns, running in armed.items():
            if not running:
                raise ScenarioError(f"{self.name}: snapshot arm at {time_ns:.1f} ns meets a stopped lane")

        self.executed_accesses = executed
        self.outputs = outputs
        self.run_flags = run_flags
        self.expected = expected
        self.model = model
        self.stops = self.stop_intervals(run_flags)
        for lane, grid_frame in self.first_valid_checks:
            first = next((frame for frame in range(grid_frame, self.frames) if expected[frame][lane]), None)
            if first is None:
                raise ScenarioError(f"{self.name}: lane {lane} gives no output after frame {grid_frame}")
            self.event(self.time(grid_frame), f"first_valid {lane} {grid_frame} {first}")
        if self.before_write is not None:
            self.before_write(self)
        # A run with a deliberate fault is written to see the bench fail, so its
        # cases are not held to their plans
        if any(vars(self.faults or Faults()).values()):
            self.case_notes = [f"{check.__name__} not run, deliberate fault" for check in self.case_checks]
        else:
            self.case_notes = [check(self) for check in self.case_checks]
        if write:
            self.write_files(out_root, extra)

    def sample_times(self, window):
        step = PERIOD_NS / 2
        time = window[0]
        while time < window[1]:
            yield time
            time += step
        yield window[1]

    def expected_words(self, outputs):
        words = []
        for frame, results in enumerate(outputs):
            row = []
            for lane in range(LANES):
                result = results[lane]
                if frame in self.unchecked:
                    row.append(None)
                elif result is None:
                    row.append(0)
                else:
                    row.append(1 << 24 | pack24(result.residual))
            words.append(row)
        return words

    def stop_intervals(self, run_flags):
        intervals = []
        for lane in range(LANES):
            frame = 0
            while frame < self.frames:
                if run_flags[frame][lane]:
                    frame += 1
                    continue
                start = frame
                while frame < self.frames and not run_flags[frame][lane]:
                    frame += 1
                intervals.append((lane, start, frame))
        return intervals

    def write_files(self, out_root, extra):
        folder = pathlib.Path(out_root) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = (f"// Generated by {GENERATOR} from the reference model; do not edit.\n"
                  f"// {self.settings_line()}\n")

        with open(folder / "ref.hex", "w") as handle:
            handle.write(header)
            handle.write("// {valid, carrier[1:0], data[23:0]} from each clk_ref edge\n")
            last = max((index for index, word in enumerate(self.ref_words) if word), default=0)
            for word in self.ref_words[:last + 1]:
                handle.write(f"{word:07x}\n")

        # A run with trim_idle leaves out the rows after its last input and
        # output, which the bench takes as frames with neither
        inputs = self.inputs_data
        expected = self.expected
        if self.trim_idle:
            inputs = inputs[:1 + max((frame for frame, row in enumerate(inputs) if any(row)), default=0)]
            expected = expected[:1 + max((frame for frame, row in enumerate(expected) if any(row)), default=0)]
            if any(word is None for row in self.expected[len(expected):] for word in row):
                raise ScenarioError(f"{self.name}: an unchecked frame follows the last output")

        with open(folder / "lanes_in.hex", "w") as handle:
            handle.write(header)
            handle.write("// lanes 0 to 3, {valid, data[23:0]} in phase 7 of each frame\n")
            for row in inputs:
                handle.write(" ".join("0000000" if value is None else f"{1 << 24 | pack24(value):07x}"
                                      for value in row) + "\n")

        self.write_outputs(folder / "lanes_out.hex", expected, header)
        if extra:
            for name, words in extra.items():
                self.write_outputs(folder / name, words, header)

        # Restart events for the figures
        for lane, start, end in self.stops:
            first = start
            while first < end and self.expected[first][lane]:
                first += 1
            if end < self.frames:
                self.event(self.time(start) - 0.2, f"restart {lane} {end}")
            if first < end:
                self.event(self.time(start) - 0.1, f"lane_stopped {lane} {first} {end - 1}")
            for frame in range(first, end):
                if self.expected[frame][lane]:
                    raise ScenarioError(f"{self.name}: lane {lane} has output in stopped frame {frame}")

        # Refills and the final drift, for the drift figures
        if self.refill_events:
            for lane, frame, drift in self.model.refills:
                self.event(self.time(frame) - 0.3, f"refill {lane} {frame} {drift & MASK32:08x}")
            self.event(self.time(self.frames), f"drift {self.model.drift & MASK32:08x}")

        self.event(self.time(self.frames) + PERIOD_NS, "end")
        events = sorted(self.events, key=lambda item: (item[0], item[1]))
        with open(folder / "events.txt", "w") as handle:
            handle.write(f"# Generated by {GENERATOR} from the reference model; do not edit.\n")
            handle.write(f"# {self.settings_line()}\n")
            if self.description:
                for line in self.description.strip().splitlines():
                    handle.write(f"# {line}\n")
            for time_ns, _, text in events:
                if isinstance(text, Read):
                    text = f"rd {text.addr:03x} {text.expect:08x} {text.mask:08x}"
                if text.startswith("# "):
                    handle.write(f"{text}\n")
                else:
                    handle.write(f"{time_ns:.3f} {text}\n")

    def settings_line(self):
        faults = [name for name, value in vars(self.faults or Faults()).items() if value]
        period = "" if PERIOD_NS == BASE_PERIOD_NS else f", clk_dsp period {PERIOD_NS} ns"
        words = pcc_model.WINDOW_WORDS
        window = "" if words == BASE_WINDOW_WORDS else f", window {words} words"
        return (f"TAPS = {self.taps}{window}{period}"
                + "".join(f", deliberate fault {name}" for name in faults))

    def write_outputs(self, path, words, header):
        with open(path, "w") as handle:
            handle.write(header)
            handle.write("// lanes 0 to 3, {valid, data[23:0]} in phase 4 of each frame; "
                         "x is not checked\n")
            for row in words:
                handle.write(" ".join("xxxxxxx" if word is None else f"{word:07x}" for word in row)
                             + "\n")
