// Core side of the configuration and status crossings, with the staged configuration.
module sf_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_req,
  input  logic [15:0] cfg_vocab_beats,
  input  logic [8:0]  cfg_extra_words,
  input  logic [15:0] cfg_temp,
  input  logic [6:0]  cfg_top_k,
  input  logic [31:0] cfg_seed,
  input  logic        cfg_seed_load,
  output logic        cfg_ack,
  output logic        cfg_wanted,
  output logic        status_req,
  output logic        status_core_ready,
  output logic [15:0] status_tokens,
  input  logic        status_ack,
  output logic        cfg_ready,
  output logic        staged_valid,
  output logic [15:0] staged_vocab_beats,
  output logic [8:0]  staged_extra_words,
  output logic [15:0] staged_temp,
  output logic [6:0]  staged_top_k,
  output logic [31:0] staged_seed,
  output logic        staged_seed_load,
  input  logic        staged_take,
  input  logic        token_fire
);

  logic        request_sync;
  logic        capture;
  logic        status_ack_sync;
  logic        status_dirty;   // send even if unchanged
  logic        status_send;
  logic [5:0]  status_wait;    // cycles since reset, up to 63
  logic [15:0] token_count;

  // CONFIGURATION CAPTURE
  sf_sync u_request_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (request_sync)
  );

  // The acknowledge doubles as the edge detector, so a request still high after a reset is taken again.
  assign capture = request_sync && !cfg_ack && !rst;

  // Wanted is held low in reset and while a request is visible. A request that is still high when
  // the reset ends is captured, and the register file must not answer the same reset with a
  // second copy that could reach a later token.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_wanted <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      cfg_ack <= request_sync;
      cfg_wanted <= !cfg_ready && !request_sync;
      if (capture) begin
        cfg_ready <= 1'b1;
      end
    end
  end

  // STAGED CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else if (capture) begin
      staged_valid <= 1'b1;
    end else if (staged_take) begin
      staged_valid <= 1'b0;
    end
  end

  // The first capture after a reset always loads the seed, because the generator was reset too.
  always_ff @(posedge clk) begin
    if (capture) begin
      staged_vocab_beats <= cfg_vocab_beats;
      staged_extra_words <= cfg_extra_words;
      staged_temp <= cfg_temp;
      staged_top_k <= cfg_top_k;
      staged_seed <= cfg_seed;
      staged_seed_load <= cfg_seed_load || !cfg_ready || (staged_valid && !staged_take && staged_seed_load);
    end
  end

  // TOKEN COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      token_count <= 16'h0;
    end else if (token_fire) begin
      token_count <= token_count + 16'h1;
    end
  end

  // STATUS SEND
  // Every capture marks the status for sending, so the register file is refreshed after presetn.
  sf_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // A reset can take the request down before the register file has captured it, and its synchronizer
  // can still present the request for three pclk cycles. No status goes out for 63 cycles after the
  // reset, so that such a capture reads a stable copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_wait <= 6'd0;
    end else if (status_wait != 6'd63) begin
      status_wait <= status_wait + 6'd1;
    end
  end

  assign status_send = !rst && !status_req && !status_ack_sync && status_wait == 6'd63
                       && (status_dirty || status_core_ready != cfg_ready || status_tokens != token_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
    end else if (status_send) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_dirty <= 1'b1;
    end else if (capture) begin
      status_dirty <= 1'b1;
    end else if (status_send) begin
      status_dirty <= 1'b0;
    end
  end

  // holding registers, stable while status_req is high
  always_ff @(posedge clk) begin
    if (status_send) begin
      status_core_ready <= cfg_ready;
      status_tokens <= token_count;
    end
  end

endmodule
