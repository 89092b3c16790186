`verilator_config

// scan_in is connected when the chains are stitched in the layout, so the RTL leaves it open
lint_off -rule UNUSEDSIGNAL -file "*rtl/wge.sv" -match "*scan_in*"

// The clock-gate stand-in writes its latch with a non-blocking assignment
lint_off -rule COMBDLY -file "*tests/xcheck/icg_model.sv"
