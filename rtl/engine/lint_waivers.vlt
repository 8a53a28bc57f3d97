`verilator_config

// Each unit takes the whole layer record and uses only its own fields
lint_off -rule UNUSEDSIGNAL -file "*/engine_*.sv" -match "*'layer'*"

// Pipeline tags carry fields that only some stages read
lint_off -rule UNUSEDSIGNAL -file "*/engine_depthwise.sv" -match "*'piece_tap'*"
lint_off -rule UNUSEDSIGNAL -file "*/engine_depthwise.sv" -match "*'patch_tap'*"

// Row bytes are even, and S uses fewer address bits than F
lint_off -rule UNUSEDSIGNAL -file "*/engine_depthwise.sv" -match "*'line_byte'*"
lint_off -rule UNUSEDSIGNAL -file "*/engine_depthwise.sv" -match "*'tap_dword'*"
lint_off -rule UNUSEDSIGNAL -file "*/engine_depthwise.sv" -match "*'line_slot'*"
lint_off -rule UNUSEDSIGNAL -file "*/engine_depthwise.sv" -match "*'read_slot'*"
lint_off -rule UNUSEDSIGNAL -file "*/engine_reader.sv" -match "*'row_position'*"

// Only F writes a pair of words into one line word
lint_off -rule UNUSEDSIGNAL -file "*/engine_depthwise.sv" -match "*'line_pair'*"
lint_off -rule UNUSEDSIGNAL -file "*/engine_depthwise.sv" -match "*'line_data_high'*"

// FIFO fill levels that a user does not need
lint_off -rule UNUSEDSIGNAL -file "*/engine_reader.sv" -match "*'rx_count'*"
lint_off -rule UNUSEDSIGNAL -file "*/engine_pointwise.sv" -match "*'result_count'*"

// The accumulator stage no longer needs the group select
lint_off -rule UNUSEDSIGNAL -file "*/engine_pointwise.sv" -match "*'step_sum'*"

// Only the engine report crossing reads a bus word a cycle ahead
lint_off -rule PINMISSING -file "*.sv" -match "*'dst_next_*'"
