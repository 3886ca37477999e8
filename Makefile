# Hatchetfish-TPOH build

include tools/tools.mk
include scripts/views.mk
include scripts/paths.mk
include scripts/bench.mk
.DEFAULT_GOAL := all

FLOW = $(BUILD)/flow
ECO = $(BUILD)/eco
FLOW_SDC = constraints/func.sdc
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME
FLOW_ENV = FLOW_DIR=$(FLOW) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(PNR_THREADS) \
  FLOW_HOOKS=$(PNR_HOOKS)
PICTURE = runs/img/placed.png
ROUTED_PICTURE = runs/img/routed.png

.PHONY: all ci flow floorplan place placed-report picture check-floorplan check-floorplan-bad check-spares model clean
.PHONY: cts clock-report route gds final routed-picture report-period signoff density views
.PHONY: eco equiv-eco eco-picture check-eco check-eco-bad scan-shift-eco check-layers check-layers-bad clock-slack release

all: flow

flow: placed-report check-floorplan

floorplan: $(FLOW)/1_floorplan.odb

place: $(FLOW)/placed.odb

placed-report: $(FLOW)/reports/placed_summary.txt

picture: $(PICTURE)

cts: $(FLOW)/4_cts.odb

clock-report: $(FLOW)/reports/clock_cts.txt $(FLOW)/reports/clock_final.txt

route: $(FLOW)/final.def

gds: $(FLOW)/final.gds

final: gds clock-report $(FLOW)/power_sources.toml routed-picture

routed-picture: $(ROUTED_PICTURE)

# Stamp a stage's inputs by content
# The stamp changes only when a sum changes, so a stage reruns on new content and never on a
# touched file alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

# Run a stage script
define stage
	@echo "flow: $(1) stage"
	@mkdir -p $(FLOW)/reports
	$(FLOW_ENV) $(PNR_RUN) $(PNR_LOG_FLAG) $(FLOW)/$(1).log flow/$(1).tcl
endef

# Floorplan
$(FLOW)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/settings.tcl flow/floorplan.tcl)

$(FLOW)/1_floorplan.odb: $(FLOW)/floorplan.sha256
	$(call stage,floorplan)

# Scan flop swap
$(FLOW)/scan_swap.sha256: $(FLOW)/1_floorplan.odb FORCE
	$(call stamp,$(FLOW)/floorplan.sha256 flow/settings.tcl flow/scan_swap.tcl)

$(FLOW)/2_scan.odb: $(FLOW)/scan_swap.sha256
	$(call stage,scan_swap)

# Power grid
$(FLOW)/pdn.sha256: $(FLOW)/2_scan.odb FORCE
	$(call stamp,$(FLOW)/scan_swap.sha256 flow/settings.tcl flow/pdn.tcl)

$(FLOW)/3_pdn.odb: $(FLOW)/pdn.sha256
	$(call stage,pdn)

# Placement with scan stitching
$(FLOW)/place.sha256: $(FLOW)/3_pdn.odb FORCE
	$(call stamp,$(FLOW)/pdn.sha256 $(FLOW_SDC) flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl \
	  flow/east_end.tcl flow/port_buffers.tcl flow/spares.tcl)

$(FLOW)/placed.odb $(FLOW)/placed.def $(FLOW)/placed.v &: $(FLOW)/place.sha256
	$(call stage,place)

# Placed timing and checks
$(FLOW)/report_placed.sha256: $(FLOW)/placed.odb FORCE
	$(call stamp,$(FLOW)/place.sha256 $(FLOW_SDC) flow/settings.tcl flow/report_placed.tcl)

$(FLOW)/reports/placed_summary.txt: $(FLOW)/report_placed.sha256
	rm -f $@
	$(call stage,report_placed)

# Picture of the placed layout
# The picture is cut to 64 colours to stay small enough to commit.
$(FLOW)/picture.sha256: $(FLOW)/placed.def FORCE
	$(call stamp,$(FLOW)/place.sha256 flow/picture.tcl)

