THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PERIOD_PS := 1111

PART := build/osd_part
TOP := build/osd_top

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
PART_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL := $(PART_RTL) $(sort $(wildcard rtl/top/*.sv))
PART_UNITS := osd_slot_loader osd_sorter osd_elim_array osd_solution

YOSYS := yosys -q
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# Runs a stage, logs it and appends its wall time to the level's runtime list.
define stage
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); \
	$(2) > $(1).log 2>&1 || { tail -n 30 $(1).log; echo "FAILED: $(notdir $(1)), see $(1).log"; exit 1; }; \
	echo "$(notdir $(1)) $$(( $$(date +%s) - start )) s at $(THREADS) threads" | tee -a $(dir $(1))runtime.txt
endef

# A route that stops with DRT-1231 (a pin without an access point) runs again
# with that pin's net in the release file $(1).release, at most three times.
# Each stopped attempt keeps its log.
define route_stage
	@mkdir -p $(dir $(1))
	@: > $(1).release; \
	for attempt in 1 2 3; do \
	  start=$$(date +%s); \
	  if env RELEASE=$(1).release $(2) > $(1).log 2>&1; then \
	    echo "$(notdir $(1)) $$(( $$(date +%s) - start )) s at $(THREADS) threads, attempt $$attempt" | tee -a $(dir $(1))runtime.txt; \
	    exit 0; \
	  fi; \
	  cp $(1).log $(1)_attempt$$attempt.log; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(1).log | head -n 1); \
	  if [ -z "$$pin" ] || grep -qxF "$$pin" $(1).release; then \
	    tail -n 30 $(1).log; echo "FAILED: $(notdir $(1)), see $(1).log"; exit 1; \
	  fi; \
	  echo "$(notdir $(1)): attempt $$attempt stopped with DRT-1231 on $$pin" | tee -a $(dir $(1))runtime.txt; \
	  echo "$$pin" >> $(1).release; \
	done; \
	echo "FAILED: $(notdir $(1)) after three attempts, see $(1).log"; exit 1
endef

.PHONY: all synth-part floorplan-part scan-part pdn-part global-place-part place-part image-part image-route-part \
        check-floorplan test-check-floorplan synth-top floorplan-top ci-flow ci clean

all: place-part

# PARTITION
synth-part: $(PART)/synth.v
floorplan-part: $(PART)/2_3_pdn.odb
scan-part: $(PART)/2_2_scan.odb
pdn-part: $(PART)/2_3_pdn.odb
global-place-part: $(PART)/3_1_global_place.odb
place-part: $(PART)/3_place.odb

$(PART)/synth.v: flow/synth.tcl flow/common.tcl $(PART_RTL)
	$(call stage,$(PART)/1_synth,env DESIGN=osd_part OUT_DIR=$(PART) PERIOD_PS=$(PERIOD_PS) \
	  KEEP="$(PART_UNITS)" BLACKBOX="" RTL="$(PART_RTL)" $(YOSYS) -c flow/synth.tcl)
	@cat $(PART)/synth_cells.rpt

$(PART)/2_1_floorplan.odb: $(PART)/synth.v flow/part/floorplan.tcl flow/common.tcl
	$(call stage,$(PART)/2_1_floorplan,env OUT_DIR=$(PART) THREADS=$(THREADS) \
	  $(OPENROAD) flow/part/floorplan.tcl)

$(PART)/2_2_scan.odb: $(PART)/2_1_floorplan.odb flow/scan_replace.tcl flow/common.tcl
	$(call stage,$(PART)/2_2_scan,env IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/scan_replace.tcl)

$(PART)/2_3_pdn.odb: $(PART)/2_2_scan.odb flow/part/pdn.tcl flow/common.tcl
	$(call stage,$(PART)/2_3_pdn,env IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/part/pdn.tcl)

$(PART)/3_1_global_place.odb: $(PART)/2_3_pdn.odb flow/part/global_place.tcl constraints/osd_part_func.sdc
	$(call stage,$(PART)/3_1_global_place,env OUT_DIR=$(PART) THREADS=$(THREADS) \
	  SDC=constraints/osd_part_func.sdc $(OPENROAD) flow/part/global_place.tcl)

$(PART)/3_place.odb: $(PART)/3_1_global_place.odb flow/part/place.tcl flow/common.tcl
	$(call stage,$(PART)/3_2_place,env OUT_DIR=$(PART) THREADS=$(THREADS) \
	  SDC=constraints/osd_part_func.sdc $(OPENROAD) flow/part/place.tcl)
	@grep -E "^(Design area|cells|worst|tns|Total )" $(PART)/3_2_place.log

# Placement by unit, with SRAMs, pins and M6 supply straps.
image-part: $(PART)/3_place.png

# Layout picture of a database, with its cell boxes beside it
LAYOUT_IMAGE = env IMAGE_DB=$< IMAGE_BOXES=$(basename $@).boxes $(OPENROAD) scripts/layout_image.tcl > /dev/null && \
  klayout -zz -r scripts/layout_image.py -rd boxes=$(basename $@).boxes -rd png=$@ -rd width=640

$(PART)/3_place.png: $(PART)/3_place.odb scripts/layout_image.tcl scripts/layout_image.py
	$(LAYOUT_IMAGE)

# Routed partition, the picture in the README (runs/osd_part_route.png).
image-route-part: $(PART)/6_final.png

$(PART)/6_final.png: $(PART)/6_final.odb scripts/layout_image.tcl scripts/layout_image.py
	$(LAYOUT_IMAGE)

# Routed top (runs/osd_top_route.png), with the port pins alone.
image-route-top: $(TOP)/6_final.png

$(TOP)/6_final.png: export IMAGE_PINS_ONLY = 1
$(TOP)/6_final.png: $(TOP)/6_final.odb scripts/layout_image.tcl scripts/layout_image.py
	$(LAYOUT_IMAGE)

# PARTITION CHAINS, TREE AND ROUTE
.PHONY: stitch-part cts-part global-route-part route-part final-part gds-part views-part check-route-part

stitch-part: $(PART)/3_3_stitch.odb
cts-part: $(PART)/4_cts.odb
global-route-part: $(PART)/5_1_grt.odb
route-part: $(PART)/5_2_route.odb
final-part: $(PART)/6_final.odb
gds-part: $(PART)/6_final.gds
views-part: $(PART)/views/READY

PART_SDC := constraints/osd_part_func.sdc
PART_ENV = OUT_DIR=$(PART) THREADS=$(THREADS) SDC=$(PART_SDC)

$(PART)/3_3_stitch.odb: $(PART)/3_place.odb flow/scan_stitch.tcl flow/common.tcl
	$(call stage,$(PART)/3_3_stitch,env IN_DB=$< OUT_DB=$@ SCAN_CHAINS=16 SCAN_FIRST_PORT=0 \
	  SCAN_REPORT=$(PART)/scan_chains.txt $(OPENROAD) flow/scan_stitch.tcl)
	@grep "^scan:" $(PART)/3_3_stitch.log

$(PART)/4_cts.odb: $(PART)/3_3_stitch.odb flow/part/cts.tcl flow/common.tcl $(PART_SDC)
	$(call stage,$(PART)/4_cts,env $(PART_ENV) IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/part/cts.tcl)
	@grep -E "^(Design area|cells|worst|tns)" $(PART)/4_cts.log

$(PART)/5_1_grt.odb: $(PART)/4_cts.odb flow/part/global_route.tcl flow/common.tcl $(PART_SDC)
	$(call stage,$(PART)/5_1_grt,env $(PART_ENV) IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/part/global_route.tcl)
	@grep -E "^(Design area|cells|worst|tns|Total )" $(PART)/5_1_grt.log

$(PART)/5_2_route.odb: $(PART)/5_1_grt.odb flow/part/detail_route.tcl flow/common.tcl
	$(call stage,$(PART)/5_2_route,env $(PART_ENV) IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/part/detail_route.tcl)
	@grep -E "DRT-0199|Number of violations" $(PART)/5_2_route.log | tail -n 2

$(PART)/5_2_route.spef: $(PART)/5_2_route.odb flow/part/route_extract.tcl
	$(call stage,$(PART)/5_3_extract,env IN_DB=$< OUT_SPEF=$@ $(OPENROAD) flow/part/route_extract.tcl)

# The DEF, netlist and SPEF come with the database, and the floorplan check
# then holds the routed wires to the reserved tracks and traces every chain.
$(PART)/6_final.odb: $(PART)/5_2_route.odb $(PART)/5_2_route.spef flow/part/final.tcl flow/common.tcl \
  scripts/check_floorplan.tcl
	$(call stage,$(PART)/6_final,env $(PART_ENV) IN_DB=$< ROUTED_SPEF=$(PART)/5_2_route.spef OUT_DB=$@ \
	  $(OPENROAD) flow/part/final.tcl)
	@grep -E "^(Design area|cells|worst|tns)" $(PART)/6_final.log
	env CHECK_DB=$@ $(OPENROAD) -log $(PART)/check_route.log scripts/check_floorplan.tcl > /dev/null || \
	  { grep "^FAIL" $(PART)/check_route.log; exit 1; }

check-route-part: $(PART)/6_final.odb

# The technology file names its LEFs relative to the DEF's folder, so it is
# generated there.
PLATFORM := $(FLOW_HOME)/platforms/asap7
PART_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_32x46.lef \
  $(PLATFORM)/lef/fakeram7_64x28.lef
PART_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(PART)/6_final.gds: $(PART)/6_final.odb scripts/check_gds_vias.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(PART)/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $(PART)
	$(call stage,$(PART)/6_gds,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=osd_part \
	  -rd in_def=$(PART)/6_final.def -rd in_files="$(PART_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(PART)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	klayout -zz -r scripts/check_gds_vias.py -rd gds=$@

# VIEWS
# Each corner's timing view is written in a session of its own.
PART_VIEW_DIR := $(PART)/views

$(PART_VIEW_DIR)/osd_part_%.lib: $(PART)/6_final.odb flow/part/timing_view.tcl $(PART_SDC)
	@mkdir -p $(PART_VIEW_DIR)
	$(call stage,$(PART)/7_view_$*,env IN_DB=$< SPEF=$(PART)/6_final.spef SDC=$(PART_SDC) \
	  VIEW_CORNER=$* OUT_LIB=$@ $(OPENROAD) flow/part/timing_view.tcl)

$(PART_VIEW_DIR)/osd_part.lef: $(PART)/6_final.odb flow/part/abstract.tcl
	@mkdir -p $(PART_VIEW_DIR)
	$(call stage,$(PART)/7_abstract,env IN_DB=$< OUT_LEF=$@ OUT_PINS=$(PART_VIEW_DIR)/osd_part_pins.txt \
	  $(OPENROAD) flow/part/abstract.tcl)

$(PART_VIEW_DIR)/READY: $(PART_VIEW_DIR)/osd_part.lef $(PART_VIEW_DIR)/osd_part_ss.lib \
  $(PART_VIEW_DIR)/osd_part_tt.lib $(PART_VIEW_DIR)/osd_part_ff.lib
	touch $@

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(PART)/3_place.odb
	env CHECK_DB=$(PART)/3_place.odb $(OPENROAD) -log $(PART)/check_floorplan.log \
	  scripts/check_floorplan.tcl

# Each case damages a copy of the placed partition in one way; the check must
# fail on every one of them.
test-check-floorplan: $(PART)/3_place.odb
	@for case in tests/cases/floorplan/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  env CHECK_DB=$(PART)/3_place.odb CHECK_DAMAGE=$$case $(OPENROAD) \
	    -log $(PART)/check_$$name.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	  if [ $$? -eq 0 ]; then echo "$$name: check passed a damaged floorplan"; exit 1; fi; \
	  grep -h "^FAIL" $(PART)/check_$$name.log | head -n 3; \
	done; echo "every damaged floorplan was rejected"

# TOP
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_1_floorplan.odb

$(TOP)/synth.v: flow/synth.tcl flow/common.tcl $(TOP_RTL)
	$(call stage,$(TOP)/1_synth,env DESIGN=osd_top OUT_DIR=$(TOP) PERIOD_PS=$(PERIOD_PS) \
	  KEEP="" BLACKBOX="osd_part" RTL="$(TOP_RTL)" $(YOSYS) -c flow/synth.tcl)
	@cat $(TOP)/synth_cells.rpt

# Timing of the synthesized top before placement, after repair_design, with the partition as a
# bare block. It times the top's own paths only and has no wires.
.PHONY: timing-unplaced-top

timing-unplaced-top: $(TOP)/timing_unplaced.rpt

$(TOP)/timing_unplaced.rpt: $(TOP)/synth.v scripts/unplaced_timing.tcl constraints/osd_top_func.sdc
	$(call stage,$(TOP)/1_timing_unplaced,env NETLIST=$< OUT_DIR=$(TOP) $(OPENROAD) scripts/unplaced_timing.tcl)
	@grep -v "^\[WARNING" $(TOP)/1_timing_unplaced.log > $@
	@grep -E "^(worst slack|tns)" $@

$(TOP)/osd_part.lef: $(PART)/2_3_pdn.odb flow/top/abstract.tcl
	$(call stage,$(TOP)/1_abstract,env IN_DB=$< OUT_LEF=$@ $(OPENROAD) flow/top/abstract.tcl)

# The partition's views come from its routed database. PART_VIEWS may point
# at other views of the same partition while it is not routed yet.
PART_VIEWS ?= $(PART)/views
TOP_SDC := constraints/osd_top_func.sdc
TOP_SHIFT_SDC := constraints/osd_top_shift.sdc
# The top's detailed route grew past the machine's 47 GB in its ninth
# iteration (run T6), so it stops after five and the route repair ends it.
TOP_ROUTE_ITERATIONS ?= 5
TOP_ENV = OUT_DIR=$(TOP) THREADS=$(THREADS) PART_VIEWS=$(PART_VIEWS) SDC=$(TOP_SDC)

.PHONY: scan-top pdn-top place-top stitch-top cts-top global-route-top repair-top route-top route-fix-top clock-eco-top timing-eco-top \
        skew-round-top last-round-top vt-eco-top scan-enable-eco-top final-top gds-top \
        latency-top latency-top-cts signoff-top

scan-top: $(TOP)/2_2_scan.odb
pdn-top: $(TOP)/2_3_pdn.odb
place-top: $(TOP)/3_place.odb
stitch-top: $(TOP)/3_3_stitch.odb
cts-top: $(TOP)/4_cts.odb
global-route-top: $(TOP)/5_1_grt.odb
repair-top: $(TOP)/5_1_repair.odb
route-top: $(TOP)/5_2_route.odb
route-fix-top: $(TOP)/5_3_route_fix.odb
clock-eco-top: $(TOP)/5_4_clock_eco.odb
timing-eco-top: $(TOP)/5_5_timing_eco.odb
skew-round-top: $(TOP)/5_6_timing_eco.odb
last-round-top: $(TOP)/5_8_timing_eco.odb
vt-eco-top: $(TOP)/5_9_vt_eco.odb
scan-enable-eco-top: $(TOP)/5_10_scan_enable_eco.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

$(TOP)/2_1_floorplan.odb: $(TOP)/synth.v $(PART_VIEWS)/osd_part.lef flow/top/floorplan.tcl flow/common.tcl
	$(call stage,$(TOP)/2_1_floorplan,env $(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl)

$(TOP)/2_2_scan.odb: $(TOP)/2_1_floorplan.odb flow/scan_replace.tcl flow/common.tcl
	$(call stage,$(TOP)/2_2_scan,env IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/scan_replace.tcl)

$(TOP)/2_3_pdn.odb: $(TOP)/2_2_scan.odb flow/top/pdn.tcl flow/top/supply_straps.tcl flow/common.tcl
	$(call stage,$(TOP)/2_3_pdn,env IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/top/pdn.tcl)

$(TOP)/3_1_global_place.odb: $(TOP)/2_3_pdn.odb $(PART_VIEWS)/osd_part_ss.lib flow/top/global_place.tcl $(TOP_SDC)
	$(call stage,$(TOP)/3_1_global_place,env $(TOP_ENV) $(OPENROAD) flow/top/global_place.tcl)

$(TOP)/3_place.odb: $(TOP)/3_1_global_place.odb flow/top/place.tcl flow/common.tcl $(TOP_SHIFT_SDC)
	$(call stage,$(TOP)/3_2_place,env $(TOP_ENV) $(OPENROAD) flow/top/place.tcl)
	@grep -E "^(Design area|cells|spine|worst|tns)" $(TOP)/3_2_place.log

# The top's own chains take scan ports 128 to 175.
$(TOP)/3_3_stitch.odb: $(TOP)/3_place.odb flow/scan_stitch.tcl
	$(call stage,$(TOP)/3_3_stitch,env IN_DB=$< OUT_DB=$@ SCAN_CHAINS=48 SCAN_FIRST_PORT=128 \
	  SCAN_REPORT=$(TOP)/scan_chains.rpt $(OPENROAD) flow/scan_stitch.tcl)

$(TOP)/4_cts.odb: $(TOP)/3_3_stitch.odb $(PART_VIEWS)/osd_part_ff.lib flow/top/cts.tcl flow/common.tcl $(TOP_SDC)
	$(call stage,$(TOP)/4_cts,env $(TOP_ENV) IN_DB=$< $(OPENROAD) flow/top/cts.tcl)
	@grep -E "^(Design area|clock|worst|tns|out_|in_)" $(TOP)/4_cts.log

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb flow/top/global_route.tcl flow/common.tcl $(TOP_SDC)
	$(call stage,$(TOP)/5_1_grt,env $(TOP_ENV) IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/top/global_route.tcl)
	@grep -E "^(Design area|cells|worst|tns|Total )" $(TOP)/5_1_grt.log

$(TOP)/5_1_repair.odb: $(TOP)/5_1_grt.odb flow/top/grt_repair.tcl $(TOP_SDC)
	$(call stage,$(TOP)/5_1_repair,env $(TOP_ENV) IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/top/grt_repair.tcl)
	@grep -E "^(Design area|cells|worst|tns)" $(TOP)/5_1_repair.log

$(TOP)/5_2_route.odb: $(TOP)/5_1_repair.odb flow/top/detail_route.tcl
	$(call stage,$(TOP)/5_2_route,env $(TOP_ENV) IN_DB=$< OUT_DB=$@ ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	  $(OPENROAD) flow/top/detail_route.tcl)
	@grep -E "DRT-0199|Number of violations" $(TOP)/5_2_route.log | tail -n 2

# Rounds of route repair on the routed database remove the markers that the
# detailed route's last iterations left.
TOP_ROUTE_FIX_ROUNDS ?= 3
$(TOP)/5_3_route_fix.odb: $(TOP)/5_2_route.odb flow/top/route_fix.tcl flow/top/net_names.tcl
	$(call stage,$(TOP)/5_3_route_fix,env $(TOP_ENV) IN_DB=$< IN_DRC=$(TOP)/5_2_route_drc.rpt OUT_DB=$@ \
	  ROUNDS=$(TOP_ROUTE_FIX_ROUNDS) $(OPENROAD) flow/top/route_fix.tcl)
	@grep -E "^route repair" $(TOP)/5_3_route_fix.log

# Two scripted ECO rounds on the routed database. The first sets the root
# delay and the partition pins' delay stages again on extracted parasitics, the
# second repairs setup and hold on them. Each routes only what it changed.
$(TOP)/5_3_route_fix.spef: $(TOP)/5_3_route_fix.odb flow/part/route_extract.tcl
	$(call stage,$(TOP)/5_3_extract,env IN_DB=$< OUT_SPEF=$@ $(OPENROAD) flow/part/route_extract.tcl)

$(TOP)/5_4_clock_eco.odb: $(TOP)/5_3_route_fix.odb $(TOP)/5_3_route_fix.spef flow/top/clock_eco.tcl flow/top/net_names.tcl flow/eco/state.tcl
	$(call stage,$(TOP)/5_4_clock_eco,env $(TOP_ENV) IN_DB=$< SPEF=$(TOP)/5_3_route_fix.spef OUT_DB=$@ \
	  $(OPENROAD) flow/top/clock_eco.tcl)
	@grep -E "^clock eco|DRT-0199" $(TOP)/5_4_clock_eco.log | tail -n 14

$(TOP)/5_4_clock_eco.spef: $(TOP)/5_4_clock_eco.odb flow/part/route_extract.tcl
	$(call stage,$(TOP)/5_4_extract,env IN_DB=$< OUT_SPEF=$@ $(OPENROAD) flow/part/route_extract.tcl)

TOP_SETUP_PASSES ?= 10
$(TOP)/5_5_timing_eco_placed.odb: $(TOP)/5_4_clock_eco.odb $(TOP)/5_4_clock_eco.spef flow/top/timing_eco.tcl \
  flow/eco/state.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)
	$(call stage,$(TOP)/5_5_timing_eco,env $(TOP_ENV) IN_DB=$< SPEF=$(TOP)/5_4_clock_eco.spef OUT_DB=$@ \
	  SHIFT_SDC=$(TOP_SHIFT_SDC) SETUP_PASSES=$(TOP_SETUP_PASSES) $(OPENROAD) flow/top/timing_eco.tcl)
	@grep -E "^(worst|tns)|^timing eco: new nets" $(TOP)/5_5_timing_eco.log | tail -n 14

$(TOP)/5_5_timing_eco.odb: $(TOP)/5_5_timing_eco_placed.odb flow/top/timing_route.tcl
	$(call route_stage,$(TOP)/5_5_timing_route,env THREADS=$(THREADS) IN_DB=$< OUT_DB=$@ \
	  OUT_DRC=$(TOP)/5_5_timing_route_drc.rpt $(OPENROAD) flow/top/timing_route.tcl)
	@grep -E "DRT-0199|released" $(TOP)/5_5_timing_route.log | tail -n 4

# A second round on the extracted routes of the first. Its new nets were
# estimated before they were routed, and setup came out 50 ps worse routed
# (run T9). This round also buffers partition clock pins with slow edges and
# delays the clock of failing endpoints whose registers have room.
$(TOP)/5_5_timing_eco.spef: $(TOP)/5_5_timing_eco.odb flow/part/route_extract.tcl
	$(call stage,$(TOP)/5_5_extract,env IN_DB=$< OUT_SPEF=$@ $(OPENROAD) flow/part/route_extract.tcl)

$(TOP)/5_6_timing_eco_placed.odb: $(TOP)/5_5_timing_eco.odb $(TOP)/5_5_timing_eco.spef flow/top/timing_eco.tcl \
  flow/top/useful_skew.tcl flow/eco/state.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)
	$(call stage,$(TOP)/5_6_timing_eco,env $(TOP_ENV) IN_DB=$< SPEF=$(TOP)/5_5_timing_eco.spef OUT_DB=$@ \
	  SHIFT_SDC=$(TOP_SHIFT_SDC) SETUP_PASSES=$(TOP_SETUP_PASSES) SECOND_ROUND=1 $(OPENROAD) flow/top/timing_eco.tcl)
	@grep -E "^(worst|tns)|^useful skew: [0-9p]|^timing eco: new nets" $(TOP)/5_6_timing_eco.log | tail -n 24

$(TOP)/5_6_timing_eco.odb: $(TOP)/5_6_timing_eco_placed.odb flow/top/timing_route.tcl
	$(call route_stage,$(TOP)/5_6_timing_route,env THREADS=$(THREADS) IN_DB=$< OUT_DB=$@ \
	  OUT_DRC=$(TOP)/5_6_timing_route_drc.rpt $(OPENROAD) flow/top/timing_route.tcl)
	@grep -E "DRT-0199|released" $(TOP)/5_6_timing_route.log | tail -n 4

# A last round on the extracted routes of the second, since the second
# round's new nets were estimated and came out 7 ps worse routed, with three
# endpoints still failing (run T13). It gives SLVT to the paths within 20 ps
# of failing. Before its hold repairs the partition views take an early
# derate of 0.95 / 1.05, since flat timing of run T13 read hold out of the
# partitions 14 to 15 ps worse than the views did (timing_eco.tcl, PARTITION
# OUTPUTS).
$(TOP)/5_6_timing_eco.spef: $(TOP)/5_6_timing_eco.odb flow/part/route_extract.tcl
	$(call stage,$(TOP)/5_6_extract,env IN_DB=$< OUT_SPEF=$@ $(OPENROAD) flow/part/route_extract.tcl)

$(TOP)/5_8_timing_eco_placed.odb: $(TOP)/5_6_timing_eco.odb $(TOP)/5_6_timing_eco.spef flow/top/timing_eco.tcl \
  flow/top/useful_skew.tcl flow/eco/state.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)
	$(call stage,$(TOP)/5_8_timing_eco,env $(TOP_ENV) IN_DB=$< SPEF=$(TOP)/5_6_timing_eco.spef OUT_DB=$@ \
	  SHIFT_SDC=$(TOP_SHIFT_SDC) SETUP_PASSES=$(TOP_SETUP_PASSES) SECOND_ROUND=1 CONE_MARGIN=20 VIEW_EARLY_DERATE=1 \
	  $(OPENROAD) flow/top/timing_eco.tcl)
	@grep -E "^(worst|tns)|^useful skew: [0-9p]|^timing eco: new nets" $(TOP)/5_8_timing_eco.log | tail -n 24

$(TOP)/5_8_timing_eco.odb: $(TOP)/5_8_timing_eco_placed.odb flow/top/timing_route.tcl
	$(call route_stage,$(TOP)/5_8_timing_route,env THREADS=$(THREADS) IN_DB=$< OUT_DB=$@ \
	  OUT_DRC=$(TOP)/5_8_timing_route_drc.rpt $(OPENROAD) flow/top/timing_route.tcl)
	@grep -E "DRT-0199|released" $(TOP)/5_8_timing_route.log | tail -n 4

# Threshold swaps on the routed database, which move no cell and change no
# wire, so that the extracted parasitics stay exact.
$(TOP)/5_8_timing_eco.spef: $(TOP)/5_8_timing_eco.odb flow/part/route_extract.tcl
	$(call stage,$(TOP)/5_8_extract,env IN_DB=$< OUT_SPEF=$@ $(OPENROAD) flow/part/route_extract.tcl)

$(TOP)/5_9_vt_eco.odb: $(TOP)/5_8_timing_eco.odb $(TOP)/5_8_timing_eco.spef flow/top/vt_eco.tcl \
  $(TOP_SDC) $(TOP_SHIFT_SDC)
	$(call stage,$(TOP)/5_9_vt_eco,env $(TOP_ENV) IN_DB=$< SPEF=$(TOP)/5_8_timing_eco.spef \
	  SHIFT_SDC=$(TOP_SHIFT_SDC) OUT_DB=$@ $(OPENROAD) flow/top/vt_eco.tcl)
	@grep -E "^vt eco: [0-9w]|^worst" $(TOP)/5_9_vt_eco.log

# Clock gates that the clock tree stage moved join the scan_en leaf of their
# nearest register (run T18: five SE pins at 0.41 ns of slew).
$(TOP)/5_10_scan_enable_eco_placed.odb: $(TOP)/5_9_vt_eco.odb flow/top/scan_enable_eco.tcl flow/eco/state.tcl $(TOP_SDC)
	$(call stage,$(TOP)/5_10_scan_enable_eco,env $(TOP_ENV) IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/top/scan_enable_eco.tcl)
	@grep -E "^scan enable eco: [0-9]|^eco:" $(TOP)/5_10_scan_enable_eco.log

$(TOP)/5_10_scan_enable_eco.odb: $(TOP)/5_10_scan_enable_eco_placed.odb flow/top/timing_route.tcl
	$(call route_stage,$(TOP)/5_10_scan_enable_route,env THREADS=$(THREADS) IN_DB=$< OUT_DB=$@ \
	  OUT_DRC=$(TOP)/5_10_scan_enable_route_drc.rpt $(OPENROAD) flow/top/timing_route.tcl)
	@grep -E "DRT-0199|released" $(TOP)/5_10_scan_enable_route.log | tail -n 4

$(TOP)/6_final.odb: $(TOP)/5_10_scan_enable_eco.odb flow/top/final.tcl $(TOP_SDC)
	$(call stage,$(TOP)/6_final,env $(TOP_ENV) IN_DB=$< $(OPENROAD) flow/top/final.tcl)

# Cells, SRAMs and the partition are merged from their own GDS.
$(TOP)/6_final.gds: $(TOP)/6_final.odb flow/top/stream.py $(PART)/6_final.gds
	$(call stage,$(TOP)/6_gds,klayout -zz -r flow/top/stream.py -rd def_file=$(TOP)/6_final.def \
	  -rd gds_file=$@ -rd partition_gds=$(PART)/6_final.gds -rd partition_lef=$(PART_VIEWS)/osd_part.lef \
	  -rd platform=$(FLOW_HOME)/platforms/asap7)

# Output paths from the clock pin, latency included, beside the SDC's figures.
# On the final database with its extracted parasitics; latency-top-cts gives
# the same figures on the clock-tree database with placement parasitics.
latency-top: $(TOP)/6_final_ports.rpt
latency-top-cts: $(TOP)/4_cts_ports.rpt

$(TOP)/6_final_ports.rpt: $(TOP)/6_final.odb scripts/port_latency.tcl
	env $(TOP_ENV) IN_DB=$< SPEF=$(TOP)/6_final.spef REPORT=$@ $(OPENROAD) -log $(TOP)/6_final_ports.log \
	  scripts/port_latency.tcl

$(TOP)/4_cts_ports.rpt: $(TOP)/4_cts.odb scripts/port_latency.tcl
	env $(TOP_ENV) IN_DB=$< REPORT=$@ $(OPENROAD) -log $(TOP)/4_cts_ports.log scripts/port_latency.tcl

signoff-top: $(TOP)/6_final.gds
	signoff run signoff/osd_top.toml -j $(THREADS)

# REVIEW CASES
# Top bench runs of the design reviews' cases. They are kept out of the
# sign-off runs, because a failing run there also stops the mutant check. The
# review runs expect the injected errors to be corrected.
REVIEW := build/review
REVIEW_RUNS := review_oversized review_touching review_lattice review_chain

.PHONY: review-cases

$(REVIEW)/review/osd_top_tb: $(TOP_RTL) tb/osd_top_tb.sv $(wildcard tb/models/*.v)
	@mkdir -p $(REVIEW)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --top-module osd_top_tb \
	  --Mdir $(REVIEW)/review -o osd_top_tb $(wildcard tb/models/*.v) $(TOP_RTL) tb/osd_top_tb.sv \
	  > $(REVIEW)/review_build.log 2>&1 || { tail -n 20 $(REVIEW)/review_build.log; exit 1; }

review-cases: $(REVIEW)/review/osd_top_tb
	@failed=0; for run in $(REVIEW_RUNS); do \
	  $< +test=$$run +period_ns=1.111 > $(REVIEW)/review_$$run.log 2>&1; \
	  grep -h "^REVIEW\|^BENCH FAIL\|^syndrome packet\|^input stopped" $(REVIEW)/review_$$run.log | cut -c 1-240; \
	  if $(call BENCH_VERDICT,$(REVIEW)/review_$$run.log); then \
	    echo "$$run: PASS"; else echo "$$run: FAIL"; failed=1; fi; \
	done; exit $$failed

# REVISED RULE CASES
# The top bench reads its cases from tests/cases/top, so each case of tests/cases/top_revised runs
# from a folder whose tests/cases/top is that folder. Every case expects the model's results.
REVISED := build/revised
REVISED_RUNS := back_to_back bulk_lattice chain_ends cut_short four_errors full_patch label_wrap limits \
  line_rows probe_merge random_systems square_probe known_word touching workload

.PHONY: revised-cases

revised-cases: $(REVIEW)/review/osd_top_tb
	@mkdir -p $(REVISED)/tests/cases
	@ln -sfn $(CURDIR)/tests/cases/top_revised $(REVISED)/tests/cases/top
	@failed=0; for run in $(REVISED_RUNS) review_oversized review_touching; do \
	  case $$run in review_*|workload) test=$$run;; *) test=random;; esac; \
	  (cd $(REVISED) && $(CURDIR)/$< +test=$$test +case=$$run +period_ns=1.111 > $$run.log 2>&1); \
	  if $(call BENCH_VERDICT,$(REVISED)/$$run.log); then \
	    echo "$$run: PASS $$(grep -h '^FIGURE' $(REVISED)/$$run.log)"; else echo "$$run: FAIL"; \
	    grep -h "^BENCH FAIL" $(REVISED)/$$run.log | cut -c 1-240; failed=1; fi; \
	done; exit $$failed

# OWN CHECKS
# Simulations and layout figures that the sign-off command does not run or
# judge. Each prints one PASS or FAIL line with its figure, and a check that
# cannot run fails.
CHECKS := build/checks
SIM_CELLS := $(CHECKS)/cells/asap7_cells_L.v $(CHECKS)/cells/asap7_cells_SL.v
SRAM_MODELS := $(sort $(wildcard tb/models/fakeram*.v))
GATE_MODEL := tb/models/ICGx1_ASAP7_75t_L.v
ICARUS := tclsh scripts/sim/run_icarus.tcl
VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD

.PHONY: own-checks reset-sim test-reset-sim scan-sim-part scan-sim-top test-scan-sim \
        shift-deposit test-shift-deposit shift-tables-gate test-shift-tables-gate merge-proof test-merge-proof \
        dispatch-latency test-dispatch-latency solve-time test-solve-time \
        utilization test-utilization ir-sum test-ir-sum vt-mix test-vt-mix clock-insertion test-clock-insertion \
        reserved-tracks-top reserved-tracks-top-eco test-reserved-tracks-top

OWN_CHECKS := reset-sim scan-sim-part scan-sim-top shift-deposit shift-tables-gate merge-proof dispatch-latency solve-time \
  utilization ir-sum vt-mix clock-insertion check-pin-order-part reserved-tracks-top

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks: $(OWN_CHECKS)"

# Kit models renamed for the LVT and SLVT cells
$(SIM_CELLS) &: scripts/sim/cell_models.tcl
	tclsh scripts/sim/cell_models.tcl $(CHECKS)/cells

# FOUR-STATE RESET
# Icarus from an all-X start: the partition and the top, each on RTL and on
# its synthesized netlist (the top's with the partition's netlist).
RESET_BENCH = env SIM_LABEL="reset-sim $(1) $(2)" SIM_LOG=$(CHECKS)/reset/$(1)_$(2).log \
  SIM_TOP=$(1)_reset_tb SIM_FILES="$(3) tb/checks/$(1)_reset_tb.sv" SIM_PLUSARGS="+source=$(2)" $(ICARUS)
PART_RESET_RTL = $(GATE_MODEL) $(SRAM_MODELS) $(PART_RTL)
TOP_RESET_RTL = $(GATE_MODEL) $(SRAM_MODELS) $(PART_RTL) $(CHECKS)/reset/osd_top_rtl.v

$(CHECKS)/reset/osd_top_rtl.v: scripts/sim/elaborate.tcl $(TOP_RTL) $(SRAM_MODELS) $(GATE_MODEL)
	@mkdir -p $(dir $@)
	env TOP=osd_top OUT=$@ RTL="$(GATE_MODEL) $(SRAM_MODELS) $(TOP_RTL)" \
	  BLACKBOX="osd_part ICGx1_ASAP7_75t_L $(basename $(notdir $(SRAM_MODELS)))" \
	  $(YOSYS) -c scripts/sim/elaborate.tcl

reset-sim: $(SIM_CELLS) $(CHECKS)/reset/osd_top_rtl.v
	@failed=0; \
	$(call RESET_BENCH,osd_part,rtl,$(PART_RESET_RTL)) || failed=$$((failed + 1)); \
	$(call RESET_BENCH,osd_part,synth,$(SIM_CELLS) $(SRAM_MODELS) $(PART)/synth.v) || failed=$$((failed + 1)); \
	$(call RESET_BENCH,osd_top,rtl,$(TOP_RESET_RTL)) || failed=$$((failed + 1)); \
	$(call RESET_BENCH,osd_top,synth,$(SIM_CELLS) $(SRAM_MODELS) $(PART)/synth.v $(TOP)/synth.v) || failed=$$((failed + 1)); \
	if [ $$failed -gt 0 ]; then echo "FAIL reset-sim: $$failed of 4 runs failed"; exit 1; fi; \
	echo "PASS reset-sim: 4 of 4 runs, every control output known after reset"

# Each case takes one register's reset out of a copy of the RTL, and the run
# must fail with the output behind it unknown.
test-reset-sim: $(SIM_CELLS)
	@mkdir -p $(CHECKS)/damaged
	sed '/ret_last <= 1.b0;/d' rtl/part/osd_solution.sv > $(CHECKS)/damaged/osd_solution.sv
	! cmp -s rtl/part/osd_solution.sv $(CHECKS)/damaged/osd_solution.sv
	@$(call RESET_BENCH,osd_part,damaged,$(subst rtl/part/osd_solution.sv,$(CHECKS)/damaged/osd_solution.sv,$(PART_RESET_RTL))) \
	  && { echo "test-reset-sim: a partition without the reset of ret_last passed"; exit 1; }; \
	grep -q "ret_last [1-9]" $(CHECKS)/reset/osd_part_damaged.log
	sed 's/wake_count <= 3.d0;/;/' rtl/top/osd_ingress.sv > $(CHECKS)/damaged/osd_ingress.sv
	! cmp -s rtl/top/osd_ingress.sv $(CHECKS)/damaged/osd_ingress.sv
	env TOP=osd_top OUT=$(CHECKS)/damaged/osd_top_rtl.v \
	  RTL="$(GATE_MODEL) $(SRAM_MODELS) $(subst rtl/top/osd_ingress.sv,$(CHECKS)/damaged/osd_ingress.sv,$(TOP_RTL))" \
	  BLACKBOX="osd_part ICGx1_ASAP7_75t_L $(basename $(notdir $(SRAM_MODELS)))" \
	  $(YOSYS) -c scripts/sim/elaborate.tcl
	@$(call RESET_BENCH,osd_top,damaged,$(subst $(CHECKS)/reset/osd_top_rtl.v,$(CHECKS)/damaged/osd_top_rtl.v,$(TOP_RESET_RTL))) \
	  && { echo "test-reset-sim: a top without the reset of the ingress wake count passed"; exit 1; }; \
	grep -q "in_ready [1-9]" $(CHECKS)/reset/osd_top_damaged.log
	@echo "PASS test-reset-sim: both damaged copies failed with the output unknown"

# SCAN SHIFT
# Every chain is flushed with scan_en at 1 and compared with its report. The
# netlists and reports default to the routed ones.
SCAN_PART_NETLIST ?= $(PART)/6_final.v
SCAN_PART_CHAINS ?= $(PART)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(TOP)/6_final.v
SCAN_TOP_CHAINS ?= $(TOP)/scan_chains.rpt
SCAN_BENCH = env SCAN_LEVEL=$(1) SCAN_OUT=$(2) SCAN_NETLISTS="$(3)" SCAN_PART_CHAINS="$(4)" \
  SCAN_TOP_CHAINS="$(5)" tclsh scripts/sim/scan_chains.tcl && \
  env SIM_LABEL="scan-sim $(1)" SIM_LOG=$(2)/shift.log SIM_TOP=$(1)_scan_tb SIM_INCLUDE=$(2) \
  SIM_FILES="$(SIM_CELLS) $(SRAM_MODELS) $(3) tb/checks/$(1)_scan_tb.sv" \
  SIM_PLUSARGS="+chains=$(2)/chains.hex" $(ICARUS)

scan-sim-part: $(SIM_CELLS)
	@$(call SCAN_BENCH,osd_part,$(CHECKS)/scan_part,$(SCAN_PART_NETLIST),$(SCAN_PART_CHAINS))

scan-sim-top: $(SIM_CELLS)
	@$(call SCAN_BENCH,osd_top,$(CHECKS)/scan_top,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),$(SCAN_PART_CHAINS),$(SCAN_TOP_CHAINS))

# Each case damages a copy of the partition's netlist or chain report, and
# the shift must fail on every one of them.
test-scan-sim: scan-sim-part
	@for case in tests/cases/scan/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  mkdir -p $(CHECKS)/scan_$$name; \
	  tclsh $$case $(SCAN_PART_NETLIST) $(SCAN_PART_CHAINS) $(CHECKS)/scan_$$name/netlist.v \
	    $(CHECKS)/scan_$$name/chains.txt || exit 1; \
	  if $(call SCAN_BENCH,osd_part,$(CHECKS)/scan_$$name,$(CHECKS)/scan_$$name/netlist.v,$(CHECKS)/scan_$$name/chains.txt); \
	  then echo "test-scan-sim: $$name passed"; exit 1; fi; \
	done; echo "PASS test-scan-sim: every damaged netlist or report failed"

# TABLE WRITES AFTER A SHIFT
# Test shift_tables of the top bench on RTL, with the ingress word and the
# reset stages set, in each cycle in which scan_en falls, to what a shift can
# leave there: a write of all ones to detector 20 (bank 0, word 5). rst_n is 0
# from that cycle, so the row must be unchanged in the window that follows.
# The bench's in_ready check in reset is switched off, because the bench run
# of the same test holds it.
DEPOSIT := $(CHECKS)/deposit
DEPOSIT_RUN = $(DEPOSIT)/osd_top_tb +test=shift_tables +ready_strict=0 $(1) +period_ns=1.111

$(DEPOSIT)/osd_top_tb: $(TOP_RTL) tb/osd_top_tb.sv tb/checks/osd_shift_deposit.sv $(GATE_MODEL) $(SRAM_MODELS)
	@mkdir -p $(DEPOSIT)
	$(VERILATOR) --top-module osd_top_tb --Mdir $(DEPOSIT) -o osd_top_tb $(GATE_MODEL) $(SRAM_MODELS) \
	  $(TOP_RTL) tb/osd_top_tb.sv tb/checks/osd_shift_deposit.sv \
	  > $(DEPOSIT)/build.log 2>&1 || { tail -n 20 $(DEPOSIT)/build.log; exit 1; }

shift-deposit: $(DEPOSIT)/osd_top_tb
	@$(call DEPOSIT_RUN,) > $(DEPOSIT)/run.log 2>&1; \
	deposits=$$(grep -c "^deposit " $(DEPOSIT)/run.log); \
	grep -h "^BENCH FAIL" $(DEPOSIT)/run.log | cut -c 1-200; \
	if $(call BENCH_VERDICT,$(DEPOSIT)/run.log) && [ $$deposits -eq 4 ]; then \
	  echo "PASS shift-deposit: detector 20 unchanged after $$deposits shifts, each ending in a deposited write"; \
	else echo "FAIL shift-deposit: $$deposits deposited writes before the run ended, see $(DEPOSIT)/run.log"; exit 1; fi

# The same run with detector 20's row emptied through the input after the
# last shift must fail on the window that follows.
test-shift-deposit: $(DEPOSIT)/osd_top_tb
	@$(call DEPOSIT_RUN,+rewrite_row=20) > $(DEPOSIT)/rewrite.log 2>&1; \
	if $(call BENCH_VERDICT,$(DEPOSIT)/rewrite.log); then \
	  echo "test-shift-deposit: a run with detector 20 emptied passed"; exit 1; fi; \
	grep -h "^BENCH FAIL" $(DEPOSIT)/rewrite.log | cut -c 1-200; \
	grep -q "^BENCH FAIL.*window 1" $(DEPOSIT)/rewrite.log \
	  && echo "PASS test-shift-deposit: the run with detector 20 emptied failed on its window"

# The same on the netlists of the scan shift. The shift itself loads a table
# write into the ingress's registers and 1 into both reset stages, and every
# word of the eight table SRAMs must keep its preloaded value through the 16
# cycles of reset that follow. Forcing the shift lock open for a moment after
# each shift must put the loaded write on the SRAM ports, so the loads are
# known to have taken.
SHIFT_GATE := $(CHECKS)/shift_tables
SHIFT_GATE_BENCH = env SCAN_LABEL=shift-tables-gate SCAN_LEVEL=osd_top SCAN_OUT=$(2) \
  SCAN_NETLISTS="$(1) $(SCAN_PART_NETLIST)" SCAN_PART_CHAINS="$(SCAN_PART_CHAINS)" \
  SCAN_TOP_CHAINS="$(SCAN_TOP_CHAINS)" tclsh scripts/sim/scan_chains.tcl && \
  env SHIFT_NETLIST=$(1) SHIFT_CHAINS="$(SCAN_TOP_CHAINS)" SHIFT_OUT=$(2) tclsh scripts/sim/shift_tables.tcl && \
  env SIM_LABEL=shift-tables-gate SIM_LOG=$(2)/shift.log SIM_TOP=osd_top_shift_tables_tb SIM_INCLUDE=$(2) \
  SIM_FILES="$(SIM_CELLS) $(SRAM_MODELS) $(1) $(SCAN_PART_NETLIST) tb/checks/osd_top_shift_tables_tb.sv" \
  SIM_PLUSARGS="+chains=$(2)/chains.hex" $(ICARUS)

shift-tables-gate: $(SIM_CELLS)
	@$(call SHIFT_GATE_BENCH,$(SCAN_TOP_NETLIST),$(SHIFT_GATE))

# A copy of the top's netlist whose shift lock takes 0 at every edge must
# fail with table words changed.
test-shift-tables-gate: $(SIM_CELLS)
	@mkdir -p $(SHIFT_GATE)/damaged
	sed "/^ *DFF[A-Za-z0-9_]* \\\\u_ingress\.after_shift/,/;/ s/\.D([^)]*)/.D(1'b0)/" \
	  $(SCAN_TOP_NETLIST) > $(SHIFT_GATE)/damaged/netlist.v
	! cmp -s $(SCAN_TOP_NETLIST) $(SHIFT_GATE)/damaged/netlist.v
	@if $(call SHIFT_GATE_BENCH,$(SHIFT_GATE)/damaged/netlist.v,$(SHIFT_GATE)/damaged); then \
	  echo "FAIL test-shift-tables-gate: the netlist without the shift lock passed"; exit 1; fi; \
	if grep -q "^FAIL shift-tables-gate: [1-9][0-9]* of [0-9]* table words changed" $(SHIFT_GATE)/damaged/shift.log; then \
	  echo "PASS test-shift-tables-gate: the netlist without the shift lock failed with table words changed"; \
	else echo "FAIL test-shift-tables-gate: the netlist without the shift lock failed, but with no table word changed"; exit 1; fi

# MERGED REGISTERS
# Synthesis merges the grower's result_tag[0] into check_result, and the
# sign-off rtl check leaves the merged register without a partner
# (signoff/pending, osd_top:rtl). This proof by induction on the grower's RTL
# shows that both pairs it merges hold equal values in every cycle.
MERGE := $(CHECKS)/merge
MERGE_RTL_FILES = $(GATE_MODEL) $(SRAM_MODELS) $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
MERGE_RUN = env MERGE_TOP=osd_grower MERGE_RTL="$(1)" $(YOSYS) -q -l $(2) -c scripts/merge_proof.tcl > /dev/null 2>&1

merge-proof: scripts/merge_proof.tcl
	@mkdir -p $(MERGE)
	@if $(call MERGE_RUN,$(MERGE_RTL_FILES),$(MERGE)/proof.log) && grep -q "Induction step proven: SUCCESS" $(MERGE)/proof.log; then \
	  echo "PASS merge-proof: result_tag[0] equals check_result and lookup_tag[0] equals check_stage in every cycle"; \
	else grep -h "ERROR" $(MERGE)/proof.log | head -n 3; echo "FAIL merge-proof: see $(MERGE)/proof.log"; exit 1; fi

# A copy of the grower whose check_result loads check_issue, one stage early,
# must fail the proof.
test-merge-proof: scripts/merge_proof.tcl
	@mkdir -p $(MERGE)/damaged
	sed 's/check_result <= check_stage;/check_result <= check_issue;/' rtl/top/osd_grower.sv > $(MERGE)/damaged/osd_grower.sv
	! cmp -s rtl/top/osd_grower.sv $(MERGE)/damaged/osd_grower.sv
	@if $(call MERGE_RUN,$(filter-out rtl/top/osd_grower.sv,$(MERGE_RTL_FILES)) $(MERGE)/damaged/osd_grower.sv,$(MERGE)/damaged/proof.log); then \
	  echo "FAIL test-merge-proof: the damaged grower passed"; exit 1; fi; \
	if grep -q "proof did fail" $(MERGE)/damaged/proof.log; then \
	  echo "PASS test-merge-proof: the grower whose check_result loads check_issue failed the proof"; \
	else grep -h "ERROR" $(MERGE)/damaged/proof.log | head -n 2; \
	  echo "FAIL test-merge-proof: the damaged grower stopped before its proof"; exit 1; fi

# DISPATCH TO ACKNOWLEDGE
DISPATCH_LIMIT := 9                # the specification's, in cycles

$(CHECKS)/latency/osd_dispatch_latency_tb: $(TOP_RTL) tb/checks/osd_dispatch_latency_tb.sv $(GATE_MODEL) $(SRAM_MODELS)
	@mkdir -p $(CHECKS)/latency
	$(VERILATOR) --top-module osd_dispatch_latency_tb --Mdir $(CHECKS)/latency -o osd_dispatch_latency_tb \
	  $(GATE_MODEL) $(SRAM_MODELS) $(TOP_RTL) tb/checks/osd_dispatch_latency_tb.sv \
	  > $(CHECKS)/latency/build.log 2>&1 || { tail -n 20 $(CHECKS)/latency/build.log; exit 1; }

dispatch-latency: $(CHECKS)/latency/osd_dispatch_latency_tb
	@$< +limit=$(DISPATCH_LIMIT) > $(CHECKS)/latency/run.log 2>&1; \
	grep "^u_part" $(CHECKS)/latency/run.log; \
	grep "^\(PASS\|FAIL\) " $(CHECKS)/latency/run.log || echo "FAIL dispatch-latency: no verdict, see $(CHECKS)/latency/run.log"; \
	grep -q "^PASS " $(CHECKS)/latency/run.log && ! grep -q "^FAIL " $(CHECKS)/latency/run.log

# The limit is set one cycle below the measured figure, which must fail.
test-dispatch-latency: dispatch-latency
	@tight=$$(( $$(sed -n 's/^FIGURE dispatch_ack_cycles //p' $(CHECKS)/latency/run.log) - 1 )); \
	$(MAKE) --no-print-directory dispatch-latency DISPATCH_LIMIT=$$tight \
	  && { echo "test-dispatch-latency: a limit of $$tight cycles passed"; exit 1; }; \
	echo "PASS test-dispatch-latency: a limit of $$tight cycles failed"

# PARTITION SOLVE TIME
SOLVE_LIMIT := 128                 # the specification's 4 x ROWS at ROWS = 32
PERIOD_LIMIT := 80                 # the plan's 48 + ROWS, below the specification's 4 x ROWS

$(CHECKS)/solve/osd_part_tb: $(PART_RTL) tb/osd_part_tb.sv $(GATE_MODEL) $(SRAM_MODELS)
	@mkdir -p $(CHECKS)/solve
	$(VERILATOR) --top-module osd_part_tb --Mdir $(CHECKS)/solve -o osd_part_tb \
	  $(GATE_MODEL) $(SRAM_MODELS) $(PART_RTL) tb/osd_part_tb.sv \
	  > $(CHECKS)/solve/build.log 2>&1 || { tail -n 20 $(CHECKS)/solve/build.log; exit 1; }

solve-time: $(CHECKS)/solve/osd_part_tb
	@env BENCH=$< LOG_DIR=$(CHECKS)/solve SOLVE_LIMIT=$(SOLVE_LIMIT) PERIOD_LIMIT=$(PERIOD_LIMIT) \
	  tclsh scripts/sim/solve_time.tcl

# Each limit is set just below its measured figure, which must fail.
test-solve-time: solve-time
	@solve=$$(sed -n 's/^FIGURE solve_cycles //p' $(CHECKS)/solve/back_to_back.log); \
	period=$$(sed -n 's/^FIGURE back_to_back_cycles \([0-9]*\).*/\1/p' $(CHECKS)/solve/back_to_back.log); \
	$(MAKE) --no-print-directory solve-time SOLVE_LIMIT=$$((solve - 1)) \
	  && { echo "test-solve-time: a solve limit of $$((solve - 1)) passed"; exit 1; }; \
	$(MAKE) --no-print-directory solve-time PERIOD_LIMIT=$$((period - 1)) \
	  && { echo "test-solve-time: a period limit of $$((period - 1)) passed"; exit 1; }; \
	echo "PASS test-solve-time: limits of $$((solve - 1)) and $$((period - 1)) cycles failed"

# LAYOUT TARGETS
# Figures of the built layouts that the sign-off command does not judge. The
# databases, parasitics and reports default to each level's latest build and
# sign-off run, and can be pointed at another run's.
OWN := build/own
PART_PLACED_DB ?= $(PART)/3_place.odb
PART_DB ?= $(PART)/6_final.odb
PART_SPEF ?= $(PART)/6_final.spef
TOP_DB ?= $(TOP)/6_final.odb
TOP_SPEF ?= $(TOP)/6_final.spef
PART_REPORT ?= build/signoff/osd_part/report.json
TOP_REPORT ?= build/signoff/osd_top/report.json
UTILIZATION_RANGE := 45 51         # percent, the floorplan check's range around the plan's 48
CHANNEL_LIMIT := 10                # um, the specification's
IR_LIMIT := 3                      # percent a rail, both levels' drops added
VT_LIMIT := 28                     # percent of the logic cells
INSERTION_LIMIT := 0.45            # ns at SS, to the top's registers

# Runs one check into its log and prints its verdict. A run that ends
# without a verdict fails, and a damaged input must end in the check's own
# FAIL line rather than in a crash.
OWN_RUN = { $(2) > $(OWN)/$(1).log 2>&1; status=$$?; \
  grep -h "^\(PASS\|FAIL\|INFO\) " $(OWN)/$(1).log || { echo "FAIL $(1): no verdict, see $(OWN)/$(1).log"; status=1; }; \
  [ $$status -eq 0 ]; }
OWN_REJECT = if $(call OWN_RUN,$(1),$(2)); then echo "$(1): a damaged input passed"; exit 1; fi; \
  grep -q "^FAIL " $(OWN)/$(1).log || { echo "$(1): no FAIL line of the check, see $(OWN)/$(1).log"; exit 1; }

# UTILIZATION AND CHANNELS
# The partition's utilization binds its placed database, and the routed one
# is reported. Channels are measured around every partition of the routed top.
utilization:
	@mkdir -p $(OWN)/utilization
	@failed=0; \
	$(call OWN_RUN,utilization/part_placed,env CHECK_DB=$(PART_PLACED_DB) UTILIZATION_RANGE="$(UTILIZATION_RANGE)" \
	  $(OPENROAD) scripts/partition_utilization.tcl) || failed=1; \
	$(call OWN_RUN,utilization/part_routed,env CHECK_DB=$(PART_DB) $(OPENROAD) scripts/partition_utilization.tcl) || failed=1; \
	$(call OWN_RUN,utilization/channels,env CHECK_DB=$(TOP_DB) CHANNEL_LIMIT=$(CHANNEL_LIMIT) \
	  $(OPENROAD) scripts/channels.tcl) || failed=1; \
	exit $$failed

# Each case damages the placed partition or the routed top in one way.
test-utilization:
	@mkdir -p $(OWN)/utilization
	@for case in tests/cases/utilization/*.tcl; do \
	  $(call OWN_REJECT,utilization/test_$$(basename $$case .tcl),env CHECK_DB=$(PART_PLACED_DB) CHECK_DAMAGE=$$case \
	    UTILIZATION_RANGE="$(UTILIZATION_RANGE)" $(OPENROAD) scripts/partition_utilization.tcl); \
	done; \
	for case in tests/cases/channels/*.tcl; do \
	  $(call OWN_REJECT,utilization/test_$$(basename $$case .tcl),env CHECK_DB=$(TOP_DB) CHECK_DAMAGE=$$case \
	    CHANNEL_LIMIT=$(CHANNEL_LIMIT) $(OPENROAD) scripts/channels.tcl); \
	done; \
	echo "PASS test-utilization: every damaged partition and top failed"

# IR DROP OF BOTH LEVELS
ir-sum:
	@mkdir -p $(OWN)/ir
	@python3 scripts/ir_sum.py $(IR_LIMIT) $(PART_REPORT) $(TOP_REPORT) > $(OWN)/ir/sum.log 2>&1; \
	status=$$?; grep -v "^FIGURE" $(OWN)/ir/sum.log; exit $$status

# The reports pass a limit of 100% and fail one just below their sum. A
# missing report fails, and so does each damaged copy of the top's.
test-ir-sum:
	@mkdir -p $(OWN)/ir
	@$(call OWN_RUN,ir/test_loose,python3 scripts/ir_sum.py 100 $(PART_REPORT) $(TOP_REPORT)) || exit 1; \
	tight=$$(sed -n 's/^FIGURE ir_sum_pct //p' $(OWN)/ir/test_loose.log | awk '{ printf "%.3f", $$1 - 0.01 }'); \
	$(call OWN_REJECT,ir/test_tight,python3 scripts/ir_sum.py $$tight $(PART_REPORT) $(TOP_REPORT)); \
	rm -f $(OWN)/ir/none.json; \
	$(call OWN_REJECT,ir/test_missing,python3 scripts/ir_sum.py 100 $(PART_REPORT) $(OWN)/ir/none.json); \
	for case in tests/cases/ir/*.py; do \
	  name=$$(basename $$case .py); \
	  python3 $$case $(TOP_REPORT) $(OWN)/ir/$$name.json || exit 1; \
	  $(call OWN_REJECT,ir/test_$$name,python3 scripts/ir_sum.py 100 $(PART_REPORT) $(OWN)/ir/$$name.json); \
	done; \
	echo "PASS test-ir-sum: a limit of $$tight% and every missing or damaged report failed"

# RESERVED TRACKS, TOP
# The partition's floorplan check holds its own M6 to the reserved tracks.
# This one holds a routed top: its wires, vias, straps, pins and SRAMs, and
# the partitions' places on the track pitch. The ECO top's run is a step of
# make signoff after the ECO top is built.
reserved-tracks-top:
	@mkdir -p $(OWN)/reserved_tracks
	@$(call NEED_DB,$(TOP_DB),$@,final-top)
	@$(call OWN_RUN,reserved_tracks/osd_top,env CHECK_DB=$(TOP_DB) $(OPENROAD) scripts/top_reserved_tracks.tcl)

reserved-tracks-top-eco:
	@mkdir -p $(OWN)/reserved_tracks
	@$(call NEED_DB,$(ECO_TOP)/6_final.odb,$@,eco-top)
	@$(call OWN_RUN,reserved_tracks/osd_top_eco,env CHECK_DB=$(ECO_TOP)/6_final.odb $(OPENROAD) scripts/top_reserved_tracks.tcl)

test-reserved-tracks-top:
	@mkdir -p $(OWN)/reserved_tracks
	@for case in tests/cases/reserved_tracks_top/*.tcl; do \
	  $(call OWN_REJECT,reserved_tracks/test_$$(basename $$case .tcl),env CHECK_DB=$(TOP_DB) CHECK_DAMAGE=$$case \
	    $(OPENROAD) scripts/top_reserved_tracks.tcl); \
	done; \
	echo "PASS test-reserved-tracks-top: every damaged top failed"

# VT MIX
vt-mix:
	@mkdir -p $(OWN)/vt_mix
	@failed=0; \
	$(call OWN_RUN,vt_mix/osd_part,env CHECK_DB=$(PART_DB) VT_LIMIT=$(VT_LIMIT) $(OPENROAD) scripts/vt_mix.tcl) || failed=1; \
	$(call OWN_RUN,vt_mix/osd_top,env CHECK_DB=$(TOP_DB) VT_LIMIT=$(VT_LIMIT) $(OPENROAD) scripts/vt_mix.tcl) || failed=1; \
	exit $$failed

test-vt-mix:
	@mkdir -p $(OWN)/vt_mix
	@for case in tests/cases/vt_mix/*.tcl; do \
	  $(call OWN_REJECT,vt_mix/test_$$(basename $$case .tcl),env CHECK_DB=$(PART_DB) CHECK_DAMAGE=$$case \
	    VT_LIMIT=$(VT_LIMIT) $(OPENROAD) scripts/vt_mix.tcl); \
	done; \
	echo "PASS test-vt-mix: every damaged partition failed"

# CLOCK INSERTION
# One SS session a level, on the routed database with its parasitics. The
# partition's figures are reported, and the top's are held to the limit.
CLOCK_RUN = env CLOCK_DB=$(1) CLOCK_SPEF=$(2) CLOCK_SDC=$(3) CLOCK_LIBS="$(4)" CLOCK_LIMIT=$(5) \
  $(OPENROAD) scripts/clock_insertion.tcl

clock-insertion:
	@mkdir -p $(OWN)/clock
	@failed=0; \
	$(call OWN_RUN,clock/osd_part,$(call CLOCK_RUN,$(PART_DB),$(PART_SPEF),$(PART_SDC),,)) || failed=1; \
	$(call OWN_RUN,clock/osd_top,$(call CLOCK_RUN,$(TOP_DB),$(TOP_SPEF),$(TOP_SDC),$(PART_VIEWS)/osd_part_ss.lib,$(INSERTION_LIMIT))) \
	  || failed=1; \
	exit $$failed

# The partition must fail a limit just below its own insertion, and fail
# without its parasitics.
test-clock-insertion:
	@mkdir -p $(OWN)/clock
	@$(call OWN_RUN,clock/test_part,$(call CLOCK_RUN,$(PART_DB),$(PART_SPEF),$(PART_SDC),,)) || exit 1; \
	tight=$$(sed -n 's/^FIGURE insertion_max_ns //p' $(OWN)/clock/test_part.log | awk '{ printf "%.3f", $$1 - 0.001 }'); \
	$(call OWN_REJECT,clock/test_tight,$(call CLOCK_RUN,$(PART_DB),$(PART_SPEF),$(PART_SDC),,$$tight)); \
	rm -f $(OWN)/clock/none.spef; \
	$(call OWN_REJECT,clock/test_no_spef,$(call CLOCK_RUN,$(PART_DB),$(OWN)/clock/none.spef,$(PART_SDC),,)); \
	echo "PASS test-clock-insertion: a limit of $$tight ns and a missing SPEF failed"

# FLAT TIMING
# Both levels' routed netlists and parasitics in one OpenSTA session a mode
# and corner, with the paths across the partition boundary reported apart.
# The ECO's flat timing puts the ECO partition into the ECO top.
FLAT := build/flat
FLAT_ECO := build/flat_eco
FLAT_RUN = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(4)/$(1)_$(2).rpt FLAT_MARGIN=$(3) \
  TOP_NETLIST=$(6)/6_final.v PART_NETLIST=$(5)/6_final.v TOP_SPEF=$(6)/6_final.spef \
  PART_SPEF=$(5)/6_final.spef sta -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl
FLAT_ALL = mkdir -p $(1); failed=0; for mode in func shift; do for corner in SS FF; do \
  $(call FLAT_RUN,$${mode},$${corner},0,$(1),$(2),$(3)) > $(1)/$${mode}_$${corner}.log 2>&1 || failed=1; \
  grep -h "flat timing" $(1)/$${mode}_$${corner}.log || { tail -n 5 $(1)/$${mode}_$${corner}.log; failed=1; }; \
  done; done; exit $$failed

.PHONY: flat-timing flat-timing-eco test-flat-timing

flat-timing:
	@$(call FLAT_ALL,$(FLAT),$(PART),$(TOP))

flat-timing-eco:
	@$(call FLAT_ALL,$(FLAT_ECO),$(ECO_PART),$(ECO_TOP))

# A slack margin of a whole period must fail.
test-flat-timing:
	@mkdir -p $(FLAT)
	@if $(call FLAT_RUN,func,SS,1111,$(FLAT),$(PART),$(TOP)) > $(FLAT)/margin_test.log 2>&1; then \
	  echo "test-flat-timing: a margin of 1,111 ps passed"; exit 1; fi; \
	grep -q "^FAIL flat timing" $(FLAT)/margin_test.log && echo "PASS test-flat-timing: the margin of 1,111 ps failed"

# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command on each (the top's
# levels check reads the partition's report), then the project's own checks.
# A failing step does not stop the others, and the summary lists each.
.PHONY: signoff signoff-part

signoff-part: $(PART)/6_final.gds $(PART_VIEW_DIR)/READY
	signoff run signoff/osd_part.toml -j $(THREADS)

signoff:
	@failed=""; \
	for step in signoff-part signoff-top own-checks flat-timing latency-top review-cases \
	  signoff-part-eco signoff-top-eco flat-timing-eco reserved-tracks-top-eco; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# ECO
# The tie-break change is a patch that is applied to a copy of the partition
# RTL, so the frozen RTL and scripts still rebuild the frozen database. Any
# offset or fuzz counts as a failure to apply.
ECO_PATCH := eco/osd_sorter_tie_break.patch
ECO_RTL := build/eco_rtl
ECO_PART := build/osd_part_eco
ECO_PART_COPY := $(addprefix $(ECO_RTL)/,$(sort $(wildcard rtl/part/*.sv)))
ECO_PART_RTL := $(COMMON_RTL) $(ECO_PART_COPY)

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_RTL)/READY

$(ECO_RTL)/READY: $(ECO_PATCH) $(PART_RTL)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)/rtl
	cp -r rtl/part $(ECO_RTL)/rtl/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_RTL) < $(ECO_PATCH) \
	  > $(ECO_RTL)/patch.log 2>&1 || { cat $(ECO_RTL)/patch.log; exit 1; }
	@! grep -i "hunk\|offset\|fuzz" $(ECO_RTL)/patch.log || { echo "FAIL eco-rtl: $(ECO_PATCH) does not apply cleanly"; exit 1; }
	@cat $(ECO_RTL)/patch.log
	touch $@

eco-synth: $(ECO_PART)/synth.v

$(ECO_PART)/synth.v: flow/synth.tcl flow/common.tcl $(ECO_RTL)/READY
	$(call stage,$(ECO_PART)/1_synth,env DESIGN=osd_part OUT_DIR=$(ECO_PART) PERIOD_PS=$(PERIOD_PS) \
	  KEEP="$(PART_UNITS)" BLACKBOX="" RTL="$(ECO_PART_RTL)" $(YOSYS) -c flow/synth.tcl)
	@cat $(ECO_PART)/synth_cells.rpt

# ECO ON THE CLOSED DATABASE
# The patch is the patched netlist's logic that the closed database lacks,
# found by structure between the database's own synthesis and the new one,
# with registers as cut points. ECO_IN_DB may name another closed database of
# the same partition, with its synthesized netlist beside it.
ECO_IN_DB ?= $(PART)/6_final.odb
ECO_IN_SYNTH ?= $(dir $(ECO_IN_DB))synth.v
ECO_ENV = OUT_DIR=$(ECO_PART) THREADS=$(THREADS) SDC=$(PART_SDC)
# A route stage, with extra settings as its argument (RELEASE_WIRES=1).
ECO_ROUTE = $(call stage,$(basename $@),env $(ECO_ENV) IN_DB=$< OUT_DB=$@ DRC_REPORT=$(basename $@)_drc.rpt \
  $(1) $(OPENROAD) flow/eco/route.tcl); grep -E "DRT-0199|Number of violations" $(basename $@).log | tail -n 2
# A repair round on a routed stage and its extracted parasitics.
ECO_REPAIR = $(call stage,$(basename $@),env $(ECO_ENV) IN_DB=$< SPEF=$(word 2,$^) \
  ROUND_STATE=$(basename $@).state OUT_DB=$@ $(OPENROAD) flow/eco/repair.tcl); \
  grep -E "^(eco:|Design area|cells|worst|tns)" $(basename $@).log
ECO_LIBERTY = $(addprefix $(PLATFORM)/lib/NLDM/,$(foreach vt,LVT SLVT,asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz))

.PHONY: eco-patch eco-grt eco-grt-repair eco-route eco-part eco-views eco-gds

eco-patch: $(ECO_PART)/1_patch.odb
eco-grt: $(ECO_PART)/1_grt.odb
eco-grt-repair: $(ECO_PART)/1_repair.odb
eco-route: $(ECO_PART)/4_route.odb

$(ECO_PART)/frozen.json: $(ECO_IN_SYNTH) flow/eco/netlist_json.tcl
	@mkdir -p $(ECO_PART)
	env NETLIST=$< OUT_JSON=$@ $(YOSYS) -c flow/eco/netlist_json.tcl

$(ECO_PART)/patched.json: $(ECO_PART)/synth.v flow/eco/netlist_json.tcl
	env NETLIST=$< OUT_JSON=$@ $(YOSYS) -c flow/eco/netlist_json.tcl

$(ECO_PART)/patch.tcl: $(ECO_PART)/frozen.json $(ECO_PART)/patched.json flow/eco/netlist_patch.py
	python3 flow/eco/netlist_patch.py --frozen $(ECO_PART)/frozen.json --patched $(ECO_PART)/patched.json \
	  --unit u_sorter --liberty $(ECO_LIBERTY) --out $@ --report $(ECO_PART)/patch.rpt

$(ECO_PART)/1_patch.odb: $(ECO_IN_DB) $(ECO_PART)/patch.tcl flow/eco/patch.tcl flow/eco/state.tcl flow/common.tcl \
  $(PART_SDC)
	$(call stage,$(ECO_PART)/1_patch,env $(ECO_ENV) IN_DB=$(ECO_IN_DB) PATCH=$(ECO_PART)/patch.tcl \
	  START_STATE=$(ECO_PART)/start.state OUT_DB=$@ $(OPENROAD) flow/eco/patch.tcl)
	@grep -E "^(patch:|Design area|cells|worst|tns)" $(ECO_PART)/1_patch.log

# The patched partition is routed globally as a whole, repaired on the global
# routes and routed in detail. What the detailed route misses is repaired by
# threshold swaps on its extracted parasitics; a full repair round that is
# routed again (3_repair, 4_route) stays for larger misses.
ECO_CONGESTION_ITERATIONS ?= 50

ECO_GRT = $(call stage,$(basename $@),env $(ECO_ENV) IN_DB=$< OUT_DB=$@ \
  CONGESTION_ITERATIONS=$(ECO_CONGESTION_ITERATIONS) $(OPENROAD) flow/eco/global_route.tcl); \
  grep -E "^(eco:|Design area|cells|worst|tns)|Total " $(basename $@).log

$(ECO_PART)/1_grt.odb: $(ECO_PART)/1_patch.odb flow/eco/global_route.tcl flow/eco/state.tcl
	$(ECO_GRT)

# Setup is repaired on global-route parasitics to a margin for the detailed
# route (see flow/eco/grt_repair.tcl).
ECO_SETUP_MARGIN ?= 40

$(ECO_PART)/1_repair.odb: $(ECO_PART)/1_grt.odb flow/eco/grt_repair.tcl flow/eco/state.tcl $(PART_SDC)
	$(call stage,$(basename $@),env $(ECO_ENV) IN_DB=$< OUT_DB=$@ ROUND_STATE=$(basename $@).state \
	  SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(OPENROAD) flow/eco/grt_repair.tcl); \
	grep -E "^(eco:|Design area|cells|worst|tns)" $(basename $@).log

$(ECO_PART)/2_route.odb: $(ECO_PART)/1_repair.odb flow/eco/route.tcl
	$(call ECO_ROUTE)

$(ECO_PART)/3_repair.odb: $(ECO_PART)/2_route.odb $(ECO_PART)/2_route.spef flow/eco/repair.tcl flow/eco/state.tcl \
  $(PART_SDC)
	$(ECO_REPAIR)

# After a repair the whole partition is routed in detail again on its guides.
$(ECO_PART)/4_route.odb: $(ECO_PART)/3_repair.odb flow/eco/route.tcl flow/eco/state.tcl
	$(call ECO_ROUTE,RELEASE_WIRES=1)

# Setup misses left by the detailed route are repaired by threshold swaps,
# which keep every cell's footprint, so the route stands.
$(ECO_PART)/3_swap.odb: $(ECO_PART)/2_route.odb $(ECO_PART)/2_route.spef flow/eco/swap.tcl flow/eco/state.tcl \
  $(PART_SDC)
	$(call stage,$(basename $@),env $(ECO_ENV) IN_DB=$< SPEF=$(word 2,$^) ROUND_STATE=$(basename $@).state \
	  SETUP_MARGIN=10 OUT_DB=$@ $(OPENROAD) flow/eco/swap.tcl); \
	grep -E "^(eco:|worst|tns)" $(basename $@).log

# A second round on the routed repair, for what the first left.
$(ECO_PART)/5_repair.odb: $(ECO_PART)/4_route.odb $(ECO_PART)/4_route.spef flow/eco/repair.tcl flow/eco/state.tcl \
  $(PART_SDC)
	$(ECO_REPAIR)

$(ECO_PART)/5_route.odb: $(ECO_PART)/5_repair.odb flow/eco/route.tcl flow/eco/state.tcl
	$(call ECO_ROUTE,RELEASE_WIRES=1)

$(ECO_PART)/%_route.spef: $(ECO_PART)/%_route.odb flow/part/route_extract.tcl
	$(call stage,$(ECO_PART)/$*_extract,env IN_DB=$< OUT_SPEF=$@ $(OPENROAD) flow/part/route_extract.tcl)

# Setup and hold of a routed stage at SS and FF, for example
# make eco-timing ECO_STAGE=2_route.
ECO_STAGE ?= 4_route

.PHONY: eco-timing

eco-timing: $(ECO_PART)/$(ECO_STAGE).spef flow/eco/check_timing.tcl
	env IN_DB=$(ECO_PART)/$(ECO_STAGE).odb SPEF=$< SDC=$(PART_SDC) THREADS=$(THREADS) \
	  REPORT=$(ECO_PART)/$(ECO_STAGE)_timing.rpt $(OPENROAD) -log $(ECO_PART)/$(ECO_STAGE)_timing.log \
	  flow/eco/check_timing.tcl > /dev/null
	@cat $(ECO_PART)/$(ECO_STAGE)_timing.rpt

# The final stage fills, frees the reserved tracks and writes the hand-off
# files, and the floorplan check holds the result to its targets.
# It takes the first route with its threshold swaps. ECO_LAST_ROUTE=4_route
# or 5_route gives it a routed repair round instead.
ECO_LAST_ROUTE ?= 3_swap

$(ECO_PART)/6_final.odb: $(ECO_PART)/$(ECO_LAST_ROUTE).odb flow/eco/final.tcl scripts/check_floorplan.tcl $(PART_SDC)
	$(call stage,$(ECO_PART)/6_final,env $(ECO_ENV) IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/eco/final.tcl)
	@grep -E "^(Design area|cells|worst|tns)" $(ECO_PART)/6_final.log
	env CHECK_DB=$@ $(OPENROAD) -log $(ECO_PART)/check_route.log scripts/check_floorplan.tcl > /dev/null || \
	  { grep "^FAIL" $(ECO_PART)/check_route.log; exit 1; }

# Cells added, removed, resized and moved, and nets rerouted, against the
# closed database.
$(ECO_PART)/eco_changes.rpt: $(ECO_PART)/6_final.odb flow/eco/report.tcl
	env IN_DB=$< START_STATE=$(ECO_PART)/start.state FINAL_STATE=$(ECO_PART)/final.state REPORT=$@ \
	  $(OPENROAD) -log $(ECO_PART)/eco_changes.log flow/eco/report.tcl > /dev/null

eco-part: $(ECO_PART)/6_final.odb $(ECO_PART)/eco_changes.rpt
	@head -n 7 $(ECO_PART)/eco_changes.rpt

# ECO VIEWS
ECO_VIEW_DIR := $(ECO_PART)/views

$(ECO_VIEW_DIR)/osd_part_%.lib: $(ECO_PART)/6_final.odb flow/part/timing_view.tcl $(PART_SDC)
	@mkdir -p $(ECO_VIEW_DIR)
	$(call stage,$(ECO_PART)/7_view_$*,env IN_DB=$< SPEF=$(ECO_PART)/6_final.spef SDC=$(PART_SDC) \
	  VIEW_CORNER=$* OUT_LIB=$@ $(OPENROAD) flow/part/timing_view.tcl)

$(ECO_VIEW_DIR)/osd_part.lef: $(ECO_PART)/6_final.odb flow/part/abstract.tcl
	@mkdir -p $(ECO_VIEW_DIR)
	$(call stage,$(ECO_PART)/7_abstract,env IN_DB=$< OUT_LEF=$@ OUT_PINS=$(ECO_VIEW_DIR)/osd_part_pins.txt \
	  $(OPENROAD) flow/part/abstract.tcl)

$(ECO_VIEW_DIR)/READY: $(ECO_VIEW_DIR)/osd_part.lef $(ECO_VIEW_DIR)/osd_part_ss.lib \
  $(ECO_VIEW_DIR)/osd_part_tt.lib $(ECO_VIEW_DIR)/osd_part_ff.lib
	touch $@

eco-views: $(ECO_VIEW_DIR)/READY

eco-gds: $(ECO_PART)/6_final.gds

# Picture of the routed ECO partition, as image-route-part draws the frozen one
.PHONY: image-route-part-eco

image-route-part-eco: $(ECO_PART)/6_final.png

$(ECO_PART)/6_final.png: $(ECO_PART)/6_final.odb scripts/layout_image.tcl scripts/layout_image.py
	$(LAYOUT_IMAGE)

$(ECO_PART)/6_final.gds: $(ECO_PART)/6_final.odb scripts/check_gds_vias.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_PART)/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $(ECO_PART)
	$(call stage,$(ECO_PART)/6_gds,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=osd_part \
	  -rd in_def=$(ECO_PART)/6_final.def -rd in_files="$(PART_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(ECO_PART)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	klayout -zz -r scripts/check_gds_vias.py -rd gds=$@

# ECO TOP
# The frozen top, timed with the ECO partition's views, gets a timing round
# in which no cell of its own moves, and its GDS merges the ECO partition's.
ECO_TOP := build/osd_top_eco
ECO_TOP_ENV = OUT_DIR=$(ECO_TOP) THREADS=$(THREADS) PART_VIEWS=$(ECO_VIEW_DIR) SDC=$(TOP_SDC)

.PHONY: eco-top eco-top-gds

eco-top: $(ECO_TOP)/6_final.odb $(ECO_TOP)/eco_changes.rpt
eco-top-gds: $(ECO_TOP)/6_final.gds

# Its round starts from extracted routes, as the frozen top's second round
# does, and buffers slow partition clock pins and delays capture clocks in the
# same way.
$(ECO_TOP)/5_5_timing_eco_placed.odb: $(TOP)/6_final.odb flow/top/timing_eco.tcl flow/top/useful_skew.tcl \
  flow/eco/state.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(ECO_VIEW_DIR)/READY
	$(call stage,$(ECO_TOP)/5_5_timing_eco,env $(ECO_TOP_ENV) IN_DB=$< SPEF=$(TOP)/6_final.spef OUT_DB=$@ \
	  SHIFT_SDC=$(TOP_SHIFT_SDC) SETUP_PASSES=$(TOP_SETUP_PASSES) KEEP_PLACES=1 SECOND_ROUND=1 CONE_MARGIN=20 \
	  VIEW_EARLY_DERATE=1 $(OPENROAD) flow/top/timing_eco.tcl)
	@grep -E "^(worst|tns)|^useful skew: [0-9p]|^timing eco: new nets" $(ECO_TOP)/5_5_timing_eco.log | tail -n 24

$(ECO_TOP)/5_5_timing_eco.odb: $(ECO_TOP)/5_5_timing_eco_placed.odb flow/top/timing_route.tcl
	$(call route_stage,$(ECO_TOP)/5_5_timing_route,env THREADS=$(THREADS) IN_DB=$< OUT_DB=$@ \
	  OUT_DRC=$(ECO_TOP)/5_5_timing_route_drc.rpt $(OPENROAD) flow/top/timing_route.tcl)
	@grep -E "DRT-0199|released" $(ECO_TOP)/5_5_timing_route.log | tail -n 4

$(ECO_TOP)/5_5_timing_eco.spef: $(ECO_TOP)/5_5_timing_eco.odb flow/part/route_extract.tcl
	$(call stage,$(ECO_TOP)/5_5_extract,env IN_DB=$< OUT_SPEF=$@ $(OPENROAD) flow/part/route_extract.tcl)

$(ECO_TOP)/5_6_vt_eco.odb: $(ECO_TOP)/5_5_timing_eco.odb $(ECO_TOP)/5_5_timing_eco.spef flow/top/vt_eco.tcl \
  $(TOP_SDC) $(TOP_SHIFT_SDC) $(ECO_VIEW_DIR)/READY
	$(call stage,$(ECO_TOP)/5_6_vt_eco,env $(ECO_TOP_ENV) IN_DB=$< SPEF=$(ECO_TOP)/5_5_timing_eco.spef \
	  SHIFT_SDC=$(TOP_SHIFT_SDC) SLEW_MARGIN=20 OUT_DB=$@ $(OPENROAD) flow/top/vt_eco.tcl)
	@grep -E "^vt eco: [0-9w]|^worst" $(ECO_TOP)/5_6_vt_eco.log

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/5_6_vt_eco.odb flow/top/final.tcl $(TOP_SDC)
	$(call stage,$(ECO_TOP)/6_final,env $(ECO_TOP_ENV) IN_DB=$< $(OPENROAD) flow/top/final.tcl)

# Cells added, removed, resized and moved against the frozen top. The frozen
# except list of signoff/osd_top_eco.toml is printed from it by
# scripts/eco_frozen_names.py --level osd_top.
$(ECO_TOP)/eco_changes.rpt: $(ECO_TOP)/6_final.odb flow/eco/report.tcl
	env IN_DB=$< START_STATE=$(ECO_TOP)/5_5_timing_eco_placed.state FINAL_STATE=$(ECO_TOP)/final.state REPORT=$@ \
	  $(OPENROAD) -log $(ECO_TOP)/eco_changes.log flow/eco/report.tcl > /dev/null
	@head -n 7 $@

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb flow/top/stream.py $(ECO_PART)/6_final.gds $(ECO_VIEW_DIR)/READY
	$(call stage,$(ECO_TOP)/6_gds,klayout -zz -r flow/top/stream.py -rd def_file=$(ECO_TOP)/6_final.def \
	  -rd gds_file=$@ -rd partition_gds=$(ECO_PART)/6_final.gds -rd partition_lef=$(ECO_VIEW_DIR)/osd_part.lef \
	  -rd platform=$(FLOW_HOME)/platforms/asap7)

# The ECO's two sign-off runs, part of make signoff.
.PHONY: signoff-part-eco signoff-top-eco

signoff-part-eco: $(ECO_PART)/6_final.gds $(ECO_VIEW_DIR)/READY
	signoff run signoff/osd_part_eco.toml -j $(THREADS)

signoff-top-eco: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.gds
	signoff run signoff/osd_top_eco.toml -j $(THREADS)

# ECO BENCH
# The partition bench on the patched RTL, with every run of the ECO's design
# file: those of the frozen design and the tie-heavy case. A run passes when
# its last line is BENCH PASS.
ECO_BENCH := build/eco_bench
ECO_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") \
  for run in json.load(open("designs/osd_part_eco.json"))["bench"]["plusargs"]))')
BENCH_VERDICT = [ "$$(grep -v '^\(- \|$$\)' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $(1)

.PHONY: eco-bench test-eco-bench

$(ECO_BENCH)/%/osd_part_tb: tb/osd_part_tb.sv $(GATE_MODEL) $(SRAM_MODELS) $(ECO_RTL)/READY $(PART_RTL)
	@mkdir -p $(dir $@)
	$(VERILATOR) --top-module osd_part_tb --Mdir $(dir $@) -o osd_part_tb $(GATE_MODEL) $(SRAM_MODELS) \
	  $(if $(filter patched,$*),$(ECO_PART_RTL),$(PART_RTL)) tb/osd_part_tb.sv \
	  > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; exit 1; }

eco-bench: $(ECO_BENCH)/patched/osd_part_tb
	@failed=0; for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_BENCH)/patched/$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
	  $< $$(echo $$run | tr ',' ' ') +period_ns=1.111 > $$log 2>&1; \
	  if $(call BENCH_VERDICT,$$log); then echo "$$run: PASS"; \
	  else echo "$$run: FAIL, see $$log"; grep -h "^BENCH FAIL" $$log | cut -c 1-200; failed=1; fi; \
	done; exit $$failed

# The frozen RTL keeps ties in arrival order, so the tie-heavy case must fail
# on it with a mismatch of the returned faults.
test-eco-bench: $(ECO_BENCH)/frozen/osd_part_tb
	@$< +test=random +case=ties +period_ns=1.111 > $(ECO_BENCH)/frozen/ties.log 2>&1; \
	if $(call BENCH_VERDICT,$(ECO_BENCH)/frozen/ties.log); then \
	  echo "test-eco-bench: the frozen RTL passed the tie-heavy case"; exit 1; fi; \
	grep -h "^BENCH FAIL" $(ECO_BENCH)/frozen/ties.log | cut -c 1-200; \
	grep -q "^BENCH FAIL.*expected but not returned\|^BENCH FAIL.*returned but not expected" $(ECO_BENCH)/frozen/ties.log \
	  && echo "PASS test-eco-bench: the frozen RTL fails the tie-heavy case on a returned fault"

# The same runs on the ECO partition's routed netlist, with the kit's cell
# models.
.PHONY: eco-bench-netlist

$(ECO_BENCH)/netlist/osd_part_tb: tb/osd_part_tb.sv $(SIM_CELLS) $(SRAM_MODELS) $(ECO_PART)/6_final.odb
	@mkdir -p $(dir $@)
	$(VERILATOR) --top-module osd_part_tb --Mdir $(dir $@) -o osd_part_tb $(SIM_CELLS) $(SRAM_MODELS) \
	  $(ECO_PART)/6_final.v tb/osd_part_tb.sv > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; exit 1; }

eco-bench-netlist: $(ECO_BENCH)/netlist/osd_part_tb
	@failed=0; for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_BENCH)/netlist/$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
	  $< $$(echo $$run | tr ',' ' ') +period_ns=1.111 > $$log 2>&1; \
	  if $(call BENCH_VERDICT,$$log); then echo "$$run: PASS"; \
	  else echo "$$run: FAIL, see $$log"; grep -h "^BENCH FAIL" $$log | cut -c 1-200; failed=1; fi; \
	done; exit $$failed

# The top bench takes the tie-heavy case of the top as a random run, with the
# patched partition RTL.
ECO_TOP_RTL := $(ECO_PART_RTL) $(sort $(wildcard rtl/top/*.sv))

.PHONY: eco-bench-top

$(ECO_BENCH)/top/osd_top_tb: tb/osd_top_tb.sv $(GATE_MODEL) $(SRAM_MODELS) $(ECO_RTL)/READY $(TOP_RTL)
	@mkdir -p $(dir $@)
	$(VERILATOR) --top-module osd_top_tb --Mdir $(dir $@) -o osd_top_tb $(GATE_MODEL) $(SRAM_MODELS) \
	  $(ECO_TOP_RTL) tb/osd_top_tb.sv > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; exit 1; }

eco-bench-top: $(ECO_BENCH)/top/osd_top_tb
	@$< +test=random +case=ties +period_ns=1.111 > $(ECO_BENCH)/top/ties.log 2>&1; \
	if $(call BENCH_VERDICT,$(ECO_BENCH)/top/ties.log); then echo "+test=random,+case=ties: PASS"; \
	else echo "+test=random,+case=ties: FAIL, see $(ECO_BENCH)/top/ties.log"; \
	  grep -h "^BENCH FAIL" $(ECO_BENCH)/top/ties.log | cut -c 1-200; exit 1; fi

# The frozen top must fail the same case on its correction set.
.PHONY: test-eco-bench-top

test-eco-bench-top: $(REVIEW)/review/osd_top_tb
	@mkdir -p $(ECO_BENCH)/top
	@$< +test=random +case=ties +period_ns=1.111 > $(ECO_BENCH)/top/frozen_ties.log 2>&1; \
	if $(call BENCH_VERDICT,$(ECO_BENCH)/top/frozen_ties.log); then \
	  echo "test-eco-bench-top: the frozen top passed the tie-heavy case"; exit 1; fi; \
	grep -h "^BENCH FAIL" $(ECO_BENCH)/top/frozen_ties.log | head -n 3 | cut -c 1-200; \
	grep -q "^BENCH FAIL.*in the correction set but" \
	  $(ECO_BENCH)/top/frozen_ties.log && echo "PASS test-eco-bench-top: the frozen top fails the tie-heavy case"

# CI
# The partition through placement and its repair. The stages stop on an SDC
# name that matches nothing, an unconstrained endpoint, an unconnected supply
# or an illegal placement, and the check holds the result to the floorplan and
# scan targets, macro legality included.
ci-flow: check-floorplan
	@cat $(PART)/runtime.txt

ci: ci-flow synth-top eco-synth merge-proof test-merge-proof
	signoff run signoff/osd_part.toml --only lock,design,bench,coverage,mutants --out build/signoff/osd_part.ci
	signoff run signoff/osd_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/osd_top.ci
	signoff run signoff/osd_part_eco.toml --only lock,design,bench --out build/signoff/osd_part_eco.ci
	signoff run signoff/osd_top_eco.toml --only lock,design,bench --out build/signoff/osd_top_eco.ci
	signoff run signoff/osd_part.toml --early $(PART)/3_place.odb
	signoff run signoff/osd_top.toml --early $(TOP)/synth.v

clean:
	rm -rf $(PART) $(TOP)

include flow/handoff.mk
