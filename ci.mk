# Landing checks; make ci runs them all and ends on a count of passed and failed steps

CI_OUT ?= build/ci
CI_STEPS := function flow equivalence early
SIGNOFF_CONFIG := signoff/itchen_frl.toml

.PHONY: ci $(addprefix ci-,function early)

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED in $$(( $$(date +%s) - start )) s"; tail -40 $(CI_OUT)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# lock, design, bench and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_OUT)/signoff_function -j 8

# constraints and taps on the placed DEF, every mode
ci-early: $(RESULTS)/3_1_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_1_global.def --out $(CI_OUT)/signoff_early -j 8

ci-equivalence: equivalence

# hand-off views: Liberty at both corners, LEF, SPEF, netlist, SDC by mode, GDS
HANDOFF := $(RESULTS)/handoff
.PHONY: handoff signoff own-checks

handoff: $(RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)
	for corner in slow fast sdc; do \
	  VIEW_CORNER=$$corner $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$$corner.log; exit 1; }; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/itchen_frl.gds

# the project's own checks on the final layout and the RTL
own-checks: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory mode-switch-rtl mode-switch-netlist reset-x reset-x-netlist scan-shift clock-report

# everything from a clean checkout to GDS, the views, the sign-off command and the own checks
signoff: handoff
	signoff run $(SIGNOFF_CONFIG) -j 4 --out build/signoff/itchen_frl; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
