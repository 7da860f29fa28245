// Logic that ECO 1 adds to the release 1.0 netlist, between nets of that netlist.
// Flops of the netlist give QN only, so their outputs come in inverted (*_qn). Nets named *_d are
// the present D inputs of 1.0 flops, which the patch takes in and replaces.
module sf_eco1_patch (
  // sampler
  input  logic [23:0] issued_key,
  input  logic [23:0] key0_qn,
  input  logic        valid0_qn,
  input  logic [15:0] temp_qn,
  input  logic [2:0]  phase_qn,
  input  logic [23:0] key1_qn,
  input  logic        stage1_qn,
  input  logic [6:0]  last_d,
  input  logic [6:0]  issue_d,
  input  logic        pass_qn,
  output logic        pass_next,
  output logic        tok_saturated_next,
  output logic [6:0]  issue_next,
  // core status
  input  logic        tok_saturated_qn,
  input  logic        tok_full_qn,
  input  logic        core_open_qn,
  input  logic        tok_ready,
  input  logic        config_rst_qn,
  input  logic        last_qn,
  input  logic        status_req_d,
  input  logic        status_req_qn,
  input  logic        status_saturated_qn,
  output logic        last_next,
  output logic        status_saturated_next,
  // register file
  input  logic        status_ack_d,
  input  logic        status_ack_qn,
  input  logic        apb_rst_qn,
  input  logic        apb_open_qn,
  input  logic        saturated_qn,
  input  logic        psel,
  input  logic        penable,
  input  logic [11:2] paddr,
  input  logic [2:0]  prdata_d,     // D of prdata[2], prdata[8], prdata[9]
  output logic        saturated_next,
  output logic [2:0]  prdata_next
);

  localparam logic [2:0] SIZE = 3'd2;
  localparam logic [23:0] KEY_HIGH = 24'h7FFFFF;
  localparam logic [23:0] KEY_LOW = 24'h800000;

  // SAMPLER
  logic size_step;
  logic issued_at_bound;
  logic stage1_at_bound;
  logic greedy;
  logic saturated_greedy;

  assign size_step = ~phase_qn == SIZE;
  assign issued_at_bound = issued_key == KEY_HIGH || issued_key == KEY_LOW;
  assign stage1_at_bound = ~key1_qn == KEY_HIGH || ~key1_qn == KEY_LOW;
  assign greedy = temp_qn == 16'hFFFF || valid0_qn;
  assign saturated_greedy = !valid0_qn && (issued_at_bound || ~key0_qn == KEY_HIGH);

  assign pass_next = size_step ? 1'b0 : (!stage1_qn && stage1_at_bound) || !pass_qn;
  assign tok_saturated_next = greedy ? saturated_greedy : !pass_qn;
  assign issue_next = issue_d | ({7{size_step && greedy}} & last_d);

  // CORE STATUS
  logic token_fire;
  logic status_send;

  assign token_fire = !tok_full_qn && !core_open_qn && tok_ready;
  assign status_send = status_req_d && status_req_qn;
  assign last_next = config_rst_qn && (token_fire ? !tok_saturated_qn : !last_qn);
  assign status_saturated_next = status_send ? !last_qn : !status_saturated_qn;

  // REGISTER FILE
  logic status_capture;
  logic decode;
  logic read_id;
  logic read_status;

  assign status_capture = status_ack_d && status_ack_qn;
  assign saturated_next = apb_rst_qn && (status_capture ? !status_saturated_qn : !saturated_qn);
  assign decode = psel && !(penable && !apb_open_qn);
  assign read_id = decode && paddr == 10'h000;
  assign read_status = decode && paddr == 10'h002;
  assign prdata_next[0] = prdata_d[0] || (read_status && !saturated_qn);
  assign prdata_next[1] = prdata_d[1] && !read_id;
  assign prdata_next[2] = prdata_d[2] || read_id;

endmodule
