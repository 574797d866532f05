`verilator_config
// the stand-ins are behavioural models of vendor primitives, outside the rtl/ that is linted
lint_off -file "*tb/standin/*"
lint_off -rule ZERODLY -file "*tb/standin/*"
