# Grid spreader implementation

NUM_CORES ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# speed grade: the core clock in MHz, 1100 or 1000, which the functional constraints read
# The layout is built and closed at 1100. Sign-off times the same layout at both grades.
GRADE_MHZ ?= 1100
export GRADE_MHZ

PART = ljpme_partition
TOP = ljpme_spreader
SYN_DIR = $(BUILD)/syn
PART_DIR = $(BUILD)/$(PART)
TOP_DIR = $(BUILD)/$(TOP)

# Each level's layout runs on a fixed number of threads, so that a rebuild repeats its recorded layout exactly:
# eight threads for each level from release 2.0 (runs p23 and t15).
PART_THREADS = 8
TOP_THREADS = 8
$(PART_DIR)/%: NUM_CORES = $(PART_THREADS)
$(TOP_DIR)/%: NUM_CORES = $(TOP_THREADS)

# kit views: slow corner, three thresholds, standard cells ahead of macros
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_NAMES = RVT LVT SLVT
SS_LIBS = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIB = $(LIB_DIR)/fakeram_256x128.lib
REGFILE_LIB = $(LIB_DIR)/fakeregfile_64x64.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
REGFILE_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Synthesis prices SLVT above its share of area, to keep it under a quarter of the cells.
SLVT_PRICE = 0.08

# Flops without a scan twin, asynchronous ones and the kit's smallest sizes stay out.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

export PLATFORM_DIR TECH_LEF SC_LEF DONT_USE_CELLS NUM_CORES

