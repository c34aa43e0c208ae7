ENGINE_SETUP := flow/spmv_engine/setup.tcl flow/lib/platform.tcl flow/lib/checks.tcl
ENGINE_SDC := constraints/spmv_engine.flow.sdc

# The partition's own abstract replaces the early one as soon as it exists.
PARTITION_VIEW_LEF := $(PARTITION_DIR)/views/spmv_partition.lef
PARTITION_EARLY_LEF := $(ENGINE_DIR)/partition_early.lef
PARTITION_LEF := $(if $(wildcard $(PARTITION_VIEW_LEF)),$(PARTITION_VIEW_LEF),$(PARTITION_EARLY_LEF))
PARTITION_VIEW_LIB := $(PARTITION_DIR)/views/spmv_partition_slow.lib
PARTITION_EARLY_LIB := $(ENGINE_DIR)/partition_early.lib
PARTITION_LIB := $(if $(wildcard $(PARTITION_VIEW_LIB)),$(PARTITION_VIEW_LIB),$(PARTITION_EARLY_LIB))

.PHONY: partition-abstract-early floorplan-engine pdn-engine grid-ir-engine place-early-engine

# PARTITION ABSTRACT
$(PARTITION_EARLY_LEF) $(PARTITION_EARLY_LIB) &: $(PARTITION_DIR)/place.odb flow/spmv_engine/abstract_early.tcl
	mkdir -p $(ENGINE_DIR)/logs
	PARTITION_DB=$(PARTITION_DIR)/place.odb $(call run_openroad,spmv_engine,flow/spmv_engine/abstract_early.tcl,abstract_early)

partition-abstract-early: $(PARTITION_EARLY_LEF) $(PARTITION_EARLY_LIB)

# FLOORPLAN
$(ENGINE_DIR)/floorplan.odb: $(ENGINE_DIR)/synth.v $(PARTITION_LEF) $(PARTITION_LIB) $(ENGINE_SDC) $(ENGINE_SETUP) \
		flow/spmv_engine/floorplan_stage.tcl flow/spmv_engine/floorplan.tcl flow/spmv_engine/pins.tcl
	PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) $(call run_openroad,spmv_engine,flow/spmv_engine/floorplan_stage.tcl,floorplan)

# POWER GRID
$(ENGINE_DIR)/pdn.odb: $(ENGINE_DIR)/floorplan.odb flow/pdn.tcl flow/spmv_engine/pdn.tcl
	$(call run_openroad,spmv_engine,flow/pdn.tcl,pdn)

$(ENGINE_DIR)/grid_ir.rpt: $(ENGINE_DIR)/pdn.odb flow/spmv_engine/grid_ir.tcl
	$(call run_openroad,spmv_engine,flow/spmv_engine/grid_ir.tcl,grid_ir)

floorplan-engine: $(ENGINE_DIR)/floorplan.odb
pdn-engine: $(ENGINE_DIR)/pdn.odb
grid-ir-engine: $(ENGINE_DIR)/grid_ir.rpt

# EARLY PLACEMENT
$(ENGINE_DIR)/place_early.odb: $(ENGINE_DIR)/pdn.odb $(PARTITION_LIB) flow/spmv_engine/place_early.tcl
	PARTITION_LIB=$(PARTITION_LIB) $(call run_openroad,spmv_engine,flow/spmv_engine/place_early.tcl,place_early)

place-early-engine: $(ENGINE_DIR)/place_early.odb

# PARTITION TIMING VIEWS FOR THE TOP
# The top's back end times the partitions with their final views, one per
# corner, and balances its registers to the partition's insertion in the
# slow view's clock file. Until the partition is routed, views written from
# its clock-tree database (placement estimates) stand in.
PARTITION_TIMING_DIR := $(if $(wildcard $(PARTITION_DIR)/views/spmv_partition_slow.lib),$(PARTITION_DIR)/views,$(PARTITION_DIR)/views_cts)
PARTITION_TIMING := $(PARTITION_TIMING_DIR)/spmv_partition_slow.lib $(PARTITION_TIMING_DIR)/spmv_partition_fast.lib
PARTITION_CLOCK := $(PARTITION_TIMING_DIR)/spmv_partition_slow_clock.txt
run_engine = BLOCK_VIEWS_SLOW=$(PARTITION_TIMING_DIR)/spmv_partition_slow.lib \
	BLOCK_VIEWS_FAST=$(PARTITION_TIMING_DIR)/spmv_partition_fast.lib PARTITION_CLOCK=$(PARTITION_CLOCK) \
	$(call run_openroad,spmv_engine,$(1),$(2))
