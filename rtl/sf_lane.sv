// Scoring lane that turns one logit and one factor row into a filtered key.
module sf_lane #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        in_valid,
  input  logic [63:0] in_row,
  input  logic [15:0] in_logit,
  input  logic [7:0]  in_scale,
  input  logic [15:0] in_beat,
  input  logic [63:0] vec_data,
  input  logic [7:0]  vec_scale,
  input  logic        thr_valid,
  input  logic [23:0] thr_key,
  input  logic [17:0] thr_index,
  output logic        cand_valid,
  output logic [23:0] cand_key,
  output logic [17:0] cand_index,
  output logic        busy
);

  localparam logic [23:0] KEY_MAX = 24'h7FFFFF;
  localparam logic [23:0] KEY_MIN = 24'h800000;

  // STAGE REGISTERS
  logic        s1_valid;
  logic [63:0] s1_row;
  logic [15:0] s1_logit;
  logic [7:0]  s1_scale;
  logic [15:0] s1_beat;
  logic [63:0] s1_vec_data;
  logic [7:0]  s1_vec_scale;

  logic               s2_valid;
  logic signed [15:0] s2_product [8];
  logic [22:0]        s2_magnitude;
  logic               s2_saturate;
  logic               s2_negative;
  logic [5:0]         s2_amount;
  logic               s2_no_correction;
  logic [15:0]        s2_beat;

  logic               s3_valid;
  logic signed [17:0] s3_sum_low;
  logic signed [17:0] s3_sum_high;
  logic [23:0]        s3_logit_q;
  logic [5:0]         s3_amount;
  logic               s3_no_correction;
  logic [15:0]        s3_beat;

  logic               s4_valid;
  logic signed [18:0] s4_dot;
  logic [23:0]        s4_logit_q;
  logic [5:0]         s4_amount;
  logic               s4_no_correction;
  logic [15:0]        s4_beat;

  logic        s5_valid;
  logic [23:0] s5_correction;
  logic        s5_round_up;
  logic [23:0] s5_logit_q;
  logic [15:0] s5_beat;

  logic        s6_valid;
  logic [23:0] s6_key;
  logic [15:0] s6_beat;

  logic        s7_valid;
  logic        s7_pass;
  logic [23:0] s7_key;
  logic [17:0] s7_index;

  // CLOCK GATES
  logic [7:1] stage_clk;
  logic [7:1] stage_enable;

  assign stage_enable[1] = rst | (!stall & (in_valid | s1_valid));
  assign stage_enable[2] = rst | (!stall & (s1_valid | s2_valid));
  assign stage_enable[3] = rst | (!stall & (s2_valid | s3_valid));
  assign stage_enable[4] = rst | (!stall & (s3_valid | s4_valid));
  assign stage_enable[5] = rst | (!stall & (s4_valid | s5_valid));
  assign stage_enable[6] = rst | (!stall & (s5_valid | s6_valid));
  assign stage_enable[7] = rst | (!stall & (s6_valid | s7_valid));

  for (genvar stage = 1; stage <= 7; stage++) begin : g_gate
    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // STAGE 1: CAPTURE
  // The vector is copied with every beat. The multipliers then start from a
  // register beside them, wherever the vector register is placed.
  always_ff @(posedge stage_clk[1]) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
    s1_row       <= in_row;
    s1_logit     <= in_logit;
    s1_scale     <= in_scale;
    s1_beat      <= in_beat;
    s1_vec_data  <= vec_data;
    s1_vec_scale <= vec_scale;
  end

  // STAGE 2: PRODUCTS
  logic signed [7:0]  hidden [8];
  logic signed [7:0]  weight [8];
  logic signed [15:0] product [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      hidden[j]  = s1_vec_data[8*j +: 8];
      weight[j]  = s1_row[8*j +: 8];
      product[j] = hidden[j] * weight[j];
    end
  end

  // STAGE 2: LOGIT MAGNITUDE
  logic        logit_sign;
  logic [7:0]  logit_exponent;
  logic [6:0]  logit_fraction;
  logic [7:0]  mantissa;
  logic [3:0]  left_amount;
  logic [7:0]  right_amount;
  logic [22:0] left_magnitude;
  logic [15:0] right_wide;
  logic        right_round;
  logic [8:0]  right_magnitude;
  logic [22:0] magnitude;
  logic        saturate;
  logic        negative;

  assign logit_sign      = s1_logit[15];
  assign logit_exponent  = s1_logit[14:7];
  assign logit_fraction  = s1_logit[6:0];
  assign mantissa        = {1'b1, logit_fraction};
  assign left_amount     = 4'(logit_exponent - 8'd122);
  assign right_amount    = 8'd122 - logit_exponent;
  assign left_magnitude  = {15'd0, mantissa} << left_amount;
  assign right_wide      = {mantissa, 8'd0} >> right_amount[3:0];
  assign right_round     = right_wide[7] & ((|right_wide[6:0]) | right_wide[8]);
  assign right_magnitude = {1'b0, right_wide[15:8]} + {8'd0, right_round};

  always_comb begin
    magnitude = 23'd0;
    saturate  = 1'b0;
    negative  = logit_sign;
    if (logit_exponent == 8'd255) begin
      saturate = 1'b1;
      negative = logit_sign | (logit_fraction != 7'd0);
    end else if (logit_exponent >= 8'd138) begin
      saturate = 1'b1;
    end else if (logit_exponent >= 8'd122) begin
      magnitude = left_magnitude;
    end else if (logit_exponent != 8'd0 && right_amount <= 8'd8) begin
      magnitude = {14'd0, right_magnitude};
    end
  end

  // STAGE 2: SHIFT AMOUNT
  // The amount is sh + 18, with sh = hs + rs - 242 clamped to -18..24.
  logic [9:0] scale_sum;
  logic [5:0] amount;

  assign scale_sum = {2'd0, s1_vec_scale} + {2'd0, s1_scale};

  always_comb begin
    if (scale_sum < 10'd224) begin
      amount = 6'd0;
    end else if (scale_sum > 10'd266) begin
      amount = 6'd42;
    end else begin
      amount = 6'(scale_sum - 10'd224);
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_product       <= product;
    s2_magnitude     <= magnitude;
    s2_saturate      <= saturate;
    s2_negative      <= negative;
    s2_amount        <= amount;
    s2_no_correction <= (s1_vec_scale == 8'd255) | (s1_scale == 8'd255);
    s2_beat          <= s1_beat;
  end

  // STAGE 3: PARTIAL SUMS AND SIGNED LOGIT
  logic signed [17:0] product_wide [8];
  logic [23:0]        magnitude_wide;
  logic [23:0]        logit_q;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      product_wide[j] = {{2{s2_product[j][15]}}, s2_product[j]};
    end
  end

  assign magnitude_wide = {1'b0, s2_magnitude};

  always_comb begin
    if (s2_saturate) begin
      logit_q = s2_negative ? KEY_MIN : KEY_MAX;
    end else if (s2_negative) begin
      logit_q = 24'd0 - magnitude_wide;
    end else begin
      logit_q = magnitude_wide;
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_sum_low       <= product_wide[0] + product_wide[1] + product_wide[2] + product_wide[3];
    s3_sum_high      <= product_wide[4] + product_wide[5] + product_wide[6] + product_wide[7];
    s3_logit_q       <= logit_q;
    s3_amount        <= s2_amount;
    s3_no_correction <= s2_no_correction;
    s3_beat          <= s2_beat;
  end

  // STAGE 4: DOT PRODUCT
  always_ff @(posedge stage_clk[4]) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_dot           <= {s3_sum_low[17], s3_sum_low} + {s3_sum_high[17], s3_sum_high};
    s4_logit_q       <= s3_logit_q;
    s4_amount        <= s3_amount;
    s4_no_correction <= s3_no_correction;
    s4_beat          <= s3_beat;
  end

  // STAGE 5: SCALE SHIFT AND ROUNDING
  // The dot product is placed 18 bits up. Bits 17:0 then hold the fraction
  // of a right shift and bits 41:18 the integer part of the correction.
  logic [60:0] shifted;
  logic        fits;
  logic [23:0] correction;
  logic        round_up;

  assign shifted = {{42{s4_dot[18]}}, s4_dot} << s4_amount;
  assign fits    = shifted[60:41] == {20{shifted[60]}};

  always_comb begin
    if (s4_no_correction) begin
      correction = 24'd0;
    end else if (fits) begin
      correction = shifted[41:18];
    end else begin
      correction = shifted[60] ? KEY_MIN : KEY_MAX;
    end
  end

  assign round_up = !s4_no_correction & fits & shifted[17] & ((|shifted[16:0]) | shifted[18]);

  always_ff @(posedge stage_clk[5]) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
    s5_correction <= correction;
    s5_round_up   <= round_up;
    s5_logit_q    <= s4_logit_q;
    s5_beat       <= s4_beat;
  end

  // STAGE 6: SATURATING ADD
  // Rounding only happens on right shifts, whose result is far from the
  // clamp. The carry-in therefore never meets a clamped correction.
  logic [25:0] key_sum;
  logic [23:0] key;

  assign key_sum = {{2{s5_logit_q[23]}}, s5_logit_q} + {{2{s5_correction[23]}}, s5_correction} + {25'd0, s5_round_up};

  always_comb begin
    if (key_sum[25:23] == 3'b000 || key_sum[25:23] == 3'b111) begin
      key = key_sum[23:0];
    end else begin
      key = key_sum[25] ? KEY_MIN : KEY_MAX;
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
    s6_key  <= key;
    s6_beat <= s5_beat;
  end

  // STAGE 7: THRESHOLD COMPARE
  logic [17:0] index;
  logic [41:0] rank;
  logic [41:0] thr_rank;

  assign index    = {s6_beat, LANE};
  assign rank     = {s6_key ^ KEY_MIN, ~index};
  assign thr_rank = {thr_key ^ KEY_MIN, ~thr_index};

  always_ff @(posedge stage_clk[7]) begin
    if (rst) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
    s7_pass  <= !thr_valid | (rank > thr_rank);
    s7_key   <= s6_key;
    s7_index <= index;
  end

  // PUSH
  assign cand_valid = s7_valid & s7_pass & !stall;
  assign cand_key   = s7_key;
  assign cand_index = s7_index;

  assign busy = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid;

endmodule
