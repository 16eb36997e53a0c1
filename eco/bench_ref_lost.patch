--- a/model/README.rst
+++ b/model/README.rst
@@ -34,7 +34,7 @@
    * - ``stimulus.py``
      - transmit signals and received echoes, from a fixed integer generator
    * - ``generate.py``
-     - the ten testbench runs
+     - the eleven testbench runs
    * - ``test_model.py``
      - the self-tests
    * - ``make_sine_rom.py``
@@ -153,6 +153,40 @@
 frame, so no read of them can be certain, and the ``apb`` run reads them
 with mask 0 and checks only that the access completes without PSLVERR.
 
+``ref_lost`` (bit 5 of ``LOOP_STATUS``) is set at the end of the cycle in
+which the crossed lock reads 0 after reading 1, and the crossed lock falls
+only when ``rst_ref_n`` is asserted. It reads 0 from the cycle that starts at
+the second ``clk_dsp`` edge after the assertion. A W1C write clears the bit
+unless a fall comes in the cycle in which the write executes, and
+``rst_dsp_n`` clears it. The model stops if the lock falls in the first frame
+after ``rst_dsp_n``, where the crossed lock is not yet reported. Every run
+other than ``ref_lost`` reads ``LOOP_STATUS`` with bit 5 masked off.
+
+Exact accesses
+--------------
+
+The ``ref_lost`` run needs the ``clk_dsp`` cycle in which a ``LOOP_STATUS``
+access executes, and takes it from the bridge. The request toggles at the
+``pclk`` edge that ends the setup phase, crosses two flip-flops on
+``clk_dsp``, is held pending for one cycle and starts, and the access executes
+in the next cycle. This is the third cycle after the first ``clk_dsp`` edge
+that follows the toggle (``EXECUTE_EDGES`` in ``scenario.py``). It ends 55 to
+64 ns after the ``pclk`` edge that starts the setup phase, inside the arrival
+window above. The generator uses it only for an access that waits for no
+other, and refuses one whose toggle lies within 1 ns of a ``clk_dsp`` edge.
+
+An exact read checks the crossed lock and ``ref_lost`` (mask ``0x30``) in
+that cycle. An exact write clears ``ref_lost`` in that cycle, and is applied
+to the other bits at the start of its frame. ``lose_lock`` in
+``generate.py`` asserts ``rst_ref_n`` 0.37 cycles after a ``clk_dsp`` edge so
+that the crossed lock falls in the cycle that the run names, and the
+generator stops if the model's fall is in another cycle.
+
+A read that starts in the first ``pclk`` cycle after ``presetn`` or
+``rst_dsp_n`` waits for the link. Its window is ten ``pclk`` cycles longer
+(``LINK_WAIT_CYCLES``), and its mask keeps only bits that stay fixed well
+beyond that.
+
 Runs
 ----
 
@@ -225,6 +259,15 @@
      - a step in lane 0 from sample 411 with loop gains of 32767;
        ``lanes_out_nostep.hex`` holds the run without the step, and lane 1
        first differs 20 cycles after lane 0's residual
+   * - ``ref_lost``
+     - 345
+     - ``rst_ref_n`` alone in mid-traffic with a read in the cycle of the
+       fall, ``ref_lost`` kept by a W1C write of every other bit and cleared
+       by its own; W1C writes in the cycle after a fall, which clears the
+       bit, and in the cycle of a fall, which does not; ``presetn`` alone,
+       which keeps it, then ``rst_dsp_n``, which clears it and takes the
+       reset settings; a ``LOOP_STATUS`` read in the first ``pclk`` cycle
+       after each reset
 
 ``python3 model/stop_restart.py`` reads the stop and restart commands of
 ``workload`` (or of the ``events.txt`` that you name), and gives per lane
@@ -278,8 +321,10 @@
 reports both, and it fails if a test fails as written or passes with its
 fault. It also runs the model's guard on a good run, which must pass, and on
 a bad one, which must stop: a ``rst_ref_n`` pulse of 30 ns (a new lock that
-overwrites words a lane still reads). The tests use the package's ``TAPS``
-unless they name a tap count.
+overwrites words a lane still reads). Two guards cover the exact accesses:
+a read whose request toggles 0.63 ns from a ``clk_dsp`` edge, and a
+``rst_ref_n`` asserted one cycle later than the run expects its fall. The
+tests use the package's ``TAPS`` unless they name a tap count.
 
 .. list-table::
    :header-rows: 1
@@ -318,6 +363,11 @@
        when ``window_ok`` falls, and stays 0 after a W1C write while the
        check keeps failing
      - the bit is set in every frame in which the check fails
+   * - ``test_ref_lost``
+     - ``ref_lost`` reads 1 from the cycle after a fall of the crossed lock,
+       is kept by a W1C write in the cycle of the fall, is cleared by one in
+       the next cycle, and is cleared by ``rst_dsp_n``
+     - a W1C write in the cycle of a fall wins
 
 Results
 -------
--- a/model/generate.py
+++ b/model/generate.py
@@ -9,8 +9,8 @@
 
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
-from pcc_model import (COMMAND_RESET, COMMAND_RESTART, COMMAND_STOP, LANES, Faults, ModelError,
-                       address, check_taps, package_taps)
+from pcc_model import (COMMAND_RESET, COMMAND_RESTART, COMMAND_STOP, LANES, SYNC_STAGES, Faults,
+                       ModelError, address, check_taps, package_taps)
 from scenario import (ARRIVAL_NS, LANE_RESET_PHASES, PCLK_NS, PCLK_OFFSET_NS, PERIOD_NS, Run,
                       ScenarioError)
 
@@ -578,6 +578,112 @@
     return run, {"delay_frame": 100}
 
 
