// Match pipeline smoke test

module match_smoke_tb;

  localparam logic [1:0] GET = 2'd0;
  localparam logic [1:0] REJECT = 2'd1;
  localparam logic [1:0] ACCEPT = 2'd2;

  logic clk;
  logic rst_n;

  logic rts_valid;
  logic [255:0] rts_data;
  logic rts_ready;
  logic rcv_valid;
  logic [127:0] rcv_data;
  logic rcv_ready;

  logic res_valid;
  logic [1:0] res_type;
  logic [15:0] res_rts_handle;
  logic [15:0] res_rcv_handle;
  logic [19:0] res_initiator;
  logic [63:0] res_address;
  logic [31:0] res_length;
  logic [28:0] res_user;
  logic [7:0] res_counter;
  logic [4:0] res_space;
  logic [8:0] pg_free;

  logic seq_load_posting;
  logic seq_load_arrival;
  logic [39:0] seq_load_value;
  logic return_ack;
  logic return_ack_pending;
  logic return_active;
  logic [15:0] return_first_handle;
  logic [15:0] return_count;
  logic search_busy;
  logic event_order_window;
  logic event_blocked_overflow;
  logic [10:0] blocked_total;

  logic [13:0] ecc_corrected;
  logic [13:0] ecc_uncorrectable;
  logic [13:0][7:0] ecc_address;
  logic [13:0][7:0] ecc_syndrome;
  logic [13:0] inject_armed;
  logic [127:0] inject_mask;
  logic [13:0] inject_taken;
  logic [13:0] bist_fail;

  int failures;
  int checks;
  int cycle;
  int uncorrectable_events;
  int corrected_events;

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] rts_handle;
    logic [15:0] rcv_handle;
    logic [19:0] initiator;
    logic [63:0] address;
    logic [31:0] length;
    logic [28:0] user;
    logic [7:0]  counter;
    int          cycle;
  } result_t;

  result_t results[$];
  result_t last;

  rme_match_pipe #(
    .WILDCARD_ENTRIES(8)
  ) u_dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .rts_valid             (rts_valid),
    .rts_data              (rts_data),
    .rts_ready             (rts_ready),
    .rcv_valid             (rcv_valid),
    .rcv_data              (rcv_data),
    .rcv_ready             (rcv_ready),
    .res_valid             (res_valid),
    .res_type              (res_type),
    .res_rts_handle        (res_rts_handle),
    .res_rcv_handle        (res_rcv_handle),
    .res_initiator         (res_initiator),
    .res_address           (res_address),
    .res_length            (res_length),
    .res_user              (res_user),
    .res_counter           (res_counter),
    .res_space             (res_space),
    .pg_free               (pg_free),
    .seq_load_posting      (seq_load_posting),
    .seq_load_arrival      (seq_load_arrival),
    .seq_load_value        (seq_load_value),
    .return_ack            (return_ack),
    .return_active         (return_active),
    .return_ack_pending    (return_ack_pending),
    .return_first_handle   (return_first_handle),
    .return_count          (return_count),
    .search_busy           (search_busy),
    .event_order_window    (event_order_window),
    .event_blocked_overflow(event_blocked_overflow),
    .blocked_total         (blocked_total),
    .ecc_corrected         (ecc_corrected),
    .ecc_uncorrectable     (ecc_uncorrectable),
    .ecc_address           (ecc_address),
    .ecc_syndrome          (ecc_syndrome),
    .inject_armed          (inject_armed),
    .inject_mask           (inject_mask),
    .inject_taken          (inject_taken),
    .bist_sel              (1'b0),
    .bist_ce               ('0),
    .bist_we               (1'b0),
    .bist_addr             ('0),
    .bist_data             (1'b0),
    .bist_check            ('0),
    .bist_expect           (1'b0),
    .bist_fail             (bist_fail)
  );

  // Run the clock
  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Collect results and events
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && res_valid) begin
      results.push_back('{res_type, res_rts_handle, res_rcv_handle, res_initiator, res_address, res_length,
                          res_user, res_counter, cycle});
    end
    if (rst_n && |ecc_corrected) begin
      corrected_events <= corrected_events + 1;
    end
    if (rst_n && |ecc_uncorrectable) begin
      uncorrectable_events <= uncorrectable_events + 1;
    end
    if (rst_n && inject_taken != '0) begin
      inject_armed <= inject_armed & ~inject_taken;
    end
  end

  function automatic logic [63:0] make_key(int context_id, int source, int tag);
    return {12'(context_id), 20'(source), 32'(tag)};
  endfunction

  function automatic logic [255:0] make_rts(logic [63:0] key, int handle, bit retry, bit first);
    logic [255:0] data;

    data = '0;
    data[63:0] = key;
    data[79:64] = 16'(handle);
    data[99:80] = 20'(handle + 'h100);
    data[163:100] = key ^ 64'ha5a5_0000_5a5a_0000;
    data[195:164] = 32'(handle * 3);
    data[224:196] = 29'(handle + 7);
    data[225] = retry;
    data[226] = first;
    return data;
  endfunction

  function automatic logic [127:0] make_rcv(logic [63:0] key, int handle, int counter, bit any_source, bit any_tag);
    logic [127:0] data;

    data = '0;
    data[63:0] = key;
    data[79:64] = 16'(handle);
    data[87:80] = 8'(counter);
    data[88] = any_source;
    data[89] = any_tag;
    return data;
  endfunction

  // Present one header and wait for its handshake
  task automatic send_rts(logic [255:0] data);
    @(negedge clk);
    rts_valid = 1'b1;
    rts_data = data;
    @(posedge clk);
    while (!rts_ready) begin
      @(posedge clk);
    end
    #1;
    rts_valid = 1'b0;
  endtask

  task automatic send_rcv(logic [127:0] data);
    @(negedge clk);
    rcv_valid = 1'b1;
    rcv_data = data;
    @(posedge clk);
    while (!rcv_ready) begin
      @(posedge clk);
    end
    #1;
    rcv_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  // Take the next result and compare it
  task automatic expect_result(logic [1:0] kind, int rts_handle, int rcv_handle, string what);
    int waited;
    result_t r;

    waited = 0;
    while (results.size() == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (results.size() == 0) begin
      failures++;
      $display("FAIL %s: no result", what);
      return;
    end
    r = results.pop_front();
    last = r;
    if (r.kind != kind || r.rts_handle != 16'(rts_handle) || (kind == GET && r.rcv_handle != 16'(rcv_handle))) begin
      failures++;
      $display("FAIL %s: got type %0d rts %0h rcv %0h, expected type %0d rts %0h rcv %0h", what, r.kind,
               r.rts_handle, r.rcv_handle, kind, rts_handle, rcv_handle);
    end
    else begin
      $display("ok   %s", what);
    end
  endtask

  task automatic expect_payload(logic [63:0] key, int rts_handle, int counter, string what);
    checks++;
    if (last.address != (key ^ 64'ha5a5_0000_5a5a_0000) || last.initiator != 20'(rts_handle + 'h100)
        || last.length != 32'(rts_handle * 3) || last.user != 29'(rts_handle + 7) || last.counter != 8'(counter)) begin
      failures++;
      $display("FAIL %s: payload address %h initiator %h length %h user %h counter %h", what, last.address,
               last.initiator, last.length, last.user, last.counter);
    end
  endtask

  task automatic take(logic [1:0] kind, int rts_handle, int rcv_handle, string what);
    expect_result(kind, rts_handle, rcv_handle, what);
  endtask

  logic [63:0] key;
  logic [63:0] key2;
  int first_cycle;
  int latency;
  int start;

  initial begin
    rst_n = 1'b0;
    rts_valid = 1'b0;
    rts_data = '0;
    rcv_valid = 1'b0;
    rcv_data = '0;
    res_space = 5'd16;
    pg_free = 9'd256;
    seq_load_posting = 1'b0;
    seq_load_arrival = 1'b0;
    seq_load_value = '0;
    return_ack = 1'b0;
    inject_armed = '0;
    inject_mask = '0;
    failures = 0;
    checks = 0;
    cycle = 0;
    uncorrectable_events = 0;
    corrected_events = 0;
    idle(4);
    @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    $display("match smoke: posted receive, then matching RTS");
    key = make_key(1, 10, 100);
    send_rcv(make_rcv(key, 'h11, 5, 0, 0));
    send_rts(make_rts(key, 'h21, 0, 1));
    take(GET, 'h21, 'h11, "RTS takes posted receive");
    expect_payload(key, 'h21, 5, "GET payload from the RTS");

    $display("match smoke: RTS without receive, then receive");
    key = make_key(1, 11, 101);
    send_rts(make_rts(key, 'h22, 0, 1));
    take(ACCEPT, 'h22, 0, "unmatched RTS accepted");
    checks++;
    if (last.address != key) begin
      failures++;
      $display("FAIL ACCEPT carries the key");
    end
    send_rcv(make_rcv(key, 'h12, 6, 0, 0));
    take(GET, 'h22, 'h12, "receive takes unexpected RTS");
    expect_payload(key, 'h22, 6, "GET payload from the descriptor");

    $display("match smoke: non-matching RTS and receive");
    send_rcv(make_rcv(make_key(1, 12, 102), 'h13, 1, 0, 0));
    send_rts(make_rts(make_key(1, 12, 103), 'h23, 0, 1));
    take(ACCEPT, 'h23, 0, "different tag does not match");

    $display("match smoke: receive then RTS of one key back to back");
    key = make_key(2, 1, 1);
    fork
      send_rcv(make_rcv(key, 'h14, 2, 0, 0));
      begin
        @(negedge clk);
        send_rts(make_rts(key, 'h24, 0, 1));
      end
    join
    take(GET, 'h24, 'h14, "RTS one cycle behind its receive");

    $display("match smoke: RTS then receive of one key back to back");
    key = make_key(2, 2, 2);
    fork
      send_rts(make_rts(key, 'h25, 0, 1));
      begin
        @(negedge clk);
        send_rcv(make_rcv(key, 'h15, 3, 0, 0));
      end
    join
    take(ACCEPT, 'h25, 0, "RTS one cycle ahead of its receive is stored");
    take(GET, 'h25, 'h15, "receive one cycle behind takes it");

    $display("match smoke: both streams at once on one key");
    key = make_key(2, 3, 3);
    fork
      send_rts(make_rts(key, 'h26, 0, 1));
      send_rcv(make_rcv(key, 'h16, 4, 0, 0));
    join
    idle(10);
    checks++;
    if (results.size() == 1) begin
      take(GET, 'h26, 'h16, "receive first, one GET");
    end
    else begin
      take(ACCEPT, 'h26, 0, "RTS first, ACCEPT");
      take(GET, 'h26, 'h16, "RTS first, then GET");
    end

    $display("match smoke: two receives and two RTS of one key in order");
    key = make_key(3, 1, 1);
    send_rcv(make_rcv(key, 'h31, 1, 0, 0));
    send_rcv(make_rcv(key, 'h32, 2, 0, 0));
    fork
      send_rts(make_rts(key, 'h41, 0, 1));
      begin
        @(negedge clk);
        send_rts(make_rts(key, 'h42, 0, 1));
      end
    join
    take(GET, 'h41, 'h31, "first RTS takes the older receive");
    take(GET, 'h42, 'h32, "second RTS takes the younger receive");

    $display("match smoke: two RTS and two receives of one key in order");
    key = make_key(3, 2, 2);
    send_rts(make_rts(key, 'h43, 0, 1));
    send_rts(make_rts(key, 'h44, 0, 1));
    fork
      send_rcv(make_rcv(key, 'h33, 1, 0, 0));
      begin
        @(negedge clk);
        send_rcv(make_rcv(key, 'h34, 2, 0, 0));
      end
    join
    take(ACCEPT, 'h43, 0, "first RTS stored");
    take(ACCEPT, 'h44, 0, "second RTS stored");
    take(GET, 'h43, 'h33, "first receive takes the older RTS");
    take(GET, 'h44, 'h34, "second receive takes the younger RTS");

    $display("match smoke: five receives of one key fill the four ways and the CAM");
    key = make_key(4, 1, 1);
    for (int i = 0; i < 5; i++) begin
      send_rcv(make_rcv(key, 'h50 + i, i, 0, 0));
    end
    for (int i = 0; i < 5; i++) begin
      send_rts(make_rts(key, 'h60 + i, 0, 1));
    end
    for (int i = 0; i < 5; i++) begin
      take(GET, 'h60 + i, 'h50 + i, $sformatf("RTS %0d takes receive %0d in posting order", i, i));
    end

    $display("match smoke: wildcard receive in the CAM");
    send_rcv(make_rcv(make_key(5, 7, 0), 'h71, 9, 0, 1));
    idle(4);
    send_rts(make_rts(make_key(5, 7, 1234), 'h81, 0, 1));
    take(GET, 'h81, 'h71, "RTS takes wildcard receive");

    $display("match smoke: wildcard receive searches the unexpected store");
    send_rts(make_rts(make_key(6, 3, 77), 'h82, 0, 1));
    send_rts(make_rts(make_key(6, 4, 78), 'h83, 0, 1));
    take(ACCEPT, 'h82, 0, "first RTS of context 6 stored");
    take(ACCEPT, 'h83, 0, "second RTS of context 6 stored");
    send_rcv(make_rcv(make_key(6, 0, 0), 'h72, 3, 1, 1));
    start = cycle;
    send_rts(make_rts(make_key(6, 5, 79), 'h84, 0, 1));
    take(GET, 'h82, 'h72, "wildcard takes the oldest stored RTS");
    $display("     search and held RTS took %0d cycles", cycle - start);
    take(ACCEPT, 'h84, 0, "RTS held during the search is stored after it");

    $display("match smoke: reject and resend");
    key = make_key(7, 1, 1);
    send_rts(make_rts(key, 'h91, 0, 1));
    send_rts(make_rts(key, 'h92, 0, 0));
    send_rts(make_rts(key, 'h93, 0, 0));
    send_rts(make_rts(key, 'h94, 0, 0));
    take(ACCEPT, 'h91, 0, "first RTS stored");
    take(ACCEPT, 'h92, 0, "second RTS stored");
    take(REJECT, 'h93, 0, "third RTS finds no way");
    take(REJECT, 'h94, 0, "fourth RTS blocked behind the reject");
    idle(2);
    check(blocked_total == 11'd2, "blocked count is two");
    send_rcv(make_rcv(key, 'ha1, 1, 0, 0));
    take(GET, 'h91, 'ha1, "receive takes the first RTS");
    send_rts(make_rts(key, 'h95, 0, 0));
    take(REJECT, 'h95, 0, "new RTS without first is rejected although a way is free");
    idle(2);
    check(blocked_total == 11'd3, "blocked count is three");
    send_rts(make_rts(key, 'h93, 1, 1));
    take(ACCEPT, 'h93, 0, "resent third RTS stored");
    idle(2);
    check(blocked_total == 11'd2, "blocked count back to two");
    send_rts(make_rts(key, 'h94, 1, 0));
    take(REJECT, 'h94, 0, "resent fourth RTS without first is rejected again");
    idle(2);
    check(blocked_total == 11'd2, "retry reject does not count");
    send_rcv(make_rcv(key, 'ha2, 2, 0, 0));
    send_rcv(make_rcv(key, 'ha3, 3, 0, 0));
    take(GET, 'h92, 'ha2, "second receive takes the second RTS");
    take(GET, 'h93, 'ha3, "third receive takes the resent RTS");
    send_rts(make_rts(key, 'h94, 1, 1));
    take(ACCEPT, 'h94, 0, "resent fourth RTS stored");
    send_rts(make_rts(key, 'h95, 1, 1));
    take(ACCEPT, 'h95, 0, "resent fifth RTS stored");
    idle(2);
    check(blocked_total == 11'd0, "blocked count cleared");
    send_rcv(make_rcv(key, 'ha4, 4, 0, 0));
    send_rcv(make_rcv(key, 'ha5, 5, 0, 0));
    take(GET, 'h94, 'ha4, "fourth receive takes the fourth RTS");
    take(GET, 'h95, 'ha5, "fifth receive takes the fifth RTS");

    $display("match smoke: uncorrectable descriptor rejects the RTS and reposts the receive");
    key = make_key(8, 1, 1);
    inject_mask = '0;
    inject_mask[3] = 1'b1;
    inject_mask[40] = 1'b1;
    inject_armed = 14'b00_0000_0100_0000;
    send_rts(make_rts(key, 'hb1, 0, 1));
    take(ACCEPT, 'hb1, 0, "RTS stored with a double error in its descriptor");
    check(inject_armed == '0, "injection taken");
    send_rcv(make_rcv(key, 'hc1, 4, 0, 0));
    take(REJECT, 'hb1, 0, "descriptor error rejects the RTS");
    checks++;
    if (last.address != key || last.initiator != '0) begin
      failures++;
      $display("FAIL REJECT after descriptor error carries key and initiator 0");
    end
    idle(4);
    check(uncorrectable_events == 1, "one uncorrectable event");
    send_rts(make_rts(key, 'hb1, 1, 1));
    take(GET, 'hb1, 'hc1, "resent RTS takes the reposted receive");

    $display("match smoke: posting order across the counter wrap");
    key = make_key(9, 1, 1);
    @(negedge clk);
    seq_load_posting = 1'b1;
    seq_load_value = '1;
    @(negedge clk);
    seq_load_posting = 1'b0;
    send_rcv(make_rcv(key, 'hd1, 1, 0, 0));
    send_rcv(make_rcv(key, 'hd2, 2, 0, 0));
    send_rts(make_rts(key, 'he1, 0, 1));
    send_rts(make_rts(key, 'he2, 0, 1));
    take(GET, 'he1, 'hd1, "receive numbered before the wrap ranks older");
    take(GET, 'he2, 'hd2, "receive numbered after the wrap ranks younger");

    $display("match smoke: stale posted word at a reused index");
    key = make_key(11, 'h12345, 'h00ab_cd01);
    key2 = {key[63:24], key[15:8], key[23:16], key[7:0]};
    send_rcv(make_rcv(key, 'h111, 1, 0, 0));
    send_rts(make_rts(key, 'h211, 0, 1));
    take(GET, 'h211, 'h111, "RTS takes the first receive");
    fork
      send_rcv(make_rcv(key2, 'h112, 2, 0, 0));
      begin
        @(negedge clk);
        send_rts(make_rts(key, 'h212, 0, 1));
      end
    join
    take(ACCEPT, 'h212, 0, "RTS ignores the stale word under a new receive of another key");
    send_rts(make_rts(key2, 'h213, 0, 1));
    take(GET, 'h213, 'h112, "new receive found under its own key");

    $display("match smoke: stale unexpected word at a reused index");
    key = make_key(12, 'h54321, 'h0012_3401);
    key2 = {key[63:24], key[15:8], key[23:16], key[7:0]};
    send_rts(make_rts(key, 'h221, 0, 1));
    take(ACCEPT, 'h221, 0, "first RTS stored");
    send_rcv(make_rcv(key, 'h121, 1, 0, 0));
    take(GET, 'h221, 'h121, "receive takes it");
    fork
      send_rts(make_rts(key2, 'h222, 0, 1));
      begin
        @(negedge clk);
        send_rcv(make_rcv(key, 'h122, 2, 0, 0));
      end
    join
    take(ACCEPT, 'h222, 0, "RTS of another key stored at the same index");
    idle(6);
    check(results.size() == 0, "receive ignores the stale word");
    send_rts(make_rts(key, 'h223, 0, 1));
    take(GET, 'h223, 'h122, "receive posted and found later");

    $display("match smoke: RTS held behind a wildcard receive that goes to the CAM");
    fork
      send_rcv(make_rcv(make_key(13, 1, 0), 'h131, 1, 0, 1));
      begin
        @(negedge clk);
        send_rts(make_rts(make_key(13, 1, 5), 'h231, 0, 1));
      end
    join
    take(GET, 'h231, 'h131, "RTS right behind the wildcard takes it");

    $display("match smoke: return mode");
    key = make_key(14, 1, 1);
    for (int i = 0; i < 12; i++) begin
      send_rcv(make_rcv(key, 'h140 + i, i, 0, 0));
    end
    idle(6);
    check(!return_active, "twelve receives fit");
    send_rcv(make_rcv(key, 'h14c, 12, 0, 0));
    send_rcv(make_rcv(make_key(14, 2, 2), 'h14d, 13, 0, 0));
    idle(6);
    check(return_active && return_first_handle == 16'h14c && return_count == 16'd2, "two receives returned");
    @(negedge clk);
    return_ack = 1'b1;
    @(negedge clk);
    return_ack = 1'b0;
    idle(6);
    check(!return_active && return_count == 16'd0, "acknowledge leaves return mode");
    for (int i = 0; i < 12; i++) begin
      send_rts(make_rts(key, 'h240 + i, 0, 1));
    end
    for (int i = 0; i < 12; i++) begin
      take(GET, 'h240 + i, 'h140 + i, $sformatf("RTS %0d takes receive %0d of twelve", i, i));
    end
    send_rcv(make_rcv(key, 'h14c, 12, 0, 0));
    send_rts(make_rts(key, 'h24c, 0, 1));
    take(GET, 'h24c, 'h14c, "reposted receive matches");

    $display("match smoke: single error in a posted word is corrected");
    key = make_key(15, 1, 1);
    inject_mask = '0;
    inject_mask[17] = 1'b1;
    inject_armed = 14'b00_0000_0000_0001;
    send_rcv(make_rcv(key, 'h151, 5, 0, 0));
    idle(8);
    check(inject_armed == '0, "injection into PR0 taken");
    send_rts(make_rts(key, 'h251, 0, 1));
    take(GET, 'h251, 'h151, "corrected word matches");
    check(corrected_events == 1, "one corrected event");

    $display("match smoke: result credits throttle admission");
    for (int i = 0; i < 4; i++) begin
      send_rcv(make_rcv(make_key(16, i, i), 'h160 + i, i, 0, 0));
    end
    idle(8);
    res_space = 5'd1;
    start = cycle;
    for (int i = 0; i < 4; i++) begin
      send_rts(make_rts(make_key(16, i, i), 'h260 + i, 0, 1));
    end
    for (int i = 0; i < 4; i++) begin
      take(GET, 'h260 + i, 'h160 + i, $sformatf("throttled RTS %0d", i));
    end
    $display("     four RTS with one result credit took %0d cycles", cycle - start);
    check(cycle - start >= 20, "one operation in flight at a time");
    res_space = 5'd16;

    $display("match smoke: one operation a cycle and latency");
    for (int i = 0; i < 8; i++) begin
      send_rcv(make_rcv(make_key(10, i, i), 'h100 + i, i, 0, 0));
    end
    idle(8);
    @(negedge clk);
    first_cycle = cycle;
    for (int i = 0; i < 8; i++) begin
      rts_valid = 1'b1;
      rts_data = make_rts(make_key(10, i, i), 'h200 + i, 0, 1);
      @(posedge clk);
      check(rts_ready, $sformatf("RTS %0d admitted without a stall", i));
      @(negedge clk);
    end
    rts_valid = 1'b0;
    for (int i = 0; i < 8; i++) begin
      take(GET, 'h200 + i, 'h100 + i, $sformatf("back-to-back RTS %0d", i));
      if (i == 0) begin
        latency = last.cycle - first_cycle;
      end
    end
    $display("     first RTS admitted in cycle %0d, result in cycle %0d", first_cycle, first_cycle + latency);
    check(latency == 5, "result five cycles after admission");

    idle(10);
    check(results.size() == 0, "no extra results");
    if (failures == 0) begin
      $display("PASS match smoke (%0d checks)", checks);
    end
    else begin
      $display("FAIL match smoke (%0d of %0d checks failed)", failures, checks);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("FAIL match smoke timed out");
    $finish;
  end

endmodule
