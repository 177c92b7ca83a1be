FLOW_HOME      ?= /opt/orfs/flow
FLOW_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD     ?= build/flow
FLOW_THREADS   ?= 8

TILE_NETLIST   ?= build/synth/tile/synth.v
TILE_SDC       ?= constraints/tile.func.sdc
TILE_SHIFT_SDC ?= constraints/tile.shift.sdc
ENGINE_NETLIST ?= build/synth/engine/synth.v
ENGINE_SDC     ?= constraints/engine.func.sdc
ENGINE_SHIFT_SDC ?= constraints/engine.shift.sdc

FLOW_LIB       := flow/lib/common.tcl tools/pnr_hooks.tcl

# setup and hold are repaired at the slow and the fast corner in one session
REPAIR_CORNERS := SS FF
VIEW_CORNERS   := SS TT FF

flow_env = FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(1) FLOW_OUT=$(CURDIR)/$(FLOW_BUILD)/$(1) \
  FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_NETLIST=$(abspath $($(2)_NETLIST)) FLOW_SDC=$(abspath $($(2)_SDC)) \
  FLOW_SHIFT_SDC=$(abspath $($(2)_SHIFT_SDC))

# a stage runs when the hash of its inputs changes, not when a file is only touched
define flow_key
$(FLOW_BUILD)/$(1)/$(2).key: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# one session with the corners given (the slow one alone by default), running the
# stage's own script unless another is named
define flow_stage
$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).key | $(3)
	@echo "flow: $(1) $(2)"
	@start=$$$$(date +%s); \
	$(call flow_env,$(1),$(4)) FLOW_CORNERS="$(or $(5),SS)" $(PNR) -exit flow/lib/$(or $(6),$(2)).tcl \
	  > $(FLOW_BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1)/$(2).log; exit 1; }; \
	grep -h '^flow: ' $(FLOW_BUILD)/$(1)/$(2).log | grep -E 'wns|tns|overflow|violations|changed|swapped' || true; \
	echo "flow: $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

# timing views, one session a corner, since with several loaded the fast view takes the
# slow clock-to-output; the model writer leaves the derates out of the delay arcs, which
# view_derate.py puts in; the early view is cut from each corner's model
define flow_views
$(FLOW_BUILD)/$(1)/views.done: $(FLOW_BUILD)/$(1)/views.key | $(FLOW_BUILD)/$(1)/final.odb
	@echo "flow: $(1) views"
	@start=$$$$(date +%s); \
	for corner in $(VIEW_CORNERS); do \
	  $(call flow_env,$(1),$(2)) FLOW_CORNERS=$$$$corner $(PNR) -exit flow/lib/views.tcl \
	    > $(FLOW_BUILD)/$(1)/views_$$$$corner.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/$(1)/views_$$$$corner.log; exit 1; }; \
	  lower=$$$$(echo $$$$corner | tr A-Z a-z); \
	  python3 flow/lib/view_derate.py $(FLOW_BUILD)/$(1)/view_$$$$lower.sdc $(FLOW_BUILD)/$(1)/$(3)_$$$$lower.lib \
	    || exit 1; \
	  tclsh flow/lib/early_view.tcl $(FLOW_BUILD)/$(1)/$(3)_$$$$lower.lib $(FLOW_BUILD)/$(1)/$(3)_$$$${lower}_early.lib \
	    || exit 1; \
	done; \
	touch $$@; \
	echo "flow: $(1) views took $$$$(( $$$$(date +%s) - start )) s"
endef

# GDS merged by KLayout from the final DEF and the cells' own layouts
KIT_GDS  = $(wildcard $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)
KIT_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
define flow_gds
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.odb flow/lib/gds.py $(4)
	@echo "flow: $(1) gds"
	@klayout -zz -r flow/lib/gds.py -rd design=$(2) -rd tech_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd def_file=$(FLOW_BUILD)/$(1)/final.def -rd lef_files="$(KIT_LEFS) $(3)" \
	  -rd gds_files="$(KIT_GDS) $(4)" -rd allow_empty="$(5)" -rd pin_datatype=251 -rd drawn_datatype=0 \
	  -rd out_file=$$@ > $(FLOW_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/gds.log; rm -f $$@; exit 1; }
	@grep '^gds:' $(FLOW_BUILD)/$(1)/gds.log
endef

