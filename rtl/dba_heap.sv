// Deadline heap
module dba_heap #(
  parameter int FLOP_LEVELS = 7  // 6 or 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  output logic        pop_valid,
  output logic [27:0] pop_entry,
  output logic [9:0]  count,
  output logic        full,
  output logic        init_done
);

  localparam int LEVELS = 10;
  localparam logic [1:0] KIND_INSERT = 2'd0;
  localparam logic [1:0] KIND_REPLACE = 2'd2;

  // Order by deadline modulo 4,096, then by index, empty last
  function automatic logic precedes(input logic [27:0] first, input logic [27:0] second);
    logic [11:0] gap;
    gap = first[27:16] - second[27:16];
    precedes = first[0] && (!second[0] || gap[11] || (first[27:16] == second[27:16] && first[15:6] < second[15:6]));
  endfunction

  // Operation held by each stage
  logic        stage_valid [LEVELS];
  logic [1:0]  stage_kind [LEVELS];
  logic [8:0]  stage_node [LEVELS];
  logic [27:0] stage_value [LEVELS];
  logic [27:0] stage_entry [LEVELS];
  logic [8:0]  stage_free_left [LEVELS];
  logic [8:0]  stage_free_right [LEVELS];

  // Children of each stage's node, read in the cycle before
  logic [27:0] child_entry [LEVELS-1][2];
  logic [7:0]  child_free_left [LEVELS-1][2];
  logic [7:0]  child_free_right [LEVELS-1][2];
  logic [1:0]  subtree_free [2];

  // Results of each stage
  logic        stage_continue [LEVELS];
  logic [8:0]  stage_next_node [LEVELS];
  logic [27:0] stage_next_value [LEVELS];
  logic [27:0] stage_child [LEVELS-1];
  logic [7:0]  stage_child_free_left [LEVELS-1];
  logic [7:0]  stage_child_free_right [LEVELS-1];
  logic [27:0] stage_sibling [LEVELS-1];
  logic [7:0]  stage_sibling_free_left [LEVELS-1];
  logic [7:0]  stage_sibling_free_right [LEVELS-1];
  logic [27:0] write_entry [LEVELS];
  logic [8:0]  write_free_left [LEVELS];
  logic [8:0]  write_free_right [LEVELS];

  // Whole-word writes of levels 8 and 9
  logic [31:0] level8_sibling;
  logic [1:0]  level8_subtree_free;
  logic [27:0] level9_sibling;

  logic        op_valid;
  logic [1:0]  op_kind;
  logic [27:0] op_value;
  logic [27:0] root_entry;
  logic [8:0]  root_free_left;
  logic [8:0]  root_free_right;
  logic        clearing;
  logic [7:0]  clear_address;

  // Clear the SRAM levels after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      clearing <= clear_address != 8'hff;
    end
  end

  assign init_done = !clearing;

  // Arbitrate the ports at the root
  dba_heap_root u_root (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .split_valid           (split_valid),
    .split_op              (split_op),
    .split_entry           (split_entry),
    .split_ready           (split_ready),
    .intake_valid          (intake_valid),
    .intake_entry          (intake_entry),
    .intake_ready          (intake_ready),
    .sweep_valid           (sweep_valid),
    .sweep_entry           (sweep_entry),
    .sweep_ready           (sweep_ready),
    .insert_block          (insert_block),
    .op_valid              (op_valid),
    .op_kind               (op_kind),
    .op_value              (op_value),
    .root_entry            (root_entry),
    .root_free_left        (root_free_left),
    .root_free_right       (root_free_right),
    .root_write_entry      (write_entry[0]),
    .root_write_free_left  (write_free_left[0]),
    .root_write_free_right (write_free_right[0]),
    .pop_valid             (pop_valid),
    .pop_entry             (pop_entry),
    .count                 (count),
    .full                  (full)
  );

  assign stage_valid[0] = op_valid;
  assign stage_kind[0] = op_kind;
  assign stage_node[0] = '0;
  assign stage_value[0] = op_value;
  assign stage_entry[0] = root_entry;
  assign stage_free_left[0] = root_free_left;
  assign stage_free_right[0] = root_free_right;

  // Process one level per stage
  for (genvar k = 0; k < LEVELS; k++) begin : g_stage
    logic        is_insert;
    logic        is_replace;
    logic        to_right;
    logic        right_first;
    logic        value_first;
    logic        insert_here;
    logic        replace_here;
    logic        children_empty;
    logic        keep_value;
    logic        count_step;
    logic [27:0] child;

    assign is_insert = stage_kind[k] == KIND_INSERT;
    assign is_replace = stage_kind[k] == KIND_REPLACE;

    // Compare children and passing value in parallel
    if (k < LEVELS - 1) begin : g_inner
      assign right_first = precedes(child_entry[k][1], child_entry[k][0]);
      assign value_first = precedes(stage_value[k], stage_entry[k]);
      assign replace_here = precedes(stage_value[k], child_entry[k][0]) && precedes(stage_value[k], child_entry[k][1]);
      assign insert_here = !stage_entry[k][0];
      assign children_empty = !child_entry[k][0][0] && !child_entry[k][1][0];
      assign child = to_right ? child_entry[k][1] : child_entry[k][0];
      assign stage_child[k] = child;
      assign stage_sibling[k] = to_right ? child_entry[k][0] : child_entry[k][1];
      assign stage_child_free_left[k] = to_right ? child_free_left[k][1] : child_free_left[k][0];
      assign stage_child_free_right[k] = to_right ? child_free_right[k][1] : child_free_right[k][0];
      assign stage_sibling_free_left[k] = to_right ? child_free_left[k][0] : child_free_left[k][1];
      assign stage_sibling_free_right[k] = to_right ? child_free_right[k][0] : child_free_right[k][1];
    end else begin : g_leaf
      assign right_first = 1'b0;
      assign value_first = 1'b1;
      assign replace_here = 1'b1;
      assign insert_here = 1'b1;
      assign children_empty = 1'b1;
      assign child = '0;
    end

    // Steer an insert to the subtree with more room
    assign to_right = is_insert ? stage_free_right[k] > stage_free_left[k] : right_first;

    // Continue unless the value settles or no child is left
    always_comb begin
      if (is_insert) stage_continue[k] = !insert_here;
      else if (is_replace) stage_continue[k] = !replace_here;
      else stage_continue[k] = !children_empty;
    end

    // Write the node. A pop with no child left copies the empty left child,
    // which empties the node.
    assign keep_value = is_insert ? value_first : (is_replace && replace_here);

    always_comb begin
      if (keep_value) write_entry[k] = stage_value[k];
      else if (is_insert) write_entry[k] = stage_entry[k];
      else write_entry[k] = child;
    end

    // Update the free count on the side taken
    assign count_step = stage_continue[k] && !is_replace;

    always_comb begin
      write_free_left[k] = stage_free_left[k];
      write_free_right[k] = stage_free_right[k];
      if (count_step && !to_right) write_free_left[k] = is_insert ? stage_free_left[k] - 9'd1 : stage_free_left[k] + 9'd1;
      if (count_step && to_right) write_free_right[k] = is_insert ? stage_free_right[k] - 9'd1 : stage_free_right[k] + 9'd1;
    end

    // Pass on the later entry of an insert
    assign stage_next_value[k] = (is_insert && value_first) ? stage_entry[k] : stage_value[k];
    assign stage_next_node[k] = {stage_node[k][7:0], to_right};
  end

  // Register each stage's operation
  for (genvar k = 1; k < LEVELS; k++) begin : g_carry
    localparam int FREE_BITS = 9 - k;

    logic         valid_q;
    logic [1:0]   kind_q;
    logic [k-1:0] node_q;
    logic [27:0]  value_q;
    logic [27:0]  entry_q;

    always_ff @(posedge clk) begin
      if (!rst_n) valid_q <= 1'b0;
      else valid_q <= stage_valid[k-1] && stage_continue[k-1];
    end

    always_ff @(posedge clk) begin
      kind_q <= stage_kind[k-1];
      node_q <= stage_next_node[k-1][k-1:0];
      value_q <= stage_next_value[k-1];
      entry_q <= stage_child[k-1];
    end

    assign stage_valid[k] = valid_q;
    assign stage_kind[k] = kind_q;
    assign stage_node[k] = 9'(node_q);
    assign stage_value[k] = value_q;
    assign stage_entry[k] = entry_q;

    if (k == 7) begin : g_free
      // Level 7 words have no spare bits, so the counts of a level 7 node
      // are the subtree counts kept in its level 8 pair.
      assign stage_free_left[k] = 9'(subtree_free[0]);
      assign stage_free_right[k] = 9'(subtree_free[1]);
    end else if (k == LEVELS - 1) begin : g_free
      assign stage_free_left[k] = '0;
      assign stage_free_right[k] = '0;
    end else begin : g_free
      logic [FREE_BITS-1:0] free_left_q;
      logic [FREE_BITS-1:0] free_right_q;

      always_ff @(posedge clk) begin
        free_left_q <= stage_child_free_left[k-1][FREE_BITS-1:0];
        free_right_q <= stage_child_free_right[k-1][FREE_BITS-1:0];
      end

      assign stage_free_left[k] = 9'(free_left_q);
      assign stage_free_right[k] = 9'(free_right_q);
    end

    // Keep the sibling, and the level 7 counts, for the whole-word writes
    if (k == 8) begin : g_sibling
      logic [27:0] sibling_q;
      logic        sibling_free_left_q;
      logic        sibling_free_right_q;
      logic [1:0]  subtree_left_q;
      logic [1:0]  subtree_right_q;

      always_ff @(posedge clk) begin
        sibling_q <= stage_sibling[k-1];
        sibling_free_left_q <= stage_sibling_free_left[k-1][0];
        sibling_free_right_q <= stage_sibling_free_right[k-1][0];
        subtree_left_q <= write_free_left[k-1][1:0];
        subtree_right_q <= write_free_right[k-1][1:0];
      end

      assign level8_subtree_free = node_q[0] ? subtree_right_q : subtree_left_q;
      assign level8_sibling = {sibling_q, sibling_free_left_q, sibling_free_right_q, node_q[0] ? subtree_left_q : subtree_right_q};
    end else if (k == LEVELS - 1) begin : g_sibling
      logic [27:0] sibling_q;

      always_ff @(posedge clk) begin
        sibling_q <= stage_sibling[k-1];
      end

      assign level9_sibling = sibling_q;
    end
  end

  // Store each level
  for (genvar level = 1; level < LEVELS; level++) begin : g_level
    localparam int FREE_BITS = 9 - level;
    localparam int PAIR_BITS = (level > 1) ? level - 1 : 1;

    logic [PAIR_BITS-1:0] read_pair;

    // Read pairs for the stage two levels up
    if (level == 1) begin : g_read
      assign read_pair = '0;
    end else begin : g_read
      assign read_pair = stage_next_node[level-2][PAIR_BITS-1:0];
    end

    if (level < FLOP_LEVELS) begin : g_store
      localparam int RECORD_BITS = 28 + 2 * FREE_BITS;

      logic [RECORD_BITS-1:0] write_record;
      logic [RECORD_BITS-1:0] read_left;
      logic [RECORD_BITS-1:0] read_right;

      assign write_record = {write_entry[level], write_free_left[level][FREE_BITS-1:0], write_free_right[level][FREE_BITS-1:0]};

      dba_heap_flop_level #(
        .LEVEL (level)
      ) u_level (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (stage_valid[level]),
        .write_node   (stage_node[level][level-1:0]),
        .write_record (write_record),
        .read_pair    (read_pair),
        .read_left    (read_left),
        .read_right   (read_right)
      );

      assign child_entry[level-1][0] = read_left[RECORD_BITS-1 -: 28];
      assign child_entry[level-1][1] = read_right[RECORD_BITS-1 -: 28];
      assign child_free_left[level-1][0] = 8'(read_left[2 * FREE_BITS - 1 -: FREE_BITS]);
      assign child_free_left[level-1][1] = 8'(read_right[2 * FREE_BITS - 1 -: FREE_BITS]);
      assign child_free_right[level-1][0] = 8'(read_left[FREE_BITS-1:0]);
      assign child_free_right[level-1][1] = 8'(read_right[FREE_BITS-1:0]);

    end else begin : g_store
      localparam int RECORD_BITS = (level == 6) ? 34 : ((level == 8) ? 32 : 28);

      logic                   read_enable;
      logic [RECORD_BITS-1:0] write_record;
      logic [RECORD_BITS-1:0] write_sibling;
      logic [RECORD_BITS-1:0] read_left;
      logic [RECORD_BITS-1:0] read_right;

      dba_heap_sram_level #(
        .LEVEL (level)
      ) u_level (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clearing),
        .clear_address (clear_address),
        .write_enable  (stage_valid[level]),
        .write_node    (stage_node[level][level-1:0]),
        .write_record  (write_record),
        .write_sibling (write_sibling),
        .read_enable   (read_enable),
        .read_pair     (read_pair),
        .read_left     (read_left),
        .read_right    (read_right)
      );

      assign read_enable = stage_valid[level-2] && stage_continue[level-2];

      // Map records to each SRAM level
      if (level == 6) begin : g_record
        assign write_record = {write_entry[level], write_free_left[level][2:0], write_free_right[level][2:0]};
        assign write_sibling = '0;
        assign child_entry[level-1][0] = read_left[33:6];
        assign child_entry[level-1][1] = read_right[33:6];
        assign child_free_left[level-1][0] = 8'(read_left[5:3]);
        assign child_free_left[level-1][1] = 8'(read_right[5:3]);
        assign child_free_right[level-1][0] = 8'(read_left[2:0]);
        assign child_free_right[level-1][1] = 8'(read_right[2:0]);
      end else if (level == 8) begin : g_record
        assign write_record = {write_entry[level], write_free_left[level][0], write_free_right[level][0], level8_subtree_free};
        assign write_sibling = level8_sibling;
        assign child_entry[level-1][0] = read_left[31:4];
        assign child_entry[level-1][1] = read_right[31:4];
        assign child_free_left[level-1][0] = 8'(read_left[3]);
        assign child_free_left[level-1][1] = 8'(read_right[3]);
        assign child_free_right[level-1][0] = 8'(read_left[2]);
        assign child_free_right[level-1][1] = 8'(read_right[2]);
        assign subtree_free[0] = read_left[1:0];
        assign subtree_free[1] = read_right[1:0];
      end else begin : g_record
        assign write_record = write_entry[level];
        assign write_sibling = (level == LEVELS - 1) ? level9_sibling : '0;
        assign child_entry[level-1][0] = read_left;
        assign child_entry[level-1][1] = read_right;
        assign child_free_left[level-1][0] = '0;
        assign child_free_left[level-1][1] = '0;
        assign child_free_right[level-1][0] = '0;
        assign child_free_right[level-1][1] = '0;
      end
    end
  end

endmodule
