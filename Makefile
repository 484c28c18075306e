# Echinus-A2A

PYTHON ?= python3

.PHONY: ci lock model-test model

ci: lock model-test

lock:
	signoff lock

model-test:
	$(PYTHON) model/test_model.py

model:
	bash model/run_models.sh
