module langur_d2h_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int     ENGINES = 16;
  localparam int     TAGS    = 1024;
  localparam int     ENTRIES = 32;                  // entry index is five bits for every window depth
  localparam longint NEVER   = 64'h3fff_ffff_ffff_ffff;

  // DRAIN LIMITS
  // A drain fails after DRAIN_STALL_LIMIT cycles without a grant, D2H request, accepted engine request, host
  // response, completion or credit return. The limit is the longest quiet stretch that the bench's own traffic can
  // make: a host response that comes at the longest latency any test draws, after a credit that came back at the
  // longest delay, plus the request-to-issue latency. Snoops and snoop responses stop when a drain starts.
  localparam int RESPONSE_LATENCY_MAX = 220;        // core-reset test, responses across two resets
  localparam int CREDIT_DELAY_MAX     = 41;         // random test, 10 + 30 plus the return cycle
  localparam int ISSUE_LATENCY_MAX    = 8;          // engine request to D2H request
  localparam int DRAIN_STALL_LIMIT    = RESPONSE_LATENCY_MAX + CREDIT_DELAY_MAX + ISSUE_LATENCY_MAX;

  // REGISTER MAP
  localparam logic [11:0] WEIGHT_LO    = 12'h000;
  localparam logic [11:0] WEIGHT_HI    = 12'h004;
  localparam logic [11:0] DATA_RESERVE = 12'h008;
  localparam logic [11:0] STARVE_LIMIT = 12'h00C;
  localparam logic [11:0] STATUS       = 12'h010;
  localparam logic [11:0] DROP_COUNT   = 12'h014;
  localparam logic [11:0] MERGE_COUNT  = 12'h018;
  localparam logic [11:0] GRANT_COUNT  = 12'h01C;
  localparam logic [11:0] CREDITS      = 12'h020;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [1:0] READ  = 2'b00;
  localparam logic [1:0] WRITE = 2'b10;

  // tag states of one engine
  localparam int TAG_FREE     = 0;
  localparam int TAG_QUEUED   = 1;
  localparam int TAG_ACCEPTED = 2;
  localparam int TAG_ANSWERED = 3;

  typedef struct {
    logic [45:0] line;
    logic [7:0]  opcode;
    logic [9:0]  tag;
    longint      not_before;
    longint      accepted;
  } request_t;

  typedef struct {
    logic [15:0] id;
    logic [1:0]  status;
    longint      due;
    bit          expect_drop;
    bit          tracked;
    int          engine;
    int          tag;
    logic [7:0]  opcode;
  } response_t;

  typedef struct {
    longint      at;
    logic [45:0] line;
  } snoop_t;

  // CLOCKS
  // Both clocks change in one process, so every clk_axil edge falls in the time step of a clk_core edge.
  real     period_ns = 1.111;
  realtime high_time;
  realtime low_time;
  logic    clk_core = 1'b0;
  logic    clk_axil = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_time  = period_ns - high_time;
    forever begin
      #(low_time);
      clk_core = 1'b1;
      clk_axil = !clk_axil;
      #(high_time);
      clk_core = 1'b0;
    end
  end

  // INPUTS
  // Every input is driven at the falling edge of clk_core, half a cycle away from any sampling edge.
  logic          rst_core_n         = 1'b0;
  logic          rst_axil_n         = 1'b0;
  logic [15:0]   eng_req_valid      = '0;
  logic [1023:0] eng_req_data       = '0;
  logic [1:0]    d2h_crd_req_rtn    = '0;
  logic [1:0]    d2h_crd_data_rtn   = '0;
  logic          d2h_snp_data_valid = 1'b0;
  logic          h2d_snp_valid      = 1'b0;
  logic [45:0]   h2d_snp_addr       = '0;
  logic          h2d_rsp_valid      = 1'b0;
  logic [15:0]   h2d_rsp_id         = '0;
  logic [1:0]    h2d_rsp_status     = '0;
  logic          axil_awvalid       = 1'b0;
  logic [11:0]   axil_awaddr        = '0;
  logic          axil_wvalid        = 1'b0;
  logic [31:0]   axil_wdata         = '0;
  logic [3:0]    axil_wstrb         = '0;
  logic          axil_bready        = 1'b0;
  logic          axil_arvalid       = 1'b0;
  logic [11:0]   axil_araddr        = '0;
  logic          axil_rready        = 1'b0;
  logic          epoch_init_valid   = 1'b0;
  logic          epoch_init         = 1'b0;

  // DESIGN OUTPUTS
  logic [15:0]   eng_req_ready;
  logic [15:0]   eng_cpl_valid;
  logic [159:0]  eng_cpl_tag;
  logic [31:0]   eng_cpl_status;
  logic          d2h_req_valid;
  logic [45:0]   d2h_req_addr;
  logic [7:0]    d2h_req_opcode;
  logic [15:0]   d2h_req_id;
  logic          d2h_crd_ready;
  logic          d2h_snp_data_ready;
  logic          h2d_snp_ready;
  logic          h2d_rsp_ready;
  logic          axil_awready;
  logic          axil_wready;
  logic          axil_bvalid;
  logic [1:0]    axil_bresp;
  logic          axil_arready;
  logic          axil_rvalid;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          trace_valid;
  logic [3:0]    trace_engine;
  logic          trace_merge;
  logic [7:0]    scan_out;

  // MODEL OUTPUTS
  logic [15:0]   model_eng_req_ready;
  logic [15:0]   model_eng_cpl_valid;
  logic [159:0]  model_eng_cpl_tag;
  logic [31:0]   model_eng_cpl_status;
  logic          model_d2h_req_valid;
  logic [45:0]   model_d2h_req_addr;
  logic [7:0]    model_d2h_req_opcode;
  logic [15:0]   model_d2h_req_id;
  logic          model_d2h_crd_ready;
  logic          model_d2h_snp_data_ready;
  logic          model_h2d_snp_ready;
  logic          model_h2d_rsp_ready;
  logic          model_axil_awready;
  logic          model_axil_wready;
  logic          model_axil_bvalid;
  logic [1:0]    model_axil_bresp;
  logic          model_axil_arready;
  logic          model_axil_rvalid;
  logic [31:0]   model_axil_rdata;
  logic [1:0]    model_axil_rresp;
  logic          model_trace_valid;
  logic [3:0]    model_trace_engine;
  logic          model_trace_merge;

  langur_d2h dut (
    .clk_core           (clk_core),
    .clk_axil           (clk_axil),
    .rst_core_n         (rst_core_n),
    .rst_axil_n         (rst_axil_n),
    .eng_req_valid      (eng_req_valid),
    .eng_req_ready      (eng_req_ready),
    .eng_req_data       (eng_req_data),
    .eng_cpl_valid      (eng_cpl_valid),
    .eng_cpl_tag        (eng_cpl_tag),
    .eng_cpl_status     (eng_cpl_status),
    .d2h_req_valid      (d2h_req_valid),
    .d2h_req_addr       (d2h_req_addr),
    .d2h_req_opcode     (d2h_req_opcode),
    .d2h_req_id         (d2h_req_id),
    .d2h_crd_req_rtn    (d2h_crd_req_rtn),
    .d2h_crd_data_rtn   (d2h_crd_data_rtn),
    .d2h_crd_ready      (d2h_crd_ready),
    .d2h_snp_data_valid (d2h_snp_data_valid),
    .d2h_snp_data_ready (d2h_snp_data_ready),
    .h2d_snp_valid      (h2d_snp_valid),
    .h2d_snp_ready      (h2d_snp_ready),
    .h2d_snp_addr       (h2d_snp_addr),
    .h2d_rsp_valid      (h2d_rsp_valid),
    .h2d_rsp_ready      (h2d_rsp_ready),
    .h2d_rsp_id         (h2d_rsp_id),
    .h2d_rsp_status     (h2d_rsp_status),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .trace_valid        (trace_valid),
    .trace_engine       (trace_engine),
    .trace_merge        (trace_merge),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  langur_d2h_model model (
    .clk_core           (clk_core),
    .clk_axil           (clk_axil),
    .rst_core_n         (rst_core_n),
    .rst_axil_n         (rst_axil_n),
    .eng_req_valid      (eng_req_valid),
    .eng_req_ready      (model_eng_req_ready),
    .eng_req_data       (eng_req_data),
    .eng_cpl_valid      (model_eng_cpl_valid),
    .eng_cpl_tag        (model_eng_cpl_tag),
    .eng_cpl_status     (model_eng_cpl_status),
    .d2h_req_valid      (model_d2h_req_valid),
    .d2h_req_addr       (model_d2h_req_addr),
    .d2h_req_opcode     (model_d2h_req_opcode),
    .d2h_req_id         (model_d2h_req_id),
    .d2h_crd_req_rtn    (d2h_crd_req_rtn),
    .d2h_crd_data_rtn   (d2h_crd_data_rtn),
    .d2h_crd_ready      (model_d2h_crd_ready),
    .d2h_snp_data_valid (d2h_snp_data_valid),
    .d2h_snp_data_ready (model_d2h_snp_data_ready),
    .h2d_snp_valid      (h2d_snp_valid),
    .h2d_snp_ready      (model_h2d_snp_ready),
    .h2d_snp_addr       (h2d_snp_addr),
    .h2d_rsp_valid      (h2d_rsp_valid),
    .h2d_rsp_ready      (model_h2d_rsp_ready),
    .h2d_rsp_id         (h2d_rsp_id),
    .h2d_rsp_status     (h2d_rsp_status),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (model_axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (model_axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (model_axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (model_axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (model_axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (model_axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (model_axil_rdata),
    .axil_rresp         (model_axil_rresp),
    .trace_valid        (model_trace_valid),
    .trace_engine       (model_trace_engine),
    .trace_merge        (model_trace_merge),
    .epoch_init_valid   (epoch_init_valid),
    .epoch_init         (epoch_init)
  );

  // BENCH STATE
  longint cycle          = 0;                       // cycle in progress, ended by the falling-edge process
  bit     finished       = 1'b0;
  longint compare_from   = 12;
  longint watchdog_limit = 50000;
  string  test_name      = "workload";

  // traffic knobs
  bit     traffic_on [ENGINES];
  int     engine_rate [ENGINES];                    // percent of cycles in which an idle engine raises valid
  int     read_percent         = 60;
  int     write_percent        = 20;
  int     pool_size            = 0;                 // zero sends every generated request to a fresh line
  int     response_min         = 4;
  int     response_max         = 30;
  bit     response_hold        = 1'b0;
  int     response_rate        = 100;
  int     bogus_rate           = 0;
  bit     credit_return_on_use = 1'b1;
  int     initial_req_credits  = 64;
  int     initial_data_credits = 64;
  int     credit_delay_min     = 2;
  int     credit_delay_max     = 12;
  int     credit_burst         = 3;
  int     snoop_rate           = 0;
  int     snoop_data_rate      = 0;
  bit     snoop_data_force     = 1'b0;
  bit     keep_late_responses  = 1'b0;
  int     late_response_limit  = 0;
  int     axil_skew_max        = 0;

  // random numbers
  int unsigned random_state = 32'h2545_f491;

  // addresses
  logic [45:0] pool_line [64];
  longint      fresh_count = 0;

  // engines
  request_t send_queue [ENGINES][$];
  request_t wait_grant [ENGINES][$];
  bit       presenting [ENGINES];
  int       next_tag [ENGINES];
  int       tag_state [ENGINES][TAGS];
  logic [1:0] tag_status [ENGINES][TAGS];
  longint   accept_cycle [ENGINES][TAGS];
  longint   grant_cycle [ENGINES][TAGS];
  longint   issue_cycle [ENGINES][TAGS];
  longint   done_cycle [ENGINES][TAGS];
  bit       was_merged [ENGINES][TAGS];
  bit       was_tracked [ENGINES][TAGS];
  int       used_entry [ENGINES][TAGS];
  int       outstanding = 0;
  longint   accepted_count [ENGINES];              // since the latest core reset
  longint   granted_count [ENGINES];
  longint   accepted_history [ENGINES][3];         // accepted_count at the end of each of the last three cycles

  // window entries as seen at the cache port
  bit          entry_used [ENTRIES];
  int          entry_generation [ENTRIES];
  logic [45:0] entry_line [ENTRIES];
  longint      entry_issue [ENTRIES];
  longint      entry_response [ENTRIES];
  longint      entry_block_from [ENTRIES];
  logic [15:0] entry_attached [ENTRIES];
  int          entry_tag [ENTRIES][ENGINES];
  logic [1:0]  entry_status [ENTRIES];

  // host and link layer
  response_t host_pending [$];
  response_t host_late [$];
  response_t response_current;
  bit        response_busy = 1'b0;
  int        credit_req_at [longint];
  int        credit_data_at [longint];
  int        script_req_at [longint];
  int        script_data_at [longint];
  int        credit_req_backlog  = 0;
  int        credit_data_backlog = 0;
  bit        initial_credits_pending = 1'b1;
  longint    given_req  = 0;
  longint    given_data = 0;
  longint    used_req   = 0;
  longint    used_data  = 0;
  snoop_t    snoop_script [$];
  snoop_t    recent_snoops [$];
  bit        snoop_busy      = 1'b0;
  bit        snoop_data_busy = 1'b0;
  longint    last_snoop_data = -10;
  longint    snoop_data_cycles [$];                 // recent snoop response handshakes

  // resets and epoch
  logic [7:0] core_pin_history = '0;                // bit 0: pin in the previous cycle
  logic [7:0] axil_pin_history = '0;                // bit 0: pin in the previous clk_axil cycle
  bit         core_pin_request = 1'b0;
  bit         axil_pin_request = 1'b0;
  bit         core_rst_now     = 1'b1;
  bit         core_rst_before  = 1'b1;
  bit         axil_rst_now     = 1'b1;
  bit         axil_rst_before  = 1'b1;
  longint     core_ready_cycle = -1;                // first cycle out of the latest core reset
  longint     axil_ready_cycle = -1;
  logic [15:0] ready_at_release = '0;
  int         accepts_at_release = 0;
  int         core_generation = 0;
  bit         epoch_known   = 1'b0;
  bit         epoch_compare = 1'b0;
  logic       epoch_value   = 1'b0;
  bit         epoch_learned_now = 1'b0;

  // counters (the _total ones survive a core reset)
  longint grants_seen      = 0;
  longint merges_seen      = 0;
  longint drops_expected   = 0;
  longint grants_total     = 0;
  longint requests_total   = 0;
  longint completions_total = 0;
  longint accepts_total    = 0;
  longint responses_total  = 0;
  longint credit_returns_total = 0;
  longint snoop_data_total = 0;
  longint snoop_data_pairs = 0;                      // handshakes in two consecutive cycles
  longint write_with_snoop = 0;                      // engine write granted in a snoop-response handshake cycle
  longint snoops_total     = 0;

  // port history, indexed by cycle modulo 64
  logic        crd_ready_seen [64];
  logic        req_valid_seen [64];
  logic [15:0] cpl_valid_seen [64];

  // measurements
  bit     measure_gaps = 1'b0;
  longint engine_last_grant [ENGINES];
  longint engine_max_gap [ENGINES];
  longint engine_grants [ENGINES];

  // AXI4-LITE MASTER STATE
  bit          axil_start    = 1'b0;
  bit          axil_busy     = 1'b0;
  bit          axil_done     = 1'b0;
  bit          axil_aborted  = 1'b0;
  bit          axil_run_on   = 1'b0;            // keep a transfer going until the AXI domain is in reset
  longint      axil_begin    = -1;              // cycle in which the latest transfer started
  bit          axil_op_write = 1'b0;
  logic [11:0] axil_op_address = '0;
  logic [31:0] axil_op_data    = '0;
  logic [3:0]  axil_op_strobe  = '0;
  int          axil_aw_wait   = 0;
  int          axil_w_wait    = 0;
  int          axil_resp_wait = 0;
  bit          axil_aw_done = 1'b0;
  bit          axil_w_done  = 1'b0;
  bit          axil_ar_done = 1'b0;
  logic [31:0] axil_result_data = '0;
  logic [1:0]  axil_result_resp = '0;
  longint      axil_handshake_cycle = -1;
  bit          credits_read = 1'b0;              // CREDITS read before the epoch was known

  // shadow of the writable registers
  logic [31:0] shadow_weight_lo = '0;
  logic [31:0] shadow_weight_hi = '0;
  logic [5:0]  shadow_reserve   = 6'd2;
  logic [9:0]  shadow_limit     = 10'd255;

  // HELPERS
  function automatic void fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s: cycle %0d: %s", test_name, cycle, message);
      $finish;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic longint max_of(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [45:0] fresh_line();
    fresh_count++;
    return {2'b10, 44'(fresh_count * 64'd1031)};
  endfunction

  function automatic logic [45:0] pick_line();
    int pick;
    if (pool_size == 0) begin
      return fresh_line();
    end
    pick = random_range(0, pool_size - 1);
    return pool_line[pick];
  endfunction

  function automatic logic [7:0] make_opcode(logic [1:0] kind);
    return {kind, 6'(random_word())};
  endfunction

  function automatic logic [7:0] pick_opcode();
    int roll = random_range(0, 99);
    if (roll < read_percent) begin
      return make_opcode(READ);
    end
    if (roll < read_percent + write_percent) begin
      return make_opcode(WRITE);
    end
    return make_opcode(random_word() % 2 == 0 ? 2'b01 : 2'b11);
  endfunction

  function automatic bit tag_available(int engine);
    for (int step = 0; step < TAGS; step++) begin
      if (tag_state[engine][(next_tag[engine] + step) % TAGS] == TAG_FREE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int allocate_tag(int engine);
    for (int step = 0; step < TAGS; step++) begin
      int tag = (next_tag[engine] + step) % TAGS;
      if (tag_state[engine][tag] == TAG_FREE) begin
        next_tag[engine]            = (tag + 1) % TAGS;
        tag_state[engine][tag]      = TAG_QUEUED;
        accept_cycle[engine][tag]   = -1;
        grant_cycle[engine][tag]    = -1;
        issue_cycle[engine][tag]    = -1;
        done_cycle[engine][tag]     = -1;
        was_merged[engine][tag]     = 1'b0;
        was_tracked[engine][tag]    = 1'b0;
        used_entry[engine][tag]     = -1;
        return tag;
      end
    end
    fail($sformatf("bench ran out of tags on engine %0d", engine));
    return 0;
  endfunction

  function automatic int push_request(int engine, logic [45:0] line, logic [7:0] opcode, longint not_before);
    request_t request;
    request.line       = line;
    request.opcode     = opcode;
    request.tag        = 10'(allocate_tag(engine));
    request.not_before = not_before;
    request.accepted   = -1;
    send_queue[engine].push_back(request);
    return int'(request.tag);
  endfunction

  function automatic void withdraw_engines();
    for (int e = 0; e < ENGINES; e++) begin
      traffic_on[e] = 1'b0;
      presenting[e] = 1'b0;
      while (send_queue[e].size() > 0) begin
        request_t request = send_queue[e].pop_front();
        tag_state[e][request.tag] = TAG_FREE;
      end
    end
  endfunction

  function automatic void schedule_credits(int requests, int data);
    if (!credit_return_on_use) begin
      return;
    end
    if (requests > 0) begin
      longint at = cycle + 1 + random_range(credit_delay_min, credit_delay_max);
      credit_req_at[at] = (credit_req_at.exists(at) ? credit_req_at[at] : 0) + requests;
    end
    if (data > 0) begin
      longint at = cycle + 1 + random_range(credit_delay_min, credit_delay_max);
      credit_data_at[at] = (credit_data_at.exists(at) ? credit_data_at[at] : 0) + data;
    end
  endfunction

  function automatic void script_credits(longint at, int requests, int data);
    script_req_at[at]  = (script_req_at.exists(at) ? script_req_at[at] : 0) + requests;
    script_data_at[at] = (script_data_at.exists(at) ? script_data_at[at] : 0) + data;
  endfunction

  function automatic void answer(int engine, int tag, logic [1:0] status);
    if (tag_state[engine][tag] != TAG_ACCEPTED) begin
      fail($sformatf("bench: response for engine %0d tag %0d, which is not waiting", engine, tag));
    end
    tag_state[engine][tag]  = TAG_ANSWERED;
    tag_status[engine][tag] = status;
  endfunction

  function automatic bit snooped_at(longint at);
    foreach (recent_snoops[i]) begin
      if (recent_snoops[i].at == at) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic longint earlier_block(longint current, longint candidate);
    return (candidate < current) ? candidate : current;
  endfunction

  // CORE RESET
  // Everything accepted or issued before the reset is gone.
  function automatic void discard_core_state();
    int kept = 0;
    for (int e = 0; e < ENGINES; e++) begin
      wait_grant[e].delete();
      accepted_count[e] = 0;
      granted_count[e]  = 0;
      for (int i = 0; i < 3; i++) begin
        accepted_history[e][i] = 0;
      end
      for (int t = 0; t < TAGS; t++) begin
        if (tag_state[e][t] == TAG_ACCEPTED || tag_state[e][t] == TAG_ANSWERED) begin
          tag_state[e][t] = TAG_FREE;
        end
      end
    end
    outstanding = 0;
    for (int k = 0; k < ENTRIES; k++) begin
      entry_used[k] = 1'b0;
    end

    // The link layer drops every response of the old epoch. Some are kept back to check that the design drops them too.
    if (keep_late_responses) begin
      if (response_busy) begin
        response_current.expect_drop = 1'b1;
        response_current.due         = NEVER;
        host_late.push_back(response_current);
        kept++;
      end
      foreach (host_pending[i]) begin
        if (kept < late_response_limit) begin
          response_t late = host_pending[i];
          late.expect_drop = 1'b1;
          late.due         = NEVER;
          host_late.push_back(late);
          kept++;
        end
      end
    end
    host_pending.delete();
    response_busy = 1'b0;

    // The link layer restarts its credit state with the reset.
    credit_req_at.delete();
    credit_data_at.delete();
    credit_req_backlog      = 0;
    credit_data_backlog     = 0;
    initial_credits_pending = 1'b1;
    given_req   = 0;
    given_data  = 0;
    used_req    = 0;
    used_data   = 0;
    grants_seen = 0;
    merges_seen = 0;
    drops_expected = 0;
    core_generation++;
  endfunction

  // OUTPUT COMPARISON WITH THE MODEL
  function automatic void check_equal(string name, logic [159:0] design_value, logic [159:0] model_value);
    if (design_value !== model_value) begin
      fail($sformatf("%s differs from the reference model: design %0h, model %0h", name, design_value, model_value));
    end
  endfunction

  function automatic void compare_outputs();
    logic [31:0] rdata_mask;
    check_equal("eng_req_ready", eng_req_ready, model_eng_req_ready);
    check_equal("eng_cpl_valid", eng_cpl_valid, model_eng_cpl_valid);
    check_equal("eng_cpl_tag", eng_cpl_tag, model_eng_cpl_tag);
    check_equal("eng_cpl_status", eng_cpl_status, model_eng_cpl_status);
    check_equal("d2h_req_valid", d2h_req_valid, model_d2h_req_valid);
    check_equal("d2h_req_addr", d2h_req_addr, model_d2h_req_addr);
    check_equal("d2h_req_opcode", d2h_req_opcode, model_d2h_req_opcode);
    if (epoch_compare) begin
      check_equal("d2h_req_id", d2h_req_id, model_d2h_req_id);
    end else begin
      check_equal("d2h_req_id[14:0]", d2h_req_id[14:0], model_d2h_req_id[14:0]);
    end
    check_equal("d2h_crd_ready", d2h_crd_ready, model_d2h_crd_ready);
    check_equal("d2h_snp_data_ready", d2h_snp_data_ready, model_d2h_snp_data_ready);
    check_equal("h2d_snp_ready", h2d_snp_ready, model_h2d_snp_ready);
    check_equal("h2d_rsp_ready", h2d_rsp_ready, model_h2d_rsp_ready);
    check_equal("axil_awready", axil_awready, model_axil_awready);
    check_equal("axil_wready", axil_wready, model_axil_wready);
    check_equal("axil_bvalid", axil_bvalid, model_axil_bvalid);
    check_equal("axil_bresp", axil_bresp, model_axil_bresp);
    check_equal("axil_arready", axil_arready, model_axil_arready);
    check_equal("axil_rvalid", axil_rvalid, model_axil_rvalid);
    rdata_mask = (!epoch_compare && credits_read) ? 32'hfffe_ffff : 32'hffff_ffff;
    check_equal("axil_rdata", axil_rdata & rdata_mask, model_axil_rdata & rdata_mask);
    check_equal("axil_rresp", axil_rresp, model_axil_rresp);
    check_equal("trace_valid", trace_valid, model_trace_valid);
    check_equal("trace_engine", trace_engine, model_trace_engine);
    check_equal("trace_merge", trace_merge, model_trace_merge);
  endfunction

  // RESETS
  function automatic void observe_resets();
    core_rst_before = core_rst_now;
    core_rst_now    = !core_pin_history[2];
    if (core_rst_now && !core_rst_before) begin
      discard_core_state();
    end
    if (!core_rst_now && core_rst_before) begin
      // the epoch toggled at the edge that ended the last reset cycle
      if (epoch_known) begin
        epoch_value = !epoch_value;
      end
      core_ready_cycle   = cycle;
      ready_at_release   = eng_req_ready;
      accepts_at_release = 0;
    end
    if (cycle % 2 == 0) begin
      axil_rst_before = axil_rst_now;
      axil_rst_now    = !axil_pin_history[2];
      if (!axil_rst_now && axil_rst_before) begin
        axil_ready_cycle = cycle;
      end
    end
  endfunction

  function automatic void check_reset_quiet();
    if (cycle >= 4 && core_rst_now) begin
      if (eng_req_ready !== '0 || eng_cpl_valid !== '0 || d2h_req_valid !== 1'b0 || d2h_crd_ready !== 1'b0
          || d2h_snp_data_ready !== 1'b0 || h2d_snp_ready !== 1'b0 || h2d_rsp_ready !== 1'b0 || trace_valid !== 1'b0) begin
        fail("a core port valid or ready is high while the core domain is in reset");
      end
    end
    if (cycle >= 6 && axil_rst_now) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0 || axil_bvalid !== 1'b0
          || axil_rvalid !== 1'b0) begin
        fail("an AXI4-Lite valid or ready is high while the AXI domain is in reset");
      end
    end
  endfunction

  // GRANTS AND D2H REQUESTS
  function automatic void attach_merge(int engine, request_t request, longint granted);
    int found = -1;
    for (int k = 0; k < ENTRIES; k++) begin
      if (entry_used[k] && entry_generation[k] == core_generation && entry_line[k] == request.line
          && entry_issue[k] <= granted && (entry_response[k] < 0 || entry_response[k] >= granted)) begin
        if (found >= 0) begin
          fail($sformatf("line %0h is open in entries %0d and %0d", request.line, found, k));
        end
        found = k;
      end
    end
    if (found < 0) begin
      fail($sformatf("engine %0d tag %0d merged, but no entry of line %0h was open to merges at its grant",
                     engine, request.tag, request.line));
      return;
    end
    if (entry_attached[found][engine]) begin
      fail($sformatf("engine %0d merged tag %0d into entry %0d, which already holds a tag of that engine",
                     engine, request.tag, found));
    end
    if (granted >= entry_block_from[found]) begin
      fail($sformatf("engine %0d merged into entry %0d after a snoop or blocking request closed it to merges",
                     engine, found));
    end
    if (snooped_at(granted - 1)) begin
      fail("a merge was granted while the snoop register held a snoop");
    end
    entry_attached[found][engine] = 1'b1;
    entry_tag[found][engine]      = int'(request.tag);
    used_entry[engine][request.tag] = found;
    if (entry_response[found] >= 0) begin
      answer(engine, int'(request.tag), entry_status[found]);
    end
  endfunction

  function automatic void issue_request(int engine, request_t request, longint granted);
    response_t   response;
    logic [15:0] id = d2h_req_id;
    logic [1:0]  kind = request.opcode[7:6];

    if (!epoch_known) begin
      epoch_known       = 1'b1;
      epoch_value       = id[15];
      epoch_learned_now = 1'b1;
    end else if (id[15] !== epoch_value) begin
      fail($sformatf("d2h_req_id %0h carries epoch %0b, expected %0b", id, id[15], epoch_value));
    end

    used_req++;
    if (kind == WRITE) begin
      used_data++;
    end
    schedule_credits(1, kind == WRITE ? 1 : 0);
    requests_total++;
    issue_cycle[engine][request.tag] = cycle;

    response.id          = id;
    response.status      = 2'(random_word());
    response.due         = response_hold ? NEVER : cycle + random_range(response_min, response_max);
    response.expect_drop = 1'b0;
    response.engine      = engine;
    response.tag         = int'(request.tag);
    response.opcode      = request.opcode;

    if (!id[14]) begin
      int k = int'(id[4:0]);
      if (kind != READ) begin
        fail($sformatf("a request of class %b was issued tracked", kind));
      end
      if (id[13:5] != '0) begin
        fail($sformatf("tracked id %0h has bits 13:5 set", id));
      end
      for (int other = 0; other < ENTRIES; other++) begin
        if (entry_used[other] && entry_generation[other] == core_generation
            && (entry_response[other] < 0 || cycle < entry_response[other] + 3)) begin
          if (other == k) begin
            fail($sformatf("entry %0d was allocated again while still valid", k));
          end else if (entry_line[other] == request.line) begin
            fail($sformatf("line %0h allocated entry %0d while entry %0d holds it", request.line, k, other));
          end
        end
      end
      entry_used[k]       = 1'b1;
      entry_generation[k] = core_generation;
      entry_line[k]       = request.line;
      entry_issue[k]      = cycle;
      entry_response[k]   = -1;
      entry_block_from[k] = NEVER;
      entry_attached[k]   = '0;
      entry_attached[k][engine] = 1'b1;
      entry_tag[k][engine]      = int'(request.tag);
      foreach (recent_snoops[i]) begin
        if (recent_snoops[i].line == request.line && recent_snoops[i].at >= cycle - 2) begin
          entry_block_from[k] = earlier_block(entry_block_from[k], recent_snoops[i].at + 1);
        end
      end
      was_tracked[engine][request.tag] = 1'b1;
      used_entry[engine][request.tag]  = k;
      response.tracked = 1'b1;
    end else begin
      if (int'(id[13:10]) != engine || id[9:0] != request.tag) begin
        fail($sformatf("untracked id %0h does not name engine %0d tag %0d", id, engine, request.tag));
      end
      response.tracked = 1'b0;
    end
    foreach (host_pending[i]) begin
      if (host_pending[i].id == id) begin
        fail($sformatf("d2h_req_id %0h issued while a request with that id is outstanding", id));
      end
    end
    host_pending.push_back(response);

    // a blocking request closes the entry of its line from the next grant on
    if (kind != READ) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (entry_used[k] && entry_generation[k] == core_generation && entry_line[k] == request.line
            && entry_issue[k] <= granted + 1 && (entry_response[k] < 0 || entry_response[k] + 2 >= granted)) begin
          entry_block_from[k] = earlier_block(entry_block_from[k], granted + 1);
        end
      end
      if (kind == WRITE) begin
        foreach (snoop_data_cycles[i]) begin
          if (snoop_data_cycles[i] == granted) write_with_snoop++;
        end
      end
    end
  endfunction

  function automatic void observe_grants();
    request_t request;
    int       engine;
    longint   granted = cycle - 2;

    if (trace_valid !== 1'b1) begin
      if (d2h_req_valid === 1'b1) begin
        fail("D2H request without a grant in the trace");
      end
      return;
    end
    engine = int'(trace_engine);
    if (wait_grant[engine].size() == 0) begin
      fail($sformatf("grant of engine %0d, which has no accepted request waiting", engine));
      return;
    end
    request = wait_grant[engine].pop_front();
    granted_count[engine]++;
    grants_seen++;
    grants_total++;
    grant_cycle[engine][request.tag] = granted;
    if (measure_gaps) begin
      if (engine_last_grant[engine] >= 0 && granted - engine_last_grant[engine] > engine_max_gap[engine]) begin
        engine_max_gap[engine] = granted - engine_last_grant[engine];
      end
      engine_last_grant[engine] = granted;
      engine_grants[engine]++;
    end

    if (trace_merge === 1'b1) begin
      merges_seen++;
      was_merged[engine][request.tag] = 1'b1;
      if (request.opcode[7:6] != READ) begin
        fail($sformatf("engine %0d merged a request of class %b", engine, request.opcode[7:6]));
      end
      if (d2h_req_valid === 1'b1) begin
        fail("a merged grant also issued a D2H request");
      end
      attach_merge(engine, request, granted);
    end else begin
      if (d2h_req_valid !== 1'b1) begin
        fail($sformatf("grant of engine %0d without its D2H request", engine));
        return;
      end
      if (d2h_req_addr !== request.line || d2h_req_opcode !== request.opcode) begin
        fail($sformatf("D2H request %0h/%0h does not match the head of engine %0d (%0h/%0h)", d2h_req_addr,
                       d2h_req_opcode, engine, request.line, request.opcode));
      end
      issue_request(engine, request, granted);
    end
  endfunction

  // COMPLETIONS
  function automatic void observe_completions();
    for (int e = 0; e < ENGINES; e++) begin
      if (eng_cpl_valid[e] === 1'b1) begin
        int         tag    = int'(eng_cpl_tag[10*e +: 10]);
        logic [1:0] status = eng_cpl_status[2*e +: 2];
        if (tag_state[e][tag] == TAG_ACCEPTED) begin
          fail($sformatf("engine %0d tag %0d completed before the host answered it", e, tag));
        end else if (tag_state[e][tag] != TAG_ANSWERED) begin
          fail($sformatf("completion of engine %0d tag %0d without an outstanding request", e, tag));
        end else if (status !== tag_status[e][tag]) begin
          fail($sformatf("engine %0d tag %0d completed with status %0d, the host answered %0d", e, tag, status,
                         tag_status[e][tag]));
        end
        tag_state[e][tag]  = TAG_FREE;
        done_cycle[e][tag] = cycle;
        outstanding--;
        completions_total++;
      end
    end
  endfunction

  // ENGINES
  // Each random value is drawn in a statement of its own, so that every simulator draws them in the same order.
  // An engine with all 1024 tags outstanding waits for a completion before it makes another request.
  function automatic void drive_engines();
    logic [45:0] line;
    logic [7:0]  opcode;
    for (int e = 0; e < ENGINES; e++) begin
      if (traffic_on[e] && send_queue[e].size() < 2 && tag_available(e)) begin
        line   = pick_line();
        opcode = pick_opcode();
        void'(push_request(e, line, opcode, 0));
      end
      if (!presenting[e] && send_queue[e].size() > 0 && send_queue[e][0].not_before <= cycle && chance(engine_rate[e])) begin
        presenting[e] = 1'b1;
      end
      if (presenting[e]) begin
        eng_req_data[64*e +: 64] = {send_queue[e][0].line, send_queue[e][0].opcode, send_queue[e][0].tag};
      end
      eng_req_valid[e] = presenting[e];
    end
  endfunction

  // Grants up to cycle-2 are known now, so the occupancy at the end of cycle-2 is exact.
  function automatic void check_queue_bound();
    for (int e = 0; e < ENGINES; e++) begin
      if (accepted_history[e][(cycle + 1) % 3] - granted_count[e] > 64) begin
        fail($sformatf("engine %0d has %0d requests accepted and not granted", e,
                       accepted_history[e][(cycle + 1) % 3] - granted_count[e]));
      end
    end
  endfunction

  function automatic void accept_requests();
    for (int e = 0; e < ENGINES; e++) begin
      if (eng_req_valid[e] && eng_req_ready[e] === 1'b1) begin
        request_t request = send_queue[e].pop_front();
        request.accepted = cycle;
        wait_grant[e].push_back(request);
        tag_state[e][request.tag]    = TAG_ACCEPTED;
        accept_cycle[e][request.tag] = cycle;
        presenting[e] = 1'b0;
        outstanding++;
        accepts_total++;
        if (cycle == core_ready_cycle) begin
          accepts_at_release++;
        end
        accepted_count[e]++;
      end
      accepted_history[e][cycle % 3] = accepted_count[e];
    end
  endfunction

  // HOST RESPONSES
  function automatic void drive_response();
    if (!response_busy) begin
      foreach (host_late[i]) begin
        if (host_late[i].due <= cycle) begin
          response_current = host_late[i];
          host_late.delete(i);
          response_busy = 1'b1;
          break;
        end
      end
    end
    if (!response_busy && epoch_known && bogus_rate > 0 && chance(bogus_rate)) begin
      response_current             = '{default: 0};
      response_current.id          = {!epoch_value, 15'(random_word())};
      response_current.status      = 2'(random_word());
      response_current.expect_drop = 1'b1;
      response_busy = 1'b1;
    end
    if (!response_busy && host_pending.size() > 0 && chance(response_rate)) begin
      int choices [$];
      foreach (host_pending[i]) begin
        if (host_pending[i].due <= cycle) begin
          choices.push_back(i);
        end
      end
      if (choices.size() > 0) begin
        int pick = random_range(0, choices.size() - 1);
        response_current = host_pending[choices[pick]];
        host_pending.delete(choices[pick]);
        response_busy = 1'b1;
      end
    end
    h2d_rsp_valid = response_busy;
    if (response_busy) begin
      h2d_rsp_id     = response_current.id;
      h2d_rsp_status = response_current.status;
    end
  endfunction

  function automatic void accept_response();
    if (h2d_rsp_valid && h2d_rsp_ready === 1'b1) begin
      response_busy = 1'b0;
      responses_total++;
      if (response_current.expect_drop) begin
        drops_expected++;
      end else if (response_current.tracked) begin
        int k = int'(response_current.id[4:0]);
        if (!entry_used[k] || entry_generation[k] != core_generation || entry_response[k] >= 0) begin
          fail($sformatf("bench: response for entry %0d, which is not open", k));
        end
        entry_response[k] = cycle;
        entry_status[k]   = response_current.status;
        for (int e = 0; e < ENGINES; e++) begin
          if (entry_attached[k][e]) begin
            answer(e, entry_tag[k][e], response_current.status);
          end
        end
      end else begin
        answer(response_current.engine, response_current.tag, response_current.status);
      end
    end
  endfunction

  // CREDIT RETURNS
  function automatic void drive_credits();
    int requests = 0;
    int data     = 0;
    if (credit_req_at.exists(cycle)) begin
      credit_req_backlog += credit_req_at[cycle];
      credit_req_at.delete(cycle);
    end
    if (credit_data_at.exists(cycle)) begin
      credit_data_backlog += credit_data_at[cycle];
      credit_data_at.delete(cycle);
    end
    if (initial_credits_pending && core_ready_cycle >= 0 && d2h_crd_ready === 1'b1) begin
      credit_req_backlog     += initial_req_credits;
      credit_data_backlog    += initial_data_credits;
      initial_credits_pending = 1'b0;
    end
    if (script_req_at.exists(cycle)) begin
      requests = script_req_at[cycle];
      script_req_at.delete(cycle);
    end
    if (script_data_at.exists(cycle)) begin
      data = script_data_at[cycle];
      script_data_at.delete(cycle);
    end
    if (core_ready_cycle >= 0 && d2h_crd_ready === 1'b1) begin
      int room_req  = (credit_burst < 3 - requests) ? credit_burst : 3 - requests;
      int room_data = (credit_burst < 3 - data) ? credit_burst : 3 - data;
      int more_req  = (credit_req_backlog < room_req) ? credit_req_backlog : room_req;
      int more_data = (credit_data_backlog < room_data) ? credit_data_backlog : room_data;
      credit_req_backlog  -= more_req;
      credit_data_backlog -= more_data;
      requests += more_req;
      data     += more_data;
    end
    if (requests > 3 || data > 3) begin
      fail("bench: more than three credits of a kind returned in one cycle");
    end
    d2h_crd_req_rtn  = 2'(requests);
    d2h_crd_data_rtn = 2'(data);
  endfunction

  // SNOOPS AND SNOOP RESPONSES
  function automatic void drive_snoops();
    if (!snoop_busy) begin
      if (snoop_script.size() > 0 && snoop_script[0].at <= cycle) begin
        snoop_t snoop = snoop_script.pop_front();
        h2d_snp_addr = snoop.line;
        snoop_busy   = 1'b1;
      end else if (snoop_rate > 0 && chance(snoop_rate)) begin
        h2d_snp_addr = pick_line();
        if (pool_size == 0) begin
          int k = random_range(0, ENTRIES - 1);
          if (entry_used[k] && chance(70)) begin
            h2d_snp_addr = entry_line[k];
          end
        end
        snoop_busy = 1'b1;
      end
    end
    h2d_snp_valid = snoop_busy;
  endfunction

  function automatic void accept_snoops();
    if (h2d_snp_valid && h2d_snp_ready === 1'b1) begin
      snoop_t snoop;
      snoop.at   = cycle;
      snoop.line = h2d_snp_addr;
      recent_snoops.push_back(snoop);
      if (recent_snoops.size() > 8) begin
        void'(recent_snoops.pop_front());
      end
      for (int k = 0; k < ENTRIES; k++) begin
        if (entry_used[k] && entry_generation[k] == core_generation && entry_line[k] == snoop.line) begin
          entry_block_from[k] = earlier_block(entry_block_from[k], cycle + 1);
        end
      end
      snoop_busy = 1'b0;
      snoops_total++;
    end
  endfunction

  function automatic void drive_snoop_data();
    if (!snoop_data_busy && (snoop_data_force || (snoop_data_rate > 0 && chance(snoop_data_rate)))) begin
      snoop_data_busy = 1'b1;
    end
    d2h_snp_data_valid = snoop_data_busy;
  endfunction

  function automatic void accept_snoop_data();
    if (d2h_snp_data_valid && d2h_snp_data_ready === 1'b1) begin
      used_data++;
      schedule_credits(0, 1);
      if (last_snoop_data == cycle - 1) begin
        snoop_data_pairs++;
      end
      last_snoop_data = cycle;
      snoop_data_cycles.push_back(cycle);
      if (snoop_data_cycles.size() > 4) begin
        void'(snoop_data_cycles.pop_front());
      end
      snoop_data_busy = 1'b0;
      snoop_data_total++;
    end
  endfunction

  // AXI4-LITE MASTER
  function automatic void drive_axil();
    rst_axil_n = axil_pin_request;
    if (axil_run_on ? axil_rst_now : !rst_axil_n) begin
      if (axil_busy) begin
        axil_busy    = 1'b0;
        axil_aborted = 1'b1;
        axil_done    = 1'b1;
      end
      axil_awvalid = 1'b0;
      axil_wvalid  = 1'b0;
      axil_bready  = 1'b0;
      axil_arvalid = 1'b0;
      axil_rready  = 1'b0;
      return;
    end
    if (!axil_busy && axil_start) begin
      axil_start   = 1'b0;
      axil_busy    = 1'b1;
      axil_begin   = cycle;
      axil_aw_done = 1'b0;
      axil_w_done  = 1'b0;
      axil_ar_done = 1'b0;
      axil_awaddr  = axil_op_address;
      axil_araddr  = axil_op_address;
      axil_wdata   = axil_op_data;
      axil_wstrb   = axil_op_strobe;
    end
    if (axil_busy && axil_op_write) begin
      axil_awvalid = !axil_aw_done && axil_aw_wait == 0;
      axil_wvalid  = !axil_w_done && axil_w_wait == 0;
      axil_bready  = axil_resp_wait == 0;
      axil_arvalid = 1'b0;
      axil_rready  = 1'b0;
    end else if (axil_busy) begin
      axil_awvalid = 1'b0;
      axil_wvalid  = 1'b0;
      axil_bready  = 1'b0;
      axil_arvalid = !axil_ar_done;
      axil_rready  = axil_resp_wait == 0;
    end else begin
      axil_awvalid = 1'b0;
      axil_wvalid  = 1'b0;
      axil_bready  = 1'b0;
      axil_arvalid = 1'b0;
      axil_rready  = 1'b0;
    end
    if (axil_aw_wait > 0) axil_aw_wait--;
    if (axil_w_wait > 0) axil_w_wait--;
    if (axil_resp_wait > 0) axil_resp_wait--;
  endfunction

  function automatic void accept_axil();
    bit settled = axil_run_on || ((axil_pin_history[3:0] == 4'hf) && rst_axil_n);
    if (axil_awvalid && axil_awready === 1'b1) begin
      axil_aw_done         = 1'b1;
      axil_handshake_cycle = cycle;
    end
    if (axil_wvalid && axil_wready === 1'b1) begin
      axil_w_done          = 1'b1;
      axil_handshake_cycle = cycle;
    end
    if (axil_arvalid && axil_arready === 1'b1) begin
      axil_ar_done         = 1'b1;
      axil_handshake_cycle = cycle;
      credits_read         = credits_read || (axil_araddr == CREDITS);
    end
    if (axil_bvalid === 1'b1) begin
      if (!(axil_busy && axil_op_write && axil_aw_done && axil_w_done)) begin
        if (settled) fail("write response without a write in flight");
      end else if (axil_bready) begin
        axil_result_resp = axil_bresp;
        axil_busy        = 1'b0;
        axil_done        = 1'b1;
      end
    end
    if (axil_rvalid === 1'b1) begin
      if (!(axil_busy && !axil_op_write && axil_ar_done)) begin
        if (settled) fail("read data without a read in flight");
      end else if (axil_rready) begin
        axil_result_data = axil_rdata;
        axil_result_resp = axil_rresp;
        axil_busy        = 1'b0;
        axil_done        = 1'b1;
      end
    end
  endfunction

  // ONE CORE CYCLE, AT ITS FALLING EDGE
  // Nothing is judged or answered before the synchronizers have put the design into reset.
  always @(negedge clk_core) begin
    if (!finished && cycle < 4) begin
      core_pin_history = {core_pin_history[6:0], rst_core_n};
      if (cycle % 2 == 0) begin
        axil_pin_history = {axil_pin_history[6:0], rst_axil_n};
      end
      cycle++;
    end else if (!finished) begin
      observe_resets();
      if (cycle >= compare_from) begin
        compare_outputs();
      end
      check_reset_quiet();
      crd_ready_seen[cycle % 64] = d2h_crd_ready;
      req_valid_seen[cycle % 64] = d2h_req_valid;
      cpl_valid_seen[cycle % 64] = eng_cpl_valid;
      observe_grants();
      check_queue_bound();
      observe_completions();

      rst_core_n = core_pin_request;
      drive_engines();
      drive_response();
      drive_credits();
      drive_snoops();
      drive_snoop_data();
      epoch_init_valid = epoch_learned_now;
      epoch_init       = epoch_value;
      if (cycle % 2 == 0) begin
        drive_axil();
      end

      accept_requests();
      accept_response();
      accept_snoops();
      accept_snoop_data();
      if (d2h_crd_ready === 1'b1) begin
        given_req  += d2h_crd_req_rtn;
        given_data += d2h_crd_data_rtn;
        credit_returns_total += d2h_crd_req_rtn + d2h_crd_data_rtn;
      end
      if (used_req > given_req || used_data > given_data) begin
        fail($sformatf("credits overdrawn: %0d of %0d request credits and %0d of %0d data credits used", used_req,
                       given_req, used_data, given_data));
      end
      if (cycle % 2 == 0) begin
        accept_axil();
        axil_pin_history = {axil_pin_history[6:0], rst_axil_n};
      end

      if (epoch_learned_now) begin
        epoch_learned_now = 1'b0;
        epoch_compare     = 1'b1;
      end
      core_pin_history = {core_pin_history[6:0], rst_core_n};
      if (cycle > watchdog_limit) begin
        fail($sformatf("watchdog: the test did not end within %0d cycles", watchdog_limit));
      end
      cycle++;
    end
  end

  // TEST SEQUENCE HELPERS
  // The sequence runs at rising edges and only touches bench state, which the falling-edge process applies.
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(posedge clk_core);
    end
  endtask

  task automatic axil_launch(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int aw_wait,
                             int w_wait, int resp_wait);
    while (axil_busy || axil_start || axil_done) begin
      @(posedge clk_core);
    end
    axil_op_write   = write;
    axil_op_address = address;
    axil_op_data    = data;
    axil_op_strobe  = strobe;
    axil_aw_wait    = aw_wait;
    axil_w_wait     = w_wait;
    axil_resp_wait  = resp_wait;
    axil_aborted    = 1'b0;
    axil_start      = 1'b1;
  endtask

  task automatic axil_finish(output logic [31:0] data, output logic [1:0] response, output bit aborted);
    longint limit = cycle + 400;
    while (!axil_done) begin
      @(posedge clk_core);
      if (cycle > limit) begin
        fail("AXI4-Lite access did not finish");
      end
    end
    data      = axil_result_data;
    response  = axil_result_resp;
    aborted   = axil_aborted;
    axil_done = 1'b0;
  endtask

  task automatic axil_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             output logic [31:0] read_data, output logic [1:0] response);
    bit aborted;
    int aw_wait;
    int w_wait;
    int resp_wait;
    aw_wait   = random_range(0, axil_skew_max);
    w_wait    = random_range(0, axil_skew_max);
    resp_wait = random_range(0, axil_skew_max);
    axil_launch(write, address, data, strobe, aw_wait, w_wait, resp_wait);
    axil_finish(read_data, response, aborted);
    if (aborted) begin
      fail($sformatf("AXI4-Lite access to %0h was cut off", address));
    end
  endtask

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic bit decode_error(logic [11:0] address);
    return address[1:0] != 2'b00 || address > CREDITS;
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    logic [31:0] unused;
    logic [1:0]  response;
    logic [31:0] mask = strobe_mask(strobe);
    axil_access(1'b1, address, data, strobe, unused, response);
    if (response !== (decode_error(address) ? DECERR : OKAY)) begin
      fail($sformatf("write to %0h answered %b", address, response));
    end
    if (!decode_error(address)) begin
      case (address)
        WEIGHT_LO:    shadow_weight_lo = (shadow_weight_lo & ~mask) | (data & mask);
        WEIGHT_HI:    shadow_weight_hi = (shadow_weight_hi & ~mask) | (data & mask);
        DATA_RESERVE: shadow_reserve   = (shadow_reserve & ~mask[5:0]) | (data[5:0] & mask[5:0]);
        STARVE_LIMIT: shadow_limit     = (shadow_limit & ~mask[9:0]) | (data[9:0] & mask[9:0]);
        default: ;
      endcase
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_access(1'b0, address, 32'd0, 4'h0, data, response);
    if (response !== (decode_error(address) ? DECERR : OKAY)) begin
      fail($sformatf("read of %0h answered %b", address, response));
    end
    if (decode_error(address) && data !== 32'd0) begin
      fail($sformatf("read of unmapped address %0h returned %0h", address, data));
    end
    case (address)
      WEIGHT_LO:    if (data !== shadow_weight_lo) fail($sformatf("WEIGHT_LO reads %0h, expected %0h", data, shadow_weight_lo));
      WEIGHT_HI:    if (data !== shadow_weight_hi) fail($sformatf("WEIGHT_HI reads %0h, expected %0h", data, shadow_weight_hi));
      DATA_RESERVE: if (data !== {26'd0, shadow_reserve}) fail($sformatf("DATA_RESERVE reads %0h, expected %0h", data, shadow_reserve));
      STARVE_LIMIT: if (data !== {22'd0, shadow_limit}) fail($sformatf("STARVE_LIMIT reads %0h, expected %0h", data, shadow_limit));
      default: ;
    endcase
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %0h reads %0h, expected %0h (mask %0h)", address, data, expected, mask));
    end
  endtask

  function automatic void reset_shadow();
    shadow_weight_lo = '0;
    shadow_weight_hi = '0;
    shadow_reserve   = 6'd2;
    shadow_limit     = 10'd255;
  endfunction

  task automatic wait_issued(int engine, int tag, int limit = 300);
    longint stop = cycle + limit;
    while (grant_cycle[engine][tag] < 0) begin
      @(posedge clk_core);
      if (cycle > stop) begin
        fail($sformatf("engine %0d tag %0d was not granted", engine, tag));
      end
    end
  endtask

  task automatic wait_done(int engine, int tag, int limit = 400);
    longint stop = cycle + limit;
    while (done_cycle[engine][tag] < 0) begin
      @(posedge clk_core);
      if (cycle > stop) begin
        fail($sformatf("engine %0d tag %0d did not complete", engine, tag));
      end
    end
  endtask

  // Sets when the host answers the request issued for engine/tag (tracked ones by their leader).
  function automatic void respond_at(int engine, int tag, longint at);
    foreach (host_pending[i]) begin
      if (host_pending[i].engine == engine && host_pending[i].tag == tag && !host_pending[i].expect_drop) begin
        host_pending[i].due = at;
        return;
      end
    end
    fail($sformatf("bench: no pending response for engine %0d tag %0d", engine, tag));
  endfunction

  function automatic void release_responses();
    foreach (host_pending[i]) begin
      if (host_pending[i].due == NEVER) begin
        host_pending[i].due = cycle + random_range(response_min, response_max);
      end
    end
    foreach (host_late[i]) begin
      if (host_late[i].due == NEVER) begin
        host_late[i].due = cycle + random_range(response_min, response_max);
      end
    end
  endfunction

  function automatic bit engines_idle();
    for (int e = 0; e < ENGINES; e++) begin
      if (send_queue[e].size() > 0 || presenting[e] || wait_grant[e].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit drained(bit late_too);
    return engines_idle() && outstanding == 0 && host_pending.size() == 0 && !response_busy &&
           (!late_too || host_late.size() == 0);
  endfunction

  // An engine that holds a request back at its own rate makes no progress of the design's.
  function automatic bit engines_holding();
    for (int e = 0; e < ENGINES; e++) begin
      if (send_queue[e].size() > 0 && !presenting[e]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic longint progress_mark();
    return grants_total + requests_total + accepts_total + responses_total + completions_total + credit_returns_total;
  endfunction

  // Every request still to finish takes at most one host response at one a cycle, and the pools let
  // at least the smaller pool's worth of them issue per credit turn.
  function automatic longint drain_bound();
    longint requests = outstanding;
    longint responses;
    longint pool;
    longint turn;
    for (int e = 0; e < ENGINES; e++) begin
      requests += send_queue[e].size();
    end
    responses = requests + host_pending.size() + host_late.size() + 1;
    pool      = max_of(1, (initial_req_credits < initial_data_credits - shadow_reserve) ? initial_req_credits :
                          initial_data_credits - shadow_reserve);
    turn      = CREDIT_DELAY_MAX + ISSUE_LATENCY_MAX + pool;
    return responses + (requests + pool - 1) / pool * turn + DRAIN_STALL_LIMIT;
  endfunction

  function automatic void check_drain_limits();
    if (response_max > RESPONSE_LATENCY_MAX || credit_delay_max + 1 > CREDIT_DELAY_MAX) begin
      fail($sformatf("bench: response latency %0d or credit delay %0d is beyond the drain limits", response_max,
                     credit_delay_max + 1));
    end
    foreach (host_pending[i]) begin
      if (host_pending[i].due != NEVER && host_pending[i].due > cycle + RESPONSE_LATENCY_MAX) begin
        fail($sformatf("bench: a host response is due at %0d, beyond the drain limits", host_pending[i].due));
      end
    end
  endfunction

  // Waits for the traffic to drain while it makes progress, within a bound taken from its backlog. The
  // test's watchdog is moved out by the same bound.
  task automatic wait_drained(bit late_too);
    longint bound = drain_bound();
    longint start = cycle;
    longint mark  = progress_mark();
    longint quiet = 0;
    longint quiet_most = 0;
    check_drain_limits();
    watchdog_limit += bound;
    while (!drained(late_too)) begin
      @(posedge clk_core);
      if (progress_mark() != mark || engines_holding()) begin
        mark  = progress_mark();
        quiet = 0;
      end else begin
        quiet++;
        quiet_most = max_of(quiet_most, quiet);
      end
      if (quiet > DRAIN_STALL_LIMIT) begin
        fail($sformatf("traffic stopped draining: no grant, request, response, completion or credit return in %0d cycles, %0d requests outstanding, %0d responses pending",
                       DRAIN_STALL_LIMIT, outstanding, host_pending.size()));
      end
      if (cycle - start > bound) begin
        fail($sformatf("traffic did not drain within %0d cycles, the bound from its backlog: %0d requests outstanding, %0d responses pending",
                       bound, outstanding, host_pending.size()));
      end
    end
    $display("drain: %0d cycles, bound %0d, longest stretch without progress %0d", cycle - start, bound, quiet_most);
  endtask

  task automatic drain();
    for (int e = 0; e < ENGINES; e++) begin
      traffic_on[e] = 1'b0;
    end
    snoop_rate       = 0;
    snoop_data_rate  = 0;
    snoop_data_force = 1'b0;
    bogus_rate       = 0;
    response_hold    = 1'b0;
    response_rate    = 100;
    release_responses();
    wait_drained(1'b1);
    wait_cycles(12);
  endtask

  function automatic void traffic_all(int rate);
    for (int e = 0; e < ENGINES; e++) begin
      traffic_on[e]  = 1'b1;
      engine_rate[e] = rate;
    end
  endfunction

  // Both resets are asserted from time zero and released together.
  task automatic bench_start();
    wait_until(16);
    core_pin_request = 1'b1;
    axil_pin_request = 1'b1;
    wait_until(48);
  endtask

  task automatic core_reset_pulse(int length, output longint fall, output longint rise);
    core_pin_request = 1'b0;
    fall = cycle;
    wait_cycles(length);
    core_pin_request = 1'b1;
    rise = cycle;
  endtask

  task automatic restart_core(int req_credits, int data_credits);
    longint fall;
    longint rise;
    initial_req_credits  = req_credits;
    initial_data_credits = data_credits;
    core_reset_pulse(4, fall, rise);
    wait_until(rise + 3 + (max_of(req_credits, data_credits) + 2) / 3 + 6);
  endtask

  // Counters and pools read back against what the bench saw since the latest core reset.
  task automatic check_counters();
    logic [31:0] data;
    longint      data_pool;
    wait_cycles(16);
    expect_register(GRANT_COUNT, 32'(grants_seen));
    expect_register(MERGE_COUNT, 32'(merges_seen));
    expect_register(DROP_COUNT, 32'(drops_expected > 65535 ? 65535 : drops_expected));
    read_register(CREDITS, data);
    if (longint'(data[6:0]) != given_req - used_req) begin
      fail($sformatf("request pool reads %0d, the bench counts %0d", data[6:0], given_req - used_req));
    end
    data_pool = longint'(data[14:8]);
    if (data_pool > given_data - used_data || data_pool < given_data - used_data - 2) begin
      fail($sformatf("data pool reads %0d, the bench counts %0d less up to two reservations", data_pool,
                     given_data - used_data));
    end
    if (epoch_known && data[16] !== epoch_value) begin
      fail("CREDITS shows the wrong epoch");
    end
  endtask

  task automatic pass_test();
    wait_cycles(4);
    if (outstanding != 0) begin
      fail($sformatf("%0d accepted requests never completed", outstanding));
    end
    if (!finished) begin
      $display("%s: %0d grants, %0d D2H requests, %0d completions, %0d snoops, %0d snoop responses in %0d cycles",
               test_name, grants_total, requests_total, completions_total, snoops_total, snoop_data_total, cycle);
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // TESTS
  // Sustained traffic on every engine, with a grant in every cycle of the window.
  task automatic test_workload();
    longint window      = 6000;
    longint first_grant;
    real    figure;

    watchdog_limit = 16000;
    bench_start();
    write_register(WEIGHT_LO, 32'h1032_0120);
    write_register(WEIGHT_HI, 32'h0201_3001);
    pool_size       = 48;
    read_percent    = 60;
    write_percent   = 20;
    response_min    = 8;
    response_max    = 40;
    snoop_rate      = 2;
    snoop_data_rate = 4;
    traffic_all(100);
    wait_cycles(400);

    first_grant = grants_total;
    wait_cycles(int'(window));
    figure = real'(grants_total - first_grant) / real'(window) * 1000.0 / period_ns;
    $display("FIGURE line_requests_mps %0.2f", figure);
    if (grants_total - first_grant != window) begin
      fail($sformatf("%0d grants in %0d cycles of sustained traffic", grants_total - first_grant, window));
    end
    if (figure < 900.0) begin
      fail($sformatf("line_requests_mps %0.2f is below 900", figure));
    end

    drain();
    check_counters();
    pass_test();
  endtask

  // Empty queues and no contention, one request at a time on every engine and class.
  task automatic test_latency();
    longint worst = 0;
    longint best  = 1000;
    logic [1:0] kinds [4] = '{READ, WRITE, 2'b01, 2'b11};

    watchdog_limit = 6000;
    bench_start();
    response_min = 2;
    response_max = 6;
    for (int sample = 0; sample < 48; sample++) begin
      int     engine = sample % ENGINES;
      int     tag    = push_request(engine, fresh_line(), make_opcode(kinds[sample % 4]), cycle + 1);
      longint latency;
      wait_issued(engine, tag);
      wait_done(engine, tag);
      latency = issue_cycle[engine][tag] - accept_cycle[engine][tag];
      worst = max_of(worst, latency);
      best  = (latency < best) ? latency : best;
      wait_cycles(6);
    end
    $display("FIGURE request_latency_cycles %0d", worst);
    if (worst > 8) begin
      fail($sformatf("request latency %0d exceeds 8 cycles", worst));
    end
    if (worst != 5 || best != 5) begin
      fail($sformatf("request latency ranges from %0d to %0d cycles, the specification gives 5", best, worst));
    end
    check_counters();
    pass_test();
  endtask

  task automatic random_register_access();
    logic [31:0] data;
    logic [11:0] address;
    logic [3:0]  strobe;
    case (random_range(0, 11))
      0: write_register(WEIGHT_LO, random_word());
      1: write_register(WEIGHT_HI, random_word());
      2: write_register(DATA_RESERVE, chance(85) ? random_range(0, initial_data_credits - 4) : random_range(0, 63));
      3: write_register(STARVE_LIMIT, chance(30) ? 255 : chance(30) ? 1023 : random_range(0, 40));
      4: write_register(STATUS, random_word());
      5: begin
        address = WEIGHT_LO + 12'(4 * random_range(0, 1));
        data    = random_word();
        strobe  = 4'(random_word());
        write_register(address, data, strobe);
      end
      6: begin
        address = 12'(4 * random_range(0, 8));
        read_register(address, data);
      end
      7: begin
        address = chance(50) ? 12'(random_range(0, 12'h7ff)) : 12'(4 * random_range(9, 1023));
        if (chance(50)) read_register(address, data);
        else write_register(address, random_word());
      end
      8: begin
        address = 12'(4 * random_range(4, 8));
        data    = random_word();
        write_register(address, data);
      end
      default: read_register(STATUS, data);
    endcase
  endtask

  // Random traffic over a small address pool with snoops, credits and register writes.
  task automatic test_random();
    logic [31:0] data;

    watchdog_limit = 26000;
    initial_req_credits  = random_range(2, 64);
    initial_data_credits = random_range(6, 64);
    bench_start();
    axil_skew_max = 3;
    for (int phase = 0; phase < 6; phase++) begin
      longint phase_end = cycle + 2500;
      pool_size        = random_range(2, 16);
      read_percent     = random_range(30, 90);
      write_percent    = random_range(0, 100 - read_percent);
      for (int e = 0; e < ENGINES; e++) begin
        traffic_on[e]  = chance(80);
        engine_rate[e] = random_range(5, 100);
      end
      response_min     = random_range(0, 20);
      response_max     = response_min + random_range(0, 60);
      response_rate    = random_range(30, 100);
      snoop_rate       = random_range(0, 15);
      snoop_data_rate  = random_range(0, 30);
      credit_delay_min = random_range(0, 10);
      credit_delay_max = credit_delay_min + random_range(0, 30);
      credit_burst     = random_range(1, 3);
      bogus_rate       = random_range(0, 2);
      $display("phase %0d: pool %0d lines, %0d%% reads, %0d%% writes, responses %0d..%0d, snoops %0d%%, snoop responses %0d%%",
               phase, pool_size, read_percent, write_percent, response_min, response_max, snoop_rate, snoop_data_rate);
      while (cycle < phase_end) begin
        wait_cycles(random_range(20, 160));
        random_register_access();
      end
    end

    write_register(DATA_RESERVE, 0);
    write_register(STARVE_LIMIT, 255);
    drain();
    read_register(STATUS, data);
    check_counters();
    pass_test();
  endtask

  // Core reset alone in mid-traffic, twice within one response latency, with full heads, and sampled by one edge.
  task automatic test_core_reset();
    longint fall;
    longint rise;
    longint mark;
    int     tracked_reads   = 0;
    int     untracked_reads = 0;
    int     late;
    logic [31:0] data;

    watchdog_limit = 9000;
    bench_start();

    // responses held back, so tracked and untracked reads pile up
    pool_size     = 0;
    read_percent  = 70;
    write_percent = 15;
    response_hold = 1'b1;
    traffic_all(60);
    wait_cycles(140);
    foreach (host_pending[i]) begin
      if (host_pending[i].opcode[7:6] == READ) begin
        if (host_pending[i].tracked) tracked_reads++;
        else untracked_reads++;
      end
    end
    if (tracked_reads == 0 || untracked_reads == 0) begin
      fail($sformatf("setup reached %0d tracked and %0d untracked reads outstanding", tracked_reads, untracked_reads));
    end
    $display("core reset with %0d tracked and %0d untracked reads outstanding", tracked_reads, untracked_reads);

    // Late responses and credit returns during the reset, and initial credits offered before d2h_crd_ready.
    // Every engine keeps requests presented through the reset and generates no more.
    keep_late_responses = 1'b1;
    late_response_limit = 12;
    for (int e = 0; e < ENGINES; e++) begin
      traffic_on[e]  = 1'b0;
      engine_rate[e] = 100;
      while (send_queue[e].size() < 4) begin
        void'(push_request(e, fresh_line(), make_opcode(READ), 0));
      end
    end
    fall = cycle;
    for (longint at = fall + 1; at <= fall + 8 + 2; at++) begin
      script_credits(at, 1, 1);
    end
    core_reset_pulse(8, fall, rise);
    response_hold = 1'b0;
    wait_until(rise + 4);
    if (core_ready_cycle != rise + 3) begin
      fail($sformatf("bench: core reset ended at %0d, expected %0d", core_ready_cycle, rise + 3));
    end
    if (ready_at_release !== 16'hffff) begin
      fail($sformatf("eng_req_ready is %0h in the first cycle after the core reset", ready_at_release));
    end
    if (accepts_at_release != ENGINES) begin
      fail($sformatf("%0d engine requests were accepted in the first cycle after the core reset", accepts_at_release));
    end
    keep_late_responses = 1'b0;
    late = host_late.size();
    if (late == 0) begin
      fail("setup kept no late responses");
    end

    // quiet, so the pools must show exactly the credits returned while d2h_crd_ready was 1
    wait_drained(1'b0);
    check_counters();
    foreach (host_late[i]) begin
      host_late[i].due = cycle + 2 + 2 * i;
    end
    wait_cycles(2 * late + 12);
    if (host_late.size() != 0 || drops_expected != late) begin
      fail("bench: late responses were not all presented");
    end
    expect_register(DROP_COUNT, 32'(late));
    expect_register(STATUS, 32'h1, 32'h1);
    check_counters();

    // Two core resets within one response latency, the first while responses stream in. The link layer drops every
    // response of a request issued before a reset.
    traffic_all(100);
    response_min = 4;
    response_max = 40;
    wait_cycles(200);
    core_reset_pulse(4, fall, rise);
    response_min = 150;
    response_max = 220;
    wait_until(rise + 40);
    mark = requests_total;
    wait_cycles(30);
    if (requests_total == mark) begin
      fail("setup: no request issued between the two core resets");
    end
    core_reset_pulse(4, fall, rise);
    wait_until(rise + 3);
    response_min = 4;
    response_max = 40;
    wait_cycles(250);

    // heads full of writes that cannot be granted, then a core reset with the engines idle
    write_register(DATA_RESERVE, 63);
    read_percent  = 0;
    write_percent = 100;
    wait_cycles(200);
    withdraw_engines();
    wait_cycles(2);
    core_reset_pulse(6, fall, rise);
    wait_until(rise + 4);
    mark = grants_total + requests_total + completions_total;
    wait_cycles(100);
    write_register(DATA_RESERVE, 2);
    wait_cycles(60);
    if (grants_total + requests_total + completions_total != mark) begin
      fail("a grant, request or completion appeared after a core reset without a new engine request");
    end
    begin
      int tag = push_request(3, fresh_line(), make_opcode(WRITE), cycle + 1);
      wait_done(3, tag);
    end

    // core resets sampled low by a single edge, in mid-traffic
    // Each has rst in k+3 alone. Grants, responses and snoop-response credits are in flight. The queues are short
    // at every other reset and full at the rest, the last with writes that cannot be granted at every head.
    pool_size       = 24;
    read_percent    = 60;
    write_percent   = 20;
    response_min    = 2;
    response_max    = 12;
    snoop_rate      = 10;
    snoop_data_rate = 30;
    for (int point = 0; point < 8; point++) begin
      int gaps [8] = '{37, 75, 29, 90, 44, 81, 58, 150};
      bit light    = (point % 2 == 0);
      bit full     = 1'b0;
      if (point == 7) begin
        write_register(DATA_RESERVE, 63);
        read_percent  = 0;
        write_percent = 100;
      end
      traffic_all(light ? 6 : 100);
      wait_cycles(gaps[point]);
      traffic_all(100);
      wait_cycles(2);
      for (int e = 0; e < ENGINES; e++) begin
        if (accepted_count[e] - granted_count[e] >= 62) begin
          full = 1'b1;
        end
      end
      if (full == light) begin
        fail($sformatf("setup: engine queues %s full at one-edge core reset %0d", full ? "were" : "were not", point));
      end
      core_reset_pulse(1, fall, rise);

      // the fifth reset is followed by another, sampled in the first cycle after it
      if (point == 4) begin
        wait_until(fall + 4);
        mark = fall;
        core_reset_pulse(1, fall, rise);
        if (fall != mark + 4) begin
          fail("setup: the second one-edge core reset was not sampled in the first cycle after the first");
        end
        check_one_edge_release(mark, point);
      end
      wait_until(fall + 5);
      check_one_edge_release(fall, point);
      if (point == 7) begin
        write_register(DATA_RESERVE, 2);
        read_percent  = 60;
        write_percent = 20;
      end
    end
    wait_cycles(100);

    drain();
    check_counters();
    pass_test();
  endtask

  // A core reset sampled low by one edge ends in k+3, and every engine that presents a request is taken in k+4.
  function automatic void check_one_edge_release(longint fall, int point);
    if (core_ready_cycle != fall + 4) begin
      fail($sformatf("bench: one-edge core reset %0d ended at %0d, expected %0d", point, core_ready_cycle, fall + 4));
    end
    if (ready_at_release !== 16'hffff) begin
      fail($sformatf("eng_req_ready is %0h in the first cycle after one-edge core reset %0d", ready_at_release, point));
    end
    if (accepts_at_release != ENGINES) begin
      fail($sformatf("%0d engine requests were accepted in the first cycle after one-edge core reset %0d",
                     accepts_at_release, point));
    end
  endfunction

  // AXI reset alone in mid-traffic, with an access in the first AXI cycle after each.
  task automatic test_axil_reset();
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    longint      mark;
    longint      fall;

    watchdog_limit = 6000;
    bench_start();
    write_register(WEIGHT_LO, 32'h1111_2222);
    write_register(WEIGHT_HI, 32'h3333_0000);
    write_register(DATA_RESERVE, 5);
    write_register(STARVE_LIMIT, 100);
    pool_size     = 24;
    read_percent  = 60;
    write_percent = 20;
    traffic_all(50);
    wait_cycles(150);

    // write half done
    axil_launch(1'b1, DATA_RESERVE, 32'd9, 4'hf, 0, 60, 0);
    wait_cycles(10);
    mark = grants_total;
    axil_pin_request = 1'b0;
    axil_finish(data, response, aborted);
    if (!aborted) begin
      fail("bench: the write was not cut off by the AXI reset");
    end
    axil_launch(1'b0, WEIGHT_LO, 32'd0, 4'h0, 0, 0, 0);
    wait_cycles(10);
    axil_pin_request = 1'b1;
    axil_finish(data, response, aborted);
    if (aborted || axil_handshake_cycle != axil_ready_cycle) begin
      fail($sformatf("first read after the AXI reset handshook at %0d, the reset ended at %0d", axil_handshake_cycle,
                     axil_ready_cycle));
    end
    reset_shadow();
    if (data !== 32'd0 || response !== OKAY) begin
      fail($sformatf("WEIGHT_LO reads %0h/%b right after the AXI reset", data, response));
    end
    for (int r = 1; r <= 8; r++) begin
      read_register(12'(4 * r), data);
    end
    if (grants_total == mark) begin
      fail("no grant while the AXI domain was in reset");
    end

    // read data held back
    axil_launch(1'b0, GRANT_COUNT, 32'd0, 4'h0, 0, 0, 40);
    wait_cycles(12);
    axil_pin_request = 1'b0;
    axil_finish(data, response, aborted);
    if (!aborted) begin
      fail("bench: the read was not cut off by the AXI reset");
    end
    axil_launch(1'b1, WEIGHT_HI, 32'h0000_5555, 4'hf, 0, 0, 0);
    wait_cycles(6);
    axil_pin_request = 1'b1;
    axil_finish(data, response, aborted);
    if (aborted || response !== OKAY || axil_handshake_cycle != axil_ready_cycle) begin
      fail("first write after the AXI reset did not complete in its first cycle");
    end
    reset_shadow();
    shadow_weight_hi = 32'h0000_5555;
    for (int r = 0; r <= 8; r++) begin
      read_register(12'(4 * r), data);
    end

    // write response held back
    write_register(DATA_RESERVE, 7);
    axil_launch(1'b1, STARVE_LIMIT, 32'd7, 4'hf, 0, 0, 40);
    wait_cycles(14);
    axil_pin_request = 1'b0;
    axil_finish(data, response, aborted);
    if (!aborted) begin
      fail("bench: the write response was not cut off by the AXI reset");
    end
    axil_launch(1'b0, STARVE_LIMIT, 32'd0, 4'h0, 0, 0, 0);
    wait_cycles(8);
    axil_pin_request = 1'b1;
    axil_finish(data, response, aborted);
    if (aborted || data !== 32'd255 || axil_handshake_cycle != axil_ready_cycle) begin
      fail($sformatf("STARVE_LIMIT reads %0h after the AXI reset", data));
    end
    reset_shadow();
    for (int r = 0; r <= 8; r++) begin
      read_register(12'(4 * r), data);
    end

    // AXI resets sampled low by a single edge
    // The master keeps its transfer going in k+1 and k+2, where handshakes count as before the reset, and drops it
    // in k+3. The write of the first round is performed at the end of k+2, those of the next two rounds would be
    // performed in k+3. Round 3 holds a write response and round 5 read data, and round 4 has its read address
    // taken in k+2. The first access after each reset is taken in k+4.
    axil_run_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      int          aw_wait [6]   = '{0, 0, 4, 0, 0, 0};
      int          w_wait [6]    = '{3, 4, 4, 0, 0, 0};
      int          resp_wait [6] = '{0, 0, 0, 40, 0, 40};
      bit          write         = (round < 4);
      logic [11:0] address       = (round == 2) ? DATA_RESERVE : STARVE_LIMIT;
      if (round == 4) begin
        fall = cycle + 2 + cycle % 2;
        wait_until(fall);
        axil_pin_request = 1'b0;
        wait_until(fall + 2);
        axil_pin_request = 1'b1;
        wait_until(fall + 4);
        axil_launch(1'b0, GRANT_COUNT, 32'd0, 4'h0, 0, 0, 0);
      end else begin
        axil_launch(write, address, 32'd9, 4'hf, aw_wait[round], w_wait[round], resp_wait[round]);
        while (!axil_busy) begin
          @(posedge clk_core);
        end
        fall = axil_begin + 4;
        wait_until(fall);
        axil_pin_request = 1'b0;
        wait_until(fall + 2);
        axil_pin_request = 1'b1;
      end
      axil_finish(data, response, aborted);
      if (!aborted) begin
        fail($sformatf("an access completed across one-edge AXI reset %0d", round));
      end
      reset_shadow();
      if (write) begin
        axil_launch(1'b0, address, 32'd0, 4'h0, 0, 0, 0);
      end else begin
        axil_launch(1'b1, WEIGHT_LO, 32'h0123_4567, 4'hf, 0, 0, 0);
        shadow_weight_lo = 32'h0123_4567;
      end
      axil_finish(data, response, aborted);
      if (aborted || response !== OKAY || axil_handshake_cycle != fall + 8 || axil_ready_cycle != fall + 8) begin
        fail($sformatf("first access after one-edge AXI reset %0d handshook at %0d, the reset ended at %0d", round,
                       axil_handshake_cycle, axil_ready_cycle));
      end
      if (write && data !== ((address == DATA_RESERVE) ? 32'd2 : 32'd255)) begin
        fail($sformatf("register %0h reads %0h after one-edge AXI reset %0d", address, data, round));
      end
    end
    axil_run_on = 1'b0;
    for (int r = 0; r <= 8; r++) begin
      read_register(12'(4 * r), data);
    end
    wait_cycles(100);

    drain();
    check_counters();
    pass_test();
  endtask

  // Data pools of a few credits, reserves 0 and 1, and a return in the grant's cycle.
  task automatic test_credits();
    int writes [3];
    int reads [3];
    int tag_first;
    int tag_second;

    watchdog_limit = 9000;
    bench_start();

    // one data credit, always reserved for snoop responses, so writes wait
    for (int reserve = 0; reserve <= 1; reserve++) begin
      write_register(DATA_RESERVE, reserve);
      restart_core(64, 1);
      snoop_data_force = 1'b1;
      for (int i = 0; i < 3; i++) begin
        writes[i] = push_request(0, fresh_line(), make_opcode(WRITE), cycle + 1);
        reads[i]  = push_request(1, fresh_line(), make_opcode(READ), cycle + 1);
      end
      wait_cycles(150);
      for (int i = 0; i < 3; i++) begin
        if (grant_cycle[0][writes[i]] >= 0) begin
          fail("an engine write took the one data credit that snoop responses hold");
        end
        if (done_cycle[1][reads[i]] < 0) begin
          fail("a read waited on the data pool");
        end
      end
      snoop_data_force = 1'b0;
      script_credits(cycle + 2, 0, 3);
      script_credits(cycle + 3, 0, 3);
      for (int i = 0; i < 3; i++) begin
        wait_done(0, writes[i]);
      end
      drain();
    end

    // back-to-back snoop responses against engine writes
    for (int total = 2; total <= 8; total++) begin
      for (int reserve = 0; reserve <= 1; reserve++) begin
        write_register(DATA_RESERVE, reserve);
        restart_core(64, total);
        snoop_data_force = 1'b1;
        pool_size     = 0;
        read_percent  = 0;
        write_percent = 100;
        traffic_on[0] = 1'b1;
        traffic_on[2] = 1'b1;
        engine_rate[0] = 100;
        engine_rate[2] = 100;
        wait_cycles(60);
        snoop_data_force = 1'b0;
        snoop_data_rate  = 40;
        wait_cycles(40);
        withdraw_engines();
        snoop_data_rate = 0;
        script_credits(cycle + 2, 0, 3);
        script_credits(cycle + 3, 0, 3);
        drain();
      end
    end
    if (snoop_data_pairs == 0 || write_with_snoop == 0) begin
      fail($sformatf("setup: %0d back-to-back snoop responses, %0d writes granted with a snoop response", snoop_data_pairs,
                     write_with_snoop));
    end
    write_register(DATA_RESERVE, 2);

    // request credit returned in the cycle of a grant
    for (int offset = 0; offset <= 4; offset++) begin
      longint first;
      longint expected;
      credit_return_on_use = 1'b0;
      restart_core(0, 64);
      tag_first  = push_request(5, fresh_line(), make_opcode(READ), cycle + 1);
      tag_second = push_request(5, fresh_line(), make_opcode(READ), cycle + 1);
      wait_cycles(20);
      first = cycle + 4;
      script_credits(first, 1, 0);
      script_credits(first + offset, 1, 0);
      wait_issued(5, tag_first);
      wait_issued(5, tag_second);
      expected = max_of(first + 3, first + offset + 2);
      if (grant_cycle[5][tag_first] != first + 2 || grant_cycle[5][tag_second] != expected) begin
        fail($sformatf("credit returns at +0 and +%0d: grants at %0d and %0d, expected %0d and %0d", offset,
                       grant_cycle[5][tag_first] - first, grant_cycle[5][tag_second] - first, 2, expected - first));
      end
      drain();
    end
    credit_return_on_use = 1'b1;
    restart_core(64, 64);
    check_counters();
    pass_test();
  endtask

  // Merge cases: own tag slot, response against merge, consecutive merges, entry reuse, own slot at every entry.
  task automatic test_merge();
    logic [45:0] line;
    int          lead;
    int          first;
    int          second;
    longint      arrive;
    longint      granted;
    longint      mark;
    int          entry;
    int          tags [4];
    int          depth;
    int          reads;
    int          owner [ENTRIES];
    logic [45:0] lines [ENTRIES];
    int          first_tags [ENTRIES];
    int          second_tags [ENTRIES];

    watchdog_limit = 9000;
    bench_start();
    response_hold = 1'b1;

    // two reads of one line from one engine
    for (int gap = 1; gap <= 12; gap += 11) begin
      line   = fresh_line();
      first  = push_request(2, line, make_opcode(READ), cycle + 1);
      second = push_request(2, line, make_opcode(READ), cycle + 1 + gap);
      wait_issued(2, first);
      wait_issued(2, second);
      if (!was_tracked[2][first] || was_merged[2][second] || was_tracked[2][second]) begin
        fail("the second read of one line from one engine must issue untracked");
      end
      respond_at(2, second, cycle + 2);
      respond_at(2, first, cycle + 6);
      wait_done(2, first);
      wait_done(2, second);
    end

    // response against merge, offsets -3 to +3
    for (int offset = -3; offset <= 3; offset++) begin
      line = fresh_line();
      lead = push_request(0, line, make_opcode(READ), cycle + 1);
      wait_issued(0, lead);
      wait_cycles(4);
      arrive  = cycle + 2;
      granted = arrive + 3;
      second  = push_request(1, line, make_opcode(READ), arrive);
      respond_at(0, lead, granted + offset);
      wait_issued(1, second);
      if (accept_cycle[1][second] != arrive || grant_cycle[1][second] != granted) begin
        fail("setup: the merging read was not granted three cycles after its handshake");
      end
      if (offset >= 0 && !was_merged[1][second]) begin
        fail($sformatf("response at offset %0d: the read should have merged", offset));
      end
      if (offset < 0 && was_merged[1][second]) begin
        fail($sformatf("response at offset %0d: the read merged into a closing entry", offset));
      end
      if ((offset == -1 || offset == -2) && was_tracked[1][second]) begin
        fail($sformatf("response at offset %0d: the read should issue untracked", offset));
      end
      if (offset == -3 && !was_tracked[1][second]) begin
        fail("response at offset -3: the entry was free, so the read should allocate");
      end
      if (!was_merged[1][second]) begin
        respond_at(1, second, cycle + 3);
      end
      wait_done(0, lead);
      wait_done(1, second);
    end

    // two consecutive reads of one engine to a line already in the window
    for (int gap = 1; gap <= 6; gap += 5) begin
      line = fresh_line();
      lead = push_request(0, line, make_opcode(READ), cycle + 1);
      wait_issued(0, lead);
      wait_cycles(4);
      first  = push_request(3, line, make_opcode(READ), cycle + 2);
      second = push_request(3, line, make_opcode(READ), cycle + 2 + gap);
      wait_issued(3, first);
      wait_issued(3, second);
      if (grant_cycle[3][second] != grant_cycle[3][first] + gap) begin
        fail("setup: the two reads were not granted their gap apart");
      end
      if (!was_merged[3][first] || was_merged[3][second] || was_tracked[3][second]) begin
        fail("of two reads from one engine, only the first may merge");
      end
      respond_at(3, second, cycle + 2);
      respond_at(0, lead, cycle + 5);
      wait_done(3, second);
      wait_done(3, first);
      wait_done(0, lead);
    end

    // an entry used by engines 0 to 3, then reused by engine 0 alone, then by engines 0 and 2
    drain();
    response_hold = 1'b1;
    line = fresh_line();
    tags[0] = push_request(0, line, make_opcode(READ), cycle + 1);
    wait_issued(0, tags[0]);
    entry = used_entry[0][tags[0]];
    if (entry != 0) begin
      fail($sformatf("the empty window allocated entry %0d, not entry 0", entry));
    end
    for (int e = 1; e < 4; e++) begin
      tags[e] = push_request(e, line, make_opcode(READ), cycle + 1);
      wait_issued(e, tags[e]);
      if (!was_merged[e][tags[e]]) begin
        fail($sformatf("engine %0d did not merge into entry %0d", e, entry));
      end
    end
    respond_at(0, tags[0], cycle + 2);
    for (int e = 0; e < 4; e++) begin
      wait_done(e, tags[e]);
    end
    wait_cycles(10);
    mark = completions_total;
    tags[0] = push_request(0, fresh_line(), make_opcode(READ), cycle + 1);
    wait_issued(0, tags[0]);
    if (used_entry[0][tags[0]] != entry) begin
      fail($sformatf("the free window allocated entry %0d, not the lowest free entry %0d", used_entry[0][tags[0]], entry));
    end
    respond_at(0, tags[0], cycle + 2);
    wait_done(0, tags[0]);
    wait_cycles(10);
    if (completions_total != mark + 1) begin
      fail("a reused entry completed engines that did not use it");
    end
    line = fresh_line();
    tags[0] = push_request(0, line, make_opcode(READ), cycle + 1);
    wait_issued(0, tags[0]);
    tags[2] = push_request(2, line, make_opcode(READ), cycle + 1);
    wait_issued(2, tags[2]);
    if (used_entry[0][tags[0]] != entry || !was_merged[2][tags[2]]) begin
      fail("setup: the third use of the entry did not merge engine 2");
    end
    mark = completions_total;
    respond_at(0, tags[0], cycle + 2);
    wait_done(0, tags[0]);
    wait_done(2, tags[2]);
    wait_cycles(10);
    if (completions_total != mark + 2) begin
      fail("a reused entry completed engines that did not use it");
    end

    // a second read from the engine that allocated the line, at every entry and engine
    // The window is filled in order from empty, so round r gives entry k to engine (k + r) mod 16, and
    // the first read that issues untracked marks the window full.
    drain();
    response_hold = 1'b1;
    for (int round = 0; round < ENGINES; round++) begin
      depth = 0;
      reads = 0;
      for (int k = 0; k < ENTRIES; k++) begin
        owner[k]      = (k + round) % ENGINES;
        lines[k]      = fresh_line();
        first_tags[k] = push_request(owner[k], lines[k], make_opcode(READ), cycle + 1);
        reads++;
        wait_issued(owner[k], first_tags[k]);
        if (!was_tracked[owner[k]][first_tags[k]]) begin
          break;
        end
        if (used_entry[owner[k]][first_tags[k]] != k) begin
          fail($sformatf("setup: read %0d of an empty window allocated entry %0d", k, used_entry[owner[k]][first_tags[k]]));
        end
        depth++;
      end
      if (depth < 16) begin
        fail($sformatf("setup: the window took only %0d tracked reads", depth));
      end
      for (int k = 0; k < depth; k++) begin
        second_tags[k] = push_request(owner[k], lines[k], make_opcode(READ), cycle + 1);
      end
      for (int k = 0; k < depth; k++) begin
        wait_issued(owner[k], second_tags[k]);
        if (was_merged[owner[k]][second_tags[k]] || was_tracked[owner[k]][second_tags[k]]) begin
          fail($sformatf("engine %0d merged or allocated a second read of the line it holds in entry %0d", owner[k], k));
        end
      end
      release_responses();
      for (int k = 0; k < reads; k++) begin
        wait_done(owner[k], first_tags[k]);
      end
      for (int k = 0; k < depth; k++) begin
        wait_done(owner[k], second_tags[k]);
      end
      wait_cycles(4);
    end

    drain();
    check_counters();
    pass_test();
  endtask

  // Snoop and blocking cases.
  task automatic test_snoop();
    logic [45:0] line;
    snoop_t      snoop;
    int          lead;
    int          second;
    int          write_tag;
    int          late_read;
    longint      arrive;
    longint      granted;
    logic [31:0] data;

    watchdog_limit = 9000;
    bench_start();
    response_hold = 1'b1;

    // snoop handshake at the merge grant and one, two and three cycles before it
    for (int offset = 0; offset <= 3; offset++) begin
      line = fresh_line();
      lead = push_request(0, line, make_opcode(READ), cycle + 1);
      wait_issued(0, lead);
      wait_cycles(4);
      arrive  = cycle + 2;
      granted = arrive + 3;
      second  = push_request(1, line, make_opcode(READ), arrive);
      snoop.at   = granted - offset;
      snoop.line = line;
      snoop_script.push_back(snoop);
      wait_issued(1, second);
      if (grant_cycle[1][second] != granted) begin
        fail("setup: the read was not granted three cycles after its handshake");
      end
      if ((offset == 0) != was_merged[1][second]) begin
        fail($sformatf("snoop %0d cycles before the grant: merge %0b", offset, was_merged[1][second]));
      end
      if (!was_merged[1][second]) begin
        respond_at(1, second, cycle + 2);
      end
      respond_at(0, lead, cycle + 4);
      wait_done(0, lead);
      wait_done(1, second);
    end
    expect_register(STATUS, 32'h8, 32'h8);

    // write then read of one line from one engine, granted back to back
    line = fresh_line();
    lead = push_request(0, line, make_opcode(READ), cycle + 1);
    wait_issued(0, lead);
    wait_cycles(4);
    write_tag = push_request(1, line, make_opcode(WRITE), cycle + 2);
    second    = push_request(1, line, make_opcode(READ), cycle + 3);
    wait_issued(1, second);
    if (grant_cycle[1][second] != grant_cycle[1][write_tag] + 1 || was_merged[1][second]) begin
      fail("a read granted right after a write of its line must not merge");
    end
    release_responses();
    wait_done(0, lead);
    wait_done(1, second);
    wait_done(1, write_tag);
    response_hold = 1'b1;

    // read on engine 0, write on engine 1 at offsets 0 to 3, write answered first, then a read on engine 2
    restart_core(64, 64);
    for (int offset = 0; offset <= 3; offset++) begin
      line      = fresh_line();
      arrive    = cycle + 2;
      lead      = push_request(0, line, make_opcode(READ), arrive);
      write_tag = push_request(1, line, make_opcode(WRITE), arrive + offset);
      wait_issued(0, lead);
      wait_issued(1, write_tag);
      if (grant_cycle[0][lead] >= grant_cycle[1][write_tag] || !was_tracked[0][lead]) begin
        fail("setup: the read did not allocate ahead of the write");
      end
      respond_at(1, write_tag, cycle + 2);
      wait_done(1, write_tag);
      late_read = push_request(2, line, make_opcode(READ), cycle + 1);
      wait_issued(2, late_read);
      if (was_merged[2][late_read]) begin
        fail($sformatf("write at offset %0d: a read after the write's completion merged onto the older read", offset));
      end
      release_responses();
      wait_done(0, lead);
      wait_done(2, late_read);
      response_hold = 1'b1;
    end

    // a write granted one cycle after an allocating read
    line      = fresh_line();
    arrive    = cycle + 2;
    lead      = push_request(0, line, make_opcode(READ), arrive);
    write_tag = push_request(1, line, make_opcode(WRITE), arrive + 1);
    wait_issued(0, lead);
    wait_issued(1, write_tag);
    if (grant_cycle[1][write_tag] != grant_cycle[0][lead] + 1 || !was_tracked[0][lead]) begin
      fail("setup: the write was not granted in the cycle after the allocating read");
    end
    late_read = push_request(2, line, make_opcode(READ), cycle + 1);
    wait_issued(2, late_read);
    if (was_merged[2][late_read]) begin
      fail("a write granted one cycle after the allocating read did not block its entry");
    end
    release_responses();
    wait_done(0, lead);
    wait_done(1, write_tag);
    wait_done(2, late_read);

    // many reads of two lines from every engine, answered in random order
    response_hold = 1'b0;
    response_min  = 0;
    response_max  = 12;
    begin
      logic [45:0] lines [2];
      lines[0] = fresh_line();
      lines[1] = fresh_line();
      for (int round = 0; round < 4; round++) begin
        for (int e = 0; e < ENGINES; e++) begin
          void'(push_request(e, lines[(e + round) % 2], make_opcode(READ), cycle + random_range(1, 6)));
        end
        wait_cycles(random_range(2, 10));
      end
    end
    snoop_rate = 5;
    pool_size  = 3;
    read_percent  = 85;
    write_percent = 5;
    traffic_all(40);
    wait_cycles(600);

    drain();
    check_counters();
    pass_test();
  endtask

  // Registers, status events on both core phases, weights and the starvation limit.
  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] bad [9] = '{12'h024, 12'h028, 12'h100, 12'hffc, 12'h001, 12'h002, 12'h003, 12'h011, 12'h01f};
    logic [45:0] line;
    int          lead;
    int          tracked;
    int          untracked;
    int          tags [40];
    longint      first [ENGINES];
    snoop_t      snoop;
    response_t   bogus;
    int          limits [2] = '{1023, 5};

    watchdog_limit = 12000;
    initial_req_credits  = 0;
    initial_data_credits = 0;
    bench_start();

    // defaults
    for (int r = 0; r <= 8; r++) begin
      read_register(12'(4 * r), data);
    end
    expect_register(STATUS, 0);
    expect_register(DROP_COUNT, 0);
    expect_register(MERGE_COUNT, 0);
    expect_register(GRANT_COUNT, 0);
    expect_register(CREDITS, 0, 32'h0000_7f7f);

    // read and write with byte strobes
    axil_skew_max = 0;
    write_register(WEIGHT_LO, 32'hffff_ffff);
    read_register(WEIGHT_LO, data);
    write_register(WEIGHT_LO, 32'h5a5a_a5a5);
    write_register(WEIGHT_LO, 32'h1234_5678, 4'b0101);
    expect_register(WEIGHT_LO, 32'h5a34_a578);
    write_register(WEIGHT_HI, 32'hc3c3_3c3c);
    write_register(WEIGHT_HI, 32'h0000_0000, 4'b1000);
    expect_register(WEIGHT_HI, 32'h00c3_3c3c);
    write_register(DATA_RESERVE, 32'hffff_ffff);
    expect_register(DATA_RESERVE, 32'h3f);
    write_register(DATA_RESERVE, 32'hffff_ff05, 4'b0001);
    write_register(DATA_RESERVE, 32'hffff_ffff, 4'b1110);
    expect_register(DATA_RESERVE, 32'h05);
    write_register(STARVE_LIMIT, 32'hffff_ffff);
    expect_register(STARVE_LIMIT, 32'h3ff);
    write_register(STARVE_LIMIT, 32'h0000_0200, 4'b0010);
    expect_register(STARVE_LIMIT, 32'h2ff);
    write_register(STARVE_LIMIT, 32'h0000_0011, 4'b0001);
    expect_register(STARVE_LIMIT, 32'h211);

    // AW and W in either order, responses held back
    for (int order = 0; order < 4; order++) begin
      logic [1:0] response;
      bit         aborted;
      axil_launch(1'b1, WEIGHT_HI, 32'(order * 32'h1111_1111), 4'hf, order == 1 ? 3 : 0, order == 2 ? 3 : 0, order);
      axil_finish(data, response, aborted);
      shadow_weight_hi = 32'(order * 32'h1111_1111);
      axil_launch(1'b0, WEIGHT_HI, 32'd0, 4'h0, 0, 0, 3 - order);
      axil_finish(data, response, aborted);
      if (aborted || response !== OKAY || data !== shadow_weight_hi) begin
        fail($sformatf("WEIGHT_HI reads %0h after a write with skew %0d", data, order));
      end
    end

    // read-only registers and decode errors
    for (int r = 4; r <= 8; r++) begin
      write_register(12'(4 * r), 32'hffff_ffff);
    end
    expect_register(DROP_COUNT, 0);
    expect_register(MERGE_COUNT, 0);
    expect_register(GRANT_COUNT, 0);
    expect_register(CREDITS, 0, 32'h0000_7f7f);
    foreach (bad[i]) begin
      read_register(bad[i], data);
      write_register(bad[i], 32'hffff_ffff);
    end
    write_register(WEIGHT_LO, 0);
    write_register(WEIGHT_HI, 0);
    write_register(DATA_RESERVE, 2);
    write_register(STARVE_LIMIT, 255);
    for (int r = 0; r <= 3; r++) begin
      read_register(12'(4 * r), data);
    end

    // credits arrive after the reset
    for (int i = 0; i < 8; i++) begin
      script_credits(cycle + 4 + i, 3, 3);
    end
    wait_cycles(30);
    read_register(CREDITS, data);
    if (data[6:0] != 7'd24 || data[14:8] > 7'd24 || data[14:8] < 7'd22) begin
      fail($sformatf("CREDITS reads %0h after 24 credits of each kind", data));
    end
    initial_req_credits  = 64;
    initial_data_credits = 64;
    restart_core(64, 64);

    // dropped responses on both core phases
    write_register(STATUS, 32'hf);
    expect_register(STATUS, 0);
    for (int phase = 0; phase < 2; phase++) begin
      longint at = cycle + 4;
      if (at % 2 != phase) at++;
      bogus             = '{default: 0};
      bogus.id          = 16'h001f;
      bogus.status      = 2'b01;
      bogus.due         = at;
      bogus.expect_drop = 1'b1;
      host_late.push_back(bogus);
      wait_until(at + 8);
      expect_register(DROP_COUNT, 32'(phase + 1));
      expect_register(STATUS, 32'h1);
      write_register(STATUS, 32'h1);
      expect_register(STATUS, 0);
    end

    // a STATUS clear against a dropped response in each core cycle around it
    for (int offset = 0; offset < 12; offset++) begin
      bogus             = '{default: 0};
      bogus.id          = 16'h001f;
      bogus.status      = 2'b10;
      bogus.due         = cycle + 1 + offset;
      bogus.expect_drop = 1'b1;
      host_late.push_back(bogus);
      write_register(STATUS, 32'h1);
      wait_until(bogus.due + 8);
      read_register(STATUS, data);
    end
    if (model.clear_races == 0) begin
      fail("no dropped response fell in the first core cycle of a STATUS clear");
    end
    write_register(STATUS, 32'h1);
    expect_register(STATUS, 0);

    // snoop hits on both core phases
    response_hold = 1'b1;
    line = fresh_line();
    lead = push_request(0, line, make_opcode(READ), cycle + 1);
    wait_issued(0, lead);
    for (int phase = 0; phase < 2; phase++) begin
      snoop.at   = cycle + 4;
      snoop.line = line;
      if (snoop.at % 2 != phase) snoop.at++;
      snoop_script.push_back(snoop);
      wait_until(snoop.at + 8);
      expect_register(STATUS, 32'h8);
      write_register(STATUS, 32'h8);
      expect_register(STATUS, 0);
    end
    snoop.at   = cycle + 3;
    snoop.line = fresh_line();
    snoop_script.push_back(snoop);
    wait_cycles(12);
    expect_register(STATUS, 0);
    respond_at(0, lead, cycle + 2);
    wait_done(0, lead);

    // window full
    for (int i = 0; i < 40; i++) begin
      tags[i] = push_request(i % ENGINES, fresh_line(), make_opcode(READ), cycle + 1);
    end
    for (int i = 0; i < 40; i++) begin
      wait_issued(i % ENGINES, tags[i]);
    end
    tracked   = 0;
    untracked = 0;
    for (int i = 0; i < 40; i++) begin
      if (was_tracked[i % ENGINES][tags[i]]) tracked++;
      else untracked++;
    end
    $display("window full after %0d tracked reads", tracked);
    if (tracked < 16 || tracked > 32 || untracked == 0) begin
      fail($sformatf("%0d of 40 held reads were tracked", tracked));
    end
    expect_register(STATUS, 32'h4);
    write_register(STATUS, 32'h4);
    release_responses();
    for (int i = 0; i < 40; i++) begin
      wait_done(i % ENGINES, tags[i]);
    end
    expect_register(STATUS, 0);
    response_hold = 1'b0;

    // weights changed in mid-traffic
    pool_size     = 0;
    read_percent  = 100;
    write_percent = 0;
    traffic_on[0]  = 1'b1;
    traffic_on[1]  = 1'b1;
    engine_rate[0] = 100;
    engine_rate[1] = 100;
    write_register(WEIGHT_LO, 32'h0000_0002);
    wait_cycles(100);
    for (int e = 0; e < ENGINES; e++) begin
      engine_grants[e]     = 0;
      engine_last_grant[e] = -1;
      engine_max_gap[e]    = 0;
    end
    measure_gaps = 1'b1;
    wait_cycles(400);
    measure_gaps = 1'b0;
    if (engine_grants[0] < 297 || engine_grants[0] > 303 || engine_grants[0] + engine_grants[1] != 400) begin
      fail($sformatf("weights 3 and 1 gave %0d and %0d grants in 400 cycles", engine_grants[0], engine_grants[1]));
    end
    write_register(WEIGHT_LO, 32'h0000_0030);
    wait_cycles(50);
    engine_grants[0] = 0;
    engine_grants[1] = 0;
    measure_gaps = 1'b1;
    wait_cycles(500);
    measure_gaps = 1'b0;
    if (engine_grants[1] < 396 || engine_grants[1] > 404 || engine_grants[0] + engine_grants[1] != 500) begin
      fail($sformatf("weights 1 and 4 gave %0d and %0d grants in 500 cycles", engine_grants[0], engine_grants[1]));
    end
    drain();

    // starvation limit disabled at 1023, then low
    write_register(WEIGHT_LO, 32'h0000_ffff);
    write_register(STARVE_LIMIT, 1023);
    wait_cycles(4);
    write_register(STATUS, 32'hf);
    for (int e = 0; e < 4; e++) begin
      traffic_on[e]  = 1'b1;
      engine_rate[e] = 100;
    end
    wait_cycles(100);
    foreach (limits[round]) begin
      int limit = limits[round];
      write_register(STARVE_LIMIT, limit);
      wait_cycles(20);
      for (int e = 0; e < ENGINES; e++) begin
        engine_grants[e]     = 0;
        engine_last_grant[e] = -1;
        engine_max_gap[e]    = 0;
      end
      measure_gaps = 1'b1;
      wait_cycles(600);
      measure_gaps = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (limit == 1023 && engine_max_gap[e] < 40) begin
          fail($sformatf("with starvation disabled engine %0d waited at most %0d cycles", e, engine_max_gap[e]));
        end
        if (limit != 1023 && engine_max_gap[e] > 2 * limit + 8) begin
          fail($sformatf("with starvation limit %0d engine %0d waited %0d cycles", limit, e, engine_max_gap[e]));
        end
      end
      read_register(STATUS, data);
      if (data[1] != (limit != 1023)) begin
        fail($sformatf("starvation status %0b with limit %0d", data[1], limit));
      end
    end
    write_register(STARVE_LIMIT, 255);
    write_register(WEIGHT_LO, 0);

    drain();
    check_counters();
    pass_test();
  endtask

  function automatic logic [15:0] pending_id(int engine, int tag);
    foreach (host_pending[i]) begin
      if (host_pending[i].engine == engine && host_pending[i].tag == tag) begin
        return host_pending[i].id;
      end
    end
    fail($sformatf("bench: no pending request of engine %0d tag %0d", engine, tag));
    return '0;
  endfunction

  // Traces the protocol models found: credits and requests around a core reset, and window races.
  task automatic test_counterexamples();
    logic [45:0] line;
    snoop_t      snoop;
    longint      fall;
    longint      second_fall;
    longint      rise;
    longint      arrive;
    longint      at;
    longint      returned;
    int          lead;
    int          second;
    int          read_tag;
    int          write_tag;
    int          late_read;
    int          writes [2];
    int          reads [2];
    int          held [ENGINES][3];
    logic [15:0] first_id;
    bit          seen_low;

    watchdog_limit = 12000;
    bench_start();

    // credits returned in the first three cycles of a core reset
    // The link layer restarts its credit state as rst_core_n falls, so these returns are lost.
    credit_return_on_use = 1'b0;
    initial_req_credits  = 0;
    initial_data_credits = 0;
    wait_cycles(4);
    fall = cycle;
    for (int i = 0; i < 3; i++) begin
      script_credits(fall + i, 1, 1);
    end
    core_reset_pulse(4, fall, rise);
    wait_until(rise + 4);
    for (int i = 0; i < 4; i++) begin
      if (crd_ready_seen[(fall + i) % 64] !== (i < 3)) begin
        fail($sformatf("d2h_crd_ready is %b in cycle k+%0d of a core reset", crd_ready_seen[(fall + i) % 64], i));
      end
    end
    expect_register(CREDITS, 0, 32'h0000_7f7f);
    read_tag  = push_request(4, fresh_line(), make_opcode(READ), cycle + 1);
    write_tag = push_request(5, fresh_line(), make_opcode(WRITE), cycle + 1);
    wait_cycles(40);
    if (grant_cycle[4][read_tag] >= 0 || grant_cycle[5][write_tag] >= 0) begin
      fail("a request was granted on credits returned in the first cycles of the core reset");
    end
    script_credits(cycle + 1, 2, 3);
    script_credits(cycle + 2, 0, 3);
    wait_done(4, read_tag);
    wait_done(5, write_tag);
    check_counters();

    // a second rst_core_n pulse sampled while the first reset is in progress
    // Returns between the two resets are lost. The link layer returns credits only after it has seen
    // d2h_crd_ready low and then high since the latest release of rst_core_n. Pulses of two cycles are
    // sampled by two edges, and pulses of one cycle by a single edge.
    for (int length = 2; length >= 1; length--) begin
      logic [9:0] crd_ready_expected = (length == 2) ? 10'b10_0110_0111 : 10'b11_1011_0111;
      fall = cycle;
      script_credits(fall + length + 3, 1, 1);
      script_credits(fall + length + 4, 1, 1);
      core_reset_pulse(length, fall, rise);
      wait_until(fall + length + 2);
      core_reset_pulse(length, second_fall, rise);
      seen_low = 1'b0;
      at       = rise;
      forever begin
        wait_until(at + 1);
        if (crd_ready_seen[at % 64] === 1'b0) begin
          seen_low = 1'b1;
        end else if (seen_low) begin
          break;
        end
        at++;
        if (at > rise + 20) begin
          fail("d2h_crd_ready did not rise after the second core reset");
        end
      end
      script_credits(cycle, 3, 3);
      script_credits(cycle + 1, 1, 3);
      script_credits(cycle + 2, 0, 1);
      wait_cycles(8);
      for (int i = 0; i < 10; i++) begin
        if (crd_ready_seen[(fall + i) % 64] !== crd_ready_expected[i]) begin
          fail($sformatf("d2h_crd_ready is %b in cycle k+%0d of two overlapping core resets of %0d cycles",
                         crd_ready_seen[(fall + i) % 64], i, length));
        end
      end
      if (second_fall != fall + length + 2 || at != fall + 2 * length + 5) begin
        fail("setup: the second reset did not fall in the first reset's cycle with rst");
      end
      expect_register(CREDITS, 32'h0000_0504, 32'h0000_7f7f);
      for (int i = 0; i < 2; i++) begin
        writes[i] = push_request(2, fresh_line(), make_opcode(WRITE), cycle + 1);
        reads[i]  = push_request(3, fresh_line(), make_opcode(READ), cycle + 1);
      end
      for (int i = 0; i < 2; i++) begin
        wait_done(2, writes[i]);
        wait_done(3, reads[i]);
      end
      check_counters();
    end

    // data credits an engine write needs with no snoop response taken
    for (int reserve = 1; reserve <= 2; reserve++) begin
      write_register(DATA_RESERVE, reserve);
      restart_core(64, reserve + 3);
      expect_register(CREDITS, 32'(((reserve + 1) << 8) | 64), 32'h0000_7f7f);
      write_tag = push_request(6, fresh_line(), make_opcode(WRITE), cycle + 1);
      wait_cycles(60);
      if (grant_cycle[6][write_tag] >= 0) begin
        fail($sformatf("a write was granted on %0d data credits with DATA_RESERVE %0d", reserve + 3, reserve));
      end
      returned = cycle + 1;
      script_credits(returned, 0, 1);
      wait_issued(6, write_tag);
      if (grant_cycle[6][write_tag] > returned + 10) begin
        fail($sformatf("a write waited %0d cycles on %0d data credits with DATA_RESERVE %0d",
                       grant_cycle[6][write_tag] - returned, reserve + 4, reserve));
      end
      wait_done(6, write_tag);
      check_counters();
    end
    write_register(DATA_RESERVE, 2);
    credit_return_on_use = 1'b1;

    // D2H requests presented in the first cycles of a core reset
    // The link layer discards them and their credits, so it gives the full count again after the reset.
    restart_core(64, 64);
    arrive    = cycle + 2;
    read_tag  = push_request(7, fresh_line(), make_opcode(READ), arrive);
    late_read = push_request(8, fresh_line(), make_opcode(READ), arrive + 1);
    wait_until(arrive + 4);
    core_reset_pulse(4, fall, rise);
    wait_until(rise + 4);
    if (grant_cycle[7][read_tag] != fall - 1 || grant_cycle[8][late_read] != fall) begin
      fail("setup: the reads were not granted in cycles k-1 and k");
    end
    for (at = fall + 1; at <= rise + 2; at++) begin
      if (req_valid_seen[at % 64] !== (at <= fall + 2)) begin
        fail($sformatf("d2h_req_valid is %b in cycle k+%0d of a core reset", req_valid_seen[at % 64], at - fall));
      end
    end
    wait_until(rise + 3 + 22 + 6);
    expect_register(CREDITS, 32'd64, 32'h0000_007f);
    check_counters();
    read_tag  = push_request(7, fresh_line(), make_opcode(READ), cycle + 1);
    write_tag = push_request(8, fresh_line(), make_opcode(WRITE), cycle + 1);
    wait_done(7, read_tag);
    wait_done(8, write_tag);

    // engine requests and completions in the first cycles of a core reset
    response_hold = 1'b1;
    read_tag  = push_request(9, fresh_line(), make_opcode(READ), cycle + 1);
    late_read = push_request(10, fresh_line(), make_opcode(READ), cycle + 1);
    wait_issued(9, read_tag);
    wait_issued(10, late_read);
    fall = cycle + 6;
    respond_at(9, read_tag, fall - 2);
    respond_at(10, late_read, fall - 1);
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < 3; i++) begin
        held[e][i] = push_request(e, fresh_line(), make_opcode(READ), fall);
      end
    end
    wait_until(fall);
    core_reset_pulse(4, fall, rise);
    response_hold = 1'b0;
    wait_until(rise + 4);
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < 3; i++) begin
        if (accept_cycle[e][held[e][i]] != fall + i) begin
          fail($sformatf("engine %0d request %0d was not accepted in cycle k+%0d", e, i, i));
        end
      end
    end
    if (done_cycle[9][read_tag] != fall + 2) begin
      fail("a response taken in k-2 did not complete in k+2");
    end
    if (done_cycle[10][late_read] >= 0) begin
      fail("a response taken in k-1 completed during the core reset");
    end
    for (at = fall + 3; at <= rise + 2; at++) begin
      if (cpl_valid_seen[at % 64] !== '0) begin
        fail($sformatf("a completion in cycle k+%0d of a core reset", at - fall));
      end
    end
    wait_cycles(80);
    drain();

    // a tracked id again after two core resets
    // The epoch bit is back at its old value, so only the link layer's discard keeps the ids apart.
    restart_core(64, 64);
    response_hold = 1'b1;
    lead = push_request(11, fresh_line(), make_opcode(READ), cycle + 1);
    wait_issued(11, lead);
    if (!was_tracked[11][lead] || used_entry[11][lead] != 0) begin
      fail("setup: the read did not allocate entry 0 of the empty window");
    end
    first_id = pending_id(11, lead);
    restart_core(64, 64);
    restart_core(64, 64);
    read_tag = push_request(12, fresh_line(), make_opcode(READ), cycle + 1);
    wait_issued(12, read_tag);
    if (pending_id(12, read_tag) !== first_id) begin
      fail($sformatf("after two core resets entry 0 issued as %0h, before them as %0h", pending_id(12, read_tag),
                     first_id));
    end
    if (host_pending.size() != 1) begin
      fail("setup: the link layer kept a request from before the core resets");
    end
    drain();

    // snoop taken in the cycle of the allocating grant, and a read of the line from another engine
    // The last round takes the snoop one cycle earlier, and the read then merges.
    restart_core(64, 64);
    response_hold = 1'b1;
    for (int round = 0; round < 4; round++) begin
      int  gap       = (round == 3) ? 2 : round + 1;
      bit  may_merge = (round == 3);
      line   = fresh_line();
      arrive = cycle + 2;
      lead   = push_request(1, line, make_opcode(READ), arrive);
      second = push_request(0, line, make_opcode(READ), arrive + gap);
      snoop.at   = arrive + 3 - longint'(may_merge);
      snoop.line = line;
      snoop_script.push_back(snoop);
      wait_issued(1, lead);
      wait_issued(0, second);
      if (grant_cycle[1][lead] != arrive + 3 || grant_cycle[0][second] != arrive + 3 + gap || !was_tracked[1][lead]) begin
        fail("setup: the reads were not granted as planned");
      end
      if (was_merged[0][second] != may_merge) begin
        fail($sformatf("snoop %0d cycles before a read's allocation, read of the line %0d cycles after: merge %0b",
                       longint'(may_merge), gap, was_merged[0][second]));
      end
      if (!may_merge && was_tracked[0][second]) begin
        fail("a read of a snooped line allocated a second entry");
      end
      if (!may_merge) begin
        respond_at(0, second, cycle + 2);
      end
      respond_at(1, lead, cycle + 4);
      wait_done(1, lead);
      wait_done(0, second);
    end

    // second read of one engine two and three cycles after its allocating read
    for (int gap = 2; gap <= 3; gap++) begin
      line   = fresh_line();
      arrive = cycle + 2;
      lead   = push_request(0, line, make_opcode(READ), arrive);
      second = push_request(0, line, make_opcode(READ), arrive + gap);
      wait_issued(0, lead);
      wait_issued(0, second);
      if (grant_cycle[0][lead] != arrive + 3 || grant_cycle[0][second] != arrive + 3 + gap || !was_tracked[0][lead]) begin
        fail("setup: the reads were not granted as planned");
      end
      if (was_merged[0][second] || was_tracked[0][second]) begin
        fail($sformatf("a read granted %0d cycles after its engine's allocating read must issue untracked", gap));
      end
      respond_at(0, second, cycle + 2);
      respond_at(0, lead, cycle + 5);
      wait_done(0, lead);
      wait_done(0, second);
    end

    // write of the line one to four cycles after its allocating read, and a read of another engine right behind
    // The last round puts a read in place of the write, and the other engine's read then merges.
    for (int round = 0; round < 5; round++) begin
      int delay   = (round == 4) ? 0 : round;
      bit as_read = (round == 4);
      line      = fresh_line();
      arrive    = cycle + 2;
      lead      = push_request(0, line, make_opcode(READ), arrive);
      write_tag = push_request(0, line, make_opcode(as_read ? READ : WRITE), arrive + 1 + delay);
      late_read = push_request(1, line, make_opcode(READ), arrive + 2 + delay);
      wait_issued(0, lead);
      wait_issued(0, write_tag);
      wait_issued(1, late_read);
      if (grant_cycle[0][lead] != arrive + 3 || grant_cycle[0][write_tag] != arrive + 4 + delay
          || grant_cycle[1][late_read] != arrive + 5 + delay || !was_tracked[0][lead]) begin
        fail("setup: the requests were not granted as planned");
      end
      if (as_read) begin
        if (was_merged[0][write_tag] || was_tracked[0][write_tag]) begin
          fail("a read granted right after its engine's allocating read must issue untracked");
        end
        if (!was_merged[1][late_read]) begin
          fail("a read two cycles after an allocating read of its line did not merge");
        end
      end else if (was_merged[1][late_read] || was_tracked[1][late_read]) begin
        fail($sformatf("a read granted right after a write %0d cycles after the allocating read did not issue untracked",
                       delay + 1));
      end
      release_responses();
      wait_done(0, lead);
      wait_done(0, write_tag);
      wait_done(1, late_read);
      response_hold = 1'b1;
    end

    drain();
    check_counters();
    pass_test();
  endtask

  // START
  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    if (random_state == 0) random_state = 1;
    repeat (8) void'(random_word());

    for (int e = 0; e < ENGINES; e++) begin
      traffic_on[e]        = 1'b0;
      engine_rate[e]       = 100;
      presenting[e]        = 1'b0;
      next_tag[e]          = 0;
      engine_last_grant[e] = -1;
      engine_max_gap[e]    = 0;
      engine_grants[e]     = 0;
      accepted_count[e]    = 0;
      granted_count[e]     = 0;
      for (int i = 0; i < 3; i++) begin
        accepted_history[e][i] = 0;
      end
      for (int t = 0; t < TAGS; t++) begin
        tag_state[e][t]    = TAG_FREE;
        tag_status[e][t]   = '0;
        accept_cycle[e][t] = -1;
        grant_cycle[e][t]  = -1;
        issue_cycle[e][t]  = -1;
        done_cycle[e][t]   = -1;
        was_merged[e][t]   = 1'b0;
        was_tracked[e][t]  = 1'b0;
        used_entry[e][t]   = -1;
      end
    end
    for (int k = 0; k < ENTRIES; k++) begin
      entry_used[k]       = 1'b0;
      entry_generation[k] = -1;
      entry_line[k]       = '0;
      entry_issue[k]      = -1;
      entry_response[k]   = -1;
      entry_block_from[k] = NEVER;
      entry_attached[k]   = '0;
      entry_status[k]     = '0;
      for (int e = 0; e < ENGINES; e++) begin
        entry_tag[k][e] = 0;
      end
    end
    for (int i = 0; i < 64; i++) begin
      pool_line[i] = {2'b01, 12'(i), 32'(random_word())};
    end
    response_current = '{default: 0};

    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "random":      test_random();
      "core_reset":  test_core_reset();
      "axil_reset":  test_axil_reset();
      "credits":     test_credits();
      "merge":       test_merge();
      "snoop":       test_snoop();
      "registers":   test_registers();
      "counterexamples": test_counterexamples();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
