module queue_context (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         ctx_req_valid,
  output wire         ctx_req_ready,
  input  wire [1:0]   ctx_req_op,
  input  wire [5:0]   ctx_req_queue,
  input  wire [3:0]   ctx_req_epoch,
  input  wire [1:0]   ctx_req_level,
  input  wire [19:0]  ctx_req_ptr,
  input  wire [41:0]  ctx_req_base,
  input  wire [19:0]  ctx_req_size,
  output wire         ctx_rsp_valid,
  output wire [255:0] ctx_rsp_row,
  output wire [3:0]   ctx_rsp_epoch,
  input  wire         cfg_valid,
  output wire         cfg_ready,
  input  wire         cfg_op,
  input  wire [5:0]   cfg_queue,
  input  wire [41:0]  cfg_data,
  input  wire         inc_valid,
  input  wire [5:0]   inc_queue,
  output wire [255:0] epoch_vec,
  output reg          epoch_change_valid,
  output reg  [5:0]   epoch_change_queue
);

  localparam [2:0] OP_READ   = 3'd0;
  localparam [2:0] OP_UPDATE = 3'd1;
  localparam [2:0] OP_JUMP   = 3'd2;
  localparam [2:0] OP_RETURN = 3'd3;
  localparam [2:0] OP_BASE   = 3'd4;
  localparam [2:0] OP_ENABLE = 3'd5;

  genvar i;

  // stage A arbitration, fetch port first
  wire         take_fetch;
  wire         take_config;
  wire         take;
  wire [2:0]   a_op;
  wire [5:0]   a_queue;
  wire         a_disable_hit;
  wire         a_redirect_hit;
  wire [3:0]   a_epoch;

  // stage B bypass and modify
  reg          b_valid;
  reg  [2:0]   b_op;
  reg  [5:0]   b_queue;
  reg  [3:0]   b_epoch;
  reg  [1:0]   b_level;
  reg  [19:0]  b_ptr;
  reg  [41:0]  b_base;
  reg  [19:0]  b_size;
  reg  [3:0]   b_current_epoch;
  wire         b_clk;
  wire [255:0] macro_row;
  wire [255:0] b_row;
  wire         b_epoch_match;
  wire [1:0]   b_row_level;
  wire         b_apply;
  wire         b_redirect;
  wire         b_redirect_apply;
  wire         b_epoch_step;
  wire         b_write;
  wire [19:0]  b_ring_mask;
  reg  [255:0] b_new_row;

  // stage C write and read answer
  reg          c_write;
  reg          c_read;
  reg  [5:0]   c_queue;
  reg  [3:0]   c_epoch;
  reg  [255:0] c_row;
  wire         c_clk;

  wire [3:0]   epoch [0:63];

  assign ctx_req_ready = !c_write;
  assign cfg_ready     = !c_write && !ctx_req_valid;
  assign take_fetch    = ctx_req_valid && !c_write;
  assign take_config   = cfg_valid && cfg_ready;
  assign take          = take_fetch || take_config;
  assign a_op          = take_fetch ? {1'b0, ctx_req_op} : (cfg_op ? OP_ENABLE : OP_BASE);
  assign a_queue       = take_fetch ? ctx_req_queue : cfg_queue;

  // the epoch is read in stage A and corrected for the increments that land at this edge, so stage B
  // starts from a flop and the epoch update stays short.
  assign a_disable_hit  = inc_valid && (inc_queue == a_queue);
  assign a_redirect_hit = b_valid && b_epoch_step && (b_queue == a_queue);
  assign a_epoch        = epoch[a_queue] + {2'd0, a_disable_hit && a_redirect_hit, a_disable_hit != a_redirect_hit};

  // one-port macro, so a row write in stage C holds stage A for that cycle
  sram_64x256 u_context_sram (
    .clk   (clk),
    .ce    (c_write || take),
    .we    (c_write),
    .addr  (c_write ? c_queue : a_queue),
    .wdata (c_row),
    .rdata (macro_row)
  );

  always @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= take;
    end
  end

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always @(posedge b_clk) begin
    b_op    <= a_op;
    b_queue <= a_queue;
    b_epoch <= ctx_req_epoch;
    b_level <= ctx_req_level;
    b_ptr   <= ctx_req_ptr;
    b_base  <= take_fetch ? ctx_req_base : cfg_data;
    b_size  <= ctx_req_size;
    b_current_epoch <= a_epoch;
  end

  // the row written in stage C this cycle is newer than the macro's
  assign b_row = (c_write && (c_queue == b_queue)) ? c_row : macro_row;

  assign b_epoch_match   = b_epoch == b_current_epoch;
  assign b_row_level     = b_row[73:72];

  assign b_redirect = (b_op == OP_JUMP) || (b_op == OP_RETURN);

  // a return point at the ring's end wraps to dword 0
  generate
    for (i = 0; i < 20; i = i + 1) begin : g_mask
      assign b_ring_mask[i] = i < ({1'b0, b_row[45:42]} + 5'd4);
    end
  endgenerate

  assign b_redirect_apply = b_redirect && b_epoch_match;
  assign b_apply = ((b_op == OP_UPDATE) && b_epoch_match && (b_level == b_row_level)) || b_redirect_apply;

  // an enable steps the epoch as well, so an update from a run read before it is dropped
  assign b_epoch_step = b_redirect_apply || (b_op == OP_ENABLE);
  assign b_write = b_valid && (b_apply || (b_op == OP_BASE) || (b_op == OP_ENABLE));

  always @(*) begin
    b_new_row = b_row;
    case (b_op)
      OP_UPDATE: begin
        case (b_row_level)
          2'd0:    b_new_row[71:52]   = b_ptr;
          2'd1:    b_new_row[156:137] = b_ptr;
          default: b_new_row[238:219] = b_ptr;
        endcase
        b_new_row[74] = 1'b0;
      end
      OP_JUMP: begin
        if (b_row_level == 2'd0) begin
          b_new_row[71:52]   = b_ptr & b_ring_mask;
          b_new_row[116:75]  = b_base;
          b_new_row[136:117] = b_size;
          b_new_row[156:137] = 20'd0;
          b_new_row[73:72]   = 2'd1;
        end else begin
          b_new_row[156:137] = b_ptr;
          b_new_row[198:157] = b_base;
          b_new_row[218:199] = b_size;
          b_new_row[238:219] = 20'd0;
          b_new_row[73:72]   = 2'd2;
        end
        b_new_row[74] = 1'b1;
      end
      OP_RETURN: begin
        // a call that ended a level-1 buffer returns through level 1 straight to the ring
        if ((b_row_level == 2'd2) && (b_row[156:137] != b_row[136:117])) begin
          b_new_row[73:72] = 2'd1;
        end else begin
          b_new_row[73:72] = 2'd0;
        end
        b_new_row[74] = 1'b1;
      end
      OP_BASE: begin
        b_new_row[41:0] = b_base;
      end
      OP_ENABLE: begin
        b_new_row[45:42] = b_base[3:0];
        b_new_row[51:46] = b_base[9:4];
        b_new_row[71:52] = 20'd0;
        b_new_row[73:72] = 2'd0;
        b_new_row[74]    = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // epochs
  generate
    for (i = 0; i < 64; i = i + 1) begin : g_epoch
      wire redirect_here = b_valid && b_epoch_step && (b_queue == i);
      wire disable_here  = inc_valid && (inc_queue == i);

      reg [3:0] value;

      always @(posedge clk) begin
        if (rst) begin
          value <= 4'd0;
        end else if (redirect_here || disable_here) begin
          value <= value + {2'd0, redirect_here && disable_here, redirect_here != disable_here};
        end
      end

      assign epoch[i] = value;
      assign epoch_vec[4*i +: 4] = value;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      epoch_change_valid <= 1'b0;
    end else begin
      epoch_change_valid <= b_valid && b_epoch_step;
    end
  end

  always @(posedge clk) begin
    epoch_change_queue <= b_queue;
  end

  // stage C
  always @(posedge clk) begin
    if (rst) begin
      c_write <= 1'b0;
      c_read  <= 1'b0;
    end else begin
      c_write <= b_write;
      c_read  <= b_valid && (b_op == OP_READ);
    end
  end

  clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always @(posedge c_clk) begin
    c_queue <= b_queue;
    c_epoch <= b_current_epoch;
    c_row   <= b_new_row;
  end

  assign ctx_rsp_valid = c_read;
  assign ctx_rsp_row   = c_row;
  assign ctx_rsp_epoch = c_epoch;

endmodule
