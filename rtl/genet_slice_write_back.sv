// ============================================================
// genet_slice_write_back.sv  Bank ports, write-back and stall
// ============================================================

module genet_slice_write_back (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Tiles in EV, RD and TS
  input  logic         ev_valid,
  input  logic         ev_first,
  input  logic         ev_bank,
  input  logic [7:0]   ev_address,
  input  logic         rd_valid,
  input  logic         ts_valid,

  // Tile in WB
  input  logic         wb_valid,
  input  logic         wb_replace,
  input  logic         wb_upper_pair,
  input  logic [8:0]   wb_key,
  input  logic [319:0] wb_set,
  input  logic [5:0]   wb_ranks,

  // Clear
  input  logic         clear_active,
  input  logic [7:0]   clear_address,

  // Bank ports
  output logic [1:0]   depth_a_enable,
  output logic [1:0]   depth_a_write,
  output logic [1:0]   depth_c_enable,
  output logic [1:0]   depth_c_write,
  output logic [1:0]   score_enable,
  output logic [1:0]   score_write,
  output logic [15:0]  bank_address,
  output logic [319:0] write_data,
  output logic         stall,

  // Retired set
  output logic [319:0] retired_set,
  output logic [5:0]   retired_ranks,

  output logic         evt_stall
);

  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic       bank_conflict;
  logic       rd_first;
  logic       second_hold;
  logic       retired_clk;

  // ------------------------------------------------------------
  // Stall
  // ------------------------------------------------------------
  // A write to the bank EV reads goes first, and EV waits one cycle
  assign bank_conflict = ev_valid & wb_replace & (wb_key[8] == ev_bank);

  // A stall against the tile two ahead in EV's record (neither EV's nor RD's
  // tile starts a record, TS empty) holds EV a second cycle. One bubble would
  // make the next tile stall against RD's tile, and so on to the record's end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_first    <= 1'b0;
      second_hold <= 1'b0;
    end else begin
      rd_first    <= ev_valid & ~stall & ev_first;
      second_hold <= bank_conflict & ~ev_first & rd_valid & ~rd_first & ~ts_valid;
    end
  end

  assign stall = bank_conflict | second_hold;

  // ------------------------------------------------------------
  // Bank ports
  // ------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = wb_replace & (wb_key[8] == b[0]);
      bank_read[b]  = ev_valid & ~second_hold & (ev_bank == b[0]) & ~bank_write[b];

      depth_a_write[b]  = clear_active | (bank_write[b] & ~wb_upper_pair);
      depth_c_write[b]  = clear_active | (bank_write[b] & wb_upper_pair);
      score_write[b]    = clear_active | bank_write[b];
      depth_a_enable[b] = depth_a_write[b] | bank_read[b];
      depth_c_enable[b] = depth_c_write[b] | bank_read[b];
      score_enable[b]   = score_write[b] | bank_read[b];

      if (clear_active)
        bank_address[8*b +: 8] = clear_address;
      else if (bank_write[b])
        bank_address[8*b +: 8] = wb_key[7:0];
      else
        bank_address[8*b +: 8] = ev_address;
    end
  end

  // A clear writes empty slots everywhere
  assign write_data = wb_set | {320{clear_active}};

  // ------------------------------------------------------------
  // Retired set
  // ------------------------------------------------------------
  genet_clock_gate u_retired_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (wb_valid),
    .scan_en   (scan_en),
    .gated_clk (retired_clk)
  );

  always_ff @(posedge retired_clk) begin
    retired_set   <= wb_set;
    retired_ranks <= wb_ranks;
  end

  // ------------------------------------------------------------
  // Stall event
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      evt_stall <= 1'b0;
    else
      evt_stall <= stall;
  end

endmodule
