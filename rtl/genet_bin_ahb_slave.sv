// ============================================================
// genet_bin_ahb_slave.sv  AHB-Lite slave for the register file
// ============================================================

module genet_bin_ahb_slave (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        regs_rst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [11:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Register access
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_index,
  output logic [9:0]  check_index,
  output logic [31:0] write_data,
  input  logic        access_error,
  input  logic [31:0] read_data
);

  // ------------------------------------------------------------
  // Data phase state, {hresp, hreadyout}
  // ------------------------------------------------------------
  localparam logic [1:0] STATE_IDLE       = 2'b01;
  localparam logic [1:0] STATE_WAIT       = 2'b00;
  localparam logic [1:0] STATE_ERROR      = 2'b10;
  localparam logic [1:0] STATE_ERROR_LAST = 2'b11;

  logic [1:0] state;
  logic       start;
  logic       bad_size;
  logic       bad_access;
  logic       read_clk;

  assign start    = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign bad_size = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

  // A refused access answers ERROR at once, any other access takes one wait state
  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      state        <= STATE_IDLE;
      access_write <= 1'b0;
      access_index <= '0;
      bad_access   <= 1'b0;
    end else begin
      case (state)
        STATE_WAIT: begin
          if (regs_rst_n) begin
            state <= (bad_access | access_error) ? STATE_ERROR : STATE_IDLE;
          end
        end
        STATE_ERROR: begin
          state <= STATE_ERROR_LAST;
        end
        default: begin
          if (!start) begin
            state <= STATE_IDLE;
          end else if (regs_rst_n & (bad_size | access_error)) begin
            state <= STATE_ERROR;
          end else begin
            state <= STATE_WAIT;
          end
        end
      endcase

      // Address phase
      if (state[0] & start) begin
        access_write <= ahb_hwrite;
        access_index <= ahb_haddr[11:2];
        bad_access   <= bad_size;
      end
    end
  end

  assign ahb_hreadyout = state[0];
  assign ahb_hresp     = state[1];

  // ------------------------------------------------------------
  // Register file access
  // ------------------------------------------------------------
  // Errors are checked for the address phase while ready, else for the data phase
  assign check_index = state[0] ? ahb_haddr[11:2] : access_index;
  assign access      = (state == STATE_WAIT) & regs_rst_n & ~bad_access & ~access_error;
  assign write_data  = ahb_hwdata;

  genet_clock_gate u_read_gate (
    .clk       (clk_fabric),
    .rst_n     (regs_rst_n),
    .enable    (access & ~access_write),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_hrdata <= read_data;
  end

endmodule
