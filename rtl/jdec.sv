module jdec
  import jdec_pkg::*;
(
  // core clock and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         m_axi_aresetn,

  // AXI4 manager: write address
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // AXI4 manager: write data
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // AXI4 manager: write response
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // AXI4 manager: read address
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI4 manager: read data
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // bitstream input
  input  logic [63:0]  bs_tdata,
  input  logic [7:0]   bs_tkeep,
  input  logic         bs_tlast,
  input  logic         bs_tvalid,
  output logic         bs_tready,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // pixel output
  output logic [191:0] pix_tdata,
  output logic         pix_tvalid,
  input  logic         pix_tready,
  output logic         pix_tlast,
  output logic         pix_tuser,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);


  // register port clock, switched onto clk for scan
  logic reg_clock;

  jdec_clock_mux u_reg_clock_mux (
    .functional_clk (reg_clk),
    .test_clk       (clk),
    .test_select    (scan_mode),
    .clk_out        (reg_clock)
  );

  // register port
  logic        request_level;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_level;
  logic [31:0] acknowledge_data;
  logic        irq_level;

  jdec_regport u_regport (
    .reg_clk           (reg_clock),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .acknowledge_data  (acknowledge_data),
    .irq_level         (irq_level)
  );

  // registers
  logic         op_start;
  op_kind_t     op_kind;
  logic         op_abort;
  logic         busy_clear;
  logic         busy_scan;
  logic         busy_output;
  frame_cfg_t   frame_cfg;
  scan_cfg_t    scan_cfg;
  huff_codes_t  huff_codes;
  dc_values_t   dc_values;
  logic         acv_request;
  logic         acv_write;
  logic [7:0]   acv_index;
  logic [31:0]  acv_write_data;
  logic [31:0]  acv_read_data;
  logic         qt_write;
  logic         qt_read;
  logic [4:0]   qt_address;
  logic         qt_half;
  logic [31:0]  qt_write_data;
  logic [31:0]  qt_read_data;
  logic         bsfe_done;
  logic         ent_done;
  error_cause_t ent_error;
  logic [23:0]  ent_blocks;
  logic         cache_done;
  logic         out_done;
  logic         bus_error;

  jdec_csr u_csr (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .acknowledge_data  (acknowledge_data),
    .irq_level         (irq_level),
    .op_start          (op_start),
    .op_kind           (op_kind),
    .op_abort          (op_abort),
    .busy_clear        (busy_clear),
    .busy_scan         (busy_scan),
    .busy_output       (busy_output),
    .frame_cfg         (frame_cfg),
    .scan_cfg          (scan_cfg),
    .huff_codes        (huff_codes),
    .dc_values         (dc_values),
    .acv_request       (acv_request),
    .acv_write         (acv_write),
    .acv_index         (acv_index),
    .acv_write_data    (acv_write_data),
    .acv_read_data     (acv_read_data),
    .qt_write          (qt_write),
    .qt_read           (qt_read),
    .qt_address        (qt_address),
    .qt_half           (qt_half),
    .qt_write_data     (qt_write_data),
    .qt_read_data      (qt_read_data),
    .bsfe_done         (bsfe_done),
    .ent_done          (ent_done),
    .ent_error         (ent_error),
    .ent_blocks        (ent_blocks),
    .cache_done        (cache_done),
    .out_done          (out_done),
    .bus_error         (bus_error)
  );

  // Clock gates are open while rst_n is low, so gated flops see the reset,
  // and for the registers' accesses to the table memories while idle.
  logic decode_clock_enable;
  logic entropy_clock_enable;
  logic output_clock_enable;
  logic dequant_clock_enable;
  logic bsfe_clk;
  logic entropy_clk;
  logic dequant_clk;
  logic idct_clk;
  logic upsample_clk;

  assign decode_clock_enable = busy_scan | ~rst_n;
  assign entropy_clock_enable = decode_clock_enable | acv_request;
  assign output_clock_enable = busy_output | ~rst_n;
  assign dequant_clock_enable = output_clock_enable | qt_write | qt_read;

  jdec_clock_gate u_bsfe_clock_gate (
    .clk         (clk),
    .enable      (decode_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bsfe_clk)
  );

  jdec_clock_gate u_entropy_clock_gate (
    .clk         (clk),
    .enable      (entropy_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (entropy_clk)
  );

  jdec_clock_gate u_dequant_clock_gate (
    .clk         (clk),
    .enable      (dequant_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (dequant_clk)
  );

  jdec_clock_gate u_idct_clock_gate (
    .clk         (clk),
    .enable      (output_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (idct_clk)
  );

  jdec_clock_gate u_upsample_clock_gate (
    .clk         (clk),
    .enable      (output_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (upsample_clk)
  );

  // bitstream front end
  logic [31:0] win_data;
  logic [5:0]  win_count;
  logic        win_end;
  data_end_t   win_end_kind;
  logic [2:0]  win_rst_index;
  logic [5:0]  win_consume;
  logic        restart_take;
  logic        scan_stop;

  jdec_bsfe u_bsfe (
    .clk           (bsfe_clk),
    .rst_n         (rst_n),
    .bs_tdata      (bs_tdata),
    .bs_tkeep      (bs_tkeep),
    .bs_tlast      (bs_tlast),
    .bs_tvalid     (bs_tvalid),
    .bs_tready     (bs_tready),
    .op_start      (op_start),
    .op_kind       (op_kind),
    .op_abort      (op_abort),
    .bsfe_done     (bsfe_done),
    .win_data      (win_data),
    .win_count     (win_count),
    .win_end       (win_end),
    .win_end_kind  (win_end_kind),
    .win_rst_index (win_rst_index),
    .win_consume   (win_consume),
    .restart_take  (restart_take),
    .scan_stop     (scan_stop)
  );

  // entropy decoder
  logic         eb_valid;
  logic         eb_ready;
  logic [6:0]   eb_slot;
  logic [1:0]   eb_comp;
  logic         eb_mcu_last;
  logic         eb_scan_last;
  logic         ld_valid;
  logic         ld_ready;
  logic [6:0]   ld_slot;
  logic [2:0]   ld_beat;
  logic         ld_tag;
  logic         ld_data_valid;
  logic [2:0]   ld_data_beat;
  logic         ld_data_tag;
  logic [127:0] ld_data;
  logic         st_valid;
  logic         st_ready;
  logic [6:0]   st_slot;
  logic [2:0]   st_beat;
  logic [127:0] st_data;
  logic         sb_valid;
  logic         sb_ready;
  logic [6:0]   sb_slot;
  logic [2:0]   sb_first;
  logic [2:0]   sb_last;
  logic         sb_empty;
  logic [7:0]   sb_mask;
  logic         ent_finished;

  jdec_entropy u_entropy (
    .clk            (entropy_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .op_start       (op_start),
    .op_kind        (op_kind),
    .op_abort       (op_abort),
    .scan_cfg       (scan_cfg),
    .huff_codes     (huff_codes),
    .dc_values      (dc_values),
    .acv_request    (acv_request),
    .acv_write      (acv_write),
    .acv_index      (acv_index),
    .acv_write_data (acv_write_data),
    .acv_read_data  (acv_read_data),
    .win_data       (win_data),
    .win_count      (win_count),
    .win_end        (win_end),
    .win_end_kind   (win_end_kind),
    .win_rst_index  (win_rst_index),
    .win_consume    (win_consume),
    .restart_take   (restart_take),
    .scan_stop      (scan_stop),
    .eb_valid       (eb_valid),
    .eb_ready       (eb_ready),
    .eb_slot        (eb_slot),
    .eb_comp        (eb_comp),
    .eb_mcu_last    (eb_mcu_last),
    .eb_scan_last   (eb_scan_last),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_slot        (ld_slot),
    .ld_beat        (ld_beat),
    .ld_tag         (ld_tag),
    .ld_data_valid  (ld_data_valid),
    .ld_data_beat   (ld_data_beat),
    .ld_data_tag    (ld_data_tag),
    .ld_data        (ld_data),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_slot        (st_slot),
    .st_beat        (st_beat),
    .st_data        (st_data),
    .sb_valid       (sb_valid),
    .sb_ready       (sb_ready),
    .sb_slot        (sb_slot),
    .sb_first       (sb_first),
    .sb_last        (sb_last),
    .sb_empty       (sb_empty),
    .sb_mask        (sb_mask),
    .ent_finished   (ent_finished),
    .ent_done       (ent_done),
    .ent_error      (ent_error),
    .ent_blocks     (ent_blocks)
  );

  // coefficient cache
  logic         ob_valid;
  logic [2:0]   ob_beat;
  logic [127:0] ob_data;
  logic [1:0]   ob_comp;
  logic [2:0]   ob_block;
  logic         ob_mcu_last;
  logic         ob_frame_last;
  logic         ob_free;
  logic         read_valid;
  logic         read_ready;
  logic [39:4]  read_address;
  logic [2:0]   read_length;
  logic         fill_valid;
  logic [127:0] fill_data;
  logic [2:0]   fill_room;
  logic         write_valid;
  logic         write_ready;
  logic [39:4]  write_address;
  logic [2:0]   write_length;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_strobe;
  logic [2:0]   beat_count;
  logic         quiesce;
  logic         memory_idle;

  jdec_ccache u_ccache (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_start      (op_start),
    .op_kind       (op_kind),
    .op_abort      (op_abort),
    .frame_cfg     (frame_cfg),
    .scan_cfg      (scan_cfg),
    .cache_done    (cache_done),
    .eb_valid      (eb_valid),
    .eb_ready      (eb_ready),
    .eb_slot       (eb_slot),
    .eb_comp       (eb_comp),
    .eb_mcu_last   (eb_mcu_last),
    .eb_scan_last  (eb_scan_last),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_slot       (ld_slot),
    .ld_beat       (ld_beat),
    .ld_tag        (ld_tag),
    .ld_data_valid (ld_data_valid),
    .ld_data_beat  (ld_data_beat),
    .ld_data_tag   (ld_data_tag),
    .ld_data       (ld_data),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_slot       (st_slot),
    .st_beat       (st_beat),
    .st_data       (st_data),
    .sb_valid      (sb_valid),
    .sb_ready      (sb_ready),
    .sb_slot       (sb_slot),
    .sb_first      (sb_first),
    .sb_last       (sb_last),
    .sb_empty      (sb_empty),
    .sb_mask       (sb_mask),
    .ent_finished  (ent_finished),
    .ob_valid      (ob_valid),
    .ob_beat       (ob_beat),
    .ob_data       (ob_data),
    .ob_comp       (ob_comp),
    .ob_block      (ob_block),
    .ob_mcu_last   (ob_mcu_last),
    .ob_frame_last (ob_frame_last),
    .ob_free       (ob_free),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_address  (read_address),
    .read_length   (read_length),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_room     (fill_room),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_address (write_address),
    .write_length  (write_length),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_strobe   (beat_strobe),
    .beat_count    (beat_count),
    .quiesce       (quiesce),
    .memory_idle   (memory_idle)
  );

  // AXI4 manager
  jdec_axi_mgr u_axi_mgr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .m_axi_aresetn (m_axi_aresetn),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_address  (read_address),
    .read_length   (read_length),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_room     (fill_room),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_address (write_address),
    .write_length  (write_length),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_strobe   (beat_strobe),
    .beat_count    (beat_count),
    .quiesce       (quiesce),
    .idle          (memory_idle),
    .bus_error     (bus_error)
  );

  // dequantizer
  logic                          dq_valid;
  logic                          dq_ready;
  logic [IDCT_COLUMNS-1:0][15:0] dq_coef;
  logic [2:0]                    dq_column;
  logic                          dq_part;
  logic [1:0]                    dq_comp;
  logic [2:0]                    dq_block;
  logic                          dq_mcu_last;
  logic                          dq_frame_last;

  jdec_dequant u_dequant (
    .clk           (dequant_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_start      (op_start),
    .op_kind       (op_kind),
    .op_abort      (op_abort),
    .frame_cfg     (frame_cfg),
    .ob_valid      (ob_valid),
    .ob_beat       (ob_beat),
    .ob_data       (ob_data),
    .ob_comp       (ob_comp),
    .ob_block      (ob_block),
    .ob_mcu_last   (ob_mcu_last),
    .ob_frame_last (ob_frame_last),
    .ob_free       (ob_free),
    .qt_write      (qt_write),
    .qt_read       (qt_read),
    .qt_address    (qt_address),
    .qt_half       (qt_half),
    .qt_write_data (qt_write_data),
    .qt_read_data  (qt_read_data),
    .dq_valid      (dq_valid),
    .dq_ready      (dq_ready),
    .dq_coef       (dq_coef),
    .dq_column     (dq_column),
    .dq_part       (dq_part),
    .dq_comp       (dq_comp),
    .dq_block      (dq_block),
    .dq_mcu_last   (dq_mcu_last),
    .dq_frame_last (dq_frame_last)
  );

  // IDCT
  logic        px_valid;
  logic        px_ready;
  logic [2:0]  px_row;
  logic [63:0] px_data;
  logic [1:0]  px_comp;
  logic [2:0]  px_block;
  logic        px_mcu_last;
  logic        px_frame_last;

  jdec_idct u_idct (
    .clk           (idct_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_start      (op_start),
    .op_kind       (op_kind),
    .op_abort      (op_abort),
    .dq_valid      (dq_valid),
    .dq_ready      (dq_ready),
    .dq_coef       (dq_coef),
    .dq_column     (dq_column),
    .dq_part       (dq_part),
    .dq_comp       (dq_comp),
    .dq_block      (dq_block),
    .dq_mcu_last   (dq_mcu_last),
    .dq_frame_last (dq_frame_last),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_row        (px_row),
    .px_data       (px_data),
    .px_comp       (px_comp),
    .px_block      (px_block),
    .px_mcu_last   (px_mcu_last),
    .px_frame_last (px_frame_last)
  );

  // MCU buffer and upsampler, on the upsampler's clock gate
  logic [2:0]  mb_written;
  logic [2:0]  mb_issued;
  logic        mb_read_enable;
  logic [7:0]  mb_read_address;
  logic [63:0] mb_read_data;
  logic        mb_edge_select;
  logic [63:0] mb_edge_cb;
  logic [63:0] mb_edge_cr;

  jdec_mcubuf u_mcubuf (
    .clk             (upsample_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .op_start        (op_start),
    .op_kind         (op_kind),
    .op_abort        (op_abort),
    .frame_cfg       (frame_cfg),
    .px_valid        (px_valid),
    .px_ready        (px_ready),
    .px_row          (px_row),
    .px_data         (px_data),
    .px_comp         (px_comp),
    .px_block        (px_block),
    .px_mcu_last     (px_mcu_last),
    .px_frame_last   (px_frame_last),
    .mb_written      (mb_written),
    .mb_issued       (mb_issued),
    .mb_read_enable  (mb_read_enable),
    .mb_read_address (mb_read_address),
    .mb_read_data    (mb_read_data),
    .mb_edge_select  (mb_edge_select),
    .mb_edge_cb      (mb_edge_cb),
    .mb_edge_cr      (mb_edge_cr)
  );

  jdec_upsample u_upsample (
    .clk             (upsample_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .op_start        (op_start),
    .op_kind         (op_kind),
    .op_abort        (op_abort),
    .frame_cfg       (frame_cfg),
    .mb_written      (mb_written),
    .mb_issued       (mb_issued),
    .mb_read_enable  (mb_read_enable),
    .mb_read_address (mb_read_address),
    .mb_read_data    (mb_read_data),
    .mb_edge_select  (mb_edge_select),
    .mb_edge_cb      (mb_edge_cb),
    .mb_edge_cr      (mb_edge_cr),
    .pix_tdata       (pix_tdata),
    .pix_tvalid      (pix_tvalid),
    .pix_tready      (pix_tready),
    .pix_tlast       (pix_tlast),
    .pix_tuser       (pix_tuser),
    .out_done        (out_done)
  );

  // Scan chains are stitched in the layout; the outputs stand tied low here.
  assign scan_out = '0;

endmodule
