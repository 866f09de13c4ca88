module eco_read_error (
  // Inputs are nets of the kit-updated database: register outputs (QN, _n), D pins and clock
  // gate enables as they were (_d and the gate's enable), and ports. Outputs take their place.
  input  wire         clk,
  input  wire         head_clk,
  input  wire         spare_clk,
  input  wire [3:0]   slot_clk,
  input  wire         rst_n,

  input  wire [1:0]   m_axi_rresp,

  input  wire [127:0] low_written_n,
  input  wire [127:0] high_written_n,
  input  wire [127:0] alloc_select,
  input  wire         rob_write_valid_n,
  input  wire [6:0]   rob_write_line_n,
  input  wire [6:0]   read_line_n,
  input  wire [3:0]   read_here,
  input  wire [3:0]   slot_full_n,
  input  wire [1:0]   out_slot_n,
  output wire [127:0] low_ready_n,

  input  wire         head_valid_n,
  input  wire         head_valid_d,
  input  wire         spare_valid_n,
  input  wire         head_load,
  input  wire         p_valid_n,
  input  wire         p_valid_d,
  input  wire         p_drop_n,
  input  wire [3:0]   p_count_n,
  input  wire [5:0]   p_queue_n,
  input  wire [3:0]   p_epoch_n,
  input  wire [1:0]   p_level_n,
  input  wire [15:0]  p_index_n,
  input  wire         p_half_n,
  input  wire         last_valid_n,
  input  wire [5:0]   last_queue_n,
  input  wire [3:0]   last_epoch_n,
  input  wire [255:0] epoch_n,
  input  wire         inc_valid_n,
  input  wire [5:0]   inc_queue_n,
  input  wire [4:0]   fill_n,
  input  wire [15:0]  read_select_n,
  input  wire [47:0]  header_n,
  input  wire         ctx_valid_n,
  input  wire [5:0]   ctx_queue_n,
  input  wire         ib_end_n,
  input  wire         spare_out_valid_n,
  input  wire         disp_valid_n,
  input  wire         disp_ready,
  input  wire         out_load,
  input  wire         spare_out_load,
  input  wire [255:0] disp_data_d,
  input  wire [3:0]   disp_count_d,
  input  wire [5:0]   disp_queue_d,
  input  wire         disp_valid_d,
  input  wire         spare_out_valid_d,
  output wire         p_drop_n_new,
  output wire [255:0] disp_data_new,
  output wire [3:0]   disp_count_new,
  output wire [5:0]   disp_queue_new,
  output wire         disp_valid_new,
  output wire         spare_out_valid_new,
  output wire         out_load_new,
  output wire         spare_out_load_new,

  input  wire         inc_valid_d,
  input  wire [5:0]   cmd_queue_n,
  input  wire [63:0]  enable_d,
  input  wire [63:0]  pending_d,
  input  wire [5:0]   inc_queue_d,
  input  wire         live_seen_d,
  output wire [63:0]  enable_new,
  output wire [63:0]  pending_new,
  output wire         inc_valid_new,
  output wire [5:0]   inc_queue_new,
  output wire         live_seen_new
);

  wire [1:0] rob_write_resp;
  wire [1:0] beat_code;
  wire       bad_done;
  wire       stop_request;
  wire [5:0] stop_queue;
  wire       notice_pending;
  wire       stop_taken;
  wire       stop_cancel;
  wire       rst;

  assign rst = !rst_n;

  eco_fetch_engine u_fetch_engine (
    .clk            (clk),
    .m_axi_rresp    (m_axi_rresp),
    .rob_write_resp (rob_write_resp)
  );

  eco_reorder_buffer u_reorder_buffer (
    .clk               (clk),
    .slot_clk          (slot_clk),
    .rst               (rst),
    .low_written_n     (low_written_n),
    .high_written_n    (high_written_n),
    .alloc_select      (alloc_select),
    .rob_write_valid_n (rob_write_valid_n),
    .rob_write_line_n  (rob_write_line_n),
    .rob_write_resp    (rob_write_resp),
    .read_line_n       (read_line_n),
    .read_here         (read_here),
    .out_slot_n        (out_slot_n),
    .bad_done          (bad_done),
    .low_ready_n       (low_ready_n),
    .beat_code         (beat_code)
  );

  eco_packet_parser u_packet_parser (
    .clk                  (clk),
    .head_clk             (head_clk),
    .spare_clk            (spare_clk),
    .rst                  (rst),
    .beat_code            (beat_code),
    .slot_full_n          (slot_full_n),
    .out_slot_n           (out_slot_n),
    .head_valid_n         (head_valid_n),
    .head_valid_d         (head_valid_d),
    .spare_valid_n        (spare_valid_n),
    .head_load            (head_load),
    .p_valid_n            (p_valid_n),
    .p_valid_d            (p_valid_d),
    .p_drop_n             (p_drop_n),
    .p_count_n            (p_count_n),
    .p_queue_n            (p_queue_n),
    .p_epoch_n            (p_epoch_n),
    .p_level_n            (p_level_n),
    .p_index_n            (p_index_n),
    .p_half_n             (p_half_n),
    .last_valid_n         (last_valid_n),
    .last_queue_n         (last_queue_n),
    .last_epoch_n         (last_epoch_n),
    .epoch_n              (epoch_n),
    .inc_valid_n          (inc_valid_n),
    .inc_queue_n          (inc_queue_n),
    .disable_valid        (inc_valid_d),
    .cmd_queue_n          (cmd_queue_n),
    .fill_n               (fill_n),
    .read_select_n        (read_select_n),
    .header_n             (header_n),
    .ctx_valid_n          (ctx_valid_n),
    .ctx_queue_n          (ctx_queue_n),
    .ib_end_n             (ib_end_n),
    .spare_out_valid_n    (spare_out_valid_n),
    .disp_valid_n         (disp_valid_n),
    .disp_ready           (disp_ready),
    .out_load             (out_load),
    .spare_out_load       (spare_out_load),
    .disp_data_d          (disp_data_d),
    .disp_count_d         (disp_count_d),
    .disp_queue_d         (disp_queue_d),
    .disp_valid_d         (disp_valid_d),
    .spare_out_valid_d    (spare_out_valid_d),
    .stop_taken           (stop_taken),
    .stop_cancel          (stop_cancel),
    .bad_done             (bad_done),
    .stop_request         (stop_request),
    .stop_queue           (stop_queue),
    .notice_pending       (notice_pending),
    .p_drop_n_new         (p_drop_n_new),
    .disp_data_new        (disp_data_new),
    .disp_count_new       (disp_count_new),
    .disp_queue_new       (disp_queue_new),
    .disp_valid_new       (disp_valid_new),
    .spare_out_valid_new  (spare_out_valid_new),
    .out_load_new         (out_load_new),
    .spare_out_load_new   (spare_out_load_new)
  );

  eco_doorbell_config u_doorbell_config (
    .rst           (rst),
    .inc_valid_d   (inc_valid_d),
    .cmd_queue_n   (cmd_queue_n),
    .enable_d      (enable_d),
    .pending_d     (pending_d),
    .inc_queue_d   (inc_queue_d),
    .stop_request  (stop_request),
    .stop_queue    (stop_queue),
    .notice_pending (notice_pending),
    .live_seen_d   (live_seen_d),
    .stop_taken    (stop_taken),
    .stop_cancel   (stop_cancel),
    .enable_new    (enable_new),
    .pending_new   (pending_new),
    .inc_valid_new (inc_valid_new),
    .inc_queue_new (inc_queue_new),
    .live_seen_new (live_seen_new)
  );

