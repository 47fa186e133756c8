GDS_ALLOW_EMPTY = fakeram7_.*|fakeregfile_.*
REPORT_CLOCK = openroad -exit -no_init -no_splash -threads 8 $(CURDIR)/scripts/clock_report.tcl

.PHONY: cts route final gds clock-report

cts: $(FLOW_BUILD)/6_cts.odb

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/5_place.odb flow/corners.tcl flow/cts.tcl constraints/func.sdc
	$(OPENROAD_STAGE) flow/cts.tcl > $(FLOW_BUILD)/6_cts.log 2>&1

route: $(FLOW_BUILD)/7_route.odb

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/6_cts.odb flow/route.tcl
	$(OPENROAD_STAGE) flow/route.tcl > $(FLOW_BUILD)/7_route.log 2>&1

final: $(FLOW_BUILD)/8_final.odb

$(FLOW_BUILD)/8_final.odb $(FLOW_BUILD)/8_final.def $(FLOW_BUILD)/8_final.v &: $(FLOW_BUILD)/7_route.odb flow/finish.tcl
	$(OPENROAD_STAGE) flow/finish.tcl > $(FLOW_BUILD)/8_final.log 2>&1

gds: $(FLOW_BUILD)/8_final.gds

$(FLOW_BUILD)/8_final.gds: $(FLOW_BUILD)/8_final.def flow/gds.py
	cd $(CURDIR) && $(PYTHON_EXE) flow/gds.py --def $(FLOW_BUILD)/8_final.def --out $@ \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(FLOW_BUILD)/8_gds.log 2>&1

# insertion delay and skew of clk after the tree, and on the extracted final database
clock-report: $(FLOW_BUILD)/6_cts.odb
	CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_cts.rpt $(REPORT_CLOCK)
	if [ -f $(FLOW_BUILD)/8_final.spef ]; then \
	  CLOCK_DB=$(FLOW_BUILD)/8_final.odb CLOCK_SPEF=$(FLOW_BUILD)/8_final.spef \
	  CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_final.rpt $(REPORT_CLOCK); fi
