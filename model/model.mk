# Reference model targets, for inclusion in the top Makefile or for make -f model/model.mk
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

.PHONY: vectors vectors-check model-test

vectors:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_DIR)/../tests/cases

# Fails when the committed vector files differ from what the generator writes now.
vectors-check: vectors
	git diff --exit-code -- $(MODEL_DIR)/../tests/cases
	test -z "$$(git status --porcelain -- $(MODEL_DIR)/../tests/cases)"

model-test:
	$(PYTHON) $(MODEL_DIR)/../tests/model/test_model.py
