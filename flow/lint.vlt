`verilator_config
// Reset crossings sample the other domain's reset on purpose
lint_off -rule SYNCASYNCNET -file "*rtl/common/*"
lint_off -rule DECLFILENAME
lint_off -rule UNUSEDPARAM -file "*rtl/mimo_pkg.sv"
lint_off -file "/usr/local/share/yosys/ecp5/*"
lint_off -rule MODDUP -file "/usr/local/share/yosys/ecp5/*"
lint_off -rule SPECIFYIGN -file "/usr/local/share/yosys/ecp5/*"
