diff --git a/model/generate_cases.py b/model/generate_cases.py
index d590222..35bed54 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -1163,27 +1163,54 @@ CLEAR_SETTLE          = 8
 
 # Outcome of err_protocol around each marked cycle W, as (offset, value)
 CLEAR_OUTCOMES = {
-    "first":          [(offset, 0) for offset in range(0, 9)],
-    "alone":          [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
-    "before":         [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
-    "before_low":     [(offset, 0) for offset in range(-1, 9)],
-    "two_before_low": [(0, 0), (1, 1)] + [(offset, 0) for offset in range(2, 9)],
-    "after":          [(1, 1), (2, 0), (3, 0), (4, 1), (5, 1)],
-    "between":        [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
-    "pair":           [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
-    "malformed_high": [(offset, 1) for offset in range(1, 6)],
-    "malformed_low":  [(1, 0), (2, 0), (3, 1), (4, 1)],
-    "invalid":        [(offset, 1) for offset in range(1, 6)],
-    "reset_x":        [(1, 1)] + [(offset, 0) for offset in range(2, 7)],
-    "reset_inside":   [(1, 1), (2, 1)] + [(offset, 0) for offset in range(3, 10)],
-    "packet":         [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
-    "open_high":      [(offset, 1) for offset in range(1, 6)],
-    "sectors":        [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
-    "open_low":       [(1, 0), (2, 0), (3, 1), (4, 1)],
-    "quiet_first":    [(1, 0), (2, 0), (3, 1), (4, 1)],
-    "quiet_last":     [(1, 1), (2, 1)],
-    "quiet_open":     [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
-    "start_refused":  [(1, 1), (2, 0), (3, 0)] + [(offset, 1) for offset in range(4, 9)],
+    "first":                   [(offset, 0) for offset in range(0, 9)],
+    "alone":                   [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
+    "shown":                   [(-1, 0), (0, 1), (1, 1)] + [(offset, 0) for offset in range(2, 9)],
+    "two_before":              [(offset, 1) for offset in range(1, 9)],
+    "two_before_low":          [(0, 0)] + [(offset, 1) for offset in range(1, 9)],
+    "before":                  [(offset, 1) for offset in range(1, 9)],
+    "before_low":              [(offset, 0) for offset in range(-1, 2)] + [(offset, 1) for offset in range(2, 9)],
+    "after":                   [(1, 1), (2, 0), (3, 0), (4, 1), (5, 1)],
+    "between":                 [(1, 1), (2, 0), (3, 0)] + [(offset, 1) for offset in range(4, 9)],
+    "pair":                    [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
+    "pair_two_before":         [(0, 0), (1, 1), (2, 1)] + [(offset, 0) for offset in range(3, 9)],
+    "pair_before":             [(0, 0), (1, 0)] + [(offset, 1) for offset in range(2, 9)],
+    "malformed_high":          [(offset, 1) for offset in range(1, 6)],
+    "malformed_low":           [(1, 0), (2, 0), (3, 1), (4, 1)],
+    "malformed_kept":          [(0, 0), (1, 0)] + [(offset, 1) for offset in range(2, 6)],
+    "invalid":                 [(offset, 1) for offset in range(1, 6)],
+    "reset_x":                 [(1, 1)] + [(offset, 0) for offset in range(2, 7)],
+    "reset_inside":            [(1, 1), (2, 1)] + [(offset, 0) for offset in range(3, 10)],
+    "reset_before":            [(0, 0), (1, 0), (2, 1)] + [(offset, 0) for offset in range(3, 9)],
+    "reset_two_before":        [(0, 0), (1, 1), (2, 1)] + [(offset, 0) for offset in range(3, 9)],
+    "reset_refused":           [(0, 0), (1, 0), (2, 1)] + [(offset, 0) for offset in range(3, 9)],
+    "reset_in_two":            [(offset, int(offset in (0, 1, 4))) for offset in range(0, 9)],
+    "reset_in_two_kept_four":  [(offset, int(1 <= offset <= 4)) for offset in range(-1, 9)],
+    "reset_in_two_kept_three": [(offset, int(2 <= offset <= 4)) for offset in range(0, 9)],
+    "reset_in_one":            [(offset, int(offset <= 1)) for offset in range(0, 9)],
+    "reset_in_one_kept_three": [(offset, int(1 <= offset <= 3)) for offset in range(-1, 9)],
+    "reset_in_one_kept_two":   [(offset, int(2 <= offset <= 3)) for offset in range(0, 9)],
+    "packet":                  [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
+    "open_high":               [(offset, 1) for offset in range(1, 6)],
+    "sectors":                 [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
+    "open_low":                [(1, 0), (2, 0), (3, 1), (4, 1)],
+    "quiet_first":             [(1, 0), (2, 0), (3, 1), (4, 1)],
+    "quiet_last":              [(1, 1), (2, 1)],
+    "quiet_open":              [(offset, 1) for offset in range(1, 9)],
+    "start_refused":           [(1, 1), (2, 0), (3, 0)] + [(offset, 1) for offset in range(4, 9)],
+    "shown_start":             [(-1, 0), (0, 1), (1, 1)] + [(offset, 0) for offset in range(2, 9)],
+    "quiet_kept":              [(0, 0), (1, 0)] + [(offset, 1) for offset in range(2, 7)],
+    "open_kept":               [(0, 0), (1, 0)] + [(offset, 1) for offset in range(2, 7)],
+}
+
+# Cycles from each command to the first cycle of the reset after it
+CLEAR_RESET_DISTANCE = {
+    "reset_in_two":            2,
+    "reset_in_two_kept_four":  2,
+    "reset_in_two_kept_three": 2,
+    "reset_in_one":            1,
+    "reset_in_one_kept_three": 1,
+    "reset_in_one_kept_two":   1,
 }
 
 
@@ -1214,6 +1241,12 @@ def raise_error(builder):
     builder.idle(5)
 
 
+def lower_error(builder):
+    builder.idle(CLEAR_SETTLE)
+    builder.mark("alone", builder.put(channel.error_clear_word(), 5))
+    builder.idle(CLEAR_SETTLE)
+
+
 def build_clear(order):
     builder = CaseBuilder("clear", order, 2212)
     source = channel.TwoTrackChannel(seed=3212)
@@ -1231,18 +1264,27 @@ def build_clear(order):
     builder.mark("unchanged", builder.put(command(), 5))
     builder.idle(CLEAR_SETTLE + 4)
 
-    # Refused words next to the command
-    raise_error(builder)
+    # Refused words next to the command, W-3 cleared, W-2 and W-1 kept
     builder.put(stray_word(), 10)
-    builder.mark("before", builder.put(command(), 5))
+    builder.idle(2)
+    builder.mark("shown", builder.put(command(), 5))
     builder.idle(CLEAR_SETTLE)
     builder.put(stray_word(), 10)
+    builder.idle(1)
+    builder.mark("two_before_low", builder.put(command(), 5))
+    lower_error(builder)
+    builder.put(stray_word(), 10)
     builder.mark("before_low", builder.put(command(), 5))
-    builder.idle(CLEAR_SETTLE)
+    lower_error(builder)
+    raise_error(builder)
     builder.put(stray_word(), 10)
     builder.idle(1)
-    builder.mark("two_before_low", builder.put(command(), 5))
-    builder.idle(CLEAR_SETTLE)
+    builder.mark("two_before", builder.put(command(), 5))
+    lower_error(builder)
+    raise_error(builder)
+    builder.put(stray_word(), 10)
+    builder.mark("before", builder.put(command(), 5))
+    lower_error(builder)
     raise_error(builder)
     builder.mark("after", builder.put(command(), 5))
     builder.put(stray_word(), 10)
@@ -1250,13 +1292,22 @@ def build_clear(order):
     builder.mark("between", builder.put(command(), 5))
     builder.put(stray_word(), 10)
     builder.put(command(), 5)
-    builder.idle(CLEAR_SETTLE)
+    lower_error(builder)
 
-    # Back to back
+    # Back to back, then with a refused word in W-2 or W-1
     raise_error(builder)
     builder.mark("pair", builder.put(command(), 5))
     builder.put(command(), 5)
     builder.idle(CLEAR_SETTLE)
+    builder.put(stray_word(), 10)
+    builder.idle(1)
+    builder.mark("pair_two_before", builder.put(command(), 5))
+    builder.put(command(), 5)
+    builder.idle(CLEAR_SETTLE)
+    builder.put(stray_word(), 10)
+    builder.mark("pair_before", builder.put(command(), 5))
+    builder.put(command(), 5)
+    lower_error(builder)
 
     # Malformed commands with err_protocol high, then low
     raise_error(builder)
@@ -1271,6 +1322,11 @@ def build_clear(order):
         builder.idle(3)
         builder.mark("malformed_low", builder.put(word, 2))
         builder.idle(4)
+    builder.put(command(), 5)
+    builder.idle(2)
+    builder.put(stray_word(), 10)
+    builder.mark("malformed_kept", builder.put(command(sof=1), 2))
+    builder.idle(4)
 
     # The command's data as a sample word, and the command without eq_valid
     builder.put(command(), 5)
@@ -1295,6 +1351,21 @@ def build_clear(order):
     builder.mark("first", builder.put(command(), 5))
     builder.idle(CLEAR_SETTLE)
 
+    # Refused words in cycles X-2, X-1 and X of a reset
+    builder.put(stray_word(), 10)
+    builder.mark("reset_before", reset_words(builder, [(command(rst_n=0), 5)]))
+    builder.idle(CLEAR_SETTLE)
+    builder.put(stray_word(), 10)
+    builder.idle(1)
+    builder.mark("reset_two_before", reset_words(builder, [(command(rst_n=0), 5)]))
+    builder.idle(CLEAR_SETTLE)
+    builder.put(stray_word(), 10)
+    stray = StimulusWord(rst_n=0, valid=1, data=channel.sample_data(STRAY_SAMPLES))
+    builder.mark("reset_refused", reset_words(builder, [(stray, 10)]))
+    builder.idle(model.RESET_IGNORE_AFTER + 1)
+    builder.mark("first", builder.put(command(), 5))
+    builder.idle(CLEAR_SETTLE)
+
     # Command inside a configuration packet, with a gap in cfg_busy
     raise_error(builder)
     packet = channel.full_packet(order)
@@ -1313,14 +1384,18 @@ def build_clear(order):
     builder.idle(end + model.CONFIG_QUIET + 1 - builder.cycle)
     builder.mark("sectors", builder.put(command(), 5))
 
-    # Next sector, then commands in E+1, E+32 and E+33
+    # Next sector, then commands in E+1, E+32 and E+33, which keeps the
+    # refusal of E+32, and a sector from W+1
     _, end = builder.sector(source, 100)
     builder.mark("quiet_first", builder.put(command(), 4))
     builder.idle(end + model.CONFIG_QUIET - builder.cycle)
     builder.mark("quiet_last", builder.put(command(), 4))
     builder.mark("quiet_open", builder.put(command(), 5))
+    _, end = builder.sector(source, 40)
 
     # Sector from W+1 with err_protocol low, command inside it
+    builder.idle(end + model.CONFIG_QUIET + 1 - builder.cycle)
+    builder.mark("alone", builder.put(command(), 5))
     start, _ = builder.sector(source, 5, end=False)
     builder.mark("open_low", builder.put(command(), 3))
     builder.sector(source, 95, start=False)
@@ -1337,10 +1412,56 @@ def build_clear(order):
         if index == 0:
             builder.put(command(), 3)
 
+    # Sector from W+1 after a refused word in W-3, then refused commands
+    # at E+2 and inside the next sector, each with a refused word in W-1
+    lower_error(builder)
+    builder.idle(start + model.START_SPACING - 4 - builder.cycle)
+    builder.put(stray_word(), 10)
+    builder.idle(2)
+    builder.mark("shown_start", builder.put(command(), 5))
+    start, end = builder.sector(source, 40)
+    builder.put(stray_word(), 10)
+    builder.mark("quiet_kept", builder.put(command(), 4))
+    builder.idle(end + model.CONFIG_QUIET + 1 - builder.cycle)
+    builder.mark("alone", builder.put(command(), 5))
+    start, _ = builder.sector(source, 5, end=False)
+    samples, _, _ = source.word()
+    builder.put(channel.sample_word(samples, sof=1), 6)
+    builder.mark("open_kept", builder.put(command(), 3))
+    builder.sector(source, 60, start=False)
+
     # Sector after every command
     builder.idle(start + model.START_SPACING - builder.cycle)
     builder.sector(source, 100)
     builder.drain()
+
+    # Commands in cycles X-2 and X-1 of resets, each with the flag high before
+    # or with one refused word from X-4 to X-1. They follow the drain, because
+    # a reset would cut the last sector's decisions.
+    raise_error(builder)
+    builder.mark("reset_in_two", builder.put(command(), 5))
+    builder.put(stray_word(), 10)
+    builder.reset(1)
+    builder.put(stray_word(), 10)
+    builder.idle(1)
+    builder.mark("reset_in_two_kept_four", builder.put(command(), 5))
+    builder.idle(1)
+    builder.reset(1)
+    builder.put(stray_word(), 10)
+    builder.mark("reset_in_two_kept_three", builder.put(command(), 5))
+    builder.idle(1)
+    builder.reset(1)
+    raise_error(builder)
+    builder.mark("reset_in_one", builder.put(command(), 5))
+    builder.reset(1)
+    builder.put(stray_word(), 10)
+    builder.idle(1)
+    builder.mark("reset_in_one_kept_three", builder.put(command(), 5))
+    builder.reset(1)
+    builder.put(stray_word(), 10)
+    builder.mark("reset_in_one_kept_two", builder.put(command(), 5))
+    builder.reset(1)
+    builder.idle(CLEAR_SETTLE)
     return builder
 
 
@@ -1362,15 +1483,20 @@ def check_clear(result):
     require(not any(outputs[cycle].busy for cycle in range(packet + 3, packet + 8)), "clear",
             "cfg_busy high after the command in cycle %d" % packet)
 
-    for name in ("sectors", "quiet_open", "start_refused"):
+    for name in ("sectors", "quiet_open", "start_refused", "shown_start"):
         require(result.judged.get(marks[name] + 1) in (7, 8), "clear",
                 "no sector start after the %s command" % name)
     last_ends = [last for _, last in builder.sectors]
     require(any(marks["quiet_last"] == last + model.CONFIG_QUIET for last in last_ends), "clear",
             "no command at E+32")
+    resets = {first for first, _ in builder.resets}
+    for name, cycle in builder.marks:
+        distance = CLEAR_RESET_DISTANCE.get(name)
+        require(distance is None or cycle + distance in resets, "clear",
+                "no reset %d cycles after the %s command in cycle %d" % (distance or 0, name, cycle))
 
     rules = set(result.judged.values())
-    for rule in (2, 3, 4, 5, 7, 8, 9, 10, 11):
+    for rule in (2, 3, 4, 5, 6, 7, 8, 9, 10, 11):
         require(rule in rules, "clear", "rule %d never applied" % rule)
     commands = [cycle for cycle, word in enumerate(builder.words)
                 if word.valid and word.cfg and word.data == model.ERROR_CLEAR_DATA]
diff --git a/model/otemanu_model.py b/model/otemanu_model.py
index 7fbadd0..f3fedc2 100644
--- a/model/otemanu_model.py
+++ b/model/otemanu_model.py
@@ -534,13 +534,13 @@ class Epoch:
 
     def protocol_error(self, cycle):
         # The latest refusal that has reached err_protocol stands unless a
-        # later error-clear command has acted on it
+        # command accepted once it showed has acted on it
         index = bisect.bisect_right(self.refused_cycles, cycle - ERROR_DELAY)
         if index == 0:
             return 0
         refused = self.refused_cycles[index - 1]
         index = bisect.bisect_right(self.clear_cycles, cycle - CLEAR_DELAY)
-        if index > 0 and self.clear_cycles[index - 1] > refused:
+        if index > 0 and self.clear_cycles[index - 1] >= refused + ERROR_DELAY:
             return 0
         return 1
 
diff --git a/tb/README.rst b/tb/README.rst
index e3971e1..e185de2 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -114,8 +114,9 @@ generated by the reference model.
    extremes     every tap, coefficient, bias and sample at the limits of its format, so every
                 predictor product saturates at both limits and adjacent errors pass -128 and 127
    clear        every case of the error-clear command in the Otemanu-DET Interface Specification,
-                section 5.1, with refused words beside it, near-miss encodings, commands around
-                resets and between, inside and after sectors with their decisions checked
+                section 5.1, with refused words in flight before and after it, also across resets,
+                near-miss encodings, commands around resets and between, inside and after sectors
+                with their decisions checked
    ===========  ===================================================================================
 
 5 Figures
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 5c18531..745d7e3 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -119,10 +119,16 @@ The cases and their lengths at order 4 are listed below.
                        saturated at both limits in every tile and branch, saturated
                        products with the first sample's error inside the clip, adjacent
                        errors below -128 and above 127, 36 short sectors
-   clear       1476    the error-clear command alone, with err_protocol low, with a
-                       refused word in W-2, W-1 and W+1, back to back, in cycles X,
-                       X+1 to R+3 and R+4 of resets, inside a configuration packet,
-                       refused by rules 2, 3 (open and discarding) and 4 (E+1, E+32),
-                       accepted at E+33 with a sector start in W+1, every single-bit
-                       change of its encoding and other near misses
+   clear       1910    the error-clear command alone, with err_protocol low, with a
+                       refused word in W-3, which is cleared, in W-2 and W-1, which are
+                       kept, with the flag low and high, and in W+1, back to back alone
+                       and with a refused word in W-2 or W-1, in cycles X, X+1 to R+3
+                       and R+4 of resets with refused words in X-2, X-1 and X, in
+                       cycles X-2 and X-1 of six more resets, each with the flag high
+                       before or with one refused word from X-4 to X-1, inside a
+                       configuration packet, refused by rules 2, 3 (open and
+                       discarding) and 4 (E+1, E+32) with and without a refused word
+                       in W-1, accepted at E+33 with the refusal of E+32 kept, sector
+                       starts in W+1, every single-bit change of its encoding and other
+                       near misses
    ==========  ======  ==================================================================
diff --git a/tests/cases/clear.exp b/tests/cases/clear.exp
index 5603a1e..1c9bca3 100644
--- a/tests/cases/clear.exp
+++ b/tests/cases/clear.exp
@@ -45,6 +45,22 @@
 00000000
 00000100
 00000100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
 00000100
 00000100
 00000100
@@ -59,6 +75,15 @@
 00000000
 00000000
 00000000
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
 00000000
 00000000
 00000000
@@ -70,6 +95,21 @@
 00000000
 00000000
 00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
 00000000
 00000000
 00000000
@@ -85,16 +125,49 @@
 00000100
 00000100
 00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
 00000000
 00000000
 00000100
 00000100
 00000100
 00000100
+00000100
 00000000
 00000000
+00000100
+00000100
+00000100
+00000100
 00000000
 00000000
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000000
 00000000
 00000000
 00000000
@@ -103,9 +176,23 @@
 00000000
 00000000
 00000000
+00000000
+00000100
+00000100
 00000100
 00000100
 00000100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
 00000100
 00000100
 00000000
@@ -118,6 +205,25 @@
 00000000
 00000000
 00000000
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
 00000000
 00000100
 00000100
@@ -470,6 +576,15 @@
 00000000
 00000000
 00000000
+00000100
+00000100
+00000100
+00000100
+00000100
+00000000
+00000000
+00000000
+00000000
 00000000
 00000100
 00000100
@@ -513,6 +628,42 @@
 00000000
 00000000
 00000100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000100
+00000100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000100
 00000100
 00000100
 00000100
@@ -895,279 +1046,146 @@
 00000000
 00000100
 00000100
-026b015a
-026c0144
-026d0174
-026e0150
-026f0150
-02700140
-02710178
-0272016c
-02730140
-02740170
-02750170
-02760178
-02770144
-0278016c
-02790168
-027a0174
-027b0164
-027c0150
-027d017c
-027e0148
-027f0158
-0280016c
-02810160
-02820178
-02830160
-02840164
-02850170
-0286014c
-02870148
-02880048
-02890058
-028a0054
-028b006c
-028c0078
-028d0054
-028e0070
-028f0170
-0290015c
-02910154
-02920150
+0302015a
+03030144
+03040174
+03050150
+03060150
+03070140
+03080178
+0309016c
+030a0140
+030b0170
+030c0170
+030d0178
+030e0144
+030f016c
+03100168
+03110174
+03120164
+03130150
+0314017c
+03150148
+03160158
+0317016c
+03180160
+03190178
+031a0160
+031b0164
+031c0170
+031d014c
+031e0148
+031f0148
+03200158
+03210154
+0322016c
+03230178
+03240154
+03250170
+03260170
+0327015c
+03280154
+03290150
 00000100
-0294014c
-02950154
-02960170
-0297017c
-02980164
-02990150
-029a0160
-029b0158
-029c0140
-029d014c
-029e0164
-029f015c
-02a0016c
-02a10164
-02a20164
-02a30144
-02a4015c
-02a50154
-02a6016c
-02a70154
+032b014c
+032c0154
+032d0170
+032e017c
+032f0164
+03300150
+03310160
+03320158
+03330140
+0334014c
+03350164
+0336015c
+0337016c
+03380164
+03390164
+033a0144
+033b015c
+033c0154
+033d016c
+033e0154
 00000100
-02a90178
-02aa0140
-02ab0148
-02ac016c
-02ad014c
-02ae0168
-02af0144
-02b00144
-02b1014c
-02b20148
-02b30168
-02b4014c
-02b50174
-02b60170
-02b70148
-02b8014c
-02b90150
-02ba0144
-02bb0140
-02bc0150
-02bd017c
-02be0144
-02bf0160
-02c0014c
-02c10150
-02c20164
-02c30168
-02c40150
-02c5017c
-02c60168
-02c70178
-02c80160
-02c90144
-02ca017c
-02cb0144
-02cc0160
-02cd016c
-02ce015c
-02cf0158
-02d00140
-02d10174
-02d20160
-02d30174
-02d40164
-02d50144
-02d60144
-02d7015c
-02d80150
-02d90144
-02da0170
-02db017c
-02dc0158
-02dd017c
-02de0178
-02df014c
-02e00174
-02e10178
-02e20174
-02e30174
-02e4016c
-02e50168
-02e60160
-02e70150
-02e80150
-02e90150
-02ea0178
-02eb0168
-02ec0170
-02ed017c
-02ee0170
-02ef0158
-02f0014c
-02f1017c
-02f20174
-02f3014c
-02f40148
-02f5015c
-02f60169
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000100
-00000000
-00000000
-00000100
-00000100
-00000100
-00000100
-03180166
-03190140
-031a0140
-031b0178
-031c0164
-031d0170
-031e0170
-031f0158
-03200164
-0321014c
-0322017c
-03230158
-03240160
-03250144
-03260168
-03270158
-03280168
-03290148
-032a0174
-032b0168
-032c0178
-032d0144
-032e0178
-032f0168
-03300170
-0331015c
-0332015c
-03330174
-03340160
-0335014c
-03360140
-0337015c
-03380178
-03390150
-033a014c
-033b0144
-033c0140
-033d0170
-033e0160
-033f015c
-03400160
-03410160
-0342015c
-03430168
-03440158
-03450140
-03460154
-03470178
-03480154
-03490140
-034a0178
-034b0174
-034c0170
-034d0140
-034e014c
+03400178
+03410140
+03420148
+0343016c
+0344014c
+03450168
+03460144
+03470144
+0348014c
+03490148
+034a0168
+034b014c
+034c0174
+034d0170
+034e0148
 034f014c
-03500174
-0351016c
-03520154
-03530170
-03540164
-0355016c
-03560140
-0357015c
-0358014c
-03590170
-035a014c
-035b0164
-035c0154
+03500150
+03510144
+03520140
+03530150
+0354017c
+03550144
+03560160
+0357014c
+03580150
+03590164
+035a0168
+035b0150
+035c017c
 035d0168
-035e0144
-035f0144
-03600150
-03610154
-0362014c
-03630170
-03640168
-03650168
-0366017c
-03670154
-0368016c
-0369014c
-036a0164
-036b0150
-036c0168
-036d0160
-036e0174
-036f0168
-03700164
-03710144
-03720170
-03730170
+035e0178
+035f0160
+03600144
+0361017c
+03620144
+03630160
+0364016c
+0365015c
+03660158
+03670140
+03680074
+03690060
+036a0074
+036b0064
+036c0044
+036d0044
+036e005c
+036f0150
+03700144
+03710170
+0372017c
+03730158
 0374017c
-03750168
-03760164
-0377016c
-03780160
-0379015c
-037a0170
-037b016d
+03750178
+0376014c
+03770174
+03780178
+03790174
+037a0174
+037b016c
+037c0168
+037d0160
+037e0150
+037f0150
+03800150
+03810178
+03820168
+03830170
+0384017c
+03850170
+03860158
+0387014c
+0388017c
+03890174
+038a014c
+038b0148
+038c015c
+038d0169
 00000100
 00000100
 00000100
@@ -1201,111 +1219,185 @@
 00000100
 00000100
 00000100
-039d0146
-039e0148
-039f014c
-03a00148
-03a10170
-00000100
-03a30148
-03a40148
-03a50158
-03a6017c
-03a7014c
-03a80154
-03a9016c
-03aa0144
-03ab014c
-03ac0150
-03ad0164
-03ae0154
-03af016c
-03b00164
-03b10160
-03b20160
-03b30174
-03b4016c
-03b50158
-03b60150
-03b70158
-03b80150
-03b90158
-03ba015c
-03bb0164
-03bc0164
-03bd0158
-03be0154
-03bf0144
-03c00160
-03c10160
-03c2017c
-03c3014c
-03c4017c
-03c50174
-03c60140
-03c70158
-03c8017c
-03c9017c
-03ca0158
-03cb0164
-03cc0158
-03cd0174
-03ce0168
-03cf0160
-03d0017c
-03d10160
-03d20158
-03d30168
-03d40154
-03d5017c
-03d60174
-03d70170
-03d80144
-03d90140
-03da0154
-03db0168
-03dc0144
+03af0166
+03b00140
+03b10140
+03b20178
+03b30164
+03b40170
+03b50170
+03b60158
+03b70164
+03b8014c
+03b9017c
+03ba0158
+03bb0160
+03bc0144
+03bd0168
+03be0158
+03bf0168
+03c00148
+03c10174
+03c20168
+03c30178
+03c40144
+03c50178
+03c60168
+03c70170
+03c8015c
+03c9015c
+03ca0174
+03cb0160
+03cc014c
+03cd0140
+03ce015c
+03cf0178
+03d00150
+03d1014c
+03d20144
+03d30140
+03d40170
+03d50160
+03d6015c
+03d70160
+03d80160
+03d9015c
+03da0168
+03db0158
+03dc0140
 03dd0154
-03de0168
-03df0178
-03e0014c
-03e10160
-03e2014c
-03e30174
-03e40170
-03e50144
-03e60170
-03e7017c
-03e80160
-03e90158
-03ea0178
+03de0178
+03df0154
+03e00140
+03e10178
+03e20174
+03e30170
+03e40140
+03e5014c
+03e6014c
+03e70174
+03e8016c
+03e90154
+03ea0170
 03eb0164
 03ec016c
-03ed0154
-03ee0178
-03ef0144
-03f00158
-03f10160
-03f20174
-03f3017c
-03f40160
-03f50140
-03f60154
-03f70144
+03ed0140
+03ee015c
+03ef014c
+03f00170
+03f1014c
+03f20064
+03f30054
+03f40168
+03f50144
+03f60144
+03f70150
 03f80154
-03f90160
-03fa016c
-03fb0154
-03fc0164
-03fd0158
-03fe016c
-03ff0160
-04000144
-0401015d
-04020172
-04030140
-04040154
-04050169
+03f9014c
+03fa0170
+03fb0168
+03fc0168
+03fd017c
+03fe0154
+03ff016c
+0400014c
+04010164
+04020150
+04030168
+04040160
+04050174
+04060068
+04070064
+04080044
+04090070
+040a0070
+040b007c
+040c0068
+040d0064
+040e006c
+040f0060
+0410015c
+04110170
+0412006d
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+04340046
+04350048
+0436004c
+04370048
+04380070
+04390048
+043a0048
+043b0058
+043c017c
+043d014c
+043e0154
+043f016c
+04400144
+0441014c
+04420150
+04430164
+04440154
+0445016c
+04460164
+04470160
+04480160
+04490174
+044a016c
+044b0158
+044c0150
+044d0158
+044e0150
+044f0158
+0450015c
+04510164
+04520164
+04530158
+04540154
+04550144
+04560160
+04570160
+0458017c
+0459014c
+045a017c
+045b0075
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
 00000100
 00000100
 00000100
@@ -1333,7 +1425,111 @@
 00000100
 00000100
 00000100
+047d0142
+047e0158
+047f017c
+0480017c
+04810158
 00000100
+04830164
+04840158
+04850174
+04860168
+04870160
+0488017c
+04890160
+048a0158
+048b0168
+048c0154
+048d017c
+048e0174
+048f0170
+04900144
+04910140
+04920154
+04930168
+04940144
+04950154
+04960168
+04970178
+0498014c
+04990160
+049a014c
+049b0174
+049c0170
+049d0144
+049e0170
+049f017c
+04a00160
+04a10158
+04a20178
+04a30164
+04a4016c
+04a50154
+04a60178
+04a70144
+04a80158
+04a90160
+04aa0174
+04ab017c
+04ac0160
+04ad0140
+04ae0154
+04af0144
+04b00154
+04b10160
+04b2016c
+04b30154
+04b40164
+04b50158
+04b6016c
+04b70160
+04b80144
+04b9015c
+04ba0170
+04bb0140
+04bc0154
+04bd0168
+04be0160
+04bf0144
+04c0015c
+04c10158
+04c20144
+04c30140
+04c40154
+04c50178
+04c60178
+04c70160
+04c80158
+04c90150
+04ca0148
+04cb0140
+04cc0168
+04cd016c
+04ce0160
+04cf0140
+04d00148
+04d10160
+04d20174
+04d30150
+04d4014c
+04d50170
+04d60150
+04d70170
+04d80160
+04d90178
+04da0144
+04db017c
+04dc014c
+04dd0160
+04de0170
+04df017c
+04e00174
+04e10161
+04e20166
+04e30144
+04e40150
+04e50175
 00000100
 00000100
 00000100
@@ -1366,106 +1562,6 @@
 00000100
 00000100
 00000100
-0442015a
-04430150
-04440148
-04450140
-04460168
-0447016c
-04480160
-04490140
-044a0148
-044b0160
-044c0174
-044d0150
-044e014c
-044f0170
-04500150
-04510170
-04520160
-04530178
-04540144
-0455017c
-0456014c
-04570160
-04580170
-0459017c
-045a0174
-045b0160
-045c0164
-045d0144
-045e0150
-045f0174
-04600168
-0461016c
-04620174
-04630154
-04640168
-04650178
-04660178
-04670178
-0468015c
-04690174
-046a0154
-046b0150
-046c017c
-046d0148
-046e0170
-046f0160
-04700174
-04710140
-04720178
-0473014c
-04740140
-04750140
-0476016c
-04770164
-04780150
-0479016c
-047a0140
-047b0154
-047c0160
-047d0160
-047e0164
-047f016c
-04800148
-04810144
-04820178
-04830168
-0484014c
-0485017c
-04860160
-04870150
-04880160
-04890160
-048a0140
-048b0158
-048c017c
-048d0150
-048e0164
-048f0144
-0490015c
-04910148
-04920168
-04930158
-04940170
-04950150
-04960174
-0497017c
-04980148
-0499015c
-049a0148
-049b015c
-049c0160
-049d014c
-049e0148
-049f017c
-04a00178
-04a10148
-04a2017c
-04a30160
-04a40150
-04a5016d
 00000100
 00000100
 00000100
@@ -1474,3 +1570,341 @@
 00000100
 00000100
 00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+05270156
+05280150
+0529017c
+052a0148
+052b0170
+052c0160
+052d0174
+052e0140
+052f0178
+0530014c
+05310140
+05320140
+0533016c
+05340164
+05350150
+0536016c
+05370140
+05380154
+05390160
+053a0160
+053b0164
+053c016c
+053d0148
+053e0144
+053f0178
+05400168
+0541014c
+0542017c
+05430160
+05440150
+05450160
+05460160
+05470140
+05480158
+0549017c
+054a0150
+054b0164
+054c0144
+054d015c
+054e0149
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+0570016a
+05710158
+05720170
+05730150
+05740174
+00000100
+00000100
+05770148
+0578015c
+05790148
+057a015c
+057b0160
+057c014c
+057d0148
+057e017c
+057f0178
+05800148
+0581017c
+05820160
+05830150
+0584016c
+05850178
+05860150
+05870140
+05880140
+05890144
+058a0140
+058b0154
+058c014c
+058d0160
+058e0178
+058f014c
+05900158
+05910160
+05920164
+05930164
+05940170
+05950168
+05960178
+0597015c
+05980158
+0599017c
+059a0164
+059b0148
+059c016c
+059d014c
+059e0148
+059f017c
+05a00148
+05a10154
+05a20158
+05a30154
+05a40178
+05a50150
+05a60164
+05a7017c
+05a8017c
+05a9017c
+05aa015c
+05ab015c
+05ac0150
+05ad0148
+05ae015c
+05af0154
+05b00170
+05b10174
+05b2015d
+05b3016e
+05b40178
+05b50168
+05b6016c
+05b70164
+05b80170
+05b90174
+05ba0178
+05bb014c
+05bc014c
+05bd0148
+05be015c
+05bf0158
+05c00160
+05c10168
+05c2015c
+05c30154
+05c40178
+05c5015c
+05c60150
+05c7016c
+05c80144
+05c9014c
+05ca0140
+05cb0178
+05cc0168
+05cd0158
+05ce014c
+05cf014c
+05d0015c
+05d10160
+05d20170
+05d30178
+05d4014c
+05d50148
+05d60168
+05d70170
+05d80148
+05d90140
+05da0148
+05db0158
+05dc0174
+05dd0168
+05de0174
+05df014c
+05e00150
+05e10148
+05e20170
+05e3014c
+05e40178
+05e50164
+05e60174
+05e70140
+05e8015c
+05e90164
+05ea0140
+05eb016c
+05ec0140
+05ed0170
+05ee0170
+05ef0154
+05f00164
+05f10178
+05f20144
+05f30174
+05f40160
+05f50170
+05f60140
+05f70178
+05f80148
+05f90174
+05fa0154
+05fb0164
+05fc0174
+05fd015c
+05fe0144
+05ff0170
+06000178
+06010158
+0602016c
+06030160
+06040154
+06050170
+06060164
+06070174
+06080168
+06090160
+060a0148
+060b0164
+060c0154
+060d0150
+060e0154
+060f016c
+0610015c
+0611014c
+06120160
+06130158
+06140178
+06150158
+06160159
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000100
+00000000
+00000000
+00000100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000100
+00000100
+00000100
+00000100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000100
+00000100
+00000100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000100
+00000100
+00000100
+00000100
+00000100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000100
+00000100
+00000100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000100
+00000100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
diff --git a/tests/cases/clear.stim b/tests/cases/clear.stim
index 813f400..fd553cb 100644
--- a/tests/cases/clear.stim
+++ b/tests/cases/clear.stim
@@ -43,10 +43,26 @@
 60fa0fd85
 400000000
 400000000
+70fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
 400000000
 400000000
 400000000
 60fa0fd85
+400000000
+70fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
 70fff0000
 400000000
 400000000
@@ -66,7 +82,56 @@
 400000000
 400000000
 400000000
+70fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+60fa0fd85
+400000000
+400000000
+400000000
+400000000
+400000000
+60fa0fd85
+400000000
+70fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+70fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+60fa0fd85
+400000000
+400000000
+400000000
+400000000
+400000000
 60fa0fd85
+70fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
 400000000
 70fff0000
 400000000
@@ -100,6 +165,15 @@
 400000000
 400000000
 400000000
+70fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
 60fa0fd85
 400000000
 400000000
@@ -118,6 +192,38 @@
 400000000
 60fa0fd85
 400000000
+70fff0000
+70fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+60fa0fd85
+70fff0000
+70fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+70fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+60fa0fd85
+400000000
 400000000
 400000000
 400000000
@@ -467,6 +573,15 @@
 70fff0000
 400000000
 400000000
+60fa0fd85
+78fff0000
+400000000
+400000000
+400000000
+400000000
+70fff0000
+400000000
+400000000
 400000000
 60fff0000
 400000000
@@ -510,6 +625,42 @@
 400000000
 400000000
 60fa0fd85
+30fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+60fa0fd85
+400000000
+30fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+60fa0fd85
+20fa0fd85
+400000000
+400000000
+400000000
+400000000
+70fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+60fa0fd85
 400000000
 400000000
 400000000
@@ -928,7 +1079,6 @@
 601c3b065
 602f7ad58
 60f5a4f83
-70fff0000
 60fbc3275
 601996bd7
 6021afa81
@@ -963,12 +1113,46 @@
 603659429
 602443084
 60686d090
-60f471016
-60bb9f1f5
+64f471016
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+70fff0000
+68bb9f1f5
 602bbbb95
 603e51514
 602a6d522
 602de3d26
+70fff0000
 60de34765
 6025fba1d
 60f461210
@@ -1023,11 +1207,51 @@
 60242cbd8
 60dbac805
 60c21b277
-640667b8f
-680fd171d
+600667b8f
+600fd171d
 60c98307d
 60e09c01c
-6435a8adf
+6035a8adf
+60c3a81f4
+60ba37372
+60186f80b
+6019c3593
+60c61ee57
+60c76f3e0
+60de9bb1b
+604bb8ff5
+6041e101e
+60c3c8ff6
+602bec0a8
+60cfdfc21
+60237b2e2
+60cb92de2
+6037607d4
+60344c36d
+60f1bc976
+60b3a3703
+601b72adc
+60dd905e2
+60fa7d32b
+60ddb7f24
+600412ed6
+60efd1490
+60d1d7a27
+60f1b540e
+60e98fdf2
+60598159c
+60bc26e02
+603c5538b
+601e6ae76
+60db681de
+60fe0569f
+603c7d2a7
+60d29cfa6
+64dfbcaed
+68e4249f6
+60c886a6d
+60c9cfe92
+64ce35387
 400000000
 400000000
 400000000
@@ -1061,17 +1285,17 @@
 400000000
 400000000
 70fff0000
-68c3a81f4
+682fb4be7
 70fff0000
-60ba37372
-60186f80b
-6019c3593
-60c61ee57
-60c76f3e0
-60de9bb1b
-604bb8ff5
-6041e101e
-64c3c8ff6
+602a54702
+60f04d223
+60c483725
+602da83d2
+604fbd722
+6033e1732
+605fdcf20
+601463da7
+64e439194
 400000000
 400000000
 400000000
@@ -1080,6 +1304,7 @@
 400000000
 400000000
 400000000
+70fff0000
 400000000
 400000000
 400000000
@@ -1088,47 +1313,11 @@
 400000000
 400000000
 400000000
-682bec0a8
-60cfdfc21
-60237b2e2
-60cb92de2
-6037607d4
-60344c36d
-60f1bc976
-60b3a3703
-601b72adc
-60dd905e2
-60fa7d32b
-60ddb7f24
-600412ed6
-60efd1490
-60d1d7a27
-60f1b540e
-60e98fdf2
-60598159c
-60bc26e02
-603c5538b
-601e6ae76
-60db681de
-60fe0569f
-603c7d2a7
-60d29cfa6
-60dfbcaed
-60e4249f6
-60c886a6d
-60c9cfe92
-60ce35387
-602fb4be7
-602a54702
-60f04d223
-60c483725
-602da83d2
-604fbd722
-6033e1732
-605fdcf20
-601463da7
-60e439194
-60d67fbaf
+60fa0fd85
+400000000
+400000000
+70fff0000
+68d67fbaf
 60c9b8110
 60468d68c
 6019aed86
@@ -1167,13 +1356,47 @@
 60d6401df
 60e0330e9
 60305fa0e
-600d7afe4
-602d9cce1
+640d7afe4
+60fa0fd85
+70fff0000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+70fff0000
+682d9cce1
 602bbf7a9
 60ddd4d08
 60cddb922
 60f27128f
-6034493a7
+6834493a7
+70fff0000
 60257abeb
 60287f216
 6027b2954
@@ -1187,7 +1410,161 @@
 604249716
 60df6bd63
 60dbbfb97
-643444a63
+603444a63
+6039dd430
+60ddd7922
+60bf9f3e1
+60b596f5c
+60aa1b2e0
+60c9b2e5c
+60e24b506
+60161efdb
+60cba03e0
+6049dcd21
+60222306c
+602fbf187
+60c374555
+60e04c86f
+60c838a7a
+60f5d91a9
+602184af8
+603bad126
+60224b828
+6027f378b
+603a5d30b
+60f448ffb
+600baad0b
+6021dcb56
+601c56be9
+602b92e61
+603454d83
+60119e9e1
+60d06f590
+6027dfb88
+60aca7820
+6039d510f
+60c9d38a8
+60022c7d7
+603e652a1
+603678ca2
+603a71119
+603c8baa7
+602c6b98a
+60d9c2f8b
+601f9a950
+602058015
+60ce5778d
+60d5c1704
+60e66d539
+64385b429
+682a188df
+6041f5223
+603794773
+6052383ef
+60d650676
+60d9ccda1
+60f689224
+6043ccd1f
+600e22ef3
+600226fdc
+600baaf5a
+602a7fa88
+6007bf90f
+60d19805e
+601594b6a
+60169f9a5
+60de7f584
+604fb5586
+601e33ca2
+60c5abb8d
+6022407e2
+60c892d70
+601c12d59
+60cfa72d9
+6047d0d82
+602db8ff0
+6023cfba8
+601e16be4
+600266f56
+601834418
+60f578161
+6001d129b
+604bd9328
+601c52d7e
+601392dd8
+602fd035f
+600fc1318
+60f1caaf7
+60b186ed3
+6027673e2
+6029b7887
+60eca5388
+60378446f
+60d895127
+600c3eced
+60dd874fe
+60119b365
+60dfa118f
+601e3a8e3
+601dad38e
+60d6544eb
+60d84902a
+60d5b70e8
+604443892
+60e4245e4
+60d9a3002
+60344c4d8
+60c1aee74
+60e9c4e78
+60d9cd325
+60d25fd28
+60f23c0d9
+6021e4da0
+60a44adfe
+60d86d415
+60dfc8a7b
+60e7f1428
+60af9b201
+6045ad38a
+601196be2
+60ec6d390
+60d067c1b
+60d81c15a
+60f4294a4
+6026878a3
+60bc26dd6
+60e5a9295
+6047c1127
+6013d73a0
+601c43ed3
+60cf788f0
+60da5bdae
+6003ad714
+60dc34166
+60fa6d225
+60278cc75
+60d381007
+601db2d7e
+60e248bdd
+60bc7b4a5
+60cbbbb18
+60c090111
+602248ceb
+6024af7a7
+60061f0d8
+60d38015d
+601df30a0
+6043c1398
+6027e78a0
+6437e7a04
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
+400000000
 400000000
 400000000
 400000000
@@ -1466,6 +1843,63 @@
 400000000
 400000000
 400000000
+60fa0fd85
+400000000
+400000000
+400000000
+400000000
+400000000
+70fff0000
+60fa0fd85
+000000000
+400000000
+400000000
+400000000
+400000000
+60fa0fd85
+400000000
+70fff0000
+400000000
+000000000
+400000000
+400000000
+400000000
+400000000
+60fa0fd85
+70fff0000
+400000000
+000000000
+400000000
+400000000
+400000000
+400000000
+60fa0fd85
+400000000
+400000000
+400000000
+400000000
+400000000
+70fff0000
+000000000
+400000000
+400000000
+400000000
+400000000
+60fa0fd85
+400000000
+70fff0000
+000000000
+400000000
+400000000
+400000000
+400000000
+60fa0fd85
+70fff0000
+000000000
+400000000
+400000000
+400000000
+400000000
 400000000
 400000000
 400000000
