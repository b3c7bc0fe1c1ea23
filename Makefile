# Build, test and implementation targets
SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR ?= /tmp

BUILD  := build
STAGE  := $(PYTHON) flow/stage.py
DEVICE := --85k --package CABGA554 --speed 7
LPF    := constraints/mimo.lpf
SEED   ?= 2
SEEDS  ?= 1 2 3 4
FALLBACK_SEED ?= 2
TOP    := mimo_top
ECP5_DIR   := /usr/local/share/yosys/ecp5
ECP5_CELLS := -v $(ECP5_DIR)/cells_bb.v -v $(ECP5_DIR)/cells_sim.v

RTL_ALL  := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/ethernet/*.sv \
            rtl/timing/*.sv rtl/link/*.sv rtl/flash/*.sv rtl/top/*.sv))
RTL_PKGS := rtl/mimo_pkg.sv $(filter %_pkg.sv,$(RTL_ALL))
RTL      := $(RTL_PKGS) $(filter-out %_pkg.sv,$(RTL_ALL))
MEMS := rtl/rsqrt_seed.mem

UNITS  := rsqrt_unit channel_rebuild correlation_engine greedy_selector zf_solver
SMOKES := ebr_sdp ethernet_port_smoke link_framer_smoke timing_smoke shared_selector_smoke mdio_master_smoke \
          flash_updater_smoke link_status_smoke pulse_cross candidate_handover ethernet_fifo candidate_store \
          handshake_drop decision_builder reset_group core_loss cutoff_change link_abort_flip slot_cross fallback_copy \
          status_break floor_offer fallback_pair

.PHONY: test checks lint docs-check model-test constraints-test unit smoke planted-resets board-units top-short top-pair synth pack floorplan-check control-sets control-set-tiles cdc-netlist write-ports mutants \
        netlist-correlation netlist-rebuild quality cases ooc pnr pnr-seeds long load latency reference settings resets board model clean \
        synth-fallback pnr-fallback flash-image

# CI entry point, four checks at a time
test:
	$(MAKE) -j4 -O checks

checks: lint docs-check model-test constraints-test unit smoke planted-resets board-units top-short top-pair synth pack floorplan-check control-sets cdc-netlist write-ports mutants netlist-correlation netlist-rebuild

lint:
	verilator --lint-only -Wall flow/lint.vlt $(RTL) $(ECP5_CELLS) -I$(ECP5_DIR) --top-module $(TOP)
	verilator --lint-only -Wall flow/lint.vlt $(RTL) $(ECP5_CELLS) -I$(ECP5_DIR) --top-module $(TOP) -GFALLBACK_IMAGE=1
	verilator --lint-only -Wall flow/lint.vlt rtl/ethernet/crc32_pkg.sv rtl/common/ebr_sdp.sv rtl/flash/flash_updater.sv $(ECP5_CELLS) -I$(ECP5_DIR) --top-module flash_updater

docs-check:
	$(PYTHON) flow/check_docs.py

model-test:
	$(PYTHON) -m pytest tests/model tests/constraints -q

constraints-test:
	$(PYTHON) flow/check_constraints.py $(LPF)

unit:
	@status=0; for unit in $(UNITS); do tests/unit/run.sh $$unit || status=1; done; exit $$status

unit-%:
	tests/unit/run.sh $*

smoke:
	@status=0; for test in $(SMOKES); do tests/unit/$$test/run.sh || status=1; done; exit $$status

# board units from their register windows, each also on a planted fault that must fail
BOARD_UNITS := flash_updater mdio_master link_status

board-units:
	@status=0; for unit in $(BOARD_UNITS); do \
	    tests/unit/board_run.sh $$unit || status=1; tests/unit/board_run.sh $$unit --planted || status=1; \
	done; exit $$status

board-unit-%:
	tests/unit/board_run.sh $*

smoke-%:
	tests/unit/$*/run.sh

# The reset benches on their planted faults, each of which must fail its
# checks (exit code 1). Code 2 means the bench could not run, which fails too.
PLANTED_RESETS := handshake_drop:--planted decision_builder:--planted=1 decision_builder:--planted=2 \
                  reset_group:--planted core_loss:--planted

