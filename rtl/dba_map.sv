// Map builder
module dba_map (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        alloc_valid,
  input  logic [63:0] alloc_data,
  input  logic        map_close,
  output logic        buffer_free,
  output logic        map_built,

  output logic        map_valid,
  input  logic        map_ready,
  output logic [63:0] map_data,
  output logic        map_last
);

  // Buffer state
  logic [1:0]   full;
  logic [1:0]   full_next;
  logic [1:0]   empty;
  logic [7:0]   final_index [2];
  logic         fill_buffer;
  logic         fill_buffer_next;
  logic [8:0]   fill_count;
  logic         drain_buffer;

  // Stream state
  logic         streaming;
  logic         issued_all;
  logic [7:0]   read_index;
  logic         read_final;
  logic         issue_ok;
  logic         issue;
  logic         fetch_valid;
  logic         fetch_last;
  logic [63:0]  fetch_data;
  logic         transfer;
  logic         spare_valid;
  logic [63:0]  spare_data;
  logic         spare_last;

  // Buffer macro pins
  logic [1:0]   buf_ce;
  logic [1:0]   buf_we;
  logic [7:0]   buf_addr [2];
  logic [63:0]  buf_rdata [2];

  // Fill the open buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      fill_count  <= 9'd0;
      map_built   <= 1'b0;
    end else begin
      map_built <= map_close;
      if (map_close) begin
        fill_buffer <= ~fill_buffer;
        fill_count  <= 9'd0;
      end else if (alloc_valid) begin
        fill_count <= fill_count + 9'd1;
      end
    end
  end

  // Note the closed map's size
  always_ff @(posedge clk) begin
    if (map_close) begin
      empty[fill_buffer]       <= (fill_count == 9'd0);
      final_index[fill_buffer] <= fill_count[7:0] - 8'd1;
    end
  end

  // Mark buffers full at close and free after their last beat
  assign transfer = map_valid & map_ready;

  always_comb begin
    full_next = full;
    if (map_close)
      full_next[fill_buffer] = 1'b1;
    if (transfer && map_last)
      full_next[drain_buffer] = 1'b0;
  end

  assign fill_buffer_next = map_close ? ~fill_buffer : fill_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full        <= 2'b00;
      buffer_free <= 1'b1;
    end else begin
      full        <= full_next;
      buffer_free <= ~full_next[fill_buffer_next];
    end
  end

  // Start the oldest closed map once the previous one has gone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_buffer <= 1'b0;
      streaming    <= 1'b0;
    end else if (transfer && map_last) begin
      drain_buffer <= ~drain_buffer;
      streaming    <= 1'b0;
    end else if (!streaming && full[drain_buffer]) begin
      streaming <= 1'b1;
    end
  end

  // Read a beat when the output stage will have room for it
  // A read returns in the next cycle, so the output stage and the read in
  // flight together never hold more than its two entries.
  assign issue_ok   = transfer | ~(map_valid & (spare_valid | fetch_valid));
  assign issue      = streaming & ~issued_all & issue_ok;
  assign read_final = empty[drain_buffer] | (read_index == final_index[drain_buffer]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_all  <= 1'b0;
      read_index  <= 8'd0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      if (!streaming) begin
        issued_all <= 1'b0;
        read_index <= 8'd0;
      end else if (issue) begin
        issued_all <= read_final;
        read_index <= read_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      fetch_last <= read_final;
  end

  // Take the beat from the buffer, or the empty-map marker
  assign fetch_data = empty[drain_buffer] ? 64'd1 : buf_rdata[drain_buffer];

  // Keep the output and a spare entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!map_valid || transfer) begin
      map_valid   <= spare_valid | fetch_valid;
      spare_valid <= 1'b0;
    end else if (fetch_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!map_valid || transfer) begin
      if (spare_valid) begin
        map_data <= spare_data;
        map_last <= spare_last;
      end else if (fetch_valid) begin
        map_data <= fetch_data;
        map_last <= fetch_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      spare_data <= fetch_data;
      spare_last <= fetch_last;
    end
  end

  // Write the open buffer and read the draining one
  // The splitter writes only into a free buffer and the stream reads only a
  // full one, so one macro never sees both in a cycle.
  for (genvar b = 0; b < 2; b++) begin : g_buf
    assign buf_we[b]   = alloc_valid & (fill_buffer == 1'(b));
    assign buf_ce[b]   = buf_we[b] | (issue & ~empty[b] & (drain_buffer == 1'(b)));
    assign buf_addr[b] = buf_we[b] ? fill_count[7:0] : read_index;
  end

  dba_sram_256x64 u_buf0 (
    .clk   (clk),
    .ce    (buf_ce[0]),
    .we    (buf_we[0]),
    .addr  (buf_addr[0]),
    .wdata (alloc_data),
    .rdata (buf_rdata[0])
  );

  dba_sram_256x64 u_buf1 (
    .clk   (clk),
    .ce    (buf_ce[1]),
    .we    (buf_we[1]),
    .addr  (buf_addr[1]),
    .wdata (alloc_data),
    .rdata (buf_rdata[1])
  );

  // Check the buffer rules
  property alloc_room;
    @(posedge clk) disable iff (!rst_n) alloc_valid |-> !fill_count[8] && !full[fill_buffer] && !map_close;
  endproperty
  assert property (alloc_room);

  property one_access;
    @(posedge clk) disable iff (!rst_n) !(alloc_valid && issue && fill_buffer == drain_buffer);
  endproperty
  assert property (one_access);

  property stage_room;
    @(posedge clk) disable iff (!rst_n) !(fetch_valid && spare_valid);
  endproperty
  assert property (stage_room);

endmodule
