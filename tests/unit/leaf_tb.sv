// ============================================================================
// leaf_tb.sv : random-vector bench for the arithmetic leaf units
// ============================================================================

module leaf_tb;

  localparam int TAG_BITS       = 20;
  localparam int UNITS          = 4;
  localparam int IN_BITS        = 92;
  localparam int OUT_BITS       = 22;
  localparam int MAX_VECTORS    = 524288;
  localparam int HISTORY        = 16;
  localparam int REPORT_LIMIT   = 10;
  localparam int TIMEOUT_CYCLES = 1000000;

  localparam int PHASE_IDLE   = 0;
  localparam int PHASE_STREAM = 1;
  localparam int PHASE_BURST  = 2;

  // --------------------------------------------------------------------------
  // Unit table
  // --------------------------------------------------------------------------
  function automatic string unit_name(int unit);
    case (unit)
      0:       return "div";
      1:       return "log";
      2:       return "exp";
      default: return "recip";
    endcase
  endfunction

  function automatic int unit_latency(int unit);
    case (unit)
      0:       return 10;
      default: return 3;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Clock, reset and phase
  // --------------------------------------------------------------------------
  logic             clk         = 1'b0;
  logic             rst_n       = 1'b1;
  logic             report      = 1'b0;
  int               phase       = PHASE_IDLE;
  int               cycle       = 0;
  logic [UNITS-1:0] stream_done = '0;
  logic [UNITS-1:0] unit_failed;
  string            vector_dir;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $fatal(1, "leaf_tb: timeout after %0d cycles", cycle);
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "leaf_tb: +vectors=DIR not given");
    end

    // Drop the reset after time zero so that the asynchronous reset sees an
    // edge, because the flops start from random values.
    #1 rst_n = 1'b0;

    // Control changes on the falling edge, half a cycle ahead of the edge
    // that samples them.

    // streams after power-on reset
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    phase = PHASE_STREAM;
    wait (&stream_done);

    // reset in the middle of back-to-back issue, then issue from the first free cycle
    @(negedge clk);
    phase = PHASE_BURST;
    repeat (7) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    phase = PHASE_IDLE;
    repeat (HISTORY) @(negedge clk);

    // summary
    report = 1'b1;
    #1;
    if (|unit_failed) begin
      $fatal(1, "leaf_tb: FAIL");
    end
    $display("leaf_tb: PASS");
    $finish;
  end

  // --------------------------------------------------------------------------
  // One bench per unit
  // --------------------------------------------------------------------------
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam string NAME    = unit_name(u);
    localparam int    LATENCY = unit_latency(u);

    logic [IN_BITS-1:0]  vector_in  [MAX_VECTORS];
    logic [OUT_BITS-1:0] vector_out [MAX_VECTORS];
    int                  count;

    logic                in_valid = 1'b0;
    logic [IN_BITS-1:0]  in_data  = '0;
    logic [TAG_BITS-1:0] in_tag   = '0;
    logic                out_valid;
    logic [OUT_BITS-1:0] out_data;
    logic [TAG_BITS-1:0] out_tag;

    logic                history_valid [HISTORY];
    int                  history_index [HISTORY];
    int                  next_index = 0;
    int                  issued     = 0;
    int                  cancelled  = 0;
    int                  checked    = 0;
    int                  errors     = 0;

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------
    if (u == 0) begin : g_dut
      div_unit #(.TAG_BITS(TAG_BITS)) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_num    (in_data[91:40]),
        .in_den    (in_data[39:0]),
        .in_tag    (in_tag),
        .out_valid (out_valid),
        .out_quot  (out_data[19:0]),
        .out_tag   (out_tag)
      );
      assign out_data[21:20] = '0;
    end else if (u == 1) begin : g_dut
      log_unit #(.TAG_BITS(TAG_BITS)) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_x      (in_data[21:0]),
        .in_tag    (in_tag),
        .out_valid (out_valid),
        .out_log   (out_data[20:0]),
        .out_tag   (out_tag)
      );
      assign out_data[21] = 1'b0;
    end else if (u == 2) begin : g_dut
      exp_unit #(.TAG_BITS(TAG_BITS)) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_s      (in_data[17:0]),
        .in_tag    (in_tag),
        .out_valid (out_valid),
        .out_d     (out_data[17:0]),
        .out_tag   (out_tag)
      );
      assign out_data[21:18] = '0;
    end else begin : g_dut
      recip_unit #(.TAG_BITS(TAG_BITS)) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_m      (in_data[23:0]),
        .in_tag    (in_tag),
        .out_valid (out_valid),
        .out_r     (out_data[21:5]),
        .out_p     (out_data[4:0]),
        .out_tag   (out_tag)
      );
    end

    // ------------------------------------------------------------------------
    // Vector file
    // ------------------------------------------------------------------------
    initial begin
      int                  file;
      int                  fields;
      logic [IN_BITS-1:0]  operand;
      logic [OUT_BITS-1:0] result;

      for (int h = 0; h < HISTORY; h++) begin
        history_valid[h] = 1'b0;
        history_index[h] = 0;
      end

      #1;
      file = $fopen({vector_dir, "/", NAME, ".vec"}, "r");
      if (file == 0) begin
        $fatal(1, "leaf_tb: cannot open %s/%s.vec", vector_dir, NAME);
      end

      count = 0;
      fields = $fscanf(file, "%h %h\n", operand, result);
      while (fields == 2) begin
        if (count == MAX_VECTORS) begin
          $fatal(1, "leaf_tb: %s has more than %0d vectors", NAME, MAX_VECTORS);
        end
        vector_in[count]  = operand;
        vector_out[count] = result;
        count++;
        fields = $fscanf(file, "%h %h\n", operand, result);
      end
      $fclose(file);

      if (count < 2) begin
        $fatal(1, "leaf_tb: %s.vec holds %0d vectors", NAME, count);
      end
      $display("leaf_tb: %s loaded %0d vectors, latency %0d", NAME, count, LATENCY);
    end

    // ------------------------------------------------------------------------
    // Check this cycle, drive the next
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
      int  slot;
      int  index;
      logic issue;

      // check
      slot = (cycle - LATENCY + HISTORY) % HISTORY;
      if (!rst_n) begin
        for (int h = 0; h < HISTORY; h++) begin
          if (history_valid[h]) begin
            cancelled++;
          end
          history_valid[h] = 1'b0;
        end
        if (out_valid) begin
          errors++;
          $display("leaf_tb: %s cycle %0d: out_valid during reset", NAME, cycle);
        end
      end else begin
        index = history_index[slot];
        if (out_valid !== history_valid[slot]) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("leaf_tb: %s cycle %0d: out_valid %b, expected %b",
                     NAME, cycle, out_valid, history_valid[slot]);
          end
        end else if (history_valid[slot]) begin
          checked++;
          if (out_data !== vector_out[index] || out_tag !== TAG_BITS'(index)) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $display("leaf_tb: %s vector %0d: in %h, out %h tag %h, expected %h tag %h",
                       NAME, index, vector_in[index], out_data, out_tag,
                       vector_out[index], TAG_BITS'(index));
            end
          end
        end
        history_valid[slot] = 1'b0;
      end

      // drive
      issue = 1'b0;
      if (phase == PHASE_STREAM && next_index < count) begin
        issue = next_index < count / 2 || $urandom_range(3) != 0;
      end else if (phase == PHASE_BURST) begin
        issue = 1'b1;
        if (next_index >= count) begin
          next_index = 0;
        end
      end

      slot = (cycle + 1) % HISTORY;
      history_valid[slot] = issue;
      history_index[slot] = next_index;

      if (issue) begin
        in_valid <= 1'b1;
        in_data  <= vector_in[next_index];
        in_tag   <= TAG_BITS'(next_index);
        next_index++;
        issued++;
      end else begin
        in_valid <= 1'b0;
        in_data  <= IN_BITS'({$urandom, $urandom, $urandom});
        in_tag   <= TAG_BITS'($urandom);
      end

      stream_done[u] <= phase == PHASE_STREAM && next_index >= count && checked == issued - cancelled;
    end

    // ------------------------------------------------------------------------
    // Unit summary
    // ------------------------------------------------------------------------
    assign unit_failed[u] = errors != 0 || checked != issued - cancelled || cancelled == 0
                            || checked < count;

    initial begin
      string verdict;

      wait (report);
      verdict = "ok";
      if (unit_failed[u]) begin
        verdict = "FAILED";
      end
      $display("leaf_tb: %-5s issued %0d, cancelled by reset %0d, checked %0d, errors %0d, %s",
               NAME, issued, cancelled, checked, errors, verdict);
    end
  end

endmodule
