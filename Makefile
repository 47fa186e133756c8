SIGNOFF_CONFIG = signoff/tpd.toml
SIGNOFF_JOBS ?= 8

.PHONY: all test model-check vectors unit ci early signoff clean check-xcheck check-scan check-slice

all: place

include flow/stages.mk
include flow/backend.mk

test:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants,goals --out build/signoff/test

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

check-xcheck:
	scripts/reset_xcheck.sh

check-scan: $(FLOW_BUILD)/4_scan.odb
	scripts/scan_shift.sh $(FLOW_BUILD)/4_scan.odb

check-slice: $(FLOW_BUILD)/5_place.odb
	CHECK_DB=$(FLOW_BUILD)/5_place.odb openroad -exit -no_init -no_splash scripts/slice_check.tcl
