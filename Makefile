SIGNOFF_CONFIG = signoff/tpd.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
CHECKS = build/checks

.PHONY: all test test-placed model-check vectors unit ci early signoff clean check-xcheck check-scan check-slice check-own

all: place

include flow/stages.mk
include flow/backend.mk

test:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/test

# the goals take the bench's figures and the die area, which the placed database already has
test-placed: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants,placement,goals \
	  -D final=$(FLOW_BUILD)/5_place --out build/signoff/test

model-check:
	python3 model/test_model.py

vectors:
	python3 model/generate.py

unit:
	tests/unit/run_datapath.sh

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/5_place.odb --out build/signoff/early

ci: model-check test-placed check-flow check-floorplan early eco1-test

# The sign-offs and the own checks run even when one of them has failed, so that every
# report is complete, and the target fails at the end. The ECO is built only after the
# release's sign-off, so that a failing ECO holds up none of the release's checks.
signoff: views
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/*.failed
	@$(MAKE) --no-print-directory check-own || touch $(CHECKS)/check-own.failed
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/tpd || touch $(CHECKS)/signoff.failed
	@if $(MAKE) --no-print-directory eco1-views; then \
	  $(MAKE) --no-print-directory eco1-check-own || touch $(CHECKS)/eco1-check-own.failed; \
	else \
	  touch $(CHECKS)/eco1-build.failed; \
	fi
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/eco1 || touch $(CHECKS)/eco1-signoff.failed
	@failed=""; \
	for step in check-own signoff eco1-build eco1-check-own eco1-signoff; do \
	  if [ -f $(CHECKS)/$$step.failed ]; then failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS, both sign-offs and the own checks of both final databases"

clean:
	rm -rf build/flow build/signoff build/checks build/views

check-xcheck:
	scripts/reset_xcheck.sh

check-scan: scan
	CHECK_OUT=$(CHECKS)/scan_stitched scripts/scan_shift.sh $(FLOW_BUILD)/4_scan.odb

check-slice: place
	CHECK_DB=$(FLOW_BUILD)/5_place.odb openroad -exit -no_init -no_splash scripts/slice_check.tcl

# own checks on the final database
FINAL = $(FLOW_BUILD)/8_final
OPENROAD_CHECK = openroad -exit -no_init -no_splash
OWN_CHECKS = scan xcheck slice flow figures floorplan

.PHONY: $(addprefix own-,$(OWN_CHECKS))

# each check runs, so that one failure hides no other
check-own: final
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own: FAIL:$$failed"; exit 1; fi; \
	echo "check-own: PASS, all $(words $(OWN_CHECKS)) checks"

# the log of check $(1) and its verdict line; a check that prints none has failed
define own_check
@mkdir -p $(CHECKS)/$(1)
@{ $(2); } > $(CHECKS)/$(1)/$(1).log 2>&1; status=$$?; \
verdict=$$(grep -E '^[A-Z][A-Z ]* (PASS|FAIL)' $(CHECKS)/$(1)/$(1).log | tail -n 1); \
case "$$status $$verdict" in \
  "0 "*" PASS"*) echo "$$verdict" ;; \
  *) echo "$${verdict:-$$(echo $(1) | tr a-z A-Z) FAIL: no verdict, the log ends with '$$(tail -n 1 $(CHECKS)/$(1)/$(1).log)'}"; \
     echo "  exit status $$status, log $(CHECKS)/$(1)/$(1).log"; exit 1 ;; \
esac
endef

own-scan:
	$(call own_check,scan,CHECK_OUT=$(CHECKS)/scan NETLIST=$(FINAL).v scripts/scan_shift.sh)

# the four-state simulation runs on the RTL, since the script takes no netlist
own-xcheck:
	$(call own_check,xcheck,scripts/reset_xcheck.sh)

own-slice:
	$(call own_check,slice,CHECK_DB=$(FINAL).odb $(OPENROAD_CHECK) scripts/slice_check.tcl)

own-flow:
	$(call own_check,flow,CHECK_DB=$(FINAL).odb $(OPENROAD_CHECK) scripts/flow_check.tcl)

own-figures:
	$(call own_check,figures,CHECK_DB=$(FINAL).odb CHECK_SPEF=$(FINAL).spef CHECK_REPORT=$(CHECKS)/figures/figures.rpt \
	  $(OPENROAD_CHECK) -threads 2 scripts/figures_check.tcl)

own-floorplan:
	$(call own_check,floorplan,CHECK_DB=$(FINAL).odb $(OPENROAD_CHECK) scripts/floorplan_check.tcl)

include eco/eco1.mk
