// APB completer
module dba_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  output logic         req,
  output logic [15:0]  req_addr,
  output logic         req_write,
  output logic [31:0]  req_wdata,
  output logic [3:0]   req_strb,
  input  logic         ack_async,
  input  logic [31:0]  ack_rdata,
  input  logic         ack_err
);

  logic ack_sync;
  logic busy;
  logic setup;
  logic answered;
  logic replied;
  logic finish;
  logic withdrawn;
  logic complete;
  logic hold_clk;
  logic reply_clk;

  // Synchronize the acknowledge
  dba_sync u_sync_ack (
    .clk (clk),
    .d   (ack_async),
    .q   (ack_sync)
  );

  // Hold the access from its setup phase
  // An access phase with no transfer open also starts one. The reset
  // synchronizer still holds this side in reset for the first two edges after
  // presetn rises, and a setup phase sampled there is picked up this way.
  assign setup = psel & ~busy & ~(penable & pready);

  dba_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (setup),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_addr  <= paddr;
    req_write <= pwrite;
    req_wdata <= pwdata;
    req_strb  <= pstrb;
  end

  // Run the full handshake before the transfer completes
  // The transfer completes once the acknowledge has fallen again, so that
  // the next setup phase can raise req at once, and an APB reset just after
  // it cannot lose a write the requester has already issued. The answer is
  // taken as ack falls. A withdrawn answer (an error with nonzero data, left
  // by a core reset) repeats the access instead.
  assign answered  = req & ack_sync;
  assign finish    = replied & ~ack_sync;
  assign withdrawn = finish & ack_err & ack_rdata[0];
  assign complete  = finish & ~withdrawn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      req     <= 1'b0;
      replied <= 1'b0;
      pready  <= 1'b0;
    end else begin
      busy    <= (busy | setup) & ~complete;
      req     <= withdrawn | ((busy | setup) & ~replied & ~answered & (req | ~ack_sync));
      replied <= (replied & ack_sync) | answered;
      pready  <= complete;
    end
  end

  // Keep the core's answer for the completion
  dba_clock_gate u_gate_reply (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    prdata  <= ack_rdata;
    pslverr <= ack_err;
  end

endmodule