# sources and constraints
PKG = rtl/ljpme_pkg.sv
PART_RTL ?= $(PKG) rtl/lib/clock_gate.sv rtl/lib/sram_256x128.sv $(sort $(wildcard rtl/partition/*.sv))
TOP_RTL ?= $(PKG) $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/partition/ljpme_partition.sv
PART_SDC ?= constraints/ljpme_partition.func.sdc
TOP_SDC ?= constraints/ljpme_spreader.func.sdc
SDC_READ_DIR = /opt/signoff

PART_NETLIST = $(SYN_DIR)/$(PART)/$(PART).v
TOP_NETLIST = $(SYN_DIR)/$(TOP)/$(TOP).v

# Rewrite a stamp only when the content of its inputs or its settings changes, so that make follows content, not dates.
define stamp
	@mkdir -p $(dir $@)
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# The picture scripts draw layouts and build none, so they stay out of the stages' inputs.
FLOW_COMMON = $(sort $(filter-out flow/common/picture.tcl flow/common/routed_picture.tcl,$(wildcard flow/common/*.tcl)))

# partition synthesis
# Synthesis leaves scan_en free, so that the scan flops' select paths are sized with the functional logic. Synthesized
# with scan_en held low (run p21d), the partition crowded the edge above its SRAM row and lost setup in every repair
# round of global routing. The layout's repair holds scan_en low in the functional mode, as sign-off does.
PART_SYN_SDC = $(SYN_DIR)/$(PART)/synth.sdc
PART_SYN_ENV = DESIGN_NAME=$(PART) GRADE_MHZ=$(GRADE_MHZ) SLVT_PRICE=$(SLVT_PRICE) SYNTH_DIR=$(SYN_DIR)/$(PART) RTL_FILES='$(PART_RTL)' BLACKBOXES= \
  SDC_FILE=$(PART_SYN_SDC) SDC_READ_DIR=$(SDC_READ_DIR) LIB_FILES='$(SS_LIBS) $(SRAM_LIB)' \
  ADDITIONAL_LEFS='$(SRAM_LEF)'

$(PART_SYN_SDC): $(PART_SDC)
	@mkdir -p $(dir $@)
	@grep -v -e "set_case_analysis 0 \[get_ports scan_en\]" $< > $@

$(SYN_DIR)/$(PART)/inputs.sha: $(PART_SYN_SDC) FORCE
	$(call stamp,$(PART_RTL) $(PART_SYN_SDC) tools/synth.tcl,$(PART_SYN_ENV) $(DONT_USE_CELLS))

$(PART_NETLIST): $(SYN_DIR)/$(PART)/inputs.sha
	@echo "synthesis: $(PART)"
	@$(PART_SYN_ENV) $(SYNTHESIS) > $(SYN_DIR)/$(PART)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/$(PART)/synth.log; exit 1; }
	@cat $(SYN_DIR)/$(PART)/vt.rpt

synth-partition: $(PART_NETLIST)

# top synthesis, with the partition as a black box
TOP_SYN_ENV = DESIGN_NAME=$(TOP) GRADE_MHZ=$(GRADE_MHZ) SLVT_PRICE=$(SLVT_PRICE) SYNTH_DIR=$(SYN_DIR)/$(TOP) RTL_FILES='$(TOP_RTL)' \
  BLACKBOXES=$(PART) SDC_FILE=$(TOP_SDC) SDC_READ_DIR=$(SDC_READ_DIR) LIB_FILES='$(SS_LIBS) $(SRAM_LIB) $(REGFILE_LIB)' \
  ADDITIONAL_LEFS='$(SRAM_LEF) $(REGFILE_LEF)'

$(SYN_DIR)/$(TOP)/inputs.sha: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(TOP_SYN_ENV) $(DONT_USE_CELLS))

$(TOP_NETLIST): $(SYN_DIR)/$(TOP)/inputs.sha
	@echo "synthesis: $(TOP)"
	@$(TOP_SYN_ENV) $(SYNTHESIS) > $(SYN_DIR)/$(TOP)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/$(TOP)/synth.log; exit 1; }
	@cat $(SYN_DIR)/$(TOP)/vt.rpt

synth-top: $(TOP_NETLIST)

# partition layout
PART_ENV = DESIGN_NAME=$(PART) GRADE_MHZ=$(GRADE_MHZ) NETLIST=$(PART_NETLIST) SDC_FILE=$(PART_SDC) \
  LIB_FILES='$(SS_LIBS) $(SRAM_LIB)' ADDITIONAL_LEFS='$(SRAM_LEF)' \
  RESULTS_DIR=$(PART_DIR) REPORTS_DIR=$(PART_DIR)/reports

define layout_stage
$(1)/$(3).sha: $(4) FORCE
	$$(call stamp,$(4) $$(FLOW_COMMON) flow/$(2)/setup.tcl flow/$(2)/$(5).tcl,$$($(6)))

$(1)/$(3).odb: $(1)/$(3).sha
	@echo "layout: $(2) $(3)"
	@mkdir -p $(1)/logs $(1)/reports
	@$$($(6)) $$(LAYOUT) -log $(1)/logs/$(3).log flow/$(2)/$(5).tcl > /dev/null || { tail -30 $(1)/logs/$(3).log; exit 1; }
	@grep -h "^$(2) $(3)" $(1)/logs/$(3).log || true
endef

$(eval $(call layout_stage,$(PART_DIR),$(PART),1_floorplan,$(PART_NETLIST) $(PART_SDC),floorplan,PART_ENV))
$(eval $(call layout_stage,$(PART_DIR),$(PART),2_power,$(PART_DIR)/1_floorplan.odb,power,PART_ENV))
$(eval $(call layout_stage,$(PART_DIR),$(PART),3_place,$(PART_DIR)/2_power.odb $(PART_SDC),place,PART_ENV))

floorplan-partition: $(PART_DIR)/1_floorplan.odb
power-partition: $(PART_DIR)/2_power.odb
place-partition: $(PART_DIR)/3_place.odb

# partition clock tree, routing and finish, timed at the slow and fast corners
kit_libs = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TT_LIBS = $(call kit_libs,TT)
FF_LIBS = $(call kit_libs,FF)

PART_SHIFT_SDC = constraints/ljpme_partition.shift.sdc
PART_CORNER_ENV = $(PART_ENV) LIB_FILES= SDC_FUNC=$(PART_SDC) SDC_SHIFT=$(PART_SHIFT_SDC) \
  LIB_FILES_SS='$(SS_LIBS) $(SRAM_LIB)' LIB_FILES_FF='$(FF_LIBS) $(SRAM_LIB)'
PART_LATE_INPUTS = $(PART_SDC) $(PART_SHIFT_SDC) $(LAYOUT_HOOKS)

$(eval $(call layout_stage,$(PART_DIR),$(PART),4_cts,$(PART_DIR)/3_place.odb $(PART_LATE_INPUTS),clock,PART_CORNER_ENV))

$(eval $(call layout_stage,$(PART_DIR),$(PART),5_route,$(PART_DIR)/4_cts.odb $(PART_LATE_INPUTS),route,PART_CORNER_ENV))

$(eval $(call layout_stage,$(PART_DIR),$(PART),6_eco,$(PART_DIR)/5_route.odb $(PART_LATE_INPUTS),eco,PART_CORNER_ENV))

$(eval $(call layout_stage,$(PART_DIR),$(PART),6_final,$(PART_DIR)/6_eco.odb $(PART_LATE_INPUTS),finish,PART_CORNER_ENV))

$(PART_DIR)/6_final.gds: $(PART_DIR)/6_final.odb

cts-partition: $(PART_DIR)/4_cts.odb
route-partition: $(PART_DIR)/5_route.odb
eco-partition: $(PART_DIR)/6_eco.odb
finish-partition: $(PART_DIR)/6_final.odb
gds-partition: $(PART_DIR)/6_final.gds

# views of the routed partition, one corner a session
PART_VIEW_DIR = $(PART_DIR)/views
PART_VIEW_ENV = $(PART_ENV) LIB_FILES= LIB_FILES_SS='$(SS_LIBS) $(SRAM_LIB)' LIB_FILES_TT='$(TT_LIBS) $(SRAM_LIB)' \
  LIB_FILES_FF='$(FF_LIBS) $(SRAM_LIB)' VIEW_DB=$(PART_DIR)/6_final.odb VIEW_SPEF=$(PART_DIR)/6_final.spef \
  VIEW_SDC=$(PART_DIR)/abstract.sdc VIEW_DIR=$(PART_VIEW_DIR)

$(PART_VIEW_DIR)/$(PART)_%.lib: $(PART_DIR)/6_final.odb $(PART_DIR)/abstract.sdc flow/common/views.tcl
	@mkdir -p $(PART_VIEW_DIR) $(PART_DIR)/logs
	@echo "views: $(PART) $*"
	@$(PART_VIEW_ENV) CORNERS=$* $(LAYOUT) -log $(PART_DIR)/logs/views_$*.log flow/common/views.tcl > /dev/null \
	  || { tail -20 $(PART_DIR)/logs/views_$*.log; exit 1; }

$(PART_VIEW_DIR)/$(PART).lef: $(PART_VIEW_DIR)/$(PART)_ss.lib

views-partition: $(PART_VIEW_DIR)/$(PART).lef $(foreach corner,ss tt ff,$(PART_VIEW_DIR)/$(PART)_$(corner).lib)

$(PART_DIR)/$(PART)_routed.png: $(PART_DIR)/6_final.odb flow/common/picture.tcl
	DEF_FILE=$(PART_DIR)/6_final.def IMAGE_FILE=$@ ADDITIONAL_LEFS='$(SRAM_LEF)' $(VIEWER) flow/common/picture.tcl \
	  > $(PART_DIR)/logs/picture_routed.log

picture-routed-partition: $(PART_DIR)/$(PART)_routed.png

# partition views from the placed partition, one corner a session
# The model's SDC leaves out the driving cells, which the model would otherwise count into every arc, and leaves
# scan_en free, so that the model keeps the enable's arcs for the top's shift mode.
PART_LEF = $(PART_DIR)/$(PART).lef
PART_LIB_SS = $(PART_DIR)/$(PART)_ss.lib

$(PART_DIR)/abstract.sdc: $(PART_SDC)
	@mkdir -p $(dir $@)
	@grep -v -e "set_driving_cell" -e "set_case_analysis 0 \[get_ports scan_en\]" $< > $@

$(PART_DIR)/abstract.sha: $(PART_DIR)/3_place.odb $(PART_DIR)/abstract.sdc FORCE
	$(call stamp,$(PART_DIR)/3_place.odb $(PART_DIR)/abstract.sdc $(FLOW_COMMON) flow/$(PART)/setup.tcl \
	  flow/$(PART)/abstract.tcl,$(PART_ENV))

$(PART_LIB_SS): $(PART_DIR)/abstract.sha
	@echo "layout: $(PART) views"
	@$(PART_ENV) ABSTRACT_SDC=$(PART_DIR)/abstract.sdc CORNER=ss $(LAYOUT) -log $(PART_DIR)/logs/abstract_ss.log \
	  flow/ljpme_partition/abstract.tcl > /dev/null || { tail -20 $(PART_DIR)/logs/abstract_ss.log; exit 1; }

$(PART_LEF): $(PART_LIB_SS)

abstract-partition: $(PART_LEF) $(PART_LIB_SS)

# top layout, with the partitions as abstracts
TOP_ENV = DESIGN_NAME=$(TOP) GRADE_MHZ=$(GRADE_MHZ) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  LIB_FILES='$(SS_LIBS) $(SRAM_LIB) $(REGFILE_LIB) $(PART_LIB_SS)' ADDITIONAL_LEFS='$(SRAM_LEF) $(REGFILE_LEF) $(PART_LEF)' \
  RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports

$(eval $(call layout_stage,$(TOP_DIR),$(TOP),1_floorplan,$(TOP_NETLIST) $(TOP_SDC) $(PART_LEF) $(PART_LIB_SS),floorplan,TOP_ENV))
$(eval $(call layout_stage,$(TOP_DIR),$(TOP),2_power,$(TOP_DIR)/1_floorplan.odb,power,TOP_ENV))
$(eval $(call layout_stage,$(TOP_DIR),$(TOP),3_place,$(TOP_DIR)/2_power.odb $(TOP_SDC),place,TOP_ENV))

floorplan-top: $(TOP_DIR)/1_floorplan.odb
power-top: $(TOP_DIR)/2_power.odb
place-top: $(TOP_DIR)/3_place.odb

# The top's clock tree, routing and finish read the routed partition's views, its clock report and its GDS.
# A clean checkout then builds the same top as a build that had the routed partition already.
PART_CLOCK_REPORT ?= $(PART_DIR)/reports/6_final.clock.rpt
TOP_PART_LIB_SS ?= $(PART_VIEW_DIR)/$(PART)_ss.lib
TOP_PART_LIB_FF ?= $(PART_VIEW_DIR)/$(PART)_ff.lib
PART_GDS = $(PART_DIR)/6_final.gds

$(PART_DIR)/reports/6_final.clock.rpt: $(PART_DIR)/6_final.odb

# partition views from its clock tree, one corner a session (make views-top)
# These let the top's clock tree start before the partition is routed, with TOP_PART_LIB_SS, TOP_PART_LIB_FF and
# PART_CLOCK_REPORT set to them on the command line. The placed partition's views give the clock pin the whole
# unbuffered clock net (336 fF) and no tree inside, which leaves the H-tree nothing to balance against.
TOP_VIEW_DIR = $(TOP_DIR)/views
PART_TREE_DB ?= $(PART_DIR)/4_cts.odb
TOP_TREE_CLOCK_REPORT = $(PART_DIR)/reports/4_cts.clock.rpt

$(TOP_VIEW_DIR)/views.sha: FORCE
	$(call stamp,$(PART_TREE_DB) $(TOP_TREE_CLOCK_REPORT) $(PART_DIR)/abstract.sdc flow/$(TOP)/partition_views.tcl,$(PART_ENV))

$(TOP_VIEW_DIR)/$(PART)_ss.lib: $(TOP_VIEW_DIR)/views.sha
	@echo "layout: $(PART) slow view from its clock tree"
	@mkdir -p $(TOP_DIR)/logs
	@$(PART_ENV) PARTITION_DB=$(PART_TREE_DB) ABSTRACT_SDC=$(PART_DIR)/abstract.sdc CORNER=ss VIEW_DIR=$(TOP_VIEW_DIR) \
	  $(LAYOUT) -log $(TOP_DIR)/logs/views_ss.log flow/$(TOP)/partition_views.tcl > /dev/null \
	  || { tail -20 $(TOP_DIR)/logs/views_ss.log; exit 1; }

$(TOP_VIEW_DIR)/$(PART)_ff.lib: $(TOP_VIEW_DIR)/views.sha
	@echo "layout: $(PART) fast view from its clock tree"
	@mkdir -p $(TOP_DIR)/logs
	@$(PART_ENV) LIB_FILES='$(FF_LIBS) $(SRAM_LIB)' PARTITION_DB=$(PART_TREE_DB) ABSTRACT_SDC=$(PART_DIR)/abstract.sdc \
	  CORNER=ff VIEW_DIR=$(TOP_VIEW_DIR) $(LAYOUT) -log $(TOP_DIR)/logs/views_ff.log flow/$(TOP)/partition_views.tcl \
	  > /dev/null || { tail -20 $(TOP_DIR)/logs/views_ff.log; exit 1; }

views-top: $(TOP_VIEW_DIR)/$(PART)_ss.lib $(TOP_VIEW_DIR)/$(PART)_ff.lib

# top clock tree, routing and finish, timed in both modes at the slow and fast corners
TOP_SHIFT_SDC = constraints/ljpme_spreader.shift.sdc
TOP_CORNER_ENV = $(TOP_ENV) LIB_FILES= SDC_FUNC=$(TOP_SDC) SDC_SHIFT=$(TOP_SHIFT_SDC) \
  LIB_FILES_SS='$(SS_LIBS) $(SRAM_LIB) $(REGFILE_LIB) $(TOP_PART_LIB_SS)' \
  LIB_FILES_FF='$(FF_LIBS) $(SRAM_LIB) $(REGFILE_LIB) $(TOP_PART_LIB_FF)' \
  PART_CLOCK_REPORT=$(PART_CLOCK_REPORT) PART_GDS=$(PART_GDS)
TOP_LATE_INPUTS = $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_PART_LIB_SS) $(TOP_PART_LIB_FF) $(PART_CLOCK_REPORT) \
  flow/$(TOP)/timing.tcl $(LAYOUT_HOOKS)

$(eval $(call layout_stage,$(TOP_DIR),$(TOP),4_cts,$(TOP_DIR)/3_place.odb $(TOP_LATE_INPUTS) flow/$(TOP)/htree.tcl,clock,TOP_CORNER_ENV))
$(eval $(call layout_stage,$(TOP_DIR),$(TOP),5_route,$(TOP_DIR)/4_cts.odb $(TOP_LATE_INPUTS),route,TOP_CORNER_ENV))
$(eval $(call layout_stage,$(TOP_DIR),$(TOP),6_eco,$(TOP_DIR)/5_route.odb $(TOP_LATE_INPUTS),eco,TOP_CORNER_ENV))
$(eval $(call layout_stage,$(TOP_DIR),$(TOP),6_final,$(TOP_DIR)/6_eco.odb $(TOP_LATE_INPUTS) flow/common/merge_gds.py,finish,TOP_CORNER_ENV))

cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/5_route.odb
eco-top: $(TOP_DIR)/6_eco.odb
$(TOP_DIR)/6_final.odb: | $(PART_GDS)

finish-top: $(TOP_DIR)/6_final.odb

.PHONY: views-top cts-top route-top eco-top finish-top picture-routed-top

# hand-off views of the routed top, one corner a session, with the routed partition's views of that corner
# The model's SDC leaves out the driving cells and leaves scan_en free, as the partition's does.
TOP_HANDOFF_VIEW_DIR = $(TOP_DIR)/handoff_views
TOP_HANDOFF_ENV = $(TOP_ENV) LIB_FILES= \
  LIB_FILES_SS='$(SS_LIBS) $(SRAM_LIB) $(REGFILE_LIB) $(PART_VIEW_DIR)/$(PART)_ss.lib' \
  LIB_FILES_TT='$(TT_LIBS) $(SRAM_LIB) $(REGFILE_LIB) $(PART_VIEW_DIR)/$(PART)_tt.lib' \
  LIB_FILES_FF='$(FF_LIBS) $(SRAM_LIB) $(REGFILE_LIB) $(PART_VIEW_DIR)/$(PART)_ff.lib' \
  VIEW_DB=$(TOP_DIR)/6_final.odb VIEW_SPEF=$(TOP_DIR)/6_final.spef VIEW_SDC=$(TOP_DIR)/abstract.sdc \
  VIEW_DIR=$(TOP_HANDOFF_VIEW_DIR)

$(TOP_DIR)/abstract.sdc: $(TOP_SDC)
	@mkdir -p $(dir $@)
	@grep -v -e "set_driving_cell" -e "set_case_analysis 0 \[get_ports scan_en\]" $< > $@

$(TOP_HANDOFF_VIEW_DIR)/$(TOP)_%.lib: $(TOP_DIR)/6_final.odb $(TOP_DIR)/abstract.sdc flow/common/views.tcl \
  $(PART_VIEW_DIR)/$(PART)_%.lib
	@mkdir -p $(TOP_HANDOFF_VIEW_DIR) $(TOP_DIR)/logs
	@echo "views: $(TOP) $*"
	@$(TOP_HANDOFF_ENV) CORNERS=$* $(LAYOUT) -log $(TOP_DIR)/logs/views_out_$*.log flow/common/views.tcl > /dev/null \
	  || { tail -20 $(TOP_DIR)/logs/views_out_$*.log; exit 1; }

$(TOP_HANDOFF_VIEW_DIR)/$(TOP).lef: $(TOP_HANDOFF_VIEW_DIR)/$(TOP)_ss.lib

# the hand-off: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC by mode, for each level
# The top's GDS holds the partitions' layouts.
HANDOFF_DIR = $(BUILD)/handoff
CORNER_NAMES = ss tt ff
# Write the functional SDC of each grade with its grade set, beside the shift SDC that both grades share.
GRADES = 1100 1000
define grade_sdcs
for grade in $(GRADES); do \
	  sed -E "s/^set grade_mhz .*/set grade_mhz $$grade/" constraints/$(1).func.sdc > $(HANDOFF_DIR)/$(1)/$(1).func_$$grade.sdc; \
	  grep -q "^set grade_mhz $$grade$$" $(HANDOFF_DIR)/$(1)/$(1).func_$$grade.sdc || { echo "handoff: no grade in $(1).func.sdc"; exit 1; }; \
	done; cp constraints/$(1).shift.sdc $(HANDOFF_DIR)/$(1)/
endef

handoff: finish-top views-partition $(TOP_HANDOFF_VIEW_DIR)/$(TOP).lef \
  $(foreach corner,$(CORNER_NAMES),$(TOP_HANDOFF_VIEW_DIR)/$(TOP)_$(corner).lib)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/$(TOP) $(HANDOFF_DIR)/$(PART)
	@cp $(TOP_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP)/$(TOP).gds
	@cp $(TOP_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP)/$(TOP).v
	@cp $(TOP_DIR)/6_final.spef $(HANDOFF_DIR)/$(TOP)/$(TOP).spef
	@cp $(TOP_HANDOFF_VIEW_DIR)/$(TOP).lef $(TOP_HANDOFF_VIEW_DIR)/$(TOP)_*.lib $(HANDOFF_DIR)/$(TOP)/
	@$(call grade_sdcs,$(TOP))
	@cp $(PART_DIR)/6_final.gds $(HANDOFF_DIR)/$(PART)/$(PART).gds
	@cp $(PART_DIR)/6_final.v $(HANDOFF_DIR)/$(PART)/$(PART).v
	@cp $(PART_DIR)/6_final.spef $(HANDOFF_DIR)/$(PART)/$(PART).spef
	@cp $(PART_VIEW_DIR)/$(PART).lef $(PART_VIEW_DIR)/$(PART)_*.lib $(HANDOFF_DIR)/$(PART)/
	@$(call grade_sdcs,$(PART))
	@cp flow/$(TOP)/htree.tcl $(HANDOFF_DIR)/$(TOP)/
	@cd $(HANDOFF_DIR) && find . -type f -not -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(HANDOFF_DIR)"; cat $(HANDOFF_DIR)/SHA256SUMS

# One set of views for both grades: each level's Liberty written again with its constraints read at
# VIEWS_OTHER_GRADE, one corner a session, and compared byte for byte with the views above, which are written at
# GRADE_MHZ. The top's are written over the partition's views of GRADE_MHZ, so the partition's come first.
# VIEWS_PART_SDC is the partition's model SDC; views-grades-fault keeps the driving cell in it, which the model
# counts into every arc, so that the comparison must fail.
VIEWS_OTHER_GRADE ?= 1000
VIEWS_PART_SDC ?= $(PART_DIR)/abstract.sdc
VIEWS_GRADE_DIR ?= $(BUILD)/views_grade/$(VIEWS_OTHER_GRADE)
define compare_view
if cmp -s $(1) $(2); then echo "views: $(notdir $(1)) at $(VIEWS_OTHER_GRADE) MHz equals the view at $(GRADE_MHZ) MHz"; \
	  else echo "views: $(notdir $(1)) at $(VIEWS_OTHER_GRADE) MHz differs from the view at $(GRADE_MHZ) MHz"; exit 1; fi
endef

views-grades: NUM_CORES = $(PART_THREADS)
views-grades: views-partition $(foreach corner,$(CORNER_NAMES),$(TOP_HANDOFF_VIEW_DIR)/$(TOP)_$(corner).lib)
	@rm -rf $(VIEWS_GRADE_DIR)
	@mkdir -p $(VIEWS_GRADE_DIR)/$(PART) $(VIEWS_GRADE_DIR)/$(TOP)
	@for corner in $(CORNER_NAMES); do \
	  $(PART_VIEW_ENV) GRADE_MHZ=$(VIEWS_OTHER_GRADE) VIEW_SDC=$(VIEWS_PART_SDC) CORNERS=$$corner \
	    VIEW_DIR=$(VIEWS_GRADE_DIR)/$(PART) $(LAYOUT) -log $(VIEWS_GRADE_DIR)/$(PART)/views_$$corner.log \
	    flow/common/views.tcl > /dev/null || { tail -20 $(VIEWS_GRADE_DIR)/$(PART)/views_$$corner.log; exit 1; }; \
	  $(call compare_view,$(PART_VIEW_DIR)/$(PART)_$$corner.lib,$(VIEWS_GRADE_DIR)/$(PART)/$(PART)_$$corner.lib); \
	done
	@for corner in $(CORNER_NAMES); do \
	  $(TOP_HANDOFF_ENV) GRADE_MHZ=$(VIEWS_OTHER_GRADE) CORNERS=$$corner VIEW_DIR=$(VIEWS_GRADE_DIR)/$(TOP) \
	    $(LAYOUT) -log $(VIEWS_GRADE_DIR)/$(TOP)/views_$$corner.log flow/common/views.tcl > /dev/null \
	    || { tail -20 $(VIEWS_GRADE_DIR)/$(TOP)/views_$$corner.log; exit 1; }; \
	  $(call compare_view,$(TOP_HANDOFF_VIEW_DIR)/$(TOP)_$$corner.lib,$(VIEWS_GRADE_DIR)/$(TOP)/$(TOP)_$$corner.lib); \
	done
	@echo "views: one set serves $(GRADE_MHZ) and $(VIEWS_OTHER_GRADE) MHz"

views-grades-fault:
	@mkdir -p $(BUILD)/views_grade
	@if $(MAKE) --no-print-directory -s views-grades VIEWS_PART_SDC=$(PART_SDC) VIEWS_GRADE_DIR=$(BUILD)/views_grade/fault \
	  > $(BUILD)/views_grade/fault.log 2>&1; then echo "views: the comparison passed a view written with the driving cell"; exit 1; fi
	@grep "differs from" $(BUILD)/views_grade/fault.log || { echo "views: no view differed"; tail -5 $(BUILD)/views_grade/fault.log; exit 1; }
	@echo "views: caught the partition's view written with the driving cell"

.PHONY: views-grades views-grades-fault

.PHONY: handoff

# pictures from DEF
$(PART_DIR)/$(PART)_placed.png: $(PART_DIR)/3_place.odb flow/common/picture.tcl
	DEF_FILE=$(PART_DIR)/3_place.def IMAGE_FILE=$@ ADDITIONAL_LEFS='$(SRAM_LEF)' $(VIEWER) flow/common/picture.tcl > $(PART_DIR)/logs/picture.log

picture-partition: $(PART_DIR)/$(PART)_placed.png

$(TOP_DIR)/$(TOP)_placed.png: $(TOP_DIR)/3_place.odb flow/common/picture.tcl
	DEF_FILE=$(TOP_DIR)/3_place.def IMAGE_FILE=$@ ADDITIONAL_LEFS='$(SRAM_LEF) $(REGFILE_LEF) $(PART_LEF)' \
	  $(VIEWER) flow/common/picture.tcl > $(TOP_DIR)/logs/picture.log

picture-top: $(TOP_DIR)/$(TOP)_placed.png

# the routed top, and its clock nets alone with the H-tree
TOP_PICTURE_LEFS = $(SRAM_LEF) $(REGFILE_LEF) $(PART_LEF)

$(TOP_DIR)/$(TOP)_routed.png: $(TOP_DIR)/6_final.odb flow/common/picture.tcl
	DEF_FILE=$(TOP_DIR)/6_final.def IMAGE_FILE=$@ ADDITIONAL_LEFS='$(TOP_PICTURE_LEFS)' $(VIEWER) flow/common/picture.tcl \
	  > $(TOP_DIR)/logs/picture_routed.log

$(TOP_DIR)/$(TOP)_clock.png: $(TOP_DIR)/6_final.odb flow/$(TOP)/picture.tcl
	DEF_FILE=$(TOP_DIR)/6_final.def IMAGE_FILE=$@ ADDITIONAL_LEFS='$(TOP_PICTURE_LEFS)' $(VIEWER) flow/$(TOP)/picture.tcl \
	  > $(TOP_DIR)/logs/picture_clock.log

picture-routed-top: $(TOP_DIR)/$(TOP)_routed.png $(TOP_DIR)/$(TOP)_clock.png

# the README's picture: the routed top with the partitions' own layout, the SRAMs, the H-tree and the spare cells
PICTURE_DIR = $(BUILD)/pic

doc/layout.png: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.gds \
  flow/common/routed_picture.tcl flow/common/routed_picture.py
	@mkdir -p $(PICTURE_DIR)
	DEF_FILE=$(TOP_DIR)/6_final.def PARTITION_DEF_FILE=$(PART_DIR)/6_final.def SHAPES_FILE=$(PICTURE_DIR)/shapes.txt \
	  PARTITION=$(PART) ADDITIONAL_LEFS='$(SRAM_LEF) $(REGFILE_LEF) $(PART_LEF)' $(VIEWER) flow/common/routed_picture.tcl \
	  > $(PICTURE_DIR)/shapes.log
	python3 flow/common/routed_picture.py --top-gds $(TOP_DIR)/6_final.gds --partition-gds $(PART_DIR)/6_final.gds \
	  --shapes $(PICTURE_DIR)/shapes.txt $@

readme-picture: doc/layout.png

# faults of the top's sign-off: each mutant of the slave's STATUS summary bits, as a patch of rtl/
status-faults:
	@python3 scripts/status_fault_patches.py --out tests/faults/status_summary --toml signoff/$(TOP).faults.toml

.PHONY: status-faults

# continuous integration
# Keep going after a failed step, so that one run reports every failure.
CI_DIR = $(BUILD)/ci
CI_CORES = 8

ci:
	@$(MAKE) --no-print-directory -k ci-function ci-model ci-flow eq-partition ci-early ci-targets ci-targets-fault \
	  ci-check-faults

# bench, coverage (from the RTL freeze) and mutants of both levels
# The partition is tested where it stands, by the top's bench, whose runs its mutant check repeats unchanged first.
ci-function:
	@echo "ci: bench and mutants of $(TOP)"
	@signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/signoff/$(TOP)
	@echo "ci: mutants of $(PART)"
	@signoff run signoff/$(PART).toml --only lock,design,mutants -j $(CI_CORES) --out $(CI_DIR)/signoff/$(PART)

ci-model:
	@echo "ci: hand-worked cases of the reference model"
	@python3 model/check_cases.py

# the partition through placement, with its checks
ci-flow: place-partition
	@cat $(PART_DIR)/reports/3_place.summary.rpt

# early sign-off at 1.1 GHz: the partition as placed, the top as synthesized
ci-early: place-partition synth-top
	@echo "ci: early sign-off of $(PART)"
	@signoff run signoff/$(PART)_1100.toml --early $(PART_DIR)/3_place.def -j $(CI_CORES) --out $(CI_DIR)/early/$(PART)_1100
	@echo "ci: early sign-off of $(TOP)"
	@signoff run signoff/$(TOP)_1100.toml --early $(TOP_NETLIST) -j $(CI_CORES) --out $(CI_DIR)/early/$(TOP)_1100

# floorplan, scan and spare cell targets of the placed partition
# Point TARGETS_DEF at a copy of a placed DEF to check it without the layout stages.
TARGETS_DEF ?= $(PART_DIR)/3_place.def
TARGET_CHECK = NETLIST=$(PART_NETLIST) TARGETS_FILE=flow/$(PART)/targets.tcl ADDITIONAL_LEFS='$(SRAM_LEF)' \
  $(VIEWER) scripts/check_targets.tcl

$(PART_DIR)/3_place.def: $(PART_DIR)/3_place.odb ;

ci-targets: $(TARGETS_DEF)
	@mkdir -p $(CI_DIR)
	@DEF_FILE=$(TARGETS_DEF) SETTINGS_FILE=flow/$(PART)/setup.tcl $(TARGET_CHECK) > $(CI_DIR)/targets.log 2>&1; \
	  status=$$?; grep -i "^targets:\|error" $(CI_DIR)/targets.log; exit $$status

# Feed the check broken copies, each made by one edit, and pass only if the expected target fails on each.
FAULT_DIR = $(CI_DIR)/faults
SRAM_FLIP = sed -E '0,/(fakeram_256x128 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) FN ;/s//\1 N ;/'
LAYER_RAISE = sed -E 's/^set signal_layers (M[0-9])-M5$$/set signal_layers \1-M6/'
SCAN_CUT = sed -E '0,/\( [^ ]+ SI \) /s///'
# Drop the components and tie nets of island 7 whole, and its pins from any other net.
ISLAND_DROP = awk '/^ *- spare_i07_/ { skip = 1 } skip { if (/;$$/) skip = 0; next } \
  { gsub(/ \( spare_i07_[a-z0-9_]+ [A-Z0-9]+ \)/, ""); print }'
# Move the input of island 0's buffer from its tie net onto the net of scan_in[0].
SPARE_ON_SCAN = awk '{ gsub(/ \( spare_i00_buf_0 A \)/, "") } \
  /^ *- scan_in\[0\] \( PIN/ { sub(/\( PIN scan_in\[0\] \)/, "& ( spare_i00_buf_0 A )") } { print }'
SPARE_RENAME = sed -E 's/spare_(i00_flop_0)/keep_\1/g'

define target_fault
	@echo "ci: target check on a copy with $(1)"
	@mkdir -p $(FAULT_DIR)/$(2)
	@$(3) $(4) > $(FAULT_DIR)/$(2)/$(notdir $(4))
	@! cmp -s $(4) $(FAULT_DIR)/$(2)/$(notdir $(4)) || { echo "ci: the edit for $(1) changed nothing"; exit 1; }
	@if $(5) $(TARGET_CHECK) > $(FAULT_DIR)/$(2)/check.log 2>&1; then echo "ci: the target check passed $(1)"; exit 1; fi
	@grep "^targets: .*FAIL$$" $(FAULT_DIR)/$(2)/check.log || true
	@grep -q "^targets: $(strip $(6)).*FAIL$$" $(FAULT_DIR)/$(2)/check.log \
	  || { echo "ci: no failure of '$(strip $(6))' with $(1)"; tail -5 $(FAULT_DIR)/$(2)/check.log; exit 1; }
	@echo "ci: '$(strip $(6))' caught $(1)"
endef

ci-targets-fault: $(TARGETS_DEF)
	$(call target_fault,one SRAM flipped,sram_flip,$(SRAM_FLIP),$(TARGETS_DEF),\
	  DEF_FILE=$(FAULT_DIR)/sram_flip/$(notdir $(TARGETS_DEF)) SETTINGS_FILE=flow/$(PART)/setup.tcl,SRAM pins face)
	$(call target_fault,a signal layer above M5,layer_raise,$(LAYER_RAISE),flow/$(PART)/setup.tcl,\
	  DEF_FILE=$(TARGETS_DEF) SETTINGS_FILE=$(FAULT_DIR)/layer_raise/setup.tcl,routing layers in the settings)
	$(call target_fault,one scan input cut,scan_cut,$(SCAN_CUT),$(TARGETS_DEF),\
	  DEF_FILE=$(FAULT_DIR)/scan_cut/$(notdir $(TARGETS_DEF)) SETTINGS_FILE=flow/$(PART)/setup.tcl,scan chains)
	$(call target_fault,one spare island removed,island_drop,$(ISLAND_DROP),$(TARGETS_DEF),\
	  DEF_FILE=$(FAULT_DIR)/island_drop/$(notdir $(TARGETS_DEF)) SETTINGS_FILE=flow/$(PART)/setup.tcl,spare islands)
	$(call target_fault,a spare input on a scan net,spare_on_scan,$(SPARE_ON_SCAN),$(TARGETS_DEF),\
	  DEF_FILE=$(FAULT_DIR)/spare_on_scan/$(notdir $(TARGETS_DEF)) SETTINGS_FILE=flow/$(PART)/setup.tcl,\
	  spares off the scan chains)
	$(call target_fault,a spare flop renamed out of the spares,spare_rename,$(SPARE_RENAME),$(TARGETS_DEF),\
	  DEF_FILE=$(FAULT_DIR)/spare_rename/$(notdir $(TARGETS_DEF)) SETTINGS_FILE=flow/$(PART)/setup.tcl,\
	  scan flops on a chain)

.PHONY: ci-function ci-model ci-early ci-targets ci-targets-fault

# Feed the flow's own checks, the model's case check and the equivalence check broken inputs, and pass only if
# each fails where expected and passes on the input as built.
CHECK_FAULT_DIR = $(CI_DIR)/check_faults
SDC_QUERY_BREAK = 's/get_ports \{scan_out\[\*\]\}/get_ports {scan_output[*]}/'
SDC_DELAY_DROP = '/^set_output_delay .* \$$outputs$$/d'
CASE_BREAK = 's/^expect value 2 2 1 0 621422$$/expect value 2 2 1 0 621421/'
GATE_BREAK = '0,/^ XOR2x2_ASAP7_75t_R /s// XNOR2x2_ASAP7_75t_R /'

define flow_check_fault
	@mkdir -p $(CHECK_FAULT_DIR)/$(1)
	@$(PART_ENV) NUM_CORES=4 FAULT=$(1) FAULT_DB=$(PART_DIR)/3_place.odb REPORTS_DIR=$(CHECK_FAULT_DIR)/$(1) $(2) \
	  $(LAYOUT) -log $(CHECK_FAULT_DIR)/$(1)/check.log scripts/flow_check_faults.tcl > /dev/null \
	  || { grep "^faults:\|rror" $(CHECK_FAULT_DIR)/$(1)/check.log; exit 1; }
	@grep "^faults:" $(CHECK_FAULT_DIR)/$(1)/check.log
endef

define sed_copy
	@mkdir -p $(dir $(3))
	@sed -E $(1) $(2) > $(3)
	@! cmp -s $(2) $(3) || { echo "ci: the edit of $(notdir $(2)) changed nothing"; exit 1; }
endef

ci-flow-faults: place-partition
	@echo "ci: flow checks on the placed partition, as built and with a turned SRAM, a cut supply and a lost pin"
	$(call flow_check_fault,layout,)
	@echo "ci: constraint check with a query that matches nothing"
	$(call sed_copy,$(SDC_QUERY_BREAK),$(PART_SDC),$(CHECK_FAULT_DIR)/query/func.sdc)
	$(call flow_check_fault,query,FAULT_SDC=$(CHECK_FAULT_DIR)/query/func.sdc)
	@echo "ci: constraint check with outputs left without a delay"
	$(call sed_copy,$(SDC_DELAY_DROP),$(PART_SDC),$(CHECK_FAULT_DIR)/endpoint/func.sdc)
	$(call flow_check_fault,endpoint,FAULT_SDC=$(CHECK_FAULT_DIR)/endpoint/func.sdc)

ci-model-fault:
	@echo "ci: model case check with one expected value changed"
	$(call sed_copy,$(CASE_BREAK),tests/cases/two_atoms.case,$(CHECK_FAULT_DIR)/model/two_atoms.case)
	@if python3 model/check_cases.py $(CHECK_FAULT_DIR)/model/two_atoms.case > $(CHECK_FAULT_DIR)/model/check.log; then \
	  echo "ci: the model's case check passed a wrong value"; exit 1; fi
	@grep -q "^FAIL two_atoms.case" $(CHECK_FAULT_DIR)/model/check.log \
	  || { echo "ci: the model's case check failed elsewhere"; cat $(CHECK_FAULT_DIR)/model/check.log; exit 1; }
	@grep -A1 "^FAIL" $(CHECK_FAULT_DIR)/model/check.log

eq-fault: place-partition
	@echo "equivalence: $(PART) with one XOR gate made an XNOR"
	$(call sed_copy,$(GATE_BREAK),$(PART_DIR)/3_place.v,$(CHECK_FAULT_DIR)/equivalence/3_place.v)
	@if REFERENCE='$(REFERENCE)' $(EQUIVALENCE) $(PART) $(CHECK_FAULT_DIR)/equivalence/3_place.v \
	  $(SYN_DIR)/$(PART)/stages $(BUILD)/eq_fault_$(PART) '$(PART_RTL)' '$(SS_LIBS) $(SRAM_LIB)' \
	  > $(CHECK_FAULT_DIR)/equivalence/check.log 2>&1; then \
	  echo "ci: the equivalence check passed a changed gate"; exit 1; fi
	@grep -q "^equivalence: FAIL, not equivalent" $(CHECK_FAULT_DIR)/equivalence/check.log \
	  || { echo "ci: the equivalence check failed before its verdict"; tail $(CHECK_FAULT_DIR)/equivalence/check.log; exit 1; }
	@echo "ci: the equivalence check failed on the changed gate"

ci-check-faults: ci-flow-faults ci-model-fault eq-fault

.PHONY: ci-flow-faults ci-model-fault eq-fault ci-check-faults

# equivalence of the placed partition netlist with the RTL
eq-partition: place-partition
	@echo "equivalence: $(PART)"
	@REFERENCE='$(REFERENCE)' $(EQUIVALENCE) $(PART) $(PART_DIR)/3_place.v $(SYN_DIR)/$(PART)/stages \
	  $(BUILD)/eq_$(PART) '$(PART_RTL)' '$(SS_LIBS) $(SRAM_LIB)'

# cell counts at one and two lanes, from edited copies of the package
COUNT_DIR = $(BUILD)/count
count:
	@for lanes in 2 1; do \
	  mkdir -p $(COUNT_DIR)/lanes$$lanes; \
	  sed -E "s/(localparam int LANES = )[0-9]+;/\1$$lanes;/" $(PKG) > $(COUNT_DIR)/lanes$$lanes/ljpme_pkg.sv; \
	  grep -q "LANES = $$lanes;" $(COUNT_DIR)/lanes$$lanes/ljpme_pkg.sv || { echo "count: package edit failed"; exit 1; }; \
	  $(MAKE) --no-print-directory synth-partition SYN_DIR=$(COUNT_DIR)/lanes$$lanes \
	    PART_RTL="$(COUNT_DIR)/lanes$$lanes/ljpme_pkg.sv $(filter-out $(PKG),$(PART_RTL))" || exit 1; \
	done
	@printf "%-8s %14s %10s %10s\n" lanes standard_cells flops slvt_pct
	@for lanes in 2 1; do \
	  report=$(COUNT_DIR)/lanes$$lanes/$(PART)/vt.rpt; \
	  printf "%-8s %14s %10s %10s\n" $$lanes $$(awk '/^standard_cells/{print $$2}' $$report) \
	    $$(awk '/^flops/{print $$2}' $$report) $$(awk '/^slvt_share_pct/{print $$2}' $$report); \
	done

# placed cells of each routed level, by origin
placed-cells:
	@scripts/placed_cells.sh $(PART_FINAL).v $(TOP_FINAL).v

clean-partition:
	rm -rf $(PART_DIR) $(SYN_DIR)/$(PART)

FORCE:

.PHONY: FORCE cts-partition route-partition eco-partition finish-partition gds-partition views-partition picture-routed-partition synth-partition synth-top abstract-partition floorplan-top power-top place-top picture-top floorplan-partition power-partition place-partition picture-partition \
  ci ci-flow eq-partition count clean-partition run-partition run-top

# run a script of your own on a level's layout, as in make run-top SCRIPT=paths.tcl
run-partition:
	@$(PART_ENV) $(LAYOUT) $(SCRIPT)

run-top:
	@$(TOP_ENV) $(LAYOUT) $(SCRIPT)

# print a variable, as in make print-PART_ENV
print-%:
	@echo '$($*)'

# own checks on the built levels, beyond those of sign-off
# They read whatever each level has built and never start a layout stage, so a missing input fails the check.
# OWN_GRADE_MHZ picks the grade that the flat sessions time, and never changes a layout stage's settings.
OWN_GRADE_MHZ ?= $(GRADE_MHZ)
OWN_DIR = $(BUILD)/own/$(OWN_GRADE_MHZ)
PART_FINAL = $(PART_DIR)/6_final
TOP_FINAL = $(TOP_DIR)/6_final
OWN_TOP_NETLIST ?= $(TOP_FINAL).v
OWN_PART_NETLIST ?= $(PART_FINAL).v
CELL_MODELS = scripts/clock_gate_cells.v tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv
SCAN_SHIFT = python3 scripts/scan_shift.py $(foreach lib,$(SS_LIBS),--liberty $(lib)) \
  $(foreach model,$(CELL_MODELS),--model $(model)) --jobs $(NUM_CORES)

own-scan-partition:
	@echo "own: scan shift through the chains of $(PART)"
	@$(SCAN_SHIFT) --top $(PART) --netlist $(OWN_PART_NETLIST) --chains 8 --build $(OWN_DIR)/scan_$(PART)

own-scan-top:
	@echo "own: scan shift through the chains of $(TOP) and its blocks"
	@$(SCAN_SHIFT) --top $(TOP) --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_PART_NETLIST) --chains 36 \
	  --build $(OWN_DIR)/scan_$(TOP)

own-scan: own-scan-partition own-scan-top

# four-state simulation of the RTL top from an unknown state
XCHECK_DIR = $(OWN_DIR)/reset_unknown
XCHECK_FILES ?= $(PKG) $(sort $(wildcard rtl/lib/*.sv rtl/partition/*.sv rtl/top/*.sv)) tb/models/fakeram_256x128.sv \
  tb/models/fakeregfile_64x64.sv scripts/clock_gate_cells.v scripts/reset_unknown_tb.sv

own-reset-unknown:
	@echo "own: control outputs after reset, in four states"
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	@$(FOUR_STATE_SIM) $(XCHECK_DIR)/files.f reset_unknown_tb 1 > $(XCHECK_DIR)/run.log 2>&1; status=$$?; \
	  grep "^reset_unknown:" $(XCHECK_DIR)/run.log | head -20; \
	  grep -q "^reset_unknown: PASS" $(XCHECK_DIR)/run.log && exit $$status; tail -5 $(XCHECK_DIR)/run.log; exit 1

# cell mix and utilization of each routed level
LEVEL_CHECK = TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' $(LAYOUT) scripts/check_levels.tcl
OWN_PART_LAYOUT ?= $(PART_FINAL).odb
OWN_TOP_LAYOUT ?= $(TOP_FINAL).odb

own-levels:
	@echo "own: cell mix and utilization of $(PART) and $(TOP)"
	@mkdir -p $(OWN_DIR)
	@DB_FILE=$(OWN_PART_LAYOUT) LEVEL=$(PART) TARGETS_FILE=flow/$(PART)/targets.tcl SYNTH_NETLIST=$(PART_NETLIST) \
	  ADDITIONAL_LEFS='$(SRAM_LEF)' $(LEVEL_CHECK) > $(OWN_DIR)/levels_$(PART).log 2>&1; part=$$?; \
	  DB_FILE=$(OWN_TOP_LAYOUT) LEVEL=$(TOP) ADDITIONAL_LEFS='$(SRAM_LEF) $(REGFILE_LEF)' $(LEVEL_CHECK) \
	  > $(OWN_DIR)/levels_$(TOP).log 2>&1; top=$$?; \
	  grep -h "^levels:" $(OWN_DIR)/levels_$(PART).log $(OWN_DIR)/levels_$(TOP).log; [ $$part -eq 0 ] && [ $$top -eq 0 ]

# clock figures and timing of the top flattened with its blocks, from the extracted parasitics, one corner a session
FLAT_DIR = $(OWN_DIR)/flat
SIDES_FILE = $(FLAT_DIR)/sides.txt
FLAT_ENV = GRADE_MHZ=$(OWN_GRADE_MHZ) TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' ADDITIONAL_LEFS='$(SRAM_LEF) $(REGFILE_LEF)' TOP_NAME=$(TOP) \
  PARTITION_MASTER=$(PART) TOP_NETLIST=$(OWN_TOP_NETLIST) PART_NETLIST=$(OWN_PART_NETLIST) TOP_SPEF=$(TOP_FINAL).spef \
  PART_SPEF=$(PART_FINAL).spef SIDES_FILE=$(SIDES_FILE)
FLAT_LIBS_ss = $(SS_LIBS) $(SRAM_LIB) $(REGFILE_LIB)
FLAT_LIBS_ff = $(FF_LIBS) $(SRAM_LIB) $(REGFILE_LIB)
SDC_func = $(TOP_SDC)
SDC_shift = $(TOP_SHIFT_SDC)

# run one flat session and keep its log: tag, corner, mode, script
define flat_session
	@$(FLAT_ENV) CORNER=$(2) MODE=$(3) LIB_FILES='$(FLAT_LIBS_$(2))' SDC_FILE=$(SDC_$(3)) \
	  $(LAYOUT) -log $(FLAT_DIR)/$(1)_$(2)_$(3).log $(4) > /dev/null 2>&1; status=$$?; \
	  grep "^$(1):" $(FLAT_DIR)/$(1)_$(2)_$(3).log; \
	  [ $$status -eq 0 ] || { grep -m 3 "^Error\|ERROR" $(FLAT_DIR)/$(1)_$(2)_$(3).log; exit 1; }
endef

$(SIDES_FILE): FORCE
	@mkdir -p $(FLAT_DIR)
	@DB_FILE=$(TOP_FINAL).odb PARTITION_MASTER=$(PART) SIDES_FILE=$@ $(LAYOUT) -log $(FLAT_DIR)/sides.log \
	  scripts/register_sides.tcl > /dev/null 2>&1; status=$$?; grep "^sides:" $(FLAT_DIR)/sides.log; exit $$status

own-clocks-ss: $(SIDES_FILE)
	$(call flat_session,clocks,ss,func,scripts/check_clocks.tcl)

own-clocks-ff: $(SIDES_FILE)
	$(call flat_session,clocks,ff,func,scripts/check_clocks.tcl)

own-clocks:
	@echo "own: clock figures across the hierarchy"
	@$(MAKE) --no-print-directory -k own-clocks-ss own-clocks-ff

own-flat-%: $(SIDES_FILE)
	$(call flat_session,flat,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),scripts/check_flat_timing.tcl)

own-flat:
	@echo "own: flat timing of $(TOP) with its blocks"
	@$(MAKE) --no-print-directory -k own-flat-ss_func own-flat-ss_shift own-flat-ff_func own-flat-ff_shift

# failing setup paths of the flat top by class, at SS in the functional mode; a report for the run records, not a check
failing-classes: $(SIDES_FILE)
	$(call flat_session,classes,ss,func,scripts/report_failing_classes.tcl)

.PHONY: failing-classes

own-checks:
	@$(MAKE) --no-print-directory -k own-levels own-clocks own-flat own-reset-unknown own-scan

# thin margins of the routed partition, alone and in the flat top, one corner and mode a session
# This is a report for the sign-off record, not a check.
MARGINS_DIR = $(BUILD)/margins
MARGINS_SCRIPT = scripts/report_thin_margins.tcl

margins-%: $(SIDES_FILE)
	@mkdir -p $(MARGINS_DIR)/flat
	@$(PART_ENV) CORNERS=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) MARGINS_DIR=$(MARGINS_DIR) \
	  LIB_FILES_SS='$(SS_LIBS) $(SRAM_LIB)' LIB_FILES_FF='$(FF_LIBS) $(SRAM_LIB)' \
	  $(LAYOUT) -log $(MARGINS_DIR)/partition_$*.log $(MARGINS_SCRIPT) > /dev/null 2>&1 \
	  || { tail -5 $(MARGINS_DIR)/partition_$*.log; exit 1; }
	@grep "^margins:" $(MARGINS_DIR)/partition_$*.log
	@$(FLAT_ENV) SCOPE=flat CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	  MARGINS_DIR=$(MARGINS_DIR)/flat LIB_FILES='$(FLAT_LIBS_$(word 1,$(subst _, ,$*)))' \
	  SDC_FILE=$(SDC_$(word 2,$(subst _, ,$*))) $(LAYOUT) -log $(MARGINS_DIR)/flat/flat_$*.log $(MARGINS_SCRIPT) \
	  > /dev/null 2>&1 || { tail -5 $(MARGINS_DIR)/flat/flat_$*.log; exit 1; }
	@grep "^margins:" $(MARGINS_DIR)/flat/flat_$*.log

margins:
	@$(MAKE) --no-print-directory margins-ss_func margins-ss_shift margins-ff_func margins-ff_shift

# placed cells of each routed level by unit and origin, repair buffers by the net they serve, and hold cells by
# the path they pad, at FF; a report for the run records, not a check
CELLS_DIR = $(BUILD)/cells

cell-causes-partition:
	@mkdir -p $(CELLS_DIR)
	@$(PART_ENV) LIB_FILES='$(FF_LIBS) $(SRAM_LIB)' CELLS_DIR=$(CELLS_DIR) \
	  $(LAYOUT) -log $(CELLS_DIR)/$(PART).log scripts/report_cell_causes.tcl > /dev/null 2>&1 \
	  || { tail -5 $(CELLS_DIR)/$(PART).log; exit 1; }
	@grep "^cells:" $(CELLS_DIR)/$(PART).log | sed 's/^cells: //' > $(CELLS_DIR)/$(PART).txt
	@echo "cells: $(CELLS_DIR)/$(PART).txt"

cell-causes-top:
	@mkdir -p $(CELLS_DIR)
	@$(TOP_ENV) LIB_FILES='$(FF_LIBS) $(SRAM_LIB) $(REGFILE_LIB) $(PART_VIEW_DIR)/$(PART)_ff.lib' \
	  ADDITIONAL_LEFS='$(SRAM_LEF) $(REGFILE_LEF) $(PART_VIEW_DIR)/$(PART).lef' CELLS_DIR=$(CELLS_DIR) \
	  $(LAYOUT) -log $(CELLS_DIR)/$(TOP).log scripts/report_cell_causes.tcl > /dev/null 2>&1 \
	  || { tail -5 $(CELLS_DIR)/$(TOP).log; exit 1; }
	@grep "^cells:" $(CELLS_DIR)/$(TOP).log | sed 's/^cells: //' > $(CELLS_DIR)/$(TOP).txt
	@echo "cells: $(CELLS_DIR)/$(TOP).txt"

cell-causes: cell-causes-partition cell-causes-top

# worst hold of the paths from the scan input ports of each routed level at FF, in each mode, one level and mode a
# session; the top reads the routed partition's views and reports the paths to their scan pins too; a report for the
# run records, not a check
SCAN_HOLD_DIR = $(BUILD)/scan_hold
SCAN_HOLD_SDC_partition_func = $(PART_SDC)
SCAN_HOLD_SDC_partition_shift = $(PART_SHIFT_SDC)
SCAN_HOLD_SDC_top_func = $(TOP_SDC)
SCAN_HOLD_SDC_top_shift = $(TOP_SHIFT_SDC)

# run one session and print its figures: level, mode, environment, libraries, LEFs, final views
define scan_hold_session
	@mkdir -p $(SCAN_HOLD_DIR)
	@$($(3)) CORNER=ff MODE=$(2) SDC_FILE=$(SCAN_HOLD_SDC_$(1)_$(2)) LIB_FILES='$(4)' ADDITIONAL_LEFS='$(5)' \
	  DB_FILE=$(6).odb SPEF_FILE=$(6).spef $(LAYOUT) -log $(SCAN_HOLD_DIR)/$(1)_$(2).log scripts/report_scan_hold.tcl \
	  > /dev/null 2>&1; status=$$?; grep "^scan hold:" $(SCAN_HOLD_DIR)/$(1)_$(2).log; \
	  [ $$status -eq 0 ] || { grep -m 3 "^Error\|ERROR" $(SCAN_HOLD_DIR)/$(1)_$(2).log; exit 1; }
endef

scan-hold-partition-%:
	$(call scan_hold_session,partition,$*,PART_ENV,$(FF_LIBS) $(SRAM_LIB),$(SRAM_LEF),$(PART_FINAL))

scan-hold-top-%:
	$(call scan_hold_session,top,$*,TOP_ENV,$(FF_LIBS) $(SRAM_LIB) $(REGFILE_LIB) $(PART_VIEW_DIR)/$(PART)_ff.lib,\
	  $(SRAM_LEF) $(REGFILE_LEF) $(PART_VIEW_DIR)/$(PART).lef,$(TOP_FINAL))

scan-hold:
	@$(MAKE) --no-print-directory scan-hold-partition-func scan-hold-partition-shift scan-hold-top-func \
	  scan-hold-top-shift

# power of each signed-off level by cell group and threshold class, from the sign-off command's power run
power-groups:
	@python3 scripts/report_power_groups.py $(PART) --signoff $(BUILD)/signoff
	@python3 scripts/report_power_groups.py $(TOP) --signoff $(BUILD)/signoff

.PHONY: cell-causes cell-causes-partition cell-causes-top scan-hold power-groups

# spare cells of each level by island and type, and their distance from each unit's registers; a report, not a check
# Point SPARES_PART_DEF or SPARES_TOP_DEF at a placed DEF to report a level before it is routed.
SPARES_DIR = $(BUILD)/spares
SPARE_PREFIX = spare_
SPARES_PART_DEF ?= $(PART_FINAL).def
SPARES_TOP_DEF ?= $(TOP_FINAL).def
SPARE_REPORT = SPARE_PREFIX=$(SPARE_PREFIX) $(VIEWER) scripts/report_spares.tcl

define spare_report
	@DEF_FILE=$(2) LEVEL=$(1) REPORT_FILE=$(SPARES_DIR)/$(1).txt ADDITIONAL_LEFS='$(3)' $(SPARE_REPORT) \
	  > $(SPARES_DIR)/$(1).log 2>&1 || { grep "^spares:\|rror" $(SPARES_DIR)/$(1).log; exit 1; }
	@cat $(SPARES_DIR)/$(1).txt
	@grep "^spares: $(1) " $(SPARES_DIR)/$(1).log
endef

spares-partition:
	@mkdir -p $(SPARES_DIR)
	$(call spare_report,$(PART),$(SPARES_PART_DEF),$(SRAM_LEF))

spares-top:
	@mkdir -p $(SPARES_DIR)
	$(call spare_report,$(TOP),$(SPARES_TOP_DEF),$(SRAM_LEF) $(REGFILE_LEF) $(PART_LEF))

spares:
	@$(MAKE) --no-print-directory -k spares-partition spares-top

.PHONY: spares spares-partition spares-top

# the top's bumps as sign-off's power sources, written by the power grid stage
# signoff/$(TOP).sources.toml is committed; 'make power-sources' writes it again, and 'make signoff' stops if it
# differs from the grid that the layout was built with.
POWER_SOURCES = signoff/$(TOP).sources.toml
$(TOP_DIR)/sources.toml: $(TOP_DIR)/2_power.odb
	@{ echo "# Generated by flow/$(TOP)/power.tcl through 'make power-sources': the top's bump array as power sources."; \
	  echo "[power]"; cat $(TOP_DIR)/power_sources.toml; } > $@

power-sources: $(TOP_DIR)/sources.toml
	@cp $< $(POWER_SOURCES)
	@echo "power sources: $(POWER_SOURCES)"

check-power-sources: $(TOP_DIR)/sources.toml
	@cmp -s $< $(POWER_SOURCES) || { echo "power sources: $(POWER_SOURCES) differs from the top's grid; run make power-sources"; exit 1; }
	@echo "power sources: $(POWER_SOURCES) matches the top's grid"

.PHONY: power-sources check-power-sources

# the whole sign-off: both levels from a clean checkout to GDS, the sign-off command on each, the partition first,
# then the project's own checks, and each of them on a broken copy
# 'make signoff RELEASE=1' applies the release bars, under which no item may be open.
SIGNOFF_CORES = 12
SIGNOFF_FLAGS = -j $(SIGNOFF_CORES) $(if $(filter 1,$(RELEASE)),--release)
signoff: finish-partition views-partition gds-partition finish-top check-power-sources
	signoff run signoff/$(PART)_1100.toml $(SIGNOFF_FLAGS)
	signoff run signoff/$(PART).toml $(SIGNOFF_FLAGS)
	signoff run signoff/$(TOP)_1100.toml $(SIGNOFF_FLAGS)
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS)
	@for grade in 1100 1000; do \
	  echo "own: checks at $$grade MHz"; \
	  $(MAKE) --no-print-directory own-checks OWN_GRADE_MHZ=$$grade || exit 1; \
	  $(MAKE) --no-print-directory own-faults OWN_GRADE_MHZ=$$grade || exit 1; \
	done
	@$(MAKE) --no-print-directory spares

.PHONY: signoff own-scan-partition own-scan-top own-scan own-reset-unknown own-levels own-clocks own-clocks-ss own-clocks-ff \
  own-flat own-checks

# Feed each own check a broken copy, made by one edit, and pass only if the check fails where expected.
OWN_FAULT_DIR = $(OWN_DIR)/faults
SCAN_ENABLE_CUT = awk '!done && /^ SDFHx/ { inside = 1 } inside && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1\047b0)"); done = 1 } { print }'
BVALID_UNRESET = sed -E '0,/^      axi_bvalid <= 1.b0;$$/{//d}'
GATES_TO_SLVT = sed -E 's/ ((AND|OR|NAND|NOR|INV|BUF|AO|OA|XOR|XNOR)[0-9A-Za-z]*)_ASAP7_75t_R / \1_ASAP7_75t_SL /'
CLOCK_TO_FEED = sed -E '0,/\.core_clk\(htree_drop_east\)/s//.core_clk(htree_feed)/'

# description, folder, edit, file, check with the copy, expected failure
# A comma inside an argument is written $(comma), since call splits its arguments at commas.
comma := ,
define own_fault
	@echo "own: $(1)"
	@mkdir -p $(OWN_FAULT_DIR)/$(2)
	@$(3) $(4) > $(OWN_FAULT_DIR)/$(2)/$(notdir $(4))
	@! cmp -s $(4) $(OWN_FAULT_DIR)/$(2)/$(notdir $(4)) || { echo "own: the edit for $(1) changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory -s $(5) > $(OWN_FAULT_DIR)/$(2)/check.log 2>&1; then \
	  echo "own: the check passed $(1)"; exit 1; fi
	@grep "FAIL$$" $(OWN_FAULT_DIR)/$(2)/check.log | head -5
	@grep -q "$(strip $(6))" $(OWN_FAULT_DIR)/$(2)/check.log || { echo "own: no failure of '$(strip $(6))'"; exit 1; }
	@echo "own: caught $(1)"
endef

own-scan-fault:
	$(call own_fault,one scan flop with its enable tied low,scan,$(SCAN_ENABLE_CUT),$(OWN_PART_NETLIST),\
	  own-scan-partition OWN_PART_NETLIST=$(OWN_FAULT_DIR)/scan/$(notdir $(OWN_PART_NETLIST)) OWN_DIR=$(OWN_FAULT_DIR)/scan,\
	  wrong.*FAIL)

# Tie one gate's input to a scan input port as well, which the scan check's first hop must refuse.
SCAN_INPUT_FANOUT = sed -E '0,/^( AND2x2_ASAP7_75t_[RLS]+ [^ ]+ \(\.A\()[^)]*\)/s//\1scan_in[0])/'

own-scan-input-fault:
	$(call own_fault,a scan input that also drives a logic gate,scan_input,$(SCAN_INPUT_FANOUT),$(OWN_PART_NETLIST),\
	  own-scan-partition OWN_PART_NETLIST=$(OWN_FAULT_DIR)/scan_input/$(notdir $(OWN_PART_NETLIST)) OWN_DIR=$(OWN_FAULT_DIR)/scan_input,\
	  also reaches A of)

XCHECK_SLAVE ?= rtl/top/axi_slave.sv

own-reset-unknown-fault:
	$(call own_fault,the write response valid left out of reset,reset_unknown,$(BVALID_UNRESET),$(XCHECK_SLAVE),\
	  own-reset-unknown XCHECK_DIR=$(OWN_FAULT_DIR)/reset_unknown \
	  XCHECK_FILES='$(subst $(XCHECK_SLAVE),$(OWN_FAULT_DIR)/reset_unknown/axi_slave.sv,$(XCHECK_FILES))',\
	  axi_bvalid is unknown)

own-levels-fault:
	$(call own_fault,the partition's logic gates made SLVT,levels,$(GATES_TO_SLVT),$(PART_FINAL).def,\
	  own-levels OWN_PART_LAYOUT=$(OWN_FAULT_DIR)/levels/6_final.def OWN_DIR=$(OWN_FAULT_DIR)/levels,\
	  SLVT share.*FAIL)

own-clocks-fault:
	$(call own_fault,one block clocked from the tree's feed,clocks,$(CLOCK_TO_FEED),$(OWN_TOP_NETLIST),\
	  own-clocks-ss OWN_TOP_NETLIST=$(OWN_FAULT_DIR)/clocks/$(notdir $(OWN_TOP_NETLIST)) FLAT_DIR=$(OWN_FAULT_DIR)/clocks,\
	  H-tree tap arrival spread.*FAIL)

# Clock an east block from a leaf of the west strip's tree, about 120 ps late, so that the readout from its west
# neighbour misses hold. In release 1.0 the same edit made the block 190 ps late and failed its setup to the east strip.
CLOCK_TO_WEST_LEAF = sed -E '0,/\.core_clk\(htree_drop_east\)/s//.core_clk(clknet_leaf_0_clock_tap_west)/'

own-flat-fault:
	$(call own_fault,one east block clocked from a west strip leaf,flat,$(CLOCK_TO_WEST_LEAF),$(OWN_TOP_NETLIST),\
	  own-flat-ss_func OWN_TOP_NETLIST=$(OWN_FAULT_DIR)/flat/$(notdir $(OWN_TOP_NETLIST)) FLAT_DIR=$(OWN_FAULT_DIR)/flat,\
	  readout west to east partitions$(comma) hold.*FAIL)

BUMP_MOVE = sed -E '0,/\["M9", ([0-9.]+), ([0-9.]+)\]/s//["M9", \1, 0.000]/'

own-power-sources-fault:
	$(call own_fault,one bump moved to the die's edge,power_sources,$(BUMP_MOVE),$(POWER_SOURCES),\
	  check-power-sources POWER_SOURCES=$(OWN_FAULT_DIR)/power_sources/$(notdir $(POWER_SOURCES)),\
	  differs from the top's grid)

own-faults:
	@$(MAKE) --no-print-directory -k own-levels-fault own-clocks-fault own-flat-fault own-reset-unknown-fault own-scan-fault \
	  own-scan-input-fault \
	  own-power-sources-fault

.PHONY: own-scan-fault own-reset-unknown-fault own-levels-fault own-clocks-fault own-flat-fault own-power-sources-fault \
  own-faults
