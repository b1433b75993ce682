// ============================================================================
// tb_port_monitor.sv : reset, handshake and unknown-value checks
// ============================================================================

`timescale 1ns/1ps

module tb_port_monitor (
  input  logic        clk,
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_tdata,
  input  logic        rx_tvalid,
  input  logic        rx_tlast,
  input  logic        rx_tready,
  input  logic [63:0] res_tdata,
  input  logic        res_tvalid,
  input  logic        res_tuser,
  input  logic        res_tready,
  input  logic        armed,
  input  logic        xcheck,
  output int          errors
);

  localparam int RX_READY_WINDOW = 2;
  localparam int RX_RESET_SHADOW = 8;

  int          core_low_edges   = 0;
  logic        rx_reset_seen    = 1'b0;
  logic        core_reset_seen  = 1'b0;
  logic        rx_hold          = 1'b0;
  logic [32:0] rx_held          = '0;
  logic        res_hold         = 1'b0;
  logic [64:0] res_held         = '0;
  int          rx_reset_recent  = 0;

  initial errors = 0;

  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL: %s at %0t", reason, $realtime);
  endtask

  always @(negedge rx_rst_n)
    rx_reset_seen = 1'b1;

  always @(negedge rst_n)
    core_reset_seen = 1'b1;

  // --------------------------------------------------------------------------
  // Receive port
  // --------------------------------------------------------------------------

  always @(posedge rx_clk) begin
    if (!rst_n)
      core_low_edges++;
    else
      core_low_edges = 0;

    if (armed) begin
      // Receive reset
      if (!rx_rst_n && rx_tready !== 1'b0)
        fail("rx_tready not low while rx_rst_n is low");

      // Core reset window
      if (!rst_n && core_low_edges > RX_READY_WINDOW && rx_tvalid && rx_tready)
        fail($sformatf("beat accepted at rx_clk edge %0d after rst_n fell", core_low_edges));

      // Unknowns
      if (xcheck && $isunknown(rx_tready))
        fail("rx_tready unknown");

      // Sender self-check
      if (rx_hold && !rx_reset_seen && rx_rst_n && (rx_tvalid !== 1'b1 || {rx_tlast, rx_tdata} !== rx_held))
        fail("bench sender changed a beat that was not accepted");
    end

    // A held beat is recorded only once armed, because the random inputs
    // before the first reset change at every edge whatever rx_tready does.
    rx_hold       = armed && rx_tvalid && !rx_tready && rx_rst_n;
    rx_held       = {rx_tlast, rx_tdata};
    rx_reset_seen = !rx_rst_n;
  end

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------

  // The hold check is skipped for a few cycles after a receive reset, since
  // its synchronized copy reaches the core domain only then.
  always @(posedge clk) begin
    if (!rx_rst_n)
      rx_reset_recent = RX_RESET_SHADOW;
    else if (rx_reset_recent > 0)
      rx_reset_recent--;

    if (armed) begin
      // Core reset
      if (!rst_n && res_tvalid !== 1'b0)
        fail("res_tvalid not low while rst_n is low");

      // Unknowns
      if (xcheck && $isunknown(res_tvalid))
        fail("res_tvalid unknown");
      if (xcheck && res_tvalid === 1'b1 && ($isunknown(res_tdata) || $isunknown(res_tuser)))
        fail($sformatf("res_tdata has unknown bits while res_tvalid is high: %b %h", res_tuser, res_tdata));

      // Hold until ready
      if (res_hold && !core_reset_seen && rst_n && rx_reset_recent == 0) begin
        if (res_tvalid !== 1'b1)
          fail("res_tvalid fell before res_tready");
        else if ({res_tuser, res_tdata} !== res_held)
          fail($sformatf("result changed before res_tready: %b %h became %b %h",
                         res_held[64], res_held[63:0], res_tuser, res_tdata));
      end
    end

    res_hold        = armed && res_tvalid === 1'b1 && res_tready === 1'b0 && rst_n;
    res_held        = {res_tuser, res_tdata};
    core_reset_seen = !rst_n;
  end

endmodule
