`timescale 1ns/1ps

module capuchin_se_tb;
  import se_ref_pkg::*;

  // INTERFACE NUMBERS
  localparam int     D             = 8;    // push to op_revoke
  localparam int     NEW_DATA      = 9;    // push to the first read that must see the store
  localparam int     ABORT_REVOKE  = 7;    // head or CLOSE transfer to op_revoke
  localparam int     READ_DATA     = 6;    // request cycle to the cycle that holds the operand
  localparam int     PASS_DATA     = 2;    // beat cycle to the pt_out cycle
  localparam int     STORE_DELAY   = 2;    // push to st_valid
  localparam int     RESET_CYCLES  = 80;
  localparam int     READY_DELAY   = 5;    // rst_n rise to the cycle in which dsc_ready rises
  localparam int     MAX_CREDITS   = 9;
  localparam int     L2_CREDITS    = 66;
  localparam int     STORE_QUEUE   = 16;
  localparam int     ERROR_DELAY   = 12;
  localparam int     DRAIN_MAX     = 16;   // old requests that may follow an abort or revoke
  localparam int     LINK_CREDITS  = 5;    // request credits of a partition toward the arbiter
  localparam int     AHEAD         = LINK_CREDITS;  // slots reserved but not yet seen at L2
  localparam real    DRAIN_RATE    = 0.25; // lines per cycle of one stream read on every credit
  localparam longint NEVER         = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam int PHASE_PRE   = 0;
  localparam int PHASE_FALL  = 1;
  localparam int PHASE_RESET = 2;
  localparam int PHASE_RUN   = 3;

  // BENCH RECORDS
  class load_epoch;
    se_descriptor d;         // null while the stream is closed
    int           stream;
    longint       start;     // transfer of the head or CLOSE that began it
    longint       cons;      // operands consumed
    longint       next;      // next operand to be credited
    longint       total;
    bit           started;

    function new(int s, longint c);
      d = null;
      stream = s;
      start = c;
      cons = 0;
      next = 0;
      total = 0;
      started = 0;
    endfunction

    function void open(se_descriptor desc);
      d = desc;
      total = desc.operands();
    endfunction
  endclass

  // One pass of the fetch generator: a new descriptor from its first operand,
  // or a replay from the first unread operand with the previous line cleared.
  // Requests that follow the abort or revoke before the pass starts are the
  // old pass draining from the arbiter queue.
  class fetch_pass;
    load_epoch e;
    longint    first_op;
    longint    created;
    longint    lines[$];       // new lines in fetch order
    int        op_first[$];    // index of the first line of each operand from first_op
    int        op_last[$];     // index of its last line
    longint    req_cycle[$];
    longint    ret_cycle[$];
    bit        known;
    bit        running;
    longint    start;
    int        requests;
    int        drained;
    bit        waits_store;    // a replay, which waits for the acknowledgement of its store
    bit        aborting;       // begun by a head or CLOSE

    function new(load_epoch epoch, longint first, longint c);
      e = epoch;
      first_op = first;
      created = c;
      known = 0;
      running = 0;
      start = -1;
      requests = 0;
      drained = 0;
      waits_store = 0;
      aborting = 0;
      build();
    endfunction

    // A line shared with the previous operand is not fetched again.
    function void build();
      longint l0;
      longint l1;
      longint last = -1;
      bit two;
      if (known || e == null || e.d == null || e.total - first_op > 20000)
        return;
      for (longint k = first_op; k < e.total; k++) begin
        e.d.operand_lines(k, l0, l1, two);
        if (l0 != last)
          lines.push_back(l0);
        op_first.push_back(lines.size() - 1);
        last = l0;
        if (two) begin
          lines.push_back(l1);
          last = l1;
        end
        op_last.push_back(lines.size() - 1);
      end
      foreach (lines[i]) begin
        req_cycle.push_back(NEVER);
        ret_cycle.push_back(NEVER);
      end
      known = 1;
    endfunction

    // Index of the first line of operand k, or the number of lines past the end.
    function int first_index(longint k);
      if (k - first_op >= op_first.size())
        return lines.size();
      return op_first[k - first_op];
    endfunction

    function int requested_by(longint c);
      int n = 0;
      for (int i = 0; i < requests; i++)
        if (req_cycle[i] <= c)
          n++;
      return n;
    endfunction
  endclass

  class store_record;
    int           id;
    se_descriptor d;
    longint       push;
    longint       address;
    int           length;
    byte unsigned data[64];
    longint       line0;
    longint       line1;
    bit           two;
    longint       write_cycle;
    longint       ack_cycle;
    bit           presented;
    bit           written;
    bit           acked;
    bit           must_hit[4];
    bit           may_hit[4];

    function new();
      id = 0;
      d = null;
      push = 0;
      address = 0;
      length = 0;
      line0 = 0;
      line1 = 0;
      two = 0;
      write_cycle = NEVER;
      ack_cycle = NEVER;
      presented = 0;
      written = 0;
      acked = 0;
      for (int k = 0; k < 64; k++)
        data[k] = 0;
      for (int s = 0; s < 4; s++) begin
        must_hit[s] = 0;
        may_hit[s] = 0;
      end
    endfunction
  endclass

  class read_record;
    longint    issue;
    int        ports;
    int        stream;
    load_epoch e;
    longint    index;

    function new();
      issue = 0;
      ports = 0;
      stream = 0;
      e = null;
      index = 0;
    endfunction
  endclass

  class l2_request;
    int         tag;
    longint     line;
    longint     issue;
    longint     due;
    bit [511:0] data;
    fetch_pass  pass;        // the pass whose line it fetches, if known
    int         index;

    function new();
      tag = 0;
      line = 0;
      issue = 0;
      due = 0;
      data = '0;
      pass = null;
      index = -1;
    endfunction
  endclass

  class abort_entry;
    longint    due;
    load_epoch e;

    function new(longint c, load_epoch epoch);
      due = c;
      e = epoch;
    endfunction
  endclass

  class fill_beat;
    longint     cycle;
    bit [575:0] data;
    bit         required;

    function new();
      cycle = 0;
      data = '0;
      required = 0;
    endfunction
  endclass

  class latency_probe;
    longint     issue;
    int         port;
    bit [511:0] expected;

    function new();
      issue = 0;
      port = 0;
      expected = '0;
    endfunction
  endclass

  class read_plan;
    int stream;
    bit advance;
    int ports;

    function new(int s, bit adv, int p);
      stream = s;
      advance = adv;
      ports = p;
    endfunction
  endclass

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         dsc_valid = 1'b0;
  logic [127:0] dsc_data = '0;
  wire          dsc_ready;
  wire  [4:0]   dsc_error;
  logic         op0_req_valid = 1'b0;
  logic [1:0]   op0_req_stream = '0;
  logic         op0_req_advance = 1'b0;
  logic         op1_req_valid = 1'b0;
  logic [1:0]   op1_req_stream = '0;
  logic         op1_req_advance = 1'b0;
  wire  [511:0] op0_data;
  wire  [511:0] op1_data;
  wire  [3:0]   op_credit;
  wire  [3:0]   op_revoke;
  logic         st_push = 1'b0;
  wire          st_ready;
  wire          st_valid;
  wire  [33:0]  st_addr;
  logic         st_ack = 1'b0;
  wire          l2_req_valid;
  wire  [27:0]  l2_req_line;
  wire  [6:0]   l2_req_tag;
  logic         l2_req_credit = 1'b0;
  logic         l2_ret_valid = 1'b0;
  logic [6:0]   l2_ret_tag = '0;
  logic [511:0] l2_ret_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [575:0] pt_in_data = '0;
  wire          pt_out_valid;
  wire  [575:0] pt_out_data;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;

  capuchin_se dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .dsc_valid       (dsc_valid),
    .dsc_data        (dsc_data),
    .dsc_ready       (dsc_ready),
    .dsc_error       (dsc_error),
    .op0_req_valid   (op0_req_valid),
    .op0_req_stream  (op0_req_stream),
    .op0_req_advance (op0_req_advance),
    .op1_req_valid   (op1_req_valid),
    .op1_req_stream  (op1_req_stream),
    .op1_req_advance (op1_req_advance),
    .op0_data        (op0_data),
    .op1_data        (op1_data),
    .op_credit       (op_credit),
    .op_revoke       (op_revoke),
    .st_push         (st_push),
    .st_ready        (st_ready),
    .st_valid        (st_valid),
    .st_addr         (st_addr),
    .st_ack          (st_ack),
    .l2_req_valid    (l2_req_valid),
    .l2_req_line     (l2_req_line),
    .l2_req_tag      (l2_req_tag),
    .l2_req_credit   (l2_req_credit),
    .l2_ret_valid    (l2_ret_valid),
    .l2_ret_tag      (l2_ret_tag),
    .l2_ret_data     (l2_ret_data),
    .pt_in_valid     (pt_in_valid),
    .pt_in_data      (pt_in_data),
    .pt_out_valid    (pt_out_valid),
    .pt_out_data     (pt_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN TIME
  real      period = 1.176;
  longint   cycle = 0;
  event     step_done;

  // Every procedure of the bench is a method of this class, because Verilator
  // inlines a module task at each of its calls and the bench then compiles for
  // a quarter of an hour. Verilator does not see writes to module signals made
  // inside a method, so the inputs of the block are members of the class and
  // the always block below copies them to the ports.
  //
  // The V3Life pass of Verilator 5.046 also loses a store made in a loop
  // before a method call in the same loop when the variable is read only after
  // the loop. A result found in such a loop is therefore used or returned
  // inside it.
  class se_bench;

    // DRIVEN INPUTS
    logic         rst_n = 1'b1;
    logic         dsc_valid = 1'b0;
    logic [127:0] dsc_data = '0;
    logic         op0_req_valid = 1'b0;
    logic [1:0]   op0_req_stream = '0;
    logic         op0_req_advance = 1'b0;
    logic         op1_req_valid = 1'b0;
    logic [1:0]   op1_req_stream = '0;
    logic         op1_req_advance = 1'b0;
    logic         st_push = 1'b0;
    logic         st_ack = 1'b0;
    logic         l2_req_credit = 1'b0;
    logic         l2_ret_valid = 1'b0;
    logic [6:0]   l2_ret_tag = '0;
    logic [511:0] l2_ret_data = '0;
    logic         pt_in_valid = 1'b0;
    logic [575:0] pt_in_data = '0;

    // RUN STATE
    se_random rng;
    se_memory mem;
    int       errors = 0;
    string    test = "workload";
    longint   seed = 1;
    longint   watchdog = 60000;
    bit       finished = 0;
    bit       verbose = 0;

    // RESET
    bit     rst_request = 1'b1;
    bit     seen_fall = 0;
    longint fall_cycle = 0;
    longint rise_cycle = 0;
    longint ready_cycle = NEVER;
    bit     ready_late = 0;
    bit     ready_open = 0;     // release whose cycle t + 5 is still to come
    int     releases = 0;
    int     releases_checked = 0;
    bit     garbage = 0;
    bit     low_reported[8];

    // LOAD STREAMS, AS THE CORE SEES THEM
    load_epoch    cur[4];
    load_epoch    prev[4];
    fetch_pass    fetch[4];
    store_record  pass_store[4];      // store whose acknowledgement the replay waits for
    abort_entry   abort_q[4][$];
    int           cred[4];
    longint       last_abort[4];
    longint       closed_since[4];
    store_record  waiting_store[4];
    int           revokes_seen[4];
    int           store_revokes[4];
    longint       store_revoke_cycle[4];
    longint       refetch_cycle[4];   // first L2 request after the last store revoke
    longint       last_credit[4];
    longint       last_request[4];
    longint       fresh_read[4];      // last read of an operand credited in the cycle before
    int           late_reads = 0;     // such reads in the cycle of a store's op_revoke
    int           passes_started = 0;
    longint       credits_traced = 0;     // credits checked against the returns of their lines
    int           prefetch_revokes = 0;   // revokes required only by a prefetched line
    int           strict_revokes = 0;     // revokes judged against the lines of a steady pass
    load_epoch    snap_epoch[4][32];
    longint       snap_cycle[4][32];
    longint       snap_cons[4][32];
    longint       snap_next[4][32];

    // OPERAND READER
    bit           read_auto[4];
    int           read_percent = 100;
    int           advance_percent = 100;
    int           both_percent = 0;
    bit           read_most_credits = 0;  // each port reads one of the two streams with the most credits
    int           read_pointer = 0;
    read_record   reads_q[$];
    read_plan     plans[$];
    longint       plan_issued = -1;
    longint       reads_checked = 0;
    longint       last_read[4];
    int           pace_stream = -1;
    longint       pace_log[$];        // issue cycles of advancing reads of pace_stream
    int           refill[4];          // advancing read to the credit that refills its entry

    // SLOT RING, AS THE L2 TAGS SHOW IT
    int           line_slot[longint];   // slot of the latest request, by line * 4 + stream
    int           last_slot[4];         // slot of the latest request of each stream

    // STORE STREAM AND LOAD-STORE UNIT
    se_descriptor st_desc = null;
    longint       st_pushes = 0;
    longint       st_open_cycle = 0;
    longint       st_closed_since = 0;
    bit           st_auto = 0;
    int           st_percent = 100;
    int           st_plan = 0;
    store_record  stores_q[$];
    store_record  store_at_push[longint];
    longint       pushes_total = 0;
    longint       acks_total = 0;
    longint       ack_recent[$];
    int           store_id_next = 0;
    longint       last_push = -1;
    int           lsu_low = 4;
    int           lsu_high = 20;
    bit           ack_hold = 0;
    longint       lsu_last_write = 0;

    // L2
    l2_request    outstanding[int];
    int           tag_busy[int];
    int           calendar[longint];
    longint       credit_due[$];
    longint       credit_request[$];      // request cycle of each credit due
    int           l2_low = 8;
    int           l2_high = 40;
    int           credit_low = 1;
    int           credit_high = 3;
    bit           credit_hold = 0;
    longint       dut_credits = L2_CREDITS;
    int           request_id_next = 0;
    longint       requests_total = 0;
    longint       returns_in_reset = 0;
    longint       fill_from = NEVER;
    longint       fill_to = NEVER;
    longint       fill_returns = 0;
    longint       fill_gap = NEVER;       // first cycle of the window without a return
    int           exact_trip = 0;         // round trip that every return of the window must have
    int           trip_faults = 0;
    bit           request_logging = 0;
    int           request_log[$];
    longint       request_cycles[$];

    // DESCRIPTOR SENDER AND DECODER VIEW
    bit [127:0]   dsc_q[$];
    int           dsc_gap_q[$];
    bit           dsc_busy = 0;
    longint       dsc_last = -10;
    longint       dsc_taken = 0;
    longint       head_cycle = -1;
    bit           head_pending = 0;
    bit           head_store = 0;
    int           head_stream = 0;
    bit [127:0]   head_bits = '0;
    load_epoch    head_epoch = null;
    int           err_cur[5];
    int           err_mask[5];
    longint       err_until[5];

    // FILL BUS
    int           pt_percent = 0;
    fill_beat     pt_q[$];

    // MEASUREMENT
    bit           measure = 0;
    latency_probe read_probes[$];
    int           read_probe_count = 0;
    int           read_latency_max = 0;
    int           read_latency_min = 99;
    bit [511:0]   op_ring[2][16];
    fill_beat     pass_probes[$];
    int           pass_latency_max = 0;
    int           pass_latency_min = 99;
    int           pass_measured = 0;
    bit [575:0]   pt_ring[16];
    bit           pt_ring_valid[16];

    // MESSAGES
    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    task finish_run();
      if (finished)
        return;
      finished = 1;
      if (releases == 0)
        fail("the run never released reset");
      if (ready_open)
        fail($sformatf("run ended before dsc_ready was checked for rst_n rising in cycle %0d", rise_cycle));
      if (phase_now() == PHASE_RUN)
        for (int s = 0; s < 4; s++)
          pass_check_done(s);
      $display("FIGURE cycles %0d", cycle);
      $display("reset releases %0d, dsc_ready rise checked after %0d", releases, releases_checked);
      $display("checked %0d reads, %0d L2 requests, %0d stores", reads_checked, requests_total, pushes_total);
      $display("fetch passes %0d, credits traced to their returns %0d, revokes required by a prefetched line %0d, revokes judged in a steady pass %0d",
               passes_started, credits_traced, prefetch_revokes, strict_revokes);
      if (errors == 0)
        $display("BENCH PASS");
      else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    function int phase_now();
      if (!seen_fall)
        return PHASE_PRE;
      if (rise_cycle < fall_cycle)
        return (cycle <= fall_cycle + 3) ? PHASE_FALL : PHASE_RESET;
      if (cycle <= rise_cycle + 2)
        return PHASE_RESET;
      return PHASE_RUN;
    endfunction

    function bit alias_hit(store_record st, longint line);
      if ((line & ALIAS_MASK) == (st.line0 & ALIAS_MASK))
        return 1;
      return st.two && ((line & ALIAS_MASK) == (st.line1 & ALIAS_MASK));
    endfunction

    function int slot_of(int s, longint line);
      longint key = line * 4 + s;
      return line_slot.exists(key) ? line_slot[key] : -1;
    endfunction

    function bit line_covered(store_record st, longint line);
      return (line == st.line0) || (st.two && line == st.line1);
    endfunction

    function bit [575:0] random_beat();
      bit [575:0] value;
      for (int k = 0; k < 9; k++)
        value[64 * k +: 64] = rng.next();
      return value;
    endfunction

    function bit [511:0] random_line();
      bit [511:0] value;
      for (int k = 0; k < 8; k++)
        value[64 * k +: 64] = rng.next();
      return value;
    endfunction

    // Operand that a read issued in cycle issue must return when no store is near it.
    function bit [511:0] settled_operand(load_epoch e, longint index, longint issue);
      bit [511:0] value = '0;
      longint a;
      int n;
      e.d.operand(index, a, n);
      for (int j = 0; j < n; j++)
        value[8 * j +: 8] = mem.settled(e.d.byte_address(a, j), issue, NEW_DATA);
      return value;
    endfunction

    // Whether a store line meets one of the lines of operands from first on,
    // over as many new lines as the FIFO can hold and a few more.
    function bit window_hit(load_epoch e, longint first, store_record st);
      longint l0;
      longint l1;
      longint last = -1;
      bit two;
      int fresh = 0;
      if (e == null || e.d == null)
        return 0;
      for (longint k = (first > 0 ? first - 1 : 0); k < e.total && fresh < 80; k++) begin
        e.d.operand_lines(k, l0, l1, two);
        if (l0 != last)
          fresh++;
        if (alias_hit(st, l0))
          return 1;
        last = l0;
        if (two) begin
          fresh++;
          if (alias_hit(st, l1))
            return 1;
          last = l1;
        end
      end
      return 0;
    endfunction

    // A store must revoke a stream that holds it in a credited, unread operand.
    function bit credited_hit(store_record st, int s);
      int i0 = int'(st.push % 32);
      int i3 = int'((st.push + 3) % 32);
      load_epoch e;
      longint l0;
      longint l1;
      bit two;
      if (snap_cycle[s][i0] != st.push || snap_cycle[s][i3] != st.push + 3)
        return 0;
      if (snap_epoch[s][i0] != snap_epoch[s][i3])
        return 0;
      e = snap_epoch[s][i0];
      if (e == null || e.d == null || abort_q[s].size() > 0 || last_abort[s] + 2 * D >= st.push)
        return 0;
      for (longint k = snap_cons[s][i0]; k < snap_next[s][i3]; k++) begin
        e.d.operand_lines(k, l0, l1, two);
        if (alias_hit(st, l0) || (two && alias_hit(st, l1)))
          return 1;
      end
      return 0;
    endfunction

    // The pass of a stream is steady around a push when it began well before
    // it and no abort or other replay is under way.
    function bit steady(int s, longint p);
      fetch_pass f = fetch[s];
      int i = int'(p % 32);
      if (f == null || !f.known || !f.running || f.e != cur[s] || f.created + 2 * D >= p || f.start > p)
        return 0;
      if (snap_cycle[s][i] != p || snap_epoch[s][i] != f.e || snap_cons[s][i] < f.first_op)
        return 0;
      return abort_q[s].size() == 0 && last_abort[s] + 2 * D < p;
    endfunction

    // A store must revoke a stream that requested one of its lines by cycle
    // p + 3 for an operand not yet consumed by a read of cycle p. That takes
    // in the lines prefetched and in flight as well as the credited ones.
    function bit pass_hit(store_record st, int s);
      fetch_pass f = fetch[s];
      longint p = st.push;
      if (!steady(s, p))
        return 0;
      for (int i = f.first_index(snap_cons[s][p % 32]); i < f.requests; i++)
        if (f.req_cycle[i] <= p + 3 && line_covered(st, f.lines[i]))
          return 1;
      return 0;
    endfunction

    // In a steady pass the tags hold the line of the last consumed operand,
    // the lines of the unread ones requested so far, and the slots reserved
    // whose requests have not yet reached L2. Each of those holds a link
    // credit until its request leaves the arbiter queue, so there are at
    // most LINK_CREDITS of them.
    function bit pass_may_hit(store_record st, int s);
      fetch_pass f = fetch[s];
      longint p = st.push;
      longint c = snap_cons[s][p % 32];
      int from = (c > f.first_op) ? f.op_last[c - 1 - f.first_op] : f.first_index(c);
      int to = f.requested_by(p + 4) + AHEAD;
      if (to > f.lines.size())
        to = f.lines.size();
      for (int i = from; i < to; i++)
        if (alias_hit(st, f.lines[i]))
          return 1;
      return 0;
    endfunction

    function bit store_may_hit(store_record st, int s);
      int i0 = int'(st.push % 32);
      if (st.must_hit[s])
        return 1;
      if (steady(s, st.push))
        return pass_may_hit(st, s);
      if (st.may_hit[s])
        return 1;
      if (snap_cycle[s][i0] == st.push && window_hit(snap_epoch[s][i0], snap_cons[s][i0], st))
        return 1;
      if (window_hit(cur[s], cur[s].cons, st))
        return 1;
      if (prev[s] != null && last_abort[s] + 400 >= st.push && window_hit(prev[s], prev[s].cons, st))
        return 1;
      foreach (abort_q[s][k])
        if (window_hit(abort_q[s][k].e, 0, st))
          return 1;
      return 0;
    endfunction

    // RESET EVENTS
    task on_fall();
      store_record st;
      if (ready_open)
        fail($sformatf("reset fell again before dsc_ready was checked for rst_n rising in cycle %0d", rise_cycle));
      ready_open = 0;
      for (int s = 0; s < 4; s++) begin
        cur[s] = new(s, cycle);
        prev[s] = null;
        fetch[s] = null;
        pass_store[s] = null;
        abort_q[s].delete();
        cred[s] = 0;
        waiting_store[s] = null;
      end
      plans.delete();
      while (reads_q.size() > 0 && reads_q[reads_q.size() - 1].issue + READ_DATA >= cycle)
        void'(reads_q.pop_back());
      read_probes.delete();
      pass_probes.delete();
      dsc_q.delete();
      dsc_gap_q.delete();
      dsc_busy = 0;
      head_pending = 0;
      st_desc = null;
      st_plan = 0;
      // The load-store unit is reset with the core: stores not yet written are lost.
      foreach (stores_q[k]) begin
        st = stores_q[k];
        if (!st.written)
          for (int j = 0; j < st.length; j++)
            mem.forget(st.d.byte_address(st.address, j), st.id);
      end
      stores_q.delete();
      store_at_push.delete();
      ack_recent.delete();
      foreach (pt_q[k])
        if (pt_q[k].cycle >= cycle - 2)
          pt_q[k].required = 0;
      for (int k = 0; k < 8; k++)
        low_reported[k] = 0;
    endtask

    task on_rise();
      if (outstanding.size() > 0 || credit_due.size() > 0)
        fail($sformatf("bench L2 still owes %0d returns and %0d credits when reset ends", outstanding.size(),
                       credit_due.size()));
      dut_credits = L2_CREDITS;
      ready_cycle = NEVER;
      ready_late = 0;
      ready_open = 1;
      releases++;
      for (int s = 0; s < 4; s++) begin
        cur[s] = new(s, cycle);
        closed_since[s] = cycle - 1000;
        last_abort[s] = cycle - 1000;
        for (int k = 0; k < 32; k++)
          snap_cycle[s][k] = -1;
      end
      for (int b = 0; b < 5; b++) begin
        err_cur[b] = 0;
        err_mask[b] = 1;
        err_until[b] = -1;
      end
      st_closed_since = cycle - 1000;
      pushes_total = 0;
      acks_total = 0;
      lsu_last_write = 0;
    endtask

    // RESET CHECKS
    task check_low(int k, bit value, string name);
      if (value && !low_reported[k]) begin
        low_reported[k] = 1;
        fail($sformatf("%s high in reset (reset fell in cycle %0d)", name, fall_cycle));
      end
    endtask

    // After the release dsc_ready is left to ready_check, to avoid two errors for one early rise.
    task reset_checks();
      check_low(0, dsc_ready && rise_cycle < fall_cycle, "dsc_ready");
      check_low(1, st_ready, "st_ready");
      check_low(2, st_valid, "st_valid");
      check_low(3, |op_credit, "op_credit");
      check_low(4, |op_revoke, "op_revoke");
      check_low(5, l2_req_valid, "l2_req_valid");
      check_low(6, pt_out_valid, "pt_out_valid");
      check_low(7, |dsc_error, "dsc_error");
    endtask

    // Every release of the bench meets the input budget, because rst_n is
    // driven like the other inputs. A late release could add a cycle.
    task ready_check();
      longint due = rise_cycle + READY_DELAY;
      if (ready_cycle != NEVER)
        return;
      if (dsc_ready) begin
        ready_cycle = cycle;
        if (ready_late)
          note($sformatf("dsc_ready rose in cycle %0d, %0d cycles after rst_n", cycle, cycle - rise_cycle));
        else if (cycle < due)
          fail($sformatf("dsc_ready rose early in cycle %0d, %0d cycles after rst_n rose in cycle %0d, expected in cycle %0d",
                         cycle, cycle - rise_cycle, rise_cycle, due));
      end else if (cycle >= due && !ready_late) begin
        ready_late = 1;
        fail($sformatf("dsc_ready late: still low in cycle %0d, %0d cycles after rst_n rose in cycle %0d", cycle,
                       cycle - rise_cycle, rise_cycle));
      end
      if (ready_open && (dsc_ready || ready_late)) begin
        ready_open = 0;
        releases_checked++;
      end
    endtask

    // ERROR STATUS
    task error_open(int b, bit head_bad);
      int base = (cycle > err_until[b]) ? (1 << err_cur[b]) : err_mask[b];
      err_mask[b] = base | (head_bad ? 2 : 0);
      err_until[b] = NEVER;
    endtask

    task error_settle(int b, int value);
      if (cycle > err_until[b])
        err_mask[b] = 1 << err_cur[b];
      err_mask[b] = err_mask[b] | (1 << value);
      err_cur[b] = value;
      err_until[b] = cycle + ERROR_DELAY;
    endtask

    task error_checks();
      int value;
      for (int b = 0; b < 5; b++) begin
        value = int'(dsc_error[b]);
        if (cycle > err_until[b]) begin
          if (value != err_cur[b])
            fail($sformatf("dsc_error[%0d] is %0d, expected %0d", b, value, err_cur[b]));
        end else if (((err_mask[b] >> value) & 1) == 0)
          fail($sformatf("dsc_error[%0d] is %0d while a descriptor is pending", b, value));
      end
    endtask

    // FETCH ORDER
    function int outstanding_of(int s);
      int n = 0;
      foreach (outstanding[id])
        if ((outstanding[id].tag >> 5) == s)
          n++;
      return n;
    endfunction

    task pass_check_done(int s);
      fetch_pass f = fetch[s];
      if (f != null && f.known && f.running && f.e.d != null && f.e.cons == f.e.total &&
          f.requests != f.lines.size())
        fail($sformatf("stream %0d: %0d L2 requests for a pass of %0d new lines from operand %0d", s, f.requests,
                       f.lines.size(), f.first_op));
    endtask

    task new_pass(int s, load_epoch e, longint first, store_record st);
      pass_check_done(s);
      fetch[s] = new(e, first, cycle);
      fetch[s].waits_store = (st != null);
      pass_store[s] = st;
    endtask

    // A pass starts with its first line once no return of the stream is
    // outstanding and, for a replay, once the store has been acknowledged.
    // The line may also be among the old requests still draining, so an
    // early start is taken back when the line comes again.
    task pass_request(int s, longint line, l2_request q);
      fetch_pass f = fetch[s];
      store_record w = pass_store[s];
      bit clear;
      int k;
      if (f == null || (f.e.d != null && !f.known))
        return;
      clear = (outstanding_of(s) == 0) && (!f.waits_store || w == null || (w.acked && w.ack_cycle < cycle));
      if (f.running && f.requests < f.lines.size() && line == f.lines[f.requests])
        ;
      else if (f.known && f.lines.size() > 0 && line == f.lines[0] && clear && f.requests <= DRAIN_MAX) begin
        for (int i = 0; i < f.requests; i++) begin
          f.req_cycle[i] = NEVER;
          f.ret_cycle[i] = NEVER;
        end
        f.drained += f.requests;
        f.requests = 0;
        if (!f.running)
          passes_started++;
        f.running = 1;
        f.start = cycle;
      end else if (f.running) begin
        if (f.requests >= f.lines.size())
          fail($sformatf("stream %0d: L2 request for line %h after all %0d new lines of its pass", s, line,
                         f.lines.size()));
        else
          fail($sformatf("stream %0d: L2 request %0d of the pass from operand %0d is for line %h, expected line %h",
                         s, f.requests, f.first_op, line, f.lines[f.requests]));
        return;
      end else begin
        f.drained++;
        if (verbose)
          note($sformatf("stream %0d: request for line %h while waiting to start at %h, %0d outstanding, store %s",
                         s, line, f.lines.size() > 0 ? f.lines[0] : -1, outstanding_of(s),
                         w == null ? "none" : $sformatf("acked %0d in %0d", w.acked, w.ack_cycle)));
        if (f.drained == DRAIN_MAX + 1)
          fail($sformatf("stream %0d: %0d L2 requests since cycle %0d before its %s", s, f.drained, f.created,
                         f.known ? $sformatf("pass from operand %0d began at line %h with no return outstanding%s",
                                             f.first_op, f.lines.size() > 0 ? f.lines[0] : -1,
                                             f.waits_store ? " and the store acknowledged" : "")
                                 : "stream opened"));
        return;
      end
      k = f.requests;
      f.req_cycle[k] = cycle;
      q.pass = f;
      q.index = k;
      f.requests++;
    endtask

    // DECODER VIEW OF A TAKEN PACKET
    function bit head_alone_bad(bit [127:0] head);
      se_descriptor d = new();
      bit [127:0] tail = '0;
      tail[95:80] = 16'd1;
      tail[55:40] = 16'd1;
      tail[15:0] = 16'd1;
      d.from_packets(head, tail);
      return d.check_head() != "";
    endfunction

    task store_close();
      st_desc = null;
      st_closed_since = cycle;
    endtask

    task packet_taken(bit [127:0] p);
      int kind = int'(p[127:124]);
      int s = int'(p[123:122]);
      se_descriptor d;
      load_epoch e;
      abort_entry a;
      string why;
      bit follows;

      if (verbose)
        note($sformatf("packet kind %0d stream %0d taken", kind, s));
      if (head_pending) begin
        follows = head_store ? (kind == KIND_STORE_TAIL) : (kind == KIND_LOAD_TAIL && s == head_stream);
        if (!follows) begin
          error_settle(head_store ? 4 : head_stream, 1);
          head_pending = 0;
        end
      end

      case (kind)
        KIND_LOAD_HEAD: begin
          head_cycle = cycle;
          e = new(s, cycle);
          new_pass(s, e, 0, null);
          fetch[s].aborting = 1;
          a = new(cycle + ABORT_REVOKE, e);
          abort_q[s].push_back(a);
          last_abort[s] = cycle;
          head_pending = 1;
          head_store = 0;
          head_stream = s;
          head_bits = p;
          head_epoch = e;
          error_open(s, head_alone_bad(p));
        end
        KIND_LOAD_TAIL: begin
          if (head_pending && !head_store && head_stream == s) begin
            head_pending = 0;
            d = new();
            d.from_packets(head_bits, p);
            why = d.check();
            if (why == "") begin
              head_epoch.open(d);
              if (fetch[s] != null && fetch[s].e == head_epoch)
                fetch[s].build();
              error_settle(s, 0);
            end else begin
              note($sformatf("descriptor rejected (%s): %s", why, d.describe()));
              error_settle(s, 1);
            end
          end else
            error_settle(s, 1);
        end
        KIND_STORE_HEAD: begin
          store_close();
          head_pending = 1;
          head_store = 1;
          head_bits = p;
          error_open(4, head_alone_bad(p));
        end
        KIND_STORE_TAIL: begin
          if (head_pending && head_store) begin
            head_pending = 0;
            d = new();
            d.from_packets(head_bits, p);
            why = d.check();
            if (why == "") begin
              st_desc = d;
              st_pushes = 0;
              st_open_cycle = cycle;
              error_settle(4, 0);
            end else begin
              note($sformatf("store descriptor rejected (%s): %s", why, d.describe()));
              error_settle(4, 1);
            end
          end else
            error_settle(4, 1);
        end
        KIND_CLOSE: begin
          if (p[121])
            store_close();
          else begin
            e = new(s, cycle);
            new_pass(s, e, 0, null);
            fetch[s].aborting = 1;
            a = new(cycle + ABORT_REVOKE, e);
            abort_q[s].push_back(a);
            last_abort[s] = cycle;
          end
        end
        default: ;
      endcase
    endtask

    // CORE: REVOKES AND CREDITS
    task credit_taken(int s);
      load_epoch e = cur[s];
      store_record w = waiting_store[s];
      fetch_pass f = fetch[s];
      if (e.d == null) begin
        fail($sformatf("op_credit[%0d] while the stream is closed", s));
        return;
      end
      if (e.next >= e.total)
        fail($sformatf("op_credit[%0d] past the end of its descriptor (%0d operands)", s, e.total));
      if (w != null) begin
        if (!w.acked || w.ack_cycle >= cycle)
          fail($sformatf("op_credit[%0d] before st_ack of the store pushed in cycle %0d that revoked it", s, w.push));
        waiting_store[s] = null;
      end
      if (!e.started) begin
        e.started = 1;
        foreach (outstanding[id])
          if ((outstanding[id].tag >> 5) == s && outstanding[id].issue <= e.start)
            fail($sformatf("op_credit[%0d] for a new descriptor while a return of the old one is outstanding", s));
      end

      // A credited operand was read from the macros, so each of its lines came
      // back from L2 at least four cycles before, in the current pass.
      if (f != null && f.e == e && f.known && e.next >= f.first_op && e.next - f.first_op < f.op_last.size()) begin
        if (!f.running)
          fail($sformatf("op_credit[%0d] for operand %0d before the fetch from operand %0d began", s, e.next,
                         f.first_op));
        else begin
          credits_traced++;
          for (int i = f.first_index(e.next); i <= f.op_last[e.next - f.first_op]; i++)
            if (i >= f.requests || f.ret_cycle[i] + 4 > cycle) begin
              fail($sformatf("op_credit[%0d] for operand %0d before its line %h was returned in this pass", s,
                             e.next, f.lines[i]));
              break;
            end
        end
      end
      e.next++;
      cred[s]++;
      last_credit[s] = cycle;
      if (cred[s] > MAX_CREDITS)
        fail($sformatf("stream %0d holds %0d credits", s, cred[s]));
    endtask

    task revokes_and_credits();
      abort_entry a;
      store_record st;
      bit must_abort;
      bit must_store;
      bit draining;
      for (int s = 0; s < 4; s++) begin
        a = null;
        must_abort = 0;
        if (abort_q[s].size() > 0 && abort_q[s][0].due <= cycle) begin
          a = abort_q[s].pop_front();
          must_abort = 1;
        end
        st = store_at_push.exists(cycle - D) ? store_at_push[cycle - D] : null;
        must_store = (st != null) && (st.must_hit[s] || credited_hit(st, s));
        if (st != null && !must_store && pass_hit(st, s)) begin
          must_store = 1;
          prefetch_revokes++;
        end
        if (st != null && op_revoke[s] && steady(s, st.push))
          strict_revokes++;

        if (op_revoke[s]) begin
          revokes_seen[s]++;
          if (verbose)
            note($sformatf("op_revoke[%0d]%s", s, st != null ? $sformatf(" for the push of cycle %0d", st.push) : ""));
          if (!must_abort && !must_store && !(st != null && store_may_hit(st, s))) begin
            if (st == null)
              fail($sformatf("op_revoke[%0d] with no head, CLOSE or store to explain it", s));
            else
              fail($sformatf("op_revoke[%0d] for the store at %h pushed in cycle %0d, which covers no line of the stream",
                             s, st.address, st.push));
          end
          if (op_credit[s])
            fail($sformatf("op_credit[%0d] in the cycle of op_revoke[%0d]", s, s));
        end else begin
          if (must_abort)
            fail($sformatf("no op_revoke[%0d] 7 cycles after the head or CLOSE taken in cycle %0d", s, a.e.start));
          if (must_store)
            fail($sformatf("no op_revoke[%0d] 8 cycles after the push of a store to %h that covers a held line",
                           s, st.address));
        end

        if (must_abort) begin
          cred[s] = 0;
          prev[s] = cur[s];
          cur[s] = a.e;
          waiting_store[s] = null;
          if (cur[s].d == null)
            closed_since[s] = cycle;
        end else if (op_revoke[s]) begin
          cred[s] = 0;
          cur[s].next = cur[s].cons;
          // A store that hits a line still drained by an abort revokes, but
          // the new descriptor need not wait for it, because the arbiter holds
          // any request that the store covers.
          draining = fetch[s] != null && fetch[s].aborting && !fetch[s].running;
          new_pass(s, cur[s], cur[s].cons, draining ? null : st);
          fetch[s].aborting = draining;
          store_revokes[s]++;
          store_revoke_cycle[s] = cycle;
          refetch_cycle[s] = NEVER;
          if (st != null && !draining)
            waiting_store[s] = st;
          if (fresh_read[s] == cycle)
            late_reads++;
        end

        if (op_credit[s] && !op_revoke[s])
          credit_taken(s);
      end
    endtask

    // Open-line rule for stores: evaluated at push + 4 against the requests still in flight.
    task store_inflight_eval();
      store_record st;
      l2_request q;
      int s;
      if (!store_at_push.exists(cycle - 4))
        return;
      st = store_at_push[cycle - 4];
      foreach (outstanding[id]) begin
        q = outstanding[id];
        s = q.tag >> 5;
        if (q.issue > st.push + 3 || !alias_hit(st, q.line))
          continue;
        st.may_hit[s] = 1;
        if (cur[s].d != null && abort_q[s].size() == 0 && last_abort[s] + 400 < st.push && q.issue > last_abort[s])
          st.must_hit[s] = 1;
      end
    endtask

    // CORE: OPERAND CHECKS
    task check_read(read_record r);
      longint a;
      int n;
      longint address;
      byte unsigned got;
      bit [511:0] data;
      bit ok;
      r.e.d.operand(r.index, a, n);
      reads_checked++;
      for (int port = 0; port < 2; port++) begin
        if (((r.ports >> port) & 1) == 0)
          continue;
        data = port ? op1_data : op0_data;
        for (int j = 0; j < 64; j++) begin
          got = data[8 * j +: 8];
          if (j < n) begin
            address = r.e.d.byte_address(a, j);
            ok = mem.acceptable(address, r.issue, NEW_DATA, got);
          end else begin
            address = -1;
            ok = (got == 0);
          end
          if (!ok) begin
            fail($sformatf("op%0d_data: stream %0d operand %0d (read in cycle %0d) byte %0d at %h expected %h got %h",
                           port, r.stream, r.index, r.issue, j, address,
                           j < n ? mem.settled(address, r.issue, NEW_DATA) : 8'h00, got));
            break;
          end
        end
      end
    endtask

    task read_checks();
      while (reads_q.size() > 0 && reads_q[0].issue + READ_DATA <= cycle)
        check_read(reads_q.pop_front());
    endtask

    // CORE: ISSUE READS
    task issue_read(int s, bit advance0, bit advance1, int ports);
      read_record r = new();
      bit advance = ((ports & 1) && advance0) || ((ports & 2) && advance1);
      r.issue = cycle;
      r.ports = ports;
      r.stream = s;
      r.e = cur[s];
      r.index = cur[s].cons;
      reads_q.push_back(r);
      last_read[s] = cycle;
      if (r.index == cur[s].next - 1 && last_credit[s] == cycle - 1)
        fresh_read[s] = cycle;
      if (advance) begin
        cur[s].cons++;
        cred[s]--;
        if (s == pace_stream)
          pace_log.push_back(cycle);
      end
      if (ports & 1) begin
        op0_req_valid = 1;
        op0_req_stream = 2'(s);
        op0_req_advance = advance0;
      end
      if (ports & 2) begin
        op1_req_valid = 1;
        op1_req_stream = 2'(s);
        op1_req_advance = advance1;
      end
      if (measure && read_probe_count < 400) begin
        for (int port = 0; port < 2; port++)
          if ((ports >> port) & 1) begin
            latency_probe probe = new();
            probe.issue = cycle;
            probe.port = port;
            probe.expected = settled_operand(r.e, r.index, cycle);
            read_probes.push_back(probe);
            read_probe_count++;
          end
      end
    endtask

    function int pick_stream(int exclude, int need);
      int s;
      for (int k = 0; k < 4; k++) begin
        s = (read_pointer + k) % 4;
        if (s != exclude && read_auto[s] && cur[s].d != null && cred[s] >= need)
          return s;
      end
      return -1;
    endfunction

    function int most_credits(int exclude);
      int best = -1;
      int s;
      for (int k = 0; k < 4; k++) begin
        s = (read_pointer + k) % 4;
        if (s != exclude && read_auto[s] && cur[s].d != null && cred[s] > 0 && (best < 0 || cred[s] > cred[best]))
          best = s;
      end
      return best;
    endfunction

    task drive_reads();
      read_plan p;
      int s0 = -1;
      int s1 = -1;
      bit a0 = 0;
      bit a1 = 0;
      op0_req_valid = 0;
      op1_req_valid = 0;
      op0_req_stream = 2'(rng.next());
      op1_req_stream = 2'(rng.next());
      op0_req_advance = rng.chance(50);
      op1_req_advance = rng.chance(50);

      if (plans.size() > 0) begin
        p = plans[0];
        if (cur[p.stream].d != null && cred[p.stream] > 0) begin
          void'(plans.pop_front());
          issue_read(p.stream, p.advance, p.advance, p.ports);
          plan_issued = cycle;
        end
        return;
      end

      if (read_most_credits) begin
        s0 = most_credits(-1);
        s1 = most_credits(s0);
        read_pointer = (read_pointer + 1) % 4;
        if (s0 >= 0)
          issue_read(s0, 1, 1, 1);
        if (s1 >= 0)
          issue_read(s1, 1, 1, 2);
        return;
      end

      if (rng.chance(read_percent)) begin
        s0 = pick_stream(-1, 1);
        a0 = rng.chance(advance_percent);
      end
      if (rng.chance(read_percent)) begin
        a1 = rng.chance(advance_percent);
        if (s0 >= 0 && rng.chance(both_percent))
          s1 = s0;
        else begin
          s1 = pick_stream(s0, 1);
          if (s1 < 0 && s0 >= 0 && cred[s0] >= (a0 ? 2 : 1) && rng.chance(both_percent))
            s1 = s0;
        end
      end
      read_pointer = (read_pointer + 1) % 4;
      if (s0 >= 0 && s0 == s1)
        issue_read(s0, a0, a1, 3);
      else begin
        if (s0 >= 0)
          issue_read(s0, a0, a0, 1);
        if (s1 >= 0)
          issue_read(s1, a1, a1, 2);
      end
    endtask

    task take_snapshot();
      int i = int'(cycle % 32);
      for (int s = 0; s < 4; s++) begin
        snap_cycle[s][i] = cycle;
        snap_epoch[s][i] = cur[s];
        snap_cons[s][i] = cur[s].cons;
        snap_next[s][i] = cur[s].next;
      end
    endtask

    // STORE PORT
    task store_checks();
      store_record st;
      longint recent = 0;
      longint unacked;
      foreach (ack_recent[k])
        if (ack_recent[k] > cycle - 4)
          recent++;
      unacked = pushes_total - acks_total;

      if (st_ready) begin
        if (st_desc == null && cycle >= st_closed_since + ERROR_DELAY)
          fail("st_ready high while the store stream is closed");
        if (st_desc != null && st_pushes >= st_desc.operands())
          fail("st_ready high after the last store of the descriptor was pushed");
        if (unacked >= STORE_QUEUE)
          fail($sformatf("st_ready high with %0d stores unacknowledged", unacked));
      end else if (st_desc != null && cycle >= st_open_cycle + 24 && st_pushes < st_desc.operands() &&
                   pushes_total - (acks_total - recent) < STORE_QUEUE)
        fail($sformatf("st_ready low with the store stream open and %0d stores unacknowledged", unacked));

      st = store_at_push.exists(cycle - STORE_DELAY) ? store_at_push[cycle - STORE_DELAY] : null;
      if (st_valid) begin
        if (st == null)
          fail("st_valid without a push two cycles before");
        else if (longint'(st_addr) != st.address)
          fail($sformatf("st_addr %h for the push of cycle %0d, expected %h", st_addr, st.push, st.address));
      end else if (st != null)
        fail($sformatf("no st_valid two cycles after the push of cycle %0d", st.push));
      if (st != null) begin
        st.presented = 1;
        st.write_cycle = cycle + rng.range(lsu_low, lsu_high);
        if (st.write_cycle < lsu_last_write)
          st.write_cycle = lsu_last_write;
        lsu_last_write = st.write_cycle;
      end
    endtask

    task drive_push();
      store_record st;
      longint a;
      int n;
      longint address;
      bit want;
      st_push = 0;
      if (!st_ready || st_desc == null || st_pushes >= st_desc.operands())
        return;
      want = (st_plan > 0) || (st_auto && rng.chance(st_percent));
      if (!want)
        return;
      if (st_plan > 0)
        st_plan--;
      st = new();
      st.id = store_id_next++;
      st.d = st_desc;
      st.push = cycle;
      st_desc.operand(st_pushes, a, n);
      st.address = a;
      st.length = n;
      st_desc.operand_lines(st_pushes, st.line0, st.line1, st.two);
      for (int j = 0; j < n; j++) begin
        address = st_desc.byte_address(a, j);
        st.data[j] = mem.newest(address) ^ 8'(rng.range(1, 255));
        mem.record(address, cycle, st.data[j], st.id);
      end
      if (verbose)
        note($sformatf("push %0d to %h, stream 0 at operand %0d", st.id, a, cur[0].cons));
      st_pushes++;
      pushes_total++;
      stores_q.push_back(st);
      store_at_push[cycle] = st;
      last_push = cycle;
      st_push = 1;
    endtask

    // The write lands before the acknowledgement, and an L2 read issued in the
    // acknowledgement's own cycle still sees the old line.
    task drive_lsu();
      store_record st;
      st_ack = 0;
      foreach (stores_q[k]) begin
        st = stores_q[k];
        if (!st.presented || st.write_cycle > cycle)
          break;
        if (!st.written) begin
          for (int j = 0; j < st.length; j++)
            mem.write(st.d.byte_address(st.address, j), st.data[j]);
          st.written = 1;
        end
      end
      if (!ack_hold && stores_q.size() > 0 && stores_q[0].written) begin
        st = stores_q.pop_front();
        st.acked = 1;
        st.ack_cycle = cycle;
        st_ack = 1;
        acks_total++;
        ack_recent.push_back(cycle);
        while (ack_recent.size() > 8)
          void'(ack_recent.pop_front());
      end
    endtask

    // L2
    function longint pick_due();
      longint due;
      for (int k = 0; k < 8; k++) begin
        due = cycle + rng.range(l2_low, l2_high);
        if (!calendar.exists(due))
          return due;
      end
      for (due = cycle + l2_low; calendar.exists(due); due++)
        ;
      return due;
    endfunction

    task l2_intake(bit judge);
      l2_request q;
      int tag;
      int s;
      if (!l2_req_valid)
        return;
      tag = int'(l2_req_tag);
      s = tag >> 5;
      q = new();
      q.tag = tag;
      q.line = longint'(l2_req_line);
      q.issue = cycle;
      q.data = mem.read_line(q.line);
      q.due = pick_due();
      if (judge) begin
        requests_total++;
        if (dut_credits <= 0)
          fail($sformatf("L2 request for line %h with no request credit left", l2_req_line));
        if (tag_busy.exists(tag) && tag_busy[tag] > 0)
          fail($sformatf("L2 tag %h reused while its request is outstanding", tag));
        if (cur[s].d == null && abort_q[s].size() == 0 && cycle > closed_since[s] + 100)
          fail($sformatf("L2 request for line %h from closed stream %0d", l2_req_line, s));
        foreach (stores_q[k])
          if (stores_q[k].push + 4 <= cycle && line_covered(stores_q[k], longint'(l2_req_line)))
            fail($sformatf("L2 request for line %h while the store pushed in cycle %0d is unacknowledged",
                           l2_req_line, stores_q[k].push));
        dut_credits--;
        pass_request(s, q.line, q);
        line_slot[longint'(l2_req_line) * 4 + s] = tag & 31;
        last_slot[s] = tag & 31;
        last_request[s] = cycle;
        if (refetch_cycle[s] == NEVER)
          refetch_cycle[s] = cycle;
        if (request_logging) begin
          request_log.push_back(s);
          request_cycles.push_back(cycle);
        end
      end
      calendar[q.due] = request_id_next;
      outstanding[request_id_next] = q;
      request_id_next++;
      if (tag_busy.exists(tag))
        tag_busy[tag]++;
      else
        tag_busy[tag] = 1;
      credit_due.push_back(cycle + rng.range(credit_low, credit_high));
      credit_request.push_back(cycle);
    endtask

    task drive_l2(int ph);
      l2_request q = null;
      longint credit_trip = -1;
      int id;
      bit noise = garbage && ph != PHASE_RUN;
      l2_ret_valid = 0;
      l2_ret_tag = 7'(rng.next());
      l2_ret_data = random_line();
      if (calendar.exists(cycle)) begin
        id = calendar[cycle];
        calendar.delete(cycle);
        q = outstanding[id];
        outstanding.delete(id);
        tag_busy[q.tag]--;
        l2_ret_valid = 1;
        l2_ret_tag = 7'(q.tag);
        l2_ret_data = q.data;
        if (q.pass != null)
          q.pass.ret_cycle[q.index] = cycle;
        if (ph != PHASE_RUN)
          returns_in_reset++;
        if (cycle >= fill_from && cycle < fill_to)
          fill_returns++;
      end else if (noise)
        l2_ret_valid = rng.chance(30);

      l2_req_credit = 0;
      if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credit_trip = cycle - credit_request.pop_front();
        l2_req_credit = 1;
        if (ph == PHASE_RUN)
          dut_credits++;
      end else if (noise)
        l2_req_credit = rng.chance(30);

      if (cycle >= fill_from && cycle < fill_to) begin
        if (q == null && fill_gap == NEVER)
          fill_gap = cycle;
        if (exact_trip > 0 && (q != null || l2_req_credit) &&
            (q == null || cycle - q.issue != exact_trip || credit_trip != exact_trip))
          trip_faults++;
      end
    endtask

    // FILL BUS
    task fill_checks(bit judge);
      fill_beat b;
      while (pt_q.size() > 0 && pt_q[0].cycle < cycle - PASS_DATA) begin
        b = pt_q.pop_front();
        if (b.required)
          fail($sformatf("fill-bus beat of cycle %0d never appeared", b.cycle));
      end
      b = (pt_q.size() > 0 && pt_q[0].cycle == cycle - PASS_DATA) ? pt_q.pop_front() : null;
      if (pt_out_valid) begin
        if (b == null) begin
          if (judge)
            fail("pt_out_valid without a fill-bus beat two cycles before");
        end else if (pt_out_data != b.data && (judge || b.required))
          fail($sformatf("pt_out_data differs from the beat of cycle %0d", b.cycle));
      end else if (b != null && b.required)
        fail($sformatf("no pt_out_valid two cycles after the beat of cycle %0d", b.cycle));
    endtask

    task drive_fill(int ph);
      fill_beat b;
      pt_in_valid = rng.chance(pt_percent) || (garbage && rng.chance(50));
      pt_in_data = random_beat();
      if (!pt_in_valid)
        return;
      b = new();
      b.cycle = cycle;
      b.data = pt_in_data;
      b.required = (ph == PHASE_RUN) && ready_cycle != NEVER;
      pt_q.push_back(b);
      if (measure && b.required && pass_probes.size() < 64)
        pass_probes.push_back(b);
    endtask

    // DESCRIPTOR SENDER
    task drive_descriptor();
      if (!dsc_busy && dsc_q.size() > 0 && cycle >= dsc_last + dsc_gap_q[0]) begin
        dsc_data = dsc_q.pop_front();
        void'(dsc_gap_q.pop_front());
        dsc_busy = 1;
      end
      dsc_valid = dsc_busy;
      if (dsc_busy && dsc_ready) begin
        if (dsc_last == cycle - 1)
          fail("descriptor packets taken in two consecutive cycles");
        dsc_busy = 0;
        dsc_last = cycle;
        dsc_taken++;
        packet_taken(dsc_data);
      end
    endtask

    task drive_garbage();
      dsc_valid = rng.chance(50);
      dsc_data = {rng.next(), rng.next()};
      op0_req_valid = rng.chance(50);
      op0_req_stream = 2'(rng.next());
      op0_req_advance = rng.chance(50);
      op1_req_valid = rng.chance(50);
      op1_req_stream = 2'(rng.next());
      op1_req_advance = rng.chance(50);
      st_push = rng.chance(50);
      st_ack = rng.chance(30);
    endtask

    task drive_quiet();
      dsc_valid = 0;
      if (!dsc_busy)
        dsc_data = {rng.next(), rng.next()};
      op0_req_valid = 0;
      op1_req_valid = 0;
      st_push = 0;
      st_ack = 0;
    endtask

    // MEASUREMENT
    task measure_checks();
      latency_probe probe;
      fill_beat b;
      int found;
      int i = int'(cycle % 16);
      op_ring[0][i] = op0_data;
      op_ring[1][i] = op1_data;
      pt_ring[i] = pt_out_data;
      pt_ring_valid[i] = pt_out_valid;
      while (read_probes.size() > 0 && read_probes[0].issue + 12 <= cycle) begin
        probe = read_probes.pop_front();
        found = 99;
        for (longint x = probe.issue; x < probe.issue + 12; x++)
          if (op_ring[probe.port][x % 16] == probe.expected) begin
            found = int'(x + 1 - probe.issue);
            break;
          end
        if (found > read_latency_max)
          read_latency_max = found;
        if (found < read_latency_min)
          read_latency_min = found;
      end
      while (pass_probes.size() > 0 && pass_probes[0].cycle + 10 <= cycle) begin
        b = pass_probes.pop_front();
        found = 99;
        for (longint x = b.cycle; x < b.cycle + 10; x++)
          if (pt_ring_valid[x % 16] && pt_ring[x % 16] == b.data) begin
            found = int'(x + 1 - b.cycle);
            break;
          end
        pass_measured++;
        if (found > pass_latency_max)
          pass_latency_max = found;
        if (found < pass_latency_min)
          pass_latency_min = found;
      end
    endtask

    // ONE CYCLE
    // Everything runs at the falling edge: outputs of cycle c are read, and the
    // inputs of cycle c are driven for the block to sample at edge c + 1.
    task step();
      int ph;
      if (rst_request != rst_n) begin
        rst_n = rst_request;
        if (!rst_n) begin
          seen_fall = 1;
          fall_cycle = cycle;
          on_fall();
        end else begin
          rise_cycle = cycle;
          on_rise();
        end
      end
      ph = phase_now();
      measure_checks();
      if (seen_fall && rise_cycle >= fall_cycle)
        ready_check();

      if (ph == PHASE_RUN) begin
        error_checks();
        read_checks();
        fill_checks(1);
        store_checks();
        store_inflight_eval();
        l2_intake(1);
        drive_descriptor();
        // The core samples op_credit and op_revoke at the next edge, so a
        // pulse of this cycle counts only for reads from the next cycle on.
        drive_reads();
        revokes_and_credits();
        take_snapshot();
        drive_push();
        drive_lsu();
      end else begin
        if (ph == PHASE_RESET)
          reset_checks();
        if (ph != PHASE_PRE)
          read_checks();
        fill_checks(0);
        l2_intake(0);
        if (garbage)
          drive_garbage();
        else
          drive_quiet();
        if (seen_fall && rise_cycle >= fall_cycle)
          drive_descriptor();
      end
      drive_l2(ph);
      drive_fill(ph);

      if (cycle > watchdog) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog));
        finish_run();
      end
      if (errors > 40)
        finish_run();
    endtask

    // DIRECTOR HELPERS
    task tick(int n = 1);
      repeat (n) @(step_done);
    endtask

    task give_up(string what);
      fail($sformatf("timed out waiting for %s", what));
      finish_run();
    endtask

    task reset_block(int length, bit until_idle, bit noise);
      longint limit;
      rst_request = 0;
      tick(1);
      if (noise) begin
        tick(6);
        garbage = 1;
      end
      while (cycle < fall_cycle + length - 8)
        tick(1);
      garbage = 0;
      limit = cycle + 2000;
      while (cycle < fall_cycle + length - 1 || (until_idle && (outstanding.size() > 0 || credit_due.size() > 0))) begin
        if (cycle > limit)
          give_up("L2 to answer before reset ends");
        tick(1);
      end
      rst_request = 1;
      tick(1);
      note($sformatf("reset low for %0d cycles, %0d L2 replies arrived in reset", rise_cycle - fall_cycle,
                     returns_in_reset));
    endtask

    task wait_ready();
      longint limit = cycle + 40;
      while (ready_cycle == NEVER || cycle <= ready_cycle) begin
        if (cycle > limit)
          give_up("dsc_ready after reset");
        tick(1);
      end
    endtask

    // From a random start the block can issue L2 requests before its reset
    // arrives, and the reset rule holds reset until L2 has answered them.
    task start(int length = 100);
      tick(2);
      reset_block(length, 1, 0);
      wait_ready();
    endtask

    task send(bit [127:0] p, int gap = 0);
      dsc_q.push_back(p);
      dsc_gap_q.push_back(gap);
    endtask

    task wait_sender();
      longint limit = cycle + 400;
      while (dsc_q.size() > 0 || dsc_busy) begin
        if (cycle > limit)
          give_up("the descriptor port");
        tick(1);
      end
    endtask

    // Returns once the head's revoke has switched the core to the new descriptor.
    task open_load(se_descriptor d);
      longint limit;
      send(d.head_packet());
      send(d.tail_packet());
      wait_sender();
      limit = cycle + 40;
      while (abort_q[d.stream].size() > 0) begin
        if (cycle > limit)
          give_up("the revoke of a head");
        tick(1);
      end
    endtask

    task open_store(se_descriptor d);
      longint limit;
      d.store = 1;
      send(d.head_packet());
      send(d.tail_packet());
      wait_sender();
      limit = cycle + 200;
      while (!(st_ready && st_desc != null)) begin
        if (cycle > limit)
          give_up("st_ready after opening the store stream");
        tick(1);
      end
    endtask

    task wait_credits(int s, int count, int timeout = 3000);
      longint limit = cycle + timeout;
      while (cred[s] < count) begin
        if (cycle > limit)
          give_up($sformatf("%0d credits on stream %0d (holding %0d, %0d of %0d consumed)", count, s, cred[s],
                            cur[s].cons, cur[s].total));
        tick(1);
      end
    endtask

    // Waits for a full operand queue, MAX_CREDITS credits or every operand
    // left. A stream that goes quiet short of that, with no request, return,
    // credit, abort or store under way, has stopped filling its queue: that
    // is an error, and the wait ends rather than running into the time-out.
    task wait_full(int s, int timeout = 3000);
      longint limit = cycle + timeout;
      longint busy = cycle;
      int want;
      forever begin
        want = (cur[s].total - cur[s].cons < MAX_CREDITS) ? int'(cur[s].total - cur[s].cons) : MAX_CREDITS;
        if (cred[s] >= want)
          return;
        if (outstanding_of(s) > 0 || last_request[s] >= cycle - 1 || last_credit[s] >= cycle - 1 ||
            abort_q[s].size() > 0 || stores_q.size() > 0 || credit_hold || dut_credits <= 0)
          busy = cycle;
        if (cycle > busy + 40) begin
          fail($sformatf("stream %0d went quiet at %0d credits, short of a full queue of %0d", s, cred[s], want));
          return;
        end
        if (cycle > limit)
          give_up($sformatf("a full queue on stream %0d (holding %0d, %0d of %0d consumed)", s, cred[s], cur[s].cons,
                            cur[s].total));
        tick(1);
      end
    endtask

    task wait_consumed(int s, int timeout = 20000);
      longint limit = cycle + timeout;
      while (cur[s].d != null && cur[s].cons < cur[s].total) begin
        if (cycle > limit)
          give_up($sformatf("stream %0d to deliver its operands (%0d of %0d consumed)", s, cur[s].cons,
                            cur[s].total));
        tick(1);
      end
    endtask

    task wait_all_consumed(int timeout = 20000);
      for (int s = 0; s < 4; s++)
        wait_consumed(s, timeout);
    endtask

    task wait_stores_done(int timeout = 4000);
      longint limit = cycle + timeout;
      while (stores_q.size() > 0 || st_plan > 0) begin
        if (cycle > limit)
          give_up("stores to be pushed and acknowledged");
        tick(1);
      end
    endtask

    task wait_l2_idle(int timeout = 2000);
      longint limit = cycle + timeout;
      while (outstanding.size() > 0) begin
        if (cycle > limit)
          give_up("L2 returns");
        tick(1);
      end
    endtask

    task wait_stream_idle(int s, int timeout = 400);
      longint limit = cycle + timeout;
      bit busy = 1;
      while (busy) begin
        busy = 0;
        foreach (outstanding[id])
          if ((outstanding[id].tag >> 5) == s)
            busy = 1;
        if (busy) begin
          if (cycle > limit)
            give_up($sformatf("L2 returns of stream %0d", s));
          tick(1);
        end
      end
    endtask

    // Reads issued one after another, each as soon as a credit allows.
    function read_plan make_plan(int s, bit advance, int ports);
      read_plan p = new(s, advance, ports);
      return p;
    endfunction

    task read_now(int s, bit advance = 1, int ports = 1);
      longint limit = cycle + 4000;
      plans.push_back(make_plan(s, advance, ports));
      while (plans.size() > 0) begin
        if (cycle > limit)
          give_up($sformatf("a credit on stream %0d", s));
        tick(1);
      end
    endtask

    task read_to(int s, longint index);
      while (cur[s].cons < index)
        read_now(s);
    endtask

    task push_now();
      longint limit = cycle + 400;
      st_plan = 1;
      while (st_plan > 0) begin
        if (cycle > limit)
          give_up("st_ready for a push");
        tick(1);
      end
    endtask

    task wait_cycle(longint target);
      while (cycle < target)
        tick(1);
    endtask

    function se_descriptor load_desc(int s, longint base, int size_log2, bit pack, longint stride0,
                                                longint count0, longint stride1 = 0, longint count1 = 1,
                                                longint stride2 = 0, longint count2 = 1, longint stride3 = 0,
                                                longint count3 = 1, longint wrap_line = 0, longint wrap_lines = 0);
      se_descriptor d = new();
      d.stream = s;
      d.base = base;
      d.size_log2 = size_log2;
      d.pack = pack;
      d.stride[0] = stride0;
      d.count[0] = count0;
      d.stride[1] = stride1;
      d.count[1] = count1;
      d.stride[2] = stride2;
      d.count[2] = count2;
      d.stride[3] = stride3;
      d.count[3] = count3;
      d.wrap_line = wrap_line;
      d.wrap_lines = wrap_lines;
      return d;
    endfunction

    // Unit-stride stream of 64-byte operands.
    function se_descriptor row_desc(int s, longint base, longint lines);
      return load_desc(s, base, 3, 1, 8, 8 * lines);
    endfunction

    function se_descriptor single_store(longint address, int size_log2);
      se_descriptor d = load_desc(0, address, size_log2, 0, 1 << size_log2, 1);
      d.store = 1;
      return d;
    endfunction

    task all_auto(bit on);
      for (int s = 0; s < 4; s++)
        read_auto[s] = on;
    endtask

    task expect_no_revoke(int s, int baseline, string where);
      if (store_revokes[s] != baseline)
        fail($sformatf("%s: stream %0d revoked %0d times, expected none", where, s, store_revokes[s] - baseline));
    endtask

    // TESTS
    task test_workload();
      se_descriptor sd;
      longint window = 2000;
      real rate;
      l2_low = 24;
      l2_high = 60;
      credit_low = 1;
      credit_high = 3;
      lsu_low = 6;
      lsu_high = 30;
      pt_percent = 85;
      start();
      sd = load_desc(0, 64'h2080_0000, 3, 0, 64, 4096);
      open_store(sd);
      st_auto = 1;
      st_percent = 30;
      for (int s = 0; s < 4; s++)
        open_load(load_desc(s, 64'h1000_0000 + s * 64'h4_0000, 3, 1, 8, 1024, 8192, 8));
      all_auto(1);
      read_percent = 100;
      advance_percent = 100;
      both_percent = 0;
      measure = 1;
      fill_from = cycle + 400;
      fill_to = fill_from + window;
      wait_all_consumed(20000);
      if (cycle < fill_to)
        fail("workload ended inside its measuring window");
      st_auto = 0;
      measure = 0;
      tick(40);
      rate = real'(fill_returns) / real'(window);
      $display("FIGURE fill_rate %0.3f", rate);
      latency_verdict();
      for (int s = 0; s < 4; s++)
        expect_no_revoke(s, 0, "workload");
    endtask

    // The read takes exactly 7 cycles from request to capture, within the
    // compiler's limit of 7, and the pass-through 3, within the load-store
    // unit's limit of 4.
    task latency_verdict();
      $display("FIGURE read_latency %0d", read_latency_max);
      $display("FIGURE pass_latency %0d", pass_latency_max);
      note($sformatf("read latency %0d to %0d over %0d reads, pass latency %0d to %0d over %0d beats",
                     read_latency_min, read_latency_max, read_probe_count, pass_latency_min, pass_latency_max,
                     pass_measured));
      if (read_probe_count < 100 || pass_measured < 32)
        fail($sformatf("only %0d reads and %0d fill-bus beats measured", read_probe_count, pass_measured));
      if (read_latency_min != READ_DATA + 1 || read_latency_max != READ_DATA + 1)
        fail($sformatf("read latency %0d to %0d cycles, the specification gives exactly 7", read_latency_min,
                       read_latency_max));
      if (pass_latency_min != PASS_DATA + 1 || pass_latency_max != PASS_DATA + 1)
        fail($sformatf("pass-through latency %0d to %0d cycles, the specification gives 3", pass_latency_min,
                       pass_latency_max));
    endtask

    // Both latencies alone, short enough for a netlist: every stream on both
    // ports, one port at a time and both on one stream, beside a fill-bus beat
    // in every cycle. Every read advances, so that a port never shows the
    // same operand in two reads in a row and the first cycle that holds it
    // is the latency.
    task test_pipeline();
      l2_low = 8;
      l2_high = 24;
      pt_percent = 100;
      start();
      for (int s = 0; s < 4; s++)
        open_load(row_desc(s, 64'h0900_0000 + 64'h1_0000 * s, 80));
      for (int s = 0; s < 4; s++)
        wait_full(s);
      measure = 1;
      all_auto(1);
      read_percent = 100;
      advance_percent = 100;
      both_percent = 30;
      wait_all_consumed(3000);
      all_auto(0);
      measure = 0;
      tick(20);
      latency_verdict();
    endtask

    // R1: one stream read on every cycle that holds a credit until it runs dry.
    task test_drain();
      longint count;
      int gaps = 0;
      l2_low = 8;
      l2_high = 40;
      pt_percent = 30;
      start();

      drain_rate_test(0, 64'h0010_0000, "drain_rate");

      // The same at the longest L2 round trip of full rate, on every stream.
      l2_low = 56;
      l2_high = 63;
      for (int t = 0; t < 4; t++)
        drain_rate_test(t, 64'h0011_0000 + 64'h4000 * t, $sformatf("drain_rate_slow%0d", t));
      l2_low = 8;
      l2_high = 40;

      // The same with every line filled first, so that only the operand queue paces the reads.
      for (int t = 0; t < 4; t++)
        queue_pace_test(t, 64'h0014_0000 + 64'h1000 * t + 64 * t);

      // A full queue read back to back, then a pause, until the stream ends.
      open_load(load_desc(1, 64'h0018_0040, 4, 1, 16, 4 * 48));
      while (cur[1].cons < cur[1].total) begin
        wait_full(1);
        count = cred[1];
        for (int k = 0; k < count; k++)
          plans.push_back(make_plan(1, 1, 1));
        tick(int'(count) + 1);
        if (cred[1] != 0 && cur[1].cons < cur[1].total)
          note("stream 1 gained credits during the burst");
        tick(30);
      end

      // Counts of one on every stream, then a store to the line that the
      // stream holds after its last operand. A replay that it may start there
      // has no operand left to fetch, so no credit may follow.
      for (int t = 0; t < 4; t++)
        count_one_test(t, 64'h0019_0000 + 64'h1000 * t);

      // Both ports on one stream, with and without advance, beside other streams.
      open_load(load_desc(3, 64'h001A_0000, 2, 0, 12, 50, 1000, 4));
      open_load(load_desc(0, 64'h001B_0000, 3, 1, 8, 8 * 200));
      open_load(load_desc(2, 64'h001C_0020, 5, 0, -96, 40, 8192, 3));
      all_auto(1);
      read_percent = 70;
      advance_percent = 70;
      both_percent = 60;
      wait_all_consumed();
      all_auto(0);
      tick(50);
    endtask

    // One stream of one-line operands read on every credit, from a full
    // queue to its last operand. It must give at least its share of the
    // block's throughput, a quarter line per cycle.
    task drain_rate_test(int s, longint base, string name);
      longint busy_from;
      real rate;
      open_load(load_desc(s, base, 3, 1, 8, 512, 4096, 5));
      wait_full(s);
      busy_from = cycle;
      read_auto[s] = 1;
      read_percent = 100;
      advance_percent = 100;
      wait_consumed(s);
      read_auto[s] = 0;
      rate = real'(cur[s].total) / real'(last_read[s] + 1 - busy_from);
      $display("FIGURE %s %0.3f", name, rate);
      if (rate < DRAIN_RATE)
        fail($sformatf("stream %0d drained at %0.3f lines per cycle with L2 answering in %0d to %0d cycles, below %0.2f",
                       s, rate, l2_low, l2_high, DRAIN_RATE));
    endtask

    // A descriptor of 24 one-line operands fits in the ring, so every line is
    // filled before the first read. Read on every cycle that holds a credit,
    // the stream must then give one operand per cycle: 24 reads in 24 cycles,
    // and eight in every eight.
    task queue_pace_test(int s, longint base);
      int worst = 0;
      int span;
      open_load(row_desc(s, base, 24));
      wait_full(s);
      wait_stream_idle(s);
      tick(10);
      if (cred[s] != MAX_CREDITS)
        fail($sformatf("stream %0d holds %0d credits with every line filled, expected a full queue of %0d", s,
                       cred[s], MAX_CREDITS));
      pace_log.delete();
      pace_stream = s;
      read_auto[s] = 1;
      read_percent = 100;
      advance_percent = 100;
      wait_consumed(s);
      read_auto[s] = 0;
      pace_stream = -1;
      if (pace_log.size() != 24) begin
        fail($sformatf("stream %0d: %0d advancing reads logged for 24 operands", s, pace_log.size()));
        return;
      end
      span = int'(pace_log[23] - pace_log[0]) + 1;
      for (int k = 7; k < pace_log.size(); k++)
        if (int'(pace_log[k] - pace_log[k - 7]) + 1 > worst)
          worst = int'(pace_log[k] - pace_log[k - 7]) + 1;
      note($sformatf("stream %0d read 24 filled operands in %0d cycles, at most %0d cycles for eight", s, span, worst));
      if (span != 24 || worst != 8)
        fail($sformatf("stream %0d: 24 filled operands took %0d cycles and eight up to %0d, expected 24 and 8", s, span,
                       worst));
    endtask

    task end_store(int s);
      longint a;
      int n;
      cur[s].d.operand(cur[s].total - 1, a, n);
      open_store(single_store(a & ~longint'(63), 3));
      push_now();
      wait_stores_done();
      tick(150);
      if (cred[s] != 0)
        fail($sformatf("stream %0d holds credits past the end of its descriptor", s));
    endtask

    task count_one_test(int s, longint base);
      longint a;
      int n;
      open_load(load_desc(s, base, 6, 0, 64, 1));
      wait_credits(s, 1);
      read_now(s, 0, 1);
      read_now(s, 0, 3);
      read_now(s, 1, 2);
      end_store(s);
      open_load(load_desc(s, base + 64'h107, 0, 1, 1, 1));
      wait_credits(s, 1);
      read_now(s, 1, 3);
      open_load(load_desc(s, base + 64'h27E, 0, 1, 1, 3));
      wait_credits(s, 1);
      read_now(s, 1, 1);
      end_store(s);
      open_load(load_desc(s, base + 64'h3FC, 2, 0, 4, 1, 0, 1, 0, 1, 0, 1));
      wait_credits(s, 1);
      read_now(s, 1, 1);

      // A replay that restarts at the last operand.
      open_load(load_desc(s, base + 64'h420, 3, 1, 8, 24, 256, 3));
      read_to(s, 8);
      wait_credits(s, 1);
      cur[s].d.operand(8, a, n);
      open_store(single_store(a & ~longint'(63), 3));
      push_now();
      wait_stores_done();
      read_to(s, 9);
      end_store(s);
    endtask

    // R2: tags hold 20 line bits, so a store 256 KB away is not a hit and one 64 MB away is.
    task test_alias();
      longint x = 64'h0100_0000;
      longint t = 64'h0123_4560;
      longint busy_from;
      longint consumed_from;
      real alone;
      real beside;
      int revokes;
      se_descriptor sd;
      l2_low = 10;
      l2_high = 50;
      lsu_low = 4;
      lsu_high = 16;
      pt_percent = 40;
      start();

      sd = load_desc(0, x + 64'h4_0280, 3, 0, 64, 1024);
      open_store(sd);
      open_load(load_desc(0, x, 3, 1, 8, 512, 4096, 16));
      wait_full(0);
      revokes = store_revokes[0];
      read_auto[0] = 1;
      read_percent = 100;
      advance_percent = 100;
      busy_from = cycle;
      read_to(0, 512);
      alone = real'(cur[0].cons) / real'(cycle - busy_from);
      st_auto = 1;
      st_percent = 100;
      busy_from = cycle;
      consumed_from = cur[0].cons;
      wait_consumed(0);
      beside = real'(cur[0].cons - consumed_from) / real'(cycle - busy_from);
      $display("FIGURE alias_load_rate %0.3f", beside);
      note($sformatf("stream 0 read %0.3f operands per cycle alone and %0.3f beside the store stream", alone, beside));
      if (beside < 0.9 * alone)
        fail("stream 0 slowed by a store stream 256 KB away");
      expect_no_revoke(0, revokes, "store stream 256 KB away");
      read_auto[0] = 0;
      st_auto = 0;
      wait_stores_done();

      // Stores exactly 64 MB above credited operands.
      open_load(load_desc(0, x, 3, 1, 8, 512, 4096, 2));
      for (int k = 0; k < 6; k++) begin
        read_to(0, 20 + 20 * k);
        wait_full(0);
        open_store(single_store(x + 64'h400_0000 + 64 * (cur[0].cons + 1 + k) + 8 * k, 3));
        revokes = revokes_seen[0];
        push_now();
        tick(D + 2);
        if (revokes_seen[0] == revokes)
          fail($sformatf("no revoke for the store 64 MB above operand %0d", cur[0].cons + 1 + k));
      end
      wait_stores_done();

      // Aliasing stores just ahead of a stream that keeps reading.
      open_load(load_desc(0, x + 64'h1_0000, 3, 1, 8, 512, 4096, 4));
      read_auto[0] = 1;
      read_percent = 30;
      for (int k = 0; k < 24 && cur[0].cons + 20 < cur[0].total; k++) begin
        open_store(single_store(x + 64'h401_0000 + 64 * (cur[0].cons + rng.range(0, 16)) + 8 * (k % 8), 3));
        tick(int'(rng.range(0, 12)));
        push_now();
        wait_stores_done();
      end
      wait_consumed(0);
      read_auto[0] = 0;
      note($sformatf("stream 0 revoked %0d times for stores", store_revokes[0]));

      // One line read over and over: a store to a line that differs from it in one
      // address bit below bit 20 must not revoke, and one that differs above must.
      lsu_low = 2;
      lsu_high = 4;
      open_load(load_desc(1, t, 3, 0, 0, 300));
      wait_full(1);
      for (int k = 0; k < 28; k++) begin
        open_store(single_store((((t >> 6) ^ (64'h1 << k)) << 6) + 8 * (k % 8), 3));
        wait_full(1);
        revokes = store_revokes[1];
        push_now();
        tick(D + 4);
        if (k < 20 && store_revokes[1] != revokes)
          fail($sformatf("revoke for a store whose line differs from the held line in bit %0d", k));
        if (k >= 20 && store_revokes[1] == revokes)
          fail($sformatf("no revoke for a store whose line differs from the held line only in bit %0d", k));
        wait_stores_done();
        if (k == 19 && (fetch[1] == null || !fetch[1].running || fetch[1].requests != 1))
          fail($sformatf("%0d L2 requests for a stream that reads one line", fetch[1] == null ? 0 : fetch[1].requests));
        read_now(1);
      end
      read_auto[1] = 1;
      read_percent = 100;
      wait_consumed(1);
      read_auto[1] = 0;
      alias_rate_test(64'h0180_0000);
      unrequested_test(64'h01C0_0000);
      tick(50);
    endtask

    // With the ring full and the stream quiet, the next line of the fetch
    // order has not been requested, so a store to it must not revoke. Each
    // round every stream consumes one operand, which moves the full ring's
    // head on by one slot, so the rounds pass the head over every slot.
    task unrequested_test(longint base);
      longint line;
      longint held;
      int revokes[4];
      lsu_low = 2;
      lsu_high = 6;
      wait_stores_done();
      tick(120);
      for (int s = 0; s < 4; s++)
        open_load(row_desc(s, base + 64'h1_0000 * s, 200));
      for (int round = 0; round < 34; round++) begin
        for (int s = 0; s < 4; s++)
          wait_full(s);
        for (int s = 0; s < 4; s++)
          wait_stream_idle(s);
        tick(12);
        for (int s = 0; s < 4; s++) begin
          held = fetch[s].requests - cur[s].cons + (cur[s].cons > 0 ? 1 : 0);
          if (!fetch[s].running || fetch[s].first_op != 0 || held != 32)
            fail($sformatf("stream %0d holds %0d lines at operand %0d, expected a full ring of 32", s, held,
                           cur[s].cons));
        end
        line = fetch[0].lines[fetch[0].requests];
        for (int s = 0; s < 4; s++)
          revokes[s] = store_revokes[s];
        open_store(load_desc(0, 64 * line + 8 * (round % 8), 3, 0, 64'h1_0000, 4));
        st_plan = 4;
        wait_stores_done();
        tick(D + 2);
        for (int s = 0; s < 4; s++)
          expect_no_revoke(s, revokes[s], "store to the next line of a full ring");
        for (int s = 0; s < 4; s++)
          read_now(s);
      end
      for (int s = 0; s < 4; s++)
        send(close_packet(s, 0));
      wait_sender();
      wait_l2_idle();
    endtask

    // Four streams read back to back through both ports beside a store stream
    // 256 KB and 10 lines above stream 0 that pushes whenever it may. The fill
    // rate must meet the throughput of the interface with no revoke.
    task alias_rate_test(longint base);
      longint window = 1500;
      int revokes[4];
      longint pushes;
      real rate;
      l2_low = 24;
      l2_high = 60;
      lsu_low = 4;
      lsu_high = 16;
      open_store(load_desc(0, base + 64'h4_0280, 3, 0, 64, 4096));
      for (int s = 0; s < 4; s++) begin
        revokes[s] = store_revokes[s];
        open_load(row_desc(s, base + 64'h1_0000 * s, 1024));
      end
      st_auto = 1;
      st_percent = 100;
      all_auto(1);
      read_percent = 100;
      advance_percent = 100;
      both_percent = 0;
      fill_returns = 0;
      fill_from = cycle + 300;
      fill_to = fill_from + window;
      wait_cycle(fill_from);
      pushes = pushes_total;
      wait_cycle(fill_to);
      pushes = pushes_total - pushes;
      rate = real'(fill_returns) / real'(window);
      $display("FIGURE alias_fill_rate %0.3f", rate);
      if (rate < 0.95)
        fail($sformatf("fill rate %0.3f beside a store stream 256 KB away, below 0.95", rate));
      for (int s = 0; s < 4; s++)
        expect_no_revoke(s, revokes[s], "four streams beside a store stream 256 KB away");
      note($sformatf("%0d stores pushed in the %0d cycles of the window", pushes, window));
      if (pushes < window / 4)
        fail($sformatf("store stream pushed only %0d stores in the window", pushes));
      st_auto = 0;
      all_auto(0);
      for (int s = 0; s < 4; s++)
        send(close_packet(s, 0));
      wait_sender();
      wait_stores_done();
      wait_l2_idle();
    endtask

    // R3: reads before, inside and after the ordering distance of an overlapping store.
    task order_trial(int s, longint index, int offset, int position);
      longint a;
      int n;
      longint p;
      read_to(s, index);
      wait_full(s);
      cur[s].d.operand(cur[s].cons + position, a, n);
      open_store(single_store(a + 8 * (offset & 3), 3));
      wait_full(s);
      if (offset < 0) begin
        read_now(s);
        push_now();
        p = last_push;
        note($sformatf("read in cycle %0d, overlapping push in cycle %0d", plan_issued, p));
      end else if (offset == 0) begin
        plans.push_back(make_plan(s, 1, 1));
        st_plan = 1;
        while (st_plan > 0 || plans.size() > 0)
          tick(1);
        p = last_push;
        note($sformatf("push in cycle %0d, read in cycle %0d", p, plan_issued));
      end else begin
        st_plan = 1;
        while (st_plan > 0)
          tick(1);
        p = last_push;
        wait_cycle(p + offset - 1);
        read_now(s);
        note($sformatf("push in cycle %0d, read %0d cycles later (intended %0d)", p, plan_issued - p, offset));
      end
      read_now(s);
      read_now(s);
      wait_stores_done();
    endtask

    // A store to a line that the stream has consumed and freed must not revoke.
    // The descriptor ends a few lines later, so freed slots are not reserved again.
    task behind_test(int s, longint base, int lines);
      int revokes;
      open_load(row_desc(s, base, lines));
      read_to(s, lines - 12);
      wait_full(s);
      tick(60);
      read_to(s, lines - 4);
      open_store(load_desc(0, base + 64 * (cur[s].cons - 2) + 16, 3, 0, -64, 5));
      revokes = store_revokes[s];
      st_plan = 5;
      wait_stores_done();
      tick(D);
      if (store_revokes[s] != revokes)
        fail($sformatf("stream %0d revoked for stores to lines it consumed 2 to 6 operands before", s));
      read_to(s, lines);
    endtask

    // Four streams on interleaved lines, each holding a full queue of credits:
    // a store descriptor hits every credited line of one stream after another,
    // so every tag slot in turn must revoke.
    task sweep_test(longint base, longint lines);
      se_descriptor sd;
      longint c;
      int n;
      for (int s = 0; s < 4; s++)
        open_load(load_desc(s, base + 64 * s, 6, 0, 256, lines));
      for (int k = 0; cur[0].total - cur[0].cons > 16; k++) begin
        for (int s = 0; s < 4; s++)
          wait_full(s);
        c = cur[0].cons;
        if (k % 2 == 0)
          sd = load_desc(0, base + 256 * c + 8 * (k % 8), 3, 0, 256, MAX_CREDITS, 64, 4);
        else
          sd = load_desc(0, base + 256 * (c + MAX_CREDITS - 1) + 8 * (k % 8), 3, 0, -256, MAX_CREDITS, 64, 4);
        open_store(sd);
        st_plan = 4 * MAX_CREDITS;
        wait_stores_done();
        n = int'(rng.range(5, 14));
        for (int j = 0; j < n; j++)
          for (int s = 0; s < 4; s++)
            read_now(s);
      end
      all_auto(1);
      read_percent = 100;
      wait_all_consumed();
      all_auto(0);
    endtask

    // The core holds a full queue of credits and reads them back to back, and
    // a store hits the line of the next operand while it is assembled. Over
    // the sweep of lead, that operand is credited in cycle p + 7 and read on
    // that credit in cycle p + 8, the cycle of op_revoke, and must still be
    // served. The reads take one more plan than the credits held, so that the
    // last one waits for the credit that refills the first entry.
    task late_credit_trial(int s, int lead);
      longint a;
      int n;
      longint first;
      longint p;
      int revokes;
      int late;
      wait_full(s);
      tick(30);
      cur[s].d.operand(cur[s].cons + MAX_CREDITS, a, n);
      open_store(single_store(a + 8 * (lead % 8), 3));
      wait_full(s);
      revokes = store_revokes[s];
      late = late_reads;
      first = cycle + 1;
      for (int k = 0; k <= MAX_CREDITS; k++)
        plans.push_back(make_plan(s, 1, 1));
      wait_cycle(first + lead - 1);
      push_now();
      p = last_push;
      while (plans.size() > 0)
        tick(1);
      wait_cycle(p + D + 1);
      if (last_credit[s] == p + D - 1 && store_revoke_cycle[s] != p + D)
        fail($sformatf("no op_revoke[%0d] in cycle %0d for a store to an operand credited in cycle %0d", s, p + D,
                       p + D - 1));
      if (late_reads != late)
        note($sformatf("read in cycle %0d on the credit of cycle %0d, op_revoke in cycle %0d", fresh_read[s],
                       fresh_read[s] - 1, store_revoke_cycle[s]));
      if (store_revokes[s] == revokes)
        note($sformatf("store pushed in cycle %0d, %0d cycles into the reads, did not revoke", p, p - first));
      read_now(s);
      read_now(s);
      wait_stores_done();
    endtask

    // Cycles from one advancing read, taken with the queue full and every
    // fetched line filled, to the credit of the operand that refills its entry.
    task measure_refill(int s);
      longint issued;
      wait_full(s);
      wait_stream_idle(s);
      tick(10);
      read_now(s);
      issued = plan_issued;
      wait_credits(s, MAX_CREDITS, 100);
      refill[s] = int'(last_credit[s] - issued);
      note($sformatf("stream %0d: credit %0d cycles after an advancing read", s, refill[s]));
    endtask

    // The case of the pipeline model's first counterexample, placed from the
    // measured refill delay: the core reads its full queue back to back,
    // the operand that refills the first entry is credited in cycle p + 7 of
    // a hitting store, and the core reads it in cycle p + 8, the cycle of
    // op_revoke. The store hits the operand at position past the credits held
    // when the reads start. The trial fails if the case is not reached.
    task window_trial(int s, int position, int ports);
      longint a;
      int n;
      longint first;
      longint p;
      int late;
      int revokes;
      bit plans_sent = 0;
      bit push_sent = 0;
      wait_full(s);
      wait_stream_idle(s);
      cur[s].d.operand(cur[s].cons + position, a, n);
      open_store(single_store((a & ~longint'(63)) + 8 * (position % 8), 3));
      wait_full(s);
      wait_stream_idle(s);
      tick(4);
      late = late_reads;
      revokes = store_revokes[s];
      first = cycle + 1 + (refill[s] < 8 ? 8 - refill[s] : 0);
      p = first + refill[s] - 7;
      while (!plans_sent || !push_sent) begin
        if (cycle + 1 == first) begin
          for (int k = 0; k <= MAX_CREDITS; k++)
            plans.push_back(make_plan(s, 1, k == MAX_CREDITS ? ports : 1));
          plans_sent = 1;
        end
        if (cycle + 1 == p) begin
          st_plan = 1;
          push_sent = 1;
        end
        tick(1);
      end
      while (plans.size() > 0 || cycle < p + D + 1)
        tick(1);
      if (last_push != p)
        fail($sformatf("window trial: push in cycle %0d, planned for %0d", last_push, p));
      if (store_revokes[s] == revokes)
        fail($sformatf("window trial: store to operand %0d ahead did not revoke stream %0d", position, s));
      else if (late_reads == late)
        fail($sformatf("window trial on stream %0d: no read in cycle %0d on the credit of cycle %0d", s, p + D,
                       p + D - 1));
      read_now(s, 1, ports);
      read_now(s);
      wait_stores_done();
    endtask

    task window_test(longint base);
      int positions[4] = '{MAX_CREDITS, 5, 12, 20};
      for (int t = 0; t < 4; t++) begin
        open_load(row_desc(t, base + 64'h1_0000 * t, 400));
        measure_refill(t);
        for (int k = 0; k < 4; k++)
          window_trial(t, positions[k], (k + t) % 3 + 1);
        open_load(load_desc(t, base + 64'h1_0000 * t + 64'h8000 + 36, 2, 1, 4, 16, 256, 100));
        measure_refill(t);
        window_trial(t, MAX_CREDITS, 3);
        window_trial(t, 6, 2);
        send(close_packet(t, 0));
        wait_sender();
      end
      tick(100);
    endtask

    // Each round a store hits one credited operand of every stream, chosen so
    // that its line lies in a slot that no earlier round has hit, until every
    // tag slot of every stream has caught a store. The credited-operand rule
    // requires each of these revokes.
    task tag_slot_test(longint base);
      bit covered[4][32];
      int left;
      int slot;
      int pick;
      longint a;
      int n;
      for (int t = 0; t < 4; t++) begin
        for (int k = 0; k < 32; k++)
          covered[t][k] = 0;
        open_load(row_desc(t, base + 64'h1_0000 * t, 4000));
      end
      for (int round = 0; round < 80; round++) begin
        left = 0;
        for (int t = 0; t < 4; t++)
          for (int k = 0; k < 32; k++)
            left += covered[t][k] ? 0 : 1;
        if (left == 0) begin
          note($sformatf("every tag slot hit after %0d rounds", round));
          break;
        end
        for (int t = 0; t < 4; t++)
          wait_full(t);
        for (int t = 0; t < 4; t++) begin
          pick = round % MAX_CREDITS;
          for (int k = MAX_CREDITS - 1; k >= 0; k--) begin
            slot = slot_of(t, (base + 64'h1_0000 * t) / 64 + cur[t].cons + k);
            if (slot >= 0 && !covered[t][slot])
              pick = k;
          end
          slot = slot_of(t, (base + 64'h1_0000 * t) / 64 + cur[t].cons + pick);
          if (slot >= 0)
            covered[t][slot] = 1;
          cur[t].d.operand(cur[t].cons + pick, a, n);
          open_store(single_store(a + 8 * (round % 8), 3));
          push_now();
        end
        wait_stores_done();
        for (int j = int'(rng.range(1, 12)); j > 0; j--)
          for (int t = 0; t < 4; t++)
            read_now(t);
      end
      for (int t = 0; t < 4; t++)
        for (int k = 0; k < 32; k++)
          if (!covered[t][k])
            fail($sformatf("no store hit tag slot %0d of stream %0d", k, t));
      for (int t = 0; t < 4; t++)
        open_load(row_desc(t, base + 64'h1_0000 * t + 64 * 5000, 8));
      all_auto(1);
      wait_all_consumed();
      all_auto(0);
    endtask

    // A pop that wraps the ring past slot 31 frees the slots behind the new
    // head and no others. Operand k of two-line operands takes slots 0 and 1,
    // and the descriptor ends with operand k + 1, so the freed slots are not
    // reserved again. Once operand k is consumed, a store to its first line
    // must not revoke, and one to operand k + 1 must.
    task wrap_test(int s, longint base);
      int first;
      int k;
      int revokes;
      longint a;
      int n;
      for (int attempt = 0; attempt < 4; attempt++) begin
        first = (last_slot[s] + 1) % 32;
        if (last_slot[s] < 0 || first % 2 == 1) begin
          open_load(row_desc(s, base + 64'h8000 + 64 * attempt, 1));
          read_to(s, 1);
          continue;
        end
        k = ((32 - first) % 32) / 2;
        if (k < 9)
          k += 16;
        open_load(load_desc(s, base + 64'h1000 * attempt + 36, 2, 1, 4, 16, 256, k + 2));
        wait_full(s);
        if (slot_of(s, (base + 64'h1000 * attempt) / 64) != first) begin
          note($sformatf("stream %0d began its ring at slot %0d, not %0d", s,
                         slot_of(s, (base + 64'h1000 * attempt) / 64), first));
          read_to(s, k + 2);
          continue;
        end
        read_to(s, k);
        wait_credits(s, 2);
        read_now(s);
        tick(4);
        cur[s].d.operand(k, a, n);
        open_store(single_store(a & ~longint'(63), 3));
        revokes = store_revokes[s];
        push_now();
        tick(D + 4);
        if (store_revokes[s] != revokes)
          fail($sformatf("stream %0d revoked for the first line of operand %0d, consumed and freed by a wrapping pop",
                         s, k));
        wait_stores_done();
        cur[s].d.operand(k + 1, a, n);
        open_store(single_store(a + 28, 2));
        push_now();
        wait_stores_done();
        read_to(s, k + 2);
        return;
      end
      fail($sformatf("could not place an operand of stream %0d in slots 0 and 1", s));
    endtask

    // Rows of 128 bytes from byte 36 take three lines: an operand with two
    // new lines, then one with one. Over 32 rows the first line of each row
    // meets every slot of the ring, so the head crosses the wrap in every way.
    function se_descriptor ring_desc(int s, longint base, longint rows);
      return load_desc(s, base + 36, 2, 1, 4, 32, 256, rows);
    endfunction

    // A quiet stream with operands left holds exactly the 32 slots of its
    // ring: the head and 31 lines past it.
    task ring_full_check(int s, string where);
      fetch_pass f = fetch[s];
      int held;
      if (f == null || !f.running || cur[s].cons <= f.first_op || f.e != cur[s]) begin
        fail($sformatf("stream %0d: no steady pass to count its ring %s", s, where));
        return;
      end
      held = f.requests - f.op_last[cur[s].cons - 1 - f.first_op];
      if (held != 32)
        fail($sformatf("stream %0d holds %0d slots %s, expected a full ring of 32", s, held, where));
    endtask

    // Reads one operand at a time until the operand just consumed leaves the
    // head of the ring in slot head, after taking two new lines if two is
    // set. Then, with the queue and ring full, a store goes to the first
    // line of the operand offset past the head, which must revoke, or with
    // offset -1 to the first line of the consumed operand, behind the head,
    // which must not.
    task ring_trial(int s, int head, bit two, int offset);
      longint l0;
      longint l1;
      longint last;
      longint a;
      int n;
      bit op_two;
      bit fresh;
      bit found = 0;
      int revokes;
      longint target;
      for (int k = 0; k < 100 && !found; k++) begin
        wait_credits(s, 1);
        cur[s].d.operand_lines(cur[s].cons, l0, l1, op_two);
        last = -1;
        if (cur[s].cons > 0) begin
          cur[s].d.operand_lines(cur[s].cons - 1, a, last, fresh);
          if (!fresh)
            last = a;
        end
        fresh = (l0 != last);
        found = slot_of(s, op_two ? l1 : l0) == head && (!two || (op_two && fresh));
        target = l0;
        read_now(s);
      end
      if (!found) begin
        fail($sformatf("stream %0d: head never reached slot %0d in 100 operands", s, head));
        return;
      end
      if (cur[s].total - cur[s].cons < 40) begin
        fail($sformatf("stream %0d: only %0d operands left for a ring trial", s, cur[s].total - cur[s].cons));
        return;
      end
      wait_full(s);
      wait_stream_idle(s);
      tick(20);
      ring_full_check(s, $sformatf("with the head in slot %0d", head));
      if (offset >= 0) begin
        cur[s].d.operand(cur[s].cons + offset, a, n);
        target = a >> 6;
      end
      open_store(single_store(target * 64 + 8 * ((offset + 3) % 8), 3));
      revokes = store_revokes[s];
      push_now();
      tick(D + 2);
      if (offset < 0 && store_revokes[s] != revokes)
        fail($sformatf("stream %0d revoked for line %h behind the head in slot %0d", s, target, head));
      if (offset >= 0 && store_revokes[s] == revokes)
        fail($sformatf("stream %0d did not revoke for line %h of the operand %0d past the head in slot %0d", s, target,
                       offset, head));
      wait_stores_done();
    endtask

    task ring_test(longint base);
      int heads[9] = '{0, 0, 0, 1, 1, 1, 0, 1, 31};
      bit twos[9] = '{0, 0, 0, 1, 1, 1, 0, 1, 0};
      int offsets[9] = '{0, 1, 2, -1, 0, 2, 12, 20, 1};
      lsu_low = 2;
      lsu_high = 6;

      // Every stream at full rate over several turns of the ring, with the
      // assembler often waiting for a slot that was just reserved again.
      l2_low = 20;
      l2_high = 63;
      for (int t = 0; t < 4; t++)
        open_load(ring_desc(t, base + 64'h1_0000 * t, 60));
      all_auto(1);
      read_percent = 100;
      advance_percent = 100;
      both_percent = 20;
      wait_all_consumed();
      for (int t = 0; t < 4; t++)
        open_load(load_desc(t, base + 64'h1_0000 * t + 64'h8000, 3, 0, 8, 800));
      wait_all_consumed();
      all_auto(0);
      both_percent = 0;

      l2_low = 8;
      l2_high = 40;
      for (int t = 0; t < 4; t++) begin
        open_load(ring_desc(t, base + 64'h4_0000 + 64'h1_0000 * t, 2000));
        for (int k = 0; k < 9; k++)
          ring_trial(t, heads[k], twos[k], offsets[k]);
        send(close_packet(t, 0));
        wait_sender();
      end
      wait_l2_idle();
    endtask

    task test_order();
      longint x = 64'h0200_0000;
      int offsets[7] = '{-1, 0, 1, 7, 8, 9, 40};
      se_descriptor sd;
      longint p;
      l2_low = 10;
      l2_high = 40;
      lsu_low = 10;
      lsu_high = 30;
      pt_percent = 20;
      start();

      open_load(row_desc(0, x, 600));
      for (int k = 0; k < 7; k++) begin
        order_trial(0, 10 + 30 * k, offsets[k], 0);
        order_trial(0, 20 + 30 * k, offsets[k], 3);
      end
      for (int lead = 0; lead < 12; lead++)
        late_credit_trial(0, lead);
      if (late_reads == 0)
        fail("no read reached the cycle of a store's op_revoke on a credit of the cycle before");

      // A store into a prefetched line past the credits, and one far ahead.
      read_to(0, 260);
      wait_full(0);
      open_store(single_store(x + 64 * 274 + 16, 4));
      push_now();
      open_store(single_store(x + 64 * 560 + 32, 5));
      push_now();
      wait_stores_done();
      read_to(0, 300);

      // A store covering a line of two streams.
      open_load(row_desc(1, x + 64 * 300, 200));
      wait_full(0);
      wait_full(1);
      open_store(single_store(x + 64 * 302 + 40, 3));
      push_now();
      wait_stores_done();
      read_to(0, 320);
      read_to(1, 20);

      // A second hit while the stream waits for the first acknowledgement.
      lsu_low = 40;
      lsu_high = 50;
      wait_full(0);
      sd = load_desc(0, x + 64 * 321 + 8, 3, 0, 64 * 3, 2);
      open_store(sd);
      st_plan = 2;
      wait_stores_done();
      read_to(0, 340);
      wait_full(0);
      open_store(load_desc(0, x + 64 * 342, 4, 0, 64 * 6, 2));
      push_now();
      tick(20);
      push_now();
      wait_stores_done();
      lsu_low = 10;
      lsu_high = 30;

      read_auto[0] = 1;
      read_auto[1] = 1;
      read_percent = 60;
      wait_all_consumed();
      all_auto(0);

      lsu_low = 2;
      lsu_high = 6;
      behind_test(0, x + 64'h1_0000, 40);
      behind_test(0, x + 64'h1_1000, 47);
      behind_test(0, x + 64'h1_2000, 53);
      behind_test(3, x + 64'h1_3000, 45);
      for (int t = 0; t < 4; t++)
        wrap_test(t, x + 64'h4_0000 + 64'h1_0000 * t);
      tag_slot_test(x + 64'h10_0000);
      sweep_test(x + 64'h2_0000, 100);
      window_test(x + 64'h20_0000);
      ring_test(x + 64'h30_0000);
      tick(50);
    endtask

    // R4: stores into a line held for the next operand.
    task held_trial(int s, longint index, longint address, int size_log2, int delay);
      read_to(s, index);
      wait_credits(s, 2);
      open_store(single_store(address, size_log2));
      read_now(s);
      tick(delay);
      push_now();
      wait_stores_done();
    endtask

    task test_held();
      longint y = 64'h0300_0000;
      longint z = 64'h0310_0000;
      longint w = 64'h0320_0000;
      longint a;
      int n;
      longint count;
      l2_low = 8;
      l2_high = 40;
      lsu_low = 4;
      lsu_high = 24;
      pt_percent = 20;
      start();

      // Unaligned rows at offset 16: operand k ends in the line that starts operand k + 1.
      open_load(load_desc(0, y + 16, 2, 1, 4, 16 * 60, 8192, 2));
      for (int k = 0; k < 12; k++) begin
        cur[0].d.operand(8 + 8 * k, a, n);
        held_trial(0, 8 + 8 * k, a + 64 + 8 * (k % 6), 3, k);
      end

      // Eight strided operands per line.
      open_load(load_desc(1, z, 2, 0, 8, 64, 1024, 6));
      for (int k = 0; k < 12; k++)
        held_trial(1, 8 * (k + 1) + 3, z + 1024 * ((8 * (k + 1) + 3) / 64) + 8 * ((8 * (k + 1) + 3) % 64 + 1 + k % 3),
                   2, k);

      // Two new lines for every operand: rows of 64 bytes from byte 36, 256 bytes apart.
      open_load(load_desc(2, w + 36, 2, 1, 4, 16, 256, 48));
      while (cur[2].cons < cur[2].total) begin
        wait_full(2);
        count = cred[2];
        for (int k = 0; k < count; k++)
          plans.push_back(make_plan(2, 1, k % 3 == 2 ? 3 : 1));
        while (plans.size() > 0)
          tick(1);
      end

      read_auto[0] = 1;
      read_auto[1] = 1;
      read_percent = 80;
      wait_all_consumed();
      all_auto(0);

      // Replays that restart inside four-level descriptors on every stream.
      open_load(load_desc(0, w + 64'h1000, 2, 0, 12, 5, 100, 3, -640, 3, 4096, 3));
      open_load(load_desc(1, w + 64'h8008, 3, 1, 8, 20, 256, 3, 2048, 2, -8192, 3));
      open_load(load_desc(2, w + 64'h1_0040, 1, 1, 2, 50, 128, 3, -192, 3, 64, 2, (w + 64'h1_0000) / 64, 8));
      open_load(load_desc(3, w + 64'h1_8000, 0, 0, 3, 7, 64, 3, 1000, 2, -3000, 2));
      all_auto(1);
      read_percent = 40;
      replay_rounds(24, 0);
      wait_all_consumed();
      all_auto(0);

      ack_wrap_test(3, 64'h0340_0000);
      for (int t = 0; t < 4; t++)
        later_store_test(t, 64'h0350_0000 + 64'h4000 * t);
      deep_replay_test(64'h0360_0000);
      tick(50);
    endtask

    // Each round a store hits one of the next operands of a stream, taking
    // the streams in turn, while the core reads the others at random.
    task replay_rounds(int rounds, int pause);
      longint a;
      int n;
      int s;
      for (int k = 0; k < rounds; k++) begin
        s = k % 4;
        if (cur[s].total - cur[s].cons < 12)
          continue;
        read_auto[s] = 0;
        wait_credits(s, 4);
        cur[s].d.operand(cur[s].cons + rng.range(0, 3), a, n);
        open_store(single_store(a, 0));
        push_now();
        read_auto[s] = 1;
        wait_stores_done();
        tick(int'(rng.range(0, pause)));
      end
      note($sformatf("replays %0d %0d %0d %0d", store_revokes[0], store_revokes[1], store_revokes[2], store_revokes[3]));
    endtask

    // A replay waits for the acknowledgement of the store that hit, and not
    // for a later one. A store to an unrelated line follows the hitting one,
    // and its acknowledgement is held back until the stream has credits again.
    task later_store_test(int s, longint base);
      longint a;
      int n;
      int revokes;
      int first_id;
      longint acked_at;
      longint limit;
      store_record hit;
      lsu_low = 14;
      lsu_high = 18;
      open_load(row_desc(s, base, 100));
      wait_full(s);
      cur[s].d.operand(cur[s].cons + 2, a, n);
      open_store(load_desc(0, a + 8, 3, 0, 64'h40_0000, 2));
      revokes = store_revokes[s];
      first_id = store_id_next;
      st_plan = 2;
      limit = cycle + 400;
      while (st_plan > 0) begin
        if (cycle > limit)
          give_up("two pushes");
        tick(1);
      end
      hit = null;
      foreach (store_at_push[c])
        if (store_at_push[c].id == first_id)
          hit = store_at_push[c];
      if (hit == null || hit.acked) begin
        fail("hitting store not found, or acknowledged before the later push");
        return;
      end
      while (!hit.acked) begin
        if (cycle > limit)
          give_up("the acknowledgement of the hitting store");
        tick(1);
      end
      ack_hold = 1;
      acked_at = cycle;
      if (store_revokes[s] == revokes)
        fail($sformatf("store to a credited operand of stream %0d did not revoke", s));
      if (stores_q.size() != 1)
        fail($sformatf("%0d stores unacknowledged after the hitting store, expected the later one", stores_q.size()));
      limit = cycle + 300;
      while (cred[s] == 0) begin
        if (cycle > limit) begin
          fail($sformatf("stream %0d gained no credit in 300 cycles after the acknowledgement of the store that hit, with a later store unacknowledged", s));
          break;
        end
        tick(1);
      end
      note($sformatf("stream %0d: credit %0d cycles after the acknowledgement of the hitting store", s,
                     cycle - acked_at));
      ack_hold = 0;
      wait_stores_done();
      read_auto[s] = 1;
      read_percent = 100;
      wait_consumed(s);
      read_auto[s] = 0;
      lsu_low = 4;
      lsu_high = 24;
    endtask

    // Four-level descriptors with counts up to 9, so that every counter of
    // the generators passes values with several bits set, and replays that
    // restart from the serve generator at random points.
    task deep_replay_test(longint base);
      open_load(load_desc(0, base, 2, 0, 12, 3, 100, 9, -640, 7, 4096, 6));
      open_load(load_desc(1, base + 64'h8008, 3, 1, 8, 12, 128, 7, 2048, 9, -8192, 5));
      open_load(load_desc(2, base + 64'h1_0040, 1, 1, 2, 20, 64, 6, -192, 5, 64, 9, (base + 64'h1_0000) / 64, 12));
      open_load(load_desc(3, base + 64'h1_8000, 0, 0, 3, 2, 64, 5, 1000, 6, -3000, 7));
      all_auto(1);
      read_percent = 50;
      replay_rounds(40, 60);
      read_percent = 100;
      wait_all_consumed();
      all_auto(0);
    endtask

    // A store hits lines in flight, so the replay drains for most of an L2
    // round trip. Meanwhile 20 stores on other lines are pushed and
    // acknowledged, which carries the acknowledgement count more than 16 past
    // the hitting store, and then the store stream ends. The stream must
    // still restart and finish.
    task ack_wrap_test(int s, longint base);
      longint a;
      int n;
      int revokes;
      int first_id;
      int acks = 0;
      store_record hit;
      store_record st;
      l2_low = 56;
      l2_high = 63;
      lsu_low = 2;
      lsu_high = 3;
      open_load(row_desc(s, base, 300));
      read_auto[s] = 1;
      read_percent = 100;
      read_to(s, 60);
      read_auto[s] = 0;
      cur[s].d.operand(cur[s].cons + 3, a, n);
      open_store(load_desc(0, a + 16, 3, 0, 64'h4_0000, 21));
      revokes = store_revokes[s];
      first_id = store_id_next;
      st_plan = 21;
      wait_stores_done();
      hit = null;
      foreach (store_at_push[c])
        if (store_at_push[c].id == first_id)
          hit = store_at_push[c];
      if (hit == null || store_revokes[s] == revokes) begin
        fail($sformatf("the first store of the acknowledgement case did not revoke stream %0d", s));
        return;
      end
      read_auto[s] = 1;
      wait_consumed(s);
      read_auto[s] = 0;
      foreach (store_at_push[c]) begin
        st = store_at_push[c];
        if (st.id > first_id && st.ack_cycle > hit.ack_cycle && st.ack_cycle < refetch_cycle[s])
          acks++;
      end
      note($sformatf("store of cycle %0d revoked stream %0d, %0d acknowledgements followed before its refetch",
                     hit.push, s, acks));
      if (acks < 17)
        fail($sformatf("only %0d acknowledgements between the hitting store and the refetch, 17 needed", acks));
      l2_low = 8;
      l2_high = 40;
      lsu_low = 4;
      lsu_high = 24;
    endtask

    // R6: wrap inside a row, negative strides, and every rejection rule.
    task reject(se_descriptor d, string rule);
      int s = d.stream;
      string why = d.check();
      if (why == "")
        fail($sformatf("bench descriptor for rule '%s' is legal", rule));
      open_load(d);
      tick(ERROR_DELAY + 30);
      if (!dsc_error[s])
        fail($sformatf("dsc_error[%0d] low after a descriptor that breaks '%s'", s, rule));
      if (cur[s].d != null)
        fail("bench view of a rejected stream is open");
    endtask

    // Rows of 8 bytes whose outer stride wraps at almost every step, over
    // regions of many sizes, so that the wrap sums see strides with many
    // bit patterns. Each row starts in the line where the row before ended,
    // so every generator must agree on the wrapped address for the line to
    // be shared. Stream 0 steps down by the region size less 16 bytes, stream
    // 1 up by it, and streams 2 and 3 by the whole region either way.
    // Steps of 1 and 2 byte elements that land one or two bytes outside the
    // region, below its start or at its end, and the same steps at the ends
    // of the address space without a region, at each of the four levels. A
    // negative entry of starts counts back from the end of the region.
    task region_edge_test(longint base);
      longint starts[12] = '{2, 3, 2, 1, 0, 2, 0, 4, -3, -6, -6, -4};
      longint steps[12] = '{-3, -4, -4, -2, -1, -4, -2, -6, 2, 4, 4, 2};
      int sizes[12] = '{0, 0, 0, 0, 0, 1, 1, 1, 0, 0, 1, 1};
      longint lengths[5] = '{1, 2, 3, 5, 7};
      se_descriptor d;
      longint lines;
      longint w;
      longint region;
      longint offset;
      int place;
      for (int k = 0; k < 12; k++)
        for (int level = 0; level < 4; level++) begin
          for (int t = 0; t < 4; t++) begin
            lines = lengths[(k + level + t) % 5];
            w = 64 * lines;
            place = (k + level + t) % 4;
            case (place)
              0: region = base + 64'h1000 * t;
              1: region = 0;
              2: region = 0;
              default: region = ADDRESS_SPACE - w;
            endcase
            if (place == 2)
              offset = starts[k] < 0 ? ADDRESS_SPACE + starts[k] : starts[k];
            else
              offset = region + (starts[k] < 0 ? w + starts[k] : starts[k]);
            d = load_desc(t, offset, sizes[k], 0, 0, 1, 0, 1, 0, 1, 0, 1, region / 64, place == 2 ? 0 : lines);
            d.stride[level] = steps[k];
            d.count[level] = 6;
            if (d.check() != "")
              fail($sformatf("bench descriptor for a region edge is illegal (%s): %s", d.check(), d.describe()));
            open_load(d);
          end
          all_auto(1);
          read_percent = 100;
          wait_all_consumed();
          all_auto(0);
        end
    endtask

    task region_sweep_test(longint base);
      longint sizes[7] = '{37, 100, 129, 300, 1000, 4097, 40000};
      longint w;
      longint start;
      for (int k = 0; k < 7; k++) begin
        w = 64 * sizes[k];
        start = base + 64'h40_0000 * k;
        open_load(load_desc(0, start + 8, 2, 1, 4, 2, 16 - w, 60, 64 * 5, 2, 0, 1, start / 64, sizes[k]));
        open_load(load_desc(1, start + 64'h10_0000 + w - 24, 2, 1, 4, 2, w - 16, 60, -64 * 5, 2, 0, 1,
                            (start + 64'h10_0000) / 64, sizes[k]));
        open_load(load_desc(2, start + 64'h20_0000 + 40, 2, 1, 4, 2, -w, 60, 64 * 7, 2, 0, 1,
                            (start + 64'h20_0000) / 64, sizes[k]));
        open_load(load_desc(3, start + 64'h30_0000 + w - 64, 2, 1, 4, 2, w, 60, -64 * 7, 2, 0, 1,
                            (start + 64'h30_0000) / 64, sizes[k]));
        all_auto(1);
        read_percent = 100;
        wait_all_consumed();
        all_auto(0);
      end
    endtask

    task test_descriptor();
      longint r = 64'h0400_0000;
      se_descriptor d;
      l2_low = 8;
      l2_high = 40;
      pt_percent = 30;
      start();
      send(weights_packet(4, 1, 2, 1));
      send(128'h0);
      send({4'd9, 124'h123});
      send({4'd15, 124'h0});
      wait_sender();

      // Legal streams: wrap inside a row, negative strides, and the edges of the rules.
      open_load(load_desc(0, r + 144, 3, 1, 8, 24, 64, 20, 0, 1, 0, 1, r / 64, 4));
      open_load(load_desc(1, 64'h0410_0020, 1, 1, 2, 100, -256, 10, -4098, 3, 8192, 2));
      open_load(load_desc(2, r + 64'h1_0000 + 96, 4, 0, -48, 30, 160, 5, -320, 2, 0, 1, (r + 64'h1_0000) / 64, 5));
      open_load(load_desc(3, 64'h3_FFFF_FF00, 2, 0, 4, 64, -256, 3, 0, 1, 0, 1, 64'hFFF_FFFC, 4));
      all_auto(1);
      read_percent = 80;
      advance_percent = 80;
      both_percent = 20;
      wait_all_consumed();
      all_auto(0);
      open_load(load_desc(0, r + 200, 3, 0, -256, 5, -248, 4, 256, 2, -8, 3, r / 64, 4));
      open_load(load_desc(1, r + 64'h400 + 64, 2, 1, 4, 40, -192, 3, -64, 2, 192, 2, (r + 64'h400) / 64, 3));
      open_load(load_desc(2, r + 64'h800 + 318, 1, 0, -130, 7, 320, 2, -318, 3, -2, 2, (r + 64'h800) / 64, 5));
      open_load(load_desc(3, r + 64'hC00 + 48, 4, 0, -64, 3, -16, 4, 64, 2, -48, 2, (r + 64'hC00) / 64, 1));
      all_auto(1);
      wait_all_consumed();
      all_auto(0);
      open_load(load_desc(0, r + 64 * 20, 6, 0, -64 * 3, 20, 64 * 3 * 20, 3, 0, 1, 0, 1, r / 64, 60));
      open_load(load_desc(1, r + 255, 0, 0, 256, 6, 1, 8, -256, 2, 0, 1, r / 64, 4));
      read_auto[0] = 1;
      read_auto[1] = 1;
      wait_all_consumed();
      all_auto(0);

      // Packed bytes from every offset of a line on every stream: row k of 200
      // bytes starts at offset k mod 64.
      for (int t = 0; t < 4; t++)
        open_load(load_desc(t, r + 64'h2_0000 + 64'h4000 * t, 0, 1, 1, 200, 129, 64));
      all_auto(1);
      read_percent = 100;
      wait_all_consumed();
      all_auto(0);

      // Rows that wrap inside a region on every stream, with operands across
      // the end of the region. The last line of the region has line-address
      // bit 3 clear in the first descriptor and set in the second.
      for (int t = 0; t < 4; t++)
        open_load(load_desc(t, r + 64'h3_0000 + 64'h400 * t + 40, 3, 1, 8, 160, 64, 3, 0, 1, 0, 1,
                            (r + 64'h3_0000 + 64'h400 * t) / 64, 5));
      all_auto(1);
      wait_all_consumed();
      for (int t = 0; t < 4; t++)
        open_load(load_desc(t, r + 64'h3_2000 + 64'h400 * t + 64 * 4 + 24, 3, 1, 8, 200, -64, 3, 0, 1, 0, 1,
                            (r + 64'h3_2000 + 64'h400 * t) / 64 + 3, 7));
      wait_all_consumed();
      all_auto(0);
      tick(20);

      region_sweep_test(r + 64'h10_0000);
      region_edge_test(r + 64'h20_0000);

      // Every rule on stream 2, closed.
      send(close_packet(2, 0));
      wait_sender();
      tick(20);
      d = load_desc(2, r, 3, 1, 8, 64);
      d.size_log2 = 7;
      reject(d, "element size code 7");
      reject(load_desc(2, r, 3, 1, 8, 0), "count0 zero");
      reject(load_desc(2, r, 3, 1, 8, 8, 64, 0), "count1 zero");
      reject(load_desc(2, r, 3, 1, 8, 8, 64, 2, 64, 0), "count2 zero");
      reject(load_desc(2, r, 3, 1, 8, 8, 64, 2, 64, 2, 64, 0), "count3 zero");
      reject(load_desc(2, r + 2, 2, 0, 4, 8), "base alignment");
      reject(load_desc(2, r, 2, 0, 6, 8), "stride0 alignment");
      reject(load_desc(2, r, 3, 0, 8, 8, 64, 2, 20, 2), "stride2 alignment");
      reject(load_desc(2, r, 3, 0, 8, 8, 64, 2, 64, 2, -36, 2), "stride3 alignment");
      reject(load_desc(2, r, 2, 1, 8, 8), "pack with a gap");
      reject(load_desc(2, r, 3, 1, -8, 8), "pack descending");
      reject(load_desc(2, r - 64, 3, 1, 8, 8, 0, 1, 0, 1, 0, 1, r / 64, 4), "base below the region");
      reject(load_desc(2, r + 256, 3, 1, 8, 8, 0, 1, 0, 1, 0, 1, r / 64, 4), "base past the region");
      reject(load_desc(2, r, 3, 0, 264, 8, 0, 1, 0, 1, 0, 1, r / 64, 4), "stride0 longer than the region");
      reject(load_desc(2, r, 3, 1, 8, 8, 264, 2, 0, 1, 0, 1, r / 64, 4), "stride1 longer than the region");
      reject(load_desc(2, r, 3, 1, 8, 8, 64, 2, 0, 1, -264, 2, r / 64, 4), "stride3 longer than the region");
      reject(load_desc(2, 64'h3_FFFF_FF00, 3, 1, 8, 8, 0, 1, 0, 1, 0, 1, 64'hFFF_FFFC, 5),
             "region past the address space");

      // A head followed by something other than its own tail.
      d = row_desc(2, r, 8);
      send(d.head_packet());
      send(weights_packet(1, 1, 1, 1));
      send(d.tail_packet(), 4);
      wait_sender();
      tick(30);
      if (!dsc_error[2])
        fail("dsc_error[2] low after a head followed by a WEIGHTS packet");
      d = row_desc(2, r, 8);
      send(d.head_packet());
      send(128'h0);
      wait_sender();
      tick(30);
      d = row_desc(3, r + 64 * 40, 16);
      send(row_desc(2, r, 8).head_packet());
      open_load(d);
      tick(30);
      if (!dsc_error[2] || dsc_error[3])
        fail("head of stream 2 followed by a descriptor for stream 3 gave the wrong error bits");
      read_auto[3] = 1;
      wait_consumed(3);
      read_auto[3] = 0;
      send(close_packet(1, 0));
      send(row_desc(1, r, 4).tail_packet());
      wait_sender();
      tick(30);
      if (!dsc_error[1])
        fail("dsc_error[1] low after a tail without a head");

      // The store stream.
      d = single_store(r + 3, 2);
      send(d.head_packet());
      send(d.tail_packet());
      wait_sender();
      tick(30);
      if (!dsc_error[4] || st_ready)
        fail("rejected store descriptor left dsc_error[4] low or st_ready high");
      open_store(single_store(r + 64 * 41, 3));
      tick(20);
      if (dsc_error[4])
        fail("dsc_error[4] still high after a legal store descriptor");
      push_now();
      wait_stores_done();

      // Legal descriptors clear the error bits.
      open_load(row_desc(2, r + 64 * 80, 20));
      open_load(row_desc(1, r + 64 * 120, 20));
      read_auto[1] = 1;
      read_auto[2] = 1;
      read_auto[3] = 0;
      wait_consumed(1);
      wait_consumed(2);
      all_auto(0);

      // A descriptor for a running stream, with credits held and reads in flight.
      l2_low = 30;
      l2_high = 63;
      open_load(row_desc(0, r + 64'h2_0000, 300));
      wait_full(0);
      read_auto[0] = 1;
      read_percent = 50;
      tick(40);
      open_load(row_desc(0, r + 64'h3_0000, 100));
      wait_consumed(0);
      read_auto[0] = 0;

      // CLOSE with returns in flight, then a new descriptor once they are in.
      open_load(row_desc(1, r + 64'h4_0000, 300));
      wait_credits(1, 4);
      read_now(1);
      send(close_packet(1, 0));
      wait_sender();
      tick(100);
      open_load(row_desc(1, r + 64'h4_0000 + 64 * 7, 60));
      read_auto[1] = 1;
      wait_consumed(1);
      all_auto(0);
      tick(50);
    endtask

    // Background traffic for the reset runs.
    task traffic(longint area);
      open_store(load_desc(0, area + 64 * 40, 3, 0, 64 * 5, 2000));
      st_auto = 1;
      st_percent = 20;
      for (int s = 0; s < 4; s++)
        open_load(row_desc(s, area + 64 * 20 * s, 2000));
      all_auto(1);
      read_percent = 80;
      advance_percent = 90;
      both_percent = 10;
      pt_percent = 70;
    endtask

    task quiet_traffic();
      all_auto(0);
      st_auto = 0;
    endtask

    // Access from the first cycle after rst_n rises, held until dsc_ready.
    task first_access(longint area);
      se_descriptor d = row_desc(1, area, 40);
      longint taken = dsc_taken;
      open_load(d);
      if (dsc_taken != taken + 2 || head_cycle != ready_cycle)
        fail($sformatf("first access after reset taken in cycle %0d, dsc_ready first high in cycle %0d", head_cycle,
                       ready_cycle));
      read_auto[1] = 1;
      read_percent = 100;
      wait_consumed(1);
      read_auto[1] = 0;
    endtask

    // Resets of the minimum length whose fall lands in each cycle of a
    // descriptor's transfer and decoding, of a push up to its st_valid, and
    // of a read up to its operand, with traffic on every port and L2
    // replies arriving while reset is low. Each is followed by an access in
    // the first cycle that dsc_ready allows.
    task reset_phase_test(longint area);
      longint mark;
      longint limit;
      longint heads;
      se_descriptor d;
      for (int k = 0; k < 22; k++) begin
        traffic(area + 64'h1_0000 * k);
        tick(100 + 7 * k);
        limit = cycle + 400;
        if (k < 10) begin
          d = row_desc(2, area + 64'h1_0000 * k + 64'h8000, 50);
          heads = head_cycle;
          send(d.head_packet());
          send(d.tail_packet());
          while (head_cycle == heads) begin
            if (cycle > limit)
              give_up("a head packet to reset on");
            tick(1);
          end
          mark = head_cycle + k + 1;
        end else if (k < 14) begin
          st_auto = 0;
          st_plan = 1;
          while (st_plan > 0) begin
            if (cycle > limit)
              give_up("a push to reset on");
            tick(1);
          end
          mark = last_push + k - 9;
        end else begin
          while (last_read[0] != cycle) begin
            if (cycle > limit)
              give_up("a read to reset on");
            tick(1);
          end
          mark = last_read[0] + k - 13;
        end
        wait_cycle(mark - 1);
        reset_block(RESET_CYCLES, 1, 0);
        quiet_traffic();
        if (fall_cycle != mark)
          fail($sformatf("reset fell in cycle %0d, planned for %0d", fall_cycle, mark));
        first_access(area + 64'h1_0000 * k + 64'hC000);
      end
    endtask

    // R7: minimum reset in mid-traffic from a random start.
    task test_reset();
      longint area = 64'h0500_0000;
      longint replies;
      l2_low = 20;
      l2_high = 63;
      lsu_low = 4;
      lsu_high = 30;
      garbage = 1;
      pt_percent = 50;
      tick(40);
      garbage = 0;
      reset_block(RESET_CYCLES, 0, 1);
      first_access(area + 64'h1_0000);

      for (int k = 0; k < 2; k++) begin
        // Credits are withheld at first, so a count raised by credits sent during reset shows.
        credit_hold = 1;
        traffic(area + 64'h2_0000 * (k + 1));
        tick(150);
        if (dut_credits != 0)
          fail($sformatf("block stopped with %0d of its %0d L2 credits unspent", dut_credits, L2_CREDITS));
        credit_hold = 0;
        tick(150 + 37 * k);
        // Error status and a head without its tail must not outlive the reset.
        if (k == 0)
          open_load(load_desc(3, area, 3, 1, 8, 0));
        else begin
          send(row_desc(2, area, 8).head_packet());
          wait_sender();
        end
        replies = returns_in_reset;
        reset_block(RESET_CYCLES, 0, k == 0);
        quiet_traffic();
        if (returns_in_reset == replies)
          fail("no L2 reply arrived during the reset");
        first_access(area + 64'h1_0000 + 64 * 100 * (k + 1));
      end

      reset_phase_test(area + 64'h100_0000);

      traffic(area + 64'h8_0000);
      tick(500);
      quiet_traffic();
      read_auto[0] = 1;
      read_auto[2] = 1;
      read_auto[3] = 1;
      tick(400);
      all_auto(0);
      tick(30);
    endtask

    // Four unit-stride streams of 64-byte operands from a reset, with L2
    // returning every line and its credit k cycles after the request, and
    // the core reading the two streams with the most credits in every cycle.
    // The case passes only if each of the 6,000 cycles that follow the first
    // 1,500 after the streams open has a return (6,000 returns, as the model
    // gives at most one a cycle), and every return and credit in that window
    // comes exactly k cycles after its request.
    task credit_loop_test(int k, longint base);
      longint settle = 1500;
      longint window = 6000;
      longint consumed = 0;
      real rate;
      l2_low = k;
      l2_high = k;
      credit_low = k;
      credit_high = k;
      reset_block(RESET_CYCLES, 1, 0);
      wait_ready();

      read_most_credits = 1;
      all_auto(1);
      for (int t = 0; t < 4; t++)
        open_load(load_desc(t, base + 64'h10_0000 * t, 6, 0, 64, 8192));

      // Measuring window
      fill_returns = 0;
      fill_gap = NEVER;
      trip_faults = 0;
      exact_trip = k;
      fill_from = cycle + settle;
      fill_to = fill_from + window;
      wait_cycle(fill_from);
      for (int t = 0; t < 4; t++)
        consumed -= cur[t].cons;
      wait_cycle(fill_to);
      for (int t = 0; t < 4; t++)
        consumed += cur[t].cons;
      exact_trip = 0;

      rate = real'(fill_returns) / real'(window);
      $display("FIGURE fill_rate_k%0d %0.3f", k, rate);
      note($sformatf("round trip %0d: %0d returns in the %0d cycles from cycle %0d, %0d operands read", k, fill_returns,
                     window, fill_from, consumed));
      if (fill_returns != window)
        fail($sformatf("round trip %0d: L2 returned %0d lines in %0d cycles, expected one in every cycle, none in cycle %0d",
                       k, fill_returns, window, fill_gap));
      if (trip_faults != 0)
        fail($sformatf("round trip %0d: %0d cycles of the window had a return or credit without its pair %0d cycles after the request",
                       k, trip_faults, k));

      for (int t = 0; t < 4; t++)
        send(close_packet(t, 0));
      wait_sender();
      tick(20);
      all_auto(0);
      read_most_credits = 0;
      wait_l2_idle();
      l2_low = 8;
      l2_high = 40;
      credit_low = 1;
      credit_high = 3;
    endtask

    // Full rate at the longest L2 round trips, store queue full, L2 credits
    // withheld, one line wanted by two streams, and the arbiter's weights.
    task test_stall();
      longint v = 64'h0600_0000;
      longint limit;
      longint quiet_from;
      l2_low = 8;
      l2_high = 40;
      lsu_low = 2;
      lsu_high = 10;
      pt_percent = 50;
      start();

      // Full rate at the longest round trips
      credit_loop_test(62, v + 64'h80_0000);
      credit_loop_test(63, v + 64'hC0_0000);

      ack_hold = 1;
      open_store(load_desc(0, v + 64 * 100, 3, 0, 64, 40));
      st_auto = 1;
      st_percent = 100;
      tick(60);
      if (pushes_total != STORE_QUEUE)
        fail($sformatf("%0d stores pushed with no acknowledgement, expected 16", pushes_total));
      open_load(row_desc(0, v + 64 * 90, 60));
      tick(80);
      ack_hold = 0;
      read_auto[0] = 1;
      wait_stores_done();
      st_auto = 0;
      wait_consumed(0);
      read_auto[0] = 0;

      credit_hold = 1;
      for (int s = 0; s < 4; s++)
        open_load(row_desc(s, v + 64'h1_0000 + 64'h2000 * s, 200));
      all_auto(1);
      read_percent = 100;
      limit = cycle + 2000;
      while (dut_credits > 0) begin
        if (cycle > limit)
          give_up("the block to spend its L2 credits");
        tick(1);
      end
      quiet_from = requests_total;
      tick(150);
      if (requests_total != quiet_from)
        fail("L2 requests while the block holds no credit");
      credit_hold = 0;
      wait_all_consumed();
      all_auto(0);

      for (int s = 0; s < 4; s++)
        open_load(load_desc(s, v + 64'h2_0000 + 64 * s, 3, 1, 8, 16, 64 * 2, 100));
      all_auto(1);
      both_percent = 30;
      wait_all_consumed();
      all_auto(0);
      both_percent = 0;

      // Arbiter weights, with every stream waiting to fetch.
      arbitration(1, 1, 1, 1, v + 64'h4_0000);
      arbitration(4, 1, 3, 1, v + 64'h6_0000);
      arbitration(1, 2, 1, 5, v + 64'h8_0000);
      arbitration(5, 3, 2, 1, v + 64'hA_0000);
      weight_share_test(v + 64'h10_0000);
      send(weights_packet(1, 1, 1, 1));
      wait_sender();
      tick(50);
    endtask

    // The block spends its credits with all four streams open, so that when
    // credits come back one per cycle every stream has a request waiting.
    task arbitration(int w0, int w1, int w2, int w3, longint base);
      int weight[4] = '{w0, w1, w2, w3};
      int count[4] = '{0, 0, 0, 0};
      int total = 0;
      int sum = w0 + w1 + w2 + w3;
      int heaviest = 0;
      longint limit;
      send(weights_packet(w0, w1, w2, w3));
      credit_hold = 1;
      all_auto(1);
      read_percent = 100;
      for (int s = 0; s < 4; s++)
        open_load(row_desc(s, base + 64'h4000 * s, 160));
      limit = cycle + 1000;
      while (dut_credits > 0) begin
        if (cycle > limit)
          give_up("the block to spend its L2 credits");
        tick(1);
      end
      tick(30);
      request_log.delete();
      request_logging = 1;
      credit_hold = 0;
      while (request_log.size() < 48)
        tick(1);
      request_logging = 0;
      for (int k = 0; k < 48; k++)
        count[request_log[k]]++;
      for (int s = 0; s < 4; s++)
        if (weight[s] > weight[heaviest])
          heaviest = s;
      note($sformatf("weights %0d %0d %0d %0d gave %0d %0d %0d %0d of 48 requests", w0, w1, w2, w3, count[0],
                     count[1], count[2], count[3]));
      for (int s = 0; s < 4; s++) begin
        if (count[s] == 0)
          fail($sformatf("stream %0d got no L2 request in 48 with weights %0d %0d %0d %0d", s, w0, w1, w2, w3));
        if (count[s] > 48 * weight[s] / sum + weight[s] + 1 || count[s] + weight[s] + 1 < 48 * weight[s] / sum)
          fail($sformatf("stream %0d got %0d of 48 L2 requests with weight %0d of %0d", s, count[s], weight[s], sum));
        if (s != heaviest && weight[heaviest] > weight[s] && count[s] >= count[heaviest])
          fail($sformatf("stream %0d (weight %0d) got as many L2 requests as stream %0d (weight %0d)", s, weight[s],
                         heaviest, weight[heaviest]));
      end
      all_auto(1);
      read_percent = 100;
      wait_all_consumed();
      all_auto(0);
    endtask

    function bit all_fetching();
      for (int s = 0; s < 4; s++)
        if (fetch[s] == null || !fetch[s].running)
          return 0;
      return 1;
    endfunction

    // Weights 16, 8, 4 and 1 with every stream fetching all the time. L2
    // answers in 6 cycles and returns each credit in the next cycle, so the
    // arbiter always holds a credit and L2 must see a request in every cycle.
    // Each stream's share and its longest run then follow its weight alone.
    task weight_share_test(longint base);
      int weight[4] = '{16, 8, 4, 1};
      int count[4] = '{0, 0, 0, 0};
      int longest[4] = '{0, 0, 0, 0};
      int window = 4000;
      int total = 0;
      int run = 0;
      int last = -1;
      int s;
      longint gap = -1;
      longint from;
      longint limit;
      real share;
      real expected;
      l2_low = 6;
      l2_high = 6;
      credit_low = 1;
      credit_high = 1;
      send(weights_packet(16, 8, 4, 1));
      read_most_credits = 1;
      all_auto(1);
      for (int t = 0; t < 4; t++)
        open_load(load_desc(t, base + 64'h10_0000 * t, 6, 0, 64, 8192));
      limit = cycle + 400;
      while (!all_fetching()) begin
        if (cycle > limit)
          give_up("L2 requests from all four streams");
        tick(1);
      end

      request_log.delete();
      request_cycles.delete();
      request_logging = 1;
      from = cycle + 1;
      wait_cycle(from + window - 1);
      request_logging = 0;

      // Share and runs
      for (int k = 0; k < request_log.size(); k++) begin
        if (request_cycles[k] < from || request_cycles[k] >= from + window)
          continue;
        if (gap < 0 && request_cycles[k] != from + total)
          gap = from + total;
        total++;
        s = request_log[k];
        count[s]++;
        run = (s == last) ? run + 1 : 1;
        last = s;
        if (run > longest[s])
          longest[s] = run;
      end
      if (total != window)
        fail($sformatf("L2 saw a request in %0d of %0d cycles from cycle %0d, none in cycle %0d", total, window,
                       from, gap < 0 ? from + total : gap));
      for (int t = 0; t < 4; t++) begin
        share = real'(count[t]) / real'(window);
        expected = real'(weight[t]) / 29.0;
        note($sformatf("stream %0d, weight %0d: %0d of %0d requests, share %0.3f against %0.3f, longest run %0d", t,
                       weight[t], count[t], window, share, expected, longest[t]));
        if (share < expected - 0.02 || share > expected + 0.02)
          fail($sformatf("stream %0d with weight %0d of 29 took a share of %0.3f, expected %0.3f +- 0.02", t,
                         weight[t], share, expected));
        if (longest[t] > weight[t])
          fail($sformatf("stream %0d got %0d requests in a row, above its weight of %0d", t, longest[t], weight[t]));
        else if (longest[t] < weight[t])
          fail($sformatf("stream %0d got at most %0d requests in a row, below its weight of %0d", t, longest[t],
                         weight[t]));
      end

      for (int t = 0; t < 4; t++)
        send(close_packet(t, 0));
      wait_sender();
      tick(20);
      all_auto(0);
      read_most_credits = 0;
      wait_l2_idle();
      l2_low = 8;
      l2_high = 40;
      credit_high = 3;
      tick(20);
    endtask

    // L2 replies after 120 to 150 cycles: reset is held until every one is in.
    task test_latency();
      longint area = 64'h0700_0000;
      l2_low = 120;
      l2_high = 150;
      lsu_low = 4;
      lsu_high = 30;
      pt_percent = 50;
      start();
      traffic(area);
      tick(600);
      send(close_packet(2, 0));
      wait_sender();
      open_load(row_desc(3, area + 64'h1_0000, 100));
      tick(200);
      if (outstanding.size() == 0)
        fail("no request in flight before the long reset");
      reset_block(RESET_CYCLES, 1, 1);
      quiet_traffic();
      note($sformatf("reset held %0d cycles for L2", rise_cycle - fall_cycle));
      l2_low = 20;
      l2_high = 60;
      first_access(area + 64'h2_0000);
      traffic(area + 64'h4_0000);
      tick(400);
      quiet_traffic();
      tick(100);
    endtask

    // Random legal descriptors over one shared area with overlapping stores.
    function se_descriptor random_desc(int s, longint area);
      se_descriptor d;
      longint size;
      longint w;
      int tries = 0;
      do begin
        d = new();
        d.stream = s;
        d.size_log2 = int'(rng.range(0, 6));
        size = d.element_bytes();
        d.pack = rng.chance(50);
        d.count[0] = d.pack ? rng.range(1, 160) : rng.range(1, 24);
        d.stride[0] = d.pack ? size : size * rng.range(-6, 6);
        d.count[1] = rng.range(1, 6);
        d.stride[1] = size * rng.range(-400 / size - 1, 400 / size + 1);
        d.count[2] = rng.range(1, 3);
        d.stride[2] = size * rng.range(-2000 / size - 1, 2000 / size + 1);
        d.count[3] = rng.range(1, 2);
        d.stride[3] = size * rng.range(-4000 / size - 1, 4000 / size + 1);
        d.base = area + 8192 + size * rng.range(0, 8192 / size);
        if (rng.chance(30)) begin
          d.wrap_line = area / 64 + rng.range(0, 64);
          d.wrap_lines = rng.range(1, 40);
          w = d.region_bytes();
          d.base = d.region_base() + size * rng.range(0, w / size - 1);
          for (int i = 0; i < 4; i++)
            if (!(d.pack && i == 0))
              d.stride[i] = size * rng.range(-(w / size), w / size);
        end
        tries++;
      end while ((d.check() != "" || d.operands() > 300) && tries < 50);
      return d;
    endfunction

    task test_random();
      longint area = 64'h0800_0000;
      se_descriptor d;
      int s;
      l2_low = int'(rng.range(4, 30));
      l2_high = l2_low + int'(rng.range(0, 33));
      lsu_low = int'(rng.range(2, 10));
      lsu_high = lsu_low + int'(rng.range(0, 30));
      pt_percent = int'(rng.range(0, 100));
      note($sformatf("L2 latency %0d to %0d, store write %0d to %0d", l2_low, l2_high, lsu_low, lsu_high));
      start();
      all_auto(1);
      read_percent = 60;
      advance_percent = 80;
      both_percent = 25;
      st_auto = 1;
      st_percent = 15;
      for (int k = 0; k < 24; k++) begin
        s = int'(rng.range(0, 4));
        if (s == 4) begin
          if (stores_q.size() == 0) begin
            d = random_desc(0, area);
            d.store = 1;
            send(d.head_packet());
            send(d.tail_packet());
          end
        end else if (rng.chance(15))
          send(close_packet(s, 0));
        else
          open_load(random_desc(s, area));
        wait_sender();
        tick(int'(rng.range(20, 200)));
      end
      st_auto = 0;
      read_percent = 80;
      wait_all_consumed(8000);
      wait_stores_done();
      all_auto(0);
      tick(50);
    endtask

    // MAIN
    task main();
      if (!$value$plusargs("test=%s", test))
        test = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      verbose = $test$plusargs("verbose");
      rng = new(seed);
      mem = new();
      for (int s = 0; s < 4; s++) begin
        cur[s] = new(s, 0);
        prev[s] = null;
        fetch[s] = null;
        pass_store[s] = null;
        cred[s] = 0;
        last_abort[s] = -1000;
        closed_since[s] = -1000;
        waiting_store[s] = null;
        revokes_seen[s] = 0;
        store_revokes[s] = 0;
        store_revoke_cycle[s] = -1;
        refetch_cycle[s] = -1;
        last_credit[s] = -1;
        last_request[s] = -1;
        fresh_read[s] = -1;
        read_auto[s] = 0;
        last_read[s] = -1;
        last_slot[s] = -1;
        for (int k = 0; k < 32; k++) begin
          snap_cycle[s][k] = -1;
          snap_epoch[s][k] = null;
          snap_cons[s][k] = 0;
          snap_next[s][k] = 0;
        end
      end
      for (int b = 0; b < 5; b++) begin
        err_cur[b] = 0;
        err_mask[b] = 1;
        err_until[b] = -1;
      end
      for (int k = 0; k < 8; k++)
        low_reported[k] = 0;
      for (int k = 0; k < 16; k++) begin
        op_ring[0][k] = '0;
        op_ring[1][k] = '0;
        pt_ring[k] = '0;
        pt_ring_valid[k] = 0;
      end
      case (test)
        "workload":   watchdog = 12000;
        "drain":      watchdog = 20000;
        "alias":      watchdog = 20000;
        "order":      watchdog = 45000;
        "held":       watchdog = 16000;
        "descriptor": watchdog = 24000;
        "reset":      watchdog = 16000;
        "stall":      watchdog = 30000;
        "latency":    watchdog = 10000;
        "random":     watchdog = 16000;
        "pipeline":   watchdog = 4000;
        default:      watchdog = 100;
      endcase
      $display("run %s, seed %0d, clock %0.3f ns", test, seed, period);
      case (test)
        "workload":   test_workload();
        "drain":      test_drain();
        "alias":      test_alias();
        "order":      test_order();
        "held":       test_held();
        "descriptor": test_descriptor();
        "reset":      test_reset();
        "stall":      test_stall();
        "latency":    test_latency();
        "random":     test_random();
        "pipeline":   test_pipeline();
        default:      fail($sformatf("unknown run %s", test));
      endcase
      finish_run();
    endtask
  endclass

  se_bench bench = new();

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.176;
    forever #(period / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    bench.step();
    rst_n = bench.rst_n;
    dsc_valid = bench.dsc_valid;
    dsc_data = bench.dsc_data;
    op0_req_valid = bench.op0_req_valid;
    op0_req_stream = bench.op0_req_stream;
    op0_req_advance = bench.op0_req_advance;
    op1_req_valid = bench.op1_req_valid;
    op1_req_stream = bench.op1_req_stream;
    op1_req_advance = bench.op1_req_advance;
    st_push = bench.st_push;
    st_ack = bench.st_ack;
    l2_req_credit = bench.l2_req_credit;
    l2_ret_valid = bench.l2_ret_valid;
    l2_ret_tag = bench.l2_ret_tag;
    l2_ret_data = bench.l2_ret_data;
    pt_in_valid = bench.pt_in_valid;
    pt_in_data = bench.pt_in_data;
    -> step_done;
  end

  initial
    bench.main();

endmodule