$(PICTURE): $(FLOW)/picture.sha256
	@mkdir -p $(@D)
	$(FLOW_ENV) PICTURE_FILE=$(FLOW)/placed.png PICTURE_WIDTH=1200.0 $(PICTURE_RUN) -gui flow/picture.tcl
	convert $(FLOW)/placed.png -colors 64 $@
	@echo "flow: $@ is $$(stat -c %s $@) bytes"

# Clock tree with timing repair
$(FLOW)/cts.sha256: $(FLOW)/placed.odb FORCE
	$(call stamp,$(FLOW)/place.sha256 $(FLOW_SDC) flow/settings.tcl flow/cts.tcl $(PNR_HOOKS))

$(FLOW)/4_cts.odb: $(FLOW)/cts.sha256
	$(call stage,cts)

# Global and detailed routing
$(FLOW)/route.sha256: $(FLOW)/4_cts.odb FORCE
	$(call stamp,$(FLOW)/cts.sha256 $(FLOW_SDC) flow/settings.tcl flow/route.tcl)

$(FLOW)/5_route.odb: $(FLOW)/route.sha256
	$(call stage,route)

# Fill, checks and final views
$(FLOW)/finish.sha256: $(FLOW)/5_route.odb FORCE
	$(call stamp,$(FLOW)/route.sha256 $(FLOW_SDC) flow/settings.tcl flow/finish.tcl)

$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final.spef &: $(FLOW)/finish.sha256
	$(call stage,finish)

# Clock skew and insertion delay after the tree and at the end
$(FLOW)/reports/clock_cts.txt: $(FLOW)/4_cts.odb flow/report_clock.tcl
	$(FLOW_ENV) CLOCK_STAGE=cts $(PNR_RUN) $(PNR_LOG_FLAG) $(FLOW)/report_clock_cts.log flow/report_clock.tcl

$(FLOW)/reports/clock_final.txt: $(FLOW)/final.odb flow/report_clock.tcl
	$(FLOW_ENV) CLOCK_STAGE=final $(PNR_RUN) $(PNR_LOG_FLAG) $(FLOW)/report_clock_final.log flow/report_clock.tcl

# Timing of the routed layout at the 104 MHz revision's period
ECO_PERIOD_NS = 9.615
report-period: $(FLOW)/final.odb flow/report_period.tcl
	$(FLOW_ENV) CORE_PERIOD_NS=$(ECO_PERIOD_NS) $(PNR_RUN) $(PNR_LOG_FLAG) $(FLOW)/report_period.log flow/report_period.tcl

# GDS from the final DEF and the kit's cell and memory layouts
$(FLOW)/gds.sha256: $(FLOW)/final.def FORCE
	$(call stamp,$(FLOW)/finish.sha256 flow/def2gds.py)

$(FLOW)/final.gds: $(FLOW)/gds.sha256
	@echo "flow: gds stage"
	set -o pipefail; $(GDS_RUN) -rd def_file=$(FLOW)/final.def -rd gds_file=$@ -rd pdk_root=$(PDK_ROOT) -rd macros="$(SRAM_MASTERS)" \
	    -r flow/def2gds.py 2>&1 | tee $(FLOW)/gds.log

# Supply feed points for sign-off
$(FLOW)/power_sources.toml: $(FLOW)/final.def flow/power_sources.tcl
	$(FLOW_ENV) $(PNR_RUN) $(PNR_LOG_FLAG) $(FLOW)/power_sources.log flow/power_sources.tcl

# Picture of the routed layout
$(ROUTED_PICTURE): $(FLOW)/final.def flow/picture.tcl
	@mkdir -p $(@D)
	$(FLOW_ENV) PICTURE_DEF=$(FLOW)/final.def PICTURE_FILE=$(FLOW)/routed.png PICTURE_WIDTH=1200.0 \
	    $(PICTURE_RUN) -gui flow/picture.tcl
	convert $(FLOW)/routed.png -colors 64 $@
	@echo "flow: $@ is $$(stat -c %s $@) bytes"

# Floorplan and scan targets
check-floorplan: $(FLOW)/placed.def
	python3 flow/check_floorplan.py --def $(FLOW)/placed.def --settings flow/settings.tcl

