// ============================================================================
// scan_shift_sim.sv : shift test of the stitched scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS       = 8;
  localparam int    EXTRA_BITS   = 8;
  localparam real   HALF_PERIOD  = 5.0;
  localparam real   CORE_LAG     = 2.0;
  localparam int    SHOWN_MISSES = 4;

  logic       tester_clock = 1'b0;
  logic       core_clock   = 1'b0;
  real        core_lag     = 0.0;
  logic [7:0] scan_in      = '0;
  wire  [7:0] scan_out;

  int unsigned length [CHAINS];
  int unsigned longest;
  int unsigned pattern_length;
  int unsigned seed;
  int unsigned failures;

  // Tester clock
  // clk_core follows pclk in the same step, or core_lag later. The lag
  // stands for the skew between the two trees, which only the lockup latch
  // can absorb.
  always begin
    #(HALF_PERIOD);
    tester_clock = ~tester_clock;
    if (core_lag == 0.0) begin
      core_clock = tester_clock;
    end else begin
      core_clock <= #(core_lag) tester_clock;
    end
  end

  // Device in shift mode
  // Both resets are held inactive and every functional input low.
  hobby_ilp dut (
    .px_valid    (1'b0),
    .px_ready    (),
    .px_data     ('0),
    .px_kind     ('0),
    .px_addr     ('0),
    .px_last     (1'b0),
    .tok_valid   (1'b0),
    .tok_ready   (),
    .tok_data    ('0),
    .res_valid   (),
    .res_data    (),
    .clk_core    (core_clock),
    .pclk        (tester_clock),
    .rst_core_n  (1'b1),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift and compare
  // The output is sampled on the falling edge, so it shows the state after
  // the rising edge just gone, and the next input bit is set up there. Each
  // flop inverts. The lockup latch, and the hold buffers and inverter pairs
  // between flops of the final netlist, neither invert nor add a cycle.
  task automatic shift_and_compare(input string label);
    bit          pattern [CHAINS][];
    int unsigned checked [CHAINS];
    int unsigned misses  [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_length];
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
      checked[chain] = 0;
      misses[chain]  = 0;
    end

    @(negedge tester_clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_index = 0; edge_index < longest + pattern_length; edge_index++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit expected;

        bit_index = edge_index + 1 - int'(length[chain]);
        if (bit_index >= 0 && bit_index < pattern_length) begin
          expected = pattern[chain][bit_index] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if (misses[chain] <= SHOWN_MISSES) begin
              $display("scan chain %0d %s: bit %0d out as %b after %0d edges, %b expected",
                       chain, label, bit_index, scan_out[chain], edge_index + 1, expected);
            end
          end
        end
        scan_in[chain] = edge_index + 1 < pattern_length ? pattern[chain][edge_index + 1] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0 && checked[chain] == pattern_length) begin
        $display("scan chain %0d %s: pass, %0d flops, %0d bits",
                 chain, label, length[chain], checked[chain]);
      end else begin
        $display("scan chain %0d %s: FAIL, %0d flops, %0d of %0d bits wrong or unknown",
                 chain, label, length[chain], misses[chain], pattern_length);
        failures++;
      end
    end
  endtask

  initial begin
    string name;

    longest  = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] == 0) begin
        $error("scan shift: no +length%0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    pattern_length = longest + EXTRA_BITS;
    void'($urandom(seed));

    shift_and_compare("in phase");
    core_lag = CORE_LAG;
    shift_and_compare("core lag");

    if (failures != 0) begin
      $error("scan shift: %0d chain runs failed", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
