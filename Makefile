PYTHON ?= /usr/bin/python3
BUILD ?= build
TOP := trigger_top
DEVICE := --85k --package CABGA554 --speed 7
LPF := constraints/trigger.lpf
SEED ?= 3
EXTRA_SEEDS ?= 1 2 4

# RTL folders, listed by name. sim/top/run.sh keeps the same list.
RTL_DIRS := rtl rtl/common rtl/link rtl/proc rtl/spy rtl/monitor rtl/eth rtl/bus rtl/readout
RTL_PKG := $(sort $(wildcard $(addsuffix /*_pkg.sv,$(RTL_DIRS))))
RTL := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(wildcard $(addsuffix /*.sv,$(RTL_DIRS)))))
SIM_PRIM := $(sort $(wildcard sim/primitives/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard sim/primitives/*.sv))) \
  sim/eth/IDDRX1F.sv

.PHONY: test lint model-test pins units sim-smoke synth crossings pack full pnr sim-full sim-netlist model mutants \
  clean FORCE

# CI entry point
test: lint model-test pins units sim-smoke synth crossings pack mutants

# LINT
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --timing flow/lint.vlt \
	  --top-module $(TOP) $(SIM_PRIM) $(RTL)

# MODEL AND SCRIPT TESTS
model-test:
	$(PYTHON) -m pytest -q model/tests tests

pins:
	$(PYTHON) tools/check_pins.py $(LPF)

# UNIT TESTBENCHES
UNITS := $(filter-out top,$(patsubst sim/%/run.sh,%,$(sort $(wildcard sim/*/run.sh))))
units: $(addprefix unit-,$(UNITS))

unit-%:
	BUILD=$(abspath $(BUILD)) bash sim/$*/run.sh

# TOP-LEVEL TESTBENCH
# Scenarios that fail on the current RTL stay in the run; the known-miss list
# names them with their reason, and any other failure fails the target.
SMOKE_JOBS ?= 4
sim-smoke:
	@mkdir -p $(BUILD)
	BUILD=$(abspath $(BUILD)) JOBS=$(SMOKE_JOBS) bash sim/top/run.sh smoke > $(BUILD)/smoke.log 2>&1 || true
	cat $(BUILD)/smoke.log
	$(PYTHON) tools/check_misses.py --list tests/known_misses.txt $(BUILD)/smoke.log

sim-full:
	@mkdir -p $(BUILD)
	BUILD=$(abspath $(BUILD)) JOBS=$(SMOKE_JOBS) bash sim/top/run.sh full > $(BUILD)/full.log 2>&1 || true
	cat $(BUILD)/full.log
	$(PYTHON) tools/check_misses.py --list tests/known_misses.txt $(BUILD)/full.log

# NETLIST SMOKE TEST (outside CI)
# The synthesized netlist is written as Verilog with the cell names of the
# JSON netlist, and the scenarios marked netlist (smoke and a bad
# expectation) run on it in the top-level testbench.
NETLIST_DIR := $(BUILD)/netlist
NETLIST_JOBS ?= 8

$(NETLIST_DIR)/$(TOP).v: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(@D)
	yosys -q -p "read_json $<; write_verilog -noattr $@.tmp.v"
	mv $@.tmp.v $@

$(NETLIST_DIR)/netlist_probes.svh: $(NETLIST_DIR)/$(TOP).v tools/netlist_probes.py
	$(PYTHON) tools/netlist_probes.py $< $@

sim-netlist: $(NETLIST_DIR)/$(TOP).v $(NETLIST_DIR)/netlist_probes.svh
	BUILD=$(abspath $(BUILD)) NETLIST=$(abspath $(NETLIST_DIR)/$(TOP).v) JOBS=2 BUILD_JOBS=$(NETLIST_JOBS) \
	  bash sim/top/run.sh netlist > $(BUILD)/netlist.log 2>&1 || true
	cat $(BUILD)/netlist.log
	$(PYTHON) tools/check_misses.py --netlist --list tests/known_misses.txt $(BUILD)/netlist.log

