# PROJECT CHECKS
# Checks that the sign-off does not make, on the levels as built. Results go
# to build/checks/. The checks never build a level: a missing input fails.
include tools/checks.mk

CHECK_DIR := build/checks

# $(call check_run,COMMAND,LOG): runs a check, shows its own lines and fails
# unless it exits 0 with a PASS line.
define check_run
	@mkdir -p $(dir $(2))
	@$(1); status=$$?; $(check_quiet) $(2); \
	if [ $$status -ne 0 ] || ! grep -q ': PASS$$' $(2) || grep -q ': FAIL$$' $(2); then \
		echo "FAIL (exit $$status), see $(2)"; exit 1; \
	fi
endef

define check_rules
.PHONY: $(1)-check-views $(1)-check-timing $(1)-check-floorplan

# Routed netlist and parasitics from the final database.
$(CHECK_DIR)/views/$(1)/$(1).spef: build/$(1)/final/$(1).odb scripts/final_views.tcl flow/config.tcl
	$$(call check_run,$$(call check_layout,$(1),scripts/final_views.tcl,$(CHECK_DIR)/views/$(1).log),$(CHECK_DIR)/views/$(1).log)

$(1)-check-views: $(CHECK_DIR)/views/$(1)/$(1).spef

$(1)-check-timing: $(foreach level,$(1) $(BLOCKS_$(1)),$(level)-check-views)
	$$(call check_run,$$(call check_layout,$(1),scripts/flat_timing.tcl,$(CHECK_DIR)/flat_timing/$(1).log),$(CHECK_DIR)/flat_timing/$(1).log)

$(1)-check-floorplan: $(foreach block,$(BLOCKS_$(1)),$(block)-check-floorplan)
	$$(call check_run,$$(call check_layout,$(1),scripts/floorplan_check.tcl,$(CHECK_DIR)/floorplan/$(1).log),$(CHECK_DIR)/floorplan/$(1).log)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# The floorplan check must fail on settings that break its targets.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)/floorplan
	@if CHECK_SETTINGS=scripts/floorplan_bad.tcl $(call check_layout,cle_slice,scripts/floorplan_check.tcl,$(CHECK_DIR)/floorplan/bad.log); then \
		echo "floorplan_check passed bad settings, see $(CHECK_DIR)/floorplan/bad.log"; exit 1; \
	fi; \
	grep -q '^floorplan_check: FAIL$$' $(CHECK_DIR)/floorplan/bad.log || { echo "floorplan_check did not judge bad settings, see $(CHECK_DIR)/floorplan/bad.log"; exit 1; }; \
	echo "floorplan_check: bad settings fail $$(grep -c '^  FAIL' $(CHECK_DIR)/floorplan/bad.log) items, as they must"
