# TOOLS
TOOLS_MK := 1
FLOW_OUT ?= build/hron_mmu
FLOW_STAMPS ?= $(FLOW_OUT)/stamps
SYNTHESIS := gatesyn
LAYOUT := laypnr
TOOL_THREADS := 8

# SYNTHESIS
$(FLOW_OUT)/synth.v: $(FLOW_STAMPS)/synth
	@mkdir -p $(FLOW_OUT)/logs
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(FLOW_OUT) SYNTH_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC="$(FUNC_SDC)" \
	$(SYNTHESIS) tools/synth.tcl > $(FLOW_OUT)/logs/synth.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/synth.log; exit 1)
	@grep -h "FLOW-040\|PROOF-001" $(FLOW_OUT)/logs/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
LAYOUT_ENV = FLOW_BUILD=$(FLOW_OUT) FLOW_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC="$(FUNC_SDC)"

$(FLOW_OUT)/%.odb: $(FLOW_STAMPS)/%
	@mkdir -p $(FLOW_OUT)/logs
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/$*.tcl > $(FLOW_OUT)/logs/$*.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/$*.log; exit 1)
	@grep -h "^$* \|^global_route \|^outline:\|^scan_swap:" $(FLOW_OUT)/logs/$*.log || true

# TIMING OF A SAVED STAGE IN ANOTHER MODE
# make timing STAGE=place MODE=bist
STAGE ?= place
MODE ?= bist
.PHONY: timing
timing: $(FLOW_OUT)/$(STAGE).odb
	FLOW_BUILD=$(FLOW_OUT) FLOW_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=constraints/$(MODE).sdc \
	FLOW_STAGE=$(STAGE) $(LAYOUT) -exit flow/timing.tcl > $(FLOW_OUT)/logs/timing_$(STAGE)_$(MODE).log 2>&1
	@grep -h "^$(STAGE)_$(MODE) " $(FLOW_OUT)/logs/timing_$(STAGE)_$(MODE).log
