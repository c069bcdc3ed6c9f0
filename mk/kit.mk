# Seven-layer kit, built from the installed ASAP7 platform

KIT_DIR := $(BUILD)/kit
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_7m.lef

.PHONY: kit
kit: $(KIT_TECH_LEF)

$(KIT_TECH_LEF): scripts/make_kit.py
	python3 scripts/make_kit.py --out $(KIT_DIR)
