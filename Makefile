SIGNOFF_CONFIG = signoff/tpd.toml
SIGNOFF_JOBS ?= 8

.PHONY: all test model-check vectors unit ci early signoff clean

all: place

include flow/stages.mk

test:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/test

model-check:
	python3 model/test_model.py

vectors:
	python3 model/generate.py

unit:
	tests/unit/run_datapath.sh

early: $(FLOW_BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/5_place.odb --out build/signoff/early

ci: model-check test place check-flow check-floorplan early

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/flow build/signoff
