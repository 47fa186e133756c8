FLOW_BUILD = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/tpd/base
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs
OPENROAD_STAGE = cd $(CURDIR) && TPD_ROOT=$(CURDIR) openroad -exit -no_init -no_splash -threads 8

# DFFHQx4 has no scan twin and RVT serves only the port driver and the RTL's clock gate;
# the platform overwrites DONT_USE_CELLS, so it is given on make's command line
TPD_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

.PHONY: synth floorplan place global-route check-flow check-floorplan

synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: flow/config.mk constraints/func.sdc $(wildcard rtl/*.sv)
	$(ORFS) DONT_USE_CELLS="$(TPD_DONT_USE)" synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v

floorplan: $(FLOW_BUILD)/3_pdn.odb

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/setup.tcl flow/floorplan.tcl
	$(OPENROAD_STAGE) flow/floorplan.tcl > $(FLOW_BUILD)/2_floorplan.log 2>&1

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl
	$(OPENROAD_STAGE) flow/pdn.tcl > $(FLOW_BUILD)/3_pdn.log 2>&1

place: $(FLOW_BUILD)/5_place.odb

$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/3_pdn.odb flow/scan.tcl
	$(OPENROAD_STAGE) flow/scan.tcl > $(FLOW_BUILD)/4_scan.log 2>&1

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/4_scan.odb flow/place.tcl constraints/func.sdc
	$(OPENROAD_STAGE) flow/place.tcl > $(FLOW_BUILD)/5_place.log 2>&1

global-route: $(FLOW_BUILD)/5_place.guide

$(FLOW_BUILD)/5_place.guide: $(FLOW_BUILD)/5_place.odb flow/global_route.tcl
	$(OPENROAD_STAGE) flow/global_route.tcl > $(FLOW_BUILD)/5_global_route.log 2>&1

check-flow: $(FLOW_BUILD)/5_place.odb
	cd $(CURDIR) && openroad -exit -no_init -no_splash scripts/flow_check.tcl

check-floorplan: $(FLOW_BUILD)/5_place.odb
	cd $(CURDIR) && openroad -exit -no_init -no_splash scripts/floorplan_check.tcl
