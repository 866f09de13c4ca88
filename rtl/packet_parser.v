module packet_parser (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         beat_valid,
  output wire         beat_ready,
  input  wire [255:0] beat_data,
  input  wire         beat_half,
  input  wire [6:0]   beat_line,
  input  wire [5:0]   beat_queue,
  input  wire [3:0]   beat_epoch,
  input  wire [1:0]   beat_level,
  input  wire [15:0]  beat_index,
  input  wire [3:0]   beat_first_dw,
  input  wire [4:0]   beat_end_dw,
  input  wire         beat_buf_end,
  input  wire         beat_cont,
  input  wire         beat_restart,

  input  wire [255:0] epoch_vec,

  output reg          redirect_valid,
  input  wire         redirect_ready,
  output reg          redirect_return,
  output reg  [5:0]   redirect_queue,
  output reg  [3:0]   redirect_epoch,
  output reg  [19:0]  redirect_ptr,
  output reg  [41:0]  redirect_base,
  output reg  [19:0]  redirect_size,

  output reg          disp_valid,
  input  wire         disp_ready,
  output reg  [255:0] disp_data,
  output reg  [3:0]   disp_count,
  output reg  [5:0]   disp_queue,

  output reg          consume_valid,
  output reg  [6:0]   consume_line,
  output reg  [5:0]   consume_queue
);

  genvar slot;
  genvar dword;
  integer queue;

  // input skid buffer: ready comes from a flop
  localparam BEAT_W = 304;

  wire [BEAT_W-1:0] beat_bus;
  reg               head_valid;
  reg               spare_valid;
  reg  [BEAT_W-1:0] head_beat;
  reg  [BEAT_W-1:0] spare_beat;
  wire              beat_push;
  wire              head_pop;
  wire              head_load;
  wire              spare_load;
  wire              head_clk;
  wire              spare_clk;

  assign beat_bus = {beat_restart, beat_cont, beat_buf_end, beat_end_dw, beat_first_dw, beat_index, beat_level, beat_epoch, beat_queue, beat_line, beat_half, beat_data};
  assign beat_ready = !spare_valid;
  assign beat_push = beat_valid && !spare_valid;
  assign head_load = spare_valid ? head_pop : beat_push && (!head_valid || head_pop);
  assign spare_load = beat_push && head_valid && !head_pop;

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= spare_valid || beat_push || head_valid && !head_pop;
      spare_valid <= spare_valid ? !head_pop : spare_load;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head_beat <= spare_valid ? spare_beat : beat_bus;
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge spare_clk) begin
    spare_beat <= beat_bus;
  end

  // head fields
  wire [255:0] head_data;
  wire         head_half;
  wire [6:0]   head_line;
  wire [5:0]   head_queue;
  wire [3:0]   head_epoch;
  wire [1:0]   head_level;
  wire [15:0]  head_index;
  wire [3:0]   head_first_dw;
  wire [4:0]   head_end_dw;
  wire         head_buf_end;
  wire         head_cont;
  wire         head_restart;

  assign head_data = head_beat[255:0];
  assign head_half = head_beat[256];
  assign head_line = head_beat[263:257];
  assign head_queue = head_beat[269:264];
  assign head_epoch = head_beat[273:270];
  assign head_level = head_beat[275:274];
  assign head_index = head_beat[291:276];
  assign head_first_dw = head_beat[295:292];
  assign head_end_dw = head_beat[300:296];
  assign head_buf_end = head_beat[301];
  assign head_cont = head_beat[302];
  assign head_restart = head_beat[303];

  // last redirect, cleared once the queue's epoch has moved on
  reg        last_valid;
  reg  [5:0] last_queue;
  reg  [3:0] last_epoch;
  wire       last_moved;

  assign last_moved = epoch_vec[last_queue*4 +: 4] != last_epoch;

  // per-queue restart offsets
  reg  [4:0] restart_dw [0:63];

  // decode stage: line checks and dword range of the beat
  wire       head_stale;
  wire       head_redirected;
  reg        line_dropped;
  wire       head_drop;
  wire [4:0] range_start;
  wire [4:0] range_base;
  wire [4:0] low_raw;
  wire [4:0] high_raw;
  wire [3:0] low;
  wire [3:0] high;
  wire       head_empty;
  wire [3:0] head_count;
  wire [7:0] head_mask;
  wire       head_has_end;

  assign head_stale = epoch_vec[head_queue*4 +: 4] != head_epoch;
  assign head_redirected = last_valid && head_queue == last_queue && head_epoch == last_epoch;
  assign head_drop = head_stale || head_redirected || head_half && line_dropped;
  assign range_start = head_restart ? restart_dw[head_queue] : {1'b0, head_first_dw};
  assign range_base = {1'b0, head_half, 3'b000};
  assign low_raw = range_start > range_base ? range_start - range_base : 5'd0;
  assign high_raw = head_end_dw > range_base ? head_end_dw - range_base : 5'd0;
  assign low = low_raw > 5'd8 ? 4'd8 : low_raw[3:0];
  assign high = high_raw > 5'd8 ? 4'd8 : high_raw[3:0];
  assign head_empty = low >= high;
  assign head_count = head_empty ? 4'd0 : high - low;
  assign head_has_end = !head_empty && high_raw != 5'd0 && high_raw <= 5'd8;

  generate
    for (dword = 0; dword < 8; dword = dword + 1) begin : g_mask
      assign head_mask[dword] = dword >= low && dword < high;
    end
  endgenerate

  // decode register
  reg          p_valid;
  reg          p_drop;
  reg  [255:0] p_data;
  reg          p_half;
  reg  [6:0]   p_line;
  reg  [5:0]   p_queue;
  reg  [3:0]   p_epoch;
  reg  [1:0]   p_level;
  reg  [15:0]  p_index;
  reg  [4:0]   p_end_dw;
  reg          p_cont;
  reg  [7:0]   p_mask;
  reg  [3:0]   p_count;
  reg  [2:0]   p_low;
  reg          p_ib_end;
  wire         p_take;
  wire         p_drop_now;
  wire         p_clk;

  assign head_pop = head_valid && (!p_valid || p_take);
  assign p_drop_now = p_drop || last_valid && p_queue == last_queue && p_epoch == last_epoch;

  always @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
      line_dropped <= 1'b0;
    end else begin
      if (head_pop) begin
        p_valid <= 1'b1;
      end else if (p_take) begin
        p_valid <= 1'b0;
      end
      if (head_pop && !head_half) begin
        line_dropped <= head_stale;
      end
    end
  end

  // a held beat picks up a redirect issued while it waits
  always @(posedge clk) begin
    if (head_pop) begin
      p_drop <= head_drop;
    end else begin
      p_drop <= p_drop_now;
    end
  end

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  always @(posedge p_clk) begin
    p_data <= head_data;
    p_half <= head_half;
    p_line <= head_line;
    p_queue <= head_queue;
    p_epoch <= head_epoch;
    p_level <= head_level;
    p_index <= head_index;
    p_end_dw <= head_end_dw;
    p_cont <= head_cont;
    p_mask <= head_mask;
    p_count <= head_count;
    p_low <= low[2:0];
    p_ib_end <= head_has_end && head_buf_end && head_level != 2'd0;
  end

  // aligner: slot = dword position within the line
  wire [511:0] slots;
  reg  [3:0]   read_slot;
  reg  [4:0]   fill;
  reg  [15:0]  read_index;
  reg          ctx_valid;
  reg  [5:0]   ctx_queue;
  reg  [3:0]   ctx_epoch;
  reg  [1:0]   ctx_level;
  reg  [4:0]   ctx_end_dw;
  reg          ib_end;

  // window of eight dwords from the read slot
  wire [479:0] rotate_8;
  wire [351:0] rotate_4;
  wire [287:0] rotate_2;
  wire [255:0] window;

  assign rotate_8 = read_slot[3] ? {slots[223:0], slots[511:256]} : slots[479:0];
  assign rotate_4 = read_slot[2] ? rotate_8[479:128] : rotate_8[351:0];
  assign rotate_2 = read_slot[1] ? rotate_4[351:64] : rotate_4[287:0];
  assign window = read_slot[0] ? rotate_2[287:32] : rotate_2[255:0];

  // head packet
  wire [1:0]  kind;
  wire [2:0]  length_minus_one;
  wire [3:0]  length;
  wire        complete;
  wire        call_ok;
  wire        out_ready;
  wire        redirect_free;
  wire        fire;
  wire        dispatch;
  wire        jump;
  wire        ret;
  wire        drained;

  assign kind = window[31:30];
  assign length_minus_one = window[2:0];
  assign length = {1'b0, length_minus_one} + 4'd1;
  assign complete = fill > {2'b00, length_minus_one};
  assign call_ok = length_minus_one >= 3'd3 && window[115:96] != 20'd0 && ctx_level != 2'd2;
  assign redirect_free = !redirect_valid && !last_valid;
  assign fire = complete && (kind == 2'd0 ? out_ready : (kind == 2'd1 ? redirect_free : 1'b1));
  assign dispatch = fire && kind == 2'd0;
  assign jump = fire && kind == 2'd1 && call_ok;
  assign ret = ib_end && !complete && redirect_free;
  assign drained = fill == 5'd0 || fire && fill == {1'b0, length};

  // taking the decoded beat
  wire       p_new;
  wire       end_ok;
  wire       space_ok;
  wire       p_write;
  wire       p_start;
  wire [3:0] p_slot;

  assign p_new = !p_half && (p_drop_now || !p_cont || !ctx_valid || p_queue != ctx_queue);
  assign end_ok = !ib_end && !jump && (!complete || fire && fill == {1'b0, length});
  assign space_ok = !jump && !ret && {1'b0, fill} + {2'b00, p_count} <= 6'd16 + (fire ? {2'b00, length} : 6'd0);
  assign p_take = p_valid && (p_new ? end_ok : p_drop_now || space_ok);
  assign p_write = p_take && !p_drop_now;
  assign p_start = p_write && p_count != 4'd0 && (p_new || drained);
  assign p_slot = {p_half, p_low};

  // slot writes
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
      wire        slot_clk;
      wire        slot_write;
      reg  [31:0] slot_data;

      assign slot_write = p_write && p_half == (slot / 8 == 1) && p_mask[slot % 8];

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_data <= p_data[(slot % 8)*32 +: 32];
      end

      assign slots[slot*32 +: 32] = slot_data;
    end
  endgenerate

  // read slot, fill level and context
  wire [4:0] fill_after;
  wire [4:0] after_offset;

  assign after_offset = {1'b0, read_slot} + {1'b0, length};

  assign fill_after = fire ? fill - {1'b0, length} : fill;

  always @(posedge clk) begin
    if (rst) begin
      read_slot <= 4'd0;
      fill <= 5'd0;
      ctx_valid <= 1'b0;
      ib_end <= 1'b0;
    end else begin
      if (p_start) begin
        read_slot <= p_slot;
      end else if (fire) begin
        read_slot <= read_slot + length;
      end
      if (jump || ret || p_take && p_new) begin
        fill <= p_write ? {1'b0, p_count} : 5'd0;
      end else begin
        fill <= fill_after + (p_write ? {1'b0, p_count} : 5'd0);
      end
      if (p_take && p_new) begin
        ctx_valid <= !p_drop_now;
      end
      if (jump || ret || p_take && p_new) begin
        ib_end <= p_write && p_ib_end;
      end else if (p_write && p_ib_end) begin
        ib_end <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (p_take && p_new) begin
      ctx_queue <= p_queue;
      ctx_epoch <= p_epoch;
      ctx_level <= p_level;
      ctx_end_dw <= p_end_dw;
    end
    if (p_start) begin
      read_index <= p_index;
    end else if (fire && after_offset[4]) begin
      read_index <= read_index + 16'd1;
    end
  end

  // restart offset of the queue whose packet stream is cut
  wire [4:0] restart_value;

  assign restart_value = drained ? ctx_end_dw : {1'b0, read_slot};

  always @(posedge clk) begin
    if (rst) begin
      for (queue = 0; queue < 64; queue = queue + 1) begin
        restart_dw[queue] <= 5'd0;
      end
    end else if (p_take && p_new && ctx_valid) begin
      restart_dw[ctx_queue] <= restart_value;
    end
  end

  // redirect requests

  always @(posedge clk) begin
    if (rst) begin
      redirect_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      if (jump || ret) begin
        redirect_valid <= 1'b1;
      end else if (redirect_ready) begin
        redirect_valid <= 1'b0;
      end
      if (jump || ret) begin
        last_valid <= 1'b1;
      end else if (last_moved) begin
        last_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (jump || ret) begin
      redirect_return <= ret;
      redirect_queue <= ctx_queue;
      redirect_epoch <= ctx_epoch;
      redirect_ptr <= {read_index, 4'b0000} + {15'd0, after_offset};
      redirect_base <= {window[79:64], window[63:38]};
      redirect_size <= window[115:96];
      last_queue <= ctx_queue;
      last_epoch <= ctx_epoch;
    end
  end

  // packet with dwords at and above its length cleared
  wire [255:0] packet;

  generate
    for (dword = 0; dword < 8; dword = dword + 1) begin : g_packet
      assign packet[dword*32 +: 32] = dword < length ? window[dword*32 +: 32] : 32'd0;
    end
  endgenerate

  // output skid buffer at the dispatcher pins
  reg          spare_out_valid;
  reg  [265:0] spare_out;
  wire         out_load;
  wire         spare_out_load;
  wire         out_clk;
  wire         spare_out_clk;

  assign out_ready = !spare_out_valid;
  assign out_load = spare_out_valid ? disp_ready : dispatch && (!disp_valid || disp_ready);
  assign spare_out_load = dispatch && disp_valid && !disp_ready;

  always @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
      spare_out_valid <= 1'b0;
    end else begin
      disp_valid <= spare_out_valid || dispatch || disp_valid && !disp_ready;
      spare_out_valid <= spare_out_valid ? !disp_ready : spare_out_load;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    if (spare_out_valid) begin
      disp_data <= spare_out[255:0];
      disp_count <= spare_out[259:256];
      disp_queue <= spare_out[265:260];
    end else begin
      disp_data <= packet;
      disp_count <= length;
      disp_queue <= ctx_queue;
    end
  end

  clock_gate u_spare_out_gate (
    .clk         (clk),
    .enable      (spare_out_load),
    .test_enable (scan_en),
    .gated_clk   (spare_out_clk)
  );

  always @(posedge spare_out_clk) begin
    spare_out <= {ctx_queue, length, packet};
  end

  // consume event per line
  always @(posedge clk) begin
    if (rst) begin
      consume_valid <= 1'b0;
    end else begin
      consume_valid <= p_take && p_half;
    end
  end

  always @(posedge clk) begin
    consume_line <= p_line;
    consume_queue <= p_queue;
  end

endmodule
