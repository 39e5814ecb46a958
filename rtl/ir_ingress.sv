// =============================================================================
// ir_ingress.sv - descriptor input register and ready
// =============================================================================
//
// in_ready is a register ANDed with the synchronized reset: the register
// clears at the edge at which the reset acts, and the AND takes the port low
// already in the cycle before it, so that no transfer is taken at that edge
// (interface specification, sections 2 and 11).

module ir_ingress (
  input  logic        clk,
  input  logic        reset_n,

  // Queue manager
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_desc,
  input  logic [5:0]  in_qid,

  // Engine and slot control
  input  logic        walk_done,
  input  logic        ingress_stop,

  // Input register
  output logic        ingress_valid,
  output logic [63:0] ingress_desc,
  output logic [5:0]  ingress_qid
);

  logic ready_q;
  logic transfer;

  assign in_ready = ready_q & reset_n;
  assign transfer = in_valid & in_ready;

  // Transfer flag and ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_valid <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      ingress_valid <= transfer;
      ready_q       <= walk_done & ~ingress_stop;
    end
  end

  // Descriptor and queue number
  always_ff @(posedge clk) begin
    if (transfer) begin
      ingress_desc <= in_desc;
      ingress_qid  <= in_qid;
    end
  end

endmodule
