IR_125_DIR ?= build/ownchecks/ir_125
IR_125_THREADS := 4

# INPUTS
IR_PARTITION_DB ?= $(FLOW_BUILD)/spmv_partition/final.odb
IR_PARTITION_SPEF ?= $(FLOW_BUILD)/spmv_partition/final.spef
IR_PARTITION_PULL ?= build/signoff/spmv_partition/power/instances.tsv
IR_PARTITION_VCD ?= build/ownchecks/scan_shift/partition/shift.vcd
IR_ENGINE_DB ?= $(FLOW_BUILD)/spmv_engine/final.odb
IR_ENGINE_SPEF ?= $(FLOW_BUILD)/spmv_engine/final.spef
IR_ENGINE_PULL ?= build/signoff/spmv_engine/power/instances.tsv
IR_ENGINE_VCD ?= build/ownchecks/scan_shift/engine/shift.vcd
IR_BUMPS ?= $(FLOW_BUILD)/spmv_engine/bumps.tsv

# The top's grid over the partitions is fixed when its power grid is built,
# so the partition's feed points can be read from that stage's database.
IR_FEED_DB ?= $(FLOW_BUILD)/spmv_engine/pdn.odb

# SHARES OF THE DROP
# Percent of the supply at 1.25 times, from the specification's 3% per rail.
IR_PARTITION_SHARE ?= 0.5
IR_ENGINE_SHARE ?= 2.5

IR_LEVELS ?= spmv_partition spmv_engine
IR_CASES ?= pull shift

.PHONY: ir-125

# STATIC IR AT 1.25 TIMES
# The inputs are not prerequisites. A missing one must fail the check rather
# than start the back end or a sign-off run.
ir-125:
	python3 scripts/ir_125.py --levels $(IR_LEVELS) --cases $(IR_CASES) \
		--partition-db $(IR_PARTITION_DB) --partition-spef "$(IR_PARTITION_SPEF)" \
		--partition-pull $(IR_PARTITION_PULL) --partition-vcd $(IR_PARTITION_VCD) \
		--partition-share $(IR_PARTITION_SHARE) \
		--partition-shift-sdc constraints/spmv_partition.shift.sdc --partition-flow-sdc constraints/spmv_partition.flow.sdc \
		--engine-db $(IR_ENGINE_DB) --engine-spef "$(IR_ENGINE_SPEF)" \
		--engine-pull $(IR_ENGINE_PULL) --engine-vcd $(IR_ENGINE_VCD) \
		--engine-share $(IR_ENGINE_SHARE) \
		--engine-shift-sdc constraints/spmv_engine.shift.sdc --engine-flow-sdc constraints/spmv_engine.flow.sdc \
		--feed-db $(IR_FEED_DB) --bumps $(IR_BUMPS) \
		--threads $(IR_125_THREADS) --out $(IR_125_DIR) $(IR_125_OPTIONS)
