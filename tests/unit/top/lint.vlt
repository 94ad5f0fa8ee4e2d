`verilator_config

// Scan ports are stitched by the flow, so the top's own scan inputs have no reader in RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/kpn_top.sv" -match "*'scan_in'*"

// Luma bits [15:10] and the APB byte offset are ignored by definition
lint_off -rule UNUSEDSIGNAL -file "*rtl/kpn_top.sv" -match "*'s_axis_luma_tdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/kpn_top_apb.sv" -match "*'paddr'*"

// The slave starts an access on PSEL alone and raises PREADY only in the access phase
lint_off -rule UNUSEDSIGNAL -file "*rtl/kpn_top_apb.sv" -match "*'penable'*"

// A kernel fills 200 of the 256 bank bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/kpn_top_bank.sv" -match "*'memory_data'*"
