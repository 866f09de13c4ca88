`timescale 1ns/1ps

module ring_fetcher_tb;

  localparam int OUTSTANDING = 64;
  localparam int IDW = $clog2(OUTSTANDING);
  localparam longint LOOP_CYCLES = 2 * OUTSTANDING;
  localparam int LATENCY_BOUND = 2 * OUTSTANDING - 8;
  localparam longint WINDOW_CYCLES = 4096;
  // one busy queue streams at nearly the full rate; its doorbell pacing costs about one beat in a hundred
  localparam int ONE_QUEUE_FLOOR = 97;

  localparam int MAX_LINES = 8192;
  localparam int MAX_PAGES = 1024;
  localparam int MAX_OPS = 2048;
  localparam int MAX_SEGMENTS = 512;
  localparam int MAX_PACKETS = 8192;
  localparam int SETUP_WORDS = 29;

  localparam real HOST_PERIOD_NS = 2.0;
  localparam real HOST_PHASE_NS = 0.37;
  // edges after a raw reset falls by which the block's side of a port is in reset
  localparam int CORE_RESET_GRACE = 4;
  localparam int HOST_RESET_GRACE = 4;
  localparam int CORE_RESET_HOST_GRACE = 7;
  localparam int HELD_WORD_DELAY = 8;
  // cycles between the last of the other reads and the read held back at an invalidation
  localparam int INVAL_HOLD_LAG = 24;
  localparam longint HOLD_FOREVER = 64'h7FFFFFFFFFFFFFFF;

  // setup word positions
  localparam int S_MEMORY_LINES = 0;
  localparam int S_PAGES = 1;
  localparam int S_PROGRAM_OPS = 2;
  localparam int S_SEGMENTS = 3;
  localparam int S_PACKETS = 4;
  localparam int S_FABRIC_SPREAD = 5;
  localparam int S_FABRIC_MAX = 6;
  localparam int S_AR_READY_PCT = 7;
  localparam int S_AR_READY_BURST = 8;
  localparam int S_R_VALID_PCT = 9;
  localparam int S_R_VALID_BURST = 10;
  localparam int S_R_INTERLEAVE = 11;
  localparam int S_R_ERROR_PCT = 12;
  localparam int S_DISP_READY_PCT = 13;
  localparam int S_DISP_READY_BURST = 14;
  localparam int S_REQ_READY_PCT = 15;
  localparam int S_REQ_READY_BURST = 16;
  localparam int S_RSP_VALID_PCT = 17;
  localparam int S_RSP_LATENCY_MIN = 18;
  localparam int S_RSP_LATENCY_MAX = 19;
  localparam int S_COMPLETE_DELAY_MIN = 20;
  localparam int S_COMPLETE_DELAY_MAX = 21;
  localparam int S_HOST_VALID_PCT = 22;
  localparam int S_HOST_VALID_BURST = 23;
  localparam int S_MEASURE = 24;
  localparam int S_COVERS = 25;
  localparam int S_CYCLE_LIMIT = 26;
  localparam int S_STALL_LIMIT = 27;
  localparam int S_MODEL_COVERS = 28;

  // program operations
  localparam int P_END = 0;
  localparam int P_HOST = 1;
  localparam int P_HOST_IDLE = 2;
  localparam int P_WAIT_SEGMENT = 3;
  localparam int P_WAIT_CYCLES = 4;
  localparam int P_WAIT_FAULTS = 5;
  localparam int P_HOLD_COMPLETE = 6;
  localparam int P_INVAL = 7;
  localparam int P_RESET_CORE = 8;
  localparam int P_RESET_HOST = 9;
  localparam int P_WAIT_INV_DONE = 10;
  localparam int P_WAIT_MISSES = 11;
  localparam int P_HOLD_DISPATCH = 12;
  localparam int P_MEMORY_WRITE = 13;
  localparam int P_REMAP = 14;
  localparam int P_WAIT_PAGES = 15;
  localparam int P_LET_COMPLETES = 16;
  localparam int P_HOLD_REQUESTS = 17;
  localparam int P_EXPECT_MISS = 18;
  localparam int P_HOLD_INVAL_READS = 19;
  localparam int P_FABRIC_LATENCY = 20;
  localparam int P_INVAL_AFTER_XLATE = 24;
  localparam int P_KEEP_PAGE = 25;

  // back-pressure generators
  localparam int BP_AR_READY = 0;
  localparam int BP_R_VALID = 1;
  localparam int BP_DISP_READY = 2;
  localparam int BP_REQ_READY = 3;
  localparam int BP_RSP_VALID = 4;
  localparam int BP_HOST_VALID = 5;

  // IOMMU link codes
  localparam logic [1:0] REQ_MISS = 2'd0;
  localparam logic [1:0] REQ_INV_DONE = 2'd1;
  localparam logic [1:0] REQ_PAGE = 2'd2;
  localparam logic [1:0] RSP_XLATE = 2'd0;
  localparam logic [1:0] RSP_FAULT = 2'd1;
  localparam logic [1:0] RSP_COMPLETE = 2'd2;
  localparam logic [1:0] RSP_INVAL = 2'd3;

  // clocks and resets
  real period_ns;
  logic clk_core;
  logic clk_host;
  logic rst_core_n;
  logic rst_host_n;

  // host link
  logic host_valid;
  logic host_ready;
  logic [63:0] host_data;

  // IOMMU link
  logic iommu_req_valid;
  logic iommu_req_ready;
  logic [1:0] iommu_req_kind;
  logic [3:0] iommu_req_tag;
  logic [5:0] iommu_req_asid;
  logic [31:0] iommu_req_page;
  logic iommu_rsp_valid;
  logic iommu_rsp_ready;
  logic [1:0] iommu_rsp_kind;
  logic [3:0] iommu_rsp_tag;
  logic [5:0] iommu_rsp_asid;
  logic [31:0] iommu_rsp_page;
  logic [1:0] iommu_rsp_perm;

  // fabric
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [47:0] m_axi_araddr;
  logic [IDW-1:0] m_axi_arid;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [IDW-1:0] m_axi_rid;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  // dispatcher
  logic disp_valid;
  logic disp_ready;
  logic [255:0] disp_data;
  logic [3:0] disp_count;
  logic [5:0] disp_queue;

  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // bench-side drivers, forced low while the core is in reset
  logic ar_ready_q;
  logic r_valid_q;
  logic disp_ready_q;
  logic req_ready_q;
  logic rsp_valid_q;

  assign m_axi_arready = ar_ready_q & rst_core_n;
  assign m_axi_rvalid = r_valid_q & rst_core_n;
  assign disp_ready = disp_ready_q & rst_core_n;
  assign iommu_req_ready = req_ready_q & rst_core_n;
  assign iommu_rsp_valid = rsp_valid_q & rst_core_n;
  assign scan_en = 1'b0;
  assign scan_in = 16'd0;

  ring_fetcher dut (
    .clk_core(clk_core),
    .clk_host(clk_host),
    .rst_core_n(rst_core_n),
    .rst_host_n(rst_host_n),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_data(host_data),
    .iommu_req_valid(iommu_req_valid),
    .iommu_req_ready(iommu_req_ready),
    .iommu_req_kind(iommu_req_kind),
    .iommu_req_tag(iommu_req_tag),
    .iommu_req_asid(iommu_req_asid),
    .iommu_req_page(iommu_req_page),
    .iommu_rsp_valid(iommu_rsp_valid),
    .iommu_rsp_ready(iommu_rsp_ready),
    .iommu_rsp_kind(iommu_rsp_kind),
    .iommu_rsp_tag(iommu_rsp_tag),
    .iommu_rsp_asid(iommu_rsp_asid),
    .iommu_rsp_page(iommu_rsp_page),
    .iommu_rsp_perm(iommu_rsp_perm),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_count(disp_count),
    .disp_queue(disp_queue),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // test description
  string case_names [$];
  int case_index;
  string test_name;
  string case_dir;
  int unsigned seed;
  int trace;
  logic [31:0] setup [SETUP_WORDS];
  logic [575:0] memory_file [MAX_LINES];
  logic [127:0] page_file [MAX_PAGES];
  logic [127:0] program_file [MAX_OPS];
  logic [95:0] segment_file [MAX_SEGMENTS];
  logic [271:0] packet_file [MAX_PACKETS];

  // common state
  longint cycle;
  longint host_cycle;
  int era;
  int errors;
  bit finished;
  bit between_cases;
  longint core_edges;
  longint run_cycles;
  int unsigned random_state;
  longint last_progress;

  int bp_pct [6];
  int bp_burst [6];
  int bp_left [6];
  bit bp_on [6];

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit percent(int pct);
    return int'(random32() % 100) < pct;
  endfunction

  // on/off runs of random length, on for pct percent of the runs
  function automatic bit bp_step(int port);
    if (bp_left[port] == 0) begin
      bp_on[port] = percent(bp_pct[port]);
      bp_left[port] = random_range(1, bp_burst[port]);
    end
    bp_left[port] = bp_left[port] - 1;
    return bp_on[port];
  endfunction

  task automatic fail(string message);
    string left;
    errors = errors + 1;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    left = "";
    for (int later = case_index + 1; later < case_names.size(); later++)
      left = {left, " ", case_names[later]};
    if (left != "")
      $display("bench: cases not run:%s", left);
    $finish;
  endtask

  `include "tb_fabric.svh"
  `include "tb_iommu.svh"
  `include "tb_dispatcher.svh"
  `include "tb_host.svh"

  // clocks
  initial begin
    clk_core = 1'b0;
    period_ns = 1.142;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_host = 1'b0;
    #(HOST_PHASE_NS);
    forever #(HOST_PERIOD_NS / 2.0) clk_host = ~clk_host;
  end

  // core domain
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_edges <= core_edges + 1;
    if (!finished) begin
      fabric_step();
      iommu_step();
      dispatcher_step();
      core_reset_checks();
      if (between_cases)
        last_progress = cycle;
      else if (cycle >= longint'(setup[S_CYCLE_LIMIT]))
        fail($sformatf("watchdog: cycle limit %0d reached in program op %0d%s;%s", setup[S_CYCLE_LIMIT], op_index,
                       op_text(), waiting_segments()));
      if (cycle - last_progress > longint'(setup[S_STALL_LIMIT]))
        fail($sformatf("watchdog: no transfer for %0d cycles in program op %0d%s;%s", setup[S_STALL_LIMIT], op_index,
                       op_text(), waiting_segments()));
    end
  end

  always @(posedge clk_host) begin
    host_cycle <= host_cycle + 1;
    if (!finished)
      host_step();
  end

  // +test=a+b runs the cases a and b in turn, each from its own reset
  task automatic read_plusargs();
    string list;
    int from;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace=%d", trace))
      trace = 0;
    from = 0;
    for (int at = 0; at <= list.len(); at++)
      if (at == list.len() || list[at] == "+") begin
        if (at > from)
          case_names.push_back(list.substr(from, at - 1));
        from = at + 1;
      end
    test_name = case_names[0];
  endtask

  // load the test
  task automatic load_case();
    case_dir = {"tests/cases/", test_name};
    $readmemh({case_dir, "/setup.hex"}, setup);
    if (setup[S_MEMORY_LINES] === 32'bx || setup[S_CYCLE_LIMIT] == 0)
      fail({"cannot read ", case_dir, "/setup.hex"});
    if (setup[S_MEMORY_LINES] > MAX_LINES || setup[S_PAGES] > MAX_PAGES || setup[S_PROGRAM_OPS] > MAX_OPS ||
        setup[S_SEGMENTS] > MAX_SEGMENTS || setup[S_PACKETS] > MAX_PACKETS)
      fail("test description larger than the bench's tables");
    if (setup[S_MEMORY_LINES] != 0)
      $readmemh({case_dir, "/memory.hex"}, memory_file, 0, setup[S_MEMORY_LINES] - 1);
    if (setup[S_PAGES] != 0)
      $readmemh({case_dir, "/pages.hex"}, page_file, 0, setup[S_PAGES] - 1);
    $readmemh({case_dir, "/program.hex"}, program_file, 0, setup[S_PROGRAM_OPS] - 1);
    if (setup[S_SEGMENTS] != 0)
      $readmemh({case_dir, "/segments.hex"}, segment_file, 0, setup[S_SEGMENTS] - 1);
    if (setup[S_PACKETS] != 0)
      $readmemh({case_dir, "/packets.hex"}, packet_file, 0, setup[S_PACKETS] - 1);

    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;
    bp_pct[BP_AR_READY] = int'(setup[S_AR_READY_PCT]);
    bp_burst[BP_AR_READY] = int'(setup[S_AR_READY_BURST]);
    bp_pct[BP_R_VALID] = int'(setup[S_R_VALID_PCT]);
    bp_burst[BP_R_VALID] = int'(setup[S_R_VALID_BURST]);
    bp_pct[BP_DISP_READY] = int'(setup[S_DISP_READY_PCT]);
    bp_burst[BP_DISP_READY] = int'(setup[S_DISP_READY_BURST]);
    bp_pct[BP_REQ_READY] = int'(setup[S_REQ_READY_PCT]);
    bp_burst[BP_REQ_READY] = int'(setup[S_REQ_READY_BURST]);
    bp_pct[BP_RSP_VALID] = int'(setup[S_RSP_VALID_PCT]);
    bp_burst[BP_RSP_VALID] = 1;
    bp_pct[BP_HOST_VALID] = int'(setup[S_HOST_VALID_PCT]);
    bp_burst[BP_HOST_VALID] = int'(setup[S_HOST_VALID_BURST]);
    for (int port = 0; port < 6; port++) begin
      bp_left[port] = 0;
      bp_on[port] = 1'b0;
    end

    fabric_load();
    iommu_load();
    dispatcher_load();
    $display("bench: test %s seed %0d, %0d lines, %0d pages, %0d ops, %0d segments, %0d packets, period %0.3f ns",
             test_name, seed, setup[S_MEMORY_LINES], setup[S_PAGES], setup[S_PROGRAM_OPS],
             setup[S_SEGMENTS], setup[S_PACKETS], period_ns);
  endtask

  // core reset pulse: the models on the core side drop what they hold
  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    era = era + 1;
    dispatcher_reset();
  endtask

  // program interpreter
  int op_index;

  function automatic string op_text();
    logic [127:0] op;
    int s;
    op = program_file[op_index];
    if (int'(op[127:120]) != P_WAIT_SEGMENT)
      return "";
    s = int'(op[119:96]);
    return $sformatf(" (waiting for queue %0d segment %0d to reach %0d packets, at %0d)", seg_queue[s], s,
                     int'(op[95:64]), seg_received[s]);
  endfunction

  // a bound of 0 leaves the wait to the watchdogs
  task automatic wait_count(ref int counter, input int count, input int bound, input string what);
    longint start;
    start = cycle;
    while (counter < count) begin
      if (bound != 0 && cycle - start > longint'(bound)) begin
        fail($sformatf("%0d of %0d %s within %0d cycles", counter, count, what, bound));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic run_program();
    logic [127:0] op;
    int kind;
    int a;
    int b;
    logic [63:0] word;
    for (op_index = 0; op_index < int'(setup[S_PROGRAM_OPS]); op_index++) begin
      op = program_file[op_index];
      kind = int'(op[127:120]);
      a = int'(op[119:96]);
      b = int'(op[95:64]);
      word = op[63:0];
      case (kind)
        P_END: begin
          finish_test();
          return;
        end
        P_HOST: host_send(word);
        P_HOST_IDLE: repeat (a) @(posedge clk_host);
        P_WAIT_SEGMENT: begin
          while (seg_received[a] < b)
            @(posedge clk_core);
        end
        P_WAIT_CYCLES: begin
          repeat (a) begin
            @(posedge clk_core);
            last_progress = cycle;
          end
        end
        P_WAIT_FAULTS: begin
          while (faults_sent < a)
            @(posedge clk_core);
        end
        P_WAIT_MISSES: wait_count(misses_seen, a, b, "MISS requests");
        P_WAIT_PAGES: wait_count(pages_seen, a, b, "PAGE requests");
        P_WAIT_INV_DONE: begin
          while (inv_done_count < a)
            @(posedge clk_core);
        end
        P_HOLD_COMPLETE: complete_hold = (a != 0);
        P_LET_COMPLETES: complete_allow = a;
        P_HOLD_REQUESTS: req_hold_until = cycle + longint'(a);
        P_EXPECT_MISS: expect_miss(int'(word[5:0]), b, a);
        P_KEEP_PAGE: page_keep(int'(word[5:0]), b, a != 0);
        P_HOLD_INVAL_READS: inval_hold_on = (a != 0);
        P_FABRIC_LATENCY: begin
          fabric_latency_min = a;
          fabric_latency_max = b;
        end
        P_HOLD_DISPATCH: disp_hold_until = cycle + longint'(a);
        P_INVAL: inval_post(a & 15, (a >> 16) & 63, b, word[31:0], 1'b0, 1'b0);
        P_INVAL_AFTER_XLATE: inval_post(a & 15, (a >> 16) & 63, b, word[31:0], 1'b0, 1'b1);
        P_MEMORY_WRITE: memory_write(a);
        P_REMAP: page_remap(a, b, word[31:0]);
        P_RESET_CORE: begin
          core_reset_pulse(a, b[0], word);
        end
        P_RESET_HOST: begin
          host_reset_pulse(a, b[0], word);
        end
        default: fail($sformatf("unknown program operation %0d at %0d", kind, op_index));
      endcase
      last_progress = cycle;
    end
    fail("program has no end");
  endtask

  task automatic core_reset_pulse(int cycles, bit hold_word, logic [63:0] word);
    logic [127:0] next;
    #(0.13 * period_ns);
    core_reset_assert();
    $display("bench: core reset from cycle %0d for %0d cycles", cycle, cycles);
    repeat (HELD_WORD_DELAY) @(posedge clk_host);
    if (hold_word) begin
      host_pending.push_back(word);
      host_queued = host_queued + 1;
    end

    // an invalidation right after the reset is presented through it, so it is on the pins in the first cycle
    next = program_file[op_index + 1];
    if (int'(next[127:120]) == P_INVAL) begin
      inval_post(int'(next[99:96]), int'(next[117:112]), next[95:64], next[31:0], 1'b1, 1'b0);
      op_index = op_index + 1;
    end
    repeat (cycles) @(posedge clk_core);
    #(0.41 * period_ns);
    rst_core_n = 1'b1;
    last_progress = cycle;
    while (host_words < host_queued)
      @(posedge clk_host);
  endtask

  task automatic host_reset_pulse(int cycles, bit hold_word, logic [63:0] word);
    #(0.29 * HOST_PERIOD_NS);
    rst_host_n = 1'b0;
    $display("bench: host reset from cycle %0d for %0d host cycles", cycle, cycles);
    repeat (HELD_WORD_DELAY) @(posedge clk_host);
    if (hold_word) begin
      host_pending.push_back(word);
      host_queued = host_queued + 1;
    end
    repeat (cycles) @(posedge clk_host);
    #(0.53 * HOST_PERIOD_NS);
    rst_host_n = 1'b1;
    last_progress = cycle;
    while (host_words < host_queued)
      @(posedge clk_host);
  endtask

  task automatic finish_test();
    int waited;
    complete_hold = 1'b0;
    while (!segments_done()) begin
      if (cycle - last_progress > longint'(setup[S_STALL_LIMIT] / 2)) begin
        for (int s = 0; s < int'(setup[S_SEGMENTS]); s++)
          if (seg_exact[s] && seg_era[s] == era && seg_received[s] < seg_count[s]) begin
            segment_incomplete(s, "stalled at the end");
            return;
          end
      end
      @(posedge clk_core);
    end

    // drain: every read returns, every answer, completion and invalidation goes out, then a quiet spell
    waited = 0;
    while (waited < 400) begin
      @(posedge clk_core);
      if (fabric_busy() || iommu_busy())
        waited = 0;
      else
        waited = waited + 1;
      if (cycle - last_progress > longint'(setup[S_STALL_LIMIT] / 2)) begin
        fail($sformatf("links not idle at the end: %0d reads outstanding, IOMMU %s", reads_outstanding,
                       iommu_busy() ? "busy" : "idle"));
        return;
      end
    end
    dispatcher_final();
    iommu_final();
    for (int finding = 1; finding <= 10; finding++)
      if (setup[S_COVERS][finding])
        $display("COVERS finding %0d", finding);
    for (int counterexample = 1; counterexample <= 31; counterexample++)
      if (setup[S_MODEL_COVERS][counterexample])
        $display("COVERS model counterexample %0d", counterexample);
    fabric_final();
    run_cycles = run_cycles + cycle;
    if (errors == 0)
      $display("bench: case %s passed in %0d cycles", test_name, cycle);
  endtask

  // bench state at time zero, also before each later case
  task automatic clear_state();
    cycle = 0;
    host_cycle = 0;
    era = 0;
    last_progress = 0;
    op_index = 0;
    host_pending.delete();
    pointer_lines.delete();
    for (int queue = 0; queue < 64; queue++)
      ring_enables[queue] = 0;
    host_words = 0;
    host_queued = 0;
    host_presenting = 1'b0;
    host_reset_edges = 0;
    core_reset_host_edges = 0;
    disp_hold_until = 0;
    host_valid = 1'b0;
    host_data = 64'd0;
    ar_ready_q = 1'b0;
    r_valid_q = 1'b0;
    disp_ready_q = 1'b0;
    req_ready_q = 1'b0;
    rsp_valid_q = 1'b0;
  endtask

  task automatic start_case();
    clear_state();
    load_case();
    between_cases = 1'b0;
    repeat (20) @(posedge clk_core);
    #(0.31 * period_ns);
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_host);
    #(0.7);
    rst_host_n = 1'b1;
  endtask

  // Both resets are held until the next multiple of the two clocks' common period, so the next case
  // sees the clock phases of time zero and runs as it does on its own.
  task automatic reset_between_cases();
    longint core_ps;
    longint host_ps;
    longint a;
    longint b;
    longint remainder;
    longint common_edges;
    between_cases = 1'b1;
    @(posedge clk_core);
    #(0.13 * period_ns);
    rst_core_n = 1'b0;
    @(posedge clk_host);
    #(0.29 * HOST_PERIOD_NS);
    rst_host_n = 1'b0;
    repeat (8) @(posedge clk_core);
    core_ps = longint'(period_ns * 1000.0);
    host_ps = longint'(HOST_PERIOD_NS * 1000.0);
    a = core_ps;
    b = host_ps;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    common_edges = host_ps / a;
    @(negedge clk_core);
    while (core_edges % common_edges != 0)
      @(negedge clk_core);
  endtask

  initial begin
    core_edges = 0;
    errors = 0;
    finished = 1'b0;
    between_cases = 1'b0;
    run_cycles = 0;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    read_plusargs();
    for (case_index = 0; case_index < case_names.size(); case_index++) begin
      test_name = case_names[case_index];
      if (case_index != 0)
        reset_between_cases();
      start_case();
      run_program();
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", run_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
