// Deadline heap root and port arbiter
module dba_heap_root (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic        split_valid,
  input  logic [1:0]  split_op,
  input  logic [27:0] split_entry,
  output logic        split_ready,
  input  logic        intake_valid,
  input  logic [27:0] intake_entry,
  output logic        intake_ready,
  input  logic        sweep_valid,
  input  logic [27:0] sweep_entry,
  output logic        sweep_ready,
  input  logic        insert_block,
  output logic        op_valid,
  output logic [1:0]  op_kind,
  output logic [27:0] op_value,
  output logic [27:0] root_entry,
  output logic [8:0]  root_free_left,
  output logic [8:0]  root_free_right,
  input  logic [27:0] root_write_entry,
  input  logic [8:0]  root_write_free_left,
  input  logic [8:0]  root_write_free_right,
  output logic        pop_valid,
  output logic [27:0] pop_entry,
  output logic [9:0]  count,
  output logic        full
);

  localparam logic [1:0] KIND_INSERT = 2'd0;
  localparam logic [1:0] KIND_POP = 2'd1;
  localparam logic [1:0] KIND_REPLACE = 2'd2;

  logic        slot;
  logic        empty;
  logic        split_insert;
  logic        split_serve;
  logic        insert_open;
  logic        accept;
  logic        accept_insert;
  logic        accept_pop;
  logic [1:0]  accept_kind;
  logic [27:0] accept_entry;
  logic        root_enable;
  logic        root_clk;

  // Toggle the slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) slot <= 1'b0;
    else slot <= !slot;
  end

  // Serve the first port by priority whose request fits
  assign split_insert = split_op == KIND_INSERT;
  assign split_serve = split_valid && (split_insert ? !full : !empty);
  assign split_ready = slot && init_done && split_serve;
  assign insert_open = slot && init_done && !split_serve && !insert_block && !full;
  assign intake_ready = insert_open && intake_valid;
  assign sweep_ready = insert_open && !intake_valid && sweep_valid;
  assign accept = split_ready || intake_ready || sweep_ready;

  // Select the accepted request
  assign accept_kind = split_ready ? (split_op[1] ? KIND_REPLACE : split_op) : KIND_INSERT;
  assign accept_insert = accept && accept_kind == KIND_INSERT;
  assign accept_pop = accept && accept_kind == KIND_POP;

  always_comb begin
    if (split_ready) accept_entry = split_entry;
    else if (intake_ready) accept_entry = intake_entry;
    else accept_entry = sweep_entry;
  end

  // Hand the operation to the root stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      pop_valid <= 1'b0;
    end else begin
      op_valid <= accept;
      pop_valid <= split_ready && !split_insert;
    end
  end

  // Mark every stored entry valid
  always_ff @(posedge clk) begin
    op_kind <= accept_kind;
    op_value <= {accept_entry[27:1], 1'b1};
  end

  // Count entries at the accepting edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      full <= 1'b0;
      empty <= 1'b1;
    end else if (accept_insert) begin
      count <= count + 10'd1;
      full <= count == 10'd1022;
      empty <= 1'b0;
    end else if (accept_pop) begin
      count <= count - 10'd1;
      full <= 1'b0;
      empty <= count == 10'd1;
    end
  end

  // Hold the root behind its clock gate
  assign root_enable = op_valid || !rst_n;

  dba_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      root_entry <= '0;
      root_free_left <= '1;
      root_free_right <= '1;
    end else begin
      root_entry <= root_write_entry;
      root_free_left <= root_write_free_left;
      root_free_right <= root_write_free_right;
    end
  end

  // The root still holds the popped entry in the cycle after acceptance
  assign pop_entry = root_entry;

endmodule
