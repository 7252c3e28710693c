// ============================================================
// memory_map.sv  Macro contents under a shifted address map
// ============================================================

module memory_map #(
  parameter WIDTH = 128
) (
  input              clk,
  input              rst_n,
  input              clear_active,
  input  [7:0]       clear_address,
  input              ce,
  input              we,
  input  [7:0]       reference_address,
  input  [7:0]       mutant_address,
  input  [WIDTH-1:0] write_data
);

  // One word of each memory is followed: word "tracked" of the reference
  // and word "tracked + 1" of the mutant. Both power up free.
  (* anyconst *) reg [7:0]       tracked;
  (* anyconst *) reg [WIDTH-1:0] empty;

  reg [WIDTH-1:0] reference_word;
  reg [WIDTH-1:0] mutant_word;

  wire [7:0] partner = tracked + 8'd1;

  always @(posedge clk) begin
    if (ce & we & (reference_address == tracked))
      reference_word <= write_data;
    if (ce & we & (mutant_address == partner))
      mutant_word <= write_data;
  end

  // Clear progress, as the slice proof defines it
  reg       cleared      = 1'b0;
  reg       last_clear   = 1'b0;
  reg [7:0] last_address = 8'd0;

  always @(posedge clk) begin
    last_clear   <= clear_active;
    last_address <= clear_address;
    if (!rst_n)
      cleared <= 1'b0;
    else if (clear_active)
      cleared <= (clear_address == 8'hFF);
  end

  // Access stream that the slice proof shows
  always @* begin
    if (clear_active) begin
      assume (ce & we);
      assume (reference_address == clear_address && mutant_address == clear_address);
      assume (write_data == empty);
    end
    if (~clear_active & ce)
      assume (mutant_address == reference_address + 8'd1);
    if (clear_active && clear_address != 8'd0)
      assume (last_clear && clear_address == last_address + 8'd1);
    if (ce & ~we)
      assume (cleared);
  end

  // Both reads return the same word
  always @* begin
    if (ce & ~we & (reference_address == tracked))
      assert (mutant_word == reference_word);
  end

  // Induction invariants
  always @* begin
    if (last_clear & (tracked <= last_address))
      assert (reference_word == empty);
    if (last_clear & (partner <= last_address))
      assert (mutant_word == empty);
    if (cleared)
      assert (mutant_word == reference_word);
  end

endmodule
