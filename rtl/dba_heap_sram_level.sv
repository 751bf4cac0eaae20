// Deadline heap level in SRAM
module dba_heap_sram_level #(
  parameter  int LEVEL = 7,
  localparam int RECORD_BITS = (LEVEL == 6) ? 34 : ((LEVEL == 8) ? 32 : 28),
  localparam int PAIR_BITS = LEVEL - 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic [7:0]             clear_address,
  input  logic                   write_enable,
  input  logic [LEVEL-1:0]       write_node,
  input  logic [RECORD_BITS-1:0] write_record,
  input  logic [RECORD_BITS-1:0] write_sibling,
  input  logic                   read_enable,
  input  logic [PAIR_BITS-1:0]   read_pair,
  output logic [RECORD_BITS-1:0] read_left,
  output logic [RECORD_BITS-1:0] read_right
);

  logic held;

  // Hold each write for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) held <= 1'b0;
    else held <= write_enable;
  end

  // Reads and drains fall in different cycles, because operations are an
  // even number of levels apart.
  assert property (@(posedge clk) disable iff (!rst_n) !(held && read_enable));

  if (LEVEL <= 7) begin : g_split

    localparam int WORD_BITS = (LEVEL == 6) ? 46 : 28;
    localparam logic [WORD_BITS-1:0] EMPTY_WORD = (LEVEL == 6) ? WORD_BITS'(6'b111111) : '0;

    logic [LEVEL-1:0]       held_node;
    logic [RECORD_BITS-1:0] held_record;

    always_ff @(posedge clk) begin
      if (write_enable) begin
        held_node <= write_node;
        held_record <= write_record;
      end
    end

    // Keep left children in one macro, right children in the other
    for (genvar side = 0; side < 2; side++) begin : g_side
      logic                 drain;
      logic                 ce;
      logic                 we;
      logic [PAIR_BITS-1:0] address;
      logic [WORD_BITS-1:0] wdata;
      logic [WORD_BITS-1:0] rdata;
      logic                 hit;

      assign drain = held && held_node[0] == 1'(side);
      assign ce = clear || drain || read_enable;
      assign we = clear || drain;
      assign wdata = clear ? EMPTY_WORD : WORD_BITS'(held_record);

      always_comb begin
        if (clear) address = clear_address[PAIR_BITS-1:0];
        else if (held) address = held_node[LEVEL-1:1];
        else address = read_pair;
      end

      if (LEVEL == 6) begin : g_macro
        dba_sram_32x46 u_sram (
          .clk   (clk),
          .ce    (ce),
          .we    (we),
          .addr  (address),
          .wdata (wdata),
          .rdata (rdata)
        );
      end else begin : g_macro
        dba_sram_64x28 u_sram (
          .clk   (clk),
          .ce    (ce),
          .we    (we),
          .addr  (address),
          .wdata (wdata),
          .rdata (rdata)
        );
      end

      // Note a write to this node in the read cycle
      always_ff @(posedge clk) begin
        if (!rst_n) hit <= 1'b0;
        else hit <= write_enable && write_node == {read_pair, 1'(side)};
      end

      if (side == 0) begin : g_left
        assign read_left = hit ? held_record : rdata[RECORD_BITS-1:0];
      end else begin : g_right
        assign read_right = hit ? held_record : rdata[RECORD_BITS-1:0];
      end
    end

  end else begin : g_pair

    logic [PAIR_BITS-1:0]   held_pair;
    logic [RECORD_BITS-1:0] held_left;
    logic [RECORD_BITS-1:0] held_right;
    logic [RECORD_BITS-1:0] write_left;
    logic [RECORD_BITS-1:0] write_right;
    logic [RECORD_BITS-1:0] stored_left;
    logic [RECORD_BITS-1:0] stored_right;
    logic [63:0]            held_word;
    logic [63:0]            empty_word;
    logic [63:0]            wdata;
    logic [63:0]            rdata;
    logic [PAIR_BITS-1:0]   address;
    logic                   ce;
    logic                   we;
    logic                   hit;

    // Put the written node on its side of the pair
    assign write_left = write_node[0] ? write_sibling : write_record;
    assign write_right = write_node[0] ? write_record : write_sibling;

    always_ff @(posedge clk) begin
      if (write_enable) begin
        held_pair <= write_node[LEVEL-1:1];
        held_left <= write_left;
        held_right <= write_right;
      end
    end

    // Pack the pair into one word
    if (LEVEL == 8) begin : g_layout
      // Children's occupancy, subtree free counts, then the two entries
      assign held_word = {!held_right[2], !held_right[3], !held_left[2], !held_left[3], held_right[1:0], held_left[1:0], held_right[31:4], held_left[31:4]};
      assign empty_word = {4'b0000, 4'b1111, 56'd0};
      assign stored_left = {rdata[27:0], !rdata[60], !rdata[61], rdata[57:56]};
      assign stored_right = {rdata[55:28], !rdata[62], !rdata[63], rdata[59:58]};
    end else begin : g_layout
      assign held_word = {8'd0, held_right, held_left};
      assign empty_word = '0;
      assign stored_left = rdata[27:0];
      assign stored_right = rdata[55:28];
    end

    // Drive the port for clearing, draining or reading
    assign ce = clear || held || read_enable;
    assign we = clear || held;
    assign wdata = clear ? empty_word : held_word;

    always_comb begin
      if (clear) address = clear_address[PAIR_BITS-1:0];
      else if (held) address = held_pair;
      else address = read_pair;
    end

    if (LEVEL == 8) begin : g_macro
      dba_sram_128x64 u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (address),
        .wdata (wdata),
        .rdata (rdata)
      );
    end else begin : g_macro
      dba_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (address),
        .wdata (wdata),
        .rdata (rdata)
      );
    end

    // Note a write to the pair in the read cycle
    always_ff @(posedge clk) begin
      if (!rst_n) hit <= 1'b0;
      else hit <= write_enable && write_node[LEVEL-1:1] == read_pair;
    end

    // Forward the written pair from its register
    assign read_left = hit ? held_left : stored_left;
    assign read_right = hit ? held_right : stored_right;

  end

endmodule
