// Token sequencer that issues the factor and extra-row reads of each token.
module sf_sequencer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             stall,
  input  logic [1:0]       owner,
  input  logic [1:0][8:0]  tag_count,
  input  logic [1:0]       tag_first,
  input  logic [1:0]       tag_last,
  input  logic [1:0][8:0]  tag_extra_words,
  input  logic [1:0][15:0] tag_temp,
  input  logic [1:0][6:0]  tag_top_k,
  input  logic [1:0][31:0] tag_seed,
  input  logic [1:0]       tag_seed_load,
  input  logic             logit_avail,
  input  logic [63:0]      logit_head,
  output logic             logit_pop,
  input  logic             hvec_full,
  output logic             start,
  output logic             read_want,
  output logic             read_go,
  output logic [1:0]       read_source,
  output logic [7:0]       read_addr,
  output logic             read_handover,
  output logic [63:0]      read_logit,
  output logic [15:0]      read_beat,
  output logic             extra_done,
  input  logic             pipe_busy,
  output logic             finish_req,
  output logic [15:0]      finish_temp,
  output logic [6:0]       finish_top_k,
  output logic [31:0]      finish_seed,
  output logic             finish_seed_load,
  input  logic             finish_ack
);

  typedef enum logic [2:0] {
    IDLE,
    BASE,
    EXTRA,
    DRAIN,
    FINISH
  } state_t;

  state_t      state;
  logic        read_half;
  logic [7:0]  read_word;
  logic [7:0]  extra_word;
  logic [15:0] beat;
  logic        extra_done_q;
  logic        finish_req_q;

  // TOKEN CONFIGURATION
  logic [8:0] extra_words;
  logic       config_clk;

  assign start = (state == IDLE) & hvec_full & owner[read_half];

  sf_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (rst | start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    extra_words      <= tag_extra_words[read_half];
    finish_temp      <= tag_temp[read_half];
    finish_top_k     <= tag_top_k[read_half];
    finish_seed      <= tag_seed[read_half];
    finish_seed_load <= tag_seed_load[read_half];
  end

  // READ ISSUE
  // The first read of a token can go out in its start cycle, before the
  // token configuration is loaded. That cycle takes E from the tag.
  logic [8:0] token_extra_words;
  logic [7:0] last_word;
  logic       half_end;
  logic       base_end;
  logic       extra_end;
  logic       no_extra;
  logic       base_want;
  logic       base_issue;
  logic       extra_issue;

  assign token_extra_words = (state == IDLE) ? tag_extra_words[read_half] : extra_words;
  assign last_word         = tag_count[read_half][7:0] - 8'd1;
  assign half_end          = read_word == last_word;
  assign base_end          = half_end & tag_last[read_half];
  assign extra_end         = {1'b0, extra_word} == extra_words - 9'd1;
  assign no_extra          = token_extra_words == 9'd0;

  assign base_want   = (start | (state == BASE)) & owner[read_half] & logit_avail;
  assign base_issue  = base_want & !stall;
  assign extra_issue = (state == EXTRA) & !stall;

  assign read_want     = base_want | (state == EXTRA);
  assign read_go       = base_issue | extra_issue;
  assign read_source   = (state == EXTRA) ? 2'd2 : {1'b0, read_half};
  assign read_addr     = (state == EXTRA) ? extra_word : read_word;
  assign read_handover = (state != EXTRA) & half_end;
  assign read_logit    = (state == EXTRA) ? 64'd0 : logit_head;
  assign read_beat     = beat;
  assign logit_pop     = base_issue;

  // TOKEN STATE
  // The word counters are back at 0 whenever the sequencer is idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      read_half    <= 1'b0;
      read_word    <= 8'd0;
      extra_word   <= 8'd0;
      beat         <= 16'd0;
      extra_done_q <= 1'b0;
      finish_req_q <= 1'b0;
    end else begin
      extra_done_q <= (base_issue & base_end & no_extra) | (extra_issue & extra_end);
      if (start) begin
        state <= BASE;
      end
      if (base_issue) begin
        beat      <= beat + 16'd1;
        read_word <= half_end ? 8'd0 : read_word + 8'd1;
        read_half <= read_half ^ half_end;
        if (base_end) begin
          state <= no_extra ? DRAIN : EXTRA;
        end
      end
      if (extra_issue) begin
        beat       <= beat + 16'd1;
        extra_word <= extra_end ? 8'd0 : extra_word + 8'd1;
        if (extra_end) begin
          state <= DRAIN;
        end
      end
      if (state == DRAIN && !pipe_busy) begin
        state        <= FINISH;
        finish_req_q <= 1'b1;
      end
      if (state == FINISH && finish_ack) begin
        state        <= IDLE;
        beat         <= 16'd0;
        finish_req_q <= 1'b0;
      end
    end
  end

  assign extra_done = extra_done_q;
  assign finish_req = finish_req_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> tag_first[read_half]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) finish_ack |-> (state == FINISH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (state == BASE) |-> (tag_count[read_half] != 9'd0) || !owner[read_half]);

endmodule
