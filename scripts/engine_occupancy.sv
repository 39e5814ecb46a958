// =============================================================================
// engine_occupancy.sv - stage occupancy probe of the eligibility engine
// =============================================================================

// Bound into ir_elig. It reads the bench's own edge counter and throughput
// window by hierarchical reference, so it builds only with tudela_ir_tb.
module engine_occupancy #(
  parameter int WINDOW_EDGES = 4000
) (
  input logic       clk,
  input logic       reset_n,
  input logic [5:0] frame,
  input logic [5:0] refresh,
  input logic [5:0] control
);

  longint run_cycles = 0;
  longint window_cycles = 0;
  longint run_frame [6];
  longint run_any [6];
  longint window_frame [6];
  longint window_any [6];

  initial begin
    for (int stage = 0; stage < 6; stage++) begin
      run_frame[stage] = 0;
      run_any[stage] = 0;
      window_frame[stage] = 0;
      window_any[stage] = 0;
    end
  end

  // Sample on the falling edge, when the stage registers and the bench's
  // counter have both settled after the rising edge.
  always @(negedge clk) begin
    logic   in_window;
    longint edge_now;
    longint window_start;

    edge_now = tudela_ir_tb.edge_count;
    window_start = tudela_ir_tb.window_edge;
    in_window = (window_start > 0) && (edge_now > window_start) && (edge_now <= window_start + WINDOW_EDGES);

    run_cycles++;
    if (in_window) window_cycles++;
    for (int stage = 0; stage < 6; stage++) begin
      if (reset_n && frame[stage]) begin
        run_frame[stage]++;
        if (in_window) window_frame[stage]++;
      end
      if (reset_n && (frame[stage] || refresh[stage] || control[stage])) begin
        run_any[stage]++;
        if (in_window) window_any[stage]++;
      end
    end
  end

  final begin
    $display("OCCUPANCY cycles run %0d window %0d", run_cycles, window_cycles);
    for (int stage = 0; stage < 6; stage++)
      $display("OCCUPANCY stage %0d run %0d %0d window %0d %0d", stage, run_frame[stage], run_any[stage],
               window_frame[stage], window_any[stage]);
  end

endmodule

// Stages in order: read, state, multiply 1, multiply 2, prepare, update
bind ir_elig engine_occupancy u_engine_occupancy (
  .clk     (clk),
  .reset_n (reset_n),
  .frame   ({upd_frame, prep_frame, mul2_frame, mul1_frame, state_frame, read_frame}),
  .refresh ({upd_refresh, prep_refresh, mul2_refresh, mul1_refresh, state_refresh, read_refresh}),
  .control ({upd_control, prep_control, mul2_control, mul1_control, state_control, read_control})
);
