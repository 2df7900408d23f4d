# ============================================================================
# Makefile  Build, flow and check rules of Vieste-BF
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_CORES ?= 6
export TMPDIR ?= /tmp

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif

.PHONY: all ci FORCE
all: tile-place

# Writes the checksums of a stage's inputs, and touches the file only when
# they change, so that a stage reruns on new content and never on new dates.
define content_sum
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo '$(STAGE_SETTINGS)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Tile vbf_tile
# ============================================================================

TILE_WORK    := build/vbf_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/vbf_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/vbf_tile/base
TILE_STAMPS  := $(TILE_WORK)/stamps
TILE_VIEWS   := $(TILE_WORK)/views
TILE_FLOW    := flow/vbf_tile
TILE_RTL     := $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vbf_tile.json"))["files"]))'))
TILE_SDC     := $(TILE_FLOW)/vbf_tile.sdc constraints/vbf_tile_func.sdc

# The platform overwrites DONT_USE_CELLS unless it comes from the command
# line. DFFHQx4 is barred because it has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis maps to LVT alone. Given SLVT too, it put half the cells in SLVT,
# against a limit of 28%, so SLVT comes only from timing repair.
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TILE_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(TILE_WORK)) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

DONT_USE = $(TILE_DONT_USE)

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-route tile-final
tile-synth:     $(TILE_STAMPS)/synth.done
tile-floorplan: $(TILE_STAMPS)/floorplan.done
tile-gpl:       $(TILE_STAMPS)/gpl.done
tile-place:     $(TILE_STAMPS)/place.done
tile-cts:       $(TILE_STAMPS)/cts.done
tile-route:     $(TILE_STAMPS)/route.done
tile-final:     $(TILE_STAMPS)/final.done $(TILE_RESULTS)/scan_chains.txt

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Each stamp names its own settings. Without them it would take those of a
# top-level target that asks for the tile's views.
$(TILE_STAMPS)/floorplan.sum $(TILE_STAMPS)/place.sum $(TILE_STAMPS)/cts.sum \
$(TILE_STAMPS)/route.sum: STAGE_SETTINGS = $(TILE_DONT_USE)

# Synthesis reads only the clock period of the constraints, and only the
# file list of the design description, which TILE_RTL follows
$(TILE_STAMPS)/synth.sum: STAGE_SETTINGS = $(TILE_SYNTH_DONT_USE) $(shell grep -h create_clock constraints/vbf_tile_func.sdc)
$(TILE_STAMPS)/synth.sum: $(TILE_RTL) $(TILE_FLOW)/config.mk FORCE
	$(content_sum)

$(TILE_STAMPS)/floorplan.sum: $(TILE_SDC) $(TILE_FLOW)/floorplan.mk $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/pdn.tcl \
                              $(TILE_FLOW)/scan_swap.tcl flow/common/scan.tcl FORCE
	$(content_sum)

$(TILE_STAMPS)/place.sum: $(TILE_FLOW)/place.mk $(TILE_FLOW)/supply.tcl $(TILE_FLOW)/scan_stitch.tcl \
                          flow/common/scan.tcl FORCE
	$(content_sum)

$(TILE_STAMPS)/cts.sum: $(TILE_FLOW)/clock.mk $(TILE_FLOW)/clock.tcl $(TILE_FLOW)/clock_wire.tcl FORCE
	$(content_sum)

$(TILE_STAMPS)/route.sum: $(TILE_FLOW)/route.mk FORCE
	$(content_sum)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage saves its database, so a change reruns from that stage on
$(TILE_STAMPS)/synth.done: DONT_USE = $(TILE_SYNTH_DONT_USE)
$(TILE_STAMPS)/synth.done: $(TILE_STAMPS)/synth.sum
	rm -f $(TILE_RESULTS)/clock_period.txt
	$(TILE_ORFS) do-yosys-canonicalize do-yosys
	touch $@

# The netlist is read into a database here, with the current constraints
$(TILE_STAMPS)/floorplan.done: $(TILE_STAMPS)/synth.done $(TILE_STAMPS)/floorplan.sum
	cp $(TILE_FLOW)/vbf_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth do-floorplan
	touch $@