ENGINE_BACKEND := flow/lib/backend.tcl flow/spmv_engine/clock.tcl $(ENGINE_SETUP)

$(PARTITION_DIR)/views_cts/spmv_partition_%.lib: $(PARTITION_DIR)/cts.odb flow/views.tcl $(PARTITION_SDC)
	VIEW=$* VIEW_STAGE=cts $(call run_openroad,spmv_partition,flow/views.tcl,views_cts_$*)

.PHONY: scan-engine place-engine cts-engine global-route-engine route-engine eco-engine finish-engine gds-engine backend-engine

# SCAN, PLACEMENT
$(ENGINE_DIR)/scan.odb: $(ENGINE_DIR)/pdn.odb flow/scan.tcl flow/lib/scan.tcl
	$(call run_openroad,spmv_engine,flow/scan.tcl,scan)

$(ENGINE_DIR)/place_global.odb: $(ENGINE_DIR)/scan.odb flow/spmv_engine/place_global.tcl flow/spmv_engine/reset_gates.tcl \
		flow/lib/scan.tcl flow/lib/ports.tcl $(PARTITION_TIMING)
	$(call run_engine,flow/spmv_engine/place_global.tcl,place_global)

$(ENGINE_DIR)/place.odb: $(ENGINE_DIR)/place_global.odb flow/place.tcl
	$(call run_engine,flow/place.tcl,place)

# CLOCK TREE AND ROUTING
$(ENGINE_DIR)/cts.odb: $(ENGINE_DIR)/place.odb flow/spmv_engine/cts.tcl $(ENGINE_BACKEND) $(ENGINE_SDC) $(PARTITION_TIMING)
	$(call run_engine,flow/spmv_engine/cts.tcl,cts)

# Routing the top is most of its run, so it takes twelve threads.
$(ENGINE_DIR)/global_route.odb $(ENGINE_DIR)/route.odb: FLOW_THREADS := 12

$(ENGINE_DIR)/global_route.odb: $(ENGINE_DIR)/cts.odb flow/global_route.tcl $(ENGINE_BACKEND)
	$(call run_engine,flow/global_route.tcl,global_route)

$(ENGINE_DIR)/route.odb: $(ENGINE_DIR)/global_route.odb flow/route.tcl $(ENGINE_BACKEND)
	$(call run_engine,flow/route.tcl,route)

# ECO
# Threshold swaps on the routed database (flow/eco.tcl): late clock branches
# against the register spread, setup and data slew in the flow's own
# constraints and in capture, the clock pins' slew at the typical corner,
# then setup in shift, which writes the database.
run_eco = ECO_MODE=$(1) ECO_WRITE=$(2) BLOCK_VIEWS_TYPICAL=$(PARTITION_TIMING_DIR)/spmv_partition_typical.lib \
	$(call run_engine,flow/eco.tcl,eco_$(1)); grep '^ECO' $(ENGINE_DIR)/logs/eco_$(1).log

$(ENGINE_DIR)/route_eco.odb: FLOW_THREADS := 8
$(ENGINE_DIR)/route_eco.odb: $(ENGINE_DIR)/route.odb flow/eco.tcl $(ENGINE_BACKEND) constraints/spmv_engine.flow.sdc \
		constraints/spmv_engine.capture.sdc constraints/spmv_engine.shift.sdc $(PARTITION_TIMING_DIR)/spmv_partition_typical.lib
	rm -f $(ENGINE_DIR)/eco_swaps.tcl $(ENGINE_DIR)/eco.spef $@
	$(call run_eco,spread,0)
	$(call run_eco,flow,0)
	$(call run_eco,capture,0)
	$(call run_eco,clock,0)
	$(call run_eco,shift,1)

