// ----------------------------------------------------------------------------
// record_ingress.sv    Registered skid buffer on the record port
// ----------------------------------------------------------------------------
module record_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  input  logic        rec_last,
  input  logic        enable,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_record,
  output logic        out_last,
  output logic        empty
);

  logic        ready_q;
  logic        last_seen;
  logic        skid_valid;
  logic [63:0] skid_record;
  logic        skid_last;
  logic        accept;
  logic        main_free;
  logic        skid_next;
  logic        last_next;

  // Port handshake
  // Enable is a register in the sequencer and is gated here after the ready
  // register, so no record is taken in a cycle where enable is low.
  assign rec_ready = ready_q & enable & ~rst;
  assign accept    = rec_valid & rec_ready;
  assign main_free = ~out_valid | out_ready;

  // Last record closes the port until enable falls
  assign last_next = (last_seen | (accept & rec_last)) & enable;
  assign skid_next = (skid_valid & ~out_ready) | (accept & out_valid & ~out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q    <= 1'b1;
      last_seen  <= 1'b0;
      skid_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      ready_q    <= ~skid_next & ~last_next;
      last_seen  <= last_next;
      skid_valid <= skid_next;
      if (main_free)
        out_valid <= skid_valid | accept;
    end
  end

  // Data registers load without regard to rec_valid, so that the late port
  // input only reaches the valid bits.
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_record <= skid_valid ? skid_record : rec_data;
      out_last   <= skid_valid ? skid_last : rec_last;
    end

    if (~skid_valid) begin
      skid_record <= rec_data;
      skid_last   <= rec_last;
    end
  end

  assign empty = ~out_valid & ~skid_valid;

endmodule
