// Factor and extra-row memories with their port registers and the read skid.
module sf_factor_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         fill_go,
  input  logic         fill_extra,
  input  logic         fill_half,
  input  logic [7:0]   fill_addr,
  input  logic [255:0] fill_data,
  input  logic         fill_handover,
  output logic [1:0]   owner,
  input  logic         read_want,
  input  logic         read_go,
  input  logic [1:0]   read_source,
  input  logic [7:0]   read_addr,
  input  logic         read_handover,
  input  logic [63:0]  read_logit,
  input  logic [15:0]  read_beat,
  output logic [1:0]   scale_source,
  output logic [4:0]   scale_group,
  input  logic [7:0]   scale_value,
  output logic         lane_valid,
  output logic [255:0] lane_row,
  output logic [63:0]  lane_logit,
  output logic [7:0]   lane_scale,
  output logic [15:0]  lane_beat,
  output logic         busy
);

  // HALF OWNERS
  // 0: the writer owns the half, 1: the reader does. Each flag flips in the
  // cycle in which the last access of its owner enters the port register.
  logic [1:0] handover_to_reader;
  logic [1:0] handover_to_writer;

  for (genvar h = 0; h < 2; h++) begin : g_owner
    assign handover_to_reader[h] = fill_go & !fill_extra & (fill_half == h[0]) & fill_handover;
    assign handover_to_writer[h] = read_go & (read_source == 2'(h)) & read_handover;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= 2'b00;
    end else begin
      owner <= (owner | handover_to_reader) & ~handover_to_writer;
    end
  end

  // PORT REGISTERS
  // Pair p drives the west macro 2p and the east macro 2p+1. Pairs 0 and 1
  // are the factor halves, pair 2 is the extra-row store. The address bank
  // also loads for a read that waits out a stall, which keeps the stall out
  // of its gate enable. ce stays low in that cycle.
  logic [2:0]         pair_write;
  logic [2:0]         pair_want;
  logic [2:0]         pair_read;
  logic [5:0]         port_ce;
  logic [5:0]         port_we;
  logic [5:0][7:0]    port_addr;
  logic [5:0][127:0]  port_wdata;
  logic [5:0][127:0]  macro_rdata;

  assign pair_write[0] = fill_go & !fill_extra & !fill_half;
  assign pair_write[1] = fill_go & !fill_extra & fill_half;
  assign pair_write[2] = fill_go & fill_extra;
  assign pair_want[0]  = read_want & (read_source == 2'd0);
  assign pair_want[1]  = read_want & (read_source == 2'd1);
  assign pair_want[2]  = read_want & (read_source == 2'd2);
  assign pair_read[0]  = read_go & (read_source == 2'd0);
  assign pair_read[1]  = read_go & (read_source == 2'd1);
  assign pair_read[2]  = read_go & (read_source == 2'd2);

  for (genvar m = 0; m < 6; m++) begin : g_port
    logic         ce_q;
    logic         we_q;
    logic [7:0]   addr_q;
    logic [127:0] wdata_q;
    logic         addr_clk;
    logic         wdata_clk;
    logic         write;
    logic         want;
    logic         read;

    assign write = pair_write[m / 2];
    assign want  = pair_want[m / 2];
    assign read  = pair_read[m / 2];

    always_ff @(posedge clk) begin
      if (rst) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
      end else begin
        ce_q <= write | read;
        we_q <= write;
      end
    end

    sf_clock_gate u_addr_gate (
      .clk       (clk),
      .enable    (rst | write | want),
      .scan_en   (scan_en),
      .gated_clk (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= write ? fill_addr : read_addr;
    end

    sf_clock_gate u_wdata_gate (
      .clk       (clk),
      .enable    (rst | write),
      .scan_en   (scan_en),
      .gated_clk (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q <= fill_data[128*(m % 2) +: 128];
    end

    assign port_ce[m]    = ce_q;
    assign port_we[m]    = we_q;
    assign port_addr[m]  = addr_q;
    assign port_wdata[m] = wdata_q;
  end

  // MACROS
  sf_sram u_factor_sram0 (
    .clk   (clk),
    .ce    (port_ce[0]),
    .we    (port_we[0]),
    .addr  (port_addr[0]),
    .wdata (port_wdata[0]),
    .rdata (macro_rdata[0])
  );

  sf_sram u_factor_sram1 (
    .clk   (clk),
    .ce    (port_ce[1]),
    .we    (port_we[1]),
    .addr  (port_addr[1]),
    .wdata (port_wdata[1]),
    .rdata (macro_rdata[1])
  );

  sf_sram u_factor_sram2 (
    .clk   (clk),
    .ce    (port_ce[2]),
    .we    (port_we[2]),
    .addr  (port_addr[2]),
    .wdata (port_wdata[2]),
    .rdata (macro_rdata[2])
  );

  sf_sram u_factor_sram3 (
    .clk   (clk),
    .ce    (port_ce[3]),
    .we    (port_we[3]),
    .addr  (port_addr[3]),
    .wdata (port_wdata[3]),
    .rdata (macro_rdata[3])
  );

  sf_sram u_extra_sram0 (
    .clk   (clk),
    .ce    (port_ce[4]),
    .we    (port_we[4]),
    .addr  (port_addr[4]),
    .wdata (port_wdata[4]),
    .rdata (macro_rdata[4])
  );

  sf_sram u_extra_sram1 (
    .clk   (clk),
    .ce    (port_ce[5]),
    .we    (port_we[5]),
    .addr  (port_addr[5]),
    .wdata (port_wdata[5]),
    .rdata (macro_rdata[5])
  );

  // READS IN FLIGHT
  // Stage 1 is the cycle of the port register, stage 2 the cycle in which
  // the macro output is valid. The row scale is looked up between the two,
  // one cycle after the read entered the port register.
  logic        flight1_valid;
  logic [1:0]  flight1_source;
  logic [4:0]  flight1_group;
  logic [63:0] flight1_logit;
  logic [15:0] flight1_beat;
  logic        flight1_clk;
  logic        flight2_valid;
  logic [1:0]  flight2_source;
  logic [63:0] flight2_logit;
  logic [15:0] flight2_beat;
  logic [7:0]  flight2_scale;
  logic        flight2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
    end else begin
      flight1_valid <= read_go;
      flight2_valid <= flight1_valid;
    end
  end

  sf_clock_gate u_flight1_gate (
    .clk       (clk),
    .enable    (rst | read_want),
    .scan_en   (scan_en),
    .gated_clk (flight1_clk)
  );

  always_ff @(posedge flight1_clk) begin
    flight1_source <= read_source;
    flight1_group  <= read_addr[7:3];
    flight1_logit  <= read_logit;
    flight1_beat   <= read_beat;
  end

  assign scale_source = flight1_source;
  assign scale_group  = flight1_group;

  sf_clock_gate u_flight2_gate (
    .clk       (clk),
    .enable    (rst | flight1_valid),
    .scan_en   (scan_en),
    .gated_clk (flight2_clk)
  );

  always_ff @(posedge flight2_clk) begin
    flight2_source <= flight1_source;
    flight2_logit  <= flight1_logit;
    flight2_beat   <= flight1_beat;
    flight2_scale  <= scale_value;
  end

  // READ DATA
  logic [255:0] read_row;

  always_comb begin
    case (flight2_source)
      2'd0:    read_row = {macro_rdata[1], macro_rdata[0]};
      2'd1:    read_row = {macro_rdata[3], macro_rdata[2]};
      default: read_row = {macro_rdata[5], macro_rdata[4]};
    endcase
  end

  // READ SKID
  // Every returned word is written into the entry under write_ptr, whatever
  // the stall. The lanes take the oldest entry, or the returning word itself
  // when the skid is empty, and only while the stall is low. Reads are issued
  // only while the stall is low, which leaves at most two words in flight
  // when it rises.
  logic          write_ptr;
  logic          read_ptr;
  logic [1:0]    count;
  logic          take;
  logic [1:0][255:0] skid_row;
  logic [1:0][63:0]  skid_logit;
  logic [1:0][15:0]  skid_beat;
  logic [1:0][7:0]   skid_scale;

  assign lane_valid = flight2_valid | (count != 2'd0);
  assign take       = lane_valid & !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
    end else begin
      write_ptr <= write_ptr ^ flight2_valid;
      read_ptr  <= read_ptr ^ take;
      count     <= count + {1'b0, flight2_valid} - {1'b0, take};
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic         entry_clk;
    logic [255:0] row_q;
    logic [63:0]  logit_q;
    logic [15:0]  beat_q;
    logic [7:0]   scale_q;

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | (flight2_valid & (write_ptr == e[0]))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row_q   <= read_row;
      logit_q <= flight2_logit;
      beat_q  <= flight2_beat;
      scale_q <= flight2_scale;
    end

    assign skid_row[e]   = row_q;
    assign skid_logit[e] = logit_q;
    assign skid_beat[e]  = beat_q;
    assign skid_scale[e] = scale_q;
  end

  always_comb begin
    if (count == 2'd0) begin
      lane_row   = read_row;
      lane_logit = flight2_logit;
      lane_beat  = flight2_beat;
      lane_scale = flight2_scale;
    end else begin
      lane_row   = skid_row[read_ptr];
      lane_logit = skid_logit[read_ptr];
      lane_beat  = skid_beat[read_ptr];
      lane_scale = skid_scale[read_ptr];
    end
  end

  assign busy = flight1_valid | flight2_valid | (count != 2'd0);

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_write[0] & pair_read[0]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_write[1] & pair_read[1]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_write[2] & pair_read[2]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_write[0] & pair_want[0]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_write[1] & pair_want[1]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pair_write[2] & pair_want[2]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pair_write[0] |-> !owner[0]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pair_write[1] |-> !owner[1]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pair_read[0] |-> owner[0]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pair_read[1] |-> owner[1]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) read_go |-> !stall);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(count == 2'd2 && (flight1_valid || flight2_valid)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(count == 2'd1 && flight1_valid && flight2_valid));

endmodule
