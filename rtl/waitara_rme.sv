// Waitara-RME rendezvous match engine

module waitara_rme #(
  parameter int WILDCARD_ENTRIES = 4
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [255:0] rts_tdata,
  input  logic         rts_tvalid,
  output logic         rts_tready,

  input  logic [127:0] rcv_tdata,
  input  logic         rcv_tvalid,
  output logic         rcv_tready,

  input  logic [63:0]  cpl_tdata,
  input  logic         cpl_tvalid,
  output logic         cpl_tready,

  output logic [255:0] get_tdata,
  output logic         get_tvalid,
  input  logic         get_tready,

  output logic [63:0]  trg_tdata,
  output logic         trg_tvalid,
  input  logic         trg_tready,

  input  logic [15:0]  cfg_awaddr,
  input  logic [2:0]   cfg_awprot,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [15:0]  cfg_araddr,
  input  logic [2:0]   cfg_arprot,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic         cfg_irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic core_reset_cfg_n;

  // Ingress and egress streams between the skid buffers and the units
  logic stream_open;
  logic [255:0] rts_data;
  logic rts_valid;
  logic rts_ready;
  logic [127:0] rcv_data;
  logic rcv_valid;
  logic rcv_ready;
  logic [63:0] cpl_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [255:0] get_data;
  logic get_valid;
  logic get_ready;
  logic [63:0] trg_data;
  logic trg_valid;
  logic trg_ready;

  // Match results to the get arming unit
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

  // Completion pipeline to the pending-get table
  logic [7:0] lookup_index;
  logic lookup_valid;
  logic [1:0] lookup_generation;
  logic lookup_reissued;
  logic [7:0] lookup_counter;
  logic free_valid;
  logic [7:0] free_index;
  logic reissue_valid;
  logic [7:0] reissue_index;
  logic reissue_space;

  // Register file buses
  logic [7:0] session;
  logic session_valid;
  logic sweep_done;
  logic seq_load_posting;
  logic seq_load_arrival;
  logic [39:0] seq_load_value;
  logic return_ack;
  logic return_active;
  logic return_ack_pending;
  logic [15:0] return_first_handle;
  logic [15:0] return_count;
  logic search_busy;
  logic event_order_window;
  logic event_blocked_overflow;
  logic [10:0] blocked_total;
  logic cnt_req_valid;
  logic cnt_req_ready;
  logic cnt_req_write;
  logic cnt_req_field;
  logic [7:0] cnt_req_index;
  logic [31:0] cnt_req_wdata;
  logic [3:0] cnt_req_strobe;
  logic cnt_rsp_valid;
  logic [31:0] cnt_rsp_rdata;
  logic [3:0] trig_index;
  logic [31:0] trig_descriptor;
  logic cpl_error_valid;
  logic [1:0] cpl_error_kind;
  logic [7:0] cpl_error_index;
  logic [1:0] cpl_error_generation;
  logic [7:0] cpl_error_session;

  // AXI4-Lite requests between cfg_clk and core_clk
  logic cfg_phase_toggle;
  logic cfg_req_valid;
  logic cfg_req_write;
  logic [13:0] cfg_req_address;
  logic [31:0] cfg_req_wdata;
  logic [3:0] cfg_req_wstrb;
  logic cfg_req_epoch;
  logic cfg_rsp_valid;
  logic cfg_rsp_error;
  logic cfg_rsp_epoch;
  logic [31:0] cfg_rsp_rdata;
  logic core_ready;
  logic core_busy;
  logic core_irq;

  // ECC events and error injection, one bit per memory
  logic [13:0] match_ecc_corrected;
  logic [13:0] match_ecc_uncorrectable;
  logic [13:0][7:0] match_ecc_address;
  logic [13:0][7:0] match_ecc_syndrome;
  logic [13:0] match_inject_taken;
  logic [13:0] get_ecc_corrected;
  logic [13:0] get_ecc_uncorrectable;
  logic [13:0][7:0] get_ecc_address;
  logic [13:0][7:0] get_ecc_syndrome;
  logic [13:0] get_inject_taken;
  logic [13:0] counter_ecc_corrected;
  logic [13:0] counter_ecc_uncorrectable;
  logic [13:0][7:0] counter_ecc_address;
  logic [13:0][7:0] counter_ecc_syndrome;
  logic [13:0] counter_inject_taken;
  logic [13:0] ecc_corrected;
  logic [13:0] ecc_uncorrectable;
  logic [13:0][7:0] ecc_address;
  logic [13:0][7:0] ecc_syndrome;
  logic [13:0] inject_armed;
  logic [127:0] inject_mask;
  logic [13:0] inject_taken;

  // Memory BIST
  logic bist_start;
  logic bist_select;
  logic [13:0] bist_enable;
  logic bist_busy;
  logic bist_done;
  logic [13:0] bist_failed;
  logic bist_sel;
  logic [13:0] bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic [13:0] bist_check;
  logic bist_expect;
  logic [13:0] match_bist_fail;
  logic [13:0] get_bist_fail;
  logic [13:0] counter_bist_fail;
  logic [13:0] bist_fail;

  // Synchronize the resets
  rme_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_async(core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  rme_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n_async(cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_reset_n)
  );

  // The AXI4-Lite slave sees the core reset through a synchronizer of its own clock, so that its ready outputs
  // close at once when core_rst_n falls and are launched from cfg_clk registers once it rises
  rme_reset_sync u_core_reset_cfg (
    .clk        (cfg_clk),
    .rst_n_async(core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_cfg_n)
  );

  // Open the input streams once the core is swept, a session is set and BIST is off.
  // The enable is registered because it reaches the tready outputs.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stream_open <= 1'b0;
    end
    else begin
      stream_open <= sweep_done && session_valid && !bist_sel;
    end
  end

  // Ingress skid buffers
  rme_axis_in #(.WIDTH(256)) u_rts_in (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .enable  (stream_open),
    .s_tdata (rts_tdata),
    .s_tvalid(rts_tvalid),
    .s_tready(rts_tready),
    .m_tdata (rts_data),
    .m_tvalid(rts_valid),
    .m_tready(rts_ready)
  );

  rme_axis_in #(.WIDTH(128)) u_rcv_in (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .enable  (stream_open),
    .s_tdata (rcv_tdata),
    .s_tvalid(rcv_tvalid),
    .s_tready(rcv_tready),
    .m_tdata (rcv_data),
    .m_tvalid(rcv_valid),
    .m_tready(rcv_ready)
  );

  rme_axis_in #(.WIDTH(64)) u_cpl_in (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .enable  (stream_open),
    .s_tdata (cpl_tdata),
    .s_tvalid(cpl_tvalid),
    .s_tready(cpl_tready),
    .m_tdata (cpl_data),
    .m_tvalid(cpl_valid),
    .m_tready(cpl_ready)
  );

  // Match pipeline
  rme_match_pipe #(.WILDCARD_ENTRIES(WILDCARD_ENTRIES)) u_match (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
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
    .ecc_corrected         (match_ecc_corrected),
    .ecc_uncorrectable     (match_ecc_uncorrectable),
    .ecc_address           (match_ecc_address),
    .ecc_syndrome          (match_ecc_syndrome),
    .inject_armed          (inject_armed),
    .inject_mask           (inject_mask),
    .inject_taken          (match_inject_taken),
    .bist_sel              (bist_sel),
    .bist_ce               (bist_ce),
    .bist_we               (bist_we),
    .bist_addr             (bist_addr),
    .bist_data             (bist_data),
    .bist_check            (bist_check),
    .bist_expect           (bist_expect),
    .bist_fail             (match_bist_fail)
  );

  // Pending gets and the get stream
  rme_get_arm u_get (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .session          (session),
    .res_valid        (res_valid),
    .res_type         (res_type),
    .res_rts_handle   (res_rts_handle),
    .res_rcv_handle   (res_rcv_handle),
    .res_initiator    (res_initiator),
    .res_address      (res_address),
    .res_length       (res_length),
    .res_user         (res_user),
    .res_counter      (res_counter),
    .res_space        (res_space),
    .pg_free          (pg_free),
    .get_valid        (get_valid),
    .get_data         (get_data),
    .get_ready        (get_ready),
    .lookup_index     (lookup_index),
    .lookup_valid     (lookup_valid),
    .lookup_generation(lookup_generation),
    .lookup_reissued  (lookup_reissued),
    .lookup_counter   (lookup_counter),
    .free_valid       (free_valid),
    .free_index       (free_index),
    .reissue_valid    (reissue_valid),
    .reissue_index    (reissue_index),
    .reissue_space    (reissue_space),
    .ecc_corrected    (get_ecc_corrected),
    .ecc_uncorrectable(get_ecc_uncorrectable),
    .ecc_address      (get_ecc_address),
    .ecc_syndrome     (get_ecc_syndrome),
    .inject_armed     (inject_armed),
    .inject_mask      (inject_mask),
    .inject_taken     (get_inject_taken),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_fail        (get_bist_fail)
  );

  // Completions, counters and triggers
  rme_counter_unit u_counter (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .session             (session),
    .cpl_valid           (cpl_valid),
    .cpl_data            (cpl_data),
    .cpl_ready           (cpl_ready),
    .lookup_index        (lookup_index),
    .lookup_valid        (lookup_valid),
    .lookup_generation   (lookup_generation),
    .lookup_reissued     (lookup_reissued),
    .lookup_counter      (lookup_counter),
    .free_valid          (free_valid),
    .free_index          (free_index),
    .reissue_valid       (reissue_valid),
    .reissue_index       (reissue_index),
    .reissue_space       (reissue_space),
    .cnt_req_valid       (cnt_req_valid),
    .cnt_req_ready       (cnt_req_ready),
    .cnt_req_write       (cnt_req_write),
    .cnt_req_field       (cnt_req_field),
    .cnt_req_index       (cnt_req_index),
    .cnt_req_wdata       (cnt_req_wdata),
    .cnt_req_strobe       (cnt_req_strobe),
    .cnt_rsp_valid       (cnt_rsp_valid),
    .cnt_rsp_rdata       (cnt_rsp_rdata),
    .trig_index          (trig_index),
    .trig_descriptor     (trig_descriptor),
    .trg_valid           (trg_valid),
    .trg_data            (trg_data),
    .trg_ready           (trg_ready),
    .cpl_error_valid     (cpl_error_valid),
    .cpl_error_kind      (cpl_error_kind),
    .cpl_error_index     (cpl_error_index),
    .cpl_error_generation(cpl_error_generation),
    .cpl_error_session   (cpl_error_session),
    .sweep_done          (sweep_done),
    .ecc_corrected       (counter_ecc_corrected),
    .ecc_uncorrectable   (counter_ecc_uncorrectable),
    .ecc_address         (counter_ecc_address),
    .ecc_syndrome        (counter_ecc_syndrome),
    .inject_armed        (inject_armed),
    .inject_mask         (inject_mask),
    .inject_taken        (counter_inject_taken),
    .bist_sel            (bist_sel),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_check          (bist_check),
    .bist_expect         (bist_expect),
    .bist_fail           (counter_bist_fail)
  );

  // Egress skid buffers
  rme_axis_out #(.WIDTH(256)) u_get_out (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .s_tdata (get_data),
    .s_tvalid(get_valid),
    .s_tready(get_ready),
    .m_tdata (get_tdata),
    .m_tvalid(get_tvalid),
    .m_tready(get_tready)
  );

  rme_axis_out #(.WIDTH(64)) u_trg_out (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .s_tdata (trg_data),
    .s_tvalid(trg_valid),
    .s_tready(trg_ready),
    .m_tdata (trg_tdata),
    .m_tvalid(trg_tvalid),
    .m_tready(trg_tready)
  );

  // Merge the per-unit memory buses; each unit drives only its own bits
  assign ecc_corrected = match_ecc_corrected | get_ecc_corrected | counter_ecc_corrected;
  assign ecc_uncorrectable = match_ecc_uncorrectable | get_ecc_uncorrectable | counter_ecc_uncorrectable;
  assign ecc_address = match_ecc_address | get_ecc_address | counter_ecc_address;
  assign ecc_syndrome = match_ecc_syndrome | get_ecc_syndrome | counter_ecc_syndrome;
  assign inject_taken = match_inject_taken | get_inject_taken | counter_inject_taken;
  assign bist_fail = match_bist_fail | get_bist_fail | counter_bist_fail;

  // AXI4-Lite slave on cfg_clk
  rme_cfg_axil u_cfg (
    .clk         (cfg_clk),
    .rst_n       (cfg_reset_n),
    .core_rst_n  (core_reset_cfg_n),
    .awaddr      (cfg_awaddr),
    .awvalid     (cfg_awvalid),
    .awready     (cfg_awready),
    .wdata       (cfg_wdata),
    .wstrb       (cfg_wstrb),
    .wvalid      (cfg_wvalid),
    .wready      (cfg_wready),
    .bresp       (cfg_bresp),
    .bvalid      (cfg_bvalid),
    .bready      (cfg_bready),
    .araddr      (cfg_araddr),
    .arvalid     (cfg_arvalid),
    .arready     (cfg_arready),
    .rdata       (cfg_rdata),
    .rresp       (cfg_rresp),
    .rvalid      (cfg_rvalid),
    .rready      (cfg_rready),
    .irq         (cfg_irq),
    .phase_toggle(cfg_phase_toggle),
    .req_valid   (cfg_req_valid),
    .req_write   (cfg_req_write),
    .req_address (cfg_req_address),
    .req_wdata   (cfg_req_wdata),
    .req_wstrb   (cfg_req_wstrb),
    .req_epoch   (cfg_req_epoch),
    .rsp_valid   (cfg_rsp_valid),
    .rsp_error   (cfg_rsp_error),
    .rsp_epoch   (cfg_rsp_epoch),
    .rsp_rdata   (cfg_rsp_rdata),
    .core_ready  (core_ready),
    .core_busy   (core_busy),
    .core_irq    (core_irq)
  );

  // Register file on core_clk
  rme_regs #(.WILDCARD_ENTRIES(WILDCARD_ENTRIES)) u_regs (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .cfg_phase_toggle      (cfg_phase_toggle),
    .cfg_req_valid         (cfg_req_valid),
    .cfg_req_write         (cfg_req_write),
    .cfg_req_address       (cfg_req_address),
    .cfg_req_wdata         (cfg_req_wdata),
    .cfg_req_wstrb         (cfg_req_wstrb),
    .cfg_req_epoch         (cfg_req_epoch),
    .cfg_rsp_valid         (cfg_rsp_valid),
    .cfg_rsp_error         (cfg_rsp_error),
    .cfg_rsp_epoch         (cfg_rsp_epoch),
    .cfg_rsp_rdata         (cfg_rsp_rdata),
    .core_ready            (core_ready),
    .core_busy             (core_busy),
    .irq                   (core_irq),
    .sweep_done            (sweep_done),
    .session               (session),
    .session_valid         (session_valid),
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
    .cpl_error_valid       (cpl_error_valid),
    .cpl_error_kind        (cpl_error_kind),
    .cpl_error_index       (cpl_error_index),
    .cpl_error_generation  (cpl_error_generation),
    .cpl_error_session     (cpl_error_session),
    .cnt_req_valid         (cnt_req_valid),
    .cnt_req_ready         (cnt_req_ready),
    .cnt_req_write         (cnt_req_write),
    .cnt_req_field         (cnt_req_field),
    .cnt_req_index         (cnt_req_index),
    .cnt_req_wdata         (cnt_req_wdata),
    .cnt_req_strobe         (cnt_req_strobe),
    .cnt_rsp_valid         (cnt_rsp_valid),
    .cnt_rsp_rdata         (cnt_rsp_rdata),
    .trig_index            (trig_index),
    .trig_descriptor       (trig_descriptor),
    .ecc_corrected         (ecc_corrected),
    .ecc_uncorrectable     (ecc_uncorrectable),
    .ecc_address           (ecc_address),
    .ecc_syndrome          (ecc_syndrome),
    .inject_armed          (inject_armed),
    .inject_mask           (inject_mask),
    .inject_taken          (inject_taken),
    .bist_start            (bist_start),
    .bist_select           (bist_select),
    .bist_enable           (bist_enable),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_failed           (bist_failed)
  );

  // Memory BIST controller
  rme_mbist u_mbist (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .start      (bist_start),
    .select     (bist_select),
    .enable     (bist_enable),
    .busy       (bist_busy),
    .done       (bist_done),
    .failed     (bist_failed),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_fail  (bist_fail)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