# Spare-cell targets on both routed layouts
# The clock tree and repair add cells after placement, so the reach is measured again at the end.
check-spares: $(FLOW)/final.def $(ECO)/final.def
	python3 flow/check_floorplan.py --only spares --def $(FLOW)/final.def --settings flow/settings.tcl
	python3 flow/check_floorplan.py --only spares --def $(ECO)/final.def --settings flow/settings.tcl

# Expect the floorplan check to reject a bad layout
# The case breaks every target once, and each must be reported.
BAD_CASE = tests/cases/floorplan_bad.def
BAD_CASE_FAILURES = utilization "not N" "not FS" "flush with the north" halo "south side, not north" \
  "west side, not east" "on TopMetal1" "tracks on Metal5" "not clk_core alone" "synchronizer first stage" \
  "no net on scan_in" "has no buffer of its own" "from its pin" "outside the last" "spares of kind" \
  "is not tied" "spare area is" "from the nearest spare"

check-floorplan-bad:
	@mkdir -p $(FLOW)
	@echo "flow: floorplan check on $(BAD_CASE), expecting failures"
	@python3 flow/check_floorplan.py --def $(BAD_CASE) --settings flow/settings.tcl \
	    > $(FLOW)/check_floorplan_bad.log 2>&1; status=$$?; cat $(FLOW)/check_floorplan_bad.log; \
	  if [ $$status -ne 1 ]; then echo "flow: expected exit 1 from the check, got $$status"; exit 1; fi
	@for failure in $(BAD_CASE_FAILURES); do \
	  grep -q "FAIL.*$$failure" $(FLOW)/check_floorplan_bad.log || { echo "flow: not reported: $$failure"; exit 1; }; \
	done
	@echo "flow: bad layout rejected as expected"

# No TopMetal2 shape in either revision's GDS
check-layers: $(FLOW)/final.gds $(ECO)/final.gds
	$(PYTHON_EXE) flow/check_layers.py $(FLOW)/final.gds
	$(PYTHON_EXE) flow/check_layers.py $(ECO)/final.gds

# Expect the layer check to reject a TopMetal2 strap
check-layers-bad:
	@mkdir -p $(BUILD)/layers
	$(PYTHON_EXE) tests/cases/tm2_shape.py $(BUILD)/layers/tm2_shape.gds
	@$(PYTHON_EXE) flow/check_layers.py $(BUILD)/layers/tm2_shape.gds > $(BUILD)/layers/bad.log 2>&1; status=$$?; \
	  cat $(BUILD)/layers/bad.log; \
	  test $$status -eq 1 && grep -q "FAIL 1 shapes on TopMetal2" $(BUILD)/layers/bad.log || \
	    { echo "layers: the TopMetal2 strap was not reported"; exit 1; }
	@echo "layers: bad layout rejected as expected"

# Reset ports behind every flop's asynchronous pins
# Each clk_core flop may be reset at once by rst_core_n alone, each clk_rx flop by rst_rx_n alone.
.PHONY: check-resets check-resets-bad
RESET_CHECK = $(BUILD)/resets
RESET_CHECK_LIBS = $(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW)

check-resets:
	python3 scripts/check_resets.py --files $(RTL_LIST) --top $(TOP) --lib $(RESET_CHECK_LIBS) --out $(RESET_CHECK)

# Expect the reset check to reject link resets that both ports assert at once
RESET_BAD_CASE = tests/cases/shared_link_reset.patch
RESET_BAD = $(RESET_CHECK)/bad

check-resets-bad:
	rm -rf $(RESET_BAD)
	mkdir -p $(RESET_BAD)
	cp -r rtl $(RESET_BAD)/
	patch -p1 -d $(RESET_BAD) < $(RESET_BAD_CASE)
	sed "s|^rtl/|$(RESET_BAD)/rtl/|" $(RTL_LIST) > $(RESET_BAD)/files.f
	@python3 scripts/check_resets.py --files $(RESET_BAD)/files.f --top $(TOP) --lib $(RESET_CHECK_LIBS) \
	    --out $(RESET_BAD) > $(RESET_BAD)/check.log 2>&1; status=$$?; cat $(RESET_BAD)/check.log; \
	  test $$status -eq 1 || { echo "resets: expected exit 1 from the check, got $$status"; exit 1; }
	@for failure in "u_cfg.cmd_valid (clk_core): rst_rx_n" "u_cfg.trace_valid (clk_core): rst_rx_n" \
	    "u_rx_link.rx_ready (clk_rx): rst_core_n" "u_ret_link.ret_valid (clk_rx): rst_core_n"; do \
	  grep -qF "FAIL $$failure" $(RESET_BAD)/check.log || { echo "resets: not reported: $$failure"; exit 1; }; \
	done
	@echo "resets: shared link resets rejected as expected"

