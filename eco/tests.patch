diff -u a/model/xfmodel.py b/model/xfmodel.py
--- a/model/xfmodel.py
+++ b/model/xfmodel.py
@@ -107,11 +107,20 @@
     return words
 
 
-def config_packet(run, length, number, chains, rng=None):
-    """Configuration packet; with rng, the reserved bits are filled at random."""
+def config_packet(run, length, number, chains, rng=None, band=None):
+    """Configuration packet; with rng, the reserved bits are filled at random.
+
+    Without a band, bits 19:16 are drawn with the reserved bits, as they were
+    before release 1.2, so that the locked cases keep their commands and the rng
+    stays in step. The drawn value is then the packet's band.
+    """
     header = (1 << 63) | (CONFIG_TYPE << 60) | (4 << 56) | (int(run) << 55)
     header |= ((length - 1) & 0x3FFF) << 40 | (number & MASK16)
-    words = [header | reserved_bits(rng, 0x004000FFFFFF0000),
+    if band is None:
+        header |= reserved_bits(rng, 0x004000FFFFFF0000)
+    else:
+        header |= (band & 0xF) << 16 | reserved_bits(rng, 0x004000FFFFF00000)
+    words = [header,
              reserved_bits(rng, 0x7000000000000000),
              reserved_bits(rng, 0x7000000000000000),
              reserved_bits(rng, 0x7FFFFF0000000000)]
@@ -121,6 +130,10 @@
     return words
 
 
+def decode_band(words):
+    return words[0] >> 16 & 0xF
+
+
 def decode_chains(words):
     chains = []
     for index in range(ALL_CHAINS):
@@ -142,15 +155,15 @@
     return [tuple(group) for group in groups]
 
 
-def chain_header(station, chain, source, size, first_lag, length, number, lags=LAGS):
+def chain_header(station, chain, source, size, first_lag, length, number, lags=LAGS, band=0):
     word = (1 << 63) | (CHAIN_TYPE << 60) | (station << 57) | (chain << 54)
     word |= (source << 51) | (size << 48) | ((first_lag & 0xFF) << 40)
-    word |= (lags << 35) | (((length - 1) & 0x3FFF) << 21) | (number & MASK16)
+    word |= (lags << 35) | (((length - 1) & 0x3FFF) << 21) | ((band & 0xF) << 16) | (number & MASK16)
     return word
 
 
-def status_word(counts, number):
-    word = (1 << 63) | (STATUS_TYPE << 60)
+def status_word(counts, number, band=0):
+    word = (1 << 63) | (STATUS_TYPE << 60) | ((band & 0xF) << 56)
     word |= min(counts.get("clamp", 0), 255) << 48
     word |= min(counts.get("dropped", 0), 255) << 40
     word |= min(counts.get("malformed", 0), 255) << 32
@@ -235,6 +248,7 @@
     number: int
     chains: list
     accepted: int = None
+    band: int = 0
 
 
 @dataclass
@@ -247,6 +261,7 @@
     end_frame: int
     end: int = None
     sums: dict = None
+    band: int = 0
 
     def groups(self, station):
         return station_groups(self.chains, station)
@@ -577,7 +592,7 @@
     def config_packet(self, cycle, words):
         header = words[0]
         config = Config(bool(header >> 55 & 1), (header >> 40 & 0x3FFF) + 1, header & MASK16,
-                        decode_chains(words), cycle)
+                        decode_chains(words), cycle, decode_band(words))
         running = self.running
         if self.decided is not None:
             raise CaseError(f"configuration packet at {cycle} falls between a start decision and its start")
@@ -598,13 +613,16 @@
         running = self.running
         if running is None or self.frame.number + 1 != running.end_frame:
             return
+        # No race guard on this read. The cycle loop makes it before it parses a
+        # beat accepted in the same cycle, which is the order of the RTL at phase 1,088.
         pending = self.pending_config
         if pending is not None and pending.number == (running.number + 1) & MASK16:
             self.next_config = pending
             self.pending_config = None
-            self.reads.append(("config", cycle))
+            self.note(cycle, "read", f"configuration for integration {pending.number}")
         else:
-            self.next_config = Config(True, running.length, (running.number + 1) & MASK16, running.chains)
+            self.next_config = Config(True, running.length, (running.number + 1) & MASK16, running.chains,
+                                      band=running.band)
 
     def start_decision(self, cycle):
         if self.running is not None or self.decided is not None:
@@ -627,10 +645,10 @@
     def begin_integration(self, cycle, config):
         number = self.frame.number
         self.running = Integration(config.number, config.length, config.chains, cycle, number,
-                                   (number + config.length) & MASK32)
+                                   (number + config.length) & MASK32, band=config.band)
         self.epoch.integrations.append(self.running)
         self.epoch.swaps.append(cycle)
-        self.note(cycle, "start", f"integration {config.number} length {config.length}")
+        self.note(cycle, "start", f"integration {config.number} length {config.length} band {config.band}")
 
     def boundary(self, cycle):
         ending = self.running
@@ -730,7 +748,7 @@
                 for part in range(size):
                     first_lag = part * lags - depth
                     words = [chain_header(station, chain + part, source, size, first_lag,
-                                          integration.length, integration.number, lags)]
+                                          integration.length, integration.number, lags, integration.band)]
                     words += [sum_word(v) for v in values[part * lags:(part + 1) * lags]]
                     packets.append(words)
         return packets
@@ -753,19 +771,22 @@
         packets = []
         merged = {}
         merged_number = None
+        merged_band = 0
         free = epoch.release
         stall = None
 
+        # a status that folds readouts carries the number and band of the later one
         def merge(readout):
-            nonlocal merged_number
+            nonlocal merged_number, merged_band
             for kind, value in readout.counts.items():
                 merged[kind] = merged.get(kind, 0) + value
             merged["dropped"] = merged.get("dropped", 0) + readout.dropped
             merged_number = readout.integration.number
+            merged_band = readout.integration.band
 
         def flush():
             nonlocal merged
-            packets.append([status_word(merged, merged_number)])
+            packets.append([status_word(merged, merged_number, merged_band)])
             merged = {}
 
         for readout in epoch.readouts:
diff -u a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -130,8 +130,8 @@
         for station, state in enumerate(states):
             self.send(xm.model_packet(station, frame, *state, rng=self.rng), at)
 
-    def send_config(self, run, length, number, chains, at):
-        return self.send(xm.config_packet(run, length, number, chains, rng=self.rng), at)
+    def send_config(self, run, length, number, chains, at, band=None):
+        return self.send(xm.config_packet(run, length, number, chains, rng=self.rng, band=band), at)
 
     def stimulus(self):
         return xm.Stimulus(self.rst_n, self.mark, self.ready, self.lanes, self.beats)
@@ -160,8 +160,9 @@
 
 
 def status_fields(word):
-    return {"clamp": word >> 48 & 0xFF, "dropped": word >> 40 & 0xFF, "malformed": word >> 32 & 0xFF,
-            "late": word >> 24 & 0xFF, "mark": word >> 16 & 0xFF, "number": word & 0xFFFF}
+    return {"band": word >> 56 & 0xF, "clamp": word >> 48 & 0xFF, "dropped": word >> 40 & 0xFF,
+            "malformed": word >> 32 & 0xFF, "late": word >> 24 & 0xFF, "mark": word >> 16 & 0xFF,
+            "number": word & 0xFFFF}
 
 
 def expect(condition, message):
diff -u a/tests/model/test_xfmodel.py b/tests/model/test_xfmodel.py
--- a/tests/model/test_xfmodel.py
+++ b/tests/model/test_xfmodel.py
@@ -433,3 +433,145 @@
             current = []
     assert not current and packets == outcome.packets
     assert all(p[0] >> 63 == 1 and len(p) in (1, 1 + xm.LAGS) for p in packets)
+
+
+# band number
+
+COUNTS = {"clamp": 1, "dropped": 2, "malformed": 3, "late": 4, "mark": 5}
+
+
+@pytest.mark.parametrize("band", range(16))
+def test_config_packet_band(band):
+    chains = [(index % 2, index % 8) for index in range(ALL_CHAINS)]
+    drawn = xm.config_packet(1, 300, 0x1234, chains, rng=np.random.default_rng(1))
+    words = xm.config_packet(1, 300, 0x1234, chains, rng=np.random.default_rng(1), band=band)
+    assert xm.decode_band(words) == band
+    assert words[0] & ~(0xF << 16) == drawn[0] & ~(0xF << 16) and words[1:] == drawn[1:]
+    assert xm.decode_band(xm.config_packet(0, 1, 7, chains, band=band)) == band
+
+
+def test_unbanded_packet_keeps_drawn_bits():
+    """Without a band the packet is what release 1.1 drew, and the drawn bits are its band."""
+    chains = gc.single_chains([2] * ALL_CHAINS)
+    rng = np.random.default_rng(11)
+    bands = {xm.decode_band(xm.config_packet(1, 1, 5, chains, rng=rng)) for _ in range(200)}
+    assert bands == set(range(16))
+    assert xm.decode_band(xm.config_packet(1, 1, 5, chains)) == 0
+
+
+def test_result_band_fields():
+    plain = xm.chain_header(7, 4, 3, 5, -40, 16384, 0xBEEF, lags=16)
+    banded = xm.chain_header(7, 4, 3, 5, -40, 16384, 0xBEEF, lags=16, band=0xA)
+    assert banded ^ plain == 0xA << 16 and banded >> 20 & 1 == 0
+    status = xm.status_word(COUNTS, 0x1234, band=0xC)
+    assert status ^ xm.status_word(COUNTS, 0x1234) == 0xC << 56
+    assert gc.status_fields(status) == dict(COUNTS, band=0xC, number=0x1234)
+
+
+def packet_bands(outcome):
+    """(number, band) of each chain packet and each status packet, in order."""
+    chains = [(w[0] & 0xFFFF, w[0] >> 16 & 0xF) for w in outcome.packets if len(w) > 1]
+    statuses = [(s["number"], s["band"]) for s in status_list(outcome)]
+    return chains, statuses
+
+
+def test_band_follows_its_configuration():
+    case = gc.Case("band", 28000, 21)
+    case.send_models(gc.model_states(case.rng, [800 + 100 * s for s in range(STATIONS)]), 2, 40)
+    chains = gc.single_chains([(index + 1) % STATIONS for index in range(ALL_CHAINS)])
+    case.send_config(1, 2, 1, chains, 100, band=5)
+    case.send_config(1, 1, 2, chains, frame_start(2) + 2000, band=9)
+    # 3 runs on with the configuration of 2, then a stop carrying a band
+    case.send_config(0, 1, 4, chains, frame_start(4) + 2000, band=12)
+    outcome = xm.simulate(case.stimulus())
+    assert [(i.number, i.band) for i in outcome.integrations()] == [(1, 5), (2, 9), (3, 9)]
+    headers, statuses = packet_bands(outcome)
+    assert headers == [(1, 5)] * ALL_CHAINS + [(2, 9)] * ALL_CHAINS + [(3, 9)] * ALL_CHAINS
+    assert statuses == [(1, 5), (2, 9), (3, 9)]
+
+
+def test_folded_status_carries_later_band():
+    case = gc.Case("fold", 36200, 22)
+    case.send_models(gc.model_states(case.rng, [800 + 100 * s for s in range(STATIONS)]), 2, 40)
+    chains = gc.single_chains([(index + 3) % STATIONS for index in range(ALL_CHAINS)])
+    case.send_config(1, 2, 1, chains, 100, band=3)
+    case.send_config(1, 1, 2, chains, frame_start(2) + 2000, band=6)
+    case.send_config(1, 1, 3, chains, frame_start(3) + 2000, band=11)
+    case.send_config(1, 2, 4, chains, frame_start(4) + 2000, band=14)
+    case.send_config(0, 1, 5, chains, frame_start(6) + 2000, band=2)
+    # 1 holds its first packet past its cut-off, 2 is dropped whole
+    case.ready[frame_start(4):frame_start(6) + 300] = 0
+    outcome = xm.simulate(case.stimulus())
+    headers, statuses = packet_bands(outcome)
+    assert statuses == [(2, 6), (3, 11), (4, 14)]
+    assert status_list(outcome)[0]["dropped"] == 2 * ALL_CHAINS - 1
+    assert headers == [(1, 3)] + [(3, 11)] * ALL_CHAINS + [(4, 14)] * ALL_CHAINS
+
+
+def test_band_after_reset():
+    case = gc.Case("reset", 33000, 23)
+    chains = gc.single_chains([(index + 5) % STATIONS for index in range(ALL_CHAINS)])
+    case.send_models(gc.model_states(case.rng, [900] * STATIONS), 2, 40)
+    case.send_config(1, 1, 1, chains, 100, band=7)
+    reset_at = frame_start(3) + 700
+    restart = reset_at + 12
+    case.ready[frame_start(3):restart] = 0
+    case.rst_n[reset_at:restart] = 0
+    case.mark[frame_start(3) + 1:] = 0
+    first = restart + 128
+    case.mark[first::FRAME] = 1
+    case.send_models(gc.model_states(case.rng, [1200] * STATIONS), 2, restart + 4)
+    case.send_config(1, 2, 40, chains, restart + 4, band=12)
+    case.send_config(0, 1, 41, chains, first + 2 * FRAME + 2000, band=3)
+    outcome = xm.simulate(case.stimulus())
+    assert len(outcome.epochs) == 2
+    started = [(i.number, i.band) for epoch in outcome.epochs for i in epoch.integrations]
+    assert started == [(1, 7), (2, 7), (40, 12)]
+    headers, statuses = packet_bands(outcome)
+    assert headers == [(40, 12)] * ALL_CHAINS and statuses == [(40, 12)]
+
+
+# configuration read at phase 1,088
+
+def edge_case(phase, stop_frame):
+    """10 runs two frames with band 1 and the packet for 11 (band 2) is pending
+    when a packet for 12 (band 3) ends at the given phase of the last frame of 10."""
+    case = gc.Case("edge", frame_start(stop_frame + 2) + 3064, 24)
+    case.send_models(gc.model_states(case.rng, [900 + 100 * s for s in range(STATIONS)]), 2, 40)
+    case.chain_sets = [gc.single_chains([(index + step) % STATIONS for index in range(ALL_CHAINS)])
+                       for step in (1, 2, 3)]
+    case.send_config(1, 2, 10, case.chain_sets[0], 100, band=1)
+    case.send_config(1, 1, 11, case.chain_sets[1], frame_start(2) + 2000, band=2)
+    case.edge = case.send_ending(xm.config_packet(1, 1, 12, case.chain_sets[2], band=3), frame_start(3) + phase)
+    case.send_config(0, 1, 13, case.chain_sets[0], frame_start(stop_frame) + 2000, band=5)
+    return case
+
+
+# Up to phase 1,087 the packet for 12 replaces the one for 11 before the read,
+# so 11 runs on with the configuration of 10. From phase 1,088 on it waits
+# behind 11.
+@pytest.mark.parametrize("phase, stop_frame, expected", [
+    (1072, 5, [(10, 1, 2, 0), (11, 1, 2, 0), (12, 3, 1, 2)]),
+    (1087, 5, [(10, 1, 2, 0), (11, 1, 2, 0), (12, 3, 1, 2)]),
+    (1088, 4, [(10, 1, 2, 0), (11, 2, 1, 1), (12, 3, 1, 2)]),
+    (1104, 4, [(10, 1, 2, 0), (11, 2, 1, 1), (12, 3, 1, 2)]),
+])
+def test_config_read_edge(phase, stop_frame, expected):
+    case = edge_case(phase, stop_frame)
+    outcome = xm.simulate(case.stimulus())
+    assert outcome.accepted[case.beat_index(case.edge)] == frame_start(3) + phase
+    found = [(i.number, i.band, i.length, case.chain_sets.index(i.chains)) for i in outcome.integrations()]
+    assert found == expected
+    headers, statuses = packet_bands(outcome)
+    assert headers == [(number, band) for number, band, _, _ in expected for _ in range(ALL_CHAINS)]
+    assert statuses == [(number, band) for number, band, _, _ in expected]
+
+
+def test_packet_in_the_read_cycle_is_taken_after_it():
+    read = frame_start(3) + xm.CONFIG_PHASE
+    outcome = xm.simulate(edge_case(1088, 4).stimulus())
+    assert [(what, detail) for cycle, what, detail in outcome.log if cycle == read] == [
+        ("read", "configuration for integration 11"), ("taken", "configuration for integration 12 run 1")]
+    outcome = xm.simulate(edge_case(1087, 5).stimulus())
+    assert gc.logged(outcome, "replace", read - 1) and not gc.logged(outcome, "read", read)
+    assert gc.logged(outcome, "read", frame_start(5) + xm.CONFIG_PHASE)
diff -u a/tests/unit/top/packetizer_tb.sv b/tests/unit/top/packetizer_tb.sv
--- a/tests/unit/top/packetizer_tb.sv
+++ b/tests/unit/top/packetizer_tb.sv
@@ -18,6 +18,7 @@
   logic [159:0] readout_chains = '0;
   logic [13:0]  readout_length = '0;
   logic [15:0]  readout_number = '0;
