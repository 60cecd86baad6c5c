# Reference model targets

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py

model-test:
	$(PYTHON) -m pytest -v -p no:cacheprovider $(MODEL_DIR)/test_model.py
