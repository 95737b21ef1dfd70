diff -ruN a/model/combiner.py b/model/combiner.py
--- a/model/combiner.py
+++ b/model/combiner.py
@@ -14,6 +14,9 @@
 PDCCH_LEVELS = [(SPACE_COMMON, 2, 4), (SPACE_COMMON, 3, 2),
                 (SPACE_UE, 0, 6), (SPACE_UE, 1, 6), (SPACE_UE, 2, 2), (SPACE_UE, 3, 2)]
 
+# UE-specific candidates M(L) per log2 L, which scale the carrier indicator offset
+UE_CANDIDATES = [6, 6, 2, 2]
+
 SUM_BITS = 12
 SOFT_BITS = 8
 
@@ -25,6 +28,18 @@
     return getattr(obj, name)
 
 
+def carrier_enabled(config):
+    """True while carrier_indicator_enable is set; a configuration without it has it clear."""
+    if isinstance(config, dict):
+        return bool(config.get("carrier_indicator_enable", 0))
+    return bool(getattr(config, "carrier_indicator_enable", 0))
+
+
+def carrier_indicator(config):
+    """n_CI of TS 36.213 sections 9.1.1 and 9.1.4: the field while enabled, else 0."""
+    return field(config, "carrier_indicator") if carrier_enabled(config) else 0
+
+
 def hash_y(rnti, subframe):
     """Y_k of TS 36.213 section 9.1.1 (A = 39827, D = 65537), Y_-1 = rnti."""
     y = rnti
@@ -38,6 +53,7 @@
     y = hash_y(field(record, "rnti"), field(record, "subframe"))
     enables = {SPACE_COMMON: field(config, "common_enable"),
                SPACE_UE: field(config, "ue_enable")}
+    n_ci = carrier_indicator(config)
     result = []
     for space, level, count in PDCCH_LEVELS:
         if not enables[space]:
@@ -45,7 +61,7 @@
         per_level = n_cce >> level
         if per_level == 0:
             continue
-        base = 0 if space == SPACE_COMMON else y
+        base = 0 if space == SPACE_COMMON else y + UE_CANDIDATES[level] * n_ci
         for m in range(count):
             result.append((space, level, m, ((base + m) % per_level) << level))
     return result
@@ -69,6 +85,7 @@
     y = hash_y(field(record, "rnti"), field(record, "subframe"))
     n_ecce = 4 * epdcch_pairs(config)
     counts = epdcch_level_counts(config)
+    n_ci = carrier_indicator(config)
     result = []
     for level in range(6):
         count = counts[level]
@@ -77,7 +94,7 @@
         per_level = n_ecce >> level
         for m in range(count):
             offset = (m * per_level) // count
-            result.append((level, m, ((y + offset) % per_level) << level))
+            result.append((level, m, ((y + offset + n_ci) % per_level) << level))
     return result
 
 
@@ -126,13 +143,20 @@
     return beats
 
 
+def first_size(config, space):
+    """Size 0 of a PDCCH space: the common space has its own while the carrier indicator is enabled."""
+    if space == SPACE_COMMON and carrier_enabled(config):
+        return field(config, "common_dci_size_1")
+    return field(config, "dci_size_1")
+
+
 def pdcch_stream(config, record, n_cce, llrs):
     """Soft beats of a PDCCH phase from the LLR sequence of the quadruplets."""
     beats = []
     for space, level, m, cce in pdcch_candidates(config, record, n_cce):
         length = 72 << level
         candidate = llrs[72 * cce:72 * cce + length]
-        sizes = [field(config, "dci_size_1"),
+        sizes = [first_size(config, space),
                  field(config, "dci_size_common" if space == SPACE_COMMON else "dci_size_2")]
         for size, code_length in enumerate(sizes):
             beats += decode_beats(candidate, code_length, make_tag(space, level, m, size))
diff -ruN a/model/control.py b/model/control.py
--- a/model/control.py
+++ b/model/control.py
@@ -14,14 +14,17 @@
 EPDCCH_PRB_LOW = 0x020
 EPDCCH_PRB_HIGH = 0x024
 EPDCCH_CANDIDATES = 0x028
+CARRIER = 0x02C
 COMMIT = 0x030
 SUBFRAME = 0x034
 STATUS = 0x040
 EVENTS = 0x044
 PHASES = 0x048
 
-STAGING = (CELL, AGGRESSOR_1, AGGRESSOR_2, ESTIMATOR, PDCCH, EPDCCH, EPDCCH_SIZES,
-           EPDCCH_PRB_LOW, EPDCCH_PRB_HIGH, EPDCCH_CANDIDATES)
+# Software of release 1.1 stages the registers up to 0x028 and knows no CARRIER
+STAGING_WITHOUT_CARRIER = (CELL, AGGRESSOR_1, AGGRESSOR_2, ESTIMATOR, PDCCH, EPDCCH, EPDCCH_SIZES,
+                           EPDCCH_PRB_LOW, EPDCCH_PRB_HIGH, EPDCCH_CANDIDATES)
+STAGING = STAGING_WITHOUT_CARRIER + (CARRIER,)
 READ_ONLY = (ID, STATUS, PHASES)
 MAPPED = (ID,) + STAGING + (COMMIT, SUBFRAME, STATUS, EVENTS, PHASES)
 
@@ -41,10 +44,13 @@
              ("epdcch_pair_code", 4, 2), ("epdcch_start_symbol", 8, 3),
              ("epdcch_scrambling_id", 16, 9)],
     EPDCCH_SIZES: [("epdcch_dci_size_1", 0, 7), ("epdcch_dci_size_2", 8, 7)],
+    CARRIER: [("carrier_indicator", 0, 3), ("carrier_indicator_enable", 8, 1),
+              ("common_dci_size_1", 16, 7)],
 }
 
 # Order and widths of config_t, most significant field first
 CONFIG_LAYOUT = [
+    ("carrier_indicator", 3), ("carrier_indicator_enable", 1), ("common_dci_size_1", 7),
     ("n_rb", 7), ("serving_cell_id", 9), ("phich_ng", 2),
     ("aggressor_1_id", 9), ("aggressor_1_enable", 1),
     ("aggressor_2_id", 9), ("aggressor_2_enable", 1),
@@ -71,6 +77,7 @@
         "epdcch_dci_size_1": 46, "epdcch_dci_size_2": 73,
         "epdcch_candidates": [2, 4, 2, 2, 1, 0],
         "epdcch_prb": [0] * MAX_PAIRS,
+        "carrier_indicator": 0, "carrier_indicator_enable": 0, "common_dci_size_1": 0,
     }
 
 
@@ -120,9 +127,14 @@
     return config
 
 
-def register_writes(config):
-    """(offset, value) writes that stage the configuration."""
-    return [(offset, pack_register(config, offset)) for offset in STAGING]
+def register_writes(config, carrier=True):
+    """(offset, value) writes that stage the configuration.
+
+    With carrier False the writes stop at 0x028, as software of release 1.1 does,
+    and CARRIER keeps what it holds.
+    """
+    offsets = STAGING if carrier else STAGING_WITHOUT_CARRIER
+    return [(offset, pack_register(config, offset)) for offset in offsets]
 
 
 def config_bits(config):
@@ -161,6 +173,9 @@
         for name in ("dci_size_1", "dci_size_2"):
             if not _size_valid(config[name]):
                 errors.append(name)
+    if config.get("carrier_indicator_enable") and config["common_enable"]:
+        if not _size_valid(config["common_dci_size_1"]):
+            errors.append("common_dci_size_1")
     if config["epdcch_pair_code"] == 3:
         errors.append("epdcch_pair_code")
     if config["epdcch_enable"]:
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -16,6 +16,7 @@
 from model.scenario import Scene  # noqa: E402
 
 GENERATOR = "model/make_cases.py"
+CARRIER_GENERATOR = "model/make_cases.py with eco/eco1/bench.patch (make eco1-cases)"
 
 # Core stream operations
 CORE_END = 0x00
@@ -84,10 +85,11 @@
 class Case:
     """Both operation streams of one run, its data files and the model that predicts it."""
 
-    def __init__(self, name, seed, scene):
+    def __init__(self, name, seed, scene, carrier=False):
         self.name = name
         self.seed = seed
         self.scene = scene
+        self.carrier = carrier
         self.core = []
         self.fabric = []
         self.tones = []
@@ -210,7 +212,7 @@
 
     # Software sequences
     def stage(self, config):
-        for offset, value in control.register_writes(config):
+        for offset, value in control.register_writes(config, self.carrier):
             self.write(offset, value)
 
     def commit(self, config):
@@ -357,7 +359,8 @@
     def write_files(self, directory):
         path = os.path.join(directory, self.name)
         os.makedirs(path, exist_ok=True)
-        title = "// Generated by %s, run %s, seed %d" % (GENERATOR, self.name, self.seed)
+        generator = CARRIER_GENERATOR if self.carrier else GENERATOR
+        title = "// Generated by %s, run %s, seed %d" % (generator, self.name, self.seed)
         watchdog = 2 * (self.core_cycles + 4 * len(self.expect)) + 100000
         files = {
             "params.hex": ["%08x" % len(self.expect), "%08x" % watchdog],
@@ -756,14 +759,31 @@
 
 def run_ahb():
     """AHB errors, wait states, bursts, and stale and late SUBFRAME records."""
+    return ahb_case("ahb", carrier=False)
+
+
+def run_ahb_carrier():
+    """The AHB run with CARRIER at 0x02C, its reset value, fields and commit checks."""
+    return ahb_case("ahb_carrier", carrier=True)
+
+
+def ahb_case(name, carrier):
+    """AHB errors, wait states, bursts, and stale and late SUBFRAME records.
+
+    Without carrier the run expects the register map of release 1.1, in which 0x02C
+    is unmapped. With it, CARRIER is staged with the rest, and the subframes run
+    with the carrier indicator fields set but its enable clear, so their soft beats
+    must equal those of release 1.1.
+    """
     scene = Scene(seed=91, n_rb=15, serving_cell_id=200, aggressor_ids=())
-    case = Case("ahb", 91, scene)
+    case = Case(name, 91, scene, carrier)
     default = control.default_config()
+    staging = control.STAGING if carrier else control.STAGING_WITHOUT_CARRIER
 
     # Reset values and reserved bits
     case.poll(control.STATUS, CORE_ACTIVE, CORE_ACTIVE, tries=50)
     case.read(control.ID, control.ID_VALUE)
-    for offset in control.STAGING:
+    for offset in staging:
         case.read(offset, control.pack_register(default, offset))
     case.read(control.COMMIT, 0)
     case.read(control.EVENTS, 0)
@@ -773,9 +793,15 @@
     case.read(control.CELL, 0x0301FF7F)
     case.write(control.ESTIMATOR, 0xFFFFFFFF)
     case.read(control.ESTIMATOR, 0x7)
+    if carrier:
+        case.write(control.CARRIER, 0xFFFFFFFF)
+        case.read(control.CARRIER, 0x007F0107)
+        case.write(control.CARRIER, 0x00520006)
+        case.read(control.CARRIER, 0x00520006)
 
     # Errors that depend on the address, size or direction alone
-    for offset in (0x02C, 0x038, 0x03C, 0x04C, 0x100, 0xFFC):
+    unmapped = (0x038, 0x03C, 0x04C, 0x100, 0xFFC) if carrier else (0x02C, 0x038, 0x03C, 0x04C, 0x100, 0xFFC)
+    for offset in unmapped:
         case.read(offset, response=ERROR)
         case.write(offset, 0x12345678, response=ERROR)
     for offset in (control.ID, control.STATUS, control.PHASES):
@@ -785,6 +811,11 @@
     case.read(control.CELL, response=ERROR, size=1)
     case.write(control.CELL, 5, response=ERROR, size=0)
     case.read(control.CELL, 0x0301FF7F)
+    if carrier:
+        case.read(control.CARRIER + 2, response=ERROR)
+        case.write(control.CARRIER + 1, 0, response=ERROR)
+        case.write(control.CARRIER, 0, response=ERROR, size=1)
+        case.read(control.CARRIER, 0x00520006)
 
     # Commits of invalid configurations are refused
     bad_cases = [dict(default, n_rb=7), dict(default, dci_size_1=16), dict(default, dci_size_common=81),
@@ -799,15 +830,42 @@
                        epdcch_prb=[1, 4, 3, 9, 0, 0, 0, 0]),
                   dict(default, epdcch_enable=1, n_rb=25, epdcch_pair_code=2,
                        epdcch_prb=[0, 2, 5, 7, 11, 13, 18, 18])]
+
+    # A common space first size outside 17 to 80 while the carrier indicator and the
+    # common space are enabled, the reset value 0 included
+    if carrier:
+        bad_cases += [dict(default, carrier_indicator_enable=1, common_dci_size_1=size)
+                      for size in (0, 16, 81, 127)]
+        bad_cases += [dict(default, carrier_indicator_enable=1, carrier_indicator=7, common_dci_size_1=81,
+                           ue_enable=0)]
+
+        # dci_size_1 is still checked while the common space is enabled, although
+        # only the UE-specific space then decodes it
+        bad_cases += [dict(default, carrier_indicator_enable=1, common_dci_size_1=44, ue_enable=0,
+                           dci_size_1=16)]
     for bad in bad_cases:
         assert not control.config_valid(bad)
         case.stage(bad)
         case.write(control.COMMIT, 1, response=ERROR)
         case.read(control.STATUS, 0, COMMIT_PENDING)
 
+    # The same sizes are accepted with the common space or the carrier indicator
+    # disabled, and the limits 17 and 80 with both enabled
+    if carrier:
+        good_cases = [dict(default, carrier_indicator_enable=1, common_enable=0, common_dci_size_1=0),
+                      dict(default, carrier_indicator_enable=0, carrier_indicator=7, common_dci_size_1=127),
+                      dict(default, carrier_indicator_enable=1, common_dci_size_1=17),
+                      dict(default, carrier_indicator_enable=1, carrier_indicator=7, common_dci_size_1=80)]
+        for good in good_cases:
+            assert control.config_valid(good)
+            case.commit(good)
+            case.read(control.CARRIER, control.pack_register(good, control.CARRIER))
+
     # Bursts: INCR4 writes of staging registers, a BUSY cycle, then reads back
     config = base_config(n_rb=15, serving_cell_id=200, phich_ng=2, dci_size_1=39, dci_size_2=66)
-    values = control.register_writes(config)
+    if carrier:
+        config.update(carrier_indicator=5, common_dci_size_1=36)
+    values = control.register_writes(config, carrier)
     case.beat(values[0][0], values[0][1], write=True, burst=3)
     case.beat(values[1][0], values[1][1], write=True, sequential=True, burst=3)
     case.beat(values[2][0], 0, write=True, busy=True, sequential=True, burst=3)
@@ -825,7 +883,10 @@
     case.other(0x804, 1, write=True)
     case.beat(control.PDCCH, control.pack_register(config, control.PDCCH))
     case.other(0x808, 5)
-    case.beat(0x02C, response=ERROR)
+    if carrier:
+        case.beat(control.CARRIER, control.pack_register(config, control.CARRIER))
+    else:
+        case.beat(0x02C, response=ERROR)
     case.beat(control.CELL, control.pack_register(config, control.CELL))
 
     # An IDLE transfer with the slave selected changes nothing
@@ -1034,6 +1095,96 @@
     return case
 
 
+def carrier_commit(case, config):
+    """Commit between subframes, once every beat is delivered; the next subframe waits for it."""
+    case.fabric_wait_beats(len(case.expect))
+    case.commit(config)
+    committed = case.flag()
+    case.fabric_signal(committed)
+    case.wait_flag(committed)
+
+
+def hash_root(subframe):
+    """The RNTI whose Y_k is 65536 in the given subframe, the largest hash value."""
+    inverse = pow(39827, 65535, 65537)
+    return 65536 * pow(inverse, subframe + 1, 65537) % 65537
+
+
+def run_carrier_indicator():
+    """Carrier indicator offsets in both PDCCH spaces and the EPDCCH set, at 20 MHz and 1.4 MHz."""
+    scene = Scene(seed=121, n_rb=100, serving_cell_id=7, aggressor_ids=(12, 23))
+    case = Case("carrier_indicator", 121, scene, carrier=True)
+
+    # 20 MHz, CFI 3: format 0/1A is 44 bits in the common space and 47 with the field
+    # in the UE-specific space, and format 2 grows from 71 to 74
+    longer = base_config(n_rb=100, serving_cell_id=7, phich_ng=1,
+                         aggressor_1_id=12, aggressor_1_enable=1, aggressor_2_id=23, aggressor_2_enable=1,
+                         dci_size_1=47, dci_size_2=74, dci_size_common=31,
+                         carrier_indicator_enable=1, carrier_indicator=0, common_dci_size_1=44)
+    case.bring_up(longer, 0)
+    case.subframe(longer, case.record(0, 3, 0x3A51), 0, figure=True)
+
+    # A commit between subframes changes n_CI, then n_CI = 7 with Y_k = 65536
+    middle = dict(longer, carrier_indicator=3)
+    carrier_commit(case, middle)
+    case.subframe(middle, case.record(1, 3, 0x3A52), 1, figure=True)
+    highest = dict(longer, carrier_indicator=7)
+    carrier_commit(case, highest)
+    case.subframe(highest, case.record(2, 3, hash_root(2)), 2, figure=True)
+
+    # Localized EPDCCH from symbol 3 with the largest sizes on both channels, and a
+    # commit in symbol 12 that changes n_CI for the next subframe only. Each EPDCCH
+    # phase still runs while symbols 0 to 2 of the next subframe arrive. Its reads
+    # of four words of one tone RAM back to back hold a REG word of symbol 1 or 2 in
+    # the write queue until the next word arrives, so the queue writes its older
+    # entry while the younger one waits, which no run of release 1.1 reaches.
+    epdcch = dict(highest, epdcch_enable=1, epdcch_distributed=0, epdcch_pair_code=2,
+                  epdcch_prb=[2, 15, 27, 40, 52, 66, 81, 97], epdcch_candidates=[2, 4, 2, 2, 1, 0],
+                  epdcch_start_symbol=3, epdcch_scrambling_id=77, epdcch_dci_size_1=80,
+                  epdcch_dci_size_2=61, dci_size_2=80)
+    carrier_commit(case, epdcch)
+    settings = [dict(epdcch, carrier_indicator=value) for value in (7, 2, 0)]
+    settings.append(dict(epdcch, carrier_indicator_enable=0))
+    for index, config in enumerate(settings):
+        subframe = 3 + index
+        hooks = {}
+        if index + 1 < len(settings):
+            symbol12 = case.flag()
+            committed = case.flag()
+            hooks = {12: lambda flag=symbol12: case.signal(flag),
+                     14: lambda flag=committed: case.wait_flag(flag)}
+        case.subframe(config, case.record(subframe, 3, 0x5C00 + 0x111 * index), subframe,
+                      wait_symbol=3 if index else 0, hooks=hooks)
+        if index + 1 < len(settings):
+            case.fabric_wait(symbol12)
+            case.commit(settings[index + 1])
+            case.fabric_signal(committed)
+
+    # 1.4 MHz: level sizes of 1 to 4 CCEs, and of 1 to 8 ECCEs in a set of two pairs
+    narrow = epdcch_config(6, True, serving_cell_id=2, aggressor_1_id=4, aggressor_1_enable=1,
+                           phich_ng=0, epdcch_pair_code=0, epdcch_prb=[1, 4, 0, 0, 0, 0, 0, 0],
+                           epdcch_candidates=[2, 4, 2, 2, 0, 0], epdcch_dci_size_1=80,
+                           epdcch_dci_size_2=23, dci_size_1=17, dci_size_2=80, dci_size_common=25,
+                           carrier_indicator_enable=1, carrier_indicator=7, common_dci_size_1=19)
+    case.scene = Scene(seed=122, n_rb=6, serving_cell_id=2, aggressor_ids=(4,))
+    carrier_commit(case, narrow)
+    for subframe, cfi, value in ((8, 1, 7), (9, 3, 5), (0, 2, 1)):
+        config = dict(narrow, carrier_indicator=value)
+        if value != 7:
+            carrier_commit(case, config)
+        case.subframe(config, case.record(subframe, cfi, 0x0E00 + value), subframe)
+
+    # A fabric reset returns CARRIER to 0 and leaves the core on its shadow
+    case.fabric_wait_beats(len(case.expect))
+    case.fabric_reset(5)
+    case.fabric_idle(4)
+    case.read(control.CARRIER, 0)
+    case.read(control.PDCCH, control.pack_register(control.default_config(), control.PDCCH))
+    case.subframe(config, case.record(1, 2, 0x0E07), 1)
+    case.finish()
+    return case
+
+
 RUNS = {
     "workload": run_workload,
     "epdcch_localized": run_epdcch_localized,
@@ -1044,8 +1195,10 @@
     "core_reset": run_core_reset,
     "fabric_reset": run_fabric_reset,
     "ahb": run_ahb,
+    "ahb_carrier": run_ahb_carrier,
     "commit_during_phase": run_commit_during_phase,
     "back_to_back": run_back_to_back,
+    "carrier_indicator": run_carrier_indicator,
 }
 
 
