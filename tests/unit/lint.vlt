`verilator_config
// The kit cell models share one file.
lint_off -rule DECLFILENAME -file "*kit_cells.sv"
// A unit linted alone leaves most package constants unused.
lint_off -rule UNUSEDPARAM -file "*dipladenia_pkg.sv"
// Each unit reads only its own fields of the shared frame settings.
lint_off -rule UNUSEDSIGNAL -file "*rtl/*.sv" -match "*'frame_settings'*"
// The two spare bits of a panel FIFO entry are written as zero and never read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/panel_output.sv" -match "*'in_data'[63:62]*"
