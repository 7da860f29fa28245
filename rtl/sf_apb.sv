// APB register file with the pclk side of the configuration and status crossings.
module sf_apb #(
  parameter int SORT_DEPTH = 64
) (
  input  logic        pclk,
  input  logic        rst,
  input  logic        port_open,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        cfg_req,
  output logic [15:0] cfg_vocab_beats,
  output logic [8:0]  cfg_extra_words,
  output logic [15:0] cfg_temp,
  output logic [6:0]  cfg_top_k,
  output logic [31:0] cfg_seed,
  output logic        cfg_seed_load,
  input  logic        cfg_ack,
  input  logic        cfg_wanted,
  input  logic        status_req,
  input  logic        status_core_ready,
  input  logic [15:0] status_tokens,
  output logic        status_ack
);

  localparam logic [7:0] DEPTH = 8'(SORT_DEPTH);
  localparam logic [6:0] TOP_K_MAX = 7'(SORT_DEPTH);

  // REGISTER MAP
  localparam logic [9:0] ADDR_ID     = 10'h000;
  localparam logic [9:0] ADDR_CTRL   = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_VOCAB  = 10'h004;
  localparam logic [9:0] ADDR_EXTRA  = 10'h005;
  localparam logic [9:0] ADDR_TEMP   = 10'h006;
  localparam logic [9:0] ADDR_TOPK   = 10'h007;
  localparam logic [9:0] ADDR_SEED   = 10'h008;

  localparam int WRITE_CTRL  = 0;
  localparam int WRITE_VOCAB = 1;
  localparam int WRITE_EXTRA = 2;
  localparam int WRITE_TEMP  = 3;
  localparam int WRITE_TOPK  = 4;
  localparam int WRITE_SEED  = 5;

  logic ack_sync;
  logic wanted_sync;
  logic status_req_sync;

  logic [15:0] vocab;          // V/4 as written
  logic [8:0]  extra;          // E/4 as written
  logic [15:0] temp;
  logic [6:0]  top_k;
  logic [31:0] seed;
  logic        seed_written;
  logic        reset_transfer; // reset values not yet sent
  logic        core_ready;
  logic [15:0] token_count;

  logic        busy;
  logic        pending;
  logic        decode;
  logic        access;
  logic        apply;
  logic        start;
  logic [5:0]  write_select;
  logic [5:0]  write_target;
  logic [31:0] read_data;
  logic        error;
  logic        status_capture;

  logic [15:0] vocab_applied;
  logic [8:0]  extra_applied;
  logic [6:0]  top_k_applied;

  // CROSSING SYNCHRONIZERS
  sf_sync u_ack_sync (
    .clk (pclk),
    .d   (cfg_ack),
    .q   (ack_sync)
  );

  sf_sync u_wanted_sync (
    .clk (pclk),
    .d   (cfg_wanted),
    .q   (wanted_sync)
  );

  sf_sync u_status_req_sync (
    .clk (pclk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  // APB DECODE
  // The access phase has no time left for a decode, so the read data, the error and the write
  // select are registered in the cycle before it (setup, or an access phase held in reset).
  assign pready = port_open;
  assign decode = psel && !(penable && port_open);
  assign access = psel && penable && port_open;
  assign busy = cfg_req || ack_sync;
  assign pending = busy || reset_transfer;

  always_comb begin
    read_data = 32'h0;
    write_target = 6'h0;
    error = 1'b0;
    case (paddr[11:2])
      ADDR_ID: begin
        read_data = {16'h5346, 8'h01, DEPTH};
        error = pwrite;
      end
      ADDR_CTRL: begin
        write_target[WRITE_CTRL] = 1'b1;
      end
      ADDR_STATUS: begin
        read_data = {token_count, 14'h0, core_ready, pending};
        error = pwrite;
      end
      ADDR_VOCAB: begin
        read_data = {14'h0, vocab, 2'h0};
        write_target[WRITE_VOCAB] = 1'b1;
      end
      ADDR_EXTRA: begin
        read_data = {21'h0, extra, 2'h0};
        write_target[WRITE_EXTRA] = 1'b1;
      end
      ADDR_TEMP: begin
        read_data = {16'h0, temp};
        write_target[WRITE_TEMP] = 1'b1;
      end
      ADDR_TOPK: begin
        read_data = {25'h0, top_k};
        write_target[WRITE_TOPK] = 1'b1;
      end
      ADDR_SEED: begin
        read_data = seed;
        write_target[WRITE_SEED] = 1'b1;
      end
      default: begin
        error = 1'b1;
      end
    endcase
    if (pwrite && write_target != 6'h0 && pending) begin
      error = 1'b1;
    end
    if (!pwrite || error) begin
      write_target = 6'h0;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      write_select <= 6'h0;
      pslverr <= 1'b0;
    end else if (decode) begin
      write_select <= write_target;
      pslverr <= error;
    end
  end

  always_ff @(posedge pclk) begin
    if (decode) begin
      prdata <= read_data;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge pclk) begin
    if (rst) begin
      vocab <= 16'h8000;
      extra <= 9'h0;
      temp <= 16'h1715;
      top_k <= TOP_K_MAX;
      seed <= 32'h0;
    end else if (access) begin
      if (write_select[WRITE_VOCAB]) begin
        vocab <= pwdata[17:2];
      end
      if (write_select[WRITE_EXTRA]) begin
        extra <= pwdata[10:2];
      end
      if (write_select[WRITE_TEMP]) begin
        temp <= pwdata[15:0];
      end
      if (write_select[WRITE_TOPK]) begin
        top_k <= pwdata[6:0];
      end
      if (write_select[WRITE_SEED]) begin
        seed <= pwdata;
      end
    end
  end

  // A seed write landing with an automatic transfer keeps its mark, because that copy took the old seed.
  always_ff @(posedge pclk) begin
    if (rst) begin
      seed_written <= 1'b0;
    end else if (access && write_select[WRITE_SEED]) begin
      seed_written <= 1'b1;
    end else if (start) begin
      seed_written <= 1'b0;
    end
  end

  // CONFIGURATION TRANSFER
  // An automatic transfer (reset values, or the core asking after its reset) waits for the
  // handshake to be idle and never starts in a decode cycle, so PENDING cannot rise between the
  // decode of a write and its access phase.
  assign apply = access && write_select[WRITE_CTRL] && pwdata[0];
  assign start = !rst && (apply || ((reset_transfer || wanted_sync) && !busy && !decode));

  always_ff @(posedge pclk) begin
    if (rst) begin
      cfg_req <= 1'b0;
      reset_transfer <= 1'b1;
    end else if (start) begin
      cfg_req <= 1'b1;
      reset_transfer <= 1'b0;
    end else if (ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  // applied limits
  always_comb begin
    vocab_applied = vocab;
    if (vocab == 16'h0) begin
      vocab_applied = 16'h1;
    end else if (vocab > 16'h8000) begin
      vocab_applied = 16'h8000;
    end
    extra_applied = extra;
    if (extra > 9'h100) begin
      extra_applied = 9'h100;
    end
    top_k_applied = top_k;
    if (top_k == 7'h0) begin
      top_k_applied = 7'h1;
    end else if (top_k > TOP_K_MAX) begin
      top_k_applied = TOP_K_MAX;
    end
  end

  // holding registers, stable while cfg_req is high
  always_ff @(posedge pclk) begin
    if (start) begin
      cfg_vocab_beats <= vocab_applied;
      cfg_extra_words <= extra_applied;
      cfg_temp <= temp;
      cfg_top_k <= top_k_applied;
      cfg_seed <= seed;
      cfg_seed_load <= seed_written || reset_transfer || wanted_sync;
    end
  end

  // STATUS CAPTURE
  // The acknowledge doubles as the edge detector, so a request still high after presetn is taken again.
  assign status_capture = status_req_sync && !status_ack && !rst;

  always_ff @(posedge pclk) begin
    if (rst) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      core_ready <= 1'b0;
      token_count <= 16'h0;
    end else if (status_capture) begin
      core_ready <= status_core_ready;
      token_count <= status_tokens;
    end
  end

  // ASSERTIONS
  always_ff @(posedge pclk) begin
    if (!rst) begin
      apply_while_idle: assert (!(apply && busy));
    end
  end

endmodule
