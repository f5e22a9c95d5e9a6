`timescale 1ns/1ps

module umq_tb;

  import umq_model_pkg::*;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int CLEAR_CYCLES = 256;
  localparam int RELEASE_LIMIT = 300;

  // clocks and resets
  real period_ns = 1.111;
  real fab_offset_ns;
  real fab_stretch_ns = 0.0;
  realtime core_rise_time = 0.0;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  // insert link
  logic ins_valid = 1'b0;
  logic ins_ready;
  logic [127:0] ins_header = '0;

  // search link
  logic srch_valid = 1'b0;
  logic srch_ready;
  logic [15:0] srch_context = '0;
  logic [23:0] srch_source = '0;
  logic [31:0] srch_tag = '0;
  logic srch_any_source = 1'b0;
  logic srch_any_tag = 1'b0;
  logic [15:0] srch_id = '0;

  // response link
  logic resp_valid;
  logic resp_ready = 1'b0;
  logic [15:0] resp_id;
  logic [1:0] resp_status;
  logic [127:0] resp_header;

  // ahb-lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // test pins
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [6:0] scan_in = '0;
  logic [6:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  umq_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .ins_valid       (ins_valid),
    .ins_ready       (ins_ready),
    .ins_header      (ins_header),
    .srch_valid      (srch_valid),
    .srch_ready      (srch_ready),
    .srch_context    (srch_context),
    .srch_source     (srch_source),
    .srch_tag        (srch_tag),
    .srch_any_source (srch_any_source),
    .srch_any_tag    (srch_any_tag),
    .srch_id         (srch_id),
    .resp_valid      (resp_valid),
    .resp_ready      (resp_ready),
    .resp_id         (resp_id),
    .resp_status     (resp_status),
    .resp_header     (resp_header),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  umq_model model = new();

  string test_name = "workload";
  int unsigned seed = 1;
  longint unsigned random_state;

  // pseudo-random source of the bench, independent of the simulator's own generator
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    fab_offset_ns = period_ns * (0.2 + 0.06 * real'(seed % 10));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // a stretch lengthens the next low phase of fab_clk, once
  initial begin
    #(period_ns / 100.0);
    #(fab_offset_ns);
    forever begin
      #(period_ns + fab_stretch_ns);
      fab_stretch_ns = 0.0;
      fab_clk = 1'b1;
      #(period_ns);
      fab_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    core_rise_time = $realtime;

  // stimulus queues
  typedef struct packed {
    logic [127:0] header;
    logic probe;
    logic [7:0] probe_delay;
    logic [63:0] earliest;
  } insert_item_t;

  typedef struct packed {
    search_t request;
    logic [63:0] earliest;
  } search_item_t;

  insert_item_t insert_queue [$];
  search_item_t search_queue [$];
  logic [15:0] next_search_id = 16'h0100;
  logic [23:0] next_handle = 24'h000001;

  longint cycle = 0;
  bit core_started = 0;
  int core_reset_edges = 0;
  longint release_cycle = -100000;
  bit core_logic_reset = 1;
  bit first_traffic_on_release = 0;
  longint first_ins_ready_after_release = -1;
  longint first_srch_ready_after_release = -1;
  int core_reset_count = 0;
  bit core_reset_fell = 0;
  bit core_outputs_held = 0;
  bit link_must_stop = 0;
  bit inserts_must_stop = 0;

  // link statistics
  int unsigned inserts_accepted = 0;
  int unsigned searches_accepted = 0;
  int unsigned insert_stall_cycles = 0;
  int unsigned search_stall_cycles = 0;
  longint first_insert_after_release = -1;
  longint first_search_after_release = -1;
  int unsigned latency_of [65536];
  int unsigned extra_of [65536];
  logic [1:0] status_of [65536];
  bit answered [65536];

  // rated-load window
  bit window_on = 0;
  longint window_first = -1;
  longint window_last = -1;
  int unsigned window_inserts = 0;
  int unsigned window_ready_cycles = 0;
  int unsigned window_insert_low = 0;
  int unsigned window_search_low = 0;

  // response monitor state
  bit response_held = 0;
  bit response_valid_before = 0;
  bit response_taken_before = 0;
  longint response_first_seen = 0;
  logic [15:0] held_id;
  logic [1:0] held_status;
  logic [127:0] held_header;

  // response backpressure
  int resp_stall_percent = 0;
  int resp_burst_percent = 0;
  bit resp_hold_low = 0;
  int resp_burst_left = 0;

  function automatic logic [127:0] new_header(logic [15:0] context_id, logic [23:0] source, logic [31:0] tag);
    logic [127:0] header;
    header = make_header(source, tag, context_id, random_word(), next_handle);
    next_handle = next_handle + 24'd1;
    return header;
  endfunction

  function automatic search_t search_of(logic [127:0] header, bit any_source, bit any_tag);
    search_t request;
    request.id = '0;
    request.context_id = header_context(header);
    request.source = any_source ? 24'(random_word()) : header_source(header);
    request.tag = any_tag ? random_word() : header_tag(header);
    request.any_source = any_source;
    request.any_tag = any_tag;
    return request;
  endfunction

  function automatic void push_insert(logic [127:0] header, bit probe, int probe_delay = VISIBLE_AFTER,
                                      longint earliest = 0);
    insert_item_t item;
    item.header = header;
    item.probe = probe;
    item.probe_delay = 8'(probe_delay);
    item.earliest = 64'(earliest);
    insert_queue.push_back(item);
  endfunction

  function automatic void push_search(search_t request, longint earliest = 0);
    search_item_t item;
    request.id = next_search_id;
    next_search_id = next_search_id + 16'd1;
    item.request = request;
    item.earliest = 64'(earliest);
    search_queue.push_back(item);
  endfunction

  // a pulse that falls and rises between two edges resets the core all the same, so the edge
  // after it is taken as a reset edge and as the first edge after release at once
  always @(negedge core_rst_n)
    core_reset_fell = 1;

  // link outputs low from the fall of core_rst_n until the reset ends for the block
  function automatic void expect_link_outputs_low(string when);
    if (ins_ready !== 1'b0 || srch_ready !== 1'b0 || resp_valid !== 1'b0)
      fail($sformatf("cycle %0d ins_ready %b srch_ready %b resp_valid %b %s", cycle, ins_ready, srch_ready,
                     resp_valid, when));
  endfunction

  // the outputs fall through a path with no delay, so they are sampled 1 ps after the fall
  always @(negedge core_rst_n) begin
    core_outputs_held = 1;
    #0.001;
    expect_link_outputs_low("1 ps after core_rst_n fell");
  end

  always @(posedge ins_ready or posedge srch_ready or posedge resp_valid)
    if (core_outputs_held)
      expect_link_outputs_low("while the core is in reset");

  // core_clk edge: monitor, model and drivers
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    model.cycle = cycle;

    if (core_logic_reset || !core_rst_n || core_reset_fell)
      for (int tag = 0; tag < 256; tag++)
        if (ahb_state[tag] == 0)
          ahb_core_reset_seen[tag] = 1;

    if (!core_rst_n || core_reset_fell) begin
      if (core_reset_edges == 0) begin
        core_reset_count++;
        if (ins_valid && ins_ready === 1'b1 && insert_queue.size() != 0)
          void'(insert_queue.pop_front());
        if (srch_valid && srch_ready === 1'b1 && search_queue.size() != 0)
          void'(search_queue.pop_front());
      end
      core_reset_edges++;
      core_started = 1;
      core_logic_reset = 1;
      model.reset_state();
      response_held = 0;
      response_valid_before = 0;
      response_taken_before = 0;
      first_insert_after_release = -1;
      first_search_after_release = -1;
      first_ins_ready_after_release = -1;
      first_srch_ready_after_release = -1;
    end
    core_reset_fell = 0;

    if (core_rst_n && core_started) begin
      if (core_reset_edges != 0)
        release_cycle = cycle;
      core_reset_edges = 0;

      // the reset synchronizer lets go at the second edge after release, and traffic waiting
      // for the first ready is offered from the next cycle
      if (core_logic_reset && cycle == release_cycle + 1) begin
        core_logic_reset = 0;
        core_outputs_held = 0;
        if (first_traffic_on_release)
          queue_first_traffic();
        first_traffic_on_release = 0;
      end
      monitor_outputs();
      monitor_response();
      accept_transfers();
      model.step(resp_ready);
    end

    drive_links();
  end

  task automatic monitor_outputs();
    if ($isunknown({ins_ready, srch_ready, resp_valid}))
      fail($sformatf("cycle %0d unknown link control: ins_ready %b srch_ready %b resp_valid %b", cycle, ins_ready,
                     srch_ready, resp_valid));
    if (cycle <= release_cycle + 1 + CLEAR_CYCLES && (ins_ready === 1'b1 || srch_ready === 1'b1))
      fail($sformatf("cycle %0d ready high %0d cycles after core reset ended, inside the %0d-cycle table clear", cycle,
                     cycle - release_cycle - 1, CLEAR_CYCLES));
    if (ins_ready === 1'b1 && first_ins_ready_after_release < 0)
      first_ins_ready_after_release = cycle;
    if (srch_ready === 1'b1 && first_srch_ready_after_release < 0)
      first_srch_ready_after_release = cycle;
    if (cycle == release_cycle + RELEASE_LIMIT && (first_ins_ready_after_release < 0 || first_srch_ready_after_release < 0))
      fail($sformatf("cycle %0d ready outputs not both raised %0d cycles after core reset release", cycle,
                     RELEASE_LIMIT));
  endtask

  task automatic monitor_response();
    if (response_held) begin
      if (resp_valid !== 1'b1)
        fail($sformatf("cycle %0d resp_valid fell while resp_ready was low", cycle));
      else if (resp_id !== held_id || resp_status !== held_status || resp_header !== held_header)
        fail($sformatf("cycle %0d response %h changed while stalled", cycle, held_id));
    end
    if (resp_valid === 1'b1) begin
      if ($isunknown({resp_id, resp_status, resp_header}))
        fail($sformatf("cycle %0d response with unknown bits: id %h status %b", cycle, resp_id, resp_status));
      if (!response_valid_before || response_taken_before)
        response_first_seen = cycle - 1;
      if (resp_ready) begin
        model.response(resp_id, resp_status, resp_header, response_first_seen);
        latency_of[resp_id] = model.last_latency;
        extra_of[resp_id] = model.last_extra;
        status_of[resp_id] = resp_status;
        answered[resp_id] = 1;
      end
    end
    response_held = resp_valid === 1'b1 && !resp_ready;
    response_taken_before = resp_valid === 1'b1 && resp_ready;
    response_valid_before = resp_valid === 1'b1;
    held_id = resp_id;
    held_status = resp_status;
    held_header = resp_header;
  endtask

  task automatic accept_transfers();
    insert_item_t item;
    search_item_t search_item;
    search_t probe;

    if (ins_valid && ins_ready) begin
      item = insert_queue.pop_front();
      if (link_must_stop || inserts_must_stop)
        fail($sformatf("cycle %0d insert %s accepted while the link must be stopped", cycle,
                       header_text(item.header)));
      model.insert_accepted(item.header);
      inserts_accepted++;
      if (first_insert_after_release < 0)
        first_insert_after_release = cycle;
      if (item.probe) begin
        probe = search_of(item.header, 0, 0);
        push_search(probe, cycle + longint'(item.probe_delay));
      end
      if (window_on) begin
        if (window_first < 0)
          window_first = cycle;
        window_last = cycle;
        window_inserts++;
      end
    end else if (ins_valid) begin
      insert_stall_cycles++;
    end

    if (srch_valid && srch_ready) begin
      search_item = search_queue.pop_front();
      if (link_must_stop)
        fail($sformatf("cycle %0d search %h accepted while the link must be stopped", cycle,
                       search_item.request.id));
      answered[search_item.request.id] = 0;
      void'(model.search_accepted(search_item.request));
      searches_accepted++;
      if (first_search_after_release < 0)
        first_search_after_release = cycle;
    end else if (srch_valid) begin
      search_stall_cycles++;
    end

    if (window_on && window_first >= 0) begin
      window_ready_cycles++;
      if (!ins_ready)
        window_insert_low++;
      if (!srch_ready)
        window_search_low++;
    end
  endtask

  task automatic drive_links();
    if (insert_queue.size() != 0 && insert_queue[0].earliest <= 64'(cycle + 1)) begin
      ins_valid <= 1'b1;
      ins_header <= insert_queue[0].header;
    end else begin
      ins_valid <= 1'b0;
    end

    if (search_queue.size() != 0 && search_queue[0].earliest <= 64'(cycle + 1)) begin
      srch_valid <= 1'b1;
      srch_context <= search_queue[0].request.context_id;
      srch_source <= search_queue[0].request.source;
      srch_tag <= search_queue[0].request.tag;
      srch_any_source <= search_queue[0].request.any_source;
      srch_any_tag <= search_queue[0].request.any_tag;
      srch_id <= search_queue[0].request.id;
    end else begin
      srch_valid <= 1'b0;
    end

    if (resp_burst_left > 0) begin
      resp_burst_left--;
      resp_ready <= 1'b0;
    end else if (resp_hold_low) begin
      resp_ready <= 1'b0;
    end else if (chance(resp_burst_percent)) begin
      resp_burst_left = 4 + int'(random_below(40));
      resp_ready <= 1'b0;
    end else begin
      resp_ready <= !chance(resp_stall_percent);
    end
  endtask

  // random traffic
  bit generator_on = 0;
  int generator_insert_percent = 50;
  int generator_search_percent = 50;
  int generator_probe_percent = 20;
  int generator_hit_percent = 60;
  int generator_reap_percent = 15;
  int generator_reap_span = SLOTS * 5 / 8;
  int generator_any_source_percent = 15;
  int generator_any_tag_percent = 15;
  int generator_unknown_percent = 0;
  int generator_sources = 8;
  int generator_tags = 8;
  bit generator_colliding = 0;
  logic [23:0] generator_source_base = 24'h00_1200;
  logic [31:0] generator_tag_base = 32'h0000_5500;
  logic [15:0] generator_contexts [$];
  logic [15:0] generator_unknown [$];
  logic [127:0] recent_headers [$];

  function automatic logic [23:0] generator_source();
    int index;
    index = int'(random_below(generator_sources));
    if (generator_colliding)
      return generator_source_base ^ 24'(index * 65);
    return generator_source_base + 24'(index);
  endfunction

  function automatic logic [31:0] generator_tag();
    int index;
    index = int'(random_below(generator_tags));
    if (generator_colliding)
      return generator_tag_base ^ 32'(index * 65);
    return generator_tag_base + 32'(index);
  endfunction

  function automatic logic [15:0] generator_context();
    if (generator_unknown.size() != 0 && chance(generator_unknown_percent))
      return generator_unknown[random_below(generator_unknown.size())];
    return generator_contexts[random_below(generator_contexts.size())];
  endfunction

  always @(negedge core_clk) begin
    logic [127:0] header;
    search_t request;
    int target;
    if (generator_on && generator_contexts.size() != 0) begin
      if (insert_queue.size() < 2 && chance(generator_insert_percent)) begin
        header = new_header(generator_context(), generator_source(), generator_tag());
        push_insert(header, chance(generator_probe_percent), VISIBLE_AFTER + int'(random_below(3)));
        recent_headers.push_back(header);
        if (recent_headers.size() > 48)
          void'(recent_headers.pop_front());
      end
      if (search_queue.size() < 2 && chance(generator_search_percent)) begin
        target = int'(random_below(SLICES));
        for (int s = 0; s < SLICES; s++)
          if (model.lagging_span(s) > generator_reap_span)
            target = s;
        if (model.occupancy(target) != 0 &&
            (model.lagging_span(target) > generator_reap_span || chance(generator_reap_percent))) begin
          header = model.present[target][0].header;
        end else if (recent_headers.size() != 0 && chance(generator_hit_percent)) begin
          header = recent_headers[random_below(recent_headers.size())];
        end else begin
          header = make_header(generator_source(), generator_tag(), generator_context(), '0, '0);
        end
        request = search_of(header, chance(generator_any_source_percent), chance(generator_any_tag_percent));
        push_search(request);
      end
    end
  end

  // ahb-lite master
  typedef struct packed {
    logic [7:0] tag;
    logic select;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit address_active = 0;
  bit data_active = 0;
  int data_wait = 0;
  bit error_first = 0;
  int fab_reset_edges = 0;
  bit fab_started = 0;
  bit fab_in_reset = 0;
  int fab_release_edges = 0;
  longint fab_reset_end = -1;
  bit ahb_manual = 0;
  longint fab_cycle = 0;
  logic [7:0] next_ahb_tag = 8'd0;

  int ahb_state [256];
  logic [31:0] ahb_rdata [256];
  bit ahb_error [256];
  int ahb_waits [256];
  longint ahb_done_cycle [256];
  longint ahb_issue_cycle [256];
  longint ahb_address_cycle [256];
  bit ahb_core_reset_seen [256];
  snapshot_t ahb_issue_snapshot [256];
  snapshot_t ahb_done_snapshot [256];
  int unsigned ahb_completed = 0;
  int unsigned ahb_errors = 0;

  bit fab_reset_fell = 0;
  bit fab_reset_window = 0;
  int unsigned fab_reset_transfers = 0;

`ifdef BENCH_HANDSHAKE_PEEK
  // crossing handshake at the last fall of fab_rst_n
  logic fall_request = 1'b0;
  logic fall_acknowledge = 1'b0;
  longint fall_fab_cycle = -1;
`endif

  // slave outputs idle from the fall of fab_rst_n until the reset ends for the block
  function automatic void expect_slave_idle(string when);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("fab cycle %0d hreadyout %b hresp %b %s", fab_cycle, ahb_hreadyout, ahb_hresp, when));
  endfunction

  // a pulse with no fab_clk edge inside resets the slave all the same, so the edge after it is
  // taken as a reset edge and as the first edge after release
  always @(negedge fab_rst_n) begin
`ifdef BENCH_HANDSHAKE_PEEK
    fall_request = dut.u_ahb_slave.request;
    fall_acknowledge = dut.u_ahb_slave.acknowledge_sync;
    fall_fab_cycle = fab_cycle;
