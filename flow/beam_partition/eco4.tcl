# FOURTH ROUND: PORT BUFFERS
# Sign-off of the third round (run partition_13_eco3) found 60 ports that meet logic with no buffer, since no stage put
# buffers at the partition's ports, and one pin over the slew limit and one over the capacitance limit, both on nets
# that the third round's routes had moved. This round gives every port its buffer beside the pin and upsizes the
# drivers of pins near a limit, on sign-off's parasitics of the third round.
source flow/lib/sizing.tcl
source flow/lib/ports.tcl

# DRIVERS NEAR A LIMIT
# Every wire is laid again after this round, so pins are held to 90% of their limits. The standard cells' slew limits
# lie far above the slews here, so only the SRAM inputs (0.595 ns at the slow corner) are read for slew.
set_max_capacitance 0.270 [current_design]
proc macro_pins_near_slew_limit {limit_ns} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin slew_max] > $limit_ns} {
                lappend pins [get_full_name $pin]
            }
        }
    }
    return $pins
}
for {set round 1} {$round <= 5} {incr round} {
    set drivers [dict create]
    foreach pin [concat [pins_over_limits] [macro_pins_near_slew_limit 0.535]] {
        set inst [sizing_driver $pin]
        if {$inst ne ""} {
            dict set drivers [$inst getName] $inst
        }
    }
    set resized 0
    dict for {name inst} $drivers {
        set larger [next_drive [[$inst getMaster] getName]]
        if {$larger eq ""} continue
        resize_instance $inst $larger
        incr resized
    }
    puts "sizing: round $round, [dict size $drivers] drivers near a limit, $resized upsized"
    if {$resized == 0} break
}

# DELAY CELLS AT THE SRAM INPUTS
# Hold delay cells come in one drive, and some of them drive two SRAM data pins at up to 0.593 ns. Each such cell gets a
# short delay cell and a buffer after it, beside it, and the buffer drives the old net. The buffer alone sharpened the
# slew enough to raise the SRAM's hold time above the path's delay (-0.021 ns in a trial).
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set delay_buffers 0
set block [ord::get_db_block]
foreach pin [macro_pins_near_slew_limit 0.535] {
    set inst [sizing_driver $pin]
    if {$inst eq "" || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    set delay [odb::dbInst_create $block $delay_master slew_delay_$delay_buffers]
    set buffer [odb::dbInst_create $block $buffer_master slew_buffer_$delay_buffers]
    set first [odb::dbNet_create $block slew_delay_net_$delay_buffers]
    set second [odb::dbNet_create $block slew_buffer_net_$delay_buffers]
    $output disconnect
    $output connect $first
    [$delay findITerm A] connect $first
    [$delay findITerm X] connect $second
    [$buffer findITerm A] connect $second
    [$buffer findITerm X] connect $net
    foreach cell [list $delay $buffer] {
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
    }
    incr delay_buffers
}
puts "sizing: $delay_buffers delay cells at SRAM inputs buffered"

buffer_ports_at_pins sg13g2_buf_4 {clk}
report_worst_slack -max
report_worst_slack -min
report_tns
