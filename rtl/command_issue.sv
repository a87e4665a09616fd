// ----------------------------------------------------------------------------
// command_issue.sv    Merge command register with final dirty check
// ----------------------------------------------------------------------------

module command_issue (
  input  logic        clk,
  input  logic        rst,

  // Results from the dirty filter
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_first,
  input  logic [31:0] cmd_other,
  input  logic        cmd_dirty,

  input  logic        seen_valid,
  input  logic [31:0] seen_page,

  // Port
  output logic        mc_valid,
  input  logic        mc_ready,
  output logic [63:0] mc_data,

  output logic [24:0] command_count,
  output logic [24:0] dirty_count,
  output logic        idle
);

  logic hold_valid;
  logic take;
  logic take_hit;
  logic load;
  logic drop;
  logic hold_hit;
  logic transfer;
  logic withdraw;

  // Hand-over from the filter
  assign cmd_ready = ~hold_valid;
  assign take      = cmd_valid & cmd_ready;
  assign take_hit  = seen_valid & ((seen_page == cmd_first) | (seen_page == cmd_other));
  assign load      = take & ~cmd_dirty & ~take_hit;
  assign drop      = take & (cmd_dirty | take_hit);

  // Offered command
  // A notification for either page withdraws a stalled command. The
  // receiver samples only at an edge with valid and ready both high, so
  // lowering valid without a handshake is safe.
  assign mc_valid = hold_valid & ~rst;
  assign transfer = mc_valid & mc_ready;
  assign hold_hit = seen_valid & ((seen_page == mc_data[63:32]) | (seen_page == mc_data[31:0]));
  assign withdraw = mc_valid & ~mc_ready & hold_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= load | (hold_valid & ~mc_ready & ~hold_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      mc_data <= {cmd_first, cmd_other};
    end
  end

  // Counters
  // The port handshake is registered before the increments, because
  // mc_ready arrives late in the cycle.
  logic transfer_q;
  logic dirty_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_q <= 1'b0;
      dirty_q    <= 1'b0;
    end else begin
      transfer_q <= transfer;
      dirty_q    <= drop | withdraw;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_count <= 25'd0;
      dirty_count   <= 25'd0;
    end else begin
      if (transfer_q) begin
        command_count <= command_count + 25'd1;
      end

      if (dirty_q) begin
        dirty_count <= dirty_count + 25'd1;
      end
    end
  end

  assign idle = ~hold_valid & ~transfer_q & ~dirty_q;

endmodule