`endif
    fab_reset_fell = 1;
    fab_reset_window = 1;
    #0.001;
    expect_slave_idle("1 ps after fab_rst_n fell");
  end

  always @(negedge ahb_hreadyout or posedge ahb_hresp)
    if (fab_reset_window)
      expect_slave_idle("while fab logic is in reset");

  // link transfers taken while the slave is in reset
  always @(posedge core_clk)
    if (fab_reset_window)
      fab_reset_transfers += int'(ins_valid && ins_ready === 1'b1) + int'(srch_valid && srch_ready === 1'b1);

  always @(posedge fab_clk) begin
    fab_cycle = fab_cycle + 1;
    if (core_logic_reset || !core_rst_n)
      for (int tag = 0; tag < 256; tag++)
        if (ahb_state[tag] == 0)
          ahb_core_reset_seen[tag] = 1;

    // the fab reset ends at the second edge after fab_rst_n rises, when its synchronizer lets go
    if (!fab_rst_n) begin
      fab_in_reset = 1;
      fab_release_edges = 0;
    end else if (fab_reset_fell) begin
      fab_in_reset = 1;
      fab_release_edges = 1;
    end else if (fab_in_reset) begin
      fab_release_edges++;
    end
    fab_reset_fell = 0;

    if (fab_in_reset) begin
      // the master is reset with the fabric and drops what it has not yet presented
      if (fab_reset_edges == 0)
        foreach (ahb_queue[i])
          ahb_state[ahb_queue[i].tag] = 2;
      if (fab_reset_edges == 0)
        ahb_queue.delete();
      fab_reset_edges++;
      fab_started = 1;
      if (data_active) begin
        ahb_state[data_phase.tag] = 2;
        if (data_phase.write)
          model.write_dropped(data_phase.address);
      end
      if (address_active)
        ahb_state[address_phase.tag] = 2;
      data_active = 0;
      address_active = 0;
      error_first = 0;
      if (fab_release_edges == 2) begin
        fab_in_reset = 0;
        fab_reset_window = 0;
        fab_reset_end = fab_cycle;
        if (ahb_queue.size() != 0)
          start_address_phase();
        else if (!ahb_manual)
          drive_idle();
      end else if (!ahb_manual) begin
        drive_idle();
      end
    end else if (fab_started) begin
      fab_reset_edges = 0;
      if (ahb_hreadyout === 1'b1) begin
        if (error_first && !(data_active && ahb_hresp === 1'b1))
          fail($sformatf("fab cycle %0d ERROR response did not complete in its second cycle", fab_cycle));
        if (data_active)
          finish_data_phase();
        else if (ahb_hresp !== 1'b0)
          fail($sformatf("fab cycle %0d hresp high with no transfer in its data phase", fab_cycle));
        error_first = 0;
        data_active = 0;
        if (address_active) begin
          data_phase = address_phase;
          data_active = 1;
          data_wait = 0;
          ahb_hwdata <= address_phase.data;
          ahb_issue_snapshot[address_phase.tag] = model.snapshot();
          ahb_issue_cycle[address_phase.tag] = cycle;
          ahb_address_cycle[address_phase.tag] = fab_cycle;
          if (address_phase.select && address_phase.trans == HTRANS_NONSEQ && address_phase.write &&
              address_phase.size == 3'b010 && address_phase.address[1:0] == 2'b00)
            model.write_started(address_phase.address, address_phase.data);
        end
        address_active = 0;
        if (ahb_queue.size() != 0)
          start_address_phase();
        else
          drive_idle();
      end else if (ahb_hreadyout === 1'b0) begin
        if (!data_active)
          fail($sformatf("fab cycle %0d hreadyout low with no transfer in its data phase", fab_cycle));
        else if (!(data_phase.select && data_phase.trans == HTRANS_NONSEQ))
          fail($sformatf("fab cycle %0d wait state on an idle, busy or unselected transfer", fab_cycle));
        if (error_first)
          fail($sformatf("fab cycle %0d ERROR response longer than two cycles", fab_cycle));
        error_first = ahb_hresp === 1'b1;
        data_wait++;
        if (data_wait == 4000)
          fail($sformatf("fab cycle %0d access to %h still waiting after %0d cycles", fab_cycle,
                         data_phase.address, data_wait));
      end else begin
        fail($sformatf("fab cycle %0d hreadyout is unknown", fab_cycle));
      end
    end
  end

  task automatic start_address_phase();
    address_phase = ahb_queue.pop_front();
    address_active = 1;
    ahb_hsel <= address_phase.select;
    ahb_htrans <= address_phase.trans;
    ahb_haddr <= address_phase.address;
    ahb_hwrite <= address_phase.write;
    ahb_hsize <= address_phase.size;
    ahb_hburst <= 3'(random_below(8));
    ahb_hprot <= 4'(random_below(16));
  endtask

  task automatic drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= 12'(random_below(4096));
  endtask

  task automatic finish_data_phase();
    logic [7:0] tag;
    bit word_access;
    tag = data_phase.tag;
    ahb_rdata[tag] = ahb_hrdata;
    ahb_error[tag] = ahb_hresp === 1'b1;
    ahb_waits[tag] = data_wait;
    ahb_done_cycle[tag] = cycle;
    ahb_done_snapshot[tag] = model.snapshot();
    ahb_state[tag] = 1;
    ahb_completed++;
    if (!(data_phase.select && data_phase.trans == HTRANS_NONSEQ)) begin
      if (ahb_hresp !== 1'b0)
        fail($sformatf("fab cycle %0d idle, busy or unselected transfer answered with ERROR", fab_cycle));
      return;
    end
    if (ahb_hresp === 1'b1)
      ahb_errors++;
    word_access = data_phase.size == 3'b010 && data_phase.address[1:0] == 2'b00;
    if (!word_access) begin
      if (ahb_hresp !== 1'b1)
        fail($sformatf("fab cycle %0d access of size %0d at %h answered OKAY, expected ERROR", fab_cycle,
                       data_phase.size, data_phase.address));
      return;
    end
    if (ahb_hresp === 1'b1 && !core_logic_reset && !ahb_core_reset_seen[tag])
      fail($sformatf("fab cycle %0d access to %h answered ERROR with core logic out of reset", fab_cycle,
                     data_phase.address));
    if (ahb_hresp === 1'b0 && data_phase.write)
      model.write_register(data_phase.address, data_phase.data);
    else if (data_phase.write)
      model.write_dropped(data_phase.address);
    if (!data_phase.write && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata))
      fail($sformatf("fab cycle %0d read of %h returned unknown bits %h", fab_cycle, data_phase.address,
                     ahb_hrdata));
  endtask

  function automatic logic [7:0] ahb_issue(logic write, logic [11:0] address, logic [31:0] data,
                                           logic [2:0] size = 3'b010, logic [1:0] trans = HTRANS_NONSEQ,
                                           logic select = 1'b1);
    ahb_request_t request;
    request.tag = next_ahb_tag;
    next_ahb_tag = next_ahb_tag + 8'd1;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.address = address;
    request.data = data;
    ahb_state[request.tag] = 0;
    ahb_core_reset_seen[request.tag] = core_logic_reset || !core_rst_n;
    ahb_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic ahb_wait(logic [7:0] tag);
    int limit;
    limit = 0;
    while (ahb_state[tag] == 0) begin
      @(negedge fab_clk);
      limit++;
      if (limit == 6000) begin
        fail($sformatf("AHB transfer %0d never completed", tag));
        ahb_state[tag] = 2;
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [7:0] tag;
    tag = ahb_issue(1'b1, address, data);
    ahb_wait(tag);
    if (ahb_state[tag] == 1 && ahb_error[tag])
      fail($sformatf("write of %h to %h answered ERROR", data, address));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    logic [7:0] tag;
    tag = ahb_issue(1'b0, address, '0);
    ahb_wait(tag);
    data = ahb_rdata[tag];
    if (ahb_state[tag] == 1 && ahb_error[tag])
      fail($sformatf("read of %h answered ERROR", address));
  endtask

  // read of a register that must hold exactly the model's value
  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  function automatic logic [31:0] below(logic [31:0] value, int margin);
    return value > 32'(margin) ? value - 32'(margin) : '0;
  endfunction

  // register read while traffic runs: counters are held between their values at issue and at completion
  task automatic ahb_check_busy(logic [11:0] address);
    logic [7:0] tag;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] low;
    logic [31:0] high;
    snapshot_t at_issue;
    snapshot_t at_done;
    int index;
    bit bounded;
    tag = ahb_issue(1'b0, address, '0);
    ahb_wait(tag);
    if (ahb_state[tag] != 1)
      return;
    if (ahb_error[tag] || ahb_core_reset_seen[tag])
      return;
    if (ahb_issue_cycle[tag] < release_cycle + CLEAR_CYCLES + 64 && (address == 12'h004 || address[11:4] == 8'h02))
      return;
    data = ahb_rdata[tag];
    at_issue = ahb_issue_snapshot[tag];
    at_done = ahb_done_snapshot[tag];
    index = int'(address[5:4]);
    bounded = 1;
    if (address >= 12'h100 && address <= 12'h13c) begin
      case (address[3:2])
        2'd0: begin
          low = below(at_issue.inserts[index], 2);
          high = at_done.inserts[index];
        end
        2'd1: begin
          low = at_issue.match_totals[index];
          high = at_done.match_totals[index] + 32'(at_done.pending[index]);
        end
        2'd2: begin
          low = at_issue.misses[index];
          high = at_done.misses[index] + 32'(at_done.pending[index]);
        end
        default: begin
          low = at_issue.discards[index];
          high = at_done.discards[index] + 32'(at_done.occupancy[index]);
        end
      endcase
    end else if (address == 12'h040) begin
      low = below(at_issue.drops, 2);
      high = at_done.drops;
    end else if (address == 12'h044) begin
      low = below(at_issue.unknowns, 2 + int'(at_issue.pending_unknown));
      high = at_done.unknowns;
    end else if (address >= 12'h020 && address <= 12'h02c) begin
      bounded = 0;
      if (data[25:16] > data[9:0] || data[9:0] > 10'(SLOTS) || data[15:10] != '0 || data[31:26] != '0)
        fail($sformatf("SLICE_STATE[%0d] reads %h: occupancy %0d span %0d", address[3:2], data, data[25:16],
                       data[9:0]));
    end else if (address == 12'h008) begin
      bounded = 0;
      if ((data[0] && !at_done.error_drop) || (at_issue.error_drop && !data[0]) ||
          (data[1] && !at_done.error_unknown) || (at_issue.error_unknown && !data[1]) ||
          (data[3:2] != '0) || (data[31:8] != '0))
        fail($sformatf("ERROR reads %h during traffic, model drop %b..%b unknown %b..%b", data,
                       at_issue.error_drop, at_done.error_drop, at_issue.error_unknown, at_done.error_unknown));
    end else if (address == 12'h004) begin
      bounded = 0;
      if (!data[0] || data[3:1] != '0 || data[31:12] != '0)
        fail($sformatf("STATUS reads %h during traffic", data));
    end else begin
      bounded = 0;
      void'(model.exact_register(address, expected));
      if (data !== expected)
        fail($sformatf("register %h reads %h during traffic, expected %h", address, data, expected));
    end
    if (bounded && (data < low || data > high))
      fail($sformatf("counter %h reads %0d during traffic, expected %0d to %0d", address, data, low, high));
  endtask

  // every register against the model with the link idle
  task automatic check_registers(int table_set = -1);
    logic [31:0] data;
    logic [31:0] expected;
    logic [11:0] address;
    int span;
    bit must;
    for (int s = 0; s < SLICES; s++) begin
      ahb_read(12'h020 + 12'(4 * s), data);
      if (int'(data[25:16]) != model.occupancy(s))
        fail($sformatf("SLICE_STATE[%0d] occupancy %0d, expected %0d", s, data[25:16], model.occupancy(s)));
      span = int'(data[9:0]);
      if (model.cycle - model.last_removal[s] > SLOTS + 16) begin
        if (span != model.settled_span(s))
          fail($sformatf("SLICE_STATE[%0d] span %0d, expected %0d", s, span, model.settled_span(s)));
      end else if (span < model.settled_span(s) || span > model.lagging_span(s) + 2) begin
        fail($sformatf("SLICE_STATE[%0d] span %0d outside %0d to %0d", s, span, model.settled_span(s),
                       model.lagging_span(s) + 2));
      end
      if (data[15:10] != '0 || data[31:26] != '0)
        fail($sformatf("SLICE_STATE[%0d] reads %h with reserved bits set", s, data));
    end
    ahb_read(12'h008, data);
    if (data[0] !== model.error_drop || data[1] !== model.error_unknown || data[3:2] != '0 || data[31:8] != '0)
      fail($sformatf("ERROR reads %h, expected drop %b unknown %b", data, model.error_drop, model.error_unknown));
    for (int s = 0; s < SLICES; s++) begin
      must = model.settled_span(s) == SLOTS;
      if (must && !data[4+s])
        fail($sformatf("ERROR bit %0d clear while ring %0d spans %0d slots", 4 + s, s, SLOTS));
      if (data[4+s] && !model.ring_full_may[s] && !must)
        fail($sformatf("ERROR bit %0d set although ring %0d never reached %0d slots", 4 + s, s, SLOTS));
    end
    for (int index = 0; index < 40; index++) begin
      if (index < 2)
        address = 12'(4 * index);
      else if (index < 6)
        address = 12'h010 + 12'(4 * (index - 2));
      else if (index < 8)
        address = 12'h040 + 12'(4 * (index - 6));
      else if (index < 24)
        address = 12'h100 + 12'(4 * (index - 8));
      else if (index < 32)
        address = unmapped_address(index - 24);
      else if (index < 36 && table_set >= 0)
        address = 12'h800 + 12'(8 * ((table_set + (index - 32) / 2) % 256)) + 12'(4 * (index % 2));
      else
        continue;
      void'(model.exact_register(address, expected));
      ahb_expect(address, expected);
    end
  endtask

  function automatic logic [11:0] unmapped_address(int index);
    case (index)
      0: return 12'h00c;
      1: return 12'h030;
      2: return 12'h03c;
      3: return 12'h048;
      4: return 12'h0fc;
      5: return 12'h140;
      6: return 12'h200;
      default: return 12'h7fc;
    endcase
  endfunction

  // background register reads
  bit background_on = 0;
  bit background_table = 0;

  initial begin
    logic [11:0] address;
    int choice;
    forever begin
      @(negedge fab_clk);
      if (background_on && fab_rst_n && ahb_queue.size() == 0) begin
        choice = int'(random_below(10));
        if (background_table && choice < 5)
          address = 12'h800 + 12'(4 * random_below(512));
        else if (choice < 7)
          address = 12'h100 + 12'(4 * random_below(16));
        else if (choice == 7)
          address = 12'h020 + 12'(4 * random_below(4));
        else if (choice == 8)
          address = 12'h040 + 12'(4 * random_below(2));
        else
          address = 12'h004 + 12'(4 * random_below(2));
        ahb_check_busy(address);
      end
    end
  end

  // waits
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_link_ready(int limit = 1200);
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (!(ins_ready === 1'b1 && srch_ready === 1'b1)) begin
      @(negedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("cycle %0d link not ready %0d cycles after reset or flush", cycle, limit));
        return;
      end
    end
  endtask

  task automatic wait_inserts_sent(int limit = 20000);
    int waited;
    waited = 0;
    while (insert_queue.size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("cycle %0d %0d inserts still waiting for ins_ready", cycle, insert_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited;
    bit saved_hold;
    int saved_stall;
    int saved_burst;
    saved_hold = resp_hold_low;
    saved_stall = resp_stall_percent;
    saved_burst = resp_burst_percent;
    resp_hold_low = 0;
    resp_stall_percent = 0;
    resp_burst_percent = 0;
    waited = 0;
    while (insert_queue.size() != 0 || search_queue.size() != 0 || model.busy() || resp_valid === 1'b1 ||
           ahb_queue.size() != 0) begin
      @(negedge core_clk);
      waited++;

      // random traffic can leave a ring full with inserts still waiting, and only a search for
      // its oldest header lets them in
      if (insert_queue.size() != 0 && search_queue.size() == 0 && !model.busy())
        for (int s = 0; s < SLICES; s++)
          if (model.occupancy(s) != 0 && model.settled_span(s) > SLOTS - 4 && search_queue.size() == 0)
            push_search(search_of(model.present[s][0].header, 0, 0));

      if (waited == limit) begin
        fail($sformatf("cycle %0d not idle after %0d cycles: %0d inserts and %0d searches queued, spans %0d %0d %0d %0d",
                       cycle, limit, insert_queue.size(), search_queue.size(), model.lagging_span(0),
                       model.lagging_span(1), model.lagging_span(2), model.lagging_span(3)));
        for (int s = 0; s < SLICES; s++)
          if (model.pending[s].size() != 0)
            fail($sformatf("slice %0d still owes %0d responses, first id %h accepted at %0d", s,
                           model.pending[s].size(), model.pending[s][0].request.id,
                           model.pending[s][0].accept_cycle));
        if (model.pending_unknown.size() != 0)
          fail($sformatf("%0d unknown-context responses never came", model.pending_unknown.size()));
        abandon();
      end
    end
    core_cycles(4);
    resp_hold_low = saved_hold;
    resp_stall_percent = saved_stall;
    resp_burst_percent = saved_burst;
  endtask

  task automatic wait_answered(logic [15:0] id, int limit = 4000);
    int waited;
    waited = 0;
    while (!answered[id]) begin
      @(negedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("cycle %0d search %h not answered after %0d cycles", cycle, id, limit));
        abandon();
      end
    end
  endtask

  // a search that is never answered, or a link that never goes quiet, leaves the bench out of
  // step with the design, so the run ends here instead of waiting out every later limit
  task automatic abandon();
    $display("BENCH FAIL %0d failures, run abandoned at cycle %0d", failures, cycle);
    $finish;
  endtask

  // resets
  task automatic power_up(bit first_traffic);
    // power-on reset falls just after time 0, so that the reset synchronizers see an edge
    // whatever state the flops start in
    if ($realtime == 0.0)
      #(period_ns * 0.1);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_cycles(12);
    @(posedge fab_clk);
    #(period_ns * 0.4);
    fab_rst_n = 1'b1;
    core_cycles(3);
    first_traffic_on_release = first_traffic;
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    wait_link_ready();
  endtask

  // an insert and two searches offered from the first cycle after core reset ends
  function automatic void queue_first_traffic();
    logic [127:0] header;
    header = new_header(16'h0a11, 24'h0000a1, 32'h0000_00a1);
    push_insert(header, 1);
    push_search(search_of(header, 0, 0));
    push_search(search_of(new_header(16'h0a11, 24'h0000a2, 32'h0000_00a2), 0, 0));
  endfunction

  task automatic report_first_traffic();
    core_cycles(3);
    $display("first transfers after core reset release: insert at +%0d, search at +%0d cycles, ready at +%0d and +%0d",
             first_insert_after_release - release_cycle, first_search_after_release - release_cycle,
             first_ins_ready_after_release - release_cycle, first_srch_ready_after_release - release_cycle);
    if (first_insert_after_release < 0 || first_search_after_release < 0)
      fail("no transfer accepted after core reset");
    else if (first_insert_after_release != first_ins_ready_after_release ||
             first_search_after_release != first_srch_ready_after_release)
      fail("waiting traffic was not accepted in the first cycle that ready was high after core reset");
  endtask

  // contexts
  function automatic logic [15:0] hashed_context(int target, int index, logic [15:0] base = 16'h1000);
    int found;
    found = 0;
    for (int value = int'(base); value < int'(base) + 8192; value++)
      if (int'(hash2(16'(value))) == target && model.table_hit(16'(value)) < 0 &&
          model.table_word[hash8(16'(value))][18] == 1'b0) begin
        if (found == index)
          return 16'(value);
        found++;
      end
    fail($sformatf("no context found for slice %0d", target));
    return '0;
  endfunction

  // writes one way of a table set, keeping the other ways
  task automatic write_way(logic [15:0] context_id, int way, int target, bit valid = 1);
    logic [63:0] word;
    logic [7:0] set;
    set = hash8(context_id);
    word = model.table_word[set];
    word[19*way +: 19] = {valid, 2'(target), context_id};
    ahb_write(12'h800 + 12'(8 * set), word[31:0]);
    ahb_write(12'h804 + 12'(8 * set), word[63:32]);
  endtask

  // a context steered by the table to a slice other than its own hash
  task automatic table_context(int target, int index, output logic [15:0] context_id);
    int found;
    found = 0;
    context_id = '0;
    for (int value = 16'h3000 + 97 * index; value < 16'h3000 + 97 * index + 8192; value++)
      if (int'(hash2(16'(value))) != target && model.table_word[hash8(16'(value))][18] == 1'b0) begin
        context_id = 16'(value);
        break;
      end
    write_way(context_id, 0, target);
  endtask

  task automatic flush_slice(int s);
    logic [31:0] status;
    int polls;
    ahb_write(12'h010 + 12'(4 * s), 32'h1);
    core_cycles(8);
    link_must_stop = 1;
    polls = 0;
    status = '0;
    while (!status[8+s]) begin
      ahb_read(12'h004, status);
      polls++;
      if (polls == 600) begin
        fail($sformatf("slice %0d never reported flushed", s));
        break;
      end
    end
    if (status[4+s])
      fail($sformatf("STATUS %h shows slice %0d ready while flushed", status, s));
    model.flushed(s);
    link_must_stop = 0;
    ahb_write(12'h010 + 12'(4 * s), 32'h0);
  endtask

  task automatic set_slice_control(int s, logic [1:0] value);
    ahb_write(12'h010 + 12'(4 * s), 32'(value));
  endtask

  task automatic search_isolated(search_t request);
    logic [15:0] id;
    @(negedge core_clk);
    id = next_search_id;
    push_search(request);
    wait_answered(id);
    core_cycles(3);
  endtask

  // isolated search on an idle slice, held to the idle latency plus 3 per rejected candidate
  task automatic expect_search(search_t request, logic [1:0] status, int extra);
    logic [15:0] id;
    id = next_search_id;
    search_isolated(request);
    if (!answered[id])
      return;
    if (status_of[id] != status || latency_of[id] != IDLE_LATENCY + 3 * extra)
      fail($sformatf("search %h (ctx %h src %h%s tag %h%s) answered status %0d after %0d cycles, expected status %0d after %0d",
                     id, request.context_id, request.source, request.any_source ? "(any)" : "", request.tag,
                     request.any_tag ? "(any)" : "", status_of[id], latency_of[id], status,
                     IDLE_LATENCY + 3 * extra));
  endtask

  // rows held by directed cases, which fillers stay off
  logic [63:0] kept_source_rows = '0;
  logic [63:0] kept_tag_rows = '0;

  function automatic logic [127:0] filler_header(logic [15:0] context_id);
    logic [23:0] source;
    logic [31:0] tag;
    source = 24'(random_word());
    tag = random_word();
    while (kept_source_rows[hash6_source(context_id, source)] || kept_tag_rows[hash6_tag(context_id, tag)]) begin
      source = 24'(random_word());
      tag = random_word();
    end
    return new_header(context_id, source, tag);
  endfunction

  // a header on a source row and a tag row that nothing else uses
  function automatic logic [127:0] keyed_header(logic [15:0] context_id, logic [31:0] tag_set = '0);
    logic [23:0] source;
    logic [31:0] tag;
    source = 24'(random_word());
    tag = random_word() | tag_set;
    while (kept_source_rows[hash6_source(context_id, source)] || kept_tag_rows[hash6_tag(context_id, tag)]) begin
      source = 24'(random_word());
      tag = random_word() | tag_set;
    end
    keep_rows(make_header(source, tag, context_id, '0, '0));
    return new_header(context_id, source, tag);
  endfunction

  function automatic void keep_rows(logic [127:0] header);
    kept_source_rows[hash6_source(header_context(header), header_source(header))] = 1'b1;
    kept_tag_rows[hash6_tag(header_context(header), header_tag(header))] = 1'b1;
  endfunction

  // same source and rows, with the tag bits flipped in pairs that cancel in H6T
  function automatic logic [127:0] row_twin(logic [127:0] header, logic [31:0] flip = 32'h0000_0041);
    return new_header(header_context(header), header_source(header), header_tag(header) ^ flip);
  endfunction

  task automatic random_phase(int cycles);
    generator_on = 1;
    core_cycles(cycles);
    generator_on = 0;
  endtask

  function automatic void generator_defaults();
    generator_insert_percent = 50;
    generator_search_percent = 50;
    generator_probe_percent = 20;
    generator_hit_percent = 60;
    generator_reap_percent = 15;
    generator_reap_span = SLOTS * 5 / 8;
    generator_any_source_percent = 15;
    generator_any_tag_percent = 15;
    generator_unknown_percent = 0;
    generator_sources = 8;
    generator_tags = 8;
    generator_colliding = 0;
    generator_contexts.delete();
    generator_unknown.delete();
    recent_headers.delete();
  endfunction

  // sustained rated load
  task automatic test_workload();
    logic [15:0] contexts [SLICES][2];
    logic [127:0] backlog [SLICES][$];
    logic [127:0] header;
    logic [127:0] odd_backlog [SLICES][$];
    longint next_slot [SLICES];
    int stalls_before;
    int search_stalls_before;
    int mode;
    int steady;
    int window_cycles;
    real insert_cycles;
    real match_cycles;

    for (int s = 0; s < SLICES; s++) begin
      contexts[s][0] = hashed_context(s, 0, 16'h2100);
      table_context(s, s, contexts[s][1]);
    end
    wait_quiet();

    for (int i = 0; i < 16 * SLICES; i++) begin
      @(negedge core_clk);
      header = new_header(contexts[i % SLICES][(i / SLICES) % 2], 24'(random_word()), random_word());
      push_insert(header, 0);
      backlog[i % SLICES].push_back(header);
    end
    wait_inserts_sent();
    core_cycles(16);

    bench_case = "rated_load";
    model.timing_checks = 1;
    model.latency_limit = 13;
    model.figure_window = 1;
    window_on = 1;
    steady = 3000;
    for (int n = 0; n < steady; n++) begin
      @(negedge core_clk);
      header = new_header(contexts[n % SLICES][(n / SLICES) % 2], 24'(random_word()), random_word());
      push_insert(header, 0);
      backlog[n % SLICES].push_back(header);
      mode = int'(random_below(8));
      push_search(search_of(backlog[(n + 2) % SLICES].pop_front(), mode == 5 || mode == 7, mode == 6 || mode == 7));
    end
    wait_inserts_sent();
    core_cycles(1);
    window_on = 0;
    model.figure_window = 0;
    wait_quiet();
    model.timing_checks = 0;
    model.latency_limit = 0;

    window_cycles = int'(window_last - window_first + 1);
    insert_cycles = real'(window_cycles) * real'(SLICES) / real'(window_inserts);
    match_cycles = model.window_matches == 0 ? 0.0 :
                   real'(window_cycles) * real'(SLICES) / real'(model.window_matches);
    $display("rated_load: %0d cycles, %0d inserts, %0d first-candidate matches, ready low %0d (insert) %0d (search)",
             window_cycles, window_inserts, model.window_matches, window_insert_low, window_search_low);
    $display("rated_load: ins_ready high in %0.2f%% and srch_ready high in %0.2f%% of %0d cycles",
             100.0 * real'(window_ready_cycles - window_insert_low) / real'(window_ready_cycles),
             100.0 * real'(window_ready_cycles - window_search_low) / real'(window_ready_cycles), window_ready_cycles);
    $display("FIGURE slice_insert_cycles %0.2f", insert_cycles);
    $display("FIGURE slice_match_cycles %0.2f", match_cycles);
    $display("FIGURE match_latency_cycles %0d", model.window_latency_max);
    if (window_insert_low != 0 || window_search_low != 0)
      fail($sformatf("ready fell at rated load: ins_ready low %0d cycles, srch_ready low %0d cycles",
                     window_insert_low, window_search_low));
    if (model.window_matches != window_inserts)
      fail($sformatf("%0d first-candidate matches for %0d searches at rated load", model.window_matches,
                     window_inserts));
    bench_case = "";

    for (int s = 0; s < SLICES; s++)
      while (backlog[s].size() != 0) begin
        @(negedge core_clk);
        push_search(search_of(backlog[s].pop_front(), 0, 0));
      end
    wait_quiet();

    // rated load again with every match on an odd slot, so that one half of each slice takes
    // all the write-backs and the headers on even slots wait for the end
    bench_case = "odd_slot_load";
    for (int s = 0; s < SLICES; s++)
      next_slot[s] = model.allocated[s];
    for (int i = 0; i < 112 * SLICES; i++) begin
      @(negedge core_clk);
      header = new_header(contexts[i % SLICES][0], 24'(random_word()), random_word());
      push_insert(header, 0);
      if (next_slot[i % SLICES] % 2 == 1)
        odd_backlog[i % SLICES].push_back(header);
      else
        backlog[i % SLICES].push_back(header);
      next_slot[i % SLICES]++;
    end
    wait_inserts_sent();
    core_cycles(16);
    stalls_before = int'(insert_stall_cycles);
    search_stalls_before = int'(search_stall_cycles);
    for (int n = 0; n < 400; n++) begin
      @(negedge core_clk);
      header = new_header(contexts[n % SLICES][0], 24'(random_word()), random_word());
      push_insert(header, 0);
      if (next_slot[n % SLICES] % 2 == 1)
        odd_backlog[n % SLICES].push_back(header);
      else
        backlog[n % SLICES].push_back(header);
      next_slot[n % SLICES]++;
      push_search(search_of(odd_backlog[(n + 2) % SLICES].pop_front(), 0, 0));
    end
    wait_inserts_sent();
    $display("odd_slot_load: 400 cycles, ready low %0d (insert) %0d (search)",
             int'(insert_stall_cycles) - stalls_before, int'(search_stall_cycles) - search_stalls_before);
    if (int'(insert_stall_cycles) != stalls_before || int'(search_stall_cycles) != search_stalls_before)
      fail($sformatf("ready fell at rated load with every match on an odd slot: %0d insert and %0d search stall cycles",
                     int'(insert_stall_cycles) - stalls_before, int'(search_stall_cycles) - search_stalls_before));
    bench_case = "";
    for (int s = 0; s < SLICES; s++)
      while (backlog[s].size() != 0 || odd_backlog[s].size() != 0) begin
        @(negedge core_clk);
        if (backlog[s].size() != 0)
          push_search(search_of(backlog[s].pop_front(), 0, 0));
        else
          push_search(search_of(odd_backlog[s].pop_front(), 0, 0));
      end
    wait_quiet();
    check_registers(int'(hash8(contexts[0][1])));
  endtask

  // colliding pairs in chosen subtrees of the find-first trees, first at or after the ring head
  // and then wrapped before it, and probes for row bits left behind by wildcard matches
  localparam int WALK_PIN = 205;
  localparam int WALK_SWEPT = 100;
  localparam int WALK_PAIRS = 10;

  task automatic ring_walk(int s);
    int pair_slots [2*WALK_PAIRS] = '{32, 40, 33, 41, 72, 76, 74, 78, 73, 77, 75, 79, 192, 196, 194, 198, 193, 197,
                                      195, 199};
    logic [15:0] context_id;
    logic [15:0] pin_context;
    logic [127:0] lap [SLOTS];
    bit placed [SLOTS];
    logic [127:0] swept [16];
    logic [127:0] pin;
    logic [127:0] absent;
    bit any_source;

    context_id = hashed_context(s, 6);
    pin_context = hashed_context(s, 7);
    flush_slice(s);
    wait_quiet();
    kept_source_rows = '0;
    kept_tag_rows = '0;

    // first lap up to the pin, pairs and wildcard targets on rows of their own
    foreach (placed[slot])
      placed[slot] = 0;
    for (int i = 0; i < 2 * WALK_PAIRS; i += 2) begin
      lap[pair_slots[i]] = keyed_header(context_id);
      lap[pair_slots[i+1]] = row_twin(lap[pair_slots[i]]);
      placed[pair_slots[i]] = 1;
      placed[pair_slots[i+1]] = 1;
    end
    for (int i = 0; i < 16; i++) begin
      swept[i] = keyed_header(context_id);
      lap[WALK_SWEPT + i] = swept[i];
      placed[WALK_SWEPT + i] = 1;
    end
    absent = keyed_header(context_id);
    pin = filler_header(pin_context);
    keep_rows(pin);
    @(negedge core_clk);
    for (int slot = 0; slot < WALK_PIN; slot++)
      push_insert(placed[slot] ? lap[slot] : filler_header(context_id), 0);
    push_insert(pin, 0);
    wait_inserts_sent();
    wait_quiet();

    bench_case = "walk_after_head";
    expect_search(search_of(absent, 0, 0), STATUS_MISS, 0);
    expect_search(search_of(absent, 1, 0), STATUS_MISS, 0);
    expect_search(search_of(absent, 0, 1), STATUS_MISS, 0);
    for (int i = 2; i < 2 * WALK_PAIRS; i += 2) begin
      expect_search(search_of(lap[pair_slots[i+1]], 0, 0), STATUS_MATCH, 1);
      expect_search(search_of(lap[pair_slots[i]], 0, 0), STATUS_MATCH, 0);
    end

    // a double-wildcard match right behind a search that holds the rows of the first pair
    @(negedge core_clk);
    push_search(search_of(lap[pair_slots[1]], 0, 0));
    push_search(search_of(lap[pair_slots[0]], 1, 1));
    wait_quiet();
    expect_search(search_of(lap[pair_slots[0]], 0, 0), STATUS_MATCH, 0);

    // ANY_SOURCE and ANY_TAG matches alternate in each half, back to back
    bench_case = "wildcard_removals";
    @(negedge core_clk);
    for (int i = 0; i < 16; i++) begin
      any_source = (i / 2) % 2 == 0;
      push_search(search_of(swept[i], any_source, !any_source));
    end
    wait_quiet();

    // empty the lap ahead of the pin, so that the head stops at the pin
    @(negedge core_clk);
    for (int slot = 0; slot < WALK_PIN; slot++)
      foreach (model.present[s][i])
        if (model.present[s][i].sequence_number == slot && !placed[slot])
          push_search(search_of(model.present[s][i].header, 0, 0));
    wait_quiet();

    // second lap: fresh pairs on the same slots, other headers on the slots of the wildcard targets
    kept_source_rows = '0;
    kept_tag_rows = '0;
    keep_rows(pin);
    for (int i = 0; i < 16; i++)
      keep_rows(swept[i]);
    keep_rows(absent);
    for (int i = 0; i < 2 * WALK_PAIRS; i += 2) begin
      lap[pair_slots[i]] = keyed_header(context_id);
      lap[pair_slots[i+1]] = row_twin(lap[pair_slots[i]]);
    end
    for (int i = 0; i < 16; i++) begin
      placed[WALK_SWEPT + i] = 0;
      lap[WALK_SWEPT + 20 + i] = row_twin(swept[i], '0);
      lap[WALK_SWEPT + 40 + i] = row_twin(swept[i], '0);
      placed[WALK_SWEPT + 20 + i] = 1;
      placed[WALK_SWEPT + 40 + i] = 1;
    end
    @(negedge core_clk);
    for (int slot = WALK_PIN + 1; slot < SLOTS + 200; slot++)
      push_insert(slot >= SLOTS && placed[slot - SLOTS] ? lap[slot - SLOTS] : filler_header(context_id), 0);
    wait_inserts_sent();
    wait_quiet();

    // a row bit that a wildcard match left behind is a candidate ahead of a newer header on the
    // same row once its slot is valid again, and costs the match 3 cycles
    bench_case = "walk_before_head";
    for (int i = 0; i < 16; i++) begin
      expect_search(search_of(swept[i], 1, 0), STATUS_MATCH, 0);
      expect_search(search_of(swept[i], 0, 1), STATUS_MATCH, 0);
    end
    expect_search(search_of(absent, 0, 0), STATUS_MISS, 0);
    expect_search(search_of(absent, 1, 0), STATUS_MISS, 0);
    expect_search(search_of(absent, 0, 1), STATUS_MISS, 0);
    for (int i = 0; i < 2 * WALK_PAIRS; i += 2) begin
      expect_search(search_of(lap[pair_slots[i+1]], 0, 0), STATUS_MATCH, 1);
      expect_search(search_of(lap[pair_slots[i]], 0, 0), STATUS_MATCH, 0);
    end
    expect_search(search_of(pin, 0, 0), STATUS_MATCH, 0);
    $display("ring walk in slice %0d: %0d pairs before and after the head, %0d wildcard targets probed, %0d failures so far",
             s, WALK_PAIRS, 16, failures);
    bench_case = "";
    flush_slice(s);
    wait_quiet();
    kept_source_rows = '0;
    kept_tag_rows = '0;
  endtask

  localparam int REMOVAL_LEADS = 6;

  // ANY_SOURCE matches in the even half, each followed by an exact search and met by a burst that
  // keeps the half's update engine busy, so the source-row clear of the match waits in the engine
  // while the exact search takes over. A bit that the clear missed shows once its slot holds a
  // header again, as a candidate ahead of a fresh header on the same source row.
  task automatic removal_wait(int s);
    logic [15:0] context_id;
    logic [127:0] targets [REMOVAL_LEADS];
    logic [127:0] absent;
    logic [127:0] twin;
    logic [127:0] fillers [$];
    longint base;

    bench_case = "removal_wait";
    context_id = hashed_context(s, 8);
    flush_slice(s);
    wait_quiet();
    kept_source_rows = '0;
    kept_tag_rows = '0;

    // targets in the even slots from 0
    absent = keyed_header(context_id);
    @(negedge core_clk);
    for (int i = 0; i < REMOVAL_LEADS; i++) begin
      targets[i] = keyed_header(context_id);
      push_insert(targets[i], 0);
      fillers.push_back(filler_header(context_id));
      push_insert(fillers[$], 0);
    end
    wait_inserts_sent();
    wait_quiet();

    // one match per target, its burst starting one cycle later each time
    for (int lead = 0; lead < REMOVAL_LEADS; lead++) begin
      @(negedge core_clk);
      base = cycle;
      push_search(search_of(targets[lead], 1, 0), base + 2);
      push_search(search_of(absent, 0, 0), base + 3);
      for (int k = 0; k < 6; k++) begin
        fillers.push_back(filler_header(context_id));
        push_insert(fillers[$], 0, VISIBLE_AFTER, base + 2 + longint'(lead + k));
      end
      wait_quiet();
    end

    // exact searches only from here, so no wildcard clear touches the target rows
    @(negedge core_clk);
    foreach (fillers[i])
      push_search(search_of(fillers[i], 0, 0));
    wait_quiet();

    // second lap over the target slots, fillers on other rows in them
    @(negedge core_clk);
    while (model.allocated[s] + longint'(insert_queue.size()) < SLOTS + 2 * REMOVAL_LEADS)
      push_insert(filler_header(context_id), 0);
    wait_inserts_sent();
    wait_quiet();

    for (int i = 0; i < REMOVAL_LEADS; i++) begin
      twin = row_twin(targets[i], '0);
      @(negedge core_clk);
      push_insert(twin, 0);
      wait_inserts_sent();
      core_cycles(8);
      expect_search(search_of(twin, 0, 1), STATUS_MATCH, 0);
    end
    $display("removal_wait in slice %0d: %0d ANY_SOURCE matches behind inserts, %0d failures so far", s,
             REMOVAL_LEADS, failures);
    bench_case = "";
    flush_slice(s);
    wait_quiet();
    kept_source_rows = '0;
    kept_tag_rows = '0;
  endtask

  // two staged inserts with equal fields and the staging head at entry 4 or 6, first with the
  // older at each queue position and the newer right behind it, then with three fillers
  // between them and the probe at several offsets
  task automatic staged_pair(int s);
    logic [15:0] context_id;
    logic [127:0] older;
    logic [127:0] newer;
    logic [127:0] targets [4];
    logic [127:0] fillers [$];
    longint base;
    int head_entry;
    int lead;
    int between;
    int delay;
    int gap;

    bench_case = "staged_pair";
    context_id = hashed_context(s, 6);
    for (int variant = 0; variant < 40; variant++) begin
      if (variant < 16) begin
        head_entry = 4 + 2 * (variant / 8);
        lead = variant % 8;
        between = 0;
        delay = VISIBLE_AFTER;
        gap = 6;
      end else begin
        head_entry = 4 + 2 * (variant % 2);
        lead = 2 * ((variant / 2) % 2);
        between = 3;
        delay = VISIBLE_AFTER + (variant / 4) % 2;
        gap = 6 + 2 * ((variant - 16) / 8);
      end
      wait_quiet();
      kept_source_rows = '0;
      kept_tag_rows = '0;
      older = keyed_header(context_id);
      newer = row_twin(older, '0);
      fillers.delete();

      // ANY_SOURCE targets on even slots, then fillers up to the chosen queue entry
      @(negedge core_clk);
      if (model.allocated[s] % 2 == 1) begin
        fillers.push_back(filler_header(context_id));
        push_insert(fillers[$], 0);
      end
      for (int i = 0; i < 4; i++) begin
        targets[i] = keyed_header(context_id);
        fillers.push_back(filler_header(context_id));
        push_insert(targets[i], 0);
        push_insert(fillers[$], 0);
      end
      wait_quiet();
      @(negedge core_clk);
      while ((model.allocated[s] + insert_queue.size()) % 8 != head_entry) begin
        fillers.push_back(filler_header(context_id));
        push_insert(fillers[$], 0);
      end
      wait_quiet();

      // the matches queue reads, modifies and writes that the half-0 engine takes ahead of
      // inserts, so the burst stays in the queue behind its first entry while the probe combines
      @(negedge core_clk);
      base = cycle;
      for (int i = 0; i < 4; i++)
        push_search(search_of(targets[i], 1, 0));
      for (int i = 0; i < lead; i++) begin
        fillers.push_back(filler_header(context_id));
        push_insert(fillers[$], 0, VISIBLE_AFTER, base + gap);
      end
      push_insert(older, 1, delay, base + gap);
      for (int i = 0; i < between; i++) begin
        fillers.push_back(filler_header(context_id));
        push_insert(fillers[$], 0);
      end
      push_insert(newer, 0);
      wait_quiet();

      @(negedge core_clk);
      push_search(search_of(newer, 0, 0));
      foreach (fillers[i])
        push_search(search_of(fillers[i], 0, 0));
      wait_quiet();
    end
    kept_source_rows = '0;
    kept_tag_rows = '0;
    bench_case = "";
  endtask

  localparam int STAGED_GAP = 12;

  // ANY_SOURCE matches alternate between the halves, so that both update engines interleave
  // their reads, modifies and writes with the inserts of a burst. The probed insert follows
  // four to six fillers from each queue entry, so that it still waits in the insert queue, a
  // few entries behind a waiting oldest entry, when its search combines five cycles later
  task automatic staged_both(int s);
    logic [15:0] context_id;
    logic [127:0] targets [6];
    logic [127:0] probed;
    logic [127:0] fillers [$];
    longint base;

    bench_case = "staged_both";
    context_id = hashed_context(s, 6);
    for (int lead = 4; lead <= 6; lead++)
      for (int first_entry = 0; first_entry < 8; first_entry++) begin
        wait_quiet();
        kept_source_rows = '0;
        kept_tag_rows = '0;
        fillers.delete();

        @(negedge core_clk);
        for (int i = 0; i < 6; i++) begin
          targets[i] = keyed_header(context_id);
          push_insert(targets[i], 0);
        end
        wait_inserts_sent();
        @(negedge core_clk);
        while ((model.allocated[s] + insert_queue.size()) % 8 != first_entry) begin
          fillers.push_back(filler_header(context_id));
          push_insert(fillers[$], 0);
        end
        wait_quiet();

        @(negedge core_clk);
        base = cycle;
        for (int i = 0; i < 6; i++)
          push_search(search_of(targets[i], 1, 0));
        for (int i = 0; i < lead; i++) begin
          fillers.push_back(filler_header(context_id));
          push_insert(fillers[$], 0, VISIBLE_AFTER, base + STAGED_GAP);
        end
        probed = keyed_header(context_id);
        push_insert(probed, 1, VISIBLE_AFTER, base + STAGED_GAP);
        for (int i = 0; i < 3; i++) begin
          fillers.push_back(filler_header(context_id));
          push_insert(fillers[$], 0);
        end
        wait_quiet();

        @(negedge core_clk);
        foreach (fillers[i])
          push_search(search_of(fillers[i], 0, 0));
        wait_quiet();
      end
    kept_source_rows = '0;
    kept_tag_rows = '0;
    bench_case = "";
  endtask

  // colliding rows where the older tag has bit 29 set, in one half and across halves
  task automatic tag_bit_collision(int s);
    logic [15:0] context_id;
    logic [127:0] older;
    logic [127:0] newer;
    logic [127:0] filler;

    bench_case = "tag_bit29";
    context_id = hashed_context(s, 6);
    for (int variant = 0; variant < 4; variant++) begin
      wait_quiet();
      kept_source_rows = '0;
      kept_tag_rows = '0;
      older = keyed_header(context_id, 32'h2000_0000 >> (variant / 2));
      newer = row_twin(older, 32'h2080_0000 >> (variant / 2));
      filler = filler_header(context_id);
      @(negedge core_clk);
      push_insert(older, 0);
      if (variant % 2 == 0)
        push_insert(filler, 0);
      push_insert(newer, 0);
      wait_inserts_sent();
      core_cycles(8);
      expect_search(search_of(newer, 0, 0), STATUS_MATCH, 1);
      expect_search(search_of(older, 0, 0), STATUS_MATCH, 0);
      if (variant % 2 == 0)
        expect_search(search_of(filler, 0, 0), STATUS_MATCH, 0);
    end
    kept_source_rows = '0;
    kept_tag_rows = '0;
    bench_case = "";
  endtask

  // row updates racing the searches of one slice
  task automatic update_races(int s, logic [15:0] context_id);
    logic [127:0] older;
    logic [127:0] newer;
    logic [127:0] filler;
    logic [127:0] survivors [$];
    logic [23:0] source;
    logic [31:0] tag;
    longint base;

    // an insert on the row of a search between its row read and its removal, found by a probe
    // five cycles later or by a search once the write-back is done
    bench_case = "update_race";
    for (int offset = 0; offset < 10; offset++)
      for (int row = 0; row < 3; row++) begin
        wait_quiet();
        source = 24'(random_word());
        tag = random_word();
        older = new_header(context_id, source, tag);
        filler = new_header(context_id, 24'(random_word()), random_word());
        @(negedge core_clk);
        push_insert(older, 0);
        // the filler puts the racing insert in the half of the older header, whose rows the
        // removal writes back
        push_insert(filler, 0);
        wait_inserts_sent();
        core_cycles(8);
        case (row)
          0: newer = new_header(context_id, offset % 2 == 0 ? source : source ^ 24'h000082, random_word());
          1: newer = new_header(context_id, 24'(random_word()), offset % 2 == 0 ? tag : tag ^ 32'h0000_1040);
          default: newer = new_header(context_id, source, tag ^ 32'h0000_0041);
        endcase
        @(negedge core_clk);
        base = cycle;
        push_search(search_of(older, row == 1 && offset % 3 != 0, row == 0 && offset % 3 != 0), base + 2);
        push_insert(newer, offset % 2 == 0, VISIBLE_AFTER, base + 2 + longint'(offset));
        wait_quiet();
        if (offset % 2 == 1)
          search_isolated(search_of(newer, 0, 0));
        search_isolated(search_of(filler, 0, 0));
        if (model.occupancy(s) != 0)
          fail($sformatf("offset %0d row %0d: %0d headers left in slice %0d", offset, row, s, model.occupancy(s)));
      end
    $display("update_race: 30 inserts on the rows of a search in slice %0d, %0d bench failures so far", s, failures);

    // two searches four cycles apart in one slice while inserts on their rows want the bitmap
    // port of each write-back
    bench_case = "bitmap_port_race";
    source = 24'h42_0000;
    tag = 32'h0099_0000;
    for (int offset = 0; offset < 12; offset++) begin
      wait_quiet();
      @(negedge core_clk);
      for (int i = 0; i < 4; i++)
        push_insert(new_header(context_id, source, tag ^ 32'(i * 65)), 0);
      wait_inserts_sent();
      core_cycles(8);
      @(negedge core_clk);
      base = cycle;
      push_search(search_of(model.present[s][0].header, 0, 0), base + 2);
      push_search(search_of(model.present[s][1].header, 0, 0), base + 6);
      for (int i = 0; i < 6; i++)
        push_insert(new_header(context_id, source, tag ^ 32'((4 + i) * 65)), 0, VISIBLE_AFTER,
                    base + 2 + longint'(offset + i));
      wait_quiet();
    end
    foreach (model.present[s][i])
      survivors.push_back(model.present[s][i].header);
    foreach (survivors[i])
      search_isolated(search_of(survivors[i], 0, 0));
    $display("bitmap_port_race: 12 offsets in slice %0d, %0d live headers searched afterwards, %0d left", s,
             survivors.size(), model.occupancy(s));
    if (model.occupancy(s) != 0)
      fail($sformatf("%0d headers of slice %0d were never found", model.occupancy(s), s));

    // a row bit left behind by a lost write-back becomes an extra candidate once its slot holds
    // a header again, so the ring is refilled on other rows and one more header is searched
    @(negedge core_clk);
    for (int i = 0; i < SLOTS - 8; i++)
      push_insert(new_header(context_id, 24'(random_word()), random_word()), 0);
    wait_inserts_sent();
    wait_quiet();
    filler = new_header(context_id, source, tag ^ 32'(11 * 65));
    @(negedge core_clk);
    push_insert(filler, 0);
    wait_inserts_sent();
    core_cycles(8);
    search_isolated(search_of(filler, 0, 0));
    flush_slice(s);
    wait_quiet();
  endtask

  // ANY_SOURCE matches in the even half of slice 0 keep its update engine on removals while a
  // burst waits in the insert queue behind them. A and B share one key, B sent after A when
  // second is set, and the search for the key goes out delay cycles after A is taken
  task automatic queued_match(string name, int removals, int ahead, int behind, bit second, int delay);
    logic [15:0] context_id;
    logic [127:0] wild;
    logic [127:0] a_header;
    logic [127:0] b_header;
    logic [15:0] id;
    longint base;
    longint a_cycle;

    bench_case = name;
    context_id = hashed_context(0, 9);
    flush_slice(0);
    wait_quiet();
    kept_source_rows = '0;
    kept_tag_rows = '0;
    wild = keyed_header(context_id);
    a_header = keyed_header(context_id);
    b_header = row_twin(a_header, '0);

    // slots 0 to 9, the wildcard targets on the even ones
    @(negedge core_clk);
    for (int i = 0; i < 5; i++) begin
      push_insert(row_twin(wild, '0), 0);
      push_insert(filler_header(context_id), 0);
    end
    wait_inserts_sent();
    wait_quiet();

    @(negedge core_clk);
    base = cycle;
    for (int i = 0; i < removals; i++)
      push_search(search_of(wild, 1, 0), base + 1 + longint'(i));
    for (int i = 0; i < ahead; i++)
      push_insert(filler_header(context_id), 0, VISIBLE_AFTER, base + 1 + longint'(removals + i));
    push_insert(a_header, 0, VISIBLE_AFTER, base + 1 + longint'(removals + ahead));
    for (int i = 0; i < behind; i++)
      push_insert(filler_header(context_id), 0);
    if (second)
      push_insert(b_header, 0);

    a_cycle = -1;
    while (a_cycle < 0) begin
      @(negedge core_clk);
      foreach (model.present[0][i])
        if (model.present[0][i].header == a_header)
          a_cycle = longint'(model.present[0][i].accept_cycle);
      if (cycle > base + 2000) begin
        fail("A was never taken");
        abandon();
      end
    end
    id = next_search_id;
    push_search(search_of(a_header, 0, 0), a_cycle + longint'(delay));
    wait_quiet();
    if (!answered[id] || status_of[id] != STATUS_MATCH || model.present[0].size() != 10 + ahead + behind + int'(second) - removals)
      fail($sformatf("%0d removals, %0d inserts ahead of A, search %h %0d cycles after A: status %0d, %0d headers left",
                     removals, ahead, id, delay, status_of[id], model.present[0].size()));
    bench_case = "";
  endtask

  // two searches of slice 0 at consecutive cycles, one cycle behind the first of three inserts
  // at consecutive cycles. The second search reads its rows at the compare of the first, twelve
  // cycles after it is taken, plus one for each refusal there and, after an ANY_TAG match of the
  // first, one for each refusal at its resolve
  localparam int COMPARE_REFUSALS = 0;
  localparam int RESOLVE_REFUSALS = 0;

  task automatic compare_refusal(bit first_matches);
    logic [15:0] context_id;
    logic [127:0] target;
    logic [127:0] first;
    logic [15:0] first_id;
    longint base;
    int expected;

    bench_case = first_matches ? "compare_refusal_match" : "compare_refusal";
    context_id = hashed_context(0, 10);
    flush_slice(0);
    wait_quiet();
    kept_source_rows = '0;
    kept_tag_rows = '0;
    target = keyed_header(context_id);
    first = keyed_header(context_id);
    @(negedge core_clk);
    if (first_matches)
      push_insert(first, 0);
    push_insert(target, 0);
    wait_inserts_sent();
    wait_quiet();
    core_cycles(16);

    @(negedge core_clk);
    base = cycle;
    for (int i = 0; i < 3; i++)
      push_insert(filler_header(context_id), 0, VISIBLE_AFTER, base + 2 + longint'(i));
    first_id = next_search_id;
    push_search(search_of(first, 0, first_matches), base + 3);
    push_search(search_of(target, 0, 0), base + 4);
    wait_quiet();
    if (status_of[first_id] != (first_matches ? STATUS_MATCH : STATUS_MISS) || latency_of[first_id] != IDLE_LATENCY)
      fail($sformatf("first search answered status %0d after %0d cycles, expected status %0d after %0d",
                     status_of[first_id], latency_of[first_id], first_matches ? STATUS_MATCH : STATUS_MISS,
                     IDLE_LATENCY));
    expected = IDLE_LATENCY + 3 + COMPARE_REFUSALS + (first_matches ? RESOLVE_REFUSALS : 0);
    if (status_of[first_id + 16'd1] != STATUS_MATCH || latency_of[first_id + 16'd1] != expected)
      fail($sformatf("second search answered status %0d after %0d cycles, expected a match after %0d",
                     status_of[first_id + 16'd1], latency_of[first_id + 16'd1], expected));
    bench_case = "";
  endtask

  // an ANY_TAG match on an even slot of slice 0, taken two cycles before the first of four
  // inserts at consecutive cycles, leaves the even update engine a tag-side clear whose write
  // step comes when the odd engine is between its read and write. An ANY_TAG search that asks
  // for its rows then reads only source rows and keeps the idle latency
  task automatic removal_side();
    logic [15:0] context_id;
    logic [127:0] matched;
    logic [127:0] target;
    logic [15:0] second_id;
    longint base;

    bench_case = "removal_side";
    context_id = hashed_context(0, 11);
    flush_slice(0);
    wait_quiet();
    kept_source_rows = '0;
    kept_tag_rows = '0;
    matched = keyed_header(context_id);
    target = keyed_header(context_id);
    @(negedge core_clk);
    push_insert(matched, 0);
    push_insert(target, 0);
    wait_inserts_sent();
    wait_quiet();
    core_cycles(16);

    @(negedge core_clk);
    base = cycle;
    push_search(search_of(matched, 0, 1), base + 2);
    for (int i = 0; i < 4; i++)
      push_insert(filler_header(context_id), 0, VISIBLE_AFTER, base + 4 + longint'(i));
    second_id = next_search_id;
    push_search(search_of(target, 0, 1), base + 11);
    wait_quiet();
    if (status_of[second_id] != STATUS_MATCH || latency_of[second_id] != IDLE_LATENCY)
      fail($sformatf("ANY_TAG search answered status %0d after %0d cycles, expected a match after %0d",
                     status_of[second_id], latency_of[second_id], IDLE_LATENCY));
    bench_case = "";
  endtask

  // a match on an even slot of slice 0 writes its held rows back in the cycle in which the even
  // update engine waits to write an insert on the same tag row. Once the slot of the match holds
  // a header again, a bit that the engine put back in that row is an extra candidate of a later
  // search on the row
  task automatic writeback_snoop();
    logic [15:0] context_id;
    logic [127:0] matched;
    logic [127:0] filler;
    logic [127:0] racing;
    logic [127:0] reused;
    logic [127:0] probed;
    logic [15:0] id;
    longint base;

    bench_case = "writeback_snoop";
    context_id = hashed_context(0, 12);
    flush_slice(0);
    wait_quiet();
    kept_source_rows = '0;
    kept_tag_rows = '0;
    matched = keyed_header(context_id);
    reused = keyed_header(context_id);
    racing = new_header(context_id, header_source(matched) ^ 24'h000001, header_tag(matched) ^ 32'h0000_0041);
    probed = new_header(context_id, header_source(reused), header_tag(matched) ^ 32'h0000_1040);
    filler = filler_header(context_id);
    @(negedge core_clk);
    push_insert(matched, 0);
    push_insert(filler, 0);
    wait_inserts_sent();
    wait_quiet();
    core_cycles(16);

    @(negedge core_clk);
    base = cycle;
    push_search(search_of(matched, 0, 0), base + 2);
    push_insert(racing, 0, VISIBLE_AFTER, base + 3);
    wait_quiet();
    @(negedge core_clk);
    push_search(search_of(filler, 0, 0));
    push_search(search_of(racing, 0, 0));
    wait_quiet();

    // around the ring to the slot of the match
    @(negedge core_clk);
    while (model.allocated[0] + longint'(insert_queue.size()) < SLOTS)
      push_insert(filler_header(context_id), 0);
    wait_inserts_sent();
    wait_quiet();
    core_cycles(40);
    @(negedge core_clk);
    push_insert(reused, 0);
    push_insert(probed, 0);
    wait_inserts_sent();
    core_cycles(8);
    id = next_search_id;
    search_isolated(search_of(probed, 0, 0));
    if (status_of[id] != STATUS_MATCH || latency_of[id] != IDLE_LATENCY)
      fail($sformatf("search %h answered status %0d after %0d cycles, expected a match after %0d", id, status_of[id],
                     latency_of[id], IDLE_LATENCY));
    flush_slice(0);
    wait_quiet();
    kept_source_rows = '0;
    kept_tag_rows = '0;
    bench_case = "";
  endtask

  // colliding headers, row updates racing a search, long walks
  task automatic test_collide();
    logic [15:0] context_id;
    logic [15:0] other_context;
    logic [15:0] empty_context;
    logic [127:0] older;
    logic [127:0] newer;
    logic [127:0] filler;
    logic [127:0] family [$];
    logic [23:0] source;
    logic [31:0] tag;
    search_t request;

    context_id = hashed_context(1, 0);
    model.timing_checks = 1;

    // two headers whose rows collide, in one half and in both
    bench_case = "collision";
    for (int variant = 0; variant < 6; variant++) begin
      wait_quiet();
      source = 24'(random_word());
      tag = random_word();
      older = new_header(context_id, source, tag);
      case (variant % 3)
        0: newer = new_header(context_id, source, tag ^ 32'h0000_0041);
        1: newer = new_header(context_id, source ^ 24'h000041, tag);
        default: newer = new_header(context_id, source ^ 24'h000fff, tag ^ 32'h0003_ffc0);
      endcase
      @(negedge core_clk);
      push_insert(older, 0);
      if (variant < 3) begin
        filler = new_header(context_id, 24'(random_word()), random_word());
        push_insert(filler, 0);
      end
      push_insert(newer, 0);
      wait_inserts_sent();
      core_cycles(8);
      search_isolated(search_of(newer, 0, 0));
      if (extra_of[next_search_id - 16'd1] != 1)
        fail($sformatf("collision case %0d: search for the second header walked %0d extra candidates, expected 1",
                       variant, extra_of[next_search_id - 16'd1]));
      search_isolated(search_of(older, 0, 0));
      search_isolated(search_of(newer, variant == 1, variant == 0));
      if (variant < 3)
        search_isolated(search_of(filler, 1, 1));
    end

    update_races(1, context_id);

    // long walks over colliding rows, wildcards and context compare
    bench_case = "long_walk";
    wait_quiet();
    other_context = hashed_context(1, 1);
    empty_context = hashed_context(1, 2);
    source = 24'h35_0000;
    tag = 32'h0077_0000;
    @(negedge core_clk);
    for (int i = 1; i <= 24; i++) begin
      family.push_back(new_header(context_id, source ^ 24'(i * 65), tag ^ 32'((i % 6) * 65)));
      push_insert(family[$], 0);
      if (i % 4 == 0)
        push_insert(new_header(other_context, source ^ 24'(i * 65), tag ^ 32'((i % 6) * 65)), 0);
    end
    wait_inserts_sent();
    core_cycles(8);
    search_isolated(search_of(family[23], 0, 0));
    request = search_of(family[5], 0, 0);
    request.source = source ^ 24'(40 * 65);
    search_isolated(request);
    request = search_of(family[10], 1, 0);
    search_isolated(request);
    request = search_of(family[12], 0, 1);
    search_isolated(request);
    search_isolated(search_of(family[0], 1, 1));
    request = search_of(family[0], 1, 1);
    request.context_id = other_context;
    search_isolated(request);
    request.context_id = empty_context;
    search_isolated(request);
    request = search_of(family[7], 0, 0);
    request.context_id = other_context;
    search_isolated(request);
    for (int i = 0; i < 24; i++) begin
      request = search_of(family[i], i % 3 == 1, i % 3 == 2);
      search_isolated(request);
    end

    wait_quiet();
    tag_bit_collision(0);
    staged_pair(0);
    staged_both(0);
    ring_walk(2);
    for (int s = 0; s < SLICES; s++)
      removal_wait(s);
    update_races(0, hashed_context(0, 0));
    for (int ahead = 5; ahead <= 9; ahead++) begin
      for (int delay = VISIBLE_AFTER; delay <= 8; delay++)
        queued_match("queued_order", 2, ahead, 1, 1, delay);
      for (int delay = VISIBLE_AFTER; delay <= 9; delay++)
        queued_match("queued_landing", 4, ahead, 0, 0, delay);
    end
    compare_refusal(0);
    compare_refusal(1);
    removal_side();
    writeback_snoop();
    model.timing_checks = 0;

    // random traffic over colliding pools
    bench_case = "colliding_traffic";
    wait_quiet();
    generator_defaults();
    for (int s = 0; s < SLICES; s++) begin
      generator_contexts.push_back(hashed_context(s, 3));
      generator_contexts.push_back(hashed_context(s, 4));
    end
    generator_colliding = 1;
    generator_sources = 6;
    generator_tags = 6;
    generator_any_source_percent = 25;
    generator_any_tag_percent = 25;
    generator_probe_percent = 40;
    resp_stall_percent = 15;
    random_phase(2000);
    resp_stall_percent = 0;
    wait_quiet();
    check_registers();
    bench_case = "";
  endtask

  // loaded latency: bursts of searches to one slice
  task automatic test_latency();
    logic [15:0] contexts [SLICES];
    logic [127:0] backlog [SLICES][$];
    logic [127:0] header;
    logic [15:0] first_id;
    longint base;
    string line;
    int lengths [6] = '{1, 2, 3, 4, 6, 8};

    for (int s = 0; s < SLICES; s++)
      contexts[s] = hashed_context(s, 0, 16'h4400);
    @(negedge core_clk);
    for (int i = 0; i < 48 * SLICES; i++) begin
      header = new_header(contexts[i % SLICES], 24'(random_word()), random_word());
      push_insert(header, 0);
      backlog[i % SLICES].push_back(header);
    end
    wait_inserts_sent();
    wait_quiet();
    model.timing_checks = 1;

    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 6; k++) begin
        wait_quiet();
        @(negedge core_clk);
        base = cycle;
        first_id = next_search_id;
        for (int i = 0; i < lengths[k]; i++)
          push_search(search_of(backlog[s].pop_front(), i % 4 == 2, i % 4 == 3), base + 2 + longint'(i));
        wait_quiet();
        line = "";
        for (int i = 0; i < lengths[k]; i++)
          line = {line, $sformatf(" %0d", latency_of[first_id + 16'(i)])};
        if (s == 0 || k == 5)
          $display("slice %0d burst of %0d: latencies%s", s, lengths[k], line);
      end

    // bursts spread over all four slices answer together at the merge
    for (int round = 0; round < 4; round++) begin
      wait_quiet();
      @(negedge core_clk);
      base = cycle;
      first_id = next_search_id;
      for (int i = 0; i < 8; i++)
        push_search(search_of(backlog[(i + round) % SLICES].pop_front(), 0, 0), base + 2 + longint'(i));
      wait_quiet();
      line = "";
      for (int i = 0; i < 8; i++)
        line = {line, $sformatf(" %0d", latency_of[first_id + 16'(i)])};
      $display("four-slice burst %0d: latencies%s", round, line);
    end

    // isolated searches with extra candidates ahead of the match
    for (int s = 0; s < SLICES; s++) begin
      wait_quiet();
      @(negedge core_clk);
      for (int i = 0; i < 4; i++)
        push_insert(new_header(contexts[s], 24'h00_6600 ^ 24'(i * 65), 32'h0000_1100 ^ 32'(i * 65)), 0);
      wait_inserts_sent();
      core_cycles(8);
      header = make_header(24'h00_6600 ^ 24'(3 * 65), 32'h0000_1100 ^ 32'(3 * 65), contexts[s], '0, '0);
      search_isolated(search_of(header, 0, 0));
      for (int i = 0; i < 3; i++) begin
        header = make_header(24'h00_6600 ^ 24'(i * 65), 32'h0000_1100 ^ 32'(i * 65), contexts[s], '0, '0);
        search_isolated(search_of(header, 0, 0));
      end
    end

    // no-match answers on idle slices, with no candidate and with one row twin
    bench_case = "idle_miss";
    for (int s = 0; s < SLICES; s++) begin
      wait_quiet();
      kept_source_rows = '0;
      kept_tag_rows = '0;
      foreach (model.present[s][i])
        keep_rows(model.present[s][i].header);
      header = keyed_header(contexts[s]);
      expect_search(search_of(header, 0, 0), STATUS_MISS, 0);
      expect_search(search_of(header, 1, 0), STATUS_MISS, 0);
      expect_search(search_of(header, 0, 1), STATUS_MISS, 0);
      search_isolated(search_of(row_twin(model.present[s][0].header), 0, 0));
    end
    kept_source_rows = '0;
    kept_tag_rows = '0;
    bench_case = "";
    model.timing_checks = 0;
    $display("latency checks: %0d timed, %0d exact (%0d of them no-match), largest latency %0d", model.timed_checks,
             model.exact_checks, model.exact_misses, model.latency_max);

    for (int s = 0; s < SLICES; s++)
      while (backlog[s].size() != 0) begin
        @(negedge core_clk);
        push_search(search_of(backlog[s].pop_front(), 1, 0));
      end
    wait_quiet();
    check_registers();
  endtask

  // rings wrap several times under racing traffic, then isolated searches keep the idle latency
  task automatic test_wrap();
    logic [15:0] contexts [SLICES];
    logic [23:0] sources [4];
    logic [31:0] tags [4];
    logic [127:0] header;
    logic [127:0] oldest;
    search_t request;
    int combination;
    int target;
    int found;
    int probes;
    int first_candidate_probes;
    int isolated_start;

    for (int s = 0; s < SLICES; s++)
      contexts[s] = hashed_context(s, 0, 16'h5200);
    for (int i = 0; i < 4; i++) begin
      sources[i] = 24'h11_0000 + 24'(i * 7);
      tags[i] = 32'h2200_0000 + 32'(i * 13);
    end
    probes = 0;
    first_candidate_probes = 0;
    isolated_start = int'(model.exact_checks);

    recent_headers.delete();
    for (int round = 0; round < 3; round++) begin
      // churn: searches right behind inserts, back-to-back searches on shared rows
      for (int n = 0; n < 2400; n++) begin
        @(negedge core_clk);
        // a full ring would stop the link, which is not the subject here
        if (insert_queue.size() < 3 && chance(90) && model.lagging_span(n % SLICES) < SLOTS * 3 / 4) begin
          header = new_header(contexts[n % SLICES], sources[random_below(4)], tags[random_below(4)]);
          push_insert(header, chance(30), int'(random_below(7)));
          recent_headers.push_back(header);
          if (recent_headers.size() > 24)
            void'(recent_headers.pop_front());
        end
        if (search_queue.size() < 3 && chance(90)) begin
          target = int'(random_below(SLICES));
          if (model.occupancy(target) > 48 || (model.occupancy(target) != 0 && model.lagging_span(target) > SLOTS / 2))
            push_search(search_of(model.present[target][0].header, 0, 0));
          else if (recent_headers.size() != 0)
            push_search(search_of(recent_headers[random_below(recent_headers.size())], chance(15), chance(15)));
        end
      end
      wait_quiet();

      // isolated searches for the oldest header of each row pair, then a fresh header on that pair
      model.timing_checks = 1;
      for (int s = 0; s < SLICES; s++)
        for (int pair = 0; pair < 4; pair++) begin
          combination = int'(random_below(16));
          found = 0;
          for (int i = 0; i < model.present[s].size() && found < 3; i++) begin
            oldest = model.present[s][i].header;
            if (header_source(oldest) == sources[combination / 4] && header_tag(oldest) == tags[combination % 4]) begin
              search_isolated(search_of(oldest, 0, 0));
              found++;
              i = -1;
            end
          end
          @(negedge core_clk);
          header = new_header(contexts[s], sources[combination / 4], tags[combination % 4]);
          push_insert(header, 0);
          wait_inserts_sent();
          core_cycles(6);
          search_isolated(search_of(header, 0, 0));
          probes++;
          if (status_of[next_search_id - 16'd1] == STATUS_MATCH && extra_of[next_search_id - 16'd1] == 0 &&
              latency_of[next_search_id - 16'd1] == IDLE_LATENCY)
            first_candidate_probes++;
        end
      model.timing_checks = 0;
      $display("wrap round %0d: %0d allocations in slice 0, occupancy %0d %0d %0d %0d", round,
               model.insert_count[0], model.occupancy(0), model.occupancy(1), model.occupancy(2),
               model.occupancy(3));
    end
    $display("isolated searches after wrapping: %0d exact latency checks, %0d fresh-header probes, %0d of them first-candidate at %0d cycles",
             int'(model.exact_checks) - isolated_start, probes, first_candidate_probes, IDLE_LATENCY);
    for (int s = 0; s < SLICES; s++)
      if (model.insert_count[s] < 3 * SLOTS)
        fail($sformatf("ring %0d allocated only %0d slots, fewer than three wraps", s, model.insert_count[s]));
    if (first_candidate_probes == 0)
      fail("no fresh-header probe decided at its first candidate after wrapping");
    wait_quiet();
    check_registers();
  endtask

  // credits: post-reset clear, full staging, full ring, stopped slice
  task automatic test_credits();
    logic [15:0] context_id;
    logic [127:0] header;
    logic [127:0] held;
    int accepted_before;
    int stalls_before;

    bench_case = "post_reset_clear";
    report_first_traffic();
    wait_quiet();

    // full staging: a burst to one slice with every probe five cycles behind its insert
    bench_case = "full_staging";
    context_id = hashed_context(2, 0);
    stalls_before = int'(insert_stall_cycles);
    @(negedge core_clk);
    for (int i = 0; i < 40; i++)
      push_insert(new_header(context_id, 24'(random_word()), random_word()), 1);
    wait_quiet();
    $display("burst of 40 inserts to slice 2: ins_ready low for %0d cycles", int'(insert_stall_cycles) - stalls_before);
    if (int'(insert_stall_cycles) == stalls_before)
      fail("the burst never filled the insert queue of slice 2");

    // full ring
    bench_case = "full_ring";
    context_id = hashed_context(3, 0);
    @(negedge core_clk);
    for (int i = 0; i < SLOTS; i++)
      push_insert(new_header(context_id, 24'(random_word()), random_word()), 0);
    wait_inserts_sent();
    wait_quiet();
    held = new_header(hashed_context(0, 0), 24'h00_beef, 32'h0000_beef);
    @(negedge core_clk);
    accepted_before = int'(inserts_accepted);
    push_insert(held, 1);
    core_cycles(120);
    if (int'(inserts_accepted) != accepted_before)
      fail($sformatf("an insert was accepted while ring 3 held %0d headers", SLOTS));
    if (ins_ready !== 1'b0)
      fail("ins_ready high while ring 3 is full");
    check_registers();
    search_isolated(search_of(model.present[3][0].header, 0, 0));
    wait_quiet();
    if (int'(inserts_accepted) != accepted_before + 1)
      fail("the held insert was not accepted once slice 3 freed its oldest slot");
    else
      $display("full ring: held insert accepted once slice 3 freed its oldest slot");
    flush_slice(3);
    wait_quiet();
    ahb_write(12'h008, 32'h0000_0080);
    check_registers();

    // stopped slice
    bench_case = "stopped_slice";
    set_slice_control(1, 2'b10);
    core_cycles(6);
    held = new_header(hashed_context(0, 1), 24'h00_cafe, 32'h0000_cafe);
    @(negedge core_clk);
    accepted_before = int'(inserts_accepted);
    push_insert(held, 1);
    for (int s = 0; s < SLICES; s++)
      if (model.present[s].size() != 0)
        push_search(search_of(model.present[s][0].header, 0, 0));
    core_cycles(80);
    if (int'(inserts_accepted) != accepted_before)
      fail("an insert was accepted while slice 1 was told to stop inserts");
    if (search_queue.size() != 0 || model.busy())
      fail("searches were held while only inserts were stopped");
    set_slice_control(1, 2'b00);
    wait_quiet();
    @(negedge core_clk);
    push_insert(new_header(hashed_context(1, 1), 24'(random_word()), random_word()), 1);
    wait_quiet();

    // full staging while slice 3 walks a long chain of collisions
    bench_case = "walk_staging";
    context_id = hashed_context(3, 1);
    @(negedge core_clk);
    for (int i = 1; i <= 30; i++)
      push_insert(new_header(context_id, 24'h00_7000 ^ 24'(i * 65), 32'h0000_9000), 0);
    wait_inserts_sent();
    push_search(search_of(make_header(24'h00_7000 ^ 24'(50 * 65), 32'h0000_9000, context_id, '0, '0), 0, 0));
    for (int i = 0; i < 24; i++)
      push_insert(new_header(context_id, 24'(random_word()), random_word()), 1);
    wait_quiet();
    check_registers();
    bench_case = "";
  endtask

  // one never-matched header pins the ring head
  task automatic test_pinned();
    logic [15:0] context_id;
    logic [127:0] pinned;
    logic [127:0] held;
    logic [31:0] data;
    int accepted_before;
    int target;

    bench_case = "pinned_head";
    context_id = hashed_context(0, 0);
    pinned = new_header(context_id, 24'h00_0d17, 32'h0000_0d17);
    @(negedge core_clk);
    push_insert(pinned, 0);
    for (int i = 0; i < SLOTS - 1; i++)
      push_insert(new_header(context_id, 24'(random_word()), random_word()), 1);
    wait_inserts_sent();
    wait_quiet();
    held = new_header(hashed_context(2, 0), 24'h00_0d18, 32'h0000_0d18);
    @(negedge core_clk);
    accepted_before = int'(inserts_accepted);
    push_insert(held, 1);
    core_cycles(200);
    if (int'(inserts_accepted) != accepted_before)
      fail($sformatf("an insert was accepted after the pinned ring took %0d more headers", SLOTS - 1));
    if (ins_ready !== 1'b0)
      fail($sformatf("ins_ready high with ring 0 at span %0d", SLOTS));
    ahb_read(12'h020, data);
    $display("pinned ring: SLICE_STATE[0] span %0d occupancy %0d", data[9:0], data[25:16]);
    if (data[9:0] != 10'(SLOTS) || data[25:16] != 10'd1)
      fail($sformatf("pinned ring reads span %0d occupancy %0d, expected %0d and 1", data[9:0], data[25:16], SLOTS));
    check_registers();
    flush_slice(0);
    wait_quiet();
    ahb_write(12'h008, 32'h0000_00f0);
    check_registers();
    @(negedge core_clk);
    push_insert(new_header(context_id, 24'(random_word()), random_word()), 1);
    push_search(search_of(pinned, 0, 0));
    wait_quiet();
    if (int'(inserts_accepted) != accepted_before + 2)
      fail($sformatf("%0d inserts accepted after the flush, expected 2", int'(inserts_accepted) - accepted_before));

    // flush and stop inserts during traffic
    bench_case = "flush_traffic";
    generator_defaults();
    for (int s = 0; s < SLICES; s++)
      generator_contexts.push_back(hashed_context(s, 1));
    generator_probe_percent = 30;
    resp_stall_percent = 10;
    background_on = 1;
    generator_on = 1;
    for (int round = 0; round < 4; round++) begin
      core_cycles(300);
      target = round;
      flush_slice(target);
      core_cycles(200);
      set_slice_control((target + 1) % SLICES, 2'b10);
      core_cycles(4);
      inserts_must_stop = 1;
      core_cycles(100);
      inserts_must_stop = 0;
      set_slice_control((target + 1) % SLICES, 2'b00);
    end
    generator_on = 0;
    background_on = 0;
    resp_stall_percent = 0;
    wait_quiet();
    check_registers();
    bench_case = "";
  endtask

  // a double-wildcard walk over a full slice while other slices are searched
  task automatic test_walk();
    logic [15:0] filler_context;
    logic [15:0] wanted_context;
    logic [15:0] empty_context;
    logic [127:0] wanted;
    logic [15:0] walk_id;
    search_t request;
    int stalls_before;
    longint started;

    filler_context = hashed_context(1, 0);
    wanted_context = hashed_context(1, 1);
    empty_context = hashed_context(1, 2);

    // other slices first, since a full ring stops the insert link for every slice
    generator_defaults();
    for (int s = 0; s < SLICES; s++)
      if (s != 1) begin
        generator_contexts.push_back(hashed_context(s, 0));
        generator_contexts.push_back(hashed_context(s, 1));
      end
    generator_insert_percent = 0;
    generator_probe_percent = 0;
    generator_hit_percent = 0;
    generator_reap_percent = 0;
    generator_reap_span = SLOTS;
    @(negedge core_clk);
    for (int s = 0; s < SLICES; s++)
      if (s != 1)
        for (int i = 0; i < 16; i++)
          push_insert(new_header(hashed_context(s, i % 2), generator_source_base + 24'(i % 8),
                                 generator_tag_base + 32'(i % 8)), 0);
    for (int i = 0; i < SLOTS - 1; i++)
      push_insert(new_header(filler_context, 24'(random_word()), random_word()), 0);
    wanted = new_header(wanted_context, 24'h00_1717, 32'h0000_1717);
    push_insert(wanted, 0);
    wait_inserts_sent();
    wait_quiet();
    generator_on = 1;

    $display("slice 1 holds %0d headers, span %0d", model.occupancy(1), model.settled_span(1));
    if (model.occupancy(1) != SLOTS)
      fail($sformatf("slice 1 holds %0d headers before the walk, expected %0d", model.occupancy(1), SLOTS));
    @(negedge core_clk);
    stalls_before = int'(search_stall_cycles);
    walk_id = next_search_id;
    started = cycle;
    push_search(search_of(wanted, 1, 1));
    for (int i = 0; i < 10; i++)
      push_search(search_of(model.present[1][i * 7].header, 0, 0));
    wait_answered(walk_id, 4000);
    $display("walk over a full slice: %0d candidates, answered %0d cycles after acceptance, search link stalled %0d cycles",
             extra_of[walk_id] + 1, latency_of[walk_id], int'(search_stall_cycles) - stalls_before);
    if (status_of[walk_id] != STATUS_MATCH || extra_of[walk_id] != SLOTS - 1)
      fail($sformatf("walk returned status %0d after %0d extra candidates", status_of[walk_id], extra_of[walk_id]));

    request = search_of(wanted, 1, 1);
    request.context_id = empty_context;
    @(negedge core_clk);
    walk_id = next_search_id;
    push_search(request);
    wait_answered(walk_id, 4000);
    $display("empty walk: status %0d after %0d candidates, %0d cycles", status_of[walk_id], extra_of[walk_id],
             latency_of[walk_id]);
    generator_on = 0;
    wait_quiet();
    check_registers();
    flush_slice(1);
    wait_quiet();
    check_registers();
  endtask

  // context table: several contexts per set, a fourth by hash, AHB reads during traffic
  task automatic test_table();
    logic [15:0] set_contexts [4];
    logic [15:0] duplicate;
    logic [7:0] set;
    logic [7:0] spare_set;
    logic [31:0] data;
    logic [7:0] tag;
    logic [7:0] tags [4];
    logic [63:0] word;
    logic [15:0] unknown_id;
    logic [31:0] drops_before;
    int target;

    // control and unmapped registers
    ahb_write(12'h000, 32'hffff_ffff);
    ahb_expect(12'h000, 32'h0000_0003);
    ahb_write(12'h000, 32'h0000_0000);
    for (int i = 0; i < 8; i++)
      ahb_write(unmapped_address(i), 32'hffff_ffff);
    for (int i = 0; i < 8; i++)
      ahb_expect(unmapped_address(i), 32'h0);
    ahb_write(12'h008, 32'hffff_ffff);
    check_registers();

    // illegal sizes and offsets, idle, busy and unselected transfers
    tag = ahb_issue(1'b1, 12'h000, 32'h1, 3'b000);
    ahb_wait(tag);
    tag = ahb_issue(1'b1, 12'h000, 32'h1, 3'b001);
    ahb_wait(tag);
    tag = ahb_issue(1'b1, 12'h002, 32'h1, 3'b010);
    ahb_wait(tag);
    tag = ahb_issue(1'b1, 12'h000, 32'h1, 3'b011);
    ahb_wait(tag);
    tag = ahb_issue(1'b0, 12'h001, 32'h0, 3'b010);
    ahb_wait(tag);
    tag = ahb_issue(1'b1, 12'h000, 32'h1, 3'b010, HTRANS_IDLE);
    ahb_wait(tag);
    tag = ahb_issue(1'b1, 12'h000, 32'h1, 3'b010, HTRANS_BUSY);
    ahb_wait(tag);
    tag = ahb_issue(1'b1, 12'h000, 32'h1, 3'b010, HTRANS_NONSEQ, 1'b0);
    ahb_wait(tag);
    ahb_expect(12'h000, 32'h0);

    // back-to-back transfers
    tags[0] = ahb_issue(1'b1, 12'h000, 32'h2);
    tags[1] = ahb_issue(1'b0, 12'h000, '0);
    tags[2] = ahb_issue(1'b1, 12'h000, 32'h0);
    tags[3] = ahb_issue(1'b0, 12'h004, '0);
    for (int i = 0; i < 4; i++)
      ahb_wait(tags[i]);
    if (ahb_rdata[tags[1]] !== 32'h2 || ahb_error[tags[1]])
      fail($sformatf("pipelined read of CTRL returned %h", ahb_rdata[tags[1]]));
    if (ahb_rdata[tags[3]] !== 32'h0000_00f1 || ahb_error[tags[3]])
      fail($sformatf("pipelined read of STATUS returned %h", ahb_rdata[tags[3]]));

    // held low word, unused high bits, both copies
    spare_set = 8'h5a;
    ahb_write(12'h800 + 12'(8 * spare_set), 32'h1234_5678);
    ahb_expect(12'h800 + 12'(8 * spare_set), 32'h0);
    ahb_write(12'h804 + 12'(8 * spare_set), 32'hfe00_0000);
    ahb_expect(12'h800 + 12'(8 * spare_set), 32'h1234_5678);
    ahb_expect(12'h804 + 12'(8 * spare_set), 32'hfe00_0000);
    ahb_write(12'h000, 32'h2);
    ahb_expect(12'h800 + 12'(8 * spare_set), 32'h1234_5678);
    ahb_expect(12'h804 + 12'(8 * spare_set), 32'hfe00_0000);
    ahb_write(12'h000, 32'h0);

    // three contexts of one set in the table, a fourth steered by its hash
    bench_case = "fourth_context";
    set = 8'h3c;
    for (int i = 0; i < 4; i++)
      set_contexts[i] = {8'(8'h21 + 8'(i * 17)), 8'(8'h21 + 8'(i * 17)) ^ set};
    for (int way = 0; way < 3; way++)
      write_way(set_contexts[way], way, (int'(hash2(set_contexts[way])) + way + 1) % SLICES);
    ahb_write(12'h804 + 12'(8 * set), model.table_word[set][63:32] | 32'hfe00_0000);
    duplicate = {8'h44, 8'h44 ^ 8'h71};
    write_way(duplicate, 0, (int'(hash2(duplicate)) + 1) % SLICES);
    write_way(duplicate, 2, (int'(hash2(duplicate)) + 2) % SLICES);
    wait_quiet();
    for (int round = 0; round < 3; round++) begin
      @(negedge core_clk);
      for (int i = 0; i < 4; i++)
        push_insert(new_header(set_contexts[i], 24'(random_word()), random_word()), 1);
      push_insert(new_header(duplicate, 24'(random_word()), random_word()), 1);
      push_insert(new_header(set_contexts[round], 24'h00_0303, 32'h0000_0303), 0);
    end
    wait_quiet();
    for (int i = 0; i < 3; i++)
      search_isolated(search_of(make_header(24'h00_0303, 32'h0000_0303, set_contexts[i], '0, '0), 0, 1));
    for (int s = 0; s < SLICES; s++)
      $display("slice %0d: %0d inserts steered", s, model.insert_count[s]);
    check_registers(int'(set));

    // with MISS_STRICT set the fourth context loses its inserts and its searches are unknown
    ahb_write(12'h000, 32'h1);
    ahb_read(12'h040, drops_before);
    @(negedge core_clk);
    push_insert(new_header(set_contexts[3], 24'h00_0404, 32'h0000_0404), 1);
    for (int i = 0; i < 3; i++)
      push_insert(new_header(set_contexts[i], 24'h00_0404, 32'h0000_0404), 1);
    wait_quiet();
    unknown_id = next_search_id;
    search_isolated(search_of(make_header(24'h00_0404, 32'h0000_0404, set_contexts[3], '0, '0), 0, 0));
    ahb_read(12'h040, data);
    if (data != drops_before + 32'd1)
      fail($sformatf("DROP_COUNT went from %0d to %0d over one insert of context %h with MISS_STRICT set",
                     drops_before, data, set_contexts[3]));
    if (!answered[unknown_id] || status_of[unknown_id] != STATUS_UNKNOWN)
      fail($sformatf("search for context %h with MISS_STRICT set answered %b with status %0d, expected 2",
                     set_contexts[3], answered[unknown_id], status_of[unknown_id]));
    check_registers(int'(set));
    ahb_write(12'h008, 32'h0000_0003);
    ahb_write(12'h000, 32'h0);
    $display("fourth_context: context %h steered to slice %0d with MISS_STRICT 0, dropped and unknown with MISS_STRICT 1",
             set_contexts[3], hash2(set_contexts[3]));
    bench_case = "";

    // remove the middle way once its context is empty
    write_way(set_contexts[1], 1, 0, 0);
    @(negedge core_clk);
    for (int i = 0; i < 4; i++)
      push_insert(new_header(set_contexts[1], 24'(random_word()), random_word()), 1);
    wait_quiet();
    check_registers(int'(set));

    // table reads and response stalls during traffic
    generator_defaults();
    for (int i = 0; i < 4; i++)
      generator_contexts.push_back(set_contexts[i]);
    generator_contexts.push_back(duplicate);
    for (int s = 0; s < SLICES; s++)
      generator_contexts.push_back(hashed_context(s, 0));
    generator_probe_percent = 30;
    resp_stall_percent = 25;
    resp_burst_percent = 2;
    background_table = 1;
    background_on = 1;
    generator_on = 1;
    for (int i = 0; i < 8; i++) begin
      core_cycles(250);
      word = {random_word() & 32'hfeff_ffdf, random_word() & 32'hfffb_ffff};
      target = 8'h90 + i;
      ahb_write(12'h800 + 12'(8 * target), word[31:0]);
      ahb_write(12'h804 + 12'(8 * target), word[63:32]);
      ahb_write(12'h000, 32'(i % 2) << 1);
    end
    generator_on = 0;
    background_on = 0;
    background_table = 0;
    resp_stall_percent = 0;
    resp_burst_percent = 0;
    wait_quiet();
    ahb_write(12'h000, 32'h0);
    check_registers(8'h90);
  endtask

  // unknown contexts with MISS_STRICT set
  task automatic test_unknown();
    logic [15:0] known [8];
    logic [15:0] unknown [4];
    logic [127:0] dropped;
    logic [15:0] first_id;
    int accepted_before;
    int answered_count;

    for (int s = 0; s < SLICES; s++) begin
      table_context(s, s, known[s]);
      table_context(s, s + 4, known[s + 4]);
    end
    for (int i = 0; i < 4; i++)
      unknown[i] = hashed_context(i, 5, 16'h6600);
    ahb_write(12'h000, 32'h1);

    generator_defaults();
    for (int i = 0; i < 8; i++)
      generator_contexts.push_back(known[i]);
    for (int i = 0; i < 4; i++)
      generator_unknown.push_back(unknown[i]);
    generator_unknown_percent = 25;
    generator_probe_percent = 30;
    resp_stall_percent = 20;
    background_on = 1;
    random_phase(1500);
    background_on = 0;
    resp_stall_percent = 0;
    wait_quiet();
    check_registers();

    // ten unknown-context searches in consecutive cycles with resp_ready low and every slice idle
    bench_case = "unknown_burst";
    resp_hold_low = 1;
    @(negedge core_clk);
    accepted_before = int'(searches_accepted);
    first_id = next_search_id;
    for (int i = 0; i < 10; i++)
      push_search(search_of(new_header(unknown[i % 4], 24'(i), 32'(i)), i % 2 == 1, i % 3 == 1));
    core_cycles(60);
    $display("unknown_burst: %0d of 10 searches accepted while resp_ready was low", int'(searches_accepted) - accepted_before);
    if (int'(searches_accepted) - accepted_before > 6)
      fail($sformatf("%0d unknown-context searches accepted with room for 6 responses",
                     int'(searches_accepted) - accepted_before));
    resp_hold_low = 0;
    wait_quiet();
    answered_count = 0;
    for (int i = 0; i < 10; i++)
      if (answered[first_id + 16'(i)] && status_of[first_id + 16'(i)] == STATUS_UNKNOWN)
        answered_count++;
    if (answered_count != 10)
      fail($sformatf("%0d of 10 unknown-context searches answered", answered_count));
    else
      $display("unknown_burst: all 10 answered with status 2");

    // unknown searches competing with slice responses
    bench_case = "unknown_merge";
    @(negedge core_clk);
    for (int i = 0; i < 24; i++) begin
      if (i % 2 == 0)
        push_search(search_of(new_header(unknown[i % 4], 24'(i), 32'(i)), 1, 1));
      else
        push_search(search_of(new_header(known[i % 8], 24'(i), 32'(i)), 1, 1));
      push_insert(new_header(i % 3 == 0 ? unknown[i % 4] : known[i % 8], 24'(i), 32'(i)), 0);
    end
    resp_hold_low = 1;
    core_cycles(30);
    resp_hold_low = 0;
    wait_quiet();
    check_registers();

    ahb_write(12'h008, 32'h0000_0003);
    check_registers();

    // a dropped insert stays lost once MISS_STRICT is cleared
    bench_case = "dropped_insert";
    dropped = new_header(unknown[0], 24'h00_d0d0, 32'h0000_d0d0);
    @(negedge core_clk);
    push_insert(dropped, 0);
    wait_quiet();
    ahb_write(12'h000, 32'h0);
    @(negedge core_clk);
    push_search(search_of(dropped, 0, 0));
    push_insert(new_header(unknown[1], 24'h00_d0d1, 32'h0000_d0d1), 1);
    wait_quiet();
    check_registers();
    bench_case = "";
  endtask

  // resets of one domain during AHB accesses, each followed by an access in its first cycle
  task automatic test_ahb_reset();
    logic [7:0] set;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] seen;
    logic [31:0] data;
    logic [31:0] control_before;
    logic [7:0] tag;
    logic [7:0] first_tag;
    logic [7:0] check_tag;
    bit write_case;
    int pulse;
    int offset;
    longint release_time;

    set = 8'h77;
    old_word = 64'h0000_0000_1111_2222;
    ahb_write(12'h800 + 12'(8 * set), old_word[31:0]);
    ahb_write(12'h804 + 12'(8 * set), old_word[63:32]);
    ahb_write(12'h000, 32'h2);

    // fab reset alone
    for (int trial = 0; trial < 16; trial++) begin
      write_case = trial % 2 == 0;
      pulse = 2 + trial % 3;
      offset = (trial / 2) % 8;
      new_word = {7'h00, 25'(random_word()), random_word()} & 64'h01ff_ffbf_fffb_ffff;
      if (write_case)
        ahb_write(12'h800 + 12'(8 * set), new_word[31:0]);
      @(negedge fab_clk);
      if (write_case)
        tag = ahb_issue(1'b1, 12'h804 + 12'(8 * set), new_word[63:32]);
      else
        tag = ahb_issue(1'b0, 12'h800 + 12'(8 * set), '0);
      repeat (offset) @(negedge fab_clk);
      #(period_ns * 0.3);
      fab_rst_n = 1'b0;
      repeat (pulse - 1) @(posedge fab_clk);
      @(negedge fab_clk);
      first_tag = trial % 4 < 2 ? ahb_issue(1'b0, 12'h000, '0) : ahb_issue(1'b1, 12'h000, 32'(trial % 3));
      @(posedge fab_clk);
      #(period_ns * 0.5);
      fab_rst_n = 1'b1;
      ahb_wait(first_tag);
      if (ahb_state[first_tag] == 1 && ahb_address_cycle[first_tag] != fab_reset_end + 1)
        fail($sformatf("fab reset trial %0d: first access sampled %0d fab_clk edges after the reset ended, expected 1",
                       trial, ahb_address_cycle[first_tag] - fab_reset_end));
      if (ahb_state[first_tag] != 1 || ahb_error[first_tag])
        fail($sformatf("fab reset trial %0d: first access after reset state %0d error %b", trial,
                       ahb_state[first_tag], ahb_error[first_tag]));
      else if (trial % 4 < 2 && ahb_rdata[first_tag] !== 32'(model.control))
        fail($sformatf("fab reset trial %0d: first read after reset returned %h, CTRL holds %h", trial,
                       ahb_rdata[first_tag], model.control));
      if (ahb_state[tag] == 0)
        fail($sformatf("fab reset trial %0d: interrupted access neither completed nor aborted", trial));
      ahb_read(12'h800 + 12'(8 * set), seen[31:0]);
      ahb_read(12'h804 + 12'(8 * set), seen[63:32]);
      if (write_case && seen !== old_word && seen !== new_word)
        fail($sformatf("fab reset trial %0d: table set reads %h, neither old %h nor new %h", trial, seen,
                       old_word, new_word));
      if (!write_case && seen !== old_word)
        fail($sformatf("fab reset trial %0d: interrupted read changed the set to %h", trial, seen));
      if (seen === new_word) begin
        model.table_word[set] = new_word;
        old_word = new_word;
      end
      ahb_expect(12'h000, 32'(model.control));
    end

    // a transfer offered during fab reset is ignored
    @(negedge fab_clk);
    control_before = 32'(model.control);
    ahb_manual = 1;
    fab_rst_n = 1'b0;
    core_cycles(4);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = 12'h000;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h3;
    core_cycles(6);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    @(posedge fab_clk);
    #(period_ns * 0.5);
    fab_rst_n = 1'b1;
    ahb_manual = 0;
    ahb_expect(12'h000, control_before);

    // core reset alone
    for (int trial = 0; trial < 12; trial++) begin
      write_case = trial % 2 == 0;
      pulse = 2 + trial % 3;
      offset = (trial / 2) % 6;
      if (!write_case)
        ahb_write(12'h000, 32'h2);
      @(negedge fab_clk);
      if (write_case)
        tag = ahb_issue(1'b1, 12'h000, 32'h2);
      else
        tag = ahb_issue(1'b0, 12'h000, '0);
      repeat (offset) @(negedge fab_clk);
      @(posedge fab_clk);
      #(period_ns * 0.2);
      core_rst_n = 1'b0;
      #(real'(pulse) * period_ns);
      core_rst_n = 1'b1;
      repeat (2) @(posedge core_clk);
      #(period_ns * 0.1);
      first_tag = trial % 4 < 2 ? ahb_issue(1'b0, 12'h000, '0) : ahb_issue(1'b1, 12'h000, 32'h1);
      check_tag = ahb_issue(1'b0, 12'h800 + 12'(8 * set), '0);
      release_time = release_cycle;
      ahb_wait(tag);
      ahb_wait(first_tag);
      ahb_wait(check_tag);
      if (ahb_state[first_tag] != 1 || ahb_error[first_tag])
        fail($sformatf("core reset trial %0d: first access after reset state %0d error %b", trial,
                       ahb_state[first_tag], ahb_error[first_tag]));
      if (ahb_state[check_tag] != 1 || ahb_error[check_tag] || ahb_rdata[check_tag] !== 32'h0)
        fail($sformatf("core reset trial %0d: table read after reset returned %h error %b", trial,
                       ahb_rdata[check_tag], ahb_error[check_tag]));
      else if (ahb_done_cycle[check_tag] < release_time + CLEAR_CYCLES)
        fail($sformatf("core reset trial %0d: table read completed %0d cycles after release, inside the clear",
                       trial, ahb_done_cycle[check_tag] - release_time));
      ahb_read(12'h000, data);
      if (write_case) begin
        if (ahb_state[tag] == 1 && ahb_error[tag] && trial % 4 < 2 && data !== 32'h0)
          fail($sformatf("core reset trial %0d: write answered ERROR yet CTRL reads %h", trial, data));
        if (trial % 4 < 2 && data !== 32'h0 && data !== 32'h2)
          fail($sformatf("core reset trial %0d: CTRL reads %h after an interrupted write of 2", trial, data));
        if (trial % 4 < 2 && ahb_rdata[first_tag] !== data)
          fail($sformatf("core reset trial %0d: first read returned %h, CTRL then read %h", trial,
                         ahb_rdata[first_tag], data));
      end else begin
        if (ahb_state[tag] == 1 && !ahb_error[tag] && ahb_rdata[tag] !== 32'h2 && ahb_rdata[tag] !== 32'h0)
          fail($sformatf("core reset trial %0d: interrupted read returned %h", trial, ahb_rdata[tag]));
        if (trial % 4 < 2 && data !== 32'h0)
          fail($sformatf("core reset trial %0d: CTRL reads %h after reset", trial, data));
      end
      if (trial % 4 >= 2 && data !== 32'h1)
        fail($sformatf("core reset trial %0d: first write after reset left CTRL at %h", trial, data));
      model.control = data[1:0];
      $display("core reset trial %0d (%s, %0d cycles, offset %0d): interrupted access %s, table read done %0d cycles after release",
               trial, write_case ? "write" : "read", pulse, offset,
               ahb_state[tag] == 2 ? "aborted" : ahb_error[tag] ? "ERROR" : "OKAY",
               ahb_done_cycle[check_tag] - release_time);
    end

    // an access fully inside a long core reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(10);
    tag = ahb_issue(1'b0, 12'h000, '0);
    first_tag = ahb_issue(1'b1, 12'h000, 32'h1);
    ahb_wait(tag);
    ahb_wait(first_tag);
    if (!ahb_error[tag] || !ahb_error[first_tag])
      fail("access during core reset did not complete with ERROR");
    core_cycles(4);
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    ahb_expect(12'h000, 32'h0);
    wait_link_ready();
    wait_quiet();
    @(negedge core_clk);
    push_insert(new_header(hashed_context(2, 0), 24'h00_5151, 32'h0000_5151), 1);
    wait_quiet();
    check_registers(int'(set));
  endtask

  // each reset alone in mid-traffic
  task automatic test_reset_traffic();
    logic [15:0] table_contexts [SLICES];
    logic [7:0] tag;
    logic [31:0] data;
    int accepted_before;

    report_first_traffic();
    for (int s = 0; s < SLICES; s++)
      table_context(s, s, table_contexts[s]);
    generator_defaults();
    for (int s = 0; s < SLICES; s++) begin
      generator_contexts.push_back(table_contexts[s]);
      generator_contexts.push_back(hashed_context(s, 0, 16'h7100));
    end
    generator_probe_percent = 30;
    resp_stall_percent = 10;
    background_on = 1;
    generator_on = 1;
    core_cycles(600);

    // fab reset: the link keeps running and registers keep their values
    background_on = 0;
    while (ahb_queue.size() != 0 || data_active)
      @(negedge fab_clk);
    accepted_before = int'(inserts_accepted + searches_accepted);
    @(posedge fab_clk);
    #(period_ns * 0.7);
    fab_rst_n = 1'b0;
    repeat (10) @(posedge fab_clk);
    @(negedge fab_clk);
    tag = ahb_issue(1'b0, 12'h800 + 12'(8 * hash8(table_contexts[2])), '0);
    @(posedge fab_clk);
    #(period_ns * 0.5);
    fab_rst_n = 1'b1;
    ahb_wait(tag);
    if (ahb_state[tag] == 1 && ahb_address_cycle[tag] != fab_reset_end + 1)
      fail($sformatf("first access after fab reset sampled %0d fab_clk edges after the reset ended, expected 1",
                     ahb_address_cycle[tag] - fab_reset_end));
    if (ahb_state[tag] != 1 || ahb_error[tag] ||
        ahb_rdata[tag] !== model.table_word[hash8(table_contexts[2])][31:0])
      fail($sformatf("first read after fab reset: state %0d error %b data %h", ahb_state[tag], ahb_error[tag],
                     ahb_rdata[tag]));
    if (int'(inserts_accepted + searches_accepted) - accepted_before < 10)
      fail("the link stalled during a fab reset");
    core_cycles(400);
    generator_on = 0;
    background_on = 0;
    wait_quiet();
    check_registers(int'(hash8(table_contexts[0])));

    // core reset: traffic and AHB accesses continue across it
    background_on = 1;
    generator_on = 1;
    core_cycles(500);
    @(posedge core_clk);
    #(period_ns * 0.45);
    core_rst_n = 1'b0;
    core_cycles(12);
    tag = ahb_issue(1'b0, 12'h100, '0);
    ahb_wait(tag);
    if (!ahb_error[tag])
      fail("read during core reset did not complete with ERROR");
    core_cycles(10);
    first_traffic_on_release = 1;
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    ahb_expect(12'h000, 32'h0);
    wait_link_ready();
    core_cycles(2);
    report_first_traffic();
    core_cycles(800);
    generator_on = 0;
    background_on = 0;
    wait_quiet();
    check_registers(int'(hash8(table_contexts[0])));
    ahb_read(12'h100, data);
    $display("after core reset: INSERT_COUNT[0] %0d", data);
    reset_pulse_trials();
    fab_pulse_trials();
  endtask

  // reset_n low from fall to rise, each given in clock periods after the rising edge of clock
  // before it, falling after edge number after of count (0 for the next edge) with the given
  // number of edges inside
  task automatic reset_around(string domain, ref logic clock, ref logic reset_n, ref longint count,
                              input real clock_period, input longint after, input int edges,
                              input real fall, input real rise);
    longint fall_edge;

    // called just after edge number after, the pulse falls in the cycle that it began
    if (after != 0 && count == after) begin
      #(clock_period * fall);
    end else begin
      do begin
        @(posedge clock);
        #(clock_period * fall);
      end while (count < after);
    end
    fall_edge = count;
    reset_n = 1'b0;
    if (edges == 0) begin
      #(clock_period * (rise - fall));
    end else begin
      repeat (edges) @(posedge clock);
      #(clock_period * rise);
    end
    reset_n = 1'b1;
    if (after != 0 && fall_edge != after)
      fail($sformatf("%s reset pulse fell after %s_clk edge %0d, expected %0d", domain, domain, fall_edge, after));
    if (count - fall_edge != longint'(edges))
      fail($sformatf("%s reset pulse held %0d %s_clk edges, expected %0d", domain, count - fall_edge, domain,
                     edges));
  endtask

  function automatic string counter_name(logic [11:0] address);
    string names [4] = '{"INSERT_COUNT", "MATCH_COUNT", "MISS_COUNT", "DISCARD_COUNT"};
    if (address == 12'h040)
      return "DROP_COUNT";
    if (address == 12'h044)
      return "UNKNOWN_COUNT";
    return $sformatf("%s[%0d]", names[address[3:2]], address[5:4]);
  endfunction

  // short core reset pulses with four answers held back behind resp_ready
  task automatic reset_pulse_trials();
    int edges [10] = '{0, 1, 0, 0, 1, 0, 0, 0, 1, 0};
    int gap [10] = '{3, 3, 4, 5, 8, 6, 7, 8, 11, 11};
    real fall [10] = '{0.27, 0.27, 0.05, 0.6, 0.8, 0.45, 0.4, 0.15, 0.55, 0.8};
    real rise [10] = '{0.45, 0.2, 0.3, 0.9, 0.1, 0.6, 0.55, 0.95, 0.7, 0.92};
    logic [15:0] staged_context;
    logic [127:0] staged;
    logic [15:0] first_id;
    logic [15:0] id;
    logic [3:0] leaked;
    logic [11:0] address;
    logic [31:0] data;
    logic [7:0] tag;
    longint pulse_cycle;
    search_t request;

    bench_case = "reset_pulse";
    staged_context = hashed_context(2, 0, 16'h7400);
    for (int trial = 0; trial < 10; trial++) begin
      wait_quiet();
      ahb_write(12'h000, 32'h2);

      // answers held back, one insert staged in slice 2
      resp_hold_low = 1;
      core_cycles(2);
      staged = new_header(staged_context, 24'h0000a5, 32'h0000_00a5);
      push_insert(staged, 0);
      first_id = next_search_id;
      for (int i = 0; i < 4; i++) begin
        request.id = '0;
        request.context_id = 16'h027f;
        request.source = 24'h000095;
        request.tag = 32'(i);
        request.any_source = 0;
        request.any_tag = 0;
        push_search(request);
      end
      while (search_queue.size() != 0 || insert_queue.size() != 0)
        @(negedge core_clk);
      repeat (gap[trial] - 1) @(posedge core_clk);

      reset_around("core", core_clk, core_rst_n, cycle, period_ns, 0, edges[trial], fall[trial], rise[trial]);
      pulse_cycle = cycle;
      resp_hold_low = 0;

      // no answer to a search taken before the pulse, up to the ready limit and some margin
      leaked = '0;
      tag = '0;
      while (cycle < pulse_cycle + RELEASE_LIMIT + 40) begin
        @(negedge core_clk);
        if (cycle == pulse_cycle + 2)
          tag = ahb_issue(1'b0, 12'h000, '0);
        id = resp_id - first_id;
        if (resp_valid === 1'b1 && id < 16'd4 && !leaked[id]) begin
          leaked[id] = 1'b1;
          fail($sformatf("trial %0d: response id %h status %0d left %0d cycles after a core reset pulse with %0d edges, for a search accepted before it",
                         trial, resp_id, resp_status, cycle - pulse_cycle, edges[trial]));
        end
      end

      // the first access after the reset and every counter
      ahb_wait(tag);
      if (ahb_state[tag] != 1 || ahb_error[tag] || ahb_rdata[tag] !== 32'h0)
        fail($sformatf("trial %0d: CTRL read after the pulse: state %0d error %b data %h, expected 0", trial,
                       ahb_state[tag], ahb_error[tag], ahb_rdata[tag]));
      for (int index = 0; index < 18; index++) begin
        address = index < 2 ? 12'h040 + 12'(4 * index) : 12'h100 + 12'(4 * (index - 2));
        ahb_read(address, data);
        if (data !== 32'h0)
          fail($sformatf("trial %0d: %s reads %0d after a core reset pulse with %0d edges, expected 0", trial,
                         counter_name(address), data, edges[trial]));
      end
      id = next_search_id;
      search_isolated(search_of(staged, 0, 0));
      if (answered[id] && status_of[id] != STATUS_MISS)
        fail($sformatf("trial %0d: header staged before the pulse answered with status %0d", trial, status_of[id]));
      $display("reset pulse trial %0d: %0d edges, low from %0.2f to %0.2f, searches accepted %0d to %0d edges before, %0d answers leaked",
               trial, edges[trial], fall[trial], rise[trial], gap[trial], gap[trial] + 3, $countones(leaked));
    end
    wait_quiet();
    check_registers();
    bench_case = "";
  endtask

  localparam logic [7:0] PULSE_WRITE_SET = 8'h5a;
  localparam logic [7:0] PULSE_READ_SET = 8'h5b;
  localparam logic [7:0] PULSE_CHECK_SET = 8'h5c;
  // an access behind a handshake that has not returned to zero: 8 cycles and up to 8 more
  localparam int PULSE_FIRST_CYCLES = 16;

  // crossing handshake windows, as request and synchronized acknowledge
  localparam int HANDSHAKE_IDLE = 0;
  localparam int HANDSHAKE_REQUEST = 1;
  localparam int HANDSHAKE_RETURN = 2;

  function automatic int handshake_window(logic request, logic acknowledge);
    case ({request, acknowledge})
      2'b00: return HANDSHAKE_IDLE;
      2'b10: return HANDSHAKE_REQUEST;
      2'b01: return HANDSHAKE_RETURN;
      default: return -1;
    endcase
  endfunction

  function automatic string handshake_name(int window);
    case (window)
      HANDSHAKE_IDLE: return "handshake idle";
      HANDSHAKE_REQUEST: return "request up and not acknowledged";
      HANDSHAKE_RETURN: return "request down and acknowledge high";
      default: return "request and acknowledge both high";
    endcase
  endfunction

  // stretch one low phase of fab_clk so that its next rising edge comes target core_clk periods
  // after a rising edge of core_clk, and give the phase reached
  task automatic fab_phase_to(real target, output real phase);
    real step;
    @(posedge fab_clk);
    step = target - ($realtime - core_rise_time) / period_ns;
    fab_stretch_ns = period_ns * (step - $floor(step));
    @(posedge fab_clk);
    phase = ($realtime - core_rise_time) / period_ns;
  endtask

  // fab reset pulses shorter than a fab_clk period during a table access or just after one, with
  // traffic on the links. window is the state of the crossing handshake that the fall of
  // fab_rst_n must find. offset counts fab_clk edges from the one that samples the address phase,
  // or in the return window from the one at which the slave lowers its request and raises
  // ahb_hreadyout, so that offset 0 there still falls inside the data phase. Each trial starts at
  // its own phase of the two clocks. In the held trials a core reset pulse comes first, so that
  // the core side holds the write until the table clear ends
  task automatic fab_pulse_trials();
    bit writes [18] = '{1, 1, 1, 1, 0, 0, 0, 0, 1, 1, 0, 0, 1, 0, 1, 0, 1, 1};
    bit held [18] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1};
    int offset [18] = '{0, 0, 1, 2, 0, 0, 1, 3, 1, 2, 1, 2, 4, 4, 0, 0, 1, 2};
    int edges [18] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 0, 0, 1, 0, 1, 0, 1};
    real fall [18] = '{0.15, 0.6, 0.3, 0.75, 0.2, 0.55, 0.05, 0.9, 0.25, 0.5, 0.7, 0.4, 0.45, 0.8, 0.1, 0.85,
                       0.35, 0.65};
    real rise [18] = '{0.65, 0.35, 0.8, 0.2, 0.55, 0.3, 0.9, 0.4, 0.7, 0.1, 0.45, 0.95, 0.85, 0.15, 0.6, 0.5,
                       0.75, 0.25};
    int window [18] = '{HANDSHAKE_IDLE, HANDSHAKE_IDLE, HANDSHAKE_REQUEST, HANDSHAKE_REQUEST,
                        HANDSHAKE_IDLE, HANDSHAKE_IDLE, HANDSHAKE_REQUEST, HANDSHAKE_REQUEST,
                        HANDSHAKE_RETURN, HANDSHAKE_RETURN, HANDSHAKE_RETURN, HANDSHAKE_RETURN,
                        HANDSHAKE_REQUEST, HANDSHAKE_REQUEST, HANDSHAKE_RETURN, HANDSHAKE_RETURN,
                        HANDSHAKE_REQUEST, HANDSHAKE_REQUEST};
    real target [18] = '{0.1, 0.6, 0.35, 0.85, 0.2, 0.7, 0.45, 0.95, 0.15, 0.4, 0.65, 0.9, 0.55, 0.05, 0.25, 0.75,
                         0.3, 0.8};
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] seen;
    logic [31:0] read_value;
    logic [31:0] check_value;
    logic [31:0] expected;
    logic [7:0] tag;
    logic [7:0] first_tag;
    longint after;
    int unsigned transfers_before;
    int unsigned transfers [18];
    int unsigned window_transfers;
    real phase;
    bit ended;
    bit performed;
    string access;
    string landing;
`ifdef BENCH_HANDSHAKE_PEEK
    int found;
    bit first_busy;
