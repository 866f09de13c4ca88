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
  input  wire [1:0]   beat_code,
  output wire         bad_done,

  input  wire [255:0] epoch_vec,
  input  wire         inc_valid,
  input  wire [5:0]   inc_queue,
  input  wire         disable_valid,
  input  wire [5:0]   disable_queue,

  output reg          stop_request,
  output reg  [5:0]   stop_queue,
  output reg          notice_pending,
  input  wire         stop_taken,
  input  wire         stop_cancel,

  input  wire [5:0]   query_queue,
  output wire         query_live,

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

  // restart offsets, written a cycle late
  reg        restart_write;
  reg  [5:0] restart_queue;
  reg  [4:0] restart_value;
  reg  [4:0] restart_dw [0:63];

  // input skid buffer
  localparam BEAT_W = 300;

  wire [BEAT_W-1:0] beat_bus;
  reg               head_valid;
  reg               spare_valid;
  reg  [BEAT_W-1:0] head_beat;
  reg  [BEAT_W-1:0] spare_beat;
  reg  [4:0]        head_start;
  reg  [4:0]        spare_start;
  wire              beat_push;
  wire              head_pop;
  wire              head_load;
  wire              spare_load;
  wire              head_clk;
  wire              spare_clk;
  wire [4:0]        beat_start;
  wire              head_snoop;
  wire [4:0]        head_start_now;

  assign beat_bus = {beat_restart, beat_cont, beat_buf_end, beat_end_dw, beat_index, beat_level, beat_epoch, beat_queue, beat_line, beat_half, beat_data};
  assign beat_ready = !spare_valid;
  assign beat_push = beat_valid && !spare_valid;
  assign head_load = spare_valid ? head_pop : beat_push && (!head_valid || head_pop);
  assign spare_load = beat_push && head_valid && !head_pop;

  // head fields
  wire [255:0] head_data;
  wire         head_half;
  wire [6:0]   head_line;
  wire [5:0]   head_queue;
  wire [3:0]   head_epoch;
  wire [1:0]   head_level;
  wire [15:0]  head_index;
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
  assign head_end_dw = head_beat[296:292];
  assign head_buf_end = head_beat[297];
  assign head_cont = head_beat[298];
  assign head_restart = head_beat[299];

  // start dword of the beat's line
  assign beat_start = !beat_restart ? {1'b0, beat_first_dw} : (restart_write && restart_queue == beat_queue ? restart_value : restart_dw[beat_queue]);

  // A beat looked up just before a restart write reaches the head a cycle later, so the head takes the write in flight.
  assign head_snoop = restart_write && head_restart && head_queue == restart_queue;
  assign head_start_now = head_snoop ? restart_value : head_start;

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= spare_valid || beat_push || head_valid && !head_pop;
      spare_valid <= spare_valid ? !head_pop : spare_load;
    end
  end

  always @(posedge clk) begin
    if (head_load) begin
      head_start <= spare_valid ? spare_start : beat_start;
    end else begin
      head_start <= head_start_now;
    end
    if (spare_load) begin
      spare_start <= beat_start;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  reg  [1:0] head_code;
  reg  [1:0] spare_code;

  always @(posedge head_clk) begin
    head_beat <= spare_valid ? spare_beat : beat_bus;
    head_code <= spare_valid ? spare_code : beat_code;
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge spare_clk) begin
    spare_beat <= beat_bus;
    spare_code <= beat_code;
  end

  // last redirect
  reg        last_valid;
  reg  [5:0] last_queue;
  reg  [3:0] last_epoch;
  wire       last_moved;

  assign last_moved = epoch_vec[last_queue*4 +: 4] != last_epoch;

  // decode stage
  wire       head_stale;
  wire       head_redirected;
  reg        line_dropped;
  wire       head_drop;
  wire [4:0] range_start;
  wire [3:0] low;
  wire [3:0] high;
  wire       head_empty;
  wire [3:0] head_count;
  wire [7:0] head_mask;
  wire       head_has_end;

  assign head_stale = epoch_vec[head_queue*4 +: 4] != head_epoch;
  assign head_redirected = last_valid && head_queue == last_queue && head_epoch == last_epoch;
  assign head_drop = head_stale || head_redirected || head_half && line_dropped;
  assign range_start = head_start_now;
  assign low = head_half ? (range_start[4] ? 4'd8 : (range_start[3] ? {1'b0, range_start[2:0]} : 4'd0)) : (range_start[4] || range_start[3] ? 4'd8 : {1'b0, range_start[2:0]});
  assign high = head_half ? (head_end_dw[4] ? 4'd8 : (head_end_dw[3] ? {1'b0, head_end_dw[2:0]} : 4'd0)) : (head_end_dw[4] || head_end_dw[3] ? 4'd8 : {1'b0, head_end_dw[2:0]});
  assign head_empty = low >= high;
  assign head_count = head_empty ? 4'd0 : high - low;
  assign head_has_end = !head_empty && (head_half ? head_end_dw > 5'd8 : head_end_dw <= 5'd8);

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
  reg  [1:0]   p_code;
  wire         p_take;
  wire         p_drop_now;
  wire         p_bad;
  wire         p_cut;
  reg          stop_valid;
  reg  [3:0]   stop_epoch;
  wire         stop_match;

  // A beat of a bad line with a dword in range is dropped like a stale one, and so is every later
  // beat of a stopped queue until its epoch moves.
  assign head_pop = head_valid && (!p_valid || p_take);
  assign p_bad = p_code != 2'b00 && p_count != 4'd0;
  assign p_cut = last_valid && p_queue == last_queue && p_epoch == last_epoch;
  assign stop_match = stop_valid && p_queue == stop_queue && p_epoch == stop_epoch;
  assign p_drop_now = p_drop || p_bad || stop_match || p_cut;

  always @(posedge clk) begin
    if (rst) begin
      p_code <= 2'b00;
    end else if (head_pop) begin
      p_code <= head_code;
    end
  end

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

  // A held beat picks up a redirect issued while it waits, because the redirect register clears once the epoch moves.
  always @(posedge clk) begin
    if (head_pop) begin
      p_drop <= head_drop;
    end else begin
      p_drop <= p_drop_now;
    end
  end

  // The decode register loads through an enable, not a clock gate: head_pop depends on p_take late in
  // the cycle and misses a clock gate's enable setup after the tree.
  always @(posedge clk) begin
    if (head_pop) begin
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
  end

  // aligner slots by dword within the line
  wire [511:0] slots;
  reg  [3:0]   read_slot;
  reg  [15:0]  read_select;
  reg  [4:0]   fill;
  reg  [15:0]  read_index;
  reg          ctx_valid;
  reg  [5:0]   ctx_queue;
  reg  [3:0]   ctx_epoch;
  reg  [1:0]   ctx_level;
  reg  [4:0]   ctx_end_dw;
  reg          ib_end;

  // packet window
  wire [479:0] rotate_8;
  wire [351:0] rotate_4;
  wire [287:0] rotate_2;
  wire [255:0] window;

  assign rotate_8 = read_slot[3] ? {slots[223:0], slots[511:256]} : slots[479:0];
  assign rotate_4 = read_slot[2] ? rotate_8[479:128] : rotate_8[351:0];
  assign rotate_2 = read_slot[1] ? rotate_4[351:64] : rotate_4[287:0];
  assign window = read_slot[0] ? rotate_2[287:32] : rotate_2[255:0];

  // Header bits come through the one-hot read slot, which is shorter than the shifter.
  wire [79:0] header_terms;
  wire [4:0]  header;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_header
      assign header_terms[slot] = read_select[slot] && slots[slot*32];
      assign header_terms[16+slot] = read_select[slot] && slots[slot*32+1];
      assign header_terms[32+slot] = read_select[slot] && slots[slot*32+2];
      assign header_terms[48+slot] = read_select[slot] && slots[slot*32+30];
      assign header_terms[64+slot] = read_select[slot] && slots[slot*32+31];
    end
    for (dword = 0; dword < 5; dword = dword + 1) begin : g_header_bit
      assign header[dword] = |header_terms[dword*16 +: 16];
    end
  endgenerate

  // fill compares per packet length
  wire [5:0] fill_sum;
  wire       room_now;
  wire [7:0] fill_above;
  wire [7:0] fill_equal;
  wire [7:0] room_after;
  wire [39:0] fill_less;
  wire [39:0] sum_less;

  assign fill_sum = {1'b0, fill} + {2'b00, p_count};
  assign room_now = fill_sum <= 6'd16;

  generate
    for (dword = 0; dword < 8; dword = dword + 1) begin : g_fill
      assign fill_above[dword] = fill > dword;
      assign fill_equal[dword] = fill == dword + 1;
      assign room_after[dword] = fill_sum <= dword + 17;
      assign fill_less[dword*5 +: 5] = fill - dword - 1;
      assign sum_less[dword*5 +: 5] = fill_sum[4:0] - dword - 1;
    end
  endgenerate

  // length of the packet after the head, for every head length
  wire [47:0] length_bits;
  wire [23:0] next_length;
  wire [7:0]  next_complete;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_length_bits
      assign length_bits[slot] = slots[slot*32];
      assign length_bits[16+slot] = slots[slot*32+1];
      assign length_bits[32+slot] = slots[slot*32+2];
    end
    for (dword = 0; dword < 8; dword = dword + 1) begin : g_next
      wire [15:0] next_select;

      assign next_select = {read_select[14-dword:0], read_select[15:15-dword]};
      assign next_length[dword*3] = |(next_select & length_bits[15:0]);
      assign next_length[dword*3+1] = |(next_select & length_bits[31:16]);
      assign next_length[dword*3+2] = |(next_select & length_bits[47:32]);
      assign next_complete[dword] = !fill_equal[dword] && fill_less[dword*5 +: 5] > {2'b00, next_length[dword*3 +: 3]};
    end
  endgenerate

  // head packet
  wire [1:0]  kind;
  wire [2:0]  length_minus_one;
  wire [3:0]  length;
  wire        complete;
  wire        fill_is_length;
  wire        call_ok;
  reg         call_seen;
  reg         call_valid;
  wire        out_ready;
  wire        redirect_free;
  wire        fire;
  wire        dispatch;
  wire        jump;
  wire        ret;
  wire        drained;
  wire        cut_after;

  assign kind = header[4:3];
  assign length_minus_one = header[2:0];
  assign length = {1'b0, length_minus_one} + 4'd1;
  assign complete = fill != 5'd0 && fill_above[length_minus_one];
  assign fill_is_length = fill_equal[length_minus_one];
  assign call_ok = length_minus_one >= 3'd3 && window[115:96] != 20'd0 && ctx_level != 2'd2;
  assign redirect_free = !redirect_valid && !last_valid;
  assign fire = complete && (kind == 2'd0 ? out_ready : (kind == 2'd1 ? redirect_free && call_seen : 1'b1));
  assign dispatch = fire && kind == 2'd0;
  assign jump = fire && kind == 2'd1 && call_valid;
  assign ret = ib_end && !complete && redirect_free;
  assign drained = fill == 5'd0 || fire && fill_is_length;
  assign cut_after = fire && !next_complete[length_minus_one];

  // taking the decoded beat
  wire       p_new;
  wire       end_ok;
  wire       space_ok;
  wire       p_write;
  wire       p_start;
  wire [3:0] p_slot;

  assign p_new = !p_half && (p_drop_now || !p_cont || !ctx_valid || p_queue != ctx_queue);
  assign end_ok = !ib_end && !jump && (!complete || cut_after);
  assign space_ok = !jump && !ret && (room_now || fire && room_after[length_minus_one]);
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

  // next read slot
  wire [4:0]  after_offset;
  wire [15:0] start_select;
  reg  [15:0] advance_select;

  assign after_offset = {1'b0, read_slot} + {1'b0, length};
  assign start_select = 16'd1 << p_slot;

  always @* begin
    case (length_minus_one)
      3'd0: advance_select = {read_select[14:0], read_select[15]};
      3'd1: advance_select = {read_select[13:0], read_select[15:14]};
      3'd2: advance_select = {read_select[12:0], read_select[15:13]};
      3'd3: advance_select = {read_select[11:0], read_select[15:12]};
      3'd4: advance_select = {read_select[10:0], read_select[15:11]};
      3'd5: advance_select = {read_select[9:0], read_select[15:10]};
      3'd6: advance_select = {read_select[8:0], read_select[15:9]};
      default: advance_select = {read_select[7:0], read_select[15:8]};
    endcase
  end

  // An indirect-buffer call is checked in the cycle before it fires, to keep the size compare off the fire path.
  always @(posedge clk) begin
    if (rst) begin
      call_seen <= 1'b0;
    end else begin
      call_seen <= complete && kind == 2'd1 && !fire && !ret;
    end
  end

  always @(posedge clk) begin
    call_valid <= call_ok;
  end

  // read slot, fill level and context
  always @(posedge clk) begin
    if (rst) begin
      read_slot <= 4'd0;
      read_select <= 16'd1;
      fill <= 5'd0;
      ctx_valid <= 1'b0;
      ib_end <= 1'b0;
    end else begin
      if (p_start) begin
        read_slot <= p_slot;
        read_select <= start_select;
      end else if (fire) begin
        read_slot <= after_offset[3:0];
        read_select <= advance_select;
      end
      if (jump || ret || p_take && p_new) begin
        fill <= p_write ? {1'b0, p_count} : 5'd0;
      end else if (fire) begin
        fill <= p_write ? sum_less[length_minus_one*5 +: 5] : fill_less[length_minus_one*5 +: 5];
      end else begin
        fill <= p_write ? fill_sum[4:0] : fill;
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
    end
    // end of the stream's latest line, the restart point when the stream is cut without a packet open
    if (p_take) begin
      ctx_end_dw <= p_end_dw;
    end
    if (p_start) begin
      read_index <= p_index;
    end else if (fire && after_offset[4]) begin
      read_index <= read_index + 16'd1;
    end
  end

  // restart offset of the cut stream
  always @(posedge clk) begin
    if (rst) begin
      restart_write <= 1'b0;
    end else begin
      restart_write <= p_take && p_new && ctx_valid;
    end
  end

  always @(posedge clk) begin
    restart_queue <= ctx_queue;
    restart_value <= drained ? ctx_end_dw : (fire ? {1'b0, after_offset[3:0]} : {1'b0, read_slot});
  end

  always @(posedge clk) begin
    if (rst) begin
      for (queue = 0; queue < 64; queue = queue + 1) begin
        restart_dw[queue] <= 5'd0;
      end
    end else if (restart_write) begin
      restart_dw[restart_queue] <= restart_value;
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

  // read-error stop
  // A bad line's first beat with a dword in range is dropped and records its queue and epoch, so
  // that the queue's later beats are dropped until the epoch has moved. The stop is decided once
  // no complete packet or return of the queue is left before it: a jump or return among them
  // cuts the line, and the stop holds only while the queue's epoch is the line's and no disable
  // of the queue is in flight or being applied.
  wire [3:0]  epoch_now;
  wire        bad_decided;
  wire        bad_cut;
  wire        stop_moved;
  wire        stop_ready;
  wire        stop_holds;
  reg         bad_seen;
  reg         stop_wait;
  reg  [1:0]  notice_code;
  reg  [1:0]  notice_level;
  reg  [15:0] notice_index;
  wire        notice_load;
  wire [31:0] notice_word;

  // the line's first beat with a dword in range decides it, or its second beat if it has none
  assign bad_decided = p_take && p_code != 2'b00 && !bad_seen && (p_bad || p_half);
  assign bad_cut = bad_decided && p_bad && !stop_match && !p_cut;

  assign epoch_now = epoch_vec[stop_queue*4 +: 4];
  assign stop_moved = epoch_now != stop_epoch;
  assign stop_ready = stop_wait && !(ctx_valid && ctx_queue == stop_queue && (complete || ib_end));
  assign stop_holds = !stop_moved && !(last_valid && last_queue == stop_queue && last_epoch == stop_epoch)
    && !(inc_valid && inc_queue == stop_queue) && !(disable_valid && disable_queue == stop_queue);

  always @(posedge clk) begin
    if (rst) begin
      bad_seen <= 1'b0;
    end else if (p_take && p_half) begin
      bad_seen <= 1'b0;
    end else if (bad_decided) begin
      bad_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      stop_valid <= 1'b0;
      stop_wait <= 1'b0;
      stop_request <= 1'b0;
      notice_pending <= 1'b0;
    end else begin
      if (bad_cut) begin
        stop_valid <= 1'b1;
      end else if (stop_moved) begin
        stop_valid <= 1'b0;
      end
      if (bad_cut) begin
        stop_wait <= 1'b1;
      end else if (stop_ready) begin
        stop_wait <= 1'b0;
      end
      if (stop_ready && stop_holds) begin
        stop_request <= 1'b1;
      end else if (stop_taken || stop_cancel) begin
        stop_request <= 1'b0;
      end
      if (stop_taken) begin
        notice_pending <= 1'b1;
      end else if (notice_load) begin
        notice_pending <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      stop_queue <= 6'd0;
      stop_epoch <= 4'd0;
      notice_code <= 2'b00;
      notice_level <= 2'd0;
      notice_index <= 16'd0;
    end else if (bad_cut) begin
      stop_queue <= p_queue;
      stop_epoch <= p_epoch;
      notice_code <= p_code;
      notice_level <= p_level;
      notice_index <= p_index;
    end
  end

  assign bad_done = notice_load || stop_cancel || stop_ready && !stop_holds || bad_decided && !bad_cut;

  // output skid buffer at the dispatcher pins
  reg          spare_out_valid;
  reg  [265:0] spare_out;
  wire         out_load;
  wire         spare_out_load;
  wire         out_clk;
  wire         spare_out_clk;

  // The notice takes the port ahead of a packet dispatched in the same cycle, which goes to the skid.
  assign notice_load = notice_pending && !spare_out_valid && (!disp_valid || disp_ready);
  assign notice_word = {notice_index, 10'd0, notice_level, 2'd0, notice_code};

  assign out_ready = !spare_out_valid;
  assign out_load = (spare_out_valid ? disp_ready : dispatch && (!disp_valid || disp_ready)) || notice_load;
  assign spare_out_load = dispatch && (disp_valid && !disp_ready || notice_load);

  always @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
      spare_out_valid <= 1'b0;
    end else begin
      disp_valid <= spare_out_valid || dispatch || disp_valid && !disp_ready || notice_load;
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
    if (notice_load) begin
      disp_data <= {224'd0, notice_word};
      disp_count <= 4'd0;
      disp_queue <= stop_queue;
    end else if (spare_out_valid) begin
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

  // live check for a held enable
  // Beats of the queue in the skid buffer or decode register, a packet of it that can still fire, its
  // redirect and its undecided stop all hold the enable back, so that the 4-bit epoch never steps past
  // them and wraps.
  assign query_live = (head_valid && head_queue == query_queue)
                   || (spare_valid && spare_beat[269:264] == query_queue)
                   || (p_valid && p_queue == query_queue)
                   || (ctx_valid && ctx_queue == query_queue && (complete || ib_end))
                   || (redirect_valid && redirect_queue == query_queue)
                   || ((stop_wait || stop_request) && stop_queue == query_queue);

endmodule
