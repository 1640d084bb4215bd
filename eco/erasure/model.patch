diff -ruN a/model/ici_model.py b/model/ici_model.py
--- a/model/ici_model.py
+++ b/model/ici_model.py
@@ -4,6 +4,9 @@
 
 from dataclasses import dataclass, field
 
+# Revision whose rules the model follows, the base with erasure-gated feedback
+REVISION         = "erasure"
+
 CARRIERS         = 2809
 SEGMENT_CARRIERS = 216
 SEGMENTS         = 13
@@ -137,6 +140,7 @@
     layer_mod: int
     layer_map: int
     kernel:    dict = field(default_factory=dict)
+    threshold: int  = 0
 
     @classmethod
     def from_registers(cls, values, q=2):
@@ -223,15 +227,21 @@
 
 # -- Feedback levels -----------------------------------------------
 
+# A data carrier whose weight is below the CTRL threshold feeds back zero in
+# passes 2 and 3. Pilots and control carriers are never erased.
+def is_erased(kind, weight, threshold):
+    return kind == DATA and weight < threshold
+
+
 # One memory serves both rows of the feedback table. Carriers below k hold
 # this pass's decision, carriers above k still hold the previous pass's.
-def feedback_level(j, carriers, memory, pass_number):
+def feedback_level(j, carriers, memory, pass_number, erased):
     if not 0 <= j < CARRIERS:
         return ZERO
     kind = carriers[j].kind
     if kind in (PILOT_POSITIVE, PILOT_NEGATIVE):
         return known_level(kind)
-    if pass_number == 1:
+    if pass_number == 1 or erased[j]:
         return ZERO
     return decode_decision(memory.read(j), kind)
 
@@ -385,13 +395,16 @@
         check_bound("C2", c2[k], bounds)
         check_bound("G", g[k], bounds)
 
+    # Erasure, from the threshold sampled with the rest of the configuration
+    erased = [is_erased(carriers[k].kind, channel_state_weight(g[k]), config.threshold) for k in range(CARRIERS)]
+
     data_carriers = [k for k in range(CARRIERS) if carriers[k].kind == DATA]
     memory = DecisionMemory()
     outputs = []
 
     for pass_number in (1, 2, 3):
         def levels(j):
-            return feedback_level(j, carriers, memory, pass_number)
+            return feedback_level(j, carriers, memory, pass_number, erased)
 
         for k in range(CARRIERS):
             kind = carriers[k].kind
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,11 +1,12 @@
 # ----------------------------------------------------------------
 # make_cases.py  Test cases and traces from the reference model
 # ----------------------------------------------------------------
-# Usage: python3 model/make_cases.py [workload] [config_change] [stress]
+# Usage: python3 model/make_cases.py [workload] [config_change] [stress] [erasure] [erasure_meeting]
 # Writes tests/cases/<case>/ and, for debugging, one trace line per symbol,
 # pass and carrier plus the case figures under build/model/<case>/.
 
 import cmath
+import dataclasses
 import math
 import random
 import sys
@@ -481,10 +482,203 @@
     return symbols + [threshold_symbol(random.Random(20240504))]
 
 
