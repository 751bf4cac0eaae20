// DBA grant scheduler
module dba_sched #(
  parameter int FLOP_LEVELS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rpt_valid,
  output logic        rpt_ready,
  input  logic [47:0] rpt_data,
  input  logic        frame_sync,
  output logic        map_valid,
  input  logic        map_ready,
  output logic [63:0] map_data,
  output logic        map_last,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         core_rst_n;
  logic         apb_rst_n;
  logic         init_done;
  logic         mem_init_done;
  logic         heap_init_done;

  logic [11:0]  now;
  logic         sweep_start;
  logic         sweep_busy;
  logic         intake_hold;
  logic         cutoff_passed;
  logic         intake_idle;
  logic         buffer_free;
  logic         map_start;
  logic         map_busy;
  logic         skip;
  logic         drop;
  logic         map_built;

  logic         enable;
  logic         poll_enable;
  logic [3:0]   poll_shift;
  logic [16:0]  cutoff;
  logic [15:0]  capacity;
  logic [15:0]  start;
  logic         time_load;
  logic [11:0]  time_value;

  logic         rpt_ready_out;
  logic         intake_valid;
  logic [27:0]  intake_entry;
  logic         intake_ready;
  logic         sweep_valid;
  logic [27:0]  sweep_entry;
  logic         sweep_ready;
  logic         split_valid;
  logic [1:0]   split_op;
  logic [27:0]  split_entry;
  logic         split_ready;
  logic         pop_valid;
  logic [27:0]  pop_entry;
  logic [9:0]   heap_count;
  logic         heap_full;

  logic         alloc_valid;
  logic [63:0]  alloc_data;
  logic         map_close;
  logic         map_valid_out;

  logic [255:0] cfg_rdata;
  logic [255:0] st_rdata;
  logic [31:0]  bt_rdata;
  logic         mp_req;
  logic         mp_gnt;
  logic [3:0]   mp_cfg_ce;
  logic [3:0]   mp_cfg_we;
  logic [31:0]  mp_cfg_addr;
  logic [255:0] mp_cfg_wdata;
  logic [3:0]   mp_st_ce;
  logic [3:0]   mp_st_we;
  logic [31:0]  mp_st_addr;
  logic [255:0] mp_st_wdata;
  logic         mp_bt_ce;
  logic         mp_bt_we;
  logic [7:0]   mp_bt_addr;
  logic [31:0]  mp_bt_wdata;
  logic         ms_req;
  logic         ms_gnt;
  logic [3:0]   ms_cfg_ce;
  logic [3:0]   ms_cfg_we;
  logic [31:0]  ms_cfg_addr;
  logic [255:0] ms_cfg_wdata;
  logic [3:0]   ms_st_ce;
  logic [3:0]   ms_st_we;
  logic [31:0]  ms_st_addr;
  logic [255:0] ms_st_wdata;
  logic         ms_bt_ce;
  logic         ms_bt_we;
  logic [7:0]   ms_bt_addr;
  logic [31:0]  ms_bt_wdata;
  logic         ma_req;
  logic         ma_gnt;
  logic [3:0]   ma_cfg_ce;
  logic [3:0]   ma_cfg_we;
  logic [31:0]  ma_cfg_addr;
  logic [255:0] ma_cfg_wdata;
  logic [3:0]   ma_st_ce;
  logic [3:0]   ma_st_we;
  logic [31:0]  ma_st_addr;
  logic [255:0] ma_st_wdata;
  logic         ma_bt_ce;
  logic         ma_bt_we;
  logic [7:0]   ma_bt_addr;
  logic [31:0]  ma_bt_wdata;
  logic         mi_req;
  logic         mi_gnt;
  logic [3:0]   mi_cfg_ce;
  logic [3:0]   mi_cfg_we;
  logic [31:0]  mi_cfg_addr;
  logic [255:0] mi_cfg_wdata;
  logic [3:0]   mi_st_ce;
  logic [3:0]   mi_st_we;
  logic [31:0]  mi_st_addr;
  logic [255:0] mi_st_wdata;
  logic         mi_bt_ce;
  logic         mi_bt_we;
  logic [7:0]   mi_bt_addr;
  logic [31:0]  mi_bt_wdata;

  logic         req;
  logic [15:0]  req_addr;
  logic         req_write;
  logic [31:0]  req_wdata;
  logic [3:0]   req_strb;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_err;
  logic         apb_pready_out;

  // Synchronize the resets
  dba_reset_sync u_rst_core (
    .clk          (clk),
    .rst_async_n  (rst_n),
    .test_mode    (test_mode),
    .rst_sync_n   (core_rst_n)
  );

  dba_reset_sync u_rst_apb (
    .clk          (pclk),
    .rst_async_n  (presetn),
    .test_mode    (test_mode),
    .rst_sync_n   (apb_rst_n)
  );

  // Start the units once both clears are done
  assign init_done = mem_init_done & heap_init_done;

  // Frame timer
  dba_frame u_frame (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .frame_sync    (frame_sync),
    .enable        (enable),
    .cutoff        (cutoff),
    .time_load     (time_load),
    .time_value    (time_value),
    .now           (now),
    .sweep_start   (sweep_start),
    .sweep_busy    (sweep_busy),
    .intake_hold   (intake_hold),
    .cutoff_passed (cutoff_passed),
    .intake_idle   (intake_idle),
    .buffer_free   (buffer_free),
    .map_start     (map_start),
    .map_busy      (map_busy),
    .skip          (skip),
    .init_done     (init_done)
  );

  // Report intake
  dba_intake u_intake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready_out),
    .rpt_data      (rpt_data),
    .intake_hold   (intake_hold),
    .cutoff_passed (cutoff_passed),
    .now           (now),
    .init_done     (init_done),
    .intake_idle   (intake_idle),
    .drop          (drop),
    .mi_req        (mi_req),
    .mi_gnt        (mi_gnt),
    .mi_cfg_ce     (mi_cfg_ce),
    .mi_cfg_we     (mi_cfg_we),
    .mi_cfg_addr   (mi_cfg_addr),
    .mi_cfg_wdata  (mi_cfg_wdata),
    .mi_st_ce      (mi_st_ce),
    .mi_st_we      (mi_st_we),
    .mi_st_addr    (mi_st_addr),
    .mi_st_wdata   (mi_st_wdata),
    .mi_bt_ce      (mi_bt_ce),
    .mi_bt_we      (mi_bt_we),
    .mi_bt_addr    (mi_bt_addr),
    .mi_bt_wdata   (mi_bt_wdata),
    .cfg_rdata     (cfg_rdata),
    .st_rdata      (st_rdata),
    .heap_valid    (intake_valid),
    .heap_entry    (intake_entry),
    .heap_ready    (intake_ready),
    .heap_full     (heap_full)
  );

  // Credit sweep
  dba_credit u_credit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sweep_start  (sweep_start),
    .sweep_busy   (sweep_busy),
    .enable       (enable),
    .poll_enable  (poll_enable),
    .poll_shift   (poll_shift),
    .now          (now),
    .ms_req       (ms_req),
    .ms_gnt       (ms_gnt),
    .ms_cfg_ce    (ms_cfg_ce),
    .ms_cfg_we    (ms_cfg_we),
    .ms_cfg_addr  (ms_cfg_addr),
    .ms_cfg_wdata (ms_cfg_wdata),
    .ms_st_ce     (ms_st_ce),
    .ms_st_we     (ms_st_we),
    .ms_st_addr   (ms_st_addr),
    .ms_st_wdata  (ms_st_wdata),
    .ms_bt_ce     (ms_bt_ce),
    .ms_bt_we     (ms_bt_we),
    .ms_bt_addr   (ms_bt_addr),
    .ms_bt_wdata  (ms_bt_wdata),
    .cfg_rdata    (cfg_rdata),
    .st_rdata     (st_rdata),
    .heap_valid   (sweep_valid),
    .heap_entry   (sweep_entry),
    .heap_ready   (sweep_ready),
    .heap_full    (heap_full)
  );

  // Deadline heap
  dba_heap #(
    .FLOP_LEVELS (FLOP_LEVELS)
  ) u_heap (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .split_valid  (split_valid),
    .split_op     (split_op),
    .split_entry  (split_entry),
    .split_ready  (split_ready),
    .intake_valid (intake_valid),
    .intake_entry (intake_entry),
    .intake_ready (intake_ready),
    .sweep_valid  (sweep_valid),
    .sweep_entry  (sweep_entry),
    .sweep_ready  (sweep_ready),
    .insert_block (map_busy),
    .pop_valid    (pop_valid),
    .pop_entry    (pop_entry),
    .count        (heap_count),
    .full         (heap_full),
    .init_done    (heap_init_done)
  );

  // Grant splitter
  dba_split u_split (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .map_start    (map_start),
    .map_busy     (map_busy),
    .now          (now),
    .capacity     (capacity),
    .start        (start),
    .heap_valid   (split_valid),
    .heap_op      (split_op),
    .heap_entry   (split_entry),
    .heap_ready   (split_ready),
    .pop_valid    (pop_valid),
    .pop_entry    (pop_entry),
    .heap_count   (heap_count),
    .mp_req       (mp_req),
    .mp_gnt       (mp_gnt),
    .mp_cfg_ce    (mp_cfg_ce),
    .mp_cfg_we    (mp_cfg_we),
    .mp_cfg_addr  (mp_cfg_addr),
    .mp_cfg_wdata (mp_cfg_wdata),
    .mp_st_ce     (mp_st_ce),
    .mp_st_we     (mp_st_we),
    .mp_st_addr   (mp_st_addr),
    .mp_st_wdata  (mp_st_wdata),
    .mp_bt_ce     (mp_bt_ce),
    .mp_bt_we     (mp_bt_we),
    .mp_bt_addr   (mp_bt_addr),
    .mp_bt_wdata  (mp_bt_wdata),
    .cfg_rdata    (cfg_rdata),
    .st_rdata     (st_rdata),
    .bt_rdata     (bt_rdata),
    .alloc_valid  (alloc_valid),
    .alloc_data   (alloc_data),
    .map_close    (map_close)
  );

  // Map builder
  dba_map u_map (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .alloc_valid  (alloc_valid),
    .alloc_data   (alloc_data),
    .map_close    (map_close),
    .buffer_free  (buffer_free),
    .map_built    (map_built),
    .map_valid    (map_valid_out),
    .map_ready    (map_ready),
    .map_data     (map_data),
    .map_last     (map_last)
  );

  // T-CONT memories
  dba_tcont_mem u_mem (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .mp_req       (mp_req),
    .mp_gnt       (mp_gnt),
    .mp_cfg_ce    (mp_cfg_ce),
    .mp_cfg_we    (mp_cfg_we),
    .mp_cfg_addr  (mp_cfg_addr),
    .mp_cfg_wdata (mp_cfg_wdata),
    .mp_st_ce     (mp_st_ce),
    .mp_st_we     (mp_st_we),
    .mp_st_addr   (mp_st_addr),
    .mp_st_wdata  (mp_st_wdata),
    .mp_bt_ce     (mp_bt_ce),
    .mp_bt_we     (mp_bt_we),
    .mp_bt_addr   (mp_bt_addr),
    .mp_bt_wdata  (mp_bt_wdata),
    .ms_req       (ms_req),
    .ms_gnt       (ms_gnt),
    .ms_cfg_ce    (ms_cfg_ce),
    .ms_cfg_we    (ms_cfg_we),
    .ms_cfg_addr  (ms_cfg_addr),
    .ms_cfg_wdata (ms_cfg_wdata),
    .ms_st_ce     (ms_st_ce),
    .ms_st_we     (ms_st_we),
    .ms_st_addr   (ms_st_addr),
    .ms_st_wdata  (ms_st_wdata),
    .ms_bt_ce     (ms_bt_ce),
    .ms_bt_we     (ms_bt_we),
    .ms_bt_addr   (ms_bt_addr),
    .ms_bt_wdata  (ms_bt_wdata),
    .ma_req       (ma_req),
    .ma_gnt       (ma_gnt),
    .ma_cfg_ce    (ma_cfg_ce),
    .ma_cfg_we    (ma_cfg_we),
    .ma_cfg_addr  (ma_cfg_addr),
    .ma_cfg_wdata (ma_cfg_wdata),
    .ma_st_ce     (ma_st_ce),
    .ma_st_we     (ma_st_we),
    .ma_st_addr   (ma_st_addr),
    .ma_st_wdata  (ma_st_wdata),
    .ma_bt_ce     (ma_bt_ce),
    .ma_bt_we     (ma_bt_we),
    .ma_bt_addr   (ma_bt_addr),
    .ma_bt_wdata  (ma_bt_wdata),
    .mi_req       (mi_req),
    .mi_gnt       (mi_gnt),
    .mi_cfg_ce    (mi_cfg_ce),
    .mi_cfg_we    (mi_cfg_we),
    .mi_cfg_addr  (mi_cfg_addr),
    .mi_cfg_wdata (mi_cfg_wdata),
    .mi_st_ce     (mi_st_ce),
    .mi_st_we     (mi_st_we),
    .mi_st_addr   (mi_st_addr),
    .mi_st_wdata  (mi_st_wdata),
    .mi_bt_ce     (mi_bt_ce),
    .mi_bt_we     (mi_bt_we),
    .mi_bt_addr   (mi_bt_addr),
    .mi_bt_wdata  (mi_bt_wdata),
    .cfg_rdata    (cfg_rdata),
    .st_rdata     (st_rdata),
    .bt_rdata     (bt_rdata),
    .init_done    (mem_init_done)
  );

  // APB side of the registers
  dba_regs u_regs (
    .clk          (pclk),
    .rst_n        (apb_rst_n),
    .scan_en      (scan_en),
    .paddr        (apb_paddr),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .pwdata       (apb_pwdata),
    .pstrb        (apb_pstrb),
    .pprot        (apb_pprot),
    .prdata       (apb_prdata),
    .pready       (apb_pready_out),
    .pslverr      (apb_pslverr),
    .req          (req),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .req_strb     (req_strb),
    .ack_async    (ack),
    .ack_rdata    (ack_rdata),
    .ack_err      (ack_err)
  );

  // Core side of the registers
  dba_regs_core u_regs_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_async    (req),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .req_strb     (req_strb),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_err      (ack_err),
    .enable       (enable),
    .poll_enable  (poll_enable),
    .poll_shift   (poll_shift),
    .cutoff       (cutoff),
    .capacity     (capacity),
    .start        (start),
    .time_load    (time_load),
    .time_value   (time_value),
    .drop         (drop),
    .skip         (skip),
    .map_built    (map_built),
    .now          (now),
    .heap_count   (heap_count),
    .heap_full    (heap_full),
    .init_done    (init_done),
    .ma_req       (ma_req),
    .ma_gnt       (ma_gnt),
    .ma_cfg_ce    (ma_cfg_ce),
    .ma_cfg_we    (ma_cfg_we),
    .ma_cfg_addr  (ma_cfg_addr),
    .ma_cfg_wdata (ma_cfg_wdata),
    .ma_st_ce     (ma_st_ce),
    .ma_st_we     (ma_st_we),
    .ma_st_addr   (ma_st_addr),
    .ma_st_wdata  (ma_st_wdata),
    .ma_bt_ce     (ma_bt_ce),
    .ma_bt_we     (ma_bt_we),
    .ma_bt_addr   (ma_bt_addr),
    .ma_bt_wdata  (ma_bt_wdata),
    .cfg_rdata    (cfg_rdata),
    .st_rdata     (st_rdata),
    .bt_rdata     (bt_rdata)
  );

  // Block transfers while a domain is in reset
  assign rpt_ready  = rpt_ready_out & core_rst_n;
  assign map_valid  = map_valid_out & core_rst_n;
  assign apb_pready = apb_pready_out & apb_rst_n;

  // Scan chains are connected by the layout flow
  assign scan_out = 8'd0;

endmodule
