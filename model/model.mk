# Protocol models

MODEL_OUTPUT ?= build/model
MODEL_THREADS ?= 4

.PHONY: model
model:
	sh model/run.sh $(MODEL_OUTPUT) $(MODEL_THREADS)
