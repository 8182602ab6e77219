include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
BUILD := build/flow
SIGNOFF_OUT := $(BUILD)/signoff
VARIANT ?= full

# slice
SLICE_OUT ?= $(BUILD)/cfr_slice
SLICE_METAL = $(SLICE_OUT)/slice_metal.txt
SLICE_VARS ?= flow/cfr_slice.vars.tcl
SLICE_RTL ?= $(shell python3 scripts/design_files.py --print designs/cfr_slice.json)
SLICE_ENV = FLOW_LEVEL=cfr_slice FLOW_RESULTS=$(SLICE_OUT) FLOW_VARS=$(SLICE_VARS) \
  FLOW_THREADS=$(PNR_THREADS) FLOW_SDC=constraints/cfr_slice.func.sdc
SLICE_STAGES := 1_floorplan:2_1_floorplan 2_scan:2_2_scan 3_pdn:2_3_pdn 4_place:3_place 5_cts:4_cts 6_route:6_final 7_eco:7_eco

# top
TOP_OUT ?= $(BUILD)/ofdm_cfr
TOP_LAYOUT ?= $(BUILD)/ofdm_cfr-$(VARIANT)
TOP_VARS ?= flow/ofdm_cfr.vars.tcl
TOP_RTL ?= $(shell python3 scripts/design_files.py --print design.json)
# outline as die width, full height and north strip, derived from the placed slice (209.92 x 166.86 um):
# 4 x 209.92 + 3 x 12 + 2 x 10 wide, 2 x 166.86 + 40 + 2 x 5 high, 5% of it given up in the reduced outline.
# Empty takes the plan's 896 x 360 um, which fits a slice of at most 155 um.
TOP_OUTLINE ?= 896 383.72 19.19
TOP_ENV = FLOW_LEVEL=ofdm_cfr FLOW_RESULTS=$(TOP_LAYOUT) FLOW_VARS=$(TOP_VARS) FLOW_VARIANT=$(VARIANT) \
  FLOW_OUTLINE="$(TOP_OUTLINE)" \
  FLOW_NETLIST=$(TOP_OUT)/1_synth.v \
  FLOW_THREADS=$(PNR_THREADS) FLOW_SDC=constraints/ofdm_cfr.func.sdc FLOW_SHIFT_SDC=constraints/ofdm_cfr.shift.sdc \
  FLOW_BLOCK_VIEWS="$(SLICE_OUT)/views/cfr_slice.lef $(SLICE_OUT)/views/cfr_slice_SS.lib" \
  FLOW_SCAN_ORDER=$(TOP_SCAN_ORDER) FLOW_SLICE_METAL=$(SLICE_METAL)

.PHONY: all synth-slice floorplan-slice place-slice cts-slice route-slice eco-slice gds-slice image-slice equiv-slice early-slice check-slice \
  views-slice synth-top floorplan-top place-top cts-top route-top gds-top image-top early-top check-top signoff signoff-slice signoff-top \
  design-files model check-model vt-mix design bench bench-slice bench-top check-demo ci clean

all: place-slice

# synthesis of the slice
$(SLICE_OUT)/1_synth.v: $(SLICE_RTL) constraints/cfr_slice.func.sdc $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(SLICE_OUT)/logs
	$(SYNTH_ENV) SYNTH_BLACKBOXES= SYNTH_EXTRA_LIBS= \
	  $(SYNTH) $(SYNTH_SCRIPT) cfr_slice $(SLICE_OUT) constraints/cfr_slice.func.sdc $(SLICE_RTL) \
	  > $(SLICE_OUT)/logs/1_synth.log 2>&1
	python3 scripts/vt_mix.py $@ | tee $(SLICE_OUT)/logs/vt_mix.log

synth-slice: $(SLICE_OUT)/1_synth.v

# layout of the slice, one checkpoint a stage
$(SLICE_OUT)/2_1_floorplan.odb: $(SLICE_OUT)/1_synth.v flow/cfr_slice/1_floorplan.tcl flow/common.tcl $(SLICE_VARS)
$(SLICE_OUT)/2_2_scan.odb: $(SLICE_OUT)/2_1_floorplan.odb flow/cfr_slice/2_scan.tcl flow/scan_swap.tcl
$(SLICE_OUT)/2_3_pdn.odb: $(SLICE_OUT)/2_2_scan.odb flow/cfr_slice/3_pdn.tcl
$(SLICE_OUT)/3_place.odb: $(SLICE_OUT)/2_3_pdn.odb flow/cfr_slice/4_place.tcl flow/scan_stitch.tcl constraints/cfr_slice.func.sdc
$(SLICE_OUT)/4_cts.odb: $(SLICE_OUT)/3_place.odb flow/cfr_slice/5_cts.tcl
$(SLICE_OUT)/6_final.odb: $(SLICE_OUT)/4_cts.odb flow/cfr_slice/6_route.tcl
$(SLICE_OUT)/7_eco.odb: $(SLICE_OUT)/6_final.odb flow/cfr_slice/7_eco.tcl

$(foreach stage,$(SLICE_STAGES),$(eval $(SLICE_OUT)/$(word 2,$(subst :, ,$(stage))).odb: \
  ; $$(SLICE_ENV) $$(PNR) flow/cfr_slice/$(word 1,$(subst :, ,$(stage))).tcl > $(SLICE_OUT)/logs/$(word 1,$(subst :, ,$(stage))).log 2>&1 \
  || (tail -20 $(SLICE_OUT)/logs/$(word 1,$(subst :, ,$(stage))).log; exit 1)))

floorplan-slice: $(SLICE_OUT)/2_1_floorplan.odb
place-slice: $(SLICE_OUT)/3_place.odb
cts-slice: $(SLICE_OUT)/4_cts.odb
route-slice: $(SLICE_OUT)/6_final.odb
eco-slice: $(SLICE_OUT)/7_eco.odb

# block views of the slice, one session a corner: of the placed slice in CI, of the routed one (7_eco) for the
# top's layout and sign-off, and the slice's abstract for the top. The abstract's M5 supply straps are cut into
# pieces one M6 pitch of the top's grid long (5.4 um), so that the top's drop analysis, which takes a block's
# current at the middle of each of its pin shapes, draws each strap's current at each place where the top's M6
# straps join it, not all at the strap's middle. The cuts stand at 0.105 um modulo 5.4 in the slice's
# coordinates: the top's M6 supply straps, 0.288 um wide, cross the slices at 2.133 and 2.517 um (south row),
# 3.963 and 4.347 um (north row, full outline) and 1.263 and 1.647 um (north row, reduced outline) modulo 5.4,
# so every cut stands at least 1.0 um clear of them, and the top's grid, placement and routing come out as with
# the uncut abstract. The floorplan check of the top holds every placed top to it (supply pin pieces).
SLICE_VIEW_STAGE ?= 3_place
SLICE_PIN_CUT := --layer M5 --nets VDD VSS --pitch 5.4 --phase 0.105
$(SLICE_OUT)/views/cfr_slice_SS.lib: $(SLICE_OUT)/$(SLICE_VIEW_STAGE).odb flow/cfr_slice/views.tcl scripts/cut_supply_pins.py
	for corner in SS TT FF; do \
	  $(SLICE_ENV) FLOW_CORNER=$$corner FLOW_VIEW_STAGE=$(SLICE_VIEW_STAGE) $(PNR) flow/cfr_slice/views.tcl \
	    > $(SLICE_OUT)/logs/views_$$corner.log 2>&1 || (tail -20 $(SLICE_OUT)/logs/views_$$corner.log; exit 1); \
	done
	python3 scripts/cut_supply_pins.py $(SLICE_OUT)/views/cfr_slice.abstract.lef $(SLICE_PIN_CUT) --out $(SLICE_OUT)/views/cfr_slice.lef