+# -- Erasure cases -------------------------------------------------
+
+# The kernel of the ceiling symbol is strong enough for a carrier with a
+# large slope to reach the weight limit.
+CEILING_KERNEL  = {-2: (0, 0), -1: (-96, 470), 1: (90, -466), 2: (0, 0)}
+CEILING_WEIGHTS = [1022, 1023, 1022, 1023, 1100]
+FLOOR_CHANNELS  = [(10, 12), (-9, 7), (6, -13), (-11, -8), (14, 3), (0, 15)]
+FLOOR_SLOPES    = [(20, -9), (-16, 14), (11, 19), (-21, -5), (3, 22), (18, 12)]
+TAIL_START      = 2800
+
+
+def carrier_weights(words, config):
+    carriers = [model.unpack_bin(word) for word in words]
+    table = [model.leakage_coefficients(carrier, config, Q) for carrier in carriers]
+    return [model.channel_state_weight(model.gain_g(k, table, Q)) for k in range(CARRIERS)]
+
+
+def outputs_at(entry, threshold):
+    return model.process_symbol(entry["words"], dataclasses.replace(entry["config"], threshold=threshold), Q)
+
+
+def require(condition, message):
+    if not condition:
+        sys.exit(f"erasure case: {message}")
+
+
+def require_weights(name, entry, weights, kinds):
+    found = carrier_weights(entry["words"], entry["config"])
+    for weight in weights:
+        require(any(found[k] == weight for k in range(CARRIERS) if kinds[k] == DATA),
+                f"{name} has no data carrier of weight {weight}")
+    return found
+
+
+# A threshold t is told from t - 1 and t + 1 only when the carriers on
+# either side of it change the soft symbols of their neighbours.
+def require_sensitive(name, entry, thresholds):
+    outputs = {t: outputs_at(entry, t) for t in thresholds}
+    for first, second in zip(thresholds, thresholds[1:]):
+        require(outputs[first] != outputs[second], f"{name} gives the same soft symbols at thresholds {first} and {second}")
+
+
+def tuned_channel(rng, rest, weight):
+    # Channel whose |h|^2 brings the weight G >> 10 to the target
+    low = weight * 1024 - rest
+    high = low + 1024
+    for real in rng.sample(range(-512, 512), 1024):
+        square = low - real * real
+        imaginary = math.isqrt(max(square, 0))
+        if imaginary * imaginary < square:
+            imaginary += 1
+        if imaginary <= 511 and real * real + imaginary * imaginary < high:
+            return (real, rng.choice([imaginary, -imaginary]))
+    return None
+
+
+def erasure_symbol(symbol, channel, config, noise_sigma, rng, edit=None):
+    kinds = carrier_kinds(symbol)
+    for k in range(TAIL_START, CARRIERS):
+        kinds[k] = DATA
+    responses = [channel.response(k) for k in range(CARRIERS)]
+    channels = [quantize(h, 10) for h, _ in responses]
+    slopes = [quantize(s, 9) for _, s in responses]
+    if edit is not None:
+        edit(kinds, channels, slopes)
+    levels = transmitted_levels(kinds, config, rng)
+    bins = received_bins(channels, slopes, kinds, levels, config, [noise_sigma] * CARRIERS, rng)
+    return {"config": config, "words": symbol_words(bins, channels, slopes, kinds), "levels": levels}, kinds
+
+
+def window_symbol(rng):
+    # Threshold in the body of the weight spread, with pilots and control
+    # carriers below it
+    config = model.Configuration(layer_mod(model.QPSK, model.QAM16, model.QAM64),
+                                 layer_map(hierarchical_layers()), WORKLOAD_KERNEL, 60)
+    channel = Channel(rng, 270, TRAIN_PATHS, 0.32)
+    entry, kinds = erasure_symbol(0, channel, config, 18, rng)
+    weights = require_weights("window symbol", entry, [59, 60, 61], kinds)
+    for kind in (PILOT_POSITIVE, PILOT_NEGATIVE, CONTROL):
+        require(any(kinds[k] == kind and weights[k] < 60 for k in range(CARRIERS)),
+                f"window symbol has no carrier of type {kind} below the threshold")
+    require_sensitive("window symbol", entry, [59, 60, 61, 62])
+    return entry
+
+
+def ceiling_symbol(rng):
+    # Threshold 1,023, with carriers of weight 1,022 and 1,023 between 1,400
+    # and 1,520 whose slopes are at the limit
+    config = model.Configuration(layer_mod(model.QAM16, model.QAM64, model.QPSK),
+                                 layer_map([1, 0, 2, 1, 0, 2, 1, 0, 2, 1, 0, 2, 1]), CEILING_KERNEL, 1023)
+    channel = Channel(rng, 260, TRAIN_PATHS, 0.30)
+
+    def edit(kinds, channels, slopes):
+        turn = 0
+        for k in range(1400, 1520):
+            if kinds[k] != DATA or k % 3 == 0:
+                continue
+            for attempt in range(PLACING_ATTEMPTS):
+                slope = (rng.choice([-256, 255, -240, 230]), rng.choice([-256, 255, -235, 244]))
+                leak = model.leakage_coefficients(model.Carrier(model.ZERO, model.ZERO, slope, DATA), config, Q)
+                rest = sum(model.magnitude_squared(leak[m]) for m in model.kernel_taps(Q))
+                placed = tuned_channel(rng, rest, CEILING_WEIGHTS[turn % len(CEILING_WEIGHTS)])
+                if placed is not None:
+                    break
+            else:
+                sys.exit(f"ceiling symbol: carrier {k} found no channel for its weight")
+            channels[k], slopes[k] = placed, slope
+            turn += 1
+
+    entry, kinds = erasure_symbol(1, channel, config, 18, rng, edit)
+    require_weights("ceiling symbol", entry, [1022, 1023], kinds)
+    require_sensitive("ceiling symbol", entry, [1022, 1023, 1024])
+    return entry
+
+
+def floor_symbol(rng):
+    # Threshold 0, with data carriers of weight 0 between 900 and 960 that
+    # still leak into their neighbours
+    config = model.Configuration(layer_mod(model.QAM64, model.QPSK, model.QAM16),
+                                 layer_map([2, 2, 1, 0, 0, 1, 2, 2, 1, 0, 0, 1, 2]), WORKLOAD_KERNEL, 0)
+    channel = Channel(rng, 280, TRAIN_PATHS, 0.34)
+
+    def edit(kinds, channels, slopes):
+        for turn, k in enumerate(k for k in range(900, 960) if kinds[k] == DATA):
+            channels[k] = FLOOR_CHANNELS[turn % len(FLOOR_CHANNELS)]
+            slopes[k] = FLOOR_SLOPES[turn % len(FLOOR_SLOPES)]
+
+    entry, kinds = erasure_symbol(2, channel, config, 18, rng, edit)
+    require_weights("floor symbol", entry, [0], kinds)
+    require_sensitive("floor symbol", entry, [0, 1])
+    return entry
+
+
+def middle_symbol(rng):
+    # Threshold 341, whose bits alternate, in a strong channel
+    config = model.Configuration(layer_mod(model.QAM16, model.QPSK, model.QAM64),
+                                 layer_map([0, 1, 2, 2, 1, 0, 0, 1, 2, 2, 1, 0, 1]), CEILING_KERNEL, 341)
+    channel = Channel(rng, 400, TRAIN_PATHS, 0.5)
+    entry, kinds = erasure_symbol(3, channel, config, 24, rng)
+    require_weights("middle symbol", entry, [340, 341, 342], kinds)
+    require_sensitive("middle symbol", entry, [340, 341, 342, 343])
+    return entry
+
+
+# The last pass-3 carriers of a symbol are still ahead of the erasure
+# compare when the next symbol starts. The soft symbols must change when
+# the pass-3 carriers from index first on take the next symbol's threshold.
+def require_tail(name, entry, next_threshold):
+    weights = carrier_weights(entry["words"], entry["config"])
+    kinds = [model.unpack_bin(word).kind for word in entry["words"]]
+    expected = outputs_at(entry, entry["config"].threshold)
+    original = model.feedback_level
+    for first in (TAIL_START, CARRIERS - 2):
+        late = [model.is_erased(kinds[k], weights[k], entry["config"].threshold if k < first else next_threshold)
+                for k in range(CARRIERS)]
+
+        def late_level(j, carriers, memory, pass_number, erased):
+            return original(j, carriers, memory, pass_number, late if pass_number == 3 else erased)
+
+        model.feedback_level = late_level
+        try:
+            outputs = outputs_at(entry, entry["config"].threshold)
+        finally:
+            model.feedback_level = original
+        require(outputs != expected, f"{name} does not show the next threshold taken from carrier {first} of pass 3")
+
+
+def erasure_case():
+    rng = random.Random(20240505)
+    symbols = [window_symbol(rng), ceiling_symbol(rng), floor_symbol(rng), middle_symbol(rng)]
+    for index, (entry, following) in enumerate(zip(symbols, symbols[1:])):
+        require_tail(f"symbol {index}", entry, following["config"].threshold)
+    return symbols
+
+
+# One symbol under two thresholds, for a CTRL write swept across its start
+MEETING_THRESHOLDS = [45, 90]
+
+
+def erasure_meeting_case():
+    rng = random.Random(20240506)
+    config = model.Configuration(layer_mod(model.QPSK, model.QAM64, model.QAM16),
+                                 layer_map(hierarchical_layers()), WORKLOAD_KERNEL)
+    channel = Channel(rng, 270, TRAIN_PATHS, 0.32)
+    entry, _ = erasure_symbol(1, channel, config, 18, rng)
+    symbols = [dict(entry, config=dataclasses.replace(config, threshold=t)) for t in MEETING_THRESHOLDS]
+    outputs = [outputs_at(entry, t) for t in MEETING_THRESHOLDS]
+    require(outputs[0][:64] != outputs[1][:64], "the meeting symbol's two thresholds give the same first soft symbols")
+    return symbols
+
+
 CASE_BUILDERS = {
-    "workload":      workload_case,
-    "config_change": config_change_case,
-    "stress":        stress_case,
+    "workload":        workload_case,
+    "config_change":   config_change_case,
+    "stress":          stress_case,
+    "erasure":         erasure_case,
+    "erasure_meeting": erasure_meeting_case,
 }
 
 