+# The crossed lock falls in these phases, clear of the loop's sampling in phase 8
+FALL_PHASES = (0, 1, 2, 3)
+
+
+def exact_request(run, after_ns, fall_offset=0):
+    """The first request time from a time on whose access executes in a known
+    clk_dsp cycle, with that cycle plus fall_offset, if given, in one of FALL_PHASES."""
+    edge = pclk_edge_between(after_ns, math.inf)
+    while True:
+        at = edge - 0.25
+        edge += PCLK_NS
+        try:
+            cycle = run.execute_cycle(at)
+        except ScenarioError:
+            continue
+        if fall_offset is None or run.frame_of_cycle(cycle + fall_offset)[1] in FALL_PHASES:
+            return at, cycle
+
+
+def lose_lock(run, cycle, carrier):
+    """Assert rst_ref_n alone so that the crossed lock falls in a clk_dsp cycle, and
+    restart the reference with a carrier; returns the release time and the seed frame."""
+    assert_time = (cycle - SYNC_STAGES + 0.5 + 0.37) * PERIOD_NS
+    run.expect_fall(cycle)
+    release_cycle = math.floor((assert_time + 1500.0) / PERIOD_NS / 3)
+    release_time = (3 * release_cycle + 1 + 1.4) * PERIOD_NS
+    run.reset_ref(assert_time, release_time)
+    first_edge = math.floor((release_time / PERIOD_NS - 1) / 3) + 1
+    resume = first_edge + 6
+    resume += (carrier - resume) % 4
+    run.quiet(release_cycle - 2, resume)
+    seed_frame, _ = run.frame_at((3 * resume + 1) * PERIOD_NS)
+    return release_time, seed_frame
+
+
+def ref_lost(taps, frames=345):
+    run = Run("ref_lost", frames, taps=taps, description="""
+LOOP_STATUS bit 5, ref_lost. rst_ref_n alone in mid-traffic makes the crossed
+lock fall and sets the bit, which stays set after the release and through a
+write of 1 to every other bit, and is cleared by a write of 1 to bit 5. The
+lanes keep their coefficients and are bit-exact again after the loop seeds.
+An access executes in the third clk_dsp cycle after the first clk_dsp edge
+that follows the pclk edge ending its setup phase. Exact accesses use this
+cycle: a read in the cycle of a fall sees neither the lock nor ref_lost, a
+W1C write in the cycle after a fall clears the bit, and one in the cycle of a
+fall leaves it set. presetn alone leaves the bit set, and rst_dsp_n clears
+it. A LOOP_STATUS read starts in the first pclk cycle after each reset.
+rst_dsp_n follows presetn, so it copies the reset settings and the loop stays
+off to the end.
+""")
+    start(run)
+
+    # Lock lost in mid-traffic
+    at, cycle = exact_request(run, run.time(90))
+    run.comment(at, f"rst_ref_n alone; the crossed lock falls in cycle {cycle}, in which this read "
+                    "executes")
+    run.read(at, "LOOP_STATUS", mask=0x30, critical=True, exact=True)
+    release, seed_frame = lose_lock(run, cycle, carrier=2)
+    run.comment(release + 0.3, "access in the first pclk cycle after rst_ref_n rises")
+    run.read(release + 0.3, "LOOP_STATUS", mask=0x3F, critical=True)
+    run.comment(run.time(seed_frame + 48), "the loop runs again and ref_lost is still set")
+    run.read(run.time(seed_frame + 48), "LOOP_STATUS", mask=0x3F)
+    run.comment(run.time(seed_frame + 52), "W1C of every bit but ref_lost")
+    run.write(run.time(seed_frame + 52), "LOOP_STATUS", 0xFFFF_FFDF)
+    run.read(run.time(seed_frame + 56), "LOOP_STATUS", mask=0x3F)
+    run.comment(run.time(seed_frame + 60), "W1C of ref_lost")
+    run.write(run.time(seed_frame + 60), "LOOP_STATUS", 0x20)
+    run.read(run.time(seed_frame + 64), "LOOP_STATUS", mask=0x3F)
+
+    # Clear in the cycle after a fall
+    at, cycle = exact_request(run, run.time(seed_frame + 70), fall_offset=-1)
+    run.comment(at, f"the crossed lock falls in cycle {cycle - 1}, and this W1C of ref_lost "
+                    f"executes in cycle {cycle}")
+    run.write(at, "LOOP_STATUS", 0x20, critical=True, exact=True)
+    release, seed_frame = lose_lock(run, cycle - 1, carrier=1)
+    read_at, _ = exact_request(run, at + 400.0, fall_offset=None)
+    run.read(read_at, "LOOP_STATUS", mask=0x30, critical=True, exact=True)
+
+    # Clear in the cycle of a fall
+    at, cycle = exact_request(run, run.time(seed_frame + 10))
+    run.comment(at, f"the crossed lock falls in cycle {cycle}, in which this W1C of ref_lost "
+                    "executes")
+    run.write(at, "LOOP_STATUS", 0x20, critical=True, exact=True)
+    release, seed_frame = lose_lock(run, cycle, carrier=3)
+    read_at, _ = exact_request(run, at + 400.0, fall_offset=None)
+    run.read(read_at, "LOOP_STATUS", mask=0x30, critical=True, exact=True)
+    run.comment(run.time(seed_frame + 48), "the loop runs again and ref_lost is still set")
+    run.read(run.time(seed_frame + 48), "LOOP_STATUS", mask=0x3F)
+
+    # presetn alone
+    assert_time = run.time(seed_frame + 50, 5, 0.2)
+    release = assert_time + 1003.0
+    run.comment(assert_time, "presetn alone, which leaves ref_lost set")
+    run.reset_apb(assert_time, release)
+    run.comment(release + 0.2, "access in the first pclk cycle after presetn rises")
+    run.read(release + 0.2, "LOOP_STATUS", mask=0x3F, critical=True, link_wait=True)
+
+    # rst_dsp_n alone
+    run.reset_dsp(seed_frame + 70, 1500.0)
+    release = run.grids[-1].release_ns
+    run.comment(release + 0.3, "access in the first pclk cycle after rst_dsp_n rises, which has "
+                               "cleared ref_lost")
+    run.read(release + 0.3, "LOOP_STATUS", mask=0x2C, critical=True, link_wait=True)
+    return run, {"delay_frame": 70}
+
+
 RUNS = {
     "workload": workload,
     "reset_dsp": reset_dsp,
@@ -589,6 +695,7 @@
     "apb": apb,
     "stamps": stamps,
     "latency": latency,
+    "ref_lost": ref_lost,
 }
 
 
--- a/model/pcc_model.py
+++ b/model/pcc_model.py
@@ -153,6 +153,7 @@
         self.unsigned_stamps = False
         self.update_from_line = False
         self.window_error_level = False
