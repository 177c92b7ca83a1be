FLOW_HOME      ?= /opt/orfs/flow
FLOW_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD     ?= build/flow
FLOW_THREADS   ?= 8

TILE_NETLIST   ?= build/synth/tile/synth.v
TILE_SDC       ?= constraints/tile.func.sdc
ENGINE_NETLIST ?= build/synth/engine/synth.v
ENGINE_SDC     ?= constraints/engine.func.sdc

FLOW_LIB       := flow/lib/common.tcl

flow_env = FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(1) FLOW_OUT=$(CURDIR)/$(FLOW_BUILD)/$(1) \
  FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_NETLIST=$(abspath $($(2)_NETLIST)) FLOW_SDC=$(abspath $($(2)_SDC))

# a stage runs when the hash of its inputs changes, not when a file is only touched
define flow_key
$(FLOW_BUILD)/$(1)/$(2).key: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define flow_stage
$(FLOW_BUILD)/$(1)/$(if $(5),$(5),$(2).odb): $(FLOW_BUILD)/$(1)/$(2).key | $(3)
	@echo "flow: $(1) $(2)"
	@start=$$$$(date +%s); \
	for corner in $(if $(6),$(6),SS); do \
	  $(call flow_env,$(1),$(4)) FLOW_CORNER=$$$$corner $(PNR) -exit flow/lib/$(2).tcl \
	    > $(FLOW_BUILD)/$(1)/$(2)$(if $(6),_$$$$corner).log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/$(1)/$(2)$(if $(6),_$$$$corner).log; exit 1; }; \
	done; \
	echo "flow: $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

TILE_FILES   = $(FLOW_LIB) flow/tile/setup.tcl
ENGINE_FILES = $(FLOW_LIB) flow/engine/setup.tcl

$(eval $(call flow_key,tile,floorplan,$(TILE_FILES) flow/lib/floorplan.tcl flow/tile/floorplan.tcl $(TILE_NETLIST) $(TILE_SDC)))
$(eval $(call flow_key,tile,pdn,$(TILE_FILES) flow/lib/pdn.tcl $(FLOW_BUILD)/tile/floorplan.key))
$(eval $(call flow_key,tile,scan,$(TILE_FILES) flow/lib/scan.tcl flow/lib/stitch.tcl $(FLOW_BUILD)/tile/pdn.key))
$(eval $(call flow_key,tile,place,$(TILE_FILES) flow/lib/place.tcl $(FLOW_BUILD)/tile/scan.key))
$(eval $(call flow_key,tile,cts,$(TILE_FILES) flow/lib/cts.tcl flow/tile/clock.tcl $(FLOW_BUILD)/tile/place.key))
$(eval $(call flow_key,tile,abstract,$(TILE_FILES) flow/lib/abstract.tcl $(FLOW_BUILD)/tile/place.key))

$(eval $(call flow_stage,tile,floorplan,,TILE))
$(eval $(call flow_stage,tile,pdn,$(FLOW_BUILD)/tile/floorplan.odb,TILE))
$(eval $(call flow_stage,tile,scan,$(FLOW_BUILD)/tile/pdn.odb,TILE))
$(eval $(call flow_stage,tile,place,$(FLOW_BUILD)/tile/scan.odb,TILE))
$(eval $(call flow_stage,tile,cts,$(FLOW_BUILD)/tile/place.odb,TILE))

# the views are written one corner to a session
$(eval $(call flow_stage,tile,abstract,$(FLOW_BUILD)/tile/place.odb,TILE,rajgir_tile.lef,SS TT FF))

TILE_ABSTRACT = $(FLOW_BUILD)/tile/rajgir_tile.lef

$(eval $(call flow_key,engine,floorplan,$(ENGINE_FILES) flow/lib/floorplan.tcl flow/engine/floorplan.tcl flow/lib/column_count.tcl $(ENGINE_NETLIST) $(ENGINE_SDC) $(FLOW_BUILD)/tile/abstract.key))
$(eval $(call flow_key,engine,pdn,$(ENGINE_FILES) flow/lib/pdn.tcl $(FLOW_BUILD)/engine/floorplan.key))
$(eval $(call flow_key,engine,scan,$(ENGINE_FILES) flow/lib/scan.tcl flow/lib/stitch.tcl $(FLOW_BUILD)/engine/pdn.key))
$(eval $(call flow_key,engine,place,$(ENGINE_FILES) flow/lib/place.tcl $(FLOW_BUILD)/engine/scan.key))

$(eval $(call flow_stage,engine,floorplan,$(TILE_ABSTRACT),ENGINE))
$(eval $(call flow_stage,engine,pdn,$(FLOW_BUILD)/engine/floorplan.odb,ENGINE))
$(eval $(call flow_stage,engine,scan,$(FLOW_BUILD)/engine/pdn.odb,ENGINE))
$(eval $(call flow_stage,engine,place,$(FLOW_BUILD)/engine/scan.odb,ENGINE))

# pictures by the open tools, from the placed DEF
$(FLOW_BUILD)/%/layout.png: $(FLOW_BUILD)/%/place.odb flow/lib/picture.tcl
	FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$* FLOW_OUT=$(CURDIR)/$(FLOW_BUILD)/$* QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/lib/picture.tcl > $(FLOW_BUILD)/$*/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$*/picture.log; exit 1; }

# floorplan and scan targets held against the placed design
$(FLOW_BUILD)/%/check_floorplan.log: $(FLOW_BUILD)/%/place.odb scripts/check_floorplan.tcl flow/%/setup.tcl FORCE
	@$(call flow_env,$*,$(if $(filter tile,$*),TILE,ENGINE)) $(PNR) -exit scripts/check_floorplan.tcl > $@.tmp 2>&1; \
	  status=$$?; grep '^check:' $@.tmp; mv $@.tmp $@; exit $$status

.PHONY: flow-tile flow-engine flow-check flow-pictures FORCE
flow-tile: $(FLOW_BUILD)/tile/place.odb $(TILE_ABSTRACT) $(FLOW_BUILD)/tile/cts.odb
flow-engine: $(FLOW_BUILD)/engine/place.odb
flow-check: $(FLOW_BUILD)/tile/check_floorplan.log $(FLOW_BUILD)/engine/check_floorplan.log
flow-pictures: $(FLOW_BUILD)/tile/layout.png $(FLOW_BUILD)/engine/layout.png
FORCE:
