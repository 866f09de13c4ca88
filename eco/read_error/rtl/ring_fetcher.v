module ring_fetcher #(
  parameter OUTSTANDING = 64
) (
  input  wire                           clk_core,
  input  wire                           clk_host,
  input  wire                           rst_core_n,
  input  wire                           rst_host_n,

  input  wire                           host_valid,
  output wire                           host_ready,
  input  wire [63:0]                    host_data,

  output wire                           iommu_req_valid,
  input  wire                           iommu_req_ready,
  output wire [1:0]                     iommu_req_kind,
  output wire [3:0]                     iommu_req_tag,
  output wire [5:0]                     iommu_req_asid,
  output wire [31:0]                    iommu_req_page,
  input  wire                           iommu_rsp_valid,
  output wire                           iommu_rsp_ready,
  input  wire [1:0]                     iommu_rsp_kind,
  input  wire [3:0]                     iommu_rsp_tag,
  input  wire [5:0]                     iommu_rsp_asid,
  input  wire [31:0]                    iommu_rsp_page,
  input  wire [1:0]                     iommu_rsp_perm,

  output wire                           m_axi_arvalid,
  input  wire                           m_axi_arready,
  output wire [47:0]                    m_axi_araddr,
  output wire [$clog2(OUTSTANDING)-1:0] m_axi_arid,
  output wire [7:0]                     m_axi_arlen,
  output wire [2:0]                     m_axi_arsize,
  output wire [1:0]                     m_axi_arburst,
  input  wire                           m_axi_rvalid,
  output wire                           m_axi_rready,
  input  wire [255:0]                   m_axi_rdata,
  input  wire [$clog2(OUTSTANDING)-1:0] m_axi_rid,
  input  wire [1:0]                     m_axi_rresp,
  input  wire                           m_axi_rlast,

  output wire                           disp_valid,
  input  wire                           disp_ready,
  output wire [255:0]                   disp_data,
  output wire [3:0]                     disp_count,
  output wire [5:0]                     disp_queue,

  input  wire                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]                    scan_out
);

  localparam XLATE_INFO_WIDTH = 31;

  // resets
  wire rst_core;
  wire rst_host;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_raw (rst_core_n),
    .rst_sync  (rst_core)
  );

  reset_sync u_host_reset (
    .clk       (clk_host),
    .rst_n_raw (rst_host_n),
    .rst_sync  (rst_host)
  );

  // host link and crossing
  wire        core_link;
  wire        host_alive;
  wire        host_link_up;
  wire        fifo_clear;
  wire        fifo_wr_valid;
  wire [63:0] fifo_wr_data;
  wire [3:0]  fifo_wr_used;
  wire        word_valid;
  wire        word_ready;
  wire [63:0] word_data;

  host_link u_host_link (
    .clk_host     (clk_host),
    .rst_host     (rst_host),
    .host_valid   (host_valid),
    .host_ready   (host_ready),
    .host_data    (host_data),
    .core_link    (core_link),
    .host_alive   (host_alive),
    .host_link_up (host_link_up),
    .fifo_clear   (fifo_clear),
    .wr_valid     (fifo_wr_valid),
    .wr_data      (fifo_wr_data),
    .wr_used      (fifo_wr_used)
  );

  host_fifo u_host_fifo (
    .clk_host     (clk_host),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .scan_en      (scan_en),
    .fifo_clear   (fifo_clear),
    .wr_valid     (fifo_wr_valid),
    .wr_data      (fifo_wr_data),
    .wr_used      (fifo_wr_used),
    .host_alive   (host_alive),
    .host_link_up (host_link_up),
    .core_link    (core_link),
    .rd_valid     (word_valid),
    .rd_ready     (word_ready),
    .rd_data      (word_data)
  );

  // doorbells and configuration
  wire [5:0]   query_queue;
  wire         fetch_query_live;
  wire         rob_query_live;
  wire         parser_query_live;
  wire         cfg_valid;
  wire         cfg_ready;
  wire         cfg_op;
  wire [5:0]   cfg_queue;
  wire [41:0]  cfg_data;
  wire         inc_valid;
  wire         disable_valid;
  wire [5:0]   disable_queue;
  wire         stop_request;
  wire [5:0]   stop_queue;
  wire         notice_pending;
  wire         stop_taken;
  wire         stop_cancel;
  wire [5:0]   inc_queue;
  wire [63:0]  enable_vec;
  wire [63:0]  pending_vec;
  wire [5:0]   wptr_queue;
  wire [19:0]  wptr_data;
  wire         clr_valid;
  wire [5:0]   clr_queue;
  wire         set_valid;
  wire [5:0]   set_queue;
  wire         grant_valid;
  wire         grant_ready;
  wire [5:0]   grant_queue;

  doorbell_config u_doorbell_config (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data),
    .query_queue (query_queue),
    .query_live  (fetch_query_live || rob_query_live || parser_query_live),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_op      (cfg_op),
    .cfg_queue   (cfg_queue),
    .cfg_data    (cfg_data),
    .inc_valid   (inc_valid),
    .inc_queue   (inc_queue),
    .enable_vec  (enable_vec),
    .pending_vec (pending_vec),
    .wptr_queue  (wptr_queue),
    .wptr_data   (wptr_data),
    .clr_valid   (clr_valid),
    .clr_queue   (clr_queue),
    .set_valid   (set_valid),
    .set_queue   (set_queue),
    .grant_valid (grant_valid && grant_ready),
    .grant_queue (grant_queue),
    .disable_valid (disable_valid),
    .disable_queue (disable_queue),
    .stop_request  (stop_request),
    .stop_queue    (stop_queue),
    .notice_pending (notice_pending),
    .stop_taken    (stop_taken),
    .stop_cancel   (stop_cancel)
  );

  // scheduler
  wire [63:0] miss_wait_vec;
  wire        susp_valid;
  wire        susp_set;
  wire [5:0]  susp_queue;
  wire        run_done_valid;
  wire [5:0]  run_done_queue;

  queue_scheduler u_queue_scheduler (
    .clk            (clk_core),
    .rst            (rst_core),
    .enable_vec     (enable_vec),
    .pending_vec    (pending_vec),
    .miss_wait_vec  (miss_wait_vec),
    .susp_valid     (susp_valid),
    .susp_set       (susp_set),
    .susp_queue     (susp_queue),
    .grant_valid    (grant_valid),
    .grant_ready    (grant_ready),
    .grant_queue    (grant_queue),
    .run_done_valid (run_done_valid),
    .run_done_queue (run_done_queue)
  );

  // context pipeline
  wire         ctx_req_valid;
  wire         ctx_req_ready;
  wire [1:0]   ctx_req_op;
  wire [5:0]   ctx_req_queue;
  wire [3:0]   ctx_req_epoch;
  wire [1:0]   ctx_req_level;
  wire [19:0]  ctx_req_ptr;
  wire [41:0]  ctx_req_base;
  wire [19:0]  ctx_req_size;
  wire         ctx_rsp_valid;
  wire [255:0] ctx_rsp_row;
  wire [3:0]   ctx_rsp_epoch;
  wire [255:0] epoch_vec;
  wire         epoch_change_valid;
  wire [5:0]   epoch_change_queue;

  queue_context u_queue_context (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .ctx_req_valid      (ctx_req_valid),
    .ctx_req_ready      (ctx_req_ready),
    .ctx_req_op         (ctx_req_op),
    .ctx_req_queue      (ctx_req_queue),
    .ctx_req_epoch      (ctx_req_epoch),
    .ctx_req_level      (ctx_req_level),
    .ctx_req_ptr        (ctx_req_ptr),
    .ctx_req_base       (ctx_req_base),
    .ctx_req_size       (ctx_req_size),
    .ctx_rsp_valid      (ctx_rsp_valid),
    .ctx_rsp_row        (ctx_rsp_row),
    .ctx_rsp_epoch      (ctx_rsp_epoch),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready),
    .cfg_op             (cfg_op),
    .cfg_queue          (cfg_queue),
    .cfg_data           (cfg_data),
    .inc_valid          (inc_valid),
    .inc_queue          (inc_queue),
    .epoch_vec          (epoch_vec),
    .epoch_change_valid (epoch_change_valid),
    .epoch_change_queue (epoch_change_queue)
  );

  // fetch engine and translation cache
  wire                        redirect_valid;
  wire                        redirect_ready;
  wire                        redirect_return;
  wire [5:0]                  redirect_queue;
  wire [3:0]                  redirect_epoch;
  wire [19:0]                 redirect_ptr;
  wire [41:0]                 redirect_base;
  wire [19:0]                 redirect_size;
  wire                        xlate_req_valid;
  wire                        xlate_req_ready;
  wire [5:0]                  xlate_req_asid;
  wire [31:0]                 xlate_req_page;
  wire [XLATE_INFO_WIDTH-1:0] xlate_req_info;
  wire                        xlate_rsp_valid;
  wire                        xlate_rsp_ready;
  wire                        xlate_rsp_hit;
  wire [31:0]                 xlate_rsp_ppage;
  wire [31:0]                 xlate_rsp_page;
  wire [XLATE_INFO_WIDTH-1:0] xlate_rsp_info;
  wire                        xlate_rsp_inv;
  wire [1:0]                  xlate_rsp_way;
  wire                        inv_start;
  wire                        inv_busy;
  wire [2:0]                  keep_valid;
  wire [20:0]                 keep_set;
  wire [5:0]                  keep_way;
  wire                        install_valid;
  wire [5:0]                  install_asid;
  wire [31:0]                 install_page;
  wire [31:0]                 install_ppage;
  wire                        inval_valid;
  wire [6:0]                  inval_set;
  wire                        rob_alloc_ready;
  wire [6:0]                  rob_alloc_line;
  wire                        rob_alloc_valid;
  wire [5:0]                  rob_alloc_queue;
  wire [3:0]                  rob_alloc_epoch;
  wire [1:0]                  rob_alloc_level;
  wire [15:0]                 rob_alloc_index;
  wire [3:0]                  rob_alloc_first_dw;
  wire [4:0]                  rob_alloc_end_dw;
  wire                        rob_alloc_buf_end;
  wire                        rob_alloc_cont;
  wire                        rob_alloc_restart;
  wire                        rob_write_valid;
  wire [6:0]                  rob_write_line;
  wire                        rob_write_half;
  wire [255:0]                rob_write_data;
  wire [1:0]                  rob_write_resp;
  wire                        consume_valid;
  wire [6:0]                  consume_line;
  wire [5:0]                  consume_queue;
  wire                        miss_valid;
  wire [5:0]                  miss_queue;
  wire [5:0]                  miss_asid;
  wire [31:0]                 miss_page;
  wire [3:0]                  miss_epoch;
  wire [6:0]                  miss_line;
  wire                        miss_live;
  wire                        issue_valid;
  wire [5:0]                  issue_queue;

  fetch_engine #(
    .OUTSTANDING (OUTSTANDING)
  ) u_fetch_engine (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .grant_valid        (grant_valid),
    .grant_ready        (grant_ready),
    .grant_queue        (grant_queue),
    .run_done_valid     (run_done_valid),
    .run_done_queue     (run_done_queue),
    .enable_vec         (enable_vec),
    .wptr_queue         (wptr_queue),
    .wptr_data          (wptr_data),
    .clr_valid          (clr_valid),
    .clr_queue          (clr_queue),
    /* verilator lint_off PINCONNECTEMPTY */
    .clr_wptr           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .set_valid          (set_valid),
    .set_queue          (set_queue),
    .query_queue        (query_queue),
    .query_live         (fetch_query_live),
    .ctx_req_valid      (ctx_req_valid),
    .ctx_req_ready      (ctx_req_ready),
    .ctx_req_op         (ctx_req_op),
    .ctx_req_queue      (ctx_req_queue),
    .ctx_req_epoch      (ctx_req_epoch),
    .ctx_req_level      (ctx_req_level),
    .ctx_req_ptr        (ctx_req_ptr),
    .ctx_req_base       (ctx_req_base),
    .ctx_req_size       (ctx_req_size),
    .ctx_rsp_valid      (ctx_rsp_valid),
    .ctx_rsp_row        (ctx_rsp_row),
    .ctx_rsp_epoch      (ctx_rsp_epoch),
    .redirect_valid     (redirect_valid),
    .redirect_ready     (redirect_ready),
    .redirect_return    (redirect_return),
    .redirect_queue     (redirect_queue),
    .redirect_epoch     (redirect_epoch),
    .redirect_ptr       (redirect_ptr),
    .redirect_base      (redirect_base),
    .redirect_size      (redirect_size),
    .xlate_req_valid    (xlate_req_valid),
    .xlate_req_ready    (xlate_req_ready),
    .xlate_req_asid     (xlate_req_asid),
    .xlate_req_page     (xlate_req_page),
    .xlate_req_info     (xlate_req_info),
    .xlate_rsp_valid    (xlate_rsp_valid),
    .xlate_rsp_ready    (xlate_rsp_ready),
    .xlate_rsp_hit      (xlate_rsp_hit),
    .xlate_rsp_ppage    (xlate_rsp_ppage),
    .xlate_rsp_page     (xlate_rsp_page),
    .xlate_rsp_info     (xlate_rsp_info),
    .xlate_rsp_inv      (xlate_rsp_inv),
    .xlate_rsp_way      (xlate_rsp_way),
    .inv_start          (inv_start),
    .inv_busy           (inv_busy),
    .keep_valid         (keep_valid),
    .keep_set           (keep_set),
    .keep_way           (keep_way),
    .inc_valid          (inc_valid),
    .inc_queue          (inc_queue),
    .change_valid       (epoch_change_valid),
    .change_queue       (epoch_change_queue),
    .rob_alloc_ready    (rob_alloc_ready),
    .rob_alloc_line     (rob_alloc_line),
    .rob_alloc_valid    (rob_alloc_valid),
    .rob_alloc_queue    (rob_alloc_queue),
    .rob_alloc_epoch    (rob_alloc_epoch),
    .rob_alloc_level    (rob_alloc_level),
    .rob_alloc_index    (rob_alloc_index),
    .rob_alloc_first_dw (rob_alloc_first_dw),
    .rob_alloc_end_dw   (rob_alloc_end_dw),
    .rob_alloc_buf_end  (rob_alloc_buf_end),
    .rob_alloc_cont     (rob_alloc_cont),
    .rob_alloc_restart  (rob_alloc_restart),
    .rob_write_valid    (rob_write_valid),
    .rob_write_line     (rob_write_line),
    .rob_write_half     (rob_write_half),
    .rob_write_data     (rob_write_data),
    .rob_write_resp     (rob_write_resp),
    .consume_valid      (consume_valid),
    .consume_line       (consume_line),
    .consume_queue      (consume_queue),
    .miss_valid         (miss_valid),
    .miss_queue         (miss_queue),
    .miss_asid          (miss_asid),
    .miss_page          (miss_page),
    /* verilator lint_off PINCONNECTEMPTY */
    .miss_level         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .miss_epoch         (miss_epoch),
    .miss_line          (miss_line),
    .miss_live          (miss_live),
    .issue_valid        (issue_valid),
    .issue_queue        (issue_queue),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arid         (m_axi_arid),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast)
  );

  translation_cache #(
    .INFO_WIDTH (XLATE_INFO_WIDTH)
  ) u_translation_cache (
    .clk           (clk_core),
    .rst           (rst_core),
    .req_valid     (xlate_req_valid),
    .req_ready     (xlate_req_ready),
    .req_asid      (xlate_req_asid),
    .req_page      (xlate_req_page),
    .req_info      (xlate_req_info),
    .rsp_valid     (xlate_rsp_valid),
    .rsp_ready     (xlate_rsp_ready),
    .rsp_hit       (xlate_rsp_hit),
    .rsp_ppage     (xlate_rsp_ppage),
    .rsp_page      (xlate_rsp_page),
    .rsp_info      (xlate_rsp_info),
    .rsp_inv       (xlate_rsp_inv),
    .rsp_way       (xlate_rsp_way),
    .install_valid (install_valid),
    .install_asid  (install_asid),
    .install_page  (install_page),
    .install_ppage (install_ppage),
    .inval_valid   (inval_valid),
    .inval_set     (inval_set),
    .inv_start     (inv_start),
    .keep_valid    (keep_valid),
    .keep_set      (keep_set),
    .keep_way      (keep_way)
  );

  // reorder buffer and parser
  wire         beat_valid;
  wire         beat_ready;
  wire [255:0] beat_data;
  wire         beat_half;
  wire [6:0]   beat_line;
  wire [5:0]   beat_queue;
  wire [3:0]   beat_epoch;
  wire [1:0]   beat_level;
  wire [15:0]  beat_index;
  wire [3:0]   beat_first_dw;
  wire [4:0]   beat_end_dw;
  wire         beat_buf_end;
  wire         beat_cont;
  wire         beat_restart;
  wire [1:0]   beat_code;
  wire         bad_done;

  reorder_buffer u_reorder_buffer (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .alloc_ready    (rob_alloc_ready),
    .alloc_line     (rob_alloc_line),
    .alloc_valid    (rob_alloc_valid),
    .alloc_queue    (rob_alloc_queue),
    .alloc_epoch    (rob_alloc_epoch),
    .alloc_level    (rob_alloc_level),
    .alloc_index    (rob_alloc_index),
    .alloc_first_dw (rob_alloc_first_dw),
    .alloc_end_dw   (rob_alloc_end_dw),
    .alloc_buf_end  (rob_alloc_buf_end),
    .alloc_cont     (rob_alloc_cont),
    .alloc_restart  (rob_alloc_restart),
    .write_valid    (rob_write_valid),
    .write_line     (rob_write_line),
    .write_half     (rob_write_half),
    .write_data     (rob_write_data),
    .write_resp     (rob_write_resp),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_half      (beat_half),
    .beat_line      (beat_line),
    .beat_queue     (beat_queue),
    .beat_epoch     (beat_epoch),
    .beat_level     (beat_level),
    .beat_index     (beat_index),
    .beat_first_dw  (beat_first_dw),
    .beat_end_dw    (beat_end_dw),
    .beat_buf_end   (beat_buf_end),
    .beat_cont      (beat_cont),
    .beat_restart   (beat_restart),
    .beat_code      (beat_code),
    .bad_done       (bad_done),
    .consume_valid  (consume_valid),
    .consume_line   (consume_line),
    .consume_queue  (consume_queue),
    .lookup_line    (7'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .lookup_valid   (),
    .lookup_queue   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .query_queue    (query_queue),
    .query_live     (rob_query_live)
  );

  packet_parser u_packet_parser (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_half       (beat_half),
    .beat_line       (beat_line),
    .beat_queue      (beat_queue),
    .beat_epoch      (beat_epoch),
    .beat_level      (beat_level),
    .beat_index      (beat_index),
    .beat_first_dw   (beat_first_dw),
    .beat_end_dw     (beat_end_dw),
    .beat_buf_end    (beat_buf_end),
    .beat_cont       (beat_cont),
    .beat_restart    (beat_restart),
    .beat_code       (beat_code),
    .bad_done        (bad_done),
    .epoch_vec       (epoch_vec),
    .inc_valid       (inc_valid),
    .inc_queue       (inc_queue),
    .disable_valid   (disable_valid),
    .disable_queue   (disable_queue),
    .stop_request    (stop_request),
    .stop_queue      (stop_queue),
    .notice_pending  (notice_pending),
    .stop_taken      (stop_taken),
    .stop_cancel     (stop_cancel),
    .query_queue     (query_queue),
    .query_live      (parser_query_live),
    .redirect_valid  (redirect_valid),
    .redirect_ready  (redirect_ready),
    .redirect_return (redirect_return),
    .redirect_queue  (redirect_queue),
    .redirect_epoch  (redirect_epoch),
    .redirect_ptr    (redirect_ptr),
    .redirect_base   (redirect_base),
    .redirect_size   (redirect_size),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_data       (disp_data),
    .disp_count      (disp_count),
    .disp_queue      (disp_queue),
    /* verilator lint_off PINCONNECTEMPTY */
    .consume_valid   (),
    .consume_line    (),
    .consume_queue   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // faults, misses and the IOMMU link
  fault_unit u_fault_unit (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .iommu_req_valid    (iommu_req_valid),
    .iommu_req_ready    (iommu_req_ready),
    .iommu_req_kind     (iommu_req_kind),
    .iommu_req_tag      (iommu_req_tag),
    .iommu_req_asid     (iommu_req_asid),
    .iommu_req_page     (iommu_req_page),
    .iommu_rsp_valid    (iommu_rsp_valid),
    .iommu_rsp_ready    (iommu_rsp_ready),
    .iommu_rsp_kind     (iommu_rsp_kind),
    .iommu_rsp_tag      (iommu_rsp_tag),
    .iommu_rsp_asid     (iommu_rsp_asid),
    .iommu_rsp_page     (iommu_rsp_page),
    .iommu_rsp_perm     (iommu_rsp_perm),
    .miss_valid         (miss_valid),
    .miss_queue         (miss_queue),
    .miss_asid          (miss_asid),
    .miss_page          (miss_page),
    .miss_epoch         (miss_epoch),
    .miss_line          (miss_line),
    .miss_live          (miss_live),
    .epoch_vec          (epoch_vec),
    .inc_valid          (inc_valid),
    .inc_queue          (inc_queue),
    .epoch_change_valid (epoch_change_valid),
    .epoch_change_queue (epoch_change_queue),
    .consume_valid      (consume_valid),
    .consume_line       (consume_line),
    .issue_valid        (issue_valid),
    .issue_queue        (issue_queue),
    .miss_wait_vec      (miss_wait_vec),
    .susp_valid         (susp_valid),
    .susp_set           (susp_set),
    .susp_queue         (susp_queue),
    .install_valid      (install_valid),
    .install_asid       (install_asid),
    .install_page       (install_page),
    .install_ppage      (install_ppage),
    .inval_valid        (inval_valid),
    .inval_set          (inval_set),
    .inv_busy           (inv_busy)
  );

  // scan chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