# SYNTHESIS
# Stages are keyed on the content of their inputs, so a restored build
# folder is reused only when nothing it was made from has changed.
SYNTH_IN := $(RTL) flow/synth.tcl
$(BUILD)/synth/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ yosys -V; sha256sum $(SYNTH_IN); } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/inputs.sha
	RTL="$(RTL)" OUT=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	$(PYTHON) tools/synth_summary.py $(BUILD)/synth/stat.json > $(BUILD)/synth/summary.txt
	cat $(BUILD)/synth/summary.txt

synth: $(BUILD)/synth/$(TOP).json

# Every clock crossing of the netlist must have a row in the crossing list
# and start on a register.
crossings: $(BUILD)/synth/$(TOP).json
	$(PYTHON) tools/check_crossings_complete.py flow/crossings.csv $< > $(BUILD)/synth/crossings.txt 2>&1; \
	status=$$?; cat $(BUILD)/synth/crossings.txt; exit $$status

# PACKING FOR THE DEVICE (CI)
pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/pack.log

# FULL-SIZE FLOW
PNR_IN := $(BUILD)/synth/inputs.sha $(LPF) flow/floorplan.py flow/reset_globals.py flow/crossing_place.py
$(BUILD)/pnr/inputs.sha: $(BUILD)/synth/inputs.sha FORCE
	@mkdir -p $(@D)
	@{ nextpnr-ecp5 --version 2>&1; echo $(PLACER) $(ROUTER) $(TMDRIV); sha256sum $(LPF) flow/floorplan.py flow/reset_globals.py flow/crossing_place.py; cat $(BUILD)/synth/inputs.sha; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# The static placer leaves about a quarter less wire than HeAP on this
# design, and only its placements have been routed at this size. It aborts on
# cells bound before placement, so the gearing registers are bound only for
# HeAP (flow/floorplan.py).
PLACER ?= static

# At 80 % of the logic cells router2 brought the overuse down to about 34,000
# wires and then up again on every seed, while router1 kept reducing the arcs
# left, so router1 is the router of the full-size runs (runs/).
ROUTER ?= router1

# Timing-driven placement left about 9,000 more overused wires after
# router2's passes than a placement for wire length alone (runs/), so the
# placement is made for wire length until the design routes.
TMDRIV ?= off

# nextpnr exits with status 1 after writing its outputs when a clock is
# missed. The status is kept beside the run and judged by pnr_summary.py with
# the report, so that every seed is summarized even when one of them fails.
# $(call place_route,lpf,seed,folder)
place_route = rm -f $(3)/routed.config.tmp $(3)/nextpnr.status; \
	FLOORPLAN_BIND=$(if $(filter heap,$(PLACER)),1,0) \
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(1) --seed $(2) --placer $(PLACER) --router $(ROUTER) \
	  $(if $(filter off,$(TMDRIV)),--no-tmdriv) --pre-pack flow/reset_globals.py --pre-place flow/floorplan.py --pre-route flow/crossing_place.py \
	  --report $(3)/report.json --detailed-timing-report --sdf $(3)/routed.sdf \
	  --write $(3)/routed.json --textcfg $(3)/routed.config.tmp --log $(3)/nextpnr.log \
	  > $(3)/console.log 2>&1; echo $$? > $(3)/nextpnr.status; \
	mv $(3)/routed.config.tmp $(3)/routed.config

$(BUILD)/pnr/seed%/routed.config: $(BUILD)/synth/$(TOP).json $(BUILD)/pnr/inputs.sha
	@mkdir -p $(@D)
	$(call place_route,$(LPF),$*,$(@D))

pnr: $(foreach s,$(SEED) $(EXTRA_SEEDS),$(BUILD)/pnr/seed$(s)/routed.config)

$(BUILD)/$(TOP).bit: $(BUILD)/pnr/seed$(SEED)/routed.config
	ecppack --compress $< --bit $@

$(BUILD)/synth/stat_units.json: $(BUILD)/synth/inputs.sha flow/synth_units.tcl
	RTL="$(RTL)" OUT=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys_units.log -c flow/synth_units.tcl

# Every check writes its report and the target fails at the end if any of
# them failed on the committed seed. The other seeds are checked the same way
# and pnr_summary.py applies the rule on seeds.
SEED_DIRS = $(foreach s,$(SEED) $(EXTRA_SEEDS),$(BUILD)/pnr/seed$(s))
full: pnr $(BUILD)/$(TOP).bit $(BUILD)/synth/stat_units.json
	@status=0; \
	$(PYTHON) tools/placement_png.py $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/pnr/placement.png || status=1; \
	$(PYTHON) tools/synth_summary.py --by-unit $(BUILD)/synth/stat_units.json > $(BUILD)/synth/units.txt 2>&1 || status=1; \
	cat $(BUILD)/synth/units.txt; \
	$(PYTHON) tools/check_crossings_complete.py flow/crossings.csv $(BUILD)/synth/$(TOP).json > $(BUILD)/synth/crossings.txt 2>&1 || status=1; \
	tail -n 40 $(BUILD)/synth/crossings.txt; \
	for run in $(SEED_DIRS); do \
	  $(PYTHON) tools/check_crossing_nets.py flow/crossings.csv $$run/report.json --sdf $$run/routed.sdf > $$run/crossings.txt 2>&1; \
	  crossings=$$?; \
	  $(PYTHON) tools/check_hold.py --crossings flow/crossings.csv $$run/routed.sdf > $$run/hold.txt 2>&1; \
	  hold=$$?; \
	  echo "$$run: crossing nets status $$crossings, hold status $$hold"; \
	  if [ $$run = $(BUILD)/pnr/seed$(SEED) ] && [ $$crossings$$hold != 00 ]; then status=1; fi; \
	done; \
	cat $(BUILD)/pnr/seed$(SEED)/crossings.txt $(BUILD)/pnr/seed$(SEED)/hold.txt; \
	$(PYTHON) tools/pnr_summary.py --lpf $(LPF) $(SEED_DIRS) > $(BUILD)/pnr/summary.txt 2>&1 || status=1; \
	cat $(BUILD)/pnr/summary.txt; \
	exit $$status

# IN-CONTEXT RUN AT RAISED FREQUENCIES
# The I/O paths and the handoffs cannot be timed out of context, so they are
# timed here with every FREQUENCY of the constraints raised by a third.
RAISED := $(BUILD)/raised
.PHONY: pnr-raised

$(RAISED)/trigger.lpf: $(LPF) tools/raise_frequency.py
	@mkdir -p $(@D)
	$(PYTHON) tools/raise_frequency.py --factor 4/3 $(LPF) > $@.tmp
	mv $@.tmp $@

$(RAISED)/routed.config: $(BUILD)/synth/$(TOP).json $(BUILD)/pnr/inputs.sha $(RAISED)/trigger.lpf
	$(call place_route,$(RAISED)/trigger.lpf,$(SEED),$(RAISED))

pnr-raised: $(RAISED)/routed.config
	@status=0; \
	$(PYTHON) tools/check_crossing_nets.py flow/crossings.csv $(RAISED)/report.json --sdf $(RAISED)/routed.sdf > $(RAISED)/crossings.txt 2>&1 || status=1; \
	$(PYTHON) tools/check_hold.py --crossings flow/crossings.csv $(RAISED)/routed.sdf > $(RAISED)/hold.txt 2>&1 || status=1; \
	$(PYTHON) tools/pnr_summary.py --lpf $(RAISED)/trigger.lpf $(RAISED) > $(RAISED)/summary.txt 2>&1 || status=1; \
	cat $(RAISED)/crossings.txt $(RAISED)/hold.txt $(RAISED)/summary.txt; \
	exit $$status

# PLANTED BUGS
mutants:
	$(PYTHON) tools/plant_bugs.py --table tests/cases/mutants/table.csv run --jobs 3 --build $(abspath $(BUILD))/mutants

# MODEL CHECKS (outside CI)
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

# LONGER RUNS (outside CI)
.PHONY: rate burst bus-mutants host-model

rate:
	BUILD=$(abspath $(BUILD)) PYTHON=$(PYTHON) bash sim/rate/rate.sh rate

burst:
	BUILD=$(abspath $(BUILD)) PYTHON=$(PYTHON) bash sim/rate/rate.sh burst

bus-mutants:
	BUILD=$(abspath $(BUILD)) bash sim/bus/run.sh mutants

# The host model's own testbench takes over 20 minutes to build, because
# Verilator copies the host's tasks into every caller.
host-model:
	BUILD=$(abspath $(BUILD)) bash sim/host/run_host.sh

clean:
	rm -rf $(BUILD)/*

FORCE:

include flow/flash.mk
