GDS_ALLOW_EMPTY = fakeram7_.*|fakeregfile_.*
REPORT_CLOCK = openroad -exit -no_init -no_splash -threads 8 $(CURDIR)/scripts/clock_report.tcl

.PHONY: cts route eco final gds clock-report port-report

cts: place
	+@$(RUN_STAGE) cts --after place --reads "flow/corners.tcl flow/wire_rc.tcl flow/cts.tcl flow/shift_repair.tcl constraints/func.sdc" \
	  --writes $(FLOW_BUILD)/6_cts.odb --log $(FLOW_BUILD)/6_cts.log -- $(OPENROAD_STAGE) flow/cts.tcl

route: cts
	+@$(RUN_STAGE) route --after cts --reads "flow/corners.tcl flow/wire_rc.tcl flow/route.tcl flow/routing.tcl flow/shift_repair.tcl constraints/func.sdc" \
	  --writes $(FLOW_BUILD)/7_route.odb --log $(FLOW_BUILD)/7_route.log -- $(OPENROAD_STAGE) flow/route.tcl

eco: route
	+@$(RUN_STAGE) eco --after route --reads "flow/corners.tcl flow/wire_rc.tcl flow/eco.tcl flow/routing.tcl flow/shift_repair.tcl constraints/func.sdc" \
	  --writes $(FLOW_BUILD)/7_eco.odb --log $(FLOW_BUILD)/7_eco.log -- $(OPENROAD_STAGE) flow/eco.tcl

final: eco
	+@$(RUN_STAGE) final --after eco --reads "flow/corners.tcl flow/wire_rc.tcl flow/finish.tcl flow/routing.tcl constraints/func.sdc" \
	  --writes "$(addprefix $(FLOW_BUILD)/8_final.,odb def v spef)" --log $(FLOW_BUILD)/8_final.log -- \
	  $(OPENROAD_STAGE) flow/finish.tcl

gds: final
	+@$(RUN_STAGE) gds --after final --reads flow/gds.py --writes $(FLOW_BUILD)/8_final.gds --log $(FLOW_BUILD)/8_gds.log -- \
	  $(PYTHON_EXE) flow/gds.py --def $(FLOW_BUILD)/8_final.def --out $(FLOW_BUILD)/8_final.gds --allow-empty '$(GDS_ALLOW_EMPTY)'

# insertion delay and skew of clk after the tree, and on the extracted final database
clock-report: cts
	CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_cts.rpt $(REPORT_CLOCK)
	if [ -f $(FLOW_BUILD)/8_final.spef ]; then \
	  CLOCK_DB=$(FLOW_BUILD)/8_final.odb CLOCK_SPEF=$(FLOW_BUILD)/8_final.spef \
	  CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_final.rpt $(REPORT_CLOCK); fi

# worst slack of the port paths at each corner on the extracted final database
port-report: final
	openroad -exit -no_init -no_splash -threads 2 $(CURDIR)/scripts/port_report.tcl

VIEWS = $(CURDIR)/build/views
OPENROAD_VIEWS = env TPD_ROOT=$(CURDIR) TPD_VIEWS=$(VIEWS) openroad -exit -no_init -no_splash -threads 2

.PHONY: views

# each timing model in a session that loads its corner alone
VIEW_READS = flow/corners.tcl flow/wire_rc.tcl flow/views.tcl constraints/func.sdc

views: gds
	+@$(RUN_STAGE) views_slow --after final --reads "$(VIEW_READS)" \
	  --writes "$(VIEWS)/tpd_slow.lib $(VIEWS)/tpd.lef" --log $(FLOW_BUILD)/9_views_slow.log -- \
	  env TPD_CORNERS=slow $(OPENROAD_VIEWS) flow/views.tcl
	+@$(RUN_STAGE) views_typical --after final --reads "$(VIEW_READS)" \
	  --writes $(VIEWS)/tpd_typical.lib --log $(FLOW_BUILD)/9_views_typical.log -- \
	  env TPD_CORNERS=typical $(OPENROAD_VIEWS) flow/views.tcl
	+@$(RUN_STAGE) views_fast --after final --reads "$(VIEW_READS)" \
	  --writes $(VIEWS)/tpd_fast.lib --log $(FLOW_BUILD)/9_views_fast.log -- \
	  env TPD_CORNERS=fast $(OPENROAD_VIEWS) flow/views.tcl
	cp $(FLOW_BUILD)/8_final.v $(VIEWS)/tpd.v
	cp $(FLOW_BUILD)/8_final.spef $(VIEWS)/tpd.spef
	cp $(FLOW_BUILD)/8_final.gds $(VIEWS)/tpd.gds
	cp constraints/func.sdc $(VIEWS)/tpd_func.sdc
	cp constraints/shift.sdc $(VIEWS)/tpd_shift.sdc
	$(OPENROAD_VIEWS) flow/views_check.tcl
