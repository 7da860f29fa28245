// Arbiter over the survivor FIFOs and insertion sorter that keeps the token's top entries.
module sf_sorter #(
  parameter int DEPTH = 64
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [3:0]          head_valid,
  input  logic [4*24-1:0]     head_key,
  input  logic [4*18-1:0]     head_index,
  output logic [3:0]          pop,
  output logic                thr_valid,
  output logic [23:0]         thr_key,
  output logic [17:0]         thr_index,
  input  logic                finish_req,
  output logic                finish_ack,
  input  logic                snap_free,
  output logic                snap_load,
  output logic [DEPTH-1:0]    snap_valid,
  output logic [DEPTH*24-1:0] snap_key,
  output logic [DEPTH*18-1:0] snap_index
);

  // ARBITER
  logic [1:0] turn_q;   // lane with the first claim
  logic [1:0] chosen;
  logic       any_head;

  assign any_head = |head_valid;

  // Walk the lanes from the furthest to the nearest, so the nearest valid lane wins.
  always_comb begin
    chosen = turn_q;
    for (int offset = 3; offset >= 0; offset--) begin
      if (head_valid[turn_q + 2'(offset)]) begin
        chosen = turn_q + 2'(offset);
      end
    end
  end

  always_comb begin
    pop = '0;
    pop[chosen] = any_head;
  end

  // CANDIDATE REGISTER
  logic        cand_valid_q;
  logic [23:0] cand_key_q;
  logic [17:0] cand_index_q;
  logic        cand_clk;

  sf_clock_gate u_cand_gate (
    .clk       (clk),
    .enable    (any_head | cand_valid_q | rst),
    .scan_en   (scan_en),
    .gated_clk (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    if (rst) begin
      cand_valid_q <= 1'b0;
      turn_q <= '0;
    end else begin
      cand_valid_q <= any_head;
      if (any_head) begin
        turn_q <= chosen + 2'd1;
      end
    end
  end

  always_ff @(posedge cand_clk) begin
    cand_key_q <= head_key[24*chosen +: 24];
    cand_index_q <= head_index[18*chosen +: 18];
  end

  // END OF TOKEN
  logic finish_armed_q;
  logic finish_go_q;

  // Wait one cycle after finish_req rises, because the last push of the token may land in the
  // cycle in which the request is raised and would not yet show on the FIFO heads.
  always_ff @(posedge clk) begin
    if (rst) begin
      finish_armed_q <= 1'b0;
      finish_go_q <= 1'b0;
    end else begin
      finish_armed_q <= finish_req & !finish_go_q;
      finish_go_q <= finish_req & finish_armed_q & !finish_go_q & !any_head & snap_free;
    end
  end

  assign finish_ack = finish_go_q;
  assign snap_load = finish_go_q;

  // SORTER ENTRIES
  logic [DEPTH-1:0] entry_valid_q;
  logic [23:0]      entry_key_q   [DEPTH];
  logic [17:0]      entry_index_q [DEPTH];
  logic [41:0]      cand_rank;
  logic [DEPTH-1:0] beaten;   // entry is empty or ranks after the candidate
  logic [DEPTH-1:0] above_beaten;
  logic [DEPTH-1:0] above_valid;
  logic [23:0]      above_key   [DEPTH];
  logic [17:0]      above_index [DEPTH];
  logic             sort_clk;

  assign cand_rank = {cand_key_q ^ 24'h800000, ~cand_index_q};

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      beaten[entry] = !entry_valid_q[entry]
        || cand_rank > {entry_key_q[entry] ^ 24'h800000, ~entry_index_q[entry]};
    end
  end

  // Entry 0 has the candidate above it and is never shifted into.
  assign above_beaten = {beaten[DEPTH-2:0], 1'b0};
  assign above_valid = {entry_valid_q[DEPTH-2:0], 1'b1};

  always_comb begin
    above_key[0] = cand_key_q;
    above_index[0] = cand_index_q;
    for (int entry = 1; entry < DEPTH; entry++) begin
      above_key[entry] = entry_key_q[entry-1];
      above_index[entry] = entry_index_q[entry-1];
    end
  end

  sf_clock_gate u_sort_gate (
    .clk       (clk),
    .enable    (cand_valid_q | finish_go_q | rst),
    .scan_en   (scan_en),
    .gated_clk (sort_clk)
  );

  // An entry the candidate beats takes the entry above it when that one is beaten too,
  // and the candidate otherwise.
  always_ff @(posedge sort_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (rst || finish_go_q) begin
        entry_valid_q[entry] <= 1'b0;
      end else if (cand_valid_q && beaten[entry]) begin
        entry_valid_q[entry] <= above_beaten[entry] ? above_valid[entry] : 1'b1;
      end
    end
  end

  always_ff @(posedge sort_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (cand_valid_q && beaten[entry]) begin
        if (above_beaten[entry]) begin
          entry_key_q[entry] <= above_key[entry];
          entry_index_q[entry] <= above_index[entry];
        end else begin
          entry_key_q[entry] <= cand_key_q;
          entry_index_q[entry] <= cand_index_q;
        end
      end
    end
  end

  // THRESHOLD AND SNAPSHOT
  assign thr_valid = entry_valid_q[DEPTH-1];
  assign thr_key = entry_key_q[DEPTH-1];
  assign thr_index = entry_index_q[DEPTH-1];

  assign snap_valid = entry_valid_q;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      snap_key[24*entry +: 24] = entry_key_q[entry];
      snap_index[18*entry +: 18] = entry_index_q[entry];
    end
  end

  // ASSERTIONS
  for (genvar entry = 1; entry < DEPTH; entry++) begin : g_order
    entries_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !entry_valid_q[entry]
      || (entry_valid_q[entry-1]
          && {snap_key[24*(entry-1) +: 24] ^ 24'h800000, ~snap_index[18*(entry-1) +: 18]}
           > {snap_key[24*entry +: 24] ^ 24'h800000, ~snap_index[18*entry +: 18]}));
  end

  never_pop_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0) (pop & ~head_valid) == '0);
  hand_over_when_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) !finish_go_q || snap_free);
  hand_over_drained: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !finish_go_q || (!cand_valid_q && !any_head));

endmodule
