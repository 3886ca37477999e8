# K4 code fix in metal on the routed base

FIX = $(BUILD)/fix
FIX_SRC = $(FIX)/src
FIX_SYNTH = $(FIX)/synth
FIX_PATCHES = eco/fix/rtl.patch eco/fix/tb.patch
FIX_PICTURE = runs/img/fix_routed.png

# Layers of the fix
# The fix routes on Metal1 to Metal3 with Via1 and Via2. Every layer above stays as in the base.
FIX_LAYERS = Metal1-Metal3
FIX_HELD = Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
FIX_ATTEMPTS = 4
FIX_ENV = FLOW_DIR=$(FIX) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(PNR_THREADS) \
  FIX_DIR=$(FIX) FIX_START=$(FLOW)/final.odb FIX_CUTS=$(FIX)/cuts.tsv FIX_EXCLUDE=$(FIX)/excluded.txt \
  FIX_HELD_NETS=$(FIX)/held_nets.txt \
  FIX_LAYERS=$(FIX_LAYERS)

.PHONY: fix fix-sources fix-synth fix-route fix-timing equiv-fix fix-picture scan-shift-fix check-spares-fix

fix: $(FIX)/final.gds $(FIX)/final.v fix-timing

# Patched copy of the RTL, model and bench
fix-sources: $(FIX_SRC)/design.json

