ECO1_BUILD = $(CURDIR)/build/eco1
ECO1_SOURCE = build/eco1/src
ECO1_FINAL = $(ECO1_BUILD)/8_final
ECO1_SIGNOFF_CONFIG = signoff/tpd_eco1.toml

.PHONY: eco1-source eco1-synth eco1 eco1-gds eco1-views eco1-check-own eco1-test eco1-clean

# patched copy of the release's sources
eco1-source:
	+@$(RUN_STAGE) eco1_source --reads "eco/apply_patch.sh eco/eco1.patch design.json $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/macros/*.sv))" \
	  --writes "$(ECO1_SOURCE)/design.json $(ECO1_SOURCE)/rtl/tpd_regs.sv $(ECO1_SOURCE)/tb/tpd_tb.sv" --log $(ECO1_BUILD)/0_source.log -- \
	  eco/apply_patch.sh eco/eco1.patch $(ECO1_SOURCE)

# synthesis of the patched RTL, which equiv compares with the ECO's netlist
ECO1_RESULTS = $(ECO1_BUILD)/orfs/results/asap7/tpd/base
ECO1_ORFS = make -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO1_BUILD)/orfs
ECO1_RTL_FILES = $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))
ECO1_VERILOG = $(CURDIR)/$(ECO1_SOURCE)/rtl/tpd_pkg.sv $(addprefix $(CURDIR)/,$(filter-out %/tpd_pkg.sv,$(ECO1_RTL_FILES)))

eco1-synth: eco1-source
	+@$(RUN_STAGE) eco1_synth --after eco1_source --reads "flow/config.mk constraints/func.sdc $(ECO1_RTL_FILES)" \
	  --writes "$(ECO1_RESULTS)/1_synth.odb $(ECO1_BUILD)/1_synth.v" --log $(ECO1_BUILD)/1_synth.log -- \
	  sh -c 'rm -rf $(ECO1_BUILD)/orfs && $(ECO1_ORFS) DONT_USE_CELLS="$(TPD_DONT_USE)" VERILOG_FILES="$(ECO1_VERILOG)" synth \
	    && cp $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_BUILD)/1_synth.v'

# physical ECO on the release's routed and extracted database: the gate-level patch and
# its placement, then the route of the nets that it changed
ECO1_EDIT_READS = eco/eco1_edit.tcl eco/eco1_patch.sv flow/corners.tcl flow/wire_rc.tcl constraints/func.sdc
ECO1_ROUTE_READS = eco/eco1_route.tcl flow/corners.tcl flow/wire_rc.tcl flow/routing.tcl constraints/func.sdc
OPENROAD_ECO1 = env TPD_ROOT=$(CURDIR) TPD_BUILD=$(ECO1_BUILD) openroad -exit -no_init -no_splash -threads 12

eco1: final eco1-synth
	+@$(RUN_STAGE) eco1_edit --after final --reads "$(ECO1_EDIT_READS)" \
	  --writes "$(ECO1_BUILD)/eco1_placed.odb $(ECO1_BUILD)/eco1_nets.txt $(ECO1_BUILD)/scan_chains.tsv" \
	  --log $(ECO1_BUILD)/8_eco1_edit.log -- $(OPENROAD_ECO1) eco/eco1_edit.tcl
	+@$(RUN_STAGE) eco1_route --after eco1_edit --reads "$(ECO1_ROUTE_READS)" \
	  --writes "$(addprefix $(ECO1_FINAL).,odb def v spef)" --log $(ECO1_BUILD)/8_eco1_route.log -- \
	  $(OPENROAD_ECO1) eco/eco1_route.tcl

eco1-gds: eco1
	+@$(RUN_STAGE) eco1_gds --after eco1_route --reads flow/gds.py --writes $(ECO1_FINAL).gds --log $(ECO1_BUILD)/8_gds.log -- \
	  $(PYTHON_EXE) flow/gds.py --def $(ECO1_FINAL).def --out $(ECO1_FINAL).gds --allow-empty '$(GDS_ALLOW_EMPTY)'

# hand-off views of the ECO's database, each timing model in a session of its own corner
ECO1_VIEWS = $(VIEWS)/eco1
OPENROAD_ECO1_VIEWS = env TPD_ROOT=$(CURDIR) TPD_BUILD=$(ECO1_BUILD) TPD_VIEWS=$(ECO1_VIEWS) openroad -exit -no_init -no_splash -threads 2

