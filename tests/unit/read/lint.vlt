`verilator_config
// Lint the design, not the PDK cell models
lint_off -file "*/asap7sc7p5t_SEQ_*"
