`verilator_config
// package constants serve other units
lint_off -rule UNUSEDPARAM -file "*jdec_pkg.sv"
// scan geometry and component fields are the cache's
lint_off -rule UNUSEDSIGNAL -file "*jdec_entropy.sv" -match "*'scan_cfg'*"
