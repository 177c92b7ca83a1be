THREADS ?= 4
FLOW_THREADS ?= $(THREADS)
FLOW_HOME ?= /opt/orfs/flow
SLVT_LIMIT ?= 25

include tools/tools.mk
include tools/gatesim.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth synth-tile synth-engine equiv equiv-tile equiv-engine equiv-final equiv-final-tile equiv-final-engine test long-runs early early-tile early-engine model model-test flow-results vt-final signoff release ci clean FORCE

# kit libraries, unpacked at run time
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR := build/lib
MACRO_LIBS := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_128x64.lib

# LVT comes first, since the first Vt named gives the flops and clock gates, and RVT serves
# only the clock gate cell that the RTL instantiates
kit_libs = $(foreach vt,LVT SLVT,\
  $(foreach group,SIMPLE AO OA INVBUF,\
    $(patsubst $(KIT_LIB)/%.gz,$(LIB_DIR)/%,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz))) \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib

SLOW_LIBS := $(call kit_libs,SS) $(MACRO_LIBS)
TYPICAL_LIBS := $(call kit_libs,TT) $(MACRO_LIBS)
FAST_LIBS := $(call kit_libs,FF) $(MACRO_LIBS)

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# levels
tile_TOP := rajgir_tile
tile_RESETS := rst_n
tile_BLACKBOXES :=
engine_TOP := rajgir_engine
engine_RESETS := rst_n prst_n
engine_BLACKBOXES := rajgir_tile
tile_CLOCKS := clk
engine_CLOCKS := clk pclk

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# netlists, constraints and views shared with the physical flow
TILE_NETLIST := build/synth/tile/synth.v
TILE_SDC := constraints/tile.func.sdc
TILE_SHIFT_SDC := constraints/tile.shift.sdc
ENGINE_NETLIST := build/synth/engine/synth.v
ENGINE_SDC := constraints/engine.func.sdc
ENGINE_SHIFT_SDC := constraints/engine.shift.sdc
TILE_VIEWS := build/flow/tile
tile_SDC := $(TILE_SDC)
engine_SDC := $(ENGINE_SDC)

