// =============================================================================
// xprop_tb.sv - four-state check of the control outputs after reset
// =============================================================================

// Every register starts unknown, and inputs that no valid or request
// qualifies are driven unknown (in_desc and in_qid while in_valid is low, the
// control fields while ctl_req is low, scan_in always). From the third edge of
// its clock after a reset pin falls, no control output of that domain may be
// unknown, nor the data that a valid output qualifies. The top module comes as
// the define IR_TOP, which has no default.

`timescale 1ps / 1ps

module xprop_tb;

  localparam int CLK_HALF = 649;
  localparam int BUS_HALF = 500;
  localparam int CFG_HALF = 5000;

  logic         clk = 1'b0;
  logic         bus_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bus_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic         in_valid = 1'b0;
  logic [63:0]  in_desc = 'x;
  logic [5:0]   in_qid = 'x;
  logic [27:0]  tod = 28'h0f0_0000;
  logic         ctl_req = 1'b0;
  logic         ctl_we = 1'bx;
  logic [15:0]  ctl_addr = 'x;
  logic [31:0]  ctl_wdata = 'x;
  logic         out_ready = 1'b1;
  logic [511:0] bus_in_data = '0;
  logic [31:0]  bus_in_side = '0;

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
  wire  [9:0]   scan_out;

  `IR_TOP dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .bus_clk         (bus_clk),
    .bus_rst_n       (bus_rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_desc         (in_desc),
    .in_qid          (in_qid),
    .in_credit_valid (in_credit_valid),
    .in_credit_qid   (in_credit_qid),
    .tod             (tod),
    .ctl_req         (ctl_req),
    .ctl_we          (ctl_we),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_ack         (ctl_ack),
    .ctl_rdata       (ctl_rdata),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_desc        (out_desc),
    .out_qid         (out_qid),
    .bus_in_data     (bus_in_data),
    .bus_in_side     (bus_in_side),
    .bus_out_data    (bus_out_data),
    .bus_out_side    (bus_out_side),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (10'bx),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Clocks and time of day
  // ===========================================================================

  always #CLK_HALF clk = ~clk;

  initial begin
    #137;
    forever #BUS_HALF bus_clk = ~bus_clk;
  end

  initial begin
    #1711;
    forever #CFG_HALF cfg_clk = ~cfg_clk;
  end

  // One ns a cycle is close enough to the clock's 1.3 ns here
  always @(posedge clk) tod <= tod + 28'd1;

  // ===========================================================================
  // Checks
  // ===========================================================================

  int errors = 0;
  int clk_edges = 0;
  int bus_edges = 0;
  int cfg_edges = 0;
  int transfers = 0;
  int releases = 0;
  int credits = 0;
  int acks = 0;

  task automatic report(string what);
    if (errors < 10) begin
      $display("%0t ps: %s", $time, what);
    end
    errors++;
  endtask

  // Edges counted from the fall of each reset pin; outputs sampled before the
  // edge hold the values that the previous edge set
  always @(posedge clk) begin
    clk_edges <= rst_n ? clk_edges + (clk_edges > 0) : (clk_edges == 0 ? 1 : clk_edges + 1);
    if (clk_edges >= 3) begin
      if ($isunknown({in_ready, in_credit_valid, out_valid})) begin
        report($sformatf("in_ready %b, in_credit_valid %b, out_valid %b", in_ready, in_credit_valid, out_valid));
      end
      if (in_credit_valid === 1'b1 && $isunknown(in_credit_qid)) begin
        report($sformatf("in_credit_qid %b while in_credit_valid", in_credit_qid));
      end
      if (out_valid === 1'b1 && $isunknown({out_desc, out_qid})) begin
        report($sformatf("out_desc %h, out_qid %b while out_valid", out_desc, out_qid));
      end
      transfers <= transfers + (in_valid && in_ready === 1'b1);
      releases <= releases + (out_valid === 1'b1 && out_ready);
      credits <= credits + (in_credit_valid === 1'b1);
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_rst_n ? cfg_edges + (cfg_edges > 0) : (cfg_edges == 0 ? 1 : cfg_edges + 1);
    if (cfg_edges >= 3) begin
      if ($isunknown(ctl_ack)) begin
        report($sformatf("ctl_ack %b", ctl_ack));
      end
      if (ctl_ack === 1'b1 && $isunknown(ctl_rdata)) begin
        report($sformatf("ctl_rdata %h while ctl_ack", ctl_rdata));
      end
    end
  end

  always @(posedge bus_clk) begin
    bus_edges <= bus_rst_n ? bus_edges + (bus_edges > 0) : (bus_edges == 0 ? 1 : bus_edges + 1);
    if (bus_edges >= 3 && $isunknown({bus_out_data, bus_out_side})) begin
      report("bus_out_data or bus_out_side unknown");
    end
    bus_in_data <= {16{$urandom}};
    bus_in_side <= $urandom;
  end

  // ===========================================================================
  // Traffic
  // ===========================================================================

  // Descriptors to a few queues, at most eight outstanding in each, with the
  // arrival at the time of day so that each is due at once. With 48 queues,
  // queues 48 to 59 are class 3, whose descriptors are dropped without a
  // credit, so each takes eight after a reset and the drop path is exercised.
  int outstanding [64];
  bit traffic = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (outstanding[queue]) outstanding[queue] = 0;
    end else if (in_credit_valid === 1'b1 && !$isunknown(in_credit_qid)) begin
      outstanding[in_credit_qid] = outstanding[in_credit_qid] - 1;
    end
    if (in_valid && in_ready === 1'b1) begin
      outstanding[in_qid] = outstanding[in_qid] + 1;
    end
    #1;
    if (!in_valid || in_ready === 1'b1) begin
      logic [5:0] queue;
      queue = 6'($urandom_range(0, 7) * 8 + $urandom_range(0, 3));
      if (traffic && rst_n && $urandom_range(0, 1) && outstanding[queue] < 8) begin
        in_valid <= 1'b1;
        in_qid <= queue;
        in_desc <= {tod, 14'($urandom), 14'($urandom_range(40, 1500)), 8'($urandom_range(0, 255))};
      end else begin
        in_valid <= 1'b0;
        in_qid <= 'x;
        in_desc <= 'x;
      end
    end
    out_ready <= $urandom_range(0, 3) != 0;
  end

  // Four-phase control access; a cfg reset ends it without an acknowledge
  task automatic control(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    #1;
    ctl_req = 1'b1;
    ctl_we = write;
    ctl_addr = address;
    ctl_wdata = write ? data : 'x;
    waited = 0;
    while (ctl_ack !== 1'b1 && cfg_rst_n && waited < 200) begin
      @(posedge cfg_clk);
      waited++;
    end
    acks += ctl_ack === 1'b1;
    #1;
    ctl_req = 1'b0;
    ctl_we = 1'bx;
    ctl_addr = 'x;
    ctl_wdata = 'x;
    waited = 0;
    while (ctl_ack !== 1'b0 && cfg_rst_n && waited < 200) begin
      @(posedge cfg_clk);
      waited++;
    end
  endtask

  task automatic accesses(int count);
    for (int access = 0; access < count; access++) begin
      case (access % 5)
        0: control(1'b0, 16'h0000, '0);
        1: control(1'b0, 16'h0008, '0);
        2: control(1'b1, 16'h8000 + 16'(access % 7) * 16'h10, $urandom);
        3: control(1'b0, 16'h8000 + 16'(access % 7) * 16'h10 + 16'h8, '0);
        default: control(1'b0, 16'h0100 + 16'(access % 64) * 16'h4, '0);
      endcase
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  typedef enum int {CLK_RESET, BUS_RESET, CFG_RESET} reset_t;

  task automatic hold_reset(reset_t which);
    case (which)
      CLK_RESET: begin
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      BUS_RESET: begin
        bus_rst_n = 1'b0;
        repeat (4) @(posedge bus_clk);
        #1 bus_rst_n = 1'b1;
      end
      default: begin
        cfg_rst_n = 1'b0;
        repeat (4) @(posedge cfg_clk);
        #1 cfg_rst_n = 1'b1;
      end
    endcase
  endtask

  initial begin
    // Power-up: each reset for its minimum length, together
    fork
      hold_reset(CLK_RESET);
      hold_reset(BUS_RESET);
      hold_reset(CFG_RESET);
    join

    // Table walk, then traffic and control accesses
    repeat (160) @(posedge clk);
    traffic = 1'b1;
    accesses(6);

    // Each reset alone in mid-traffic, the cfg reset inside an access
    hold_reset(CLK_RESET);
    repeat (160) @(posedge clk);
    accesses(3);
    fork
      control(1'b0, 16'h0000, '0);
      begin
        repeat (2) @(posedge cfg_clk);
        hold_reset(CFG_RESET);
      end
    join
    accesses(3);
    hold_reset(BUS_RESET);
    repeat (200) @(posedge clk);
    traffic = 1'b0;
    repeat (100) @(posedge clk);

    $display("transfers %0d, releases %0d, credits %0d, acknowledged accesses %0d", transfers, releases, credits, acks);
    if (transfers < 100 || releases < 100 || acks < 10) begin
      report("too little traffic to judge");
    end
    if (errors) begin
      $display("XPROP FAIL: %0d unknown outputs", errors);
      $fatal(1);
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
