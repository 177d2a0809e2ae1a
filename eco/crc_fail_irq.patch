diff --git a/design.json b/design.json
index 323d5b5..a634729 100644
--- a/design.json
+++ b/design.json
@@ -37,7 +37,8 @@
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=combining", "+test=decoder", "+test=malformed",
                  "+test=registers", "+test=resets", "+test=races", "+test=verdict_start",
-                 "+test=port_faults"]
+                 "+test=port_faults",
+                 "+test=crc_fail", "+test=crc_resets", "+test=crc_reset_sweep"]
   },
   "spec": "doc/specification.rst",
   "model": "model/ssbs_model.py",
diff --git a/model/make_cases.py b/model/make_cases.py
index 463ebb5..683ea92 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -105,16 +105,12 @@ class Plan:
             dropped = outcome["decisions"].pop()
             outcome["detected"] -= int(dropped["detected"])
 
-        payloads = config.get("payloads", {})
         first_decision = len(self.decisions)
         for decision in outcome["decisions"]:
             self.decisions.append(decision["result"])
         first_stream = len(self.streams)
         for stream in outcome["streams"]:
-            payload = payloads.get(stream["group"])
-            passes = payload is not None and all(
-                (llr > 0) == (bit == 0) for llr, bit in zip(stream["llrs"], payload))
-            self.streams.append((stream, passes))
+            self.streams.append((stream, stream["passes"]))
 
         ends = sum(1 for candidate in model.split_candidates(beats, config["candidates"]) if candidate[3])
         search = config["candidates"] | ({1: 0, 2: 1, 4: 2, 8: 3}[config["qcl"]] << 8) \
@@ -124,7 +120,7 @@ class Plan:
                  len(candidates), first_descriptor,
                  len(outcome["decisions"]), first_decision,
                  len(outcome["streams"]), first_stream,
-                 outcome["detected"], outcome["malformed"], ends, 0]
+                 outcome["detected"], outcome["malformed"], ends, outcome["crc_fails"]]
         assert len(words) == WINDOW_WORDS
         self.windows.append(words)
         self.names.append(name)
@@ -393,4 +389,4 @@ if __name__ == "__main__":
     plan = build()
     plan.write(OUTPUT)
     for number, (name, words) in enumerate(zip(plan.names, plan.windows)):
-        print(f"window {number:2d} {name:28s} decisions {words[8]:2d} streams {words[10]:2d}")
+        print(f"window {number:2d} {name:28s} decisions {words[8]:2d} streams {words[10]:2d} crc fails {words[15]:2d}")
diff --git a/model/ssbs_model.py b/model/ssbs_model.py
index 83e849f..92d3345 100644
--- a/model/ssbs_model.py
+++ b/model/ssbs_model.py
@@ -285,6 +285,13 @@ def process_candidate(beats, receiver_index, config, scrambling=None):
     return outcome
 
 
+# decoder verdicts
+
+def crc_passes(llrs, payload):
+    """The decoder's CRC passes only when every hard decision gives back the payload."""
+    return payload is not None and all((llr > 0) == (bit == 0) for llr, bit in zip(llrs, payload))
+
+
 # window
 
 def split_candidates(beats, limit):
@@ -314,12 +321,16 @@ def split_candidates(beats, limit):
 def run_window(beats, config, first_tag=0):
     """Predict decisions and streams of a window that runs to its last candidate.
 
-    config holds cell_id, threshold, llr_shift, qcl and candidates. Returns the
-    decisions in order and the streams as dicts with entry, tag, group and
-    llrs. Tags count streams since the last core reset, so first_tag is the
-    number of streams sent before the window, modulo 32.
+    config holds cell_id, threshold, llr_shift, qcl and candidates, and may
+    hold the payload bits of each group under payloads. Returns the decisions
+    in order and the streams as dicts with entry, tag, group, llrs and passes.
+    crc_fails counts the streams whose CRC fails, which is the window's count
+    of CRC_FAIL events when the decoder answers every stream. Tags count
+    streams since the last core reset, so first_tag is the number of streams
+    sent before the window, modulo 32.
     """
     scrambling = scrambling_bits(config["cell_id"])
+    payloads = config.get("payloads", {})
     entries = new_entries()
     decisions = []
     streams = []
@@ -337,6 +348,8 @@ def run_window(beats, config, first_tag=0):
         if well_formed and outcome["detected"]:
             llrs = combine(entries, outcome["entry"], outcome["group"], outcome["descrambled"])
             streams.append({"entry": outcome["entry"], "tag": (first_tag + len(streams)) % 32,
-                            "group": outcome["group"], "hypothesis": outcome["hypothesis"], "llrs": llrs})
+                            "group": outcome["group"], "hypothesis": outcome["hypothesis"], "llrs": llrs,
+                            "passes": crc_passes(llrs, payloads.get(outcome["group"]))})
     return {"decisions": decisions, "streams": streams, "malformed": malformed,
-            "detected": sum(1 for d in decisions if d["detected"])}
+            "detected": sum(1 for d in decisions if d["detected"]),
+            "crc_fails": sum(1 for stream in streams if not stream["passes"])}
diff --git a/model/test_model.py b/model/test_model.py
index b5b30ec..f9dbbb1 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -85,6 +85,26 @@ for hypothesis in range(8):
     hard = [0 if llr > 0 else 1 for llr in outcome["descrambled"]]
     check(hard == bits, f"payload bits of hypothesis {hypothesis}")
 
