# Mountaineer-DBF build and test targets

PYTHON ?= python3
BUILD ?= build

.PHONY: help model-test

help:
	@echo "make model-test   run the reference model's known-answer tests"

# Run the model tests
model-test:
	mkdir -p $(BUILD)/model
	PYTHONPYCACHEPREFIX=$(BUILD)/model/pycache $(PYTHON) -m pytest -q -p no:cacheprovider model