$(TILE_STAMPS)/gpl.done: $(TILE_STAMPS)/floorplan.done $(TILE_STAMPS)/place.sum
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TILE_STAMPS)/place.done: $(TILE_STAMPS)/gpl.done
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(TILE_STAMPS)/cts.done: $(TILE_STAMPS)/place.done $(TILE_STAMPS)/cts.sum
	$(TILE_ORFS) do-cts
	touch $@

$(TILE_STAMPS)/route.done: $(TILE_STAMPS)/cts.done $(TILE_STAMPS)/route.sum
	$(TILE_ORFS) do-route
	touch $@

$(TILE_STAMPS)/final.done: $(TILE_STAMPS)/route.done
	$(TILE_ORFS) do-finish do-gds
	touch $@

# The chain file is traced again from the final database, repair buffers
# included
$(TILE_RESULTS)/scan_chains.txt: $(TILE_STAMPS)/final.done $(TILE_FLOW)/chains.tcl flow/common/scan.tcl
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/chains.tcl) \
	  RUN_LOG_NAME_STEM=chains TILE_STAGE=6_final CHAIN_FILE=$(abspath $@)

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Repair of the last misses on the routed database, written as the filled
# database of a flow variant of its own, whose final report and GDS follow.
# The tile's routed database meets every limit without it, so sign-off, the
# views and make signoff read the routed database and never run this step;
# it is kept for a layout that needs it
TILE_ECO_RESULTS := $(TILE_WORK)/results/asap7/vbf_tile/eco

.PHONY: tile-eco
tile-eco: $(TILE_STAMPS)/eco.done

$(TILE_STAMPS)/eco.done: $(TILE_STAMPS)/final.done $(TILE_FLOW)/eco.tcl
	$(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(TILE_FLOW)/eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(abspath $(TILE_RESULTS))
	cp $(TILE_ECO_RESULTS)/6_1_fill.sdc $(TILE_ECO_RESULTS)/6_final.sdc
	$(TILE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(TILE_FLOW)/chains.tcl) \
	  RUN_LOG_NAME_STEM=chains TILE_STAGE=6_final CHAIN_FILE=$(abspath $(TILE_ECO_RESULTS)/scan_chains.txt)
	touch $@

# ----------------------------------------------------------------------------
# Reports, checks and views
# ----------------------------------------------------------------------------

# The placed database by default, and TILE_STAGE=6_final once routed
TILE_STAGE ?= 3_place

.PHONY: tile-report tile-check tile-scan tile-early tile-views tile-image tile-image-route tile-timing
tile-report: $(TILE_STAMPS)/place.done
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/report.tcl) \
	  RUN_LOG_NAME_STEM=report_$(TILE_STAGE) TILE_STAGE=$(TILE_STAGE)

# Slack, clock latency and skew in each mode at SS and FF, one session each
TILE_TIMING := $(foreach mode,func shift,$(foreach corner,ss ff,$(mode)-$(corner)))

tile-timing: $(addprefix tile-timing-,$(TILE_TIMING))

.PHONY: $(addprefix tile-timing-,$(TILE_TIMING))
$(addprefix tile-timing-,$(TILE_TIMING)): tile-timing-%:
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/timing.tcl) \
	  RUN_LOG_NAME_STEM=timing_$(TILE_STAGE)_$* TILE_STAGE=$(TILE_STAGE) \
	  TIMING_MODE=$(word 1,$(subst -, ,$*)) TIMING_CORNER=$(word 2,$(subst -, ,$*))

tile-check: $(TILE_STAMPS)/gpl.done
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(abspath $(TILE_RESULTS)/3_3_place_gp.odb) \
	  CHECK_SYNTH_AREA=$(abspath $(TILE_REPORTS)/synth_stat.txt)

# The chains as stitched, traced from scan_in to scan_out through buffers
tile-scan: $(TILE_STAMPS)/gpl.done
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/chains.tcl) \
	  RUN_LOG_NAME_STEM=chains_3_3 TILE_STAGE=3_3_place_gp \
	  CHAIN_FILE=$(abspath $(TILE_WORK)/objects/asap7/vbf_tile/base/scan_chains_3_3.txt)

tile-early: $(TILE_STAMPS)/gpl.done
	signoff run -j $(NUM_CORES) signoff/vbf_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb

