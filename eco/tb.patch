--- a/tb/hobby_ilp_tb.sv
+++ b/tb/hobby_ilp_tb.sv
@@ -53,7 +53,17 @@ module hobby_ilp_tb;
     end
   end
 
-  // The pclk phase against clk_core moves with the seed
+  // The pclk phase against clk_core moves with the seed. A test can also
+  // set pclk_align_cycle to a cycle of the fetch model, and pclk then stays
+  // low until the rising edge of clk_core that follows that cycle's falling
+  // edge and rises ALIGN_NS later. An APB access started at the next falling
+  // edge then reaches the core a fixed number of clk_core cycles later.
+  localparam real ALIGN_NS = 0.3;
+
+  longint pclk_align_cycle = -1;
+  int     pclk_aligns      = 0;
+  bit     pclk_align_late  = 0;
+
   initial begin
     void'($value$plusargs("seed=%d", seed));
     pclk_phase = ((seed * 7919 + 1237) % 4999) / 1000.0;
@@ -62,6 +72,17 @@ module hobby_ilp_tb;
       pclk = 1;
       #(PCLK_NS / 2.0) pclk = 0;
       #(PCLK_NS / 2.0);
+      if (pclk_align_cycle >= 0) begin
+        forever begin
+          @(negedge clk_core);
+          if (u_fetch.cycle >= pclk_align_cycle) break;
+        end
+        pclk_align_late = u_fetch.cycle != pclk_align_cycle;
+        @(posedge clk_core);
+        #(ALIGN_NS);
+        pclk_align_cycle = -1;
+        pclk_aligns++;
+      end
     end
   end
 
@@ -998,9 +1019,272 @@ module hobby_ilp_tb;
     wait_stream_end();
     read_status(rdata);
     check_bits("STATUS after the stream", rdata, 32'h1, 32'hFFFF_001F);
+    test_status_clear();
+    wait_stream_end();
     check_all_seen();
   endtask
 
+  // ==========================================================================
+  // STATUS_CLR and an event near it
+  // ==========================================================================
+
+  // Events are made at the ports, each by a block of one word with px_last:
+  // a token with a reserved bit set (ERR_TOKEN), a word of kind 3 (ERR_WORD),
+  // or a word held past the block's slot (LATE). Their results are not
+  // compared. The clear's cycle is not visible at the ports, so it is taken
+  // to be the cycle in which a STATUS read at the same distance from pclk's
+  // alignment takes its snapshot.
+  localparam int          CLEAR_ROWS  = 32;
+  localparam int          ALIGN_LEAD  = 12;
+  localparam int          SEARCH_LOW  = -16;
+  localparam int          SEARCH_HIGH = 48;
+  localparam logic [31:0] FLAG_TOKEN  = 32'h04;
+  localparam logic [31:0] FLAG_WORD   = 32'h08;
+  localparam logic [31:0] FLAG_LATE   = 32'h10;
+  localparam longint      NEVER       = 64'sh3FFF_FFFF_FFFF_FFFF;
+
+  logic [31:0] clear_table [1 + 6 * CLEAR_ROWS];
+  int          snapshot_offset [3];
+
+  function automatic string flag_name(input logic [31:0] flag);
+    case (flag)
+      FLAG_TOKEN: return "ERR_TOKEN";
+      FLAG_WORD:  return "ERR_WORD";
+      FLAG_LATE:  return "LATE";
+      default:    return "no flag";
+    endcase
+  endfunction
+
+  function automatic string flags_name(input logic [31:0] flags);
+    string names;
+    names = "";
+    for (int index = 0; index < 3; index++)
+      if ((flags & (FLAG_TOKEN << index)) != 0)
+        names = {names, (names == "") ? "" : " and ", flag_name(FLAG_TOKEN << index)};
+    return (names == "") ? "no flag" : names;
+  endfunction
+
+  function automatic string timing_name(input logic [31:0] timing);
+    case (timing)
+      1:       return "one cycle before the clear's cycle";
+      2:       return "in the clear's cycle";
+      3:       return "one cycle after the clear's cycle";
+      default: return "none";
+    endcase
+  endfunction
+
+  function automatic int flag_index(input logic [31:0] flag);
+    return (flag == FLAG_TOKEN) ? 0 : (flag == FLAG_WORD) ? 1 : 2;
+  endfunction
+
+  // Block of one word for an event, sent when the fetch model's releases allow
+  task automatic event_block(input logic [31:0] flag);
+    logic [63:0] token;
+    token = u_fetch.items[u_fetch.token_item[0]][63:0];
+    if (flag == FLAG_TOKEN) token[53] = 1'b1;
+    u_score.undefined[u_fetch.block_count] = 1;
+    u_fetch.append_block(token, (flag == FLAG_WORD) ? 2'd3 : 2'd2, 9'd0, {8{16'h5EED}});
+    u_score.block_count = u_fetch.block_count;
+  endtask
+
+  task automatic wait_fetch_idle();
+    while (u_fetch.block < u_fetch.block_count || u_fetch.word < u_fetch.word_count)
+      @(negedge clk_core);
+  endtask
+
+  task automatic wait_token_sent(input int tokens);
+    while (u_fetch.tokens_sent == tokens) @(negedge clk_core);
+  endtask
+
+  // A cycle with tok_ready high, after it has alternated, so it is high again
+  // every second cycle until a token is taken
+  task automatic wait_admission(output longint cycle);
+    logic [2:0] history;
+    history = '0;
+    while (history != 3'b101) begin
+      @(negedge clk_core);
+      history = {history[1:0], tok_ready === 1'b1};
+    end
+    cycle = u_fetch.cycle;
+  endtask
+
+  // APB access started at the first falling edge of pclk after its alignment
+  task automatic access_aligned(input longint align_cycle, input bit write,
+                                input logic [31:0] wdata, output logic [31:0] rdata);
+    int   aligns;
+    logic error;
+    while (u_fetch.cycle < align_cycle - ALIGN_LEAD) @(negedge clk_core);
+    aligns           = pclk_aligns;
+    pclk_align_cycle = align_cycle;
+    wait (pclk_aligns != aligns);
+    if (pclk_align_late) fail($sformatf("pclk could not be aligned to cycle %0d", align_cycle));
+    @(negedge pclk);
+    access_now(write, write ? STATUS_CLR : STATUS, wdata, rdata, error);
+    if (error !== 1'b0) fail($sformatf("aligned %s gave pslverr", write ? "STATUS_CLR" : "STATUS read"));
+  endtask
+
+  // An event whose stimulus comes `offset` cycles after the alignment of an
+  // access. The stimulus is the token's offer for ERR_TOKEN, the word's offer
+  // for ERR_WORD, and for LATE the token's offer plus the result latency.
+  task automatic event_near_access(input logic [31:0] flag, input int offset, input bit write,
+                                   input logic [31:0] wdata, output logic [31:0] rdata);
+    longint start;
+    longint align_cycle;
+    longint offer;
+    int     tokens;
+
+    wait_fetch_idle();
+    tokens = u_fetch.tokens_sent;
+    if (flag == FLAG_TOKEN) begin
+      wait_admission(start);
+      align_cycle = start + ALIGN_LEAD + 2 - ((offset < 0) ? offset : 0);
+      if ((align_cycle + offset - start) % 2 != 0) align_cycle++;
+      offer = align_cycle + offset;
+      u_fetch.token_release = offer;
+      u_fetch.word_release  = offer + 2;
+      event_block(flag);
+    end else begin
+      u_fetch.token_release = 0;
+      u_fetch.word_release  = NEVER;
+      event_block(flag);
+      wait_token_sent(tokens);
+      if (flag == FLAG_WORD) begin
+        start       = u_fetch.cycle;
+        align_cycle = start + ALIGN_LEAD + 2 - ((offset < 0) ? offset : 0);
+        offer       = align_cycle + offset;
+        u_fetch.word_release = offer;
+      end else begin
+        offer       = u_fetch.token_cycle - 1;
+        align_cycle = offer + LATENCY - offset;
+        u_fetch.word_release = offer + LATENCY + 64;
+      end
+    end
+
+    access_aligned(align_cycle, write, wdata, rdata);
+    wait_fetch_idle();
+
+    // The stimulus must have been taken in the planned cycle
+    if (flag == FLAG_TOKEN && u_fetch.token_cycle != offer + 1)
+      fail($sformatf("ERR_TOKEN token offered in cycle %0d was taken at %0d", offer, u_fetch.token_cycle - 1));
+    if (flag == FLAG_WORD && u_fetch.word_cycle != offer + 1)
+      fail($sformatf("ERR_WORD word offered in cycle %0d was taken at %0d", offer, u_fetch.word_cycle - 1));
+  endtask
+
+  // An event with no access near it
+  task automatic raise_flag(input logic [31:0] flag);
+    int tokens;
+    wait_fetch_idle();
+    tokens = u_fetch.tokens_sent;
+    u_fetch.token_release = 0;
+    u_fetch.word_release  = (flag == FLAG_LATE) ? NEVER : 0;
+    event_block(flag);
+    if (flag == FLAG_LATE) begin
+      wait_token_sent(tokens);
+      u_fetch.word_release = u_fetch.token_cycle + LATENCY + 64;
+    end
+    wait_fetch_idle();
+  endtask
+
+  task automatic clean_status();
+    logic [31:0] status;
+    u_apb.write(STATUS_CLR, 32'h0001_001C);
+    read_status(status);
+    check_bits("STATUS after clearing every flag", status, 32'h0, 32'hFFFF_001C);
+    pclk_cycles(4);
+    u_apb.write(IRQ_STATUS, 32'h6);
+  endtask
+
+  // Offset at which an event of `flag` falls in the snapshot cycle of a
+  // STATUS read: earlier events are in the snapshot, that one and later ones
+  // are not. Found by bisection, each trial starting with the flag clear.
+  task automatic find_snapshot_offset(input logic [31:0] flag, output int offset);
+    int          low;
+    int          high;
+    int          middle;
+    logic [31:0] snapshot;
+    logic [31:0] status;
+    low  = SEARCH_LOW;
+    high = SEARCH_HIGH;
+    while (high - low > 1) begin
+      middle = low + (high - low) / 2;
+      event_near_access(flag, middle, 0, 32'h0, snapshot);
+      read_status(status);
+      if ((status & flag) == 0)
+        fail($sformatf("%s event at offset %0d did not set its flag", flag_name(flag), middle));
+      if ((snapshot & flag) != 0) low = middle;
+      else high = middle;
+      clean_status();
+    end
+    if (low == SEARCH_LOW || high == SEARCH_HIGH)
+      fail($sformatf("snapshot cycle of %s events not inside offsets %0d to %0d",
+                     flag_name(flag), SEARCH_LOW, SEARCH_HIGH));
+    offset = high;
+    $display("NOTE: %s event at offset %0d falls in the snapshot cycle", flag_name(flag), offset);
+  endtask
+
+  // One row of the model's table
+  task automatic run_clear_row(input int row);
+    logic [31:0] flags_before;
+    logic [31:0] flag;
+    logic [31:0] timing;
+    logic [31:0] named;
+    logic [31:0] expect_status;
+    logic [31:0] expect_irq;
+    logic [31:0] status;
+    logic [31:0] irq_bits;
+    logic [31:0] unused;
+    flags_before  = clear_table[1 + 6 * row];
+    flag          = clear_table[2 + 6 * row];
+    timing        = clear_table[3 + 6 * row];
+    named         = clear_table[4 + 6 * row];
+    expect_status = clear_table[5 + 6 * row];
+    expect_irq    = clear_table[6 + 6 * row];
+
+    // Flags before the clear, each set by one event
+    for (int index = 0; index < 3; index++)
+      if ((flags_before & (FLAG_TOKEN << index)) != 0) raise_flag(FLAG_TOKEN << index);
+    read_status(status);
+    check_bits($sformatf("status clear row %0d, STATUS before the clear", row), status,
+               ((flags_before & FLAG_LATE) != 0) ? (32'h0001_0000 | flags_before) : flags_before, 32'hFFFF_001C);
+    pclk_cycles(4);
+    u_apb.write(IRQ_STATUS, 32'h6);
+    u_apb.check(IRQ_STATUS, 32'h0, 32'h6);
+
+    // The clear, with its event one cycle before, in or after the clear's cycle
+    if (timing == 0) u_apb.write(STATUS_CLR, named);
+    else event_near_access(flag, snapshot_offset[flag_index(flag)] + int'(timing) - 2, 1, named, unused);
+
+    // IRQ_STATUS is sampled in the fourth pclk cycle after the one in which
+    // apb_pready rose, the latest at which the interrupt may be set
+    pclk_cycles(2);
+    u_apb.read(IRQ_STATUS, irq_bits);
+    read_status(status);
+    if ((status & 32'hFFFF_001C) !== expect_status || (irq_bits & 32'h6) !== expect_irq)
+      fail($sformatf("status clear row %0d (%s set, %s event %s, STATUS_CLR %08h): STATUS %08h and IRQ_STATUS %08h, expected %08h and %08h",
+                     row, flags_name(flags_before), flags_name(flag), timing_name(timing), named,
+                     status & 32'hFFFF_001C, irq_bits & 32'h6, expect_status, expect_irq));
+    clean_status();
+  endtask
+
+  task automatic test_status_clear();
+    int rows;
+    foreach (clear_table[word]) clear_table[word] = '1;
+    $readmemh("tests/cases/status_clear/table.hex", clear_table);
+    rows = clear_table[0];
+    if (rows < 1 || rows > CLEAR_ROWS || clear_table[6 * rows] === '1) begin
+      fail($sformatf("tests/cases/status_clear/table.hex holds no table of %0d rows", rows));
+      return;
+    end
+    deadline_ns = longint'($time) + 300000;
+    clean_status();
+
+    find_snapshot_offset(FLAG_TOKEN, snapshot_offset[0]);
+    find_snapshot_offset(FLAG_WORD, snapshot_offset[1]);
+    find_snapshot_offset(FLAG_LATE, snapshot_offset[2]);
+    for (int row = 0; row < rows; row++) run_clear_row(row);
+    $display("NOTE: %0d rows of STATUS_CLR against an event run", rows);
+  endtask
+
   // ==========================================================================
   // Runs
   // ==========================================================================
@@ -1022,6 +1306,7 @@ module hobby_ilp_tb;
         "both_resets":                 case_name = "borders";
         "steps", "kernels", "borders",
         "ties", "errors":              case_name = test;
+        "workload":                    case_name = "workload_1_1";
         default:                       case_name = "workload";
       endcase
     end
--- a/tb/ilp_tb_fetch.sv
+++ b/tb/ilp_tb_fetch.sv
@@ -55,6 +55,8 @@ module ilp_tb_fetch #(
   int           hold_block     = -1;
   int           hold_cycles    = 0;
   bit           keep_in_reset  = 0;
+  longint       token_release  = 0;
+  longint       word_release   = 0;
   logic [31:0]  seed           = 32'd1;
 
   // State, read by the bench top
@@ -76,6 +78,7 @@ module ilp_tb_fetch #(
   bit           seeded         = 0;
   longint       hold_token_cycle = 0;
   longint       last_end_cycle = -10;
+  longint       word_cycle     = 0;
   int           early_lasts    = 0;
 
   initial begin
@@ -249,7 +252,7 @@ module ilp_tb_fetch #(
         if (gap_left > 0) begin
           gap_left   = gap_left - 1;
           gap_cycles = gap_cycles + 1;
-        end else if (block < block_count && block < token_limit) begin
+        end else if (block < block_count && block < token_limit && cycle >= token_release) begin
           if (frame_item[block] >= 0 && !frame_done) begin
             if (frame_wait == 0 && word >= first_word[block]) begin
               fs_payload <= items[frame_item[block]][65:0];
@@ -277,6 +280,7 @@ module ilp_tb_fetch #(
           if (px_last) early_lasts = early_lasts + 1;
         end
         if (px_last) last_end_cycle = cycle;
+        word_cycle = cycle;
         word       = word + 1;
         words_sent = words_sent + 1;
         rng = next_random(rng);
@@ -293,7 +297,7 @@ module ilp_tb_fetch #(
           stall_cycles = stall_cycles + 1;
           stall_mark  <= 1;
           stall_block <= word_block[word][15:0];
-        end else if (word < word_count && !word_held(word)) begin
+        end else if (word < word_count && !word_held(word) && cycle >= word_release) begin
           item      = items[word_item[word]];
           px_valid <= 1;
           px_kind  <= item[143:142];
