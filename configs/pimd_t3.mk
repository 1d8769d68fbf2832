# the derivative's configuration: TAPS 3 at 1228.8 MHz (release 3.0)
DESIGN_FILE := design_t3.json
SIGNOFF_CONFIG := signoff/pimd_t3.toml
LIMITS_FILE := signoff/pimd_t3.limits.toml
SDC_FUNC := constraints/pimd_t3.func.sdc
PIMD_SETTINGS := flow/settings_t3.tcl
PIN_TABLE := signoff/pins_release30.tsv
# the chip places the derivative as a cell of its own, while the database keeps the RTL top pimd
HANDOFF_CELL := pimd_t3
