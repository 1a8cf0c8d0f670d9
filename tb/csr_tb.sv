// ----------------------------------------------------------------------
// csr_tb.sv                  Self-checking testbench of csr_top
// ----------------------------------------------------------------------

`timescale 1ns/1ps

`include "csr_tb_pkg.sv"
`include "csr_tb_write_slave.sv"

module csr_tb;

  import csr_tb_pkg::*;

  localparam real RING_HALF     = 5.0;
  localparam real RING_QUARTER  = 2.5;
  localparam real RING_DRIVE    = 3.75;
  localparam real RING_PHASE    = 2.371;
  localparam real DRIVE_SHARE   = 0.375;
  localparam int  RESET_CYCLES  = 16;
  localparam int  LONG_RESET    = 64;
  localparam int  RING_RESET    = 8;
  localparam int  RING_QUIET    = 8;
  localparam int  RING_TIMEOUT  = 600;
  localparam int  DONE_TIMEOUT  = 80000;
  localparam int  RATE_BAR      = 7920;
  localparam int  RACE_LAST     = 120;
  localparam int  RACE_STEP     = 3;

  // ====================================================================
  // Clocks, resets and the design
  // ====================================================================

  real   period_ns;
  real   quarter_ns;
  string test;
  int    seed;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic por;
  logic checks_on;

  logic         edge_tvalid;
  logic         edge_tready;
  logic [511:0] edge_tdata;
  logic [63:0]  edge_tkeep;
  logic         edge_tlast;

  logic         wr0_awvalid, wr1_awvalid;
  logic         wr0_awready, wr1_awready;
  logic [39:0]  wr0_awaddr,  wr1_awaddr;
  logic [7:0]   wr0_awlen,   wr1_awlen;
  logic [2:0]   wr0_awsize,  wr1_awsize;
  logic [1:0]   wr0_awburst, wr1_awburst;
  logic [3:0]   wr0_awid,    wr1_awid;
  logic         wr0_wvalid,  wr1_wvalid;
  logic         wr0_wready,  wr1_wready;
  logic [255:0] wr0_wdata,   wr1_wdata;
  logic [31:0]  wr0_wstrb,   wr1_wstrb;
  logic         wr0_wlast,   wr1_wlast;
  logic         wr0_bvalid,  wr1_bvalid;
  logic         wr0_bready,  wr1_bready;
  logic [1:0]   wr0_bresp,   wr1_bresp;
  logic [3:0]   wr0_bid,     wr1_bid;

  logic         ring_in_valid;
  logic [45:0]  ring_in_data;
  logic         ring_out_valid;
  logic [45:0]  ring_out_data;

  logic         test_mode;
  logic         scan_en;
  logic [40:0]  scan_in;
  logic [40:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    quarter_ns = period_ns / 4.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // ====================================================================
  // Input drivers
  // ====================================================================

  // In Verilator 5.046 a store from a class task is dropped when the task
  // stores the same variable again after a loop of waiting task calls,
  // which kept ring_rst_n high in the ring-reset loop. The sequencer
  // therefore posts requests through functions, and only these two
  // processes drive the pins.
  logic         next_rst_n;
  logic         next_ring_rst_n;
  logic         next_test_mode;
  logic         next_valid;
  logic [576:0] next_beat;
  logic         next_ring_valid;
  logic [45:0]  next_ring_word;

  always @(posedge clk) begin
    #(DRIVE_SHARE * period_ns);
    rst_n = next_rst_n;
    ring_rst_n = next_ring_rst_n;
    test_mode = next_test_mode;
    por = !next_rst_n && !next_ring_rst_n;
    edge_tvalid = next_valid;
    {edge_tlast, edge_tkeep, edge_tdata} = next_beat;
  end

  always @(posedge ring_clk) begin
    #(RING_DRIVE);
    ring_in_valid = next_ring_valid;
    ring_in_data = next_ring_word;
  end

  csr_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .edge_tvalid    (edge_tvalid),
    .edge_tready    (edge_tready),
    .edge_tdata     (edge_tdata),
    .edge_tkeep     (edge_tkeep),
    .edge_tlast     (edge_tlast),
    .wr0_awvalid    (wr0_awvalid),
    .wr0_awready    (wr0_awready),
    .wr0_awaddr     (wr0_awaddr),
    .wr0_awlen      (wr0_awlen),
    .wr0_awsize     (wr0_awsize),
    .wr0_awburst    (wr0_awburst),
    .wr0_awid       (wr0_awid),
    .wr0_wvalid     (wr0_wvalid),
    .wr0_wready     (wr0_wready),
    .wr0_wdata      (wr0_wdata),
    .wr0_wstrb      (wr0_wstrb),
    .wr0_wlast      (wr0_wlast),
    .wr0_bvalid     (wr0_bvalid),
    .wr0_bready     (wr0_bready),
    .wr0_bresp      (wr0_bresp),
    .wr0_bid        (wr0_bid),
    .wr1_awvalid    (wr1_awvalid),
    .wr1_awready    (wr1_awready),
    .wr1_awaddr     (wr1_awaddr),
    .wr1_awlen      (wr1_awlen),
    .wr1_awsize     (wr1_awsize),
    .wr1_awburst    (wr1_awburst),
    .wr1_awid       (wr1_awid),
    .wr1_wvalid     (wr1_wvalid),
    .wr1_wready     (wr1_wready),
    .wr1_wdata      (wr1_wdata),
    .wr1_wstrb      (wr1_wstrb),
    .wr1_wlast      (wr1_wlast),
    .wr1_bvalid     (wr1_bvalid),
    .wr1_bready     (wr1_bready),
    .wr1_bresp      (wr1_bresp),
    .wr1_bid        (wr1_bid),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Write ports
  // ====================================================================

  int   aw_percent [2];
  int   w_percent [2];
  int   pause_per_mille [2];
  int   pause_max [2];
  int   b_delay_min [2];
  int   b_delay_max [2];
  int   error_period [2];
  logic hold_aw [2];
  logic hold_w [2];
  logic hold_b [2];
  logic error_all [2];
  int   strays_wanted [2];
  logic [1:0] stray_code [2];
  int   early_wanted [2];

  int   outstanding [2];
  int   aw_count [2];
  int   w_count [2];
  int   b_count [2];
  int   errors_sent [2];
  int   strays_sent [2];
  int   early_sent [2];
  int   most_outstanding [2];
  int   outstanding_late [2];

  csr_tb_write_slave #(.PORT(0)) slave0 (
    .clk (clk), .rst_n (rst_n), .por (por), .checks_on (checks_on),
    .awvalid (wr0_awvalid), .awready (wr0_awready), .awaddr (wr0_awaddr), .awlen (wr0_awlen),
    .awsize (wr0_awsize), .awburst (wr0_awburst), .awid (wr0_awid),
    .wvalid (wr0_wvalid), .wready (wr0_wready), .wdata (wr0_wdata), .wstrb (wr0_wstrb), .wlast (wr0_wlast),
    .bvalid (wr0_bvalid), .bready (wr0_bready), .bresp (wr0_bresp), .bid (wr0_bid),
    .aw_percent (aw_percent[0]), .w_percent (w_percent[0]), .pause_per_mille (pause_per_mille[0]),
    .pause_max (pause_max[0]), .b_delay_min (b_delay_min[0]), .b_delay_max (b_delay_max[0]),
    .error_period (error_period[0]), .hold_aw (hold_aw[0]), .hold_w (hold_w[0]), .hold_b (hold_b[0]),
    .error_all (error_all[0]), .strays_wanted (strays_wanted[0]), .stray_code (stray_code[0]),
    .early_wanted (early_wanted[0]),
    .outstanding (outstanding[0]), .aw_count (aw_count[0]), .w_count (w_count[0]), .b_count (b_count[0]),
    .errors_sent (errors_sent[0]), .strays_sent (strays_sent[0]), .early_sent (early_sent[0]),
    .most_outstanding (most_outstanding[0]),
    .outstanding_late (outstanding_late[0])
  );

  csr_tb_write_slave #(.PORT(1)) slave1 (
    .clk (clk), .rst_n (rst_n), .por (por), .checks_on (checks_on),
    .awvalid (wr1_awvalid), .awready (wr1_awready), .awaddr (wr1_awaddr), .awlen (wr1_awlen),
    .awsize (wr1_awsize), .awburst (wr1_awburst), .awid (wr1_awid),
    .wvalid (wr1_wvalid), .wready (wr1_wready), .wdata (wr1_wdata), .wstrb (wr1_wstrb), .wlast (wr1_wlast),
    .bvalid (wr1_bvalid), .bready (wr1_bready), .bresp (wr1_bresp), .bid (wr1_bid),
    .aw_percent (aw_percent[1]), .w_percent (w_percent[1]), .pause_per_mille (pause_per_mille[1]),
    .pause_max (pause_max[1]), .b_delay_min (b_delay_min[1]), .b_delay_max (b_delay_max[1]),
    .error_period (error_period[1]), .hold_aw (hold_aw[1]), .hold_w (hold_w[1]), .hold_b (hold_b[1]),
    .error_all (error_all[1]), .strays_wanted (strays_wanted[1]), .stray_code (stray_code[1]),
    .early_wanted (early_wanted[1]),
    .outstanding (outstanding[1]), .aw_count (aw_count[1]), .w_count (w_count[1]), .b_count (b_count[1]),
    .errors_sent (errors_sent[1]), .strays_sent (strays_sent[1]), .early_sent (early_sent[1]),
    .most_outstanding (most_outstanding[1]),
    .outstanding_late (outstanding_late[1])
  );

  task automatic set_ports(int aw, int w, int pauses, int longest, int b_min, int b_max, int error_0, int error_1);
    for (int port = 0; port < 2; port++) begin
      aw_percent[port] = aw;
      w_percent[port] = w;
      pause_per_mille[port] = pauses;
      pause_max[port] = longest;
      b_delay_min[port] = b_min;
      b_delay_max[port] = b_max;
    end
    error_period[0] = error_0;
    error_period[1] = error_1;
  endtask

  // ====================================================================
  // Core-side monitor
  // ====================================================================

  int   cycle;
  int   rst_low;
  int   reset_age;
  int   core_edges;
  int   core_resets;
  int   core_resets_posted;
  int   short_core_resets;
  int   short_core_resets_posted;
  int   shortest_core_reset;
  int   ring_edges;
  int   ring_resets;
  int   ring_resets_posted;
  int   shortest_ring_reset;
  logic edge_taken;
  logic after_tlast;
  logic tready_allowed;
  logic tready_seen;
  int   stream_pass;
  int   pass_beats [3];
  int   pass_edges [3];
  int   pass_first [3];
  int   pass_last [3];
  real  pass_first_ns [3];
  real  pass_last_ns [3];

  function automatic int lanes_in_window(logic [511:0] data, logic [63:0] keep);
    logic [31:0] first;
    logic [31:0] source;
    int          count;
    first = case_config[0] & 32'hFFFF_E000;
    count = 0;
    for (int lane = 0; lane < 8; lane++) begin
      source = data[64*lane +: 32];
      if (keep[8*lane +: 8] == 8'hFF && source >= first && {1'b0, source} < {1'b0, first} + 33'd8192) count++;
    end
    return count;
  endfunction

  // Reset lengths in rising edges that sample the pin low. Core resets
  // below the minimum are counted apart, since the sequence posts some.
  always @(posedge clk) begin
    if (rst_n && core_edges > 0) begin
      core_resets++;
      if (core_edges < RESET_CYCLES) short_core_resets++;
      else if (core_edges < shortest_core_reset) shortest_core_reset = core_edges;
    end
    core_edges = rst_n ? 0 : core_edges + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_edges > 0) begin
      ring_resets++;
      if (ring_edges < shortest_ring_reset) shortest_ring_reset = ring_edges;
    end
    ring_edges = ring_rst_n ? 0 : ring_edges + 1;
  end

  always @(negedge clk) begin
    cycle++;
    reset_age = (!rst_n && rst_low == 0) ? 1 : reset_age + 1;
    rst_low = rst_n ? 0 : rst_low + 1;
    if (checks_on) begin
      if (edge_tready && rst_low >= RESET_GRACE) fail("edge_tready high while rst_n is low");

      // A reset shorter than the grace ends before the ports see it
      if (edge_tready && !tready_allowed && rst_low == 0 && reset_age >= RESET_GRACE)
        fail("edge_tready high outside a pass");
      if (edge_tready && after_tlast) fail("edge_tready high in the cycle after a tlast beat");
      if (edge_tready && tready_allowed && !tready_seen && rst_low == 0) begin
        tready_seen = 1'b1;
        if (outstanding_late[0] != 0 || outstanding_late[1] != 0)
          fail($sformatf("edge_tready rose with %0d and %0d writes outstanding", outstanding_late[0],
                         outstanding_late[1]));
        if (!edge_tvalid) fail("testbench: first beat not waiting when edge_tready rose");
      end
    end
    edge_taken = edge_tvalid && edge_tready;
    after_tlast = edge_taken && edge_tlast;
    if (edge_taken) begin
      if (pass_beats[stream_pass] == 0) begin
        pass_first[stream_pass] = cycle + 1;
        pass_first_ns[stream_pass] = $realtime + period_ns / 2.0;
      end
      pass_last[stream_pass] = cycle + 1;
      pass_last_ns[stream_pass] = $realtime + period_ns / 2.0;
      pass_beats[stream_pass]++;
      pass_edges[stream_pass] += lanes_in_window(edge_tdata, edge_tkeep);
      if (edge_tlast && stream_pass == 2) tready_allowed = 1'b0;
    end
  end

  // Both ends count, so N beats in N consecutive cycles give N
  function automatic int pass_span(int which);
    if (pass_beats[which] == 0) return 0;
    return pass_last[which] - pass_first[which] + 1;
  endfunction

  function automatic int edges_per_kcycle(int which);
    if (pass_beats[which] == 0) return 0;
    return int'(longint'(pass_edges[which]) * 1000 / longint'(pass_span(which)));
  endfunction

  // ====================================================================
  // Ring-side monitor
  // ====================================================================

  int          ring_cycle;
  int          ring_returns;
  logic [45:0] ring_answer;
  logic [45:0] ring_answers [$];
  logic        ring_waiting;
  logic        ring_busy;
  logic        ring_abort;
  int          ring_latency;

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_out_valid && ring_rst_n && checks_on) begin
      if (!ring_waiting) begin
        fail($sformatf("ring word %012h returned with none in flight", ring_out_data));
      end else begin
        ring_answer = ring_out_data;
        ring_answers.push_back(ring_out_data);
        ring_returns++;
      end
    end
  end

  // ====================================================================
  // Sequence state
  // ====================================================================

  // Register values that a core reset restores
  logic [31:0] top_shadow [256];
  logic [31:0] thresh_shadow [8][BUCKETS-1];
  int          windows_done;
  int          bresp_base;
  int          stray_base;
  int          err_window_expected;
  int          err_keep_expected;

  logic abort_stream;
  logic stream_done;
  logic start_done;
  int   pause_at [3];
  logic paused;
  logic resume [3];

  // ====================================================================
  // Sequencer
  // ====================================================================

  // Methods of a class are not inlined by Verilator, which keeps the
  // generated code of the many ring accesses small.
  class Sequencer;

    // ------------------------------------------------------------------
    // Requests to the drivers and the write slaves
    // ------------------------------------------------------------------

    function void post_rst_n(logic value);
      if (!value) core_resets_posted++;
      next_rst_n = value;
    endfunction

    function void post_ring_rst_n(logic value);
      if (!value) ring_resets_posted++;
      next_ring_rst_n = value;
    endfunction

    function void post_test_mode(logic value);
      next_test_mode = value;
    endfunction

    function void post_ring_word(logic valid, logic [45:0] word);
      next_ring_valid = valid;
      next_ring_word = word;
    endfunction

    function void hold_port(int port, logic aw, logic w);
      hold_aw[port] = aw;
      hold_w[port] = w;
    endfunction

    function void hold_responses(logic hold);
      hold_b[0] = hold;
      hold_b[1] = hold;
    endfunction

    function void fail_responses(logic on);
      error_all[0] = on;
      error_all[1] = on;
    endfunction

    function void set_delay(int port, int low, int high);
      b_delay_min[port] = low;
      b_delay_max[port] = high;
    endfunction

    function void set_stray_code(int port, logic [1:0] code);
      stray_code[port] = code;
    endfunction

    function void set_ring_busy(logic busy);
      ring_busy = busy;
    endfunction

    function void set_paused(logic value);
      paused = value;
    endfunction

    // ------------------------------------------------------------------
    // Timing and resets
    // ------------------------------------------------------------------

    task tick();
      @(posedge clk);
      #(quarter_ns);
    endtask

    task ring_tick();
      @(posedge ring_clk);
      #(RING_QUARTER);
    endtask

    function void forget_registers();
      for (int address = 0; address < 256; address++) top_shadow[address] = '0;
      for (int number = 0; number < 8; number++)
        for (int bucket = 0; bucket < BUCKETS - 1; bucket++) thresh_shadow[number][bucket] = reset_threshold(bucket);
      windows_done = 0;
      err_window_expected = 0;
      err_keep_expected = 0;
      bresp_base = errors_sent[0] + errors_sent[1];
      stray_base = strays_sent[0] + strays_sent[1];
    endfunction

    task assert_core_reset();
      tick();
      post_rst_n(1'b0);
      tready_allowed = 1'b0;
      abort_stream = 1'b1;
    endtask

    task release_core_reset();
      post_rst_n(1'b1);
      writes_allowed = 1'b0;
      forget_registers();
    endtask

    task core_reset_alone(int cycles = RESET_CYCLES);
      assert_core_reset();
      repeat (cycles) tick();
      release_core_reset();
    endtask

    // One rising edge samples the pin low
    task short_core_reset();
      short_core_resets_posted++;
      assert_core_reset();
      tick();
      release_core_reset();
    endtask

    // The pin follows within a nanosecond, so RING_RESET ring edges see it low
    task ring_reset_alone();
      post_ring_rst_n(1'b0);
      ring_abort = 1'b1;
      repeat (RING_RESET) ring_tick();
      post_ring_rst_n(1'b1);
    endtask

    // ring_launch waits one more ring cycle, so the first word follows the
    // release by exactly RING_QUIET cycles
    task ring_quiet();
      repeat (RING_QUIET - 1) ring_tick();
    endtask

    // Both resets for the longer minimum, eight ring cycles or about 80 clk cycles
    task power_on_reset();
      tick();
      post_rst_n(1'b0);
      post_ring_rst_n(1'b0);
      writes_allowed = 1'b0;
      ring_abort = 1'b1;
      tready_allowed = 1'b0;
      abort_stream = 1'b1;
      repeat (RING_RESET) @(posedge ring_clk);
      tick();
      post_rst_n(1'b1);
      post_ring_rst_n(1'b1);
      forget_registers();
    endtask

    // ------------------------------------------------------------------
    // Ring host
    // ------------------------------------------------------------------

    task ring_launch(logic write, logic [3:0] node, logic [7:0] address, logic [31:0] data);
      ring_tick();
      post_ring_word(1'b1, {write, node, address, data, 1'b0});
      ring_waiting = 1'b1;
      ring_latency = ring_cycle;
      ring_tick();
      post_ring_word(1'b0, '0);
    endtask

    task ring_collect(int returns, output logic [45:0] answer, output bit lost);
      int waited;
      waited = 0;
      lost = 1'b0;
      while (ring_returns == returns) begin
        if (ring_abort) begin
          lost = 1'b1;
          break;
        end
        if (waited++ > RING_TIMEOUT) begin
          fail($sformatf("ring word did not return within %0d ring cycles", RING_TIMEOUT));
          lost = 1'b1;
          break;
        end
        ring_tick();
      end
      answer = ring_answer;
      ring_latency = ring_cycle - ring_latency;
      ring_waiting = 1'b0;
    endtask

    task ring_access(logic write, logic [3:0] node, logic [7:0] address, logic [31:0] data,
                     output logic [45:0] answer, output bit lost);
      int returns;
      while (ring_busy) ring_tick();
      set_ring_busy(1'b1);
      returns = ring_returns;
      ring_launch(write, node, address, data);
      ring_collect(returns, answer, lost);
      set_ring_busy(1'b0);
    endtask

    function string register_name(logic [3:0] node, logic [7:0] address);
      if (node == NODE_TOP) return $sformatf("top register 0x%02h", address);
      if (node == NODE_BROADCAST) return $sformatf("broadcast register 0x%02h", address);
      return $sformatf("slice %0d register 0x%02h", node - 1, address);
    endfunction

    // Two words in flight, against the host's own rule, the second launched
    // gap ring cycles after the first. Slice 0 must forward the second
    // unchanged while it serves the first, so the word for missing node 9
    // comes back with node 1 instead of 0.
    task ring_pair(int gap, logic [31:0] value);
      logic [45:0] served;
      logic [45:0] passed;
      int          waited;
      bit          served_back;
      bit          passed_back;
      while (ring_busy) ring_tick();
      set_ring_busy(1'b1);
      ring_answers.delete();
      served = {1'b1, slice_node(0), THRESH + 8'd3, value, 1'b0};
      passed = {1'b0, 4'd9, ID, value, 1'b0};
      ring_waiting = 1'b1;
      ring_tick();
      post_ring_word(1'b1, served);
      ring_tick();
      if (gap > 1) begin
        post_ring_word(1'b0, '0);
        repeat (gap - 1) ring_tick();
      end
      post_ring_word(1'b1, passed);
      ring_tick();
      post_ring_word(1'b0, '0);
      waited = 0;
      while (ring_answers.size() < 2 && waited < RING_TIMEOUT) begin
        ring_tick();
        waited++;
      end
      ring_waiting = 1'b0;
      set_ring_busy(1'b0);
      served_back = 1'b0;
      passed_back = 1'b0;
      foreach (ring_answers[index]) begin
        if (ring_answers[index] == {served[45], 4'd0, served[40:1], 1'b1}) served_back = 1'b1;
        else if (ring_answers[index] == {passed[45], 4'd1, passed[40:0]}) passed_back = 1'b1;
        else if (ring_answers[index] == {passed[45], 4'd0, passed[40:0]} && gap > 2) passed_back = 1'b1;
      end
      if (ring_answers.size() != 2 || !served_back || !passed_back)
        fail($sformatf("two words %0d ring cycles apart returned %p, expected %012h and %012h%s", gap, ring_answers,
                       {served[45], 4'd0, served[40:1], 1'b1}, {passed[45], 4'd1, passed[40:0]}, gap > 2 ? " or node 0" : ""));
      thresh_shadow[0][3] = value;
    endtask

    task ring_read(logic [3:0] node, logic [7:0] address, output logic [31:0] value);
      logic [45:0] answer;
      bit          lost;
      ring_access(1'b0, node, address, 32'd0, answer, lost);
      value = answer[32:1];
      if (lost) begin
        fail({"read of ", register_name(node, address), " lost"});
      end else if (answer[0] != 1'b1 || answer[45] != 1'b0 || answer[44:41] != 4'd0 || answer[40:33] != address) begin
        fail($sformatf("read of %s returned the word %012h", register_name(node, address), answer));
      end
    endtask

    task ring_write(logic [3:0] node, logic [7:0] address, logic [31:0] value);
      logic [45:0] answer;
      bit          lost;
      logic [3:0]  node_back;
      node_back = node == NODE_BROADCAST ? NODE_BROADCAST : 4'd0;
      ring_access(1'b1, node, address, value, answer, lost);
      if (lost) begin
        fail({"write of ", register_name(node, address), " lost"});
      end else if (answer != {1'b1, node_back, address, value, 1'b1}) begin
        fail($sformatf("write of %s returned the word %012h", register_name(node, address), answer));
      end
      if (node == NODE_TOP) top_shadow[address] = value;
      if (address >= THRESH && address < THRESH + 8'(BUCKETS - 1)) begin
        for (int number = 0; number < 8; number++)
          if (node == NODE_BROADCAST || node == slice_node(number)) thresh_shadow[number][5'(address - THRESH)] = value;
      end
    endtask

    task expect_register(logic [3:0] node, logic [7:0] address, logic [31:0] expected,
                         logic [31:0] mask = '1);
      logic [31:0] value;
      ring_read(node, address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s reads %08h, expected %08h under mask %08h", register_name(node, address), value,
                       expected, mask));
    endtask

    // The core side serves only after the reset clear, so the first read waits for READY
    task wait_ready();
      logic [31:0] value;
      ring_read(NODE_TOP, STATUS, value);
      if (!value[0]) fail($sformatf("a served read of STATUS shows READY = 0 (%08h)", value));
    endtask

    // ------------------------------------------------------------------
    // Edge stream
    // ------------------------------------------------------------------

    function void present(int which, int index);
      next_beat = which == 1 ? case_pass1[index] : case_pass2[index];
      next_valid = 1'b1;
    endfunction

    function void drop_stream();
      next_valid = 1'b0;
      next_beat = '0;
    endfunction

    // With next set, the first beat of that pass follows the last beat of
    // this one in the next cycle, so a late edge_tready would take it.
    task stream(int which, int first, int count, bit presented = 1'b0, int next = 0);
      int index;
      if (count <= 0 || abort_stream) begin
        drop_stream();
        return;
      end
      stream_pass = which;
      index = first;
      if (!presented) begin
        tick();
        present(which, index);
      end
      forever begin
        tick();
        if (abort_stream) break;
        if (edge_taken) begin
          index++;
          if (index == first + count) begin
            if (next != 0) begin
              stream_pass = next;
              present(next, 0);
              return;
            end
            break;
          end
          present(which, index);
        end
      end
      drop_stream();
    endtask

    task wait_beats(int which, int count);
      int waited;
      waited = 0;
      while (pass_beats[which] < count) begin
        tick();
        if (waited++ > DONE_TIMEOUT) begin
          fail($sformatf("pass %0d did not reach %0d accepted beats", which, count));
          break;
        end
      end
    endtask

    // ------------------------------------------------------------------
    // Windows
    // ------------------------------------------------------------------

    task configure_case();
      logic [31:0] target [8];
      logic        same;
      logic        differs;
      for (int address = 0; address < 5; address++) begin
        if (top_shadow[int'(WINDOW_BASE) + address] != case_config[address])
          ring_write(NODE_TOP, WINDOW_BASE + 8'(address), case_config[address]);
      end
      for (int bucket = 0; bucket < BUCKETS - 1; bucket++) begin
        same = 1'b1;
        differs = 1'b0;
        for (int number = 0; number < 8; number++) begin
          target[number] = case_threshold(number, bucket);
          if (target[number] != target[0]) same = 1'b0;
          if (target[number] != thresh_shadow[number][bucket]) differs = 1'b1;
        end
        if (same && differs) ring_write(NODE_BROADCAST, THRESH + 8'(bucket), target[0]);
        for (int number = 0; number < 8; number++)
          if (target[number] != thresh_shadow[number][bucket])
            ring_write(slice_node(number), THRESH + 8'(bucket), target[number]);
      end
    endtask

    task stream_window();
      int beats;
      int split;
      bit chain;
      beats = int'(case_config[CFG_BEATS1]);
      split = pause_at[1] > 0 ? pause_at[1] : beats;
      chain = case_config[CFG_END_PASS1] == 0;
      stream(1, 0, split, 1'b0, split == beats && chain ? 2 : 0);
      if (split < beats) begin
        set_paused(1'b1);
        while (!resume[1] && !abort_stream) tick();
        set_paused(1'b0);
        stream(1, split, beats - split, 1'b0, chain ? 2 : 0);
      end
      if (!chain && !abort_stream) ring_write(NODE_TOP, CONTROL, 32'h2);
      beats = int'(case_config[CFG_BEATS2]);
      split = pause_at[2] > 0 ? pause_at[2] : beats;
      stream(2, 0, split, chain);
      if (split < beats) begin
        set_paused(1'b1);
        while (!resume[2] && !abort_stream) tick();
        set_paused(1'b0);
        stream(2, split, beats - split);
      end
      if (case_config[CFG_END_PASS2] != 0 && !abort_stream) begin
        ring_write(NODE_TOP, CONTROL, 32'h2);
        tready_allowed = 1'b0;
      end
    endtask

    task launch_window();
      clear_written();
      writes_allowed = 1'b1;
      for (int which = 0; which < 3; which++) begin
        pass_beats[which] = 0;
        pass_edges[which] = 0;
      end
      abort_stream = 1'b0;
      tready_seen = 1'b0;
      stream_done = 1'b0;
      start_done = 1'b0;
      paused = 1'b0;
      resume[1] = 1'b0;
      resume[2] = 1'b0;
      fork
        begin
          stream_window();
          stream_done = 1'b1;
        end
        begin
          tready_allowed = 1'b1;
          ring_write(NODE_TOP, CONTROL, 32'h1);
          start_done = 1'b1;
        end
      join_none
    endtask

    task settle_threads();
      int waited;
      waited = 0;
      while (!(stream_done && start_done)) begin
        tick();
        if (waited++ > DONE_TIMEOUT) begin
          fail("edge stream or START write did not finish");
          break;
        end
      end
    endtask

    task wait_done();
      logic [31:0] value;
      int          started;
      started = cycle;
      settle_threads();
      do begin
        ring_read(NODE_TOP, STATUS, value);
        if (cycle - started > DONE_TIMEOUT) begin
          fail($sformatf("window not done after %0d cycles, STATUS %08h", DONE_TIMEOUT, value));
          return;
        end
      end while (!value[8]);

      // No write is issued after DONE, so a write still unanswered now was unanswered then
      if (outstanding[0] + outstanding[1] != 0)
        fail($sformatf("STATUS.DONE set with %0d and %0d writes unanswered", outstanding[0], outstanding[1]));
      if (value != 32'h0000_0101) fail($sformatf("STATUS reads %08h once done, expected 00000101", value));
      windows_done++;
      writes_allowed = 1'b0;
    endtask

    task check_window(bit full);
      int missing;
      missing = missing_lanes(1'b1);
      if (missing != 0) fail($sformatf("%0d expected lanes were not written", missing));
      expect_register(NODE_TOP, WINDOW_EDGES, case_config[CFG_TOTAL]);
      expect_register(NODE_TOP, WINDOW_COUNT, windows_done);
      for (int which = 1; which <= 2; which++)
        expect_register(NODE_TOP, which == 1 ? PASS1_CYCLES : PASS2_CYCLES, pass_span(which));
      for (int number = 0; number < 8; number++)
        expect_register(slice_node(number), PASS1_EDGES, case_config[CFG_PASS1_EDGES + number]);
      err_window_expected += int'(case_config[CFG_ERR_WINDOW]);
      err_keep_expected += int'(case_config[CFG_ERR_KEEP]);
      if (case_config[CFG_CALM] != 0) begin
        for (int number = 0; number < 8; number++) expect_register(slice_node(number), STALLS, 32'd0);
      end
      if (full) begin
        for (int number = 0; number < 8; number++)
          expect_register(slice_node(number), PASS2_EDGES, case_config[CFG_PASS2_EDGES + number]);
        check_error_counters();
        expect_register(NODE_TOP, OUTSTANDING, 32'd0);
        expect_register(NODE_TOP, CONTROL, 32'd0);
      end
      ring_write(NODE_TOP, STATUS, 32'h100);
    endtask

    task check_error_counters();
      expect_register(NODE_TOP, ERR_WINDOW, err_window_expected);
      expect_register(NODE_TOP, ERR_KEEP, err_keep_expected);
      expect_register(NODE_TOP, ERR_BRESP, errors_sent[0] + errors_sent[1] - bresp_base);
      expect_register(NODE_TOP, ERR_STRAY_B, strays_sent[0] + strays_sent[1] - stray_base);
    endtask

    task clear_error_counters();
      ring_write(NODE_TOP, ERR_WINDOW, 32'hFFFF_FFFF);
      ring_write(NODE_TOP, ERR_KEEP, 32'h0000_0001);
      ring_write(NODE_TOP, ERR_BRESP, 32'h8000_0000);
      ring_write(NODE_TOP, ERR_STRAY_B, 32'h0000_0000);
      err_window_expected = 0;
      err_keep_expected = 0;
      bresp_base = errors_sent[0] + errors_sent[1];
      stray_base = strays_sent[0] + strays_sent[1];
    endtask

    task report_rates(string name);
      $display("%s: pass one %0d edges per 1000 cycles over %0d beats, pass two %0d edges per 1000 cycles over %0d beats",
               name, edges_per_kcycle(1), pass_beats[1], edges_per_kcycle(2), pass_beats[2]);
    endtask

    task run_window(string name, bit full = 1'b1);
      load_case(name);
      configure_case();
      if (case_config[CFG_CALM] != 0) ring_write(NODE_BROADCAST, STALLS, 32'd0);
      launch_window();
      wait_done();
      check_window(full);
      report_rates(name);
    endtask

    task send_strays(int port, int count);
      int waited;
      strays_wanted[port] += count;
      waited = 0;
      while (strays_sent[port] < strays_wanted[port]) begin
        tick();
        if (waited++ > 2000) begin
          fail($sformatf("testbench: stray response on wr%0d could not be sent", port));
          break;
        end
      end
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    task run_workload();
      int          worst [3];
      string       name;
      worst[1] = 8000;
      worst[2] = 8000;
      set_ports(100, 100, 0, 0, 2, 8, 0, 0);
      for (int window = 0; window < 3; window++) begin
        name = window == 0 ? "workload_stride" : window == 1 ? "workload_degree" : "runs";
        run_window(name);
        if (window == 1) begin
          $display("FIGURE full_load_start_ns %0.3f", pass_first_ns[2]);
          $display("FIGURE full_load_end_ns %0.3f", pass_last_ns[2]);
        end
        for (int which = 1; which <= 2; which++) begin
          if (edges_per_kcycle(which) < worst[which]) worst[which] = edges_per_kcycle(which);
          if (edges_per_kcycle(which) < RATE_BAR)
            fail($sformatf("%s: pass %0d ran at %0d edges per 1000 cycles, below the bar of %0d", name,
                           which, edges_per_kcycle(which), RATE_BAR));
        end
      end
      $display("FIGURE pass1_edges_per_kcycle %0d", worst[1]);
      $display("FIGURE pass2_edges_per_kcycle %0d", worst[2]);
    endtask

    task run_idle();
      load_case("idle");
      configure_case();
      $display("FIGURE idle_start_ns %0.3f", $realtime);
      repeat (3000) tick();
      $display("FIGURE idle_end_ns %0.3f", $realtime);
      if (aw_count[0] + aw_count[1] + w_count[0] + w_count[1] != 0) fail("a write was issued with no window started");
      expect_register(NODE_TOP, STATUS, 32'h0000_0001);
      expect_register(NODE_TOP, CONTROL, 32'd0);
      expect_register(NODE_TOP, OUTSTANDING, 32'd0);
      expect_register(NODE_TOP, WINDOW_COUNT, 32'd0);
      expect_register(NODE_TOP, WINDOW_BASE, case_config[0] & 32'hFFFF_E000);
      expect_register(NODE_TOP, MAP_BASE, case_config[4]);
    endtask

    task run_two_slice();
      set_ports(100, 100, 0, 0, 2, 8, 0, 0);
      run_window("two_slice");
      $display("FIGURE two_slice_start_ns %0.3f", pass_first_ns[2]);
      $display("FIGURE two_slice_end_ns %0.3f", pass_last_ns[2]);
    endtask

    task run_random();
      set_ports(75, 70, 4, 40, 1, 30, 0, 0);

      // Both ports stopped for 300 cycles in pass two, so the drain backs up into the slices
      load_case("random_uniform");
      configure_case();
      launch_window();
      wait_beats(2, 40);
      hold_port(0, 1'b1, 1'b1);
      hold_port(1, 1'b1, 1'b1);
      repeat (300) tick();
      hold_port(0, 1'b0, 1'b0);
      hold_port(1, 1'b0, 1'b0);
      wait_done();
      check_window(1'b1);
      report_rates("random_uniform");

      run_window("random_hot");
      run_window("same_bank");
      run_window("high_degree");

      // Each burst of pass two meets both ports stopped for a while
      load_case("crowded");
      configure_case();
      launch_window();
      wait_beats(2, 1);
      while (!stream_done) begin
        hold_port(0, 1'b1, 1'b1);
        hold_port(1, 1'b1, 1'b1);
        repeat (40) tick();
        hold_port(0, 1'b0, 1'b0);
        hold_port(1, 1'b0, 1'b0);
        repeat (60) tick();
      end
      wait_done();
      check_window(1'b1);
      report_rates("crowded");
    endtask

    task run_errors();
      set_ports(50, 60, 10, 20, 1, 20, 5, 7);
      run_window("errors_a");
      send_strays(1, 1);
      check_error_counters();
      expect_register(NODE_TOP, OUTSTANDING, 32'd0);
      clear_error_counters();
      check_error_counters();

      set_ports(40, 40, 10, 30, 150, 250, 0, 3);
      set_delay(1, 300, 400);
      run_window("errors_b");
      expect_register(NODE_TOP, WINDOW_BASE, case_config[0] & 32'hFFFF_E000);
      send_strays(0, 1);
      check_error_counters();
      if (errors_sent[0] + errors_sent[1] == 0) fail("testbench: no error response was sent");

      // A stray with SLVERR counts as stray alone
      set_stray_code(1, 2'b10);
      send_strays(1, 2);
      set_stray_code(1, 2'b00);
      check_error_counters();

      // Responses in the cycle of the AW handshake that raises the count from zero
      set_ports(100, 100, 0, 0, 2, 8, 0, 0);
      load_case("small");
      configure_case();
      launch_window();
      wait_beats(1, 96);
      for (int port = 0; port < 2; port++) early_response(port);
      wait_done();
      check_window(1'b1);
    endtask

    // Holds both valids of a port until nothing is outstanding, then
    // completes AW, W and B in one cycle. The count stays at zero and the
    // response is not stray (interface specification, section 2.2).
    task early_response(int port);
      logic [31:0] value;
      logic [15:0] count;
      int          waited;
      int          strays;
      hold_port(port, 1'b1, 1'b1);
      early_wanted[port]++;
      waited = 0;
      while (early_sent[port] < early_wanted[port] || outstanding[port] != 0) begin
        tick();
        if (waited++ > 20000) begin
          fail($sformatf("testbench: no write on wr%0d to answer in its AW cycle", port));
          early_wanted[port] = early_sent[port];
          hold_port(port, 1'b0, 1'b0);
          return;
        end
      end
      repeat (4) tick();
      ring_read(NODE_TOP, OUTSTANDING, value);
      count = port == 0 ? value[15:0] : value[31:16];
      ring_read(NODE_TOP, ERR_STRAY_B, value);
      strays = strays_sent[0] + strays_sent[1] - stray_base;
      if (count != 0 || value != strays) begin
        fail($sformatf("wr%0d: B in the cycle of the AW handshake from a count of zero left OUTSTANDING at %0d and ERR_STRAY_B at %0d, expected 0 and %0d",
                       port, count, value, strays));
        // Bring the count back with one more response and start the error counts afresh
        if (count == 1) send_strays(port, 1);
        clear_error_counters();
      end
      hold_port(port, 1'b0, 1'b0);
    endtask

    // Every slice register, with reset or expected values
    task sweep_slices(bit after_window);
      for (int number = 0; number < 8; number++) begin
        expect_register(slice_node(number), SLICE_ID, SLICE_ID_VALUE);
        expect_register(slice_node(number), SLICE_STATUS, 32'd0, 32'hFFFF_FFF0);
        expect_register(slice_node(number), PASS1_EDGES, after_window ? case_config[CFG_PASS1_EDGES + number] : 0);
        expect_register(slice_node(number), PASS2_EDGES, after_window ? case_config[CFG_PASS2_EDGES + number] : 0);
        expect_register(slice_node(number), TOTAL, after_window ? case_config[CFG_SLICE_TOTAL + number] : 0);
        if (!after_window) expect_register(slice_node(number), STALLS, 32'd0);
        for (int bucket = 0; bucket < BUCKETS - 1; bucket++)
          expect_register(slice_node(number), THRESH + 8'(bucket), thresh_shadow[number][bucket]);
        if (after_window) begin
          for (int bucket = 0; bucket < BUCKETS; bucket++)
            expect_register(slice_node(number), COUNT + 8'(bucket), case_count(number, bucket));
        end
        expect_register(slice_node(number), 8'h06, 32'd0);
        expect_register(slice_node(number), THRESH + 8'(BUCKETS - 1), 32'd0);
        expect_register(slice_node(number), 8'h5F, 32'd0);
        expect_register(slice_node(number), COUNT + 8'(BUCKETS), 32'd0);
        expect_register(slice_node(number), 8'hA0, 32'd0);
      end
    endtask

    task run_ring();
      int          missing [3] = '{9, 12, 14};
      logic [45:0] answer;
      bit          lost;
      logic [31:0] pattern;
      logic [31:0] value;
      set_ports(100, 100, 0, 0, 2, 8, 0, 0);

      // Reset values
      expect_register(NODE_TOP, ID, TOP_ID_VALUE);
      expect_register(NODE_TOP, CONTROL, 32'd0);
      expect_register(NODE_TOP, STATUS, 32'h0000_0001);
      for (logic [7:0] address = WINDOW_BASE; address <= PASS2_CYCLES; address++)
        expect_register(NODE_TOP, address, 32'd0);
      for (logic [7:0] address = ERR_WINDOW; address <= OUTSTANDING; address++)
        expect_register(NODE_TOP, address, 32'd0);
      expect_register(NODE_TOP, 8'h0C, 32'd0);
      expect_register(NODE_TOP, 8'h15, 32'd0);
      expect_register(NODE_TOP, 8'hFF, 32'd0);
      sweep_slices(1'b0);

      // Read and write of the top
      for (logic [7:0] address = WINDOW_BASE; address <= MAP_BASE; address++) begin
        for (int round = 0; round < 2; round++) begin
          pattern = round == 0 ? 32'hFFFF_FFFF : 32'h5A5A_A5A5 ^ {24'd0, address};
          ring_write(NODE_TOP, address, pattern);
          expect_register(NODE_TOP, address, address == WINDOW_BASE ? pattern & 32'hFFFF_E000 : pattern);
        end
      end
      ring_write(NODE_TOP, ID, 32'd0);
      ring_write(NODE_TOP, WINDOW_COUNT, 32'd5);
      ring_write(NODE_TOP, OUTSTANDING, 32'd3);
      ring_write(NODE_TOP, 8'h0C, 32'hFFFF_FFFF);
      expect_register(NODE_TOP, ID, TOP_ID_VALUE);
      expect_register(NODE_TOP, WINDOW_COUNT, 32'd0);
      expect_register(NODE_TOP, OUTSTANDING, 32'd0);
      expect_register(NODE_TOP, 8'h0C, 32'd0);

      // Read and write of every threshold, one slice at a time
      for (int number = 0; number < 8; number++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++)
          ring_write(slice_node(number), THRESH + 8'(bucket), {4'hA, 4'(number), 8'(bucket), 16'h5A00 ^ 16'(bucket * 977)});
        ring_write(slice_node(number), SLICE_ID, 32'd0);
        ring_write(slice_node(number), COUNT, 32'd7);
        ring_write(slice_node(number), STALLS, 32'd9);
        for (int bucket = 0; bucket < BUCKETS - 1; bucket++)
          expect_register(slice_node(number), THRESH + 8'(bucket), thresh_shadow[number][bucket]);
        expect_register(slice_node(number), THRESH + 8'(BUCKETS - 1), 32'd0);
        expect_register(slice_node(number), SLICE_ID, SLICE_ID_VALUE);
        expect_register(slice_node(number), COUNT, 32'd0);
        expect_register(slice_node(number), STALLS, 32'd0);
      end

      // Words that no node serves; a missing node's word has passed nine nodes
      ring_access(1'b0, NODE_BROADCAST, THRESH, 32'h1234_5678, answer, lost);
      if (lost || answer != {1'b0, NODE_BROADCAST, THRESH, 32'h1234_5678, 1'b0})
        fail($sformatf("broadcast read returned %012h, expected it unserved", answer));
      foreach (missing[index]) begin
        int node;
        node = missing[index];
        ring_access(1'b0, 4'(node), ID, 32'h0BAD_0000 + node, answer, lost);
        if (lost || answer != {1'b0, 4'(node - 9), ID, 32'h0BAD_0000 + node, 1'b0})
          fail($sformatf("read of missing node %0d returned %012h, expected ack 0 and node %0d", node, answer, node - 9));
        ring_access(1'b1, 4'(node), ID, 32'h0BAD_0000 + node, answer, lost);
        if (lost || answer != {1'b1, 4'(node - 9), ID, 32'h0BAD_0000 + node, 1'b0})
          fail($sformatf("write to missing node %0d returned %012h, expected ack 0 and node %0d", node, answer, node - 9));
      end

      for (int gap = 1; gap <= 10; gap++) ring_pair(gap, 32'h0000_3000 + gap);
      expect_register(slice_node(0), THRESH + 8'd3, 32'h0000_300A);

      // Broadcast thresholds of the case, then a window paused in both passes for accesses
      load_case("ring");
      configure_case();
      pause_at[1] = int'(case_config[CFG_BEATS1]) / 2;
      pause_at[2] = int'(case_config[CFG_BEATS2]) / 2;
      launch_window();
      while (!paused) tick();
      while (!start_done) tick();
      expect_register(NODE_TOP, STATUS, 32'h0000_000B);
      expect_register(NODE_TOP, CONTROL, 32'h0000_0001);
      expect_register(NODE_TOP, WINDOW_EDGES, 32'd0);

      // A new WINDOW_BASE and START during the window act on nothing before the next window
      ring_write(NODE_TOP, WINDOW_BASE, 32'h00AB_C000);
      ring_write(NODE_TOP, CONTROL, 32'h0000_0001);
      expect_register(NODE_TOP, WINDOW_BASE, 32'h00AB_C000);
      resume[1] = 1'b1;
      while (paused) tick();
      while (!paused) tick();
      ring_write(NODE_TOP, CONTROL, 32'h0000_0001);
      expect_register(NODE_TOP, STATUS, 32'h0000_000D);
      expect_register(NODE_TOP, WINDOW_EDGES, case_config[CFG_TOTAL]);
      expect_register(NODE_TOP, PASS1_CYCLES, pass_span(1));
      for (int number = 0; number < 8; number++)
        expect_register(slice_node(number), PASS1_EDGES, case_config[CFG_PASS1_EDGES + number]);
      resume[2] = 1'b1;
      wait_done();
      check_window(1'b1);
      pause_at[1] = 0;
      pause_at[2] = 0;
      sweep_slices(1'b1);
      expect_register(NODE_TOP, WINDOW_BASE, 32'h00AB_C000);
      expect_register(NODE_TOP, EDGE_OFFSET, case_config[1]);
      expect_register(NODE_TOP, STATUS, 32'h0000_0001);
      expect_register(NODE_TOP, CONTROL, 32'd0);
      for (int number = 0; number < 8; number++) ring_write(slice_node(number), SLICE_STATUS, 32'h0000_0300);
      ring_read(NODE_TOP, PASS1_CYCLES, value);
      if (value == 0) fail("PASS1_CYCLES reads 0 after a window");
    endtask

    // The core reset follows the read's launch by delay clk cycles. Whether
    // the read is served before the reset or after the clear, it must come
    // back with the register's value (interface specification, section 7.1).
    task read_across_core_reset(logic [3:0] node, logic [7:0] address, logic [31:0] expected, int delay,
                                output logic [45:0] answer, output bit wrong);
      bit          lost;
      int          returns;
      while (ring_busy) ring_tick();
      set_ring_busy(1'b1);
      returns = ring_returns;
      ring_tick();
      post_ring_word(1'b1, {1'b0, node, address, 32'd0, 1'b0});
      ring_waiting = 1'b1;
      fork
        begin
          ring_tick();
          post_ring_word(1'b0, '0);
        end
        begin
          repeat (delay) tick();
          core_reset_alone();
        end
      join
      ring_collect(returns, answer, lost);
      set_ring_busy(1'b0);
      wrong = lost || answer != {1'b0, 4'd0, address, expected, 1'b1};
    endtask

    // One error for each node, so the rest of the run still goes ahead
    task reads_across_core_reset(logic [3:0] node, logic [7:0] address, logic [31:0] expected);
      logic [45:0] answer;
      logic [45:0] first_answer;
      bit          wrong;
      int          first_delay;
      int          failures;
      int          tries;
      failures = 0;
      tries = 0;
      for (int delay = 0; delay <= RACE_LAST; delay += RACE_STEP) begin
        read_across_core_reset(node, address, expected, delay, answer, wrong);
        wait_ready();
        tries++;
        if (wrong) begin
          if (failures == 0) begin
            first_delay = delay;
            first_answer = answer;
          end
          failures++;
        end
      end
      if (failures != 0)
        fail($sformatf("read of %s with rst_n falling 0 to %0d cycles after its launch: %0d of %0d delays wrong, first at %0d cycles returned %012h, expected %012h",
                       register_name(node, address), RACE_LAST, failures, tries, first_delay, first_answer,
                       {1'b0, 4'd0, address, expected, 1'b1}));
    endtask

    task run_resets();
      int          race_slices [3] = '{0, 1, 7};
      logic [31:0] value;
      int          longest;
      int          writes;
      int          held;
      set_ports(100, 100, 0, 0, 2, 8, 0, 0);

      // rst_n alone every three cycles along a read's way through the ring
      reads_across_core_reset(NODE_TOP, ID, TOP_ID_VALUE);
      foreach (race_slices[index]) reads_across_core_reset(slice_node(race_slices[index]), SLICE_ID, SLICE_ID_VALUE);

      // rst_n alone in pass one, with a ring access waiting through the reset
      load_case("small");
      configure_case();
      launch_window();
      wait_beats(1, 30);
      fork
        core_reset_alone();
        begin
          repeat (4) tick();
          expect_register(NODE_TOP, STATUS, 32'h0000_0001);
        end
      join
      settle_threads();
      run_window("small", 1'b0);

      // rst_n low for one cycle in pass one, while in_credit pulses, and a
      // full reset soon after. The short reset may leave a credit in
      // flight, so the design's checks must stay disarmed until the full one.
      configure_case();
      launch_window();
      wait_beats(1, 30);
      short_core_reset();
      repeat (8) tick();
      core_reset_alone();
      settle_threads();
      run_window("small", 1'b0);

      // rst_n alone in pass two with writes outstanding, then a ring access at once
      configure_case();
      launch_window();
      wait_beats(2, 1);
      set_ports(100, 100, 0, 0, 2500, 2500, 0, 0);
      set_delay(1, 3000, 3000);
      wait_beats(2, 30);
      core_reset_alone();
      expect_register(NODE_TOP, STATUS, 32'h0000_0001);
      settle_threads();
      if (outstanding[0] + outstanding[1] == 0) fail("testbench: no write outstanding after the pass-two reset");
      $display("pass-two reset: %0d and %0d writes outstanding at READY", outstanding[0], outstanding[1]);
      expect_register(NODE_TOP, OUTSTANDING, {16'(outstanding[1]), 16'(outstanding[0])});
      set_ports(100, 100, 0, 0, 2, 8, 0, 0);
      run_window("small");

      // rst_n alone while every response of pass two returns with SLVERR,
      // and a stray with SLVERR on each port, all inside the reset
      configure_case();
      launch_window();
      wait_beats(2, 1);
      hold_responses(1'b1);
      held = 0;
      while ((outstanding[0] < 16 || outstanding[1] < 16) && held < 2000) begin
        tick();
        held++;
      end
      $display("reset with responses: %0d and %0d writes outstanding", outstanding[0], outstanding[1]);
      assert_core_reset();
      repeat (6) tick();
      fail_responses(1'b1);
      hold_responses(1'b0);
      held = 6;
      while ((outstanding[0] + outstanding[1] != 0 || aw_count[0] != w_count[0] || aw_count[1] != w_count[1])
             && held < LONG_RESET - 12) begin
        tick();
        held++;
      end
      set_stray_code(0, 2'b10);
      set_stray_code(1, 2'b10);
      strays_wanted[0]++;
      strays_wanted[1]++;
      while (held < LONG_RESET) begin
        tick();
        held++;
      end
      if (outstanding[0] + outstanding[1] != 0 || strays_sent[0] + strays_sent[1] != strays_wanted[0] + strays_wanted[1])
        fail("testbench: responses or strays still owed at the end of the reset");
      release_core_reset();
      fail_responses(1'b0);
      set_stray_code(0, 2'b00);
      set_stray_code(1, 2'b00);
      wait_ready();
      check_error_counters();
      expect_register(NODE_TOP, OUTSTANDING, 32'd0);
      settle_threads();
      run_window("small");

      // ring_rst_n alone at every offset of an access, while a window runs.
      // THRESH[5] of slice 2 is written near 2^24 during the scan, which no
      // degree of the case reaches, so the buckets stay as the model has them.
      configure_case();
      launch_window();
      while (!start_done) tick();
      ring_write(slice_node(2), THRESH + 8'd5, 32'h0200_0000);
      longest = ring_latency;
      $display("ring access takes %0d ring cycles, ring reset applied at offsets 0 to %0d", longest, longest);
      for (int target = 0; target < 2; target++) begin
        for (int offset = 0; offset <= longest; offset++) begin
          logic [3:0] node;
          logic [7:0] address;
          node = target == 0 ? slice_node(2) : NODE_TOP;
          address = target == 0 ? THRESH + 8'd5 : EDGE_OFFSET;
          value = 32'h0100_0001 + 32'(target * 256 + offset);
          situation = $sformatf("ring reset %0d ring cycles after an access to %s", offset, register_name(node, address));
          while (ring_busy) ring_tick();
          set_ring_busy(1'b1);
          ring_launch(1'b1, node, address, value);
          repeat (offset) ring_tick();
          ring_reset_alone();
          ring_waiting = 1'b0;
          ring_abort = 1'b0;
          set_ring_busy(1'b0);
          ring_quiet();
          ring_write(node, address, value);
          expect_register(node, address, value);
        end
      end
      situation = "";
      wait_done();
      check_window(1'b0);

      // Both resets in pass two, then stray responses, one with SLVERR
      configure_case();
      launch_window();
      wait_beats(2, 30);
      power_on_reset();
      ring_abort = 1'b0;
      ring_waiting = 1'b0;
      set_ring_busy(1'b0);
      ring_quiet();
      expect_register(NODE_TOP, ID, TOP_ID_VALUE);
      settle_threads();
      wait_ready();
      expect_register(NODE_TOP, OUTSTANDING, 32'd0);
      send_strays(0, 1);
      set_stray_code(1, 2'b10);
      send_strays(1, 1);
      set_stray_code(1, 2'b00);
      expect_register(NODE_TOP, ERR_STRAY_B, 32'd2);
      expect_register(NODE_TOP, ERR_BRESP, 32'd0);
      expect_register(NODE_TOP, OUTSTANDING, 32'd0);
      run_window("small");

      // rst_n alone with AW taken and W held, released inside the reset
      configure_case();
      launch_window();
      writes = aw_count[0];
      while (aw_count[0] < writes + 40) tick();
      hold_port(0, 1'b0, 1'b1);
      while (aw_count[0] == w_count[0]) tick();
      assert_core_reset();
      repeat (8) tick();
      hold_port(0, 1'b0, 1'b0);
      repeat (RESET_CYCLES - 8) tick();
      release_core_reset();
      if (aw_count[0] != w_count[0]) fail("wr0 did not complete W of an open write during the reset");
      settle_threads();
      run_window("small", 1'b0);

      // rst_n alone with W taken and AW held, released after the reset
      configure_case();
      launch_window();
      writes = aw_count[1];
      while (aw_count[1] < writes + 40) tick();
      hold_port(1, 1'b1, 1'b0);
      while (aw_count[1] == w_count[1]) tick();
      core_reset_alone();
      repeat (6) tick();
      hold_port(1, 1'b0, 1'b0);
      repeat (4) tick();
      if (aw_count[1] != w_count[1]) fail("wr1 did not complete AW of an open write after the reset");
      settle_threads();
      run_window("small");

      // In test_mode the pins reach every register without the
      // synchronizers. test_mode changes only inside a core reset, where
      // both paths of the reset agree.
      ring_write(NODE_BROADCAST, THRESH + 8'd7, 32'h0000_0123);
      ring_write(NODE_TOP, EDGE_OFFSET, 32'h0000_0777);
      assert_core_reset();
      post_test_mode(1'b1);
      repeat (RESET_CYCLES) tick();
      release_core_reset();
      wait_ready();
      expect_register(NODE_TOP, EDGE_OFFSET, 32'd0);
      for (int number = 0; number < 8; number++)
        expect_register(slice_node(number), THRESH + 8'd7, thresh_shadow[number][7]);
      run_window("small");

      // ring_rst_n alone in test_mode, with a word in flight
      value = 32'h0100_0777;
      situation = "ring reset in test_mode";
      while (ring_busy) ring_tick();
      set_ring_busy(1'b1);
      ring_launch(1'b1, slice_node(5), THRESH + 8'd9, value);
      repeat (4) ring_tick();
      ring_reset_alone();
      ring_waiting = 1'b0;
      ring_abort = 1'b0;
      set_ring_busy(1'b0);
      ring_quiet();
      ring_write(slice_node(5), THRESH + 8'd9, value);
      expect_register(slice_node(5), THRESH + 8'd9, value);
      situation = "";

      assert_core_reset();
      post_test_mode(1'b0);
      repeat (RESET_CYCLES) tick();
      release_core_reset();
      wait_ready();
      expect_register(slice_node(5), THRESH + 8'd9, reset_threshold(9));
    endtask

    // ------------------------------------------------------------------
    // Power-on reset, one run and the verdict
    // ------------------------------------------------------------------

    task run(string name);
      forget_registers();

      // Both resets from an unknown state
      repeat (RING_RESET) @(posedge ring_clk);
      tick();
      post_rst_n(1'b1);
      post_ring_rst_n(1'b1);
      forget_registers();
      checks_on = 1'b1;
      ring_quiet();
      wait_ready();

      case (name)
        "workload":  run_workload();
        "idle":      run_idle();
        "two_slice": run_two_slice();
        "random":    run_random();
        "resets":    run_resets();
        "errors":    run_errors();
        "ring":      run_ring();
        default:     fail({"unknown run ", name});
      endcase

      repeat (20) tick();
      for (int port = 0; port < 2; port++) begin
        if (aw_count[port] != w_count[port])
          fail($sformatf("wr%0d ended with %0d AW and %0d W", port, aw_count[port], w_count[port]));
      end

      // Every reset reached the pins for at least its minimum
      if (core_resets != core_resets_posted || ring_resets != ring_resets_posted)
        fail($sformatf("testbench: %0d of %0d core resets and %0d of %0d ring resets reached the pins", core_resets,
                       core_resets_posted, ring_resets, ring_resets_posted));
      if (short_core_resets != short_core_resets_posted)
        fail($sformatf("testbench: %0d core resets below %0d cycles, %0d posted", short_core_resets, RESET_CYCLES,
                       short_core_resets_posted));
      if (shortest_core_reset < RESET_CYCLES || shortest_ring_reset < RING_RESET)
        fail($sformatf("testbench: shortest resets %0d clk and %0d ring_clk cycles, minimum %0d and %0d",
                       shortest_core_reset, shortest_ring_reset, RESET_CYCLES, RING_RESET));
      $display("%0d core resets (%0d short), %0d ring resets, shortest %0d clk and %0d ring_clk cycles", core_resets,
               short_core_resets, ring_resets, shortest_core_reset, shortest_ring_reset);

      $display("wr0 %0d writes, wr1 %0d writes, at most %0d and %0d outstanding, %0d cycles", aw_count[0], aw_count[1],
               most_outstanding[0], most_outstanding[1], cycle);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

  endclass

  Sequencer sequencer;

  // ====================================================================
  // Main sequence
  // ====================================================================

  initial begin
    errors = 0;
    writes_allowed = 1'b0;
    situation = "";
    line_count = 0;
    lanes_written = 0;
    next_rst_n = 1'b0;
    next_ring_rst_n = 1'b0;
    next_test_mode = 1'b0;
    next_valid = 1'b0;
    next_beat = '0;
    next_ring_valid = 1'b0;
    next_ring_word = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    por = 1'b1;
    checks_on = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    edge_tvalid = 1'b0;
    edge_tdata = '0;
    edge_tkeep = '0;
    edge_tlast = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    cycle = 0;
    rst_low = 0;
    reset_age = 0;
    core_edges = 0;
    core_resets = 0;
    core_resets_posted = 1;
    short_core_resets = 0;
    short_core_resets_posted = 0;
    shortest_core_reset = 1 << 30;
    edge_taken = 1'b0;
    after_tlast = 1'b0;
    tready_allowed = 1'b0;
    tready_seen = 1'b0;
    stream_pass = 0;
    for (int which = 0; which < 3; which++) begin
      pass_beats[which] = 0;
      pass_edges[which] = 0;
      pass_first[which] = 0;
      pass_last[which] = 0;
      pass_first_ns[which] = 0.0;
      pass_last_ns[which] = 0.0;
    end
    ring_cycle = 0;
    ring_edges = 0;
    ring_resets = 0;
    ring_resets_posted = 1;
    shortest_ring_reset = 1 << 30;
    ring_returns = 0;
    ring_answer = '0;
    ring_waiting = 1'b0;
    ring_busy = 1'b0;
    ring_abort = 1'b0;
    ring_latency = 0;
    abort_stream = 1'b0;
    stream_done = 1'b1;
    start_done = 1'b1;
    foreach (pause_at[which]) pause_at[which] = 0;
    paused = 1'b0;
    foreach (resume[which]) resume[which] = 1'b0;
    for (int port = 0; port < 2; port++) begin
      hold_aw[port] = 1'b0;
      hold_w[port] = 1'b0;
      hold_b[port] = 1'b0;
      error_all[port] = 1'b0;
      strays_wanted[port] = 0;
      stray_code[port] = 2'b00;
      early_wanted[port] = 0;
    end
    set_ports(100, 100, 0, 0, 2, 8, 0, 0);
    foreach (case_config[index]) case_config[index] = '0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("csr_tb: run %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    sequencer = new;
    sequencer.run(test);
  end

  // Watchdog
  initial begin
    real limit_us;
    string run;
    if (!$value$plusargs("test=%s", run)) run = "workload";
    case (run)
      "idle":   limit_us = 60.0;
      "resets": limit_us = 600.0;
      "ring":   limit_us = 600.0;
      default:  limit_us = 300.0;
    endcase
    #(limit_us * 1000.0);
    $display("ERROR: watchdog expired after %0.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
