diff --git a/model/ldl_model.py b/model/ldl_model.py
--- a/model/ldl_model.py
+++ b/model/ldl_model.py
@@ -267,7 +267,9 @@ class PacketResult:
         self.sets = []
         self.nonpositive = False
         self.sequence_error = False
+        self.saturated = False
         self.tone_nonpositive = []
+        self.tone_saturated = []
         self.n = 0
 
 
@@ -288,10 +290,13 @@ def run_packet(beats, noise, shift):
 
         words = gram_words(channel, n, noise, shift)
         sets, nonpositive = factor_tone(words, n)
+        saturated = gram_saturated(words)
         result.grams.append(words)
         result.sets.append(sets)
         result.tone_nonpositive.append(nonpositive)
+        result.tone_saturated.append(saturated)
         result.nonpositive |= nonpositive
+        result.saturated |= saturated
     return result
 
 
@@ -343,6 +348,11 @@ LOWER_TOLERANCE = 2.0 ** -9
 
 
 def gram_saturated(words):
+    """The tone's gram_saturated event: any of its 16 words at a bound.
+
+    Words of absent streams count too. They never change the result, because
+    an absent diagonal is the noise term alone, never above a used one, and
+    an absent off-diagonal is zero."""
     return any(word in (32767, -32768) for word in words)
 
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -115,6 +115,177 @@ def extreme_tones(rng, shift):
     return tones
 
 
