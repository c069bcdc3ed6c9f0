# Peel protocol models (the reference model's tests run in CI as model-test)
#
# The models run outside CI. They need the model checker from Debian:
#   apt-get update && apt-get install rumur
# Every run must end within 300 s on four threads; check_models.py fails one
# that does not, and fails any planted fault that the models do not catch.

MODEL_BUILD := $(BUILD)/model

.PHONY: model

model:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	python3 model/check_models.py --build $(MODEL_BUILD)
