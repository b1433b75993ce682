// ==============================================================================
// reset_x_tb.sv : four-state check of control outputs around reset
// ==============================================================================
`timescale 1ns/1ps

module reset_x_tb;
  import flim_pkg::*;

  localparam realtime CLK_PERIOD     = 8.000;
  localparam realtime RX_PERIOD      = 10.0;
  localparam realtime MINIMUM_RESET  = 50.0;
  localparam realtime RESET_LENGTH   = 100.0;
  localparam int      CYCLES_AFTER   = 1200;
  localparam int      ANSWER_CYCLES  = 800;

  // First pixel after reset: MIN_COUNT written, then a pixel far below it
  localparam logic [7:0]  REG_MIN_COUNT  = 8'h08;
  localparam logic [7:0]  PCFG_MINIMUM   = 8'd67;
  localparam logic [21:0] MINIMUM        = 22'd1000;
  localparam logic [15:0] DIM_INDEX      = 16'h0D1D;
  localparam int          DIM_EARLY_BIN  = 3;
  localparam int          DIM_LATE_BIN   = 45;

  function automatic logic [15:0] dim_bin(input int bin);
    return (bin == DIM_EARLY_BIN) ? 16'd20 : (bin == DIM_LATE_BIN) ? 16'd5 : 16'd0;
  endfunction

  function automatic logic [63:0] dim_result(input logic [9:0] tag);
    return {tag, 3'd7, 1'b0, STATUS_NOFIT, 16'd0, 16'd0, DIM_INDEX};
  endfunction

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
  logic                        bw_valid = 1'b0;
  logic [1:0]                  bw_op = '0;
  logic [11:0]                 bw_addr = '0;
  logic [31:0]                 bw_data = '0;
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
    .bw_valid     (bw_valid),
    .bw_op        (bw_op),
    .bw_addr      (bw_addr),
    .bw_data      (bw_data),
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
  // A write of MIN_COUNT after release, then a register read of ID and a
  // pixel below the minimum, both of which must come back, so that the run
  // shows the design leaving reset and not only sitting in it. The pixel is
  // the first after reset, so its slot's earlier total is still unknown
  // when the pixel is judged (review finding E4).
  bit answered = 1'b0;
  bit dim_answered = 1'b0;

  always @(posedge clk) begin
    if (!answered && res_tvalid === 1'b1 && res_tuser === 1'b1 && res_tdata[31:0] === ID_VALUE) begin
      $display("read of ID answered %.1f ns after release", $realtime - release_time);
      answered <= 1'b1;
    end
    if (!dim_answered && res_tvalid === 1'b1 && res_tuser === 1'b0) begin
      if (res_tdata === dim_result(10'd1))
        $display("pixel below MIN_COUNT answered %.1f ns after release", $realtime - release_time);
      else begin
        $display("FAIL pixel below MIN_COUNT answered with %h, expected %h", res_tdata, dim_result(10'd1));
        failures++;
      end
      dim_answered <= 1'b1;
    end
  end

  task automatic send_beat(input logic [31:0] data, input logic last);
    rx_tdata  = data;
    rx_tvalid = 1'b1;
    rx_tlast  = last;
    do @(posedge rx_clk); while (rx_tready !== 1'b1);
    @(negedge rx_clk);
    rx_tvalid = 1'b0;
    rx_tlast  = 1'b0;
    rx_tdata  = '0;
  endtask

  initial begin
    wait (released);
    repeat (20) @(negedge rx_clk);
    send_beat({PKT_CONFIG, 20'd0, REG_MIN_COUNT}, 1'b0);
    send_beat(32'(MINIMUM), 1'b1);
    send_beat({PKT_READ, 20'd0, REG_ID}, 1'b1);

    // Pixel, then a flush to close its side
    send_beat({PKT_PIXEL, 12'd0, DIM_INDEX}, 1'b0);
    send_beat(32'd0, 1'b0);
    for (int k = 0; k < BINS / 2; k++)
      send_beat({dim_bin(2 * k + 1), dim_bin(2 * k)}, k == BINS / 2 - 1);
    send_beat({PKT_FLUSH, 28'd0}, 1'b1);

    for (int cycle = 0; cycle < ANSWER_CYCLES && !(answered && dim_answered); cycle++)
      @(posedge clk);
    if (!answered) begin
      $display("FAIL no answer to a read of ID within %0d cycles", ANSWER_CYCLES);
      failures++;
    end
    if (!dim_answered) begin
      $display("FAIL no result for the pixel below MIN_COUNT within %0d cycles", ANSWER_CYCLES);
      failures++;
    end
  end
`else
  // A configuration word of the minimum count and one record below it in
  // side 0, closed, whose result must come back. The record is the first
  // after reset, so its slot's earlier total is still unknown when the
  // record is judged (review finding E4).
  localparam logic [9:0] DIM_TAG = 10'd5;

  bit          dim_answered = 1'b0;
  logic [31:0] low_half;

  always @(posedge clk) begin
    if (pr_valid === 1'b1 && pr_last === 1'b0)
      low_half <= pr_data;
    if (!dim_answered && pr_valid === 1'b1 && pr_last === 1'b1) begin
      if ({pr_data, low_half} === dim_result(DIM_TAG))
        $display("record below the minimum count answered %.1f ns after release", $realtime - release_time);
      else begin
        $display("FAIL record below the minimum count answered with %h, expected %h",
                 {pr_data, low_half}, dim_result(DIM_TAG));
        failures++;
      end
      dim_answered <= 1'b1;
    end
  end

  task automatic write_word(input logic [1:0] op, input logic [11:0] address, input logic [31:0] data);
    bw_valid = 1'b1;
    bw_op    = op;
    bw_addr  = address;
    bw_data  = data;
    @(negedge clk);
    bw_valid = 1'b0;
  endtask

  initial begin
    wait (released);
    repeat (20) @(negedge clk);
    write_word(BW_CONFIG, {4'd0, PCFG_MINIMUM}, 32'(MINIMUM));

    // Record 0 of side 0: header, then bin words 1 to 15
    write_word(BW_HEADER, {1'b0, 6'd0, 4'd0, 1'b0}, {PKT_PIXEL, 12'd0, DIM_INDEX});
    write_word(BW_HEADER, {1'b0, 6'd0, 4'd0, 1'b1}, {6'd0, DIM_TAG, 16'd0});
    for (int w = 1; w < WORDS; w++) begin
      write_word(BW_BIN, {1'b0, 6'd0, 4'(w), 1'b0}, {dim_bin(4 * w - 3), dim_bin(4 * w - 4)});
      write_word(BW_BIN, {1'b0, 6'd0, 4'(w), 1'b1}, {dim_bin(4 * w - 1), dim_bin(4 * w - 2)});
    end
    write_word(BW_CLOSE, 12'd0, 32'd0);

    for (int cycle = 0; cycle < ANSWER_CYCLES && !dim_answered; cycle++)
      @(posedge clk);
    if (!dim_answered) begin
      $display("FAIL no result for the record below the minimum count within %0d cycles", ANSWER_CYCLES);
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
