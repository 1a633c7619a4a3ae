# PROJECT CHECKS
# Checks that the sign-off does not make, on the levels as built. Results go
# to build/checks/. The checks never build a level: a missing input fails.
include tools/checks.mk

CHECK_DIR := build/checks
CHECK_PYTHON ?= /usr/bin/python3

# The ECO'd top of release 1.3 is checked as a level of its own, with the
# slice below it and release 1.2's top as its base.
BLOCKS_cle_top_eco := $(BLOCKS_cle_top)
CHECK_BASE_cle_top_eco := cle_top
ECO_USED := $(ECO_DIR)/eco/spares_used.csv
ECO_TIES := $(ECO_DIR)/eco/ties_unloaded.txt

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

$(foreach level,$(LEVELS) cle_top_eco,$(eval $(call check_rules,$(level))))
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
# on items that meet the budgets of the slice constraints.
check-budget-bad: cle_top-check-views cle_slice-check-views
	@mkdir -p $(CHECK_DIR)/budget
	@if CHECK_BUDGET_NS=1.0 $(call check_layout,cle_top,scripts/budget_check.tcl,$(CHECK_DIR)/budget/bad.log); then \
		echo "budget_check passed a 1.0 ns budget, see $(CHECK_DIR)/budget/bad.log"; exit 1; \
	fi; \
	grep -q '^budget_check: FAIL$$' $(CHECK_DIR)/budget/bad.log || { echo "budget_check did not judge a 1.0 ns budget, see $(CHECK_DIR)/budget/bad.log"; exit 1; }; \
	grep -q '^  FAIL .*(meets the constraint budget' $(CHECK_DIR)/budget/bad.log || { echo "budget_check failed no item that meets its constraint budget, see $(CHECK_DIR)/budget/bad.log"; exit 1; }; \
	echo "budget_check: a 1.0 ns budget fails $$(grep -c '^  FAIL' $(CHECK_DIR)/budget/bad.log) items, as it must"

# The budget check must also fail when the slice's constraints ask for sharper
# inputs (0.5 ns) and lighter outputs (0.05 pF) than the top gives, on items
# that meet the slice's real conditions.
.PHONY: check-conditions-bad
checks: check-conditions-bad
check-conditions-bad: cle_top-check-views cle_slice-check-views
	@mkdir -p $(CHECK_DIR)/budget/tight
	@for file in $(SDC_cle_slice); do \
		tight=$(CHECK_DIR)/budget/tight/$$(basename $$file); \
		sed -E -e 's/^(set_max_transition )[0-9.]+( \[current_design\])$$/\10.5\2/' \
			-e 's/^(set_load )[0-9.]+( \[all_outputs\])$$/\10.05\2/' $$file > $$tight || exit 1; \
		[ $$(diff $$file $$tight | grep -c '^>') -eq 2 ] || { echo "$$file: both port conditions must be replaced once, see $$tight"; exit 1; }; \
	done
	@if CHECK_CONDITIONS=$(CHECK_DIR)/budget/tight $(call check_layout,cle_top,scripts/budget_check.tcl,$(CHECK_DIR)/budget/bad_conditions.log); then \
		echo "budget_check passed tighter port conditions, see $(CHECK_DIR)/budget/bad_conditions.log"; exit 1; \
	fi; \
	grep -q '^budget_check: FAIL$$' $(CHECK_DIR)/budget/bad_conditions.log || { echo "budget_check did not judge tighter port conditions, see $(CHECK_DIR)/budget/bad_conditions.log"; exit 1; }; \
	for kind in 'input slew' 'output load'; do \
		grep -q "^  FAIL .*$$kind .*(meets the .* of the slice constraints)" $(CHECK_DIR)/budget/bad_conditions.log || { echo "budget_check failed no $$kind that meets the slice constraints, see $(CHECK_DIR)/budget/bad_conditions.log"; exit 1; }; \
	done; \
	echo "budget_check: tighter port conditions fail $$(grep -c '^  FAIL' $(CHECK_DIR)/budget/bad_conditions.log) items, as they must"

# Control outputs of the top stay known from reset on, in four-state
# simulation of the RTL and of the routed netlists.
.PHONY: check-xprop cle_top-check-xprop
check-xprop:
	$(call check_run,$(call check_sim,xprop_tb,$(CHECK_RTL_MODELS) $(CHECK_RTL) scripts/xprop_tb.sv,$(CHECK_DIR)/xprop/rtl.log),$(CHECK_DIR)/xprop/rtl.log)

cle_top-check-xprop: cle_top-check-views cle_slice-check-views $(CHECK_DIR)/sim/cells.v
	$(call check_run,$(call check_sim,xprop_tb,$(CHECK_CELLS) $(CHECK_SRAMS) $(CHECK_DIR)/views/cle_top/cle_top.v $(CHECK_DIR)/views/cle_slice/cle_slice.v scripts/xprop_tb.sv,$(CHECK_DIR)/xprop/netlist.log),$(CHECK_DIR)/xprop/netlist.log)

# The checks that need only the placed slice and the RTL.
.PHONY: check-ci
check-ci: cle_slice-check-floorplan check-floorplan-bad check-xprop

# RELEASE 1.3
# The checks of release 1.2's top, on the ECO'd top. Its spare check takes
# the ECO's own lists.
.PHONY: eco-checks cle_top_eco-check-budget cle_top_eco-check-xprop cle_top_eco-check-spares check-spares-eco-bad
checks: eco-checks
eco-checks: cle_top_eco-check-views cle_top_eco-check-scan cle_top_eco-check-timing cle_top_eco-check-budget \
	cle_top_eco-check-clocks cle_top_eco-check-xprop cle_top_eco-check-spares check-spares-eco-bad