model:
	$(MAKE) -C model

# Layer densities of the GDS, with the kit's own density deck
# The block carries no fill, so the minima fail here and the report gives
# what the chip's fill must add. The deck exits 1 on any violation.
# Another revision's GDS is given as DENSITY_GDS, with a DENSITY_DIR of its own.
DENSITY_GDS ?= $(FLOW)/final.gds
DENSITY_DIR ?= $(BUILD)/density
density: $(DENSITY_GDS)
	@mkdir -p $(DENSITY_DIR)
	set -o pipefail; $(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
	    --path=$(abspath $(DENSITY_GDS)) --topcell=tpoh --density_only --density_thr=$(PNR_THREADS) \
	    --run_dir=$(abspath $(DENSITY_DIR)) 2>&1 | tee $(DENSITY_DIR)/density.log

# 104 MHz revision by timing ECO on the routed base
# The sign-off first times the routed base under the revision's configuration, in a run of its own.
# The round reads that run's parasitics, Liberty files and figures. A failing slack check there is
# what the round repairs, so the run's verdict is not the step's.
ECO_BASE ?= $(FLOW)
ECO_CONFIG ?= signoff/tpoh_eco.toml
ECO_SOURCES ?=
ECO_RTL_LIST ?= $(RTL_LIST)
ECO_STAGES ?= $(SYNTH_STAGES)
ECO_BASE_TIMING = $(ECO)/base_timing
ECO_ROUNDS = round1
ECO_ENV = FLOW_DIR=$(ECO) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(PNR_THREADS) \
  ECO_DIR=$(ECO) ECO_START=$(ECO_BASE)/final.odb ECO_SIGNOFF_DIR=$(ECO_BASE_TIMING) ECO_SDC=eco/uncertainty.sdc \
  CORE_PERIOD_NS=$(ECO_PERIOD_NS)
ECO_PICTURE = runs/img/eco_routed.png
SIGNOFF_JOBS ?= 8

eco: $(ECO)/final.gds $(ECO)/design.json

$(ECO_BASE_TIMING)/parasitics/slow_1p08V_125C.spef: $(ECO_BASE)/final.def $(ECO)/design.json $(ECO_CONFIG)
	signoff run $(ECO_CONFIG) --only parasitics,slack -D eco_def=$(ECO_BASE)/final.def -j $(SIGNOFF_JOBS) \
	    --out $(ECO_BASE_TIMING); test $$? -le 1
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  test -s $(ECO_BASE_TIMING)/timing/func/$$corner/sta.tsv || { echo "eco: no sign-off timing at $$corner"; exit 1; }; \
	done
	@test -s $@ || { echo "eco: no sign-off parasitics in $(ECO_BASE_TIMING)"; exit 1; }

$(ECO)/round1.sha256: $(ECO_BASE)/final.odb $(ECO_BASE_TIMING)/parasitics/slow_1p08V_125C.spef FORCE
	$(call stamp,$(ECO_BASE)/finish.sha256 $(FLOW_SDC) flow/settings.tcl eco/uncertainty.sdc eco/round1.tcl)

$(ECO)/final.def $(ECO)/final.v &: $(ECO)/round1.sha256
	@echo "eco: round1 at $(ECO_PERIOD_NS) ns"
	$(ECO_ENV) $(PNR_RUN) $(PNR_LOG_FLAG) $(ECO)/round1.log eco/round1.tcl
	@cat $(ECO)/reports/round1_changes.txt | head -1

$(ECO)/gds.sha256: $(ECO)/final.def FORCE
	$(call stamp,$(ECO)/round1.sha256 flow/def2gds.py)

$(ECO)/final.gds: $(ECO)/gds.sha256
	@echo "eco: gds stage"
	set -o pipefail; $(GDS_RUN) -rd def_file=$(ECO)/final.def -rd gds_file=$@ -rd pdk_root=$(PDK_ROOT) -rd macros="$(SRAM_MASTERS)" \
	    -r flow/def2gds.py 2>&1 | tee $(ECO)/gds.log

$(ECO)/design.json: design.json eco/design_json.py $(if $(ECO_SOURCES),$(ECO_SOURCES)/design.json)
	@mkdir -p $(@D)
	python3 eco/design_json.py design.json $(ECO_PERIOD_NS) $(ECO_SOURCES) > $@

# Prove the revision's routed netlist against the frozen RTL
equiv-eco: $(ECO)/final.v
	$(MAKE) equiv-placed EQ_PLACED_NETLIST=$(ECO)/final.v EQ_DIR=$(ECO)/equiv RTL_LIST=$(ECO_RTL_LIST) \
	    SYNTH_STAGES=$(ECO_STAGES)

# Hold the revision's outline, pins and instance budget to the base
# The sign-off's frozen check compares netlists. This check compares the two DEFs and adds the
# moved cells of every round to the budget of 3% of the base's 55,652 instances, spares aside.
ECO_BUDGET = 1669
ECO_CHANGES = $(foreach round,$(ECO_ROUNDS),$(ECO)/reports/$(round)_changes.txt)
check-eco: $(ECO)/final.def
	python3 eco/check_eco.py --base $(ECO_BASE)/final.def --revision $(ECO)/final.def --rounds $(ECO_CHANGES) \
	    --budget $(ECO_BUDGET)

# Expect the ECO check to reject a moved pin and an overspent budget
ECO_BAD = $(ECO)/bad
check-eco-bad: $(ECO)/final.def
	@mkdir -p $(ECO_BAD)
	perl -pe 's/^(\s+\+ FIXED \( )838560 1118520( \) N ;)/$${1}839040 1118520$$2/ if $$pin; $$pin = /^    - pay_in_data\[0\] / if /^    - /;' \
	    -e 's/^(\s+- spare_0_inv_1_0 \S+ .*?\( )(\d+)/$$1 . ($$2 + 480)/e' \
	    $(ECO)/final.def > $(ECO_BAD)/final.def
	echo "round1: of 55652 instances (fill cells and 1691 spares aside): 0 resized, $(ECO_BUDGET) added, 100 moved, 0 removed" > $(ECO_BAD)/round1_changes.txt
	@python3 eco/check_eco.py --base $(FLOW)/final.def --revision $(ECO_BAD)/final.def \
	    --rounds $(ECO_BAD)/round1_changes.txt --budget $(ECO_BUDGET) > $(ECO_BAD)/check.log 2>&1; status=$$?; \
	  cat $(ECO_BAD)/check.log; \
	  test $$status -eq 1 || { echo "eco: expected exit 1 from the check, got $$status"; exit 1; }; \
	  grep -q "FAIL pins: pay_in_data\[0\] moved" $(ECO_BAD)/check.log || { echo "eco: moved pin not reported"; exit 1; }; \
	  grep -q "FAIL budget" $(ECO_BAD)/check.log || { echo "eco: overspent budget not reported"; exit 1; }; \
	  grep -q "FAIL spares: 1 spare cells changed, such as spare_0_inv_1_0" $(ECO_BAD)/check.log || \
	    { echo "eco: moved spare not reported"; exit 1; }
	@python3 eco/check_eco.py --base $(FLOW)/final.def --revision $(ECO)/final.def --rounds $(ECO_CHANGES) \
	    --budget $$(($(ECO_BUDGET) + 100)) > $(ECO_BAD)/budget.log 2>&1; status=$$?; cat $(ECO_BAD)/budget.log; \
	  test $$status -eq 1 && grep -q "FAIL budget: .* is over 3% of the base's" $(ECO_BAD)/budget.log || \
	    { echo "eco: a budget over 3% of the base was not reported"; exit 1; }
	@echo "eco: bad revision rejected as expected"

# Shift through every chain of the revision's routed netlist
# The shift runs on a routed and a placed netlist, and the revision shares the base's placement.
scan-shift-eco: $(ECO)/final.v
	$(MAKE) scan-shift SCAN_NETLISTS="$(ECO)/final.v $(FLOW)/placed.v" DFT_DIR=$(ECO)/dft

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO)/final.def flow/picture.tcl
	@mkdir -p $(@D)
	$(FLOW_ENV) PICTURE_DEF=$(ECO)/final.def PICTURE_FILE=$(ECO)/routed.png PICTURE_WIDTH=1200.0 \
	    $(PICTURE_RUN) -gui flow/picture.tcl
	convert $(ECO)/routed.png -colors 64 $@
	@echo "eco: $@ is $$(stat -c %s $@) bytes"

