`verilator_config

// Chains 16 to 19 hold the top's own flops and are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/mlp_engine.sv" -match "*'scan_in'?19:16?"

// The hand-off bound looks back over the 12 cycles that it allows
lint_off -rule TICKCOUNT -file "*rtl/mlp_engine.sv" -match "$past tick value of 1? may have a large performance cost"

// The scale file uses two of its eight byte lanes, one for each buffer
lint_off -rule UNUSEDSIGNAL -file "*rtl/activation_buffer.sv" -match "*'scale_read_data'?63:16?"
