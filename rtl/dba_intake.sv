// Report intake
module dba_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rpt_valid,
  output logic         rpt_ready,
  input  logic [47:0]  rpt_data,

  input  logic         intake_hold,
  input  logic         cutoff_passed,
  input  logic [11:0]  now,
  input  logic         init_done,
  output logic         intake_idle,
  output logic         drop,

  output logic         mi_req,
  input  logic         mi_gnt,
  output logic [3:0]   mi_cfg_ce,
  output logic [3:0]   mi_cfg_we,
  output logic [31:0]  mi_cfg_addr,
  output logic [255:0] mi_cfg_wdata,
  output logic [3:0]   mi_st_ce,
  output logic [3:0]   mi_st_we,
  output logic [31:0]  mi_st_addr,
  output logic [255:0] mi_st_wdata,
  output logic         mi_bt_ce,
  output logic         mi_bt_we,
  output logic [7:0]   mi_bt_addr,
  output logic [31:0]  mi_bt_wdata,
  input  logic [255:0] cfg_rdata,
  input  logic [255:0] st_rdata,

  output logic         heap_valid,
  output logic [27:0]  heap_entry,
  input  logic         heap_ready,
  input  logic         heap_full
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    CAPTURE,
    SUBTRACT,
    UPDATE,
    WRITE
  } phase_t;

  phase_t       phase;
  phase_t       phase_next;
  logic         ready_q;
  logic         accept;
  logic         index_valid;
  logic         insert_next;
  logic         idle_next;
  logic         in_report;

  logic         report_clk;
  logic [9:0]   index;
  logic [31:0]  bytes;
  logic [1:0]   bank;

  logic         capture_clk;
  logic [63:0]  cfg_word;
  logic [63:0]  st_word;
  logic [15:0]  words_round;
  logic         words_over;
  logic         enabled;
  logic [8:0]   budget;
  logic [14:0]  words;
  logic         queued;
  logic [11:0]  deadline;
  logic [11:0]  credit;
  logic [11:0]  inflight_odd;
  logic [11:0]  inflight_even;

  logic         update_clk;
  logic         subtract_clk;
  logic [12:0]  live;
  logic [15:0]  excess;
  logic         excess_pos;
  logic [13:0]  backlog_next;
  logic         insert_now;
  logic [11:0]  deadline_next;
  logic [13:0]  backlog_new;
  logic         inserted;
  logic [11:0]  deadline_new;
  logic [63:0]  st_new;
  logic [3:0]   bank_sel;
  logic         granted_read;
  logic         granted_write;

  // Take a report while ready and not held
  // The hold is applied after the ready register, so that rpt_ready falls at
  // the edge where intake_hold rises and the report taken at the frame_sync
  // or cutoff edge is the last one before the sweep or the map.
  assign rpt_ready   = ready_q & ~intake_hold;
  assign accept      = rpt_valid & rpt_ready;
  assign index_valid = ~|rpt_data[47:42];

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE:
        if (accept && index_valid)
          phase_next = REQUEST;
      REQUEST:
        if (mi_gnt)
          phase_next = CAPTURE;
      CAPTURE:
        phase_next = SUBTRACT;
      SUBTRACT:
        phase_next = UPDATE;
      UPDATE:
        phase_next = WRITE;
      default:
        phase_next = IDLE;
    endcase
  end

  // Track the state of the report and its insert
  // Only accept depends on the report port, so the port's late arrival stays
  // out of the phase decode.
  assign insert_next = (heap_valid & ~heap_ready) | (phase == WRITE & inserted);
  assign idle_next   = ~in_report & ~insert_next;
  assign in_report   = (phase != IDLE) & (phase != WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= IDLE;
      ready_q     <= 1'b0;
      intake_idle <= 1'b1;
      drop        <= 1'b0;
      mi_req      <= 1'b0;
      heap_valid  <= 1'b0;
    end else begin
      phase       <= phase_next;
      ready_q     <= init_done & idle_next & ~accept;
      intake_idle <= ~in_report & (~insert_next | heap_full) & ~accept;
      drop        <= accept & ~index_valid;
      mi_req      <= in_report | (accept & index_valid);
      heap_valid  <= insert_next;
    end
  end

  // Capture the report
  dba_clock_gate u_gate_report (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  always_ff @(posedge report_clk) begin
    index <= rpt_data[41:32];
    bytes <= rpt_data[31:0];
  end

  assign bank = index[1:0];

  // Round bytes up to words
  // Words above 32,767 exceed the largest backlog plus the largest live
  // in-flight total, so a 15-bit clamp keeps the result exact.
  assign words_round = {1'b0, bytes[16:2]} + {15'd0, |bytes[1:0]};
  assign words_over  = |bytes[31:17] | words_round[15];

  // Select the T-CONT's bank
  assign cfg_word = cfg_rdata[64*bank +: 64];
  assign st_word  = st_rdata[64*bank +: 64];

  // Capture configuration and state
  dba_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (phase == CAPTURE),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    enabled       <= cfg_word[63];
    budget        <= cfg_word[40:32];
    words         <= words_over ? 15'h7FFF : words_round[14:0];
    queued        <= st_word[63];
    deadline      <= st_word[62:51];
    credit        <= st_word[36:25];
    inflight_odd  <= st_word[24:13];
    inflight_even <= st_word[12:1];
  end

  // Subtract the live in-flight total
  always_comb begin
    if (cutoff_passed)
      live = {1'b0, inflight_odd} + {1'b0, inflight_even};
    else if (now[0])
      live = {1'b0, inflight_even};
    else
      live = {1'b0, inflight_odd};
  end

  dba_clock_gate u_gate_subtract (
    .clk       (clk),
    .enable    (phase == SUBTRACT),
    .scan_en   (scan_en),
    .gated_clk (subtract_clk)
  );

  always_ff @(posedge subtract_clk)
    excess <= {1'b0, words} - {3'd0, live};

  // Clamp the backlog and decide the insert
  assign excess_pos = ~excess[15] & (|excess[14:0]);

  always_comb begin
    if (excess[15])
      backlog_next = 14'd0;
    else if (excess[14])
      backlog_next = 14'h3FFF;
    else
      backlog_next = excess[13:0];
  end

  assign insert_now    = enabled & ~queued & excess_pos & (|credit);
  assign deadline_next = now + {3'd0, budget};

  // Hold the new fields for the write
  dba_clock_gate u_gate_update (
    .clk       (clk),
    .enable    (phase == UPDATE),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    backlog_new  <= backlog_next;
    inserted     <= insert_now;
    deadline_new <= deadline_next;
  end

  assign st_new = {queued | inserted,
                   inserted ? deadline_new : deadline,
                   backlog_new,
                   credit,
                   inflight_odd,
                   inflight_even,
                   1'b0};

  // Drive the memory bundle
  assign bank_sel      = 4'b0001 << bank;
  assign granted_read  = mi_gnt & (phase == REQUEST);
  assign granted_write = mi_gnt & (phase == WRITE);

  assign mi_cfg_ce    = granted_read ? bank_sel : 4'b0000;
  assign mi_cfg_we    = 4'b0000;
  assign mi_cfg_addr  = {4{index[9:2]}};
  assign mi_cfg_wdata = '0;
  assign mi_st_ce     = (granted_read | granted_write) ? bank_sel : 4'b0000;
  assign mi_st_we     = granted_write ? bank_sel : 4'b0000;
  assign mi_st_addr   = {4{index[9:2]}};
  assign mi_st_wdata  = {4{st_new}};
  assign mi_bt_ce     = 1'b0;
  assign mi_bt_we     = 1'b0;
  assign mi_bt_addr   = 8'd0;
  assign mi_bt_wdata  = 32'd0;

  // Offer the insert until the heap takes it
  assign heap_entry = {deadline_new, index, 6'b000001};

endmodule
