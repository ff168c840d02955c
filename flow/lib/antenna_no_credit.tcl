# Antenna check of a routed database that credits no diffusion, run in a process of its own so that the changed rules
# never reach a database that a stage writes. Every layer's cumulative and partial limits are taken at the share that
# the flow's ratio margin leaves, with the diffusion-area limits set equal to them, and the checker's report of the
# pins over those limits is written to ANTENNA_REPORT.
#
#   openroad -exit -no_init flow/lib/antenna_no_credit.tcl   (with ANTENNA_DB, ANTENNA_SHARE, ANTENNA_REPORT set)
read_db $::env(ANTENNA_DB)
set share $::env(ANTENNA_SHARE)
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    set rule [$layer getDefaultAntennaRule]
    if {$rule eq "NULL"} continue
    set car [$rule getCAR]
    set par [$rule getPAR]
    if {$car > 0} {
        $rule setCAR [expr {$share * $car}]
        $rule setDiffCAR [expr {$share * $car}]
        incr rules
    }
    if {$par > 0} {
        $rule setPAR [expr {$share * $par}]
        $rule setDiffPAR [expr {$share * $par}]
        incr rules
    }
}
if {$rules == 0} {
    error "antenna_no_credit: the technology has no antenna rule"
}
check_antennas -report_file $::env(ANTENNA_REPORT)
