TARGETS_DIR := build/targets
TARGETS_THREADS := 4
OPENROAD ?= openroad

PARTITION_TARGETS_DB ?= $(FLOW_BUILD)/spmv_partition/final.odb
PARTITION_TARGETS_CHAINS ?= $(FLOW_BUILD)/spmv_partition/chains.txt
ENGINE_TARGETS_DB ?= $(FLOW_BUILD)/spmv_engine/final.odb
ENGINE_TARGETS_CHAINS ?= $(FLOW_BUILD)/spmv_engine/chains.txt

.PHONY: targets-partition targets-engine

# TARGETS THAT SIGNOFF DOES NOT MEASURE
# The databases are not prerequisites. A missing one must fail the check
# rather than start the back end.
targets-partition:
	$(OPENROAD) -no_init -no_splash -exit -threads $(TARGETS_THREADS) -python scripts/targets.py \
		--level spmv_partition --odb $(PARTITION_TARGETS_DB) --chains $(PARTITION_TARGETS_CHAINS) \
		--threads $(TARGETS_THREADS) --out $(TARGETS_DIR)/spmv_partition $(TARGETS_OPTIONS)

targets-engine:
	$(OPENROAD) -no_init -no_splash -exit -threads $(TARGETS_THREADS) -python scripts/targets.py \
		--level spmv_engine --odb $(ENGINE_TARGETS_DB) --chains $(ENGINE_TARGETS_CHAINS) \
		--partition-lib "$(PARTITION_LIB)" \
		--threads $(TARGETS_THREADS) --out $(TARGETS_DIR)/spmv_engine $(TARGETS_OPTIONS)

# HIERARCHY SKEW CASES
# The check reads flat timing's arrival files and needs no database, so it
# is run on small cases. Good must pass. A missing capture file, one cut
# before its count line, and a capture skew of 100.1 ps (a partition register
# late) or 100.2 ps (a top register late) must fail.
HIERARCHY_SKEW_CASES := tests/cases/hierarchy_skew
HIERARCHY_SKEW_RUN = $(OPENROAD) -no_init -no_splash -exit -python scripts/targets.py --level spmv_engine \
	--only hierarchy_skew --out $(TARGETS_DIR)/hierarchy_skew_cases --flat-timing $(HIERARCHY_SKEW_CASES)

.PHONY: targets-hierarchy-skew-cases
targets-hierarchy-skew-cases:
	$(HIERARCHY_SKEW_RUN)/good
	for case in missing truncated over_limit over_limit_top; do \
		if $(HIERARCHY_SKEW_RUN)/$$case > $(TARGETS_DIR)/hierarchy_skew_$$case.log 2>&1; then \
			echo "hierarchy skew case $$case: passed, and it must fail"; exit 1; \
		fi; \
		grep -q "^PASS skew through the hierarchy in func" $(TARGETS_DIR)/hierarchy_skew_$$case.log \
			&& grep "^FAIL skew through the hierarchy in capture" $(TARGETS_DIR)/hierarchy_skew_$$case.log \
			|| { echo "hierarchy skew case $$case: not the expected verdicts"; cat $(TARGETS_DIR)/hierarchy_skew_$$case.log; exit 1; }; \
	done
	@echo "hierarchy skew cases: PASS"
