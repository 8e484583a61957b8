`verilator_config
// The shared package holds constants for every unit, most unused by this one.
lint_off -rule UNUSEDPARAM -file "*rtl/common/hn_pkg.sv"
