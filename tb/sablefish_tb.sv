module sablefish_tb;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         logit_valid;
  logic         logit_ready;
  logic [63:0]  logit_data;
  logic         hvec_valid;
  logic         hvec_ready;
  logic [63:0]  hvec_data;
  logic [7:0]   hvec_scale;
  logic         wr_valid;
  logic         wr_ready;
  logic [255:0] wr_data;
  logic [7:0]   wr_scale;
  logic         wr_extra;
  logic [7:0]   wr_addr;
  logic         tok_valid;
  logic         tok_ready;
  logic [31:0]  tok_data;
  logic         pclk = 1'b0;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  sablefish dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .logit_valid (logit_valid),
    .logit_ready (logit_ready),
    .logit_data  (logit_data),
    .hvec_valid  (hvec_valid),
    .hvec_ready  (hvec_ready),
    .hvec_data   (hvec_data),
    .hvec_scale  (hvec_scale),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .wr_scale    (wr_scale),
    .wr_extra    (wr_extra),
    .wr_addr     (wr_addr),
    .tok_valid   (tok_valid),
    .tok_ready   (tok_ready),
    .tok_data    (tok_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_VOCAB  = 12'h010;
  localparam logic [11:0] ADDR_EXTRA  = 12'h014;
  localparam logic [11:0] ADDR_TEMP   = 12'h018;
  localparam logic [11:0] ADDR_TOPK   = 12'h01C;
  localparam logic [11:0] ADDR_SEED   = 12'h020;

  localparam logic [31:0] CASE_FORMAT = 32'h5346_0001;
  localparam int          PORT_CLOSE_EDGES = 3;   // ports closed from this edge after the pin falls
  localparam int          PORT_OPEN_EDGES = 5;    // no port open before this edge after the pin rises
  localparam int          ERROR_LIMIT = 8;
  localparam int          POLL_LIMIT = 400;       // STATUS reads before a poll gives up
  localparam int          APB_WAIT_LIMIT = 4000;  // pclk cycles an access may wait for pready

  // RUN SETTINGS
  string       test_name = "";
  string       case_path = "";
  string       case_dir = "";
  real         period_ns = 1.0;
  real         pclk_phase_ns = 2.3;
  int unsigned seed_arg = 0;
  bit          seed_given = 1'b0;
  int          sweep_kind = 0;                      // 1 core, 2 APB, 3 both
  int          reset_cycles = 0;                    // overrides the records' reset length when set

  // CASE DATA
  logic [31:0]  cfg_word [int];
  logic [31:0]  event_word [int];
  logic [31:0]  expect_word [int];
  logic [63:0]  logit_file [int];
  logic [263:0] factor_file [int];
  logic [71:0]  hvec_file [int];
  logic [263:0] xdata_file [int];
  int           beat_base [int];                    // first explicit beat of each record
  int           xdata_index [int];                  // explicit data line of each extra-row event
  int           token_total = 0;
  int           event_total = 0;
  int           expected_total = 0;
  int           explicit_records = 0;
  int           explicit_events = 0;
  int unsigned  pace_seed = 0;
  logic [31:0]  gap_word = '0;
  int unsigned  cycle_limit = 0;
  longint       timeout_cycles = 64'd2_000_000;
  bit           apb_checks = 1'b0;
  int           sorter_depth = 0;

  // RUN STATE
  int          errors = 0;
  bit          run_over = 1'b0;
  longint      core_cycle = 0;
  longint      pclk_cycle = 0;
  longint      release_cycle = 0;
  longint      timeout_base = 0;                    // the case's run length counts from here
  localparam longint SWEEP_LIMIT = 64'd1_000_000;
  realtime     last_clk_rise = 0;

  // STIMULUS GENERATOR
  function automatic logic [63:0] stim_init(logic [31:0] seed, int stream);
    logic [63:0] state;
    state = (({32'd0, seed} << 8) | 64'(stream)) * 64'h9E37_79B9_7F4A_7C15;
    if (state == 64'd0) state = 64'd1;
    return state;
  endfunction

  // Callers write the result back into the stream; an inout argument here was miscompiled by Verilator.
  function automatic logic [63:0] stim_next(logic [63:0] state);
    logic [63:0] next_state;
    next_state = state ^ (state << 13);
    next_state = next_state ^ (next_state >> 7);
    next_state = next_state ^ (next_state << 17);
    return next_state;
  endfunction

  // Mode is word 2 of a record: 0 shaped, 1 raw, 3 wide.
  function automatic logic [63:0] shape_logits(logic [63:0] value, logic [31:0] mode);
    logic [63:0] beat;
    logic [15:0] lane_bits;
    logic [7:0]  exponent;
    for (int lane = 0; lane < 4; lane++) begin
      lane_bits = value[16*lane +: 16];
      exponent = (mode == 32'd3 ? 8'd121 : 8'd118) + {4'd0, lane_bits[10:7]};
      beat[16*lane +: 16] = mode == 32'd1 ? lane_bits : {lane_bits[15], exponent, lane_bits[6:0]};
    end
    return beat;
  endfunction

  function automatic logic [7:0] stim_scale(logic [63:0] value, logic [31:0] mode);
    return mode == 32'd3 ? 8'd120 + {6'd0, value[1:0]} : 8'd116 + {5'd0, value[2:0]};
  endfunction

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("ERROR: %s: %s (cycle %0d, %0.3f ns)", test_name, message, core_cycle, $realtime / 1ns);
  endfunction

  task automatic finish_run();
    if (run_over) return;
    run_over = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d mismatches", test_name, errors);
    end
    $finish(0);
  endtask

  always @(posedge clk) if (errors >= ERROR_LIMIT) finish_run();

  // CASE RECORDS
  function automatic logic [31:0] rec(int t, int word);
    if (t < 0 || t >= token_total) return '0;
    return cfg_word[16 + 32 * t + word];
  endfunction

  function automatic int beats_of(int t);
    return int'(rec(t, 3));
  endfunction

  function automatic int timing_of(int t);
    return int'(rec(t, 5));
  endfunction

  // Word 2 of a record: 0 shaped, 1 raw, 2 explicit data from the files, 3 wide
  function automatic bit explicit_rec(int t);
    return rec(t, 2) == 32'd2;
  endfunction

  function automatic bit emitted(int t);
    return expect_word[2 * t][24];
  endfunction

  function automatic int event_rec(int i);
    return int'(event_word[4 * i]);
  endfunction

  function automatic int event_beat(int i);
    return int'(event_word[4 * i + 1]);
  endfunction

  function automatic logic [7:0] event_addr(int i);
    return event_word[4 * i + 2][7:0];
  endfunction

  function automatic bit explicit_event(int i);
    return event_word[4 * i + 3][0];
  endfunction

  function automatic int next_emitted(int t);
    while (t < token_total && !emitted(t)) t++;
    return t;
  endfunction

  task automatic load_case(output bit ok);
    int total_beats;
    string name;
    ok = 1'b0;

    name = {case_path, ".cfg.hex"};
    $readmemh(name, cfg_word);
    if (cfg_word.size() < 16) begin
      fail($sformatf("case file %s missing or short", name));
      return;
    end
    if (cfg_word[0] !== CASE_FORMAT) begin
      fail($sformatf("case format %h, expected %h", cfg_word[0], CASE_FORMAT));
      return;
    end
    sorter_depth = int'(cfg_word[1]);
    token_total = int'(cfg_word[2]);
    event_total = int'(cfg_word[4]);
    pace_seed = seed_given ? seed_arg : cfg_word[5];
    gap_word = cfg_word[6];
    cycle_limit = cfg_word[7];
    if (cfg_word[8] != 0) timeout_cycles = longint'(cfg_word[8]);
    apb_checks = cfg_word[9][0];
    if (cfg_word.size() != 16 + 32 * token_total) begin
      fail($sformatf("%s holds %0d words for %0d records", name, cfg_word.size(), token_total));
      return;
    end

    name = {case_path, ".expect.hex"};
    $readmemh(name, expect_word);
    if (expect_word.size() != 2 * token_total) begin
      fail($sformatf("%s holds %0d words for %0d records", name, expect_word.size(), token_total));
      return;
    end
    for (int t = 0; t < token_total; t++) if (emitted(t)) expected_total++;

    if (event_total > 0) begin
      name = {case_path, ".extra.hex"};
      $readmemh(name, event_word);
      if (event_word.size() != 4 * event_total) begin
        fail($sformatf("%s holds %0d words for %0d events", name, event_word.size(), event_total));
        return;
      end
    end

    // Explicit records and events take their data from the files in order; the others from the generator.
    total_beats = 0;
    for (int t = 0; t < token_total; t++) begin
      if (beats_of(t) < 1 || beats_of(t) > 32768 || rec(t, 2) > 3) begin
        fail($sformatf("record %0d: %0d beats, source %0d", t, beats_of(t), rec(t, 2)));
        return;
      end
      if (explicit_rec(t)) begin
        beat_base[t] = total_beats;
        total_beats += beats_of(t);
        explicit_records++;
      end
    end
    for (int i = 0; i < event_total; i++) begin
      if (explicit_event(i)) begin
        xdata_index[i] = explicit_events;
        explicit_events++;
      end
    end
    if (cfg_word[3] != 32'(explicit_records) || cfg_word[10] != 32'(explicit_events))
      $display("note: header counts %0d explicit records and %0d explicit events, the records and events give %0d and %0d",
               cfg_word[3], cfg_word[10], explicit_records, explicit_events);

    if (explicit_records > 0) begin
      name = {case_path, ".logit.hex"};
      $readmemh(name, logit_file);
      if (logit_file.size() != total_beats) fail($sformatf("%s holds %0d beats, records need %0d", name, logit_file.size(), total_beats));
      name = {case_path, ".factor.hex"};
      $readmemh(name, factor_file);
      if (factor_file.size() != total_beats) fail($sformatf("%s holds %0d beats, records need %0d", name, factor_file.size(), total_beats));
      name = {case_path, ".hvec.hex"};
      $readmemh(name, hvec_file);
      if (hvec_file.size() != explicit_records)
        fail($sformatf("%s holds %0d vectors for %0d records", name, hvec_file.size(), explicit_records));
    end
    if (explicit_events > 0) begin
      name = {case_path, ".xdata.hex"};
      $readmemh(name, xdata_file);
      if (xdata_file.size() != explicit_events)
        fail($sformatf("%s holds %0d beats for %0d events", name, xdata_file.size(), explicit_events));
    end
    if (errors != 0) return;

    $display("case %s: K %0d, %0d records (%0d emitted, %0d explicit), %0d extra events (%0d explicit), pacing seed %0d, gaps %h",
             test_name, sorter_depth, token_total, expected_total, explicit_records, event_total, explicit_events,
             pace_seed, gap_word);
    ok = 1'b1;
  endtask

  // CLOCKS
  // Keep every pclk edge off the clk grid so the two domains never share a time step.
  task automatic start_clocks();
    clk = 1'b0;
    pclk = 1'b0;
    pclk_phase_ns = 2.3 + 0.0371 * (seed_arg % 11);
    // verilator lint_off ZERODLY
    fork
      forever #(period_ns * 0.5ns) clk = ~clk;
      begin
        #(pclk_phase_ns * 1ns);
        forever #(5ns) pclk = ~pclk;
      end
    join_none
    // verilator lint_on ZERODLY
  endtask

  always @(posedge clk) begin
    core_cycle++;
    last_clk_rise = $realtime;
  end

  always @(posedge pclk) pclk_cycle++;

  // APB PROGRESS
  bit     tokens_open = 1'b0;             // start-up checks and sweeps are over
  bit     apb_factor_block = 1'b0;        // post-reset poll of the register file
  int     apb_done_upto = 0;              // sequences of records below this are over
  int     boundary_rec = -1;
  longint boundary_cycle = 0;

  // PROBE TOKEN
  // A sweep step ends with a token whose first 64 base entries have logits 1 + m/128 and whose
  // correction is 0 (hidden vector 0), so every key is (128 + m) << 5. Entries after them have
  // logit -1.0. The bench ranks the entries and draws the index itself with the sampler arithmetic.
  localparam int          PROBE_ENTRIES = 64;
  localparam logic [15:0] PROBE_FILLER = 16'hBF80;
  bit          case_sources_open = 1'b1;   // a sweep keeps the case sources idle until it ends
  bit          probe_mode = 1'b0;
  bit          probe_factor_ok = 1'b0;
  int          probe_beats = 16;
  int          probe_logit_left = 0;
  int          probe_factor_left = 0;
  int          probe_hvec_left = 0;
  int          probe_extra_left = 0;
  bit          probe_expect_valid = 1'b0;
  int          probe_expect = 0;
  logic [6:0]  probe_m [PROBE_ENTRIES];
  logic [15:0] probe_temp = 16'h1715;
  logic [31:0] probe_topk = 32'd64;
  int          probe_rank [PROBE_ENTRIES + 96];   // ranked entries, best first
  longint      probe_weight [96];
  int          probe_count = 0;
  longint      probe_total = 0;

  function automatic logic [63:0] probe_logits(int beat);
    logic [63:0] value;
    for (int lane = 0; lane < 4; lane++)
      value[16*lane +: 16] = beat < PROBE_ENTRIES / 4 ? {1'b0, 8'd127, probe_m[4*beat + lane]} : PROBE_FILLER;
    return value;
  endfunction

  function automatic int exp2_entry(int j);
    return $rtoi(32768.0 * $pow(2.0, -j / 64.0) + 0.5);
  endfunction

  function automatic int probe_key(int index);
    return index < PROBE_ENTRIES ? (128 + int'(probe_m[index])) << 5 : -4096;
  endfunction

  // Ranking and weights of the specification over the probe entries.
  task automatic probe_weigh();
    int     total;
    int     kept;
    int     top_k;
    int     swap;
    int     j;
    int     r;
    longint x;
    // Entries after the first PROBE_ENTRIES all rank below them, so 96 of them are enough.
    total = 4 * probe_beats < PROBE_ENTRIES + 96 ? 4 * probe_beats : PROBE_ENTRIES + 96;
    kept = total < sorter_depth ? total : sorter_depth;
    for (int i = 0; i < total; i++) probe_rank[i] = i;
    for (int i = 1; i < total; i++)
      for (int k = i; k > 0 && probe_key(probe_rank[k]) > probe_key(probe_rank[k - 1]); k--) begin
        swap = probe_rank[k];
        probe_rank[k] = probe_rank[k - 1];
        probe_rank[k - 1] = swap;
      end
    top_k = probe_topk[6:0] == 0 ? 1 : (int'(probe_topk[6:0]) > sorter_depth ? sorter_depth : int'(probe_topk[6:0]));
    probe_count = top_k < kept ? top_k : kept;
    probe_total = 0;
    for (int i = 0; i < probe_count; i++) begin
      x = longint'(probe_key(probe_rank[0]) - probe_key(probe_rank[i])) * longint'(probe_temp);
      j = int'((x >> 18) & 63);
      r = int'((x >> 8) & 1023);
      if ((x >> 24) >= 16) probe_weight[i] = 0;
      else probe_weight[i] = longint'(exp2_entry(j) - (((exp2_entry(j) - exp2_entry(j + 1)) * r) >> 10)) >> (x >> 24);
      probe_total += probe_weight[i];
    end
  endtask

  function automatic int probe_sample(logic [31:0] draw);
    longint threshold;
    longint running;
    if (probe_temp == 0) return probe_rank[0];
    threshold = (longint'(draw) * probe_total) >> 32;
    running = 0;
    for (int i = 0; i < probe_count; i++) begin
      running += probe_weight[i];
      if (running > threshold) return probe_rank[i];
    end
    return -1;
  endfunction

  // Generator output whose draw is exactly threshold.
  function automatic logic [31:0] draw_for(longint threshold);
    return 32'((((threshold << 32) + probe_total - 1) / probe_total));
  endfunction

  // State that the generator turns into draw: xorshift32 undone step by step.
  function automatic logic [31:0] seed_for(logic [31:0] draw);
    logic [31:0] state;
    state = draw;
    for (int i = 0; i < 7; i++) state = draw ^ (state << 5);
    draw = state;
    state = draw ^ (draw >> 17);
    draw = state;
    for (int i = 0; i < 3; i++) state = draw ^ (state << 13);
    return state;
  endfunction

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    logic [31:0] next_state;
    next_state = state ^ (state << 13);
    next_state = next_state ^ (next_state >> 17);
    next_state = next_state ^ (next_state << 5);
    return next_state;
  endfunction

  // Word 255 opens no group, and a case that scores it writes it first, so the extra-row beat
  // ahead of each probe leaves the cases unchanged.
  task automatic probe_refill();
    probe_logit_left = probe_beats;
    probe_factor_left = probe_beats;
    probe_hvec_left = 1;
    probe_extra_left = 1;
  endtask

  // RESET PINS
  int  core_edges_low = 0;         // rising clk edges since rst_n fell
  int  core_edges_high = 0;        // rising clk edges since rst_n rose
  int  core_reset_length = 8;
  int  core_reset_count = 0;       // falls of rst_n, power-up included
  longint  core_fall_cycle = 0;
  realtime core_fall_time = 0;
  realtime core_rise_time = 0;
  bit  core_reopened = 1'b0;       // a core port has opened since the last rise
  bit [2:0] port_seen = '0;        // logit, hvec and write port seen open since the last rise
  int  restart_rec = 0;            // record the sources restart at after rst_n

  int  apb_edges_low = 0;
  int  apb_edges_high = 0;
  int  apb_reset_length = 8;
  int  apb_reset_count = 0;
  bit  apb_reopened = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) core_edges_low++;
    else core_edges_high++;
  end

  always @(posedge pclk) begin
    if (!presetn) apb_edges_low++;
    else apb_edges_high++;
  end

  function automatic bit core_window();
    return (!rst_n && core_edges_low >= PORT_CLOSE_EDGES) || (rst_n && core_edges_high < PORT_OPEN_EDGES);
  endfunction

  function automatic bit core_restarting();
    return !rst_n || !core_reopened;
  endfunction

  function automatic bit core_accepting();
    return rst_n && core_edges_high >= PORT_OPEN_EDGES;
  endfunction

  // Pins fall at a clk falling edge; presetn is released on its own clock.
  task automatic drop_core_pin(int length, int restart_at);
    rst_n = 1'b0;
    core_fall_cycle = core_cycle;
    core_fall_time = $realtime;
    core_edges_low = 0;
    core_reset_length = length;
    core_reopened = 1'b0;
    port_seen = '0;
    core_reset_count++;
    restart_rec = restart_at;
    restart_sources(restart_at);
  endtask

  // The next first factor beat waits for the post-reset poll, so it is held from the pin fall on.
  task automatic drop_apb_pin(int length);
    presetn = 1'b0;
    apb_factor_block = 1'b1;
    apb_edges_low = 0;
    apb_reset_length = length;
    apb_reopened = 1'b0;
    apb_reset_count++;
  endtask

  // PACING
  logic [63:0] pace_logit = '0;
  logic [63:0] pace_hvec = '0;
  logic [63:0] pace_write = '0;
  logic [63:0] pace_tok = '0;
  bit          idle_logit = 1'b0;
  bit          idle_hvec = 1'b0;
  bit          idle_write = 1'b0;
  bit          idle_tok = 1'b0;

  task automatic pace_draws();
    pace_logit = stim_next(pace_logit);
    pace_hvec = stim_next(pace_hvec);
    pace_write = stim_next(pace_write);
    pace_tok = stim_next(pace_tok);
    idle_logit = pace_logit[7:0] < gap_word[7:0];
    idle_hvec = pace_hvec[7:0] < gap_word[15:8];
    idle_write = pace_write[7:0] < gap_word[23:16];
    idle_tok = pace_tok[7:0] < gap_word[31:24];
  endtask


  // LOGIT SOURCE
  int          logit_rec = 0;
  int          logit_beat = 0;
  bit          logit_loaded = 1'b0;
  logic [63:0] logit_beat_data = '0;
  logic [63:0] logit_stream = '0;
  longint      logit_taken = 0;

  task automatic logit_prepare();
    if (logit_loaded || logit_rec >= token_total) return;
    if (logit_beat == 0 && rec(logit_rec, 0)[0]) logit_stream = stim_init(rec(logit_rec, 1), 1);
    if (explicit_rec(logit_rec)) begin
      logit_beat_data = logit_file[beat_base[logit_rec] + logit_beat];
    end else begin
      logit_stream = stim_next(logit_stream);
      logit_beat_data = shape_logits(logit_stream, rec(logit_rec, 2));
    end
    logit_loaded = 1'b1;
  endtask

  // HIDDEN VECTOR SOURCE
  int          hvec_rec = 0;
  bit          hvec_loaded = 1'b0;
  logic [71:0] hvec_beat_data = '0;
  logic [63:0] hvec_stream = '0;

  function automatic int beat_base_hvec(int t);
    int index;
    index = 0;
    for (int earlier = 0; earlier < t; earlier++) if (explicit_rec(earlier)) index++;
    return index;
  endfunction

  task automatic hvec_prepare();
    logic [63:0] value;
    if (hvec_loaded || hvec_rec >= token_total) return;
    if (rec(hvec_rec, 0)[0]) hvec_stream = stim_init(rec(hvec_rec, 1), 3);
    if (explicit_rec(hvec_rec)) begin
      hvec_beat_data = hvec_file[beat_base_hvec(hvec_rec)];
    end else begin
      hvec_stream = stim_next(hvec_stream);
      value = hvec_stream;
      hvec_stream = stim_next(hvec_stream);
      hvec_beat_data = {stim_scale(hvec_stream, rec(hvec_rec, 2)), value};
    end
    hvec_loaded = 1'b1;
  endtask

  // WRITE SOURCE
  int           wr_rec = 0;               // record of the factor beats
  int           wr_beat = 0;              // factor beats of wr_rec accepted
  int           event_next = 0;           // next extra-row event in file order
  bit           wr_loaded = 1'b0;
  bit           wr_loaded_extra = 1'b0;
  logic [255:0] wr_beat_data = '0;
  logic [7:0]   wr_beat_scale = '0;
  logic [7:0]   wr_beat_addr = '0;
  logic [63:0]  factor_stream = '0;
  logic [63:0]  extra_stream = '0;
  int           wr_entered = -1;          // record whose streams were started

  task automatic wr_enter(int t);
    if (wr_entered == t) return;
    wr_entered = t;
    if (t < token_total && rec(t, 0)[0]) begin
      factor_stream = stim_init(rec(t, 1), 2);
      extra_stream = stim_init(rec(t, 1), 4);
    end
  endtask

  function automatic bit factor_done_before(int t);
    if (t <= 0) return 1'b1;
    return wr_rec >= t || (wr_rec == t - 1 && wr_beat >= beats_of(t - 1));
  endfunction

  function automatic bit first_factor_taken(int t);
    return wr_rec > t || (wr_rec == t && wr_beat >= 1);
  endfunction

  function automatic bit factor_start_allowed(int t);
    if (!tokens_open || apb_factor_block) return 1'b0;
    case (timing_of(t))
      1: return apb_done_upto > t;
      3: return apb_done_upto >= t && boundary_rec == t && core_cycle - boundary_cycle >= longint'(rec(t, 12));
      default: return apb_done_upto >= t;
    endcase
  endfunction

  // Picks the next write beat: events due at this point first, then the next factor beat.
  task automatic wr_prepare();
    logic [7:0]  address;
    int          base;
    if (wr_loaded) return;
    forever begin
      wr_enter(wr_rec);
      while (event_next < event_total && event_rec(event_next) < wr_rec) event_next++;
      if (event_next < event_total && event_rec(event_next) == wr_rec && event_beat(event_next) <= wr_beat) begin
        address = event_addr(event_next);
        if (explicit_event(event_next)) begin
          {wr_beat_scale, wr_beat_data} = xdata_file[xdata_index[event_next]];
        end else begin
          for (int row = 0; row < 4; row++) begin
            extra_stream = stim_next(extra_stream);
            wr_beat_data[64*row +: 64] = extra_stream;
          end
          wr_beat_scale = '0;
          if (address[2:0] == 3'd0) begin
            extra_stream = stim_next(extra_stream);
            wr_beat_scale = stim_scale(extra_stream, 32'd0);
          end
        end
        wr_beat_addr = address;
        wr_loaded_extra = 1'b1;
        wr_loaded = 1'b1;
        return;
      end
      if (wr_rec >= token_total) return;
      if (wr_beat < beats_of(wr_rec)) begin
        if (wr_beat == 0 && !factor_start_allowed(wr_rec)) return;
        if (explicit_rec(wr_rec)) begin
          base = beat_base[wr_rec];
          {wr_beat_scale, wr_beat_data} = factor_file[base + wr_beat];
        end else begin
          for (int row = 0; row < 4; row++) begin
            factor_stream = stim_next(factor_stream);
            wr_beat_data[64*row +: 64] = factor_stream;
          end
          wr_beat_scale = '0;
          if (wr_beat % 8 == 0) begin
            factor_stream = stim_next(factor_stream);
            wr_beat_scale = stim_scale(factor_stream, rec(wr_rec, 2));
          end
        end
        wr_beat_addr = ~wr_beat[7:0];
        wr_loaded_extra = 1'b0;
        wr_loaded = 1'b1;
        return;
      end
      wr_rec++;
      wr_beat = 0;
    end
  endtask

  // Every source goes back to the start of record t, after a core reset lost what it had offered.
  task automatic restart_sources(int t);
    logit_rec = t;
    logit_beat = 0;
    logit_loaded = 1'b0;
    hvec_rec = t;
    hvec_loaded = 1'b0;
    wr_rec = t;
    wr_beat = 0;
    wr_loaded = 1'b0;
    wr_entered = -1;
    event_next = 0;
    while (event_next < event_total && event_rec(event_next) < t) event_next++;
    if (t < token_total && !rec(t, 0)[0]) fail($sformatf("record %0d follows a core reset without reinit", t));
    if (probe_mode) probe_refill();
  endtask

  // TOKEN SINK
  int          expect_rec = 0;            // record of the next token due
  longint      tokens_since_reset = 0;
  longint      tokens_taken = 0;
  longint      token_cycle [2];
  longint      last_token_cycle = 0;
  int          hold_left = 0;
  bit          tok_prev_valid = 1'b0;
  bit          tok_prev_taken = 1'b0;
  logic [31:0] tok_prev_data = '0;
  bit          tok_waiting = 1'b0;        // tok_valid is up and not yet taken
  longint      logit_at_tok_rise = 0;
  bit          sink_done = 1'b0;

  task automatic sink_check(logic [31:0] data);
    logic [31:0] first;
    logic [31:0] second;
    if (expect_rec >= token_total) begin
      fail($sformatf("extra token %0d emitted after the last expected one", data[17:0]));
      return;
    end
    first = expect_word[2 * expect_rec];
    second = expect_word[2 * expect_rec + 1];
    if (data[17:0] == first[17:0]) begin
      $display("token %0d (record %0d): %0d at cycle %0d", tokens_taken, expect_rec, data[17:0], core_cycle);
    end else if (second[24] && data[17:0] == second[17:0]) begin
      $display("token %0d (record %0d): %0d (alternative) at cycle %0d", tokens_taken, expect_rec, data[17:0], core_cycle);
    end else if (second[24]) begin
      fail($sformatf("token %0d (record %0d): expected %0d or %0d, got %0d", tokens_taken, expect_rec,
                     first[17:0], second[17:0], data[17:0]));
    end else begin
      fail($sformatf("token %0d (record %0d): expected %0d, got %0d", tokens_taken, expect_rec, first[17:0], data[17:0]));
    end
    if (data[31:18] != 0) fail($sformatf("tok_data[31:18] = %h", data[31:18]));
    if (tokens_taken < 2) token_cycle[int'(tokens_taken)] = core_cycle;
    tokens_taken++;
    tokens_since_reset++;
    last_token_cycle = core_cycle;
    expect_rec = next_emitted(expect_rec + 1);
  endtask

  task automatic probe_check(logic [31:0] data);
    if (!probe_expect_valid) begin
      fail($sformatf("probe token %0d before its configuration was written", data[17:0]));
    end else if (data !== 32'(probe_expect)) begin
      fail($sformatf("probe token: expected %0d, got %0d", probe_expect, data));
    end
    probe_expect_valid = 1'b0;
    tokens_since_reset++;
  endtask

  // CORE RESET TRIGGER
  int     reset_next = 0;                 // next record to look at for a reset
  int     sweep_fire_kind = 0;            // armed by the sweep, fires at sweep_fire_cycle
  longint sweep_fire_cycle = 0;
  int     sweep_fire_length = 8;
  bit     sweep_hold_factor = 1'b0;       // keep the probe's factor beats back after the fire
  bit     tok_held = 1'b0;                // tok_ready stays 0 until tok_release_cycle
  longint tok_release_cycle = 0;

  function automatic bit resets_pending();
    for (int t = reset_next; t < token_total; t++) if (rec(t, 14) != 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic reset_trigger();
    int kind;
    int t;
    int length;
    if (sweep_fire_kind != 0 && core_cycle >= sweep_fire_cycle) begin
      kind = sweep_fire_kind;
      sweep_fire_kind = 0;
      probe_mode = 1'b1;
      probe_factor_ok = kind == 1 && !sweep_hold_factor;
      probe_refill();
      if (kind[0]) drop_core_pin(sweep_fire_length, 0);
      if (kind[1]) drop_apb_pin(sweep_fire_length);
      return;
    end
    while (reset_next < token_total && rec(reset_next, 14) == 0) reset_next++;
    if (reset_next >= token_total) return;
    t = reset_next;
    if (!rst_n || !presetn) return;
    if (expect_rec < t) return;
    if (!(wr_rec > t || (wr_rec == t && wr_beat >= int'(rec(t, 15))))) return;
    kind = int'(rec(t, 14));
    length = reset_cycles != 0 ? reset_cycles : int'(rec(t, 16));
    $display("record %0d: reset %0d for %0d cycles at cycle %0d, %0d factor beats taken", t, kind,
             length, core_cycle, wr_rec > t ? beats_of(t) : wr_beat);
    reset_next = t + 1;
    if (kind[0]) begin
      for (int skipped = expect_rec; skipped <= t && skipped < token_total; skipped++)
        if (emitted(skipped)) fail($sformatf("record %0d is expected on tok but a core reset drops it", skipped));
      drop_core_pin(length, t + 1);
    end
    if (kind[1]) drop_apb_pin(length);
  endtask

  // CORE CYCLE
  // Every core-side check and drive happens at the falling clk edge: the outputs are settled,
  // and the inputs driven here are sampled by the next rising edge.
  logic [3:0] core_outputs;

  always @(negedge clk) begin
    if (!run_over) core_step();
  end

  task automatic core_step();
    bit logit_take;
    bit hvec_take;
    bit wr_take;
    bit tok_take;
    int bound;

    core_outputs = {logit_ready, hvec_ready, wr_ready, tok_valid};

    // X and Z after the first reset has acted
    if (core_cycle >= 5 && $isunknown(core_outputs))
      fail($sformatf("core control output unknown: logit_ready %b hvec_ready %b wr_ready %b tok_valid %b",
                     logit_ready, hvec_ready, wr_ready, tok_valid));
    if (core_cycle >= 5 && tok_valid === 1'b1 && $isunknown(tok_data)) fail("tok_data unknown while tok_valid");

    // port window around rst_n
    if (core_window() && core_outputs != 4'd0) begin
      if (!rst_n)
        fail($sformatf("core port open %0d edges after rst_n fell: ready %b%b%b tok_valid %b", core_edges_low,
                       logit_ready, hvec_ready, wr_ready, tok_valid));
      else
        fail($sformatf("core port open %0d edges after rst_n rose: ready %b%b%b tok_valid %b", core_edges_high,
                       logit_ready, hvec_ready, wr_ready, tok_valid));
    end
    if (rst_n && !core_reopened && core_edges_high >= PORT_OPEN_EDGES && (logit_ready || hvec_ready || wr_ready)) begin
      core_reopened = 1'b1;
      if (release_cycle == 0) release_cycle = core_cycle;
      $display("core ports open %0d edges after rst_n rose, cycle %0d", core_edges_high, core_cycle);
    end
    if (rst_n && !core_reopened && core_edges_high > 5000) begin
      fail("core ports still closed 5000 cycles after rst_n rose");
      finish_run();
    end

    // token hold rule
    if (tok_prev_valid && !tok_prev_taken && !core_restarting()) begin
      if (tok_valid !== 1'b1) fail("tok_valid fell before the transfer");
      else if (tok_data !== tok_prev_data)
        fail($sformatf("tok_data changed from %0d to %0d before the transfer", tok_prev_data, tok_data));
    end
    if (tok_valid === 1'b1 && !tok_waiting && !core_restarting()) begin
      tok_waiting = 1'b1;
      logit_at_tok_rise = logit_taken;
    end
    if (tok_waiting) begin
      bound = 0;
      for (int t = expect_rec + 1; t <= expect_rec + 2 && t < token_total; t++) bound += beats_of(t);
      if (logit_taken - logit_at_tok_rise > longint'(bound))
        fail($sformatf("%0d logit beats taken while token of record %0d waits, limit %0d",
                       logit_taken - logit_at_tok_rise, expect_rec, bound));
    end

    // pins
    if (!rst_n && core_edges_low >= core_reset_length) begin
      rst_n = 1'b1;
      core_rise_time = $realtime;
      core_edges_high = 0;
    end
    if (!run_over && tokens_open) reset_trigger();
    else if (sweep_fire_kind != 0) reset_trigger();
    if (core_restarting()) begin
      hold_left = 0;
      tok_waiting = 1'b0;
      if (!rst_n) begin
        tokens_since_reset = 0;
        expect_rec = next_emitted(restart_rec);
      end
    end

    // logit source
    pace_draws();
    if (case_sources_open && !probe_mode) logit_prepare();
    logit_take = 1'b0;
    if (probe_mode) begin
      logit_valid = probe_logit_left > 0;
      logit_data = logit_valid ? probe_logits(probe_beats - probe_logit_left) : '1;
      if (logit_valid && logit_ready === 1'b1 && core_accepting()) probe_logit_left--;
    end else if (logit_loaded && case_sources_open && (!port_seen[0] || !idle_logit)) begin
      logit_valid = 1'b1;
      logit_data = logit_beat_data;
      logit_take = logit_ready === 1'b1 && core_accepting();
    end else begin
      logit_valid = 1'b0;
      logit_data = ~logit_beat_data;
    end
    if (logit_take) begin
      if (rec(logit_rec, 17) != 32'hFFFF_FFFF && logit_beat == int'(rec(logit_rec, 17)))
        hold_left = int'(rec(logit_rec, 18));
      logit_taken++;
      logit_loaded = 1'b0;
      logit_beat++;
      if (logit_beat >= beats_of(logit_rec)) begin
        logit_rec++;
        logit_beat = 0;
      end
    end

    // hidden vector source
    if (case_sources_open && !probe_mode) hvec_prepare();
    hvec_take = 1'b0;
    if (probe_mode) begin
      hvec_valid = probe_hvec_left > 0;
      {hvec_scale, hvec_data} = hvec_valid ? {8'd127, 64'd0} : {8'd0, 64'hFFFF_FFFF_FFFF_FFFF};
      if (hvec_valid && hvec_ready === 1'b1 && core_accepting()) probe_hvec_left--;
    end else if (hvec_loaded && case_sources_open && (timing_of(hvec_rec) != 2 || apb_done_upto > hvec_rec)
        && (!port_seen[1] || !idle_hvec)) begin
      hvec_valid = 1'b1;
      {hvec_scale, hvec_data} = hvec_beat_data;
      hvec_take = hvec_ready === 1'b1 && core_accepting();
    end else begin
      hvec_valid = 1'b0;
      {hvec_scale, hvec_data} = ~hvec_beat_data;
    end
    if (hvec_take) begin
      hvec_loaded = 1'b0;
      hvec_rec++;
    end

    // write source
    if (case_sources_open && !probe_mode) wr_prepare();
    wr_take = 1'b0;
    if (probe_mode && probe_extra_left > 0) begin
      wr_valid = 1'b1;
      wr_data = {4{pace_write}};
      wr_scale = 8'd0;
      wr_extra = 1'b1;
      wr_addr = 8'd255;
      if (wr_ready === 1'b1 && core_accepting()) probe_extra_left--;
    end else if (probe_mode) begin
      wr_valid = probe_factor_ok && probe_factor_left > 0;
      wr_data = wr_valid ? '0 : '1;
      wr_scale = 8'd127;
      wr_extra = 1'b0;
      wr_addr = 8'hA5;
      if (wr_valid && wr_ready === 1'b1 && core_accepting()) probe_factor_left--;
    end else if (wr_loaded && case_sources_open && (!port_seen[2] || !idle_write)) begin
      wr_valid = 1'b1;
      wr_data = wr_beat_data;
      wr_scale = wr_beat_scale;
      wr_extra = wr_loaded_extra;
      wr_addr = wr_beat_addr;
      wr_take = wr_ready === 1'b1 && core_accepting();
    end else begin
      wr_valid = 1'b0;
      wr_data = ~wr_beat_data;
      wr_scale = ~wr_beat_scale;
      wr_extra = ~wr_loaded_extra;
      wr_addr = ~wr_beat_addr;
    end
    if (wr_take) begin
      wr_loaded = 1'b0;
      if (wr_loaded_extra) begin
        event_next++;
      end else begin
        wr_beat++;
      end
    end

    // Sources offer without idle cycles until their port has been seen open after a reset.
    if (core_accepting()) port_seen = port_seen | {wr_ready === 1'b1, hvec_ready === 1'b1, logit_ready === 1'b1};

    // token sink
    tok_take = 1'b0;
    if (hold_left > 0) begin
      hold_left--;
      tok_ready = 1'b0;
    end else begin
      tok_ready = !idle_tok;
    end
    if (tok_held && core_cycle < tok_release_cycle) tok_ready = 1'b0;
    // Outputs are not judged before the power-up reset has closed the ports.
    if (tok_valid === 1'b1 && tok_ready && core_reset_count == 1 && !rst_n && core_edges_low < PORT_CLOSE_EDGES) begin
      tok_take = 1'b1;
    end else if (tok_valid === 1'b1 && tok_ready) begin
      tok_take = 1'b1;
      if (core_restarting()) fail($sformatf("token %0d taken while rst_n resets the core", tok_data[17:0]));
      else if (probe_mode) probe_check(tok_data);
      else sink_check(tok_data);
      tok_waiting = 1'b0;
    end
    tok_prev_valid = tok_valid === 1'b1;
    tok_prev_taken = tok_take;
    tok_prev_data = tok_data;

    if (!sink_done && expect_rec >= token_total && tokens_open && !resets_pending() && !core_restarting() && presetn)
      sink_done = 1'b1;

    if (case_sources_open ? core_cycle - timeout_base >= timeout_cycles : core_cycle >= SWEEP_LIMIT) begin
      fail($sformatf("timeout after %0d cycles: %0d of %0d tokens, logit record %0d beat %0d, write record %0d beat %0d, hvec record %0d, APB record %0d",
                     core_cycle, tokens_taken, expected_total, logit_rec, logit_beat, wr_rec, wr_beat, hvec_rec, apb_done_upto));
      finish_run();
    end
  endtask

  // Ready and valid outputs come from registers, so they change only just after a rising clk edge.
  always @(logit_ready or hvec_ready or wr_ready or tok_valid) begin
    if (core_cycle >= 5 && !run_over && (clk !== 1'b1 || $realtime != last_clk_rise))
      fail($sformatf("core ready or valid changed away from a rising clk edge: %b%b%b %b",
                     logit_ready, hvec_ready, wr_ready, tok_valid));
  end

  // APB MONITOR
  bit apb_waiting_prev = 1'b0;

  always @(negedge pclk) begin
    if (!run_over) begin
      if (pclk_cycle >= 5 && $isunknown({pready, pslverr}))
        fail($sformatf("APB control output unknown: pready %b pslverr %b", pready, pslverr));
      if (!presetn && apb_edges_low >= PORT_CLOSE_EDGES && pready !== 1'b0)
        fail($sformatf("pready %b %0d pclk edges after presetn fell", pready, apb_edges_low));
      if (presetn && !apb_reopened && apb_edges_high < PORT_OPEN_EDGES && pready !== 1'b0)
        fail($sformatf("pready %b %0d pclk edges after presetn rose", pready, apb_edges_high));
      if (presetn && !apb_reopened && apb_edges_high >= PORT_OPEN_EDGES && pready === 1'b1) begin
        apb_reopened = 1'b1;
        $display("APB port open %0d pclk edges after presetn rose, cycle %0d", apb_edges_high, core_cycle);
        if (apb_waiting_prev && apb_edges_high != PORT_OPEN_EDGES)
          fail($sformatf("access pending across presetn completed %0d pclk edges after the rise, expected %0d",
                         apb_edges_high, PORT_OPEN_EDGES));
      end
      apb_waiting_prev = psel === 1'b1 && penable === 1'b1;
      if (!presetn && apb_edges_low >= apb_reset_length) begin
        presetn = 1'b1;
        apb_edges_high = 0;
      end
    end
  end

  // APB BUS
  // Inputs change 1 ns after a rising pclk edge and pready is sampled at the falling edge.
  int          apb_access_count = 0;
  realtime     bus_free_at = -1.0;        // a transfer called at this time follows the last one back to back

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] read_value, output logic error, output bit completed);
    int  reset_at_start;
    int  waited;
    bit  open_at_start;
    reset_at_start = apb_reset_count;
    open_at_start = presetn && apb_reopened;
    waited = 0;
    read_value = '0;
    error = 1'b0;
    completed = 1'b0;

    if ($realtime != bus_free_at) begin
      @(posedge pclk);
      #(1ns);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? value : ~value;
    @(posedge pclk);
    #(1ns);
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_reset_count != reset_at_start) begin
        @(posedge pclk);
        #(1ns);
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      if (pready === 1'b1) break;
      if (open_at_start && presetn) fail($sformatf("APB wait state on %s of %h", write ? "write" : "read", address));
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
        finish_run();
      end
      @(posedge pclk);
      #(1ns);
    end
    read_value = prdata;
    error = pslverr;
    if (!write && !error && $isunknown(read_value)) fail($sformatf("prdata unknown on read of %h", address));
    @(posedge pclk);
    #(1ns);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = ~address;
    pwdata = ~value;
    completed = 1'b1;
    apb_access_count++;
    bus_free_at = $realtime;
  endtask

  // REGISTER FILE SHADOW
  logic [31:0] shadow_vocab;
  logic [31:0] shadow_extra;
  logic [31:0] shadow_temp;
  logic [31:0] shadow_topk;
  logic [31:0] shadow_seed;

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_VOCAB: return 32'h0003_FFFC;
      ADDR_EXTRA: return 32'h0000_07FC;
      ADDR_TEMP:  return 32'h0000_FFFF;
      ADDR_TOPK:  return 32'h0000_007F;
      ADDR_SEED:  return 32'hFFFF_FFFF;
      default:    return 32'h0;
    endcase
  endfunction

  task automatic shadow_reset();
    shadow_vocab = 32'h0002_0000;
    shadow_extra = 32'h0;
    shadow_temp = 32'h0000_1715;
    shadow_topk = 32'(sorter_depth);
    shadow_seed = 32'h0;
  endtask

  function automatic logic [31:0] shadow_of(logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_ID:    return {24'h5346_01, 8'(sorter_depth)};
      ADDR_VOCAB: return shadow_vocab;
      ADDR_EXTRA: return shadow_extra;
      ADDR_TEMP:  return shadow_temp;
      ADDR_TOPK:  return shadow_topk;
      ADDR_SEED:  return shadow_seed;
      default:    return 32'h0;
    endcase
  endfunction

  task automatic shadow_write(logic [11:0] address, logic [31:0] value);
    case ({address[11:2], 2'b00})
      ADDR_VOCAB: shadow_vocab = value & field_mask(address);
      ADDR_EXTRA: shadow_extra = value & field_mask(address);
      ADDR_TEMP:  shadow_temp = value & field_mask(address);
      ADDR_TOPK:  shadow_topk = value & field_mask(address);
      ADDR_SEED:  shadow_seed = value & field_mask(address);
      default: ;
    endcase
  endtask

  // APB SEQUENCES
  int          apb_core_resets_seen = 1;   // the power-up reset counts as seen
  int          apb_resets_seen = 1;
  logic [31:0] last_status = '0;

  function automatic bit apb_interrupted(int core_resets, int apb_resets);
    return core_reset_count != core_resets || apb_reset_count != apb_resets;
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] value, bit expect_error, output bit completed);
    logic [31:0] read_value;
    logic        error;
    apb_transfer(1'b1, address, value, read_value, error, completed);
    if (!completed) return;
    if (error !== expect_error)
      fail($sformatf("write of %h to %h: pslverr %b, expected %b", value, address, error, expect_error));
    if (!error) shadow_write(address, value);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value, output logic error, output bit completed);
    apb_transfer(1'b0, address, '0, value, error, completed);
  endtask

  task automatic apb_read_check(logic [11:0] address, logic [31:0] expected, bit expect_error, output bit completed);
    logic [31:0] value;
    logic        error;
    apb_read(address, value, error, completed);
    if (!completed) return;
    if (error !== expect_error || value !== expected)
      fail($sformatf("read of %h: %h pslverr %b, expected %h pslverr %b", address, value, error, expected, expect_error));
  endtask

  task automatic apb_read_shadow(logic [11:0] address, output bit completed);
    apb_read_check(address, shadow_of(address), 1'b0, completed);
  endtask

  task automatic apb_status(output logic [31:0] value, output bit completed);
    logic error;
    apb_read(ADDR_STATUS, value, error, completed);
    if (!completed) return;
    last_status = value;
    if ($test$plusargs("trace_status")) $display("TRACE STATUS %h at cycle %0d", value, core_cycle);
    if (error !== 1'b0) fail("read of STATUS: pslverr");
    if (value[15:2] != 0) fail($sformatf("STATUS reserved bits set: %h", value));
  endtask

  // Reads STATUS until PENDING is 0, and CORE_READY is 1 when asked.
  task automatic apb_poll(bit want_core_ready, output bit completed);
    logic [31:0] value;
    int core_resets;
    int apb_resets;
    core_resets = core_reset_count;
    apb_resets = apb_reset_count;
    completed = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      apb_status(value, completed);
      if (!completed || apb_interrupted(core_resets, apb_resets)) begin
        completed = 1'b0;
        return;
      end
      if (!value[0] && (!want_core_ready || value[1])) return;
    end
    fail($sformatf("STATUS stuck at %h after %0d reads", value, POLL_LIMIT));
    finish_run();
  endtask

  task automatic wait_core_open();
    while (!core_reopened || !rst_n) @(negedge pclk);
  endtask

  // After a reset the bus waits for pready, then for the register file and the core to settle.
  task automatic apb_recover();
    logic [31:0] value;
    bit completed;
    bit apb_hit;
    bit core_hit;
    bit across;
    bit registers_due;
    registers_due = 1'b0;
    forever begin
      apb_hit = apb_reset_count != apb_resets_seen;
      core_hit = core_reset_count != apb_core_resets_seen;
      if (!apb_hit && !core_hit) return;
      apb_resets_seen = apb_reset_count;
      apb_core_resets_seen = core_reset_count;
      if (apb_hit) begin
        apb_factor_block = 1'b1;
        registers_due = 1'b1;
        shadow_reset();
        while (!presetn && apb_edges_low < PORT_CLOSE_EDGES) @(negedge pclk);
        across = !presetn;
        apb_status(value, completed);
        if (!completed) continue;
        if (across && value[0] !== 1'b1) fail($sformatf("STATUS %h at the first access after presetn, PENDING expected", value));
      end
      if (core_hit) begin
        apb_done_upto = restart_rec > apb_done_upto ? restart_rec : apb_done_upto;
        wait_core_open();
      end
      apb_poll(core_hit, completed);
      if (!completed) continue;
      if (registers_due) begin
        apb_read_shadow(ADDR_VOCAB, completed);
        apb_read_shadow(ADDR_EXTRA, completed);
        apb_read_shadow(ADDR_TEMP, completed);
        apb_read_shadow(ADDR_TOPK, completed);
        apb_read_shadow(ADDR_SEED, completed);
        if (!completed) continue;
        registers_due = 1'b0;
      end
      if (apb_reset_count == apb_resets_seen && core_reset_count == apb_core_resets_seen) begin
        apb_factor_block = 1'b0;
        return;
      end
    end
  endtask

  // Record t's register writes, APPLY, pending probe and poll.
  task automatic run_record(int t);
    logic [11:0] addresses [5];
    logic [31:0] writes;
    bit completed;
    int core_resets;
    int apb_resets;
    logic [31:0] probe;
    logic [31:0] old_temp;
    addresses = '{ADDR_VOCAB, ADDR_EXTRA, ADDR_TEMP, ADDR_TOPK, ADDR_SEED};
    writes = rec(t, 6);
    probe = rec(t, 13);
    core_resets = core_reset_count;
    apb_resets = apb_reset_count;
    $display("record %0d: APB timing %0d, writes %h at cycle %0d", t, timing_of(t), writes, core_cycle);
    for (int index = 0; index < 5; index++) begin
      if (writes[index]) begin
        apb_write(addresses[index], rec(t, 7 + index), 1'b0, completed);
        if (apb_interrupted(core_resets, apb_resets)) return;
        apb_read_shadow(addresses[index], completed);
        if (apb_interrupted(core_resets, apb_resets)) return;
      end
    end
    if (writes[8]) begin
      apb_write(ADDR_CTRL, 32'h1, 1'b0, completed);
      if (apb_interrupted(core_resets, apb_resets)) return;
      if (timing_of(t) == 3) begin
        boundary_cycle = core_cycle;
        boundary_rec = t;
      end
      if (probe[16]) begin
        old_temp = shadow_temp;
        apb_write(ADDR_TEMP, {16'h0, probe[15:0]}, 1'b1, completed);
        if (apb_interrupted(core_resets, apb_resets)) return;
        apb_read_check(ADDR_TEMP, old_temp, 1'b0, completed);
        if (apb_interrupted(core_resets, apb_resets)) return;
      end
      apb_poll(1'b0, completed);
      if (apb_interrupted(core_resets, apb_resets)) return;
    end
    apb_done_upto = t + 1;
  endtask

  // REGISTER ACCESS CHECKS
  task automatic register_checks();
    logic [11:0] config_addresses [4];
    logic [11:0] unknown_addresses [6];
    logic [11:0] pending_addresses [6];
    logic [31:0] pending_values [6];
    logic [31:0] value;
    logic        error;
    bit          completed;
    config_addresses = '{ADDR_VOCAB, ADDR_EXTRA, ADDR_TEMP, ADDR_TOPK};
    unknown_addresses = '{12'h00C, 12'h024, 12'h028, 12'h040, 12'h800, 12'hFFC};
    pending_addresses = '{ADDR_CTRL, ADDR_VOCAB, ADDR_EXTRA, ADDR_TEMP, ADDR_TOPK, ADDR_SEED};
    pending_values = '{32'h1, 32'h1000, 32'h100, 32'h0ABC, 32'h5, 32'h0};
    $display("register checks at cycle %0d", core_cycle);

    // reset values
    apb_read_shadow(ADDR_ID, completed);
    apb_read_check(ADDR_CTRL, 32'h0, 1'b0, completed);
    foreach (config_addresses[index]) apb_read_shadow(config_addresses[index], completed);
    apb_read_shadow(ADDR_SEED, completed);
    apb_status(value, completed);
    if (value !== 32'h2) fail($sformatf("STATUS %h before the first token, expected 00000002", value));

    // reserved bits
    foreach (config_addresses[index]) begin
      apb_write(config_addresses[index], 32'hFFFF_FFFF, 1'b0, completed);
      apb_read_shadow(config_addresses[index], completed);
      apb_write(config_addresses[index], 32'h0, 1'b0, completed);
      apb_read_shadow(config_addresses[index], completed);
    end
    apb_write(ADDR_TEMP | 12'h3, 32'h0000_1234, 1'b0, completed);
    apb_read_check(ADDR_TEMP | 12'h1, 32'h0000_1234, 1'b0, completed);
    apb_write(ADDR_VOCAB, 32'h0002_0000, 1'b0, completed);
    apb_write(ADDR_EXTRA, 32'h0, 1'b0, completed);
    apb_write(ADDR_TEMP, 32'h0000_1715, 1'b0, completed);
    apb_write(ADDR_TOPK, 32'(sorter_depth), 1'b0, completed);

    // read-only and unknown offsets
    apb_write(ADDR_ID, 32'h0, 1'b1, completed);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, completed);
    apb_read_shadow(ADDR_ID, completed);
    foreach (unknown_addresses[index]) begin
      apb_read_check(unknown_addresses[index], 32'h0, 1'b1, completed);
      apb_write(unknown_addresses[index], 32'hFFFF_FFFF, 1'b1, completed);
    end
    apb_write(ADDR_CTRL, 32'h0, 1'b0, completed);
    apb_status(value, completed);
    if (value[0] !== 1'b0) fail("CTRL = 0 raised PENDING");

    // Each probe write follows its APPLY back to back, while the request is still crossing to the core.
    foreach (pending_addresses[index]) begin
      apb_write(ADDR_CTRL, 32'h1, 1'b0, completed);
      apb_write(pending_addresses[index], pending_values[index], 1'b1, completed);
      apb_status(value, completed);
      if (value[0] !== 1'b1) fail($sformatf("STATUS %h after APPLY and one more write, PENDING expected", value));
      if (pending_addresses[index] != ADDR_CTRL) apb_read_shadow(pending_addresses[index], completed);
      apb_poll(1'b1, completed);
    end

    foreach (config_addresses[index]) apb_read_shadow(config_addresses[index], completed);
    apb_read_shadow(ADDR_SEED, completed);
    apb_read_shadow(ADDR_ID, completed);
  endtask

  // RESET SWEEP
  // Before the first token, a reset of the chosen kind falls in every clk cycle of an APPLY
  // transfer, each at the minimum length, and a probe token follows each step. The registers get
  // their reset values back at the end, with SEED written so that token 0 starts the generator
  // from the reset constant as after power-up.
  task automatic probe_config(output bit completed);
    apb_write(ADDR_VOCAB, 32'(4 * probe_beats), 1'b0, completed);
    apb_write(ADDR_EXTRA, 32'd0, 1'b0, completed);
    apb_write(ADDR_TEMP, {16'd0, probe_temp}, 1'b0, completed);
    apb_write(ADDR_TOPK, probe_topk, 1'b0, completed);
  endtask

  // Keys, TEMP and TOPK of step n: every few steps greedy, TOPK at 0 and above K, and ties.
  task automatic probe_draw(int step);
    logic [63:0] state;
    logic [6:0]  spread;
    state = stim_init(32'(step), 9);
    spread = step % 3 == 0 ? 7'h7F : (step % 3 == 1 ? 7'h1F : 7'h03);
    for (int i = 0; i < PROBE_ENTRIES; i++) begin
      state = stim_next(state);
      probe_m[i] = state[6:0] & spread;
    end
    state = stim_next(state);
    probe_temp = step % 5 == 0 ? 16'd0 : state[15:0] >> (state[35:32] % 12);
    if (probe_temp == 0 && step % 5 != 0) probe_temp = 16'd1;
    state = stim_next(state);
    probe_topk = step % 7 == 0 ? 32'd0 : (step % 7 == 1 ? 32'd127 : 32'(1 + int'(state[15:0]) % sorter_depth));
  endtask

  // Entry 1 sits at table index j from entry 0 and the seed puts the draw on one side or the other
  // of the boundary between entries 1 and 2, so one step of T[j] changes the token.
  task automatic probe_boundary(int step, output logic [31:0] seed);
    logic [63:0] state;
    logic [31:0] draw;
    int          j;
    int          side;
    j = (7 * step) % 64;
    side = (step / 2) % 2;
    state = stim_init(32'(step), 10);
    probe_m[0] = 7'd127;
    probe_m[1] = 7'(127 - 2 * j);
    for (int i = 2; i < PROBE_ENTRIES; i++) begin
      state = stim_next(state);
      probe_m[i] = 7'(int'(state[15:0]) % int'(probe_m[1]));
    end
    probe_temp = 16'h1000 + 16'(step % 3);
    probe_topk = 32'(3 + step % 5);
    probe_weigh();
    draw = draw_for(probe_weight[0] + probe_weight[1] - 1 + longint'(side));
    seed = seed_for(draw);
    if (xorshift32(seed) != draw || probe_sample(draw) != (side == 0 ? 1 : probe_rank[2]))
      fail($sformatf("sweep step %0d: no seed puts the draw at the T[%0d] boundary", step, j));
  endtask

  task automatic probe_wait(int step);
    int waited;
    waited = 0;
    while (probe_expect_valid && waited < 1000 + probe_beats / 4) begin
      @(negedge pclk);
      waited++;
    end
    if (probe_expect_valid) begin
      fail($sformatf("sweep step %0d: probe token %0d never came", step, probe_expect));
      finish_run();
    end
  endtask

  // STATUS SWEEP
  // Each step holds its probe token on tok until both handshakes are idle and then takes it in a
  // chosen cycle. The token count changes, so the core sends STATUS to the register file, and the
  // reset falls a swept number of cycles from that transfer. The request rises one cycle after the
  // transfer, and each of the four crossings takes at most three cycles of the receiving clock, so
  // the handshake is over within 2 + 2 (3 pclk + 3 clk) cycles. Twelve more cycles are added, as in
  // the APPLY sweep.
  //
  // Leaves act on their own clock's edges, so the two clocks are swept apart. In a clk pass the
  // transfer keeps its place against pclk and the pin moves, so the core leaves meet every clk cycle
  // of the handshake. In a pclk pass the pin keeps its place against pclk and the transfer moves, so
  // the presetn leaves do. A presetn pin also falls up to four pclk cycles ahead of the transfer,
  // because its leaves assert that much later.
  localparam int STATUS_DRAW_BASE = 256;

  task automatic status_config(logic [31:0] seed, output bit completed);
    probe_config(completed);
    apb_write(ADDR_SEED, seed, 1'b0, completed);
    apb_write(ADDR_CTRL, 32'h1, 1'b0, completed);
    apb_poll(1'b1, completed);
    if (!completed) fail("status sweep: APPLY not completed");
  endtask

  // Keys, TEMP, TOPK and seed of a status step, drawn while the token before it is still held.
  task automatic status_draw(int step, output logic [31:0] seed);
    probe_draw(STATUS_DRAW_BASE + step);
    if (step % 4 >= 2) probe_boundary(STATUS_DRAW_BASE + step, seed);
    else seed = 32'h2468_ACE1 + 32'(step) * 32'h9E37_79B1;
  endtask

  task automatic status_expect(int step, logic [31:0] expected, string when);
    logic [31:0] value;
    bit          completed;
    apb_status(value, completed);
    if (!completed) fail($sformatf("status step %0d: STATUS read %s not completed", step, when));
    else if (value !== expected)
      fail($sformatf("status step %0d: STATUS %h %s, expected %h", step, value, when, expected));
  endtask

  task automatic status_sweep(int kind, output int tokens);
    logic [31:0] seed;
    logic [31:0] next_seed;
    bit          completed;
    bit          pclk_pass;
    int          pclk_cycles;
    int          span;
    int          lead;
    int          clk_steps;
    int          steps;
    int          offset;
    int          waited;
    longint      fire_at;
    pclk_cycles = int'($ceil(10.0 / period_ns));
    span = 2 + 2 * (3 * pclk_cycles + 3) + 12;
    lead = kind == 2 ? 4 * pclk_cycles + 2 : 0;
    clk_steps = kind[0] ? span : 0;
    steps = clk_steps + (kind[1] ? lead + span : 0);
    $display("status sweep %0d: %0d steps, %0d in the clk pass and %0d in the pclk pass, from %0d to %0d cycles after the transfer",
             kind, steps, clk_steps, steps - clk_steps, -lead, span - 1);

    // The first token has no reset ahead of it, and every later one is offered across the release.
    status_draw(0, seed);
    probe_factor_ok = 1'b0;
    probe_refill();
    probe_mode = 1'b1;
    sweep_hold_factor = 1'b1;
    for (int step = 0; step <= steps; step++) begin
      status_config(seed, completed);
      probe_weigh();
      probe_expect = probe_sample(xorshift32(seed == 0 ? 32'h9E37_79B9 : seed));
      probe_expect_valid = 1'b1;
      probe_factor_ok = 1'b1;
      if (step == steps) begin
        probe_wait(step);
        repeat (20) @(negedge pclk);
        status_expect(step, {16'(tokens_since_reset), 14'd0, 2'b10}, "20 pclk cycles after the last token");
        break;
      end

      tok_held = 1'b1;
      tok_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      waited = 0;
      while (tok_valid !== 1'b1) begin
        @(negedge pclk);
        waited++;
        if (waited > 1000) begin
          fail($sformatf("status step %0d: probe token never offered", step));
          finish_run();
        end
      end
      status_expect(step, {16'(tokens_since_reset), 14'd0, 2'b10}, "with the token held");

      // The next step is drawn now, so that its beats are offered from the fire on.
      status_draw(step + 1, next_seed);
      pclk_pass = step >= clk_steps;
      offset = pclk_pass ? step - clk_steps - lead : step;
      fire_at = core_cycle + longint'(lead + span) + 4;
      if (pclk_pass) begin
        tok_release_cycle = fire_at - 1 - longint'(offset);
      end else begin
        tok_release_cycle = fire_at - longint'(span);
        fire_at = tok_release_cycle + 1 + longint'(offset);
      end
      sweep_fire_cycle = fire_at;
      sweep_fire_kind = kind;
      while (sweep_fire_kind != 0 || probe_expect_valid) @(negedge pclk);
      tok_held = 1'b0;

      // After presetn alone the core still counts the token, and STATUS must show it once PENDING
      // has fallen. The register file keeps its contents through rst_n alone.
      apb_recover();
      if (kind == 2 && last_status !== {16'(tokens_since_reset), 14'd0, 2'b10})
        fail($sformatf("status step %0d: STATUS %h when PENDING fell after presetn, expected TOKENS %0d and CORE_READY",
                       step, last_status, tokens_since_reset));
      if (kind[0] && tokens_since_reset != 0)
        fail($sformatf("status step %0d: %0d tokens counted after rst_n", step, tokens_since_reset));
      if (kind == 1) begin
        apb_read_shadow(ADDR_VOCAB, completed);
        apb_read_shadow(ADDR_EXTRA, completed);
        apb_read_shadow(ADDR_TEMP, completed);
        apb_read_shadow(ADDR_TOPK, completed);
        apb_read_shadow(ADDR_SEED, completed);
      end
      repeat (20) @(negedge pclk);
      status_expect(step, {16'(tokens_since_reset), 14'd0, 2'b10}, "20 pclk cycles after the recovery");
      seed = next_seed;
    end
    sweep_hold_factor = 1'b0;
    probe_mode = 1'b0;
    tokens = steps + 1;
  endtask

  // RESEND RACE
  // The automatic transfer after rst_n starts in the access phase of a TOPK write that still
  // completes with pslverr 0, and the copy holds TOPK from before that write. TOPK is written back
  // to back with a new value each time, so the first refused write shows which value the copy
  // holds. A second core reset falls at a swept distance after the first rises, and in some steps
  // it holds the core while the request is up, so the copy is captured only after it. All keys tie
  // and the draw is 0xFFFFFFFF, so the probe token is top_k - 1.
  localparam int RACE_STEPS = 33;
  localparam int RACE_FIRST = 4;          // clk cycles from the first rise to the second fall
  localparam int RACE_LENGTH = 40;        // length of the second reset

  task automatic resend_race();
    logic [31:0] read_value;
    logic        error;
    bit          completed;
    bit          refused;
    int          resets;
    int          writes;
    int          current;
    int          earlier;
    int          copy;
    int          held;
    realtime     accepted_at;
    realtime     start_at;
    realtime     leaf_delay;
    leaf_delay = 4 * period_ns * 1ns;
    held = 0;
    for (int i = 0; i < PROBE_ENTRIES; i++) probe_m[i] = 7'd0;
    probe_temp = 16'h1000;
    for (int step = 0; step < RACE_STEPS; step++) begin
      current = 31;
      probe_topk = 32'(current);
      probe_config(completed);
      apb_write(ADDR_SEED, seed_for(32'hFFFF_FFFF), 1'b0, completed);
      resets = core_reset_count;
      sweep_hold_factor = 1'b1;
      sweep_fire_length = 8;
      sweep_fire_cycle = core_cycle;
      sweep_fire_kind = 1;
      while (sweep_fire_kind != 0) @(negedge pclk);
      sweep_fire_length = RACE_LENGTH;
      sweep_fire_cycle = core_fall_cycle + 8 + RACE_FIRST + step;
      sweep_fire_kind = 1;

      // No time passes between these writes, so they follow each other back to back.
      earlier = current;
      copy = -1;
      refused = 1'b0;
      writes = 0;
      accepted_at = 0;
      start_at = 0;
      while (!(core_reset_count == resets + 2 && rst_n && core_reopened)) begin
        apb_transfer(1'b1, ADDR_TOPK, 32'(1 + writes % 30), read_value, error, completed);
        if (!completed) fail($sformatf("race step %0d: TOPK write not completed", step));
        if (!error) begin
          earlier = current;
          current = 1 + writes % 30;
          accepted_at = bus_free_at - 1ns;
          shadow_write(ADDR_TOPK, 32'(current));
        end else if (!refused) begin
          copy = earlier;
          start_at = accepted_at;
        end
        refused = error;
        writes++;
        if (writes > 400) begin
          fail($sformatf("race step %0d: core still closed after %0d TOPK writes", step, writes));
          finish_run();
        end
      end
      if (copy < 0) fail($sformatf("race step %0d: no TOPK write was refused, so no transfer was seen", step));
      if (start_at >= core_fall_time + leaf_delay && start_at + 10ns < core_rise_time + leaf_delay) held++;

      sweep_hold_factor = 1'b0;
      apb_recover();
      probe_topk = 32'(copy);
      probe_weigh();
      probe_expect = probe_sample(32'hFFFF_FFFF);
      probe_expect_valid = 1'b1;
      probe_factor_ok = 1'b1;
      probe_wait(step);
      probe_mode = 1'b0;
    end
    sweep_fire_length = 8;
    $display("resend race: %0d steps, %0d with the transfer held across the second reset", RACE_STEPS, held);
    if (held == 0) fail("resend race: no step held the transfer across the second core reset");
  endtask

  task automatic reset_sweep(int kind);
    bit          completed;
    bit          new_seed;
    longint      start;
    int          span;
    int          status_tokens;
    logic [31:0] seed;
    probe_draw(0);
    probe_config(completed);
    apb_write(ADDR_CTRL, 32'h1, 1'b0, completed);
    start = core_cycle;
    apb_poll(1'b1, completed);
    span = int'(core_cycle - start) + 12;
    $display("reset sweep %0d: APPLY settles in %0d cycles, %0d steps", kind, span - 12, span);
    seed = 32'h0;
    for (int step = 0; step < span; step++) begin
      // On odd steps of a core sweep the APPLY in flight carries no seed load, but the resend after
      // rst_n must load SEED all the same.
      new_seed = kind != 1 || step % 2 == 0;
      probe_draw(step);
      if (new_seed && step % 4 >= 2) probe_boundary(step, seed);
      else if (new_seed) seed = 32'h1357_9BDF + 32'(step) * 32'h9E37_79B1;
      probe_weigh();
      if (kind == 1) begin
        probe_config(completed);
        if (new_seed) apb_write(ADDR_SEED, seed, 1'b0, completed);
      end
      apb_write(ADDR_CTRL, 32'h1, 1'b0, completed);
      if (!completed) fail($sformatf("sweep step %0d: APPLY not completed", step));
      if (kind == 1) begin
        probe_expect = probe_sample(xorshift32(seed == 0 ? 32'h9E37_79B9 : seed));
        probe_expect_valid = 1'b1;
      end
      sweep_fire_cycle = core_cycle + longint'(step);
      sweep_fire_kind = kind;
      while (sweep_fire_kind != 0) @(negedge pclk);
      apb_recover();

      // After presetn the registers are written again, and the flag of the reset transfer is
      // ORed with that of the new APPLY.
      if (kind != 1) begin
        probe_config(completed);
        apb_write(ADDR_SEED, seed, 1'b0, completed);
        apb_write(ADDR_CTRL, 32'h1, 1'b0, completed);
        apb_poll(1'b1, completed);
        probe_expect = probe_sample(xorshift32(seed == 0 ? 32'h9E37_79B9 : seed));
        probe_expect_valid = 1'b1;
      end
      probe_factor_ok = 1'b1;
      probe_wait(step);
      probe_mode = 1'b0;
    end

    // One long token, so that the upper bits of V/4 are used.
    probe_beats = 16385;
    probe_draw(span);
    probe_weigh();
    probe_config(completed);
    apb_write(ADDR_CTRL, 32'h1, 1'b0, completed);
    apb_poll(1'b1, completed);
    probe_refill();
    probe_mode = 1'b1;
    probe_expect = probe_sample(xorshift32(xorshift32(seed == 0 ? 32'h9E37_79B9 : seed)));
    probe_expect_valid = 1'b1;
    probe_factor_ok = 1'b1;
    probe_wait(span);
    probe_mode = 1'b0;
    probe_beats = 16;
    status_sweep(kind, status_tokens);
    if (kind == 1) resend_race();

    apb_write(ADDR_VOCAB, 32'h0002_0000, 1'b0, completed);
    apb_write(ADDR_EXTRA, 32'h0, 1'b0, completed);
    apb_write(ADDR_TEMP, 32'h0000_1715, 1'b0, completed);
    apb_write(ADDR_TOPK, 32'(sorter_depth), 1'b0, completed);
    apb_write(ADDR_SEED, 32'h0, 1'b0, completed);
    apb_write(ADDR_CTRL, 32'h1, 1'b0, completed);
    apb_poll(1'b1, completed);
    if (last_status[15:0] !== 16'h2) fail($sformatf("STATUS %h after the sweep, expected CORE_READY only", last_status));
    $display("reset sweep done at cycle %0d, %0d probe tokens", core_cycle, span + 1 + status_tokens);
  endtask

  // APB PLANNER
  task automatic apb_planner();
    logic [31:0] value;
    logic        error;
    bit          completed;
    int          t;

    // The ID read is offered while presetn is still low, so it lands in the first open cycle.
    apb_read(ADDR_ID, value, error, completed);
    if (error !== 1'b0 || value[31:8] !== 24'h5346_01) fail($sformatf("ID %h pslverr %b", value, error));
    if (value[7:0] != 8'(sorter_depth)) begin
      fail($sformatf("ID reports K = %0d, case %s was made for K = %0d", value[7:0], test_name, sorter_depth));
      finish_run();
    end
    wait_core_open();
    apb_poll(1'b1, completed);

    if (sweep_kind != 0) begin
      reset_sweep(sweep_kind);
      timeout_base = core_cycle;
      case_sources_open = 1'b1;
    end
    if (apb_checks) register_checks();
    apb_recover();
    tokens_open = 1'b1;

    t = 0;
    while (t < token_total) begin
      apb_recover();
      if (apb_done_upto > t) begin
        t = apb_done_upto;
        continue;
      end
      case (timing_of(t))
        1, 3: begin
          if (!factor_done_before(t)) begin
            @(negedge pclk);
            continue;
          end
          run_record(t);
        end
        2: begin
          if (!first_factor_taken(t)) begin
            @(negedge pclk);
            continue;
          end
          run_record(t);
        end
        default: apb_done_upto = t + 1;
      endcase
    end

    // end of run
    while (!sink_done) begin
      apb_recover();
      @(negedge pclk);
    end
    apb_recover();
    repeat (20) @(negedge pclk);
    apb_status(value, completed);
    if (value[31:16] != 16'(tokens_since_reset) || value[1:0] != 2'b10)
      fail($sformatf("STATUS %h at the end, expected TOKENS %0d, CORE_READY 1, PENDING 0", value, tokens_since_reset));
    if (logit_rec < token_total || hvec_rec < token_total || wr_rec < token_total)
      fail($sformatf("sources not drained: logit record %0d, hvec record %0d, write record %0d of %0d",
                     logit_rec, hvec_rec, wr_rec, token_total));
    if (cycle_limit != 0) begin
      if (tokens_taken < 2) begin
        fail("fewer than two tokens, no cycles_per_token figure");
      end else begin
        $display("FIGURE cycles_per_token %0d", token_cycle[1] - token_cycle[0]);
        if (token_cycle[1] - token_cycle[0] > longint'(cycle_limit))
          fail($sformatf("cycles_per_token %0d above the limit %0d", token_cycle[1] - token_cycle[0], cycle_limit));
      end
    end
    $display("FIGURE cycles %0d", last_token_cycle - release_cycle);
    $display("%0d tokens, %0d APB accesses, %0d cycles", tokens_taken, apb_access_count, core_cycle);
    finish_run();
  endtask

  // MAIN
  initial begin : main
    int sweep_arg;
    bit case_ok;
    rst_n = 1'b0;
    presetn = 1'b0;
    logit_valid = 1'b0;
    logit_data = '0;
    hvec_valid = 1'b0;
    hvec_data = '0;
    hvec_scale = '0;
    wr_valid = 1'b0;
    wr_data = '0;
    wr_scale = '0;
    wr_extra = 1'b0;
    wr_addr = '0;
    tok_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    token_cycle[0] = 0;
    token_cycle[1] = 0;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if ($value$plusargs("seed=%d", seed_arg)) seed_given = 1'b1;
    start_clocks();

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      errors++;
      finish_run();
      disable main;
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    case_path = {case_dir, "/", test_name};

    // The reset runs sweep their own kind of reset through an APPLY transfer before the case.
    if (test_name == "reset_core") sweep_kind = 1;
    if (test_name == "reset_apb") sweep_kind = 2;
    if (test_name == "reset_both") sweep_kind = 3;
    if ($value$plusargs("sweep=%d", sweep_arg)) sweep_kind = sweep_arg;
    case_sources_open = sweep_kind == 0;
    if ($value$plusargs("reset_cycles=%d", reset_cycles) && reset_cycles < 8) begin
      $display("ERROR: +reset_cycles=%0d is below the minimum of 8", reset_cycles);
      errors++;
      finish_run();
      disable main;
    end

    load_case(case_ok);
    if (!case_ok) begin
      finish_run();
      disable main;
    end
    shadow_reset();
    pace_logit = stim_init(pace_seed, 5);
    pace_hvec = stim_init(pace_seed, 6);
    pace_write = stim_init(pace_seed, 7);
    pace_tok = stim_init(pace_seed, 8);
    $display("clk %0.3f ns, pclk 10 ns from %0.4f ns, sweep %0d", period_ns, pclk_phase_ns, sweep_kind);

    // power-up: both pins low from time 0 for their minimum lengths
    core_reset_count = 1;
    apb_reset_count = 1;
    fork
      apb_planner();
    join_none
  end

endmodule
