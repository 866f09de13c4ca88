module host_fifo (
  input  wire        clk_host,
  input  wire        clk_core,
  input  wire        rst_core,
  input  wire        scan_en,
  input  wire        fifo_clear,
  input  wire        wr_valid,
  input  wire [63:0] wr_data,
  output wire [3:0]  wr_used,
  input  wire        host_alive,
  input  wire        host_link_up,
  output reg         core_link,
  output wire        rd_valid,
  input  wire        rd_ready,
  output wire [63:0] rd_data
);

  genvar i;

  reg  [3:0]  wr_bin;
  reg  [3:0]  wr_gray;
  wire [3:0]  wr_bin_next;
  wire [3:0]  rd_gray_seen;
  wire [3:0]  rd_bin_seen;
  wire [7:0]  entry_clk;
  wire [63:0] entry [0:7];

  reg         core_alive;
  wire        core_link_next;
  wire        read_clear;
  wire        host_alive_seen;
  wire        host_link_seen;
  reg  [3:0]  rd_bin;
  reg  [3:0]  rd_gray;
  wire [3:0]  rd_bin_next;
  wire [3:0]  wr_gray_seen;

  // write side
  assign wr_bin_next = wr_bin + 4'd1;

  always @(posedge clk_host) begin
    if (fifo_clear) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (wr_valid) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[3:1]};
    end
  end

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry
      clock_gate u_entry_gate (
        .clk         (clk_host),
        .enable      (wr_valid && !fifo_clear && (wr_bin[2:0] == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[i])
      );

      reg [63:0] word;

      always @(posedge entry_clk[i]) begin
        word <= wr_data;
      end

      assign entry[i] = word;
    end
  endgenerate

  // read pointer into the host domain
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_rd_sync
      sync_cell u_rd_sync (
        .clk (clk_host),
        .rst (fifo_clear),
        .d   (rd_gray[i]),
        .q   (rd_gray_seen[i])
      );
    end
  endgenerate

  assign rd_bin_seen[3] = rd_gray_seen[3];
  assign rd_bin_seen[2] = rd_bin_seen[3] ^ rd_gray_seen[2];
  assign rd_bin_seen[1] = rd_bin_seen[2] ^ rd_gray_seen[1];
  assign rd_bin_seen[0] = rd_bin_seen[1] ^ rd_gray_seen[0];

  assign wr_used = wr_bin - rd_bin_seen;

  // reset handshake, core side
  // handshake flags are synchronised without reset, so the first sample after a core reset is real.
  sync_cell u_host_alive_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (host_alive),
    .q   (host_alive_seen)
  );

  sync_cell u_host_link_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (host_link_up),
    .q   (host_link_seen)
  );

  always @(posedge clk_core) begin
    if (rst_core) begin
      core_alive <= 1'b0;
    end else if (!host_link_seen) begin
      core_alive <= 1'b1;
    end
  end

  assign core_link_next = !rst_core && core_alive && host_alive_seen;
  assign read_clear = !core_link_next;

  always @(posedge clk_core) begin
    core_link <= core_link_next;
  end

  // read side
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_wr_sync
      sync_cell u_wr_sync (
        .clk (clk_core),
        .rst (read_clear),
        .d   (wr_gray[i]),
        .q   (wr_gray_seen[i])
      );
    end
  endgenerate

  assign rd_bin_next = rd_bin + 4'd1;

  always @(posedge clk_core) begin
    if (read_clear) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_valid && rd_ready) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[3:1]};
    end
  end

  assign rd_valid = core_link && (rd_gray != wr_gray_seen);
  assign rd_data = entry[rd_bin[2:0]];

endmodule
