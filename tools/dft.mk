# Scan shift and four-state reset checks

DFT_DIR ?= $(BUILD)/dft
SIM_RUN ?= poppy sim
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIME_LIMIT ?= 900

# Kit models
CELL_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach master,$(SRAM_MASTERS),$(KIT_LIBS)/sg13g2_sram/verilog/$(master).v)

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad

# Scan shift on the routed and placed netlists
# The netlists are read where the flow left them and never rebuilt from here,
# so run the flow through final first.
SCAN_REPORT ?= $(BUILD)/flow/reports/scan_chains.txt
SCAN_NETLISTS ?= $(BUILD)/flow/final.v $(BUILD)/flow/placed.v
SCAN_CHAINS = 8

# Shift one netlist through every chain
# $(1) log name, $(2) netlist
define scan_shift_run
	@mkdir -p $(DFT_DIR)
	@rm -f $(DFT_DIR)/$(1).log $(DFT_DIR)/$(1).status
	@for input in $(2) $(SCAN_REPORT) $(CELL_MODELS) $(SRAM_MODELS); do \
	  test -s $$input || { echo "scan-shift: $$input is missing"; exit 1; }; \
	done
	@test "$$(grep -c '^chain ' $(SCAN_REPORT))" = $(SCAN_CHAINS) || \
	  { echo "scan-shift: $(SCAN_REPORT) does not list $(SCAN_CHAINS) chains"; exit 1; }
	@echo "scan-shift: $(2), chain lengths from $(SCAN_REPORT)"
	@lengths=$$(awk '/^chain / {printf "+chain%d=%d ", $$2, $$4}' $(SCAN_REPORT)); \
	set -o pipefail; timeout $(SIM_TIME_LIMIT) $(SIM_RUN) -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) \
	    --seed $(SIM_SEED) $(CELL_MODELS) $(SRAM_MODELS) $(2) tb/scan_shift_tb.sv --top scan_shift_tb $$lengths \
	    2>&1 | tee $(DFT_DIR)/$(1).log; echo $$? > $(DFT_DIR)/$(1).status
endef

# Judge a run that must pass
# $(1) log name
define scan_shift_pass
	@if [ "$$(cat $(DFT_DIR)/$(1).status)" = 0 ] && grep -q "^scan shift: PASS" $(DFT_DIR)/$(1).log; then \
	  echo "scan-shift: $(1) PASS, $(SCAN_CHAINS) chains"; \
	else \
	  echo "scan-shift: $(1) FAIL, exit $$(cat $(DFT_DIR)/$(1).status), see $(DFT_DIR)/$(1).log"; exit 1; \
	fi
endef

scan-shift:
	$(call scan_shift_run,scan_shift_final,$(word 1,$(SCAN_NETLISTS)))
	$(call scan_shift_pass,scan_shift_final)
	$(call scan_shift_run,scan_shift_placed,$(word 2,$(SCAN_NETLISTS)))
	$(call scan_shift_pass,scan_shift_placed)
	@echo "scan-shift: PASS on $(SCAN_NETLISTS)"

