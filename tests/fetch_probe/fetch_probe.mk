# Longest time from a J2 to the write of the VT's next fetch, in the bench runs
#
# Builds the RTL and the unchanged testbench with fetch_probe.sv bound into every lane, runs
# FETCH_PROBE_RUNS at each period of FETCH_PROBE_PERIODS and collects the probe's lines.

FETCH_PROBE = $(BUILD)/fetch_probe
FETCH_PROBE_PERIODS ?= 10 8.333
FETCH_PROBE_RUNS ?= +test=vt_equal_ptr +test=vc12_rows,+seed=5 +test=workload +test=reply_stopped

.PHONY: fetch-probe

fetch-probe: $(FETCH_PROBE)/report.txt
	cat $(FETCH_PROBE)/report.txt

$(FETCH_PROBE)/obj/bench: $(wildcard rtl/* tb/*) tests/fetch_probe/fetch_probe.sv
	rm -rf $(FETCH_PROBE)/obj
	mkdir -p $(FETCH_PROBE)
	$(REI_TRACE_SIM) --Mdir $(FETCH_PROBE)/obj -Itb -Irtl \
	  $$(grep '^\$$PDK_ROOT' tb/files.f | sed "s|^\$$PDK_ROOT|$(PDK_ROOT)|") \
	  $$(grep -v '^-' rtl/files.f) tests/fetch_probe/fetch_probe.sv \
	  $$(grep '^tb/' tb/files.f) > $(FETCH_PROBE)/build.log 2>&1 \
	  || { tail -20 $(FETCH_PROBE)/build.log; exit 1; }
	$(MAKE) -s -C $(FETCH_PROBE)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(FETCH_PROBE)/build.log 2>&1 \
	  || { tail -20 $(FETCH_PROBE)/build.log; exit 1; }

# Each run must pass and print one probe line for each lane
$(FETCH_PROBE)/report.txt: $(FETCH_PROBE)/obj/bench
	rm -rf $(FETCH_PROBE)/logs
	mkdir -p $(FETCH_PROBE)/logs
	for period in $(FETCH_PROBE_PERIODS); do \
	  for run in $(FETCH_PROBE_RUNS); do \
	    label=$$(echo $$run | sed 's/+test=//; s/,+/_/g; s/=//g')@$$period; \
	    echo "fetch-probe: running $$label" >&2; \
	    $(FETCH_PROBE)/obj/bench +verilator+seed+1 $$(echo $$run | tr , ' ') +period_ns=$$period \
	      > $(FETCH_PROBE)/logs/$$label.log 2>&1 || { echo "fetch-probe: $$label failed"; exit 1; }; \
	    grep -q 'BENCH PASS' $(FETCH_PROBE)/logs/$$label.log || { echo "fetch-probe: $$label did not pass"; exit 1; }; \
	    lines=$$(grep -c '^fetch probe:' $(FETCH_PROBE)/logs/$$label.log); \
	    [ "$$lines" -eq 4 ] || { echo "fetch-probe: $$label printed $$lines probe lines, not 4"; exit 1; }; \
	    grep '^fetch probe:' $(FETCH_PROBE)/logs/$$label.log | sed "s|^|$$label |"; \
	  done; \
	done > $@.new
	mv $@.new $@
