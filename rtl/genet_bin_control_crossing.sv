// ============================================================
// genet_bin_control_crossing.sv  Control word from HCLK to core
// ============================================================

module genet_bin_control_crossing (
  input  logic       scan_en,

  // Fabric side
  input  logic       clk_fabric,
  input  logic       fabric_rst_n,
  input  logic       send,
  input  logic       send_cull_enable,
  input  logic [5:0] send_width,
  input  logic [5:0] send_height,
  input  logic       send_clear,
  output logic       busy,
  output logic       waiting,
  output logic       config_needed_fabric,
  output logic       core_in_reset_fabric,

  // Core side
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       evt_clear,
  output logic       cfg_run,
  output logic       cfg_cull_enable,
  output logic       cfg_clear,
  output logic [5:0] cfg_frame_width,
  output logic [5:0] cfg_frame_height
);

  logic       request;
  logic       acknowledge_fabric;
  logic       flush;
  logic       flush_acknowledge_fabric;
  logic       load;
  logic       hold_clk;
  logic       hold_cull_enable;
  logic [5:0] hold_width;
  logic [5:0] hold_height;
  logic       hold_clear;

  logic       request_core;
  logic       flush_core;
  logic       flush_acknowledge;
  logic       acknowledge;
  logic       clearing;
  logic       withdrawn;
  logic       capture;
  logic       config_needed;
  logic       core_out_of_reset;
  logic       config_needed_sync;

  // ------------------------------------------------------------
  // Fabric side
  // ------------------------------------------------------------
  assign busy    = request | acknowledge_fabric | flush | flush_acknowledge_fabric;
  assign waiting = request & ~acknowledge_fabric;
  assign load    = fabric_rst_n & send & ~busy;

  // A fabric reset withdraws the request before the core may have seen it. The flush
  // round trip then keeps the hold register closed until the core has seen the request low.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
      flush   <= 1'b1;
    end else begin
      if (load) begin
        request <= 1'b1;
      end else if (acknowledge_fabric) begin
        request <= 1'b0;
      end

      if (flush_acknowledge_fabric) begin
        flush <= 1'b0;
      end
    end
  end

  // The gate stays closed in reset, since the core may be capturing the hold register
  genet_clock_gate u_hold_gate (
    .clk       (clk_fabric),
    .rst_n     (1'b1),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_cull_enable <= send_cull_enable;
    hold_width       <= send_width;
    hold_height      <= send_height;
    hold_clear       <= send_clear;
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

  genet_sync u_config_needed_sync (
    .clk (clk_fabric),
    .d   (config_needed),
    .q   (config_needed_sync)
  );

  genet_sync u_core_reset_level_sync (
    .clk (clk_fabric),
    .d   (core_rst_n),
    .q   (core_out_of_reset)
  );

  assign config_needed_fabric = config_needed_sync;
  assign core_in_reset_fabric = ~core_out_of_reset;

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

  assign capture = core_rst_n & request_core & ~acknowledge & ~clearing;

  // A clear is acknowledged once setup has written its entry, unless a fabric reset withdrew its request
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      clearing        <= 1'b0;
      withdrawn       <= 1'b0;
      config_needed   <= 1'b1;
      cfg_cull_enable <= 1'b1;
      cfg_clear       <= 1'b0;
    end else begin
      if (capture) begin
        clearing <= hold_clear;
      end else if (evt_clear) begin
        clearing <= 1'b0;
      end

      if (capture) begin
        withdrawn <= 1'b0;
      end else if (clearing & ~request_core) begin
        withdrawn <= 1'b1;
      end

      if (evt_clear) begin
        config_needed <= 1'b0;
      end

      if (capture) begin
        cfg_cull_enable <= hold_cull_enable;
      end
      cfg_clear <= capture & hold_clear;
    end
  end

  // No reset, so a core reset never drops the acknowledge before the request has fallen
  always_ff @(posedge clk_core) begin
    if ((capture & ~hold_clear) | (core_rst_n & clearing & evt_clear & request_core & ~withdrawn)) begin
      acknowledge <= 1'b1;
    end else if (~request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // Frame size for the clear entry
  always_ff @(posedge clk_core) begin
    if (capture) begin
      cfg_frame_width  <= hold_width;
      cfg_frame_height <= hold_height;
    end
  end

  assign cfg_run = ~config_needed;

endmodule
