# Carry-save tree equivalence

CSA_CPUS ?= 8-10
CSA_WORK := build/csa
CSA_FAULT := tests/cases/csa_tree_inverted_carry.patch

.PHONY: csa-equiv csa-equiv-selftest

# prove the three units equal to their frozen versions at every parameter set
csa-equiv:
	taskset -c $(CSA_CPUS) formal/csa_equiv.sh $(CSA_WORK)/equiv rtl/rsp_csa_tree.sv

# see the proof fail on a copy of the tree with one carry bit inverted
csa-equiv-selftest:
	@rm -rf $(CSA_WORK)/selftest
	@mkdir -p $(CSA_WORK)/selftest/rtl
	@cp rtl/rsp_csa_tree.sv $(CSA_WORK)/selftest/rtl/
	@patch -s -d $(CSA_WORK)/selftest -p1 < $(CSA_FAULT) || \
	  { echo "csa-equiv-selftest: FAIL $(CSA_FAULT) no longer applies"; exit 1; }
	@echo "csa-equiv-selftest: proving rsp_accum_mul on $(CSA_WORK)/selftest/rtl/rsp_csa_tree.sv, which must fail"
	@if taskset -c $(CSA_CPUS) formal/csa_equiv.sh $(CSA_WORK)/selftest/equiv \
	    $(CSA_WORK)/selftest/rtl/rsp_csa_tree.sv accum_mul > $(CSA_WORK)/selftest.log 2>&1; then \
	  cat $(CSA_WORK)/selftest.log; \
	  echo "csa-equiv-selftest: FAIL the proof passed a tree with an inverted carry bit"; exit 1; \
	fi
	@cat $(CSA_WORK)/selftest.log
	@grep -Eq "FAIL rsp_accum_mul .*not proved:.* (sum_row|carry_row)\.[0-9]+\(FAIL" $(CSA_WORK)/selftest.log || \
	  { echo "csa-equiv-selftest: FAIL the proof stopped without a counterexample on the tree's rows"; exit 1; }
	@echo "csa-equiv-selftest: passed, the proof rejected the inverted carry bit"
