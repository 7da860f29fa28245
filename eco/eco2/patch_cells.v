// Logic that ECO 2 wires into the release 2.0 layout, in the grade's spare cell types only.
// Flops of the netlist give QN only (*_qn). Each input is a net of the 2.0 layout and each output
// replaces the net on one pin of it; flow/eco2.tcl finds both by query.
module sf_eco2_patch (
  top_k_qn_5,
  top_k_qn_6,
  top_k_low_zero,
  top_k_5,
  top_k_6,
  applied_5,
  applied_6,
  decode_n,
  address_nonzero,
  prdata_8_d,
  prdata_8_next,
  tok_saturated_qn,
  tok_flag
);

  input  top_k_qn_5;         // QN of u_apb.top_k[5]
  input  top_k_qn_6;         // QN of u_apb.top_k[6]
  input  top_k_low_zero;     // TOPK[4:0] == 0
  input  top_k_5;            // present data input of the cfg_top_k[5] load mux
  input  top_k_6;            // present data input of the cfg_top_k[6] load mux
  output applied_5;
  output applied_6;
  input  decode_n;           // no APB decode this cycle
  input  address_nonzero;    // PADDR[11:2] != 0
  input  prdata_8_d;         // present D of u_apb.prdata[8]
  output prdata_8_next;
  input  tok_saturated_qn;   // QN of u_sampler.tok_saturated_q
  output tok_flag;
  wire   id_read;

  // TOPK OF 0 APPLIED AS K
  // K is 96 (bits 6 and 5). TOPK[0] alone feeds bit 0 once the zero term is taken off by a rewire.
  AO22x1_ASAP7_75t_L applied_5_gate (.A1(top_k_5), .A2(top_k_5), .B1(top_k_qn_6), .B2(top_k_low_zero),
    .Y(applied_5));
  AO22x1_ASAP7_75t_L applied_6_gate (.A1(top_k_6), .A2(top_k_6), .B1(top_k_qn_5), .B2(top_k_low_zero),
    .Y(applied_6));

  // ID REVISION 0x03
  NOR2x1_ASAP7_75t_L id_read_gate (.A(decode_n), .B(address_nonzero), .Y(id_read));
  AO22x1_ASAP7_75t_L prdata_8_gate (.A1(prdata_8_d), .A2(prdata_8_d), .B1(id_read), .B2(id_read),
    .Y(prdata_8_next));

  // SATURATED ON TOK_DATA[31]
  INVx1_ASAP7_75t_L tok_flag_gate (.A(tok_saturated_qn), .Y(tok_flag));

endmodule
