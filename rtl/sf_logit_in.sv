// Logit skid FIFO, hidden-vector buffer and the vector register of the token.
module sf_logit_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_open,
  input  logic        logit_valid,
  output logic        logit_ready,
  input  logic [63:0] logit_data,
  input  logic        hvec_valid,
  output logic        hvec_ready,
  input  logic [63:0] hvec_data,
  input  logic [7:0]  hvec_scale,
  output logic        logit_avail,
  output logic [63:0] logit_head,
  input  logic        logit_pop,
  output logic        hvec_full,
  input  logic        start,
  output logic [63:0] vec_data,
  output logic [7:0]  vec_scale
);

  // LOGIT FIFO
  logic        ready_q;
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        accept;
  logic [63:0] entry [2];
  logic [1:0]  entry_clk;
  logic [1:0]  entry_enable;

  assign logit_ready = ready_q & port_open;
  assign accept      = logit_valid & logit_ready;
  assign count_next  = count + {1'b0, accept} - {1'b0, logit_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q   <= 1'b0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
    end else begin
      ready_q   <= count_next != 2'd2;
      write_ptr <= write_ptr ^ accept;
      read_ptr  <= read_ptr ^ logit_pop;
      count     <= count_next;
    end
  end

  // The entry under write_ptr is free whenever the port is ready. It loads on
  // ready alone, and its gate enable does not wait for logit_valid.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_enable[i] = rst | (logit_ready & (write_ptr == i[0]));

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [63:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= logit_data;
    end

    assign entry[i] = entry_q;
  end

  assign logit_avail = count != 2'd0;
  assign logit_head  = entry[read_ptr];

  // HIDDEN VECTOR BUFFER
  logic        buffer_valid;
  logic [63:0] buffer_data;
  logic [7:0]  buffer_scale;
  logic        buffer_clk;
  logic        buffer_enable;

  assign hvec_ready    = !buffer_valid & port_open;
  assign hvec_full     = buffer_valid;
  assign buffer_enable = rst | hvec_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= (hvec_valid & hvec_ready) | (buffer_valid & !start);
    end
  end

  sf_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_enable),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data  <= hvec_data;
    buffer_scale <= hvec_scale;
  end

  // VECTOR REGISTER
  logic vector_clk;

  sf_clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (rst | start),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vec_data  <= buffer_data;
    vec_scale <= buffer_scale;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) logit_pop |-> logit_avail);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> buffer_valid);

endmodule
