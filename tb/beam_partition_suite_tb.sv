`timescale 1ns/1ps

// Design bench of the beam partition. The top's bench tests the four partitions where they stand, and the partition's
// own bench drives the partition's ports in ways that the top never does (a start held through a reset, aborts at
// each depth of a gate, the peak memory's writes after an abort). Runs named partition_* belong to the partition's
// bench and the others to the top's; in each run the other bench stays idle with no clock.
module beam_partition_suite_tb;

  escolar_fe_tb #(.IN_SUITE(1'b1)) top ();
  beam_partition_tb #(.IN_SUITE(1'b1)) unit ();

endmodule
