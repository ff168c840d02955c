`verilator_config

// The activity files name nets of the netlists only.
tracing_off -file "*sg13g2_sram/verilog/*"
