diff -ruN a/model/ctx_clear_vectors.py b/model/ctx_clear_vectors.py
--- a/model/ctx_clear_vectors.py
+++ b/model/ctx_clear_vectors.py
@@ -0,0 +1,316 @@
+"""Test vectors of the context clear."""
+
+import argparse
+import copy
+import pathlib
+import random
+import sys
+
+from model import vectors
+from model.huambo import Huambo, unpack_coefficients
+
+OUTPUT = vectors.OUTPUT / "ctx_clear"
+
+# Reset values of SQRT_LAMBDA and COEF1 to COEF3, so that no write is needed after a core reset
+SQRT_LAMBDA = 0x7D6A
+COEFFICIENT = 0x00004000
+
+# Roles of a record, which the bench checks as it takes the records in order
+PRIME = 1
+TARGET = 2
+FOLLOW = 3
+TRAFFIC = 4
+PARTIAL = 5
+
+# Sweep points of each case, as many as the bench runs
+READ_OFFSETS = range(-4, 4)
+WRITE_OFFSETS = range(-3, 4)
+OTHER_POINTS = 10
+COINCIDENCE_POINTS = 5
+STATUS_CLEAR_POINTS = 7
+CORE_RESET_POINTS = 23
+PRIMED_RESETS = 2
+RING_RESET_POINTS = 19
+BOTH_RESET_POINTS = 19
+
+# Subbands with a fixed role in the ring run
+NEVER_WRITTEN = 0x00
+UPPER_BITS = 0xA5
+LAST_SUBBAND = 0xFF
+
+
+class Script:
+    """Records of one run in the order in which the bench sends them, with the expected beats."""
+
+    def __init__(self, name, seed):
+        self.name = name
+        self.rng = random.Random(seed)
+        self.model = Huambo()
+        self.coefficients = unpack_coefficients([COEFFICIENT] * 3)
+        self.records = []
+        self.channels = {}
+        used = {record["tag"] for record in vectors.RUNS[name]().records}
+        self.free = [tag for tag in range(256) if tag not in used | {NEVER_WRITTEN, UPPER_BITS, LAST_SUBBAND}]
+        self.rng.shuffle(self.free)
+
+    def subband(self):
+        return self.free.pop()
+
+    def words(self, tag):
+        if tag not in self.channels:
+            self.channels[tag] = vectors.Channel(self.rng, self.rng.uniform(0.05, 0.5))
+        channel = self.channels[tag]
+        return [vectors.beat_word([vectors.quantize(value) for value in channel.snapshot()]) for _ in range(4)]
+
+    def run(self, tag, words, beats=4):
+        result = None
+        for word in words[:beats]:
+            result = self.model.beat(tag, word, self.coefficients, SQRT_LAMBDA)
+        return None if result is None else result[1]
+
+    def run_from(self, contexts, tag, words):
+        own = self.model.contexts
+        self.model.contexts = contexts
+        try:
+            return self.run(tag, words)
+        finally:
+            self.model.contexts = own
+
+    def save(self):
+        return copy.deepcopy((self.model.contexts, self.model.open_block, self.model.dropped))
+
+    def restore(self, state):
+        self.model.contexts, self.model.open_block, self.model.dropped = copy.deepcopy(state)
+
+    def add(self, tag, role, words, first, second=None, beats=4):
+        if first is None:
+            first = [0, 0]
+        if second is None:
+            second = first
+        if role in (TARGET, FOLLOW) and first != second:
+            assert first[0] != second[0], f"{self.name}: the two histories of subband {tag} share column 0"
+        self.records.append({"tag": tag, "role": role, "beats": beats, "words": words,
+                             "branches": [first, second]})
+
+    def update(self, tag, role):
+        words = self.words(tag)
+        self.add(tag, role, words, self.run(tag, words))
+
+    def partial(self, tag, beats):
+        words = self.words(tag)
+        self.run(tag, words, beats)
+        self.add(tag, PARTIAL, [word if index < beats else 0 for index, word in enumerate(words)], None,
+                 beats=beats)
+
+    def write(self, folder):
+        folder.mkdir(parents=True, exist_ok=True)
+        params = [SQRT_LAMBDA, COEFFICIENT, COEFFICIENT, COEFFICIENT, len(self.records)]
+        vectors._write(folder / "params.hex", params, 32)
+        lines = []
+        for record in self.records:
+            differ = int(record["branches"][0] != record["branches"][1])
+            header = record["tag"] | (record["role"] << 8) | (record["beats"] << 16) | (differ << 20)
+            lines += [header] + record["words"] + record["branches"][0] + record["branches"][1]
+        vectors._write(folder / "records.hex", lines, 128)
+
+
+# Runs
+def run_ring():
+    script = Script("ring", 201)
+
+    # Clear of a subband that was never written
+    script.model.clear(NEVER_WRITTEN)
+    script.model.clear(NEVER_WRITTEN)
+    script.update(NEVER_WRITTEN, TARGET)
+    script.update(NEVER_WRITTEN, FOLLOW)
+
+    # Clears at the fastest frame rate, to one subband and then to several
+    a, b, c, d = (script.subband() for _ in range(4))
+    traffic = script.subband()
+    for tag in (a, b, c, d, UPPER_BITS, LAST_SUBBAND):
+        script.update(tag, PRIME)
+    script.update(traffic, TRAFFIC)
+    script.model.clear(a)
+    script.update(a, TARGET)
+    script.update(UPPER_BITS, TRAFFIC)
+    script.update(traffic, TRAFFIC)
+    for tag in (b, c, d, LAST_SUBBAND):
+        script.model.clear(tag)
+    for tag in (b, c, d, LAST_SUBBAND):
+        script.update(tag, TARGET)
+    script.update(UPPER_BITS, TRAFFIC)
+    script.update(traffic, TRAFFIC)
+    return script
+
+
+def run_repeat():
+    script = Script("repeat", 202)
+    traffic = script.subband()
+    for _ in range(len(READ_OFFSETS) + len(WRITE_OFFSETS)):
+        tag = script.subband()
+        script.update(tag, PRIME)
+        words_k = script.words(tag)
+        words_traffic = script.words(traffic)
+        words_next = script.words(tag)
+        start = script.save()
+
+        # History 0: the clear comes after the context read of update k
+        after_read = [script.run(tag, words_k)]
+        traffic_result = script.run(traffic, words_traffic)
+        script.model.clear(tag)
+        after_read.append(script.run(tag, words_next))
+        end = script.save()
+
+        # History 1: the clear comes before the context read of update k
+        script.restore(start)
+        script.model.clear(tag)
+        before_read = [script.run(tag, words_k)]
+        assert script.run(traffic, words_traffic) == traffic_result
+        before_read.append(script.run(tag, words_next))
+        script.restore(end)
+
+        script.add(tag, TARGET, words_k, after_read[0], before_read[0])
+        script.add(traffic, TRAFFIC, words_traffic, traffic_result)
+        script.add(tag, FOLLOW, words_next, after_read[1], before_read[1])
+    return script
+
+
+def run_coef():
+    script = Script("coef", 203)
+    cleared = script.subband()
+    traffic = script.subband()
+    script.update(cleared, PRIME)
+    for _ in range(OTHER_POINTS):
+        script.update(traffic, TRAFFIC)
+        script.model.clear(cleared)
+        script.update(cleared, TARGET)
+    return script
+
+
+def run_tags():
+    script = Script("tags", 204)
+    cleared = script.subband()
+    finishing = script.subband()
+    opened = script.subband()
+    closing = script.subband()
+    script.update(cleared, PRIME)
+    for _ in range(COINCIDENCE_POINTS):
+        script.update(finishing, TRAFFIC)
+        script.partial(opened, 1)
+        script.update(closing, TRAFFIC)
+        script.model.clear(cleared)
+        script.update(cleared, TARGET)
+    return script
+
+
+def run_reset_core():
+    script = Script("reset_core", 205)
+    first = script.subband()
+    second = script.subband()
+
+    # Clears during the status clear and in the cycles after it
+    for _ in range(STATUS_CLEAR_POINTS):
+        script.model.reset_core()
+        script.update(first, TARGET)
+        script.update(second, TARGET)
+        script.update(second, FOLLOW)
+
+    # Core resets in the middle of a clear
+    for _ in range(CORE_RESET_POINTS):
+        script.model.reset_core()
+        script.update(second, TARGET)
+        script.update(second, FOLLOW)
+
+    # Every subband primed, then clears during two status clears
+    # Each update after a status clear also carries the beats of the context from before the reset, so
+    # that the bench can name a subband whose context the status clear skipped.
+    order = list(range(256))
+    script.rng.shuffle(order)
+    script.model.reset_core()
+    for tag in order:
+        script.update(tag, PRIME)
+    for _ in range(PRIMED_RESETS):
+        stale = copy.deepcopy(script.model.contexts)
+        script.model.reset_core()
+        script.rng.shuffle(order)
+        for tag in order:
+            words = script.words(tag)
+            script.add(tag, TARGET, words, script.run_from(stale, tag, words), script.run(tag, words))
+    return script
+
+
+def run_reset_both():
+    script = Script("reset_both", 207)
+    second = script.subband()
+    for _ in range(BOTH_RESET_POINTS):
+        script.model.reset_core()
+        script.update(second, TARGET)
+        script.update(second, FOLLOW)
+    return script
+
+
+def run_reset_ring():
+    script = Script("reset_ring", 206)
+    traffic = script.subband()
+    for _ in range(RING_RESET_POINTS):
+        swept = script.subband()
+        after = script.subband()
+        script.update(swept, PRIME)
+        script.update(after, PRIME)
+        words_swept = script.words(swept)
+        words_after = script.words(after)
+        words_traffic = script.words(traffic)
+        words_next = script.words(swept)
+        start = script.save()
+
+        # History 0: the clear cut by the reset took no effect
+        script.model.clear(after)
+        kept = [script.run(swept, words_swept)]
+        after_result = script.run(after, words_after)
+        traffic_result = script.run(traffic, words_traffic)
+        kept.append(script.run(swept, words_next))
+        end = script.save()
+
+        # History 1: the clear cut by the reset took effect
+        script.restore(start)
+        script.model.clear(after)
+        script.model.clear(swept)
+        taken = [script.run(swept, words_swept)]
+        assert script.run(after, words_after) == after_result
+        assert script.run(traffic, words_traffic) == traffic_result
+        taken.append(script.run(swept, words_next))
+        script.restore(end)
+
+        script.add(swept, TARGET, words_swept, kept[0], taken[0])
+        script.add(after, TARGET, words_after, after_result)
+        script.add(traffic, TRAFFIC, words_traffic, traffic_result)
+        script.add(swept, FOLLOW, words_next, kept[1], taken[1])
+    return script
+
+
+RUNS = {
+    "ring": run_ring,
+    "repeat": run_repeat,
+    "coef": run_coef,
+    "tags": run_tags,
+    "reset_core": run_reset_core,
+    "reset_ring": run_reset_ring,
+    "reset_both": run_reset_both,
+}
+
+
+def main(argv=None):
+    parser = argparse.ArgumentParser(description="Write the test vectors of the context clear's cases.")
+    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
+    parser.add_argument("runs", nargs="*", default=list(RUNS))
+    arguments = parser.parse_args(argv)
+    for name in arguments.runs:
+        script = RUNS[name]()
+        script.write(arguments.output / name)
+        updates = sum(1 for record in script.records if record["beats"] == 4)
+        print(f"clear vectors: {name}: {len(script.records)} records, {updates} updates")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/model/huambo.py b/model/huambo.py
--- a/model/huambo.py
+++ b/model/huambo.py
@@ -48,6 +48,17 @@
         self.open_block = None
         self.dropped = 0
 
