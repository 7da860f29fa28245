// Output-head sampler block with adapter correction and top-K sampling.
module sablefish #(
  parameter int SORT_DEPTH = 96
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         logit_valid,
  output logic         logit_ready,
  input  logic [63:0]  logit_data,
  input  logic         hvec_valid,
  output logic         hvec_ready,
  input  logic [63:0]  hvec_data,
  input  logic [7:0]   hvec_scale,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [255:0] wr_data,
  input  logic [7:0]   wr_scale,
  input  logic         wr_extra,
  input  logic [7:0]   wr_addr,
  output logic         tok_valid,
  input  logic         tok_ready,
  output logic [31:0]  tok_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET LEAVES
  localparam int LEAF_CONFIG    = 0;
  localparam int LEAF_WRITER    = 1;
  localparam int LEAF_BUFFER    = 2;
  localparam int LEAF_SEQUENCER = 3;
  localparam int LEAF_LOGIT     = 4;
  localparam int LEAF_WEST      = 5;
  localparam int LEAF_EAST      = 6;
  localparam int LEAF_FIFO      = 7;
  localparam int LEAF_SORTER    = 8;
  localparam int LEAF_SAMPLER   = 9;
  localparam int CORE_LEAVES    = 10;

  logic [CORE_LEAVES-1:0] core_rst;
  logic [2:0]             core_open;
  logic                   apb_rst;
  logic                   apb_open;
  logic                   cfg_ready;

  sf_reset #(
    .LEAVES (CORE_LEAVES),
    .GROUPS (3)
  ) u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .ready     (cfg_ready),
    .rst_leaf  (core_rst),
    .port_open (core_open)
  );

  sf_reset #(
    .LEAVES (1),
    .GROUPS (1)
  ) u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .ready     (1'b1),
    .rst_leaf  (apb_rst),
    .port_open (apb_open)
  );

  // REGISTER FILE AND CROSSINGS
  logic        cfg_req;
  logic [15:0] cfg_vocab_beats;
  logic [8:0]  cfg_extra_words;
  logic [15:0] cfg_temp;
  logic [6:0]  cfg_top_k;
  logic [31:0] cfg_seed;
  logic        cfg_seed_load;
  logic        cfg_ack;
  logic        cfg_wanted;
  logic        status_req;
  logic        status_core_ready;
  logic [15:0] status_tokens;
  logic        status_ack;

  sf_apb #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_apb (
    .pclk              (pclk),
    .rst               (apb_rst),
    .port_open         (apb_open),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .cfg_req           (cfg_req),
    .cfg_vocab_beats   (cfg_vocab_beats),
    .cfg_extra_words   (cfg_extra_words),
    .cfg_temp          (cfg_temp),
    .cfg_top_k         (cfg_top_k),
    .cfg_seed          (cfg_seed),
    .cfg_seed_load     (cfg_seed_load),
    .cfg_ack           (cfg_ack),
    .cfg_wanted        (cfg_wanted),
    .status_req        (status_req),
    .status_core_ready (status_core_ready),
    .status_tokens     (status_tokens),
    .status_ack        (status_ack)
  );

  logic        staged_valid;
  logic [15:0] staged_vocab_beats;
  logic [8:0]  staged_extra_words;
  logic [15:0] staged_temp;
  logic [6:0]  staged_top_k;
  logic [31:0] staged_seed;
  logic        staged_seed_load;
  logic        staged_take;
  logic        token_fire;

  sf_config u_config (
    .clk                (clk),
    .rst                (core_rst[LEAF_CONFIG]),
    .cfg_req            (cfg_req),
    .cfg_vocab_beats    (cfg_vocab_beats),
    .cfg_extra_words    (cfg_extra_words),
    .cfg_temp           (cfg_temp),
    .cfg_top_k          (cfg_top_k),
    .cfg_seed           (cfg_seed),
    .cfg_seed_load      (cfg_seed_load),
    .cfg_ack            (cfg_ack),
    .cfg_wanted         (cfg_wanted),
    .status_req         (status_req),
    .status_core_ready  (status_core_ready),
    .status_tokens      (status_tokens),
    .status_ack         (status_ack),
    .cfg_ready          (cfg_ready),
    .staged_valid       (staged_valid),
    .staged_vocab_beats (staged_vocab_beats),
    .staged_extra_words (staged_extra_words),
    .staged_temp        (staged_temp),
    .staged_top_k       (staged_top_k),
    .staged_seed        (staged_seed),
    .staged_seed_load   (staged_seed_load),
    .staged_take        (staged_take),
    .token_fire         (token_fire)
  );

  // WRITE PORT AND FACTOR BUFFER
  logic              stall;
  logic [1:0]        owner;
  logic              extra_done;
  logic              fill_go;
  logic              fill_extra;
  logic              fill_half;
  logic [7:0]        fill_addr;
  logic [255:0]      fill_data;
  logic              fill_handover;
  logic [1:0][8:0]   tag_count;
  logic [1:0]        tag_first;
  logic [1:0]        tag_last;
  logic [1:0][8:0]   tag_extra_words;
  logic [1:0][15:0]  tag_temp;
  logic [1:0][6:0]   tag_top_k;
  logic [1:0][31:0]  tag_seed;
  logic [1:0]        tag_seed_load;
  logic [1:0]        scale_source;
  logic [4:0]        scale_group;
  logic [7:0]        scale_value;

  sf_writer u_writer (
    .clk                (clk),
    .rst                (core_rst[LEAF_WRITER]),
    .scan_en            (scan_en),
    .port_open          (core_open[1]),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_data            (wr_data),
    .wr_scale           (wr_scale),
    .wr_extra           (wr_extra),
    .wr_addr            (wr_addr),
    .staged_valid       (staged_valid),
    .staged_vocab_beats (staged_vocab_beats),
    .staged_extra_words (staged_extra_words),
    .staged_temp        (staged_temp),
    .staged_top_k       (staged_top_k),
    .staged_seed        (staged_seed),
    .staged_seed_load   (staged_seed_load),
    .staged_take        (staged_take),
    .owner              (owner),
    .extra_done         (extra_done),
    .fill_go            (fill_go),
    .fill_extra         (fill_extra),
    .fill_half          (fill_half),
    .fill_addr          (fill_addr),
    .fill_data          (fill_data),
    .fill_handover      (fill_handover),
    .tag_count          (tag_count),
    .tag_first          (tag_first),
    .tag_last           (tag_last),
    .tag_extra_words    (tag_extra_words),
    .tag_temp           (tag_temp),
    .tag_top_k          (tag_top_k),
    .tag_seed           (tag_seed),
    .tag_seed_load      (tag_seed_load),
    .scale_source       (scale_source),
    .scale_group        (scale_group),
    .scale_value        (scale_value)
  );

  logic         read_want;
  logic         read_go;
  logic [1:0]   read_source;
  logic [7:0]   read_addr;
  logic         read_handover;
  logic [63:0]  read_logit;
  logic [15:0]  read_beat;
  logic         lane_valid;
  logic [255:0] lane_row;
  logic [63:0]  lane_logit;
  logic [7:0]   lane_scale;
  logic [15:0]  lane_beat;
  logic         buffer_busy;

  sf_factor_buffer u_buffer (
    .clk           (clk),
    .rst           (core_rst[LEAF_BUFFER]),
    .scan_en       (scan_en),
    .stall         (stall),
    .fill_go       (fill_go),
    .fill_extra    (fill_extra),
    .fill_half     (fill_half),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .fill_handover (fill_handover),
    .owner         (owner),
    .read_want     (read_want),
    .read_go       (read_go),
    .read_source   (read_source),
    .read_addr     (read_addr),
    .read_handover (read_handover),
    .read_logit    (read_logit),
    .read_beat     (read_beat),
    .scale_source  (scale_source),
    .scale_group   (scale_group),
    .scale_value   (scale_value),
    .lane_valid    (lane_valid),
    .lane_row      (lane_row),
    .lane_logit    (lane_logit),
    .lane_scale    (lane_scale),
    .lane_beat     (lane_beat),
    .busy          (buffer_busy)
  );

  // SEQUENCER AND LOGIT INPUT
  logic        logit_avail;
  logic [63:0] logit_head;
  logic        logit_pop;
  logic        hvec_full;
  logic        start;
  logic [63:0] vec_data;
  logic [7:0]  vec_scale;
  logic [3:0]  lane_busy;
  logic        finish_req;
  logic [15:0] finish_temp;
  logic [6:0]  finish_top_k;
  logic [31:0] finish_seed;
  logic        finish_seed_load;
  logic        finish_ack;

  sf_logit_in u_logit_in (
    .clk         (clk),
    .rst         (core_rst[LEAF_LOGIT]),
    .scan_en     (scan_en),
    .port_open   (core_open[0]),
    .logit_valid (logit_valid),
    .logit_ready (logit_ready),
    .logit_data  (logit_data),
    .hvec_valid  (hvec_valid),
    .hvec_ready  (hvec_ready),
    .hvec_data   (hvec_data),
    .hvec_scale  (hvec_scale),
    .logit_avail (logit_avail),
    .logit_head  (logit_head),
    .logit_pop   (logit_pop),
    .hvec_full   (hvec_full),
    .start       (start),
    .vec_data    (vec_data),
    .vec_scale   (vec_scale)
  );

  sf_sequencer u_sequencer (
    .clk              (clk),
    .rst              (core_rst[LEAF_SEQUENCER]),
    .scan_en          (scan_en),
    .stall            (stall),
    .owner            (owner),
    .tag_count        (tag_count),
    .tag_first        (tag_first),
    .tag_last         (tag_last),
    .tag_extra_words  (tag_extra_words),
    .tag_temp         (tag_temp),
    .tag_top_k        (tag_top_k),
    .tag_seed         (tag_seed),
    .tag_seed_load    (tag_seed_load),
    .logit_avail      (logit_avail),
    .logit_head       (logit_head),
    .logit_pop        (logit_pop),
    .hvec_full        (hvec_full),
    .start            (start),
    .read_want        (read_want),
    .read_go          (read_go),
    .read_source      (read_source),
    .read_addr        (read_addr),
    .read_handover    (read_handover),
    .read_logit       (read_logit),
    .read_beat        (read_beat),
    .extra_done       (extra_done),
    .pipe_busy        (buffer_busy | (|lane_busy)),
    .finish_req       (finish_req),
    .finish_temp      (finish_temp),
    .finish_top_k     (finish_top_k),
    .finish_seed      (finish_seed),
    .finish_seed_load (finish_seed_load),
    .finish_ack       (finish_ack)
  );

  // LANES
  logic [3:0]      cand_valid;
  logic [4*24-1:0] cand_key;
  logic [4*18-1:0] cand_index;
  logic            thr_valid;
  logic [23:0]     thr_key;
  logic [17:0]     thr_index;

  sf_lane #(
    .LANE (2'd0)
  ) u_lane0 (
    .clk        (clk),
    .rst        (core_rst[LEAF_WEST]),
    .scan_en    (scan_en),
    .stall      (stall),
    .in_valid   (lane_valid),
    .in_row     (lane_row[63:0]),
    .in_logit   (lane_logit[15:0]),
    .in_scale   (lane_scale),
    .in_beat    (lane_beat),
    .vec_data   (vec_data),
    .vec_scale  (vec_scale),
    .thr_valid  (thr_valid),
    .thr_key    (thr_key),
    .thr_index  (thr_index),
    .cand_valid (cand_valid[0]),
    .cand_key   (cand_key[23:0]),
    .cand_index (cand_index[17:0]),
    .busy       (lane_busy[0])
  );

  sf_lane #(
    .LANE (2'd1)
  ) u_lane1 (
    .clk        (clk),
    .rst        (core_rst[LEAF_WEST]),
    .scan_en    (scan_en),
    .stall      (stall),
    .in_valid   (lane_valid),
    .in_row     (lane_row[127:64]),
    .in_logit   (lane_logit[31:16]),
    .in_scale   (lane_scale),
    .in_beat    (lane_beat),
    .vec_data   (vec_data),
    .vec_scale  (vec_scale),
    .thr_valid  (thr_valid),
    .thr_key    (thr_key),
    .thr_index  (thr_index),
    .cand_valid (cand_valid[1]),
    .cand_key   (cand_key[47:24]),
    .cand_index (cand_index[35:18]),
    .busy       (lane_busy[1])
  );

  sf_lane #(
    .LANE (2'd2)
  ) u_lane2 (
    .clk        (clk),
    .rst        (core_rst[LEAF_EAST]),
    .scan_en    (scan_en),
    .stall      (stall),
    .in_valid   (lane_valid),
    .in_row     (lane_row[191:128]),
    .in_logit   (lane_logit[47:32]),
    .in_scale   (lane_scale),
    .in_beat    (lane_beat),
    .vec_data   (vec_data),
    .vec_scale  (vec_scale),
    .thr_valid  (thr_valid),
    .thr_key    (thr_key),
    .thr_index  (thr_index),
    .cand_valid (cand_valid[2]),
    .cand_key   (cand_key[71:48]),
    .cand_index (cand_index[53:36]),
    .busy       (lane_busy[2])
  );

  sf_lane #(
    .LANE (2'd3)
  ) u_lane3 (
    .clk        (clk),
    .rst        (core_rst[LEAF_EAST]),
    .scan_en    (scan_en),
    .stall      (stall),
    .in_valid   (lane_valid),
    .in_row     (lane_row[255:192]),
    .in_logit   (lane_logit[63:48]),
    .in_scale   (lane_scale),
    .in_beat    (lane_beat),
    .vec_data   (vec_data),
    .vec_scale  (vec_scale),
    .thr_valid  (thr_valid),
    .thr_key    (thr_key),
    .thr_index  (thr_index),
    .cand_valid (cand_valid[3]),
    .cand_key   (cand_key[95:72]),
    .cand_index (cand_index[71:54]),
    .busy       (lane_busy[3])
  );

  // SURVIVOR FIFOS
  logic [3:0]      fifo_full;
  logic [3:0]      head_valid;
  logic [4*24-1:0] head_key;
  logic [4*18-1:0] head_index;
  logic [3:0]      pop;

  assign stall = |fifo_full;

  sf_fifo #(
    .DEPTH (4)
  ) u_fifo0 (
    .clk        (clk),
    .rst        (core_rst[LEAF_FIFO]),
    .scan_en    (scan_en),
    .push       (cand_valid[0]),
    .push_key   (cand_key[23:0]),
    .push_index (cand_index[17:0]),
    .pop        (pop[0]),
    .head_valid (head_valid[0]),
    .head_key   (head_key[23:0]),
    .head_index (head_index[17:0]),
    .full_q     (fifo_full[0])
  );

  sf_fifo #(
    .DEPTH (4)
  ) u_fifo1 (
    .clk        (clk),
    .rst        (core_rst[LEAF_FIFO]),
    .scan_en    (scan_en),
    .push       (cand_valid[1]),
    .push_key   (cand_key[47:24]),
    .push_index (cand_index[35:18]),
    .pop        (pop[1]),
    .head_valid (head_valid[1]),
    .head_key   (head_key[47:24]),
    .head_index (head_index[35:18]),
    .full_q     (fifo_full[1])
  );

  sf_fifo #(
    .DEPTH (4)
  ) u_fifo2 (
    .clk        (clk),
    .rst        (core_rst[LEAF_FIFO]),
    .scan_en    (scan_en),
    .push       (cand_valid[2]),
    .push_key   (cand_key[71:48]),
    .push_index (cand_index[53:36]),
    .pop        (pop[2]),
    .head_valid (head_valid[2]),
    .head_key   (head_key[71:48]),
    .head_index (head_index[53:36]),
    .full_q     (fifo_full[2])
  );

  sf_fifo #(
    .DEPTH (4)
  ) u_fifo3 (
    .clk        (clk),
    .rst        (core_rst[LEAF_FIFO]),
    .scan_en    (scan_en),
    .push       (cand_valid[3]),
    .push_key   (cand_key[95:72]),
    .push_index (cand_index[71:54]),
    .pop        (pop[3]),
    .head_valid (head_valid[3]),
    .head_key   (head_key[95:72]),
    .head_index (head_index[71:54]),
    .full_q     (fifo_full[3])
  );

  // SORTER AND SAMPLER
  logic                       snap_free;
  logic                       snap_load;
  logic [SORT_DEPTH-1:0]      snap_valid;
  logic [SORT_DEPTH*24-1:0]   snap_key;
  logic [SORT_DEPTH*18-1:0]   snap_index;

  sf_sorter #(
    .DEPTH (SORT_DEPTH)
  ) u_sorter (
    .clk        (clk),
    .rst        (core_rst[LEAF_SORTER]),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_key   (head_key),
    .head_index (head_index),
    .pop        (pop),
    .thr_valid  (thr_valid),
    .thr_key    (thr_key),
    .thr_index  (thr_index),
    .finish_req (finish_req),
    .finish_ack (finish_ack),
    .snap_free  (snap_free),
    .snap_load  (snap_load),
    .snap_valid (snap_valid),
    .snap_key   (snap_key),
    .snap_index (snap_index)
  );

  sf_sampler #(
    .DEPTH (SORT_DEPTH)
  ) u_sampler (
    .clk              (clk),
    .rst              (core_rst[LEAF_SAMPLER]),
    .scan_en          (scan_en),
    .port_open        (core_open[2]),
    .snap_load        (snap_load),
    .snap_valid       (snap_valid),
    .snap_key         (snap_key),
    .snap_index       (snap_index),
    .finish_temp      (finish_temp),
    .finish_top_k     (finish_top_k),
    .finish_seed      (finish_seed),
    .finish_seed_load (finish_seed_load),
    .snap_free        (snap_free),
    .tok_valid        (tok_valid),
    .tok_ready        (tok_ready),
    .tok_data         (tok_data),
    .token_fire       (token_fire)
  );

  // SCAN
  // Chains are stitched into the netlist after the floorplan.
  assign scan_out = 16'd0;

endmodule
