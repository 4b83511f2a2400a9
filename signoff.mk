# Sign-off runs and the landing checks

SIGNOFF_CONFIG := signoff/lzc.toml

.PHONY: ci early signoff-function

# the README's test command
ci:
	scripts/ci.sh

# constraints and taps of the placed design, in every mode and corner
early: $(BUILD)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.def --out build/signoff/lzc.early

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