+  logic [3:0]   readout_band = '0;
   logic         fetch_cutoff = 1'b0;
   logic         clamp_event = 1'b0;
   logic         malformed_event = 1'b0;
@@ -71,6 +72,7 @@
     .readout_chains    (readout_chains),
     .readout_length    (readout_length),
     .readout_number    (readout_number),
+    .readout_band      (readout_band),
     .fetch_cutoff      (fetch_cutoff),
     .clamp_event       (clamp_event),
     .malformed_event   (malformed_event),
@@ -92,6 +94,7 @@
     logic [15:0]  number;
     logic [13:0]  length;
     logic [159:0] chains;
+    logic [3:0]   band;
     int           start;
   } readout_t;
 
@@ -104,6 +107,7 @@
   int       boundary_every = 1;
   int       next_number = 1;
   logic     running = 1'b0;
+  logic [3:0] last_band = '0;
   readout_t readouts [$];
   readout_t current;
 
@@ -145,12 +149,16 @@
       r.number = 16'(next_number++);
       r.length = 14'(boundary_every - 1);
       for (int i = 0; i < 5 * STATIONS; i++) r.chains[4*i +: 4] = 4'($urandom);
+      // every readout's band differs from the one before, so a folded status tells them apart
+      r.band = last_band + 4'($urandom_range(1, 15));
+      last_band = r.band;
       r.start = cycle + 1;
       readouts.push_back(r);
       readout_start <= 1'b1;
       readout_chains <= r.chains;
       readout_length <= r.length;
       readout_number <= r.number;