@@ -529,6 +723,8 @@
     write_hex(case_folder / "config.hex", configs, 8)
     write_hex(case_folder / "expected.hex", expected, 10)
     write_hex(case_folder / "counts.hex", counts, 8)
+    if any(entry["config"].threshold for entry in symbols):
+        write_hex(case_folder / "threshold.hex", [entry["config"].threshold for entry in symbols], 3)
     (trace_folder / "trace.txt").write_text("\n".join(trace_lines) + "\n")
     return figures
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,6 +2,7 @@
 # test_model.py  Self-checks of the ICI canceller reference model
 # ----------------------------------------------------------------
 
+import dataclasses
 import math
 import random
 import sys
@@ -199,6 +200,44 @@
     assert record.decision == (9, 0) and record.fed_back == (9, 0), f"carrier 0 decision {record.decision}"
 
 
+# -- Erasure -------------------------------------------------------
+
+def test_erasure_rule():
+    assert model.is_erased(DATA, 59, 60)
+    assert not model.is_erased(DATA, 60, 60)
+    assert not model.is_erased(DATA, 0, 0)
+    assert not model.is_erased(DATA, 1023, 1023)
+    for kind in (PILOT_POSITIVE, PILOT_NEGATIVE, CONTROL):
+        assert not model.is_erased(kind, 0, 1023), f"type {kind} erased"
+
+
+def test_erased_feedback():
+    rng = random.Random(13)
+    config = mixed_configuration(make_cases.WORKLOAD_KERNEL)
+    words, _, kinds = random_symbol(rng, config, 90)
+    threshold = 100
+    traces = {}
+    for value in (0, threshold):
+        traces[value] = []
+        model.process_symbol(words, dataclasses.replace(config, threshold=value), Q, traces[value])
+    base = {(record.pass_number, record.k): record for record in traces[0]}
+    erased = {(record.pass_number, record.k): record for record in traces[threshold]}
+    weights = [model.channel_state_weight(base[(1, k)].g) for k in range(CARRIERS)]
+    for kind in (DATA, PILOT_POSITIVE, CONTROL):
+        assert any(kinds[k] == kind and weights[k] < threshold for k in range(CARRIERS)), f"no type {kind} below"
+    assert any(kinds[k] == DATA and weights[k] >= threshold for k in range(CARRIERS)), "no data carrier above"
+
+    # Pass 1 is the base pass, passes 2 and 3 feed back zero for data below
+    for k in range(CARRIERS):
+        assert erased[(1, k)] == base[(1, k)], f"carrier {k}: pass 1 changed by the threshold"
+        for pass_number in (2, 3):
+            record = erased[(pass_number, k)]
+            if kinds[k] == DATA and weights[k] < threshold:
+                assert record.fed_back == model.ZERO, f"pass {pass_number} carrier {k}: fed back {record.fed_back}"
+            else:
+                assert record.fed_back == record.decision, f"pass {pass_number} carrier {k}: decision not fed back"
+
+
 # -- Decision memory -----------------------------------------------
 
 def test_decision_bytes():
@@ -244,12 +283,14 @@
         configs = read_hex(folder / "config.hex")
         expected = read_hex(folder / "expected.hex")
         counts = read_hex(folder / "counts.hex")
+        thresholds = read_hex(folder / "threshold.hex") if (folder / "threshold.hex").exists() else [0] * len(counts)
         symbols = builder()
         assert bins == [word for entry in symbols for word in entry["words"]], f"{name}: bins differ from the generator"
 
         outputs = []
         for s in range(len(counts)):
             config = model.Configuration.from_registers(configs[(2 + 2 * case_q) * s:(2 + 2 * case_q) * (s + 1)], case_q)
+            config.threshold = thresholds[s]
             result = model.process_symbol(bins[CARRIERS * s:CARRIERS * (s + 1)], config, case_q)
             assert len(result) == counts[s], f"{name} symbol {s}: {len(result)} outputs, counts.hex {counts[s]}"
             outputs += result
