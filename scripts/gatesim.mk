# Gate-level simulation checks

# Netlists and chain orders under test, and where the runs go
gatesim_slice_netlist ?= build/l2p_slice/6_final.v
gatesim_top_netlist ?= build/l2p_top/6_final.v
gatesim_slice_chains ?= build/l2p_slice/scan_chains.txt
gatesim_top_chains ?= build/l2p_top/scan_chains.txt
gatesim_build ?= build/gatesim
gatesim_run ?= $(gatesim_build)
gatesim_timeout ?= 2700

gatesim_scripts := scripts/gatesim
gatesim_makefile := $(firstword $(MAKEFILE_LIST))
gatesim_kit_models ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
gatesim_cells := $(gatesim_build)/asap7_cells.v
gatesim_cells_checked := $(gatesim_build)/asap7_cells.checked
gatesim_macros := tb/models/l2p_fault_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv
gatesim_simulate := bash $(gatesim_scripts)/simulate.sh
gatesim_compile := iverilog -g2012 -Wimplicit -I$(gatesim_scripts)

# MBIST runs: the expected outcome of each, and its stuck bit (row, bit, value)
gatesim_mbist_limit ?= 3500
gatesim_mbist_plusargs_clean :=
gatesim_mbist_expect_clean ?= clean
gatesim_mbist_plusargs_ram := +ram_fault=23,77,1
gatesim_mbist_expect_ram ?= ram:23:77
gatesim_mbist_plusargs_rf := +rf_fault=101,45,0
gatesim_mbist_expect_rf ?= rf:101:45

.PHONY: gatesim gatesim-scan gatesim-reset gatesim-mbist gatesim-selftest gatesim-cells gatesim-force
gatesim: gatesim-scan gatesim-reset gatesim-mbist
gatesim-scan: gatesim-scan-slice gatesim-scan-top
gatesim-reset: gatesim-reset-slice gatesim-reset-top
gatesim-mbist: gatesim-mbist-clean gatesim-mbist-ram gatesim-mbist-rf
gatesim-force:

# Cell models with the threshold flavors and flop delays, checked once
gatesim-cells: $(gatesim_cells_checked)
$(gatesim_cells): $(gatesim_scripts)/cells.tcl
	@mkdir -p $(@D)
	@tclsh $< $(gatesim_kit_models) $@

$(gatesim_cells_checked): $(gatesim_cells) $(gatesim_scripts)/cells_tb.sv
	@$(gatesim_compile) -o $(gatesim_build)/cells.vvp -s gatesim_cells_tb $^
	@vvp -n $(gatesim_build)/cells.vvp | tee $(gatesim_build)/cells.log | grep '^gatesim:'
	@grep -q '^gatesim: PASS cell models' $(gatesim_build)/cells.log
	@touch $@

# Compile each testbench once a make run, so that a changed netlist is
# always picked up
$(gatesim_run)/scan_slice.vvp: $(gatesim_cells_checked) $(gatesim_cells) $(gatesim_macros) $(gatesim_slice_netlist) $(gatesim_scripts)/scan_driver.sv $(gatesim_scripts)/slice_ports.svh $(gatesim_scripts)/scan_slice_tb.sv gatesim-force
	@mkdir -p $(@D)
	@echo "gatesim: compiling $(@F) with $(gatesim_slice_netlist)"
	@$(gatesim_compile) -o $@ -s gatesim_scan_slice_tb $(filter %.v %.sv,$^)

$(gatesim_run)/reset_slice.vvp: $(gatesim_cells_checked) $(gatesim_cells) $(gatesim_macros) $(gatesim_slice_netlist) $(gatesim_scripts)/slice_ports.svh $(gatesim_scripts)/reset_check.svh $(gatesim_scripts)/reset_slice_tb.sv gatesim-force
	@mkdir -p $(@D)
	@echo "gatesim: compiling $(@F) with $(gatesim_slice_netlist)"
	@$(gatesim_compile) -o $@ -s gatesim_reset_slice_tb $(filter %.v %.sv,$^)

$(gatesim_run)/top.vvp: $(gatesim_cells_checked) $(gatesim_cells) $(gatesim_macros) $(gatesim_slice_netlist) $(gatesim_top_netlist) $(gatesim_scripts)/scan_driver.sv $(gatesim_scripts)/tap_driver.sv $(gatesim_scripts)/top_ports.svh $(gatesim_scripts)/top_tb.sv gatesim-force
	@mkdir -p $(@D)
	@echo "gatesim: compiling $(@F) with $(gatesim_top_netlist) and $(gatesim_slice_netlist)"
	@$(gatesim_compile) -o $@ -s gatesim_top_tb $(filter %.v %.sv,$^)

$(gatesim_run)/reset_top.vvp: $(gatesim_cells_checked) $(gatesim_cells) $(gatesim_macros) $(gatesim_slice_netlist) $(gatesim_top_netlist) $(gatesim_scripts)/top_ports.svh $(gatesim_scripts)/reset_check.svh $(gatesim_scripts)/reset_top_tb.sv gatesim-force
	@mkdir -p $(@D)
	@echo "gatesim: compiling $(@F) with $(gatesim_top_netlist) and $(gatesim_slice_netlist)"
	@$(gatesim_compile) -o $@ -s gatesim_reset_top_tb $(filter %.v %.sv,$^)