+        self.ref_lost_clear_wins = False
         for name, value in flags.items():
             if not hasattr(self, name):
                 raise ValueError(f"unknown fault {name}")
@@ -266,6 +267,7 @@
         self.slot = [0] * cycles
         self.epoch_of = [-1] * cycles
         self.simulate()
+        self.lock_falls = self.find_lock_falls()
 
     def reset_at_edge(self, cycle):
         """Assertion time of the reset that holds the registers at an edge, or None."""
@@ -335,6 +337,15 @@
     def order_errors_between(self, start, end):
         return any(start < time <= end for time in self.order_errors)
 
+    def find_lock_falls(self):
+        """clk_dsp cycles in which the crossed lock reads 0 after 1 in the cycle before."""
+        falls = []
+        for assert_time, _, _ in self.resets:
+            cycle = math.ceil(assert_time - 0.5 + SYNC_STAGES - 1)
+            if cycle > 0 and self.crossed(cycle - 1)[0] and not self.crossed(cycle)[0]:
+                falls.append(cycle)
+        return falls
+
     def read(self, number, lane, slot, start, end):
         """Window word of an absolute slot, or None if the SRAM may not hold it."""
         epoch = self.epochs[number]
@@ -436,6 +447,7 @@
         self.window_ok = False
         self.window_error = False
         self.order_clear_time = cycle + 0.5
+        self.lost_clear_cycle = cycle
         self.last_reset_frame = [None] * LANES
         self.locked = 0
         self.slot16 = 0
@@ -453,6 +465,13 @@
         self.frame = frame - 1
         self.close_crossings = []
 
+        # The crossed lock reads 0 until the frame phase has settled, so a fall in
+        # the first frame may not set ref_lost
+        for fall in self.ref.lock_falls:
+            if cycle <= fall < cycle + FRAME_CYCLES:
+                raise ModelError(f"the reference lock falls in cycle {fall}, in the first frame "
+                                 f"after rst_dsp_n, where ref_lost is left open")
+
     # Frame timing
 
     def cycle_of(self, frame, phase=0):
@@ -474,11 +493,22 @@
         command &= 3
         self.pending_command[lane] = (command, self.stamp[lane]) if command else None
 
-    def clear_status(self, bits):
+    def clear_status(self, bits, cycle=None):
+        """W1C write to LOOP_STATUS at the next frame start, or in a known clk_dsp cycle."""
         if bits & 4:
             self.window_error = False
         if bits & 8:
             self.order_clear_time = self.cycle_of(self.frame + 1) + 0.5
+        if bits & 0x20:
+            self.lost_clear_cycle = self.cycle_of(self.frame + 1) if cycle is None else cycle
+
+    def ref_lost(self, cycle):
+        """ref_lost as an access executed in a clk_dsp cycle reads it. A fall of the crossed
+        lock in the cycle of the clear wins over the clear."""
+        first = self.lost_clear_cycle
+        if self.faults.ref_lost_clear_wins:
+            first += 1
+        return any(first <= fall < cycle for fall in self.ref.lock_falls)
 
     def clear_late(self, bits):
         self.late &= ~bits & 0xF
@@ -798,7 +828,9 @@
 
     # Register reads at the end of the current frame
 
-    def read_register(self, addr):
+    def read_register(self, addr, cycle=None):
+        """Value at the end of the current frame. A read that gives its clk_dsp cycle
+        also gets the crossed lock and ref_lost of that cycle."""
         lane_index = None
         offset = addr
         if 0x100 <= addr < 0x100 + LANES * LANE_STRIDE:
@@ -813,8 +845,10 @@
         if addr == REGISTERS["LOOP_STATUS"]:
             end = self.cycle_of(self.frame + 1) + 0.5
             order = self.ref.order_errors_between(self.order_clear_time, end)
+            locked = self.locked if cycle is None else self.ref.crossed(cycle)[0]
+            lost = self.ref_lost(self.cycle_of(self.frame + 1) if cycle is None else cycle)
             return (int(self.running) | int(self.window_ok) << 1 | int(self.window_error) << 2 |
-                    int(order) << 3 | int(self.locked) << 4)
+                    int(order) << 3 | int(locked) << 4 | int(lost) << 5)
         if addr == REGISTERS["FRAME_COUNT"]:
             return self.frame_count(self.frame)
         if addr == REGISTERS["LOOP_POSITION"]:
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -3,8 +3,8 @@
 import math
 import pathlib
 
