# ============================================================================
# vieste_bf.mk  Flow rules of the top level vieste_bf
# ============================================================================

TOP_WORK := build/vieste_bf
TOP_FLOW := flow/vieste_bf
TOP_RTL  := $(filter-out %/vbf_tile.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC  := $(TOP_FLOW)/vieste_bf.sdc constraints/vieste_bf_func.sdc

# The tile's own views, or TOP_TILE=estimate for the planned abstract that
# tile_estimate.py writes. Each has its own flow variant.
TOP_TILE ?= views
ifeq ($(TOP_TILE),views)
TOP_VARIANT    := base
TOP_TILE_VIEWS := $(TOP_WORK)/tile_views
else ifeq ($(TOP_TILE),estimate)
TOP_VARIANT    := estimate
TOP_TILE_VIEWS := $(TOP_WORK)/estimate
else
$(error TOP_TILE is views or estimate)
endif

TOP_RESULTS := $(TOP_WORK)/results/asap7/vieste_bf/$(TOP_VARIANT)
TOP_REPORTS := $(TOP_WORK)/reports/asap7/vieste_bf/$(TOP_VARIANT)
TOP_LOGS    := $(TOP_WORK)/logs/asap7/vieste_bf/$(TOP_VARIANT)
TOP_STAMPS  := $(TOP_WORK)/stamps/$(TOP_VARIANT)

TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(TOP_WORK)) \
  FLOW_VARIANT=$(TOP_VARIANT) \
  VBF_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-estimate top-synth top-floorplan top-place top-cts top-route top-final top-eco
.PHONY: top-report top-image top-chains top-tile-snapshot
top-synth:     $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place:     $(TOP_STAMPS)/place.done
top-cts:       $(TOP_STAMPS)/cts.done
top-route:     $(TOP_STAMPS)/route.done
top-final:     $(TOP_STAMPS)/final.done
top-eco:       $(TOP_STAMPS)/eco.done

# CI checks the top's constraints on its synthesized netlist, which needs
# only the tile's ports, so the estimate serves before the tile is built
TOP_EARLY_INPUT := $(TOP_WORK)/results/asap7/vieste_bf/estimate/1_2_yosys.v

$(TOP_EARLY_INPUT): FORCE
	$(MAKE) --no-print-directory top-synth TOP_TILE=estimate

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# The top reads a copy of the tile's views, chain file and layout, so that a
# new tile run changes the top only when the copy is renewed on purpose
# (make top-tile-snapshot). A clean build takes the copy from the tile's run.
# The layout is copied once the tile is routed.
TOP_SNAPSHOT := $(addprefix $(TOP_WORK)/tile_views/,vbf_tile.lef vbf_tile_ss.lib vbf_tile_tt.lib \
                  vbf_tile_ff.lib scan_chains.txt)

define tile_snapshot
mkdir -p $(TOP_WORK)/tile_views
cp $(TILE_VIEWS)/vbf_tile.lef $(TILE_VIEWS)/vbf_tile_ss.lib $(TILE_VIEWS)/vbf_tile_tt.lib \
   $(TILE_VIEWS)/vbf_tile_ff.lib $(TILE_RESULTS)/scan_chains.txt $(TOP_WORK)/tile_views/
if [ -f $(TILE_RESULTS)/6_final.gds ]; then cp $(TILE_RESULTS)/6_final.gds $(TOP_WORK)/tile_views/vbf_tile.gds; \
else rm -f $(TOP_WORK)/tile_views/vbf_tile.gds; fi
endef

$(TOP_SNAPSHOT) &:
	$(tile_snapshot)

$(TOP_WORK)/tile_views/vbf_tile.gds:
	mkdir -p $(@D)
	cp $(TILE_RESULTS)/6_final.gds $@

top-tile-snapshot:
	$(tile_snapshot)

# ----------------------------------------------------------------------------
# Estimated tile views
# ----------------------------------------------------------------------------

TOP_ESTIMATE := $(addprefix $(TOP_WORK)/estimate/,vbf_tile.lef vbf_tile_ss.lib vbf_tile_tt.lib vbf_tile_ff.lib)

