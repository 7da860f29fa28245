// Write port that fills the factor halves and the extra-row store.
module sf_writer (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              port_open,
  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [255:0]      wr_data,
  input  logic [7:0]        wr_scale,
  input  logic              wr_extra,
  input  logic [7:0]        wr_addr,
  input  logic              staged_valid,
  input  logic [15:0]       staged_vocab_beats,
  input  logic [8:0]        staged_extra_words,
  input  logic [15:0]       staged_temp,
  input  logic [6:0]        staged_top_k,
  input  logic [31:0]       staged_seed,
  input  logic              staged_seed_load,
  output logic              staged_take,
  input  logic [1:0]        owner,
  input  logic              extra_done,
  output logic              fill_go,
  output logic              fill_extra,
  output logic              fill_half,
  output logic [7:0]        fill_addr,
  output logic [255:0]      fill_data,
  output logic              fill_handover,
  output logic [1:0][8:0]   tag_count,
  output logic [1:0]        tag_first,
  output logic [1:0]        tag_last,
  output logic [1:0][8:0]   tag_extra_words,
  output logic [1:0][15:0]  tag_temp,
  output logic [1:0][6:0]   tag_top_k,
  output logic [1:0][31:0]  tag_seed,
  output logic [1:0]        tag_seed_load,
  input  logic [1:0]        scale_source,
  input  logic [4:0]        scale_group,
  output logic [7:0]        scale_value
);

  typedef struct packed {
    logic [255:0] data;
    logic [7:0]   scale;
    logic         extra;
    logic [7:0]   addr;
    logic         half;
    logic         opening;
    logic         last_token;
    logic         last_half;
    logic [8:0]   extra_words;
    logic [15:0]  temp;
    logic [6:0]   top_k;
    logic [31:0]  seed;
    logic         seed_load;
  } beat_t;

  // PORT
  logic ready_q;
  logic accept;
  logic factor_accept;
  logic next_opens;

  assign wr_ready      = ready_q & port_open;
  assign accept        = wr_valid & wr_ready;
  assign factor_accept = accept & !wr_extra;
  assign staged_take   = factor_accept & next_opens;

  // APPLIED CONFIGURATION
  // The bank copies the staged configuration in every cycle in which a token
  // could start. A token that starts without a staged copy therefore finds
  // the configuration of the previous token here.
  logic [15:0] applied_vocab_beats;
  logic [8:0]  applied_extra_words;
  logic [15:0] applied_temp;
  logic [6:0]  applied_top_k;
  logic [31:0] applied_seed;
  logic        applied_clk;

  sf_clock_gate u_applied_gate (
    .clk       (clk),
    .enable    (rst | (staged_valid & next_opens & wr_ready)),
    .scan_en   (scan_en),
    .gated_clk (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    applied_vocab_beats <= staged_vocab_beats;
    applied_extra_words <= staged_extra_words;
    applied_temp        <= staged_temp;
    applied_top_k       <= staged_top_k;
    applied_seed        <= staged_seed;
  end

  // FACTOR POSITION
  logic [15:0] beats_left;
  logic [7:0]  next_word;
  logic        next_half;
  logic [15:0] token_vocab_beats;
  logic        last_token;
  logic        last_half;

  assign token_vocab_beats = staged_valid ? staged_vocab_beats : applied_vocab_beats;
  assign last_token        = next_opens ? (token_vocab_beats == 16'd1) : (beats_left == 16'd1);
  assign last_half         = last_token | (next_word == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_opens <= 1'b1;
      beats_left <= 16'd0;
      next_word  <= 8'd0;
      next_half  <= 1'b0;
    end else if (factor_accept) begin
      next_opens <= last_token;
      beats_left <= (next_opens ? token_vocab_beats : beats_left) - 16'd1;
      next_word  <= last_token ? 8'd0 : next_word + 8'd1;
      next_half  <= next_half ^ last_half;
    end
  end

  // STAGE 1 AT THE PINS
  beat_t pin;
  beat_t pin_next;
  logic  pin_valid;
  logic  pin_clk;

  always_comb begin
    pin_next.data        = wr_data;
    pin_next.scale       = wr_scale;
    pin_next.extra       = wr_extra;
    pin_next.addr        = wr_extra ? wr_addr : next_word;
    pin_next.half        = next_half;
    pin_next.opening     = next_opens;
    pin_next.last_token  = last_token;
    pin_next.last_half   = last_half;
    pin_next.extra_words = staged_valid ? staged_extra_words : applied_extra_words;
    pin_next.temp        = staged_valid ? staged_temp : applied_temp;
    pin_next.top_k       = staged_valid ? staged_top_k : applied_top_k;
    pin_next.seed        = staged_valid ? staged_seed : applied_seed;
    pin_next.seed_load   = staged_valid & staged_seed_load;
  end

  // Stage 1 is empty or leaving whenever the port is ready. It loads on ready
  // alone, and its gate enable does not wait for wr_valid.
  sf_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (rst | wr_ready),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin <= pin_next;
  end

  // SPARE AND STAGE 2 AT THE MACROS
  beat_t spare;
  beat_t mac;
  logic  spare_valid;
  logic  mac_valid;
  logic  spare_clk;
  logic  mac_clk;
  logic  pending_zero;
  logic  mac_go;
  logic  mac_free;
  logic  spare_to_mac;
  logic  pin_to_mac;
  logic  pin_to_spare;
  logic  pin_leaves;
  logic  pin_valid_next;
  logic  spare_valid_next;
  logic  mac_valid_next;

  assign mac_go       = mac_valid & (mac.extra ? pending_zero : !owner[mac.half]);
  assign mac_free     = !mac_valid | mac_go;
  assign spare_to_mac = mac_free & spare_valid;
  assign pin_to_mac   = mac_free & !spare_valid & pin_valid;
  assign pin_to_spare = pin_valid & (spare_valid ? mac_free : !mac_free);
  assign pin_leaves   = pin_to_mac | pin_to_spare;

  assign pin_valid_next   = accept | (pin_valid & !pin_leaves);
  assign spare_valid_next = pin_to_spare | (spare_valid & !spare_to_mac);
  assign mac_valid_next   = spare_to_mac | pin_to_mac | (mac_valid & !mac_go);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q     <= 1'b0;
      pin_valid   <= 1'b0;
      spare_valid <= 1'b0;
      mac_valid   <= 1'b0;
    end else begin
      ready_q     <= !(pin_valid_next & spare_valid_next & mac_valid_next);
      pin_valid   <= pin_valid_next;
      spare_valid <= spare_valid_next;
      mac_valid   <= mac_valid_next;
    end
  end

  sf_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (rst | pin_to_spare),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= pin;
  end

  sf_clock_gate u_mac_gate (
    .clk       (clk),
    .enable    (rst | spare_to_mac | pin_to_mac),
    .scan_en   (scan_en),
    .gated_clk (mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    mac <= spare_valid ? spare : pin;
  end

  assign fill_go       = mac_go;
  assign fill_extra    = mac.extra;
  assign fill_half     = mac.half;
  assign fill_addr     = mac.addr;
  assign fill_data     = mac.data;
  assign fill_handover = !mac.extra & mac.last_half;

  // HALF TAGS
  // The head is written with word 0 of a half and the tail with its last
  // word, both while the writer owns the half.
  for (genvar h = 0; h < 2; h++) begin : g_tag
    logic        head_write;
    logic        tail_write;
    logic        head_clk;
    logic        tail_clk;
    logic        first_q;
    logic [8:0]  extra_words_q;
    logic [15:0] temp_q;
    logic [6:0]  top_k_q;
    logic [31:0] seed_q;
    logic        seed_load_q;
    logic [8:0]  count_q;
    logic        last_q;

    assign head_write = mac_go & !mac.extra & (mac.half == h[0]) & (mac.addr == 8'd0);
    assign tail_write = mac_go & !mac.extra & (mac.half == h[0]) & mac.last_half;

    sf_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (rst | head_write),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (rst) begin
        first_q <= 1'b0;
      end else begin
        first_q <= mac.opening;
      end
      extra_words_q <= mac.extra_words;
      temp_q        <= mac.temp;
      top_k_q       <= mac.top_k;
      seed_q        <= mac.seed;
      seed_load_q   <= mac.seed_load;
    end

    sf_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (rst | tail_write),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      if (rst) begin
        count_q <= 9'd0;
        last_q  <= 1'b0;
      end else begin
        count_q <= {1'b0, mac.addr} + 9'd1;
        last_q  <= mac.last_token;
      end
    end

    assign tag_first[h]       = first_q;
    assign tag_extra_words[h] = extra_words_q;
    assign tag_temp[h]        = temp_q;
    assign tag_top_k[h]       = top_k_q;
    assign tag_seed[h]        = seed_q;
    assign tag_seed_load[h]   = seed_load_q;
    assign tag_count[h]       = count_q;
    assign tag_last[h]        = last_q;
  end

  // TOKENS WAITING FOR THEIR EXTRA PHASE
  logic       token_written;
  logic [2:0] pending;

  assign token_written = mac_go & !mac.extra & mac.last_token;
  assign pending_zero  = pending == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 3'd0;
    end else begin
      pending <= pending + {2'd0, token_written} - {2'd0, extra_done};
    end
  end

  // SCALE WRITE STAGE
  logic       scale_load;
  logic       scale_write;
  logic [2:0] scale_target;
  logic [4:0] scale_write_group;
  logic [7:0] scale_write_value;
  logic       scale_stage_clk;

  assign scale_load = mac_go & (mac.addr[2:0] == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_write <= 1'b0;
    end else begin
      scale_write <= scale_load;
    end
  end

  sf_clock_gate u_scale_stage_gate (
    .clk       (clk),
    .enable    (rst | scale_load),
    .scan_en   (scan_en),
    .gated_clk (scale_stage_clk)
  );

  always_ff @(posedge scale_stage_clk) begin
    scale_target[0]   <= !mac.extra & !mac.half;
    scale_target[1]   <= !mac.extra & mac.half;
    scale_target[2]   <= mac.extra;
    scale_write_group <= mac.addr[7:3];
    scale_write_value <= mac.scale;
  end

  // SCALE BANKS
  logic [31:0][7:0] half0_scale;
  logic [31:0][7:0] half1_scale;
  logic [31:0][7:0] extra_scale;
  logic [31:0]      extra_open;

  for (genvar g = 0; g < 32; g++) begin : g_scale
    logic       group_write;
    logic       half0_clk;
    logic       half1_clk;
    logic       extra_clk;
    logic [7:0] half0_q;
    logic [7:0] half1_q;
    logic [7:0] extra_q;
    logic       open_q;

    assign group_write = scale_write & (scale_write_group == g[4:0]);

    sf_clock_gate u_half0_gate (
      .clk       (clk),
      .enable    (rst | (group_write & scale_target[0])),
      .scan_en   (scan_en),
      .gated_clk (half0_clk)
    );

    sf_clock_gate u_half1_gate (
      .clk       (clk),
      .enable    (rst | (group_write & scale_target[1])),
      .scan_en   (scan_en),
      .gated_clk (half1_clk)
    );

    sf_clock_gate u_extra_gate (
      .clk       (clk),
      .enable    (rst | (group_write & scale_target[2])),
      .scan_en   (scan_en),
      .gated_clk (extra_clk)
    );

    always_ff @(posedge half0_clk) begin
      half0_q <= scale_write_value;
    end

    always_ff @(posedge half1_clk) begin
      half1_q <= scale_write_value;
    end

    always_ff @(posedge extra_clk) begin
      if (rst) begin
        open_q <= 1'b0;
      end else begin
        open_q <= 1'b1;
      end
      extra_q <= scale_write_value;
    end

    assign half0_scale[g] = half0_q;
    assign half1_scale[g] = half1_q;
    assign extra_scale[g] = extra_q;
    assign extra_open[g]  = open_q;
  end

  // SCALE LOOKUP
  // An unopened extra group reads as the E8M0 NaN, which zeroes the correction.
  always_comb begin
    case (scale_source)
      2'd0:    scale_value = half0_scale[scale_group];
      2'd1:    scale_value = half1_scale[scale_group];
      default: scale_value = extra_open[scale_group] ? extra_scale[scale_group] : 8'hFF;
    endcase
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) accept |-> !(pin_valid & !pin_leaves));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) extra_done |-> !pending_zero);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(token_written & !extra_done & (pending == 3'd7)));

endmodule
