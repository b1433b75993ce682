// ==============================================================================
// reset_x_tb.sv : four-state check of control outputs around reset
// ==============================================================================
`timescale 1ns/1ps

module reset_x_tb;
  import flim_pkg::*;

  localparam realtime CLK_PERIOD     = 8.474;
  localparam realtime RX_PERIOD      = 10.0;
  localparam realtime MINIMUM_RESET  = 50.0;
  localparam realtime RESET_LENGTH   = 100.0;
  localparam int      CYCLES_AFTER   = 400;
  localparam int      ANSWER_CYCLES  = 300;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------
  // Every register starts unknown. Both resets are asserted from time zero,
  // so the outputs are judged once the minimum reset length has passed.
  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;

  bit      judging = 1'b0;
  bit      released = 1'b0;
  realtime release_time;

  initial begin
    #(MINIMUM_RESET);
    judging = 1'b1;
    #(RESET_LENGTH - MINIMUM_RESET);
    rst_n        = 1'b1;
    rx_rst_n     = 1'b1;
    released     = 1'b1;
    release_time = $realtime;
  end

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------
`ifdef RESET_TOP
  logic [31:0]            rx_tdata = '0;
  logic                   rx_tvalid = 1'b0;
  logic                   rx_tlast = 1'b0;
  logic                   rx_tready;
  logic [63:0]            res_tdata;
  logic                   res_tvalid;
  logic                   res_tuser;
  logic [SCAN_CHAINS-1:0] scan_out;

  flim_fitter dut (
    .clk        (clk),
    .rx_clk     (rx_clk),
    .rst_n      (rst_n),
    .rx_rst_n   (rx_rst_n),
    .rx_tdata   (rx_tdata),
    .rx_tvalid  (rx_tvalid),
    .rx_tlast   (rx_tlast),
    .rx_tready  (rx_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tuser  (res_tuser),
    .res_tready (1'b1),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Control outputs, and each data bus with the valid that qualifies it
  localparam int CONTROLS = 4;
  logic [CONTROLS-1:0] control_unknown;

  function automatic string control_name(int index);
    case (index)
      0:       return "rx_tready";
      1:       return "res_tvalid";
      2:       return "res_tuser";
      default: return "scan_out";
    endcase
  endfunction

  always_comb begin
    control_unknown[0] = $isunknown(rx_tready);
    control_unknown[1] = $isunknown(res_tvalid);
    control_unknown[2] = $isunknown(res_tuser);
    control_unknown[3] = $isunknown(scan_out);
  end

  wire data_unknown = res_tvalid === 1'b1 && $isunknown(res_tdata);
  localparam string DATA_NAME = "res_tdata while res_tvalid";
`else
  logic [1:0]                  bw_side_free;
  logic                        pr_valid;
  logic [31:0]                 pr_data;
  logic                        pr_last;
  logic [PART_CHAINS-1:0]      scan_out;

  fit_partition dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .bw_valid     (1'b0),
    .bw_op        (2'd0),
    .bw_addr      (12'd0),
    .bw_data      (32'd0),
    .bw_side_free (bw_side_free),
    .pr_valid     (pr_valid),
    .pr_data      (pr_data),
    .pr_last      (pr_last),
    .pr_ready     (1'b1)
  );

  localparam int CONTROLS = 4;
  logic [CONTROLS-1:0] control_unknown;

  function automatic string control_name(int index);
    case (index)
      0:       return "bw_side_free";
      1:       return "pr_valid";
      2:       return "pr_last";
      default: return "scan_out";
    endcase
  endfunction

  always_comb begin
    control_unknown[0] = $isunknown(bw_side_free);
    control_unknown[1] = $isunknown(pr_valid);
    control_unknown[2] = $isunknown(pr_last);
    control_unknown[3] = $isunknown(scan_out);
  end

  wire data_unknown = pr_valid === 1'b1 && $isunknown(pr_data);
  localparam string DATA_NAME = "pr_data while pr_valid";
`endif

  // ----------------------------------------------------------------------------
  // Sampling
  // ----------------------------------------------------------------------------
  // Outputs are sampled on every falling edge of either clock. The first
  // unknown of each output is reported with its time.
  bit [CONTROLS-1:0] reported = '0;
  bit                data_reported = 1'b0;
  int                failures = 0;
  int                samples = 0;

  function automatic string moment();
    if (!released)
      return $sformatf("%.1f ns into reset", $realtime);
    return $sformatf("%.1f ns after release", $realtime - release_time);
  endfunction

  task automatic sample();
    if (!judging)
      return;
    samples++;
    for (int k = 0; k < CONTROLS; k++) begin
      if (control_unknown[k] && !reported[k]) begin
        $display("FAIL %s is unknown %s", control_name(k), moment());
        reported[k] = 1'b1;
        failures++;
      end
    end
    if (data_unknown && !data_reported) begin
      $display("FAIL %s is unknown %s", DATA_NAME, moment());
      data_reported = 1'b1;
      failures++;
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge rx_clk) sample();

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------
`ifdef RESET_TOP
  // One register read of ID after release, which must come back, so that the
  // run shows the design leaving reset and not only sitting in it.
  bit answered = 1'b0;

  always @(posedge clk)
    if (!answered && res_tvalid === 1'b1 && res_tuser === 1'b1 && res_tdata[31:0] === ID_VALUE) begin
      $display("read of ID answered %.1f ns after release", $realtime - release_time);
      answered <= 1'b1;
    end

  initial begin
    wait (released);
    repeat (20) @(negedge rx_clk);
    rx_tdata  = {PKT_READ, 20'd0, REG_ID};
    rx_tvalid = 1'b1;
    rx_tlast  = 1'b1;
    do @(posedge rx_clk); while (rx_tready !== 1'b1);
    @(negedge rx_clk);
    rx_tvalid = 1'b0;
    rx_tlast  = 1'b0;
    rx_tdata  = '0;
    for (int cycle = 0; cycle < ANSWER_CYCLES && !answered; cycle++)
      @(posedge clk);
    if (!answered) begin
      $display("FAIL no answer to a read of ID within %0d cycles", ANSWER_CYCLES);
      failures++;
    end
  end
`endif

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------
  initial begin
    wait (released);
    repeat (CYCLES_AFTER) @(posedge clk);
    @(negedge clk);
    if (samples == 0) begin
      $display("FAIL no output was sampled");
      failures++;
    end
    if (failures == 0)
      $display("RESET X PASS: %0d samples, %0d control outputs known from %.0f ns into reset to %0d cycles after release",
               samples, CONTROLS, MINIMUM_RESET, CYCLES_AFTER);
    else
      $display("RESET X FAIL: %0d findings", failures);
    $finish;
  end
endmodule