# Scan shift through every chain, lengths and polarity against the chain order
.PHONY: gatesim-scan-slice gatesim-scan-top
gatesim-scan-slice: $(gatesim_run)/scan_slice.vvp
	@echo "gatesim: scan shift of l2p_slice"
	@cycles=$$(tclsh $(gatesim_scripts)/scan_check.tcl cycles $(gatesim_slice_chains)) || { echo "$$cycles"; exit 1; }; \
	  $(gatesim_simulate) $(gatesim_run)/scan_slice.log $(gatesim_timeout) vvp -n $< +cycles=$$cycles
	@tclsh $(gatesim_scripts)/scan_check.tcl check $(gatesim_slice_chains) $(gatesim_run)/scan_slice.log

gatesim-scan-top: $(gatesim_run)/top.vvp
	@echo "gatesim: scan shift of l2p_top with its four slices"
	@cycles=$$(tclsh $(gatesim_scripts)/scan_check.tcl cycles $(gatesim_slice_chains) $(gatesim_top_chains)) || { echo "$$cycles"; exit 1; }; \
	  $(gatesim_simulate) $(gatesim_run)/scan_top.log $(gatesim_timeout) vvp -n $< +mode=scan +cycles=$$cycles
	@tclsh $(gatesim_scripts)/scan_check.tcl check $(gatesim_slice_chains) $(gatesim_top_chains) $(gatesim_run)/scan_top.log

# Four-state reset, no control output unknown
.PHONY: gatesim-reset-slice gatesim-reset-top
gatesim-reset-slice: $(gatesim_run)/reset_slice.vvp
	@echo "gatesim: four-state reset of l2p_slice"
	@$(gatesim_simulate) $(gatesim_run)/reset_slice.log $(gatesim_timeout) vvp -n $<
	@grep -q '^gatesim: PASS reset' $(gatesim_run)/reset_slice.log || { echo "gatesim: FAIL reset check of l2p_slice"; exit 1; }

gatesim-reset-top: $(gatesim_run)/reset_top.vvp
	@echo "gatesim: four-state reset of l2p_top with its four slices"
	@$(gatesim_simulate) $(gatesim_run)/reset_top.log $(gatesim_timeout) vvp -n $<
	@grep -q '^gatesim: PASS reset' $(gatesim_run)/reset_top.log || { echo "gatesim: FAIL reset check of l2p_top"; exit 1; }

# MBIST of all 16 macros through the TAP, clean and with a stuck bit
define gatesim_mbist_rule
.PHONY: gatesim-mbist-$(1)
gatesim-mbist-$(1): $$(gatesim_run)/top.vvp
	@echo "gatesim: MBIST run $(1), expecting $$(gatesim_mbist_expect_$(1))"
	@$$(gatesim_simulate) $$(gatesim_run)/mbist_$(1).log $$(gatesim_timeout) vvp -n $$< +mode=mbist $$(gatesim_mbist_plusargs_$(1))
	@tclsh $$(gatesim_scripts)/mbist_check.tcl $$(gatesim_run)/mbist_$(1).log $$(gatesim_mbist_expect_$(1)) $$(gatesim_mbist_limit)
endef
$(foreach run,clean ram rf,$(eval $(call gatesim_mbist_rule,$(run))))

# Negative cases, each of which must make its check fail for its reason
gatesim_selftest_cases ?= $(wildcard tests/cases/gatesim/*.case)
gatesim-selftest:
	+@MAKE="$(MAKE) -f $(gatesim_makefile)" gatesim_build=$(gatesim_build) gatesim_slice_netlist=$(gatesim_slice_netlist) \
	  gatesim_top_netlist=$(gatesim_top_netlist) gatesim_slice_chains=$(gatesim_slice_chains) \
	  gatesim_top_chains=$(gatesim_top_chains) bash $(gatesim_scripts)/selftest.sh $(gatesim_selftest_cases)

# Netlists of the placed databases, for runs before the final netlists exist
.PHONY: gatesim-placed-netlists
gatesim-placed-netlists:
	@mkdir -p $(gatesim_build)
	@DESIGN=l2p_slice BUILD_DIR=$(gatesim_build) SOURCE_DB=build/l2p_slice/3_place.odb NETLIST=$(gatesim_build)/l2p_slice_3_place.v \
	  openroad -no_init -no_splash -exit -threads 4 $(gatesim_scripts)/write_netlist.tcl | grep '^gatesim:'
	@DESIGN=l2p_top BLOCKS=l2p_slice BLOCK_VIEWS=abstract_cts BUILD_DIR=$(gatesim_build) SOURCE_DB=build/l2p_top/3_place.odb NETLIST=$(gatesim_build)/l2p_top_3_place.v \
	  openroad -no_init -no_splash -exit -threads 4 $(gatesim_scripts)/write_netlist.tcl | grep '^gatesim:'
