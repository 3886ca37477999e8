# Views check

BUILD ?= build
VIEWS_DIR ?= $(BUILD)/views/tpoh
SIGNOFF_DIR ?= $(BUILD)/signoff/tpoh
CHECK_VIEWS_WORK ?= $(BUILD)/check_views/$(notdir $(VIEWS_DIR))
CHECK_VIEWS_CORNERS ?= slow typ fast
CHECK_VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) CHECK_WORK=$(CHECK_VIEWS_WORK)

# Time each corner's view against the block's own sign-off
# The block side needs the layout database, so it runs in openroad, and the wrapper in sta.
check-views:
	@status=0; \
	for corner in $(CHECK_VIEWS_CORNERS); do \
	  echo "check-views: $$corner view in $(VIEWS_DIR) against $(SIGNOFF_DIR)"; \
	  $(CHECK_VIEWS_ENV) VIEW_CORNER=$$corner CHECK_SIDE=block \
	    openroad -no_splash -threads 1 -exit scripts/check_views.tcl && \
	  $(CHECK_VIEWS_ENV) VIEW_CORNER=$$corner CHECK_SIDE=view \
	    sta -no_splash -threads 1 -exit scripts/check_views.tcl || status=1; \
	done; \
	echo "check-views: summary of $(VIEWS_DIR)"; \
	for corner in $(CHECK_VIEWS_CORNERS); do \
	  report=$(VIEWS_DIR)/check_views_$$corner.txt; \
	  if [ -s $$report ]; then awk 'NF == 8 && ($$1 != "port" || NR == 1)' $$report; \
	  else echo "check-views: $$corner: no report"; status=1; fi; \
	done; \
	for corner in $(CHECK_VIEWS_CORNERS); do \
	  grep -h '^largest\|^check_views:' $(VIEWS_DIR)/check_views_$$corner.txt 2>/dev/null; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-views: FAILED for $(VIEWS_DIR)"; fi; \
	exit $$status

# Check every revision
CHECK_VIEWS_REVISIONS ?= tpoh tpoh_eco tpoh_fast
check-views-all:
	@status=0; \
	for revision in $(CHECK_VIEWS_REVISIONS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views VIEWS_DIR=$(BUILD)/views/$$revision \
	    SIGNOFF_DIR=$(BUILD)/signoff/$$revision || status=1; \
	done; \
	exit $$status

# Fault test: shift one input's setup constraint of one view and expect the check to name that port
# The port must pass on the unaltered view, or the test would prove nothing.
BAD_CORNER ?= typ
BAD_PORT ?= pay_in_valid
BAD_SHIFT_NS ?= 0.1
BAD_DIR = $(CHECK_VIEWS_WORK)/bad
check-views-bad:
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	@echo "check-views-bad: adding $(BAD_SHIFT_NS) ns to the setup constraint of $(BAD_PORT) in the $(BAD_CORNER) view"
	@awk -v port='$(BAD_PORT)' -v offset=$(BAD_SHIFT_NS) ' \
	  /^ *(pin|bus)\(/ { inside = index($$0, "pin(\"" port "\")") > 0 } \
	  /timing\(\)/ { setup = 0 } \
	  inside && /timing_type : setup_rising/ { setup = 1 } \
	  setup && /^ *(values\()?"/ { \
	    line = ""; \
	    while (match($$0, /-?[0-9]+\.?[0-9]*(e-?[0-9]+)?/)) { \
	      line = line substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) + offset); \
	      $$0 = substr($$0, RSTART + RLENGTH); changed++ \
	    } \
	    $$0 = line $$0 \
	  } \
	  { print } \
	  END { if (!changed) { print "no setup constraint of " port > "/dev/stderr"; exit 1 } }' \
	  $(VIEWS_DIR)/tpoh_$(BAD_CORNER).lib > $(BAD_DIR)/tpoh_$(BAD_CORNER).lib
	@echo "check-views-bad: unaltered view"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views CHECK_VIEWS_CORNERS=$(BAD_CORNER) \
	  CHECK_VIEWS_WORK=$(CHECK_VIEWS_WORK) > $(BAD_DIR)/unaltered.log 2>&1; \
	if grep -q '^FAIL $(BAD_CORNER) $(BAD_PORT):' $(BAD_DIR)/unaltered.log || \
	  ! grep -q '^check_views: $(BAD_CORNER): ' $(BAD_DIR)/unaltered.log; then \
	  grep '^check_views\|$(BAD_PORT)\|rror' $(BAD_DIR)/unaltered.log; \
	  echo "check-views-bad: FAILED, $(BAD_PORT) does not pass on the unaltered view"; exit 1; fi
	@echo "check-views-bad: altered view in $(BAD_DIR)"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views CHECK_VIEWS_CORNERS=$(BAD_CORNER) VIEWS_DIR=$(BAD_DIR) \
	  CHECK_VIEWS_WORK=$(CHECK_VIEWS_WORK) > $(BAD_DIR)/altered.log 2>&1; then \
	  echo "check-views-bad: FAILED, the check passed the altered view"; exit 1; fi; \
	if ! grep '^FAIL $(BAD_CORNER) $(BAD_PORT):' $(BAD_DIR)/altered.log; then \
	  echo "check-views-bad: FAILED, the check did not name $(BAD_PORT)"; exit 1; fi
	@echo "check-views-bad: passed, the check failed the altered view at $(BAD_PORT)"

.PHONY: check-views check-views-all check-views-bad
