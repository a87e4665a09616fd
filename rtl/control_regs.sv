// ----------------------------------------------------------------------------
// control_regs.sv    AXI4-Lite register file on the control clock
// ----------------------------------------------------------------------------

module control_regs #(
  parameter int MERGE_WAYS = 16
) (
  input  logic          clk_ctl,
  input  logic          ctl_reset,

  // AXI4-Lite subordinate
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]   s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  // Status from the core
  input  logic [2:0]    status_phase,
  input  logic          status_busy,
  input  logic          status_write_error,
  input  logic          status_read_error,
  input  logic [24:0]   record_count,
  input  logic [3:0]    pass_count,
  input  logic [24:0]   candidate_count,
  input  logic [24:0]   command_count,
  input  logic [24:0]   mismatch_count,
  input  logic [24:0]   dirty_skip_count,
  input  logic [24:0]   read_error_count,

  // Settings and requests to the core
  output logic [39:12]  run_a_base,
  output logic [39:12]  run_b_base,
  output logic [39:12]  cand_base,
  output logic [39:12]  page_base,
  output logic          start_req,
  output logic          end_scan_req
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0]  WORD_CONTROL     = 10'h000;
  localparam logic [9:0]  WORD_STATUS      = 10'h001;
  localparam logic [9:0]  WORD_RUN_A_LO    = 10'h002;
  localparam logic [9:0]  WORD_RUN_A_HI    = 10'h003;
  localparam logic [9:0]  WORD_RUN_B_LO    = 10'h004;
  localparam logic [9:0]  WORD_RUN_B_HI    = 10'h005;
  localparam logic [9:0]  WORD_CAND_LO     = 10'h006;
  localparam logic [9:0]  WORD_CAND_HI     = 10'h007;
  localparam logic [9:0]  WORD_PAGE_LO     = 10'h008;
  localparam logic [9:0]  WORD_PAGE_HI     = 10'h009;
  localparam logic [9:0]  WORD_RECORDS     = 10'h00A;
  localparam logic [9:0]  WORD_PASSES      = 10'h00B;
  localparam logic [9:0]  WORD_CANDIDATES  = 10'h00C;
  localparam logic [9:0]  WORD_COMMANDS    = 10'h00D;
  localparam logic [9:0]  WORD_MISMATCHES  = 10'h00E;
  localparam logic [9:0]  WORD_DIRTY_SKIPS = 10'h00F;
  localparam logic [9:0]  WORD_READ_ERRORS = 10'h010;
  localparam logic [9:0]  WORD_ID          = 10'h011;

  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  localparam logic [31:0] ID_VALUE         = {24'hDED001, 8'(MERGE_WAYS)};

  // --------------------------------------------------------------------------
  // Control domain reset
  // --------------------------------------------------------------------------

  logic ctl_reset_q;

  always_ff @(posedge clk_ctl) begin
    ctl_reset_q <= ctl_reset;
  end

  // --------------------------------------------------------------------------
  // Write address and data holding
  // --------------------------------------------------------------------------

  logic        aw_ready_q;
  logic [9:0]  aw_word_q;
  logic        w_ready_q;
  logic [19:0] w_data_high_q;
  logic [7:0]  w_data_low_q;
  logic [3:0]  w_strb_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        write_go;

  assign aw_fire  = s_axil_awvalid & s_axil_awready;
  assign w_fire   = s_axil_wvalid & s_axil_wready;
  assign b_fire   = s_axil_bvalid & s_axil_bready;
  assign write_go = ~aw_ready_q & ~w_ready_q & ~b_valid_q;

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset_q) begin
      aw_ready_q <= 1'b1;
    end else if (aw_fire) begin
      aw_ready_q <= 1'b0;
    end else if (write_go) begin
      aw_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset_q) begin
      w_ready_q <= 1'b1;
    end else if (w_fire) begin
      w_ready_q <= 1'b0;
    end else if (write_go) begin
      w_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (aw_fire) begin
      aw_word_q <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (w_fire) begin
      w_data_high_q <= s_axil_wdata[31:12];
      w_data_low_q  <= s_axil_wdata[7:0];
      w_strb_q <= s_axil_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Write decode and response
  // --------------------------------------------------------------------------

  logic write_mapped;

  always_comb begin
    write_mapped = aw_word_q <= WORD_ID;
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset_q) begin
      b_valid_q <= 1'b0;
    end else if (write_go) begin
      b_valid_q <= 1'b1;
    end else if (b_fire) begin
      b_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset_q) begin
      b_resp_q <= RESP_OKAY;
    end else if (write_go) begin
      b_resp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  logic control_write;

  assign control_write = write_go & (aw_word_q == WORD_CONTROL) & w_strb_q[0];

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset_q) begin
      start_req    <= 1'b0;
      end_scan_req <= 1'b0;
    end else begin
      start_req    <= control_write & w_data_low_q[0];
      // A write with START set takes START only (specification, section
      // 2.2), also where the engine is busy and ignores the START
      end_scan_req <= control_write & w_data_low_q[1] & ~w_data_low_q[0];
    end
  end

  // --------------------------------------------------------------------------
  // Address settings
  // --------------------------------------------------------------------------

  logic [19:0] run_a_low_q;
  logic [7:0]  run_a_high_q;
  logic [19:0] run_b_low_q;
  logic [7:0]  run_b_high_q;
  logic [19:0] cand_low_q;
  logic [7:0]  cand_high_q;
  logic [19:0] page_low_q;
  logic [7:0]  page_high_q;
  logic [19:0] merged_low;
  logic [7:0]  merged_high;
  logic [19:0] selected_low;
  logic [7:0]  selected_high;

  // Bits [11:0] of a low word are not stored, so lane 0 is never used
  always_comb begin
    case (aw_word_q)
      WORD_RUN_A_LO,
      WORD_RUN_A_HI: begin
        selected_low  = run_a_low_q;
        selected_high = run_a_high_q;
      end
      WORD_RUN_B_LO,
      WORD_RUN_B_HI: begin
        selected_low  = run_b_low_q;
        selected_high = run_b_high_q;
      end
      WORD_CAND_LO,
      WORD_CAND_HI: begin
        selected_low  = cand_low_q;
        selected_high = cand_high_q;
      end
      default: begin
        selected_low  = page_low_q;
        selected_high = page_high_q;
      end
    endcase
  end

  assign merged_low[3:0]   = w_strb_q[1] ? w_data_high_q[3:0]   : selected_low[3:0];
  assign merged_low[11:4]  = w_strb_q[2] ? w_data_high_q[11:4]  : selected_low[11:4];
  assign merged_low[19:12] = w_strb_q[3] ? w_data_high_q[19:12] : selected_low[19:12];
  assign merged_high       = w_strb_q[0] ? w_data_low_q         : selected_high;

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset_q) begin
      run_a_low_q  <= '0;
      run_a_high_q <= '0;
      run_b_low_q  <= '0;
      run_b_high_q <= '0;
      cand_low_q   <= '0;
      cand_high_q  <= '0;
      page_low_q   <= '0;
      page_high_q  <= '0;
    end else if (write_go) begin
      case (aw_word_q)
        WORD_RUN_A_LO: run_a_low_q  <= merged_low;
        WORD_RUN_A_HI: run_a_high_q <= merged_high;
        WORD_RUN_B_LO: run_b_low_q  <= merged_low;
        WORD_RUN_B_HI: run_b_high_q <= merged_high;
        WORD_CAND_LO:  cand_low_q   <= merged_low;
        WORD_CAND_HI:  cand_high_q  <= merged_high;
        WORD_PAGE_LO:  page_low_q   <= merged_low;
        WORD_PAGE_HI:  page_high_q  <= merged_high;
        default: ;
      endcase
    end
  end

  assign run_a_base = {run_a_high_q, run_a_low_q};
  assign run_b_base = {run_b_high_q, run_b_low_q};
  assign cand_base  = {cand_high_q, cand_low_q};
  assign page_base  = {page_high_q, page_low_q};

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        ar_ready_q;
  logic [9:0]  ar_word_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic        ar_fire;
  logic        r_fire;
  logic        read_go;
  logic [31:0] read_word;
  logic        read_mapped;

  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign r_fire  = s_axil_rvalid & s_axil_rready;
  assign read_go = ~ar_ready_q & ~r_valid_q;

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset_q) begin
      ar_ready_q <= 1'b1;
    end else if (ar_fire) begin
      ar_ready_q <= 1'b0;
    end else if (read_go) begin
      ar_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ar_fire) begin
      ar_word_q <= s_axil_araddr[11:2];
    end
  end

  // Read mux
  always_comb begin
    read_mapped = 1'b1;
    case (ar_word_q)
      WORD_CONTROL:     read_word = 32'h0;
      WORD_STATUS:      read_word = {26'h0, status_read_error, status_write_error, status_busy, status_phase};
      WORD_RUN_A_LO:    read_word = {run_a_low_q, 12'h000};
      WORD_RUN_A_HI:    read_word = {24'h0, run_a_high_q};
      WORD_RUN_B_LO:    read_word = {run_b_low_q, 12'h000};
      WORD_RUN_B_HI:    read_word = {24'h0, run_b_high_q};
      WORD_CAND_LO:     read_word = {cand_low_q, 12'h000};
      WORD_CAND_HI:     read_word = {24'h0, cand_high_q};
      WORD_PAGE_LO:     read_word = {page_low_q, 12'h000};
      WORD_PAGE_HI:     read_word = {24'h0, page_high_q};
      WORD_RECORDS:     read_word = {7'h0, record_count};
      WORD_PASSES:      read_word = {28'h0, pass_count};
      WORD_CANDIDATES:  read_word = {7'h0, candidate_count};
      WORD_COMMANDS:    read_word = {7'h0, command_count};
      WORD_MISMATCHES:  read_word = {7'h0, mismatch_count};
      WORD_DIRTY_SKIPS: read_word = {7'h0, dirty_skip_count};
      WORD_READ_ERRORS: read_word = {7'h0, read_error_count};
      WORD_ID:          read_word = ID_VALUE;
      default: begin
        read_word   = 32'h0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset_q) begin
      r_valid_q <= 1'b0;
    end else if (read_go) begin
      r_valid_q <= 1'b1;
    end else if (r_fire) begin
      r_valid_q <= 1'b0;
    end
  end

  // Read data is observable, so it is reset as well
  always_ff @(posedge clk_ctl) begin
    if (ctl_reset_q) begin
      r_data_q <= 32'h0;
      r_resp_q <= RESP_OKAY;
    end else if (read_go) begin
      r_data_q <= read_word;
      r_resp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // --------------------------------------------------------------------------
  // Port outputs
  // --------------------------------------------------------------------------

  assign s_axil_awready = aw_ready_q & ~ctl_reset_q;
  assign s_axil_wready  = w_ready_q & ~ctl_reset_q;
  assign s_axil_bvalid  = b_valid_q & ~ctl_reset_q;
  assign s_axil_bresp   = b_resp_q;
  assign s_axil_arready = ar_ready_q & ~ctl_reset_q;
  assign s_axil_rvalid  = r_valid_q & ~ctl_reset_q;
  assign s_axil_rdata   = r_data_q;
  assign s_axil_rresp   = r_resp_q;

endmodule
