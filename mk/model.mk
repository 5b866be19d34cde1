# Reference model cases

MODEL_SOURCES := $(wildcard model/straiten_model/*.py)
MODEL_CASE_FILES := $(sort $(wildcard tests/cases/*.json))
MODEL_CASES := $(basename $(notdir $(MODEL_CASE_FILES)))
MODEL_CI_CASES := $(basename $(notdir $(if $(MODEL_CASE_FILES),$(shell grep -l '"suite": "ci"' $(MODEL_CASE_FILES)))))

.PHONY: cases cases-ci model-bound model-curves

cases: $(MODEL_CASES:%=$(BUILD)/cases/%/expect.txt)
	@test -n "$(MODEL_CASES)" || { echo "no case files in tests/cases"; exit 1; }
	@echo "built $(words $(MODEL_CASES)) cases in $(BUILD)/cases"

cases-ci: $(MODEL_CI_CASES:%=$(BUILD)/cases/%/expect.txt)
	@test -n "$(MODEL_CI_CASES)" || { echo "no CI case files in tests/cases"; exit 1; }
	@echo "built $(words $(MODEL_CI_CASES)) CI cases in $(BUILD)/cases"

# Keep NumPy on one thread, because its BLAS pool spins up on import and the model has no use for it.
$(BUILD)/cases/%/expect.txt: tests/cases/%.json $(MODEL_SOURCES)
	OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 PYTHONPATH=model $(PYTHON) -m straiten_model.cases --case $< --out $(@D)

# Fixed-point error against the floating-point model
model-bound:
	@test -n "$(MODEL_CASES)" || { echo "no case files in tests/cases"; exit 1; }
	OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 PYTHONPATH=model $(PYTHON) -m straiten_model.bound --case $(MODEL_CASE_FILES)

# Error of the stepped weight and gain curves against exact depth-dependent weights
model-curves:
	OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 PYTHONPATH=model $(PYTHON) -m straiten_model.curves
