// ============================================================
// genet_bin_xcheck_tb.sv  Unknown values on control outputs
// ============================================================

`timescale 1ns/1ps

module genet_bin_xcheck_tb;

  localparam real         FABRIC_PERIOD  = 2.5;
  localparam int          RESET_CYCLES   = 4;
  localparam int          LANES          = 4;
  localparam int          LANE_WIDTH     = 28;

  localparam logic [1:0]  HTRANS_IDLE    = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ  = 2'b10;
  localparam logic [2:0]  HSIZE_WORD     = 3'b010;

  // Register offsets the master picks from, beside random ones
  localparam logic [11:0] ADDRESSES [13] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h024,
                                             12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C};

  // ------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------
  int unsigned seed         = 1;
  int unsigned random_state = 1;
  int          core_cycles  = 4000;
  real         core_period  = 1.111;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    if (!$value$plusargs("cycles=%d", core_cycles))
      core_cycles = 4000;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    random_state = seed * 32'd2654435761 | 32'd1;
  end

  // ------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------
  // One xorshift generator serves every process, so the seed alone
  // decides the run in any simulator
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
  // Clocks
  // ------------------------------------------------------------
  logic   clk_core     = 1'b0;
  logic   clk_fabric   = 1'b0;
  longint core_cycle   = 0;
  longint fabric_cycle = 0;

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

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_fabric)
    fabric_cycle <= fabric_cycle + 1;

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------
  logic         rst_core_n   = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         tri_valid    = 1'b0;
  logic [185:0] tri_data     = '0;
  logic         tri_ready;
  logic         bin_valid;
  logic [111:0] bin_data;
  logic         bin_ready    = 1'b0;
  logic         ahb_hsel     = 1'b0;
  logic [1:0]   ahb_htrans   = HTRANS_IDLE;
  logic         ahb_hwrite   = 1'b0;
  logic [2:0]   ahb_hsize    = HSIZE_WORD;
  logic [11:0]  ahb_haddr    = '0;
  logic [31:0]  ahb_hwdata   = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en      = 1'b0;
  logic [11:0]  scan_in      = '0;
  logic [11:0]  scan_out;

  // A second slave on the bus drives HREADY during its own data phases
  logic         foreign_phase = 1'b0;
  logic         foreign_ready = 1'b1;

  assign ahb_hready = foreign_phase ? foreign_ready : ahb_hreadyout;

  genet_bin dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .tri_valid     (tri_valid),
    .tri_data      (tri_data),
    .tri_ready     (tri_ready),
    .bin_valid     (bin_valid),
    .bin_data      (bin_data),
    .bin_ready     (bin_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------
  // Each reset is held for the minimum length and no longer. The fabric
  // reset releases just after a clk_fabric edge, as AMBA AHB asks.
  bit checking  = 1'b0;
  int triangles = 0;
  int bin_words = 0;
  int transfers = 0;

  task automatic core_reset();
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(core_period / 4.0) rst_core_n = 1'b1;
  endtask

  task automatic fabric_reset();
    rst_fabric_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_fabric);
    #(FABRIC_PERIOD / 4.0) rst_fabric_n = 1'b1;
  endtask

  initial begin
    fork
      core_reset();
      fabric_reset();
    join
    checking = 1'b1;
    $display("%0.3f ns: both resets released, checking", $realtime);

    // Each reset again alone, then both, while traffic runs
    repeat (core_cycles / 4) @(posedge clk_core);
    #(core_period * draw_range(1, 9) / 10.0);
    core_reset();
    $display("%0.3f ns: core reset released", $realtime);

    repeat (core_cycles / 4) @(posedge clk_core);
    #(core_period * draw_range(1, 9) / 10.0);
    fabric_reset();
    $display("%0.3f ns: fabric reset released", $realtime);

    repeat (core_cycles / 4) @(posedge clk_core);
    #(core_period * draw_range(1, 9) / 10.0);
    fork
      core_reset();
      fabric_reset();
    join
    $display("%0.3f ns: both resets released again", $realtime);

    repeat (core_cycles / 4) @(posedge clk_core);
    $display("%0.3f ns: %0d core cycles, %0d fabric cycles, %0d triangles, %0d bin words, %0d AHB transfers",
             $realtime, core_cycle, fabric_cycle, triangles, bin_words, transfers);
    $display("XCHECK PASS");
    $finish;
  end

  // ------------------------------------------------------------
  // Random words
  // ------------------------------------------------------------
  function automatic logic [185:0] random_triangle();
    logic [191:0] word;
    for (int i = 0; i < 6; i++)
      word[32 * i +: 32] = draw();
    return word[185:0];
  endfunction

  function automatic logic [11:0] random_address();
    if (draw_range(0, 7) == 0)
      return 12'(draw_range(0, 4095));
    return ADDRESSES[draw_range(0, 12)];
  endfunction

  // ------------------------------------------------------------
  // Triangle source and bin sink
  // ------------------------------------------------------------
  // The data ports take a new random word whenever no valid word is held
  always @(posedge clk_core) begin
    if (tri_valid && tri_ready === 1'b1)
      triangles++;
    if (bin_valid === 1'b1 && bin_ready)
      bin_words++;
    #(core_period / 4.0);
    if (!tri_valid || tri_ready === 1'b1) begin
      tri_valid = draw_range(0, 1);
      tri_data  = random_triangle();
    end
    bin_ready = draw_range(0, 3) != 0;
    scan_in   = 12'(draw());
  end

  // ------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------
  // Address and control change only after HREADY was high; the write data
  // is new for every data phase. A reset drops the master to IDLE.
  always @(posedge clk_fabric) begin
    bit accepted;
    bit foreign_start;

    accepted      = ahb_hready === 1'b1;
    foreign_start = accepted && !ahb_hsel && ahb_htrans == HTRANS_NONSEQ;
    if (accepted && ahb_hsel && ahb_htrans == HTRANS_NONSEQ)
      transfers++;
    #(FABRIC_PERIOD / 4.0);

    if (!rst_fabric_n) begin
      foreign_phase = 1'b0;
      foreign_ready = 1'b1;
      ahb_hsel      = 1'b0;
      ahb_htrans    = HTRANS_IDLE;
    end else begin
      if (foreign_start)
        foreign_phase = 1'b1;
      else if (foreign_phase && foreign_ready)
        foreign_phase = 1'b0;
      foreign_ready = draw_range(0, 2) != 0;

      if (accepted) begin
        ahb_hwdata = draw();
        ahb_hsel   = draw_range(0, 3) != 0;
        ahb_htrans = draw_range(0, 1) ? HTRANS_NONSEQ : HTRANS_IDLE;
        ahb_hwrite = draw_range(0, 1);
        ahb_hsize  = draw_range(0, 7) == 0 ? 3'(draw_range(0, 7)) : HSIZE_WORD;
        ahb_haddr  = random_address();
        if (draw_range(0, 7) == 0)
          ahb_haddr[1:0] = 2'(draw_range(1, 3));
      end
    end
  end

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------
  // Outputs are sampled at both edges of their own clock
  task automatic check_known(input string name, input logic value);
    if (checking && $isunknown(value))
      $fatal(1, "%0.3f ns: %s is %b", $realtime, name, value);
  endtask

  task automatic check_core();
    check_known("tri_ready", tri_ready);
    check_known("bin_valid", bin_valid);
    for (int k = 0; k < LANES; k++)
      check_known($sformatf("bin_data lane %0d valid", k), bin_data[LANE_WIDTH * k + LANE_WIDTH - 1]);
  endtask

  task automatic check_fabric();
    check_known("ahb_hreadyout", ahb_hreadyout);
    check_known("ahb_hresp", ahb_hresp);
  endtask

  always @(posedge clk_core) check_core();
  always @(negedge clk_core) check_core();
  always @(posedge clk_fabric) check_fabric();
  always @(negedge clk_fabric) check_fabric();

  // ------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------
  initial begin
    #(core_period * (core_cycles + 100) * 2.0);
    $fatal(1, "watchdog: run still going at %0.3f ns", $realtime);
  end

endmodule
