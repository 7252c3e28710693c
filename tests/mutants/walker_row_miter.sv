// ============================================================
// walker_row_miter.sv  Slice against its walker row mutant
// ============================================================

module walker_row_miter (
  input          rst_n,
  input  [1:0]   slice_index,
  input          rec_valid,
  input  [364:0] rec_data,
  input          res_credit,
  input          scan_en,
  input  [1:0]   scan_in
);

  // Macro order: depth A, depth C and score of bank 0, then of bank 1
  localparam MACROS = 6;

  wire clk;
  wire first_step;

  formal_clock u_clock (
    .clk        (clk),
    .first_step (first_step)
  );

  // ------------------------------------------------------------
  // Reference and mutant
  // ------------------------------------------------------------
  wire         reference_rec_credit, mutant_rec_credit;
  wire         reference_res_valid, mutant_res_valid;
  wire [26:0]  reference_res_data, mutant_res_data;
  wire [4:0]   reference_events, mutant_events;
  wire [1:0]   reference_scan_out, mutant_scan_out;

  wire [5:0]   reference_ce, reference_we, mutant_ce, mutant_we;
  wire [47:0]  reference_address, mutant_address;
  wire [767:0] reference_write, mutant_write;
  wire [767:0] reference_read, mutant_read;

  genet_slice reference (
    .clk_core    (clk),
    .rst_n       (rst_n),
    .slice_index (slice_index),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (reference_rec_credit),
    .res_valid   (reference_res_valid),
    .res_data    (reference_res_data),
    .res_credit  (res_credit),
    .evt_tile    (reference_events[0]),
    .evt_pair    (reference_events[1]),
    .evt_culled  (reference_events[2]),
    .evt_replace (reference_events[3]),
    .evt_stall   (reference_events[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (reference_scan_out)
  );

  genet_slice_mutant mutant (
    .clk_core    (clk),
    .rst_n       (rst_n),
    .slice_index (slice_index),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (mutant_rec_credit),
    .res_valid   (mutant_res_valid),
    .res_data    (mutant_res_data),
    .res_credit  (res_credit),
    .evt_tile    (mutant_events[0]),
    .evt_pair    (mutant_events[1]),
    .evt_culled  (mutant_events[2]),
    .evt_replace (mutant_events[3]),
    .evt_stall   (mutant_events[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (mutant_scan_out)
  );

  // Macro pins, read through the memory unit's ports. The proof script
  // removes the macros and drives their read data from this miter.
  assign reference_ce      = {reference.u_memory.score_enable[1], reference.u_memory.depth_c_enable[1],
                              reference.u_memory.depth_a_enable[1], reference.u_memory.score_enable[0],
                              reference.u_memory.depth_c_enable[0], reference.u_memory.depth_a_enable[0]};
  assign reference_we      = {reference.u_memory.score_write[1], reference.u_memory.depth_c_write[1],
                              reference.u_memory.depth_a_write[1], reference.u_memory.score_write[0],
                              reference.u_memory.depth_c_write[0], reference.u_memory.depth_a_write[0]};
  assign reference_address = {{3{reference.u_memory.bank_address[15:8]}}, {3{reference.u_memory.bank_address[7:0]}}};
  assign reference_write   = {64'd0, reference.u_memory.write_data[319:256], reference.u_memory.write_data[255:0],
                              64'd0, reference.u_memory.write_data[319:256], reference.u_memory.write_data[255:0]};

  assign mutant_ce      = {mutant.u_memory.score_enable[1], mutant.u_memory.depth_c_enable[1],
                           mutant.u_memory.depth_a_enable[1], mutant.u_memory.score_enable[0],
                           mutant.u_memory.depth_c_enable[0], mutant.u_memory.depth_a_enable[0]};
  assign mutant_we      = {mutant.u_memory.score_write[1], mutant.u_memory.depth_c_write[1],
                           mutant.u_memory.depth_a_write[1], mutant.u_memory.score_write[0],
                           mutant.u_memory.depth_c_write[0], mutant.u_memory.depth_a_write[0]};
  assign mutant_address = {{3{mutant.u_memory.bank_address[15:8]}}, {3{mutant.u_memory.bank_address[7:0]}}};
  assign mutant_write   = {64'd0, mutant.u_memory.write_data[319:256], mutant.u_memory.write_data[255:0],
                           64'd0, mutant.u_memory.write_data[319:256], mutant.u_memory.write_data[255:0]};

  // Walker state
  wire [1:0] mode          = reference.u_walker.mode;
  wire       clear_active  = reference.u_walker.clear_active;
  wire [7:0] clear_address = reference.u_walker.clear_address;
  wire       pop           = reference.u_walker.pop;
  wire       head_clear    = reference.u_walker.head_clear;

  // ------------------------------------------------------------
  // Reset, clears and the first record
  // ------------------------------------------------------------
  // "cleared" is high once a clear has written all 256 addresses in
  // order with no reset, and falls at a reset or when the next clear
  // starts. The memory proof takes the same definition.
  reg       started       = 1'b0;
  reg       popped        = 1'b0;
  reg       cleared       = 1'b0;
  reg       last_clear    = 1'b0;
  reg [7:0] last_address  = 8'd0;

  always @(posedge clk) begin
    started      <= 1'b1;
    last_clear   <= clear_active;
    last_address <= clear_address;
    if (!rst_n)
      popped <= 1'b0;
    else if (pop)
      popped <= 1'b1;
    if (!rst_n)
      cleared <= 1'b0;
    else if (clear_active)
      cleared <= (clear_address == 8'hFF);
  end

  // The first edge resets, and the specification clears the occluders
  // before the first record after every reset
  always @* begin
    if (!started)
      assume (!rst_n);
    if (rst_n && pop && !popped)
      assume (head_clear);
  end

  // ------------------------------------------------------------
  // Macro read data
  // ------------------------------------------------------------
  // Each copy's read data is free until the macro's first read after
  // reset has acted. From then on both copies see the same free value,
  // which the memory proof justifies for reads made while cleared.
  reg [MACROS-1:0] read_seen = {MACROS{1'b0}};

  genvar k;
  generate
    for (k = 0; k < MACROS; k = k + 1) begin : g_macro
      wire [127:0] reference_free, mutant_free;

      formal_word u_reference_free (
        .value (reference_free)
      );

      formal_word u_mutant_free (
        .value (mutant_free)
      );

      always @(posedge clk)
        if (started & reference_ce[k] & ~reference_we[k])
          read_seen[k] <= 1'b1;

      assign reference_read[128*k +: 128] = reference_free;
      assign mutant_read[128*k +: 128]    = read_seen[k] ? reference_free : mutant_free;

      // Access stream under the address map a -> a + 1, clears unmapped
      localparam [127:0] EMPTY = (k == 2 || k == 5) ? {64'd0, {64{1'b1}}} : {128{1'b1}};

      wire [7:0] reference_at = reference_address[8*k +: 8];
      wire [7:0] mutant_at    = mutant_address[8*k +: 8];

      always @* begin
        if (started) begin
          assert (mutant_ce[k] == reference_ce[k]);
          assert (mutant_we[k] == reference_we[k]);
          if (reference_ce[k] & reference_we[k])
            assert (mutant_write[128*k +: 128] == reference_write[128*k +: 128]);
          if (clear_active) begin
            assert (reference_ce[k] & reference_we[k]);
            assert (reference_at == clear_address && mutant_at == clear_address);
            assert (reference_write[128*k +: 128] == EMPTY);
          end
          if (~clear_active & reference_ce[k])
            assert (mutant_at == reference_at + 8'd1);
          if (reference_ce[k] & ~reference_we[k])
            assert (cleared);
        end
      end
    end
  endgenerate

  // A clear runs through its addresses one a cycle from 0
  always @* begin
    if (started && clear_active && clear_address != 8'd0)
      assert (last_clear && clear_address == last_address + 8'd1);
  end

  // ------------------------------------------------------------
  // State of the two copies
  // ------------------------------------------------------------
  // The mutant powers up in the reference's state with its local index two
  // steps on and the address of each tile key one word on. These relations
  // then hold in every cycle and make the proof inductive.
  `define KEY_PAIR(stage, key) \
    (mutant.stage.key[8] == reference.stage.key[8] && mutant.stage.key[7:0] == reference.stage.key[7:0] + 8'd1)

  wire shifted = mutant.u_walker.ev_local == reference.u_walker.ev_local + 9'd2 &&
                 `KEY_PAIR(u_evaluator, rd_key) && `KEY_PAIR(u_read_stage, ts_key) && `KEY_PAIR(u_occluder_test, wb_key);

  always @* begin
    if (first_step) begin
      assume (shifted);
      `define STATE_PAIR(name) assume (mutant.name == reference.name);
      `include "state_pairs.svh"
      `undef STATE_PAIR
    end
  end

  always @* begin
    if (started) begin
      assert (shifted);
      `define STATE_PAIR(name) assert (mutant.name == reference.name);
      `include "state_pairs.svh"
      `undef STATE_PAIR
    end
  end

  // Registers loaded from read data, while their stage holds a tile
  `define LOADED_PAIR(name) (mutant.name == reference.name)

  always @* begin
    if (started) begin
      if (reference.u_read_stage.ts_valid)
        assert (`LOADED_PAIR(u_read_stage.ts_set) && `LOADED_PAIR(u_read_stage.ts_ranks));
      if (reference.u_occluder_test.wb_valid)
        assert (`LOADED_PAIR(u_occluder_test.wb_set) && `LOADED_PAIR(u_occluder_test.wb_ranks) &&
                `LOADED_PAIR(u_occluder_test.wb_upper_pair));
      if (reference.u_read_stage.ts_valid & reference.u_read_stage.ts_from_retired)
        assert (`LOADED_PAIR(u_write_back.retired_set) && `LOADED_PAIR(u_write_back.retired_ranks));
    end
  end

  // Walker control after reset, and an idle pipeline until a clear ends
  always @* begin
    if (started) begin
      assert (mode != 2'd3);
      if (mode != 2'd2)
        assert (clear_address == 8'd0);
      if (mode != 2'd0)
        assert (!reference.u_walker.active);
      if (mode == 2'd2)
        assert (!reference.u_walker.ev_valid && !reference.u_evaluator.rd_valid &&
                !reference.u_read_stage.ts_valid && !reference.u_occluder_test.wb_valid);
      if (~cleared) begin
        assert (!reference.u_walker.active && !reference.u_walker.ev_valid);
        assert (!reference.u_evaluator.rd_valid && !reference.u_read_stage.ts_valid && !reference.u_occluder_test.wb_valid);
        if (mode == 2'd0)
          assert (!popped);
      end
    end
  end

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------
  always @* begin
    if (started) begin
      assert (mutant_rec_credit == reference_rec_credit);
      assert (mutant_res_valid == reference_res_valid);
      assert (mutant_res_data == reference_res_data);
      assert (mutant_events == reference_events);
      assert (mutant_scan_out == reference_scan_out);
    end
  end

endmodule
