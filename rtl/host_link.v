module host_link (
  input  wire        clk_host,
  input  wire        rst_host,
  input  wire        host_valid,
  output reg         host_ready,
  input  wire [63:0] host_data,
  input  wire        core_link,
  output reg         host_alive,
  output reg         host_link_up,
  output wire        fifo_clear,
  output reg         wr_valid,
  output reg  [63:0] wr_data,
  input  wire [3:0]  wr_used
);

  wire core_link_seen;
  wire link_next;
  wire [4:0] words_claimed;

  // not reset, so the first observation after a host reset is a real sample of the core flag
  sync_cell u_core_link_sync (
    .clk (clk_host),
    .rst (1'b0),
    .d   (core_link),
    .q   (core_link_seen)
  );

  // reset handshake
  // after its own reset the host side waits until the core link is seen low, so the core has
  // cleared its read side, and it writes only while the core link is seen high.
  always @(posedge clk_host) begin
    if (rst_host) begin
      host_alive <= 1'b0;
    end else if (!core_link_seen) begin
      host_alive <= 1'b1;
    end
  end

  assign link_next = !rst_host && host_alive && core_link_seen;

  // the write pointer is cleared only once the core link is seen down. Clearing it at once on a
  // host reset would move it backwards under a reader that is still linked.
  assign fifo_clear = !link_next && !core_link_seen;

  always @(posedge clk_host) begin
    host_link_up <= link_next;
  end

  // ready with room for the word in the pin register and one more that may be accepted now
  assign words_claimed = {1'b0, wr_used} + {4'd0, wr_valid} + {4'd0, host_ready};

  always @(posedge clk_host) begin
    host_ready <= link_next && (words_claimed < 5'd8);
  end

  // pin register
  always @(posedge clk_host) begin
    wr_valid <= link_next && host_valid && host_ready;
  end

  always @(posedge clk_host) begin
    if (host_ready) begin
      wr_data <= host_data;
    end
  end

endmodule
