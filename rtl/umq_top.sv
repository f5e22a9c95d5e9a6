module umq_top
  import umq_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         ins_valid,
  output logic         ins_ready,
  input  logic [127:0] ins_header,

  input  logic         srch_valid,
  output logic         srch_ready,
  input  logic [15:0]  srch_context,
  input  logic [23:0]  srch_source,
  input  logic [31:0]  srch_tag,
  input  logic         srch_any_source,
  input  logic         srch_any_tag,
  input  logic [15:0]  srch_id,

  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [15:0]  resp_id,
  output logic [1:0]   resp_status,
  output logic [127:0] resp_header,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  // every beat is taken as a single access, so burst and protection are ignored
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // chains 4 to 6 run through the top's own flops and are stitched by the flow
  input  logic [6:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [6:0]   scan_out
);

  logic                  core_rst_sync_n;
  logic                  core_reset_n;
  logic                  fab_rst_sync_n;
  logic                  fab_reset_n;
  logic                  core_rst_fab_sync_n;
  logic                  core_reset_fab_n;
  logic [3:0]            slice_rst_n;

  logic                  miss_strict;
  logic                  table_copy;
  logic                  table_clearing;
  logic                  table_slot;
  logic                  table_slot_next;
  logic                  table_write;
  logic [7:0]            table_set;
  logic [63:0]           table_wdata;
  logic [63:0]           insert_word;
  logic [63:0]           search_word;
  logic                  insert_lookup;
  logic [7:0]            insert_set;
  logic                  search_lookup;
  logic [7:0]            search_set;

  logic [3:0]            slice_ins_valid;
  logic [127:0]          slice_ins_header;
  logic [3:0]            slice_srch_valid;
  logic [15:0]           slice_srch_context;
  logic [23:0]           slice_srch_source;
  logic [31:0]           slice_srch_tag;
  logic                  slice_srch_any_source;
  logic                  slice_srch_any_tag;
  logic [15:0]           slice_srch_id;
  logic [3:0]            slice_resp_valid;
  logic [3:0]            slice_resp_ready;
  logic [3:0][15:0]      slice_resp_id;
  logic [3:0][1:0]       slice_resp_status;
  logic [3:0][127:0]     slice_resp_header;
  logic [3:0][1:0]       cfg_control;
  logic [3:0][3:0]       stat_ins_free;
  logic [3:0][3:0]       stat_srch_free;
  logic [3:0][9:0]       stat_span;
  logic [3:0][9:0]       stat_occupancy;
  logic [3:0]            stat_ready;
  logic [3:0]            stat_flushed;
  logic [3:0]            stat_insert;
  logic [3:0]            stat_match;
  logic [3:0]            stat_miss;
  logic [3:0][9:0]       stat_discard;
  logic [3:0]            stat_discard_valid;
  logic [4:0][3:0]       scan_chain;
  logic [3:0]            insert_open;
  logic [3:0]            search_open;

  logic                  insert_dropped;
  logic                  search_unknown;
  logic                  unknown_valid;
  logic                  unknown_pop;
  logic [15:0]           unknown_id;

  logic                  request;
  logic                  acknowledge;
  logic [11:2]           held_address;
  logic                  held_write;
  logic [31:0]           held_wdata;
  logic [31:0]           result_data;
  logic                  result_error;
  logic [10:2]           register_address;
  logic                  register_write;
  logic [7:0]            register_wdata;
  logic [31:0]           register_rdata;

  // resets
  umq_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_sync_n)
  );

  umq_reset_mux u_core_reset_mux (
    .test_mode  (test_mode),
    .port_rst_n (core_rst_n),
    .sync_rst_n (core_rst_sync_n),
    .rst_n      (core_reset_n)
  );

  umq_reset_sync u_fab_reset_sync (
    .clk    (fab_clk),
    .arst_n (fab_rst_n),
    .rst_n  (fab_rst_sync_n)
  );

  umq_reset_mux u_fab_reset_mux (
    .test_mode  (test_mode),
    .port_rst_n (fab_rst_n),
    .sync_rst_n (fab_rst_sync_n),
    .rst_n      (fab_reset_n)
  );

  // core reset seen on fab_clk, so that a reset of both domains clears the crossing
  umq_reset_sync u_core_reset_fab_sync (
    .clk    (fab_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_fab_sync_n)
  );

  umq_reset_mux u_core_reset_fab_mux (
    .test_mode  (test_mode),
    .port_rst_n (core_rst_n),
    .sync_rst_n (core_rst_fab_sync_n),
    .rst_n      (core_reset_fab_n)
  );

  // port handshakes are gated by the synchronizer outputs directly, so a reset stops
  // transfers at once and the reset buffer tree stays out of the port paths

  // one reset register per slice at the spine, kept as four flops so that each sits beside its slice
  // they clear with the synchronizer, so that a reset pulse with no clock edge inside it still
  // reaches the slices at once
  for (genvar s = 0; s < 4; s++) begin : g_slice_reset
    umq_reset_sync #(.STAGES(1)) u_slice_reset (
      .clk    (core_clk),
      .arst_n (core_reset_n),
      .rst_n  (slice_rst_n[s])
    );
  end

  // context table
  umq_context_table u_context_table (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .clearing      (table_clearing),
    .insert_enable (insert_lookup),
    .insert_set    (insert_set),
    .insert_word   (insert_word),
    .search_enable (search_lookup),
    .search_set    (search_set),
    .search_word   (search_word),
    .access_slot   (table_slot),
    .access_write  (table_write),
    .access_set    (table_set),
    .access_wdata  (table_wdata)
  );

  // insert and search steering
  for (genvar s = 0; s < 4; s++) begin : g_open
    assign insert_open[s] = stat_ready[s] & ~cfg_control[s][CFG_FLUSH] & ~cfg_control[s][CFG_STOP_INSERT];
    assign search_open[s] = stat_ready[s] & ~cfg_control[s][CFG_FLUSH];
  end

  umq_insert_path u_insert_path (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .port_enable     (core_rst_sync_n),
    .ins_valid       (ins_valid),
    .ins_ready       (ins_ready),
    .ins_header      (ins_header),
    .miss_strict     (miss_strict),
    .table_clearing  (table_clearing),
    .table_slot      (table_slot),
    .table_slot_next (table_slot_next),
    .lookup_enable   (insert_lookup),
    .lookup_set      (insert_set),
    .table_word      (insert_word),
    .slice_free      (stat_ins_free),
    .slice_open      (insert_open),
    .slice_valid     (slice_ins_valid),
    .slice_header    (slice_ins_header),
    .dropped         (insert_dropped)
  );

  umq_search_path u_search_path (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .port_enable      (core_rst_sync_n),
    .srch_valid       (srch_valid),
    .srch_ready       (srch_ready),
    .srch_context     (srch_context),
    .srch_source      (srch_source),
    .srch_tag         (srch_tag),
    .srch_any_source  (srch_any_source),
    .srch_any_tag     (srch_any_tag),
    .srch_id          (srch_id),
    .miss_strict      (miss_strict),
    .table_clearing   (table_clearing),
    .table_slot       (table_slot),
    .table_slot_next  (table_slot_next),
    .lookup_enable    (search_lookup),
    .lookup_set       (search_set),
    .table_word       (search_word),
    .slice_free       (stat_srch_free),
    .slice_open       (search_open),
    .slice_valid      (slice_srch_valid),
    .slice_context    (slice_srch_context),
    .slice_source     (slice_srch_source),
    .slice_tag        (slice_srch_tag),
    .slice_any_source (slice_srch_any_source),
    .slice_any_tag    (slice_srch_any_tag),
    .slice_id         (slice_srch_id),
    .unknown_valid    (unknown_valid),
    .unknown_pop      (unknown_pop),
    .unknown_id       (unknown_id),
    .unknown          (search_unknown)
  );

  umq_slice u_slice0 (
    .core_clk           (core_clk),
    .rst_n              (slice_rst_n[0]),
    .ins_valid          (slice_ins_valid[0]),
    .ins_header         (slice_ins_header),
    .srch_valid         (slice_srch_valid[0]),
    .srch_context       (slice_srch_context),
    .srch_source        (slice_srch_source),
    .srch_tag           (slice_srch_tag),
    .srch_any_source    (slice_srch_any_source),
    .srch_any_tag       (slice_srch_any_tag),
    .srch_id            (slice_srch_id),
    .resp_valid         (slice_resp_valid[0]),
    .resp_ready         (slice_resp_ready[0]),
    .resp_id            (slice_resp_id[0]),
    .resp_status        (slice_resp_status[0]),
    .resp_header        (slice_resp_header[0]),
    .cfg_ctrl           ({6'b000000, cfg_control[0]}),
    .stat_ins_free      (stat_ins_free[0]),
    .stat_srch_free     (stat_srch_free[0]),
    .stat_span          (stat_span[0]),
    .stat_occupancy     (stat_occupancy[0]),
    .stat_ready         (stat_ready[0]),
    .stat_flushed       (stat_flushed[0]),
    .stat_insert        (stat_insert[0]),
    .stat_match         (stat_match[0]),
    .stat_miss          (stat_miss[0]),
    .stat_discard       (stat_discard[0]),
    .stat_discard_valid (stat_discard_valid[0]),
    .scan_in            (scan_chain[0]),
    .scan_out           (scan_chain[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  umq_slice u_slice1 (
    .core_clk           (core_clk),
    .rst_n              (slice_rst_n[1]),
    .ins_valid          (slice_ins_valid[1]),
    .ins_header         (slice_ins_header),
    .srch_valid         (slice_srch_valid[1]),
    .srch_context       (slice_srch_context),
    .srch_source        (slice_srch_source),
    .srch_tag           (slice_srch_tag),
    .srch_any_source    (slice_srch_any_source),
    .srch_any_tag       (slice_srch_any_tag),
    .srch_id            (slice_srch_id),
    .resp_valid         (slice_resp_valid[1]),
    .resp_ready         (slice_resp_ready[1]),
    .resp_id            (slice_resp_id[1]),
    .resp_status        (slice_resp_status[1]),
    .resp_header        (slice_resp_header[1]),
    .cfg_ctrl           ({6'b000000, cfg_control[1]}),
    .stat_ins_free      (stat_ins_free[1]),
    .stat_srch_free     (stat_srch_free[1]),
    .stat_span          (stat_span[1]),
    .stat_occupancy     (stat_occupancy[1]),
    .stat_ready         (stat_ready[1]),
    .stat_flushed       (stat_flushed[1]),
    .stat_insert        (stat_insert[1]),
    .stat_match         (stat_match[1]),
    .stat_miss          (stat_miss[1]),
    .stat_discard       (stat_discard[1]),
    .stat_discard_valid (stat_discard_valid[1]),
    .scan_in            (scan_chain[1]),
    .scan_out           (scan_chain[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  umq_slice u_slice2 (
    .core_clk           (core_clk),
    .rst_n              (slice_rst_n[2]),
    .ins_valid          (slice_ins_valid[2]),
    .ins_header         (slice_ins_header),
    .srch_valid         (slice_srch_valid[2]),
    .srch_context       (slice_srch_context),
    .srch_source        (slice_srch_source),
    .srch_tag           (slice_srch_tag),
    .srch_any_source    (slice_srch_any_source),
    .srch_any_tag       (slice_srch_any_tag),
    .srch_id            (slice_srch_id),
    .resp_valid         (slice_resp_valid[2]),
    .resp_ready         (slice_resp_ready[2]),
    .resp_id            (slice_resp_id[2]),
    .resp_status        (slice_resp_status[2]),
    .resp_header        (slice_resp_header[2]),
    .cfg_ctrl           ({6'b000000, cfg_control[2]}),
    .stat_ins_free      (stat_ins_free[2]),
    .stat_srch_free     (stat_srch_free[2]),
    .stat_span          (stat_span[2]),
    .stat_occupancy     (stat_occupancy[2]),
    .stat_ready         (stat_ready[2]),
    .stat_flushed       (stat_flushed[2]),
    .stat_insert        (stat_insert[2]),
    .stat_match         (stat_match[2]),
    .stat_miss          (stat_miss[2]),
    .stat_discard       (stat_discard[2]),
    .stat_discard_valid (stat_discard_valid[2]),
    .scan_in            (scan_chain[2]),
    .scan_out           (scan_chain[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  umq_slice u_slice3 (
    .core_clk           (core_clk),
    .rst_n              (slice_rst_n[3]),
    .ins_valid          (slice_ins_valid[3]),
    .ins_header         (slice_ins_header),
    .srch_valid         (slice_srch_valid[3]),
    .srch_context       (slice_srch_context),
    .srch_source        (slice_srch_source),
    .srch_tag           (slice_srch_tag),
    .srch_any_source    (slice_srch_any_source),
    .srch_any_tag       (slice_srch_any_tag),
    .srch_id            (slice_srch_id),
    .resp_valid         (slice_resp_valid[3]),
    .resp_ready         (slice_resp_ready[3]),
    .resp_id            (slice_resp_id[3]),
    .resp_status        (slice_resp_status[3]),
    .resp_header        (slice_resp_header[3]),
    .cfg_ctrl           ({6'b000000, cfg_control[3]}),
    .stat_ins_free      (stat_ins_free[3]),
    .stat_srch_free     (stat_srch_free[3]),
    .stat_span          (stat_span[3]),
    .stat_occupancy     (stat_occupancy[3]),
    .stat_ready         (stat_ready[3]),
    .stat_flushed       (stat_flushed[3]),
    .stat_insert        (stat_insert[3]),
    .stat_match         (stat_match[3]),
    .stat_miss          (stat_miss[3]),
    .stat_discard       (stat_discard[3]),
    .stat_discard_valid (stat_discard_valid[3]),
    .scan_in            (scan_chain[3]),
    .scan_out           (scan_chain[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  // slice chains 0 to 3 in series, the top's chains 4 to 6 are stitched by the flow
  assign scan_chain[0] = scan_in[3:0];
  assign scan_out      = {3'b000, scan_chain[4]};

  // response merge
  umq_response_merge u_response_merge (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .port_enable   (core_rst_sync_n),
    .slice_valid   (slice_resp_valid),
    .slice_ready   (slice_resp_ready),
    .slice_id      (slice_resp_id),
    .slice_status  (slice_resp_status),
    .slice_header  (slice_resp_header),
    .unknown_valid (unknown_valid),
    .unknown_pop   (unknown_pop),
    .unknown_id    (unknown_id),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_id       (resp_id),
    .resp_status   (resp_status),
    .resp_header   (resp_header)
  );

  // register access across the clock domains
  umq_ahb_slave u_ahb_slave (
    .fab_clk          (fab_clk),
    .fab_reset_n      (fab_reset_n),
    .core_reset_fab_n (core_reset_fab_n),
    .port_enable      (fab_rst_sync_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .request          (request),
    .acknowledge      (acknowledge),
    .held_address     (held_address),
    .held_write       (held_write),
    .held_wdata       (held_wdata),
    .result_data      (result_data),
    .result_error     (result_error)
  );

  umq_ahb_core u_ahb_core (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .request          (request),
    .held_address     (held_address),
    .held_write       (held_write),
    .held_wdata       (held_wdata),
    .acknowledge      (acknowledge),
    .result_data      (result_data),
    .result_error     (result_error),
    .register_address (register_address),
    .register_write   (register_write),
    .register_wdata   (register_wdata),
    .register_rdata   (register_rdata),
    .table_clearing   (table_clearing),
    .table_copy       (table_copy),
    .table_slot       (table_slot),
    .table_slot_next  (table_slot_next),
    .table_write      (table_write),
    .table_set        (table_set),
    .table_wdata      (table_wdata),
    .table_word_a     (insert_word),
    .table_word_b     (search_word)
  );

  umq_registers u_registers (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .address            (register_address),
    .write              (register_write),
    .wdata              (register_wdata),
    .rdata              (register_rdata),
    .miss_strict        (miss_strict),
    .table_copy         (table_copy),
    .table_clearing     (table_clearing),
    .insert_dropped     (insert_dropped),
    .search_unknown     (search_unknown),
    .cfg_control        (cfg_control),
    .stat_span          (stat_span),
    .stat_occupancy     (stat_occupancy),
    .stat_ready         (stat_ready),
    .stat_flushed       (stat_flushed),
    .stat_insert        (stat_insert),
    .stat_match         (stat_match),
    .stat_miss          (stat_miss),
    .stat_discard       (stat_discard),
    .stat_discard_valid (stat_discard_valid)
  );

endmodule
