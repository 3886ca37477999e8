# 120 MHz fast grade by timing ECO rounds on the routed base

FAST = $(BUILD)/fast
FAST_PERIOD_NS = 8.333
FAST_CONFIG = signoff/tpoh_fast.toml
FAST_PICTURE = runs/img/fast_routed.png
FAST_BUDGET = 1669
FAST_HOOKS = tools/eco_options.tcl
FAST_ENV = FLOW_DIR=$(FAST) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(PNR_THREADS) \
  ECO_DIR=$(FAST) ECO_SDC=eco/uncertainty.sdc CORE_PERIOD_NS=$(FAST_PERIOD_NS) ECO_HOOKS=$(FAST_HOOKS)

# Rounds, each with its start and the sign-off's timing of that start
FAST_ROUNDS = round1 round2
FAST_LAST = round2

.PHONY: fast fast-timing equiv-fast check-eco-fast check-eco-fast-bad scan-shift-fast fast-picture check-layers-fast

fast: $(FAST)/final.gds $(FAST)/final.v $(FAST)/final.odb $(FAST)/design.json fast-timing

# Design description at the fast grade's period
$(FAST)/design.json: design.json eco/design_json.py
	@mkdir -p $(@D)
	python3 eco/design_json.py design.json $(FAST_PERIOD_NS) > $@.new
	mv $@.new $@

# Sign-off timing of a layout under the fast grade's configuration
# $(1) DEF, $(2) folder
define fast_timing
	signoff run $(FAST_CONFIG) --only parasitics,slack,clocks -D fast_def=$(1) -j $(SIGNOFF_JOBS) --out $(2); test $$? -le 1
	for mode in func shift; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  test -s $(2)/timing/$$mode/$$corner/sta.tsv || { echo "fast: no sign-off timing at $$mode $$corner in $(2)"; exit 1; }; \
	done; done
	@test -s $(2)/parasitics/slow_1p08V_125C.spef || { echo "fast: no sign-off parasitics in $(2)"; exit 1; }
endef

# Start of round 1: the routed base
$(FAST)/start_timing/parasitics/slow_1p08V_125C.spef: $(FLOW)/final.def $(FAST)/design.json $(FAST_CONFIG) \
  signoff/tpoh_fast.targets.toml constraints/func.sdc constraints/shift.sdc eco/uncertainty.sdc
	$(call fast_timing,$(FLOW)/final.def,$(FAST)/start_timing)

# Round 1
$(FAST)/round1.sha256: $(FLOW)/final.odb $(FAST)/start_timing/parasitics/slow_1p08V_125C.spef FORCE
	$(call stamp,$(FLOW)/finish.sha256 $(FAST)/start_timing/parasitics/slow_1p08V_125C.spef $(FLOW_SDC) \
	  flow/settings.tcl eco/uncertainty.sdc eco/fast_session.tcl eco/fast_round1.tcl)

$(FAST)/round1.def $(FAST)/round1.v $(FAST)/round1.odb &: $(FAST)/round1.sha256
	@echo "fast: round1 at $(FAST_PERIOD_NS) ns"
	$(FAST_ENV) ECO_ROUND=round1 ECO_START=$(FLOW)/final.odb ECO_SIGNOFF_DIR=$(FAST)/start_timing \
	    $(PNR_RUN) $(PNR_LOG_FLAG) $(FAST)/round1.log eco/fast_round1.tcl
	@head -1 $(FAST)/reports/round1_changes.txt

# Round 2, on round 1 and the sign-off's timing of it
$(FAST)/round2.sha256: $(FAST)/round1.odb $(FAST)/round1_timing/parasitics/slow_1p08V_125C.spef FORCE
	$(call stamp,$(FAST)/round1.sha256 $(FAST)/round1_timing/parasitics/slow_1p08V_125C.spef $(FLOW_SDC) \
	  flow/settings.tcl eco/uncertainty.sdc eco/fast_session.tcl eco/fast_round2.tcl $(FAST_HOOKS))

$(FAST)/round2.def $(FAST)/round2.v $(FAST)/round2.odb &: $(FAST)/round2.sha256
	@echo "fast: round2 at $(FAST_PERIOD_NS) ns"
	$(FAST_ENV) ECO_ROUND=round2 ECO_START=$(FAST)/round1.odb ECO_SIGNOFF_DIR=$(FAST)/round1_timing \
	    $(PNR_RUN) $(PNR_LOG_FLAG) $(FAST)/round2.log eco/fast_round2.tcl
	@head -1 $(FAST)/reports/round2_changes.txt

# Sign-off timing after each round
$(FAST)/%_timing/parasitics/slow_1p08V_125C.spef: $(FAST)/%.def $(FAST)/design.json $(FAST_CONFIG)
	$(call fast_timing,$(FAST)/$*.def,$(FAST)/$*_timing)

