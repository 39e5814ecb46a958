// =============================================================================
// ir_model_pkg.sv - reference model of the regulator at its ports
// =============================================================================

`timescale 1ns/1ps

`ifndef IR_QUEUES
`define IR_QUEUES 64
`endif

package ir_model_pkg;

  // ===========================================================================
  // Sizes, bounds and register map
  // ===========================================================================

  // Queue numbers 0 to QUEUES - 1 are served, the rest are dropped
  localparam int QUEUES        = `IR_QUEUES;
  localparam int QUEUE_NUMBERS = 64;
  localparam int DEPTH         = 16;
  localparam int FLOWS         = 256;
  localparam int MAX_BRANCHES  = 16;
  localparam int HISTORY       = 65536;

  localparam int HEAD_LOOP     = 11;
  localparam int RELEASE_EDGES = 4;
  localparam int ENGINE_WAIT   = 2;
  localparam int EVENT_RING    = 64;
  localparam int TOD_E_EDGES   = 14;
  localparam int DROP_WINDOW   = 4;

  localparam logic [31:0] ID_VALUE   = 32'h7D1A_0100;
  localparam logic [27:0] WINDOW_25  = 28'h200_0000;
  localparam logic [27:0] WINDOW_26  = 28'h400_0000;

  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_CLAMP  = 16'h0010;
  localparam logic [15:0] ADDR_DROP   = 16'h0014;
  localparam logic [15:0] ADDR_OLD    = 16'h0018;
  localparam logic [15:0] ADDR_ENQ    = 16'h001C;
  localparam logic [15:0] ADDR_REL    = 16'h0020;
  localparam logic [15:0] ADDR_QCOUNT = 16'h0100;
  localparam logic [15:0] ADDR_FLOW   = 16'h8000;

  localparam int COUNT_CLAMP = 0;
  localparam int COUNT_DROP  = 1;
  localparam int COUNT_OLD   = 2;
  localparam int COUNT_ENQ   = 3;
  localparam int COUNT_REL   = 4;

  // Control access kinds
  localparam int ACCESS_VALUE    = 0;
  localparam int ACCESS_COUNTER  = 1;
  localparam int ACCESS_QCOUNT   = 2;
  localparam int ACCESS_STAGE_RB = 3;
  localparam int ACCESS_STAGE_BG = 4;
  localparam int ACCESS_STATIC   = 5;
  localparam int ACCESS_DYNAMIC  = 6;
  localparam int ACCESS_FLOW     = 7;
  localparam int ACCESS_IGNORED  = 8;

  // Posted control events
  localparam logic [1:0] POST_REQUEST  = 2'd0;
  localparam logic [1:0] POST_ACK      = 2'd1;
  localparam logic [1:0] POST_CFGRESET = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
  } ctl_event_t;

  // ===========================================================================
  // Wrap arithmetic
  // ===========================================================================

  function automatic bit later28(logic [27:0] x, logic [27:0] y);
    logic [27:0] difference;
    difference = x - y;
    return difference != 0 && !difference[27];
  endfunction

  function automatic bit before28(logic [27:0] x, logic [27:0] y);
    return later28(y, x);
  endfunction

  function automatic logic [27:0] latest28(logic [27:0] x, logic [27:0] y);
    return later28(y, x) ? y : x;
  endfunction

  function automatic logic [27:0] earliest28(logic [27:0] x, logic [27:0] y);
    return later28(x, y) ? y : x;
  endfunction

  function automatic bit later36(logic [35:0] x, logic [35:0] y);
    logic [35:0] difference;
    difference = x - y;
    return difference != 0 && !difference[35];
  endfunction

  function automatic bit before36(logic [35:0] x, logic [35:0] y);
    return later36(y, x);
  endfunction

  function automatic logic [35:0] latest36(logic [35:0] x, logic [35:0] y);
    return later36(y, x) ? y : x;
  endfunction

  function automatic logic [35:0] earliest36(logic [35:0] x, logic [35:0] y);
    return later36(x, y) ? y : x;
  endfunction

  // ===========================================================================
  // Descriptor and eligibility
  // ===========================================================================

  function automatic logic [63:0] make_desc(logic [27:0] arrival, logic [13:0] buffer, logic [13:0] length,
                                            logic [7:0] flow);
    return {arrival, buffer, length, flow};
  endfunction

  function automatic logic [35:0] duration(logic [13:0] length, logic [31:0] rate);
    logic [14:0] charged;
    logic [46:0] product;
    logic [34:0] shifted;
    charged = (length < 14'd64) ? 15'd84 : 15'(length) + 15'd20;
    product = 47'(charged) * 47'(rate);
    shifted = product[46:12];
    if (shifted > 35'h3_FFFF_FFFF) shifted = 35'h3_FFFF_FFFF;
    return 36'(shifted);
  endfunction

  typedef struct packed {
    logic [35:0] be;
    logic [27:0] g;
    logic [35:0] e0;
    logic [35:0] limit;
    logic        old;
    logic        clamp;
  } update_t;

  function automatic update_t eligibility(logic [31:0] rate, logic [31:0] burst, logic [35:0] be, logic [27:0] g,
                                          logic [63:0] desc, logic [27:0] tod_e);
    update_t     result;
    logic [27:0] arrival;
    logic [35:0] d, b, s, f, a, gq, e, be1;
    arrival = desc[63:36];
    d = duration(desc[21:8], rate);
    b = 36'(burst);
    result.old = later28(arrival, tod_e);
    if (result.old) arrival = tod_e;
    s = be + d;
    f = be + b;
    a = {arrival, 8'd0};
    gq = {g, 8'd0};
    result.e0 = latest36(latest36(a, gq), s);
    result.limit = {tod_e + WINDOW_26, 8'd0};
    result.clamp = later36(result.e0, result.limit);
    e = result.clamp ? result.limit : result.e0;
    be1 = before36(e, f) ? s : e + d - b;
    result.be = later36(be1, result.limit) ? result.limit : be1;
    result.g = 28'((37'(e) + 37'd255) >> 8);
    return result;
  endfunction

  // ===========================================================================
  // Flow record branch
  // ===========================================================================

  // One possible state of a flow record. A flow has several while the slot of a
  // control write relative to its frames is not yet known; releases and reads
  // remove the ones that they contradict.
  class ir_branch;
    int          id;
    logic [31:0] rate;
    logic [31:0] burst;
    logic [35:0] be_low;
    logic [35:0] be_high;
    logic [27:0] g_low;
    logic [27:0] g_high;
    bit          written;

    function new(int id_value);
      id = id_value;
      rate = 0;
      burst = 0;
      be_low = 0;
      be_high = 0;
      g_low = 0;
      g_high = 0;
      written = 0;
    endfunction

    function ir_branch copy(int id_value);
      ir_branch other;
      other = new(id_value);
      other.rate = rate;
      other.burst = burst;
      other.be_low = be_low;
      other.be_high = be_high;
      other.g_low = g_low;
      other.g_high = g_high;
      other.written = written;
      return other;
    endfunction

    function bit same(ir_branch other);
      return rate == other.rate && burst == other.burst && be_low == other.be_low && be_high == other.be_high &&
             g_low == other.g_low && g_high == other.g_high;
    endfunction

    function string text();
      return $sformatf("rate %h burst %h BE %h..%h G %h..%h", rate, burst, be_low, be_high, g_low, g_high);
    endfunction
  endclass

  // ===========================================================================
  // Queued descriptor
  // ===========================================================================

  class ir_entry;
    logic [63:0] desc;
    logic [5:0]  qid;
    longint      transfer_edge;
    bit          tentative;
    bit          head;
    bit          from_pop;
    longint      event_edge;
    longint      sorter_edge;
    logic [27:0] stamp_low;
    logic [27:0] stamp_high;
    logic [27:0] branch_low[int];
    logic [27:0] branch_high[int];
    longint      due_edge;
    longint      credit_edge;
    longint      previous_credit;
    longint      appear_edge;

    function new(logic [63:0] desc_value, logic [5:0] qid_value, longint edge_value);
      desc = desc_value;
      qid = qid_value;
      transfer_edge = edge_value;
      tentative = 0;
      head = 0;
      from_pop = 0;
      event_edge = -1;
      sorter_edge = -1;
      stamp_low = 0;
      stamp_high = 0;
      due_edge = -1;
      credit_edge = -1;
      previous_credit = -1;
      appear_edge = -1;
    endfunction

    function int flow();
      return int'(desc[7:0]);
    endfunction

    function string text();
      return $sformatf("q%0d flow %0d arrival %h length %0d buffer %h stamp %h..%h", qid, desc[7:0], desc[63:36],
                       desc[21:8], desc[35:22], stamp_low, stamp_high);
    endfunction
  endclass

  // ===========================================================================
  // Event counter with uncertain timing
  // ===========================================================================

  // An increment is possible from the edge at which the model learns of it and
  // certain a few edges later. A clear and a read each fall somewhere inside
  // their access, so a read is checked against a range.
  class ir_counter;
    longint possible;
    longint certain;
    longint due[$];
    longint clear_certain;
    longint clear_possible;
    longint window_certain;
    longint read_certain;

    function new();
      reset();
    endfunction

    function void reset();
      possible = 0;
      certain = 0;
      due.delete();
      clear_certain = 0;
      clear_possible = 0;
      window_certain = 0;
      read_certain = 0;
    endfunction

    function void add(longint now, int delay);
      possible++;
      due.push_back(now + delay);
    endfunction

    function void add_certain();
      possible++;
      certain++;
    endfunction

    function void add_maybe();
      possible++;
    endfunction

    function void confirm();
      certain++;
    endfunction

    function void retract();
      possible--;
    endfunction

    function void tick(longint now);
      int index;
      index = 0;
      while (index < due.size()) begin
        if (due[index] <= now) begin
          certain++;
          due.delete(index);
        end else begin
          index++;
        end
      end
    endfunction

    function void clear_request();
      window_certain = certain;
    endfunction

    function void clear_done();
      clear_certain = window_certain;
      clear_possible = possible;
    endfunction

    function void clear_abandoned();
      clear_possible = possible + 64;
    endfunction

    function void read_request();
      read_certain = certain;
    endfunction

    function bit read_matches(logic [31:0] value, output longint low, output longint high);
      low = read_certain - clear_possible;
      high = possible - clear_certain;
      if (low < 0) low = 0;
      if (high > 64'hFFFF_FFFF) high = 64'hFFFF_FFFF;
      return longint'(value) >= low && longint'(value) <= high;
    endfunction
  endclass

  // ===========================================================================
  // Model of the block
  // ===========================================================================

  class ir_model;
    longint      now;
    logic [27:0] tod;
    logic [27:0] tod_history[HISTORY];
    int          step_ns;
    int unsigned errors;
    int unsigned error_lines;
    int          next_branch;

    ir_entry     queue[QUEUE_NUMBERS][$];
    int          credits[QUEUE_NUMBERS];
    longint      credit_edges[QUEUE_NUMBERS][$];
    ir_entry     released[$];
    ir_entry     held[$];
    ir_entry     pending[$];

    ir_branch    branches[FLOWS][$];
    logic [31:0] staged_rate;
    logic [31:0] staged_be;
    ir_counter   counter[5];

    // Control access in flight
    bit          access_active;
    bit          access_write;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;
    int          access_kind;
    int          access_index;
    int          access_word;
    bit          access_slot;
    bit          access_reset;
    bit          access_abandoned;
    longint      access_end;
    logic [31:0] access_rate;
    logic [31:0] access_burst;
    logic [35:0] access_be;
    logic [27:0] access_g;
    logic [31:0] access_expect;
    ir_branch    candidates[$];
    int          qcount_low;
    int          qcount_high;
    longint      slot_window_end;
    int          slot_serial;

    // Head events at the engine, one taken a cycle
    longint      event_tag[EVENT_RING];
    int          event_count[EVENT_RING];
    longint      backlog_tag[EVENT_RING];
    int          backlog_count[EVENT_RING];
    int          skid_count[EVENT_RING];

    // Reset and walk
    bit          walking;
    longint      reset_edge;

    // Latency windows
    longint      last_ready_low;
    longint      last_credit;
    longint      last_out_transfer;
    longint      idle_reported;
    bit          previous_valid;
    bit          previous_ready;
    logic [63:0] previous_desc;
    logic [5:0]  previous_qid;

    // Statistics
    longint      enqueued;
    longint      dropped;
    longint      popped;
    longint      delivered;
    longint      unserved;
    longint      queue_delivered[QUEUE_NUMBERS];
    longint      branch_resolved;
    longint      late_checks;
    longint      order_checks;
    longint      flow_reads;
    longint      accesses;

    function new();
      now = 0;
      tod = 0;
      step_ns = 2;
      errors = 0;
      error_lines = 0;
      next_branch = 1;
      foreach (tod_history[i]) tod_history[i] = 0;
      foreach (counter[i]) counter[i] = new();
      enqueued = 0;
      dropped = 0;
      popped = 0;
      delivered = 0;
      unserved = 0;
      foreach (queue_delivered[q]) queue_delivered[q] = 0;
      branch_resolved = 0;
      late_checks = 0;
      order_checks = 0;
      flow_reads = 0;
      accesses = 0;
      access_active = 0;
      access_write = 0;
      access_addr = 0;
      access_wdata = 0;
      access_kind = 0;
      access_index = 0;
      access_word = 0;
      access_slot = 0;
      access_reset = 0;
      access_abandoned = 0;
      access_end = 0;
      access_rate = 0;
      access_burst = 0;
      access_be = 0;
      access_g = 0;
      access_expect = 0;
      qcount_low = 0;
      qcount_high = 0;
      slot_window_end = -1;
      slot_serial = 0;
      walking = 1;
      reset_edge = -1000;
      clear_state();
    endfunction

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    function void fail(string message);
      errors++;
      if (error_lines < 40) begin
        error_lines++;
        $display("ERROR edge %0d tod %h: %s", now, tod, message);
      end
    endfunction

    function void note(string message);
      $display("NOTE edge %0d tod %h: %s", now, tod, message);
    endfunction

    // -------------------------------------------------------------------------
    // State after rst_n
    // -------------------------------------------------------------------------

    function void clear_state();
      ir_branch fresh;
      foreach (queue[q]) begin
        queue[q].delete();
        credits[q] = DEPTH;
        credit_edges[q].delete();
      end
      released.delete();
      held.delete();
      pending.delete();
      for (int flow = 0; flow < FLOWS; flow++) begin
        branches[flow].delete();
        fresh = new(next_branch++);
        branches[flow].push_back(fresh);
      end
      staged_rate = 0;
      staged_be = 0;
      foreach (counter[i]) counter[i].reset();
      last_ready_low = now;
      last_credit = now;
      last_out_transfer = now;
      idle_reported = -1;
      previous_valid = 0;
      previous_ready = 0;
      previous_desc = 0;
      previous_qid = 0;
      foreach (event_tag[i]) begin
        event_tag[i] = -1;
        event_count[i] = 0;
        backlog_tag[i] = -1;
        backlog_count[i] = 0;
        skid_count[i] = 0;
      end
    endfunction

    function void reset_effect();
      bit was_walking;
      was_walking = walking;
      clear_state();
      walking = 1;
      reset_edge = now;
      if (access_active) begin
        if (access_abandoned) begin
          access_active = 0;
        end else begin
          access_reset = 1;
          if (access_kind == ACCESS_QCOUNT) qcount_low = 0;
          if (access_kind == ACCESS_STATIC) access_rate = 0;
          if (access_kind == ACCESS_DYNAMIC) access_be[31:0] = 0;
        end
      end
      if (!was_walking) note("rst_n acted: queues, counters and flow records cleared");
    endfunction

    function void walk_done(logic [27:0] tod_at_rise);
      logic [27:0] g_low, g_high;
      walking = 0;
      g_low = tod_at_rise - WINDOW_25;
      g_high = tod + 28'd2 - WINDOW_25;
      for (int flow = 0; flow < FLOWS; flow++) begin
        foreach (branches[flow][i]) begin
          branches[flow][i].g_low = g_low;
          branches[flow][i].g_high = g_high;
          branches[flow][i].be_low = {g_low, 8'd0};
          branches[flow][i].be_high = {g_high, 8'd0};
        end
      end
      if (access_active && access_kind == ACCESS_FLOW) collect(access_index);
    endfunction

    // -------------------------------------------------------------------------
    // Time of day
    // -------------------------------------------------------------------------

    function logic [27:0] tod_at(longint edge_value);
      if (edge_value > now || edge_value <= now - HISTORY || edge_value < 0) return tod;
      return tod_history[int'(edge_value % HISTORY)];
    endfunction

    function longint first_edge_reaching(logic [27:0] stamp, longint from_edge);
      longint start;
      start = from_edge;
      if (start < now - HISTORY + 1) start = now - HISTORY + 1;
      if (start < 0) start = 0;
      for (longint edge_value = start; edge_value <= now; edge_value++) begin
        if (!before28(tod_at(edge_value), stamp)) return edge_value;
      end
      return -1;
    endfunction

    // -------------------------------------------------------------------------
    // Per edge
    // -------------------------------------------------------------------------

    function void begin_edge(longint edge_value, logic [27:0] tod_value, bit out_ready_value);
      now = edge_value;
      tod = tod_value;
      tod_history[int'(now % HISTORY)] = tod_value;
      if (!out_ready_value) last_ready_low = now;
      foreach (queue[q]) begin
        if (queue[q].size() > 0) begin
          if (queue[q][0].head && queue[q][0].due_edge < 0 && !before28(tod, queue[q][0].stamp_high))
            queue[q][0].due_edge = now;
        end
      end
      foreach (counter[i]) counter[i].tick(now);
    endfunction

    // One release a cycle: with out_ready high, the output may not stay idle
    // while a head has been due in the sorter for several edges.
    function void check_idle();
      int gap;
      gap = 6 + (engine_waited(now - 10, now) ? ENGINE_WAIT : 0);
      if (walking || reset_edge > now - 40 || last_ready_low > now - 10 || last_credit > now - gap ||
          last_out_transfer > now - gap || idle_reported >= last_credit)
        return;
      foreach (queue[q]) begin
        ir_entry head_entry;
        longint  ready_edge;
        if (queue[q].size() == 0) continue;
        head_entry = queue[q][0];
        if (!head_entry.head || head_entry.tentative || head_entry.due_edge < 0) continue;
        ready_edge = head_entry.sorter_edge > head_entry.due_edge ? head_entry.sorter_edge : head_entry.due_edge;
        if (ready_edge <= now - gap) begin
          fail($sformatf("no release since edge %0d while %s has been due in the sorter since edge %0d",
                         last_credit, head_entry.text(), ready_edge));
          idle_reported = now;
          return;
        end
      end
    endfunction

    function void end_edge();
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (branches[flow].size() > 1 && !(access_active && access_index == flow)) merge_branches(flow);
      end
      decide_held();
      start_pending();
      check_idle();
      resolve_tentative();
      if (access_active && access_abandoned && now >= access_end) finish_abandoned();
      note_skid();
    endfunction

    // -------------------------------------------------------------------------
    // Head events waiting for the engine
    // -------------------------------------------------------------------------

    function void head_event(longint edge_value);
      int index;
      index = int'(edge_value % EVENT_RING);
      if (event_tag[index] != edge_value) begin
        event_tag[index] = edge_value;
        event_count[index] = 0;
      end
      event_count[index]++;
    endfunction

    function int events_at(longint edge_value);
      int index;
      if (edge_value < 0) return 0;
      index = int'(edge_value % EVENT_RING);
      return event_tag[index] == edge_value ? event_count[index] : 0;
    endfunction

    function int backlog_at(longint edge_value);
      int index;
      if (edge_value < 0) return 0;
      index = int'(edge_value % EVENT_RING);
      return backlog_tag[index] == edge_value ? backlog_count[index] : 0;
    endfunction

    // Events still waiting after edge_value. The engine takes one a cycle,
    // and none in the cycle of a reserved slot.
    function void settle_backlog(longint edge_value, bit reserved);
      int index, value;
      if (edge_value < 0) return;
      value = backlog_at(edge_value - 1) + events_at(edge_value) - (reserved ? 0 : 1);
      if (value < 0) value = 0;
      index = int'(edge_value % EVENT_RING);
      backlog_tag[index] = edge_value;
      backlog_count[index] = value;
    endfunction

    function void note_skid();
      skid_count[int'(now % EVENT_RING)] = released.size();
    endfunction

    function bit engine_waited(longint from_edge, longint to_edge);
      if (from_edge < now - EVENT_RING + 2) from_edge = now - EVENT_RING + 2;
      for (longint edge_value = from_edge; edge_value <= to_edge && edge_value < now; edge_value++)
        if (backlog_at(edge_value) > 0) return 1;
      return 0;
    endfunction

    // A pop missing at the edge before edge_value is held back by the head
    // event rule when a head could be due, the skid had room, and two new
    // heads were waiting for the engine: one held from before and one new.
    function bit pop_held(longint edge_value, bit credit_seen);
      logic [27:0] tod_value;
      if (credit_seen || edge_value - 2 < now - EVENT_RING + 2) return 0;
      if (backlog_at(edge_value - 2) + events_at(edge_value - 1) < 2) return 0;
      if (skid_count[int'((edge_value - 1) % EVENT_RING)] > 1) return 0;
      tod_value = tod_at(edge_value - 2);
      foreach (queue[q]) begin
        if (queue[q].size() == 0) continue;
        if (queue[q][0].head && !queue[q][0].tentative && queue[q][0].event_edge < edge_value - 2 &&
            !before28(tod_value, queue[q][0].stamp_low))
          return 1;
      end
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Branches of a flow
    // -------------------------------------------------------------------------

    function bit live(int flow, int id);
      foreach (branches[flow][i]) if (branches[flow][i].id == id) return 1;
      return 0;
    endfunction

    function void in_flight(int flow, ref ir_entry list[$]);
      list.delete();
      foreach (queue[q]) begin
        if (queue[q].size() > 0) begin
          if (queue[q][0].head && queue[q][0].flow() == flow) list.push_back(queue[q][0]);
        end
      end
      foreach (released[i]) if (released[i].flow() == flow) list.push_back(released[i]);
    endfunction

    function void bracket(ir_entry entry);
      bit first;
      int flow;
      first = 1;
      flow = entry.flow();
      foreach (branches[flow][i]) begin
        int id;
        id = branches[flow][i].id;
        if (entry.branch_low.exists(id)) begin
          if (first) begin
            entry.stamp_low = entry.branch_low[id];
            entry.stamp_high = entry.branch_high[id];
            first = 0;
          end else begin
            entry.stamp_low = earliest28(entry.stamp_low, entry.branch_low[id]);
            entry.stamp_high = latest28(entry.stamp_high, entry.branch_high[id]);
          end
        end
      end
    endfunction

    function void remove_branches(int flow, int ids[$]);
      ir_entry list[$];
      if (ids.size() == 0) return;
      for (int i = branches[flow].size() - 1; i >= 0; i--) begin
        foreach (ids[k]) begin
          if (branches[flow][i].id == ids[k]) begin
            branches[flow].delete(i);
            break;
          end
        end
      end
      branch_resolved += ids.size();
      in_flight(flow, list);
      foreach (list[i]) begin
        bracket(list[i]);
        if (list[i].due_edge >= 0 && before28(tod, list[i].stamp_high)) list[i].due_edge = -1;
      end
    endfunction

    function void merge_branches(int flow);
      ir_entry list[$];
      int      drop[$];
      in_flight(flow, list);
      for (int i = 0; i < branches[flow].size(); i++) begin
        for (int j = i + 1; j < branches[flow].size(); j++) begin
          bit equal;
          int a, b;
          a = branches[flow][i].id;
          b = branches[flow][j].id;
          equal = branches[flow][i].same(branches[flow][j]);
          foreach (list[k]) begin
            if (list[k].branch_low.exists(a) != list[k].branch_low.exists(b)) equal = 0;
            else if (list[k].branch_low.exists(a) &&
                     (list[k].branch_low[a] != list[k].branch_low[b] ||
                      list[k].branch_high[a] != list[k].branch_high[b])) equal = 0;
          end
          foreach (drop[k]) if (drop[k] == b) equal = 0;
          if (equal) drop.push_back(b);
        end
      end
      if (drop.size() > 0) begin
        remove_branches(flow, drop);
        branch_resolved -= drop.size();
      end
    endfunction

    function void apply_access(ir_branch branch);
      if (access_kind == ACCESS_STATIC) begin
        branch.rate = access_rate;
        branch.burst = access_burst;
      end else begin
        branch.be_low = access_be;
        branch.be_high = access_be;
        branch.g_low = access_g;
        branch.g_high = access_g;
      end
      branch.written = 1;
    endfunction

    // A frame of a flow with a control write in flight: the write may take its
    // slot just before this frame, so every branch that has not seen the write
    // gets a child that has.
    function void split(int flow);
      ir_branch parents[$];
      ir_entry  list[$];
      parents = branches[flow];
      in_flight(flow, list);
      foreach (parents[i]) begin
        if (!parents[i].written) begin
          ir_branch child;
          if (branches[flow].size() >= MAX_BRANCHES) begin
            fail($sformatf("model: flow %0d has more than %0d possible states", flow, MAX_BRANCHES));
            return;
          end
          child = parents[i].copy(next_branch++);
          apply_access(child);
          branches[flow].push_back(child);
          foreach (list[k]) begin
            if (list[k].branch_low.exists(parents[i].id)) begin
              list[k].branch_low[child.id] = list[k].branch_low[parents[i].id];
              list[k].branch_high[child.id] = list[k].branch_high[parents[i].id];
            end
          end
          if (access_kind == ACCESS_FLOW && access_index == flow) candidates.push_back(child.copy(child.id));
        end
      end
    endfunction

    function void collect(int flow);
      foreach (branches[flow][i]) candidates.push_back(branches[flow][i].copy(branches[flow][i].id));
    endfunction

    // -------------------------------------------------------------------------
    // Head processing
    // -------------------------------------------------------------------------

    function void start_head(ir_entry entry, longint event_edge);
      int          flow;
      logic [27:0] tod_low, tod_high;
      bit          clamp_possible, clamp_certain, old_possible, old_certain;
      flow = entry.flow();
      tod_low = tod_at(event_edge < now ? event_edge : now);
      tod_high = tod + 28'(TOD_E_EDGES * step_ns);
      entry.head = 1;
      entry.event_edge = event_edge;
      entry.sorter_edge = event_edge + HEAD_LOOP;
      entry.due_edge = -1;
      if (access_active && (access_kind == ACCESS_STATIC || access_kind == ACCESS_DYNAMIC) &&
          access_index == flow && !(access_reset && walking))
        split(flow);
      clamp_possible = 0;
      clamp_certain = 1;
      old_possible = 0;
      old_certain = 1;
      foreach (branches[flow][i]) begin
        ir_branch branch;
        update_t  low, high;
        branch = branches[flow][i];
        low = eligibility(branch.rate, branch.burst, branch.be_low, branch.g_low, entry.desc, tod_low);
        high = eligibility(branch.rate, branch.burst, branch.be_high, branch.g_high, entry.desc, tod_high);
        entry.branch_low[branch.id] = low.g;
        entry.branch_high[branch.id] = high.g;
        branch.be_low = low.be;
        branch.be_high = high.be;
        branch.g_low = low.g;
        branch.g_high = high.g;
        if (later36(high.e0, low.limit)) clamp_possible = 1;
        if (!later36(low.e0, high.limit)) clamp_certain = 0;
        if (later28(entry.desc[63:36], tod_low)) old_possible = 1;
        if (!later28(entry.desc[63:36], tod_high)) old_certain = 0;
      end
      bracket(entry);
      if (!before28(tod, entry.stamp_high)) entry.due_edge = now;
      if (clamp_certain) counter[COUNT_CLAMP].add(now, TOD_E_EDGES);
      else if (clamp_possible) counter[COUNT_CLAMP].add_maybe();
      if (old_certain) counter[COUNT_OLD].add(now, TOD_E_EDGES);
      else if (old_possible) counter[COUNT_OLD].add_maybe();
      if (access_active && access_kind == ACCESS_FLOW && access_index == flow) collect(flow);
    endfunction

    function bit head_stamp(int q, output logic [27:0] low, output logic [27:0] high);
      low = 0;
      high = 0;
      if (queue[q].size() == 0) return 0;
      if (!queue[q][0].head) return 0;
      low = queue[q][0].stamp_low;
      high = queue[q][0].stamp_high;
      return 1;
    endfunction

    function int branch_count(int flow);
      return branches[flow].size();
    endfunction

    // -------------------------------------------------------------------------
    // Ingress
    // -------------------------------------------------------------------------

    function void transfer(logic [63:0] desc, logic [5:0] qid);
      ir_entry entry;
      entry = new(desc, qid, now);
      if (walking) begin
        fail($sformatf("transfer accepted while rst_n acts or the walk runs: %s", entry.text()));
        return;
      end
      if (int'(qid) >= QUEUES) begin
        dropped++;
        unserved++;
        counter[COUNT_DROP].add(now, 3);
        return;
      end
      credits[qid]--;
      if (credits[qid] < 0) begin
        held.push_back(entry);
        return;
      end
      accept(entry, 0);
    endfunction

    function void accept(ir_entry entry, bit tentative);
      int     q;
      longint event_edge;
      q = int'(entry.qid);
      entry.tentative = tentative;
      queue[q].push_back(entry);
      enqueued++;
      if (tentative) begin
        counter[COUNT_ENQ].add_maybe();
        counter[COUNT_DROP].add_maybe();
      end else begin
        counter[COUNT_ENQ].add(now, 3);
      end
      if (queue[q].size() == 1) begin
        event_edge = entry.transfer_edge + 1;
        if (credit_edges[q].size() > 0 && credit_edges[q][$] - 1 > event_edge) event_edge = credit_edges[q][$] - 1;
        entry.event_edge = event_edge;
        entry.from_pop = 0;
        pending.push_back(entry);
        head_event(event_edge);
      end
      note_queue(q);
    endfunction

    // Head events reach the engine in the order of their edges, an enqueue
    // ahead of a pop at one edge. A pop is seen only at its credit, one edge
    // after it, so an event is started once every earlier pop is known.
    function void start_pending();
      while (pending.size() > 0) begin
        int best;
        best = -1;
        foreach (pending[i]) begin
          if (pending[i].event_edge <= now - 1) begin
            if (best < 0 || pending[i].event_edge < pending[best].event_edge ||
                (pending[i].event_edge == pending[best].event_edge && !pending[i].from_pop && pending[best].from_pop))
              best = i;
          end
        end
        if (best < 0) break;
        foreach (pending[i]) begin
          if (i != best && pending[i].event_edge == pending[best].event_edge &&
              pending[i].from_pop != pending[best].from_pop && pending[i].flow() == pending[best].flow())
            note($sformatf("flow %0d has two head events at edge %0d, so their order is the block's", pending[i].flow(),
                           pending[i].event_edge));
        end
        start_head(pending[best], pending[best].event_edge);
        pending.delete(best);
      end
    endfunction

    // A transfer sent without a credit meets a full queue. A pop at the edge
    // that writes it makes room, and that edge is inside the block, so a pop
    // seen one edge later makes it certain and later ones leave it open.
    function void decide_held();
      int index;
      index = 0;
      while (index < held.size()) begin
        ir_entry entry;
        int      q;
        bit      early, late;
        entry = held[index];
        q = int'(entry.qid);
        if (now < entry.transfer_edge + DROP_WINDOW) begin
          index++;
          continue;
        end
        early = 0;
        late = 0;
        foreach (credit_edges[q][k]) begin
          if (credit_edges[q][k] == entry.transfer_edge + 1) early = 1;
          else if (credit_edges[q][k] > entry.transfer_edge + 1 &&
                   credit_edges[q][k] <= entry.transfer_edge + DROP_WINDOW) late = 1;
        end
        held.delete(index);
        if (early) begin
          accept(entry, 0);
        end else if (late) begin
          accept(entry, 1);
        end else begin
          credits[q]++;
          dropped++;
          counter[COUNT_DROP].add_certain();
          note_queue(q);
        end
      end
    endfunction

    function void resolve_tentative();
      foreach (queue[q]) begin
        if (queue[q].size() == 0) continue;
        if (queue[q][0].tentative && queue[q][0].head && queue[q][0].due_edge >= 0) begin
          longint ready_edge;
          ready_edge = queue[q][0].sorter_edge;
          if (queue[q][0].due_edge > ready_edge) ready_edge = queue[q][0].due_edge;
          if (now > ready_edge + 40 && last_ready_low < ready_edge) begin
            if (queue[q].size() > 1) begin
              fail($sformatf("queue %0d: descriptor sent without a credit neither released nor dropped", q));
            end
            void'(queue[q].pop_front());
            credits[q]++;
            dropped++;
            enqueued--;
            counter[COUNT_DROP].confirm();
            counter[COUNT_ENQ].retract();
            note_queue(q);
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Release
    // -------------------------------------------------------------------------

    function void credit(logic [5:0] qid);
      int      q;
      longint  pop_edge;
      ir_entry entry;
      q = int'(qid);
      pop_edge = now - 1;
      if (q >= QUEUES) begin
        fail($sformatf("in_credit_valid for queue %0d, which is not served with %0d queues", q, QUEUES));
        return;
      end
      credit_edges[q].push_back(now);
      if (credit_edges[q].size() > 8) void'(credit_edges[q].pop_front());
      if (walking) begin
        fail($sformatf("in_credit_valid for queue %0d while rst_n acts or the walk runs", q));
        return;
      end
      if (queue[q].size() == 0) begin
        if (held.size() > 0) begin
          foreach (held[i]) begin
            if (held[i].qid == qid) begin
              fail($sformatf("credit for queue %0d before its descriptor was written", q));
              return;
            end
          end
        end
        fail($sformatf("in_credit_valid for queue %0d, which holds no descriptor", q));
        return;
      end
      entry = queue[q][0];
      if (!entry.head) start_pending();
      if (!entry.head) begin
        fail($sformatf("queue %0d released before its head event reached the engine", q));
        start_head(entry, entry.event_edge);
        foreach (pending[i]) if (pending[i] == entry) begin pending.delete(i); break; end
      end
      check_early(entry);
      check_order(entry, pop_edge);
      void'(queue[q].pop_front());
      entry.credit_edge = now;
      entry.previous_credit = last_credit;
      last_credit = now;
      released.push_back(entry);
      credits[q]++;
      if (credits[q] > DEPTH) fail($sformatf("queue %0d: more credits returned than descriptors sent", q));
      popped++;
      counter[COUNT_REL].add_certain();
      if (entry.tentative) begin
        entry.tentative = 0;
        counter[COUNT_ENQ].confirm();
        counter[COUNT_DROP].retract();
      end
      if (queue[q].size() > 0) begin
        longint event_edge;
        event_edge = queue[q][0].transfer_edge + 1;
        if (pop_edge > event_edge) event_edge = pop_edge;
        queue[q][0].event_edge = event_edge;
        queue[q][0].from_pop = 1;
        pending.push_back(queue[q][0]);
        head_event(event_edge);
      end
      note_queue(q);
    endfunction

    function void check_early(ir_entry entry);
      int flow, alive, fine;
      int gone[$];
      flow = entry.flow();
      alive = 0;
      fine = 0;
      foreach (branches[flow][i]) begin
        int id;
        id = branches[flow][i].id;
        if (!entry.branch_low.exists(id)) continue;
        alive++;
        if (before28(tod, entry.branch_low[id])) gone.push_back(id);
        else fine++;
      end
      if (alive > 0 && fine == 0) begin
        fail($sformatf("released before its stamp: tod %h, %s", tod, entry.text()));
      end else if (gone.size() > 0) begin
        remove_branches(flow, gone);
      end
    endfunction

    function void check_order(ir_entry entry, longint pop_edge);
      foreach (queue[q]) begin
        ir_entry other;
        if (q == int'(entry.qid) || queue[q].size() == 0) continue;
        other = queue[q][0];
        if (!other.head || other.tentative || other.sorter_edge > pop_edge - 1) continue;
        order_checks++;
        if (before28(other.stamp_high, entry.stamp_low)) begin
          fail($sformatf("release order: %s left while earlier %s waited since edge %0d", entry.text(),
                         other.text(), other.sorter_edge));
        end else if (other.stamp_low == other.stamp_high && entry.stamp_low == entry.stamp_high &&
                     other.stamp_low == entry.stamp_low && other.sorter_edge < entry.event_edge) begin
          fail($sformatf("equal stamps: %s left ahead of %s, inserted before it", entry.text(), other.text()));
        end
      end
    endfunction

    function bit window_clear(ir_entry entry, longint ready_edge);
      return last_ready_low < ready_edge - RELEASE_EDGES && entry.previous_credit < ready_edge - RELEASE_EDGES &&
             last_out_transfer < ready_edge - RELEASE_EDGES && reset_edge < ready_edge - 32;
    endfunction

    function void check_late(ir_entry entry);
      int     flow, alive, fine, bound;
      int     gone[$];
      longint worst;
      flow = entry.flow();
      bound = RELEASE_EDGES + (engine_waited(entry.event_edge - 1, entry.appear_edge) ? ENGINE_WAIT : 0);
      alive = 0;
      fine = 0;
      worst = 0;
      foreach (branches[flow][i]) begin
        int     id;
        longint due, ready_edge;
        id = branches[flow][i].id;
        if (!entry.branch_high.exists(id)) continue;
        alive++;
        due = first_edge_reaching(entry.branch_high[id], entry.event_edge - 1);
        if (due < 0) begin
          fine++;
          continue;
        end
        ready_edge = entry.sorter_edge > due ? entry.sorter_edge : due;
        if (window_clear(entry, ready_edge)) late_checks++;
        if (entry.appear_edge > ready_edge + bound && window_clear(entry, ready_edge)) begin
          gone.push_back(id);
          worst = ready_edge;
        end else begin
          fine++;
        end
      end
      if (alive > 0 && fine == 0) begin
        fail($sformatf("late: %s ready at edge %0d (transfer %0d, head event %0d, credit %0d) appeared at edge %0d",
                       entry.text(), worst, entry.transfer_edge, entry.event_edge, entry.credit_edge,
                       entry.appear_edge));
      end else if (gone.size() > 0) begin
        remove_branches(flow, gone);
      end
    endfunction

    function void out_sample(bit valid, bit ready, logic [63:0] desc, logic [5:0] qid);
      if (previous_valid && !previous_ready) begin
        if (!valid || desc != previous_desc || qid != previous_qid)
          fail($sformatf("out_* changed while out_ready was 0: held %h q%0d, now valid %b %h q%0d", previous_desc,
                         previous_qid, valid, desc, qid));
      end
      if (valid) begin
        if (released.size() == 0) begin
          fail($sformatf("out_valid with %h q%0d, which has no credit or was never accepted", desc, qid));
        end else begin
          ir_entry entry;
          entry = released[0];
          if (entry.desc != desc || entry.qid != qid) begin
            fail($sformatf("out_* shows %h q%0d, expected %s", desc, qid, entry.text()));
          end
          if (entry.appear_edge < 0) begin
            entry.appear_edge = now - 1;
            check_late(entry);
          end
          if (ready) begin
            void'(released.pop_front());
            last_out_transfer = now;
            delivered++;
            queue_delivered[int'(entry.qid)]++;
          end
        end
      end
      previous_valid = valid;
      previous_ready = ready;
      previous_desc = desc;
      previous_qid = qid;
    endfunction

    // Heads that are due and not released at the end of a run.
    function int overdue(bit report);
      int count;
      count = 0;
      foreach (queue[q]) begin
        if (queue[q].size() == 0) continue;
        if (queue[q][0].head && !queue[q][0].tentative && queue[q][0].due_edge >= 0) begin
          longint ready_edge;
          ready_edge = queue[q][0].sorter_edge > queue[q][0].due_edge ? queue[q][0].sorter_edge : queue[q][0].due_edge;
          if (now > ready_edge + 64) begin
            count++;
            if (report) fail($sformatf("never released: %s, due since edge %0d", queue[q][0].text(), ready_edge));
          end
        end
      end
      if (released.size() > 0 && now > last_credit + 64) begin
        count++;
        if (report) fail($sformatf("%0d released descriptors never taken from out_*", released.size()));
      end
      return count;
    endfunction

    function void report_held();
      int shown;
      shown = 0;
      foreach (queue[q]) begin
        foreach (queue[q][i]) begin
          if (shown < 6) $display("NOTE held at the end: %s%s", queue[q][i].text(), queue[q][i].head ? " (head)" : "");
          shown++;
        end
      end
    endfunction

    function int flow_entries(int flow);
      int count;
      count = 0;
      foreach (queue[q]) foreach (queue[q][i]) if (queue[q][i].flow() == flow) count++;
      foreach (released[i]) if (released[i].flow() == flow) count++;
      foreach (held[i]) if (held[i].flow() == flow) count++;
      return count;
    endfunction

    function int held_descriptors();
      int count;
      count = 0;
      foreach (queue[q]) count += queue[q].size();
      return count + released.size() + held.size();
    endfunction

    function int due_waiting();
      int count;
      count = released.size() + held.size();
      foreach (queue[q]) begin
        if (queue[q].size() == 0) continue;
        if (queue[q][0].head && (queue[q][0].due_edge >= 0 || queue[q][0].tentative)) count++;
      end
      return count;
    endfunction

    function int flow_branches();
      int count;
      count = 0;
      for (int flow = 0; flow < FLOWS; flow++) count += branches[flow].size() - 1;
      return count;
    endfunction

    // -------------------------------------------------------------------------
    // Queue counts
    // -------------------------------------------------------------------------

    function void note_queue(int q);
      int low, high;
      if (!access_active || access_kind != ACCESS_QCOUNT || access_index != q) return;
      low = queue[q].size();
      high = queue[q].size();
      foreach (queue[q][i]) if (queue[q][i].tentative) low--;
      foreach (held[i]) if (int'(held[i].qid) == q) high++;
      if (low < qcount_low) qcount_low = low;
      if (high > qcount_high) qcount_high = high;
    endfunction

    // -------------------------------------------------------------------------
    // Control port
    // -------------------------------------------------------------------------

    function bit slot_busy();
      return (access_active && access_slot) || now <= slot_window_end;
    endfunction

    function void request(bit write, logic [15:0] addr, logic [31:0] wdata);
      logic [15:0] word_addr;
      if (access_active && !access_abandoned) fail("control request while another is in flight");
      if (access_active && access_abandoned) finish_abandoned();
      word_addr = {addr[15:2], 2'b00};
      access_active = 1;
      access_write = write;
      access_addr = word_addr;
      access_wdata = wdata;
      access_slot = 0;
      access_reset = 0;
      access_abandoned = 0;
      access_index = 0;
      access_word = 0;
      access_expect = 0;
      candidates.delete();
      if (word_addr[15] && word_addr < 16'h9000) begin
        access_index = int'(word_addr[11:4]);
        access_word = int'(word_addr[3:2]);
        if (!write) begin
          access_kind = ACCESS_FLOW;
          access_slot = 1;
          slot_serial++;
          collect(access_index);
        end else if (access_word == 0) begin
          access_kind = ACCESS_STAGE_RB;
        end else if (access_word == 2) begin
          access_kind = ACCESS_STAGE_BG;
        end else if (access_word == 1) begin
          access_kind = ACCESS_STATIC;
          access_slot = 1;
          slot_serial++;
          access_rate = staged_rate;
          access_burst = wdata;
          foreach (branches[access_index][i]) branches[access_index][i].written = 0;
        end else begin
          access_kind = ACCESS_DYNAMIC;
          access_slot = 1;
          slot_serial++;
          access_be = {wdata[3:0], staged_be};
          access_g = wdata[31:4];
          foreach (branches[access_index][i]) branches[access_index][i].written = 0;
        end
      end else if (word_addr >= ADDR_CLAMP && word_addr <= ADDR_REL) begin
        access_kind = ACCESS_COUNTER;
        access_index = int'((word_addr - ADDR_CLAMP) >> 2);
        if (write) counter[access_index].clear_request();
        else counter[access_index].read_request();
      end else if (word_addr >= ADDR_QCOUNT && word_addr < ADDR_QCOUNT + 16'(4 * QUEUES)) begin
        access_index = int'((word_addr - ADDR_QCOUNT) >> 2);
        access_kind = write ? ACCESS_IGNORED : ACCESS_QCOUNT;
        qcount_low = DEPTH + 1;
        qcount_high = -1;
        if (!write) note_queue(access_index);
      end else begin
        access_kind = write ? ACCESS_IGNORED : ACCESS_VALUE;
        if (word_addr == ADDR_ID) access_expect = ID_VALUE;
        else if (word_addr == ADDR_CONFIG) access_expect = 32'(QUEUES);
        else if (word_addr == ADDR_STATUS) access_expect = 32'd1;
        else access_expect = 0;
      end
    endfunction

    function string access_text();
      return $sformatf("%s 0x%04h", access_write ? "write" : "read", access_addr);
    endfunction

    function void acknowledge(logic [31:0] rdata);
      bit wiped;
      if (!access_active || access_abandoned) begin
        fail("ctl_ack for no request in flight");
        return;
      end
      access_active = 0;
      accesses++;
      slot_window_end = now + 24;
      // An access served before rst_n acted and acknowledged during the walk
      // was wiped with the flow records and the staging registers.
      wiped = access_reset && walking;
      if (access_write && rdata != 0) fail($sformatf("%s: ctl_rdata %h, not 0", access_text(), rdata));
      case (access_kind)
        ACCESS_VALUE: begin
          if (rdata != access_expect && !(access_reset && access_addr == ADDR_STATUS && rdata == 0))
            fail($sformatf("%s returned %h, expected %h", access_text(), rdata, access_expect));
        end
        ACCESS_COUNTER: begin
          longint low, high;
          if (access_write) begin
            counter[access_index].clear_done();
          end else if (access_reset) begin
            if (!counter[access_index].read_matches(rdata, low, high) && rdata > 32'h0001_0000)
              fail($sformatf("%s across rst_n returned %0d", access_text(), rdata));
          end else if (!counter[access_index].read_matches(rdata, low, high)) begin
            fail($sformatf("%s returned %0d, expected %0d to %0d", access_text(), rdata, low, high));
          end
        end
        ACCESS_QCOUNT: begin
          if (int'(rdata) < qcount_low || int'(rdata) > qcount_high)
            fail($sformatf("%s (QUEUE_COUNT[%0d]) returned %0d, expected %0d to %0d", access_text(), access_index,
                           rdata, qcount_low, qcount_high));
        end
        ACCESS_STAGE_RB: if (!wiped) staged_rate = access_wdata;
        ACCESS_STAGE_BG: if (!wiped) staged_be = access_wdata;
        ACCESS_STATIC, ACCESS_DYNAMIC: begin
          if (!wiped) begin
            foreach (branches[access_index][i]) begin
              if (!branches[access_index][i].written) apply_access(branches[access_index][i]);
            end
          end
          foreach (branches[access_index][i]) branches[access_index][i].written = 0;
          merge_branches(access_index);
        end
        ACCESS_FLOW: begin
          flow_reads++;
          check_flow_read(rdata);
        end
        default: ;
      endcase
    endfunction

    function bit range36(logic [31:0] value, logic [35:0] low, logic [35:0] high);
      logic [35:0] span;
      logic [31:0] offset;
      span = high - low;
      offset = value - low[31:0];
      return span[35:32] != 0 || offset <= span[31:0];
    endfunction

    function bit candidate_matches(ir_branch candidate, logic [31:0] rdata);
      logic [27:0] refresh_time, g_high;
      logic [35:0] be_high, be_floor;
      refresh_time = tod - WINDOW_25;
      be_floor = {refresh_time, 8'd0} - 36'(candidate.burst);
      be_high = latest36(candidate.be_high, be_floor);
      g_high = latest28(candidate.g_high, refresh_time);
      case (access_word)
        0: return rdata == candidate.rate;
        1: return rdata == candidate.burst;
        2: return range36(rdata, candidate.be_low, be_high);
        default: begin
          logic [27:0] g_span, g_offset;
          logic [3:0]  top_span, top_offset;
          g_span = g_high - candidate.g_low;
          g_offset = rdata[31:4] - candidate.g_low;
          top_span = be_high[35:32] - candidate.be_low[35:32];
          top_offset = rdata[3:0] - candidate.be_low[35:32];
          return g_offset <= g_span && top_offset <= top_span;
        end
      endcase
    endfunction

    function void check_flow_read(logic [31:0] rdata);
      int flow, matched;
      int gone[$];
      bit hit[int];
      flow = access_index;
      matched = 0;
      foreach (candidates[i]) begin
        if (candidate_matches(candidates[i], rdata)) begin
          matched++;
          hit[candidates[i].id] = 1;
        end
      end
      if (matched == 0) begin
        string expected;
        expected = "";
        foreach (candidates[i]) if (i < 4) expected = {expected, " | ", candidates[i].text()};
        fail($sformatf("%s (flow %0d word %0d) returned %h, expected one of%s", access_text(), flow, access_word,
                       rdata, expected));
        return;
      end
      foreach (branches[flow][i]) if (!hit.exists(branches[flow][i].id)) gone.push_back(branches[flow][i].id);
      if (gone.size() > 0 && gone.size() < branches[flow].size()) remove_branches(flow, gone);
    endfunction

    // cfg_rst_n dropped the handshake. A write that the clk side had taken
    // still happens, so both outcomes stay open until a read or release.
    function void abandon();
      if (!access_active) return;
      if (access_kind == ACCESS_STATIC || access_kind == ACCESS_DYNAMIC) begin
        access_abandoned = 1;
        access_end = now + 64;
      end else begin
        if (access_kind == ACCESS_COUNTER && access_write) counter[access_index].clear_abandoned();
        if (access_kind == ACCESS_STAGE_RB || access_kind == ACCESS_STAGE_BG)
          fail("model: cfg_rst_n during a staging write leaves the staging register unknown");
        access_active = 0;
        slot_window_end = now + 64;
      end
    endfunction

    function void finish_abandoned();
      int flow;
      flow = access_index;
      access_active = 0;
      access_abandoned = 0;
      slot_window_end = now + 24;
      split(flow);
      foreach (branches[flow][i]) branches[flow][i].written = 0;
      merge_branches(flow);
    endfunction
  endclass

endpackage
