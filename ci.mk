# CONTINUOUS INTEGRATION
include tools/equiv.mk

# Mutants and coverage join the function checks once the benches pass them.
CI_MUTANTS ?= yes
CI_COVERAGE ?= yes
CI_CORES ?= 4
CI_DIR := build/ci

ci_comma := ,
ci_function_checks = lock,design,bench$(if $(filter yes,$(CI_MUTANTS)),$(ci_comma)mutants)$(if $(filter yes,$(CI_COVERAGE)),$(ci_comma)coverage)

# PLACEMENT CHECKS
define place_check_rules
.PHONY: $(1)-place-check
$(1)-place-check: $(1)-place
	@mkdir -p build/$(1)/check
	$$(call layout_command,$(1),check,flow/check_place.tcl)
	@grep '^check' build/$(1)/check/check.log
endef

$(foreach level,$(LEVELS),$(eval $(call place_check_rules,$(level))))

ci-flow: cle_slice-place-check

# TESTS
# $(call ci_test,NAME,COMMAND): one counted test, its output kept in
# build/ci/NAME.log and its last lines shown when it fails.
define ci_test
	@echo "== $(1): $(2)"
	@start=$$(date +%s); \
	if { $(2); } > $(CI_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; tail -n 25 $(CI_DIR)/$(1).log; fi; \
	echo "$$verdict $(1) ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_DIR)/results.txt
endef

# The three-MAC top runs its bench alone. Its draw of mutants differs from
# the two-MAC top's in few sites, and function-cle_top runs that draw on the
# same sources.
.PHONY: ci
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	$(call ci_test,lock,signoff lock)
	$(call ci_test,function-cle_top,signoff run signoff/cle_top.toml -j $(CI_CORES) --only $(ci_function_checks) --out $(CI_DIR)/cle_top)
	$(call ci_test,function-cle_slice,signoff run signoff/cle_slice.toml -j $(CI_CORES) --only $(ci_function_checks) --out $(CI_DIR)/cle_slice)
	$(call ci_test,bench-cle_top_m3,signoff run signoff/cle_top_m3.toml -j $(CI_CORES) --only lock$(ci_comma)design$(ci_comma)bench --out $(CI_DIR)/cle_top_m3)
	$(call ci_test,function-cle_slice_m3,signoff run signoff/cle_slice_m3.toml -j $(CI_CORES) --only $(ci_function_checks) --out $(CI_DIR)/cle_slice_m3)
	$(call ci_test,flow-cle_slice,$(MAKE) --no-print-directory ci-flow)
	$(call ci_test,equiv-cle_slice,$(MAKE) --no-print-directory cle_slice-equiv)
	$(call ci_test,early-cle_slice,$(MAKE) --no-print-directory cle_slice-place && signoff run signoff/cle_slice.toml -j $(CI_CORES) --early build/cle_slice/place/cle_slice.def --out $(CI_DIR)/cle_slice.early)
	$(call ci_test,early-cle_top,$(MAKE) --no-print-directory cle_top-synth && signoff run signoff/cle_top.toml -j $(CI_CORES) --early build/cle_top/synth/synth.v --out $(CI_DIR)/cle_top.early)
	$(call ci_test,project-checks,if $(MAKE) -n check-ci > /dev/null 2>&1; then $(MAKE) --no-print-directory check-ci; else echo no check-ci target; false; fi)
	@passed=$$(grep -c '^PASS' $(CI_DIR)/results.txt); \
	failed=$$(grep -c '^FAIL' $(CI_DIR)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