`endif

    bench_case = "fab_pulse";
    read_value = random_word() & 32'hfffb_ffff;
    check_value = ~read_value & 32'hfffb_ffff;
    ahb_write(12'h800 + 12'(8 * PULSE_READ_SET), read_value);
    ahb_write(12'h804 + 12'(8 * PULSE_READ_SET), 32'h0);
    ahb_write(12'h800 + 12'(8 * PULSE_CHECK_SET), check_value);
    ahb_write(12'h804 + 12'(8 * PULSE_CHECK_SET), 32'h0);
    model.table_word[PULSE_READ_SET] = {32'h0, read_value};
    model.table_word[PULSE_CHECK_SET] = {32'h0, check_value};
    generator_on = 1;
    window_transfers = 0;
    for (int trial = 0; trial < 18; trial++) begin
      while (ahb_queue.size() != 0 || data_active)
        @(negedge fab_clk);
      repeat (12) @(negedge fab_clk);
      if (held[trial]) begin
        reset_around("core", core_clk, core_rst_n, cycle, period_ns, 0, 0, 0.3, 0.6);
        @(negedge core_clk);
        while (core_logic_reset)
          @(negedge core_clk);
        @(negedge fab_clk);
      end
      old_word = model.table_word[PULSE_WRITE_SET];
      new_word = {random_word() & 32'hfeff_ffdf, random_word() & 32'hfffb_ffff};
      if (held[trial])
        new_word[31:0] = '0;
      else if (writes[trial])
        ahb_write(12'h800 + 12'(8 * PULSE_WRITE_SET), new_word[31:0]);

      // the access starts with the crossing idle, at the phase of the trial
      if (writes[trial] && !held[trial])
        repeat (12) @(negedge fab_clk);
      fab_phase_to(target[trial], phase);
      @(negedge fab_clk);
      if (writes[trial])
        tag = ahb_issue(1'b1, 12'h804 + 12'(8 * PULSE_WRITE_SET), new_word[63:32]);
      else
        tag = ahb_issue(1'b0, 12'h800 + 12'(8 * PULSE_READ_SET), '0);

      // the slave lowers its request at the edge that raises ahb_hreadyout
      if (window[trial] == HANDSHAKE_RETURN) begin
        do begin
          @(posedge fab_clk);
          #0.001;
        end while (!(data_active && data_phase.tag == tag && ahb_hreadyout === 1'b1));
        after = fab_cycle + longint'(offset[trial]);
      end else begin
        while (!(address_active && address_phase.tag == tag))
          @(negedge fab_clk);
        after = fab_cycle + 1 + longint'(offset[trial]);
      end
      ended = window[trial] == HANDSHAKE_RETURN && offset[trial] > 0;
      if (held[trial])
        access = "TABLE_HI write in the table clear";
      else if (writes[trial])
        access = "TABLE_HI write";
      else
        access = "TABLE_LO read";
      if (window[trial] != HANDSHAKE_RETURN)
        access = $sformatf("%s, pulse %0d edges after its address phase", access, offset[trial]);
      else if (ended)
        access = $sformatf("%s, pulse %0d edges after its request fell, data phase ended", access, offset[trial]);
      else
        access = $sformatf("%s, pulse %0d edges after its request fell, data phase not ended", access,
                           offset[trial]);

      // the pulse, then a read in the first cycle after the reset ends
      transfers_before = fab_reset_transfers;
      reset_around("fab", fab_clk, fab_rst_n, fab_cycle, 2.0 * period_ns, after, edges[trial], fall[trial],
                   rise[trial]);
`ifdef BENCH_HANDSHAKE_PEEK
      found = handshake_window(fall_request, fall_acknowledge);
      if (found != window[trial])
        fail($sformatf("trial %0d (%s): fab_rst_n fell after fab_clk edge %0d with request %b and synchronized acknowledge %b, expected %s",
                       trial, access, fall_fab_cycle, fall_request, fall_acknowledge, handshake_name(window[trial])));
