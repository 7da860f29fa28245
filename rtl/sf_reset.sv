// Reset synchronizer, pipelined reset tree and port-open flags of one clock domain.
module sf_reset #(
  parameter int LEAVES = 8,
  parameter int GROUPS = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ready,
  output logic [LEAVES-1:0] rst_leaf,
  output logic [GROUPS-1:0] port_open
);

  logic released;    // synchronized pin, 1 out of reset
  logic tree_stage;

  // SYNCHRONIZER
  // The pin goes straight into the first stage, with no gate ahead of it.
  sf_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  // RESET TREE
  always_ff @(posedge clk) begin
    tree_stage <= !released;
    rst_leaf   <= {LEAVES{tree_stage}};
  end

  // PORT-OPEN FLAGS
  // Each flag falls one cycle before the leaves assert and rises one cycle after they release.
  always_ff @(posedge clk) begin
    port_open <= {GROUPS{released && !tree_stage && !(|rst_leaf) && ready}};
  end

endmodule
