// =============================================================================
// class3_bad.sv - 48-queue top that wrongly serves class 3
// =============================================================================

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
  input  logic [15:0]  ctl_addr,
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
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  tudela_ir #(
    .QUEUES (64)
  ) u_ir (.*);

endmodule
