// Reset check from unknown state
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_PCLK_CYCLES = 6;
  localparam int SETTLE_EDGES = 3;
  localparam int INIT_CYCLES_MIN = 256;
  localparam int INIT_CYCLES_MAX = 600;
  localparam int APB_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 8;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Inputs, all at defined values
  logic rpt_valid = 1'b0;
  logic [47:0] rpt_data = '0;
  logic frame_sync = 1'b0;
  logic map_ready = 1'b1;
  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  // Outputs
  logic rpt_ready;
  logic map_valid;
  logic [63:0] map_data;
  logic map_last;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  dba_sched dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .frame_sync  (frame_sync),
    .map_valid   (map_valid),
    .map_ready   (map_ready),
    .map_data    (map_data),
    .map_last    (map_last),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  int failures = 0;
  int reports = 0;
  int clk_edges = 0;
  int pclk_edges = 0;
  int clk_checks = 0;
  int pclk_checks = 0;
  int release_cycle = -1;
  int ready_cycle = -1;
  bit core_released = 1'b0;
  bit judge_scan_out = 1'b1;
  bit access_open = 1'b0;

  // Record a finding, printing the first few
  function automatic void finding(string text);
    failures++;
    if (reports < REPORT_LIMIT) begin
      $display("XCHECK FAIL %s", text);
    end
    reports++;
  endfunction

  // Check the records of the heap's flip-flop levels, on the RTL only: each
  // must hold its level's empty record once reset has reached it
  event check_heap;
  int heap_checks = 0;
`ifdef XCHECK_HEAP_LEVELS
  for (genvar level = 1; level < `XCHECK_HEAP_LEVELS; level++) begin : g_heap_level
    for (genvar index = 0; index < 2 ** level; index++) begin : g_heap_node
      always @(check_heap) begin
        heap_checks++;
        if (dut.u_heap.g_level[level].g_store.u_level.g_node[index].record
            !== dut.u_heap.g_level[level].g_store.u_level.EMPTY_RECORD) begin
          finding($sformatf("heap level %0d node %0d record %h, not empty after reset", level, index,
                            dut.u_heap.g_level[level].g_store.u_level.g_node[index].record));
        end
      end
    end
  end
`endif

  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  // Check the clk side between edges, once the reset has reached the registers
  always @(negedge clk) begin
    if (clk_edges >= SETTLE_EDGES) begin
      clk_checks++;
      if ($isunknown(rpt_ready)) begin
        finding($sformatf("rpt_ready unknown at clk edge %0d", clk_edges));
      end
      if ($isunknown(map_valid)) begin
        finding($sformatf("map_valid unknown at clk edge %0d", clk_edges));
      end else if (map_valid) begin
        finding($sformatf("map_valid high at clk edge %0d with no frame", clk_edges));
        if ($isunknown(map_last)) begin
          finding($sformatf("map_last unknown with map_valid at clk edge %0d", clk_edges));
        end
      end
      if (judge_scan_out && $isunknown(scan_out)) begin
        finding($sformatf("scan_out %b unknown at clk edge %0d", scan_out, clk_edges));
      end

      // Hold off reports through reset and the memory clear
      if (!core_released || clk_edges - release_cycle < INIT_CYCLES_MIN) begin
        if (rpt_ready === 1'b1) begin
          finding($sformatf("rpt_ready high at clk edge %0d, before the memories are cleared", clk_edges));
        end
      end else if (rpt_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = clk_edges;
        $display("xcheck: rpt_ready rose %0d clk cycles after rst_n", ready_cycle - release_cycle);
      end
    end
  end

  // Check the APB side between edges
  always @(negedge pclk) begin
    if (pclk_edges >= SETTLE_EDGES) begin
      pclk_checks++;
      if ($isunknown(apb_pready)) begin
        finding($sformatf("apb_pready unknown at pclk edge %0d", pclk_edges));
      end else if (apb_pready) begin
        if (!access_open) begin
          finding($sformatf("apb_pready high at pclk edge %0d with no access", pclk_edges));
        end
        if ($isunknown(apb_pslverr)) begin
          finding($sformatf("apb_pslverr unknown with apb_pready at pclk edge %0d", pclk_edges));
        end
      end
    end
  end

  // Read a register and check that the answer is known
  task automatic apb_read(input bit [15:0] addr, output logic [31:0] data, output logic error);
    int waited;
    @(negedge pclk);
    apb_paddr = addr;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    access_open = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        finding($sformatf("no apb_pready in %0d pclk cycles for address 0x%04h", APB_TIMEOUT, addr));
        break;
      end
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    access_open = 1'b0;
  endtask

  // Hold both resets with the clocks running, release, wait for the memory clear
  initial begin
    logic [31:0] status;
    logic error;

    // Leave scan_out alone where the chains are stitched. Each chain ends on a
    // functional register, which need not be reset.
    if ($test$plusargs("scan_chains")) begin
      judge_scan_out = 1'b0;
      $display("xcheck: scan_out not judged, the netlist's chains end on registers without reset");
    end
    $display("xcheck: holding rst_n and presetn low for %0d pclk cycles from unknown state", RESET_PCLK_CYCLES);
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge clk);
    $display("xcheck: %0d clk and %0d pclk edges in reset, %0d and %0d checks", clk_edges, pclk_edges,
             clk_checks, pclk_checks);
    -> check_heap;
    #0;
`ifdef XCHECK_HEAP_LEVELS
    $display("xcheck: %0d heap records of the flip-flop levels checked in reset", heap_checks);
`endif
    rst_n = 1'b1;
    release_cycle = clk_edges;
    core_released = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    $display("xcheck: resets released");

    while (ready_cycle < 0 && clk_edges - release_cycle < INIT_CYCLES_MAX) begin
      @(negedge clk);
    end
    if (ready_cycle < 0) begin
      finding($sformatf("rpt_ready still low %0d clk cycles after rst_n rose", INIT_CYCLES_MAX));
    end

    // Read STATUS through the crossing
    apb_read(ADDR_STATUS, status, error);
    $display("xcheck: STATUS read 0x%08h, pslverr %b", status, error);
    if ($isunknown(status) || $isunknown(error)) begin
      finding($sformatf("STATUS read unknown: 0x%08h, pslverr %b", status, error));
    end else if (status[0] !== 1'b1 || error !== 1'b0) begin
      finding($sformatf("STATUS read 0x%08h with pslverr %b, expected INIT_DONE and no error", status, error));
    end
    repeat (20) @(negedge clk);

    $display("xcheck: %0d clk and %0d pclk checks of the control outputs", clk_checks, pclk_checks);
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL %0d findings", failures);
    $fatal(1);
  end

endmodule