# Views of the routed tile, with its extracted parasitics. One session a
# corner, so that each view has its own clock-to-output.
tile-views: $(TILE_VIEWS)/vbf_tile.lef $(TILE_VIEWS)/vbf_tile_ss.lib \
            $(TILE_VIEWS)/vbf_tile_tt.lib $(TILE_VIEWS)/vbf_tile_ff.lib

$(TILE_VIEWS)/vbf_tile_%.lib: $(TILE_STAMPS)/final.done $(TILE_FLOW)/views.tcl constraints/vbf_tile_func.sdc
	@mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/views.tcl) \
	  RUN_LOG_NAME_STEM=views_$* VIEW_CORNER=$* TILE_STAGE=6_final \
	  VIEW_FOLDER=$(abspath $(TILE_VIEWS))

# The slow corner's session writes the abstract
$(TILE_VIEWS)/vbf_tile.lef: $(TILE_VIEWS)/vbf_tile_ss.lib
	test -f $@

# Models written at given clock pin slews (ps), and how far their arcs lie
# from the views' own
CLOCK_SLEWS ?= 50 105 160
.PHONY: tile-clock-slew
tile-clock-slew: tile-views
	for slew in $(CLOCK_SLEWS); do \
	  mkdir -p $(TILE_WORK)/views_slew$$slew; \
	  for corner in ss tt ff; do \
	    $(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/views.tcl) \
	      RUN_LOG_NAME_STEM=views_$${corner}_slew$$slew VIEW_CORNER=$$corner TILE_STAGE=6_final \
	      VIEW_FOLDER=$(abspath $(TILE_WORK))/views_slew$$slew VIEW_CLOCK_SLEW=$$slew || exit 1; \
	  done; \
	done
	for corner in ss tt ff; do \
	  python3 scripts/lib_shift.py $(TILE_VIEWS)/vbf_tile_$$corner.lib \
	    $(foreach slew,$(CLOCK_SLEWS),$(TILE_WORK)/views_slew$(slew)/vbf_tile_$$corner.lib) || exit 1; \
	done

tile-image: runs/vbf_tile_place.png
tile-image-route: $(TILE_WORK)/images/vbf_tile_route.png

runs/vbf_tile_place.png: $(TILE_STAMPS)/place.done $(TILE_FLOW)/image.tcl
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/image.tcl) \
	  RUN_LOG_NAME_STEM=image TILE_STAGE=3_place IMAGE=$(abspath $@)

# Committed by hand as runs/vbf_tile_route.png
$(TILE_WORK)/images/vbf_tile_route.png: $(TILE_STAMPS)/final.done $(TILE_FLOW)/image.tcl
	@mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW)/image.tcl) \
	  RUN_LOG_NAME_STEM=image_route TILE_STAGE=6_final IMAGE=$(abspath $@)

# ============================================================================
# Top level vieste_bf
# ============================================================================

include flow/vieste_bf/vieste_bf.mk

# ============================================================================
# Own checks across levels
# ============================================================================

include scripts/checks.mk

# ============================================================================
# Continuous integration
# ============================================================================

# Coverage joins from RTL freeze. The tile is tested where it stands in the
# top's bench, so its mutants are drawn from its own RTL and judged by the
# same runs
.PHONY: ci-function ci-early
ci-function:
	signoff run -j $(NUM_CORES) signoff/vbf_tile.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_vbf_tile
	signoff run -j $(NUM_CORES) signoff/vieste_bf.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_vieste_bf

ci-early: tile-early
	@test -n "$(TOP_EARLY_INPUT)" || { echo "TOP_EARLY_INPUT is not set by flow/vieste_bf/vieste_bf.mk" >&2; exit 1; }
	$(MAKE) --no-print-directory $(TOP_EARLY_INPUT)
	signoff run -j $(NUM_CORES) signoff/vieste_bf.toml --early $(TOP_EARLY_INPUT)

ci: ci-function tile-gpl tile-check tile-scan ci-early top-check xcheck
	TOP_VARIANT=estimate python3 scripts/targets.py synth

# ============================================================================
# Own checks
# ============================================================================

# Latency, stage balance, fanout, utilization and SLVT share, on what is built
.PHONY: targets xcheck
targets:
	python3 scripts/targets.py latency synth floorplan place

