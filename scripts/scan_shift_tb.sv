// =============================================================================
// scan_shift_tb.sv - shift test of the scan chains of a netlist
// =============================================================================

// Chain figures come as plusargs from check_scan.py: +lengthK, +parityK (1 when
// the chain inverts) and +domainK (0 clk, 1 bus_clk, 2 cfg_clk). Each clock is
// pulsed alone, so a chain that moves on another clock fails too. The netlist's
// top module comes as the define IR_TOP, which has no default.

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int EXTRA  = 64;
  localparam time HALF  = 5ns;

  logic         clk;
  logic         bus_clk;
  logic         cfg_clk;
  logic [9:0]   scan_in;
  wire  [9:0]   scan_out;

  wire          in_ready;
  wire          in_credit_valid;
  wire  [5:0]   in_credit_qid;
  wire          ctl_ack;
  wire  [31:0]  ctl_rdata;
  wire          out_valid;
  wire  [63:0]  out_desc;
  wire  [5:0]   out_qid;
  wire  [511:0] bus_out_data;
  wire  [31:0]  bus_out_side;

  `IR_TOP dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (1'b1),
    .bus_clk         (bus_clk),
    .bus_rst_n       (1'b1),
    .in_valid        (1'b0),
    .in_ready        (in_ready),
    .in_desc         (64'd0),
    .in_qid          (6'd0),
    .in_credit_valid (in_credit_valid),
    .in_credit_qid   (in_credit_qid),
    .tod             (28'd0),
    .ctl_req         (1'b0),
    .ctl_we          (1'b0),
    .ctl_addr        (16'd0),
    .ctl_wdata       (32'd0),
    .ctl_ack         (ctl_ack),
    .ctl_rdata       (ctl_rdata),
    .out_valid       (out_valid),
    .out_ready       (1'b0),
    .out_desc        (out_desc),
    .out_qid         (out_qid),
    .bus_in_data     (512'd0),
    .bus_in_side     (32'd0),
    .bus_out_data    (bus_out_data),
    .bus_out_side    (bus_out_side),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int          length [CHAINS];
  int          parity [CHAINS];
  int          domain [CHAINS];
  int          errors [CHAINS];
  bit          history [];
  int          stride;
  logic        held [CHAINS];
  int unsigned seed;

  task automatic pulse(int clock);
    case (clock)
      0: clk = 1'b1;
      1: bus_clk = 1'b1;
      default: cfg_clk = 1'b1;
    endcase
    #HALF;
    clk = 1'b0;
    bus_clk = 1'b0;
    cfg_clk = 1'b0;
  endtask

  initial begin
    int failed;
    clk = 1'b0;
    bus_clk = 1'b0;
    cfg_clk = 1'b0;
    scan_in = '0;
    seed = 32'h1d2c_3b4a;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", chain), parity[chain]) ||
          !$value$plusargs($sformatf("domain%0d=%%d", chain), domain[chain])) begin
        $fatal(1, "scan_shift_tb: figures of chain %0d missing", chain);
      end
      errors[chain] = 0;
    end
    stride = EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] + EXTRA > stride) begin
        stride = length[chain] + EXTRA;
      end
    end
    history = new[CHAINS * stride];
    #(4 * HALF);

    for (int clock = 0; clock < 3; clock++) begin
      int cycles;
      cycles = EXTRA;
      for (int chain = 0; chain < CHAINS; chain++) begin
        held[chain] = scan_out[chain];
        if (domain[chain] == clock && length[chain] + EXTRA > cycles) begin
          cycles = length[chain] + EXTRA;
        end
      end

      // Bit t enters before edge t and reaches scan_out after edge t + length - 1
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (domain[chain] == clock) begin
            seed = seed * 32'd1664525 + 32'd1013904223;
            scan_in[chain] = seed[16];
            history[chain * stride + cycle - 1] = seed[16];
          end
        end
        #HALF;
        pulse(clock);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (domain[chain] != clock) begin
            if (scan_out[chain] !== held[chain]) begin
              if (errors[chain] < 4) begin
                $display("chain %0d moved on clock %0d", chain, clock);
              end
              errors[chain]++;
            end
          end else if (cycle >= length[chain]) begin
            logic expected;
            expected = history[chain * stride + cycle - length[chain]] ^ parity[chain][0];
            if (scan_out[chain] !== expected) begin
              if (errors[chain] < 4) begin
                $display("chain %0d cycle %0d: scan_out %b, %b expected", chain, cycle, scan_out[chain], expected);
              end
              errors[chain]++;
            end
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on clock %0d, %0d flops, %s: %s", chain, domain[chain], length[chain],
               parity[chain] ? "inverting" : "true", errors[chain] ? "FAIL" : "pass");
      if (errors[chain]) begin
        failed++;
      end
    end
    if (failed) begin
      $display("SHIFT FAIL: %0d chains", failed);
      $fatal(1);
    end
    $display("SHIFT PASS");
    $finish;
  end

endmodule
