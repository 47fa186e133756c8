--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=drop",
       "+test=registers",
       "+test=strong",
-      "+test=directed"
+      "+test=directed",
+      "+test=clear"
     ]
   },
   "spec": "doc/spec.rst",
--- a/rtl/tpd_regs.sv
+++ b/rtl/tpd_regs.sv
@@ -38,10 +38,13 @@
   logic        snapshot_ack_apb;
   logic        snapshot_busy;
   logic [1:0]  counter_select;
+  logic        counter_clear;
   logic        counter_wait;
   logic        issued;
+  logic        clear_lost;
 
   logic        setup;
+  logic        clear_alias;
   logic [3:0]  word;
   logic        mapped;
   logic        read_only;
@@ -53,6 +56,7 @@
   logic        issue;
   logic        finish;
   logic        error;
+  logic        status_read;
   logic [31:0] read_value;
   logic [31:0] alpha_low;
   logic [31:0] alpha_high;
@@ -63,18 +67,23 @@
   logic        take;
   logic        snapshot_request_core;
   logic        snapshot_ack;
+  logic        snapshot_copy;
+  logic [3:0]  counter_cleared;
   logic [31:0] snapshot;
   logic [31:0] commit_block;
   logic [31:0] corrected_bits;
   logic [31:0] empty_lists;
   logic [31:0] dropped_blocks;
   logic [31:0] decoded_blocks;
-  logic [31:0] decoded_next;
+  logic [31:0] block_count;
+  logic [31:0] block_next;
   logic [31:0] counter_value;
 
-  // address decode in the setup phase
+  // address decode in the setup phase; the clearing aliases at 0x030 to 0x03C
+  // decode as the counters at 0x020 to 0x02C
   assign setup = apb_sel & ~apb_enable;
-  assign word = apb_addr[5:2];
+  assign clear_alias = apb_addr[5] & apb_addr[4];
+  assign word = {apb_addr[5], apb_addr[4] & ~apb_addr[5], apb_addr[3:2]};
   assign mapped = ~|apb_addr[11:6] & ~|apb_addr[1:0] & (word[3] ? ~word[2] : ~&word[2:1]);
   assign read_only = word[3] | word[2];
   assign counter = word[3];
@@ -169,6 +178,31 @@
     end
   end
 
+  // The clear flag returns to 0 at an APB reset, because the reset also takes the
+  // request back to 0 and the core then copies once more.
+  always_ff @(posedge pclk) begin
+    if (apb_reset) begin
+      counter_clear <= 1'b0;
+    end else if (issue) begin
+      counter_clear <= clear_alias;
+    end
+  end
+
+  // An APB reset that abandons a clearing read after its request went out loses the
+  // value that the core copied and cleared. The flag survives the APB reset and
+  // clears when a read of STATUS returns it.
+  assign status_read = setup & mapped & ~apb_write & (word == 4'd4);
+
+  always_ff @(posedge pclk) begin
+    if (core_reset_apb) begin
+      clear_lost <= 1'b0;
+    end else if (apb_reset) begin
+      clear_lost <= clear_lost | (counter_wait & issued & counter_clear);
+    end else if (status_read) begin
+      clear_lost <= 1'b0;
+    end
+  end
+
   // read data
   for (genvar h = 0; h < 4; h++) begin : g_alpha
     assign alpha_low[8 * h +: 8] = {3'd0, staging_alpha[5 * h +: 5]};
@@ -185,7 +219,7 @@
       3'd1: read_value = alpha_high;
       3'd2: read_value = beta_word;
       3'd3: read_value = {31'd0, busy};
-      3'd4: read_value = {30'd0, core_reset_apb, busy};
+      3'd4: read_value = {29'd0, clear_lost, core_reset_apb, busy};
       default: read_value = hold ? '0 : commit_block;
     endcase
   end
@@ -238,12 +272,28 @@
 
   always_ff @(posedge clk) begin
     if (take) begin
-      commit_block <= decoded_next;
+      commit_block <= block_next;
+    end
+  end
+
+  // decode starts since the core reset, which number the blocks for COMMIT_BLOCK;
+  // DECODED_BLOCKS counts the same events but is cleared by its alias
+  assign block_next = block_count + {31'd0, decode_start};
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      block_count <= '0;
+    end else begin
+      block_count <= block_next;
     end
   end
 
-  // core counters
-  assign decoded_next = decoded_blocks + {31'd0, decode_start};
+  // core counters; a clearing copy starts the counter again from this cycle's event
+  assign snapshot_copy = snapshot_request_core ^ snapshot_ack;
+
+  for (genvar k = 0; k < 4; k++) begin : g_cleared
+    assign counter_cleared[k] = snapshot_copy & counter_clear & (counter_select == k);
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -252,10 +302,10 @@
       dropped_blocks <= '0;
       decoded_blocks <= '0;
     end else begin
-      corrected_bits <= corrected_bits + {30'd0, word_flips & {2{word_valid}}};
-      empty_lists <= empty_lists + {31'd0, word_valid & word_empty};
-      dropped_blocks <= dropped_blocks + {31'd0, block_dropped};
-      decoded_blocks <= decoded_next;
+      corrected_bits <= (counter_cleared[0] ? '0 : corrected_bits) + {30'd0, word_flips & {2{word_valid}}};
+      empty_lists <= (counter_cleared[1] ? '0 : empty_lists) + {31'd0, word_valid & word_empty};
+      dropped_blocks <= (counter_cleared[2] ? '0 : dropped_blocks) + {31'd0, block_dropped};
+      decoded_blocks <= (counter_cleared[3] ? '0 : decoded_blocks) + {31'd0, decode_start};
     end
   end
 
@@ -280,7 +330,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (snapshot_request_core ^ snapshot_ack) begin
+    if (snapshot_copy) begin
       snapshot <= counter_value;
     end
   end
--- a/tb/tpd_tb.sv
+++ b/tb/tpd_tb.sv
@@ -27,12 +27,22 @@
   localparam logic [11:0] EMPTY_LISTS = 12'h024;
   localparam logic [11:0] DROPPED_BLOCKS = 12'h028;
   localparam logic [11:0] DECODED_BLOCKS = 12'h02C;
+  localparam logic [11:0] CORRECTED_BITS_CLEAR = 12'h030;
+  localparam logic [11:0] EMPTY_LISTS_CLEAR = 12'h034;
+  localparam logic [11:0] DROPPED_BLOCKS_CLEAR = 12'h038;
+  localparam logic [11:0] DECODED_BLOCKS_CLEAR = 12'h03C;
 
   localparam logic [31:0] ALPHA_LOW_RESET = 32'h0606_0404;
   localparam logic [31:0] ALPHA_HIGH_RESET = 32'h0808_0808;
   localparam logic [31:0] BETA_RESET = 32'h5544_3322;
   localparam logic [31:0] ALPHA_MASK = 32'h1F1F_1F1F;
   localparam logic [31:0] BETA_MASK = 32'h7777_7777;
+  localparam logic [31:0] CLEAR_LOST = 32'h4;
+
+  // a block's counts are complete 1,024 cycles after its latest decode start, with margin for the pattern unit
+  localparam int COUNTS_DONE = 575 + 1024 + 80;
+  // The interface gives no delay from a drop to its count, so a drop is taken as counted 40 cycles on.
+  localparam int DROP_SETTLE = 40;
 
   // ports
   logic clk = 1'b0;
@@ -117,6 +127,7 @@
   longint clk_edges = 0;
   longint pclk_edges = 0;
   realtime pclk_last_rise = 0.0;
+  realtime clk_last_rise = 0.0;
 
   // output monitor state
   bit check_outputs = 1'b0;
@@ -154,6 +165,21 @@
   realtime apb_setup_time = 0.0;
   realtime apb_done_time = 0.0;
 
+  // clearing read accounts since the core reset, per counter
+  longint cleared_sum [4];
+  longint lost_min [4];
+  longint lost_max [4];
+  realtime drop_time [$];
+
+  // llr stream of the clear run
+  int stream_source [$];
+  int stream_beats [$];
+  bit stream_busy = 1'b0;
+  longint cut_edge = -1;
+  int case_before = BASE;
+  int case_after = BASE;
+  int case_switch_block = MAX_BLOCKS;
+
   int errors = 0;
 
   function automatic void fail(string message);
@@ -196,7 +222,10 @@
     forever #(pclk_period / 2.0) pclk = ~pclk;
   end
 
-  always @(posedge clk) clk_edges <= clk_edges + 1;
+  always @(posedge clk) begin
+    clk_edges <= clk_edges + 1;
+    clk_last_rise = $realtime;
+  end
 
   // The design gates its assertions on its synchronized core reset, which holds its start
   // value until rst_n has passed the three synchronizer stages, so they are held off until then.
@@ -372,7 +401,8 @@
     load_case(BASE, depth_name("awgn"), 16);
     if (alpha_word(BASE, 0) != ALPHA_LOW_RESET || alpha_word(BASE, 1) != ALPHA_HIGH_RESET || beta_word(BASE) != BETA_RESET)
       fail($sformatf("%s does not hold the default tables", case_file(BASE, "table")));
-    if (test_name == "commit" || test_name == "core_reset" || test_name == "apb_reset" || test_name == "staged_reset") begin
+    if (test_name == "commit" || test_name == "core_reset" || test_name == "apb_reset" || test_name == "staged_reset"
+        || test_name == "clear") begin
       load_case(SET1, depth_name("awgn_s1"), 16);
       for (int i = 0; i < 16 * BEATS; i++)
         if (llr_mem[SET1 * CASE_WORDS + i] !== llr_mem[BASE * CASE_WORDS + i]) begin
@@ -467,6 +497,7 @@
         block_lost[i] = 1'b1;
     counted_from = block_count;
     dropped_expected = 0;
+    restart_accounts();
   endtask
 
   task automatic core_reset_rise();
@@ -568,7 +599,8 @@
   endtask
 
   function automatic bit is_counter(logic [11:0] address);
-    return address inside {CORRECTED_BITS, EMPTY_LISTS, DROPPED_BLOCKS, DECODED_BLOCKS};
+    return address inside {CORRECTED_BITS, EMPTY_LISTS, DROPPED_BLOCKS, DECODED_BLOCKS,
+                           CORRECTED_BITS_CLEAR, EMPTY_LISTS_CLEAR, DROPPED_BLOCKS_CLEAR, DECODED_BLOCKS_CLEAR};
   endfunction
 
   function automatic string register_name(logic [11:0] address);
@@ -583,6 +615,10 @@
       EMPTY_LISTS: return "EMPTY_LISTS";
       DROPPED_BLOCKS: return "DROPPED_BLOCKS";
       DECODED_BLOCKS: return "DECODED_BLOCKS";
+      CORRECTED_BITS_CLEAR: return "CORRECTED_BITS_CLEAR";
+      EMPTY_LISTS_CLEAR: return "EMPTY_LISTS_CLEAR";
+      DROPPED_BLOCKS_CLEAR: return "DROPPED_BLOCKS_CLEAR";
+      DECODED_BLOCKS_CLEAR: return "DECODED_BLOCKS_CLEAR";
       default: return $sformatf("address %h", address);
     endcase
   endfunction
@@ -1134,7 +1170,7 @@
     expect_read(DECODED_BLOCKS, 32'h0);
 
     // unmapped addresses, including every high address bit over each register
-    unmapped = '{12'h018, 12'h01C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'hFFC, 12'h7F0};
+    unmapped = '{12'h018, 12'h01C, 12'hFFC, 12'h7F0};
     for (int bit_index = 6; bit_index < 12; bit_index++) begin
       unmapped.push_back(ALPHA_LOW | (12'h1 << bit_index));
       unmapped.push_back(BETA | (12'h1 << bit_index));
@@ -1254,6 +1290,690 @@
     finish_run();
   endtask
 
+  // clearing reads
+  function automatic logic [11:0] counter_address(int which);
+    return CORRECTED_BITS + 12'(4 * which);
+  endfunction
+
+  function automatic logic [11:0] clear_address(int which);
+    return CORRECTED_BITS_CLEAR + 12'(4 * which);
+  endfunction
+
+  function automatic longint counted_total(int which);
+    case (which)
+      0, 1: return expected_count(which);
+      2: return dropped_expected;
+      default: return expected_decoded();
+    endcase
+  endfunction
+
+  // events that the counter has surely counted by a time, and events that it may have counted by then
+  function automatic longint settled_count(int which, realtime when);
+    longint sum = 0;
+    if (which == 3)
+      return started_before(when);
+    if (which == 2) begin
+      foreach (drop_time[i])
+        if (drop_time[i] + DROP_SETTLE * clk_period < when)
+          sum++;
+      return sum;
+    end
+    for (int i = counted_from; i < block_count; i++)
+      if (!block_lost[i] && block_time[i] + COUNTS_DONE * clk_period < when)
+        sum += count_mem[block_case[i] * 32 + 2 * block_source[i] + which];
+    return sum;
+  endfunction
+
+  function automatic longint possible_count(int which, realtime when);
+    longint sum = 0;
+    if (which == 3)
+      return possibly_started_by(when);
+    if (which == 2) begin
+      foreach (drop_time[i])
+        if (drop_time[i] <= when)
+          sum++;
+      return sum;
+    end
+    for (int i = counted_from; i < block_count; i++)
+      if (!block_lost[i] && block_time[i] + 512.0 * clk_period <= when)
+        sum += count_mem[block_case[i] * 32 + 2 * block_source[i] + which];
+    return sum;
+  endfunction
+
+  function automatic longint first_clk_edge_after(realtime when);
+    return clk_edges + longint'($floor((when - clk_last_rise) / clk_period)) + 1;
+  endfunction
+
+  task automatic restart_accounts();
+    for (int k = 0; k < 4; k++) begin
+      cleared_sum[k] = 0;
+      lost_min[k] = 0;
+      lost_max[k] = 0;
+    end
+    drop_time.delete();
+  endtask
+
+  // what the clearing reads took, the lost values and what the counter holds must match its events at the copy
+  task automatic check_account(int which, longint held, string what);
+    longint low;
+    longint high;
+    low = settled_count(which, apb_setup_time);
+    high = possible_count(which, apb_done_time);
+    if (cleared_sum[which] + lost_min[which] + held > high || cleared_sum[which] + lost_max[which] + held < low)
+      fail($sformatf("%s: %0d cleared, %0d to %0d lost and %0d held since the core reset, expected %0d to %0d events by then",
+                     what, cleared_sum[which], lost_min[which], lost_max[which], held, low, high));
+  endtask
+
+  task automatic read_clear(int which, output logic [31:0] value);
+    read_register(clear_address(which), value);
+    cleared_sum[which] += value;
+    check_account(which, 0, $sformatf("%s read %0d", register_name(clear_address(which)), value));
+  endtask
+
+  task automatic read_plain(int which, output logic [31:0] value);
+    read_register(counter_address(which), value);
+    check_account(which, value, $sformatf("%s read %0d", register_name(counter_address(which)), value));
+  endtask
+
+  task automatic expect_clear(int which, logic [31:0] expected);
+    logic [31:0] value;
+    read_clear(which, value);
+    if (value !== expected)
+      fail($sformatf("%s read %0d, expected %0d", register_name(clear_address(which)), value, expected));
+  endtask
+
+  // the first counter read after an APB reset may wait one cycle more
+  task automatic read_clear_after_apb_reset(int which, output logic [31:0] value);
+    apb_transfer(1'b0, clear_address(which), '0);
+    value = apb_result_data;
+    if (apb_result_error !== 1'b0 || apb_result_waits > COUNTER_WAITS + 1)
+      fail($sformatf("%s after the APB reset gave apb_slverr %b after %0d waits, expected 0 after at most %0d",
+                     register_name(clear_address(which)), apb_result_error, apb_result_waits, COUNTER_WAITS + 1));
+    $display("%s set up at pclk edge %0d, the third after the APB reset, waited %0d cycles and read %0d",
+             register_name(clear_address(which)), apb_setup_edge, apb_result_waits, value);
+    cleared_sum[which] += value;
+    check_account(which, 0, $sformatf("%s read %0d", register_name(clear_address(which)), value));
+  endtask
+
+  // An abandoned clearing read whose request went out loses what the counter held at its copy. The copy
+  // lies within the bound that the interface derives for the answer, four clk periods and two crossings.
+  task automatic note_loss(int which, realtime request_time);
+    longint low;
+    longint high;
+    longint accounted_low;
+    longint accounted_high;
+    low = settled_count(which, request_time);
+    high = possible_count(which, request_time + 4.0 * clk_period + 2.0);
+    accounted_low = cleared_sum[which] + lost_min[which];
+    accounted_high = cleared_sum[which] + lost_max[which];
+    lost_min[which] += low > accounted_high ? low - accounted_high : 0;
+    lost_max[which] += high - accounted_low;
+    $display("%s loses %0d to %0d events with the abandoned clearing read", register_name(counter_address(which)),
+             low > accounted_high ? low - accounted_high : 0, high - accounted_low);
+  endtask
+
+  // every clearing read plus one plain read gives the events since the core reset, less what was lost
+  task automatic check_clear_sums(string when);
+    for (int k = 0; k < 4; k++) begin
+      logic [31:0] value;
+      longint expected;
+      read_plain(k, value);
+      expected = counted_total(k);
+      if (cleared_sum[k] + lost_min[k] + value > expected || cleared_sum[k] + lost_max[k] + value < expected)
+        fail($sformatf("%s %s: %0d from clearing reads, %0d to %0d lost and %0d from the plain read, expected %0d in all",
+                       register_name(counter_address(k)), when, cleared_sum[k], lost_min[k], lost_max[k], value, expected));
+      $display("%s %s: %0d from clearing reads, %0d lost, %0d from the plain read, %0d counted by the model",
+               register_name(counter_address(k)), when, cleared_sum[k], lost_min[k], value, expected);
+    end
+  endtask
+
+  // with no traffic every counter holds still, so each clearing read has one right value
+  task automatic quiet_clear_checks();
+    logic [31:0] held [4];
+    for (int k = 0; k < 4; k++)
+      read_plain(k, held[k]);
+
+    // alias writes change nothing
+    for (int k = 0; k < 4; k++) begin
+      expect_write(clear_address(k), 32'hFFFF_FFFF, 1'b1);
+      expect_write(clear_address(k), 32'h0000_0000, 1'b1);
+    end
+    for (int k = 0; k < 4; k++)
+      expect_read(counter_address(k), held[k]);
+
+    // two counters back to back
+    expect_clear(0, held[0]);
+    expect_clear(1, held[1]);
+    expect_read(CORRECTED_BITS, 32'h0);
+    expect_read(EMPTY_LISTS, 32'h0);
+    expect_read(DROPPED_BLOCKS, held[2]);
+    expect_read(DECODED_BLOCKS, held[3]);
+
+    // plain then clearing read of one counter
+    expect_read(DROPPED_BLOCKS, held[2]);
+    expect_clear(2, held[2]);
+    expect_read(DECODED_BLOCKS, held[3]);
+    expect_clear(3, held[3]);
+    for (int k = 0; k < 4; k++)
+      expect_read(counter_address(k), 32'h0);
+    $display("quiet clearing reads took %0d, %0d, %0d and %0d", held[0], held[1], held[2], held[3]);
+  endtask
+
+  // one group of counter reads in traffic, leaving out counter skip
+  task automatic hammer_step(int skip = -1);
+    logic [31:0] first;
+    logic [31:0] second;
+    realtime first_setup;
+    int choices [$];
+    int pick;
+    int which;
+    int other;
+    for (int k = 0; k < 4; k++)
+      if (k != skip)
+        choices.push_back(k);
+    pick = random_range(0, choices.size() - 1);
+    which = choices[pick];
+    other = choices[(pick + random_range(1, choices.size() - 1)) % choices.size()];
+    case (random_word() % 8)
+      0, 1, 2, 3, 4: read_clear(which, first);
+      5: begin
+        read_plain(which, first);
+        first_setup = apb_setup_time;
+        read_clear(which, second);
+        if (second < first || second - first > possible_count(which, apb_done_time) - settled_count(which, first_setup))
+          fail($sformatf("%s read %0d right after %s read %0d", register_name(clear_address(which)), second,
+                         register_name(counter_address(which)), first));
+      end
+      6: begin
+        read_clear(which, first);
+        read_clear(other, second);
+      end
+      default: apb_idle(random_range(1, 3));
+    endcase
+  endtask
+
+  task automatic apply_commit(int number, int id);
+    case_before = case_after;
+    case_after = id;
+    case_switch_block = counted_from + number;
+    for (int i = case_switch_block; i < block_count; i++)
+      block_case[i] = id;
+  endtask
+
+  function automatic bit output_ends_within(longint first, longint last);
+    for (int i = counted_from; i < block_count; i++)
+      if (!block_lost[i] && block_edge[i] + LATENCY + BEATS - 1 >= first && block_edge[i] + LATENCY + BEATS - 1 <= last)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic longint last_output_edge();
+    longint last = 0;
+    for (int i = 0; i < block_count; i++)
+      if (!block_lost[i] && block_edge[i] + LATENCY + BEATS > last)
+        last = block_edge[i] + LATENCY + BEATS;
+    return last;
+  endfunction
+
+  task automatic note_drop();
+    dropped_expected++;
+    drop_time.push_back($realtime + clk_period / 2.0);
+  endtask
+
+  // One beat a cycle from the stream queue. A block shorter than 512 beats is dropped by whatever follows
+  // it, and a cut request puts a cycle without llr_valid at edge cut_edge, behind a start of its own
+  // when no block is loading.
+  task automatic stream_llr();
+    bit loading = 1'b0;
+    bit partial = 1'b0;
+    bit spare = 1'b0;
+    int source = 0;
+    int beats = 0;
+    int beat = 0;
+    longint first_edge = 0;
+    realtime first_time = 0.0;
+    forever begin
+      longint next;
+      @(negedge clk);
+      next = clk_edges + 1;
+      stream_busy = loading || partial || stream_source.size() > 0;
+      llr_valid = 1'b0;
+      llr_start = 1'b0;
+      llr_data = random_word();
+
+      // a block whose beats span the core reset is lost and is not dropped
+      if (rst_n !== 1'b1 || !core_rise_known || next < core_rise_edge + 3) begin
+        loading = 1'b0;
+        partial = 1'b0;
+        continue;
+      end
+
+      if (next == cut_edge) begin
+        if (loading || partial)
+          note_drop();
+        loading = 1'b0;
+        partial = 1'b0;
+        cut_edge = -1;
+        continue;
+      end
+
+      if (!loading) begin
+        if (partial)
+          note_drop();
+        partial = 1'b0;
+        if (next == cut_edge - 1) begin
+          spare = 1'b1;
+          beats = BEATS;
+        end else if (stream_source.size() > 0) begin
+          spare = 1'b0;
+          source = stream_source.pop_front();
+          beats = stream_beats.pop_front();
+        end else begin
+          beat = 0;
+          continue;
+        end
+        loading = 1'b1;
+        beat = 0;
+        first_edge = next;
+        first_time = $realtime + clk_period / 2.0;
+      end
+
+      llr_valid = 1'b1;
+      llr_start = beat == 0;
+      llr_data = spare ? random_word() : llr_mem[BASE * CASE_WORDS + source * BEATS + beat];
+      beat++;
+      if (beat == beats) begin
+        loading = 1'b0;
+        if (beats < BEATS)
+          partial = 1'b1;
+        else if (!spare)
+          push_block(block_count >= case_switch_block ? case_after : case_before, source, first_edge, first_time);
+      end
+    end
+  endtask
+
+  task automatic request_drop();
+    longint clock_edge;
+    clock_edge = clk_edges + 4;
+    cut_edge = clock_edge;
+    wait_clk_edge(clock_edge + DROP_SETTLE);
+  endtask
+
+  // A read held open into an APB reset. presetn is first sampled at 0 at the setup edge plus offset and
+  // for reset_edges edges, and a drop is cut cut_delay clk edges after the setup edge when cut_delay > 0.
+  task automatic abandoned_read(logic [11:0] address, int offset, int reset_edges, int cut_delay, output realtime setup_time);
+    longint setup_edge;
+    longint fall_edge;
+    longint release_edge;
+    @(negedge pclk);
+    apb_sequence++;
+    apb_sel = 1'b0;
+    apb_enable = 1'b0;
+    setup_edge = pclk_edges + 2 + (offset < 0 ? -offset : 0);
+    fall_edge = setup_edge + offset;
+    release_edge = setup_edge + 2 > fall_edge + 3 ? setup_edge + 2 : fall_edge + 3;
+    setup_time = 0.0;
+    forever begin
+      longint next;
+      @(negedge pclk);
+      next = pclk_edges + 1;
+      if (next == fall_edge) begin
+        presetn = 1'b0;
+        apb_fall_edge = next;
+        apb_skip_first = next;
+        apb_skip_last = next + 2;
+        apb_quiet_first = next + 3;
+        apb_quiet_last = 64'h7FFF_FFFF_FFFF_FFFF;
+      end
+      if (next == fall_edge + reset_edges) begin
+        presetn = 1'b1;
+        apb_rise_edge = next;
+        apb_quiet_last = next + 2;
+      end
+      if (next == setup_edge) begin
+        apb_sel = 1'b1;
+        apb_enable = 1'b0;
+        apb_write = 1'b0;
+        apb_addr = address;
+        apb_wdata = random_word();
+        setup_time = $realtime + pclk_period / 2.0;
+        if (cut_delay > 0)
+          cut_edge = first_clk_edge_after(setup_time) + cut_delay;
+      end
+      if (next == setup_edge + 1)
+        apb_enable = 1'b1;
+      if (next == release_edge) begin
+        apb_sel = 1'b0;
+        apb_enable = 1'b0;
+        apb_addr = random_word();
+      end
+      if (next > setup_edge && next <= fall_edge + 2) begin
+        #(pclk_period * 0.4);
+        if (apb_ready !== 1'b0)
+          fail($sformatf("read of %s completed at pclk edge %0d, before the APB reset from edge %0d abandoned it",
+                         register_name(address), next, fall_edge));
+      end
+      if (next >= release_edge && next >= fall_edge + reset_edges)
+        break;
+    end
+    $display("APB reset sampled from pclk edge %0d to %0d, read of %s set up at edge %0d",
+             fall_edge, fall_edge + reset_edges - 1, register_name(address), setup_edge);
+  endtask
+
+  // A clearing read that a core reset cuts. rst_n is first sampled at 0 one pclk edge after the setup
+  // edge, or two edges after it when late is set, so that the core's answer is already on its way.
+  task automatic clear_read_cut_by_core_reset(int which, bit late);
+    longint low;
+    longint high;
+    apb_idle(2);
+
+    // The output checks skip the edges in which the reset is taken, so no block may end its output there.
+    while (output_ends_within(clk_edges, clk_edges + 80))
+      apb_idle(1);
+
+    fork
+      apb_transfer(1'b0, clear_address(which), '0);
+      begin
+        wait (apb_sel === 1'b1);
+        @(negedge pclk);
+        if (late)
+          @(posedge pclk);
+        low = settled_count(which, apb_setup_time) - cleared_sum[which] - lost_max[which];
+        high = possible_count(which, apb_setup_time + 4.0 * clk_period + 2.0) - cleared_sum[which] - lost_min[which];
+        core_reset_fall();
+        stream_source.delete();
+        stream_beats.delete();
+      end
+    join
+    $display("%s set up at pclk edge %0d, rst_n first sampled at 0 at pclk edge %0d, ended at edge %0d with apb_slverr %b and %0d",
+             register_name(clear_address(which)), apb_setup_edge, core_fall_pclk_edge, apb_done_edge, apb_result_error, apb_result_data);
+    if (apb_result_error === 1'b1) begin
+      if (apb_result_data !== 32'h0 || apb_done_edge > core_fall_pclk_edge + 4)
+        fail($sformatf("clearing read cut by a core reset ended at pclk edge %0d with apb_rdata %h, expected 0 by edge %0d",
+                       apb_done_edge, apb_result_data, core_fall_pclk_edge + 4));
+    end else if (apb_result_error === 1'b0) begin
+      if (apb_result_data < low || apb_result_data > high)
+        fail($sformatf("clearing read completed across the core reset with %0d, expected %0d to %0d", apb_result_data, low, high));
+    end else begin
+      fail($sformatf("clearing read cut by a core reset ended with apb_slverr %b", apb_result_error));
+    end
+  endtask
+
+  // Clearing reads of DROPPED_BLOCKS whose copy edge steps across a drop one clk edge at a time. The copy
+  // edge is the third clk edge after the setup edge (two synchronizer stages, then the answer). A read
+  // before the drop's count must leave it in the counter, a read after it must take it.
+  task automatic sweep_clear_at_drop();
+    int last_taken = -100;
+    int first_kept = 100;
+    for (int offset = -12; offset <= 2; offset++) begin
+      longint held;
+      longint setup_pclk;
+      longint copy_edge;
+      logic [31:0] cleared;
+      logic [31:0] plain;
+      apb_idle(3);
+      held = dropped_expected - cleared_sum[2] - lost_min[2];
+      @(negedge pclk);
+      apb_sel = 1'b0;
+      apb_enable = 1'b0;
+      setup_pclk = pclk_edges + 2;
+      copy_edge = first_clk_edge_after(pclk_last_rise + 2.0 * pclk_period) + 2;
+      cut_edge = copy_edge + offset;
+      read_clear(2, cleared);
+      if (apb_setup_edge != setup_pclk)
+        fail($sformatf("sweep read set up at pclk edge %0d, planned for %0d", apb_setup_edge, setup_pclk));
+      read_plain(2, plain);
+      if (cleared + plain != held + 1 || (cleared != held && cleared != held + 1)) begin
+        fail($sformatf("drop cut at clk edge %0d, clearing copy at %0d: DROPPED_BLOCKS_CLEAR read %0d and then DROPPED_BLOCKS %0d, expected %0d and %0d or %0d and %0d",
+                       copy_edge + offset, copy_edge, cleared, plain, held, 1, held + 1, 0));
+      end else if (cleared == held + 1) begin
+        last_taken = offset;
+        if (first_kept < offset)
+          fail($sformatf("clearing copy at clk edge %0d took the drop cut at %0d, but an earlier copy nearer its cut kept one",
+                         copy_edge, copy_edge + offset));
+      end else if (first_kept > offset) begin
+        first_kept = offset;
+      end
+    end
+    if (last_taken == -100 || first_kept == 100)
+      fail($sformatf("the sweep did not cross a drop's count (last taken at offset %0d, first kept at %0d)", last_taken, first_kept));
+    $display("clearing copies of DROPPED_BLOCKS took a drop cut up to %0d clk edges before the copy and kept one cut %0d or later",
+             -last_taken, first_kept);
+  endtask
+
+  task automatic run_clear();
+    logic [31:0] value;
+    realtime setup_time;
+    realtime commit_time;
+    realtime idle_time;
+    int number;
+    longint held;
+    int drops_before;
+    int second_start;
+    longint wait_until;
+    longint drain_edge;
+    restart_accounts();
+
+    // aliases after reset, writes and malformed addresses
+    for (int k = 0; k < 4; k++)
+      expect_clear(k, 32'h0);
+    for (int k = 0; k < 4; k++) begin
+      expect_write(clear_address(k), 32'hFFFF_FFFF, 1'b1);
+      expect_write(clear_address(k), 32'h0000_0001, 1'b1);
+      for (int low = 1; low < 4; low++) begin
+        expect_write(clear_address(k) | 12'(low), 32'h0000_0001, 1'b1);
+        expect_refused_read(clear_address(k) | 12'(low));
+      end
+    end
+    for (int bit_index = 6; bit_index < 12; bit_index++) begin
+      expect_refused_read(CORRECTED_BITS_CLEAR | (12'h1 << bit_index));
+      expect_refused_read(DECODED_BLOCKS_CLEAR | (12'h1 << bit_index));
+    end
+    expect_read(STATUS, 32'h0);
+
+    fork
+      stream_llr();
+    join_none
+
+    // sixteen blocks back to back, with two blocks cut by a start
+    for (int b = 0; b < 16; b++) begin
+      stream_source.push_back(b);
+      stream_beats.push_back(BEATS);
+      if (b == 1 || b == 2) begin
+        stream_source.push_back(b + 3);
+        stream_beats.push_back(b == 1 ? 100 : 300);
+      end
+    end
+    stream_busy = 1'b1;
+    while (block_count < 3)
+      hammer_step();
+
+    // commit after clearing reads of DECODED_BLOCKS
+    stage_tables(SET1);
+    read_clear(3, value);
+    expect_write(COMMIT, 32'h1, 1'b0);
+    commit_time = apb_setup_time;
+    wait_not_busy(idle_time);
+    read_commit_block(number, commit_time, idle_time);
+    apply_commit(number, SET1);
+    $display("COMMIT_BLOCK read %0d with %0d decode starts taken by clearing reads", number, cleared_sum[3]);
+    while (block_count < 6)
+      hammer_step();
+
+    // APB reset before a clearing read's request went out
+    request_drop();
+    held = dropped_expected - cleared_sum[2] - lost_min[2];
+    abandoned_read(DROPPED_BLOCKS_CLEAR, -2, 3, 0, setup_time);
+    wait_pclk_before(apb_rise_edge + 3);
+    expect_read(STATUS, 32'h0);
+    expect_read(DROPPED_BLOCKS, held);
+
+    // APB reset after a plain read's request went out
+    abandoned_read(DROPPED_BLOCKS, 0, 3, 0, setup_time);
+    wait_pclk_before(apb_rise_edge + 3);
+    expect_read(STATUS, 32'h0);
+    expect_read(DROPPED_BLOCKS, held);
+
+    // one-edge APB reset after a clearing read's request went out, and a drop after its copy
+    drops_before = dropped_expected;
+    abandoned_read(DROPPED_BLOCKS_CLEAR, 0, 1, 7, setup_time);
+    note_loss(2, setup_time);
+    if (lost_min[2] != held || lost_max[2] != held)
+      fail($sformatf("the abandoned clearing read should lose exactly the %0d drops held", held));
+    wait_pclk_before(apb_rise_edge + 3);
+    read_clear_after_apb_reset(2, value);
+    wait_clk_edge(first_clk_edge_after(setup_time) + 7 + DROP_SETTLE);
+    if (value != dropped_expected - drops_before)
+      fail($sformatf("DROPPED_BLOCKS_CLEAR read %0d after the lost clearing read, expected the %0d drops cut after its copy",
+                     value, dropped_expected - drops_before));
+    expect_write(DROPPED_BLOCKS_CLEAR, 32'h1, 1'b1);
+    expect_read(COMMIT, 32'h0);
+    expect_read(STATUS, CLEAR_LOST);
+    expect_read(STATUS, 32'h0);
+    expect_read(DROPPED_BLOCKS, 32'h0);
+    while (stream_busy)
+      hammer_step();
+
+    // drops against the clearing copy, then the quiet counters after the last block
+    sweep_clear_at_drop();
+    request_drop();
+    drain_edge = last_output_edge() + 8;
+    wait_clk_edge(drain_edge);
+    check_clear_sums("after the workload");
+    quiet_clear_checks();
+    check_clear_sums("after the quiet reads");
+
+    // traffic again, with APB resets alone during clearing reads
+    second_start = block_count;
+    for (int b = 0; b < 8; b++) begin
+      stream_source.push_back(b);
+      stream_beats.push_back(BEATS);
+    end
+    stream_busy = 1'b1;
+    while (block_count < second_start + 2)
+      hammer_step();
+
+    // an APB reset one edge after a clearing read's request went out, with a decode start to lose
+    wait_until = clk_edges + INTERVAL + 100;
+    while (clk_edges < wait_until)
+      hammer_step(3);
+    abandoned_read(DECODED_BLOCKS_CLEAR, -1, 3, 0, setup_time);
+    note_loss(3, setup_time);
+    wait_pclk_before(apb_rise_edge + 3);
+    read_clear_after_apb_reset(1, value);
+    expect_write(EMPTY_LISTS_CLEAR, 32'h1, 1'b1);
+    read_plain(3, value);
+
+    // the lost flag outlives an APB reset
+    apb_reset_fall();
+    apb_idle(2);
+    apb_reset_rise();
+    wait_pclk_before(apb_rise_edge + 3);
+    expect_read(STATUS, CLEAR_LOST);
+    expect_read(STATUS, 32'h0);
+
+    // an APB reset in the wait of a clearing read of CORRECTED_BITS
+    wait_until = clk_edges + 300;
+    while (clk_edges < wait_until)
+      hammer_step(0);
+    abandoned_read(CORRECTED_BITS_CLEAR, 0, 3, 0, setup_time);
+    note_loss(0, setup_time);
+    wait_pclk_before(apb_rise_edge + 3);
+    read_clear_after_apb_reset(1, value);
+    expect_read(STATUS, CLEAR_LOST);
+    expect_read(STATUS, 32'h0);
+
+    // the flag set again, for the core reset to clear
+    repeat (6)
+      hammer_step();
+    abandoned_read(EMPTY_LISTS_CLEAR, 0, 3, 0, setup_time);
+    note_loss(1, setup_time);
+    wait_pclk_before(apb_rise_edge + 3);
+    read_clear_after_apb_reset(2, value);
+    while (block_count < second_start + 5)
+      hammer_step();
+
+    // core reset while a clearing read waits
+    clear_read_cut_by_core_reset(0, 1'b0);
+
+    // in the core reset, where the lost flag clears too
+    apb_idle(4);
+    expect_read(STATUS, 32'h3);
+    for (int k = 0; k < 4; k++)
+      expect_refused_read(clear_address(k));
+    expect_write(DECODED_BLOCKS_CLEAR, 32'h1, 1'b1);
+    expect_read(STATUS, 32'h3);
+    wait_clk_edge(core_fall_edge + 300);
+    core_reset_rise();
+
+    // a drop from the first beat the core accepts, and blocks after it
+    cut_edge = core_rise_edge + 4;
+    for (int b = 8; b < 14; b++) begin
+      stream_source.push_back(b);
+      stream_beats.push_back(BEATS);
+    end
+    stream_busy = 1'b1;
+    wait_pclk_before(core_rise_pclk_edge + 3);
+    read_clear(2, value);
+    $display("DROPPED_BLOCKS_CLEAR set up at pclk edge %0d, the third after the core reset, read %0d", apb_setup_edge, value);
+    for (int k = 0; k < 4; k++)
+      if (k != 2)
+        read_clear(k, value);
+    wait_not_busy(idle_time);
+    expect_read(STATUS, 32'h0);
+    while (block_count < counted_from + 2)
+      hammer_step();
+
+    // commit numbering from the core reset after clearing reads of DECODED_BLOCKS
+    stage_tables(BASE);
+    read_clear(3, value);
+    expect_write(COMMIT, 32'h1, 1'b0);
+    commit_time = apb_setup_time;
+    wait_not_busy(idle_time);
+    read_commit_block(number, commit_time, idle_time);
+    apply_commit(number, BASE);
+    $display("COMMIT_BLOCK read %0d after the core reset", number);
+    while (stream_busy)
+      hammer_step();
+    drain_edge = last_output_edge() + 8;
+    while (clk_edges < drain_edge - 1200)
+      hammer_step();
+    wait_clk_edge(drain_edge);
+    check_clear_sums("after the core reset");
+
+    // a second core reset, after the core's answer to a clearing read has left
+    second_start = block_count;
+    for (int b = 0; b < 3; b++) begin
+      stream_source.push_back(b);
+      stream_beats.push_back(BEATS);
+    end
+    stream_busy = 1'b1;
+    while (block_count < second_start + 2)
+      hammer_step();
+    wait_until = clk_edges + INTERVAL;
+    while (clk_edges < wait_until)
+      hammer_step(3);
+    clear_read_cut_by_core_reset(3, 1'b1);
+    wait_clk_edge(core_fall_edge + 100);
+    core_reset_rise();
+    stream_source.push_back(3);
+    stream_beats.push_back(BEATS);
+    stream_busy = 1'b1;
+    wait_pclk_before(core_rise_pclk_edge + 3);
+    for (int k = 0; k < 4; k++)
+      expect_clear(k, 32'h0);
+    while (stream_busy)
+      hammer_step();
+    if (block_edge[counted_from] != core_rise_edge + 3)
+      fail($sformatf("first block after the second core reset started at edge %0d, expected %0d", block_edge[counted_from], core_rise_edge + 3));
+    drain_edge = last_output_edge() + 8;
+    while (clk_edges < drain_edge - 1200)
+      hammer_step();
+    wait_clk_edge(drain_edge);
+    check_clear_sums("after the second core reset");
+    finish_run();
+  endtask
+
   // main sequence
   initial begin
     wait (configured);
@@ -1295,6 +2015,7 @@
       "registers": run_registers();
       "directed": run_directed();
       "strong": run_strong();
+      "clear": run_clear();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
