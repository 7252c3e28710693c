// ============================================================
// genet_slice_walker.sv  Serpentine walker over own tiles
// ============================================================

module genet_slice_walker
  import genet_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              slice_index,

  // Record queue head
  input  logic                    head_valid,
  input  logic [RECORD_WIDTH-1:0] head_data,
  output logic                    pop,

  // Pipeline state
  input  logic                    stall,
  input  logic                    rd_valid,
  input  logic                    ts_valid,
  input  logic                    wb_valid,
  input  logic [3:0]              free_count,

  // Tile issue
  output logic                    issue,
  output logic                    issue_start,
  output logic                    step_vertical,
  output logic                    step_west,

  // Tile in EV
  output logic                    ev_valid,
  output logic                    ev_first,
  output logic [5:0]              ev_x,
  output logic [5:0]              ev_y,
  output logic                    ev_bank,
  output logic [7:0]              ev_address,

  // Record register
  output logic [15:0]             record_id,
  output logic                    record_no_store,
  output logic                    record_no_cull,
  output logic                    record_cull_ok,

  // Clear
  output logic                    clear_active,
  output logic [7:0]              clear_address
);

  localparam logic [1:0] MODE_WALK  = 2'd0;
  localparam logic [1:0] MODE_DRAIN = 2'd1;
  localparam logic [1:0] MODE_CLEAR = 2'd2;

  logic       head_clear;
  logic [5:0] head_x0;
  logic [5:0] head_x1;
  logic [5:0] head_y0;
  logic [5:0] head_y1;
  logic [6:0] head_first_x;
  logic [6:0] head_first_y;
  logic [5:0] head_last_x;
  logic [5:0] head_last_y;
  logic [8:0] head_first_row;
  logic [8:0] head_first_local;
  logic       head_empty;

  logic [5:0] record_first_x;
  logic [5:0] record_last_x;
  logic [5:0] record_last_y;
  logic       record_one_column;

  logic [8:0] ev_local;
  logic       ev_west;
  logic [5:0] next_x;
  logic [5:0] next_y;
  logic [8:0] next_local;
  logic       next_west;

  logic [1:0] mode;
  logic       active;
  logic       at_row_end;
  logic       at_last_row;
  logic       next_row_end;
  logic       next_last_row;
  logic       walking;
  logic [2:0] inflight;
  logic       credit_ok;
  logic       take;
  logic       issue_step;
  logic       pipeline_empty;
  logic       record_clk;
  logic       position_clk;

  // ------------------------------------------------------------
  // Head record bounds
  // ------------------------------------------------------------
  assign head_clear = head_data[REC_KIND];
  assign head_x0    = head_data[REC_TX0 +: TILE_WIDTH];
  assign head_x1    = head_data[REC_TX1 +: TILE_WIDTH];
  assign head_y0    = head_data[REC_TY0 +: TILE_WIDTH];
  assign head_y1    = head_data[REC_TY1 +: TILE_WIDTH];

  assign head_first_x = {1'b0, head_x0} + {6'd0, head_x0[0] ^ slice_index[0]};
  assign head_first_y = {1'b0, head_y0} + {6'd0, head_y0[0] ^ slice_index[1]};
  assign head_last_x  = head_x1 - {5'd0, head_x1[0] ^ slice_index[0]};
  assign head_last_y  = head_y1 - {5'd0, head_y1[0] ^ slice_index[1]};
  assign head_empty   = (head_first_x > {1'b0, head_x1}) | (head_first_y > {1'b0, head_y1});

  // Local index 30 ly + lx, whose halves are bank and address
  assign head_first_row   = {head_first_y[4:1], 5'd0} - {3'd0, head_first_y[5:1], 1'b0};
  assign head_first_local = head_first_row + {3'd0, head_first_x[6:1]};

  // ------------------------------------------------------------
  // Walk decisions
  // ------------------------------------------------------------
  assign walking = active & ~(at_row_end & at_last_row);

  // No pair may reach a full output FIFO, counting the free count's own delay
  assign inflight  = 3'(ev_valid) + 3'(rd_valid) + 3'(ts_valid) + 3'(wb_valid);
  assign credit_ok = ({1'b0, free_count} > ({2'b0, inflight} + 5'd1));

  assign take        = (mode == MODE_WALK) & ~walking & head_valid & ~stall;
  assign pop         = take & (head_clear | head_empty | credit_ok);
  assign issue_start = take & ~head_clear & ~head_empty & credit_ok;
  assign issue_step  = walking & ~stall & credit_ok;
  assign issue       = issue_start | issue_step;

  assign step_vertical = at_row_end;
  assign step_west     = ev_west;

  assign pipeline_empty = ~(ev_valid | rd_valid | ts_valid | wb_valid);

  // ------------------------------------------------------------
  // Control
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid      <= 1'b0;
      active        <= 1'b0;
      mode          <= MODE_WALK;
      clear_address <= '0;
    end else begin
      ev_valid <= issue | (ev_valid & stall);
      if (pop)
        active <= issue_start;
      case (mode)
        MODE_WALK: begin
          if (pop & head_clear)
            mode <= MODE_DRAIN;
        end
        MODE_DRAIN: begin
          clear_address <= '0;
          if (pipeline_empty)
            mode <= MODE_CLEAR;
        end
        default: begin
          clear_address <= clear_address + 8'd1;
          if (clear_address == 8'hFF)
            mode <= MODE_WALK;
        end
      endcase
    end
  end

  assign clear_active = (mode == MODE_CLEAR);

  // ------------------------------------------------------------
  // Record register
  // ------------------------------------------------------------
  genet_clock_gate u_record_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_id         <= head_data[REC_ID +: 16];
    record_no_store   <= head_data[REC_NO_STORE];
    record_no_cull    <= head_data[REC_NO_CULL];
    record_cull_ok    <= head_data[REC_CULL_EN] & ~head_data[REC_STEEP];
    record_first_x    <= head_first_x[5:0];
    record_last_x     <= head_last_x;
    record_last_y     <= head_last_y;
    record_one_column <= (head_first_x[5:0] == head_last_x);
  end

  // ------------------------------------------------------------
  // Tile position
  // ------------------------------------------------------------
  // Row end and last row are decided one tile ahead, off the accumulator path
  always_comb begin
    next_x        = ev_x;
    next_y        = ev_y;
    next_local    = ev_local;
    next_west     = ev_west;
    next_row_end  = at_row_end;
    next_last_row = at_last_row;
    if (issue_start) begin
      next_x        = head_first_x[5:0];
      next_y        = head_first_y[5:0];
      next_local    = head_first_local;
      next_west     = 1'b0;
      next_row_end  = (head_first_x[5:0] == head_last_x);
      next_last_row = (head_first_y[5:0] == head_last_y);
    end else if (at_row_end) begin
      next_y        = ev_y + 6'd2;
      next_local    = ev_local + 9'd30;
      next_west     = ~ev_west;
      next_row_end  = record_one_column;
      next_last_row = (next_y == record_last_y);
    end else if (ev_west) begin
      next_x        = ev_x - 6'd2;
      next_local    = ev_local - 9'd1;
      next_row_end  = (next_x == record_first_x);
    end else begin
      next_x        = ev_x + 6'd2;
      next_local    = ev_local + 9'd1;
      next_row_end  = (next_x == record_last_x);
    end
  end

  genet_clock_gate u_position_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    ev_first    <= issue_start;
    ev_x        <= next_x;
    ev_y        <= next_y;
    ev_local    <= next_local;
    ev_west     <= next_west;
    at_row_end  <= next_row_end;
    at_last_row <= next_last_row;
  end

  // Bank is (lx + ly) mod 2, and lx mod 2 is the local index's low bit
  assign ev_bank    = ev_local[0] ^ ev_y[1];
  assign ev_address = ev_local[8:1];

endmodule
