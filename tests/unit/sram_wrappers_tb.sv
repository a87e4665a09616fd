// ----------------------------------------------------------------------------
// sram_wrappers_tb.sv    Self-checking unit bench for both SRAM wrappers
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module sram_wrappers_tb;

  logic clk;
  logic rst;
  int   errors_wide;
  int   errors_narrow;
  int   reads_wide;
  int   reads_narrow;
  bit   done_wide;
  bit   done_narrow;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  sram_wrapper_check #(.ADDR_BITS(8), .DATA_BITS(128), .SEED(11)) u_check_256x128 (
    .clk    (clk),
    .rst    (rst),
    .errors (errors_wide),
    .reads  (reads_wide),
    .done   (done_wide)
  );

  sram_wrapper_check #(.ADDR_BITS(6), .DATA_BITS(256), .SEED(23)) u_check_64x256 (
    .clk    (clk),
    .rst    (rst),
    .errors (errors_narrow),
    .reads  (reads_narrow),
    .done   (done_narrow)
  );

  initial begin
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait (done_wide && done_narrow);
    $display("256x128: %0d reads checked, 64x256: %0d reads checked", reads_wide, reads_narrow);
    if (errors_wide + errors_narrow == 0 && reads_wide > 1000 && reads_narrow > 1000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors_wide + errors_narrow);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Stimulus and read check of one wrapper
// ----------------------------------------------------------------------------
module sram_wrapper_check #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128,
  parameter int SEED      = 1
) (
  input  logic clk,
  input  logic rst,
  output int   errors,
  output int   reads,
  output bit   done
);

  localparam int WORDS   = 1 << ADDR_BITS;
  localparam int LATENCY = 3;

  logic                 ce;
  logic                 we;
  logic [ADDR_BITS-1:0] addr;
  logic [DATA_BITS-1:0] wdata;
  logic [DATA_BITS-1:0] rdata;

  if (DATA_BITS == 128) begin : g_wide
    sram_256x128 u_dut (.clk(clk), .rst(rst), .test_enable(1'b0), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
  end else begin : g_narrow
    sram_64x256 u_dut (.clk(clk), .rst(rst), .test_enable(1'b0), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
  end

  // Contents as written, and reads by the cycle their data must show
  logic [DATA_BITS-1:0] shadow [WORDS];
  logic [DATA_BITS-1:0] due_data [$];
  longint               due_cycle [$];
  logic [DATA_BITS-1:0] expected;
  bit                   expected_known;
  longint               cycle;

  function automatic logic [DATA_BITS-1:0] random_word();
    logic [DATA_BITS-1:0] value;
    for (int word = 0; word < DATA_BITS / 32; word++)
      value[32*word +: 32] = $urandom();
    return value;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Read data moves only in the cycle that a read is due, and then to the
  // word as it stood when the read was issued.
  task automatic check_output();
    while (due_cycle.size() > 0 && due_cycle[0] == cycle) begin
      expected       = due_data.pop_front();
      expected_known = 1'b1;
      void'(due_cycle.pop_front());
      reads++;
    end
    if (expected_known && rdata !== expected) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %0dx%0d cycle %0d: rdata %h, expected %h", WORDS, DATA_BITS, cycle, rdata, expected);
    end
  endtask

  task automatic access(bit enable, bit write, int address);
    @(negedge clk);
    check_output();
    ce    = enable;
    we    = write;
    addr  = ADDR_BITS'(address);
    wdata = random_word();
    if (enable && write)
      shadow[address] = wdata;
    if (enable && !write) begin
      due_data.push_back(shadow[address]);
      due_cycle.push_back(cycle + LATENCY);
    end
  endtask

  task automatic idle(int count);
    repeat (count)
      access(1'b0, 1'b0, 0);
  endtask

  initial begin
    int seed_value;
    seed_value     = SEED;
    void'($urandom(seed_value));
    errors         = 0;
    reads          = 0;
    done           = 1'b0;
    cycle          = 0;
    expected_known = 1'b0;
    ce             = 1'b0;
    we             = 1'b0;
    addr           = '0;
    wdata          = '0;
    wait (!rst);

    // fill, then read back in order and in reverse, back to back
    for (int address = 0; address < WORDS; address++)
      access(1'b1, 1'b1, address);
    for (int address = 0; address < WORDS; address++)
      access(1'b1, 1'b0, address);
    for (int address = WORDS - 1; address >= 0; address--)
      access(1'b1, 1'b0, address);
    idle(LATENCY + 2);

    // a write right after a read of the same word, and a read right after a write
    for (int round = 0; round < 200; round++) begin
      int address;
      address = $urandom() % WORDS;
      access(1'b1, 1'b0, address);
      access(1'b1, 1'b1, address);
      access(1'b1, 1'b0, address);
      idle($urandom() % 4);
    end

    // random mix, with long idle stretches where rdata must hold
    for (int step = 0; step < 4000; step++) begin
      int choice;
      choice = $urandom() % 100;
      if (choice < 40)
        access(1'b1, 1'b0, $urandom() % WORDS);
      else if (choice < 75)
        access(1'b1, 1'b1, $urandom() % WORDS);
      else if (choice < 97)
        access(1'b0, $urandom() % 2, $urandom() % WORDS);
      else
        idle(5 + $urandom() % 30);
    end
    idle(LATENCY + 2);
    if (due_cycle.size() != 0) begin
      errors++;
      $display("ERROR %0dx%0d: %0d reads never returned", WORDS, DATA_BITS, due_cycle.size());
    end
    done = 1'b1;
  end

endmodule
