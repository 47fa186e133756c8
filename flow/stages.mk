FLOW_BUILD = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/tpd/base
# make, not $(MAKE), since the command is part of the stage's key and $(MAKE) is the caller's path
ORFS = make -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs
OPENROAD_STAGE = env TPD_ROOT=$(CURDIR) openroad -exit -no_init -no_splash -threads 8

# a stage runs when the content of its inputs, its command or the previous stage's key
# has changed, never by file dates; make -n, -q and -t still call the wrapper, which
# then only says what it would run
SHORT_FLAGS = $(firstword -$(MAKEFLAGS))
DRY_RUN = $(if $(findstring n,$(SHORT_FLAGS))$(findstring q,$(SHORT_FLAGS))$(findstring t,$(SHORT_FLAGS)),--dry-run)
RUN_STAGE = flow/run_stage.sh --keys $(FLOW_BUILD)/keys $(DRY_RUN)

# DFFHQx4 has no scan twin and RVT serves only the port driver and the RTL's clock gate;
# the platform overwrites DONT_USE_CELLS, so it is given on make's command line
TPD_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
RTL_FILES = $(sort $(wildcard rtl/*.sv))

.PHONY: synth floorplan scan place global-route check-flow check-floorplan

# ORFS judges by dates, so its work folder starts empty
synth:
	+@$(RUN_STAGE) synth --reads "flow/config.mk constraints/func.sdc $(RTL_FILES)" \
	  --writes "$(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/1_synth.v" --log $(FLOW_BUILD)/1_synth.log -- \
	  sh -c 'rm -rf $(FLOW_BUILD)/orfs && $(ORFS) DONT_USE_CELLS="$(TPD_DONT_USE)" synth && cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v'

floorplan: synth
	+@$(RUN_STAGE) floorplan --after synth --reads "flow/setup.tcl flow/wire_rc.tcl flow/floorplan.tcl constraints/func.sdc" \
	  --writes $(FLOW_BUILD)/2_floorplan.odb --log $(FLOW_BUILD)/2_floorplan.log -- $(OPENROAD_STAGE) flow/floorplan.tcl
	+@$(RUN_STAGE) pdn --after floorplan --reads "flow/setup.tcl flow/wire_rc.tcl flow/pdn.tcl constraints/func.sdc" \
	  --writes $(FLOW_BUILD)/3_pdn.odb --log $(FLOW_BUILD)/3_pdn.log -- $(OPENROAD_STAGE) flow/pdn.tcl

scan: floorplan
	+@$(RUN_STAGE) scan --after pdn --reads "flow/setup.tcl flow/wire_rc.tcl flow/scan.tcl constraints/func.sdc" \
	  --writes "$(FLOW_BUILD)/4_scan.odb $(FLOW_BUILD)/scan_chains.tsv" --log $(FLOW_BUILD)/4_scan.log -- $(OPENROAD_STAGE) flow/scan.tcl

place: scan
	+@$(RUN_STAGE) place --after scan --reads "flow/setup.tcl flow/wire_rc.tcl flow/place.tcl flow/scan_ports.tcl constraints/func.sdc" \
	  --writes "$(FLOW_BUILD)/5_place.odb $(FLOW_BUILD)/slice_sites.tsv" --log $(FLOW_BUILD)/5_place.log -- $(OPENROAD_STAGE) flow/place.tcl

global-route: place
	+@$(RUN_STAGE) global_route --after place --reads "flow/setup.tcl flow/wire_rc.tcl flow/global_route.tcl constraints/func.sdc" \
	  --writes $(FLOW_BUILD)/5_place.guide --log $(FLOW_BUILD)/5_global_route.log -- $(OPENROAD_STAGE) flow/global_route.tcl

check-flow: place
	cd $(CURDIR) && openroad -exit -no_init -no_splash scripts/flow_check.tcl

check-floorplan: place
	cd $(CURDIR) && openroad -exit -no_init -no_splash scripts/floorplan_check.tcl