+def entry_for_word(word):
+    """A sample (I, Q) that alone gives the diagonal word at shift 0 and noise 0, without the clamp."""
+    for i_part in range(2047, -1, -1):
+        rest = 16 * word - i_part * i_part
+        if rest < 0:
+            continue
+        q_part = int(round(np.sqrt(rest)))
+        if q_part <= 2047 and lm.rne(i_part * i_part + q_part * q_part, lm.ALIGNMENT) == word:
+            return i_part, q_part
+    raise ValueError(f"no sample gives the word {word}")
+
+
+def own_antennas(entries):
+    """Stream s alone on antenna s, so the Gram words are diagonal."""
+    return [[entries[s] if s == antenna else (0, 0) for s in range(4)] for antenna in range(4)]
+
+
+# Phases of each stream against stream 0 that put +V (the first set) or -V
+# (the second) on every off-diagonal field when all streams share one sample
+POSITIVE_PHASES = ((1, 1, 1, 1), (1, 1, -1j, -1j), (1, -1j, 1, -1j))
+NEGATIVE_PHASES = ((1, 1, 1j, -1), (1, 1, -1, 1j), (1, 1j, 1, -1), (1, -1, 1, 1))
+
+
+def turned(sample, phase):
+    i_part, q_part = sample
+    return {1: (i_part, q_part), -1: (-i_part, -q_part), 1j: (-q_part, i_part), -1j: (q_part, -i_part)}[phase]
+
+
+def no_event(channel):
+    for shift in (0, 7):
+        words = lm.gram_words(channel, 4, 0, shift)
+        if lm.gram_saturated(words) or lm.factor_tone(words, 4)[1]:
+            return False
+    return True
+
+
+def off_diagonal_tone(word, phases):
+    """Every stream on antenna 0 as one sample turned by its phase, so each
+    off-diagonal field is 0 or +-word. Streams 1 to 3 also sit alone on their
+    own antennas, as strong as the bound allows, to keep the pivots positive
+    at shift 0 and 7."""
+    base = entry_for_word(abs(word))
+    power = base[0] ** 2 + base[1] ** 2
+    for own in range(int(np.sqrt(16 * 32766 - power)), 0, -1):
+        channel = [[(0, 0)] * 4 for _ in range(4)]
+        for stream, phase in enumerate(phases):
+            channel[0][stream] = turned(base, phase)
+            if stream > 0:
+                channel[stream][stream] = (own, 0)
+        if no_event(channel):
+            return channel
+    raise ValueError(f"no tone puts {word} on the off-diagonal fields")
+
+
+def quiet_tones(rng, level, count):
+    """Rayleigh tones that raise neither event at shift 0 or 7 (noise 0), with unsaturated sets at shift 0."""
+    tones = []
+    while len(tones) < count:
+        channel = channels.random_channel(rng, level)
+        words = lm.gram_words(channel, 4, 0, 0)
+        sets, nonpositive = lm.factor_tone(words, 4)
+        if lm.gram_saturated(words) or nonpositive or any(_set_saturated(s, 4) for s in sets):
+            continue
+        if lm.factor_tone(lm.gram_words(channel, 4, 0, 7), 4)[1]:
+            continue
+        tones.append(channel)
+    return tones
+
+
+def saturation_tones(rng):
+    """One packet for shift 0 and 7 at noise 0, with saturating tones at known places.
+
+    Tone 0 is full scale on every stream, tones 128, 192, 256 and 320 clamp
+    the diagonal of stream 0, 1, 2 and 3, tone 384 rounds exactly onto 0x7FFF
+    and tone 511 is full scale again. Tones 1 to 60 put one diagonal on 0x7FFF
+    with one bit inverted, and tones 61 to 123 every off-diagonal field on
+    0x7FFF or 0x8000 with one of bits 6 to 14 inverted. None of these clamps.
+    Every other tone is quiet, and no tone raises pivot_nonpositive."""
+    full_scale = channels.hadamard_channel([2047] * 4)
+    other = entry_for_word(4096)
+    special = {0: full_scale, 511: full_scale}
+    for stream in range(4):
+        for bit in range(15):
+            entries = [other] * 4
+            entries[stream] = entry_for_word(0x7FFF ^ (1 << bit))
+            special[1 + 15 * stream + bit] = own_antennas(entries)
+        entries = [other] * 4
+        entries[stream] = (2047, 0)
+        special[128 + 64 * stream] = own_antennas(entries)
+    entries = [other] * 4
+    entries[2] = entry_for_word(0x7FFF)
+    special[384] = own_antennas(entries)
+
+    tone = 61
+    for bit in range(6, 15):
+        high = 0x7FFF ^ (1 << bit)
+        low = lm.to_signed(0x8000 ^ (1 << bit), 16)
+        for word, phase_sets in ((high, POSITIVE_PHASES), (low, NEGATIVE_PHASES)):
+            for phases in phase_sets:
+                special[tone] = off_diagonal_tone(word, phases)
+                tone += 1
+
+    quiet = iter(quiet_tones(rng, 120, lm.TONES - len(special)))
+    return [special[tone] if tone in special else next(quiet) for tone in range(lm.TONES)]
+
+
+# Near-bound packet
+# At shift 5 and noise 0, with one sample on all four antennas, a word is
+# RNE(4 (I^2 + Q^2), 4 + 5) = RNE(I^2 + Q^2, 7). Since 2047^2 = 128 * 32736 + 1 and
+# 2046^2 = 128 * 32704 + 4, the sample (2047, Q) gives 32736 + (1 + Q^2) / 128
+# and (2046, Q) gives 32704 + (4 + Q^2) / 128, both rounded to nearest.
+NEAR_BOUND_SHIFT = 5
+NEAR_BOUND_SAMPLES = {
+    0x7FFF: (2047, 63),  # 32767.016
+    0x7FFE: (2047, 62),  # 32766.039
+    0x7FFD: (2047, 61),  # 32765.078
+    0x7FFB: (2047, 59),  # 32763.203
+    0x7FF7: (2047, 54),  # 32758.789
+    0x7FEF: (2047, 44),  # 32751.133
+    0x7FDF: (2046, 63),  # 32735.039
+    0x8002: (2047, 62),  # -32766.039
+    0x8004: (2047, 60),  # -32764.133
+    0x8008: (2047, 55),  # -32759.641
+    0x8010: (2047, 45),  # -32751.828
+    0x8020: (2047, 0),  # -32736.008
+}
+
+
+def shared_sample_tone(sample, phases):
+    """The sample on every antenna, turned for each stream by its phase."""
+    return [[turned(sample, phase) for phase in phases] for _ in range(4)]
+
+
+def near_bound_tones(rng):
+    """Tones 1 to 18 put 0x7FFF with one of bits 0 to 5 inverted on every
+    off-diagonal field, and tones 19 to 38 0x8000 with one of bits 1 to 5
+    inverted. The diagonals then hold the magnitude, at most 0x7FFE, so no
+    word of these tones is at a bound. Tone 511 rounds the diagonals and the
+    real off-diagonal parts onto 0x7FFF, and the other tones are quiet.
+
+    0x8000 with bit 0 inverted (-32767) is left out, because its diagonals
+    would round onto 0x7FFF. All streams share one sample, so every tone but
+    the quiet ones raises pivot_nonpositive."""
+    special = {511: shared_sample_tone(NEAR_BOUND_SAMPLES[0x7FFF], POSITIVE_PHASES[0])}
+    tone = 1
+    for bound, phase_sets, bits in ((0x7FFF, POSITIVE_PHASES, range(6)), (0x8000, NEGATIVE_PHASES, range(1, 6))):
+        for bit in bits:
+            for phases in phase_sets:
+                special[tone] = shared_sample_tone(NEAR_BOUND_SAMPLES[bound ^ (1 << bit)], phases)
+                tone += 1
+
+    quiet = iter(quiet_tones(rng, 120, lm.TONES - len(special)))
+    return [special[tone] if tone in special else next(quiet) for tone in range(lm.TONES)]
+
+
+def saturation_case():
+    """The same saturating beats at shift 0 and 7, then an all-zero channel with
+    one stream and the largest noise term at shift 0 and 7, then the near-bound
+    packet at shift 5."""
+    rng = np.random.default_rng(9)
+    tones = saturation_tones(rng)
+    silent = [[[(0, 0)] * 4 for _ in range(4)] for _ in range(lm.TONES)]
+    return [
+        Packet(tones, 4, 0, 0),
+        Packet(tones, 4, 0, 7),
+        Packet(silent, 1, NOISE_MAX, 0),
+        Packet(silent, 1, NOISE_MAX, 7),
+        Packet(near_bound_tones(np.random.default_rng(10)), 4, 0, NEAR_BOUND_SHIFT),
+    ]
+
+
 # Cases
 
 def build_cases():
