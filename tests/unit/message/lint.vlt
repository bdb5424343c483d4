`verilator_config
// the synchronizers reset asynchronously and every other flop resets
// synchronously from the same synchronized reset, as intended
lint_off -rule SYNCASYNCNET -file "*message_path.sv"