xcheck:
	scripts/xcheck.sh

# ============================================================================
# Hand-off
# ============================================================================

# Layout, abstract, Liberty, netlist, parasitics and constraints of each
# level, from the layout that sign-off reads. Only the constraints are
# written here. Any other file that is missing, or older than its database,
# fails the level.
HANDOFF         := build/handoff
HANDOFF_MODES   := func shift
HANDOFF_WORK    := build/handoff_work
HANDOFF_THREADS ?= 2
HANDOFF_SRAMS   := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Files written from each level's database, as SOURCE=NAME
HANDOFF_TILE_DB := $(TILE_RESULTS)/6_final.odb
HANDOFF_TILE    := $(TILE_RESULTS)/6_final.gds=vbf_tile.gds \
                   $(TILE_VIEWS)/vbf_tile.lef=vbf_tile.lef \
                   $(foreach corner,ss tt ff,$(TILE_VIEWS)/vbf_tile_$(corner).lib=vbf_tile_$(corner).lib) \
                   $(TILE_RESULTS)/6_final.v=vbf_tile.v \
                   $(TILE_RESULTS)/6_final.spef=vbf_tile.spef

HANDOFF_TOP_DB := $(TOP_HANDOFF_RESULTS)/6_final.odb
HANDOFF_TOP    := $(TOP_HANDOFF_RESULTS)/6_final.gds=vieste_bf.gds \
                  $(TOP_VIEWS)/vieste_bf.lef=vieste_bf.lef \
                  $(foreach corner,ss tt ff,$(TOP_VIEWS)/vieste_bf_$(corner).lib=vieste_bf_$(corner).lib) \
                  $(TOP_HANDOFF_RESULTS)/6_final.v=vieste_bf.v \
                  $(TOP_HANDOFF_RESULTS)/6_final.spef=vieste_bf.spef

# Arguments: level, database, SOURCE=NAME pairs, targets that write them
define handoff_check
@status=0; \
if [ ! -f $(2) ]; then echo "FAIL handoff $(1): $(2) not found"; status=1; fi; \
for pair in $(3); do \
  file=$${pair%=*}; \
  if [ ! -f $$file ]; then echo "FAIL handoff $(1): $$file not found"; status=1; \
  elif [ $(2) -nt $$file ]; then echo "FAIL handoff $(1): $$file is older than $(2)"; status=1; fi; \
done; \
for mode in $(HANDOFF_MODES); do \
  if [ ! -f constraints/$(1)_$$mode.sdc ]; then echo "FAIL handoff $(1): constraints/$(1)_$$mode.sdc not found"; status=1; fi; \
done; \
if [ $$status -ne 0 ]; then echo "FAIL handoff $(1): these files are written by make $(4)"; fi; \
exit $$status
endef

# The project's SDC computes its port budgets with the sign-off command's
# Tcl, which a chip team does not have. Each mode is therefore timed on the
# database with its parasitics and written out by write_sdc, then read alone
# by a fresh sta on the netlist, whose figures must agree with the first
# session. Arguments: level, database, macro Liberty (%corner% for ss, tt or ff)
define handoff_constraints
@rm -rf $(HANDOFF_WORK)/$(1)
@mkdir -p $(HANDOFF_WORK)/$(1)
@for mode in $(HANDOFF_MODES); do \
  sdc=$(HANDOFF_WORK)/$(1)/$(1)_$$mode.sdc; \
  export CONSTRAINTS_LEVEL=$(1) CONSTRAINTS_SPEF=$(basename $(2)).spef CONSTRAINTS_MACROS="$(3)" \
         CONSTRAINTS_SDC=$$sdc CONSTRAINTS_FIGURES=$$sdc.figures; \
  CONSTRAINTS_STEP=write CONSTRAINTS_DB=$(2) CONSTRAINTS_SOURCE=constraints/$(1)_$$mode.sdc \
    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/common/handoff_constraints.tcl \
    > $$sdc.write.log 2>&1 && test -s $$sdc && test -s $$sdc.figures \
    || { grep -E "^(FAIL|Error|\[ERROR)" $$sdc.write.log || tail -5 $$sdc.write.log; \
         echo "FAIL handoff $(1): no $$mode constraints written from $(2), see $$sdc.write.log"; exit 1; }; \
  CONSTRAINTS_STEP=check CONSTRAINTS_NETLIST=$(basename $(2)).v \
    sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/common/handoff_constraints.tcl \
    > $$sdc.check.log 2>&1 && grep "^PASS handoff" $$sdc.check.log \
    || { grep -E "^(  |FAIL)" $$sdc.check.log || tail -5 $$sdc.check.log; \
         echo "FAIL handoff $(1): $$mode constraints do not read alone, see $$sdc.check.log"; exit 1; }; \
