// ----------------------------------------------------------------------------
// dedup_engine.sv    Deduplication sort engine, top level
// ----------------------------------------------------------------------------

module dedup_engine #(
  parameter int MERGE_WAYS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  output logic         ctl_phase,

  // Scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  // Scanner records
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [63:0]  rec_data,
  input  logic         rec_last,

  // Write notifications
  input  logic         wrn_valid,
  output logic         wrn_ready,
  input  logic [31:0]  wrn_page,

  // Merge commands
  output logic         mc_valid,
  input  logic         mc_ready,
  output logic [63:0]  mc_data,

  // AXI4 manager
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [5:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [5:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AXI4-Lite subordinate
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  localparam int WAY_BITS = $clog2(MERGE_WAYS);

  localparam logic [1:0] SOURCE_SORTER   = 2'd0;
  localparam logic [1:0] SOURCE_TREE     = 2'd1;
  localparam logic [1:0] SOURCE_DETECTOR = 2'd2;

  // The flow stitches the scan chains
  assign scan_out = 16'h0000;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic rst;
  logic ctl_reset;
  logic gate_enable;
  logic clk_ctl;

  reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (rst)
  );

  reset_sync u_ctl_reset_sync (
    .clk   (clk),
    .rst_n (ctl_rst_n),
    .reset (ctl_reset)
  );

  clock_divider u_clock_divider (
    .clk         (clk),
    .core_reset  (rst),
    .ctl_reset   (ctl_reset),
    .phase       (ctl_phase),
    .gate_enable (gate_enable)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_ctl)
  );

  // --------------------------------------------------------------------------
  // Control registers and sequencer
  // --------------------------------------------------------------------------

  logic [39:12] run_a_base;
  logic [39:12] run_b_base;
  logic [39:12] cand_base;
  logic [39:12] page_base;
  logic         start_req;
  logic         end_scan_req;
  logic [2:0]   status_phase;
  logic         status_busy;
  logic         status_write_error;
  logic         status_read_error;
  logic [24:0]  record_count;
  logic [3:0]   pass_count;
  logic [24:0]  candidate_count;
  logic [24:0]  command_count;
  logic [24:0]  mismatch_count;
  logic [24:0]  dirty_skip_count;
  logic [24:0]  read_error_count;

  control_regs #(
    .MERGE_WAYS (MERGE_WAYS)
  ) u_control_regs (
    .clk_ctl            (clk_ctl),
    .ctl_reset          (ctl_reset),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .status_phase       (status_phase),
    .status_busy        (status_busy),
    .status_write_error (status_write_error),
    .status_read_error  (status_read_error),
    .record_count       (record_count),
    .pass_count         (pass_count),
    .candidate_count    (candidate_count),
    .command_count      (command_count),
    .mismatch_count     (mismatch_count),
    .dirty_skip_count   (dirty_skip_count),
    .read_error_count   (read_error_count),
    .run_a_base         (run_a_base),
    .run_b_base         (run_b_base),
    .cand_base          (cand_base),
    .page_base          (page_base),
    .start_req          (start_req),
    .end_scan_req       (end_scan_req)
  );

  logic         ingress_enable;
  logic         ingress_empty;
  logic         sorter_flush;
  logic         sorter_idle;
  logic         writer_start;
  logic [39:0]  writer_base;
  logic         writer_flush;
  logic [1:0]   write_source;
  logic         writer_idle;
  logic         writer_write_error;
  logic [24:0]  writer_item_count;
  logic         fetch_start;
  logic [39:0]  fetch_src_base;
  logic [24:0]  run_length;
  logic [19:0]  run_count;
  logic [24:0]  last_run_length;
  logic [19:0]  group_count;
  logic         fetch_read_error;
  logic         fetch_done;
  logic         detector_start;
  logic         detector_done;
  logic [24:0]  detector_pair_count;
  logic         verify_start;
  logic [39:0]  verify_cand_base;
  logic [24:0]  verify_cand_count;
  logic [39:0]  verify_page_base;
  logic         verify_done;
  logic [24:0]  verify_mismatch_count;
  logic [24:0]  verify_read_error_count;
  logic         notify_enable;
  logic         filter_clear_start;
  logic         filter_clear_busy;
  logic         issue_idle;
  logic         filter_idle;
  logic [24:0]  issue_command_count;
  logic [24:0]  issue_dirty_count;
  logic         tree_out_valid;
  logic [64:0]  tree_out_item;
  logic         tree_out_eor;
  logic [63:0]  tree_out_record;
  logic         tree_out_pop;

  epoch_sequencer #(
    .MERGE_WAYS (MERGE_WAYS)
  ) u_epoch_sequencer (
    .clk                     (clk),
    .rst                     (rst),
    .ctl_reset               (ctl_reset),
    .ctl_phase_core          (ctl_phase),
    .start_req               (start_req),
    .end_scan_req            (end_scan_req),
    .run_a_base              (run_a_base),
    .run_b_base              (run_b_base),
    .cand_base               (cand_base),
    .page_base               (page_base),
    .rec_valid               (rec_valid),
    .rec_ready               (rec_ready),
    .rec_last                (rec_last),
    .ingress_enable          (ingress_enable),
    .ingress_empty           (ingress_empty),
    .sorter_flush            (sorter_flush),
    .sorter_idle             (sorter_idle),
    .writer_start            (writer_start),
    .writer_base             (writer_base),
    .writer_flush            (writer_flush),
    .write_source            (write_source),
    .writer_idle             (writer_idle),
    .writer_write_error      (writer_write_error),
    .writer_item_count       (writer_item_count),
    .fetch_start             (fetch_start),
    .fetch_src_base          (fetch_src_base),
    .run_length              (run_length),
    .run_count               (run_count),
    .last_run_length         (last_run_length),
    .group_count             (group_count),
    .fetch_read_error        (fetch_read_error),
    .fetch_done              (fetch_done),
    .root_valid              (tree_out_valid),
    .root_eor                (tree_out_eor),
    .root_pop                (tree_out_pop),
    .detector_start          (detector_start),
    .detector_done           (detector_done),
    .detector_pair_count     (detector_pair_count),
    .verify_start            (verify_start),
    .verify_cand_base        (verify_cand_base),
    .verify_cand_count       (verify_cand_count),
    .verify_page_base        (verify_page_base),
    .verify_done             (verify_done),
    .verify_mismatch_count   (verify_mismatch_count),
    .verify_read_error_count (verify_read_error_count),
    .notify_enable           (notify_enable),
    .filter_clear_start      (filter_clear_start),
    .filter_clear_busy       (filter_clear_busy),
    .issue_idle              (issue_idle),
    .filter_idle             (filter_idle),
    .issue_command_count     (issue_command_count),
    .issue_dirty_count       (issue_dirty_count),
    .status_phase            (status_phase),
    .status_busy             (status_busy),
    .status_write_error      (status_write_error),
    .status_read_error       (status_read_error),
    .record_count            (record_count),
    .pass_count              (pass_count),
    .candidate_count         (candidate_count),
    .command_count           (command_count),
    .mismatch_count          (mismatch_count),
    .dirty_skip_count        (dirty_skip_count),
    .read_error_count        (read_error_count)
  );

  // --------------------------------------------------------------------------
  // Run formation
  // --------------------------------------------------------------------------

  logic        ingress_valid;
  logic        ingress_ready;
  logic [63:0] ingress_record;
  logic        ingress_last;
  logic        sorter_valid;
  logic        sorter_ready;
  logic [63:0] sorter_record;

  record_ingress u_record_ingress (
    .clk        (clk),
    .rst        (rst),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .enable     (ingress_enable),
    .out_valid  (ingress_valid),
    .out_ready  (ingress_ready),
    .out_record (ingress_record),
    .out_last   (ingress_last),
    .empty      (ingress_empty)
  );

  insertion_sorter u_insertion_sorter (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .in_valid    (ingress_valid),
    .in_ready    (ingress_ready),
    .in_record   (ingress_record),
    .in_last     (ingress_last),
    .flush       (sorter_flush),
    .out_valid   (sorter_valid),
    .out_ready   (sorter_ready),
    .out_record  (sorter_record),
    .idle        (sorter_idle)
  );

  // --------------------------------------------------------------------------
  // Writer source select
  // --------------------------------------------------------------------------

  logic        writer_valid;
  logic        writer_ready;
  logic [63:0] writer_data;
  logic        detector_in_valid;
  logic        detector_in_pop;
  logic        detector_valid;
  logic        detector_ready;
  logic [63:0] detector_pair;

  assign tree_out_eor    = tree_out_item[64];
  assign tree_out_record = tree_out_item[63:0];

  // End-of-run items of a merge pass are popped here and never written
  always_comb begin
    writer_valid      = 1'b0;
    writer_data       = sorter_record;
    sorter_ready      = 1'b0;
    tree_out_pop      = 1'b0;
    detector_in_valid = 1'b0;
    detector_ready    = 1'b0;

    case (write_source)
      SOURCE_SORTER: begin
        writer_valid = sorter_valid;
        writer_data  = sorter_record;
        sorter_ready = writer_ready;
      end
      SOURCE_TREE: begin
        writer_valid = tree_out_valid & ~tree_out_eor;
        writer_data  = tree_out_record;
        tree_out_pop = tree_out_valid & (tree_out_eor | writer_ready);
      end
      SOURCE_DETECTOR: begin
        writer_valid      = detector_valid;
        writer_data       = detector_pair;
        detector_ready    = writer_ready;
        detector_in_valid = tree_out_valid;
        tree_out_pop      = detector_in_pop;
      end
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Run writer and staging buffer
  // --------------------------------------------------------------------------

  logic         writer_aw_valid;
  logic         writer_aw_ready;
  logic [39:0]  writer_aw_addr;
  logic [7:0]   writer_aw_len;
  logic         writer_w_valid;
  logic         writer_w_ready;
  logic [511:0] writer_w_data;
  logic [63:0]  writer_w_strb;
  logic         writer_w_last;
  logic         writer_b_valid;
  logic         writer_b_ready;
  logic [1:0]   writer_b_resp;
  logic         stage_ce;
  logic         stage_we;
  logic [7:0]   stage_addr;
  logic [127:0] stage_wdata;
  logic [127:0] stage_rdata;

  run_writer u_run_writer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .start       (writer_start),
    .base_addr   (writer_base),
    .in_valid    (writer_valid),
    .in_ready    (writer_ready),
    .in_data     (writer_data),
    .flush       (writer_flush),
    .item_count  (writer_item_count),
    .idle        (writer_idle),
    .write_error (writer_write_error),
    .aw_valid    (writer_aw_valid),
    .aw_ready    (writer_aw_ready),
    .aw_addr     (writer_aw_addr),
    .aw_len      (writer_aw_len),
    .w_valid     (writer_w_valid),
    .w_ready     (writer_w_ready),
    .w_data      (writer_w_data),
    .w_strb      (writer_w_strb),
    .w_last      (writer_w_last),
    .b_valid     (writer_b_valid),
    .b_ready     (writer_b_ready),
    .b_resp      (writer_b_resp),
    .stage_ce    (stage_ce),
    .stage_we    (stage_we),
    .stage_addr  (stage_addr),
    .stage_wdata (stage_wdata),
    .stage_rdata (stage_rdata)
  );

  sram_256x128 u_stage (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .ce          (stage_ce),
    .we          (stage_we),
    .addr        (stage_addr),
    .wdata       (stage_wdata),
    .rdata       (stage_rdata)
  );

  // --------------------------------------------------------------------------
  // Leaf fetch, leaf banks and leaf reader
  // --------------------------------------------------------------------------

  logic                     fetch_ar_valid;
  logic                     fetch_ar_ready;
  logic [39:0]              fetch_ar_addr;
  logic [7:0]               fetch_ar_len;
  logic [5:0]               fetch_ar_id;
  logic                     fetch_r_valid;
  logic                     fetch_r_ready;
  logic [511:0]             fetch_r_data;
  logic [5:0]               fetch_r_id;
  logic [1:0]               fetch_r_resp;
  logic                     fetch_r_last;
  logic                     bank_wr_valid;
  logic [7:0]               bank_wr_addr;
  logic [511:0]             bank_wr_data;
  logic                     line_free_valid;
  logic [WAY_BITS-1:0]      line_free_way;
  logic [3:0]               bank_ce;
  logic [3:0]               bank_we;
  logic [31:0]              bank_addr;
  logic [511:0]             bank_wdata;
  logic [511:0]             bank_rdata;
  logic [MERGE_WAYS-1:0]    head_valid;
  logic [MERGE_WAYS*65-1:0] head_item;
  logic [MERGE_WAYS-1:0]    head_pop;

  leaf_fetch #(
    .MERGE_WAYS (MERGE_WAYS)
  ) u_leaf_fetch (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .start           (fetch_start),
    .src_base        (fetch_src_base),
    .run_length      (run_length),
    .run_count       (run_count),
    .last_run_length (last_run_length),
    .group_count     (group_count),
    .ar_valid        (fetch_ar_valid),
    .ar_ready        (fetch_ar_ready),
    .ar_addr         (fetch_ar_addr),
    .ar_len          (fetch_ar_len),
    .ar_id           (fetch_ar_id),
    .r_valid         (fetch_r_valid),
    .r_ready         (fetch_r_ready),
    .r_data          (fetch_r_data),
    .r_id            (fetch_r_id),
    .r_resp          (fetch_r_resp),
    .r_last          (fetch_r_last),
    .wr_valid        (bank_wr_valid),
    .wr_addr         (bank_wr_addr),
    .wr_data         (bank_wr_data),
    .line_free_valid (line_free_valid),
    .line_free_way   (line_free_way),
    .read_error      (fetch_read_error),
    .done            (fetch_done)
  );

  sram_256x128 u_leaf_bank0 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[7:0]),
    .wdata       (bank_wdata[127:0]),
    .rdata       (bank_rdata[127:0])
  );

  sram_256x128 u_leaf_bank1 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[15:8]),
    .wdata       (bank_wdata[255:128]),
    .rdata       (bank_rdata[255:128])
  );

  sram_256x128 u_leaf_bank2 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .ce          (bank_ce[2]),
    .we          (bank_we[2]),
    .addr        (bank_addr[23:16]),
    .wdata       (bank_wdata[383:256]),
    .rdata       (bank_rdata[383:256])
  );

  sram_256x128 u_leaf_bank3 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .ce          (bank_ce[3]),
    .we          (bank_we[3]),
    .addr        (bank_addr[31:24]),
    .wdata       (bank_wdata[511:384]),
    .rdata       (bank_rdata[511:384])
  );

  leaf_reader #(
    .MERGE_WAYS (MERGE_WAYS)
  ) u_leaf_reader (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .start           (fetch_start),
    .run_length      (run_length),
    .run_count       (run_count),
    .last_run_length (last_run_length),
    .group_count     (group_count),
    .wr_valid        (bank_wr_valid),
    .wr_addr         (bank_wr_addr),
    .wr_data         (bank_wr_data),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata),
    .line_free_valid (line_free_valid),
    .line_free_way   (line_free_way),
    .head_valid      (head_valid),
    .head_item       (head_item),
    .head_pop        (head_pop)
  );

  // --------------------------------------------------------------------------
  // Merge tree and duplicate detector
  // --------------------------------------------------------------------------

  merge_tree #(
    .MERGE_WAYS (MERGE_WAYS)
  ) u_merge_tree (
    .clk        (clk),
    .rst        (rst),
    .leaf_valid (head_valid),
    .leaf_item  (head_item),
    .leaf_pop   (head_pop),
    .out_valid  (tree_out_valid),
    .out_item   (tree_out_item),
    .out_pop    (tree_out_pop)
  );

  duplicate_detector u_duplicate_detector (
    .clk        (clk),
    .rst        (rst),
    .start      (detector_start),
    .in_valid   (detector_in_valid),
    .in_item    (tree_out_item),
    .in_pop     (detector_in_pop),
    .out_valid  (detector_valid),
    .out_ready  (detector_ready),
    .out_pair   (detector_pair),
    .done       (detector_done),
    .pair_count (detector_pair_count)
  );

  // --------------------------------------------------------------------------
  // Verify unit and line buffer
  // --------------------------------------------------------------------------

  logic         verify_ar_valid;
  logic         verify_ar_ready;
  logic [39:0]  verify_ar_addr;
  logic [7:0]   verify_ar_len;
  logic [5:0]   verify_ar_id;
  logic         verify_r_valid;
  logic         verify_r_ready;
  logic [511:0] verify_r_data;
  // Read data reaches the verify unit already steered by ID
  // verilator lint_off UNUSEDSIGNAL
  logic [5:0]   verify_r_id;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]   verify_r_resp;
  logic         verify_r_last;
  logic         line_ce;
  logic         line_we;
  logic [5:0]   line_addr;
  logic [255:0] line_wdata;
  logic [255:0] line_rdata;
  logic         pair_valid;
  logic         pair_ready;
  logic [31:0]  pair_first;
  logic [31:0]  pair_other;

  verify_unit u_verify_unit (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (scan_en),
    .start            (verify_start),
    .cand_base        (verify_cand_base),
    .cand_count       (verify_cand_count),
    .page_base        (verify_page_base),
    .ar_valid         (verify_ar_valid),
    .ar_ready         (verify_ar_ready),
    .ar_addr          (verify_ar_addr),
    .ar_len           (verify_ar_len),
    .ar_id            (verify_ar_id),
    .r_valid          (verify_r_valid),
    .r_ready          (verify_r_ready),
    .r_data           (verify_r_data),
    .r_resp           (verify_r_resp),
    .r_last           (verify_r_last),
    .vb_ce            (line_ce),
    .vb_we            (line_we),
    .vb_addr          (line_addr),
    .vb_wdata         (line_wdata),
    .vb_rdata         (line_rdata),
    .pair_valid       (pair_valid),
    .pair_ready       (pair_ready),
    .pair_first       (pair_first),
    .pair_other       (pair_other),
    .done             (verify_done),
    .mismatch_count   (verify_mismatch_count),
    .read_error_count (verify_read_error_count)
  );

  sram_64x256 u_verify_line (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .ce          (line_ce),
    .we          (line_we),
    .addr        (line_addr),
    .wdata       (line_wdata),
    .rdata       (line_rdata)
  );

  // --------------------------------------------------------------------------
  // Notifications, dirty filter and merge commands
  // --------------------------------------------------------------------------

  logic         notify_valid;
  logic         notify_ready;
  logic [31:0]  notify_page;
  logic         seen_valid;
  logic [31:0]  seen_page;
  logic         result_valid;
  logic         result_ready;
  logic [31:0]  result_first;
  logic [31:0]  result_other;
  logic         result_dirty;
  logic         dirty0_ce;
  logic         dirty0_we;
  logic [7:0]   dirty0_addr;
  logic [127:0] dirty0_wdata;
  logic [127:0] dirty0_rdata;
  logic         dirty1_ce;
  logic         dirty1_we;
  logic [7:0]   dirty1_addr;
  logic [127:0] dirty1_wdata;
  logic [127:0] dirty1_rdata;

  notify_ingress u_notify_ingress (
    .clk        (clk),
    .rst        (rst),
    .wrn_valid  (wrn_valid),
    .wrn_ready  (wrn_ready),
    .wrn_page   (wrn_page),
    .enable     (notify_enable),
    .out_valid  (notify_valid),
    .out_ready  (notify_ready),
    .out_page   (notify_page),
    .seen_valid (seen_valid),
    .seen_page  (seen_page)
  );

  dirty_filter u_dirty_filter (
    .clk         (clk),
    .rst         (rst),
    .clear_start (filter_clear_start),
    .clear_busy  (filter_clear_busy),
    .nt_valid    (notify_valid),
    .nt_ready    (notify_ready),
    .nt_page     (notify_page),
    .seen_valid  (seen_valid),
    .seen_page   (seen_page),
    .lk_valid    (pair_valid),
    .lk_ready    (pair_ready),
    .lk_first    (pair_first),
    .lk_other    (pair_other),
    .res_valid   (result_valid),
    .res_ready   (result_ready),
    .res_first   (result_first),
    .res_other   (result_other),
    .res_dirty   (result_dirty),
    .lookup_idle (filter_idle),
    .d0_ce       (dirty0_ce),
    .d0_we       (dirty0_we),
    .d0_addr     (dirty0_addr),
    .d0_wdata    (dirty0_wdata),
    .d0_rdata    (dirty0_rdata),
    .d1_ce       (dirty1_ce),
    .d1_we       (dirty1_we),
    .d1_addr     (dirty1_addr),
    .d1_wdata    (dirty1_wdata),
    .d1_rdata    (dirty1_rdata)
  );

  sram_256x128 u_dirty0 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .ce          (dirty0_ce),
    .we          (dirty0_we),
    .addr        (dirty0_addr),
    .wdata       (dirty0_wdata),
    .rdata       (dirty0_rdata)
  );

  sram_256x128 u_dirty1 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .ce          (dirty1_ce),
    .we          (dirty1_we),
    .addr        (dirty1_addr),
    .wdata       (dirty1_wdata),
    .rdata       (dirty1_rdata)
  );

  command_issue u_command_issue (
    .clk           (clk),
    .rst           (rst),
    .cmd_valid     (result_valid),
    .cmd_ready     (result_ready),
    .cmd_first     (result_first),
    .cmd_other     (result_other),
    .cmd_dirty     (result_dirty),
    .seen_valid    (seen_valid),
    .seen_page     (seen_page),
    .mc_valid      (mc_valid),
    .mc_ready      (mc_ready),
    .mc_data       (mc_data),
    .command_count (issue_command_count),
    .dirty_count   (issue_dirty_count),
    .idle          (issue_idle)
  );

  // --------------------------------------------------------------------------
  // AXI4 manager
  // --------------------------------------------------------------------------

  axi_manager u_axi_manager (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .writer_aw_valid (writer_aw_valid),
    .writer_aw_ready (writer_aw_ready),
    .writer_aw_addr  (writer_aw_addr),
    .writer_aw_len   (writer_aw_len),
    .writer_w_valid  (writer_w_valid),
    .writer_w_ready  (writer_w_ready),
    .writer_w_data   (writer_w_data),
    .writer_w_strb   (writer_w_strb),
    .writer_w_last   (writer_w_last),
    .writer_b_valid  (writer_b_valid),
    .writer_b_ready  (writer_b_ready),
    .writer_b_resp   (writer_b_resp),
    .fetch_ar_valid  (fetch_ar_valid),
    .fetch_ar_ready  (fetch_ar_ready),
    .fetch_ar_addr   (fetch_ar_addr),
    .fetch_ar_len    (fetch_ar_len),
    .fetch_ar_id     (fetch_ar_id),
    .fetch_r_valid   (fetch_r_valid),
    .fetch_r_ready   (fetch_r_ready),
    .fetch_r_data    (fetch_r_data),
    .fetch_r_id      (fetch_r_id),
    .fetch_r_resp    (fetch_r_resp),
    .fetch_r_last    (fetch_r_last),
    .verify_ar_valid (verify_ar_valid),
    .verify_ar_ready (verify_ar_ready),
    .verify_ar_addr  (verify_ar_addr),
    .verify_ar_len   (verify_ar_len),
    .verify_ar_id    (verify_ar_id),
    .verify_r_valid  (verify_r_valid),
    .verify_r_ready  (verify_r_ready),
    .verify_r_data   (verify_r_data),
    .verify_r_id     (verify_r_id),
    .verify_r_resp   (verify_r_resp),
    .verify_r_last   (verify_r_last)
  );

endmodule
