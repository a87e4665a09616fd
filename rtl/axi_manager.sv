// ----------------------------------------------------------------------------
// axi_manager.sv    Registered AXI4 manager port and channel steering
// ----------------------------------------------------------------------------

module axi_manager (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // Port write address
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // Port write data
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // Port write response
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // Port read address
  output logic [5:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // Port read data
  input  logic [5:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Run writer
  input  logic         writer_aw_valid,
  output logic         writer_aw_ready,
  input  logic [39:0]  writer_aw_addr,
  input  logic [7:0]   writer_aw_len,
  input  logic         writer_w_valid,
  output logic         writer_w_ready,
  input  logic [511:0] writer_w_data,
  input  logic [63:0]  writer_w_strb,
  input  logic         writer_w_last,
  output logic         writer_b_valid,
  input  logic         writer_b_ready,
  output logic [1:0]   writer_b_resp,

  // Leaf fetch
  input  logic         fetch_ar_valid,
  output logic         fetch_ar_ready,
  input  logic [39:0]  fetch_ar_addr,
  input  logic [7:0]   fetch_ar_len,
  input  logic [5:0]   fetch_ar_id,
  output logic         fetch_r_valid,
  input  logic         fetch_r_ready,
  output logic [511:0] fetch_r_data,
  output logic [5:0]   fetch_r_id,
  output logic [1:0]   fetch_r_resp,
  output logic         fetch_r_last,

  // Verify unit
  input  logic         verify_ar_valid,
  output logic         verify_ar_ready,
  input  logic [39:0]  verify_ar_addr,
  input  logic [7:0]   verify_ar_len,
  input  logic [5:0]   verify_ar_id,
  output logic         verify_r_valid,
  input  logic         verify_r_ready,
  output logic [511:0] verify_r_data,
  output logic [5:0]   verify_r_id,
  output logic [1:0]   verify_r_resp,
  output logic         verify_r_last
);

  // ==========================================================================
  // Write address slice
  // ==========================================================================
  logic        aw_out_valid;
  logic [47:0] aw_out;
  logic        aw_skid_valid;
  logic [47:0] aw_skid;
  logic        aw_ready_q;
  logic        aw_accept;
  logic        aw_free;
  logic        aw_skid_next;

  assign aw_accept = writer_aw_valid & aw_ready_q;
  assign aw_free   = ~aw_out_valid | m_axi_awready;

  always_comb begin
    aw_skid_next = aw_skid_valid;
    if (aw_free) begin
      aw_skid_next = 1'b0;
    end else if (aw_accept) begin
      aw_skid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_out_valid  <= 1'b0;
      aw_skid_valid <= 1'b0;
      aw_ready_q    <= 1'b0;
    end else begin
      if (aw_free) begin
        aw_out_valid <= aw_skid_valid | aw_accept;
      end
      aw_skid_valid <= aw_skid_next;
      aw_ready_q    <= ~aw_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_free) begin
      aw_out <= aw_skid_valid ? aw_skid : {writer_aw_len, writer_aw_addr};
    end
    if (aw_accept & ~aw_free) begin
      aw_skid <= {writer_aw_len, writer_aw_addr};
    end
  end

  assign writer_aw_ready = aw_ready_q;
  assign m_axi_awvalid   = aw_out_valid & ~rst;
  assign m_axi_awaddr    = aw_out[39:0];
  assign m_axi_awlen     = aw_out[47:40];

  // ==========================================================================
  // Write data slice
  // ==========================================================================
  logic         w_out_valid;
  logic [576:0] w_out;
  logic         w_skid_valid;
  logic [576:0] w_skid;
  logic         w_ready_q;
  logic         w_accept;
  logic         w_free;
  logic         w_skid_next;

  assign w_accept = writer_w_valid & w_ready_q;
  assign w_free   = ~w_out_valid | m_axi_wready;

  always_comb begin
    w_skid_next = w_skid_valid;
    if (w_free) begin
      w_skid_next = 1'b0;
    end else if (w_accept) begin
      w_skid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_out_valid  <= 1'b0;
      w_skid_valid <= 1'b0;
      w_ready_q    <= 1'b0;
    end else begin
      if (w_free) begin
        w_out_valid <= w_skid_valid | w_accept;
      end
      w_skid_valid <= w_skid_next;
      w_ready_q    <= ~w_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (w_free) begin
      w_out <= w_skid_valid ? w_skid : {writer_w_last, writer_w_strb, writer_w_data};
    end
  end

  // The skid register is clocked only when a beat is accepted and stalls
  logic w_skid_load;
  logic w_skid_clk;

  assign w_skid_load = w_accept & ~w_free;

  clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (w_skid_load),
    .test_enable (test_enable),
    .gated_clk   (w_skid_clk)
  );

  always_ff @(posedge w_skid_clk) begin
    if (w_skid_load) begin
      w_skid <= {writer_w_last, writer_w_strb, writer_w_data};
    end
  end

  assign writer_w_ready = w_ready_q;
  assign m_axi_wvalid   = w_out_valid & ~rst;
  assign m_axi_wdata    = w_out[511:0];
  assign m_axi_wstrb    = w_out[575:512];
  assign m_axi_wlast    = w_out[576];

  // ==========================================================================
  // Write response slice
  // ==========================================================================
  logic       b_out_valid;
  logic [1:0] b_out;
  logic       b_skid_valid;
  logic [1:0] b_skid;
  logic       b_ready_q;
  logic       b_accept;
  logic       b_free;
  logic       b_skid_next;

  assign b_accept = m_axi_bvalid & m_axi_bready;
  assign b_free   = ~b_out_valid | writer_b_ready;

  always_comb begin
    b_skid_next = b_skid_valid;
    if (b_free) begin
      b_skid_next = 1'b0;
    end else if (b_accept) begin
      b_skid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_out_valid  <= 1'b0;
      b_skid_valid <= 1'b0;
      b_ready_q    <= 1'b0;
    end else begin
      if (b_free) begin
        b_out_valid <= b_skid_valid | b_accept;
      end
      b_skid_valid <= b_skid_next;
      b_ready_q    <= ~b_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (b_free) begin
      b_out <= b_skid_valid ? b_skid : m_axi_bresp;
    end
    if (b_accept & ~b_free) begin
      b_skid <= m_axi_bresp;
    end
  end

  assign m_axi_bready   = b_ready_q & ~rst;
  assign writer_b_valid = b_out_valid;
  assign writer_b_resp  = b_out;

  // ==========================================================================
  // Read address slices, one per requester
  // ==========================================================================
  logic        ar_out_valid;
  logic [53:0] ar_out;
  logic        ar_free;
  logic        ar_take_verify;
  logic        ar_take_fetch;

  logic        verify_head_valid;
  logic [53:0] verify_head;
  logic        verify_skid_valid;
  logic [53:0] verify_skid;
  logic        verify_ready_q;
  logic        verify_accept;
  logic        verify_free;
  logic        verify_skid_next;

  logic        fetch_head_valid;
  logic [53:0] fetch_head;
  logic        fetch_skid_valid;
  logic [53:0] fetch_skid;
  logic        fetch_ready_q;
  logic        fetch_accept;
  logic        fetch_free;
  logic        fetch_skid_next;

  // Port register, verify first
  assign ar_free        = ~ar_out_valid | m_axi_arready;
  assign ar_take_verify = ar_free & verify_head_valid;
  assign ar_take_fetch  = ar_free & ~verify_head_valid & fetch_head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_out_valid <= 1'b0;
    end else if (ar_free) begin
      ar_out_valid <= verify_head_valid | fetch_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_free) begin
      ar_out <= verify_head_valid ? verify_head : fetch_head;
    end
  end

  assign m_axi_arvalid = ar_out_valid & ~rst;
  assign m_axi_araddr  = ar_out[39:0];
  assign m_axi_arlen   = ar_out[47:40];
  assign m_axi_arid    = ar_out[53:48];

  // Verify requester
  assign verify_accept = verify_ar_valid & verify_ready_q;
  assign verify_free   = ~verify_head_valid | ar_take_verify;

  always_comb begin
    verify_skid_next = verify_skid_valid;
    if (verify_free) begin
      verify_skid_next = 1'b0;
    end else if (verify_accept) begin
      verify_skid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      verify_head_valid <= 1'b0;
      verify_skid_valid <= 1'b0;
      verify_ready_q    <= 1'b0;
    end else begin
      if (verify_free) begin
        verify_head_valid <= verify_skid_valid | verify_accept;
      end
      verify_skid_valid <= verify_skid_next;
      verify_ready_q    <= ~verify_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (verify_free) begin
      verify_head <= verify_skid_valid ? verify_skid : {verify_ar_id, verify_ar_len, verify_ar_addr};
    end
    if (verify_accept & ~verify_free) begin
      verify_skid <= {verify_ar_id, verify_ar_len, verify_ar_addr};
    end
  end

  assign verify_ar_ready = verify_ready_q;

  // Fetch requester
  assign fetch_accept = fetch_ar_valid & fetch_ready_q;
  assign fetch_free   = ~fetch_head_valid | ar_take_fetch;

  always_comb begin
    fetch_skid_next = fetch_skid_valid;
    if (fetch_free) begin
      fetch_skid_next = 1'b0;
    end else if (fetch_accept) begin
      fetch_skid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_head_valid <= 1'b0;
      fetch_skid_valid <= 1'b0;
      fetch_ready_q    <= 1'b0;
    end else begin
      if (fetch_free) begin
        fetch_head_valid <= fetch_skid_valid | fetch_accept;
      end
      fetch_skid_valid <= fetch_skid_next;
      fetch_ready_q    <= ~fetch_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_free) begin
      fetch_head <= fetch_skid_valid ? fetch_skid : {fetch_ar_id, fetch_ar_len, fetch_ar_addr};
    end
    if (fetch_accept & ~fetch_free) begin
      fetch_skid <= {fetch_ar_id, fetch_ar_len, fetch_ar_addr};
    end
  end

  assign fetch_ar_ready = fetch_ready_q;

  // ==========================================================================
  // Read data slice, steered by rid[5]
  // ==========================================================================
  logic         r_fetch_valid;
  logic         r_verify_valid;
  logic [520:0] r_out;
  logic         r_skid_valid;
  logic [520:0] r_skid;
  logic         r_ready_q;
  logic         r_accept;
  logic         r_free;
  logic         r_skid_next;
  logic [520:0] r_port;
  logic [520:0] r_source;
  logic         r_source_valid;

  assign r_port   = {m_axi_rlast, m_axi_rresp, m_axi_rid, m_axi_rdata};
  assign r_accept = m_axi_rvalid & m_axi_rready;
  assign r_free   = ~(r_fetch_valid | r_verify_valid) | (r_fetch_valid & fetch_r_ready) | (r_verify_valid & verify_r_ready);

  always_comb begin
    r_skid_next = r_skid_valid;
    if (r_free) begin
      r_skid_next = 1'b0;
    end else if (r_accept) begin
      r_skid_next = 1'b1;
    end
  end

  assign r_source       = r_skid_valid ? r_skid : r_port;
  assign r_source_valid = r_skid_valid | r_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_fetch_valid  <= 1'b0;
      r_verify_valid <= 1'b0;
      r_skid_valid   <= 1'b0;
      r_ready_q      <= 1'b0;
    end else begin
      if (r_free) begin
        r_fetch_valid  <= r_source_valid & ~r_source[517];
        r_verify_valid <= r_source_valid & r_source[517];
      end
      r_skid_valid <= r_skid_next;
      r_ready_q    <= ~r_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (r_free) begin
      r_out <= r_source;
    end
  end

  // The skid register is clocked only when a beat is accepted and stalls
  logic r_skid_load;
  logic r_skid_clk;

  assign r_skid_load = r_accept & ~r_free;

  clock_gate u_r_skid_gate (
    .clk         (clk),
    .enable      (r_skid_load),
    .test_enable (test_enable),
    .gated_clk   (r_skid_clk)
  );

  always_ff @(posedge r_skid_clk) begin
    if (r_skid_load) begin
      r_skid <= r_port;
    end
  end

  assign m_axi_rready   = r_ready_q & ~rst;

  assign fetch_r_valid  = r_fetch_valid;
  assign fetch_r_data   = r_out[511:0];
  assign fetch_r_id     = r_out[517:512];
  assign fetch_r_resp   = r_out[519:518];
  assign fetch_r_last   = r_out[520];

  assign verify_r_valid = r_verify_valid;
  assign verify_r_data  = r_out[511:0];
  assign verify_r_id    = r_out[517:512];
  assign verify_r_resp  = r_out[519:518];
  assign verify_r_last  = r_out[520];

endmodule
