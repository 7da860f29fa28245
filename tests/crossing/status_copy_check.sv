// STATUS COPY STABILITY
// sf_apb's status inputs are the core's holding registers themselves. The copy is written only on
// clk edges and the bench keeps pclk off the clk grid, so the request stages and the acknowledge
// read here are those of the clk edge that changed the copy.
module sablefish_status_check (
  input logic        status_core_ready,
  input logic [15:0] status_tokens,
  input logic        request_stage1,
  input logic        request_stage2,
  input logic        status_ack
);

  logic [16:0] copy_seen;
  int          changes = 0;

  // The simulator wakes this block at time 0 for the initial values, which is no change.
  always @(status_core_ready or status_tokens) begin
    if ($realtime > 0 && {status_core_ready, status_tokens} != copy_seen) begin
      changes++;
      if (request_stage1 || request_stage2 || status_ack)
        $error("status copy changed to CORE_READY %b TOKENS %0d at %0.3f ns while the register file can capture it (stage1 %b, stage2 %b, status_ack %b)",
               status_core_ready, status_tokens, $realtime / 1ns, request_stage1, request_stage2, status_ack);
    end
    copy_seen = {status_core_ready, status_tokens};
  end

  final $display("status copy check: %0d changes of the core's status copy", changes);

endmodule

bind sf_apb sablefish_status_check u_status_check (
  .status_core_ready (status_core_ready),
  .status_tokens     (status_tokens),
  .request_stage1    (u_status_req_sync.stage1),
  .request_stage2    (u_status_req_sync.stage2),
  .status_ack        (status_ack)
);
