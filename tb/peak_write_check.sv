`timescale 1ns/1ps

// PEAK MEMORY CHECK
// A check of the partition bench that looks inside the partition: no peak memory write from an abort to the next
// start. Bound to the macro module, which keeps its name and pins in every netlist, so that the same check runs on
// RTL and gates. A design bench may not look inside the design, so this file belongs to the partition's extra bench
// alone, and the partition's release draw of mutants does without it.
module peak_write_check (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic [5:0] A_ADDR
);

  always @(posedge A_CLK)
    if (beam_partition_tb_pkg::peak_writes_barred && A_MEN === 1'b1 && A_WEN === 1'b1) begin
      beam_partition_tb_pkg::peak_write_failures++;
      $display("CHECK FAIL peak memory write to word %0d after an abort, before the next start, at %0.3f ns", A_ADDR,
               $realtime);
    end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist peak_write_check u_peak_write_check (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR)
);
