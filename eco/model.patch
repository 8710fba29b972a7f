--- a/model/msu_model.py
+++ b/model/msu_model.py
@@ -109,12 +109,14 @@
 
 
 class Node:
-    def __init__(self, name, left, right):
+    def __init__(self, name, left, right, shortcut=False):
         self.name = name
         self.children = (left, right)
         self.heads = [None, None]
+        self.shortcut = shortcut
         self.decisions = 0
         self.ties = 0
+        self.shortcuts = 0
         self.full_match_ties = 0
         self.equal_key_ties = 0
         self.sentinels = 0
@@ -153,6 +155,10 @@
                 winner = 0
             elif right_rank < left_rank:
                 winner = 1
+            elif self.shortcut and left_rank == 0:
+                # both keys equal the previous output, so the lower run goes first
+                self.shortcuts += 1
+                winner = 0
             else:
                 winner = self.settle_tie(left, right)
 
@@ -178,14 +184,18 @@
 
 
 class Tree:
-    """Fifteen nodes: n1_i takes runs 2i and 2i+1, then n2_*, n3_* and the root n4_0."""
+    """Fifteen nodes: n1_i takes runs 2i and 2i+1, then n2_*, n3_* and the root n4_0.
+
+    With shortcut set (CONFIG.SHORTCUT of revision B) a node whose heads both have
+    rank 0 takes the left one without a resolver call.
+    """
 
-    def __init__(self, runs=RUNS):
+    def __init__(self, runs=RUNS, shortcut=False):
         self.leaves = [Leaf(run, run >= runs) for run in range(RUNS)]
         self.levels = []
         below = self.leaves
         for level in range(1, 5):
