# Tuamotu-CT implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := tuamotu_ct
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD ?= build/flow
export FLOW_THREADS ?= 4
# Detailed routing and its ECO run on more threads; each stage repeats
# exactly at its own fixed count
export ROUTE_THREADS ?= 12
export UTILIZATION ?= 51
# placed over synthesized standard-cell area in the trial placement of the
# clock-gated netlist (run gating_1; 1.13 with feedback muxes)
export PLACED_GROWTH ?= 1.05
export PLACE_DENSITY ?= 0.62
export DRAIN_REGION ?= none
# Soft blockages over the upper tier of the two pending-table channels
# (flow/regions.tcl, run record placement_3)
export CHANNEL_BLOCKAGES ?= 70.2 116.3 81.2 200.34 114.84 116.3 125.84 200.34
export USEFUL_SKEW_BUFFERS ?= 0
export USEFUL_SKEW_REGISTERS ?= core.liveness.group_bits*
# Leaf buffers farther than this (um) from their registers' centre move
# beside them: the gated base's axi_clk leaves read 96 ps of clock-pin slew at
# TT in gating_1, as the final revision's had in final_route_3
export LEAF_DRIVER_DISTANCE ?= 25
# A clock leaf whose registers span more than this (um, half perimeter) is
# split onto a copy of its buffer (flow/cts.tcl)
export LEAF_SPLIT_SPAN ?= 40
# The outline is frozen since release 1.0 (144.72 x 202.608 um), so a netlist
# that shrinks, as the clock-gated one did, keeps the die and fills less of it
export DIE_WIDTH ?= 144.720
# planned utilization of the frozen outline by the base netlist, which the
# floorplan check judges in place of UTILIZATION
export CHECK_FIXED_DIE_TARGET ?= 47
export TMPDIR := /tmp
export TERM ?= xterm

B := $(FLOW_BUILD)
SYNTH_NETLIST := $(B)/synth/$(DESIGN).v
export NETLIST ?= $(SYNTH_NETLIST)
export SDC ?= constraints/$(DESIGN)_func.sdc
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
OPENROAD := openroad -exit -no_init

