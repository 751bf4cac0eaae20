// Register file, core side
module dba_regs_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_async,
  input  logic [15:0]  req_addr,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_strb,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_err,

  output logic         enable,
  output logic         poll_enable,
  output logic [3:0]   poll_shift,
  output logic [16:0]  cutoff,
  output logic [15:0]  capacity,
  output logic [15:0]  start,
  output logic         time_load,
  output logic [11:0]  time_value,

  input  logic         drop,
  input  logic         skip,
  input  logic         map_built,
  input  logic [11:0]  now,
  input  logic [9:0]   heap_count,
  input  logic         heap_full,
  input  logic         init_done,

  output logic         ma_req,
  input  logic         ma_gnt,
  output logic [3:0]   ma_cfg_ce,
  output logic [3:0]   ma_cfg_we,
  output logic [31:0]  ma_cfg_addr,
  output logic [255:0] ma_cfg_wdata,
  output logic [3:0]   ma_st_ce,
  output logic [3:0]   ma_st_we,
  output logic [31:0]  ma_st_addr,
  output logic [255:0] ma_st_wdata,
  output logic         ma_bt_ce,
  output logic         ma_bt_we,
  output logic [7:0]   ma_bt_addr,
  output logic [31:0]  ma_bt_wdata,
  input  logic [255:0] cfg_rdata,
  input  logic [255:0] st_rdata,
  input  logic [31:0]  bt_rdata
);

  localparam logic [31:0] ID_VALUE = 32'hDBA5_0A00;

  // Register offsets in words
  localparam logic [3:0] REG_ID         = 4'd0;
  localparam logic [3:0] REG_CTRL       = 4'd1;
  localparam logic [3:0] REG_STATUS     = 4'd2;
  localparam logic [3:0] REG_CUTOFF     = 4'd3;
  localparam logic [3:0] REG_CAPACITY   = 4'd4;
  localparam logic [3:0] REG_START      = 4'd5;
  localparam logic [3:0] REG_DROP_COUNT = 4'd6;
  localparam logic [3:0] REG_SKIP_COUNT = 4'd7;
  localparam logic [3:0] REG_MAP_COUNT  = 4'd8;
  localparam logic [3:0] REG_TIME       = 4'd9;
  localparam logic [3:0] REG_HEAP_COUNT = 4'd10;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    READ,
    CAPTURE,
    WRITE,
    ACK
  } phase_t;

  phase_t       phase;
  phase_t       phase_next;
  logic         req_sync;
  logic         start_access;
  logic         abandoned;
  logic         finish;
  logic         respond;

  logic         request_clk;
  logic [15:2]  addr;
  logic         write;
  logic [31:0]  wdata;
  logic [3:0]   strb;

  logic         sel_register;
  logic         sel_cfg;
  logic         sel_state;
  logic         sel_burst;
  logic [3:0]   reg_index;
  logic         reg_mapped;
  logic         reg_read_only;
  logic [31:0]  reg_rdata;
  logic         reg_write;
  logic         window;
  logic         window_error;
  logic [1:0]   bank;
  logic [3:0]   bank_sel;
  logic [63:0]  window_word;
  logic [31:0]  window_half;

  logic         word_clk;
  logic [63:0]  word;
  logic         upper_half;
  logic [31:0]  new_half;
  logic [63:0]  new_word;

  logic         result_clk;
  logic         result_load;
  logic         unmapped;
  logic         reg_error;
  logic [31:0]  result_rdata;
  logic         result_err;

  logic         config_clk;
  logic         config_load;
  logic         write_ctrl;
  logic         write_cutoff;
  logic         write_capacity;
  logic         write_start;

  logic         drop_clk;
  logic         skip_clk;
  logic         map_clk;
  logic         clear_drop;
  logic         clear_skip;
  logic         clear_map;
  logic [15:0]  drop_count;
  logic [15:0]  skip_count;
  logic [15:0]  map_count;

  logic         granted_read;
  logic         granted_write;

  // Synchronize the request
  dba_sync u_sync_req (
    .clk (clk),
    .d   (req_async),
    .q   (req_sync)
  );

  // Start an access once the memories are cleared
  assign start_access = (phase == IDLE) & req_sync & init_done;

  dba_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (start_access),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    addr  <= req_addr[15:2];
    write <= req_write;
    wdata <= req_wdata;
    strb  <= req_strb;
  end

  // Decode the address
  assign sel_register = (addr[15:6] == 10'd0);
  assign sel_cfg      = (addr[15:13] == 3'b010);
  assign sel_state    = (addr[15:13] == 3'b011);
  assign sel_burst    = (addr[15:10] == 6'b100000);
  assign reg_index    = addr[5:2];
  assign reg_mapped   = sel_register & (reg_index <= REG_HEAP_COUNT);
  assign reg_read_only = (reg_index == REG_ID) | (reg_index == REG_HEAP_COUNT);
  assign window       = sel_cfg | sel_burst | (sel_state & ~write);
  assign window_error = sel_state & write;

  // Read a register
  always_comb begin
    case (reg_index)
      REG_ID:         reg_rdata = ID_VALUE;
      REG_CTRL:       reg_rdata = {20'd0, poll_shift, 6'd0, poll_enable, enable};
      REG_STATUS:     reg_rdata = {30'd0, heap_full, init_done};
      REG_CUTOFF:     reg_rdata = {15'd0, cutoff};
      REG_CAPACITY:   reg_rdata = {16'd0, capacity};
      REG_START:      reg_rdata = {16'd0, start};
      REG_DROP_COUNT: reg_rdata = {16'd0, drop_count};
      REG_SKIP_COUNT: reg_rdata = {16'd0, skip_count};
      REG_MAP_COUNT:  reg_rdata = {16'd0, map_count};
      REG_TIME:       reg_rdata = {20'd0, now};
      REG_HEAP_COUNT: reg_rdata = {22'd0, heap_count};
      default:        reg_rdata = 32'd0;
    endcase
  end

  // Step through the access
  // A request that falls before its access is done was abandoned by an APB
  // reset. The access is finished without an acknowledge, so that a new
  // request arriving meanwhile is not answered with the old result.
  assign finish  = ((phase == DECODE) & ~window)
                 | ((phase == CAPTURE) & ~write)
                 | (phase == WRITE);
  assign respond = req_sync & ~abandoned;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE:
        if (start_access)
          phase_next = DECODE;
      DECODE:
        if (window)
          phase_next = READ;
      READ:
        if (ma_gnt)
          phase_next = CAPTURE;
      CAPTURE:
        if (write)
          phase_next = WRITE;
      ACK:
        if (!req_sync)
          phase_next = IDLE;
      default:
        phase_next = phase;
    endcase
    if (finish)
      phase_next = respond ? ACK : IDLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= IDLE;
      ack       <= 1'b0;
      ma_req    <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      phase     <= phase_next;
      ack       <= (phase_next == ACK);
      ma_req    <= (phase_next == READ) | (phase_next == CAPTURE) | (phase_next == WRITE);
      abandoned <= (phase_next != IDLE) & (phase_next != ACK) & (abandoned | ~req_sync);
    end
  end

  // Access the window word
  assign bank     = addr[4:3];
  assign bank_sel = 4'b0001 << bank;

  always_comb begin
    if (sel_burst)
      window_word = {32'd0, bt_rdata};
    else if (sel_cfg)
      window_word = cfg_rdata[64*bank +: 64];
    else
      window_word = st_rdata[64*bank +: 64];
  end

  assign upper_half  = addr[2] & ~sel_burst;
  assign window_half = upper_half ? window_word[63:32] : window_word[31:0];

  // Merge the written bytes into the word read
  // The merged word is registered, so that the write to the macro starts
  // from a register and not from the address decode.
  always_comb begin
    for (int k = 0; k < 4; k++)
      new_half[8*k +: 8] = strb[k] ? wdata[8*k +: 8] : window_half[8*k +: 8];
  end

  assign new_word = upper_half ? {new_half, window_word[31:0]} : {window_word[63:32], new_half};

  dba_clock_gate u_gate_word (
    .clk       (clk),
    .enable    ((phase == CAPTURE) & write),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk)
    word <= new_word;

  assign granted_read  = ma_gnt & (phase == READ);
  assign granted_write = ma_gnt & (phase == WRITE);

  assign ma_cfg_ce    = ((granted_read | granted_write) & sel_cfg) ? bank_sel : 4'h0;
  assign ma_cfg_we    = (granted_write & sel_cfg) ? bank_sel : 4'h0;
  assign ma_cfg_addr  = {4{addr[12:5]}};
  assign ma_cfg_wdata = {4{word}};
  assign ma_st_ce     = (granted_read & sel_state) ? bank_sel : 4'h0;
  assign ma_st_we     = 4'h0;
  assign ma_st_addr   = {4{addr[12:5]}};
  assign ma_st_wdata  = '0;
  assign ma_bt_ce     = (granted_read | granted_write) & sel_burst;
  assign ma_bt_we     = granted_write & sel_burst;
  assign ma_bt_addr   = addr[9:2];
  assign ma_bt_wdata  = word[31:0];

  // Hold the result for the acknowledge
  assign unmapped     = ~(sel_register | sel_cfg | sel_state | sel_burst);
  assign reg_error    = sel_register & (~reg_mapped | (write & reg_read_only));
  assign result_err   = (phase == DECODE) & (unmapped | reg_error | window_error);

  always_comb begin
    if (phase == CAPTURE)
      result_rdata = window_half;
    else if ((phase == DECODE) && reg_mapped && !write)
      result_rdata = reg_rdata;
    else
      result_rdata = 32'd0;
  end

  // Mark an answer that a core reset has withdrawn
  // A reset that clears a raised ack leaves an error with nonzero data, which
  // no access returns. The APB side takes it as a withdrawn answer and
  // repeats the access, so that the access is made after the reset.
  assign result_load = finish | (~rst_n & ack);

  dba_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      ack_rdata <= 32'hFFFF_FFFF;
      ack_err   <= 1'b1;
    end else begin
      ack_rdata <= result_rdata;
      ack_err   <= result_err;
    end
  end

  // Write the core registers
  // STATUS takes a write without error and without effect
  assign reg_write      = (phase == DECODE) & write & reg_mapped;
  assign write_ctrl     = reg_write & (reg_index == REG_CTRL);
  assign write_cutoff   = reg_write & (reg_index == REG_CUTOFF);
  assign write_capacity = reg_write & (reg_index == REG_CAPACITY);
  assign write_start    = reg_write & (reg_index == REG_START);
  assign config_load    = ~rst_n | write_ctrl | write_cutoff | write_capacity | write_start;

  // Load the frame count from a TIME write
  always_ff @(posedge clk) begin
    if (!rst_n)
      time_load <= 1'b0;
    else
      time_load <= reg_write & (reg_index == REG_TIME);
  end

  always_ff @(posedge clk) begin
    time_value[7:0]  <= strb[0] ? wdata[7:0] : now[7:0];
    time_value[11:8] <= strb[1] ? wdata[11:8] : now[11:8];
  end

  dba_clock_gate u_gate_config (
    .clk       (clk),
    .enable    (config_load),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      poll_enable <= 1'b0;
      poll_shift  <= 4'd0;
      cutoff      <= 17'h0_0F00;
      capacity    <= 16'd0;
      start       <= 16'd0;
    end else begin
      if (write_ctrl && strb[0]) begin
        enable      <= wdata[0];
        poll_enable <= wdata[1];
      end
      if (write_ctrl && strb[1])
        poll_shift <= wdata[11:8];
      for (int k = 0; k < 3; k++) begin
        if (write_cutoff && strb[k])
          cutoff[8*k +: 8] <= wdata[8*k +: 8];
      end
      if (write_cutoff && strb[2])
        cutoff[16] <= wdata[16];
      for (int k = 0; k < 2; k++) begin
        if (write_capacity && strb[k])
          capacity[8*k +: 8] <= wdata[8*k +: 8];
        if (write_start && strb[k])
          start[8*k +: 8] <= wdata[8*k +: 8];
      end
    end
  end

  // Count events, cleared by any write
  assign clear_drop = reg_write & (reg_index == REG_DROP_COUNT);
  assign clear_skip = reg_write & (reg_index == REG_SKIP_COUNT);
  assign clear_map  = reg_write & (reg_index == REG_MAP_COUNT);

  dba_clock_gate u_gate_drop (
    .clk       (clk),
    .enable    (~rst_n | drop | clear_drop),
    .scan_en   (scan_en),
    .gated_clk (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (!rst_n)
      drop_count <= 16'd0;
    else if (clear_drop)
      drop_count <= {15'd0, drop};
    else if (drop_count != 16'hFFFF)
      drop_count <= drop_count + 16'd1;
  end

  dba_clock_gate u_gate_skip (
    .clk       (clk),
    .enable    (~rst_n | skip | clear_skip),
    .scan_en   (scan_en),
    .gated_clk (skip_clk)
  );

  always_ff @(posedge skip_clk) begin
    if (!rst_n)
      skip_count <= 16'd0;
    else if (clear_skip)
      skip_count <= {15'd0, skip};
    else if (skip_count != 16'hFFFF)
      skip_count <= skip_count + 16'd1;
  end

  dba_clock_gate u_gate_map (
    .clk       (clk),
    .enable    (~rst_n | map_built | clear_map),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n)
      map_count <= 16'd0;
    else if (clear_map)
      map_count <= {15'd0, map_built};
    else
      map_count <= map_count + 16'd1;
  end

endmodule
