// Match engine reference model

package rme_ref_pkg;

  localparam int PG_ENTRIES = 256;
  localparam int COUNTERS = 256;
  localparam int BUCKETS = 64;
  localparam int MEMORIES = 14;
  localparam longint unsigned SEQ_LIMIT = 64'h100_0000_0000;

  localparam logic [1:0] TYPE_GET = 2'd0;
  localparam logic [1:0] TYPE_REJECT = 2'd1;
  localparam logic [1:0] TYPE_ACCEPT = 2'd2;

  localparam int KIND_SESSION = 0;
  localparam int KIND_UNARMED = 1;
  localparam int KIND_GENERATION = 2;
  localparam int KIND_SECOND_ERROR = 3;

  // Stream headers
  typedef struct packed {
    logic [28:0] reserved;
    logic        first;
    logic        retry;
    logic [28:0] user;
    logic [31:0] length;
    logic [63:0] address;
    logic [19:0] initiator;
    logic [15:0] handle;
    logic [63:0] key;
  } rts_t;

  typedef struct packed {
    logic [37:0] reserved;
    logic        any_tag;
    logic        any_source;
    logic [7:0]  counter;
    logic [15:0] handle;
    logic [63:0] key;
  } rcv_t;

  typedef struct packed {
    logic [42:0] reserved;
    logic        last;
    logic [1:0]  status;
    logic [7:0]  session;
    logic [1:0]  generation;
    logic [7:0]  index;
  } cpl_t;

  typedef struct packed {
    logic [57:0] reserved;
    logic        reissue;
    logic [28:0] user;
    logic [31:0] length;
    logic [63:0] address;
    logic [19:0] initiator;
    logic [15:0] rcv_handle;
    logic [15:0] rts_handle;
    logic [7:0]  session;
    logic [1:0]  generation;
    logic [7:0]  index;
    logic [1:0]  kind;
  } get_t;

  typedef struct packed {
    logic [19:0] reserved;
    logic [3:0]  trigger;
    logic [7:0]  counter;
    logic [31:0] descriptor;
  } trg_t;

  // Key hashes
  function automatic logic [7:0] rot8(logic [7:0] value, int amount);
    int shift = amount % 8;
    if (shift == 0) return value;
    return (value << shift) | (value >> (8 - shift));
  endfunction

  function automatic logic [7:0] pr_index(logic [63:0] key, int bank);
    int skew [4] = '{1, 2, 3, 4};
    logic [7:0] result = key[7:0];
    for (int i = 1; i < 8; i++) result ^= rot8(key[8*i +: 8], i * skew[bank]);
    return result;
  endfunction

  function automatic logic [7:0] uk_index(logic [63:0] key, int bank);
    int skew [2] = '{1, 2};
    logic [7:0] result = '0;
    for (int i = 0; i < 8; i++) result ^= rot8(key[8*i +: 8], i * skew[bank]);
    return result;
  endfunction

  function automatic int bucket_of(logic [63:0] key);
    return int'(uk_index(key, 0) & 8'h3f);
  endfunction

  function automatic logic [63:0] make_key(logic [11:0] context_id, logic [19:0] source, logic [31:0] tag);
    return {context_id, source, tag};
  endfunction

  function automatic bit wild_match(logic [63:0] entry, bit any_source, bit any_tag, logic [63:0] key);
    if (entry[63:52] != key[63:52]) return 0;
    if (!any_source && entry[51:32] != key[51:32]) return 0;
    if (!any_tag && entry[31:0] != key[31:0]) return 0;
    return 1;
  endfunction

  // Table entries and expected beats
  typedef struct {
    bit              valid;
    bit              bad;
    logic [63:0]     key;
    bit              any_source;
    bit              any_tag;
    logic [15:0]     handle;
    logic [7:0]      counter;
    longint unsigned seq;
    bit              old;
  } rcv_entry_t;

  typedef struct {
    bit              valid;
    bit              bad_key;
    bit              bad_desc;
    rts_t            rts;
    longint unsigned seq;
    bit              old;
    int              id;
  } uk_entry_t;

  typedef struct {
    logic [1:0]  kind;
    get_t        beat;
    logic [7:0]  counter;
    int          index;
    int          accept_id;
    int          stored_id;
    longint      due;
  } expect_t;

  typedef struct {
    bit         armed;
    bit         known;
    logic [1:0] generation;
    bit         reissued;
    bit         bad;
    logic [7:0] counter;
    logic [7:0] session;
    get_t       image;
  } pg_entry_t;

  typedef struct {
    logic [25:0] count;
    logic [25:0] threshold;
    logic [3:0]  trigger;
    bit          enable;
  } counter_t;

  class rme_model;
    int               cam_size;
    rcv_entry_t       pr [4][256];
    rcv_entry_t       cam [16];
    uk_entry_t        uk [2][256];
    int               rej [BUCKETS];
    longint unsigned  post_seq;
    longint unsigned  arrival_seq;
    bit               order_window;
    bit               blocked_overflow;
    bit               return_mode;
    logic [15:0]      return_handle;
    int               return_count;
    logic [7:0]       session;
    logic [7:0]       session_prior;
    bit               session_open;
    pg_entry_t        pg [PG_ENTRIES];
    counter_t         ctr [COUNTERS];
    logic [31:0]      trigger_desc [16];
    int               inject [MEMORIES];
    expect_t          expected [$];
    trg_t             expected_trg [$];
    bit               accept_seen [int];
    int               next_id;
    int               cpl_error_count;
    logic [31:0]      cpl_error;
    int               irq_events [6];
    int               lookups;
    int               posts;
    int               gets_armed;
    int               counted;
    int               latency;
    int               pr_inserts;
    int               uk_inserts;
    longint           access [MEMORIES];
    bit               ct_busy [2][longint];

    function new(int entries);
      cam_size = entries;
      latency = 4000;
      foreach (trigger_desc[n]) trigger_desc[n] = '0;
      reset();
    endfunction

    // Clear core state
    function void reset();
      foreach (pr[b, i]) pr[b][i].valid = 0;
      foreach (cam[e]) cam[e].valid = 0;
      foreach (uk[b, i]) uk[b][i].valid = 0;
      foreach (rej[h]) rej[h] = 0;
      foreach (pg[i]) begin
        pg[i].armed = 0;
        pg[i].known = 0;
        pg[i].reissued = 0;
        pg[i].bad = 0;
      end
      foreach (ctr[c]) ctr[c] = '{default: '0};
      foreach (inject[m]) inject[m] = 0;
      foreach (irq_events[k]) irq_events[k] = 0;
      post_seq = 0;
      arrival_seq = 0;
      order_window = 0;
      blocked_overflow = 0;
      return_mode = 0;
      return_handle = '0;
      return_count = 0;
      session = '0;
      session_prior = '0;
      session_open = 0;
      expected.delete();
      expected_trg.delete();
      accept_seen.delete();
      cpl_error_count = 0;
      cpl_error = '0;
      pr_inserts = 0;
      uk_inserts = 0;
      foreach (access[m]) access[m] = 0;
      ct_busy[0].delete();
      ct_busy[1].delete();
    endfunction

    // Sequence numbers
    function longint unsigned take_post_seq(output bit mark_old);
      longint unsigned number = post_seq;
      post_seq = (post_seq + 1) % SEQ_LIMIT;
      mark_old = 0;
      if (post_seq == 0) begin
        foreach (pr[b, i]) if (pr[b][i].valid) begin
          if (pr[b][i].old) order_window = 1;
          pr[b][i].old = 1;
        end
        for (int e = 0; e < cam_size; e++) if (cam[e].valid) begin
          if (cam[e].old) order_window = 1;
          cam[e].old = 1;
        end
        mark_old = 1;
      end
      return number;
    endfunction

    function longint unsigned take_arrival_seq(output bit mark_old);
      longint unsigned number = arrival_seq;
      arrival_seq = (arrival_seq + 1) % SEQ_LIMIT;
      mark_old = 0;
      if (arrival_seq == 0) begin
        foreach (uk[b, i]) if (uk[b][i].valid) begin
          if (uk[b][i].old) order_window = 1;
          uk[b][i].old = 1;
        end
        mark_old = 1;
      end
      return number;
    endfunction

    function bit older(bit old_a, longint unsigned seq_a, bit old_b, longint unsigned seq_b);
      if (old_a != old_b) return old_a;
      return seq_a < seq_b;
    endfunction

    // Count the macro accesses that the architecture gives each operation. Both halves of a UD or
    // PG word are read and written together.
    function void touch_ud(int u);
      access[6 + 2 * u]++;
      access[7 + 2 * u]++;
    endfunction

    function void touch_pg();
      access[10]++;
      access[11]++;
    endfunction

    // Free the entries whose words an operation reads as uncorrectable
    function void free_bad_pr(logic [63:0] key);
      for (int b = 0; b < 4; b++) begin
        int i = pr_index(key, b);
        if (pr[b][i].valid && pr[b][i].bad) begin
          pr[b][i].valid = 0;
          irq_events[0]++;
        end
      end
    endfunction

    function void free_bad_uk(logic [63:0] key);
      for (int u = 0; u < 2; u++) begin
        int i = uk_index(key, u);
        if (uk[u][i].valid && uk[u][i].bad_key) begin
          uk[u][i].valid = 0;
          irq_events[0]++;
        end
      end
    endfunction

    // Expected get beats
    function void expect_answer(logic [1:0] kind, rts_t rts, longint now, bit ud_error);
      expect_t e;
      e.kind = kind;
      e.beat = '0;
      e.beat.kind = kind;
      e.beat.session = session;
      e.beat.rts_handle = rts.handle;
      e.beat.initiator = ud_error ? 20'h0 : rts.initiator;
      e.beat.address = rts.key;
      e.index = -1;
      e.accept_id = -1;
      e.stored_id = -1;
      e.due = now + latency;
      expected.push_back(e);
    endfunction

    function void expect_get(rts_t rts, logic [15:0] rcv_handle, logic [7:0] counter, int accept_id, longint now);
      expect_t e;
      e.kind = TYPE_GET;
      e.beat = '0;
      e.beat.kind = TYPE_GET;
      e.beat.session = session;
      e.beat.rts_handle = rts.handle;
      e.beat.rcv_handle = rcv_handle;
      e.beat.initiator = rts.initiator;
      e.beat.address = rts.address;
      e.beat.length = rts.length;
      e.beat.user = rts.user;
      e.counter = counter;
      e.index = -1;
      e.accept_id = accept_id;
      e.stored_id = -1;
      e.due = now + latency;
      expected.push_back(e);
    endfunction

    function void bump_rej(int h);
      if (rej[h] == 1023) begin
        blocked_overflow = 1;
        irq_events[4]++;
      end else begin
        rej[h]++;
      end
    endfunction

    function int blocked_sum();
      int sum = 0;
      foreach (rej[h]) sum += rej[h];
      return sum > 2047 ? 2047 : sum;
    endfunction

    // RTS lookup
    function void rts_op(rts_t rts, longint now);
      int h = bucket_of(rts.key);
      int blocked = rej[h];
      bit mark_old;
      longint unsigned number;
      int best_bank = -1;
      int best_slot = -1;
      bit best_old = 0;
      longint unsigned best_seq = 0;
      rcv_entry_t taken;
      number = take_arrival_seq(mark_old);
      lookups++;
      for (int b = 0; b < 4; b++) access[b]++;
      free_bad_pr(rts.key);

      // Check the blocked count
      if (blocked != 0 && !rts.first) begin
        expect_answer(TYPE_REJECT, rts, now, 0);
        if (!rts.retry) bump_rej(h);
        return;
      end

      // Search posted receives
      for (int b = 0; b < 4; b++) begin
        int i = pr_index(rts.key, b);
        if (pr[b][i].valid && !pr[b][i].bad && pr[b][i].key[63:8] == rts.key[63:8] && pr[b][i].key[7:0] == rts.key[7:0]) begin
          if (best_bank < 0 || older(pr[b][i].old, pr[b][i].seq, best_old, best_seq)) begin
            best_bank = b;
            best_slot = i;
            best_old = pr[b][i].old;
            best_seq = pr[b][i].seq;
          end
        end
      end
      for (int e = 0; e < cam_size; e++) begin
        if (cam[e].valid && wild_match(cam[e].key, cam[e].any_source, cam[e].any_tag, rts.key)) begin
          if (best_bank < 0 || older(cam[e].old, cam[e].seq, best_old, best_seq)) begin
            best_bank = 4;
            best_slot = e;
            best_old = cam[e].old;
            best_seq = cam[e].seq;
          end
        end
      end
      if (best_bank >= 0) begin
        if (best_bank < 4) begin
          taken = pr[best_bank][best_slot];
          pr[best_bank][best_slot].valid = 0;
        end else begin
          taken = cam[best_slot];
          cam[best_slot].valid = 0;
        end
        expect_get(rts, taken.handle, taken.counter, -1, now);
        if (rts.retry && rej[h] != 0) rej[h]--;
        return;
      end

      // Store as unexpected
      for (int u = 0; u < 2; u++) begin
        int i = uk_index(rts.key, u);
        if (!uk[u][i].valid) begin
          uk[u][i].valid = 1;
          uk[u][i].rts = rts;
          uk[u][i].seq = number;
          uk[u][i].old = mark_old;
          uk[u][i].id = next_id;
          uk_inserts++;
          access[4 + u]++;
          touch_ud(u);
          uk[u][i].bad_key = inject[4 + u] == 2;
          uk[u][i].bad_desc = inject[6 + 2 * u] == 2 || inject[7 + 2 * u] == 2;
          inject[4 + u] = 0;
          inject[6 + 2 * u] = 0;
          inject[7 + 2 * u] = 0;
          expect_answer(TYPE_ACCEPT, rts, now, 0);
          expected[$].stored_id = next_id;
          next_id++;
          if (rts.retry && rej[h] != 0) rej[h]--;
          return;
        end
      end

      expect_answer(TYPE_REJECT, rts, now, 0);
      if (!rts.retry) bump_rej(h);
    endfunction

    // Receive post
    function void rcv_op(rcv_t rcv, longint now);
      bit mark_old;
      longint unsigned number;
      number = take_post_seq(mark_old);
      posts++;
      if (return_mode) begin
        if (!rcv.any_source && !rcv.any_tag) begin
          access[4]++;
          access[5]++;
          free_bad_uk(rcv.key);
        end
        if (return_count < 65535) return_count++;
        return;
      end
      rcv_take(rcv, number, mark_old, now);
    endfunction

    function void rcv_take(rcv_t rcv, longint unsigned number, bit mark_old, longint now);
      bit is_wild = rcv.any_source || rcv.any_tag;
      int best_bank = -1;
      int best_slot = -1;
      bit best_old = 0;
      longint unsigned best_seq = 0;
      uk_entry_t taken;
      if (!is_wild) begin
        access[4]++;
        access[5]++;
        free_bad_uk(rcv.key);
      end

      // Search unexpected RTS
      for (int u = 0; u < 2; u++) begin
        for (int i = 0; i < 256; i++) begin
          if (!is_wild && i != uk_index(rcv.key, u)) continue;
          if (!uk[u][i].valid || uk[u][i].bad_key) continue;
          if (!wild_match(rcv.key, rcv.any_source, rcv.any_tag, uk[u][i].rts.key)) continue;
          if (best_bank < 0 || older(uk[u][i].old, uk[u][i].seq, best_old, best_seq)) begin
            best_bank = u;
            best_slot = i;
            best_old = uk[u][i].old;
            best_seq = uk[u][i].seq;
          end
        end
      end
      if (best_bank >= 0) begin
        taken = uk[best_bank][best_slot];
        uk[best_bank][best_slot].valid = 0;
        touch_ud(best_bank);
        // Count the late REJECT in the bucket like any other reject, because its resend is accepted
        // with retry set and decrements the count
        if (taken.bad_desc) begin
          expect_answer(TYPE_REJECT, taken.rts, now, 1);
          irq_events[0]++;
          bump_rej(bucket_of(taken.rts.key));
          rcv_take(rcv, number, mark_old, now);
          return;
        end
        expect_get(taken.rts, rcv.handle, rcv.counter, taken.id, now);
        return;
      end

      // Post the receive
      if (!is_wild) begin
        for (int b = 0; b < 4; b++) begin
          int i = pr_index(rcv.key, b);
          if (!pr[b][i].valid) begin
            pr[b][i] = '{1, inject[b] == 2, rcv.key, 0, 0, rcv.handle, rcv.counter, number, mark_old};
            inject[b] = 0;
            pr_inserts++;
            access[b]++;
            return;
          end
        end
      end
      for (int e = 0; e < cam_size; e++) begin
        if (!cam[e].valid) begin
          cam[e] = '{1, 0, rcv.key, rcv.any_source, rcv.any_tag, rcv.handle, rcv.counter, number, mark_old};
          return;
        end
      end

      // Enter return mode
      return_mode = 1;
      return_handle = rcv.handle;
      return_count = 1;
      irq_events[2]++;
    endfunction

    // Accept either session on a GET between the acceptance and the response of a SESSION write,
    // since the write takes effect somewhere in that interval. Once it has, free every entry whose
    // GET carried the earlier session.
    function void session_write(logic [7:0] number);
      session_prior = session;
      session = number;
      session_open = 1;
    endfunction

    function void session_settle();
      session_open = 0;
      foreach (pg[i]) if (pg[i].armed && pg[i].session != session) pg[i].armed = 0;
    endfunction

    function void return_ack();
      return_mode = 0;
      return_handle = '0;
      return_count = 0;
    endfunction

    function int cam_used();
      int used = 0;
      for (int e = 0; e < cam_size; e++) used += cam[e].valid;
      return used;
    endfunction

    function int uk_used();
      int used = 0;
      foreach (uk[u, i]) used += uk[u][i].valid;
      return used;
    endfunction

    function int pr_used();
      int used = 0;
      foreach (pr[b, i]) used += pr[b][i].valid;
      return used;
    endfunction

    function int pg_armed();
      int used = 0;
      foreach (pg[i]) used += pg[i].armed;
      return used;
    endfunction

    // Observed get beat
    function string get_beat(get_t beat, longint now);
      get_t want;
      int pick = -1;
      string text;
      if (beat.reserved != 0) return $sformatf("get beat with reserved bits %h", beat.reserved);
      if (beat.kind == 2'd3) return $sformatf("get beat with type 3: %h", beat);
      foreach (expected[k]) begin
        if (expected[k].kind != beat.kind) continue;
        if (expected[k].beat.rts_handle != beat.rts_handle) continue;
        if (beat.kind == TYPE_GET) begin
          if (expected[k].beat.rcv_handle != beat.rcv_handle) continue;
          if (expected[k].beat.reissue != beat.reissue) continue;
          if (beat.reissue && expected[k].index != int'(beat.index)) continue;
        end
        pick = k;
        break;
      end
      if (pick < 0) return $sformatf("unexpected get beat type %0d index %0d generation %0d rts_handle %h rcv_handle %h reissue %0d",
                                     beat.kind, beat.index, beat.generation, beat.rts_handle, beat.rcv_handle, beat.reissue);
      want = expected[pick].beat;
      if (beat.kind == TYPE_GET) begin
        want.index = beat.index;
        want.generation = beat.generation;
      end
      want.session = session_open && beat.session == session_prior ? session_prior : session;
      if (beat != want) begin
        text = $sformatf("get beat fields differ: seen %h, expected %h", beat, want);
        expected.delete(pick);
        return text;
      end

      // Track accepts and pending gets
      if (beat.kind == TYPE_ACCEPT && expected[pick].stored_id >= 0) accept_seen[expected[pick].stored_id] = 1;
      if (beat.kind == TYPE_GET && expected[pick].accept_id >= 0 && !accept_seen.exists(expected[pick].accept_id)) begin
        int accept_at = -1;
        foreach (expected[k]) if (expected[k].kind == TYPE_ACCEPT && expected[k].stored_id == expected[pick].accept_id) accept_at = k;

        // Take the receive-first order when the RTS and the receive arrived within 8 cycles, where
        // the order between the streams is free. Both orders leave the tables in the same state.
        if (accept_at >= 0 && expected[pick].due - expected[accept_at].due <= 8 && expected[accept_at].due - expected[pick].due <= 8) begin
          expected.delete(accept_at);
          if (accept_at < pick) pick--;
        end
        else begin
          expected.delete(pick);
          return $sformatf("GET for stored RTS handle %h left before its ACCEPT", beat.rts_handle);
        end
      end
      if (beat.kind == TYPE_GET && !beat.reissue) begin
        int i = beat.index;
        if (pg[i].armed) begin
          expected.delete(pick);
          return $sformatf("GET armed pending-get index %0d, which is still armed", i);
        end
        if (pg[i].known && beat.generation != pg[i].generation + 2'd1) begin
          expected.delete(pick);
          return $sformatf("GET index %0d generation %0d, expected %0d", i, beat.generation, pg[i].generation + 2'd1);
        end
        pg[i].armed = 1;
        pg[i].known = 1;
        pg[i].generation = beat.generation;
        pg[i].reissued = 0;
        pg[i].counter = expected[pick].counter;
        pg[i].session = beat.session;
        pg[i].image = beat;
        pg[i].bad = inject[10] == 2 || inject[11] == 2;
        inject[10] = 0;
        inject[11] = 0;
        gets_armed++;
        touch_pg();
      end
      if (beat.kind == TYPE_GET && beat.reissue) begin
        if (beat.generation != pg[beat.index].generation) begin
          expected.delete(pick);
          return $sformatf("reissued GET index %0d generation %0d, expected %0d", beat.index, beat.generation, pg[beat.index].generation);
        end
        pg[beat.index].session = beat.session;
      end
      expected.delete(pick);
      return "";
    endfunction

    function string overdue(longint now);
      foreach (expected[k]) begin
        if (expected[k].due < now)
          return $sformatf("get beat type %0d rts_handle %h rcv_handle %h not seen by cycle %0d",
                           expected[k].kind, expected[k].beat.rts_handle, expected[k].beat.rcv_handle, expected[k].due);
      end
      return "";
    endfunction

    // Completion
    function void log_cpl_error(cpl_t cpl, int kind);
      cpl_error = {1'b1, 11'h0, 2'(kind), cpl.session, cpl.generation, cpl.index};
      if (cpl_error_count < 32'hffff_ffff) cpl_error_count++;
      irq_events[1]++;
    endfunction

    function void cpl_op(cpl_t cpl, longint now);
      int i = cpl.index;
      if (cpl.session != session) begin
        log_cpl_error(cpl, KIND_SESSION);
        return;
      end
      if (!pg[i].armed) begin
        log_cpl_error(cpl, KIND_UNARMED);
        return;
      end
      if (cpl.generation != pg[i].generation) begin
        log_cpl_error(cpl, KIND_GENERATION);
        return;
      end
      if (cpl.status != 0) begin
        if (pg[i].reissued) begin
          log_cpl_error(cpl, KIND_SECOND_ERROR);
          pg[i].armed = 0;
          return;
        end
        pg[i].reissued = 1;
        pg[i].generation++;
        touch_pg();
        if (pg[i].bad) begin
          pg[i].armed = 0;
          irq_events[0]++;
          return;
        end
        begin
          expect_t e;
          e.kind = TYPE_GET;
          e.beat = pg[i].image;
          e.beat.generation = pg[i].generation;
          e.beat.session = session;
          e.beat.reissue = 1;
          e.counter = pg[i].counter;
          e.index = i;
          e.accept_id = -1;
          e.stored_id = -1;
          e.due = now + latency;
          expected.push_back(e);
        end
        return;
      end
      if (cpl.last) begin
        pg[i].armed = 0;
        count_up(pg[i].counter);

        // Read in C2 and written at the end of C5, counted from the handshake edge
        ct_busy[pg[i].counter[7]][now + 2] = 1;
        ct_busy[pg[i].counter[7]][now + 5] = 1;
      end
    endfunction

    // Counter increment and trigger
    function void count_up(logic [7:0] c);
      ctr[c].count = ctr[c].count + 26'd1;
      counted++;
      if (ctr[c].enable && ctr[c].count == ctr[c].threshold) begin
        trg_t t;
        t = '0;
        t.descriptor = trigger_desc[ctr[c].trigger];
        t.counter = c;
        t.trigger = ctr[c].trigger;
        expected_trg.push_back(t);
      end
    endfunction

    function string trg_beat(trg_t beat);
      foreach (expected_trg[k]) begin
        if (expected_trg[k] == beat) begin
          expected_trg.delete(k);
          return "";
        end
      end
      return $sformatf("unexpected trigger beat counter %0d trigger %0d descriptor %h", beat.counter, beat.trigger, beat.descriptor);
    endfunction

  endclass

endpackage