-            nodes = [Node(f"n{level}_{index}", below[2 * index], below[2 * index + 1])
+            nodes = [Node(f"n{level}_{index}", below[2 * index], below[2 * index + 1], shortcut)
                      for index in range(len(below) // 2)]
             self.levels.append(nodes)
             below = nodes
@@ -216,8 +226,12 @@
             won.append(entry)
 
     def ties(self):
+        """Resolver calls, which is what the TIES counter counts."""
         return sum(node.ties for node in self.nodes())
 
+    def shortcuts(self):
+        return sum(node.shortcuts for node in self.nodes())
+
     def decisions(self):
         return sum(node.decisions for node in self.nodes())
 
@@ -243,9 +257,9 @@
 class Unit:
     """Port-level model: drop checks, slot pools, credits, counters and the merge."""
 
-    def __init__(self, runs=RUNS):
+    def __init__(self, runs=RUNS, shortcut=False):
         self.runs = runs
-        self.tree = Tree(runs)
+        self.tree = Tree(runs, shortcut)
         self.in_use = [0] * RUNS
         self.credits = []
         self.pending = [[] for _ in range(RUNS)]
@@ -359,25 +373,91 @@
     raise ValueError("no record to miscode")
 
 
-def run_trial(sequence, runs):
-    unit = Unit(runs)
+def run_trial(sequence, runs, shortcut=False):
+    unit = Unit(runs, shortcut)
     for record in sequence:
         unit.send(record.run, record)
     return unit
 
 
-def self_test(trials, seed, inject_fault):
+def shortcut_test(seed):
+    """Failures of the full-match shortcut against the same inputs with the bit off."""
+    failures = 0
+
+    # random inputs: same output, and each node trades exactly its full-match ties for shortcuts
+    rng = random.Random(seed + 2)
+    trials = 100
+    differing = 0
+    ties_off = 0
+    ties_on = 0
+    shortcuts = 0
+    for _ in range(trials):
+        runs = rng.randint(1, RUNS)
+        alphabet = rng.choice([(0,), (0, 1), (0, 1, 2)])
+        batches = rng.randint(1, 3)
+        queues = [deque(record for batch in range(batches)
+                        for record in random_run(rng, run, batch, rng.randint(1, 6), alphabet))
+                  for run in range(runs)]
+        sequence = []
+        while any(queues):
+            sequence.append(rng.choice([queue for queue in queues if queue]).popleft())
+        plain = run_trial(sequence, runs)
+        fast = run_trial(sequence, runs, shortcut=True)
+        same_nodes = all(on.ties == off.ties - off.full_match_ties and on.shortcuts == off.full_match_ties
+                         for on, off in zip(fast.tree.nodes(), plain.tree.nodes()))
+        if fast.tree.output != plain.tree.output or fast.check_tree() or not same_nodes:
+            differing += 1
+        ties_off += plain.tree.ties()
+        ties_on += fast.tree.ties()
+        shortcuts += fast.tree.shortcuts()
+    print(f"shortcut: {trials} trials, {shortcuts} shortcuts, ties {ties_off} with the bit off "
+          f"and {ties_on} with it on, {differing} differ")
+    if differing or shortcuts == 0:
+        failures += 1
+
+    # two runs of one repeated key: the second pair at n1_0 is a full match
+    key = (5, 7, 1, 0, 0, 0, 0, 0)
+    sequence = [Record(run, key, (run << 8) | index, *code(key, None if index == 0 else key), index == 1)
+                for run in (0, 1) for index in (0, 1)]
+    plain = run_trial(sequence, 2)
+    fast = run_trial(sequence, 2, shortcut=True)
+    counts = (plain.tree.ties(), fast.tree.ties(), fast.tree.shortcuts())
+    equal_ok = counts == (2, 1, 1) and fast.tree.output == plain.tree.output and not fast.check_tree()
+    print(f"shortcut on equal keys: ties {counts[0]} off, {counts[1]} on with {counts[2]} shortcut, "
+          f"{'as expected' if equal_ok else 'NOT as expected'}")
+    if not equal_ok:
+        failures += 1
+
+    # A record coded as a full match that is not one. The resolver still orders it by its
+    # key, but the shortcut trusts the code and sends it early, which the check must catch.
+    higher = (5, 9, 0, 0, 0, 0, 0, 0)
+    sequence = [Record(0, key, 0x00, 0, 5), Record(0, higher, 0x01, MAX_OFFSET, 0, True),
+                Record(1, key, 0x10, 0, 5), Record(1, key, 0x11, MAX_OFFSET, 0, True)]
+    plain_errors = run_trial(sequence, 2).check_tree()
+    fast_errors = run_trial(sequence, 2, shortcut=True).check_tree()
+    caught = not plain_errors and bool(fast_errors)
+    print(f"shortcut on a false full match: {len(plain_errors)} errors with the bit off, "
+          f"{len(fast_errors)} with it on, {'caught' if caught else 'NOT caught'}")
+    for line in fast_errors[:1]:
+        print(f"  {line}")
+    if not caught:
+        failures += 1
+    return failures
+
+
+def self_test(trials, seed, inject_fault, shortcut):
     rng = random.Random(seed)
     failures = 0
     records = 0
     ties = 0
+    shortcuts = 0
     decisions = 0
     for trial in range(trials):
         runs = rng.randint(1, RUNS)
         sequence = random_input(rng, runs, rng.randint(1, 3))
         if inject_fault and trial == 0:
             sequence = miscode(sequence, runs)
-        unit = run_trial(sequence, runs)
+        unit = run_trial(sequence, runs, shortcut)
         errors = unit.check_tree() + batch_output_errors(unit.tree.output)
         if errors:
             failures += 1
@@ -385,8 +465,11 @@
                 print(f"FAIL trial {trial} (RUNS {runs}): {errors[0]}")
         records += len(unit.expected)
         ties += unit.tree.ties()
+        shortcuts += unit.tree.shortcuts()
         decisions += unit.tree.decisions()
-    print(f"{trials} random trials, {records} records, {decisions} decisions, {ties} ties, {failures} failed")
+    saved = f" (and {shortcuts} shortcuts)" if shortcut else ""
+    print(f"{trials} random trials, {records} records, {decisions} decisions, {ties} ties{saved}, "
+          f"{failures} failed")
 
     # drops: a seventeenth record without a credit, a bad offset, an absent run
     unit = Unit(2)
@@ -416,6 +499,8 @@
         print(f"  {line}")
     if not caught:
         failures += 1
+
+    failures += shortcut_test(seed)
     return failures
 
 
@@ -426,12 +511,14 @@
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--inject-fault", action="store_true",
                         help="miscode one record of the first trial, which must then fail")
+    parser.add_argument("--shortcut", action="store_true",
+                        help="random trials with CONFIG.SHORTCUT set (revision B)")
     args = parser.parse_args()
     if not args.self_test:
         parser.print_help()
         return 2
     start = time.monotonic()
-    failures = self_test(args.trials, args.seed, args.inject_fault)
+    failures = self_test(args.trials, args.seed, args.inject_fault, args.shortcut)
     print(f"{'SELF-TEST FAIL' if failures else 'SELF-TEST PASS'} ({time.monotonic() - start:.1f} s)")
     return 1 if failures else 0
 
