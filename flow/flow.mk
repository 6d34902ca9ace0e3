# DESIGN
LEVEL ?= hron_mmu
TOP ?= hron_mmu
FLOW_OUT ?= build/$(LEVEL)
FLOW_STAMPS ?= $(FLOW_OUT)/stamps
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_JSON := $(if $(filter hron_mmu,$(LEVEL)),design.json,designs/$(LEVEL).json)
# The level whose outline, macros and pins a layout takes (plan_level in its flow settings).
PLAN_LEVEL := $(if $(filter hron_mmu8_layout2 hron_mmu8_eco2 hron_mmu8_eco3 hron_mmu8_eco4,$(LEVEL)),hron_mmu8,$(if $(filter hron_mmu_eco1 hron_mmu_eco2 hron_mmu_eco3,$(LEVEL)),hron_mmu,$(LEVEL)))
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in (json.load(open("$(DESIGN_JSON)")).get("defines") or {}).items()))')
export DESIGN_JSON
FUNC_SDC := constraints/func.sdc
FLOW_MODES := func shift bist
SDC_FILES := $(wildcard constraints/*.sdc)

ifndef TOOLS_MK
include tools/tools.mk
endif

# STAMPS
# A stage runs again only when the content of its inputs changes, not their dates. A level's own
# settings count among the inputs of every layout stage, its hold margins from the tree on.
LEVEL_SETTINGS := $(wildcard flow/settings/$(LEVEL).tcl)
# The routed DEF whose pins a level takes (pins_from in its settings).
PIN_SOURCE := $(if $(filter hron_mmu_eco1 hron_mmu_eco2 hron_mmu_eco3,$(LEVEL)),build/hron_mmu/final.def)
HOLD_SETTINGS := $(wildcard flow/settings/$(LEVEL)_hold.tcl)
define content_stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The level's defines count among synthesis inputs.
$(FLOW_STAMPS)/synth: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@(echo "defines: $(RTL_DEFINES)"; cat $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FLOW_STAMPS)/floorplan: $(FLOW_OUT)/synth.v $(SDC_FILES) flow/setup.tcl $(LEVEL_SETTINGS) $(PIN_SOURCE) tools/hooks/layout.tcl flow/scan.tcl flow/floorplan.tcl flow/regions.tcl flow/pins.tcl flow/power.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/place: $(FLOW_OUT)/floorplan.odb flow/setup.tcl $(LEVEL_SETTINGS) tools/hooks/layout.tcl flow/scan.tcl flow/place.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/cts: $(FLOW_OUT)/place.odb flow/setup.tcl $(LEVEL_SETTINGS) $(HOLD_SETTINGS) tools/hooks/layout.tcl flow/cts.tcl flow/scan.tcl flow/scan_order.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/route: $(FLOW_OUT)/cts.odb flow/setup.tcl $(LEVEL_SETTINGS) $(HOLD_SETTINGS) tools/hooks/layout.tcl flow/route.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/eco: $(FLOW_OUT)/route.odb flow/setup.tcl $(LEVEL_SETTINGS) $(HOLD_SETTINGS) tools/hooks/layout.tcl flow/eco.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/final: $(FLOW_OUT)/eco.odb flow/setup.tcl $(LEVEL_SETTINGS) $(HOLD_SETTINGS) tools/hooks/layout.tcl flow/final.tcl FORCE
	$(content_stamp)

# STAGES
.PHONY: synth floorplan place cts route eco final gds flow check-floorplan check-floorplan-bad early-place picture \
  signoff-quick scan-shift scan-shift-bad layout-checks layout-checks-bad ci-flow ci-checks views equivalence FORCE
synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
place: $(FLOW_OUT)/place.odb
cts: $(FLOW_OUT)/cts.odb
route: $(FLOW_OUT)/route.odb
eco: $(FLOW_OUT)/eco.odb
final: $(FLOW_OUT)/final.odb
gds: $(FLOW_OUT)/final.gds
flow: gds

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
# The floorplan and the final layout against the outline, Vt, scan, pin and layer targets.
# The eight-thread level is also held to its pin plan, and its tiles to their macros at
# global placement.
LEVEL_CHECKS = $(if $(filter hron_mmu8,$(PLAN_LEVEL)),--pin-plan $(FLOW_OUT)/reports/pin_plan.csv --global-place $(FLOW_OUT)/place_global.def)
check-floorplan: $(FLOW_OUT)/final.odb
	python3 scripts/check_floorplan.py --floorplan $(FLOW_OUT)/floorplan.def --def $(FLOW_OUT)/final.def \
	  --lefs "$(PLATFORM_LEFS)" --flow flow --level $(PLAN_LEVEL) $(LEVEL_CHECKS)

# Every target must fail on the bad cases, each with its own message, and the check must end with
# its own verdict, so that a crash does not pass for it.
CHECK_BAD_MESSAGES := "core is .* not 1.6:1" "start utilization .* not 66%" "of the cells are SLVT" \
  "stands S, not upright" "lies in the keep-out" "is on the right edge, not the left" \
  "scan chains hold .* more than one apart" "scan flops are on no chain" "is routed on M8" "^check_floorplan: FAIL"
ifeq ($(PLAN_LEVEL),hron_mmu8)
# Bad copies of the level's own layout: a pin off its plan, two pins swapped, tile 6 far from
# its macros and an overfull thread band.
CHECK_BAD8_MESSAGES := "pin req_ea.5. is at .* as planned" "group response is not in bit order" \
  "tile 6 lies .* from its macros" "the thread band is .* dense, over 70%" "^check_floorplan: FAIL"
check-floorplan-bad: $(FLOW_OUT)/final.odb
	python3 tests/cases/floorplan8_bad.py $(FLOW_OUT)/final.def $(FLOW_OUT)/place_global.def \
	  $(FLOW_OUT)/logs/floorplan_bad.def $(FLOW_OUT)/logs/floorplan_bad_global.def
	python3 scripts/check_floorplan.py --def $(FLOW_OUT)/logs/floorplan_bad.def --lefs "$(PLATFORM_LEFS)" --flow flow \
	  --level $(PLAN_LEVEL) --pin-plan $(FLOW_OUT)/reports/pin_plan.csv --global-place $(FLOW_OUT)/logs/floorplan_bad_global.def \
	  > $(FLOW_OUT)/logs/check_floorplan_bad.log; test $$? -eq 1
	@for message in $(CHECK_BAD8_MESSAGES); do \
	  grep -q "$$message" $(FLOW_OUT)/logs/check_floorplan_bad.log || { echo "check_floorplan missed: $$message"; exit 1; }; \
	done
	@echo "check_floorplan fails on every bad case, as it must"
else
check-floorplan-bad:
	@mkdir -p $(FLOW_OUT)/logs
	python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_bad_start.def --def tests/cases/floorplan_bad.def \
	  --lefs "$(PLATFORM_LEFS)" --flow flow > $(FLOW_OUT)/logs/check_floorplan_bad.log; test $$? -eq 1
	@for message in $(CHECK_BAD_MESSAGES); do \
	  grep -q "$$message" $(FLOW_OUT)/logs/check_floorplan_bad.log || { echo "check_floorplan missed: $$message"; exit 1; }; \
	done
	@echo "check_floorplan fails on every bad case, as it must"
endif

# The placed DEF under the name that the sign-off targets use.
$(FLOW_OUT)/placed.def: $(FLOW_OUT)/place.odb
	cp $(FLOW_OUT)/place.def $@

early-place: $(FLOW_OUT)/place.odb
	signoff run signoff/$(LEVEL).toml -j $(TOOL_THREADS) --early $(FLOW_OUT)/place.def --out build/signoff/$(LEVEL)-early

# Setup, hold, limits and trees on extracted wires, as sign-off measures them.
signoff-quick: $(FLOW_OUT)/final.gds
	signoff run signoff/$(LEVEL).toml -j $(TOOL_THREADS) --only slack,electrical,clocks --out build/signoff/$(LEVEL)-quick

# HOLD BUFFER CENSUS
# The hold buffers of the final netlist by class, and the scan links that carry them. The second
# layout is held to its own targets. The census must fail on a corrupted copy of the netlist, on
# one without hold buffers and on a missed limit, each with its own message.
HOLD_LIMITS = $(if $(filter hron_mmu8_layout2 hron_mmu8_eco2 hron_mmu8_eco3 hron_mmu8_eco4,$(LEVEL)),--max-total 3500 --max-scan 1000)
HOLD_CENSUS = python3 scripts/hold_census.py --lef "$(PLATFORM_LEFS)"
HOLD_CENSUS_BAD := "unparsed statement at line .*: supply1 VDD" "port rc_ready has no input or output declaration" \
  "the clock of .* does not lead back to clk or hclk" "hold buffer .* cannot be traced back: nothing drives census_open" \
  "^hold_census: FAIL .* faults in"
.PHONY: hold-census
hold-census: $(FLOW_OUT)/final.odb
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	$(HOLD_CENSUS) $(FLOW_OUT)/final.v --json $(FLOW_OUT)/reports/hold_census.json $(HOLD_LIMITS)
	python3 tests/cases/hold_census_bad.py $(FLOW_OUT)/final.v $(FLOW_OUT)/logs
	! $(HOLD_CENSUS) $(FLOW_OUT)/logs/hold_census_bad.v > $(FLOW_OUT)/logs/hold_census_bad.log
	@for message in $(HOLD_CENSUS_BAD); do \
	  grep -q "$$message" $(FLOW_OUT)/logs/hold_census_bad.log || { echo "hold_census missed: $$message"; exit 1; }; \
	done
	! $(HOLD_CENSUS) $(FLOW_OUT)/logs/hold_census_no_hold.v > $(FLOW_OUT)/logs/hold_census_no_hold.log
	grep -q "^hold_census: FAULT the netlist has no hold buffers" $(FLOW_OUT)/logs/hold_census_no_hold.log
	! $(HOLD_CENSUS) $(FLOW_OUT)/final.v --max-total 0 --max-scan 0 > $(FLOW_OUT)/logs/hold_census_limits.log
	grep -q "^hold_census: FAIL .* over --max-total 0" $(FLOW_OUT)/logs/hold_census_limits.log
	rm $(FLOW_OUT)/logs/hold_census_bad.v $(FLOW_OUT)/logs/hold_census_no_hold.v
	@echo "hold_census fails on the bad netlists and on missed limits, as it must"

# HOLD GAP
# The hold slack of every endpoint of a routed layout at FF, in each mode, as the placement
# estimate, the flow's extraction and sign-off's parasitics give it; GAP_SPEF names the latter,
# from a sign-off run of the same layout. The margins in flow/settings come from this table.
GAP_SPEF ?= build/signoff/$(LEVEL)/parasitics/FF.spef
.PHONY: hold-gap
hold-gap: $(FLOW_OUT)/final.odb
	@mkdir -p $(FLOW_OUT)/gap
	for mode in $(FLOW_MODES); do \
	  $(LAYOUT_ENV) FLOW_MODES=$$mode FLOW_CORNERS=fast FLOW_BUILD=$(FLOW_OUT)/gap GAP_DB=$(FLOW_OUT)/final.odb \
	    GAP_SPEF=$(GAP_SPEF) GAP_OUT=$(FLOW_OUT)/gap/$$mode.csv $(LAYOUT) -exit flow/hold_gap.tcl \
	    > $(FLOW_OUT)/gap/$$mode.log 2>&1 || { tail -20 $(FLOW_OUT)/gap/$$mode.log; exit 1; }; \
	done
	set -o pipefail; python3 scripts/hold_gap.py $(foreach mode,$(FLOW_MODES),$(mode)=$(FLOW_OUT)/gap/$(mode).csv) \
	  | tee $(FLOW_OUT)/reports/hold_gap.txt
	! python3 scripts/hold_gap.py func=tests/cases/hold_gap_bad.csv > $(FLOW_OUT)/gap/bad.log
	grep -q "^hold_gap: FAIL .* is no table of the four slacks" $(FLOW_OUT)/gap/bad.log
	@echo "hold_gap fails on a table without the global-route column, as it must"

# SCAN SHIFT
# Every chain of the final netlist flushed in shift mode; the bad case bypasses one flop.
scan-shift: $(FLOW_OUT)/final.odb
	FLOW_OUT=$(FLOW_OUT) bash tests/scan_shift.sh $(FLOW_OUT)/final.v

scan-shift-bad: $(FLOW_OUT)/final.odb
	! FLOW_OUT=$(FLOW_OUT) bash tests/scan_shift.sh $(FLOW_OUT)/final.v tests/cases/scan_broken_chain.txt
	grep -q "scan_shift: chain 5 FAIL" $(FLOW_OUT)/scan_shift_scan_broken_chain/sim.log
	@echo "scan_shift fails on the broken chain, as it must"

# LAYOUT CHECKS FOR CI
# Illegal macros, open supplies, unrouted nets, router violations and negative slack that
# signoff/pending does not list.
layout-checks: $(FLOW_OUT)/final.odb
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/checks.tcl > $(FLOW_OUT)/logs/checks.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/checks.log; exit 1)
	@grep -h "^checks" $(FLOW_OUT)/logs/checks.log

layout-checks-bad: $(FLOW_OUT)/cts.odb
	! $(LAYOUT_ENV) FLOW_CHECK_STAGE=cts $(LAYOUT) -exit flow/checks.tcl > $(FLOW_OUT)/logs/checks_bad.log 2>&1
	grep -q "^checks: FAULT net .* has no wire" $(FLOW_OUT)/logs/checks_bad.log
	grep -q "^checks: FAIL" $(FLOW_OUT)/logs/checks_bad.log
	@echo "layout checks fail on the unrouted database, as they must"

# Through detailed routing at full size, then the checks, equivalence and the scan shift.
ci-flow:
	$(MAKE) final
	$(MAKE) ci-checks

# The checks of ci-flow on a routed layout: the early sign-off of its placement, the router
# checks, equivalence, the floorplan targets and the scan flush, each with its bad case.
ci-checks: $(FLOW_OUT)/final.odb
	signoff run signoff/$(LEVEL).toml -j $(TOOL_THREADS) --early $(FLOW_OUT)/place.def --out build/signoff/$(LEVEL)-early
	$(MAKE) layout-checks layout-checks-bad
	$(MAKE) equivalence
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) scan-shift scan-shift-bad

# VIEWS
# Hand-off views of the final layout: the timing views of each corner in a session of their own,
# then the SDC of every mode as the timer resolves it.
VIEWS := $(FLOW_OUT)/views
VIEW_CORNERS := slow typical fast
views: $(FLOW_OUT)/final.gds
	rm -rf $(VIEWS)/sdc
	@mkdir -p $(VIEWS)/logs
	cp $(FLOW_OUT)/final.gds $(VIEWS)/$(TOP).gds
	cp $(FLOW_OUT)/final.v $(VIEWS)/$(TOP).v
	for corner in $(VIEW_CORNERS); do \
	  $(LAYOUT_ENV) FLOW_MODES=views FLOW_CORNERS=$$corner FLOW_VIEWS=$(VIEWS) FLOW_VIEWS_STEP=corner $(LAYOUT) -exit flow/views.tcl \
	    > $(VIEWS)/logs/views_$$corner.log 2>&1 || { tail -30 $(VIEWS)/logs/views_$$corner.log; exit 1; }; \
	done
	$(LAYOUT_ENV) FLOW_CORNERS="$(VIEW_CORNERS)" FLOW_VIEWS=$(VIEWS) FLOW_VIEWS_STEP=constraints $(LAYOUT) -exit flow/views.tcl \
	  > $(VIEWS)/logs/views_constraints.log 2>&1 || { tail -30 $(VIEWS)/logs/views_constraints.log; exit 1; }
	python3 scripts/scan_chains.py $(FLOW_OUT)/final.v --stitch $(FLOW_OUT)/reports/scan_chains.txt \
	  --rst $(VIEWS)/scan_chains.rst --json $(VIEWS)/scan_chains.json --def $(VIEWS)/scan_chains.def
	cp doc/memory_bist.rst $(VIEWS)/bist.rst
	@ls $(VIEWS)

# COLLAR PATHS
# The functional paths into and out of every SRAM class at SS, in func and in bist, with what
# the collars add. COLLAR_SPEF names extracted parasitics to read; without it the layout is
# extracted here.
COLLAR_SPEF ?=
.PHONY: collar-paths
collar-paths: $(FLOW_OUT)/final.odb
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	$(LAYOUT_ENV) FLOW_MODES="func bist" FLOW_CORNERS=slow COLLAR_SPEF=$(COLLAR_SPEF) $(LAYOUT) -exit flow/collar_paths.tcl \
	  > $(FLOW_OUT)/logs/collar_paths.log 2>&1 || { tail -30 $(FLOW_OUT)/logs/collar_paths.log; exit 1; }
	@grep -h "^collar_paths" $(FLOW_OUT)/logs/collar_paths.log

# VIEW READ-BACK
# OpenROAD reads each corner's timing model, every SDC against the final netlist and the SPEF,
# and the abstract at typical; KLayout finds the abstract's pins in the GDS where the DEF has
# them. Each session must end with its own verdict, so that a crash does not pass for it.
.PHONY: views-check views-check-bad
VIEWS_CHECK := $(FLOW_OUT)/views_check
PYTHON_EXE ?= python3
read_views = set -o pipefail; status=0; \
  for corner in $(VIEW_CORNERS); do \
    VIEWS_DIR=$(1) VIEWS_CORNER=$$corner VIEWS_TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
      openroad -exit -no_init -threads $(TOOL_THREADS) flow/views_check.tcl > $(2)/views_$$corner.log 2>&1 || status=1; \
    grep -q "^views_check: $$corner PASS" $(2)/views_$$corner.log || status=1; \
    grep -h "^views_check" $(2)/views_$$corner.log || { echo "views_check: $$corner ended without a verdict"; tail -5 $(2)/views_$$corner.log; }; \
  done; \
  $(PYTHON_EXE) scripts/check_view_pins.py --lef $(1)/$(TOP).lef --def $(FLOW_OUT)/final.def --gds $(1)/$(TOP).gds \
    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt > $(2)/view_pins.log 2>&1 || status=1; \
  grep -q "^view_pins: PASS" $(2)/view_pins.log || status=1; \
  grep -h "^view_pins" $(2)/view_pins.log || tail -5 $(2)/view_pins.log; \
  test $$status -eq 0

views-check:
	@rm -rf $(VIEWS_CHECK)
	@mkdir -p $(VIEWS_CHECK)
	@set -o pipefail; ($(call read_views,$(VIEWS),$(VIEWS_CHECK))) | tee $(VIEWS_CHECK)/summary.log

# The bad views: an abstract 1.47 um short with three signal pins (one moved, one on another
# layer, clk turned to an output) and VDD alone, on M8 under an obstruction; a functional SDC
# that sources the sign-off helper and names a misspelt port and a module's pin; a SPEF of one
# net; and the fast model in place of the slow one. Each must fail with its own message.
VIEWS_BAD := $(VIEWS_CHECK)_bad
VIEWS_BAD_MESSAGES := "slow: Liberty: the file holds library $(TOP)_fast" "slow: Liberty: nom_voltage" \
  "typical: Liberty: clk tree paths" "SDC func: sources a file" "SDC func: names a path of this machine" \
  "SDC func: unmatched object" "typical: SPEF: .* drivers with loads have no parasitics" \
  "typical: LEF: 3 signal pins" "typical: LEF: 1 pins have another direction" \
  "view_pins: FAULT LEF size" "view_pins: FAULT pin req_valid has moved" "view_pins: FAULT pin l2_req_valid is on M5" \
  "view_pins: FAULT supply pin VDD: .* under an obstruction" "views_check: typical FAIL" "^view_pins: FAIL"
views-check-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/views/sdc
	for file in $(TOP).v $(TOP).gds $(TOP)_typical.lib $(TOP)_fast.lib $(TOP)_slow.spef $(TOP)_fast.spef sdc/shift.sdc sdc/bist.sdc; do \
	  ln -s $(abspath $(VIEWS))/$$file $(VIEWS_BAD)/views/$$file; \
	done
	ln -s $(abspath $(VIEWS))/$(TOP)_fast.lib $(VIEWS_BAD)/views/$(TOP)_slow.lib
	cp tests/cases/views_bad.lef $(VIEWS_BAD)/views/$(TOP).lef
	cp tests/cases/views_bad_func.sdc $(VIEWS_BAD)/views/sdc/func.sdc
	cp tests/cases/views_bad.spef $(VIEWS_BAD)/views/$(TOP)_typical.spef
	! ($(call read_views,$(VIEWS_BAD)/views,$(VIEWS_BAD))) > $(VIEWS_BAD)/summary.log
	@for message in $(VIEWS_BAD_MESSAGES); do \
	  grep -q "$$message" $(VIEWS_BAD)/summary.log || { echo "views_check missed: $$message"; exit 1; }; \
	done
	@echo "the view read-back fails on every bad view, as it must"

# PICTURE
# Cells coloured by unit and macros outlined, from the final DEF. A saved layout is drawn with
# make picture FLOW_OUT=build/NAME -o build/NAME/final.odb, so that it is not built again.
PICTURE_PNG = doc/$(if $(filter hron_mmu,$(LEVEL)),layout,layout_$(LEVEL)).png
picture: $(FLOW_OUT)/final.odb
	PICTURE_LEFS="$(PLATFORM_LEFS)" PICTURE_DEF=$(FLOW_OUT)/final.def PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=640 \
	klayout -zz -r flow/picture.py