+# CRC verdicts of a window: a stream with the sent payload passes, one with other bits or no payload fails
+cell_id = 433
+sent_payloads = [[random.getrandbits(1) for _ in range(model.PBCH_BITS)] for _ in range(2)]
+beats = []
+for index, payload in enumerate(sent_payloads):
+    scrambling = model.scrambling_bits(cell_id)
+    sent = [b ^ scrambling[i + 864 * index] for i, b in enumerate(payload)]
+    res = [(100 * s0, 100 * s1) for s0, s1 in model.dmrs_symbols(cell_id, index)]
+    res += [(100 * (1 - 2 * sent[2 * n]), 100 * (1 - 2 * sent[2 * n + 1])) for n in range(model.DATA_RES)]
+    words = [model.pack_beat(res[2 * b], res[2 * b + 1]) for b in range(model.CANDIDATE_BEATS)]
+    beats += [(word, index, b == model.CANDIDATE_BEATS - 1) for b, word in enumerate(words)]
+config = {"cell_id": cell_id, "threshold": 1, "llr_shift": 14, "qcl": 8, "candidates": 2,
+          "payloads": {0: sent_payloads[0]}}
+outcome = model.run_window(beats, config)
+check([stream["passes"] for stream in outcome["streams"]] == [True, False], "CRC verdicts of the streams")
+check(outcome["crc_fails"] == 1, "CRC fails of a window")
+del config["payloads"]
+check(model.run_window(beats, config)["crc_fails"] == 2, "CRC fails of a window without payloads")
+check(not model.crc_passes([5, -5, 0], [0, 1, 0]), "a zero LLR gives no hard decision for a 0 bit")
+
 # combining restarts on another group and saturates
 entries = model.new_entries()
 first = model.combine(entries, 2, 0, [100] * 864)
diff --git a/rtl/ssbs_apb_registers.sv b/rtl/ssbs_apb_registers.sv
index 2f09adf..73fe2ed 100644
--- a/rtl/ssbs_apb_registers.sv
+++ b/rtl/ssbs_apb_registers.sv
@@ -130,8 +130,8 @@ module ssbs_apb_registers
   logic [4:0]  llr_shift;
   logic [23:0] verdict_timeout;
   logic [23:0] input_timeout;
-  logic [3:0]  irq_status;
-  logic [3:0]  irq_enable;
+  logic [4:0]  irq_status;
+  logic [4:0]  irq_enable;
 
   logic [12:0] search;
   logic [9:0]  cell_id_merged;
@@ -255,7 +255,7 @@ module ssbs_apb_registers
         ADDRESS_INPUT_TIMEOUT:
           input_timeout <= (input_timeout & ~write_mask[23:0]) | (access_data[23:0] & write_mask[23:0]);
         ADDRESS_IRQ_ENABLE:
-          irq_enable <= (irq_enable & ~write_mask[3:0]) | (access_data[3:0] & write_mask[3:0]);
+          irq_enable <= (irq_enable & ~write_mask[4:0]) | (access_data[4:0] & write_mask[4:0]);
         default: ;
       endcase
     end
@@ -337,11 +337,12 @@ module ssbs_apb_registers
   end
 
   // interrupt, where an event wins over a clear in the same cycle
-  logic [3:0] irq_clear;
-  logic [3:0] irq_events;
+  logic [4:0] irq_clear;
+  logic [4:0] irq_events;
 
-  assign irq_clear  = (write_cycle & access_address == ADDRESS_IRQ_STATUS) ? access_data[3:0] & write_mask[3:0] : '0;
-  assign irq_events = record_apply ? record_data[RECORD_EVENT_DECISION +: EVENTS] : '0;
+  assign irq_clear  = (write_cycle & access_address == ADDRESS_IRQ_STATUS) ? access_data[4:0] & write_mask[4:0] : '0;
+  assign irq_events = record_apply ? {record_data[RECORD_EVENT_CRC_FAIL], record_data[RECORD_EVENT_DECISION +: EVENTS]}
+                                   : '0;
 
   always_ff @(posedge pclk) begin
     if (reset) begin
