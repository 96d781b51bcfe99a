// ============================================================================
// kpn_requant_tb.sv : self-checking unit bench of the column requantizers
// ============================================================================
module kpn_requant_tb #(
  parameter int COLUMNS = 5
);

  localparam int GROUPS        = kpn_pkg::groups(COLUMNS);
  localparam int SLOTS         = GROUPS + 2;
  localparam int ENTRIES       = 3000;
  localparam int MIN_SENSITIVE = 100;
  localparam int TRIES         = 1000;

  // --------------------------------------------------------------------------
  // Clock and bench state
  // --------------------------------------------------------------------------

  logic clk = 1'b0;

  always #1 clk = !clk;

  int          seed          = 1;
  int          stall_percent = 0;
  int          errors        = 0;
  int          finished      = 0;
  int          checked   [COLUMNS][2];
  int          sensitive [COLUMNS][2];

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("ERROR: %s", message);
    end
    errors++;
  endtask

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // --------------------------------------------------------------------------
  // Scale slots and reference
  // --------------------------------------------------------------------------

  // Slot assignment of the core: L1 and L2 scales in slots 0 and 1, then one
  // slot per logit group
  function automatic int scale_index(input int slot, input int column);
    int logit;
    if (slot < 2) begin
      return (column < kpn_pkg::CHANNELS) ? 4 * slot + column : -1;
    end
    logit = (slot - 2) * COLUMNS + column;
    return (logit < kpn_pkg::TAPS) ? 8 + logit : -1;
  endfunction

  function automatic logic [9:0] scale_slots(input int column);
    logic [9:0] mask;
    mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      mask[s] = (scale_index(s, column) >= 0);
    end
    return mask;
  endfunction

  // Rounds half away from zero. With corrected cleared, negative ties round
  // up instead, which is what the design gives without its negative
  // correction, so the two differ exactly where that correction matters.
  function automatic logic signed [7:0] reference(input longint acc, input longint mult,
                                                  input int shift, input bit relu,
                                                  input bit corrected);
    longint product;
    longint rounded;

    product = acc * mult;
    if (shift == 0) begin
      rounded = product;
    end else if (product >= 0 || !corrected) begin
      rounded = (product + (longint'(1) <<< (shift - 1))) >>> shift;
    end else begin
      rounded = -((-product + (longint'(1) <<< (shift - 1))) >>> shift);
    end
    if (rounded > 127) begin
      rounded = 127;
    end else if (rounded < -127) begin
      rounded = -127;
    end
    if (relu && rounded < 0) begin
      rounded = 0;
    end
    return 8'(rounded);
  endfunction

  // --------------------------------------------------------------------------
  // Requantizer pairs, wired as in the core
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < COLUMNS; k++) begin : g_requant
    localparam logic [9:0] OWNED = scale_slots(k);

    logic                    stall        = 1'b0;
    logic [SLOTS-1:0]        mult_clk     = '0;
    logic [SLOTS-1:0]        shift_clk    = '0;
    logic [SLOTS-1:0][15:0]  mult_load    = '0;
    logic [SLOTS-1:0][4:0]   shift_load   = '0;
    logic [SLOTS-1:0][20:0]  lower_bank;
    logic [SLOTS-1:0][20:0]  upper_bank;
    logic [SLOTS-1:0]        select_lower = '0;
    logic [SLOTS-1:0]        select_upper = '0;
    logic                    relu_lower   = 1'b0;
    logic                    relu_upper   = 1'b0;
    logic signed [17:0]      acc_lower    = '0;
    logic signed [16:0]      acc_upper    = '0;
    logic signed [7:0]       result_lower;
    logic signed [7:0]       result_upper;

    kpn_requant #(
      .SLOTS        (SLOTS),
      .ACC_BITS     (18),
      .OWN_SLOTS    (OWNED),
      .SHARED_SLOTS ('0)
    ) u_lower (
      .clk          (clk),
      .stall        (stall),
      .scan_en      (1'b0),
      .pipe_active  (1'b1),
      .mult_clk     (mult_clk),
      .shift_clk    (shift_clk),
      .mult_load    (mult_load),
      .shift_load   (shift_load),
      .partner_bank ('0),
      .bank         (lower_bank),
      .select       (select_lower),
      .relu         (relu_lower),
      .acc          (acc_lower),
      .result       (result_lower)
    );

    kpn_requant #(
      .SLOTS        (SLOTS),
      .ACC_BITS     (17),
      .OWN_SLOTS    ('0),
      .SHARED_SLOTS (10'h3FE)
    ) u_upper (
      .clk          (clk),
      .stall        (stall),
      .scan_en      (1'b0),
      .pipe_active  (1'b1),
      .mult_clk     ('0),
      .shift_clk    ('0),
      .mult_load    ('0),
      .shift_load   ('0),
      .partner_bank (lower_bank),
      .bank         (upper_bank),
      .select       (select_upper),
      .relu         (relu_upper),
      .acc          (acc_upper),
      .result       (result_upper)
    );

    // ------------------------------------------------------------------------
    // Stimulus and check of the pair
    // ------------------------------------------------------------------------

    // Each pair runs its own stream and stall pattern. An entry driven before
    // an unstalled edge reaches the result register three unstalled edges
    // later, so the expected values move through a three-stage model.
    initial begin
      int unsigned state;
      int          driven;
      int          slot;
      int          shift;
      int          low_shift;
      int          odd;
      int          tries;
      int          acc_shift;
      longint      mult;
      longint      upper_mult;
      int          upper_shift;
      longint      factor [2];
      longint      acc [2];
      bit          relu [2];
      bit          pending;
      logic signed [7:0] pending_want [2];
      logic signed [7:0] pending_plain [2];
      bit          stage_valid [3];
      logic signed [7:0] stage_want [3][2];
      logic signed [7:0] stage_plain [3][2];
      logic signed [7:0] got;

      driven  = 0;
      pending = 1'b0;
      for (int n = 0; n < 3; n++) begin
        stage_valid[n] = 1'b0;
      end
      for (int half = 0; half < 2; half++) begin
        checked[k][half]   = 0;
        sensitive[k][half] = 0;
      end

      @(negedge clk);
      state = 32'(seed) * 32'h9E37_79B9 + 32'(k) * 32'h85EB_CA6B + 32'h1;

      forever begin
        @(negedge clk);

        // Model of the pipeline after an unstalled edge
        if (!stall) begin
          stage_valid[2] = stage_valid[1];
          stage_want[2]  = stage_want[1];
          stage_plain[2] = stage_plain[1];
          stage_valid[1] = stage_valid[0];
          stage_want[1]  = stage_want[0];
          stage_plain[1] = stage_plain[0];
          stage_valid[0] = pending;
          stage_want[0]  = pending_want;
          stage_plain[0] = pending_plain;
          if (stage_valid[2]) begin
            for (int half = 0; half < 2; half++) begin
              checked[k][half]++;
              if (stage_want[2][half] != stage_plain[2][half]) begin
                sensitive[k][half]++;
              end
            end
          end
        end

        // Results, checked in stalled cycles as well
        if (stage_valid[2]) begin
          for (int half = 0; half < 2; half++) begin
            got = half ? result_upper : result_lower;
            if (got !== stage_want[2][half]) begin
              fail($sformatf("column %0d %s entry %0d: got %0d, expected %0d", k,
                             half ? "upper" : "lower", checked[k][half] - 1, got, stage_want[2][half]));
            end
          end
        end

        if (driven == ENTRIES && !stage_valid[0] && !stage_valid[1] && !stage_valid[2] && !pending) begin
          break;
        end

        stall   = stall_percent > 0 && int'(next_random(state) % 100) < stall_percent;
        pending = !stall && driven < ENTRIES;
        if (!pending) begin
          continue;
        end

        // Slot owned by the lower requantizer
        do begin
          slot = int'(next_random(state) % SLOTS);
        end while (!OWNED[slot]);

        // Most entries are rounding ties, a quarter of them positive. The
        // product is n x 2^(shift-1) with n odd and below 252, so the result
        // stays inside the byte whichever way it rounds.
        if (next_random(state) % 8 < 5) begin
          tries = 0;
          do begin
            tries++;
            shift     = 1 + int'(next_random(state) % 24);
            odd       = 1 + 2 * int'(next_random(state) % 126);
            low_shift = int'(next_random(state) % shift);
            mult      = longint'(odd) <<< low_shift;
            for (int half = 0; half < 2; half++) begin
              factor[half] = 1 + 2 * longint'(next_random(state) % ((251 / odd + 1) / 2));
              acc[half]    = factor[half] <<< (shift - 1 - low_shift);
              if (next_random(state) % 4 != 0) begin
                acc[half] = -acc[half];
              end
              relu[half] = next_random(state) % 8 == 0;
            end
          end while ((mult > 65535 || acc[0] < -(1 <<< 17) || acc[0] >= (1 <<< 17)
                      || acc[1] < -(1 <<< 16) || acc[1] >= (1 <<< 16)) && tries < TRIES);
          if (tries == TRIES) begin
            fail($sformatf("column %0d: no rounding tie found in %0d tries", k, TRIES));
          end
        end else begin
          mult  = (next_random(state) % 8 == 0) ? 0 : longint'(next_random(state) % 65536);
          shift = int'(next_random(state) % 32);
          for (int half = 0; half < 2; half++) begin
            acc_shift  = 14 + half + int'(next_random(state) % 18);
            acc[half]  = longint'($signed(next_random(state))) >>> acc_shift;
            relu[half] = next_random(state) % 2 == 0;
          end
        end

        // Scale load on the slot's own clocks, inside the low phase
        mult_load[slot]  = 16'(mult);
        shift_load[slot] = 5'(shift);
        #0.2;
        mult_clk[slot]  = 1'b1;
        shift_clk[slot] = 1'b1;
        #0.2;
        mult_clk[slot]  = 1'b0;
        shift_clk[slot] = 1'b0;

        // Slot 0 is never shared, so the upper one sees a zero scale there
        upper_mult  = slot >= 1 ? mult : 0;
        upper_shift = slot >= 1 ? shift : 0;

        select_lower = SLOTS'(1) << slot;
        select_upper = SLOTS'(1) << slot;
        acc_lower    = 18'(acc[0]);
        acc_upper    = 17'(acc[1]);
        relu_lower   = relu[0];
        relu_upper   = relu[1];

        pending_want[0]  = reference(acc[0], mult, shift, relu[0], 1'b1);
        pending_plain[0] = reference(acc[0], mult, shift, relu[0], 1'b0);
        pending_want[1]  = reference(acc[1], upper_mult, upper_shift, relu[1], 1'b1);
        pending_plain[1] = reference(acc[1], upper_mult, upper_shift, relu[1], 1'b0);
        driven++;
      end

      finished++;
    end
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    $display("COLUMNS %0d, stall %0d%%, seed %0d", COLUMNS, stall_percent, seed);

    wait (finished == COLUMNS);

    // Every requantizer must have seen results that its negative correction
    // decides, or the run proves nothing about that correction
    for (int k = 0; k < COLUMNS; k++) begin
      for (int half = 0; half < 2; half++) begin
        $display("column %0d %s: %0d results, %0d decided by the negative-tie correction", k,
                 half ? "upper" : "lower", checked[k][half], sensitive[k][half]);
        if (checked[k][half] != ENTRIES) begin
          fail($sformatf("column %0d: %0d results checked, expected %0d", k, checked[k][half], ENTRIES));
        end
        if (sensitive[k][half] < MIN_SENSITIVE) begin
          fail($sformatf("column %0d %s: %0d negative ties, fewer than %0d", k, half ? "upper" : "lower",
                         sensitive[k][half], MIN_SENSITIVE));
        end
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
