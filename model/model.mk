# Model checking of the protocol and the counter pipelines

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 4

.PHONY: model model-tools

# Install the model checker on a new machine
model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

model: model-tools
	MODEL_THREADS=$(MODEL_THREADS) bash model/check.sh $(MODEL_BUILD)