cle_top_eco-check-budget: cle_top_eco-check-views cle_slice-check-views
	$(call check_run,$(call check_layout,cle_top_eco,scripts/budget_check.tcl,$(CHECK_DIR)/budget/cle_top_eco.log),$(CHECK_DIR)/budget/cle_top_eco.log)

cle_top_eco-check-xprop: cle_top_eco-check-views cle_slice-check-views $(CHECK_DIR)/sim/cells.v
	$(call check_run,$(call check_sim,xprop_tb,$(CHECK_CELLS) $(CHECK_SRAMS) $(CHECK_DIR)/views/cle_top_eco/cle_top_eco.v $(CHECK_DIR)/views/cle_slice/cle_slice.v scripts/xprop_tb.sv,$(CHECK_DIR)/xprop/cle_top_eco.log),$(CHECK_DIR)/xprop/cle_top_eco.log)

# Spares in use are held to the nets of the ECO's list, the free ones to the
# rules of the base, and the reach left to complete groups is reported.
cle_top_eco-check-spares: $(ECO_DIR)/final/final.def $(ECO_USED) $(ECO_TIES)
	$(call check_run,$(CHECK_PYTHON) scripts/spare_list.py cle_top_eco $(ECO_DIR)/final/final.def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_DIR)/spares/cle_top_eco.spares.csv \
		--used $(ECO_USED) --ties-unloaded $(ECO_TIES) --reach $(CHECK_DIR)/spares/cle_top_eco.reach.csv > $(CHECK_DIR)/spares/cle_top_eco.log 2>&1,$(CHECK_DIR)/spares/cle_top_eco.log)

# The ECO's spare check must fail on a used list whose first pin is given
# the net of a later line, and on a DEF in which the first free inverter's
# input is taken off its tie onto a plain net of the used list.
check-spares-eco-bad: cle_top_eco-check-spares
	@awk -F, -v OFS=, 'NR == FNR { if (FNR == 2) first = $$5; else if (FNR > 2 && other == "" && $$5 != first) other = $$5; next } FNR == 2 { $$5 = other } 1' \
		$(ECO_USED) $(ECO_USED) > $(CHECK_DIR)/spares/bad_used.csv
	@[ $$(diff $(ECO_USED) $(CHECK_DIR)/spares/bad_used.csv | grep -c '^>') -eq 1 ] || { echo "no net changed in $(CHECK_DIR)/spares/bad_used.csv"; exit 1; }
	@pin=$$(awk -F, 'NR == 2 { print $$1 "/" $$4 }' $(ECO_USED)); \
	if $(CHECK_PYTHON) scripts/spare_list.py cle_top_eco $(ECO_DIR)/final/final.def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_DIR)/spares/bad.csv \
		--used $(CHECK_DIR)/spares/bad_used.csv > $(CHECK_DIR)/spares/bad_used.log 2>&1; then \
		echo "spare_list passed a used list with a wrong net, see $(CHECK_DIR)/spares/bad_used.log"; exit 1; \
	fi; grep -q "FAIL: $$pin is on net .*, the used list gives " $(CHECK_DIR)/spares/bad_used.log || { echo "spare_list did not judge the wrong net of $$pin, see $(CHECK_DIR)/spares/bad_used.log"; exit 1; }
	@free=$$(awk -F, '$$2 ~ /^sg13g2_inv_/ && $$6 == "free" { print $$1; exit }' $(CHECK_DIR)/spares/cle_top_eco.spares.csv); \
	net=$$(awk -F, 'NR > 1 && $$5 ~ /^[A-Za-z0-9_]+$$/ { print $$5; exit }' $(ECO_USED)); \
	[ -n "$$free" ] && [ -n "$$net" ] || { echo "no free inverter or plain net for the bad DEF"; exit 1; }; \
	sed -E -e "s/ \( $$free A \)//" -e "s/^( *- $$net )/\1( $$free A ) /" $(ECO_DIR)/final/final.def > $(CHECK_DIR)/spares/bad_input.def; \
	[ $$(grep -c "( $$free A )" $(CHECK_DIR)/spares/bad_input.def) -eq 1 ] && grep -q "^ *- $$net ( $$free A ) " $(CHECK_DIR)/spares/bad_input.def || { echo "$$free/A not moved onto $$net in the bad DEF"; exit 1; }; \
	if $(CHECK_PYTHON) scripts/spare_list.py cle_top_eco $(CHECK_DIR)/spares/bad_input.def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_DIR)/spares/bad.csv \
		--used $(ECO_USED) > $(CHECK_DIR)/spares/bad_input.log 2>&1; then \
		echo "spare_list passed a free spare on a functional net, see $(CHECK_DIR)/spares/bad_input.log"; exit 1; \
	fi; grep -q "FAIL: $$free/A of a free spare is on net $$net, not on a tie" $(CHECK_DIR)/spares/bad_input.log || { echo "spare_list did not judge $$free/A on $$net, see $(CHECK_DIR)/spares/bad_input.log"; exit 1; }
	@grep -h 'FAIL' $(CHECK_DIR)/spares/bad_used.log $(CHECK_DIR)/spares/bad_input.log
	@echo "spare_list: a wrong net in the used list and a free spare's input on a functional net fail, as they must"