@@ -151,6 +322,8 @@ def build_cases():
     broken.beats[2047].tone = 0
     tones = regular_tones(rng, 500, 2, 65536, 4)
     cases["rule_breaks"] = [broken, Packet(tones, 2, 65536, 4)]
+
+    cases["saturation"] = saturation_case()
     return cases
 
 
@@ -177,7 +350,8 @@ def write_case(folder, name, packets):
                     if not check.saturated:
                         summary["checked"] += 1
                         summary["worst"] = max(summary["worst"], check.pivot_score, check.lower_score)
-        flag_lines.append(f"{int(result.nonpositive) | (int(result.sequence_error) << 1):02x}")
+        flags = int(result.nonpositive) | (int(result.sequence_error) << 1) | (int(result.saturated) << 2)
+        flag_lines.append(f"{flags:02x}")
 
     for suffix, lines in (("cfg", cfg_lines), ("in", in_lines), ("out", out_lines), ("flags", flag_lines)):
         (folder / f"{name}.{suffix}.hex").write_text("\n".join(lines) + "\n")
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -9,6 +9,7 @@ import pytest
 sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
 
 import channels  # noqa: E402
+import gen_cases  # noqa: E402
 import ldl_model as lm  # noqa: E402
 import recip_table  # noqa: E402
 
@@ -352,6 +353,146 @@ def test_saturated_gram():
         assert min(factor_set.pivots) < 0
 
 