COMMON := flow/common.tcl
RTL := $(sort $(wildcard rtl/*.sv rtl/*.v)) $(wildcard flow/rtl_files.txt design.json)

.PHONY: all synth floorplan pdn global_place place early early-global ci check-floorplan check-floorplan-global check-floorplan-bad check-flow-bad picture clean model xstate final-xstate signoff FORCE
all: place check-floorplan early

synth: $(SYNTH_NETLIST)
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
global_place: $(B)/global_place.odb
place: $(B)/place.odb

# Content stamps
# A stage reruns when the hash of its inputs changes, never for a file's date,
# because the checkout is laid anew each session while build/ is kept. Each
# stamp folds in the stamp of the stage before it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage runner: log and run time under the build folder
define run
	@mkdir -p $(B)/logs $(B)/reports
	@rm -f $@
	@echo "$(1): log in $(B)/logs/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(B)/logs/$(1).log 2>&1 || { tail -20 $(B)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(B)/logs/times.txt
endef

$(B)/stamps/synth: FORCE
	$(call stamp,flow/synth.tcl flow/synth_settings.tcl flow/report_units.tcl $(RTL),$(FLOW_HOME) $(PENDING_WAYS))

$(SYNTH_NETLIST): $(B)/stamps/synth
	$(call run,synth,SYNTH_OUTPUT=$(B)/synth SYNTH_SCRATCH=$(B)/synth/scratch yosys -c flow/synth.tcl)

$(B)/stamps/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(COMMON) flow/scan.tcl flow/floorplan.tcl,$(FLOW_HOME) $(FLOW_THREADS) $(UTILIZATION) $(PLACED_GROWTH) $(DIE_WIDTH))

$(B)/floorplan.odb: $(B)/stamps/floorplan
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(B)/stamps/pdn: $(B)/stamps/floorplan FORCE
	$(call stamp,$< $(COMMON) flow/pdn.tcl,$(FLOW_THREADS))

$(B)/pdn.odb: $(B)/stamps/pdn $(B)/floorplan.odb
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(B)/stamps/global_place: $(B)/stamps/pdn FORCE
	$(call stamp,$< $(COMMON) flow/scan.tcl flow/regions.tcl flow/global_place.tcl $(SDC),$(FLOW_THREADS) $(PLACE_DENSITY) $(DRAIN_REGION) $(CHANNEL_BLOCKAGES))

$(B)/global_place.odb: $(B)/stamps/global_place $(B)/pdn.odb
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

$(B)/stamps/place: $(B)/stamps/global_place FORCE
	$(call stamp,$< $(COMMON) flow/place.tcl $(SDC),$(FLOW_THREADS) $(SLEW_MARGIN) $(SETUP_MARGIN))

$(B)/place.odb: $(B)/stamps/place $(B)/global_place.odb
	$(call run,place,$(OPENROAD) flow/place.tcl)

# Clock tree, routing, ECO and finish
export HOLD_MARGIN ?= 10
export ECO_HOLD_MARGIN ?= 5
# Hold repair after routing, on the extraction (flow/slew.tcl)
export ROUTED_HOLD_MARGIN ?= 5
# Cells that hold repair inserts, one repair each in this order
# (flow/stage_report.tcl; Tuamotu-CT specification, section Hold repair)
export HOLD_CELLS ?= HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L
# Scan chains stitched again by clock leaf in the tree stage
export SCAN_ORDER_BY_LEAF ?= 1
# Repair margins: slew and capacitance in percent, setup in ps (run record
# route_3)
export SLEW_MARGIN ?= 20
export SETUP_MARGIN ?= 15
export ROUTE_SETUP_MARGIN ?= 5
# Overflow that global routing may leave at its end (flow/global_route.tcl);
# the base accepts none
export GR_MAX_OVERFLOW ?= 0
# 1 keeps setup repair at global route from removing buffers (run record
# final_route_5); the base keeps 0, the final revision sets 1 (eco/final.mk)
export GR_KEEP_BUFFERS ?= 0
export ECO_SETUP_MARGIN ?= 15
# One ECO round a session: a second detailed_route in the same session left
# routing and min-area violations that its own check did not see (route_6)
export ECO_ROUNDS ?= 1
# Register-tree leaves: registers per leaf and leaf diameter in um
export CTS_CLUSTER_SIZE ?= 16
export CTS_CLUSTER_DIAMETER ?= 20
# Clock gate copies: at most GATE_CLUSTER_SIZE registers within
# GATE_CLUSTER_DIAMETER um, sized GATE_SMALL up to GATE_SMALL_LOAD registers
# and GATE_LARGE above
export GATE_CLUSTER_SIZE ?= 32
export GATE_CLUSTER_DIAMETER ?= 40
export GATE_SMALL ?= ICGx3_ASAP7_75t_L
export GATE_LARGE ?= ICGx5_ASAP7_75t_L
export GATE_SMALL_LOAD ?= 16
# A gate whose registers' clock pins read more than this (ps at SS, at the
# tree stage's estimate) is split onto a copy (flow/cts.tcl)
export GATE_SPLIT_SLEW ?= 55
# stand-in registers for each gate while the tree is built
export GATE_STAND_INS ?= 4
# a gate whose enable would keep less setup slack (ps) gets its trim buffers in front
export GATE_ENABLE_MARGIN ?= 30
# leaf nets clocked further than this (ps) before the latest get a buffer
export CLOCK_TRIM_WINDOW ?= 12
# an SRAM clock moves only while its worse slack is below this (ps)
export SRAM_SLACK_ENOUGH ?= 60
# tree levels that an SRAM clock may move up for hold at its inputs
export SRAM_HOLD_MOVES ?= 2
export ROUTE_ITERATIONS ?= 30
ROUTE_TIMEOUT ?= 9000
CLOCK_HELPERS := $(COMMON) flow/scan.tcl flow/scan_order.tcl flow/hold_classes.tcl flow/stage_report.tcl flow/clock_tree.tcl flow/clock_gates.tcl

.PHONY: cts global_route route slew eco final final-picture clock-report clock-report-bad
cts: $(B)/cts.odb
global_route: $(B)/global_route.odb
route: $(B)/route.odb
slew: $(B)/slew.odb
eco: $(B)/eco.odb
final: $(B)/final.odb $(B)/final.v $(B)/final.def $(B)/final.gds

$(B)/stamps/cts: $(B)/stamps/place FORCE
	$(call stamp,$< $(CLOCK_HELPERS) flow/cts.tcl $(SDC),$(FLOW_THREADS) $(HOLD_MARGIN) $(USEFUL_SKEW_BUFFERS) $(USEFUL_SKEW_REGISTERS) $(LEAF_DRIVER_DISTANCE) $(LEAF_SPLIT_SPAN) $(SLEW_MARGIN) $(SETUP_MARGIN) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(GATE_CLUSTER_SIZE) $(GATE_CLUSTER_DIAMETER) $(GATE_SMALL) $(GATE_LARGE) $(GATE_SMALL_LOAD) $(GATE_SPLIT_SLEW) $(GATE_STAND_INS) $(GATE_ENABLE_MARGIN) $(CLOCK_TRIM_WINDOW) $(SRAM_SLACK_ENOUGH) $(SRAM_HOLD_MOVES) $(HOLD_CELLS) $(SCAN_ORDER_BY_LEAF))

$(B)/cts.odb: $(B)/stamps/cts $(B)/place.odb
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

$(B)/stamps/global_route: $(B)/stamps/cts FORCE
	$(call stamp,$< $(COMMON) flow/stage_report.tcl flow/global_route.tcl $(SDC),$(FLOW_THREADS) $(HOLD_MARGIN) $(SLEW_MARGIN) $(ROUTE_SETUP_MARGIN) $(GR_MAX_OVERFLOW) $(GR_KEEP_BUFFERS) $(HOLD_CELLS))

$(B)/global_route.odb: $(B)/stamps/global_route $(B)/cts.odb
	$(call run,global_route,$(OPENROAD) flow/global_route.tcl)

# Detailed routing stops at ROUTE_ITERATIONS or the time-out, whichever
# comes first
$(B)/stamps/route: $(B)/stamps/global_route FORCE
	$(call stamp,$< $(COMMON) flow/stage_report.tcl flow/route.tcl $(SDC),$(ROUTE_THREADS) $(ROUTE_ITERATIONS))

$(B)/route.odb: $(B)/stamps/route $(B)/global_route.odb
	$(call run,route,timeout $(ROUTE_TIMEOUT) $(OPENROAD) flow/route.tcl)

# Routed slew and hold repair: each net with a load over its slew limit on
# the extraction (or within ECO_SLEW_MARGIN percent of it) gets a buffer by
# its far loads, hold is repaired to ROUTED_HOLD_MARGIN ps on the extraction,
# and the changed nets are routed again (flow/slew.tcl); with nothing to
# repair, the routed database passes on unchanged.
export ECO_SLEW_MARGIN ?= 0
export ECO_SLEW_REROUTE ?= changed
$(B)/stamps/slew: $(B)/stamps/route FORCE
	$(call stamp,$< $(COMMON) flow/stage_report.tcl flow/slew.tcl $(SDC),$(ROUTE_THREADS) $(ROUTE_ITERATIONS) $(ECO_SLEW_MARGIN) $(ECO_SLEW_REROUTE) $(HOLD_MARGIN) $(ROUTED_HOLD_MARGIN) $(HOLD_CELLS))

# With nothing to repair the stage copies the routed database, and the copy
# keeps its date, so the target is touched to stand newer than its stamp
$(B)/slew.odb: $(B)/stamps/slew $(B)/route.odb
	$(call run,slew,timeout $(ROUTE_TIMEOUT) $(OPENROAD) flow/slew.tcl)
	@touch $@

# The ECO swaps LVT cells to their SLVT twins, which keeps every wire
# (flow/eco_swap.tcl). ECO_SCRIPT=flow/eco.tcl selects the ECO that resizes,
# buffers and routes again, whose second detailed_route left routing and LVS
# faults in route_6 and route_7.
ECO_SCRIPT ?= flow/eco_swap.tcl
$(B)/stamps/eco: $(B)/stamps/slew FORCE
	$(call stamp,$< $(COMMON) flow/stage_report.tcl $(ECO_SCRIPT) $(SDC),$(ROUTE_THREADS) $(FLOW_THREADS) $(ECO_HOLD_MARGIN) $(ROUTE_ITERATIONS) $(SLEW_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_ROUNDS))

$(B)/eco.odb: $(B)/stamps/eco $(B)/slew.odb
	$(call run,eco,timeout $(ROUTE_TIMEOUT) $(OPENROAD) $(ECO_SCRIPT))

$(B)/stamps/finish: $(B)/stamps/eco FORCE
	$(call stamp,$< $(COMMON) flow/stage_report.tcl flow/finish.tcl $(SDC),$(FLOW_THREADS))

$(B)/final.odb: $(B)/stamps/finish $(B)/eco.odb
	$(call run,finish,$(OPENROAD) flow/finish.tcl)

$(B)/final.v $(B)/final.def $(B)/final.gds: $(B)/final.odb
	@test -s $@ || { echo "$@ was not written with $<"; exit 1; }

final-picture: $(B)/reports/final_layout.png
$(B)/reports/final_layout.png: $(B)/final.def flow/picture_final.py
	PICTURE_DEF=$(B)/final.def PICTURE_PNG=$@ klayout -zz -r flow/picture_final.py > $(B)/logs/final_picture.log 2>&1

# Clock report on the final database; the bad cases must fail it on a
# skew limit that no tree meets, on a SPEF without nets and on a useful-skew
# pattern that matches no register
clock-report: $(B)/final.odb
	$(OPENROAD) flow/clock_report.tcl 2>&1 | tee $(B)/logs/clock_report.log

clock-report-bad: $(B)/final.odb
	@log=$(B)/logs/clock_report_bad.log; \
	CLOCK_SKEW_LIMIT=1 CLOCK_REPORT_NAME=clock_report_bad $(OPENROAD) flow/clock_report.tcl > $$log 2>&1 && { echo "the clock report passed a 1 ps skew limit"; exit 1; }; \
	grep -m 1 "^MISS skew:" $$log || { echo "the clock report failed without a skew miss"; tail -5 $$log; exit 1; }; \
	echo "the clock report failed the 1 ps skew limit"
	@log=$(B)/logs/clock_report_bare.log; \
	CLOCK_SPEF=tests/cases/clock_spef_bare.spef CLOCK_REPORT_NAME=clock_report_bare $(OPENROAD) flow/clock_report.tcl > $$log 2>&1 && { echo "the clock report passed without parasitics"; exit 1; }; \
	grep -m 1 "^MISS parasitics:" $$log || { echo "the clock report failed without a parasitics miss"; tail -5 $$log; exit 1; }; \
	echo "the clock report failed on a SPEF without nets"
	@log=$(B)/logs/clock_report_unmatched.log; \
	USEFUL_SKEW_BUFFERS=1 USEFUL_SKEW_REGISTERS=no_such_register* CLOCK_REPORT_NAME=clock_report_unmatched $(OPENROAD) flow/clock_report.tcl > $$log 2>&1 && { echo "the clock report passed a skew pattern that matches nothing"; exit 1; }; \
	grep -m 1 "^MISS skewed:" $$log || { echo "the clock report failed without a skewed miss"; tail -5 $$log; exit 1; }; \
	echo "the clock report failed on a skew pattern that matches nothing"

# Checks
early: $(B)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --early $(B)/place.odb --out $(B)/early

early-global: $(B)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --early $(B)/global_place.odb --out $(B)/early

check-floorplan: $(B)/place.odb
	CHECK_DB=$(B)/place.odb CHECK_PLACED=1 $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(B)/reports/check_floorplan.rpt

# The check must fail on each fault that the bad case puts into a placed design
BAD_CASE := tests/cases/floorplan_bad.tcl
BAD_FAULTS := outline utilization orientation halo blockage pins layers tracks wires chains
check-floorplan-bad: $(B)/global_place.odb
	@for fault in $(BAD_FAULTS); do \
	  log=$(B)/logs/check_floorplan_bad_$$fault.log; \
	  CHECK_DB=$(B)/global_place.odb CHECK_CHANGE=$(BAD_CASE) CHECK_FAULT=$$fault \
	    $(OPENROAD) flow/check_floorplan.tcl > $$log 2>&1 && { echo "$$fault: the check passed"; exit 1; }; \
	  grep -m 1 "^MISS $$fault:" $$log || { echo "$$fault: the check failed without a $$fault miss"; tail -5 $$log; exit 1; }; \
	done; \
	echo "the check failed each fault of $(BAD_CASE)"

# Global placement must stop on a constraint that matches nothing and on an
# unconstrained endpoint
BAD_CONSTRAINTS := tests/cases/sdc_unmatched.sdc tests/cases/sdc_unconstrained.sdc
check-flow-bad: $(B)/pdn.odb
	@mkdir -p $(B)/bad/logs
	@cp $(B)/pdn.odb $(B)/bad/pdn.odb
	@for sdc in $(BAD_CONSTRAINTS); do \
	  log=$(B)/logs/check_flow_bad_$$(basename $$sdc .sdc).log; \
	  FLOW_BUILD=$(B)/bad SDC=$$sdc timeout 600 $(OPENROAD) flow/global_place.tcl > $$log 2>&1 \
	    && { echo "$$sdc: global placement ran on"; exit 1; }; \
	  grep -m 1 -E "^Error: .*(problems while reading|unconstrained endpoints)" $$log \
	    || { echo "$$sdc: global placement stopped for another reason"; tail -5 $$log; exit 1; }; \
	done; \
	echo "global placement stopped on each of $(BAD_CONSTRAINTS)"

# Sign-off of both levels. The two layouts are built side by side, and the
# final revision's checks follow, since its [frozen] start is the base's final
# database. Each level runs the whole signoff run, the project's own checks and
# the hand-off views; every part runs even when another fails (make -k), and
# SIGNOFF_ARGS may add --record. It takes hours and runs outside CI.
SIGNOFF_THREADS ?= $(ROUTE_THREADS)
SIGNOFF_ARGS ?=
SIGNOFF_OUT ?= build/signoff/full
REVISION ?= base
.PHONY: signoff-level signoff-run signoff-own check-frozen check-frozen-bad release release-base
signoff:
	@status=0; \
	$(MAKE) -k -j2 signoff-level final-final || status=1; \
	$(MAKE) -k final-signoff-level || status=1; \
	exit $$status

# Release: make signoff with its sign-off runs recorded, then each level's
# sign-off against the release bars on the same databases. signoff refuses
# --record and --release in one run, so each has a run and a folder of its
# own. The base's two runs follow its layout while the final revision's
# layout is still being built. Every step runs even when an earlier one fails.
release:
	@status=0; \
	$(MAKE) -k -j2 release-base final-final || status=1; \
	$(MAKE) -k final-signoff-level SIGNOFF_ARGS=--record || status=1; \
	signoff run signoff/tuamotu_ct_final.toml -j $(SIGNOFF_THREADS) --release --out build/signoff/final_release || status=1; \
	exit $$status

release-base:
	@status=0; \
	$(MAKE) -k signoff-level SIGNOFF_ARGS=--record || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --release --out build/signoff/release || status=1; \
	exit $$status

signoff-level: $(B)/final.odb $(B)/final.v
	@status=0; \
	$(MAKE) -k -j3 signoff-run signoff-own views || status=1; \
	$(MAKE) gate-checks || status=1; \
	exit $$status

# The clock-gating checks at each gate's enable, read from the signoff run's
# timing output (scripts/gate_checks.py), with its bad case
.PHONY: gate-checks
gate-checks:
	python3 scripts/gate_checks.py $(SIGNOFF_OUT) $(B)/final.v > $(B)/reports/gate_checks.rpt
	@head -9 $(B)/reports/gate_checks.rpt
	@python3 scripts/gate_checks.py $(SIGNOFF_OUT) tests/cases/gate_checks_bad.v > $(B)/logs/gate_checks_bad.log 2>&1 \
	  && { echo "the clock-gating check table passed its bad case"; exit 1; } || echo "the clock-gating check table failed its bad case"

signoff-run: $(B)/final.odb $(B)/final.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

# The four-state run: the base's RTL as written; the final revision's after
# Yosys elaboration, since Icarus does not compile it as written (see
# scripts/xstate.sh).
signoff-own: $(B)/final.odb $(B)/final.v
	scripts/scan_shift.sh --netlist $(B)/final.v
	scripts/scan_shift.sh --netlist $(B)/final.v --bad
ifeq ($(REVISION),base)
	scripts/xstate.sh
	scripts/xstate.sh --bad
else
	scripts/xstate.sh --final
	scripts/xstate.sh --final --bad
endif
	$(MAKE) idle-power
	python3 scripts/gated_count.py $(B)/final.v --groups | tee $(B)/reports/gated_count.rpt
	@python3 scripts/gated_count.py tests/cases/gated_count_bad.v > $(B)/logs/gated_count_bad.log 2>&1 \
	  && { echo "the gated-register count passed its bad case"; exit 1; } || echo "the gated-register count failed its bad case"
	tclsh flow/vt_share.tcl $(B)/final.v 25
	@tclsh flow/vt_share.tcl tests/cases/vt_share_slvt_heavy.v 25 > $(B)/logs/vt_share_bad.log 2>&1 \
	  && { echo "the SLVT check passed its bad case"; exit 1; } || echo "the SLVT check failed its bad case"
	CHECK_DB=$(B)/final.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(B)/reports/check_floorplan_final.rpt
	$(MAKE) check-floorplan-bad
	$(MAKE) pin-order-bad
	$(MAKE) clock-report clock-report-bad
ifeq ($(REVISION),final)
	$(MAKE) check-frozen check-frozen-bad
endif

# Power with the clocks running and no traffic (tests/cases/idle_tb.sv), on
# the routed database, with its bad cases; reported, not judged by signoff
.PHONY: idle-power load-share
IDLE_FLAGS := $(if $(filter final,$(REVISION)),--final)
idle-power: $(B)/final.odb $(B)/final.v
	scripts/idle_power.sh $(IDLE_FLAGS) --layout $(B) --work $(B)/idle | tee $(B)/reports/idle_power.rpt
	scripts/idle_power.sh $(IDLE_FLAGS) --layout $(B) --work $(B)/idle --bad > $(B)/logs/idle_power_bad.log 2>&1 \
	  || { tail -20 $(B)/logs/idle_power_bad.log; exit 1; }

# Share of the bench's cycles in which each clock gate opens or each held
# register loads, on the RTL (scripts/load_share.sh), with its bad case
load-share:
	scripts/load_share.sh --bad --work build/loadshare
	scripts/load_share.sh --final --bad --work build/loadshare

include flow/views.mk
include eco/final.mk
include flow/units_picture.mk

picture: $(B)/reports/layout.png
$(B)/reports/layout.png: $(B)/place.odb flow/picture.py
	PICTURE_DEF=$(B)/place.def PICTURE_PNG=$@ klayout -zz -r flow/picture.py > $(B)/logs/picture.log 2>&1

check-floorplan-global: $(B)/global_place.odb
	CHECK_DB=$(B)/global_place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(B)/reports/check_floorplan_global.rpt

# The landing checks (scripts/ci.sh): signoff's function checks, the
# four-state run, and the flow through global placement with its checks
ci:
	scripts/ci.sh

clean:
	rm -rf $(B)/stamps $(B)/logs $(B)/reports $(B)/early $(B)/synth/scratch
	rm -f $(SYNTH_NETLIST) $(B)/synth/$(DESIGN)_hier.v $(B)/*.odb

# Protocol models (outside CI; needs rumur)
model:
	model/murphi/run.sh

xstate:
	scripts/xstate.sh

final-xstate:
	scripts/xstate.sh --final