TILE_FILES   = $(FLOW_LIB) flow/tile/setup.tcl $(TILE_SHIFT_SDC)
ENGINE_FILES = $(FLOW_LIB) flow/engine/setup.tcl $(ENGINE_SHIFT_SDC)

$(eval $(call flow_key,tile,floorplan,$(TILE_FILES) flow/lib/floorplan.tcl flow/tile/floorplan.tcl $(TILE_NETLIST) $(TILE_SDC)))
$(eval $(call flow_key,tile,pdn,$(TILE_FILES) flow/lib/pdn.tcl $(FLOW_BUILD)/tile/floorplan.key))
$(eval $(call flow_key,tile,scan,$(TILE_FILES) flow/lib/scan.tcl flow/lib/stitch.tcl $(FLOW_BUILD)/tile/pdn.key))
$(eval $(call flow_key,tile,place,$(TILE_FILES) flow/lib/place.tcl $(FLOW_BUILD)/tile/scan.key))
$(eval $(call flow_key,tile,cts,$(TILE_FILES) flow/lib/cts.tcl flow/tile/clock.tcl $(FLOW_BUILD)/tile/place.key))
$(eval $(call flow_key,tile,global_route,$(TILE_FILES) flow/lib/global_route.tcl $(wildcard flow/tile/congestion.tcl) $(FLOW_BUILD)/tile/cts.key))
$(eval $(call flow_key,tile,route,$(TILE_FILES) flow/lib/route.tcl $(FLOW_BUILD)/tile/global_route.key))
$(eval $(call flow_key,tile,eco,$(TILE_FILES) flow/lib/eco.tcl flow/tile/eco.tcl $(FLOW_BUILD)/tile/route.key))
$(eval $(call flow_key,tile,final,$(TILE_FILES) flow/lib/finish.tcl $(FLOW_BUILD)/tile/eco.key))
$(eval $(call flow_key,tile,views,$(TILE_FILES) flow/lib/views.tcl flow/lib/early_view.tcl flow/lib/view_derate.py $(FLOW_BUILD)/tile/final.key))

$(eval $(call flow_stage,tile,floorplan,,TILE))
$(eval $(call flow_stage,tile,pdn,$(FLOW_BUILD)/tile/floorplan.odb,TILE))
$(eval $(call flow_stage,tile,scan,$(FLOW_BUILD)/tile/pdn.odb,TILE))
$(eval $(call flow_stage,tile,place,$(FLOW_BUILD)/tile/scan.odb,TILE))
$(eval $(call flow_stage,tile,cts,$(FLOW_BUILD)/tile/place.odb,TILE,$(REPAIR_CORNERS)))
$(eval $(call flow_stage,tile,global_route,$(FLOW_BUILD)/tile/cts.odb,TILE,$(REPAIR_CORNERS)))
$(eval $(call flow_stage,tile,route,$(FLOW_BUILD)/tile/global_route.odb,TILE,$(REPAIR_CORNERS)))
$(eval $(call flow_stage,tile,eco,$(FLOW_BUILD)/tile/route.odb,TILE,$(REPAIR_CORNERS)))
$(eval $(call flow_stage,tile,final,$(FLOW_BUILD)/tile/eco.odb,TILE,$(REPAIR_CORNERS),finish))
$(eval $(call flow_views,tile,TILE,rajgir_tile))
$(eval $(call flow_gds,tile,rajgir_tile,,,))

TILE_ABSTRACT = $(FLOW_BUILD)/tile/views.done

$(eval $(call flow_key,engine,floorplan,$(ENGINE_FILES) flow/lib/floorplan.tcl flow/engine/floorplan.tcl flow/lib/column_count.tcl $(ENGINE_NETLIST) $(ENGINE_SDC) $(FLOW_BUILD)/tile/views.key))
$(eval $(call flow_key,engine,pdn,$(ENGINE_FILES) flow/lib/pdn.tcl $(FLOW_BUILD)/engine/floorplan.key))
$(eval $(call flow_key,engine,scan,$(ENGINE_FILES) flow/lib/scan.tcl flow/lib/stitch.tcl $(FLOW_BUILD)/engine/pdn.key))
$(eval $(call flow_key,engine,place,$(ENGINE_FILES) flow/lib/place.tcl $(FLOW_BUILD)/engine/scan.key))

