// ============================================================================
// mutant_miter.sv : register file against a mutant, both clocks free
// ============================================================================

module mutant_miter (
  input logic        pclk,
  input logic        clk_core,
  input logic        rst_apb,
  input logic        rst_core,
  input logic        start,
  input logic        start_write,
  input logic [11:0] start_address,
  input logic [31:0] start_data,
  input logic        core_idle,
  input logic [63:0] kram_rdata,
  input logic        ev_err_token,
  input logic        ev_err_word,
  input logic        ev_late
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A reset request is taken at an edge of its own clock, and the reset is
  // released only after 4 pclk and 8 clk_core edges, the shortest reset that
  // the interface specification allows. Each assertion turns a bit that the
  // other domain follows, so that its count starts afresh even when the
  // reset fell and rose again between two of its edges.
  logic       apb_reset      = 1'b0;
  logic       core_reset     = 1'b0;
  logic       apb_turn       = 1'b0;
  logic       core_turn      = 1'b0;
  logic       apb_turn_core  = 1'b0;
  logic       core_turn_pclk = 1'b0;
  logic [3:0] apb_pclk       = '0;
  logic [3:0] apb_core       = '0;
  logic [3:0] core_pclk      = '0;
  logic [3:0] core_core      = '0;
  logic       apb_release;
  logic       core_release;

  assign apb_release  = apb_pclk >= 4'd4 && apb_core >= 4'd8 && apb_turn_core == apb_turn;
  assign core_release = core_core >= 4'd8 && core_pclk >= 4'd4 && core_turn_pclk == core_turn;

  always_ff @(posedge pclk) begin
    if (rst_apb && !apb_reset) apb_turn <= ~apb_turn;
    apb_reset      <= rst_apb | (apb_reset & ~apb_release);
    apb_pclk       <= !apb_reset ? 4'd0 : apb_pclk + {3'd0, apb_pclk != 4'hF};
    core_turn_pclk <= core_turn;
    core_pclk      <= (core_turn_pclk != core_turn || !core_reset) ? 4'd0
                    : core_pclk + {3'd0, core_pclk != 4'hF};
  end

  always_ff @(posedge clk_core) begin
    if (rst_core && !core_reset) core_turn <= ~core_turn;
    core_reset    <= rst_core | (core_reset & ~core_release);
    core_core     <= !core_reset ? 4'd0 : core_core + {3'd0, core_core != 4'hF};
    apb_turn_core <= apb_turn;
    apb_core      <= (apb_turn_core != apb_turn || !apb_reset) ? 4'd0
                   : apb_core + {3'd0, apb_core != 4'hF};
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Setup, then access until pready, with address and data held
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic        pready_seen;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      psel    <= 1'b0;
      penable <= 1'b0;
    end else if (!psel || (penable && pready_seen)) begin
      psel    <= start;
      penable <= 1'b0;
      pwrite  <= start_write;
      paddr   <= start_address;
      pwdata  <= start_data;
    end else begin
      penable <= 1'b1;
    end
  end

  // ==========================================================================
  // Design and mutant
  // ==========================================================================

  logic [31:0] prdata [2];
  logic        pready [2];
  logic        pslverr [2];
  logic        irq [2];
  logic        frame_active [2];
  logic        frame_hold [2];
  logic [11:0] base_w_m1 [2];
  logic [11:0] base_h_m1 [2];
  logic [14:0] scale_x [2];
  logic [14:0] scale_y [2];
  logic        pt_we [2];
  logic [3:0]  pt_phase [2];
  logic [63:0] pt_taps [2];
  logic        kram_ce [2];
  logic        kram_we [2];
  logic [6:0]  kram_addr [2];
  logic [63:0] kram_wdata [2];

  assign pready_seen = pready[0];

  ilp_apb_regs u_design (
    .pclk          (pclk),
    .rst_apb       (apb_reset),
    .clk_core      (clk_core),
    .rst_core      (core_reset),
    .scan_en       (1'b0),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata[0]),
    .pready        (pready[0]),
    .pslverr       (pslverr[0]),
    .irq           (irq[0]),
    .frame_active  (frame_active[0]),
    .frame_hold    (frame_hold[0]),
    .core_idle     (core_idle),
    .cfg_base_w_m1 (base_w_m1[0]),
    .cfg_base_h_m1 (base_h_m1[0]),
    .cfg_scale_x   (scale_x[0]),
    .cfg_scale_y   (scale_y[0]),
    .pt_we         (pt_we[0]),
    .pt_phase      (pt_phase[0]),
    .pt_taps       (pt_taps[0]),
    .kram_ce       (kram_ce[0]),
    .kram_we       (kram_we[0]),
    .kram_addr     (kram_addr[0]),
    .kram_wdata    (kram_wdata[0]),
    .kram_rdata    (kram_rdata),
    .ev_err_token  (ev_err_token),
    .ev_err_word   (ev_err_word),
    .ev_late       (ev_late)
  );

  ilp_apb_regs_mutant u_mutant (
    .pclk          (pclk),
    .rst_apb       (apb_reset),
    .clk_core      (clk_core),
    .rst_core      (core_reset),
    .scan_en       (1'b0),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata[1]),
    .pready        (pready[1]),
    .pslverr       (pslverr[1]),
    .irq           (irq[1]),
    .frame_active  (frame_active[1]),
    .frame_hold    (frame_hold[1]),
    .core_idle     (core_idle),
    .cfg_base_w_m1 (base_w_m1[1]),
    .cfg_base_h_m1 (base_h_m1[1]),
    .cfg_scale_x   (scale_x[1]),
    .cfg_scale_y   (scale_y[1]),
    .pt_we         (pt_we[1]),
    .pt_phase      (pt_phase[1]),
    .pt_taps       (pt_taps[1]),
    .kram_ce       (kram_ce[1]),
    .kram_we       (kram_we[1]),
    .kram_addr     (kram_addr[1]),
    .kram_wdata    (kram_wdata[1]),
    .kram_rdata    (kram_rdata),
    .ev_err_token  (ev_err_token),
    .ev_err_word   (ev_err_word),
    .ev_late       (ev_late)
  );

  // ==========================================================================
  // Every output alike
  // ==========================================================================

  always_comb begin
    assert (prdata[0] == prdata[1]);
    assert (pready[0] == pready[1]);
    assert (pslverr[0] == pslverr[1]);
    assert (irq[0] == irq[1]);
    assert (frame_active[0] == frame_active[1] && frame_hold[0] == frame_hold[1]);
    assert (base_w_m1[0] == base_w_m1[1] && base_h_m1[0] == base_h_m1[1]);
    assert (scale_x[0] == scale_x[1] && scale_y[0] == scale_y[1]);
    assert (pt_we[0] == pt_we[1] && pt_phase[0] == pt_phase[1] && pt_taps[0] == pt_taps[1]);
    assert (kram_ce[0] == kram_ce[1] && kram_we[0] == kram_we[1]);
    assert (kram_addr[0] == kram_addr[1] && kram_wdata[0] == kram_wdata[1]);
  end

endmodule
