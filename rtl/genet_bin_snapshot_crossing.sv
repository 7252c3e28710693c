// ============================================================
// genet_bin_snapshot_crossing.sv  Counter snapshot from core to HCLK
// ============================================================

module genet_bin_snapshot_crossing (
  input  logic             scan_en,

  // Fabric side
  input  logic             clk_fabric,
  input  logic             fabric_rst_n,
  input  logic             start,
  output logic             busy,

  // Core side
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic [7:0][31:0] counters,
  output logic [7:0][31:0] snapshot
);

  logic request;
  logic acknowledge_fabric;
  logic flush;
  logic flush_acknowledge_fabric;
  logic request_core;
  logic acknowledge;
  logic flush_core;
  logic flush_acknowledge;
  logic load;
  logic hold_clk;

  // ------------------------------------------------------------
  // Fabric side
  // ------------------------------------------------------------
  assign busy = request | acknowledge_fabric | flush | flush_acknowledge_fabric;

  // After a fabric reset the counters stay refused until the core has seen the request low
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
      flush   <= 1'b1;
    end else begin
      if (start & ~busy) begin
        request <= 1'b1;
      end else if (acknowledge_fabric) begin
        request <= 1'b0;
      end

      if (flush_acknowledge_fabric) begin
        flush <= 1'b0;
      end
    end
  end

  genet_sync u_acknowledge_sync (
    .clk (clk_fabric),
    .d   (acknowledge),
    .q   (acknowledge_fabric)
  );

  genet_sync u_flush_acknowledge_sync (
    .clk (clk_fabric),
    .d   (flush_acknowledge),
    .q   (flush_acknowledge_fabric)
  );

  // ------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------
  genet_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_core)
  );

  genet_sync u_flush_sync (
    .clk (clk_core),
    .d   (flush),
    .q   (flush_core)
  );

  always_ff @(posedge clk_core) begin
    flush_acknowledge <= flush_core & ~request_core;
  end

  assign load = core_rst_n & request_core & ~acknowledge;

  // No reset, so a core reset never drops the acknowledge before the request has fallen
  always_ff @(posedge clk_core) begin
    if (load) begin
      acknowledge <= 1'b1;
    end else if (~request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // The gate stays closed in reset, since the fabric may be reading the snapshot
  genet_clock_gate u_hold_gate (
    .clk       (clk_core),
    .rst_n     (1'b1),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    snapshot <= counters;
  end

endmodule