endmodule

module eco_fetch_engine (
  input  wire       clk,
  input  wire [1:0] m_axi_rresp,
  output reg  [1:0] rob_write_resp
);

  reg [1:0] beat_resp;

  always @(posedge clk) begin
    beat_resp <= m_axi_rresp;
    rob_write_resp <= beat_resp;
  end

endmodule

module eco_reorder_buffer (
  input  wire         clk,
  input  wire [3:0]   slot_clk,
  input  wire         rst,
  input  wire [127:0] low_written_n,
  input  wire [127:0] high_written_n,
  input  wire [127:0] alloc_select,
  input  wire         rob_write_valid_n,
  input  wire [6:0]   rob_write_line_n,
  input  wire [1:0]   rob_write_resp,
  input  wire [6:0]   read_line_n,
  input  wire [3:0]   read_here,
  input  wire [1:0]   out_slot_n,
  input  wire         bad_done,
  output wire [127:0] low_ready_n,
  output wire [1:0]   beat_code
);

  genvar line;
  genvar macro;

  wire [6:0]   read_line;
  wire [6:0]   write_line;
  wire [255:0] code_flat;
  wire [127:0] line_bad;
  wire [1:0]   read_code;
  wire [7:0]   slot_code;
  wire [1:0]   out_slot;
  wire         low_issue;
  reg          bad_in_flight;

  assign read_line = ~read_line_n;
  assign write_line = ~rob_write_line_n;

  // line codes
  generate
    for (line = 0; line < 128; line = line + 1) begin : g_line
      reg [1:0] code;

      always @(posedge clk) begin
        if (alloc_select[line]) begin
          code <= 2'b00;
        end else if (!rob_write_valid_n && write_line == line && code == 2'b00) begin
          code <= rob_write_resp;
        end
      end

      assign code_flat[2*line +: 2] = code;
      assign line_bad[line] = code != 2'b00;
    end
  endgenerate

  // written flags as the head line's read sees them
  assign low_ready_n = low_written_n | high_written_n | ({128{bad_in_flight}} & line_bad);

  assign read_code = code_flat[2*read_line +: 2];
  assign low_issue = read_line[0] ? read_here[2] : read_here[0];

  always @(posedge clk) begin
    if (rst) begin
      bad_in_flight <= 1'b0;
    end else if (low_issue && read_code != 2'b00) begin
      bad_in_flight <= 1'b1;
    end else if (bad_done) begin
      bad_in_flight <= 1'b0;
    end
  end

  // codes beside the slot tags
  generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : g_macro
      reg [1:0] code;

      always @(posedge slot_clk[macro]) begin
        code <= read_code;
      end

      assign slot_code[2*macro +: 2] = code;
    end
  endgenerate

  assign out_slot = ~out_slot_n;
  assign beat_code = slot_code[2*out_slot +: 2];

endmodule

module eco_packet_parser (
  input  wire         clk,
  input  wire         head_clk,
  input  wire         spare_clk,
  input  wire         rst,
  input  wire [1:0]   beat_code,
  input  wire [3:0]   slot_full_n,
  input  wire [1:0]   out_slot_n,
  input  wire         head_valid_n,
  input  wire         head_valid_d,
  input  wire         spare_valid_n,
  input  wire         head_load,
  input  wire         p_valid_n,
  input  wire         p_valid_d,
  input  wire         p_drop_n,
  input  wire [3:0]   p_count_n,
  input  wire [5:0]   p_queue_n,
  input  wire [3:0]   p_epoch_n,
  input  wire [1:0]   p_level_n,
  input  wire [15:0]  p_index_n,
  input  wire         p_half_n,
  input  wire         last_valid_n,
  input  wire [5:0]   last_queue_n,
  input  wire [3:0]   last_epoch_n,
  input  wire [255:0] epoch_n,
  input  wire         inc_valid_n,
  input  wire [5:0]   inc_queue_n,
  input  wire         disable_valid,
  input  wire [5:0]   cmd_queue_n,
  input  wire [4:0]   fill_n,
  input  wire [15:0]  read_select_n,
  input  wire [47:0]  header_n,
  input  wire         ctx_valid_n,
  input  wire [5:0]   ctx_queue_n,
  input  wire         ib_end_n,
  input  wire         spare_out_valid_n,
  input  wire         disp_valid_n,
  input  wire         disp_ready,
  input  wire         out_load,
  input  wire         spare_out_load,
  input  wire [255:0] disp_data_d,
  input  wire [3:0]   disp_count_d,
  input  wire [5:0]   disp_queue_d,
  input  wire         disp_valid_d,
  input  wire         spare_out_valid_d,
  input  wire         stop_taken,
  input  wire         stop_cancel,
  output wire         bad_done,
  output reg          stop_request,
  output reg  [5:0]   stop_queue,
  output reg          notice_pending,
  output wire         p_drop_n_new,
  output wire [255:0] disp_data_new,
  output wire [3:0]   disp_count_new,
  output wire [5:0]   disp_queue_new,
  output wire         disp_valid_new,
  output wire         spare_out_valid_new,
  output wire         out_load_new,
  output wire         spare_out_load_new
);

  genvar slot;

  // handshakes recovered from the pins that they drive
  // head_valid's D is the inverse of the pop when the skid is empty and no beat arrives, and the
  // head register's enable is the pop otherwise; p_valid's D is low after a take without a pop.
  wire [1:0] out_slot;
  wire beat_valid;
  wire beat_push;
  wire head_pop;
  wire p_take;

  assign out_slot = ~out_slot_n;
  assign beat_valid = !slot_full_n[out_slot];
  assign beat_push = beat_valid && spare_valid_n;
  assign head_pop = !head_valid_n && ((!spare_valid_n || beat_push) ? head_load : !head_valid_d);
  assign p_take = !p_valid_n && (head_pop || !p_valid_d && !rst);

  // code registers beside the skid and decode registers
  reg [1:0] head_code;
  reg [1:0] spare_code;
  reg [1:0] p_code;

  always @(posedge head_clk) begin
    head_code <= !spare_valid_n ? spare_code : beat_code;
  end

  always @(posedge spare_clk) begin
    spare_code <= beat_code;
  end

  always @(posedge clk) begin
    if (rst) begin
      p_code <= 2'b00;
    end else if (head_pop) begin
      p_code <= head_code;
    end
  end

  // stop record and decision
  wire [5:0]  p_queue;
  wire [3:0]  p_epoch;
  wire [3:0]  epoch_now;
  wire        p_bad;
  wire        p_cut;
  wire        stop_match;
  wire        bad_decided;
  wire        bad_cut;
  wire        stop_moved;
  wire        stop_ready;
  wire        stop_holds;
  reg         stop_valid;
  reg  [3:0]  stop_epoch;
  reg         stop_wait;
  reg         bad_seen;
  reg  [1:0]  notice_code;
  reg  [1:0]  notice_level;
  reg  [15:0] notice_index;
  wire        notice_load;
  wire [31:0] notice_word;

  assign p_queue = ~p_queue_n;
  assign p_epoch = ~p_epoch_n;
  assign p_bad = p_code != 2'b00 && p_count_n != 4'hf;
  assign p_cut = !last_valid_n && p_queue_n == last_queue_n && p_epoch_n == last_epoch_n;
  assign stop_match = stop_valid && p_queue == stop_queue && p_epoch == stop_epoch;
  assign bad_decided = p_take && p_code != 2'b00 && !bad_seen && (p_bad || !p_half_n);
  assign bad_cut = bad_decided && p_bad && !stop_match && !p_cut;
  assign p_drop_n_new = p_drop_n && !p_bad && !stop_match;

  assign epoch_now = ~epoch_n[stop_queue*4 +: 4];
  assign stop_moved = epoch_now != stop_epoch;
  assign stop_ready = stop_wait && !(!ctx_valid_n && ~ctx_queue_n == stop_queue && (complete || !ib_end_n));
  assign stop_holds = !stop_moved && !(!last_valid_n && ~last_queue_n == stop_queue && ~last_epoch_n == stop_epoch)
    && !(!inc_valid_n && ~inc_queue_n == stop_queue) && !(disable_valid && ~cmd_queue_n == stop_queue);

  always @(posedge clk) begin
    if (rst) begin
      bad_seen <= 1'b0;
    end else if (p_take && !p_half_n) begin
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
      notice_level <= ~p_level_n;
      notice_index <= ~p_index_n;
    end
  end

  assign bad_done = notice_load || stop_cancel || stop_ready && !stop_holds || bad_decided && !bad_cut;

  // complete packet at the read slot, as the aligner decodes it
  wire [4:0]  fill;
  wire [2:0]  length_minus_one;
  wire        complete;
  wire [47:0] header_terms;

  assign fill = ~fill_n;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_header
      assign header_terms[slot] = !read_select_n[slot] && !header_n[3*slot];
      assign header_terms[16+slot] = !read_select_n[slot] && !header_n[3*slot+1];
      assign header_terms[32+slot] = !read_select_n[slot] && !header_n[3*slot+2];
    end
  endgenerate

  assign length_minus_one = {|header_terms[47:32], |header_terms[31:16], |header_terms[15:0]};
  assign complete = fill != 5'd0 && fill > {2'b00, length_minus_one};

  // notice
  assign notice_load = notice_pending && spare_out_valid_n && (disp_valid_n || disp_ready);
  assign notice_word = {notice_index, 10'd0, notice_level, 2'd0, notice_code};

  assign out_load_new = out_load || notice_load;
  assign spare_out_load_new = spare_out_load || notice_load && out_load;
  assign disp_valid_new = disp_valid_d || notice_load && !rst;
  assign spare_out_valid_new = spare_out_valid_d || notice_load && out_load && !rst;
  assign disp_data_new = notice_load ? {224'd0, notice_word} : disp_data_d;
  assign disp_count_new = notice_load ? 4'd0 : disp_count_d;
  assign disp_queue_new = notice_load ? stop_queue : disp_queue_d;

endmodule

module eco_doorbell_config (
  input  wire        rst,
  input  wire        inc_valid_d,
  input  wire [5:0]  cmd_queue_n,
  input  wire [63:0] enable_d,
  input  wire [63:0] pending_d,
  input  wire [5:0]  inc_queue_d,
  input  wire        stop_request,
  input  wire [5:0]  stop_queue,
  input  wire        notice_pending,
  input  wire        live_seen_d,
  output wire        stop_taken,
  output wire        stop_cancel,
  output wire [63:0] enable_new,
  output wire [63:0] pending_new,
  output wire        inc_valid_new,
  output wire [5:0]  inc_queue_new,
  output wire        live_seen_new
);

  // inc_valid's D is the host disable outside reset
  wire [63:0] stop_here;

  assign stop_taken = stop_request && !inc_valid_d && !rst;
  assign stop_cancel = stop_request && inc_valid_d && ~cmd_queue_n == stop_queue;
  assign stop_here = {63'd0, stop_taken} << stop_queue;
  assign enable_new = enable_d & ~stop_here;
  assign pending_new = pending_d & ~stop_here;
  assign inc_valid_new = inc_valid_d || stop_taken;
  assign inc_queue_new = stop_taken ? stop_queue : inc_queue_d;
  assign live_seen_new = live_seen_d || notice_pending && ~cmd_queue_n == stop_queue && !rst;

endmodule
