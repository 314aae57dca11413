--- a/tb/hobby_ilp_tb.sv
+++ b/tb/hobby_ilp_tb.sv
@@ -53,7 +53,17 @@ module hobby_ilp_tb;
     end
   end
 
-  // The pclk phase against clk_core moves with the seed
+  // The pclk phase against clk_core moves with the seed. A test can also
+  // set pclk_align_cycle to a cycle of the fetch model, and pclk then stays
+  // low until the rising edge of clk_core that follows that cycle's falling
+  // edge and rises pclk_align_ns later. An APB access started at the next
+  // falling edge then reaches the core a fixed number of clk_core cycles
+  // later.
+  real    pclk_align_ns    = 0.3;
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
+        #(pclk_align_ns);
+        pclk_align_cycle = -1;
+        pclk_aligns++;
+      end
     end
   end
 
@@ -998,6 +1019,438 @@ module hobby_ilp_tb;
     wait_stream_end();
     read_status(rdata);
     check_bits("STATUS after the stream", rdata, 32'h1, 32'hFFFF_001F);
+    test_status_clear();
+    wait_stream_end();
+    check_all_seen();
+  endtask
+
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
+  // APB access started at the first falling edge of pclk after its alignment.
+  // access_span is the number of clk_core cycles from its start to its return.
+  int access_span = 0;
+
+  task automatic access_aligned(input longint align_cycle, input bit write,
+                                input logic [31:0] wdata, output logic [31:0] rdata);
+    int     aligns;
+    logic   error;
+    longint start;
+    while (u_fetch.cycle < align_cycle - ALIGN_LEAD) @(negedge clk_core);
+    aligns           = pclk_aligns;
+    pclk_align_cycle = align_cycle;
+    wait (pclk_aligns != aligns);
+    if (pclk_align_late) fail($sformatf("pclk could not be aligned to cycle %0d", align_cycle));
+    @(negedge pclk);
+    start = u_fetch.cycle;
+    access_now(write, write ? STATUS_CLR : STATUS, wdata, rdata, error);
+    access_span = int'(u_fetch.cycle - start);
+    if (error !== 1'b0) fail($sformatf("aligned %s gave pslverr", write ? "STATUS_CLR" : "STATUS read"));
+  endtask
+
+  // An event whose stimulus comes `offset` cycles after the alignment of an
+  // access. The stimulus is the token's offer for ERR_TOKEN, the word's offer
+  // for ERR_WORD, and for LATE the token's offer plus the result latency.
+  // The task returns when the access has ended, which may be before the
+  // event, and end_event then waits for the event's block.
+  longint event_offer;
+  logic [31:0] event_flag;
+
+  task automatic start_event(input logic [31:0] flag, input int offset, input bit write,
+                             input logic [31:0] wdata, output logic [31:0] rdata);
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
+    event_flag  = flag;
+    event_offer = offer;
+    access_aligned(align_cycle, write, wdata, rdata);
+  endtask
+
+  // The stimulus must have been taken in the planned cycle
+  task automatic end_event();
+    wait_fetch_idle();
+    if (event_flag == FLAG_TOKEN && u_fetch.token_cycle != event_offer + 1)
+      fail($sformatf("ERR_TOKEN token offered in cycle %0d was taken at %0d", event_offer, u_fetch.token_cycle - 1));
+    if (event_flag == FLAG_WORD && u_fetch.word_cycle != event_offer + 1)
+      fail($sformatf("ERR_WORD word offered in cycle %0d was taken at %0d", event_offer, u_fetch.word_cycle - 1));
+  endtask
+
+  task automatic event_near_access(input logic [31:0] flag, input int offset, input bit write,
+                                   input logic [31:0] wdata, output logic [31:0] rdata);
+    start_event(flag, offset, write, wdata, rdata);
+    end_event();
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
+    else start_event(flag, snapshot_offset[flag_index(flag)] + int'(timing) - 2, 1, named, unused);
+
+    // IRQ_STATUS is sampled in the fourth pclk cycle after the one in which
+    // apb_pready rose, the latest at which the interrupt may be set. The event
+    // block of a LATE row is still held then, so its end is awaited after.
+    pclk_cycles(2);
+    u_apb.read(IRQ_STATUS, irq_bits);
+    if (timing != 0) end_event();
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
+  // ==========================================================================
+  // STATUS_CLR against an event in every cycle of its handshake
+  // ==========================================================================
+
+  // Each row of the model's sweep table is run with its event in every
+  // clk_core cycle from before the access starts to three pclk cycles past
+  // its end, at four pclk phases against clk_core. The clear's cycle is found
+  // again at each phase, as in the status clear check. +period_ns sets the
+  // ratio of the two clocks.
+  localparam int SWEEP_ROWS  = 8;
+  localparam int SWEEP_WORDS = 9;
+
+  real         sweep_phases [4] = '{0.15, 0.4, 0.65, 0.9};
+  logic [31:0] sweep_table [1 + SWEEP_WORDS * SWEEP_ROWS];
+
+  function automatic logic [31:0] late_count_of(input logic [31:0] flags);
+    return ((flags & FLAG_LATE) != 0) ? (32'h0001_0000 | flags) : flags;
+  endfunction
+
+  // Flags of the row that a clear took, set again by events of their own
+  task automatic restore_flags(input logic [31:0] flags_before, input string what);
+    logic [31:0] status;
+    read_status(status);
+    for (int index = 0; index < 3; index++)
+      if ((flags_before & ~status & (FLAG_TOKEN << index)) != 0) raise_flag(FLAG_TOKEN << index);
+    read_status(status);
+    check_bits($sformatf("%s, STATUS before the clear", what), status, late_count_of(flags_before), 32'hFFFF_001C);
+    pclk_cycles(4);
+    u_apb.write(IRQ_STATUS, 32'h6);
+    u_apb.check(IRQ_STATUS, 32'h0, 32'h6);
+  endtask
+
+  // One row at the current phase. A failing offset is reported once for the
+  // row, with the count of offsets that failed.
+  task automatic run_sweep_row(input int row, input int phase);
+    logic [31:0] flags_before;
+    logic [31:0] flag;
+    logic [31:0] named;
+    logic [31:0] expect_status;
+    logic [31:0] expect_irq;
+    logic [31:0] bit_of_event;
+    logic [31:0] irq_ready;
+    logic [31:0] irq_fourth;
+    logic [31:0] irq_bits;
+    logic [31:0] status;
+    logic [31:0] unused;
+    logic        error;
+    string       what;
+    string       first_miss;
+    string       seen_at;
+    int          low;
+    int          high;
+    int          sure;
+    int          when;
+    int          misses;
+
+    flags_before = sweep_table[1 + SWEEP_WORDS * row];
+    flag         = sweep_table[2 + SWEEP_WORDS * row];
+    named        = sweep_table[3 + SWEEP_WORDS * row];
+    bit_of_event = (flag == FLAG_LATE) ? 32'h4 : 32'h2;
+
+    // Offsets against the clear's cycle. The clear lies inside the access,
+    // so events from one cycle before its start to three pclk cycles after
+    // its end cover the handshake. An event up to two pclk cycles after the
+    // clear is before apb_pready rises.
+    low    = -access_span - 1;
+    high   = access_span + int'(3.0 * PCLK_NS / period_ns) + 1;
+    sure    = int'(2.0 * PCLK_NS / period_ns) - 1;
+    misses  = 0;
+    seen_at = "";
+
+    for (int offset = low; offset <= high; offset++) begin
+      what = $sformatf("sweep phase %.2f row %0d (%s set, %s event, STATUS_CLR %08h) at %0d cycles from the clear",
+                       sweep_phases[phase], row, flags_name(flags_before), flag_name(flag), named, offset);
+      deadline_ns = longint'($time) + 60000;
+      restore_flags(flags_before, what);
+
+      when          = (offset < 0) ? 0 : (offset == 0) ? 1 : 2;
+      expect_status = sweep_table[4 + SWEEP_WORDS * row + 2 * when];
+      expect_irq    = sweep_table[5 + SWEEP_WORDS * row + 2 * when];
+
+      // IRQ_STATUS read at once after the clear, in the fourth pclk cycle
+      // after apb_pready rose, and after the event
+      start_event(flag, snapshot_offset[flag_index(flag)] + offset, 1, named, unused);
+      access_now(0, IRQ_STATUS, 32'h0, irq_ready, error);
+      if (error !== 1'b0) fail($sformatf("%s: IRQ_STATUS read gave pslverr", what));
+      u_apb.read(IRQ_STATUS, irq_fourth);
+      end_event();
+      pclk_cycles(8);
+      u_apb.read(IRQ_STATUS, irq_bits);
+      read_status(status);
+
+      if ((status & 32'hFFFF_001C) !== expect_status || (irq_bits & 32'h6) !== expect_irq
+          || ((expect_irq & bit_of_event) != 0 && offset < 0 && (irq_ready & bit_of_event) == 0)
+          || ((expect_irq & bit_of_event) != 0 && offset >= 0 && offset <= sure && (irq_fourth & bit_of_event) == 0)) begin
+        misses++;
+        if (misses == 1)
+          first_miss = $sformatf("%s: STATUS %08h and IRQ_STATUS %08h (at once %08h, fourth cycle %08h), expected %08h and %08h",
+                                 what, status & 32'hFFFF_001C, irq_bits & 32'h6, irq_ready & 32'h6,
+                                 irq_fourth & 32'h6, expect_status, expect_irq);
+      end
+
+      // The event's flag is cleared again without an event, and the flags
+      // of the row are left as they were
+      u_apb.write(STATUS_CLR, named | flag | ((flag == FLAG_LATE) ? 32'h0001_0000 : 32'h0));
+      seen_at = {seen_at, ((irq_ready & bit_of_event) != 0) ? "r" : ((irq_fourth & bit_of_event) != 0) ? "f"
+                          : ((irq_bits & bit_of_event) != 0) ? "e" : "."};
+    end
+
+    if (misses > 0)
+      fail($sformatf("%0d of %0d offsets failed, first %s", misses, high - low + 1, first_miss));
+    $display("NOTE: sweep phase %.2f row %0d: offsets %0d to %0d, %0d failed", sweep_phases[phase], row, low, high, misses);
+    $display("NOTE: sweep phase %.2f row %0d: bit first read %s", sweep_phases[phase], row, seen_at);
+  endtask
+
+  task automatic test_status_sweep();
+    int rows;
+    start_up(case_name);
+    u_fetch.token_limit = MAX_BLOCKS;
+    start_fetch(0);
+    wait_stream_end();
+
+    foreach (sweep_table[word]) sweep_table[word] = '1;
+    $readmemh("tests/cases/status_sweep/table.hex", sweep_table);
+    rows = sweep_table[0];
+    if (rows < 1 || rows > SWEEP_ROWS || sweep_table[SWEEP_WORDS * rows] === '1) begin
+      fail($sformatf("tests/cases/status_sweep/table.hex holds no table of %0d rows", rows));
+      return;
+    end
+
+    for (int phase = 0; phase < 4; phase++) begin
+      pclk_align_ns = sweep_phases[phase] * period_ns;
+      deadline_ns   = longint'($time) + 300000;
+      clean_status();
+      find_snapshot_offset(FLAG_WORD, snapshot_offset[1]);
+      find_snapshot_offset(FLAG_LATE, snapshot_offset[2]);
+      for (int row = 0; row < rows; row++) begin
+        clean_status();
+        run_sweep_row(row, phase);
+      end
+    end
+    clean_status();
+    wait_stream_end();
     check_all_seen();
   endtask
 
@@ -1022,6 +1475,7 @@ module hobby_ilp_tb;
         "both_resets":                 case_name = "borders";
         "steps", "kernels", "borders",
         "ties", "errors":              case_name = test;
+        "workload":                    case_name = "workload_1_1";
         default:                       case_name = "workload";
       endcase
     end
@@ -1109,6 +1563,7 @@ module hobby_ilp_tb;
       "apb_reset":   test_apb_reset();
       "both_resets": test_both_resets();
       "registers":   test_registers();
+      "status_sweep": test_status_sweep();
 
       default: fail($sformatf("unknown test %s", test));
     endcase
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
