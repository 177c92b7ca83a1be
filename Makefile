THREADS ?= 4
FLOW_THREADS ?= $(THREADS)
FLOW_HOME ?= /opt/orfs/flow
SLVT_LIMIT ?= 25

include tools/tools.mk
include tools/gatesim.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth synth-tile synth-engine equiv equiv-tile equiv-engine equiv-final equiv-final-tile equiv-final-engine test early early-tile early-engine model model-test flow-results vt-final signoff ci clean FORCE

# kit libraries, unpacked at run time
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR := build/lib
MACRO_LIBS := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_128x64.lib

# LVT leads, since the first Vt named gives the flops and clock gates, and RVT serves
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

FLOW_TARGETS := $(if $(wildcard flow/flow.mk),flow-tile flow-engine)
FLOW_CHECKS := $(if $(wildcard flow/flow.mk),flow-check)

all: synth $(FLOW_TARGETS)

# negative slack or router violations of the routed levels that signoff/pending does not list
flow-results: $(FLOW_TARGETS)
	python3 scripts/check_flow_results.py tile engine

ci: test model-test synth equiv $(FLOW_TARGETS) $(FLOW_CHECKS) flow-results equiv-final scan-check reset-check early

# Vt mix of the final netlists
vt-final: $(FLOW_TARGETS)
	tclsh scripts/vt_mix.tcl build/flow/tile/final.v $(SLVT_LIMIT) tile
	tclsh scripts/vt_mix.tcl build/flow/engine/final.v $(SLVT_LIMIT) engine

signoff: synth $(FLOW_TARGETS) $(FLOW_CHECKS) vt-final
	signoff run signoff/tile.toml -j $(THREADS)
	signoff run signoff/engine.toml -j $(THREADS)

clean:
	rm -rf build/synth build/lib build/ci build/signoff build/flow

FORCE:
