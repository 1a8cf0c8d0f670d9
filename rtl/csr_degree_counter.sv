// ----------------------------------------------------------------------
// csr_degree_counter.sv      Four-bank degree and cursor counter
// ----------------------------------------------------------------------

module csr_degree_counter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_two,

  // Edges from the input buffer
  input  logic         edge_valid,
  input  logic [9:0]   edge_vertex,
  input  logic [31:0]  edge_destination,
  output logic         edge_accept,
  output logic         edge_stall,

  // Cursor fetched in pass two
  output logic         fetch_valid,
  output logic [31:0]  fetch_cursor,
  output logic [31:0]  fetch_destination,

  output logic         read_stage_valid,
  output logic         write_stage_valid,
  output logic         idle,

  // Sequential port: clear, scan and sweep
  input  logic         seq_read,
  input  logic         seq_write,
  input  logic [7:0]   seq_row,
  input  logic [255:0] seq_write_data,
  output logic [255:0] seq_read_data
);

  // The bank word holds the count in bits 63:32 and the cursor in bits
  // 31:0. Pass one works on the count and pass two on the cursor, so each
  // op carries one 32-bit value and writes zero into the other half.

  logic        bank_read [4];
  logic        bank_write [4];
  logic [7:0]  bank_address [4];
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_read_data [4];

  // Read stage
  logic        read_valid;
  logic        read_cursor;
  logic [9:0]  read_vertex;
  logic        read_forward;
  logic [31:0] read_forward_value;
  logic [31:0] read_destination;
  logic [63:0] read_word;
  logic [31:0] read_old;
  logic [31:0] read_new;

  // Write stage
  logic        write_valid;
  logic        write_cursor;
  logic [9:0]  write_vertex;
  logic [31:0] write_value;
  logic [31:0] write_old;
  logic [31:0] write_destination;

  // Write queues, entry 0 oldest
  logic [1:0]  queue_valid [4];
  logic [7:0]  queue_row [4][2];
  logic [31:0] queue_value [4][2];

  // ====================================================================
  // Issue stage
  // ====================================================================

  logic [1:0]  issue_bank;
  logic [7:0]  issue_row;
  logic        match_read;
  logic        match_write;
  logic        match_newer;
  logic        match_older;
  logic        forward;
  logic        queue_full;
  logic [31:0] forward_value;

  assign issue_bank = edge_vertex[1:0];
  assign issue_row  = edge_vertex[9:2];

  // Newest in-flight value of the same vertex
  assign match_read  = read_valid && read_vertex == edge_vertex;
  assign match_write = write_valid && write_vertex == edge_vertex;
  assign match_newer = queue_valid[issue_bank][1] && queue_row[issue_bank][1] == issue_row;
  assign match_older = queue_valid[issue_bank][0] && queue_row[issue_bank][0] == issue_row;
  assign forward     = match_read || match_write || match_newer || match_older;

  always_comb begin
    if (match_read) begin
      forward_value = read_new;
    end else if (match_write) begin
      forward_value = write_value;
    end else if (match_newer) begin
      forward_value = queue_value[issue_bank][1];
    end else begin
      forward_value = queue_value[issue_bank][0];
    end
  end

  // Hold only an edge that must read a bank whose queue is full
  assign queue_full  = queue_valid[issue_bank][1];
  assign edge_stall  = edge_valid && !forward && queue_full;
  assign edge_accept = edge_valid && !edge_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= edge_accept;
    end
  end

  // Each op carries its own pass, so the late read path selects the half
  // from a local flop.
  always_ff @(posedge clk) begin
    if (edge_accept) begin
      read_cursor  <= pass_two;
      read_vertex  <= edge_vertex;
      read_forward <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_accept && forward) begin
      read_forward_value <= forward_value;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_accept && pass_two) begin
      read_destination <= edge_destination;
    end
  end

  // ====================================================================
  // Read stage
  // ====================================================================

  assign read_word = bank_read_data[read_vertex[1:0]];
  assign read_old  = read_forward ? read_forward_value : (read_cursor ? read_word[31:0] : read_word[63:32]);

  // Increment by groups of four bits, with the group signals kept.
  // Synthesis takes the bank's read data as arriving at the clock edge,
  // not 240 ps after it, and mapped a plain + 1 as a chain of eleven OR
  // gates (about 400 ps at SS), so the forwarding loop missed setup.
  (* keep *) logic [6:0] read_group_ones;
  (* keep *) logic [7:1] read_group_carry;
  logic [31:0] read_carry;

  assign read_carry[3:0] = {&read_old[2:0], &read_old[1:0], read_old[0], 1'b1};

  for (genvar g = 1; g < 8; g++) begin : g_increment
    assign read_group_ones[g-1] = &read_old[4*g-4 +: 4];
    assign read_group_carry[g]  = &read_group_ones[g-1:0];
    assign read_carry[4*g]      = read_group_carry[g];
    assign read_carry[4*g+1]    = read_group_carry[g] && read_old[4*g];
    assign read_carry[4*g+2]    = read_group_carry[g] && (&read_old[4*g +: 2]);
    assign read_carry[4*g+3]    = read_group_carry[g] && (&read_old[4*g +: 3]);
  end

  assign read_new = read_old ^ read_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      write_cursor <= read_cursor;
      write_vertex <= read_vertex;
      write_value  <= read_new;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_cursor) begin
      write_old         <= read_old;
      write_destination <= read_destination;
    end
  end

  assign fetch_valid       = write_valid && write_cursor;
  assign fetch_cursor      = write_old;
  assign fetch_destination = write_destination;

  // ====================================================================
  // Banks and write queues
  // ====================================================================

  logic sequential;

  assign sequential = seq_read || seq_write;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        pipe_read;
    logic        write_here;
    logic        queue_pop;
    logic        direct_write;
    logic        queue_push;
    logic [7:0]  pipe_row;
    logic [31:0] pipe_value;

    // A read wins. The queue drains in order before the write stage may
    // write directly, so a row never takes an older value last.
    assign pipe_read    = edge_accept && !forward && issue_bank == 2'(b);
    assign write_here   = write_valid && write_vertex[1:0] == 2'(b);
    assign queue_pop    = !pipe_read && queue_valid[b][0];
    assign direct_write = !pipe_read && !queue_valid[b][0] && write_here;
    assign queue_push   = write_here && !direct_write;
    assign pipe_row     = queue_valid[b][0] ? queue_row[b][0] : write_vertex[9:2];
    assign pipe_value   = queue_valid[b][0] ? queue_value[b][0] : write_value;

    always_comb begin
      if (sequential) begin
        bank_read[b]       = seq_read;
        bank_write[b]      = seq_write;
        bank_address[b]    = seq_row;
        bank_write_data[b] = seq_write_data[64*b +: 64];
      end else begin
        bank_read[b]       = pipe_read;
        bank_write[b]      = queue_pop || direct_write;
        bank_address[b]    = pipe_read ? issue_row : pipe_row;
        bank_write_data[b] = write_cursor ? {32'd0, pipe_value} : {pipe_value, 32'd0};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[b] <= 2'b00;
      end else begin
        case ({queue_pop, queue_push})
          2'b10:   queue_valid[b] <= {1'b0, queue_valid[b][1]};
          2'b01:   queue_valid[b] <= {queue_valid[b][0], 1'b1};
          default: queue_valid[b] <= queue_valid[b];
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (queue_pop && queue_valid[b][1]) begin
        queue_row[b][0]   <= queue_row[b][1];
        queue_value[b][0] <= queue_value[b][1];
      end else if (queue_push && (queue_pop || !queue_valid[b][0])) begin
        queue_row[b][0]   <= write_vertex[9:2];
        queue_value[b][0] <= write_value;
      end
    end

    always_ff @(posedge clk) begin
      if (queue_push && (queue_pop ? queue_valid[b][1] : queue_valid[b][0])) begin
        queue_row[b][1]   <= write_vertex[9:2];
        queue_value[b][1] <= write_value;
      end
    end

    csr_mem_counter u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (bank_read[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // ====================================================================
  // Sequential read data
  // ====================================================================

  logic seq_read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_read_pending <= 1'b0;
    end else begin
      seq_read_pending <= seq_read;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_read_pending) begin
      seq_read_data <= {bank_read_data[3], bank_read_data[2], bank_read_data[1], bank_read_data[0]};
    end
  end

  assign read_stage_valid  = read_valid;
  assign write_stage_valid = write_valid;
  assign idle              = !read_valid && !write_valid && queue_valid[0] == 2'b00 && queue_valid[1] == 2'b00
                          && queue_valid[2] == 2'b00 && queue_valid[3] == 2'b00;

  // The sequential port is used only while no edge is in flight.
  logic check_armed;

  csr_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (check_armed)
  );

  always_ff @(posedge clk) begin
    if (check_armed) begin
      assert (!(sequential && (edge_valid || !idle)))
        else $error("csr_degree_counter: sequential access during a pass");
    end
  end

endmodule