+      readout_band <= r.band;
     end
   end
 
@@ -227,7 +235,7 @@
     size = 1;
     while (start + size < CHAINS && f[4*(start+size)+3]) size++;
     return {1'b1, RES_CHAIN, 3'(s), 3'(c), f[4*start +: 3], 3'(size), 8'((c - start) * LAGS - size * LAGS / 2),
-            5'(LAGS), r.length, 5'd0, r.number};
+            5'(LAGS), r.length, 1'b0, r.band, r.number};
   endfunction
 
   // the result stream: whole packets, in order, with the counts the bench put in
@@ -318,6 +326,7 @@
           // a status packet closes one readout, or several whose status could not be sent
           counts_t want;
           int readouts_closed;
+          logic [3:0] want_band;
           status_packets++;
           want = '{default: 0};
           readouts_closed = 0;
@@ -325,7 +334,9 @@
             void'(readouts.pop_front());
             readouts_closed++;
           end
+          want_band = 4'd0;
           if (readouts.size() != 0) begin
+            want_band = readouts[0].band;
             last_beat[int'(readouts[0].number)] = cycle - readouts[0].start;
             void'(readouts.pop_front());
             readouts_closed++;
@@ -341,11 +352,15 @@
           if (readouts_closed > 1) merged_statuses++;
           dropped_total += int'(packet[0][47:40]);
           sent_total += chain_packets;
-          if (packet.size() != 1 || packet[0][63:56] != {1'b1, RES_STATUS, 4'd0}
+          if (packet.size() != 1 || packet[0][63:60] != {1'b1, RES_STATUS}
               || chain_packets + int'(packet[0][47:40]) != 40 * readouts_closed) begin
             $error("status %h after %0d chain packets, closing %0d readouts", packet[0], chain_packets, readouts_closed);
             errors++;
           end
+          if (packet[0][59:56] != want_band) begin
+            $error("band %0d in the status of readout %0d, expected %0d", packet[0][59:56], packet[0][15:0], want_band);
+            errors++;
+          end
           check_count("clamp", packet[0][55:48], want.clamp, packet[0][15:0]);
           check_count("malformed", packet[0][39:32], want.malformed, packet[0][15:0]);
           check_count("late", packet[0][31:24], want.late, packet[0][15:0]);
diff -u a/tests/unit/top/run_control_tb.sv b/tests/unit/top/run_control_tb.sv
--- a/tests/unit/top/run_control_tb.sv
+++ b/tests/unit/top/run_control_tb.sv
@@ -46,6 +46,7 @@
   logic [159:0] readout_chains;
   logic [13:0]  readout_length;
   logic [15:0]  readout_number;
+  logic [3:0]   readout_band;
 
   bcast_hub u_hub (
     .clk           (clk),
@@ -110,6 +111,7 @@
     .config_run       (head_upper[14]),
     .config_length    (head_upper[13:0]),
     .config_number    (head_lower[15:0]),
+    .config_band      (head_lower[19:16]),
     .config_chains    ({word3, word2, word1}),
     .loaded           (loaded),
     .realign_allowed  (realign_allowed),
@@ -122,13 +124,15 @@
     .readout_start    (readout_start),
     .readout_chains   (readout_chains),
     .readout_length   (readout_length),
-    .readout_number   (readout_number)
+    .readout_number   (readout_number),
+    .readout_band     (readout_band)
   );
 
   typedef struct {
     logic         run;
     logic [13:0]  length;
     logic [15:0]  number;
+    logic [3:0]   band;
     logic [159:0] chains;
   } config_t;
 
@@ -143,6 +147,7 @@
     logic [15:0]  number;
     logic [13:0]  length;
     logic [159:0] chains;
+    logic [3:0]   band;
   } readout_t;
 
   real      period_ns = 0.941;
@@ -241,8 +246,9 @@
         end else begin
           want = readouts_expected.pop_front();
           if (want.cycle != cycle - 2 || want.number != readout_number || want.length != readout_length
-              || want.chains != readout_chains) begin
-            $error("readout of %0d at %0d, expected %0d at %0d", readout_number, cycle - 2, want.number, want.cycle);
+              || want.chains != readout_chains || want.band != readout_band) begin
+            $error("readout of %0d band %0d at %0d, expected %0d band %0d at %0d", readout_number, readout_band,
+                   cycle - 2, want.number, want.band, want.cycle);
             errors++;
           end
         end
@@ -253,7 +259,7 @@
   // a configuration packet whose last beat is taken at an exact port cycle
   task automatic send_config(input config_t c, input int last_cycle);
     logic [63:0] packet [4];
-    packet = '{{1'b1, CMD_CONFIG, 4'(CONFIG_BEATS), c.run, 1'b0, c.length, 24'd0, c.number},
+    packet = '{{1'b1, CMD_CONFIG, 4'(CONFIG_BEATS), c.run, 1'b0, c.length, 20'd0, c.band, c.number},
                {4'd0, c.chains[59:0]}, {4'd0, c.chains[119:60]}, {24'd0, c.chains[159:120]}};
     while (cycle < last_cycle - 3) @(negedge clk);
     for (int i = 0; i < 4; i++) begin
@@ -288,6 +294,7 @@
     c.run = run;
     c.length = 14'(frames - 1);
     c.number = 16'(number);
+    c.band = 4'($urandom);
     for (int i = 0; i < 5 * STATIONS; i++) c.chains[4*i +: 4] = 4'($urandom);
     return c;
   endfunction
@@ -336,7 +343,8 @@
     swaps_expected.push_back('{cycle: s_of(2), run: 1'b1, chains: opening.chains});
     // 100 runs frames 2 and 3, then 101 runs on with the same configuration
     swaps_expected.push_back('{cycle: s_of(4), run: 1'b1, chains: opening.chains});
-    readouts_expected.push_back('{cycle: s_of(4), number: 16'd100, length: opening.length, chains: opening.chains});
+    readouts_expected.push_back('{cycle: s_of(4), number: 16'd100, length: opening.length, chains: opening.chains,
+                                  band: opening.band});
     // half the number range ahead is late, one less is taken and waits
     send_config_judged(make_config(1'b1, 1, 100 + 'h8000), s_of(2) + 500, 1);
     send_config_judged(make_config(1'b1, 1, 100 + 'h7fff), s_of(2) + 600, 0);
@@ -347,13 +355,15 @@
     following = make_config(1'b1, 1, 102);
     send_config(following, s_of(4) + 500);
     swaps_expected.push_back('{cycle: s_of(6), run: 1'b1, chains: following.chains});
-    readouts_expected.push_back('{cycle: s_of(6), number: 16'd101, length: opening.length, chains: opening.chains});
+    readouts_expected.push_back('{cycle: s_of(6), number: 16'd101, length: opening.length, chains: opening.chains,
+                                  band: opening.band});
     closing = make_config(1'b0, 1, 103);
     send_config(closing, s_of(5) + 2000);
     // late: the deadline for 102 has passed once its last frame before the boundary began
     send_config(make_config(1'b1, 3, 102), s_of(5) + 2500);
     swaps_expected.push_back('{cycle: s_of(7), run: 1'b0, chains: closing.chains});
-    readouts_expected.push_back('{cycle: s_of(7), number: 16'd102, length: following.length, chains: following.chains});
+    readouts_expected.push_back('{cycle: s_of(7), number: 16'd102, length: following.length, chains: following.chains,
+                                  band: following.band});
 
     // stopped with nothing pending: a mark in phase 3,968 realigns the counter
     extra_mark = s_of(7) + 3968;
@@ -372,7 +382,8 @@
     stop = make_config(1'b0, 1, 105);
     send_config_judged(stop, s_of(1) + 4000, 0);
     swaps_expected.push_back('{cycle: s_of(3), run: 1'b0, chains: stop.chains});
