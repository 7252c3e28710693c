// ============================================================
// genet_bin_fabric_reset_tb.sv  Register access right after a fabric reset
// ============================================================
// Drives genet_bin through its ports only. Each round ends a transfer
// or an idle bus with rst_fabric_n low for four clk_fabric
// cycles and drives a STATUS read in the first cycle after the release.
// The specification keeps the counters refused for at least the first
// three clk_fabric cycles in which the register file runs, so the read
// must be held until the register file runs and find snapshot_busy 1,
// and a counter read right behind it, or one IDLE cycle later, must
// answer ERROR. Once snapshot_busy has fallen the same counter must
// answer OKAY. The rounds run at four clk_core periods in turn.

`timescale 1ns/1ps

module genet_bin_fabric_reset_tb;

  localparam real         FABRIC_PERIOD = 2.5;
  localparam int          ERROR_LIMIT   = 20;

  localparam logic [1:0]  HTRANS_IDLE   = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0]  HSIZE_WORD    = 3'b010;

  localparam logic [11:0] ADDR_CTRL     = 12'h000;
  localparam logic [11:0] ADDR_CLEAR    = 12'h008;
  localparam logic [11:0] ADDR_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS = 12'h020;

  localparam int          STATUS_IN_RESET = 1;
  localparam int          STATUS_BUSY     = 2;

  // clk_core periods of the four parts: the workload's, clk_fabric's, a slow core and an odd ratio
  localparam real         PERIODS [4] = '{1.0, 2.5, 25.0, 4.1};

  // ------------------------------------------------------------
  // Run settings and random numbers
  // ------------------------------------------------------------
  int unsigned seed         = 1;
  int unsigned random_state = 1;
  int          rounds       = 32;
  real         core_period  = 1.0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 32;
    random_state = seed * 32'd2654435761 | 32'd1;
    $display("seed %0d, %0d rounds at each of %0d clk_core periods", seed, rounds, $size(PERIODS));
  end

  // One xorshift generator, so the seed alone decides the run in either simulator
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned draw_range(input int unsigned low, input int unsigned high);
    return low + draw() % (high - low + 1);
  endfunction

  // ------------------------------------------------------------
  // Clocks and design
  // ------------------------------------------------------------
  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin
    #0;
    forever begin
      #(core_period / 2.0) clk_core = 1'b1;
      #(core_period / 2.0) clk_core = 1'b0;
    end
  end

  // clk_fabric starts at an odd offset so that its edges wander across clk_core's
  initial begin
    #0.373;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  logic         rst_core_n    = 1'b0;
  logic         rst_fabric_n  = 1'b0;
  logic         tri_ready;
  logic         bin_valid;
  logic [111:0] bin_data;
  logic         ahb_hsel      = 1'b0;
  logic [1:0]   ahb_htrans    = HTRANS_IDLE;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = HSIZE_WORD;
  logic [11:0]  ahb_haddr     = '0;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [11:0]  scan_out;

  genet_bin dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .tri_valid     (1'b0),
    .tri_data      ('0),
    .tri_ready     (tri_ready),
    .bin_valid     (bin_valid),
    .bin_data      (bin_data),
    .bin_ready     (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------
  // Errors
  // ------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endtask

  // ------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------
  // Requests run back to back. At each falling edge of clk_fabric the
  // master reads ahb_hreadyout for the coming rising edge: a data phase
  // ends there if it is high, and the next address phase is driven then.
  // An IDLE request takes one address phase on the bus.
  typedef struct {
    bit          idle;
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
  } request_t;

  typedef struct {
    bit          error;
    logic [31:0] rdata;
    int          waits;
  } result_t;

  request_t requests [$];
  result_t  results  [$];

  function automatic request_t access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    request_t request;
    request.idle    = 1'b0;
    request.write   = write;
    request.address = address;
    request.wdata   = wdata;
    return request;
  endfunction

  function automatic request_t idle_cycle();
    request_t request;
    request       = access(1'b0, ADDR_STATUS, '0);
    request.idle  = 1'b1;
    return request;
  endfunction

  task automatic run_requests();
    int       issued = 0;
    int       guard  = 0;
    bit       active = 1'b0;
    bit       error_seen;
    request_t current;
    result_t  result;

    results.delete();
    while (issued < requests.size() || active) begin
      @(negedge clk_fabric);
      if (++guard > 400) begin
        fail("an AHB access never completed");
        break;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("ahb_hreadyout or ahb_hresp unknown");

      // write data of the data phase in progress, held until it ends
      ahb_hwdata = active && current.write ? current.wdata : draw();

      if (active) begin
        if (ahb_hreadyout !== 1'b1) begin
          result.waits++;
          error_seen = ahb_hresp === 1'b1;
        end else begin
          result.error = ahb_hresp === 1'b1;
          result.rdata = ahb_hrdata;
          if (result.error && !error_seen)
            fail($sformatf("ERROR to 0x%03h without its first cycle", current.address));
          if (!result.error && error_seen)
            fail($sformatf("ahb_hresp fell during the ERROR to 0x%03h", current.address));
          if (current.idle && (result.error || result.waits != 0))
            fail("IDLE transfer not answered OKAY at once");
          if (!current.idle && !current.write && !result.error && $isunknown(ahb_hrdata))
            fail($sformatf("ahb_hrdata unknown reading 0x%03h", current.address));
          results.push_back(result);
          active = 1'b0;
        end
      end

      if (ahb_hreadyout === 1'b1 && !active && issued < requests.size()) begin
        current      = requests[issued];
        issued++;
        ahb_hsel     = !current.idle;
        ahb_htrans   = current.idle ? HTRANS_IDLE : HTRANS_NONSEQ;
        ahb_hwrite   = current.write;
        ahb_hsize    = HSIZE_WORD;
        ahb_haddr    = current.address;
        active       = 1'b1;
        error_seen   = 1'b0;
        result.error = 1'b0;
        result.rdata = '0;
        result.waits = 0;
        @(posedge clk_fabric);
        #0.05;
        ahb_hwdata   = current.write ? current.wdata : draw();
        ahb_hsel     = 1'b0;
        ahb_htrans   = HTRANS_IDLE;
      end
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit error);
    requests.delete();
    requests.push_back(access(1'b0, address, '0));
    run_requests();
    data  = results.size() > 0 ? results[0].rdata : 'x;
    error = results.size() > 0 ? results[0].error : 1'b1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    requests.delete();
    requests.push_back(access(1'b1, address, data));
    run_requests();
    if (results.size() == 0 || results[0].error)
      fail($sformatf("write to 0x%03h answered ERROR", address));
  endtask

  // STATUS until snapshot_busy is 0, with a bound far beyond the specification's three cycles of each clock
  task automatic wait_snapshot_idle(input string what);
    logic [31:0] status;
    bit          error;
    for (int i = 0; i < 500; i++) begin
      read_register(ADDR_STATUS, status, error);
      if (!error && status[STATUS_BUSY] === 1'b0)
        return;
    end
    fail({what, ": STATUS.snapshot_busy never fell"});
  endtask

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------
  // Both resets low for ten cycles of each clock while clk_core takes its period. rst_core_n rises only after
  // clk_fabric has risen with rst_fabric_n low, rst_fabric_n just after a rising edge of clk_fabric.
  task automatic power_up(input real period);
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (10) @(negedge clk_fabric);
    core_period = period;
    repeat (10) @(negedge clk_core);
    repeat (10) @(negedge clk_fabric);
    rst_core_n = 1'b1;
    repeat (2) @(negedge clk_fabric);
    @(posedge clk_fabric);
    #0.05;
    rst_fabric_n = 1'b1;
    for (int i = 0; i < 2000 && tri_ready !== 1'b1; i++)
      @(negedge clk_core);
    if (tri_ready !== 1'b1)
      fail($sformatf("tri_ready never rose after both resets at clk_core %0.3f ns", period));
    wait_snapshot_idle("after both resets");

    // the counter registers are undefined until the first snapshot
    write_register(ADDR_SNAPSHOT, 32'd1);
    wait_snapshot_idle("first snapshot");
  endtask

  // rst_fabric_n low for four clk_fabric cycles from a random point, released just after a rising edge
  task automatic pulse_fabric_reset();
    #(FABRIC_PERIOD * draw_range(1, 9) / 10.0);
    rst_fabric_n = 1'b0;
    #(4.0 * FABRIC_PERIOD);
    @(posedge clk_fabric);
    #0.05;
    rst_fabric_n = 1'b1;
  endtask

  // ------------------------------------------------------------
  // Rounds
  // ------------------------------------------------------------
  int judged = 0;

  task automatic round(input int index);
    int          action;
    bit          gap;
    int          delay;
    logic [11:0] counter;
    logic [31:0] value;
    bit          error;
    string       action_name;
    string       when;

    action  = index % 4;
    gap     = (index / 4) % 2;
    delay   = draw_range(0, 12);
    counter = 12'(ADDR_COUNTERS + 4 * draw_range(0, 7));
    case (action)
      1: begin action_name = "CTRL transfer";     write_register(ADDR_CTRL, 32'd1);     end
      2: begin action_name = "snapshot";          write_register(ADDR_SNAPSHOT, 32'd1); end
      3: begin action_name = "clear transfer";    write_register(ADDR_CLEAR, 32'd1);    end
      default: action_name = "idle bus";
    endcase
    repeat (delay) @(negedge clk_fabric);
    pulse_fabric_reset();

    // the first access follows in the next cycle
    requests.delete();
    requests.push_back(access(1'b0, ADDR_STATUS, '0));
    if (gap)
      requests.push_back(idle_cycle());
    requests.push_back(access(1'b0, counter, '0));
    run_requests();
    if (gap)
      when = "one cycle later";
    else
      when = "right behind it";
    if (results.size() != requests.size()) begin
      fail("the first accesses after a fabric reset did not all complete");
      return;
    end
    $display("round %0d, %s, reset after %0d cycles: STATUS 0x%08h after %0d wait states, counter 0x%03h %s: error %0d",
             index, action_name, delay, results[0].rdata, results[0].waits, counter, when,
             results[results.size() - 1].error);
    if (results[0].error)
      fail("STATUS read in the first cycle after a fabric reset answered ERROR");
    else if (results[0].waits < 2)
      fail($sformatf("STATUS read in the first cycle after a fabric reset answered after %0d wait states, %s",
                     results[0].waits, "before the register file ran"));
    else if (results[0].rdata[STATUS_BUSY] !== 1'b1)
      fail($sformatf("STATUS read in the first cycle after a fabric reset gives 0x%08h, %s",
                     results[0].rdata, "snapshot_busy 0 in the register file's first cycle"));
    else if (results[0].rdata[STATUS_IN_RESET] !== 1'b0)
      fail($sformatf("STATUS read after a fabric reset alone gives 0x%08h, core_in_reset 1", results[0].rdata));
    if (!results[results.size() - 1].error)
      fail($sformatf("read of counter 0x%03h %s after the first access after a fabric reset answered OKAY, %s",
                     counter, when, "expected ERROR while snapshot_busy is 1"));

    // the check of the withdrawn requests ends
    wait_snapshot_idle("after a fabric reset");
    read_register(counter, value, error);
    if (error)
      fail($sformatf("read of counter 0x%03h answered ERROR once snapshot_busy had fallen", counter));
    judged++;
  endtask

  initial begin
    for (int part = 0; part < $size(PERIODS); part++) begin
      power_up(PERIODS[part]);
      for (int i = 0; i < rounds; i++)
        round(i);
      $display("clk_core %0.3f ns, clk_fabric %0.3f ns: %0d rounds, %0d errors so far", PERIODS[part],
               FABRIC_PERIOD, rounds, errors);
    end
    if (judged != rounds * $size(PERIODS))
      fail($sformatf("%0d rounds judged, expected %0d", judged, rounds * $size(PERIODS)));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    fail("watchdog: 2 ms of simulated time");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
