# Hatchetfish-TPOH build

include tools/tools.mk
.DEFAULT_GOAL := all

FLOW = $(BUILD)/flow
FLOW_SDC = constraints/func.sdc
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_ENV = FLOW_DIR=$(FLOW) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(PNR_THREADS) \
  FLOW_HOOKS=$(PNR_HOOKS)
PICTURE = runs/img/placed.png
ROUTED_PICTURE = runs/img/routed.png

.PHONY: all ci flow floorplan place placed-report picture check-floorplan check-floorplan-bad model clean
.PHONY: cts clock-report route gds final routed-picture report-period signoff density views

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
	$(call stamp,$(FLOW)/pdn.sha256 $(FLOW_SDC) flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl)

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

# Expect the floorplan check to reject a bad layout
# The case breaks every target once, and each must be reported.
BAD_CASE = tests/cases/floorplan_bad.def
BAD_CASE_FAILURES = utilization "not N" "not FS" "flush with the north" halo "south side, not north" \
  "west side, not east" "on TopMetal1" "tracks on Metal5" "not clk_core alone" "synchronizer first stage" \
  "no net on scan_in"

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

model:
	$(MAKE) -C model

# Layer densities of the GDS, with the kit's own density deck
# The block carries no fill, so the minima fail here and the report gives
# what the chip's fill must add. The deck exits 1 on any violation.
PYTHON_EXE ?= python3
DENSITY_DIR = $(BUILD)/density
density: $(FLOW)/final.gds
	@mkdir -p $(DENSITY_DIR)
	set -o pipefail; $(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
	    --path=$(abspath $(FLOW)/final.gds) --topcell=tpoh --density_only --density_thr=$(PNR_THREADS) \
	    --run_dir=$(abspath $(DENSITY_DIR)) 2>&1 | tee $(DENSITY_DIR)/density.log

# Hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typ fast
views: final
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(VIEWS)/views_func.sdc
	grep -v '^set_driving_cell' constraints/shift.sdc > $(VIEWS)/views_shift.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(FLOW_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/views_func.sdc \
	    $(PNR_RUN) $(PNR_LOG_FLAG) $(VIEWS)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	$(FLOW_ENV) VIEW_CORNER=slow VIEW_MODE=shift VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/views_shift.sdc \
	  $(PNR_RUN) $(PNR_LOG_FLAG) $(VIEWS)/views_shift.log flow/views.tcl
	cp $(FLOW)/final.gds $(VIEWS)/tpoh.gds
	cp $(FLOW)/final.v $(VIEWS)/tpoh.v
	cp $(FLOW)/final.spef $(VIEWS)/tpoh.spef
	@echo "views: $$(ls $(VIEWS) | grep -c '^tpoh') views in $(VIEWS)"

# Whole sign-off of the base revision
# The layout is rebuilt where its inputs changed, then the project's own
# checks run, then the sign-off command in a folder of its own.
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT ?= $(BUILD)/signoff/full
signoff: final check-floorplan scan-shift xcheck report-period
	signoff run signoff/tpoh.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)

# Landing checks
ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(FLOW)
