# the grade's configuration: TAPS 2 at 1474.56 MHz (release 2.0)
DESIGN_FILE := design.json
SIGNOFF_CONFIG := signoff/pimd.toml
LIMITS_FILE := signoff/pimd.limits.toml
SDC_FUNC := constraints/pimd.func.sdc
PIMD_SETTINGS :=
PIN_TABLE := signoff/pins_release20.tsv
HANDOFF_CELL := pimd