# Hand-off views of every revision
# Each revision gets a folder of its own. Each corner's Liberty is written in a session with that
# corner alone and the sign-off's own parasitics of that corner, which its SPEF view also carries.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_SPEF_slow = slow_1p08V_125C.spef
VIEW_SPEF_typ = typ_1p20V_25C.spef
VIEW_SPEF_fast = fast_1p32V_m40C.spef
VIEW_REVISIONS = tpoh tpoh_eco tpoh_fast
VIEW_DB_tpoh = $(FLOW)/final.odb
VIEW_DB_tpoh_eco = $(ECO)/round1.odb
VIEW_GDS_tpoh = $(FLOW)/final.gds
VIEW_GDS_tpoh_eco = $(ECO)/final.gds
VIEW_NETLIST_tpoh = $(FLOW)/final.v
VIEW_DEF_tpoh = $(FLOW)/final.def
VIEW_DEF_tpoh_eco = $(ECO)/final.def
VIEW_NETLIST_tpoh_eco = $(ECO)/final.v
VIEW_RC_tpoh = $(BUILD)/views/tpoh_rc/parasitics
VIEW_RC_tpoh_eco = $(BUILD)/views/tpoh_eco_rc/parasitics
VIEW_CONFIG_tpoh = signoff/tpoh.toml
VIEW_CONFIG_tpoh_eco = signoff/tpoh_eco.toml
VIEW_PERIOD_tpoh = 10.0
VIEW_PERIOD_tpoh_eco = $(ECO_PERIOD_NS)
VIEW_EXTRA_SDC_tpoh =
VIEW_EXTRA_SDC_tpoh_eco = eco/uncertainty.sdc
VIEW_DB_tpoh_fast = $(BUILD)/fast/final.odb
VIEW_GDS_tpoh_fast = $(BUILD)/fast/final.gds
VIEW_NETLIST_tpoh_fast = $(BUILD)/fast/final.v
VIEW_DEF_tpoh_fast = $(BUILD)/fast/final.def
VIEW_RC_tpoh_fast = $(BUILD)/views/tpoh_fast_rc/parasitics
VIEW_CONFIG_tpoh_fast = signoff/tpoh_fast.toml
VIEW_PERIOD_tpoh_fast = $(FAST_PERIOD_NS)
VIEW_EXTRA_SDC_tpoh_fast = eco/uncertainty.sdc

