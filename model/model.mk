# ============================================================================
# model.mk
# Reference model checks, test cases and Murphi runs
# ============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT    := $(abspath $(MODEL_DIR)/..)
MODEL_BUILD   := $(MODEL_ROOT)/build/model
MODEL_PYTHON  ?= python3

export PYTHONDONTWRITEBYTECODE := 1

.PHONY: cases model model_test

# ============================================================================
# Reference model and test cases
# ============================================================================

model_test:
	cd $(MODEL_DIR) && $(MODEL_PYTHON) test_bw_model.py

cases: model_test
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_ROOT)/tests/cases

# ============================================================================
# Murphi models (outside CI)
# ============================================================================

model:
	MURPHI_THREADS=2 MURPHI_TIMEOUT=300 $(MODEL_DIR)/murphi/run_model.sh \
	  $(MODEL_DIR)/murphi/buffer_protocol.m $(MODEL_BUILD)/murphi
	MURPHI_THREADS=2 MURPHI_TIMEOUT=300 $(MODEL_DIR)/murphi/run_model.sh \
	  $(MODEL_DIR)/murphi/fill_pipeline.m $(MODEL_BUILD)/murphi \
	  --deadlock-detection off
