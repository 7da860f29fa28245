package wide_enable_pkg;

  localparam int MACROS = 3;

  // The core reset leaves follow rst_n through the two-flop synchronizer and two tree stages. The
  // pin check waits twice that long after rst_n rises, because it cannot see the leaves.
  localparam int QUIET_EDGES = 8;

  // MACRO AND GATE PINS
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] write_gate;      // u_wdata_gate enable: rst | write
  logic [MACROS-1:0] address_gate;    // u_addr_gate enable: rst | write | want
  logic              flight_gate;     // u_flight2_gate enable: rst | read_go one cycle back
  int                macro_probes [MACROS];
  int                write_probes [MACROS];
  int                address_probes [MACROS];
  int                flight_probes;

  // FACTOR BUFFER PORTS
  logic              buffer_rst;
  logic [MACROS-1:0] buffer_write;
  logic [MACROS-1:0] buffer_read;
  int                buffer_probes;

  function automatic string macro_name(int m);
    return m == 0 ? "u_half0_sram" : m == 1 ? "u_half1_sram" : "u_extra_sram";
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

endpackage

// PROBES
// The mutant and gate-level builds flatten sablefish and keep only its macro and cell instances, so
// the probes are bound by module and find their place from %m. The factor buffer probe is bound only
// where the RTL hierarchy stands.
module wide_enable_macro_probe (
  input logic ce
);
  import wide_enable_pkg::*;

  int slot = -1;

  initial begin
    for (int m = 0; m < MACROS; m++)
      if (contains($sformatf("%m"), {"u_buffer.", macro_name(m), ".u_macro"})) slot = m;
    if (slot >= 0) macro_probes[slot]++;
  end

  always @* if (slot >= 0) macro_ce[slot] = ce;

endmodule

module wide_enable_gate_probe (
  input logic enable
);
  import wide_enable_pkg::*;

  int kind = -1;                      // 0 write data, 1 address, 2 second read stage
  int slot = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int m = 0; m < MACROS; m++) begin
      if (contains(path, $sformatf("u_buffer.g_port[%0d].u_wdata_gate.", m))) begin
        kind = 0;
        slot = m;
      end
      if (contains(path, $sformatf("u_buffer.g_port[%0d].u_addr_gate.", m))) begin
        kind = 1;
        slot = m;
      end
    end
    if (contains(path, "u_buffer.u_flight2_gate.")) kind = 2;
    case (kind)
      0: write_probes[slot]++;
      1: address_probes[slot]++;
      2: flight_probes++;
      default: ;
    endcase
  end

  always @* begin
    case (kind)
      0: write_gate[slot] = enable;
      1: address_gate[slot] = enable;
      2: flight_gate = enable;
      default: ;
    endcase
  end

endmodule

