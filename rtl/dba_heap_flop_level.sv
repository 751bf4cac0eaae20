// Deadline heap level in flip-flops
module dba_heap_flop_level #(
  parameter  int LEVEL = 1,
  localparam int FREE_BITS = 9 - LEVEL,
  localparam int RECORD_BITS = 28 + 2 * FREE_BITS,
  localparam int PAIR_BITS = (LEVEL > 1) ? LEVEL - 1 : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   write_enable,
  input  logic [LEVEL-1:0]       write_node,
  input  logic [RECORD_BITS-1:0] write_record,
  input  logic [PAIR_BITS-1:0]   read_pair,
  output logic [RECORD_BITS-1:0] read_left,
  output logic [RECORD_BITS-1:0] read_right
);

  localparam int NODES = 2 ** LEVEL;
  localparam logic [RECORD_BITS-1:0] EMPTY_RECORD = {28'd0, {(2 * FREE_BITS){1'b1}}};

  logic [RECORD_BITS-1:0] node [NODES];

  // Gate each node's clock on its write
  for (genvar index = 0; index < NODES; index++) begin : g_node
    logic                   enable;
    logic                   gated_clk;
    logic [RECORD_BITS-1:0] record;

    assign enable = !rst_n || (write_enable && write_node == LEVEL'(index));

    dba_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) record <= EMPTY_RECORD;
      else record <= write_record;
    end

    assign node[index] = record;
  end

  if (LEVEL == 1) begin : g_direct

    // Feed both nodes to the root stage directly
    assign read_left = node[0];
    assign read_right = node[1];

  end else begin : g_registered

    logic [RECORD_BITS-1:0] candidate_left [2];
    logic [RECORD_BITS-1:0] candidate_right [2];
    logic [RECORD_BITS-1:0] left_q;
    logic [RECORD_BITS-1:0] right_q;
    logic [RECORD_BITS-1:0] last_record;
    logic                   hit_left;
    logic                   hit_right;

    // Select four candidates first, so the late side bit comes last
    always_comb begin
      for (int side = 0; side < 2; side++) begin
        candidate_left[side] = node[4 * (int'(read_pair) >> 1) + 2 * side];
        candidate_right[side] = node[4 * (int'(read_pair) >> 1) + 2 * side + 1];
      end
    end

    // Register the pair and the last write
    always_ff @(posedge clk) begin
      left_q <= read_pair[0] ? candidate_left[1] : candidate_left[0];
      right_q <= read_pair[0] ? candidate_right[1] : candidate_right[0];
      if (write_enable) last_record <= write_record;
    end

    // Note a write to the pair in the read cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_left <= 1'b0;
        hit_right <= 1'b0;
      end else begin
        hit_left <= write_enable && write_node == {read_pair, 1'b0};
        hit_right <= write_enable && write_node == {read_pair, 1'b1};
      end
    end

    // Forward the written record from its register
    assign read_left = hit_left ? last_record : left_q;
    assign read_right = hit_right ? last_record : right_q;

  end

endmodule
