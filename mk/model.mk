# Reference model and the testbench's runs

MODEL_PYTHON ?= python3
MODEL_BUILD := build/model
MODEL_CASES ?= tests/cases
MODEL_GOALS := model model-fast model-test model-long

.PHONY: $(MODEL_GOALS)

# Regenerate the stimulus and expected results of every run
model:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/generate.py --out $(MODEL_CASES) 2>&1 | tee $(MODEL_BUILD)/generate.log

# The same twelve runs timed at the fast grade's period, for the fast sign-off.
# Where a lane access at that period can arrive on either side of a lane's
# stop or reset, its outcome is taken from the cycle in which it executes.
model-fast:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/generate.py --out $(MODEL_CASES)/fast --period 7.7160 2>&1 | tee $(MODEL_BUILD)/generate_fast.log

# The thirteen runs of the long-window derivative at 1024 window words, with
# its own cases, and the base product's window run with its long-lag case
model-long:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/generate.py --window 1024 --out $(MODEL_CASES)/long 2>&1 | tee $(MODEL_BUILD)/generate_long.log
	$(MODEL_PYTHON) model/generate.py --long-lag --out $(MODEL_CASES)/long_lag_base window 2>&1 \
	  | tee $(MODEL_BUILD)/generate_long_lag_base.log

# Self-tests of the model, each also seen to fail on its deliberate fault
model-test:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/test_model.py 2>&1 | tee $(MODEL_BUILD)/test_model.log

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(MODEL_GOALS)),)
.DEFAULT_GOAL :=
endif
