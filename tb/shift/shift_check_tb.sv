// Scan shift in mid-traffic, then both resets and traffic against the reference model.
module shift_check_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int  ENGINES      = 16;
  localparam int  ENTRIES      = 32;
  localparam int  WINDOW_DEPTH = 19;
  localparam time CORE_LOW     = 556;             // 1.111 ns
  localparam time CORE_HIGH    = 555;
  localparam time SHIFT_HALF   = 5000;            // 100 MHz
  localparam int  MAX_FAILURES = 20;
  localparam int  REQ_CREDITS  = 16;
  localparam int  DATA_CREDITS = 10;
  localparam int  STALL_LIMIT  = 300;
  localparam longint NEVER     = 64'h3fff_ffff_ffff_ffff;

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

  // OUTCOMES AND RESET ORDERS
  localparam int TRACKED   = 0;
  localparam int UNTRACKED = 1;
  localparam int MERGED    = 2;

  localparam int CORE_FIRST = 0;
  localparam int AXIL_FIRST = 1;
  localparam int TOGETHER   = 2;
  localparam int OVERLAP    = 3;

  typedef struct {
    logic [45:0] line;
    logic [7:0]  opcode;
    logic [9:0]  tag;
    int          outcome;
    bit          hold;                            // tracked response held until another engine merges
  } request_t;

  typedef struct {
    logic [15:0] id;
    logic [1:0]  status;
    longint      due;
    int          entry;
  } response_t;

  typedef struct {
    longint due;
    int     req;
    int     data;
  } credit_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] value;                           // data of a write, expected data of a read
    logic [31:0] mask;
    bit          learn_epoch;
  } access_t;

  // CLOCKS
  // Shift runs both clocks at 100 MHz and in phase. The mode changes 1 ps after a falling edge of
  // clk_core, once the negedge process has asked for it, so every clock phase has one length.
  logic clk_core      = 1'b0;
  logic clk_axil      = 1'b0;
  bit   shift_clocks  = 1'b0;
  bit   shift_request = 1'b0;

  initial begin
    forever begin
      #(shift_clocks ? SHIFT_HALF - 1 : CORE_LOW - 1);
      clk_core = 1'b1;
      clk_axil = shift_clocks ? 1'b1 : !clk_axil;
      #(shift_clocks ? SHIFT_HALF : CORE_HIGH);
      clk_core = 1'b0;
      if (shift_clocks) begin
        clk_axil = 1'b0;
      end
      #1;
      shift_clocks = shift_request;
      if (shift_clocks) begin
        clk_axil = 1'b0;
      end
    end
  end

  // INPUTS
  // Every input changes at a falling edge of clk_core.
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
  logic          scan_en            = 1'b0;
  logic [7:0]    scan_in            = '0;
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
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // The model has no scan. It runs through the shift with idle inputs, and both resets bring it
  // back to the state that the design must reach.
  langur_d2h_model #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) model (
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

  // Task power_up_epoch, written by the check for the design under test
  `include "shift_check_design.svh"

  // BENCH STATE
  longint      cycle = 0;
  int          failures = 0;
  int          shifts_planned = 12;
  int          shifts_done = 0;
  int          completed_total = 0;
  int          reads_total = 0;
  int          writes_total = 0;
  longint      max_cycles;
  int unsigned random_state;

  // domains
  bit          core_scrambled = 1'b1;              // power-up counts as scrambled until its reset
  bit          axil_scrambled = 1'b1;
  bit          core_reset_seen = 1'b0;
  bit          axil_reset_seen = 1'b0;
  int          core_reset_length = 0;             // core cycles in reset
  int          axil_reset_length = 0;             // core cycles of the AXI4-Lite domain in reset
  int          scrambled_cycles = 0;              // core cycles from the shift to the core reset
  int          controls_differ = 0;               // those in which a valid or ready differed from the model
  int          data_differ = 0;                   // those in which a data output differed
  bit          core_first_cycle = 1'b0;
  bit          axil_first_cycle = 1'b0;
  bit          axil_first_pending = 1'b0;
  bit          core_pin_request = 1'b0;
  bit          axil_pin_request = 1'b0;
  bit          epoch_known = 1'b0;
  logic        epoch_value = 1'b0;
  bit          power_up = 1'b1;

  // shift
  int          shift_left = 0;

  // engines
  request_t    to_send [ENGINES][$];
  request_t    pending [ENGINES][$];
  logic [9:0]  next_tag [ENGINES];
  int          outstanding = 0;
  longint      last_progress = 0;

  // window entries as the bench sees them
  bit          entry_open [ENTRIES];
  bit          entry_answered [ENTRIES];
  bit          entry_hold [ENTRIES];
  logic [45:0] entry_line [ENTRIES];
  logic [15:0] entry_attached [ENTRIES];
  logic [9:0]  entry_tag [ENTRIES][ENGINES];

  // host and link layer
  response_t   host [$];
  credit_t     credit_due [$];
  int          credit_req_owed = 0;
  int          credit_data_owed = 0;
  bit          host_answers = 1'b1;
  logic [15:0] cpl_mask [8];
  logic [9:0]  cpl_tag [8][ENGINES];
  logic [1:0]  cpl_status [8][ENGINES];

  // counts since the last core reset
  int          grants_seen = 0;
  int          merges_seen = 0;

  // registers
  access_t     accesses [$];
  access_t     access_current;
  bit          access_waiting = 1'b0;
  bit          aw_done = 1'b0;
  bit          w_done = 1'b0;
  int          wait_edges = 0;

  // lines
  int unsigned line_count = 0;
  logic [45:0] held_lines [$];

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [45:0] fresh_line();
    line_count++;
    return {14'(random_word()), 32'(line_count)};
  endfunction

  // FAILURES
  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_FAILURES) begin
      $display("shift check: FAIL in cycle %0d: %s", cycle, message);
    end
  endfunction

  // Notes carry the time of the falling edge in the middle of the cycle, which places the
  // simulator's own messages among them.
  function automatic void note(string message);
    $display("shift check: cycle %0d at %0t ps: %s", cycle, $time, message);
  endfunction

  function automatic void summary();
    string counts = $sformatf("%0d requests completed, %0d register reads and %0d writes", completed_total,
                              reads_total, writes_total);
    $display("shift check: %s after %0d of %0d shifts, %s, %0d failures", failures == 0 ? "pass" : "FAIL",
             shifts_done, shifts_planned, counts, failures);
  endfunction

  function automatic void check_equal(string name, logic [159:0] design_value, logic [159:0] model_value);
    if (design_value !== model_value) begin
      fail($sformatf("%s differs from the reference model: design %0h, model %0h", name, design_value, model_value));
    end
  endfunction

  function automatic void check_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("control output %s is unknown (%b)", name, value));
    end
  endfunction

  // OUTPUT COMPARISON
  function automatic void compare_core_controls();
    check_known("eng_req_ready", eng_req_ready);
    check_known("eng_cpl_valid", eng_cpl_valid);
    check_known("d2h_req_valid", 16'(d2h_req_valid));
    check_known("d2h_crd_ready", 16'(d2h_crd_ready));
    check_known("d2h_snp_data_ready", 16'(d2h_snp_data_ready));
    check_known("h2d_snp_ready", 16'(h2d_snp_ready));
    check_known("h2d_rsp_ready", 16'(h2d_rsp_ready));
    check_known("trace_valid", 16'(trace_valid));
    check_equal("eng_req_ready", eng_req_ready, model_eng_req_ready);
    check_equal("eng_cpl_valid", eng_cpl_valid, model_eng_cpl_valid);
    check_equal("d2h_req_valid", d2h_req_valid, model_d2h_req_valid);
    check_equal("d2h_crd_ready", d2h_crd_ready, model_d2h_crd_ready);
    check_equal("d2h_snp_data_ready", d2h_snp_data_ready, model_d2h_snp_data_ready);
    check_equal("h2d_snp_ready", h2d_snp_ready, model_h2d_snp_ready);
    check_equal("h2d_rsp_ready", h2d_rsp_ready, model_h2d_rsp_ready);
    check_equal("trace_valid", trace_valid, model_trace_valid);
  endfunction

  function automatic void compare_core_data();
    check_equal("eng_cpl_tag", eng_cpl_tag, model_eng_cpl_tag);
    check_equal("eng_cpl_status", eng_cpl_status, model_eng_cpl_status);
    check_equal("d2h_req_addr", d2h_req_addr, model_d2h_req_addr);
    check_equal("d2h_req_opcode", d2h_req_opcode, model_d2h_req_opcode);
    if (epoch_known) begin
      check_equal("d2h_req_id", d2h_req_id, model_d2h_req_id);
    end else begin
      check_equal("d2h_req_id[14:0]", d2h_req_id[14:0], model_d2h_req_id[14:0]);
    end
    check_equal("trace_engine", trace_engine, model_trace_engine);
    check_equal("trace_merge", trace_merge, model_trace_merge);
  endfunction

  function automatic void compare_axil_controls();
    check_known("axil_awready", 16'(axil_awready));
    check_known("axil_wready", 16'(axil_wready));
    check_known("axil_bvalid", 16'(axil_bvalid));
    check_known("axil_arready", 16'(axil_arready));
    check_known("axil_rvalid", 16'(axil_rvalid));
    check_equal("axil_awready", axil_awready, model_axil_awready);
    check_equal("axil_wready", axil_wready, model_axil_wready);
    check_equal("axil_bvalid", axil_bvalid, model_axil_bvalid);
    check_equal("axil_arready", axil_arready, model_axil_arready);
    check_equal("axil_rvalid", axil_rvalid, model_axil_rvalid);
  endfunction

  function automatic void compare_axil_data();
    logic [31:0] mask = epoch_known ? 32'hffff_ffff : 32'hfffe_ffff;
    check_equal("axil_bresp", axil_bresp, model_axil_bresp);
    check_equal("axil_rdata", axil_rdata & mask, model_axil_rdata & mask);
    check_equal("axil_rresp", axil_rresp, model_axil_rresp);
  endfunction

  function automatic bit controls_differ_now();
    return {eng_req_ready, eng_cpl_valid, d2h_req_valid, d2h_crd_ready, d2h_snp_data_ready, h2d_snp_ready,
            h2d_rsp_ready, trace_valid}
       !== {model_eng_req_ready, model_eng_cpl_valid, model_d2h_req_valid, model_d2h_crd_ready,
            model_d2h_snp_data_ready, model_h2d_snp_ready, model_h2d_rsp_ready, model_trace_valid};
  endfunction

  function automatic bit data_differ_now();
    return {eng_cpl_tag, eng_cpl_status, d2h_req_addr, d2h_req_opcode, d2h_req_id[14:0], trace_engine, trace_merge}
       !== {model_eng_cpl_tag, model_eng_cpl_status, model_d2h_req_addr, model_d2h_req_opcode, model_d2h_req_id[14:0],
            model_trace_engine, model_trace_merge};
  endfunction

  // DOMAIN STATE
  // A domain scrambled by a shift is judged again from its first cycle in reset (k+3), where only
  // its valid and ready outputs are compared, and fully from its first cycle out of reset (m+3).
  // The model's synchronizers follow the same pins, so its reset flags give those cycles.
  function automatic void observe_domains();
    core_first_cycle = 1'b0;
    axil_first_cycle = 1'b0;
    if (cycle < 4) begin
      return;
    end
    if (core_scrambled && !core_reset_seen && !model.core_rst) begin
      scrambled_cycles++;
      controls_differ += controls_differ_now();
      data_differ     += data_differ_now();
    end
    if (model.core_rst) begin
      if (core_scrambled && !core_reset_seen && !power_up) begin
        note($sformatf("core in reset, %0d of %0d cycles since the shift showed other valids or readies than the %s",
                       controls_differ, scrambled_cycles, $sformatf("model, %0d other data", data_differ)));
      end
      core_reset_length = core_reset_seen ? core_reset_length + 1 : 1;
      core_reset_seen   = core_scrambled;
      compare_core_controls();
    end else if (core_scrambled && core_reset_seen) begin
      core_scrambled   = 1'b0;
      core_reset_seen  = 1'b0;
      core_first_cycle = 1'b1;
      grants_seen      = 0;
      merges_seen      = 0;
      note($sformatf("core out of reset after %0d cycles in reset", core_reset_length));
    end
    if (!core_scrambled && !model.core_rst) begin
      compare_core_controls();
      compare_core_data();
    end

    if (cycle < 8) begin
      return;
    end
    if (model.axil_rst) begin
      axil_reset_length = axil_reset_seen ? axil_reset_length + 1 : 1;
      axil_reset_seen   = axil_scrambled;
      compare_axil_controls();
    end else if (axil_scrambled && axil_reset_seen) begin
      axil_scrambled   = 1'b0;
      axil_reset_seen  = 1'b0;
      axil_first_cycle = 1'b1;
      note($sformatf("AXI4-Lite out of reset after %0d of its cycles in reset", axil_reset_length / 2));
    end
    if (!axil_scrambled && !model.axil_rst) begin
      compare_axil_controls();
      compare_axil_data();
    end
  endfunction

  function automatic bit core_running();
    return !core_scrambled && !model.core_rst;
  endfunction

  function automatic bit axil_running();
    return !axil_scrambled && !model.axil_rst;
  endfunction

  // GRANTS AND D2H REQUESTS
  // A grant shows on the trace port two cycles after it, together with its D2H request.
  function automatic void observe_grants();
    int       engine;
    int       entry;
    request_t request;
    response_t response;
    logic [15:0] id = d2h_req_id;

    if (trace_valid !== 1'b1) begin
      if (d2h_req_valid === 1'b1) begin
        fail($sformatf("D2H request %0h for line %0h without a grant on the trace port", id, d2h_req_addr));
      end
      return;
    end
    last_progress = cycle;
    grants_seen++;
    engine = int'(trace_engine);
    if (pending[engine].size() == 0) begin
      fail($sformatf("grant of engine %0d, which has no request pending", engine));
      return;
    end
    request = pending[engine].pop_front();

    if (trace_merge) begin
      merges_seen++;
      if (d2h_req_valid !== 1'b0) begin
        fail($sformatf("merge of engine %0d tag %0d came with a D2H request", engine, request.tag));
      end
      if (request.outcome != MERGED) begin
        fail($sformatf("engine %0d tag %0d (line %0h) merged, but the specification has it issue", engine,
                       request.tag, request.line));
      end
      entry = -1;
      for (int k = 0; k < ENTRIES; k++) begin
        if (entry_open[k] && !entry_answered[k] && entry_line[k] == request.line) begin
          entry = k;
        end
      end
      if (entry < 0) begin
        fail($sformatf("engine %0d tag %0d merged, but no entry holds line %0h", engine, request.tag, request.line));
        outstanding--;
        return;
      end
      if (entry_attached[entry][engine]) begin
        fail($sformatf("engine %0d attached twice to entry %0d", engine, entry));
      end
      entry_attached[entry][engine] = 1'b1;
      entry_tag[entry][engine]      = request.tag;
      if (entry_hold[entry]) begin
        entry_hold[entry] = 1'b0;
        foreach (host[i]) begin
          if (host[i].entry == entry) begin
            host[i].due = cycle + random_range(1, 6);
          end
        end
      end
      return;
    end

    if (d2h_req_valid !== 1'b1) begin
      fail($sformatf("grant of engine %0d tag %0d without a D2H request", engine, request.tag));
      outstanding--;
      return;
    end
    if (d2h_req_addr !== request.line || d2h_req_opcode !== request.opcode) begin
      fail($sformatf("D2H request of engine %0d carries line %0h opcode %0h, the request was line %0h opcode %0h",
                     engine, d2h_req_addr, d2h_req_opcode, request.line, request.opcode));
    end
    if (epoch_known && id[15] !== epoch_value) begin
      fail($sformatf("d2h_req_id %0h carries epoch %b, CREDITS showed %b", id, id[15], epoch_value));
    end
    credit_due.push_back('{cycle + random_range(2, 8), 1, (request.opcode[7:6] == 2'b10) ? 1 : 0});

    response.id     = id;
    response.status = 2'(random_word());
    response.due    = host_answers ? cycle + random_range(1, 10) : NEVER;
    response.entry  = -1;
    if (id[14] === 1'b0) begin
      entry = int'(id[4:0]);
      if (request.outcome != TRACKED) begin
        fail($sformatf("engine %0d tag %0d (opcode %0h) issued tracked as entry %0d, the specification has it %s",
                       engine, request.tag, request.opcode, entry, request.outcome == MERGED ? "merge" : "untracked"));
      end
      if (id[13:5] !== 9'd0 || entry >= WINDOW_DEPTH) begin
        fail($sformatf("tracked id %0h is malformed", id));
      end
      if (entry_open[entry]) begin
        fail($sformatf("entry %0d was allocated again while it still held line %0h", entry, entry_line[entry]));
      end
      for (int k = 0; k < ENTRIES; k++) begin
        if (entry_open[k] && !entry_answered[k] && entry_line[k] == request.line) begin
          fail($sformatf("line %0h allocated entry %0d while entry %0d holds it", request.line, entry, k));
        end
      end
      entry_open[entry]     = 1'b1;
      entry_answered[entry] = 1'b0;
      entry_hold[entry]     = request.hold;
      entry_line[entry]     = request.line;
      entry_attached[entry] = '0;
      entry_attached[entry][engine] = 1'b1;
      entry_tag[entry][engine]      = request.tag;
      response.entry = entry;
      if (request.hold) begin
        response.due = NEVER;
      end
    end else begin
      if (request.outcome != UNTRACKED) begin
        fail($sformatf("engine %0d tag %0d (line %0h) issued untracked, the specification has it %s", engine,
                       request.tag, request.line, request.outcome == MERGED ? "merge" : "allocate an entry"));
      end
      if (id[13:10] !== 4'(engine) || id[9:0] !== request.tag) begin
        fail($sformatf("untracked id %0h does not name engine %0d tag %0d", id, engine, request.tag));
      end
    end
    host.push_back(response);
  endfunction

  // COMPLETIONS
  function automatic void observe_completions();
    int slot = int'(cycle % 8);
    if (eng_cpl_valid !== cpl_mask[slot]) begin
      fail($sformatf("eng_cpl_valid is %b, the responses give %b", eng_cpl_valid, cpl_mask[slot]));
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (cpl_mask[slot][e] && eng_cpl_valid[e] === 1'b1) begin
        if (eng_cpl_tag[10*e +: 10] !== cpl_tag[slot][e] || eng_cpl_status[2*e +: 2] !== cpl_status[slot][e]) begin
          fail($sformatf("engine %0d completed tag %0d status %0d, expected tag %0d status %0d", e,
                         eng_cpl_tag[10*e +: 10], eng_cpl_status[2*e +: 2], cpl_tag[slot][e], cpl_status[slot][e]));
        end
        completed_total++;
        outstanding--;
        last_progress = cycle;
      end
    end
    cpl_mask[slot] = '0;
  endfunction

  // HOST RESPONSES
  // A response handshaken in r completes in r+4.
  function automatic void drive_response();
    int        pick = -1;
    int        slot = int'((cycle + 4) % 8);
    response_t response;

    h2d_rsp_valid = 1'b0;
    if (!core_running() || h2d_rsp_ready !== 1'b1) begin
      return;
    end
    foreach (host[i]) begin
      if (host[i].due <= cycle && (pick < 0 || host[i].due < host[pick].due)) begin
        pick = i;
      end
    end
    if (pick < 0) begin
      return;
    end
    response = host[pick];
    host.delete(pick);
    h2d_rsp_valid  = 1'b1;
    h2d_rsp_id     = response.id;
    h2d_rsp_status = response.status;
    last_progress  = cycle;
    if (response.entry >= 0) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (entry_attached[response.entry][e]) begin
          cpl_mask[slot][e]   = 1'b1;
          cpl_tag[slot][e]    = entry_tag[response.entry][e];
          cpl_status[slot][e] = response.status;
        end
      end
      entry_answered[response.entry] = 1'b1;
      entry_open[response.entry]     = 1'b0;
    end else begin
      cpl_mask[slot][response.id[13:10]]   = 1'b1;
      cpl_tag[slot][response.id[13:10]]    = response.id[9:0];
      cpl_status[slot][response.id[13:10]] = response.status;
    end
  endfunction

  // CREDIT RETURNS
  // The link layer returns a credit some cycles after each D2H request, three at most per cycle and
  // only while d2h_crd_ready is 1.
  function automatic void drive_credits();
    int req;
    int data;
    for (int i = credit_due.size() - 1; i >= 0; i--) begin
      if (credit_due[i].due <= cycle) begin
        credit_req_owed  += credit_due[i].req;
        credit_data_owed += credit_due[i].data;
        credit_due.delete(i);
      end
    end
    d2h_crd_req_rtn  = '0;
    d2h_crd_data_rtn = '0;
    if (!core_running() || d2h_crd_ready !== 1'b1) begin
      return;
    end
    req  = (credit_req_owed > 3) ? 3 : credit_req_owed;
    data = (credit_data_owed > 3) ? 3 : credit_data_owed;
    d2h_crd_req_rtn  = 2'(req);
    d2h_crd_data_rtn = 2'(data);
    credit_req_owed  -= req;
    credit_data_owed -= data;
  endfunction

  // ENGINES
  // The first cycle out of a core reset must take a request from every engine that offers one.
  function automatic void drive_engines();
    request_t request;
    for (int e = 0; e < ENGINES; e++) begin
      eng_req_valid[e] = 1'b0;
      if (core_running() && to_send[e].size() > 0) begin
        request = to_send[e][0];
        eng_req_valid[e]         = 1'b1;
        eng_req_data[64*e +: 64] = {request.line, request.opcode, request.tag};
        if (eng_req_ready[e] === 1'b1) begin
          void'(to_send[e].pop_front());
          pending[e].push_back(request);
          outstanding++;
          last_progress = cycle;
        end else if (core_first_cycle) begin
          fail($sformatf("eng_req_ready[%0d] is 0 in the first cycle out of the core reset", e));
        end
      end
    end
  endfunction

  // REGISTER ACCESSES
  // AXI4-Lite inputs change only before a clk_axil edge, and one access runs at a time. rready and
  // bready are held at 1 while the domain runs, so a response is judged at the edge where its valid
  // is first seen.
  function automatic void drive_axil();
    logic [31:0] value;
    if (shift_clocks || clk_axil !== 1'b0) begin
      return;
    end
    axil_arvalid = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_rready  = axil_running();
    axil_bready  = axil_running();
    if (!axil_running()) begin
      return;
    end

    // Response
    if (access_waiting && access_current.write && aw_done && w_done) begin
      if (axil_bvalid === 1'b1) begin
        access_waiting = 1'b0;
        writes_total++;
        if (axil_bresp !== 2'b00) begin
          fail($sformatf("write of %03h answered %b", access_current.addr, axil_bresp));
        end
      end else if (++wait_edges > 16) begin
        fail($sformatf("write of %03h got no response within 16 AXI cycles", access_current.addr));
        access_waiting = 1'b0;
      end
      return;
    end
    if (access_waiting && !access_current.write) begin
      if (axil_rvalid === 1'b1) begin
        value = axil_rdata;
        access_waiting = 1'b0;
        reads_total++;
        if (axil_rresp !== 2'b00) begin
          fail($sformatf("read of %03h answered %b", access_current.addr, axil_rresp));
        end
        if (access_current.learn_epoch) begin
          if ($isunknown(value[16])) begin
            if (!power_up) begin
              fail("CREDITS shows an unknown epoch after the reset");
            end
          end else begin
            epoch_value      = value[16];
            epoch_known      = 1'b1;
            epoch_init_valid = 1'b1;
            epoch_init       = value[16];
          end
        end
        if ((value & access_current.mask) !== (access_current.value & access_current.mask)) begin
          fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", access_current.addr, value,
                         access_current.value, access_current.mask));
        end
      end else if (++wait_edges > 16) begin
        fail($sformatf("read of %03h got no data within 16 AXI cycles", access_current.addr));
        access_waiting = 1'b0;
      end
      return;
    end

    // Request
    if (!access_waiting && accesses.size() > 0) begin
      access_current = accesses.pop_front();
      access_waiting = 1'b1;
      aw_done        = 1'b0;
      w_done         = 1'b0;
      wait_edges     = 0;
      if (!access_current.write) begin
        axil_arvalid = 1'b1;
        axil_araddr  = access_current.addr;
        if (axil_arready !== 1'b1) begin
          if (axil_first_pending) begin
            fail("axil_arready is 0 in the first AXI4-Lite cycle out of reset");
          end
          accesses.push_front(access_current);
          access_waiting = 1'b0;
        end
        axil_first_pending = 1'b0;
        return;
      end
    end
    if (access_waiting && access_current.write) begin
      axil_awvalid = !aw_done;
      axil_awaddr  = access_current.addr;
      axil_wvalid  = !w_done;
      axil_wdata   = access_current.value;
      axil_wstrb   = 4'hf;
      aw_done     |= axil_awready === 1'b1;
      w_done      |= axil_wready === 1'b1;
    end
  endfunction

  // SCAN SHIFT
  // Every functional input is idle from the first shift edge on. The bench forgets its requests,
  // entries, responses and credits there, as engines and link layer do at a core reset.
  function automatic void drive_scan();
    if (shift_left > 0) begin
      if (!scan_en) begin
        note($sformatf("scan_en 1 for %0d edges, %0d entries held", shift_left, open_entries()));
        scan_en        = 1'b1;
        shift_request  = 1'b1;
        axil_rready    = 1'b0;
        axil_bready    = 1'b0;
        core_scrambled = 1'b1;
        axil_scrambled = 1'b1;
        scrambled_cycles = 0;
        controls_differ  = 0;
        data_differ      = 0;
        epoch_known    = 1'b0;
        forget_traffic();
      end
      scan_in = 8'(random_word());
      shift_left--;
    end else if (scan_en) begin
      scan_en       = 1'b0;
      scan_in       = '0;
      shift_request = 1'b0;
      shifts_done++;
      note("scan_en 0");
    end
  endfunction

  function automatic int open_entries();
    int count = 0;
    for (int k = 0; k < ENTRIES; k++) begin
      count += entry_open[k];
    end
    return count;
  endfunction

  function automatic void forget_traffic();
    for (int e = 0; e < ENGINES; e++) begin
      to_send[e].delete();
      pending[e].delete();
    end
    for (int k = 0; k < ENTRIES; k++) begin
      entry_open[k] = 1'b0;
      entry_hold[k] = 1'b0;
    end
    for (int s = 0; s < 8; s++) begin
      cpl_mask[s] = '0;
    end
    host.delete();
    credit_due.delete();
    credit_req_owed  = 0;
    credit_data_owed = 0;
    outstanding      = 0;
    accesses.delete();
    access_waiting   = 1'b0;
  endfunction

  // RESET PINS
  function automatic void drive_resets();
    if (rst_core_n !== core_pin_request) begin
      note($sformatf("rst_core_n %0d", core_pin_request));
    end
    if (rst_axil_n !== axil_pin_request) begin
      note($sformatf("rst_axil_n %0d", axil_pin_request));
    end
    rst_core_n = core_pin_request;
    rst_axil_n = axil_pin_request;
  endfunction

  // ONE CORE CYCLE, AT ITS FALLING EDGE
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_core) begin
    observe_domains();
    if (core_running()) begin
      observe_grants();
      observe_completions();
    end

    // The model takes the epoch at the edge after CREDITS showed it, and drive_scan goes first so
    // that no other input moves at the first shift edge.
    epoch_init_valid = 1'b0;
    drive_scan();
    drive_resets();
    drive_engines();
    drive_response();
    drive_credits();
    drive_axil();

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", max_cycles));
      summary();
      $finish;
    end
    if (failures >= MAX_FAILURES) begin
      summary();
      $finish;
    end
  end

  // SEQUENCE HELPERS
  // The sequence runs at rising edges and only touches bench state, which the falling-edge process
  // applies.
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic send(int engine, logic [45:0] line, logic [7:0] opcode, int outcome, bit hold = 1'b0);
    request_t request;
    request.line    = line;
    request.opcode  = opcode;
    request.tag     = next_tag[engine];
    request.outcome = outcome;
    request.hold    = hold;
    next_tag[engine]++;
    to_send[engine].push_back(request);
  endtask

  task automatic read_register(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff,
                               bit learn_epoch = 1'b0);
    accesses.push_back('{1'b0, addr, value, mask, learn_epoch});
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] value);
    accesses.push_back('{1'b1, addr, value, 32'h0, 1'b0});
  endtask

  task automatic wait_accesses();
    longint start = cycle;
    while (accesses.size() > 0 || access_waiting) begin
      @(posedge clk_core);
      if (cycle - start > 1000) begin
        fail("register accesses did not finish");
        accesses.delete();
        access_waiting = 1'b0;
      end
    end
  endtask

  task automatic wait_running();
    longint start = cycle;
    while (core_scrambled || axil_scrambled || !core_running() || !axil_running()) begin
      @(posedge clk_core);
      if (cycle - start > 1000) begin
        fail("the domains did not leave reset");
        break;
      end
    end
  endtask

  // Every accepted request must complete and every credit come back, with progress at least every
  // STALL_LIMIT cycles.
  task automatic drain();
    bit busy = 1'b1;
    last_progress = cycle;
    while (busy) begin
      @(posedge clk_core);
      busy = outstanding > 0 || host.size() > 0 || credit_due.size() > 0 || credit_req_owed > 0
             || credit_data_owed > 0;
      for (int e = 0; e < ENGINES; e++) begin
        busy |= to_send[e].size() > 0;
      end
      if (busy && cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("hang: %0d accepted requests without a completion after %0d quiet cycles", outstanding,
                       STALL_LIMIT));
        break;
      end
    end
    wait_cycles(8);
  endtask

  function automatic int other_engine(int engine);
    return (engine + random_range(1, ENGINES - 1)) % ENGINES;
  endfunction

  // AFTER A RESET
  // Reset values first, with the epoch taken from CREDITS, then the link layer's credits. Only the
  // power-up may leave the epoch unknown, in a netlist, because the first shift fills its flop.
  task automatic start_after_reset();
    read_register(WEIGHT_LO, 32'h0);
    read_register(WEIGHT_HI, 32'h0);
    read_register(DATA_RESERVE, 32'd2);
    read_register(STARVE_LIMIT, 32'd255);
    read_register(STATUS, 32'h0);
    read_register(DROP_COUNT, 32'h0);
    read_register(MERGE_COUNT, 32'h0);
    read_register(GRANT_COUNT, 32'h0);
    read_register(CREDITS, 32'h0, 32'hfffe_ffff, 1'b1);
    wait_accesses();
    credit_req_owed  += REQ_CREDITS;
    credit_data_owed += DATA_CREDITS;
    wait_cycles(12);
  endtask

  // Reads of the lines that the window held before the shift, fresh reads, writes, other classes and
  // one merge, from several engines at once.
  task automatic traffic();
    int       engine;
    int       first;
    int       second;
    int       entry;
    longint   start;
    logic [45:0] line;

    foreach (held_lines[i]) begin
      send(random_range(0, ENGINES - 1), held_lines[i], 8'(random_range(0, 63)), TRACKED);
    end
    held_lines.delete();
    for (int i = 0; i < 10; i++) begin
      engine = random_range(0, ENGINES - 1);
      case (random_range(0, 9))
        0, 1, 2, 3, 4: send(engine, fresh_line(), 8'(random_range(0, 63)), TRACKED);
        5, 6, 7:       send(engine, fresh_line(), 8'h80 | 8'(random_range(0, 63)), UNTRACKED);
        default:       send(engine, fresh_line(), (random_word() % 2 ? 8'h40 : 8'hc0) | 8'(random_range(0, 63)),
                            UNTRACKED);
      endcase
    end

    // Merge: the second engine's read is accepted after the first one's grant, and the entry's
    // response waits for the merge.
    first  = random_range(0, ENGINES - 1);
    second = other_engine(first);
    line   = fresh_line();
    send(first, line, 8'(random_range(0, 63)), TRACKED, 1'b1);
    start = cycle;
    entry = -1;
    while (entry < 0 && cycle - start < 400) begin
      @(posedge clk_core);
      for (int k = 0; k < ENTRIES; k++) begin
        if (entry_open[k] && entry_line[k] == line) begin
          entry = k;
        end
      end
    end
    if (entry < 0) begin
      fail($sformatf("the read of line %0h by engine %0d was not issued tracked", line, first));
    end else begin
      wait_cycles(2);
      send(second, line, 8'(random_range(0, 63)), MERGED);
    end
    drain();
  endtask

  task automatic check_counters();
    read_register(GRANT_COUNT, 32'(grants_seen));
    read_register(MERGE_COUNT, 32'(merges_seen));
    read_register(DROP_COUNT, 32'h0);
    read_register(CREDITS, {15'd0, epoch_value, 1'b0, 7'(DATA_CREDITS - 2), 1'b0, 7'(REQ_CREDITS)},
                  epoch_known ? 32'hffff_ffff : 32'hfffe_ffff);
    wait_accesses();
  endtask

  // BEFORE THE SHIFT
  // Reads of distinct lines from distinct engines allocate entries, and the host holds their
  // responses back. Other engines merge into those entries, and a few more are left with requests
  // in every queue stage behind a write, which a DATA_RESERVE of 63 keeps from being granted.
  function automatic int unused_engine(ref bit used [ENGINES]);
    int engine;
    do begin
      engine = random_range(0, ENGINES - 1);
    end while (used[engine]);
    used[engine] = 1'b1;
    return engine;
  endfunction

  task automatic hold_traffic(int count);
    bit     used [ENGINES];
    int     engine;
    int     mergers = random_range(1, 2);
    int     merges_before;
    bit     busy;
    longint start;

    for (int e = 0; e < ENGINES; e++) begin
      used[e] = 1'b0;
    end
    write_register(DATA_RESERVE, 32'd63);
    wait_accesses();

    host_answers = 1'b0;
    for (int i = 0; i < count; i++) begin
      held_lines.push_back(fresh_line());
      send(unused_engine(used), held_lines[i], 8'(random_range(0, 63)), TRACKED);
    end
    start = cycle;
    while (open_entries() < count && cycle - start < 200) begin
      @(posedge clk_core);
    end
    if (open_entries() != count) begin
      fail($sformatf("%0d of %0d held reads allocated an entry", open_entries(), count));
    end

    merges_before = merges_seen;
    for (int i = 0; i < mergers; i++) begin
      send(unused_engine(used), held_lines[random_range(0, count - 1)], 8'(random_range(0, 63)), MERGED);
    end
    for (int i = random_range(1, 3); i > 0; i--) begin
      engine = unused_engine(used);
      send(engine, fresh_line(), 8'h80 | 8'(random_range(0, 63)), UNTRACKED);
      send(engine, held_lines[random_range(0, count - 1)], 8'(random_range(0, 63)), MERGED);
      send(engine, fresh_line(), 8'(random_range(0, 63)), TRACKED);
      send(engine, fresh_line(), 8'h80 | 8'(random_range(0, 63)), UNTRACKED);
      send(engine, fresh_line(), 8'(random_range(0, 63)), TRACKED);
    end

    start = cycle;
    do begin
      @(posedge clk_core);
      busy = merges_seen - merges_before < mergers;
      for (int e = 0; e < ENGINES; e++) begin
        busy |= to_send[e].size() > 0;
      end
    end while (busy && cycle - start < 200);
    if (busy) begin
      fail($sformatf("%0d of %0d merges into the held entries were seen", merges_seen - merges_before, mergers));
    end
    host_answers = 1'b1;
  endtask

  task automatic shift(int length);
    shift_left = length;
    do begin
      @(posedge clk_core);
    end while (shift_left > 0 || scan_en);
  endtask

  // RESETS
  // Each pin is held low for two to six cycles of its own clock, or for one, which a single edge
  // samples (m = k+1). An asynchronous pin held low for two cycles can also be sampled by one edge
  // when the first sample resolves high, and the pulse of one cycle makes that case here.
  task automatic pulse_resets(int order, bit single);
    int core_low = single ? 1 : random_range(2, 6);
    int axil_low = single ? 2 : 2 * random_range(2, 4);
    case (order)
      CORE_FIRST: begin
        core_pin_request = 1'b0;
        wait_cycles(core_low);
        core_pin_request = 1'b1;
        wait_cycles(random_range(1, 6));
        axil_pin_request = 1'b0;
        wait_cycles(axil_low);
        axil_pin_request = 1'b1;
      end
      AXIL_FIRST: begin
        axil_pin_request = 1'b0;
        wait_cycles(axil_low);
        axil_pin_request = 1'b1;
        wait_cycles(random_range(1, 6));
        core_pin_request = 1'b0;
        wait_cycles(core_low);
        core_pin_request = 1'b1;
      end
      TOGETHER: begin
        // A single edge of both clocks needs the one core edge in the low pulse to be a clk_axil edge.
        while (single && clk_axil !== 1'b0) begin
          @(posedge clk_core);
        end
        core_pin_request = 1'b0;
        axil_pin_request = 1'b0;
        wait_cycles(single ? 1 : axil_low);
        core_pin_request = 1'b1;
        axil_pin_request = 1'b1;
      end
      default: begin
        if (single) begin
          axil_pin_request = 1'b0;
          wait_cycles(1);
          core_pin_request = 1'b0;
          wait_cycles(1);
          core_pin_request = 1'b1;
          axil_pin_request = 1'b1;
        end else begin
          core_pin_request = 1'b0;
          wait_cycles(random_range(1, 2));
          axil_pin_request = 1'b0;
          wait_cycles(core_low);
          core_pin_request = 1'b1;
          wait_cycles(axil_low);
          axil_pin_request = 1'b1;
        end
      end
    endcase
  endtask

  // SEQUENCE
  // Shift lengths cycle through a few dozen edges, one and two, the reset orders change every three
  // shifts, and every fourth shift has resets of a single edge. After each shift one engine request
  // waits for the first core cycle out of reset, and one register read for the first AXI4-Lite
  // cycle.
  initial begin
    int    seed = 1;
    int    count;
    int    length;
    int    order;
    bit    single;
    string orders [4] = '{"core first", "AXI4-Lite first", "together", "overlapping"};

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shifts=%d", shifts_planned));
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 2000 + 1000 * longint'(shifts_planned);
    end
    random_state = 32'h9e37_79b9 ^ unsigned'(seed);
    for (int e = 0; e < ENGINES; e++) begin
      next_tag[e] = 10'(random_word());
    end
    for (int s = 0; s < 8; s++) begin
      cpl_mask[s] = '0;
    end
    // The epoch is set once the synchronizers hold the core in reset, since the first edges would
    // make it unknown again.
    wait_cycles(8);
    @(negedge clk_core);
    power_up_epoch(1'(random_word()));
    wait_cycles(4);
    core_pin_request = 1'b1;
    axil_pin_request = 1'b1;
    wait_running();
    start_after_reset();
    power_up = 1'b0;

    for (int variant = 0; variant < shifts_planned; variant++) begin
      count  = 2 + variant % 4;
      length = (variant % 3 == 0) ? random_range(24, 48) : variant % 3;
      order  = (variant / 3) % 4;
      single = variant % 4 == 3;
      $display("shift check: shift %0d: %0d reads held, %0d shift edges, resets %s%s", variant, count, length,
               orders[order], single ? " of one edge each" : "");

      hold_traffic(count);
      wait_cycles(random_range(0, 3));
      shift(length);

      wait_cycles(random_range(0, 3));
      send(random_range(0, ENGINES - 1), fresh_line(), 8'(random_range(0, 63)), TRACKED);
      read_register(DATA_RESERVE, 32'd2);
      axil_first_pending = 1'b1;
      pulse_resets(order, single);
      wait_running();
      wait_accesses();

      start_after_reset();
      traffic();
      check_counters();
    end

    summary();
    $finish;
  end

endmodule
