// Match pipeline

module rme_match_pipe #(
  parameter int WILDCARD_ENTRIES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // operations from the ingress skid buffers
  input  logic             rts_valid,
  input  logic [255:0]     rts_data,
  output logic             rts_ready,
  input  logic             rcv_valid,
  input  logic [127:0]     rcv_data,
  output logic             rcv_ready,

  // results to the get unit
  output logic             res_valid,
  output logic [1:0]       res_type,
  output logic [15:0]      res_rts_handle,
  output logic [15:0]      res_rcv_handle,
  output logic [19:0]      res_initiator,
  output logic [63:0]      res_address,
  output logic [31:0]      res_length,
  output logic [28:0]      res_user,
  output logic [7:0]       res_counter,
  input  logic [4:0]       res_space,
  input  logic [8:0]       pg_free,

  // control and status
  input  logic             seq_load_posting,
  input  logic             seq_load_arrival,
  input  logic [39:0]      seq_load_value,
  input  logic             return_ack,
  output logic             return_ack_pending,
  output logic             return_active,
  output logic [15:0]      return_first_handle,
  output logic [15:0]      return_count,
  output logic             search_busy,
  output logic             event_order_window,
  output logic             event_blocked_overflow,
  output logic [10:0]      blocked_total,

  // ECC events, error injection and BIST for memories 0 to 9
  output logic [13:0]      ecc_corrected,
  output logic [13:0]      ecc_uncorrectable,
  output logic [13:0][7:0] ecc_address,
  output logic [13:0][7:0] ecc_syndrome,
  input  logic [13:0]      inject_armed,
  input  logic [127:0]     inject_mask,
  output logic [13:0]      inject_taken,
  input  logic             bist_sel,
  input  logic [13:0]      bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic [13:0]      bist_check,
  input  logic             bist_expect,
  output logic [13:0]      bist_fail
);

  localparam int CI = $clog2(WILDCARD_ENTRIES);
  localparam int REPOST_DEPTH = 6;

  localparam logic [1:0] KIND_RTS = 2'd0;
  localparam logic [1:0] KIND_RCV = 2'd1;
  localparam logic [1:0] KIND_WALK = 2'd2;
  localparam logic [1:0] KIND_COUNT = 2'd3;

  localparam logic [1:0] TYPE_GET = 2'd0;
  localparam logic [1:0] TYPE_REJECT = 2'd1;
  localparam logic [1:0] TYPE_ACCEPT = 2'd2;

  localparam logic [2:0] WALK_IDLE = 3'd0;
  localparam logic [2:0] WALK_DRAIN = 3'd1;
  localparam logic [2:0] WALK_SCAN = 3'd2;
  localparam logic [2:0] WALK_FLUSH = 3'd3;
  localparam logic [2:0] WALK_DONE = 3'd4;
  localparam logic [2:0] WALK_PENDING = 3'd5;

  // Operation in M2 to M4
  typedef struct packed {
    logic            valid;
    logic [1:0]      kind;
    logic            wild;
    logic [63:0]     key;
    logic [15:0]     handle;
    logic [39:0]     seq;
    logic            lap;
    logic [7:0]      counter;
    logic            any_source;
    logic            any_tag;
    logic            retry;
    logic            first;
    logic [19:0]     initiator;
    logic [63:0]     address;
    logic [31:0]     length;
    logic [28:0]     user;
    logic            walk_hit;
    logic            walk_bank;
    logic [15:0]     walk_handle;
    logic [3:0][7:0] pr_index;
    logic [1:0][7:0] uk_index;
    logic [5:0]      bucket;
  } op_t;

  // Receive waiting to be admitted again
  typedef struct packed {
    logic [63:0]     key;
    logic [15:0]     handle;
    logic [39:0]     seq;
    logic            lap;
    logic [7:0]      counter;
    logic            any_source;
    logic            any_tag;
  } repost_t;

  // Decided operation in M5 and M6
  typedef struct packed {
    logic            valid;
    logic [1:0]      kind;
    logic            result;
    logic [1:0]      res_type;
    logic            ud_read;
    logic            pr_insert;
    logic [1:0]      pr_bank;
    logic            pr_clear;
    logic [1:0]      pr_clear_bank;
    logic            uk_insert;
    logic            uk_bank;
    logic            uk_clear;
    logic            uk_clear_bank;
    logic            cam_insert;
    logic [CI-1:0]   cam_entry;
    logic            cam_clear;
    logic [CI-1:0]   cam_clear_entry;
    logic [3:0]      pr_write;
    logic [3:0][7:0] pr_index;
    logic [1:0]      uk_write;
    logic [1:0][7:0] uk_index;
    logic [3:0]      pr_free;
    logic [1:0]      uk_free;
    logic [1:0]      uk_lap;
    logic [4:0]      take;
    logic [4:0][15:0] take_handle;
    logic [4:0][7:0] take_counter;
    logic [4:0]      take_lap;
    logic            blocked_write;
    logic            retry;
    logic [5:0]      bucket;
    logic [9:0]      blocked_next;
    logic [63:0]     key;
    logic [39:0]     seq;
    logic            lap;
    logic            any_source;
    logic            any_tag;
    logic [15:0]     rts_handle;
    logic [15:0]     rcv_handle;
    logic [19:0]     initiator;
    logic [63:0]     address;
    logic [31:0]     length;
    logic [28:0]     user;
    logic [7:0]      counter;
  } decided_t;

  function automatic logic ranks_older(logic a_old, logic [39:0] a_seq, logic b_old, logic [39:0] b_seq);
    return (a_old && !b_old) || (a_old == b_old && a_seq < b_seq);
  endfunction

  function automatic logic wild_match(logic [63:0] value, logic any_source, logic any_tag, logic [63:0] key);
    return value[63:52] == key[63:52]
        && (any_source || value[51:32] == key[51:32])
        && (any_tag || value[31:0] == key[31:0]);
  endfunction

  op_t m2_q;
  op_t m3_q;
  op_t m4_q;
  decided_t m5_q;
  decided_t m6_q;
  op_t m1_op;
  decided_t m4_out;

  // Shared state

  logic [39:0] posting_q;
  logic [39:0] arrival_q;
  logic posting_lap_q;
  logic arrival_lap_q;
  logic wrap_rcv;
  logic wrap_rts;

  logic search_active_q;
  logic search_replayed_q;
  logic [63:0] search_key_q;
  logic search_any_source_q;
  logic search_any_tag_q;
  logic [15:0] search_handle_q;
  logic [7:0] search_counter_q;
  logic [39:0] search_seq_q;
  logic search_lap_q;
  logic search_end;

  logic [2:0] walk_state_q;
  logic walk_pending_q;
  logic walk_bank_q;
  logic [1:0][7:0] walk_last_q;
  logic [1:0] walk_fresh_q;
  logic [1:0] walk_done_q;
  logic [2:0] drain_left_q;
  logic [1:0] flush_q;
  logic best_valid_q;
  logic best_bank_q;
  logic [7:0] best_index_q;
  logic [63:0] best_key_q;
  logic [15:0] best_handle_q;
  logic [39:0] best_seq_q;
  logic best_lap_q;
  logic best_lost_q;
  logic walk_start;
  logic walk_restart;

  logic [2:0] repost_count_q;
  repost_t [REPOST_DEPTH-1:0] repost_q;
  repost_t replay_q;
  logic replay_wild;
  logic replay_waiting;
  logic repost_hold;
  logic replay_hold_q;
  logic m6_descriptor_error;
  logic descriptor_error_q;
  logic [5:0] descriptor_bucket_q;

  logic return_active_q;
  logic [15:0] return_first_handle_q;
  logic [15:0] return_count_q;
  logic ack_pending_q;
  logic m4_return;

  logic [63:0][9:0] blocked_q;
  logic [15:0] blocked_sum_q;

  logic [10:0] live_rcv_q;
  logic [10:0] old_rcv_q;
  logic [9:0] live_rts_q;
  logic [9:0] old_rts_q;

  // table interfaces
  logic [3:0] pr_ecc_uncorrectable;
  logic [5:0] uk_ecc_uncorrectable;
  logic pr_read_next;
  logic [3:0] pr_lookup_hit;
  logic [3:0][39:0] pr_lookup_seq;
  logic [3:0][7:0] pr_lookup_counter;
  logic [3:0][15:0] pr_lookup_handle;
  logic [3:0] pr_bypass;
  logic [3:0] pr_lookup_valid;
  logic [3:0] pr_lookup_lap;
  logic [3:0] pr_patch;
  logic [3:0] pr_valid;
  logic [3:0] pr_old;
  logic [3:0] pr_state_write;
  logic pr_insert;
  logic [1:0] pr_insert_bank;
  logic pr_clear;
  logic [1:0] pr_clear_bank;
  logic [2:0] pr_queue_waiting;
  logic [2:0] pr_queue_count;
  logic pr_queue_popping;
  logic pr_queue_has_waiting;

  logic uk_read_next;
  logic walk_read_next;
  logic [1:0] uk_lookup_hit;
  logic [1:0][39:0] uk_lookup_seq;
  logic [1:0][15:0] uk_lookup_handle;
  logic [1:0] uk_bypass;
  logic [1:0] uk_lookup_valid;
  logic [1:0] uk_lookup_lap;
  logic [1:0] uk_patch;
  logic [1:0] uk_valid;
  logic [1:0] uk_old;
  logic [1:0] uk_state_write;
  logic uk_insert;
  logic uk_insert_bank;
  logic uk_clear;
  logic uk_clear_bank;
  logic occupancy_zero;
  logic ud_write;
  logic ud_read;
  logic ud_bank;
  logic [7:0] ud_index;
  logic [144:0] ud_rdata;
  logic ud_uncorrectable;
  logic [2:0] uk_queue_waiting;
  logic [2:0] uk_queue_count;
  logic uk_queue_popping;
  logic uk_queue_has_waiting;
  logic uk_queue_head_bank;
  logic [1:0][255:0] uk_valid_flags;
  logic walk_yield;
  logic walk_ready;
  logic walk_bank;
  logic [7:0] walk_index;
  logic walk_live;
  logic walk_old;
  logic [63:0] walk_key;
  logic [39:0] walk_seq;
  logic [15:0] walk_handle;

  logic cam_bypass_valid;
  logic cam_hit;
  logic [CI-1:0] cam_hit_entry;
  logic cam_hit_old;
  logic [39:0] cam_hit_seq;
  logic [7:0] cam_hit_counter;
  logic [15:0] cam_hit_handle;
  logic cam_full;
  logic [CI-1:0] cam_free_entry;
  logic cam_insert;
  logic cam_clear;

  // M1: arbitrate and admit

  logic [2:0] in_flight;
  logic credit_ok;
  logic [1:0] pr_reserved;
  logic [1:0] uk_reserved;
  logic pr_space_ok;
  logic uk_space_ok;
  logic rts_blocked;
  logic rcv_wild;
  logic rts_request;
  logic rcv_request;
  logic replay_request;
  logic walk_request;
  logic admit_rts;
  logic admit_rcv;
  logic admit_replay;
  logic admit_walk;
  logic admit_count;
  logic last_rcv_q;
  logic [63:0] m1_key;
  logic [3:0][7:0] m1_pr_index;
  logic [1:0][7:0] m1_uk_index;
  logic [5:0] m1_bucket;

  // Count the operations that may still produce a result or take a pending get
  assign in_flight = 3'(m2_q.valid) + 3'(m3_q.valid) + 3'(m4_q.valid) + 3'(m5_q.valid) + 3'(m6_q.valid);
  assign credit_ok = res_space > 5'(in_flight) && pg_free > 9'(in_flight);

  // Reserve a queue slot for every operation in M2 to M4 that may insert, and count the
  // drain that the entering operation allows in its own M2
  assign pr_reserved = 2'(m2_q.valid && m2_q.kind == KIND_RCV && !m2_q.wild)
                     + 2'(m3_q.valid && m3_q.kind == KIND_RCV && !m3_q.wild)
                     + 2'(m4_q.valid && m4_q.kind == KIND_RCV && !m4_q.wild);
  assign uk_reserved = 2'(m2_q.valid && m2_q.kind == KIND_RTS)
                     + 2'(m3_q.valid && m3_q.kind == KIND_RTS)
                     + 2'(m4_q.valid && m4_q.kind == KIND_RTS);
  assign pr_space_ok = 4'(pr_queue_waiting) + 4'(pr_reserved) + 4'd1 - 4'(pr_queue_has_waiting) <= 4'd4;
  assign uk_space_ok = 4'(uk_queue_waiting) + 4'(uk_reserved) + 4'd1
                     - 4'(uk_queue_has_waiting
                          && !(walk_state_q == WALK_SCAN && walk_pending_q && walk_bank_q == uk_queue_head_bank
                               && !walk_done_q[!walk_bank_q]))
                     <= 4'd4;

  // Hold an RTS that the searching wildcard receive would match
  assign rts_blocked = search_active_q
                    && wild_match(search_key_q, search_any_source_q, search_any_tag_q, rts_data[63:0]);

  // Hold new receives while one waits to be admitted again. In return mode every receive is
  // returned in M4 without a UD read, so the hold is lifted and the waiting ones stay queued instead.
  assign repost_hold = replay_waiting && !return_active_q;

  // Leave M1 to the count of a descriptor REJECT in the cycle after M6
  assign admit_count = descriptor_error_q;

  assign rcv_wild = rcv_data[88] || rcv_data[89];
  assign rts_request = rts_valid && !rts_blocked && uk_space_ok && !descriptor_error_q;
  assign rcv_request = rcv_valid && !search_active_q && !repost_hold && !descriptor_error_q
                    && (rcv_wild || pr_space_ok);
  // Hold the head of the repost queue while an operation ahead of it may still start return mode,
  // because that operation may have been posted after the head. A search by a receive from the queue
  // holds it too, since the receives queued behind that one were posted after it.
  assign replay_request = replay_waiting && !return_active_q && !replay_hold_q && !search_replayed_q
                       && (replay_wild ? !search_active_q : pr_space_ok);
  assign walk_request = walk_state_q == WALK_DONE && !descriptor_error_q;

  // Give a reposted receive and the end of a search priority, then alternate
  always_comb begin
    admit_replay = 1'b0;
    admit_walk = 1'b0;
    admit_rts = 1'b0;
    admit_rcv = 1'b0;
    if (credit_ok) begin
      if (replay_request) begin
        admit_replay = 1'b1;
      end
      else if (walk_request) begin
        admit_walk = 1'b1;
      end
      else if (rts_request && rcv_request) begin
        admit_rts = last_rcv_q;
        admit_rcv = !last_rcv_q;
      end
      else begin
        admit_rts = rts_request;
        admit_rcv = rcv_request;
      end
    end
  end

  assign rts_ready = admit_rts;
  assign rcv_ready = admit_rcv;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_rcv_q <= 1'b0;
    end
    else if (admit_rts || admit_rcv) begin
      last_rcv_q <= admit_rcv;
    end
  end

  // Register the receives and walk ends that will be in M2 to M4, and the count of a descriptor
  // REJECT that takes M1. This keeps the stage decode out of the repost queue paths, which are the
  // closest to the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_hold_q <= 1'b0;
    end
    else begin
      replay_hold_q <= admit_replay || admit_walk || admit_rcv || m6_descriptor_error
                    || (m2_q.valid && (m2_q.kind == KIND_RCV || m2_q.kind == KIND_WALK))
                    || (m3_q.valid && (m3_q.kind == KIND_RCV || m3_q.kind == KIND_WALK));
    end
  end

  // Number every new operation. A wrap moves the counter to its next lap, which marks every
  // entry and operation numbered in the lap before as old at once.
  assign wrap_rts = admit_rts && arrival_q == '1;
  assign wrap_rcv = admit_rcv && posting_q == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posting_q <= '0;
      arrival_q <= '0;
      posting_lap_q <= 1'b0;
      arrival_lap_q <= 1'b0;
    end
    else begin
      posting_lap_q <= posting_lap_q ^ wrap_rcv;
      arrival_lap_q <= arrival_lap_q ^ wrap_rts;
      if (seq_load_posting) begin
        posting_q <= seq_load_value;
      end
      else if (admit_rcv) begin
        posting_q <= posting_q + 40'd1;
      end
      if (seq_load_arrival) begin
        arrival_q <= seq_load_value;
      end
      else if (admit_rts) begin
        arrival_q <= arrival_q + 40'd1;
      end
    end
  end

  // Build the admitted operation. Fields that the kind does not use take whichever
  // source is cheapest.
  always_comb begin
    m1_op = '0;
    m1_op.valid = admit_replay || admit_walk || admit_rts || admit_rcv || admit_count;
    m1_op.initiator = rts_data[99:80];
    m1_op.length = rts_data[195:164];
    m1_op.user = rts_data[224:196];
    m1_op.retry = rts_data[225];
    m1_op.first = rts_data[226];
    m1_op.address = admit_walk ? best_key_q : rts_data[163:100];
    m1_op.walk_hit = best_valid_q;
    m1_op.walk_bank = best_bank_q;
    m1_op.walk_handle = best_handle_q;
    if (admit_replay) begin
      m1_op.kind = KIND_RCV;
      m1_op.wild = replay_wild;
      m1_op.key = replay_q.key;
      m1_op.handle = replay_q.handle;
      m1_op.seq = replay_q.seq;
      m1_op.lap = replay_q.lap;
      m1_op.counter = replay_q.counter;
      m1_op.any_source = replay_q.any_source;
      m1_op.any_tag = replay_q.any_tag;
    end
    else if (admit_walk) begin
      m1_op.kind = KIND_WALK;
      m1_op.wild = 1'b1;
      m1_op.key = search_key_q;
      m1_op.handle = search_handle_q;
      m1_op.seq = search_seq_q;
      m1_op.lap = search_lap_q;
      m1_op.counter = search_counter_q;
      m1_op.any_source = search_any_source_q;
      m1_op.any_tag = search_any_tag_q;
    end
    else if (admit_rts) begin
      m1_op.kind = KIND_RTS;
      m1_op.key = rts_data[63:0];
      m1_op.handle = rts_data[79:64];
      m1_op.seq = arrival_q;
      m1_op.lap = arrival_lap_q;
      m1_op.counter = rcv_data[87:80];
      m1_op.any_source = rcv_data[88];
      m1_op.any_tag = rcv_data[89];
    end
    else begin
      m1_op.kind = KIND_RCV;
      m1_op.wild = rcv_wild;
      m1_op.key = rcv_data[63:0];
      m1_op.handle = rcv_data[79:64];
      m1_op.seq = posting_q;
      m1_op.lap = posting_lap_q;
      m1_op.counter = rcv_data[87:80];
      m1_op.any_source = rcv_data[88];
      m1_op.any_tag = rcv_data[89];
    end
    if (admit_count) begin
      m1_op.kind = KIND_COUNT;
      m1_op.retry = 1'b0;
    end
  end

  // Hash the key
  assign m1_key = m1_op.key;

  rme_hash u_hash (
    .key     (m1_key),
    .pr_index(m1_pr_index),
    .uk_index(m1_uk_index),
    .bucket  (m1_bucket)
  );

  // Leave the bank to the UK queue for a cycle when the walk reads it alone and an insert waits for
  // it, so that RTS lookups go on
  assign walk_yield = walk_done_q[!walk_bank_q] && uk_queue_has_waiting && uk_queue_head_bank == walk_bank_q;

  // Drive the bank reads of M2
  assign pr_read_next = admit_rts;
  assign uk_read_next = (admit_rcv && !rcv_wild) || (admit_replay && !replay_wild);
  assign walk_read_next = walk_state_q == WALK_SCAN && walk_pending_q && !uk_read_next && !walk_yield;

  // M2 to M4 registers

  always_ff @(posedge clk) begin
    m2_q <= m1_op;
    m2_q.pr_index <= m1_pr_index;
    m2_q.uk_index <= admit_walk ? {best_index_q, best_index_q} : m1_uk_index;
    m2_q.bucket <= admit_count ? descriptor_bucket_q : m1_bucket;
    m3_q <= m2_q;
    m4_q <= m3_q;

    if (!rst_n) begin
      m2_q.valid <= 1'b0;
      m3_q.valid <= 1'b0;
      m4_q.valid <= 1'b0;
    end
  end

  // M3: compare against the operation in M4, whose update lands after this read

  logic fwd_key_equal_q;
  logic [3:0] fwd_pr_index_equal_q;
  logic [1:0] fwd_uk_index_equal_q;
  logic fwd_bucket_equal_q;
  logic fwd_cam_match_q;

  always_ff @(posedge clk) begin
    fwd_key_equal_q <= m4_q.key == m3_q.key;
    for (int b = 0; b < 4; b++) begin
      fwd_pr_index_equal_q[b] <= m4_q.pr_index[b] == m3_q.pr_index[b];
    end
    for (int u = 0; u < 2; u++) begin
      fwd_uk_index_equal_q[u] <= m4_q.uk_index[u] == m3_q.uk_index[u];
    end
    fwd_bucket_equal_q <= m4_q.bucket == m3_q.bucket;
    fwd_cam_match_q <= wild_match(m4_q.key, m4_q.any_source, m4_q.any_tag, m3_q.key);
  end

  // M4: decide from the current flags

  logic m4_rts;
  logic m4_rcv;
  logic m4_walk;
  logic m4_count;
  logic [9:0] blocked_count;
  logic blocked;
  logic [3:0] pr_hit;
  logic [3:0] pr_take;
  logic [3:0][39:0] pr_seq;
  logic [3:0][7:0] pr_counter;
  logic [3:0][15:0] pr_handle;
  logic [3:0][3:0] pr_older;
  logic [3:0] cam_older;
  logic cam_take;
  logic pr_any_take;
  logic pr_any_hit;
  logic [1:0] take_bank;
  logic [1:0] uk_hit;
  logic [1:0][39:0] uk_seq;
  logic [1:0][15:0] uk_handle;
  logic uk_take;
  logic uk_take_bank;
  logic [1:0] uk_free_bank;
  logic uk_any_free;
  logic pr_any_free;
  logic blocked_increment;
  logic blocked_decrement;
  logic [9:0] blocked_next;
  logic blocked_write;
  logic blocked_lost;
  logic [3:0] pr_free;
  logic [1:0] uk_free;
  logic [1:0] uk_uncorrectable_reported;

  assign m4_rts = m4_q.valid && m4_q.kind == KIND_RTS;
  assign m4_rcv = m4_q.valid && m4_q.kind == KIND_RCV;
  assign m4_walk = m4_q.valid && m4_q.kind == KIND_WALK;
  assign m4_count = m4_q.valid && m4_q.kind == KIND_COUNT;

  // Read the blocked count of the bucket in M3, through the count written in M5 at the same
  // edge, and patch it at M4 with the count of the operation now in M5
  logic [9:0] blocked_stored;
  logic [9:0] blocked_read_q;
  logic m5_blocked_write;

  rme_select #(
    .ENTRIES(64),
    .WIDTH  (10)
  ) u_blocked_select (
    .entries(blocked_q),
    .index  (m3_q.bucket),
    .entry  (blocked_stored)
  );

  assign m5_blocked_write = m5_q.valid && m5_q.blocked_write;

  always_ff @(posedge clk) begin
    blocked_read_q <= m5_blocked_write && m5_q.bucket == m3_q.bucket ? m5_q.blocked_next : blocked_stored;
  end

  assign blocked_count = m5_blocked_write && fwd_bucket_equal_q ? m5_q.blocked_next : blocked_read_q;
  assign blocked = blocked_count != '0 && !m4_q.first;

  // Patch the flags read in M3 with the update of the operation now in M5, and take the
  // entry it wrote over the stale compare
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pr_bypass[b] = m5_q.valid && m5_q.pr_insert && m5_q.pr_bank == 2'(b) && fwd_pr_index_equal_q[b];
      pr_patch[b] = pr_bypass[b]
                 || (m5_q.valid && ((m5_q.pr_clear && m5_q.pr_clear_bank == 2'(b)) || m5_q.pr_free[b])
                     && fwd_pr_index_equal_q[b]);
      pr_valid[b] = pr_patch[b] ? m5_q.pr_insert : pr_lookup_valid[b];
      pr_old[b] = (pr_bypass[b] ? m5_q.lap : pr_lookup_lap[b]) ^ posting_lap_q;
      pr_hit[b] = pr_valid[b] && (pr_bypass[b] ? fwd_key_equal_q : pr_lookup_hit[b]);
      pr_seq[b] = pr_bypass[b] ? m5_q.seq : pr_lookup_seq[b];
      pr_counter[b] = pr_bypass[b] ? m5_q.counter : pr_lookup_counter[b];
      pr_handle[b] = pr_bypass[b] ? m5_q.rcv_handle : pr_lookup_handle[b];
    end
    for (int u = 0; u < 2; u++) begin
      uk_bypass[u] = m5_q.valid && m5_q.uk_insert && m5_q.uk_bank == 1'(u) && fwd_uk_index_equal_q[u];
      uk_patch[u] = uk_bypass[u]
                 || (m5_q.valid && ((m5_q.uk_clear && m5_q.uk_clear_bank == 1'(u)) || m5_q.uk_free[u])
                     && fwd_uk_index_equal_q[u]);
      uk_valid[u] = uk_patch[u] ? m5_q.uk_insert : uk_lookup_valid[u];
      uk_old[u] = (uk_bypass[u] ? m5_q.lap : uk_lookup_lap[u]) ^ arrival_lap_q;
      uk_hit[u] = uk_valid[u] && (uk_bypass[u] ? fwd_key_equal_q : uk_lookup_hit[u]);
      uk_seq[u] = uk_bypass[u] ? m5_q.seq : uk_lookup_seq[u];
      uk_handle[u] = uk_bypass[u] ? m5_q.rts_handle : uk_lookup_handle[u];
    end
  end

  assign cam_bypass_valid = m5_q.valid && m5_q.cam_insert;

  // Rank the posted candidates and the oldest CAM match
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        pr_older[b][c] = ranks_older(pr_old[b], pr_seq[b], pr_old[c], pr_seq[c]);
      end
      cam_older[b] = ranks_older(cam_hit_old, cam_hit_seq, pr_old[b], pr_seq[b]);
    end
    for (int b = 0; b < 4; b++) begin
      pr_take[b] = pr_hit[b] && !(cam_hit && cam_older[b]);
      for (int c = 0; c < 4; c++) begin
        if (c < b && pr_hit[c] && !pr_older[b][c]) begin
          pr_take[b] = 1'b0;
        end
        if (c > b && pr_hit[c] && pr_older[c][b]) begin
          pr_take[b] = 1'b0;
        end
      end
    end
    cam_take = cam_hit;
    for (int b = 0; b < 4; b++) begin
      if (pr_hit[b] && !cam_older[b]) begin
        cam_take = 1'b0;
      end
    end
  end

  assign pr_any_take = |pr_take;
  assign pr_any_hit = |pr_hit;

  always_comb begin
    take_bank = '0;
    for (int b = 0; b < 4; b++) begin
      if (pr_take[b]) begin
        take_bank = 2'(b);
      end
    end
  end

  // Rank the unexpected candidates
  always_comb begin
    uk_take = uk_hit[0] || uk_hit[1];
    uk_take_bank = uk_hit[1] && !(uk_hit[0] && ranks_older(uk_old[0], uk_seq[0], uk_old[1], uk_seq[1]));
  end

  // Free a live entry whose word the lookup read as uncorrectable. The table reports only
  // words of entries valid at M3, and the patch from M5 drops one that the operation ahead
  // has just cleared, so each word is freed and reported once.
  assign pr_free = pr_ecc_uncorrectable & pr_valid;
  assign uk_free = m4_rcv && !m4_q.wild ? uk_ecc_uncorrectable[1:0] & uk_valid : 2'b00;
  assign uk_uncorrectable_reported = m4_rcv && !m4_q.wild ? uk_free : uk_ecc_uncorrectable[1:0];

  // Find free ways
  assign uk_free_bank[0] = !uk_valid[0];
  assign uk_free_bank[1] = !uk_valid[1];
  assign uk_any_free = |uk_free_bank;
  assign pr_any_free = !(&pr_valid);

  logic [1:0] pr_insert_choice;

  always_comb begin
    pr_insert_choice = 2'd3;
    for (int b = 3; b >= 0; b--) begin
      if (!pr_valid[b]) begin
        pr_insert_choice = 2'(b);
      end
    end
  end

  // Decide
  always_comb begin
    m4_out = '0;
    m4_out.valid = m4_q.valid;
    m4_out.kind = m4_q.kind;
    m4_out.key = m4_q.key;
    m4_out.seq = m4_q.seq;
    m4_out.lap = m4_q.lap;
    m4_out.any_source = m4_q.any_source;
    m4_out.any_tag = m4_q.any_tag;
    m4_out.counter = m4_q.counter;
    m4_out.initiator = m4_q.initiator;
    m4_out.address = m4_q.address;
    m4_out.length = m4_q.length;
    m4_out.user = m4_q.user;
    m4_out.rts_handle = m4_q.handle;
    m4_out.rcv_handle = m4_q.handle;

    pr_insert = 1'b0;
    pr_insert_bank = pr_insert_choice;
    pr_clear = 1'b0;
    pr_clear_bank = take_bank;
    uk_insert = 1'b0;
    uk_insert_bank = !uk_free_bank[0];
    uk_clear = 1'b0;
    uk_clear_bank = uk_take_bank;
    cam_insert = 1'b0;
    cam_clear = 1'b0;
    ud_write = 1'b0;
    ud_read = 1'b0;
    ud_bank = uk_take_bank;
    blocked_increment = 1'b0;
    blocked_decrement = 1'b0;
    m4_return = 1'b0;
    walk_start = 1'b0;
    walk_restart = 1'b0;
    search_end = 1'b0;

    if (m4_rts) begin
      m4_out.result = 1'b1;
      m4_out.address = m4_q.key;
      if (blocked) begin
        m4_out.res_type = TYPE_REJECT;
        blocked_increment = !m4_q.retry;
      end
      // Any hit means one candidate is taken, so the branch need not wait for the ranking
      else if (pr_any_hit || cam_hit) begin
        m4_out.res_type = TYPE_GET;
        m4_out.address = m4_q.address;
        pr_clear = pr_any_take;
        cam_clear = cam_take;
        m4_out.take = {cam_take, pr_take};
        blocked_decrement = m4_q.retry;
      end
      else if (uk_any_free) begin
        m4_out.res_type = TYPE_ACCEPT;
        uk_insert = 1'b1;
        ud_write = 1'b1;
        ud_bank = uk_insert_bank;
        blocked_decrement = m4_q.retry;
      end
      else begin
        m4_out.res_type = TYPE_REJECT;
        blocked_increment = !m4_q.retry;
      end
    end

    // Returned receives, including one that finds no room
    else if ((m4_rcv || m4_walk) && return_active_q) begin
      m4_return = 1'b1;
      search_end = m4_q.wild;
    end

    // Exact receive
    else if (m4_rcv && !m4_q.wild) begin
      if (uk_take) begin
        m4_out.result = 1'b1;
        m4_out.res_type = TYPE_GET;
        m4_out.ud_read = 1'b1;
        m4_out.address = m4_q.key;
        m4_out.rts_handle = uk_handle[uk_take_bank];
        uk_clear = 1'b1;
        ud_read = 1'b1;
      end
      else if (pr_any_free) begin
        pr_insert = 1'b1;
      end
      else if (!cam_full) begin
        cam_insert = 1'b1;
      end
      else begin
        m4_return = 1'b1;
      end
    end

    // Wildcard receive, searching only when its context may hold unexpected RTS
    else if (m4_rcv) begin
      if (!occupancy_zero) begin
        walk_start = 1'b1;
      end
      else if (!cam_full) begin
        cam_insert = 1'b1;
        search_end = 1'b1;
      end
      else begin
        m4_return = 1'b1;
        search_end = 1'b1;
      end
    end

    // End of a search
    else if (m4_walk) begin
      if (m4_q.walk_hit && uk_valid[m4_q.walk_bank] && !best_lost_q) begin
        m4_out.result = 1'b1;
        m4_out.res_type = TYPE_GET;
        m4_out.ud_read = 1'b1;
        m4_out.rts_handle = m4_q.walk_handle;
        uk_clear = 1'b1;
        uk_clear_bank = m4_q.walk_bank;
        ud_read = 1'b1;
        ud_bank = m4_q.walk_bank;
        search_end = 1'b1;
      end
      else if (m4_q.walk_hit) begin
        walk_restart = 1'b1;
      end
      else if (!cam_full) begin
        cam_insert = 1'b1;
        search_end = 1'b1;
      end
      else begin
        m4_return = 1'b1;
        search_end = 1'b1;
      end
    end

    // Count of a descriptor REJECT, which the resend of its RTS takes back
    else if (m4_count) begin
      blocked_increment = 1'b1;
    end

    m4_out.pr_insert = pr_insert;
    m4_out.pr_bank = pr_insert_bank;
    m4_out.pr_clear = pr_clear;
    m4_out.pr_clear_bank = pr_clear_bank;
    m4_out.uk_insert = uk_insert;
    m4_out.uk_bank = uk_insert_bank;
    m4_out.uk_clear = uk_clear;
    m4_out.uk_clear_bank = uk_clear_bank;
    m4_out.cam_insert = cam_insert;
    m4_out.cam_entry = cam_free_entry;
    m4_out.cam_clear = cam_clear;
    m4_out.cam_clear_entry = cam_hit_entry;
    m4_out.pr_index = m4_q.pr_index;
    m4_out.uk_index = m4_q.uk_index;
    m4_out.take_handle = {cam_hit_handle, pr_handle};
    m4_out.take_counter = {cam_hit_counter, pr_counter};
    m4_out.take_lap = {cam_hit_old, pr_old} ^ {5{posting_lap_q}};
    m4_out.pr_free = pr_free;
    m4_out.uk_free = uk_free;
    m4_out.uk_lap = uk_old ^ {2{arrival_lap_q}};
    m4_out.blocked_write = blocked_write;
    m4_out.retry = m4_q.retry;
    m4_out.bucket = m4_q.bucket;
    m4_out.blocked_next = blocked_next;
    for (int b = 0; b < 4; b++) begin
      m4_out.pr_write[b] = (pr_insert && pr_insert_choice == 2'(b)) || (pr_clear && pr_take[b]) || pr_free[b];
    end
    for (int u = 0; u < 2; u++) begin
      m4_out.uk_write[u] = (uk_insert && uk_insert_bank == 1'(u)) || (uk_clear && uk_clear_bank == 1'(u))
                        || uk_free[u];
    end
  end

  assign ud_index = m4_q.uk_index[ud_bank];

  // Write the flags in M5 from the registered decision, which keeps the decision out of the
  // entry clock-gate enables. Only receives set posted flags and only RTS set unexpected ones.
  assign pr_state_write = m5_q.valid ? m5_q.pr_write : '0;
  assign uk_state_write = m5_q.valid ? m5_q.uk_write : '0;

  // M5 and M6 registers

  // Select the handle and counter of the taken receive in M5, away from the ranking
  logic [15:0] m5_take_handle;
  logic [7:0] m5_take_counter;

  always_comb begin
    m5_take_handle = '0;
    m5_take_counter = '0;
    for (int c = 0; c < 5; c++) begin
      m5_take_handle |= m5_q.take[c] ? m5_q.take_handle[c] : '0;
      m5_take_counter |= m5_q.take[c] ? m5_q.take_counter[c] : '0;
    end
  end

  always_ff @(posedge clk) begin
    m5_q <= m4_out;
    // Keep a returned receive that frees a UK entry, for its flag write in M5
    m5_q.valid <= m4_out.valid && !walk_start && !walk_restart && (!m4_return || uk_free != 2'b00);
    m6_q <= m5_q;
    if (m5_q.take != '0) begin
      m6_q.rcv_handle <= m5_take_handle;
      m6_q.counter <= m5_take_counter;
    end

    if (!rst_n) begin
      m5_q.valid <= 1'b0;
      m6_q.valid <= 1'b0;
    end
  end

  // M6: build the result. An uncorrectable descriptor rejects the RTS and reposts the receive.

  assign m6_descriptor_error = m6_q.valid && m6_q.ud_read && ud_uncorrectable;

  always_comb begin
    res_valid = m6_q.valid && m6_q.result;
    res_type = m6_q.res_type;
    res_rts_handle = m6_q.rts_handle;
    res_rcv_handle = m6_q.rcv_handle;
    res_initiator = m6_q.initiator;
    res_address = m6_q.address;
    res_length = m6_q.length;
    res_user = m6_q.user;
    res_counter = m6_q.counter;
    if (m6_q.ud_read) begin
      res_address = ud_rdata[63:0];
      res_length = ud_rdata[95:64];
      res_initiator = ud_rdata[115:96];
      res_user = ud_rdata[144:116];
      if (ud_uncorrectable) begin
        res_type = TYPE_REJECT;
        res_address = m6_q.address;
        res_initiator = '0;
      end
    end
  end

  // Capture each receive while its descriptor is decoded, and queue it a cycle later if the
  // word was uncorrectable, which keeps the decode out of the queue control. The bucket of the
  // RTS's key goes to the count operation of its REJECT.
  repost_t repost_stage_q;
  logic [3:0][7:0] reject_pr_index;
  logic [1:0][7:0] reject_uk_index;
  logic [5:0] reject_bucket;

  rme_hash u_reject_hash (
    .key     (m6_q.address),
    .pr_index(reject_pr_index),
    .uk_index(reject_uk_index),
    .bucket  (reject_bucket)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_error_q <= 1'b0;
    end
    else begin
      descriptor_error_q <= m6_descriptor_error;
    end
  end

  always_ff @(posedge clk) begin
    if (m6_q.valid && m6_q.ud_read) begin
      repost_stage_q.key <= m6_q.key;
      repost_stage_q.handle <= m6_q.rcv_handle;
      repost_stage_q.counter <= m6_q.counter;
      repost_stage_q.any_source <= m6_q.any_source;
      repost_stage_q.any_tag <= m6_q.any_tag;
      repost_stage_q.seq <= m6_q.seq;
      repost_stage_q.lap <= m6_q.lap;
      descriptor_bucket_q <= reject_bucket;
    end
  end

  // Repost queue. The head stays in entry 0 so that M1 needs no read multiplexer. Six
  // entries cover every receive that can fail while new receives are held.
  logic [2:0] repost_tail;

  assign repost_tail = repost_count_q - 3'(admit_replay);
  assign replay_waiting = repost_count_q != 3'd0;
  assign replay_q = repost_q[0];
  assign replay_wild = replay_q.any_source || replay_q.any_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repost_count_q <= '0;
    end
    else begin
      repost_count_q <= repost_tail + 3'(descriptor_error_q);
    end
  end

  for (genvar k = 0; k < REPOST_DEPTH; k++) begin : g_repost
    repost_t behind;

    if (k < REPOST_DEPTH - 1) begin : g_shift
      assign behind = repost_q[k + 1];
    end
    else begin : g_last
      assign behind = repost_q[k];
    end

    always_ff @(posedge clk) begin
      if (descriptor_error_q && repost_tail == 3'(k)) begin
        repost_q[k] <= repost_stage_q;
      end
      else if (admit_replay) begin
        repost_q[k] <= behind;
      end
    end
  end

  // Return mode

  logic receive_ahead;

  // A receive still in the ingress was taken on rcv before the acknowledge, because none may be presented after it
  assign receive_ahead = rcv_valid
                      || (m2_q.valid && m2_q.kind != KIND_RTS)
                      || (m3_q.valid && m3_q.kind != KIND_RTS)
                      || (m4_q.valid && m4_q.kind != KIND_RTS);

  // Leave return mode once no receive admitted before the acknowledge is still in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_active_q <= 1'b0;
      return_first_handle_q <= '0;
      return_count_q <= '0;
      ack_pending_q <= 1'b0;
    end
    else begin
      if (ack_pending_q && !receive_ahead) begin
        return_active_q <= 1'b0;
        return_first_handle_q <= '0;
        return_count_q <= '0;
        ack_pending_q <= 1'b0;
      end
      else begin
        if (return_ack) begin
          ack_pending_q <= 1'b1;
        end
        if (m4_return) begin
          return_active_q <= 1'b1;
          if (!return_active_q) begin
            return_first_handle_q <= m4_q.handle;
            return_count_q <= 16'd1;
          end
          else if (return_count_q != 16'hffff) begin
            return_count_q <= return_count_q + 16'd1;
          end
        end
      end
    end
  end

  assign return_active = return_active_q;
  assign return_ack_pending = ack_pending_q;
  assign return_first_handle = return_first_handle_q;
  assign return_count = return_count_q;

  // Wildcard search

  logic walk_better;
  logic [2:0] drain_start;

  // Hold the searching receive from admission to the end of its search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_active_q <= 1'b0;
      search_replayed_q <= 1'b0;
    end
    else if ((admit_rcv && rcv_wild) || (admit_replay && replay_wild)) begin
      search_active_q <= 1'b1;
      search_replayed_q <= admit_replay;
    end
    else if (search_end) begin
      search_active_q <= 1'b0;
      search_replayed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((admit_rcv && rcv_wild) || (admit_replay && replay_wild)) begin
      search_key_q <= m1_op.key;
      search_any_source_q <= m1_op.any_source;
      search_any_tag_q <= m1_op.any_tag;
      search_handle_q <= m1_op.handle;
      search_counter_q <= m1_op.counter;
      search_seq_q <= m1_op.seq;
      search_lap_q <= m1_op.lap;
    end
  end

  assign search_busy = search_active_q;

  // Wait for the inserts queued before the search to reach the banks
  assign drain_start = uk_queue_count - 3'(uk_queue_popping);

  // Hold each searched entry for a cycle, then rank it against the best so far
  logic candidate_valid_q;
  logic candidate_bank_q;
  logic [7:0] candidate_index_q;
  logic [63:0] candidate_key_q;
  logic [39:0] candidate_seq_q;
  logic candidate_lap_q;
  logic [15:0] candidate_handle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end
    else begin
      candidate_valid_q <= walk_ready && walk_live
                        && wild_match(search_key_q, search_any_source_q, search_any_tag_q, walk_key);
    end
  end

  always_ff @(posedge clk) begin
    candidate_bank_q <= walk_bank;
    candidate_index_q <= walk_index;
    candidate_key_q <= walk_key;
    candidate_seq_q <= walk_seq;
    candidate_lap_q <= walk_old ^ arrival_lap_q;
    candidate_handle_q <= walk_handle;
  end

  // Pick the next entry, the lowest live one above the last read, from the other bank while it has
  // one. An RTS stored behind the position is not read, which is safe because M1 holds every RTS
  // that the search would match.
  logic walk_step;
  logic walk_next_bank;
  logic [7:0] walk_from;
  logic [255:0] walk_above;
  logic walk_found;
  logic [7:0] walk_found_index;

  assign walk_step = (walk_state_q == WALK_DRAIN || walk_state_q == WALK_SCAN)
                  && (!walk_pending_q || walk_read_next);
  assign walk_next_bank = walk_done_q[!walk_bank_q] ? walk_bank_q : !walk_bank_q;
  assign walk_from = walk_last_q[walk_next_bank];

  // Mark the entries above the last one read, from a decode of each half of its index
  always_comb begin
    logic [15:0] high_above;
    logic [15:0] high_equal;
    logic [15:0] low_above;

    for (int h = 0; h < 16; h++) begin
      high_above[h] = 4'(h) > walk_from[7:4];
      high_equal[h] = 4'(h) == walk_from[7:4];
      low_above[h] = 4'(h) > walk_from[3:0];
    end
    for (int i = 0; i < 256; i++) begin
      walk_above[i] = walk_fresh_q[walk_next_bank] || high_above[i / 16]
                   || (high_equal[i / 16] && low_above[i % 16]);
    end
  end

  // Find the lowest marked live entry, halving the candidates at each level. Node e of a level
  // overwrites node e of the level below, which has already been read.
  always_comb begin
    logic [255:0] found;
    logic [255:0][7:0] offset;

    found = uk_valid_flags[walk_next_bank] & walk_above;
    offset = '0;
    for (int l = 0; l < 8; l++) begin
      for (int e = 0; e < (128 >> l); e++) begin
        offset[e] = found[2*e] ? offset[2*e] : offset[2*e + 1] | 8'(1 << l);
        found[e] = found[2*e] || found[2*e + 1];
      end
    end
    walk_found = found[0] && !walk_done_q[walk_next_bank];
    walk_found_index = offset[0];
  end

  // Step the position, and mark a bank done once no live entry is left above it
  always_ff @(posedge clk) begin
    if (!rst_n || walk_start || walk_restart) begin
      walk_pending_q <= 1'b0;
      walk_bank_q <= 1'b1;
      walk_fresh_q <= 2'b11;
      walk_done_q <= 2'b00;
    end
    else if (walk_step) begin
      walk_pending_q <= walk_found;
      walk_done_q[walk_next_bank] <= !walk_found || &walk_found_index;
      if (walk_found) begin
        walk_bank_q <= walk_next_bank;
        walk_fresh_q[walk_next_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_step && walk_found) begin
      walk_last_q[walk_next_bank] <= walk_found_index;
    end
  end

  assign walk_better = candidate_valid_q
                    && (!best_valid_q || ranks_older(candidate_lap_q ^ arrival_lap_q, candidate_seq_q,
                                                     best_lap_q ^ arrival_lap_q, best_seq_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state_q <= WALK_IDLE;
      drain_left_q <= '0;
      flush_q <= '0;
      best_valid_q <= 1'b0;
    end
    else begin
      case (walk_state_q)
        WALK_IDLE, WALK_PENDING: begin
          if (walk_start || walk_restart) begin
            walk_state_q <= WALK_DRAIN;
            drain_left_q <= drain_start;
            best_valid_q <= 1'b0;
          end
          else if (search_end) begin
            walk_state_q <= WALK_IDLE;
          end
        end
        WALK_DRAIN: begin
          if (drain_left_q == '0) begin
            walk_state_q <= WALK_SCAN;
          end
          else if (uk_queue_popping) begin
            drain_left_q <= drain_left_q - 3'd1;
          end
        end
        WALK_SCAN: begin
          if (walk_step && !walk_found && walk_done_q[!walk_next_bank]) begin
            walk_state_q <= WALK_FLUSH;
            flush_q <= '0;
          end
        end
        WALK_FLUSH: begin
          flush_q <= flush_q + 2'd1;
          if (flush_q == 2'd2) begin
            walk_state_q <= WALK_DONE;
          end
        end
        WALK_DONE: begin
          if (admit_walk) begin
            walk_state_q <= WALK_PENDING;
          end
        end
        default: begin
          walk_state_q <= WALK_IDLE;
        end
      endcase
      if (walk_better) begin
        best_valid_q <= 1'b1;
      end
    end
  end

  // Restart the search if a reposted receive takes any stored RTS while it runs, since the
  // entry taken may be the best one, or the one being ranked
  always_ff @(posedge clk) begin
    if (!rst_n || walk_start || walk_restart) begin
      best_lost_q <= 1'b0;
    end
    else if (uk_clear && !m4_walk && walk_state_q != WALK_IDLE) begin
      best_lost_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_better) begin
      best_bank_q <= candidate_bank_q;
      best_index_q <= candidate_index_q;
      best_key_q <= candidate_key_q;
      best_handle_q <= candidate_handle_q;
      best_seq_q <= candidate_seq_q;
      best_lap_q <= candidate_lap_q;
    end
  end

  // Blocked counts, written in M5

  assign blocked_lost = blocked_increment && blocked_count == 10'd1023;
  assign blocked_write = (blocked_increment && !blocked_lost) || (blocked_decrement && blocked_count != '0);
  // Take the direction from the retry flag so that only the load waits for the decision
  assign blocked_next = m4_q.retry ? blocked_count - 10'd1 : blocked_count + 10'd1;
  assign event_blocked_overflow = blocked_lost;

  for (genvar h = 0; h < 64; h++) begin : g_bucket
    logic load;
    logic bucket_clk;
    logic [9:0] count_q;

    assign load = (m5_blocked_write && m5_q.bucket == 6'(h)) || !rst_n;

    rme_clock_gate u_gate (
      .clk      (clk),
      .enable   (load),
      .scan_en  (scan_en),
      .gated_clk(bucket_clk)
    );

    always_ff @(posedge bucket_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end
      else begin
        count_q <= m5_q.blocked_next;
      end
    end

    assign blocked_q[h] = count_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_sum_q <= '0;
    end
    else if (m5_blocked_write) begin
      blocked_sum_q <= m5_q.retry ? blocked_sum_q - 16'd1 : blocked_sum_q + 16'd1;
    end
  end

  assign blocked_total = blocked_sum_q > 16'd2047 ? 11'd2047 : blocked_sum_q[10:0];

  // Count live and old entries of each kind for the order window, from the decision in M5.
  // Age comes from the stored lap against the current one, so a wrap in M5 is counted.

  logic m5_rcv_old;
  logic m5_rts_old;
  logic rcv_added;
  logic rts_added;
  logic [2:0] rcv_removed;
  logic [2:0] rcv_removed_old;
  logic [1:0] rts_removed;
  logic [1:0] rts_removed_old;
  logic [10:0] live_rcv_next;
  logic [10:0] old_rcv_next;
  logic [9:0] live_rts_next;
  logic [9:0] old_rts_next;

  assign m5_rcv_old = m5_q.lap ^ posting_lap_q;
  assign m5_rts_old = m5_q.lap ^ arrival_lap_q;
  assign rcv_added = m5_q.valid && (m5_q.pr_insert || m5_q.cam_insert);
  assign rts_added = m5_q.valid && m5_q.uk_insert;

  // Count the entries removed, since an RTS can free up to four PR entries beside the one it
  // takes and a receive the other UK entry beside the one it takes
  always_comb begin
    rcv_removed = '0;
    rcv_removed_old = '0;
    rts_removed = '0;
    rts_removed_old = '0;
    if (m5_q.valid && m5_q.kind == KIND_RTS) begin
      for (int b = 0; b < 4; b++) begin
        rcv_removed += 3'(m5_q.pr_write[b]);
        rcv_removed_old += 3'(m5_q.pr_write[b] && (m5_q.take_lap[b] ^ posting_lap_q));
      end
      rcv_removed += 3'(m5_q.cam_clear);
      rcv_removed_old += 3'(m5_q.cam_clear && (m5_q.take_lap[4] ^ posting_lap_q));
    end
    if (m5_q.valid && m5_q.kind != KIND_RTS) begin
      for (int u = 0; u < 2; u++) begin
        rts_removed += 2'(m5_q.uk_write[u]);
        rts_removed_old += 2'(m5_q.uk_write[u] && (m5_q.uk_lap[u] ^ arrival_lap_q));
      end
    end
  end

  // An operation only adds to one table and only removes from the other
  assign live_rcv_next = rcv_added ? live_rcv_q + 11'd1 : live_rcv_q - 11'(rcv_removed);
  assign old_rcv_next = rcv_added ? old_rcv_q + 11'(m5_rcv_old) : old_rcv_q - 11'(rcv_removed_old);
  assign live_rts_next = rts_added ? live_rts_q + 10'd1 : live_rts_q - 10'(rts_removed);
  assign old_rts_next = rts_added ? old_rts_q + 10'(m5_rts_old) : old_rts_q - 10'(rts_removed_old);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_rcv_q <= '0;
      old_rcv_q <= '0;
      live_rts_q <= '0;
      old_rts_q <= '0;
    end
    else begin
      live_rcv_q <= live_rcv_next;
      old_rcv_q <= wrap_rcv ? live_rcv_next : old_rcv_next;
      live_rts_q <= live_rts_next;
      old_rts_q <= wrap_rts ? live_rts_next : old_rts_next;
    end
  end

  // Count the update in M5 as well, since its decision is already made
  assign event_order_window = (wrap_rcv && old_rcv_next != '0) || (wrap_rts && old_rts_next != '0);

  // Tables

  logic [3:0] pr_ecc_corrected;
  logic [3:0][7:0] pr_ecc_address;
  logic [3:0][7:0] pr_ecc_syndrome;
  logic [3:0] pr_inject_taken;
  logic [3:0] pr_bist_fail;
  logic [5:0] uk_ecc_corrected;
  logic [5:0][7:0] uk_ecc_address;
  logic [5:0][7:0] uk_ecc_syndrome;
  logic [5:0] uk_inject_taken;
  logic [5:0] uk_bist_fail;

  rme_posted_table u_posted (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_next        (pr_read_next),
    .read_index       (m1_pr_index),
    .lookup_key       (m3_q.key),
    .lookup_index     (m3_q.pr_index),
    .lookup_hit       (pr_lookup_hit),
    .lookup_seq       (pr_lookup_seq),
    .lookup_counter   (pr_lookup_counter),
    .lookup_handle    (pr_lookup_handle),
    .lookup_bypassed  (pr_bypass),
    .lookup_valid     (pr_lookup_valid),
    .lookup_lap       (pr_lookup_lap),
    .state_index      (m5_q.pr_index),
    .state_write      (pr_state_write),
    .state_set        (m5_q.kind == KIND_RCV),
    .state_lap        (m5_q.lap),
    .insert_valid     (pr_insert),
    .insert_bank      (pr_insert_bank),
    .insert_index     (m4_q.pr_index),
    .insert_word      ({m4_q.handle, m4_q.counter, m4_q.seq, m4_q.key[63:8]}),
    .queue_waiting    (pr_queue_waiting),
    .queue_count      (pr_queue_count),
    .queue_popping    (pr_queue_popping),
    .queue_has_waiting(pr_queue_has_waiting),
    .ecc_corrected    (pr_ecc_corrected),
    .ecc_uncorrectable(pr_ecc_uncorrectable),
    .ecc_address      (pr_ecc_address),
    .ecc_syndrome     (pr_ecc_syndrome),
    .inject_armed     (inject_armed[3:0]),
    .inject_mask      (inject_mask),
    .inject_taken     (pr_inject_taken),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce[3:0]),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check[3:0]),
    .bist_expect      (bist_expect),
    .bist_fail        (pr_bist_fail)
  );

  rme_unexpected_store u_unexp (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_next        (uk_read_next),
    .read_index       (m1_uk_index),
    .walk_read_next   (walk_read_next),
    .walk_bank_next   (walk_bank_q),
    .walk_index_next  (walk_last_q[walk_bank_q]),
    .lookup_key       (m3_q.key),
    .lookup_index     (m3_q.uk_index),
    .lookup_hit       (uk_lookup_hit),
    .lookup_seq       (uk_lookup_seq),
    .lookup_handle    (uk_lookup_handle),
    .lookup_bypassed  (uk_bypass),
    .walk_ready       (walk_ready),
    .walk_bank        (walk_bank),
    .walk_index       (walk_index),
    .walk_live        (walk_live),
    .walk_old         (walk_old),
    .walk_key         (walk_key),
    .walk_seq         (walk_seq),
    .walk_handle      (walk_handle),
    .valid_flags      (uk_valid_flags),
    .lookup_valid     (uk_lookup_valid),
    .lookup_lap       (uk_lookup_lap),
    .state_index      (m5_q.uk_index),
    .state_write      (uk_state_write),
    .state_set        (m5_q.kind == KIND_RTS),
    .state_lap        (m5_q.lap),
    .insert_valid     (uk_insert),
    .insert_bank      (uk_insert_bank),
    .insert_index     (m4_q.uk_index),
    .insert_word      ({m4_q.handle, m4_q.seq, m4_q.key}),
    .clear_valid      (uk_clear),
    .lap              (arrival_lap_q),
    .occupancy_context(m4_q.key[57:52]),
    .occupancy_up     (m4_q.kind == KIND_RTS),
    .occupancy_zero   (occupancy_zero),
    .ud_write         (ud_write),
    .ud_read          (ud_read),
    .ud_bank          (ud_bank),
    .ud_index         (ud_index),
    .ud_wdata         ({m4_q.user, m4_q.initiator, m4_q.length, m4_q.address}),
    .ud_rdata         (ud_rdata),
    .ud_uncorrectable (ud_uncorrectable),
    .queue_waiting    (uk_queue_waiting),
    .queue_count      (uk_queue_count),
    .queue_popping    (uk_queue_popping),
    .queue_has_waiting(uk_queue_has_waiting),
    .queue_head_bank  (uk_queue_head_bank),
    .ecc_corrected    (uk_ecc_corrected),
    .ecc_uncorrectable(uk_ecc_uncorrectable),
    .ecc_address      (uk_ecc_address),
    .ecc_syndrome     (uk_ecc_syndrome),
    .inject_armed     (inject_armed[9:4]),
    .inject_mask      (inject_mask),
    .inject_taken     (uk_inject_taken),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce[9:4]),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check[9:4]),
    .bist_expect      (bist_expect),
    .bist_fail        (uk_bist_fail)
  );

  rme_wildcard_cam #(
    .ENTRIES(WILDCARD_ENTRIES)
  ) u_cam (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lookup_key       (m3_q.key),
    .bypass_valid     (cam_bypass_valid),
    .bypass_entry     (m5_q.cam_entry),
    .bypass_match     (fwd_cam_match_q),
    .hit              (cam_hit),
    .hit_entry        (cam_hit_entry),
    .hit_old          (cam_hit_old),
    .hit_seq          (cam_hit_seq),
    .hit_counter      (cam_hit_counter),
    .hit_handle       (cam_hit_handle),
    .full             (cam_full),
    .free_entry       (cam_free_entry),
    .insert_valid     (cam_insert),
    .insert_value     (m4_q.key),
    .insert_any_source(m4_q.any_source),
    .insert_any_tag   (m4_q.any_tag),
    .insert_seq       (m4_q.seq),
    .insert_lap       (m4_q.lap),
    .insert_counter   (m4_q.counter),
    .insert_handle    (m4_q.handle),
    .clear_valid      (m5_q.valid && m5_q.cam_clear),
    .clear_entry      (m5_q.cam_clear_entry),
    .lap              (posting_lap_q)
  );

  // Collect ECC events, injection and BIST results of memories 0 to 9
  assign ecc_corrected = {4'd0, uk_ecc_corrected, pr_ecc_corrected};
  assign ecc_uncorrectable = {4'd0, uk_ecc_uncorrectable[5:2], uk_uncorrectable_reported, pr_free};
  assign ecc_address = {32'd0, uk_ecc_address, pr_ecc_address};
  assign ecc_syndrome = {32'd0, uk_ecc_syndrome, pr_ecc_syndrome};
  assign inject_taken = {4'd0, uk_inject_taken, pr_inject_taken};
  assign bist_fail = {4'd0, uk_bist_fail, pr_bist_fail};

endmodule
