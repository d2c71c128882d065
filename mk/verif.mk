# VERIFICATION
# Line and branch coverage over every bench run, with the exclusions that the
# sign-off configuration lists, and the FMA unit bench alone.
.PHONY: coverage units

coverage:
	signoff run signoff/hms_tile.toml --only design,coverage --out $(BUILD)/signoff_coverage

units:
	sh tests/run_units.sh
