# Hron-MMU build. Every result lands under build/, which may be a link.

SHELL := /bin/bash
BUILD := build
# LEVELS
# hron_mmu is the four-thread block of release 1.0 and hron_mmu8 its eight-thread derivative,
# both from the same RTL. make LEVEL=hron_mmu8 ... builds the derivative. Later releases are
# further levels below, built from patched copies of the sources.
LEVEL ?= hron_mmu
TOP := hron_mmu
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

.PHONY: all model bench bench-four-state xcheck early signoff-function signoff ci clean

all: flow

-include tools/tools.mk
-include flow/flow.mk

# PROTOCOL MODELS (outside CI)
model:
	bash model/murphi/run.sh

# SIMULATION
.PHONY: bench-four-state

bench:
	bash tests/run_bench.sh verilator

bench-four-state:
	bash tests/run_bench.sh four-state

xcheck:
	bash tests/xcheck.sh --self-test

# SIGN-OFF
early: $(FLOW_OUT)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/placed.def --out $(BUILD)/signoff/$(LEVEL)-early

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(LEVEL)-function

# The whole sign-off of a clean rebuild of the levels in use, those of release 1.6. The layouts
# they rest on are built two at a time, each on its own pinned thread count: releases 1.0 and 1.3,
# then releases 1.4, 1.5 and 1.6, whose two levels are signed off one after the other, with the
# checks that the command does not make. The own scripts run even when the command fails, and
# the target fails if any did. make signoff-LEVEL signs off any other level once it is built.
.PHONY: signoff-level
signoff:
	status=0; \
	mkdir -p $(BUILD); \
	$(MAKE) gds LEVEL=$(LAYOUT2_LEVEL) > $(BUILD)/layout_$(LAYOUT2_LEVEL).log 2>&1 & layout2=$$!; \
	$(MAKE) gds LEVEL=hron_mmu || status=1; \
	wait $$layout2 || { status=1; tail -20 $(BUILD)/layout_$(LAYOUT2_LEVEL).log; }; \
	$(MAKE) gds LEVEL=hron_mmu8_eco2 > $(BUILD)/layout_hron_mmu8_eco2.log 2>&1 & eco2=$$!; \
	$(MAKE) gds LEVEL=hron_mmu_eco1 > $(BUILD)/layout_hron_mmu_eco1.log 2>&1 || { status=1; tail -20 $(BUILD)/layout_hron_mmu_eco1.log; }; \
	wait $$eco2 || { status=1; tail -20 $(BUILD)/layout_hron_mmu8_eco2.log; }; \
	$(MAKE) gds LEVEL=hron_mmu8_eco3 > $(BUILD)/layout_hron_mmu8_eco3.log 2>&1 & eco3=$$!; \
	$(MAKE) gds LEVEL=hron_mmu_eco2 > $(BUILD)/layout_hron_mmu_eco2.log 2>&1 || { status=1; tail -20 $(BUILD)/layout_hron_mmu_eco2.log; }; \
	wait $$eco3 || { status=1; tail -20 $(BUILD)/layout_hron_mmu8_eco3.log; }; \
	$(MAKE) gds LEVEL=hron_mmu8_eco4 > $(BUILD)/layout_hron_mmu8_eco4.log 2>&1 & eco4=$$!; \
	$(MAKE) gds LEVEL=hron_mmu_eco3 > $(BUILD)/layout_hron_mmu_eco3.log 2>&1 || { status=1; tail -20 $(BUILD)/layout_hron_mmu_eco3.log; }; \
	wait $$eco4 || { status=1; tail -20 $(BUILD)/layout_hron_mmu8_eco4.log; }; \
	$(MAKE) signoff-hron_mmu8_eco4 || status=1; \
	$(MAKE) signoff-hron_mmu_eco3 || status=1; \
	exit $$status

# The eight-thread level is signed off on six jobs, to stay within the machine's memory.
SIGNOFF_JOBS = $(if $(filter hron_mmu8,$(LEVEL)),6,8)
signoff-level: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/$(LEVEL) || status=1; \
	$(MAKE) -k xcheck scan-shift check-floorplan equivalence LEVEL=$(LEVEL) || status=1; \
	exit $$status