top-estimate: $(TOP_ESTIMATE)

$(TOP_ESTIMATE) &: $(TOP_FLOW)/tile_estimate.py rtl/vbf_tile.sv
	python3 $(TOP_FLOW)/tile_estimate.py --rtl rtl/vbf_tile.sv --out $(TOP_WORK)/estimate

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Each stamp names its own settings
$(TOP_STAMPS)/floorplan.sum $(TOP_STAMPS)/place.sum $(TOP_STAMPS)/cts.sum \
$(TOP_STAMPS)/route.sum $(TOP_STAMPS)/final.sum: STAGE_SETTINGS = $(TOP_DONT_USE)
$(TOP_STAMPS)/eco.sum: STAGE_SETTINGS = $(TOP_DONT_USE)

# Synthesis reads only the clock period of the constraints, and only the
# tile's ports
$(TOP_STAMPS)/synth.sum: STAGE_SETTINGS = $(TOP_DONT_USE) $(TOP_VARIANT) $(shell grep -h create_clock constraints/vieste_bf_func.sdc)
$(TOP_STAMPS)/synth.sum: $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_TILE_VIEWS)/vbf_tile_ss.lib FORCE
	$(content_sum)

$(TOP_STAMPS)/floorplan.sum: $(TOP_SDC) $(TOP_FLOW)/floorplan.mk $(TOP_FLOW)/floorplan.tcl \
                             $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/scan_swap.tcl \
                             flow/common/scan.tcl $(TOP_TILE_VIEWS)/vbf_tile.lef \
                             $(TOP_TILE_VIEWS)/vbf_tile_ff.lib FORCE
	$(content_sum)

$(TOP_STAMPS)/place.sum: $(TOP_FLOW)/place.mk $(TOP_FLOW)/place_repair.tcl $(TOP_FLOW)/long_nets.tcl $(TOP_FLOW)/scan_stitch.tcl \
                         $(TOP_FLOW)/chains.tcl FORCE
	$(content_sum)

# The tree is balanced against the tile's insertion delay in its Liberty
$(TOP_STAMPS)/cts.sum: $(TOP_FLOW)/clock.mk $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/clock.tcl \
                       $(TOP_TILE_VIEWS)/vbf_tile_ss.lib FORCE
	$(content_sum)

$(TOP_STAMPS)/route.sum: $(TOP_FLOW)/route.mk $(TOP_FLOW)/route.tcl FORCE
	$(content_sum)

$(TOP_STAMPS)/final.sum: $(TOP_TILE_VIEWS)/vbf_tile.gds FORCE
	$(content_sum)

$(TOP_STAMPS)/eco.sum: $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_swap.tcl FORCE
	$(content_sum)

$(TOP_STAMPS)/eco_recover.sum: STAGE_SETTINGS = $(TOP_RECOVER_SETTINGS)
$(TOP_STAMPS)/eco_recover.sum: $(TOP_FLOW)/eco_recover.tcl scripts/flat_sta.tcl FORCE
	$(content_sum)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage saves its database, so a change reruns from that stage on
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum
	rm -f $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	touch $@

# The netlist is read into a database here, with the current constraints
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/synth.done $(TOP_STAMPS)/floorplan.sum
	cp $(TOP_FLOW)/vieste_bf.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.sum
	$(TOP_ORFS) do-place
	touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/cts.sum
	$(TOP_ORFS) do-cts
	touch $@

# Global and detailed routing are stamped apart, so that a stopped run goes
# on from the detailed route
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/cts.done $(TOP_STAMPS)/route.sum
	$(TOP_ORFS) do-5_1_grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done $(TOP_STAMPS)/route.sum
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The chain file is traced again from the final database, repair buffers
# included
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/final.sum
	$(TOP_ORFS) do-finish do-gds
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/chains.tcl) \
	  RUN_LOG_NAME_STEM=chains TOP_STAGE=6_final
	touch $@

