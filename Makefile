# ibdfe build: synthesis, floorplan and placement

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD ?= build/flow
# RTL=... synthesizes other files than design.json lists (scratch builds)
RTL ?=

build_dir := $(abspath $(BUILD))
rtl_files := $(if $(RTL),$(abspath $(RTL)),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
sdc_files := $(wildcard constraints/*.sdc)
openroad := env BUILD_DIR=$(build_dir) THREADS=$(THREADS) openroad -no_init -no_splash -exit

.PHONY: all synth floorplan place cts groute route eco final gds ci-flow FORCE
all: place

$(build_dir)/logs:
	mkdir -p $@

# Synthesis (ORFS)
# DONT_USE_CELLS is the platform's list plus DFFHQx4, which has no scan twin.
# It must be given on make's command line, where it overrides the platform.
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
orfs_dir := $(build_dir)/orfs
orfs_results := $(orfs_dir)/results/asap7/ibdfe/base
orfs := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(orfs_dir) 'DONT_USE_CELLS=$(dont_use)' NUM_CORES=$(THREADS) \
  $(if $(RTL),'VERILOG_FILES=$(rtl_files)')

synth: $(build_dir)/synth.v

$(build_dir)/synth.inputs: FORCE | $(build_dir)/logs
	@if [ -z "$(rtl_files)" ]; then echo "synth: no RTL (design.json missing, and no RTL=...)"; exit 1; fi
	@echo '$(dont_use)' | flow/stamp.sh $@ flow/config.mk flow/list_synchronizers.tcl $(rtl_files) $(if $(RTL),,design.json)

$(build_dir)/synth.v: $(build_dir)/synth.inputs
	$(orfs) clean_synth > /dev/null
	$(orfs) $(orfs_results)/1_2_yosys.v 2>&1 | tee $(build_dir)/logs/synth.log > /dev/null
	cp $(orfs_results)/synchronizers.txt $(build_dir)/synchronizers.txt
	cp $(orfs_dir)/reports/asap7/ibdfe/base/synth_stat.txt $(build_dir)/synth_stat.txt
	cp $(orfs_results)/1_2_yosys.v $@
	@grep -m 3 -E 'Chip area|cells$$' $(build_dir)/synth_stat.txt

# Our own OpenROAD stages, each from the previous database to its own
# stage(NAME, previous output, scripts)
define stage
$(build_dir)/$(1).inputs: $(2) FORCE | $(build_dir)/logs
	@echo '$(THREADS)' | flow/stamp.sh $$@ $(2) $(3) flow/kit.tcl $(sdc_files)

$(build_dir)/$(1).odb: $(build_dir)/$(1).inputs
	$(openroad) flow/$(1).tcl 2>&1 | tee $(build_dir)/logs/$(1).log | grep -E '^(Error|\[ERROR|Scan|Cells|Wrote|Placed|Design area)' || true
	@test -f $$@ -a $$@ -nt $$< || { tail -n 20 $(build_dir)/logs/$(1).log; echo "$(1): no database written"; exit 1; }
endef

$(eval $(call stage,floorplan,$(build_dir)/synth.v $(build_dir)/synchronizers.txt,flow/floorplan.tcl flow/pins.tcl))
$(eval $(call stage,scan_swap,$(build_dir)/floorplan.odb $(build_dir)/synchronizers.txt,flow/scan_swap.tcl))
$(eval $(call stage,pdn,$(build_dir)/scan_swap.odb,flow/pdn.tcl))
$(eval $(call stage,place,$(build_dir)/pdn.odb,flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl flow/spares.tcl))

floorplan: $(build_dir)/pdn.odb
place: $(build_dir)/place.odb

# Clock tree and routing
$(eval $(call stage,cts,$(build_dir)/place.odb,flow/cts.tcl flow/clock_rc.tcl flow/clock_report.tcl))

# Routing stages run on 8 threads unless THREADS is given
route_threads := $(if $(filter file,$(origin THREADS)),8,$(THREADS))

# stage_threads(NAME, previous output, scripts, threads, log pattern)
define stage_threads
$(build_dir)/$(1).inputs: $(2) FORCE | $(build_dir)/logs
	@echo '$(4)' | flow/stamp.sh $$@ $(2) $(3) flow/kit.tcl $(sdc_files)

$(build_dir)/$(1).odb: $(build_dir)/$(1).inputs
	env BUILD_DIR=$(build_dir) THREADS=$(4) openroad -no_init -no_splash -exit flow/$(1).tcl 2>&1 \
	  | tee $(build_dir)/logs/$(1).log | grep -E '^(Error|\[ERROR|Wrote|ECO|Routed|$(5))' || true
	@test -f $$@ -a $$@ -nt $$< || { tail -n 20 $(build_dir)/logs/$(1).log; echo "$(1): no database written"; exit 1; }
endef

$(eval $(call stage_threads,groute,$(build_dir)/cts.odb,flow/groute.tcl flow/extract.tcl flow/clock_report.tcl,$(route_threads),Global-route|Repaired))
$(eval $(call stage_threads,route,$(build_dir)/groute.odb,flow/route.tcl,$(route_threads),Routed))
$(eval $(call stage_threads,eco,$(build_dir)/route.odb,flow/eco.tcl flow/extract.tcl flow/eco_route.tcl flow/eco_routed.tcl flow/eco_metal.py flow/eco_metal_route.tcl,$(route_threads),Routed timing|ECO timing))

cts: $(build_dir)/cts.odb
groute: $(build_dir)/groute.odb
route: $(build_dir)/route.odb
eco: $(build_dir)/eco.odb

# Fill, final database, netlist and GDS
$(build_dir)/finish.inputs: $(build_dir)/eco.odb FORCE | $(build_dir)/logs
	@echo '$(THREADS)' | flow/stamp.sh $@ $(build_dir)/eco.odb flow/finish.tcl flow/extract.tcl flow/kit.tcl $(sdc_files)

$(build_dir)/6_final.odb $(build_dir)/6_final.gds &: $(build_dir)/finish.inputs
	$(openroad) flow/finish.tcl 2>&1 | tee $(build_dir)/logs/finish.log | grep -E '^(Error|\[ERROR|Wrote|Final timing)' || true
	@test -f $(build_dir)/6_final.gds -a $(build_dir)/6_final.gds -nt $< || { tail -n 20 $(build_dir)/logs/finish.log; echo "finish: no GDS written"; exit 1; }

final gds: $(build_dir)/6_final.gds

# CI: the flow through placement, held to the constraints and the floorplan
# OpenSTA passes no clock edge through a clock gate whose test input is held
# at 1, so the gated registers of shift look unclocked to it: the shift mode is
# held to its constraints by sign-off's early run instead.
ci-flow: $(build_dir)/place.odb
	for mode in func flow; do SIGNOFF_MODE=$$mode $(openroad) scripts/flow/check_constrained.tcl; done
	for mode in func shift flow; do SIGNOFF_MODE=$$mode $(openroad) scripts/flow/check_sdc.tcl; done
	$(openroad) scripts/flow/check_macros.tcl
	$(openroad) scripts/flow/check_supply.tcl
	$(openroad) scripts/flow/check_floorplan.tcl

# Model, unit benches and the top-level testbench
.PHONY: model-check unit bench signoff-function early checks-placed ci
model-check:
	python3 model/test_model.py
	python3 model/replay_map.py

unit:
	bash tests/unit/run_fft.sh
	bash tests/unit/run_weighting.sh
	bash tests/unit/run_slicer.sh

bench:
	bash tests/tb/run_bench.sh

# Sign-off of the sources: the lock, design.json, the bench, coverage and mutants
signoff-function:
	signoff run signoff/ibdfe.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# Sign-off's early checks on the placed database, in every mode and corner
early: $(build_dir)/place.odb
	signoff run signoff/ibdfe.toml --early $(build_dir)/place.odb --out build/signoff-early

# Own checks of the placed design: gated flops and SLVT share
checks-placed: $(build_dir)/place.odb
	ODB=$(build_dir)/place.odb $(openroad) scripts/checks/gated_flops.tcl
	ODB=$(build_dir)/place.odb $(openroad) scripts/checks/slvt_share.tcl

# Own check of the clock tree: insertion, skew and slew at every corner and mode
.PHONY: checks-clock
checks-clock: $(build_dir)/cts.odb
	ODB=$(build_dir)/cts.odb $(openroad) scripts/checks/clock_tree.tcl

# Own check of the scan chains: a shift through all 16 in simulation, with
# every flop in the order traced from the placed database
.PHONY: checks-scan
checks-scan: $(build_dir)/place.odb
	bash scripts/checks/scan_shift.sh $(build_dir)/place.odb

ci: model-check signoff-function ci-flow early checks-placed

# Sign-off
# The whole command on the final design, recorded in runs/signoff.csv, then
# every own check, three at a time (the power checks share one simulation
# folder under a lock). Each check runs whatever the others gave, and the
# target fails if any of them failed.
final_odb := $(build_dir)/6_final.odb

# Hand-off views: abstract, Liberty at SS and FF, netlist, parasitics, GDS, SDC
# and scan chain order
views_dir := $(build_dir)/views
views := $(addprefix $(views_dir)/,ibdfe.lef ibdfe_ss.lib ibdfe_ff.lib ibdfe_func.sdc ibdfe_shift.sdc ibdfe_chains.txt)
views_sdc := constraints/views/ibdfe.sdc constraints/views/environment.sdc $(sdc_files)

.PHONY: views views-trial
views: $(views)

$(views_dir)/ibdfe.lef: $(final_odb) flow/views.tcl flow/kit.tcl | $(build_dir)/logs
	VIEWS_DIR=$(views_dir) $(openroad) flow/views.tcl > $(build_dir)/logs/views.log 2>&1 \
	  || { tail -n 20 $(build_dir)/logs/views.log; exit 1; }

$(views_dir)/ibdfe_chains.txt: $(final_odb) flow/views_chains.tcl flow/kit.tcl | $(build_dir)/logs
	VIEWS_DIR=$(views_dir) $(openroad) flow/views_chains.tcl > $(build_dir)/logs/views_chains.log 2>&1 \
	  || { grep -E '^(views_chains|Error)' $(build_dir)/logs/views_chains.log | head -n 12; exit 1; }

$(views_dir)/ibdfe_%.lib: $(final_odb) flow/views_liberty.tcl flow/kit.tcl $(views_sdc) | $(build_dir)/logs
	VIEWS_DIR=$(views_dir) KIT_CORNERS=$* $(openroad) flow/views_liberty.tcl > $(build_dir)/logs/views_$*.log 2>&1 \
	  || { tail -n 20 $(build_dir)/logs/views_$*.log; exit 1; }

$(views_dir)/ibdfe_%.sdc: $(final_odb) flow/views_sdc.tcl flow/kit.tcl $(views_sdc) | $(build_dir)/logs
	VIEWS_DIR=$(views_dir) SIGNOFF_MODE=$* $(openroad) flow/views_sdc.tcl > $(build_dir)/logs/views_$*.log 2>&1 \
	  || { tail -n 20 $(build_dir)/logs/views_$*.log; exit 1; }

# The trial of the views at SS and FF, in a top level of their own
views-trial: $(views)
	status=0; \
	for corner in ss ff; do \
	  log=$(build_dir)/logs/views_trial_$$corner.log; \
	  VIEWS_DIR=$(views_dir) CORNER=$$corner FINAL_DEF=$(build_dir)/6_final.def $(openroad) scripts/views/trial.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^\(Abstract\|Obstruction\|Slack\|  \|FAIL\|views_trial\|Error\)/p' $$log; \
	done; \
	exit $$status
own_checks := checks-final checks-clock-final checks-floorplan checks-scan-final checks-spares xprop power-ratios power-target operand-toggles views-trial power-figures path-figures

.PHONY: signoff own-checks $(own_checks)
signoff: $(build_dir)/6_final.gds $(views)
	status=0; \
	signoff run signoff/ibdfe.toml --record -D flow=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory -k -j3 own-checks || status=1; \
	exit $$status

own-checks: $(own_checks)

checks-final: $(final_odb)
	ODB=$(final_odb) $(openroad) scripts/checks/gated_flops.tcl
	ODB=$(final_odb) $(openroad) scripts/checks/slvt_share.tcl

# Spare cells: count, area share, distance to a complete group, ties and holds
checks-spares: $(final_odb)
	ODB=$(final_odb) $(openroad) scripts/checks/spare_cells.tcl

checks-clock-final: $(final_odb)
	ODB=$(final_odb) SPEF=$(build_dir)/6_final.spef $(openroad) scripts/checks/clock_tree.tcl

checks-floorplan: $(final_odb)
	CHECK_DB=$(final_odb) $(openroad) scripts/flow/check_floorplan.tcl

checks-scan-final: $(final_odb) $(views_dir)/ibdfe_chains.txt
	CHAINS=$(views_dir)/ibdfe_chains.txt bash scripts/checks/scan_shift.sh $(final_odb)

xprop:
	bash tests/xprop/run_xprop.sh

# Own checks of the final netlist at TT: power ratios and idle multiplier operands
NETLIST ?= $(build_dir)/6_final.v
SPEF ?= $(build_dir)/6_final.spef

power-ratios:
	THREADS=$(THREADS) bash scripts/checks/power_ratios.sh $(NETLIST) $(SPEF)

# Full-load, idle and one-pass power against the targets of release 1.2
.PHONY: power-target
power-target: power-ratios
	bash scripts/checks/power_target.sh $(NETLIST)

operand-toggles:
	THREADS=$(THREADS) bash scripts/checks/operand_toggles.sh $(NETLIST)

# Slack of the lockup-latch crossings in shift and of read capture into the
# butterfly in func, at SS, TT and FF (figures only)
.PHONY: path-figures
path-figures: $(final_odb)
	status=0; \
	for corner in ss tt ff; do \
	  ODB=$(final_odb) SPEF=$(build_dir)/6_final.spef KIT_CORNERS=$$corner $(openroad) scripts/checks/lockup_slack.tcl \
	    > $(build_dir)/logs/lockup_slack_$$corner.log 2>&1 || status=1; \
	  ODB=$(final_odb) SPEF=$(build_dir)/6_final.spef KIT_CORNERS=$$corner $(openroad) scripts/checks/read_capture_slack.tcl \
	    > $(build_dir)/logs/read_capture_slack_$$corner.log 2>&1 || status=1; \
	  grep -hE '^(Lockup|Read capture|Error)' $(build_dir)/logs/lockup_slack_$$corner.log $(build_dir)/logs/read_capture_slack_$$corner.log; \
	done; \
	exit $$status

# Power of idle, one-pass and full load at TT, SS and FF (figures only)
.PHONY: power-figures
power-figures:
	THREADS=$(THREADS) bash scripts/checks/power_figures.sh $(NETLIST) $(SPEF)

# Metal-only ECO on spare cells
# START is a finished database, CHANGE a change file (see the specification).
ECO_OUT ?= build/eco/flow

.PHONY: eco-metal eco-dry
eco-metal:
	@test -f "$(START)" -a -f "$(CHANGE)" || { echo "eco-metal: set START=DATABASE and CHANGE=FILE"; exit 1; }
	START=$(abspath $(START)) CHANGE=$(abspath $(CHANGE)) OUT=$(abspath $(ECO_OUT)) THREADS=$(route_threads) \
	  openroad -no_init -no_splash -exit flow/eco_metal.tcl

# Dry run of the stage on a scratch copy of the final database
# The patched RTL is synthesized beside it for the equivalence check. The
# start is named, not built, so that the dry run never rebuilds the flow.
dry_dir := build/eco_dry
dry_case := tests/cases/eco_dry
DRY_START ?= $(final_odb)
dry_rtl = $(addprefix $(dry_dir)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

eco-dry:
	@test -f "$(DRY_START)" || { echo "eco-dry: no finished database at $(DRY_START)"; exit 1; }
	rm -rf $(dry_dir)
	mkdir -p $(dry_dir)
	cp -r rtl $(dry_dir)/rtl
	patch -s -d $(dry_dir) -p1 < $(dry_case)/rtl.patch
	$(MAKE) --no-print-directory synth BUILD=$(dry_dir)/synth RTL="$(dry_rtl)"
	cp $(DRY_START) $(dry_dir)/start.odb
	$(MAKE) --no-print-directory eco-metal START=$(dry_dir)/start.odb CHANGE=$(dry_case)/change.txt ECO_OUT=$(dry_dir)/flow
	status=0; \
	ODB=$(dry_dir)/flow/6_final.odb $(openroad) scripts/checks/spare_cells.tcl || status=1; \
	signoff run signoff/ibdfe_eco_dry.toml --only frozen,equiv,structure,routing,drc,lvs,timing --out build/signoff-eco-dry || status=1; \
	exit $$status