# PATCHED SOURCES
# The frozen sources stay as they are. A later release's change is a series of patches in eco/,
# applied in order to a copy under build/ that the level's design file names: CONTROL for release
# 1.2 on, then the repair of the table change, TLB invalidate all, snoop and BIST start faults.
# The four-thread level takes the repair alone, so CONTROL stays unmapped there.
ECO_FROZEN := $(shell find rtl tb model sim constraints -type f | sort)
CONTROL_PATCHES := eco/01_control_rtl.patch eco/02_control_model.patch eco/03_control_bench.patch eco/04_control_bench.patch
REPAIR_PATCHES := eco/05_repair_rtl.patch eco/06_repair_bench.patch
SNOOP_PATCHES := eco/07_snoop_rtl.patch eco/08_snoop_bench.patch
SNOOP_CHANGE_PATCHES := eco/09_snoop_change_rtl.patch eco/10_snoop_change_bench.patch

define source_copy
$(1)/applied: $(2) $(ECO_FROZEN)
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb model sim constraints $(1)/
	for patch in $(2); do \
	  patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$$$patch || { echo "eco: $$$$patch does not apply"; exit 1; }; \
	done
	find $(1) -name '*.rej' -o -name '*.orig' | grep . && exit 1 || true
	touch $$@

$(1)/%: $(1)/applied ;
endef

# FUNCTIONAL ECO 1 OF HRON_MMU8
# make LEVEL=hron_mmu8_eco1 synth synthesizes the CONTROL copy with the eight-thread settings.
ECO_LEVEL := hron_mmu8_eco1
ECO_SRC := $(BUILD)/$(ECO_LEVEL)/src
ECO2_SRC := $(BUILD)/hron_mmu8_eco2/src
REPAIR4_SRC := $(BUILD)/hron_mmu_eco1/src
$(eval $(call source_copy,$(ECO_SRC),$(CONTROL_PATCHES)))
$(eval $(call source_copy,$(ECO2_SRC),$(CONTROL_PATCHES) $(REPAIR_PATCHES)))
$(eval $(call source_copy,$(REPAIR4_SRC),$(REPAIR_PATCHES)))
$(eval $(call source_copy,$(BUILD)/hron_mmu8_eco3/src,$(CONTROL_PATCHES) $(REPAIR_PATCHES) $(SNOOP_PATCHES)))
$(eval $(call source_copy,$(BUILD)/hron_mmu_eco2/src,$(REPAIR_PATCHES) $(SNOOP_PATCHES)))
$(eval $(call source_copy,$(BUILD)/hron_mmu8_eco4/src,$(CONTROL_PATCHES) $(REPAIR_PATCHES) $(SNOOP_PATCHES) $(SNOOP_CHANGE_PATCHES)))
$(eval $(call source_copy,$(BUILD)/hron_mmu_eco3/src,$(REPAIR_PATCHES) $(SNOOP_PATCHES) $(SNOOP_CHANGE_PATCHES)))

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied $(ECO2_SRC)/applied $(REPAIR4_SRC)/applied $(BUILD)/hron_mmu8_eco3/src/applied \
  $(BUILD)/hron_mmu_eco2/src/applied $(BUILD)/hron_mmu8_eco4/src/applied $(BUILD)/hron_mmu_eco3/src/applied

# The ECO stage on the routed release database: the registers whose next state changed are
# found by comparing the two synthesized netlists, and their cones are copied into a copy of
# the database, placed, clocked, stitched, routed and repaired.
ECO_OUT := $(BUILD)/$(ECO_LEVEL)
ECO_START := $(BUILD)/hron_mmu8
.PHONY: eco1 eco1-stage
eco1:
	$(MAKE) gds LEVEL=hron_mmu8
	$(MAKE) eco-source
	$(MAKE) synth LEVEL=$(ECO_LEVEL)
	$(MAKE) eco1-stage LEVEL=$(ECO_LEVEL)

eco1-stage: $(ECO_OUT)/final.gds

