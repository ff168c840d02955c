Top rebuilds on the partition's ECO layout
==========================================

Runs top_11 to top_13 built the top with 30 um outer channels (*Top overflow in the outer channels*) on the views
of partition_13_eco2.

top_11
------

The flow of top_10, routed to GDS. A ``signoff run`` of its placement, antenna, parasitics, slack, clocks and
electrical checks showed:

- 623 nets without parasitics. Each buffer at a partition route's corner and the net that it drives had the same
  name, and OpenSTA reads such a SPEF name as the instance (STA-1652, "pin partition_route_453:7 not found");
- 44 ports with no buffer, since the clock-tree stage removes the place stage's buffers, port buffers among them;
- 6 nets over the antenna ratio at the inputs of channel buffers, after the route stage's three antenna rounds;
- functional setup -0.853 ns at 12 endpoints, from the west-edge scan inputs to the scan inputs of P2 and P3;
- no slew or capacitance pin over, and the clock slew and scan output misses of top_06 gone.

top_12
------

top_11 with distinct net names, ``buffer_ports`` on every port, and a diode beside each channel buffer's input. Its
sign-off run was stopped after the first checks: equivalence found two registers (u_rf_capture.stage1_data[35] and
u_log_power.input_energy[34]) whose next state differs from synthesis, and structure found 10 loops and 10 nets with
two drivers through the scan outputs. The scan output gate had left the chain's last net with the port's name, and
``buffer_ports`` then wired RF capture registers to that net. The same 6 antenna nets stayed over the ratio, at up
to 315 against 200.

top_13
------

The scan gate gives the port's name to the net that now reaches the port, ``buffer_ports`` is left out (the port
buffer miss stays open), each channel buffer's input has two diodes, and the TAP's scan inputs are held low in the
functional and BIST modes. A ``signoff run`` of structure, equivalence, crossings, placement, antenna, grid,
parasitics, electrical, slack, clocks, sdc, constrained and exceptions (the checks that take minutes) passed 10 and
failed three:

- antenna: 2 nets, at ratios of 315 and 232 against 200;
- electrical: 71 slew and 15 capacitance pins at the slow corner, worst at the new diodes (6.276 ns) and at a
  wire-length buffer that drives 1,374 fF. top_11 had none, so the diodes that detailed placement legalized away from
  their buffers lengthened those nets; they are the first thing to take back;
- slack: functional setup -0.755 ns at 9 endpoints inside the top, from the result merge's count to the log power
  unit.

Routing, LVS, DRC, power, IR, gate simulation and the bench were not run on top_13. On its final netlists, with the
partition's eco2 netlist, the own scan flush of all 11 chains and the four-state reset run pass.