# synthesis, redone when the content of its inputs changes
define synth_level
build/synth/$(1)/inputs.key: FORCE
	@mkdir -p $$(@D)
	@{ echo "$$($(1)_TOP) $$($(1)_RESETS) $$($(1)_BLACKBOXES) $$(notdir $$(SLOW_LIBS))"; \
	  sha256sum $$(call rtl_files,$(1)) $$($(1)_SDC) tools/synth.tcl tools/tools.mk; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/synth/$(1)/synth.v: build/synth/$(1)/inputs.key | $$(SLOW_LIBS)
	@echo "synthesis: $(1)"
	@rm -rf $$(@D)/stages
	@SYNTH_TOP="$$($(1)_TOP)" SYNTH_OUT="$$(@D)" SYNTH_SDC="$$($(1)_SDC)" SYNTH_FILES="$$(call rtl_files,$(1))" \
	  SYNTH_LIBS="$$(SLOW_LIBS)" SYNTH_RESETS="$$($(1)_RESETS)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" THREADS=$$(THREADS) \
	  $$(SYNTH) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $$(@D)/synth.log || true

build/synth/$(1)/vt_mix.txt: build/synth/$(1)/synth.v scripts/vt_mix.tcl
	tclsh scripts/vt_mix.tcl $$< $$(SLVT_LIMIT) $(1) > $$@ || { cat $$@; exit 1; }
	@cat $$@

synth-$(1): build/synth/$(1)/synth.v build/synth/$(1)/vt_mix.txt

equiv-$(1): build/synth/$(1)/synth.v
	$$(call equiv_synth,$(1))
endef

$(foreach level,tile engine,$(eval $(call synth_level,$(level))))

# the engine's own cells plus its eight tiles
synth: synth-tile synth-engine
	@awk '/^vt_mix:/ { sub(":", "", $$2); cells[$$2] = $$3 } \
	  END { printf "cells: tile %d, engine own %d, all levels %d\n", cells["tile"], cells["engine"], cells["engine"] + 8 * cells["tile"] }' \
	  build/synth/tile/vt_mix.txt build/synth/engine/vt_mix.txt

# tile views from the synthesized netlist, for the engine's early check before the tile is placed
EARLY_TILE_VIEWS := build/synth/tile/views
tile_views_ready = $(and $(wildcard $(TILE_VIEWS)/rajgir_tile_ss.lib),$(wildcard $(TILE_VIEWS)/rajgir_tile_tt.lib),$(wildcard $(TILE_VIEWS)/rajgir_tile_ff.lib))
corner_libs_ss := $(SLOW_LIBS)
corner_libs_tt := $(TYPICAL_LIBS)
corner_libs_ff := $(FAST_LIBS)

$(EARLY_TILE_VIEWS)/rajgir_tile_%.lib: build/synth/tile/synth.v $(TILE_SDC) scripts/tile_model.tcl | $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	@mkdir -p $(@D)
	@echo "tile view from synthesis: $*"
	@LIBS="$(corner_libs_$*)" NETLIST=$< SDC=$(TILE_SDC) CORNER=$* OUT=$@ \
	  sta -no_init -exit scripts/tile_model.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# each synthesized level proved equal to its RTL
equiv: equiv-tile equiv-engine

# the CI checks of the testbenches
test:
	signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/tile
	signoff run signoff/engine.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/engine

# Unbounded proofs that the argued mutant survivors change no output of a context cut out of the
# engine, with the open formal tools. A visible mutant in the same set-up must fail, so that a
# pass says something. Each job stops at its budget, and one that gives no verdict fails.
MUTANT_PROVE := build/mutant_prove
MUTANT_PATCHES := replay_shift:mutant_replay_shift_entry low_compare:mutant_index_mapper_low_compare \
	lower_load:mutant_fold_lower_load visible_qempty:visible_qempty visible_spill_mark:visible_spill_mark
MUTANT_PROOFS ?= prove_replay_shift:kind_port0:PASS prove_replay_shift:kind_port1:PASS \
	prove_replay_shift:visible_bmc:FAIL prove_feed_chain:low_compare_kind:PASS \
	prove_feed_chain:lower_load_kind:PASS prove_feed_chain:visible_qempty_bmc:FAIL
MUTANT_PROVE_BUDGET ?= 7200

.PHONY: mutant-prove
mutant-prove:
	@for pair in $(MUTANT_PATCHES); do \
	  name=$${pair%%:*}; dir=$(MUTANT_PROVE)/src/$$name; \
	  rm -rf $$dir && mkdir -p $$dir/rtl && cp rtl/index_mapper.sv rtl/fold_control.sv $$dir/rtl/ && \
	  patch -s -p1 -d $$dir < tests/cases/$${pair#*:}.patch || exit 1; \
	  sed 's/^module index_mapper\b/module index_mapper_b/' $$dir/rtl/index_mapper.sv > $$dir/index_mapper_b.sv; \
	  sed 's/^module fold_control\b/module fold_control_b/' $$dir/rtl/fold_control.sv > $$dir/fold_control_b.sv; \
	done
	@failed=0; for job in $(MUTANT_PROOFS); do \
	  wrapper=$${job%%:*}; rest=$${job#*:}; task=$${rest%%:*}; expected=$${rest#*:}; \
	  dir=$(MUTANT_PROVE)/$$wrapper-$$task; start=$$(date +%s); \
	  (cd tests/cases && timeout $(MUTANT_PROVE_BUDGET) sby -f -d ../../$$dir $$wrapper.sby $$task) > $(MUTANT_PROVE)/$$wrapper-$$task.log 2>&1; \
	  verdict=$$(cut -d' ' -f1 $$dir/status 2>/dev/null || echo NONE); \
	  echo "mutant-prove: $$wrapper $$task: $$verdict after $$(( $$(date +%s) - start )) s (expected $$expected)"; \
	  [ "$$verdict" = "$$expected" ] || failed=1; \
	done; exit $$failed

# runs longer than the sign-off bench allows, on a bench binary of their own
BENCH_LEVELS := engine
BENCH_MODELS := models/fakeram_256x64.v models/fakeram7_128x64.v models/ICGx1_ASAP7_75t_R.v
ENGINE_LONG_RUNS := row_window row_window_regions
ENGINE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("designs/engine.json"))["clocks"][0]["period_ns"])')

include tools/bench.mk

# a run passes as in sign-off, when its last line other than the simulator's report is BENCH PASS
long-runs: $(BENCH_BUILD)/engine/bench
	@status=0; \
	for run in $(ENGINE_LONG_RUNS); do \
	  log=$(BENCH_BUILD)/engine/$$run.log; start=$$(date +%s); \
	  $< +test=$$run +period_ns=$(ENGINE_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  echo "long run $$run: $$verdict ($$(( $$(date +%s) - start )) s, log in $$log)"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then grep -m 10 -A 3 MISMATCH $$log; status=1; fi; \
	done; \
	exit $$status

# constraints and taps, on the placed DEF where the flow has written one
early: early-tile early-engine

early-tile: synth-tile
	signoff run signoff/tile.toml --early $(or $(wildcard build/flow/tile/place.def),build/synth/tile/synth.v) -j $(THREADS)

early-engine: synth-engine $(addprefix $(EARLY_TILE_VIEWS)/rajgir_tile_,ss.lib tt.lib ff.lib)
	signoff run signoff/engine.toml --early $(or $(wildcard build/flow/engine/place.def),build/synth/engine/synth.v) -j $(THREADS) \
	  -D tile_views=$(if $(tile_views_ready),$(TILE_VIEWS),$(EARLY_TILE_VIEWS))

model: model-test
	$(MAKE) -C formal

# the reference model's own tests
model-test:
	python3 -m pytest -q tests

-include flow/flow.mk

# the flow's last netlist of each level proved equal to its RTL
equiv-final: equiv-final-tile equiv-final-engine

equiv-final-tile: $(FLOW_BUILD)/tile/final.odb
	$(call equiv_final,tile)

equiv-final-engine: $(FLOW_BUILD)/engine/final.odb
	$(call equiv_final,engine)

# scan shift through every chain, and no control output unknown after reset, on the
# routed netlists of both levels
scan-check: $(FLOW_BUILD)/tile/final.odb $(FLOW_BUILD)/engine/final.odb
	$(call gate_check,scan_shift)

reset-check: $(FLOW_BUILD)/tile/final.odb $(FLOW_BUILD)/engine/final.odb
	$(call gate_check,reset_sim)

# flat timing of the engine and its tiles against the tile views, a session each
FTIM := build/ftim
FLAT_LIMIT ?= 10
FLAT_TABLES := $(foreach corner,ss ff,$(foreach style,flat views late,$(FTIM)/timing/$(style)_$(corner).txt))

$(FTIM)/timing/%.txt: scripts/flat_timing.tcl $(FLOW_BUILD)/engine/final.odb $(FLOW_BUILD)/tile/views.done
	@mkdir -p $(@D)
	@FTIM_STYLE=$(firstword $(subst _, ,$*)) FTIM_CORNER=$(lastword $(subst _, ,$*)) FTIM_OUT=$@ \
	  sta -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { grep '^flat_timing:' $(@D)/$*.log; tail -5 $(@D)/$*.log; exit 1; }
	@grep '^flat_timing:' $(@D)/$*.log

# a flat session holds about 9 GB, so the two corners run one after the other
$(FTIM)/timing/flat_ff.txt: | $(FTIM)/timing/flat_ss.txt

flat-timing: $(FLAT_TABLES) scripts/flat_compare.tcl
	@tclsh scripts/flat_compare.tcl $(FLAT_LIMIT) \
	  $(FTIM)/timing/flat_ss.txt $(FTIM)/timing/views_ss.txt $(FTIM)/timing/flat_ss.txt $(FTIM)/timing/late_ss.txt \
	  $(FTIM)/timing/flat_ff.txt $(FTIM)/timing/views_ff.txt $(FTIM)/timing/flat_ff.txt $(FTIM)/timing/late_ff.txt \
	  > $(FTIM)/timing/compare.txt; status=$$?; cat $(FTIM)/timing/compare.txt; exit $$status

# engine port paths from the engine's views, the engine alone in a wrapper, against the
# engine with its tiles flat, a session each; the tables of the shift mode
# (flat_shift_ss.txt and so on) are made by name
ETIM := $(FTIM)/engine
ENGINE_VIEWS ?= $(FLOW_BUILD)/engine
ENGINE_VIEW_LIMIT ?= 10
ENGINE_VIEW_PAIRS := $(foreach corner,ss ff,$(ETIM)/flat_func_$(corner).txt $(ETIM)/views_func_$(corner).txt)
etim_env = ETIM_MODE=$(word 1,$(subst _, ,$(1))) ETIM_CORNER=$(word 2,$(subst _, ,$(1))) ETIM_FLOW=$(FLOW_BUILD)

$(ETIM)/flat_%.txt: scripts/engine_timing.tcl $(FLOW_BUILD)/engine/final.odb $(FLOW_BUILD)/tile/views.done
	@mkdir -p $(@D)
	@ETIM_STYLE=flat $(call etim_env,$*) ETIM_OUT=$@ \
	  sta -no_init -threads $(THREADS) -exit scripts/engine_timing.tcl > $(@D)/flat_$*.log 2>&1 \
	  || { grep '^engine_timing:' $(@D)/flat_$*.log; tail -5 $(@D)/flat_$*.log; exit 1; }
	@grep '^engine_timing:' $(@D)/flat_$*.log

$(ETIM)/views_%.txt: scripts/engine_timing.tcl $(FLOW_BUILD)/engine/views.done
	@mkdir -p $(@D)
	@ETIM_STYLE=views $(call etim_env,$*) ETIM_VIEWS=$(ENGINE_VIEWS) ETIM_OUT=$@ \
	  sta -no_init -threads $(THREADS) -exit scripts/engine_timing.tcl > $(@D)/views_$*.log 2>&1 \
	  || { grep '^engine_timing:' $(@D)/views_$*.log; tail -5 $(@D)/views_$*.log; exit 1; }
	@grep '^engine_timing:' $(@D)/views_$*.log

# a flat session holds about 9 GB, so the two corners run one after the other
$(ETIM)/flat_func_ff.txt: | $(ETIM)/flat_func_ss.txt

engine-view-timing: $(ENGINE_VIEW_PAIRS) scripts/engine_compare.tcl
	@tclsh scripts/engine_compare.tcl $(ENGINE_VIEW_LIMIT) $(ENGINE_VIEW_PAIRS) > $(ETIM)/compare.txt; \
	  status=$$?; cat $(ETIM)/compare.txt; exit $$status

# reduction bus margins at each port from the engine's views, counted from the flow's mean
# register clock arrival, and the hop between two abutting engines
BUS := build/bus
BUS_CORNERS := ss ff
BUS_TABLES := $(foreach corner,$(BUS_CORNERS),$(BUS)/views_func_$(corner).txt)
BUS_HOPS := $(foreach corner,$(BUS_CORNERS),$(BUS)/hop_$(corner).txt)

$(BUS)/views_func_%.txt: scripts/engine_timing.tcl $(FLOW_BUILD)/engine/views.done
	@mkdir -p $(@D)
	@ETIM_STYLE=views $(call etim_env,func_$*) ETIM_VIEWS=$(ENGINE_VIEWS) ETIM_OUT=$@ \
	  sta -no_init -threads $(THREADS) -exit scripts/engine_timing.tcl > $(@D)/views_func_$*.log 2>&1 \
	  || { grep '^engine_timing:' $(@D)/views_func_$*.log; tail -5 $(@D)/views_func_$*.log; exit 1; }

$(BUS)/hop_%.txt: scripts/bus_hop.tcl $(FLOW_BUILD)/engine/views.done
	@mkdir -p $(@D)
	@HOP_CORNER=$* HOP_VIEWS=$(ENGINE_VIEWS) HOP_OUT=$@ sta -no_init -threads $(THREADS) -exit scripts/bus_hop.tcl \
	  > $(@D)/hop_$*.log 2>&1 || { tail -5 $(@D)/hop_$*.log; exit 1; }
	@grep -q '^bus_hop:' $(@D)/hop_$*.log || { tail -5 $(@D)/hop_$*.log; exit 1; }

bus-margins: $(BUS_TABLES) $(BUS_HOPS) scripts/bus_margins.tcl
	@tclsh scripts/bus_margins.tcl $(FLOW_BUILD)/engine/final.log $(BUS_TABLES) > $(BUS)/margins.txt; \
	  status=$$?; grep -h '^bus_hop:' $(patsubst %.txt,%.log,$(BUS_HOPS)) >> $(BUS)/margins.txt; \
	  cat $(BUS)/margins.txt; exit $$status

# static drop of each level from its own feed points, on the sign-off runs' power
IR_LIMIT ?= 1.5
ir-share: scripts/ir_share.tcl
	@mkdir -p $(FTIM)/ir
	@for level in engine tile; do \
	  IR_LEVEL=$$level IR_OUT=$(FTIM)/ir IR_LIMIT=$(IR_LIMIT) openroad -no_init -threads $(THREADS) -exit scripts/ir_share.tcl \
	    > $(FTIM)/ir/$$level.log 2>&1; status=$$?; grep '^ir_share:' $(FTIM)/ir/$$level.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# clock slew at every pin of each level's tree, each mode at each corner
CLOCK_PIN_SLEW_LIMIT ?= 60
SLEW_TABLES := $(foreach level,tile engine,$(foreach mode,func shift,$(foreach corner,ss tt ff,$(FTIM)/slew/$(level)_$(mode)_$(corner).txt)))
slew_word = $(word $(1),$(subst _, ,$*))

$(filter $(FTIM)/slew/tile_%,$(SLEW_TABLES)): $(TILE_SDC) $(TILE_SHIFT_SDC) $(FLOW_BUILD)/tile/views.done $(FTIM)/wires/tile.spef
$(filter $(FTIM)/slew/engine_%,$(SLEW_TABLES)): $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) $(FLOW_BUILD)/engine/final.odb $(FLOW_BUILD)/tile/views.done $(FTIM)/wires/engine.spef

# The slew is read on each level's routed DEF extracted again in OpenROAD with the kit's
# via resistances, which the flow's working extraction leaves out and which slow the long
# clock nets by some 5 ps at SS; the engine's tiles are read through their views.
WIRE_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(FTIM)/wires/tile.spef: WIRE_BLOCK_LEFS :=
$(FTIM)/wires/engine.spef: WIRE_BLOCK_LEFS = $(FLOW_PLATFORM)/lef/fakeram_256x64.lef \
  $(FLOW_PLATFORM)/lef/fakeram7_128x64.lef $(FLOW_BUILD)/tile/rajgir_tile.lef
$(FTIM)/wires/tile.spef: $(FLOW_BUILD)/tile/final.odb
$(FTIM)/wires/engine.spef: $(FLOW_BUILD)/engine/final.odb $(FLOW_BUILD)/tile/views.done

$(FTIM)/wires/%.spef: flow/lib/wire_extract.tcl
	@mkdir -p $(@D)
	@WIRES_LEFS="$(WIRE_LEFS) $(WIRE_BLOCK_LEFS)" WIRES_DEF=$(FLOW_BUILD)/$*/final.def \
	  WIRES_RC=$(FLOW_PLATFORM)/setRC.tcl WIRES_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules WIRES_SPEF=$@ \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/lib/wire_extract.tcl > $(@D)/$*.log 2>&1; \
	  status=$$?; grep '^wire_extract:' $(@D)/$*.log || tail -5 $(@D)/$*.log; exit $$status

$(FTIM)/slew/%.txt: scripts/clock_slew.tcl
	@mkdir -p $(@D)
	@SLEW_LEVEL=$(call slew_word,1) SLEW_MODE=$(call slew_word,2) SLEW_CORNER=$(call slew_word,3) SLEW_OUT=$@ \
	  SLEW_SPEF=$(FTIM)/wires/$(call slew_word,1).spef \
	  SLEW_PIN_LIMIT=$(if $(filter tt,$(call slew_word,3)),$(CLOCK_PIN_SLEW_LIMIT)) \
	  sta -no_init -threads $(THREADS) -exit scripts/clock_slew.tcl > $(@D)/$*.log 2>&1; \
	  status=$$?; grep '^clock_slew:' $(@D)/$*.log || tail -5 $(@D)/$*.log; exit $$status

clock-slew: $(SLEW_TABLES)

# clock latency and skew at the registers of each level at each corner, the engine flat
# with its tiles
tile_LATENCY_LIMIT ?= 380
tile_SKEW_LIMIT ?= 60
engine_LATENCY_LIMIT ?= 650
engine_SKEW_LIMIT ?= 120
TREE_TABLES := $(foreach level,tile engine,$(foreach corner,ss tt ff,$(FTIM)/tree/$(level)_$(corner).txt))

$(filter $(FTIM)/tree/tile_%,$(TREE_TABLES)): $(TILE_SDC) $(FLOW_BUILD)/tile/views.done
$(filter $(FTIM)/tree/engine_%,$(TREE_TABLES)): $(ENGINE_SDC) $(FLOW_BUILD)/engine/final.odb $(FLOW_BUILD)/tile/views.done

$(FTIM)/tree/%.txt: scripts/clock_tree.tcl
	@mkdir -p $(@D)
	@TREE_LEVEL=$(firstword $(subst _, ,$*)) TREE_CORNER=$(lastword $(subst _, ,$*)) TREE_OUT=$@ \
	  TREE_LATENCY_LIMIT=$($(firstword $(subst _, ,$*))_LATENCY_LIMIT) TREE_SKEW_LIMIT=$($(firstword $(subst _, ,$*))_SKEW_LIMIT) \
	  sta -no_init -threads $(THREADS) -exit scripts/clock_tree.tcl > $(@D)/$*.log 2>&1; \
	  status=$$?; grep '^clock_tree:' $(@D)/$*.log || tail -5 $(@D)/$*.log; exit $$status

# a flat engine session holds about 9 GB, so the corners run one after the other
$(FTIM)/tree/engine_tt.txt: | $(FTIM)/tree/engine_ss.txt
$(FTIM)/tree/engine_ff.txt: | $(FTIM)/tree/engine_tt.txt

clock-tree: $(TREE_TABLES)

.PHONY: flat-timing engine-view-timing bus-margins ir-share clock-slew clock-tree

FLOW_TARGETS := $(if $(wildcard flow/flow.mk),flow-tile flow-engine)
FLOW_CHECKS := $(if $(wildcard flow/flow.mk),flow-check)

# hand-off set of each level: the flow's own outputs, the netlist with supply pins and the
# constraints of both modes, with a manifest
HANDOFF := build/handoff

define handoff_level
$(HANDOFF)/$(2)/$(2)_pg.v: $(FLOW_BUILD)/$(1)/final.odb scripts/handoff_netlist.tcl
	@mkdir -p $$(@D)
	@HANDOFF_DB=$(FLOW_BUILD)/$(1)/final.odb HANDOFF_OUT=$$@ $(PNR) -exit scripts/handoff_netlist.tcl \
	  > $$(@D)/netlist.log 2>&1 || { tail -20 $$(@D)/netlist.log; exit 1; }

$(HANDOFF)/$(2)/MANIFEST: $(HANDOFF)/$(2)/$(2)_pg.v $(FLOW_BUILD)/$(1)/final.gds $(FLOW_BUILD)/$(1)/views.done \
  $(3) $(4) scripts/handoff.sh
	@scripts/handoff.sh $(1) $(2) $(FLOW_BUILD)/$(1) $$(@D) $(3) $(4)
endef

$(eval $(call handoff_level,tile,rajgir_tile,$(TILE_SDC),$(TILE_SHIFT_SDC)))
$(eval $(call handoff_level,engine,rajgir_engine,$(ENGINE_SDC),$(ENGINE_SHIFT_SDC)))

handoff: $(FLOW_TARGETS) $(HANDOFF)/rajgir_tile/MANIFEST $(HANDOFF)/rajgir_engine/MANIFEST

.PHONY: handoff

all: synth $(FLOW_TARGETS)

# negative slack or router violations of the routed levels that signoff/pending does not list
flow-results: $(FLOW_TARGETS)
	python3 scripts/check_flow_results.py tile engine

ci: test model-test synth equiv $(FLOW_TARGETS) $(FLOW_CHECKS) flow-results equiv-final scan-check reset-check early

# Vt mix of the final netlists
vt-final: $(FLOW_TARGETS)
	tclsh scripts/vt_mix.tcl build/flow/tile/final.v $(SLVT_LIMIT) tile
	tclsh scripts/vt_mix.tcl build/flow/engine/final.v $(SLVT_LIMIT) engine

# SIGNOFF_ARGS=--release applies the release bars (nothing may be open)
SIGNOFF_ARGS ?=
signoff: synth $(FLOW_TARGETS) $(FLOW_CHECKS) vt-final equiv-final scan-check reset-check
	signoff run signoff/tile.toml -j $(THREADS) --out build/signoff/tile $(SIGNOFF_ARGS)
	signoff run signoff/engine.toml -j $(THREADS) --out build/signoff/engine $(SIGNOFF_ARGS)
	$(MAKE) -k flat-timing engine-view-timing ir-share clock-slew clock-tree

release:
	$(MAKE) signoff SIGNOFF_ARGS=--release

clean:
	rm -rf build/synth build/lib build/ci build/signoff build/flow

FORCE:
