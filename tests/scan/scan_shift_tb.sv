// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int TAIL = 64;
  localparam int PROGRESS_CYCLES = 500;

  // Clocks and controls
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  // Unknown until the shift starts, so that the first known bit at scan_out
  // marks the chain's length
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  // Functional ports, held at rest
  logic rpt_ready;
  logic map_valid;
  logic [63:0] map_data;
  logic map_last;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  dba_sched dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .rpt_valid   (1'b0),
    .rpt_ready   (rpt_ready),
    .rpt_data    (48'd0),
    .frame_sync  (1'b0),
    .map_valid   (map_valid),
    .map_ready   (1'b0),
    .map_data    (map_data),
    .map_last    (map_last),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_paddr   (16'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks at the tester's period, in phase
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  int length [CHAINS];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int cycles;
  int failures;

  // Give the bit shifted in at a cycle: a walking 1 over the chain's length,
  // then an alternating sequence. The 1 sits at a different place in each
  // chain, so that a swapped or shortened chain moves it.
  function automatic logic pattern(int chain, int index);
    if (index < length[chain]) begin
      return index == chain + 3;
    end
    return ((index + chain) % 2) == 1;
  endfunction

  function automatic int pattern_length(int chain);
    return 2 * length[chain] + TAIL;
  endfunction

  // Read the chain lengths, then shift
  initial begin
    string name;
    int longest;
    logic expected;
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 8) begin
        $display("SCAN FAIL no length for chain %0d (+chain%0d=N)", chain, chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      first_known[chain] = -1;
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    cycles = 3 * longest + TAIL;
    $display("scan: %0d chains, longest %0d flip-flops, %0d shift cycles at %.1f ns",
             CHAINS, longest, cycles, PERIOD_NS);

    // Sample each output and drive each input between rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= length[chain] && cycle < length[chain] + pattern_length(chain)) begin
          expected = pattern(chain, cycle - length[chain]) ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < pattern_length(chain) ? pattern(chain, cycle) : 1'b0;
      end
      if (cycle > 0 && cycle % PROGRESS_CYCLES == 0) begin
        $display("scan: %0d of %0d cycles", cycle, cycles);
      end
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] != length[chain]) begin
        $display("SCAN FAIL chain %0d: scan_out known from cycle %0d, the chain has %0d flip-flops",
                 chain, first_known[chain], length[chain]);
        failures++;
      end
      if (mismatches[chain] > 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong", chain, mismatches[chain], checked[chain]);
        failures++;
      end else begin
        $display("scan: chain %0d, %0d flip-flops, %s, %0d bits out as shifted in",
                 chain, length[chain], length[chain][0] ? "inverting" : "not inverting", checked[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
      $finish;
    end
    $display("SCAN FAIL %0d findings", failures);
    $fatal(1);
  end

endmodule