eco1-views: eco1-gds
	+@$(RUN_STAGE) eco1_views_slow --after eco1_route --reads "$(VIEW_READS)" \
	  --writes "$(ECO1_VIEWS)/tpd_slow.lib $(ECO1_VIEWS)/tpd.lef" --log $(ECO1_BUILD)/9_views_slow.log -- \
	  env TPD_CORNERS=slow $(OPENROAD_ECO1_VIEWS) flow/views.tcl
	+@$(RUN_STAGE) eco1_views_typical --after eco1_route --reads "$(VIEW_READS)" \
	  --writes $(ECO1_VIEWS)/tpd_typical.lib --log $(ECO1_BUILD)/9_views_typical.log -- \
	  env TPD_CORNERS=typical $(OPENROAD_ECO1_VIEWS) flow/views.tcl
	+@$(RUN_STAGE) eco1_views_fast --after eco1_route --reads "$(VIEW_READS)" \
	  --writes $(ECO1_VIEWS)/tpd_fast.lib --log $(ECO1_BUILD)/9_views_fast.log -- \
	  env TPD_CORNERS=fast $(OPENROAD_ECO1_VIEWS) flow/views.tcl
	cp $(ECO1_FINAL).v $(ECO1_VIEWS)/tpd.v
	cp $(ECO1_FINAL).spef $(ECO1_VIEWS)/tpd.spef
	cp $(ECO1_FINAL).gds $(ECO1_VIEWS)/tpd.gds
	cp constraints/func.sdc $(ECO1_VIEWS)/tpd_func.sdc
	cp constraints/shift.sdc $(ECO1_VIEWS)/tpd_shift.sdc
	$(OPENROAD_ECO1_VIEWS) flow/views_check.tcl

# make views writes the ECO's views too. Under make signoff they are built after the
# release's sign-off, so that a failing ECO holds up none of the release's checks.
ifneq ($(filter views,$(MAKECMDGOALS)),)
views: eco1-views
endif

# own checks on the ECO's final database, against the release's slice sites and its
# synthesis, whose floorplan the ECO keeps
eco1-own-%: CHECKS = build/checks/eco1

.PHONY: $(addprefix eco1-own-,$(OWN_CHECKS))

eco1-check-own: eco1
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory eco1-own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-check-own: FAIL:$$failed"; exit 1; fi; \
	echo "eco1-check-own: PASS, all $(words $(OWN_CHECKS)) checks"

eco1-own-scan:
	$(call own_check,scan,CHECK_OUT=$(CHECKS)/scan NETLIST=$(ECO1_FINAL).v scripts/scan_shift.sh)

eco1-own-xcheck:
	$(call own_check,xcheck,CHECK_OUT=$(CHECKS)/xcheck CHECK_RTL=$(ECO1_SOURCE)/rtl scripts/reset_xcheck.sh)

eco1-own-slice:
	$(call own_check,slice,CHECK_DB=$(ECO1_FINAL).odb CHECK_TABLE=$(FLOW_BUILD)/slice_sites.tsv $(OPENROAD_CHECK) scripts/slice_check.tcl)

eco1-own-flow:
	$(call own_check,flow,CHECK_DB=$(ECO1_FINAL).odb $(OPENROAD_CHECK) scripts/flow_check.tcl)

eco1-own-figures:
	$(call own_check,figures,CHECK_DB=$(ECO1_FINAL).odb CHECK_SPEF=$(ECO1_FINAL).spef CHECK_REPORT=$(CHECKS)/figures/figures.rpt \
	  $(OPENROAD_CHECK) -threads 2 scripts/figures_check.tcl)

eco1-own-floorplan:
	$(call own_check,floorplan,CHECK_DB=$(ECO1_FINAL).odb CHECK_SYNTH=$(FLOW_RESULTS)/1_synth.odb \
	  CHECK_SLICES=$(FLOW_BUILD)/slice_sites.tsv $(OPENROAD_CHECK) scripts/floorplan_check.tcl)

# the ECO's function on the patched sources, which needs no layout
eco1-test: eco1-source
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/eco1-test

eco1-clean:
	rm -rf build/eco1 build/views/eco1 build/checks/eco1 build/signoff/eco1 build/signoff/eco1-test

clean: eco1-clean
