# Tool commands of tpoh

BUILD ?= build
TOP ?= tpoh
RTL_LIST ?= rtl/files.f
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# Kit views
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
STDCELL_LIB_SLOW ?= $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS_SLOW ?= $(foreach master,$(SRAM_MASTERS),$(KIT_LIBS)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
TECH_LEF ?= $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF ?= $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEFS ?= $(foreach master,$(SRAM_MASTERS),$(KIT_LIBS)/sg13g2_sram/lef/$(master).lef)

# Layout and pictures
PNR_THREADS ?= 8
PNR_RUN ?= laypnr -exit -no_splash -threads $(PNR_THREADS)
PNR_LOG_FLAG ?= -log
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# GDS merge
GDS_RUN ?= QT_QPA_PLATFORM=offscreen klayout -b -zz

# Options of the layout tool's own, read by the layout stages
PNR_HOOKS ?= tools/layout_hooks.tcl

# Synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES ?= $(SYNTH_DIR)/stages
SYNTH_REPORTS ?= $(SYNTH_DIR)/reports
SYNTH_SDC ?= constraints/func.sdc
SYNTH_THREADS ?= 4
SYNTH_INPUTS = $(sort $(wildcard rtl/*)) tools/synth.tcl tools/tools.mk $(SYNTH_SDC)

.PHONY: synth eqcheck eqcheck-placed equiv equiv-placed FORCE

synth: $(SYNTH_NETLIST)

# Stamp the synthesis inputs by content
# The stamp is rewritten only when a sum changes, so that a touched but
# unchanged file does not start a new synthesis.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum $(SYNTH_INPUTS) $(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(TOP) from $(RTL_LIST), $(SYNTH_THREADS) threads"
	rm -rf $(SYNTH_NETLIST) $(SYNTH_STAGES) $(SYNTH_REPORTS)
	mkdir -p $(SYNTH_REPORTS)
	set -o pipefail; gatesyn tools/synth.tcl top $(TOP) files $(RTL_LIST) sdc $(SYNTH_SDC) \
	    out $(SYNTH_DIR) threads $(SYNTH_THREADS) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_REPORTS)/counts.txt

# Equivalence check
# The checker refuses paths through a symbolic link and inputs in its working
# folder, so each job runs in the resolved build folder with its inputs in in/.
EQ_DIR ?= $(BUILD)/eqcheck
EQ_WALL ?= 1800
EQ_THREADS ?= 4
EQ_PLACED_NETLIST ?= $(BUILD)/flow/placed.v
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW),'$(abspath $(lib))'))

# Write the job file from its template
# An x of the RTL (a read past the end of an array, say) must be allowed any
# value, or the proof fails where synthesis chose one. The reference's findings
# tell whether the RTL has such places.
# $(1) job folder, $(2) hints, $(3) constants
define eq_job
	@golden_x=free; grep -q -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings && golden_x=dont_care; \
	echo "eqcheck: golden_x $$golden_x"; \
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@HINTS@|$(2)|" \
	    -e "s|@CONSTANTS@|$(3)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@WALL@|$(EQ_WALL)|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" tools/eqcheck.yaml.in > $(1)/job.yaml
endef

# Run a job and keep its verdict
# Only exit 0 is a proof; 2 (no answer) can hide a real difference.
define eq_run
	@echo "eqcheck: $(1), wall budget $(EQ_WALL) s"
	cd "$$(realpath $(1))" && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	@grep -h "Verdict" $(1)/run.log || tail -5 $(1)/run.log
	@test "$$(cat $(1)/exit_code)" = 0 || { echo "eqcheck: $(1) failed with exit $$(cat $(1)/exit_code)"; exit 1; }
	grep -h "Verdict" $(1)/run.log > $(1)/result.txt
endef

# Prove the synthesized netlist against the RTL
# equiv and equiv-placed are the names that the rest of the project uses.
eqcheck: $(EQ_DIR)/synth/result.txt
equiv: eqcheck

$(EQ_DIR)/synth/result.txt: $(SYNTH_NETLIST) tools/eqcheck.yaml.in
	rm -rf $(@D)
	mkdir -p $(@D)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW),--lib $(lib)) \
	    --threads $(EQ_THREADS) --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v -f $(RTL_LIST)
	cp $(SYNTH_NETLIST) $(@D)/in/net.v
	cp -r $(SYNTH_STAGES) $(@D)/in/stages
	$(call eq_job,$(@D),'in/stages',{})
	$(call eq_run,$(@D))

# Prove the placed netlist with scan against the RTL
# Shift is held off by scan_en, and scan_out is taken off both sides, since
# the chains drive it only in the netlist.
eqcheck-placed: $(EQ_DIR)/placed/result.txt
equiv-placed: eqcheck-placed

# Turn scan_out into a wire on the netlist copy
EQ_DROP_SCAN_OUT = s{(module\s+$(TOP)\s*\()(.*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/\s*\bscan_out\b\s*,// or $$ports =~ s/,\s*\bscan_out\b\s*$$//; "$$head$$ports$$tail"}se; s{^(\s*)output(\s*\[7:0\]\s*scan_out\s*;)}{$$1wire$$2}m

$(EQ_DIR)/placed/result.txt: $(EQ_PLACED_NETLIST) tools/eqcheck.yaml.in
	rm -rf $(@D)
	mkdir -p $(@D)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW),--lib $(lib)) \
	    --threads $(EQ_THREADS) --remove-port scan_out \
	    --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v -f $(RTL_LIST)
	perl -0pe '$(EQ_DROP_SCAN_OUT)' $(EQ_PLACED_NETLIST) > $(@D)/in/net.v
	@grep -q "wire *\[7:0\] *scan_out *;" $(@D)/in/net.v || { echo "eqcheck: scan_out not found in $(EQ_PLACED_NETLIST)"; exit 1; }
	cp -r $(SYNTH_STAGES) $(@D)/in/stages
	$(call eq_job,$(@D),'in/stages',{scan_en: 0})
	$(call eq_run,$(@D))

# Check that every tool of the flow is installed
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy openroad signoff verilator yosys klayout python3
.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$tool at $$(command -v $$tool)"; \
	done

# Scan shift and four-state checks
include tools/dft.mk
