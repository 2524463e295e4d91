--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -353,6 +353,9 @@
     write_records(os.path.join(folder, "expect.hex"), bench.expect, scenario.cycles)
     ring = [(entry[0], entry[1], entry[2]) for entry in bench.ring_records]
     write_records(os.path.join(folder, "ring.hex"), ring, ring_cycles, keep_order=True)
+    with open(os.path.join(folder, "reports.txt"), "w") as handle:
+        for cycle, lock_count in model.core.report_lock_counts:
+            handle.write(f"{cycle} {lock_count}\n")
     if bench.request_index != len(bench.requests) or bench.outstanding is not None:
         raise RuntimeError(f"{scenario.name}: ring requests left without a response")
     if bench.loose_words:
@@ -975,8 +978,78 @@
     return sc
 
 
+# lock counter at the end of each burst, its length (None where the probe
+# runs set it) and when LOCK_THRESHOLD is 0: never, over the whole burst, or
+# from this many cycles after its start until the next ring write lands
+LOCK_BURSTS = [(0, 64, None), (0, 600, "whole"), (15, None, None), (16, None, None), (17, None, None),
+               (40, None, None), (62, None, None), (63, 1400, None), (5, None, 110), (30, None, 10)]
+LOCK_SLOT = 4000
+LOCK_OPEN = 0xFFFF
+
+
+def lock_plan(lengths):
+    sc = Scenario("lock_qualification", C1, 112)
+    onus = onu_set(sc, list(range(160, 160 + len(lengths))), ppm=20)
+    setup(sc, onus, threshold=LOCK_OPEN)
+    bursts = []
+    for index, (onu, length, (_, _, window)) in enumerate(zip(onus, lengths, LOCK_BURSTS)):
+        start = 400 + LOCK_SLOT * index
+        bursts.append((onu, start, length, 0))
+        first = symbols_to_cycle(1, start)
+        if window == "whole":
+            sc.write(ring_cycle(first) - 20, "LOCK_THRESHOLD", 0)
+            sc.write(ring_cycle(symbols_to_cycle(1, start + length)) + 10, "LOCK_THRESHOLD", LOCK_OPEN)
+        elif window is not None:
+            ring = ring_cycle(first + window)
+            sc.write(ring, "LOCK_THRESHOLD", 0)
+            sc.write(ring + 1, "LOCK_THRESHOLD", LOCK_OPEN)
+    schedule(sc, bursts, 1, 400)
+    last = symbols_to_cycle(1, 400 + LOCK_SLOT * len(lengths))
+    for name in ("LOCK_THRESHOLD", "REPORT_DROPPED"):
+        sc.read(ring_cycle(last), name)
+    sc.cycles = last + 300
+    return sc
+
+
+def lock_end_values(lengths):
+    sc = lock_plan(lengths)
+    sc.finish_samples()
+    model = Model()
+    model.run(sc.cycles, Bench(sc))
+    return [lock_count for _, lock_count in model.core.report_lock_counts]
+
+
+def case_lock_qualification():
+    targets = [target for target, _, _ in LOCK_BURSTS]
+    symbols_per_cycle = 12 / SYMBOL_SAMPLES
+
+    # first lengths: a 32-symbol preamble, one counter step a cycle but in the
+    # last 13 cycles, and about 130 cycles at threshold 0 where there is a stretch
+    lengths = []
+    for target, length, window in LOCK_BURSTS:
+        cycles = target + 13 + (window + 130 if isinstance(window, int) else 0)
+        lengths.append(length or 32 + round(cycles * symbols_per_cycle))
+
+    # Near the target a length step of half a cycle moves the burst's last
+    # cycle by at most one, so the end value never steps over the target.
+    for _ in range(12):
+        ends = lock_end_values(lengths)
+        if len(ends) != len(targets):
+            raise RuntimeError(f"lock_qualification: {len(ends)} reports for {len(targets)} bursts")
+        misses = [target - end for target, end in zip(targets, ends)]
+        if not any(misses):
+            return lock_plan(lengths)
+        for index, miss in enumerate(misses):
+            if miss and LOCK_BURSTS[index][1] is not None:
+                raise RuntimeError(f"lock_qualification: burst {index} ends at {ends[index]}, not {targets[index]}")
+            if miss:
+                lengths[index] += round(miss * symbols_per_cycle) if abs(miss) > 1 else 6 * miss
+    raise RuntimeError(f"lock_qualification: lock counter ends {ends}, not {targets}")
+
+
 BUILDERS = [case_workload, case_back_to_back, case_gaps, case_lane_shift, case_frame_parity, case_frame_errors,
-            case_acquisition, case_core_reset, case_ring_reset, case_both_resets, case_arbitration]
+            case_acquisition, case_core_reset, case_ring_reset, case_both_resets, case_arbitration,
+            case_lock_qualification]
 
 
 def generate(target, names=None, verbose=True):
@@ -994,6 +1067,8 @@
                 extra = f" symbols_per_kcycle {figure}"
             if name == "back_to_back":
                 extra = f" turnaround_cycles {model.core.registers[0x17]}"
+            if name == "lock_qualification":
+                extra = " lock counter ends " + " ".join(str(count) for _, count in model.core.report_lock_counts)
             print(f"{name:24s} {cycles:7d} cycles {seconds:6.1f} s{extra}", flush=True)
     if verbose:
         print(f"total {time.time() - begin:.1f} s")