$(eval $(call flow_key,engine,cts,$(ENGINE_FILES) flow/lib/cts.tcl flow/engine/clock.tcl $(FLOW_BUILD)/engine/place.key))
$(eval $(call flow_key,engine,global_route,$(ENGINE_FILES) flow/lib/global_route.tcl $(wildcard flow/engine/congestion.tcl) $(FLOW_BUILD)/engine/cts.key))
$(eval $(call flow_key,engine,route,$(ENGINE_FILES) flow/lib/route.tcl $(FLOW_BUILD)/engine/global_route.key))
$(eval $(call flow_key,engine,eco,$(ENGINE_FILES) flow/lib/eco.tcl flow/engine/eco.tcl flow/lib/wire_extract.tcl $(FLOW_BUILD)/engine/route.key))
$(eval $(call flow_key,engine,final,$(ENGINE_FILES) flow/lib/finish.tcl $(FLOW_BUILD)/engine/eco.key))
$(eval $(call flow_key,engine,views,$(ENGINE_FILES) flow/lib/views.tcl flow/lib/early_view.tcl flow/lib/view_derate.py $(FLOW_BUILD)/engine/final.key))

$(eval $(call flow_stage,engine,floorplan,$(TILE_ABSTRACT),ENGINE))
$(eval $(call flow_stage,engine,pdn,$(FLOW_BUILD)/engine/floorplan.odb,ENGINE))
$(eval $(call flow_stage,engine,scan,$(FLOW_BUILD)/engine/pdn.odb,ENGINE))
$(eval $(call flow_stage,engine,place,$(FLOW_BUILD)/engine/scan.odb,ENGINE))
$(eval $(call flow_stage,engine,cts,$(FLOW_BUILD)/engine/place.odb,ENGINE,$(REPAIR_CORNERS)))
$(eval $(call flow_stage,engine,global_route,$(FLOW_BUILD)/engine/cts.odb,ENGINE,$(REPAIR_CORNERS)))
$(eval $(call flow_stage,engine,route,$(FLOW_BUILD)/engine/global_route.odb,ENGINE,$(REPAIR_CORNERS)))
$(eval $(call flow_stage,engine,eco,$(FLOW_BUILD)/engine/route.odb,ENGINE,$(REPAIR_CORNERS)))
$(eval $(call flow_stage,engine,final,$(FLOW_BUILD)/engine/eco.odb,ENGINE,$(REPAIR_CORNERS),finish))
$(eval $(call flow_views,engine,ENGINE,rajgir_engine))

# the engine's GDS takes the tile's; the SRAMs ship no layout and stay black boxes
$(eval $(call flow_gds,engine,rajgir_engine,$(FLOW_PLATFORM)/lef/fakeram_256x64.lef $(FLOW_PLATFORM)/lef/fakeram7_128x64.lef $(FLOW_BUILD)/tile/rajgir_tile.lef,$(FLOW_BUILD)/tile/final.gds,fakeram.*))

# pictures by the open tools, from the last DEF of the level
define flow_picture
$(FLOW_BUILD)/$(1)/layout.png: $(FLOW_BUILD)/$(1)/$(2).odb flow/lib/picture.tcl
	@FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(1) FLOW_OUT=$(CURDIR)/$(FLOW_BUILD)/$(1) QT_QPA_PLATFORM=offscreen \
	  FLOW_PICTURE_STAGE=$(2) openroad -no_init -exit flow/lib/picture.tcl > $(FLOW_BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/picture.log; exit 1; }
endef

$(eval $(call flow_picture,tile,final))
$(eval $(call flow_picture,engine,final))

# floorplan and scan targets held against the placed design
$(FLOW_BUILD)/%/check_floorplan.log: $(FLOW_BUILD)/%/place.odb scripts/check_floorplan.tcl flow/%/setup.tcl FORCE
	@$(call flow_env,$*,$(if $(filter tile,$*),TILE,ENGINE)) $(PNR) -exit scripts/check_floorplan.tcl > $@.tmp 2>&1; \
	  status=$$?; grep '^check:' $@.tmp; mv $@.tmp $@; exit $$status

.PHONY: flow-tile flow-engine flow-check flow-pictures FORCE
flow-tile: $(FLOW_BUILD)/tile/final.gds $(TILE_ABSTRACT)
flow-engine: $(FLOW_BUILD)/engine/final.gds $(FLOW_BUILD)/engine/views.done
flow-check: $(FLOW_BUILD)/tile/check_floorplan.log $(FLOW_BUILD)/engine/check_floorplan.log
flow-pictures: $(FLOW_BUILD)/tile/layout.png $(FLOW_BUILD)/engine/layout.png
FORCE:
