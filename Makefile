include flow/Makefile

SIGNOFF_CONFIG := signoff/bm3d_ht.toml
CHECKS := build/checks

.PHONY: ci function coverage xcheck cases model-check early

# FUNCTION
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CHECKS)/function

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(CHECKS)/coverage

xcheck:
	tests/xcheck/run_xcheck.sh $(CHECKS)/xcheck

model-check:
	$(PYTHON) model/check_model.py

# The committed cases must equal what the model writes from them today.
cases:
	$(PYTHON) model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# EARLY SIGN-OFF
early: $(BUILD)/4_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(CHECKS)/early

# CONTINUOUS INTEGRATION
ci: model-check cases function xcheck ci-flow early
