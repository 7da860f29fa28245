// Sampler that draws one token from the sorter's snapshot and drives the token port.
module sf_sampler #(
  parameter int DEPTH = 64
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                port_open,
  input  logic                snap_load,
  input  logic [DEPTH-1:0]    snap_valid,
  input  logic [DEPTH*24-1:0] snap_key,
  input  logic [DEPTH*18-1:0] snap_index,
  input  logic [15:0]         finish_temp,
  input  logic [6:0]          finish_top_k,
  input  logic [31:0]         finish_seed,
  input  logic                finish_seed_load,
  output logic                snap_free,
  output logic                tok_valid,
  input  logic                tok_ready,
  output logic [31:0]         tok_data,
  output logic                token_fire
);

  localparam logic [31:0] SEED_ZERO = 32'h9E3779B9;

  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    SIZE,
    WEIGH,
    DRAW,
    PICK,
    RESULT
  } phase_t;

  phase_t phase_q;

  // SAMPLE BUFFER
  logic [DEPTH-1:0] buffer_valid_q;
  logic [23:0]      buffer_key_q   [DEPTH];
  logic [17:0]      buffer_index_q [DEPTH];
  logic [15:0]      temp_q;
  logic [6:0]       top_k_q;
  logic [31:0]      seed_q;
  logic             seed_load_q;
  logic             buffer_clk;

  sf_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (snap_load | rst),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_valid_q <= snap_valid;
    temp_q <= finish_temp;
    top_k_q <= finish_top_k;
    seed_q <= finish_seed;
    seed_load_q <= finish_seed_load;
    for (int entry = 0; entry < DEPTH; entry++) begin
      buffer_key_q[entry] <= snap_key[24*entry +: 24];
      buffer_index_q[entry] <= snap_index[18*entry +: 18];
    end
  end

  assign snap_free = phase_q == IDLE;

  // GENERATOR
  logic [31:0] generator_q;
  logic [31:0] generator_base;
  logic [31:0] generator_next;
  logic        generator_clk;

  always_comb begin
    generator_base = generator_q;
    if (seed_load_q) begin
      generator_base = seed_q == '0 ? SEED_ZERO : seed_q;
    end
    generator_next = generator_base ^ (generator_base << 13);
    generator_next = generator_next ^ (generator_next >> 17);
    generator_next = generator_next ^ (generator_next << 5);
  end

  sf_clock_gate u_generator_gate (
    .clk       (clk),
    .enable    ((phase_q == COUNT) | rst),
    .scan_en   (scan_en),
    .gated_clk (generator_clk)
  );

  always_ff @(posedge generator_clk) begin
    if (rst) begin
      generator_q <= SEED_ZERO;
    end else begin
      generator_q <= generator_next;
    end
  end

  // PASS CONTROL
  logic [6:0] valid_count_q;
  logic [6:0] last_q;      // n - 1
  logic [6:0] issue_q;
  logic       issuing_q;
  logic [6:0] done_q;
  logic [3:0] draw_step_q;
  logic       found_q;
  logic [6:0] pick_q;
  logic [6:0] valid_count;
  logic [6:0] entries_used;
  logic       greedy;
  logic       weight_valid;
  logic       pass_done;
  logic       draw_done;
  logic       remainder_negative;
  logic       token_load;
  logic       tok_full_q;

  always_comb begin
    valid_count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      valid_count = valid_count + 7'(buffer_valid_q[entry]);
    end
  end

  assign entries_used = valid_count_q < top_k_q ? valid_count_q : top_k_q;
  assign greedy = temp_q == '0 || !buffer_valid_q[0];
  assign pass_done = weight_valid && done_q == last_q;
  assign draw_done = draw_step_q[3];
  assign token_load = phase_q == RESULT && !tok_full_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= IDLE;
      valid_count_q <= '0;
      last_q <= '0;
      issue_q <= '0;
      issuing_q <= 1'b0;
      done_q <= '0;
      draw_step_q <= '0;
      found_q <= 1'b0;
      pick_q <= '0;
    end else begin
      if (issuing_q) begin
        issue_q <= issue_q + 7'd1;
        if (issue_q == last_q) begin
          issuing_q <= 1'b0;
        end
      end

      if (weight_valid) begin
        done_q <= done_q + 7'd1;
      end

      case (phase_q)
        IDLE: begin
          if (snap_load) begin
            phase_q <= COUNT;
          end
        end

        COUNT: begin
          valid_count_q <= valid_count;
          pick_q <= '0;
          phase_q <= SIZE;
        end

        SIZE: begin
          last_q <= entries_used - 7'd1;
          issue_q <= '0;
          done_q <= '0;
          if (greedy) begin
            phase_q <= RESULT;
          end else begin
            issuing_q <= 1'b1;
            phase_q <= WEIGH;
          end
        end

        WEIGH: begin
          draw_step_q <= '0;
          if (pass_done) begin
            phase_q <= DRAW;
          end
        end

        DRAW: begin
          draw_step_q <= draw_step_q + 4'd1;
          if (draw_done) begin
            issue_q <= '0;
            issuing_q <= 1'b1;
            done_q <= '0;
            found_q <= 1'b0;
            phase_q <= PICK;
          end
        end

        PICK: begin
          if (weight_valid && !found_q && remainder_negative) begin
            found_q <= 1'b1;
            pick_q <= done_q;
          end
          if (pass_done) begin
            phase_q <= RESULT;
          end
        end

        RESULT: begin
          if (token_load) begin
            phase_q <= IDLE;
          end
        end

        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  // WEIGHT PIPELINE
  // Stage valid bits run on the free clock and every stage bank is gated by the valid bit of the
  // stage before it.
  logic [7:1] stage_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[6:1], issuing_q};
    end
  end

  assign weight_valid = stage_valid_q[7];

  logic [7:1] stage_clk;

  for (genvar stage = 1; stage <= 7; stage++) begin : g_stage_gate
    logic load;

    if (stage == 1) begin : g_first
      assign load = issuing_q;
    end else begin : g_later
      assign load = stage_valid_q[stage-1];
    end

    sf_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (load | rst),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // key of the issued entry
  logic [23:0] issued_key;
  logic [23:0] key_1_q;

  always_comb begin
    issued_key = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      issued_key = issued_key | ({24{issue_q == 7'(entry)}} & buffer_key_q[entry]);
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    key_1_q <= issued_key;
  end

  // gap to the top key
  logic [23:0] gap_2_q;

  always_ff @(posedge stage_clk[2]) begin
    gap_2_q <= buffer_key_q[0] - key_1_q;
  end

  // gap times temperature, as two partial products
  // The low eight bits of the product never reach the weight, so they are not kept.
  logic [23:0] product_low_3_q;
  logic [31:0] product_high_3_q;

  always_ff @(posedge stage_clk[3]) begin
    product_low_3_q <= 24'((32'(gap_2_q) * 32'(temp_q[7:0])) >> 8);
    product_high_3_q <= 32'(gap_2_q) * 32'(temp_q[15:8]);
  end

  // integer and fraction of the exponent
  logic [31:0] exponent;   // x >> 8
  logic        saturate_4_q;
  logic [3:0]  shift_4_q;
  logic [15:0] fraction_4_q;

  assign exponent = 32'(product_low_3_q) + product_high_3_q;

  always_ff @(posedge stage_clk[4]) begin
    saturate_4_q <= |exponent[31:20];
    shift_4_q <= exponent[19:16];
    fraction_4_q <= exponent[15:0];
  end

  // table lookup
  logic [15:0] table_base;
  logic [8:0]  table_step;
  logic        saturate_5_q;
  logic [3:0]  shift_5_q;
  logic [15:0] base_5_q;
  logic [8:0]  step_5_q;
  logic [9:0]  remainder_5_q;

  sf_exp2_table u_exp2_table (
    .position (fraction_4_q[15:10]),
    .base     (table_base),
    .step     (table_step)
  );

  always_ff @(posedge stage_clk[5]) begin
    saturate_5_q <= saturate_4_q;
    shift_5_q <= shift_4_q;
    base_5_q <= table_base;
    step_5_q <= table_step;
    remainder_5_q <= fraction_4_q[9:0];
  end

  // interpolation
  logic [8:0]  drop;
  logic        saturate_6_q;
  logic [3:0]  shift_6_q;
  logic [15:0] base_6_q;
  logic [8:0]  drop_6_q;

  assign drop = 9'((19'(step_5_q) * 19'(remainder_5_q)) >> 10);

  always_ff @(posedge stage_clk[6]) begin
    saturate_6_q <= saturate_5_q;
    shift_6_q <= shift_5_q;
    base_6_q <= base_5_q;
    drop_6_q <= drop;
  end

  // weight
  logic [15:0] weight_7_q;

  always_ff @(posedge stage_clk[7]) begin
    if (saturate_6_q) begin
      weight_7_q <= '0;
    end else begin
      weight_7_q <= (base_6_q - 16'(drop_6_q)) >> shift_6_q;
    end
  end

  // WEIGHT SUM
  logic [21:0] sum_q;
  logic        sum_clk;

  sf_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    ((phase_q == SIZE) | (phase_q == WEIGH & weight_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (phase_q == SIZE) begin
      sum_q <= '0;
    end else begin
      sum_q <= sum_q + 22'(weight_7_q);
    end
  end

  // DRAW PRODUCT
  // R times S is built four bits of R a cycle, from the top, so the whole product stays exact.
  logic [53:0] draw_q;
  logic [31:0] multiplier_q;
  logic        draw_clk;

  sf_clock_gate u_draw_gate (
    .clk       (clk),
    .enable    ((phase_q == SIZE) | (phase_q == DRAW & !draw_done) | rst),
    .scan_en   (scan_en),
    .gated_clk (draw_clk)
  );

  always_ff @(posedge draw_clk) begin
    if (phase_q == SIZE) begin
      draw_q <= '0;
      multiplier_q <= generator_q;
    end else begin
      draw_q <= (draw_q << 4) + 54'(26'(sum_q) * 26'(multiplier_q[31:28]));
      multiplier_q <= multiplier_q << 4;
    end
  end

  // RUNNING REMAINDER
  // The remainder starts at u and drops by each weight of the second pass. The first entry that
  // takes it below zero is the one whose running sum exceeds u.
  logic [22:0] remainder_q;
  logic [22:0] remainder_next;
  logic        remainder_clk;

  assign remainder_next = remainder_q - 23'(weight_7_q);
  assign remainder_negative = remainder_next[22];

  sf_clock_gate u_remainder_gate (
    .clk       (clk),
    .enable    ((phase_q == DRAW & draw_done) | (phase_q == PICK & weight_valid) | rst),
    .scan_en   (scan_en),
    .gated_clk (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (phase_q == DRAW) begin
      remainder_q <= {1'b0, draw_q[53:32]};
    end else begin
      remainder_q <= remainder_next;
    end
  end

  // TOKEN OUTPUT
  // The full flag stays on the free clock, because it clears on tok_ready straight from the port.
  logic [17:0] picked_index;
  logic [17:0] tok_index_q;
  logic        tok_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_full_q <= 1'b0;
    end else if (token_load) begin
      tok_full_q <= 1'b1;
    end else if (token_fire) begin
      tok_full_q <= 1'b0;
    end
  end

  sf_clock_gate u_tok_gate (
    .clk       (clk),
    .enable    (token_load | rst),
    .scan_en   (scan_en),
    .gated_clk (tok_clk)
  );

  always_comb begin
    picked_index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      picked_index = picked_index | ({18{pick_q == 7'(entry)}} & buffer_index_q[entry]);
    end
  end

  always_ff @(posedge tok_clk) begin
    tok_index_q <= picked_index;
  end

  assign tok_valid = tok_full_q & port_open;
  assign tok_data = {14'd0, tok_index_q};
  assign token_fire = tok_valid & tok_ready;

  // ASSERTIONS
  load_only_when_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) !snap_load || snap_free);
  top_k_applied: assert property (@(posedge clk) disable iff (rst !== 1'b0) !snap_load || finish_top_k != '0);
  draw_always_found: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(phase_q == PICK && pass_done) || found_q || remainder_negative);
  token_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !$past(tok_valid && !tok_ready) || (tok_full_q && tok_data == $past(tok_data)));

endmodule
