# ============================================================================
# checks.mk  Power estimate, flat timing and scan shift rules
# ============================================================================

CHECK_WORK    := build/checks
CHECK_THREADS ?= 2

.PHONY: power-estimate flat-sta scan-sim

# ============================================================================
# Power estimate
# ============================================================================

POWER_WORK  := $(CHECK_WORK)/power
POWER_BENCH := $(POWER_WORK)/bench/obj/bench
POWER_SRAMS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
POWER_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
POWER_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*) \
               $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)

power-estimate: $(POWER_WORK)/power_estimate.rpt

# Simulation models of the kit's cells, from their Liberty functions. The
# clock gate has none there and takes its own model from tb/cells.
$(POWER_WORK)/cells.v:
	@mkdir -p $(@D)
	yosys -q -l $@.log -p "$(foreach lib,$(POWER_CELLS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# The workload runs on the synthesized top, with the synthesized tile in
# u_tile0 and the RTL in the other tiles
$(POWER_WORK)/vieste_bf_gates.v: $(TOP_RESULTS)/1_2_yosys.v
	@mkdir -p $(@D)
	sed 's/^  vbf_tile u_tile0 (/  vbf_tile_gates u_tile0 (/' $< > $@
	grep -q "^  vbf_tile_gates u_tile0 (" $@

$(POWER_WORK)/vbf_tile_gates.v: $(TILE_RESULTS)/1_2_yosys.v
	@mkdir -p $(@D)
	sed 's/^module vbf_tile(/module vbf_tile_gates(/' $< > $@
	grep -q "^module vbf_tile_gates(" $@

POWER_SOURCES := rtl/vbf_pkg.sv $(filter-out rtl/vbf_pkg.sv rtl/vieste_bf.sv,$(wildcard rtl/*.sv)) \
                 $(addprefix $(POWER_WORK)/,vieste_bf_gates.v vbf_tile_gates.v cells.v) \
                 $(wildcard tb/sram/*.sv tb/cells/*.sv) tb/vieste_bf_tb.sv scripts/activity_dump.sv

$(POWER_BENCH): $(POWER_SOURCES)
	@mkdir -p $(POWER_WORK)/bench
	verilator --binary --timing --timescale 1ns/1ps --trace-vcd --trace-underscore -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(CHECK_THREADS) \
	  --Mdir $(POWER_WORK)/bench/obj --top-module vieste_bf_tb -o bench $(POWER_SOURCES) \
	  > $(POWER_WORK)/bench/build.log 2>&1 || { tail -20 $(POWER_WORK)/bench/build.log; exit 1; }

# The dump is large, so it lives only until the activity is counted
$(POWER_WORK)/activity.tsv: $(POWER_BENCH) scripts/activity.py tests/cases/workload.*
	$(POWER_BENCH) +verilator+seed+1 +test=workload +period_ns=1 +vcd=$(POWER_WORK)/workload.vcd \
	  > $(POWER_WORK)/workload.log 2>&1
	grep -qx "BENCH PASS" $(POWER_WORK)/workload.log
	python3 scripts/activity.py $(POWER_WORK)/workload.vcd --scope vieste_bf_tb.dut --out $@ \
	  --window $$(sed -n 's/^ACTIVITY window \([0-9.]*\) \([0-9.]*\) ns$$/\1 \2/p' $(POWER_WORK)/workload.log)
	rm -f $(POWER_WORK)/workload.vcd

# One session for each level and corner
POWER_RUNS := $(foreach corner,TT SS,tile-$(corner) top-$(corner))

$(POWER_WORK)/tile-%.txt: $(POWER_WORK)/activity.tsv scripts/power_estimate.tcl
	rm -f $@
	POWER_DESIGN=vbf_tile POWER_NETLIST=$(TILE_RESULTS)/1_2_yosys.v POWER_SDC=constraints/vbf_tile_func.sdc \
	POWER_CORNER=$* POWER_ACTIVITY=$< POWER_SCOPES="$(POWER_TILES)" POWER_FIGURES=$@ \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/power_estimate.tcl \
	  > $(POWER_WORK)/tile-$*.log 2>&1 || { tail -5 $(POWER_WORK)/tile-$*.log; exit 1; }

$(POWER_WORK)/top-%.txt: $(POWER_WORK)/activity.tsv scripts/power_estimate.tcl
	rm -f $@
	POWER_DESIGN=vieste_bf POWER_NETLIST=$(TOP_RESULTS)/1_2_yosys.v POWER_SDC=constraints/vieste_bf_func.sdc \
	POWER_CORNER=$* POWER_ACTIVITY=$< POWER_SCOPES=. POWER_FIGURES=$@ \
	POWER_MACRO_LIBS="$(POWER_SRAMS) $(TILE_VIEWS)/vbf_tile_$(shell echo $* | tr A-Z a-z).lib" \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/power_estimate.tcl \
	  > $(POWER_WORK)/top-$*.log 2>&1 || { tail -5 $(POWER_WORK)/top-$*.log; exit 1; }

$(POWER_WORK)/power_estimate.rpt: $(foreach run,$(POWER_RUNS),$(POWER_WORK)/$(run).txt) scripts/power_report.py
	python3 scripts/power_report.py --figures $(filter %.txt,$^) --out $@
	cat $@

# ============================================================================
# Netlists from the databases
# ============================================================================

# The routed databases by default. CHECK_STAGE=3_place (or 4_cts, or each
# level's own CHECK_TILE_STAGE and CHECK_TOP_STAGE) serves while they are not
# there yet.
CHECK_STAGE        ?= 6_final
CHECK_TILE_STAGE   ?= $(CHECK_STAGE)
CHECK_TOP_STAGE    ?= $(CHECK_STAGE)
CHECK_TILE_RESULTS ?= $(TILE_RESULTS)
CHECK_TOP_RESULTS  ?= $(TOP_RESULTS)
CHECK_TILE_DB      := $(CHECK_TILE_RESULTS)/$(CHECK_TILE_STAGE).odb
CHECK_TOP_DB       := $(CHECK_TOP_RESULTS)/$(CHECK_TOP_STAGE).odb
CHECK_TILE_NETLIST := $(CHECK_WORK)/netlists/vbf_tile_$(CHECK_TILE_STAGE).v
CHECK_TOP_NETLIST  := $(CHECK_WORK)/netlists/vieste_bf_$(CHECK_TOP_STAGE).v

# Written afresh on every run, so that a missing database fails the check
define write_netlist
@mkdir -p $(CHECK_WORK)/netlists
@test -f $(1) || { echo "FAIL $(3): $(1) not found"; exit 1; }
NETLIST_DB=$(1) NETLIST_FILE=$(2) openroad -no_init -no_splash -threads $(CHECK_THREADS) \
  -exit scripts/write_netlist.tcl > $(2).log 2>&1 || { cat $(2).log; echo "FAIL $(3): no netlist from $(1)"; exit 1; }
endef

# ============================================================================
# Flat timing
# ============================================================================

# Every tile instance takes the tile's own parasitics. FLAT_NO_SPEF=1 lets a
# development run go without them, and never passes. %CORNER% in
# FLAT_TOP_SPEF or FLAT_TILE_SPEF stands for SS or FF, so that each session
# reads sign-off's extraction of its own corner, such as
# FLAT_TOP_SPEF=build/signoff/RUN/parasitics/%CORNER%.spef.
FLAT_WORK      := $(CHECK_WORK)/flat
FLAT_SDC       ?= constraints/vieste_bf_func.sdc
FLAT_TILE_SPEF ?= $(CHECK_TILE_RESULTS)/$(CHECK_TILE_STAGE).spef
FLAT_TOP_SPEF  ?= $(CHECK_TOP_RESULTS)/$(CHECK_TOP_STAGE).spef
FLAT_NO_SPEF   ?= 0

flat-sta:
	$(call write_netlist,$(CHECK_TILE_DB),$(CHECK_TILE_NETLIST),flat-sta)
	$(call write_netlist,$(CHECK_TOP_DB),$(CHECK_TOP_NETLIST),flat-sta)
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	for corner in SS FF; do \
	  FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	  FLAT_NO_SPEF=$(FLAT_NO_SPEF) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit \
	    scripts/flat_sta.tcl > $(FLAT_WORK)/flat_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|DEVELOPMENT) flat-sta" $(FLAT_WORK)/flat_$$corner.log \
	    || { tail -5 $(FLAT_WORK)/flat_$$corner.log; echo "FAIL flat-sta: $$corner session gave no verdict"; status=1; }; \
	done; \
	exit $$status

# ============================================================================
# Scan shift simulation
# ============================================================================

SCAN_WORK        := $(CHECK_WORK)/scan
SCAN_TILE_CHAINS ?= $(CHECK_TILE_RESULTS)/scan_chains.txt
SCAN_TOP_CHAINS  ?= $(CHECK_TOP_RESULTS)/scan_chains.txt

# The tile alone, then the top with the tile's netlist in each instance
scan-sim:
	$(call write_netlist,$(CHECK_TILE_DB),$(CHECK_TILE_NETLIST),scan)
	$(call write_netlist,$(CHECK_TOP_DB),$(CHECK_TOP_NETLIST),scan)
	@status=0; \
	SCAN_WORK=$(SCAN_WORK)/vbf_tile scripts/scan_sim.sh vbf_tile $(SCAN_TILE_CHAINS) \
	  $(CHECK_TILE_NETLIST) || status=1; \
	SCAN_WORK=$(SCAN_WORK)/vieste_bf scripts/scan_sim.sh vieste_bf $(SCAN_TOP_CHAINS) \
	  $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) || status=1; \
	exit $$status
