// ============================================================
// genet_setup_queue.sv  Input queue of triangles and clear entries
// ============================================================

module genet_setup_queue
  import genet_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 tri_valid,
  input  logic [TRI_WIDTH-1:0] tri_data,
  output logic                 tri_ready,

  input  logic                 cfg_run,
  input  logic                 cfg_cull_enable,
  input  logic                 cfg_clear,
  input  logic [5:0]           cfg_frame_width,
  input  logic [5:0]           cfg_frame_height,

  input  logic                 early_read,
  input  logic                 late_read,
  output logic                 entry_available,
  output logic [191:0]         entry,

  output logic                 evt_triangle,
  output logic                 evt_clear
);

  localparam int ENTRY_CULL  = 186;
  localparam int ENTRY_CLEAR = 187;

  logic [6:0]   write_pointer;
  logic [6:0]   early_pointer;
  logic [5:0]   late_pointer;
  logic [6:0]   fill;
  logic         room_triangle;
  logic         room_clear;
  logic         accept;
  logic         push;
  logic         clear_pending;
  logic         clear_write;
  logic         clear_write_next;
  logic [5:0]   clear_width;
  logic [5:0]   clear_height;
  logic [191:0] write_data;
  logic [5:0]   read_address;

  // ------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------
  assign accept = tri_valid & tri_ready;
  assign push   = accept | clear_write;

  // Room after this cycle's push and late read, selected last as push arrives late.
  // One entry stays free for a clear, so a clear entry never waits for a full queue of triangles.
  always_comb begin
    case ({push, late_read})
      2'b10:   begin room_triangle = fill < 7'd62; room_clear = fill < 7'd63; end
      2'b01:   begin room_triangle = fill < 7'd64; room_clear = 1'b1;         end
      default: begin room_triangle = fill < 7'd63; room_clear = fill < 7'd64; end
    endcase
  end

  assign clear_write_next = (clear_pending | cfg_clear) & room_clear;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fill          <= '0;
      early_pointer <= '0;
      late_pointer  <= '0;
      tri_ready     <= 1'b0;
      clear_pending <= 1'b0;
      clear_write   <= 1'b0;
      evt_triangle  <= 1'b0;
    end else begin
      // Counts step by selection, as push arrives late in the cycle
      if (push)
        write_pointer <= write_pointer + 7'd1;
      if (late_read)
        late_pointer  <= late_pointer + 6'd1;
      if (early_read)
        early_pointer <= early_pointer + 7'd1;
      if (push & ~late_read)
        fill <= fill + 7'd1;
      else if (~push & late_read)
        fill <= fill - 7'd1;
      tri_ready     <= cfg_run & room_triangle & ~clear_write_next;
      clear_pending <= (clear_pending | cfg_clear) & ~clear_write_next;
      clear_write   <= clear_write_next;
      evt_triangle  <= accept;
    end
  end

  // Frame size of the clear
  always_ff @(posedge clk_core) begin
    if (cfg_clear) begin
      clear_width  <= cfg_frame_width;
      clear_height <= cfg_frame_height;
    end
  end

  assign evt_clear = clear_write;

  // Entry word
  always_comb begin
    write_data                   = '0;
    write_data[TRI_WIDTH-1:0]    = tri_data;
    write_data[ENTRY_CULL]       = cfg_cull_enable;
    // A clear entry holds zeros apart from its frame size
    if (clear_write) begin
      write_data[TRI_WIDTH-1:0]  = '0;
      write_data[13:0]           = {clear_height, 2'b00, clear_width};
      write_data[ENTRY_CULL]     = 1'b0;
      write_data[ENTRY_CLEAR]    = 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------
  assign entry_available = write_pointer != early_pointer;
  assign read_address    = early_read ? early_pointer[5:0] : late_pointer;

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    genet_regfile_64x64 u_regfile (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read_enable   (early_read | late_read),
      .read_address  (read_address),
      .read_data     (entry[64*bank +: 64]),
      .write_enable  (push),
      .write_address (write_pointer[5:0]),
      .write_data    (write_data[64*bank +: 64])
    );
  end

endmodule