-    readouts_expected.push_back('{cycle: s_of(3), number: 16'd104, length: restart.length, chains: restart.chains});
+    readouts_expected.push_back('{cycle: s_of(3), number: 16'd104, length: restart.length, chains: restart.chains,
+                                  band: restart.band});
     finish_case(s_of(4) + 100);
     if (late_seen != 4) begin
       $error("late packets %0d, expected 4", late_seen);
@@ -387,7 +398,8 @@
     swaps_expected.push_back('{cycle: s_of(3), run: 1'b1, chains: opening.chains});
     send_config(make_config(1'b0, 1, 8), s_of(3) - 50);
     swaps_expected.push_back('{cycle: s_of(4), run: 1'b0, chains: opening.chains});
-    readouts_expected.push_back('{cycle: s_of(4), number: 16'd7, length: opening.length, chains: opening.chains});
+    readouts_expected.push_back('{cycle: s_of(4), number: 16'd7, length: opening.length, chains: opening.chains,
+                                  band: opening.band});
     finish_case(s_of(6));
 
     // a packet taken in the cycle of S(F-1) starts at F+1, one in the cycle before at F
@@ -398,7 +410,8 @@
     swaps_expected.push_back('{cycle: s_of(4), run: 1'b1, chains: opening.chains});
     send_config(make_config(1'b0, 1, 21), s_of(4) - 50);
     swaps_expected.push_back('{cycle: s_of(5), run: 1'b0, chains: opening.chains});
-    readouts_expected.push_back('{cycle: s_of(5), number: 16'd20, length: opening.length, chains: opening.chains});
+    readouts_expected.push_back('{cycle: s_of(5), number: 16'd20, length: opening.length, chains: opening.chains,
+                                  band: opening.band});
     finish_case(s_of(6) + 100);
 
     start_case(3000);
@@ -408,7 +421,8 @@
     swaps_expected.push_back('{cycle: s_of(3), run: 1'b1, chains: opening.chains});
     send_config(make_config(1'b0, 1, 31), s_of(3) - 50);
     swaps_expected.push_back('{cycle: s_of(4), run: 1'b0, chains: opening.chains});
-    readouts_expected.push_back('{cycle: s_of(4), number: 16'd30, length: opening.length, chains: opening.chains});
+    readouts_expected.push_back('{cycle: s_of(4), number: 16'd30, length: opening.length, chains: opening.chains,
+                                  band: opening.band});
     finish_case(s_of(5) + 100);
 
     // all eight stations must be loaded; a realignment while stopped moves the start,