+    def clear(self, subband):
+        """Clear one context, as a write of the subband to CTX_CLEAR does.
+
+        The next update of the subband starts as from a context that was never written. An update
+        whose context read came before the clear edge still completes from the old context, and its
+        context write leaves the subband invalid, so call clear() after that update.
+        """
+        if not 0 <= subband < len(self.contexts):
+            raise ValueError(f"subband {subband} out of range")
+        self.contexts[subband] = empty_context()
+
     def beat(self, tag, word, coefficients, sqrt_lambda):
         """Take one snapshot beat; returns (tag, eig_data beats) when it completes a block."""
         if self.open_block is not None and self.open_block["tag"] != tag:
diff -ruN a/model/vectors.py b/model/vectors.py
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -3,6 +3,7 @@
 import argparse
 import cmath
 import math
+import os
 import pathlib
 import random
 import sys
@@ -11,7 +12,20 @@
 from model.fixed import pack
 from model.huambo import Huambo, unpack_coefficients
 
-OUTPUT = schedule.REPOSITORY / "tests" / "cases"
+
+def _cases_folder():
+    # Look above the working folder too, because the patched copy of the model lies below build/
+    # in a folder that may be a link out of the checkout
+    if "HUAMBO_CASES" in os.environ:
+        return pathlib.Path(os.environ["HUAMBO_CASES"])
+    start = pathlib.Path(os.environ.get("PWD", os.getcwd()))
+    for folder in (schedule.REPOSITORY, start, *start.parents):
+        if (folder / "tests" / "cases").is_dir():
+            return folder / "tests" / "cases"
+    return schedule.REPOSITORY / "tests" / "cases"
+
+
+OUTPUT = _cases_folder()
 MEASURED = 0xFF
 SQRT_LAMBDA = 31130
 WINDOW_LOG2 = 6
