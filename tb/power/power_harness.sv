`timescale 1ps/1ps

module power_harness;

  escolar_fe_tb bench ();

  // PORT RECORD
  // Every change at the dut's inputs is written with its time in ps, and the outputs at each falling edge of either
  // clock, where they are settled. The replay on the netlists applies the same inputs in the same order and compares
  // those outputs, so the netlists see exactly the bench's traffic without the bench itself.
  wire [94:0] inputs = {bench.clk, bench.ring_clk, bench.rst_n, bench.ring_rst_n, bench.rf_valid,
                        bench.rf_pulse_start, bench.rf_ensemble_start, bench.rf_data, bench.result_ready,
                        bench.ring_in, bench.test_mode, bench.test_scan_enable, bench.test_scan_in,
                        bench.test_mbist_enable, bench.test_mbist_start};
  wire [42:0] outputs = {bench.result_data, bench.result_valid, bench.ring_out, bench.test_mbist_done,
                         bench.test_mbist_fail};

  int record = 0;
  string path;

  function automatic void open_record();
    if (record == 0 && $value$plusargs("power_record=%s", path))
      record = $fopen(path, "w");
  endfunction

  always @(inputs) begin
    open_record();
    if (record != 0)
      $fwrite(record, "I %0d %h\n", $time, inputs);
  end

  always @(negedge bench.clk or negedge bench.ring_clk) begin
    if (record != 0)
      $fwrite(record, "O %0d %h\n", $time, outputs);
  end

  final begin
    if (record != 0)
      $fclose(record);
  end

endmodule