$(ECO_OUT)/cones.json: $(ECO_START)/synth.v $(ECO_OUT)/synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py $(ECO_START)/synth.v $(ECO_OUT)/synth.v --platform $(PLATFORM_DIR) --out $@ --tcl $(ECO_OUT)/cones.tcl

$(ECO_OUT)/final.odb: $(ECO_OUT)/cones.json $(ECO_START)/final.odb flow/functional_eco.tcl flow/setup.tcl flow/scan.tcl tools/hooks/layout.tcl
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	FLOW_LEVEL=$(ECO_LEVEL) FLOW_BUILD=$(ECO_OUT) FLOW_THREADS=7 PLATFORM_DIR=$(PLATFORM_DIR) FLOW_MODES="$(FLOW_MODES)" \
	FLOW_ECO_START=$(ECO_START)/final.odb FLOW_ECO_CONES=$(ECO_OUT)/cones.tcl FLOW_ECO_PREFIX=eco1 \
	$(LAYOUT) -exit flow/functional_eco.tcl > $(ECO_OUT)/logs/functional_eco.log 2>&1 || (tail -30 $(ECO_OUT)/logs/functional_eco.log; exit 1)
	@grep -h "^functional_eco\|^eco1" $(ECO_OUT)/logs/functional_eco.log | grep -v "removed \|behind\|moved from" || true

# The checks that sign-off does not make, on the ECO'd layout: the four-state reset check of the
# patched RTL, the scan flush of every chain, the floorplan targets against the release's plan,
# and equivalence of the final netlist with the patched RTL.
.PHONY: eco1-checks eco1-xcheck eco1-scan-shift eco1-floorplan eco1-pins eco1-equivalence
eco1-checks:
	$(MAKE) -k eco1-xcheck eco1-scan-shift eco1-floorplan eco1-pins eco1-equivalence LEVEL=$(ECO_LEVEL)

eco1-xcheck: $(ECO_SRC)/applied
	DESIGN_JSON=designs/$(ECO_LEVEL).json bash tests/xcheck.sh --self-test

eco1-scan-shift: $(ECO_OUT)/final.odb
	FLOW_OUT=$(ECO_OUT) bash tests/scan_shift.sh $(ECO_OUT)/final.v

eco1-floorplan: $(ECO_OUT)/final.odb
	python3 scripts/check_floorplan.py --floorplan $(ECO_START)/floorplan.def --def $(ECO_OUT)/final.def \
	  --lefs "$(PLATFORM_LEFS)" --flow flow --level hron_mmu8 --pin-plan $(ECO_START)/reports/pin_plan.csv \
	  --global-place $(ECO_START)/place_global.def

# The pins of the ECO'd layout against release 1.1, shape for shape and in order; the check must
# see a pin moved by one track.
eco1-pins: $(ECO_OUT)/final.odb
	python3 scripts/pin_table.py $(ECO_START)/final.def | tail -n +2 > $(ECO_OUT)/reports/pin_table_release.rst
	python3 scripts/pin_table.py $(ECO_OUT)/final.def | tail -n +2 > $(ECO_OUT)/reports/pin_table.rst
	diff $(ECO_OUT)/reports/pin_table_release.rst $(ECO_OUT)/reports/pin_table.rst
	python3 scripts/pin_table.py $(ECO_OUT)/final.def --compare $(ECO_START)/final.def
	python3 tests/cases/pins_moved.py $(ECO_OUT)/final.def $(ECO_OUT)/logs/pins_moved.def
	! python3 scripts/pin_table.py $(ECO_OUT)/logs/pins_moved.def --compare $(ECO_START)/final.def > $(ECO_OUT)/logs/pins_moved.log
	grep -q "pin req_ea\[5\] differs in its shapes" $(ECO_OUT)/logs/pins_moved.log
	@echo "pin_table: the moved pin is seen, as it must be"

# The new cells of the ECO on the layout: gates in red, flops in blue.
.PHONY: eco1-picture
eco1-picture: $(ECO_OUT)/final.odb
	PICTURE_LEFS="$(PLATFORM_LEFS)" PICTURE_DEF=$(ECO_OUT)/final.def PICTURE_CHANGES=$(ECO_OUT)/reports/eco1_changes.txt \
	PICTURE_PNG=doc/layout_$(ECO_LEVEL).png PICTURE_WIDTH=640 klayout -zz -r scripts/eco_picture.py