`endif
      @(posedge fab_clk);
      @(negedge fab_clk);
      if (writes[trial])
        first_tag = ahb_issue(1'b0, 12'h804 + 12'(8 * PULSE_WRITE_SET), '0);
      else
        first_tag = ahb_issue(1'b0, 12'h800 + 12'(8 * PULSE_CHECK_SET), '0);

      // the handshake as the first access finds it at the end of its first data cycle
`ifdef BENCH_HANDSHAKE_PEEK
      while (!(address_active && address_phase.tag == first_tag) && ahb_state[first_tag] == 0)
        @(negedge fab_clk);
      @(negedge fab_clk);
      first_busy = dut.u_ahb_slave.request === 1'b1 || dut.u_ahb_slave.acknowledge_sync === 1'b1;
`endif
      ahb_wait(first_tag);
      transfers[trial] = fab_reset_transfers - transfers_before;
      window_transfers += transfers[trial];

      // a write is performed whole if its request went up before the reset, which then finds the
      // handshake busy
      performed = window[trial] != HANDSHAKE_IDLE;
      if (!ended && ahb_state[tag] != 2)
        fail($sformatf("trial %0d (%s): the access ended before the pulse", trial, access));
      if (ended && (ahb_state[tag] != 1 || ahb_error[tag] || (!writes[trial] && ahb_rdata[tag] !== read_value)))
        fail($sformatf("trial %0d (%s): state %0d error %b read %h", trial, access, ahb_state[tag], ahb_error[tag],
                       ahb_rdata[tag]));
      expected = !writes[trial] ? check_value : performed ? new_word[63:32] : old_word[63:32];
      if (ahb_state[first_tag] != 1 || ahb_error[first_tag] || ahb_address_cycle[first_tag] != fab_reset_end + 1)
        fail($sformatf("trial %0d (%s): first access after it state %0d error %b, sampled %0d edges after the reset ended, expected 1",
                       trial, access, ahb_state[first_tag], ahb_error[first_tag],
                       ahb_address_cycle[first_tag] - fab_reset_end));
      else if (ahb_rdata[first_tag] !== expected)
        fail($sformatf("trial %0d (%s): first access after it read %h, expected %h", trial, access,
                       ahb_rdata[first_tag], expected));
      else if (!held[trial] && ahb_waits[first_tag] + 1 > PULSE_FIRST_CYCLES)
        fail($sformatf("trial %0d (%s): first access after it took %0d fab_clk cycles, more than %0d", trial, access,
                       ahb_waits[first_tag] + 1, PULSE_FIRST_CYCLES));
`ifdef BENCH_HANDSHAKE_PEEK
      if (window[trial] == HANDSHAKE_REQUEST && !first_busy)
        fail($sformatf("trial %0d (%s): the handshake of the interrupted access was idle when the first access after the reset began",
                       trial, access));