planted-resets:
	@status=0; for run in $(PLANTED_RESETS); do \
	    tests/unit/$${run%%:*}/run.sh $${run#*:} > /dev/null 2>&1; code=$$?; \
	    if [ $$code -eq 1 ]; then echo "$$run: planted fault caught"; \
	    else echo "$$run: planted fault not caught (exit code $$code)"; status=1; fi; \
	done; exit $$status

top-short:
	tests/top/run.sh short

# a fallback pair's first copy against a flywheel boundary, from the short binary
top-pair:
	tests/top/run.sh pair

# unit testbenches on the synthesized engine and rebuild
netlist-correlation:
	tests/unit/netlist/run.sh correlation_engine

netlist-rebuild:
	tests/unit/netlist/run.sh channel_rebuild

# full synthesis and packing
$(BUILD)/synth/$(TOP).json: $(RTL) $(MEMS) flow/synth.ys
	@mkdir -p $(BUILD)/synth
	$(STAGE) synth --inputs $(RTL) $(MEMS) flow/synth.ys --outputs $@ $(BUILD)/synth/units.json -- \
	    yosys -q -l $(BUILD)/synth/yosys.log -p "read_slang $(RTL) $(ECP5_CELLS) --allow-lib-module-redef -I $(ECP5_DIR) --top $(TOP) --best-effort-hierarchy; script flow/synth.ys"

synth: $(BUILD)/synth/$(TOP).json
	$(PYTHON) flow/check_synth.py $(BUILD)/synth/stat.txt

pack: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(BUILD)/pack/nextpnr.log -q
	$(PYTHON) flow/check_constraints.py $(LPF) --nextpnr-log $(BUILD)/pack/nextpnr.log --netlist $<

# the floorplan's per-unit count check on the netlist, and on a planted mismatch
floorplan-check: $(BUILD)/synth/$(TOP).json
	$(PYTHON) flow/check_floorplan.py

# The band's (clock, LSR net, SRMODE) sets on the netlist. 51 is the count of
# the netlist that the strict legaliser last passed on four seeds (cc405c5's RTL).
BAND_CONTROL_SETS ?= 51

control-sets: $(BUILD)/synth/$(TOP).json
	$(PYTHON) flow/check_control_sets.py $< --limit $(BAND_CONTROL_SETS)

# every clock crossing of the netlist, through logic included, against doc/clocks.rst
cdc-netlist: $(BUILD)/synth/$(TOP).json
	$(PYTHON) flow/check_cdc.py $<

# asynchronously reset flip-flops behind the memories' write ports
write-ports: $(BUILD)/synth/$(TOP).json
	$(PYTHON) flow/check_write_ports.py $<

# tiles that each region's flip-flop control sets need, against its tiles
control-set-tiles: $(BUILD)/synth/$(TOP).json
	$(PYTHON) flow/control_set_tiles.py

mutants:
	$(PYTHON) flow/mutants.py run

# fallback image: the same top without the lanes
$(BUILD)/synth_fallback/$(TOP).json: $(RTL) $(MEMS) flow/synth_fallback.ys
	@mkdir -p $(BUILD)/synth_fallback
	$(STAGE) synth-fallback --inputs $(RTL) $(MEMS) flow/synth_fallback.ys --outputs $@ -- \
	    yosys -q -l $(BUILD)/synth_fallback/yosys.log -p "read_slang -G FALLBACK_IMAGE=1 $(RTL) $(ECP5_CELLS) --allow-lib-module-redef -I $(ECP5_DIR) --top $(TOP); script flow/synth_fallback.ys"

synth-fallback: $(BUILD)/synth_fallback/$(TOP).json
	$(PYTHON) flow/check_synth.py $(BUILD)/synth_fallback/stat.txt --multipliers 0

# outside CI
quality:
	$(MAKE) -C model quality

cases:
	$(MAKE) -C model cases

pnr: $(BUILD)/synth/$(TOP).json
	flow/pnr.sh $(SEED)

# every seed is run and reported; the target fails if any seed fails
pnr-seeds: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(BUILD)/pnr
	@status=0; pids=""; \
	for seed in $(SEEDS); do flow/pnr.sh $$seed > $(BUILD)/pnr/seed$$seed.out 2>&1 & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(SEEDS); do echo "== seed $$seed"; cat $(BUILD)/pnr/seed$$seed.out; done; \
	exit $$status

pnr-fallback: $(BUILD)/synth_fallback/$(TOP).json
	flow/pnr_fallback.sh $(FALLBACK_SEED)

# both images packed and assembled into one boot flash image
flash-image: pnr-fallback pnr
	flow/flash_image.sh $(BUILD)/pnr_fallback/seed$(FALLBACK_SEED)/mimo_top.bit $(BUILD)/pnr/seed$(SEED)/mimo_top.config

long:
	tests/top/run.sh long

load:
	tests/top/run.sh load

latency:
	tests/top/run.sh latency

model:
	$(MAKE) -C formal

reference:
	tests/top/run.sh reference

settings:
	tests/top/run.sh settings

resets:
	tests/top/run.sh resets

board:
	tests/top/run.sh board

clean:
	rm -rf $(BUILD)/*
