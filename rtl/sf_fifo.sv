// Survivor FIFO between one lane and the sorter.
module sf_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [23:0] push_key,
  input  logic [17:0] push_index,
  input  logic        pop,
  output logic        head_valid,
  output logic [23:0] head_key,
  output logic [17:0] head_index,
  output logic        full_q
);

  logic [DEPTH-1:0] write_slot_q;   // one-hot
  logic [DEPTH-1:0] read_slot_q;    // one-hot
  logic [DEPTH-2:0] level_q;        // bit k set while more than k entries are held
  logic [DEPTH-1:0] fill;
  logic [DEPTH-1:0] fill_up;
  logic [DEPTH-1:0] fill_down;
  logic             control_clk;

  logic [23:0] entry_key   [DEPTH];
  logic [17:0] entry_index [DEPTH];

  // POINTERS AND FILL LEVEL
  assign fill = {full_q, level_q};
  assign fill_up = {fill[DEPTH-2:0], 1'b1};
  assign fill_down = {1'b0, fill[DEPTH-1:1]};

  sf_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (push | pop | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_slot_q <= DEPTH'(1);
      read_slot_q <= DEPTH'(1);
      level_q <= '0;
      full_q <= 1'b0;
    end else begin
      if (push) begin
        write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
      end
      if (push && !pop) begin
        {full_q, level_q} <= fill_up;
      end else if (pop && !push) begin
        {full_q, level_q} <= fill_down;
      end
    end
  end

  // ENTRIES
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_clk;
    logic [23:0] key_q;
    logic [17:0] index_q;

    sf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((push & write_slot_q[slot]) | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q <= push_key;
      index_q <= push_index;
    end

    assign entry_key[slot] = key_q;
    assign entry_index[slot] = index_q;
  end

  // HEAD
  always_comb begin
    head_key = '0;
    head_index = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_key = head_key | ({24{read_slot_q[slot]}} & entry_key[slot]);
      head_index = head_index | ({18{read_slot_q[slot]}} & entry_index[slot]);
    end
  end

  assign head_valid = level_q[0];

  // ASSERTIONS
  never_push_full: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && full_q));
  never_pop_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pop && !head_valid));

endmodule