`endif
      if (writes[trial]) begin
        ahb_read(12'h800 + 12'(8 * PULSE_WRITE_SET), seen[31:0]);
        ahb_read(12'h804 + 12'(8 * PULSE_WRITE_SET), seen[63:32]);
        if (seen !== (performed ? new_word : old_word))
          fail($sformatf("trial %0d (%s): set %h reads %h, expected the %s word (old %h, new %h)", trial, access,
                         PULSE_WRITE_SET, seen, performed ? "new" : "old", old_word, new_word));
        model.table_word[PULSE_WRITE_SET] = seen;
      end
`ifdef BENCH_HANDSHAKE_PEEK
      landing = $sformatf("fell with %s, first access found the handshake %s and", handshake_name(found),
                          first_busy ? "busy" : "idle");
`else
      landing = $sformatf("aimed at %s, first access", handshake_name(window[trial]));
`endif
      $display("fab pulse trial %0d: %s, phase %0.2f, %0d edges inside, low from %0.2f to %0.2f, %s took %0d cycles, %0d link transfers in the reset",
               trial, access, phase, edges[trial], fall[trial], rise[trial], landing, ahb_waits[first_tag] + 1,
               transfers[trial]);
    end
    generator_on = 0;
    if (window_transfers == 0)
      fail("the links took no transfer while the slave was in reset in any trial");
    wait_quiet();
    check_registers(int'(PULSE_WRITE_SET));
    bench_case = "";
  endtask

  // random mixed traffic with flush, stop and backpressure
  task automatic test_random();
    logic [15:0] table_contexts [SLICES];
    int target;

    for (int s = 0; s < SLICES; s++)
      table_context(s, s, table_contexts[s]);
    generator_defaults();
    for (int s = 0; s < SLICES; s++) begin
      generator_contexts.push_back(table_contexts[s]);
      generator_contexts.push_back(hashed_context(s, 0, 16'h7700));
    end
    generator_colliding = seed % 2 == 0;
    generator_sources = 5;
    generator_tags = 5;
    generator_any_source_percent = 30;
    generator_any_tag_percent = 30;
    generator_probe_percent = 25;
    generator_insert_percent = 60;
    generator_search_percent = 60;
    resp_stall_percent = 20;
    resp_burst_percent = 1;
    background_table = 1;
    background_on = 1;
    generator_on = 1;
    core_cycles(1500);
    target = int'(random_below(SLICES));
    flush_slice(target);
    core_cycles(800);
    set_slice_control((target + 2) % SLICES, 2'b10);
    core_cycles(4);
    inserts_must_stop = 1;
    core_cycles(150);
    inserts_must_stop = 0;
    set_slice_control((target + 2) % SLICES, 2'b00);
    core_cycles(800);
    generator_on = 0;
    background_on = 0;
    background_table = 0;
    resp_stall_percent = 0;
    resp_burst_percent = 0;
    wait_quiet();
    check_registers();
  endtask

  // watchdog
  initial begin
    #(period_ns * 120000.0);
    fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    for (int i = 0; i < 256; i++)
      ahb_state[i] = 1;
    power_up(test_name == "credits" || test_name == "reset_traffic");
    case (test_name)
      "workload": test_workload();
      "collide": test_collide();
      "latency": test_latency();
      "wrap": test_wrap();
      "credits": test_credits();
      "pinned": test_pinned();
      "walk": test_walk();
      "table": test_table();
      "unknown": test_unknown();
      "ahb_reset": test_ahb_reset();
      "reset_traffic": test_reset_traffic();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    $display("test %s seed %0d: %0d cycles, %0d inserts, %0d searches, %0d matches, %0d misses, %0d unknown, %0d AHB accesses (%0d ERROR)",
             test_name, seed, cycle, inserts_accepted, searches_accepted, model.match_responses,
             model.miss_responses, model.unknown_responses, ahb_completed, ahb_errors);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
