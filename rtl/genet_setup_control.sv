// ============================================================
// genet_setup_control.sv  Setup pipeline advance and queue reads
// ============================================================

module genet_setup_control (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic        rec_ready,
  input  logic        entry_available,
  output logic        advance,
  output logic        early_read,
  output logic        late_read,
  output logic [23:1] in_flight
);

  // The whole pipeline holds while the output register keeps a record that is not taken
  assign advance = ~rec_valid | rec_ready;

  // Entries are read twice, 19 cycles apart, on the one read port
  assign early_read = advance & entry_available & ~in_flight[1] & ~in_flight[19];
  assign late_read  = advance & in_flight[19];

  // Bit i marks the entry read early i cycles ago
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      in_flight <= '0;
    else if (advance)
      in_flight <= {in_flight[22:1], early_read};
  end

endmodule
