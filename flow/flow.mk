# DESIGN
TOP ?= hron_mmu
FLOW_OUT ?= build/$(TOP)
FLOW_STAMPS ?= $(FLOW_OUT)/stamps
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

ifndef TOOLS_MK
include tools/tools.mk
endif

# STAMPS
# A stage runs again only when the content of its inputs changes, not their dates.
define content_stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_STAMPS)/synth: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/floorplan: $(FLOW_OUT)/synth.v $(SDC_FILES) flow/setup.tcl flow/scan.tcl flow/floorplan.tcl flow/power.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/place: $(FLOW_OUT)/floorplan.odb flow/setup.tcl flow/scan.tcl flow/place.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/cts: $(FLOW_OUT)/place.odb flow/setup.tcl flow/cts.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/route: $(FLOW_OUT)/cts.odb flow/setup.tcl flow/route.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/final: $(FLOW_OUT)/route.odb flow/setup.tcl flow/final.tcl FORCE
	$(content_stamp)

# STAGES
.PHONY: synth floorplan place cts route final gds flow check-floorplan check-floorplan-bad early-place picture FORCE
synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
place: $(FLOW_OUT)/place.odb
cts: $(FLOW_OUT)/cts.odb
route: $(FLOW_OUT)/route.odb
final: $(FLOW_OUT)/final.odb
gds: $(FLOW_OUT)/final.gds
flow: route

# GDS
# The cell layouts are merged into the routed DEF by KLayout; the SRAMs have no layout.
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef
PLATFORM_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb flow/gds.py
	GDS_LEFS="$(PLATFORM_LEFS)" GDS_CELLS="$(PLATFORM_GDS)" GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	GDS_DEF=$(FLOW_OUT)/final.def GDS_OUT=$@ klayout -zz -r flow/gds.py > $(FLOW_OUT)/logs/gds.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/gds.log; exit 1)

# CHECKS
# The placed design against the floorplan and scan targets; the bad case must fail.
check-floorplan: $(FLOW_OUT)/place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_OUT)/place.def --lefs "$(PLATFORM_LEFS)" --flow flow

# The bad case must end with the check's own verdict, so that a crash does not pass for it.
check-floorplan-bad:
	@mkdir -p $(FLOW_OUT)/logs
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --lefs "$(PLATFORM_LEFS)" --flow flow \
	  > $(FLOW_OUT)/logs/check_floorplan_bad.log; test $$? -eq 1
	grep -q "stands S, not upright" $(FLOW_OUT)/logs/check_floorplan_bad.log
	grep -q "^check_floorplan: FAIL" $(FLOW_OUT)/logs/check_floorplan_bad.log
	@echo "check_floorplan fails on the bad case, as it must"

# The placed DEF under the name that the sign-off targets use.
$(FLOW_OUT)/placed.def: $(FLOW_OUT)/place.odb
	cp $(FLOW_OUT)/place.def $@

early-place: $(FLOW_OUT)/place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_OUT)/place.def --out $(FLOW_OUT)/early

# PICTURE
picture: $(FLOW_OUT)/route.odb
	PICTURE_LEFS="$(PLATFORM_LEFS)" PICTURE_DEF=$(FLOW_OUT)/route.def PICTURE_PNG=doc/layout.png \
	PICTURE_HIDE="M1 M2 V1 M8 M9 V7 V8" PICTURE_WIDTH=640 PICTURE_HEIGHT=410 klayout -zz -r flow/picture.py