-from pcc_model import (FRAME_CYCLES, LANES, MASK32, Faults, PccModel, RefInput, Settings, address,
-                       check_taps, pack24, package_taps)
+from pcc_model import (FRAME_CYCLES, LANES, MASK32, SYNC_STAGES, Faults, PccModel, RefInput, Settings,
+                       address, check_taps, pack24, package_taps)
 from stimulus import Echo, Transmit, gain
 
 PERIOD_NS = 8.6805
@@ -18,6 +18,18 @@
 ARRIVAL_NS = (25.0, 100.0)
 ACCESS_CYCLES = 18
 
+# An access that needs the clk_dsp side toggles its request at the pclk edge
+# that ends its setup phase. The toggle crosses SYNC_STAGES flip-flops, the
+# engine holds it pending for one cycle and starts it, and the access executes
+# in the next cycle. An exact access keeps its toggle this far from any
+# clk_dsp edge.
+EXECUTE_EDGES = SYNC_STAGES + 1
+EXACT_MARGIN_NS = 1.0
+
+# After presetn or rst_dsp_n an access waits for the link for up to this many
+# pclk cycles before it is answered
+LINK_WAIT_CYCLES = 10
+
 # A lane that leaves reset in this phase is ready for accesses again
 LANE_RESET_PHASES = 10
 
@@ -49,13 +61,14 @@
 class Read:
     """A read whose expected value the model gives over frames first to last."""
 
-    def __init__(self, time_ns, addr, mask, first, last, fixed=None):
+    def __init__(self, time_ns, addr, mask, first, last, fixed=None, cycle=None):
         self.time_ns = time_ns
         self.addr = addr
         self.mask = mask
         self.first = first
         self.last = last
         self.fixed = fixed
+        self.cycle = cycle
         self.expect = None
 
 
@@ -111,6 +124,7 @@
         self.impulses = set()
         self.close_crossings = []
         self.checked_groups = []
+        self.expected_falls = []
 
     # Timeline
 
@@ -154,6 +168,26 @@
     def first_edge_after(self, time_ns):
         return math.floor(time_ns / PERIOD_NS - 0.5) + 1
 
+    def frame_of_cycle(self, cycle):
+        return self.frame_at((cycle + 1) * PERIOD_NS)
+
+    def execute_cycle(self, time_ns):
+        """clk_dsp cycle in which an access requested at a time executes, when it
+        waits for no earlier access and the link is up."""
+        setup = PCLK_OFFSET_NS + PCLK_NS * math.ceil((time_ns - PCLK_OFFSET_NS - EDGE_TOLERANCE_NS)
+                                                     / PCLK_NS)
+        toggle = setup + PCLK_NS
+        edge = self.first_edge_after(toggle)
+        margin = min(toggle - (edge - 0.5) * PERIOD_NS, (edge + 0.5) * PERIOD_NS - toggle)
+        if margin < EXACT_MARGIN_NS:
+            raise ScenarioError(f"{self.name}: the request of the access at {time_ns:.1f} ns toggles "
+                                f"{margin:.2f} ns from a clk_dsp edge")
+        return edge + EXECUTE_EDGES
+
+    def expect_fall(self, cycle):
+        """Require the crossed reference lock to fall in a clk_dsp cycle."""
+        self.expected_falls.append(cycle)
+
     def count(self, frame):
         """Frame counter value in a frame, as the generator placed the loads."""
         grid = self.grid_of(frame)