+# Saturation event
+
+NOISE_MAX = (1 << 24) - 1
+
+
+def used_fields(n):
+    """Gram fields whose streams are all below the stream count."""
+    fields = list(range(n))
+    fields += [field + part for (i, _), field in lm.LOWER_FIELDS.items() if i < n for part in (0, 1)]
+    return fields
+
+
+def test_saturation_full_scale():
+    for channel in (channels.hadamard_channel([2047] * 4), [[(-2048, -2048)] * 4] * 4):
+        assert lm.gram_saturated(lm.gram_words(channel, 4, 0, 0))
+        assert not lm.gram_saturated(lm.gram_words(channel, 4, 0, 7))
+        assert not lm.gram_saturated(lm.gram_words(channel, 4, NOISE_MAX, 7))
+
+
+def test_saturation_noise_alone():
+    # n = 1 and an all-zero channel: G00 is the noise term, like every absent
+    # diagonal, so it clamps at shift 0 and the event needs no mask
+    zero = [[(0, 0)] * 4] * 4
+    words = lm.gram_words(zero, 1, NOISE_MAX, 0)
+    assert words == [32767] * 4 + [0] * 12
+    assert lm.gram_saturated(words)
+    assert lm.gram_saturated([words[f] for f in used_fields(1)])
+
+    words = lm.gram_words(zero, 1, NOISE_MAX, 7)
+    assert words == [8192] * 4 + [0] * 12
+    assert not lm.gram_saturated(words)
+
+
+def test_saturation_exact_bound():
+    # 524272 / 16 is 0x7FFF without the clamp, and the tie at 524264 rounds to 0x7FFE
+    zero = [[(0, 0)] * 4] * 4
+    for total, word in ((524272, 32767), (524265, 32767), (524264, 32766), (524280, 32767)):
+        words = lm.gram_words(zero, 4, total, 0)
+        assert words[0] == word
+        assert lm.gram_saturated(words) == (word == 32767)
+    assert not lm.gram_saturated([32766, -32767] + [0] * 14)
+    assert lm.gram_saturated([0] * 15 + [-32768])
+
+
+def test_saturation_absent_streams_never_decide():
+    rng = np.random.default_rng(13)
+    raised = 0
+    for _ in range(3000):
+        n = int(rng.integers(1, 4))
+        shift = int(rng.integers(0, 8))
+        level = 2.0 ** rng.uniform(4, 11)
+        noise = int(rng.integers(0, NOISE_MAX + 1)) if rng.uniform() < 0.5 else 0
+        words = lm.gram_words(channels.random_channel(rng, level), n, noise, shift)
+        saturated = lm.gram_saturated(words)
+        assert saturated == lm.gram_saturated([words[f] for f in used_fields(n)])
+        raised += saturated
+    assert 300 < raised < 2700
+
+
+def test_saturation_off_diagonal_never_decides():
+    # Cauchy-Schwarz: an off-diagonal word at a bound comes with a diagonal at 0x7FFF
+    rng = np.random.default_rng(14)
+    at_bound = {32767: 0, -32768: 0}
+    for _ in range(3000):
+        level = 2.0 ** rng.uniform(7, 11)
+        phase = np.exp(1j * rng.uniform(0, 2 * np.pi))
+        base = level * (rng.normal(size=4) + 1j * rng.normal(size=4))
+        matrix = np.zeros((4, 4), dtype=complex)
+        for s in range(4):
+            matrix[:, s] = base * phase ** s + 0.05 * level * (rng.normal(size=4) + 1j * rng.normal(size=4))
+        words = lm.gram_words(channels.from_complex(matrix), 4, int(rng.integers(0, 4096)), int(rng.integers(0, 3)))
+        for bound in at_bound:
+            if bound in words[4:]:
+                at_bound[bound] += 1
+                assert 32767 in words[:4]
+    assert min(at_bound.values()) > 50
+
+
+def test_saturation_packet_flag():
+    rng = np.random.default_rng(9)
+    tones = random_packet(rng, 4)
+    reference = lm.run_packet(lm.packet_beats(tones, 4), 20000, 3)
+    assert not reference.saturated and not any(reference.tone_saturated)
+
+    tones[100] = channels.hadamard_channel([2047] * 4)
+    result = lm.run_packet(lm.packet_beats(tones, 4), 20000, 3)
+    assert result.saturated
+    assert result.tone_saturated == [tone == 100 for tone in range(lm.TONES)]
+    assert not result.nonpositive
+    for tone in (99, 101):
+        assert [s.data for s in result.sets[tone]] == [s.data for s in reference.sets[tone]]
+
+
+def test_saturation_case():
+    packets = gen_cases.saturation_case()
+    results = [lm.run_packet(p.beats, p.noise, p.shift) for p in packets]
+    assert [(p.n, p.shift) for p in packets] == [(4, 0), (4, 7), (1, 0), (1, 7), (4, 5)]
+    assert [(r.saturated, r.nonpositive, r.sequence_error) for r in results] == [
+        (True, False, False), (False, False, False), (True, False, False), (False, False, False),
+        (True, True, False)]
+
+    # saturating tones at known places, and words one bit away from a bound in tones 1 to 123
+    first = results[0]
+    assert [t for t, hit in enumerate(first.tone_saturated) if hit] == [0, 128, 192, 256, 320, 384, 511]
+    for stream in range(4):
+        for bit in range(15):
+            assert first.grams[1 + 15 * stream + bit][stream] == 0x7FFF ^ (1 << bit)
+    for stream in range(4):
+        words = first.grams[128 + 64 * stream]
+        assert [k for k in range(4) if words[k] == 32767] == [stream]
+    assert first.grams[384][2] == 32767
+    for field in range(4, 16):
+        values = {words[field] for words in first.grams[61:124]}
+        for bit in range(6, 15):
+            assert 0x7FFF ^ (1 << bit) in values
+            assert lm.to_signed(0x8000 ^ (1 << bit), 16) in values
+    assert all(results[2].tone_saturated)
+
+    # near-bound packet, with words one bit away from a bound and only tone 511 at one
+    near = results[4]
+    assert [t for t, hit in enumerate(near.tone_saturated) if hit] == [511]
+    for field in range(4, 16):
+        values = {words[field] for words in near.grams[1:39]}
+        for bit in range(6):
+            assert 0x7FFF ^ (1 << bit) in values
+        for bit in range(1, 6):
+            assert lm.to_signed(0x8000 ^ (1 << bit), 16) in values
+    assert max(max(words[:4]) for words in near.grams[1:39]) == 0x7FFE
+    assert near.grams[511] == [32767] * 4 + [32767, 0] * 6
+
+
+def test_near_bound_samples():
+    # the identities behind the samples, and each sample's word on four antennas at shift 5
+    assert 2047 ** 2 == 128 * 32736 + 1
+    assert 2046 ** 2 == 128 * 32704 + 4
+    for word, (i_part, q_part) in gen_cases.NEAR_BOUND_SAMPLES.items():
+        channel = [[(i_part, q_part)] * 4] * 4
+        assert lm.gram_words(channel, 4, 0, gen_cases.NEAR_BOUND_SHIFT)[:5] == [abs(lm.to_signed(word, 16))] * 5
+
+
 # Packets and rule breaks
 
 def random_packet(rng, n):
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -34,7 +34,9 @@ are read with ``$readmemh``.
    * - ``NAME.flags.hex``
      - packet
      - 2
-     - bit 0 pivot_nonpositive raised during the packet, bit 1 sequence_error raised
+     - bit 0 pivot_nonpositive raised during the packet, bit 1 sequence_error
+       raised, bit 2 gram_saturated raised (a Gram word of some tone at 0x7FFF
+       or 0x8000)
 
 A packet with stream count n gives n factor beats per tone, so the output file
 has ``n * 512`` lines for each packet.