module wide_enable_port_probe (
  input logic       rst,
  input logic       fill_go,
  input logic       fill_extra,
  input logic       fill_half,
  input logic       read_go,
  input logic [1:0] read_source
);
  import wide_enable_pkg::*;

  initial buffer_probes++;

  always @* begin
    buffer_rst      = rst;
    buffer_write[0] = fill_go & !fill_extra & !fill_half;
    buffer_write[1] = fill_go & !fill_extra & fill_half;
    buffer_write[2] = fill_go & fill_extra;
    for (int m = 0; m < MACROS; m++) buffer_read[m] = read_go & (read_source == 2'(m));
  end

endmodule

bind fakeram7_256x256 wide_enable_macro_probe u_enable_probe (.ce (ce_in));
bind ICGx1_ASAP7_75t_L wide_enable_gate_probe u_enable_probe (.enable (ENA));
bind sf_factor_buffer wide_enable_port_probe u_enable_probe (
  .rst         (rst),
  .fill_go     (fill_go),
  .fill_extra  (fill_extra),
  .fill_half   (fill_half),
  .read_go     (read_go),
  .read_source (read_source)
);

module wide_enable_tb;
  import wide_enable_pkg::*;

  sablefish_tb bench ();

  // Everything is sampled at the rising clk edge, before the design's flops load, and the testbench
  // drives its inputs at the falling edge.
  logic [MACROS-1:0] write_before;
  logic [MACROS-1:0] address_before;
  logic [MACROS-1:0] write_port_before;
  logic [MACROS-1:0] read_port_before;
  logic              rst_before;
  bit                reset_seen = 1'b0;
  bit                probes_seen = 1'b0;
  int                quiet_edges = 0;
  longint            edges = 0;
  longint            port_checks = 0;
  longint            pin_checks = 0;
  longint            ce_high [MACROS];
  longint            port_writes [MACROS];
  longint            port_reads [MACROS];

  function automatic string access_text(logic rst, logic [MACROS-1:0] write, logic [MACROS-1:0] read);
    string text;
    if (rst === 1'b1) return "reset";
    if ($isunknown({rst, write, read})) return $sformatf("unknown accesses (rst %b, fills %b, reads %b)", rst, write, read);
    text = "";
    for (int m = 0; m < MACROS; m++) begin
      if (write[m]) text = {text, text == "" ? "" : " and ", "a fill of ", macro_name(m)};
      if (read[m]) text = {text, text == "" ? "" : " and ", "a read of ", macro_name(m)};
    end
    return text == "" ? "no access" : text;
  endfunction

  // PROBE COUNT
  task automatic count_probes();
    for (int m = 0; m < MACROS; m++) begin
      if (macro_probes[m] != 1)
        bench.fail($sformatf("enable check: %0d probes on u_buffer.%s, expected 1", macro_probes[m], macro_name(m)));
      if (write_probes[m] != 1 || address_probes[m] != 1)
        bench.fail($sformatf("enable check: %0d write and %0d address gate probes on port %0d, expected 1 each",
                             write_probes[m], address_probes[m], m));
    end
    if (flight_probes != 1)
      bench.fail($sformatf("enable check: %0d probes on u_buffer.u_flight2_gate, expected 1", flight_probes));
    if (buffer_probes > 1)
      bench.fail($sformatf("enable check: %0d factor buffers, expected 1", buffer_probes));
    if (buffer_probes == 0)
      $display("enable check: sablefish is flat here, so only the gate enables give the accesses");
  endtask

  always @(posedge bench.clk) begin
    logic expected;
    edges++;
    if (!probes_seen) begin
      count_probes();
      probes_seen = 1'b1;
    end

    // PORT CHECK
    // From the first buffer reset on, ce must follow the accesses of the cycle before, and be low
    // after a cycle in reset.
    if (buffer_probes == 1) begin
      if (reset_seen) begin
        port_checks++;
        for (int m = 0; m < MACROS; m++) begin
          expected = rst_before ? 1'b0 : write_port_before[m] | read_port_before[m];
          if (macro_ce[m] !== expected || $isunknown(expected))
            bench.fail($sformatf("u_buffer.%s ce %b, expected %b after %s at the factor buffer ports", macro_name(m),
                                 macro_ce[m], expected, access_text(rst_before, write_port_before, read_port_before)));
        end
      end
      rst_before        = buffer_rst;
      write_port_before = buffer_write;
      read_port_before  = buffer_read;
      if (buffer_rst === 1'b1) reset_seen = 1'b1;
      for (int m = 0; m < MACROS; m++) begin
        if (buffer_rst === 1'b0 && buffer_write[m] === 1'b1) port_writes[m]++;
        if (buffer_rst === 1'b0 && buffer_read[m] === 1'b1) port_reads[m]++;
      end
    end

    // PIN CHECK
    // A write loads the write data bank and a read loads the address bank in its own cycle, and
    // read_go appears on the second read stage's gate one cycle later.
    if (quiet_edges >= QUIET_EDGES) begin
      pin_checks++;
      for (int m = 0; m < MACROS; m++) begin
        expected = write_before[m] | (address_before[m] & flight_gate);
        if (macro_ce[m] === 1'b1) ce_high[m]++;
        if (macro_ce[m] !== expected || $isunknown(expected))
          bench.fail($sformatf("u_buffer.%s ce %b, expected %b from the gate enables (write %b, address %b, read issued %b)",
                               macro_name(m), macro_ce[m], expected, write_before[m], address_before[m], flight_gate));
      end
    end
    write_before   = write_gate;
    address_before = address_gate;
    quiet_edges    = bench.rst_n === 1'b1 ? quiet_edges + 1 : 0;
  end

  // RESULT
  // The testbench ends the run, and its BENCH PASS must stay the last line, so this prints only on a
  // run that checked nothing, or when asked.
  final begin
    if (pin_checks == 0 || (buffer_probes == 1 && port_checks == 0)) begin
      $display("BENCH FAIL");
      $error("enable check: %0d cycles checked at the ports, %0d at the gate enables", port_checks, pin_checks);
    end
    if ($test$plusargs("enable_summary")) begin
      $display("ENABLE edges %0d port_checks %0d pin_checks %0d", edges, port_checks, pin_checks);
      for (int m = 0; m < MACROS; m++)
        $display("ENABLE %s ce_high %0d fills %0d reads %0d", macro_name(m), ce_high[m], port_writes[m], port_reads[m]);
    end
  end

endmodule
