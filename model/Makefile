# Model runs outside CI: make -C model <target>
PYTHON ?= python3
ROOT   := ..
BUILD  := $(ROOT)/build/model

.PHONY: test tables cases cases-long quality

test:
	cd $(ROOT) && $(PYTHON) -m pytest tests/model -q

tables:
	$(PYTHON) gen_tables.py

cases:
	$(PYTHON) cases.py

cases-long:
	$(PYTHON) cases.py --output $(BUILD)/cases --long 20

quality:
	mkdir -p $(BUILD)
	$(PYTHON) quality.py | tee $(BUILD)/quality.txt
