# Tool commands for the Makefile. Everything that names the simulator,
# synthesis, the router or the equivalence checker stays in this folder.

# ---- simulation ----
# The testbench runs once for each plusargs entry of design.json, from the
# project's root, with the core clock's period added last as sign-off does.
# `bench` runs Poppy in four states, `bench-verilator` runs Verilator. A run
# passes when it exits 0 and its last line is BENCH PASS.
BENCH_DIR    ?= $(BUILD)/bench
BENCH_KIT    := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
BENCH_TOP    := $(shell python3 -c "import json;print(json.load(open('design.json'))['bench']['top'])")
BENCH_SRC    := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_PERIOD := $(shell python3 -c "import json;print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
# The SRAMs are the project's own models in tb/, which read and write as the
# kit's and can plant a stuck bit for the BIST runs.
BENCH_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                tb/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                tb/RM_IHPSG13_2P_512x32_c2_bm_bist.v
BENCH_ARGS   := --timescale 1ns/10fs -DFUNCTIONAL
BENCH_BINARY := $(BENCH_DIR)/verilator/obj/V$(BENCH_TOP)

# Runs the command in $(1) for every run and prints one verdict line each
define bench_runs
	@mkdir -p $(BENCH_DIR)/$(2)
	@python3 -c "import json;print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
	  > $(BENCH_DIR)/$(2)/runs.txt
	@failed=0; while read -r args; do \
	  log=$(BENCH_DIR)/$(2)/$$(echo "$$args" | sed 's/^+//; s/ +/,/g').log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; rc=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v -e '^[[:space:]]*$$' -e '^- ' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass  %-28s %6.1f s\n' "$$args" $$seconds; \
	  else \
	    printf 'FAIL  %-28s %6.1f s  %s\n' "$$args" $$seconds $$log; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/$(2)/runs.txt; exit $$failed
endef

$(BENCH_DIR)/files.f: design.json tools/tools.mk
	@mkdir -p $(@D)
	printf '%s\n' $(RTL) $(BENCH_MODELS) $(BENCH_SRC) > $@

.PHONY: bench-verilator
bench: $(BENCH_DIR)/files.f
	$(call bench_runs,poppy sim $(BENCH_ARGS) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed 1,poppy)

# The kit's pad models declare the pad pin inout, which Verilator refuses on a
# top input unless ASSIGNIN is turned off.
$(BENCH_BINARY): $(BENCH_DIR)/files.f $(RTL) $(BENCH_SRC) $(filter tb/%,$(BENCH_MODELS))
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-ASSIGNIN $(BENCH_ARGS) \
	  --top-module $(BENCH_TOP) -f $< -Mdir $(BENCH_DIR)/verilator/obj -j 4 \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || { grep -A4 '%Error' $(BENCH_DIR)/verilator/build.log | head -n 40; exit 1; }

bench-verilator: $(BENCH_BINARY)
	$(call bench_runs,$(BENCH_BINARY),verilator)

# Scan shift and capture on the stitched netlist, in four states so that an X
# leaving a chain is seen. The kit's cell models are read without their timing.
SCAN_NETLIST ?= $(LAYOUT_DIR)/3_place.v
SCAN_CHAINS  ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR     ?= $(BUILD)/scan_sim
SCAN_FLAGS   ?=
# SCAN_FAULT=SCE (or GATE) also runs a copy with that pin of one closed clock
# gate tied high, and passes only when that copy fails.
SCAN_FAULT   ?=
SCAN_MODELS  := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v

.PHONY: scan-sim
scan-sim:
	scripts/scan_shift_sim $(SCAN_FLAGS) $(if $(SCAN_FAULT),--fault $(SCAN_FAULT)) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR) -- \
	  poppy sim -nospecify --timescale 1ns/10fs --top scan_shift_tb --seed 1 --threads 2 $(SCAN_MODELS)

# Reset of the final netlist from an all-X start. The kit's memory models are
# used here, so unwritten words read as X as they would on the chip.
RESET_NETLIST ?= $(LAYOUT_DIR)/final.v
RESET_DIR     ?= $(BUILD)/reset_sim

