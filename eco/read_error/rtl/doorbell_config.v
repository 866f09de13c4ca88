module doorbell_config (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         word_valid,
  output wire         word_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0]  word_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [5:0]   query_queue,
  input  wire         query_live,
  output wire         cfg_valid,
  input  wire         cfg_ready,
  output wire         cfg_op,
  output wire [5:0]   cfg_queue,
  output wire [41:0]  cfg_data,
  output reg          inc_valid,
  output reg  [5:0]   inc_queue,
  output reg  [63:0]  enable_vec,
  output reg  [63:0]  pending_vec,
  input  wire [5:0]   wptr_queue,
  output wire [19:0]  wptr_data,
  input  wire         clr_valid,
  input  wire [5:0]   clr_queue,
  input  wire         set_valid,
  input  wire [5:0]   set_queue,
  input  wire         grant_valid,
  input  wire [5:0]   grant_queue,
  output wire         disable_valid,
  output wire [5:0]   disable_queue,
  input  wire         stop_request,
  input  wire [5:0]   stop_queue,
  input  wire         notice_pending,
  output wire         stop_taken,
  output wire         stop_cancel
);

  localparam [3:0] OP_DOORBELL = 4'd1;
  localparam [3:0] OP_BASE     = 4'd2;
  localparam [3:0] OP_CONTROL  = 4'd3;

  genvar i;

  reg         cmd_valid;
  reg  [3:0]  cmd_opcode;
  reg  [5:0]  cmd_queue;
  reg  [41:0] cmd_payload;
  reg         live_known;
  reg         live_seen;
  reg  [63:0] touched;

  wire        cmd_enabled;
  wire        is_doorbell;
  wire        is_base;
  wire        is_disable;
  wire        is_enable;
  wire        cfg_fire;
  wire        enable_wait;
  wire        disable_now;
  wire        enable_now;
  wire        doorbell_now;
  wire        cmd_done;
  wire        wptr_write;
  wire [19:0] wptr_value;
  wire [63:0] wptr_clk;
  wire [19:0] wptr_word [0:63];

  // command register
  assign cmd_enabled = enable_vec[cmd_queue];
  assign is_doorbell = cmd_valid && (cmd_opcode == OP_DOORBELL);
  assign is_base     = cmd_valid && (cmd_opcode == OP_BASE);
  assign is_disable  = cmd_valid && (cmd_opcode == OP_CONTROL) && !cmd_payload[32];
  assign is_enable   = cmd_valid && (cmd_opcode == OP_CONTROL) && cmd_payload[32];

  // an enable of an enabled queue disables it first and then waits, with the word held, until a
  // query taken after the disable finds no line of the queue in flight, and no error notice of the
  // queue waiting for the dispatcher.
  assign enable_wait = is_enable && (cmd_enabled || !live_known || live_seen);

  assign cfg_valid = is_base || (is_enable && !enable_wait);
  assign cfg_op    = is_enable;
  assign cfg_queue = cmd_queue;
  assign cfg_data  = is_enable ? {32'd0, cmd_payload[13:8], cmd_payload[3:0]} : cmd_payload;
  assign cfg_fire  = cfg_valid && cfg_ready;

  assign disable_now  = cmd_enabled && ((is_base && cfg_ready) || is_disable || is_enable);
  assign enable_now   = is_enable && cfg_fire;
  assign doorbell_now = is_doorbell && cmd_enabled;

  assign cmd_done = cmd_valid && !enable_wait && !(cfg_valid && !cfg_ready);

  // read-error stop
  // A stop is applied as a disable when no host disable takes the epoch step register, and is
  // dropped when the host disables the same queue first.
  assign disable_valid = disable_now;
  assign disable_queue = cmd_queue;
  assign stop_taken    = stop_request && !disable_now && !rst;
  assign stop_cancel   = stop_request && disable_now && cmd_queue == stop_queue;
  assign word_ready = !cmd_valid || cmd_done;

  always @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else if (word_ready) begin
      cmd_valid <= word_valid;
    end
  end

  always @(posedge clk) begin
    if (word_ready && word_valid) begin
      cmd_opcode  <= word_data[63:60];
      cmd_queue   <= word_data[53:48];
      cmd_payload <= word_data[41:0];
    end
  end

  // the epoch step is registered to keep the flag lookup off the context and fault paths. It lands
  // one cycle after the disable, which orders it after any context op already in flight.
  always @(posedge clk) begin
    if (rst) begin
      inc_valid <= 1'b0;
    end else begin
      inc_valid <= disable_now || stop_taken;
    end
  end

  always @(posedge clk) begin
    inc_queue <= stop_taken ? stop_queue : cmd_queue;
  end

  // live query for the held word
  assign query_queue = cmd_queue;

  always @(posedge clk) begin
    if (rst) begin
      live_known <= 1'b0;
      live_seen  <= 1'b0;
    end else begin
      live_known <= cmd_valid && !cmd_done && !disable_now;
      live_seen  <= query_live || notice_pending && stop_queue == cmd_queue;
    end
  end

  // per-queue flags
  generate
    for (i = 0; i < 64; i = i + 1) begin : g_flags
      wire command_here = cmd_queue == i;
      wire set_here     = (doorbell_now && command_here) || (set_valid && (set_queue == i) && enable_vec[i]);
      wire off_here     = (disable_now || enable_now) && command_here;
      wire clear_here   = clr_valid && (clr_queue == i) && !touched[i];
      wire stop_here    = stop_taken && (stop_queue == i);

      always @(posedge clk) begin
        if (rst || stop_here) begin
          enable_vec[i] <= 1'b0;
        end else if (enable_now && command_here) begin
          enable_vec[i] <= 1'b1;
        end else if (disable_now && command_here) begin
          enable_vec[i] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (rst || off_here || stop_here) begin
          pending_vec[i] <= 1'b0;
        end else if (set_here) begin
          pending_vec[i] <= 1'b1;
        end else if (clear_here) begin
          pending_vec[i] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          touched[i] <= 1'b0;
        end else if (set_here) begin
          touched[i] <= 1'b1;
        end else if (grant_valid && (grant_queue == i)) begin
          touched[i] <= 1'b0;
        end
      end
    end
  endgenerate

  // write pointers, one clock gate per queue
  assign wptr_write = doorbell_now || enable_now;
  assign wptr_value = (rst || enable_now) ? 20'd0 : cmd_payload[19:0];

  generate
    for (i = 0; i < 64; i = i + 1) begin : g_wptr
      reg [19:0] value;

      clock_gate u_wptr_gate (
        .clk         (clk),
        .enable      (rst || (wptr_write && (cmd_queue == i))),
        .test_enable (scan_en),
        .gated_clk   (wptr_clk[i])
      );

      always @(posedge wptr_clk[i]) begin
        value <= wptr_value;
      end

      assign wptr_word[i] = value;
    end
  endgenerate

  assign wptr_data = wptr_word[wptr_queue];

endmodule