@@ -370,8 +371,8 @@ module ssbs_apb_registers
       ADDRESS_LLR_SHIFT:       read_value = {27'd0, llr_shift};
       ADDRESS_VERDICT_TIMEOUT: read_value = {8'd0, verdict_timeout};
       ADDRESS_INPUT_TIMEOUT:   read_value = {8'd0, input_timeout};
-      ADDRESS_IRQ_STATUS:      read_value = {28'd0, irq_status};
-      ADDRESS_IRQ_ENABLE:      read_value = {28'd0, irq_enable};
+      ADDRESS_IRQ_STATUS:      read_value = {27'd0, irq_status};
+      ADDRESS_IRQ_ENABLE:      read_value = {27'd0, irq_enable};
       ADDRESS_WINDOW:          read_value = {11'd0, window[14:10], 6'd0, window[9:0]};
       ADDRESS_COUNTS:          read_value = counts;
       ADDRESS_VERDICTS:        read_value = {8'd0, verdicts};
diff --git a/rtl/ssbs_pkg.sv b/rtl/ssbs_pkg.sv
index 2250492..2063137 100644
--- a/rtl/ssbs_pkg.sv
+++ b/rtl/ssbs_pkg.sv
@@ -48,7 +48,8 @@ package ssbs_pkg;
   localparam int RECORD_REASON = 95;        // 2 bits
   localparam int RECORD_PASS_ENTRY = 97;    // 3 bits
   localparam int RECORD_PASS_TAG = 100;     // 5 bits
-  localparam int RECORD_WIDTH = 105;
+  localparam int RECORD_EVENT_CRC_FAIL = 105;
+  localparam int RECORD_WIDTH = 106;
 
   // window end reasons
   localparam logic [1:0] REASON_NONE = 2'd0;
diff --git a/rtl/ssbs_search_control.sv b/rtl/ssbs_search_control.sv
index fc922ae..f238685 100644
--- a/rtl/ssbs_search_control.sv
+++ b/rtl/ssbs_search_control.sv
@@ -425,6 +425,7 @@ module ssbs_search_control
   // pending events and decision
   logic [EVENTS-1:0] events;
   logic [EVENTS-1:0] new_events;
+  logic              event_crc_fail;
   logic              changed;
   logic              record_load;
   logic              record_taken;
@@ -454,6 +455,7 @@ module ssbs_search_control
   always_ff @(posedge clk) begin
     if (reset | apb_in_reset) begin
       events             <= '0;
+      event_crc_fail     <= 1'b0;
       dirty              <= 1'b0;
       decision_pending   <= 1'b0;
       record_request     <= 1'b0;
@@ -465,6 +467,8 @@ module ssbs_search_control
       events <= (record_load ? '0 : events) | new_events;
       dirty  <= (dirty & !record_load) | changed;
 
+      event_crc_fail <= (record_load ? 1'b0 : event_crc_fail) | (verdict_recorded & !verdict_pass);
+
       if (decision_accept)
         decision_pending <= 1'b1;
       else if (record_load)
@@ -533,6 +537,7 @@ module ssbs_search_control
       record_data[RECORD_REASON +: 2]              <= reason;
       record_data[RECORD_PASS_ENTRY +: 3]          <= pass_entry;
       record_data[RECORD_PASS_TAG +: 5]            <= pass_tag;
+      record_data[RECORD_EVENT_CRC_FAIL]           <= event_crc_fail;
     end
   end
 
diff --git a/tb/ssbs_tb.sv b/tb/ssbs_tb.sv
index 2b3467f..284b597 100644
--- a/tb/ssbs_tb.sv
+++ b/tb/ssbs_tb.sv
@@ -28,6 +28,7 @@ module ssbs_tb;
   localparam int IRQ_WINDOW_DONE = 2;
   localparam int IRQ_CRC_PASS    = 4;
   localparam int IRQ_ERROR       = 8;
+  localparam int IRQ_CRC_FAIL    = 16;
 
   // decision tail of the sizing table at the configured segment count
   localparam int DECISION_TAIL = ssbs_pkg::SEGMENTS <= 4 ? 18
@@ -95,6 +96,7 @@ module ssbs_tb;
   localparam int FIELD_DETECTED        = 12;
   localparam int FIELD_MALFORMED       = 13;
   localparam int FIELD_ENDS            = 14;
+  localparam int FIELD_CRC_FAILS       = 15;
 
   logic [47:0] beat_memory [0:BEAT_CAPACITY-1];
   logic [47:0] candidate_memory [0:TABLE_CAPACITY-1];
@@ -137,6 +139,15 @@ module ssbs_tb;
   always @(posedge pclk)
     pclk_edge_count <= pclk_edge_count + 1;
 
+  // last rising clk edge, to place a clk event against a later pclk edge
+  realtime clk_rise_time = 0.0;
+  realtime clk_period_seen = 0.0;
+
+  always @(posedge clk) begin
+    clk_period_seen = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
+  end
+
   // dut
   logic        rst_n = 1'b0;
   logic        presetn = 1'b0;
@@ -367,6 +378,7 @@ module ssbs_tb;
   // copy of the core's unanswered streams
   logic [4:0] unanswered_tag [0:63];
   logic [2:0] unanswered_entry [0:63];
+  logic       unanswered_pass [0:63];
   int  unanswered_head = 0;
   int  unanswered_count = 0;
   int  verdict_timer = 0;
@@ -374,6 +386,7 @@ module ssbs_tb;
   int  verdicts_fail = 0;
   int  verdicts_unasked = 0;
   int  verdicts_missing = 0;
+  int  verdicts_off_model = 0;
   int  timeout_events = 0;
   int  last_timeout_edge = -1000;
   int  last_verdict_edge = -1000;
@@ -422,6 +435,7 @@ module ssbs_tb;
     verdicts_fail = 0;
     verdicts_unasked = 0;
     verdicts_missing = 0;
+    verdicts_off_model = 0;
     timeout_events = 0;
     beats_discarded = 0;
     idle_cycles = 0;
@@ -485,6 +499,8 @@ module ssbs_tb;
     if ((edge_count - last_stream_end_edge < 2 && tag == stream_tag - 5'd1) || edge_count - last_timeout_edge < 8)
       report_error("bench scenario puts a verdict too close to a stream end or a verdict timeout");
     if (unanswered_count > 0 && unanswered_tag[unanswered_head % 64] == tag) begin
+      if (crc_data[0] != unanswered_pass[unanswered_head % 64])
+        verdicts_off_model++;
       if (crc_data[0]) begin
         verdicts_pass++;
         pass_entry = unanswered_entry[unanswered_head % 64];
@@ -549,6 +565,7 @@ module ssbs_tb;
       report_error("bench scenario puts a stream end too close to a verdict timeout");
     unanswered_tag[(unanswered_head + unanswered_count) % 64] = stream_tag;
     unanswered_entry[(unanswered_head + unanswered_count) % 64] = info[2:0];
+    unanswered_pass[(unanswered_head + unanswered_count) % 64] = info[8];
     unanswered_count++;
 
     pass = (pass_policy == PASS_MODEL) ? info[8] : 1'b0;
@@ -1006,10 +1023,11 @@ module ssbs_tb;
   task automatic check_window_step(input int reason, input bit full, input bit check_irq);
     logic [31:0] value;
     logic [31:0] expected;
-    logic [3:0] irq_expected;
-    logic [3:0] irq_enable;
+    logic [4:0] irq_expected;
+    logic [4:0] irq_enable;
     int window;
     int decisions;
+    int fails;
     window = current_window;
     decisions = decisions_seen;
     $display("window %0d: decisions %0d, streams %0d, pass %0d, fail %0d, unasked %0d, missing %0d, discarded beats %0d, idle input %0d (longest %0d)",
@@ -1037,9 +1055,16 @@ module ssbs_tb;
     expect_equal($sformatf("window %0d COUNTS.STREAMS", window), value[23:16], streams_seen);
     expect_equal($sformatf("window %0d COUNTS.UNASKED", window), value[31:24],
                  verdicts_unasked > 255 ? 255 : verdicts_unasked);
+
+    // the model counts the fails once every stream has had the model's verdict
+    fails = verdicts_fail;
+    if (full && verdicts_off_model == 0 && verdicts_missing == 0 && verdicts_pass + verdicts_fail == streams_seen) begin
+      fails = window_field(window, FIELD_CRC_FAILS);
+      $display("window %0d: CRC fails of the model %0d", window, fails);
+    end
     read_register(ADDRESS_VERDICTS, value);
     expect_equal($sformatf("window %0d VERDICTS", window), value,
-                 {8'b0, 8'(verdicts_missing), 8'(verdicts_fail), 8'(verdicts_pass)});
+                 {8'b0, 8'(verdicts_missing), 8'(fails), 8'(verdicts_pass)});
     for (int k = 0; k < 20; k++) begin
       read_register(ADDRESS_RESULT + 12'(4 * k), value);
       expected = k < decisions ? decision_memory[window_field(window, FIELD_FIRST_DECISION) + k] : 32'b0;
@@ -1048,19 +1073,21 @@ module ssbs_tb;
     if (!check_irq)
       return;
     read_register(ADDRESS_IRQ_ENABLE, value);
-    irq_enable = value[3:0];
+    irq_enable = value[4:0];
     irq_expected = IRQ_WINDOW_DONE;
     if (decisions > 0)
       irq_expected |= IRQ_DECISION;
     if (verdicts_pass > 0)
       irq_expected |= IRQ_CRC_PASS;
+    if (fails > 0)
+      irq_expected |= IRQ_CRC_FAIL;
     if (reason == REASON_INPUT_TIMEOUT || timeout_events > 0 || (full && window_field(window, FIELD_MALFORMED) > 0))
       irq_expected |= IRQ_ERROR;
     read_register(ADDRESS_IRQ_STATUS, value);
     expect_equal($sformatf("window %0d IRQ_STATUS", window), value, irq_expected);
     pclk_cycles(2);
     expect_equal("irq", irq, |(irq_expected & irq_enable));
-    write_register(ADDRESS_IRQ_STATUS, 32'hF);
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
     check_register("IRQ_STATUS after clearing", ADDRESS_IRQ_STATUS, 32'h0);
     pclk_cycles(2);
     expect_equal("irq after clearing", irq, 1'b0);
@@ -1132,12 +1159,15 @@ module ssbs_tb;
   endtask
 
   task automatic load_cases();
-    $readmemh("tests/cases/beats.hex", beat_memory);
-    $readmemh("tests/cases/candidates.hex", candidate_memory);
-    $readmemh("tests/cases/windows.hex", window_memory);
-    $readmemh("tests/cases/decisions.hex", decision_memory);
-    $readmemh("tests/cases/streams.hex", stream_memory);
-    $readmemh("tests/cases/stream_info.hex", stream_info_memory);
+    string folder;
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases";
+    $readmemh({folder, "/beats.hex"}, beat_memory);
+    $readmemh({folder, "/candidates.hex"}, candidate_memory);
+    $readmemh({folder, "/windows.hex"}, window_memory);
+    $readmemh({folder, "/decisions.hex"}, decision_memory);
+    $readmemh({folder, "/streams.hex"}, stream_memory);
+    $readmemh({folder, "/stream_info.hex"}, stream_info_memory);
     if (window_memory[WINDOW_WORDS * WINDOW_VERDICT_AT_START + FIELD_CELL_ID] !== 32'd324)
       fatal("case files do not match this bench");
   endtask
@@ -1399,7 +1429,7 @@ module ssbs_tb;
     write_register(ADDRESS_INPUT_TIMEOUT, 32'hFEDC_BA98);
     check_register("INPUT_TIMEOUT", ADDRESS_INPUT_TIMEOUT, 32'h00DC_BA98);
     write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
-    check_register("IRQ_ENABLE", ADDRESS_IRQ_ENABLE, 32'hF);
+    check_register("IRQ_ENABLE", ADDRESS_IRQ_ENABLE, 32'h1F);
 
     // read-only and unmapped addresses
     write_expect_error(ADDRESS_ID, 32'h0);
@@ -1449,19 +1479,19 @@ module ssbs_tb;
     wait_window_end(30000);
     check_window(REASON_DONE, 1'b1, 1'b0);
     read_register(ADDRESS_IRQ_STATUS, value);
-    expect_equal("IRQ_STATUS after the window", value, 32'h3);
+    expect_equal("IRQ_STATUS after the window", value, 32'h13);
     expect_equal("irq with WINDOW_DONE enabled", irq, 1'b1);
     apb_plain(1'b1, ADDRESS_IRQ_STATUS, 32'h2, 4'b1110);
-    check_register("IRQ_STATUS after a strobed clear", ADDRESS_IRQ_STATUS, 32'h3);
+    check_register("IRQ_STATUS after a strobed clear", ADDRESS_IRQ_STATUS, 32'h13);
     write_register(ADDRESS_IRQ_STATUS, 32'h2);
-    check_register("IRQ_STATUS after clearing WINDOW_DONE", ADDRESS_IRQ_STATUS, 32'h1);
+    check_register("IRQ_STATUS after clearing WINDOW_DONE", ADDRESS_IRQ_STATUS, 32'h11);
     pclk_cycles(2);
     expect_equal("irq with DECISION only", irq, 1'b0);
     write_register(ADDRESS_IRQ_ENABLE, 32'h1);
     pclk_cycles(2);
     expect_equal("irq with DECISION enabled", irq, 1'b1);
     write_register(ADDRESS_IRQ_STATUS, 32'h2);
-    check_register("IRQ_STATUS after clearing it again", ADDRESS_IRQ_STATUS, 32'h1);
+    check_register("IRQ_STATUS after clearing it again", ADDRESS_IRQ_STATUS, 32'h11);
     write_register(ADDRESS_IRQ_STATUS, 32'h1);
     pclk_cycles(2);
     expect_equal("irq after clearing DECISION", irq, 1'b0);
@@ -1647,7 +1677,7 @@ module ssbs_tb;
     wait_core_idle();
     read_register(ADDRESS_IRQ_STATUS, value);
     expect_equal("CRC_PASS after the stale verdict", value[2], 1'b0);
-    write_register(ADDRESS_IRQ_STATUS, 32'hF);
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
 
     // the first window after the reset starts from fresh entries and tag 0
     decoder_defaults();
@@ -1696,7 +1726,7 @@ module ssbs_tb;
             records_before++;
         end
       end
-      write_register(ADDRESS_IRQ_STATUS, 32'hF);
+      write_register(ADDRESS_IRQ_STATUS, 32'h1F);
     end
     check_count++;
     if (records_after == 0 || records_before == 0)
@@ -1760,7 +1790,7 @@ module ssbs_tb;
     same_cycle = 0;
     cycle_before = 0;
     write_register(ADDRESS_IRQ_ENABLE, IRQ_DECISION);
-    write_register(ADDRESS_IRQ_STATUS, 32'hF);
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
     decoder_defaults();
     start_window(WINDOW_NEAR_EIGHT);
     for (int trial = 0; trial < window_field(WINDOW_NEAR_EIGHT, FIELD_DECISIONS); trial++) begin
@@ -1801,7 +1831,7 @@ module ssbs_tb;
     end
     wait_window_end(20000);
     check_window(REASON_DONE, 1'b1, 1'b0);
-    write_register(ADDRESS_IRQ_STATUS, 32'hF);
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
     $display("clearing sweep: %0d writes in the event's pclk cycle, %0d in the cycle before", same_cycle,
              cycle_before);
     check_count++;
@@ -1851,7 +1881,7 @@ module ssbs_tb;
         report_error("START attempts did not run from BUSY into the next window");
       read_register(ADDRESS_IRQ_STATUS, value);
       expect_equal("WINDOW_DONE of the last window once the next START has ended", value[1], 1'b1);
-      write_register(ADDRESS_IRQ_STATUS, 32'hF);
+      write_register(ADDRESS_IRQ_STATUS, 32'h1F);
     end
     wait_window_end(20000);
     check_window(REASON_DONE, 1'b1, 1'b1);
@@ -1995,6 +2025,440 @@ module ssbs_tb;
     verdict_at_start();
   endtask
 
+  // verdict for the oldest unanswered stream, or an unasked one with a tag that no stream holds
+  task automatic offer_verdict(input bit pass, input bit asked);
+    int accepted_before;
+    if (asked)
+      wait (unanswered_count > 0);
+    while (edge_count - last_stream_end_edge < 4)
+      @(negedge clk);
+    accepted_before = verdicts_accepted;
+    inject_tag = asked ? unanswered_tag[unanswered_head % 64] : stream_tag + 5'd16;
+    inject_pass = pass;
+    inject_count = 1;
+    wait (verdicts_accepted != accepted_before);
+  endtask
+
+  // irq one pclk edge after the write that changes IRQ_STATUS or IRQ_ENABLE
+  task automatic expect_irq_edge(input string what, input logic at_write, input logic at_next_edge);
+    expect_equal($sformatf("%s: edge after the access phase", what), pclk_edge_count, apb_access_edge + 1);
+    expect_equal($sformatf("%s: irq at the write's edge", what), irq, at_write);
+    @(negedge pclk);
+    expect_equal($sformatf("%s: irq one edge later", what), irq, at_next_edge);
+  endtask
+
+  // CRC_FAIL at each recorded fail, never at a pass, a missing or an unasked verdict
+  task automatic crc_fail_events();
+    logic [31:0] value;
+    int streams;
+    write_register(ADDRESS_IRQ_ENABLE, IRQ_CRC_FAIL);
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
+    decoder_defaults();
+    hold_verdicts = 1'b1;
+    start_window(WINDOW_BACK_TO_BACK);
+    wait (streams_seen == 4);
+    decoder_head = decoder_tail;
+    pclk_cycles(16);
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
+    check_register("IRQ_STATUS ahead of the verdicts", ADDRESS_IRQ_STATUS, 32'h0);
+
+    offer_verdict(1'b0, 1'b1);
+    pclk_cycles(16);
+    check_register("IRQ_STATUS after a fail", ADDRESS_IRQ_STATUS, IRQ_CRC_FAIL);
+    expect_equal("irq after a fail", irq, 1'b1);
+
+    // enable masking and irq timing
+    write_register(ADDRESS_IRQ_ENABLE, 32'hF);
+    expect_irq_edge("CRC_FAIL disabled", 1'b1, 1'b0);
+    write_register(ADDRESS_IRQ_ENABLE, IRQ_CRC_FAIL);
+    expect_irq_edge("CRC_FAIL enabled", 1'b0, 1'b1);
+    check_register("IRQ_ENABLE with CRC_FAIL alone", ADDRESS_IRQ_ENABLE, IRQ_CRC_FAIL);
+
+    // write one to clear, with byte strobes
+    apb_plain(1'b1, ADDRESS_IRQ_STATUS, IRQ_CRC_FAIL, 4'b1110);
+    check_register("CRC_FAIL after a clear with its byte strobe off", ADDRESS_IRQ_STATUS, IRQ_CRC_FAIL);
+    write_register(ADDRESS_IRQ_STATUS, 32'hFFFF_FFEF);
+    check_register("CRC_FAIL after a write of 0 to it", ADDRESS_IRQ_STATUS, IRQ_CRC_FAIL);
+    write_register(ADDRESS_IRQ_STATUS, IRQ_CRC_FAIL);
+    expect_irq_edge("CRC_FAIL cleared", 1'b1, 1'b0);
+    check_register("IRQ_STATUS after clearing CRC_FAIL", ADDRESS_IRQ_STATUS, 32'h0);
+
+    offer_verdict(1'b0, 1'b0);
+    pclk_cycles(16);
+    check_register("IRQ_STATUS after an unasked fail", ADDRESS_IRQ_STATUS, 32'h0);
+
+    offer_verdict(1'b1, 1'b1);
+    pclk_cycles(16);
+    check_register("IRQ_STATUS after a pass", ADDRESS_IRQ_STATUS, IRQ_CRC_PASS);
+    expect_equal("irq after a pass", irq, 1'b0);
+
+    offer_verdict(1'b0, 1'b1);
+    pclk_cycles(16);
+    check_register("IRQ_STATUS after a pass and a fail", ADDRESS_IRQ_STATUS, IRQ_CRC_PASS | IRQ_CRC_FAIL);
+    write_register(ADDRESS_IRQ_STATUS, IRQ_CRC_PASS);
+    check_register("CRC_FAIL after clearing CRC_PASS", ADDRESS_IRQ_STATUS, IRQ_CRC_FAIL);
+    write_register(ADDRESS_IRQ_STATUS, IRQ_CRC_FAIL);
+    check_register("IRQ_STATUS after clearing the second fail", ADDRESS_IRQ_STATUS, 32'h0);
+
+    // the last fail ends the window
+    offer_verdict(1'b0, 1'b1);
+    wait_window_end(20000);
+    check_window(REASON_DONE, 1'b1, 1'b0);
+    check_register("IRQ_STATUS after the last fail", ADDRESS_IRQ_STATUS, IRQ_WINDOW_DONE | IRQ_CRC_FAIL);
+    write_register(ADDRESS_IRQ_STATUS, IRQ_CRC_FAIL);
+    check_register("IRQ_STATUS with WINDOW_DONE left", ADDRESS_IRQ_STATUS, IRQ_WINDOW_DONE);
+    pclk_cycles(2);
+    expect_equal("irq with WINDOW_DONE set and CRC_FAIL alone enabled", irq, 1'b0);
+
+    // every stream left to the verdict timeout, then a late fail that is unasked
+    streams = window_field(WINDOW_MISSING_VERDICT, FIELD_STREAMS);
+    decoder_defaults();
+    hold_verdicts = 1'b1;
+    start_window(WINDOW_MISSING_VERDICT);
+    wait (streams_seen == streams);
+    decoder_head = decoder_tail;
+    wait_window_end(20000);
+    expect_equal("missing verdicts without a decoder", verdicts_missing, streams);
+    check_window(REASON_DONE, 1'b1, 1'b1);
+    offer_verdict(1'b0, 1'b0);
+    pclk_cycles(16);
+    check_register("IRQ_STATUS after a late fail", ADDRESS_IRQ_STATUS, 32'h0);
+    read_register(ADDRESS_COUNTS, value);
+    expect_equal("COUNTS.UNASKED after a late fail", value[31:24], 8'd1);
+  endtask
+
+  // IRQ_STATUS.CRC_FAIL set by a fail record and cleared by a write of 1, swept around the record's pclk edge
+  task automatic crc_fail_event_and_clear();
+    logic [31:0] value;
+    int lead;
+    int offered;
+    int target;
+    int landed;
+    int access;
+    int same_cycle;
+    int cycle_before;
+    lead = -1;
+    same_cycle = 0;
+    cycle_before = 0;
+    write_register(ADDRESS_IRQ_ENABLE, IRQ_CRC_FAIL);
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
+    decoder_defaults();
+    hold_verdicts = 1'b1;
+    start_window(WINDOW_WORKLOAD);
+    for (int trial = 0; trial < window_field(WINDOW_WORKLOAD, FIELD_STREAMS); trial++) begin
+      wait (unanswered_count > 0);
+      clk_cycles(4);
+      @(negedge pclk);
+      irq_seen_edge = -1;
+      offered = pclk_edge_count;
+      inject_tag = unanswered_tag[unanswered_head % 64];
+      inject_pass = 1'b0;
+      inject_count = 1;
+
+      // the write ends on the record's edge in even trials and one edge after it in odd ones
+      target = lead < 0 ? offered + 24 : offered + lead - 1 + trial % 2;
+      do
+        @(negedge pclk);
+      while (pclk_edge_count < target - 1);
+      apb_request(1'b1, ADDRESS_IRQ_STATUS, IRQ_CRC_FAIL, 4'hF, 1'b1, 1'b1, 100, EXPECT_OKAY, "");
+      access = apb_access_edge;
+      pclk_cycles(20);
+      read_register(ADDRESS_IRQ_STATUS, value);
+
+      check_count++;
+      if (irq_seen_edge < 0) begin
+        report_error(value[4] ? "irq not raised by IRQ_STATUS.CRC_FAIL"
+                              : "CRC_FAIL event lost to a write of 1 in its own pclk cycle");
+      end else begin
+        landed = irq_seen_edge - 1;
+        expect_equal($sformatf("IRQ_STATUS.CRC_FAIL with the event %0d edges after the write's access phase began",
+                               landed - access), value[4], landed > access);
+        if (landed == access + 1)
+          same_cycle++;
+        if (landed == access)
+          cycle_before++;
+        lead = landed - offered;
+      end
+      write_register(ADDRESS_IRQ_STATUS, IRQ_CRC_FAIL);
+      pclk_cycles(2);
+      expect_equal("irq after clearing CRC_FAIL", irq, 1'b0);
+    end
+    decoder_head = decoder_tail;
+    wait_window_end(40000);
+    check_window(REASON_DONE, 1'b1, 1'b0);
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
+    $display("CRC_FAIL clearing sweep: %0d writes in the event's pclk cycle, %0d in the cycle before", same_cycle,
+             cycle_before);
+    check_count++;
+    if (same_cycle == 0 || cycle_before == 0)
+      report_error("CRC_FAIL clearing sweep missed the event's pclk cycle or the cycle before it");
+  endtask
+
+  // a core reset keeps CRC_FAIL and IRQ_ENABLE, checked in the first APB access after rst_n rises
+  task automatic crc_fail_core_reset();
+    logic [31:0] value;
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
+    decoder_defaults();
+    hold_verdicts = 1'b1;
+    gap_permille = 20;
+    gap_longest = 3;
+    start_window(WINDOW_RESET_CUT);
+    offer_verdict(1'b0, 1'b1);
+    pclk_cycles(16);
+    read_register(ADDRESS_IRQ_STATUS, value);
+    expect_equal("CRC_FAIL ahead of the core reset", value[4], 1'b1);
+
+    // mid-stream, with a fail for an unanswered stream offered across the reset
+    wait (streams_seen == 3 && stream_word == 40);
+    @(negedge clk);
+    rst_n = 1'b0;
+    clk_cycles(4);
+    wait (!crc_valid);
+    verdicts_unasked = 0;
+    verdicts_accepted = 0;
+    inject_tag = 5'd1;
+    inject_pass = 1'b0;
+    inject_count = 1;
+    pclk_cycles(4);
+    @(negedge clk);
+    rst_n = 1'b1;
+    apb_transfer(1'b0, ADDRESS_IRQ_STATUS, 32'b0, 4'b0, 1'b0, 10);
+    expect_equal("IRQ_STATUS read error in the first access after the core reset", apb_error, 1'b0);
+    expect_equal("CRC_FAIL in the first access after the core reset", apb_data[4], 1'b1);
+    expect_equal("DECISION in the first access after the core reset", apb_data[0], 1'b1);
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
+    wait (verdicts_accepted > 0);
+    expect_equal("fail offered over the core reset unasked", verdicts_unasked, 1);
+    pclk_cycles(16);
+    check_register("IRQ_STATUS after a stale fail", ADDRESS_IRQ_STATUS, 32'h0);
+    flush_request = 1'b1;
+    wait_core_idle();
+
+    // again in a window of failing verdicts, with IRQ_ENABLE read first
+    decoder_defaults();
+    pass_policy = PASS_NEVER;
+    start_window(WINDOW_AFTER_RESET);
+    wait (verdicts_fail == 1);
+    wait (streams_seen == 2 && stream_word == 50);
+    core_reset_pulse(6);
+    apb_transfer(1'b0, ADDRESS_IRQ_ENABLE, 32'b0, 4'b0, 1'b0, 10);
+    expect_equal("IRQ_ENABLE read error in the first access after the core reset", apb_error, 1'b0);
+    expect_equal("IRQ_ENABLE in the first access after the core reset", apb_data, 32'h1F);
+    read_register(ADDRESS_IRQ_STATUS, value);
+    expect_equal("CRC_FAIL after the second core reset", value[4], 1'b1);
+    expect_equal("irq after the second core reset", irq, 1'b1);
+    flush_request = 1'b1;
+    wait_core_idle();
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
+  endtask
+
+  // an APB reset clears CRC_FAIL and drops fails recorded while it lasts, even when a later record carries them
+  task automatic crc_fail_apb_reset();
+    logic [31:0] value;
+    int waited;
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
+    decoder_defaults();
+    hold_verdicts = 1'b1;
+    start_window(WINDOW_APB_RESET);
+    offer_verdict(1'b0, 1'b1);
+    pclk_cycles(16);
+    read_register(ADDRESS_IRQ_STATUS, value);
+    expect_equal("CRC_FAIL ahead of the APB reset", value[4], 1'b1);
+
+    wait (streams_seen == 2 && stream_word == 50);
+    @(negedge pclk);
+    presetn = 1'b0;
+    apb_in_reset = 1'b1;
+    pclk_cycles(4);
+    offer_verdict(1'b0, 1'b1);
+    pclk_cycles(8);
+    presetn = 1'b1;
+    apb_transfer(1'b0, ADDRESS_IRQ_STATUS, 32'b0, 4'b0, 1'b1, 10);
+    apb_in_reset = 1'b0;
+    expect_equal("IRQ_STATUS read error in the first access after the APB reset", apb_error, 1'b0);
+    expect_equal("IRQ_STATUS in the first access after the APB reset", apb_data, 32'h0);
+
+    // the first record after the reset carries the dropped fail in its count only
+    waited = 0;
+    do begin
+      pclk_cycles(4);
+      read_register(ADDRESS_VERDICTS, value);
+      waited++;
+      if (waited > 200)
+        fatal("no record after the APB reset");
+    end while (value == 32'h0);
+    expect_equal("VERDICTS.FAILS in the first record after the APB reset", value[15:8], 8'd2);
+    read_register(ADDRESS_IRQ_STATUS, value);
+    expect_equal("CRC_FAIL after the first record behind the APB reset", value[4], 1'b0);
+
+    offer_verdict(1'b1, 1'b1);
+    pclk_cycles(16);
+    read_register(ADDRESS_IRQ_STATUS, value);
+    expect_equal("CRC_PASS after the APB reset", value[2], 1'b1);
+    expect_equal("CRC_FAIL after a pass behind the APB reset", value[4], 1'b0);
+    offer_verdict(1'b0, 1'b1);
+    pclk_cycles(16);
+    read_register(ADDRESS_IRQ_STATUS, value);
+    expect_equal("CRC_FAIL after a fail behind the APB reset", value[4], 1'b1);
+    expect_equal("irq with IRQ_ENABLE reset", irq, 1'b0);
+
+    // again, with IRQ_ENABLE written first
+    @(negedge pclk);
+    presetn = 1'b0;
+    apb_in_reset = 1'b1;
+    pclk_cycles(8);
+    presetn = 1'b1;
+    apb_transfer(1'b1, ADDRESS_IRQ_ENABLE, 32'h1F, 4'hF, 1'b1, 10);
+    apb_in_reset = 1'b0;
+    expect_equal("IRQ_ENABLE write error in the first access after the APB reset", apb_error, 1'b0);
+    check_register("IRQ_ENABLE written in the first access after the APB reset", ADDRESS_IRQ_ENABLE, 32'h1F);
+    read_register(ADDRESS_IRQ_STATUS, value);
+    expect_equal("CRC_FAIL after the second APB reset", value[4], 1'b0);
+    offer_verdict(1'b0, 1'b1);
+    pclk_cycles(16);
+    read_register(ADDRESS_IRQ_STATUS, value);
+    expect_equal("CRC_FAIL after a fail behind the second APB reset", value[4], 1'b1);
+    expect_equal("irq after a fail behind the second APB reset", irq, 1'b1);
+    wait (status_busy === 1'b0);
+    decoder_head = decoder_tail;
+    wait_window_end(30000);
+  endtask
+
+  // clk edge after which the core sees an APB reset whose presetn falls at a falling pclk edge
+  // presetn passes two pclk flops and then two clk flops, so the edge is found from the time of the second pclk edge
+  function automatic int apb_reset_edge(input realtime fall_time);
+    realtime synchronized;
+    synchronized = fall_time + 3.0 * pclk_half_ns;
+    return edge_count + int'($floor((synchronized - clk_rise_time) / clk_period_seen)) + 2;
+  endfunction
+
+  // fail verdicts swept in clk edges across the start of an APB reset
+  // a fail whose record has not crossed loses its CRC_FAIL event but stays in VERDICTS.FAILS
+  task automatic crc_fail_reset_sweep();
+    int leads [] = '{40, 10, 8, 6, 5, 4, 3, 2, 1, 0, -1, -2, -4};
+    logic [31:0] value;
+    realtime fall;
+    int planned;
+    int reset_edge;
+    int lead;
+    int accepted_before;
+    int fails_before;
+    int waited;
+    bit raised;
+    int raised_count;
+    int raised_nearest;
+    int low_farthest;
+    raised_count = 0;
+    raised_nearest = 1000;
+    low_farthest = -1000;
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
+    decoder_defaults();
+    hold_verdicts = 1'b1;
+    start_window(WINDOW_WORKLOAD);
+    foreach (leads[trial]) begin
+      write_register(ADDRESS_IRQ_ENABLE, IRQ_CRC_FAIL);
+      write_register(ADDRESS_IRQ_STATUS, 32'h1F);
+      wait (unanswered_count > 0);
+      @(negedge pclk);
+      fall = $realtime + 12 * 2.0 * pclk_half_ns;
+      planned = apb_reset_edge(fall) - leads[trial];
+      irq_seen_edge = -1;
+      accepted_before = verdicts_accepted;
+      fails_before = verdicts_fail;
+      fork
+        begin
+          while (edge_count < planned - 1) begin
+            @(posedge clk);
+            #0.05;
+          end
+          inject_tag = unanswered_tag[unanswered_head % 64];
+          inject_pass = 1'b0;
+          inject_count = 1;
+        end
+        begin
+          pclk_cycles(12);
+          presetn = 1'b0;
+          apb_in_reset = 1'b1;
+          @(posedge pclk);
+          @(posedge pclk);
+          reset_edge = edge_count + 2;
+          pclk_cycles(8);
+          raised = irq_seen_edge >= 0;
+          presetn = 1'b1;
+        end
+      join
+      apb_transfer(1'b1, ADDRESS_IRQ_ENABLE, IRQ_CRC_FAIL, 4'hF, 1'b1, 10);
+      apb_in_reset = 1'b0;
+      expect_equal("IRQ_ENABLE write error in the first access after the APB reset", apb_error, 1'b0);
+      wait (verdicts_accepted != accepted_before);
+      lead = reset_edge - last_verdict_edge;
+      expect_equal($sformatf("clk edges from the fail to the APB reset in trial %0d", trial), lead, leads[trial]);
+      expect_equal($sformatf("scoreboard fails after a fail %0d clk edges ahead of the APB reset", lead),
+                   verdicts_fail, fails_before + 1);
+
+      // the first record behind the reset counts the fail, whether or not its event was dropped
+      waited = 0;
+      do begin
+        pclk_cycles(4);
+        read_register(ADDRESS_VERDICTS, value);
+        waited++;
+        if (waited > 200)
+          fatal("no record after the APB reset");
+      end while (value == 32'h0);
+      expect_equal($sformatf("VERDICTS.FAILS behind a fail %0d clk edges ahead of the APB reset", lead), value[15:8],
+                   verdicts_fail);
+      read_register(ADDRESS_IRQ_STATUS, value);
+      expect_equal($sformatf("CRC_FAIL behind a fail %0d clk edges ahead of the APB reset", lead), value[4], 1'b0);
+      $display("fail %0d clk edges ahead of the APB reset: irq %0s before it, CRC_FAIL %b in the first record behind it",
+               lead, raised ? "raised" : "low", value[4]);
+      if (raised) begin
+        raised_count++;
+        if (lead < raised_nearest)
+          raised_nearest = lead;
+      end else if (lead > low_farthest) begin
+        low_farthest = lead;
+      end
+    end
+
+    // control, where the fail well ahead of the reset raises irq before it and no nearer fail does
+    check_count++;
+    if (raised_count == 0)
+      report_error("no fail ahead of the APB reset raised irq before it");
+    else if (raised_nearest <= low_farthest)
+      report_error($sformatf("irq raised by a fail %0d clk edges ahead of the APB reset, not by one %0d edges ahead",
+                             raised_nearest, low_farthest));
+
+    // the rest of the window
+
+    while (streams_seen < window_field(WINDOW_WORKLOAD, FIELD_STREAMS) || unanswered_count > 0)
+      offer_verdict(1'b0, 1'b1);
+    decoder_head = decoder_tail;
+    wait_window_end(20000);
+    check_register("VERDICTS after the reset sweep", ADDRESS_VERDICTS, {16'b0, 8'(verdicts_fail), 8'b0});
+    write_register(ADDRESS_IRQ_STATUS, 32'h1F);
+  endtask
+
+  task automatic test_crc_fail();
+    reset_both();
+    wait_core_idle();
+    crc_fail_events();
+    crc_fail_event_and_clear();
+  endtask
+
+  task automatic test_crc_resets();
+    reset_both();
+    wait_core_idle();
+    write_register(ADDRESS_IRQ_ENABLE, 32'h1F);
+    crc_fail_core_reset();
+    crc_fail_apb_reset();
+  endtask
+
+  task automatic test_crc_reset_sweep();
+    reset_both();
+    wait_core_idle();
+    crc_fail_reset_sweep();
+  endtask
+
   // watchdog, about twice the longest run
   initial begin
     #(150.0 * 1000.0);
@@ -2026,6 +2490,9 @@ module ssbs_tb;
       "verdict_pair_order":   test_verdict_pair_order();
       "verdict_pair_stop":    test_verdict_pair_stop();
       "malformed_last":       test_malformed_last();
+      "crc_fail":      test_crc_fail();
+      "crc_resets":    test_crc_resets();
+      "crc_reset_sweep": test_crc_reset_sweep();
       default:         fatal($sformatf("unknown test %s", test));
     endcase
     finish_run();
