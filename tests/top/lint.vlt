`verilator_config
// ports that the RTL does not use by design
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/diamantina_attn.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/apb_regs.sv" -match "*apb_pwdata*"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/top/diamantina_attn.sv"
