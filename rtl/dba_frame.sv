// Frame timer
module dba_frame (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_sync,
  input  logic        enable,
  input  logic [16:0] cutoff,
  input  logic        time_load,
  input  logic [11:0] time_value,
  output logic [11:0] now,

  output logic        sweep_start,
  input  logic        sweep_busy,

  output logic        intake_hold,
  output logic        cutoff_passed,
  input  logic        intake_idle,

  input  logic        buffer_free,
  output logic        map_start,
  input  logic        map_busy,
  output logic        skip,

  input  logic        init_done
);

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    BUILD
  } stage_t;

  stage_t       stage;
  stage_t       stage_next;
  logic         frame_edge;

  // Cutoff timing
  logic         armed;
  logic [16:0]  elapsed;
  logic         cutoff_hit;
  logic         cutoff_take;

  // Sweep tracking
  logic         sweep_owed;
  logic         sweep_owed_next;
  logic         sweep_running;
  logic         sweep_running_next;
  logic         sweep_launch;
  logic         sweep_quiet;

  // Map decision
  logic         decide;
  logic         build_end;

  assign frame_edge = frame_sync & init_done;

  // Count frames
  always_ff @(posedge clk) begin
    if (!rst_n)
      now <= 12'd0;
    else if (time_load)
      now <= time_value;
    else if (frame_edge)
      now <= now + 12'd1;
  end

  // Count cycles from the frame_sync edge to the cutoff edge
  // The count is 1 in the cycle after the frame_sync edge, so the cutoff
  // registers act at the edge that ends the cycle where it equals cutoff.
  assign cutoff_hit  = armed & ~frame_edge & (elapsed >= cutoff) & (stage == IDLE);
  assign cutoff_take = cutoff_hit & enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed   <= 1'b0;
      elapsed <= 17'd0;
    end else if (frame_edge) begin
      armed   <= 1'b1;
      elapsed <= 17'd1;
    end else if (cutoff_hit) begin
      armed <= 1'b0;
    end else if (armed && elapsed != 17'h1FFFF) begin
      elapsed <= elapsed + 17'd1;
    end
  end

  // Start the sweep after frame_sync once no map holds the memories
  assign sweep_launch = sweep_owed & ~map_busy & (stage != BUILD);

  always_comb begin
    sweep_owed_next = sweep_owed;
    if (sweep_launch)
      sweep_owed_next = 1'b0;
    if (frame_edge)
      sweep_owed_next = 1'b1;
  end

  // Track the sweep until sweep_busy falls
  // The sweep raises sweep_busy in the cycle after sweep_start, so the pulse
  // itself counts as running.
  always_comb begin
    sweep_running_next = sweep_running;
    if (sweep_start)
      sweep_running_next = 1'b1;
    else if (!sweep_busy)
      sweep_running_next = 1'b0;
  end

  assign sweep_quiet = ~sweep_owed & ~sweep_start & ~sweep_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_owed    <= 1'b0;
      sweep_running <= 1'b0;
      sweep_start   <= 1'b0;
    end else begin
      sweep_owed    <= sweep_owed_next;
      sweep_running <= sweep_running_next;
      sweep_start   <= sweep_launch;
    end
  end

  // Build a map or skip once the sweep has ended and intake is idle
  assign decide    = (stage == DECIDE) & sweep_quiet & intake_idle;
  assign build_end = (stage == BUILD) & ~map_start & ~map_busy;

  always_comb begin
    stage_next = stage;
    case (stage)
      IDLE:
        if (cutoff_take)
          stage_next = DECIDE;
      DECIDE:
        if (decide)
          stage_next = buffer_free ? BUILD : IDLE;
      BUILD:
        if (build_end)
          stage_next = IDLE;
      default:
        stage_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage         <= IDLE;
      map_start     <= 1'b0;
      skip          <= 1'b0;
      cutoff_passed <= 1'b0;
      intake_hold   <= 1'b0;
    end else begin
      stage     <= stage_next;
      map_start <= decide & buffer_free;
      skip      <= decide & ~buffer_free;
      if (frame_edge)
        cutoff_passed <= 1'b0;
      else if (cutoff_take)
        cutoff_passed <= 1'b1;
      intake_hold <= sweep_owed_next | sweep_launch | sweep_running_next | (stage_next != IDLE);
    end
  end

  // Check the handshakes with the sweep and the splitter
  property sweep_answers;
    @(posedge clk) disable iff (!rst_n) sweep_start |=> sweep_busy;
  endproperty
  assert property (sweep_answers);

  property map_answers;
    @(posedge clk) disable iff (!rst_n) map_start |=> map_busy;
  endproperty
  assert property (map_answers);

endmodule
