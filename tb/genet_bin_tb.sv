// ============================================================
// genet_bin_tb.sv  Self-checking top-level testbench
// ============================================================

`timescale 1ns/1ps

module genet_bin_tb;

  // ------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------
  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_FRAME      = 12'h004;
  localparam logic [11:0] ADDR_CLEAR      = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_SNAPSHOT   = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS   = 12'h020;

  localparam int          STATUS_PENDING  = 0;
  localparam int          STATUS_IN_RESET = 1;
  localparam int          STATUS_BUSY     = 2;

  localparam logic [31:0] CTRL_RESET      = 32'h0000_0001;
  localparam logic [31:0] FRAME_RESET     = 32'h0022_003C;

  localparam int          COUNTER_COUNT   = 8;
  localparam int          TRIANGLES       = 0;
  localparam int          DROPPED         = 1;
  localparam int          TILES           = 2;
  localparam int          PAIRS           = 3;
  localparam int          CULLED          = 4;
  localparam int          REPLACED        = 5;
  localparam int          STALLS          = 6;
  localparam int          CLEARS          = 7;

  localparam int          MAX_WIDTH       = 60;
  localparam int          MAX_HEIGHT      = 34;
  localparam int          TILE_UNITS      = 1024;

  localparam logic [1:0]  HTRANS_IDLE     = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ   = 2'b10;
  localparam logic [2:0]  HSIZE_WORD      = 3'b010;

  localparam int          READY_ALWAYS    = 0;
  localparam int          READY_RANDOM    = 1;
  localparam int          READY_STALLS    = 2;
  localparam int          READY_LOW       = 3;

  localparam real         FABRIC_PERIOD   = 2.5;
  localparam int          ERROR_LIMIT     = 20;
  localparam int          PROGRESS_LIMIT  = 30000;

  typedef struct packed {
    logic        select;
    logic        foreign;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [3:0]  foreign_waits;
  } ahb_request_t;

  typedef struct packed {
    logic        error;
    logic        protocol_error;
    logic [31:0] rdata;
    logic [7:0]  waits;
  } ahb_result_t;

  // ------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------
  string       test_name      = "workload";
  string       case_dir       = "tests/cases";
  string       case_name      = "";
  int unsigned seed           = 1;
  real         core_period    = 1.111;
  real         watchdog_ns    = 400000.0;
  int          iterations     = 36;

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------
  logic   clk_core   = 1'b0;
  logic   clk_fabric = 1'b0;
  longint core_cycle = 0;

  // The ratio run changes core_period between its parts, so each cycle reads it again
  initial begin
    real high_ns;
    real low_ns;
    longint period_ps;

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    forever begin
      period_ps = longint'(core_period * 1000.0 + 0.5);
      high_ns   = (period_ps / 2) / 1000.0;
      low_ns    = (period_ps - period_ps / 2) / 1000.0;
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // clk_fabric starts at an odd offset so that its edges wander across clk_core's
  initial begin
    #0.373;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------
  logic         rst_core_n    = 1'b0;
  logic         rst_fabric_n  = 1'b0;
  logic         tri_valid     = 1'b0;
  logic [185:0] tri_data      = '0;
  logic         tri_ready;
  logic         bin_valid;
  logic [111:0] bin_data;
  logic         bin_ready     = 1'b0;
  logic         ahb_hsel      = 1'b0;
  logic [1:0]   ahb_htrans    = HTRANS_IDLE;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = HSIZE_WORD;
  logic [11:0]  ahb_haddr     = '0;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en       = 1'b0;
  logic [11:0]  scan_in       = '0;
  logic [11:0]  scan_out;

  // A second slave on the bus drives HREADY during its own data phases
  logic         foreign_phase = 1'b0;
  logic         foreign_ready = 1'b1;

  assign ahb_hready = foreign_phase ? foreign_ready : ahb_hreadyout;

  // Judged from the second edge in reset, once the reset has acted
  int fabric_low_edges = 0;

  always @(posedge clk_fabric) begin
    fabric_low_edges = rst_fabric_n === 1'b0 ? fabric_low_edges + 1 : 0;
    if (fabric_low_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("ahb_hreadyout %b and ahb_hresp %b while rst_fabric_n is low", ahb_hreadyout, ahb_hresp));
  end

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

  int port_errors;

  // Errors of the internal checkers that the probe bench adds around this one
  int probe_errors;

  genet_bin_tb_port_check u_port_check (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tri_ready  (tri_ready),
    .bin_valid  (bin_valid),
    .bin_data   (bin_data),
    .bin_ready  (bin_ready),
    .errors     (port_errors)
  );

  // ------------------------------------------------------------
  // Result
  // ------------------------------------------------------------
  int  error_count = 0;
  bit  finishing   = 1'b0;

  task automatic finish_run();
    int total;
    if (finishing)
      return;
    finishing = 1'b1;
    total = error_count + port_errors + probe_errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  always @(negedge clk_core) begin
    if (port_errors + error_count + probe_errors >= ERROR_LIMIT)
      finish_run();
  end

  // ------------------------------------------------------------
  // Watchdogs
  // ------------------------------------------------------------
  longint last_progress = 0;
  longint last_traffic  = 0;

  // The ratio run spends most of its time with clk_core at 25 ns
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = name == "ratio" ? 2000000.0 : 400000.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    finish_run();
  end

  always @(negedge clk_core) begin
    if (core_cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("no triangle, pair or register access for %0d cycles", PROGRESS_LIMIT));
      finish_run();
    end
  end

  // ------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------
  string        command_kind     [$];
  int           command_first    [$];
  int           command_second   [$];
  logic [185:0] command_triangle [$];
  logic [26:0]  case_lane        [4][$];
  int unsigned  case_count       [COUNTER_COUNT];
  bit           case_count_given [COUNTER_COUNT];
  int unsigned  case_walked      = 0;
  bit           case_walked_given = 1'b0;
  int           window_first     [$];
  int           window_last      [$];
  int unsigned  window_stalls    [$];
  int           hold_first       [$];
  int           hold_last        [$];
  int           hold_reference   = -1;
  int           hold_number      = 0;
  int unsigned  case_reads       [4][4];
  int unsigned  case_writes      [4][4];
  bit           case_access_given = 1'b0;

  function automatic int counter_index(input string name);
    case (name)
      "TRIANGLES": return TRIANGLES;
      "DROPPED":   return DROPPED;
      "TILES":     return TILES;
      "PAIRS":     return PAIRS;
      "CULLED":    return CULLED;
      "REPLACED":  return REPLACED;
      "STALLS":    return STALLS;
      "CLEARS":    return CLEARS;
      default:     return -1;
    endcase
  endfunction

  // Macro kinds of the ACCESS lines, read by the probe bench
  function automatic int macro_kind(input string name);
    case (name)
      "DEPTH_A": return 0;
      "DEPTH_C": return 1;
      "SCORE":   return 2;
      "QUEUE":   return 3;
      default:   return -1;
    endcase
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      TRIANGLES: return "TRIANGLES";
      DROPPED:   return "DROPPED";
      TILES:     return "TILES";
      PAIRS:     return "PAIRS";
      CULLED:    return "CULLED";
      REPLACED:  return "REPLACED";
      STALLS:    return "STALLS";
      default:   return "CLEARS";
    endcase
  endfunction

  function automatic bit skip_line(input string line);
    if (line.len() == 0)
      return 1'b1;
    if (line[0] == "#")
      return 1'b1;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string        path;
    string        line;
    string        word;
    int           file;
    int           fields;
    int           first;
    int           second;
    int           stalls;
    int           lane;
    int unsigned  reads;
    int unsigned  writes;
    string        kind;
    logic [185:0] triangle;
    bit           ended;

    command_kind.delete();
    command_first.delete();
    command_second.delete();
    command_triangle.delete();
    for (int k = 0; k < 4; k++)
      case_lane[k].delete();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      case_count[i]       = 0;
      case_count_given[i] = 1'b0;
    end
    case_walked_given = 1'b0;
    window_first.delete();
    window_last.delete();
    window_stalls.delete();
    hold_first.delete();
    hold_last.delete();
    hold_reference = -1;
    hold_number    = 0;
    case_access_given = 1'b0;

    // commands
    path = {case_dir, "/", name, ".cmd"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    ended = 1'b0;
    while (!ended && $fgets(line, file) > 0) begin
      if (skip_line(line))
        continue;
      word   = "";
      first  = 0;
      second = 0;
      fields = $sscanf(line, "%s", word);
      case (word)
        "T": begin
          triangle = '0;
          fields = $sscanf(line, "%s %h", word, triangle);
          if (fields != 2)
            fail({"unreadable line in ", path, ": ", line});
        end
        "F": begin
          fields = $sscanf(line, "%s %d %d", word, first, second);
          if (fields != 3)
            fail({"unreadable line in ", path, ": ", line});
        end
        "E", "W": begin
          fields = $sscanf(line, "%s %d", word, first);
          if (fields != 2)
            fail({"unreadable line in ", path, ": ", line});
        end
        "C": ;
        "END": ended = 1'b1;
        default: fail({"unknown command in ", path, ": ", line});
      endcase
      if (!ended) begin
        command_kind.push_back(word);
        command_first.push_back(first);
        command_second.push_back(second);
        command_triangle.push_back(word == "T" ? triangle : '0);
      end
    end
    $fclose(file);
    if (!ended)
      fail({path, " has no END line"});

    // expected pairs
    path = {case_dir, "/", name, ".exp"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    ended = 1'b0;
    while (!ended && $fgets(line, file) > 0) begin
      if (skip_line(line))
        continue;
      word   = "";
      fields = $sscanf(line, "%s", word);
      if (word == "END") begin
        ended = 1'b1;
        continue;
      end
      fields = $sscanf(line, "%d %d %d", lane, first, second);
      if (fields != 3 || lane < 0 || lane > 3 || first < 0 || first >= MAX_WIDTH * MAX_HEIGHT ||
          second < 0 || second > 65535)
        fail({"unreadable line in ", path, ": ", line});
      else
        case_lane[lane].push_back({first[10:0], second[15:0]});
    end
    $fclose(file);
    if (!ended)
      fail({path, " has no END line"});

    // expected counters
    path = {case_dir, "/", name, ".cnt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    ended = 1'b0;
    while (!ended && $fgets(line, file) > 0) begin
      if (skip_line(line))
        continue;
      word   = "";
      first  = 0;
      fields = $sscanf(line, "%s %d", word, first);
      if (word == "END")
        ended = 1'b1;
      else if (word == "WALKED" && fields == 2) begin
        case_walked       = first;
        case_walked_given = 1'b1;
      end else if (word == "STALL_WINDOW" && $sscanf(line, "%s %d %d %d", word, first, second, stalls) == 4 &&
                   first <= second && second < command_kind.size() && stalls >= 0) begin
        window_first.push_back(first);
        window_last.push_back(second);
        window_stalls.push_back(stalls);
      end else if (word == "HOLD" && $sscanf(line, "%s %d %d", word, first, second) == 3 &&
                   first <= second && second < command_kind.size()) begin
        hold_first.push_back(first);
        hold_last.push_back(second);
      end else if (word == "ACCESS" && $sscanf(line, "%s %s %d %d %d", word, kind, first, reads, writes) == 5 &&
                   macro_kind(kind) >= 0 && first >= 0 && first < 4) begin
        case_reads[macro_kind(kind)][first]  = reads;
        case_writes[macro_kind(kind)][first] = writes;
        case_access_given = 1'b1;
      end else if (fields == 2 && counter_index(word) >= 0) begin
        case_count[counter_index(word)]       = first;
        case_count_given[counter_index(word)] = 1'b1;
      end else
        fail({"unreadable line in ", path, ": ", line});
    end
    $fclose(file);
    if (!ended)
      fail({path, " has no END line"});
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (i != STALLS && !case_count_given[i])
        fail({path, " gives no ", counter_name(i)});
    end

    $display("case %s: %0d commands, %0d pairs", name, command_kind.size(),
             case_lane[0].size() + case_lane[1].size() + case_lane[2].size() + case_lane[3].size());
  endtask

  function automatic int first_triangle_index();
    for (int i = 0; i < command_kind.size(); i++) begin
      if (command_kind[i] == "T")
        return i;
    end
    return command_kind.size();
  endfunction

  function automatic int count_commands(input string kind, input int first, input int last);
    int count = 0;
    for (int i = first; i < last; i++) begin
      if (command_kind[i] == kind)
        count++;
    end
    return count;
  endfunction

  // ------------------------------------------------------------
  // Triangle geometry for TILES and DROPPED
  // ------------------------------------------------------------
  function automatic void triangle_box(input logic [185:0] word, input int width, input int height,
                                       output bit dropped, output int tiles);
    longint x [3];
    longint y [3];
    longint area;
    longint tx0;
    longint tx1;
    longint ty0;
    longint ty1;

    for (int k = 0; k < 3; k++) begin
      x[k] = longint'(word[56 * k +: 16]);
      y[k] = longint'(word[56 * k + 16 +: 16]);
    end
    area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]);
    tx0 = x[0];
    tx1 = x[0];
    ty0 = y[0];
    ty1 = y[0];
    for (int k = 1; k < 3; k++) begin
      if (x[k] < tx0) tx0 = x[k];
      if (x[k] > tx1) tx1 = x[k];
      if (y[k] < ty0) ty0 = y[k];
      if (y[k] > ty1) ty1 = y[k];
    end
    tx0 = tx0 / TILE_UNITS;
    tx1 = tx1 / TILE_UNITS;
    ty0 = ty0 / TILE_UNITS;
    ty1 = ty1 / TILE_UNITS;
    if (tx1 > width - 1)  tx1 = width - 1;
    if (ty1 > height - 1) ty1 = height - 1;
    dropped = area == 0 || tx0 > tx1 || ty0 > ty1;
    tiles   = dropped ? 0 : int'((tx1 - tx0 + 1) * (ty1 - ty0 + 1));
  endfunction

  // ------------------------------------------------------------
  // Register file and core state as the bench drives them
  // ------------------------------------------------------------
  int  frame_width       = MAX_WIDTH;
  int  frame_height      = MAX_HEIGHT;
  bit  cull_enable       = 1'b1;
  int  wanted_width      = MAX_WIDTH;
  int  wanted_height     = MAX_HEIGHT;
  bit  wanted_cull       = 1'b1;
  int  effect_width      = MAX_WIDTH;
  int  effect_height     = MAX_HEIGHT;
  int  bound_width       = MAX_WIDTH;
  int  bound_height      = MAX_HEIGHT;
  int  clears_since_reset = 0;

  function automatic int saturate(input int value, input int limit);
    if (value < 1)
      return 1;
    if (value > limit)
      return limit;
    return value;
  endfunction

  function automatic logic [31:0] frame_word(input int width, input int height);
    return {10'd0, 6'(height), 10'd0, 6'(width)};
  endfunction

  // ------------------------------------------------------------
  // Triangle port monitor
  // ------------------------------------------------------------
  bit     ports_armed      = 1'b0;
  int     accepted_count   = 0;
  longint first_accept     = -1;
  int     computed_dropped = 0;
  int     computed_tiles   = 0;
  bit     stale_guard      = 1'b0;

  always @(posedge clk_core) begin
    bit dropped;
    int tiles;

    if (ports_armed && tri_valid === 1'b1 && tri_ready === 1'b1) begin
      if (accepted_count == 0)
        first_accept = core_cycle;
      accepted_count++;
      triangle_box(tri_data, effect_width, effect_height, dropped, tiles);
      computed_dropped += int'(dropped);
      computed_tiles   += tiles;
      stale_guard   = 1'b0;
      last_progress = core_cycle;
      last_traffic  = core_cycle;
    end
  end

  // ------------------------------------------------------------
  // Bin port scoreboard
  // ------------------------------------------------------------
  logic [26:0] expected_lane [4][$];
  bit          compare_pairs    = 1'b1;
  int          pairs_received   = 0;
  longint      last_pair        = -1;
  longint      window_start     = -1;
  longint      window_end       = -1;
  int          window_pairs     = 0;

  function automatic int expected_left();
    return expected_lane[0].size() + expected_lane[1].size() + expected_lane[2].size() + expected_lane[3].size();
  endfunction

  task automatic check_pair(input int lane, input logic [26:0] pair);
    int          tile;
    int          tx;
    int          ty;
    logic [26:0] expected;

    tile = int'(pair[26:16]);
    tx   = tile % MAX_WIDTH;
    ty   = tile / MAX_WIDTH;
    if (tile >= MAX_WIDTH * MAX_HEIGHT || tx % 2 != lane % 2 || ty % 2 != lane / 2)
      fail($sformatf("lane %0d carries tile %0d of another slice", lane, tile));
    else if (tx >= bound_width || ty >= bound_height)
      fail($sformatf("lane %0d tile %0d lies outside the %0dx%0d frame", lane, tile, bound_width, bound_height));

    pairs_received++;
    if (!compare_pairs)
      return;
    if (expected_lane[lane].size() == 0) begin
      fail($sformatf("lane %0d extra pair tile %0d id %0d", lane, tile, pair[15:0]));
      return;
    end
    expected = expected_lane[lane].pop_front();
    if (pair !== expected)
      fail($sformatf("lane %0d pair tile %0d id %0d, expected tile %0d id %0d (%0d left in lane)", lane, tile,
                     pair[15:0], expected[26:16], expected[15:0], expected_lane[lane].size()));
  endtask

  always @(posedge clk_core) begin
    if (stale_guard && bin_valid === 1'b1 && rst_core_n === 1'b1)
      fail("bin_valid high after a core reset before any triangle was accepted");

    if (ports_armed && bin_valid === 1'b1 && bin_ready === 1'b1) begin
      for (int k = 0; k < 4; k++) begin
        if (bin_data[28 * k + 27] === 1'b1) begin
          check_pair(k, bin_data[28 * k +: 27]);
          if (core_cycle >= window_start && core_cycle < window_end)
            window_pairs++;
        end
      end
      last_pair     = core_cycle;
      last_progress = core_cycle;
      last_traffic  = core_cycle;
    end
  end

  task automatic load_expected();
    for (int k = 0; k < 4; k++) begin
      expected_lane[k].delete();
      for (int i = 0; i < case_lane[k].size(); i++)
        expected_lane[k].push_back(case_lane[k][i]);
    end
  endtask

  // ------------------------------------------------------------
  // Bin ready patterns
  // ------------------------------------------------------------
  int ready_mode    = READY_ALWAYS;
  int ready_percent = 70;

  task automatic drive_bin_ready();
    int stretch = 0;
    bit level   = 1'b1;

    forever begin
      @(negedge clk_core);
      case (ready_mode)
        READY_ALWAYS: bin_ready = 1'b1;
        READY_LOW:    bin_ready = 1'b0;
        READY_RANDOM: begin
          if ($urandom_range(0, 255) == 0)
            ready_percent = $urandom_range(10, 95);
          bin_ready = $urandom_range(0, 99) < ready_percent;
        end
        default: begin
          if (stretch == 0) begin
            level   = !level;
            stretch = level ? $urandom_range(20, 400) : $urandom_range(200, 1500);
          end
          stretch--;
          bin_ready = level && $urandom_range(0, 99) < 90;
        end
      endcase
    end
  endtask

  // ------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------
  ahb_request_t ahb_requests [$];
  ahb_result_t  ahb_results  [$];
  bit           ahb_lock        = 1'b0;
  bit           ahb_allow_waits = 1'b0;
  longint       ahb_done_cycle  = 0;
  int unsigned  counter_value   [COUNTER_COUNT];
  int unsigned  expected_count  [COUNTER_COUNT];
  bit           expected_mask   [COUNTER_COUNT];
  int unsigned  base_count      [COUNTER_COUNT];

  task automatic ahb_acquire();
    while (ahb_lock)
      @(negedge clk_fabric);
    ahb_lock = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_lock = 1'b0;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'($urandom_range(0, 1));
    ahb_hsize  = HSIZE_WORD;
    ahb_haddr  = 12'($urandom_range(0, 4095));
  endtask

  function automatic string direction(input bit write);
    string text;
    text = write ? "write to" : "read of";
    return text;
  endfunction

  function automatic ahb_request_t ahb_word(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    ahb_request_t request;
    request.select        = 1'b1;
    request.foreign       = 1'b0;
    request.trans         = HTRANS_NONSEQ;
    request.write         = write;
    request.size          = HSIZE_WORD;
    request.address       = address;
    request.wdata         = wdata;
    request.foreign_waits = '0;
    return request;
  endfunction

  // The requests are driven back to back, each address phase overlapping the previous data phase
  bit ahb_go   = 1'b0;
  bit ahb_done = 1'b0;

  initial begin
    forever begin
      wait (ahb_go);
      ahb_go = 1'b0;
      @(negedge clk_fabric);
      ahb_execute();
      ahb_done = 1'b1;
    end
  end

  task automatic ahb_run();
    ahb_done = 1'b0;
    ahb_go   = 1'b1;
    wait (ahb_done);
  endtask

  // Entered at a clk_fabric falling edge
  task automatic ahb_execute();
    int           total;
    int           issued;
    int           completed;
    int           guard;
    int           waits;
    bit           data_active;
    bit           data_transfer;
    bit           error_cycle;
    bit           bus_ready;
    bit           response;
    ahb_request_t data_request;
    ahb_result_t  result;

    total         = ahb_requests.size();
    issued        = 0;
    completed     = 0;
    guard         = 0;
    waits         = 0;
    data_active   = 1'b0;
    data_transfer = 1'b0;
    error_cycle   = 1'b0;
    data_request  = '0;
    ahb_results.delete();

    while (completed < total) begin
      if (guard > 0)
        @(negedge clk_fabric);
      guard++;
      if (guard > 200) begin
        fail($sformatf("AHB access to 0x%03h never completed", data_request.address));
        break;
      end

      // address phase and write data of this cycle
      if (issued < total) begin
        ahb_hsel   = ahb_requests[issued].select;
        ahb_htrans = ahb_requests[issued].trans;
        ahb_hwrite = ahb_requests[issued].write;
        ahb_hsize  = ahb_requests[issued].size;
        ahb_haddr  = ahb_requests[issued].address;
      end else
        ahb_drive_idle();
      ahb_hwdata    = data_active && data_request.write ? data_request.wdata : $urandom();
      foreign_phase = data_active && data_request.foreign;
      foreign_ready = waits >= int'(data_request.foreign_waits);
      bus_ready     = foreign_phase ? foreign_ready : ahb_hreadyout === 1'b1;
      if (!foreign_phase && $isunknown({ahb_hreadyout, ahb_hresp}))
        fail("ahb_hreadyout or ahb_hresp unknown");

      // data phase
      if (data_active) begin
        response = ahb_hresp === 1'b1 && data_transfer;
        if (!bus_ready) begin
          if (data_transfer && error_cycle && !response)
            fail("ahb_hresp fell during an ERROR response");
          error_cycle = response;
          waits++;
        end else begin
          result.error          = response;
          result.protocol_error = response ? !error_cycle : error_cycle;
          result.rdata          = ahb_hrdata;
          result.waits          = 8'(waits);
          if (data_transfer && !data_request.write && !response && $isunknown(ahb_hrdata))
            fail($sformatf("ahb_hrdata unknown reading 0x%03h", data_request.address));
          if (result.protocol_error)
            fail($sformatf("AHB response to 0x%03h is not a two-cycle ERROR", data_request.address));
          if (!data_transfer && data_request.select && (ahb_hresp === 1'b1 || waits != 0))
            fail("IDLE transfer not answered OKAY at once");
          ahb_results.push_back(result);
          completed++;
          data_active   = 1'b0;
          last_progress = core_cycle;
        end
      end

      // address accepted at the coming edge
      if (bus_ready && issued < total) begin
        data_active   = 1'b1;
        data_request  = ahb_requests[issued];
        data_transfer = data_request.select && data_request.trans == HTRANS_NONSEQ && !data_request.foreign;
        error_cycle   = 1'b0;
        waits         = 0;
        issued++;
      end
    end
    foreign_phase = 1'b0;

    // the last data phase ends at this edge
    @(posedge clk_fabric);
    ahb_done_cycle = core_cycle;
  endtask

  // ------------------------------------------------------------
  // Register operations
  // ------------------------------------------------------------
  // Every register operation runs in one process, so that its code is built once. A caller holds the bus lock,
  // passes the arguments and waits.
  localparam int OP_ACCESS     = 0;
  localparam int OP_WRITE      = 1;
  localparam int OP_READ       = 2;
  localparam int OP_EXPECT     = 3;
  localparam int OP_ERROR      = 4;
  localparam int OP_WAIT_CLEAR = 5;
  localparam int OP_SNAPSHOT   = 6;
  localparam int OP_FRAME      = 7;
  localparam int OP_CTRL       = 8;
  localparam int OP_CLEAR      = 9;
  localparam int OP_BATCH      = 10;
  localparam int OP_RESTORE    = 11;
  localparam int OP_CHECK      = 12;
  localparam int OP_CASE       = 13;

  int          op_code    = 0;
  bit          op_write   = 1'b0;
  logic [11:0] op_address = '0;
  logic [31:0] op_data    = '0;
  logic [2:0]  op_size    = HSIZE_WORD;
  int          op_first   = 0;
  int          op_second  = 0;
  string       op_text    = "";
  logic [31:0] op_result  = '0;
  bit          op_error   = 1'b0;
  int          op_waits   = 0;
  bit          op_go      = 1'b0;
  bit          op_done    = 1'b0;

  task automatic op_call(input int code, input bit write, input logic [11:0] address, input logic [31:0] data,
                         input logic [2:0] size, input int first, input int second, input string text);
    if (!ahb_lock)
      fail("register operation without the bus lock");
    op_code    = code;
    op_write   = write;
    op_address = address;
    op_data    = data;
    op_size    = size;
    op_first   = first;
    op_second  = second;
    op_text    = text;
    op_done    = 1'b0;
    op_go      = 1'b1;
    wait (op_done);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    op_call(OP_ACCESS, write, address, wdata, HSIZE_WORD, 0, 0, "");
    rdata = op_result;
    error = op_error;
    waits = op_waits;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    op_call(OP_WRITE, 1'b1, address, data, HSIZE_WORD, 0, 0, "");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    op_call(OP_READ, 1'b0, address, '0, HSIZE_WORD, 0, 0, "");
    data = op_result;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    op_call(OP_EXPECT, 1'b0, address, expected, HSIZE_WORD, 0, 0, what);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, input string what);
    op_call(OP_ERROR, write, address, wdata, size, 0, 0, what);
  endtask

  task automatic wait_status_clear(input int bit_index, input string what);
    op_call(OP_WAIT_CLEAR, 1'b0, ADDR_STATUS, '0, HSIZE_WORD, bit_index, 0, what);
  endtask

  task automatic take_snapshot();
    op_call(OP_SNAPSHOT, 1'b0, ADDR_SNAPSHOT, '0, HSIZE_WORD, 0, 0, "");
  endtask

  task automatic write_frame(input int width, input int height);
    op_call(OP_FRAME, 1'b1, ADDR_FRAME, '0, HSIZE_WORD, width, height, "");
  endtask

  task automatic send_ctrl(input bit enable);
    op_call(OP_CTRL, 1'b1, ADDR_CTRL, {31'd0, enable}, HSIZE_WORD, 0, 0, "");
  endtask

  task automatic send_clear();
    op_call(OP_CLEAR, 1'b1, ADDR_CLEAR, 32'd1, HSIZE_WORD, 0, 0, "");
  endtask

  // The requests stand in ahb_requests, the results come back in ahb_results
  task automatic ahb_batch();
    op_call(OP_BATCH, 1'b0, '0, '0, HSIZE_WORD, 0, 0, "");
  endtask

  // The first access follows rst_fabric_n in the next cycle and may wait until the register file runs. With
  // refused_first it is a byte write to FRAME, which must then answer ERROR and change nothing. Without with_ctrl,
  // CTRL keeps its reset value and the core its own word.
  task automatic restore_registers(input bit with_ctrl, input bit refused_first = 1'b0);
    op_call(OP_RESTORE, 1'b1, ADDR_FRAME, '0, HSIZE_WORD, int'(with_ctrl), int'(refused_first), "");
  endtask

  // ------------------------------------------------------------
  // Operation process
  // ------------------------------------------------------------
  task automatic do_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           input logic [2:0] size);
    ahb_request_t request;
    request      = ahb_word(write, address, wdata);
    request.size = size;
    ahb_requests.delete();
    ahb_requests.push_back(request);
    ahb_run();
    op_result = ahb_results.size() > 0 ? ahb_results[0].rdata : '0;
    op_error  = ahb_results.size() > 0 ? ahb_results[0].error : 1'b1;
    op_waits  = ahb_results.size() > 0 ? int'(ahb_results[0].waits) : 0;
  endtask

  task automatic do_okay(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    do_access(write, address, wdata, HSIZE_WORD);
    if (op_error)
      fail($sformatf("%s 0x%03h got ERROR", direction(write), address));
    else if (ahb_allow_waits ? op_waits < 1 : op_waits != 1)
      fail($sformatf("%s 0x%03h answered OKAY after %0d wait states", direction(write), address, op_waits));
  endtask

  task automatic do_wait_clear(input int bit_index, input string what);
    for (int i = 0; i < 3000; i++) begin
      do_okay(1'b0, ADDR_STATUS, '0);
      if (op_result[bit_index] === 1'b0)
        return;
    end
    fail({what, " never fell"});
  endtask

  task automatic do_snapshot();
    do_okay(1'b1, ADDR_SNAPSHOT, 32'd1);
    do_wait_clear(STATUS_BUSY, "STATUS.snapshot_busy");
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      do_okay(1'b0, 12'(ADDR_COUNTERS + 4 * i), '0);
      counter_value[i] = op_result;
    end
  endtask

  task automatic do_ctrl(input bit enable);
    do_okay(1'b1, ADDR_CTRL, {31'd0, enable});
    cull_enable = enable;
    do_wait_clear(STATUS_PENDING, "STATUS.pending after a CTRL write");
  endtask

  function automatic bit counters_match(input bit relative);
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (expected_mask[i] && counter_value[i] - (relative ? base_count[i] : 0) != expected_count[i])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Counters lag the last pair by the slices' drain, so the check retries until they settle, then confirms
  task automatic do_check(input bit relative, input string what);
    bit matched = 1'b0;

    for (int attempt = 0; attempt < 12 && !matched; attempt++) begin
      do_snapshot();
      matched = counters_match(relative);
      if (!matched)
        repeat (300) @(negedge clk_core);
    end
    if (matched) begin
      repeat (300) @(negedge clk_core);
      do_snapshot();
      matched = counters_match(relative);
    end
    if (!matched) begin
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        if (expected_mask[i] && counter_value[i] - (relative ? base_count[i] : 0) != expected_count[i])
          fail($sformatf("%s: %s counts %0d, expected %0d", what, counter_name(i),
                         counter_value[i] - (relative ? base_count[i] : 0), expected_count[i]));
      end
    end
  endtask

  initial begin
    forever begin
      wait (op_go);
      op_go = 1'b0;
      case (op_code)
        OP_ACCESS: do_access(op_write, op_address, op_data, op_size);
        OP_WRITE:  do_okay(1'b1, op_address, op_data);
        OP_READ:   do_okay(1'b0, op_address, '0);
        OP_EXPECT: begin
          do_okay(1'b0, op_address, '0);
          if (op_result !== op_data)
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", op_text, op_address, op_result, op_data));
        end
        OP_ERROR: begin
          do_access(op_write, op_address, op_data, op_size);
          if (!op_error)
            fail($sformatf("%s: %s 0x%03h size %0d answered OKAY, expected ERROR", op_text,
                           direction(op_write), op_address, op_size));
          else if (op_waits != 1)
            fail($sformatf("%s: ERROR after %0d cycles, expected at once", op_text, op_waits));
        end
        OP_WAIT_CLEAR: do_wait_clear(op_first, op_text);
        OP_SNAPSHOT:   do_snapshot();
        OP_FRAME: begin
          do_okay(1'b1, ADDR_FRAME, frame_word(op_first, op_second));
          frame_width  = saturate(op_first, MAX_WIDTH);
          frame_height = saturate(op_second, MAX_HEIGHT);
        end
        OP_CTRL: do_ctrl(op_data[0]);
        OP_CLEAR: begin
          do_okay(1'b1, ADDR_CLEAR, 32'd1);
          do_wait_clear(STATUS_PENDING, "STATUS.pending after a CLEAR write");
          clears_since_reset++;
          effect_width  = frame_width;
          effect_height = frame_height;
          if (effect_width > bound_width)
            bound_width = effect_width;
          if (effect_height > bound_height)
            bound_height = effect_height;
        end
        OP_BATCH: ahb_run();
        OP_RESTORE: begin
          if (op_second != 0) begin
            do_access(1'b1, ADDR_FRAME, frame_word(7, 3), 3'b000);
            if (!op_error)
              fail("byte write to FRAME in the first cycle after a fabric reset answered OKAY");
            else if (op_waits < 2)
              fail($sformatf("byte write to FRAME after a fabric reset refused after %0d cycles, %s", op_waits,
                             "before the register file ran"));
            do_okay(1'b0, ADDR_FRAME, '0);
            if (op_result !== FRAME_RESET)
              fail($sformatf("refused byte write after a fabric reset left FRAME at 0x%08h", op_result));
          end

          // the first write differs from FRAME's reset value, so a lost write shows
          op_data = frame_word(wanted_width, wanted_height);
          if (op_data == FRAME_RESET)
            op_data = frame_word(MAX_WIDTH - 1, MAX_HEIGHT - 1);
          ahb_allow_waits = 1'b1;
          do_okay(1'b1, ADDR_FRAME, op_data);
          ahb_allow_waits = 1'b0;
          do_okay(1'b0, ADDR_FRAME, '0);
          if (op_result !== op_data)
            fail($sformatf("FRAME written 0x%08h in the first cycle after a fabric reset reads 0x%08h", op_data,
                           op_result));
          do_okay(1'b1, ADDR_FRAME, frame_word(wanted_width, wanted_height));
          frame_width  = wanted_width;
          frame_height = wanted_height;
          do_okay(1'b0, ADDR_CTRL, '0);
          if (op_result !== CTRL_RESET)
            fail($sformatf("CTRL reads 0x%08h after a fabric reset", op_result));
          if (op_first != 0)
            do_ctrl(wanted_cull);
        end
        OP_CASE: begin
          expect_case_counts(op_second < 0 ? 0 : op_second);
          expected_mask[CLEARS] = op_second >= 0;
          do_check(op_first != 0, op_text);
        end
        default: do_check(op_first != 0, op_text);
      endcase
      op_done = 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Counter checks
  // ------------------------------------------------------------
  task automatic read_base_counts();
    ahb_acquire();
    take_snapshot();
    ahb_release();
    for (int i = 0; i < COUNTER_COUNT; i++)
      base_count[i] = counter_value[i];
  endtask

  task automatic check_counters(input bit relative, input string what);
    ahb_acquire();
    op_call(OP_CHECK, 1'b0, '0, '0, HSIZE_WORD, int'(relative), 0, what);
    ahb_release();
  endtask

  // Whole case against its .cnt file; CLEARS is compared when clears is not negative
  task automatic check_case_counters(input bit relative, input int clears, input string what);
    ahb_acquire();
    op_call(OP_CASE, 1'b0, '0, '0, HSIZE_WORD, int'(relative), clears, what);
    ahb_release();
  endtask

  // Expected counters of a whole case from its .cnt file, cross-checked against the bench's own accounting
  task automatic expect_case_counts(input int clears);
    int pairs;

    pairs = case_lane[0].size() + case_lane[1].size() + case_lane[2].size() + case_lane[3].size();
    if (case_count[PAIRS] != pairs)
      fail($sformatf("case gives PAIRS %0d but lists %0d pairs", case_count[PAIRS], pairs));
    if (case_count[TRIANGLES] != accepted_count)
      fail($sformatf("case gives TRIANGLES %0d, bench accepted %0d", case_count[TRIANGLES], accepted_count));
    if (case_count[DROPPED] != computed_dropped)
      fail($sformatf("case gives DROPPED %0d, bench computes %0d", case_count[DROPPED], computed_dropped));
    if (case_count[TILES] != computed_tiles)
      fail($sformatf("case gives TILES %0d, bench computes %0d", case_count[TILES], computed_tiles));
    if (case_walked_given && case_walked != case_count[TILES])
      fail($sformatf("case gives WALKED %0d and TILES %0d", case_walked, case_count[TILES]));
    if (case_count[CLEARS] != count_commands("C", 0, command_kind.size()) + 1)
      fail($sformatf("case gives CLEARS %0d for %0d clear commands", case_count[CLEARS],
                     count_commands("C", 0, command_kind.size())));
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      expected_count[i] = case_count[i];
      expected_mask[i]  = i != STALLS;
    end
    expected_count[CLEARS] = clears;
  endtask

  // Bench accounting alone, for runs checked without the case's pairs
  task automatic expect_computed_counts(input int pairs);
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      expected_count[i] = 0;
      expected_mask[i]  = 1'b0;
    end
    expected_count[TRIANGLES] = accepted_count;
    expected_count[DROPPED]   = computed_dropped;
    expected_count[TILES]     = computed_tiles;
    expected_count[PAIRS]     = pairs;
    expected_mask[TRIANGLES]  = 1'b1;
    expected_mask[DROPPED]    = 1'b1;
    expected_mask[TILES]      = 1'b1;
    expected_mask[PAIRS]      = 1'b1;
  endtask

  task automatic reset_accounting();
    accepted_count   = 0;
    first_accept     = -1;
    computed_dropped = 0;
    computed_tiles   = 0;
    pairs_received   = 0;
  endtask

  // ------------------------------------------------------------
  // Triangle driver
  // ------------------------------------------------------------
  bit driver_stop  = 1'b0;
  bit driver_busy  = 1'b0;
  int gap_percent  = 0;
  int gap_max      = 1;

  function automatic logic [185:0] random_word();
    logic [185:0] word;
    for (int i = 0; i < 6; i++)
      word[32 * i +: 32] = $urandom();
    return word;
  endfunction

  // Entered at a clk_core falling edge; tri_ready read there holds until the transfer edge
  task automatic offer_triangle(input logic [185:0] word);
    bit ready_seen;

    tri_valid = 1'b1;
    tri_data  = word;
    forever begin
      ready_seen = tri_ready === 1'b1;
      @(negedge clk_core);
      if (ready_seen)
        break;
      if (driver_stop)
        return;
    end
    tri_valid = 1'b0;
    tri_data  = random_word();
  endtask

  // ------------------------------------------------------------
  // Stall windows and holds
  // ------------------------------------------------------------
  // A stall window runs with bin_ready high and no gaps from an idle block, and STALLS must rise by the case's
  // count. A hold keeps bin_ready low from an idle block until tri_ready has stayed low for 200 cycles with a
  // triangle waiting, and every hold of a case must take the same number of triangles. The input queue's 63
  // triangles, the record queue's 6 records and the 17 pairs of the output FIFO, the lane FIFO and the output
  // register are a lower bound.
  localparam int HOLD_LOW_CYCLES = 200;
  localparam int HOLD_AT_LEAST   = 63 + 6 + 8 + 8 + 1;
  localparam int IDLE_CYCLES     = 600;

  int          saved_ready_mode  = READY_ALWAYS;
  int          saved_gap_percent = 0;
  int unsigned window_base       = 0;
  bit          hold_active       = 1'b0;
  int          hold_base         = 0;
  int          hold_low_run      = 0;

  function automatic int position_of(input int values [$], input int value);
    for (int i = 0; i < values.size(); i++) begin
      if (values[i] == value)
        return i;
    end
    return -1;
  endfunction

  // Idle once no triangle or pair has passed for IDLE_CYCLES, counted from now at the earliest
  task automatic wait_idle();
    longint start;
    start = core_cycle;
    while (core_cycle - start < IDLE_CYCLES || core_cycle - last_traffic < IDLE_CYCLES)
      @(negedge clk_core);
  endtask

  // The run's bin_ready pattern and gaps return after the window or hold
  task automatic override_traffic(input int mode);
    saved_ready_mode  = ready_mode;
    saved_gap_percent = gap_percent;
    ready_mode        = mode;
    gap_percent       = 0;
  endtask

  task automatic open_stall_window();
    override_traffic(READY_ALWAYS);
    wait_idle();
    ahb_acquire();
    take_snapshot();
    ahb_release();
    window_base = counter_value[STALLS];
    @(negedge clk_core);
  endtask

  task automatic close_stall_window(input int first, input int last, input int unsigned expected);
    int unsigned stalls;

    wait_idle();
    ahb_acquire();
    take_snapshot();
    ahb_release();
    stalls = counter_value[STALLS] - window_base;
    $display("stall window of commands %0d to %0d: %0d stall cycles, %0d expected", first, last, stalls, expected);
    if (stalls != expected)
      fail($sformatf("commands %0d to %0d with bin_ready high: STALLS rose by %0d, expected %0d", first, last,
                     stalls, expected));
    ready_mode  = saved_ready_mode;
    gap_percent = saved_gap_percent;
    @(negedge clk_core);
  endtask

  task automatic open_hold();
    override_traffic(READY_ALWAYS);
    wait_idle();
    hold_base    = accepted_count;
    hold_low_run = 0;
    ready_mode   = READY_LOW;
    hold_active  = 1'b1;
  endtask

  always @(posedge clk_core) begin
    int taken;

    if (hold_active) begin
      hold_low_run = tri_valid === 1'b1 && tri_ready === 1'b0 ? hold_low_run + 1 : 0;
      if (hold_low_run >= HOLD_LOW_CYCLES) begin
        hold_active = 1'b0;
        ready_mode  = saved_ready_mode;
        taken       = accepted_count - hold_base;
        hold_number++;
        $display("hold %0d: %0d triangles taken with bin_ready low", hold_number, taken);
        if (taken < HOLD_AT_LEAST)
          fail($sformatf("hold %0d took %0d triangles, fewer than the %0d the queues and FIFOs hold", hold_number,
                         taken, HOLD_AT_LEAST));
        if (hold_reference < 0)
          hold_reference = taken;
        else if (taken != hold_reference)
          fail($sformatf("hold %0d took %0d triangles, the first hold of the case %0d", hold_number, taken,
                         hold_reference));
      end
    end
  end

  task automatic close_hold(input int first, input int last);
    if (hold_active) begin
      hold_active = 1'b0;
      ready_mode  = saved_ready_mode;
      fail($sformatf("hold of commands %0d to %0d: every triangle was taken with bin_ready low", first, last));
    end
    gap_percent = saved_gap_percent;
  endtask

  task automatic run_commands();
    int window;
    int hold;

    @(negedge clk_core);
    for (int i = 0; i < command_kind.size() && !driver_stop; i++) begin
      if (position_of(window_first, i) >= 0)
        open_stall_window();
      if (position_of(hold_first, i) >= 0)
        open_hold();

      case (command_kind[i])
        "T": begin
          if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent)
            repeat ($urandom_range(1, gap_max)) @(negedge clk_core);
          offer_triangle(command_triangle[i]);
        end
        "W": repeat (command_first[i]) @(negedge clk_core);
        "F": begin
          ahb_acquire();
          wanted_width  = saturate(command_first[i], MAX_WIDTH);
          wanted_height = saturate(command_second[i], MAX_HEIGHT);
          write_frame(command_first[i], command_second[i]);
          ahb_release();
          @(negedge clk_core);
        end
        "E": begin
          ahb_acquire();
          wanted_cull = command_first[i] != 0;
          send_ctrl(command_first[i] != 0);
          ahb_release();
          @(negedge clk_core);
        end
        "C": begin
          ahb_acquire();
          send_clear();
          ahb_release();
          @(negedge clk_core);
        end
        default: ;
      endcase

      window = position_of(window_last, i);
      if (window >= 0)
        close_stall_window(window_first[window], i, window_stalls[window]);
      hold = position_of(hold_last, i);
      if (hold >= 0)
        close_hold(hold_first[hold], i);
    end
  endtask

  // The driver runs in a process of its own, in the background or with the caller waiting
  bit driver_go = 1'b0;

  initial begin
    forever begin
      wait (driver_go);
      driver_go = 1'b0;
      run_commands();
      driver_busy = 1'b0;
    end
  end

  task automatic start_case();
    driver_busy = 1'b1;
    driver_go   = 1'b1;
  endtask

  task automatic drive_case();
    start_case();
    wait (!driver_busy);
  endtask

  // Pairs of earlier frames have left, so the frame in effect bounds every pair from here on
  task automatic tighten_bound();
    bound_width  = effect_width;
    bound_height = effect_height;
  endtask

  task automatic wait_quiet();
    while (driver_busy || core_cycle - last_traffic < 600)
      @(negedge clk_core);
  endtask

  task automatic wait_pairs_done(input string what);
    while (expected_left() > 0 && !finishing) begin
      @(negedge clk_core);
      if (core_cycle - last_traffic > PROGRESS_LIMIT / 2) begin
        fail($sformatf("%s: pairs missing, lanes still expect %0d %0d %0d %0d", what, expected_lane[0].size(),
                       expected_lane[1].size(), expected_lane[2].size(), expected_lane[3].size()));
        for (int k = 0; k < 4; k++) begin
          if (expected_lane[k].size() > 0)
            $display("  lane %0d next tile %0d id %0d", k, expected_lane[k][0][26:16], expected_lane[k][0][15:0]);
        end
        for (int k = 0; k < 4; k++)
          expected_lane[k].delete();
      end
    end
  endtask

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------
  // Called when rst_core_n rises: the core starts over from the register file's word
  task automatic core_released();
    for (int k = 0; k < 4; k++)
      expected_lane[k].delete();
    reset_accounting();
    clears_since_reset = 1;
    effect_width       = frame_width;
    effect_height      = frame_height;
    bound_width        = frame_width;
    bound_height       = frame_height;
    stale_guard        = 1'b1;
  endtask

  task automatic fabric_released();
    frame_width  = MAX_WIDTH;
    frame_height = MAX_HEIGHT;
    cull_enable  = 1'b1;
  endtask

  function automatic real random_fraction();
    return 0.1 + 0.8 * $urandom_range(0, 1000) / 1000.0;
  endfunction

  task automatic core_phase();
    @(posedge clk_core);
    #(core_period * random_fraction());
  endtask

  // The specification's minimum reset lengths, four cycles of the reset's own clock
  function automatic real core_reset_ns();
    return 4.0 * core_period;
  endfunction

  function automatic real fabric_reset_ns();
    return 4.0 * FABRIC_PERIOD;
  endfunction

  // rst_core_n low for exactly the minimum, at a random phase
  task automatic pulse_core_reset();
    core_phase();
    rst_core_n = 1'b0;
    #(core_reset_ns());
    rst_core_n = 1'b1;
    core_released();
  endtask

  // rst_fabric_n low for the minimum, released just after a rising edge as AMBA requires
  task automatic pulse_fabric_reset();
    #(FABRIC_PERIOD * random_fraction());
    rst_fabric_n = 1'b0;
    #(fabric_reset_ns());
    @(posedge clk_fabric);
    #0.05;
    rst_fabric_n = 1'b1;
    fabric_released();
  endtask

  task automatic pulse_both_resets();
    core_phase();
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    fabric_released();
    fork
      begin
        #(core_reset_ns());
        rst_core_n = 1'b1;
        core_released();
      end
      begin
        #(fabric_reset_ns());
        @(posedge clk_fabric);
        #0.05;
        rst_fabric_n = 1'b1;
      end
    join
  endtask

  task automatic wait_tri_ready(input string what);
    for (int i = 0; i < 5000; i++) begin
      @(negedge clk_core);
      if (tri_ready === 1'b1)
        return;
    end
    fail({what, ": tri_ready never rose"});
  endtask

  task automatic power_on();
    repeat (10) @(negedge clk_fabric);
    core_phase();
    rst_core_n = 1'b1;
    core_released();
    ports_armed = 1'b1;
    @(posedge clk_fabric);
    #0.05;
    rst_fabric_n = 1'b1;
    wait_tri_ready("power-on");
    repeat (20) @(negedge clk_core);

    // counters cleared, one clear sent after reset
    ahb_acquire();
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL reset value");
    reg_expect(ADDR_FRAME, FRAME_RESET, "FRAME reset value");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after power-on");
    take_snapshot();
    ahb_release();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (counter_value[i] != (i == CLEARS ? 1 : 0))
        fail($sformatf("%s is %0d after power-on", counter_name(i), counter_value[i]));
    end
  endtask

  // Both resets again before the next test of a run, held for ten cycles of each clock, with clk_core changed to
  // the given period while they are low
  task automatic restart(input real period);
    while (driver_busy)
      @(negedge clk_core);
    tri_valid     = 1'b0;
    ready_mode    = READY_ALWAYS;
    gap_percent   = 0;
    compare_pairs = 1'b1;
    repeat (20) @(negedge clk_core);
    rst_core_n    = 1'b0;
    rst_fabric_n  = 1'b0;
    fabric_released();
    wanted_width  = MAX_WIDTH;
    wanted_height = MAX_HEIGHT;
    wanted_cull   = 1'b1;
    repeat (10) @(negedge clk_core);
    core_period = period;
    repeat (10) @(negedge clk_core);
    power_on();
  endtask

  // ------------------------------------------------------------
  // Case runs
  // ------------------------------------------------------------
  task automatic run_case(input string name);
    load_expected();
    drive_case();
    wait_pairs_done(name);
    check_case_counters(1'b0, clears_since_reset, name);
  endtask

  task automatic test_workload();
    longint cycles;

    ready_mode  = READY_ALWAYS;
    gap_percent = 0;
    run_case("workload");
    cycles = last_pair - first_accept + 1;
    if (!case_walked_given)
      fail("workload case gives no WALKED");
    else if (first_accept < 0 || last_pair < first_accept)
      fail("workload: no pair after the first triangle");
    else begin
      $display("workload: %0d tiles walked in %0d cycles, first triangle at cycle %0d, last pair at cycle %0d",
               case_walked, cycles, first_accept, last_pair);
      $display("FIGURE tile_tests_per_cycle %0.4f", real'(case_walked) / real'(cycles));
    end
  endtask

  // TILES is read through two snapshots about 512 cycles apart in the middle of the stream. Their crossing
  // latencies may differ by one cycle, so the window is taken one cycle longer than the edges counted between the
  // two SNAPSHOT writes, and the figure is never above the true rate.
  task automatic measure_peak();
    longint      walked;
    longint      start_target;
    longint      latency;
    longint      start_cycle;
    longint      end_cycle;
    int unsigned tiles_start;
    int unsigned tiles_end;

    walked = case_walked_given ? case_walked : case_count[TILES];
    while (first_accept < 0 && !finishing)
      @(negedge clk_core);
    start_target = first_accept + (walked / 4 - 512) / 2;
    if (walked / 4 < 512 + 128) begin
      fail($sformatf("peak case walks %0d tiles, too few for a steady 512-cycle window", walked));
      return;
    end
    while (core_cycle < start_target)
      @(negedge clk_core);

    ahb_acquire();
    latency = core_cycle;
    reg_write(ADDR_SNAPSHOT, 32'd1);
    start_cycle = ahb_done_cycle;
    latency     = start_cycle - latency;
    wait_status_clear(STATUS_BUSY, "STATUS.snapshot_busy");
    reg_read(12'(ADDR_COUNTERS + 4 * TILES), tiles_start);
    ahb_release();
    window_start = start_cycle;
    window_end   = start_cycle + 512;

    // the second write is started as long before its end as the first took
    while (core_cycle < start_cycle + 511 - latency)
      @(negedge clk_fabric);
    ahb_acquire();
    reg_write(ADDR_SNAPSHOT, 32'd1);
    end_cycle  = ahb_done_cycle;
    window_end = end_cycle;
    wait_status_clear(STATUS_BUSY, "STATUS.snapshot_busy");
    reg_read(12'(ADDR_COUNTERS + 4 * TILES), tiles_end);
    ahb_release();

    while (expected_left() != 0 && !finishing)
      @(negedge clk_core);
    if (last_pair <= end_cycle + 16)
      fail("peak: the stream ended inside the measuring window");
    $display("peak: %0d tiles walked in a window of %0d cycles from cycle %0d, %0d pairs sent",
             tiles_end - tiles_start, end_cycle - start_cycle + 1, start_cycle, window_pairs);
    $display("FIGURE peak_tile_tests_per_cycle %0.4f",
             real'(tiles_end - tiles_start) / real'(end_cycle - start_cycle + 1));
  endtask

  task automatic test_peak();
    ready_mode  = READY_ALWAYS;
    gap_percent = 0;
    load_expected();
    fork
      drive_case();
      measure_peak();
    join
    wait_pairs_done("peak");
    check_case_counters(1'b0, clears_since_reset, "peak");
  endtask

  task automatic test_plain(input string name, input int mode, input int gaps);
    ready_mode  = mode;
    gap_percent = gaps;
    gap_max     = 6;
    run_case(name);
  endtask

  // With culling off the clears may land anywhere in the stream. The first takes the entry kept free for it, so
  // the second can only be written once bin_ready frees an entry, and STATUS.pending stays high until then.
  task automatic test_backpressure();
    int          low_run;
    int          clears;
    logic [31:0] status;

    test_plain("backpressure", READY_STALLS, 0);

    load_case("queue_full");
    ready_mode  = READY_LOW;
    gap_percent = 0;
    load_expected();
    read_base_counts();
    reset_accounting();
    start_case();
    low_run = 0;
    while (low_run < 200 && driver_busy) begin
      @(negedge clk_core);
      low_run = tri_ready === 1'b1 ? 0 : low_run + 1;
    end
    if (!driver_busy)
      fail("queue_full: every triangle was taken with bin_ready low");
    if (bin_valid !== 1'b1)
      fail("queue_full: bin_valid low with pairs waiting, the output register loads while it is empty");

    ahb_acquire();
    ahb_requests.delete();
    ahb_requests.push_back(ahb_word(1'b1, ADDR_CLEAR, 32'd1));
    ahb_requests.push_back(ahb_word(1'b1, ADDR_CLEAR, 32'd1));
    ahb_batch();
    if (ahb_results.size() != 2 || ahb_results[0].error || ahb_results[1].error)
      fail("queue_full: CLEAR writes not answered OKAY");
    for (int i = 0; i < 40; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_PENDING] !== 1'b1) begin
        fail($sformatf("queue_full: STATUS.pending fell after %0d reads with the input queue full", i));
        break;
      end
    end
    ahb_release();
    if (tri_ready !== 1'b0)
      fail("queue_full: tri_ready rose with bin_ready low");

    ready_mode = READY_RANDOM;
    ahb_acquire();
    wait_status_clear(STATUS_PENDING, "STATUS.pending after two clears");
    ahb_release();
    while (driver_busy)
      @(negedge clk_core);
    wait_pairs_done("queue_full");
    check_case_counters(1'b1, -1, "queue_full");
    clears = count_commands("C", 0, command_kind.size()) + 2;
    if (counter_value[CLEARS] - base_count[CLEARS] != clears)
      fail($sformatf("queue_full: CLEARS rose by %0d, expected %0d", counter_value[CLEARS] - base_count[CLEARS],
                     clears));
  endtask

  // A clear takes the entry kept free for it even with 63 triangles in the input queue and setup held, so it is
  // written, and STATUS.pending falls, while bin_ready stays low. A second clear then waits for an entry to free.
  // The case's own clear holds the slices for 256 cycles, during which tri_ready can stay low with pairs still to
  // come, so the queue counts as full only after tri_ready has stayed low for far longer.
  localparam int FULL_LOW_CYCLES = 1000;

  task automatic test_queue_clear();
    int          low_run;
    int          clears;
    bit          written;
    logic [31:0] status;

    ready_mode  = READY_LOW;
    gap_percent = 0;
    load_expected();
    read_base_counts();
    reset_accounting();
    start_case();
    low_run = 0;
    while (low_run < FULL_LOW_CYCLES && driver_busy) begin
      @(negedge clk_core);
      low_run = tri_ready === 1'b1 ? 0 : low_run + 1;
    end
    if (!driver_busy)
      fail("queue_clear: every triangle was taken with bin_ready low");

    // one clear into the full queue
    clears = count_commands("C", 0, command_kind.size());
    ahb_acquire();
    reg_write(ADDR_CLEAR, 32'd1);
    written = 1'b0;
    for (int i = 0; i < 40 && !written; i++) begin
      reg_read(ADDR_STATUS, status);
      written = status[STATUS_PENDING] === 1'b0;
    end
    if (!written)
      fail("queue_clear: STATUS.pending still high after 40 reads, the clear found no entry in the full queue");
    take_snapshot();
    if (counter_value[CLEARS] - base_count[CLEARS] != clears + 1)
      fail($sformatf("queue_clear: CLEARS rose by %0d with bin_ready low, expected %0d",
                     counter_value[CLEARS] - base_count[CLEARS], clears + 1));

    // a second clear finds no entry until bin_ready frees one
    reg_write(ADDR_CLEAR, 32'd1);
    for (int i = 0; i < 40; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_PENDING] !== 1'b1) begin
        fail($sformatf("queue_clear: STATUS.pending fell after %0d reads with the input queue full", i));
        break;
      end
    end
    ahb_release();
    if (tri_ready !== 1'b0)
      fail("queue_clear: tri_ready rose with bin_ready low");

    ready_mode = READY_RANDOM;
    ahb_acquire();
    wait_status_clear(STATUS_PENDING, "STATUS.pending after the second clear");
    ahb_release();
    while (driver_busy)
      @(negedge clk_core);
    wait_pairs_done("queue_clear");
    check_case_counters(1'b1, -1, "queue_clear");
    if (counter_value[CLEARS] - base_count[CLEARS] != clears + 2)
      fail($sformatf("queue_clear: CLEARS rose by %0d, expected %0d", counter_value[CLEARS] - base_count[CLEARS],
                     clears + 2));
  endtask

  // The victim ties need their triangles back to back, so bin_ready stays high and the driver leaves no gaps
  task automatic test_same_tile();
    test_plain("same_tile", READY_RANDOM, 20);

    load_case("victim_tie");
    ready_mode  = READY_ALWAYS;
    gap_percent = 0;
    load_expected();
    read_base_counts();
    reset_accounting();
    drive_case();
    wait_pairs_done("victim_tie");
    check_case_counters(1'b1, -1, "victim_tie");
  endtask

  // ------------------------------------------------------------
  // Core reset alone
  // ------------------------------------------------------------
  // The fabric side sees the core reset through a synchronizer, so STATUS is read until it has settled
  task automatic first_access_after_core_reset();
    logic [31:0] status;
    logic [31:0] unused;
    bit          error;
    int          waits;
    longint      released;

    released = core_cycle;
    ahb_acquire();
    status = 32'd2;
    while (status[STATUS_IN_RESET] || core_cycle < released + 12) begin
      reg_read(ADDR_STATUS, status);
      if (core_cycle > released + 500) begin
        fail("STATUS.core_in_reset still high 500 cycles after a core reset");
        break;
      end
    end
    ahb_access(1'b1, ADDR_SNAPSHOT, 32'd1, unused, error, waits);
    if (error)
      fail("SNAPSHOT write after STATUS.core_in_reset fell got ERROR");
    wait_status_clear(STATUS_BUSY, "STATUS.snapshot_busy after a core reset");
    for (int i = 0; i < COUNTER_COUNT; i++)
      reg_read(12'(ADDR_COUNTERS + 4 * i), counter_value[i]);
    ahb_release();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (i != STALLS && i != CLEARS && counter_value[i] > case_count[i])
        fail($sformatf("%s reads %0d right after a core reset", counter_name(i), counter_value[i]));
    end
  endtask

  // Stops the driver, leaves the first triangle waiting on the port and pulses rst_core_n
  task automatic core_reset_in_traffic(input int first, input bit full_backpressure);
    int low_run;

    if (full_backpressure) begin
      // every FIFO full and setup's output stage held
      low_run = 0;
      for (int i = 0; i < 4000 && low_run < 200; i++) begin
        @(negedge clk_core);
        low_run = tri_ready === 1'b1 && driver_busy ? 0 : low_run + 1;
      end
    end
    driver_stop = 1'b1;
    while (driver_busy)
      @(negedge clk_core);
    driver_stop = 1'b0;
    $display("core reset at cycle %0d after %0d triangles and %0d pairs", core_cycle, accepted_count, pairs_received);
    tri_valid = 1'b1;
    tri_data  = command_triangle[first];
    pulse_core_reset();
  endtask

  task automatic test_reset_core();
    if (first_triangle_index() != 0)
      fail("reset case must start with its triangles");

    // The case lies within 30 x 17 tiles, so that frame gives its expected pairs
    ahb_acquire();
    write_frame(30, 17);
    wanted_width  = 30;
    wanted_height = 17;
    ahb_release();

    for (int round = 0; round < 2; round++) begin
      ready_mode  = READY_RANDOM;
      gap_percent = 10;
      gap_max     = 4;
      ahb_acquire();
      send_clear();
      ahb_release();
      load_expected();
      ready_mode  = round == 0 ? READY_RANDOM : READY_LOW;
      start_case();
      if (round == 0) begin
        while (pairs_received == 0 && driver_busy)
          @(negedge clk_core);
        repeat ($urandom_range(0, case_count[TILES] / 8)) @(negedge clk_core);
      end
      core_reset_in_traffic(0, round == 1);

      // the whole case again, its first triangle taken in the first cycle tri_ready allows
      load_expected();
      fork
        drive_case();
        first_access_after_core_reset();
        begin
          if (round == 1)
            repeat (100) @(negedge clk_core);
          ready_mode = READY_RANDOM;
        end
      join
      wait_pairs_done("reset_core");
      check_case_counters(1'b0, clears_since_reset, $sformatf("after core reset %0d", round));
    end

    // A frame smaller than the case and culling off, sent again only by the register file after the reset.
    // Pairs are checked against the frame, and TILES, DROPPED, PAIRS, CULLED and REPLACED against the bench.
    ahb_acquire();
    write_frame(9, 5);
    wanted_width  = 9;
    wanted_height = 5;
    send_ctrl(1'b0);
    wanted_cull = 1'b0;
    ahb_release();
    ready_mode    = READY_RANDOM;
    compare_pairs = 1'b0;
    start_case();
    repeat ($urandom_range(20, 200)) @(negedge clk_core);
    core_reset_in_traffic(0, 1'b0);
    drive_case();
    wait_quiet();
    expect_computed_counts(pairs_received);
    expected_mask[CULLED]    = 1'b1;
    expected_mask[REPLACED]  = 1'b1;
    expected_mask[CLEARS]    = 1'b1;
    expected_count[CLEARS]   = 1;
    check_counters(1'b0, "9 x 5 frame with culling off after a core reset");
    compare_pairs = 1'b1;
    if (pairs_received == 0)
      fail("no pair inside the 9 x 5 frame after a core reset");

    ahb_acquire();
    write_frame(MAX_WIDTH, MAX_HEIGHT);
    wanted_width  = MAX_WIDTH;
    wanted_height = MAX_HEIGHT;
    send_ctrl(1'b1);
    wanted_cull = 1'b1;
    send_clear();
    ahb_release();
  endtask

  // ------------------------------------------------------------
  // Fabric reset alone
  // ------------------------------------------------------------
  task automatic fabric_reset_series(input int triangles);
    int count;
    int scenario;
    int delay;

    count = 6;
    for (int i = 0; i < count; i++) begin
      while (accepted_count < (i + 1) * triangles / (count + 1) && driver_busy)
        @(negedge clk_core);
      scenario = (i + int'(seed)) % 3;
      ahb_acquire();
      case (scenario)
        1: reg_write(ADDR_CTRL, {31'd0, cull_enable});
        2: reg_write(ADDR_SNAPSHOT, 32'd1);
        default: ;
      endcase
      delay = $urandom_range(0, 12);
      repeat (delay) @(negedge clk_fabric);
      $display("fabric reset %0d (%s) %0d cycles after the write, at core cycle %0d", i,
               scenario == 1 ? "control transfer" : scenario == 2 ? "snapshot" : "idle bus", delay, core_cycle);
      pulse_fabric_reset();
      restore_registers(1'b1, i % 2 == 1);
      reg_expect(ADDR_STATUS, 32'd0, "STATUS after a fabric reset");
      ahb_release();
    end
  endtask

  task automatic test_reset_fabric();
    ready_mode  = READY_RANDOM;
    gap_percent = 5;
    gap_max     = 3;
    load_expected();
    fork
      drive_case();
      fabric_reset_series(count_commands("T", 0, command_kind.size()));
    join
    wait_pairs_done("reset_fabric");
    check_case_counters(1'b0, clears_since_reset, "reset_fabric");
  endtask

  // ------------------------------------------------------------
  // Resets in every cycle of a crossing
  // ------------------------------------------------------------
  task automatic measure_span(output int span);
    longint start;
    ahb_acquire();
    reg_write(ADDR_CTRL, {31'd0, cull_enable});
    start = ahb_done_cycle;
    wait_status_clear(STATUS_PENDING, "STATUS.pending");
    span = int'(ahb_done_cycle - start);
    reg_write(ADDR_SNAPSHOT, 32'd1);
    start = ahb_done_cycle;
    wait_status_clear(STATUS_BUSY, "STATUS.snapshot_busy");
    if (ahb_done_cycle - start > span)
      span = int'(ahb_done_cycle - start);
    ahb_release();
  endtask

  // The case runs from a clear and is checked against its pairs and its counters' increase
  task automatic checked_traffic(input string what);
    ahb_acquire();
    wait_status_clear(STATUS_PENDING, "STATUS.pending");
    send_clear();
    ahb_release();
    load_expected();
    read_base_counts();
    reset_accounting();
    drive_case();
    wait_pairs_done(what);
    check_case_counters(1'b1, 0, what);
  endtask

  task automatic test_reset_both();
    int    span;
    int    kind;
    int    transfer;
    int    offset;
    string kind_name [4];
    string transfer_name [3];

    kind_name     = '{"core", "fabric", "both", "core then fabric"};
    transfer_name = '{"control", "clear", "snapshot"};
    if (first_triangle_index() != 0)
      fail("reset case must start with its triangles");
    ahb_acquire();
    write_frame(30, 17);
    wanted_width  = 30;
    wanted_height = 17;
    ahb_release();
    ready_mode  = READY_RANDOM;
    gap_percent = 10;
    gap_max     = 3;
    measure_span(span);
    $display("control and snapshot crossings take up to %0d clk_core cycles", span);

    for (int it = 0; it < iterations && !finishing; it++) begin
      // The core captures the word a few cycles after the write, so half of the offsets fall there
      kind     = it % 4;
      transfer = (it / 4 + it) % 3;
      offset   = $urandom_range(0, 1) == 0 ? $urandom_range(0, 3) : $urandom_range(0, span + 4);

      // Traffic in a 9 x 5 frame with culling off is checked against the frame and the bench's own counts, so a
      // control word that a reset tore or replaced shows in its pairs, TILES, CULLED or REPLACED
      ahb_acquire();
      write_frame(9, 5);
      wanted_width  = 9;
      wanted_height = 5;
      send_ctrl(1'b0);
      wanted_cull = 1'b0;
      send_clear();
      ahb_release();
      tighten_bound();
      compare_pairs = 1'b0;
      read_base_counts();
      reset_accounting();

      // every other round of core resets meets full backpressure, with all FIFOs full
      ready_mode = kind != 1 && (it / 12) % 2 == 1 ? READY_LOW : READY_RANDOM;
      start_case();
      repeat ($urandom_range(0, 300)) @(negedge clk_core);

      ahb_acquire();
      case (transfer)
        0: reg_write(ADDR_CTRL, {31'd0, cull_enable});
        1: reg_write(ADDR_CLEAR, 32'd1);
        default: reg_write(ADDR_SNAPSHOT, 32'd1);
      endcase
      while (core_cycle < ahb_done_cycle + offset)
        @(negedge clk_core);
      $display("iteration %0d: %s reset %0d cycles into a %s transfer, %0d triangles in", it, kind_name[kind],
               offset, transfer_name[transfer], accepted_count);
      if (kind == 1) begin
        pulse_fabric_reset();
        restore_registers(1'b0);
        ahb_release();

        // the core kept binning with the word it holds
        wait_quiet();
        expect_computed_counts(pairs_received);
        expected_mask[CULLED]   = 1'b1;
        expected_mask[REPLACED] = 1'b1;
        check_counters(1'b1, "traffic across a fabric reset");
      end else begin
        driver_stop = 1'b1;
        while (driver_busy)
          @(negedge clk_core);
        driver_stop = 1'b0;
        tri_valid = 1'b0;
        if (kind == 2) begin
          pulse_both_resets();
          restore_registers(1'b1);
        end else
          pulse_core_reset();

        // a fabric reset while the register file sends its word after the core reset
        if (kind == 3) begin
          repeat ($urandom_range(0, span)) @(negedge clk_core);
          pulse_fabric_reset();
          restore_registers(1'b1);
        end
        ahb_release();
        ready_mode = READY_RANDOM;
        wait_tri_ready("after a core reset");
        ahb_acquire();
        wait_status_clear(STATUS_PENDING, "STATUS.pending after a core reset");
        take_snapshot();
        if (kind >= 2)
          send_clear();
        ahb_release();
        for (int i = 0; i < COUNTER_COUNT; i++) begin
          if (i != CLEARS && counter_value[i] != 0)
            fail($sformatf("%s is %0d after a core reset", counter_name(i), counter_value[i]));
        end
        if (counter_value[CLEARS] < 1 || counter_value[CLEARS] > 2)
          fail($sformatf("CLEARS is %0d after a core reset", counter_value[CLEARS]));
      end

      // the frame as the core holds it after the reset, with no clear from the bench after a core reset alone
      read_base_counts();
      reset_accounting();
      drive_case();
      wait_quiet();
      expect_computed_counts(pairs_received);
      expected_mask[CULLED]   = 1'b1;
      expected_mask[REPLACED] = 1'b1;
      check_counters(1'b1, $sformatf("iteration %0d in the 9 x 5 frame", it));
      compare_pairs = 1'b1;

      ahb_acquire();
      write_frame(30, 17);
      wanted_width  = 30;
      wanted_height = 17;
      send_ctrl(1'b1);
      wanted_cull = 1'b1;
      ahb_release();
      checked_traffic($sformatf("iteration %0d", it));
    end
  endtask

  // ------------------------------------------------------------
  // Clock ratios
  // ------------------------------------------------------------
  // The rounds of reset_both with clk_core as fast as clk_fabric and then slower, each part from both resets.
  // The 4.1 ns part comes last, so that its errors cannot end the run before the other parts.
  localparam real RATIO_PERIODS [3] = '{2.5, 25.0, 4.1};

  task automatic test_ratio();
    real periods [$];
    real single;
    int  errors_before;

    if ($value$plusargs("ratio_period_ns=%f", single))
      periods.push_back(single);
    else begin
      foreach (RATIO_PERIODS[i])
        periods.push_back(RATIO_PERIODS[i]);
    end
    foreach (periods[i]) begin
      if (finishing)
        break;
      errors_before = error_count + port_errors + probe_errors;
      restart(periods[i]);
      test_reset_both();
      $display("ratio: clk_core %0.3f ns, clk_fabric %0.3f ns, %0d rounds, %0d errors", periods[i], FABRIC_PERIOD,
               iterations, error_count + port_errors + probe_errors - errors_before);
    end
  endtask

  // ------------------------------------------------------------
  // Register access rules
  // ------------------------------------------------------------
  task automatic check_saturation(input int width, input int height);
    reg_write(ADDR_FRAME, {10'd0, 6'(height), 10'd0, 6'(width)});
    reg_expect(ADDR_FRAME, frame_word(saturate(width, MAX_WIDTH), saturate(height, MAX_HEIGHT)),
               $sformatf("FRAME written %0dx%0d", width, height));
  endtask

  task automatic bad_accesses(input int count);
    logic [11:0] address;
    logic [2:0]  size;
    bit          write;

    for (int i = 0; i < count; i++) begin
      address = 12'(4 * $urandom_range(0, 15));
      write   = 1'($urandom_range(0, 1));
      if ($urandom_range(0, 1) == 1) begin
        size    = HSIZE_WORD;
        address = address | 12'($urandom_range(1, 3));
      end else begin
        size = 3'($urandom_range(0, 6));
        if (size >= HSIZE_WORD)
          size = size + 3'd1;
      end
      if (address[11:2] == ADDR_CTRL[11:2])
        expect_error(write, address, size, {31'd0, !cull_enable}, "non-word CTRL access");
      else if (address[11:2] == ADDR_CLEAR[11:2])
        expect_error(write, address, size, 32'hFFFF_FFFF, "non-word CLEAR access");
      else
        expect_error(write, address, size, $urandom(), "non-word access");
    end
  endtask

  task automatic unlisted_accesses(input int count);
    logic [11:0] address;
    for (int i = 0; i < count; i++) begin
      do
        address = 12'(4 * $urandom_range(0, 1023));
      while (address <= ADDR_SNAPSHOT || (address >= ADDR_COUNTERS && address <= 12'h03C));
      reg_write(address, $urandom());
      reg_expect(address, 32'd0, "unlisted address");
    end
  endtask

  task automatic test_ahb_errors();
    logic [31:0]  value;
    bit           error;
    int           waits;
    ahb_request_t request;

    ready_mode  = READY_RANDOM;
    gap_percent = 20;
    gap_max     = 8;
    ahb_acquire();

    // reads and reset values
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL");
    reg_expect(ADDR_FRAME, FRAME_RESET, "FRAME");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS");
    unlisted_accesses(12);

    // FRAME saturates
    check_saturation(0, 0);
    check_saturation(61, 35);
    check_saturation(63, 63);
    check_saturation(1, 1);
    check_saturation(60, 34);
    check_saturation(17, 9);
    reg_write(ADDR_FRAME, 32'hFFFF_FFFF);
    reg_expect(ADDR_FRAME, FRAME_RESET, "FRAME written all ones");
    write_frame(MAX_WIDTH, MAX_HEIGHT);

    // non-word and unaligned accesses answer ERROR and change nothing
    bad_accesses(40);
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL after non-word writes");
    reg_expect(ADDR_FRAME, FRAME_RESET, "FRAME after non-word writes");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after non-word writes");

    // pending from the write until the word has taken effect
    reg_write(ADDR_CTRL, 32'd1);
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_PENDING] !== 1'b1)
      fail("STATUS.pending low right after a CTRL write");
    wait_status_clear(STATUS_PENDING, "STATUS.pending");
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(ADDR_CTRL, 32'd1);
    wait_status_clear(STATUS_PENDING, "STATUS.pending after two CTRL writes");
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after two writes");

    // writes of 0 to CLEAR and SNAPSHOT start nothing
    reg_write(ADDR_CLEAR, 32'd0);
    reg_write(ADDR_SNAPSHOT, 32'd0);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after writes of 0 to CLEAR and SNAPSHOT");

    // snapshot in flight
    reg_write(ADDR_SNAPSHOT, 32'd1);
    expect_error(1'b0, ADDR_COUNTERS, HSIZE_WORD, '0, "counter read while a snapshot is in flight");
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b1)
      fail("STATUS.snapshot_busy low right after a SNAPSHOT write");
    reg_write(ADDR_SNAPSHOT, 32'd1);
    wait_status_clear(STATUS_BUSY, "STATUS.snapshot_busy");
    for (int i = 0; i < COUNTER_COUNT; i++)
      reg_read(12'(ADDR_COUNTERS + 4 * i), counter_value[i]);

    // back-to-back transfers, with a second slave holding HREADY low before ours
    ahb_requests.delete();
    ahb_requests.push_back(ahb_word(1'b1, ADDR_FRAME, frame_word(23, 11)));
    ahb_requests.push_back(ahb_word(1'b0, ADDR_FRAME, '0));
    request = ahb_word(1'b1, ADDR_FRAME, frame_word(5, 5));
    request.select        = 1'b0;
    request.foreign       = 1'b1;
    request.foreign_waits = 4'd3;
    ahb_requests.push_back(request);
    ahb_requests.push_back(ahb_word(1'b1, ADDR_FRAME, frame_word(31, 7)));
    request = ahb_word(1'b1, ADDR_CTRL, 32'd0);
    request.trans = HTRANS_IDLE;
    ahb_requests.push_back(request);
    ahb_requests.push_back(ahb_word(1'b0, ADDR_FRAME, '0));
    request = ahb_word(1'b0, ADDR_FRAME, '0);
    request.size = 3'b000;
    ahb_requests.push_back(request);
    ahb_requests.push_back(ahb_word(1'b0, ADDR_CTRL, '0));
    ahb_batch();
    if (ahb_results.size() == 8) begin
      if (ahb_results[1].rdata !== frame_word(23, 11) || ahb_results[1].error)
        fail($sformatf("FRAME read back to back after its write gives 0x%08h", ahb_results[1].rdata));
      if (ahb_results[5].rdata !== frame_word(31, 7) || ahb_results[5].error)
        fail($sformatf("FRAME after a write behind another slave's wait states gives 0x%08h",
                       ahb_results[5].rdata));
      if (!ahb_results[6].error)
        fail("byte read between word accesses answered OKAY");
      if (ahb_results[7].rdata !== 32'd1 || ahb_results[7].error)
        fail("CTRL changed by an IDLE transfer");
    end
    write_frame(MAX_WIDTH, MAX_HEIGHT);
    ahb_release();

    // a case with harmless accesses in between
    load_expected();
    fork
      drive_case();
      begin
        while (driver_busy || expected_left() > 0) begin
          ahb_acquire();
          case ($urandom_range(0, 6))
            0: bad_accesses(2);
            1: unlisted_accesses(1);
            2: reg_expect(ADDR_CTRL, {31'd0, cull_enable}, "CTRL during traffic");
            3: reg_expect(ADDR_FRAME, frame_word(frame_width, frame_height), "FRAME during traffic");
            4: begin
              take_snapshot();
              if (counter_value[TRIANGLES] > accepted_count)
                fail($sformatf("TRIANGLES reads %0d with %0d accepted", counter_value[TRIANGLES], accepted_count));
            end
            5: begin
              reg_write(ADDR_CLEAR, 32'd0);
              reg_write(ADDR_SNAPSHOT, 32'd0);
            end
            default: begin
              reg_read(ADDR_STATUS, value);
              if (value[STATUS_PENDING] || value[STATUS_BUSY] || value[STATUS_IN_RESET])
                fail($sformatf("STATUS reads 0x%08h while idle", value));
            end
          endcase
          ahb_release();
          repeat ($urandom_range(1, 20)) @(negedge clk_fabric);
        end
      end
    join
    wait_pairs_done("ahb_errors");
    check_case_counters(1'b0, clears_since_reset, "ahb_errors");

    // counters while the core is in reset, and the last snapshot kept through it
    ahb_acquire();
    take_snapshot();
    ahb_release();
    for (int i = 0; i < COUNTER_COUNT; i++)
      base_count[i] = counter_value[i];
    fork
      begin
        #(core_period * random_fraction());
        rst_core_n = 1'b0;
        #(200.0 * core_period);
        rst_core_n = 1'b1;
        core_released();
      end
      begin
        ahb_acquire();
        value = '0;
        for (int i = 0; i < 20 && !value[STATUS_IN_RESET]; i++)
          reg_read(ADDR_STATUS, value);
        if (!value[STATUS_IN_RESET])
          fail("STATUS.core_in_reset never rose during a core reset");
        for (int i = 0; i < COUNTER_COUNT; i++)
          expect_error(1'b0, 12'(ADDR_COUNTERS + 4 * i), HSIZE_WORD, '0, "counter read during a core reset");
        expect_error(1'b1, ADDR_SNAPSHOT, HSIZE_WORD, 32'd1, "SNAPSHOT write during a core reset");
        expect_error(1'b0, ADDR_SNAPSHOT, HSIZE_WORD, '0, "SNAPSHOT read during a core reset");
        reg_expect(ADDR_FRAME, frame_word(frame_width, frame_height), "FRAME during a core reset");
        reg_write(ADDR_CTRL, {31'd0, cull_enable});
        reg_read(ADDR_STATUS, value);
        if (value[STATUS_IN_RESET] !== 1'b1)
          fail("core reset too short for its accesses");
        ahb_release();
      end
    join
    wait_tri_ready("after a core reset");
    ahb_acquire();
    wait_status_clear(STATUS_IN_RESET, "STATUS.core_in_reset");
    wait_status_clear(STATUS_PENDING, "STATUS.pending after a core reset");
    for (int i = 0; i < COUNTER_COUNT; i++)
      reg_expect(12'(ADDR_COUNTERS + 4 * i), base_count[i], "counter before a new snapshot after a core reset");
    take_snapshot();
    ahb_release();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (counter_value[i] != (i == CLEARS ? 1 : 0))
        fail($sformatf("%s is %0d after a core reset with a CTRL write during it", counter_name(i),
                       counter_value[i]));
    end
  endtask

  // ------------------------------------------------------------
  // Main
  // ------------------------------------------------------------
  // Set once the last test's traffic is over; the probe bench compares its totals then
  bit traffic_done = 1'b0;

  function automatic string default_case(input string name);
    case (name)
      "reset_core", "reset_both", "ratio": return "reset_after";
      "reset_fabric":                      return "workload";
      "ahb_errors":                        return "clear_mid";
      "queue_clear":                       return "queue_full";
      default:                             return name;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":      test_workload();
      "peak":          test_peak();
      "same_tile":     test_same_tile();
      "clear_mid":     test_plain("clear_mid", READY_RANDOM, 10);
      "cull_off":      test_plain("cull_off", READY_ALWAYS, 0);
      "frame":         test_plain("frame", READY_RANDOM, 10);
      "edge_cases":    test_plain("edge_cases", READY_RANDOM, 30);
      "backpressure":  test_backpressure();
      "queue_clear":   test_queue_clear();
      "large_edges":   test_plain("large_edges", READY_RANDOM, 10);
      "steep_slopes":  test_plain("steep_slopes", READY_RANDOM, 10);
      "depth_offsets": test_plain("depth_offsets", READY_RANDOM, 10);
      "record_stall":  test_plain("record_stall", READY_ALWAYS, 0);
      "reset_core":    test_reset_core();
      "reset_fabric":  test_reset_fabric();
      "reset_both":    test_reset_both();
      "ratio":         test_ratio();
      "ahb_errors":    test_ahb_errors();
      default:         fail({"unknown test ", name});
    endcase
  endtask

  // A run may name several tests, separated by commas, each started from both resets
  initial begin
    string tests [$];
    int    start;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("iterations=%d", iterations))
      iterations = test_name == "ratio" ? 12 : 36;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d clk_core %0.3f ns", test_name, seed, core_period);

    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    fork
      drive_bin_ready();
    join_none
    for (int i = 0; i < tests.size() && !finishing; i++) begin
      load_case(case_name == "" ? default_case(tests[i]) : case_name);
      if (i == 0)
        power_on();
      else
        restart(core_period);
      run_test(tests[i]);
    end

    // nothing extra may follow
    ready_mode   = READY_ALWAYS;
    traffic_done = 1'b1;
    repeat (200) @(negedge clk_core);
    if (expected_left() != 0)
      fail($sformatf("%0d pairs never arrived", expected_left()));
    finish_run();
  end

endmodule
