`timescale 1ns/1ps

module xcheck_tb;

  // Every control output must be known from this many rising edges of its own clock after
  // power-up, and at its reset value from this many edges after its reset falls. host_ready
  // also follows a core reset through the reset handshake, which takes up to six clk_host edges.
  localparam CORE_LATENCY = 3;
  localparam HOST_LATENCY = 3;
  localparam HANDSHAKE_LATENCY = 6;

  localparam [47:0] RING_ADDRESS = 48'h0000_1234_0000;
  localparam [31:0] PHYSICAL_PAGE = 32'h0000_5678;

  reg clk_core = 1'b0;
  reg clk_host = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_host_n = 1'b0;

  always #0.571 clk_core = ~clk_core;
  always #1.0 clk_host = ~clk_host;

  reg          host_valid = 1'b0;
  reg  [63:0]  host_data = 64'd0;
  reg          iommu_req_ready = 1'b1;
  reg          iommu_rsp_valid = 1'b0;
  reg  [1:0]   iommu_rsp_kind = 2'd0;
  reg  [3:0]   iommu_rsp_tag = 4'd0;
  reg  [31:0]  iommu_rsp_page = 32'd0;
  reg  [1:0]   iommu_rsp_perm = 2'd0;
  reg          m_axi_arready = 1'b1;
  reg          m_axi_rvalid = 1'b0;
  reg  [255:0] m_axi_rdata = 256'd0;
  reg  [7:0]   m_axi_rid = 8'd0;
  reg          m_axi_rlast = 1'b0;
  reg          disp_ready = 1'b1;

  wire         host_ready;
  wire         iommu_req_valid;
  wire [1:0]   iommu_req_kind;
  wire [3:0]   iommu_req_tag;
  wire         iommu_rsp_ready;
  wire         m_axi_arvalid;
  wire [7:0]   m_axi_arid;
  wire         m_axi_rready;
  wire         disp_valid;
  wire [15:0]  scan_out;

  // The ID ports are wider here than OUTSTANDING needs, so the bench fits any accepted size.
  ring_fetcher dut (
    .clk_core        (clk_core),
    .clk_host        (clk_host),
    .rst_core_n      (rst_core_n),
    .rst_host_n      (rst_host_n),
    .host_valid      (host_valid),
    .host_ready      (host_ready),
    .host_data       (host_data),
    .iommu_req_valid (iommu_req_valid),
    .iommu_req_ready (iommu_req_ready),
    .iommu_req_kind  (iommu_req_kind),
    .iommu_req_tag   (iommu_req_tag),
    .iommu_req_asid  (),
    .iommu_req_page  (),
    .iommu_rsp_valid (iommu_rsp_valid),
    .iommu_rsp_ready (iommu_rsp_ready),
    .iommu_rsp_kind  (iommu_rsp_kind),
    .iommu_rsp_tag   (iommu_rsp_tag),
    .iommu_rsp_asid  (6'd0),
    .iommu_rsp_page  (iommu_rsp_page),
    .iommu_rsp_perm  (iommu_rsp_perm),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (),
    .m_axi_arid      (m_axi_arid),
    .m_axi_arlen     (),
    .m_axi_arsize    (),
    .m_axi_arburst   (),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rresp     (2'd0),
    .m_axi_rlast     (m_axi_rlast),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_data       (),
    .disp_count      (),
    .disp_queue      (),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // reset ages in edges of each clock, -1 while the reset is high
  integer core_edges = 0;
  integer host_edges = 0;
  integer core_reset_age = 0;
  integer host_reset_age = 0;
  integer core_reset_host_age = 0;
  integer errors = 0;
  reg [8*24-1:0] phase = "power-up reset";

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    core_reset_age <= rst_core_n ? -1 : core_reset_age + 1;
  end

  always @(posedge clk_host) begin
    host_edges <= host_edges + 1;
    host_reset_age <= rst_host_n ? -1 : host_reset_age + 1;
    core_reset_host_age <= rst_core_n ? -1 : core_reset_host_age + 1;
  end

  task judge(input [8*16-1:0] name, input [15:0] value, input in_reset);
    begin
      if ((^value) === 1'bx || (in_reset && value !== 16'd0)) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("XCHECK FAIL %0s is %0h at %0t ps, %0s%0s", name, value, $time, phase,
                   in_reset ? ", expected 0 in reset" : "");
        end
      end
    end
  endtask

  // outputs judged half a cycle after the edge that sets them
  always @(negedge clk_core) begin
    if (core_edges >= CORE_LATENCY) begin
      judge("iommu_req_valid", iommu_req_valid, core_reset_age >= CORE_LATENCY);
      judge("iommu_rsp_ready", iommu_rsp_ready, core_reset_age >= CORE_LATENCY);
      judge("m_axi_arvalid", m_axi_arvalid, core_reset_age >= CORE_LATENCY);
      judge("m_axi_rready", m_axi_rready, core_reset_age >= CORE_LATENCY);
      judge("disp_valid", disp_valid, core_reset_age >= CORE_LATENCY);
      judge("scan_out", scan_out, 1'b0);
    end
  end

  always @(negedge clk_host) begin
    if (host_edges >= HANDSHAKE_LATENCY) begin
      judge("host_ready", host_ready,
            host_reset_age >= HOST_LATENCY || core_reset_host_age >= HANDSHAKE_LATENCY);
    end
  end

  // IOMMU: every miss is answered with a readable translation
  reg       miss_waiting = 1'b0;
  reg [3:0] miss_tag;

  always @(posedge clk_core) begin
    if (iommu_req_valid && iommu_req_ready && iommu_req_kind == 2'd0) begin
      miss_waiting <= 1'b1;
      miss_tag <= iommu_req_tag;
    end
    if (iommu_rsp_valid && iommu_rsp_ready) begin
      iommu_rsp_valid <= 1'b0;
    end else if (miss_waiting && !iommu_rsp_valid) begin
      miss_waiting <= 1'b0;
      iommu_rsp_valid <= 1'b1;
      iommu_rsp_kind <= 2'd0;
      iommu_rsp_tag <= miss_tag;
      iommu_rsp_page <= PHYSICAL_PAGE;
      iommu_rsp_perm <= 2'd1;
    end
  end

  // fabric: each line returns in two beats of 1-dword packets with a 2-dword packet first
  reg [7:0] line_ids [0:15];
  reg [3:0] line_head = 4'd0;
  reg [3:0] line_tail = 4'd0;

  always @(posedge clk_core) begin
    if (m_axi_arvalid && m_axi_arready) begin
      line_ids[line_tail] <= m_axi_arid;
      line_tail <= line_tail + 4'd1;
    end
    if (m_axi_rvalid && m_axi_rready && m_axi_rlast) begin
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
      line_head <= line_head + 4'd1;
    end else if (m_axi_rvalid && m_axi_rready) begin
      m_axi_rlast <= 1'b1;
      m_axi_rdata <= 256'd0;
    end else if (!m_axi_rvalid && line_head != line_tail) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rid <= line_ids[line_head];
      m_axi_rdata <= {224'd0, 32'h0000_0001};
    end
  end

  integer packets = 0;

  always @(posedge clk_core) begin
    if (disp_valid && disp_ready) begin
      packets <= packets + 1;
    end
  end

  task host_word(input [63:0] word);
    begin
      @(negedge clk_host);
      host_valid = 1'b1;
      host_data = word;
      @(posedge clk_host);
      while (!host_ready) begin
        @(posedge clk_host);
      end
      @(negedge clk_host);
      host_valid = 1'b0;
      host_data = 64'd0;
    end
  endtask

  // queue 0: base, enable with a one-line ring, doorbell at dword 4
  task traffic;
    integer start;
    begin
      phase = "traffic";
      start = packets;
      host_word({4'd2, 6'd0, 6'd0, 6'd0, RING_ADDRESS[47:6]});
      host_word({4'd3, 27'd0, 1'b1, 18'd0, 6'd1, 4'd0, 4'd0});
      host_word({4'd1, 6'd0, 6'd0, 28'd0, 20'd4});
      repeat (600) @(posedge clk_core);
      if (packets == start) begin
        errors = errors + 1;
        $display("XCHECK FAIL traffic: no packet reached the dispatcher");
      end
    end
  endtask

  initial begin
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    phase = "idle after power-up";
    repeat (3) @(negedge clk_host);
    rst_host_n = 1'b1;
    repeat (300) @(posedge clk_core);
    traffic;

    phase = "core reset";
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    phase = "idle after core reset";
    repeat (300) @(posedge clk_core);
    traffic;

    phase = "host reset";
    @(negedge clk_host);
    rst_host_n = 1'b0;
    repeat (10) @(posedge clk_host);
    @(negedge clk_host);
    rst_host_n = 1'b1;
    phase = "idle after host reset";
    repeat (300) @(posedge clk_core);
    traffic;

    if (errors == 0) begin
      $display("XCHECK PASS no unknown control output, %0d packets, %0d core cycles", packets, core_edges);
    end else begin
      $display("XCHECK FAIL %0d findings", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("XCHECK FAIL watchdog at %0t ps, %0s", $time, phase);
    $finish;
  end

endmodule
