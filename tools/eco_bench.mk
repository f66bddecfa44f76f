# Release 1.1: the patched copy of the design, its synthesis and its bench runs

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := eco/design.json
ECO_PATCHES := $(sort $(wildcard eco/[0-9]*.patch))
ECO_COPIED  := $(wildcard rtl/* tb/* constraints/*) design.json
ECO_STAMP   := $(ECO_SRC)/.patched

.PHONY: eco-src eco-synth eco-synth-cells bench-eco bench-eco-poppy eco-test-mode-netlist

# ---- patched copy ----
# The eco/ patches in name order on fresh copies of rtl/, tb/, constraints/ and
# design.json. Another set of patches alone must rebuild the copy.
$(ECO_DIR)/patches: FORCE
	@mkdir -p $(@D)
	@echo $(ECO_PATCHES) | cmp -s - $@ || echo $(ECO_PATCHES) > $@

# A hunk that needs fuzz is rejected, and a reject fails the target.
$(ECO_STAMP): $(ECO_DIR)/patches $(ECO_PATCHES) $(ECO_COPIED) tools/eco_bench.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@rm -f $(ECO_SRC)/patch.log
	touch $@

eco-src: $(ECO_STAMP)

# ---- synthesis of the copy ----
# The script reads design.json and constraints/ from its working folder, so
# it runs in the copy. LANES is fixed at the 1.0 layout's value.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LANES     := 2

$(ECO_NETLIST): $(ECO_STAMP) tools/synth.tcl
	rm -rf $(ECO_SYNTH_DIR)/stages
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && gatesyn $(abspath tools/synth.tcl) $(ECO_LANES) $(abspath $(ECO_SYNTH_DIR)) $(THREADS) \
	  > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 || { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_NETLIST)

# Cells of each kind that differ between the 1.0 and the patched netlist. The
# 1.0 netlist is read as it is and never rebuilt.
eco-synth-cells: $(ECO_NETLIST)
	@test -f $(SYNTH_NETLIST) || { echo "no netlist $(SYNTH_NETLIST)"; exit 1; }
	@python3 -c "import collections, re, sys; \
	count = lambda path: collections.Counter(re.findall(r'^\s*(sg13g2_\w+|RM_\w+)\s', open(path).read(), re.M)); \
	old, new = count(sys.argv[1]), count(sys.argv[2]); \
	print('cells %d in %s, %d in %s' % (sum(old.values()), sys.argv[1], sum(new.values()), sys.argv[2])); \
	[print('%-28s %6d %6d %+5d' % (kind, old[kind], new[kind], new[kind] - old[kind])) \
	 for kind in sorted(old.keys() | new.keys()) if old[kind] != new[kind]]" $(SYNTH_NETLIST) $(ECO_NETLIST)

# ---- bench on the patched RTL ----
# Verdict lines as tools.mk prints them, for the runs of eco/design.json
ECO_JSON         = python3 -c "import json;print(' '.join(json.load(open('$(ECO_DESIGN)'))$(1)))"
ECO_RTL         := $(shell $(call ECO_JSON,['files']))
ECO_BENCH_SRC   := $(shell $(call ECO_JSON,['bench']['files']))
ECO_BENCH_TOP   := $(shell python3 -c "import json;print(json.load(open('$(ECO_DESIGN)'))['bench']['top'])")
ECO_MODELS      := $(filter-out tb/%,$(BENCH_MODELS)) $(addprefix $(ECO_SRC)/,$(filter tb/%,$(BENCH_MODELS)))
ECO_BENCH_DIR   := $(ECO_DIR)/bench
ECO_POPPY_DIR   := $(ECO_DIR)/bench_poppy
ECO_BINARY      := $(ECO_BENCH_DIR)/obj/V$(ECO_BENCH_TOP)
eco_bench_runs   = $(subst open('design.json'),open('$(ECO_DESIGN)'),$(call bench_runs,$(1),$(2)))

ifeq ($(findstring open('design.json'),$(value bench_runs)),)
$(error bench_runs no longer reads its runs from design.json, so eco_bench_runs cannot redirect it)
endif

$(ECO_BENCH_DIR)/files.f: $(ECO_STAMP) $(ECO_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL) $(ECO_MODELS) $(ECO_BENCH_SRC) > $@

$(ECO_BINARY): $(ECO_BENCH_DIR)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-ASSIGNIN $(BENCH_ARGS) \
	  --top-module $(ECO_BENCH_TOP) -f $< -Mdir $(ECO_BENCH_DIR)/obj -j 4 \
	  > $(ECO_BENCH_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(ECO_BENCH_DIR)/build.log | head -n 40; exit 1; }

bench-eco: BENCH_DIR = $(ECO_BENCH_DIR)
bench-eco: $(ECO_BINARY)
	$(call eco_bench_runs,$(ECO_BINARY),runs)

ECO_POPPY_THREADS ?= 4

bench-eco-poppy: BENCH_DIR = $(ECO_POPPY_DIR)
bench-eco-poppy: $(ECO_BENCH_DIR)/files.f
	$(call eco_bench_runs,poppy sim $(BENCH_ARGS) -f $(ECO_BENCH_DIR)/files.f --top $(ECO_BENCH_TOP) --seed 1 \
	  --threads $(ECO_POPPY_THREADS) --build-threads $(ECO_POPPY_THREADS),runs)

# ---- test_mode run on a gate netlist ----
# The run that shifts the scan chains, on NETLIST as sign-off simulates a
# netlist: Verilator, the kit's cells as their Liberty functions, the
# project's SRAM models, random and all-ones starts. The kit's Verilog cells
# do not reset in Verilator and take minutes a run, so only the clock gate,
# which the Liberty import skips, is taken from them. --x-initial-edge lets a
# reset that is low from time 0 act at once.
NETLIST          ?= $(LAYOUT_DIR)/final.v
ECO_GATE_DIR     := $(ECO_DIR)/bench_netlist
ECO_GATE_RUN     := $(ECO_GATE_DIR)/$(subst /,_,$(basename $(NETLIST)))
ECO_GATE_BINARY  := $(ECO_GATE_RUN)/obj/V$(ECO_BENCH_TOP)
ECO_GATE_ARGS    ?= $(shell python3 -c "import json;print(*[a for a in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs'] if a.split()[0] == '+test=test_mode'])")
ECO_GATE_STARTS  ?= 2:1 2:2 2:3 1:1
ECO_KIT_CELLS    := sg13g2_slgcp_1
ECO_CELL_MODELS  := $(ECO_GATE_DIR)/liberty_cells.v $(ECO_GATE_DIR)/kit_cells.v \
                    $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

$(ECO_GATE_DIR)/liberty_cells.v:
	@mkdir -p $(@D)
	yosys -q -l $(ECO_GATE_DIR)/liberty_cells.log -p "read_liberty -ignore_miss_func \
	  $(BENCH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; read_liberty -ignore_miss_func \
	  $(BENCH_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $@"

$(ECO_GATE_DIR)/kit_cells.v:
	@mkdir -p $(@D)
	for cell in $(ECO_KIT_CELLS); do \
	  awk "/^module $$cell /,/^endmodule/" $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v | grep -q endmodule \
	    || { echo "no model of $$cell in the kit"; exit 1; }; \
	  awk "/^module $$cell /,/^endmodule/" $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	done > $@

# The netlist is copied and never made a prerequisite, so that no rule of the
# Makefile rebuilds the 1.0 layout or synthesis to provide it.
$(ECO_GATE_RUN)/netlist.v: FORCE
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(NETLIST) $@ || cp $(NETLIST) $@

$(ECO_GATE_BINARY): $(ECO_GATE_RUN)/netlist.v $(ECO_CELL_MODELS) $(ECO_STAMP)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY $(BENCH_ARGS) \
	  --x-initial unique --x-assign unique --x-initial-edge --top-module $(ECO_BENCH_TOP) \
	  $(ECO_GATE_RUN)/netlist.v $(ECO_CELL_MODELS) $(filter $(ECO_SRC)/tb/%,$(ECO_MODELS)) $(ECO_BENCH_SRC) \
	  -Mdir $(ECO_GATE_RUN)/obj -j 4 > $(ECO_GATE_RUN)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(ECO_GATE_RUN)/build.log | head -n 40; exit 1; }

# A start is reset kind and seed: 2 random, 1 all ones
eco-test-mode-netlist: $(ECO_GATE_BINARY)
	@test -n "$(ECO_GATE_ARGS)" || { echo "$(ECO_DESIGN) has no test_mode run"; exit 1; }
	@echo "$(NETLIST): $(ECO_GATE_ARGS)"
	@failed=0; for start in $(ECO_GATE_STARTS); do \
	  log=$(ECO_GATE_RUN)/start_$$start.log; \
	  begin=$$(date +%s); \
	  $(ECO_GATE_BINARY) $(ECO_GATE_ARGS) +verilator+rand+reset+$${start%:*} +verilator+seed+$${start#*:} \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  last=$$(grep -v -e '^[[:space:]]*$$' -e '^- ' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass  start %-4s %5d s\n' $$start $$seconds; \
	  else \
	    printf 'FAIL  start %-4s %5d s  %s\n' $$start $$seconds $$log; failed=1; \
	    grep 'BENCH FAIL' $$log | head -n 10 | sed 's/^/      /'; \
	  fi; \
	done; exit $$failed