# Break a copy of the netlist
# Arguments are swap or cut and the flops named in the scan report. swap
# exchanges the scan inputs of two flops, and cut leaves one unconnected.
define SCAN_BREAK
my ($mode, @names) = @ARGV;
@ARGV = ();
die "scan break: a flop name is empty\n" if !@names || grep { $_ eq '' } @names;
local $/;
my $text = <STDIN>;
my %net;
for my $name (@names) {
  $text =~ /(?:^|\s)\\?\Q$name\E\s+\([^;]*?\.SCD\(([^()]*)\)/s or die "scan break: no SCD pin on $name\n";
  $net{$name} = $1;
}
my %new = $mode eq 'swap' ? ($names[0] => $net{$names[1]}, $names[1] => $net{$names[0]}) : ($names[0] => '');
for my $name (sort keys %new) {
  $text =~ s/((?:^|\s)\\?\Q$name\E\s+\([^;]*?\.SCD\()[^()]*(\))/$1$new{$name}$2/s or die "scan break: $name unchanged\n";
  print STDERR "scan break: $mode, $name SCD was $net{$name}, now '$new{$name}'\n";
}
print $text;
endef

# Name a chain's first or last flop as the netlist spells it
# $(1) chain, $(2) field 5 for the first flop or 6 for the last
scan_flop = $$(awk '$$1 == "chain" && $$2 == $(1) {gsub(/\\/, "", $$$(2)); print $$$(2)}' $(SCAN_REPORT))

SCAN_BAD_SOURCE = $(word 1,$(SCAN_NETLISTS))

$(DFT_DIR):
	mkdir -p $@

$(DFT_DIR)/scan_break.pl: tools/dft.mk | $(DFT_DIR)
	$(file >$@,$(value SCAN_BREAK))

# Expect both broken copies to fail with the right diagnosis
scan-shift-bad: $(DFT_DIR)/scan_break.pl
	@test -s $(SCAN_BAD_SOURCE) || { echo "scan-shift: $(SCAN_BAD_SOURCE) is missing"; exit 1; }
	@echo "scan-shift: swapping the scan inputs of the first flops of chains 2 and 5"
	perl $(DFT_DIR)/scan_break.pl swap "$(call scan_flop,2,5)" "$(call scan_flop,5,5)" \
	    < $(SCAN_BAD_SOURCE) > $(DFT_DIR)/scan_swap.v
	$(call scan_shift_run,scan_shift_swap,$(DFT_DIR)/scan_swap.v)
	@echo "scan-shift: cutting the scan input of the last flop of chain 3"
	perl $(DFT_DIR)/scan_break.pl cut "$(call scan_flop,3,6)" < $(SCAN_BAD_SOURCE) > $(DFT_DIR)/scan_cut.v
	$(call scan_shift_run,scan_shift_cut,$(DFT_DIR)/scan_cut.v)
	@test "$$(cat $(DFT_DIR)/scan_shift_swap.status)" != 0 && \
	  grep -q "chain 2 failed.*pattern of chain 5 " $(DFT_DIR)/scan_shift_swap.log && \
	  grep -q "chain 5 failed.*pattern of chain 2 " $(DFT_DIR)/scan_shift_swap.log && \
	  grep -q "FAIL, 2 of 8 chains" $(DFT_DIR)/scan_shift_swap.log || \
	  { echo "scan-shift: the swapped chains were not reported, see $(DFT_DIR)/scan_shift_swap.log"; exit 1; }
	@test "$$(cat $(DFT_DIR)/scan_shift_cut.status)" != 0 && \
	  grep -q "chain 3 failed.*shows [0-9]* unknown bits" $(DFT_DIR)/scan_shift_cut.log && \
	  grep -q "FAIL, 1 of 8 chains" $(DFT_DIR)/scan_shift_cut.log || \
	  { echo "scan-shift: the cut chain was not reported, see $(DFT_DIR)/scan_shift_cut.log"; exit 1; }
	@echo "scan-shift: broken netlists rejected as expected"

# Four-state reset check on the RTL
XCHECK_RTL_LIST ?= $(RTL_LIST)

# Simulate the reset and judge the run
# $(1) log name, $(2) RTL file list
define xcheck_run
	@mkdir -p $(DFT_DIR)
	@rm -f $(DFT_DIR)/$(1).log $(DFT_DIR)/$(1).status
	@for input in $(2) $(SRAM_MODELS); do \
	  test -s $$input || { echo "xcheck: $$input is missing"; exit 1; }; \
	done
	@echo "xcheck: $(2), seed $(SIM_SEED)"
	@set -o pipefail; timeout $(SIM_TIME_LIMIT) $(SIM_RUN) -DFUNCTIONAL --threads $(SIM_THREADS) --seed $(SIM_SEED) \
	    $(SRAM_MODELS) tb/sg13g2_slgcp_1.sv -f $(2) tb/xprop_tb.sv --top xprop_tb \
	    2>&1 | tee $(DFT_DIR)/$(1).log; echo $$? > $(DFT_DIR)/$(1).status
endef

xcheck:
	$(call xcheck_run,xcheck,$(XCHECK_RTL_LIST))
	@if [ "$$(cat $(DFT_DIR)/xcheck.status)" = 0 ] && grep -q "^xcheck: PASS" $(DFT_DIR)/xcheck.log; then \
	  echo "xcheck: PASS, no unknown control output after reset"; \
	else \
	  echo "xcheck: FAIL, exit $$(cat $(DFT_DIR)/xcheck.status), see $(DFT_DIR)/xcheck.log"; exit 1; \
	fi

# Leave the sweep's done flag without reset in a copy of the RTL
# The flag then never leaves x, so pay_in_ready and rx_ready must be reported.
XCHECK_BAD_DIR = $(DFT_DIR)/xcheck_bad

xcheck-bad:
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)
	cp -r rtl $(XCHECK_BAD_DIR)/rtl
	sed -i "/init_done <= 1'b0;/d" $(XCHECK_BAD_DIR)/rtl/tpoh_init.sv
	@if cmp -s rtl/tpoh_init.sv $(XCHECK_BAD_DIR)/rtl/tpoh_init.sv; then \
	  echo "xcheck: the reset of init_done was not found in rtl/tpoh_init.sv"; exit 1; \
	fi
	sed "s|^rtl/|$(XCHECK_BAD_DIR)/rtl/|" $(RTL_LIST) > $(XCHECK_BAD_DIR)/files.f
	$(call xcheck_run,xcheck_bad,$(XCHECK_BAD_DIR)/files.f)
	@test "$$(cat $(DFT_DIR)/xcheck_bad.status)" != 0 && \
	  grep -q "pay_in_ready first unknown" $(DFT_DIR)/xcheck_bad.log && \
	  grep -q "rx_ready first unknown" $(DFT_DIR)/xcheck_bad.log || \
	  { echo "xcheck: the register without reset was not reported, see $(DFT_DIR)/xcheck_bad.log"; exit 1; }
	@echo "xcheck: register without reset rejected as expected"