.PHONY: check-reset
check-reset:
	scripts/reset_x_check --netlist $(RESET_NETLIST) --out $(RESET_DIR) -- \
	  poppy sim -nospecify $(BENCH_ARGS) --top reset_x_tb --seed 1 --threads 2 $(BENCH_MODELS)

# ---- synthesis ----
SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

# A new LANES or flow period alone must rebuild the netlist
$(SYNTH_DIR)/lanes: FORCE
	@mkdir -p $(@D)
	@echo $(LANES) $(FLOW_PERIOD_NS) | cmp -s - $@ || echo $(LANES) $(FLOW_PERIOD_NS) > $@

$(SYNTH_NETLIST): tools/synth.tcl design.json $(RTL) $(wildcard constraints/*.sdc) $(SYNTH_DIR)/lanes
	rm -rf $(SYNTH_DIR)/stages
	CORE_PERIOD_NS=$(FLOW_PERIOD_NS) gatesyn tools/synth.tcl $(LANES) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

FORCE:

# ---- layout ----
# One router run a stage, each from the database of the stage before. A later
# stage is one more layout_stage line: number_name, script, what it reads.
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_ENV := NETLIST=$(SYNTH_NETLIST) SDC_FILES="$(LAYOUT_SDC)" LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) \
              CORE_PERIOD_NS=$(FLOW_PERIOD_NS)

define layout_stage
$(LAYOUT_DIR)/$(1).odb: flow/$(2).tcl flow/settings.tcl $(3)
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) laypnr -no_splash -threads $(THREADS) -exit flow/$(2).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/$(1).log; exit 1; }
$(LAYOUT_DIR)/$(1).def: $(LAYOUT_DIR)/$(1).odb ;
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH_NETLIST) flow/scan_swap.tcl flow/pads.tcl flow/macros.tcl))
$(eval $(call layout_stage,2_pdn,pdn,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_place,place,$(LAYOUT_DIR)/2_pdn.odb flow/scan_stitch.tcl flow/reset_tree.tcl flow/spare_cells.tcl $(LAYOUT_SDC)))
$(eval $(call layout_stage,4_cts,cts,$(LAYOUT_DIR)/3_place.odb flow/sram_clocks.tcl $(wildcard constraints/*.sdc)))
$(eval $(call layout_stage,5_route,route,$(LAYOUT_DIR)/4_cts.odb))
$(eval $(call layout_stage,6_eco,eco,$(LAYOUT_DIR)/5_route.odb))
$(eval $(call layout_stage,final,final,$(LAYOUT_DIR)/6_eco.odb flow/picture.tcl))

.PHONY: pdn check-floorplan
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/place.png
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/6_eco.odb
finish: $(LAYOUT_DIR)/final.odb

# ---- own layout checks ----
# The Makefile's own checks of the layout, the level timing views and the views
# check run their scripts in the router, each rule adding -threads and -exit.
# The grid check stays in OpenROAD, because the router's Tcl finds no tcllib and
# its power engine counts the registers' clock pin power apart from sign-off
# (Log excerpts, section Own checks in the router).
ROUTER          := laypnr -no_splash
POWER_GRID_TOOL := openroad -no_splash

# ---- equivalence ----
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. The job turns the
# pulse rule off, as the checker needs with several clocks, so glitches and
# crossings are left to the crossing check of sign-off.
#
# The checker holds only top inputs and takes the pads as boxes, so the held
# scan_en and test_mode would stop at their pads and leave the scan muxes free.
# Their input pads are therefore replaced by wires in both copies, and in the
# synthesis stages too, or the hints no longer match the reference.
EQ_DIR      ?= $(BUILD)/eqcheck
EQ_NETLIST  ?= $(SYNTH_NETLIST)
EQ_STAGES   ?= $(SYNTH_DIR)/stages
EQ_WALL     ?= 3600
EQ_THREADS  ?= 4
KIT_REF     := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
EQ_MACROS   := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['macros']))")
EQ_LIBS     := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(foreach macro,$(EQ_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: equivalence
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQ_LIBS)) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL)
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@WALL@|$(EQ_WALL)|' \
	  -e 's|@LIBS@|$(shell echo $(EQ_LIBS) | sed 's/ /, /g')|' tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	python3 tools/eqcheck/hold_pads.py $(EQ_DIR)/job.yaml $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/netlist.v \
	  $(EQ_DIR)/in/stages/*.v
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml

# ---- equivalence with earlier releases ----
# The RTL against the RTL of an earlier release, which reference/RELEASE/rtl
# holds, registers paired by name, scan_en and test_mode held at 0, and each
# clock gate read as the enable of its bank. The golden side is a copy of the
# release RTL with its EQ_CHANGES patch applied at fuzz 0, and any reject
# fails. The patch carries the RTL's three function changes (the mark queue of
# ingress, the lane's saturated event center and the hot-pixel compare of
# regs) into the release, so the jobs prove everything else equal, and the
# changes themselves are tested by the benches. The patched code must keep the RTL's register names, or its
# registers find no partner.
#
# The checker takes no word-level candidate, so each side also goes in as
# flat generic gates from the first bit-level stage of synthesis, and three
# jobs make the chain:
#   release_X_Y  reference of the patched release against its gates
#   rtl          reference of the RTL against its gates
#   releases     gates of the patched release against the gates of the RTL
# The releases are compared gate against gate because the reference still
# reads the low product bits of the lane multiplier in its word-level sum,
# where the gates have dropped the read. Against a reference, a real
# difference then ends without an answer (exit 2) instead of exit 1.
# Every job must exit 0, and no answer fails like a difference.
#
# `make equivalence-1.1` and `make equivalence-2.0` run the jobs on the RTL.
# Each -fault twin runs them on a copy of the RTL with the deliberate bug of
# its patch in EQ_FAULT, against the same patched release, and passes only
# when both sides still equal their own references and the releases differ
# (exit 1).
EQ_RELEASES     := 1.1 2.0
EQ_FAULT_1.1    := tests/equivalence/overscan_gate_frame_update.patch
EQ_FAULT_2.0    := tests/equivalence/overscan_round_log2_zero.patch
EQ_CHANGES_1.1  := tests/equivalence/function_changes_1_1.patch
EQ_CHANGES_2.0  := tests/equivalence/function_changes_2_0.patch
EQ_RELEASE_WALL ?= 120
release_name     = $(subst .,_,$(1))
EQ_PATCH        := patch --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=-

# Reference and gates of the sources $(2) in folder $(1), with the input pads
# that job file $(3) holds made wires
define equivalence_side
	mkdir -p $(1)
	gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQ_LIBS)) \
	  --findings $(1)/findings.txt -o $(1)/ref.v $(2) > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	gatesyn tools/eqcheck/flat_gates.tcl $(TOP) $(LANES) $(1)/flat.gates.v $(EQ_THREADS) '$(EQ_LIBS)' $(2) \
	  > $(1)/flat.log 2>&1 || { tail -n 20 $(1)/flat.log; exit 1; }
	python3 tools/eqcheck/hold_pads.py $(3) $(1)/ref.v $(1)/flat.gates.v
endef

# Job $(2) in folder $(1) with golden $(3), candidate $(4) and boxes $(5), and
# the job file of the folder above. The checker's exit code is left in
# $(1)/$(2)/exit.
define equivalence_job
	mkdir -p $(1)/$(2)/in
	cp $(1)/../job.yaml $(1)/$(2)/job.yaml
	cp $(3) $(1)/$(2)/in/golden.v
	cp $(4) $(1)/$(2)/in/candidate.v
	cp $(5) $(1)/$(2)/in/boxes
	cd $$(realpath $(1)/$(2)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > exit; }
	@printf '%-12s ' $(2); grep -h -o 'Verdict: [A-Z-]* (exit [0-9])' $(1)/$(2)/eqcheck.out \
	  || { echo "no verdict"; tail -n 20 $(1)/$(2)/eqcheck.out; }
endef

# All three jobs in folder $(1) against release $(2) with its function
# changes, and the sources $(3) as the candidate
define equivalence_release
	rm -rf $(1)
	mkdir -p $(1)/$(2)
	cp -r reference/$(2)/rtl $(1)/$(2)/rtl
	$(EQ_PATCH) -d $(1)/$(2)/rtl -p1 < $(EQ_CHANGES_$(2))
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@WALL@|$(EQ_RELEASE_WALL)|' \
	  -e 's|@LIBS@|$(shell echo $(EQ_LIBS) | sed 's/ /, /g')|' tools/eqcheck/release.yaml > $(1)/job.yaml
	$(call equivalence_side,$(1)/$(2),$(addprefix $(1)/$(2)/rtl/,$(notdir $(sort $(wildcard reference/$(2)/rtl/*.sv)))),$(1)/job.yaml)
	$(call equivalence_side,$(1)/rtl,$(3),$(1)/job.yaml)
	$(call equivalence_job,$(1)/jobs,release_$(call release_name,$(2)),$(1)/$(2)/ref.v,$(1)/$(2)/flat.gates.v,$(1)/$(2)/ref.v.boxes)
	$(call equivalence_job,$(1)/jobs,rtl,$(1)/rtl/ref.v,$(1)/rtl/flat.gates.v,$(1)/rtl/ref.v.boxes)
	$(call equivalence_job,$(1)/jobs,releases,$(1)/$(2)/flat.gates.v,$(1)/rtl/flat.gates.v,$(1)/$(2)/ref.v.boxes)
endef

# Exit code of job $(2) of the run in folder $(1)
equivalence_exit = $$(cat $(1)/jobs/$(2)/exit 2>/dev/null || echo none)

# Both targets of release $(1), whose name is $(2) in folders and jobs
define equivalence_targets
.PHONY: equivalence-$(1) equivalence-$(1)-fault
equivalence-$(1):
	@test -n "$(wildcard reference/$(1)/rtl/*.sv)" || { echo "reference/$(1)/rtl holds no RTL"; exit 1; }
	$$(call equivalence_release,$(BUILD)/eqcheck_$(2),$(1),$(RTL))
	@for job in release_$(2) rtl releases; do \
	  test "$$(call equivalence_exit,$(BUILD)/eqcheck_$(2),$$$$job)" = 0 || exit 1; done

equivalence-$(1)-fault:
	@test -n "$(wildcard reference/$(1)/rtl/*.sv)" || { echo "reference/$(1)/rtl holds no RTL"; exit 1; }
	rm -rf $(BUILD)/eqcheck_$(2)_fault
	mkdir -p $(BUILD)/eqcheck_$(2)_fault
	cp -r rtl $(BUILD)/eqcheck_$(2)_fault/rtl
	$(EQ_PATCH) -d $(BUILD)/eqcheck_$(2)_fault -p1 < $(EQ_FAULT_$(1))
	$$(call equivalence_release,$(BUILD)/eqcheck_$(2)_fault/run,$(1),$(patsubst rtl/%,$(BUILD)/eqcheck_$(2)_fault/rtl/%,$(RTL)))
	@test "$$(call equivalence_exit,$(BUILD)/eqcheck_$(2)_fault/run,release_$(2))" = 0 \
	  && test "$$(call equivalence_exit,$(BUILD)/eqcheck_$(2)_fault/run,rtl)" = 0 \
	  && test "$$(call equivalence_exit,$(BUILD)/eqcheck_$(2)_fault/run,releases)" = 1 \
	  || { echo "the deliberate bug was not seen as a difference between the releases"; exit 1; }
endef

$(foreach release,$(EQ_RELEASES),$(eval $(call equivalence_targets,$(release),$(call release_name,$(release)))))

# Netlist simulations for activity, the lane bench and the timed reset
include tools/activity.mk tools/lane_bench.mk tools/timed_reset.mk
