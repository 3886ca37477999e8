# Worst paths of a sign-off run

SIGNOFF_DIR ?= $(BUILD)/signoff/tpoh
PATHS_NAME ?= $(notdir $(abspath $(SIGNOFF_DIR)))
PATHS_RST ?= $(BUILD)/paths/worst_paths_$(PATHS_NAME).rst
PATHS_WORK ?= $(BUILD)/paths/$(PATHS_NAME)
PATHS_THREADS ?= 1

.PHONY: worst-paths worst-paths-slow worst-paths-fast

# Join the setup table of the slow corner and the hold table of the fast corner
worst-paths: worst-paths-slow worst-paths-fast
	@mkdir -p $(dir $(PATHS_RST))
	cat $(PATHS_WORK)/slow.rst $(PATHS_WORK)/fast.rst > $(PATHS_RST)
	@echo "paths: $(PATHS_RST) written from $(SIGNOFF_DIR)"

# Time one corner in a session of its own
# Both sessions can run side by side under make -j2, one thread each.
worst-paths-slow worst-paths-fast: worst-paths-%:
	@mkdir -p $(PATHS_WORK)
	@rm -f $(PATHS_WORK)/$*.rst
	cd $(PATHS_WORK) && SIGNOFF_DIR=$(abspath $(SIGNOFF_DIR)) PATHS_ROLE=$* PATHS_OUT=$(abspath $(PATHS_WORK))/$*.rst \
	  openroad -no_splash -no_init -threads $(PATHS_THREADS) -exit $(CURDIR)/scripts/worst_paths.tcl
	@test -s $(PATHS_WORK)/$*.rst || { echo "paths: no table from the $* corner"; exit 1; }

# Distance from each port to its buffer and to the farthest cell behind it
DISTANCE_DB ?= $(BUILD)/flow/final.odb
DISTANCE_REPORT ?= $(BUILD)/paths/port_distances_$(notdir $(patsubst %/,%,$(dir $(DISTANCE_DB)))).txt
.PHONY: port-distances
port-distances:
	@mkdir -p $(dir $(DISTANCE_REPORT))
	DISTANCE_DB=$(DISTANCE_DB) DISTANCE_REPORT=$(DISTANCE_REPORT) $(PNR_RUN) scripts/port_distances.tcl
