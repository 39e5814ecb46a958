// =============================================================================
// tudela_ir_tb.sv - self-checking testbench of the regulator
// =============================================================================

`timescale 1ns/1ps

`ifndef IR_QUEUES
`define IR_QUEUES 64
`endif

// Top of each size
// The name is pasted from the size, so a size without a top of its own stops
// the compile instead of testing the wrong design.
`define IR_TOP_64 tudela_ir
`define IR_TOP_48 tudela_ir_q48
`define IR_TOP(size) `IR_TOP_``size

module tudela_ir_tb;
  import ir_model_pkg::*;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk = 0;
  logic         bus_clk = 0;
  logic         cfg_clk = 0;
  logic         rst_n = 0;
  logic         bus_rst_n = 0;
  logic         cfg_rst_n = 0;

  logic         in_valid = 0;
  logic [63:0]  in_desc = 0;
  logic [5:0]   in_qid = 0;
  wire          in_ready;
  wire          in_credit_valid;
  wire  [5:0]   in_credit_qid;
  logic [27:0]  tod = 0;

  logic         ctl_req = 0;
  logic         ctl_we = 0;
  logic [15:0]  ctl_addr = 0;
  logic [31:0]  ctl_wdata = 0;
  wire          ctl_ack;
  wire  [31:0]  ctl_rdata;

  wire          out_valid;
  logic         out_ready = 0;
  wire  [63:0]  out_desc;
  wire  [5:0]   out_qid;

  logic [511:0] bus_in_data = 0;
  logic [31:0]  bus_in_side = 0;
  wire  [511:0] bus_out_data;
  wire  [31:0]  bus_out_side;

  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [9:0]   scan_in = 0;
  wire  [9:0]   scan_out;

  `IR_TOP(`IR_QUEUES) dut (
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Run control
  // ===========================================================================

  localparam real WATCHDOG_NS = 150000.0;

  string           test_name = "workload";
  int              seed = 1;
  real             period_ns = 1.2987;
  ir_model         model;
  event            tick;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
  longint unsigned bus_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 0) return 0;
    return int'(random64() % 64'(limit));
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    bus_state = bus_state ^ 64'(seed);
    model = new();
    tod_step_ps = longint'(period_ns * 1000.0);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever #0.5 bus_clk = ~bus_clk;
      begin
        #1.7;
        forever #5.0 cfg_clk = ~cfg_clk;
      end
    join_none
  end

  // The registers start from any value, so the RTL's assertions stay off
  // until each reset pin has been low for its minimum length and risen.
  int clk_reset_edges = 0;
  int cfg_reset_edges = 0;
  int bus_reset_edges = 0;
  bit assertions_on = 0;

  initial $assertoff;

  always @(posedge clk) if (!rst_n) clk_reset_edges++;
  always @(posedge cfg_clk) if (!cfg_rst_n) cfg_reset_edges++;
  always @(posedge bus_clk) if (!bus_rst_n) bus_reset_edges++;

  always @(posedge clk) begin
    if (!assertions_on && rst_n && cfg_rst_n && bus_rst_n && clk_reset_edges >= 4 && cfg_reset_edges >= 4 &&
        bus_reset_edges >= 4) begin
      $asserton;
      assertions_on = 1;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    model.fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ===========================================================================
  // Stimulus settings
  // ===========================================================================

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  typedef struct packed {
    logic [5:0]  qid;
    logic [7:0]  flow;
    logic [13:0] length;
    logic        force_send;
    logic        use_offset;
    logic [31:0] offset;
    logic [63:0] not_before;
  } send_t;

  bit          traffic_on = 0;
  int          traffic_percent = 100;
  logic [63:0] traffic_queues = '1;
  logic [3:0]  traffic_classes = 4'b1100;
  int          length_limit[FLOWS];
  send_t       sends[$];
  int          ready_mode = READY_HIGH;
  int          ready_percent = 100;
  int          ready_pulse = 0;
  longint      tod_ps = 0;
  longint      tod_step_ps = 1299;
  bit          tod_jump = 0;
  logic [27:0] tod_jump_value = 0;

  bit          presented = 0;
  bit          presented_directed = 0;
  logic [63:0] presented_desc = 0;
  logic [5:0]  presented_qid = 0;
  logic [13:0] buffer_next = 0;

  initial foreach (length_limit[i]) length_limit[i] = 16383;

  function automatic logic [13:0] random_length(int flow);
    int pick, length;
    pick = random_below(100);
    if (pick < 35) length = 64;
    else if (pick < 45) length = random_below(64);
    else if (pick < 85) length = 65 + random_below(1454);
    else if (pick < 95) length = 1519 + random_below(7482);
    else length = 9001 + random_below(7383);
    if (length > length_limit[flow]) length = length_limit[flow];
    return 14'(length);
  endfunction

  function automatic void set_tod_step(longint step_ps);
    tod_step_ps = step_ps;
    model.step_ns = int'((step_ps + 999) / 1000) + 1;
  endfunction

  // ===========================================================================
  // clk domain: sample, model, drive
  // ===========================================================================

  longint      edge_count = 0;
  bit          rst_previous = 1;
  longint      rst_fall_edge = -1000;
  longint      rst_rise_edge = -1000;
  logic [27:0] tod_at_rise = 0;
  bit          reset_seen = 0;
  bit          regulator_up = 0;
  bit          walk_late_reported = 0;
  longint      walk_done_edge = -1;
  longint      reset_events = 0;
  longint      offer_gaps = 0;
  longint      count_in = 0;
  longint      count_out = 0;
  int          low_length = 0;
  longint      refresh_origin = -1;
  bit          refresh_seen = 0;
  longint      refresh_index = -1;
  int          refresh_low = 0;
  int          control_serial = -1;
  int          control_low = 0;
  bit          control_reserve = 0;
  longint      low_held = 0;
  longint      low_refresh = 0;
  longint      low_control = 0;
  longint      trace_from = -1;
  longint      trace_to = -2;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  // Signed distance of an edge from the nearest refresh slot
  function automatic int refresh_offset(longint edge_value);
    longint phase;
    phase = (edge_value - refresh_origin) % 256;
    if (phase < 0) phase += 256;
    if (phase >= 128) phase -= 256;
    return int'(phase);
  endfunction

  always @(posedge clk) begin
    logic        valid_in, ready_in, credit_valid, valid_out, ready_out, rst_sample;
    logic [63:0] desc_in, desc_out;
    logic [5:0]  qid_in, credit_qid, qid_out;
    logic [27:0] tod_sample;
    ctl_event_t  event_value;

    edge_count++;
    valid_in = in_valid;
    ready_in = in_ready;
    desc_in = in_desc;
    qid_in = in_qid;
    credit_valid = in_credit_valid;
    credit_qid = in_credit_qid;
    valid_out = out_valid;
    ready_out = out_ready;
    desc_out = out_desc;
    qid_out = out_qid;
    tod_sample = tod;
    rst_sample = rst_n;

    // Reset of the clk domain
    if (!rst_sample && rst_previous) begin
      rst_fall_edge = edge_count;
      regulator_up = 0;
      walk_late_reported = 0;
      reset_events++;
      refresh_origin = -1;
      refresh_seen = 0;
      refresh_index = -1;
      control_serial = -1;
    end
    if (rst_sample && !rst_previous) begin
      rst_rise_edge = edge_count;
      tod_at_rise = tod_sample;
    end
    rst_previous = rst_sample;

    // Model
    if (reset_seen) begin
      model.begin_edge(edge_count, tod_sample, ready_out);
      while (posted.size() > 0 && posted[0].kind != POST_ACK) begin
        event_value = posted.pop_front();
        if (event_value.kind == POST_REQUEST) model.request(event_value.write, event_value.addr, event_value.data);
        else model.abandon();
      end
      if (credit_valid) model.credit(credit_qid);
      if (regulator_up && edge_count > walk_done_edge + 1) begin
        model.settle_backlog(edge_count - 1, refresh_offset(edge_count - 1) == 0 || control_reserve);
        control_reserve = 0;
      end
      if (!regulator_up && rst_sample && rst_rise_edge > rst_fall_edge && ready_in &&
          edge_count >= rst_fall_edge + 3) begin
        regulator_up = 1;
        walk_done_edge = edge_count;
        refresh_origin = edge_count;
        if (edge_count < rst_rise_edge + 130 || edge_count > rst_rise_edge + 132)
          model.fail($sformatf("in_ready rose %0d edges after rst_n rose, expected 131",
                               edge_count - rst_rise_edge));
        model.walk_done(tod_at_rise);
      end
      if (valid_in && ready_in) begin
        model.transfer(desc_in, qid_in);
        count_in++;
      end
      model.out_sample(valid_out, ready_out, desc_out, qid_out);
      if (valid_out && ready_out) count_out++;
      while (posted.size() > 0) begin
        event_value = posted.pop_front();
        if (event_value.kind == POST_ACK) model.acknowledge(event_value.data);
        else if (event_value.kind == POST_REQUEST) model.request(event_value.write, event_value.addr, event_value.data);
        else model.abandon();
      end
      model.end_edge();
    end
    if (edge_count == rst_fall_edge + 2) begin
      if (!reset_seen) model.now = edge_count;
      model.reset_effect();
      reset_seen = 1;
    end

    // Reset and walk
    if (!regulator_up && edge_count >= rst_fall_edge && !valid_in) offer_gaps++;

    // in_ready is judged from the 3rd edge, at which the reset acts, because
    // a descriptor taken at that edge is cleared with the queues.
    if (reset_seen && !regulator_up && edge_count >= rst_fall_edge + 2) begin
      if (ready_in && valid_in)
        model.fail($sformatf("descriptor taken at edge %0d after rst_n fell, while rst_n acts or the walk runs",
                             edge_count - rst_fall_edge + 1));
      else if (ready_in)
        model.fail("in_ready high while rst_n acts or the walk runs");
    end
    if (reset_seen && !regulator_up && edge_count >= rst_fall_edge + 3) begin
      if (valid_out) model.fail("out_valid high while rst_n acts or the walk runs");
      if (credit_valid) model.fail("in_credit_valid high while rst_n acts or the walk runs");
      if (rst_sample && rst_rise_edge > rst_fall_edge && edge_count > rst_rise_edge + 132 && !walk_late_reported) begin
        model.fail("in_ready did not rise 131 edges after rst_n rose");
        walk_late_reported = 1;
      end
    end

    // in_ready after the walk
    // Each low cycle follows a pop held back by the head event rule, or lies
    // within 3 cycles of a reserved slot: the refresh on its 256-cycle grid or
    // the slot of a control access. The grid starts at the walk's end until
    // the first refresh dip places it.
    if (regulator_up && edge_count > walk_done_edge) begin
      if (!ready_in) begin
        low_length++;
        if (low_length == 4) model.fail("in_ready low for more than 3 cycles in a row");
        if (model.pop_held(edge_count, credit_valid)) begin
          low_held++;
        end else begin
          int offset;
          offset = refresh_offset(edge_count);
          if (refresh_index != edge_count - offset) begin
            refresh_index = edge_count - offset;
            refresh_low = 0;
          end
          if (offset >= -3 && offset <= 3 && (refresh_low < 3 || !model.slot_busy())) begin
            refresh_seen = 1;
            refresh_low++;
            low_refresh++;
            if (refresh_low == 4)
              model.fail($sformatf("in_ready low for more than 3 cycles around the refresh slot at edge %0d",
                                   refresh_index));
          end else if (model.slot_busy()) begin
            if (control_serial != model.slot_serial) begin
              control_serial = model.slot_serial;
              control_low = 0;
              control_reserve = 1;
            end
            control_low++;
            low_control++;
            if (control_low == 4) model.fail("in_ready low for more than 3 cycles around one control access");
          end else if (!refresh_seen) begin
            refresh_origin = edge_count;
            refresh_index = edge_count;
            refresh_seen = 1;
            refresh_low = 1;
            low_refresh++;
          end else begin
            model.fail($sformatf("in_ready low at edge %0d, %0d edges from a refresh slot, %s", edge_count, offset,
                                 "with no control access or held pop"));
          end
        end
      end else begin
        low_length = 0;
      end
    end else begin
      low_length = 0;
    end

    // Time of day
    if (tod_jump) begin
      tod_ps = longint'(tod_jump_value) * 1000;
      tod_jump = 0;
    end else begin
      tod_ps += tod_step_ps;
    end
    tod <= 28'(tod_ps / 1000);

    // Egress readiness
    if (ready_pulse > 0) begin
      out_ready <= 1;
      ready_pulse--;
    end else if (ready_mode == READY_LOW) begin
      out_ready <= 0;
    end else if (ready_mode == READY_HIGH) begin
      out_ready <= 1;
    end else begin
      out_ready <= random_below(100) < ready_percent;
    end

    // Next descriptor
    if (valid_in && ready_in) presented = 0;
    if (!presented) begin
      logic [27:0] arrival;
      arrival = 28'(tod_ps / 1000);
      if (sends.size() > 0 && edge_count + 1 >= longint'(sends[0].not_before) &&
          (sends[0].force_send || model.credits[sends[0].qid] > 0)) begin
        send_t item;
        item = sends.pop_front();
        if (item.use_offset) arrival = arrival + 28'(item.offset);
        presented_desc = make_desc(arrival, buffer_next, item.length, item.flow);
        presented_qid = item.qid;
        presented = 1;
        presented_directed = 1;
        buffer_next++;
      end else if (traffic_on && random_below(100) < traffic_percent) begin
        int q, flow, tries, class_value;
        q = -1;
        tries = 0;
        while (q < 0 && tries < 12) begin
          int pick;
          pick = random_below(QUEUES);
          if (traffic_queues[pick] && model.credits[pick] > 0) q = pick;
          tries++;
        end
        if (q < 0) begin
          int start;
          start = random_below(QUEUES);
          for (int i = 0; i < QUEUES && q < 0; i++) begin
            int pick;
            pick = (start + i) % QUEUES;
            if (traffic_queues[pick] && model.credits[pick] > 0) q = pick;
          end
        end
        if (q >= 0 && traffic_classes != 0) begin
          class_value = random_below(4);
          while (!traffic_classes[class_value]) class_value = (class_value + 1) % 4;
          flow = q + 64 * class_value;
          presented_desc = make_desc(arrival, buffer_next, random_length(flow), 8'(flow));
          presented_qid = 6'(q);
          presented = 1;
          presented_directed = 0;
          buffer_next++;
        end
      end
    end
    in_valid <= presented;
    in_desc <= presented ? presented_desc : 64'd0;
    in_qid <= presented ? presented_qid : 6'd0;

    if (edge_count >= trace_from && edge_count <= trace_to)
      $display("TRACE %0d tod %h rst %b in %b%b q%0d %h credit %b q%0d out %b%b q%0d %h", edge_count, tod_sample,
               rst_sample, valid_in, ready_in, qid_in, desc_in, credit_valid, credit_qid, valid_out, ready_out,
               qid_out, desc_out);
    -> tick;
  end

  // ===========================================================================
  // cfg_clk domain: control master and checks
  // ===========================================================================

  ctl_event_t  posted[$];
  bit          ctl_abort = 0;
  bit          control_busy = 0;
  longint      cfg_edge = 0;
  bit          cfg_previous = 1;
  longint      cfg_fall_edge = -1000;
  longint      cfg_rise_edge = -1000;
  bit          cfg_judge = 0;
  bit          ack_previous = 0;
  bit          req_previous = 0;
  logic [31:0] rdata_previous = 0;
  bit          we_previous = 0;
  logic [31:0] staged_rate_shadow = 0;
  bit          staged_rate_known = 0;

  always @(posedge cfg_clk) begin
    logic        ack_sample, req_sample, rst_sample;
    logic [31:0] rdata_sample;
    cfg_edge++;
    ack_sample = ctl_ack;
    req_sample = ctl_req;
    rdata_sample = ctl_rdata;
    rst_sample = cfg_rst_n;
    if (!rst_sample && cfg_previous) cfg_fall_edge = cfg_edge;
    if (rst_sample && !cfg_previous) cfg_rise_edge = cfg_edge;
    cfg_previous = rst_sample;
    if (cfg_judge) begin
      if (cfg_fall_edge > cfg_rise_edge && cfg_edge >= cfg_fall_edge + 3 && ack_sample)
        model.fail("ctl_ack high while cfg_rst_n acts");
      if (ack_sample && !ack_previous && !req_previous && cfg_edge > cfg_rise_edge + 1 && cfg_edge > cfg_fall_edge + 3)
        model.fail("ctl_ack rose without ctl_req");
      if (ack_sample && ack_previous && rdata_sample != rdata_previous)
        model.fail("ctl_rdata changed while ctl_ack was high");
      if (!ack_sample && ack_previous && req_previous && cfg_edge > cfg_fall_edge + 3)
        model.fail("ctl_ack fell while ctl_req was high");
    end
    if (!cfg_judge && cfg_edge >= cfg_fall_edge + 3 && cfg_fall_edge > 0) cfg_judge = 1;
    if (edge_count >= trace_from && edge_count <= trace_to)
      $display("TRACE cfg %0d (clk %0d) rst %b req %b we %b addr %h ack %b rdata %h", cfg_edge, edge_count, rst_sample,
               req_sample, ctl_we, ctl_addr, ack_sample, rdata_sample);
    ack_previous = ack_sample;
    req_previous = req_sample;
    rdata_previous = rdata_sample;
  end

  // One four-phase access. With aligned set, the caller stands at a cfg_clk
  // edge already and the request goes out at once.
  task automatic control(input bit write, input logic [15:0] addr, input logic [31:0] data,
                         output logic [31:0] value, input bit aligned = 0);
    int     waited;
    longint resets_before;
    bit     quiet;
    value = 0;
    if (!aligned) begin
      @(posedge cfg_clk);
      while (ctl_ack || !cfg_rst_n) @(posedge cfg_clk);
    end
    quiet = regulator_up && cfg_edge > cfg_rise_edge + 64;
    resets_before = reset_events;
    ctl_we <= write;
    ctl_addr <= addr;
    ctl_wdata <= data;
    ctl_req <= 1;
    posted.push_back('{POST_REQUEST, write, addr, data});
    control_busy = 1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      waited++;
      if (ctl_abort) break;
      if (ctl_ack) begin
        value = ctl_rdata;
        posted.push_back('{POST_ACK, write, addr, value});
        break;
      end
      if (waited > 3000) begin
        model.fail($sformatf("no ctl_ack for %s of 0x%04h", write ? "write" : "read", addr));
        break;
      end
    end
    if (!ctl_abort && quiet && regulator_up && resets_before == reset_events && waited > 21)
      model.fail($sformatf("ctl_ack rose %0d cfg_clk cycles after ctl_req", waited));
    ctl_req <= 0;
    if (!ctl_abort) begin
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        waited++;
        if (!ctl_ack || ctl_abort) break;
        if (waited > 3000) begin
          model.fail("ctl_ack stayed high after ctl_req fell");
          break;
        end
      end
      if (quiet && waited > 21) model.fail($sformatf("ctl_ack fell %0d cfg_clk cycles after ctl_req", waited));
    end
    control_busy = 0;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] value;
    control(1, addr, data, value);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] value);
    control(0, addr, 0, value);
  endtask

  task automatic read_check(input logic [15:0] addr);
    logic [31:0] value;
    control(0, addr, 0, value);
  endtask

  function automatic logic [15:0] flow_addr(int flow, int word);
    return ADDR_FLOW + 16'(16 * flow + 4 * word);
  endfunction

  task automatic configure_static(int flow, logic [31:0] rate, logic [31:0] burst);
    if (!staged_rate_known || staged_rate_shadow != rate) begin
      write_reg(flow_addr(flow, 0), rate);
      staged_rate_shadow = rate;
      staged_rate_known = 1;
    end
    write_reg(flow_addr(flow, 1), burst);
  endtask

  task automatic configure_dynamic(int flow, logic [35:0] be, logic [27:0] g);
    write_reg(flow_addr(flow, 2), be[31:0]);
    write_reg(flow_addr(flow, 3), {g, be[35:32]});
  endtask

  task automatic read_counters();
    for (int i = 0; i < 5; i++) read_check(ADDR_CLAMP + 16'(4 * i));
  endtask

  // ===========================================================================
  // bus_clk domain: through bus
  // ===========================================================================

  longint         bus_edge = 0;
  bit             bus_previous = 1;
  longint         bus_fall_edge = -1000;
  longint         bus_rise_edge = -1000;
  bit             bus_judge = 0;
  logic [543:0]   bus_history[4];
  int unsigned    bus_errors = 0;

  initial foreach (bus_history[i]) bus_history[i] = 0;

  always @(posedge bus_clk) begin
    logic [543:0] sample, expected;
    logic         rst_sample;
    longint       after;
    bit           zero, either, fine;
    bus_edge++;
    sample = {bus_out_side, bus_out_data};
    rst_sample = bus_rst_n;
    if (!rst_sample && bus_previous) bus_fall_edge = bus_edge;
    if (rst_sample && !bus_previous) bus_rise_edge = bus_edge;
    bus_previous = rst_sample;
    bus_history[bus_edge % 4] = {bus_in_side, bus_in_data};
    if (bus_judge) begin
      after = bus_edge - 1;
      zero = after >= bus_fall_edge + 2 && (bus_rise_edge < bus_fall_edge || after <= bus_rise_edge + 1);
      either = bus_rise_edge > bus_fall_edge && after == bus_rise_edge + 2;
      expected = bus_history[(bus_edge - 2) % 4];
      if (zero) fine = sample == 0;
      else if (either) fine = sample == 0 || sample == expected;
      else fine = sample == expected;
      if (!fine) begin
        bus_errors++;
        if (bus_errors <= 5)
          model.fail($sformatf("bus_out after bus_clk edge %0d is %s, expected %s", after,
                               sample == 0 ? "0" : "data", zero ? "0" : "bus_in of two edges before"));
        else model.errors++;
      end
    end
    if (!bus_judge && bus_fall_edge > 0 && bus_edge >= bus_fall_edge + 3) bus_judge = 1;
    bus_state ^= bus_state << 13;
    bus_state ^= bus_state >> 7;
    bus_state ^= bus_state << 17;
    bus_in_data <= {bus_state, ~bus_state, {bus_state[31:0], bus_state[63:32]}, bus_state ^ 64'h5555_AAAA_3333_CCCC,
                    {bus_state[15:0], bus_state[63:16]}, ~{bus_state[47:0], bus_state[63:48]},
                    bus_state ^ 64'h0F0F_F0F0_00FF_FF00, {bus_state[7:0], bus_state[63:8]}};
    bus_in_side <= bus_state[51:20] ^ 32'hC3A5_5A3C;
  end

  // ===========================================================================
  // Sequencing tasks
  // ===========================================================================

  task automatic wait_edges(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_up();
    int waited;
    waited = 0;
    while (!regulator_up && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (!regulator_up) model.fail("the regulator did not come out of reset");
  endtask

  task automatic start_run(bit minimum);
    fork
      begin
        repeat (minimum ? 4 : 16) @(posedge clk);
        rst_n <= 1;
      end
      begin
        repeat (minimum ? 4 : 6) @(posedge cfg_clk);
        cfg_rst_n <= 1;
      end
      begin
        repeat (minimum ? 4 : 8) @(posedge bus_clk);
        bus_rst_n <= 1;
      end
    join
    wait_up();
  endtask

  task automatic pulse_rst(int cycles);
    @(tick);
    rst_n <= 0;
    staged_rate_known = 0;
    repeat (cycles) @(tick);
    rst_n <= 1;
  endtask

  // rst_n falls and rises at the given fraction of a cycle after an edge
  task automatic pulse_rst_between(int cycles, real fraction);
    @(tick);
    #(fraction * period_ns);
    rst_n = 0;
    staged_rate_known = 0;
    repeat (cycles) @(tick);
    #(fraction * period_ns);
    rst_n = 1;
  endtask

  task automatic pulse_cfg_reset(int cycles);
    @(posedge cfg_clk);
    ctl_abort = 1;
    cfg_rst_n <= 0;
    ctl_req <= 0;
    posted.push_back('{POST_CFGRESET, 1'b0, 16'd0, 32'd0});
    repeat (cycles) @(posedge cfg_clk);
    cfg_rst_n <= 1;
    ctl_abort = 0;
  endtask

  task automatic pulse_bus_reset(int cycles);
    @(posedge bus_clk);
    bus_rst_n <= 0;
    repeat (cycles) @(posedge bus_clk);
    bus_rst_n <= 1;
  endtask

  task automatic send(int qid, int flow, int length, longint not_before = 0, bit force_send = 0,
                      bit use_offset = 0, int offset = 0);
    send_t item;
    item.qid = 6'(qid);
    item.flow = 8'(flow);
    item.length = 14'(length);
    item.force_send = force_send;
    item.use_offset = use_offset;
    item.offset = 32'(offset);
    item.not_before = 64'(not_before);
    sends.push_back(item);
  endtask

  task automatic wait_sent(int limit = 4000);
    int waited;
    waited = 0;
    while ((sends.size() > 0 || (presented && presented_directed)) && waited < limit) begin
      @(tick);
      waited++;
    end
    if (sends.size() > 0)
      model.fail($sformatf("directed descriptor for queue %0d flow %0d not taken: not before edge %0d, %0d credits",
                           sends[0].qid, sends[0].flow, sends[0].not_before, model.credits[sends[0].qid]));
    else if (presented && presented_directed) model.fail("in_valid held without a transfer");
  endtask

  task automatic wait_released(int limit = 4000);
    int waited;
    waited = 0;
    while ((sends.size() > 0 || (presented && presented_directed) || model.due_waiting() > 0) &&
           waited < limit) begin
      @(tick);
      waited++;
    end
    if (sends.size() > 0 || (presented && presented_directed)) wait_sent(1);
  endtask

  task automatic wait_flow_drained(int flow, int limit = 6000);
    int waited;
    waited = 0;
    while ((sends.size() > 0 || (presented && presented_directed) || model.flow_entries(flow) > 0) &&
           waited < limit) begin
      @(tick);
      waited++;
    end
    if (model.flow_entries(flow) > 0)
      model.fail($sformatf("frames of flow %0d still held after %0d edges", flow, limit));
  endtask

  task automatic wait_queue_empty(int q, int limit = 4000);
    int waited;
    waited = 0;
    while ((model.queue[q].size() > 0 || model.held.size() > 0) && waited < limit) begin
      @(tick);
      waited++;
    end
  endtask

  task automatic wait_head(int q, output logic [27:0] stamp, input int limit = 400);
    logic [27:0] low, high;
    int          waited;
    waited = 0;
    stamp = 0;
    while (!model.head_stamp(q, low, high) && waited < limit) begin
      @(tick);
      waited++;
    end
    if (!model.head_stamp(q, low, high)) model.fail($sformatf("model: queue %0d has no head", q));
    stamp = high;
  endtask

  // Edge at which the sampled tod first reaches stamp.
  function automatic longint due_edge_of(logic [27:0] stamp);
    logic [27:0] now_tod, ahead;
    now_tod = 28'(tod_ps / 1000);
    if (!before28(now_tod, stamp)) return edge_count + 1;
    ahead = stamp - now_tod;
    return edge_count + 1 + (longint'(ahead) * 1000 + tod_step_ps - 1) / tod_step_ps;
  endfunction

  longint window_edge = 0;
  longint window_in = 0;
  longint window_out = 0;

  task automatic window_open();
    window_edge = edge_count;
    window_in = count_in;
    window_out = count_out;
  endtask

  task automatic window_close(output real enqueue_mfps, output real release_mfps);
    real span_ns;
    span_ns = real'(edge_count - window_edge) * period_ns;
    enqueue_mfps = real'(count_in - window_in) / span_ns * 1000.0;
    release_mfps = real'(count_out - window_out) / span_ns * 1000.0;
  endtask

  task automatic finish_run(bit counters);
    int waited;
    traffic_on = 0;
    wait_sent();
    ready_mode = READY_HIGH;
    ready_pulse = 0;
    wait_released(6000);
    wait_edges(80);
    if (counters) begin
      read_counters();
      wait_edges(40);
    end
    waited = model.overdue(1);
    $display("NOTE %0d accepted, %0d dropped, %0d released, %0d delivered, %0d held at the end",
             model.enqueued, model.dropped, model.popped, model.delivered, model.held_descriptors());
    $display("NOTE checks: %0d latency, %0d order, %0d branches resolved, %0d flow reads, %0d control accesses",
             model.late_checks, model.order_checks, model.branch_resolved, model.flow_reads, model.accesses);
    $display("NOTE in_ready low after the walk: %0d cycles after held pops, %0d at refresh, %0d at control slots",
             low_held, low_refresh, low_control);
    model.report_held();
    $display("FIGURE cycles %0d", edge_count);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
    $finish;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  initial begin
    #0.1;
    case (test_name)
      "workload":       test_workload();
      "reset_alone":    test_reset_alone();
      "reset_together": test_reset_together();
      "flow_order":     test_flow_order();
      "collide":        test_collide();
      "walk_tod":       test_walk_tod();
      "refresh":        test_refresh();
      "spread":         test_spread();
      "credits":        test_credits();
      "control":        test_control();
      "random":         test_random();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    real enqueue_mfps, release_mfps;
    start_run(0);
    for (int i = 0; i < 8; i++) length_limit[8 * i + 3] = 1518;
    traffic_classes = 4'b1111;
    traffic_percent = 100;
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    traffic_on = 1;
    fork
      begin
        for (int i = 0; i < 8; i++)
          configure_static(8 * i + 3, (i % 2) ? 32'h0010_0000 : 32'h0004_0000, (i % 2) ? 32'h0006_4000 : 32'h0001_9000);
        read_check(ADDR_ENQ);
        read_check(ADDR_REL);
        read_check(ADDR_QCOUNT + 16'd12);
        read_check(flow_addr(11, 2));
      end
      begin
        wait_edges(200);
        window_open();
        wait_edges(4000);
        window_close(enqueue_mfps, release_mfps);
      end
    join
    traffic_on = 0;
    $display("FIGURE enqueue_mfps %0.2f", enqueue_mfps);
    $display("FIGURE release_mfps %0.2f", release_mfps);
    if (enqueue_mfps <= 595.24 || release_mfps <= 595.24)
      model.fail($sformatf("throughput %0.1f in, %0.1f out, below 595.24 M descriptors a second", enqueue_mfps,
                           release_mfps));
    finish_run(1);
  endtask

  // ---------------------------------------------------------------------------
  // Each reset alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic test_reset_alone();
    logic [31:0] value;
    start_run(0);
    traffic_classes = 4'b1100;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    traffic_on = 1;
    wait_edges(500);

    // rst_n with a control write in flight
    fork
      write_reg(flow_addr(5, 1), 32'h0000_5000);
      begin
        wait_edges(20);
        pulse_rst(6);
      end
    join
    wait_up();
    read_check(flow_addr(5, 1));
    read_check(flow_addr(5, 0));
    wait_edges(300);

    // rst_n alone, transfer and control request right after it, with the
    // queues refilling at full rate
    traffic_percent = 100;
    for (int round = 0; round < 8; round++) begin
      pulse_rst(4 + round);
      read_check(round % 2 ? ADDR_STATUS : flow_addr(round, 3));
      wait_up();
      read_check(ADDR_ENQ);
      wait_edges(100 + random_below(100));
    end

    // cfg_rst_n with a control write in flight
    fork
      write_reg(flow_addr(6, 1), 32'h0000_6000);
      begin
        @(posedge cfg_clk);
        repeat (4) @(posedge cfg_clk);
        pulse_cfg_reset(5);
        control(0, flow_addr(6, 1), 0, value, 1);
      end
    join
    read_check(ADDR_ID);

    // cfg_rst_n while idle, request in the first cycle after
    pulse_cfg_reset(4);
    control(0, ADDR_ID, 0, value, 1);
    read_check(ADDR_QCOUNT + 16'd40);

    // rst_n and cfg_rst_n with requests held through them
    reset_inflow_cases();

    // bus_rst_n alone
    wait_edges(100);
    pulse_bus_reset(6);
    wait_edges(400);
    finish_run(1);
  endtask

  // ---------------------------------------------------------------------------
  // rst_n while a descriptor is offered at every edge
  // ---------------------------------------------------------------------------

  // One rst_n pulse between edges, with in_valid high from its fall until
  // in_ready rises. in_ready must rise at the 131st edge after rst_n rises,
  // so it is first sampled high at the 132nd.
  task automatic inflow_reset(int cycles, real fraction);
    longint gaps;
    gaps = offer_gaps;
    pulse_rst_between(cycles, fraction);
    wait_up();
    if (offer_gaps != gaps)
      model.fail($sformatf("in_valid low at %0d edges while rst_n acted or the walk ran", offer_gaps - gaps));
    if (walk_done_edge - rst_rise_edge != 131)
      model.fail($sformatf("in_ready rose at the %0dth edge after rst_n rose, expected the 131st",
                           walk_done_edge - rst_rise_edge));
  endtask

  task automatic reset_inflow_cases();
    logic [31:0] value;
    int          fill_queues[4];
    traffic_classes = 4'b1100;
    traffic_percent = 100;
    ready_mode = READY_HIGH;
    traffic_on = 1;
    wait_edges(300);

    // 3rd edge from 9 before to 9 after a refresh slot, 4 to 12 cycles low
    for (int round = 0; round < 10; round++) begin
      longint slot;
      int     cycles;
      real    fraction;
      cycles = 4 + (3 * round + random_below(3)) % 9;
      fraction = 0.2 + 0.006 * real'(random_below(101));
      if (round == 3) begin
        // FLOW_BURST write raised just before the fall
        // The reset acts before the cfg_clk side can take the request, so
        // the write must wait through the walk and be acknowledged once.
        write_reg(flow_addr(23, 0), 32'h0004_0000);
        @(posedge cfg_clk);
        while (ctl_ack || !cfg_rst_n) @(posedge cfg_clk);
        fork
          control(1, flow_addr(23, 1), 32'h0000_7000, value, 1);
          inflow_reset(cycles, fraction);
          begin
            int acks;
            bit ack_last;
            acks = 0;
            ack_last = 0;
            @(posedge cfg_clk);
            while (control_busy) begin
              if (ctl_ack && !regulator_up) model.fail("ctl_ack while rst_n acts or the walk runs");
              if (ctl_ack && !ack_last) acks++;
              ack_last = ctl_ack;
              @(posedge cfg_clk);
            end
            if (acks != 1) model.fail($sformatf("%0d acknowledges of one write held over rst_n", acks));
          end
        join
        read_check(flow_addr(23, 1));
        read_check(flow_addr(23, 0));
      end else begin
        slot = refresh_origin;
        while (slot < edge_count + 24) slot += 256;
        while (edge_count < slot + 2 * round - 13) @(tick);
        inflow_reset(cycles, fraction);
        $display("NOTE rst_n low for %0d cycles, its 3rd edge %0d edges from a refresh slot", cycles,
                 rst_fall_edge + 2 - slot);
      end
      wait_edges(100 + random_below(100));
    end

    // four queues take 16 again while out_ready is low
    fill_queues = '{3, 20, 37, QUEUES - 1};
    inflow_reset(6, 0.5);
    traffic_queues = 0;
    foreach (fill_queues[i]) traffic_queues[fill_queues[i]] = 1;
    ready_mode = READY_LOW;
    wait_edges(120);
    foreach (fill_queues[i]) read_check(ADDR_QCOUNT + 16'(4 * fill_queues[i]));
    read_check(ADDR_DROP);
    ready_mode = READY_HIGH;
    traffic_queues = '1;
    wait_edges(200);

    // ctl_req held while cfg_rst_n falls and rises, at each cycle of a write
    // cfg_rst_n drops the access on the cfg_clk side, so the request still
    // high after it is a new one to the block and to the model.
    for (int offset = 0; offset < 12; offset++) begin
      logic [15:0] addr;
      logic [31:0] burst;
      real         fraction_ns;
      int          waited;
      addr = flow_addr(24, 1);
      burst = 32'h0000_0300 + 32'(offset);
      fraction_ns = 2.0 + 1.5 * real'(offset % 5);
      @(posedge cfg_clk);
      while (ctl_ack || !cfg_rst_n) @(posedge cfg_clk);
      ctl_we <= 1;
      ctl_addr <= addr;
      ctl_wdata <= burst;
      ctl_req <= 1;
      posted.push_back('{POST_REQUEST, 1'b1, addr, burst});
      control_busy = 1;
      repeat (offset) @(posedge cfg_clk);
      #(fraction_ns);
      cfg_rst_n = 0;
      posted.push_back('{POST_CFGRESET, 1'b0, 16'd0, 32'd0});
      repeat (4 + offset % 4) @(posedge cfg_clk);
      #(fraction_ns);
      cfg_rst_n = 1;
      posted.push_back('{POST_REQUEST, 1'b1, addr, burst});

      waited = 0;
      while (!ctl_ack && waited < 100) begin
        @(posedge cfg_clk);
        waited++;
      end
      if (ctl_ack) posted.push_back('{POST_ACK, 1'b1, addr, ctl_rdata});
      else model.fail($sformatf("no ctl_ack after cfg_rst_n for a write held %0d cycles before it", offset));
      ctl_req <= 0;
      @(posedge cfg_clk);
      while (ctl_ack) @(posedge cfg_clk);
      control_busy = 0;
      read_check(addr);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets at their minimum lengths
  // ---------------------------------------------------------------------------

  task automatic test_reset_together();
    logic [31:0] value;
    fork
      start_run(1);
      begin
        repeat (4) @(posedge cfg_clk);
        @(posedge cfg_clk);
        control(0, ADDR_ID, 0, value, 1);
      end
    join
    traffic_classes = 4'b1100;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    traffic_on = 1;
    wait_edges(300);

    // rst_n over the cycles of one control write
    for (int offset = 0; offset < 190; offset++) begin
      fork
        write_reg(flow_addr(20, 1), 32'h0000_0100 + 32'(offset));
        begin
          while (!ctl_req) @(tick);
          repeat (offset) @(tick);
          pulse_rst(4);
        end
      join
      wait_up();
      read_check(flow_addr(20, 1));
    end

    // cfg_rst_n over the cycles of one control write
    for (int offset = 0; offset < 26; offset++) begin
      fork
        write_reg(flow_addr(21, 1), 32'h0000_0200 + 32'(offset));
        begin
          @(posedge cfg_clk);
          while (!ctl_req) @(posedge cfg_clk);
          repeat (offset) @(posedge cfg_clk);
          pulse_cfg_reset(4);
          control(0, flow_addr(21, 1), 0, value, 1);
        end
      join
    end

    // bus_rst_n at its minimum
    for (int i = 0; i < 3; i++) begin
      wait_edges(40 + random_below(60));
      pulse_bus_reset(4);
    end

    // all three together at their minimum
    wait_edges(200);
    fork
      pulse_rst(4);
      begin
        pulse_cfg_reset(4);
        control(0, ADDR_STATUS, 0, value, 1);
      end
      pulse_bus_reset(4);
    join
    wait_up();
    wait_edges(300);
    finish_run(1);
  endtask

  // ---------------------------------------------------------------------------
  // Same flow at short distances (frames, refresh, control writes)
  // ---------------------------------------------------------------------------

  task automatic test_flow_order();
    logic [31:0] value;
    longint      base, slot;
    int          next_queue;
    start_run(0);
    set_tod_step(1000);

    // chain flows: 64-byte frames 42 ns apart
    configure_static(40, 32'h0008_0000, 32'h0000_2A00);
    for (int flow = 8; flow < 16; flow++) configure_static(flow, 32'h0008_0000, 32'h0000_2A00);

    // frames of one flow at distances 1 to 12
    for (int distance = 1; distance <= 12; distance++) begin
      base = edge_count + 4;
      for (int j = 0; j < 3; j++) send((3 * distance + j) % 48, 40, 64, base + j * distance);
      wait_released();
    end

    // a group time ahead of the bucket, forwarded to the next frame of the
    // flow; bits 4 to 8 of the stamp are set
    configure_static(49, 32'h0001_999A, 32'h0007_D000);
    for (int distance = 1; distance <= 12; distance++) begin
      logic [27:0] target;
      target = (28'(tod_ps / 1000) + 28'd700) | 28'h1F0;
      configure_dynamic(49, {28'(tod_ps / 1000), 8'd0}, target);
      base = edge_count + 4;
      send(30 + distance % 8, 49, 64, base);
      send(38 + distance % 8, 49, 64, base + distance);
      wait_released();
      read_check(flow_addr(49, 3));
    end

    // frames of the flows around two refresh slots
    next_queue = 0;
    for (int round = 0; round < 2; round++) begin
      int index;
      wait_edges(20);
      slot = refresh_origin;
      while (slot < edge_count + 40) slot += 256;
      index = int'((slot - walk_done_edge) / 256);
      if (index < 9) begin
        slot += 256 * (9 - index);
        index = 9;
      end
      if (index > 14) index = 14;
      for (int offset = -10; offset <= 12; offset++) begin
        int flow;
        flow = index - 1 + (offset + 12 + round) % 3;
        send(16 + next_queue, flow, 64, slot + offset);
        next_queue = (next_queue + 1) % (QUEUES - 16);
      end
      wait_released();
    end

    // control writes of the static word with frames close around them:
    // 1 ns a byte with a 2 us bucket, and 0.1 ns a byte with a 16 ns bucket
    length_limit[48] = 64;
    configure_static(48, 32'h0010_0000, 32'h0007_D000);
    for (int rep = 0; rep < 6; rep++) begin
      bit to_fast;
      to_fast = (rep % 2) == 0;
      write_reg(flow_addr(48, 0), to_fast ? 32'h0001_999A : 32'h0010_0000);
      fork
        write_reg(flow_addr(48, 1), to_fast ? 32'h0000_1000 : 32'h0007_D000);
        begin
          base = edge_count;
          for (int j = 0; j < 11; j++) send(j, 48, 64, base - 10 + rep + 6 * j);
        end
      join
      staged_rate_shadow = to_fast ? 32'h0001_999A : 32'h0010_0000;
      wait_flow_drained(48);
      send(20, 48, 64);
      send(21, 48, 64);
      wait_flow_drained(48);
      read_check(flow_addr(48, 2));
    end

    // control writes of the dynamic word with frames close around them
    for (int rep = 0; rep < 6; rep++) begin
      logic [27:0] target;
      target = 28'(tod_ps / 1000) + 28'd300;
      write_reg(flow_addr(48, 2), {target - 28'd40, 8'd0});
      fork
        write_reg(flow_addr(48, 3), {target, 4'(28'(target - 28'd40) >> 24)});
        begin
          base = edge_count;
          for (int j = 0; j < 11; j++) send(24 + j, 48, 64, base - 10 + rep + 6 * j);
        end
      join
      wait_flow_drained(48);
      read_check(flow_addr(48, 3));
      read_check(flow_addr(48, 2));
    end
    read_check(flow_addr(48, 0));
    read_check(flow_addr(48, 1));
    finish_run(1);
  endtask

  // ---------------------------------------------------------------------------
  // Pops and enqueues that meet
  // ---------------------------------------------------------------------------

  // Puts a head of the chain flow into queue q, with a primer first so that its
  // stamp lies 42 ns ahead, and returns the edge at which it becomes due.
  task automatic chain_head(int flow, int primer_queue, int q, output longint due);
    logic [27:0] stamp;
    send(primer_queue, flow, 64);
    send(q, flow, 64);
    wait_sent();
    wait_head(q, stamp);
    due = due_edge_of(stamp);
  endtask

  // The stream fills queues 0 to QUEUES - 9, and the last eight queues hold
  // the pops and primers.
  task automatic test_collide();
    real    enqueue_mfps, release_mfps;
    longint due;
    int     iteration, stream, pop_base;
    stream = QUEUES - 8;
    pop_base = QUEUES - 8;
    start_run(0);
    set_tod_step(1000);
    for (int flow = 50; flow < 53; flow++) configure_static(flow, 32'h0008_0000, 32'h0000_2A00);

    // a pop that leaves a head behind, inside a stream of enqueues into empty queues
    for (int round = 0; round < 24; round++) begin
      longint start;
      start = edge_count + 8;
      send(pop_base + round % 8, 64 + round % 8, 64, start);
      send(pop_base + round % 8, 72 + round % 8, 64, start + 1 + round / 8);
      for (int q = 0; q < stream; q++) send(q, 80 + q, 64, start + 4 + round % 8 + q);
      wait_released();
    end

    // engine slots taken by control accesses during such a stream
    // A request reaches its slot about 20 edges after it is raised, so the
    // requests spread over all but the last 20 edges of the stream.
    for (int round = 0; round < 12; round++) begin
      longint start;
      start = edge_count + 8;
      send(pop_base + round % 8, 64 + round % 8, 64, start);
      send(pop_base + round % 8, 72 + round % 8, 64, start + 1);
      for (int q = 0; q < stream; q++) send(q, 80 + q, 64, start + 4 + q);
      fork
        begin
          while (edge_count < start + round * (stream - 20) / 12) @(tick);
          read_check(flow_addr(round, 2));
        end
        wait_released();
      join
    end

    // pop and enqueue of one queue at counts 1, 2 and 16
    iteration = 0;
    for (int count_index = 0; count_index < 3; count_index++) begin
      int count;
      count = count_index == 0 ? 1 : (count_index == 1 ? 2 : 16);
      for (int offset = -2; offset <= 4; offset++) begin
        int q, primer;
        q = 8 + iteration % 32;
        primer = pop_base + iteration % 8;
        wait_queue_empty(q);
        send(primer, 50, 64);
        send(q, 50, 64);
        for (int i = 1; i < count; i++) send(q, 100 + i, 64);
        wait_sent();
        begin
          logic [27:0] stamp;
          wait_head(q, stamp);
          due = due_edge_of(stamp);
        end
        send(q, 120 + iteration % 8, 64, due + offset, count == 16);
        wait_released();
        wait_queue_empty(q);
        iteration++;
      end
    end
    read_check(ADDR_DROP);
    read_check(ADDR_QCOUNT + 16'd8);

    // a pop that leaves a head behind and an enqueue into an empty queue
    for (int variant = 0; variant < 2; variant++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        int qa, qb;
        qa = 4 + (iteration % 20);
        qb = 24 + (iteration % 16);
        chain_head(50, pop_base + iteration % 4, qa, due);
        if (variant == 0) begin
          send(qa, 130 + iteration % 8, 64);
          send(pop_base + 4, 52, 64, due + offset - 21);
          send(qb, 52, 64, due + offset);
        end else begin
          send(qa, 51, 64);
          send(pop_base + 5, 51, 64, due - 21);
          send(qb, 140 + iteration % 8, 64, due + offset);
        end
        wait_released();
        iteration++;
      end
    end

    // the same under the sustained workload
    set_tod_step(longint'(period_ns * 1000.0));
    traffic_classes = 4'b1100;
    traffic_queues = ((64'd1 << (QUEUES - 4)) - 64'd1) & ~64'hFFFF;
    traffic_percent = 100;
    ready_mode = READY_RANDOM;
    ready_percent = 97;
    traffic_on = 1;
    wait_edges(100);
    window_open();
    for (int i = 0; i < 10; i++) begin
      logic [27:0] stamp;
      int          qa, qb, primer;
      qa = 4 + i % 6;
      qb = 10 + i % 6;
      primer = QUEUES - 4 + i % 4;
      wait_queue_empty(primer);
      wait_queue_empty(qa);
      send(primer, 50, 64);
      send(qa, 50, 64);
      send(qa, 64 + i % 4, 64);
      wait_sent();
      wait_head(qa, stamp);
      due = due_edge_of(stamp);
      send(qb, 68 + i % 4, 64, due + (i % 5) - 2);
      wait_edges(120);
    end
    window_close(enqueue_mfps, release_mfps);
    $display("NOTE collisions under load: %0.1f M transfers/s in, %0.1f out", enqueue_mfps, release_mfps);
    finish_run(1);
  endtask

  // ---------------------------------------------------------------------------
  // rst_n released at chosen times of day
  // ---------------------------------------------------------------------------

  task automatic test_walk_tod();
    logic [27:0] points[4];
    points[0] = 28'd0;
    points[1] = 28'h7FF_FFFF;
    points[2] = 28'h800_0001;
    points[3] = 28'hFFF_FFFB;
    start_run(0);
    for (int i = 0; i < 4; i++) begin
      @(tick);
      rst_n <= 0;
      staged_rate_known = 0;
      repeat (5) @(tick);
      tod_jump_value = points[i];
      tod_jump = 1;
      @(tick);
      rst_n <= 1;
      wait_up();
      if (tod_at_rise != points[i]) model.fail($sformatf("rst_n rose at tod %h, not %h", tod_at_rise, points[i]));
      read_check(flow_addr(70 + i, 3));
      read_check(flow_addr(70 + i, 2));
      configure_static(60, 32'h0008_0000, 32'h0000_2A00);
      for (int j = 0; j < 16; j++) begin
        int q;
        q = random_below(QUEUES - 16);
        send(q, 128 + q + 64 * random_below(2), 64 + random_below(1400));
      end
      for (int j = 0; j < 5; j++) send(QUEUES - 16 + j, 60, 64);
      wait_released();
      read_check(ADDR_ENQ);
    end
    finish_run(1);
  endtask

  // ---------------------------------------------------------------------------
  // Refresh passing frames that wait longer than their burst
  // ---------------------------------------------------------------------------

  task automatic test_refresh();
    logic [27:0] t0, bound;
    longint      pulse_edge, start_edge;
    int          flow_ahead;
    start_run(0);
    set_tod_step(1000);
    for (int flow = 8; flow < 12; flow++) begin
      length_limit[flow] = 64;
      configure_static(flow, 32'h0002_0000, 32'h0000_1500);
    end
    t0 = 28'(tod_ps / 1000) + 28'd800;
    configure_dynamic(90, {t0 + 28'd200, 8'd0}, t0 + 28'd200);
    configure_dynamic(91, {t0 + 28'd250, 8'd0}, t0 + 28'd250);
    configure_dynamic(92, {t0 + 28'd300, 8'd0}, t0 + 28'd300);
    start_edge = edge_count;
    for (int k = 0; k < 4; k++) begin
      send(8 + k, 8 + k, 64);
      send(8 + k, 91, 64);
      send(8 + k, 8 + k, 64);
      send(8 + k, 8 + k, 64);
    end
    send(20, 90, 64);
    send(21, 90, 64);
    for (int k = 0; k < 4; k++) send(24 + k, 92, 64);
    wait_sent();
    while (28'(tod_ps / 1000) != t0 + 28'd150 && edge_count < start_edge + 2000) @(tick);
    ready_mode = READY_LOW;
    pulse_edge = walk_done_edge + 256 * 13;
    if (pulse_edge < edge_count + 400) pulse_edge = edge_count + 400;
    while (edge_count < pulse_edge) @(tick);
    ready_pulse = 4;
    wait_edges(40);
    ready_mode = READY_HIGH;
    wait_released();
    for (int flow = 8; flow < 12; flow++) read_check(flow_addr(flow, 2));
    read_check(flow_addr(12, 2));
    read_check(flow_addr(13, 3));
    read_check(flow_addr(2, 3));

    // G and BE 2^20 ns after the refresh bound, which must keep them
    // The time of day is held so that the bound at the refresh is known to
    // the ns: the compare then sits one carry from moving G.
    set_tod_step(0);
    flow_ahead = int'((edge_count - walk_done_edge) / 256) + 3;
    bound = 28'(tod_ps / 1000) - WINDOW_25;
    configure_dynamic(flow_ahead, {bound + 28'h10_0000, 8'd0}, bound + 28'h10_0000);
    while (edge_count < walk_done_edge + 256 * (flow_ahead + 1) + 40) @(tick);
    read_check(flow_addr(flow_ahead, 3));
    read_check(flow_addr(flow_ahead, 2));
    set_tod_step(longint'(period_ns * 1000.0));
    finish_run(1);
  endtask

  // ---------------------------------------------------------------------------
  // A flow spread over many queues
  // ---------------------------------------------------------------------------

  task automatic test_spread();
    logic [27:0] now_tod;
    int          waited;
    tod_ps = longint'(28'hFFF_FFFF - 28'd40_000_000) * 1000;
    start_run(0);
    now_tod = 28'(tod_ps / 1000);

    // D = B = 16 ms; D = 36 ms with B = 16 ms; D held at 2^26 ns
    configure_static(100, 32'hFA00_0000, 32'hF424_0000);
    configure_static(101, 32'hFA00_0000, 32'hF424_0000);
    configure_static(102, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    now_tod = 28'(tod_ps / 1000);
    configure_dynamic(102, {now_tod - 28'h500_0000, 8'd0}, now_tod - WINDOW_25);

    for (int i = 0; i < 10; i++) send(i, 100, 3980);
    for (int i = 0; i < 4; i++) send(10 + i, 101, 9000);
    send(14, 102, 16383);
    for (int i = 0; i < 10; i++) send(20 + i, 130 + i, 64 + 100 * i);
    wait_sent();
    wait_edges(40);
    read_check(ADDR_CLAMP);
    read_check(flow_addr(102, 2));
    read_check(flow_addr(102, 3));
    read_check(flow_addr(100, 3));
    send(15, 100, 3980);
    wait_sent();
    wait_edges(40);
    read_check(ADDR_CLAMP);
    read_check(ADDR_QCOUNT + 16'd15);

    // time of day runs 32.8 us a cycle until every stamp has passed
    set_tod_step(64'd32_768_000);
    traffic_classes = 4'b1100;
    traffic_queues = 64'hFFFF_FFFF_FFFF_0000;
    traffic_percent = 20;
    traffic_on = 1;
    waited = 0;
    while (waited < 3000) begin
      bit empty;
      empty = 1;
      for (int q = 0; q < 16; q++) if (model.queue[q].size() > 0) empty = 0;
      if (empty) break;
      @(tick);
      waited++;
    end
    traffic_on = 0;
    wait_released();
    set_tod_step(longint'(period_ns * 1000.0));
    wait_edges(20);
    finish_run(1);
  endtask

  // ---------------------------------------------------------------------------
  // Credits, drops and queue numbers
  // ---------------------------------------------------------------------------

  task automatic test_credits();
    real    enqueue_mfps, release_mfps;
    longint unserved_before;
    int     unserved_expected;
    start_run(0);
    length_limit[5] = 1000;

    // flow 5 in queue 5, 1 ms a frame: sixteen wait there
    configure_static(5, 32'h3D47_5B30, 32'h0F42_4000);
    for (int i = 0; i < 17; i++) send(5, 5, 1000);
    wait_sent();

    // every other queue keeps taking descriptors at full rate
    traffic_queues = ~(64'd1 << 5);
    traffic_classes = 4'b1100;
    traffic_percent = 100;
    ready_mode = READY_HIGH;
    traffic_on = 1;
    wait_edges(100);
    window_open();
    wait_edges(600);
    traffic_on = 0;
    send(5, 5, 1000, 0, 1);
    for (int q = 0; q < QUEUES; q++) if (q != 5) send(q, q + 64 * (q % 4), 64);
    traffic_on = 1;
    wait_edges(800);
    window_close(enqueue_mfps, release_mfps);
    if (enqueue_mfps < 0.9 * 1000.0 / period_ns)
      model.fail($sformatf("ingress slowed to %0.1f M transfers/s beside a full queue", enqueue_mfps));
    $display("NOTE ingress beside the full queue: %0.1f M transfers/s", enqueue_mfps);
    traffic_on = 0;
    wait_released();
    read_check(ADDR_DROP);
    read_check(ADDR_QCOUNT + 16'd20);
    read_check(ADDR_QCOUNT + 16'd5);
    read_check(ADDR_QCOUNT + 16'd6);
    send(5, 5, 1000, 0, 1);
    wait_sent();
    wait_edges(20);
    read_check(ADDR_DROP);

    // class 3 of every port, sent without credits
    // With 48 queues each is dropped, counted in DROP_COUNT and returns no
    // credit; with 64 each is served.
    unserved_before = model.unserved;
    unserved_expected = 0;
    for (int port = 0; port < 16; port++) begin
      send(48 + port, 160 + port, 64, 0, 1);
      if (48 + port >= QUEUES) unserved_expected++;
    end
    wait_sent();
    wait_edges(40);
    read_check(ADDR_DROP);
    read_check(ADDR_ENQ);
    for (int port = 0; port < 16; port++) read_check(ADDR_QCOUNT + 16'(4 * (48 + port)));
    wait_released();
    wait_edges(40);
    if (model.unserved - unserved_before != unserved_expected)
      model.fail($sformatf("%0d of 16 class-3 descriptors met no queue, expected %0d", model.unserved - unserved_before,
                           unserved_expected));

    // one queue in each macro on the same rows, so that reads and writes of
    // different macros meet on one row
    traffic_queues = 64'h0101_0101_0101_0101;
    traffic_percent = 100;
    traffic_on = 1;
    wait_edges(1500);
    traffic_on = 0;
    wait_released();

    // a head in every queue but 5, with stamps in random order, held in the
    // sorter while out_ready is low
    ready_mode = READY_LOW;
    wait_edges(8);
    for (int q = 0; q < QUEUES; q++) if (q != 5) send(q, 192 + q, 64, 0, 0, 1, -(200 + random_below(20000)));
    wait_sent();
    wait_edges(40);
    read_check(ADDR_QCOUNT + 16'd252);
    ready_mode = READY_HIGH;
    wait_released();

    // every served queue carried traffic, ports 12 to 15 included
    for (int q = 0; q < QUEUES; q++)
      if (model.queue_delivered[q] == 0)
        model.fail($sformatf("queue %0d (class %0d, port %0d) delivered nothing", q, q / 16, q % 16));
    finish_run(1);
  endtask

  // ---------------------------------------------------------------------------
  // Register map and counters
  // ---------------------------------------------------------------------------

  task automatic test_control();
    logic [31:0] value;
    logic [27:0] now_tod;
    int          full_queue;
    start_run(0);

    // identification and reserved addresses
    read_check(ADDR_ID);
    read_check(ADDR_ID + 16'd1);
    read_check(ADDR_ID + 16'd3);
    read_check(ADDR_CONFIG);
    read_check(ADDR_STATUS);
    read_check(16'h000C);
    read_check(16'h0024);
    read_check(16'h00FC);
    read_check(16'h0200);
    read_check(16'h7FFC);
    read_check(16'h9000);
    read_check(16'hFFFE);
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    write_reg(ADDR_CONFIG, 32'hFFFF_FFFF);
    write_reg(ADDR_STATUS, 32'h0);
    write_reg(ADDR_QCOUNT + 16'd12, 32'h5);
    write_reg(16'h000C, 32'h1234_5678);
    read_check(ADDR_ID);
    read_check(ADDR_CONFIG);
    read_check(ADDR_STATUS);
    read_check(16'h000C);

    // staging registers are shared by all flows
    write_reg(flow_addr(3, 0), 32'h0012_3456);
    write_reg(flow_addr(7, 1), 32'h0000_4000);
    staged_rate_known = 0;
    read_check(flow_addr(7, 0));
    read_check(flow_addr(7, 1));
    read_check(flow_addr(3, 0));
    read_check(flow_addr(3, 1));
    read_check(flow_addr(255, 0) + 16'd2);

    // dynamic word, and frames before and after it
    send(30, 9, 64);
    wait_sent();
    now_tod = 28'(tod_ps / 1000);
    configure_dynamic(9, {now_tod + 28'd600, 8'h80}, now_tod + 28'd700);
    read_check(flow_addr(9, 2));
    read_check(flow_addr(9, 3));
    send(31, 9, 64);
    send(32, 9, 64);
    wait_released();

    // counters: exact when idle, cleared during traffic
    traffic_classes = 4'b1100;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    traffic_on = 1;
    wait_edges(300);
    traffic_on = 0;
    wait_released();
    read_check(ADDR_ENQ);
    read_check(ADDR_REL);
    write_reg(ADDR_ENQ, 32'h1);
    read_check(ADDR_ENQ);
    traffic_on = 1;
    wait_edges(100);
    write_reg(ADDR_REL, 32'h0);
    read_check(ADDR_REL);
    read_check(ADDR_ENQ);
    read_check(ADDR_QCOUNT + 16'd44);
    traffic_on = 0;
    wait_released();
    read_check(ADDR_REL);
    read_check(ADDR_ENQ);

    // arrivals later than tod
    for (int i = 0; i < 3; i++) send(40 + i, 200 + i, 64, 0, 0, 1, 5000);
    wait_released();
    read_check(ADDR_OLD);

    // a clamped stamp
    configure_static(30, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    send(44, 30, 16383);
    send(45, 30, 16383);
    wait_sent();
    wait_edges(30);
    read_check(ADDR_CLAMP);

    // a stamp clamped by a group time beyond the limit
    // With a rate of 0 and a burst of exactly 2^21 ns, BE' is the limit less
    // 2^21 ns, and one wrong bit in the sign of D - B gives the limit itself.
    configure_static(32, 32'h0, 32'h2000_0000);
    now_tod = 28'(tod_ps / 1000);
    configure_dynamic(32, {now_tod, 8'd0}, now_tod + WINDOW_26 + 28'h10_0000);
    send(46, 32, 64);
    wait_sent();
    wait_edges(30);
    read_check(flow_addr(32, 2));
    read_check(flow_addr(32, 3));
    read_check(ADDR_CLAMP);

    // a bucket ending just after the limit
    // The time of day is held so that the limit is known to the ns. A 4076-byte
    // frame at this rate lasts 1/256 ns less than the burst of 2^21 ns, and a
    // bucket end of Lim + 1/2 ns clamps S and leaves BE' at the limit. Taking
    // the bucket end for one before the limit gives Lim - 1/256 ns instead.
    set_tod_step(0);
    configure_static(33, 32'h1FFF_FFFF, 32'h2000_0000);
    now_tod = 28'(tod_ps / 1000);
    configure_dynamic(33, {now_tod + WINDOW_26 - 28'h20_0000, 8'h80}, now_tod);
    send(47, 33, 4076);
    wait_sent();
    wait_edges(30);
    read_check(flow_addr(33, 2));
    read_check(flow_addr(33, 3));
    read_check(ADDR_CLAMP);
    set_tod_step(longint'(period_ns * 1000.0));

    // a descriptor sent without a credit into a full queue, port 2 of the
    // highest class
    full_queue = 16 * (QUEUES / 16 - 1) + 2;
    now_tod = 28'(tod_ps / 1000);
    configure_dynamic(31, {now_tod + 28'h100_0000, 8'd0}, now_tod + 28'h100_0000);
    for (int i = 0; i < 16; i++) send(full_queue, 31, 64);
    wait_sent();
    wait_edges(20);
    send(full_queue, 31, 64, 0, 1);
    wait_sent();
    wait_edges(20);
    read_check(ADDR_DROP);
    for (int q = 0; q < QUEUE_NUMBERS; q++) read_check(ADDR_QCOUNT + 16'(4 * q));
    read_check(ADDR_QCOUNT + 16'd252);

    // clear every counter
    for (int i = 0; i < 5; i++) write_reg(ADDR_CLAMP + 16'(4 * i), 32'hFFFF_FFFF);
    finish_run(1);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic, configuration and resets
  // ---------------------------------------------------------------------------

  task automatic test_random();
    int   length, flow, edges;
    start_run(0);
    for (int f = 0; f < FLOWS; f++) length_limit[f] = 1518;
    traffic_classes = 4'b1111;
    traffic_percent = 60 + random_below(41);
    ready_mode = READY_RANDOM;
    ready_percent = 70 + random_below(30);
    traffic_on = 1;
    edges = 6000;
    fork
      begin
        int phase;
        phase = 0;
        while (edge_count < walk_done_edge + edges) begin
          int choice;
          choice = random_below(100);
          if (choice < 20) begin
            logic [31:0] rate;
            flow = random_below(FLOWS);
            rate = 32'(random_below(1 << 21));
            configure_static(flow, rate, 32'((longint'(rate) * 1538 >> 12) + 64'(random_below(4096))));
          end else if (choice < 35) begin
            logic [27:0] now_tod;
            flow = random_below(FLOWS);
            now_tod = 28'(tod_ps / 1000);
            configure_dynamic(flow, {now_tod + 28'(random_below(2000)) - 28'd1000, 8'(random_below(256))},
                              now_tod + 28'(random_below(1500)));
          end else if (choice < 45) begin
            write_reg(ADDR_CLAMP + 16'(4 * random_below(5)), 32'(random64()));
          end else if (choice < 75) begin
            read_check(flow_addr(random_below(FLOWS), random_below(4)));
          end else if (choice < 90) begin
            read_check(ADDR_QCOUNT + 16'(4 * random_below(QUEUE_NUMBERS)));
          end else begin
            read_check(ADDR_CLAMP + 16'(4 * random_below(5)));
          end
          if (phase == 0 && edge_count > walk_done_edge + edges / 3) begin
            phase = 1;
            pulse_cfg_reset(4 + random_below(4));
            read_check(ADDR_ID);
          end
        end
      end
      begin
        while (edge_count < walk_done_edge + edges) begin
          wait_edges(200 + random_below(400));
          if (random_below(4) == 0) begin
            ready_mode = READY_LOW;
            wait_edges(random_below(300));
            ready_mode = READY_RANDOM;
          end
          if (random_below(6) == 0) pulse_bus_reset(4 + random_below(8));
          traffic_percent = 50 + random_below(51);
        end
      end
      begin
        wait_edges(edges / 2 + random_below(edges / 4));
        pulse_rst(4 + random_below(8));
        wait_up();
      end
    join
    finish_run(1);
  endtask

endmodule
