diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -23,6 +23,11 @@ CASES = os.path.join(ROOT, "tests", "cases")
 # completes a half at the end of each period of 2,048 beats (3,840 cycles).
 PERIOD = model.CHANNELS * model.HALF
 SAMPLE_US = 0.5
+NCO_HZ = 1e6 / SAMPLE_US / (1 << model.PHASE_BITS)
+
+# A frame that must come through must also leave its channel's NCO within
+# this distance of the carrier
+SETTLED_HZ = 20e3
 
 # Event triggers are beat counts inside a period. At QUIET every visit of
 # the previous half is over and the next half is 224 beats (420 cycles) away.
@@ -125,6 +130,8 @@ class Frame:
         self.start = start
         self.psdu = bytes(psdu)
         self.disturbed = disturbed
+        self.sent = None
+        self.past_end = False
 
     def samples(self, drift_ppm):
         return 64 * len(frame_symbols(self.psdu)) / (1 + drift_ppm * 1e-6)
@@ -166,7 +173,10 @@ class ChannelSignal:
         z = np.zeros(count, dtype=complex)
         for frame in self.frames:
             t = (n - frame.start) * (1 + self.drift_ppm * 1e-6) * 0.5
-            z += half_sine(frame_chips(frame.psdu), t)
+            chips = frame_chips(frame.psdu)
+            if frame.sent is not None:
+                chips = chips[:32 * frame.sent]
+            z += half_sine(chips, t)
         z *= self.amplitude * np.exp(1j * (2 * np.pi * self.carrier_hz * n * SAMPLE_US * 1e-6
                                            + self.phase))
         z += rng.normal(0, self.noise, count) + 1j * rng.normal(0, self.noise, count)
@@ -175,6 +185,28 @@ class ChannelSignal:
         return list(zip(i.tolist(), q.tolist()))
 
 
+class SeededSignal(ChannelSignal):
+    """A transmitter drawing from a generator of its own.
+
+    The draws follow the frequency loop gain study: carrier phase, then each
+    frame, then the noise up to three halves after the last frame. A frame
+    of the study therefore comes out sample for sample as the study saw
+    it, wherever the run ends.
+    """
+
+    def __init__(self, seed, **settings):
+        self.own = np.random.default_rng(np.random.SeedSequence(seed))
+        super().__init__(phase=self.own.uniform(0, 2 * np.pi), **settings)
+
+    def add_after(self, earliest, halves, length):
+        start = earliest + self.own.uniform(*halves) * model.HALF
+        return self.add(start, length, self.own)
+
+    def render(self, count, rng):
+        span = (int(self.end(self.frames[-1]) / model.HALF) + 3) * model.HALF
+        return super().render(max(count, span), self.own)[:count]
+
+
 # ----------------------------------------------------------------------
 # Scenario: stream, bench events and the model in step
 # ----------------------------------------------------------------------
@@ -195,6 +227,7 @@ class Scenario:
         self.exact_windows = True
         self.figure_halves = 0
         self.notes = []
+        self.carriers = []
 
     # signals
     def channel(self, number, **settings):
@@ -230,12 +263,17 @@ class Scenario:
         self.block.core_reset()
         self.block.configure(self.config())
 
+    def visit_half(self, **options):
+        first = self.base // model.CHANNELS + model.HALF * self.halves_done
+        self.block.half([self.samples[c][first:first + model.HALF]
+                         for c in range(model.CHANNELS)], **options)
+        self.carriers.append((first, [None if channel.context is None else channel.context.frequency
+                                      for channel in self.block.channels]))
+        self.halves_done += 1
+
     def advance(self, halves, stale=0):
         for _ in range(halves):
