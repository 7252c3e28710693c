// ============================================================
// genet_bin_tb_queue_access_check.sv  Input queue macro access rule
// ============================================================

`timescale 1ns/1ps

module genet_bin_tb_queue_access_check (
  input  logic               clk,
  input  logic               rst_n,

  // Setup ports
  input  logic               tri_valid,
  input  logic               tri_ready,
  input  logic               evt_clear,
  input  logic               rec_valid,
  input  logic               rec_ready,

  // Pins of the three macros
  input  logic [2:0]         read_enable,
  input  logic [2:0][5:0]    read_address,
  input  logic [2:0]         write_enable,
  input  logic [2:0][5:0]    write_address,

  output int                 errors,
  output int unsigned        reads,
  output int unsigned        writes
);

  int reset_edges = 0;
  int printed     = 0;
  int written     = 0;
  int early       = 0;
  int late        = 0;

  initial begin
    errors = 0;
    reads  = 0;
    writes = 0;
  end

  task automatic report(input string message);
    errors++;
    printed++;
    if (printed <= 10)
      $display("ERROR %0.3f ns: input queue %s", $realtime, message);
  endtask

  // Entries are written in order and each is read twice, early and late, also in order
  always @(posedge clk) begin
    bit push;
    bit advance;
    bit read;

    reset_edges = rst_n === 1'b0 ? reset_edges + 1 : reset_edges;
    if (rst_n !== 1'b1) begin
      written = 0;
      early   = 0;
      late    = 0;
      reads   = 0;
      writes  = 0;
    end else if (reset_edges >= 2) begin
      push    = (tri_valid === 1'b1 && tri_ready === 1'b1) || evt_clear === 1'b1;
      advance = rec_valid !== 1'b1 || rec_ready === 1'b1;
      read    = read_enable[0] === 1'b1;

      for (int m = 0; m < 3; m++) begin
        if (write_enable[m] !== push)
          report($sformatf("macro %0d write enable %b, %0s entry written", m, write_enable[m], push ? "an" : "no"));
        else if (push && write_address[m] !== 6'(written))
          report($sformatf("macro %0d written at %0d, entry %0d is due", m, write_address[m], written % 64));
        if (read_enable[m] !== read_enable[0])
          report($sformatf("macro %0d read enable %b differs from macro 0", m, read_enable[m]));
        else if (read && read_address[m] !== read_address[0])
          report($sformatf("macro %0d read at %0d, macro 0 at %0d", m, read_address[m], read_address[0]));
      end

      if (read) begin
        if (!advance)
          report("read while the setup pipeline holds");
        if (early < written && read_address[0] === 6'(early))
          early++;
        else if (late < early && read_address[0] === 6'(late))
          late++;
        else
          report($sformatf("read at %0d, with entry %0d next to read early (%0d written) and %0d next to read late",
                           read_address[0], early % 64, written, late % 64));
        reads++;
      end
      if (push) begin
        written++;
        writes++;
      end
    end
  end

endmodule