$(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.spef &: $(ENGINE_DIR)/route_eco.odb flow/finish.tcl $(ENGINE_BACKEND)
	ROUTE_DB=$(ENGINE_DIR)/route_eco.odb $(call run_engine,flow/finish.tcl,finish)

# STREAM OUT
# The partitions' own GDS is merged in.
$(ENGINE_DIR)/final.gds: $(ENGINE_DIR)/final.def $(PARTITION_DIR)/final.gds flow/gds.py
	DESIGN=spmv_engine MACROS="$(ENGINE_MACROS)" BLOCKS="$(PARTITION_DIR)/final.gds" OUT=$(ENGINE_DIR) \
	klayout -zz -r flow/gds.py > $(ENGINE_DIR)/logs/gds.log 2>&1 \
	|| { tail -n 20 $(ENGINE_DIR)/logs/gds.log; exit 1; }; grep '^GDS' $(ENGINE_DIR)/logs/gds.log

scan-engine: $(ENGINE_DIR)/scan.odb
place-engine: $(ENGINE_DIR)/place.odb
cts-engine: $(ENGINE_DIR)/cts.odb
global-route-engine: $(ENGINE_DIR)/global_route.odb
route-engine: $(ENGINE_DIR)/route.odb
eco-engine: $(ENGINE_DIR)/route_eco.odb
finish-engine: $(ENGINE_DIR)/final.odb
gds-engine: $(ENGINE_DIR)/final.gds
backend-engine: gds-engine

# VIEWS
# The top's own timing views read the partitions' final views of the same
# corner.
ENGINE_VIEWS := $(ENGINE_DIR)/views/spmv_engine.lef \
	$(ENGINE_DIR)/views/spmv_engine_power.v \
	$(foreach corner,$(VIEW_CORNERS),$(ENGINE_DIR)/views/spmv_engine_$(corner).lib) \
	$(foreach corner,$(VIEW_CORNERS),$(ENGINE_DIR)/views/spmv_engine_$(corner).spef)

$(ENGINE_DIR)/views/spmv_engine.lef: $(ENGINE_DIR)/final.odb flow/views.tcl
	VIEW=lef $(call run_openroad,spmv_engine,flow/views.tcl,views_lef)

$(ENGINE_DIR)/views/spmv_engine_power.v: $(ENGINE_DIR)/final.odb flow/views.tcl
	VIEW=netlist $(call run_openroad,spmv_engine,flow/views.tcl,views_netlist)

$(ENGINE_DIR)/views/spmv_engine_%.lib: $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.spef flow/views.tcl $(ENGINE_SDC) \
		$(PARTITION_DIR)/views/spmv_partition_%.lib
	VIEW=$* BLOCK_VIEWS_$(shell echo $* | tr a-z A-Z)=$(PARTITION_DIR)/views/spmv_partition_$*.lib \
	$(call run_openroad,spmv_engine,flow/views.tcl,views_$*)

# One extraction serves every corner, as at the partition.
$(ENGINE_DIR)/views/spmv_engine_%.spef: $(ENGINE_DIR)/final.spef
	mkdir -p $(@D)
	cp $< $@

.PHONY: views-engine views-collect-engine views-check-engine
views-engine: $(ENGINE_VIEWS)

# HAND-OFF
# The top's timing session reads the partition's view of its own corner.
views-collect-engine: backend-engine views-engine
	bash scripts/views.sh spmv_engine

views-check-engine: views-collect-engine
	python3 scripts/views_check.py --design spmv_engine --views build/views/spmv_engine \
		--layout $(ENGINE_DIR) --block-views $(PARTITION_DIR)/views --threads $(FLOW_THREADS) \
		--out $(ENGINE_DIR)/views_check

# MODE TIMING OF A STAGE
# Each sign-off mode at one corner a session on a stage's database, with
# that stage's parasitics, for judging a stage before the next is started:
# make -j 6 mode-timing-engine STAGE=global_route
MODE_TIMING := $(foreach mode,func shift capture,$(foreach corner,slow fast,mode-timing-$(mode)-$(corner)))
.PHONY: mode-timing-engine $(MODE_TIMING)
mode-timing-engine: $(MODE_TIMING)

$(MODE_TIMING): FLOW_THREADS := 2

$(MODE_TIMING): mode-timing-%:
	STAGE=$(STAGE) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
		$(call run_engine,flow/mode_timing.tcl,mode_timing_$(STAGE)_$*)
	grep '^MODE' $(ENGINE_DIR)/logs/mode_timing_$(STAGE)_$*.log
