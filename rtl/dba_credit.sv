// Credit sweep
module dba_credit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sweep_start,
  output logic         sweep_busy,
  input  logic         enable,
  input  logic         poll_enable,
  input  logic [3:0]   poll_shift,
  input  logic [11:0]  now,

  output logic         ms_req,
  input  logic         ms_gnt,
  output logic [3:0]   ms_cfg_ce,
  output logic [3:0]   ms_cfg_we,
  output logic [31:0]  ms_cfg_addr,
  output logic [255:0] ms_cfg_wdata,
  output logic [3:0]   ms_st_ce,
  output logic [3:0]   ms_st_we,
  output logic [31:0]  ms_st_addr,
  output logic [255:0] ms_st_wdata,
  output logic         ms_bt_ce,
  output logic         ms_bt_we,
  output logic [7:0]   ms_bt_addr,
  output logic [31:0]  ms_bt_wdata,
  input  logic [255:0] cfg_rdata,
  input  logic [255:0] st_rdata,

  output logic         heap_valid,
  output logic [27:0]  heap_entry,
  input  logic         heap_ready,
  input  logic         heap_full
);

  // Delay from sweep_start to the memory request
  // A report taken at the frame_sync edge requests the memories at that edge.
  // Eight cycles also cover a window access holding them at the time (four
  // cycles from its grant to its release), so the report is served first.
  localparam int unsigned START_DELAY = 8;

  logic [3:0]   start_count;
  logic         parity;
  logic [7:0]   read_group;
  logic         read_done;
  logic         read_pending;
  logic         read_now;
  logic         write_now;
  logic         sweep_done;
  logic [9:0]   poll_mask;

  // Group read from the banks, one T-CONT per bank
  logic         fetch_clk;
  logic         fetch_valid;
  logic [7:0]   fetch_group;
  logic [3:0]   fetch_want;
  logic [3:0]   fetch_enabled;
  logic [3:0]   fetch_queued;
  logic [11:0]  fetch_deadline_new [4];
  logic [11:0]  fetch_deadline_old [4];
  logic [13:0]  fetch_backlog [4];
  logic [11:0]  fetch_credit [4];
  logic [11:0]  fetch_keep [4];
  logic [10:0]  fetch_added [4];
  logic [11:0]  fetch_max [4];

  logic [3:0]   lane_want;
  logic [3:0]   lane_enabled;
  logic [11:0]  lane_deadline_new [4];
  logic [11:0]  lane_keep [4];
  logic [10:0]  lane_added [4];
  logic [12:0]  lane_sum [4];
  logic [11:0]  lane_credit [4];

  // Group whose inserts are issued
  logic         issue_clk;
  logic         issue_valid;
  logic [7:0]   issue_group;
  logic [3:0]   issue_pending;
  logic [3:0]   issue_taken;
  logic [3:0]   issue_queued;
  logic [11:0]  issue_deadline_new [4];
  logic [11:0]  issue_deadline_old [4];
  logic [13:0]  issue_backlog [4];
  logic [11:0]  issue_credit [4];
  logic [11:0]  issue_keep [4];
  logic         issue_finish;
  logic         transfer;

  // Heap port
  logic         port_clk;
  logic         port_load;
  logic         from_issue;
  logic [3:0]   source_pending;
  logic [3:0]   source_next;
  logic [1:0]   lane;
  logic [3:0]   lane_bit;
  logic [11:0]  port_deadline;
  logic [7:0]   port_group;
  logic [1:0]   port_lane;
  logic         port_taken;
  logic         port_refused;

  logic [63:0]  st_new [4];

  // Start and end the sweep, keeping the frame parity for the whole sweep
  assign sweep_done = read_done & ~read_pending & ~fetch_valid & ~issue_valid & ~heap_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy  <= 1'b0;
      ms_req      <= 1'b0;
      start_count <= 4'd0;
      parity      <= 1'b0;
    end else if (!sweep_busy) begin
      sweep_busy  <= sweep_start;
      start_count <= 4'(START_DELAY);
      parity      <= now[0];
    end else if (start_count != 4'd0) begin
      start_count <= start_count - 4'd1;
      ms_req      <= (start_count == 4'd1);
    end else if (sweep_done) begin
      sweep_busy  <= 1'b0;
      ms_req      <= 1'b0;
    end
  end

  // Read one group when the fetch register frees up
  assign read_now  = ms_req & ms_gnt & ~read_done & ~read_pending & (~fetch_valid | transfer) & ~write_now;
  assign write_now = ms_req & ms_gnt & issue_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_group   <= 8'd0;
      read_done    <= 1'b0;
      read_pending <= 1'b0;
      fetch_valid  <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (!sweep_busy) begin
        read_group <= 8'd0;
        read_done  <= 1'b0;
      end else if (read_pending) begin
        read_group <= read_group + 8'd1;
        read_done  <= (read_group == 8'hFF);
      end
      if (read_pending)
        fetch_valid <= 1'b1;
      else if (transfer)
        fetch_valid <= 1'b0;
    end
  end

  // Mask the index bits that polling compares
  always_comb begin
    for (int k = 0; k < 10; k++)
      poll_mask[k] = (poll_shift > 4'(k));
  end

  // Evaluate each T-CONT of the group
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [63:0] cfg;
      logic [63:0] st;
      logic        credit_pos;
      logic        poll_match;
      logic [9:0]  index;
      cfg = cfg_rdata[64*b +: 64];
      st  = st_rdata[64*b +: 64];
      index = {read_group, 2'(b)};
      lane_enabled[b] = enable & cfg[63];
      if (lane_enabled[b])
        credit_pos = (|cfg[11:0]) & (|{st[36:25], cfg[31:12]});
      else
        credit_pos = |st[36:25];
      poll_match = ~|((now[9:0] ^ index) & poll_mask);
      if (|st[50:37])
        lane_want[b] = lane_enabled[b] & ~st[63] & credit_pos;
      else
        lane_want[b] = lane_enabled[b] & ~st[63] & poll_enable & poll_match;
      lane_deadline_new[b] = now + {3'd0, cfg[40:32]};
      lane_keep[b]  = parity ? st[12:1] : st[24:13];
      lane_added[b] = {1'b0, cfg[31:22]} + {1'b0, cfg[21:12]};
    end
  end

  dba_clock_gate u_gate_fetch (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_group   <= read_group;
    fetch_want    <= lane_want;
    fetch_enabled <= lane_enabled;
    for (int b = 0; b < 4; b++) begin
      fetch_queued[b]       <= st_rdata[64*b+63];
      fetch_deadline_new[b] <= lane_deadline_new[b];
      fetch_deadline_old[b] <= st_rdata[64*b+51 +: 12];
      fetch_backlog[b]      <= st_rdata[64*b+37 +: 14];
      fetch_credit[b]       <= st_rdata[64*b+25 +: 12];
      fetch_keep[b]         <= lane_keep[b];
      fetch_added[b]        <= lane_added[b];
      fetch_max[b]          <= cfg_rdata[64*b +: 12];
    end
  end

  // Add the credit, capped at max_credit
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_sum[b] = {1'b0, fetch_credit[b]} + {2'd0, fetch_added[b]};
      if (!fetch_enabled[b])
        lane_credit[b] = fetch_credit[b];
      else if (lane_sum[b] > {1'b0, fetch_max[b]})
        lane_credit[b] = fetch_max[b];
      else
        lane_credit[b] = lane_sum[b][11:0];
    end
  end

  // Move the group on once the previous one is written
  assign issue_finish = issue_valid & ~|issue_pending & ~heap_valid;
  assign transfer     = fetch_valid & (~issue_valid | issue_finish);

  dba_clock_gate u_gate_issue (
    .clk       (clk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_group  <= fetch_group;
    issue_queued <= fetch_queued;
    for (int b = 0; b < 4; b++) begin
      issue_deadline_new[b] <= fetch_deadline_new[b];
      issue_deadline_old[b] <= fetch_deadline_old[b];
      issue_backlog[b]      <= fetch_backlog[b];
      issue_credit[b]       <= lane_credit[b];
      issue_keep[b]         <= fetch_keep[b];
    end
  end

  // Pick the lowest waiting T-CONT for the heap port
  // On the group change the port is loaded from the fetch register in the
  // same edge, so back-to-back inserts keep every heap slot.
  assign from_issue     = issue_valid & (|issue_pending);
  assign source_pending = from_issue ? issue_pending : fetch_want;
  assign port_load      = ~heap_valid & (from_issue | transfer) & (|source_pending);

  always_comb begin
    lane = 2'd3;
    if (source_pending[0])
      lane = 2'd0;
    else if (source_pending[1])
      lane = 2'd1;
    else if (source_pending[2])
      lane = 2'd2;
  end

  assign lane_bit      = 4'b0001 << lane;
  assign port_deadline = from_issue ? issue_deadline_new[lane] : fetch_deadline_new[lane];
  assign port_group    = from_issue ? issue_group : fetch_group;

  assign source_next = source_pending & ~lane_bit;

  assign port_taken   = heap_valid & heap_ready;
  assign port_refused = heap_valid & ~heap_ready & heap_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_pending <= 4'b0000;
      issue_taken   <= 4'b0000;
      heap_valid    <= 1'b0;
      port_lane     <= 2'd0;
    end else begin
      if (transfer)
        issue_valid <= 1'b1;
      else if (write_now)
        issue_valid <= 1'b0;

      if (port_load)
        issue_pending <= source_next;
      else if (transfer)
        issue_pending <= fetch_want;

      if (transfer)
        issue_taken <= 4'b0000;
      else if (port_taken)
        issue_taken[port_lane] <= 1'b1;

      // Skip an insert that finds the heap full
      if (port_load)
        heap_valid <= ~heap_full;
      else if (port_taken || port_refused)
        heap_valid <= 1'b0;

      if (port_load)
        port_lane <= lane;
    end
  end

  dba_clock_gate u_gate_port (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk)
    heap_entry <= {port_deadline, port_group, lane, 6'b000001};

  // Write back the group's state words
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      st_new[b] = {issue_queued[b] | issue_taken[b],
                   issue_taken[b] ? issue_deadline_new[b] : issue_deadline_old[b],
                   issue_backlog[b],
                   issue_credit[b],
                   parity ? 12'd0 : issue_keep[b],
                   parity ? issue_keep[b] : 12'd0,
                   1'b0};
    end
  end

  assign ms_cfg_ce    = read_now ? 4'hF : 4'h0;
  assign ms_cfg_we    = 4'h0;
  assign ms_cfg_addr  = {4{read_group}};
  assign ms_cfg_wdata = '0;
  assign ms_st_ce     = (read_now | write_now) ? 4'hF : 4'h0;
  assign ms_st_we     = write_now ? 4'hF : 4'h0;
  assign ms_st_addr   = write_now ? {4{issue_group}} : {4{read_group}};
  assign ms_st_wdata  = {st_new[3], st_new[2], st_new[1], st_new[0]};
  assign ms_bt_ce     = 1'b0;
  assign ms_bt_we     = 1'b0;
  assign ms_bt_addr   = 8'd0;
  assign ms_bt_wdata  = 32'd0;

endmodule
