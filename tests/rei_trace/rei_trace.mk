# Trace of one slot's G1 REI in the bench runs, and the replay of a select-bit mutant
#
# Builds the RTL and the unchanged testbench with rei_monitor.sv bound in, runs every bench
# run of design.json at each period of REI_TRACE_PERIODS with the seed that the sign-off's runs use,
# and replays the REI of lane REI_TRACE_LANE, slot REI_TRACE_SLOT with bit REI_TRACE_BIT of the
# selected received total inverted. The defaults are the survivor of the fast grade's mutant draw.

REI_TRACE = $(BUILD)/rei_trace
REI_TRACE_PERIODS ?= 10 9.615 8.333
REI_TRACE_LANE ?= 1
REI_TRACE_SLOT ?= 10
REI_TRACE_BIT ?= 2
REI_TRACE_REPORT = $(REI_TRACE)/replay_lane$(REI_TRACE_LANE)_slot$(REI_TRACE_SLOT)_bit$(REI_TRACE_BIT).txt
REI_TRACE_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
REI_TRACE_SIM = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --cc --main --exe --prefix Vbench \
  --top-module tpoh_tb -o bench --x-initial unique --x-assign unique

.PHONY: rei-trace rei-trace-bad

rei-trace: $(REI_TRACE_REPORT)
	cat $(REI_TRACE_REPORT)

$(REI_TRACE)/obj/bench: $(wildcard rtl/* tb/*) tests/rei_trace/rei_monitor.sv
	rm -rf $(REI_TRACE)/obj
	mkdir -p $(REI_TRACE)
	$(REI_TRACE_SIM) --Mdir $(REI_TRACE)/obj -Itb -Irtl \
	  $$(grep '^\$$PDK_ROOT' tb/files.f | sed "s|^\$$PDK_ROOT|$(PDK_ROOT)|") \
	  $$(grep -v '^-' rtl/files.f) tests/rei_trace/rei_monitor.sv \
	  $$(grep '^tb/' tb/files.f) > $(REI_TRACE)/build.log 2>&1 \
	  || { tail -20 $(REI_TRACE)/build.log; exit 1; }
	$(MAKE) -s -C $(REI_TRACE)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(REI_TRACE)/build.log 2>&1 \
	  || { tail -20 $(REI_TRACE)/build.log; exit 1; }

$(REI_TRACE_REPORT): $(REI_TRACE)/obj/bench tests/rei_trace/rei_replay.py
	rm -rf $(REI_TRACE)/logs
	mkdir -p $(REI_TRACE)/logs
	logs=; \
	for period in $(REI_TRACE_PERIODS); do \
	  for run in $(REI_TRACE_RUNS); do \
	    label=$$(echo $$run | sed 's/+test=//; s/,+/_/g; s/=//g')@$$period; \
	    $(REI_TRACE)/obj/bench +verilator+seed+1 $$(echo $$run | tr , ' ') +period_ns=$$period \
	      > $(REI_TRACE)/logs/$$label.log 2>&1 || { echo "rei-trace: $$label failed"; exit 1; }; \
	    logs="$$logs $$label=$(REI_TRACE)/logs/$$label.log"; \
	  done; \
	done; \
	python3 tests/rei_trace/rei_replay.py --lane $(REI_TRACE_LANE) --slot $(REI_TRACE_SLOT) \
	  --bit $(REI_TRACE_BIT) $$logs > $@.new
	mv $@.new $@

# The replay must fail on a trace whose sent total disagrees with its model of the RTL
rei-trace-bad: $(REI_TRACE_REPORT)
	sed '0,/REI_TRACE .*g_lane\[$(REI_TRACE_LANE)\].* g1 slot=$(REI_TRACE_SLOT) known=1 sync=1/s/sent=\([0-9]*\)/sent=1\1/' \
	  $(REI_TRACE)/logs/rei_totals@10.log > $(REI_TRACE)/bad.log
	@if python3 tests/rei_trace/rei_replay.py --lane $(REI_TRACE_LANE) --slot $(REI_TRACE_SLOT) \
	  --bit $(REI_TRACE_BIT) bad=$(REI_TRACE)/bad.log; then \
	  echo "rei-trace-bad: the replay passed a trace with a changed sent total"; exit 1; \
	else echo "rei-trace-bad: the replay failed the changed trace, as it must"; fi
