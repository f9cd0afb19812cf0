# ----------------------------------------------------------------------------
# model.mk : protocol model checks, run outside CI
# ----------------------------------------------------------------------------

MODEL_DIR ?= model

.PHONY: model
model:
	sh $(MODEL_DIR)/run.sh
