# Reference model and the testbench's runs

MODEL_PYTHON ?= python3
MODEL_BUILD := build/model
MODEL_CASES ?= tests/cases
MODEL_GOALS := model model-fast model-test

.PHONY: $(MODEL_GOALS)

# Regenerate the stimulus and expected results of every run
model:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/generate.py --out $(MODEL_CASES) 2>&1 | tee $(MODEL_BUILD)/generate.log

# The same runs timed at the fast grade's period, for the fast sign-off. The
# model cannot time reset_lane (its search for a stop never ends) or apb (an
# access meets a lane in transition) at that period, so they are left out.
MODEL_FAST_RUNS ?= workload reset_dsp reset_ref reset_apb ref_gap window stamps latency ref_lost main_taps
model-fast:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/generate.py --out $(MODEL_CASES)/fast --period 7.7160 $(MODEL_FAST_RUNS) 2>&1 | tee $(MODEL_BUILD)/generate_fast.log

# Self-tests of the model, each also seen to fail on its deliberate fault
model-test:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/test_model.py 2>&1 | tee $(MODEL_BUILD)/test_model.log

# Leave the project's default goal to the main makefile
ifneq ($(filter $(.DEFAULT_GOAL),$(MODEL_GOALS)),)
.DEFAULT_GOAL :=
endif
