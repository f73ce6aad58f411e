`verilator_config
// The package serves every unit, and the compute unit takes the whole
// configuration set but has no use for the field normalization.
lint_off -rule UNUSEDPARAM -file "*/lds_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/lds_compute.sv" -match "*'cfg'*"