views: $(foreach revision,$(VIEW_REVISIONS),views-$(revision))

views-%: final eco fast
	@mkdir -p $(VIEWS)/$*
	signoff run $(VIEW_CONFIG_$*) --only parasitics -j $(SIGNOFF_JOBS) --out $(VIEWS)/$*_rc
	cat $(FLOW_SDC) $(VIEW_EXTRA_SDC_$*) | grep -v '^set_driving_cell' > $(VIEWS)/$*/views_func.sdc
	grep -v '^set_driving_cell' constraints/shift.sdc > $(VIEWS)/$*/views_shift.sdc
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in slow) spef=$(VIEW_RC_$*)/$(VIEW_SPEF_slow);; typ) spef=$(VIEW_RC_$*)/$(VIEW_SPEF_typ);; \
	    fast) spef=$(VIEW_RC_$*)/$(VIEW_SPEF_fast);; esac; \
	  test -s $$spef || { echo "views: no parasitics $$spef"; exit 1; }; \
	  cp $$spef $(VIEWS)/$*/tpoh_$$corner.spef; \
	  $(FLOW_ENV) CORE_PERIOD_NS=$(VIEW_PERIOD_$*) VIEW_DB=$(VIEW_DB_$*) VIEW_SPEF=$$spef VIEW_CORNER=$$corner \
	    VIEW_DIR=$(VIEWS)/$* VIEW_SDC=$(VIEWS)/$*/views_func.sdc \
	    $(PNR_RUN) $(PNR_LOG_FLAG) $(VIEWS)/$*/views_$$corner.log flow/views.tcl || exit 1; \
	done
	$(FLOW_ENV) CORE_PERIOD_NS=$(VIEW_PERIOD_$*) VIEW_DB=$(VIEW_DB_$*) VIEW_SPEF=$(VIEW_RC_$*)/$(VIEW_SPEF_slow) \
	  VIEW_CORNER=slow VIEW_MODE=shift VIEW_DIR=$(VIEWS)/$* VIEW_SDC=$(VIEWS)/$*/views_shift.sdc \
	  $(PNR_RUN) $(PNR_LOG_FLAG) $(VIEWS)/$*/views_shift.log flow/views.tcl
	cp $(VIEW_GDS_$*) $(VIEWS)/$*/tpoh.gds
	cp $(VIEW_NETLIST_$*) $(VIEWS)/$*/tpoh.v
	python3 scripts/spare_list.py --def $(VIEW_DEF_$*) --settings flow/settings.tcl --output $(VIEWS)/$*/tpoh_spares.txt \
	    $(VIEW_USED_$*)
	@echo "views: $$(ls $(VIEWS)/$* | grep -c '^tpoh') views of $* in $(VIEWS)/$*"