eco1-equivalence: $(ECO_OUT)/final.odb
	$(MAKE) equivalence LEVEL=$(ECO_LEVEL)

.PHONY: signoff-eco1 ci-eco1
signoff-eco1:
	status=0; \
	signoff run signoff/$(ECO_LEVEL).toml -j 6 --record --out $(BUILD)/signoff/$(ECO_LEVEL) || status=1; \
	$(MAKE) eco1-checks || status=1; \
	exit $$status

# The ECO stage on the eight-thread database that CI has routed, with the router checks, the
# early sign-off of its layout and the own checks.
ci-eco1:
	$(MAKE) eco-source
	$(MAKE) synth LEVEL=$(ECO_LEVEL)
	$(MAKE) eco1-stage LEVEL=$(ECO_LEVEL)
	$(MAKE) layout-checks LEVEL=$(ECO_LEVEL)
	signoff run signoff/$(ECO_LEVEL).toml -j 7 --early $(ECO_OUT)/final.def --out $(BUILD)/signoff/$(ECO_LEVEL)-early
	$(MAKE) eco1-scan-shift eco1-floorplan eco1-pins eco1-equivalence LEVEL=$(ECO_LEVEL)

# SECOND LAYOUT OF THE EIGHT-THREAD LEVEL
# Release 1.2's function, the patched copy, laid out anew on release 1.1's outline, macros and pins
# by the settings in flow/settings/, with the chains stitched in the order of the clock tree and
# hold margins derived from sign-off's extraction. make gds LEVEL=hron_mmu8_layout2 builds it.
LAYOUT2_LEVEL := hron_mmu8_layout2
LAYOUT2_OUT := $(BUILD)/$(LAYOUT2_LEVEL)
.PHONY: layout2-checks layout2-xcheck layout2-pins signoff-layout2 ci-layout2 ci-layout2-checks

# The checks that sign-off does not make: the four-state reset check of the patched RTL, the
# scan flush of every chain, the floorplan against release 1.1's plan, equivalence with the
# patched RTL and the hold-buffer census against the layout's targets. make layout2-pins
# compares the pins with release 1.2's once make eco1 has built it.
layout2-checks:
	$(MAKE) -k layout2-xcheck scan-shift check-floorplan check-floorplan-bad equivalence hold-census LEVEL=$(LAYOUT2_LEVEL)

layout2-xcheck: $(ECO_SRC)/applied
	DESIGN_JSON=designs/$(LAYOUT2_LEVEL).json bash tests/xcheck.sh --self-test

# Pin for pin, shape for shape and in order, against release 1.2; the check must see a pin
# moved by one track.
layout2-pins: $(LAYOUT2_OUT)/final.odb
	python3 scripts/pin_table.py $(ECO_OUT)/final.def | tail -n +2 > $(LAYOUT2_OUT)/reports/pin_table_release.rst
	python3 scripts/pin_table.py $(LAYOUT2_OUT)/final.def | tail -n +2 > $(LAYOUT2_OUT)/reports/pin_table.rst
	diff $(LAYOUT2_OUT)/reports/pin_table_release.rst $(LAYOUT2_OUT)/reports/pin_table.rst
	python3 scripts/pin_table.py $(LAYOUT2_OUT)/final.def --compare $(ECO_OUT)/final.def
	python3 tests/cases/pins_moved.py $(LAYOUT2_OUT)/final.def $(LAYOUT2_OUT)/logs/pins_moved.def
	! python3 scripts/pin_table.py $(LAYOUT2_OUT)/logs/pins_moved.def --compare $(ECO_OUT)/final.def > $(LAYOUT2_OUT)/logs/pins_moved.log
	grep -q "pin req_ea\[5\] differs in its shapes" $(LAYOUT2_OUT)/logs/pins_moved.log
	@echo "pin_table: the moved pin is seen, as it must be"