-            first = self.base // model.CHANNELS + model.HALF * self.halves_done
-            self.block.half([self.samples[c][first:first + model.HALF]
-                             for c in range(model.CHANNELS)], stale=stale)
-            self.halves_done += 1
+            self.visit_half(stale=stale)
 
     def write_during_visits(self, address, value, early, late, trigger=None, wait=0):
         """Writes a configuration register while the visits of the next half run.
@@ -270,10 +308,7 @@ class Scenario:
         if wait:
             self.event(trigger, EVENT_WAIT_CYCLES, wait)
         self.event(trigger, EVENT_WRITE, address, value)
-        first = self.base // model.CHANNELS + model.HALF * self.halves_done
-        self.block.half([self.samples[c][first:first + model.HALF]
-                         for c in range(model.CHANNELS)], latched=latched)
-        self.halves_done += 1
+        self.visit_half(latched=latched)
         self.block.configure(new)
 
     def mark_last_visit_optional(self, mask):
@@ -455,12 +490,22 @@ class Scenario:
             received = decode_frames(channel.beats())
             signal = self.signals[number]
             for frame in signal.frames:
+                where = f"channel {number} frame at half {frame.start / model.HALF:.2f}"
+                reason = frame.disturbed or signal.reason()
+                if frame.past_end:
+                    failure = self.check_open_frame(number, frame, run_end)
+                    recovered += failure is None
+                    if failure is not None:
+                        failures.append(f"{where} {failure}")
+                    continue
                 if frame.psdu in received:
                     received.remove(frame.psdu)
                     recovered += 1
+                    offset = self.carrier_error(number, signal.end(frame))
+                    if reason is None and offset is not None and abs(offset) > SETTLED_HZ:
+                        failures.append(f"{where} received, NCO {offset / 1e3:+.1f} kHz "
+                                        f"off the carrier at its end")
                     continue
-                where = f"channel {number} frame at half {frame.start / model.HALF:.2f}"
-                reason = frame.disturbed or signal.reason()
                 if reason is not None:
                     self.notes.append(f"{where} not recovered: {reason}")
                 elif signal.end(frame) + model.HALF > run_end:
@@ -469,6 +514,31 @@ class Scenario:
                     failures.append(f"{where} missed: {self.diagnose(number, frame)}")
         return recovered, failures
 
+    def carrier_error(self, number, sample):
+        """NCO frequency less the carrier in Hz after the visit of the sample, or None."""
+        for first, frequencies in self.carriers:
+            if first <= sample < first + model.HALF and frequencies[number] is not None:
+                return frequencies[number] * NCO_HZ - self.signals[number].carrier_hz
+        return None
+
+    def check_open_frame(self, number, frame, run_end):
+        """A frame the run ends in, alone on its channel: symbols so far, then the NCO."""
+        sent = frame_symbols(frame.psdu)[10:]
+        symbols = [beat.symbol for beat in self.block.channels[number].beats() if not beat.abort]
+        due = int((run_end - model.HALF - frame.start) // model.HALF) - 10
+        wrong = next((k for k, (a, b) in enumerate(zip(symbols, sent)) if a != b), None)
+        if wrong is not None:
+            return (f"symbol {wrong + 10} wrong ({symbols[wrong]} for {sent[wrong]}), "
+                    f"of {len(symbols)} decided")
+        if len(symbols) < due:
+            return f"{len(symbols)} symbols decided, {due} due: {self.diagnose(number, frame)}"
+        offset = self.carrier_error(number, run_end - 1)
+        if offset is None:
+            return "no carrier context at the end of the run"
+        if abs(offset) > SETTLED_HZ:
+            return f"NCO {offset / 1e3:+.1f} kHz off the carrier at the end of the run"
+        return None
+
     def diagnose(self, number, frame):
         first = int(frame.start // model.HALF)
         last = int(self.signals[number].end(frame) // model.HALF) + 1
@@ -656,10 +726,10 @@ def run_offsets(streams):
                             carrier_hz=carrier, drift_ppm=drift)
         if number < 30:
             signal.add(rng.uniform(0.5, 2.5) * model.HALF, int(rng.choice([2, 3])), rng)
-    # clipped input and the highest loop gain drive the frequency into saturation
+    # clipped input and the highest loop gain
     for number, carrier in ((30, -40e3), (31, 45e3)):
         signal = sc.channel(number, amplitude=170.0, carrier_hz=carrier, drift_ppm=0.0)
-        signal.add(19.5 * model.HALF, 1, rng, "loop gain raised until the frequency saturates")
+        signal.add(19.5 * model.HALF, 1, rng, "loop gain raised in the frame")
     halves = 24
     sc.render(halves)
     sc.write(REG_LOOP, 0x000F030C, 0)
@@ -778,7 +848,7 @@ def run_config_latch(streams):
     # channels 0 and 1 are visited first after a half completes, 24 to 31 last
     early, late_sfd, late_loop = 0x00000003, 0xF0000000, 0x0F000000
     for number in range(model.CHANNELS):
-        # opposite carrier offsets, so that the highest loop gain saturates both ways
+        # opposite carrier offsets, so that the highest loop gain moves the frequency both ways
         carrier = (1 if number % 2 else -1) * rng.uniform(15e3, 30e3)
         signal = sc.channel(number, amplitude=rng.uniform(55, 90), noise=rng.uniform(1, 3),
                             carrier_hz=carrier)
@@ -929,10 +999,104 @@ def run_collisions(streams):
     sc.finish()
     return sc
 
+
+# ----------------------------------------------------------------------
+# Frequency loop
+# ----------------------------------------------------------------------
+# Frames of the frequency loop gain study (100 bytes, amplitude 127,
+# sigma 2) that release 1.0 loses, by carrier offset. Its loop swings
+# into a false lock 250 kHz off and decides its first wrong symbol in
+# visit 18 to 29, or 49 for frame 10 at 0 kHz. The study's seeds are
+# [12, amplitude * 10, offset in Hz + 10^6, index].
+STUDY_KEY = 12
+FULL_SCALE_FRAMES = {
+    0.0:   (10, 104, 160, 177),
+    -40e3: (336, 340, 369, 384),
+    40e3:  (17, 108, 134, 219),
+}
+
+# The study's dead frame announces 127 bytes and stops after 10, which
+# holds the channel on noise for 234 visits. A case holds 64 halves, so
+# here it announces 15 bytes and stops after 2, which leaves 26 visits of
+# noise, and the next frame has 1 byte.
+DEAD_ANNOUNCED  = 15
+DEAD_SENT_BYTES = 2
+DEAD_INDICES    = 3
+
+# Clipped input at these carrier phases gives a power of 2^18 and more,
+# the highest range of the normalization
+CLIPPED_PHASES = (0.25 * np.pi, 0.75 * np.pi)
+
+
+def run_frequency_loop(streams):
+    sc = Scenario("frequency_loop", streams[14], 1515,
+                  "full scale, quarter-chip timing, dead frames and clipped input")
+    rng = sc.rng
+    groups = {}
+
+    # full scale, the run ends in the frames
+    number = 0
+    for offset, frames in FULL_SCALE_FRAMES.items():
+        for index in frames:
+            signal = SeededSignal([STUDY_KEY, 1270, int(offset) + 10**6, index],
+                                  amplitude=127.0, noise=2.0, carrier_hz=offset)
+            signal.add_after(0, (1, 2), 100).past_end = True
+            sc.signals[number] = signal
+            groups.setdefault("full scale", []).append(number)
+            number += 1
+
+    # frame start half a sample off, a quarter chip from the chip boundaries
+    for amplitude in (50.0, 64.0, 80.0, 100.0):
+        for offset in (-40e3, 0.0, 40e3):
+            signal = sc.channel(number, amplitude=amplitude, carrier_hz=offset)
+            start = int(rng.uniform(1, 3) * model.HALF) + 0.5
+            signal.add(start, int(rng.integers(8, 17)), rng)
+            groups.setdefault("quarter chip", []).append(number)
+            number += 1
+
+    # dead frame, then the next frame of the same sender
+    for offset in (-40e3, 40e3):
+        for index in range(DEAD_INDICES):
+            signal = SeededSignal([STUDY_KEY, 7, int(offset) + 10**6, index],
+                                  amplitude=50.0, noise=6.0, carrier_hz=offset)
+            dead = signal.add_after(0, (1, 2), DEAD_ANNOUNCED)
+            dead.sent = 12 + 2 * DEAD_SENT_BYTES
+            dead.disturbed = f"sender stopped after {DEAD_SENT_BYTES} of {DEAD_ANNOUNCED} bytes"
+            signal.add_after(signal.end(dead), (2, 3), 1)
+            sc.signals[number] = signal
+            groups.setdefault("after a dead frame", []).append(number)
+            number += 1
+
+    # clipped, carrier at 0 kHz
+    for phase in CLIPPED_PHASES:
+        signal = sc.channel(number, amplitude=255.0, phase=phase)
+        signal.add(rng.uniform(1, 3) * model.HALF, 8, rng)
+        groups.setdefault("clipped", []).append(number)
+        number += 1
+
+    halves = 64
+    sc.render(halves)
+    sc.write(REG_CH_ENABLE, 0xFFFFFFFF, 0)
+    sc.start()
+    sc.advance(halves)
+    sc.finish()
+
+    run_end = sc.base // model.CHANNELS + model.HALF * halves
+    for group, numbers in groups.items():
+        errors = []
+        for n in numbers:
+            frame = sc.signals[n].frames[-1]
+            end = run_end - 1 if frame.past_end else sc.signals[n].end(frame)
+            errors.append(sc.carrier_error(n, end))
+        known = [e / 1e3 for e in errors if e is not None]
+        sc.notes.append(f"{group}: channels {numbers[0]} to {numbers[-1]}, NCO off the carrier "
+                        f"at the frame ends {min(known):+.1f} to {max(known):+.1f} kHz")
+    return sc
+
 RUNS = [run_smoke, run_workload, lambda s: run_workload(s, "backpressure"),
         run_registers, run_boundaries, run_offsets, run_enables, run_core_reset,
         run_fabric_reset, run_overrun, run_config_latch, run_collisions,
-        run_latch_window, run_stale_visit, run_dropped_visit]
+        run_latch_window, run_stale_visit, run_dropped_visit, run_frequency_loop]
 
 
 def main():
@@ -954,7 +1118,8 @@ def main():
                Stream(10, "frames cut off while others decide"),
                Stream(11, "a delimiter decided as the threshold changes"),
                Stream(12, "a frame whose visit turns stale"),
-               Stream(13, "a frame whose queued visit is dropped")]
+               Stream(13, "a frame whose queued visit is dropped"),
+               Stream(14, "frames that test the frequency loop")]
     failed = False
     for run in RUNS:
         scenario = run(streams)