views-slice: $(SLICE_OUT)/views/cfr_slice_SS.lib

# stream of the routed slice; the SRAMs ship no layout and stay black boxes
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_STREAMS := $(addprefix $(PLATFORM)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
SLICE_LEFS := $(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef)
$(SLICE_OUT)/7_eco.gds: $(SLICE_OUT)/7_eco.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd layout_def=$(SLICE_OUT)/7_eco.def -rd out=$@ -rd lefs="$(SLICE_LEFS)" \
	  -rd gds="$(CELL_STREAMS)" -rd tech=$(PLATFORM)/KLayout/asap7.lyt > $(SLICE_OUT)/logs/gds.log 2>&1

gds-slice: $(SLICE_OUT)/7_eco.gds

IMAGE_STAGE ?= 3_place
image-slice: $(SLICE_OUT)/$(IMAGE_STAGE).odb
	IMAGE_DEF=$(SLICE_OUT)/$(IMAGE_STAGE).def IMAGE_PNG=$(SLICE_OUT)/$(IMAGE_STAGE).png \
	IMAGE_LEFS="$(SLICE_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(SLICE_OUT)/logs/image.log 2>&1

equiv-slice: $(SLICE_OUT)/3_place.odb
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_CLOCKS=clk \
	  $(EQUIV) cfr_slice $(SLICE_OUT)/3_place.v $(SLICE_OUT)/stages $(SLICE_OUT)/equiv $(SLICE_RTL) \
	  > $(SLICE_OUT)/logs/equiv.log 2>&1 || (tail -20 $(SLICE_OUT)/logs/equiv.log; exit 1)
	tail -3 $(SLICE_OUT)/logs/equiv.log

early-slice: $(SLICE_OUT)/3_place.odb
	signoff run signoff/cfr_slice.toml -D build=$(BUILD) --early $(SLICE_OUT)/3_place.def --out $(SIGNOFF_OUT)/cfr_slice.early

# of the placed slice in CI, of the routed one (7_eco) in make signoff
SLICE_CHECK_STAGE ?= 3_place
check-slice: $(SLICE_OUT)/$(SLICE_CHECK_STAGE).odb
	python3 scripts/check_floorplan.py cfr_slice $(SLICE_OUT)/$(SLICE_CHECK_STAGE).def --vars $(SLICE_VARS)

# synthesis of the top, with the slice as a black box timed by its view
$(TOP_OUT)/1_synth.v: $(TOP_RTL) constraints/ofdm_cfr.func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(SLICE_OUT)/views/cfr_slice_SS.lib
	mkdir -p $(TOP_OUT)/logs
	$(SYNTH_ENV) SYNTH_BLACKBOXES=cfr_slice SYNTH_EXTRA_LIBS="$(SLICE_OUT)/views/cfr_slice_SS.lib" \
	  $(SYNTH) $(SYNTH_SCRIPT) ofdm_cfr $(TOP_OUT) constraints/ofdm_cfr.func.sdc $(TOP_RTL) \
	  > $(TOP_OUT)/logs/1_synth.log 2>&1
	python3 scripts/vt_mix.py $@ | tee $(TOP_OUT)/logs/vt_mix.log

synth-top: $(TOP_OUT)/1_synth.v

# layout of the top in the outline of VARIANT
TOP_STAGES := 1_floorplan:2_1_floorplan 2_scan:2_2_scan 3_pdn:2_3_pdn 4_place:3_place 5_cts:4_cts 6_route:6_final
$(TOP_LAYOUT)/2_1_floorplan.odb: $(TOP_OUT)/1_synth.v $(SLICE_OUT)/views/cfr_slice_SS.lib flow/ofdm_cfr/1_floorplan.tcl flow/common.tcl $(TOP_VARS)
$(TOP_LAYOUT)/2_2_scan.odb: $(TOP_LAYOUT)/2_1_floorplan.odb flow/ofdm_cfr/2_scan.tcl flow/scan_swap.tcl
$(TOP_LAYOUT)/2_3_pdn.odb: $(TOP_LAYOUT)/2_2_scan.odb flow/ofdm_cfr/3_pdn.tcl
$(TOP_LAYOUT)/3_place.odb: $(TOP_LAYOUT)/2_3_pdn.odb flow/ofdm_cfr/4_place.tcl flow/scan_stitch.tcl constraints/ofdm_cfr.func.sdc
$(TOP_LAYOUT)/4_cts.odb: $(TOP_LAYOUT)/3_place.odb flow/ofdm_cfr/5_cts.tcl
$(TOP_LAYOUT)/6_final.odb: $(TOP_LAYOUT)/4_cts.odb flow/ofdm_cfr/6_route.tcl $(SLICE_METAL)

# the routed slice's wires below the top's wires, which the top's route stage lays under each slice for its
# repairs on extracted wires
$(SLICE_METAL): $(SLICE_OUT)/7_eco.odb scripts/slice_metal.py
	python3 scripts/slice_metal.py $(SLICE_OUT)/7_eco.def --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	  --layers M3 M4 M5 --out $@

# the reduced outline is a late change of the full one and keeps its scan chains
ifeq ($(VARIANT),reduced)
TOP_SCAN_ORDER := $(BUILD)/ofdm_cfr-full/scan_order.tsv
$(TOP_LAYOUT)/3_place.odb: $(TOP_SCAN_ORDER)
$(TOP_SCAN_ORDER):
	$(MAKE) --no-print-directory VARIANT=full place-top
endif

$(foreach stage,$(TOP_STAGES),$(eval $(TOP_LAYOUT)/$(word 2,$(subst :, ,$(stage))).odb: \
  ; mkdir -p $(TOP_LAYOUT)/logs && $$(TOP_ENV) $$(PNR) flow/ofdm_cfr/$(word 1,$(subst :, ,$(stage))).tcl > $(TOP_LAYOUT)/logs/$(word 1,$(subst :, ,$(stage))).log 2>&1 \
  || (tail -20 $(TOP_LAYOUT)/logs/$(word 1,$(subst :, ,$(stage))).log; exit 1)))

# the route stage writes the netlist beside its database
$(TOP_LAYOUT)/6_final.v: $(TOP_LAYOUT)/6_final.odb ;

floorplan-top: $(TOP_LAYOUT)/2_1_floorplan.odb
place-top: $(TOP_LAYOUT)/3_place.odb
cts-top: $(TOP_LAYOUT)/4_cts.odb
route-top: $(TOP_LAYOUT)/6_final.odb

# flat layout of the routed top, each slice instance replaced by the routed slice at its place and orientation;
# nothing is placed or routed again, and the merge stops where the result differs from the sum of its parts
FLAT_LAYOUT = $(BUILD)/ofdm_cfr_flat-$(VARIANT)
FLAT_LEFS := $(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef)
FLAT_ENV = FLAT_LEFS="$(FLAT_LEFS)" FLAT_BLOCK_LEF=$(SLICE_OUT)/views/cfr_slice.lef \
  FLAT_TOP_DEF=$(TOP_LAYOUT)/6_final.def FLAT_BLOCK_DEF=$(SLICE_OUT)/7_eco.def

$(FLAT_LAYOUT)/6_final.def: $(TOP_LAYOUT)/6_final.odb $(SLICE_OUT)/7_eco.odb flow/flatten.py
	mkdir -p $(FLAT_LAYOUT)/logs
	$(FLAT_ENV) FLAT_OUT_DEF=$@ openroad -no_splash -exit -python flow/flatten.py > $(FLAT_LAYOUT)/logs/flatten.log 2>&1 \
	  || (grep -v "^\[" $(FLAT_LAYOUT)/logs/flatten.log | tail -20; rm -f $@; exit 1)
	grep -A60 "^ *top *block" $(FLAT_LAYOUT)/logs/flatten.log

$(FLAT_LAYOUT)/6_final.odb: $(FLAT_LAYOUT)/6_final.def flow/flat_save.tcl
	FLAT_RESULTS=$(FLAT_LAYOUT) FLOW_THREADS=$(PNR_THREADS) $(PNR) flow/flat_save.tcl > $(FLAT_LAYOUT)/logs/save.log 2>&1 \
	  || (tail -20 $(FLAT_LAYOUT)/logs/save.log; exit 1)

# both levels' netlists from synthesis, for the equivalence of the flat layout
$(FLAT_LAYOUT)/1_synth.v: $(TOP_OUT)/1_synth.v $(SLICE_OUT)/1_synth.v
	mkdir -p $(FLAT_LAYOUT)
	cat $^ > $@

.PHONY: flat flat-demo signoff-flat
flat: $(FLAT_LAYOUT)/6_final.odb $(FLAT_LAYOUT)/1_synth.v

# the merge must stop when one slice instance is left out
flat-demo: $(TOP_LAYOUT)/6_final.odb $(SLICE_OUT)/7_eco.odb
	mkdir -p $(FLAT_LAYOUT)-demo
	if $(FLAT_ENV) FLAT_OUT_DEF=$(FLAT_LAYOUT)-demo/6_final.def FLAT_LEAVE_OUT='g_slice\[5\].u_slice' \
	  openroad -no_splash -exit -python flow/flatten.py > $(FLAT_LAYOUT)-demo/flatten.log 2>&1; then \
	  echo "flat-demo: the merge passed with a slice left out"; exit 1; fi
	grep "differ" $(FLAT_LAYOUT)-demo/flatten.log

# one flat sign-off on seven cores; make signoff runs both outlines side by side (signoff-flat-both), since
# each spends most of its time in single-process checks; a single run took up to 35 GB
SIGNOFF_FLAT_OPTIONS ?= -j 7
signoff-flat: flat $(TOP_LAYOUT)/6_final.gds
	signoff run signoff/ofdm_cfr_flat.toml -D variant=$(VARIANT) -D build=$(BUILD) --out $(SIGNOFF_OUT)/ofdm_cfr_flat-$(VARIANT) \
	  $(SIGNOFF_FLAT_OPTIONS) $(RECORD)

# both outlines' flat sign-offs side by side, each log printed when both have ended; fails if either fails
.PHONY: signoff-flat-both
signoff-flat-both:
	$(MAKE) --no-print-directory flat VARIANT=full
	$(MAKE) --no-print-directory flat VARIANT=reduced
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory signoff-flat VARIANT=full > $(SIGNOFF_OUT)/signoff-flat-full.log 2>&1 & full=$$!; \
	$(MAKE) --no-print-directory signoff-flat VARIANT=reduced > $(SIGNOFF_OUT)/signoff-flat-reduced.log 2>&1 & reduced=$$!; \
	wait $$full; full_rc=$$?; wait $$reduced; reduced_rc=$$?; \
	cat $(SIGNOFF_OUT)/signoff-flat-full.log $(SIGNOFF_OUT)/signoff-flat-reduced.log; \
	echo "flat sign-off exit codes: full $$full_rc, reduced $$reduced_rc"; \
	test $$full_rc -eq 0 -a $$reduced_rc -eq 0

# the flat layouts' physical and timing checks in make signoff: groups of sign-off checks on the flat layout of
# both outlines, each group in a folder of its own (ofdm_cfr_flat-VARIANT.GROUP); fails if a group fails or a check
# of it did not pass. Each group's sign-off process and its tools read the flat layout for themselves, so the
# groups' memory adds up (all eight groups of run 24 at once needed about 66 GB on this 47 GB machine), and
# scripts/flat_groups.py starts a group only while the estimated peaks of the running groups and its own fit
# FLAT_MEMORY_GB, and while the free memory covers what the running groups may still take; the first pending group
# in FLAT_GROUP_LIST's order that fits starts. Entries are VARIANT.GROUP=CHECKS:GB:CORES, GB the group's estimated
# peak resident memory, from run 24's measurements (a timing session about 10 GB, the power analysis 12, a tile of
# the routing check 17, the drc's cutting of its windows 18 and then 2 GB a core, lvs 25, lvs beside the frozen
# comparison 33, the placement, macro and grid checks 21). The reduced outline's layout group also compares it
# with the full outline's (frozen).
FLAT_CHECKS_timing := parasitics,slack,corners,electrical
FLAT_GROUP_LIST := full.timing=$(FLAT_CHECKS_timing):11:1 full.power=power,ir:12:2 reduced.layout=equiv,lvs,frozen:33:2 \
  full.drc=drc:20:8 full.routing=routing:19:2 reduced.drc=drc:20:8 reduced.routing=routing:19:2 \
  reduced.timing=$(FLAT_CHECKS_timing):11:1 reduced.power=power,ir:12:2 full.layout=equiv,lvs:25:2 \
  full.physical=placement,macros,grid:21:2 reduced.physical=placement,macros,grid:21:2
FLAT_VARIANTS := full reduced
FLAT_MEMORY_GB ?= 44
FLAT_GROUP_CORES ?= 2
FLAT_GROUP_OUT = $(SIGNOFF_OUT)/ofdm_cfr_flat-$(VARIANT).$(FLAT_GROUP)
# FLAT_HOLD: while this file exists (make signoff's hierarchical steps run beside the groups), the groups' budget
# is FLAT_HOLD_GB lower; those steps used up to 27.6 GB in run 24, mostly 10 to 20
FLAT_HOLD ?=
FLAT_HOLD_GB ?= 26
FLAT_SCHEDULE = python3 scripts/flat_groups.py --memory-gb $(FLAT_MEMORY_GB) --log-dir $(SIGNOFF_OUT) \
  $(if $(FLAT_HOLD),--hold $(FLAT_HOLD) --hold-gb $(FLAT_HOLD_GB)) --make "$(MAKE)" \
  $(filter $(addsuffix .%,$(FLAT_VARIANTS)),$(FLAT_GROUP_LIST))

.PHONY: signoff-flat-group signoff-flat-groups
signoff-flat-group: flat $(TOP_LAYOUT)/6_final.gds
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/ofdm_cfr_flat.toml -D variant=$(VARIANT) -D build=$(BUILD) --only $(FLAT_CHECKS) \
	  --out $(FLAT_GROUP_OUT) -j $(FLAT_GROUP_CORES) > $(FLAT_GROUP_OUT).log 2>&1 \
	  || { cat $(FLAT_GROUP_OUT).log; exit 1; }
	cat $(FLAT_GROUP_OUT).log
	for check in $$(echo $(FLAT_CHECKS) | tr , ' '); do \
	  grep -q "^PASS  $$check " $(FLAT_GROUP_OUT).log || { echo "flat $(VARIANT) $(FLAT_GROUP): $$check did not pass"; exit 1; }; \
	done

# the flat merges first, then the groups; each group's log follows the schedule's lines
signoff-flat-groups:
	$(foreach variant,$(FLAT_VARIANTS),$(MAKE) --no-print-directory flat gds-top VARIANT=$(variant);)
	mkdir -p $(SIGNOFF_OUT)
	$(FLAT_SCHEDULE); rc=$$?; \
	for job in $(filter $(addsuffix .%,$(FLAT_VARIANTS)),$(FLAT_GROUP_LIST)); do \
	  log=$(SIGNOFF_OUT)/ofdm_cfr_flat-$${job%%=*}.make.log; \
	  test -f $$log && grep -h -e "^[A-Z/]\{2,7\}  " -e "^SIGNOFF" -e "did not pass" $$log; \
	done; \
	test $$rc -eq 0

# the top's nets over the slices: their capacitance in the top's and in the flat extraction, and their
# delay on the two levels' parasitics and on the flat extraction, by layer
CROSS_OUT = $(SIGNOFF_OUT)/ofdm_cfr-$(VARIANT)/crossing
CROSS_FLAT_SPEF = $(SIGNOFF_OUT)/ofdm_cfr_flat-$(VARIANT).timing/parasitics/SS.spef
CROSS_ENV = CROSS_CORNER=SS CROSS_NETS=$(CROSS_OUT)/nets.txt FLOW_THREADS=$(PNR_THREADS) \
  CROSS_SLICE_NETLIST=$(SIGNOFF_OUT)/cfr_slice/layout/final.v CROSS_SLICE_SPEF=$(SIGNOFF_OUT)/cfr_slice/parasitics/SS.spef \
  CROSS_TOP_NETLIST=$(SIGNOFF_OUT)/ofdm_cfr-$(VARIANT)/layout/final.v \
  CROSS_TOP_SPEF=$(SIGNOFF_OUT)/ofdm_cfr-$(VARIANT)/parasitics/SS.spef \
  CROSS_FLAT_NETLIST=$(SIGNOFF_OUT)/ofdm_cfr_flat-$(VARIANT).timing/layout/final.v CROSS_FLAT_SPEF=$(CROSS_FLAT_SPEF)
CROSS_TABLE = python3 scripts/crossing_nets.py $(TOP_LAYOUT)/6_final.def --lef $(SLICE_OUT)/views/cfr_slice.lef \
  --top-spef $(SIGNOFF_OUT)/ofdm_cfr-$(VARIANT)/parasitics/SS.spef --flat-spef $(CROSS_FLAT_SPEF)

.PHONY: crossing-nets
crossing-nets:
	mkdir -p $(CROSS_OUT)
	$(CROSS_TABLE) --list $(CROSS_OUT)/nets.txt > /dev/null
	for parasitics in levels flat; do \
	  $(CROSS_ENV) CROSS_PARASITICS=$$parasitics CROSS_OUT=$(CROSS_OUT)/delays_$$parasitics.tsv \
	    $(PNR) flow/crossing_delays.tcl > $(CROSS_OUT)/delays_$$parasitics.log 2>&1 \
	    || { tail -20 $(CROSS_OUT)/delays_$$parasitics.log; exit 1; }; \
	  grep "^crossing delays" $(CROSS_OUT)/delays_$$parasitics.log; \
	done
	$(CROSS_TABLE) --top-delays $(CROSS_OUT)/delays_levels.tsv --flat-delays $(CROSS_OUT)/delays_flat.tsv \
	  --nets $(CROSS_OUT)/nets.tsv --title "ofdm_cfr-$(VARIANT)" --table $(CROSS_OUT)/table.rst

# the flat layouts' constraint audits and goals, outside make signoff: each audit asks the timer about
# every port on the flat netlist; the testbench and placement checks give the goals their figures
FLAT_AUDIT_CHECKS := constrained,clocks,exceptions,sdc,bench,placement,goals
.PHONY: signoff-flat-audits
signoff-flat-audits: flat $(TOP_LAYOUT)/6_final.gds
	signoff run signoff/ofdm_cfr_flat.toml -D variant=$(VARIANT) -D build=$(BUILD) --only $(FLAT_AUDIT_CHECKS) \
	  --out $(SIGNOFF_OUT)/ofdm_cfr_flat-$(VARIANT).audits $(SIGNOFF_FLAT_OPTIONS)

# pictures of each net's drop over the die from the flat sign-off's drop analysis, for the README;
# IR_MAP_RUN names the sign-off folder, such as that of a partial run (--only ir)
IR_MAP_RUN ?= $(SIGNOFF_OUT)/ofdm_cfr_flat-$(VARIANT).power
.PHONY: ir-map
ir-map:
	python3 scripts/ir_map.py $(IR_MAP_RUN)/ir/VDD.voltage.csv --width 896 --height $(IR_TOP_HEIGHT) \
	  --volts 0.7 --scale 2 --out doc/images/flat_ir_$(VARIANT)_vdd.png
	python3 scripts/ir_map.py $(IR_MAP_RUN)/ir/VSS.voltage.csv --width 896 --height $(IR_TOP_HEIGHT) \
	  --volts 0.7 --ground --scale 2 --out doc/images/flat_ir_$(VARIANT)_vss.png

# the constraints as the hierarchical and the flat sign-off resolved them, from the timing sessions of
# the flat layout's timing group
FLAT_TIMING_RUN = $(SIGNOFF_OUT)/ofdm_cfr_flat-$(VARIANT).timing
.PHONY: compare-constraints compare-constraints-demo
compare-constraints:
	python3 scripts/compare_constraints.py $(SIGNOFF_OUT)/ofdm_cfr-$(VARIANT) $(FLAT_TIMING_RUN)

# the comparison must fail when the flat run has lost one port budget
CONSTRAINTS_DEMO = $(SIGNOFF_OUT)/ofdm_cfr_flat-$(VARIANT)-constraints-demo
compare-constraints-demo:
	rm -rf $(CONSTRAINTS_DEMO)
	for mode in func shift; do for corner in SS TT FF; do \
	  mkdir -p $(CONSTRAINTS_DEMO)/timing/$$mode/$$corner; \
	  cp $(FLAT_TIMING_RUN)/timing/$$mode/$$corner/sta.tsv $(CONSTRAINTS_DEMO)/timing/$$mode/$$corner; \
	done; done
	sed -i '0,/^sdc\tset_input_delay/{/^sdc\tset_input_delay/d}' $(CONSTRAINTS_DEMO)/timing/func/SS/sta.tsv
	if python3 scripts/compare_constraints.py $(SIGNOFF_OUT)/ofdm_cfr-$(VARIANT) $(CONSTRAINTS_DEMO) \
	  > $(CONSTRAINTS_DEMO)/compare.log; then echo "compare-constraints-demo: a lost port budget passed"; exit 1; fi
	grep "FAIL" $(CONSTRAINTS_DEMO)/compare.log

# stream of the routed top, with the slice's own stream merged in
TOP_LEFS := $(SLICE_LEFS) $(abspath $(SLICE_OUT)/views/cfr_slice.lef)
$(TOP_LAYOUT)/6_final.gds: $(TOP_LAYOUT)/6_final.odb $(SLICE_OUT)/7_eco.gds flow/gds.py
	klayout -zz -r flow/gds.py -rd layout_def=$(TOP_LAYOUT)/6_final.def -rd out=$@ -rd lefs="$(TOP_LEFS)" \
	  -rd gds="$(CELL_STREAMS) $(SLICE_OUT)/7_eco.gds" -rd tech=$(PLATFORM)/KLayout/asap7.lyt > $(TOP_LAYOUT)/logs/gds.log 2>&1

gds-top: $(TOP_LAYOUT)/6_final.gds

image-top: $(TOP_LAYOUT)/$(IMAGE_STAGE).odb
	IMAGE_DEF=$(TOP_LAYOUT)/$(IMAGE_STAGE).def IMAGE_PNG=$(TOP_LAYOUT)/$(IMAGE_STAGE).png \
	IMAGE_LEFS="$(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(SLICE_OUT)/views/cfr_slice.lef" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(TOP_LAYOUT)/logs/image.log 2>&1

TOP_CHECK_STAGE ?= 3_place
check-top: $(TOP_LAYOUT)/$(TOP_CHECK_STAGE).odb
	python3 scripts/check_floorplan.py ofdm_cfr $(TOP_LAYOUT)/$(TOP_CHECK_STAGE).def --vars $(TOP_VARS) --variant $(VARIANT) \
	  --lef $(SLICE_OUT)/views/cfr_slice.lef $(if $(TOP_OUTLINE),--outline "$(TOP_OUTLINE)") \
	  $(if $(filter reduced,$(VARIANT)),--compare $(BUILD)/ofdm_cfr-full/$(TOP_CHECK_STAGE).def)

early-top: $(TOP_LAYOUT)/3_place.odb
	signoff run signoff/ofdm_cfr.toml -D variant=$(VARIANT) -D build=$(BUILD) --early $(TOP_LAYOUT)/3_place.def \
	  --out $(SIGNOFF_OUT)/ofdm_cfr-$(VARIANT).early

# the floorplan check must fail on a layout whose first buffer macro is turned round
check-demo: $(SLICE_OUT)/3_place.odb
	sed '0,/fakeram_256x128 + \(PLACED\|FIXED\) \(.*\) FN ;/s//fakeram_256x128 + \1 \2 N ;/' $(SLICE_OUT)/3_place.def \
	  > $(SLICE_OUT)/turned_macro.def
	if python3 scripts/check_floorplan.py cfr_slice $(SLICE_OUT)/turned_macro.def --vars $(SLICE_VARS) \
	  > $(SLICE_OUT)/logs/check_demo.log; then echo "the floorplan check passed a turned macro"; exit 1; fi
	grep "FAIL  buffer macro orientation" $(SLICE_OUT)/logs/check_demo.log

# the top's floorplan check must fail when the slice's supply pins are cut under the top's M6 straps
.PHONY: check-pins-demo
check-pins-demo: $(TOP_LAYOUT)/3_place.odb
	python3 scripts/cut_supply_pins.py $(SLICE_OUT)/views/cfr_slice.abstract.lef --layer M5 --nets VDD VSS --pitch 5.4 \
	  --phase 2.133 --out $(TOP_LAYOUT)/logs/cut_under_straps.lef > /dev/null
	if python3 scripts/check_floorplan.py ofdm_cfr $(TOP_LAYOUT)/3_place.def --vars $(TOP_VARS) --variant $(VARIANT) \
	  --lef $(TOP_LAYOUT)/logs/cut_under_straps.lef $(if $(TOP_OUTLINE),--outline "$(TOP_OUTLINE)") \
	  > $(TOP_LAYOUT)/logs/check_pins_demo.log; then echo "the floorplan check passed supply pins cut under the top's straps"; exit 1; fi
	grep "FAIL  supply pin pieces" $(TOP_LAYOUT)/logs/check_pins_demo.log

# reference model and its cases
model:
	python3 model/gen_cases.py

check-model:
	python3 model/check_model.py

# checks of the project's own
design-files:
	python3 scripts/design_files.py

VT_NETLIST ?= $(SLICE_OUT)/1_synth.v
vt-mix: $(VT_NETLIST)
	python3 scripts/vt_mix.py $<

# sign-off checks on the sources
design:
	signoff run signoff/cfr_slice.toml --only lock,design --out $(SIGNOFF_OUT)/cfr_slice.design
	signoff run signoff/ofdm_cfr.toml --only lock,design --out $(SIGNOFF_OUT)/ofdm_cfr.design

# whole sign-off runs, the slice first, since the top needs its pass; the top is built on the views of
# the routed slice. The layouts and the flat merges come first; the flat groups (signoff-flat-groups) then run in
# the background beside the hierarchical steps, with a lower memory budget while those run, and the steps that
# read the flat timing group come last.
# every step runs, and the last line counts them
SIGNOFF_FIRST := flat:VARIANT=full flat:VARIANT=reduced gds-top:VARIANT=full gds-top:VARIANT=reduced
SIGNOFF_STEPS := bench-directed signoff-slice scan-shift-slice:SCAN_SLICE_STAGE=7_eco check-slice:SLICE_CHECK_STAGE=7_eco \
  vt-mix:VT_NETLIST=$(SLICE_OUT)/7_eco.v \
  check-top:VARIANT=full:TOP_CHECK_STAGE=6_final check-top:VARIANT=reduced:TOP_CHECK_STAGE=6_final \
  vt-mix:VT_NETLIST=$(BUILD)/ofdm_cfr-full/6_final.v \
  signoff-top:VARIANT=full signoff-top:VARIANT=reduced scan-shift-top:VARIANT=full scan-shift-top:VARIANT=reduced \
  flat-timing:VARIANT=full flat-timing:VARIANT=reduced clock-report:VARIANT=full clock-report:VARIANT=reduced \
  ir-top:VARIANT=full ir-top:VARIANT=reduced \
  vt-mix:VT_NETLIST=$(BUILD)/ofdm_cfr-reduced/6_final.v handoff compare-pins compare-pins-demo flat-demo
SIGNOFF_LAST := compare-constraints:VARIANT=full compare-constraints:VARIANT=reduced compare-constraints-demo \
  crossing-nets:VARIANT=full crossing-nets:VARIANT=reduced
SIGNOFF_HOLD = $(SIGNOFF_OUT)/hierarchical-steps.running

signoff:
	passed=0; failed=0; \
	step() { \
	  set -- $$(echo $$1 | tr : ' '); echo "== $$* ($$(date +%H:%M:%S))"; \
	  if $(MAKE) --no-print-directory "$$@" SLICE_VIEW_STAGE=7_eco; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "failed: $$*"; fi; \
	}; \
	for s in $(SIGNOFF_FIRST); do step $$s; done; \
	mkdir -p $(SIGNOFF_OUT); touch $(SIGNOFF_HOLD); \
	echo "== signoff-flat-groups in the background ($$(date +%H:%M:%S)), its output in $(SIGNOFF_OUT)/flat-groups.log"; \
	$(MAKE) --no-print-directory signoff-flat-groups SLICE_VIEW_STAGE=7_eco FLAT_HOLD=$(SIGNOFF_HOLD) \
	  > $(SIGNOFF_OUT)/flat-groups.log 2>&1 & groups=$$!; \
	for s in $(SIGNOFF_STEPS); do step $$s; done; \
	rm -f $(SIGNOFF_HOLD); \
	echo "== waiting for signoff-flat-groups ($$(date +%H:%M:%S))"; \
	if wait $$groups; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "failed: signoff-flat-groups"; fi; \
	cat $(SIGNOFF_OUT)/flat-groups.log; \
	for s in $(SIGNOFF_LAST); do step $$s; done; \
	echo "$$passed passed, $$failed failed ($$(date +%H:%M:%S))"; \
	test $$failed -eq 0

# RECORD=--record renews runs/signoff.csv, which is then committed
RECORD ?=
signoff-slice: $(SLICE_OUT)/7_eco.gds
	signoff run signoff/cfr_slice.toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/cfr_slice $(RECORD)

signoff-top: $(TOP_LAYOUT)/6_final.gds
	signoff run signoff/ofdm_cfr.toml -D variant=$(VARIANT) -D build=$(BUILD) --out $(SIGNOFF_OUT)/ofdm_cfr-$(VARIANT) $(RECORD)

bench: bench-slice bench-top

bench-slice:
	signoff run signoff/cfr_slice.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/cfr_slice.bench

bench-top:
	signoff run signoff/ofdm_cfr.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ofdm_cfr.bench

# continuous integration
# every step runs, and the last line counts them
CI_STEPS := design-files check-model bench-slice bench-top bench-width place-slice check-slice xcheck scan-shift-slice check-demo equiv-slice early-slice \
  views-slice synth-top place-top check-top check-pins-demo early-top

ci:
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/cfr_slice $(BUILD)/ofdm_cfr $(BUILD)/ofdm_cfr-* $(SIGNOFF_OUT)

# four-state simulation of the block from an unknown state, with resets of minimum length
VERIF_OUT := build/verif
XCHECK_FILES := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  $(TOP_RTL) tb/xcheck/ofdm_cfr_xcheck_tb.sv

.PHONY: xcheck
xcheck:
	mkdir -p $(VERIF_OUT)/xcheck
	$(SIM) $(SIM_OPTIONS) $(XCHECK_FILES) $(XCHECK_ARGS) > $(VERIF_OUT)/xcheck/xcheck.log 2>&1 \
	  || (tail -20 $(VERIF_OUT)/xcheck/xcheck.log; exit 1)
	tail -1 $(VERIF_OUT)/xcheck/xcheck.log

# directed runs of the top testbench, too long for CI and for the sign-off's bench runs; each run must end
# in BENCH PASS
DIRECTED_RUNS := pass_end_reset twiddle_reset
DIRECTED_FILES := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  $(TOP_RTL) tb/ofdm_cfr_tb.sv

.PHONY: bench-directed
bench-directed:
	mkdir -p $(VERIF_OUT)/directed
	failed=0; \
	for run in $(DIRECTED_RUNS); do \
	  log=$(VERIF_OUT)/directed/$$run.log; \
	  $(SIM) $(SIM_OPTIONS) $(DIRECTED_FILES) +test=$$run $(DIRECTED_ARGS) > $$log 2>&1 || failed=1; \
	  if grep -qx "BENCH PASS" $$log; then tail -2 $$log; else tail -20 $$log; echo "failed: $$run"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# the top testbench's run width, which plays the case made for the package's butterfly width on every
# antenna: with the package as written, and with a copy of it in which only BUTTERFLY_WIDTH differs, at
# the other end of its accepted range (20); each run must end in BENCH PASS
BENCH_WIDTHS := 20
BENCH_WIDTH_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: bench-width
bench-width:
	mkdir -p $(VERIF_OUT)/width
	failed=0; \
	for width in package $(BENCH_WIDTHS); do \
	  log=$(VERIF_OUT)/width/width-$$width.log; \
	  package=rtl/cfr_pkg.sv; \
	  if [ $$width != package ]; then \
	    package=$(VERIF_OUT)/width/$$width/cfr_pkg.sv; mkdir -p $(VERIF_OUT)/width/$$width; \
	    sed -E "s/^( *localparam int BUTTERFLY_WIDTH = )[0-9]+;/\1$$width;/" rtl/cfr_pkg.sv > $$package; \
	    if ! grep -qx "  localparam int BUTTERFLY_WIDTH = $$width;" $$package; then \
	      echo "no BUTTERFLY_WIDTH line in rtl/cfr_pkg.sv to set to $$width"; failed=1; continue; \
	    fi; \
	  fi; \
	  $(SIM) $(SIM_OPTIONS) $(BENCH_WIDTH_MODELS) $$package $(filter-out rtl/cfr_pkg.sv,$(TOP_RTL)) tb/ofdm_cfr_tb.sv \
	    +test=width > $$log 2>&1 || failed=1; \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "width $$width: $$(tail -2 $$log | head -1)"; \
	  else tail -20 $$log; echo "failed: width $$width"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# scan shift through every chain of the placed slice, on the kit's cell models
STDCELL_MODELS := $(addprefix $(PLATFORM)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
# of the placed slice in CI, of the routed one (7_eco) in make signoff
SCAN_SLICE_STAGE ?= 3_place
SCAN_SLICE_NETLIST := $(SLICE_OUT)/$(SCAN_SLICE_STAGE).v
SCAN_SLICE_OUT := $(VERIF_OUT)/scan/cfr_slice-$(SCAN_SLICE_STAGE)

.PHONY: scan-shift-slice
scan-shift-slice: $(SLICE_OUT)/$(SCAN_SLICE_STAGE).odb
	python3 scripts/scan_shift.py $(SCAN_SLICE_NETLIST) --top cfr_slice --chains 4 --out $(SCAN_SLICE_OUT)
	$(SIM) $(SIM_OPTIONS) $(STDCELL_MODELS) tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
	  $(SCAN_SLICE_OUT)/netlist.v tb/scan/cfr_slice_scan_tb.sv $$(cat $(SCAN_SLICE_OUT)/chains.args) \
	  > $(SCAN_SLICE_OUT)/shift.log 2>&1 || (tail -20 $(SCAN_SLICE_OUT)/shift.log; exit 1)
	tail -1 $(SCAN_SLICE_OUT)/shift.log

# scan shift through the top's eighteen chains on the routed netlists, the slices' own chains included
SCAN_TOP_NETLIST ?= $(TOP_LAYOUT)/6_final.v
SCAN_TOP_SLICE_NETLIST ?= $(SLICE_OUT)/7_eco.v
SCAN_TOP_OUT = $(VERIF_OUT)/scan/ofdm_cfr-$(VARIANT)
SCAN_TOP_FILES := $(STDCELL_MODELS) tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv

.PHONY: scan-shift-top scan-shift-top-demo
scan-shift-top: $(TOP_LAYOUT)/6_final.odb $(SLICE_OUT)/7_eco.odb
	python3 scripts/scan_shift.py $(SCAN_TOP_NETLIST) --top ofdm_cfr --chains 18 \
	  --block cfr_slice=$(SCAN_TOP_SLICE_NETLIST) --out $(SCAN_TOP_OUT)
	$(SIM) $(SIM_OPTIONS) $(SCAN_TOP_FILES) $(SCAN_TOP_OUT)/netlist.v tb/scan/ofdm_cfr_scan_tb.sv \
	  $$(cat $(SCAN_TOP_OUT)/chains.args) > $(SCAN_TOP_OUT)/shift.log 2>&1 || (tail -20 $(SCAN_TOP_OUT)/shift.log; exit 1)
	tail -1 $(SCAN_TOP_OUT)/shift.log

# the same shift with scan_in[4] and scan_in[10] swapped, two chains of equal length and inversion, which
# only their different patterns tell apart; it must fail
scan-shift-top-demo: scan-shift-top
	mkdir -p $(SCAN_TOP_OUT)-swapped
	sed 's/(scan_in\[4\])/(scan_in[10])/; t; s/(scan_in\[10\])/(scan_in[4])/' $(SCAN_TOP_OUT)/netlist.v \
	  > $(SCAN_TOP_OUT)-swapped/netlist.v
	if $(SIM) $(SIM_OPTIONS) $(SCAN_TOP_FILES) $(SCAN_TOP_OUT)-swapped/netlist.v tb/scan/ofdm_cfr_scan_tb.sv \
	  $$(cat $(SCAN_TOP_OUT)/chains.args) > $(SCAN_TOP_OUT)-swapped/shift.log 2>&1; then \
	  echo "the scan shift simulation passed with two scan inputs swapped"; exit 1; fi
	grep "SCAN FAIL" $(SCAN_TOP_OUT)-swapped/shift.log

# flat timing of the block across the slice boundary, from the sign-off runs' netlists and parasitics,
# one session for each mode and corner
# It reads the top's extraction, which sees the slices as abstracts, and leaves the port paths out, so it
# is blind to the load that the slices' metal adds to the top's wires over them; the flat layout's timing
# group (signoff-flat-groups) reads the flat extraction, and crossing-nets tells the difference.
FLAT_RUNS := func:SS:setup func:FF:hold shift:SS:setup shift:FF:hold
FLAT_SLICE := $(SIGNOFF_OUT)/cfr_slice
FLAT_TOP = $(SIGNOFF_OUT)/ofdm_cfr-$(VARIANT)

.PHONY: flat-timing
flat-timing:
	failed=0; \
	for run in $(FLAT_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); \
	  log=$(FLAT_TOP)/flat_$$1_$$2.log; \
	  FLAT_MODE=$$1 FLAT_CORNER=$$2 FLAT_CHECK=$$3 FLAT_REPORT=$(FLAT_TOP)/flat_$$1_$$2.rpt \
	    FLAT_SLICE_NETLIST=$(FLAT_SLICE)/layout/final.v FLAT_SLICE_SPEF=$(FLAT_SLICE)/parasitics/$$2.spef \
	    FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$$2.spef \
	    FLOW_THREADS=$(PNR_THREADS) $(PNR) flow/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep "^flat" $$log || { echo "flat timing $$run did not finish"; failed=1; }; \
	done; \
	test $$failed -eq 0

# static IR drop of the top's grid, each slice's current spread over its M5 straps
IR_TOP_HEIGHT = $(if $(filter reduced,$(VARIANT)),$(shell awk 'BEGIN { print $(word 2,$(TOP_OUTLINE)) - $(word 3,$(TOP_OUTLINE)) }'),$(word 2,$(TOP_OUTLINE)))
IR_TOP_OUT = $(SIGNOFF_OUT)/ofdm_cfr-$(VARIANT)

.PHONY: ir-top
ir-top:
	OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 python3 scripts/ir_grid.py $(TOP_LAYOUT)/6_final.def \
	  --lef $(SLICE_OUT)/views/cfr_slice.lef --power $(IR_TOP_OUT)/power/instances.tsv \
	  --slice-report $(SIGNOFF_OUT)/cfr_slice/report.json \
	  --width $(word 1,$(TOP_OUTLINE)) --height $(IR_TOP_HEIGHT) --out $(IR_TOP_OUT)/ir_grid.rpt $(IR_OPTIONS)

# clock insertion and skew of each level, from the sign-off runs' netlists and parasitics, one session for
# each mode and corner; the top adds the slice's mean register insertion from the slice's own report
CLOCK_RUNS := func:SS func:TT func:FF shift:SS shift:TT shift:FF
CLOCK_SLICE := $(SIGNOFF_OUT)/cfr_slice
CLOCK_TOP = $(SIGNOFF_OUT)/ofdm_cfr-$(VARIANT)

.PHONY: clock-report clock-report-slice clock-report-top
clock-report: clock-report-slice clock-report-top

clock-report-slice:
	failed=0; \
	for run in $(CLOCK_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); \
	  log=$(CLOCK_SLICE)/clock_$$1_$$2.log; \
	  CLOCK_LEVEL=cfr_slice CLOCK_MODE=$$1 CLOCK_CORNER=$$2 CLOCK_REPORT=$(CLOCK_SLICE)/clock_$$1_$$2.rpt \
	    CLOCK_NETLIST=$(CLOCK_SLICE)/layout/final.v CLOCK_SPEF=$(CLOCK_SLICE)/parasitics/$$2.spef \
	    FLOW_THREADS=$(PNR_THREADS) $(PNR) flow/clock_report.tcl > $$log 2>&1 || failed=1; \
	  grep "^clock " $$log || { echo "clock report $$run did not finish"; grep "Error" $$log; failed=1; }; \
	done; \
	test $$failed -eq 0

clock-report-top:
	failed=0; \
	for run in $(CLOCK_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); \
	  log=$(CLOCK_TOP)/clock_$$1_$$2.log; \
	  CLOCK_LEVEL=ofdm_cfr CLOCK_MODE=$$1 CLOCK_CORNER=$$2 CLOCK_REPORT=$(CLOCK_TOP)/clock_$$1_$$2.rpt \
	    CLOCK_NETLIST=$(CLOCK_TOP)/layout/final.v CLOCK_SPEF=$(CLOCK_TOP)/parasitics/$$2.spef \
	    CLOCK_SLICE_NETLIST=$(CLOCK_SLICE)/layout/final.v CLOCK_SLICE_SPEF=$(CLOCK_SLICE)/parasitics/$$2.spef \
	    FLOW_THREADS=$(PNR_THREADS) $(PNR) flow/clock_report.tcl > $$log 2>&1 || failed=1; \
	  grep "^clock " $$log || { echo "clock report $$run did not finish"; grep "Error" $$log; failed=1; }; \
	done; \
	test $$failed -eq 0

# hand-off views of a signed-off build, one folder for each level and outline
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/common.tcl $(wildcard flow/handoff/*.tcl) scripts/handoff_check.py

.PHONY: handoff
handoff: $(HANDOFF_OUT)/logs/cfr_slice/check.rpt $(HANDOFF_OUT)/logs/ofdm_cfr-full/check.rpt \
  $(HANDOFF_OUT)/logs/ofdm_cfr-reduced/check.rpt

# wires and abstract, a timing model a corner where the level has none yet, and for each mode and corner
# the resolved constraints with their timing on the database, then the same timing read from the views
HANDOFF_DIR = $(HANDOFF_OUT)/$(HANDOFF_NAME)
HANDOFF_LOGS = $(HANDOFF_OUT)/logs/$(HANDOFF_NAME)
HANDOFF_SESSION = $(HANDOFF_ENV) FLOW_RESULTS=$(HANDOFF_DIR) FLOW_THREADS=$(PNR_THREADS) HANDOFF_DB=$(HANDOFF_LAYOUT).odb \
  HANDOFF_WORK=$(HANDOFF_LOGS) HANDOFF_CORNERS="$(HANDOFF_CORNERS)"

define handoff_views
rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
cp $(HANDOFF_LAYOUT).gds $(HANDOFF_DIR)/$(HANDOFF_LEVEL).gds
cp $(HANDOFF_LAYOUT).v $(HANDOFF_DIR)/$(HANDOFF_LEVEL).v
$(HANDOFF_SESSION) FLOW_CORNER=$(firstword $(HANDOFF_CORNERS)) $(PNR) flow/handoff/layout.tcl \
  > $(HANDOFF_LOGS)/layout.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/layout.log; exit 1)
for corner in $(HANDOFF_MODEL_CORNERS); do \
  $(HANDOFF_SESSION) FLOW_CORNER=$$corner $(PNR) flow/handoff/views.tcl \
    > $(HANDOFF_LOGS)/views_$$corner.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/views_$$corner.log; exit 1); \
done
endef

define handoff_check
for mode in $(HANDOFF_MODES); do \
  for corner in $(HANDOFF_CORNERS); do \
    log=$(HANDOFF_LOGS)/constraints_$${mode}_$$corner.log; \
    $(HANDOFF_SESSION) FLOW_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/$(HANDOFF_LEVEL).$$mode.sdc \
      $(PNR) flow/handoff/constraints.tcl > $$log 2>&1 || (tail -20 $$log; exit 1); \
    log=$(HANDOFF_LOGS)/check_$${mode}_$$corner.log; \
    $(HANDOFF_SESSION) FLOW_CORNER=$$corner HANDOFF_MODE=$$mode $(PNR) flow/handoff/check.tcl > $$log 2>&1 \
      || (tail -20 $$log; exit 1); \
  done; \
done
python3 scripts/handoff_check.py $(HANDOFF_DIR) --level $(HANDOFF_LEVEL) --def $(HANDOFF_LAYOUT).def \
  --netlist $(HANDOFF_LAYOUT).v --logs $(HANDOFF_LOGS) $(HANDOFF_CHECK_OPTIONS) > $(HANDOFF_LOGS)/check.log \
  || (grep -e FAIL $(HANDOFF_LOGS)/check.log; exit 1)
mv $(HANDOFF_LOGS)/check.log $@
tail -1 $@
endef

# the slice's abstract and timing models are those that the tops were built on
$(HANDOFF_OUT)/logs/cfr_slice/check.rpt: HANDOFF_NAME = cfr_slice
$(HANDOFF_OUT)/logs/cfr_slice/check.rpt: HANDOFF_LEVEL = cfr_slice
$(HANDOFF_OUT)/logs/cfr_slice/check.rpt: HANDOFF_LAYOUT = $(SLICE_OUT)/7_eco
$(HANDOFF_OUT)/logs/cfr_slice/check.rpt: HANDOFF_MODEL_CORNERS =
$(HANDOFF_OUT)/logs/cfr_slice/check.rpt: HANDOFF_ENV = FLOW_LEVEL=cfr_slice FLOW_VARS=$(SLICE_VARS) \
  FLOW_SDC=constraints/cfr_slice.func.sdc
$(HANDOFF_OUT)/logs/cfr_slice/check.rpt: $(addprefix $(SLICE_OUT)/,7_eco.odb 7_eco.def 7_eco.v 7_eco.gds views/cfr_slice_SS.lib) \
  constraints/cfr_slice.func.sdc constraints/cfr_slice.shift.sdc $(SLICE_VARS) $(HANDOFF_SCRIPTS)
	$(handoff_views)
	cp $(SLICE_OUT)/views/cfr_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_OUT)/views/cfr_slice_$(corner).lib) $(HANDOFF_DIR)
	$(handoff_check)

# the tops, timed with the slice's models
$(HANDOFF_OUT)/logs/ofdm_cfr-%/check.rpt: HANDOFF_NAME = ofdm_cfr-$*
$(HANDOFF_OUT)/logs/ofdm_cfr-%/check.rpt: HANDOFF_LEVEL = ofdm_cfr
$(HANDOFF_OUT)/logs/ofdm_cfr-%/check.rpt: HANDOFF_LAYOUT = $(BUILD)/ofdm_cfr-$*/6_final
$(HANDOFF_OUT)/logs/ofdm_cfr-%/check.rpt: HANDOFF_MODEL_CORNERS = $(HANDOFF_CORNERS)
$(HANDOFF_OUT)/logs/ofdm_cfr-%/check.rpt: HANDOFF_ENV = FLOW_LEVEL=ofdm_cfr FLOW_VARS=$(TOP_VARS) FLOW_VARIANT=$* \
  FLOW_SDC=constraints/ofdm_cfr.func.sdc HANDOFF_ABSTRACT=1 \
  FLOW_BLOCK_VIEWS="$(HANDOFF_OUT)/cfr_slice/cfr_slice.lef $(HANDOFF_OUT)/cfr_slice/cfr_slice_SS.lib"
$(HANDOFF_OUT)/logs/ofdm_cfr-%/check.rpt: HANDOFF_CHECK_OPTIONS = --block-gds $(HANDOFF_OUT)/cfr_slice/cfr_slice.gds --clocks clk pclk
$(HANDOFF_OUT)/logs/ofdm_cfr-%/check.rpt: $(BUILD)/ofdm_cfr-%/6_final.odb $(BUILD)/ofdm_cfr-%/6_final.def \
  $(BUILD)/ofdm_cfr-%/6_final.v $(BUILD)/ofdm_cfr-%/6_final.gds $(HANDOFF_OUT)/logs/cfr_slice/check.rpt \
  constraints/ofdm_cfr.func.sdc constraints/ofdm_cfr.shift.sdc $(TOP_VARS) $(HANDOFF_SCRIPTS)
	$(handoff_views)
	$(handoff_check)

# the kept edges of both outlines' abstracts, as integration reads them
.PHONY: compare-pins compare-pins-demo
compare-pins: $(HANDOFF_OUT)/logs/ofdm_cfr-full/check.rpt $(HANDOFF_OUT)/logs/ofdm_cfr-reduced/check.rpt
	python3 scripts/compare_lef_pins.py $(HANDOFF_OUT)/ofdm_cfr-full/ofdm_cfr.lef $(HANDOFF_OUT)/ofdm_cfr-reduced/ofdm_cfr.lef

# the comparison must fail on an abstract whose first west data pin has moved by 0.2 um
compare-pins-demo: $(HANDOFF_OUT)/logs/ofdm_cfr-reduced/check.rpt
	line=$$(grep -n "PIN pc_data\[0\]$$" $(HANDOFF_OUT)/ofdm_cfr-reduced/ofdm_cfr.lef | cut -d: -f1); \
	awk -v at=$$((line + 5)) 'NR == at { $$3 += 0.2; $$5 += 0.2 } { print }' $(HANDOFF_OUT)/ofdm_cfr-reduced/ofdm_cfr.lef \
	  > $(HANDOFF_OUT)/logs/moved_pin.lef; \
	if python3 scripts/compare_lef_pins.py $(HANDOFF_OUT)/ofdm_cfr-full/ofdm_cfr.lef $(HANDOFF_OUT)/logs/moved_pin.lef; then \
	  echo "compare-pins-demo: a moved pin passed"; exit 1; fi

# pin tables of both routed outlines for the integration notes
doc/pins.rst: $(BUILD)/ofdm_cfr-full/6_final.odb $(BUILD)/ofdm_cfr-reduced/6_final.odb scripts/pin_table.py
	python3 scripts/pin_table.py full=$(BUILD)/ofdm_cfr-full/6_final.def \
	  reduced=$(BUILD)/ofdm_cfr-reduced/6_final.def --out $@

# floorplan picture of the routed full outline for the README
FLOORPLAN_LEFS := $(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(SLICE_OUT)/views/cfr_slice.lef
doc/images/top_full_floorplan.png: $(BUILD)/ofdm_cfr-full/6_final.odb flow/floorplan_image.tcl
	IMAGE_DEF=$(BUILD)/ofdm_cfr-full/6_final.def IMAGE_PNG=$@ IMAGE_LEFS="$(FLOORPLAN_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/floorplan_image.tcl \
	  > $(BUILD)/ofdm_cfr-full/logs/floorplan_image.log 2>&1

.PHONY: pin-table image-floorplan
pin-table: doc/pins.rst
image-floorplan: doc/images/top_full_floorplan.png