done
endef

# Arguments: level, database, SOURCE=NAME pairs
define handoff_copy
@mkdir -p $(HANDOFF)/$(1)
@for pair in $(3); do cp $${pair%=*} $(HANDOFF)/$(1)/$${pair#*=}; done
@cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(1)_$(mode).sdc) $(HANDOFF)/$(1)/
@{ echo "$(1) hand-off, database written $$(date -r $(2) '+%F %T')"; \
   echo; \
   printf '%-20s %-60s %s\n' File Source Database; \
   for pair in $(3); do printf '%-20s %-60s %s\n' $${pair#*=} $${pair%=*} $(2); done; \
   for mode in $(HANDOFF_MODES); do printf '%-20s %-60s %s\n' $(1)_$$mode.sdc constraints/$(1)_$$mode.sdc $(2); done; \
   echo; \
   echo "The SDC files were written by OpenSTA from a timing session of each mode on the database and its"; \
   echo "parasitics at ss, tt and ff, and read back alone on the netlist. They source no other file."; \
 } > $(HANDOFF)/$(1)/MANIFEST
@echo "handoff $(1): $$(ls $(HANDOFF)/$(1) | wc -l) files in $(HANDOFF)/$(1)"
endef

.PHONY: handoff handoff-vbf_tile handoff-vieste_bf
handoff: handoff-vbf_tile handoff-vieste_bf

handoff-vbf_tile:
	rm -rf $(HANDOFF)/vbf_tile
	$(call handoff_check,vbf_tile,$(HANDOFF_TILE_DB),$(HANDOFF_TILE),tile-final tile-views)
	$(call handoff_constraints,vbf_tile,$(HANDOFF_TILE_DB),)
	$(call handoff_copy,vbf_tile,$(HANDOFF_TILE_DB),$(HANDOFF_TILE))

# The top's views must come from the hand-off variant, with the current
# script and constraints, and the top must hold the tile that is handed off
handoff-vieste_bf:
	rm -rf $(HANDOFF)/vieste_bf
	$(call handoff_check,vieste_bf,$(HANDOFF_TOP_DB),$(HANDOFF_TOP),$(if $(filter eco,$(TOP_HANDOFF_VARIANT)),top-eco,top-final) top-views)
	@for view in $(filter %.lef %.lib,$(HANDOFF_TOP)); do \
	  view=$${view%=*}; \
	  if ! grep -qsx '$(TOP_HANDOFF_VARIANT)' $(TOP_STAMPS)/views.sum || [ $(TOP_STAMPS)/views.sum -nt $$view ]; then \
	    echo "FAIL handoff vieste_bf: $$view was not written from the $(TOP_HANDOFF_VARIANT) layout with the current script (make top-views)"; \
	    exit 1; \
	  fi; \
	done
	@status=0; \
	for pair in $(filter %.gds %.lef %.lib,$(HANDOFF_TILE)); do \
	  copy=$(TOP_WORK)/tile_views/$${pair#*=}; \
	  if ! cmp -s $${pair%=*} $$copy; then echo "FAIL handoff vieste_bf: $$copy differs from $${pair%=*}"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL handoff vieste_bf: the top holds another tile than the one handed off"; fi; \
	exit $$status
	$(call handoff_constraints,vieste_bf,$(HANDOFF_TOP_DB),$(HANDOFF_SRAMS) $(TOP_WORK)/tile_views/vbf_tile_%corner%.lib)
	$(call handoff_copy,vieste_bf,$(HANDOFF_TOP_DB),$(HANDOFF_TOP))

# ============================================================================
# Sign-off
# ============================================================================

# Both levels to GDS with their ECOs and views, the sign-off command on each
# level, then the project's own checks on the layouts that sign-off reads. A
# failed step does not stop the later ones, but the rule fails at the end
# unless all steps passed and both levels gave SIGNOFF PASS.
SIGNOFF_OUT  := build/signoff

# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv,
# after a change that moves them, in place of checking them against it
SIGNOFF_FLAGS ?=

# Make is named through a variable, so that make -n prints this recipe and
# runs none of it. A recipe line that names it directly runs even under -n.
SIGNOFF_MAKE  = $(MAKE) --no-print-directory

# Thread shares of the steps that run side by side. The tile's sign-off runs
# beside the top's flow on one job, and the top's sign-off beside the checks.
SIGNOFF_TILE_JOBS  ?= 1
SIGNOFF_CHECK_JOBS ?= 2
SIGNOFF_TOP_JOBS   ?= $(shell echo $$(( $(NUM_CORES) > $(SIGNOFF_CHECK_JOBS) ? $(NUM_CORES) - $(SIGNOFF_CHECK_JOBS) : 1 )))
SIGNOFF_STEPS      := tile tile-snapshot top vbf_tile vieste_bf targets scan-sim xcheck flat-sta

# Each step leaves its verdict in a file, since steps run in subshells
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(foreach name,$(SIGNOFF_STEPS),$(SIGNOFF_OUT)/$(name).verdict)
	@verdict() { echo "$$2" > $(SIGNOFF_OUT)/$$1.verdict; }; \
	step() { local name=$$1; shift; if "$$@"; then verdict $$name pass; else verdict $$name FAIL; return 1; fi; }; \
	level() { local name=$$1 jobs=$$2; shift 2; \
	  signoff run -j $$jobs $(SIGNOFF_FLAGS) signoff/$$name.toml --out $(SIGNOFF_OUT)/$$name "$$@" > $(SIGNOFF_OUT)/$$name.log 2>&1 || :; \
	  if grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$$name.log; then verdict $$name pass; \
	  else verdict $$name "$$(grep '^SIGNOFF' $(SIGNOFF_OUT)/$$name.log | tail -n 1)"; fi; \
	  echo "signoff $$name: $$(cat $(SIGNOFF_OUT)/$$name.verdict), log in $(SIGNOFF_OUT)/$$name.log"; }; \
	\
	if step tile $(SIGNOFF_MAKE) tile-final tile-views; then \
	  level vbf_tile $(SIGNOFF_TILE_JOBS) & \
	  tile_level=$$!; \
	  if step tile-snapshot $(SIGNOFF_MAKE) top-tile-snapshot; then \
	    step top $(SIGNOFF_MAKE) top-final top-eco top-views || :; \
	  fi; \
	  wait $$tile_level; \
	else \
	  verdict top "not built, the tile failed"; \
	  level vbf_tile $(NUM_CORES); \
	fi; \
	\
	level vieste_bf $(SIGNOFF_TOP_JOBS) -D layout=$(TOP_HANDOFF_VARIANT) & \
	{ step targets env TOP_ROUTE_VARIANT=$(TOP_HANDOFF_VARIANT) python3 scripts/targets.py latency synth floorplan place route || :; \
	  step scan-sim $(SIGNOFF_MAKE) scan-sim CHECK_TOP_RESULTS=$(TOP_HANDOFF_RESULTS) CHECK_THREADS=$(SIGNOFF_CHECK_JOBS) || :; \
	  step xcheck $(SIGNOFF_MAKE) xcheck || :; \
	  step flat-sta $(SIGNOFF_MAKE) flat-sta CHECK_TOP_RESULTS=$(TOP_HANDOFF_RESULTS) CHECK_THREADS=$(SIGNOFF_CHECK_JOBS) || :; } & \
	wait; \
	\
	echo; \
	status=0; \
	for name in $(SIGNOFF_STEPS); do \
	  file=$(SIGNOFF_OUT)/$$name.verdict; \
	  if [ -f $$file ]; then \
	    printf '%-14s %s\n' $$name "$$(cat $$file)"; \
	    [[ $$(cat $$file) == pass ]] || status=1; \
	  elif [[ $$name != tile-snapshot && $$name != top || $$status == 0 ]]; then \
	    printf '%-14s %s\n' $$name "FAIL, no verdict"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
