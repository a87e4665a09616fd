// ----------------------------------------------------------------------------
// notify_ingress.sv    Skid buffer for write notifications
// ----------------------------------------------------------------------------

module notify_ingress (
  input  logic        clk,
  input  logic        rst,

  // Port
  input  logic        wrn_valid,
  output logic        wrn_ready,
  input  logic [31:0] wrn_page,

  input  logic        enable,

  // To the dirty filter
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_page,

  // Every accepted page, one cycle after its handshake
  output logic        seen_valid,
  output logic [31:0] seen_page
);

  logic        ready_q;
  logic        skid_valid;
  logic [31:0] skid_page;
  logic        accept;
  logic        drain;
  logic        main_free;
  logic        skid_valid_next;

  // Handshakes
  assign wrn_ready = ready_q & enable & ~rst;
  assign accept    = wrn_valid & wrn_ready;
  assign drain     = out_valid & out_ready;
  assign main_free = ~out_valid | drain;

  // Occupancy
  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b1;
    end else begin
      out_valid  <= ~main_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
      ready_q    <= ~skid_valid_next;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_page <= skid_valid ? skid_page : wrn_page;
    end

    if (accept & ~main_free) begin
      skid_page <= wrn_page;
    end
  end

  // Seen report
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_valid <= 1'b0;
    end else begin
      seen_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      seen_page <= wrn_page;
    end
  end

endmodule
