`verilator_config
// The simulation models of the vendor primitives are not linted as RTL.
lint_off -file "sim/primitives/*"
lint_off -file "sim/eth/IDDRX1F.sv"
// gear_ready clears the side crossing tick asynchronously, so that the tick
// drops while the side clock is stopped, and is sampled synchronously elsewhere.
lint_off -rule SYNCASYNCNET -file "rtl/trigger_top.sv" -match "*gear_ready*"
// The meter toggles run without a reset so that they keep counting while every
// domain is held in reset. Their power-up value is the initial value.
lint_off -rule PROCASSINIT -file "rtl/monitor/clock_toggle.sv"
// The controller's command strobe takes the link reset at the clock edge, like
// the lanes' clear, while its state registers reset asynchronously.
lint_off -rule SYNCASYNCNET -file "rtl/link/link_control.sv" -match "*u_control.rst*"
