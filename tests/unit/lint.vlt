`verilator_config
lint_off -rule SPECIFYIGN -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule UNUSEDPARAM -file "*rtl/kf_pkg.sv"
