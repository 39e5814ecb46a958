// =============================================================================
// tudela_ir_q48.sv - the three-class derivative: the regulator with 48 queues
// =============================================================================
// Queue numbers are {class[1:0], port[3:0]}: classes 0 to 2 of the 16 ports
// are queues 0 to 47, and a descriptor to class 3 (queue 48 to 63) is treated
// as the interface specification states for a queue number of QUEUES or more.
// This top sets QUEUES on the units of tudela_ir and nothing else; its ports,
// clocks, resets, modes and scan chains are those of tudela_ir.

module tudela_ir_q48 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         bus_clk,
  input  logic         bus_rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_desc,
  input  logic [5:0]   in_qid,
  output logic         in_credit_valid,
  output logic [5:0]   in_credit_qid,
  input  logic [27:0]  tod,
  input  logic         ctl_req,
  input  logic         ctl_we,
  // Byte address, bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  ctl_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_desc,
  output logic [5:0]   out_qid,
  input  logic [511:0] bus_in_data,
  input  logic [31:0]  bus_in_side,
  output logic [511:0] bus_out_data,
  output logic [31:0]  bus_out_side,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  tudela_ir #(
    .QUEUES (48)
  ) u_ir (.*);

endmodule
