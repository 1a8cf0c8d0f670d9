// ----------------------------------------------------------------------
// csr_top.sv                 CSR builder top with eight slices
// ----------------------------------------------------------------------

module csr_top
  import csr_pkg::*;
(
  input  logic                 clk,
  input  logic                 ring_clk,
  input  logic                 rst_n,
  input  logic                 ring_rst_n,
  input  logic                 test_mode,

  // Edge stream
  input  logic                 edge_tvalid,
  output logic                 edge_tready,
  input  logic [511:0]         edge_tdata,
  input  logic [63:0]          edge_tkeep,
  input  logic                 edge_tlast,

  // Write port 0, slices 0 to 3
  output logic                 wr0_awvalid,
  input  logic                 wr0_awready,
  output logic [39:0]          wr0_awaddr,
  output logic [7:0]           wr0_awlen,
  output logic [2:0]           wr0_awsize,
  output logic [1:0]           wr0_awburst,
  output logic [3:0]           wr0_awid,
  output logic                 wr0_wvalid,
  input  logic                 wr0_wready,
  output logic [255:0]         wr0_wdata,
  output logic [31:0]          wr0_wstrb,
  output logic                 wr0_wlast,
  input  logic                 wr0_bvalid,
  output logic                 wr0_bready,
  input  logic [1:0]           wr0_bresp,
  input  logic [3:0]           wr0_bid,

  // Write port 1, slices 4 to 7
  output logic                 wr1_awvalid,
  input  logic                 wr1_awready,
  output logic [39:0]          wr1_awaddr,
  output logic [7:0]           wr1_awlen,
  output logic [2:0]           wr1_awsize,
  output logic [1:0]           wr1_awburst,
  output logic [3:0]           wr1_awid,
  output logic                 wr1_wvalid,
  input  logic                 wr1_wready,
  output logic [255:0]         wr1_wdata,
  output logic [31:0]          wr1_wstrb,
  output logic                 wr1_wlast,
  input  logic                 wr1_bvalid,
  output logic                 wr1_bready,
  input  logic [1:0]           wr1_bresp,
  input  logic [3:0]           wr1_bid,

  // Register ring
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // Scan
  input  logic                 scan_en,
  input  logic [40:0]          scan_in,
  output logic [40:0]          scan_out
);

  localparam int CHAIN_BITS = 296;

  // Resets
  logic                             core_rst_n;
  logic                             ring_domain_rst_n;
  logic                             ring_core_rst_n;

  // Window control
  logic                             ready;
  logic                             window_active;
  logic                             pass_one;
  logic                             pass_two;
  logic                             done;
  logic                             start;
  logic                             end_pass;
  logic                             pass_start;
  logic                             pass_closed;
  logic                             ingress_idle;
  logic [31:13]                     work_window_base;
  logic [31:0]                      work_edge_offset;
  logic [31:0]                      work_row_base;
  logic [31:0]                      work_col_base;
  logic [31:0]                      work_map_base;

  // Counts
  logic [3:0]                       window_errors;
  logic [3:0]                       keep_errors;
  logic                             cycles_update;
  logic [31:0]                      cycles_value;
  logic                             total_update;
  logic [31:0]                      total;
  logic [1:0]                       bresp_errors;
  logic [1:0]                       stray_responses;
  logic [5:0]                       outstanding0;
  logic [5:0]                       outstanding1;

  // Dispatch and combine
  logic [SLICES-1:0]                queue_valid;
  logic [SLICES-1:0][1:0]           queue_kind;
  logic [SLICES-1:0][41:0]          queue_data;
  logic [SLICES-1:0]                queue_pop;
  logic [SLICES-1:0]                combine_valid;
  logic [1:0]                       combine_kind;
  logic [31:0]                      combine_data;
  logic [SLICES-1:0]                combine_take;
  logic                             combine_finished;
  logic                             closing_valid;
  logic [31:0]                      closing_value;
  logic                             closing_take;
  logic                             closing_take_row1;

  // Spine as seen at the top
  logic [SLICES-1:0]                top_sum_valid;
  logic [SLICES-1:0][31:0]          top_sum_data;
  logic [SLICES-1:0]                top_busy;
  logic [SLICES-1:0]                top_wake;
  logic [SLICES-1:0]                in_flight;

  // Drain chains, link s runs from the stage of slice s to its west neighbour
  logic [SLICES:1]                  chain_valid;
  logic [SLICES:1][CHAIN_BITS-1:0]  chain_line;
  logic [SLICES:1]                  chain_credit;
  logic [SLICES-1:0]                owed;
  logic [SLICES-1:0]                stage_empty;
  logic                             port0_idle;
  logic                             port1_idle;

  // Slice pins
  logic [SLICES-1:0]                slice_enable;
  logic [SLICES-1:0]                slice_clk;
  logic [SLICES-1:0]                in_valid;
  logic [SLICES-1:0][1:0]           in_kind;
  logic [SLICES-1:0][41:0]          in_data;
  logic [SLICES-1:0]                in_credit;
  logic [SLICES-1:0]                dr_valid;
  logic [SLICES-1:0][1:0]           dr_kind;
  logic [SLICES-1:0][27:0]          dr_line;
  logic [SLICES-1:0][7:0]           dr_lanes;
  logic [SLICES-1:0][255:0]         dr_data;
  logic [SLICES-1:0]                dr_credit;
  logic [SLICES-1:0]                sum_valid;
  logic [SLICES-1:0][31:0]          sum_data;
  logic [SLICES-1:0]                busy;
  logic [SLICES-1:0]                wake;
  logic [SLICES:0]                  ring_valid;
  logic [SLICES:0][RING_BITS-1:0]   ring_data;
  logic [SLICES:0]                  ring_scan;
  logic [SLICES-1:0]                ring_scan_entry;
  logic                             ring_scan_tail;
  logic [SLICES-1:0][3:0]           core_scan_out;
  logic                             unused;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  csr_reset_sync u_core_reset (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  csr_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .pin_rst_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_domain_rst_n)
  );

  // The ring reset in the core domain tells the power-on reset apart
  csr_reset_sync u_ring_reset_core (
    .clk       (clk),
    .pin_rst_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_core_rst_n)
  );

  // ------------------------------------------------------------------
  // Registers and window control
  // ------------------------------------------------------------------

  csr_top_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_valid[0]),
    .ring_out_data    (ring_data[0]),
    .ready            (ready),
    .window_active    (window_active),
    .pass_one         (pass_one),
    .pass_two         (pass_two),
    .done             (done),
    .start            (start),
    .end_pass         (end_pass),
    .work_window_base (work_window_base),
    .work_edge_offset (work_edge_offset),
    .work_row_base    (work_row_base),
    .work_col_base    (work_col_base),
    .work_map_base    (work_map_base),
    .total_update     (total_update),
    .total            (total),
    .cycles_update    (cycles_update),
    .cycles_value     (cycles_value),
    .window_errors    (window_errors),
    .keep_errors      (keep_errors),
    .bresp_errors     (bresp_errors),
    .stray_responses  (stray_responses),
    .outstanding0     (outstanding0),
    .outstanding1     (outstanding1)
  );

  csr_top_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start            (start),
    .ready            (ready),
    .window_active    (window_active),
    .pass_one         (pass_one),
    .pass_two         (pass_two),
    .done             (done),
    .pass_start       (pass_start),
    .pass_closed      (pass_closed),
    .ingress_idle     (ingress_idle),
    .combine_finished (combine_finished),
    .closing_valid    (closing_valid),
    .drain_empty      (&stage_empty),
    .ports_idle       (port0_idle && port1_idle),
    .queue_valid      (queue_valid),
    .combine_valid    (combine_valid),
    .in_flight        (in_flight),
    .owed             (owed),
    .busy             (top_busy),
    .wake             (top_wake),
    .slice_enable     (slice_enable)
  );

  // ------------------------------------------------------------------
  // Ingress and crossbar
  // ------------------------------------------------------------------

  csr_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .edge_tvalid   (edge_tvalid),
    .edge_tready   (edge_tready),
    .edge_tdata    (edge_tdata),
    .edge_tkeep    (edge_tkeep),
    .edge_tlast    (edge_tlast),
    .window_base   (work_window_base),
    .pass_start    (pass_start),
    .end_pass      (end_pass),
    .pass_closed   (pass_closed),
    .idle          (ingress_idle),
    .queue_valid   (queue_valid),
    .queue_kind    (queue_kind),
    .queue_data    (queue_data),
    .queue_pop     (queue_pop),
    .window_errors (window_errors),
    .keep_errors   (keep_errors),
    .cycles_update (cycles_update),
    .cycles_value  (cycles_value)
  );

  // ------------------------------------------------------------------
  // Combine
  // ------------------------------------------------------------------

  csr_combine u_combine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .window_start  (start),
    .edge_offset   (work_edge_offset),
    .window_base   (work_window_base),
    .sum_valid     (top_sum_valid),
    .sum_data      (top_sum_data),
    .word_valid    (combine_valid),
    .word_kind     (combine_kind),
    .word_data     (combine_data),
    .word_take     (combine_take),
    .closing_valid (closing_valid),
    .closing_value (closing_value),
    .closing_take  (closing_take),
    .total_update  (total_update),
    .total         (total),
    .finished      (combine_finished)
  );

  // ------------------------------------------------------------------
  // Spine channels and slice clock gates
  // ------------------------------------------------------------------

  for (genvar s = 0; s < SLICES; s++) begin : gen_spine
    csr_spine_stage u_spine (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .queue_valid   (queue_valid[s]),
      .queue_kind    (queue_kind[s]),
      .queue_data    (queue_data[s]),
      .queue_pop     (queue_pop[s]),
      .combine_valid (combine_valid[s]),
      .combine_kind  (combine_kind),
      .combine_data  (combine_data),
      .combine_take  (combine_take[s]),
      .in_valid      (in_valid[s]),
      .in_kind       (in_kind[s]),
      .in_data       (in_data[s]),
      .in_credit     (in_credit[s]),
      .sum_valid     (sum_valid[s]),
      .sum_data      (sum_data[s]),
      .busy          (busy[s]),
      .wake          (wake[s]),
      .top_sum_valid (top_sum_valid[s]),
      .top_sum_data  (top_sum_data[s]),
      .top_busy      (top_busy[s]),
      .top_wake      (top_wake[s]),
      .in_flight     (in_flight[s])
    );

    csr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slice_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[s])
    );
  end

  // ------------------------------------------------------------------
  // Drain chains
  // ------------------------------------------------------------------

  // Slices 0 and 4 sit beside their write ports. The east end of each
  // row has no upstream link.
  assign chain_valid[4] = 1'b0;
  assign chain_line[4]  = '0;
  assign chain_valid[8] = 1'b0;
  assign chain_line[8]  = '0;
  assign stage_empty[0] = 1'b1;
  assign stage_empty[4] = 1'b1;

  for (genvar s = 0; s < SLICES; s++) begin : gen_drain
    if ((s % 4) != 0) begin : gen_stage
      csr_drain_stage #(
        .SLICE    (s),
        .UPSTREAM (3 - (s % 4))
      ) u_stage (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .dr_valid    (dr_valid[s]),
        .dr_kind     (dr_kind[s]),
        .dr_line     (dr_line[s]),
        .dr_lanes    (dr_lanes[s]),
        .dr_data     (dr_data[s]),
        .dr_credit   (dr_credit[s]),
        .up_valid    (chain_valid[s+1]),
        .up_line     (chain_line[s+1]),
        .up_credit   (chain_credit[s+1]),
        .down_valid  (chain_valid[s]),
        .down_line   (chain_line[s]),
        .down_credit (chain_credit[s]),
        .owed        (owed[s]),
        .empty       (stage_empty[s])
      );
    end
  end

  csr_write_port #(.ROW(0)) u_write_port_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_core_rst_n),
    .dr_valid       (dr_valid[0]),
    .dr_kind        (dr_kind[0]),
    .dr_line        (dr_line[0]),
    .dr_lanes       (dr_lanes[0]),
    .dr_data        (dr_data[0]),
    .dr_credit      (dr_credit[0]),
    .up_valid       (chain_valid[1]),
    .up_line        (chain_line[1]),
    .up_credit      (chain_credit[1]),
    .closing_valid  (closing_valid),
    .closing_value  (closing_value),
    .closing_take   (closing_take),
    .row_base       (work_row_base),
    .col_base       (work_col_base),
    .map_base       (work_map_base),
    .awvalid        (wr0_awvalid),
    .awready        (wr0_awready),
    .awaddr         (wr0_awaddr),
    .awlen          (wr0_awlen),
    .awsize         (wr0_awsize),
    .awburst        (wr0_awburst),
    .awid           (wr0_awid),
    .wvalid         (wr0_wvalid),
    .wready         (wr0_wready),
    .wdata          (wr0_wdata),
    .wstrb          (wr0_wstrb),
    .wlast          (wr0_wlast),
    .bvalid         (wr0_bvalid),
    .bready         (wr0_bready),
    .bresp          (wr0_bresp),
    .owed           (owed[0]),
    .idle           (port0_idle),
    .outstanding    (outstanding0),
    .bresp_error    (bresp_errors[0]),
    .stray_response (stray_responses[0])
  );

  csr_write_port #(.ROW(1)) u_write_port_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_core_rst_n),
    .dr_valid       (dr_valid[4]),
    .dr_kind        (dr_kind[4]),
    .dr_line        (dr_line[4]),
    .dr_lanes       (dr_lanes[4]),
    .dr_data        (dr_data[4]),
    .dr_credit      (dr_credit[4]),
    .up_valid       (chain_valid[5]),
    .up_line        (chain_line[5]),
    .up_credit      (chain_credit[5]),
    .closing_valid  (1'b0),
    .closing_value  (32'd0),
    .closing_take   (closing_take_row1),
    .row_base       (work_row_base),
    .col_base       (work_col_base),
    .map_base       (work_map_base),
    .awvalid        (wr1_awvalid),
    .awready        (wr1_awready),
    .awaddr         (wr1_awaddr),
    .awlen          (wr1_awlen),
    .awsize         (wr1_awsize),
    .awburst        (wr1_awburst),
    .awid           (wr1_awid),
    .wvalid         (wr1_wvalid),
    .wready         (wr1_wready),
    .wdata          (wr1_wdata),
    .wstrb          (wr1_wstrb),
    .wlast          (wr1_wlast),
    .bvalid         (wr1_bvalid),
    .bready         (wr1_bready),
    .bresp          (wr1_bresp),
    .owed           (owed[4]),
    .idle           (port1_idle),
    .outstanding    (outstanding1),
    .bresp_error    (bresp_errors[1]),
    .stray_response (stray_responses[1])
  );

  // ------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------

  assign ring_scan[0] = scan_in[40];

  // The ring chain passes between levels, and each slice has its own
  // ring_clk tree, so it enters each slice through a lockup latch
  for (genvar s = 0; s < SLICES; s++) begin : g_lockup
    csr_lockup u_lockup (
      .clk (ring_clk),
      .d   (ring_scan[s]),
      .q   (ring_scan_entry[s])
    );
  end

  csr_slice u_slice_0 (
    .clk            (slice_clk[0]),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_domain_rst_n),
    .test_mode      (test_mode),
    .in_valid       (in_valid[0]),
    .in_kind        (in_kind[0]),
    .in_data        (in_data[0]),
    .in_credit      (in_credit[0]),
    .dr_valid       (dr_valid[0]),
    .dr_kind        (dr_kind[0]),
    .dr_line        (dr_line[0]),
    .dr_lanes       (dr_lanes[0]),
    .dr_data        (dr_data[0]),
    .dr_credit      (dr_credit[0]),
    .sum_valid      (sum_valid[0]),
    .sum_data       (sum_data[0]),
    .busy           (busy[0]),
    .wake           (wake[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan_entry[0], scan_in[0 +: 4]}),
    .scan_out       ({ring_scan[1], core_scan_out[0]})
  );

  csr_slice u_slice_1 (
    .clk            (slice_clk[1]),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_domain_rst_n),
    .test_mode      (test_mode),
    .in_valid       (in_valid[1]),
    .in_kind        (in_kind[1]),
    .in_data        (in_data[1]),
    .in_credit      (in_credit[1]),
    .dr_valid       (dr_valid[1]),
    .dr_kind        (dr_kind[1]),
    .dr_line        (dr_line[1]),
    .dr_lanes       (dr_lanes[1]),
    .dr_data        (dr_data[1]),
    .dr_credit      (dr_credit[1]),
    .sum_valid      (sum_valid[1]),
    .sum_data       (sum_data[1]),
    .busy           (busy[1]),
    .wake           (wake[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan_entry[1], scan_in[4 +: 4]}),
    .scan_out       ({ring_scan[2], core_scan_out[1]})
  );

  csr_slice u_slice_2 (
    .clk            (slice_clk[2]),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_domain_rst_n),
    .test_mode      (test_mode),
    .in_valid       (in_valid[2]),
    .in_kind        (in_kind[2]),
    .in_data        (in_data[2]),
    .in_credit      (in_credit[2]),
    .dr_valid       (dr_valid[2]),
    .dr_kind        (dr_kind[2]),
    .dr_line        (dr_line[2]),
    .dr_lanes       (dr_lanes[2]),
    .dr_data        (dr_data[2]),
    .dr_credit      (dr_credit[2]),
    .sum_valid      (sum_valid[2]),
    .sum_data       (sum_data[2]),
    .busy           (busy[2]),
    .wake           (wake[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan_entry[2], scan_in[8 +: 4]}),
    .scan_out       ({ring_scan[3], core_scan_out[2]})
  );

  csr_slice u_slice_3 (
    .clk            (slice_clk[3]),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_domain_rst_n),
    .test_mode      (test_mode),
    .in_valid       (in_valid[3]),
    .in_kind        (in_kind[3]),
    .in_data        (in_data[3]),
    .in_credit      (in_credit[3]),
    .dr_valid       (dr_valid[3]),
    .dr_kind        (dr_kind[3]),
    .dr_line        (dr_line[3]),
    .dr_lanes       (dr_lanes[3]),
    .dr_data        (dr_data[3]),
    .dr_credit      (dr_credit[3]),
    .sum_valid      (sum_valid[3]),
    .sum_data       (sum_data[3]),
    .busy           (busy[3]),
    .wake           (wake[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan_entry[3], scan_in[12 +: 4]}),
    .scan_out       ({ring_scan[4], core_scan_out[3]})
  );

  csr_slice u_slice_4 (
    .clk            (slice_clk[4]),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_domain_rst_n),
    .test_mode      (test_mode),
    .in_valid       (in_valid[4]),
    .in_kind        (in_kind[4]),
    .in_data        (in_data[4]),
    .in_credit      (in_credit[4]),
    .dr_valid       (dr_valid[4]),
    .dr_kind        (dr_kind[4]),
    .dr_line        (dr_line[4]),
    .dr_lanes       (dr_lanes[4]),
    .dr_data        (dr_data[4]),
    .dr_credit      (dr_credit[4]),
    .sum_valid      (sum_valid[4]),
    .sum_data       (sum_data[4]),
    .busy           (busy[4]),
    .wake           (wake[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan_entry[4], scan_in[16 +: 4]}),
    .scan_out       ({ring_scan[5], core_scan_out[4]})
  );

  csr_slice u_slice_5 (
    .clk            (slice_clk[5]),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_domain_rst_n),
    .test_mode      (test_mode),
    .in_valid       (in_valid[5]),
    .in_kind        (in_kind[5]),
    .in_data        (in_data[5]),
    .in_credit      (in_credit[5]),
    .dr_valid       (dr_valid[5]),
    .dr_kind        (dr_kind[5]),
    .dr_line        (dr_line[5]),
    .dr_lanes       (dr_lanes[5]),
    .dr_data        (dr_data[5]),
    .dr_credit      (dr_credit[5]),
    .sum_valid      (sum_valid[5]),
    .sum_data       (sum_data[5]),
    .busy           (busy[5]),
    .wake           (wake[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan_entry[5], scan_in[20 +: 4]}),
    .scan_out       ({ring_scan[6], core_scan_out[5]})
  );

  csr_slice u_slice_6 (
    .clk            (slice_clk[6]),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_domain_rst_n),
    .test_mode      (test_mode),
    .in_valid       (in_valid[6]),
    .in_kind        (in_kind[6]),
    .in_data        (in_data[6]),
    .in_credit      (in_credit[6]),
    .dr_valid       (dr_valid[6]),
    .dr_kind        (dr_kind[6]),
    .dr_line        (dr_line[6]),
    .dr_lanes       (dr_lanes[6]),
    .dr_data        (dr_data[6]),
    .dr_credit      (dr_credit[6]),
    .sum_valid      (sum_valid[6]),
    .sum_data       (sum_data[6]),
    .busy           (busy[6]),
    .wake           (wake[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan_entry[6], scan_in[24 +: 4]}),
    .scan_out       ({ring_scan[7], core_scan_out[6]})
  );

  csr_slice u_slice_7 (
    .clk            (slice_clk[7]),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_domain_rst_n),
    .test_mode      (test_mode),
    .in_valid       (in_valid[7]),
    .in_kind        (in_kind[7]),
    .in_data        (in_data[7]),
    .in_credit      (in_credit[7]),
    .dr_valid       (dr_valid[7]),
    .dr_kind        (dr_kind[7]),
    .dr_line        (dr_line[7]),
    .dr_lanes       (dr_lanes[7]),
    .dr_data        (dr_data[7]),
    .dr_credit      (dr_credit[7]),
    .sum_valid      (sum_valid[7]),
    .sum_data       (sum_data[7]),
    .busy           (busy[7]),
    .wake           (wake[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .scan_en        (scan_en),
    .scan_in        ({ring_scan_entry[7], scan_in[28 +: 4]}),
    .scan_out       ({ring_scan[8], core_scan_out[7]})
  );

  assign ring_out_valid = ring_valid[SLICES];
  assign ring_out_data  = ring_data[SLICES];

  // The flow stitches the top's own ring-domain flops between this latch
  // and scan_out[40], behind slice 7
  csr_lockup u_ring_tail_lockup (
    .clk (ring_clk),
    .d   (ring_scan[SLICES]),
    .q   (ring_scan_tail)
  );

  // The flow stitches the top's core chains 32 to 39
  assign scan_out = {ring_scan_tail, 8'd0, core_scan_out};

  // Pins and chain ends without a load in the RTL
  assign unused = ^{wr0_bid, wr1_bid, scan_in[39:32], chain_credit[4], chain_credit[8], closing_take_row1};

endmodule