signoff-layout2:
	status=0; \
	signoff run signoff/$(LAYOUT2_LEVEL).toml -j 6 --record --out $(BUILD)/signoff/$(LAYOUT2_LEVEL) || status=1; \
	$(MAKE) layout2-checks || status=1; \
	exit $$status

# Through detailed routing, with the router checks, the early sign-off of its placement and the
# own checks; the pins are compared once the ECO of release 1.2 is built beside it.
ci-layout2:
	$(MAKE) final LEVEL=$(LAYOUT2_LEVEL)
	$(MAKE) ci-layout2-checks

ci-layout2-checks:
	$(MAKE) ci-checks LEVEL=$(LAYOUT2_LEVEL)
	$(MAKE) hold-census LEVEL=$(LAYOUT2_LEVEL)

# REPAIRED LEVELS
# The repaired RTL of each level laid out anew on its release's outline, macros and pins:
# hron_mmu8_eco2 with the settings of release 1.3, hron_mmu_eco1 with those of release 1.0 and
# every pin taken from release 1.0's routed DEF. make gds LEVEL=NAME builds either, once the
# release that it takes its plan from is built. The ECO stage of commit 3224a50 missed setup by
# 600 ps and more on these changes. Arguments: level, release level.
define repaired_level
.PHONY: $(1) $(1)-source $(1)-checks $(1)-xcheck $(1)-pins signoff-$(1) ci-$(1) ci-$(1)-checks
$(1):
	$$(MAKE) $(if $(3),$(2),gds LEVEL=$(2))
	$$(MAKE) gds LEVEL=$(1)

$(1)-source: $(BUILD)/$(1)/src/applied

$(1)-checks:
	$$(MAKE) -k $(1)-xcheck scan-shift check-floorplan check-floorplan-bad equivalence $(if $(filter hron_mmu8%,$(1)),hold-census) $(1)-pins LEVEL=$(1)

$(1)-xcheck: $(BUILD)/$(1)/src/applied
	DESIGN_JSON=designs/$(1).json bash tests/xcheck.sh --self-test

# Pin for pin, shape for shape and in order, against the release; the check must see a pin
# moved by one track.
$(1)-pins: $(BUILD)/$(1)/final.odb
	python3 scripts/pin_table.py $(BUILD)/$(2)/final.def | tail -n +2 > $(BUILD)/$(1)/reports/pin_table_release.rst
	python3 scripts/pin_table.py $(BUILD)/$(1)/final.def | tail -n +2 > $(BUILD)/$(1)/reports/pin_table.rst
	diff $(BUILD)/$(1)/reports/pin_table_release.rst $(BUILD)/$(1)/reports/pin_table.rst
	python3 scripts/pin_table.py $(BUILD)/$(1)/final.def --compare $(BUILD)/$(2)/final.def
	python3 tests/cases/pins_moved.py $(BUILD)/$(1)/final.def $(BUILD)/$(1)/logs/pins_moved.def
	! python3 scripts/pin_table.py $(BUILD)/$(1)/logs/pins_moved.def --compare $(BUILD)/$(2)/final.def > $(BUILD)/$(1)/logs/pins_moved.log
	grep -q "pin req_ea\[5\] differs in its shapes" $(BUILD)/$(1)/logs/pins_moved.log
	@echo "pin_table: the moved pin is seen, as it must be"

signoff-$(1):
	status=0; \
	signoff run signoff/$(1).toml -j $(if $(filter hron_mmu8%,$(1)),6,8) --record --out $(BUILD)/signoff/$(1) || status=1; \
	$$(MAKE) $(1)-checks || status=1; \
	exit $$$$status

# Through detailed routing on the release that CI has routed, with the router checks, the early
# sign-off of its placement and the own checks.
ci-$(1):
	$$(MAKE) final LEVEL=$(1)
	$$(MAKE) ci-$(1)-checks

ci-$(1)-checks:
	$$(MAKE) ci-checks LEVEL=$(1)
	$$(MAKE) -k $(1)-xcheck $(if $(filter hron_mmu8%,$(1)),hold-census) $(1)-pins LEVEL=$(1)
endef

$(eval $(call repaired_level,hron_mmu8_eco2,hron_mmu8_layout2))
$(eval $(call repaired_level,hron_mmu_eco1,hron_mmu))

