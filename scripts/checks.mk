# PROJECT CHECKS
# Checks that the sign-off does not make, on the levels as built. Results go
# to build/checks/. The checks never build a level: a missing input fails.
include tools/checks.mk

CHECK_DIR := build/checks
CHECK_PYTHON ?= /usr/bin/python3

# Cell models for netlist simulation come from the typical Liberty, with a
# model of the clock gate, which Liberty leaves without a function. SRAMs
# take the kit's models.
CHECK_CELLS := $(CHECK_DIR)/sim/cells.v scripts/sg13g2_slgcp_1.v
CHECK_SRAMS := $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
	RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(sram).v)
CHECK_RTL = $(wildcard rtl/common/*.v) $(wildcard rtl/slice/*.v) $(wildcard rtl/top/*.v)
CHECK_RTL_MODELS := +define+FUNCTIONAL +define+UNIT_DELAY= +incdir+rtl $(CHECK_SRAMS) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(call check_run,COMMAND,LOG): runs a check, shows its own lines and fails
# unless it exits 0 with a PASS line.
define check_run
	@mkdir -p $(dir $(2))
	@$(1); status=$$?; $(check_quiet) $(2); \
	if [ $$status -ne 0 ] || ! grep -q ': PASS$$' $(2) || grep -q ': FAIL$$' $(2); then \
		echo "FAIL (exit $$status), see $(2)"; exit 1; \
	fi
endef

$(CHECK_DIR)/sim/cells.v: $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(CHECK_DIR)/sim/cells.log 2>&1 || { cat $(CHECK_DIR)/sim/cells.log; false; }

define check_rules
.PHONY: $(1)-check-views $(1)-check-timing $(1)-check-scan $(1)-check-clocks

# Routed netlist from the final database, and parasitics of the final DEF,
# nominal and for each timing corner, extracted as for the ECO stage.
$(CHECK_DIR)/views/$(1)/$(1).spef: build/$(1)/final/$(1).odb build/$(1)/final/final.def scripts/final_views.tcl flow/config.tcl flow/extract.tcl
	$$(call check_run,$$(call check_layout,$(1),scripts/final_views.tcl,$(CHECK_DIR)/views/$(1).log),$(CHECK_DIR)/views/$(1).log)
	$$(call extract_command,$(1),build/$(1)/final/final.def,$(CHECK_DIR)/views/$(1)/$(1),$(CHECK_DIR)/views/$(1).extract.log)

$(1)-check-views: $(CHECK_DIR)/views/$(1)/$(1).spef

$(1)-check-timing: $(foreach level,$(1) $(BLOCKS_$(1)),$(level)-check-views)
	$$(call check_run,$$(call check_layout,$(1),scripts/flat_timing.tcl,$(CHECK_DIR)/flat_timing/$(1).log),$(CHECK_DIR)/flat_timing/$(1).log)

# One run a corner, since a pin's arrival is read with one corner loaded.
$(1)-check-clocks: $(1)-check-views
	$$(call check_run,FLOW_CORNERS=slow $$(call check_layout,$(1),scripts/clock_report.tcl,$(CHECK_DIR)/clocks/$(1)_slow.log),$(CHECK_DIR)/clocks/$(1)_slow.log)
	$$(call check_run,FLOW_CORNERS=fast $$(call check_layout,$(1),scripts/clock_report.tcl,$(CHECK_DIR)/clocks/$(1)_fast.log),$(CHECK_DIR)/clocks/$(1)_fast.log)
	@cat $(CHECK_DIR)/clocks/$(1)_slow.rpt $(CHECK_DIR)/clocks/$(1)_fast.rpt > $(CHECK_DIR)/clocks/$(1).rpt

# Chains traced in the routed netlist, then shifted in simulation. A chain
# over the limit fails the check, after its shift has been simulated too.
# A level with a base is also held to the base's chains, which only the
# ECO's own registers may lengthen.
$(1)-check-scan: $(foreach level,$(1) $(BLOCKS_$(1)) $(CHECK_BASE_$(1)),$(level)-check-views) $(CHECK_DIR)/sim/cells.v $(if $(CHECK_BASE_$(1)),$(ECO_USED))
	@mkdir -p $(CHECK_DIR)/scan/$(1)
	@rm -f $(CHECK_DIR)/scan/$(1)/scan_tb.sv
	@$(CHECK_PYTHON) scripts/scan_chains.py $(1) $(CHECK_DIR)/scan/$(1) \
		--models $(CHECK_CELLS) $(CHECK_SRAMS) --netlists $(foreach level,$(1) $(BLOCKS_$(1)),$(CHECK_DIR)/views/$(level)/$(level).v) \
		$(if $(CHECK_BASE_$(1)),--base-netlists $(foreach level,$(CHECK_BASE_$(1)) $(BLOCKS_$(1)),$(CHECK_DIR)/views/$(level)/$(level).v) --used $(ECO_USED)) \
		> $(CHECK_DIR)/scan/$(1).log 2>&1; cat $(CHECK_DIR)/scan/$(1).log; test -f $(CHECK_DIR)/scan/$(1)/scan_tb.sv
	$$(call check_run,$$(call check_sim,scan_tb,$(CHECK_CELLS) $(CHECK_SRAMS) $(foreach level,$(1) $(BLOCKS_$(1)),$(CHECK_DIR)/views/$(level)/$(level).v) \
		$(CHECK_DIR)/scan/$(1)/scan_tb.sv,$(CHECK_DIR)/scan/$(1).sim.log),$(CHECK_DIR)/scan/$(1).sim.log)
	@grep -q '^scan_chains: PASS$$$$' $(CHECK_DIR)/scan/$(1).log || { echo "FAIL, see $(CHECK_DIR)/scan/$(1).log"; exit 1; }
endef

# Checks of a level that the flow's own stages build.
define flow_check_rules
.PHONY: $(1)-check-floorplan $(1)-check-spares
$(1)-check-floorplan: $(foreach block,$(BLOCKS_$(1)),$(block)-check-floorplan)
	$$(call check_run,$$(call check_layout,$(1),scripts/floorplan_check.tcl,$(CHECK_DIR)/floorplan/$(1).log),$(CHECK_DIR)/floorplan/$(1).log)

# Spare-cell list of the routed level, with its groups' ties and distances.
$(1)-check-spares: build/$(1)/final/final.def
	$$(call check_run,$(CHECK_PYTHON) scripts/spare_list.py $(1) build/$(1)/final/final.def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_DIR)/spares/$(1).spares.csv > $(CHECK_DIR)/spares/$(1).log 2>&1,$(CHECK_DIR)/spares/$(1).log)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call flow_check_rules,$(level))))

# The floorplan check must fail on settings that break its targets.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)/floorplan
	@if CHECK_SETTINGS=scripts/floorplan_bad.tcl $(call check_layout,cle_slice,scripts/floorplan_check.tcl,$(CHECK_DIR)/floorplan/bad.log); then \
		echo "floorplan_check passed bad settings, see $(CHECK_DIR)/floorplan/bad.log"; exit 1; \
	fi; \
	grep -q '^floorplan_check: FAIL$$' $(CHECK_DIR)/floorplan/bad.log || { echo "floorplan_check did not judge bad settings, see $(CHECK_DIR)/floorplan/bad.log"; exit 1; }; \
	echo "floorplan_check: bad settings fail $$(grep -c '^  FAIL' $(CHECK_DIR)/floorplan/bad.log) items, as they must"

# The spare check must fail on a slice whose first group lost its XOR and
# whose first spare inverter drives a net.
.PHONY: check-spares-bad
check-spares-bad: build/cle_slice/final/final.def
	@mkdir -p $(CHECK_DIR)/spares
	@sed -E -e '/^ *- spare_g000_xor0 .*;$$/d' build/cle_slice/final/final.def > $(CHECK_DIR)/spares/bad_group.def
	@[ $$(grep -c 'spare_g000_xor0 ' $(CHECK_DIR)/spares/bad_group.def) -lt $$(grep -c 'spare_g000_xor0 ' build/cle_slice/final/final.def) ] || { echo "no spare removed from the bad DEF"; exit 1; }
	@if $(CHECK_PYTHON) scripts/spare_list.py cle_slice $(CHECK_DIR)/spares/bad_group.def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_DIR)/spares/bad.csv > $(CHECK_DIR)/spares/bad_group.log 2>&1; then \
		echo "spare_list passed a group without its XOR, see $(CHECK_DIR)/spares/bad_group.log"; exit 1; \
	fi; grep -q 'FAIL: group 0 lacks xor2' $(CHECK_DIR)/spares/bad_group.log || { echo "spare_list did not judge the incomplete group, see $(CHECK_DIR)/spares/bad_group.log"; exit 1; }
	@sed -E -e '0,/\( spare_g000_inv0 A \)/s//( spare_g000_inv0 A ) ( spare_g000_inv0 Y ) ( spare_g000_nand0 Y )/' build/cle_slice/final/final.def > $(CHECK_DIR)/spares/bad_output.def
	@if $(CHECK_PYTHON) scripts/spare_list.py cle_slice $(CHECK_DIR)/spares/bad_output.def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_DIR)/spares/bad.csv > $(CHECK_DIR)/spares/bad_output.log 2>&1; then \
		echo "spare_list passed a connected spare output, see $(CHECK_DIR)/spares/bad_output.log"; exit 1; \
	fi; grep -q 'FAIL: spare_g000_.* drives net' $(CHECK_DIR)/spares/bad_output.log || { echo "spare_list did not judge the connected output, see $(CHECK_DIR)/spares/bad_output.log"; exit 1; }
	@echo "spare_list: an incomplete group and a connected spare output fail, as they must"

# Top-side share of the slice port budgets at each slice copy, from the
# views of both levels with per-corner parasitics.
.PHONY: cle_top-check-budget check-budget-bad
cle_top-check-budget: cle_top-check-views cle_slice-check-views
	$(call check_run,$(call check_layout,cle_top,scripts/budget_check.tcl,$(CHECK_DIR)/budget/cle_top.log),$(CHECK_DIR)/budget/cle_top.log)

# The budget check must fail when the budget is cut below what the top takes,
# on items that meet the budgets of the slice constraints. BUDGET_TOP and
# BUDGET_SLICE name the levels, BUDGET_LOGS a prefix for the logs.
BUDGET_TOP ?= cle_top
BUDGET_SLICE ?= cle_slice
BUDGET_LOGS ?=
BUDGET_BAD := $(CHECK_DIR)/budget/$(BUDGET_LOGS)bad
check-budget-bad: $(BUDGET_TOP)-check-views $(BUDGET_SLICE)-check-views
	@mkdir -p $(CHECK_DIR)/budget
	@if CHECK_BUDGET_NS=1.0 $(call check_layout,$(BUDGET_TOP),scripts/budget_check.tcl,$(BUDGET_BAD).log); then \
		echo "budget_check passed a 1.0 ns budget, see $(BUDGET_BAD).log"; exit 1; \
	fi; \
	grep -q '^budget_check: FAIL$$' $(BUDGET_BAD).log || { echo "budget_check did not judge a 1.0 ns budget, see $(BUDGET_BAD).log"; exit 1; }; \
	grep -q '^  FAIL .*(meets the constraint budget' $(BUDGET_BAD).log || { echo "budget_check failed no item that meets its constraint budget, see $(BUDGET_BAD).log"; exit 1; }; \
	echo "budget_check: a 1.0 ns budget fails $$(grep -c '^  FAIL' $(BUDGET_BAD).log) items, as it must"

# The budget check must also fail when the slice's constraints ask for sharper
# inputs (0.5 ns) and lighter outputs (0.05 pF) than the top gives, on items
# that meet the slice's real conditions.
.PHONY: check-conditions-bad
checks: check-conditions-bad
check-conditions-bad: $(BUDGET_TOP)-check-views $(BUDGET_SLICE)-check-views
	@mkdir -p $(CHECK_DIR)/budget/$(BUDGET_LOGS)tight
	@for file in $(SDC_$(BUDGET_SLICE)); do \
		tight=$(CHECK_DIR)/budget/$(BUDGET_LOGS)tight/$$(basename $$file); \
		sed -E -e 's/^(set_max_transition )[0-9.]+( \[current_design\])$$/\10.5\2/' \
			-e 's/^(set_load )[0-9.]+( \[all_outputs\])$$/\10.05\2/' $$file > $$tight || exit 1; \
		[ $$(diff $$file $$tight | grep -c '^>') -eq 2 ] || { echo "$$file: both port conditions must be replaced once, see $$tight"; exit 1; }; \
	done
	@if CHECK_CONDITIONS=$(CHECK_DIR)/budget/$(BUDGET_LOGS)tight $(call check_layout,$(BUDGET_TOP),scripts/budget_check.tcl,$(BUDGET_BAD)_conditions.log); then \
		echo "budget_check passed tighter port conditions, see $(BUDGET_BAD)_conditions.log"; exit 1; \
	fi; \
	grep -q '^budget_check: FAIL$$' $(BUDGET_BAD)_conditions.log || { echo "budget_check did not judge tighter port conditions, see $(BUDGET_BAD)_conditions.log"; exit 1; }; \
	for kind in 'input slew' 'output load'; do \
		grep -q "^  FAIL .*$$kind .*(meets the .* of the slice constraints)" $(BUDGET_BAD)_conditions.log || { echo "budget_check failed no $$kind that meets the slice constraints, see $(BUDGET_BAD)_conditions.log"; exit 1; }; \
	done; \
	echo "budget_check: tighter port conditions fail $$(grep -c '^  FAIL' $(BUDGET_BAD)_conditions.log) items, as they must"

# Control outputs of the top stay known from reset on, in four-state
# simulation of the RTL and of the routed netlists.
.PHONY: check-xprop cle_top-check-xprop
check-xprop:
	$(call check_run,$(call check_sim,xprop_tb,$(CHECK_RTL_MODELS) $(CHECK_RTL) scripts/xprop_tb.sv,$(CHECK_DIR)/xprop/rtl.log),$(CHECK_DIR)/xprop/rtl.log)

cle_top-check-xprop: cle_top-check-views cle_slice-check-views $(CHECK_DIR)/sim/cells.v
	$(call check_run,$(call check_sim,xprop_tb,$(CHECK_CELLS) $(CHECK_SRAMS) $(CHECK_DIR)/views/cle_top/cle_top.v $(CHECK_DIR)/views/cle_slice/cle_slice.v scripts/xprop_tb.sv,$(CHECK_DIR)/xprop/netlist.log),$(CHECK_DIR)/xprop/netlist.log)

# SLICE INPUT ANTENNAS
# Every net into a slice input of a top, with the slice's gate areas read as
# its abstract gives them and from the pin's own layer, which the sign-off
# uses. Either reading over a limit fails.
define antenna_rules
.PHONY: $(1)-check-antennas
$(1)-check-antennas: build/$(1)/final/final.def
	$$(call check_run,rm -f $(CHECK_DIR)/antenna/$(1).log && $$(call check_layout,$(1),scripts/slice_antennas.tcl,$(CHECK_DIR)/antenna/$(1).tcl.log) && \
		$(CHECK_PYTHON) scripts/slice_antennas.py $(1) $(CHECK_DIR)/antenna/$(1)_pins.txt $(CHECK_DIR)/antenna/$(1)_abstract.rpt \
		$(CHECK_DIR)/antenna/$(1)_pin_layer.rpt $(CHECK_DIR)/antenna/$(1).csv > $(CHECK_DIR)/antenna/$(1).log 2>&1,$(CHECK_DIR)/antenna/$(1).log)
endef

$(foreach level,cle_top cle_top_m3,$(eval $(call antenna_rules,$(level))))
checks: cle_top-check-antennas

# Seen to fail: the three-MAC top against a copy of the technology LEF whose
# cumulative area ratio limits are cut from 200 to 100.
ANTENNA_BAD_DIR := $(CHECK_DIR)/antenna/bad
.PHONY: check-antennas-bad
check-antennas-bad: build/cle_top_m3/final/final.def
	@mkdir -p $(ANTENNA_BAD_DIR)
	@sed 's/ANTENNACUMAREARATIO 200 ;/ANTENNACUMAREARATIO 100 ;/' $(PLATFORM_DIR)/lef/sg13g2_tech.lef > $(ANTENNA_BAD_DIR)/tech.lef
	@[ $$(diff $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(ANTENNA_BAD_DIR)/tech.lef | grep -c '^>') -ge 5 ] || { echo "no ratio limit cut in $(ANTENNA_BAD_DIR)/tech.lef"; exit 1; }
	@rm -f $(ANTENNA_BAD_DIR)/cle_top_m3.log
	@if CHECK_TECH_LEF=$(ANTENNA_BAD_DIR)/tech.lef CHECK_ANTENNA_DIR=$(ANTENNA_BAD_DIR) $(call check_layout,cle_top_m3,scripts/slice_antennas.tcl,$(ANTENNA_BAD_DIR)/cle_top_m3.tcl.log) && \
		$(CHECK_PYTHON) scripts/slice_antennas.py cle_top_m3 $(ANTENNA_BAD_DIR)/cle_top_m3_pins.txt $(ANTENNA_BAD_DIR)/cle_top_m3_abstract.rpt \
		$(ANTENNA_BAD_DIR)/cle_top_m3_pin_layer.rpt $(ANTENNA_BAD_DIR)/cle_top_m3.csv > $(ANTENNA_BAD_DIR)/cle_top_m3.log 2>&1; then \
		echo "slice_antennas passed limits of 100, see $(ANTENNA_BAD_DIR)/cle_top_m3.log"; exit 1; \
	fi; \
	grep -q '^slice_antennas: FAIL$$' $(ANTENNA_BAD_DIR)/cle_top_m3.log && grep -q '^  FAIL u_slice' $(ANTENNA_BAD_DIR)/cle_top_m3.log || { echo "slice_antennas did not judge limits of 100, see $(ANTENNA_BAD_DIR)/cle_top_m3.log"; exit 1; }; \
	echo "slice_antennas: limits of 100 fail $$(grep -c '^  FAIL' $(ANTENNA_BAD_DIR)/cle_top_m3.log) slice pins, as they must"

# The checks that need only the placed slice and the RTL.
.PHONY: check-ci
check-ci: cle_slice-check-floorplan check-floorplan-bad check-xprop

# THREE-MAC DERIVATIVE
# The checks of the two-MAC levels on the three-MAC derivative, each level
# with its own build and views, the top with cle_slice_m3 below it. Make
# signoff does not build these levels, so their checks stay out of make
# checks.
.PHONY: m3-checks cle_top_m3-check-budget cle_top_m3-check-budget-bad cle_top_m3-check-conditions-bad \
	check-xprop-m3 cle_top_m3-check-xprop check-floorplan-m3-bad check-scan-balance-bad check-spares-share-bad \
	check-load-bad handoff-m3
m3-checks: cle_slice_m3-check-floorplan cle_top_m3-check-floorplan check-floorplan-m3-bad \
	check-names check-names-bad \
	cle_top_m3-check-antennas check-antennas-bad \
	cle_slice_m3-check-scan cle_top_m3-check-scan check-scan-balance-bad \
	cle_slice_m3-check-timing cle_top_m3-check-timing cle_top_m3-check-load check-load-bad \
	cle_top_m3-check-budget cle_top_m3-check-budget-bad cle_top_m3-check-conditions-bad \
	cle_slice_m3-check-clocks cle_top_m3-check-clocks check-xprop-m3 cle_top_m3-check-xprop \
	cle_slice_m3-check-spares cle_top_m3-check-spares check-spares-share-bad bench-probe-m3

$(foreach level,$(M3_LEVELS),$(eval $(call check_rules,$(level))))
$(foreach level,$(M3_LEVELS),$(eval $(call flow_check_rules,$(level))))

cle_top_m3-check-budget: cle_top_m3-check-views cle_slice_m3-check-views
	$(call check_run,$(call check_layout,cle_top_m3,scripts/budget_check.tcl,$(CHECK_DIR)/budget/cle_top_m3.log),$(CHECK_DIR)/budget/cle_top_m3.log)

cle_top_m3-check-budget-bad cle_top_m3-check-conditions-bad: cle_top_m3-%: cle_top_m3-check-views cle_slice_m3-check-views
	@$(MAKE) --no-print-directory $* BUDGET_TOP=cle_top_m3 BUDGET_SLICE=cle_slice_m3 BUDGET_LOGS=cle_top_m3_

# The reset check on the RTL at three MACs and on the routed netlists of
# both derivative levels.
check-xprop-m3:
	$(call check_run,$(call check_sim,xprop_tb,+define+CLE_MACS_PER_SLICE=3 $(CHECK_RTL_MODELS) $(CHECK_RTL) scripts/xprop_tb.sv,$(CHECK_DIR)/xprop/rtl_m3.log),$(CHECK_DIR)/xprop/rtl_m3.log)

cle_top_m3-check-xprop: cle_top_m3-check-views cle_slice_m3-check-views $(CHECK_DIR)/sim/cells.v
	$(call check_run,$(call check_sim,xprop_tb,$(CHECK_CELLS) $(CHECK_SRAMS) $(CHECK_DIR)/views/cle_top_m3/cle_top_m3.v $(CHECK_DIR)/views/cle_slice_m3/cle_slice_m3.v scripts/xprop_tb.sv,$(CHECK_DIR)/xprop/cle_top_m3.log),$(CHECK_DIR)/xprop/cle_top_m3.log)

# Seen to fail: placed databases of both levels with the macros moved off
# their rules by scripts/floorplan_moved.tcl. The slice's tap SRAM goes to
# the north edge; at the top the east slices move 30 um east, bank 1 moves
# under slice 1, the first FIFO SRAM and one ring node cell move west of
# the slices.
check-floorplan-m3-bad: cle_top_m3-check-floorplan
	@for level in $(M3_LEVELS); do \
		$(call check_layout,$$level,scripts/floorplan_moved.tcl,$(CHECK_DIR)/floorplan/$${level}_moved.log) || { tail -5 $(CHECK_DIR)/floorplan/$${level}_moved.log; exit 1; }; \
		if CHECK_DB=$(CHECK_DIR)/floorplan/$${level}_moved.odb $(call check_layout,$$level,scripts/floorplan_check.tcl,$(CHECK_DIR)/floorplan/$${level}_bad.log); then \
			echo "floorplan_check passed the moved $$level, see $(CHECK_DIR)/floorplan/$${level}_bad.log"; exit 1; \
		fi; \
		grep -q '^floorplan_check: FAIL$$' $(CHECK_DIR)/floorplan/$${level}_bad.log || { echo "floorplan_check did not judge the moved $$level, see $(CHECK_DIR)/floorplan/$${level}_bad.log"; exit 1; }; \
	done
	@for item in 'lies along the south core edge' 'apart, at most' 'side channel' 'banks under it' 'east of the slices' 'cells from x'; do \
		grep -q "^  FAIL .*$$item" $(CHECK_DIR)/floorplan/cle_slice_m3_bad.log $(CHECK_DIR)/floorplan/cle_top_m3_bad.log || { echo "floorplan_check failed no '$$item' item on the moved levels"; exit 1; }; \
	done
	@grep -h '^  FAIL' $(CHECK_DIR)/floorplan/cle_slice_m3_bad.log $(CHECK_DIR)/floorplan/cle_top_m3_bad.log
	@echo "floorplan_check: the moved macros fail $$(cat $(CHECK_DIR)/floorplan/cle_slice_m3_bad.log $(CHECK_DIR)/floorplan/cle_top_m3_bad.log | grep -c '^  FAIL') items, as they must"

# Seen to fail: the derivative's top traced with the two-MAC slice, whose
# chains are 81 flops shorter than the top's own core chains.
check-scan-balance-bad: cle_top_m3-check-views cle_slice-check-views $(CHECK_DIR)/sim/cells.v
	@mkdir -p $(CHECK_DIR)/scan/balance_bad
	@if $(CHECK_PYTHON) scripts/scan_chains.py cle_top_m3 $(CHECK_DIR)/scan/balance_bad --models $(CHECK_CELLS) $(CHECK_SRAMS) \
		--netlists $(CHECK_DIR)/views/cle_top_m3/cle_top_m3.v $(CHECK_DIR)/views/cle_slice/cle_slice.v > $(CHECK_DIR)/scan/balance_bad.log 2>&1; then \
		echo "scan_chains passed unbalanced chains, see $(CHECK_DIR)/scan/balance_bad.log"; exit 1; \
	fi; grep -q '^  FAIL  clk_core: ' $(CHECK_DIR)/scan/balance_bad.log || { echo "scan_chains did not judge the balance, see $(CHECK_DIR)/scan/balance_bad.log"; exit 1; }
	@grep '^  FAIL' $(CHECK_DIR)/scan/balance_bad.log
	@echo "scan_chains: unbalanced chains fail, as they must"

# Seen to fail: the slice's DEF without the spares of groups 0 to 29.
check-spares-share-bad: build/cle_slice_m3/final/final.def
	@mkdir -p $(CHECK_DIR)/spares
	@sed -E -e '/^ *- spare_g0[0-2][0-9]_[a-z]+[0-9]+ sg13g2_\S+ \+ PLACED .*;$$/d' build/cle_slice_m3/final/final.def > $(CHECK_DIR)/spares/bad_share.def
	@[ $$(grep -c '^ *- spare_g0[0-2][0-9]_[a-z]*[0-9]* sg13g2_' $(CHECK_DIR)/spares/bad_share.def) -eq 0 ] || { echo "spares left in the bad DEF"; exit 1; }
	@if $(CHECK_PYTHON) scripts/spare_list.py cle_slice_m3 $(CHECK_DIR)/spares/bad_share.def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_DIR)/spares/bad.csv > $(CHECK_DIR)/spares/bad_share.log 2>&1; then \
		echo "spare_list passed too few spares, see $(CHECK_DIR)/spares/bad_share.log"; exit 1; \
	fi; grep -q 'FAIL: .* spare cells are .*% of .* logic cells, not 1 to 3%' $(CHECK_DIR)/spares/bad_share.log || { echo "spare_list did not judge the share, see $(CHECK_DIR)/spares/bad_share.log"; exit 1; }
	@cat $(CHECK_DIR)/spares/bad_share.log
	@echo "spare_list: too few spares fail, as they must"

# LOAD RETURN PATH
# Worst slack from each bank's SRAM read data to each slice, at both corners.
define load_rules
.PHONY: $(1)-check-load
$(1)-check-load: $(foreach level,$(1) $(BLOCKS_$(1)),$(level)-check-views)
	$$(call check_run,$$(call check_layout,$(1),scripts/load_latency.tcl,$(CHECK_DIR)/load/$(1).log),$(CHECK_DIR)/load/$(1).log)
endef
$(foreach level,cle_top cle_top_m3,$(eval $(call load_rules,$(level))))

# Seen to fail: the derivative's top with its wire capacitance 20 times the
# extracted value at both corners.
LOAD_BAD_VIEWS := $(CHECK_DIR)/load/bad_views
check-load-bad: cle_top_m3-check-views cle_slice_m3-check-views
	@rm -rf $(LOAD_BAD_VIEWS) && mkdir -p $(LOAD_BAD_VIEWS)/cle_top_m3
	@ln -s $(abspath $(CHECK_DIR)/views/cle_slice_m3) $(LOAD_BAD_VIEWS)/cle_slice_m3
	@ln -s $(abspath $(CHECK_DIR)/views/cle_top_m3/cle_top_m3.v) $(LOAD_BAD_VIEWS)/cle_top_m3/
	@for corner in slow fast; do \
		awk '/^\*C_UNIT / && !done { $$2 = $$2 * 20; done = 1 } 1' $(CHECK_DIR)/views/cle_top_m3/cle_top_m3_$$corner.spef > $(LOAD_BAD_VIEWS)/cle_top_m3/cle_top_m3_$$corner.spef; \
		[ "$$(grep -m 1 '^\*C_UNIT' $(LOAD_BAD_VIEWS)/cle_top_m3/cle_top_m3_$$corner.spef)" != "$$(grep -m 1 '^\*C_UNIT' $(CHECK_DIR)/views/cle_top_m3/cle_top_m3_$$corner.spef)" ] || { echo "no capacitance unit changed"; exit 1; }; \
	done
	@if CHECK_VIEWS=$(LOAD_BAD_VIEWS) $(call check_layout,cle_top_m3,scripts/load_latency.tcl,$(CHECK_DIR)/load/bad.log); then \
		echo "load_latency passed twentyfold wire capacitance, see $(CHECK_DIR)/load/bad.log"; exit 1; \
	fi; grep -q '^  FAIL bank ' $(CHECK_DIR)/load/bad.log || { echo "load_latency failed no bank-slice pair, see $(CHECK_DIR)/load/bad.log"; exit 1; }
	@grep -m 3 '^  FAIL bank ' $(CHECK_DIR)/load/bad.log
	@echo "load_latency: twentyfold wire capacitance fails $$(grep -c '^  FAIL bank ' $(CHECK_DIR)/load/bad.log) items, as it must"
	@rm -f $(LOAD_BAD_VIEWS)/cle_top_m3/*.spef

# HAND-OFF OF THE DERIVATIVE
# Both levels as the two-MAC hand-off gives them, in build/handoff_m3/,
# with a floorplan note on the top and the slack of each bank's load path.
HANDOFF_M3_DIR := build/handoff_m3

define HANDOFF_M3_README
Tinian-CLE hand-off, three-MAC derivative

The derivative is the design cle_top (Verilog module and LEF macro) with
four copies of cle_slice, both built with CLE_MACS_PER_SLICE=3 from the
sources of the two-MAC engine. The module and macro names are those of the two-MAC
engine, so the two builds must not be read into one design.

cle_top_m3/    The routed top, with floorplan.txt on its floorplan and load
               path slack.
cle_slice_m3/  The hardened three-MAC slice used under cle_top_m3.
PRODUCT.txt    The product, its define and release, one "key: value" line
               each, for scripts that file the views into a library.
endef
export HANDOFF_M3_README

define HANDOFF_M3_PRODUCT
product: three-MAC derivative
define: CLE_MACS_PER_SLICE=3
release: 1.6
levels: cle_slice_m3 cle_top_m3
endef
export HANDOFF_M3_PRODUCT

handoff-m3: cle_slice_m3-check-views cle_top_m3-check-views cle_slice_m3-check-spares cle_top_m3-check-spares cle_top_m3-check-floorplan cle_top_m3-check-load \
	$(foreach level,$(M3_LEVELS),build/$(level)/final/final.gds build/$(level)/abstract/$(level).lef $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,build/$(level)/abstract/$(level)_$(corner).lib))
	rm -rf $(HANDOFF_M3_DIR)
	for level in $(M3_LEVELS); do \
		mkdir -p $(HANDOFF_M3_DIR)/$$level && \
		cp build/$$level/final/final.gds $(HANDOFF_M3_DIR)/$$level/$$level.gds && \
		cp $(CHECK_DIR)/views/$$level/$$level.v $(HANDOFF_M3_DIR)/$$level/ && \
		cp $(CHECK_DIR)/views/$$level/$$level.spef $(HANDOFF_M3_DIR)/$$level/$${level}_typ_1p20V_25C.spef && \
		cp $(CHECK_DIR)/views/$$level/$${level}_slow.spef $(HANDOFF_M3_DIR)/$$level/$${level}_slow_1p08V_125C.spef && \
		cp $(CHECK_DIR)/views/$$level/$${level}_fast.spef $(HANDOFF_M3_DIR)/$$level/$${level}_fast_1p32V_m40C.spef && \
		cp build/$$level/abstract/$$level.lef build/$$level/abstract/$${level}_*.lib $(HANDOFF_M3_DIR)/$$level/ && \
		cp $(CHECK_DIR)/spares/$$level.spares.csv $(HANDOFF_M3_DIR)/$$level/ && \
		tclsh scripts/budget_table.tcl $$level > $(HANDOFF_M3_DIR)/$$level/$$level.budgets.csv || exit 1; \
	done
	for file in $(SDC_cle_slice_m3); do cp $$file $(HANDOFF_M3_DIR)/cle_slice_m3/cle_slice_m3.$$(basename $$file | cut -d. -f2).sdc || exit 1; done
	for file in $(SDC_cle_top_m3); do cp $$file $(HANDOFF_M3_DIR)/cle_top_m3/cle_top_m3.$$(basename $$file | cut -d. -f2).sdc || exit 1; done
	$(CHECK_PYTHON) scripts/floorplan_note.py cle_top_m3 > $(HANDOFF_M3_DIR)/cle_top_m3/floorplan.txt
	printf '%s\n' "$$HANDOFF_M3_README" > $(HANDOFF_M3_DIR)/README.txt
	printf '%s\n' "$$HANDOFF_M3_PRODUCT" > $(HANDOFF_M3_DIR)/PRODUCT.txt
	ls -l $(HANDOFF_M3_DIR)/*

# NAMES OF THE TWO PRODUCTS
# The two-MAC and three-MAC designs must keep the same modules, ports and
# instance names, apart from what CLE_MACS_PER_SLICE=3 adds. Synthesis
# flattens both levels, so each design is elaborated from RTL with its
# hierarchy kept and the cells and SRAMs as black boxes.
NAMES_DIR := $(CHECK_DIR)/names
NAMES_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS_cle_slice) $(MACROS_cle_top),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# $(call name_design,RTL FOLDER,DEFINES,OUTPUT PREFIX): cle_top as Yosys JSON
name_design = rm -f $(3).json && yosys -q -l $(3).log -p "read_liberty -lib $(NAMES_LIBS); \
	read_slang $(2) -I $(1) $(1)/common/*.v $(1)/slice/*.v $(1)/top/*.v --top cle_top --keep-hierarchy; \
	hierarchy -check -top cle_top; write_json $(3).json" > /dev/null 2>&1 || { tail -20 $(3).log; false; }

.PHONY: check-names check-names-bad
check-names:
	@mkdir -p $(NAMES_DIR)
	@$(call name_design,rtl,,$(NAMES_DIR)/two_mac)
	@$(call name_design,rtl,-D CLE_MACS_PER_SLICE=3,$(NAMES_DIR)/three_mac)
	$(call check_run,$(CHECK_PYTHON) scripts/name_check.py $(NAMES_DIR)/two_mac.json $(NAMES_DIR)/three_mac.json --expect define > $(NAMES_DIR)/products.log 2>&1,$(NAMES_DIR)/products.log)

# Seen to fail: the three-MAC copy with bank 5 named u_bank_5.
NAMES_BAD_RTL := $(NAMES_DIR)/bad_rtl
check-names-bad: check-names
	@rm -rf $(NAMES_BAD_RTL) && cp -r rtl $(NAMES_BAD_RTL)
	@sed -i 's/^\( *cle_bank \)u_bank5 (/\1u_bank_5 (/' $(NAMES_BAD_RTL)/top/cle_top.v
	@[ $$(diff rtl/top/cle_top.v $(NAMES_BAD_RTL)/top/cle_top.v | grep -c '^>') -eq 1 ] || { echo "u_bank5 not renamed once in $(NAMES_BAD_RTL)/top/cle_top.v"; exit 1; }
	@$(call name_design,$(NAMES_BAD_RTL),-D CLE_MACS_PER_SLICE=3,$(NAMES_DIR)/renamed)
	@if $(CHECK_PYTHON) scripts/name_check.py $(NAMES_DIR)/two_mac.json $(NAMES_DIR)/renamed.json --expect define > $(NAMES_DIR)/bad.log 2>&1; then \
		echo "name_check passed a renamed bank, see $(NAMES_DIR)/bad.log"; exit 1; \
	fi; grep -q '^  FAIL cle_top: instance u_bank5 (cle_bank) only in the two-MAC design$$' $(NAMES_DIR)/bad.log || { echo "name_check did not judge the renamed bank, see $(NAMES_DIR)/bad.log"; exit 1; }
	@grep '^  FAIL\|^name_check: FAIL' $(NAMES_DIR)/bad.log
	@echo "name_check: a renamed bank fails, as it must"

# HAND-OFF CHECK OF THE DERIVATIVE
# Every file of build/handoff_m3/ must be the same as the derivative's build
# file it was copied from, differ from the two-MAC views and carry the
# derivative's marks. The two-MAC views are read from build/handoff/ or from
# the two-MAC build, so they must be built too.
HANDOFF_CHECK_DIR := $(CHECK_DIR)/handoff

.PHONY: check-handoff-m3 check-handoff-m3-bad
check-handoff-m3:
	$(call check_run,$(CHECK_PYTHON) scripts/handoff_check.py $(HANDOFF_M3_DIR) --scratch $(HANDOFF_CHECK_DIR) > $(HANDOFF_CHECK_DIR)/handoff_m3.log 2>&1,$(HANDOFF_CHECK_DIR)/handoff_m3.log)

# Seen to fail: a copy of the hand-off with the two-MAC slice LEF in place of
# the derivative's. The copy is made of hard links, so the LEF is removed
# before the other is copied in, to leave build/handoff_m3/ as it is.
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad
check-handoff-m3-bad:
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_CHECK_DIR) && cp -al $(HANDOFF_M3_DIR) $(HANDOFF_BAD_DIR)
	@lef=$$(ls $(HANDOFF_DIR)/cle_slice/cle_slice.lef build/cle_slice/abstract/cle_slice.lef 2>/dev/null | head -1); \
	[ -n "$$lef" ] || { echo "no two-MAC slice LEF for the copy"; exit 1; }; \
	rm -f $(HANDOFF_BAD_DIR)/cle_slice_m3/cle_slice_m3.lef && cp $$lef $(HANDOFF_BAD_DIR)/cle_slice_m3/cle_slice_m3.lef && \
	echo "$$lef in place of cle_slice_m3/cle_slice_m3.lef"
	@if $(CHECK_PYTHON) scripts/handoff_check.py $(HANDOFF_BAD_DIR) --scratch $(HANDOFF_CHECK_DIR) > $(HANDOFF_CHECK_DIR)/bad.log 2>&1; then \
		echo "handoff_check passed the two-MAC slice LEF, see $(HANDOFF_CHECK_DIR)/bad.log"; exit 1; \
	fi; grep -q '^  FAIL cle_slice_m3/cle_slice_m3.lef: same SHA-256 as the two-MAC ' $(HANDOFF_CHECK_DIR)/bad.log || { echo "handoff_check did not judge the two-MAC slice LEF, see $(HANDOFF_CHECK_DIR)/bad.log"; exit 1; }
	@grep '^  FAIL cle_slice_m3/\|^handoff_check: FAIL' $(HANDOFF_CHECK_DIR)/bad.log
	@echo "handoff_check: the two-MAC slice LEF fails, as it must"