$(FIX_SRC)/design.json: design.json $(wildcard rtl/* tb/*) $(FIX_PATCHES) eco/design_json.py
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r rtl tb $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do patch -p1 -d $(FIX_SRC) < $$patch || exit 1; done
	sed "s|^rtl/|$(FIX_SRC)/rtl/|" rtl/files.f > $(FIX_SRC)/rtl/files.f
	python3 eco/design_json.py design.json 10.0 $(FIX_SRC) > $@.new
	mv $@.new $@
	@echo "fix: patched sources in $(FIX_SRC)"

# Synthesis of the patched RTL, the reference of the fixed layout's equivalence
# The synthesis runs only when its inputs' content changed.
fix-synth: $(FIX_SRC)/design.json
	$(MAKE) synth SYNTH_DIR=$(FIX_SYNTH) RTL_LIST=$(FIX_SRC)/rtl/files.f \
	    SYNTH_INPUTS="$(sort $(wildcard $(FIX_SRC)/rtl/*)) tools/synth.tcl tools/tools.mk $(SYNTH_SDC)"

# Cut points in the routed base
$(FIX)/cuts.tsv: $(FLOW)/final.v $(FLOW)/final.def eco/fix/find_cuts.py
	@mkdir -p $(@D)
	python3 eco/fix/find_cuts.py --netlist $(FLOW)/final.v --def $(FLOW)/final.def --held "$(FIX_HELD)" \
	    --liberty $(STDCELL_LIB_SLOW) --output $@ --held-nets $(FIX)/held_nets.txt

# Connect the spares and route their nets alone
# A spare whose pins the held wires leave no way into is left out, and the patch is made again on
# the next nearest spares.
$(FIX)/route.sha256: $(FIX)/cuts.tsv $(FLOW)/final.odb FORCE
	$(call stamp,$(FLOW)/finish.sha256 $(FIX)/cuts.tsv flow/settings.tcl eco/fix/patch.tcl eco/fix/hold_wires.py \
	  eco/fix/route.tcl eco/fix/unreached.py eco/fix/splice.py)

$(FIX)/final.def $(FIX)/patched.odb &: $(FIX)/route.sha256
	@mkdir -p $(FIX)/reports
	rm -f $(FIX)/excluded.txt
	touch $(FIX)/excluded.txt
	for attempt in $$(seq $(FIX_ATTEMPTS)); do \
	  echo "fix: attempt $$attempt"; \
	  $(FIX_ENV) $(PNR_RUN) $(PNR_LOG_FLAG) $(FIX)/patch.log eco/fix/patch.tcl || exit 1; \
	  python3 eco/fix/hold_wires.py --def $(FIX)/patched.def --base $(FLOW)/final.def --held "$(FIX_HELD)" \
	      --lef $(TECH_LEF) --changed $(FIX)/changed_nets.txt --output $(FIX)/scratch.def || exit 1; \
	  $(FIX_ENV) $(PNR_RUN) $(PNR_LOG_FLAG) $(FIX)/route.log eco/fix/route.tcl || exit 1; \
	  python3 eco/fix/unreached.py --drc $(FIX)/reports/fix_route_drc.rpt --used $(FIX)/reports/spares_used.tsv \
	      --exclude $(FIX)/excluded.txt --changed $(FIX)/changed_nets.txt; status=$$?; \
	  test $$status -eq 0 && break; \
	  test $$status -eq 3 || exit 1; \
	  test $$attempt -lt $(FIX_ATTEMPTS) || { echo "fix: the route is not clean after $(FIX_ATTEMPTS) attempts"; exit 1; }; \
	done
	python3 eco/fix/splice.py --base $(FLOW)/final.def --patched $(FIX)/patched.def --routed $(FIX)/scratch_routed.def \
	    --changed $(FIX)/changed_nets.txt --held "$(FIX_HELD)" --output $(FIX)/final.def \
	    --report $(FIX)/reports/fix_wires.tsv

fix-route: $(FIX)/final.def

# Database, netlist and timing through the patch
$(FIX)/finish.sha256: $(FIX)/final.def FORCE
	$(call stamp,$(FIX)/route.sha256 $(FLOW_SDC) eco/fix/finish.tcl)

$(FIX)/final.odb $(FIX)/final.v &: $(FIX)/finish.sha256
	$(FIX_ENV) $(PNR_RUN) $(PNR_LOG_FLAG) $(FIX)/finish.log eco/fix/finish.tcl

# Timing through the patch at the fixed base's and the revision's period
fix-timing: $(FIX)/reports/fix_timing_10.0.tsv $(FIX)/reports/fix_timing_$(ECO_PERIOD_NS).tsv

$(FIX)/reports/fix_timing_%.tsv: $(FIX)/final.odb eco/fix/timing.tcl
	$(FIX_ENV) CORE_PERIOD_NS=$* FIX_EXTRA_SDC="$(if $(filter $(ECO_PERIOD_NS),$*),eco/uncertainty.sdc)" \
	    $(PNR_RUN) $(PNR_LOG_FLAG) $(FIX)/timing_$*.log eco/fix/timing.tcl

$(FIX)/gds.sha256: $(FIX)/final.def FORCE
	$(call stamp,$(FIX)/route.sha256 flow/def2gds.py)

$(FIX)/final.gds: $(FIX)/gds.sha256
	@echo "fix: gds stage"
	set -o pipefail; $(GDS_RUN) -rd def_file=$(FIX)/final.def -rd gds_file=$@ -rd pdk_root=$(PDK_ROOT) -rd macros="$(SRAM_MASTERS)" \
	    -r flow/def2gds.py 2>&1 | tee $(FIX)/gds.log

# Prove the fixed layout against the patched RTL
equiv-fix: $(FIX)/final.v fix-synth
	$(MAKE) equiv-placed EQ_PLACED_NETLIST=$(FIX)/final.v EQ_DIR=$(FIX)/equiv RTL_LIST=$(FIX_SRC)/rtl/files.f \
	    SYNTH_STAGES=$(FIX_SYNTH)/stages

# Spare targets on the fixed layout, with the used spares set apart
check-spares-fix: $(FIX)/final.def
	python3 flow/check_floorplan.py --only spares --def $(FIX)/final.def --settings flow/settings.tcl \
	    --used $(FIX)/spares_used.txt --unusable $(FIX)/spares_unusable.txt

# Shift through every chain of the fixed netlist
scan-shift-fix: $(FIX)/final.v
	$(MAKE) scan-shift SCAN_NETLISTS="$(FIX)/final.v $(FLOW)/placed.v" DFT_DIR=$(FIX)/dft

# Picture of the patch on the routed block
fix-picture: $(FIX_PICTURE)

$(FIX_PICTURE): $(FIX)/final.def flow/picture.tcl $(FIX)/spares_used.txt
	@mkdir -p $(@D)
	$(FLOW_ENV) PICTURE_DEF=$(FIX)/final.def PICTURE_FILE=$(FIX)/routed.png PICTURE_WIDTH=1200.0 \
	    PICTURE_FIX=$(FIX) $(PICTURE_RUN) -gui flow/picture.tcl
	convert $(FIX)/routed.png -colors 64 $@
	@echo "fix: $@ is $$(stat -c %s $@) bytes"

# Expect the spare targets to reject a used spare that drives nothing, and a fixed layout checked
# as if no spare were used
check-spares-fix-bad: $(FIX)/final.def
	@{ cat $(FIX)/spares_used.txt; echo spare_0_inv_1_0; } > $(FIX)/used_bad.txt
	@python3 flow/check_floorplan.py --only spares --def $(FIX)/final.def --settings flow/settings.tcl \
	    --used $(FIX)/used_bad.txt > $(FIX)/check_spares_bad.log 2>&1; status=$$?; cat $(FIX)/check_spares_bad.log; \
	  test $$status -eq 1 && grep -q "FAIL used spare spare_0_inv_1_0 drives nothing" $(FIX)/check_spares_bad.log || \
	    { echo "fix: a used spare that drives nothing was not reported"; exit 1; }
	@python3 flow/check_floorplan.py --only spares --def $(FIX)/final.def --settings flow/settings.tcl \
	    > $(FIX)/check_spares_unlisted.log 2>&1; status=$$?; cat $(FIX)/check_spares_unlisted.log; \
	  test $$status -eq 1 && grep -q "FAIL spare input .* is not tied" $(FIX)/check_spares_unlisted.log || \
	    { echo "fix: used spares checked as free were not reported"; exit 1; }
	@echo "fix: bad spare lists rejected as expected"

# 104 MHz revision of the fixed base
# The revision's rules run again with the fixed base as their start and the patched sources.
ECO_FIX = $(BUILD)/eco_fix
ECO_FIX_VARS = ECO=$(ECO_FIX) ECO_BASE=$(FIX) ECO_CONFIG=signoff/tpoh_eco_fix.toml ECO_SOURCES=$(FIX_SRC) \
  ECO_RTL_LIST=$(FIX_SRC)/rtl/files.f ECO_STAGES=$(FIX_SYNTH)/stages

.PHONY: eco-fix equiv-eco-fix check-eco-fix scan-shift-eco-fix check-spares-fix-bad

eco-fix: fix fix-sources
	$(MAKE) eco $(ECO_FIX_VARS)

equiv-eco-fix: eco-fix fix-synth
	$(MAKE) equiv-eco $(ECO_FIX_VARS)

check-eco-fix: eco-fix
	$(MAKE) check-eco $(ECO_FIX_VARS)

scan-shift-eco-fix: eco-fix
	$(MAKE) scan-shift SCAN_NETLISTS="$(ECO_FIX)/final.v $(FLOW)/placed.v" DFT_DIR=$(ECO_FIX)/dft
