# TOOLS
TOOLS_MK := 1
LEVEL ?= hron_mmu
FLOW_OUT ?= build/$(LEVEL)
FLOW_STAMPS ?= $(FLOW_OUT)/stamps
SYNTHESIS := gatesyn
LAYOUT := laypnr
# Pinned per level, so that runs repeat; both levels fit side by side on 15 cores.
TOOL_THREADS := $(if $(filter hron_mmu8%,$(LEVEL)),7,8)

# SYNTHESIS
$(FLOW_OUT)/synth.v: $(FLOW_STAMPS)/synth
	@mkdir -p $(FLOW_OUT)/logs
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(FLOW_OUT) SYNTH_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC="$(FUNC_SDC)" \
	$(SYNTHESIS) tools/synth.tcl > $(FLOW_OUT)/logs/synth.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/synth.log; exit 1)
	@grep -h "FLOW-040\|PROOF-001" $(FLOW_OUT)/logs/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
LAYOUT_ENV = FLOW_LEVEL=$(LEVEL) FLOW_BUILD=$(FLOW_OUT) FLOW_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_MODES="$(FLOW_MODES)"

$(FLOW_OUT)/%.odb: $(FLOW_STAMPS)/%
	@mkdir -p $(FLOW_OUT)/logs
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/$*.tcl > $(FLOW_OUT)/logs/$*.log 2>&1 || (tail -30 $(FLOW_OUT)/logs/$*.log; exit 1)
	@grep -h "^$* \|^global_route \|^eco_before \|^outline:\|^scan_swap:" $(FLOW_OUT)/logs/$*.log || true

# TIMING OF A SAVED STAGE IN EVERY MODE
# make timing STAGE=route
STAGE ?= place
.PHONY: timing
timing: $(FLOW_OUT)/$(STAGE).odb
	$(LAYOUT_ENV) FLOW_STAGE=$(STAGE) $(LAYOUT) -exit flow/timing.tcl > $(FLOW_OUT)/logs/timing_$(STAGE).log 2>&1
	@grep -h "^$(STAGE)_timing " $(FLOW_OUT)/logs/timing_$(STAGE).log

# EQUIVALENCE
# The final netlist against the RTL, with scan held off; only exit 0 passes.
.PHONY: equivalence
equivalence: $(FLOW_OUT)/final.odb
	EQ_TOP=$(TOP) EQ_DEFINES="$(RTL_DEFINES)" EQ_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	bash tools/eqcheck.sh $(FLOW_OUT)/eqcheck $(FLOW_OUT)/final.v $(FLOW_OUT)/synth_stages $(RTL_FILES)

# LOG EXCERPTS
# The tools' version lines, stage summaries and final figures of one layout folder, into
# tools/logs. make tool-logs FLOW_OUT=build/NAME LOG_RUN=NNN LOG_COMMIT=REV names a saved run.
.PHONY: tool-logs
tool-logs:
	python3 tools/log_excerpts.py $(FLOW_OUT) tools/logs $(if $(LOG_RUN),--run $(LOG_RUN)) $(if $(LOG_COMMIT),--commit $(LOG_COMMIT))
