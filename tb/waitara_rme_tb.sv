// Waitara-RME top-level testbench

`timescale 1ns / 1ps

module waitara_rme_tb;
  import rme_ref_pkg::*;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CAPS = 16'h0004;
  localparam logic [15:0] ADDR_SESSION = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000c;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] ADDR_RETURN = 16'h0018;
  localparam logic [15:0] ADDR_RETURN_ACK = 16'h001c;
  localparam logic [15:0] ADDR_CPL_ERROR = 16'h0020;
  localparam logic [15:0] ADDR_CPL_ERROR_COUNT = 16'h0024;
  localparam logic [15:0] ADDR_BLOCKED = 16'h0028;
  localparam logic [15:0] ADDR_SEQ_LOW = 16'h0030;
  localparam logic [15:0] ADDR_SEQ_HIGH = 16'h0034;
  localparam logic [15:0] ADDR_SEQ_LOAD = 16'h0038;
  localparam logic [15:0] ADDR_INJECT = 16'h0040;
  localparam logic [15:0] ADDR_COUNTER_SELECT = 16'h0050;
  localparam logic [15:0] ADDR_COUNTER_COUNT = 16'h0054;
  localparam logic [15:0] ADDR_COUNTER_CONFIG = 16'h0058;
  localparam logic [15:0] ADDR_BIST_CONTROL = 16'h0060;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0064;
  localparam logic [15:0] ADDR_ECC_COUNT = 16'h0080;
  localparam logic [15:0] ADDR_ECC_ERROR = 16'h00c0;
  localparam logic [15:0] ADDR_TRIGGER = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h524d_0100;
  localparam int SWEEP_CYCLES = 128;
  localparam int GAP = 24;
  localparam int AXI_TIMEOUT = 4000;

  // Ports
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic [255:0] rts_tdata;
  logic         rts_tvalid;
  logic         rts_tready;
  logic [127:0] rcv_tdata;
  logic         rcv_tvalid;
  logic         rcv_tready;
  logic [63:0]  cpl_tdata;
  logic         cpl_tvalid;
  logic         cpl_tready;
  logic [255:0] get_tdata;
  logic         get_tvalid;
  logic         get_tready;
  logic [63:0]  trg_tdata;
  logic         trg_tvalid;
  logic         trg_tready;
  logic [15:0]  cfg_awaddr;
  logic [2:0]   cfg_awprot;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [15:0]  cfg_araddr;
  logic [2:0]   cfg_arprot;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic         cfg_irq;
  logic         test_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  waitara_rme dut (.*);

  // Run state
  real          period_ns = 1.25;
  string        test_name = "basic";
  longint       cycle = 0;
  longint       cycle_limit = 200000;
  rme_model     model;
  int           cam_size = 8;

  // Clocks: cfg_clk toggles on every core_clk rise, so each cfg rise meets a core rise
  initial begin
    core_clk = 0;
    cfg_clk = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // Reporting
  function automatic void fail(string text);
    $display("BENCH FAIL %s (cycle %0d, test %s)", text, cycle, test_name);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(99) < pct;
  endfunction

  function automatic logic [63:0] rand64();
    return {$urandom, $urandom};
  endfunction

  // Stream queues
  rts_t   rts_queue [$];
  longint rts_not_before [$];
  rcv_t   rcv_queue [$];
  longint rcv_not_before [$];
  cpl_t   cpl_queue [$];
  longint cpl_not_before [$];
  bit     rts_busy = 0;
  bit     rcv_busy = 0;
  bit     cpl_busy = 0;
  int     rts_gap_pct = 0;
  int     rcv_gap_pct = 0;
  int     cpl_gap_pct = 0;
  int     get_ready_pct = 100;
  int     trg_ready_pct = 100;
  bit     model_check = 1;

  typedef struct {
    get_t   beat;
    longint cycle;
  } get_record_t;

  typedef struct {
    int         index;
    logic [1:0] generation;
    int         remaining;
  } active_t;

  get_record_t get_log [$];
  trg_t        trg_log [$];
  active_t     active [$];
  bit          auto_cpl = 0;
  int          cpl_error_pct = 0;
  longint      rts_fire_cycle [logic [15:0]];
  longint      rcv_fire_cycle [logic [15:0]];
  int          gets_seen = 0;
  int          trg_seen = 0;
  longint      rts_fires = 0;
  longint      rcv_fires = 0;
  longint      cpl_fires = 0;

  // Reset tracking
  bit     core_in_reset = 0;
  longint core_release_cycle = -100000;
  bit     streams_closed = 0;
  bit     outputs_quiet = 1;
  int     quiet_edges = 0;
  bit     cfg_in_reset = 0;
  bit     session_written = 0;
  longint core_reset_time_cycle = -1;
  bit     write_open_at_reset = 0;
  bit     write_answered_at_reset = 0;
  // Set when a core reset falls on an access that the slave has accepted, in part for a write,
  // and not yet answered; the interface then requires SLVERR
  bit     write_cut_by_core_reset = 0;
  bit     read_cut_by_core_reset = 0;

  // Header builders
  logic [15:0] next_rts_handle = 16'h0100;
  logic [15:0] next_rcv_handle = 16'h0100;

  function automatic rts_t make_rts(logic [63:0] key, bit retry = 0, bit first = 1);
    rts_t r;
    r.reserved = $urandom;
    r.first = first;
    r.retry = retry;
    r.user = $urandom;
    r.length = $urandom;
    r.address = rand64();
    r.initiator = $urandom;
    r.handle = next_rts_handle;
    r.key = key;
    next_rts_handle++;
    return r;
  endfunction

  function automatic rcv_t make_rcv(logic [63:0] key, logic [7:0] counter, bit any_source = 0, bit any_tag = 0);
    rcv_t r;
    r.reserved = {$urandom, $urandom};
    r.any_tag = any_tag;
    r.any_source = any_source;
    r.counter = counter;
    r.handle = next_rcv_handle;
    r.key = key;
    next_rcv_handle++;
    return r;
  endfunction

  function automatic cpl_t make_cpl(int index, logic [1:0] generation, logic [7:0] session, logic [1:0] status, bit last);
    cpl_t c;
    c.reserved = {$urandom, $urandom};
    c.last = last;
    c.status = status;
    c.session = session;
    c.generation = generation;
    c.index = index;
    return c;
  endfunction

  // Keep new keys off entries left with an uncorrectable word, because every lookup there logs it again
  function automatic bit at_bad_entry(logic [63:0] key);
    if (model == null) return 0;
    for (int b = 0; b < 4; b++)
      if (model.pr[b][pr_index(key, b)].valid && model.pr[b][pr_index(key, b)].bad) return 1;
    for (int u = 0; u < 2; u++)
      if (model.uk[u][uk_index(key, u)].valid && (model.uk[u][uk_index(key, u)].bad_key || model.uk[u][uk_index(key, u)].bad_desc)) return 1;
    return 0;
  endfunction

  // Keys of the exact space have context bit 5 clear, wildcard contexts have it set
  function automatic logic [63:0] exact_key();
    logic [63:0] key;
    do begin
      key = rand64();
      key[57] = 1'b0;
    end while (at_bad_entry(key));
    return key;
  endfunction

  logic [10:0] wild_context_next = '0;

  function automatic logic [11:0] wild_context();
    logic [11:0] c = {wild_context_next[10:5], 1'b1, wild_context_next[4:0]};
    wild_context_next++;
    return c;
  endfunction

  task automatic send_rts(rts_t r, longint not_before = 0);
    rts_queue.push_back(r);
    rts_not_before.push_back(not_before);
  endtask

  task automatic send_rcv(rcv_t r, longint not_before = 0);
    rcv_queue.push_back(r);
    rcv_not_before.push_back(not_before);
  endtask

  task automatic send_cpl(cpl_t c, longint not_before = 0);
    cpl_queue.push_back(c);
    cpl_not_before.push_back(not_before);
  endtask

  // Traffic generator state
  typedef struct {
    logic [63:0] key;
    logic [15:0] handle;
    bit          wild;
    bit          any_source;
    bit          any_tag;
  } pool_t;

  bit     gen_on = 0;
  pool_t  gen_posted [$];
  pool_t  gen_stored [$];
  longint gen_rcv_accept [logic [15:0]];
  longint gen_rts_accept [logic [15:0]];
  longint pr_remove_stamp [4][256];
  longint pr_look_stamp [4][256];
  longint uk_remove_stamp [2][256];
  longint uk_look_stamp [2][256];
  int     wild_inflight = 0;
  bit     wild_pending [logic [15:0]];
  int     gen_wild_pct = 5;
  int     gen_counter_limit = 256;

  function automatic bit stamped(longint stamp);
    return cycle - stamp < 2 * GAP;
  endfunction

  function automatic bit settled(longint accept_cycle);
    return cycle - accept_cycle >= GAP;
  endfunction

  function automatic bit gen_pick_rts(output rts_t r);
    int limit;
    if (gen_posted.size() > 0 && chance(80)) begin
      limit = gen_posted.size() < 6 ? gen_posted.size() : 6;
      for (int k = 0; k < limit; k++) begin
        pool_t p = gen_posted[k];
        logic [63:0] key;
        bit blocked = 0;
        if (!gen_rcv_accept.exists(p.handle)) continue;
        if (!settled(gen_rcv_accept[p.handle])) continue;
        if (!p.wild) begin
          for (int b = 0; b < 4; b++) if (stamped(pr_look_stamp[b][pr_index(p.key, b)])) blocked = 1;
          if (blocked) continue;
          for (int b = 0; b < 4; b++) pr_remove_stamp[b][pr_index(p.key, b)] = cycle;
        end
        key = p.key;
        if (p.wild && p.any_source) key[51:32] = $urandom;
        if (p.wild && p.any_tag) key[31:0] = $urandom;
        gen_posted.delete(k);
        gen_rcv_accept.delete(p.handle);
        r = make_rts(key);
        return 1;
      end
    end

    // Fresh RTS that will be stored
    for (int tries = 0; tries < 16; tries++) begin
      logic [63:0] key = exact_key();
      int i0 = uk_index(key, 0);
      int i1 = uk_index(key, 1);
      bit free0 = !model.uk[0][i0].valid && !stamped(uk_look_stamp[0][i0]);
      bit free1 = !model.uk[1][i1].valid && !stamped(uk_look_stamp[1][i1]);
      if (stamped(uk_remove_stamp[0][i0]) || stamped(uk_remove_stamp[1][i1])) continue;
      if (!(free0 || free1)) continue;
      uk_look_stamp[0][i0] = cycle;
      uk_look_stamp[1][i1] = cycle;
      r = make_rts(key);
      gen_stored.push_back('{key, r.handle, 0, 0, 0});
      return 1;
    end
    return 0;
  endfunction

  function automatic bit gen_pick_rcv(output rcv_t r);
    int take_pct = model.uk_used() > 24 ? 70 : 25;
    logic [7:0] counter = $urandom_range(gen_counter_limit - 1);
    if (gen_stored.size() > 0 && chance(take_pct)) begin
      int limit = gen_stored.size() < 6 ? gen_stored.size() : 6;
      for (int k = 0; k < limit; k++) begin
        pool_t p = gen_stored[k];
        int i0 = uk_index(p.key, 0);
        int i1 = uk_index(p.key, 1);
        if (!gen_rts_accept.exists(p.handle)) continue;
        if (!settled(gen_rts_accept[p.handle])) continue;
        if (stamped(uk_look_stamp[0][i0]) || stamped(uk_look_stamp[1][i1])) continue;
        uk_remove_stamp[0][i0] = cycle;
        uk_remove_stamp[1][i1] = cycle;
        gen_stored.delete(k);
        gen_rts_accept.delete(p.handle);
        r = make_rcv(p.key, counter);
        return 1;
      end
    end

    // Wildcard receive in its own context
    if (chance(gen_wild_pct) && model.cam_used() + wild_inflight + 3 <= cam_size) begin
      logic [63:0] key = {wild_context(), 20'($urandom), 32'($urandom)};
      bit any_source = chance(50);
      bit any_tag = !any_source || chance(50);
      r = make_rcv(key, counter, any_source, any_tag);
      gen_posted.push_back('{key, r.handle, 1, any_source, any_tag});
      wild_inflight++;
      wild_pending[r.handle] = 1;
      return 1;
    end

    // Fresh exact receive
    for (int tries = 0; tries < 16; tries++) begin
      logic [63:0] key = exact_key();
      bit blocked = 0;
      int full = 0;
      for (int b = 0; b < 4; b++) begin
        if (stamped(pr_remove_stamp[b][pr_index(key, b)])) blocked = 1;
        full += model.pr[b][pr_index(key, b)].valid;
      end
      if (blocked || full == 4) continue;
      for (int b = 0; b < 4; b++) pr_look_stamp[b][pr_index(key, b)] = cycle;
      r = make_rcv(key, counter);
      gen_posted.push_back('{key, r.handle, 0, 0, 0});
      return 1;
    end
    return 0;
  endfunction

  function automatic void gen_clear();
    gen_posted.delete();
    gen_stored.delete();
    gen_rcv_accept.delete();
    gen_rts_accept.delete();
    wild_inflight = 0;
    wild_pending.delete();
  endfunction

  // Power virus traffic. Every RTS is stored and every receive takes a stored RTS, since a take costs
  // a UK read, a UD write and a UD read where a posted receive costs one PR write.
  typedef struct {
    logic [63:0] key;
    logic [15:0] handle;
  } stored_t;

  bit      virus_on = 0;
  bit      virus_take = 0;
  bit      virus_ct_bank = 0;
  stored_t virus_stored [$];

  function automatic bit virus_pick_rts(output rts_t r);
    for (int tries = 0; tries < 64; tries++) begin
      logic [63:0] key = exact_key();
      int i0 = uk_index(key, 0);
      int i1 = uk_index(key, 1);
      bit free0 = !model.uk[0][i0].valid && !stamped(uk_look_stamp[0][i0]);
      bit free1 = !model.uk[1][i1].valid && !stamped(uk_look_stamp[1][i1]);
      if (stamped(uk_remove_stamp[0][i0]) || stamped(uk_remove_stamp[1][i1])) continue;
      if (!(free0 || free1)) continue;
      uk_look_stamp[0][i0] = cycle;
      uk_look_stamp[1][i1] = cycle;
      r = make_rts(key);
      rts_fire_cycle.delete(r.handle);
      virus_stored.push_back('{key, r.handle});
      return 1;
    end
    return 0;
  endfunction

  // Take the oldest stored RTS whose ACCEPT has settled and whose ways no new RTS is aiming at
  function automatic bit virus_pick_rcv(output rcv_t v);
    int limit = virus_stored.size() < 32 ? virus_stored.size() : 32;
    for (int k = 0; k < limit; k++) begin
      stored_t p = virus_stored[k];
      int i0 = uk_index(p.key, 0);
      int i1 = uk_index(p.key, 1);
      if (!rts_fire_cycle.exists(p.handle) || !settled(rts_fire_cycle[p.handle])) continue;
      if (stamped(uk_look_stamp[0][i0]) || stamped(uk_look_stamp[1][i1])) continue;
      uk_remove_stamp[0][i0] = cycle;
      uk_remove_stamp[1][i1] = cycle;
      virus_stored.delete(k);
      v = make_rcv(p.key, 8'($urandom));
      return 1;
    end
    return 0;
  endfunction

  // Completion source for armed gets
  function automatic int cpl_backlog();
    int sum = 0;
    foreach (active[k]) sum += active[k].remaining;
    return sum;
  endfunction

  int cpl_segments = 0;

  function automatic void active_add(int index, logic [1:0] generation);
    int backlog = cpl_backlog();
    int count = cpl_segments > 0 ? cpl_segments : (backlog < 160 ? 3 : (backlog < 320 ? 2 : 1));
    active.push_back('{index, generation, count});
  endfunction

  function automatic bit auto_pick_cpl(output cpl_t c);
    int k;
    int limit;
    logic [1:0] status = 0;
    if (active.size() == 0) return 0;
    limit = active.size() < 8 ? active.size() : 8;
    k = $urandom_range(limit - 1);
    if (cpl_error_pct > 0 && !model.pg[active[k].index].reissued && chance(cpl_error_pct)) status = 2'($urandom_range(3, 1));
    c = make_cpl(active[k].index, active[k].generation, model.session, status, active[k].remaining == 1);
    if (status != 0) begin
      active.delete(k);
      return 1;
    end
    active[k].remaining--;
    if (active[k].remaining == 0) active.delete(k);
    return 1;
  endfunction

  // Send a completion in every cycle. Last completions go in alternate cycles, alternating between
  // counters in CT0 and CT1, so that each register file is read and written in different cycles.
  // First segments fill the cycles between. A further segment fills a cycle with nothing else due, and
  // a last completion waits while fewer than VIRUS_BACKLOG gets are open, so that the stream never runs dry.
  localparam int VIRUS_BACKLOG = 16;

  function automatic bit virus_pick_cpl(output cpl_t c);
    int limit = active.size() < 32 ? active.size() : 32;
    int pick = -1;
    bit last_slot = cycle[0] && active.size() > VIRUS_BACKLOG;
    if (active.size() == 0) return 0;
    for (int k = 0; k < limit && pick < 0; k++)
      if (last_slot && active[k].remaining == 1 && model.pg[active[k].index].counter[7] == virus_ct_bank) pick = k;
    for (int k = 0; k < limit && pick < 0; k++)
      if (last_slot ? active[k].remaining == 1 : active[k].remaining > 1) pick = k;
    if (pick < 0) begin
      c = make_cpl(active[0].index, active[0].generation, model.session, 0, 0);
      return 1;
    end
    if (active[pick].remaining == 1) begin
      c = make_cpl(active[pick].index, active[pick].generation, model.session, 0, 1);
      virus_ct_bank = !model.pg[active[pick].index].counter[7];
      active.delete(pick);
    end else begin
      c = make_cpl(active[pick].index, active[pick].generation, model.session, 0, 0);
      active[pick].remaining--;
    end
    return 1;
  endfunction

  // Edge sampling and checks
  get_t   get_held;
  bit     get_was_stalled = 0;
  trg_t   trg_held;
  bit     trg_was_stalled = 0;
  longint match_window_start = -1;
  longint match_window_end = -1;
  longint match_ops = 0;
  longint cpl_ops = 0;
  longint window_cycles = 0;

  task automatic sample_edge();
    bit rts_fire = rts_tvalid && rts_tready;
    bit rcv_fire = rcv_tvalid && rcv_tready;
    bit cpl_fire = cpl_tvalid && cpl_tready;
    bit get_fire = get_tvalid && get_tready;
    bit trg_fire = trg_tvalid && trg_tready;
    string text;

    if (cycle > cycle_limit) fail("watchdog: cycle limit reached");

    // Readies during reset, sweep and a closed session. The sweep starts when the two-stage
    // synchronizer releases, two edges after the pin, or at once with test_mode set.
    if (core_rst_n == 0 || cycle <= core_release_cycle + (test_mode ? 0 : 2) + SWEEP_CYCLES) begin
      if (rts_tready || rcv_tready || cpl_tready) fail("stream tready high during core reset or counter sweep");
      if (cfg_awready || cfg_wready || cfg_arready) fail("AXI4-Lite ready high during core reset or counter sweep");
    end
    if (streams_closed && (rts_tready || rcv_tready || cpl_tready)) fail("stream tready high before SESSION was written");

    // Ignore beats before the first core reset, since they come from the power-up state
    if (core_release_cycle < 0) begin
      rts_fire = 0;
      rcv_fire = 0;
      cpl_fire = 0;
    end
    if (core_rst_n == 0) quiet_edges++;
    if (outputs_quiet && quiet_edges >= 2 && (get_tvalid || trg_tvalid)) fail("get_tvalid or trg_tvalid high after a core reset before new work");
    if (outputs_quiet && quiet_edges < 2) begin
      get_fire = 0;
      trg_fire = 0;
      get_was_stalled = 0;
      trg_was_stalled = 0;
    end

    // Output stability while stalled
    if (get_was_stalled && core_rst_n && !outputs_quiet) begin
      if (!get_tvalid) fail("get_tvalid dropped before the beat moved");
      if (get_tdata != get_held) fail("get_tdata changed while stalled");
    end
    if (trg_was_stalled && core_rst_n && !outputs_quiet) begin
      if (!trg_tvalid) fail("trg_tvalid dropped before the beat moved");
      if (trg_tdata != trg_held) fail("trg_tdata changed while stalled");
    end
    get_was_stalled = get_tvalid && !get_tready;
    get_held = get_tdata;
    trg_was_stalled = trg_tvalid && !trg_tready;
    trg_held = trg_tdata;

    // Window figures
    if (cycle >= match_window_start && cycle < match_window_end) begin
      window_cycles++;
      if (rts_fire || rcv_fire) match_ops++;
      if (cpl_fire) cpl_ops++;
    end

    // Input beats
    if (rts_fire) begin
      rts_t r = rts_queue.pop_front();
      void'(rts_not_before.pop_front());
      rts_busy = 0;
      rts_fires++;
      outputs_quiet = 0;
      rts_fire_cycle[r.handle] = cycle;
      if (gen_on || gen_stored.size() > 0) begin
        foreach (gen_stored[k]) if (gen_stored[k].handle == r.handle) gen_rts_accept[r.handle] = cycle;
      end
      if (model_check) model.rts_op(r, cycle);
    end
    if (rcv_fire) begin
      rcv_t r = rcv_queue.pop_front();
      void'(rcv_not_before.pop_front());
      rcv_busy = 0;
      rcv_fires++;
      outputs_quiet = 0;
      rcv_fire_cycle[r.handle] = cycle;
      if (wild_pending.exists(r.handle)) begin
        wild_pending.delete(r.handle);
        wild_inflight--;
      end
      foreach (gen_posted[k]) if (gen_posted[k].handle == r.handle) gen_rcv_accept[r.handle] = cycle;
      if (model_check) model.rcv_op(r, cycle);
    end
    if (cpl_fire) begin
      cpl_t c = cpl_queue.pop_front();
      void'(cpl_not_before.pop_front());
      cpl_busy = 0;
      cpl_fires++;
      outputs_quiet = 0;
      if (model_check) model.cpl_op(c, cycle);
    end

    // Output beats
    if (get_fire) begin
      get_t g = get_tdata;
      gets_seen++;
      get_log.push_back('{g, cycle});
      if (model_check) begin
        text = model.get_beat(g, cycle);
        if (text != "") fail(text);
      end
      if (auto_cpl && g.kind == TYPE_GET) active_add(g.index, g.generation);
    end
    if (trg_fire) begin
      trg_t t = trg_tdata;
      trg_seen++;
      trg_log.push_back(t);
      if (t.reserved != 0) fail("trigger beat with reserved bits set");
      if (model_check) begin
        text = model.trg_beat(t);
        if (text != "") fail(text);
      end
    end
    if (model_check && cycle % 64 == 0) begin
      text = model.overdue(cycle);
      if (text != "") fail(text);
    end
  endtask

  task automatic drive_inputs();
    rts_t r;
    rcv_t v;
    cpl_t c;

    if (!rts_busy) begin
      if (gen_on && rts_queue.size() == 0 && !chance(rts_gap_pct) && gen_pick_rts(r)) send_rts(r);
      if (virus_on && rts_queue.size() == 0 && virus_pick_rts(r)) send_rts(r);
      if (rts_queue.size() > 0 && cycle >= rts_not_before[0] && !chance(rts_gap_pct)) begin
        rts_tdata = rts_queue[0];
        rts_tvalid = 1;
        rts_busy = 1;
      end else begin
        rts_tdata = {8{$urandom}};
        rts_tvalid = 0;
      end
    end
    if (!rcv_busy) begin
      if (gen_on && rcv_queue.size() == 0 && !chance(rcv_gap_pct) && gen_pick_rcv(v)) send_rcv(v);
      if (virus_take && rcv_queue.size() == 0 && virus_pick_rcv(v)) send_rcv(v);
      if (rcv_queue.size() > 0 && cycle >= rcv_not_before[0] && !chance(rcv_gap_pct)) begin
        rcv_tdata = rcv_queue[0];
        rcv_tvalid = 1;
        rcv_busy = 1;
      end else begin
        rcv_tdata = {4{$urandom}};
        rcv_tvalid = 0;
      end
    end
    if (!cpl_busy) begin
      if (auto_cpl && cpl_queue.size() == 0 && !chance(cpl_gap_pct) && (virus_on ? virus_pick_cpl(c) : auto_pick_cpl(c))) send_cpl(c);
      if (cpl_queue.size() > 0 && cycle >= cpl_not_before[0] && !chance(cpl_gap_pct)) begin
        cpl_tdata = cpl_queue[0];
        cpl_tvalid = 1;
        cpl_busy = 1;
      end else begin
        cpl_tdata = {2{$urandom}};
        cpl_tvalid = 0;
      end
    end
    get_tready = chance(get_ready_pct);
    trg_tready = chance(trg_ready_pct);
  endtask

  initial begin : cycle_loop
    rts_tvalid = 0;
    rcv_tvalid = 0;
    cpl_tvalid = 0;
    rts_tdata = '0;
    rcv_tdata = '0;
    cpl_tdata = '0;
    get_tready = 1;
    trg_tready = 1;
    forever begin
      @(posedge core_clk);
      cycle++;
      sample_edge();
      @(negedge core_clk);
      drive_inputs();
    end
  end

  // AXI4-Lite response checks
  bit     axi_checks = 0;
  bit     axi_write_open = 0;
  bit     axi_read_open = 0;
  bit     b_was_stalled = 0;
  bit     r_was_stalled = 0;
  logic [1:0]  b_held;
  logic [33:0] r_held;

  always @(posedge cfg_clk) begin
    if (axi_checks && cfg_rst_n && !core_in_reset) begin
      if (b_was_stalled && (!cfg_bvalid || cfg_bresp != b_held)) fail("bvalid or bresp changed before bready");
      if (r_was_stalled && (!cfg_rvalid || {cfg_rresp, cfg_rdata} != r_held)) fail("rvalid, rresp or rdata changed before rready");
      if (cfg_bvalid && !axi_write_open) fail("bvalid without an open write");
      if (cfg_rvalid && !axi_read_open) fail("rvalid without an open read");
    end
    if (cfg_in_reset && (cfg_awready || cfg_wready || cfg_arready)) fail("AXI4-Lite ready high during cfg reset");
    b_was_stalled = cfg_rst_n && cfg_bvalid && !cfg_bready;
    if (b_was_stalled || (cfg_rst_n && cfg_rvalid && !cfg_rready)) answer_stall_cycles += 2;
    b_held = cfg_bresp;
    r_was_stalled = cfg_rst_n && cfg_rvalid && !cfg_rready;
    r_held = {cfg_rresp, cfg_rdata};
  end

  // AXI4-Lite master
  logic [31:0] trigger_shadow [16];
  logic [31:0] seq_low_shadow = '0;
  logic [7:0]  seq_high_shadow = '0;
  logic [7:0]  counter_select_shadow = '0;
  longint      last_write_accept_cycle = 0;
  longint      last_read_accept_cycle = 0;
  longint      first_write_part_cycle = 0;
  bit          write_part_taken = 0;
  bit          read_taken = 0;
  bit          write_bvalid_seen = 0;
  bit          read_rvalid_seen = 0;
  longint      last_response_cycle = 0;
  longint      answer_stall_cycles = 0;
  longint      answer_stall_at_release = 0;
  int          bready_pct = 70;
  bit          bready_hold = 0;
  int          rready_pct = 70;

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strb);
    logic [31:0] result = old_value;
    for (int i = 0; i < 4; i++) if (strb[i]) result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  // Apply a write to the model when the slave takes it
  function automatic void write_taken(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [15:0] a = {addr[15:2], 2'b00};
    logic [31:0] value;
    int c = counter_select_shadow;
    if (a == ADDR_SESSION && strb[0]) begin
      model.session_write(data[7:0]);
      streams_closed = 0;
      session_written = 1;
    end
    if (a == ADDR_SESSION && !strb[0]) begin
      streams_closed = 0;
      session_written = 1;
    end
    if (a >= ADDR_TRIGGER && a < ADDR_TRIGGER + 64) begin
      trigger_shadow[(a - ADDR_TRIGGER) >> 2] = merge(trigger_shadow[(a - ADDR_TRIGGER) >> 2], data, strb);
      model.trigger_desc[(a - ADDR_TRIGGER) >> 2] = trigger_shadow[(a - ADDR_TRIGGER) >> 2];
    end
    if (a == ADDR_SEQ_LOW) seq_low_shadow = merge(seq_low_shadow, data, strb);
    if (a == ADDR_SEQ_HIGH && strb[0]) seq_high_shadow = data[7:0];
    if (a == ADDR_SEQ_LOAD && strb[0] && data[0]) model.post_seq = {seq_high_shadow, seq_low_shadow};
    if (a == ADDR_SEQ_LOAD && strb[0] && data[1]) model.arrival_seq = {seq_high_shadow, seq_low_shadow};
    if (a == ADDR_COUNTER_SELECT && strb[0]) counter_select_shadow = data[7:0];
    if (a == ADDR_COUNTER_COUNT) begin
      value = merge({6'h0, model.ctr[c].count}, data, strb);
      model.ctr[c].count = value[25:0];
    end
    if (a == ADDR_COUNTER_CONFIG) begin
      value = merge({model.ctr[c].enable, 1'b0, model.ctr[c].trigger, model.ctr[c].threshold}, data, strb);
      model.ctr[c].threshold = value[25:0];
      model.ctr[c].trigger = value[29:26];
      model.ctr[c].enable = value[31];
    end
    if (a == ADDR_RETURN_ACK && strb[0] && data[0]) model.return_ack();
    if (a == ADDR_CPL_ERROR_COUNT) begin
      model.cpl_error_count = 0;
      model.cpl_error = '0;
    end
    if (a == ADDR_INJECT && strb[3] && data[31]) model.inject[data[3:0]] = (data[24] && data[25] && data[14:8] != data[22:16]) ? 2 : 1;
  endfunction

  task automatic cfg_step();
    @(posedge cfg_clk);
  endtask

  // Returns the response, or -1 when a cfg reset cut the access
  // A positive lead presents the address that many cfg cycles before the data, a negative one after it
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, output int resp, input int lead = 0);
    bit aw_done = 0;
    bit w_done = 0;
    int guard = 0;
    int waited = 0;
    resp = -1;
    write_part_taken = 0;
    write_bvalid_seen = 0;
    write_cut_by_core_reset = 0;
    @(posedge cfg_clk);
    @(negedge core_clk);
    if (!cfg_rst_n) return;
    cfg_awaddr = addr;
    cfg_awprot = $urandom;
    cfg_awvalid = lead >= 0;
    cfg_wdata = data;
    cfg_wstrb = strb;
    cfg_wvalid = lead <= 0;
    while (!(aw_done && w_done)) begin
      @(posedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        @(negedge core_clk);
        cfg_awvalid = 0;
        cfg_wvalid = 0;
        write_part_taken = 0;
        return;
      end
      if (cfg_awvalid && cfg_awready) aw_done = 1;
      if (cfg_wvalid && cfg_wready) w_done = 1;
      if ((aw_done || w_done) && !write_part_taken) begin
        write_part_taken = 1;
        first_write_part_cycle = cycle;
      end
      if (aw_done && w_done) begin
        write_taken(addr, data, strb);
        last_write_accept_cycle = cycle;
        axi_write_open = 1;
      end
      @(negedge core_clk);
      if (aw_done) begin
        cfg_awvalid = 0;
        cfg_awaddr = $urandom;
      end
      if (w_done) begin
        cfg_wvalid = 0;
        cfg_wdata = $urandom;
      end
      if (!aw_done && waited >= -lead) cfg_awvalid = 1;
      if (!w_done && waited >= lead) cfg_wvalid = 1;
      if (++guard > AXI_TIMEOUT) fail($sformatf("AXI4-Lite write to %h not taken", addr));
    end
    guard = 0;
    write_bvalid_seen = 0;
    cfg_bready = chance(bready_pct) && !bready_hold;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        axi_write_open = 0;
        write_part_taken = 0;
        @(negedge core_clk);
        cfg_bready = 0;
        return;
      end
      if (cfg_bvalid) write_bvalid_seen = 1;
      if (cfg_bvalid && cfg_bready) begin
        resp = cfg_bresp;
        last_response_cycle = cycle;
        if (write_cut_by_core_reset && resp != 2)
          fail($sformatf("write to %h taken before a core reset and unanswered at it answered %0d, not SLVERR", addr, resp));
        break;
      end
      @(negedge core_clk);
      cfg_bready = chance(bready_pct) && !bready_hold;
      if (++guard > AXI_TIMEOUT) fail($sformatf("AXI4-Lite write to %h not answered", addr));
    end
    @(negedge core_clk);
    cfg_bready = 0;
    axi_write_open = 0;
    write_part_taken = 0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output int resp);
    int guard = 0;
    resp = -1;
    data = 'x;
    read_taken = 0;
    read_rvalid_seen = 0;
    read_cut_by_core_reset = 0;
    @(posedge cfg_clk);
    @(negedge core_clk);
    if (!cfg_rst_n) return;
    cfg_araddr = addr;
    cfg_arprot = $urandom;
    cfg_arvalid = 1;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        @(negedge core_clk);
        cfg_arvalid = 0;
        return;
      end
      if (cfg_arready) begin
        last_read_accept_cycle = cycle;
        read_taken = 1;
        break;
      end
      @(negedge core_clk);
      if (++guard > AXI_TIMEOUT) fail($sformatf("AXI4-Lite read of %h not taken", addr));
    end
    axi_read_open = 1;
    @(negedge core_clk);
    cfg_arvalid = 0;
    cfg_araddr = $urandom;
    cfg_rready = chance(rready_pct);
    guard = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        axi_read_open = 0;
        read_taken = 0;
        @(negedge core_clk);
        cfg_rready = 0;
        return;
      end
      if (cfg_rvalid) read_rvalid_seen = 1;
      if (cfg_rvalid && cfg_rready) begin
        resp = cfg_rresp;
        data = cfg_rdata;
        last_response_cycle = cycle;
        if (read_cut_by_core_reset && resp != 2)
          fail($sformatf("read of %h taken before a core reset and unanswered at it answered %0d, not SLVERR", addr, resp));
        break;
      end
      @(negedge core_clk);
      cfg_rready = chance(rready_pct);
      if (++guard > AXI_TIMEOUT) fail($sformatf("AXI4-Lite read of %h not answered", addr));
    end
    @(negedge core_clk);
    cfg_rready = 0;
    axi_read_open = 0;
    read_taken = 0;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
    int resp;
    axi_write(addr, data, strb, resp);
    if (resp != 0) fail($sformatf("write to %h answered %0d", addr, resp));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    int resp;
    axi_read(addr, data, resp);
    if (resp != 0) fail($sformatf("read of %h answered %0d", addr, resp));
  endtask

  task automatic reg_check(logic [15:0] addr, logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (want & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, want, mask));
  endtask

  task automatic counter_write(int c, logic [25:0] count, logic [25:0] threshold, logic [3:0] trigger, bit enable);
    reg_write(ADDR_COUNTER_SELECT, c);
    reg_write(ADDR_COUNTER_COUNT, {6'h0, count});
    reg_write(ADDR_COUNTER_CONFIG, {enable, 1'b0, trigger, threshold});
  endtask

  task automatic counter_check(int c, string what);
    reg_write(ADDR_COUNTER_SELECT, c);
    reg_check(ADDR_COUNTER_COUNT, 32'h03ff_ffff, {6'h0, model.ctr[c].count}, {what, " count"});
    reg_check(ADDR_COUNTER_CONFIG, 32'hbfff_ffff, {model.ctr[c].enable, 1'b0, model.ctr[c].trigger, model.ctr[c].threshold}, {what, " config"});
  endtask

  // Waiting
  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic bit streams_idle();
    return rts_queue.size() == 0 && rcv_queue.size() == 0 && cpl_queue.size() == 0 && !rts_busy && !rcv_busy && !cpl_busy;
  endfunction

  task automatic wait_quiet(int limit = 3000, string what = "drain");
    int n = 0;
    int still = 0;
    while (still < 24) begin
      @(posedge core_clk);
      n++;
      if (streams_idle() && (!model_check || (model.expected.size() == 0 && model.expected_trg.size() == 0)) && !get_tvalid && !trg_tvalid)
        still++;
      else
        still = 0;
      if (n > limit) begin
        string text = model.overdue(cycle + model.latency);
        fail($sformatf("%s: not quiet after %0d cycles (queues %0d %0d %0d, expected %0d gets %0d triggers) %s", what, limit,
                       rts_queue.size(), rcv_queue.size(), cpl_queue.size(), model.expected.size(), model.expected_trg.size(), text));
      end
    end
  endtask

  task automatic expect_log(int from, logic [1:0] kinds [$], logic [15:0] handles [$], string what);
    if (get_log.size() - from != kinds.size())
      fail($sformatf("%s: %0d get beats, expected %0d", what, get_log.size() - from, kinds.size()));
    foreach (kinds[k]) begin
      get_t g = get_log[from + k].beat;
      if (g.kind != kinds[k] || g.rts_handle != handles[k])
        fail($sformatf("%s: beat %0d is type %0d rts_handle %h, expected type %0d rts_handle %h", what, k, g.kind, g.rts_handle, kinds[k], handles[k]));
    end
  endtask

  // Find a GET by handle in the log
  function automatic int find_get(logic [15:0] rts_handle, bit reissue = 0);
    for (int k = get_log.size() - 1; k >= 0; k--)
      if (get_log[k].beat.kind == TYPE_GET && get_log[k].beat.rts_handle == rts_handle && get_log[k].beat.reissue == reissue) return k;
    return -1;
  endfunction

  // Resets
  task automatic core_reset_assert();
    core_rst_n = 0;
    core_in_reset = 1;
    streams_closed = 1;
    session_written = 0;
    outputs_quiet = 1;
    quiet_edges = 0;
    core_reset_time_cycle = cycle;
    write_open_at_reset = axi_write_open;
    write_answered_at_reset = cfg_bvalid || write_bvalid_seen;
    if (write_part_taken && !(cfg_bvalid || write_bvalid_seen)) write_cut_by_core_reset = 1;
    if (read_taken && !(cfg_rvalid || read_rvalid_seen)) read_cut_by_core_reset = 1;
    model.reset();
    active.delete();
    gen_clear();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_cycle = cycle;
    answer_stall_at_release = answer_stall_cycles;
  endtask

  // Hold the core reset for its minimum of three core cycles from a falling edge
  task automatic core_reset_pulse(int cycles = 3);
    @(negedge core_clk);
    core_reset_assert();
    repeat (cycles) @(negedge core_clk);
    core_reset_release();
  endtask

  task automatic cfg_reset_pulse(int cycles = 3);
    @(negedge core_clk);
    cfg_rst_n = 0;
    cfg_in_reset = 1;
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_arvalid = 0;
    cfg_bready = 0;
    cfg_rready = 0;
    axi_write_open = 0;
    axi_read_open = 0;
    repeat (2 * cycles) @(negedge core_clk);
    cfg_rst_n = 1;
    cfg_in_reset = 0;
  endtask

  task automatic both_reset_pulse();
    @(negedge core_clk);
    core_reset_assert();
    cfg_rst_n = 0;
    cfg_in_reset = 1;
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_arvalid = 0;
    cfg_bready = 0;
    cfg_rready = 0;
    axi_write_open = 0;
    axi_read_open = 0;
    repeat (3) @(negedge core_clk);
    core_reset_release();
    repeat (3) @(negedge core_clk);
    cfg_rst_n = 1;
    cfg_in_reset = 0;
  endtask

  // Drive every input at random with the resets released
  task automatic scramble_inputs(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      rts_tdata = {8{$urandom}};
      rcv_tdata = {4{$urandom}};
      cpl_tdata = {2{$urandom}};
      rts_tvalid = $urandom;
      rcv_tvalid = $urandom;
      cpl_tvalid = $urandom;
      cfg_awaddr = $urandom;
      cfg_awprot = $urandom;
      cfg_awvalid = $urandom;
      cfg_wdata = $urandom;
      cfg_wstrb = $urandom;
      cfg_wvalid = $urandom;
      cfg_bready = $urandom;
      cfg_araddr = $urandom;
      cfg_arprot = $urandom;
      cfg_arvalid = $urandom;
      cfg_rready = $urandom;
      scan_in = $urandom;
    end
  endtask

  task automatic streams_stop();
    rts_queue.delete();
    rts_not_before.delete();
    rcv_queue.delete();
    rcv_not_before.delete();
    cpl_queue.delete();
    cpl_not_before.delete();
    rts_busy = 0;
    rcv_busy = 0;
    cpl_busy = 0;
    rts_tvalid = 0;
    rcv_tvalid = 0;
    cpl_tvalid = 0;
  endtask

  // Wait for the slave after a core reset and check how long the sweep took. The cycles in which the
  // bench held bready or rready low with an answer waiting are not counted.
  task automatic wait_core_ready();
    logic [31:0] data;
    int resp;
    longint start = core_release_cycle;
    longint taken;
    axi_read(ADDR_ID, data, resp);
    if (resp != 0 || data != ID_VALUE) fail($sformatf("first read after core reset answered %0d with %h", resp, data));
    taken = cycle - start - (answer_stall_cycles - answer_stall_at_release);
    if (taken > SWEEP_CYCLES + 40) fail($sformatf("slave took %0d core cycles after the core reset release", taken));
    // A SESSION write held through the reset is taken after the sweep and sets the valid bit
    reg_check(ADDR_STATUS, 32'h0000_0003, {30'h0, session_written, 1'b1}, "status after core reset");
  endtask

  logic [7:0] session_number = 8'h5a;

  task automatic open_session();
    session_number = session_number + 8'h13;
    reg_write(ADDR_SESSION, {24'h0, session_number});
    model.session_settle();
    reg_check(ADDR_SESSION, 32'h8000_00ff, {1'b1, 23'h0, session_number}, "session");
  endtask

  // Start from random inputs, then both resets at their minimum length
  task automatic start_up();
    logic [31:0] caps;
    core_rst_n = 1;
    cfg_rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_arvalid = 0;
    cfg_bready = 0;
    cfg_rready = 0;
    cfg_awaddr = '0;
    cfg_awprot = '0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_araddr = '0;
    cfg_arprot = '0;
    model_check = 0;
    axi_checks = 0;
    scramble_inputs(12 + $urandom_range(8));
    streams_stop();
    both_reset_pulse();
    model_check = 1;
    axi_checks = 1;
    wait_core_ready();
    reg_read(ADDR_CAPS, caps);
    if (caps[12:8] != 6 || caps[31:16] != 256 || caps[4:0] < 4 || caps[4:0] > 16) fail($sformatf("CAPS reads %h", caps));
    cam_size = caps[4:0];
    model.cam_size = cam_size;
    foreach (trigger_shadow[n]) trigger_shadow[n] = '0;
    note($sformatf("core ready, %0d wildcard entries", cam_size));
  endtask

  // Arm one get per counter and return the gets' index and generation
  typedef struct {
    int         index;
    logic [1:0] generation;
    logic [15:0] rts_handle;
  } armed_t;

  task automatic arm_gets(int counters [$], output armed_t armed [$]);
    rts_t rts_list [$];
    armed.delete();
    foreach (counters[k]) begin
      logic [63:0] key = exact_key();
      send_rcv(make_rcv(key, counters[k]));
      rts_list.push_back(make_rts(key));
    end
    wait_quiet(4000, "post receives");
    foreach (rts_list[k]) send_rts(rts_list[k]);
    wait_quiet(4000, "arm gets");
    foreach (rts_list[k]) begin
      int at = find_get(rts_list[k].handle);
      if (at < 0) fail("armed get not found");
      armed.push_back('{get_log[at].beat.index, get_log[at].beat.generation, rts_list[k].handle});
    end
  endtask

  // Keys placed at a chosen index. Byte 0 enters every index unrotated, so it sets the index.
  function automatic logic [63:0] key_at_pr(int bank, logic [7:0] index, logic [63:0] key);
    key[7:0] = 8'h00;
    key[7:0] = index ^ pr_index(key, bank);
    return key;
  endfunction

  function automatic logic [63:0] key_at_uk(int bank, logic [7:0] index, logic [63:0] key);
    key[7:0] = 8'h00;
    key[7:0] = index ^ uk_index(key, bank);
    return key;
  endfunction

  // Find a key of another source with the same UK indices, PR bank 0 index and bucket. The hashes
  // are linear, so the source difference must hash to zero.
  function automatic logic [63:0] twin_key(logic [63:0] key);
    for (int high = 0; high < 16; high++) begin
      for (int middle = 0; middle < 256; middle++) begin
        logic [63:0] diff = '0;
        if (high == 0 && middle == 0) continue;
        diff[47:40] = 8'(middle);
        diff[51:48] = 4'(high);
        // Rotating a byte by 4 twice gives it back, which solves the bank 0 sum for byte 4
        diff[39:32] = rot8(rot8(8'(middle), 5) ^ rot8(8'(high), 6), 4);
        if (uk_index(diff, 0) == 0 && uk_index(diff, 1) == 0 && pr_index(diff, 0) == 0) return key ^ diff;
      end
    end
    fail("no source difference keeps the hashed indices");
    return key;
  endfunction

  // Wait for the search to end
  task automatic wait_search_idle(string what);
    logic [31:0] data;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      if (++polls > 100) fail({what, ": search did not end"});
    end while (data[3]);
    wait_quiet(400, what);
  endtask

  // Complete every armed get
  task automatic complete_all(string what);
    wait_quiet(4000, what);
    for (int i = 0; i < PG_ENTRIES; i++)
      if (model.pg[i].armed) send_cpl(make_cpl(i, model.pg[i].generation, model.session, 0, 1));
    wait_quiet(4000, what);
  endtask

  // Find a beat by type and RTS
  function automatic int find_beat(logic [1:0] kind, logic [15:0] rts_handle, int from = 0);
    for (int k = get_log.size() - 1; k >= from; k--)
      if (get_log[k].beat.kind == kind && get_log[k].beat.rts_handle == rts_handle) return k;
    return -1;
  endfunction

  task automatic expect_pair(rts_t s, rcv_t r, string what);
    int at = find_get(s.handle);
    if (at < 0) fail($sformatf("%s: no GET for RTS %h", what, s.handle));
    if (get_log[at].beat.rcv_handle != r.handle)
      fail($sformatf("%s: RTS %h took receive %h, expected %h", what, s.handle, get_log[at].beat.rcv_handle, r.handle));
  endtask

  task automatic expect_blocked(logic [63:0] key, int count, string what);
    if (model.rej[bucket_of(key)] != count) fail($sformatf("%s: model bucket count %0d, expected %0d", what, model.rej[bucket_of(key)], count));
    reg_check(ADDR_BLOCKED, 32'h7ff, model.blocked_sum(), what);
  endtask

  // Tests
  // Common set-up
  task automatic setup_triggers();
    for (int n = 0; n < 16; n++) reg_write(ADDR_TRIGGER + 16'(4 * n), $urandom);
  endtask

  task automatic irq_clear_all();
    reg_write(ADDR_IRQ_STATUS, 32'h3f);
  endtask

  task automatic check_irq(logic [5:0] bits, string what);
    logic [31:0] data;
    reg_read(ADDR_IRQ_STATUS, data);
    if ((data[5:0] & bits) != bits) fail($sformatf("%s: IRQ_STATUS %h, bits %h not set", what, data, bits));
  endtask

  task automatic check_quiet_logs();
    if (!session_written) return;
    reg_check(ADDR_CPL_ERROR_COUNT, 32'hffff_ffff, model.cpl_error_count, "dropped completions");
    if (model.cpl_error_count != 0) reg_check(ADDR_CPL_ERROR, 32'h800f_ffff, model.cpl_error, "last dropped completion");
    reg_check(ADDR_BLOCKED, 32'h0000_07ff, model.blocked_sum(), "blocked sum");
    reg_check(ADDR_STATUS, 32'h0000_0037, {26'h0, model.blocked_overflow, model.order_window, 1'b0, model.return_mode, 2'b11}, "status");
    if (model.return_mode) reg_check(ADDR_RETURN, 32'hffff_ffff, {16'(model.return_count), model.return_handle}, "return log");
  endtask

  task automatic drain_completions(int limit = 20000);
    int n = 0;
    while (active.size() > 0 || !streams_idle()) begin
      @(posedge core_clk);
      if (++n > limit) fail($sformatf("completions not drained, %0d gets open", active.size()));
    end
    wait_quiet(4000, "completion drain");
  endtask

  // Random traffic through the generator
  task automatic run_traffic(int cycles, int gap_pct, int ready_pct);
    rts_gap_pct = gap_pct;
    rcv_gap_pct = gap_pct;
    cpl_gap_pct = gap_pct;
    get_ready_pct = ready_pct;
    trg_ready_pct = ready_pct;
    gen_on = 1;
    auto_cpl = 1;
    wait_cycles(cycles);
    gen_on = 0;
    drain_completions();
    rts_gap_pct = 0;
    rcv_gap_pct = 0;
    cpl_gap_pct = 0;
    get_ready_pct = 100;
    trg_ready_pct = 100;
    auto_cpl = 0;
    gen_clear();
  endtask

  task automatic setup_counters(int first_counter, int count);
    for (int c = first_counter; c < first_counter + count; c++)
      counter_write(c, 0, 26'($urandom_range(12, 2)), 4'(c), 1);
  endtask

  // Normal traffic, wildcards and backpressure
  task automatic test_basic();
    logic [63:0] key;
    logic [63:0] other;
    logic [11:0] ctx;
    rcv_t r1;
    rcv_t r2;
    rcv_t w;
    rts_t s1;
    rts_t s2;
    rts_t s3;
    int from;

    open_session();
    setup_triggers();
    setup_counters(0, 16);

    note("exact receives, then matching RTS");
    for (int k = 0; k < 24; k++) begin
      key = exact_key();
      send_rcv(make_rcv(key, 8'(k % 16)));
      wait_quiet(400, "post");
      send_rts(make_rts(key, 0, k % 3 != 0));
      wait_quiet(400, "match");
    end

    note("RTS without receives, stored and then taken");
    for (int k = 0; k < 24; k++) begin
      key = exact_key();
      send_rts(make_rts(key));
      wait_quiet(400, "store");
      send_rcv(make_rcv(key, 8'(k % 16)));
      wait_quiet(400, "take");
    end

    note("RTS of a key next to a posted receive of another key");
    key = exact_key();
    other = key ^ 64'h1;
    send_rcv(make_rcv(key, 1));
    wait_quiet(400, "post");
    send_rts(make_rts(other));
    wait_quiet(400, "other key stored");
    send_rts(make_rts(key));
    send_rcv(make_rcv(other, 2), cycle + 40);
    wait_quiet(400, "both matched");

    note("complete the gets so far");
    foreach (get_log[k]) if (get_log[k].beat.kind == TYPE_GET) send_cpl(make_cpl(get_log[k].beat.index, get_log[k].beat.generation, model.session, 0, 1));
    wait_quiet(2000, "completions");

    note("wildcards in the table: any_source, any_tag, both");
    for (int mode = 1; mode < 4; mode++) begin
      ctx = wild_context();
      key = {ctx, 20'($urandom), 32'($urandom)};
      send_rcv(make_rcv(key, 3, mode[0], mode[1]));
      wait_quiet(400, "wildcard post");
      other = key;
      if (mode[0]) other[51:32] = $urandom;
      if (mode[1]) other[31:0] = $urandom;
      // Store the other RTS in the exact space, since in a wildcard context it would make a later
      // wildcard receive of that context search the unexpected store
      send_rts(make_rts({ctx ^ 12'h020, other[51:0]}));
      wait_quiet(400, "other context stored");
      send_rts(make_rts(other));
      wait_quiet(400, "wildcard match");
    end

    note("posting order between exact and wildcard receives");
    ctx = wild_context();
    key = {ctx, 20'h12345, 32'h0000_0077};
    r1 = make_rcv(key, 4);
    w = make_rcv(key, 5, 0, 1);
    r2 = make_rcv(key, 6);
    send_rcv(r1);
    send_rcv(w);
    send_rcv(r2);
    wait_quiet(400, "post three");
    from = get_log.size();
    for (int k = 0; k < 3; k++) send_rts(make_rts(key));
    wait_quiet(400, "take three");
    foreach (get_log[k]) if (k >= from && get_log[k].beat.rcv_handle != (k == from ? r1.handle : (k == from + 1 ? w.handle : r2.handle)))
      fail("receives not taken in posting order");

    note("wildcard search of stored RTS");
    ctx = {6'($urandom), 1'b0, 5'($urandom)};
    s1 = make_rts({ctx, 20'h00001, 32'h0000_0007});
    s2 = make_rts({ctx, 20'h00002, 32'h0000_0007});
    send_rts(s1);
    send_rts(s2);
    send_rts(make_rts({ctx, 20'h00001, 32'h0000_0008}));
    wait_quiet(400, "store for search");
    w = make_rcv({ctx, 20'h00009, 32'h0000_0007}, 7, 1, 0);
    s3 = make_rts({ctx, 20'h00003, 32'h0000_0007});
    from = get_log.size();
    send_rcv(w);
    send_rts(s3, cycle + 12);
    wait_quiet(2000, "search");
    if (find_get(s1.handle) < 0 || get_log[find_get(s1.handle)].beat.rcv_handle != w.handle) fail("wildcard search did not take the oldest stored RTS");
    send_rcv(make_rcv({ctx, 20'h00003, 32'h0000_0007}, 8));
    send_rcv(make_rcv({ctx, 20'h00000, 32'h0000_0000}, 9, 1, 1), cycle + 30);
    wait_quiet(2000, "search both");
    reg_check(ADDR_STATUS, 32'h0000_0008, 32'h0, "search idle");

    note("complete the gets so far");
    foreach (get_log[k]) if (get_log[k].beat.kind == TYPE_GET && model.pg[get_log[k].beat.index].armed && model.pg[get_log[k].beat.index].generation == get_log[k].beat.generation)
      send_cpl(make_cpl(get_log[k].beat.index, get_log[k].beat.generation, model.session, 0, 1));
    wait_quiet(2000, "completions");

    note("random traffic with gaps and backpressure on get and trg");
    cpl_error_pct = 3;
    run_traffic(2500, 30, 50);
    note("random traffic at full rate");
    run_traffic(1500, 0, 100);
    cpl_error_pct = 0;
    for (int c = 0; c < 16; c += 5) counter_check(c, "traffic counter");
  endtask

  // Full tables, return mode, rejects and blocked counts
  task automatic test_tables();
    logic [63:0] key;
    logic [63:0] other;
    logic [63:0] keys [8];
    rcv_t held [$];
    rcv_t last_rcv;
    rcv_t l_rcv;
    rts_t a [4];
    rts_t s;
    int from;
    int count;
    int buckets [int];
    logic [1:0] kinds [$];
    logic [15:0] handles [$];

    open_session();
    reg_write(ADDR_IRQ_ENABLE, 32'h3f);

    note("receives of one key fill the ways and the wildcard table, then return mode");
    key = exact_key();
    count = 4 + cam_size + 1;
    for (int k = 0; k < count; k++) begin
      rcv_t r = make_rcv(key, 30);
      held.push_back(r);
      send_rcv(r);
    end
    last_rcv = held[count - 1];
    l_rcv = make_rcv(exact_key(), 31);
    send_rcv(l_rcv);
    wait_quiet(1000, "fill");
    if (!model.return_mode) fail("model did not enter return mode");
    reg_check(ADDR_STATUS, 32'h0000_0004, 32'h4, "return mode");
    reg_check(ADDR_RETURN, 32'hffff_ffff, {16'd2, last_rcv.handle}, "RETURN after two returned receives");
    check_irq(6'h04, "receive returned");
    wait_cycles(8);
    if (!cfg_irq) fail("cfg_irq low with the receive-returned interrupt enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    check_irq(6'h04, "write of zero keeps the bit");
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    reg_check(ADDR_IRQ_STATUS, 32'h4, 32'h0, "RW1C");
    wait_cycles(8);
    if (cfg_irq) fail("cfg_irq high after the interrupt was cleared");
    reg_write(ADDR_RETURN_ACK, 32'h1);
    reg_check(ADDR_RETURN, 32'hffff_ffff, 32'h0, "RETURN after the acknowledge");
    reg_check(ADDR_STATUS, 32'h0000_0004, 32'h0, "return mode ended");

    note("free one receive, then repost the returned ones in order");
    send_rts(make_rts(key));
    wait_quiet(400, "take oldest");
    send_rcv(last_rcv);
    send_rcv(l_rcv);
    wait_quiet(400, "repost");
    if (model.return_mode) fail("reposted receives returned again");
    from = get_log.size();
    for (int k = 1; k < count; k++) send_rts(make_rts(key));
    send_rts(make_rts(l_rcv.key));
    wait_quiet(1000, "take all");
    for (int k = 1; k < count; k++)
      if (get_log[from + k - 1].beat.rcv_handle != held[k].handle) fail($sformatf("receive %0d of the key taken out of posting order", k));

    note("resent RTS of one key stay in order");
    key = exact_key();
    for (int k = 0; k < 4; k++) a[k] = make_rts(key, 0, k < 3);
    from = get_log.size();
    send_rts(a[0]);
    send_rts(a[1]);
    wait_quiet(400, "two stored");
    send_rts(a[2]);
    wait_quiet(400, "third rejected");
    send_rts(a[3]);
    wait_quiet(400, "fourth rejected");
    reg_check(ADDR_BLOCKED, 32'h7ff, 32'd2, "two blocked");
    s = a[2];
    s.retry = 1;
    s.first = 1;
    send_rts(s);
    wait_quiet(400, "resend with full ways");
    s = a[3];
    s.retry = 1;
    s.first = 0;
    send_rts(s);
    wait_quiet(400, "retry without first while blocked");
    reg_check(ADDR_BLOCKED, 32'h7ff, 32'd2, "retries do not count");
    send_rcv(make_rcv(key, 32));
    wait_quiet(400, "take first");
    s = a[2];
    s.retry = 1;
    s.first = 1;
    send_rts(s);
    wait_quiet(400, "third accepted");
    reg_check(ADDR_BLOCKED, 32'h7ff, 32'd1, "one blocked");
    s = a[3];
    s.retry = 1;
    s.first = 1;
    send_rts(s);
    wait_quiet(400, "fourth again rejected");
    send_rcv(make_rcv(key, 32));
    wait_quiet(400, "take second");
    send_rts(s);
    wait_quiet(400, "fourth accepted");
    reg_check(ADDR_BLOCKED, 32'h7ff, 32'd0, "none blocked");
    send_rcv(make_rcv(key, 32));
    send_rcv(make_rcv(key, 32));
    wait_quiet(400, "take last two");
    kinds = '{TYPE_ACCEPT, TYPE_ACCEPT, TYPE_REJECT, TYPE_REJECT, TYPE_REJECT, TYPE_REJECT, TYPE_GET, TYPE_ACCEPT, TYPE_REJECT, TYPE_GET, TYPE_ACCEPT, TYPE_GET, TYPE_GET};
    handles = '{a[0].handle, a[1].handle, a[2].handle, a[3].handle, a[2].handle, a[3].handle, a[0].handle, a[2].handle, a[3].handle,
                a[1].handle, a[3].handle, a[2].handle, a[3].handle};
    expect_log(from, kinds, handles, "resend order");

    note("eight blocked keys, then a first RTS of another key matches at once");
    for (int k = 0; k < 8; k++) begin
      do keys[k] = exact_key(); while (buckets.exists(bucket_of(keys[k])));
      buckets[bucket_of(keys[k])] = 1;
      for (int n = 0; n < 3; n++) send_rts(make_rts(keys[k], 0, n < 2));
    end
    wait_quiet(1000, "eight blocked");
    reg_check(ADDR_BLOCKED, 32'h7ff, 32'd8, "eight blocked");
    do other = exact_key(); while (bucket_of(other) != bucket_of(keys[3]));
    send_rcv(make_rcv(other, 33));
    wait_quiet(400, "post");
    from = get_log.size();
    s = make_rts(other, 0, 1);
    send_rts(s);
    wait_quiet(400, "first RTS in a blocked bucket");
    expect_log(from, '{TYPE_GET}, '{s.handle}, "first RTS of an unblocked key");
    do other = exact_key(); while (bucket_of(other) != bucket_of(keys[5]) || other == keys[5]);
    send_rcv(make_rcv(other, 33));
    wait_quiet(400, "post");
    s = make_rts(other, 0, 0);
    from = get_log.size();
    send_rts(s);
    wait_quiet(400, "RTS without first in a blocked bucket");
    reg_check(ADDR_BLOCKED, 32'h7ff, 32'd9, "bucket count grows");
    s.retry = 1;
    s.first = 1;
    send_rts(s);
    wait_quiet(400, "resend");
    expect_log(from, '{TYPE_REJECT, TYPE_GET}, '{s.handle, s.handle}, "blocked key resend");
    do other = exact_key(); while (buckets.exists(bucket_of(other)));
    send_rcv(make_rcv(other, 33));
    wait_quiet(400, "post");
    s = make_rts(other, 0, 0);
    from = get_log.size();
    send_rts(s);
    wait_quiet(400, "RTS in an unblocked bucket");
    expect_log(from, '{TYPE_GET}, '{s.handle}, "unblocked bucket");

    note("unblock the eight keys");
    for (int k = 0; k < 8; k++) begin
      send_rcv(make_rcv(keys[k], 34));
      wait_quiet(400, "take");
    end
    for (int k = 0; k < 8; k++) begin
      int at = -1;
      for (int j = get_log.size() - 1; j >= 0; j--)
        if (get_log[j].beat.kind == TYPE_REJECT && get_log[j].beat.address == keys[k]) begin
          at = j;
          break;
        end
      if (at < 0) fail("rejected RTS not found");
      s = '0;
      s.key = keys[k];
      s.handle = get_log[at].beat.rts_handle;
      s.initiator = get_log[at].beat.initiator;
      s.address = rand64();
      s.retry = 1;
      s.first = 1;
      send_rts(s);
      wait_quiet(400, "resend");
      send_rcv(make_rcv(keys[k], 34));
      send_rcv(make_rcv(keys[k], 34));
      wait_quiet(400, "take two");
    end
    reg_check(ADDR_BLOCKED, 32'h7ff, 32'd0, "all unblocked");

    note("complete the gets so far");
    foreach (get_log[k]) if (get_log[k].beat.kind == TYPE_GET && model.pg[get_log[k].beat.index].armed && model.pg[get_log[k].beat.index].generation == get_log[k].beat.generation)
      send_cpl(make_cpl(get_log[k].beat.index, get_log[k].beat.generation, model.session, 0, 1));
    wait_quiet(3000, "completions");

    model_cases_tables();
    queue_visibility();
    fill_tables();
    occupancy_buckets();
    search_hold();

    note("blocked count saturates at 1023");
    key = exact_key();
    for (int n = 0; n < 3; n++) send_rts(make_rts(key, 0, n < 2));
    wait_quiet(400, "block");
    for (int n = 0; n < 1024; n++) send_rts(make_rts(key, 0, 0));
    wait_quiet(4000, "saturate");
    reg_check(ADDR_BLOCKED, 32'h7ff, 32'd1023, "saturated count");
    reg_check(ADDR_STATUS, 32'h20, 32'h20, "blocked_overflow");
    check_irq(6'h10, "blocked overflow");

    note("sum of the blocked counts saturates at 2047");
    do other = exact_key(); while (bucket_of(other) == bucket_of(key));
    for (int n = 0; n < 3; n++) send_rts(make_rts(other, 0, n < 2));
    wait_quiet(400, "block another bucket");
    for (int n = 0; n < 1023; n++) send_rts(make_rts(other, 0, 0));
    wait_quiet(4000, "saturate another bucket");
    reg_check(ADDR_BLOCKED, 32'h7ff, 32'd2046, "two saturated counts");
    do keys[0] = exact_key(); while (bucket_of(keys[0]) == bucket_of(key) || bucket_of(keys[0]) == bucket_of(other));
    for (int n = 0; n < 4; n++) send_rts(make_rts(keys[0], 0, n < 2));
    wait_quiet(400, "third bucket");
    reg_check(ADDR_BLOCKED, 32'h7ff, 32'd2047, "sum saturated");
  endtask

  // Hold a bucket at a count of two with B0 and B1 rejected. Their resends are rejected again and
  // change nothing, but each reads the PR banks, so a stream of them keeps the PR queue from draining.
  logic [63:0] hold_a;
  logic [63:0] hold_b;
  rts_t        hold_rts [2];
  rts_t        hold_stored [2];
  int          hold_next = 0;

  task automatic hold_start();
    hold_a = exact_key();
    hold_b = twin_key(hold_a);
    hold_stored[0] = make_rts(hold_a);
    hold_stored[1] = make_rts(hold_a, 0, 0);
    hold_rts[0] = make_rts(hold_b, 0, 1);
    hold_rts[1] = make_rts(hold_b, 0, 0);
    send_rts(hold_stored[0]);
    send_rts(hold_stored[1]);
    wait_quiet(400, "hold: A0 and A1 stored");
    send_rts(hold_rts[0]);
    send_rts(hold_rts[1]);
    wait_quiet(400, "hold: B0 and B1 rejected");
    expect_blocked(hold_b, 2, "hold bucket");
    hold_rts[0].retry = 1;
    hold_rts[1].retry = 1;
  endtask

  function automatic rts_t hold_resend();
    rts_t r = hold_rts[hold_next];
    hold_next ^= 1;
    return r;
  endfunction

  task automatic hold_end();
    send_rcv(make_rcv(hold_a, 104));
    send_rcv(make_rcv(hold_a, 104));
    wait_quiet(400, "hold: A taken");
    send_rts(hold_rts[0]);
    wait_quiet(400, "hold: B0 accepted");
    hold_rts[1].first = 1;
    send_rts(hold_rts[1]);
    wait_quiet(400, "hold: B1 accepted");
    send_rcv(make_rcv(hold_b, 104));
    send_rcv(make_rcv(hold_b, 104));
    wait_quiet(400, "hold: B taken");
    expect_blocked(hold_b, 0, "hold bucket released");
    complete_all("hold completions");
  endtask

  // Look up a receive whose insert waits in the PR queue
  task automatic queue_posted(int bank, int slot);
    logic [63:0] key;
    logic [63:0] filler;
    rcv_t r;
    rts_t s;
    rts_t cleanup [$];
    int from;

    // Occupy the lower banks at the key's indices, each with the last of c + 1 receives of its own key
    key = exact_key();
    for (int c = 0; c < bank; c++) begin
      filler = key_at_pr(c, pr_index(key, c), exact_key());
      for (int n = 0; n <= c; n++) begin
        send_rcv(make_rcv(filler, 105));
        cleanup.push_back(make_rts(filler));
      end
    end
    wait_quiet(400, "queue: lower banks");
    for (int c = 0; c < 4; c++)
      if (model.pr[c][pr_index(key, c)].valid != (c < bank)) fail($sformatf("queue: bank %0d set-up for PR%0d failed", c, bank));

    // Rotate the queue to the slot
    while (model.pr_inserts % 4 != slot) begin
      logic [63:0] spare = exact_key();
      send_rcv(make_rcv(spare, 105));
      cleanup.push_back(make_rts(spare));
      wait_quiet(400, "queue: rotate");
    end

    r = make_rcv(key, 105);
    s = make_rts(key);
    from = get_log.size();
    send_rcv(r);
    for (int k = 0; k < 12; k++) send_rts(hold_resend());
    send_rts(s);
    for (int k = 0; k < 4; k++) send_rts(hold_resend());
    wait_quiet(600, "queue: lookup");
    if (rts_fire_cycle[s.handle] - rcv_fire_cycle[r.handle] < 9) fail("queue: RTS not 9 cycles behind the receive");
    expect_pair(s, r, $sformatf("receive in the PR%0d queue at slot %0d", bank, slot));
    foreach (cleanup[k]) send_rts(cleanup[k]);
    complete_all("queue: cleanup");
  endtask

  // Look up an RTS whose insert waits in the UK queue, held there by a stream of receives
  task automatic queue_unexpected(int bank, int slot);
    logic [63:0] key;
    rcv_t r;
    rts_t s;
    rcv_t cleanup [$];
    rts_t cleanup_rts [$];
    int from;

    key = exact_key();
    if (bank == 1) begin
      logic [63:0] filler = key_at_uk(0, uk_index(key, 0), exact_key());
      send_rts(make_rts(filler));
      cleanup.push_back(make_rcv(filler, 106));
    end
    wait_quiet(400, "queue: lower bank");
    for (int u = 0; u < 2; u++)
      if (model.uk[u][uk_index(key, u)].valid != (u < bank)) fail($sformatf("queue: bank %0d set-up for UK%0d failed", u, bank));
    while (model.uk_inserts % 4 != slot) begin
      logic [63:0] spare = exact_key();
      send_rts(make_rts(spare));
      cleanup.push_back(make_rcv(spare, 106));
      wait_quiet(400, "queue: rotate");
    end

    s = make_rts(key);
    r = make_rcv(key, 106);
    from = get_log.size();
    send_rts(s);
    for (int k = 0; k < 17; k++) begin
      rcv_t other = make_rcv(exact_key(), 106);
      if (k == 12) send_rcv(r);
      else begin
        send_rcv(other);
        cleanup_rts.push_back(make_rts(other.key));
      end
    end
    wait_quiet(600, "queue: lookup");
    if (rcv_fire_cycle[r.handle] - rts_fire_cycle[s.handle] < 9) fail("queue: receive not 9 cycles behind the RTS");
    expect_pair(s, r, $sformatf("RTS in the UK%0d queue at slot %0d", bank, slot));
    foreach (cleanup[k]) send_rcv(cleanup[k]);
    foreach (cleanup_rts[k]) send_rts(cleanup_rts[k]);
    complete_all("queue: cleanup");
  endtask

  task automatic queue_visibility();
    note("inserts seen in the write queues, at each PR and UK bank and queue slot");
    hold_start();
    for (int bank = 0; bank < 4; bank++)
      for (int slot = 0; slot < 4; slot++) queue_posted(bank, slot);
    hold_end();
    for (int bank = 0; bank < 2; bank++)
      for (int slot = 0; slot < 4; slot++) queue_unexpected(bank, slot);
  endtask

  // Fill every table entry
  task automatic fill_tables();
    rcv_t posted [$];
    rts_t stored [$];
    rcv_t extra;
    rts_t refused;
    int resp;

    if (model.pr_used() != 0 || model.cam_used() != 0 || model.uk_used() != 0) fail("fill: tables not empty");
    note("every posted-receive entry, bank by bank");
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 256; i++) begin
        rcv_t r = make_rcv(key_at_pr(b, 8'(i), exact_key()), 8'(i));
        posted.push_back(r);
        send_rcv(r);
      end
    wait_quiet(3000, "fill PR");
    if (model.pr_used() != 1024) fail($sformatf("fill: model holds %0d posted receives", model.pr_used()));
    note("wildcard table filled with exact receives, then a wildcard returned");
    for (int e = 0; e < cam_size; e++) begin
      rcv_t r = make_rcv(exact_key(), 107);
      posted.push_back(r);
      send_rcv(r);
    end
    extra = make_rcv({wild_context(), 20'($urandom), 32'($urandom)}, 107, 0, 1);
    send_rcv(extra);
    wait_quiet(400, "fill CAM");
    reg_check(ADDR_RETURN, 32'hffff_ffff, {16'd1, extra.handle}, "one receive returned with every table full");
    reg_write(ADDR_RETURN_ACK, 32'h1);
    send_rcv(extra);
    wait_quiet(400, "repost while full");
    reg_check(ADDR_RETURN, 32'hffff_ffff, {16'd1, extra.handle}, "reposted receive returned again");
    reg_write(ADDR_RETURN_ACK, 32'h1);

    note("an RTS for every posted receive");
    auto_cpl = 1;
    cpl_segments = 1;
    foreach (posted[k]) send_rts(make_rts(posted[k].key));
    drain_completions();
    if (model.pr_used() != 0 || model.cam_used() != 0) fail("fill: posted receives left");
    send_rcv(extra);
    wait_quiet(400, "repost into empty tables");
    send_rts(make_rts(extra.key));
    drain_completions();

    note("every unexpected entry, bank by bank, then a reject");
    for (int u = 0; u < 2; u++)
      for (int i = 0; i < 256; i++) begin
        rts_t r = make_rts(key_at_uk(u, 8'(i), exact_key()));
        stored.push_back(r);
        send_rts(r);
      end
    wait_quiet(2000, "fill UK");
    if (model.uk_used() != 512) fail($sformatf("fill: model holds %0d unexpected RTS", model.uk_used()));
    refused = make_rts(exact_key());
    send_rts(refused);
    wait_quiet(400, "UK full");
    if (find_beat(TYPE_REJECT, refused.handle) < 0) fail("fill: RTS not rejected with the store full");
    expect_blocked(refused.key, 1, "reject with the store full");
    foreach (stored[k]) send_rcv(make_rcv(stored[k].key, 108));
    drain_completions();
    refused.retry = 1;
    send_rts(refused);
    wait_quiet(400, "resend");
    expect_blocked(refused.key, 0, "resend accepted");
    send_rcv(make_rcv(refused.key, 108));
    drain_completions();
    cpl_segments = 0;
    auto_cpl = 0;
  endtask

  // Check the occupancy of each context bucket. Five RTS are stored and taken, and a wildcard must
  // then skip the search. Only every ninth bucket and bucket 61 also have a wildcard take one of the
  // five by searching. The skip is timed by three exact receives right behind the wildcard, because
  // the ingress skid buffer takes two of them while M1 holds the first. With the count at zero M1
  // takes the first once the wildcard has left M4, and the third is taken six cycles after the
  // wildcard. Any search would add at least eight cycles.
  localparam int SKIP_HOLD = 6;

  task automatic occupancy_buckets();
    if (model.uk_used() != 0) fail("occupancy: unexpected store not empty");
    note("occupancy of every context bucket, search in every ninth and in 61, skip once emptied");
    auto_cpl = 1;
    cpl_segments = 1;
    for (int c = 0; c < 64; c++) begin
      logic [11:0] context_id = {6'($urandom), 6'(c)};
      bit search = c % 9 == 0 || c == 61;
      rts_t s [5];
      rcv_t w;
      rcv_t empty;
      rcv_t behind [3];
      longint start;
      longint held;
      for (int k = 0; k < 5; k++) begin
        s[k] = make_rts({context_id, 20'($urandom), 32'($urandom)});
        send_rts(s[k]);
      end
      w = make_rcv({context_id, 20'($urandom), s[2].key[31:0]}, 109, 1, 0);
      if (search) send_rcv(w, cycle + 16);
      for (int k = 0; k < 5; k++) if (k != 2 || !search) send_rcv(make_rcv(s[k].key, 109), cycle + 16);
      empty = make_rcv({context_id, 20'($urandom), 32'($urandom)}, 109, 0, 1);
      send_rcv(empty);
      foreach (behind[k]) begin
        behind[k] = make_rcv(exact_key(), 109);
        send_rcv(behind[k]);
      end
      start = cycle;
      while (!rcv_fire_cycle.exists(behind[2].handle)) begin
        @(posedge core_clk);
        if (cycle - start > 2000) fail($sformatf("occupancy bucket %0d: receives not taken", c));
      end
      held = rcv_fire_cycle[behind[2].handle] - rcv_fire_cycle[empty.handle];
      if (held > SKIP_HOLD)
        fail($sformatf("occupancy bucket %0d: third receive behind the wildcard taken %0d cycles after it, so the emptied bucket was searched", c, held));
      if (search) expect_pair(s[2], w, $sformatf("search in bucket %0d", c));
      send_rts(make_rts({context_id, empty.key[51:32], 32'($urandom)}));
      foreach (behind[k]) send_rts(make_rts(behind[k].key));
      wait_quiet(400, "occupancy: wildcard taken");
    end
    drain_completions();
    cpl_segments = 0;
    auto_cpl = 0;
  endtask

  // A wildcard receive that matches no stored RTS holds the receive stream while it searches. The
  // search reads the live entries, so the hold grows with the number stored. The interface bounds it
  // by N + 13 cycles, and the fourth exact receive follows the first by three more.
  localparam int SEARCH_MARGIN = 16;

  task automatic search_hold();
    logic [11:0] context_id = wild_context();
    int sizes [3] = '{1, 16, 193};
    int held [3];
    bit taken [2][256];
    rts_t stored [$];
    rcv_t wild [3];
    rcv_t exact [$];
    bit over = 0;

    note("receive stream held by a wildcard search with 1, 16 and 193 RTS stored");
    if (model.uk_used() != 0 || model.cam_used() != 0) fail("search hold: tables not empty");
    foreach (taken[u, i]) taken[u][i] = 0;
    foreach (sizes[n]) begin
      rcv_t e [4];

      // Store up to the next size, the first RTS in the wildcard's context and the rest elsewhere
      while (stored.size() < sizes[n]) begin
        logic [63:0] key = stored.size() == 0 ? {context_id, 20'($urandom), 32'($urandom)} : exact_key();
        int i0 = uk_index(key, 0);
        int i1 = uk_index(key, 1);
        if (!taken[0][i0]) taken[0][i0] = 1;
        else if (!taken[1][i1]) taken[1][i1] = 1;
        else continue;
        stored.push_back(make_rts(key));
        send_rts(stored[$]);
      end
      wait_quiet(1000, "search hold: store");
      if (model.uk_used() != sizes[n]) fail($sformatf("search hold: model holds %0d RTS, expected %0d", model.uk_used(), sizes[n]));

      // Send a wildcard that matches none of them, then four exact receives
      wild[n] = make_rcv({context_id, 20'($urandom), ~stored[0].key[31:0] ^ 32'(n)}, 110, 1, 0);
      send_rcv(wild[n]);
      foreach (e[k]) begin
        e[k] = make_rcv(exact_key(), 110);
        exact.push_back(e[k]);
        send_rcv(e[k]);
      end
      wait_quiet(2000, "search hold: search");
      held[n] = rcv_fire_cycle[e[3].handle] - rcv_fire_cycle[wild[n].handle];
      note($sformatf("search hold: %0d stored RTS, fourth exact receive taken %0d cycles after the wildcard, bound %0d",
                     sizes[n], held[n], sizes[n] + SEARCH_MARGIN));
      if (held[n] > sizes[n] + SEARCH_MARGIN) over = 1;
    end
    if (over)
      fail($sformatf("search hold: receive stream held %0d, %0d and %0d cycles with %0d, %0d and %0d RTS stored, bound N + %0d",
                     held[0], held[1], held[2], sizes[0], sizes[1], sizes[2], SEARCH_MARGIN));

    // Take the wildcards, the exact receives and the stored RTS
    auto_cpl = 1;
    cpl_segments = 1;
    foreach (wild[n]) send_rts(make_rts({context_id, 20'($urandom), wild[n].key[31:0]}));
    foreach (exact[k]) send_rts(make_rts(exact[k].key));
    foreach (stored[k]) send_rcv(make_rcv(stored[k].key, 110));
    drain_completions();
    cpl_segments = 0;
    auto_cpl = 0;
    if (model.uk_used() != 0 || model.cam_used() != 0) fail("search hold: entries left");
  endtask

  // Model counterexamples
  task automatic model_case_reject_order();
    logic [63:0] a = exact_key();
    logic [63:0] b = twin_key(a);
    rts_t a0 = make_rts(a);
    rts_t a1 = make_rts(a, 0, 0);
    rts_t b0 = make_rts(b, 0, 1);
    rts_t b1 = make_rts(b, 0, 0);
    rcv_t r0 = make_rcv(b, 110);
    rcv_t r1 = make_rcv(b, 110);
    int from = get_log.size();
    note("model case 2: overtaking after a reject");
    send_rts(a0);
    send_rts(a1);
    wait_quiet(400, "case 2: A stored");
    send_rts(b0);
    send_rts(b1);
    wait_quiet(400, "case 2: B rejected");
    expect_blocked(b, 2, "case 2: B0 and B1 rejected");
    send_rcv(make_rcv(a, 110));
    send_rcv(make_rcv(a, 110));
    wait_quiet(400, "case 2: A taken");
    b0.retry = 1;
    send_rts(b0);
    wait_quiet(400, "case 2: B0 resent");
    expect_blocked(b, 1, "case 2: B0 accepted");
    b1.retry = 1;
    b1.first = 1;
    send_rts(b1);
    wait_quiet(400, "case 2: B1 resent");
    expect_blocked(b, 0, "case 2: B1 accepted");
    send_rcv(r0);
    send_rcv(r1);
    wait_quiet(400, "case 2: B taken");
    expect_log(from, '{TYPE_ACCEPT, TYPE_ACCEPT, TYPE_REJECT, TYPE_REJECT, TYPE_GET, TYPE_GET, TYPE_ACCEPT, TYPE_ACCEPT, TYPE_GET, TYPE_GET},
               '{a0.handle, a1.handle, b0.handle, b1.handle, a0.handle, a1.handle, b0.handle, b1.handle, b0.handle, b1.handle}, "case 2");
    expect_pair(b0, r0, "case 2");
    expect_pair(b1, r1, "case 2");
  endtask

  task automatic model_case_retry_behind();
    logic [63:0] a = exact_key();
    logic [63:0] b = twin_key(a);
    rts_t a0 = make_rts(a);
    rts_t a1 = make_rts(a, 0, 0);
    rts_t b0 = make_rts(b, 0, 1);
    rts_t b1 = make_rts(b, 0, 0);
    rcv_t r0 = make_rcv(b, 111);
    int from;
    note("model case 3: a retried RTS does not pass an older rejected one");
    send_rts(a0);
    send_rts(a1);
    wait_quiet(400, "case 3: A stored");
    send_rts(b0);
    send_rts(b1);
    wait_quiet(400, "case 3: B rejected");
    send_rcv(make_rcv(a, 111));
    wait_quiet(400, "case 3: one way free");
    b0.retry = 1;
    b1.retry = 1;
    from = get_log.size();
    send_rts(b0);
    send_rts(b1);
    wait_quiet(400, "case 3: both resent");
    expect_log(from, '{TYPE_ACCEPT, TYPE_REJECT}, '{b0.handle, b1.handle}, "case 3: resends");
    expect_blocked(b, 1, "case 3: retried B1 not counted");
    b1.first = 1;
    send_rts(b1);
    wait_quiet(400, "case 3: B1 with first");
    send_rcv(r0);
    wait_quiet(400, "case 3: receive for B");
    expect_pair(b0, r0, "case 3");
    send_rts(b1);
    wait_quiet(400, "case 3: B1 accepted");
    expect_blocked(b, 0, "case 3: bucket released");
    send_rcv(make_rcv(a, 111));
    send_rcv(make_rcv(b, 111));
    wait_quiet(400, "case 3: cleanup");
  endtask

  task automatic model_case_first_passes();
    logic [63:0] a = exact_key();
    logic [63:0] b = twin_key(a);
    rts_t a0 = make_rts(a);
    rts_t a1 = make_rts(a, 0, 0);
    rts_t b0 = make_rts(b, 0, 1);
    rts_t b1 = make_rts(b, 0, 0);
    rts_t b2;
    int from;
    note("model case 4: the oldest RTS of a key passes a count raised by another key");
    send_rts(a0);
    send_rts(a1);
    wait_quiet(400, "case 4: A stored");
    send_rts(b0);
    wait_quiet(400, "case 4: B0 rejected");
    send_rts(b1);
    wait_quiet(400, "case 4: B1 rejected");
    expect_blocked(b, 2, "case 4: two rejected");
    send_rcv(make_rcv(a, 112));
    send_rcv(make_rcv(a, 112));
    wait_quiet(400, "case 4: A taken");
    b0.retry = 1;
    from = get_log.size();
    send_rts(b0);
    wait_quiet(400, "case 4: B0 resent");
    expect_log(from, '{TYPE_ACCEPT}, '{b0.handle}, "case 4: B0 searched with the count at two");
    b2 = make_rts(b, 0, 0);
    send_rts(b2);
    wait_quiet(400, "case 4: B2 while B1 waits");
    if (find_beat(TYPE_REJECT, b2.handle) < 0) fail("case 4: B2 without first not rejected");
    b1.retry = 1;
    b1.first = 1;
    send_rts(b1);
    wait_quiet(400, "case 4: B1 resent");
    b2.retry = 1;
    b2.first = 1;
    send_rts(b2);
    wait_quiet(400, "case 4: B2 resent with the ways full");
    send_rcv(make_rcv(b, 112));
    wait_quiet(400, "case 4: B0 taken");
    send_rts(b2);
    wait_quiet(400, "case 4: B2 accepted");
    expect_blocked(b, 0, "case 4: bucket released");
    send_rcv(make_rcv(b, 112));
    send_rcv(make_rcv(b, 112));
    wait_quiet(400, "case 4: cleanup");
  endtask

  task automatic model_case_first_after_answer();
    logic [63:0] a = exact_key();
    logic [63:0] b = twin_key(a);
    rts_t a0 = make_rts(a, 0, 1);
    rts_t a1 = make_rts(a, 0, 0);
    rcv_t r0 = make_rcv(a, 113);
    rcv_t r1 = make_rcv(a, 113);
    note("model case 5: first is set only after GET or ACCEPT");
    send_rts(make_rts(b));
    send_rts(make_rts(b, 0, 0));
    wait_quiet(400, "case 5: B stored");
    send_rts(a0);
    send_rts(a1);
    wait_quiet(400, "case 5: A rejected");
    if (find_beat(TYPE_REJECT, a0.handle) < 0 || find_beat(TYPE_REJECT, a1.handle) < 0) fail("case 5: A0 and A1 not rejected");
    expect_blocked(a, 2, "case 5: two rejected");
    send_rcv(r0);
    wait_quiet(400, "case 5: receive for A");
    a0.retry = 1;
    send_rts(a0);
    wait_quiet(400, "case 5: A0 resent");
    expect_pair(a0, r0, "case 5");
    send_rcv(r1);
    wait_quiet(400, "case 5: next receive for A");
    a1.retry = 1;
    a1.first = 1;
    send_rts(a1);
    wait_quiet(400, "case 5: A1 resent");
    expect_pair(a1, r1, "case 5");
    expect_blocked(a, 0, "case 5: bucket released");
    send_rcv(make_rcv(b, 113));
    send_rcv(make_rcv(b, 113));
    wait_quiet(400, "case 5: cleanup");
  endtask

  task automatic model_case_walk_hold();
    logic [11:0] context_id = wild_context();
    rts_t b0 = make_rts({context_id, 20'h0000b, 32'($urandom)});
    rts_t a0 = make_rts({context_id, 20'h0000a, 32'($urandom)});
    rcv_t w = make_rcv({context_id, 20'h0000a, 32'h0}, 114, 0, 1);
    note("model case 6: an RTS waits on a walking wildcard");
    send_rts(b0);
    wait_quiet(400, "case 6: B0 stored");
    send_rcv(w);
    send_rts(a0, cycle + 16);
    wait_quiet(2000, "case 6: walk");
    if (find_beat(TYPE_ACCEPT, a0.handle) >= 0) fail("case 6: A0 stored beside the walking wildcard");
    expect_pair(a0, w, "case 6");
    send_rcv(make_rcv(b0.key, 114));
    wait_quiet(400, "case 6: cleanup");
  endtask

  task automatic model_case_full_table_wildcard();
    logic [11:0] fill_context = wild_context();
    logic [63:0] a = exact_key();
    rts_t a0 = make_rts(a);
    rts_t a1 = make_rts(a, 0, 0);
    rcv_t w = make_rcv({a[63:52], a[51:32] ^ 20'h1, 32'h0}, 115, 0, 1);
    rcv_t r = make_rcv(a, 115);
    rcv_t fill [$];
    note("model case 7: a wildcard without a table entry does not hold the receive stream");
    for (int e = 0; e < cam_size; e++) begin
      fill.push_back(make_rcv({fill_context, 20'h0000c, 32'h0}, 115, 0, 1));
      send_rcv(fill[e]);
    end
    send_rts(a0);
    send_rts(a1);
    wait_quiet(400, "case 7: table full, A stored");
    send_rcv(w);
    send_rcv(r);
    wait_quiet(2000, "case 7: both returned");
    wait_search_idle("case 7: search");
    if (!model.return_mode) fail("case 7: model not in return mode");
    reg_check(ADDR_RETURN, 32'hffff_ffff, {16'd2, w.handle}, "case 7: wildcard and exact receive returned");
    reg_write(ADDR_RETURN_ACK, 32'h1);
    send_rcv(r);
    wait_quiet(400, "case 7: exact receive reposted");
    expect_pair(a0, r, "case 7");
    foreach (fill[e]) send_rts(make_rts({fill_context, 20'h0000c, 32'($urandom)}));
    wait_quiet(400, "case 7: table emptied");
    send_rcv(w);
    wait_quiet(2000, "case 7: wildcard reposted");
    send_rts(make_rts({a[63:52], w.key[51:32], 32'($urandom)}));
    send_rcv(make_rcv(a, 115));
    wait_quiet(2000, "case 7: cleanup");
  endtask

  // End a search while the result path is full
  task automatic search_end_held();
    logic [11:0] context_id = wild_context();
    rts_t b0 = make_rts({context_id, 20'h0000b, 32'($urandom)});
    rcv_t w = make_rcv({context_id, 20'h0000a, 32'h0}, 118, 0, 1);
    rts_t held [$];
    note("search ends while get_tready holds the result path");
    send_rts(b0);
    send_rcv(w, cycle + 2);
    wait_cycles(60);
    get_ready_pct = 0;
    for (int k = 0; k < 30; k++) begin
      held.push_back(make_rts(exact_key()));
      send_rts(held[k]);
    end
    wait_cycles(700);
    get_ready_pct = 100;
    wait_search_idle("search end held");
    foreach (held[k]) send_rcv(make_rcv(held[k].key, 118));
    send_rts(make_rts({context_id, 20'h0000a, 32'($urandom)}));
    send_rcv(make_rcv(b0.key, 118));
    wait_quiet(1000, "search end held: cleanup");
  endtask

  task automatic model_cases_tables();
    model_case_reject_order();
    model_case_retry_behind();
    model_case_first_passes();
    model_case_first_after_answer();
    model_case_walk_hold();
    model_case_full_table_wildcard();
    search_end_held();
    complete_all("model cases");
  endtask

  // Check the pipeline cases of the models. A receive and an RTS of one key within 8 cycles may be
  // ordered either way, so each case checks the pairing and that neither is left behind.
  task automatic expect_pair_free(rts_t s, rcv_t r, int from, string what);
    int accepts = 0;
    int gets = 0;
    for (int k = from; k < get_log.size(); k++) begin
      get_t g = get_log[k].beat;
      if (g.rts_handle != s.handle) continue;
      if (g.kind == TYPE_ACCEPT) accepts++;
      else if (g.kind == TYPE_GET && g.rcv_handle == r.handle && g.address == s.address && g.initiator == s.initiator && !g.reissue) gets++;
      else fail($sformatf("%s: beat type %0d for RTS %h", what, g.kind, s.handle));
    end
    if (gets != 1 || accepts > 1) fail($sformatf("%s: %0d GET and %0d ACCEPT for RTS %h and receive %h", what, gets, accepts, s.handle, r.handle));
  endtask

  task automatic expect_empty_key(logic [63:0] key, string what);
    rts_t probe = make_rts(key);
    rcv_t taker = make_rcv(key, 116);
    int from = get_log.size();
    send_rts(probe, cycle + 12);
    wait_quiet(400, what);
    if (get_log.size() - from != 1 || get_log[from].beat.kind != TYPE_ACCEPT) fail($sformatf("%s: a receive of the key was left", what));
    send_rcv(taker, cycle + 12);
    wait_quiet(400, what);
    if (get_log.size() - from != 2 || get_log[from + 1].beat.kind != TYPE_GET || get_log[from + 1].beat.rcv_handle != taker.handle)
      fail($sformatf("%s: an RTS of the key was left", what));
  endtask

  task automatic complete_log(int from);
    for (int k = from; k < get_log.size(); k++)
      if (get_log[k].beat.kind == TYPE_GET) send_cpl(make_cpl(get_log[k].beat.index, get_log[k].beat.generation, session_number, 0, 1));
    wait_quiet(400, "complete");
  endtask

  task automatic model_cases_pipeline();
    logic [63:0] key;
    rcv_t r0;
    rcv_t r1;
    rts_t a0;
    rts_t a1;
    longint base;
    int from;

    note("model case 8: lookup after an insert that drained during the lookup's M3");
    key = exact_key();
    r0 = make_rcv(key, 116);
    a0 = make_rts(key);
    from = get_log.size();
    base = cycle + 6;
    send_rcv(r0, base);
    send_rts(a0, base + 2);
    wait_quiet(400, "case 8");
    expect_pair_free(a0, r0, from, "case 8");
    expect_empty_key(key, "case 8: nothing left");
    complete_log(from);

    note("model case 9: valid bit set in M5 seen by the next decision");
    key = exact_key();
    r0 = make_rcv(key, 116);
    r1 = make_rcv(key, 116);
    a0 = make_rts(key);
    a1 = make_rts(key);
    from = get_log.size();
    base = cycle + 6;
    send_rcv(r0, base);
    send_rcv(r1, base + 1);
    wait_quiet(400, "case 9: two posted");
    if (rcv_fire_cycle[r1.handle] - rcv_fire_cycle[r0.handle] != 1) fail("case 9: receives not in consecutive cycles");
    send_rts(a0);
    send_rts(a1);
    wait_quiet(400, "case 9");
    expect_log(from, '{TYPE_GET, TYPE_GET}, '{a0.handle, a1.handle}, "case 9");
    if (get_log[from].beat.rcv_handle != r0.handle || get_log[from + 1].beat.rcv_handle != r1.handle) fail("case 9: receives taken out of posting order");
    expect_empty_key(key, "case 9: nothing left");
    complete_log(from);

    note("model case 10: insert in M5 seen by the next decision");
    key = exact_key();
    r0 = make_rcv(key, 116);
    a0 = make_rts(key);
    from = get_log.size();
    base = cycle + 6;
    send_rcv(r0, base);
    send_rts(a0, base + 1);
    wait_quiet(400, "case 10");
    expect_pair_free(a0, r0, from, "case 10");
    expect_empty_key(key, "case 10: nothing left");
    complete_log(from);

    for (int stall = 0; stall < 2; stall++) begin
      note(stall ? "model case 12: drain while held in M4 by get_tready" : "model case 11: insert still in the write queue");
      key = exact_key();
      r0 = make_rcv(key, 116);
      a0 = make_rts(key);
      a1 = make_rts(key, 0, 0);
      from = get_log.size();
      base = cycle + 6;
      send_rcv(r0, base);
      send_rts(a0, base + 2);
      send_rts(a1, base + 3);
      if (stall) begin
        while (cycle < base + 7) @(posedge core_clk);
        get_ready_pct = 0;
        @(posedge core_clk);
        get_ready_pct = 100;
      end
      wait_quiet(400, "case 11");
      expect_pair_free(a0, r0, from, stall ? "case 12" : "case 11");
      if (find_beat(TYPE_ACCEPT, a1.handle, from) < 0 || find_get(a1.handle) >= from) fail("case 11: A1 not stored");
      r1 = make_rcv(key, 116);
      send_rcv(r1);
      wait_quiet(400, "case 11: take A1");
      expect_pair_free(a1, r1, from, "case 11: A1 taken");
      complete_log(from);
    end
  endtask

  // Same key on both streams at every distance
  task automatic test_race();
    int outcome [2][9];
    open_session();
    model_check = 0;
    for (int order = 0; order < 2; order++) begin
      for (int d = 0; d <= 8; d++) begin
        logic [63:0] key = exact_key();
        rcv_t r = make_rcv(key, 40);
        rts_t s = make_rts(key);
        rts_t s2;
        rcv_t r2;
        longint base = cycle + 6;
        int from = get_log.size();
        int at;
        get_t g;
        if (order == 0) begin
          send_rcv(r, base);
          send_rts(s, base + d);
        end else begin
          send_rts(s, base);
          send_rcv(r, base + d);
        end
        wait_quiet(600, "race");
        if (get_log.size() - from == 1) begin
          outcome[order][d] = 1;
        end else if (get_log.size() - from == 2 && get_log[from].beat.kind == TYPE_ACCEPT && get_log[from].beat.rts_handle == s.handle) begin
          outcome[order][d] = 2;
        end else begin
          fail($sformatf("race order %0d distance %0d: %0d get beats", order, d, get_log.size() - from));
        end
        g = get_log[get_log.size() - 1].beat;
        if (g.kind != TYPE_GET || g.rts_handle != s.handle || g.rcv_handle != r.handle || g.address != s.address || g.length != s.length ||
            g.user != s.user || g.initiator != s.initiator || g.session != session_number || g.reissue)
          fail($sformatf("race order %0d distance %0d: GET %h does not pair RTS %h and receive %h", order, d, g, s.handle, r.handle));
        if (outcome[order][d] == 2) begin
          get_t acc = get_log[from].beat;
          if (acc.address != key || acc.initiator != s.initiator || acc.index != 0 || acc.rcv_handle != 0 || acc.length != 0 || acc.user != 0)
            fail($sformatf("race ACCEPT fields wrong: %h", acc));
        end
        send_cpl(make_cpl(g.index, g.generation, session_number, 0, 1));

        // Check that neither side was left behind
        s2 = make_rts(key);
        send_rts(s2, cycle + 4);
        wait_quiet(400, "leftover receive");
        if (get_log[get_log.size() - 1].beat.kind != TYPE_ACCEPT || get_log[get_log.size() - 1].beat.rts_handle != s2.handle)
          fail($sformatf("race order %0d distance %0d left a receive behind", order, d));
        r2 = make_rcv(key, 40);
        send_rcv(r2);
        wait_quiet(400, "leftover RTS");
        g = get_log[get_log.size() - 1].beat;
        if (g.kind != TYPE_GET || g.rts_handle != s2.handle || g.rcv_handle != r2.handle)
          fail($sformatf("race order %0d distance %0d left an RTS behind", order, d));
        send_cpl(make_cpl(g.index, g.generation, session_number, 0, 1));
        wait_quiet(400, "complete");
        note($sformatf("race %s first, distance %0d (accepted %0d cycles apart): %s", order == 0 ? "receive" : "RTS", d,
                       order == 0 ? rts_fire_cycle[s.handle] - rcv_fire_cycle[r.handle] : rcv_fire_cycle[r.handle] - rts_fire_cycle[s.handle],
                       outcome[order][d] == 1 ? "receive posted, RTS took it" : "RTS stored, receive took it"));
      end
    end
    model_cases_pipeline();
    reg_check(ADDR_CPL_ERROR_COUNT, 32'hffff_ffff, 32'h0, "no dropped completions");
    model_check = 1;
  endtask

  // Counting, errors, stale completions and counter hazards
  task automatic test_completions();
    armed_t g [$];
    armed_t more [$];
    int counters [$];
    int from;
    int at;
    int reuse;
    logic [1:0] generation;
    int offset;

    open_session();
    setup_triggers();
    reg_write(ADDR_IRQ_ENABLE, 32'h02);

    note("a get counts once, at its last completion");
    counter_write(50, 0, 1, 3, 1);
    arm_gets('{50}, g);
    send_cpl(make_cpl(g[0].index, g[0].generation, model.session, 0, 0));
    send_cpl(make_cpl(g[0].index, g[0].generation, model.session, 0, 0));
    wait_quiet(400, "two segments");
    counter_check(50, "before the last completion");
    send_cpl(make_cpl(g[0].index, g[0].generation, model.session, 0, 1));
    wait_quiet(400, "last segment");
    counter_check(50, "after the last completion");
    if (trg_seen != 1) fail("no trigger at the threshold");

    note("error in the second of three completions");
    counter_write(51, 0, 1, 4, 1);
    arm_gets('{51}, g);
    generation = g[0].generation;
    send_cpl(make_cpl(g[0].index, generation, model.session, 0, 0));
    send_cpl(make_cpl(g[0].index, generation, model.session, 2, 0));
    send_cpl(make_cpl(g[0].index, generation, model.session, 0, 1));
    wait_quiet(400, "error completion");
    at = find_get(g[0].rts_handle, 1);
    if (at < 0) fail("no reissued GET");
    if (get_log[at].beat.index != g[0].index || get_log[at].beat.generation != generation + 2'd1) fail("reissued GET with wrong index or generation");
    reg_check(ADDR_CPL_ERROR, 32'h800f_ffff, {1'b1, 11'h0, 2'd2, model.session, generation, 8'(g[0].index)}, "stale third completion");
    counter_check(51, "after the failed attempt");
    for (int k = 0; k < 3; k++) send_cpl(make_cpl(g[0].index, generation + 2'd1, model.session, 0, k == 2));
    wait_quiet(400, "reissued attempt");
    counter_check(51, "after the reissued attempt");
    check_irq(6'h02, "completion error");
    if (!cfg_irq) fail("cfg_irq low with the completion error enabled");

    note("stale session, unarmed entry, second error");
    arm_gets('{52, 52}, g);
    send_cpl(make_cpl(g[0].index, g[0].generation, model.session ^ 8'h80, 0, 1));
    wait_quiet(400, "stale session");
    reg_check(ADDR_CPL_ERROR, 32'h800f_ffff, model.cpl_error, "stale session log");
    send_cpl(make_cpl(g[0].index, g[0].generation, model.session, 0, 1));
    send_cpl(make_cpl(g[0].index, g[0].generation, model.session, 0, 1));
    wait_quiet(400, "unarmed");
    reg_check(ADDR_CPL_ERROR, 32'h800f_ffff, model.cpl_error, "unarmed log");
    send_cpl(make_cpl(g[1].index, g[1].generation, model.session, 1, 0));
    wait_quiet(400, "first error");
    send_cpl(make_cpl(g[1].index, g[1].generation + 2'd1, model.session, 3, 1));
    wait_quiet(400, "second error");
    reg_check(ADDR_CPL_ERROR, 32'h800f_ffff, model.cpl_error, "second error log");
    send_cpl(make_cpl(g[1].index, g[1].generation + 2'd1, model.session, 0, 1));
    wait_quiet(400, "after second error");
    reg_check(ADDR_CPL_ERROR_COUNT, 32'hffff_ffff, model.cpl_error_count, "dropped count");
    counter_check(52, "stale completions counted");
    reg_write(ADDR_CPL_ERROR_COUNT, 32'h1234);
    reg_check(ADDR_CPL_ERROR_COUNT, 32'hffff_ffff, 32'h0, "count cleared");
    reg_check(ADDR_CPL_ERROR, 32'h8000_0000, 32'h0, "log cleared");

    note("late completion after the index is reused");
    arm_gets('{53}, g);
    send_cpl(make_cpl(g[0].index, g[0].generation, model.session, 0, 1));
    wait_quiet(400, "first owner");
    counters.delete();
    for (int k = 0; k < 256; k++) counters.push_back(54);
    arm_gets(counters, more);
    reuse = -1;
    foreach (more[k]) if (more[k].index == g[0].index) reuse = k;
    if (reuse < 0) fail("index not reused with every entry armed");
    note("every entry armed, one more operation must wait");
    begin
      logic [63:0] key = exact_key();
      rts_t s = make_rts(key);
      send_rcv(make_rcv(key, 55));
      send_rts(s);
      wait_cycles(60);
      if (find_get(s.handle) >= 0) fail("GET sent with every pending-get entry armed");
      send_cpl(make_cpl(g[0].index, g[0].generation, model.session, 0, 1));

      // Wait without expecting answers, since no operation is admitted while every entry is armed
      while (!streams_idle()) @(posedge core_clk);
      wait_cycles(60);
      reg_check(ADDR_CPL_ERROR, 32'h800f_ffff, {1'b1, 11'h0, 2'd2, model.session, g[0].generation, 8'(g[0].index)}, "late completion log");
      if (find_get(s.handle) >= 0) fail("stale completion freed an entry");
      send_cpl(make_cpl(more[0].index, more[0].generation, model.session, 0, 1));
      wait_quiet(400, "one freed");
      at = find_get(s.handle);
      if (at < 0) fail("held operation not carried out after an entry was freed");
      more.delete(0);
      more.push_back('{get_log[at].beat.index, get_log[at].beat.generation, s.handle});
    end
    foreach (more[k]) send_cpl(make_cpl(more[k].index, more[k].generation, model.session, 0, 1));
    wait_quiet(2000, "complete all");
    counter_check(54, "256 gets counted");

    note("completions on one counter at distances 1 to 5");
    for (int d = 1; d <= 5; d++) begin
      int seq [$];
      int filler = 0;
      counter_write(60, 100, 103, 5, 1);
      counter_write(61, 0, 2, 6, 1);
      counter_write(62, 0, 3, 7, 1);
      counters.delete();
      for (int p = 0; p <= 4 * d; p++) begin
        if (p % d == 0) counters.push_back(60);
        else begin
          counters.push_back(61 + filler);
          filler ^= 1;
        end
      end
      arm_gets(counters, g);
      foreach (g[k]) send_cpl(make_cpl(g[k].index, g[k].generation, model.session, 0, 1));
      wait_quiet(600, "distance run");
      counter_check(60, $sformatf("distance %0d", d));
      counter_check(61, "filler");
      counter_check(62, "filler");
    end
    counter_write(5, 0, 2, 8, 1);
    counter_write(9, 0, 2, 9, 1);
    arm_gets('{5, 9, 9, 5}, g);
    foreach (g[k]) send_cpl(make_cpl(g[k].index, g[k].generation, model.session, 0, 1));
    wait_quiet(600, "pattern 5 9 9 5");
    counter_check(5, "pattern");
    counter_check(9, "pattern");

    note("threshold writes under completions at full rate");
    for (offset = 0; offset < 8; offset++) begin
      longint start;
      int prior = trg_seen;
      counter_write(70, 0, 0, 10, 0);
      counters.delete();
      for (int k = 0; k < 48; k++) counters.push_back(70);
      arm_gets(counters, g);
      reg_write(ADDR_COUNTER_SELECT, 70);
      start = cpl_fires;
      foreach (g[k]) send_cpl(make_cpl(g[k].index, g[k].generation, model.session, 0, 1));
      while (cpl_fires == start) @(posedge core_clk);
      wait_cycles(offset);
      reg_write(ADDR_COUNTER_CONFIG, {1'b1, 1'b0, 4'd10, 26'd40});
      wait_quiet(1000, "threshold write");
      counter_check(70, $sformatf("threshold write at offset %0d", offset));
      if (trg_seen != prior + 1) fail($sformatf("threshold write at offset %0d: %0d triggers", offset, trg_seen - prior));
    end

    note("count writes between bursts");
    counter_write(71, 26'h3ff_fffe, 26'h1, 11, 1);
    arm_gets('{71, 71, 71}, g);
    foreach (g[k]) send_cpl(make_cpl(g[k].index, g[k].generation, model.session, 0, 1));
    wait_quiet(600, "wrap of the count");
    counter_check(71, "count wraps to one");

    note("error completions wait in C1 while the re-issue queue is full");
    counter_write(74, 0, 0, 0, 0);
    counters.delete();
    for (int k = 0; k < 16; k++) counters.push_back(74);
    arm_gets(counters, g);
    get_ready_pct = 0;
    foreach (g[k]) send_cpl(make_cpl(g[k].index, g[k].generation, model.session, 1, 0));
    wait_cycles(80);
    if (cpl_queue.size() == 0 && !cpl_busy) fail("error completions all taken with get_tready low");
    get_ready_pct = 100;
    wait_quiet(1000, "re-issues after the stall");
    foreach (g[k]) begin
      if (find_get(g[k].rts_handle, 1) < 0) fail($sformatf("no re-issued GET for index %0d", g[k].index));
      send_cpl(make_cpl(g[k].index, g[k].generation + 2'd1, model.session, 0, 1));
    end
    wait_quiet(1000, "re-issued gets completed");
    counter_check(74, "re-issued gets counted");

    note("trigger backpressure");
    counter_write(72, 0, 1, 12, 1);
    counter_write(73, 0, 1, 13, 1);
    trg_ready_pct = 0;
    arm_gets('{72, 73, 72, 73}, g);
    foreach (g[k]) send_cpl(make_cpl(g[k].index, g[k].generation, model.session, 0, 1));
    wait_cycles(100);
    trg_ready_pct = 30;
    wait_quiet(1000, "trigger backpressure");
    trg_ready_pct = 100;
    counter_check(72, "after trigger backpressure");
    session_change();
    session_rearm();
  endtask

  // Post receives of new keys, each at a free posted-receive way, and return an RTS for each
  task automatic post_for_pairs(int count, logic [7:0] counter, output rts_t pairs [$], input bit settle = 1);
    bit used [4][256];
    foreach (used[b, i]) used[b][i] = model.pr[b][i].valid;
    pairs.delete();
    while (pairs.size() < count) begin
      logic [63:0] key = exact_key();
      int way = -1;
      for (int b = 3; b >= 0; b--) if (!used[b][pr_index(key, b)]) way = b;
      if (way < 0) continue;
      used[way][pr_index(key, way)] = 1;
      send_rcv(make_rcv(key, counter));
      pairs.push_back(make_rts(key));
    end
    if (settle) wait_quiet(2000, "post receives for pairs");
  endtask

  // A SESSION write while gets are pending. The completions of the gets that carry the earlier
  // session are dropped, and their entries must not stay armed, so that 256 new matches still arm
  // 256 entries.
  localparam int SESSION_STALL_LIMIT = 1000;

  task automatic session_change();
    rts_t early [$];
    rts_t late [$];
    rts_t fresh [$];
    bit fresh_handle [logic [15:0]];
    int earlier = 0;
    int got = 0;
    int scanned;
    int resp;
    int dropped = model.cpl_error_count;
    longint progress;
    logic [7:0] prior = model.session;

    note("SESSION written with gets pending, then every entry armed again");
    if (model.pg_armed() != 0) fail("session change: gets still armed");
    counter_write(57, 0, 0, 0, 0);
    counter_write(58, 0, 0, 0, 0);

    // Arm 40 gets in the current session and 20 more while the new one is written
    post_for_pairs(40, 57, early);
    foreach (early[k]) send_rts(early[k]);
    wait_quiet(1000, "session change: 40 gets");
    post_for_pairs(20, 57, late);
    foreach (late[k]) send_rts(late[k]);
    while (!rts_fire_cycle.exists(late[0].handle)) @(posedge core_clk);
    session_number = session_number + 8'h13;
    axi_write(ADDR_SESSION, {24'h0, session_number}, 4'hf, resp);
    if (resp != 0) fail($sformatf("session change: SESSION write answered %0d", resp));
    model.session_settle();
    wait_quiet(1000, "session change: 20 gets across the write");
    reg_check(ADDR_SESSION, 32'h8000_00ff, {1'b1, 23'h0, session_number}, "session change: new session");

    // Complete every get with what it carried
    foreach (late[k]) early.push_back(late[k]);
    foreach (early[k]) begin
      get_t g;
      int at = find_get(early[k].handle);
      if (at < 0) fail($sformatf("session change: no GET for RTS %h", early[k].handle));
      g = get_log[at].beat;
      if (g.session != prior && g.session != session_number) fail($sformatf("session change: GET carries session %h", g.session));
      if (g.session == prior) earlier++;
      send_cpl(make_cpl(g.index, g.generation, g.session, 0, 1));
    end
    wait_quiet(1000, "session change: completions");
    note($sformatf("session change: %0d gets carried session %h and %0d session %h", earlier, prior, 60 - earlier, session_number));
    if (model.cpl_error_count - dropped != earlier) fail("session change: model dropped another number of completions");
    reg_check(ADDR_CPL_ERROR_COUNT, 32'hffff_ffff, model.cpl_error_count, "session change: completions of the earlier session dropped");
    reg_check(ADDR_CPL_ERROR, 32'h800f_ffff, model.cpl_error, "session change: last dropped completion");
    counter_check(57, "session change: gets of the new session counted");

    // Arm 256 more, and complete them only once every GET has come
    post_for_pairs(256, 58, fresh);
    foreach (fresh[k]) begin
      fresh_handle[fresh[k].handle] = 1;
      send_rts(fresh[k]);
    end
    scanned = get_log.size();
    progress = cycle;
    while (got < 256) begin
      @(posedge core_clk);
      for (; scanned < get_log.size(); scanned++)
        if (get_log[scanned].beat.kind == TYPE_GET && fresh_handle.exists(get_log[scanned].beat.rts_handle)) begin
          got++;
          progress = cycle;
        end
      if (cycle - progress > SESSION_STALL_LIMIT)
        fail($sformatf("session change: %0d of 256 new matches got a GET, then none for %0d cycles, after %0d completions of session %h were dropped",
                       got, SESSION_STALL_LIMIT, earlier, prior));
    end
    wait_quiet(1000, "session change: 256 gets");
    if (model.pg_armed() != 256) fail($sformatf("session change: model holds %0d armed entries", model.pg_armed()));
    foreach (fresh[k]) begin
      int at = find_get(fresh[k].handle);
      send_cpl(make_cpl(get_log[at].beat.index, get_log[at].beat.generation, model.session, 0, 1));
    end
    wait_quiet(2000, "session change: 256 completions");
    counter_check(58, "session change: 256 gets counted");
  endtask

  // SESSION writes with re-armed gets waiting in the result queue. Each round arms every free entry
  // below the lowest one not yet held, then holds the GETs of the next REARM_BATCH matches behind
  // get_tready across the write, so that the sent flag must have been cleared when they were armed.
  // Two re-issues are queued first, because u_get_out takes two beats with get_tready low and the
  // header of a GET taken there would keep the earlier session.
  //
  // The block arms the entry it picked when the last GET was armed, which lies just above the ones
  // held in the round before. From the second round on, one get is armed and completed first, so that
  // the next pick is made with the filled entries free again. Without it the rounds still hold every
  // entry, in two more rounds and about 400 more matches.
  localparam int REARM_BATCH = 16;
  localparam int REARM_ROUNDS = 24;

  task automatic wait_streams(int limit, string what);
    int n = 0;
    while (!streams_idle()) begin
      @(posedge core_clk);
      if (++n > limit) fail($sformatf("%s: streams not idle after %0d cycles", what, limit));
    end
  endtask

  task automatic wait_gets(int count, int limit, string what);
    int n = 0;
    while (gets_seen < count) begin
      @(posedge core_clk);
      if (++n > limit) fail($sformatf("%s: %0d get beats missing after %0d cycles", what, count - gets_seen, limit));
    end
  endtask

  task automatic session_rearm();
    bit held [PG_ENTRIES];
    int left = PG_ENTRIES;
    int rounds = 0;
    int resp;

    note("SESSION written with re-armed GETs held, in rounds until every entry has been held");
    if (model.pg_armed() != 0) fail("re-armed gets: gets still armed");
    counter_write(59, 0, 0, 0, 0);
    foreach (held[i]) held[i] = 0;
    while (left > 0) begin
      int lowest = 0;
      int move = rounds > 0;
      int fill = 0;
      int batch;
      int pads [$];
      int moved = -1;
      rts_t pairs [$];
      int target;

      if (++rounds > REARM_ROUNDS) fail($sformatf("re-armed gets: %0d entries never held after %0d rounds", left, REARM_ROUNDS));
      while (held[lowest]) lowest++;
      for (int i = 0; i < lowest; i++) if (!model.pg[i].armed) fill++;
      if (model.pg_armed() + fill < 2) fill = 2 - model.pg_armed();

      // Hold no more than fit, since a match that waits for a free entry would be armed after the write
      batch = PG_ENTRIES - model.pg_armed() - fill;
      if (batch > REARM_BATCH) batch = REARM_BATCH;
      note($sformatf("re-armed gets: round %0d, %0d entries armed below entry %0d, then %0d held", rounds, fill, lowest, batch));

      // Move the pick down, then arm every free entry below the lowest one not yet held
      post_for_pairs(move + fill + batch, 59, pairs, 0);
      wait_streams(2000, "re-armed gets: post");
      target = gets_seen + move + fill;
      for (int k = 0; k < move + fill; k++) send_rts(pairs[k]);
      wait_gets(target, 2000, "re-armed gets: fill");

      // Free the moved entry and queue two re-issues into u_get_out with get_tready low
      get_ready_pct = 0;
      if (move) begin
        int at = find_get(pairs[0].handle);
        if (at < 0) fail("re-armed gets: no GET for the first match");
        moved = get_log[at].beat.index;
        send_cpl(make_cpl(moved, get_log[at].beat.generation, model.session, 0, 1));
      end
      for (int i = 0; i < PG_ENTRIES && pads.size() < 2; i++)
        if (i != moved && model.pg[i].armed && !model.pg[i].reissued) pads.push_back(i);
      foreach (pads[k]) send_cpl(make_cpl(pads[k], model.pg[pads[k]].generation, model.session, 1, 0));
      wait_streams(200, "re-armed gets: re-issues");
      wait_cycles(12);

      // Hold the new GETs across the write
      for (int k = move + fill; k < pairs.size(); k++) send_rts(pairs[k]);
      wait_streams(400, "re-armed gets: held matches");
      wait_cycles(12);
      session_number = session_number + 8'h13;
      axi_write(ADDR_SESSION, {24'h0, session_number}, 4'hf, resp);
      if (resp != 0) fail($sformatf("re-armed gets: SESSION write answered %0d", resp));
      get_ready_pct = 100;
      wait_gets(target + 2 + batch, 1000, "re-armed gets: held GETs");
      model.session_settle();

      // Every held GET carries the new number, and its entry stays armed through a first segment
      for (int k = move + fill; k < pairs.size(); k++) begin
        int at = find_get(pairs[k].handle);
        get_t g;
        if (at < 0) fail($sformatf("re-armed gets: no GET for RTS %h", pairs[k].handle));
        g = get_log[at].beat;
        if (g.session != session_number)
          fail($sformatf("re-armed gets: held GET of index %0d carries session %h, expected %h", g.index, g.session, session_number));
        if (!held[g.index]) left--;
        held[g.index] = 1;
        send_cpl(make_cpl(g.index, g.generation, g.session, 0, 0));
      end
    end
    wait_quiet(1000, "re-armed gets: first segments");
    note($sformatf("re-armed gets: every entry held across a SESSION write in %0d rounds", rounds));
    reg_check(ADDR_CPL_ERROR_COUNT, 32'hffff_ffff, model.cpl_error_count, "re-armed gets: no completion of a held get dropped");
    complete_all("re-armed gets: completions");
    counter_check(59, "re-armed gets: last held gets counted");
  endtask

  // Registers over AXI4-Lite
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    int resp;
    int lead_list [$] = '{1, 3, -1, -3};
    logic [15:0] unmapped [$] = '{16'h002c, 16'h003c, 16'h0044, 16'h0048, 16'h004c, 16'h005c, 16'h0068, 16'h007c,
                                 16'h00b8, 16'h00bc, 16'h00f8, 16'h00fc, 16'h0140, 16'h0200, 16'h1000, 16'hfffc};

    note("reset values");
    reg_check(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID");
    reg_check(ADDR_ID | 16'h3, 32'hffff_ffff, ID_VALUE, "ID with low address bits set");
    reg_check(ADDR_SESSION, 32'h8000_0000, 32'h0, "session before the write");
    reg_check(ADDR_STATUS, 32'h0000_007f, 32'h1, "status after reset");
    reg_check(ADDR_IRQ_STATUS, 32'h3f, 32'h0, "IRQ_STATUS after reset");
    reg_check(ADDR_IRQ_ENABLE, 32'h3f, 32'h0, "IRQ_ENABLE after reset");
    reg_check(ADDR_RETURN, 32'hffff_ffff, 32'h0, "RETURN after reset");
    reg_check(ADDR_CPL_ERROR, 32'h800f_ffff, 32'h0, "CPL_ERROR after reset");
    reg_check(ADDR_CPL_ERROR_COUNT, 32'hffff_ffff, 32'h0, "CPL_ERROR_COUNT after reset");
    reg_check(ADDR_BLOCKED, 32'h7ff, 32'h0, "BLOCKED after reset");
    reg_check(ADDR_BIST_STATUS, 32'h3fff_0003, 32'h0, "BIST_STATUS after reset");
    for (int m = 0; m < 14; m++) begin
      reg_check(ADDR_ECC_COUNT + 16'(4 * m), 32'hffff_ffff, 32'h0, "ECC_COUNT after reset");
      reg_check(ADDR_ECC_ERROR + 16'(4 * m), 32'h8000_ffff, 32'h0, "ECC_ERROR after reset");
    end
    for (int c = 0; c < 256; c += 51) begin
      reg_write(ADDR_COUNTER_SELECT, c);
      reg_check(ADDR_COUNTER_COUNT, 32'h03ff_ffff, 32'h0, "swept count");
      reg_check(ADDR_COUNTER_CONFIG, 32'hbfff_ffff, 32'h0, "swept config");
    end

    note("streams closed until SESSION is written");
    begin
      logic [63:0] key = exact_key();
      send_rcv(make_rcv(key, 1));
      send_rts(make_rts(key));
      wait_cycles(50);
      if (rcv_fires != 0 || rts_fires != 0) fail("beat taken before SESSION was written");
      open_session();
      wait_quiet(400, "first match");
      reg_check(ADDR_STATUS, 32'h3, 32'h3, "session valid");
    end

    note("read and write registers");
    reg_write(ADDR_IRQ_ENABLE, 32'hffff_ffff);
    reg_check(ADDR_IRQ_ENABLE, 32'h3f, 32'h3f, "IRQ_ENABLE all");
    reg_write(ADDR_IRQ_ENABLE, 32'h15);
    reg_check(ADDR_IRQ_ENABLE, 32'h3f, 32'h15, "IRQ_ENABLE pattern");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    for (int n = 0; n < 16; n++) reg_write(ADDR_TRIGGER + 16'(4 * n), 32'h1000_0001 * (n + 3));
    for (int n = 0; n < 16; n++) reg_check(ADDR_TRIGGER + 16'(4 * n), 32'hffff_ffff, 32'h1000_0001 * (n + 3), "TRIGGER");
    reg_write(ADDR_SEQ_LOW, 32'hdead_beef);
    reg_write(ADDR_SEQ_HIGH, 32'h0000_00a5);
    reg_check(ADDR_SEQ_LOW, 32'hffff_ffff, 32'hdead_beef, "SEQ_PRESET_LOW");
    reg_check(ADDR_SEQ_HIGH, 32'h0000_00ff, 32'h0000_00a5, "SEQ_PRESET_HIGH");
    reg_write(ADDR_INJECT, 32'h0315_2a0b);
    reg_check(ADDR_INJECT, 32'h837f_7f0f, 32'h0315_2a0b, "INJECT unarmed");
    reg_write(ADDR_INJECT, 32'h0);
    reg_write(ADDR_BIST_CONTROL, 32'h2aaa_0000);
    reg_check(ADDR_BIST_CONTROL, 32'h3fff_0003, 32'h2aaa_0000, "BIST mask");
    reg_write(ADDR_BIST_CONTROL, 32'h0);
    for (int c = 0; c < 256; c += 17) counter_write(c, 26'(c * 1111), 26'(c * 777 + 5), 4'(c), c[0]);
    for (int c = 0; c < 256; c += 17) counter_check(c, "counter fields");

    note("byte strobes");
    reg_write(ADDR_TRIGGER + 16'h8, 32'hffff_ffff);
    reg_write(ADDR_TRIGGER + 16'h8, 32'h1234_5678, 4'b0101);
    reg_check(ADDR_TRIGGER + 16'h8, 32'hffff_ffff, 32'hff34_ff78, "TRIGGER strobes 0101");
    reg_write(ADDR_TRIGGER + 16'h8, 32'h9abc_def0, 4'b1000);
    reg_check(ADDR_TRIGGER + 16'h8, 32'hffff_ffff, 32'h9a34_ff78, "TRIGGER strobes 1000");
    reg_write(ADDR_TRIGGER + 16'h8, 32'h0000_0000, 4'b0000);
    reg_check(ADDR_TRIGGER + 16'h8, 32'hffff_ffff, 32'h9a34_ff78, "TRIGGER strobes 0000");
    reg_write(ADDR_SEQ_LOW, 32'h0102_0304, 4'b0010);
    reg_check(ADDR_SEQ_LOW, 32'hffff_ffff, 32'hdead_03ef, "SEQ_PRESET_LOW strobes");
    counter_write(3, 26'h0aa_aaaa, 26'h155_5555, 4'h6, 1);
    reg_write(ADDR_COUNTER_CONFIG, 32'h0000_0000, 4'b1000);
    counter_check(3, "COUNTER_CONFIG strobe on the top byte");
    reg_write(ADDR_COUNTER_COUNT, 32'h0012_3456, 4'b0001);
    counter_check(3, "COUNTER_COUNT strobe on the low byte");
    reg_write(ADDR_TRIGGER + 16'h0 + 16'h2, 32'h7777_7777);
    reg_check(ADDR_TRIGGER, 32'hffff_ffff, 32'h7777_7777, "write with low address bits set");
    reg_write(ADDR_COUNTER_SELECT, 32'h0000_0011);
    reg_write(ADDR_COUNTER_SELECT, 32'hffff_ff22, 4'b1110);
    reg_check(ADDR_COUNTER_SELECT, 32'h0000_00ff, 32'h0000_0011, "COUNTER_SELECT strobes 1110");
    reg_write(ADDR_BIST_CONTROL, 32'h1555_0000, 4'b0100);
    reg_check(ADDR_BIST_CONTROL, 32'h3fff_0002, 32'h0055_0000, "BIST_CONTROL strobe on byte 2");
    reg_write(ADDR_BIST_CONTROL, 32'h2aaa_0003, 4'b1000);
    reg_check(ADDR_BIST_CONTROL, 32'h3fff_0002, 32'h2a55_0000, "BIST_CONTROL strobe on byte 3");
    reg_write(ADDR_BIST_CONTROL, 32'h0);
    reg_write(ADDR_SESSION, 32'h0000_00ee, 4'b0010);
    reg_check(ADDR_SESSION, 32'h8000_00ff, {1'b1, 23'h0, session_number}, "SESSION write without byte 0 keeps the number");

    note("write address and data on separate cycles, in both orders");
    foreach (lead_list[k]) begin
      logic [31:0] value = $urandom;
      axi_write(ADDR_TRIGGER + 16'hc, value, 4'hf, resp, lead_list[k]);
      if (resp != 0) fail($sformatf("write with the address %0d cfg cycles ahead answered %0d", lead_list[k], resp));
      reg_check(ADDR_TRIGGER + 16'hc, 32'hffff_ffff, value, $sformatf("TRIGGER[3] written with lead %0d", lead_list[k]));
    end

    note("read-only registers keep their values");
    axi_write(ADDR_ID, 32'h0, 4'hf, resp);
    axi_write(ADDR_CAPS, 32'h0, 4'hf, resp);
    axi_write(ADDR_BLOCKED, 32'h7ff, 4'hf, resp);
    axi_write(ADDR_STATUS, 32'hffff_ffff, 4'hf, resp);
    reg_check(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    reg_check(ADDR_BLOCKED, 32'h7ff, 32'h0, "BLOCKED after a write");
    reg_check(ADDR_STATUS, 32'h3f, 32'h3, "STATUS after a write");

    note("unmapped addresses answer SLVERR");
    foreach (unmapped[k]) begin
      axi_read(unmapped[k], data, resp);
      if (resp != 2) fail($sformatf("read of unmapped %h answered %0d", unmapped[k], resp));
      axi_write(unmapped[k], 32'hffff_ffff, 4'hf, resp);
      if (resp != 2) fail($sformatf("write to unmapped %h answered %0d", unmapped[k], resp));
    end
    reg_check(ADDR_TRIGGER, 32'hffff_ffff, 32'h7777_7777, "TRIGGER after unmapped writes");
    reg_check(ADDR_IRQ_ENABLE, 32'h3f, 32'h0, "IRQ_ENABLE after unmapped writes");

    note("interrupt status, enable and cfg_irq");
    send_cpl(make_cpl(200, 1, model.session, 0, 1));
    wait_quiet(400, "unarmed completion");
    reg_read(ADDR_IRQ_STATUS, data);
    reg_read(ADDR_IRQ_STATUS, value);
    if (data != value || data[1] != 1) fail($sformatf("IRQ_STATUS reads %h then %h", data, value));
    wait_cycles(8);
    if (cfg_irq) fail("cfg_irq high with no enabled bit");
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    wait_cycles(8);
    if (!cfg_irq) fail("cfg_irq low with the completion error enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h3d);
    check_irq(6'h02, "RW1C of other bits");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    wait_cycles(8);
    if (cfg_irq) fail("cfg_irq high after RW1C");
    reg_check(ADDR_CPL_ERROR, 32'h800f_ffff, model.cpl_error, "CPL_ERROR of the unarmed completion");
    reg_check(ADDR_CPL_ERROR_COUNT, 32'hffff_ffff, 32'h1, "CPL_ERROR_COUNT");
    reg_check(ADDR_CPL_ERROR_COUNT, 32'hffff_ffff, 32'h1, "CPL_ERROR_COUNT read twice");
    reg_write(ADDR_CPL_ERROR_COUNT, 32'h0);
    reg_check(ADDR_CPL_ERROR_COUNT, 32'hffff_ffff, 32'h0, "CPL_ERROR_COUNT cleared");
    reg_check(ADDR_CPL_ERROR, 32'h8000_0000, 32'h0, "CPL_ERROR cleared");

    note("session write while idle changes later gets");
    begin
      logic [63:0] key = exact_key();
      reg_write(ADDR_SESSION, 32'h0000_0042);
      reg_check(ADDR_SESSION, 32'h8000_00ff, 32'h8000_0042, "new session");
      send_rcv(make_rcv(key, 2));
      wait_quiet(400, "post");
      send_rts(make_rts(key));
      wait_quiet(400, "GET with the new session");
    end
  endtask

  // ECC injection into each memory
  function automatic logic [31:0] inject_word(int m, bit double_flip);
    return {1'b1, 5'h0, double_flip, 1'b1, 1'b0, 7'd9, 1'b0, 7'd3, 4'h0, 4'(m)};
  endfunction

  task automatic ecc_expect(int m, bit double_flip, int address, int address_alt, string what);
    logic [31:0] data;
    reg_read(ADDR_ECC_COUNT + 16'(4 * m), data);
    if (!double_flip && (data[15:0] == 0 || data[31:16] != 0)) fail($sformatf("%s: ECC_COUNT[%0d] %h after a single flip", what, m, data));
    if (double_flip && data[31:16] == 0) fail($sformatf("%s: ECC_COUNT[%0d] %h after a double flip", what, m, data));
    reg_read(ADDR_ECC_ERROR + 16'(4 * m), data);
    if (!double_flip && data[31]) fail($sformatf("%s: ECC_ERROR[%0d] %h after a single flip", what, m, data));
    if (double_flip && (!data[31] || (data[7:0] != address && data[7:0] != address_alt) || data[15:8] == 0))
      fail($sformatf("%s: ECC_ERROR[%0d] %h, expected address %h", what, m, data, address));
    for (int other = 0; other < 14; other++) if (other != m) begin
      reg_read(ADDR_ECC_COUNT + 16'(4 * other), data);
      if (data != 0) fail($sformatf("%s: ECC_COUNT[%0d] %h changed as well", what, other, data));
    end
    reg_write(ADDR_ECC_COUNT + 16'(4 * m), 32'h0);
    reg_write(ADDR_ECC_ERROR + 16'(4 * m), 32'h0);
    reg_check(ADDR_ECC_COUNT + 16'(4 * m), 32'hffff_ffff, 32'h0, "ECC_COUNT cleared");
    reg_check(ADDR_ECC_ERROR + 16'(4 * m), 32'h8000_0000, 32'h0, "ECC_ERROR cleared");
    if (double_flip) begin
      check_irq(6'h01, what);
      reg_write(ADDR_IRQ_STATUS, 32'h1);
    end
  endtask

  task automatic inject(int m, bit double_flip);
    reg_write(ADDR_INJECT, inject_word(m, double_flip));
    reg_check(ADDR_INJECT, 32'h8000_0000, 32'h8000_0000, "INJECT armed");
  endtask

  // Search past an uncorrectable older entry, which counts as empty and is logged, to a corrected
  // younger one
  task automatic ecc_search();
    logic [11:0] context_id = wild_context();
    logic [63:0] older = {context_id, 20'h00011, 32'h0000_5a5a};
    logic [63:0] younger = twin_key(older);
    rts_t s_older = make_rts(older);
    rts_t s_younger = make_rts(younger);
    rcv_t w = make_rcv({context_id, 20'h00000, 32'h0000_5a5a}, 84, 1, 0);
    logic [31:0] data;
    note("ECC events of the words read by a wildcard search");
    inject(4, 1);
    send_rts(s_older);
    wait_quiet(400, "older RTS with a double flip in UK0");
    inject(5, 0);
    send_rts(s_younger);
    wait_quiet(400, "younger RTS with a single flip in UK1");
    send_rcv(w);
    wait_quiet(2000, "search");
    expect_pair(s_younger, w, "search past an uncorrectable entry");
    reg_read(ADDR_ECC_COUNT + 16'(4 * 4), data);
    if (data[31:16] == 0 || data[15:0] != 0) fail($sformatf("search: ECC_COUNT[4] %h", data));
    reg_read(ADDR_ECC_ERROR + 16'(4 * 4), data);
    if (!data[31] || data[7:0] != uk_index(older, 0) || data[15:8] == 0) fail($sformatf("search: ECC_ERROR[4] %h, expected address %h", data, uk_index(older, 0)));
    reg_read(ADDR_ECC_COUNT + 16'(4 * 5), data);
    if (data[15:0] == 0 || data[31:16] != 0) fail($sformatf("search: ECC_COUNT[5] %h", data));
    reg_check(ADDR_ECC_ERROR + 16'(4 * 5), 32'h8000_0000, 32'h0, "search: no uncorrectable word in UK1");
    check_irq(6'h01, "search: uncorrectable word");

    // Free the entry that the search left taken, since every later walk would read it again
    send_rcv(make_rcv(older, 84));
    wait_quiet(400, "search: exact receive frees the uncorrectable entry");
    send_rts(make_rts(older));
    wait_quiet(400, "search: RTS takes the receive posted beside the freed entry");
    for (int m = 4; m < 6; m++) begin
      reg_write(ADDR_ECC_COUNT + 16'(4 * m), 32'h0);
      reg_write(ADDR_ECC_ERROR + 16'(4 * m), 32'h0);
    end
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    complete_all("search: completions");
  endtask

  // Repost a receive after an uncorrectable descriptor while a wildcard searches. The reposted
  // receive takes the other RTS of its key, and the search starts over because its best entry may be gone.
  task automatic ecc_search_repost();
    logic [63:0] key = exact_key();
    logic [11:0] context_id = wild_context();
    rts_t x = make_rts(key);
    rts_t y = make_rts(key, 0, 0);
    rts_t z = make_rts({context_id, 20'h00022, 32'h0000_0033});
    rcv_t r = make_rcv(key, 85);
    rcv_t w = make_rcv({context_id, 20'h00000, 32'h0000_0033}, 85, 1, 0);
    logic [31:0] data;
    note("uncorrectable descriptor while a wildcard searches");
    send_rts(z);
    wait_quiet(400, "stored for the search");
    inject(6, 1);
    send_rts(x);
    send_rts(y);
    wait_quiet(400, "RTS with a bad descriptor");
    send_rcv(r);
    send_rcv(w);
    wait_quiet(3000, "repost during the search");
    if (find_beat(TYPE_REJECT, x.handle) < 0) fail("no REJECT for the RTS with the bad descriptor");
    expect_pair(y, r, "reposted receive");
    expect_pair(z, w, "search after the repost");
    reg_read(ADDR_ECC_COUNT + 16'(4 * 6), data);
    if (data[31:16] == 0) fail($sformatf("repost: ECC_COUNT[6] %h", data));
    reg_check(ADDR_ECC_ERROR + 16'(4 * 6), 32'h8000_00ff, {1'b1, 23'h0, uk_index(key, 0)}, "repost: ECC_ERROR[6]");
    reg_write(ADDR_ECC_COUNT + 16'(4 * 6), 32'h0);
    reg_write(ADDR_ECC_ERROR + 16'(4 * 6), 32'h0);
    check_irq(6'h01, "repost: uncorrectable descriptor");
    reg_write(ADDR_IRQ_STATUS, 32'h1);

    // Resend the rejected RTS and take it
    x.retry = 1;
    send_rts(x);
    wait_quiet(400, "repost: resend stored");
    send_rcv(make_rcv(key, 85));
    wait_quiet(400, "repost: resend taken");
    complete_all("repost: completions");
  endtask

  // Clear the logs of one memory after a case
  task automatic ecc_clear(int m);
    reg_write(ADDR_ECC_COUNT + 16'(4 * m), 32'h0);
    reg_write(ADDR_ECC_ERROR + 16'(4 * m), 32'h0);
  endtask

  task automatic ecc_check_error(int m, logic [7:0] address, string what);
    logic [31:0] data;
    reg_read(ADDR_ECC_ERROR + 16'(4 * m), data);
    if (!data[31] || data[7:0] != address || data[15:8] == 0)
      fail($sformatf("%s: ECC_ERROR[%0d] %h, expected address %h", what, m, data, address));
  endtask

  // An uncorrectable PR or UK word frees its entry at the first lookup that reads it, and the operation
  // right behind that lookup may insert there. A single flip armed for the same memory shows where the
  // insert went, since the write that takes it disarms INJECT.
  task automatic ecc_free_ways();
    logic [7:0] pr_at = 8'($urandom);
    logic [7:0] uk_at = 8'($urandom);
    logic [63:0] pr_held = key_at_pr(0, pr_at, exact_key());
    logic [63:0] uk_held = key_at_uk(0, uk_at, exact_key());
    rts_t probe [2];
    rcv_t reuse;
    rts_t taker;
    rts_t lost;
    rcv_t probe_rcv;
    rts_t reuse_rts;
    rcv_t taker_rcv;
    rcv_t lost_rcv;
    rts_t late;
    logic [31:0] data;

    note("uncorrectable PR word freed by the RTS that reads it, way taken by the next receive");
    inject(0, 1);
    send_rcv(make_rcv(pr_held, 88));
    wait_quiet(400, "free ways: receive with a double flip in PR0");
    inject(0, 0);
    probe[0] = make_rts(key_at_pr(0, pr_at, exact_key()));
    probe[1] = make_rts(key_at_pr(0, pr_at, exact_key()));
    reuse = make_rcv(key_at_pr(0, pr_at, exact_key()), 88);
    send_rts(probe[0], cycle + 6);
    send_rcv(reuse, cycle + 7);
    send_rts(probe[1], cycle + 8);
    wait_quiet(400, "free ways: PR lookups");
    if (rcv_fire_cycle[reuse.handle] - rts_fire_cycle[probe[0].handle] != 1) fail("free ways: receive not one cycle behind the RTS");
    foreach (probe[k]) if (find_beat(TYPE_ACCEPT, probe[k].handle) < 0) fail("free ways: RTS beside the freed PR entry not stored");
    reg_check(ADDR_INJECT, 32'h8000_0000, 32'h0, "free ways: receive written into the freed PR0 way");
    reg_check(ADDR_ECC_COUNT, 32'hffff_0000, 32'h0001_0000, "free ways: PR0 word reported once");
    ecc_check_error(0, pr_at, "free ways: PR0");
    check_irq(6'h01, "free ways: PR0");

    // Take the receive in the reused way, and show that the freed receive is gone
    taker = make_rts(reuse.key);
    lost = make_rts(pr_held);
    send_rts(taker);
    send_rts(lost);
    wait_quiet(400, "free ways: PR0 way taken");
    expect_pair(taker, reuse, "free ways: receive in the reused PR0 way");
    if (find_beat(TYPE_ACCEPT, lost.handle) < 0) fail("free ways: an RTS found the receive of the freed PR entry");
    reg_read(ADDR_ECC_COUNT, data);
    if (data[31:16] != 1 || data[15:0] == 0) fail($sformatf("free ways: ECC_COUNT[0] %h after the corrected read", data));
    ecc_clear(0);

    note("uncorrectable UK word freed by the exact receive that reads it, way taken by the next RTS");
    inject(4, 1);
    send_rts(make_rts(uk_held));
    wait_quiet(400, "free ways: RTS with a double flip in UK0");
    inject(4, 0);
    probe_rcv = make_rcv(key_at_uk(0, uk_at, exact_key()), 88);
    reuse_rts = make_rts(key_at_uk(0, uk_at, exact_key()));
    send_rcv(probe_rcv, cycle + 6);
    send_rts(reuse_rts, cycle + 7);
    wait_quiet(400, "free ways: UK lookup");
    if (rts_fire_cycle[reuse_rts.handle] - rcv_fire_cycle[probe_rcv.handle] != 1) fail("free ways: RTS not one cycle behind the receive");
    if (find_beat(TYPE_ACCEPT, reuse_rts.handle) < 0) fail("free ways: RTS behind the freed UK entry not stored");
    reg_check(ADDR_INJECT, 32'h8000_0000, 32'h0, "free ways: RTS written into the freed UK0 way");
    reg_check(ADDR_ECC_COUNT + 16'h10, 32'hffff_0000, 32'h0001_0000, "free ways: UK0 word reported once");
    ecc_check_error(4, uk_at, "free ways: UK0");

    // Take the RTS in the reused way. The receive of the freed RTS's key is posted, and a new RTS takes it.
    taker_rcv = make_rcv(reuse_rts.key, 88);
    lost_rcv = make_rcv(uk_held, 88);
    send_rcv(taker_rcv);
    send_rcv(lost_rcv);
    wait_quiet(400, "free ways: UK0 way taken");
    expect_pair(reuse_rts, taker_rcv, "free ways: RTS in the reused UK0 way");
    late = make_rts(uk_held);
    send_rts(late);
    wait_quiet(400, "free ways: RTS of the freed entry's key");
    expect_pair(late, lost_rcv, "free ways: receive behind the freed UK entry");

    // Clean up
    send_rts(make_rts(probe_rcv.key));
    foreach (probe[k]) send_rcv(make_rcv(probe[k].key, 88));
    send_rcv(make_rcv(pr_held, 88));
    wait_quiet(400, "free ways: cleanup");
    ecc_clear(4);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    complete_all("free ways: completions");
  endtask

  // Two receives of one key meet uncorrectable descriptors back to back, the second while the first
  // waits to be admitted again. Neither is returned, and both are posted with their own numbers.
  task automatic ecc_two_reposts();
    logic [63:0] key = exact_key();
    rts_t x [2];
    rcv_t r [2];
    rts_t a [2];

    note("second receive meets an uncorrectable descriptor while the first waits to be admitted again");
    x[0] = make_rts(key);
    x[1] = make_rts(key);
    inject(6, 1);
    send_rts(x[0]);
    wait_quiet(400, "two reposts: X0 with a double flip in UD0");
    inject(8, 1);
    send_rts(x[1]);
    wait_quiet(400, "two reposts: X1 with a double flip in UD1");
    if (!model.uk[0][uk_index(key, 0)].valid || !model.uk[1][uk_index(key, 1)].valid) fail("two reposts: X0 and X1 not in both ways");
    reg_write(ADDR_IRQ_STATUS, 32'h3f);
    foreach (r[k]) begin
      r[k] = make_rcv(key, 87);
      send_rcv(r[k]);
    end
    wait_quiet(1000, "two reposts");
    if (rcv_fire_cycle[r[1].handle] - rcv_fire_cycle[r[0].handle] != 1) fail("two reposts: receives not back to back");
    foreach (x[k]) begin
      if (find_beat(TYPE_REJECT, x[k].handle) < 0) fail($sformatf("two reposts: no REJECT for X%0d", k));
      if (find_get(x[k].handle) >= 0) fail($sformatf("two reposts: GET for X%0d", k));
    end
    reg_check(ADDR_STATUS, 32'h4, 32'h0, "two reposts: no return mode");
    reg_check(ADDR_RETURN, 32'hffff_ffff, 32'h0, "two reposts: nothing returned");
    reg_check(ADDR_IRQ_STATUS, 32'h5, 32'h1, "two reposts: uncorrectable word, no receive returned");
    ecc_check_error(6, uk_index(key, 0), "two reposts: UD0");
    ecc_check_error(8, uk_index(key, 1), "two reposts: UD1");

    // Resend X0 and X1, which take the posted receives, oldest number first
    foreach (a[k]) begin
      a[k] = x[k];
      a[k].retry = 1;
      send_rts(a[k]);
      wait_quiet(400, "two reposts: resends take the reposted receives");
    end
    foreach (a[k]) expect_pair(a[k], r[k], $sformatf("two reposts: receive %0d", k));
    ecc_clear(6);
    ecc_clear(8);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    complete_all("two reposts: completions");
  endtask

  // Three receives meet uncorrectable descriptors back to back, and two RTS and a wildcard receive
  // follow at once. The wildcard starts its walk while both inserts wait in the UK queue, and the
  // three receives admitted again keep them there until the drain has begun. The walk must still see
  // the second insert, which sits at the first entry it reads.
  task automatic ecc_walk_drain();
    logic [11:0] context_id = wild_context();
    logic [63:0] keys [3];
    rts_t x [3];
    rcv_t r [3];
    rts_t y = make_rts(exact_key());
    rts_t v = make_rts(key_at_uk(0, 8'h00, {context_id, 20'($urandom), 32'($urandom)}));
    rcv_t w = make_rcv({context_id, 20'h00000, 32'h0000_0000}, 86, 1, 1);
    longint base;

    note("three receives admitted again while a walk drains the UK queue");
    if (model.uk[0][0].valid) fail("walk drain: UK0 entry 0 taken");
    foreach (x[k]) begin
      keys[k] = exact_key();
      x[k] = make_rts(keys[k]);
      r[k] = make_rcv(keys[k], 86);
      inject(6, 1);
      send_rts(x[k]);
      wait_quiet(400, "walk drain: RTS with a bad descriptor");
    end
    base = cycle + 6;
    foreach (r[k]) send_rcv(r[k], base + k);
    send_rts(y, base + 3);
    send_rts(v, base + 4);
    send_rcv(w, base + 5);
    wait_quiet(3000, "walk drain");
    if (rcv_fire_cycle[w.handle] - rcv_fire_cycle[r[0].handle] != 5 || rts_fire_cycle[v.handle] - rts_fire_cycle[y.handle] != 1)
      fail("walk drain: beats not taken on consecutive cycles");
    foreach (x[k]) if (find_beat(TYPE_REJECT, x[k].handle) < 0) fail($sformatf("walk drain: no REJECT for X%0d", k));
    if (find_beat(TYPE_ACCEPT, y.handle) < 0) fail("walk drain: RTS ahead of the walk not stored");
    expect_pair(v, w, "walk drain: wildcard takes the RTS inserted just before it");

    // Clean up, resending X0 to X2 to take R0 to R2
    send_rcv(make_rcv(y.key, 86));
    foreach (x[k]) begin
      x[k].retry = 1;
      send_rts(x[k]);
    end
    wait_quiet(400, "walk drain: cleanup");
    ecc_clear(6);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    complete_all("walk drain: completions");
  endtask

  // A receive admitted again after an uncorrectable descriptor, while a receive admitted before it
  // starts return mode. It must wait until RETURN_ACK and stay out of RETURN, because the driver
  // reposts only what RETURN counts.
  task automatic ecc_return_repost(int f1_at);
    logic [63:0] k_key;
    logic [63:0] f_key;
    bit clash;
    rts_t stored;
    rcv_t v;
    rcv_t f [3];
    rcv_t fill [$];
    int fill_count = 4 + cam_size - 1;
    int at;
    longint base;
    logic [31:0] data;
    string what = $sformatf("return behind a repost, F1 at cycle %0d", f1_at);

    note(what);
    if (model.cam_used() != 0 || model.return_mode) fail({what, ": wildcard table not empty"});
    do begin
      k_key = exact_key();
      f_key = exact_key();
      clash = model.uk[0][uk_index(k_key, 0)].valid;
      for (int b = 0; b < 4; b++)
        if (model.pr[b][pr_index(k_key, b)].valid || model.pr[b][pr_index(f_key, b)].valid || pr_index(k_key, b) == pr_index(f_key, b)) clash = 1;
    end while (clash);

    // Store K's RTS with two flips in its UD0 word
    reg_write(ADDR_INJECT, 32'h8309_0506);
    stored = make_rts(k_key);
    send_rts(stored);
    wait_quiet(400, {what, ": RTS of K stored"});
    if (find_beat(TYPE_ACCEPT, stored.handle) < 0) fail({what, ": RTS of K not stored"});
    reg_check(ADDR_INJECT, 32'h8000_0000, 32'h0, {what, ": INJECT taken by the UD0 write"});

    // Fill F's ways and all wildcard entries but one
    for (int k = 0; k < fill_count; k++) begin
      fill.push_back(make_rcv(f_key, 89));
      send_rcv(fill[k]);
    end
    wait_quiet(400, {what, ": receives of F posted"});
    if (model.cam_used() != cam_size - 1) fail($sformatf("%s: %0d wildcard entries taken", what, model.cam_used()));

    // Present V at cycle 0 and F1 to F3 from cycle f1_at
    v = make_rcv(k_key, 89);
    foreach (f[k]) f[k] = make_rcv(f_key, 89);
    base = cycle + 6;
    send_rcv(v, base);
    foreach (f[k]) send_rcv(f[k], base + f1_at + k);
    wait_quiet(1000, {what, ": V and F1 to F3"});
    foreach (f[k])
      if (rcv_fire_cycle[f[k].handle] - rcv_fire_cycle[v.handle] != f1_at + k)
        fail($sformatf("%s: F%0d taken %0d cycles after V", what, k + 1, rcv_fire_cycle[f[k].handle] - rcv_fire_cycle[v.handle]));
    at = find_beat(TYPE_REJECT, stored.handle);
    if (at < 0) fail({what, ": no REJECT for the RTS of K"});
    if (get_log[at].cycle - rcv_fire_cycle[v.handle] != 8)
      fail($sformatf("%s: REJECT for K left %0d cycles after V, expected 8", what, get_log[at].cycle - rcv_fire_cycle[v.handle]));

    // Check that F2 starts return mode and RETURN counts F2 and F3 alone
    reg_check(ADDR_STATUS, 32'h4, 32'h4, {what, ": return mode"});
    reg_read(ADDR_RETURN, data);
    if (data != {16'd2, f[1].handle})
      fail($sformatf("%s: RETURN reads %0d returned from handle %h, expected 2 from F2 (%h); V (%h) was returned with them",
                     what, data[31:16], data[15:0], f[1].handle, v.handle));
    check_irq(6'h05, {what, ": uncorrectable descriptor and receive returned"});
    ecc_check_error(6, uk_index(k_key, 0), {what, ": UD0"});

    // Free F's posted ways, acknowledge, and repost F2 and F3 in order
    for (int k = 0; k < 4; k++) send_rts(make_rts(f_key));
    wait_quiet(400, {what, ": F's posted ways taken"});
    reg_write(ADDR_RETURN_ACK, 32'h1);
    reg_check(ADDR_STATUS, 32'h4, 32'h0, {what, ": return mode ended"});
    send_rcv(f[1]);
    send_rcv(f[2]);
    wait_quiet(400, {what, ": F2 and F3 reposted"});
    if (model.return_mode) fail({what, ": model returned the reposts"});
    reg_check(ADDR_STATUS, 32'h4, 32'h0, {what, ": reposts not returned"});
    reg_check(ADDR_RETURN, 32'hffff_ffff, 32'h0, {what, ": RETURN clear after the reposts"});

    // Resend K's RTS, which takes V
    stored.retry = 1;
    send_rts(stored);
    wait_quiet(400, {what, ": resend of K"});
    expect_pair(stored, v, {what, ": resend of K meets V"});

    // Clean up
    for (int k = 0; k < fill_count - 4 + 3; k++) send_rts(make_rts(f_key));
    wait_quiet(400, {what, ": cleanup"});
    if (model.cam_used() != 0 || model.pr_used() != 0) fail({what, ": receives left"});
    ecc_clear(6);
    reg_write(ADDR_IRQ_STATUS, 32'h5);
    complete_all({what, ": completions"});
  endtask

  // A late REJECT after an uncorrectable descriptor and the accepted resend that it asks for must
  // leave the count of an earlier reject in the same bucket, so later RTS of that key keep send order
  task automatic ecc_reject_balance();
    logic [63:0] k1;
    logic [63:0] k2;
    bit clash;
    rts_t s [2];
    rts_t m1;
    rts_t m2;
    rts_t q;
    rcv_t r;
    rcv_t take [2];
    rcv_t taker;
    string what = "late REJECT balance";

    note("late REJECT after an uncorrectable descriptor in a bucket that an earlier reject blocks");
    do begin
      k1 = exact_key();
      k2 = key_at_uk(0, uk_index(k1, 0) ^ 8'h40, exact_key());
      clash = model.rej[bucket_of(k1)] != 0 || model.uk[0][uk_index(k1, 0)].valid || model.uk[1][uk_index(k1, 1)].valid
              || model.uk[0][uk_index(k2, 0)].valid || uk_index(k2, 1) == uk_index(k1, 1) || at_bad_entry(k2);
      for (int b = 0; b < 4; b++) if (model.pr[b][pr_index(k1, b)].valid || model.pr[b][pr_index(k2, b)].valid) clash = 1;
    end while (clash);
    if (bucket_of(k1) != bucket_of(k2)) fail({what, ": keys in different buckets"});

    // Store s1 and s2, and reject m1
    s[0] = make_rts(k1);
    s[1] = make_rts(k1);
    m1 = make_rts(k1);
    foreach (s[k]) begin
      send_rts(s[k]);
      wait_quiet(400, {what, ": s stored"});
      if (find_beat(TYPE_ACCEPT, s[k].handle) < 0) fail($sformatf("%s: s%0d not stored", what, k + 1));
    end
    send_rts(m1);
    wait_quiet(400, {what, ": m1"});
    if (find_beat(TYPE_REJECT, m1.handle) < 0) fail({what, ": m1 not rejected with both ways of k1 taken"});
    expect_blocked(k1, 1, {what, ": m1 rejected"});

    // Store q with two flips in UD0, and let a receive of k2 meet its descriptor
    inject(6, 1);
    q = make_rts(k2);
    send_rts(q);
    wait_quiet(400, {what, ": q"});
    if (find_beat(TYPE_ACCEPT, q.handle) < 0) fail({what, ": q not stored"});
    r = make_rcv(k2, 90);
    send_rcv(r);
    wait_quiet(400, {what, ": receive of k2"});
    if (find_beat(TYPE_REJECT, q.handle) < 0) fail({what, ": no late REJECT for q"});
    if (find_get(q.handle) >= 0) fail({what, ": GET for q with an uncorrectable descriptor"});

    // Resend q, which takes the receive admitted again
    q.retry = 1;
    send_rts(q);
    wait_quiet(400, {what, ": resend of q"});
    expect_pair(q, r, {what, ": resend of q"});

    // Take s1 and s2 while m1 is still unanswered
    foreach (take[k]) begin
      take[k] = make_rcv(k1, 90);
      send_rcv(take[k]);
      wait_quiet(400, {what, ": s taken"});
      expect_pair(s[k], take[k], $sformatf("%s: s%0d", what, k + 1));
    end
    expect_blocked(k1, 1, {what, ": bucket still counts m1 after the resend of q"});

    // Send m2 without first
    m2 = make_rts(k1, 0, 0);
    send_rts(m2);
    wait_quiet(400, {what, ": m2"});
    if (find_beat(TYPE_REJECT, m2.handle) < 0) fail({what, ": m2 looked up while m1 is unanswered"});

    // Resend m1, and take it with the next receive
    m1.retry = 1;
    send_rts(m1);
    wait_quiet(400, {what, ": resend of m1"});
    if (find_beat(TYPE_ACCEPT, m1.handle) < 0) fail({what, ": resend of m1 not stored"});
    taker = make_rcv(k1, 90);
    send_rcv(taker);
    wait_quiet(400, {what, ": receive of k1"});
    expect_pair(m1, taker, {what, ": receive takes m1, sent before m2"});

    // Resend m2 and take it
    m2.retry = 1;
    m2.first = 1;
    send_rts(m2);
    wait_quiet(400, {what, ": resend of m2"});
    send_rcv(make_rcv(k1, 90));
    wait_quiet(400, {what, ": m2 taken"});
    expect_blocked(k1, 0, {what, ": bucket released"});
    ecc_check_error(6, uk_index(k2, 0), {what, ": UD0"});
    ecc_clear(6);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    complete_all({what, ": completions"});
  endtask

  task automatic test_ecc();
    armed_t g [$];
    logic [63:0] key;
    int from;
    logic [31:0] data;

    open_session();
    setup_triggers();
    ecc_search_repost();
    ecc_search();
    ecc_free_ways();
    ecc_two_reposts();
    ecc_walk_drain();
    for (int pass = 0; pass < 2; pass++) begin
      bit double_flip = pass;
      string flip = double_flip ? "double" : "single";

      note($sformatf("%s flips in the posted receive banks", flip));
      for (int b = 0; b < 4; b++) begin
        key = exact_key();
        for (int k = 0; k < b; k++) send_rcv(make_rcv(key, 80));
        wait_quiet(400, "fill lower banks");
        inject(b, double_flip);
        send_rcv(make_rcv(key, 80));
        wait_quiet(400, "post with the flip");
        reg_check(ADDR_INJECT, 32'h8000_0000, 32'h0, "INJECT disarmed by the write");
        for (int k = 0; k <= b; k++) send_rts(make_rts(key));
        wait_quiet(400, "lookups");
        ecc_expect(b, double_flip, pr_index(key, b), pr_index(key, b), $sformatf("PR%0d", b));
        if (double_flip) begin
          send_rcv(make_rcv(key, 80));
          wait_quiet(400, "take the stored RTS");
        end
      end

      note($sformatf("%s flips in the unexpected key banks", flip));
      for (int u = 0; u < 2; u++) begin
        key = exact_key();
        if (u == 1) send_rts(make_rts(key));
        wait_quiet(400, "fill lower bank");
        inject(4 + u, double_flip);
        send_rts(make_rts(key));
        wait_quiet(400, "store with the flip");
        for (int k = 0; k <= u; k++) send_rcv(make_rcv(key, 81));
        wait_quiet(400, "lookups");
        ecc_expect(4 + u, double_flip, uk_index(key, u), uk_index(key, u), $sformatf("UK%0d", u));
        if (double_flip) begin
          send_rts(make_rts(key));
          wait_quiet(400, "take the posted receive");
        end
      end

      note($sformatf("%s flips in the descriptor halves", flip));
      for (int m = 6; m < 10; m++) begin
        int u = (m - 6) / 2;
        rts_t flipped;
        key = exact_key();
        if (u == 1) send_rts(make_rts(key));
        wait_quiet(400, "fill lower bank");
        inject(m, double_flip);
        flipped = make_rts(key);
        send_rts(flipped);
        wait_quiet(400, "store with the flip");
        from = get_log.size();
        for (int k = 0; k <= u; k++) send_rcv(make_rcv(key, 82));
        wait_quiet(400, "take");
        ecc_expect(m, double_flip, uk_index(key, u), uk_index(key, u), $sformatf("UD memory %0d", m));
        if (double_flip) begin
          flipped.retry = 1;
          send_rts(flipped);
          wait_quiet(400, "resend takes the reposted receive");
        end
      end

      note($sformatf("%s flips in the pending-get halves", flip));
      for (int m = 10; m < 12; m++) begin
        inject(m, double_flip);
        arm_gets('{83}, g);
        send_cpl(make_cpl(g[0].index, g[0].generation, model.session, 1, 0));
        wait_quiet(400, "reissue");
        ecc_expect(m, double_flip, g[0].index, g[0].index, $sformatf("PG memory %0d", m));
        if (double_flip) begin
          send_cpl(make_cpl(g[0].index, g[0].generation + 2'd1, model.session, 0, 1));
          wait_quiet(400, "completion of a freed entry");
          if (model.cpl_error[19:18] != KIND_UNARMED) fail("model: freed entry not unarmed");
          reg_check(ADDR_CPL_ERROR, 32'h800f_ffff, model.cpl_error, "completion after a lost reissue");
        end else begin
          send_cpl(make_cpl(g[0].index, g[0].generation + 2'd1, model.session, 0, 1));
          wait_quiet(400, "reissued completion");
        end
      end

      // Counter 2 sits in CT0 and counter 129 in CT1 under either bank select, bit 0 or bit 7
      note($sformatf("%s flips in the counter banks", flip));
      for (int m = 12; m < 14; m++) begin
        int c = m == 12 ? 2 : 129;
        counter_write(c, 26'd20, 26'd21, 4'd14, 1);
        inject(m, double_flip);
        reg_write(ADDR_COUNTER_CONFIG, {1'b1, 1'b0, 4'd14, 26'd21});
        reg_check(ADDR_INJECT, 32'h8000_0000, 32'h0, "INJECT disarmed by the counter write");
        if (double_flip) model.ctr[c].enable = 0;
        arm_gets('{c}, g);
        send_cpl(make_cpl(g[0].index, g[0].generation, model.session, 0, 1));
        wait_quiet(400, "count");
        ecc_expect(m, double_flip, m == 12 ? 1 : 64, m == 12 ? 2 : 1, $sformatf("CT%0d", m - 12));
        reg_write(ADDR_COUNTER_SELECT, c);
        if (double_flip) reg_check(ADDR_COUNTER_CONFIG, 32'h8000_0000, 32'h0, "counter disabled after an uncorrectable word");
        else counter_check(c, "corrected counter");
        counter_write(c, 0, 0, 0, 0);
      end
      reg_check(ADDR_CPL_ERROR_COUNT, 32'hffff_ffff, model.cpl_error_count, "dropped completions");
    end
    ecc_return_repost(3);
    ecc_return_repost(4);
    ecc_reject_balance();
  endtask

  // Memory BIST on every memory
  task automatic test_bist();
    logic [31:0] data;
    int n = 0;
    bit busy_seen = 0;
    note("BIST with the streams closed");
    reg_write(ADDR_BIST_CONTROL, 32'h3fff_0002);
    reg_check(ADDR_STATUS, 32'h40, 32'h40, "BIST select");
    reg_write(ADDR_BIST_CONTROL, 32'h3fff_0003);
    do begin
      reg_read(ADDR_BIST_STATUS, data);
      if (data[0]) busy_seen = 1;
      wait_cycles(64);
      if (++n > 2000) fail("BIST did not finish");
    end while (!data[1]);
    note($sformatf("BIST done after about %0d cycles, status %h", n * 70, data));
    if (!busy_seen) fail("BIST never reported busy");
    if (data[29:16] != 0) fail($sformatf("BIST failed memories %h", data[29:16]));
    if (data[0]) fail("BIST busy and done together");
    check_irq(6'h20, "BIST done");
    reg_check(ADDR_BIST_CONTROL, 32'h1, 32'h0, "start cleared");
    reg_write(ADDR_BIST_CONTROL, 32'h0);
    reg_check(ADDR_STATUS, 32'h40, 32'h0, "BIST deselected");

    note("one memory at a time");
    reg_write(ADDR_BIST_CONTROL, 32'h0008_0002);
    reg_write(ADDR_BIST_CONTROL, 32'h0008_0003);
    n = 0;
    do begin
      reg_read(ADDR_BIST_STATUS, data);
      wait_cycles(64);
      if (++n > 2000) fail("BIST of memory 3 did not finish");
    end while (!data[1]);
    if (data[29:16] != 0) fail($sformatf("BIST failed memories %h", data[29:16]));
    reg_write(ADDR_BIST_CONTROL, 32'h0);

    note("core reset, then traffic");
    core_reset_pulse();
    wait_core_ready();
    open_session();
    run_traffic(600, 0, 100);
  endtask

  // Follow the release of a core reset edge by edge, once with edge 1 (the first core_clk edge after
  // core_rst_n rises) on a cfg_clk edge and once between two. The SESSION write is presented at once.
  // Each edge is judged by what it launched, sampled in the middle of the following cycle.
  task automatic core_release_edges();
    for (int phase = 0; phase < 2; phase++) begin
      int ready_edge = -1;
      int taken_edge = -1;
      int open_edge = -1;
      int ready_want = phase ? 133 : 132;
      string where = phase ? "on" : "off";
      int resp;

      // Hold the reset three core cycles, or four to put edge 1 on the wanted phase
      @(negedge core_clk);
      core_reset_assert();
      repeat (3) @(negedge core_clk);
      if ((cfg_clk == 0) != phase) @(negedge core_clk);
      core_reset_release();
      note($sformatf("core reset released with edge 1 %s a cfg_clk edge", where));
      session_number = session_number + 8'h13;
      fork
        axi_write(ADDR_SESSION, {24'h0, session_number}, 4'hf, resp);
        while (open_edge < 0) begin
          int at;
          @(negedge core_clk);
          at = int'(cycle - core_release_cycle);
          if (ready_edge < 0 && (cfg_awready || cfg_wready || cfg_arready)) begin
            ready_edge = at;
            if (!(cfg_awready && cfg_wready && cfg_arready)) fail("AXI4-Lite readies did not rise on one edge");
          end
          if (taken_edge < 0 && cfg_clk == 0 && cfg_awvalid && cfg_awready && cfg_wvalid && cfg_wready) taken_edge = at + 1;
          if (rts_tready || rcv_tready || cpl_tready) begin
            open_edge = at;
            if (!(rts_tready && rcv_tready && cpl_tready)) fail("stream readies did not rise on one edge");
          end
          if (at > 200) fail("streams not open 200 edges after the core reset");
        end
      join
      note($sformatf("AXI4-Lite readies from edge %0d, SESSION taken on edge %0d, streams open from edge %0d", ready_edge,
                     taken_edge, open_edge));
      if (resp != 0) fail($sformatf("SESSION write after the release answered %0d", resp));
      if (ready_edge != ready_want) fail($sformatf("AXI4-Lite readies high from edge %0d, expected %0d", ready_edge, ready_want));
      if (taken_edge != ready_want + 2) fail($sformatf("SESSION taken on edge %0d, expected %0d", taken_edge, ready_want + 2));
      if (open_edge != taken_edge + 6) fail($sformatf("streams open from edge %0d, expected %0d", open_edge, taken_edge + 6));
      reg_check(ADDR_STATUS, 32'h3, 32'h3, "core ready and session valid after the release");
    end
  endtask

  // Core reset alone
  // A write to TRIGGER[8] and a read of ID presented together, with a core reset after the given
  // number of core cycles. With hold, cfg_bready stays low from the start until after the sweep.
  task automatic write_and_read_across_reset(int offset, bit hold, output int resp, output int read_resp, output bit read_cut);
    logic [31:0] data;
    logic [31:0] value = $urandom;
    reg_read(ADDR_ID, data);
    fork
      axi_write(ADDR_TRIGGER + 16'h20, value, 4'hf, resp);
      axi_read(ADDR_ID, data, read_resp);
      begin
        bready_hold = hold;
        wait_cycles(offset);
        core_reset_pulse();
        if (hold) wait_cycles(SWEEP_CYCLES + 60);
        bready_hold = 0;
      end
    join
    if ((resp != 0 && resp != 2) || (read_resp != 0 && read_resp != 2)) fail($sformatf("accesses cut by a core reset answered %0d and %0d", resp, read_resp));
    if (read_resp == 0 && data != ID_VALUE) fail($sformatf("read cut by a core reset returned %h", data));
    read_cut = read_cut_by_core_reset;
    wait_core_ready();
    reg_read(ADDR_TRIGGER + 16'h20, data);
    if (data != 0 && !(resp == 0 && data == value)) fail($sformatf("TRIGGER[8] reads %h after a write answered %0d", data, resp));
    trigger_shadow[8] = data;
    model.trigger_desc[8] = data;
    open_session();
  endtask

  task automatic test_reset_core();
    int reads_cut;
    int read_resp;
    bit read_cut;
    armed_t old_gets [$];
    logic [7:0] old_session;
    logic [31:0] data;
    int resp;

    core_release_edges();
    open_session();
    setup_triggers();

    note("core reset in mid-traffic");
    gen_on = 1;
    auto_cpl = 1;
    wait_cycles(400 + $urandom_range(50));
    foreach (active[k]) old_gets.push_back('{active[k].index, active[k].generation, 0});
    old_session = model.session;
    gen_on = 0;
    auto_cpl = 0;
    core_reset_pulse();
    fork
      wait_core_ready();
      begin
        wait_cycles(60);
        if (rts_fires + rcv_fires + cpl_fires == 0) fail("no traffic before the reset");
      end
    join
    reg_check(ADDR_BLOCKED, 32'h7ff, 32'h0, "BLOCKED cleared");
    reg_check(ADDR_CPL_ERROR_COUNT, 32'hffff_ffff, 32'h0, "log cleared");
    streams_stop();
    open_session();

    note("completions of gets from before the reset are dropped");
    if (old_gets.size() == 0) fail("no open gets at the reset");
    foreach (old_gets[k]) send_cpl(make_cpl(old_gets[k].index, old_gets[k].generation, old_session, 0, 1));
    wait_quiet(1000, "stale completions");
    reg_check(ADDR_CPL_ERROR_COUNT, 32'hffff_ffff, old_gets.size(), "stale completions logged");
    reg_check(ADDR_CPL_ERROR, 32'h800c_0000, 32'h8000_0000, "stale session kind");
    run_traffic(300, 0, 100);

    note("core reset in each cycle of an AXI4-Lite write and read");
    for (int is_read = 0; is_read < 2; is_read++) begin
      for (int offset = 0; offset < 16; offset++) begin
        longint accept_cycle;
        longint reset_cycle;
        gen_on = 1;
        auto_cpl = 1;
        wait_cycles(30);
        accept_cycle = -1;
        fork
          begin
            if (is_read) begin
              axi_read(ADDR_CAPS, data, resp);
              if (resp == 0 && data[31:16] != 256) fail($sformatf("read cut by a core reset returned %h", data));
            end else begin
              // Rewrite the current number, so that gets leaving while the write is in flight
              // carry the same session whichever side of the write they fall on
              axi_write(ADDR_SESSION, {24'h0, session_number}, 4'hf, resp);
              accept_cycle = last_write_accept_cycle;
            end
          end
          begin
            wait_cycles(offset);
            gen_on = 0;
            auto_cpl = 0;
            reset_cycle = cycle;
            core_reset_pulse();
          end
        join
        if (resp != 0 && resp != 2) fail($sformatf("access cut by a core reset answered %0d", resp));
        wait_core_ready();
        if (!is_read) begin
          reg_read(ADDR_SESSION, data);
          if (resp == 2 && data[31]) fail($sformatf("write answered SLVERR at offset %0d changed SESSION", offset));
          if (resp == 0 && accept_cycle > reset_cycle && !data[31]) fail($sformatf("write taken after the sweep at offset %0d was lost", offset));
          // Judge by the state at the falling pin, since the cycle count races with the cfg edges
          if (resp == 0 && write_open_at_reset && !write_answered_at_reset)
            fail($sformatf("write taken before the core reset at offset %0d answered OKAY after it", offset));
        end
        streams_stop();
        open_session();
      end
      note($sformatf("core reset during %s transfers done", is_read ? "read" : "write"));
    end

    // A write counts as accepted once either half is taken: the other half, taken after the sweep,
    // must be answered SLVERR and must leave the register at its reset value
    for (int data_first = 0; data_first < 2; data_first++) begin
      logic [31:0] value = data_first ? 32'h0dea_dbee : 32'h0bad_cafe;
      string half = data_first ? "data" : "address";
      note($sformatf("write %s taken before a core reset, the other half after the sweep", half));
      fork
        axi_write(ADDR_TRIGGER + 16'h1c, value, 4'hf, resp, data_first ? -120 : 120);
        begin
          wait_cycles(12);
          core_reset_pulse();
        end
      join
      if (!(first_write_part_cycle < core_reset_time_cycle))
        fail($sformatf("split write: the %s was not taken before the core reset", half));
      if (resp != 2) fail($sformatf("split write with its %s taken before a core reset answered %0d, not SLVERR", half, resp));
      reg_check(ADDR_TRIGGER + 16'h1c, 32'hffff_ffff, 32'h0, "split write across a core reset");
      trigger_shadow[7] = 32'h0;
      model.trigger_desc[7] = 32'h0;
      open_session();
    end

    note("read and write taken together, core reset while the second waits");
    reads_cut = 0;
    for (int offset = 0; offset < 12; offset++) begin
      write_and_read_across_reset(offset, 0, resp, read_resp, read_cut);
      reads_cut += read_cut;
    end
    if (reads_cut == 0) fail("no read was taken before a core reset and left unanswered at it");

    // With the write's response held through the reset and the sweep, the read behind it
    // can be issued only when the core is ready again, and must still be refused
    note("read waiting behind a held write response through a core reset and the sweep");
    write_and_read_across_reset(8, 1, resp, read_resp, read_cut);
    if (!read_cut) fail("held response: the read was not taken before the core reset, or was answered before it");
    if (read_resp != 2) fail($sformatf("held response: read taken before the core reset answered %0d, not SLVERR", read_resp));

    note("core reset with test_mode set, the synchronizers bypassed");
    test_mode = 1;
    core_reset_pulse();
    wait_core_ready();
    test_mode = 0;
    open_session();
    run_traffic(200, 0, 100);

    note("access in the first cycle after the release");
    gen_on = 1;
    auto_cpl = 1;
    wait_cycles(40);
    gen_on = 0;
    auto_cpl = 0;
    core_reset_pulse();
    axi_read(ADDR_ID, data, resp);
    if (resp != 0 || data != ID_VALUE) fail("first access after the core reset");
    streams_stop();
    open_session();
    run_traffic(300, 0, 100);

    note("both resets together from random inputs");
    model_check = 0;
    axi_checks = 0;
    scramble_inputs(10);
    streams_stop();
    both_reset_pulse();
    model_check = 1;
    axi_checks = 1;
    wait_core_ready();
    open_session();
    run_traffic(300, 0, 100);
  endtask

  // cfg reset alone
  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [31:0] prior;
    int resp;
    longint release_cycle;
    open_session();
    setup_triggers();
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    note("cfg reset in each cycle of an AXI4-Lite transfer, traffic at full rate");
    gen_on = 1;
    auto_cpl = 1;
    for (int is_read = 0; is_read < 2; is_read++) begin
      for (int offset = 0; offset < 16; offset++) begin
        reg_read(ADDR_TRIGGER + 16'h14, prior);
        fork
          begin
            if (is_read) axi_read(ADDR_CAPS, data, resp);
            else axi_write(ADDR_TRIGGER + 16'h14, prior + 1, 4'hf, resp);
          end
          begin
            wait_cycles(offset);
            cfg_reset_pulse();
          end
        join

        // Present an access in the first cfg cycle after the release
        release_cycle = cycle;
        axi_read(ADDR_ID, data, resp);
        if (resp != 0 || data != ID_VALUE) fail($sformatf("first read after the cfg reset at offset %0d answered %0d with %h", offset, resp, data));
        // Check the address handshake, which lands in the first cfg cycle after the two-stage
        // synchronizer, at most 6 core edges after the pin. The data phase waits on the random rready.
        if (last_read_accept_cycle - release_cycle > 6)
          fail($sformatf("first read after the cfg reset taken %0d core cycles after the release", last_read_accept_cycle - release_cycle));
        reg_read(ADDR_TRIGGER + 16'h14, data);
        if (data != prior && data != prior + 1) fail($sformatf("TRIGGER[5] reads %h after a cut write of %h over %h", data, prior + 1, prior));
        trigger_shadow[5] = data;
        model.trigger_desc[5] = data;
        reg_check(ADDR_STATUS, 32'h3, 32'h3, "core untouched by the cfg reset");
      end
    end
    gen_on = 0;
    drain_completions();
    auto_cpl = 0;
    gen_clear();
    reg_check(ADDR_SESSION, 32'h8000_00ff, {1'b1, 23'h0, session_number}, "session kept");

    note("cfg reset at its minimum length, write in its first cycle");
    cfg_reset_pulse();
    reg_write(ADDR_TRIGGER + 16'h18, 32'h600d_f00d);
    reg_check(ADDR_TRIGGER + 16'h18, 32'hffff_ffff, 32'h600d_f00d, "write after cfg reset");
    model.trigger_desc[6] = 32'h600d_f00d;
    trigger_shadow[6] = 32'h600d_f00d;
    run_traffic(400, 10, 80);
  endtask

  // Sequence wrap
  task automatic preset(longint unsigned value, bit posting);
    reg_write(ADDR_SEQ_LOW, value[31:0]);
    reg_write(ADDR_SEQ_HIGH, {24'h0, value[39:32]});
    reg_write(ADDR_SEQ_LOAD, posting ? 32'h1 : 32'h2);
  endtask

  task automatic test_wrap();
    logic [63:0] key;
    rcv_t w;
    rcv_t r [6];
    rts_t s [4];
    rts_t x;
    rcv_t keep;
    int from;
    logic [15:0] want [$];

    open_session();

    note("posting order across the wrap of the posting number");
    preset(SEQ_LIMIT - 3, 1);
    key = {wild_context(), 20'h0abcd, 32'h1234_5678};
    w = make_rcv(key, 90, 0, 1);
    send_rcv(w);
    for (int k = 0; k < 4; k++) begin
      r[k] = make_rcv(key, 90);
      send_rcv(r[k]);
    end
    wait_quiet(400, "post across the wrap");
    from = get_log.size();
    send_rts(make_rts(key));
    send_rts(make_rts(key));
    wait_quiet(400, "take two");
    r[4] = make_rcv(key, 90);
    r[5] = make_rcv(key, 90);
    send_rcv(r[4]);
    send_rcv(r[5]);
    wait_quiet(400, "post after the wrap");
    for (int k = 0; k < 5; k++) send_rts(make_rts(key));
    wait_quiet(400, "take the rest");
    want = '{w.handle, r[0].handle, r[1].handle, r[2].handle, r[3].handle, r[4].handle, r[5].handle};
    foreach (want[k]) if (get_log[from + k].beat.rcv_handle != want[k])
      fail($sformatf("after the wrap GET %0d took receive %h, expected %h", k, get_log[from + k].beat.rcv_handle, want[k]));

    note("arrival order across the wrap of the arrival number");
    preset(SEQ_LIMIT - 3, 0);
    key = exact_key();
    s[0] = make_rts(key);
    s[1] = make_rts(key);
    x = make_rts(exact_key());
    send_rts(s[0]);
    send_rts(s[1]);
    send_rts(x);
    wait_quiet(400, "store across the wrap");
    from = get_log.size();
    send_rcv(make_rcv(key, 91));
    wait_quiet(400, "take oldest");
    s[2] = make_rts(key);
    send_rts(s[2]);
    wait_quiet(400, "store after the wrap");
    send_rcv(make_rcv(key, 91));
    send_rcv(make_rcv(key, 91));
    send_rcv(make_rcv(x.key, 91));
    wait_quiet(400, "take the rest");
    if (get_log[from].beat.rts_handle != s[0].handle || get_log[from + 2].beat.rts_handle != s[1].handle ||
        get_log[from + 3].beat.rts_handle != s[2].handle)
      fail("stored RTS not taken in arrival order across the wrap");

    note("wildcard search across the wrap");
    preset(SEQ_LIMIT - 2, 0);
    key = exact_key();
    s[0] = make_rts(key);
    s[1] = make_rts({key[63:32], ~key[31:0]});
    send_rts(s[0]);
    send_rts(s[1]);
    wait_quiet(400, "store");
    s[2] = make_rts({key[63:32], key[31:0] ^ 32'h5});
    send_rts(s[2]);
    wait_quiet(400, "store after the wrap");
    from = get_log.size();
    for (int k = 0; k < 3; k++) send_rcv(make_rcv(key, 92, 0, 1));
    wait_quiet(2000, "search");
    if (get_log[from].beat.rts_handle != s[0].handle || get_log[from + 1].beat.rts_handle != s[1].handle || get_log[from + 2].beat.rts_handle != s[2].handle)
      fail("wildcard search not in arrival order across the wrap");

    note("an entry alive at its second wrap is logged");
    reg_check(ADDR_STATUS, 32'h10, 32'h0, "order window clear");
    reg_write(ADDR_IRQ_ENABLE, 32'h08);
    keep = make_rcv(exact_key(), 93);
    preset(SEQ_LIMIT - 1, 1);
    send_rcv(keep);
    send_rcv(make_rcv(exact_key(), 93));
    wait_quiet(400, "first wrap");
    reg_check(ADDR_STATUS, 32'h10, 32'h0, "order window after one wrap");
    preset(SEQ_LIMIT - 1, 1);
    send_rcv(make_rcv(exact_key(), 93));
    send_rcv(make_rcv(exact_key(), 93));
    wait_quiet(400, "second wrap");
    if (!model.order_window) fail("model: no order window event");
    reg_check(ADDR_STATUS, 32'h10, 32'h10, "order window after the second wrap");
    check_irq(6'h08, "order window");
    wait_cycles(8);
    if (!cfg_irq) fail("cfg_irq low with the order window enabled");
    send_rts(make_rts(keep.key));
    wait_quiet(400, "take the old receive");
    foreach (get_log[k]) if (get_log[k].beat.kind == TYPE_GET && model.pg[get_log[k].beat.index].armed && model.pg[get_log[k].beat.index].generation == get_log[k].beat.generation)
      send_cpl(make_cpl(get_log[k].beat.index, get_log[k].beat.generation, model.session, 0, 1));
    wait_quiet(2000, "completions");
  endtask

  // Sustained workload
  task automatic test_workload();
    int match_pct;
    int cpl_pct;
    open_session();
    setup_triggers();
    setup_counters(0, 16);
    note("warm-up");
    gen_on = 1;
    auto_cpl = 1;
    cpl_error_pct = 1;
    wait_cycles(1500);
    match_window_start = cycle + 1;
    match_window_end = cycle + 1 + 16000;
    note("measuring 16000 cycles");
    wait_cycles(16001);
    match_pct = int'((match_ops * 100) / window_cycles);
    cpl_pct = int'((cpl_ops * 100) / window_cycles);
    note($sformatf("window %0d cycles: %0d match operations, %0d completions, %0d gets armed, %0d pending",
                   window_cycles, match_ops, cpl_ops, model.gets_armed, model.pg_armed()));
    $display("FIGURE match_ops_pct %0d", match_pct);
    $display("FIGURE cpl_ops_pct %0d", cpl_pct);
    gen_on = 0;
    drain_completions();
    cpl_error_pct = 0;
    auto_cpl = 0;
    for (int c = 0; c < 16; c += 3) counter_check(c, "workload counter");
  endtask

  // Power virus for the sign-off power and IR runs. The macro shares are counted from the operations
  // seen at the ports, by the accesses that the architecture gives each of them.
  localparam int VIRUS_STORED = 256;
  localparam int VIRUS_WARM = 600;
  localparam int VIRUS_WINDOW = 6000;

  task automatic test_virus();
    string names [14] = '{"pr0", "pr1", "pr2", "pr3", "uk0", "uk1", "ud0_wide", "ud0_narrow", "ud1_wide", "ud1_narrow",
                          "pg_wide", "pg_narrow", "ct0", "ct1"};
    longint at_start [14];
    longint busy [14];
    int match_pct;
    int cpl_pct;
    longint start;

    open_session();
    note($sformatf("virus: store %0d RTS", VIRUS_STORED));
    cpl_segments = 2;
    auto_cpl = 1;
    virus_on = 1;
    while (virus_stored.size() < VIRUS_STORED) @(posedge core_clk);
    note("virus: receives take the stored RTS, completions in every cycle");
    virus_take = 1;
    wait_cycles(VIRUS_WARM);

    // Measure the window
    start = cycle + 1;
    foreach (at_start[m]) at_start[m] = model.access[m];
    match_window_start = start;
    match_window_end = start + VIRUS_WINDOW;
    note($sformatf("virus: measuring %0d cycles", VIRUS_WINDOW));
    wait_cycles(VIRUS_WINDOW + 1);
    for (int m = 0; m < 12; m++) busy[m] = model.access[m] - at_start[m];
    for (int bank = 0; bank < 2; bank++) begin
      longint at;
      busy[12 + bank] = 0;
      if (model.ct_busy[bank].first(at))
        do if (at >= start && at < start + VIRUS_WINDOW) busy[12 + bank]++; while (model.ct_busy[bank].next(at));
    end
    match_pct = int'((match_ops * 100) / window_cycles);
    cpl_pct = int'((cpl_ops * 100) / window_cycles);
    note($sformatf("window %0d cycles: %0d match operations, %0d completions, %0d stored RTS", window_cycles, match_ops, cpl_ops,
                   virus_stored.size()));
    $display("FIGURE match_ops_pct %0d", match_pct);
    $display("FIGURE cpl_ops_pct %0d", cpl_pct);
    foreach (names[m]) $display("FIGURE %s_busy_pct %0d", names[m], int'((busy[m] * 100.0) / VIRUS_WINDOW));

    // Drain
    virus_take = 0;
    virus_on = 0;
    drain_completions();
    auto_cpl = 0;
    cpl_segments = 0;
  endtask

  // Uncontended latency
  task automatic test_latency();
    int worst = 0;
    open_session();
    for (int k = 0; k < 4; k++) begin
      logic [63:0] key = exact_key();
      rts_t s = make_rts(key);
      int at;
      int latency;
      for (int j = 0; j < k; j++) send_rcv(make_rcv(key, 0));
      send_rcv(make_rcv(key, 0));
      wait_quiet(400, "post");
      send_rts(s);
      wait_quiet(400, "match");
      at = find_get(s.handle);
      latency = int'(get_log[at].cycle - rts_fire_cycle[s.handle]);
      note($sformatf("RTS to GET with %0d receives of the key posted: %0d cycles", k + 1, latency));
      if (latency > worst) worst = latency;
      for (int j = 0; j < k; j++) send_rts(make_rts(key));
      wait_quiet(400, "clear");
    end
    $display("FIGURE rts_get_latency_cycles %0d", worst);
    begin
      logic [63:0] key = exact_key();
      rcv_t r = make_rcv(key, 0);
      rts_t s = make_rts(key);
      int at;
      send_rts(s);
      wait_quiet(400, "store");
      send_rcv(r);
      wait_quiet(400, "take");
      at = find_get(s.handle);
      note($sformatf("receive to GET for a stored RTS: %0d cycles", get_log[at].cycle - rcv_fire_cycle[r.handle]));
    end
  endtask

  // Acknowledge return mode behind a receive that was taken on rcv but not yet admitted. The results
  // are held back with get_tready low until M1 stops, so that R3 waits in the ingress across the write.
  task automatic test_return_ack();
    logic [11:0] context_id = wild_context();
    rcv_t fill [$];
    rcv_t r0;
    rcv_t r1;
    rcv_t r2;
    rcv_t r3;
    rts_t a0;
    rts_t a1;
    rts_t held [$];
    int resp;
    longint answered;
    longint released;

    open_session();
    note("model case 1: return acknowledge behind a presented receive");
    for (int e = 0; e < cam_size - 1; e++) begin
      fill.push_back(make_rcv({context_id, 20'h0000c, 32'($urandom)}, 117, 0, 1));
      send_rcv(fill[e]);
    end
    r0 = make_rcv({context_id, 20'h0000b, 32'h0}, 117, 0, 1);
    send_rcv(r0);
    wait_quiet(400, "case 1: R0 posted");
    send_rts(make_rts({context_id, 20'h0000b, 32'($urandom)}));
    wait_quiet(400, "case 1: B0 takes R0");
    r1 = make_rcv({context_id, 20'h0000a, 32'h0}, 117, 0, 1);
    r2 = make_rcv({context_id, 20'h0000a, 32'h0}, 117, 0, 1);
    r3 = make_rcv({context_id, 20'h0000a, 32'h0000_0077}, 117);
    a0 = make_rts({context_id, 20'h0000a, 32'h0000_0066});
    a1 = make_rts({context_id, 20'h0000a, 32'h0000_0077});
    send_rcv(r1);
    wait_quiet(400, "case 1: R1 takes the last entry");
    send_rcv(r2);
    wait_quiet(400, "case 1: R2 returned");
    reg_check(ADDR_RETURN, 32'hffff_ffff, {16'd1, r2.handle}, "case 1: R2 returned");

    // Fill the result path so that M1 admits nothing, then present R3 and A0
    get_ready_pct = 0;
    for (int k = 0; k < 40; k++) begin
      held.push_back(make_rts(exact_key()));
      send_rts(held[k]);
    end
    wait_cycles(100);
    if (rts_queue.size() == 0) fail("case 1: M1 not held with get_tready low");
    send_rcv(r3);
    send_rts(a0);
    while (!rcv_fire_cycle.exists(r3.handle)) @(posedge core_clk);
    wait_cycles(4);
    fork
      begin
        axi_write(ADDR_RETURN_ACK, 32'h1, 4'hf, resp);
        answered = cycle;
      end
      begin
        wait_cycles(80);
        released = cycle;
        get_ready_pct = 100;
      end
    join
    if (resp != 0) fail("case 1: RETURN_ACK answered with an error");
    if (answered < released) note("case 1: RETURN_ACK answered while R3, taken on rcv before the write, still waited in the ingress");
    wait_quiet(2000, "case 1: held traffic");
    expect_pair(a0, r1, "case 1: A0");
    send_rcv(r2);
    send_rcv(r3);
    wait_quiet(400, "case 1: R2 and R3 reposted");
    send_rts(a1);
    wait_quiet(400, "case 1: A1");
    expect_pair(a1, r2, "case 1: A1 takes the older repost");
    if (answered < released) fail("case 1: RETURN_ACK answered before R3 was returned");
    send_rts(make_rts(r3.key));
    foreach (fill[e]) send_rts(make_rts({context_id, 20'h0000c, 32'($urandom)}));
    foreach (held[k]) send_rcv(make_rcv(held[k].key, 117));
    complete_all("case 1: cleanup");
  endtask

  task automatic run_test(string name);
    case (name)
      "basic": begin
        test_return_ack();
        test_basic();
      end
      "tables": test_tables();
      "race": test_race();
      "completions": test_completions();
      "registers": test_registers();
      "ecc": test_ecc();
      "bist": test_bist();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "wrap": test_wrap();
      "workload": begin
        string mix = "wildcards";
        void'($value$plusargs("mix=%s", mix));
        if (mix == "virus") test_virus();
        else test_workload();
      end
      "latency": test_latency();
      "return_ack": test_return_ack();
      default: fail({"unknown test ", name});
    endcase
    note({"test ", name, " finished"});
  endtask

  initial begin : main
    int seed = 1;
    model = new(8);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    foreach (pr_remove_stamp[b, i]) begin
      pr_remove_stamp[b][i] = -1000;
      pr_look_stamp[b][i] = -1000;
    end
    foreach (uk_remove_stamp[b, i]) begin
      uk_remove_stamp[b][i] = -1000;
      uk_look_stamp[b][i] = -1000;
    end
    $display("[0] test %s, core_clk period %0.3f ns", test_name, period_ns);
    start_up();
    run_test(test_name);
    wait_quiet(6000, "final drain");
    check_quiet_logs();
    note($sformatf("%0d rts, %0d receives, %0d completions, %0d get beats, %0d triggers", rts_fires, rcv_fires, cpl_fires, gets_seen, trg_seen));
    $display("BENCH PASS");
    $finish;
  end

endmodule