# SNOOP REPAIR BY ECO
# The ECO stage of the snoop repair on release 1.4's routed databases, into build/eco_NAME. The
# registers whose next state changed between the two synthesized netlists take copies of their
# new cones, and a cone takes any net of the release that already has the function it needs.
# It missed setup by 1,105 ps on hron_mmu8_eco3 and stopped at the scan chains on hron_mmu_eco2
# (record 043), so the levels of release 1.5 are laid out anew, and these targets stay outside
# make signoff and CI. Arguments: level, release level, prefix of the new cells.
define eco_attempt
.PHONY: eco-$(1)
eco-$(1): $(BUILD)/eco_$(1)/final.odb

$(BUILD)/eco_$(1)/cones.json: $(BUILD)/$(2)/synth.v $(BUILD)/$(1)/synth.v $(BUILD)/$(2)/final.odb scripts/eco_cones.py
	@mkdir -p $(BUILD)/eco_$(1)
	python3 scripts/eco_cones.py $(BUILD)/$(2)/synth.v $(BUILD)/$(1)/synth.v --reuse $(BUILD)/$(2)/final.v --platform $$(PLATFORM_DIR) \
	  --out $$@ --tcl $(BUILD)/eco_$(1)/cones.tcl > $(BUILD)/eco_$(1)/cones.log
	@grep -v "^eco_cones: changed\|^eco_cones: added" $(BUILD)/eco_$(1)/cones.log

$(BUILD)/eco_$(1)/final.odb: $(BUILD)/eco_$(1)/cones.json $(BUILD)/$(2)/final.odb flow/functional_eco.tcl flow/setup.tcl \
  flow/scan.tcl tools/hooks/layout.tcl flow/settings/$(1).tcl
	@mkdir -p $(BUILD)/eco_$(1)/logs $(BUILD)/eco_$(1)/reports
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/eco_$(1) FLOW_THREADS=$(if $(filter hron_mmu8%,$(1)),7,8) PLATFORM_DIR=$$(PLATFORM_DIR) \
	FLOW_MODES="$$(FLOW_MODES)" FLOW_ECO_START=$(BUILD)/$(2)/final.odb FLOW_ECO_CONES=$(BUILD)/eco_$(1)/cones.tcl FLOW_ECO_PREFIX=$(3) \
	$$(LAYOUT) -exit flow/functional_eco.tcl > $(BUILD)/eco_$(1)/logs/functional_eco.log 2>&1 || (tail -30 $(BUILD)/eco_$(1)/logs/functional_eco.log; exit 1)
	@grep -h "^functional_eco\|^$(3)" $(BUILD)/eco_$(1)/logs/functional_eco.log | grep -v "removed \|behind\|moved from" || true
endef

$(eval $(call eco_attempt,hron_mmu8_eco3,hron_mmu8_eco2,eco3))
$(eval $(call eco_attempt,hron_mmu_eco2,hron_mmu_eco1,eco2))

$(eval $(call repaired_level,hron_mmu8_eco3,hron_mmu8_eco2,chain))
$(eval $(call repaired_level,hron_mmu_eco2,hron_mmu_eco1,chain))

# SNOOP REPAIR OF THE TABLE CHANGE
# The same ECO stage on release 1.5's routed databases missed setup by 1,354 ps on
# hron_mmu8_eco4 and stopped at the scan chains on hron_mmu_eco3 (record 048), so both levels of
# release 1.6 are laid out anew as well, and these two ECO targets stay outside make signoff and
# CI.
$(eval $(call eco_attempt,hron_mmu8_eco4,hron_mmu8_eco3,eco4))
$(eval $(call eco_attempt,hron_mmu_eco3,hron_mmu_eco2,eco3))
$(eval $(call repaired_level,hron_mmu8_eco4,hron_mmu8_eco3,chain))
$(eval $(call repaired_level,hron_mmu_eco3,hron_mmu_eco2,chain))

# CONTINUOUS INTEGRATION
ci:
	bash tests/ci.sh

clean:
	rm -rf $(BUILD)/*
