`verilator_config

// only the design is measured, so the testbench and the primitive models carry no points
coverage_off -file "*tb/*"
