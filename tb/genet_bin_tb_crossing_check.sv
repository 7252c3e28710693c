// ============================================================
// genet_bin_tb_crossing_check.sv  Hold-register crossing rules
// ============================================================

`timescale 1ns/1ps

module genet_bin_tb_crossing_check (
  input  logic             clk_fabric,
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             rst_fabric_n,

  // Control word
  input  logic             control_request,
  input  logic             control_acknowledge_fabric,
  input  logic             control_request_core,
  input  logic             control_acknowledge,
  input  logic             control_clearing,
  input  logic [12:0]      control_hold,
  input  logic             control_hold_clear,
  input  logic [12:0]      control_word,
  input  logic             cfg_clear,

  // Counter snapshot
  input  logic             snapshot_request,
  input  logic             snapshot_acknowledge_fabric,
  input  logic             snapshot_request_core,
  input  logic             snapshot_acknowledge,
  input  logic [7:0][31:0] counters,
  input  logic [7:0][31:0] snapshot,

  // Bus
  input  logic             ahb_hsel,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [11:0]      ahb_haddr,
  input  logic             ahb_hready,
  input  logic             ahb_hresp,
  input  logic [31:0]      ahb_hrdata,

  output int               errors
);

  int reported [4];

  initial begin
    errors = 0;
    foreach (reported[i])
      reported[i] = 0;
  end

  // The first few reports of each rule are printed, every one is counted
  task automatic report(input int rule, input string message);
    errors++;
    reported[rule]++;
    if (reported[rule] <= 5)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // ------------------------------------------------------------
  // Capture cycles on the core side
  // ------------------------------------------------------------
  // The core takes a word in a cycle in which it is out of reset and sees the synchronized request high with no
  // acknowledge of its own outstanding, and for the control word no clear still waiting for its entry
  bit          core_started     = 1'b0;
  bit          control_capture  = 1'b0;
  bit          control_in_reset = 1'b1;
  logic [12:0] control_sampled;
  logic        control_clear_sampled;
  logic [12:0] word_before;
  bit          snapshot_capture = 1'b0;
  logic [7:0][31:0] counters_sampled;
  logic [7:0][31:0] snapshot_before;

  always @(posedge clk_core) begin
    // values loaded at the previous edge
    if (core_started) begin
      if (control_capture) begin
        if ({control_word, cfg_clear} !== {control_sampled, control_clear_sampled})
          report(0, $sformatf("control word %h clear %b after its capture, the hold register held %h clear %b",
                              control_word, cfg_clear, control_sampled, control_clear_sampled));
      end else begin
        if (!control_in_reset && control_word !== word_before)
          report(0, $sformatf("control word changed from %h to %h outside its capture cycle", word_before,
                              control_word));
        if (cfg_clear !== 1'b0)
          report(0, "cfg_clear high outside a capture of a clear");
      end

      if (snapshot_capture) begin
        if (snapshot !== counters_sampled)
          report(3, "snapshot differs from the counters of its capture cycle");
      end else if (snapshot !== snapshot_before)
        report(3, "snapshot changed outside its capture cycle");
    end

    // this edge
    control_capture       = core_rst_n === 1'b1 && control_request_core === 1'b1 &&
                            control_acknowledge === 1'b0 && control_clearing === 1'b0;
    control_in_reset      = core_rst_n !== 1'b1;
    control_sampled       = control_hold;
    control_clear_sampled = control_hold_clear;
    word_before           = control_word;

    snapshot_capture = core_rst_n === 1'b1 && snapshot_request_core === 1'b1 && snapshot_acknowledge === 1'b0;
    counters_sampled = counters;
    snapshot_before  = snapshot;

    if (core_rst_n === 1'b0)
      core_started = 1'b1;
  end

  // ------------------------------------------------------------
  // Control hold register on the fabric side
  // ------------------------------------------------------------
  // It may load only at an edge before which neither domain had a transfer in flight
  bit          fabric_started = 1'b0;
  bit          control_idle   = 1'b0;
  logic [13:0] hold_before;

  always @(posedge clk_fabric) begin
    if (fabric_started && !control_idle && {control_hold_clear, control_hold} !== hold_before)
      report(1, $sformatf("control hold register changed from %h to %h with a transfer in flight", hold_before,
                          {control_hold_clear, control_hold}));

    control_idle = control_request === 1'b0 && control_acknowledge_fabric === 1'b0 &&
                   control_request_core === 1'b0 && control_acknowledge === 1'b0;
    hold_before  = {control_hold_clear, control_hold};
    if (rst_fabric_n === 1'b0)
      fabric_started = 1'b1;
  end

  // ------------------------------------------------------------
  // Snapshot reads on the fabric side
  // ------------------------------------------------------------
  // A counter read answered OKAY must find the crossing idle and return the snapshot as it stood at the last
  // clk_fabric edge that saw the synchronized acknowledge high
  bit               snapshot_seen = 1'b0;
  logic [7:0][31:0] snapshot_at_acknowledge;
  bit               data_phase    = 1'b0;
  bit               data_counter  = 1'b0;
  logic [2:0]       data_index    = '0;

  always @(posedge clk_fabric) begin
    if (rst_fabric_n !== 1'b1)
      data_phase = 1'b0;
    else if (ahb_hready === 1'b1) begin
      if (data_phase && data_counter && ahb_hresp === 1'b0) begin
        if (snapshot_request !== 1'b0 || snapshot_acknowledge_fabric !== 1'b0)
          report(2, $sformatf("counter %0d read with the snapshot crossing busy", data_index));
        else if (snapshot_seen && ahb_hrdata !== snapshot_at_acknowledge[data_index])
          report(2, $sformatf("counter %0d reads %h, the snapshot held %h when its acknowledge arrived",
                              data_index, ahb_hrdata, snapshot_at_acknowledge[data_index]));
      end

      // address phase taken at this edge
      data_phase   = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
      data_counter = ahb_hwrite === 1'b0 && ahb_haddr[11:5] === 7'b0000001 && ahb_haddr[1:0] === 2'b00;
      data_index   = ahb_haddr[4:2];
    end

    if (snapshot_acknowledge_fabric === 1'b1) begin
      snapshot_at_acknowledge = snapshot;
      snapshot_seen           = 1'b1;
    end
  end

endmodule