@@ -280,7 +314,8 @@
 
     def write(self, time_ns, name, value, lane=None, group=None, critical=False, exact=False):
         """An APB write. With exact, a LANE_CFG write whose whole arrival window lies in
-        one frame, which the lane takes at the start of the next frame."""
+        one frame, which the lane takes at the start of the next frame, or a LOOP_STATUS
+        write that clears ref_lost in the cycle that execute_cycle gives."""
         addr = address(name, lane)
         value &= MASK32
         window = self.schedule(time_ns, critical)
@@ -316,6 +351,14 @@
                                     f"in frame {first} or {last}")
             self.count_loads.append((first, value))
             self.add_action("count", (value,), window, own, lead=1, lag=1)
+        elif name == "LOOP_STATUS" and exact:
+            if not critical:
+                raise ScenarioError(f"{self.name}: exact LOOP_STATUS write at {time_ns:.1f} ns "
+                                    "may wait for an earlier access")
+            cycle = self.execute_cycle(time_ns)
+            frame, _ = self.frame_of_cycle(cycle)
+            self.add_action("clear_status", (value, cycle), window, own)
+            self.actions[-1].first = self.actions[-1].last = frame
         elif name == "LOOP_STATUS":
             self.add_action("clear_status", (value,), window, group or own)
         elif name == "LATE_STATUS":
@@ -334,14 +377,27 @@
         self.schedule(time_ns, False)
         self.event(time_ns, f"wr_err {addr:03x} {value:08x}")
 
-    def read(self, time_ns, name, lane=None, mask=MASK32, critical=False):
+    def read(self, time_ns, name, lane=None, mask=MASK32, critical=False, exact=False, link_wait=False):
+        """An APB read. With exact, a read of the crossed lock and ref_lost in LOOP_STATUS
+        in the cycle that execute_cycle gives. With link_wait, a read that may wait for
+        the link after a reset."""
         addr = address(name, lane)
         window = self.schedule(time_ns, critical)
-        if name in SETTINGS or name in LANE_SETTINGS:
+        if link_wait:
+            window = (window[0], window[1] + LINK_WAIT_CYCLES * PCLK_NS)
+        if exact:
+            if name != "LOOP_STATUS" or mask & ~0x30 or not critical:
+                raise ScenarioError(f"{self.name}: exact read at {time_ns:.1f} ns is not a critical "
+                                    "read of LOOP_STATUS bits 4 and 5")
+            cycle = self.execute_cycle(time_ns)
+            frame, _ = self.frame_of_cycle(cycle)
+            read = Read(time_ns, addr, mask, frame, frame, cycle=cycle)
+        elif name in SETTINGS or name in LANE_SETTINGS:
             read = Read(time_ns, addr, mask, 0, 0, fixed=self.register_file.read(addr))
         else:
             first, last = self.window_frames(window, -1, 1)
             read = Read(time_ns, addr, mask, first, last)
+        if read.fixed is None:
             for start, end in self.dsp_resets:
                 if window[1] >= start and window[0] < end:
                     raise ScenarioError(f"{self.name}: read of {name} meets rst_dsp_n")
@@ -511,7 +567,8 @@
             run_flags.append([model.run[lane][frame] for lane in range(LANES)])
             reset_frames.append([model.last_reset_frame[lane] == frame for lane in range(LANES)])
             for index in reads_by_frame.get(frame, []):
-                read_values[index][frame] = model.read_register(self.reads[index].addr)
+                read_values[index][frame] = model.read_register(self.reads[index].addr,
+                                                                self.reads[index].cycle)
         self.close_crossings = close + model.close_crossings
         return outputs, run_flags, reset_frames, read_values, armed, model
 
@@ -527,7 +584,7 @@
         elif kind == "count":
             model.load_frame_count(frame, arguments[0])
         elif kind == "clear_status":
-            model.clear_status(arguments[0])
+            model.clear_status(*arguments)
         elif kind == "clear_late":
             model.clear_late(arguments[0])
         elif kind == "arm":
@@ -557,6 +614,10 @@
 
     def finish(self, out_root, variants=True, delay_frame=None, extra=None, write=True):
         self.build_reference()
+        for cycle in self.expected_falls:
+            if cycle not in self.ref.lock_falls:
+                raise ScenarioError(f"{self.name}: the crossed lock does not fall in cycle {cycle} "
+                                    f"(falls in {self.ref.lock_falls})")
         self.build_inputs(delay_frame)
         outputs, run_flags, reset_frames, read_values, armed, model = self.simulate({})
         expected = self.expected_words(outputs)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,8 +9,8 @@
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
 from pcc_model import (COMMAND_RESTART, COMMAND_STOP, LANES, Faults, LaneResult, ModelError, PccModel,
-                       RefInput, Settings, farrow, package_taps, pack24, saturate, unpack24)
-from scenario import Run, ScenarioError
+                       RefInput, Settings, address, farrow, package_taps, pack24, saturate, unpack24)
+from scenario import EXACT_MARGIN_NS, PCLK_NS, PERIOD_NS, Run, ScenarioError
 from stimulus import Transmit, gain
 import generate
 
@@ -255,6 +255,32 @@
     return f"{text}, window_error set in frame {lost} only"
 
 
+def test_ref_lost(faults):
+    """ref_lost is set in the cycle after the crossed lock falls, survives a W1C write in
+    the cycle of the fall, is cleared by one in the next cycle and by rst_dsp_n."""
+    words = [1 << 26 | (cycle % 4) << 24 for cycle in range(400)]
+    ref = RefInput(words, [(600.37, 750.0)], 400, faults)
+    check(ref.lock_falls == [601], f"the crossed lock falls in cycles {ref.lock_falls}, expected [601]")
+    status = address("LOOP_STATUS")
+
+    def read(model, cycle):
+        return model.read_register(status, cycle) & 0x30
+
+    model = PccModel(ref, TAPS, faults)
+    model.reset_dsp(0, 13, Settings())
+    seen = [read(model, cycle) for cycle in (600, 601, 602)]
+    check(seen == [0x10, 0x00, 0x20], f"bits 4 and 5 read {seen} in cycles 600 to 602")
+    kept = []
+    for clear in (600, 601, 602):
+        model.clear_status(0x20, clear)
+        kept.append(read(model, 610) >> 5)
+    check(kept == [1, 1, 0], f"ref_lost after a W1C write in cycles 600 to 602 reads {kept}")
+    model.clear_status(0x20, 600)
+    model.reset_dsp(60, 733, Settings())
+    check(read(model, 760) == 0, "rst_dsp_n leaves ref_lost set")
+    return "fall in cycle 601 read from 602, kept by a W1C write in 601, cleared by one in 602"
+
+
 # Stimulus of the runs, each check seen to fail without the stimulus it needs
 
 def check_saturation(saturate):
@@ -317,8 +343,34 @@
     run.reset_dsp(300, 1500.0, test_mode=True)
 
 
+def guard_exact_access(bad):
+    """An exact access whose request toggles close to a clk_dsp edge stops the generator."""
+    run = short_run("guard_exact_access", 300)
+    at, _ = generate.exact_request(run, run.time(200), fall_offset=None)
+    while bad:
+        toggle = at + 0.25 + PCLK_NS
+        distance = (toggle / PERIOD_NS - 0.5) % 1.0 * PERIOD_NS
+        if min(distance, PERIOD_NS - distance) < EXACT_MARGIN_NS:
+            break
+        at += PCLK_NS
+    run.read(at, "LOOP_STATUS", mask=0x30, critical=True, exact=True)
+
+
+def guard_fall_cycle(bad):
+    """A rst_ref_n whose crossed lock does not fall in the cycle that the run
+    expects stops the generator."""
+    run = short_run("guard_fall_cycle", 360)
+    at, cycle = generate.exact_request(run, run.time(300))
+    run.write(at, "LOOP_STATUS", 0x20, critical=True, exact=True)
+    run.expect_fall(cycle)
+    start = (cycle - 2 + 0.5 + 0.37 + (1 if bad else 0)) * PERIOD_NS
+    run.reset_ref(start, start + 1500.0)
+    run.finish(None, variants=False, delay_frame=100, write=False)
+
+
 GUARDS = ((guard_window, ModelError), (guard_exact_setting, ScenarioError),
-          (guard_test_mode, ScenarioError))
+          (guard_test_mode, ScenarioError), (guard_exact_access, ScenarioError),
+          (guard_fall_cycle, ScenarioError))
 
 
 TESTS = (
@@ -330,6 +382,7 @@
     (test_stamp_wrap, "unsigned_stamps"),
     (test_update_across_refill, "update_from_line"),
     (test_window_error, "window_error_level"),
+    (test_ref_lost, "ref_lost_clear_wins"),
 )
 
 
