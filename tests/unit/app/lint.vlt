`verilator_config

// Scan ports are stitched by the flow, so scan_in has no reader in RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/kpn_app.sv" -match "*'scan_in'*"

// The clamp drops the low sum bits and keeps bit 7 for the rounding respin
lint_off -rule UNUSEDSIGNAL -file "*rtl/kpn_app_clamp.sv" -match "*'sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/kpn_app_clamp.sv" -match "*'round_bit'*"
