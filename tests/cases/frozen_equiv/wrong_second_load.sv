// ----------------------------------------------------------------------
// csr_write_port.sv          AXI4 write port at the head of a row
// ----------------------------------------------------------------------

module csr_write_port
  import csr_pkg::*;
#(
  parameter int ROW        = 0,
  localparam int CHAIN_BITS = 296
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,

  // Slice beside the port
  input  logic                  dr_valid,
  input  logic [1:0]            dr_kind,
  input  logic [27:0]           dr_line,
  input  logic [7:0]            dr_lanes,
  input  logic [255:0]          dr_data,
  output logic                  dr_credit,

  // Drain chain
  input  logic                  up_valid,
  input  logic [CHAIN_BITS-1:0] up_line,
  output logic                  up_credit,

  // Closing row pointer
  input  logic                  closing_valid,
  input  logic [31:0]           closing_value,
  output logic                  closing_take,

  // Working bases
  input  logic [31:0]           row_base,
  input  logic [31:0]           col_base,
  input  logic [31:0]           map_base,

  // AXI4 write
  output logic                  awvalid,
  input  logic                  awready,
  output logic [39:0]           awaddr,
  output logic [7:0]            awlen,
  output logic [2:0]            awsize,
  output logic [1:0]            awburst,
  output logic [3:0]            awid,
  output logic                  wvalid,
  input  logic                  wready,
  output logic [255:0]          wdata,
  output logic [31:0]           wstrb,
  output logic                  wlast,
  input  logic                  bvalid,
  output logic                  bready,
  input  logic [1:0]            bresp,

  // Status
  output logic                  owed,
  output logic                  idle,
  output logic [5:0]            outstanding,
  output logic                  bresp_error,
  output logic                  stray_response
);

  localparam int          SLICE     = 4 * ROW;
  localparam logic [2:0]  SLICE_ID  = 3'(SLICE);
  localparam logic [1:0]  TURNS     = 2'd3;
  localparam logic [27:0] LINE_LAST = 28'd1024;

  logic                         power_on;
  logic [27:0]                  line_number;
  logic [CHAIN_BITS-1:0]        own_line;
  logic [CHAIN_BITS-1:0]        own_head;
  logic [CHAIN_BITS-1:0]        own_second;
  logic [1:0]                   own_count;
  logic                         own_pop;
  logic [CHAIN_BITS-1:0]        link_head;
  logic [CHAIN_BITS-1:0]        link_second;
  logic [1:0]                   link_count;
  logic                         link_pop;
  logic [1:0]                   turns;
  logic                         own_ready;
  logic                         link_ready;
  logic                         pick_closing;
  logic                         pick_own;
  logic                         pick_link;
  logic [CHAIN_BITS-1:0]        closing_line;
  logic [CHAIN_BITS-1:0]        chosen;
  logic [1:0]                   chosen_position;
  logic [1:0]                   chosen_kind;
  logic [27:0]                  chosen_line;
  logic [7:0]                   chosen_lanes;
  logic [255:0]                 chosen_data;
  logic [31:0]                  base;
  logic [6:0]                   committed;
  logic                         load;
  logic                         aw_handshake;
  logic                         response;
  logic                         matched;

  // Both resets low together are the power-on reset
  assign power_on = !rst_n && !ring_rst_n;

  // ------------------------------------------------------------------
  // Own lines and the chain, two entries each
  // ------------------------------------------------------------------

  assign line_number = (dr_kind == LINE_COLUMN) ? dr_line : {18'd0, SLICE_ID, dr_line[6:0]};
  assign own_line    = {2'd0, dr_kind, line_number, dr_lanes, dr_data};

  // The ready inputs come late in the cycle, and every entry's enable
  // hangs on them through slot_free. Each enable is therefore written as
  // early terms and late terms that slot_free selects, and those wires
  // are kept, so synthesis leaves slot_free one gate ahead of the clock
  // gates. Merged into the pick logic, the wr1_wready path took about
  // 300 ps of logic and missed setup at the gates by 100 ps.
  (* keep *) logic slot_free;
  (* keep *) logic load_if_free;
  (* keep *) logic own_pop_if_free;
  (* keep *) logic link_pop_if_free;
  (* keep *) logic own_head_early;
  (* keep *) logic own_head_late;
  (* keep *) logic own_second_early;
  (* keep *) logic own_second_late;
  (* keep *) logic link_head_early;
  (* keep *) logic link_head_late;
  (* keep *) logic link_second_early;
  (* keep *) logic link_second_late;
  logic                         own_head_load;
  logic                         own_second_load;
  logic                         link_head_load;
  logic                         link_second_load;

  assign own_head_early    = (own_count == 2'd0) && dr_valid;
  assign own_head_late     = own_pop_if_free && (((own_count == 2'd1) && dr_valid) || (own_count == 2'd2));
  assign own_second_early  = dr_valid && ((own_count == 2'd2) || ((own_count == 2'd1) && !own_pop_if_free));
  assign own_second_late   = dr_valid && (own_count == 2'd1) && own_pop_if_free;
  assign link_head_early   = (link_count == 2'd0) && up_valid;
  assign link_head_late    = link_pop_if_free && (((link_count == 2'd1) && up_valid) || (link_count == 2'd2));
  assign link_second_early = up_valid && ((link_count == 2'd2) || ((link_count == 2'd1) && !link_pop_if_free));
  assign link_second_late  = up_valid && (link_count == 2'd1) && link_pop_if_free;

  assign own_head_load    = own_head_early || (slot_free && own_head_late);
  assign own_second_load  = own_second_early || (slot_free && own_second_late);
  assign link_head_load   = link_head_early || (slot_free && link_head_late);
  assign link_second_load = link_second_early || (!slot_free && link_second_late);

  // The oldest line is always in the head entry
  always_ff @(posedge clk) begin
    if (own_head_load) begin
      own_head <= (own_count == 2'd2) ? own_second : own_line;
    end
    if (own_second_load) begin
      own_second <= own_line;
    end
    if (link_head_load) begin
      link_head <= (link_count == 2'd2) ? link_second : up_line;
    end
    if (link_second_load) begin
      link_second <= up_line;
    end
  end

  // ------------------------------------------------------------------
  // Choice of the next line
  // ------------------------------------------------------------------

  // The closing line goes first. The three upstream slices share the
  // chain, so it gets three turns for every own line.
  assign own_ready    = (own_count != 2'd0);
  assign link_ready   = (link_count != 2'd0);
  assign pick_closing = closing_valid;
  assign pick_own     = !pick_closing && own_ready && ((turns == TURNS) || !link_ready);
  assign pick_link    = !pick_closing && !pick_own && link_ready;

  assign closing_line = {2'd0, LINE_ROW, LINE_LAST, 8'h01, 224'd0, closing_value};
  assign chosen       = ({CHAIN_BITS{pick_own}} & own_head)
                      | ({CHAIN_BITS{pick_link}} & link_head)
                      | ({CHAIN_BITS{pick_closing}} & closing_line);

  assign {chosen_position, chosen_kind, chosen_line, chosen_lanes, chosen_data} = chosen;

  always_comb begin
    case (chosen_kind)
      LINE_COLUMN: base = col_base;
      LINE_ROW:    base = row_base;
      default:     base = map_base;
    endcase
  end

  // ------------------------------------------------------------------
  // Address and data slot
  // ------------------------------------------------------------------

  // An AW that is presented but not yet accepted counts against the
  // limit of 32, and a new line is loaded only while the core is out
  // of reset.
  assign committed    = {1'b0, outstanding} + {6'd0, awvalid};
  assign slot_free    = (!awvalid || awready) && (!wvalid || wready);
  assign load_if_free = rst_n && (committed < 7'd32) && (pick_closing || own_ready || link_ready);
  assign load         = slot_free && load_if_free;

  // Both valids survive a core reset until their own handshake
  always_ff @(posedge clk) begin
    if (power_on) begin
      awvalid <= 1'b0;
      wvalid  <= 1'b0;
    end else if (load) begin
      awvalid <= 1'b1;
      wvalid  <= 1'b1;
    end else begin
      awvalid <= awvalid && !awready;
      wvalid  <= wvalid && !wready;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      awaddr <= {base + {7'd0, chosen_line[27:3]}, chosen_line[2:0], 5'd0};
      awid   <= pick_closing ? 4'd8 : {1'b0, SLICE_ID[2], chosen_position};
      wdata  <= chosen_data;
      for (int k = 0; k < 8; k++) begin
        wstrb[4*k +: 4] <= {4{chosen_lanes[k]}};
      end
    end
  end

  assign awlen   = 8'd0;
  assign awsize  = 3'd5;
  assign awburst = 2'd1;
  assign wlast   = 1'b1;

  // ------------------------------------------------------------------
  // Entry counts and credits
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_count  <= 2'd0;
      link_count <= 2'd0;
      turns      <= 2'd0;
      dr_credit  <= 1'b0;
      up_credit  <= 1'b0;
    end else begin
      if (own_pop) begin
        turns <= 2'd0;
      end
      if (link_pop) begin
        turns <= (turns == TURNS) ? turns : turns + 2'd1;
      end
      own_count  <= own_count + {1'b0, dr_valid} - {1'b0, own_pop};
      link_count <= link_count + {1'b0, up_valid} - {1'b0, link_pop};
      dr_credit  <= own_pop;
      up_credit  <= link_pop;
    end
  end

  assign own_pop_if_free  = load_if_free && pick_own;
  assign link_pop_if_free = load_if_free && pick_link;
  assign own_pop          = slot_free && own_pop_if_free;
  assign link_pop         = slot_free && link_pop_if_free;
  assign closing_take     = load && pick_closing;

  // ------------------------------------------------------------------
  // Outstanding writes and responses
  // ------------------------------------------------------------------

  // The count keeps running through a core reset alone, so responses
  // to writes from before the reset are not taken for new ones.
  assign bready       = rst_n || ring_rst_n;
  assign aw_handshake = awvalid && awready;
  assign response     = bvalid && bready;
  assign matched      = response && ((outstanding != 6'd0) || aw_handshake);

  always_ff @(posedge clk) begin
    if (power_on) begin
      outstanding <= 6'd0;
    end else if (aw_handshake || response) begin
      outstanding <= outstanding + {5'd0, aw_handshake} - {5'd0, matched};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bresp_error    <= 1'b0;
      stray_response <= 1'b0;
    end else begin
      bresp_error    <= matched && (bresp != 2'd0);
      stray_response <= response && !matched;
    end
  end

  assign owed = own_ready || dr_credit;
  assign idle = !awvalid && !wvalid && (outstanding == 6'd0) && !own_ready && !link_ready;

  // Lines only against credits
  logic check_armed;

  csr_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (check_armed)
  );

  always_ff @(posedge clk) begin
    if (check_armed) begin
      assert (!(dr_valid && (own_count == 2'd2) && !own_pop))
        else $error("csr_write_port: slice line without a free entry");
      assert (!(up_valid && (link_count == 2'd2) && !link_pop))
        else $error("csr_write_port: chain line without a free entry");
    end
  end

endmodule
