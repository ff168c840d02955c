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

Diagnosis of top_13's slew and capacitance pins
-----------------------------------------------

The routed wires of top_13 (``build/escolar_fe/final``, read from its DEF) show 24 channel nets of 5.7 to 6.2 mm
whose ends lie 0.5 to 1.6 mm apart, for example net8539 from wire8542 (x 1,607 um, y 1,047 um, in the gap between P0
and P1) to the corner buffer partition_route_145 (y 1,591 um): 5.9 mm, down the gap to the south channel, east to the
top area's west edge, up that edge and back west along the north channel, 1.22 pF in sign-off's extraction. The
global route of top_13 had needed 16 or more extra iterations to clear its overflow; it cleared it by these detours
around the north end of the gap's pin band, where the two diodes at each channel buffer input (about 1,500 cells in
all) sat among the pin buffers. top_11's report of no slew pin does not clear the diodes: its 623 channel nets had no
parasitics at sign-off (STA-1652), so its channel nets were not judged.

top_14 (trial at the clock-tree stage and global route)
-------------------------------------------------------

top_13's placement with the clock-tree stage changed: no diodes at the channel buffers, 8x corner buffers, every
wire-length buffer at least 8x (904 widened; an 8x input has 2.3 times the 4x input's gate area, so the same wire
meets the antenna ratio), and a buffer at each port whose net meets anything but one buffer (147 ports, clocks left to
the trees). The tree stage ended with 14,455 cells (top_13: 17,489 after routing) and slack +0.187 ns (setup) and
+0.030 ns (hold) on placement estimates. A global route with the route stage's layer adjustments then had no
overflow, none of top_13's 5.8 mm channel detours, no pin over a slew or capacitance limit on global-route
parasitics, and slack +0.29 ns (setup) and -0.03 ns (hold, before the stage's hold repair). Seven 2-pin nets between
wire-length buffers still run 3.1 to 4.7 mm for 1.5 to 1.6 mm between their ends: repair put their buffers on the
straight line across P1, where the top may not route, so the route goes round by a channel. The trial widened only
the top level's wire* buffers; 413 more inside modules (u_sequencer/wire*) and the max_length* buffers are widened in
the flow from then on.
