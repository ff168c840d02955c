source flow/lib/common.tcl

# LAYOUT-ONLY ROUND
# A round that changes supply shapes alone, on layers that carry no signal wire, keeps every cell and every signal wire:
# it reads the database of the stage before it, runs the block's ecoN.tcl, and writes build/BLOCK/ecoN/. No repair and
# no routing run, so the round needs no parasitics.
set eco_round $::env(ECO_ROUND)
set eco_input [expr {$eco_round == 1 ? "final" : "eco[expr {$eco_round - 1}]"}]
set eco_output eco$eco_round
read_db $build/$eco_input/$design.odb
source flow/$block/eco$eco_round.tcl

file mkdir $build/$eco_output
write_db $build/$eco_output/$design.odb
write_def $build/$eco_output/$design.def
write_verilog $build/$eco_output/$design.v