# The ECO works on copies of the routed database, one flow variant a round,
# so that the routed base stays as the flow left it and a stopped run goes on
# from the last finished round. The variant "eco", which sign-off and the
# hand-off read, is a link to the last round's.
#
# Each round plans its edits on sign-off's own extraction of the layout
# before it, routes again, and then swaps threshold voltages on the
# extraction of its own routed result. A round repairs what the round before
# left over its margins: the first the routed base, the second mostly the
# stages whose new wire ran long. A port's net over the margins first gets
# a buffer beside its port, so that its wire is repeated like any other.
# On the layout of 8a36af5 the second
# round's result missed sign-off only on input port nets and one path from
# an input port, which the recovery step below repairs, and held hold at
# FF by +3.9 ps (run top_feeder_eco2). A third round there stopped the
# ECO's own hold margin with 84 more buffers and was not needed.
TOP_ECO_ROUNDS     := 1 2
# (numbered from 1 without gaps; round k reads round k-1)
TOP_ECO_LAST       := $(lastword $(TOP_ECO_ROUNDS))
TOP_ECO_EXTRACTION := build/signoff/eco_round
TOP_ECO_RESULTS    := $(TOP_WORK)/results/asap7/vieste_bf/eco

# Variant and stamp of round $1, and of the layout that it starts from
top_eco_variant = eco_r$1
top_eco_before  = $(if $(filter 1,$1),$(TOP_VARIANT),eco_r$(shell expr $1 - 1))
top_eco_stamp   = $(if $(filter 1,$1),$(TOP_STAMPS)/final.done,$(TOP_STAMPS)/eco_round$(shell expr $1 - 1).done)

define top_eco_round
$(TOP_STAMPS)/eco_round$1.done: $(call top_eco_stamp,$1) $(TOP_STAMPS)/eco.sum
	rm -rf $(TOP_WORK)/results/asap7/vieste_bf/$(call top_eco_variant,$1)
	mkdir -p $(TOP_WORK)/results/asap7/vieste_bf/$(call top_eco_variant,$1)
	signoff run -j $(NUM_CORES) signoff/vieste_bf.toml -D layout=$(call top_eco_before,$1) --only parasitics \
	  --out $(TOP_ECO_EXTRACTION)$1_in
	$(TOP_ORFS) FLOW_VARIANT=$(call top_eco_variant,$1) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/eco.tcl) \
	  RUN_LOG_NAME_STEM=eco_round$1 \
	  ECO_SOURCE=$(abspath $(TOP_WORK)/results/asap7/vieste_bf/$(call top_eco_before,$1)) \
	  ECO_TARGET=$(abspath $(TOP_WORK)/results/asap7/vieste_bf/$(call top_eco_variant,$1)) \
	  ECO_SPEF=$(abspath $(TOP_ECO_EXTRACTION)$1_in)/parasitics
	test -f $(TOP_WORK)/results/asap7/vieste_bf/$(call top_eco_variant,$1)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=$(call top_eco_variant,$1) do-6_final.sdc do-6_report do-gds
	signoff run -j $(NUM_CORES) signoff/vieste_bf.toml -D layout=$(call top_eco_variant,$1) --only parasitics \
	  --out $(TOP_ECO_EXTRACTION)$1_routed
	$(TOP_ORFS) FLOW_VARIANT=$(call top_eco_variant,$1) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/eco_swap.tcl) \
	  RUN_LOG_NAME_STEM=eco_swap$1 \
	  ECO_TARGET=$(abspath $(TOP_WORK)/results/asap7/vieste_bf/$(call top_eco_variant,$1)) \
	  ECO_SPEF=$(abspath $(TOP_ECO_EXTRACTION)$1_routed)/parasitics
	$(TOP_ORFS) FLOW_VARIANT=$(call top_eco_variant,$1) do-6_final.sdc do-6_report do-gds
	$(TOP_ORFS) FLOW_VARIANT=$(call top_eco_variant,$1) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/chains.tcl) \
	  RUN_LOG_NAME_STEM=chains TOP_STAGE=6_final
	test -f $(TOP_WORK)/results/asap7/vieste_bf/$(call top_eco_variant,$1)/6_final.gds
	touch $$@
endef
$(foreach round,$(TOP_ECO_ROUNDS),$(eval $(call top_eco_round,$(round))))

# After the last round, a hold buffer on a path under 10 ps of setup slack
# at SS is taken out where sign-off's hold slack of every endpoint behind
# it, in both modes at every corner, keeps 10 ps after its delay. The
# second round's hold repair timed its new buffers without wire, and two of
# them cost the weight port's valid input 43 ps against a 10 ps miss (run
# top_make_recover). An input port's net still over 290 ps gets a buffer
# beside its port. An endpoint behind a tile output under 10 ps of hold in
# flat timing at FF gets a buffer beside its pin, since the tile's Liberty
# model gives each output its late delay.
# A logic cell on a path still under 10 ps of setup goes to SLVT where the
# hold slack of every endpoint behind it allows.
# The timing tables come from a sign-off extraction of the last round
# after its swaps, and the step ends with the rounds' own threshold-voltage
# swaps on the extraction of its routed result.
TOP_RECOVER          := $(TOP_WORK)/results/asap7/vieste_bf/eco_recover
TOP_RECOVER_SOURCE   := $(TOP_WORK)/results/asap7/vieste_bf/eco_r$(TOP_ECO_LAST)
TOP_RECOVER_SETTINGS := ECO_SETUP_TARGET=10 ECO_HOLD_MARGIN=10 ECO_FLAT_HOLD_TARGET=10
TOP_RECOVER_FLAT     := $(TOP_RECOVER)/flat

$(TOP_STAMPS)/eco_recover.done: $(TOP_STAMPS)/eco_round$(TOP_ECO_LAST).done $(TOP_STAMPS)/eco_recover.sum
	rm -rf $(TOP_RECOVER)
	mkdir -p $(TOP_RECOVER)
	signoff run -j $(NUM_CORES) signoff/vieste_bf.toml -D layout=eco_r$(TOP_ECO_LAST) --only parasitics \
	  --out $(TOP_ECO_EXTRACTION)$(TOP_ECO_LAST)_final
	mkdir -p $(TOP_RECOVER_FLAT)
	$(call write_netlist,$(TOP_RECOVER_SOURCE)/6_final.odb,$(TOP_RECOVER_FLAT)/vieste_bf.v,eco_recover)
	$(call write_netlist,$(TILE_RESULTS)/6_final.odb,$(TOP_RECOVER_FLAT)/vbf_tile.v,eco_recover)
	FLAT_CORNER=FF FLAT_TOP_NETLIST=$(TOP_RECOVER_FLAT)/vieste_bf.v FLAT_TILE_NETLIST=$(TOP_RECOVER_FLAT)/vbf_tile.v \
	  FLAT_SDC=constraints/vieste_bf_func.sdc FLAT_TOP_SPEF=$(TOP_RECOVER_SOURCE)/6_final.spef \
	  FLAT_TILE_SPEF=$(TILE_RESULTS)/6_final.spef FLAT_TABLE=$(TOP_RECOVER_FLAT)/hold_ff.tsv \
	  sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/flat_sta.tcl > $(TOP_RECOVER_FLAT)/flat_ff.log 2>&1 || :
	@test -f $(TOP_RECOVER_FLAT)/hold_ff.tsv || { tail -5 $(TOP_RECOVER_FLAT)/flat_ff.log; \
	  echo "FAIL eco_recover: flat timing wrote no table"; exit 1; }
	$(TOP_ORFS) FLOW_VARIANT=eco_recover run RUN_SCRIPT=$(abspath $(TOP_FLOW)/eco_recover.tcl) \
	  RUN_LOG_NAME_STEM=eco_recover $(TOP_RECOVER_SETTINGS) ECO_FLAT_TABLE=$(abspath $(TOP_RECOVER_FLAT))/hold_ff.tsv \
	  ECO_SOURCE=$(abspath $(TOP_RECOVER_SOURCE)) ECO_TARGET=$(abspath $(TOP_RECOVER)) \
	  ECO_SPEF=$(abspath $(TOP_ECO_EXTRACTION)$(TOP_ECO_LAST)_final)/parasitics \
	  ECO_TIMING=$(abspath $(TOP_ECO_EXTRACTION)$(TOP_ECO_LAST)_final)/timing
	test -f $(TOP_RECOVER)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco_recover do-6_final.sdc do-6_report do-gds
	signoff run -j $(NUM_CORES) signoff/vieste_bf.toml -D layout=eco_recover --only parasitics \
	  --out $(TOP_ECO_EXTRACTION)_recover_routed
	$(TOP_ORFS) FLOW_VARIANT=eco_recover run RUN_SCRIPT=$(abspath $(TOP_FLOW)/eco_swap.tcl) \
	  RUN_LOG_NAME_STEM=eco_swap ECO_TARGET=$(abspath $(TOP_RECOVER)) \
	  ECO_SPEF=$(abspath $(TOP_ECO_EXTRACTION)_recover_routed)/parasitics
	$(TOP_ORFS) FLOW_VARIANT=eco_recover do-6_final.sdc do-6_report do-gds
	$(TOP_ORFS) FLOW_VARIANT=eco_recover run RUN_SCRIPT=$(abspath $(TOP_FLOW)/chains.tcl) \
	  RUN_LOG_NAME_STEM=chains TOP_STAGE=6_final
	test -f $(TOP_RECOVER)/6_final.gds
	touch $@

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco_recover.done
	rm -rf $(TOP_ECO_RESULTS)
	ln -s eco_recover $(TOP_ECO_RESULTS)
	touch $@

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# A stage's database: 3_place by default, or TOP_STAGE=4_cts, 6_final, and
# TOP_REPORT_VARIANT=eco for the ECO's result
TOP_STAGE          ?= 3_place
TOP_REPORT_VARIANT ?= $(TOP_VARIANT)
TOP_REPORT_ORFS     = $(TOP_ORFS) FLOW_VARIANT=$(TOP_REPORT_VARIANT)

# Slack at each corner, utilization and a global route of the placed top
top-report: $(TOP_STAMPS)/place.done
	$(TOP_REPORT_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report.tcl) RUN_LOG_NAME_STEM=report_$(TOP_STAGE) \
	  TOP_STAGE=$(TOP_STAGE)
	$(TOP_REPORT_ORFS) run RUN_SCRIPT=$(abspath scripts/utilization.tcl) RUN_LOG_NAME_STEM=utilization \
	  DESIGN_DB=$(abspath $(TOP_WORK)/results/asap7/vieste_bf/$(TOP_REPORT_VARIANT)/$(TOP_STAGE).odb) HALO_UM=1.08 \
	  REPORT=$(abspath $(TOP_REPORTS)/utilization_$(TOP_STAGE).txt)

# Slack, clock latency and skew in each mode at SS and FF, one session each
TOP_TIMING := $(foreach mode,func shift,$(foreach corner,ss ff,$(mode)-$(corner)))

.PHONY: top-timing $(addprefix top-timing-,$(TOP_TIMING))
top-timing: $(addprefix top-timing-,$(TOP_TIMING))

$(addprefix top-timing-,$(TOP_TIMING)): top-timing-%:
	$(TOP_REPORT_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/timing.tcl) \
	  RUN_LOG_NAME_STEM=timing_$(TOP_STAGE)_$* TOP_STAGE=$(TOP_STAGE) \
	  TIMING_MODE=$(word 1,$(subst -, ,$*)) TIMING_CORNER=$(word 2,$(subst -, ,$*))

top-chains:
	$(TOP_REPORT_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/chains.tcl) \
	  RUN_LOG_NAME_STEM=chains TOP_STAGE=$(TOP_STAGE)

# A picture of any stage, under build/ unless IMAGE names another file
top-image:
	$(TOP_REPORT_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/image.tcl) RUN_LOG_NAME_STEM=image_$(TOP_STAGE) \
	  TOP_STAGE=$(TOP_STAGE) IMAGE=$(abspath $(or $(IMAGE),$(TOP_WORK)/vieste_bf_$(TOP_STAGE).png))

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# Pin edges, macro order and orientation, channels, keep-outs, signal layers
# and starting utilization of the floorplan. CI checks the estimate variant,
# whose tiles have the frozen outline, so it needs no tile run.
# TOP_CHECK_TILE=views checks the base variant.
TOP_CHECK_TILE ?= estimate

# Row keep-out around every tile and SRAM, left out of the placeable area
TOP_KEEPOUT := 1.08

.PHONY: top-check top-check-floorplan
top-check:
	$(MAKE) --no-print-directory top-check-floorplan TOP_TILE=$(TOP_CHECK_TILE)

top-check-floorplan: $(TOP_STAMPS)/floorplan.done
	rm -f $(TOP_REPORTS)/check_cells.txt $(TOP_REPORTS)/check_area.txt
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/utilization.tcl) RUN_LOG_NAME_STEM=check_cells \
	  DESIGN_DB=$(abspath $(TOP_RESULTS)/1_synth.odb) HALO_UM=$(TOP_KEEPOUT) \
	  REPORT=$(abspath $(TOP_REPORTS)/check_cells.txt)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/utilization.tcl) RUN_LOG_NAME_STEM=check_area \
	  DESIGN_DB=$(abspath $(TOP_RESULTS)/2_floorplan.odb) HALO_UM=$(TOP_KEEPOUT) \
	  REPORT=$(abspath $(TOP_REPORTS)/check_area.txt)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/check_top_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(abspath $(TOP_RESULTS)/2_floorplan.odb) CHECK_KEEPOUT=$(TOP_KEEPOUT) \
	  CHECK_CELLS=$(abspath $(TOP_REPORTS)/check_cells.txt) CHECK_AREA=$(abspath $(TOP_REPORTS)/check_area.txt) \
	  CHECK_FLOW=$(abspath $(TOP_FLOW)) CHECK_PENDING=$(abspath signoff/pending)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Views of the layout that sign-off reads, the ECO's by default, or
# TOP_HANDOFF_VARIANT=base for the routed flow's own
TOP_HANDOFF_VARIANT ?= eco
TOP_HANDOFF_RESULTS := $(TOP_WORK)/results/asap7/vieste_bf/$(TOP_HANDOFF_VARIANT)
TOP_VIEWS           := $(TOP_WORK)/views

ifeq ($(TOP_HANDOFF_VARIANT),eco)
TOP_HANDOFF_DONE := $(TOP_STAMPS)/eco.done
else ifeq ($(TOP_HANDOFF_VARIANT),base)
TOP_HANDOFF_DONE := $(TOP_STAMPS)/final.done
else
$(error TOP_HANDOFF_VARIANT is eco or base)
endif

.PHONY: top-views
top-views: $(TOP_VIEWS)/vieste_bf.lef $(TOP_VIEWS)/vieste_bf_ss.lib \
           $(TOP_VIEWS)/vieste_bf_tt.lib $(TOP_VIEWS)/vieste_bf_ff.lib

# The stamp names the variant, so that views of one layout are never taken
# for those of the other
$(TOP_STAMPS)/views.sum: STAGE_SETTINGS = $(TOP_HANDOFF_VARIANT)
$(TOP_STAMPS)/views.sum: $(TOP_FLOW)/views.tcl constraints/vieste_bf_func.sdc $(TOP_TILE_VIEWS)/vbf_tile_ss.lib \
                         $(TOP_TILE_VIEWS)/vbf_tile_tt.lib $(TOP_TILE_VIEWS)/vbf_tile_ff.lib FORCE
	$(content_sum)

# One session a corner, so that each view has its own clock-to-output
$(TOP_VIEWS)/vieste_bf_%.lib: $(TOP_HANDOFF_DONE) $(TOP_STAMPS)/views.sum
	@mkdir -p $(@D)
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_HANDOFF_VARIANT) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) \
	  RUN_LOG_NAME_STEM=views_$* VIEW_CORNER=$* TOP_STAGE=6_final VIEW_FOLDER=$(abspath $(TOP_VIEWS))

# The slow corner's session writes the abstract
$(TOP_VIEWS)/vieste_bf.lef: $(TOP_VIEWS)/vieste_bf_ss.lib
	test -f $@