fast-timing: $(foreach round,$(FAST_ROUNDS),$(FAST)/$(round)_timing/parasitics/slow_1p08V_125C.spef)
	python3 eco/fast_rounds.py --reports $(FAST)/reports --rounds $(FAST_ROUNDS) --start $(FAST)/start_timing \
	    --timing $(foreach round,$(FAST_ROUNDS),$(FAST)/$(round)_timing) > $(FAST)/reports/rounds.txt
	@cat $(FAST)/reports/rounds.txt

# The last round is the fast grade
$(FAST)/final.def: $(FAST)/$(FAST_LAST).def
	cp $< $@

$(FAST)/final.v: $(FAST)/$(FAST_LAST).v
	cp $< $@

$(FAST)/final.odb: $(FAST)/$(FAST_LAST).odb
	cp $< $@

$(FAST)/gds.sha256: $(FAST)/final.def FORCE
	$(call stamp,$(FAST)/final.def flow/def2gds.py)

$(FAST)/final.gds: $(FAST)/gds.sha256
	@echo "fast: gds stage"
	set -o pipefail; $(GDS_RUN) -rd def_file=$(FAST)/final.def -rd gds_file=$@ -rd pdk_root=$(PDK_ROOT) \
	    -rd macros="$(SRAM_MASTERS)" -r flow/def2gds.py 2>&1 | tee $(FAST)/gds.log

# Each round against the RTL
equiv-fast: $(foreach round,$(FAST_ROUNDS),$(FAST)/$(round).v)
	for round in $(FAST_ROUNDS); do \
	  $(MAKE) equiv-placed EQ_PLACED_NETLIST=$(FAST)/$$round.v EQ_DIR=$(FAST)/equiv_$$round || exit 1; \
	done

# Frozen items, the clock tree above its leaves, spares and the instance budget
FAST_CHANGES = $(foreach round,$(FAST_ROUNDS),$(FAST)/reports/$(round)_changes.txt)
check-eco-fast: $(FAST)/final.def
	python3 eco/check_eco.py --base $(FLOW)/final.def --revision $(FAST)/final.def --rounds $(FAST_CHANGES) \
	    --budget $(FAST_BUDGET) --clock-tree

# Expect the check to reject a round over budget, a moved spare, a changed cell above the leaves and a
# cell put in ahead of the root
FAST_BAD = $(FAST)/bad
check-eco-fast-bad: $(FAST)/final.def
	@mkdir -p $(FAST_BAD)
	python3 eco/bad_revision.py $(FAST)/final.def $(FAST_BAD)/final.def
	echo "round1: of 55652 instances (fill cells and 1691 spares aside): 10 resized, $(FAST_BUDGET) added, 0 moved, 0 removed" \
	    > $(FAST_BAD)/round1_changes.txt
	@python3 eco/check_eco.py --base $(FLOW)/final.def --revision $(FAST_BAD)/final.def \
	    --rounds $(FAST_BAD)/round1_changes.txt --budget $(FAST_BUDGET) --clock-tree > $(FAST_BAD)/check.log 2>&1; \
	  status=$$?; cat $(FAST_BAD)/check.log; \
	  test $$status -eq 1 || { echo "fast: expected exit 1 from the check, got $$status"; exit 1; }; \
	  grep -q "FAIL budget: the rounds touched $$(($(FAST_BUDGET) + 10)) instances" $(FAST_BAD)/check.log || \
	    { echo "fast: round over budget not reported"; exit 1; }; \
	  grep -q "FAIL spares: .* spare_0_inv_1_0" $(FAST_BAD)/check.log || { echo "fast: moved spare not reported"; exit 1; }; \
	  grep -q "FAIL clock tree: clk_core_trunk_2_buffer changed" $(FAST_BAD)/check.log || \
	    { echo "fast: changed cell above the leaves not reported"; exit 1; }; \
	  grep -q "FAIL clock tree: bad_root_delay is not below a leaf buffer" $(FAST_BAD)/check.log || \
	    { echo "fast: cell ahead of the root not reported"; exit 1; }
	@echo "fast: bad revision rejected as expected"

scan-shift-fast: $(FAST)/final.v
	$(MAKE) scan-shift SCAN_NETLISTS="$(FAST)/final.v $(FLOW)/placed.v" DFT_DIR=$(FAST)/dft

check-layers-fast: $(FAST)/final.gds
	$(PYTHON_EXE) flow/check_layers.py $(FAST)/final.gds

# Picture of the fast grade with the round's cells marked
fast-picture: $(FAST_PICTURE)

$(FAST_PICTURE): $(FAST)/final.def $(FAST_CHANGES) flow/picture.tcl
	@mkdir -p $(@D)
	$(FLOW_ENV) PICTURE_DEF=$(FAST)/final.def PICTURE_FILE=$(FAST)/routed.png PICTURE_WIDTH=1200.0 \
	    PICTURE_CHANGES="$(FAST_CHANGES)" $(PICTURE_RUN) -gui flow/picture.tcl
	convert $(FAST)/routed.png -colors 64 $@
	@echo "fast: $@ is $$(stat -c %s $@) bytes"
