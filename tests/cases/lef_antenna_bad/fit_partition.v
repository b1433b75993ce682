// Bad input for scripts/lef_antenna.py, written by hand: idle_in reaches no
// cell, sg13g2_buf_99 is no kit cell, and the abstract's spare_in is missing.
module fit_partition (data_in,
    idle_in,
    data_out);
 input data_in;
 input idle_in;
 output data_out;

 wire stage;
 wire spare;

 sg13g2_buf_1 input1 (.A(data_in),
    .X(stage));
 sg13g2_buf_4 output2 (.A(stage),
    .X(data_out));
 sg13g2_buf_99 extra3 (.A(stage),
    .X(spare));
endmodule
