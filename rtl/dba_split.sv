// Grant splitter
module dba_split (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         map_start,
  output logic         map_busy,
  input  logic [11:0]  now,
  input  logic [15:0]  capacity,
  input  logic [15:0]  start,

  output logic         heap_valid,
  output logic [1:0]   heap_op,
  output logic [27:0]  heap_entry,
  input  logic         heap_ready,
  input  logic         pop_valid,
  input  logic [27:0]  pop_entry,
  input  logic [9:0]   heap_count,

  output logic         mp_req,
  input  logic         mp_gnt,
  output logic [3:0]   mp_cfg_ce,
  output logic [3:0]   mp_cfg_we,
  output logic [31:0]  mp_cfg_addr,
  output logic [255:0] mp_cfg_wdata,
  output logic [3:0]   mp_st_ce,
  output logic [3:0]   mp_st_we,
  output logic [31:0]  mp_st_addr,
  output logic [255:0] mp_st_wdata,
  output logic         mp_bt_ce,
  output logic         mp_bt_we,
  output logic [7:0]   mp_bt_addr,
  output logic [31:0]  mp_bt_wdata,
  input  logic [255:0] cfg_rdata,
  input  logic [255:0] st_rdata,
  input  logic [31:0]  bt_rdata,

  output logic         alloc_valid,
  output logic [63:0]  alloc_data,
  output logic         map_close
);

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_POP    = 2'd1;
  localparam logic [1:0] OP_REPLACE = 2'd2;

  // Map control
  logic         busy_q;
  logic         open_q;
  logic         close_q;
  logic [8:0]   pop_credit;
  logic [2:0]   pending;
  logic         drained;
  logic         close_now;
  logic         done;

  // Heap requests and the entries to put back
  logic         request_valid;
  logic         request_insert;
  logic         request_replace;
  logic         accept_replace;
  logic         accept;
  logic         accept_pop;
  logic         accept_insert;
  logic         pop_due;
  logic         insert_due;
  logic         return_valid;
  logic [27:0]  return_entry;
  logic         held_valid;
  logic [27:0]  held_entry;

  // Capacity loop
  logic [15:0]  left_q;
  logic [15:0]  cursor_q;
  logic [7:0]   last_onu;
  logic         first_q;

  // Popped entry
  logic         issue_valid;
  logic [11:0]  issue_deadline;
  logic [11:0]  issue_now;
  logic [15:0]  issue_tail;
  logic [1:0]   issue_bank;
  logic [7:0]   issue_row;

  // Configuration and state words arriving
  logic         data_valid;
  logic [27:0]  data_entry;
  logic         data_parity;
  logic [1:0]   data_bank;
  logic [63:0]  data_cfg;
  logic [63:0]  data_state;

  // Burst table word arriving
  logic         burst_valid;
  logic [27:0]  burst_entry;
  logic         burst_parity;
  logic         burst_enable;
  logic [13:0]  burst_alloc_id;
  logic [7:0]   burst_onu;
  logic [62:1]  burst_state;
  logic [13:0]  burst_backlog;
  logic [11:0]  burst_credit;
  logic         burst_status;
  logic [11:0]  burst_request;

  // Overhead and request
  logic         size_valid;
  logic [27:0]  size_entry;
  logic         size_parity;
  logic         size_enable;
  logic [13:0]  size_alloc_id;
  logic [7:0]   size_onu;
  logic [62:1]  size_state;
  logic         size_status;
  logic [11:0]  size_request;
  logic [15:0]  size_overhead;
  logic         size_new_onu;
  logic [15:0]  size_ovh;

  // Available words and start time
  logic         grant_valid;
  logic [27:0]  grant_entry;
  logic         grant_parity;
  logic         grant_enable;
  logic [13:0]  grant_alloc_id;
  logic [7:0]   grant_onu;
  logic [62:1]  grant_state;
  logic         grant_status;
  logic [11:0]  grant_request;
  logic [16:0]  grant_avail;
  logic [15:0]  grant_start;
  logic         grant_burst;
  logic         avail_short;
  logic [16:0]  spare;
  logic         fits;
  logic [11:0]  grant_size;
  logic [15:0]  left_next;
  logic [15:0]  cursor_fit;
  logic [15:0]  cursor_split;
  logic [15:0]  cursor_next;
  logic         take;
  logic         drop;
  logic         stop;
  logic         split;
  logic         give_back;
  logic         hold_back;

  // Allocation fields
  logic [50:0]  alloc_fields;

  // State write
  logic         write_valid;
  logic [9:0]   write_index;
  logic         write_parity;
  logic [62:1]  write_state;
  logic [11:0]  write_charge;
  logic         write_split;
  logic [11:0]  write_odd;
  logic [11:0]  write_even;
  logic [63:0]  write_word;

  // Count pops in flight and pops still allowed
  assign accept        = request_valid & heap_ready;
  assign accept_pop    = accept & ~request_insert;
  assign accept_insert = accept & request_insert;
  assign accept_replace = accept & request_replace;
  assign drained       = (pending == 3'd0);
  assign pop_due       = open_q & mp_gnt & (heap_count != 10'd0) & (pop_credit != 9'd0);
  assign insert_due    = ~open_q & (return_valid | held_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 3'd0;
    else
      pending <= pending + {2'd0, accept_pop} - {2'd0, grant_valid};
  end

  // The credit starts at the map's limit of 256 allocations. A pop takes one
  // and a dropped entry gives it back, so pops never outrun the limit.
  always_ff @(posedge clk) begin
    if (map_start)
      pop_credit <= 9'd256;
    else
      pop_credit <= pop_credit - {8'd0, accept_pop} + {8'd0, drop};
  end

  // Close on a short entry, at 256 allocations, or on an empty heap
  assign close_now = stop | (open_q & drained & ((heap_count == 10'd0) | (pop_credit == 9'd0)));
  assign done      = busy_q & ~open_q & drained & ~return_valid & ~held_valid & ~request_valid & ~write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      open_q  <= 1'b0;
      close_q <= 1'b0;
    end else begin
      close_q <= close_now;
      if (map_start) begin
        busy_q <= 1'b1;
        open_q <= 1'b1;
      end else begin
        if (done)
          busy_q <= 1'b0;
        if (close_now)
          open_q <= 1'b0;
      end
    end
  end

  assign map_busy  = busy_q;
  assign map_close = close_q;
  assign mp_req    = busy_q;

  // Plan the next heap request
  // After an accepted request the next cycle is outside the root's slots, so
  // nothing is offered there and each request is planned from settled counts.
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= ~accept & (insert_due | pop_due);
  end

  always_ff @(posedge clk) begin
    request_insert <= insert_due;
  end

  // A held split entry rides on the next pop as a pop and reinsert
  always_ff @(posedge clk) begin
    request_replace <= ~insert_due & held_valid;
  end

  assign heap_valid = request_valid;
  assign heap_op    = request_insert ? OP_INSERT : request_replace ? OP_REPLACE : OP_POP;
  assign heap_entry = return_valid ? return_entry : held_entry;

  // Put back entries popped at or after the close, one a slot
  always_ff @(posedge clk) begin
    if (!rst_n)
      return_valid <= 1'b0;
    else
      return_valid <= give_back | (return_valid & ~accept_insert);
  end

  always_ff @(posedge clk) begin
    if (give_back)
      return_entry <= grant_entry;
  end

  // Hold a split entry until a pop can carry it back
  // A split leaves no capacity, so the entry that this pop takes, and the
  // split entry itself if popped again, close the map. With no pop left it
  // goes back after the close, behind the entries in the return register.
  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= hold_back | (held_valid & ~(accept_insert & ~return_valid) & ~accept_replace);
  end

  always_ff @(posedge clk) begin
    if (hold_back)
      held_entry <= grant_entry;
  end

  // Register the popped entry
  // The deadline and now sit side by side for the late-grant compare.
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= pop_valid;
  end

  always_ff @(posedge clk) begin
    issue_deadline <= pop_entry[27:16];
    issue_now      <= now;
    issue_tail     <= pop_entry[15:0];
  end

  // Read configuration and state
  assign issue_bank = issue_tail[7:6];
  assign issue_row  = issue_tail[15:8];

  assign mp_cfg_ce    = {3'd0, issue_valid} << issue_bank;
  assign mp_cfg_we    = 4'd0;
  assign mp_cfg_addr  = {4{issue_row}};
  assign mp_cfg_wdata = 256'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    data_entry  <= {issue_deadline, issue_tail};
    data_parity <= issue_now[0];
  end

  // Read the ONU's burst table word
  assign data_bank  = data_entry[7:6];
  assign data_cfg   = cfg_rdata[64 * data_bank +: 64];
  assign data_state = st_rdata[64 * data_bank +: 64];

  assign mp_bt_ce    = data_valid;
  assign mp_bt_we    = 1'b0;
  assign mp_bt_addr  = data_cfg[48:41];
  assign mp_bt_wdata = 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      burst_valid <= 1'b0;
    else
      burst_valid <= data_valid;
  end

  always_ff @(posedge clk) begin
    burst_entry    <= data_entry;
    burst_parity   <= data_parity;
    burst_enable   <= data_cfg[63];
    burst_alloc_id <= data_cfg[62:49];
    burst_onu      <= data_cfg[48:41];
    burst_state    <= data_state[62:1];
  end

  // Size the request
  assign burst_backlog = burst_state[50:37];
  assign burst_credit  = burst_state[36:25];
  assign burst_status  = (burst_backlog == 14'd0);

  always_comb begin
    if (burst_status)
      burst_request = 12'd1;
    else if (burst_backlog < {2'd0, burst_credit})
      burst_request = burst_backlog[11:0];
    else
      burst_request = burst_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      size_valid <= 1'b0;
    else
      size_valid <= burst_valid;
  end

  always_ff @(posedge clk) begin
    size_entry    <= burst_entry;
    size_parity   <= burst_parity;
    size_enable   <= burst_enable;
    size_alloc_id <= burst_alloc_id;
    size_onu      <= burst_onu;
    size_state    <= burst_state;
    size_status   <= burst_status;
    size_request  <= burst_request;
    size_overhead <= bt_rdata[15:0];
  end

  // Apply the burst overhead
  assign size_new_onu = first_q | (size_onu != last_onu);
  assign size_ovh     = size_new_onu ? size_overhead : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_valid <= 1'b0;
    else
      grant_valid <= size_valid;
  end

  always_ff @(posedge clk) begin
    grant_entry    <= size_entry;
    grant_parity   <= size_parity;
    grant_enable   <= size_enable;
    grant_alloc_id <= size_alloc_id;
    grant_onu      <= size_onu;
    grant_state    <= size_state;
    grant_status   <= size_status;
    grant_request  <= size_request;
    grant_avail    <= {1'b0, left_q} - {1'b0, size_ovh};
    grant_start    <= cursor_q + size_ovh;
    grant_burst    <= size_new_onu;
  end

  // Test the available words
  // Keep this the loop's only test of avail. The minimum grant of revision B0
  // adds a short split here, which then takes the put-back and close path of
  // stop.
  assign avail_short = grant_avail[16] | (grant_avail[15:0] == 16'd0);

  // Grant the request or split it
  // A split grant is below the request, so it fits in 12 bits like the
  // request. Both cursor sums are formed beside the compare, to keep the
  // adder out of the path behind it.
  assign spare        = {1'b0, grant_avail[15:0]} - {5'd0, grant_request};
  assign fits         = ~spare[16];
  assign grant_size   = fits ? grant_request : grant_avail[11:0];
  assign left_next    = fits ? spare[15:0] : 16'd0;
  assign cursor_fit   = grant_start + {4'd0, grant_request};
  assign cursor_split = grant_start + grant_avail[15:0];
  assign cursor_next  = fits ? cursor_fit : cursor_split;

  // Sort the outcome
  assign take      = grant_valid & open_q & grant_enable & ~avail_short;
  assign drop      = grant_valid & open_q & ~grant_enable;
  assign stop      = grant_valid & open_q & grant_enable & avail_short;
  assign split     = take & ~fits;
  assign give_back = (grant_valid & ~open_q) | stop;
  assign hold_back = split;

  // Advance the capacity loop
  always_ff @(posedge clk) begin
    if (map_start) begin
      left_q   <= capacity;
      cursor_q <= start;
      first_q  <= 1'b1;
    end else if (take) begin
      left_q   <= left_next;
      cursor_q <= cursor_next;
      last_onu <= grant_onu;
      first_q  <= 1'b0;
    end
  end

  // Write the allocation
  always_ff @(posedge clk) begin
    if (!rst_n)
      alloc_valid <= 1'b0;
    else
      alloc_valid <= take;
  end

  always_ff @(posedge clk) begin
    alloc_fields <= {grant_alloc_id, grant_burst, grant_start, grant_size, grant_onu};
  end

  // Set the DBRu flag and clear the reserved bits and the empty-map marker
  assign alloc_data = {alloc_fields[50:37], 1'b1, alloc_fields[36:20], 4'd0, alloc_fields[19:0], 8'h00};

  // Charge the state word
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= take | drop;
  end

  always_ff @(posedge clk) begin
    write_index  <= grant_entry[15:6];
    write_parity <= grant_parity;
    write_state  <= grant_state;
    write_charge <= (take & ~grant_status) ? grant_size : 12'd0;
    write_split  <= split;
  end

  assign write_odd  = write_state[24:13] + (write_parity ? write_charge : 12'd0);
  assign write_even = write_state[12:1] + (write_parity ? 12'd0 : write_charge);
  assign write_word = {write_split,
                       write_state[62:51],
                       write_state[50:37] - {2'd0, write_charge},
                       write_state[36:25] - write_charge,
                       write_odd,
                       write_even,
                       1'b0};

  // Drive the state banks
  // Reads fall in one cycle parity and writes in the other, so one port
  // serves a pop every two cycles.
  assign mp_st_ce    = ({3'd0, issue_valid} << issue_bank) | ({3'd0, write_valid} << write_index[1:0]);
  assign mp_st_we    = {3'd0, write_valid} << write_index[1:0];
  assign mp_st_addr  = {4{write_valid ? write_index[9:2] : issue_row}};
  assign mp_st_wdata = {4{write_word}};

  // Check the slot and parity rules
  property state_parity;
    @(posedge clk) disable iff (!rst_n) !(issue_valid && write_valid);
  endproperty
  assert property (state_parity);

  property pop_follows;
    @(posedge clk) disable iff (!rst_n) accept_pop |=> pop_valid;
  endproperty
  assert property (pop_follows);

  property pop_asked;
    @(posedge clk) disable iff (!rst_n) !accept_pop |=> !pop_valid;
  endproperty
  assert property (pop_asked);

  property return_free;
    @(posedge clk) disable iff (!rst_n) !(give_back && return_valid && !accept_insert);
  endproperty
  assert property (return_free);

  property one_split;
    @(posedge clk) disable iff (!rst_n) !(hold_back && held_valid);
  endproperty
  assert property (one_split);

  property loop_cadence;
    @(posedge clk) disable iff (!rst_n) !(size_valid && grant_valid);
  endproperty
  assert property (loop_cadence);

  property granted_access;
    @(posedge clk) disable iff (!rst_n) (|mp_st_ce || |mp_cfg_ce || mp_bt_ce) |-> mp_gnt;
  endproperty
  assert property (granted_access);

  property start_idle;
    @(posedge clk) disable iff (!rst_n) map_start |-> !busy_q;
  endproperty
  assert property (start_idle);

endmodule