@@ -426,7 +440,8 @@
     extra_mark = s_of(1) - 127;
     send_config(make_config(1'b0, 1, 41), s_of(1) - 40);
     swaps_expected.push_back('{cycle: s_of(2), run: 1'b0, chains: opening.chains});
-    readouts_expected.push_back('{cycle: s_of(2), number: 16'd40, length: opening.length, chains: opening.chains});
+    readouts_expected.push_back('{cycle: s_of(2), number: 16'd40, length: opening.length, chains: opening.chains,
+                                  band: opening.band});
     finish_case(s_of(3) + 100);
 
     // a packet for the decided integration is judged as for a stopped core in phase 3,968,
@@ -441,7 +456,8 @@
       send_config_judged(opening, s_of(1) + decide_offset, decide_offset == 3969 ? 1 : 0);
       send_config(make_config(1'b0, 1, 1), s_of(2) - 40);
       swaps_expected.push_back('{cycle: s_of(3), run: 1'b0, chains: opening.chains});
-      readouts_expected.push_back('{cycle: s_of(3), number: 16'd0, length: opening.length, chains: opening.chains});
+      readouts_expected.push_back('{cycle: s_of(3), number: 16'd0, length: opening.length, chains: opening.chains,
+                                    band: opening.band});
       finish_case(s_of(4) + 100);
     end
 
diff -u a/tests/directed/faults.sh b/tests/directed/faults.sh
--- a/tests/directed/faults.sh
+++ b/tests/directed/faults.sh
@@ -40,22 +40,22 @@
 
 # top bit of the configuration's length field dropped
 check core_len13 xf_core.sv \
-  "170s/(head_upper\[13:0\]),/({1'b0, head_upper[12:0]}),/" \
+  "171s/(head_upper\[13:0\]),/({1'b0, head_upper[12:0]}),/" \
   len8193 "extra packet 0 "
 
 # unread model packets and a late one in the same cycle counted as one
 check pkt_lateor packetizer.sv \
-  "275s/8'(model_drop_count) + 8'(model_late_event)/8'(model_drop_count | 4'(model_late_event))/" \
-  latecoincide "packet 40 beat 0: got 1_a000000003"
+  "278s/8'(model_drop_count) + 8'(model_late_event)/8'(model_drop_count | 4'(model_late_event))/" \
+  latecoincide "packet 40 beat 0: got 1_a[0-9a-f]00000003"
 
 # pending status packet kept through a reset
 check pkt_statrst packetizer.sv \
-  "282s/stat_valid_q <= 1'b0;/stat_valid_q <= stat_valid_q;/" \
+  "285s/stat_valid_q <= 1'b0;/stat_valid_q <= stat_valid_q;/" \
   statreset "packet 0 beat 0: got 1_a[0-9a-f]*000a expected 0_9"
 
 # mark in phase 3,968 of a stopped counter not acted on
 check rc_mark3968 run_control.sv \
-  "123s/~decided_q & ~decide_now;/~decided_q \& ~decide_now \& ~(aligned \& (phase == DECIDE_PHASE - 12'd1));/" \
+  "129s/~decided_q & ~decide_now;/~decided_q \& ~decide_now \& ~(aligned \& (phase == DECIDE_PHASE - 12'd1));/" \
   mark3968 "packet 0 beat 1: got"
 
 # integer delay 319 written unclamped
diff -u a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -149,9 +149,10 @@
 - A reset falls in a readout that may already have sent a whole packet, or a
   reset starts while a command beat or a result beat could move.
 - A packet is taken within 16 cycles of the read of its slot (the engine's
-  read at phase 64, the configuration read at phase 1,088 or the start
-  decision), or a configuration packet arrives between a start decision and
-  its start.
+  read at phase 64 or the start decision), or a configuration packet arrives
+  between a start decision and its start. The configuration read at phase
+  1,088 has no such guard, because the model gives its exact outcome (Wodonga-XF
+  interface, section When requests meet).
 - A realignment cuts a frame whose models still move, or an integration uses
   a corrected sample of the frame after a realignment, or one that depends on
   lane samples from before R+4.