# Whole sign-off of all three revisions
# Every layout is rebuilt where its inputs changed and the project's own checks run on each. The
# sign-off command then runs on each revision in a folder of its own, two at a time: three whole
# runs side by side took more than the machine's 47 GB while their DRC decks ran.
SIGNOFF_OUT ?= $(BUILD)/signoff/tpoh
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/tpoh_eco
SIGNOFF_FLAGS ?=
SIGNOFF_PAIRS = tpoh,tpoh_eco tpoh_fast
signoff: final eco eco-picture check-floorplan check-spares scan-shift xcheck check-resets check-resets-bad scan-shift-eco \
  equiv-eco check-eco check-eco-bad \
  check-layers check-layers-bad fast fast-picture check-eco-fast check-eco-fast-bad scan-shift-fast equiv-fast \
  check-layers-fast
	@mkdir -p $(BUILD)/signoff
	status=0; \
	for pair in $(SIGNOFF_PAIRS); do \
	  pids=""; \
	  for name in $$(echo $$pair | tr , ' '); do \
	    signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name \
	        > $(BUILD)/signoff/$$name.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for name in $$(echo $(SIGNOFF_PAIRS) | tr , ' '); do \
	  echo "signoff: $$name: $$(tail -1 $(BUILD)/signoff/$$name.log)"; \
	done; \
	exit $$status

# Release runs of all three revisions, after make signoff
# The release bars fail any open item. The runs go two at a time, as in make signoff.
release:
	@mkdir -p $(BUILD)/signoff
	status=0; \
	for pair in $(SIGNOFF_PAIRS); do \
	  pids=""; \
	  for name in $$(echo $$pair | tr , ' '); do \
	    signoff run signoff/$$name.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$${name}_release \
	        > $(BUILD)/signoff/$${name}_release.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for name in $$(echo $(SIGNOFF_PAIRS) | tr , ' '); do \
	  echo "release: $$name: $$(tail -1 $(BUILD)/signoff/$${name}_release.log)"; \
	done; \
	exit $$status

# Worst slack of each clock and kind in a whole sign-off run
clock-slack:
	python3 scripts/slack_by_clock.py $(SIGNOFF_OUT)
	python3 scripts/slack_by_clock.py $(ECO_SIGNOFF_OUT)

include eco/fast.mk
include tests/rei_trace/rei_trace.mk
include tests/fetch_probe/fetch_probe.mk

# Landing checks
ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(FLOW)
